// One data bank: a 144-bit line store built from three macros.
module epr_bank (
  input  logic         clk,
  input  logic         hold,

  // FUNCTIONAL PORT
  input  logic         men,
  input  logic         wen,
  input  logic         ren,
  input  logic [8:0]   addr,
  input  logic [143:0] din,
  output logic [143:0] dout,

  // BIST BUS
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_din,
  input  logic         bist_cmp,
  input  logic         bist_exp,
  input  logic         bist_clear,
  output logic [2:0]   bist_fail       // data_lo, check, data_hi
);

  // Line layout: data in bits 127:0, then the check bytes of the low and the
  // high data word.
  epr_sram #(
    .DEPTH (512),
    .WIDTH (64)
  ) u_data_lo (
    .clk        (clk),
    .hold       (hold),
    .men        (men),
    .wen        (wen),
    .ren        (ren),
    .addr       (addr),
    .din        (din[63:0]),
    .dout       (dout[63:0]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  epr_sram #(
    .DEPTH (512),
    .WIDTH (16)
  ) u_check (
    .clk        (clk),
    .hold       (hold),
    .men        (men),
    .wen        (wen),
    .ren        (ren),
    .addr       (addr),
    .din        (din[143:128]),
    .dout       (dout[143:128]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  epr_sram #(
    .DEPTH (512),
    .WIDTH (64)
  ) u_data_hi (
    .clk        (clk),
    .hold       (hold),
    .men        (men),
    .wen        (wen),
    .ren        (ren),
    .addr       (addr),
    .din        (din[127:64]),
    .dout       (dout[127:64]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2])
  );

endmodule
