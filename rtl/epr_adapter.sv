// Link adapter between one device controller and the core.
/* verilator lint_off PINCONNECTEMPTY */
module epr_adapter (
  // CLOCKS AND RESETS
  input  logic         link_clk_tree,
  input  logic         core_clk_tree,
  input  logic         cross_link_rst_n,
  input  logic         cross_core_rst_n,
  input  logic         port_link_rst_n,  // port stage, held only while both domains are in reset

  // LINK SIDE
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [31:0]  rx_data,
  input  logic [3:0]   rx_ep,
  input  logic         rx_last,
  input  logic [2:0]   rx_bytes,
  input  logic         rx_abort,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [31:0]  tx_data,
  output logic [3:0]   tx_ep,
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         tx_line_first,  // unused, the last flag alone delimits packets
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         tx_line_last,
  input  logic [4:0]   tx_line_bytes,
  input  logic         tx_line_abort,
  output logic         in_req_valid,
  output logic [3:0]   in_req_ep,
  output logic         nrdy_valid,
  output logic [3:0]   nrdy_ep,
  output logic         nrdy_in,
  input  logic         event_valid,
  output logic         event_ready,
  input  logic [1:0]   event_op,
  input  logic [3:0]   event_ep,
  input  logic         event_in,
  input  logic         core_open,
  output logic         link_up
);

  localparam int RX_DEPTH    = 8;
  localparam int TX_DEPTH    = 4;
  localparam int SMALL_DEPTH = 8;

  // SIDES UP
  logic link_live;       // link half of the crossings out of reset
  logic core_live;       // core half of the crossings out of reset
  logic core_open_held;
  logic link_live_core;
  logic core_live_link;
  logic core_open_link;
  logic link_live_port;
  logic link_side_up;
  logic link_open;

  always_ff @(posedge link_clk_tree or negedge cross_link_rst_n) begin
    if (!cross_link_rst_n) begin
      link_live <= 1'b0;
    end else begin
      link_live <= 1'b1;
    end
  end

  always_ff @(posedge core_clk_tree or negedge cross_core_rst_n) begin
    if (!cross_core_rst_n) begin
      core_live      <= 1'b0;
      core_open_held <= 1'b0;
    end else begin
      core_live      <= 1'b1;
      core_open_held <= core_open;
    end
  end

  epr_sync u_link_live_sync (
    .clk   (core_clk_tree),
    .rst_n (cross_core_rst_n),
    .d     (link_live),
    .q     (link_live_core)
  );

  epr_sync #(.WIDTH(2)) u_core_state_sync (
    .clk   (link_clk_tree),
    .rst_n (cross_link_rst_n),
    .d     ({core_open_held, core_live}),
    .q     ({core_open_link, core_live_link})
  );

  // The port stage sees the crossing reset only through its own synchronizer,
  // because it keeps running while one domain is in reset.
  epr_sync u_link_live_port_sync (
    .clk   (link_clk_tree),
    .rst_n (port_link_rst_n),
    .d     (link_live),
    .q     (link_live_port)
  );

  assign link_up      = core_live & link_live_core;
  assign link_side_up = link_live & core_live_link;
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

  epr_link_counts u_counts (
    .clk            (link_clk_tree),
    .rst_n          (cross_link_rst_n),
    .open           (link_open),
    .event_valid    (~event_empty),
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
    .erdy_in        (erdy_in)
  );

  logic event_full;

  assign event_ready = link_up & ~event_full;

  epr_async_fifo #(.WIDTH(7), .DEPTH(SMALL_DEPTH)) u_event_fifo (
    .write_clk   (core_clk_tree),
    .write_rst_n (cross_core_rst_n),
    .write_en    (event_valid & event_ready),
    .write_data  ({event_op, event_ep, event_in}),
    .write_full  (event_full),
    .write_used  (),
    .read_clk    (link_clk_tree),
    .read_rst_n  (cross_link_rst_n),
    .read_en     (1'b1),
    .read_empty  (event_empty),
    .read_data   (event_entry)
  );

  // RECEIVE
  logic         rx_line_write;
  logic [139:0] rx_line_entry;
  logic [139:0] rx_line_head;
  logic [$clog2(RX_DEPTH):0] rx_line_used;
  logic         rx_line_empty;

  epr_link_rx #(.LINE_DEPTH(RX_DEPTH)) u_rx (
    .clk        (link_clk_tree),
    .rst_n      (cross_link_rst_n),
    .port_rst_n (port_link_rst_n),
    .open       (link_open),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .rx_data    (rx_data),
    .rx_ep      (rx_ep),
    .rx_last    (rx_last),
    .rx_bytes   (rx_bytes),
    .rx_abort   (rx_abort),
    .out_credit (out_credit),
    .take_valid (take_out_valid),
    .take_ep    (take_out_ep),
    .line_used  (rx_line_used),
    .line_write (rx_line_write),
    .line_entry (rx_line_entry)
  );

  epr_async_fifo #(.WIDTH(140), .DEPTH(RX_DEPTH)) u_rx_fifo (
    .write_clk   (link_clk_tree),
    .write_rst_n (cross_link_rst_n),
    .write_en    (rx_line_write),
    .write_data  (rx_line_entry),
    .write_full  (),
    .write_used  (rx_line_used),
    .read_clk    (core_clk_tree),
    .read_rst_n  (cross_core_rst_n),
    .read_en     (rx_line_ready),
    .read_empty  (rx_line_empty),
    .read_data   (rx_line_head)
  );

  assign rx_line_valid = ~rx_line_empty;
  assign {rx_line_abort, rx_line_bytes, rx_line_last, rx_line_first, rx_line_ep, rx_line_data} = rx_line_head;

  // TRANSMIT
  logic         tx_line_full;
  logic         tx_line_empty;
  logic         tx_line_pop;
  logic [138:0] tx_line_head;

  assign tx_line_ready = link_up & ~tx_line_full;

  epr_async_fifo #(.WIDTH(139), .DEPTH(TX_DEPTH)) u_tx_fifo (
    .write_clk   (core_clk_tree),
    .write_rst_n (cross_core_rst_n),
    .write_en    (tx_line_valid & tx_line_ready),
    .write_data  ({tx_line_abort, tx_line_bytes, tx_line_last, tx_line_ep, tx_line_data}),
    .write_full  (tx_line_full),
    .write_used  (),
    .read_clk    (link_clk_tree),
    .read_rst_n  (cross_link_rst_n),
    .read_en     (tx_line_pop),
    .read_empty  (tx_line_empty),
    .read_data   (tx_line_head)
  );

  epr_link_tx u_tx (
    .clk        (link_clk_tree),
    .rst_n      (cross_link_rst_n),
    .port_rst_n (port_link_rst_n),
    .live       (link_live_port),
    .line_valid (~tx_line_empty),
    .line_entry (tx_line_head),
    .line_pop   (tx_line_pop),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_data    (tx_data),
    .tx_ep      (tx_ep),
    .tx_last    (tx_last),
    .tx_bytes   (tx_bytes),
    .tx_abort   (tx_abort)
  );

  // IN REQUESTS
  // A request is taken whenever the port is ready, and it takes from its
  // count at the accepting edge, so in_ready is current in the next cycle and
  // requests can follow back to back. One on an endpoint with no queued
  // packet is dropped here and never reaches the core.
  logic [$clog2(SMALL_DEPTH):0] in_req_used;
  logic       in_req_empty;

  assign take_in_valid = link_in_req_valid & link_in_req_ready;

  always_ff @(posedge link_clk_tree or negedge cross_link_rst_n) begin
    if (!cross_link_rst_n) begin
      in_req_port_valid <= 1'b0;
      link_in_req_ready <= 1'b0;
    end else begin
      in_req_port_valid <= take_in_valid & in_credit[link_in_req_ep];
      link_in_req_ready <= link_open & (in_req_used <= ($clog2(SMALL_DEPTH) + 1)'(SMALL_DEPTH - 3));
    end
  end

  always_ff @(posedge link_clk_tree) begin
    in_req_port_ep <= link_in_req_ep;
  end

  epr_async_fifo #(.WIDTH(4), .DEPTH(SMALL_DEPTH)) u_in_req_fifo (
    .write_clk   (link_clk_tree),
    .write_rst_n (cross_link_rst_n),
    .write_en    (in_req_port_valid),
    .write_data  (in_req_port_ep),
    .write_full  (),
    .write_used  (in_req_used),
    .read_clk    (core_clk_tree),
    .read_rst_n  (cross_core_rst_n),
    .read_en     (1'b1),
    .read_empty  (in_req_empty),
    .read_data   (in_req_ep)
  );

  assign in_req_valid = ~in_req_empty;

  // NRDY REPORTS
  // NRDY has no ready. A report that finds the FIFO full, or the crossings
  // down, is lost, and the core answers a lost one when the link comes up.
  logic       nrdy_port_valid;
  logic [3:0] nrdy_port_ep;
  logic       nrdy_port_in;
  logic       nrdy_full;
  logic       nrdy_empty;

  always_ff @(posedge link_clk_tree or negedge cross_link_rst_n) begin
    if (!cross_link_rst_n) begin
      nrdy_port_valid <= 1'b0;
    end else begin
      nrdy_port_valid <= link_nrdy_valid;
    end
  end

  always_ff @(posedge link_clk_tree) begin
    nrdy_port_ep <= link_nrdy_ep;
    nrdy_port_in <= link_nrdy_in;
  end

  epr_async_fifo #(.WIDTH(5), .DEPTH(SMALL_DEPTH)) u_nrdy_fifo (
    .write_clk   (link_clk_tree),
    .write_rst_n (cross_link_rst_n),
    .write_en    (nrdy_port_valid & link_side_up & ~nrdy_full),
    .write_data  ({nrdy_port_ep, nrdy_port_in}),
    .write_full  (nrdy_full),
    .write_used  (),
    .read_clk    (core_clk_tree),
    .read_rst_n  (cross_core_rst_n),
    .read_en     (1'b1),
    .read_empty  (nrdy_empty),
    .read_data   ({nrdy_ep, nrdy_in})
  );

  assign nrdy_valid = ~nrdy_empty;

endmodule
