// Transmit side of the link adapter: unpacking of lines into words and the port registers.
module epr_link_tx (
  input  logic         clk,
  input  logic         rst_n,         // link reset
  input  logic         port_rst_n,    // port stage, survives a reset of one domain
  input  logic         up,            // crossing up, and low cuts the packet at the pin
  input  logic         line_valid,
  input  logic [139:0] line_entry,    // {abort, bytes, last, first, ep, data}
  output logic         line_pop,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [31:0]  tx_data,
  output logic [3:0]   tx_ep,
  output logic         tx_first,
  output logic         tx_last,
  output logic [2:0]   tx_bytes,
  output logic         tx_abort
);

  // HEAD LINE
  logic [127:0] line_data;
  logic [3:0]   line_ep;
  logic         line_last;
  logic         line_first;
  logic [4:0]   line_bytes;
  logic         line_abort;

  assign {line_abort, line_bytes, line_last, line_first, line_ep, line_data} = line_entry;

  // WORD SELECT
  logic [1:0]  word_index;
  logic [1:0]  final_index;
  logic        final_word;
  logic [31:0] word_data;
  logic        word_first;
  logic        word_last;
  logic [2:0]  word_bytes;
  logic [4:0]  bytes_left;

  // A zero-length packet is one word with no bytes. Any other last line ends
  // at its last used word. Non-last lines always fill all four words.
  always_comb begin
    if (!line_last || line_bytes > 5'd12) begin
      final_index = 2'd3;
    end else if (line_bytes > 5'd8) begin
      final_index = 2'd2;
    end else if (line_bytes > 5'd4) begin
      final_index = 2'd1;
    end else begin
      final_index = 2'd0;
    end
  end

  assign final_word = (word_index == final_index);
  assign word_data  = line_data[32*word_index +: 32];
  assign word_first = line_first & (word_index == 2'd0);
  assign word_last  = line_last & final_word;
  assign bytes_left = line_bytes - {1'b0, word_index, 2'b00};
  assign word_bytes = (!word_last || bytes_left > 5'd4) ? 3'd4 : bytes_left[2:0];

  // HANDSHAKE
  // The controller's view of the packet is kept in the port stage, which only
  // a reset of both domains clears. Once the crossing is down, a word on the
  // pin that was not taken is withdrawn, and a packet that the controller has
  // begun gets one ending word with last and abort before any other word.
  logic taken;
  logic port_free;
  logic stale;
  logic load;
  logic line_open;             // lines of a packet are passing, its last line not yet
  logic controller_open;       // the controller has taken words of a packet but not its last
  logic controller_open_next;
  logic ending;                // the pin owes or shows the ending word of a cut packet
  logic ending_next;

  // After a restart the core may still push the tail of a packet that the
  // reset cut. Such lines are popped and dropped until a packet's first line.
  assign stale                = ~line_first & ~line_open;
  assign taken                = tx_valid & tx_ready;
  assign port_free            = ~tx_valid | tx_ready;
  assign controller_open_next = taken ? ~tx_last : controller_open;
  assign ending_next          = (ending | ~up) & controller_open_next;
  assign load                 = up & port_free & line_valid & ~stale & ~ending_next;
  assign line_pop             = (load & final_word) | (up & line_valid & stale);

  // WORD POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 2'd0;
      line_open  <= 1'b0;
    end else if (!up) begin
      word_index <= 2'd0;
      line_open  <= 1'b0;
    end else if (load) begin
      word_index <= final_word ? 2'd0 : word_index + 2'd1;
      if (final_word) begin
        line_open <= ~line_last;
      end
    end
  end

  // PORT REGISTERS
  // tx_valid alone follows the link reset, so the pin is closed for as long
  // as link_rst_n is low. The ending word then follows the release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else if (ending_next | load) begin
      tx_valid <= 1'b1;
    end else if (port_free | ~up) begin
      tx_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      tx_data         <= '0;
      tx_ep           <= '0;
      tx_first        <= 1'b0;
      tx_last         <= 1'b0;
      tx_bytes        <= '0;
      tx_abort        <= 1'b0;
      controller_open <= 1'b0;
      ending          <= 1'b0;
    end else begin
      controller_open <= controller_open_next;
      ending          <= ending_next;
      if (ending_next) begin
        tx_data  <= '0;
        tx_first <= 1'b0;
        tx_last  <= 1'b1;
        tx_bytes <= '0;
        tx_abort <= 1'b1;
      end else if (load) begin
        tx_data  <= word_data;
        tx_ep    <= line_ep;
        tx_first <= word_first;
        tx_last  <= word_last;
        tx_bytes <= word_bytes;
        tx_abort <= word_last & line_abort;
      end
    end
  end

endmodule
