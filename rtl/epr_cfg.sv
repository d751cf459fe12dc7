// Configuration unit: command packets on the head unit's endpoint 15, registers and map access.
module epr_cfg #(
  parameter int PIPES = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               lock,               // MBIST test lock, until a core reset

  // HEAD ADAPTER
  input  logic               adapter_rx_valid,
  output logic               adapter_rx_ready,
  input  logic [127:0]       adapter_rx_data,
  input  logic [3:0]         adapter_rx_ep,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               adapter_rx_first,   // a packet starts with the line after a last
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               adapter_rx_last,
  input  logic [4:0]         adapter_rx_bytes,
  input  logic               adapter_rx_abort,
  output logic               adapter_tx_valid,
  input  logic               adapter_tx_ready,
  output logic [127:0]       adapter_tx_data,
  output logic [3:0]         adapter_tx_ep,
  output logic               adapter_tx_first,
  output logic               adapter_tx_last,
  output logic [4:0]         adapter_tx_bytes,
  output logic               adapter_tx_abort,
  input  logic               adapter_in_req_valid,
  output logic               adapter_in_req_ready,
  input  logic [3:0]         adapter_in_req_ep,
  input  logic               adapter_nrdy_valid,
  input  logic [3:0]         adapter_nrdy_ep,
  input  logic               adapter_nrdy_in,
  input  logic               link_up,

  // HEAD SIDE OF THE ENGINES
  output logic               engine_rx_valid,
  input  logic               engine_rx_ready,
  input  logic               engine_tx_valid,
  output logic               engine_tx_ready,
  input  logic [127:0]       engine_tx_data,
  input  logic [3:0]         engine_tx_ep,
  input  logic               engine_tx_first,
  input  logic               engine_tx_last,
  input  logic [4:0]         engine_tx_bytes,
  input  logic               engine_tx_abort,
  output logic               engine_in_req_valid,
  input  logic               engine_in_req_ready,
  output logic [3:0]         engine_in_req_ep,
  input  logic               engine_answer_turn,   // every packet asked for before the answer has left
  output logic               engine_answer_done,

  // ENDPOINT 15 EVENTS
  output logic               event_valid,
  output logic [1:0]         event_op,
  output logic               event_in,
  input  logic               event_ready,

  // MAP SWITCH AND TABLES (0 PHONE, 1 HEAD)
  output logic               switch_request,
  output logic               switch_select,
  input  logic               switch_done,
  input  logic               switch_refused,     // the selected map is over the page budget
  output logic [1:0]         map_access_valid,
  output logic               map_access_write,
  output logic [5:0]         map_access_index,
  output logic [63:0]        map_access_wdata,
  input  logic [1:0]         map_access_done,
  input  logic [1:0][63:0]   map_access_rdata,

  // REGISTER SOURCES
  output logic [1:0]         inject,
  input  logic [1:0]         inject_taken,
  input  logic [1:0][1:0]    corrected,
  input  logic [1:0][1:0]    uncorrected,
  input  logic [1:0]         dropped,
  input  logic [8:0]         free_pages,
  output logic [4:0]         status_pipe,
  input  logic [25:0]        status
);

  localparam logic [31:0] ID_VALUE = 32'h45505201;
  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_ERDY = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    WRITEBACK,
    ANNOUNCE,
    SEND
  } state_t;

  typedef enum logic [1:0] {
    WAIT_SWITCH,
    WAIT_MAP,
    WAIT_STATUS
  } wait_t;

  state_t            state;
  wait_t             wait_kind;
  logic [11:0][31:0] words;
  logic              receiving;
  logic              discarding;
  logic [1:0]        receive_line;
  logic [10:0]       receive_length;
  logic [2:0]        command_count;
  logic [1:0]        command_index;
  logic [7:0]        result_status;
  logic [31:0]       result_low;
  logic [31:0]       result_high;
  logic [1:0]        status_wait;
  logic              map_side;
  logic              map_active;
  logic              map_loaded;
  logic [1:0]        send_line;
  logic [1:0]        send_lines;
  logic [1:0]        send_row;           // send_line, held inside the table
  logic [5:0]        answer_bytes;
  logic              own_tx;
  logic [15:0]       corrected_count;
  logic [15:0]       uncorrected_count;
  logic [15:0]       dropped_count;
  logic              own_drop;
  logic [1:0]        inject_q;

  // Endpoint 15 readiness: a credit, an answer, and ERDYs owed on each.
  logic              owe_credit;
  logic              owe_answer;
  logic              answer_given;
  logic              erdy_out;
  logic              erdy_in;
  logic              link_up_q;

  logic              rx_mine;
  logic              rx_take;
  logic              rx_no_credit;       // the adapter's mark of a packet that found no credit
  logic              answer_request;
  logic              answer_taken;
  logic              length_ok;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]       low;
  logic [31:0]       high;
  logic [7:0]        opcode;
  logic [15:0]       address;
  logic              map_address_ok;

  // PORT SPLIT
  assign rx_mine = adapter_rx_ep == 4'd15;
  assign engine_rx_valid = adapter_rx_valid && !rx_mine;
  assign adapter_rx_ready = rx_mine ? 1'b1 : engine_rx_ready;
  assign rx_take = adapter_rx_valid && rx_mine;
  assign rx_no_credit = adapter_rx_bytes == 5'd31;

  // A request on IN 15 that finds an answer waiting joins the engine's
  // request queue, so that the answer keeps its place among the packets.
  // Any other request on IN 15 is ignored.
  assign answer_request = adapter_in_req_valid && engine_in_req_ready && (adapter_in_req_ep == 4'd15);
  assign answer_taken = answer_request && (state == ANNOUNCE) && answer_given;
  assign engine_in_req_valid = adapter_in_req_valid && ((adapter_in_req_ep != 4'd15) || answer_taken);
  assign engine_in_req_ep = adapter_in_req_ep;
  assign adapter_in_req_ready = engine_in_req_ready;

  // COMMAND RECEIVE
  // A command packet that arrives while an earlier one is still being
  // answered is discarded and counted as dropped.
  assign length_ok = (receive_length == 11'd12) || (receive_length == 11'd24)
                  || (receive_length == 11'd36) || (receive_length == 11'd48);

  logic [11:0] length_sum;
  assign length_sum = {1'b0, receive_length} + {7'd0, adapter_rx_bytes};

  // COMMAND FIELDS
  always_comb begin
    header = words[{2'd0, command_index} * 4'd3];
    low = words[{2'd0, command_index} * 4'd3 + 4'd1];
    high = words[{2'd0, command_index} * 4'd3 + 4'd2];
    opcode = header[31:24];
    address = header[15:0];
    map_address_ok = (address[15:9] == 7'd0) && (address[7:6] == 2'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_kind <= WAIT_SWITCH;
      receiving <= 1'b0;
      discarding <= 1'b0;
      receive_line <= 2'd0;
      receive_length <= 11'd0;
      command_count <= 3'd0;
      command_index <= 2'd0;
      result_status <= 8'd0;
      result_low <= 32'd0;
      result_high <= 32'd0;
      status_wait <= 2'd0;
      map_side <= 1'b0;
      map_active <= 1'b0;
      map_loaded <= 1'b0;
      send_line <= 2'd0;
      send_lines <= 2'd0;
      answer_bytes <= 6'd0;
      switch_request <= 1'b0;
      switch_select <= 1'b0;
      map_access_valid <= 2'b00;
      map_access_write <= 1'b0;
      map_access_index <= 6'd0;
      map_access_wdata <= 64'd0;
      status_pipe <= 5'd0;
      inject_q <= 2'd0;
      corrected_count <= 16'd0;
      uncorrected_count <= 16'd0;
      dropped_count <= 16'd0;
      own_drop <= 1'b0;
      owe_credit <= 1'b0;
      owe_answer <= 1'b0;
      answer_given <= 1'b0;
      erdy_out <= 1'b0;
      erdy_in <= 1'b0;
      link_up_q <= 1'b0;
      words <= '0;
    end else begin
      map_access_valid <= 2'b00;
      own_drop <= 1'b0;
      link_up_q <= link_up;

      // receive
      if (rx_take) begin
        if (!receiving) begin
          receiving <= !adapter_rx_last;
          discarding <= (state != IDLE);
          receive_line <= 2'd1;
          receive_length <= {6'd0, adapter_rx_bytes};
          if ((state == IDLE) && !rx_no_credit) begin
            words[3:0] <= adapter_rx_data;
          end
        end else begin
          receiving <= !adapter_rx_last;
          receive_length <= length_sum[11] ? 11'h7ff : length_sum[10:0];
          if (receive_line != 2'd3) begin
            receive_line <= receive_line + 2'd1;
          end
          if (!discarding && (receive_line != 2'd3)) begin
            for (int word = 0; word < 4; word++) begin
              words[{receive_line, 2'd0} + 4'(word)] <= adapter_rx_data[32 * word +: 32];
            end
          end
        end
      end

      // a finished command packet
      if (rx_take && adapter_rx_last) begin
        if (discarding || (receiving && (state != IDLE)) || (!receiving && (state != IDLE))) begin
          own_drop <= 1'b1;
        end else if (adapter_rx_abort) begin
          // an aborted command gives its credit back, a packet that took
          // none leaves the credit where it is
          own_drop <= 1'b1;
          owe_credit <= !rx_no_credit;
        end else begin
          state <= ISSUE;
          command_index <= 2'd0;
        end
      end

      case (state)
        ISSUE: begin
          if (command_index == 2'd0 && command_count == 3'd0) begin
            // first pass: check the packet length
            if (!length_ok) begin
              words[0] <= 32'h00030000;
              words[1] <= 32'd0;
              words[2] <= 32'd0;
              command_count <= 3'd1;
              answer_bytes <= 6'd12;
              state <= ANNOUNCE;
            end else begin
              command_count <= 3'(receive_length / 11'd12);
              answer_bytes <= receive_length[5:0];
            end
          end else begin
            result_status <= 8'd0;
            result_low <= low;
            result_high <= high;
            state <= WRITEBACK;
            case (opcode)
              8'h01: begin
                case (address)
                  16'h0002: begin
                    switch_request <= 1'b1;
                    switch_select <= low[0];
                    wait_kind <= WAIT_SWITCH;
                    state <= WAIT;
                  end
                  16'h0003: begin
                    inject_q <= ((low[1:0] == 2'd1) || (low[1:0] == 2'd2)) ? low[1:0] : 2'd0;
                  end
                  16'h0004: begin
                    corrected_count <= 16'd0;
                  end
                  16'h0005: begin
                    uncorrected_count <= 16'd0;
                  end
                  16'h0007: begin
                    dropped_count <= 16'd0;
                  end
                  default: begin
                    result_status <= 8'd1;
                  end
                endcase
              end
              8'h02: begin
                result_high <= 32'd0;
                case (address)
                  16'h0000: result_low <= ID_VALUE;
                  16'h0001: result_low <= 32'(PIPES);
                  16'h0002: result_low <= {30'd0, map_loaded, map_active};
                  16'h0003: result_low <= {30'd0, inject_q};
                  16'h0004: result_low <= {16'd0, corrected_count};
                  16'h0005: result_low <= {16'd0, uncorrected_count};
                  16'h0006: result_low <= {23'd0, free_pages};
                  16'h0007: result_low <= {16'd0, dropped_count};
                  default: begin
                    if ((address[15:8] == 8'h01) && (address[7:0] < 8'(PIPES))) begin
                      status_pipe <= address[4:0];
                      status_wait <= 2'd2;
                      wait_kind <= WAIT_STATUS;
                      state <= WAIT;
                    end else begin
                      result_status <= 8'd1;
                      result_low <= 32'd0;
                    end
                  end
                endcase
              end
              8'h03, 8'h04: begin
                if (!map_address_ok) begin
                  result_status <= 8'd1;
                  if (opcode == 8'h04) begin
                    result_low <= 32'd0;
                    result_high <= 32'd0;
                  end
                end else if ((opcode == 8'h03) && map_loaded && (address[5] == map_active)) begin
                  result_status <= 8'd2;
                end else begin
                  map_side <= address[8];
                  map_access_valid[address[8]] <= 1'b1;
                  map_access_write <= (opcode == 8'h03);
                  map_access_index <= address[5:0];
                  map_access_wdata <= {high, low};
                  wait_kind <= WAIT_MAP;
                  state <= WAIT;
                end
              end
              default: begin
                result_status <= 8'd1;
                result_low <= 32'd0;
                result_high <= 32'd0;
              end
            endcase
          end
        end

        WAIT: begin
          case (wait_kind)
            WAIT_SWITCH: begin
              if (switch_done) begin
                switch_request <= 1'b0;
                state <= WRITEBACK;
                if (switch_refused) begin
                  result_status <= 8'd4;
                end else begin
                  map_active <= switch_select;
                  map_loaded <= 1'b1;
                end
              end
            end
            WAIT_MAP: begin
              if (map_access_done[map_side]) begin
                if (!map_access_write) begin
                  result_low <= map_access_rdata[map_side][31:0];
                  result_high <= map_access_rdata[map_side][63:32];
                end
                state <= WRITEBACK;
              end
            end
            default: begin
              status_wait <= status_wait - 2'd1;
              if (status_wait == 2'd0) begin
                result_low <= {6'd0, status};
                state <= WRITEBACK;
              end
            end
          endcase
        end

        WRITEBACK: begin
          words[{2'd0, command_index} * 4'd3] <= {opcode, result_status, address};
          words[{2'd0, command_index} * 4'd3 + 4'd1] <= result_low;
          words[{2'd0, command_index} * 4'd3 + 4'd2] <= result_high;
          if (3'(command_index) + 3'd1 == command_count) begin
            state <= ANNOUNCE;
          end else begin
            command_index <= command_index + 2'd1;
            state <= ISSUE;
          end
        end

        ANNOUNCE: begin
          // the answer is complete; wait for the head unit to ask for it
          if (!owe_answer && !answer_given) begin
            owe_answer <= 1'b1;
          end
          send_line <= 2'd0;
          send_lines <= (answer_bytes > 6'd32) ? 2'd2 : ((answer_bytes > 6'd16) ? 2'd1 : 2'd0);
          if (answer_taken) begin
            answer_given <= 1'b0;
            state <= SEND;
          end
        end

        SEND: begin
          if (lock) begin
            state <= IDLE;
            command_count <= 3'd0;
          end else if (own_tx && adapter_tx_ready) begin
            send_line <= send_line + 2'd1;
            if (send_line == send_lines) begin
              state <= IDLE;
              command_count <= 3'd0;
              owe_credit <= 1'b1;
            end
          end
        end

        default: begin
        end
      endcase

      // events
      if (event_valid && event_ready) begin
        if (event_op == OP_ADD) begin
          if (event_in) begin
            owe_answer <= 1'b0;
            answer_given <= 1'b1;
          end else begin
            owe_credit <= 1'b0;
          end
        end else if (event_in) begin
          erdy_in <= 1'b0;
        end else begin
          erdy_out <= 1'b0;
        end
      end
      if (adapter_nrdy_valid && (adapter_nrdy_ep == 4'd15)) begin
        if (adapter_nrdy_in) begin
          erdy_in <= 1'b1;
        end else begin
          erdy_out <= 1'b1;
        end
      end

      // counters
      if (!((state == ISSUE) && (opcode == 8'h01) && (address == 16'h0004) && (command_count != 3'd0))) begin
        corrected_count <= saturate(corrected_count, 3'(corrected[0][0]) + 3'(corrected[0][1])
                                                   + 3'(corrected[1][0]) + 3'(corrected[1][1]));
      end
      if (!((state == ISSUE) && (opcode == 8'h01) && (address == 16'h0005) && (command_count != 3'd0))) begin
        uncorrected_count <= saturate(uncorrected_count, 3'(uncorrected[0][0]) + 3'(uncorrected[0][1])
                                                       + 3'(uncorrected[1][0]) + 3'(uncorrected[1][1]));
      end
      if (!((state == ISSUE) && (opcode == 8'h01) && (address == 16'h0007) && (command_count != 3'd0))) begin
        dropped_count <= saturate(dropped_count, 3'(dropped[0]) + 3'(dropped[1]) + 3'(own_drop));
      end
      if (|inject_taken) begin
        inject_q <= 2'd0;
      end

      // A reset of either domain takes the crossing down and clears the
      // adapter's counts. A command packet being received and an answer
      // being sent are cut and lost, while a command being carried out goes
      // on and an answer that waits is kept. Once the crossing is back the
      // counts go out again, and both endpoints get an ERDY, since the
      // controller may have had a command refused with NRDY in the reset.
      if (!link_up) begin
        if (link_up_q && receiving) begin
          own_drop <= 1'b1;
        end
        if (state == SEND) begin
          if (own_tx) begin
            state <= IDLE;
            command_count <= 3'd0;
          end else begin
            state <= ANNOUNCE;
          end
        end
        receiving <= 1'b0;
        owe_credit <= 1'b0;
        owe_answer <= 1'b0;
        answer_given <= 1'b0;
        erdy_out <= 1'b0;
        erdy_in <= 1'b0;
      end else if (!link_up_q) begin
        owe_credit <= (state == IDLE);
        erdy_out <= 1'b1;
        erdy_in <= 1'b1;
      end
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    saturate = sum[16] ? 16'hffff : sum[15:0];
  endfunction

  assign inject = inject_q;

  // EVENTS
  // The adapter holds an ERDY until its endpoint's count is above zero, so
  // each goes out as soon as it is marked.
  always_comb begin
    event_valid = 1'b0;
    event_op = OP_ADD;
    event_in = 1'b0;
    if (owe_credit) begin
      event_valid = 1'b1;
    end else if (owe_answer) begin
      event_valid = 1'b1;
      event_in = 1'b1;
    end else if (erdy_out) begin
      event_valid = 1'b1;
      event_op = OP_ERDY;
    end else if (erdy_in) begin
      event_valid = 1'b1;
      event_op = OP_ERDY;
      event_in = 1'b1;
    end
  end

  // TRANSMIT SHARING
  // The answer takes the head unit's transmit port when its turn comes in
  // the engine's request queue, which is always between two packets.
  assign engine_answer_done = own_tx && adapter_tx_ready && (send_line == send_lines) && !lock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_tx <= 1'b0;
    end else begin
      if ((state == SEND) && !own_tx && engine_answer_turn && !lock) begin
        own_tx <= 1'b1;
      end
      if (own_tx && adapter_tx_ready && (send_line == send_lines)) begin
        own_tx <= 1'b0;
      end
      // under the test lock an answer that has begun is closed like the
      // engines' packets, and one not begun is never sent
      if (own_tx && lock && ((send_line == 2'd0) || adapter_tx_ready)) begin
        own_tx <= 1'b0;
      end
      if (!link_up) begin
        own_tx <= 1'b0;
      end
    end
  end

  // send_line passes the answer's last line only as own_tx falls, so row 3
  // is never sent. It reads row 2, and no index leaves the 12-word table.
  assign send_row = send_line[1] ? 2'd2 : send_line;

  always_comb begin
    if (own_tx) begin
      adapter_tx_valid = 1'b1;
      for (int word = 0; word < 4; word++) begin
        adapter_tx_data[32 * word +: 32] = words[{send_row, 2'd0} + 4'(word)];
      end
      adapter_tx_ep = 4'd15;
      adapter_tx_first = (send_line == 2'd0);
      adapter_tx_last = (send_line == send_lines);
      adapter_tx_bytes = (send_line == send_lines) ? 5'(answer_bytes - {send_line, 4'd0}) : 5'd16;
      adapter_tx_abort = 1'b0;
      engine_tx_ready = 1'b0;
      if (lock) begin
        adapter_tx_valid = (send_line != 2'd0);
        adapter_tx_data = 128'd0;
        adapter_tx_first = 1'b0;
        adapter_tx_last = 1'b1;
        adapter_tx_bytes = 5'd0;
        adapter_tx_abort = 1'b1;
      end
    end else begin
      adapter_tx_valid = engine_tx_valid;
      adapter_tx_data = engine_tx_data;
      adapter_tx_ep = engine_tx_ep;
      adapter_tx_first = engine_tx_first;
      adapter_tx_last = engine_tx_last;
      adapter_tx_bytes = engine_tx_bytes;
      adapter_tx_abort = engine_tx_abort;
      engine_tx_ready = adapter_tx_ready;
    end
  end

endmodule
