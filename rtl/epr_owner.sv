// Hands each downstream port to one host through a disconnect handshake.
module epr_owner (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] claim_phone,
  input  logic [3:0] claim_head,
  input  logic [3:0] disc_ack,
  output logic [3:0] owner_head,
  output logic [3:0] settled,
  output logic [3:0] disc_req
);

  typedef enum logic [1:0] {
    SETTLED,
    DISCONNECT,
    RELEASE
  } state_t;

  state_t [3:0] state;
  logic [3:0]   claim_phone_q;
  logic [3:0]   claim_head_q;
  logic [3:0]   disc_ack_q;
  logic [3:0]   owner_q;
  logic [3:0]   settled_q;
  logic [3:0]   disc_req_q;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_phone_q <= 4'b0000;
      claim_head_q <= 4'b0000;
      disc_ack_q <= 4'b0000;
    end else begin
      claim_phone_q <= claim_phone;
      claim_head_q <= claim_head;
      disc_ack_q <= disc_ack;
    end
  end

  // HAND-OVER
  // A claim by both hosts in one cycle leaves the port with its owner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        state[port] <= SETTLED;
      end
      owner_q <= 4'b1111;
      settled_q <= 4'b1111;
      disc_req_q <= 4'b0000;
    end else begin
      for (int port = 0; port < 4; port++) begin
        case (state[port])
          SETTLED: begin
            if (owner_q[port] ? (claim_phone_q[port] && !claim_head_q[port])
                              : (claim_head_q[port] && !claim_phone_q[port])) begin
              state[port] <= DISCONNECT;
              settled_q[port] <= 1'b0;
              disc_req_q[port] <= 1'b1;
            end
          end
          DISCONNECT: begin
            if (disc_ack_q[port]) begin
              state[port] <= RELEASE;
              owner_q[port] <= !owner_q[port];
              disc_req_q[port] <= 1'b0;
            end
          end
          default: begin
            if (!disc_ack_q[port]) begin
              state[port] <= SETTLED;
              settled_q[port] <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  assign owner_head = owner_q;
  assign settled = settled_q;
  assign disc_req = disc_req_q;

endmodule
