// Flop FIFO between two clock domains, with Gray-coded pointers.
module epr_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8  // power of two
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_en,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   write_full,
  output logic [$clog2(DEPTH):0] write_used,  // pessimistic, lags reads by the synchronizer
  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read_en,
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

  logic [WIDTH-1:0] memory [DEPTH];
  logic [ABITS:0]   write_gray;
  logic [ABITS:0]   read_gray;

  // WRITE SIDE
  logic [ABITS:0] write_bin;
  logic [ABITS:0] write_bin_next;
  logic [ABITS:0] read_gray_sync;
  logic           write_push;

  epr_sync #(.WIDTH(ABITS + 1)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign write_used     = write_bin - from_gray(read_gray_sync);
  assign write_full     = write_used[ABITS];
  assign write_push     = write_en & ~write_full;
  assign write_bin_next = write_bin + {{ABITS{1'b0}}, write_push};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      memory[write_bin[ABITS-1:0]] <= write_data;
    end
  end

  // A write into a full FIFO is a fault of the writer's flow control.
  always_ff @(posedge write_clk) begin
    assert (!(write_en && write_full));
  end

  // READ SIDE
  logic [ABITS:0] read_bin;
  logic [ABITS:0] read_bin_next;
  logic [ABITS:0] write_gray_sync;
  logic           read_pop;

  epr_sync #(.WIDTH(ABITS + 1)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_empty    = (read_gray == write_gray_sync);
  assign read_pop      = read_en & ~read_empty;
  assign read_bin_next = read_bin + {{ABITS{1'b0}}, read_pop};
  assign read_data     = memory[read_bin[ABITS-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= to_gray(read_bin_next);
    end
  end

endmodule
