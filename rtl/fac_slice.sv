// Slice partition holding 512 flow entries with their lookup, counters, sweep and export queue.
module fac_slice #(
  parameter int PENDING_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bc_valid,
  input  logic [127:0] bc_key,
  input  logic [13:0]  bc_len,
  input  logic [5:0]   bc_bucket_a,
  input  logic [5:0]   bc_bucket_b,
  input  logic         bc_admit,
  input  logic         bc_tick,
  input  logic [3:0]   bc_epoch,
  output logic         ex_valid,
  input  logic         ex_ready,
  output logic [204:0] ex_data,
  output logic         ex_sweep_done,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out
);

  logic         reset_n;

  logic         s0_valid;
  logic         s0_tick;
  logic [127:0] s0_key;
  logic [13:0]  s0_len;
  logic [5:0]   s0_bucket_a;
  logic [5:0]   s0_bucket_b;
  logic         s0_admit;
  logic [3:0]   s0_epoch;

  logic         issue_packet;
  logic         issue_key_write;
  logic         issue_sweep;
  logic [3:0]   key_enable;
  logic [3:0]   key_write;
  logic [3:0][5:0]   key_address;
  logic [3:0][255:0] key_read;

  logic         s1_packet;
  logic         s1_sweep;
  logic [127:0] s1_key;
  logic [13:0]  s1_len;
  logic [5:0]   s1_bucket_a;
  logic [5:0]   s1_bucket_b;
  logic         s1_admit;
  logic         s1_sweep_sub;
  logic [1:0]   s1_sweep_way;

  logic [7:0]   reserved;
  logic [7:0]   pending_hit;
  logic         pending_full;
  logic         pending_empty;
  logic         head_sub;
  logic         head_half;
  logic [5:0]   head_bucket;
  logic [255:0] head_word;
  logic         insert_ready;
  logic         insert;
  logic         insert_sub;
  logic [1:0]   insert_way;
  logic [127:0] selected_key;
  logic         swept_inserted;

  logic         update;
  logic         fresh;
  logic         push;
  logic         entry_sub;
  logic [5:0]   entry_bucket;
  logic [1:0]   entry_way;

  logic [7:0][63:0] count_read;
  logic [7:0]   count_write;
  logic [5:0]   count_address;
  logic [63:0]  count_data;

  logic         sweep_ready;
  logic         sweep_sub;
  logic [5:0]   sweep_bucket;
  logic [1:0]   sweep_way;
  logic [3:0]   sweep_epoch;
  logic         sweep_s2;
  logic         sweep_s3;
  logic [2:0]   in_flight;
  logic [2:0]   queue_count;
  logic         record_push;
  logic [204:0] record;

  // RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // S0 SLOT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
      s0_tick <= 1'b0;
    end else begin
      s0_valid <= bc_valid;
      s0_tick <= bc_tick;
    end
  end

  always_ff @(posedge clk) begin
    s0_key <= bc_key;
    s0_len <= bc_len;
    s0_bucket_a <= bc_bucket_a;
    s0_bucket_b <= bc_bucket_b;
    s0_admit <= bc_admit;
    s0_epoch <= bc_epoch;
  end

  // ISSUE
  // A slot without a packet writes the oldest pending word, else sweeps. An insert decided
  // in this slot is not yet in the buffer, so the lookup forwards it to the sweep.
  assign issue_packet = s0_valid;
  assign issue_key_write = !s0_valid && !pending_empty;
  assign issue_sweep = !s0_valid && pending_empty && sweep_ready;

  // KEY MEMORY PORTS
  // Memories a0, a1, b0 and b1 by {subtable, half}
  for (genvar m = 0; m < 4; m++) begin : g_key_port
    logic here_write;
    logic here_sweep;
    logic [5:0] packet_bucket;

    assign here_write = issue_key_write && {head_sub, head_half} == 2'(m);
    assign here_sweep = issue_sweep && {sweep_sub, sweep_way[1]} == 2'(m);
    assign packet_bucket = m < 2 ? s0_bucket_a : s0_bucket_b;
    assign key_enable[m] = issue_packet || here_write || here_sweep;
    assign key_write[m] = here_write;
    assign key_address[m] = issue_packet ? packet_bucket : issue_key_write ? head_bucket : sweep_bucket;
  end

  fac_key_ram u_key_a0 (
    .clk(clk),
    .enable(key_enable[0]),
    .write(key_write[0]),
    .address(key_address[0]),
    .write_data(head_word),
    .read_data(key_read[0])
  );

  fac_key_ram u_key_a1 (
    .clk(clk),
    .enable(key_enable[1]),
    .write(key_write[1]),
    .address(key_address[1]),
    .write_data(head_word),
    .read_data(key_read[1])
  );

  fac_key_ram u_key_b0 (
    .clk(clk),
    .enable(key_enable[2]),
    .write(key_write[2]),
    .address(key_address[2]),
    .write_data(head_word),
    .read_data(key_read[2])
  );

  fac_key_ram u_key_b1 (
    .clk(clk),
    .enable(key_enable[3]),
    .write(key_write[3]),
    .address(key_address[3]),
    .write_data(head_word),
    .read_data(key_read[3])
  );

  // S1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_packet <= 1'b0;
      s1_sweep <= 1'b0;
    end else begin
      s1_packet <= issue_packet;
      s1_sweep <= issue_sweep;
    end
  end

  always_ff @(posedge clk) begin
    s1_key <= s0_key;
    s1_len <= s0_len;
    s1_admit <= s0_admit;
    s1_bucket_a <= issue_sweep ? sweep_bucket : s0_bucket_a;
    s1_bucket_b <= issue_sweep ? sweep_bucket : s0_bucket_b;
    s1_sweep_sub <= sweep_sub;
    s1_sweep_way <= sweep_way;
  end

  // S2 DECISION
  fac_lookup u_lookup (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .packet(s1_packet),
    .sweep(s1_sweep),
    .key(s1_key),
    .bucket_a(s1_bucket_a),
    .bucket_b(s1_bucket_b),
    .admit(s1_admit),
    .sweep_sub(s1_sweep_sub),
    .sweep_way(s1_sweep_way),
    .word_a0(key_read[0]),
    .word_a1(key_read[1]),
    .word_b0(key_read[2]),
    .word_b1(key_read[3]),
    .reserved(reserved),
    .pending_hit(pending_hit),
    .pending_full(pending_full),
    .insert_ready(insert_ready),
    .insert(insert),
    .insert_sub(insert_sub),
    .insert_way(insert_way),
    .selected_key(selected_key),
    .swept_inserted(swept_inserted),
    .update(update),
    .fresh(fresh),
    .push(push),
    .entry_sub(entry_sub),
    .entry_bucket(entry_bucket),
    .entry_way(entry_way)
  );

  fac_pending #(
    .PENDING_DEPTH(PENDING_DEPTH)
  ) u_pending (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .slot_key(s0_key),
    .key(s1_key),
    .bucket_a(s1_bucket_a),
    .bucket_b(s1_bucket_b),
    .reserved(reserved),
    .key_hit(pending_hit),
    .full(pending_full),
    .insert_ready(insert_ready),
    .insert(insert),
    .insert_sub(insert_sub),
    .insert_way(insert_way),
    .partner_key(selected_key),
    .write_head(issue_key_write),
    .empty(pending_empty),
    .head_sub(head_sub),
    .head_half(head_half),
    .head_bucket(head_bucket),
    .head_word(head_word)
  );

  // COUNTER MEMORIES
  // Memories a0 to b3 by {subtable, way}. All eight read at the decision edge of a packet or sweep.
  fac_count_ram u_count_a0 (
    .clk(clk),
    .read_enable(s1_packet || s1_sweep),
    .read_address(s1_bucket_a),
    .read_data(count_read[0]),
    .write_enable(count_write[0]),
    .write_address(count_address),
    .write_data(count_data)
  );

  fac_count_ram u_count_a1 (
    .clk(clk),
    .read_enable(s1_packet || s1_sweep),
    .read_address(s1_bucket_a),
    .read_data(count_read[1]),
    .write_enable(count_write[1]),
    .write_address(count_address),
    .write_data(count_data)
  );

  fac_count_ram u_count_a2 (
    .clk(clk),
    .read_enable(s1_packet || s1_sweep),
    .read_address(s1_bucket_a),
    .read_data(count_read[2]),
    .write_enable(count_write[2]),
    .write_address(count_address),
    .write_data(count_data)
  );

  fac_count_ram u_count_a3 (
    .clk(clk),
    .read_enable(s1_packet || s1_sweep),
    .read_address(s1_bucket_a),
    .read_data(count_read[3]),
    .write_enable(count_write[3]),
    .write_address(count_address),
    .write_data(count_data)
  );

  fac_count_ram u_count_b0 (
    .clk(clk),
    .read_enable(s1_packet || s1_sweep),
    .read_address(s1_bucket_b),
    .read_data(count_read[4]),
    .write_enable(count_write[4]),
    .write_address(count_address),
    .write_data(count_data)
  );

  fac_count_ram u_count_b1 (
    .clk(clk),
    .read_enable(s1_packet || s1_sweep),
    .read_address(s1_bucket_b),
    .read_data(count_read[5]),
    .write_enable(count_write[5]),
    .write_address(count_address),
    .write_data(count_data)
  );

  fac_count_ram u_count_b2 (
    .clk(clk),
    .read_enable(s1_packet || s1_sweep),
    .read_address(s1_bucket_b),
    .read_data(count_read[6]),
    .write_enable(count_write[6]),
    .write_address(count_address),
    .write_data(count_data)
  );

  fac_count_ram u_count_b3 (
    .clk(clk),
    .read_enable(s1_packet || s1_sweep),
    .read_address(s1_bucket_b),
    .read_data(count_read[7]),
    .write_enable(count_write[7]),
    .write_address(count_address),
    .write_data(count_data)
  );

  // S3 AND S4 UPDATE
  fac_update u_update (
    .clk(clk),
    .reset_n(reset_n),
    .update(update),
    .fresh(fresh),
    .push(push),
    .sweep(s1_sweep),
    .entry_sub(entry_sub),
    .entry_bucket(entry_bucket),
    .entry_way(entry_way),
    .len(s1_len),
    .key(selected_key),
    .packet_key(s1_key),
    .swept_inserted(swept_inserted),
    .epoch(sweep_epoch),
    .read_data(count_read),
    .write_enable(count_write),
    .write_address(count_address),
    .write_data(count_data),
    .sweep_s2(sweep_s2),
    .sweep_s3(sweep_s3),
    .record_push(record_push),
    .record(record)
  );

  // SWEEP
  assign in_flight = {2'b0, s1_sweep} + {2'b0, sweep_s2} + {2'b0, sweep_s3};

  fac_sweep u_sweep (
    .clk(clk),
    .reset_n(reset_n),
    .tick_in(bc_tick),
    .tick(s0_tick),
    .tick_epoch(s0_epoch),
    .issue(issue_sweep),
    .queue_count(queue_count),
    .in_flight(in_flight),
    .ready(sweep_ready),
    .index_sub(sweep_sub),
    .index_bucket(sweep_bucket),
    .index_way(sweep_way),
    .epoch(sweep_epoch),
    .done(ex_sweep_done)
  );

  // EXPORT
  fac_export u_export (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(record_push),
    .record(record),
    .ex_ready(ex_ready),
    .ex_valid(ex_valid),
    .ex_data(ex_data),
    .count(queue_count)
  );

  // SCAN
  // The chains are stitched in layout.
  assign scan_out = '0;

endmodule
