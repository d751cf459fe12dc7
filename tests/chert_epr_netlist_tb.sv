`timescale 1ns/1ps

module chert_epr_netlist_tb;

  // CLOCKS AND RESETS
  // The functional clocks stay low in the scan run, which shifts on tck alone.
  logic core_clk = 0;
  logic link_clk = 0;
  logic tck = 0;
  logic core_rst_n = 0;
  logic link_rst_n = 0;
  logic trst_n = 0;
  bit   functional_clocks = 0;

  always #4.0 core_clk = functional_clocks & ~core_clk;
  always #4.0 link_clk = functional_clocks & ~link_clk;
  always #20.0 tck = ~tck;

  // PORTS
  logic        ph_rx_valid = 0;
  logic        ph_rx_ready;
  logic [31:0] ph_rx_data = 0;
  logic [3:0]  ph_rx_ep = 0;
  logic        ph_rx_first = 0;
  logic        ph_rx_last = 0;
  logic [2:0]  ph_rx_bytes = 0;
  logic        ph_rx_abort = 0;
  logic        ph_tx_valid;
  logic        ph_tx_ready = 1;
  logic [31:0] ph_tx_data;
  logic [3:0]  ph_tx_ep;
  logic        ph_tx_first;
  logic        ph_tx_last;
  logic [2:0]  ph_tx_bytes;
  logic        ph_tx_abort;
  logic [15:0] ph_out_ready;
  logic [15:0] ph_in_ready;
  logic        ph_in_req_valid = 0;
  logic        ph_in_req_ready;
  logic [3:0]  ph_in_req_ep = 0;
  logic        ph_nrdy_valid = 0;
  logic [3:0]  ph_nrdy_ep = 0;
  logic        ph_nrdy_in = 0;
  logic        ph_erdy_valid;
  logic        ph_erdy_ready = 1;
  logic [3:0]  ph_erdy_ep;
  logic        ph_erdy_in;
  logic        hu_rx_valid = 0;
  logic        hu_rx_ready;
  logic [31:0] hu_rx_data = 0;
  logic [3:0]  hu_rx_ep = 0;
  logic        hu_rx_first = 0;
  logic        hu_rx_last = 0;
  logic [2:0]  hu_rx_bytes = 0;
  logic        hu_rx_abort = 0;
  logic        hu_tx_valid;
  logic        hu_tx_ready = 1;
  logic [31:0] hu_tx_data;
  logic [3:0]  hu_tx_ep;
  logic        hu_tx_first;
  logic        hu_tx_last;
  logic [2:0]  hu_tx_bytes;
  logic        hu_tx_abort;
  logic [15:0] hu_out_ready;
  logic [15:0] hu_in_ready;
  logic        hu_in_req_valid = 0;
  logic        hu_in_req_ready;
  logic [3:0]  hu_in_req_ep = 0;
  logic        hu_nrdy_valid = 0;
  logic [3:0]  hu_nrdy_ep = 0;
  logic        hu_nrdy_in = 0;
  logic        hu_erdy_valid;
  logic        hu_erdy_ready = 1;
  logic [3:0]  hu_erdy_ep;
  logic        hu_erdy_in;
  logic [3:0]  po_claim_ph = 0;
  logic [3:0]  po_claim_hu = 0;
  logic [3:0]  po_owner_hu;
  logic [3:0]  po_settled;
  logic [3:0]  po_disc_req;
  logic [3:0]  po_disc_ack = 0;
  logic        tms = 1;
  logic        tdi = 0;
  logic        tdo;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  chert_epr dut (.*);

  // TAP
  localparam logic [3:0] INSTR_MBIST_CTRL = 4'h4;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'h5;
  localparam logic [3:0] INSTR_TEST_MODE = 4'h6;

  int errors = 0;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // A scan starts and ends in Run-Test/Idle.
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data,
                          output logic [31:0] captured);
    logic value;
    captured = '0;
    tap_step(1, 0, value);
    if (instruction)
      tap_step(1, 0, value);
    tap_step(0, 0, value);
    tap_step(0, 0, value);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], value);
      captured[i] = value;
    end
    tap_step(1, 0, value);
    tap_step(0, 0, value);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1, 4, code, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("TAP: Capture-IR loaded %b, expected 0001", captured[3:0]);
      errors++;
    end
  endtask

  task automatic tap_idle();
    logic value;
    tap_step(0, 0, value);
  endtask

  // The TAP stays in Test-Logic-Reset for two rising edges of tck after trst_n
  // rises. tms is held at 1 through the third edge as well, because where
  // trst_n rises within the cycle can move the release by one edge.
  task automatic tap_release();
    tms = 1;
    trst_n = 1;
    repeat (3) @(posedge tck);
  endtask

  // SCAN SHIFT
  // Every cycle a fresh random bit enters each chain, and scan_out is sampled before the next rising edge,
  // so a chain of length L gives back the bit applied L cycles earlier. The checking script finds L.
  task automatic run_scan_shift();
    int cycles;
    int seed;
    logic [31:0] captured;
    logic [15:0] applied [];
    logic [15:0] seen [];
    string line;
    if (!$value$plusargs("shift_cycles=%d", cycles))
      cycles = 1200;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    applied = new[cycles];
    seen = new[cycles];

    repeat (4) @(negedge tck);
    tap_release();
    tap_idle();
    tap_instruction(INSTR_TEST_MODE);
    tap_scan(0, 1, 32'h1, captured);
    tap_scan(0, 1, 32'h1, captured);
    if (captured[0] !== 1'b1) begin
      $display("TAP: TEST_MODE reads %b after the write", captured[0]);
      errors++;
    end
    repeat (2) @(negedge tck);
    core_rst_n = 1;
    link_rst_n = 1;
    repeat (2) @(negedge tck);

    scan_en = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tck);
      seen[cycle] = scan_out;
      applied[cycle] = 16'($urandom);
      scan_in = applied[cycle];
    end
    @(negedge tck);
    scan_en = 0;

    for (int chain = 0; chain < 16; chain++) begin
      line = "";
      foreach (applied[cycle])
        line = {line, applied[cycle][chain] ? "1" : "0"};
      $display("SCAN_IN %0d %s", chain, line);
      line = "";
      foreach (seen[cycle])
        line = {line, $sformatf("%b", seen[cycle][chain])};
      $display("SCAN_OUT %0d %s", chain, line);
    end
    $display("SCAN_DONE cycles %0d tap_errors %0d", cycles, errors);
  endtask

  // MBIST
  // Status bit 0 is busy, bit 1 done and bits 18:2 the fail flags. The groups plusarg takes MBIST_CTRL
  // bits 3:1 (C, B, A). The fault plusarg names a macro's unit, whose read data then has one bit stuck
  // at fault_level through the bench's fault probes.
  // A run with a VCD file ends with the dump window, whose activity is the load of a power analysis.
  event report_macros;
  string vcd_file;
  int vcd_delay;
  int vcd_cycles;

  task automatic run_mbist();
    int groups;
    int limit;
    int cycles;
    real started;
    logic [31:0] captured;
    logic [31:0] status;
    string fault_site;
    int fault_level;
    if (!$value$plusargs("groups=%h", groups))
      groups = 3'b111;
    if (!$value$plusargs("limit=%d", limit))
      limit = 20000;
    if ($value$plusargs("fault=%s", fault_site)) begin
      if (!$value$plusargs("fault_level=%d", fault_level))
        fault_level = 0;
      epr_sram_fault_pkg::inject(fault_site, 1'(fault_level));
      $display("FAULT %s stuck at %0d", fault_site, fault_level);
    end

    functional_clocks = 1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1;
    link_rst_n = 1;
    fork
      tap_release();
      repeat (40) @(negedge core_clk);
    join
    tap_idle();

    tap_instruction(INSTR_MBIST_CTRL);
    tap_scan(0, 4, {groups[2:0], 1'b1}, captured);
    started = $realtime;
    if (vcd_file != "")
      fork
        dump_window();
      join_none
    tap_instruction(INSTR_MBIST_STATUS);
    do begin
      tap_scan(0, 19, 32'h0, status);
      cycles = int'(($realtime - started) / 8.0);
    end while (status[1] !== 1'b1 && cycles < limit);

    $display("MBIST_STATUS busy %b done %b fail %05h cycles %0d groups %03b tap_errors %0d",
             status[0], status[1], status[18:2], cycles, groups[2:0], errors);
    -> report_macros;
    #1;
  endtask

  task automatic dump_window();
    repeat (vcd_delay) @(posedge core_clk);
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    repeat (vcd_cycles) @(posedge core_clk);
    $dumpflush;
    $display("VCD %s from %0.1f ns, %0d core cycles", vcd_file, $realtime - vcd_cycles * 8.0, vcd_cycles);
    $finish;
  endtask

  // RUN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "scan_shift";
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "";
    if (!$value$plusargs("vcd_delay=%d", vcd_delay))
      vcd_delay = 200;
    if (!$value$plusargs("vcd_cycles=%d", vcd_cycles))
      vcd_cycles = 2000;
    case (test)
      "scan_shift": run_scan_shift();
      "mbist": run_mbist();
      default: $display("unknown test %s", test);
    endcase
    $finish;
  end

  initial begin
    #5ms;
    $display("watchdog: the run did not finish");
    $finish;
  end

endmodule

// MACRO WATCH
// Bound into every SRAM macro, it notes whether A_BIST_EN rose from 0 and counts the BIST accesses. Pins
// are sampled on the falling clock edge, where they are settled for the next rising one.
module epr_macro_watch #(
  parameter int WORDS = 0
) (
  input logic clk,
  input logic bist_en,
  input logic bist_men
);

  bit   rose = 0;
  int   accesses = 0;
  logic previous = 1'bx;

  always @(negedge clk) begin
    if (previous === 1'b0 && bist_en === 1'b1)
      rose = 1;
    if (bist_en === 1'b1 && bist_men === 1'b1)
      accesses++;
    previous = bist_en;
  end

  always @(chert_epr_netlist_tb.report_macros)
    $display("MACRO %m words %0d rose %0d accesses %0d", WORDS, rose, accesses);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist epr_macro_watch #(.WORDS(512)) u_watch (
  .clk (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));
bind RM_IHPSG13_1P_512x16_c2_bm_bist epr_macro_watch #(.WORDS(512)) u_watch (
  .clk (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist epr_macro_watch #(.WORDS(64)) u_watch (
  .clk (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist epr_macro_watch #(.WORDS(256)) u_watch (
  .clk (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));
bind RM_IHPSG13_1P_256x16_c2_bm_bist epr_macro_watch #(.WORDS(256)) u_watch (
  .clk (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));
