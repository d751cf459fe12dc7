// Single-port SRAM macro with its output register and MBIST comparator.
module epr_sram #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     hold,        // test lock
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         din,
  output logic [WIDTH-1:0]         dout,
  input  logic                     bist_en,
  input  logic                     bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [8:0]               bist_addr,
  input  logic                     bist_din,
  input  logic                     bist_cmp,
  input  logic                     bist_exp,
  input  logic                     bist_clear,
  output logic                     bist_fail
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  // MACRO PIN DRIVE
  logic                 macro_men;
  logic                 bist_in_range;
  logic                 bist_macro_men;
  logic [WIDTH-1:0]     mask;
  logic [WIDTH-1:0]     background;
  logic [WIDTH-1:0]     macro_dout;

  assign macro_men = men & ~hold;
  assign mask = '1;

  // March C- writes solid words, so one net feeds every BIST data bit.
  assign background = {WIDTH{bist_din}};

  if (ADDR_BITS < 9) begin : g_range
    assign bist_in_range = ~|bist_addr[8:ADDR_BITS];
  end else begin : g_range
    assign bist_in_range = 1'b1;
  end

  assign bist_macro_men = bist_men & bist_in_range;

  // MACRO
  // Every branch has the same block name, so the macro is always g_macro.u_macro.
  if (DEPTH == 512 && WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_macro_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr[ADDR_BITS-1:0]),
      .A_BIST_DIN  (background),
      .A_BIST_BM   (mask)
    );
  end else if (DEPTH == 512 && WIDTH == 16) begin : g_macro
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_macro_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr[ADDR_BITS-1:0]),
      .A_BIST_DIN  (background),
      .A_BIST_BM   (mask)
    );
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_macro_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr[ADDR_BITS-1:0]),
      .A_BIST_DIN  (background),
      .A_BIST_BM   (mask)
    );
  end else if (DEPTH == 256 && WIDTH == 32) begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_macro_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr[ADDR_BITS-1:0]),
      .A_BIST_DIN  (background),
      .A_BIST_BM   (mask)
    );
  end else if (DEPTH == 256 && WIDTH == 16) begin : g_macro
    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_macro_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr[ADDR_BITS-1:0]),
      .A_BIST_DIN  (background),
      .A_BIST_BM   (mask)
    );
  end

  // OUTPUT REGISTER
  // Read data arrives late in the cycle and goes straight into flops placed at the pins.
  always_ff @(posedge clk)
    dout <= macro_dout;

  // COMPARATOR
  // A read issued in cycle k is in dout in cycle k + 2, where bist_cmp marks it. The captured word spreads
  // along the macro's whole pin edge, so the compare takes two cycles: a flag for each byte in cycle k + 2,
  // joined in cycle k + 3, which the flush after each March run leaves room for.
  localparam int BYTES = WIDTH / 8;

  logic              read_in_range;
  logic              compare_in_range;
  logic              compare_valid;
  logic [BYTES-1:0]  byte_mismatch;

  always_ff @(posedge clk) begin
    read_in_range <= bist_in_range;
    compare_in_range <= read_in_range;
  end

  // Solid backgrounds let a reduction tree replace a bitwise compare.
  always_ff @(posedge clk) begin
    compare_valid <= bist_cmp && compare_in_range;
    for (int index = 0; index < BYTES; index++) begin
      byte_mismatch[index] <= bist_exp ? !(&dout[8 * index +: 8]) : (|dout[8 * index +: 8]);
    end
  end

  always_ff @(posedge clk)
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (compare_valid && (|byte_mismatch))
      bist_fail <= 1'b1;

endmodule
