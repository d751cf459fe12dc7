// Rotating bank crossbar between the four stream ports and the four banks.
module epr_xbar (
  input  logic                  clk,
  input  logic                  rst_n,

  // WRITE PORTS (0 PHONE RX, 1 HEAD RX)
  input  logic [1:0]            write_valid,
  input  logic [1:0]            write_any,       // first line, takes the owned bank
  input  logic [1:0][1:0]       write_bank,
  input  logic [1:0][8:0]       write_row,
  input  logic [1:0][143:0]     write_data,
  output logic [1:0]            write_grant,
  output logic [1:0][1:0]       write_grant_bank,

  // READ PORTS (0 PHONE TX, 1 HEAD TX)
  input  logic [1:0]            read_valid,
  input  logic [1:0][1:0]       read_bank,
  input  logic [1:0][8:0]       read_row,
  output logic [1:0]            read_grant,
  output logic [1:0]            read_data_valid,
  output logic [1:0][143:0]     read_data,

  // BANKS
  output logic [3:0]            bank_men,
  output logic [3:0]            bank_wen,
  output logic [3:0]            bank_ren,
  output logic [3:0][8:0]       bank_addr,
  output logic [3:0][143:0]     bank_din,
  input  logic [3:0][143:0]     bank_dout
);

  logic [1:0]           slot;             // port k owns bank (k + slot) mod 4
  logic [3:0]           port_valid;
  logic [3:0][1:0]      port_bank;
  logic [3:0][8:0]      port_row;
  logic [3:0][3:0]      grant;            // [bank][port]
  logic [3:0]           port_grant;
  logic [3:0][1:0]      owner;

  logic [3:0]           men_q;
  logic [3:0]           wen_q;
  logic [3:0][8:0]      addr_q;
  logic [3:0][143:0]    din_q;

  // Read tags follow each bank read: stage 1 with the input register, stage
  // 2 while the macro reads, stage 3 while its output flops hold the line.
  logic [3:0]           tag_valid_1;
  logic [3:0]           tag_port_1;
  logic [3:0]           tag_valid_2;
  logic [3:0]           tag_port_2;
  logic [3:0]           tag_valid_3;
  logic [3:0]           tag_port_3;

  logic [1:0]           capture_valid;
  logic [1:0][143:0]    capture_data;

  // SLOT COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // REQUESTS
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      port_valid[port] = write_valid[port];
      port_bank[port] = write_any[port] ? (2'(port) + slot) : write_bank[port];
      port_row[port] = write_row[port];
      port_valid[port + 2] = read_valid[port];
      port_bank[port + 2] = read_bank[port];
      port_row[port + 2] = read_row[port];
    end
  end

  // ARBITRATION
  // The owner of a bank wins its slot. An idle owner's slot goes to the
  // lowest-numbered port that waits for that bank.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [3:0] wants;
      logic       taken;
      owner[bank] = 2'(bank) - slot;
      for (int port = 0; port < 4; port++) begin
        wants[port] = port_valid[port] & (port_bank[port] == 2'(bank));
      end
      grant[bank] = 4'b0000;
      taken = 1'b0;
      if (wants[owner[bank]]) begin
        grant[bank][owner[bank]] = 1'b1;
      end else begin
        for (int port = 0; port < 4; port++) begin
          if (wants[port] && !taken) begin
            grant[bank][port] = 1'b1;
            taken = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_grant[port] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        port_grant[port] = port_grant[port] | grant[bank][port];
      end
    end
  end

  assign write_grant = port_grant[1:0];
  assign read_grant = port_grant[3:2];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      write_grant_bank[port] = port_bank[port];
    end
  end

  // BANK INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 4'b0000;
      wen_q <= 4'b0000;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        men_q[bank] <= |grant[bank];
        wen_q[bank] <= grant[bank][0] | grant[bank][1];
      end
    end
  end

  // Address and data registers load only with a grant, so idle banks see
  // no toggling inputs.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (|grant[bank]) begin
        addr_q[bank] <= port_row[0];
        for (int port = 1; port < 4; port++) begin
          if (grant[bank][port]) begin
            addr_q[bank] <= port_row[port];
          end
        end
      end
      if (grant[bank][0] || grant[bank][1]) begin
        din_q[bank] <= grant[bank][1] ? write_data[1] : write_data[0];
      end
    end
  end

  assign bank_men = men_q;
  assign bank_wen = wen_q;
  assign bank_ren = men_q & ~wen_q;
  assign bank_addr = addr_q;
  assign bank_din = din_q;

  // READ TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_1 <= 4'b0000;
      tag_port_1 <= 4'b0000;
      tag_valid_2 <= 4'b0000;
      tag_port_2 <= 4'b0000;
      tag_valid_3 <= 4'b0000;
      tag_port_3 <= 4'b0000;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        tag_valid_1[bank] <= grant[bank][2] | grant[bank][3];
        tag_port_1[bank] <= grant[bank][3];
      end
      tag_valid_2 <= tag_valid_1;
      tag_port_2 <= tag_port_1;
      tag_valid_3 <= tag_valid_2;
      tag_port_3 <= tag_port_2;
    end
  end

  // READ CAPTURE
  // Each read port reads at most one bank a cycle, so at most one tag matches.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 2'b00;
    end else begin
      for (int port = 0; port < 2; port++) begin
        capture_valid[port] <= |(tag_valid_3 & (port == 0 ? ~tag_port_3 : tag_port_3));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (tag_valid_3[bank] && (tag_port_3[bank] == 1'(port))) begin
          capture_data[port] <= bank_dout[bank];
        end
      end
    end
  end

  assign read_data_valid = capture_valid;
  assign read_data = capture_data;

endmodule
