`timescale 1ns/1ps

module chert_epr_tb;
  import epr_model_pkg::*;

  // The design is built at its default size unless the build names another,
  // since sign-off also builds this bench around netlists without the parameter.
`ifdef BENCH_PIPES
  localparam int PIPES = `BENCH_PIPES;
`else
  localparam int PIPES = 32;
`endif

  // CLOCKS AND RESETS
  logic core_clk;
  logic link_clk;
  logic tck;
  logic core_rst_n;
  logic link_rst_n;
  logic trst_n;
  real core_period;
  real link_period;
  real tck_period;
  real link_ppm;
  real link_shift;                // extra delay taken into the next link half period
  bit  clocks_ready = 0;
  bit  started = 0;

  // CONTROLLER PORTS, INDEXED BY SIDE
  logic        rx_valid [2];
  logic        rx_ready [2];
  logic [31:0] rx_data [2];
  logic [3:0]  rx_ep [2];
  logic        rx_first [2];
  logic        rx_last [2];
  logic [2:0]  rx_bytes [2];
  logic        rx_abort [2];
  logic        tx_valid [2];
  logic        tx_ready [2];
  logic [31:0] tx_data [2];
  logic [3:0]  tx_ep [2];
  logic        tx_first [2];
  logic        tx_last [2];
  logic [2:0]  tx_bytes [2];
  logic        tx_abort [2];
  logic [15:0] out_ready [2];
  logic [15:0] in_ready [2];
  logic        in_req_valid [2];
  logic        in_req_ready [2];
  logic [3:0]  in_req_ep [2];
  logic        nrdy_valid [2];
  logic [3:0]  nrdy_ep [2];
  logic        nrdy_in [2];
  logic        erdy_valid [2];
  logic        erdy_ready [2];
  logic [3:0]  erdy_ep [2];
  logic        erdy_in [2];

  // OWNERSHIP, TAP AND SCAN PORTS
  logic [3:0]  po_claim_ph;
  logic [3:0]  po_claim_hu;
  logic [3:0]  po_owner_hu;
  logic [3:0]  po_settled;
  logic [3:0]  po_disc_req;
  logic [3:0]  po_disc_ack;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // FIRST-WORD FLAGS, CONNECTED BY NAME
  logic        ph_rx_first;
  logic        hu_rx_first;
  wire         ph_tx_first;
  wire         hu_tx_first;
  assign ph_rx_first = rx_first[PH];
  assign hu_rx_first = rx_first[HU];
  assign tx_first[PH] = ph_tx_first;
  assign tx_first[HU] = hu_tx_first;

`ifdef BENCH_PIPES
  chert_epr #(
    .PIPES (PIPES)
  ) dut (
`else
  chert_epr dut (
`endif
    .*,
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .trst_n          (trst_n),
    .tdo             (tdo),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ph_rx_valid     (rx_valid[PH]),
    .ph_rx_ready     (rx_ready[PH]),
    .ph_rx_data      (rx_data[PH]),
    .ph_rx_ep        (rx_ep[PH]),
    .ph_rx_last      (rx_last[PH]),
    .ph_rx_bytes     (rx_bytes[PH]),
    .ph_rx_abort     (rx_abort[PH]),
    .ph_tx_valid     (tx_valid[PH]),
    .ph_tx_ready     (tx_ready[PH]),
    .ph_tx_data      (tx_data[PH]),
    .ph_tx_ep        (tx_ep[PH]),
    .ph_tx_last      (tx_last[PH]),
    .ph_tx_bytes     (tx_bytes[PH]),
    .ph_tx_abort     (tx_abort[PH]),
    .ph_out_ready    (out_ready[PH]),
    .ph_in_ready     (in_ready[PH]),
    .ph_in_req_valid (in_req_valid[PH]),
    .ph_in_req_ready (in_req_ready[PH]),
    .ph_in_req_ep    (in_req_ep[PH]),
    .ph_nrdy_valid   (nrdy_valid[PH]),
    .ph_nrdy_ep      (nrdy_ep[PH]),
    .ph_nrdy_in      (nrdy_in[PH]),
    .ph_erdy_valid   (erdy_valid[PH]),
    .ph_erdy_ready   (erdy_ready[PH]),
    .ph_erdy_ep      (erdy_ep[PH]),
    .ph_erdy_in      (erdy_in[PH]),
    .hu_rx_valid     (rx_valid[HU]),
    .hu_rx_ready     (rx_ready[HU]),
    .hu_rx_data      (rx_data[HU]),
    .hu_rx_ep        (rx_ep[HU]),
    .hu_rx_last      (rx_last[HU]),
    .hu_rx_bytes     (rx_bytes[HU]),
    .hu_rx_abort     (rx_abort[HU]),
    .hu_tx_valid     (tx_valid[HU]),
    .hu_tx_ready     (tx_ready[HU]),
    .hu_tx_data      (tx_data[HU]),
    .hu_tx_ep        (tx_ep[HU]),
    .hu_tx_last      (tx_last[HU]),
    .hu_tx_bytes     (tx_bytes[HU]),
    .hu_tx_abort     (tx_abort[HU]),
    .hu_out_ready    (out_ready[HU]),
    .hu_in_ready     (in_ready[HU]),
    .hu_in_req_valid (in_req_valid[HU]),
    .hu_in_req_ready (in_req_ready[HU]),
    .hu_in_req_ep    (in_req_ep[HU]),
    .hu_nrdy_valid   (nrdy_valid[HU]),
    .hu_nrdy_ep      (nrdy_ep[HU]),
    .hu_nrdy_in      (nrdy_in[HU]),
    .hu_erdy_valid   (erdy_valid[HU]),
    .hu_erdy_ready   (erdy_ready[HU]),
    .hu_erdy_ep      (erdy_ep[HU]),
    .hu_erdy_in      (erdy_in[HU]),
    .po_claim_ph     (po_claim_ph),
    .po_claim_hu     (po_claim_hu),
    .po_owner_hu     (po_owner_hu),
    .po_settled      (po_settled),
    .po_disc_req     (po_disc_req),
    .po_disc_ack     (po_disc_ack)
  );

  // RUN STATE
  epr_model model;
  string test_name;
  string then_tests [$];           // run after the named test, each from a power-on
  int unsigned seed;
  bit checks_on;                  // reset has acted on every domain
  bit transfers_on;               // the resets have been applied, so outputs mean something
  bit tap_checks_on;
  bit finished;
  longint link_cycle;             // index of the coming rising edge of link_clk
  longint core_cycle;
  longint link_edges;             // rising edges of link_clk so far
  longint core_fall_edge;         // link_edges when core_rst_n last fell
  real    last_core_rise;
  int live_hold;                  // cycles in which readiness may lag the model
  int live_limit;
  bit lock_expected;              // test lock set, every port must stay closed
  bit lock_cut;                   // TX packets may end early after the lock
  bit measure_backpressure;
  bit trace_on;                   // print every packet, request, ERDY and ready change
  logic [15:0] out_ready_previous [2];
  logic [15:0] in_ready_previous [2];
  longint backpressure_cycles [2];
  longint credit_wait_cycles [2];

  // HOST DRIVER STATE
  rx_job_c     rx_jobs [2][$];
  rx_job_c     rx_job [2];
  int          rx_word [2];
  bit          rx_moved [2];
  longint      rx_start_cycle [2];
  int          request_jobs [2][$];   // endpoint, plus 16 to offer it whatever in_ready says
  bit          request_moved [2];
  bit          request_auto [2];
  logic [15:0] request_mask [2];
  int          request_next [2];
  int          nrdy_jobs [2][$];      // endpoint, plus 16 for an IN endpoint
  int          tx_stall [2];          // percent of cycles with tx_ready low
  int          erdy_stall [2];
  bit          rx_tail [2];           // the job in progress is the tail of a packet cut by a reset
  bit          rx_paused [2];
  int          tails_done [2];
  int          tail_words [2];

  // MONITOR STATE
  bit          mon_rx_active [2];
  rx_context_c mon_rx_context [2];
  byte unsigned mon_rx_data [2][$];
  bit          mon_tx_active [2];
  int          mon_tx_ep [2];
  int          mon_tx_words [2];
  byte unsigned mon_tx_data [2][$];
  int          tx_cut [2];              // 1 packet cut by a reset, 2 first word offered when a reset came
  bit          reset_reported;
  bit          tx_wait_previous [2];
  logic [42:0] tx_fields_previous [2];
  bit          erdy_wait_previous [2];
  logic [4:0]  erdy_fields_previous [2];
  logic [3:0]  request_fields_previous [2];
  bit          first_cycle_check;
  int          out_wait [2][16];
  int          in_wait [2][16];
  int          erdy_wait [2][2][16];

  // COUNTS AND TIMES
  longint      stream_bytes [4];      // phone RX, head RX, phone TX, head TX
  longint      window_bytes;
  bit          window_open;
  longint      window_start;
  longint      window_end;
  int          rx_done [2];
  int          tx_started [2];
  int          tx_done [2];
  int          requests_taken [2];
  int          erdy_seen [2];
  int          erdy_count [2][2][16];
  longint      rx_last_cycle [2];
  longint      request_cycle [2];
  longint      tx_first_cycle [2];
  bit          watch_armed;
  int          watch_side;
  int          watch_ep;
  int          watch_base;
  longint      watch_cycle;
  int          ending_words [2];
  longint      core_edges;            // rising edges of core_clk so far
  longint      core_release_edge;     // core_edges when core_rst_n last rose
  bit          iso_watch;             // record the clean packet ends of every pipe
  longint      iso_finish [PIPE_SLOTS][$];
  int          erdy_period [2];       // erdy_ready only every so many cycles, 0 to use erdy_stall
  logic [31:0] nrdy_repeat [2];       // {in, ep}: NRDY again after each ERDY
  bit          scan_watch;
  real         last_tck_rise;

  // OFFERS AT A READY FALL
  // Watched endpoints, index 2 * dir + side: phone OUT 1, head OUT 1, phone
  // IN 1, head IN 1. Cycles are link cycles, -1 for none yet.
  bit          fall_armed;            // the next command packet is a MAP_SELECT write
  bit          fall_watch;
  bit          fall_log;              // keep the packets sent on IN 1
  longint      select_cycle;          // cycle that took the write's last word
  longint      fall_cycle [4];        // first cycle after it with the bit at 0
  int          fall_offset [4];       // fall_cycle - select_cycle at the calibration
  int          fall_step;             // offers this many cycles from the expected fall
  longint      fall_target [4];
  longint      fall_offered [4];
  longint      fall_taken [4];
  bit          fall_taken_ready [4];  // the bit as the block took the packet or request
  rx_job_c     fall_job [2];
  int          timed_ep [2];          // IN endpoint of a request held to timed_from, -1 none
  longint      timed_from [2];
  bit          timed_live [2];        // that request is offered and not yet taken
  packet_c     fall_delivered [2][$];
  bit          fall_hit_last [4];     // an offer went in the last cycle before the fall
  bit          fall_hit_first [4];    // an offer meant for the first cycle after it waited

  // REQUESTS AND PACKETS AROUND A SWITCH
  bit          offer_ready [2];       // in_ready bit of the request on in_req_* when it was raised
  longint      offer_cycle [2];
  bit          offer_waiting [2];     // that bit was still 1 in the last cycle the request waited
  longint      offer_fall [2];        // first cycle in which it was seen at 0 while the request waited
  bit          slot_taken [2];        // the last request taken was the one held at a close
  longint      taken_fall [2];        // offer_fall of the last request taken
  int          taken_on [2][16];      // requests taken on each IN endpoint
  bit          tx_logging;
  packet_c     tx_log [2][16][$];     // TX packets by endpoint while logging, abort in optional

  // FORCED OFFERS AFTER THE CLOSE
  // The side's ready bits seen at 1 before a switch, every one of them except
  // head OUT 15 checked at 0 from the close on. Offsets are link cycles
  // after the close edge, 1 for the first edge after it.
  bit          close_watch;
  logic [15:0] close_open_out [2];
  logic [15:0] close_open_in [2];
  longint      close_cycle [2];
  int          close_leaks [2];       // cycles after the close with a ready bit at 1
  rx_job_c     close_jobs [2][$];
  int          close_offsets [2][$];
  int          late_offset [2][$];    // first words taken after the close, by offset
  bit          late_ready [2][$];     // out_ready bit as each was taken

  // TX PACKETS IN FLIGHT AT A CORE RESET
  bit          cut_watch;
  packet_c     cut_expected [2][$];   // packets of the requests taken before the reset, in order
  int          cut_clean [2];         // packets that ended without tx_abort after the reset
  int          cut_aborted [2];

  // NRDY TIMED TO A FIRST WORD
  int          first_nrdy_ep [2];     // OUT endpoint, -1 for none
  int          first_nrdy_skip [2];   // first words on it that pass before the one that counts
  int          first_nrdy_delay [2];  // edges from the edge that takes that first word to the NRDY
  int          first_nrdy_left [2];

  // PACKETS AROUND A LINK RESET, BY IN ENDPOINT
  bit          restart_watch;
  string       restart_when;
  string       restart_from [2][16];
  packet_c     restart_before [2][16][$];   // complete before the reset, may be lost
  packet_c     restart_after [2][16][$];    // first word taken after the release
  byte unsigned restart_cut [2][16][$];     // the packet that the reset cut
  int          restart_next [2][16];

  // ERDY UNDER THE TEST LOCK
  bit          lock_close_armed;      // the next cycle with every ready bit at 0 is the close
  longint      lock_close_cycle;
  real         lock_close_time;
  bit          lock_erdy_watch;
  int          lock_erdy_cycles [2];  // cycles with erdy_valid at 1 since the close
  int          lock_erdy_taken [2];
  real         lock_erdy_time [2];
  logic [4:0]  lock_erdy_fields [2];  // {in, ep} of the first

  // FIGURES
  int          worst_rx_to_ready;
  int          worst_in_to_data;

  // CLOCK GENERATION
  initial begin
    real next_edge;
    core_clk = 0;
    next_edge = 0.0;
    wait (clocks_ready);
    forever begin
      next_edge = next_edge + core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    real next_edge;
    link_clk = 0;
    wait (clocks_ready);
    next_edge = 1.7;
    forever begin
      next_edge = next_edge + link_period / 2.0 + link_shift;
      link_shift = 0.0;
      #(next_edge - $realtime);
      link_clk = ~link_clk;
    end
  end

  initial begin
    tck = 0;
    wait (clocks_ready);
    #(3.1);
    forever begin
      #(tck_period / 2.0);
      tck = ~tck;
    end
  end

  always @(posedge link_clk)
    link_edges++;

  always @(posedge core_clk) begin
    last_core_rise = $realtime;
    core_edges++;
  end

  always @(posedge tck)
    last_tck_rise = $realtime;

  // In scan mode both trees run from tck, so the link ports move only with
  // its rising edge.
  always @(out_ready[PH] or out_ready[HU] or in_ready[PH] or in_ready[HU] or rx_ready[PH] or rx_ready[HU] or
           in_req_ready[PH] or in_req_ready[HU] or erdy_valid[PH] or erdy_valid[HU] or tx_valid[PH] or tx_valid[HU])
    if (scan_watch && core_rst_n && $realtime != last_tck_rise)
      report($sformatf("scan mode: a link port changed at %0.1f ns, away from a rising edge of tck", $realtime));

  // UTILITIES
  function automatic bit in_reset();
    return !core_rst_n || !link_rst_n;
  endfunction

  // The link half learns of a core reset through a synchronizer, so its ports
  // may still move at the first three link edges after core_rst_n falls.
  function automatic bit core_window();
    return !core_rst_n && link_rst_n && link_edges + 1 - core_fall_edge <= 3;
  endfunction

  // The word that ends a packet cut by a reset may be offered while the reset
  // is still asserted. Any other TX word in a reset is an error.
  function automatic bit ending_word(int s);
    return tx_cut[s] != 0 && tx_last[s] && tx_abort[s] && tx_bytes[s] == 0;
  endfunction

  function automatic void count_window(int stream, int bytes);
    stream_bytes[stream] += bytes;
    if (window_open)
      window_bytes += bytes;
  endfunction

  // LINK DOMAIN: every output is read at the falling edge, where it is
  // stable, and every input is set there for the next rising edge.
  always @(negedge link_clk) begin
    if (!finished) begin
      link_cycle++;
      model.now = link_cycle;
      link_step();
    end
  end

  function automatic void link_step();
    bit rx_transfer [2];
    bit tx_transfer [2];
    bit request_transfer [2];
    bit erdy_transfer [2];

    // PORT RULES IN RESET
    if (checks_on && in_reset() && !core_window() && !reset_reported) begin
      for (int s = 0; s < 2; s++)
        assert (!(rx_ready[s] || in_req_ready[s] || out_ready[s] != 0 || in_ready[s] != 0 || erdy_valid[s] ||
                  (tx_valid[s] && !ending_word(s))))
        else begin
          report($sformatf("%s port not closed while a reset is asserted (rx_ready %0b in_req_ready %0b out_ready %04h in_ready %04h erdy_valid %0b tx_valid %0b, last %0b abort %0b bytes %0d)",
                           side_name(s), rx_ready[s], in_req_ready[s], out_ready[s], in_ready[s], erdy_valid[s], tx_valid[s],
                           tx_last[s], tx_abort[s], tx_bytes[s]));
          reset_reported = 1;
        end
    end
    if (checks_on && first_cycle_check) begin
      first_cycle_check = 0;
      for (int s = 0; s < 2; s++)
        assert (!(rx_ready[s] || in_req_ready[s]))
        else report($sformatf("%s port takes a transfer in the first cycle after a reset release", side_name(s)));
    end
    if (checks_on && lock_expected && !in_reset())
      for (int s = 0; s < 2; s++)
        assert (!(rx_ready[s] || in_req_ready[s] || out_ready[s] != 0 || in_ready[s] != 0 || tx_valid[s]))
        else report($sformatf("%s port not closed under the MBIST test lock", side_name(s)));

    // ERDY UNDER THE TEST LOCK
    if (lock_close_armed && !in_reset()) begin
      bit closed = 1;
      for (int s = 0; s < 2; s++)
        if (rx_ready[s] || in_req_ready[s] || out_ready[s] != 0 || in_ready[s] != 0)
          closed = 0;
      if (closed) begin
        lock_close_armed = 0;
        lock_close_cycle = link_cycle;
        lock_close_time = $realtime;
        lock_erdy_watch = 1;
      end
    end

    if (distinct_errors >= error_limit && !finished) begin
      finished = 1;
      $display("BENCH FAIL: stopped after %0d errors, first: %s", error_count, first_error);
      $finish;
    end

    if (trace_on)
      for (int s = 0; s < 2; s++)
        if (out_ready[s] != out_ready_previous[s] || in_ready[s] != in_ready_previous[s]) begin
          $display("%0.1f %s out_ready %04h in_ready %04h", $realtime, side_name(s), out_ready[s], in_ready[s]);
          out_ready_previous[s] = out_ready[s];
          in_ready_previous[s] = in_ready[s];
        end

    // READINESS AGAINST THE MODEL
    if (live_hold > 0)
      live_hold--;
    if (checks_on && !in_reset() && !model.locked && !lock_expected)
      check_readiness();

    // READY FALL AT A SWITCH
    if (fall_watch)
      for (int k = 0; k < 4; k++)
        if (fall_cycle[k] < 0 && !fall_bit(k))
          fall_cycle[k] = link_cycle;

    // CLOSE OF A SWITCH
    // The offers go out from here, so that the first one can meet the first
    // edge after the close.
    if (close_watch)
      for (int s = 0; s < 2; s++) begin
        logic [15:0] out_bits = out_ready[s] & (s == HU ? 16'h7FFF : 16'hFFFF);
        if (close_cycle[s] < 0 && model.switching &&
            ((out_ready[s] & close_open_out[s]) != close_open_out[s] || (in_ready[s] & close_open_in[s]) != close_open_in[s])) begin
          close_cycle[s] = link_cycle;
          if (out_bits != 0 || in_ready[s] != 0)
            report($sformatf("%s ready bits did not all fall at the close edge of a switch: out_ready %04h in_ready %04h",
                             side_name(s), out_ready[s], in_ready[s]));
          while (close_jobs[s].size() > 0) begin
            rx_job_c job = close_jobs[s].pop_front();
            job.not_before = link_cycle + close_offsets[s].pop_front() - 1;
            rx_jobs[s].push_back(job);
          end
        end else if (close_cycle[s] >= 0 && (out_bits != 0 || in_ready[s] != 0))
          close_leaks[s]++;
      end

    // DRIVERS
    for (int s = 0; s < 2; s++) begin
      drive_rx(s);
      drive_request(s);
      time_first_nrdy(s);
      nrdy_valid[s] = 0;
      if (nrdy_jobs[s].size() > 0) begin
        int job = nrdy_jobs[s].pop_front();
        nrdy_valid[s] = 1;
        nrdy_ep[s] = job[3:0];
        nrdy_in[s] = job[4];
      end
      tx_ready[s] = tx_stall[s] == 0 || $urandom_range(99) >= tx_stall[s];
      if (erdy_period[s] > 0)
        erdy_ready[s] = link_cycle % erdy_period[s] == 0;
      else
        erdy_ready[s] = erdy_stall[s] == 0 || $urandom_range(99) >= erdy_stall[s];
    end

    // ERDY OFFERED UNDER THE TEST LOCK
    if (lock_erdy_watch)
      for (int s = 0; s < 2; s++)
        if (erdy_valid[s]) begin
          if (lock_erdy_cycles[s] == 0) begin
            lock_erdy_time[s] = $realtime;
            lock_erdy_fields[s] = {erdy_in[s], erdy_ep[s]};
          end
          lock_erdy_cycles[s]++;
          if (erdy_ready[s])
            lock_erdy_taken[s]++;
        end

    // TRANSFERS AT THE COMING EDGE
    for (int s = 0; s < 2; s++) begin
      erdy_transfer[s] = transfers_on && erdy_valid[s] && erdy_ready[s];
      rx_transfer[s] = transfers_on && rx_valid[s] && rx_ready[s];
      request_transfer[s] = transfers_on && in_req_valid[s] && in_req_ready[s];
      tx_transfer[s] = transfers_on && tx_valid[s] && tx_ready[s];
    end

    for (int s = 0; s < 2; s++) begin
      if (checks_on)
        stream_rules(s);
      if (erdy_transfer[s]) begin
        erdy_seen[s]++;
        if (trace_on)
          $display("%0.1f %s ERDY %s %0d", $realtime, side_name(s), erdy_in[s] ? "IN" : "OUT", erdy_ep[s]);
        if (checks_on && !model.locked && !core_window()) begin
          model.erdy(s, erdy_ep[s], int'(erdy_in[s]));
          erdy_count[s][erdy_in[s]][erdy_ep[s]]++;
        end
        if (nrdy_repeat[s][{erdy_in[s], erdy_ep[s]}])
          nrdy_jobs[s].push_back(16 * int'(erdy_in[s]) + int'(erdy_ep[s]));
      end
      if (nrdy_valid[s] && trace_on)
        $display("%0.1f %s NRDY %s %0d", $realtime, side_name(s), nrdy_in[s] ? "IN" : "OUT", nrdy_ep[s]);
      if (nrdy_valid[s])
        model.nrdy(s, nrdy_ep[s], int'(nrdy_in[s]));
      if (rx_valid[s] && !rx_ready[s] && measure_backpressure && !in_reset())
        backpressure_cycles[s]++;
      if (rx_transfer[s])
        monitor_rx(s);
      if (request_transfer[s]) begin
        bit counted = in_ready[s][in_req_ep[s]];

        // A request still waiting at the close of a switch, raised on a bit
        // at 1, is taken on its count there. Its transfer comes one or two
        // edges after the close edge, when the bit has already fallen.
        if (offer_waiting[s] && !counted)
          offer_fall[s] = link_cycle;
        taken_fall[s] = offer_fall[s];
        slot_taken[s] = !counted && offer_ready[s] && model.switching && offer_fall[s] >= 0 && link_cycle - offer_fall[s] <= 1;
        if (slot_taken[s])
          counted = 1;
        if (trace_on)
          $display("%0.1f %s request IN %0d, in_ready %0b%s", $realtime, side_name(s), in_req_ep[s], in_ready[s][in_req_ep[s]],
                   slot_taken[s] ? ", held at the close" : "");
        model.in_request(s, in_req_ep[s], counted);
        if (timed_live[s]) begin
          timed_live[s] = 0;
          fall_taken[2 + s] = link_cycle;
          fall_taken_ready[2 + s] = in_ready[s][in_req_ep[s]];
        end
        requests_taken[s]++;
        taken_on[s][in_req_ep[s]]++;
        request_cycle[s] = link_cycle;
        request_moved[s] = 1;
      end
      if (tx_transfer[s])
        monitor_tx(s);
      if (!in_req_valid[s] || request_transfer[s]) begin
        offer_waiting[s] = 0;
        offer_fall[s] = -1;
      end else begin
        if (offer_waiting[s] && !in_ready[s][in_req_ep[s]])
          offer_fall[s] = link_cycle;
        offer_waiting[s] = in_ready[s][in_req_ep[s]];
      end
    end

    // LATENCY WATCH
    if (watch_armed && rx_done[1 - watch_side] > watch_base && in_ready[watch_side][watch_ep]) begin
      watch_cycle = link_cycle;
      watch_armed = 0;
    end
  endfunction

  function automatic void check_readiness();
    for (int s = 0; s < 2; s++)
      for (int e = 0; e < 16; e++) begin
        int out_limit = model.out_ceiling(s, e);
        int in_limit = model.in_bound(s, e);
        bit quiet_map = model.switching;
        map_entry_t entry;

        // out_ready may run ahead of the model only by packets already asked for
        if (out_limit >= 0 && model.lookup(s, OUT, e, entry))
          out_limit += model.requested(entry.pipe);
        if (out_ready[s][e] && out_limit == 0 && !quiet_map)
          report($sformatf("%s out_ready[%0d] set with no credit", side_name(s), e));
        if (in_ready[s][e] && in_limit <= 0 && !quiet_map)
          report($sformatf("%s in_ready[%0d] set with no packet queued", side_name(s), e));

        // liveness
        if (!out_ready[s][e] && model.out_bound(s, e) > 0 && live_hold == 0 && !quiet_map)
          out_wait[s][e]++;
        else
          out_wait[s][e] = 0;
        if (!in_ready[s][e] && in_limit > 0 && model.certain(s, IN, e) && live_hold == 0 && !quiet_map)
          in_wait[s][e]++;
        else
          in_wait[s][e] = 0;
        if (out_wait[s][e] == live_limit)
          report($sformatf("%s out_ready[%0d] still 0 %0d cycles after a credit was due", side_name(s), e, live_limit));
        if (in_wait[s][e] == live_limit)
          report($sformatf("%s in_ready[%0d] still 0 %0d cycles after a packet was queued", side_name(s), e, live_limit));

        for (int d = 0; d < 2; d++) begin
          int count = d == OUT ? model.out_bound(s, e) : in_limit;
          if (model.due[s][d][e] || (model.pending[s][d][e] && count > 0 && model.certain(s, d, e)))
            if (live_hold == 0 && !quiet_map)
              erdy_wait[s][d][e]++;
            else
              erdy_wait[s][d][e] = 0;
          else
            erdy_wait[s][d][e] = 0;
          if (erdy_wait[s][d][e] == 2 * live_limit)
            report($sformatf("%s ERDY on %s %0d missing", side_name(s), d == IN ? "IN" : "OUT", e));
        end
      end
  endfunction

  function automatic void stream_rules(int s);
    logic [42:0] tx_fields;
    tx_fields = {tx_data[s], tx_ep[s], tx_first[s], tx_last[s], tx_bytes[s], tx_abort[s]};
    if (!in_reset()) begin
      assert (!(tx_wait_previous[s] && (!tx_valid[s] || tx_fields !== tx_fields_previous[s])))
      else report($sformatf("%s TX word changed or withdrawn before it was taken", side_name(s)));
      assert (!(erdy_wait_previous[s] && (!erdy_valid[s] || {erdy_ep[s], erdy_in[s]} !== erdy_fields_previous[s])))
      else report($sformatf("%s ERDY changed or withdrawn before it was taken", side_name(s)));
      assert (!(mon_tx_active[s] && !tx_valid[s] && !lock_cut && tx_cut[s] == 0))
      else report($sformatf("%s gap inside a TX packet", side_name(s)));
    end
    tx_wait_previous[s] = tx_valid[s] && !tx_ready[s] && !in_reset();
    tx_fields_previous[s] = tx_fields;
    erdy_wait_previous[s] = erdy_valid[s] && !erdy_ready[s] && !in_reset();
    erdy_fields_previous[s] = {erdy_ep[s], erdy_in[s]};
  endfunction

  // RX DRIVER
  function automatic void present_rx(int s);
    rx_job_c job = rx_job[s];
    int words = job.data.size() == 0 ? 1 : (job.data.size() + 3) / 4;
    bit last = rx_word[s] == words - 1;
    rx_valid[s] = 1;
    rx_ep[s] = job.ep[3:0];
    rx_first[s] = rx_word[s] == 0;
    rx_last[s] = last;
    rx_data[s] = word_of(job.data, rx_word[s]);
    rx_bytes[s] = last ? 3'(job.data.size() - 4 * (words - 1)) : 3'd4;
    rx_abort[s] = last && job.abort;
  endfunction

  // A host that saw NRDY waits for ERDY before it sends on the endpoint. A
  // job may report NRDY while the ports are closed by a reset.
  function automatic void drive_rx(int s);
    bit hold;
    if (rx_moved[s]) begin
      rx_moved[s] = 0;
      if (rx_last[s] || rx_job[s] == null)
        rx_job[s] = null;
      else begin
        rx_word[s]++;
        if (rx_job[s].stop_after > 0 && rx_word[s] == rx_job[s].stop_after)
          rx_job[s] = null;
      end
    end
    if (rx_job[s] == null && rx_jobs[s].size() > 0) begin
      rx_job_c job = rx_jobs[s][0];
      bit waiting = 0;
      if (in_reset() || job.delay > 0 || link_cycle < rx_start_cycle[s] + 4 || link_cycle < job.not_before)
        waiting = 1;
      else if (job.nrdy_sent && erdy_count[s][OUT][job.ep] == job.erdy_mark)
        waiting = 1;
      else if (job.force_start || out_ready[s][job.ep]) begin
        rx_job[s] = rx_jobs[s].pop_front();
        rx_word[s] = 0;
        if (job == fall_job[s])
          fall_offered[s] = link_cycle;
      end else begin
        waiting = 1;
        credit_wait_cycles[s]++;
      end
      if (waiting && !in_reset() && job.delay > 0)
        job.delay--;
      if (waiting && job.nrdy && !job.nrdy_sent && !out_ready[s][job.ep] && !core_window()) begin
        nrdy_jobs[s].push_back(job.ep);
        job.nrdy_sent = 1;
        job.erdy_mark = erdy_count[s][OUT][job.ep];
      end
    end

    // a pause inside the packet, once its first pause_word words are taken
    hold = rx_job[s] != null && rx_word[s] > 0 && rx_word[s] == rx_job[s].pause_word && rx_job[s].pause_cycles > 0;
    if (hold)
      rx_job[s].pause_cycles--;
    if (rx_job[s] != null && !rx_paused[s] && !hold)
      present_rx(s);
    else begin
      rx_valid[s] = 0;
      rx_first[s] = 0;
      rx_last[s] = 0;
      rx_abort[s] = 0;
      rx_bytes[s] = 0;
      rx_data[s] = 0;
      rx_ep[s] = 0;
    end
  endfunction

  function automatic void monitor_rx(int s);
    int bytes;

    // a first word ends the tail of a cut packet, or an open packet as cut
    if (rx_first[s] && rx_tail[s]) begin
      rx_tail[s] = 0;
      tails_done[s]++;
    end
    if (rx_first[s] && mon_rx_active[s]) begin
      if (trace_on)
        $display("%0.1f %s RX first word inside an open packet on OUT %0d", $realtime, side_name(s), mon_rx_context[s].ep);
      model.rx_cut(mon_rx_context[s]);
      mon_rx_active[s] = 0;
    end
    if (rx_tail[s]) begin
      tail_words[s]++;
      rx_moved[s] = 1;
      if (rx_last[s]) begin
        if (trace_on)
          $display("%0.1f %s RX tail of a cut packet ends, %0d words after the reset", $realtime, side_name(s), tail_words[s]);
        rx_tail[s] = 0;
        tails_done[s]++;
      end
      return;
    end
    if (!mon_rx_active[s]) begin
      if (rx_job[s] == fall_job[s]) begin
        fall_taken[s] = link_cycle;
        fall_taken_ready[s] = out_ready[s][rx_ep[s]];
      end
      if (close_watch && close_cycle[s] >= 0) begin
        late_offset[s].push_back(int'(link_cycle - close_cycle[s]) + 1);
        late_ready[s].push_back(out_ready[s][rx_ep[s]]);
      end
      mon_rx_context[s] = model.rx_start(s, rx_ep[s], out_ready[s][rx_ep[s]]);
      if (trace_on)
        $display("%0.1f %s RX start OUT %0d, out_ready %0b, rx_first %b", $realtime, side_name(s), rx_ep[s], out_ready[s][rx_ep[s]], rx_first[s]);
      mon_rx_data[s].delete();
      mon_rx_active[s] = 1;
      rx_start_cycle[s] = link_cycle;
    end
    bytes = rx_last[s] ? int'(rx_bytes[s]) : 4;
    for (int b = 0; b < bytes; b++)
      mon_rx_data[s].push_back(rx_data[s][8*b +: 8]);
    count_window(s, bytes);
    rx_moved[s] = 1;
    if (rx_last[s]) begin
      byte unsigned packet[$];
      packet = mon_rx_data[s];
      if (trace_on)
        $display("%0.1f %s RX end OUT %0d, %0d bytes, abort %0b", $realtime, side_name(s), mon_rx_context[s].ep, packet.size(), rx_abort[s]);
      model.rx_end(mon_rx_context[s], packet, rx_abort[s]);
      if (fall_armed && mon_rx_context[s].is_config)
        arm_fall_offers();
      mon_rx_active[s] = 0;
      rx_done[s]++;
      rx_last_cycle[s] = link_cycle;
    end
  endfunction

  // NRDY at a set number of edges after the edge that takes a first word,
  // 0 for that same edge.
  function automatic void time_first_nrdy(int s);
    if (first_nrdy_ep[s] >= 0 && first_nrdy_left[s] < 0 && transfers_on && rx_valid[s] && rx_ready[s] && rx_first[s] &&
        rx_ep[s] == first_nrdy_ep[s]) begin
      if (first_nrdy_skip[s] > 0)
        first_nrdy_skip[s]--;
      else
        first_nrdy_left[s] = first_nrdy_delay[s];
    end
    if (first_nrdy_left[s] == 0) begin
      nrdy_jobs[s].push_front(first_nrdy_ep[s]);
      first_nrdy_ep[s] = -1;
      first_nrdy_left[s] = -1;
    end else if (first_nrdy_left[s] > 0)
      first_nrdy_left[s]--;
  endfunction

  // IN REQUEST DRIVER
  function automatic void drive_request(int s);
    if (request_moved[s] || in_reset()) begin
      request_moved[s] = 0;
      in_req_valid[s] = 0;
    end
    if (!in_req_valid[s] && !in_reset() && timed_ep[s] >= 0 && link_cycle >= timed_from[s] && in_ready[s][timed_ep[s]]) begin
      in_req_valid[s] = 1;
      in_req_ep[s] = timed_ep[s][3:0];
      offer_ready[s] = 1;
      offer_cycle[s] = link_cycle;
      timed_ep[s] = -1;
      timed_live[s] = 1;
      fall_offered[2 + s] = link_cycle;
    end
    if (!in_req_valid[s] && !in_reset()) begin
      if (request_jobs[s].size() > 0) begin
        int job = request_jobs[s][0];
        if (job[4] || in_ready[s][job[3:0]]) begin
          void'(request_jobs[s].pop_front());
          in_req_valid[s] = 1;
          in_req_ep[s] = job[3:0];
          offer_ready[s] = in_ready[s][job[3:0]];
          offer_cycle[s] = link_cycle;
        end
      end
      if (!in_req_valid[s] && request_auto[s])
        for (int k = 0; k < 16; k++) begin
          int e = (request_next[s] + k) % 16;
          if (in_ready[s][e] && request_mask[s][e]) begin
            in_req_valid[s] = 1;
            in_req_ep[s] = e[3:0];
            offer_ready[s] = 1;
            offer_cycle[s] = link_cycle;
            request_next[s] = (e + 1) % 16;
            break;
          end
        end
    end
  endfunction

  // TX MONITOR
  function automatic void keep_word(int s, int bytes);
    for (int b = 0; b < bytes && b < 4; b++)
      mon_tx_data[s].push_back(tx_data[s][8*b +: 8]);
  endfunction

  // A packet in flight at a core reset must end with tx_abort, or arrive
  // whole as the request asked for it.
  function automatic void cut_end(int s);
    packet_c wanted;
    keep_word(s, int'(tx_bytes[s]));
    if (tx_abort[s]) begin
      cut_aborted[s]++;
      if (cut_expected[s].size() > 0)
        void'(cut_expected[s].pop_front());
      return;
    end
    cut_clean[s]++;
    if (cut_expected[s].size() == 0) begin
      report($sformatf("%s TX packet of %0d bytes on IN %0d ended without tx_abort after a core reset, with no request left for it",
                       side_name(s), mon_tx_data[s].size(), mon_tx_ep[s]));
      return;
    end
    wanted = cut_expected[s].pop_front();
    if (!same_data(mon_tx_data[s], wanted.data))
      report($sformatf("%s TX packet on IN %0d in flight at a core reset ended without tx_abort with %0d bytes, expected the whole %0d-byte packet or tx_abort",
                       side_name(s), mon_tx_ep[s], mon_tx_data[s].size(), wanted.data.size()));
  endfunction

  function automatic void first_flag(int s, bit expected, string where);
    if (tx_first[s] !== expected)
      report($sformatf("%s tx_first is %b on %s", side_name(s), tx_first[s], where));
  endfunction

  function automatic void monitor_tx(int s);
    int bytes;
    bit window = core_window();
    if (tx_cut[s] == 1) begin
      first_flag(s, 0, "a word of a packet cut by a reset");
      if (!tx_last[s]) begin
        if (!in_reset())
          report($sformatf("%s: TX data word after a reset cut the packet", side_name(s)));
        else if (cut_watch)
          keep_word(s, 4);
        return;
      end
      if (window && !(tx_abort[s] && tx_bytes[s] == 0)) begin
        if (cut_watch)
          cut_end(s);
        mon_tx_active[s] = 0;
        tx_cut[s] = 0;
        return;
      end
      if (cut_watch) begin
        cut_aborted[s]++;
        if (cut_expected[s].size() > 0)
          void'(cut_expected[s].pop_front());
      end
      if (!tx_abort[s] || tx_bytes[s] != 0)
        report($sformatf("%s: TX packet cut by a reset did not end with one word of last, tx_abort and bytes 0", side_name(s)));
      if (trace_on)
        $display("%0.1f %s TX ending word of a cut packet", $realtime, side_name(s));
      ending_words[s]++;
      mon_tx_active[s] = 0;
      tx_cut[s] = 0;
      return;
    end
    if (tx_cut[s] == 2) begin
      tx_cut[s] = 0;
      if (tx_last[s] && tx_abort[s] && tx_bytes[s] == 0) begin
        ending_words[s]++;
        return;
      end
    end

    // a packet that starts before the link half sees a core reset is cut
    if (!mon_tx_active[s] && window) begin
      first_flag(s, 1, "the first word of a packet");
      mon_tx_data[s].delete();
      mon_tx_ep[s] = tx_ep[s];
      if (!tx_last[s]) begin
        mon_tx_active[s] = 1;
        tx_cut[s] = 1;
        if (cut_watch)
          keep_word(s, 4);
      end else if (cut_watch)
        cut_end(s);
      return;
    end
    first_flag(s, !mon_tx_active[s], mon_tx_active[s] ? "a word inside a packet" : "the first word of a packet");
    if (!mon_tx_active[s]) begin
      if (!model.locked)
        void'(model.tx_start(s, tx_ep[s]));
      mon_tx_active[s] = 1;
      mon_tx_ep[s] = tx_ep[s];
      mon_tx_words[s] = 0;
      mon_tx_data[s].delete();
      tx_first_cycle[s] = link_cycle;
      tx_started[s]++;
    end else if (tx_ep[s] != mon_tx_ep[s])
      report($sformatf("%s TX endpoint changed inside a packet", side_name(s)));
    mon_tx_words[s]++;
    if (!tx_last[s]) begin
      if (tx_abort[s])
        report($sformatf("%s tx_abort without tx_last", side_name(s)));
      bytes = 4;
    end else begin
      bytes = int'(tx_bytes[s]);
      if (bytes > 4)
        report($sformatf("%s tx_bytes %0d", side_name(s), bytes));
      if (bytes == 0 && mon_tx_words[s] > 1 && !(lock_cut && tx_abort[s]))
        report($sformatf("%s tx_bytes 0 on the last word of a %0d-word packet", side_name(s), mon_tx_words[s]));
      if (bytes > 4)
        bytes = 4;
    end
    for (int b = 0; b < bytes; b++)
      mon_tx_data[s].push_back(tx_data[s][8*b +: 8]);
    count_window(2 + s, bytes);
    if (tx_last[s]) begin
      byte unsigned packet[$];
      packet = mon_tx_data[s];
      if (trace_on)
        $display("%0.1f %s TX IN %0d, %0d bytes, abort %0b", $realtime, side_name(s), mon_tx_ep[s], packet.size(), tx_abort[s]);
      mon_tx_active[s] = 0;
      tx_done[s]++;
      if (tx_logging) begin
        packet_c logged = new();
        logged.data = packet;
        logged.optional = tx_abort[s];
        tx_log[s][mon_tx_ep[s]].push_back(logged);
      end
      if (fall_log && mon_tx_ep[s] == 1) begin
        packet_c delivered = new();
        delivered.data = packet;
        fall_delivered[s].push_back(delivered);
      end
      if (iso_watch && !tx_abort[s]) begin
        map_entry_t entry;
        if (model.lookup(s, IN, mon_tx_ep[s], entry))
          iso_finish[entry.pipe].push_back(core_edges);
      end
      if (restart_watch)
        check_restart_packet(s, mon_tx_ep[s], packet, tx_abort[s]);
      if (!model.locked)
        model.tx_end(s, mon_tx_ep[s], packet, tx_abort[s]);
    end
  endfunction

  function automatic bit same_start(byte unsigned got[$], byte unsigned wanted[$], int length);
    if (got.size() < length || wanted.size() < length)
      return 0;
    for (int i = 0; i < length; i++)
      if (got[i] != wanted[i])
        return 0;
    return 1;
  endfunction

  // After a link reset the packets received after the release must come
  // whole and in order, packets complete before it may come or be lost, and
  // the packet it cut must never come. A packet that ends with tx_abort is
  // itself a cut one.
  function automatic void check_restart_packet(int s, int ep, byte unsigned data[$], bit abort);
    string where = $sformatf("%s IN %0d", side_name(s), ep);
    int next = restart_next[s][ep];
    int later = -1;
    int line = restart_cut[s][ep].size() < 16 ? restart_cut[s][ep].size() : 16;
    if (abort || restart_from[s][ep] == "")
      return;
    if (next < restart_after[s][ep].size() && same_data(data, restart_after[s][ep][next].data)) begin
      restart_next[s][ep]++;
      return;
    end
    foreach (restart_before[s][ep][k])
      if (same_data(data, restart_before[s][ep][k].data)) begin
        restart_before[s][ep].delete(k);
        return;
      end
    for (int k = next + 1; k < restart_after[s][ep].size() && later < 0; k++)
      if (same_data(data, restart_after[s][ep][k].data))
        later = k;
    if (line >= 8 && same_start(data, restart_cut[s][ep], line))
      report($sformatf("%s sent a %0d-byte packet without tx_abort that begins with the first %0d bytes of the %0d-byte packet cut on %s %s; a cut packet must be dropped and never offered, and its tail never taken as a packet",
                       where, data.size(), line, restart_cut[s][ep].size(), restart_from[s][ep], restart_when));
    else if (later >= 0) begin
      report($sformatf("%s sent packet %0d of those received on %s %s in place of packet %0d (%0d bytes), which was lost; every packet received after a link reset must be delivered intact and in order",
                       where, later + 1, restart_from[s][ep], restart_when, next + 1, restart_after[s][ep][next].data.size()));
      restart_next[s][ep] = later + 1;
    end else
      report($sformatf("%s sent a %0d-byte packet that %s never sent as one packet, %s; a new packet must never be taken as the tail of a packet cut by a link reset",
                       where, data.size(), restart_from[s][ep], restart_when));
  endfunction

  // CORE DOMAIN: PORT OWNERSHIP
  logic [3:0] claim_ph_want;
  logic [3:0] claim_hu_want;
  int         owner_phase [4];      // 0 settled, 1 disconnect asked, 2 owner flipped
  int         claim_age [4];        // edges since the last claim that should start a hand-over
  int         claim_held [4];
  int         ack_age [4];
  int         ack_timer [4];
  int         ack_extra [4];        // cycles added to the hosts' disconnect answer
  logic [3:0] owner_expected;
  int         handovers;
  bit         owner_done;

  always @(negedge core_clk) begin
    if (!finished) begin
      core_cycle++;
      core_step();
    end
  end

  function automatic void core_step();
    // po_claim and po_disc_ack as seen at the edge that has just passed
    for (int i = 0; i < 4; i++) begin
      bit owner_hu = owner_expected[i];
      bit qualifying = owner_hu ? (po_claim_ph[i] && !po_claim_hu[i]) : (po_claim_hu[i] && !po_claim_ph[i]);
      if (!core_rst_n) begin
        owner_phase[i] = 0;
        claim_age[i] = 99;
        claim_held[i] = 0;
        owner_expected[i] = 1;
        if (checks_on && (po_owner_hu[i] !== 1'b1 || po_settled[i] !== 1'b1 || po_disc_req[i] !== 1'b0))
          report($sformatf("port %0d: not owned by the head unit and settled during a core reset", i));
        continue;
      end
      if (!checks_on)
        continue;
      case (owner_phase[i])
        0: begin
          if (po_owner_hu[i] != owner_hu)
            report($sformatf("port %0d: owner changed without a hand-over", i));
          if (!po_settled[i] && po_disc_req[i]) begin
            if (claim_age[i] > 4)
              report($sformatf("port %0d: hand-over started without a claim", i));
            owner_phase[i] = 1;
            ack_age[i] = 99;
          end else if (!po_settled[i] || po_disc_req[i])
            report($sformatf("port %0d: settled %0b and disc_req %0b out of order", i, po_settled[i], po_disc_req[i]));
          else if (claim_held[i] > 8)
            report($sformatf("port %0d: a claim held for 8 cycles started no hand-over", i));
        end
        1: begin
          if (po_settled[i])
            report($sformatf("port %0d: settled rose before the hand-over finished", i));
          if (po_owner_hu[i] != owner_hu || !po_disc_req[i]) begin
            if (po_owner_hu[i] == owner_hu || po_disc_req[i])
              report($sformatf("port %0d: owner flip and disc_req fall not together", i));
            if (ack_age[i] > 4)
              report($sformatf("port %0d: owner flipped without po_disc_ack", i));
            owner_expected[i] = po_owner_hu[i];
            owner_phase[i] = 2;
            ack_age[i] = 99;
            handovers++;
          end else if (ack_age[i] < 99 && ack_age[i] > 8)
            report($sformatf("port %0d: po_disc_ack ignored", i));
        end
        default: begin
          if (po_owner_hu[i] != owner_hu || po_disc_req[i])
            report($sformatf("port %0d: owner or disc_req changed while waiting for the ack to fall", i));
          if (po_settled[i]) begin
            if (ack_age[i] > 4)
              report($sformatf("port %0d: settled rose while po_disc_ack was still 1", i));
            owner_phase[i] = 0;
            claim_age[i] = 99;
            claim_held[i] = 0;
          end else if (ack_age[i] < 99 && ack_age[i] > 8)
            report($sformatf("port %0d: settled did not rise after the ack fell", i));
        end
      endcase
    end

    // claim and ack histories for the next edge
    for (int i = 0; i < 4; i++) begin
      bit owner_hu = owner_expected[i];
      bit qualifying = owner_hu ? (claim_ph_want[i] && !claim_hu_want[i]) : (claim_hu_want[i] && !claim_ph_want[i]);
      if (owner_phase[i] == 0 && qualifying) begin
        claim_age[i] = 0;
        claim_held[i]++;
      end else begin
        if (claim_age[i] < 99)
          claim_age[i]++;
        claim_held[i] = 0;
      end
    end

    // disconnect handshake of the hosts
    for (int i = 0; i < 4; i++) begin
      logic ack_next = po_disc_ack[i];
      if (!core_rst_n)
        ack_next = 0;
      else if (po_disc_req[i] != po_disc_ack[i]) begin
        if (ack_timer[i] == 0)
          ack_timer[i] = 1 + ack_extra[i] + $urandom_range(4);
        else if (--ack_timer[i] == 0)
          ack_next = po_disc_req[i];
      end
      if (owner_phase[i] == 1 && ack_next && ack_age[i] == 99)
        ack_age[i] = 0;
      else if (owner_phase[i] == 2 && !ack_next && ack_age[i] == 99)
        ack_age[i] = 0;
      else if (ack_age[i] < 99)
        ack_age[i]++;
      po_disc_ack[i] = ack_next;
    end
    po_claim_ph = claim_ph_want;
    po_claim_hu = claim_hu_want;
  endfunction

  // TAP
  int          tap_state;             // IEEE 1149.1 state number, 0 Test-Logic-Reset
  int          tap_release_edges;     // rising edges of tck since trst_n rose, up to 3
  real         last_tck_fall;
  real         last_trst_change;
  real         capture_time;
  real         update_time;

  localparam int TLR = 0, RTI = 1, SEL_DR = 2, CAP_DR = 3, SHIFT_DR = 4, EXIT1_DR = 5, PAUSE_DR = 6,
                 EXIT2_DR = 7, UPD_DR = 8, SEL_IR = 9, CAP_IR = 10, SHIFT_IR = 11, EXIT1_IR = 12,
                 PAUSE_IR = 13, EXIT2_IR = 14, UPD_IR = 15;

  function automatic int tap_next(int state, bit tms_value);
    case (state)
      TLR: return tms_value ? TLR : RTI;
      RTI: return tms_value ? SEL_DR : RTI;
      SEL_DR: return tms_value ? SEL_IR : CAP_DR;
      CAP_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms_value ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms_value ? UPD_DR : SHIFT_DR;
      UPD_DR: return tms_value ? SEL_DR : RTI;
      SEL_IR: return tms_value ? TLR : CAP_IR;
      CAP_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms_value ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms_value ? UPD_IR : SHIFT_IR;
      default: return tms_value ? SEL_DR : RTI;
    endcase
  endfunction

  // The TAP leaves reset through a two-flop synchronizer on tck, so it stays
  // in Test-Logic-Reset for two rising edges after trst_n rises and follows
  // tms from the third. The tester holds tms at 1 through the third edge.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
      tap_release_edges <= 0;
    end else begin
      if (tap_checks_on && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
        report($sformatf("tdo is %b outside Shift-DR and Shift-IR", tdo));
      if (tap_release_edges < 3 && tms !== 1'b1)
        report($sformatf("tms is %b at rising edge %0d of tck after trst_n rose", tms, tap_release_edges + 1));
      if (tap_state == CAP_DR)
        capture_time = $realtime;
      if (tap_release_edges >= 2)
        tap_state <= tap_next(tap_state, tms);
      if (tap_release_edges < 3)
        tap_release_edges <= tap_release_edges + 1;
    end
  end

  always @(negedge tck) begin
    last_tck_fall = $realtime;
    if (tap_state == UPD_DR)
      update_time = $realtime;
  end

  always @(trst_n)
    last_trst_change = $realtime;

  always @(tdo)
    if (tap_checks_on && trst_n && $realtime != last_tck_fall && $realtime != last_trst_change)
      report("tdo changed away from a falling edge of tck");

  task automatic tap_cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Every scan goes through one process, which starts and ends in
  // Run-Test/Idle. Kinds: IR scan, DR scan, cycles in Run-Test/Idle, a DR
  // scan left open in Shift-DR, and the MBIST poll.
  localparam int SCAN_IR = 0, SCAN_DR = 1, SCAN_IDLE = 2, SCAN_OPEN = 3, SCAN_POLL = 4;
  int          tap_kind [$];
  int          tap_length [$];
  logic [63:0] tap_data [$];
  logic [63:0] tap_result;
  int          tap_requested;
  int          tap_completed;
  real         poll_started;
  int          poll_cycles;

  initial begin
    tap_requested = 0;
    tap_completed = 0;
    forever begin
      @(posedge tck);
      if (tap_kind.size() > 0) begin
        int kind;
        int length;
        logic [63:0] data;
        bit value;
        kind = tap_kind.pop_front();
        length = tap_length.pop_front();
        data = tap_data.pop_front();
        tap_result = '0;
        // The count read just after a rising edge does not yet include that
        // edge, so 2 here means the third edge has passed.
        while (tap_state == TLR && tap_release_edges < 2)
          tap_cycle(1, 0, value);
        if (tap_state == TLR)
          tap_cycle(0, 0, value);
        case (kind)
          SCAN_IR, SCAN_DR, SCAN_OPEN, SCAN_POLL: begin
            tap_cycle(1, 0, value);
            if (kind == SCAN_IR)
              tap_cycle(1, 0, value);
            tap_cycle(0, 0, value);
            tap_cycle(0, 0, value);
            for (int i = 0; i < length; i++) begin
              tap_cycle(i == length - 1 && kind != SCAN_OPEN, data[i], value);
              tap_result[i] = value;
            end
            if (kind == SCAN_POLL) begin
              poll_cycles = int'((capture_time - poll_started) / core_period + 0.5);
              tap_cycle(1, 0, value);
              while (!tap_result[1] && poll_cycles < data) begin
                tap_cycle(1, 0, value);
                tap_cycle(0, 0, value);
                tap_cycle(0, 0, value);
                tap_cycle(0, 0, value);
                tap_result[0] = value;
                tap_cycle(1, 0, value);
                tap_result[1] = value;
                poll_cycles = int'((capture_time - poll_started) / core_period + 0.5);
                tap_cycle(1, 0, value);
              end
              tap_cycle(0, 0, value);
            end else if (kind != SCAN_OPEN) begin
              tap_cycle(1, 0, value);
              tap_cycle(0, 0, value);
            end
          end
          default:
            for (int i = 0; i < length; i++)
              tap_cycle(0, 0, value);
        endcase
        tap_completed++;
      end
    end
  end

  task automatic tap_scan(int kind, int length, logic [63:0] data, output logic [63:0] result);
    int ticket;
    tap_kind.push_back(kind);
    tap_length.push_back(length);
    tap_data.push_back(data);
    ticket = ++tap_requested;
    while (tap_completed < ticket)
      @(posedge tck);
    result = tap_result;
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [63:0] captured;
    tap_scan(SCAN_IR, 4, code, captured);
    if (captured[3:0] !== 4'b0001)
      report($sformatf("Capture-IR loaded %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_check_idcode(string when);
    logic [63:0] value;
    tap_scan(SCAN_DR, 32, 64'h0, value);
    if (value[31:0] !== 32'h1E5A0C01)
      report($sformatf("IDCODE %08h %s, expected 1E5A0C01", value[31:0], when));
  endtask

  // RUN CONTROL
  // An RX packet in progress is kept and finished after the reset, as a
  // controller does, and its tail is not a packet.
  function automatic void reset_bookkeeping(bit core);
    bit cut [2];
    for (int s = 0; s < 2; s++) begin
      cut[s] = mon_tx_active[s];
      if (mon_tx_active[s])
        tx_cut[s] = 1;
      else if (tx_valid[s])
        tx_cut[s] = 2;
      tx_wait_previous[s] = 0;
      erdy_wait_previous[s] = 0;
      if (mon_rx_active[s] && !core)
        model.rx_cut(mon_rx_context[s], 1);
      if (mon_rx_active[s] || rx_tail[s]) begin
        rx_tail[s] = 1;
        tail_words[s] = 0;
      end else begin
        rx_job[s] = null;
        rx_moved[s] = 0;
      end
      mon_rx_active[s] = 0;
      rx_jobs[s].delete();
      request_jobs[s].delete();
      nrdy_jobs[s].delete();
    end
    reset_reported = 0;
    if (core && cut_watch)
      for (int s = 0; s < 2; s++) begin
        int used [PIPE_SLOTS];
        cut_expected[s].delete();
        foreach (used[p])
          used[p] = 0;
        foreach (model.requests[s][r])
          if (model.requests[s][r].has_packet && model.requests[s][r].pipe >= 0) begin
            int p = model.requests[s][r].pipe;
            if (used[p] < model.pipe_queue[p].size())
              cut_expected[s].push_back(model.pipe_queue[p][used[p]]);
            used[p]++;
          end
      end
    if (core) begin
      core_fall_edge = link_edges;
      model.core_reset();
    end else
      model.link_reset(cut);
    live_hold = 1000000;
  endfunction

  task automatic wait_link(int cycles);
    repeat (cycles) @(posedge link_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // A run may go on with further tests from a power-on, since sign-off takes
  // a bounded number of runs. Errors add up over the whole run.
  event follow_on;

  task automatic finish_run();
    if (then_tests.size() > 0) begin
      -> follow_on;
      return;
    end
    finished = 1;
    $display("packets: RX %0d and %0d, TX %0d and %0d, %0d checked against the model; requests %0d and %0d; ERDY %0d and %0d",
             rx_done[PH], rx_done[HU], tx_done[PH], tx_done[HU], model.delivered,
             requests_taken[PH], requests_taken[HU], erdy_seen[PH], erdy_seen[HU]);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      foreach (seen_errors[text])
        if (seen_errors[text] > 1)
          $display("repeated %0d times: %s", seen_errors[text], text);
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  task automatic fail_now(string text);
    report(text);
    then_tests.delete();
    finish_run();
  endtask

  initial begin
    real watchdog_us;
    wait (clocks_ready);
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = test_name == "resets" ? 3000.0 : test_name inside {"switch", "switch_resets", "budget", "erdy", "config", "iso"} ? 1000.0 : 400.0;
    watchdog_us += 200.0 * then_tests.size();
`ifdef EPR_SRAM_FAULTS
    if (test_name == "mbist")
      watchdog_us += 200.0;
`endif
    #(watchdog_us * 1000.0);
    if (!finished)
      fail_now($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
  end

  // TRAFFIC
  function automatic rx_job_c make_job(int ep, int length);
    rx_job_c job = new();
    job.ep = ep;
    for (int i = 0; i < length; i++)
      job.data.push_back(8'($urandom));
    job.abort = 0;
    job.force_start = 0;
    job.nrdy = 0;
    job.nrdy_sent = 0;
    job.delay = 0;
    return job;
  endfunction

  function automatic void send(int side, int ep, int length);
    rx_jobs[side].push_back(make_job(ep, length));
  endfunction

  task automatic wait_until_sent(int side, int limit);
    int waited = 0;
    while ((rx_jobs[side].size() > 0 || rx_job[side] != null || mon_rx_active[side]) && waited < limit) begin
      @(posedge link_clk);
      waited++;
    end
    if (waited >= limit)
      report($sformatf("%s RX jobs not sent after %0d cycles", side_name(side), limit));
  endtask

  // Packets that a reset or a switch may have dropped are not waited for.
  function automatic bit pipes_empty();
    for (int p = 0; p < PIPE_SLOTS; p++)
      foreach (model.pipe_queue[p][k])
        if (!model.pipe_queue[p][k].optional)
          return 0;
    return 1;
  endfunction

  function automatic bit link_idle();
    for (int s = 0; s < 2; s++)
      if (rx_jobs[s].size() > 0 || rx_job[s] != null || mon_rx_active[s] || mon_tx_active[s] ||
          request_jobs[s].size() > 0 || in_req_valid[s] || timed_ep[s] >= 0 || model.requests[s].size() > 0 || tx_valid[s])
        return 0;
    return !model.cfg_busy;
  endfunction

  task automatic wait_idle(int limit);
    int waited = 0;
    int calm = 0;
    while (calm < 40 && waited < limit) begin
      @(posedge link_clk);
      waited++;
      calm = link_idle() ? calm + 1 : 0;
    end
    if (waited >= limit)
      report($sformatf("block not idle after %0d cycles", limit));
  endtask

  task automatic drain(int limit);
    int waited = 0;
    bit auto_saved [2];
    for (int s = 0; s < 2; s++) begin
      auto_saved[s] = request_auto[s];
      request_auto[s] = 1;
    end
    while (!(pipes_empty() && link_idle()) && waited < limit) begin
      @(posedge link_clk);
      waited++;
    end
    if (waited >= limit)
      report($sformatf("pipes not drained after %0d cycles", limit));
    wait_idle(limit);
    for (int s = 0; s < 2; s++)
      request_auto[s] = auto_saved[s];
  endtask

  // CONFIGURATION
  logic [31:0] answer_words [$];

  // All configuration traffic goes through one process, so the packet
  // handling is built once and not into every caller.
  rx_job_c     cfg_jobs [$];
  bit          cfg_strict [$];
  int          cfg_requested;
  int          cfg_completed;

  initial begin
    cfg_requested = 0;
    cfg_completed = 0;
    forever begin
      @(posedge link_clk);
      if (cfg_jobs.size() > 0) begin
        rx_job_c job;
        bit strict;
        job = cfg_jobs.pop_front();
        strict = cfg_strict.pop_front();
        configure_raw(job, strict);
        cfg_completed++;
      end
    end
  end

  task automatic configure_job(rx_job_c job, bit strict);
    int ticket;
    cfg_jobs.push_back(job);
    cfg_strict.push_back(strict);
    ticket = ++cfg_requested;
    while (cfg_completed < ticket)
      @(posedge link_clk);
    answer_words = model.last_answer;
  endtask

  task automatic configure(command_t commands [$], bit strict = 0);
    configure_job(command_job(commands), strict);
  endtask

  task automatic configure_raw(rx_job_c job, bit strict);
    int seen = model.answers_seen;
    int waited = 0;
    job.ep = CFG_EP;
    job.abort = 0;
    job.force_start = 0;
    job.nrdy = 0;
    job.nrdy_sent = 0;
    job.delay = 0;
    model.strict = strict;
    rx_jobs[HU].push_front(job);
    request_jobs[HU].push_back(CFG_EP);
    while (model.answers_seen == seen && waited < 4000) begin
      @(posedge link_clk);
      waited++;
    end
    if (waited >= 4000)
      fail_now("configuration command got no answer");
    answer_words = model.last_answer;
  endtask

  function automatic command_t command(logic [7:0] opcode, logic [15:0] address, logic [31:0] low = 0, logic [31:0] high = 0);
    command_t c;
    c.opcode = opcode;
    c.address = address;
    c.low = low;
    c.high = high;
    return c;
  endfunction

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    command_t list [$];
    list.push_back(command(OP_WRITE_REG, address, value));
    configure(list);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value, input bit strict = 1);
    command_t list [$];
    list.push_back(command(OP_READ_REG, address));
    configure(list, strict);
    value = answer_words[1];
  endtask

  map_entry_t plan [2][32];

  function automatic void clear_plan();
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 32; i++)
        plan[s][i] = '0;
  endfunction

  // Pipes 0 to 3 run from phone OUT 1 to 4 to head IN 1 to 4, and pipes 4
  // to 7 the other way. Their 8 x 4 x 8 pages fill all 256.
  function automatic void standard_plan(int max_packet = 1024, int burst = 3);
    clear_plan();
    for (int i = 0; i < 4; i++) begin
      plan[PH][OUT * 16 + 1 + i] = make_entry(i, KIND_BULK, max_packet, burst, 0);
      plan[HU][IN * 16 + 1 + i] = make_entry(i, KIND_BULK, max_packet, burst, 0);
      plan[HU][OUT * 16 + 1 + i] = make_entry(4 + i, KIND_BULK, max_packet, burst, 0);
      plan[PH][IN * 16 + 1 + i] = make_entry(4 + i, KIND_BULK, max_packet, burst, 0);
    end
  endfunction

  task automatic write_map(int map);
    command_t list [$];
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 32; i++) begin
        logic [63:0] value = plan[s][i];
        list.push_back(command(OP_WRITE_MAP, {7'd0, s[0], 2'd0, map[0], i[4:0]}, value[31:0], value[63:32]));
        if (list.size() == 4) begin
          configure(list);
          foreach (answer_words[w])
            if (w % 3 == 0 && answer_words[w][23:16] != 0)
              report($sformatf("map write refused: %08h", answer_words[w]));
          list.delete();
        end
      end
  endtask

  bit          align_loads;           // a load starts at interval phase 60
  longint      load_early;            // core edges around the last MAP_SELECT write
  longint      load_late;

  task automatic load_map(int map);
    if (align_loads)
      wait_interval_phase(60);
    load_early = core_edges;
    write_register(REG_MAP_SELECT, map);
    load_late = core_edges;
    live_hold = 300;
  endtask

  task automatic wait_out_ready(int limit);
    int waited = 0;
    bit missing = 1;
    while (missing && waited < limit) begin
      @(posedge link_clk);
      waited++;
      missing = 0;
      for (int s = 0; s < 2; s++)
        for (int e = 0; e < 16; e++) begin
          map_entry_t entry;
          if (model.lookup(s, OUT, e, entry) && !out_ready[s][e])
            missing = 1;
        end
    end
    if (missing)
      report("mapped OUT endpoints not ready after the map load");
  endtask

  task automatic wait_open(int limit);
    int waited = 0;
    while (!out_ready[HU][CFG_EP] && waited < limit) begin
      @(posedge link_clk);
      waited++;
    end
    if (!out_ready[HU][CFG_EP])
      fail_now($sformatf("head-unit OUT 15 not ready %0d cycles after reset", limit));
  endtask

  task automatic start_block(bit check_registers = 1);
    logic [31:0] value;
    wait_open(4000);
    live_hold = 0;
    read_register(REG_ID, value);
    if (model.pipes_param == 0) begin
      read_register(REG_PIPES, value);
      if (value != PIPES)
        report($sformatf("PIPES reads %0d, expected %0d", value, PIPES));
      model.pipes_param = value;
    end
    if (check_registers) begin
      read_register(REG_MAP_SELECT, value);
      if (value != 0)
        report($sformatf("MAP_SELECT reads %08h after a core reset", value));
    end
    write_map(1);
    load_map(1);
    wait_out_ready(400);
  endtask

  task automatic power_on();
    model = new();
    checks_on = 0;
    transfers_on = 0;
    tap_checks_on = 0;
    finished = 0;
    link_cycle = 0;
    core_cycle = 0;
    link_edges = 0;
    core_edges = 0;
    core_fall_edge = 0;
    live_hold = 1000000;
    live_limit = 100;
    lock_expected = 0;
    lock_cut = 0;
    measure_backpressure = 0;
    window_open = 0;
    window_bytes = 0;
    watch_armed = 0;
    first_cycle_check = 0;
    link_shift = 0.0;
    reset_reported = 0;
    handovers = 0;
    worst_rx_to_ready = 0;
    worst_in_to_data = 0;
    clear_plan();
    for (int s = 0; s < 2; s++) begin
      rx_job[s] = null;
      rx_word[s] = 0;
      rx_moved[s] = 0;
      rx_start_cycle[s] = -8;
      rx_tail[s] = 0;
      rx_paused[s] = 0;
      tails_done[s] = 0;
      tail_words[s] = 0;
      request_moved[s] = 0;
      request_auto[s] = 0;
      request_mask[s] = s == HU ? 16'h7FFF : 16'hFFFF;
      request_next[s] = 0;
      tx_stall[s] = 0;
      erdy_stall[s] = 0;
      mon_rx_active[s] = 0;
      mon_tx_active[s] = 0;
      mon_rx_context[s] = null;
      tx_cut[s] = 0;
      tx_wait_previous[s] = 0;
      erdy_wait_previous[s] = 0;
      backpressure_cycles[s] = 0;
      credit_wait_cycles[s] = 0;
      rx_done[s] = 0;
      tx_started[s] = 0;
      tx_done[s] = 0;
      requests_taken[s] = 0;
      erdy_seen[s] = 0;
      ending_words[s] = 0;
      rx_valid[s] = 0;
      rx_data[s] = 0;
      rx_ep[s] = 0;
      rx_first[s] = 0;
      rx_last[s] = 0;
      rx_bytes[s] = 0;
      rx_abort[s] = 0;
      tx_ready[s] = 1;
      in_req_valid[s] = 0;
      in_req_ep[s] = 0;
      nrdy_valid[s] = 0;
      nrdy_ep[s] = 0;
      nrdy_in[s] = 0;
      erdy_ready[s] = 1;
      for (int e = 0; e < 16; e++) begin
        out_wait[s][e] = 0;
        in_wait[s][e] = 0;
        erdy_wait[s][0][e] = 0;
        erdy_wait[s][1][e] = 0;
        erdy_count[s][0][e] = 0;
        erdy_count[s][1][e] = 0;
      end
    end
    for (int k = 0; k < 4; k++)
      stream_bytes[k] = 0;
    for (int i = 0; i < 4; i++) begin
      owner_phase[i] = 0;
      claim_age[i] = 99;
      claim_held[i] = 0;
      ack_age[i] = 99;
      ack_timer[i] = 0;
    end
    owner_expected = 4'hF;
    for (int i = 0; i < 4; i++)
      ack_extra[i] = 0;
    for (int s = 0; s < 2; s++) begin
      erdy_period[s] = 0;
      nrdy_repeat[s] = '0;
    end
    for (int p = 0; p < PIPE_SLOTS; p++)
      iso_finish[p].delete();
    iso_watch = 0;
    align_loads = 0;
    fall_armed = 0;
    fall_watch = 0;
    fall_log = 0;
    for (int k = 0; k < 4; k++) begin
      fall_hit_last[k] = 0;
      fall_hit_first[k] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      fall_job[s] = null;
      timed_ep[s] = -1;
      timed_live[s] = 0;
      offer_ready[s] = 0;
      offer_cycle[s] = -1;
      offer_waiting[s] = 0;
      offer_fall[s] = -1;
      slot_taken[s] = 0;
      taken_fall[s] = -1;
      for (int e = 0; e < 16; e++) begin
        taken_on[s][e] = 0;
        tx_log[s][e].delete();
      end
    end
    tx_logging = 0;
    cut_watch = 0;
    restart_watch = 0;
    lock_close_armed = 0;
    lock_close_cycle = -1;
    lock_erdy_watch = 0;
    for (int s = 0; s < 2; s++) begin
      lock_erdy_cycles[s] = 0;
      lock_erdy_taken[s] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      first_nrdy_ep[s] = -1;
      first_nrdy_skip[s] = 0;
      first_nrdy_delay[s] = 0;
      first_nrdy_left[s] = -1;
    end
    for (int s = 0; s < 2; s++) begin
      cut_expected[s].delete();
      cut_clean[s] = 0;
      cut_aborted[s] = 0;
    end
    scan_watch = 0;
    claim_ph_want = 0;
    claim_hu_want = 0;
    po_claim_ph = 0;
    po_claim_hu = 0;
    po_disc_ack = 0;
    tms = 1;
    tdi = 0;
    scan_en = 0;
    scan_in = 0;
    core_rst_n = 0;
    link_rst_n = 0;
    trst_n = 0;
    tap_state = TLR;
    tap_release_edges = 0;
    last_tck_fall = 0.0;
    last_trst_change = 0.0;

    // all three resets act together, then leave one by one
    #1 transfers_on = 1;
    wait_link(12);
    checks_on = 1;
    wait_link(4);
    @(posedge tck);
    #1 trst_n = 1;
    tap_checks_on = 1;
    @(posedge link_clk);
    #1 core_rst_n = 1;
    core_release_edge = core_edges;
    wait_link(3);
    @(posedge link_clk);
    #1 link_rst_n = 1;
    first_cycle_check = 1;
  endtask

  // A link reset falls or rises between a rising and a falling edge of
  // link_clk, so the falling edge that follows already sees the ports in
  // their new state. The phase is counted from a rising edge of core_clk, and
  // link_clk is stretched once where the two windows do not meet. A core
  // reset may fall at any phase of link_clk.
  task automatic reset_edge(bit core, bit level, real phase);
    real offset;
    @(posedge link_clk);
    if (phase < 0.0)
      offset = 1.0;
    else if (core)
      offset = phase;
    else begin
      offset = phase - ($realtime - last_core_rise);
      while (offset < 0.0)
        offset += core_period;
      if (offset < 0.2 || offset > 3.8) begin
        link_shift = offset - 2.0;
        if (link_shift < 0.0)
          link_shift += core_period;
        @(posedge link_clk);
        offset = 2.0;
      end
    end
    #(offset);
    if (core) begin
      core_rst_n = level;
      if (level)
        core_release_edge = core_edges;
    end else
      link_rst_n = level;
  endtask

  // A controller may hold the tail of a cut packet back, or give it up and
  // start a new packet.
  task automatic reset_fall(bit core, real phase = -1.0, bit pause_tails = 0, bit give_up_tails = 0);
    reset_edge(core, 0, phase);
    reset_bookkeeping(core);
    for (int s = 0; s < 2; s++)
      if (give_up_tails && rx_tail[s]) begin
        rx_tail[s] = 0;
        rx_job[s] = null;
        tails_done[s]++;
      end else if (pause_tails)
        rx_paused[s] = rx_tail[s];
  endtask

  task automatic reset_rise(bit core, real phase = -1.0);
    reset_edge(core, 1, phase);
    if (!core)
      live_hold = 600;
    first_cycle_check = 1;
  endtask

  // With access set, a packet and an IN request are offered in the first
  // cycle after the release.
  task automatic pulse_reset(bit core, int cycles, bit access, real fall_phase = -1.0, real rise_phase = -1.0);
    reset_fall(core, fall_phase);
    wait_link(cycles);
    if (access) begin
      rx_job_c job = make_job(1, 20);
      job.force_start = 1;
      rx_jobs[PH].push_back(job);
      request_jobs[HU].push_back(16 + 1);
    end
    reset_rise(core, rise_phase);
  endtask

  task automatic check_free_pages(string where);
    logic [31:0] value;
    wait_idle(6000);
    read_register(REG_FREE_PAGES, value);
    if (value != model.free_pages())
      note($sformatf("FREE_PAGES %0d %s, expected %0d", value, where, model.free_pages()));
  endtask

  // SELF-CHECKS AT THE END
  task automatic final_checks();
    logic [31:0] value;
    drain(20000);
    read_register(REG_FREE_PAGES, value);
    read_register(REG_DROPPED, value);
    for (int p = 0; p < 8; p++)
      read_register(REG_PIPE_STATUS + p, value);
  endtask

  // TESTS
  function automatic void random_traffic(int side, int count, int shortest, int longest);
    for (int k = 0; k < count; k++)
      send(side, 1 + $urandom_range(3), $urandom_range(longest, shortest));
  endfunction

  function automatic void mapped_traffic(int count);
    int endpoints [$];
    for (int s = 0; s < 2; s++)
      for (int e = 0; e < 16; e++) begin
        map_entry_t entry;
        if (model.lookup(s, OUT, e, entry))
          endpoints.push_back(16 * s + e);
      end
    for (int k = 0; k < count; k++) begin
      int pick = endpoints[$urandom_range(endpoints.size() - 1)];
      map_entry_t entry;
      void'(model.lookup(pick / 16, OUT, pick % 16, entry));
      send(pick / 16, pick % 16, $urandom_range(int'(entry.max_packet), 1));
    end
  endfunction

  // Waits until data packets are under way on both RX streams and on one TX
  // stream, after a few have gone through.
  task automatic wait_mid_traffic(int limit);
    int waited = 0;
    int base = model.delivered;
    while (!(model.delivered >= base + 4 &&
             mon_rx_active[PH] && rx_word[PH] > 8 && mon_rx_active[HU] && rx_word[HU] > 8 && rx_ep[HU] != CFG_EP &&
             (mon_tx_active[PH] || (mon_tx_active[HU] && mon_tx_ep[HU] != CFG_EP))) && waited < limit) begin
      @(posedge link_clk);
      waited++;
    end
    if (waited >= limit)
      report("traffic never had packets in progress on both RX streams and one TX stream");
  endtask

  task automatic read_status_loose(int pipe, output logic [31:0] value);
    read_register(REG_PIPE_STATUS + pipe, value, 0);
  endtask

  // DROPPED may lag the model by the drops it could not be sure of. Where
  // exact is set, the model must know the count.
  task automatic check_dropped(string when, bit exact = 0);
    logic [31:0] value;
    if (exact && model.dropped_slack != 0)
      report($sformatf("bench: DROPPED %s is not known exactly (%0d uncertain drops)", when, model.dropped_slack));
    read_register(REG_DROPPED, value, 0);
    $display("DROPPED reads %0d %s (model %0d to %0d)", value, when, model.dropped, model.dropped + model.dropped_slack);
    if (value < model.dropped || value > model.dropped + model.dropped_slack)
      report($sformatf("DROPPED reads %0d %s, expected %0d to %0d", value, when, model.dropped, model.dropped + model.dropped_slack));
    model.dropped = value;
    model.dropped_slack = 0;
  endtask

  task automatic expect_free_pages(int pages, string when);
    logic [31:0] value;
    read_register(REG_FREE_PAGES, value, 0);
    if (value != pages)
      report($sformatf("FREE_PAGES reads %0d %s, expected %0d", value, when, pages));
  endtask

  // After a link reset or a switch under traffic the model learns what
  // survived from a drained block.
  task automatic resync(string when, bit exact = 0);
    command_t list [$];
    int pipes [$];
    drain(20000);
    for (int p = 0; p < PIPE_SLOTS; p++) begin
      int side;
      int ep;
      map_entry_t entry;
      if (model.pipe_queue[p].size() > 0 || model.pipe_endpoint(p, OUT, side, ep, entry))
        pipes.push_back(p);
    end
    for (int first = 0; first < pipes.size(); first += 4) begin
      list.delete();
      for (int k = first; k < first + 4 && k < pipes.size(); k++)
        list.push_back(command(OP_READ_REG, REG_PIPE_STATUS + pipes[k]));
      configure(list, 0);
      for (int k = first; k < first + 4 && k < pipes.size(); k++) begin
        logic [31:0] value = answer_words[3 * (k - first) + 1];
        int p = pipes[k];
        int side;
        int ep;
        map_entry_t entry;
        if (value[12:8] != 0)
          report($sformatf("pipe %0d: %0d packets left queued after a drain %s", p, value[12:8], when));
        while (model.pipe_queue[p].size() > 0) begin
          if (!model.pipe_queue[p][0].optional)
            report($sformatf("pipe %0d: a packet queued %s was never offered", p, when));
          void'(model.pipe_queue[p].pop_front());
        end
        if (model.pipe_endpoint(p, OUT, side, ep, entry) && value[4:0] != 5'(int'(entry.burst) + 1))
          report($sformatf("pipe %0d: %0d credits after a drain %s, expected %0d", p, value[4:0], when, int'(entry.burst) + 1));
        model.held[p] = 0;
        model.uncertain[p] = 0;
      end
    end
    check_dropped(when, exact);
    model.erdy_loose = 0;
  endtask

  // Every mapped OUT endpoint sends burst + 1 packets while no IN endpoint
  // is asked, which takes every credit. Packets of max_packet (length 0)
  // also take every page on a map that fills the budget. With nrdy_all,
  // every mapped endpoint then reports NRDY, so the IN endpoints get ERDY at
  // once and the OUT endpoints as their credits come back. Then the block is
  // drained. A sweep can be kept to some pipes.
  task automatic credit_sweep(string when, int length = 0, bit nrdy_all = 0, logic [PIPE_SLOTS-1:0] pipes = '1);
    bit auto_saved [2];
    int waited;
    for (int s = 0; s < 2; s++) begin
      auto_saved[s] = request_auto[s];
      request_auto[s] = 0;
    end
    wait_idle(6000);
    for (int s = 0; s < 2; s++)
      for (int e = 0; e < 16; e++) begin
        map_entry_t entry;
        if (model.lookup(s, OUT, e, entry) && pipes[entry.pipe])
          for (int k = 0; k <= int'(entry.burst); k++)
            send(s, e, length > 0 ? length : int'(entry.max_packet));
      end
    waited = 0;
    while ((rx_jobs[PH].size() > 0 || rx_job[PH] != null || rx_jobs[HU].size() > 0 || rx_job[HU] != null) && waited < 20000) begin
      @(posedge link_clk);
      waited++;
    end
    if (waited >= 20000)
      report($sformatf("credits missing %s: packets up to burst + 1 not taken after %0d cycles", when, waited));
    wait_link(100);
    for (int s = 0; s < 2; s++)
      for (int e = 0; e < 16; e++) begin
        map_entry_t entry;
        if (model.lookup(s, OUT, e, entry) && pipes[entry.pipe] && out_ready[s][e])
          report($sformatf("%s out_ready[%0d] still 1 after burst + 1 packets %s", side_name(s), e, when));
        if (model.lookup(s, IN, e, entry) && pipes[entry.pipe] && !in_ready[s][e])
          report($sformatf("%s in_ready[%0d] 0 with packets queued %s", side_name(s), e, when));
      end
    expect_free_pages(model.free_pages(), {"with every credit taken ", when});
    if (nrdy_all) begin
      // the ERDYs of the map load come first, now that packets wait
      for (int s = 0; s < 2; s++)
        for (int e = 0; e < 16; e++) begin
          map_entry_t entry;
          if (model.lookup(s, IN, e, entry) && entry.kind != KIND_ISO)
            wait_erdy(s, IN, e, 400, {"with packets queued ", when});
        end
      for (int s = 0; s < 2; s++)
        for (int d = 0; d < 2; d++)
          for (int e = 0; e < 16; e++) begin
            map_entry_t entry;
            if (model.lookup(s, d, e, entry))
              nrdy_jobs[s].push_back(16 * d + e);
          end
      wait_link(300);
    end
    for (int s = 0; s < 2; s++)
      request_auto[s] = 1;
    drain(40000);
    for (int s = 0; s < 2; s++)
      request_auto[s] = auto_saved[s];
    expect_free_pages(256, {"after a drain ", when});
  endtask

  task automatic wait_handover(int port, int count, int limit);
    int waited = 0;
    while (!(handovers >= count && owner_phase[port] == 0 && po_settled[port]) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      report($sformatf("port %0d: hand-over did not finish", port));
  endtask

  // PORT OWNERSHIP
  task automatic owner_sequence();
    int count = handovers;
    wait_core(20);

    // the phone claims port 0 alone
    claim_ph_want[0] = 1;
    wait_handover(0, count + 1, 400);
    claim_ph_want[0] = 0;
    if (po_owner_hu[0] !== 1'b0)
      report("port 0 not handed to the phone");

    // both claim port 1 in one cycle and the head unit keeps it
    claim_ph_want[1] = 1;
    claim_hu_want[1] = 1;
    wait_core(40);
    if (po_owner_hu[1] !== 1'b1 || po_settled[1] !== 1'b1 || handovers != count + 1)
      report("port 1 changed hands on a simultaneous claim");

    // the owner lets go and the phone still claims
    claim_hu_want[1] = 0;
    wait_handover(1, count + 2, 400);
    claim_ph_want[1] = 0;

    // the owner claims too, so nothing moves until it lets go
    claim_ph_want[0] = 1;
    claim_hu_want[0] = 1;
    wait_core(30);
    if (po_owner_hu[0] !== 1'b0 || handovers != count + 2)
      report("port 0 changed hands while its owner claimed it");
    claim_ph_want[0] = 0;
    wait_handover(0, count + 3, 400);
    claim_hu_want[0] = 0;

    // two ports at once, and a claim that turns around during the hand-over
    claim_ph_want[3:2] = 2'b11;
    while (owner_phase[2] != 1)
      @(posedge core_clk);
    claim_ph_want[2] = 0;
    claim_hu_want[2] = 1;
    wait_handover(3, count + 5, 600);
    wait_handover(2, count + 6, 600);
    claim_ph_want = 0;
    claim_hu_want = 0;
    wait_core(20);
    if (po_owner_hu !== 4'b0101)
      report($sformatf("ports end with owners %b, expected 0101", po_owner_hu));

    // every port: the old owner claims back while the owner flips (phase 1)
    // and while the ack falls (phase 2), which hands the port back only once
    // it has settled; then claims by both and by the owner alone move nothing
    for (int i = 0; i < 4; i++)
      for (int phase = 1; phase <= 2; phase++) begin
        bit owner_hu = po_owner_hu[i];
        int waited = 0;
        int start = handovers;
        ack_extra[i] = phase == 2 ? 6 : 0;
        claim_ph_want[i] = owner_hu;
        claim_hu_want[i] = !owner_hu;
        while (owner_phase[i] != phase && waited < 400) begin
          @(posedge core_clk);
          waited++;
        end
        if (owner_phase[i] != phase)
          report($sformatf("port %0d: hand-over never reached phase %0d", i, phase));
        claim_ph_want[i] = !owner_hu;
        claim_hu_want[i] = owner_hu;
        wait_handover(i, start + 2, 600);
        ack_extra[i] = 0;
        claim_ph_want[i] = 1;
        claim_hu_want[i] = 1;
        wait_core(20);
        claim_ph_want[i] = !owner_hu;
        claim_hu_want[i] = owner_hu;
        wait_core(20);
        claim_ph_want[i] = 0;
        claim_hu_want[i] = 0;
        wait_core(10);
        if (po_owner_hu[i] !== owner_hu || handovers != start + 2)
          report($sformatf("port %0d: %0d hand-overs and owner %b after a claim back in phase %0d, expected 2 and %b",
                           i, handovers - start, po_owner_hu[i], phase, owner_hu));
      end
    $display("port ownership: %0d hand-overs", handovers - count);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int packets;
    real microseconds;
    int mbps;
    if (!$value$plusargs("packets=%d", packets))
      packets = 108;
    standard_plan();
    start_block();
    wait_idle(2000);
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    for (int k = 0; k < packets; k++)
      for (int s = 0; s < 2; s++)
        send(s, 1 + k % 4, 1024);
    measure_backpressure = 1;
    while (!(tx_started[PH] >= 3 && tx_started[HU] >= 3))
      @(posedge link_clk);
    @(negedge link_clk);
    window_bytes = 0;
    window_start = link_cycle;
    window_open = 1;
    for (int s = 0; s < 2; s++) begin
      credit_wait_cycles[s] = 0;
      backpressure_cycles[s] = 0;
    end
    while (rx_done[PH] < packets && rx_done[HU] < packets)
      @(posedge link_clk);
    @(negedge link_clk);
    window_open = 0;
    window_end = link_cycle;
    measure_backpressure = 0;
    microseconds = real'(window_end - window_start) * link_period / 1000.0;
    mbps = int'(real'(window_bytes) / microseconds);
    $display("workload: %0d bytes in %0d link cycles (%0.2f us); per stream RX %0d %0d TX %0d %0d bytes in all",
             window_bytes, window_end - window_start, microseconds, stream_bytes[0], stream_bytes[1], stream_bytes[2], stream_bytes[3]);
    for (int s = 0; s < 2; s++)
      if (backpressure_cycles[s] != 0 || credit_wait_cycles[s] != 0)
        report($sformatf("%s RX stream held up in the workload: %0d cycles without rx_ready, %0d cycles waiting for credit",
                         side_name(s), backpressure_cycles[s], credit_wait_cycles[s]));
    $display("FIGURE stream_mbps %0d", mbps);
    final_checks();
  endtask

  // IDLE LATENCY, CREDIT LIMIT, ZERO-LENGTH PACKETS
  task automatic measure_latency(int side, int ep, int length);
    int waited;
    int base;
    int rx_to_ready;
    int in_to_data;
    wait_idle(4000);
    watch_side = 1 - side;
    watch_ep = ep;
    watch_base = rx_done[side];
    watch_armed = 1;
    send(side, ep, length);
    waited = 0;
    while (watch_armed && waited < 2000) begin
      @(posedge link_clk);
      waited++;
    end
    if (watch_armed) begin
      watch_armed = 0;
      report($sformatf("%s in_ready[%0d] never rose for a %0d-byte packet", side_name(1 - side), ep, length));
      return;
    end
    rx_to_ready = int'(watch_cycle - rx_last_cycle[side]);
    wait_link(5);
    base = tx_started[1 - side];
    request_jobs[1 - side].push_back(ep);
    waited = 0;
    while (tx_started[1 - side] == base && waited < 2000) begin
      @(posedge link_clk);
      waited++;
    end
    in_to_data = int'(tx_first_cycle[1 - side] - request_cycle[1 - side]);
    if (rx_to_ready > worst_rx_to_ready)
      worst_rx_to_ready = rx_to_ready;
    if (in_to_data > worst_in_to_data)
      worst_in_to_data = in_to_data;
    $display("latency %s ep %0d, %0d bytes: rx_to_ready %0d, in_to_data %0d", side_name(side), ep, length, rx_to_ready, in_to_data);
  endtask

  task automatic test_latency();
    int lengths [$] = '{0, 1, 3, 4, 5, 8, 12, 15, 16, 17, 20, 32, 33, 64, 100, 127, 128, 129, 256, 1024};
    int packets [$] = '{2, 3, 4, 4, 4, 4};
    int short_lengths [$] = '{16, 4, 16, 1, 8, 16};
    int gaps [$] = '{0, 0, 0, 1, 2, 3};
    int base;
    standard_plan();
    start_block();
    wait_idle(2000);

    // sweep lengths, endpoints and the phase between the clocks
    foreach (lengths[i])
      for (int s = 0; s < 2; s++) begin
        link_shift = 0.9;
        measure_latency(s, 1 + (i + s) % 4, lengths[i]);
      end
    $display("FIGURE rx_to_ready_cycles %0d", worst_rx_to_ready);
    $display("FIGURE in_to_data_cycles %0d", worst_in_to_data);

    // four packets at the credit limit of pipe 0, then a fifth that must wait
    wait_idle(4000);
    base = rx_done[PH];
    send(PH, 1, 16);
    send(PH, 1, 1024);
    send(PH, 1, 16);
    send(PH, 1, 1024);
    send(PH, 1, 64);
    while (rx_done[PH] < base + 4)
      @(posedge link_clk);
    wait_link(200);
    if (rx_done[PH] != base + 4 || mon_rx_active[PH] || out_ready[PH][1])
      report("a fifth packet went out past the credit limit of pipe 0");

    // IN requests drain the pipe back to back
    base = requests_taken[HU];
    for (int k = 0; k < 4; k++)
      request_jobs[HU].push_back(1);
    while (requests_taken[HU] < base + 4)
      @(posedge link_clk);
    request_jobs[HU].push_back(1);
    wait_idle(6000);
    if (!pipes_empty())
      report("pipe 0 not drained");

    // the same on phone IN 1 with short packets, whose heads come from the
    // queue memory while the next request waits at the front
    foreach (packets[k]) begin
      wait_idle(4000);
      for (int n = 0; n < packets[k]; n++)
        send(HU, 1, short_lengths[k]);
      wait_idle(4000);
      for (int n = 0; n < packets[k]; n++) begin
        request_jobs[PH].push_back(1);
        if (gaps[k] > 0)
          wait_link(gaps[k]);
      end
      wait_idle(6000);
      if (!pipes_empty())
        report($sformatf("pipe 4 not drained by %0d requests %0d cycles apart", packets[k], gaps[k]));
    end

    // zero-length packets after maximum-size ones, both directions
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    for (int s = 0; s < 2; s++) begin
      send(s, 2, 1024);
      send(s, 2, 0);
      send(s, 3, 1024);
      send(s, 3, 0);
      send(s, 3, 0);
    end
    final_checks();
  endtask

  // SHORT PACKETS AT THE MINIMUM SPACING
  task automatic test_short();
    int packets;
    longint tx_window [2];
    if (!$value$plusargs("packets=%d", packets))
      packets = 400;
    standard_plan();
    start_block();
    wait_idle(2000);
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    for (int k = 0; k < packets; k++)
      for (int s = 0; s < 2; s++)
        send(s, 1 + k % 4, 16);
    measure_backpressure = 1;
    while (!(tx_started[PH] >= 24 && tx_started[HU] >= 24))
      @(posedge link_clk);
    @(negedge link_clk);
    window_start = link_cycle;
    for (int s = 0; s < 2; s++) begin
      credit_wait_cycles[s] = 0;
      backpressure_cycles[s] = 0;
      tx_window[s] = stream_bytes[2 + s];
    end
    while (rx_done[PH] < packets - 8 && rx_done[HU] < packets - 8)
      @(posedge link_clk);
    @(negedge link_clk);
    measure_backpressure = 0;
    for (int s = 0; s < 2; s++) begin
      real fill = real'(stream_bytes[2 + s] - tx_window[s]) / (4.0 * real'(link_cycle - window_start));
      $display("short packets: %s TX stream busy %0.1f%% of %0d cycles", side_name(s), 100.0 * fill, link_cycle - window_start);
      if (backpressure_cycles[s] != 0 || credit_wait_cycles[s] != 0)
        report($sformatf("%s RX stream of 16-byte packets held up: %0d cycles without rx_ready, %0d cycles waiting for credit",
                         side_name(s), backpressure_cycles[s], credit_wait_cycles[s]));
    end
    final_checks();
  endtask

  // EACH RESET ALONE IN MID-TRAFFIC
  task automatic wait_rx_words(int side, int words, int limit);
    int waited = 0;
    while (!(mon_rx_active[side] && mon_rx_data[side].size() >= 4 * words) && waited < limit) begin
      @(posedge link_clk);
      waited++;
    end
    if (waited >= limit)
      report($sformatf("%s RX never reached word %0d", side_name(side), words));
  endtask

  task automatic wait_tail(int side, int count, int limit);
    int waited = 0;
    while (tails_done[side] < count && waited < limit) begin
      @(posedge link_clk);
      waited++;
    end
    if (waited >= limit)
      report($sformatf("%s RX tail of the cut packet not taken after %0d cycles", side_name(side), limit));
  endtask

  // Pages, credits and data after a reset: the block drains, every credit
  // is taken and given back on every pipe, and every page comes back.
  task automatic check_after_reset(string when, int length = 0);
    resync(when);
    expect_free_pages(256, when);
    credit_sweep(when, length);
  endtask

  // A packet of 256 words is cut after word 100, and the controller either
  // sends the other 156 words or starts a new packet in their place. After a
  // core reset the tail waits for the new map, so that a tail taken for a
  // packet would be queued.
  task automatic cut_at_word_100(bit core, real phase, bit give_up);
    string when = core ? "after a core reset cut a packet at word 100" : "after a link reset cut a packet at word 100";
    int tails = tails_done[PH];
    if (give_up)
      when = {when, " and the controller started a new one"};
    else
      when = {when, " and the controller sent the rest"};
    wait_idle(6000);
    request_mask[HU][1] = 0;
    write_register(REG_DROPPED, 0);
    send(PH, 1, 1024);
    wait_rx_words(PH, 99, 4000);
    reset_fall(core, phase, core, give_up);
    wait_link(20);
    reset_rise(core);
    if (core) begin
      wait_open(4000);
      start_block();
      rx_paused[PH] = 0;
    end
    if (give_up)
      send(PH, 1, 64);
    else begin
      wait_tail(PH, tails + 1, 2000);
      $display("%s: %0d words of the tail taken after the release", when, tail_words[PH]);
    end
    wait_link(200);
    if (!give_up && in_ready[HU][1])
      report($sformatf("hu in_ready[1] is 1 %s", when));
    request_mask[HU][1] = 1;
    if (!give_up)
      send(PH, 1, 64);
    resync(when, core);
    if (model.dropped != (core ? 0 : 1))
      report($sformatf("DROPPED reads %0d %s, expected %0d", model.dropped, when, core ? 0 : 1));
  endtask

  task automatic test_resets();
    real core_phases [$] = '{1.3, 5.9};
    real link_phases [$] = '{0.7, 2.5, 4.3, 6.1};
    logic [63:0] value;
    int cut_words;
    standard_plan();
    start_block();
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    tx_stall[PH] = 10;
    tx_stall[HU] = 10;
    erdy_stall[PH] = 20;
    erdy_stall[HU] = 20;

    // port 0 goes to the phone, and a core reset gives it back
    claim_ph_want[0] = 1;
    wait_handover(0, 1, 400);
    claim_ph_want[0] = 0;

    // core resets with TX busy, at two phases of link_clk
    foreach (core_phases[i]) begin
      string when = $sformatf("after core reset %0d", i + 1);
      cut_words = ending_words[PH] + ending_words[HU];
      random_traffic(PH, 30, 40, 1024);
      random_traffic(HU, 30, 40, 1024);
      wait_mid_traffic(20000);
      note($sformatf("core reset, %0.1f ns after a link_clk edge", core_phases[i]));
      pulse_reset(1, 20, 1, core_phases[i]);
      wait_open(4000);
      wait_until_sent(PH, 4000);
      if (ending_words[PH] + ending_words[HU] == cut_words)
        report("no TX packet was cut by the core reset; the test missed its case");
      start_block();
      if (model.dropped != 1)
        report($sformatf("the packet offered at the core reset release was not dropped (model count %0d)", model.dropped));
      if (i == 0 && (po_owner_hu !== 4'hF || po_settled !== 4'hF))
        report($sformatf("ports %b, settled %b after a core reset", po_owner_hu, po_settled));
      check_dropped(when, 1);
      check_after_reset(when, i == 0 ? 0 : 64);
    end
    cut_at_word_100(1, 3.3, 0);
    cut_at_word_100(1, 6.8, 1);

    // port 1 goes to the phone and stays there through the link and TAP resets
    claim_ph_want[1] = 1;
    wait_handover(1, handovers + 1, 400);
    claim_ph_want[1] = 0;

    // link resets with phone RX busy, at four phases of core_clk
    foreach (link_phases[i]) begin
      string when = $sformatf("after link reset %0d", i + 1);
      random_traffic(PH, 30, 1, 1024);
      random_traffic(HU, 30, 1, 1024);
      wait_mid_traffic(20000);
      note($sformatf("link reset, %0.1f ns after a core_clk edge", link_phases[i]));
      pulse_reset(0, 20, 1, link_phases[i], link_phases[(i + 1) % 4]);
      random_traffic(PH, 10, 1, 600);
      random_traffic(HU, 10, 1, 600);
      check_after_reset(when, i % 2 == 0 ? 0 : 64);
    end
    cut_at_word_100(0, 1.9, 0);
    cut_at_word_100(0, 5.2, 1);

    // TAP reset while IDCODE is shifted, with traffic checked throughout
    random_traffic(PH, 30, 1, 1024);
    random_traffic(HU, 30, 1, 1024);
    wait_mid_traffic(20000);
    tap_instruction(4'h1);
    tap_scan(SCAN_OPEN, 10, 64'h0, value);
    $display("TAP reset at %0.1f ns", $realtime);
    @(posedge tck);
    #1 trst_n = 0;
    tms = 1;
    tap_checks_on = 0;
    repeat (3) @(posedge tck);
    #1 trst_n = 1;
    tap_checks_on = 1;
    tap_scan(SCAN_IDLE, 1, 64'h0, value);
    tap_check_idcode("in the first scan after a TAP reset");
    final_checks();
    if (po_owner_hu !== 4'hD)
      report($sformatf("ports %b after the link and TAP resets, expected 1101", po_owner_hu));
  endtask

  // NRDY AND ERDY
  task automatic wait_erdy(int side, int dir, int ep, int limit, string what);
    int waited = 0;
    while ((model.pending[side][dir][ep] || model.due[side][dir][ep]) && waited < limit) begin
      @(posedge link_clk);
      waited++;
    end
    if (waited >= limit)
      report($sformatf("no ERDY on %s %s %0d %s", side_name(side), dir == IN ? "IN" : "OUT", ep, what));
  endtask

  task automatic wait_mapped_erdy(string what);
    for (int s = 0; s < 2; s++)
      for (int e = 0; e < 16; e++) begin
        map_entry_t entry;
        if (model.lookup(s, OUT, e, entry) && entry.kind != KIND_ISO)
          wait_erdy(s, OUT, e, 400, what);
      end
  endtask

  // Only head-unit OUT 15 may be ready before the first map load.
  task automatic check_unmapped(int cycles, string when);
    for (int k = 0; k < cycles; k++) begin
      @(negedge link_clk);
      if (out_ready[PH] != 0 || in_ready[PH] != 0 || in_ready[HU] != 0 || out_ready[HU] != 16'h8000) begin
        report($sformatf("ready bits %s with no map loaded: phone out %04h in %04h, head out %04h in %04h",
                         when, out_ready[PH], in_ready[PH], out_ready[HU], in_ready[HU]));
        break;
      end
    end
  endtask

  task automatic test_erdy();
    rx_job_c job;
    command_t list [$];
    int base;
    int answers;
    standard_plan();
    start_block();
    erdy_stall[PH] = 30;
    erdy_stall[HU] = 30;
    for (int e = 1; e <= 4; e++) begin
      wait_erdy(PH, OUT, e, 400, "after the first map load");
      wait_erdy(HU, OUT, e, 400, "after the first map load");
    end

    // NRDY, core reset, then data
    wait_idle(2000);
    nrdy_jobs[HU].push_back(16 + 1);
    wait_link(40);
    pulse_reset(1, 10, 0);
    start_block();
    for (int e = 1; e <= 4; e++)
      if (!model.pending[HU][IN][e] || !model.pending[PH][IN][e])
        report("model: first load did not mark the IN endpoints");
    send(PH, 1, 200);
    wait_erdy(HU, IN, 1, 400, "for data after NRDY and a core reset");
    drain(4000);

    // NRDY on a full phone OUT endpoint, then a core reset: nothing but
    // OUT 15 is ready until the map load, whose ERDY answers the NRDY
    wait_idle(2000);
    for (int k = 0; k < 4; k++)
      send(PH, 2, 64);
    wait_until_sent(PH, 4000);
    wait_link(100);
    nrdy_jobs[PH].push_back(2);
    wait_link(40);
    pulse_reset(1, 10, 0, 4.7);
    wait_open(4000);
    check_unmapped(300, "after a core reset");
    start_block();
    wait_erdy(PH, OUT, 2, 400, "after the map load, for an NRDY seen before a core reset");
    drain(4000);

    // NRDY on IN 15 and OUT 15 before the answer is queued
    wait_idle(2000);
    job = make_job(CFG_EP, 0);
    list.push_back(command(OP_READ_REG, REG_ID));
    list.push_back(command(OP_READ_REG, REG_PIPES));
    for (int w = 0; w < 6; w++) begin
      logic [31:0] word = w % 3 == 0 ? {list[w / 3].opcode, 8'h00, list[w / 3].address} : 32'h0;
      for (int b = 0; b < 4; b++)
        job.data.push_back(word[8*b +: 8]);
    end
    base = rx_done[HU];
    rx_jobs[HU].push_back(job);
    while (rx_done[HU] == base)
      @(negedge link_clk);
    nrdy_jobs[HU].push_back(16 + CFG_EP);
    nrdy_jobs[HU].push_back(CFG_EP);
    wait_erdy(HU, IN, CFG_EP, 400, "after the answer was queued");
    base = model.answers_seen;
    request_jobs[HU].push_back(CFG_EP);
    while (model.answers_seen == base)
      @(posedge link_clk);
    wait_erdy(HU, OUT, CFG_EP, 400, "after the answer was sent");

    // a command offered on OUT 15 during a core reset sees NRDY, and the
    // ERDY after the release lets it go
    wait_idle(2000);
    reset_fall(1, 2.2);
    wait_link(6);
    list.delete();
    list.push_back(command(OP_READ_REG, REG_ID));
    job = command_job(list);
    job.nrdy = 1;
    rx_jobs[HU].push_back(job);
    request_jobs[HU].push_back(CFG_EP);
    wait_link(20);
    if (!job.nrdy_sent)
      report("bench: no NRDY on OUT 15 during the core reset");
    answers = model.answers_seen;
    reset_rise(1);
    base = 0;
    while (model.answers_seen == answers && base < 4000) begin
      @(posedge link_clk);
      base++;
    end
    if (model.answers_seen == answers)
      report("a command refused with NRDY during a core reset got no ERDY on OUT 15 or no answer");
    wait_erdy(HU, IN, CFG_EP, 400, "after a core reset, once an answer waited");
    start_block();

    // NRDY on phone IN 1, a packet arrives and its ERDY goes, then a link
    // reset: in_ready[1] comes back and another ERDY follows
    wait_idle(2000);
    nrdy_jobs[PH].push_back(16 + 1);
    wait_link(40);
    send(HU, 1, 300);
    wait_erdy(PH, IN, 1, 400, "after data reached an endpoint that saw NRDY");
    wait_link(100);
    base = erdy_count[PH][IN][1];
    pulse_reset(0, 20, 0, 3.1);
    answers = 0;
    while (!in_ready[PH][1] && answers < 600) begin
      @(posedge link_clk);
      answers++;
    end
    if (!in_ready[PH][1])
      report("ph in_ready[1] not back 600 cycles after a link reset with its packet queued");
    wait_erdy(PH, IN, 1, 600, "after a link reset with a packet queued");
    wait_erdy(HU, OUT, CFG_EP, 600, "after a link reset");
    if (erdy_count[PH][IN][1] == base)
      report("no ERDY on ph IN 1 after a link reset");
    resync("after a link reset");
    wait_erdy(HU, IN, CFG_EP, 400, "after a link reset, once an answer waited");

    // ERDYs pending together on one side go out in turn: NRDY again after
    // every ERDY on OUT 1 to 3, with ERDY taken every 16 cycles, must not
    // hold back the one on IN 1
    wait_idle(2000);
    send(PH, 1, 40);
    send(HU, 1, 40);
    wait_idle(2000);
    for (int s = 0; s < 2; s++) begin
      erdy_period[s] = 16;
      nrdy_repeat[s] = 32'h0000_000E;
      nrdy_jobs[s].push_back(1);
      nrdy_jobs[s].push_back(2);
      nrdy_jobs[s].push_back(3);
      nrdy_jobs[s].push_back(16 + 1);
    end
    wait_link(600);
    for (int s = 0; s < 2; s++) begin
      nrdy_repeat[s] = '0;
      erdy_period[s] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      wait_erdy(s, IN, 1, 400, "with NRDY repeated on OUT 1 to 3");
      for (int e = 1; e <= 3; e++)
        wait_erdy(s, OUT, e, 400, "with NRDY repeated on OUT 1 to 3");
    end
    drain(4000);

    // NRDY, then a map switch that moves both endpoints
    wait_idle(2000);
    for (int k = 0; k < 4; k++)
      send(PH, 2, 64);
    wait_until_sent(PH, 4000);
    wait_link(100);
    if (out_ready[PH][2])
      report("phone OUT 2 still ready with its pipe full");
    nrdy_jobs[PH].push_back(2);
    nrdy_jobs[HU].push_back(16 + 3);
    wait_link(100);
    if (!model.pending[PH][OUT][2] || !model.pending[HU][IN][3])
      report("ERDY went out on an endpoint that was not ready");
    standard_plan();
    plan[PH][OUT * 16 + 2] = '0;
    plan[HU][IN * 16 + 2] = '0;
    plan[PH][OUT * 16 + 6] = make_entry(1, KIND_BULK, 1024, 3, 0);
    plan[HU][IN * 16 + 6] = make_entry(1, KIND_BULK, 1024, 3, 0);
    plan[PH][OUT * 16 + 3] = '0;
    plan[HU][IN * 16 + 3] = '0;
    plan[PH][OUT * 16 + 7] = make_entry(2, KIND_BULK, 1024, 3, 0);
    plan[HU][IN * 16 + 7] = make_entry(2, KIND_BULK, 1024, 3, 0);
    write_map(0);
    load_map(0);
    wait_erdy(PH, OUT, 2, 400, "pending under the old map");
    wait_erdy(HU, IN, 3, 400, "pending under the old map");
    wait_mapped_erdy("after a map switch");
    wait_link(100);
    if (in_ready[HU][6])
      report("hu in_ready[6] is 1 after a switch that should have dropped the packets queued on its pipe");
    expect_free_pages(256, "after a switch dropped four queued packets");
    check_dropped("after a switch dropped four queued packets", 1);
    send(PH, 6, 100);
    send(PH, 7, 100);
    drain(4000);
    wait_link(200);
    final_checks();
  endtask

  // CONFIGURATION COMMANDS AND REGISTERS
  task automatic configure_bytes(int length);
    configure_job(make_job(CFG_EP, length), 1);
  endtask

  task automatic test_config();
    command_t list [$];
    logic [31:0] value;
    standard_plan();
    start_block();
    owner_done = 0;
    fork
      begin
        owner_sequence();
        owner_done = 1;
      end
    join_none
    wait_idle(2000);

    // every register
    list = '{command(OP_READ_REG, REG_ID), command(OP_READ_REG, REG_PIPES),
             command(OP_READ_REG, REG_MAP_SELECT), command(OP_READ_REG, REG_ECC_INJECT)};
    configure(list, 1);
    list = '{command(OP_READ_REG, REG_ECC_CORRECTED), command(OP_READ_REG, REG_ECC_UNCORRECTED),
             command(OP_READ_REG, REG_FREE_PAGES), command(OP_READ_REG, REG_DROPPED)};
    configure(list, 1);
    for (int p = 0; p < model.pipes_param; p += 4) begin
      list.delete();
      for (int k = p; k < p + 4 && k < model.pipes_param; k++)
        list.push_back(command(OP_READ_REG, REG_PIPE_STATUS + k));
      configure(list, 1);
    end
    list = '{command(OP_READ_REG, REG_PIPE_STATUS + model.pipes_param), command(OP_READ_REG, 16'h0008),
             command(OP_READ_REG, 16'h0200), command(OP_READ_REG, 16'hFFFF)};
    configure(list, 1);
    list = '{command(8'h00, REG_ID), command(8'h05, REG_ID), command(8'hFF, 16'h0001), command(OP_READ_REG, REG_ID)};
    configure(list, 1);
    list = '{command(OP_WRITE_REG, REG_ID, 32'h1234), command(OP_WRITE_REG, REG_PIPES, 3),
             command(OP_WRITE_REG, REG_FREE_PAGES, 9), command(OP_WRITE_REG, REG_PIPE_STATUS, 32'hFFFF)};
    configure(list, 1);
    list = '{command(OP_READ_REG, REG_ID), command(OP_READ_REG, REG_PIPES),
             command(OP_READ_REG, REG_FREE_PAGES), command(OP_READ_REG, REG_PIPE_STATUS)};
    configure(list, 1);
    list = '{command(OP_WRITE_REG, REG_ECC_INJECT, 1), command(OP_READ_REG, REG_ECC_INJECT),
             command(OP_WRITE_REG, REG_ECC_INJECT, 0), command(OP_READ_REG, REG_ECC_INJECT)};
    configure(list, 1);
    list = '{command(OP_WRITE_REG, REG_DROPPED, 0), command(OP_WRITE_REG, REG_ECC_CORRECTED, 0),
             command(OP_WRITE_REG, REG_ECC_UNCORRECTED, 0), command(OP_READ_REG, REG_DROPPED)};
    configure(list, 1);

    // map entries: read back, refused write into the active map, unknown addresses
    for (int s = 0; s < 2; s++)
      for (int i = 32; i < 64; i += 4) begin
        list.delete();
        for (int k = i; k < i + 4; k++)
          list.push_back(command(OP_READ_MAP, {7'd0, s[0], 2'd0, 6'(k)}));
        configure(list, 1);
      end
    list = '{command(OP_WRITE_MAP, 16'h0021, 32'h0000_FFFF, 32'h1), command(OP_READ_MAP, 16'h0021),
             command(OP_WRITE_MAP, 16'h0080, 32'h5), command(OP_READ_MAP, 16'h0240)};
    configure(list, 1);
    list = '{command(OP_WRITE_MAP, 16'h0100, 32'h0123_4567, 32'h89AB_CDEF), command(OP_READ_MAP, 16'h0100),
             command(OP_WRITE_MAP, 16'h011F, 32'hFFFF_FFFF, 32'hFFFF_FFFF), command(OP_READ_MAP, 16'h011F)};
    configure(list, 1);

    // malformed packets
    configure_bytes(0);
    configure_bytes(8);
    configure_bytes(13);
    configure_bytes(52);
    configure_bytes(60);

    // map switch between packets: pipe 0 moves to phone OUT 5 and head IN 6,
    // while the head unit's own pipes keep running
    standard_plan();
    plan[PH][OUT * 16 + 1] = '0;
    plan[HU][IN * 16 + 1] = '0;
    plan[PH][OUT * 16 + 5] = make_entry(0, KIND_BULK, 1024, 3, 0);
    plan[HU][IN * 16 + 6] = make_entry(0, KIND_BULK, 1024, 3, 0);
    write_map(0);
    send(PH, 1, 300);
    send(PH, 1, 40);
    wait_until_sent(PH, 4000);
    request_auto[PH] = 1;
    random_traffic(HU, 24, 1, 1024);
    wait_link(300);
    note("map switch to map 0 under head-unit traffic");
    load_map(0);
    read_register(REG_MAP_SELECT, value);
    wait_link(100);
    if (in_ready[HU][1])
      report("head IN 1 still ready after its pipe moved");
    if (in_ready[HU][6])
      report("head IN 6 ready after a switch that should have dropped the packets queued on its pipe");
    send(PH, 5, 77);
    request_jobs[HU].push_back(6);
    wait_until_sent(HU, 40000);
    resync("after a switch under head-unit traffic");
    expect_free_pages(256, "after a switch under head-unit traffic");
    list = '{command(OP_WRITE_MAP, 16'h0000, 32'h0), command(OP_WRITE_MAP, 16'h0020, 32'h0),
             command(OP_READ_MAP, 16'h0020), command(OP_READ_REG, REG_MAP_SELECT)};
    configure(list, 1);
    wide_sweep();
    final_checks();
    while (!owner_done)
      @(posedge core_clk);
  endtask

  // MAP SWITCH
  function automatic void route(int side, int out_ep, int pipe, int in_ep, int max_packet, int burst);
    plan[side][OUT * 16 + out_ep] = make_entry(pipe, KIND_BULK, max_packet, burst, 0);
    plan[1 - side][IN * 16 + in_ep] = make_entry(pipe, KIND_BULK, max_packet, burst, 0);
  endfunction

  // WIDE MAPS
  // Fifteen pipes run from phone OUT to head IN and fifteen the other way,
  // which uses every endpoint of the head unit but OUT 15 and IN 15. Over
  // the three layouts every pipe has its IN endpoint once on each side, and
  // every phone endpoint is used.
  function automatic void wide_pair(int layout, int index, output int forward, output int phone_out,
                                    output int head_in, output int backward, output int head_out,
                                    output int phone_in);
    case (layout)
      0: begin
        forward = index;
        phone_out = index;
        head_in = 14 - index;
        backward = 15 + index;
        head_out = index;
        phone_in = index + 1;
      end
      1: begin
        forward = 15 + index;
        phone_out = index + 1;
        head_in = index;
        backward = (30 + index) % 32;
        head_out = 14 - index;
        phone_in = index;
      end
      default: begin
        forward = (30 + index) % 32;
        phone_out = index;
        head_in = (index + 7) % 15;
        backward = 13 + index;
        head_out = (index + 3) % 15;
        phone_in = 15 - index;
      end
    endcase
  endfunction

  // Bursts run from 0 to 15, so an IN count passes every value up to 16,
  // and every packet fits one page. Layouts 0 and 1 are all interrupt
  // endpoints, so every pipe has an interrupt IN endpoint on each side, and
  // layout 2 has bulk and control endpoints on pipes 15 to 29.
  function automatic map_entry_t wide_entry(int layout, int pipe, bit iso);
    int burst = (5 * pipe + 3 * layout) % 13;
    int kind = KIND_INTERRUPT;
    if (iso)
      return make_entry(pipe, KIND_ISO, 64, 1, pipe % 4 == 3 ? 1 : 0);
    if (burst == 12)
      burst = 15;
    if (layout == 2 && pipe >= 15 && pipe < 30)
      kind = pipe % 2 == 0 ? KIND_BULK : KIND_CONTROL;
    return make_entry(pipe, kind, 16 + 8 * (pipe % 14), burst, 0);
  endfunction

  function automatic void wide_plan(int layout, bit iso = 0);
    clear_plan();
    for (int i = 0; i < 15; i++) begin
      int forward;
      int phone_out;
      int head_in;
      int backward;
      int head_out;
      int phone_in;
      wide_pair(layout, i, forward, phone_out, head_in, backward, head_out, phone_in);
      plan[PH][OUT * 16 + phone_out] = wide_entry(layout, forward, iso);
      plan[HU][IN * 16 + head_in] = wide_entry(layout, forward, iso);
      plan[HU][OUT * 16 + head_out] = wide_entry(layout, backward, iso);
      plan[PH][IN * 16 + phone_in] = wide_entry(layout, backward, iso);
    end
  endfunction

  // Each layout in turn: every credit taken and given back, NRDY on every
  // mapped endpoint, and the block drained.
  task automatic wide_sweep();
    for (int layout = 0; layout < 3; layout++) begin
      int map = 1 - model.active_map;
      string when = $sformatf("on wide layout %0d", layout);
      wide_plan(layout);
      write_map(map);
      if (model.budget(map) > 256)
        report($sformatf("bench: wide layout %0d needs %0d pages", layout, model.budget(map)));
      note($sformatf("map switch to wide layout %0d", layout));
      load_map(map);
      wait_out_ready(400);
      credit_sweep(when, 16, 1);
      check_dropped(when, 1);
    end
  endtask

  // Map 1 pairs head OUT 3 with phone IN 2 through pipe 5 and gives head
  // OUT 4 sixteen credits of 64 bytes. Map 0 binds phone IN 2 to the empty
  // pipe 7 and gives head OUT 4 two credits of 1024 bytes. Pipes 0 and 4
  // are the same in both.
  function automatic void switch_plan(int map);
    clear_plan();
    route(PH, 1, 0, 1, 1024, 3);
    route(HU, 1, 4, 1, 1024, 3);
    if (map == 1) begin
      route(HU, 3, 5, 2, 1024, 3);
      route(HU, 4, 3, 4, 64, 15);
      route(HU, 6, 7, 6, 1024, 3);
    end else begin
      route(HU, 6, 7, 2, 1024, 3);
      route(HU, 3, 5, 3, 1024, 3);
      route(HU, 4, 3, 4, 1024, 1);
    end
  endfunction

  // OFFERS AT THE READY FALL
  function automatic bit fall_bit(int k);
    return k < 2 ? out_ready[k][1] : in_ready[k - 2][1];
  endfunction

  function automatic string fall_name(int k);
    if (k < 2)
      return {side_name(k % 2), " OUT 1"};
    return {side_name(k % 2), " IN 1"};
  endfunction

  // Called at the edge that takes the MAP_SELECT write. Packets and
  // requests wait for their cycles and then keep the Interface rule, so one
  // whose cycle comes after the fall waits for the new map.
  function automatic void arm_fall_offers();
    fall_armed = 0;
    fall_watch = 1;
    select_cycle = link_cycle;
    for (int k = 0; k < 4; k++)
      fall_target[k] = select_cycle + fall_offset[k] + fall_step;
    for (int s = 0; s < 2; s++)
      if (fall_job[s] != null) begin
        fall_job[s].not_before = fall_target[s];
        rx_jobs[s].push_back(fall_job[s]);
        timed_ep[s] = 1;
        timed_from[s] = fall_target[2 + s];
      end
  endfunction

  function automatic bit same_data(byte unsigned got[$], byte unsigned wanted[$]);
    if (got.size() != wanted.size())
      return 0;
    foreach (got[i])
      if (got[i] != wanted[i])
        return 0;
    return 1;
  endfunction

  // A request ahead of its fall takes the first packet queued before the
  // switch, and a packet ahead of its fall is dropped with the rest. After
  // the fall both wait for the new map, and the request takes the packet.
  function automatic void check_fall_offers(rx_job_c queued [2], string when);
    for (int k = 0; k < 4; k++) begin
      string what = k < 2 ? "packet" : "request";
      if (fall_target[k] == fall_cycle[k] - 1 && fall_offered[k] == fall_target[k])
        fall_hit_last[k] = 1;
      if (fall_target[k] == fall_cycle[k] && fall_offered[k] > fall_cycle[k])
        fall_hit_first[k] = 1;
      if (fall_target[k] < fall_cycle[k] && fall_offered[k] != fall_target[k])
        report($sformatf("bench: %s %s meant for cycle %0d, before the fall in %0d, offered in %0d",
                         fall_name(k), what, fall_target[k], fall_cycle[k], fall_offered[k]));
      if (fall_taken[k] < 0)
        report($sformatf("%s: %s offered in cycle %0d never taken %s", fall_name(k), what, fall_offered[k], when));
      else if (!fall_taken_ready[k])
        report($sformatf("%s: %s offered with the ready bit at 1 in cycle %0d, %0d before the fall, was taken in cycle %0d with the bit at 0 and lost",
                         fall_name(k), what, fall_offered[k], fall_cycle[k] - fall_offered[k], fall_taken[k]));
    end

    for (int s = 0; s < 2; s++) begin
      int source = 1 - s;
      byte unsigned wanted [$];
      if (!fall_taken_ready[2 + s])
        continue;
      if (fall_target[2 + s] < fall_cycle[2 + s])
        wanted = queued[source].data;
      else if (fall_target[source] >= fall_cycle[source])
        wanted = fall_job[source].data;
      else begin
        report($sformatf("bench: the %s OUT 1 packet went ahead of its fall and the %s IN 1 request after it",
                         side_name(source), side_name(s)));
        continue;
      end
      if (fall_delivered[s].size() != 1)
        report($sformatf("%s IN 1 sent %0d packets %s, expected one", side_name(s), fall_delivered[s].size(), when));
      else if (!same_data(fall_delivered[s][0].data, wanted))
        report($sformatf("%s IN 1 sent a packet of %0d bytes %s, expected the %0d-byte packet %s", side_name(s),
                         fall_delivered[s][0].data.size(), when, wanted.size(),
                         fall_target[2 + s] < fall_cycle[2 + s] ? "queued first before the switch" : "sent after it"));
    end
  endfunction

  // One switch to the other map, with two packets queued on each IN 1 and
  // two credits left on each OUT 1. With offers, each side offers a packet
  // on OUT 1 and a request on IN 1, step cycles from the falls that the
  // calibration found. The pipes of OUT 1 and IN 1 are the same in both maps.
  task automatic fall_switch(int step, bit offers);
    string when = offers ? $sformatf("after a switch with offers %0d cycles from the ready fall", step) :
                           "after the calibration switch";
    rx_job_c queued [2];
    wait_idle(4000);
    for (int s = 0; s < 2; s++) begin
      queued[s] = make_job(1, 64 + 32 * s);
      rx_jobs[s].push_back(queued[s]);
      send(s, 1, 200);
    end
    wait_idle(4000);
    for (int k = 0; k < 4; k++)
      if (!fall_bit(k))
        report($sformatf("bench: %s not ready before the switch", fall_name(k)));

    fall_step = step;
    for (int k = 0; k < 4; k++) begin
      fall_cycle[k] = -1;
      fall_offered[k] = -1;
      fall_taken[k] = -1;
      fall_taken_ready[k] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      fall_job[s] = offers ? make_job(1, (step + s) % 2 != 0 ? 1024 : 40) : null;
      fall_delivered[s].delete();
    end
    fall_log = 1;
    fall_armed = 1;
    load_map(1 - model.active_map);
    wait_idle(6000);
    fall_watch = 0;
    fall_log = 0;
    for (int k = 0; k < 4; k++)
      if (fall_cycle[k] < 0)
        report($sformatf("bench: %s never fell at the switch", fall_name(k)));
    $display("%s: falls %0d, %0d, %0d and %0d cycles after the MAP_SELECT write", when, fall_cycle[0] - select_cycle,
             fall_cycle[1] - select_cycle, fall_cycle[2] - select_cycle, fall_cycle[3] - select_cycle);
    if (offers)
      check_fall_offers(queued, when);
    else
      for (int k = 0; k < 4; k++)
        fall_offset[k] = int'(fall_cycle[k] - select_cycle);
    for (int s = 0; s < 2; s++) begin
      fall_job[s] = null;
      if (in_ready[s][1])
        report($sformatf("%s in_ready[1] is 1 %s, with nothing left to send", side_name(s), when));
    end

    // no credit lost or doubled, no page kept, no drop counted
    expect_free_pages(256, when);
    resync(when, 1);
    credit_sweep(when, 16, 0, 32'h11);
  endtask

  // PACKET PAUSED ACROSS A SWITCH
  // A phone packet on OUT 1 stops after its first word and resumes 200 link
  // cycles after the MAP_SELECT write, far beyond the switch's drain time.
  // The switch must wait for it, and the packet is dropped with the old map's
  // queued packets, so pipe 0 starts the new map with burst + 1 credits and
  // nothing queued. Pipe 0 joins phone OUT 1 and head IN 1 in both maps.
  task automatic paused_packet_switch();
    string when = "after a switch that a packet paused in its first line spanned";
    rx_job_c job;
    logic [31:0] value;
    int waited;
    bit loaded;
    bit fell;
    bit reported;
    map_entry_t entry;
    wait_idle(4000);
    for (int e = 0; e < 16; e++)
      tx_log[HU][e].delete();
    tx_logging = 1;
    job = make_job(1, 200);
    rx_jobs[PH].push_back(job);
    waited = 0;
    while (!mon_rx_active[PH] && waited < 400) begin
      @(posedge link_clk);
      waited++;
    end
    rx_paused[PH] = 1;
    note("map switch with a phone packet paused after its first word");

    loaded = 0;
    fork
      begin
        load_map(1 - model.active_map);
        loaded = 1;
      end
    join_none
    waited = 0;
    while (!model.switching && waited < 400) begin
      @(posedge link_clk);
      waited++;
    end

    // the switch closes the side and then waits for the packet
    fell = 0;
    reported = 0;
    for (int k = 0; k < 200; k++) begin
      @(posedge link_clk);
      if (!out_ready[PH][1])
        fell = 1;
      if (!reported && (loaded || (fell && out_ready[PH][1]))) begin
        report($sformatf("map switch completed %0d link cycles after the MAP_SELECT write while the ph OUT 1 packet taken before it was paused in its first line",
                         k + 1));
        reported = 1;
      end
    end
    if (!fell)
      report("bench: ph out_ready[1] never fell at the switch with a paused packet");
    rx_paused[PH] = 0;
    wait_until_sent(PH, 2000);
    waited = 0;
    while (!loaded && waited < 6000) begin
      @(posedge link_clk);
      waited++;
    end
    if (!loaded)
      fail_now("MAP_SELECT not answered after the paused packet ended");
    $display("%0.1f ns: MAP_SELECT answered %0d link cycles after the paused packet's last word", $realtime, waited);

    // nothing queued under the new map, and every credit of it still there
    wait_link(200);
    if (in_ready[HU][1])
      report($sformatf("hu in_ready[1] is 1 %s: the packet was queued under the new map", when));
    void'(model.lookup(PH, OUT, 1, entry));
    read_status_loose(0, value);
    if (value[4:0] != 5'(int'(entry.burst) + 1) || value[12:8] != 0)
      report($sformatf("pipe 0 has %0d credits and %0d queued packets %s, expected %0d and 0",
                       value[4:0], value[12:8], when, int'(entry.burst) + 1));
    request_jobs[HU].push_back(16 + 1);
    wait_idle(4000);
    foreach (tx_log[HU][1][k])
      if (same_data(tx_log[HU][1][k].data, job.data))
        report($sformatf("hu IN 1 sent the packet paused across the switch under the new map"));
    tx_logging = 0;
    resync(when);
    credit_sweep(when, 16, 0, 32'h1);
  endtask

  // REQUEST WAITING AT A SWITCH
  // Layout 0 feeds phone IN 2 and IN 3 from head OUT 2 and OUT 3 through
  // pipes 5 and 6, sixteen packets of up to 64 bytes each. Layout 1 moves both IN
  // endpoints to the empty pipes 8 and 9, and pipes 5 and 6 to phone IN 5
  // and IN 6. Pipes 0 and 4 are as in switch_plan.
  function automatic void waiting_plan(int layout);
    clear_plan();
    route(PH, 1, 0, 1, 1024, 3);
    route(HU, 1, 4, 1, 1024, 3);
    if (layout == 0) begin
      route(HU, 2, 5, 2, 64, 15);
      route(HU, 3, 6, 3, 64, 15);
    end else begin
      route(HU, 2, 5, 5, 64, 15);
      route(HU, 3, 6, 6, 64, 15);
      route(HU, 4, 8, 2, 64, 3);
      route(HU, 5, 9, 3, 64, 3);
    end
  endfunction

  // With phone TX stalled, phone requests on IN 2 and IN 3 fill the request
  // queues until in_req_ready holds one back. That request was raised with
  // its in_ready bit at 1 and still waits when the switch closes the side,
  // so it is taken at the close edge, with in_req_ready at 1 for the one
  // cycle after it, and gets exactly one packet, the next one of its old
  // pipe. The old pipes send nothing after it.
  task automatic waiting_request_switch();
    string when = "after a switch with a request waiting on in_req_ready";
    rx_job_c sent [2][$];
    rx_job_c fresh [2];
    int waited;
    int ep;
    int ahead;
    int expected;
    int taken_before;
    int reopened;
    bit loaded;
    waiting_plan(0);
    write_map(1 - model.active_map);
    load_map(1 - model.active_map);
    wait_out_ready(400);
    waiting_plan(1);
    write_map(1 - model.active_map);
    wait_idle(4000);

    tx_stall[PH] = 100;
    for (int k = 0; k < 16; k++)
      for (int i = 0; i < 2; i++) begin
        rx_job_c job = make_job(2 + i, 49 + k);
        sent[i].push_back(job);
        rx_jobs[HU].push_back(job);
      end
    wait_until_sent(HU, 4000);
    wait_link(100);
    for (int e = 0; e < 16; e++) begin
      taken_on[PH][e] = 0;
      tx_log[PH][e].delete();
    end
    tx_logging = 1;
    for (int k = 0; k < 16; k++) begin
      request_jobs[PH].push_back(2);
      request_jobs[PH].push_back(3);
    end

    // the first request that in_req_ready holds back for 40 cycles
    waited = 0;
    for (int calm = 0; calm < 40 && waited < 4000; waited++) begin
      @(posedge link_clk);
      calm = in_req_valid[PH] && !in_req_ready[PH] ? calm + 1 : 0;
    end
    if (waited >= 4000) begin
      report("bench: in_req_ready never held a phone request back with phone TX stalled");
      tx_stall[PH] = 0;
      tx_logging = 0;
      request_jobs[PH].delete();
      resync(when);
      return;
    end
    request_jobs[PH].delete();
    ep = in_req_ep[PH];
    ahead = taken_on[PH][ep];
    taken_before = requests_taken[PH];
    $display("%0.1f ns: ph request on IN %0d held back by in_req_ready after %0d requests, %0d of them on IN %0d",
             $realtime, ep, taken_on[PH][2] + taken_on[PH][3], ahead, ep);
    if (!offer_ready[PH] || !in_ready[PH][ep])
      report($sformatf("bench: the held-back request on ph IN %0d was not offered with its in_ready bit at 1", ep));

    // switch while it waits, and let phone TX go once the side has closed
    note("map switch with a phone request waiting on in_req_ready");
    loaded = 0;
    fork
      begin
        load_map(1 - model.active_map);
        loaded = 1;
      end
    join_none
    waited = 0;
    while (!(model.switching && in_ready[PH][2] == 0 && in_ready[PH][3] == 0) && waited < 2000) begin
      @(negedge link_clk);
      waited++;
    end
    if (waited >= 2000)
      report("bench: ph in_ready[2] and [3] never fell at the switch");

    // in_req_ready is 1 for the held request's transfer alone, in one of
    // the first two cycles after the close edge, and then held at 0
    reopened = 0;
    for (int k = 0; k < 20; k++) begin
      @(negedge link_clk);
      if (in_req_ready[PH] && k > 0)
        reopened++;
    end
    if (reopened > 0)
      report($sformatf("ph in_req_ready is 1 in %0d cycles from the third cycle after the close edge on, while the switch holds requests",
                       reopened));
    tx_stall[PH] = 0;
    waited = 0;
    while (!loaded && waited < 8000) begin
      @(posedge link_clk);
      waited++;
    end
    if (!loaded)
      fail_now("MAP_SELECT not answered after phone TX was released");
    wait_idle(8000);
    if (requests_taken[PH] == taken_before)
      report($sformatf("ph IN %0d: the request held back by in_req_ready was never taken", ep));
    else if (!slot_taken[PH])
      report($sformatf("ph IN %0d: the request held back by in_req_ready was taken %0d link cycles after the close of the switch, on a count of 0, instead of at the close edge",
                       ep, request_cycle[PH] - taken_fall[PH]));
    else
      $display("ph IN %0d: the held request was taken at the close, its transfer %0d cycles after its in_ready bit was seen at 0",
               ep, request_cycle[PH] - taken_fall[PH]);

    // one packet for each request taken, the held one included
    for (int e = 2; e <= 3; e++) begin
      packet_c got [$] = tx_log[PH][e];
      if (e == ep)
        expected = ahead + 1;
      else
        expected = taken_on[PH][e];
      if (e == ep && got.size() == ahead)
        report($sformatf("ph IN %0d: the request offered in cycle %0d with in_ready 1 and held back by in_req_ready until the switch got no packet, expected packet %0d of pipe %0d under the old map (%0d bytes)",
                         e, offer_cycle[PH], ahead + 1, e + 3, sent[e - 2][ahead].data.size()));
      else if (got.size() != expected)
        report($sformatf("ph IN %0d sent %0d packets %s, expected %0d", e, got.size(), when, expected));
      foreach (got[k])
        if (k < sent[e - 2].size() && !same_data(got[k].data, sent[e - 2][k].data))
          report($sformatf("ph IN %0d: packet %0d %s is %0d bytes, expected packet %0d of pipe %0d (%0d bytes)",
                           e, k + 1, when, got[k].data.size(), k + 1, e + 3, sent[e - 2][k].data.size()));
      if (in_ready[PH][e])
        report($sformatf("ph in_ready[%0d] is 1 %s, on an empty pipe of the new map", e, when));
    end

    // the new pipes of IN 2 and IN 3 send only their own packets
    for (int i = 0; i < 2; i++) begin
      tx_log[PH][2 + i].delete();
      fresh[i] = make_job(4 + i, 60 + i);
      rx_jobs[HU].push_back(fresh[i]);
      request_jobs[PH].push_back(2 + i);
    end
    wait_until_sent(HU, 4000);
    wait_idle(4000);
    for (int i = 0; i < 2; i++)
      if (tx_log[PH][2 + i].size() != 1 || !same_data(tx_log[PH][2 + i][0].data, fresh[i].data))
        report($sformatf("ph IN %0d sent %0d packets for one request under the new map, expected the new %0d-byte packet of pipe %0d",
                         2 + i, tx_log[PH][2 + i].size(), fresh[i].data.size(), 8 + i));
    tx_logging = 0;
    resync(when);
    expect_free_pages(256, when);
  endtask

  // MAP_SELECT WITHOUT WAITING
  // Used where a reset may come before the answer.
  function automatic void select_map_now(int map);
    command_t list [$];
    rx_job_c job;
    list.push_back(command(OP_WRITE_REG, REG_MAP_SELECT, map));
    job = command_job(list);
    job.ep = CFG_EP;
    model.strict = 0;
    rx_jobs[HU].push_front(job);
    request_jobs[HU].push_back(CFG_EP);
  endfunction

  // OFFERS AFTER THE CLOSE
  // A 1024-byte packet of the old map waits on phone TX with tx_ready at 0,
  // which holds the switch in its drain for as long as the stall lasts. Each
  // side forces 4-byte packets on OUT 1 from the given offset after its
  // close edge up to offset 40, one every fourth cycle, as the RX driver
  // spaces packets. None may take a credit or reach the other side, and the
  // MAP_SELECT answer must wait for the stall.
  bit late_hit [2][41];

  task automatic late_offer_switch(int first);
    string when = $sformatf("after a switch with packets forced from %0d link cycles after the close", first);
    rx_job_c offered [2][$];
    logic [31:0] value;
    map_entry_t entry;
    int waited;
    bit loaded;
    wait_idle(4000);
    send(HU, 1, 1024);
    wait_idle(4000);
    tx_stall[PH] = 100;
    request_jobs[PH].push_back(1);
    wait_link(200);
    for (int s = 0; s < 2; s++) begin
      close_open_out[s] = out_ready[s] & (s == HU ? 16'h7FFF : 16'hFFFF);
      close_open_in[s] = in_ready[s];
      close_cycle[s] = -1;
      close_leaks[s] = 0;
      late_offset[s].delete();
      late_ready[s].delete();
      if (!out_ready[s][1])
        report($sformatf("bench: %s out_ready[1] is 0 before the switch", side_name(s)));
      for (int k = first; k <= 40; k += 4) begin
        rx_job_c job = make_job(1, 4);
        job.force_start = 1;
        offered[s].push_back(job);
        close_jobs[s].push_back(job);
        close_offsets[s].push_back(k);
      end
      for (int e = 0; e < 16; e++)
        tx_log[s][e].delete();
    end
    tx_logging = 1;
    close_watch = 1;
    loaded = 0;
    fork
      begin
        load_map(1 - model.active_map);
        loaded = 1;
      end
    join_none

    // the stall lasts until both sides have had every offer
    waited = 0;
    while (!(close_cycle[PH] >= 0 && close_cycle[HU] >= 0 && link_cycle > close_cycle[PH] + 60 &&
             link_cycle > close_cycle[HU] + 60) && waited < 2000) begin
      @(posedge link_clk);
      waited++;
    end
    close_watch = 0;
    for (int s = 0; s < 2; s++)
      if (close_cycle[s] < 0) begin
        report($sformatf("bench: %s never closed in the switch with packets forced after the close", side_name(s)));
        close_jobs[s].delete();
        close_offsets[s].delete();
      end
    if (loaded)
      report("MAP_SELECT answered while a 1024-byte packet of the old map was stalled on phone TX");
    tx_stall[PH] = 0;
    waited = 0;
    while (!loaded && waited < 6000) begin
      @(posedge link_clk);
      waited++;
    end
    if (!loaded)
      fail_now("MAP_SELECT not answered after phone TX was released");
    wait_idle(4000);

    for (int s = 0; s < 2; s++) begin
      int pipe = s == PH ? 0 : 4;
      if (close_leaks[s] > 0)
        report($sformatf("%s: a ready bit other than head OUT 15 was 1 in %0d link cycles between the close edge and the end of the TX stall that held the switch",
                         side_name(s), close_leaks[s]));
      foreach (late_offset[s][i]) begin
        if (late_ready[s][i])
          report($sformatf("%s OUT 1: first word taken %0d link cycles after the close edge with out_ready[1] at 1", side_name(s), late_offset[s][i]));
        if (late_offset[s][i] >= 1 && late_offset[s][i] <= 40)
          late_hit[s][late_offset[s][i]] = 1;
      end
      if (late_offset[s].size() != offered[s].size())
        report($sformatf("bench: %0d of the %0d packets forced on %s OUT 1 were taken before the release", late_offset[s].size(),
                         offered[s].size(), side_name(s)));

      // none reaches the other side, and the new map has every credit
      foreach (tx_log[1 - s][1][k])
        foreach (offered[s][i])
          if (same_data(tx_log[1 - s][1][k].data, offered[s][i].data))
            report($sformatf("%s IN 1 sent the %s OUT 1 packet forced %0d link cycles after the close", side_name(1 - s), side_name(s),
                             first + 4 * i));
      void'(model.lookup(s, OUT, 1, entry));
      read_status_loose(pipe, value);
      if (value[4:0] != 5'(int'(entry.burst) + 1) || value[12:8] != 0)
        report($sformatf("pipe %0d has %0d credits and %0d queued packets %s, expected %0d and 0", pipe, value[4:0], value[12:8],
                         when, int'(entry.burst) + 1));
    end
    tx_logging = 0;
    resync(when, 1);
  endtask

  // OLD PACKET ON TX AFTER THE LOAD
  // A 48-byte packet of pipe 4 fits in phone TX's adapter, so with tx_ready
  // held at 0 the switch ends while the packet still waits on the stream.
  // Its credit came back before the load and must not be added to the new
  // map's burst + 1.
  task automatic stalled_answer_switch();
    string when = "after a switch with a packet of the old map still on phone TX";
    rx_job_c job;
    logic [31:0] value;
    map_entry_t entry;
    int waited;
    bit loaded;
    wait_idle(4000);
    job = make_job(1, 48);
    rx_jobs[HU].push_back(job);
    wait_idle(4000);
    for (int e = 0; e < 16; e++)
      tx_log[PH][e].delete();
    tx_logging = 1;
    tx_stall[PH] = 100;
    request_jobs[PH].push_back(1);
    wait_link(100);
    note("map switch with a packet of the old map held on phone TX");
    loaded = 0;
    fork
      begin
        load_map(1 - model.active_map);
        loaded = 1;
      end
    join_none
    waited = 0;
    while (!loaded && waited < 3000) begin
      @(posedge link_clk);
      waited++;
    end
    void'(model.lookup(HU, OUT, 1, entry));
    if (!loaded)
      report("MAP_SELECT not answered within 3000 link cycles while a 48-byte packet of the old map, which fits in the adapter, waited on phone TX");
    else begin
      if (!tx_valid[PH] || mon_tx_active[PH])
        report("bench: the old packet was no longer waiting on phone TX when the switch ended");
      wait_link(100);
      read_status_loose(4, value);
      if (value[4:0] != 5'(int'(entry.burst) + 1))
        report($sformatf("pipe 4 has %0d credits after the load with its old packet still on phone TX, expected %0d", value[4:0],
                         int'(entry.burst) + 1));
    end
    tx_stall[PH] = 0;
    waited = 0;
    while (!loaded && waited < 6000) begin
      @(posedge link_clk);
      waited++;
    end
    if (!loaded)
      fail_now("MAP_SELECT not answered after phone TX was released");
    wait_idle(4000);
    if (tx_log[PH][1].size() != 1 || !same_data(tx_log[PH][1][0].data, job.data))
      report($sformatf("ph IN 1 sent %0d packets %s, expected the 48-byte packet of the old map", tx_log[PH][1].size(), when));
    read_status_loose(4, value);
    if (value[4:0] != 5'(int'(entry.burst) + 1))
      report($sformatf("pipe 4 has %0d credits once the old packet has left phone TX, expected %0d, so its credit reached the new map",
                       value[4:0], int'(entry.burst) + 1));
    tx_logging = 0;
    resync(when, 1);
    credit_sweep(when, 16, 0, 32'h10);
  endtask

  // ERDY STALL AT A SWITCH
  // NRDY on every mapped IN endpoint with nothing queued leaves ERDYs for the
  // flush, and erdy_ready is held at 0 on both sides. The switch must end
  // with them still waiting.
  task automatic erdy_stall_switch();
    int marked [$];
    int waited;
    bit loaded;
    bit waiting;
    wait_idle(4000);
    erdy_stall[PH] = 100;
    erdy_stall[HU] = 100;
    for (int s = 0; s < 2; s++)
      for (int e = 0; e < 16; e++) begin
        map_entry_t entry;
        if (model.lookup(s, IN, e, entry) && entry.kind != KIND_ISO && !in_ready[s][e]) begin
          nrdy_jobs[s].push_back(16 + e);
          marked.push_back(16 * s + e);
        end
      end
    wait_link(50);
    note("map switch with erdy_ready held at 0");
    loaded = 0;
    fork
      begin
        load_map(1 - model.active_map);
        loaded = 1;
      end
    join_none
    waited = 0;
    waiting = 0;
    while (!loaded && waited < 3000) begin
      @(posedge link_clk);
      waited++;
      waiting |= erdy_valid[PH] || erdy_valid[HU];
    end
    if (!loaded)
      report("MAP_SELECT not answered within 3000 link cycles with erdy_ready held at 0 on both sides");
    else
      $display("%0.1f ns: MAP_SELECT answered %0d link cycles after the write with erdy_ready held at 0", $realtime, waited);
    if (!waiting)
      report("bench: no ERDY waited on erdy_ready during the switch");
    erdy_stall[PH] = 0;
    erdy_stall[HU] = 0;
    while (!loaded && waited < 8000) begin
      @(posedge link_clk);
      waited++;
    end
    if (!loaded)
      fail_now("MAP_SELECT not answered after erdy_ready was released");
    // the new map marks its own ERDYs on these endpoints, which wait for a packet
    waited = 0;
    foreach (marked[i])
      while (model.due[marked[i] / 16][IN][marked[i] % 16] && waited < 400) begin
        @(posedge link_clk);
        waited++;
      end
    if (waited >= 400)
      report("an ERDY of the old map was not issued after erdy_ready was released");
    wait_mapped_erdy("after a switch under an ERDY stall");
    wait_idle(4000);
  endtask

  // HELD REQUEST AT A CORE RESET OR THE TEST LOCK
  // As in waiting_request_switch, a phone request is held at the close while
  // phone TX is stalled, which also keeps the switch in its drain. A core
  // reset, or the test lock with the core reset that ends it, empties the
  // holding slot, so the request is never answered, before or after the
  // restart.
  task automatic held_request_reset(bit lock);
    string when = lock ? "after the test lock during a switch with a request held at the close" :
                         "after a core reset during a switch with a request held at the close";
    rx_job_c sent [2][$];
    rx_job_c fresh [2];
    logic [18:0] status;
    real started;
    int cycles;
    int waited;
    int ep;
    int ahead;
    int taken_before;
    waiting_plan(0);
    write_map(1 - model.active_map);
    load_map(1 - model.active_map);
    wait_out_ready(400);
    waiting_plan(1);
    write_map(1 - model.active_map);
    wait_idle(4000);

    tx_stall[PH] = 100;
    for (int k = 0; k < 16; k++)
      for (int i = 0; i < 2; i++) begin
        rx_job_c job = make_job(2 + i, 49 + k);
        sent[i].push_back(job);
        rx_jobs[HU].push_back(job);
      end
    wait_until_sent(HU, 4000);
    wait_link(100);
    for (int e = 0; e < 16; e++) begin
      taken_on[PH][e] = 0;
      tx_log[PH][e].delete();
    end
    tx_logging = 1;
    for (int k = 0; k < 16; k++) begin
      request_jobs[PH].push_back(2);
      request_jobs[PH].push_back(3);
    end
    waited = 0;
    for (int calm = 0; calm < 40 && waited < 4000; waited++) begin
      @(posedge link_clk);
      calm = in_req_valid[PH] && !in_req_ready[PH] ? calm + 1 : 0;
    end
    request_jobs[PH].delete();
    if (waited >= 4000) begin
      report("bench: in_req_ready never held a phone request back with phone TX stalled");
      tx_stall[PH] = 0;
      tx_logging = 0;
      resync(when);
      return;
    end
    ep = in_req_ep[PH];
    ahead = taken_on[PH][ep];
    taken_before = requests_taken[PH];

    note(lock ? "map switch with a phone request held at the close, then the test lock" :
                "map switch with a phone request held at the close, then a core reset");
    select_map_now(1 - model.active_map);
    waited = 0;
    while (!(model.switching && in_ready[PH][2] == 0 && in_ready[PH][3] == 0) && waited < 2000) begin
      @(negedge link_clk);
      waited++;
    end
    wait_link(40);
    if (requests_taken[PH] == taken_before || !slot_taken[PH])
      report($sformatf("bench: the request on ph IN %0d was not taken into the holding slot at the close", ep));

    if (lock) begin
      mbist_start(started, 4'h3);
      tx_stall[PH] = 0;
      wait_link(100);
      lock_expected = 1;
      mbist_poll(20000, started, status, cycles);
      wait_link(200);
      mbist_close();
    end else begin
      pulse_reset(1, 20, 0);
      tx_stall[PH] = 0;
    end
    wait_link(100);
    if (tx_log[PH][ep].size() > ahead)
      report($sformatf("ph IN %0d sent %0d packets %s, at most the %0d asked for ahead of the held request", ep,
                       tx_log[PH][ep].size(), when, ahead));

    // after the restart nothing answers the held request
    wait_open(4000);
    start_block();
    for (int i = 0; i < 2; i++) begin
      fresh[i] = make_job(4 + i, 60 + i);
      rx_jobs[HU].push_back(fresh[i]);
    end
    wait_until_sent(HU, 4000);
    wait_link(300);
    for (int i = 0; i < 2; i++)
      if (!in_ready[PH][2 + i])
        report($sformatf("ph in_ready[%0d] is 0 %s with one packet queued and no request made since the restart", 2 + i, when));
    for (int e = 0; e < 16; e++)
      foreach (tx_log[PH][e][k])
        if (same_data(tx_log[PH][e][k].data, sent[ep - 2][ahead].data))
          report($sformatf("ph IN %0d sent the packet of the request held at the close %s", e, when));
    for (int i = 0; i < 2; i++)
      request_jobs[PH].push_back(2 + i);
    wait_idle(4000);
    tx_logging = 0;
    resync(when);
    expect_free_pages(256, when);
  endtask

  int  request_delay;
  bit  request_offered;
  bit  request_done;

  task automatic test_switch();
    int delays [$] = '{0, 2, 4, 6, 8, 10, 12, 16, 20, 28, 40, 60};
    command_t list [$];
    int base;
    int answered;
    int waited;
    switch_plan(1);
    start_block();
    switch_plan(0);
    write_map(0);
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    request_mask[PH] = 16'h0002;
    request_mask[HU] = 16'h0002;
    wait_idle(2000);

    // a 1024-byte packet waits on phone IN 2 and five 64-byte packets on
    // phone IN 4 when the switch comes
    send(HU, 3, 1024);
    for (int k = 0; k < 5; k++)
      send(HU, 4, 64);
    wait_idle(4000);
    if (!in_ready[PH][2] || !in_ready[PH][4])
      report("bench: packets not queued on phone IN 2 and IN 4 before the switch");
    expect_free_pages(243, "with six packets queued");
    write_register(REG_DROPPED, 0);
    note("map switch with packets queued");
    load_map(0);
    if (in_ready[PH][2])
      report("ph in_ready[2] still 1 after IN 2 moved to an empty pipe");
    if (in_ready[PH][4])
      report("ph in_ready[4] still 1 after a switch that should have dropped its queued packets");
    wait_mapped_erdy("after a map switch");
    wait_idle(4000);
    expect_free_pages(256, "after a switch dropped six queued packets");
    check_dropped("after a switch dropped six queued packets", 1);
    list = '{command(OP_READ_REG, REG_PIPE_STATUS + 3), command(OP_READ_REG, REG_PIPE_STATUS + 5),
             command(OP_READ_REG, REG_PIPE_STATUS + 7), command(OP_READ_REG, REG_PIPE_STATUS + 0)};
    configure(list, 1);

    // head OUT 4 now has two credits of 1024 bytes, not sixteen of 64
    base = rx_done[HU];
    for (int k = 0; k < 3; k++)
      send(HU, 4, 1024);
    wait_link(800);
    if (rx_done[HU] - base != 2)
      report($sformatf("head OUT 4 took %0d packets of 1024 bytes after the switch, its new burst allows 2", rx_done[HU] - base));
    if (out_ready[HU][4])
      report("hu out_ready[4] is 1 with both credits of the new map taken");
    request_mask[PH][4] = 1;
    drain(6000);
    request_mask[PH][4] = 0;

    // a phone request on IN 2 raised near the switch: it is taken and, if it
    // took the count, answered with the old packet
    answered = 0;
    foreach (delays[i]) begin
      load_map(1);
      wait_out_ready(400);
      wait_idle(2000);
      send(HU, 3, 1024);
      wait_idle(4000);
      base = tx_done[PH];
      request_delay = delays[i];
      request_offered = 0;
      request_done = 0;
      fork
        begin
          wait_link(request_delay);
          if (in_ready[PH][2]) begin
            request_jobs[PH].push_back(16 + 2);
            request_offered = 1;
          end
          request_done = 1;
        end
      join_none
      load_map(0);
      waited = 0;
      while (!request_done && waited < 200) begin
        @(posedge link_clk);
        waited++;
      end
      wait_idle(4000);
      answered += tx_done[PH] - base;
      if (in_ready[PH][2])
        report("ph in_ready[2] is 1 after the switch to the empty pipe");
      expect_free_pages(256, $sformatf("after a switch with a phone request %0d cycles after MAP_SELECT", delays[i]));
    end
    $display("phone requests near the switch: %0d of %0d answered with the old packet", answered, delays.size());

    // a switch under traffic on the pipes that both maps keep
    load_map(1);
    wait_out_ready(400);
    request_mask[PH] = 16'hFFFF;
    request_mask[HU] = 16'h7FFF;
    for (int k = 0; k < 12; k++) begin
      send(PH, 1, $urandom_range(1024, 1));
      send(HU, 1, $urandom_range(1024, 1));
    end
    waited = 0;
    while (!(mon_rx_active[PH] && rx_word[PH] > 8 && mon_rx_active[HU] && rx_word[HU] > 8 && rx_ep[HU] != CFG_EP) && waited < 20000) begin
      @(posedge link_clk);
      waited++;
    end
    note("map switch under traffic");
    load_map(0);
    resync("after a switch under traffic");
    credit_sweep("after a switch under traffic");

    // offers in the last cycle before each ready bit falls, in the first
    // after it, and around both
    request_auto[PH] = 0;
    request_auto[HU] = 0;
    note("map switches with offers at the ready fall");
    fall_switch(0, 0);
    for (int step = -3; step <= 2; step++)
      fall_switch(step, 1);
    for (int k = 0; k < 4; k++)
      if (!fall_hit_last[k] || !fall_hit_first[k])
        report($sformatf("bench: the sweep on %s missed the last cycle before the fall or the first after it", fall_name(k)));

    // a packet paused across the switch, and a request held back at it
    paused_packet_switch();
    waiting_request_switch();

    // packets forced after the close, whose offsets must cover 1 to 40
    note("map switches with packets forced after the close");
    for (int first = 1; first <= 4; first++)
      late_offer_switch(first);
    for (int s = 0; s < 2; s++)
      for (int k = 1; k <= 40; k++)
        if (!late_hit[s][k])
          report($sformatf("bench: no packet forced on %s OUT 1 was taken %0d link cycles after the close", side_name(s), k));
    credit_sweep("after the switches with packets forced after the close", 16, 0, 32'h11);

    // an old packet on TX after the load, an ERDY stall, and resets of a held request
    stalled_answer_switch();
    erdy_stall_switch();
    held_request_reset(0);
    held_request_reset(1);
    final_checks();
  endtask

  // PAGE BUDGET
  // Pipes 0, 5, 2, 7 and 1 take 32 + 32 + 128 + 56 + 8 = 256 pages.
  function automatic void budget_plan();
    clear_plan();
    route(PH, 1, 0, 1, 1024, 3);
    route(HU, 2, 5, 2, 1024, 3);
    route(PH, 3, 2, 3, 1024, 15);
    route(HU, 4, 7, 4, 1024, 6);
    route(PH, 5, 1, 5, 200, 3);
  endfunction

  task automatic wait_sent(int limit);
    wait_until_sent(PH, limit);
    wait_until_sent(HU, limit);
    wait_link(100);
  endtask

  task automatic test_budget();
    rx_job_c job;
    logic [31:0] value;
    budget_plan();
    start_block();
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    request_mask[PH] = 0;
    request_mask[HU] = 0;
    wait_idle(2000);

    // one page over the budget is refused and nothing changes
    route(PH, 6, 3, 6, 128, 0);
    write_map(0);
    send(PH, 1, 500);
    send(PH, 1, 500);
    wait_sent(4000);
    note("MAP_SELECT of a map of 257 pages");
    write_register(REG_MAP_SELECT, 0);
    if (answer_words.size() != 3 || answer_words[0][23:16] != 8'd4)
      report("MAP_SELECT of a map of 257 pages not refused with status 4");
    read_register(REG_MAP_SELECT, value);
    wait_link(200);
    if (!in_ready[HU][1])
      report("hu in_ready[1] fell after a refused MAP_SELECT");
    expect_free_pages(248, "after a refused MAP_SELECT");
    request_mask[PH] = 16'hFFFF;
    request_mask[HU] = 16'h7FFF;
    drain(6000);

    // entries of head OUT 15 and invalid entries take no part in the budget
    budget_plan();
    plan[HU][OUT * 16 + CFG_EP] = make_entry(9, KIND_BULK, 1024, 15, 0);
    plan[PH][OUT * 16 + 9] = make_entry(10, KIND_BULK, 1024, 15, 0);
    plan[PH][OUT * 16 + 9].valid = 0;
    write_map(0);
    write_register(REG_MAP_SELECT, 0);
    if (answer_words.size() != 3 || answer_words[0][23:16] != 8'd0)
      report("MAP_SELECT of a map of 256 pages with a head OUT 15 entry not taken");
    live_hold = 300;
    wait_out_ready(400);
    request_mask[PH] = 0;
    request_mask[HU] = 0;
    wait_idle(2000);

    // every pipe full but for one credit on pipes 0, 5, 7 and 1
    for (int k = 0; k < 16; k++)
      send(PH, 3, 1024);
    for (int k = 0; k < 3; k++) begin
      send(PH, 1, 1024);
      send(HU, 2, 1024);
      send(PH, 5, 200);
    end
    for (int k = 0; k < 6; k++)
      send(HU, 4, 1024);
    wait_sent(20000);
    expect_free_pages(26, "with all but four credits taken");

    // maximum-size packets start on both RX streams in one cycle
    send(PH, 1, 1024);
    send(HU, 2, 1024);
    wait_rx_words(PH, 1, 200);
    if (!mon_rx_active[HU] || rx_start_cycle[PH] != rx_start_cycle[HU])
      report("bench: the two maximum-size packets did not start together");
    wait_sent(4000);
    expect_free_pages(10, "after two maximum-size packets at once");

    // a packet over max_packet beside the last credit of pipe 7
    write_register(REG_DROPPED, 0);
    job = make_job(5, 1024);
    rx_jobs[PH].push_back(job);
    send(HU, 4, 1024);
    wait_sent(4000);
    expect_free_pages(2, "after an over-long packet was dropped beside a full one");
    read_register(REG_DROPPED, value);
    if (value != 1)
      report($sformatf("DROPPED reads %0d after one over-long packet, expected 1", value));
    if (!out_ready[PH][5])
      report("ph out_ready[5] is 0 after its over-long packet was dropped");
    send(PH, 5, 200);
    wait_sent(4000);
    expect_free_pages(0, "with every credit taken");
    request_mask[PH] = 16'hFFFF;
    request_mask[HU] = 16'h7FFF;
    drain(40000);
    expect_free_pages(256, "after the full budget drained");
    mapped_traffic(24);
    final_checks();
  endtask

  // ECC AND DROPS
  task automatic test_ecc_drops();
    command_t list [$];
    rx_job_c job;
    logic [31:0] value;
    int base;
    standard_plan();
    plan[PH][OUT * 16 + 3] = make_entry(2, KIND_BULK, 64, 3, 0);
    plan[HU][IN * 16 + 3] = make_entry(2, KIND_BULK, 64, 3, 0);
    start_block();
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    wait_idle(2000);

    check_free_pages("after the start");

    // single-bit error, corrected
    list = '{command(OP_WRITE_REG, REG_ECC_INJECT, 1), command(OP_READ_REG, REG_ECC_INJECT)};
    configure(list, 1);
    send(PH, 1, 64);
    wait_idle(4000);
    list = '{command(OP_READ_REG, REG_ECC_INJECT), command(OP_READ_REG, REG_ECC_CORRECTED), command(OP_READ_REG, REG_ECC_UNCORRECTED)};
    configure(list, 1);

    check_free_pages("after a corrected packet");

    // double-bit error, passed on with tx_abort
    write_register(REG_ECC_INJECT, 2);
    send(HU, 2, 300);
    wait_idle(4000);
    configure(list, 1);
    check_free_pages("after an uncorrectable packet");

    // a zero-length packet writes no line, so the next packet takes the error
    write_register(REG_ECC_INJECT, 1);
    send(PH, 4, 0);
    send(PH, 4, 20);
    wait_idle(4000);

    // single errors in packets of every start bank
    for (int k = 0; k < 6; k++) begin
      write_register(REG_ECC_INJECT, 1);
      send(k % 2, 1 + k % 4, 16 + 16 * k);
      wait_idle(4000);
    end
    write_register(REG_ECC_INJECT, 2);
    send(PH, 2, 1024);
    wait_idle(6000);
    configure(list, 1);
    list = '{command(OP_WRITE_REG, REG_ECC_CORRECTED, 0), command(OP_WRITE_REG, REG_ECC_UNCORRECTED, 0),
             command(OP_READ_REG, REG_ECC_CORRECTED), command(OP_READ_REG, REG_ECC_UNCORRECTED)};
    configure(list, 1);

    // drops: abort, over-long, no credit, unmapped
    write_register(REG_DROPPED, 0);
    job = make_job(1, 100);
    job.abort = 1;
    rx_jobs[PH].push_back(job);
    job = make_job(2, 3);
    job.abort = 1;
    rx_jobs[HU].push_back(job);
    job = make_job(2, 0);
    job.abort = 1;
    rx_jobs[PH].push_back(job);
    check_free_pages("after aborted packets");
    send(PH, 3, 65);
    check_free_pages("after a packet one byte over max_packet");
    send(PH, 3, 64);
    send(PH, 3, 1024);
    check_free_pages("after a packet of 1024 bytes on a 64-byte endpoint");
    request_mask[HU][4] = 0;
    for (int k = 0; k < 4; k++)
      send(PH, 4, 32);
    wait_until_sent(PH, 4000);
    wait_link(60);
    job = make_job(4, 40);
    job.force_start = 1;
    rx_jobs[PH].push_back(job);
    job = make_job(9, 40);
    job.force_start = 1;
    rx_jobs[PH].push_back(job);
    job = make_job(12, 8);
    job.force_start = 1;
    rx_jobs[HU].push_back(job);

    // a first word inside an open packet ends that packet as cut
    job = make_job(1, 100);
    job.stop_after = 10;
    rx_jobs[HU].push_back(job);
    send(HU, 1, 40);
    wait_until_sent(PH, 4000);
    wait_until_sent(HU, 4000);
    wait_link(60);
    if (out_ready[PH][4])
      report("phone OUT 4 ready with its pipe full");
    request_mask[HU][4] = 1;
    wait_idle(6000);
    // a request on an empty endpoint is taken and answered by nothing
    base = tx_started[HU] + ending_words[HU];
    request_jobs[HU].push_back(16 + 2);
    wait_idle(4000);
    if (tx_started[HU] + ending_words[HU] != base)
      report("hu TX: a request on an empty endpoint was answered");

    if (model.dropped != 9)
      report($sformatf("bench: %0d drops counted by the model, 9 sent", model.dropped));
    read_register(REG_DROPPED, value);
    list = '{command(OP_WRITE_REG, REG_DROPPED, 0), command(OP_READ_REG, REG_DROPPED)};
    configure(list, 1);
    final_checks();
  endtask

  // ISOCHRONOUS MISSED INTERVALS
  // Intervals are taken to run from the core reset. The count starts at the
  // second core edge after core_rst_n rises, and an interval of N cycles ends
  // N, 2N and so on edges after that one.
  function automatic longint interval_start();
    return core_release_edge + 2;
  endfunction

  function automatic int interval_phase();
    return int'((core_edges - interval_start()) % 1024);
  endfunction

  task automatic wait_interval_phase(int offset);
    while (interval_phase() < offset || interval_phase() >= offset + 16)
      @(posedge core_clk);
  endtask

  // The core sees a packet end a few cycles away from the edge at which the
  // bench sees its last word, so an end this close to an interval end may
  // count on either side of it.
  localparam int FINISH_MARGIN = 16;

  // Interval ends in (from_edge, to_edge] in which no packet of the pipe
  // finished cleanly. For the upper count a packet end near an interval end
  // serves neither interval, for the lower count both.
  function automatic int missed_between(int pipe, int interval, longint from_edge, longint to_edge, bit upper);
    longint length = longint'(1024) << interval;
    longint start = interval_start();
    longint margin = upper ? -FINISH_MARGIN : FINISH_MARGIN;
    int count = 0;
    for (longint boundary = start + ((from_edge - start) / length + 1) * length; boundary <= to_edge; boundary += length) begin
      bit served = 0;
      foreach (iso_finish[pipe][k])
        if (iso_finish[pipe][k] > boundary - length - margin && iso_finish[pipe][k] <= boundary + margin)
          served = 1;
      if (!served)
        count++;
    end
    return count;
  endfunction

  function automatic int iso_interval(int pipe);
    int side;
    int ep;
    map_entry_t entry;
    if (model.pipe_endpoint(pipe, OUT, side, ep, entry) && entry.kind == KIND_ISO)
      return int'(entry.interval);
    return -1;
  endfunction

  // COUNT TRACKING
  // A count is known from its last read, or from 0 at the load that first
  // made the pipe isochronous. A load that keeps the pipe isochronous splits
  // the window, and the old interval applies up to the load. Loads wait for
  // an interval phase of 60, so no interval ends inside one.
  localparam int COUNT_NONE = 0, COUNT_KNOWN = 1, COUNT_LOST = 2;
  int         missed_state [PIPE_SLOTS];
  int         missed_interval [PIPE_SLOTS];
  int         missed_base [PIPE_SLOTS];
  longint     window_early [PIPE_SLOTS];      // the window opened between these edges
  longint     window_late [PIPE_SLOTS];
  int         carried_interval [PIPE_SLOTS];  // interval before a load in the window, or -1
  longint     carried_early [PIPE_SLOTS];
  longint     carried_late [PIPE_SLOTS];

  function automatic void clear_tracking();
    for (int p = 0; p < PIPE_SLOTS; p++) begin
      missed_state[p] = COUNT_NONE;
      carried_interval[p] = -1;
    end
  endfunction

  function automatic void track_load();
    longint start = interval_start();
    if ((load_late - start) / 1024 != (load_early - start) / 1024)
      report("bench: an interval ended during a map load");
    for (int p = 0; p < PIPE_SLOTS; p++) begin
      int interval = iso_interval(p);
      if (interval < 0) begin
        if (missed_state[p] == COUNT_KNOWN)
          missed_state[p] = COUNT_LOST;
        continue;
      end
      if (missed_state[p] == COUNT_NONE) begin
        missed_state[p] = COUNT_KNOWN;
        missed_base[p] = 0;
        window_early[p] = load_early;
        window_late[p] = load_late;
      end else if (missed_state[p] == COUNT_KNOWN) begin
        if (carried_interval[p] >= 0)
          report($sformatf("bench: pipe %0d saw two map loads without a read", p));
        carried_interval[p] = missed_interval[p];
        carried_early[p] = window_early[p];
        carried_late[p] = window_late[p];
        window_early[p] = load_early;
        window_late[p] = load_late;
      end
      missed_interval[p] = interval;
    end
  endfunction

  logic [7:0] missed_read [PIPE_SLOTS];
  longint     missed_from [PIPE_SLOTS];
  longint     missed_to [PIPE_SLOTS];

  // Each value is taken at some edge between the start of the command
  // packet and the end of its answer, and a group of reads that could
  // straddle an interval end waits for the next one.
  task automatic read_missed(int pipes [$], string when);
    for (int first = 0; first < pipes.size(); first += 4) begin
      command_t list [$];
      longint from_edge;
      if (interval_phase() > 700)
        wait_interval_phase(60);
      from_edge = core_edges;
      for (int k = first; k < first + 4 && k < pipes.size(); k++)
        list.push_back(command(OP_READ_REG, REG_PIPE_STATUS + pipes[k]));
      configure(list, 1);
      for (int k = first; k < first + 4 && k < pipes.size(); k++) begin
        missed_read[pipes[k]] = answer_words[3 * (k - first) + 1][23:16];
        missed_from[pipes[k]] = from_edge;
        missed_to[pipes[k]] = core_edges;
      end
    end

    foreach (pipes[k]) begin
      int p = pipes[k];
      if (missed_state[p] == COUNT_KNOWN) begin
        int least = missed_base[p];
        int most = missed_base[p];
        if (carried_interval[p] >= 0) begin
          least += missed_between(p, carried_interval[p], carried_late[p], window_early[p], 0);
          most += missed_between(p, carried_interval[p], carried_early[p], window_late[p], 1);
        end
        least += missed_between(p, missed_interval[p], window_late[p], missed_from[p], 0);
        most += missed_between(p, missed_interval[p], window_early[p], missed_to[p], 1);
        if (least > 255)
          least = 255;
        if (most > 255)
          most = 255;
        if (trace_on)
          $display("pipe %0d: missed %0d %s, expected %0d to %0d", p, missed_read[p], when, least, most);
        if (missed_read[p] < least || missed_read[p] > most)
          report($sformatf("pipe %0d: missed count %0d %s, expected %0d%s", p, missed_read[p], when,
                           least, most != least ? $sformatf(" to %0d", most) : ""));
      end
      missed_base[p] = missed_read[p];
      window_early[p] = missed_from[p];
      window_late[p] = missed_to[p];
      carried_interval[p] = -1;
    end
  endtask

  // Every pipe of a wide layout is isochronous, pipes 3, 7 and so on with
  // intervals of 2048 cycles. Over four intervals of 1024 cycles each pipe
  // is served in a set of them that differs in size from the set it misses,
  // so a count of the served intervals in place of the missed ones shows.
  function automatic bit served_in(int pipe, int round);
    if (pipe % 4 == 3)
      return pipe % 8 == 3 && (round == 0 || round == 2);
    case (pipe % 3)
      0: return round == 1;
      1: return round != 2;
      default: return 0;
    endcase
  endfunction

  // A pipe that was isochronous under the old map keeps its count over the
  // load, and one that was never isochronous starts at 0.
  task automatic missed_sweep(int layout);
    int pipes [$];
    longint rounds_start;
    int map = 1 - model.active_map;
    wide_plan(layout, 1);
    write_map(map);
    note($sformatf("map switch to isochronous layout %0d", layout));
    load_map(map);
    track_load();
    wait_out_ready(400);
    for (int p = 0; p < PIPE_SLOTS; p++)
      if (iso_interval(p) >= 0)
        pipes.push_back(p);

    // every pipe misses at least one interval before the first read
    wait_idle(2000);
    wait_core(2100);
    wait_interval_phase(60);
    read_missed(pipes, $sformatf("after the switch to isochronous layout %0d", layout));

    rounds_start = core_edges;
    for (int round = 0; round < 4; round++) begin
      wait_interval_phase(300);
      foreach (pipes[k]) begin
        int p = pipes[k];
        int side;
        int ep;
        map_entry_t entry;
        if (served_in(p, round)) begin
          void'(model.pipe_endpoint(p, OUT, side, ep, entry));
          send(side, ep, 16);
        end
      end
      wait_idle(2000);
      wait_core(100);
    end
    wait_interval_phase(60);
    foreach (pipes[k])
      foreach (iso_finish[pipes[k]][n])
        if (iso_finish[pipes[k]][n] > rounds_start &&
            ((iso_finish[pipes[k]][n] - interval_start()) % 1024 < 60 || (iso_finish[pipes[k]][n] - interval_start()) % 1024 > 1024 - 60))
          report($sformatf("bench: a packet of pipe %0d finished within 60 cycles of an interval end", pipes[k]));
    read_missed(pipes, $sformatf("over four intervals of isochronous layout %0d", layout));
  endtask

  task automatic test_iso();
    int pair [$] = '{0, 1};
    logic [7:0] first [2];
    logic [7:0] second [2];
    logic [7:0] third [2];
    longint started;
    standard_plan();
    plan[PH][OUT * 16 + 1] = make_entry(0, KIND_ISO, 1024, 3, 0);
    plan[HU][IN * 16 + 1] = make_entry(0, KIND_ISO, 1024, 3, 0);
    plan[PH][OUT * 16 + 2] = make_entry(1, KIND_ISO, 1024, 3, 1);
    plan[HU][IN * 16 + 2] = make_entry(1, KIND_ISO, 1024, 3, 1);
    clear_tracking();
    align_loads = 1;
    iso_watch = 1;
    start_block();
    track_load();
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    wait_idle(2000);

    // idle: every interval is missed
    wait_interval_phase(60);
    read_missed(pair, "after the first map load");
    first = '{missed_read[0], missed_read[1]};
    wait_core(8192);
    wait_interval_phase(60);
    read_missed(pair, "over 8192 idle cycles");
    second = '{missed_read[0], missed_read[1]};
    if (second[0] - first[0] < 7 || second[0] - first[0] > 9)
      report($sformatf("pipe 0 missed %0d intervals of 1024 cycles in 8192 idle cycles", second[0] - first[0]));
    if (second[1] - first[1] < 3 || second[1] - first[1] > 5)
      report($sformatf("pipe 1 missed %0d intervals of 2048 cycles in 8192 idle cycles", second[1] - first[1]));

    // pipe 0 served about twice an interval; pipe 1 gets only packets
    // ending with tx_abort, which do not count
    started = core_cycle;
    while (core_cycle < started + 8192) begin
      write_register(REG_ECC_INJECT, 2);
      send(PH, 2, 16);
      wait_idle(2000);
      send(PH, 1, 64);
      wait_idle(2000);
      wait_core(200);
    end
    wait_interval_phase(60);
    read_missed(pair, "with pipe 0 served and pipe 1 sent aborted packets only");
    third = '{missed_read[0], missed_read[1]};
    $display("iso: pipe 0 missed %0d then %0d, pipe 1 missed %0d then %0d",
             second[0] - first[0], third[0] - second[0], second[1] - first[1], third[1] - second[1]);
    if (third[0] - second[0] > 1)
      report($sformatf("pipe 0 missed %0d intervals while served", third[0] - second[0]));
    if (third[1] - second[1] < 3 || third[1] - second[1] > 6)
      report($sformatf("pipe 1 missed %0d intervals with only aborted packets", third[1] - second[1]));

    // every pipe isochronous, over two layouts
    request_mask[PH] = 16'hFFFF;
    request_mask[HU] = 16'h7FFF;
    missed_sweep(0);
    missed_sweep(1);
    align_loads = 0;
    iso_watch = 0;
    final_checks();
  endtask

  // MBIST
  task automatic mbist_start(output real started, input logic [3:0] control = 4'hF);
    logic [63:0] value;
    tap_instruction(4'h4);
    tap_scan(SCAN_DR, 4, 64'(control), value);
    started = update_time;
    model.locked = 1;
    lock_cut = 1;
  endtask

  task automatic mbist_poll(int limit_cycles, real started, output logic [18:0] status, output int cycles);
    logic [63:0] value;
    tap_instruction(4'h5);
    poll_started = started;
    tap_scan(SCAN_POLL, 2, limit_cycles, value);
    cycles = poll_cycles;
    tap_scan(SCAN_DR, 19, 64'h0, value);
    status = value[18:0];
  endtask

  task automatic mbist_close();
    lock_expected = 0;
    lock_cut = 0;
    pulse_reset(1, 10, 0);
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 64; i++)
        model.table_known[s][i] = 0;
  endtask

  // March C- makes ten operations a word, 12,800 cycles for the three
  // groups. The schedule adds two cycles after the lock, an idle cycle on
  // each side of every change of A_BIST_EN and at most two cycles at the
  // start of each March element. The measurement adds up to 50 cycles,
  // because start and status pass synchronizers and the poll comes every
  // 30 cycles.
  task automatic check_mbist_cycles(int cycles, int groups, int operations, string what);
    int overhead = 2 + 4 * groups + 12 * groups;
    if (cycles < operations || cycles > operations + overhead + 50)
      report($sformatf("MBIST of %s took %0d cycles, expected %0d to %0d", what, cycles, operations, operations + overhead + 50));
  endtask

`ifdef EPR_SRAM_FAULTS
  // One group with a stuck-at bit in one macro's read data. The status must
  // show done and the macro's own fail flag only. The fault probes are bound
  // into the macros, so these runs stay out of the sign-off bench.
  task automatic mbist_fault(string unit, logic level, logic [3:0] control, int flag, int operations);
    logic [18:0] status;
    logic [18:0] expected;
    real started;
    int cycles;
    epr_sram_fault_pkg::inject(unit, level);
    mbist_start(started, control);
    mbist_poll(operations + 1000, started, status, cycles);
    epr_sram_fault_pkg::clear();
    expected = 19'b10 | (19'b1 << (2 + flag));
    if (status !== expected)
      report($sformatf("MBIST with %s stuck at %b ended with status %05h, expected %05h",
                       unit, level, status, expected));
    $display("MBIST with %s stuck at %b: status %05h after %0d cycles", unit, level, status, cycles);
    check_mbist_cycles(cycles, 1, operations, $sformatf("%s stuck at %b", unit, level));
  endtask
`endif

  // done rises once and stays, and busy stays low
  task automatic check_mbist_done(string what);
    logic [63:0] value;
    wait_core(400);
    tap_instruction(4'h5);
    tap_scan(SCAN_DR, 19, 64'h0, value);
    if (value[1:0] !== 2'b10)
      report($sformatf("MBIST busy and done %b 400 cycles after the end of %s", value[1:0], what));
  endtask

  // Every code selects its register or BYPASS. A DR scan of 48 bits shows
  // the captured value followed by tdi delayed by the register's length.
  // The bits left in MBIST_CTRL are its reset value and TEST_MODE stays 0.
  task automatic instruction_sweep();
    for (int code = 0; code < 16; code++) begin
      logic [63:0] data;
      logic [63:0] value;
      logic [31:0] capture;
      int length;
      case (code)
        1: begin
          length = 32;
          capture = 32'h1E5A0C01;
        end
        4: begin
          length = 4;
          capture = 32'hE;
        end
        5: begin
          length = 19;
          capture = 32'h0;
        end
        default: begin
          length = 1;
          capture = 32'h0;
        end
      endcase
      data = {16'h0, code == 6 ? 4'h6 : 4'hE, 44'hA3C_96F0_E1D2};
      tap_instruction(4'(code));
      tap_scan(SCAN_DR, 48, data, value);
      for (int i = 0; i < 48; i++)
        if (value[i] !== (i < length ? capture[i] : data[i - length])) begin
          report($sformatf("instruction %h: DR scan gave %012h, expected a %0d-bit register capturing %0h",
                           code, value[47:0], length, capture));
          break;
        end
    end
  endtask

  // TEST_MODE written and read back. In scan mode core_rst_n resets both
  // domains, which then run from tck, so head OUT 15 comes up and every link
  // port moves with the rising edge of tck.
  task automatic scan_mode_check();
    logic [63:0] value;
    int waited;
    checks_on = 0;
    tap_instruction(4'h6);
    tap_scan(SCAN_DR, 1, 64'h1, value);
    tap_scan(SCAN_DR, 1, 64'h1, value);
    if (value[0] !== 1'b1)
      report("TEST_MODE reads 0 after a write of 1");
    @(negedge tck);
    core_rst_n = 0;
    repeat (4) @(negedge tck);
    scan_watch = 1;
    core_rst_n = 1;
    waited = 0;
    while (out_ready[HU][CFG_EP] !== 1'b1 && waited < 2000) begin
      @(posedge tck);
      waited++;
    end
    if (out_ready[HU][CFG_EP] !== 1'b1)
      report("scan mode: head OUT 15 not ready 2000 tck cycles after a core reset");
    repeat (20) @(posedge tck);
    scan_watch = 0;
    $display("scan mode: head OUT 15 ready %0d tck cycles after the core reset", waited);
    tap_scan(SCAN_DR, 1, 64'h0, value);
    tap_scan(SCAN_DR, 1, 64'h0, value);
    if (value[0] !== 1'b0)
      report("TEST_MODE reads 1 after a write of 0");
  endtask

  task automatic test_mbist();
    logic [63:0] value;
    logic [18:0] status;
    real started;
    int cycles;

    // every instruction, then scan mode, then a reset of every domain
    tap_scan(SCAN_IDLE, 1, 64'h0, value);
    instruction_sweep();
    scan_mode_check();
    power_on();
    standard_plan();

    // TAP registers
    tap_scan(SCAN_IDLE, 1, 64'h0, value);
    tap_check_idcode("after power-on");
    tap_instruction(4'hF);
    tap_scan(SCAN_DR, 8, 64'hA5, value);
    if (value[7:0] !== 8'h4A)
      report($sformatf("BYPASS shifted %02h for A5, expected 4A", value[7:0]));
    tap_instruction(4'h2);
    tap_scan(SCAN_DR, 8, 64'h3C, value);
    if (value[7:0] !== 8'h78)
      report($sformatf("unused instruction 2 shifted %02h, expected BYPASS", value[7:0]));
    tap_instruction(4'h6);
    tap_scan(SCAN_DR, 1, 64'h0, value);
    if (value[0] !== 1'b0)
      report("TEST_MODE not 0 after reset");
    tap_instruction(4'h4);
    tap_scan(SCAN_DR, 4, 64'h0, value);
    if (value[3:0] !== 4'hE)
      report($sformatf("MBIST_CTRL captured %h after reset, expected E", value[3:0]));
    tap_instruction(4'h5);
    tap_scan(SCAN_DR, 19, 64'h0, value);
    if (value[1:0] !== 2'b00)
      report($sformatf("MBIST_STATUS busy and done %b after reset", value[1:0]));
    tap_instruction(4'h1);
    tap_check_idcode("after instruction IDCODE");

    // full run of all three groups
    mbist_start(started);
    wait_link(40);
    lock_expected = 1;
    mbist_poll(20000, started, status, cycles);
    if (status[1:0] !== 2'b10)
      report($sformatf("MBIST busy and done %b at the end", status[1:0]));
    if (status[18:2] !== 17'h0)
      report($sformatf("MBIST fail flags %05h", status[18:2]));
    $display("FIGURE mbist_cycles %0d", cycles);
    check_mbist_cycles(cycles, 3, 12800, "all three groups");
    check_mbist_done("a run of all three groups");
    tap_instruction(4'h4);
    tap_scan(SCAN_DR, 4, 64'h0, value);
    if (value[3:0] !== 4'hE)
      report($sformatf("MBIST_CTRL captured %h after the run, expected E", value[3:0]));

    // group C alone
    mbist_start(started, 4'h9);
    mbist_poll(5000, started, status, cycles);
    if (status !== 19'b10)
      report($sformatf("MBIST of group C ended with status %05h", status));
    $display("MBIST of group C: %0d cycles", cycles);
    check_mbist_cycles(cycles, 1, 2560, "group C");
    check_mbist_done("a run of group C");

    // a second start of groups A and B, cut by a TAP reset
    // The start leaves MBIST_CTRL at 6, so the capture after the reset shows
    // the reset value E and not the last write. The lock holds until a core reset.
    mbist_start(started, 4'h7);
    wait_core(3000);
    @(posedge tck);
    #1 trst_n = 0;
    tms = 1;
    tap_checks_on = 0;
    repeat (2) @(posedge tck);
    #1 trst_n = 1;
    tap_checks_on = 1;
    tap_scan(SCAN_IDLE, 1, 64'h0, value);
    tap_instruction(4'h5);
    tap_scan(SCAN_DR, 19, 64'h0, value);
    if (value[0] !== 1'b0)
      report("MBIST still busy after a TAP reset");
    tap_instruction(4'h4);
    tap_scan(SCAN_DR, 4, 64'h0, value);
    if (value[3:0] !== 4'hE)
      report($sformatf("MBIST_CTRL captured %h after a TAP reset, expected E", value[3:0]));

`ifdef EPR_SRAM_FAULTS
    // injected faults, one macro a run
    mbist_fault("u_bank2.u_data_lo", 1'b0, 4'h3, 6, 5120);
    mbist_fault("u_bank2.u_data_lo", 1'b1, 4'h3, 6, 5120);
    mbist_fault("u_bank3.u_check", 1'b1, 4'h5, 10, 5120);
    mbist_fault("u_ph_map.u_table", 1'b1, 4'h9, 12, 2560);
`endif

    wait_link(500);
    mbist_close();
    start_block();
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    random_traffic(PH, 12, 1, 1024);
    random_traffic(HU, 12, 1, 1024);
    final_checks();
  endtask

  // MBIST UNDER TRAFFIC
  task automatic test_lock();
    logic [18:0] status;
    logic [31:0] value;
    real started;
    int cycles;
    int waited;
    standard_plan();
    start_block();
    request_auto[PH] = 1;
    request_auto[HU] = 1;

    // A packet open at each engine's output when the lock lands, on IN 2 of
    // each side, so that bit 0 of its endpoint is 0. With both TX streams
    // stalled the first lines fill the TX line FIFOs and each engine holds
    // its packet open. Once the stalls end, the closing line with abort must
    // carry the packet's own endpoint, which the TX monitor checks on every
    // word.
    note("test lock with a 600-byte packet open at each engine's output, on IN 2");
    tx_stall[PH] = 100;
    tx_stall[HU] = 100;
    send(HU, 2, 600);
    send(PH, 2, 600);
    waited = 0;
    while (!(tx_valid[PH] && tx_valid[HU]) && waited < 4000) begin
      @(negedge link_clk);
      waited++;
    end
    if (waited >= 4000)
      report("bench: no TX packet offered on both sides with both TX streams stalled");
    else if (tx_ep[PH] != 4'd2 || tx_ep[HU] != 4'd2 || !tx_first[PH] || !tx_first[HU])
      report($sformatf("bench: the stalled TX words are ph IN %0d (first %0b) and hu IN %0d (first %0b), not the first words on IN 2",
                       tx_ep[PH], tx_first[PH], tx_ep[HU], tx_first[HU]));
    wait_link(40);
    mbist_start(started, 4'h3);
    wait_link(40);
    tx_stall[PH] = 0;
    tx_stall[HU] = 0;
    wait_link(100);
    if (mon_tx_active[PH] || mon_tx_active[HU])
      report("TX packet on IN 2 still open 100 cycles after the stalls ended under the test lock");
    lock_expected = 1;
    mbist_poll(20000, started, status, cycles);
    wait_link(200);
    mbist_close();
    start_block();
    request_auto[PH] = 1;
    request_auto[HU] = 1;

    random_traffic(PH, 40, 100, 1024);
    random_traffic(HU, 40, 100, 1024);
    wait_mid_traffic(20000);
    mbist_start(started);
    wait_link(100);
    if (mon_tx_active[PH] || mon_tx_active[HU])
      report("TX packet still open 100 cycles after the test lock");
    lock_expected = 1;

    // a second start while the run is busy is ignored
    wait_core(3000);
    begin
      real ignored;
      mbist_start(ignored);
    end
    mbist_poll(20000, started, status, cycles);
    if (status[1:0] !== 2'b10 || status[18:2] !== 17'h0)
      report($sformatf("MBIST under traffic ended with status %05h", status));
    if (cycles > 13500)
      report($sformatf("MBIST took %0d cycles with a second start in the run; the start was not ignored", cycles));
    $display("MBIST under traffic: %0d cycles", cycles);
    check_mbist_cycles(cycles, 3, 12800, "all three groups under traffic");
    check_mbist_done("a run under traffic");
    wait_link(200);
    mbist_close();
    start_block();
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    read_register(REG_FREE_PAGES, value);
    random_traffic(PH, 16, 1, 1024);
    random_traffic(HU, 16, 1, 1024);
    final_checks();
  endtask

  // DROPS AT THE MINIMUM SPACING
  // Phone OUT 0 takes up to eight pages of a packet that is then dropped,
  // for its length or for rx_abort, and forty short packets follow at one
  // first word every four cycles on OUT 1 to 4.
  task automatic test_rx_drop_walk();
    clear_plan();
    route(PH, 0, 0, 0, 1023, 7);
    for (int e = 1; e <= 4; e++)
      route(PH, e, e, e, 16, 15);
    start_block();
    wait_idle(2000);
    request_auto[HU] = 1;
    for (int t = 0; t < 6; t++) begin
      bit oversize = t % 2 == 0;
      int length = oversize ? $urandom_range(1223, 1024) : $urandom_range(1023, 900);
      string kind = oversize ? "oversize" : "aborted";
      rx_job_c dropped = make_job(0, length);
      int base = rx_done[PH];
      int waited = 0;
      int low = 0;
      longint first_low = -1;
      longint last_word = -1;
      dropped.abort = !oversize;
      rx_jobs[PH].push_back(dropped);
      for (int k = 0; k < 40; k++)
        send(PH, 1 + k % 4, $urandom_range(16, 1));

      // rx_ready from the dropped packet's first word to the last short packet
      while (rx_done[PH] < base + 41 && waited < 4000) begin
        @(negedge link_clk);
        waited++;
        if (last_word < 0 && rx_done[PH] > base)
          last_word = rx_last_cycle[PH];
        if (!rx_ready[PH] && (mon_rx_active[PH] || rx_done[PH] > base)) begin
          if (first_low < 0)
            first_low = link_cycle;
          low++;
        end
      end
      if (waited >= 4000)
        report($sformatf("bench: the %0d-byte %s packet and the 40 short packets after it not sent in 4000 cycles", length, kind));
      if (low > 0)
        report($sformatf("ph_rx_ready was 0 in %0d link cycles from %0d cycles after the last word of a dropped %0d-byte %s packet on OUT 0, with 1- to 16-byte packets at the minimum spacing on OUT 1 to 4; rx_ready must stay 1 while the side is open",
                         low, first_low - last_word, length, kind));
      note($sformatf("%0d-byte %s packet dropped on OUT 0: ph_rx_ready 0 in %0d cycles", length, kind, low));
      drain(6000);
    end
    final_checks();
  endtask

  // LINK RESET IN A QUEUED PACKET
  // Head OUT 3 drops an oversize packet and then sends 512 bytes with a
  // short pause near the start, which a link reset of 2 to 20 ns cuts at one
  // of eight offsets from the oversize packet's last word. The phone sends
  // on OUT 2 meanwhile. Both controllers finish their cut packets after the
  // release and send three more each. A cut can only be missed while the
  // head engine's write queue is full behind the oversize packet's drop
  // walk, so the offsets past the walk check the ordinary cut.
  function automatic void restart_endpoints();
    for (int s = 0; s < 2; s++)
      for (int e = 0; e < 16; e++) begin
        restart_from[s][e] = "";
        restart_before[s][e].delete();
        restart_after[s][e].delete();
        restart_cut[s][e].delete();
        restart_next[s][e] = 0;
      end
    restart_from[PH][8] = "hu OUT 3";
    restart_from[PH][9] = "hu OUT 4";
    restart_from[HU][2] = "ph OUT 2";
  endfunction

  // the IN endpoint that a job's packet goes to, as side * 16 + endpoint
  function automatic int paired_in(int side, int ep);
    map_entry_t entry;
    int in_side;
    int in_ep;
    void'(model.lookup(side, OUT, ep, entry));
    void'(model.pipe_endpoint(entry.pipe, IN, in_side, in_ep, entry));
    return 16 * in_side + in_ep;
  endfunction

  function automatic void restart_send(int side, rx_job_c job, bit after);
    int target = paired_in(side, job.ep);
    packet_c packet = new();
    packet.data = job.data;
    if (after)
      restart_after[target / 16][target % 16].push_back(packet);
    else
      restart_before[target / 16][target % 16].push_back(packet);
    rx_jobs[side].push_back(job);
  endfunction

  function automatic void restart_finish(string when);
    for (int s = 0; s < 2; s++)
      for (int e = 0; e < 16; e++)
        if (restart_from[s][e] != "" && restart_next[s][e] < restart_after[s][e].size())
          report($sformatf("%s IN %0d delivered %0d of the %0d packets received on %s %s (packet %0d, %0d bytes, missing); every packet received after a link reset must be delivered intact and in order",
                           side_name(s), e, restart_next[s][e], restart_after[s][e].size(), restart_from[s][e], when,
                           restart_next[s][e] + 1, restart_after[s][e][restart_next[s][e]].data.size()));
  endfunction

  task automatic test_cut_full_queue();
    int offsets [8] = '{5, 12, 20, 27, 35, 42, 50, 59};
    real widths [8] = '{2.0, 13.0, 6.5, 20.0, 4.0, 17.5, 9.5, 15.0};
    clear_plan();
    route(HU, 3, 0, 8, 1023, 7);
    route(HU, 4, 1, 9, 512, 7);
    route(PH, 2, 2, 2, 512, 7);
    start_block();
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    foreach (offsets[i]) begin
      string when = $sformatf("after a %0.1f ns link reset %0d cycles after an oversize packet's last word", widths[i], offsets[i]);
      rx_job_c oversize = make_job(3, $urandom_range(1173, 1024));
      rx_job_c queued = make_job(3, 512);
      int base;
      int waited = 0;
      longint oversize_end;
      bit cut_queued;

      wait_idle(6000);
      restart_endpoints();
      restart_watch = 1;
      restart_when = when;
      queued.pause_word = $urandom_range(12, 5);
      queued.pause_cycles = $urandom_range(8, 1);
      rx_jobs[HU].push_back(oversize);
      restart_send(HU, make_job(4, $urandom_range(16, 1)), 0);
      restart_send(HU, queued, 0);
      for (int k = 0; k < 3; k++)
        restart_send(HU, make_job(4, $urandom_range(512, 1)), 0);
      for (int k = 0; k < 8; k++)
        restart_send(PH, make_job(2, $urandom_range(512, 1)), 0);
      base = rx_done[HU];
      while (rx_done[HU] == base && waited < 4000) begin
        @(posedge link_clk);
        waited++;
      end
      oversize_end = rx_last_cycle[HU];
      wait_link(offsets[i]);

      // a short link reset, and the packets it cut kept apart
      reset_fall(0);
      for (int s = 0; s < 2; s++)
        if (rx_tail[s] && rx_job[s] != null) begin
          int target = paired_in(s, rx_job[s].ep);
          restart_cut[target / 16][target % 16] = rx_job[s].data;
          foreach (restart_before[target / 16][target % 16][k])
            if (same_data(restart_before[target / 16][target % 16][k].data, rx_job[s].data)) begin
              restart_before[target / 16][target % 16].delete(k);
              break;
            end
        end
      cut_queued = rx_tail[HU] && rx_job[HU] == queued;
      note($sformatf("link reset of %0.1f ns, %0d cycles after the oversize packet's last word, %s", widths[i],
                     int'(link_cycle - oversize_end),
                     cut_queued ? $sformatf("at word %0d of the 512-byte packet", rx_word[HU]) : "outside the 512-byte packet"));
      if (!cut_queued)
        report($sformatf("bench: the link reset %s missed the 512-byte packet on hu OUT 3", when));
      #(widths[i]);
      link_rst_n = 1;
      live_hold = 600;
      first_cycle_check = 1;

      restart_send(HU, make_job(3, 512), 1);
      restart_send(HU, make_job(4, $urandom_range(512, 1)), 1);
      restart_send(HU, make_job(3, 512), 1);
      for (int k = 0; k < 3; k++)
        restart_send(PH, make_job(2, $urandom_range(512, 1)), 1);
      resync(when);
      restart_finish(when);
      restart_watch = 0;
    end
    final_checks();
  endtask

  // ERDY ON AN EMPTY COUNT
  // Two packets wait on head IN 0 and both are requested while head TX is
  // stalled, so the count is 0 when the NRDY comes. On the OUT side the NRDY
  // comes 0 to 2 edges after the first word that takes the last credit.
  task automatic watch_erdy(int side, int dir, int ep, int cycles, output int seen, output int first);
    int start = erdy_count[side][dir][ep];
    first = -1;
    for (int k = 1; k <= cycles; k++) begin
      @(negedge link_clk);
      if (first < 0 && erdy_count[side][dir][ep] != start)
        first = k;
    end
    seen = erdy_count[side][dir][ep] - start;
  endtask

  task automatic test_erdy_count_zero();
    int base;
    int waited;
    int seen;
    int first;
    clear_plan();
    route(PH, 0, 0, 0, 1024, 3);
    start_block();
    wait_erdy(PH, OUT, 0, 400, "after the map load");

    // IN 0: both queued packets requested, then NRDY
    tx_stall[HU] = 100;
    send(PH, 0, 1024);
    send(PH, 0, 1024);
    wait_until_sent(PH, 4000);
    waited = 0;
    while (model.in_bound(HU, 0) < 2 && waited < 400) begin
      @(posedge link_clk);
      waited++;
    end
    wait_erdy(HU, IN, 0, 400, "once a packet was queued after the map load");
    base = requests_taken[HU];
    request_jobs[HU].push_back(0);
    request_jobs[HU].push_back(0);
    waited = 0;
    while (requests_taken[HU] < base + 2 && waited < 400) begin
      @(posedge link_clk);
      waited++;
    end
    wait_link(4);
    if (requests_taken[HU] < base + 2 || in_ready[HU][0])
      report($sformatf("bench: %0d of two requests taken on hu IN 0, in_ready[0] %0b", requests_taken[HU] - base, in_ready[HU][0]));
    wait_link(50);
    nrdy_jobs[HU].push_back(16 + 0);
    watch_erdy(HU, IN, 0, 200, seen, first);
    if (seen > 0)
      report($sformatf("hu ERDY on IN 0 %0d link cycles after an NRDY, with both queued packets requested and in_ready[0] at 0; ERDY must wait until the endpoint's count is above zero",
                       first));

    // a new packet makes the count 1, and the NRDY's mark is answered once
    tx_stall[HU] = 0;
    wait_idle(4000);
    send(PH, 0, 100);
    watch_erdy(HU, IN, 0, 200, seen, first);
    if (seen != 1)
      report($sformatf("%0d ERDYs on hu IN 0 after a new packet raised its count from 0 to 1 following an NRDY, expected exactly one", seen));
    drain(4000);

    // OUT 0: the last credit taken by a first word, NRDY 0 to 2 edges later
    for (int delay = 0; delay <= 2; delay++) begin
      wait_idle(4000);
      first_nrdy_ep[PH] = 0;
      first_nrdy_skip[PH] = 3;
      first_nrdy_delay[PH] = delay;
      for (int k = 0; k < 4; k++)
        send(PH, 0, 64);
      waited = 0;
      while (first_nrdy_ep[PH] >= 0 && waited < 2000) begin
        @(negedge link_clk);
        waited++;
      end
      if (first_nrdy_ep[PH] >= 0) begin
        report("bench: no NRDY sent after the fourth first word on ph OUT 0");
        first_nrdy_ep[PH] = -1;
      end
      @(posedge link_clk);
      @(negedge link_clk);
      if (out_ready[PH][0])
        report("bench: ph out_ready[0] still 1 after the fourth first word took its last credit");
      watch_erdy(PH, OUT, 0, 200, seen, first);
      if (seen > 0)
        report($sformatf("ph ERDY on OUT 0 %0d link cycles after an NRDY sent %0d edges after the first word that took its last credit, with no credit free (four packets queued, none requested); ERDY must wait until a credit is free",
                         first, delay));
      request_jobs[HU].push_back(0);
      watch_erdy(PH, OUT, 0, 200, seen, first);
      if (seen != 1)
        report($sformatf("%0d ERDYs on ph OUT 0 after a request freed a credit following an NRDY sent %0d edges after the first word that took its last credit, expected exactly one",
                         seen, delay));
      request_auto[HU] = 1;
      drain(4000);
      request_auto[HU] = 0;
    end
    final_checks();
  endtask

  // ERDY BITS OF PIPE_STATUS
  // Two packets from head OUT 0 wait on phone IN 0 and both are requested
  // while phone TX is stalled, so the count is 0 when the phone reports NRDY.
  // Bit 25 of PIPE_STATUS 0 must read 1 until a new packet raises the count
  // and its ERDY goes out, and 0 after that.
  task automatic test_erdy_status();
    logic [31:0] value;
    int base;
    int marked;
    int delivered;
    int waited;
    int seen;
    int first;
    clear_plan();
    route(HU, 0, 0, 0, 1024, 3);
    start_block();
    wait_erdy(HU, OUT, 0, 400, "after the map load");

    // two packets queued and requested
    tx_stall[PH] = 100;
    send(HU, 0, 1024);
    send(HU, 0, 1024);
    wait_until_sent(HU, 4000);
    waited = 0;
    while (!(in_ready[PH][0] && model.in_bound(PH, 0) == 2) && waited < 400) begin
      @(negedge link_clk);
      waited++;
    end
    if (!in_ready[PH][0])
      report("ph in_ready[0] still 0 with two packets queued on pipe 0");
    wait_erdy(PH, IN, 0, 400, "once a packet was queued after the map load");
    base = requests_taken[PH];
    request_jobs[PH].push_back(0);
    request_jobs[PH].push_back(0);
    waited = 0;
    while (requests_taken[PH] < base + 2 && waited < 400) begin
      @(posedge link_clk);
      waited++;
    end
    wait_link(4);
    if (requests_taken[PH] < base + 2 || in_ready[PH][0])
      report($sformatf("bench: %0d of two requests taken on ph IN 0, in_ready[0] %0b", requests_taken[PH] - base, in_ready[PH][0]));

    // NRDY with the count at 0
    wait_link(50);
    marked = erdy_count[PH][IN][0];
    nrdy_jobs[PH].push_back(16 + 0);
    wait_link(200);

    // The first packet waits at the stalled TX port, where the queued count
    // is not defined exactly, so this read leaves the counts unchecked.
    read_status_loose(0, value);
    if (!value[25])
      report($sformatf("PIPE_STATUS 0 reads %08h 200 link cycles after an NRDY on ph IN 0 with its count at 0; bit 25 must be 1 while the mark is pending",
                       value));

    // both packets delivered, the count still 0
    delivered = model.delivered;
    tx_stall[PH] = 0;
    waited = 0;
    while (model.delivered < delivered + 2 && waited < 4000) begin
      @(posedge link_clk);
      waited++;
    end
    if (model.delivered < delivered + 2)
      report($sformatf("bench: %0d of two packets delivered on ph IN 0 after TX was released", model.delivered - delivered));
    wait_link(600);
    read_register(REG_PIPE_STATUS + 0, value);
    if (!value[25])
      report($sformatf("PIPE_STATUS 0 reads %08h 600 link cycles after both requested packets left ph IN 0; bit 25 must stay 1 while the count is 0",
                       value));

    // a new packet raises the count, and only then the ERDY goes out
    send(HU, 0, 10);
    waited = 0;
    while (model.pipe_queue[0].size() == 0 && waited < 400) begin
      @(negedge link_clk);
      waited++;
    end
    if (model.pipe_queue[0].size() == 0)
      report("bench: the 10-byte packet on hu OUT 0 was not queued");
    if (erdy_count[PH][IN][0] != marked)
      report($sformatf("%0d ERDYs on ph IN 0 between its NRDY and the next packet queued, with its count at 0",
                       erdy_count[PH][IN][0] - marked));
    watch_erdy(PH, IN, 0, 200, seen, first);
    if (seen != 1)
      report($sformatf("%0d ERDYs on ph IN 0 after a packet raised its count from 0 to 1 following an NRDY, expected exactly one", seen));
    wait_link(50);
    read_register(REG_PIPE_STATUS + 0, value);
    if (value[25])
      report($sformatf("PIPE_STATUS 0 reads %08h after the ERDY on ph IN 0; bit 25 must be 0 once the mark is cleared", value));
    final_checks();
  endtask

  // ERDY UNDER THE TEST LOCK
  // A packet waits on head IN 0 when MBIST starts. NRDYs on head IN 0 and
  // OUT 15 and on phone OUT 0 come 100 cycles after Update-DR. The lock is
  // watched for 600 cycles after Update-DR and then ended by a core reset,
  // without waiting for the run to finish.
  task automatic test_erdy_lock();
    real started;
    int waited = 0;
    clear_plan();
    route(PH, 0, 0, 0, 64, 3);
    start_block();
    wait_erdy(PH, OUT, 0, 400, "after the map load");
    send(PH, 0, 10);
    while (!in_ready[HU][0] && waited < 400) begin
      @(posedge link_clk);
      waited++;
    end
    wait_erdy(HU, IN, 0, 400, "once the packet was queued");
    wait_link(100);

    lock_close_armed = 1;
    mbist_start(started);
    wait_link(100 - int'(($realtime - started) / link_period));
    if (lock_close_cycle < 0)
      report("MBIST test lock: ports not closed 100 link cycles after Update-DR");
    else
      lock_expected = 1;
    nrdy_jobs[HU].push_back(16 + 0);
    nrdy_jobs[HU].push_back(CFG_EP);
    nrdy_jobs[PH].push_back(0);
    wait_link(500);
    lock_erdy_watch = 0;
    lock_close_armed = 0;
    for (int s = 0; s < 2; s++)
      if (lock_erdy_cycles[s] > 0)
        report($sformatf("%s_erdy_valid was 1 in %0d link cycles under the MBIST test lock, first %0d link cycles after Update-DR with an ERDY on %s %0d, and %0d ERDYs were taken; while the lock holds every port is held as in reset, where erdy_valid is 0",
                         side_name(s), lock_erdy_cycles[s], int'((lock_erdy_time[s] - started) / link_period),
                         lock_erdy_fields[s][4] ? "IN" : "OUT", lock_erdy_fields[s][3:0], lock_erdy_taken[s]));
    note($sformatf("ports closed %0d link cycles after Update-DR; erdy_valid at 1 in %0d and %0d cycles of the lock",
                   int'((lock_close_time - started) / link_period), lock_erdy_cycles[PH], lock_erdy_cycles[HU]));

    // a core reset ends the run and the lock
    mbist_close();
    start_block();
    request_auto[HU] = 1;
    send(PH, 0, 64);
    final_checks();
  endtask

  initial begin
    string value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    if ($value$plusargs("then=%s", value)) begin
      int from = 0;
      for (int i = 0; i <= value.len(); i++)
        if (i == value.len() || value[i] == ",") begin
          then_tests.push_back(value.substr(from, i - 1));
          from = i + 1;
        end
    end
    trace_on = $test$plusargs("trace");
    if (!$value$plusargs("errors=%d", error_limit))
      error_limit = 40;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.0;
    if (!$value$plusargs("link_ppm=%f", link_ppm))
      link_ppm = 0.0;
    link_period = core_period / (1.0 + link_ppm * 1.0e-6);
    tck_period = 40.0;
    link_shift = 0.0;
    clocks_ready = 1;
    $display("test %s, %0d pipes, core_clk %0.4f ns, link_clk %0.6f ns, seed %0d", test_name, PIPES, core_period, link_period, seed);
    power_on();
    started = 1;
    if (!(test_name inside {"workload", "latency", "short", "resets", "erdy", "config", "ecc", "iso", "mbist", "lock", "switch", "budget",
                            "rx_drop_walk", "cut_full_queue", "erdy_count_zero", "erdy_status", "erdy_lock"})) begin
`ifdef EPR_PROBES
      if (!(test_name inside {"tx_reset_edge", "rx_reset_edge", "nrdy_reset_edge", "event_reset_edge", "cfg_table",
                              "switch_resets"}))
`endif
      fail_now($sformatf("unknown test %s", test_name));
    end
    foreach (then_tests[k])
      if (!(then_tests[k] inside {"rx_drop_walk", "cut_full_queue", "erdy_count_zero", "erdy_status", "erdy_lock"}))
        fail_now($sformatf("unknown follow-on test %s", then_tests[k]));
  end

  initial begin
    forever begin
      @(follow_on);
      while (then_tests.size() > 0) begin
        test_name = then_tests.pop_front();
        $display("%0.1f ns: then test %s", $realtime, test_name);
        power_on();
        run_named(test_name);
      end
      finish_run();
    end
  end

  task automatic run_named(string name);
    case (name)
      "rx_drop_walk": test_rx_drop_walk();
      "cut_full_queue": test_cut_full_queue();
      "erdy_count_zero": test_erdy_count_zero();
      "erdy_status": test_erdy_status();
      "erdy_lock": test_erdy_lock();
      default: report($sformatf("unknown follow-on test %s", name));
    endcase
  endtask

  // Each test has its own process, which keeps each one's code apart.

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "short") begin
      test_short();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "erdy") begin
      test_erdy();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ecc") begin
      test_ecc_drops();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "iso") begin
      test_iso();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist") begin
      test_mbist();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lock") begin
      test_lock();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "switch") begin
      test_switch();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "budget") begin
      test_budget();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "rx_drop_walk") begin
      test_rx_drop_walk();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "cut_full_queue") begin
      test_cut_full_queue();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "erdy_count_zero") begin
      test_erdy_count_zero();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "erdy_status") begin
      test_erdy_status();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "erdy_lock") begin
      test_erdy_lock();
      finish_run();
    end
  end

`ifdef EPR_PROBES
  // DIRECTED RUNS WITH PROBES
  epr_probes probes ();

  // A core reset falls at a rising edge of core_clk at which one side's core
  // writes a TX line into its adapter, or at an offset from that edge. The
  // kind of line alternates between a packet's last line and an inner one.
  // Every TX packet in flight must then end with tx_abort or arrive whole.
  // A line written at the edge at which the reset asserts may mix the flags
  // of two lines in silicon, which no zero-delay simulation shows, so the
  // link half must never be shown such a line.
  // LINK RESETS THROUGH A SWITCH
  // A link reset falls as the core's switch enters each phase from the
  // drain to the load, the drain held by a 1024-byte packet stalled on phone
  // TX. Packets wait on every pipe and ERDYs on the empty IN endpoints. After
  // the restart no ready bit but head OUT 15 may rise before the load, the
  // MAP_SELECT answer must come, and every mapped OUT endpoint must have
  // exactly burst + 1 credits.
  localparam int PHASE_CLOSE = 2, PHASE_DRAIN = 3, PHASE_LOAD = 7;

  task automatic test_switch_resets();
    int targets [$] = '{3, 4, 5, 6, 7};
    switch_plan(1);
    start_block();
    switch_plan(0);
    write_map(0);
    foreach (targets[i]) begin
      string when = $sformatf("after a link reset at phase %0d of a switch", targets[i]);
      int seen = model.answers_seen;
      int waited;
      int leaks = 0;
      int met = -1;
      bit asked = 0;
      wait_idle(4000);
      for (int s = 0; s < 2; s++)
        for (int e = 0; e < 16; e++) begin
          map_entry_t entry;
          if (model.lookup(s, OUT, e, entry))
            send(s, e, int'(entry.max_packet));
        end
      wait_idle(6000);
      for (int s = 0; s < 2; s++)
        for (int e = 0; e < 16; e++) begin
          map_entry_t entry;
          if (model.lookup(s, IN, e, entry) && !in_ready[s][e])
            nrdy_jobs[s].push_back(16 + e);
        end
      if (targets[i] == PHASE_DRAIN) begin
        tx_stall[PH] = 100;
        request_jobs[PH].push_back(1);
      end
      wait_link(100);
      select_map_now(1 - model.active_map);
      waited = 0;
      while (probes.flow_phase != targets[i] && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 20000) begin
        report($sformatf("bench: the switch never reached phase %0d", targets[i]));
        tx_stall[PH] = 0;
        continue;
      end
      if (targets[i] == PHASE_DRAIN)
        wait_core(50);
      #0.5 link_rst_n = 0;
      reset_bookkeeping(0);
      while (probes.flow_link_up == 2'b11)
        @(posedge core_clk);
      met = probes.flow_phase;
      wait_link(20);
      reset_rise(0);
      tx_stall[PH] = 0;

      // no count before the load, then the answer
      waited = 0;
      while (model.answers_seen == seen && waited < 8000) begin
        @(negedge link_clk);
        waited++;
        if (probes.flow_phase >= PHASE_CLOSE && probes.flow_phase <= PHASE_LOAD &&
            ((out_ready[PH] | in_ready[PH] | (out_ready[HU] & 16'h7FFF) | (in_ready[HU] & 16'h7FFF)) != 0))
          leaks++;
        if (!asked && in_ready[HU][CFG_EP]) begin
          request_jobs[HU].push_back(CFG_EP);
          asked = 1;
        end
      end
      $display("%0.1f ns: link reset fell at phase %0d and reached the core at phase %0d", $realtime, targets[i], met);
      if (model.answers_seen == seen)
        fail_now($sformatf("MAP_SELECT not answered %s", when));
      if (leaks > 0)
        report($sformatf("a ready bit other than head OUT 15 was 1 in %0d link cycles %s before the load", leaks, when));
      live_hold = 600;
      resync(when);

      // Extra ERDYs are let through the sweep, because a reset in the drain
      // leaves ERDYs of the restart on the IN endpoints, which only make a
      // host retry.
      model.erdy_loose = 1;
      credit_sweep(when, 16);
    end
    final_checks();
  endtask

  task automatic test_tx_reset_edge();
    real offsets [$] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, -0.001, 0.001, -0.1, 0.1, -1.0, 1.0};
    int hits = 0;
    standard_plan(256, 3);
    start_block();
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    cut_watch = 1;
    foreach (offsets[i]) begin
      bit want_last = i % 2;
      int side = -1;
      int slot;
      int waited = 0;
      logic [2:0] pointer;
      logic [2:0] index;
      bit shown;
      logic [139:0] entry;
      logic [139:0] previous;
      logic [139:0] written;
      bit taken;
      realtime write_time;
      realtime fall;
      random_traffic(PH, 30, 17, 256);
      random_traffic(HU, 30, 17, 256);
      wait_mid_traffic(20000);

      // a falling edge of core_clk ahead of a write of the wanted kind
      while (side < 0 && waited < 20000) begin
        @(negedge core_clk);
        waited++;
        for (int s = 0; s < 2; s++)
          if (side < 0 && probes.write_due[s] && probes.write_entry[s][133] == want_last &&
              mon_tx_active[s])
            side = s;
      end
      if (side < 0) begin
        report($sformatf("bench: no TX line write of the wanted kind (last %0b) found", want_last));
        continue;
      end
      slot = probes.write_slot[side];
      pointer = probes.write_pointer[side];
      index = probes.write_index[side];
      entry = probes.write_entry[side];
      previous = probes.stored(side, slot);
      write_time = $realtime + core_period / 2.0;
      #(core_period / 2.0 + offsets[i]);
      core_rst_n = 0;
      fall = $realtime;
      reset_bookkeeping(1);

      // what the FIFO took at the edge, read back at the next falling edge
      @(negedge core_clk);
      written = probes.stored(side, slot);
      taken = written !== previous;
      $display("core reset at %0.3f ns, %0.3f ns from the %s TX line write at %0.3f ns (%s): synchronized reset at %0.3f ns, entry %s, pointer to the reader %0s",
               fall, fall - write_time, side_name(side), write_time, probes.flags(entry), probes.core_reset_time,
               !taken ? "not written" : written === entry ? "written whole" : {"written as ", probes.flags(written)},
               probes.write_pointer[side] != pointer ? "moved" : "held");
      if (offsets[i] == 0.0 && taken)
        hits++;

      // the line written at the reset edge stays hidden from the link half
      shown = 0;
      for (int k = 0; k < 3; k++) begin
        if (probes.shown(side) == index + 3'd1)
          shown = 1;
        if (k < 2)
          @(negedge core_clk);
      end
      if (offsets[i] == 0.0 && taken && shown)
        report($sformatf("%s TX line FIFO shows the link half the line written at %0.3f ns, the edge at which the core reset asserted (%s)",
                         side_name(side), write_time, probes.flags(entry)));

      wait_link(20);
      reset_rise(1);
      wait_open(4000);
      start_block();
      request_auto[PH] = 1;
      request_auto[HU] = 1;
    end
    $display("core resets on a TX line write: %0d of 6 landed on the writing edge; packets after the resets: ph %0d clean and %0d with tx_abort, hu %0d clean and %0d with tx_abort",
             hits, cut_clean[PH], cut_aborted[PH], cut_clean[HU], cut_aborted[HU]);
    if (hits == 0)
      report("bench: no core reset landed on an edge that wrote a TX line");
    cut_watch = 0;
    final_checks();
  endtask

  // A link reset asserts at the rising edge of link_clk that writes an RX
  // line, a last line in every other try, and a little after such an edge.
  // The line written at the reset's own edge must never be shown to the core
  // half. As everywhere in the bench, a link reset falls between a rising and
  // a falling edge of link_clk, where the port monitors expect it.
  task automatic test_rx_reset_edge();
    real offsets [$] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.001, 0.01, 0.1, 0.5, 1.0, 2.0};
    int hits = 0;
    standard_plan(256, 3);
    start_block();
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    foreach (offsets[i]) begin
      bit want_last = i % 2;
      int side = -1;
      int slot;
      int waited = 0;
      logic [3:0] pointer;
      logic [3:0] index;
      bit shown;
      logic [139:0] entry;
      logic [139:0] previous;
      logic [139:0] written;
      bit taken;
      realtime write_time;
      realtime fall;
      random_traffic(PH, 30, 17, 256);
      random_traffic(HU, 30, 17, 256);
      wait_mid_traffic(20000);

      // a falling edge of link_clk ahead of a write of the wanted kind
      while (side < 0 && waited < 20000) begin
        @(negedge link_clk);
        waited++;
        for (int s = 0; s < 2; s++)
          if (side < 0 && probes.rx_write_due[s] && probes.rx_write_entry[s][133] == want_last)
            side = s;
      end
      if (side < 0) begin
        report($sformatf("bench: no RX line write of the wanted kind (last %0b) found", want_last));
        continue;
      end
      slot = probes.rx_write_slot[side];
      pointer = probes.rx_write_pointer[side];
      index = probes.rx_write_index[side];
      entry = probes.rx_write_entry[side];
      previous = probes.rx_stored(side, slot);
      write_time = $realtime + link_period / 2.0;
      #(link_period / 2.0 + offsets[i]);
      link_rst_n = 0;
      fall = $realtime;
      reset_bookkeeping(0);

      // what the FIFO took at the edge, read back at the next falling edge
      @(negedge link_clk);
      written = probes.rx_stored(side, slot);
      taken = written !== previous;
      $display("link reset at %0.3f ns, %0.3f ns from the %s RX line write at %0.3f ns (%s): entry %s, pointer to the core half %0s",
               fall, fall - write_time, side_name(side), write_time, probes.flags(entry),
               !taken ? "not written" : written === entry ? "written whole" : {"written as ", probes.flags(written)},
               probes.rx_write_pointer[side] != pointer ? "moved" : "held");
      if (offsets[i] == 0.0 && taken)
        hits++;

      // the line written at the reset edge stays hidden from the core half
      shown = 0;
      for (int k = 0; k < 3; k++) begin
        if (probes.rx_shown(side) == index + 4'd1)
          shown = 1;
        if (k < 2)
          @(negedge link_clk);
      end
      if (offsets[i] == 0.0 && taken && shown)
        report($sformatf("%s RX line FIFO shows the core half the line written at %0.3f ns, the edge at which the link reset asserted (%s)",
                         side_name(side), write_time, probes.flags(entry)));

      wait_link(20);
      reset_rise(0);
      wait_open(4000);
      resync("after a link reset on an RX line write");
    end
    $display("link resets on an RX line write: %0d of 6 landed on the writing edge", hits);
    if (hits == 0)
      report("bench: no link reset landed on an edge that wrote an RX line");
    final_checks();
  endtask

  // NRDY AND EVENT ENTRIES
  // Each entry of the NRDY and event FIFOs as its writer presented it, by
  // side and write index, with a mark on those presented at or after the
  // assertion of the writer's reset. A reader must take exactly the entry
  // that was written, and never a marked one, since in silicon such an entry
  // can hold bits of two reports or events.
  logic [4:0]  nrdy_log [2][16];
  bit          nrdy_at_reset [2][16];
  logic [6:0]  event_log [2][16];
  bit          event_at_reset [2][16];
  int          nrdy_feed [$];         // endpoints reported at random, 16 * in + ep
  bit          iso_erdy_watch;

  always @(negedge link_clk)
    for (int s = 0; s < 2; s++) begin
      if (probes.nrdy_write_due[s]) begin
        nrdy_log[s][probes.nrdy_write_index[s]] = probes.nrdy_write_entry[s];
        nrdy_at_reset[s][probes.nrdy_write_index[s]] = 0;
      end
      if (probes.event_taken[s]) begin
        logic [3:0] index;
        index = probes.event_read_index[s];
        if (event_at_reset[s][index])
          report($sformatf("%s link half applies event %0d (%s), written at the edge at which the core reset asserted",
                           side_name(s), index, probes.event_name(probes.event_head[s])));
        else if (probes.event_head[s] !== event_log[s][index])
          report($sformatf("%s link half applies event %0d as %s, written as %s", side_name(s), index,
                           probes.event_name(probes.event_head[s]), probes.event_name(event_log[s][index])));
      end
    end

  always @(negedge core_clk)
    for (int s = 0; s < 2; s++) begin
      if (probes.event_write_due[s]) begin
        event_log[s][probes.event_write_index[s]] = probes.event_write_entry[s];
        event_at_reset[s][probes.event_write_index[s]] = 0;
      end
      if (probes.nrdy_taken[s]) begin
        logic [3:0] index;
        index = probes.nrdy_read_index[s];
        if (nrdy_at_reset[s][index])
          report($sformatf("%s core half takes NRDY report %0d (%s), written at the edge at which the link reset asserted",
                           side_name(s), index, probes.nrdy_name(probes.nrdy_head[s])));
        else if (probes.nrdy_head[s] !== nrdy_log[s][index])
          report($sformatf("%s core half takes NRDY report %0d as %s, written as %s", side_name(s), index,
                           probes.nrdy_name(probes.nrdy_head[s]), probes.nrdy_name(nrdy_log[s][index])));
      end
    end

  // Reports come on each side every few link cycles, whatever the counts,
  // so ERDYs already under way answer some of them twice. Such extra ERDYs
  // are let through the model, and a missing one is still found.
  always @(negedge link_clk)
    if (!finished && nrdy_feed.size() > 0)
      for (int s = 0; s < 2; s++)
        if ($urandom_range(3) == 0)
          nrdy_jobs[s].push_back(nrdy_feed[$urandom_range(nrdy_feed.size() - 1)]);

  // No map load or restart marks an isochronous or unmapped endpoint, and no
  // report is sent on one, so an ERDY there comes from a wrong report.
  always @(negedge link_clk)
    if (iso_erdy_watch)
      for (int s = 0; s < 2; s++)
        if (erdy_valid[s] === 1'b1 && !(s == HU && erdy_ep[s] == CFG_EP)) begin
          map_entry_t entry;
          if (!model.lookup(s, int'(erdy_in[s]), int'(erdy_ep[s]), entry) || entry.kind == KIND_ISO)
            report($sformatf("%s ERDY on %s, which is isochronous or unmapped and saw no NRDY",
                             side_name(s), probes.endpoint_name(erdy_in[s], erdy_ep[s])));
        end

  // A link reset asserts at the rising edge of link_clk that writes an NRDY
  // report, for an IN endpoint in every other try, and a little after such
  // an edge. The report written at the reset's own edge must never be shown
  // to the core half. Endpoint 3 of each side is isochronous and gets no
  // report, so a report on OUT or IN 1 and 2 with bits of the other would
  // show there as an ERDY.
  task automatic test_nrdy_reset_edge();
    real offsets [$] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.001, 0.01, 0.1, 0.5, 1.0, 2.0};
    int hits = 0;
    standard_plan(256, 3);
    plan[PH][OUT * 16 + 3] = make_entry(2, KIND_ISO, 256, 3, 0);
    plan[HU][IN * 16 + 3] = make_entry(2, KIND_ISO, 256, 3, 0);
    plan[HU][OUT * 16 + 3] = make_entry(6, KIND_ISO, 256, 3, 0);
    plan[PH][IN * 16 + 3] = make_entry(6, KIND_ISO, 256, 3, 0);
    start_block();
    model.erdy_loose = 1;
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    nrdy_feed = '{1, 2, 4, 16 + 1, 16 + 2, 16 + 4};
    iso_erdy_watch = 1;
    foreach (offsets[i]) begin
      bit want_in = i % 2;
      int side = -1;
      int waited = 0;
      bit due [2];
      logic [3:0] at_edge [2];
      logic [3:0] pointer;
      logic [3:0] index;
      logic [4:0] entry;
      logic [4:0] written;
      bit taken;
      bit shown;
      realtime write_time;
      realtime fall;
      random_traffic(PH, 30, 17, 256);
      random_traffic(HU, 30, 17, 256);
      wait_mid_traffic(20000);

      // a falling edge of link_clk ahead of a report of the wanted kind
      while (side < 0 && waited < 20000) begin
        @(negedge link_clk);
        waited++;
        for (int s = 0; s < 2; s++)
          if (side < 0 && probes.nrdy_write_due[s] && probes.nrdy_write_entry[s][0] == want_in)
            side = s;
      end
      if (side < 0) begin
        report($sformatf("bench: no NRDY write of the wanted kind (in %0b) found", want_in));
        continue;
      end
      for (int s = 0; s < 2; s++) begin
        due[s] = probes.nrdy_write_due[s];
        at_edge[s] = probes.nrdy_write_index[s];
      end
      index = at_edge[side];
      pointer = probes.nrdy_write_pointer[side];
      entry = probes.nrdy_write_entry[side];
      write_time = $realtime + link_period / 2.0;
      #(link_period / 2.0 + offsets[i]);
      link_rst_n = 0;
      fall = $realtime;
      reset_bookkeeping(0);
      if (offsets[i] == 0.0)
        for (int s = 0; s < 2; s++)
          if (due[s])
            nrdy_at_reset[s][at_edge[s]] = 1;

      // what the FIFO took at the edge, read back at the next falling edge
      @(negedge link_clk);
      written = probes.nrdy_stored(side, index[2:0]);
      taken = probes.nrdy_write_index[side] == index + 4'd1;
      $display("link reset at %0.3f ns, %0.3f ns from the %s NRDY write at %0.3f ns (%s): entry %s, pointer to the core half %0s",
               fall, fall - write_time, side_name(side), write_time, probes.nrdy_name(entry),
               !taken ? "not written" : written === entry ? "written whole" : {"written as ", probes.nrdy_name(written)},
               probes.nrdy_write_pointer[side] != pointer ? "moved" : "held");
      if (offsets[i] == 0.0 && taken)
        hits++;

      // the report written at the reset edge stays hidden from the core half
      shown = 0;
      for (int k = 0; k < 3; k++) begin
        if (probes.binary(probes.nrdy_write_pointer[side]) == index + 4'd1)
          shown = 1;
        if (k < 2)
          @(negedge link_clk);
      end
      if (offsets[i] == 0.0 && taken && shown)
        report($sformatf("%s NRDY FIFO shows the core half the report written at %0.3f ns, the edge at which the link reset asserted (%s)",
                         side_name(side), write_time, probes.nrdy_name(entry)));

      wait_link(20);
      reset_rise(0);
      wait_open(4000);
      resync("after a link reset on an NRDY write");
      model.erdy_loose = 1;
    end
    $display("link resets on an NRDY write: %0d of 6 landed on the writing edge", hits);
    if (hits == 0)
      report("bench: no link reset landed on an edge that wrote an NRDY report");
    nrdy_feed.delete();
    final_checks();
    iso_erdy_watch = 0;
  endtask

  // A core reset asserts at the rising edge of core_clk that writes an event
  // for a side, an ERDY in every other try and a count otherwise, or at an
  // offset from that edge. The event written at the reset's own edge must
  // never be shown to the link half. In the link cycles before the link half
  // sees the reset, a ready bit may rise only for an add, and an ERDY may be
  // offered only for an ERDY, that was written before that edge or was
  // already in the link half.
  localparam logic [1:0] EVENT_ADD = 2'd0, EVENT_ERDY = 2'd2;

  task automatic test_event_reset_edge();
    real offsets [$] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, -0.001, 0.001, -0.1, 0.1, -1.0, 1.0};
    int hits = 0;
    standard_plan(256, 3);
    start_block();
    model.erdy_loose = 1;
    request_auto[PH] = 1;
    request_auto[HU] = 1;
    nrdy_feed = '{1, 2, 3, 4, 16 + 1, 16 + 2, 16 + 3, 16 + 4};
    foreach (offsets[i]) begin
      logic [1:0] wanted = i % 2 ? EVENT_ERDY : EVENT_ADD;
      int side = -1;
      int waited = 0;
      bit due [2];
      logic [3:0] at_edge [2];
      logic [31:0] add_ok [2];
      logic [31:0] erdy_ok [2];
      logic [31:0] ready_before [2];
      logic [3:0] pointer;
      logic [3:0] index;
      logic [6:0] entry;
      logic [6:0] written;
      bit taken;
      bit shown;
      realtime write_time;
      realtime fall;
      random_traffic(PH, 30, 17, 256);
      random_traffic(HU, 30, 17, 256);
      wait_mid_traffic(20000);

      // a falling edge of core_clk ahead of an event of the wanted kind
      while (side < 0 && waited < 20000) begin
        @(negedge core_clk);
        waited++;
        for (int s = 0; s < 2; s++)
          if (side < 0 && probes.event_write_due[s] && probes.event_write_entry[s][6:5] == wanted)
            side = s;
      end
      if (side < 0) begin
        report($sformatf("bench: no event write of the wanted kind (op %0d) found", wanted));
        continue;
      end

      // what each link half may still apply, by {in, ep}: the events not yet
      // read, and the one at the write edge only if the reset comes after it
      for (int s = 0; s < 2; s++) begin
        logic [3:0] next;
        logic [3:0] last;
        logic [6:0] unread;
        due[s] = probes.event_write_due[s];
        at_edge[s] = probes.event_write_index[s];
        last = due[s] && offsets[i] > 0.0 ? at_edge[s] + 4'd1 : at_edge[s];
        add_ok[s] = '0;
        erdy_ok[s] = probes.erdy_pending[s];
        if (erdy_valid[s])
          erdy_ok[s][{erdy_in[s], erdy_ep[s]}] = 1'b1;
        for (next = probes.event_read_index[s]; next != last; next++) begin
          unread = next == at_edge[s] ? probes.event_write_entry[s] : event_log[s][next];
          if (unread[6:5] == EVENT_ADD)
            add_ok[s][{unread[0], unread[4:1]}] = 1'b1;
          if (unread[6:5] == EVENT_ERDY)
            erdy_ok[s][{unread[0], unread[4:1]}] = 1'b1;
        end
        ready_before[s] = {in_ready[s], out_ready[s]};
      end
      index = at_edge[side];
      pointer = probes.event_write_pointer[side];
      entry = probes.event_write_entry[side];
      write_time = $realtime + core_period / 2.0;
      #(core_period / 2.0 + offsets[i]);
      core_rst_n = 0;
      fall = $realtime;
      reset_bookkeeping(1);
      if (offsets[i] <= 0.0)
        for (int s = 0; s < 2; s++)
          if (due[s])
            event_at_reset[s][at_edge[s]] = 1;

      fork
        // the link ports until the link half has closed
        for (int k = 0; k < 6; k++) begin
          @(negedge link_clk);
          for (int s = 0; s < 2; s++) begin
            logic [31:0] ready_now = {in_ready[s], out_ready[s]};
            logic [31:0] risen = ready_now & ~ready_before[s] & ~add_ok[s];
            if (risen != 0)
              report($sformatf("%s ready bits %08h rose %0d link cycles after the core reset, with no add written before it",
                               side_name(s), risen, k + 1));
            ready_before[s] = ready_now;
            if (erdy_valid[s] && !erdy_ok[s][{erdy_in[s], erdy_ep[s]}])
              report($sformatf("%s ERDY on %s offered %0d link cycles after the core reset, with none written before it",
                               side_name(s), probes.endpoint_name(erdy_in[s], erdy_ep[s]), k + 1));
          end
        end

        // the event written at the reset edge stays hidden from the link half
        begin
          @(negedge core_clk);
          written = probes.event_stored(side, index[2:0]);
          taken = probes.event_write_index[side] == index + 4'd1;
          $display("core reset at %0.3f ns, %0.3f ns from the %s event write at %0.3f ns (%s): entry %s, pointer to the link half %0s",
                   fall, fall - write_time, side_name(side), write_time, probes.event_name(entry),
                   !taken ? "not written" : written === entry ? "written whole" : {"written as ", probes.event_name(written)},
                   probes.event_write_pointer[side] != pointer ? "moved" : "held");
          if (offsets[i] == 0.0 && taken)
            hits++;
          shown = 0;
          for (int k = 0; k < 3; k++) begin
            if (probes.binary(probes.event_write_pointer[side]) == index + 4'd1)
              shown = 1;
            if (k < 2)
              @(negedge core_clk);
          end
          if (offsets[i] == 0.0 && taken && shown)
            report($sformatf("%s event FIFO shows the link half the event written at %0.3f ns, the edge at which the core reset asserted (%s)",
                             side_name(side), write_time, probes.event_name(entry)));
        end
      join

      wait_link(20);
      reset_rise(1);
      wait_open(4000);
      start_block();
      model.erdy_loose = 1;
      request_auto[PH] = 1;
      request_auto[HU] = 1;
    end
    $display("core resets on an event write: %0d of 6 landed on the writing edge", hits);
    if (hits == 0)
      report("bench: no core reset landed on an edge that wrote an event");
    nrdy_feed.delete();
    final_checks();
  endtask

  // The configuration unit's answer waits at a full head-unit TX FIFO, and
  // its line index is forced to 3, which no reachable state gives, for one
  // cycle. The line offered to the adapter must still hold no unknown bit,
  // so that no read leaves the 12-word command table.
  task automatic test_cfg_table();
    command_t list [$];
    bit done = 0;
    int waited = 0;
    logic [127:0] offered;
    logic [127:0] taken;
    standard_plan();
    start_block();
    wait_idle(2000);

    // a four-line packet fills the TX FIFO ahead of the answer
    send(PH, 1, 64);
    wait_until_sent(PH, 400);
    while (!in_ready[HU][1] && waited < 400) begin
      @(posedge link_clk);
      waited++;
    end
    tx_stall[HU] = 100;
    request_jobs[HU].push_back(1);
    list = '{command(OP_READ_REG, REG_ID), command(OP_READ_REG, REG_PIPES),
             command(OP_READ_REG, REG_MAP_SELECT), command(OP_READ_REG, REG_ECC_INJECT)};
    fork
      begin
        configure(list, 1);
        done = 1;
      end
    join_none
    waited = 0;
    while (!(probes.cfg_sending && !probes.cfg_line_ready) && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 4000)
      report("bench: the answer never waited at a full head-unit TX FIFO");
    else begin
      @(negedge core_clk);
      note($sformatf("send_line forced from %0d to 3 while the answer waits", probes.send_line()));
      probes.force_send_line();
      @(posedge core_clk);
      #1;
      offered = probes.cfg_line_data;
      taken = probes.hu_line_data;
      if ($isunknown(offered))
        report($sformatf("u_cfg offers a TX line with unknown bits while send_line is 3: %h", offered));
      if ($isunknown(taken))
        report($sformatf("head-unit adapter sees a TX line with unknown bits while send_line is 3: %h", taken));
      @(negedge core_clk);
      probes.release_send_line();
    end
    tx_stall[HU] = 0;
    waited = 0;
    while (!done && waited < 4000) begin
      @(posedge link_clk);
      waited++;
    end
    final_checks();
  endtask

  initial begin
    wait (started);
    if (test_name == "switch_resets") begin
      test_switch_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "tx_reset_edge") begin
      test_tx_reset_edge();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "rx_reset_edge") begin
      test_rx_reset_edge();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "nrdy_reset_edge") begin
      test_nrdy_reset_edge();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "event_reset_edge") begin
      test_event_reset_edge();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "cfg_table") begin
      test_cfg_table();
      finish_run();
    end
  end
`endif

endmodule
