// Decision stage with the way compares, the valid and seen bits and the hit or free way.
module fac_lookup (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  // operation in the decision stage
  input  logic         packet,
  input  logic         sweep,
  input  logic [127:0] key,
  input  logic [5:0]   bucket_a,
  input  logic [5:0]   bucket_b,
  input  logic         admit,
  input  logic         sweep_sub,
  input  logic [1:0]   sweep_way,
  // key words sampled at the previous edge
  input  logic [255:0] word_a0,
  input  logic [255:0] word_a1,
  input  logic [255:0] word_b0,
  input  logic [255:0] word_b1,
  // pending buffer
  input  logic [7:0]   reserved,
  input  logic [7:0]   pending_hit,
  input  logic         pending_full,
  output logic         insert_ready,
  output logic         insert,
  output logic         insert_sub,
  output logic [1:0]   insert_way,
  output logic [127:0] selected_key,   // partner of the inserted way, or the swept key
  output logic         swept_inserted, // the operation ahead inserted the swept entry
  // result for the update stage
  output logic         update,
  output logic         fresh,
  output logic         push,
  output logic         entry_sub,
  output logic [5:0]   entry_bucket,
  output logic [1:0]   entry_way
);

  logic [127:0]     way_key [8];       // A0 to A3, then B0 to B3
  logic [31:0]      valid_bits [16];  // group {subtable, bucket[5:3]}, bit {bucket[2:0], way}
  logic [31:0]      seen_bits [16];
  logic [15:0]      valid_clk;
  logic [15:0]      seen_clk;
  logic [31:0]      valid_set;
  logic [31:0]      valid_clear;
  logic [31:0]      seen_set;
  logic [31:0]      seen_clear;

  logic             commit_valid_set;  // change of the previous operation, written one edge late
  logic             commit_valid_clear;
  logic             commit_seen_set;
  logic             commit_seen_clear;
  logic             commit_sub;
  logic [5:0]       commit_bucket;
  logic [1:0]       commit_way;
  logic [3:0]       commit_here_a;
  logic [3:0]       commit_here_b;
  logic [3:0]       stored_valid_a;
  logic [3:0]       stored_valid_b;
  logic [3:0]       stored_seen_a;
  logic [3:0]       stored_seen_b;

  logic [3:0]       valid_a;
  logic [3:0]       valid_b;
  logic [3:0]       seen_a;
  logic [3:0]       seen_b;
  logic [7:0]       valid_ways;
  logic [7:0]       key_match;
  logic [7:0]       hit_ways;
  logic [2:0]       hit_index;
  logic             any_hit;
  logic             hit;
  logic [2:0]       count_a;
  logic [2:0]       count_b;
  logic [3:0]       chosen_valid;
  logic             swept_valid;
  logic             swept_seen;
  logic             evict;
  logic             carry;
  logic [2:0]       key_select;

  // WAY KEYS
  assign way_key[0] = word_a0[127:0];
  assign way_key[1] = word_a0[255:128];
  assign way_key[2] = word_a1[127:0];
  assign way_key[3] = word_a1[255:128];
  assign way_key[4] = word_b0[127:0];
  assign way_key[5] = word_b0[255:128];
  assign way_key[6] = word_b1[127:0];
  assign way_key[7] = word_b1[255:128];

  // BUCKET BITS
  // The flops lag one operation behind, so the change of the operation ahead is applied
  // to the bits read here.
  assign stored_valid_a = valid_bits[{1'b0, bucket_a[5:3]}][{bucket_a[2:0], 2'b00} +: 4];
  assign stored_valid_b = valid_bits[{1'b1, bucket_b[5:3]}][{bucket_b[2:0], 2'b00} +: 4];
  assign stored_seen_a = seen_bits[{1'b0, bucket_a[5:3]}][{bucket_a[2:0], 2'b00} +: 4];
  assign stored_seen_b = seen_bits[{1'b1, bucket_b[5:3]}][{bucket_b[2:0], 2'b00} +: 4];

  for (genvar w = 0; w < 4; w++) begin : g_forward
    assign commit_here_a[w] = !commit_sub && commit_bucket == bucket_a && commit_way == 2'(w);
    assign commit_here_b[w] = commit_sub && commit_bucket == bucket_b && commit_way == 2'(w);
    assign valid_a[w] = (stored_valid_a[w] && !(commit_here_a[w] && commit_valid_clear)) || (commit_here_a[w] && commit_valid_set);
    assign valid_b[w] = (stored_valid_b[w] && !(commit_here_b[w] && commit_valid_clear)) || (commit_here_b[w] && commit_valid_set);
    assign seen_a[w] = (stored_seen_a[w] && !(commit_here_a[w] && commit_seen_clear)) || (commit_here_a[w] && commit_seen_set);
    assign seen_b[w] = (stored_seen_b[w] && !(commit_here_b[w] && commit_seen_clear)) || (commit_here_b[w] && commit_seen_set);
  end

  assign valid_ways = {valid_b, valid_a};

  // WAY COMPARES
  // A way whose key is still in the pending buffer holds a stale key in memory, so it
  // hits only through the pending match.
  for (genvar w = 0; w < 8; w++) begin : g_way
    assign key_match[w] = way_key[w] == key;
    assign hit_ways[w] = valid_ways[w] && (reserved[w] ? pending_hit[w] : key_match[w]);
  end

  assign any_hit = hit_ways != '0;
  assign hit = packet && any_hit;

  always_comb begin
    hit_index = '0;
    for (int w = 7; w >= 0; w--) begin
      if (hit_ways[w])
        hit_index = 3'(w);
    end
  end

  // FREE WAY
  // Subtable A wins a tie, and the lowest invalid way of the chosen bucket is taken.
  assign count_a = {2'b0, valid_a[0]} + {2'b0, valid_a[1]} + {2'b0, valid_a[2]} + {2'b0, valid_a[3]};
  assign count_b = {2'b0, valid_b[0]} + {2'b0, valid_b[1]} + {2'b0, valid_b[2]} + {2'b0, valid_b[3]};
  assign insert_sub = count_b < count_a;
  assign chosen_valid = insert_sub ? valid_b : valid_a;

  always_comb begin
    insert_way = '0;
    for (int w = 3; w >= 0; w--) begin
      if (!chosen_valid[w])
        insert_way = 2'(w);
    end
  end

  assign insert_ready = packet && admit && chosen_valid != 4'hf && !pending_full;
  assign insert = insert_ready && !any_hit;

  // SWEPT ENTRY
  assign swept_valid = sweep_sub ? valid_b[sweep_way] : valid_a[sweep_way];
  assign swept_seen = sweep_sub ? seen_b[sweep_way] : seen_a[sweep_way];
  assign evict = sweep && swept_valid && !swept_seen;
  assign carry = sweep && swept_valid && swept_seen;

  // SELECTED KEY
  assign key_select = sweep ? {sweep_sub, sweep_way} : {insert_sub, insert_way[1], !insert_way[0]};
  assign selected_key = way_key[key_select];

  // An insert decided just ahead of the sweep has not reached the key memory, so the update
  // stage takes the swept key from that insert instead.
  assign swept_inserted = sweep && commit_valid_set && (sweep_sub ? commit_here_b[sweep_way] : commit_here_a[sweep_way]);

  // RESULT
  assign update = hit || insert || (sweep && swept_valid);
  assign fresh = insert;
  assign push = sweep && swept_valid;

  always_comb begin
    if (sweep) begin
      entry_sub = sweep_sub;
      entry_way = sweep_way;
    end else if (any_hit) begin
      entry_sub = hit_index[2];
      entry_way = hit_index[1:0];
    end else begin
      entry_sub = insert_sub;
      entry_way = insert_way;
    end
  end

  assign entry_bucket = entry_sub ? bucket_b : bucket_a;

  // COMMIT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_valid_set <= 1'b0;
      commit_valid_clear <= 1'b0;
      commit_seen_set <= 1'b0;
      commit_seen_clear <= 1'b0;
    end else begin
      commit_valid_set <= insert;
      commit_valid_clear <= evict;
      commit_seen_set <= hit || insert;
      commit_seen_clear <= carry;
    end
  end

  always_ff @(posedge clk) begin
    commit_sub <= entry_sub;
    commit_bucket <= entry_bucket;
    commit_way <= entry_way;
  end

  // BIT CHANGES
  // Only the group of the committed entry is clocked, so one vector serves all groups.
  // Reset clears every bit through the same path, with all groups clocked.
  always_comb begin
    valid_set = '0;
    valid_clear = '0;
    seen_set = '0;
    seen_clear = '0;
    if (!reset_n) begin
      valid_clear = '1;
      seen_clear = '1;
    end else begin
      valid_set[{commit_bucket[2:0], commit_way}] = commit_valid_set;
      valid_clear[{commit_bucket[2:0], commit_way}] = commit_valid_clear;
      seen_set[{commit_bucket[2:0], commit_way}] = commit_seen_set;
      seen_clear[{commit_bucket[2:0], commit_way}] = commit_seen_clear;
    end
  end

  // VALID AND SEEN FLOPS
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic        targeted;
    logic [31:0] valid_q;
    logic [31:0] seen_q;

    assign targeted = {commit_sub, commit_bucket[5:3]} == 4'(g);

    fac_clock_gate u_valid_gate (
      .clk(clk),
      .enable(!reset_n || ((commit_valid_set || commit_valid_clear) && targeted)),
      .test_enable(scan_en),
      .gated_clk(valid_clk[g])
    );

    fac_clock_gate u_seen_gate (
      .clk(clk),
      .enable(!reset_n || ((commit_seen_set || commit_seen_clear) && targeted)),
      .test_enable(scan_en),
      .gated_clk(seen_clk[g])
    );

    always_ff @(posedge valid_clk[g]) begin
      valid_q <= (valid_q & ~valid_clear) | valid_set;
    end

    always_ff @(posedge seen_clk[g]) begin
      seen_q <= (seen_q & ~seen_clear) | seen_set;
    end

    assign valid_bits[g] = valid_q;
    assign seen_bits[g] = seen_q;
  end

endmodule
