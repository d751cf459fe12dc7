// Endpoint map of one side: the 64-entry table and the flop copy of the active map.
module epr_map #(
  parameter int PIPES = 24,
  parameter bit RESERVE_EP15 = 1'b0           // head side: endpoint 15 is never mapped
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,

  // TABLE ACCESS
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [5:0]       access_index,
  input  logic [63:0]      access_wdata,
  output logic             access_done,
  output logic [63:0]      access_rdata,

  // MAP LOAD AND BUDGET CHECK
  input  logic             load_start,
  input  logic             check_start,      // read the OUT entries only, the active copy is kept
  input  logic             load_select,
  output logic             load_done,
  output logic             check_done,
  output logic             load_entry_valid,
  output logic             check_entry_valid,
  output logic [4:0]       load_entry_index,
  output logic [26:0]      load_entry,

  // ACTIVE MAP
  output logic [31:0][26:0] entries,

  // BIST BUS
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic             bist_din,
  input  logic             bist_cmp,
  input  logic             bist_exp,
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic        sram_men;
  logic        sram_wen;
  logic [5:0]  sram_addr;
  logic [63:0] sram_din;
  logic [63:0] sram_dout;

  logic        loading;
  logic        checking;
  logic        load_map;
  logic [5:0]  load_count;               // next entry to read, 32 when all issued
  logic        load_issued;
  logic        read_1;                   // a read sampled at the last edge
  logic        read_2;                   // its data is in the output flops
  logic        read_is_load_1;
  logic        read_is_load_2;
  logic        read_is_check_1;
  logic        read_is_check_2;
  logic [4:0]  read_index_1;
  logic [4:0]  read_index_2;
  logic        access_read_done;

  logic [26:0] fresh;
  logic        fresh_valid;

  // TABLE REQUESTS
  // Loads, checks and accesses never overlap, since all come from the
  // configuration unit one command at a time. A check reads the sixteen OUT
  // entries of the selected map, a load all thirty-two.
  assign load_issued = checking ? load_count[4] : load_count[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      loading <= 1'b0;
      checking <= 1'b0;
      load_map <= 1'b0;
      load_count <= 6'd0;
    end else begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      if (load_start || check_start) begin
        loading <= 1'b1;
        checking <= check_start;
        load_map <= load_select;
        load_count <= 6'd0;
      end else if (loading && !load_issued) begin
        sram_men <= 1'b1;
        load_count <= load_count + 6'd1;
      end else if (access_valid) begin
        sram_men <= 1'b1;
        sram_wen <= access_write;
      end
      if (load_done || check_done) begin
        loading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loading && !load_issued) begin
      sram_addr <= {load_map, load_count[4:0]};
    end else begin
      sram_addr <= access_index;
    end
    sram_din <= access_wdata;
  end

  epr_sram #(
    .DEPTH (64),
    .WIDTH (64)
  ) u_table (
    .clk        (clk),
    .hold       (hold),
    .men        (sram_men),
    .wen        (sram_wen),
    .ren        (sram_men & !sram_wen),
    .addr       (sram_addr),
    .din        (sram_din),
    .dout       (sram_dout),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_is_load_1 <= 1'b0;
      read_is_load_2 <= 1'b0;
      read_is_check_1 <= 1'b0;
      read_is_check_2 <= 1'b0;
      read_index_1 <= 5'd0;
      read_index_2 <= 5'd0;
      access_done <= 1'b0;
      access_read_done <= 1'b0;
    end else begin
      read_1 <= sram_men & !sram_wen;
      read_is_load_1 <= loading & !checking;
      read_is_check_1 <= loading & checking;
      read_index_1 <= sram_addr[4:0];
      read_2 <= read_1;
      read_is_load_2 <= read_is_load_1;
      read_is_check_2 <= read_is_check_1;
      read_index_2 <= read_index_1;
      access_read_done <= read_1 & !read_is_load_1 & !read_is_check_1;
      access_done <= (sram_men & sram_wen) | access_read_done;
    end
  end

  assign access_rdata = sram_dout;

  // ACTIVE COPY
  // Entries that name a pipe out of range are loaded as unmapped, and a
  // max_packet above 1024 is loaded as 1024.
  always_comb begin
    fresh = sram_dout[26:0];
    fresh_valid = sram_dout[5] && (6'(sram_dout[4:0]) < 6'(PIPES));
    if (sram_dout[18:8] > 11'd1024) begin
      fresh[18:8] = 11'd1024;
    end
    if (RESERVE_EP15 && (read_index_2[3:0] == 4'd15)) begin
      fresh_valid = 1'b0;
    end
    fresh[5] = fresh_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 32; index++) begin
        entries[index] <= 27'd0;
      end
      load_done <= 1'b0;
      check_done <= 1'b0;
    end else begin
      load_done <= read_2 && read_is_load_2 && (read_index_2 == 5'd31);
      check_done <= read_2 && read_is_check_2 && (read_index_2 == 5'd15);
      if (read_2 && read_is_load_2) begin
        entries[read_index_2] <= fresh;
      end
    end
  end

  assign load_entry_valid = read_2 & read_is_load_2;
  assign check_entry_valid = read_2 & read_is_check_2;
  assign load_entry_index = read_index_2;
  assign load_entry = fresh;

endmodule
