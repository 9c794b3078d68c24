// Pending-insert buffer of key words that wait for a slot without a packet.
module fac_pending #(
  parameter int PENDING_DEPTH = 12
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  // key of the next operation, compared one stage ahead
  input  logic [127:0] slot_key,
  // lookup in the decision stage
  input  logic [127:0] key,
  input  logic [5:0]   bucket_a,
  input  logic [5:0]   bucket_b,
  output logic [7:0]   reserved,       // way has a key waiting here
  output logic [7:0]   key_hit,        // and that key is the lookup key
  output logic         full,
  // insert from the decision stage
  input  logic         insert_ready,   // insert unless the lookup hits
  input  logic         insert,
  input  logic         insert_sub,
  input  logic [1:0]   insert_way,
  input  logic [127:0] partner_key,
  // key write in the issue stage
  input  logic         write_head,
  output logic         empty,
  output logic         head_sub,
  output logic         head_half,
  output logic [5:0]   head_bucket,
  output logic [255:0] head_word
);

  localparam int PW = $clog2(PENDING_DEPTH);
  localparam int CW = $clog2(PENDING_DEPTH + 1);
  localparam logic [PW-1:0] LAST = PW'(PENDING_DEPTH - 1);

  logic [PENDING_DEPTH-1:0]      used;
  logic [PENDING_DEPTH-1:0][1:0] waiting;        // halves of the word with a new key
  logic [PENDING_DEPTH-1:0]      entry_sub;
  logic [PENDING_DEPTH-1:0][5:0] entry_bucket;
  logic [PENDING_DEPTH-1:0]      entry_half;
  logic [127:0]                  entry_key [PENDING_DEPTH][2];
  logic [PW-1:0]                 head;
  logic [PW-1:0]                 tail;
  logic [CW-1:0]                 keys;

  logic [PENDING_DEPTH-1:0][3:0] word_match;     // lookup words A01, A23, B01, B23
  logic [PENDING_DEPTH-1:0][7:0] way_waiting;
  logic [PENDING_DEPTH-1:0][7:0] way_equal;
  logic [PENDING_DEPTH-1:0]      merge;
  logic [PENDING_DEPTH-1:0]      open;
  logic [PENDING_DEPTH-1:0][1:0] entry_clk;
  logic [PENDING_DEPTH-1:0][1:0] entry_load;
  logic [PENDING_DEPTH-1:0][1:0] key_equal;      // entry key equals the key in the decision stage
  logic                          slot_equal;
  logic                          merging;
  logic                          remove;
  logic                          head_merge;
  logic [1:0]                    head_waiting;
  logic [1:0]                    head_keys;
  logic [5:0]                    insert_bucket;
  logic [1:0]                    insert_word;
  logic                          insert_half;

  // MATCH
  for (genvar e = 0; e < PENDING_DEPTH; e++) begin : g_match
    assign word_match[e][0] = used[e] && !entry_sub[e] && entry_bucket[e] == bucket_a && !entry_half[e];
    assign word_match[e][1] = used[e] && !entry_sub[e] && entry_bucket[e] == bucket_a && entry_half[e];
    assign word_match[e][2] = used[e] && entry_sub[e] && entry_bucket[e] == bucket_b && !entry_half[e];
    assign word_match[e][3] = used[e] && entry_sub[e] && entry_bucket[e] == bucket_b && entry_half[e];

    for (genvar w = 0; w < 8; w++) begin : g_way
      assign way_waiting[e][w] = word_match[e][w / 2] && waiting[e][w % 2];
      assign way_equal[e][w] = way_waiting[e][w] && key_equal[e][w % 2];
    end
  end

  always_comb begin
    reserved = '0;
    key_hit = '0;
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      reserved = reserved | way_waiting[e];
      key_hit = key_hit | way_equal[e];
    end
  end

  assign full = keys >= CW'(PENDING_DEPTH);
  assign empty = used == '0;

  // KEY COMPARE
  // The 128-bit compares run in the issue stage against the entries as they will stand
  // after this edge, which keeps them off the path from the key memories. A half loaded
  // now takes the decision-stage key, or a partner key that never waits to be matched.
  assign slot_equal = slot_key == key;

  for (genvar e = 0; e < PENDING_DEPTH; e++) begin : g_compare
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic equal_next;

      assign equal_next = entry_load[e][h] ? insert_half == h && slot_equal : entry_key[e][h] == slot_key;

      always_ff @(posedge clk) begin
        key_equal[e][h] <= equal_next;
      end
    end
  end

  // INSERT
  // A key joins the entry of its word if there is one, so the word is never written
  // with a stale partner key.
  assign insert_bucket = insert_sub ? bucket_b : bucket_a;
  assign insert_word = {insert_sub, insert_way[1]};
  assign insert_half = insert_way[0];

  for (genvar e = 0; e < PENDING_DEPTH; e++) begin : g_insert
    assign merge[e] = word_match[e][insert_word];
    assign open[e] = tail == PW'(e) && !merging;
  end

  assign merging = merge != '0;

  // KEY WRITE
  // An entry that takes a key in the slot before its write stays, and is written again.
  always_comb begin
    head_merge = 1'b0;
    head_waiting = '0;
    head_sub = 1'b0;
    head_half = 1'b0;
    head_bucket = '0;
    head_word = '0;
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      if (head == PW'(e)) begin
        head_merge = merge[e];
        head_waiting = waiting[e];
        head_sub = entry_sub[e];
        head_half = entry_half[e];
        head_bucket = entry_bucket[e];
        head_word = {entry_key[e][1], entry_key[e][0]};
      end
    end
  end

  assign remove = write_head && !(insert && head_merge);
  assign head_keys = {1'b0, head_waiting[0]} + {1'b0, head_waiting[1]};

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= '0;
      waiting <= '0;
      head <= '0;
      tail <= '0;
      keys <= '0;
    end else begin
      for (int e = 0; e < PENDING_DEPTH; e++) begin
        if (remove && head == PW'(e))
          used[e] <= 1'b0;
        if (insert && open[e]) begin
          used[e] <= 1'b1;
          waiting[e] <= insert_half ? 2'b10 : 2'b01;
        end
        if (insert && merge[e])
          waiting[e][insert_half] <= 1'b1;
      end
      if (insert && !merging)
        tail <= tail == LAST ? '0 : tail + 1'b1;
      if (remove)
        head <= head == LAST ? '0 : head + 1'b1;
      keys <= keys + CW'(insert) - (remove ? CW'(head_keys) : '0);
    end
  end

  // ENTRY WORDS
  // The banks load on the early insert condition. If the lookup then hits, the key lands
  // in a free entry or in a half whose way is invalid, and nothing reads it as a key.
  for (genvar e = 0; e < PENDING_DEPTH; e++) begin : g_entry
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign entry_load[e][h] = insert_ready && ((merge[e] && insert_half == h) || open[e]);

      fac_clock_gate u_gate (
        .clk(clk),
        .enable(entry_load[e][h]),
        .test_enable(scan_en),
        .gated_clk(entry_clk[e][h])
      );

      logic [127:0] key_q;

      always_ff @(posedge entry_clk[e][h]) begin
        key_q <= insert_half == h ? key : partner_key;
      end

      assign entry_key[e][h] = key_q;
    end

    logic       sub_q;
    logic [5:0] bucket_q;
    logic       half_q;

    always_ff @(posedge entry_clk[e][0]) begin
      sub_q <= insert_sub;
      bucket_q <= insert_bucket;
      half_q <= insert_word[0];
    end

    assign entry_sub[e] = sub_q;
    assign entry_bucket[e] = bucket_q;
    assign entry_half[e] = half_q;
  end

endmodule
