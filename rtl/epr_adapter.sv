// Link adapter between one device controller and the core.
/* verilator lint_off PINCONNECTEMPTY */
module epr_adapter (
  // CLOCKS AND RESETS
  input  logic         link_clk_tree,
  input  logic         core_clk_tree,
  input  logic         link_rst_n,
  input  logic         core_rst_n,
  input  logic         cross_link_rst_n,  // pointers and port stage, held only while both domains are in reset
  input  logic         cross_core_rst_n,  // pointers, held only while both domains are in reset

  // LINK SIDE
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [31:0]  rx_data,
  input  logic [3:0]   rx_ep,
  input  logic         rx_first,
  input  logic         rx_last,
  input  logic [2:0]   rx_bytes,
  input  logic         rx_abort,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [31:0]  tx_data,
  output logic [3:0]   tx_ep,
  output logic         tx_first,
  output logic         tx_last,
  output logic [2:0]   tx_bytes,
  output logic         tx_abort,
  output logic [15:0]  out_ready,
  output logic [15:0]  in_ready,
  input  logic         link_in_req_valid,
  output logic         link_in_req_ready,
  input  logic [3:0]   link_in_req_ep,
  input  logic         link_nrdy_valid,
  input  logic [3:0]   link_nrdy_ep,
  input  logic         link_nrdy_in,
  output logic         erdy_valid,
  input  logic         erdy_ready,
  output logic [3:0]   erdy_ep,
  output logic         erdy_in,

  // CORE SIDE
  output logic         rx_line_valid,
  input  logic         rx_line_ready,
  output logic [127:0] rx_line_data,
  output logic [3:0]   rx_line_ep,
  output logic         rx_line_first,
  output logic         rx_line_last,
  output logic [4:0]   rx_line_bytes,
  output logic         rx_line_abort,
  input  logic         tx_line_valid,
  output logic         tx_line_ready,
  input  logic [127:0] tx_line_data,
  input  logic [3:0]   tx_line_ep,
  input  logic         tx_line_first,
  input  logic         tx_line_last,
  input  logic [4:0]   tx_line_bytes,
  input  logic         tx_line_abort,
  output logic         in_req_valid,
  input  logic         in_req_ready,
  output logic [3:0]   in_req_ep,
  output logic         drained,           // the drain mark of a map switch has come back
  output logic         nrdy_valid,
  output logic [3:0]   nrdy_ep,
  output logic         nrdy_in,
  output logic         issued_valid,      // the controller took an ERDY, in order with the NRDYs
  output logic [3:0]   issued_ep,
  output logic         issued_in,
  input  logic         event_valid,
  output logic         event_ready,
  input  logic [1:0]   event_op,
  input  logic [3:0]   event_ep,
  input  logic         event_in,
  input  logic         core_open,
  input  logic         keep_endpoint_15,  // OUT 15 stays open through a map switch (head unit)
  output logic         link_up
);

  localparam int RX_DEPTH    = 8;
  localparam int TX_DEPTH    = 4;
  localparam int SMALL_DEPTH = 8;

  // CROSSING HANDSHAKE
  // Each half is reset only by its own domain. A half that sees the other's
  // live or ack flag fall closes at once, clears its state and drops its own
  // ack. After a reset a half raises live only once it has seen the other's
  // ack low, and opens once it sees ack high again, so a short reset is never
  // missed. The flag synchronizers are cleared only with the pointers, so
  // their reset value never stands in for an ack.
  logic core_live;
  logic core_ack;
  logic core_running;
  logic core_open_held;
  logic core_drained;
  logic link_live;
  logic link_ack;
  logic link_running;
  logic link_drained;
  logic link_live_core;
  logic link_ack_core;
  logic core_live_link;
  logic core_ack_link;
  logic core_open_link;
  logic link_side_up;
  logic link_open;

  always_ff @(posedge core_clk_tree or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_live      <= 1'b0;
      core_ack       <= 1'b0;
      core_running   <= 1'b0;
      core_open_held <= 1'b0;
    end else begin
      core_live      <= core_live | ~link_ack_core;
      core_ack       <= core_live & link_live_core & (core_ack | core_drained);
      core_running   <= core_live & core_ack & link_live_core & link_ack_core;
      core_open_held <= core_open;
    end
  end

  always_ff @(posedge link_clk_tree or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_live    <= 1'b0;
      link_ack     <= 1'b0;
      link_running <= 1'b0;
    end else begin
      link_live    <= link_live | ~core_ack_link;
      link_ack     <= link_live & core_live_link & (link_ack | link_drained);
      link_running <= link_live & link_ack & core_live_link & core_ack_link;
    end
  end

  epr_sync #(.WIDTH(2)) u_link_state_sync (
    .clk   (core_clk_tree),
    .rst_n (cross_core_rst_n),
    .d     ({link_live, link_ack}),
    .q     ({link_live_core, link_ack_core})
  );

  epr_sync #(.WIDTH(3)) u_core_state_sync (
    .clk   (link_clk_tree),
    .rst_n (cross_link_rst_n),
    .d     ({core_open_held, core_live, core_ack}),
    .q     ({core_open_link, core_live_link, core_ack_link})
  );

  // Both halves close in the cycle their synchronizer shows the other side
  // down, ahead of the registered running flags.
  assign link_up      = core_running & link_live_core & link_ack_core;
  assign link_side_up = link_running & core_live_link & core_ack_link;
  assign link_open    = link_side_up & core_open_link;

  // READY COUNTS AND ERDY
  logic [15:0] out_credit;
  logic [15:0] in_credit;
  logic        take_out_valid;
  logic [3:0]  take_out_ep;
  logic        take_in_valid;
  logic        in_req_port_valid;
  logic [3:0]  in_req_port_ep;
  logic        event_empty;
  logic [6:0]  event_entry;
  logic        report_room;
  logic        link_issued_valid;
  logic [4:0]  link_issued_index;

  logic request_hold_next;  // side closed through a map switch
  logic request_hold;

  epr_link_counts u_counts (
    .clk            (link_clk_tree),
    .rst_n          (link_rst_n),
    .up             (link_side_up),
    .open           (link_open),
    .in_hold        (request_hold_next),
    .held           (request_hold),
    .hold_exempt    ({keep_endpoint_15, 15'd0}),
    .event_valid    (~event_empty & link_side_up),
    .event_op       (event_entry[6:5]),
    .event_ep       (event_entry[4:1]),
    .event_in       (event_entry[0]),
    .take_out_valid (take_out_valid),
    .take_out_ep    (take_out_ep),
    .take_in_valid  (take_in_valid),
    .take_in_ep     (link_in_req_ep),
    .out_credit     (out_credit),
    .in_credit      (in_credit),
    .out_ready      (out_ready),
    .in_ready       (in_ready),
    .erdy_valid     (erdy_valid),
    .erdy_ready     (erdy_ready),
    .erdy_ep        (erdy_ep),
    .erdy_in        (erdy_in),
    .issued_room    (report_room),
    .issued_valid   (link_issued_valid),
    .issued_index   (link_issued_index)
  );

  logic event_full;

  // Each event is shown to the link half one core cycle after its write, as
  // the line FIFOs show their lines, so an event written at the edge at which
  // the core reset asserts is taken back and never applied.
  assign event_ready = link_up & ~event_full;

  epr_async_fifo #(.WIDTH(7), .DEPTH(SMALL_DEPTH), .CONFIRM_WRITES(1'b1)) u_event_fifo (
    .write_clk   (core_clk_tree),
    .write_rst_n (cross_core_rst_n),
    .write_domain_rst_n (core_rst_n),
    .write_en    (event_valid & event_ready),
    .write_data  ({event_op, event_ep, event_in}),
    .write_full  (event_full),
    .write_used  (),
    .read_clk    (link_clk_tree),
    .read_rst_n  (cross_link_rst_n),
    .read_en     (link_side_up),
    .read_drain  (~link_ack),
    .read_empty  (event_empty),
    .read_data   (event_entry)
  );

  // RECEIVE
  logic         rx_busy;
  logic         rx_line_write;
  logic [139:0] rx_line_entry;
  logic [139:0] rx_line_head;
  logic [$clog2(RX_DEPTH):0] rx_line_used;
  logic         rx_line_empty;

  epr_link_rx #(.LINE_DEPTH(RX_DEPTH)) u_rx (
    .clk        (link_clk_tree),
    .rst_n      (link_rst_n),
    .up         (link_side_up),
    .open       (link_open),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .rx_data    (rx_data),
    .rx_ep      (rx_ep),
    .rx_first   (rx_first),
    .rx_last    (rx_last),
    .rx_bytes   (rx_bytes),
    .rx_abort   (rx_abort),
    .out_credit (out_credit),
    .take_valid (take_out_valid),
    .take_ep    (take_out_ep),
    .busy       (rx_busy),
    .line_used  (rx_line_used),
    .line_write (rx_line_write),
    .line_entry (rx_line_entry)
  );

  epr_async_fifo #(.WIDTH(140), .DEPTH(RX_DEPTH), .CONFIRM_WRITES(1'b1)) u_rx_fifo (
    .write_clk   (link_clk_tree),
    .write_rst_n (cross_link_rst_n),
    .write_domain_rst_n (link_rst_n),
    .write_en    (rx_line_write),
    .write_data  (rx_line_entry),
    .write_full  (),
    .write_used  (rx_line_used),
    .read_clk    (core_clk_tree),
    .read_rst_n  (cross_core_rst_n),
    .read_en     (rx_line_ready & link_up),
    .read_drain  (~core_ack),
    .read_empty  (rx_line_empty),
    .read_data   (rx_line_head)
  );

  assign rx_line_valid = ~rx_line_empty & link_up;
  assign {rx_line_abort, rx_line_bytes, rx_line_last, rx_line_first, rx_line_ep, rx_line_data} = rx_line_head;

  // TRANSMIT
  logic         tx_line_full;
  logic         tx_line_empty;
  logic         tx_line_pop;
  logic [139:0] tx_line_head;

  assign tx_line_ready = link_up & ~tx_line_full;

  epr_async_fifo #(.WIDTH(140), .DEPTH(TX_DEPTH), .CONFIRM_WRITES(1'b1)) u_tx_fifo (
    .write_clk   (core_clk_tree),
    .write_rst_n (cross_core_rst_n),
    .write_domain_rst_n (core_rst_n),
    .write_en    (tx_line_valid & tx_line_ready),
    .write_data  ({tx_line_abort, tx_line_bytes, tx_line_last, tx_line_first, tx_line_ep, tx_line_data}),
    .write_full  (tx_line_full),
    .write_used  (),
    .read_clk    (link_clk_tree),
    .read_rst_n  (cross_link_rst_n),
    .read_en     (tx_line_pop),
    .read_drain  (~link_ack),
    .read_empty  (tx_line_empty),
    .read_data   (tx_line_head)
  );

  epr_link_tx u_tx (
    .clk        (link_clk_tree),
    .rst_n      (link_rst_n),
    .port_rst_n (cross_link_rst_n),
    .up         (link_side_up),
    .line_valid (~tx_line_empty),
    .line_entry (tx_line_head),
    .line_pop   (tx_line_pop),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_data    (tx_data),
    .tx_ep      (tx_ep),
    .tx_first   (tx_first),
    .tx_last    (tx_last),
    .tx_bytes   (tx_bytes),
    .tx_abort   (tx_abort)
  );

  // IN REQUESTS
  // A request is taken whenever the port is ready, and it takes from its
  // count at the accepting edge, so in_ready is current in the next cycle and
  // requests can follow back to back. One on an endpoint with no queued
  // packet is dropped here and never reaches the core. Event op 3 with
  // endpoint 0 closes the port through a map switch (event_in 1) and opens it
  // again (event_in 0). A request taken at the edge that applies the hold is
  // ahead of it.
  //
  // A request still waiting at the close was offered on an in_ready bit of 1
  // if that bit was 1 in the cycle it was raised, and it cannot be withdrawn.
  // It is taken on its count into the holding slot at the edge after the
  // close, from flops alone, which keeps the pins off the count path, and the
  // port opens for the next cycle alone so that the transfer completes. The
  // first clear is applied no earlier than that edge, so the count is still
  // the old map's. The slot enters the FIFO once there is room.
  localparam logic [1:0] OP_SWITCH = 2'd3;

  logic [$clog2(SMALL_DEPTH):0] in_req_used;
  logic       in_req_empty;
  logic       in_req_room;
  logic       switch_event;
  logic       hold_event;
  logic       mark_event;
  logic       pin_take;
  logic       offer_waiting;    // the request on the pins was raised in an earlier cycle
  logic       offer_legal;      // its in_ready bit was 1 in the cycle it was raised
  logic       offer_legal_now;
  logic       closing;          // the hold was applied at the last edge
  logic       close_take;
  logic       held_valid;       // taken at the close, not yet in the FIFO
  logic       held_moved;       // its transfer at the pins is done
  logic [3:0] held_ep;
  logic       held_push;
  logic       mark_owed;
  logic       mark_push;
  logic       in_req_port_mark;
  logic       in_req_mark;

  assign switch_event = link_side_up & ~event_empty & (event_entry[6:5] == OP_SWITCH);
  assign hold_event   = switch_event & (event_entry[4:1] == 4'd0);
  assign mark_event   = switch_event & (event_entry[4:1] == 4'd1);
  assign pin_take     = link_in_req_valid & link_in_req_ready;
  assign in_req_room  = ~in_req_port_valid & (in_req_used != ($clog2(SMALL_DEPTH) + 1)'(SMALL_DEPTH));

  always_comb begin
    request_hold_next = request_hold;
    if (!link_side_up) begin
      request_hold_next = 1'b0;
    end else if (hold_event) begin
      request_hold_next = event_entry[0];
    end
  end

  assign offer_legal_now = offer_waiting ? offer_legal : in_ready[link_in_req_ep];
  assign close_take = closing & request_hold & link_open & ~held_valid
                    & offer_waiting & offer_legal & in_credit[in_req_port_ep];

  // The held request took its count when it entered the slot, so its transfer
  // takes none.
  assign take_in_valid = (pin_take & ~held_valid) | close_take;
  assign held_push     = held_valid & link_open & (held_moved | pin_take) & in_req_room;

  always_ff @(posedge link_clk_tree or negedge link_rst_n) begin
    if (!link_rst_n) begin
      in_req_port_valid <= 1'b0;
      in_req_port_mark  <= 1'b0;
      link_in_req_ready <= 1'b0;
      request_hold      <= 1'b0;
      offer_waiting     <= 1'b0;
      offer_legal       <= 1'b0;
      closing           <= 1'b0;
      held_valid        <= 1'b0;
      held_moved        <= 1'b0;
    end else begin
      in_req_port_valid <= link_side_up & ((pin_take & ~held_valid & in_credit[link_in_req_ep])
                                           | held_push | mark_push);
      in_req_port_mark  <= mark_push;
      link_in_req_ready <= link_open & (close_take | (~request_hold_next
                         & (in_req_used <= ($clog2(SMALL_DEPTH) + 1)'(SMALL_DEPTH - 3))));
      request_hold      <= request_hold_next;
      offer_waiting     <= link_in_req_valid & ~pin_take;
      offer_legal       <= offer_legal_now;
      closing           <= hold_event & event_entry[0] & ~request_hold;
      if (!link_open || held_push) begin
        held_valid <= 1'b0;
        held_moved <= 1'b0;
      end else if (close_take) begin
        held_valid <= 1'b1;
      end else if (held_valid && pin_take) begin
        held_moved <= 1'b1;
      end
    end
  end

  always_ff @(posedge link_clk_tree) begin
    in_req_port_ep <= held_push ? held_ep : link_in_req_ep;
    if (close_take) begin
      held_ep <= in_req_port_ep;
    end
  end

  // DRAIN MARK
  // Op 3 with endpoint 1 follows the last clear of a switch, so no packet or
  // request can take a count of the old map once it is applied. The mark goes
  // into the request FIFO behind every request once no packet that took a
  // credit is open, the slot is empty and the core has read every RX line,
  // which the write side sees as an empty FIFO. The hold or release of the
  // next switch step withdraws a mark not yet written.
  assign mark_push = mark_owed & ~rx_busy & (rx_line_used == '0) & ~held_valid & ~pin_take
                   & in_req_room;

  always_ff @(posedge link_clk_tree or negedge link_rst_n) begin
    if (!link_rst_n) begin
      mark_owed <= 1'b0;
    end else if (!link_side_up || hold_event || mark_push) begin
      mark_owed <= 1'b0;
    end else if (mark_event) begin
      mark_owed <= 1'b1;
    end
  end

  // This FIFO shows a request at the edge that writes it: a write
  // confirmation would add a link cycle to an IN request's path, which is at
  // its limit of 16 cycles.
  epr_async_fifo #(.WIDTH(5), .DEPTH(SMALL_DEPTH)) u_in_req_fifo (
    .write_clk   (link_clk_tree),
    .write_rst_n (cross_link_rst_n),
    .write_domain_rst_n (link_rst_n),
    .write_en    (in_req_port_valid & link_side_up),
    .write_data  ({in_req_port_mark, in_req_port_ep}),
    .write_full  (),
    .write_used  (in_req_used),
    .read_clk    (core_clk_tree),
    .read_rst_n  (cross_core_rst_n),
    .read_en     ((in_req_ready | in_req_mark) & link_up),
    .read_drain  (~core_ack),
    .read_empty  (in_req_empty),
    .read_data   ({in_req_mark, in_req_ep})
  );

  assign in_req_valid = ~in_req_empty & ~in_req_mark & link_up;

  // The core side takes the mark off the FIFO itself. A hold or release that
  // it writes starts a new step of the switch, which clears the report.
  logic hold_written;

  assign hold_written = event_valid & event_ready & (event_op == OP_SWITCH) & (event_ep == 4'd0);

  always_ff @(posedge core_clk_tree or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drained <= 1'b0;
    end else if (!link_up || hold_written) begin
      drained <= 1'b0;
    end else if (!in_req_empty && in_req_mark) begin
      drained <= 1'b1;
    end
  end

  // NRDY AND ERDY REPORTS
  // NRDY has no ready. A report that finds the FIFO full, or the crossings
  // down, is lost, and the core answers a lost one when the link comes up.
  // Every ERDY taken is reported, because the core shows its mark until then.
  // An entry holds the NRDY of the port stage and the ERDY taken at the edge
  // that writes it, which was on the pins after that NRDY. While an ERDY is
  // on the pins one entry is kept for its report, and a new ERDY is issued
  // only while the count from the last edge leaves room for two. The count
  // grows by one an edge at most, so the report of a take always finds room.
  // Each report is shown to the core half one link cycle after its write, so
  // one written at the edge at which the link reset asserts is taken back.
  logic       nrdy_port_valid;
  logic [3:0] nrdy_port_ep;
  logic       nrdy_port_in;
  logic       nrdy_full;
  logic       nrdy_empty;
  logic [$clog2(SMALL_DEPTH):0] nrdy_used;
  logic       nrdy_write;
  logic       report_nrdy;
  logic       report_issued;

  always_ff @(posedge link_clk_tree or negedge link_rst_n) begin
    if (!link_rst_n) begin
      nrdy_port_valid <= 1'b0;
      report_room     <= 1'b0;
    end else begin
      nrdy_port_valid <= link_nrdy_valid;
      report_room     <= (nrdy_used <= ($clog2(SMALL_DEPTH) + 1)'(SMALL_DEPTH - 3));
    end
  end

  always_ff @(posedge link_clk_tree) begin
    nrdy_port_ep <= link_nrdy_ep;
    nrdy_port_in <= link_nrdy_in;
  end

  assign nrdy_write = link_side_up
                    & (link_issued_valid
                       | (nrdy_port_valid & ((nrdy_used + {{$clog2(SMALL_DEPTH){1'b0}}, erdy_valid})
                                             < ($clog2(SMALL_DEPTH) + 1)'(SMALL_DEPTH))));

  epr_async_fifo #(.WIDTH(12), .DEPTH(SMALL_DEPTH), .CONFIRM_WRITES(1'b1)) u_nrdy_fifo (
    .write_clk   (link_clk_tree),
    .write_rst_n (cross_link_rst_n),
    .write_domain_rst_n (link_rst_n),
    .write_en    (nrdy_write),
    .write_data  ({nrdy_port_valid, nrdy_port_ep, nrdy_port_in, link_issued_valid, link_issued_index}),
    .write_full  (nrdy_full),
    .write_used  (nrdy_used),
    .read_clk    (core_clk_tree),
    .read_rst_n  (cross_core_rst_n),
    .read_en     (link_up),
    .read_drain  (~core_ack),
    .read_empty  (nrdy_empty),
    .read_data   ({report_nrdy, nrdy_ep, nrdy_in, report_issued, issued_in, issued_ep})
  );

  assign nrdy_valid   = ~nrdy_empty & link_up & report_nrdy;
  assign issued_valid = ~nrdy_empty & link_up & report_issued;

  // DRAIN STATE
  // Until its ack is up, each half empties the FIFOs it reads. Ack falls one
  // edge after the last write and rises no earlier than a cycle after live,
  // so with both clocks at the same rate the last write pointer has arrived
  // before drained is trusted.
  assign core_drained = rx_line_empty & in_req_empty & nrdy_empty;
  assign link_drained = event_empty & tx_line_empty;

endmodule
