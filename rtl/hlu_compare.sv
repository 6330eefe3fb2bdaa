module hlu_compare (
  input  logic [45:0]  key,
  input  logic [255:0] bucket,
  output logic         hit,
  output logic [1:0]   hit_slot,
  output logic [15:0]  result,
  output logic [3:0]   slot_free,
  output logic [3:0]   slot_error,
  output logic [2:0]   occupancy
);

  logic [3:0]  live;
  logic [3:0]  match;
  logic [3:0]  lowest_match;
  logic [15:0] slot_result [4];

  // slot checks
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      slot_error[n] = ^bucket[64*n +: 64];
      live[n] = bucket[64*n + 62] & ~slot_error[n];
      slot_free[n] = ~live[n];
      match[n] = live[n] & (bucket[64*n +: 46] == key);
      slot_result[n] = bucket[64*n + 46 +: 16];
    end
  end

  // lowest matching slot
  assign lowest_match[0] = match[0];
  assign lowest_match[1] = match[1] & ~match[0];
  assign lowest_match[2] = match[2] & ~match[1] & ~match[0];
  assign lowest_match[3] = match[3] & ~match[2] & ~match[1] & ~match[0];

  assign hit = |match;
  assign hit_slot[0] = lowest_match[1] | lowest_match[3];
  assign hit_slot[1] = lowest_match[2] | lowest_match[3];

  // one-hot select, so a miss gives zero
  always_comb begin
    result = '0;
    for (int n = 0; n < 4; n++) begin
      result = result | (slot_result[n] & {16{lowest_match[n]}});
    end
  end

  // occupied slot count
  always_comb begin
    occupancy = '0;
    for (int n = 0; n < 4; n++) begin
      occupancy = occupancy + {2'b00, live[n]};
    end
  end

endmodule
