// March C- operation sequence, one operation per step.
module epr_march (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,       // load the first operation
  input  logic       advance,       // the current operation was issued
  input  logic [8:0] top_address,   // highest address of the group
  output logic       write,         // 1 write, 0 read
  output logic       value,         // data written or expected
  output logic [8:0] address,
  output logic       final_step     // last operation of the test
);

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  logic [2:0] element;
  logic       step;                 // second operation of a read-write pair

  logic descending;
  logic single;
  logic read_value;
  logic element_end;
  logic sweep_end;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign single = (element == 3'd0) || (element == 3'd5);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign sweep_end = descending ? (address == 9'd0) : (address == top_address);
  assign element_end = single || step;

  assign write = (element == 3'd0) || step;
  assign value = read_value ^ step;
  assign final_step = (element == 3'd5) && sweep_end;

  // SEQUENCE STATE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      element <= 3'd0;
      step <= 1'b0;
      address <= 9'd0;
    end else if (restart) begin
      element <= 3'd0;
      step <= 1'b0;
      address <= 9'd0;
    end else if (advance) begin
      step <= !element_end;

      if (element_end && sweep_end) begin
        element <= element + 3'd1;

        // elements 3 and 4 run downwards
        if ((element == 3'd2) || (element == 3'd3))
          address <= top_address;
        else
          address <= 9'd0;
      end else if (element_end) begin
        address <= descending ? address - 9'd1 : address + 9'd1;
      end
    end

endmodule
