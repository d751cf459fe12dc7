// Transmit side of the link adapter: unpacking of lines into words and the port registers.
module epr_link_tx (
  input  logic         clk,
  input  logic         rst_n,         // crossing reset, link domain
  input  logic         port_rst_n,    // port stage, survives a reset of one domain
  input  logic         live,          // crossing side out of reset, already in the port stage's domain
  input  logic         line_valid,
  input  logic [138:0] line_entry,    // {abort, bytes, last, ep, data}
  output logic         line_pop,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [31:0]  tx_data,
  output logic [3:0]   tx_ep,
  output logic         tx_last,
  output logic [2:0]   tx_bytes,
  output logic         tx_abort
);

  // HEAD LINE
  logic [127:0] line_data;
  logic [3:0]   line_ep;
  logic         line_last;
  logic [4:0]   line_bytes;
  logic         line_abort;

  assign {line_abort, line_bytes, line_last, line_ep, line_data} = line_entry;

  // WORD SELECT
  logic [1:0]  word_index;
  logic [1:0]  final_index;
  logic        final_word;
  logic [31:0] word_data;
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
  assign word_last  = line_last & final_word;
  assign bytes_left = line_bytes - {1'b0, word_index, 2'b00};
  assign word_bytes = (!word_last || bytes_left > 5'd4) ? 3'd4 : bytes_left[2:0];

  // HANDSHAKE
  logic port_free;
  logic load;
  logic packet_open;  // a word of a packet has been shown and its last word not yet
  logic cut;          // a reset cut the open packet while the pin was busy
  logic cut_pending;

  assign port_free   = ~tx_valid | tx_ready;
  assign cut_pending = cut | (~live & packet_open);
  assign load        = port_free & line_valid & live & ~cut_pending;
  assign line_pop  = load & final_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 2'd0;
    end else if (load) begin
      word_index <= final_word ? 2'd0 : word_index + 2'd1;
    end
  end

  // PORT REGISTERS
  // These run on the port reset, so a packet that a reset of either domain
  // cuts still ends at the pin. Once the word on the pin is taken, one more
  // word with last and abort closes the packet, ahead of any new line.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      tx_valid    <= 1'b0;
      tx_data     <= '0;
      tx_ep       <= '0;
      tx_last     <= 1'b0;
      tx_bytes    <= '0;
      tx_abort    <= 1'b0;
      packet_open <= 1'b0;
      cut         <= 1'b0;
    end else begin
      cut <= cut_pending & ~port_free;
      if (port_free) begin
        if (cut_pending) begin
          tx_valid    <= 1'b1;
          tx_data     <= '0;
          tx_last     <= 1'b1;
          tx_bytes    <= '0;
          tx_abort    <= 1'b1;
          packet_open <= 1'b0;
        end else if (load) begin
          tx_valid    <= 1'b1;
          tx_data     <= word_data;
          tx_ep       <= line_ep;
          tx_last     <= word_last;
          tx_bytes    <= word_bytes;
          tx_abort    <= word_last & line_abort;
          packet_open <= ~word_last;
        end else begin
          tx_valid <= 1'b0;
        end
      end
    end
  end

endmodule
