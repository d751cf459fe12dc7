// Receive side of the link adapter: port registers and packing of words into lines.
module epr_link_rx #(
  parameter int LINE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,             // link reset
  input  logic         up,                // crossing up, and low clears the packing state
  input  logic         open,              // crossing up and the core open
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [31:0]  rx_data,
  input  logic [3:0]   rx_ep,
  input  logic         rx_first,
  input  logic         rx_last,
  input  logic [2:0]   rx_bytes,
  input  logic         rx_abort,
  input  logic [15:0]  out_credit,        // OUT counts above zero
  output logic         take_valid,        // first word accepted, taken at this edge
  output logic [3:0]   take_ep,
  output logic         busy,              // a packet that took a credit is open or has a word to pack
  input  logic [$clog2(LINE_DEPTH):0] line_used,  // line FIFO entries in use
  output logic         line_write,
  output logic [139:0] line_entry         // {abort, bytes, last, first, ep, data}
);

  // Marks a packet dropped for want of a credit. No real line carries more than 16 bytes.
  localparam logic [4:0] NO_CREDIT_BYTES = 5'd31;

  // PORT REGISTERS
  logic        pin_accept;
  logic        word_valid;
  logic [31:0] word_data;
  logic [3:0]  word_ep;
  logic        word_first;
  logic        word_last;
  logic [2:0]  word_bytes;
  logic        word_abort;
  logic        word_credit;           // its endpoint had a credit when it was accepted

  assign pin_accept = rx_valid & rx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pin_accept;
    end
  end

  always_ff @(posedge clk) begin
    word_data   <= rx_data;
    word_ep     <= rx_ep;
    word_first  <= rx_first;
    word_last   <= rx_last;
    word_bytes  <= rx_bytes;
    word_abort  <= rx_abort;
    word_credit <= out_credit[rx_ep];
  end

  // The ready register only looks at the FIFO, never at a pin, so it can
  // leave the block straight from the flop. Three entries are kept free for
  // the words already on their way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= open & (line_used <= ($clog2(LINE_DEPTH) + 1)'(LINE_DEPTH - 3));
    end
  end

  // CREDIT TAKE
  // The count is taken at the accepting edge, so out_ready is already low in
  // the next cycle when this was the last credit. The counts ignore a take on
  // an endpoint with no credit, and word_credit sends that packet to the drop.
  assign take_valid = pin_accept & rx_first;
  assign take_ep    = rx_ep;

  // PACKET STATE
  logic        packing;       // words of an accepted packet are being packed
  logic        dropping;      // the packet took no credit
  logic        first_line;    // the next line written is the packet's first
  logic [1:0]  word_index;
  logic [3:0]  packet_ep;
  logic [31:0] held [3];

  logic       start;
  logic       follow;
  logic       cut;
  logic       accept;
  logic [1:0] index;
  logic       line_done;
  logic       marker;

  // Only a word with rx_first starts a packet. A later word with no packet
  // open is the tail of a packet that a reset cut, and it is thrown away.
  // While the crossing is down the packing state is held clear, so the words
  // taken before the link side saw a core reset leave a cut packet behind and
  // nothing more. A first word inside an open packet ends that packet as cut.
  assign start  = word_valid & word_first;
  assign follow = word_valid & ~word_first & packing;
  assign cut    = start & packing;
  assign accept = (start & word_credit) | (follow & ~dropping);
  assign index  = start ? 2'd0 : word_index;

  assign line_done = accept & (word_last | (index == 2'd3));
  assign marker    = word_valid & word_last & ((start & ~word_credit) | (follow & dropping));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packing    <= 1'b0;
      dropping   <= 1'b0;
      first_line <= 1'b0;
      word_index <= 2'd0;
      packet_ep  <= 4'd0;
    end else if (!up) begin
      packing    <= 1'b0;
      dropping   <= 1'b0;
      first_line <= 1'b0;
      word_index <= 2'd0;
    end else begin
      if (start) begin
        packing   <= ~word_last;
        dropping  <= ~word_credit;
        packet_ep <= word_ep;
      end else if (follow & word_last) begin
        packing <= 1'b0;
      end

      if (accept) begin
        first_line <= start ? ~line_done : first_line & ~line_done;
        word_index <= line_done ? 2'd0 : index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~line_done) begin
      held[index] <= word_data;
    end
  end

  // LINE ASSEMBLY
  logic [127:0] line_data;
  logic [4:0]   line_bytes;
  logic [2:0]   last_bytes;
  logic [139:0] word_entry;
  logic [139:0] cut_entry;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (k < int'(index)) begin
        line_data[32*k +: 32] = held[k];
      end else if (k == int'(index)) begin
        line_data[32*k +: 32] = word_data;
      end else begin
        line_data[32*k +: 32] = '0;
      end
    end
    line_data[127:96] = (index == 2'd3) ? word_data : '0;
  end

  assign last_bytes = (word_bytes > 3'd4) ? 3'd4 : word_bytes;
  assign line_bytes = word_last ? {index, 2'b00} + {2'b00, last_bytes} : 5'd16;

  always_comb begin
    if (marker) begin
      word_entry = {1'b1, NO_CREDIT_BYTES, 1'b1, 1'b1, start ? word_ep : packet_ep, 128'd0};
    end else begin
      word_entry = {word_last & word_abort, line_bytes, word_last, start | first_line,
                    start ? word_ep : packet_ep, line_data};
    end
  end

  // The open packet that a first word cuts ends with an empty line with
  // abort, or with the drop marker if it took no credit.
  always_comb begin
    if (dropping) begin
      cut_entry = {1'b1, NO_CREDIT_BYTES, 1'b1, 1'b1, packet_ep, 128'd0};
    end else begin
      cut_entry = {1'b1, 5'd0, 1'b1, first_line, packet_ep, 128'd0};
    end
  end

  // DEFERRED LINE
  // A cut and a one-word packet that starts in its place both write a line
  // in the same cycle, so the short packet's line follows a cycle later. A
  // controller starts at most one packet every four cycles, so nothing else
  // is written then.
  logic        deferred_valid;
  logic        deferred_marker;
  logic [31:0] deferred_data;
  logic [3:0]  deferred_ep;
  logic [4:0]  deferred_bytes;
  logic        deferred_abort;
  logic        word_write;

  assign word_write = line_done | marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= up & cut & word_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cut) begin
      deferred_marker <= marker;
      deferred_data   <= word_data;
      deferred_ep     <= word_ep;
      deferred_bytes  <= line_bytes;
      deferred_abort  <= word_abort;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(up && deferred_valid && (cut || word_write)));
  end

  // LINE WRITE
  assign line_write = up & (cut | word_write | deferred_valid);
  assign busy       = accept | (packing & ~dropping) | deferred_valid;

  always_comb begin
    if (cut) begin
      line_entry = cut_entry;
    end else if (deferred_valid) begin
      if (deferred_marker) begin
        line_entry = {1'b1, NO_CREDIT_BYTES, 1'b1, 1'b1, deferred_ep, 128'd0};
      end else begin
        line_entry = {deferred_abort, deferred_bytes, 1'b1, 1'b1, deferred_ep, 96'd0, deferred_data};
      end
    end else begin
      line_entry = word_entry;
    end
  end

endmodule
