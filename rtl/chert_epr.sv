// Chert-EPR: the dual-host endpoint reflector of the hub.
module chert_epr #(
  parameter int PIPES = 32
) (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // PHONE CONTROLLER
  input  logic         ph_rx_valid,
  output logic         ph_rx_ready,
  input  logic [31:0]  ph_rx_data,
  input  logic [3:0]   ph_rx_ep,
  input  logic         ph_rx_first,
  input  logic         ph_rx_last,
  input  logic [2:0]   ph_rx_bytes,
  input  logic         ph_rx_abort,
  output logic         ph_tx_valid,
  input  logic         ph_tx_ready,
  output logic [31:0]  ph_tx_data,
  output logic [3:0]   ph_tx_ep,
  output logic         ph_tx_first,
  output logic         ph_tx_last,
  output logic [2:0]   ph_tx_bytes,
  output logic         ph_tx_abort,
  output logic [15:0]  ph_out_ready,
  output logic [15:0]  ph_in_ready,
  input  logic         ph_in_req_valid,
  output logic         ph_in_req_ready,
  input  logic [3:0]   ph_in_req_ep,
  input  logic         ph_nrdy_valid,
  input  logic [3:0]   ph_nrdy_ep,
  input  logic         ph_nrdy_in,
  output logic         ph_erdy_valid,
  input  logic         ph_erdy_ready,
  output logic [3:0]   ph_erdy_ep,
  output logic         ph_erdy_in,

  // HEAD-UNIT CONTROLLER
  input  logic         hu_rx_valid,
  output logic         hu_rx_ready,
  input  logic [31:0]  hu_rx_data,
  input  logic [3:0]   hu_rx_ep,
  input  logic         hu_rx_first,
  input  logic         hu_rx_last,
  input  logic [2:0]   hu_rx_bytes,
  input  logic         hu_rx_abort,
  output logic         hu_tx_valid,
  input  logic         hu_tx_ready,
  output logic [31:0]  hu_tx_data,
  output logic [3:0]   hu_tx_ep,
  output logic         hu_tx_first,
  output logic         hu_tx_last,
  output logic [2:0]   hu_tx_bytes,
  output logic         hu_tx_abort,
  output logic [15:0]  hu_out_ready,
  output logic [15:0]  hu_in_ready,
  input  logic         hu_in_req_valid,
  output logic         hu_in_req_ready,
  input  logic [3:0]   hu_in_req_ep,
  input  logic         hu_nrdy_valid,
  input  logic [3:0]   hu_nrdy_ep,
  input  logic         hu_nrdy_in,
  output logic         hu_erdy_valid,
  input  logic         hu_erdy_ready,
  output logic [3:0]   hu_erdy_ep,
  output logic         hu_erdy_in,

  // PORT OWNERSHIP
  input  logic [3:0]   po_claim_ph,
  input  logic [3:0]   po_claim_hu,
  output logic [3:0]   po_owner_hu,
  output logic [3:0]   po_settled,
  output logic [3:0]   po_disc_req,
  input  logic [3:0]   po_disc_ack
);

  // CLOCKS AND RESETS
  logic core_clk_tree;
  logic link_clk_tree;
  logic core_rst_sync_n;
  logic link_rst_sync_n;
  logic cross_core_rst_n;
  logic cross_link_rst_n;
  logic test_mode;

  // TEST
  logic        mbist_start_toggle;
  logic [2:0]  mbist_groups;
  logic        mbist_busy;
  logic        mbist_done;
  logic [16:0] mbist_fail;
  logic        test_lock;
  logic        bist_a_en;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic [8:0]  bist_a_addr;
  logic        bist_a_din;
  logic        bist_a_cmp;
  logic        bist_a_exp;
  logic        bist_b_en;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [8:0]  bist_b_addr;
  logic        bist_b_din;
  logic        bist_b_cmp;
  logic        bist_b_exp;
  logic        bist_c_en;
  logic        bist_c_men;
  logic        bist_c_wen;
  logic        bist_c_ren;
  logic [8:0]  bist_c_addr;
  logic        bist_c_din;
  logic        bist_c_cmp;
  logic        bist_c_exp;
  logic        bist_clear;
  logic [16:0] bist_fail;

  // ADAPTERS, CORE SIDE (0 PHONE, 1 HEAD)
  logic [1:0]          rx_line_valid;
  logic [1:0]          rx_line_ready;
  logic [1:0][127:0]   rx_line_data;
  logic [1:0][3:0]     rx_line_ep;
  logic [1:0]          rx_line_first;
  logic [1:0]          rx_line_last;
  logic [1:0][4:0]     rx_line_bytes;
  logic [1:0]          rx_line_abort;
  logic [1:0]          tx_line_valid;
  logic [1:0]          tx_line_ready;
  logic [1:0][127:0]   tx_line_data;
  logic [1:0][3:0]     tx_line_ep;
  logic [1:0]          tx_line_first;
  logic [1:0]          tx_line_last;
  logic [1:0][4:0]     tx_line_bytes;
  logic [1:0]          tx_line_abort;
  logic [1:0]          in_req_valid;
  logic [1:0]          in_req_ready;
  logic [1:0][3:0]     in_req_ep;
  logic [1:0]          nrdy_valid;
  logic [1:0][3:0]     nrdy_ep;
  logic [1:0]          nrdy_in;
  logic [1:0]          issued_valid;
  logic [1:0][3:0]     issued_ep;
  logic [1:0]          issued_in;
  logic [1:0]          event_valid;
  logic [1:0]          event_ready;
  logic [1:0][1:0]     event_op;
  logic [1:0][3:0]     event_ep;
  logic [1:0]          event_in;
  logic                core_open;
  logic [1:0]          link_up;
  logic [1:0]          drained;

  // HEAD SIDE OF U_H2P AND U_P2H, BEHIND THE CONFIGURATION UNIT
  logic                head_rx_valid;
  logic                head_rx_ready;
  logic                head_tx_valid;
  logic                head_tx_ready;
  logic [127:0]        head_tx_data;
  logic [3:0]          head_tx_ep;
  logic                head_tx_first;
  logic                head_tx_last;
  logic [4:0]          head_tx_bytes;
  logic                head_tx_abort;
  logic                head_in_req_valid;
  logic                head_in_req_ready;
  logic [3:0]          head_in_req_ep;
  logic                answer_turn;
  logic                answer_done;

  // MAPS (0 PHONE, 1 HEAD)
  logic [1:0][31:0][26:0] map_entries;
  logic [1:0]          load_entry_valid;
  logic [1:0][4:0]     load_entry_index;
  logic [1:0][26:0]    load_entry;
  logic [1:0]          load_done;
  logic [1:0]          check_entry_valid;
  logic [1:0]          check_done;
  logic                map_load_start;
  logic                map_check_start;
  logic                map_load_select;
  logic [1:0]          map_access_valid;
  logic                map_access_write;
  logic [5:0]          map_access_index;
  logic [63:0]         map_access_wdata;
  logic [1:0]          map_access_done;
  logic [1:0][63:0]    map_access_rdata;

  // ENGINES (0 U_P2H, 1 U_H2P)
  logic [1:0]          engine_idle;
  logic                rx_hold;
  logic                tx_hold;
  logic [1:0]          write_valid;
  logic [1:0]          write_any;
  logic [1:0][1:0]     write_bank;
  logic [1:0][8:0]     write_row;
  logic [1:0][143:0]   write_data;
  logic [1:0]          write_grant;
  logic [1:0][1:0]     write_grant_bank;
  logic [1:0]          read_valid;         // by read port: 0 phone TX (u_h2p), 1 head TX (u_p2h)
  logic [1:0][1:0]     read_bank;
  logic [1:0][8:0]     read_row;
  logic [1:0]          read_grant;
  logic [1:0]          read_data_valid;
  logic [1:0][143:0]   read_data;
  logic [1:0]          page_valid;
  logic [1:0][7:0]     page;
  logic [1:0]          page_take;
  logic [1:0]          page_wanted;
  logic                drop_queued;
  logic [3:0]          free_valid;
  logic [3:0][7:0]     free_page;
  logic [8:0]          free_count;
  logic [1:0]          link_valid;
  logic [1:0]          link_write;
  logic [1:0][7:0]     link_page;
  logic [1:0][7:0]     link_next;
  logic [1:0]          link_ready;
  logic [1:0]          link_rdata_valid;
  logic [7:0]          link_rdata;
  logic [1:0]          enq_valid;
  logic [1:0][4:0]     enq_pipe;
  logic [1:0][20:0]    enq_desc;
  logic [1:0]          enq_ready;
  logic [1:0]          deq_valid;
  logic [1:0][4:0]     deq_pipe;
  logic [1:0][7:0]     deq_token;
  logic [1:0]          deq_ready;
  logic [1:0]          head_direct_valid;
  logic [1:0][4:0]     head_direct_pipe;
  logic [1:0][20:0]    head_direct_desc;
  logic [1:0]          head_read_valid;
  logic [1:0][4:0]     head_read_pipe;
  logic [1:0][20:0]    head_read_desc;
  logic [1:0][PIPES-1:0] queue_empty;
  logic [1:0]          start_valid;
  logic [1:0][PIPES-1:0] start_pipes;
  logic [1:0]          start_ok;
  logic [1:0]          done_valid;
  logic [1:0][PIPES-1:0] done_pipes;
  logic [1:0]          done_queued;
  logic [1:0]          dequeue_valid;
  logic [1:0][PIPES-1:0] dequeue_pipes;
  logic [1:0]          sent_valid;
  logic [1:0][PIPES-1:0] sent_pipes;
  logic [1:0]          sent_clean;
  logic [1:0]          inject;
  logic [1:0]          inject_taken;
  logic [1:0][1:0]     corrected;
  logic [1:0][1:0]     uncorrected;
  logic [1:0]          dropped;

  // CONFIGURATION
  logic                cfg_event_valid;
  logic [1:0]          cfg_event_op;
  logic                cfg_event_in;
  logic                cfg_event_ready;
  logic                switch_request;
  logic                switch_select;
  logic                switch_done;
  logic                switch_refused;
  logic [4:0]          status_pipe;
  logic [25:0]         status;

  // BANKS
  logic [3:0]          bank_men;
  logic [3:0]          bank_wen;
  logic [3:0]          bank_ren;
  logic [3:0][8:0]     bank_addr;
  logic [3:0][143:0]   bank_din;
  logic [3:0][143:0]   bank_dout;

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

  // ===================================================================
  // CLOCKS, RESETS AND TEST
  // ===================================================================

  epr_clkrst u_clkrst (
    .core_clk         (core_clk),
    .link_clk         (link_clk),
    .tck              (tck),
    .core_rst_n       (core_rst_n),
    .link_rst_n       (link_rst_n),
    .test_mode        (test_mode),
    .core_clk_tree    (core_clk_tree),
    .link_clk_tree    (link_clk_tree),
    .core_rst_sync_n  (core_rst_sync_n),
    .link_rst_sync_n  (link_rst_sync_n),
    .cross_core_rst_n (cross_core_rst_n),
    .cross_link_rst_n (cross_link_rst_n)
  );

  epr_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .test_mode          (test_mode),
    .mbist_start_toggle (mbist_start_toggle),
    .mbist_groups       (mbist_groups),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  epr_mbist u_mbist (
    .clk          (core_clk_tree),
    .rst_n        (core_rst_sync_n),
    .trst_n       (trst_n),
    .start_toggle (mbist_start_toggle),
    .groups       (mbist_groups),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .test_lock    (test_lock),
    .bist_a_en    (bist_a_en),
    .bist_a_men   (bist_a_men),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_a_din   (bist_a_din),
    .bist_a_cmp   (bist_a_cmp),
    .bist_a_exp   (bist_a_exp),
    .bist_b_en    (bist_b_en),
    .bist_b_men   (bist_b_men),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_b_din   (bist_b_din),
    .bist_b_cmp   (bist_b_cmp),
    .bist_b_exp   (bist_b_exp),
    .bist_c_en    (bist_c_en),
    .bist_c_men   (bist_c_men),
    .bist_c_wen   (bist_c_wen),
    .bist_c_ren   (bist_c_ren),
    .bist_c_addr  (bist_c_addr),
    .bist_c_din   (bist_c_din),
    .bist_c_cmp   (bist_c_cmp),
    .bist_c_exp   (bist_c_exp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // ===================================================================
  // LINK ADAPTERS
  // ===================================================================

  epr_adapter u_ph_adapter (
    .link_clk_tree     (link_clk_tree),
    .core_clk_tree     (core_clk_tree),
    .link_rst_n        (link_rst_sync_n),
    .core_rst_n        (core_rst_sync_n),
    .cross_link_rst_n  (cross_link_rst_n),
    .cross_core_rst_n  (cross_core_rst_n),
    .rx_valid          (ph_rx_valid),
    .rx_ready          (ph_rx_ready),
    .rx_data           (ph_rx_data),
    .rx_ep             (ph_rx_ep),
    .rx_first          (ph_rx_first),
    .rx_last           (ph_rx_last),
    .rx_bytes          (ph_rx_bytes),
    .rx_abort          (ph_rx_abort),
    .tx_valid          (ph_tx_valid),
    .tx_ready          (ph_tx_ready),
    .tx_data           (ph_tx_data),
    .tx_ep             (ph_tx_ep),
    .tx_first          (ph_tx_first),
    .tx_last           (ph_tx_last),
    .tx_bytes          (ph_tx_bytes),
    .tx_abort          (ph_tx_abort),
    .out_ready         (ph_out_ready),
    .in_ready          (ph_in_ready),
    .link_in_req_valid (ph_in_req_valid),
    .link_in_req_ready (ph_in_req_ready),
    .link_in_req_ep    (ph_in_req_ep),
    .link_nrdy_valid   (ph_nrdy_valid),
    .link_nrdy_ep      (ph_nrdy_ep),
    .link_nrdy_in      (ph_nrdy_in),
    .erdy_valid        (ph_erdy_valid),
    .erdy_ready        (ph_erdy_ready),
    .erdy_ep           (ph_erdy_ep),
    .erdy_in           (ph_erdy_in),
    .rx_line_valid     (rx_line_valid[0]),
    .rx_line_ready     (rx_line_ready[0]),
    .rx_line_data      (rx_line_data[0]),
    .rx_line_ep        (rx_line_ep[0]),
    .rx_line_first     (rx_line_first[0]),
    .rx_line_last      (rx_line_last[0]),
    .rx_line_bytes     (rx_line_bytes[0]),
    .rx_line_abort     (rx_line_abort[0]),
    .tx_line_valid     (tx_line_valid[0]),
    .tx_line_ready     (tx_line_ready[0]),
    .tx_line_data      (tx_line_data[0]),
    .tx_line_ep        (tx_line_ep[0]),
    .tx_line_first     (tx_line_first[0]),
    .tx_line_last      (tx_line_last[0]),
    .tx_line_bytes     (tx_line_bytes[0]),
    .tx_line_abort     (tx_line_abort[0]),
    .in_req_valid      (in_req_valid[0]),
    .in_req_ready      (in_req_ready[0]),
    .in_req_ep         (in_req_ep[0]),
    .nrdy_valid        (nrdy_valid[0]),
    .nrdy_ep           (nrdy_ep[0]),
    .nrdy_in           (nrdy_in[0]),
    .issued_valid      (issued_valid[0]),
    .issued_ep         (issued_ep[0]),
    .issued_in         (issued_in[0]),
    .event_valid       (event_valid[0]),
    .event_ready       (event_ready[0]),
    .event_op          (event_op[0]),
    .event_ep          (event_ep[0]),
    .event_in          (event_in[0]),
    .core_open         (core_open),
    .keep_endpoint_15  (1'b0),
    .link_up           (link_up[0]),
    .drained           (drained[0])
  );

  epr_adapter u_hu_adapter (
    .link_clk_tree     (link_clk_tree),
    .core_clk_tree     (core_clk_tree),
    .link_rst_n        (link_rst_sync_n),
    .core_rst_n        (core_rst_sync_n),
    .cross_link_rst_n  (cross_link_rst_n),
    .cross_core_rst_n  (cross_core_rst_n),
    .rx_valid          (hu_rx_valid),
    .rx_ready          (hu_rx_ready),
    .rx_data           (hu_rx_data),
    .rx_ep             (hu_rx_ep),
    .rx_first          (hu_rx_first),
    .rx_last           (hu_rx_last),
    .rx_bytes          (hu_rx_bytes),
    .rx_abort          (hu_rx_abort),
    .tx_valid          (hu_tx_valid),
    .tx_ready          (hu_tx_ready),
    .tx_data           (hu_tx_data),
    .tx_ep             (hu_tx_ep),
    .tx_first          (hu_tx_first),
    .tx_last           (hu_tx_last),
    .tx_bytes          (hu_tx_bytes),
    .tx_abort          (hu_tx_abort),
    .out_ready         (hu_out_ready),
    .in_ready          (hu_in_ready),
    .link_in_req_valid (hu_in_req_valid),
    .link_in_req_ready (hu_in_req_ready),
    .link_in_req_ep    (hu_in_req_ep),
    .link_nrdy_valid   (hu_nrdy_valid),
    .link_nrdy_ep      (hu_nrdy_ep),
    .link_nrdy_in      (hu_nrdy_in),
    .erdy_valid        (hu_erdy_valid),
    .erdy_ready        (hu_erdy_ready),
    .erdy_ep           (hu_erdy_ep),
    .erdy_in           (hu_erdy_in),
    .rx_line_valid     (rx_line_valid[1]),
    .rx_line_ready     (rx_line_ready[1]),
    .rx_line_data      (rx_line_data[1]),
    .rx_line_ep        (rx_line_ep[1]),
    .rx_line_first     (rx_line_first[1]),
    .rx_line_last      (rx_line_last[1]),
    .rx_line_bytes     (rx_line_bytes[1]),
    .rx_line_abort     (rx_line_abort[1]),
    .tx_line_valid     (tx_line_valid[1]),
    .tx_line_ready     (tx_line_ready[1]),
    .tx_line_data      (tx_line_data[1]),
    .tx_line_ep        (tx_line_ep[1]),
    .tx_line_first     (tx_line_first[1]),
    .tx_line_last      (tx_line_last[1]),
    .tx_line_bytes     (tx_line_bytes[1]),
    .tx_line_abort     (tx_line_abort[1]),
    .in_req_valid      (in_req_valid[1]),
    .in_req_ready      (in_req_ready[1]),
    .in_req_ep         (in_req_ep[1]),
    .nrdy_valid        (nrdy_valid[1]),
    .nrdy_ep           (nrdy_ep[1]),
    .nrdy_in           (nrdy_in[1]),
    .issued_valid      (issued_valid[1]),
    .issued_ep         (issued_ep[1]),
    .issued_in         (issued_in[1]),
    .event_valid       (event_valid[1]),
    .event_ready       (event_ready[1]),
    .event_op          (event_op[1]),
    .event_ep          (event_ep[1]),
    .event_in          (event_in[1]),
    .core_open         (core_open),
    .keep_endpoint_15  (1'b1),
    .link_up           (link_up[1]),
    .drained           (drained[1])
  );

  // ===================================================================
  // ENDPOINT MAPS
  // ===================================================================

  epr_map #(
    .PIPES        (PIPES),
    .RESERVE_EP15 (1'b0)
  ) u_ph_map (
    .clk               (core_clk_tree),
    .rst_n             (core_rst_sync_n),
    .hold              (test_lock),
    .access_valid      (map_access_valid[0]),
    .access_write      (map_access_write),
    .access_index      (map_access_index),
    .access_wdata      (map_access_wdata),
    .access_done       (map_access_done[0]),
    .access_rdata      (map_access_rdata[0]),
    .load_start        (map_load_start),
    .check_start       (map_check_start),
    .load_select       (map_load_select),
    .load_done         (load_done[0]),
    .check_done        (check_done[0]),
    .load_entry_valid  (load_entry_valid[0]),
    .check_entry_valid (check_entry_valid[0]),
    .load_entry_index  (load_entry_index[0]),
    .load_entry        (load_entry[0]),
    .entries           (map_entries[0]),
    .bist_en           (bist_c_en),
    .bist_men          (bist_c_men),
    .bist_wen          (bist_c_wen),
    .bist_ren          (bist_c_ren),
    .bist_addr         (bist_c_addr),
    .bist_din          (bist_c_din),
    .bist_cmp          (bist_c_cmp),
    .bist_exp          (bist_c_exp),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[12])
  );

  epr_map #(
    .PIPES        (PIPES),
    .RESERVE_EP15 (1'b1)
  ) u_hu_map (
    .clk               (core_clk_tree),
    .rst_n             (core_rst_sync_n),
    .hold              (test_lock),
    .access_valid      (map_access_valid[1]),
    .access_write      (map_access_write),
    .access_index      (map_access_index),
    .access_wdata      (map_access_wdata),
    .access_done       (map_access_done[1]),
    .access_rdata      (map_access_rdata[1]),
    .load_start        (map_load_start),
    .check_start       (map_check_start),
    .load_select       (map_load_select),
    .load_done         (load_done[1]),
    .check_done        (check_done[1]),
    .load_entry_valid  (load_entry_valid[1]),
    .check_entry_valid (check_entry_valid[1]),
    .load_entry_index  (load_entry_index[1]),
    .load_entry        (load_entry[1]),
    .entries           (map_entries[1]),
    .bist_en           (bist_c_en),
    .bist_men          (bist_c_men),
    .bist_wen          (bist_c_wen),
    .bist_ren          (bist_c_ren),
    .bist_addr         (bist_c_addr),
    .bist_din          (bist_c_din),
    .bist_cmp          (bist_c_cmp),
    .bist_exp          (bist_c_exp),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[13])
  );

  // ===================================================================
  // FLOW STATE
  // ===================================================================

  epr_flow #(
    .PIPES (PIPES)
  ) u_flow (
    .clk               (core_clk_tree),
    .rst_n             (core_rst_sync_n),
    .test_lock         (test_lock),
    .core_open         (core_open),
    .map_entries       (map_entries),
    .load_entry_valid  (load_entry_valid),
    .load_entry_index  (load_entry_index),
    .load_entry        (load_entry),
    .load_done         (load_done),
    .check_entry_valid (check_entry_valid),
    .check_done        (check_done),
    .map_load_start    (map_load_start),
    .map_check_start   (map_check_start),
    .map_load_select   (map_load_select),
    .switch_request    (switch_request),
    .switch_select     (switch_select),
    .switch_done       (switch_done),
    .switch_refused    (switch_refused),
    .rx_hold           (rx_hold),
    .tx_hold           (tx_hold),
    .drop_queued       (drop_queued),
    .engine_idle       (engine_idle),
    .start_valid       (start_valid),
    .start_pipes       (start_pipes),
    .start_ok          (start_ok),
    .done_valid        (done_valid),
    .done_pipes        (done_pipes),
    .done_queued       (done_queued),
    .dequeue_valid     (dequeue_valid),
    .dequeue_pipes     (dequeue_pipes),
    .sent_valid        (sent_valid),
    .sent_pipes        (sent_pipes),
    .sent_clean        (sent_clean),
    .link_up           (link_up),
    .drained           (drained),
    .nrdy_valid        (nrdy_valid),
    .nrdy_ep           (nrdy_ep),
    .nrdy_in           (nrdy_in),
    .issued_valid      (issued_valid),
    .issued_ep         (issued_ep),
    .issued_in         (issued_in),
    .event_valid       (event_valid),
    .event_op          (event_op),
    .event_ep          (event_ep),
    .event_in          (event_in),
    .event_ready       (event_ready),
    .cfg_event_valid   (cfg_event_valid),
    .cfg_event_op      (cfg_event_op),
    .cfg_event_in      (cfg_event_in),
    .cfg_event_ready   (cfg_event_ready),
    .status_pipe       (status_pipe),
    .status            (status)
  );

  // ===================================================================
  // BUFFER ENGINES
  // ===================================================================

  epr_engine #(
    .PIPES     (PIPES),
    .CONFIG_TX (1'b1)
  ) u_p2h (
    .clk               (core_clk_tree),
    .rst_n             (core_rst_sync_n),
    .rx_map            (map_entries[0]),
    .tx_map            (map_entries[1]),
    .rx_hold           (rx_hold),
    .tx_hold           (tx_hold),
    .lock              (test_lock),
    .drop_queued       (drop_queued),
    .idle              (engine_idle[0]),
    .rx_line_valid     (rx_line_valid[0]),
    .rx_line_ready     (rx_line_ready[0]),
    .rx_line_data      (rx_line_data[0]),
    .rx_line_ep        (rx_line_ep[0]),
    .rx_line_first     (rx_line_first[0]),
    .rx_line_last      (rx_line_last[0]),
    .rx_line_bytes     (rx_line_bytes[0]),
    .rx_line_abort     (rx_line_abort[0]),
    .rx_link_up        (link_up[0]),
    .tx_line_valid     (head_tx_valid),
    .tx_line_ready     (head_tx_ready),
    .tx_line_data      (head_tx_data),
    .tx_line_ep        (head_tx_ep),
    .tx_line_first     (head_tx_first),
    .tx_line_last      (head_tx_last),
    .tx_line_bytes     (head_tx_bytes),
    .tx_line_abort     (head_tx_abort),
    .tx_link_up        (link_up[1]),
    .in_req_valid      (head_in_req_valid),
    .in_req_ready      (head_in_req_ready),
    .in_req_ep         (head_in_req_ep),
    .answer_turn       (answer_turn),
    .answer_done       (answer_done),
    .write_valid       (write_valid[0]),
    .write_any         (write_any[0]),
    .write_bank        (write_bank[0]),
    .write_row         (write_row[0]),
    .write_data        (write_data[0]),
    .write_grant       (write_grant[0]),
    .write_grant_bank  (write_grant_bank[0]),
    .read_valid        (read_valid[1]),
    .read_bank         (read_bank[1]),
    .read_row          (read_row[1]),
    .read_grant        (read_grant[1]),
    .read_data_valid   (read_data_valid[1]),
    .read_data         (read_data[1]),
    .page_valid        (page_valid[0]),
    .page              (page[0]),
    .page_take         (page_take[0]),
    .page_wanted       (page_wanted[0]),
    .rx_free_valid     (free_valid[0]),
    .rx_free_page      (free_page[0]),
    .tx_free_valid     (free_valid[1]),
    .tx_free_page      (free_page[1]),
    .link_valid        (link_valid[0]),
    .link_write        (link_write[0]),
    .link_page         (link_page[0]),
    .link_next         (link_next[0]),
    .link_ready        (link_ready[0]),
    .link_rdata_valid  (link_rdata_valid[0]),
    .link_rdata        (link_rdata),
    .enq_valid         (enq_valid[0]),
    .enq_pipe          (enq_pipe[0]),
    .enq_desc          (enq_desc[0]),
    .enq_ready         (enq_ready[0]),
    .deq_valid         (deq_valid[0]),
    .deq_pipe          (deq_pipe[0]),
    .deq_token         (deq_token[0]),
    .deq_ready         (deq_ready[0]),
    .head_direct_valid (head_direct_valid[0]),
    .head_direct_pipe  (head_direct_pipe[0]),
    .head_direct_desc  (head_direct_desc[0]),
    .head_read_valid   (head_read_valid[0]),
    .head_read_pipe    (head_read_pipe[0]),
    .head_read_desc    (head_read_desc[0]),
    .queue_empty       (queue_empty[0]),
    .start_valid       (start_valid[0]),
    .start_pipes       (start_pipes[0]),
    .start_ok          (start_ok[0]),
    .done_valid        (done_valid[0]),
    .done_pipes        (done_pipes[0]),
    .done_queued       (done_queued[0]),
    .dequeue_valid     (dequeue_valid[0]),
    .dequeue_pipes     (dequeue_pipes[0]),
    .sent_valid        (sent_valid[0]),
    .sent_pipes        (sent_pipes[0]),
    .sent_clean        (sent_clean[0]),
    .inject            (inject),
    .inject_taken      (inject_taken[0]),
    .corrected         (corrected[0]),
    .uncorrected       (uncorrected[0]),
    .dropped           (dropped[0])
  );

  epr_engine #(
    .PIPES     (PIPES),
    .CONFIG_TX (1'b0)
  ) u_h2p (
    .clk               (core_clk_tree),
    .rst_n             (core_rst_sync_n),
    .rx_map            (map_entries[1]),
    .tx_map            (map_entries[0]),
    .rx_hold           (rx_hold),
    .tx_hold           (tx_hold),
    .lock              (test_lock),
    .drop_queued       (drop_queued),
    .idle              (engine_idle[1]),
    .rx_line_valid     (head_rx_valid),
    .rx_line_ready     (head_rx_ready),
    .rx_line_data      (rx_line_data[1]),
    .rx_line_ep        (rx_line_ep[1]),
    .rx_line_first     (rx_line_first[1]),
    .rx_line_last      (rx_line_last[1]),
    .rx_line_bytes     (rx_line_bytes[1]),
    .rx_line_abort     (rx_line_abort[1]),
    .rx_link_up        (link_up[1]),
    .tx_line_valid     (tx_line_valid[0]),
    .tx_line_ready     (tx_line_ready[0]),
    .tx_line_data      (tx_line_data[0]),
    .tx_line_ep        (tx_line_ep[0]),
    .tx_line_first     (tx_line_first[0]),
    .tx_line_last      (tx_line_last[0]),
    .tx_line_bytes     (tx_line_bytes[0]),
    .tx_line_abort     (tx_line_abort[0]),
    .tx_link_up        (link_up[0]),
    .in_req_valid      (in_req_valid[0]),
    .in_req_ready      (in_req_ready[0]),
    .in_req_ep         (in_req_ep[0]),
    .answer_turn       (),
    .answer_done       (1'b0),
    .write_valid       (write_valid[1]),
    .write_any         (write_any[1]),
    .write_bank        (write_bank[1]),
    .write_row         (write_row[1]),
    .write_data        (write_data[1]),
    .write_grant       (write_grant[1]),
    .write_grant_bank  (write_grant_bank[1]),
    .read_valid        (read_valid[0]),
    .read_bank         (read_bank[0]),
    .read_row          (read_row[0]),
    .read_grant        (read_grant[0]),
    .read_data_valid   (read_data_valid[0]),
    .read_data         (read_data[0]),
    .page_valid        (page_valid[1]),
    .page              (page[1]),
    .page_take         (page_take[1]),
    .page_wanted       (page_wanted[1]),
    .rx_free_valid     (free_valid[2]),
    .rx_free_page      (free_page[2]),
    .tx_free_valid     (free_valid[3]),
    .tx_free_page      (free_page[3]),
    .link_valid        (link_valid[1]),
    .link_write        (link_write[1]),
    .link_page         (link_page[1]),
    .link_next         (link_next[1]),
    .link_ready        (link_ready[1]),
    .link_rdata_valid  (link_rdata_valid[1]),
    .link_rdata        (link_rdata),
    .enq_valid         (enq_valid[1]),
    .enq_pipe          (enq_pipe[1]),
    .enq_desc          (enq_desc[1]),
    .enq_ready         (enq_ready[1]),
    .deq_valid         (deq_valid[1]),
    .deq_pipe          (deq_pipe[1]),
    .deq_token         (deq_token[1]),
    .deq_ready         (deq_ready[1]),
    .head_direct_valid (head_direct_valid[1]),
    .head_direct_pipe  (head_direct_pipe[1]),
    .head_direct_desc  (head_direct_desc[1]),
    .head_read_valid   (head_read_valid[1]),
    .head_read_pipe    (head_read_pipe[1]),
    .head_read_desc    (head_read_desc[1]),
    .queue_empty       (queue_empty[1]),
    .start_valid       (start_valid[1]),
    .start_pipes       (start_pipes[1]),
    .start_ok          (start_ok[1]),
    .done_valid        (done_valid[1]),
    .done_pipes        (done_pipes[1]),
    .done_queued       (done_queued[1]),
    .dequeue_valid     (dequeue_valid[1]),
    .dequeue_pipes     (dequeue_pipes[1]),
    .sent_valid        (sent_valid[1]),
    .sent_pipes        (sent_pipes[1]),
    .sent_clean        (sent_clean[1]),
    .inject            (inject),
    .inject_taken      (inject_taken[1]),
    .corrected         (corrected[1]),
    .uncorrected       (uncorrected[1]),
    .dropped           (dropped[1])
  );

  // ===================================================================
  // BUFFER MANAGER
  // ===================================================================

  epr_bufmgr #(
    .PIPES (PIPES)
  ) u_bufmgr (
    .clk               (core_clk_tree),
    .rst_n             (core_rst_sync_n),
    .hold              (test_lock),
    .drop_queued       (drop_queued),
    .page_valid        (page_valid),
    .page              (page),
    .page_take         (page_take),
    .page_wanted       (page_wanted),
    .free_valid        (free_valid),
    .free_page         (free_page),
    .free_count        (free_count),
    .link_valid        (link_valid),
    .link_write        (link_write),
    .link_page         (link_page),
    .link_next         (link_next),
    .link_ready        (link_ready),
    .link_rdata_valid  (link_rdata_valid),
    .link_rdata        (link_rdata),
    .enq_valid         (enq_valid),
    .enq_pipe          (enq_pipe),
    .enq_desc          (enq_desc),
    .enq_ready         (enq_ready),
    .deq_valid         (deq_valid),
    .deq_pipe          (deq_pipe),
    .deq_token         (deq_token),
    .deq_ready         (deq_ready),
    .head_direct_valid (head_direct_valid),
    .head_direct_pipe  (head_direct_pipe),
    .head_direct_desc  (head_direct_desc),
    .head_read_valid   (head_read_valid),
    .head_read_pipe    (head_read_pipe),
    .head_read_desc    (head_read_desc),
    .queue_empty       (queue_empty),
    .bist_en           (bist_c_en),
    .bist_men          (bist_c_men),
    .bist_wen          (bist_c_wen),
    .bist_ren          (bist_c_ren),
    .bist_addr         (bist_c_addr),
    .bist_din          (bist_c_din),
    .bist_cmp          (bist_c_cmp),
    .bist_exp          (bist_c_exp),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[16:14])
  );

  // ===================================================================
  // CROSSBAR AND BANKS
  // ===================================================================

  epr_xbar u_xbar (
    .clk              (core_clk_tree),
    .rst_n            (core_rst_sync_n),
    .write_valid      (write_valid),
    .write_any        (write_any),
    .write_bank       (write_bank),
    .write_row        (write_row),
    .write_data       (write_data),
    .write_grant      (write_grant),
    .write_grant_bank (write_grant_bank),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .read_grant       (read_grant),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data),
    .bank_men         (bank_men),
    .bank_wen         (bank_wen),
    .bank_ren         (bank_ren),
    .bank_addr        (bank_addr),
    .bank_din         (bank_din),
    .bank_dout        (bank_dout)
  );

  epr_bank u_bank0 (
    .clk        (core_clk_tree),
    .hold       (test_lock),
    .men        (bank_men[0]),
    .wen        (bank_wen[0]),
    .ren        (bank_ren[0]),
    .addr       (bank_addr[0]),
    .din        (bank_din[0]),
    .dout       (bank_dout[0]),
    .bist_en    (bist_a_en),
    .bist_men   (bist_a_men),
    .bist_wen   (bist_a_wen),
    .bist_ren   (bist_a_ren),
    .bist_addr  (bist_a_addr),
    .bist_din   (bist_a_din),
    .bist_cmp   (bist_a_cmp),
    .bist_exp   (bist_a_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2:0])
  );

  epr_bank u_bank1 (
    .clk        (core_clk_tree),
    .hold       (test_lock),
    .men        (bank_men[1]),
    .wen        (bank_wen[1]),
    .ren        (bank_ren[1]),
    .addr       (bank_addr[1]),
    .din        (bank_din[1]),
    .dout       (bank_dout[1]),
    .bist_en    (bist_b_en),
    .bist_men   (bist_b_men),
    .bist_wen   (bist_b_wen),
    .bist_ren   (bist_b_ren),
    .bist_addr  (bist_b_addr),
    .bist_din   (bist_b_din),
    .bist_cmp   (bist_b_cmp),
    .bist_exp   (bist_b_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[5:3])
  );

  epr_bank u_bank2 (
    .clk        (core_clk_tree),
    .hold       (test_lock),
    .men        (bank_men[2]),
    .wen        (bank_wen[2]),
    .ren        (bank_ren[2]),
    .addr       (bank_addr[2]),
    .din        (bank_din[2]),
    .dout       (bank_dout[2]),
    .bist_en    (bist_a_en),
    .bist_men   (bist_a_men),
    .bist_wen   (bist_a_wen),
    .bist_ren   (bist_a_ren),
    .bist_addr  (bist_a_addr),
    .bist_din   (bist_a_din),
    .bist_cmp   (bist_a_cmp),
    .bist_exp   (bist_a_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[8:6])
  );

  epr_bank u_bank3 (
    .clk        (core_clk_tree),
    .hold       (test_lock),
    .men        (bank_men[3]),
    .wen        (bank_wen[3]),
    .ren        (bank_ren[3]),
    .addr       (bank_addr[3]),
    .din        (bank_din[3]),
    .dout       (bank_dout[3]),
    .bist_en    (bist_b_en),
    .bist_men   (bist_b_men),
    .bist_wen   (bist_b_wen),
    .bist_ren   (bist_b_ren),
    .bist_addr  (bist_b_addr),
    .bist_din   (bist_b_din),
    .bist_cmp   (bist_b_cmp),
    .bist_exp   (bist_b_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[11:9])
  );

  // ===================================================================
  // CONFIGURATION AND PORT OWNERSHIP
  // ===================================================================

  epr_cfg #(
    .PIPES (PIPES)
  ) u_cfg (
    .clk                  (core_clk_tree),
    .rst_n                (core_rst_sync_n),
    .lock                 (test_lock),
    .adapter_rx_valid     (rx_line_valid[1]),
    .adapter_rx_ready     (rx_line_ready[1]),
    .adapter_rx_data      (rx_line_data[1]),
    .adapter_rx_ep        (rx_line_ep[1]),
    .adapter_rx_first     (rx_line_first[1]),
    .adapter_rx_last      (rx_line_last[1]),
    .adapter_rx_bytes     (rx_line_bytes[1]),
    .adapter_rx_abort     (rx_line_abort[1]),
    .adapter_tx_valid     (tx_line_valid[1]),
    .adapter_tx_ready     (tx_line_ready[1]),
    .adapter_tx_data      (tx_line_data[1]),
    .adapter_tx_ep        (tx_line_ep[1]),
    .adapter_tx_first     (tx_line_first[1]),
    .adapter_tx_last      (tx_line_last[1]),
    .adapter_tx_bytes     (tx_line_bytes[1]),
    .adapter_tx_abort     (tx_line_abort[1]),
    .adapter_in_req_valid (in_req_valid[1]),
    .adapter_in_req_ready (in_req_ready[1]),
    .adapter_in_req_ep    (in_req_ep[1]),
    .adapter_nrdy_valid   (nrdy_valid[1]),
    .adapter_nrdy_ep      (nrdy_ep[1]),
    .adapter_nrdy_in      (nrdy_in[1]),
    .link_up              (link_up[1]),
    .engine_rx_valid      (head_rx_valid),
    .engine_rx_ready      (head_rx_ready),
    .engine_tx_valid      (head_tx_valid),
    .engine_tx_ready      (head_tx_ready),
    .engine_tx_data       (head_tx_data),
    .engine_tx_ep         (head_tx_ep),
    .engine_tx_first      (head_tx_first),
    .engine_tx_last       (head_tx_last),
    .engine_tx_bytes      (head_tx_bytes),
    .engine_tx_abort      (head_tx_abort),
    .engine_in_req_valid  (head_in_req_valid),
    .engine_in_req_ready  (head_in_req_ready),
    .engine_in_req_ep     (head_in_req_ep),
    .engine_answer_turn   (answer_turn),
    .engine_answer_done   (answer_done),
    .event_valid          (cfg_event_valid),
    .event_op             (cfg_event_op),
    .event_in             (cfg_event_in),
    .event_ready          (cfg_event_ready),
    .switch_request       (switch_request),
    .switch_select        (switch_select),
    .switch_done          (switch_done),
    .switch_refused       (switch_refused),
    .map_access_valid     (map_access_valid),
    .map_access_write     (map_access_write),
    .map_access_index     (map_access_index),
    .map_access_wdata     (map_access_wdata),
    .map_access_done      (map_access_done),
    .map_access_rdata     (map_access_rdata),
    .inject               (inject),
    .inject_taken         (inject_taken),
    .corrected            (corrected),
    .uncorrected          (uncorrected),
    .dropped              (dropped),
    .free_pages           (free_count),
    .status_pipe          (status_pipe),
    .status               (status)
  );

  epr_owner u_owner (
    .clk         (core_clk_tree),
    .rst_n       (core_rst_sync_n),
    .claim_phone (po_claim_ph),
    .claim_head  (po_claim_hu),
    .disc_ack    (po_disc_ack),
    .owner_head  (po_owner_hu),
    .settled     (po_settled),
    .disc_req    (po_disc_req)
  );

endmodule
