// Per-pipe flow state: credits, queued packets, isochronous intervals and pending ERDY.
module epr_flow #(
  parameter int PIPES = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_lock,
  output logic                    core_open,

  // ACTIVE MAPS AND LOADS (0 PHONE, 1 HEAD)
  input  logic [1:0][31:0][26:0]  map_entries,
  input  logic [1:0]              load_entry_valid,
  input  logic [1:0][4:0]         load_entry_index,
  input  logic [1:0][26:0]        load_entry,
  input  logic [1:0]              load_done,
  input  logic [1:0]              check_entry_valid,
  input  logic [1:0]              check_done,
  output logic                    map_load_start,
  output logic                    map_check_start,
  output logic                    map_load_select,

  // MAP SWITCH
  input  logic                    switch_request,
  input  logic                    switch_select,
  output logic                    switch_done,
  output logic                    switch_refused,   // with switch_done: over the page budget
  output logic                    rx_hold,
  output logic                    tx_hold,
  output logic                    drop_queued,      // free every queued packet, one cycle
  input  logic [1:0]              engine_idle,

  // ENGINES (0 U_P2H, 1 U_H2P)
  input  logic [1:0]              start_valid,
  input  logic [1:0][PIPES-1:0]   start_pipes,      // one-hot, as are the three below
  output logic [1:0]              start_ok,
  input  logic [1:0]              done_valid,
  input  logic [1:0][PIPES-1:0]   done_pipes,
  input  logic [1:0]              done_queued,
  input  logic [1:0]              dequeue_valid,
  input  logic [1:0][PIPES-1:0]   dequeue_pipes,
  input  logic [1:0]              sent_valid,
  input  logic [1:0][PIPES-1:0]   sent_pipes,
  input  logic [1:0]              sent_clean,

  // ADAPTERS (0 PHONE, 1 HEAD)
  input  logic [1:0]              link_up,
  input  logic [1:0]              drained,          // the side's drain mark has come back
  input  logic [1:0]              nrdy_valid,
  input  logic [1:0][3:0]         nrdy_ep,
  input  logic [1:0]              nrdy_in,
  input  logic [1:0]              issued_valid,     // the controller took an ERDY
  input  logic [1:0][3:0]         issued_ep,
  input  logic [1:0]              issued_in,
  output logic [1:0]              event_valid,
  output logic [1:0][1:0]         event_op,
  output logic [1:0][3:0]         event_ep,
  output logic [1:0]              event_in,
  input  logic [1:0]              event_ready,

  // ENDPOINT 15 OF THE HEAD UNIT
  input  logic                    cfg_event_valid,
  input  logic [1:0]              cfg_event_op,
  input  logic                    cfg_event_in,
  output logic                    cfg_event_ready,

  // STATUS READ
  input  logic [4:0]              status_pipe,
  output logic [25:0]             status
);

  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_ERDY = 2'd2;
  localparam logic [1:0] OP_SWITCH = 2'd3;        // endpoint 0 hold or release, 1 drain mark
  localparam int PAGE_BUDGET = 256;

  typedef enum logic [3:0] {
    RUN,
    CHECK,
    CLOSE,
    DRAIN,
    FLUSH,
    SETTLE,
    DROP,
    LOAD,
    INIT
  } phase_t;

  // PIPE STATE
  logic [PIPES-1:0][4:0] credits;
  logic [PIPES-1:0][4:0] credit_owed;       // credits not yet sent to the adapter
  logic [PIPES-1:0][4:0] queued;
  logic [PIPES-1:0][4:0] queued_owed;       // queued packets not yet announced
  logic [PIPES-1:0]      erdy_out;
  logic [PIPES-1:0]      erdy_in;
  logic [1:0][31:0]      erdy_passed;       // by {in, ep}, passed to the adapter, its ERDY not yet taken
  logic [1:0]            load_waiting;      // the old map's marks still wait, so the load's wait too
  logic [PIPES-1:0]      iso_done;
  logic [PIPES-1:0][7:0] missed;

  // PIPE BINDING UNDER THE ACTIVE MAP
  logic [PIPES-1:0]      out_valid;
  logic [PIPES-1:0]      out_side;
  logic [PIPES-1:0][3:0] out_ep;
  logic [PIPES-1:0]      in_valid;
  logic [PIPES-1:0]      in_side;
  logic [PIPES-1:0][3:0] in_ep;
  logic [PIPES-1:0][3:0] burst;
  logic [PIPES-1:0]      iso;
  logic [PIPES-1:0]      in_iso;
  logic [PIPES-1:0][2:0] interval;

  phase_t                phase;
  phase_t                phase_next;
  logic                  load_select_q;
  logic [1:0]            loads_seen;
  logic [1:0]            link_up_q;
  logic [1:0]            announce;

  // Decodes of the phase, registered with it, so that no scan path starts
  // at the phase register's compare.
  logic                  running;
  logic                  clearing;
  logic                  flush;
  logic                  nrdy_open;
  logic                  closed;              // IN requests held at the adapters
  logic                  initialising;

  // CORE OPEN
  // All state here and the free bitmap come out of reset rebuilt, so the
  // ports may open one cycle after the reset ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= !test_lock;
    end
  end

  // CREDIT CHECK
  // Both takes are judged on the value at the start of the cycle; the phone
  // engine goes first when both name one pipe. Each pipe decides its own
  // takes, so the update does not wait for the answers.
  logic [1:0][PIPES-1:0] take;

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      take[0][pipe] = start_valid[0] && start_pipes[0][pipe] && (credits[pipe] != 5'd0);
      take[1][pipe] = start_valid[1] && start_pipes[1][pipe]
                    && (credits[pipe] > {4'd0, take[0][pipe]});
    end
  end

  assign start_ok[0] = |take[0];
  assign start_ok[1] = |take[1];

  // NRDY REPORTS
  // Reports are kept by endpoint until they can be applied through the
  // active map, which they cannot while a map switch clears and reloads it.
  // The picked report's map entry is registered and marks its ERDY a cycle
  // later, because the pick, the map lookup and the mark did not fit in one
  // cycle once routed (sign-off run S8). A report picked in the last open
  // cycle of a switch thus marks in the first cycle of the flush, under the
  // old map, and is issued or replaced by the load's marks.
  logic [1:0][31:0] nrdy_seen;
  logic [1:0]       nrdy_found;
  logic [1:0][4:0]  nrdy_pick;
  logic [1:0]       nrdy_apply;
  logic [1:0][26:0] nrdy_entry;
  logic [1:0]       nrdy_mark;                // a picked report, a cycle later
  logic [1:0]       nrdy_mark_in;
  logic [1:0][3:0]  nrdy_mark_ep;
  logic [1:0]       nrdy_mark_waiting;
  logic [1:0]       nrdy_mark_valid;
  logic [1:0][4:0]  nrdy_mark_pipe;

  for (genvar side = 0; side < 2; side++) begin : g_nrdy
    epr_find_first #(
      .WIDTH      (32),
      .INDEX_BITS (5)
    ) u_pick (
      .request (nrdy_seen[side]),
      .found   (nrdy_found[side]),
      .index   (nrdy_pick[side])
    );

    assign nrdy_apply[side] = nrdy_open && nrdy_found[side];
    assign nrdy_entry[side] = map_entries[side][nrdy_pick[side]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        nrdy_mark[side] <= 1'b0;
        nrdy_mark_in[side] <= 1'b0;
        nrdy_mark_ep[side] <= 4'd0;
        nrdy_mark_valid[side] <= 1'b0;
        nrdy_mark_pipe[side] <= 5'd0;
      end else begin
        nrdy_mark[side] <= nrdy_apply[side];
        nrdy_mark_in[side] <= nrdy_pick[side][4];
        nrdy_mark_ep[side] <= nrdy_pick[side][3:0];
        nrdy_mark_valid[side] <= nrdy_entry[side][5];
        nrdy_mark_pipe[side] <= nrdy_entry[side][4:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        nrdy_seen[side] <= 32'd0;
      end else begin
        if (nrdy_apply[side]) begin
          nrdy_seen[side][nrdy_pick[side]] <= 1'b0;
        end
        if (nrdy_valid[side] && !((side == 1) && (nrdy_ep[side] == 4'd15))
            && !erdy_passed[side][{nrdy_in[side], nrdy_ep[side]}]) begin
          nrdy_seen[side][{nrdy_in[side], nrdy_ep[side]}] <= 1'b1;
        end
      end
    end
  end

  // EVENT SCAN
  // Candidates are registered and picked a cycle later, which keeps the
  // pick off the paths that compute them. An owed count loses a picked event
  // a cycle after the pick, from the registered pick, so the pick does not
  // reach the count either. A candidate picked is so masked for the next two
  // cycles, while its registered bit may still show it. An ERDY is also
  // checked against the owed count of that cycle, so that it never overtakes
  // a count event of its endpoint.
  logic [1:0][3:0][PIPES-1:0]  candidate;     // [side][add out, add in, erdy out, erdy in][pipe]
  logic [1:0][3:0][PIPES-1:0]  candidate_q;
  logic [1:0][3:0][PIPES-1:0]  eligible;
  logic [1:0][3:0][PIPES-1:0]  earlier;       // an eligible pipe below, by prefix OR
  logic [1:0][3:0][PIPES-1:0]  first;         // one-hot
  logic [1:0][3:0]             kind_found;
  logic [1:0][3:0]             kind_pick;     // one-hot
  logic [1:0][3:0][PIPES-1:0]  picked;
  logic [1:0][3:0][PIPES-1:0]  picked_q;
  logic [1:0][1:0][PIPES-1:0]  picked_count_q;  // count kinds, two cycles back
  logic [1:0][3:0][PIPES-1:0]  phase_gate;
  logic [PIPES-1:0]            credit_clear;  // no credit owed
  logic [PIPES-1:0]            queued_clear;
  logic [1:0]                  load_ok;
  logic [1:0]                  hold_sent;     // the adapter holds IN requests
  logic [1:0]                  hold_load;
  logic [1:0]                  cfg_first;
  logic [1:0]                  scan_load;
  logic [1:0][3:0]             scan_ep;
  logic [1:0][5:0]             clear_index;
  logic [1:0]                  clear_done;
  logic [1:0]                  clear_load;
  logic                        cfg_load;
  logic [1:0][PIPES-1:0]       pick_credit;
  logic [1:0][PIPES-1:0]       pick_queued;
  logic [1:0][PIPES-1:0]       pick_erdy_out;
  logic [1:0][PIPES-1:0]       pick_erdy_in;

  // Phase gates apply as candidates are registered, a cycle ahead of use.
  // Counts go out only while running, ERDYs also in the flush of a switch.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        phase_gate[side][0][pipe] = running;
        phase_gate[side][1][pipe] = running;
        phase_gate[side][2][pipe] = running || flush;
        phase_gate[side][3][pipe] = running || flush;
      end
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      credit_clear[pipe] = (credit_owed[pipe] == 5'd0);
      queued_clear[pipe] = (queued_owed[pipe] == 5'd0);
    end
    for (int side = 0; side < 2; side++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        candidate[side][0][pipe] = out_valid[pipe] && (out_side[pipe] == 1'(side)) && !credit_clear[pipe];
        candidate[side][1][pipe] = in_valid[pipe] && (in_side[pipe] == 1'(side)) && !queued_clear[pipe];
        candidate[side][2][pipe] = out_valid[pipe] && (out_side[pipe] == 1'(side)) && erdy_out[pipe]
                                 && !load_waiting[side]
                                 && (flush || ((credits[pipe] != 5'd0) && credit_clear[pipe]));
        candidate[side][3][pipe] = in_valid[pipe] && (in_side[pipe] == 1'(side)) && erdy_in[pipe]
                                 && !load_waiting[side]
                                 && (flush || ((queued[pipe] != 5'd0) && queued_clear[pipe]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_q <= '0;
      picked_q <= '0;
      picked_count_q <= '0;
    end else begin
      // a link restart rewrites the owed counts, so no registered candidate
      // of that cycle survives it
      candidate_q <= ((|announce) || (|(~link_up))) ? '0 : candidate & phase_gate;
      picked_q <= picked;
      for (int side = 0; side < 2; side++) begin
        picked_count_q[side] <= picked_q[side][1:0];
      end
    end
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        eligible[side][0][pipe] = candidate_q[side][0][pipe];
        eligible[side][1][pipe] = candidate_q[side][1][pipe];
        eligible[side][2][pipe] = candidate_q[side][2][pipe] && erdy_out[pipe]
                                && (flush || credit_clear[pipe]);
        eligible[side][3][pipe] = candidate_q[side][3][pipe] && erdy_in[pipe]
                                && (flush || queued_clear[pipe]);
        for (int kind = 0; kind < 4; kind++) begin
          eligible[side][kind][pipe] = eligible[side][kind][pipe] && !picked_q[side][kind][pipe];
        end
        for (int kind = 0; kind < 2; kind++) begin
          eligible[side][kind][pipe] = eligible[side][kind][pipe] && !picked_count_q[side][kind][pipe];
        end
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_scan
    for (genvar kind = 0; kind < 4; kind++) begin : g_kind
      logic [5:0][PIPES-1:0] scan;

      assign scan[0] = {eligible[side][kind][PIPES-2:0], 1'b0};
      for (genvar stage = 0; stage < 5; stage++) begin : g_stage
        assign scan[stage + 1] = scan[stage] | (scan[stage] << (1 << stage));
      end
      assign earlier[side][kind] = scan[5];
      assign first[side][kind] = eligible[side][kind] & ~earlier[side][kind];
      assign kind_found[side][kind] = |eligible[side][kind];
    end
  end

  // The hold or release of IN requests goes first, then endpoint 15 events
  // of the head unit, then the clearing sweep of a map switch, then credits,
  // queued packets and ERDY in that order. The release at the end of a
  // switch so goes out ahead of every count of the new map.
  assign cfg_load = cfg_event_valid && load_ok[1] && !hold_load[1];
  assign cfg_event_ready = load_ok[1] && !hold_load[1];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      load_ok[side] = link_up[side] && (!event_valid[side] || event_ready[side]);
      hold_load[side] = load_ok[side] && (closed != hold_sent[side]);
      cfg_first[side] = (side == 1) && cfg_event_valid;
      // with the crossing down the adapter's counts are cleared anyway, so
      // the sweep runs on without sending
      clear_load[side] = clearing && !clear_done[side]
                       && ((hold_sent[side] && load_ok[side] && !cfg_first[side]) || !link_up[side]);
      scan_load[side] = load_ok[side] && !hold_load[side] && !clear_load[side] && !cfg_first[side]
                      && (|kind_found[side]);
      kind_pick[side][0] = kind_found[side][0];
      kind_pick[side][1] = kind_found[side][1] && !kind_found[side][0];
      kind_pick[side][2] = kind_found[side][2] && !(|kind_found[side][1:0]);
      kind_pick[side][3] = kind_found[side][3] && !(|kind_found[side][2:0]);
      // a picked kind is found, so the pick needs only the port
      for (int kind = 0; kind < 4; kind++) begin
        picked[side][kind] = first[side][kind]
                           & {PIPES{kind_pick[side][kind] && load_ok[side] && !hold_load[side]
                                    && !clear_load[side] && !cfg_first[side]}};
      end
      pick_credit[side] = picked_q[side][0];
      pick_queued[side] = picked_q[side][1];
      pick_erdy_out[side] = picked[side][2];
      pick_erdy_in[side] = picked[side][3];
      scan_ep[side] = 4'd0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        scan_ep[side] = scan_ep[side]
                      | ({4{first[side][0][pipe] & kind_pick[side][0]}} & out_ep[pipe])
                      | ({4{first[side][1][pipe] & kind_pick[side][1]}} & in_ep[pipe])
                      | ({4{first[side][2][pipe] & kind_pick[side][2]}} & out_ep[pipe])
                      | ({4{first[side][3][pipe] & kind_pick[side][3]}} & in_ep[pipe]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 2'b00;
      event_op <= '0;
      event_ep <= '0;
      event_in <= 2'b00;
      clear_index <= '0;
      hold_sent <= 2'b00;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (event_valid[side] && event_ready[side]) begin
          event_valid[side] <= 1'b0;
        end
        if (hold_load[side]) begin
          event_valid[side] <= 1'b1;
          event_op[side] <= OP_SWITCH;
          event_ep[side] <= 4'd0;
          event_in[side] <= closed;
          hold_sent[side] <= closed;
        end else if ((side == 1) && cfg_load) begin
          event_valid[side] <= 1'b1;
          event_op[side] <= cfg_event_op;
          event_ep[side] <= 4'd15;
          event_in[side] <= cfg_event_in;
        end else if (clear_load[side]) begin
          // index 32 ends the sweep with the drain mark
          event_valid[side] <= 1'b1;
          event_op[side] <= clear_index[side][5] ? OP_SWITCH : OP_CLEAR;
          event_ep[side] <= clear_index[side][5] ? 4'd1 : clear_index[side][3:0];
          event_in[side] <= clear_index[side][5] | clear_index[side][4];
        end else if (scan_load[side]) begin
          event_valid[side] <= 1'b1;
          event_op[side] <= (kind_pick[side][2] || kind_pick[side][3]) ? OP_ERDY : OP_ADD;
          event_ep[side] <= scan_ep[side];
          event_in[side] <= kind_pick[side][1] || kind_pick[side][3];
        end
        // a crossing that goes down takes the event and the hold with it
        if (!link_up[side]) begin
          event_valid[side] <= 1'b0;
          hold_sent[side] <= 1'b0;
        end
        if (!clearing) begin
          clear_index[side] <= 6'd0;
        end else if (clear_load[side]) begin
          // the head unit's endpoint 15 belongs to the configuration unit
          if ((side == 1) && (clear_index[side][3:0] == 4'd14)) begin
            clear_index[side] <= clear_index[side] + 6'd2;
          end else begin
            clear_index[side] <= clear_index[side] + 6'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      clear_done[side] = clear_index[side][5] & clear_index[side][0];
    end
  end

  // ERDY MARKS IN THE ADAPTERS
  // A mark passed to an adapter waits there for the endpoint's count, and
  // PIPE_STATUS shows it from the event register on until the adapter reports
  // that the controller took its ERDY. An endpoint passes no second mark
  // while one waits, so each report ends exactly one. NRDY reports come
  // through the same FIFO in the order of the pins, so a report that finds a
  // mark passed on its endpoint is answered by that mark's ERDY and adds
  // nothing. A crossing that goes down and the test lock clear the adapter's
  // marks, and these with them.
  logic [1:0][31:0] erdy_sending;
  logic [1:0][31:0] erdy_issued;
  logic [1:0][31:0] erdy_waiting;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      erdy_sending[side] = '0;
      erdy_issued[side] = '0;
      if (event_valid[side] && (event_op[side] == OP_ERDY)) begin
        erdy_sending[side][{event_in[side], event_ep[side]}] = 1'b1;
      end
      if (issued_valid[side]) begin
        erdy_issued[side][{issued_in[side], issued_ep[side]}] = 1'b1;
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_passed
    for (genvar index = 0; index < 32; index++) begin : g_index
      // the head unit's endpoint 15 belongs to the configuration unit
      if ((side == 1) && (index % 16 == 15)) begin : g_none
        assign erdy_waiting[side][index] = 1'b0;
        assign erdy_passed[side][index] = 1'b0;
      end else begin : g_mark
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            erdy_waiting[side][index] <= 1'b0;
          end else if (!link_up[side] || !core_open) begin
            erdy_waiting[side][index] <= 1'b0;
          end else if (erdy_sending[side][index]) begin
            erdy_waiting[side][index] <= 1'b1;
          end else if (erdy_issued[side][index]) begin
            erdy_waiting[side][index] <= 1'b0;
          end
        end

        assign erdy_passed[side][index] = erdy_waiting[side][index] || erdy_sending[side][index];
      end
    end
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      nrdy_mark_waiting[side] = erdy_passed[side][{nrdy_mark_in[side], nrdy_mark_ep[side]}];
    end
  end

  // PAGE BUDGET
  // Each mapped OUT endpoint of the selected map may hold burst + 1 packets
  // of max_packet bytes. Terms are registered before they are summed.
  logic [1:0][7:0]  budget_term;
  logic [1:0]       budget_term_valid;
  logic [1:0][12:0] budget_sum;
  logic [13:0]      budget_total;
  logic [1:0]       checks_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_term <= '0;
      budget_term_valid <= 2'b00;
      budget_sum <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        budget_term_valid[side] <= check_entry_valid[side] && load_entry[side][5];
        budget_term[side] <= page_term(load_entry[side][18:8], load_entry[side][22:19]);
        if (map_check_start) begin
          budget_sum[side] <= 13'd0;
        end else if (budget_term_valid[side]) begin
          budget_sum[side] <= budget_sum[side] + {5'd0, budget_term[side]};
        end
      end
    end
  end

  function automatic logic [7:0] page_term(input logic [10:0] max_packet, input logic [3:0] burst_field);
    logic [3:0] pages;
    pages = max_packet[10:7] + {3'd0, (max_packet[6:0] != 7'd0)};
    page_term = 8'(pages) * (8'(burst_field) + 8'd1);
  endfunction

  assign budget_total = {1'b0, budget_sum[0]} + {1'b0, budget_sum[1]};

  // MAP SWITCH
  // A switch is first checked against the page budget and refused when over
  // it. Otherwise IN requests are held and every count in the adapters is
  // cleared, which closes both sides, except the head unit's endpoint 15,
  // and each side gets its drain mark. Whatever was taken before the clear is
  // left to finish under the old map, however long its controller pauses, and
  // the ERDYs pending under it are sent. Then every queued packet is dropped,
  // the new map loaded, and its counts announced.
  localparam int DROP_CYCLES = 4;         // last page frees and queue reads land

  logic any_erdy;
  logic [2:0] wait_count;
  logic [1:0] checks_now;
  logic [1:0] drained_seen;

  // A side whose crossing goes down after the close loses its open packet
  // and requests with it, so it counts as drained for the rest of the switch.
  // The adapter's report is cleared by the hold written at the close, so a
  // report seen here belongs to this switch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_seen <= 2'b00;
    end else if ((phase == CLOSE) || (phase == DRAIN)) begin
      drained_seen <= drained_seen | drained | ~link_up;
    end else begin
      drained_seen <= 2'b00;
    end
  end

  // A side whose crossing is down cannot take its ERDYs, and its link reset
  // marks new ones when it comes back, so it does not hold up the flush.
  always_comb begin
    any_erdy = 1'b0;
    for (int side = 0; side < 2; side++) begin
      any_erdy = any_erdy || (link_up[side] && ((|candidate[side][2]) || (|candidate[side][3])
                                               || (|candidate_q[side][2]) || (|candidate_q[side][3])));
    end
  end
  assign checks_now = checks_seen | check_done;

  always_comb begin
    phase_next = phase;
    case (phase)
      RUN: begin
        if (switch_request && !switch_done) begin
          phase_next = CHECK;
        end
      end
      CHECK: begin
        if ((&checks_seen) && !(|budget_term_valid)) begin
          phase_next = (budget_total > 14'(PAGE_BUDGET)) ? RUN : CLOSE;
        end
      end
      CLOSE: begin
        if (&clear_done) begin
          phase_next = DRAIN;
        end
      end
      DRAIN: begin
        if ((&drained_seen) && (&engine_idle)) begin
          phase_next = FLUSH;
        end
      end
      FLUSH: begin
        if (!any_erdy) begin
          phase_next = SETTLE;
        end
      end
      SETTLE: begin
        if (&engine_idle) begin
          phase_next = DROP;
        end
      end
      DROP: begin
        if (wait_count == 3'd0) begin
          phase_next = LOAD;
        end
      end
      LOAD: begin
        if (&(loads_seen | load_done)) begin
          phase_next = INIT;
        end
      end
      default: begin
        phase_next = RUN;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= RUN;
      running <= 1'b1;
      clearing <= 1'b0;
      flush <= 1'b0;
      nrdy_open <= 1'b1;
      closed <= 1'b0;
      initialising <= 1'b0;
      load_select_q <= 1'b0;
      loads_seen <= 2'b00;
      checks_seen <= 2'b00;
      map_load_start <= 1'b0;
      map_check_start <= 1'b0;
      drop_queued <= 1'b0;
      switch_done <= 1'b0;
      switch_refused <= 1'b0;
      wait_count <= 3'd0;
    end else begin
      phase <= phase_next;
      running <= (phase_next == RUN);
      clearing <= (phase_next == CLOSE);
      flush <= (phase_next == FLUSH);
      // NRDY reports go through the old map up to the flush, which then
      // sees every one of them; later ones wait for the new map
      nrdy_open <= (phase_next == RUN) || (phase_next == CHECK) || (phase_next == CLOSE)
                 || (phase_next == DRAIN);
      closed <= (phase_next != RUN) && (phase_next != CHECK);
      initialising <= (phase_next == INIT);
      map_load_start <= (phase == DROP) && (phase_next == LOAD);
      map_check_start <= (phase == RUN) && (phase_next == CHECK);
      drop_queued <= (phase == DROP) && (phase_next == LOAD);
      switch_done <= ((phase == CHECK) && (phase_next == RUN)) || (phase == INIT);
      switch_refused <= (phase == CHECK) && (phase_next == RUN);
      if (phase == RUN) begin
        load_select_q <= switch_select;
        checks_seen <= 2'b00;
      end else begin
        checks_seen <= checks_now;
      end
      if (phase == DROP) begin
        loads_seen <= 2'b00;
      end else begin
        loads_seen <= loads_seen | load_done;
      end
      if ((phase_next == DROP) && (phase != DROP)) begin
        wait_count <= 3'(DROP_CYCLES);
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
    end
  end

  assign map_load_select = load_select_q;
  assign rx_hold = (phase == SETTLE) || (phase == DROP) || (phase == LOAD) || (phase == INIT);
  assign tx_hold = (phase == DROP) || (phase == LOAD) || (phase == INIT);

  // LINK RESTART
  // A link reset clears the adapters' counts, so every count of that side is
  // announced again once the link is back, and every mapped endpoint that is
  // not isochronous gets an ERDY because the controller may have lost an NRDY
  // in the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up_q <= 2'b00;
    end else begin
      link_up_q <= link_up;
    end
  end

  assign announce = link_up & ~link_up_q;

  // INTERVAL TIMER
  // Service intervals of every pipe are aligned to one free-running counter.
  logic [15:0] interval_count;
  logic [7:0]  interval_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= 16'd0;
    end else begin
      interval_count <= interval_count + 16'd1;
    end
  end

  for (genvar shift = 0; shift < 7; shift++) begin : g_interval
    assign interval_end[shift] = &interval_count[9 + shift:0];
  end

  assign interval_end[7] = interval_end[6];

  // PIPE UPDATE
  // Every change that the requesters make to one pipe in one cycle is applied
  // together: credits lose a granted take and gain every return, queued
  // packets gain completions and lose dequeues, owed counts lose the event
  // that was sent.
  logic [PIPES-1:0][2:0] credit_gain;
  logic [PIPES-1:0]      credit_take;
  logic [PIPES-1:0][1:0] queued_gain;
  logic [PIPES-1:0][1:0] queued_loss;
  logic [PIPES-1:0]      sent_now;
  logic [PIPES-1:0]      nrdy_out_now;
  logic [PIPES-1:0]      nrdy_in_now;
  logic [PIPES-1:0][4:0] credit_next;
  logic [PIPES-1:0][4:0] queued_next;
  logic [PIPES-1:0][4:0] credit_owed_next;
  logic [PIPES-1:0][4:0] queued_owed_next;
  logic [PIPES-1:0][4:0] credit_owed_base;  // less the event sent
  logic [PIPES-1:0][4:0] queued_owed_base;
  logic [PIPES-1:0][4:0][4:0] credit_owed_step; // base plus 0 to 4
  logic [PIPES-1:0][2:0][4:0] queued_owed_step; // base plus 0 to 2
  logic [PIPES-1:0][4:0][4:0] credit_step;      // credits plus 0 to 4
  logic [PIPES-1:0][2:0][4:0] queued_step;      // queued packets plus 0 to 2
  logic [PIPES-1:0][4:0] fill;

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      credit_take[pipe] = 1'b0;
      credit_gain[pipe] = 3'd0;
      queued_gain[pipe] = 2'd0;
      queued_loss[pipe] = 2'd0;
      sent_now[pipe] = 1'b0;
      nrdy_out_now[pipe] = 1'b0;
      nrdy_in_now[pipe] = 1'b0;
      for (int engine = 0; engine < 2; engine++) begin
        if (take[engine][pipe]) begin
          credit_take[pipe] = 1'b1;
        end
        if (sent_valid[engine] && sent_pipes[engine][pipe]) begin
          credit_gain[pipe] = credit_gain[pipe] + 3'd1;
          sent_now[pipe] = sent_now[pipe] | sent_clean[engine];
        end
        if (done_valid[engine] && done_pipes[engine][pipe]) begin
          if (done_queued[engine]) begin
            queued_gain[pipe] = queued_gain[pipe] + 2'd1;
          end else begin
            credit_gain[pipe] = credit_gain[pipe] + 3'd1;
          end
        end
        if (dequeue_valid[engine] && dequeue_pipes[engine][pipe]) begin
          queued_loss[pipe] = queued_loss[pipe] + 2'd1;
        end
      end
      for (int side = 0; side < 2; side++) begin
        if (nrdy_mark[side] && nrdy_mark_valid[side] && !nrdy_mark_waiting[side]
            && (nrdy_mark_pipe[side] == 5'(pipe))) begin
          if (nrdy_mark_in[side]) begin
            nrdy_in_now[pipe] = 1'b1;
          end else begin
            nrdy_out_now[pipe] = 1'b1;
          end
        end
      end
      credit_next[pipe] = saturate({1'b0, credits[pipe]} + 6'(credit_gain[pipe]) - 6'(credit_take[pipe]));
      queued_next[pipe] = floor_zero({1'b0, queued[pipe]} + 6'(queued_gain[pipe]) - 6'(queued_loss[pipe]));
      // Owed counts are summed from flops alone, and the gains, which come
      // last from the engines, only pick one of the sums. A count with an
      // event picked is never 0, so the base cannot wrap.
      credit_owed_base[pipe] = credit_owed[pipe] - 5'(pick_credit[0][pipe] | pick_credit[1][pipe]);
      queued_owed_base[pipe] = queued_owed[pipe] - 5'(pick_queued[0][pipe] | pick_queued[1][pipe]);
      for (int step = 0; step < 5; step++) begin
        credit_owed_step[pipe][step] = saturate({1'b0, credit_owed_base[pipe]} + 6'(step));
      end
      for (int step = 0; step < 3; step++) begin
        queued_owed_step[pipe][step] = saturate({1'b0, queued_owed_base[pipe]} + 6'(step));
      end
      credit_owed_next[pipe] = credit_owed_step[pipe][credit_gain[pipe]];
      queued_owed_next[pipe] = queued_owed_step[pipe][queued_gain[pipe]];
      // A restart owes every count. No packet or request of its side can be
      // taken in that cycle, so the count is the flop plus the gains.
      for (int step = 0; step < 5; step++) begin
        credit_step[pipe][step] = saturate({1'b0, credits[pipe]} + 6'(step));
      end
      for (int step = 0; step < 3; step++) begin
        queued_step[pipe][step] = saturate({1'b0, queued[pipe]} + 6'(step));
      end
      if (announce[out_side[pipe]] && out_valid[pipe]) begin
        credit_owed_next[pipe] = credit_step[pipe][credit_gain[pipe]];
      end
      if (announce[in_side[pipe]] && in_valid[pipe]) begin
        queued_owed_next[pipe] = queued_step[pipe][queued_gain[pipe]];
      end
      fill[pipe] = 5'(burst[pipe]) + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      assert (!(announce[out_side[pipe]] && out_valid[pipe] && credit_take[pipe]));
      assert (!(announce[in_side[pipe]] && in_valid[pipe] && (queued_loss[pipe] != 2'd0)));
    end
  end

  function automatic logic [4:0] saturate(input logic [5:0] sum);
    saturate = sum[5] ? 5'd31 : sum[4:0];
  endfunction

  function automatic logic [4:0] floor_zero(input logic [5:0] sum);
    floor_zero = sum[5] ? 5'd0 : sum[4:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
      credit_owed <= '0;
      queued <= '0;
      queued_owed <= '0;
      erdy_out <= '0;
      erdy_in <= '0;
      iso_done <= '0;
      missed <= '0;
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        credits[pipe] <= credit_next[pipe];
        queued[pipe] <= queued_next[pipe];
        credit_owed[pipe] <= credit_owed_next[pipe];
        queued_owed[pipe] <= queued_owed_next[pipe];

        // A mark passed at this edge reaches the adapter after the NRDY, so
        // its ERDY answers that NRDY too.
        if (nrdy_out_now[pipe] || (announce[out_side[pipe]] && out_valid[pipe] && !iso[pipe])) begin
          erdy_out[pipe] <= 1'b1;
        end
        if (nrdy_in_now[pipe] || (announce[in_side[pipe]] && in_valid[pipe] && !in_iso[pipe])) begin
          erdy_in[pipe] <= 1'b1;
        end
        if (pick_erdy_out[0][pipe] || pick_erdy_out[1][pipe]) begin
          erdy_out[pipe] <= 1'b0;
        end
        if (pick_erdy_in[0][pipe] || pick_erdy_in[1][pipe]) begin
          erdy_in[pipe] <= 1'b0;
        end

        // isochronous intervals
        if (interval_end[interval[pipe]]) begin
          iso_done[pipe] <= 1'b0;
          if (iso[pipe] && out_valid[pipe] && !iso_done[pipe] && !sent_now[pipe]
              && (missed[pipe] != 8'hff)) begin
            missed[pipe] <= missed[pipe] + 8'd1;
          end
        end else if (sent_now[pipe]) begin
          iso_done[pipe] <= 1'b1;
        end

        // Every load starts the pipes empty and owes an ERDY on each endpoint
        // it maps that is not isochronous. It also forgets a finish of the old
        // map in the current interval, so that the finish cannot excuse a miss
        // of the pipe under the new map.
        if (initialising) begin
          iso_done[pipe] <= 1'b0;
          credits[pipe] <= out_valid[pipe] ? fill[pipe] : 5'd0;
          credit_owed[pipe] <= out_valid[pipe] ? fill[pipe] : 5'd0;
          queued[pipe] <= 5'd0;
          queued_owed[pipe] <= 5'd0;
          erdy_out[pipe] <= out_valid[pipe] && !iso[pipe];
          erdy_in[pipe] <= in_valid[pipe] && !in_iso[pipe];
        end
      end
    end
  end

  // PIPE BINDING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_side <= '0;
      out_ep <= '0;
      in_valid <= '0;
      in_side <= '0;
      in_ep <= '0;
      burst <= '0;
      iso <= '0;
      in_iso <= '0;
      interval <= '0;
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (map_load_start) begin
          out_valid[pipe] <= 1'b0;
          in_valid[pipe] <= 1'b0;
        end
        for (int side = 0; side < 2; side++) begin
          if (load_entry_valid[side] && load_entry[side][5]
              && (load_entry[side][4:0] == 5'(pipe))) begin
            if (!load_entry_index[side][4]) begin
              out_valid[pipe] <= 1'b1;
              out_side[pipe] <= 1'(side);
              out_ep[pipe] <= load_entry_index[side][3:0];
              burst[pipe] <= load_entry[side][22:19];
              iso[pipe] <= (load_entry[side][7:6] == 2'd1);
              interval[pipe] <= (load_entry[side][26:23] > 4'd6) ? 3'd6 : load_entry[side][25:23];
            end else begin
              in_valid[pipe] <= 1'b1;
              in_side[pipe] <= 1'(side);
              in_ep[pipe] <= load_entry_index[side][3:0];
              in_iso[pipe] <= (load_entry[side][7:6] == 2'd1);
            end
          end
        end
      end
    end
  end

  // OLD MARKS AT A LOAD
  // The old map's marks that still wait in an adapter after a load are
  // flushed whatever their counts, and the load passes none of its own marks
  // on that side until they have all been taken, so each report still ends
  // one mark. They leave through the side's one ERDY port in any case.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_waiting <= 2'b00;
    end else begin
      for (int side = 0; side < 2; side++) begin
        load_waiting[side] <= (initialising || load_waiting[side]) && (|erdy_passed[side]);
      end
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 26'd0;
    end else begin
      status <= {erdy_in[status_pipe]
                 | (in_valid[status_pipe] && erdy_passed[in_side[status_pipe]][{1'b1, in_ep[status_pipe]}]),
                 erdy_out[status_pipe]
                 | (out_valid[status_pipe] && erdy_passed[out_side[status_pipe]][{1'b0, out_ep[status_pipe]}]),
                 missed[status_pipe],
                 3'd0, queued[status_pipe], 3'd0, credits[status_pipe]};
    end
  end

endmodule
