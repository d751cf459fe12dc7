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
  output logic                    map_load_start,
  output logic                    map_load_select,

  // MAP SWITCH
  input  logic                    switch_request,
  input  logic                    switch_select,
  output logic                    switch_done,
  output logic                    rx_hold,
  output logic                    tx_hold,
  input  logic [1:0]              engine_idle,

  // ENGINES (0 U_P2H, 1 U_H2P)
  input  logic [1:0]              start_valid,
  input  logic [1:0][4:0]         start_pipe,
  output logic [1:0]              start_ok,
  input  logic [1:0]              done_valid,
  input  logic [1:0][4:0]         done_pipe,
  input  logic [1:0]              done_queued,
  input  logic [1:0]              dequeue_valid,
  input  logic [1:0][4:0]         dequeue_pipe,
  input  logic [1:0]              sent_valid,
  input  logic [1:0][4:0]         sent_pipe,
  input  logic [1:0]              sent_clean,

  // ADAPTERS (0 PHONE, 1 HEAD)
  input  logic [1:0]              link_up,
  input  logic [1:0]              nrdy_valid,
  input  logic [1:0][3:0]         nrdy_ep,
  input  logic [1:0]              nrdy_in,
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

  typedef enum logic [2:0] {
    RUN,
    FLUSH,
    CLEAR,
    DRAIN,
    SETTLE,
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
  logic [PIPES-1:0][2:0] interval;

  phase_t                phase;
  logic                  first_load_done;
  logic                  load_select_q;
  logic [1:0]            loads_seen;
  logic [1:0]            link_up_q;
  logic [1:0]            announce;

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
      take[0][pipe] = start_valid[0] && (start_pipe[0] == 5'(pipe)) && (credits[pipe] != 5'd0);
      take[1][pipe] = start_valid[1] && (start_pipe[1] == 5'(pipe))
                    && (credits[pipe] > {4'd0, take[0][pipe]});
    end
  end

  assign start_ok[0] = |take[0];
  assign start_ok[1] = |take[1];

  // NRDY REPORTS
  // Reports are kept by endpoint until they can be applied through the
  // active map, which they cannot while a map switch clears and reloads it.
  logic [1:0][31:0] nrdy_seen;
  logic [1:0]       nrdy_found;
  logic [1:0][4:0]  nrdy_pick;
  logic [1:0]       nrdy_apply;
  logic [1:0][26:0] nrdy_entry;
  logic             nrdy_open;

  assign nrdy_open = (phase == RUN) || (phase == FLUSH);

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
        nrdy_seen[side] <= 32'd0;
      end else begin
        if (nrdy_apply[side]) begin
          nrdy_seen[side][nrdy_pick[side]] <= 1'b0;
        end
        if (nrdy_valid[side] && !((side == 1) && (nrdy_ep[side] == 4'd15))) begin
          nrdy_seen[side][{nrdy_in[side], nrdy_ep[side]}] <= 1'b1;
        end
      end
    end
  end

  // EVENT SCAN
  // Candidates are registered and picked a cycle later, which keeps the
  // pick off the paths that compute them. A candidate picked in one cycle is
  // masked in the next, since its registered bit may still show it. An ERDY
  // is also checked against the owed count of that cycle, so that it never
  // overtakes a count event of its endpoint.
  logic                        flush;
  logic                        announce_open;
  logic                        erdy_open;
  logic [1:0][3:0][PIPES-1:0]  candidate;     // [side][add out, add in, erdy out, erdy in][pipe]
  logic [1:0][3:0][PIPES-1:0]  candidate_q;
  logic [1:0][3:0][PIPES-1:0]  eligible;
  logic [1:0][3:0][PIPES-1:0]  earlier;       // an eligible pipe below, by prefix OR
  logic [1:0][3:0][PIPES-1:0]  first;         // one-hot
  logic [1:0][3:0]             kind_found;
  logic [1:0][3:0]             kind_pick;     // one-hot
  logic [1:0][3:0][PIPES-1:0]  picked;
  logic [1:0][3:0][PIPES-1:0]  picked_q;
  logic [1:0][3:0][PIPES-1:0]  phase_gate;
  logic [PIPES-1:0]            credit_clear;  // no credit owed
  logic [PIPES-1:0]            queued_clear;
  logic [1:0]                  load_ok;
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

  assign flush = (phase == FLUSH);
  assign announce_open = (phase == RUN);
  assign erdy_open = (phase == RUN) || (phase == FLUSH);

  // Phase gates apply as candidates are registered, a cycle ahead of use.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        phase_gate[side][0][pipe] = announce_open;
        phase_gate[side][1][pipe] = announce_open;
        phase_gate[side][2][pipe] = erdy_open;
        phase_gate[side][3][pipe] = erdy_open;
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
                                 && (flush || ((credits[pipe] != 5'd0) && credit_clear[pipe]));
        candidate[side][3][pipe] = in_valid[pipe] && (in_side[pipe] == 1'(side)) && erdy_in[pipe]
                                 && (flush || ((queued[pipe] != 5'd0) && queued_clear[pipe]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_q <= '0;
      picked_q <= '0;
    end else begin
      // a link restart rewrites the owed counts, so no registered candidate
      // of that cycle survives it
      candidate_q <= (|announce) ? '0 : candidate & phase_gate;
      picked_q <= picked;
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

  // Endpoint 15 events of the head unit go first, then the clearing sweep of
  // a map switch, then credits, queued packets and ERDY in that order.
  assign cfg_load = cfg_event_valid && load_ok[1];
  assign cfg_event_ready = load_ok[1];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      load_ok[side] = !event_valid[side] || event_ready[side];
      clear_load[side] = (phase == CLEAR) && !clear_done[side] && load_ok[side]
                       && !((side == 1) && cfg_event_valid);
      scan_load[side] = load_ok[side] && !clear_load[side] && !((side == 1) && cfg_event_valid)
                      && (|kind_found[side]);
      kind_pick[side][0] = kind_found[side][0];
      kind_pick[side][1] = kind_found[side][1] && !kind_found[side][0];
      kind_pick[side][2] = kind_found[side][2] && !(|kind_found[side][1:0]);
      kind_pick[side][3] = kind_found[side][3] && !(|kind_found[side][2:0]);
      for (int kind = 0; kind < 4; kind++) begin
        picked[side][kind] = first[side][kind] & {PIPES{kind_pick[side][kind] && scan_load[side]}};
      end
      pick_credit[side] = picked[side][0];
      pick_queued[side] = picked[side][1];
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
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (event_valid[side] && event_ready[side]) begin
          event_valid[side] <= 1'b0;
        end
        if ((side == 1) && cfg_load) begin
          event_valid[side] <= 1'b1;
          event_op[side] <= cfg_event_op;
          event_ep[side] <= 4'd15;
          event_in[side] <= cfg_event_in;
        end else if (clear_load[side]) begin
          event_valid[side] <= 1'b1;
          event_op[side] <= OP_CLEAR;
          event_ep[side] <= clear_index[side][3:0];
          event_in[side] <= clear_index[side][4];
        end else if (scan_load[side]) begin
          event_valid[side] <= 1'b1;
          event_op[side] <= (kind_pick[side][2] || kind_pick[side][3]) ? OP_ERDY : OP_ADD;
          event_ep[side] <= scan_ep[side];
          event_in[side] <= kind_pick[side][1] || kind_pick[side][3];
        end
        if (phase != CLEAR) begin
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
      clear_done[side] = clear_index[side][5];
    end
  end

  // MAP SWITCH
  // Send the ERDYs still pending under the old map, then clear every count
  // in the adapters. After the clear no port takes a new packet or request,
  // so everything taken before it is left to finish under the old map. Only
  // then are the engines held, the new map loaded and every count announced
  // again under it, so nothing taken before the clear is counted twice.
  localparam int DRAIN_CYCLES = 32;       // a crossing and back, with margin

  logic any_erdy;
  logic [5:0] drain_count;

  assign any_erdy = (|candidate[0][2]) || (|candidate[0][3]) || (|candidate[1][2]) || (|candidate[1][3])
                  || (|candidate_q[0][2]) || (|candidate_q[0][3]) || (|candidate_q[1][2]) || (|candidate_q[1][3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= RUN;
      first_load_done <= 1'b0;
      load_select_q <= 1'b0;
      loads_seen <= 2'b00;
      map_load_start <= 1'b0;
      switch_done <= 1'b0;
      drain_count <= 6'd0;
    end else begin
      map_load_start <= 1'b0;
      switch_done <= 1'b0;
      case (phase)
        RUN: begin
          if (switch_request && !switch_done) begin
            phase <= FLUSH;
            load_select_q <= switch_select;
          end
        end
        FLUSH: begin
          if (!any_erdy && (nrdy_seen == '0)) begin
            phase <= CLEAR;
          end
        end
        CLEAR: begin
          drain_count <= 6'(DRAIN_CYCLES);
          if (&clear_done) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 6'd1;
          if (drain_count == 6'd0) begin
            phase <= SETTLE;
          end
        end
        SETTLE: begin
          if (&engine_idle) begin
            phase <= LOAD;
            map_load_start <= 1'b1;
            loads_seen <= 2'b00;
          end
        end
        LOAD: begin
          loads_seen <= loads_seen | load_done;
          if (&(loads_seen | load_done)) begin
            phase <= INIT;
          end
        end
        default: begin
          phase <= RUN;
          first_load_done <= 1'b1;
          switch_done <= 1'b1;
        end
      endcase
    end
  end

  assign map_load_select = load_select_q;
  assign rx_hold = (phase == SETTLE) || (phase == LOAD) || (phase == INIT);
  assign tx_hold = (phase == LOAD) || (phase == INIT);

  // LINK RESTART
  // A link reset clears the adapters' counts, so every count of that side is
  // announced again once the link is back, and every mapped endpoint gets an
  // ERDY because the controller may have lost an NRDY in the reset.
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
  // that was sent, and a new NRDY keeps its ERDY pending over a same-cycle pick.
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
  logic [PIPES-1:0][4:0] credit_owed_more;
  logic [PIPES-1:0][4:0] credit_owed_less;
  logic [PIPES-1:0][4:0] queued_owed_more;
  logic [PIPES-1:0][4:0] queued_owed_less;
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
        if (sent_valid[engine] && (sent_pipe[engine] == 5'(pipe))) begin
          credit_gain[pipe] = credit_gain[pipe] + 3'd1;
          sent_now[pipe] = sent_now[pipe] | sent_clean[engine];
        end
        if (done_valid[engine] && (done_pipe[engine] == 5'(pipe))) begin
          if (done_queued[engine]) begin
            queued_gain[pipe] = queued_gain[pipe] + 2'd1;
          end else begin
            credit_gain[pipe] = credit_gain[pipe] + 3'd1;
          end
        end
        if (dequeue_valid[engine] && (dequeue_pipe[engine] == 5'(pipe))) begin
          queued_loss[pipe] = queued_loss[pipe] + 2'd1;
        end
      end
      for (int side = 0; side < 2; side++) begin
        if (nrdy_apply[side] && nrdy_entry[side][5] && (nrdy_entry[side][4:0] == 5'(pipe))) begin
          if (nrdy_pick[side][4]) begin
            nrdy_in_now[pipe] = 1'b1;
          end else begin
            nrdy_out_now[pipe] = 1'b1;
          end
        end
      end
      credit_next[pipe] = saturate({1'b0, credits[pipe]} + 6'(credit_gain[pipe]) - 6'(credit_take[pipe]));
      queued_next[pipe] = floor_zero({1'b0, queued[pipe]} + 6'(queued_gain[pipe]) - 6'(queued_loss[pipe]));
      // the pick arrives last, so it only selects between two sums
      credit_owed_more[pipe] = saturate({1'b0, credit_owed[pipe]} + 6'(credit_gain[pipe]));
      credit_owed_less[pipe] = saturate({1'b0, credit_owed[pipe]} + 6'(credit_gain[pipe]) - 6'd1);
      queued_owed_more[pipe] = saturate({1'b0, queued_owed[pipe]} + 6'(queued_gain[pipe]));
      queued_owed_less[pipe] = saturate({1'b0, queued_owed[pipe]} + 6'(queued_gain[pipe]) - 6'd1);
      credit_owed_next[pipe] = (pick_credit[0][pipe] | pick_credit[1][pipe])
                             ? credit_owed_less[pipe] : credit_owed_more[pipe];
      queued_owed_next[pipe] = (pick_queued[0][pipe] | pick_queued[1][pipe])
                             ? queued_owed_less[pipe] : queued_owed_more[pipe];
      if (announce[out_side[pipe]] && out_valid[pipe]) begin
        credit_owed_next[pipe] = credit_next[pipe];
      end
      if (announce[in_side[pipe]] && in_valid[pipe]) begin
        queued_owed_next[pipe] = queued_next[pipe];
      end
      fill[pipe] = floor_zero(6'(burst[pipe]) + 6'd1 - {1'b0, queued[pipe]});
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

        if (pick_erdy_out[0][pipe] || pick_erdy_out[1][pipe]) begin
          erdy_out[pipe] <= 1'b0;
        end
        if (pick_erdy_in[0][pipe] || pick_erdy_in[1][pipe]) begin
          erdy_in[pipe] <= 1'b0;
        end
        if (nrdy_out_now[pipe] || (announce[out_side[pipe]] && out_valid[pipe])) begin
          erdy_out[pipe] <= 1'b1;
        end
        if (nrdy_in_now[pipe] || (announce[in_side[pipe]] && in_valid[pipe])) begin
          erdy_in[pipe] <= 1'b1;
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

        // the first load after a reset owes an ERDY on every endpoint it maps
        if (phase == INIT) begin
          credits[pipe] <= out_valid[pipe] ? fill[pipe] : 5'd0;
          credit_owed[pipe] <= out_valid[pipe] ? fill[pipe] : 5'd0;
          queued_owed[pipe] <= in_valid[pipe] ? queued[pipe] : 5'd0;
          erdy_out[pipe] <= !first_load_done && out_valid[pipe];
          erdy_in[pipe] <= !first_load_done && in_valid[pipe];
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
            end
          end
        end
      end
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 26'd0;
    end else begin
      status <= {erdy_in[status_pipe], erdy_out[status_pipe], missed[status_pipe],
                 3'd0, queued[status_pipe], 3'd0, credits[status_pipe]};
    end
  end

endmodule
