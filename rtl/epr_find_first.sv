// Index of the lowest set bit, in two levels of sixteen.
module epr_find_first #(
  parameter int WIDTH = 256,
  parameter int INDEX_BITS = 8
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int GROUPS = (WIDTH + 15) / 16;

  logic [GROUPS*16-1:0] padded;
  logic [GROUPS-1:0]    group_any;
  logic [GROUPS-1:0][3:0] group_index;
  logic [INDEX_BITS-1:0] group_pick;

  assign padded = {{(GROUPS * 16 - WIDTH){1'b0}}, request};

  // LOW LEVEL
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |padded[group * 16 +: 16];
      group_index[group] = 4'd0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (padded[group * 16 + bit_index]) begin
          group_index[group] = 4'(bit_index);
        end
      end
    end
  end

  // HIGH LEVEL
  always_comb begin
    group_pick = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any[group]) begin
        group_pick = INDEX_BITS'(group);
      end
    end
  end

  assign found = |group_any;

  always_comb begin
    index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_pick == INDEX_BITS'(group)) begin
        index = INDEX_BITS'(group * 16) | INDEX_BITS'(group_index[group]);
      end
    end
  end

endmodule
