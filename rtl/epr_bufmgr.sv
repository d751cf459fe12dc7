// Free pages, page links and the per-pipe descriptor queues of both directions.
module epr_bufmgr #(
  parameter int PIPES = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hold,

  // PAGE ALLOCATION (0 U_P2H FROM PAGE 0 UP, 1 U_H2P FROM PAGE 255 DOWN)
  output logic [1:0]             page_valid,
  output logic [1:0][7:0]        page,
  input  logic [1:0]             page_take,

  // PAGE FREES (RX AND TX OF EACH ENGINE)
  input  logic [3:0]             free_valid,
  input  logic [3:0][7:0]        free_page,
  output logic [8:0]             free_count,

  // PAGE LINKS
  input  logic [1:0]             link_valid,
  input  logic [1:0]             link_write,
  input  logic [1:0][7:0]        link_page,
  input  logic [1:0][7:0]        link_next,
  output logic [1:0]             link_ready,
  output logic [1:0]             link_rdata_valid,
  output logic [7:0]             link_rdata,

  // DESCRIPTOR QUEUES (0 P2H, 1 H2P)
  input  logic [1:0]             enq_valid,
  input  logic [1:0][4:0]        enq_pipe,
  input  logic [1:0][20:0]       enq_desc,
  output logic [1:0]             enq_ready,
  input  logic [1:0]             deq_valid,
  input  logic [1:0][4:0]        deq_pipe,
  input  logic [1:0][7:0]        deq_token,
  output logic [1:0]             deq_ready,
  output logic [1:0]             head_direct_valid,
  output logic [1:0][4:0]        head_direct_pipe,
  output logic [1:0][20:0]       head_direct_desc,
  output logic [1:0]             head_read_valid,
  output logic [1:0][4:0]        head_read_pipe,
  output logic [1:0][20:0]       head_read_desc,
  output logic [1:0][PIPES-1:0]  queue_empty,

  // BIST BUS
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [8:0]             bist_addr,
  input  logic                   bist_din,
  input  logic                   bist_cmp,
  input  logic                   bist_exp,
  input  logic                   bist_clear,
  output logic [2:0]             bist_fail        // queue p2h, queue h2p, links
);

  // FREE PAGE BITMAP
  // The count includes the two pages that wait in the engines' page registers.
  logic [255:0] free_map;
  logic [8:0]   map_count;               // set bits of the bitmap
  logic [255:0] lowest;                  // one-hot
  logic [255:0] highest;                 // one-hot
  logic [255:0] below;                   // some free page below each index
  logic [255:0] above;                   // some free page above each index
  logic         any_free;
  logic         one_free;
  logic [255:0] take_mask;
  logic [255:0] return_mask;
  logic [1:0]   refill;
  logic [1:0]   fill;
  logic [1:0]   page_valid_q;
  logic [1:0][7:0] page_q;
  logic [7:0]   lowest_index;
  logic [7:0]   highest_index;
  logic [2:0]   returned;

  // Each engine takes the free page nearest its own end of the bitmap, so
  // both can take a page in one cycle. The scans are prefix ORs that give
  // one-hot results, and the register of free pages is counted alongside,
  // so no index has to be decoded on the way back into the bitmap.
  logic [8:0][255:0] up_scan;            // prefix ORs from page 0 up, by stage
  logic [8:0][255:0] down_scan;          // and from page 255 down

  assign up_scan[0] = {free_map[254:0], 1'b0};
  assign down_scan[0] = {1'b0, free_map[255:1]};

  for (genvar stage = 0; stage < 8; stage++) begin : g_scan
    assign up_scan[stage + 1] = up_scan[stage] | (up_scan[stage] << (1 << stage));
    assign down_scan[stage + 1] = down_scan[stage] | (down_scan[stage] >> (1 << stage));
  end

  assign below = up_scan[8];
  assign above = down_scan[8];

  assign lowest = free_map & ~below;
  assign highest = free_map & ~above;
  assign any_free = (map_count != 9'd0);
  assign one_free = (map_count == 9'd1);

  // With one free page left, u_p2h gets it.
  assign refill = ~page_valid_q | page_take;
  assign fill[0] = refill[0] & any_free;
  assign fill[1] = refill[1] & any_free & !(fill[0] && one_free);

  always_comb begin
    take_mask = ({256{fill[0]}} & lowest) | ({256{fill[1]}} & highest);
    return_mask = 256'd0;
    for (int port = 0; port < 4; port++) begin
      if (free_valid[port]) begin
        return_mask[free_page[port]] = 1'b1;
      end
    end
  end

  always_comb begin
    lowest_index = 8'd0;
    highest_index = 8'd0;
    for (int index = 0; index < 256; index++) begin
      lowest_index = lowest_index | ({8{lowest[index]}} & 8'(index));
      highest_index = highest_index | ({8{highest[index]}} & 8'(index));
    end
  end

  always_comb begin
    returned = 3'd0;
    for (int port = 0; port < 4; port++) begin
      returned = returned + 3'(free_valid[port]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= {256{1'b1}};
      map_count <= 9'd256;
      page_valid_q <= 2'b00;
      page_q <= '0;
      free_count <= 9'd256;
    end else begin
      free_map <= (free_map & ~take_mask) | return_mask;
      map_count <= map_count + 9'(returned) - 9'(fill[0]) - 9'(fill[1]);
      for (int engine = 0; engine < 2; engine++) begin
        if (refill[engine]) begin
          page_valid_q[engine] <= fill[engine];
        end
      end
      if (fill[0]) begin
        page_q[0] <= lowest_index;
      end
      if (fill[1]) begin
        page_q[1] <= highest_index;
      end
      free_count <= free_count + 9'(returned) - 9'(page_take[0] & page_valid_q[0])
                    - 9'(page_take[1] & page_valid_q[1]);
    end
  end

  assign page_valid = page_valid_q;
  assign page = page_q;

  // PAGE LINKS
  logic        link_turn;                // engine that wins a tie
  logic [1:0]  link_pick;
  logic        link_men;
  logic        link_wen;
  logic [7:0]  link_addr;
  logic [15:0] link_din;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] link_dout;                // only the low byte holds a link
  /* verilator lint_on UNUSEDSIGNAL */
  logic        link_read_1;
  logic        link_engine_1;
  logic        link_read_2;
  logic        link_engine_2;
  logic        link_read_3;
  logic        link_engine_3;

  always_comb begin
    link_pick = 2'b00;
    if (link_valid[0] && (!link_valid[1] || !link_turn)) begin
      link_pick[0] = 1'b1;
    end else if (link_valid[1]) begin
      link_pick[1] = 1'b1;
    end
  end

  assign link_ready = link_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_turn <= 1'b0;
      link_men <= 1'b0;
      link_wen <= 1'b0;
      link_read_1 <= 1'b0;
      link_engine_1 <= 1'b0;
      link_read_2 <= 1'b0;
      link_engine_2 <= 1'b0;
      link_read_3 <= 1'b0;
      link_engine_3 <= 1'b0;
    end else begin
      if (|link_pick) begin
        link_turn <= link_pick[0];
      end
      link_men <= |link_pick;
      link_wen <= link_pick[1] ? link_write[1] : link_write[0];
      link_read_1 <= (|link_pick) & !(link_pick[1] ? link_write[1] : link_write[0]);
      link_engine_1 <= link_pick[1];
      link_read_2 <= link_read_1;
      link_engine_2 <= link_engine_1;
      link_read_3 <= link_read_2;
      link_engine_3 <= link_engine_2;
    end
  end

  always_ff @(posedge clk) begin
    link_addr <= link_pick[1] ? link_page[1] : link_page[0];
    link_din <= {8'd0, (link_pick[1] ? link_next[1] : link_next[0])};
  end

  epr_sram #(
    .DEPTH (256),
    .WIDTH (16)
  ) u_links (
    .clk        (clk),
    .hold       (hold),
    .men        (link_men),
    .wen        (link_wen),
    .ren        (link_men & !link_wen),
    .addr       (link_addr),
    .din        (link_din),
    .dout       (link_dout),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2])
  );

  assign link_rdata_valid[0] = link_read_3 & !link_engine_3;
  assign link_rdata_valid[1] = link_read_3 & link_engine_3;
  assign link_rdata = link_dout[7:0];

  // DESCRIPTOR QUEUES
  // A queue is a chain through the descriptor memory: the entry at the token
  // (first page) of a queued packet holds the descriptor of the packet behind
  // it, and the head descriptor lives in the reading engine's flops. So an
  // enqueue writes only the tail's entry, and a dequeue reads only the entry
  // of the packet that leaves.
  logic [1:0][PIPES-1:0]      empty;
  logic [1:0][PIPES-1:0][7:0] tail;
  logic [1:0]                 write_pending;
  logic [1:0][7:0]            write_addr;
  logic [1:0][20:0]           write_desc;
  logic [1:0]                 read_pending;
  logic [1:0][7:0]            read_addr;
  logic [1:0][4:0]            read_pipe;
  logic [1:0]                 read_keep;
  logic [1:0]                 read_now;
  logic [1:0]                 read_now_keep;
  logic [1:0][4:0]            read_now_pipe;
  logic [1:0]                 queue_men;
  logic [1:0]                 queue_wen;
  logic [1:0][7:0]            queue_addr;
  logic [1:0][31:0]           queue_din;
  logic [1:0][31:0]           queue_dout;
  logic [1:0]                 queue_read_1;
  logic [1:0][4:0]            queue_pipe_1;
  logic [1:0]                 queue_read_2;
  logic [1:0][4:0]            queue_pipe_2;
  logic [1:0]                 drained;
  logic [1:0]                 becomes_head;
  logic [1:0]                 direct_valid_q;
  logic [1:0][4:0]            direct_pipe_q;
  logic [1:0][20:0]           direct_desc_q;

  // Writes go first, so a read never overtakes the write of its entry. A
  // dequeue reads in its own cycle when it can, because back-to-back packets
  // of one pipe wait for that read; a read for a pipe that drained is
  // dropped at the output.
  always_comb begin
    for (int queue = 0; queue < 2; queue++) begin
      enq_ready[queue] = 1'b1;
      deq_ready[queue] = !read_pending[queue];
      drained[queue] = deq_valid[queue] && deq_ready[queue]
                     && (tail[queue][deq_pipe[queue]] == deq_token[queue]);
      becomes_head[queue] = empty[queue][enq_pipe[queue]]
                          || (drained[queue] && (deq_pipe[queue] == enq_pipe[queue]));
      read_now[queue] = !write_pending[queue] && (read_pending[queue] || deq_valid[queue]);
      read_now_keep[queue] = read_pending[queue] ? read_keep[queue] : !drained[queue];
      read_now_pipe[queue] = read_pending[queue] ? read_pipe[queue] : deq_pipe[queue];
      queue_men[queue] = write_pending[queue] | read_now[queue];
      queue_wen[queue] = write_pending[queue];
      if (write_pending[queue]) begin
        queue_addr[queue] = write_addr[queue];
      end else if (read_pending[queue]) begin
        queue_addr[queue] = read_addr[queue];
      end else begin
        queue_addr[queue] = deq_token[queue];
      end
      queue_din[queue] = {11'd0, write_desc[queue]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= '1;
      write_pending <= 2'b00;
      read_pending <= 2'b00;
      queue_read_1 <= 2'b00;
      queue_read_2 <= 2'b00;
      direct_valid_q <= 2'b00;
    end else begin
      for (int queue = 0; queue < 2; queue++) begin
        // same-cycle dequeue and enqueue of one pipe: the dequeue acts first
        if (deq_valid[queue] && deq_ready[queue]) begin
          if (drained[queue]) begin
            empty[queue][deq_pipe[queue]] <= 1'b1;
          end
        end
        if (enq_valid[queue]) begin
          empty[queue][enq_pipe[queue]] <= 1'b0;
        end

        direct_valid_q[queue] <= enq_valid[queue] & becomes_head[queue];

        if (write_pending[queue]) begin
          write_pending[queue] <= 1'b0;
        end
        if (enq_valid[queue] && !becomes_head[queue]) begin
          write_pending[queue] <= 1'b1;
        end

        if (read_pending[queue] && !write_pending[queue]) begin
          read_pending[queue] <= 1'b0;
        end
        if (deq_valid[queue] && deq_ready[queue] && write_pending[queue]) begin
          read_pending[queue] <= 1'b1;
        end

        queue_read_1[queue] <= read_now[queue] & read_now_keep[queue];
        queue_read_2[queue] <= queue_read_1[queue];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < 2; queue++) begin
      if (enq_valid[queue]) begin
        tail[queue][enq_pipe[queue]] <= enq_desc[queue][7:0];
        write_addr[queue] <= tail[queue][enq_pipe[queue]];
        write_desc[queue] <= enq_desc[queue];
      end
      if (deq_valid[queue] && deq_ready[queue]) begin
        read_addr[queue] <= deq_token[queue];
        read_pipe[queue] <= deq_pipe[queue];
        read_keep[queue] <= !drained[queue];
      end
      direct_pipe_q[queue] <= enq_pipe[queue];
      direct_desc_q[queue] <= enq_desc[queue];
      queue_pipe_1[queue] <= read_now_pipe[queue];
      queue_pipe_2[queue] <= queue_pipe_1[queue];
    end
  end

  epr_sram #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_queue_p2h (
    .clk        (clk),
    .hold       (hold),
    .men        (queue_men[0]),
    .wen        (queue_wen[0]),
    .ren        (queue_men[0] & !queue_wen[0]),
    .addr       (queue_addr[0]),
    .din        (queue_din[0]),
    .dout       (queue_dout[0]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  epr_sram #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_queue_h2p (
    .clk        (clk),
    .hold       (hold),
    .men        (queue_men[1]),
    .wen        (queue_wen[1]),
    .ren        (queue_men[1] & !queue_wen[1]),
    .addr       (queue_addr[1]),
    .din        (queue_din[1]),
    .dout       (queue_dout[1]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  always_comb begin
    for (int queue = 0; queue < 2; queue++) begin
      head_read_valid[queue] = queue_read_2[queue];
      head_read_pipe[queue] = queue_pipe_2[queue];
      head_read_desc[queue] = queue_dout[queue][20:0];
    end
  end

  assign head_direct_valid = direct_valid_q;
  assign head_direct_pipe = direct_pipe_q;
  assign head_direct_desc = direct_desc_q;
  assign queue_empty = empty;

endmodule
