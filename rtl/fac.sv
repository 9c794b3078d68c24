// Flow-accounting cache: ingress, admission, broadcast, epoch timer, merge and eight slices.
module fac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [147:0] desc_data,
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [207:0] exp_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET
  logic sync_rst_n;
  logic center_rst_n;
  logic west_rst_n;
  logic east_rst_n;
  logic ready;

  fac_reset u_reset (
    .clk,
    .rst_n,
    .sync_rst_n,
    .center_rst_n,
    .west_rst_n,
    .east_rst_n,
    .ready
  );

  // PORT GATING
  // The pin closes both handshakes at once, because the logic behind them sees the reset
  // only after the synchronizer.
  logic merge_valid;

  assign desc_ready = ready & rst_n;
  assign exp_valid = merge_valid & rst_n;

  // INGRESS
  logic         slot;
  logic         packet;
  logic [15:0]  port_select;
  logic [13:0]  length;
  logic [127:0] key;
  logic         config_write;
  logic [7:0]   config_address;
  logic [63:0]  config_data;
  logic [8:0]   hash_a;
  logic [5:0]   hash_b;
  logic [7:0]   t2_valid;
  logic [127:0] t2_key;
  logic [13:0]  t2_length;
  logic [5:0]   t2_bucket_a;
  logic [5:0]   t2_bucket_b;

  fac_ingress u_ingress (
    .clk,
    .rst_n(sync_rst_n),
    .ready,
    .desc_valid,
    .desc_data,
    .slot,
    .packet,
    .port_select,
    .length,
    .key,
    .config_write,
    .config_address,
    .config_data,
    .hash_a,
    .hash_b,
    .slice_valid(t2_valid),
    .slice_key(t2_key),
    .slice_length(t2_length),
    .bucket_a(t2_bucket_a),
    .bucket_b(t2_bucket_b)
  );

  // CONFIGURATION
  logic [8:0][127:0] hash_a_matrix;
  logic [5:0][127:0] hash_b_matrix;
  logic [15:0][17:0] rate;
  logic [31:0]       period;
  logic              seed_load;
  logic [62:0]       seed;

  fac_config u_config (
    .clk,
    .rst_n(sync_rst_n),
    .scan_en,
    .write(config_write),
    .address(config_address),
    .data(config_data),
    .hash_a(hash_a_matrix),
    .hash_b(hash_b_matrix),
    .rate,
    .period,
    .seed_load,
    .seed
  );

  // HASHES
  fac_hash #(.BITS(9)) u_hash_a (
    .clk,
    .key,
    .matrix(hash_a_matrix),
    .hash(hash_a)
  );

  fac_hash #(.BITS(6)) u_hash_b (
    .clk,
    .key,
    .matrix(hash_b_matrix),
    .hash(hash_b)
  );

  // ADMISSION
  logic t2_admit;

  fac_admit u_admit (
    .clk,
    .rst_n(sync_rst_n),
    .packet,
    .port_select,
    .length,
    .rate,
    .seed_load,
    .seed,
    .admit(t2_admit)
  );

  // EPOCH TIMER
  logic [7:0] sweep_done;
  logic       t2_tick;
  logic [3:0] t2_epoch;

  fac_epoch u_epoch (
    .clk,
    .rst_n(sync_rst_n),
    .slot,
    .period,
    .sweep_done,
    .tick(t2_tick),
    .tick_epoch(t2_epoch)
  );

  // BROADCAST CENTER
  logic [7:0]   t3_valid;
  logic [127:0] t3_key;
  logic [13:0]  t3_length;
  logic [5:0]   t3_bucket_a;
  logic [5:0]   t3_bucket_b;
  logic         t3_admit;
  logic         t3_tick;
  logic [3:0]   t3_epoch;

  fac_bcast #(.SLICES(8)) u_bcast_center (
    .clk,
    .rst_n(center_rst_n),
    .in_valid(t2_valid),
    .in_key(t2_key),
    .in_length(t2_length),
    .in_bucket_a(t2_bucket_a),
    .in_bucket_b(t2_bucket_b),
    .in_admit(t2_admit),
    .in_tick(t2_tick),
    .in_epoch(t2_epoch),
    .out_valid(t3_valid),
    .out_key(t3_key),
    .out_length(t3_length),
    .out_bucket_a(t3_bucket_a),
    .out_bucket_b(t3_bucket_b),
    .out_admit(t3_admit),
    .out_tick(t3_tick),
    .out_epoch(t3_epoch)
  );

  // BROADCAST TO THE WEST HALF
  logic [3:0]   west_valid;
  logic [127:0] west_key;
  logic [13:0]  west_length;
  logic [5:0]   west_bucket_a;
  logic [5:0]   west_bucket_b;
  logic         west_admit;
  logic         west_tick;
  logic [3:0]   west_epoch;

  fac_bcast #(.SLICES(4)) u_bcast_west (
    .clk,
    .rst_n(west_rst_n),
    .in_valid(t3_valid[3:0]),
    .in_key(t3_key),
    .in_length(t3_length),
    .in_bucket_a(t3_bucket_a),
    .in_bucket_b(t3_bucket_b),
    .in_admit(t3_admit),
    .in_tick(t3_tick),
    .in_epoch(t3_epoch),
    .out_valid(west_valid),
    .out_key(west_key),
    .out_length(west_length),
    .out_bucket_a(west_bucket_a),
    .out_bucket_b(west_bucket_b),
    .out_admit(west_admit),
    .out_tick(west_tick),
    .out_epoch(west_epoch)
  );

  // BROADCAST TO THE EAST HALF
  logic [3:0]   east_valid;
  logic [127:0] east_key;
  logic [13:0]  east_length;
  logic [5:0]   east_bucket_a;
  logic [5:0]   east_bucket_b;
  logic         east_admit;
  logic         east_tick;
  logic [3:0]   east_epoch;

  fac_bcast #(.SLICES(4)) u_bcast_east (
    .clk,
    .rst_n(east_rst_n),
    .in_valid(t3_valid[7:4]),
    .in_key(t3_key),
    .in_length(t3_length),
    .in_bucket_a(t3_bucket_a),
    .in_bucket_b(t3_bucket_b),
    .in_admit(t3_admit),
    .in_tick(t3_tick),
    .in_epoch(t3_epoch),
    .out_valid(east_valid),
    .out_key(east_key),
    .out_length(east_length),
    .out_bucket_a(east_bucket_a),
    .out_bucket_b(east_bucket_b),
    .out_admit(east_admit),
    .out_tick(east_tick),
    .out_epoch(east_epoch)
  );

  // MERGE TREE
  logic [7:0]        export_valid;
  logic [7:0][204:0] export_data;
  logic [7:0]        export_ready;

  fac_merge u_merge (
    .clk,
    .center_rst_n,
    .west_rst_n,
    .east_rst_n,
    .scan_en,
    .slice_valid(export_valid),
    .slice_data(export_data),
    .slice_ready(export_ready),
    .out_valid(merge_valid),
    .out_ready(exp_ready),
    .out_data(exp_data)
  );

  // SLICE SCAN INPUTS
  // Layout puts a segment of top flops between each scan input pin and its slice. Holding the
  // slice's scan input low outside shift keeps the slice's functional inputs the same before
  // and after that insertion.
  logic [15:0] slice_scan_in;

  assign slice_scan_in = scan_in & {16{scan_en}};

  // SLICES
  // Scan chain i enters slice i/2 as its chain i%2, and layout adds the top segment ahead of it.
  fac_slice u_slice0 (
    .clk,
    .rst_n(west_rst_n),
    .bc_valid(west_valid[0]),
    .bc_key(west_key),
    .bc_len(west_length),
    .bc_bucket_a(west_bucket_a),
    .bc_bucket_b(west_bucket_b),
    .bc_admit(west_admit),
    .bc_tick(west_tick),
    .bc_epoch(west_epoch),
    .ex_valid(export_valid[0]),
    .ex_ready(export_ready[0]),
    .ex_data(export_data[0]),
    .ex_sweep_done(sweep_done[0]),
    .scan_en,
    .scan_in(slice_scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  fac_slice u_slice1 (
    .clk,
    .rst_n(west_rst_n),
    .bc_valid(west_valid[1]),
    .bc_key(west_key),
    .bc_len(west_length),
    .bc_bucket_a(west_bucket_a),
    .bc_bucket_b(west_bucket_b),
    .bc_admit(west_admit),
    .bc_tick(west_tick),
    .bc_epoch(west_epoch),
    .ex_valid(export_valid[1]),
    .ex_ready(export_ready[1]),
    .ex_data(export_data[1]),
    .ex_sweep_done(sweep_done[1]),
    .scan_en,
    .scan_in(slice_scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  fac_slice u_slice2 (
    .clk,
    .rst_n(west_rst_n),
    .bc_valid(west_valid[2]),
    .bc_key(west_key),
    .bc_len(west_length),
    .bc_bucket_a(west_bucket_a),
    .bc_bucket_b(west_bucket_b),
    .bc_admit(west_admit),
    .bc_tick(west_tick),
    .bc_epoch(west_epoch),
    .ex_valid(export_valid[2]),
    .ex_ready(export_ready[2]),
    .ex_data(export_data[2]),
    .ex_sweep_done(sweep_done[2]),
    .scan_en,
    .scan_in(slice_scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  fac_slice u_slice3 (
    .clk,
    .rst_n(west_rst_n),
    .bc_valid(west_valid[3]),
    .bc_key(west_key),
    .bc_len(west_length),
    .bc_bucket_a(west_bucket_a),
    .bc_bucket_b(west_bucket_b),
    .bc_admit(west_admit),
    .bc_tick(west_tick),
    .bc_epoch(west_epoch),
    .ex_valid(export_valid[3]),
    .ex_ready(export_ready[3]),
    .ex_data(export_data[3]),
    .ex_sweep_done(sweep_done[3]),
    .scan_en,
    .scan_in(slice_scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  fac_slice u_slice4 (
    .clk,
    .rst_n(east_rst_n),
    .bc_valid(east_valid[0]),
    .bc_key(east_key),
    .bc_len(east_length),
    .bc_bucket_a(east_bucket_a),
    .bc_bucket_b(east_bucket_b),
    .bc_admit(east_admit),
    .bc_tick(east_tick),
    .bc_epoch(east_epoch),
    .ex_valid(export_valid[4]),
    .ex_ready(export_ready[4]),
    .ex_data(export_data[4]),
    .ex_sweep_done(sweep_done[4]),
    .scan_en,
    .scan_in(slice_scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  fac_slice u_slice5 (
    .clk,
    .rst_n(east_rst_n),
    .bc_valid(east_valid[1]),
    .bc_key(east_key),
    .bc_len(east_length),
    .bc_bucket_a(east_bucket_a),
    .bc_bucket_b(east_bucket_b),
    .bc_admit(east_admit),
    .bc_tick(east_tick),
    .bc_epoch(east_epoch),
    .ex_valid(export_valid[5]),
    .ex_ready(export_ready[5]),
    .ex_data(export_data[5]),
    .ex_sweep_done(sweep_done[5]),
    .scan_en,
    .scan_in(slice_scan_in[11:10]),
    .scan_out(scan_out[11:10])
  );

  fac_slice u_slice6 (
    .clk,
    .rst_n(east_rst_n),
    .bc_valid(east_valid[2]),
    .bc_key(east_key),
    .bc_len(east_length),
    .bc_bucket_a(east_bucket_a),
    .bc_bucket_b(east_bucket_b),
    .bc_admit(east_admit),
    .bc_tick(east_tick),
    .bc_epoch(east_epoch),
    .ex_valid(export_valid[6]),
    .ex_ready(export_ready[6]),
    .ex_data(export_data[6]),
    .ex_sweep_done(sweep_done[6]),
    .scan_en,
    .scan_in(slice_scan_in[13:12]),
    .scan_out(scan_out[13:12])
  );

  fac_slice u_slice7 (
    .clk,
    .rst_n(east_rst_n),
    .bc_valid(east_valid[3]),
    .bc_key(east_key),
    .bc_len(east_length),
    .bc_bucket_a(east_bucket_a),
    .bc_bucket_b(east_bucket_b),
    .bc_admit(east_admit),
    .bc_tick(east_tick),
    .bc_epoch(east_epoch),
    .ex_valid(export_valid[7]),
    .ex_ready(export_ready[7]),
    .ex_data(export_data[7]),
    .ex_sweep_done(sweep_done[7]),
    .scan_en,
    .scan_in(slice_scan_in[15:14]),
    .scan_out(scan_out[15:14])
  );

endmodule
