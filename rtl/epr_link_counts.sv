// Per-endpoint ready counts of the link adapter, their flags and the ERDY queue.
module epr_link_counts (
  input  logic        clk,
  input  logic        rst_n,          // link reset
  input  logic        up,             // crossing up, and low clears every count and pending ERDY
  input  logic        open,           // crossing up and the core open, low under the test lock
  input  logic        in_hold,        // side closed through a map switch, from the next edge
  input  logic        held,           // side closed, from this edge
  input  logic [15:0] hold_exempt,    // OUT endpoints the close leaves open
  input  logic        event_valid,
  input  logic [1:0]  event_op,       // 0 add one, 1 clear, 2 send ERDY, 3 left to the adapter
  input  logic [3:0]  event_ep,
  input  logic        event_in,
  input  logic        take_out_valid, // first word accepted at the pin, credit or not
  input  logic [3:0]  take_out_ep,
  input  logic        take_in_valid,  // IN request accepted at the pin, queued packet or not
  input  logic [3:0]  take_in_ep,
  output logic [15:0] out_credit,     // OUT counts above zero, and not closed
  output logic [15:0] in_credit,      // IN counts above zero
  output logic [15:0] out_ready,
  output logic [15:0] in_ready,
  output logic        erdy_valid,
  input  logic        erdy_ready,
  output logic [3:0]  erdy_ep,
  output logic        erdy_in,
  input  logic        issued_room,    // room for the report of one more ERDY, from the last edge
  output logic        issued_valid,   // the controller takes an ERDY at this edge
  output logic [4:0]  issued_index
);

  localparam logic [1:0] OP_ADD   = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_ERDY  = 2'd2;

  // COUNTS
  // Index {in, ep}: 0 to 15 OUT credits, 16 to 31 queued IN packets.
  logic [4:0]  count      [32];
  logic [4:0]  count_next [32];
  logic [31:0] nonzero_next;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      logic hit;
      logic add;
      logic clear;
      logic take;
      hit   = event_valid && ({event_in, event_ep} == 5'(n));
      add   = hit && (event_op == OP_ADD);
      clear = hit && (event_op == OP_CLEAR);
      if (n < 16) begin
        take = take_out_valid && (take_out_ep == 4'(n));
      end else begin
        take = take_in_valid && (take_in_ep == 4'(n - 16));
      end

      // Takes come straight from the pins and are not checked against the
      // count, so a take on a count of 0 is void here. An add at the top
      // saturates, so neither can wrap. A first word accepted after the close
      // edge takes nothing, even before the clear of its count arrives.
      if (n < 16) begin
        take = take && out_credit[n];
      end else begin
        take = take && (count[n] != 5'd0);
      end
      if (!up || clear) begin
        count_next[n] = 5'd0;
      end else if (add && !take) begin
        count_next[n] = (count[n] == 5'd31) ? count[n] : count[n] + 5'd1;
      end else if (take && !add) begin
        count_next[n] = count[n] - 5'd1;
      end else begin
        count_next[n] = count[n];
      end
      nonzero_next[n] = (count_next[n] != 5'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 32; n++) begin
        count[n] <= 5'd0;
      end
    end else begin
      for (int n = 0; n < 32; n++) begin
        count[n] <= count_next[n];
      end
    end
  end

  // The IN credits stay ungated, because the holding slot takes its request
  // on its count in the cycle after the close.
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      out_credit[n] = (count[n] != 5'd0) && (!held || hold_exempt[n]);
      in_credit[n]  = (count[n+16] != 5'd0);
    end
  end

  // FLAGS
  // Taken from the next counts, so a flag falls at the edge that accepts the
  // packet or request using the last count. Every flag of the side but the
  // exempt OUT endpoints falls at the close edge, so a controller never sees
  // a flag at 1 while its packet or request can no longer be taken on that
  // count. The clears arrive later and must not be what closes the side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ready <= '0;
      in_ready  <= '0;
    end else begin
      out_ready <= open ? (nonzero_next[15:0] & (in_hold ? hold_exempt : 16'hffff)) : '0;
      in_ready  <= (open && !in_hold) ? nonzero_next[31:16] : '0;
    end
  end

  // ERDY QUEUE
  // One pending bit per endpoint. An ERDY event sets its bit in the cycle it
  // is applied, so every earlier event has reached the counts before the
  // ERDY shows. Bits are issued round robin, from the one after the last issued.
  //
  // The core marks ERDYs on its own counts, which still hold the packets and
  // credits that this side has taken and the core has not yet seen, so a bit
  // waits here until the count it will issue on is above zero. A bit that
  // is pending while a map switch holds the side goes out whatever its
  // count, even after the release, as the switch flushes the old map's ERDYs
  // after clearing the counts. Under the test lock nothing is issued.
  logic [31:0] pending;
  logic [31:0] pending_next;
  logic [31:0] forced;
  logic [31:0] pending_set;
  logic [31:0] pending_clear;
  logic [31:0] nonzero;
  logic [31:0] issuable;
  logic [31:0] upper;
  logic [4:0]  last_issued;
  logic [4:0]  pick;
  logic        pick_valid;
  logic [4:0]  add_index;
  logic        add_issue;
  logic        issue;
  logic [4:0]  issue_index;
  logic        erdy_free;
  logic        issue_go;

  // Each ERDY taken is reported to the core, which shows the mark in
  // PIPE_STATUS until the report arrives. An ERDY is issued only with room
  // for its report, which is kept for it until the take.
  //
  // The pick is made on registered state alone, which keeps the pins and the
  // event FIFO's read data off it. The pins stay off the issue as well, so
  // a request or first word taken at the edge that shows an ERDY may end its
  // count there. With nothing picked, an add that raises a pending
  // endpoint's count issues its ERDY at once, so the ERDY shows at the edge
  // that raises the ready bit, ahead of any request on it.
  always_comb begin
    for (int n = 0; n < 32; n++) begin
      nonzero[n] = (count[n] != 5'd0);
    end
  end

  assign pending_set = (event_valid && event_op == OP_ERDY) ? (32'd1 << {event_in, event_ep}) : '0;
  assign erdy_free   = ~erdy_valid | erdy_ready;
  assign issuable    = pending & (forced | nonzero);
  assign upper       = issuable & ~((32'd2 << last_issued) - 32'd1);

  always_comb begin
    pick       = 5'd0;
    pick_valid = 1'b0;
    for (int n = 31; n >= 0; n--) begin
      if (issuable[n]) begin
        pick       = 5'(n);
        pick_valid = 1'b1;
      end
    end
    for (int n = 31; n >= 0; n--) begin
      if (upper[n]) begin
        pick = 5'(n);
      end
    end
  end

  assign add_index     = {event_in, event_ep};
  assign add_issue     = event_valid && (event_op == OP_ADD) && pending[add_index];
  assign issue         = pick_valid || add_issue;
  assign issue_index   = pick_valid ? pick : add_index;
  assign issue_go      = erdy_free && issued_room && issue;
  assign pending_clear = issue_go ? (32'd1 << issue_index) : '0;
  assign pending_next  = (pending & ~pending_clear) | pending_set;
  assign issued_valid  = erdy_valid && erdy_ready;
  assign issued_index  = {erdy_in, erdy_ep};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= '0;
      forced      <= '0;
      last_issued <= 5'd31;
      erdy_valid  <= 1'b0;
      erdy_ep     <= '0;
      erdy_in     <= 1'b0;
    end else if (!open) begin
      pending    <= '0;
      forced     <= '0;
      erdy_valid <= 1'b0;
    end else begin
      pending <= pending_next;
      forced  <= (forced | {32{held}}) & pending_next;
      if (erdy_free) begin
        erdy_valid <= issue_go;
        if (issue_go) begin
          erdy_ep     <= issue_index[3:0];
          erdy_in     <= issue_index[4];
          last_issued <= issue_index;
        end
      end
    end
  end

endmodule
