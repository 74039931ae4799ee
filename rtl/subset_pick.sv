// ==================================================================
// subset_pick.sv
// Lowest remaining state of one follow bank
// ==================================================================

module subset_pick #(
  parameter int GROUPS = 8
) (
  input  logic [8*GROUPS-1:0] remaining,
  output logic                found,
  output logic [5:0]          index,
  output logic [8*GROUPS-1:0] left
);

  // ----------------------------------------------------------------
  // Encoders
  // ----------------------------------------------------------------
  function automatic logic [7:0] lowest_bit(input logic [7:0] bits);
    logic [7:0] one_hot;
    logic       seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      one_hot[i] = bits[i] & ~seen;
      seen       = seen | bits[i];
    end
    return one_hot;
  endfunction

  function automatic logic [2:0] bit_index(input logic [7:0] one_hot);
    logic [2:0] position;
    position[0] = one_hot[1] | one_hot[3] | one_hot[5] | one_hot[7];
    position[1] = one_hot[2] | one_hot[3] | one_hot[6] | one_hot[7];
    position[2] = one_hot[4] | one_hot[5] | one_hot[6] | one_hot[7];
    return position;
  endfunction

  // ----------------------------------------------------------------
  // Two-level priority
  // ----------------------------------------------------------------
  logic [GROUPS-1:0] group_any;
  logic [7:0]        group_padded;
  logic [7:0]        group_first;
  logic [7:0]        member_first [GROUPS];
  logic [2:0]        member_index [GROUPS];
  logic [2:0]        selected_member;

  // lowest member of every group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]    = |remaining[8*g +: 8];
      member_first[g] = lowest_bit(remaining[8*g +: 8]);
      member_index[g] = bit_index(member_first[g]);
    end
  end

  // lowest non-empty group
  always_comb begin
    group_padded             = '0;
    group_padded[GROUPS-1:0] = group_any;
  end

  assign group_first = lowest_bit(group_padded);

  always_comb begin
    selected_member = '0;
    for (int g = 0; g < GROUPS; g++) begin
      selected_member = selected_member | ({3{group_first[g]}} & member_index[g]);
    end
  end

  assign found = |group_any;
  assign index = {bit_index(group_first), selected_member};

  // ----------------------------------------------------------------
  // Clear the picked state
  // ----------------------------------------------------------------
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      left[8*g +: 8] = remaining[8*g +: 8] & ~({8{group_first[g]}} & member_first[g]);
    end
  end

endmodule
