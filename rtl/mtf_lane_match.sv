// Client way compare

module mtf_lane_match (
  input  logic [3:0][127:0] way_entry,
  input  logic [59:0]       key,
  output logic [3:0]        first
);

  logic [3:0] match;

  // compare every way with its valid bit
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      match[w] = way_entry[w][60] & (way_entry[w][59:0] == key);
    end
  end

  // keep the lowest hitting way
  assign first[0] = match[0];
  assign first[1] = match[1] & ~match[0];
  assign first[2] = match[2] & ~match[1] & ~match[0];
  assign first[3] = match[3] & ~match[2] & ~match[1] & ~match[0];

endmodule
