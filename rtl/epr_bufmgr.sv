// Free pages, page links and the per-pipe descriptor queues of both directions.
module epr_bufmgr #(
  parameter int PIPES = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hold,
  input  logic                   drop_queued,     // every queued packet is dropped, engines idle

  // PAGE ALLOCATION (0 U_P2H FROM PAGE 0 UP, 1 U_H2P FROM PAGE 255 DOWN)
  output logic [1:0]             page_valid,
  output logic [1:0][7:0]        page,
  input  logic [1:0]             page_take,
  input  logic [1:0]             page_wanted,     // the engine's next line may take a page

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
  // Each engine is offered a candidate page, the free page nearest its own
  // end of the bitmap when it was found. A candidate stays in the bitmap
  // until its engine takes it, and the scans leave out the candidates, so
  // the scan feeds only the candidate registers and never the bitmap in the
  // same cycle. A take is registered before it clears its page from the
  // bitmap and loads the next candidate, which keeps the engine's take off
  // both, and no page is offered to that engine in the cycle between.
  //
  // An engine that wanted no page in the last cycle does not keep its
  // candidate from the other engine, and cannot take it in this one, so a
  // page held for an idle engine never starves the other one when the pool
  // is down to its last pages. Both candidates may then name one page, and
  // it goes to the engine that wanted a page in the last cycle, the phone
  // engine when both did; the other loses its candidate when the take lands.
  logic [255:0]    free_map;
  logic [1:0][255:0] candidate;          // one-hot
  logic [1:0]      candidate_valid;
  logic [1:0]      wanted_q;
  logic [1:0][255:0] scan_input;
  logic [255:0]    lowest;               // one-hot
  logic [255:0]    highest;              // one-hot
  logic [1:0][15:0] group_any;
  logic [1:0][15:0] group_first;         // one-hot: the lowest group for u_p2h, the highest for u_h2p
  logic [1:0][15:0] group_pick;          // group_first of the cycle before
  logic [1:0]      found;
  logic            shared;               // both candidates name one page
  logic [1:0]      consume;
  logic [1:0]      taken;                // consume of the cycle before
  logic [1:0]      protect;              // the candidate is kept from the other engine
  logic [1:0]      reload;
  logic [255:0]    take_mask;
  logic [255:0]    return_mask;
  logic [2:0]      returned;

  assign protect = candidate_valid & (wanted_q | taken);

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      scan_input[engine] = free_map & ~candidate[engine]
                         & ~(candidate[1 - engine] & {256{protect[1 - engine]}});
    end
  end

  // The scans give one-hot results, so no index has to be decoded on the
  // way back into the bitmap. Each works in sixteen groups of sixteen pages.
  // The group is picked from the scan of the cycle before, which keeps the
  // scan to a few levels. A stale pick may find its group empty, and the
  // candidate then comes a cycle later, but since one group alone is looked
  // at, a candidate never names two pages.
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[0][group] = |scan_input[0][group * 16 +: 16];
      group_any[1][group] = |scan_input[1][group * 16 +: 16];
    end
    for (int group = 0; group < 16; group++) begin
      group_first[0][group] = group_any[0][group] && !(|(group_any[0] & ~(16'hffff << group)));
      group_first[1][group] = group_any[1][group] && !(|(group_any[1] & (16'hfffe << group)));
    end
    for (int index = 0; index < 256; index++) begin
      lowest[index] = scan_input[0][index] && group_pick[0][index / 16]
                    && !(|(scan_input[0][(index / 16) * 16 +: 16] & ~(16'hffff << (index % 16))));
      highest[index] = scan_input[1][index] && group_pick[1][index / 16]
                     && !(|(scan_input[1][(index / 16) * 16 +: 16] & (16'hfffe << (index % 16))));
    end
    for (int engine = 0; engine < 2; engine++) begin
      found[engine] = |(group_any[engine] & group_pick[engine]);
    end
  end

  assign shared = |(candidate[0] & candidate[1]);
  assign page_valid[0] = candidate_valid[0] && wanted_q[0] && !taken[0] && !(shared && taken[1]);
  assign page_valid[1] = candidate_valid[1] && wanted_q[1] && !taken[1]
                       && !(shared && (taken[0] || (candidate_valid[0] && wanted_q[0])));
  assign consume = page_take & page_valid;

  // A page named by both candidates goes to one engine only.
  always_ff @(posedge clk) begin
    assert (!(consume[0] && consume[1] && shared));
  end
  assign reload = ~candidate_valid | taken;

  always_comb begin
    take_mask = ({256{taken[0]}} & candidate[0]) | ({256{taken[1]}} & candidate[1]);
    return_mask = 256'd0;
    for (int port = 0; port < 4; port++) begin
      if (free_valid[port]) begin
        return_mask[free_page[port]] = 1'b1;
      end
    end
  end

  always_comb begin
    returned = 3'd0;
    for (int port = 0; port < 4; port++) begin
      returned = returned + 3'(free_valid[port]);
    end
  end

  // The index of a candidate is encoded from its one-hot register.
  always_comb begin
    page = '0;
    for (int index = 0; index < 256; index++) begin
      page[0] = page[0] | ({8{candidate[0][index]}} & 8'(index));
      page[1] = page[1] | ({8{candidate[1][index]}} & 8'(index));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= {256{1'b1}};
      free_count <= 9'd256;
      candidate <= '0;
      candidate_valid <= 2'b00;
      wanted_q <= 2'b00;
      taken <= 2'b00;
      group_pick <= '0;
    end else begin
      wanted_q <= page_wanted;
      taken <= consume;
      group_pick <= group_first;
      // a map switch frees at once every page, since all that are not free
      // then belong to queued packets
      if (drop_queued) begin
        free_map <= {256{1'b1}};
        free_count <= 9'd256;
      end else begin
        free_map <= (free_map & ~take_mask) | return_mask;
        free_count <= free_count + 9'(returned) - 9'(taken[0]) - 9'(taken[1]);
      end
      if (reload[0]) begin
        candidate[0] <= lowest;
        candidate_valid[0] <= found[0];
      end
      if (reload[1]) begin
        candidate[1] <= highest;
        candidate_valid[1] <= found[1];
      end
      // a shared page taken by one engine is gone for the other
      if (shared && taken[0]) begin
        candidate_valid[1] <= 1'b0;
      end
      if (shared && taken[1]) begin
        candidate_valid[0] <= 1'b0;
      end
    end
  end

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
        if (drop_queued) begin
          empty[queue] <= '1;
        end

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
