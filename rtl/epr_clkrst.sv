// Test clock muxes and reset synchronizers for the core and link domains.
module epr_clkrst (
  input  logic core_clk,
  input  logic link_clk,
  input  logic tck,
  input  logic core_rst_n,
  input  logic link_rst_n,
  input  logic test_mode,
  output logic core_clk_tree,
  output logic link_clk_tree,
  output logic core_rst_sync_n,
  output logic link_rst_sync_n,
  output logic cross_core_rst_n,  // crossing pointers, core domain, low only while both resets are low
  output logic cross_link_rst_n   // crossing pointers and port stage, link domain, likewise
);

  // TEST CLOCK MUXES
  epr_clock_mux u_core_clock_mux (
    .clk0   (core_clk),
    .clk1   (tck),
    .select (test_mode),
    .clk    (core_clk_tree)
  );

  epr_clock_mux u_link_clock_mux (
    .clk0   (link_clk),
    .clk1   (tck),
    .select (test_mode),
    .clk    (link_clk_tree)
  );

  // RESET SOURCES
  // The crossing reset asserts only once both domains are in reset, so a
  // reset of one domain never clears a flop that the running domain reads.
  logic both_rst_n;

  assign both_rst_n = core_rst_n | link_rst_n;

  // The tester may leave link_rst_n low in scan mode, so the link
  // synchronizer's own flops are cleared from core_rst_n there, through a
  // kit mux like the bypasses below.
  logic link_sync_rst_n;

  epr_reset_mux u_link_sync_rst_mux (
    .reset0 (link_rst_n),
    .reset1 (core_rst_n),
    .select (test_mode),
    .reset  (link_sync_rst_n)
  );

  // SYNCHRONIZERS
  logic core_released;
  logic link_released;
  logic cross_core_released;
  logic cross_link_released;

  epr_sync u_core_rst_sync (
    .clk   (core_clk_tree),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_released)
  );

  epr_sync u_link_rst_sync (
    .clk   (link_clk_tree),
    .rst_n (link_sync_rst_n),
    .d     (1'b1),
    .q     (link_released)
  );

  epr_sync u_cross_core_rst_sync (
    .clk   (core_clk_tree),
    .rst_n (both_rst_n),
    .d     (1'b1),
    .q     (cross_core_released)
  );

  epr_sync u_cross_link_rst_sync (
    .clk   (link_clk_tree),
    .rst_n (both_rst_n),
    .d     (1'b1),
    .q     (cross_link_released)
  );

  // TEST MODE BYPASS
  // In scan mode the tester drives every reset from core_rst_n, so the
  // synchronizer flops can sit on the chains without gating the resets.
  // Each bypass is one kit mux: a mux that synthesis builds from gates can
  // keep core_rst_n on a path that test_mode = 0 does not cut.
  epr_reset_mux u_core_rst_mux (
    .reset0 (core_released),
    .reset1 (core_rst_n),
    .select (test_mode),
    .reset  (core_rst_sync_n)
  );

  epr_reset_mux u_link_rst_mux (
    .reset0 (link_released),
    .reset1 (core_rst_n),
    .select (test_mode),
    .reset  (link_rst_sync_n)
  );

  epr_reset_mux u_cross_core_rst_mux (
    .reset0 (cross_core_released),
    .reset1 (core_rst_n),
    .select (test_mode),
    .reset  (cross_core_rst_n)
  );

  epr_reset_mux u_cross_link_rst_mux (
    .reset0 (cross_link_released),
    .reset1 (core_rst_n),
    .select (test_mode),
    .reset  (cross_link_rst_n)
  );

endmodule
