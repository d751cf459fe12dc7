// Flop FIFO between two clock domains, with Gray-coded pointers.
module epr_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,            // power of two
  parameter bit CONFIRM_WRITES = 1'b0  // show a write to the reader one edge late
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,  // low only while both domains are in reset
  input  logic                   write_domain_rst_n,  // the writer's own reset
  input  logic                   write_en,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   write_full,
  output logic [$clog2(DEPTH):0] write_used,   // pessimistic, lags reads by the synchronizer
  input  logic                   read_clk,
  input  logic                   read_rst_n,   // low only while both domains are in reset
  input  logic                   read_en,
  input  logic                   read_drain,   // discard entries, one a cycle
  output logic                   read_empty,
  output logic [WIDTH-1:0]       read_data
);

  localparam int ABITS = $clog2(DEPTH);

  function automatic logic [ABITS:0] to_gray(input logic [ABITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ABITS:0] from_gray(input logic [ABITS:0] value);
    logic [ABITS:0] result;
    result[ABITS] = value[ABITS];
    for (int i = ABITS - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // The pointers and their synchronizers are cleared only while both domains
  // are in reset, so a reset of one side never shows the other a jumping
  // pointer, and no synchronizer stage is added to the latency. Each pointer
  // is held in Gray code alone, because a reset that lands on an edge moving
  // it then leaves the old or the new value and never a third.
  logic [WIDTH-1:0] memory [DEPTH];
  logic [ABITS:0]   write_gray;   // shown to the reader
  logic [ABITS:0]   write_head;   // next entry to write
  logic [ABITS:0]   read_gray;

  // WRITE SIDE
  logic [ABITS:0] write_bin;
  logic [ABITS:0] read_gray_sync;
  logic           write_push;

  epr_sync #(.WIDTH(ABITS + 1)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign write_bin  = from_gray(write_head);
  assign write_used = write_bin - from_gray(read_gray_sync);
  assign write_full = write_used[ABITS];
  assign write_push = write_en & ~write_full;

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      memory[write_bin[ABITS-1:0]] <= write_data;
    end
  end

  if (CONFIRM_WRITES) begin : g_confirm
    // WRITE CONFIRMATION
    // An entry written at the edge at which the writer's own reset asserts
    // takes its data and enable from flops that are being cleared, so it can
    // hold a mix of two lines. Each entry is therefore shown to the reader
    // one edge after it is written, and only while the writer is out of
    // reset. An entry not yet shown when that reset asserts is taken back.
    logic write_live;  // low from the assertion of the writer's own reset

    always_ff @(posedge write_clk or negedge write_domain_rst_n) begin
      if (!write_domain_rst_n) begin
        write_live <= 1'b0;
      end else begin
        write_live <= 1'b1;
      end
    end

    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        write_head <= '0;
        write_gray <= '0;
      end else if (!write_live) begin
        write_head <= write_gray;
      end else begin
        write_gray <= write_head;
        if (write_push) begin
          write_head <= to_gray(write_bin + (ABITS + 1)'(1));
        end
      end
    end
  end else begin : g_direct
    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        write_gray <= '0;
      end else if (write_push) begin
        write_gray <= to_gray(write_bin + (ABITS + 1)'(1));
      end
    end

    assign write_head = write_gray;
  end

  // A write into a full FIFO is a fault of the writer's flow control.
  always_ff @(posedge write_clk) begin
    assert (!(write_en && write_full));
  end

  // READ SIDE
  logic [ABITS:0] read_bin;
  logic [ABITS:0] write_gray_sync;
  logic           read_pop;

  epr_sync #(.WIDTH(ABITS + 1)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_bin   = from_gray(read_gray);
  assign read_empty = (read_gray == write_gray_sync);
  assign read_pop   = (read_en | read_drain) & ~read_empty;
  assign read_data  = memory[read_bin[ABITS-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= '0;
    end else if (read_pop) begin
      read_gray <= to_gray(read_bin + (ABITS + 1)'(1));
    end
  end

endmodule
