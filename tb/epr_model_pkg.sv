`timescale 1ns/1ps

package epr_model_pkg;

  // SIDES AND DIRECTIONS
  localparam int PH = 0;
  localparam int HU = 1;
  localparam int OUT = 0;
  localparam int IN = 1;
  localparam int PIPE_SLOTS = 32;
  localparam int CFG_EP = 15;

  // ENTRY TYPES
  localparam int KIND_CONTROL = 0;
  localparam int KIND_ISO = 1;
  localparam int KIND_BULK = 2;
  localparam int KIND_INTERRUPT = 3;

  // REGISTERS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_PIPES = 16'h0001;
  localparam logic [15:0] REG_MAP_SELECT = 16'h0002;
  localparam logic [15:0] REG_ECC_INJECT = 16'h0003;
  localparam logic [15:0] REG_ECC_CORRECTED = 16'h0004;
  localparam logic [15:0] REG_ECC_UNCORRECTED = 16'h0005;
  localparam logic [15:0] REG_FREE_PAGES = 16'h0006;
  localparam logic [15:0] REG_DROPPED = 16'h0007;
  localparam logic [15:0] REG_PIPE_STATUS = 16'h0100;

  localparam logic [7:0] OP_WRITE_REG = 8'h01;
  localparam logic [7:0] OP_READ_REG = 8'h02;
  localparam logic [7:0] OP_WRITE_MAP = 8'h03;
  localparam logic [7:0] OP_READ_MAP = 8'h04;

  localparam logic [31:0] ID_VALUE = 32'h45505201;
  localparam logic [31:0] MALFORMED = 32'h00030000;

  // ERDY BITS OF PIPE_STATUS
  // The core samples the register after the command's last word is taken and
  // before it announces the answer, whose in_ready[15] reaches the pins 15
  // link cycles after that word for one read and 33 for a packet of four. A
  // mark takes up to 8 link cycles to cross between the pins and the core
  // either way, the announce included. A bit that differs from the model is
  // therefore excused only if its endpoint's mark changed from 8 link cycles
  // before the last word to 40 after it.
  localparam int MARK_LEAD = 8;
  localparam int MARK_LAG = 40;

  typedef struct packed {
    logic [36:0] reserved;
    logic [3:0]  interval;
    logic [3:0]  burst;
    logic [10:0] max_packet;
    logic [1:0]  kind;
    logic        valid;
    logic [4:0]  pipe;
  } map_entry_t;

  typedef struct {
    logic [7:0]  opcode;
    logic [15:0] address;
    logic [31:0] low;
    logic [31:0] high;
  } command_t;

  // ERROR LOG
  int unsigned error_count = 0;
  int unsigned error_limit = 40;
  string first_error = "";

  int unsigned distinct_errors = 0;
  int unsigned seen_errors [string];

  // A message already printed is counted again but not repeated.
  function automatic void report(string text);
    if (error_count == 0)
      first_error = text;
    error_count++;
    if (seen_errors.exists(text)) begin
      seen_errors[text]++;
      return;
    end
    seen_errors[text] = 1;
    distinct_errors++;
    if (distinct_errors <= error_limit)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic string side_name(int side);
    return side == PH ? "ph" : "hu";
  endfunction

  function automatic map_entry_t make_entry(int pipe, int kind, int max_packet, int burst, int interval);
    map_entry_t entry;
    entry = '0;
    entry.pipe = pipe[4:0];
    entry.valid = 1'b1;
    entry.kind = kind[1:0];
    entry.max_packet = max_packet[10:0];
    entry.burst = burst[3:0];
    entry.interval = interval[3:0];
    return entry;
  endfunction

  function automatic logic [31:0] word_of(ref byte unsigned data[$], input int index);
    logic [31:0] value;
    value = '0;
    for (int b = 0; b < 4; b++)
      if (4 * index + b < data.size())
        value[8*b +: 8] = data[4 * index + b];
    return value;
  endfunction

  class packet_c;
    byte unsigned data[$];
    bit optional;                // may have been lost in a link reset or a map switch
    bit old;                     // queued under a map that is being switched out
    bit holds_credit;
    int inject;                  // ECC_INJECT pattern applied to its first line
    longint end_cycle;
  endclass

  class request_c;
    int ep;
    bit has_packet;              // in_ready was 1 when the request was taken
    int pipe;                    // -1 for the configuration answer
  endclass

  class rx_context_c;
    int side;
    int ep;
    bit is_config;
    bit mapped;
    bit credit;
    int pipe;
    int max_packet;
    int epoch;                   // map loads ordered before its first word
    bit window;                  // started while a map switch was running
    longint start;               // link cycle of its first word
  endclass

  class mark_check_c;
    int word;                    // answer word with the register value
    int pipe;
    int bit_index;               // 24 OUT, 25 IN
    int side;                    // -1 for no endpoint under the active map
    int ep;
    bit expected;
    bit excused;                 // the mark was open to one ERDY or two at the read
  endclass

  class answer_c;
    logic [31:0] words[$];
    logic [31:0] masks[$];
    longint read_cycle;          // link cycle of the command packet's last word
    mark_check_c marks[$];
  endclass

  class rx_job_c;
    int ep;
    byte unsigned data[$];
    bit abort;
    bit force_start;             // offer without looking at out_ready
    bit nrdy;                    // report NRDY while out_ready is 0
    bit nrdy_sent;
    int erdy_mark;               // ERDYs seen on the endpoint when the NRDY went
    int stop_after;              // words sent before the packet is given up, 0 for all
    int delay;                   // idle cycles before the first word
    int pause_word;              // words sent before a pause inside the packet
    int pause_cycles;
    longint not_before;          // link cycle of the earliest first word
  endclass

  function automatic rx_job_c command_job(command_t commands [$]);
    rx_job_c job = new();
    job.ep = CFG_EP;
    foreach (commands[c]) begin
      logic [31:0] words [3];
      words[0] = {commands[c].opcode, 8'h00, commands[c].address};
      words[1] = commands[c].low;
      words[2] = commands[c].high;
      for (int w = 0; w < 3; w++)
        for (int b = 0; b < 4; b++)
          job.data.push_back(words[w][8*b +: 8]);
    end
    return job;
  endfunction

  class epr_model;
    map_entry_t table_entry[2][64];
    bit table_known[2][64];
    map_entry_t active_entry[2][32];
    map_entry_t previous_entry[2][32];
    int active_map;
    bit map_loaded;
    bit switching;               // a load was ordered and its answer is not back yet
    int switch_epoch;
    rx_context_c open_rx[2];

    packet_c pipe_queue[PIPE_SLOTS][$];
    int held[PIPE_SLOTS];
    bit uncertain[PIPE_SLOTS];
    bit ever_iso[PIPE_SLOTS];    // isochronous under some map since the core reset
    request_c requests[2][$];
    bit pending[2][2][16];
    longint mark_moves[2][2][16][$];   // link cycles at which each mark changed
    bit due[2][2][16];
    bit may_erdy[2][2][16];      // one ERDY here is allowed without a mark
    bit either_count[2][2][16];  // a restart during a switch: one ERDY or two may answer the mark
    bit excused[2][2][16];       // the design may still hold the mark that one ERDY took here
    bit erdy_loose;

    int dropped;
    int dropped_slack;
    int ecc_corrected;
    int ecc_uncorrected;
    int inject;
    int pipes_param;
    bit locked;
    bit strict;                  // dynamic registers are checked exactly

    bit cfg_busy;                // a command packet holds the credit of OUT 15
    int cfg_commands;            // command packets taken whose answers are not yet sent
    int cfg_answer_waiting;
    answer_c expected[$];
    answer_c building;
    logic [31:0] last_answer[$];
    int answers_seen;
    int delivered;
    longint now;

    function new();
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < 64; i++) begin
          table_entry[s][i] = '0;
          table_known[s][i] = 0;
        end
      pipes_param = 0;
      strict = 0;
      answers_seen = 0;
      delivered = 0;
      now = 0;
      power_on();
    endfunction

    // RESETS
    // The controllers are reset with both domains, so no NRDY can be lost
    // there and the ERDYs of endpoint 15 may or may not follow.
    function void power_on();
      core_reset();
      for (int d = 0; d < 2; d++) begin
        set_mark(HU, d, CFG_EP, 0);
        may_erdy[HU][d][CFG_EP] = 1;
      end
    endfunction

    function void core_reset();
      for (int p = 0; p < PIPE_SLOTS; p++) begin
        pipe_queue[p].delete();
        held[p] = 0;
        uncertain[p] = 0;
        ever_iso[p] = 0;
      end
      for (int s = 0; s < 2; s++) begin
        requests[s].delete();
        for (int i = 0; i < 32; i++) begin
          active_entry[s][i] = '0;
          previous_entry[s][i] = '0;
        end
        for (int d = 0; d < 2; d++)
          for (int e = 0; e < 16; e++) begin
            set_mark(s, d, e, 0);
            due[s][d][e] = 0;
            may_erdy[s][d][e] = 0;
            either_count[s][d][e] = 0;
            excused[s][d][e] = 0;
          end
      end
      set_mark(HU, OUT, CFG_EP, 1);
      set_mark(HU, IN, CFG_EP, 1);
      open_rx[PH] = null;
      open_rx[HU] = null;
      erdy_loose = 0;
      dropped = 0;
      dropped_slack = 0;
      ecc_corrected = 0;
      ecc_uncorrected = 0;
      inject = 0;
      active_map = 0;
      map_loaded = 0;
      switching = 0;
      switch_epoch = 0;
      locked = 0;
      cfg_busy = 0;
      cfg_commands = 0;
      cfg_answer_waiting = 0;
      expected.delete();
      building = null;
    endfunction

    // A link reset keeps the core's packets. The packet being sent is lost,
    // and packets already asked for or just received may or may not survive.
    function void link_reset(bit tx_cut[2]);
      int asked[PIPE_SLOTS];
      for (int p = 0; p < PIPE_SLOTS; p++)
        asked[p] = 0;
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < requests[s].size(); r++)
          if (requests[s][r].has_packet && requests[s][r].pipe >= 0) begin
            int p = requests[s][r].pipe;
            if (r == 0 && tx_cut[s] && pipe_queue[p].size() > 0) begin
              packet_c lost = pipe_queue[p].pop_front();
              if (lost.holds_credit)
                held[p]--;
              uncertain[p] = 1;
            end else
              asked[p]++;
          end
        requests[s].delete();
      end
      open_rx[PH] = null;
      open_rx[HU] = null;
      for (int p = 0; p < PIPE_SLOTS; p++)
        for (int k = 0; k < pipe_queue[p].size(); k++)
          if (k < asked[p] || pipe_queue[p][k].end_cycle > now - 24) begin
            pipe_queue[p][k].optional = 1;
            uncertain[p] = 1;
            if (pipe_queue[p][k].end_cycle > now - 24)
              dropped_slack++;
          end
      for (int s = 0; s < 2; s++)
        for (int d = 0; d < 2; d++)
          for (int e = 0; e < 16; e++) begin
            map_entry_t entry;
            if (lookup(s, d, e, entry) && entry.kind != KIND_ISO) begin
              set_mark(s, d, e, 1);
              if (switching)
                either_count[s][d][e] = 1;
            end
          end
      set_mark(HU, OUT, CFG_EP, 1);
      set_mark(HU, IN, CFG_EP, 1);
      erdy_loose = 1;
    endfunction

    // A packet that a link reset cuts is dropped and counted. A cut command
    // packet may or may not count, and so may a packet that a link reset cut
    // in its first 16 link cycles, whose first line may still have been in
    // the crossing.
    function void rx_cut(rx_context_c rx, bit by_reset = 0);
      if (rx == null)
        return;
      open_rx[rx.side] = null;
      if (rx.is_config) begin
        dropped_slack++;
        if (rx.credit)
          config_done();
        return;
      end
      if (rx.credit)
        held[rx.pipe]--;
      if (by_reset && now - rx.start < 16)
        dropped_slack++;
      else
        dropped++;
    endfunction

    // MAP LOOKUP
    function bit lookup(int side, int dir, int ep, output map_entry_t entry);
      entry = active_entry[side][dir * 16 + ep];
      if (!map_loaded)
        return 0;
      if (side == HU && ep == CFG_EP)
        return 0;
      return entry.valid;
    endfunction

    function bit changed_by_switch(int side, int dir, int ep);
      return switching && active_entry[side][dir * 16 + ep] != previous_entry[side][dir * 16 + ep];
    endfunction

    function bit pipe_endpoint(int pipe, int dir, output int side, output int ep, output map_entry_t entry);
      for (int s = 0; s < 2; s++)
        for (int e = 0; e < 16; e++)
          if (lookup(s, dir, e, entry) && entry.pipe == pipe) begin
            side = s;
            ep = e;
            return 1;
          end
      side = 0;
      ep = 0;
      entry = '0;
      return 0;
    endfunction

    function int requested(int pipe);
      int count = 0;
      for (int s = 0; s < 2; s++)
        for (int r = 0; r < requests[s].size(); r++)
          if (requests[s][r].has_packet && requests[s][r].pipe == pipe)
            count++;
      return count;
    endfunction

    function int config_asked();
      int count = 0;
      for (int r = 0; r < requests[HU].size(); r++)
        if (requests[HU][r].has_packet && requests[HU][r].pipe < 0)
          count++;
      return count;
    endfunction

    // READINESS BOUNDS (-1 unknown)
    function int out_bound(int side, int ep);
      map_entry_t entry;
      if (side == HU && ep == CFG_EP)
        return cfg_busy ? 0 : 1;
      if (!lookup(side, OUT, ep, entry))
        return 0;
      if (uncertain[entry.pipe])
        return -1;
      return int'(entry.burst) + 1 - held[entry.pipe];
    endfunction

    // OUT 15 may show its credit once the answer of every command taken has
    // been asked for, because the credit returns when the answer's last line
    // leaves the configuration unit and not when its last word is taken.
    function int out_ceiling(int side, int ep);
      if (side == HU && ep == CFG_EP)
        return cfg_commands - config_asked() > 0 ? 0 : 1;
      return out_bound(side, ep);
    endfunction

    function int in_bound(int side, int ep);
      map_entry_t entry;
      if (side == HU && ep == CFG_EP)
        return cfg_answer_waiting - config_asked();
      if (!lookup(side, IN, ep, entry))
        return 0;
      return pipe_queue[entry.pipe].size() - requested(entry.pipe);
    endfunction

    function bit certain(int side, int dir, int ep);
      map_entry_t entry;
      if (side == HU && ep == CFG_EP)
        return 1;
      if (!lookup(side, dir, ep, entry))
        return 1;
      return !uncertain[entry.pipe];
    endfunction

    // RX SIDE
    function rx_context_c rx_start(int side, int ep, bit ready);
      rx_context_c rx = new();
      map_entry_t entry;
      rx.side = side;
      rx.ep = ep;
      if (side == HU && ep == CFG_EP) begin
        rx.is_config = 1;
        rx.credit = ready;
        if (ready) begin
          cfg_busy = 1;
          cfg_commands++;
        end
        return rx;
      end
      if (changed_by_switch(side, OUT, ep) && ready)
        report($sformatf("bench: packet on %s OUT %0d while its mapping changes", side_name(side), ep));
      rx.mapped = lookup(side, OUT, ep, entry);
      rx.credit = ready && rx.mapped;
      rx.pipe = entry.pipe;
      rx.max_packet = entry.max_packet;
      rx.epoch = switch_epoch;
      rx.window = switching && rx.credit;
      rx.start = now;
      if (rx.credit)
        held[rx.pipe]++;
      if (rx.window)
        uncertain[rx.pipe] = 1;
      open_rx[side] = rx;
      return rx;
    endfunction

    function void rx_end(rx_context_c rx, ref byte unsigned data[$], input bit abort);
      packet_c packet;
      open_rx[rx.side] = null;
      if (rx.is_config) begin
        if (!rx.credit || abort) begin
          dropped++;
          if (rx.credit)
            config_done();
          return;
        end
        run_commands(data);
        cfg_answer_waiting++;
        return;
      end
      if (!rx.credit || abort || data.size() > rx.max_packet) begin
        dropped++;
        if (rx.credit)
          held[rx.pipe]--;
        return;
      end
      packet = new();
      packet.data = data;
      packet.end_cycle = now;
      packet.holds_credit = 1;
      packet.optional = rx.window;
      packet.old = rx.epoch != switch_epoch;
      if (packet.old)
        packet.optional = 1;
      packet.inject = 0;
      if (data.size() > 0) begin
        packet.inject = inject;
        inject = 0;
      end
      pipe_queue[rx.pipe].push_back(packet);
    endfunction

    // TX SIDE
    // A request on an endpoint whose count is 0 is taken and gets no packet.
    function void in_request(int side, int ep, bit ready);
      request_c request = new();
      map_entry_t entry;
      request.ep = ep;
      request.has_packet = ready;
      request.pipe = -1;
      if (!ready)
        return;
      if (!(side == HU && ep == CFG_EP)) begin
        // A request that still saw in_ready during a switch was taken before
        // the ready bits fell, so it belongs to the old map.
        if (changed_by_switch(side, IN, ep)) begin
          entry = previous_entry[side][IN * 16 + ep];
          if (entry.valid)
            request.pipe = entry.pipe;
          else begin
            report($sformatf("%s IN %0d: request taken with in_ready set on an endpoint that the old map left unmapped", side_name(side), ep));
            return;
          end
        end else if (lookup(side, IN, ep, entry))
          request.pipe = entry.pipe;
        else begin
          report($sformatf("%s IN %0d: request taken with in_ready set on an unmapped endpoint", side_name(side), ep));
          return;
        end
      end
      requests[side].push_back(request);
    endfunction

    function request_c tx_start(int side, int ep);
      if (requests[side].size() == 0) begin
        report($sformatf("%s TX: packet on endpoint %0d without a request", side_name(side), ep));
        return null;
      end
      if (requests[side][0].ep != ep)
        report($sformatf("%s TX: packet on endpoint %0d, oldest request is for %0d", side_name(side), ep, requests[side][0].ep));
      return requests[side][0];
    endfunction

    function bit same_packet(packet_c packet, ref byte unsigned data[$], input bit abort);
      if (data.size() != packet.data.size())
        return 0;
      if (packet.inject == 2) begin
        if (!abort)
          return 0;
        for (int i = 0; i < data.size(); i++)
          if (data[i] != (i == 0 ? packet.data[i] ^ 8'h03 : packet.data[i]))
            return 0;
        return 1;
      end
      if (abort)
        return 0;
      foreach (data[i])
        if (data[i] != packet.data[i])
          return 0;
      return 1;
    endfunction

    function string describe(ref byte unsigned data[$], packet_c packet);
      string text;
      text = $sformatf("got %0d bytes, expected %0d", data.size(), packet.data.size());
      foreach (data[i])
        if (i < packet.data.size() && data[i] != packet.data[i]) begin
          text = {text, $sformatf(", first difference at byte %0d (%02h, expected %02h)", i, data[i], packet.data[i])};
          break;
        end
      return text;
    endfunction

    function void tx_end(int side, int ep, ref byte unsigned data[$], input bit abort);
      request_c request;
      packet_c packet;
      int pipe;
      if (requests[side].size() == 0)
        return;
      request = requests[side].pop_front();
      if (request.pipe < 0) begin
        config_answer(data, abort);
        return;
      end
      pipe = request.pipe;
      while (pipe_queue[pipe].size() > 1 && pipe_queue[pipe][0].optional && !same_packet(pipe_queue[pipe][0], data, abort)) begin
        packet = pipe_queue[pipe].pop_front();
        if (packet.holds_credit)
          held[pipe]--;
      end
      if (pipe_queue[pipe].size() == 0) begin
        report($sformatf("%s TX %0d: packet of %0d bytes on pipe %0d, none expected", side_name(side), ep, data.size(), pipe));
        return;
      end
      packet = pipe_queue[pipe].pop_front();
      if (packet.holds_credit)
        held[pipe]--;
      if (!same_packet(packet, data, abort)) begin
        if (packet.optional)
          report($sformatf("%s TX %0d: packet on pipe %0d matches none that may be left after a link reset", side_name(side), ep, pipe));
        else if (abort != (packet.inject == 2))
          report($sformatf("%s TX %0d: tx_abort %0d, expected %0d (pipe %0d, %0d bytes)", side_name(side), ep, abort, packet.inject == 2, pipe, data.size()));
        else
          report($sformatf("%s TX %0d: pipe %0d data wrong, %s", side_name(side), ep, pipe, describe(data, packet)));
      end
      if (packet.inject == 1)
        ecc_corrected++;
      if (packet.inject == 2)
        ecc_uncorrected++;
      delivered++;
    endfunction

    // ERDY
    function void set_mark(int side, int dir, int ep, bit value);
      if (pending[side][dir][ep] != value) begin
        mark_moves[side][dir][ep].push_back(now);
        while (mark_moves[side][dir][ep][0] < now - 8192)
          void'(mark_moves[side][dir][ep].pop_front());
      end
      pending[side][dir][ep] = value;
    endfunction

    function bit mark_moved(int side, int dir, int ep, longint from, longint to);
      if (side < 0)
        return 0;
      foreach (mark_moves[side][dir][ep][k])
        if (mark_moves[side][dir][ep][k] >= from && mark_moves[side][dir][ep][k] <= to)
          return 1;
      return 0;
    endfunction

    function void nrdy(int side, int ep, int dir);
      map_entry_t entry;
      if (side == HU && ep == CFG_EP) begin
        set_mark(side, dir, ep, 1);
        return;
      end
      if (lookup(side, dir, ep, entry)) begin
        set_mark(side, dir, ep, 1);
        excused[side][dir][ep] = 0;
      end
    endfunction

    function void erdy(int side, int ep, int dir);
      if (due[side][dir][ep]) begin
        due[side][dir][ep] = 0;
        return;
      end
      // A restart's mark that the switch flushes under the old map and the
      // load's mark on the same endpoint give one ERDY or two, so the first
      // leaves the design's bit open until a second ERDY or a new NRDY.
      if (pending[side][dir][ep]) begin
        set_mark(side, dir, ep, 0);
        if (either_count[side][dir][ep]) begin
          either_count[side][dir][ep] = 0;
          excused[side][dir][ep] = 1;
          may_erdy[side][dir][ep] = 1;
        end
        return;
      end
      if (may_erdy[side][dir][ep]) begin
        may_erdy[side][dir][ep] = 0;
        excused[side][dir][ep] = 0;
        return;
      end
      if (!erdy_loose)
        report($sformatf("%s ERDY on %s %0d with none pending", side_name(side), dir == IN ? "IN" : "OUT", ep));
    endfunction

    // CONFIGURATION
    // Called when the MAP_SELECT command is taken. A switch drops every
    // queued packet that no request has taken by the time the ready bits
    // fall, so the packets queued now may or may not be offered.
    function void load(int select);
      bit switch_load = map_loaded;
      for (int s = 0; s < 2; s++)
        for (int d = 0; d < 2; d++)
          for (int e = 0; e < 16; e++)
            if (!(s == HU && e == CFG_EP)) begin
              if (switch_load && pending[s][d][e])
                due[s][d][e] = 1;
              set_mark(s, d, e, 0);
              either_count[s][d][e] = 0;
              excused[s][d][e] = 0;
            end
      if (switch_load)
        for (int p = 0; p < PIPE_SLOTS; p++) begin
          int asked = requested(p);
          for (int k = 0; k < pipe_queue[p].size(); k++) begin
            pipe_queue[p][k].old = 1;
            if (k >= asked)
              pipe_queue[p][k].optional = 1;
          end
        end
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < 32; i++) begin
          previous_entry[s][i] = active_entry[s][i];
          if (!table_known[s][select * 32 + i])
            report($sformatf("bench: map %0d entry %0d of %s loaded before it was written", select, i, side_name(s)));
          active_entry[s][i] = table_entry[s][select * 32 + i];
        end
      active_map = select;
      map_loaded = 1;
      switching = 1;
      for (int s = 0; s < 2; s++)
        for (int e = 0; e < 16; e++) begin
          map_entry_t entry;
          if (lookup(s, OUT, e, entry) && entry.kind == KIND_ISO)
            ever_iso[entry.pipe] = 1;
        end
      switch_epoch++;
      for (int s = 0; s < 2; s++)
        for (int d = 0; d < 2; d++)
          for (int e = 0; e < 16; e++) begin
            map_entry_t entry;
            if (lookup(s, d, e, entry) && entry.kind != KIND_ISO)
              set_mark(s, d, e, 1);
          end
    endfunction

    // Called with the answer, once the load has finished. Old packets stay
    // only where a request took them, and those hold no credit of the new map.
    // The others are dropped without a count in DROPPED.
    function void finish_switch();
      for (int p = 0; p < PIPE_SLOTS; p++) begin
        packet_c kept[$];
        int asked = requested(p);
        int credits = 0;
        bit window = 0;
        foreach (pipe_queue[p][k]) begin
          packet_c packet = pipe_queue[p][k];
          if (packet.old) begin
            if (asked > 0) begin
              asked--;
              packet.old = 0;
              packet.optional = 0;
              packet.holds_credit = 0;
              kept.push_back(packet);
            end
          end else begin
            kept.push_back(packet);
            if (packet.holds_credit)
              credits++;
            if (packet.optional)
              window = 1;
          end
        end
        pipe_queue[p] = kept;
        for (int s = 0; s < 2; s++)
          if (open_rx[s] != null && !open_rx[s].is_config && open_rx[s].credit && open_rx[s].pipe == p) begin
            credits++;
            window = 1;
          end
        held[p] = credits;
        uncertain[p] = window;
      end
      for (int s = 0; s < 2; s++)
        if (open_rx[s] != null && !open_rx[s].is_config && open_rx[s].credit && open_rx[s].epoch != switch_epoch)
          report($sformatf("map switch finished while %s OUT %0d had a packet under the old map in progress", side_name(s), open_rx[s].ep));
    endfunction

    function int budget(int select);
      int pages = 0;
      for (int s = 0; s < 2; s++)
        for (int e = 0; e < 16; e++) begin
          map_entry_t entry = table_entry[s][select * 32 + OUT * 16 + e];
          if (entry.valid && !(s == HU && e == CFG_EP))
            pages += (int'(entry.burst) + 1) * ((int'(entry.max_packet) + 127) / 128);
        end
      return pages;
    endfunction

    function int free_pages();
      int pages = 256;
      for (int p = 0; p < PIPE_SLOTS; p++)
        for (int k = 0; k < pipe_queue[p].size(); k++)
          pages -= (pipe_queue[p][k].data.size() + 127) / 128;
      return pages;
    endfunction

    function void pipe_status(int pipe, output logic [31:0] value, output logic [31:0] mask);
      map_entry_t out_entry;
      map_entry_t in_entry;
      int out_side;
      int out_ep;
      int in_side;
      int in_ep;
      bit has_out;
      bit has_in;
      has_out = pipe_endpoint(pipe, OUT, out_side, out_ep, out_entry);
      has_in = pipe_endpoint(pipe, IN, in_side, in_ep, in_entry);
      value = '0;
      mask = 32'hFC00_0000;
      // a pipe counts missed intervals only while it is isochronous
      if (!ever_iso[pipe])
        mask[23:16] = 8'hFF;

      // ERDY bits, strict or not
      value[24] = has_out && pending[out_side][OUT][out_ep];
      value[25] = has_in && pending[in_side][IN][in_ep];
      mask[25:24] = 2'b11;

      if (!has_out)
        return;
      if (!strict || uncertain[pipe])
        return;
      value[4:0] = 5'(int'(out_entry.burst) + 1 - held[pipe]);
      value[12:8] = 5'(pipe_queue[pipe].size());
      mask[4:0] = '1;
      mask[12:8] = '1;
    endfunction

    // The ERDY bits of a PIPE_STATUS answer are compared when it comes back,
    // since a mark may still move inside the read's window until then.
    function void watch_marks(int pipe, int word);
      for (int d = 0; d < 2; d++) begin
        mark_check_c check = new();
        map_entry_t entry;
        check.word = word;
        check.pipe = pipe;
        check.bit_index = 24 + d;
        if (!pipe_endpoint(pipe, d, check.side, check.ep, entry))
          check.side = -1;
        else
          check.excused = excused[check.side][d][check.ep];
        check.expected = building.words[word][24 + d];
        building.marks.push_back(check);
      end
    endfunction

    function void check_marks(answer_c wanted);
      foreach (wanted.marks[m]) begin
        mark_check_c check = wanted.marks[m];
        int dir = check.bit_index - 24;
        string name = dir == IN ? "IN" : "OUT";
        bit seen = last_answer[check.word][check.bit_index];
        wanted.masks[check.word][check.bit_index] = 1'b0;
        if (seen == check.expected)
          continue;
        if (check.excused || (check.side >= 0 && excused[check.side][dir][check.ep]))
          continue;
        if (mark_moved(check.side, dir, check.ep, wanted.read_cycle - MARK_LEAD, wanted.read_cycle + MARK_LAG))
          continue;
        if (check.side < 0)
          report($sformatf("PIPE_STATUS %0d bit %0d (ERDY pending %s) reads 1, and the pipe has no %s endpoint under the active map",
                           check.pipe, check.bit_index, name, name));
        else
          report($sformatf("PIPE_STATUS %0d bit %0d (ERDY pending %s) reads %0b while %s %s %0d has %s",
                           check.pipe, check.bit_index, name, seen, side_name(check.side), name, check.ep,
                           check.expected ? "a mark pending" : "no mark"));
      end
    endfunction

    function void read_register(logic [15:0] address, output logic [7:0] status, output logic [31:0] value, output logic [31:0] mask);
      status = 0;
      value = '0;
      mask = '1;
      case (address)
        REG_ID: value = ID_VALUE;
        REG_PIPES: begin
          value = pipes_param;
          if (pipes_param == 0)
            mask = '0;
        end
        REG_MAP_SELECT: value = {30'd0, map_loaded, active_map[0]};
        REG_ECC_INJECT: value = inject;
        REG_ECC_CORRECTED: begin
          value = ecc_corrected;
          if (!strict)
            mask = '0;
        end
        REG_ECC_UNCORRECTED: begin
          value = ecc_uncorrected;
          if (!strict)
            mask = '0;
        end
        REG_FREE_PAGES: begin
          value = free_pages();
          if (!strict)
            mask = '0;
        end
        REG_DROPPED: begin
          value = dropped;
          if (!strict || dropped_slack > 0)
            mask = '0;
        end
        default:
          if (address >= REG_PIPE_STATUS && pipes_param > 0 && address < REG_PIPE_STATUS + pipes_param)
            pipe_status(address - REG_PIPE_STATUS, value, mask);
          else if (address >= REG_PIPE_STATUS && address < REG_PIPE_STATUS + 32 && pipes_param == 0) begin
            status = 8'hFF;
            mask = '0;
          end else begin
            status = 1;
            mask = '0;
          end
      endcase
    endfunction

    function void answer(logic [7:0] opcode, logic [15:0] address, logic [7:0] status, bit status_known,
                         logic [31:0] low, logic [31:0] low_mask, logic [31:0] high, logic [31:0] high_mask);
      building.words.push_back({opcode, status, address});
      building.masks.push_back(status_known ? 32'hFFFF_FFFF : 32'hFF00_FFFF);
      building.words.push_back(low);
      building.masks.push_back(low_mask);
      building.words.push_back(high);
      building.masks.push_back(high_mask);
    endfunction

    function void run_commands(ref byte unsigned data[$]);
      int length = data.size();
      building = new();
      building.read_cycle = now;
      expected.push_back(building);
      if (length == 0 || length % 12 != 0 || length > 48) begin
        answer(8'h00, 16'h0000, 8'h03, 1, 0, '1, 0, '1);
        return;
      end
      for (int c = 0; c < length / 12; c++) begin
        logic [31:0] header = word_of(data, 3 * c);
        logic [31:0] low = word_of(data, 3 * c + 1);
        logic [31:0] high = word_of(data, 3 * c + 2);
        logic [7:0] opcode = header[31:24];
        logic [15:0] address = header[15:0];
        logic [7:0] status;
        logic [31:0] value;
        logic [31:0] mask;
        case (opcode)
          OP_WRITE_REG:
            case (address)
              REG_MAP_SELECT:
                if (budget(int'(low[0])) > 256)
                  answer(opcode, address, 4, 1, low, '1, high, '1);
                else begin
                  load(int'(low[0]));
                  answer(opcode, address, 0, 1, low, '1, high, '1);
                end
              REG_ECC_INJECT: begin
                inject = (low[1:0] == 2'd1 || low[1:0] == 2'd2) ? int'(low[1:0]) : 0;
                answer(opcode, address, 0, 1, low, '1, high, '1);
              end
              REG_ECC_CORRECTED: begin
                ecc_corrected = 0;
                answer(opcode, address, 0, 1, low, '1, high, '1);
              end
              REG_ECC_UNCORRECTED: begin
                ecc_uncorrected = 0;
                answer(opcode, address, 0, 1, low, '1, high, '1);
              end
              REG_DROPPED: begin
                dropped = 0;
                dropped_slack = 0;
                answer(opcode, address, 0, 1, low, '1, high, '1);
              end
              default:
                answer(opcode, address, 1, 1, 0, '0, 0, '0);
            endcase
          OP_READ_REG: begin
            read_register(address, status, value, mask);
            if (status == 0)
              answer(opcode, address, 0, 1, value, mask, 0, '1);
            else
              answer(opcode, address, status, status != 8'hFF, 0, '0, 0, '0);
            if (status == 0 && address >= REG_PIPE_STATUS)
              watch_marks(int'(address - REG_PIPE_STATUS), building.words.size() - 2);
          end
          OP_WRITE_MAP: begin
            int side = int'(address[8]);
            int index = int'(address[5:0]);
            if (address[15:9] != 0 || address[7:6] != 0)
              answer(opcode, address, 1, 1, 0, '0, 0, '0);
            else if (map_loaded && index / 32 == active_map)
              answer(opcode, address, 2, 1, low, '1, high, '1);
            else if (!map_loaded && index / 32 == active_map) begin
              report("bench: map write into map 0 before any load");
              answer(opcode, address, 0, 0, low, '0, high, '0);
            end else begin
              table_entry[side][index] = {high, low};
              table_known[side][index] = 1;
              answer(opcode, address, 0, 1, low, '1, high, '1);
            end
          end
          OP_READ_MAP: begin
            int side = int'(address[8]);
            int index = int'(address[5:0]);
            if (address[15:9] != 0 || address[7:6] != 0)
              answer(opcode, address, 1, 1, 0, '0, 0, '0);
            else if (table_known[side][index])
              answer(opcode, address, 0, 1, table_entry[side][index][31:0], '1, table_entry[side][index][63:32], '1);
            else
              answer(opcode, address, 0, 1, 0, '0, 0, '0);
          end
          default:
            answer(opcode, address, 1, 1, 0, '0, 0, '0);
        endcase
      end
    endfunction

    function void config_done();
      if (cfg_commands > 0)
        cfg_commands--;
      cfg_busy = cfg_commands > 0;
    endfunction

    function void config_answer(ref byte unsigned data[$], input bit abort);
      int words = (data.size() + 3) / 4;
      answer_c wanted;
      config_done();
      if (cfg_answer_waiting > 0)
        cfg_answer_waiting--;
      if (switching)
        finish_switch();
      switching = 0;
      last_answer.delete();
      for (int w = 0; w < words; w++)
        last_answer.push_back(word_of(data, w));
      answers_seen++;
      if (abort)
        report("configuration answer ends with tx_abort");
      if (expected.size() == 0) begin
        report($sformatf("configuration answer of %0d bytes with no command waiting", data.size()));
        return;
      end
      wanted = expected.pop_front();
      if (data.size() != 4 * wanted.words.size()) begin
        report($sformatf("configuration answer of %0d bytes, expected %0d", data.size(), 4 * wanted.words.size()));
        return;
      end
      check_marks(wanted);
      foreach (wanted.words[w])
        if (((last_answer[w] ^ wanted.words[w]) & wanted.masks[w]) != 0)
          report($sformatf("configuration answer word %0d is %08h, expected %08h (mask %08h)",
                           w, last_answer[w], wanted.words[w], wanted.masks[w]));
    endfunction
  endclass

endpackage
