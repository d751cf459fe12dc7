// MBIST controller: start crossing, test lock, group schedule and BIST buses.
module epr_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        start_toggle,
  input  logic [2:0]  groups,
  output logic        busy,
  output logic        done,
  output logic [16:0] fail,
  output logic        test_lock,
  output logic        bist_a_en,
  output logic        bist_a_men,
  output logic        bist_a_wen,
  output logic        bist_a_ren,
  output logic [8:0]  bist_a_addr,
  output logic        bist_a_din,
  output logic        bist_a_cmp,
  output logic        bist_a_exp,
  output logic        bist_b_en,
  output logic        bist_b_men,
  output logic        bist_b_wen,
  output logic        bist_b_ren,
  output logic [8:0]  bist_b_addr,
  output logic        bist_b_din,
  output logic        bist_b_cmp,
  output logic        bist_b_exp,
  output logic        bist_c_en,
  output logic        bist_c_men,
  output logic        bist_c_wen,
  output logic        bist_c_ren,
  output logic [8:0]  bist_c_addr,
  output logic        bist_c_din,
  output logic        bist_c_cmp,
  output logic        bist_c_exp,
  output logic        bist_clear,
  input  logic [16:0] bist_fail
);

  // TAP RESET
  // trst_n clears this chain at once, so a start toggle that the TAP reset
  // itself causes is never taken. Two extra stages let the start synchronizer
  // settle after either reset before a start is accepted.
  logic tap_reset_n;
  logic tap_seen;
  logic tap_settling;
  logic tap_ready;

  assign tap_reset_n = rst_n & trst_n;

  epr_sync #(
    .WIDTH (1)
  ) u_tap_sync (
    .clk   (clk),
    .rst_n (tap_reset_n),
    .d     (1'b1),
    .q     (tap_seen)
  );

  always_ff @(posedge clk or negedge tap_reset_n)
    if (!tap_reset_n) begin
      tap_settling <= 1'b0;
      tap_ready <= 1'b0;
    end else begin
      tap_settling <= tap_seen;
      tap_ready <= tap_settling;
    end

  // START
  logic toggle_sync;
  logic toggle_seen;
  logic start;

  epr_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      toggle_seen <= 1'b0;
    else
      toggle_seen <= toggle_sync;

  assign start = tap_ready && (toggle_sync != toggle_seen);

  // SCHEDULE
  typedef enum logic [3:0] {
    IDLE,
    PREPARE,     // pick the next group
    ENABLE,      // raise its A_BIST_EN
    SETTLE,      // idle after the change
    MARCH,
    FLUSH,       // idle before the change
    DISABLE,     // drop its A_BIST_EN
    FINISH,
    STOP         // TAP reset: drop A_BIST_EN after an idle cycle
  } state_t;

  state_t     state;
  logic [2:0] pending;           // groups still to run
  logic [2:0] active;            // one-hot group under test
  logic [2:0] enabled;           // A_BIST_EN of each group
  logic [2:0] next_group;
  logic       issue;

  logic       march_write;
  logic       march_value;
  logic [8:0] march_address;
  logic       march_final;
  logic [8:0] top_address;

  assign next_group = pending & (~pending + 3'd1);
  assign issue = (state == MARCH) && tap_ready;

  // group C holds the 256-word and 64-word macros
  assign top_address = active[2] ? 9'd255 : 9'd511;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      pending <= 3'd0;
      active <= 3'd0;
      enabled <= 3'd0;
      busy <= 1'b0;
      done <= 1'b0;
      test_lock <= 1'b0;
    end else if (state != IDLE && state != STOP && !tap_ready) begin
      state <= STOP;
      busy <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            state <= PREPARE;
            pending <= groups;
            busy <= 1'b1;
            done <= 1'b0;
            test_lock <= 1'b1;
          end else begin
            busy <= 1'b0;
          end
        PREPARE:
          if (pending == 3'd0) begin
            state <= FINISH;
          end else begin
            state <= ENABLE;
            active <= next_group;
            pending <= pending & ~next_group;
          end
        ENABLE: begin
          state <= SETTLE;
          enabled <= active;
        end
        SETTLE:
          state <= MARCH;
        MARCH:
          if (march_final)
            state <= FLUSH;
        FLUSH:
          state <= DISABLE;
        DISABLE: begin
          state <= PREPARE;
          enabled <= 3'd0;
          active <= 3'd0;
        end
        // busy falls a cycle after done rises, so a status read never sees both low
        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
        end
        default: begin    // STOP
          state <= IDLE;
          enabled <= 3'd0;
          active <= 3'd0;
        end
      endcase
    end

  // MARCH C- SEQUENCE
  epr_march u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (state == SETTLE),
    .advance     (issue),
    .top_address (top_address),
    .write       (march_write),
    .value       (march_value),
    .address     (march_address),
    .final_step  (march_final)
  );

  // GROUP BUSES
  // Only the group under test sees operations, so idle buses do not toggle.
  logic [2:0] bus_men;
  logic [2:0] bus_wen;
  logic [2:0] bus_ren;
  logic [2:0] bus_din;
  logic [2:0] bus_cmp;
  logic [2:0] bus_exp;
  logic [2:0] read_issued;
  logic [2:0] read_value;
  logic [8:0] bus_addr [3];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_men <= 3'd0;
      bus_wen <= 3'd0;
      bus_ren <= 3'd0;
      bus_din <= 3'd0;
      bus_cmp <= 3'd0;
      bus_exp <= 3'd0;
      read_issued <= 3'd0;
      read_value <= 3'd0;
      for (int g = 0; g < 3; g++)
        bus_addr[g] <= 9'd0;
    end else begin
      for (int g = 0; g < 3; g++) begin
        bus_men[g] <= issue && active[g];
        bus_wen[g] <= issue && active[g] && march_write;
        bus_ren[g] <= issue && active[g] && !march_write;
        bus_din[g] <= issue && active[g] && march_value;
        bus_addr[g] <= (issue && active[g]) ? march_address : 9'd0;
      end

      // compare two cycles after the read, when the wrapper has registered it
      read_issued <= bus_men & bus_ren;
      read_value <= bus_din;
      bus_cmp <= read_issued;
      bus_exp <= read_value;
    end

  assign bist_a_en = enabled[0];
  assign bist_a_men = bus_men[0];
  assign bist_a_wen = bus_wen[0];
  assign bist_a_ren = bus_ren[0];
  assign bist_a_addr = bus_addr[0];
  assign bist_a_din = bus_din[0];
  assign bist_a_cmp = bus_cmp[0];
  assign bist_a_exp = bus_exp[0];

  assign bist_b_en = enabled[1];
  assign bist_b_men = bus_men[1];
  assign bist_b_wen = bus_wen[1];
  assign bist_b_ren = bus_ren[1];
  assign bist_b_addr = bus_addr[1];
  assign bist_b_din = bus_din[1];
  assign bist_b_cmp = bus_cmp[1];
  assign bist_b_exp = bus_exp[1];

  assign bist_c_en = enabled[2];
  assign bist_c_men = bus_men[2];
  assign bist_c_wen = bus_wen[2];
  assign bist_c_ren = bus_ren[2];
  assign bist_c_addr = bus_addr[2];
  assign bist_c_din = bus_din[2];
  assign bist_c_cmp = bus_cmp[2];
  assign bist_c_exp = bus_exp[2];

  // FAIL FLAGS
  // The flag clear is held during reset, so the wrappers' flags start known.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bist_clear <= 1'b1;
    else
      bist_clear <= (state == IDLE) && start;

  assign fail = bist_fail;

endmodule
