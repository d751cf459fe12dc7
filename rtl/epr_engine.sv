// Buffer engine of one direction: writes received packets into pages and reads them out to the other side.
module epr_engine #(
  parameter int PIPES = 24,
  parameter bit CONFIG_TX = 1'b0              // the receiving side is the head unit's, with endpoint 15
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // ACTIVE MAPS
  input  logic [31:0][26:0]     rx_map,           // sending side
  input  logic [31:0][26:0]     tx_map,           // receiving side
  input  logic                  rx_hold,          // take no new packet
  input  logic                  tx_hold,          // start no new packet
  input  logic                  lock,             // MBIST test lock, until a core reset
  input  logic                  drop_queued,      // a map switch drops every queued packet
  output logic                  idle,

  // RECEIVED LINES
  input  logic                  rx_line_valid,
  output logic                  rx_line_ready,
  input  logic [127:0]          rx_line_data,
  input  logic [3:0]            rx_line_ep,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  rx_line_first,    // a packet starts with the line after a last
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  rx_line_last,
  input  logic [4:0]            rx_line_bytes,
  input  logic                  rx_line_abort,
  input  logic                  rx_link_up,

  // TRANSMITTED LINES
  output logic                  tx_line_valid,
  input  logic                  tx_line_ready,
  output logic [127:0]          tx_line_data,
  output logic [3:0]            tx_line_ep,
  output logic                  tx_line_first,
  output logic                  tx_line_last,
  output logic [4:0]            tx_line_bytes,
  output logic                  tx_line_abort,
  input  logic                  tx_link_up,
  input  logic                  in_req_valid,
  output logic                  in_req_ready,
  input  logic [3:0]            in_req_ep,
  output logic                  answer_turn,      // an answer on IN 15 may take the port now
  input  logic                  answer_done,      // its last line has been taken

  // CROSSBAR
  output logic                  write_valid,
  output logic                  write_any,
  output logic [1:0]            write_bank,
  output logic [8:0]            write_row,
  output logic [143:0]          write_data,
  input  logic                  write_grant,
  input  logic [1:0]            write_grant_bank,
  output logic                  read_valid,
  output logic [1:0]            read_bank,
  output logic [8:0]            read_row,
  input  logic                  read_grant,
  input  logic                  read_data_valid,
  input  logic [143:0]          read_data,

  // PAGES
  input  logic                  page_valid,
  input  logic [7:0]            page,
  output logic                  page_take,
  output logic                  page_wanted,      // a line here or on its way may take a page
  output logic                  rx_free_valid,
  output logic [7:0]            rx_free_page,
  output logic                  tx_free_valid,
  output logic [7:0]            tx_free_page,
  output logic                  link_valid,
  output logic                  link_write,
  output logic [7:0]            link_page,
  output logic [7:0]            link_next,
  input  logic                  link_ready,
  input  logic                  link_rdata_valid,
  input  logic [7:0]            link_rdata,

  // DESCRIPTOR QUEUE
  output logic                  enq_valid,
  output logic [4:0]            enq_pipe,
  output logic [20:0]           enq_desc,
  input  logic                  enq_ready,
  output logic                  deq_valid,
  output logic [4:0]            deq_pipe,
  output logic [7:0]            deq_token,
  input  logic                  deq_ready,
  input  logic                  head_direct_valid,
  input  logic [4:0]            head_direct_pipe,
  input  logic [20:0]           head_direct_desc,
  input  logic                  head_read_valid,
  input  logic [4:0]            head_read_pipe,
  input  logic [20:0]           head_read_desc,
  input  logic [PIPES-1:0]      queue_empty,

  // FLOW STATE
  output logic                  start_valid,      // take a credit
  output logic [PIPES-1:0]      start_pipes,      // one-hot, as are the three below
  input  logic                  start_ok,         // answer in the same cycle
  output logic                  done_valid,
  output logic [PIPES-1:0]      done_pipes,
  output logic                  done_queued,      // 1 queued, 0 dropped with its credit
  output logic                  dequeue_valid,
  output logic [PIPES-1:0]      dequeue_pipes,
  output logic                  sent_valid,
  output logic [PIPES-1:0]      sent_pipes,
  output logic                  sent_clean,       // ended without tx_abort

  // CONFIGURATION
  input  logic [1:0]            inject,           // 1 one bit, 2 two bits
  output logic                  inject_taken,
  output logic [1:0]            corrected,        // a word each half
  output logic [1:0]            uncorrected,
  output logic                  dropped
);

  // Pipes go to the flow state one-hot, so that it decodes none.
  function automatic logic [PIPES-1:0] pipe_bit(input logic [4:0] pipe);
    pipe_bit = '0;
    pipe_bit[pipe] = 1'b1;
  endfunction

  // ===================================================================
  // RECEIVE SIDE
  // ===================================================================

  localparam logic [4:0] NO_CREDIT_BYTES = 5'd31;

  typedef struct packed {
    logic         store;           // write the line to a bank
    logic [143:0] line;
    logic [8:0]   row;
    logic [1:0]   line_low;        // line index mod 4
    logic         line_zero;
    logic         last;
    logic         keep_map;        // mapped and within max_packet, not aborted
    logic         credit_ok;
    logic         credit_pending;  // answer arrives in the next cycle
    logic [4:0]   pipe;
    logic [7:0]   token;
    logic [3:0]   pages;
    logic [10:0]  length;
  } write_entry_t;

  // PACKET STATE
  logic         rx_in_packet;
  logic         rx_mapped;
  logic [4:0]   rx_pipe;
  logic [10:0]  rx_max;
  logic [10:0]  rx_length;
  logic [11:0]  rx_room;                // max_packet less the bytes so far
  logic         rx_too_long;
  logic [5:0]   rx_line;
  logic [7:0]   rx_page;
  logic [7:0]   rx_token;
  logic [3:0]   rx_pages;
  logic         rx_credit_pending;
  logic         rx_credit_ok;

  logic         rx_accept;              // the input register moves on
  logic         rx_starts;
  logic         rx_can_take;
  logic         rx_page_need;           // the line in the input register may take a page

  // INPUT REGISTER
  logic         in_valid;
  logic [127:0] in_data;
  logic [3:0]   in_ep;
  logic         in_last;
  logic [4:0]   in_bytes;
  logic         in_abort;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0]  rx_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         now_mapped;
  logic         now_credited;           // mapped, and took a credit at the port
  logic [4:0]   now_pipe;
  logic [10:0]  now_max;
  logic [11:0]  now_sum;
  logic [10:0]  now_length;
  logic [11:0]  now_room;
  logic         now_too_long;
  logic         now_denied;
  logic [5:0]   now_line;
  logic         now_store;
  logic         now_zlp;
  logic         now_needs_page;
  logic         now_needs_link;
  logic [7:0]   now_page;
  logic [7:0]   now_token;
  logic [3:0]   now_pages;
  logic         now_credit_ok;
  logic [127:0] now_data;
  logic [7:0]   now_check_low;
  logic [7:0]   now_check_high;
  logic         rx_cut;
  logic         rx_cut_due;
  logic         rx_cut_owed;

  // WRITE QUEUE
  write_entry_t [1:0] write_queue;
  logic [1:0]   write_count;
  logic         write_head;           // entry index of the head
  logic         write_push;
  write_entry_t write_in;
  logic         write_pop;
  write_entry_t head;
  logic         head_credit;
  logic         head_keep;
  logic         completion_free;
  logic [1:0]   start_bank;

  // COMPLETION
  logic         done_q;
  logic         done_keep;
  logic         done_credit;
  logic [4:0]   done_pipe_q;
  logic [PIPES-1:0] done_pipes_q;
  logic [20:0]  done_desc;
  logic [3:0]   done_pages;
  logic         done_taken;

  // DROP WALK
  localparam int WALKS = 4;             // dropped packets waiting for their walk

  logic         walk_active;
  logic         walk_wait;
  logic [7:0]   walk_page;
  logic [3:0]   walk_left;
  logic [WALKS-1:0][11:0] walk_queue;   // first page, pages
  logic [2:0]   walk_count;
  logic         walk_push;
  logic         walk_start;
  logic         done_walks;             // the completion in done_q will queue a walk

  // LINK REQUESTS
  logic         link_q;
  logic         link_write_q;
  logic [7:0]   link_page_q;
  logic [7:0]   link_next_q;
  logic         link_busy;            // a read is out
  logic         link_for_walk;
  logic         rx_link_load;
  logic         tx_link_load;
  logic         walk_link_load;

  logic         start_q;
  logic [PIPES-1:0] start_pipes_q;

  // INPUT REGISTER
  // Lines are registered as they arrive, so that the map lookup, the page
  // choice and the ECC encode start from flops.
  //
  // Only a line that may take a page waits for one. It is judged from flops
  // alone: a first line may, unless it marks a packet without a credit, and
  // a later one at a page boundary while its packet is still stored. A line
  // inside a page never waits, so a packet whose pages are all taken can
  // always finish, however full the pool.
  assign rx_page_need = (!rx_in_packet && (in_bytes != NO_CREDIT_BYTES))
                      || ((rx_line[2:0] == 3'd0) && rx_mapped && !rx_too_long
                          && (rx_credit_pending || rx_credit_ok) && (rx_room != 12'd0));
  assign page_wanted = rx_line_valid || (in_valid && rx_page_need);
  assign rx_can_take = (write_count != 2'd2) && (page_valid || !rx_page_need) && !link_q
                     && !(rx_hold && !rx_in_packet) && !rx_cut_owed;
  assign rx_line_ready = rx_link_up && !rx_cut_owed && (!in_valid || rx_can_take);
  assign rx_accept = in_valid && rx_can_take && rx_link_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (!rx_link_up) begin
      in_valid <= 1'b0;
    end else if (rx_line_valid && rx_line_ready) begin
      in_valid <= 1'b1;
    end else if (rx_accept) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_line_valid && rx_line_ready) begin
      in_data <= rx_line_data;
      in_ep <= rx_line_ep;
      in_last <= rx_line_last;
      in_bytes <= rx_line_bytes;
      in_abort <= rx_line_abort;
    end
  end

  // LINE DECISIONS
  assign rx_entry = rx_map[{1'b0, in_ep}];
  assign rx_starts = !rx_in_packet;

  always_comb begin
    now_mapped = rx_starts ? rx_entry[5] : rx_mapped;
    // The adapter marks a packet that found no credit at the port by one
    // line of 31 bytes. It is dropped without taking or returning a credit.
    now_credited = now_mapped && !(rx_starts && (in_bytes == NO_CREDIT_BYTES));
    now_pipe = rx_starts ? rx_entry[4:0] : rx_pipe;
    now_max = rx_starts ? rx_entry[18:8] : rx_max;
    now_sum = {1'b0, (rx_starts ? 11'd0 : rx_length)} + {7'd0, in_bytes};
    now_length = now_sum[11] ? 11'h7ff : now_sum[10:0];
    now_room = rx_starts ? {1'b0, now_max} : rx_room;
    now_too_long = (!rx_starts && rx_too_long)
                || ((now_room[11:5] == 7'd0) && ({2'b00, in_bytes} > now_room[6:0]));
    now_denied = !rx_starts && !rx_credit_pending && !rx_credit_ok;
    now_line = rx_starts ? 6'd0 : rx_line;
    now_store = now_credited && !now_too_long && !now_denied && (in_bytes != 5'd0);
    now_zlp = rx_starts && now_mapped && in_last && (in_bytes == 5'd0);
    now_needs_page = (now_store && (now_line[2:0] == 3'd0)) || now_zlp;
    now_needs_link = now_store && (now_line[2:0] == 3'd0) && (now_line != 6'd0);
    now_page = now_needs_page ? page : rx_page;
    now_token = (now_needs_page && (now_line == 6'd0)) ? page : rx_token;
    now_pages = (rx_starts ? 4'd0 : rx_pages) + 4'(now_needs_page);
    now_credit_ok = rx_credit_pending ? start_ok : rx_credit_ok;
  end

  // ECC ENCODE AND ERROR INJECTION
  always_comb begin
    now_data = in_data;
    if (inject != 2'd0) begin
      now_data[0] = !in_data[0];
    end
    if (inject[1]) begin
      now_data[1] = !in_data[1];
    end
  end

  epr_ecc_encode u_encode_low (
    .data  (in_data[63:0]),
    .check (now_check_low)
  );

  epr_ecc_encode u_encode_high (
    .data  (in_data[127:64]),
    .check (now_check_high)
  );

  assign inject_taken = rx_accept & now_store & (inject != 2'd0);

  // Every line may need a page and a link write, so both must be on hand
  // before any line moves on.
  assign page_take = rx_accept & now_needs_page;
  // A cut is owed from the cycle the link goes down until it is written, and
  // no line is taken before it, however long the write queue stays full.
  assign rx_cut_due = rx_in_packet && (!rx_link_up || rx_cut_owed);
  assign rx_cut = rx_cut_due && (write_count != 2'd2);

  always_comb begin
    write_in = '0;
    write_in.store = now_store;
    write_in.line = {now_check_high, now_check_low, now_data};
    write_in.row = {now_page, now_line[2]};
    write_in.line_low = now_line[1:0];
    write_in.line_zero = (now_line == 6'd0);
    write_in.last = in_last;
    write_in.keep_map = now_mapped && !now_too_long && !(in_last && in_abort);
    write_in.credit_ok = rx_starts ? 1'b0 : now_credit_ok;
    write_in.credit_pending = rx_starts && now_credited;
    write_in.pipe = now_pipe;
    write_in.token = now_token;
    write_in.pages = now_pages;
    write_in.length = now_length;
    if (rx_cut) begin
      // a link reset cut the packet: close it as a drop
      write_in.store = 1'b0;
      write_in.last = 1'b1;
      write_in.keep_map = 1'b0;
      write_in.credit_ok = rx_credit_pending ? start_ok : rx_credit_ok;
      write_in.credit_pending = 1'b0;
      write_in.pipe = rx_pipe;
      write_in.token = rx_token;
      write_in.pages = rx_pages;
      write_in.length = rx_length;
    end
  end

  assign write_push = rx_accept | rx_cut;

  // A line takes a page only where the wait above looked for one.
  always_ff @(posedge clk) begin
    assert (!(rx_accept && now_needs_page && !rx_page_need));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_in_packet <= 1'b0;
      rx_mapped <= 1'b0;
      rx_pipe <= 5'd0;
      rx_max <= 11'd0;
      rx_length <= 11'd0;
      rx_room <= 12'd0;
      rx_too_long <= 1'b0;
      rx_line <= 6'd0;
      rx_page <= 8'd0;
      rx_token <= 8'd0;
      rx_pages <= 4'd0;
      rx_credit_pending <= 1'b0;
      rx_credit_ok <= 1'b0;
      rx_cut_owed <= 1'b0;
      start_q <= 1'b0;
      start_pipes_q <= '0;
    end else begin
      rx_cut_owed <= rx_cut_due && !rx_cut;
      start_q <= rx_accept && rx_starts && now_credited;
      if (rx_accept) begin
        start_pipes_q <= pipe_bit(now_pipe);
      end
      if (rx_credit_pending) begin
        rx_credit_ok <= start_ok;
      end
      rx_credit_pending <= rx_accept && rx_starts && now_credited;
      if (rx_cut) begin
        rx_in_packet <= 1'b0;
      end else if (rx_accept) begin
        rx_in_packet <= !in_last;
        rx_mapped <= now_mapped;
        rx_pipe <= now_pipe;
        rx_max <= now_max;
        rx_length <= now_length;
        rx_room <= now_room - {7'd0, in_bytes};
        rx_too_long <= now_too_long;
        rx_line <= now_line + 6'(now_store);
        rx_page <= now_page;
        rx_token <= now_token;
        rx_pages <= now_pages;
        if (rx_starts) begin
          rx_credit_ok <= 1'b0;
        end
      end
    end
  end

  assign start_valid = start_q;
  assign start_pipes = start_pipes_q;

  // WRITE QUEUE
  assign head = write_queue[write_head];
  assign head_credit = head.credit_pending ? start_ok : head.credit_ok;
  assign head_keep = head.keep_map && head_credit;
  // Dropped packets wait for their walks in a queue, so that later packets
  // complete while a long drop is freed. A completion waits only when the
  // queue could not take it behind the one in done_q.
  assign done_walks = done_q && !done_keep && (done_pages != 4'd0);
  assign completion_free = !(done_q && !done_taken)
                         && ((walk_count + 3'(done_walks)) < 3'(WALKS));

  always_comb begin
    write_valid = 1'b0;
    write_pop = 1'b0;
    if (write_count != 2'd0) begin
      if (head.store) begin
        write_valid = !head.last || completion_free;
        write_pop = write_grant;
      end else begin
        write_pop = !head.last || completion_free;
      end
    end
  end

  assign write_any = head.line_zero;
  assign write_bank = start_bank + head.line_low;
  assign write_row = head.row;
  assign write_data = head.line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 2'd0;
      write_head <= 1'b0;
      start_bank <= 2'd0;
    end else begin
      write_count <= write_count + 2'(write_push) - 2'(write_pop);
      if (write_pop) begin
        write_head <= !write_head;
      end
      if (write_pop && head.store && head.line_zero) begin
        start_bank <= write_grant_bank;
      end
    end
  end

  // Entries waiting for a credit answer take it as it arrives.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (write_queue[index].credit_pending && start_q) begin
        write_queue[index].credit_pending <= 1'b0;
        write_queue[index].credit_ok <= start_ok;
      end
    end
    if (write_push) begin
      write_queue[write_head ^ write_count[0] ^ write_count[1]] <= write_in;
    end
  end

  // COMPLETION
  assign done_taken = !done_keep || enq_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      done_keep <= 1'b0;
      done_credit <= 1'b0;
      done_pipe_q <= 5'd0;
      done_pipes_q <= '0;
      done_desc <= 21'd0;
      done_pages <= 4'd0;
    end else begin
      if (done_q && done_taken) begin
        done_q <= 1'b0;
      end
      if (write_pop && head.last) begin
        done_q <= 1'b1;
        done_keep <= head_keep;
        done_credit <= head_credit;
        done_pipe_q <= head.pipe;
        done_pipes_q <= pipe_bit(head.pipe);
        done_desc <= {head.length, (head.store && head.line_zero) ? write_grant_bank : start_bank, head.token};
        done_pages <= head.pages;
      end
    end
  end

  assign enq_valid = done_q & done_keep;
  assign enq_pipe = done_pipe_q;
  assign enq_desc = done_desc;
  assign done_valid = done_q & done_taken & (done_keep | done_credit);
  assign done_pipes = done_pipes_q;
  assign done_queued = done_keep;
  assign dropped = done_q & done_taken & !done_keep;

  // DROP WALK
  // Pages of a dropped packet are freed along their links, each one after its
  // link has been read, so a reused page can never overwrite a link before
  // the walk gets it.
  assign walk_push = done_walks && done_taken;
  assign walk_start = !walk_active && (walk_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_queue <= '0;
      walk_count <= 3'd0;
    end else begin
      walk_count <= walk_count + 3'(walk_push) - 3'(walk_start);
      if (walk_start) begin
        for (int index = 0; index < WALKS - 1; index++) begin
          walk_queue[index] <= walk_queue[index + 1];
        end
      end
      if (walk_push) begin
        walk_queue[2'(walk_count - 3'(walk_start))] <= {done_desc[7:0], done_pages};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_wait <= 1'b0;
      walk_page <= 8'd0;
      walk_left <= 4'd0;
      rx_free_valid <= 1'b0;
      rx_free_page <= 8'd0;
    end else begin
      rx_free_valid <= 1'b0;
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_page <= walk_queue[0][11:4];
        walk_left <= walk_queue[0][3:0];
      end else if (walk_active) begin
        if (walk_left == 4'd1) begin
          rx_free_valid <= 1'b1;
          rx_free_page <= walk_page;
          walk_active <= 1'b0;
        end else if (walk_link_load) begin
          walk_wait <= 1'b1;
        end else if (walk_wait && link_rdata_valid && link_for_walk) begin
          walk_wait <= 1'b0;
          rx_free_valid <= 1'b1;
          rx_free_page <= walk_page;
          walk_page <= link_rdata;
          walk_left <= walk_left - 4'd1;
        end
      end
    end
  end

  // ===================================================================
  // TRANSMIT SIDE
  // ===================================================================

  typedef struct packed {
    logic         first;
    logic         last;
    logic [4:0]   bytes;
    logic [3:0]   ep;
    logic [4:0]   pipe;
  } line_meta_t;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic [4:0]   bytes;
    logic         uncorrectable;
    logic [3:0]   ep;
    logic [4:0]   pipe;
  } out_line_t;

  // HEAD DESCRIPTORS
  logic [PIPES-1:0]        head_valid;
  logic [PIPES-1:0]        head_arrive;
  logic [PIPES-1:0][20:0]  head_desc;

  // IN REQUESTS
  logic [15:0][3:0]  request_queue;
  logic [3:0]        request_read;
  logic [3:0]        request_write;
  logic [4:0]        request_count;
  logic              request_pop;
  logic              request_push;
  logic              queue_has;

  // FRONT REQUEST, LOOKED UP
  logic              front_valid;
  logic [3:0]        front_ep;
  logic              front_mapped;
  logic [4:0]        front_pipe;
  logic [PIPES-1:0]  front_select;        // front_pipe, one-hot
  logic              front_answer;        // IN 15: the configuration unit answers
  logic              front_head_valid;
  logic              front_queue_empty;
  logic [20:0]       front_head_desc;
  logic              front_free;
  logic              front_load;
  logic              front_pop;
  logic              tx_discard;          // lines of packets cut by a link reset
  logic              tx_busy;
  logic [3:0]        load_ep;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0]       load_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              candidate_head;
  logic [20:0]       candidate_desc;
  logic              candidate_drop;
  logic              head_bypass;
  logic              can_start;
  logic              tx_start;

  // PACKET BEING READ
  logic              tx_active;
  logic [4:0]        tx_pipe;
  logic [3:0]        tx_ep;
  logic [7:0]        tx_page;
  logic [1:0]        tx_start_bank;
  logic [5:0]        tx_line;
  logic [6:0]        tx_lines;
  logic [4:0]        tx_last_bytes;
  logic              tx_next_valid;
  logic [7:0]        tx_next_page;
  logic              tx_link_want;
  logic [7:0]        tx_link_page;
  logic [6:0]        start_lines;
  logic [4:0]        start_last_bytes;
  logic              start_zero;           // zero-length packet
  logic              start_single;         // one line at most
  logic              start_pages;          // more than one page

  // READ REQUEST
  logic              read_q;
  logic [1:0]        read_bank_q;
  logic [8:0]        read_row_q;
  line_meta_t        read_meta;
  logic              read_free;
  logic [7:0]        read_page;
  logic              read_free_now;
  logic              read_load;
  logic              next_line_ready;
  logic [5:0]        next_line;
  logic [7:0]        next_page;

  // IN FLIGHT AND OUTPUT
  logic [2:0]        reserved;           // lines from read request to output
  logic [3:0][$bits(line_meta_t)-1:0] flight_meta;
  logic [1:0]        flight_read;
  logic [1:0]        flight_write;
  logic [2:0]        flight_count;
  line_meta_t        flight_head;
  logic [3:0][$bits(out_line_t)-1:0] skid;
  logic [1:0]        skid_read;
  logic [1:0]        skid_write;
  logic [2:0]        skid_count;
  logic              zlp_pending;
  logic [3:0]        zlp_ep;
  logic [4:0]        zlp_pipe;
  logic              zlp_free_pending;
  logic [7:0]        zlp_free_page;
  logic              zlp_emit;
  logic              abort_sticky;
  logic              return_valid;
  logic [143:0]      return_data;
  logic [63:0]       fixed_low;
  logic [63:0]       fixed_high;
  logic              single_low;
  logic              single_high;
  logic              double_low;
  logic              double_high;
  out_line_t         fresh_line;
  logic              fresh_valid;
  out_line_t         out_line;
  logic              out_valid;
  logic              out_done;
  logic              skid_push;
  logic              skid_pop;
  logic              out_open;           // the adapter holds part of a packet
  logic [3:0]        out_ep;
  logic              closing;

  logic              deq_q;
  logic [4:0]        deq_pipe_q;
  logic [7:0]        deq_token_q;
  logic              dequeue_q;
  logic [PIPES-1:0]  dequeue_pipes_q;
  logic              sent_q;
  logic [PIPES-1:0]  sent_pipes_q;
  logic              sent_clean_q;
  logic              tx_free_q;
  logic [7:0]        tx_free_page_q;

  // REQUEST SELECTION
  // Requests queue in order, and the one in front is looked up in the map as
  // it moves there, so the start decision begins at flops. A request waits
  // while its pipe's head descriptor is on its way from the queue memory,
  // and is dropped when the pipe holds no packet. No request moves to the
  // front while a map switch holds the engine.
  assign queue_has = (request_count != 5'd0);
  assign front_free = !front_valid || front_pop;
  assign front_load = front_free && !tx_hold && (queue_has || (in_req_valid && tx_link_up));
  assign load_ep = queue_has ? request_queue[request_read] : in_req_ep;
  assign load_entry = tx_map[{1'b1, load_ep}];
  assign request_pop = front_load && queue_has;
  assign request_push = in_req_valid && tx_link_up && (request_count != 5'd16)
                      && !(front_load && !queue_has);
  assign in_req_ready = (request_count != 5'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_read <= 4'd0;
      request_write <= 4'd0;
      request_count <= 5'd0;
      front_valid <= 1'b0;
      front_ep <= 4'd0;
      front_answer <= 1'b0;
      front_mapped <= 1'b0;
      front_pipe <= 5'd0;
      front_select <= '0;
    end else if (!tx_link_up) begin
      request_read <= 4'd0;
      request_write <= 4'd0;
      request_count <= 5'd0;
      front_valid <= 1'b0;
    end else begin
      if (request_pop) begin
        request_read <= request_read + 4'd1;
      end
      if (request_push) begin
        request_write <= request_write + 4'd1;
      end
      // the push comes late from the adapter, so it only selects a sum
      if (request_push && !request_pop) begin
        request_count <= request_count + 5'd1;
      end else if (request_pop && !request_push) begin
        request_count <= request_count - 5'd1;
      end
      // the fields load whenever the front is free, so that a request
      // arriving late from the adapter only decides front_valid
      if (front_free) begin
        front_valid <= front_load;
        front_ep <= load_ep;
        front_answer <= CONFIG_TX && (load_ep == 4'd15);
        front_mapped <= load_entry[5];
        front_pipe <= load_entry[4:0];
        front_select <= pipe_bit(load_entry[4:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_queue[request_write] <= in_req_ep;
    end
  end

  // The front's pipe picks its flops by AND-OR with the one-hot copy.
  always_comb begin
    front_head_valid = |(head_valid & front_select);
    front_queue_empty = |(queue_empty & front_select);
    front_head_desc = 21'd0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      front_head_desc = front_head_desc | ({21{front_select[pipe]}} & head_desc[pipe]);
    end
  end

  // A head descriptor that arrives from the queue memory can start its
  // packet in the same cycle, which back-to-back short packets of one pipe
  // need.
  assign head_bypass = head_read_valid && (head_read_pipe == front_pipe);
  assign candidate_head = front_head_valid || head_bypass;
  assign candidate_desc = head_bypass ? head_read_desc : front_head_desc;
  assign candidate_drop = !front_answer && (!front_mapped || (!candidate_head && front_queue_empty));

  // A packet starts only once the last read of the one before has been
  // granted, so the crossbar's grant stays off the start decision.
  assign can_start = !tx_hold && !lock && tx_link_up && !tx_discard && !tx_active && !zlp_pending
                   && !read_q && (!deq_q || deq_ready) && (reserved < 3'd4);
  assign tx_start = front_valid && !front_answer && !candidate_drop && candidate_head && can_start;
  assign front_pop = front_valid && (tx_start || candidate_drop || (front_answer && answer_done));

  // An answer of the configuration unit keeps its place among the requests:
  // it takes the port once every packet asked for before it has left.
  assign tx_busy = tx_active || (reserved != 3'd0) || zlp_pending || read_q;
  assign answer_turn = front_valid && front_answer && !tx_busy && tx_link_up;

  // HEAD DESCRIPTOR FLOPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
    end else if (drop_queued) begin
      head_valid <= '0;
    end else begin
      // a start clears the flag of its pipe, also over a descriptor that
      // arrives for it in the same cycle and starts it at once
      head_valid <= (head_valid | head_arrive) & ~(front_select & {PIPES{tx_start}});
    end
  end

  always_comb begin
    head_arrive = '0;
    if (head_direct_valid) begin
      head_arrive[head_direct_pipe] = 1'b1;
    end
    if (head_read_valid) begin
      head_arrive[head_read_pipe] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_direct_valid) begin
      head_desc[head_direct_pipe] <= head_direct_desc;
    end
    if (head_read_valid) begin
      head_desc[head_read_pipe] <= head_read_desc;
    end
  end

  // LINE SEQUENCE
  // The first line's fields come from comparisons, not from the line count,
  // to keep the adder off the start path.
  assign start_lines = 7'((12'(candidate_desc[20:10]) + 12'd15) >> 4);
  assign start_last_bytes = (candidate_desc[13:10] == 4'd0) ? 5'd16 : {1'b0, candidate_desc[13:10]};
  assign start_zero = (candidate_desc[20:10] == 11'd0);
  assign start_single = (candidate_desc[20:10] <= 11'd16);
  assign start_pages = (candidate_desc[20:10] > 11'd128);

  assign next_line = tx_line;
  assign next_page = (next_line[2:0] == 3'd0) ? tx_next_page : tx_page;
  assign next_line_ready = tx_active && ((next_line[2:0] != 3'd0) || tx_next_valid)
                         && (!read_q || read_grant) && (reserved < 3'd4);
  assign read_load = (tx_start && !start_zero) || next_line_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_active <= 1'b0;
      tx_pipe <= 5'd0;
      tx_ep <= 4'd0;
      tx_page <= 8'd0;
      tx_start_bank <= 2'd0;
      tx_line <= 6'd0;
      tx_lines <= 7'd0;
      tx_last_bytes <= 5'd0;
      tx_next_valid <= 1'b0;
      tx_next_page <= 8'd0;
      tx_link_want <= 1'b0;
      tx_link_page <= 8'd0;
      read_q <= 1'b0;
      read_bank_q <= 2'd0;
      read_row_q <= 9'd0;
      read_meta <= '0;
      read_free <= 1'b0;
      read_page <= 8'd0;
      zlp_pending <= 1'b0;
      zlp_ep <= 4'd0;
      zlp_pipe <= 5'd0;
      zlp_free_pending <= 1'b0;
      zlp_free_page <= 8'd0;
    end else begin
      if (read_q && read_grant) begin
        read_q <= 1'b0;
      end
      if (tx_link_load) begin
        tx_link_want <= 1'b0;
      end
      if (link_rdata_valid && !link_for_walk) begin
        tx_next_valid <= 1'b1;
        tx_next_page <= link_rdata;
      end
      if (zlp_emit) begin
        zlp_pending <= 1'b0;
      end
      if (zlp_free_pending && !read_free_now) begin
        zlp_free_pending <= 1'b0;
      end

      if (tx_start) begin
        tx_pipe <= front_pipe;
        tx_ep <= front_ep;
        tx_page <= candidate_desc[7:0];
        tx_start_bank <= candidate_desc[9:8];
        tx_lines <= start_lines;
        tx_last_bytes <= start_last_bytes;
        tx_line <= 6'd1;
        tx_next_valid <= 1'b0;
        if (start_zero) begin
          zlp_pending <= 1'b1;
          zlp_ep <= front_ep;
          zlp_pipe <= front_pipe;
          zlp_free_pending <= 1'b1;
          zlp_free_page <= candidate_desc[7:0];
        end else begin
          tx_active <= !start_single;
          read_q <= 1'b1;
          read_bank_q <= candidate_desc[9:8];
          read_row_q <= {candidate_desc[7:0], 1'b0};
          read_meta.first <= 1'b1;
          read_meta.last <= start_single;
          read_meta.bytes <= start_single ? start_last_bytes : 5'd16;
          read_meta.ep <= front_ep;
          read_meta.pipe <= front_pipe;
          read_free <= start_single;
          read_page <= candidate_desc[7:0];
          if (start_pages) begin
            tx_link_want <= 1'b1;
            tx_link_page <= candidate_desc[7:0];
          end
        end
      end else if (next_line_ready) begin
        read_q <= 1'b1;
        read_bank_q <= tx_start_bank + next_line[1:0];
        read_row_q <= {next_page, next_line[2]};
        read_meta.first <= 1'b0;
        read_meta.last <= (7'(next_line) == tx_lines - 7'd1);
        read_meta.bytes <= (7'(next_line) == tx_lines - 7'd1) ? tx_last_bytes : 5'd16;
        read_meta.ep <= tx_ep;
        read_meta.pipe <= tx_pipe;
        read_free <= (next_line[2:0] == 3'd7) || (7'(next_line) == tx_lines - 7'd1);
        read_page <= next_page;
        tx_line <= next_line + 6'd1;
        if (7'(next_line) == tx_lines - 7'd1) begin
          tx_active <= 1'b0;
        end
        if (next_line[2:0] == 3'd0) begin
          tx_page <= tx_next_page;
          tx_next_valid <= 1'b0;
          if (7'(next_line) + 7'd8 < tx_lines) begin
            tx_link_want <= 1'b1;
            tx_link_page <= tx_next_page;
          end
        end
      end
    end
  end

  assign read_valid = read_q;
  assign read_bank = read_bank_q;
  assign read_row = read_row_q;

  // PAGE FREES
  // A page is freed once the read of its last line has been granted.
  assign read_free_now = read_q && read_grant && read_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_free_q <= 1'b0;
      tx_free_page_q <= 8'd0;
    end else begin
      tx_free_q <= read_free_now || zlp_free_pending;
      tx_free_page_q <= read_free_now ? read_page : zlp_free_page;
    end
  end

  assign tx_free_valid = tx_free_q;
  assign tx_free_page = tx_free_page_q;

  // DEQUEUE AND FLOW NOTICES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_q <= 1'b0;
      deq_pipe_q <= 5'd0;
      deq_token_q <= 8'd0;
      dequeue_q <= 1'b0;
      dequeue_pipes_q <= '0;
    end else begin
      if (deq_q && deq_ready) begin
        deq_q <= 1'b0;
      end
      dequeue_q <= tx_start;
      if (tx_start) begin
        deq_q <= 1'b1;
        deq_pipe_q <= front_pipe;
        deq_token_q <= candidate_desc[7:0];
        dequeue_pipes_q <= front_select;
      end
    end
  end

  assign deq_valid = deq_q;
  assign deq_pipe = deq_pipe_q;
  assign deq_token = deq_token_q;
  assign dequeue_valid = dequeue_q;
  assign dequeue_pipes = dequeue_pipes_q;

  // LINES IN FLIGHT
  assign flight_head = line_meta_t'(flight_meta[flight_read]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_read <= 2'd0;
      flight_write <= 2'd0;
      flight_count <= 3'd0;
    end else begin
      if (read_q && read_grant) begin
        flight_write <= flight_write + 2'd1;
      end
      if (return_valid) begin
        flight_read <= flight_read + 2'd1;
      end
      flight_count <= flight_count + 3'(read_q && read_grant) - 3'(return_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (read_q && read_grant) begin
      flight_meta[flight_write] <= read_meta;
    end
  end

  // RETURN REGISTER
  // Lines from the banks are registered as they reach this column, and
  // decoded in the next cycle, on their way to the adapter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      return_data <= read_data;
    end
  end

  // ECC DECODE
  epr_ecc_decode u_decode_low (
    .data         (return_data[63:0]),
    .check        (return_data[135:128]),
    .corrected    (fixed_low),
    .single_error (single_low),
    .double_error (double_low)
  );

  epr_ecc_decode u_decode_high (
    .data         (return_data[127:64]),
    .check        (return_data[143:136]),
    .corrected    (fixed_high),
    .single_error (single_high),
    .double_error (double_high)
  );

  // The counts go to the configuration unit a cycle late, off the decode path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= 2'b00;
      uncorrected <= 2'b00;
    end else begin
      corrected <= {single_high, single_low} & {2{return_valid}};
      uncorrected <= {double_high, double_low} & {2{return_valid}};
    end
  end

  // A zero-length packet follows every line ahead of it, so it waits until
  // no read is outstanding.
  assign zlp_emit = zlp_pending && !read_q && (flight_count == 3'd0) && !return_valid;

  always_comb begin
    fresh_line = '0;
    fresh_valid = return_valid || zlp_emit;
    if (return_valid) begin
      fresh_line.data = {fixed_high, fixed_low};
      fresh_line.first = flight_head.first;
      fresh_line.last = flight_head.last;
      fresh_line.bytes = flight_head.bytes;
      fresh_line.uncorrectable = flight_head.last
                       && (double_low || double_high || (!flight_head.first && abort_sticky));
      fresh_line.ep = flight_head.ep;
      fresh_line.pipe = flight_head.pipe;
    end else begin
      fresh_line.first = 1'b1;
      fresh_line.last = 1'b1;
      fresh_line.ep = zlp_ep;
      fresh_line.pipe = zlp_pipe;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_sticky <= 1'b0;
    end else if (return_valid) begin
      abort_sticky <= (double_low || double_high) || (!flight_head.first && abort_sticky);
    end
  end

  // OUTPUT
  // A line goes straight to the adapter when nothing waits ahead of it;
  // otherwise it joins the skid buffer, which the reservation keeps from
  // overflowing.
  //
  // Under the test lock the memories no longer answer, so a packet that the
  // adapter has begun is closed by one empty line with abort, and every
  // later line is dropped here.
  always_comb begin
    out_line = (skid_count != 3'd0) ? out_line_t'(skid[skid_read]) : fresh_line;
    if (lock) begin
      out_line = '0;
      out_line.last = 1'b1;
      out_line.uncorrectable = 1'b1;
      out_line.ep = out_ep;
    end
  end

  assign out_valid = (skid_count != 3'd0) || fresh_valid;
  assign out_done = out_valid && (tx_line_ready || !tx_link_up || lock || tx_discard);
  assign closing = lock && out_open && tx_link_up;

  // A link reset cuts the packets being read, and the adapter ends the one
  // at the port. Their remaining lines are still read, so that their pages
  // are freed, but never sent, even once the link is back, and no packet
  // starts until they are gone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_discard <= 1'b0;
    end else begin
      tx_discard <= (tx_active || (reserved != 3'd0)) && (tx_discard || !tx_link_up);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_open <= 1'b0;
      out_ep <= 4'd0;
    end else if (!tx_link_up) begin
      out_open <= 1'b0;
    end else if (closing) begin
      if (tx_line_ready) begin
        out_open <= 1'b0;
      end
    end else if (out_valid && tx_line_ready && !lock && !tx_discard) begin
      out_open <= !out_line.last;
      out_ep <= out_line.ep;
    end
  end
  assign skid_pop = (skid_count != 3'd0) && out_done;
  assign skid_push = fresh_valid && !((skid_count == 3'd0) && out_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_read <= 2'd0;
      skid_write <= 2'd0;
      skid_count <= 3'd0;
      reserved <= 3'd0;
      sent_q <= 1'b0;
      sent_pipes_q <= '0;
      sent_clean_q <= 1'b0;
    end else begin
      if (skid_pop) begin
        skid_read <= skid_read + 2'd1;
      end
      if (skid_push) begin
        skid_write <= skid_write + 2'd1;
      end
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
      reserved <= reserved + 3'(read_load || (tx_start && start_zero)) - 3'(out_done);
      sent_q <= out_done && out_line.last && !lock;
      if (out_done) begin
        sent_pipes_q <= pipe_bit(out_line.pipe);
        sent_clean_q <= !out_line.uncorrectable && tx_link_up && !tx_discard;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[skid_write] <= fresh_line;
    end
  end

  assign tx_line_valid = lock ? closing : (out_valid && tx_link_up && !tx_discard);
  assign tx_line_data = out_line.data;
  assign tx_line_ep = out_line.ep;
  assign tx_line_first = out_line.first;
  assign tx_line_last = out_line.last;
  assign tx_line_bytes = out_line.bytes;
  assign tx_line_abort = out_line.uncorrectable;
  assign sent_valid = sent_q;
  assign sent_pipes = sent_pipes_q;
  assign sent_clean = sent_clean_q;

  // ===================================================================
  // LINK PORT
  // ===================================================================

  // The receive side loads the request register in the cycle that it takes
  // a line, so the read side and the walk use it only when that side does not.
  assign rx_link_load = rx_accept && now_needs_link;
  assign tx_link_load = tx_link_want && !link_q && !link_busy && !rx_link_load;
  assign walk_link_load = walk_active && !walk_wait && (walk_left != 4'd1)
                        && !link_q && !link_busy && !rx_link_load && !tx_link_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_q <= 1'b0;
      link_write_q <= 1'b0;
      link_page_q <= 8'd0;
      link_next_q <= 8'd0;
      link_busy <= 1'b0;
      link_for_walk <= 1'b0;
    end else begin
      if (link_q && link_ready) begin
        link_q <= 1'b0;
        if (!link_write_q) begin
          link_busy <= 1'b1;
        end
      end
      if (link_rdata_valid) begin
        link_busy <= 1'b0;
      end
      if (rx_link_load) begin
        link_q <= 1'b1;
        link_write_q <= 1'b1;
        link_page_q <= rx_page;
        link_next_q <= page;
      end else if (tx_link_load) begin
        link_q <= 1'b1;
        link_write_q <= 1'b0;
        link_page_q <= tx_link_page;
        link_for_walk <= 1'b0;
      end else if (walk_link_load) begin
        link_q <= 1'b1;
        link_write_q <= 1'b0;
        link_page_q <= walk_page;
        link_for_walk <= 1'b1;
      end
    end
  end

  assign link_valid = link_q;
  assign link_write = link_write_q;
  assign link_page = link_page_q;
  assign link_next = link_next_q;

  // IDLE BETWEEN PACKETS
  // Waiting requests count as busy, because the map switch serves them
  // under the old map before it loads the new one. So does a first line
  // that took a credit and waits in the input register, which rx_hold would
  // otherwise keep there until the new map is loaded.
  assign idle = !rx_in_packet && (write_count == 2'd0) && !done_q && !walk_active && (walk_count == 3'd0)
              && !tx_active && !read_q && (reserved == 3'd0) && !zlp_pending
              && (request_count == 5'd0) && !front_valid
              && !(in_valid && (in_bytes != NO_CREDIT_BYTES));

endmodule
