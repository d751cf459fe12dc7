`timescale 1ns/1ps

module chert_epr_xcheck_tb;

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic link_clk = 0;
  logic tck = 0;
  logic core_rst_n = 0;
  logic link_rst_n = 0;
  logic trst_n = 0;

  always #4.0 core_clk = ~core_clk;
  always #4.0 link_clk = ~link_clk;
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
  wire         ph_tx_first;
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
  wire         hu_tx_first;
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

  // Every output but the two TX data buses.
  wire [255:0] control = {
    ph_rx_ready, ph_tx_valid, ph_tx_ep, ph_tx_first, ph_tx_last, ph_tx_bytes, ph_tx_abort, ph_out_ready, ph_in_ready,
    ph_in_req_ready, ph_erdy_valid, ph_erdy_ep, ph_erdy_in,
    hu_rx_ready, hu_tx_valid, hu_tx_ep, hu_tx_first, hu_tx_last, hu_tx_bytes, hu_tx_abort, hu_out_ready, hu_in_ready,
    hu_in_req_ready, hu_erdy_valid, hu_erdy_ep, hu_erdy_in,
    po_owner_hu, po_settled, po_disc_req, tdo, scan_out};

  bit judging = 0;
  int unknown_cycles = 0;
  int answers = 0;

  always @(negedge link_clk)
    if (judging && $isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5)
        $display("X or Z on a control output at %0.1f ns: %b", $realtime, control);
    end

  always @(negedge core_clk)
    po_disc_ack <= po_disc_req;

  // One command packet (read ID) on head-unit OUT 15 and its answer.
  task automatic command();
    logic [31:0] words [3];
    words[0] = 32'h0200_0000;
    words[1] = 0;
    words[2] = 0;
    do
      @(negedge link_clk);
    while (hu_out_ready[15] !== 1'b1);
    for (int w = 0; w < 3; w++) begin
      hu_rx_valid = 1;
      hu_rx_ep = 15;
      hu_rx_data = words[w];
      hu_rx_first = w == 0;
      hu_rx_last = w == 2;
      hu_rx_bytes = w == 2 ? 3'd4 : 3'd4;
      @(posedge link_clk);
      while (hu_rx_ready !== 1'b1)
        @(posedge link_clk);
      @(negedge link_clk);
    end
    hu_rx_valid = 0;
    hu_rx_first = 0;
    hu_rx_last = 0;
    while (hu_in_ready[15] !== 1'b1)
      @(negedge link_clk);
    hu_in_req_valid = 1;
    hu_in_req_ep = 15;
    @(posedge link_clk);
    while (hu_in_req_ready !== 1'b1)
      @(posedge link_clk);
    @(negedge link_clk);
    hu_in_req_valid = 0;
    do begin
      @(posedge link_clk);
    end while (!(hu_tx_valid === 1'b1 && hu_tx_last === 1'b1));
    answers++;
  endtask

  initial begin
    // resets act, then leave
    repeat (10) @(negedge link_clk);
    judging = 1;
    repeat (5) @(negedge link_clk);
    trst_n = 1;
    core_rst_n = 1;
    repeat (3) @(negedge link_clk);
    link_rst_n = 1;

    // traffic on the configuration endpoint and a port hand-over
    fork
      begin
        repeat (2)
          command();
      end
      begin
        repeat (20) @(negedge core_clk);
        po_claim_ph = 4'b0001;
        repeat (40) @(negedge core_clk);
        po_claim_ph = 0;
      end
      begin
        repeat (30) @(negedge tck);
        tms = 0;
      end
    join
    repeat (200) @(negedge link_clk);

    if (unknown_cycles != 0)
      $error("control outputs unknown in %0d link cycles after reset", unknown_cycles);
    else
      $display("XCHECK PASS: no control output X or Z after reset (%0d answers)", answers);
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog: the four-state test did not finish");
    $finish;
  end

endmodule
