// Index of the lowest set bit, found in two levels of groups.
module rre_req_first #(
  parameter int WIDTH = 64,
  parameter int GROUP = 8
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int GROUPS   = WIDTH / GROUP;
  localparam int GROUP_W  = $clog2(GROUP);
  localparam int GROUPS_W = $clog2(GROUPS);

  logic [GROUPS-1:0]   group_any;
  logic [GROUPS_W-1:0] group_index;
  logic [GROUP-1:0]    group_bits;
  logic [GROUP_W-1:0]  bit_index;

  // GROUP SUMMARY
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |bits[g*GROUP +: GROUP];
  end

  always_comb begin
    group_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g])
        group_index = GROUPS_W'(g);
    end
  end

  // BIT INSIDE THE GROUP
  assign group_bits = bits[group_index*GROUP +: GROUP];

  always_comb begin
    bit_index = '0;
    for (int i = GROUP - 1; i >= 0; i--) begin
      if (group_bits[i])
        bit_index = GROUP_W'(i);
    end
  end

  assign found = |group_any;
  assign index = {group_index, bit_index};

endmodule
