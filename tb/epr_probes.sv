`timescale 1ns/1ps

// PROBES INSIDE THE DESIGN
// The directed runs that must see or steer internal state use this module.
// Sign-off's bench treats the design as a black box, so it is built only
// with EPR_PROBES and never listed in the design description.
module epr_probes;

  // TX LINE WRITES, INDEXED BY SIDE
  // A line is written into the side's TX FIFO at the rising edge of core_clk
  // that follows a falling edge with write_push at 1. The write index counts
  // lines written, and the Gray pointer the lines shown to the link half.
  logic [1:0]         write_due;
  logic [1:0][1:0]    write_slot;
  logic [1:0][2:0]    write_index;
  logic [1:0][2:0]    write_pointer;
  logic [1:0][139:0]  write_entry;
  logic [3:0][139:0]  ph_memory;
  logic [3:0][139:0]  hu_memory;

  assign write_due[0]     = chert_epr_tb.dut.u_ph_adapter.u_tx_fifo.write_push;
  assign write_due[1]     = chert_epr_tb.dut.u_hu_adapter.u_tx_fifo.write_push;
  assign write_slot[0]    = chert_epr_tb.dut.u_ph_adapter.u_tx_fifo.write_bin[1:0];
  assign write_slot[1]    = chert_epr_tb.dut.u_hu_adapter.u_tx_fifo.write_bin[1:0];
  assign write_index[0]   = chert_epr_tb.dut.u_ph_adapter.u_tx_fifo.write_bin;
  assign write_index[1]   = chert_epr_tb.dut.u_hu_adapter.u_tx_fifo.write_bin;
  assign write_pointer[0] = chert_epr_tb.dut.u_ph_adapter.u_tx_fifo.write_gray;
  assign write_pointer[1] = chert_epr_tb.dut.u_hu_adapter.u_tx_fifo.write_gray;
  assign write_entry[0]   = chert_epr_tb.dut.u_ph_adapter.u_tx_fifo.write_data;
  assign write_entry[1]   = chert_epr_tb.dut.u_hu_adapter.u_tx_fifo.write_data;

  for (genvar slot = 0; slot < 4; slot++) begin : g_memory
    assign ph_memory[slot] = chert_epr_tb.dut.u_ph_adapter.u_tx_fifo.memory[slot];
    assign hu_memory[slot] = chert_epr_tb.dut.u_hu_adapter.u_tx_fifo.memory[slot];
  end

  function automatic logic [2:0] shown(int side);
    logic [2:0] gray = write_pointer[side];
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [139:0] stored(int side, int slot);
    return side == 0 ? ph_memory[slot] : hu_memory[slot];
  endfunction

  // Entry fields: {abort, bytes, last, first, ep, data}.
  function automatic string flags(logic [139:0] entry);
    return $sformatf("first %b last %b bytes %0d abort %b ep %0d", entry[132], entry[133], entry[138:134], entry[139],
                     entry[131:128]);
  endfunction

  // RX LINE WRITES, INDEXED BY SIDE
  // The same view of each side's RX line FIFO, whose writer is the link half.
  logic [1:0]         rx_write_due;
  logic [1:0][2:0]    rx_write_slot;
  logic [1:0][3:0]    rx_write_index;
  logic [1:0][3:0]    rx_write_pointer;
  logic [1:0][139:0]  rx_write_entry;
  logic [7:0][139:0]  ph_rx_memory;
  logic [7:0][139:0]  hu_rx_memory;

  assign rx_write_due[0]     = chert_epr_tb.dut.u_ph_adapter.u_rx_fifo.write_push;
  assign rx_write_due[1]     = chert_epr_tb.dut.u_hu_adapter.u_rx_fifo.write_push;
  assign rx_write_slot[0]    = chert_epr_tb.dut.u_ph_adapter.u_rx_fifo.write_bin[2:0];
  assign rx_write_slot[1]    = chert_epr_tb.dut.u_hu_adapter.u_rx_fifo.write_bin[2:0];
  assign rx_write_index[0]   = chert_epr_tb.dut.u_ph_adapter.u_rx_fifo.write_bin;
  assign rx_write_index[1]   = chert_epr_tb.dut.u_hu_adapter.u_rx_fifo.write_bin;
  assign rx_write_pointer[0] = chert_epr_tb.dut.u_ph_adapter.u_rx_fifo.write_gray;
  assign rx_write_pointer[1] = chert_epr_tb.dut.u_hu_adapter.u_rx_fifo.write_gray;
  assign rx_write_entry[0]   = chert_epr_tb.dut.u_ph_adapter.u_rx_fifo.write_data;
  assign rx_write_entry[1]   = chert_epr_tb.dut.u_hu_adapter.u_rx_fifo.write_data;

  for (genvar slot = 0; slot < 8; slot++) begin : g_rx_memory
    assign ph_rx_memory[slot] = chert_epr_tb.dut.u_ph_adapter.u_rx_fifo.memory[slot];
    assign hu_rx_memory[slot] = chert_epr_tb.dut.u_hu_adapter.u_rx_fifo.memory[slot];
  end

  function automatic logic [3:0] rx_shown(int side);
    logic [3:0] gray = rx_write_pointer[side];
    return {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1], gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [139:0] rx_stored(int side, int slot);
    return side == 0 ? ph_rx_memory[slot] : hu_rx_memory[slot];
  endfunction

  // NRDY AND EVENT FIFOS, INDEXED BY SIDE
  // The link half writes NRDY reports, {ep, in}, for the core half, and the
  // core half writes events, {op, ep, in}, for the link half. An NRDY entry
  // also carries an ERDY issue report in bits 5:0, which these probes leave
  // out, and an entry without its NRDY bit 11 counts here as no write. Indices are the
  // four-bit pointers in binary. A reader takes its head entry at the coming
  // rising edge of its clock while its taken bit is 1.
  logic [1:0]       nrdy_write_due;
  logic [1:0][3:0]  nrdy_write_index;
  logic [1:0][3:0]  nrdy_write_pointer;
  logic [1:0][4:0]  nrdy_write_entry;
  logic [1:0][3:0]  nrdy_read_index;
  logic [1:0]       nrdy_taken;
  logic [1:0][4:0]  nrdy_head;
  logic [7:0][4:0]  ph_nrdy_memory;
  logic [7:0][4:0]  hu_nrdy_memory;
  logic [1:0]       event_write_due;
  logic [1:0][3:0]  event_write_index;
  logic [1:0][3:0]  event_write_pointer;
  logic [1:0][6:0]  event_write_entry;
  logic [1:0][3:0]  event_read_index;
  logic [1:0]       event_taken;
  logic [1:0][6:0]  event_head;
  logic [7:0][6:0]  ph_event_memory;
  logic [7:0][6:0]  hu_event_memory;
  logic [1:0][31:0] erdy_pending;     // the link half's ERDY queue, bit {in, ep}
  logic [1:0]       link_half_up;

  assign nrdy_write_due[0]      = chert_epr_tb.dut.u_ph_adapter.u_nrdy_fifo.write_push
                                  && chert_epr_tb.dut.u_ph_adapter.u_nrdy_fifo.write_data[11];
  assign nrdy_write_due[1]      = chert_epr_tb.dut.u_hu_adapter.u_nrdy_fifo.write_push
                                  && chert_epr_tb.dut.u_hu_adapter.u_nrdy_fifo.write_data[11];
  assign nrdy_write_index[0]    = chert_epr_tb.dut.u_ph_adapter.u_nrdy_fifo.write_bin;
  assign nrdy_write_index[1]    = chert_epr_tb.dut.u_hu_adapter.u_nrdy_fifo.write_bin;
  assign nrdy_write_pointer[0]  = chert_epr_tb.dut.u_ph_adapter.u_nrdy_fifo.write_gray;
  assign nrdy_write_pointer[1]  = chert_epr_tb.dut.u_hu_adapter.u_nrdy_fifo.write_gray;
  assign nrdy_write_entry[0]    = chert_epr_tb.dut.u_ph_adapter.u_nrdy_fifo.write_data[10:6];
  assign nrdy_write_entry[1]    = chert_epr_tb.dut.u_hu_adapter.u_nrdy_fifo.write_data[10:6];
  assign nrdy_read_index[0]     = chert_epr_tb.dut.u_ph_adapter.u_nrdy_fifo.read_bin;
  assign nrdy_read_index[1]     = chert_epr_tb.dut.u_hu_adapter.u_nrdy_fifo.read_bin;
  assign nrdy_taken[0]          = chert_epr_tb.dut.u_ph_adapter.nrdy_valid;
  assign nrdy_taken[1]          = chert_epr_tb.dut.u_hu_adapter.nrdy_valid;
  assign nrdy_head[0]           = chert_epr_tb.dut.u_ph_adapter.u_nrdy_fifo.read_data[10:6];
  assign nrdy_head[1]           = chert_epr_tb.dut.u_hu_adapter.u_nrdy_fifo.read_data[10:6];
  assign event_write_due[0]     = chert_epr_tb.dut.u_ph_adapter.u_event_fifo.write_push;
  assign event_write_due[1]     = chert_epr_tb.dut.u_hu_adapter.u_event_fifo.write_push;
  assign event_write_index[0]   = chert_epr_tb.dut.u_ph_adapter.u_event_fifo.write_bin;
  assign event_write_index[1]   = chert_epr_tb.dut.u_hu_adapter.u_event_fifo.write_bin;
  assign event_write_pointer[0] = chert_epr_tb.dut.u_ph_adapter.u_event_fifo.write_gray;
  assign event_write_pointer[1] = chert_epr_tb.dut.u_hu_adapter.u_event_fifo.write_gray;
  assign event_write_entry[0]   = chert_epr_tb.dut.u_ph_adapter.u_event_fifo.write_data;
  assign event_write_entry[1]   = chert_epr_tb.dut.u_hu_adapter.u_event_fifo.write_data;
  assign event_read_index[0]    = chert_epr_tb.dut.u_ph_adapter.u_event_fifo.read_bin;
  assign event_read_index[1]    = chert_epr_tb.dut.u_hu_adapter.u_event_fifo.read_bin;
  assign event_taken[0]         = !chert_epr_tb.dut.u_ph_adapter.event_empty && chert_epr_tb.dut.u_ph_adapter.link_side_up;
  assign event_taken[1]         = !chert_epr_tb.dut.u_hu_adapter.event_empty && chert_epr_tb.dut.u_hu_adapter.link_side_up;
  assign event_head[0]          = chert_epr_tb.dut.u_ph_adapter.event_entry;
  assign event_head[1]          = chert_epr_tb.dut.u_hu_adapter.event_entry;
  assign erdy_pending[0]        = chert_epr_tb.dut.u_ph_adapter.u_counts.pending;
  assign erdy_pending[1]        = chert_epr_tb.dut.u_hu_adapter.u_counts.pending;
  assign link_half_up[0]        = chert_epr_tb.dut.u_ph_adapter.link_side_up;
  assign link_half_up[1]        = chert_epr_tb.dut.u_hu_adapter.link_side_up;

  for (genvar slot = 0; slot < 8; slot++) begin : g_small_memory
    assign ph_nrdy_memory[slot]  = chert_epr_tb.dut.u_ph_adapter.u_nrdy_fifo.memory[slot][10:6];
    assign hu_nrdy_memory[slot]  = chert_epr_tb.dut.u_hu_adapter.u_nrdy_fifo.memory[slot][10:6];
    assign ph_event_memory[slot] = chert_epr_tb.dut.u_ph_adapter.u_event_fifo.memory[slot];
    assign hu_event_memory[slot] = chert_epr_tb.dut.u_hu_adapter.u_event_fifo.memory[slot];
  end

  function automatic logic [3:0] binary(logic [3:0] gray);
    return {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1], gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [4:0] nrdy_stored(int side, int slot);
    return side == 0 ? ph_nrdy_memory[slot] : hu_nrdy_memory[slot];
  endfunction

  function automatic logic [6:0] event_stored(int side, int slot);
    return side == 0 ? ph_event_memory[slot] : hu_event_memory[slot];
  endfunction

  function automatic string endpoint_name(logic in, logic [3:0] ep);
    string direction = "OUT";
    if (in)
      direction = "IN";
    return $sformatf("%s %0d", direction, ep);
  endfunction

  function automatic string nrdy_name(logic [4:0] entry);
    return endpoint_name(entry[0], entry[4:1]);
  endfunction

  function automatic string event_name(logic [6:0] entry);
    string ops [4] = '{"add", "clear", "ERDY", "switch"};
    return {ops[entry[6:5]], " ", endpoint_name(entry[0], entry[4:1])};
  endfunction

  // Time at which the synchronized core reset reached the core.
  realtime core_reset_time;

  always @(negedge chert_epr_tb.dut.core_rst_sync_n)
    core_reset_time = $realtime;

  // MAP SWITCH PHASE AND LINK STATE SEEN BY THE CORE
  logic [3:0] flow_phase;
  logic [1:0] flow_link_up;

  assign flow_phase   = chert_epr_tb.dut.u_flow.phase;
  assign flow_link_up = chert_epr_tb.dut.u_flow.link_up;

  // CONFIGURATION UNIT
  logic [1:0]   kept_line;
  logic         cfg_sending;
  logic         cfg_line_ready;
  logic [127:0] cfg_line_data;
  logic [127:0] hu_line_data;

  assign cfg_sending    = chert_epr_tb.dut.u_cfg.own_tx;
  assign cfg_line_ready = chert_epr_tb.dut.u_cfg.adapter_tx_ready;
  assign cfg_line_data  = chert_epr_tb.dut.u_cfg.adapter_tx_data;
  assign hu_line_data   = chert_epr_tb.dut.u_hu_adapter.tx_line_data;

  function automatic logic [1:0] send_line();
    return chert_epr_tb.dut.u_cfg.send_line;
  endfunction

  // The forced line index is set back before the release, because a
  // released variable keeps the forced value until its next assignment.
  task automatic force_send_line();
    kept_line = chert_epr_tb.dut.u_cfg.send_line;
    force chert_epr_tb.dut.u_cfg.send_line = 2'd3;
  endtask

  task automatic release_send_line();
    force chert_epr_tb.dut.u_cfg.send_line = kept_line;
    #0 release chert_epr_tb.dut.u_cfg.send_line;
  endtask

endmodule
