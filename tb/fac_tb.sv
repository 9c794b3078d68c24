// Self-checking testbench of fac against the reference model.

module fac_tb;

  import fac_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP AND LIMITS
  localparam logic [7:0] ADDR_HASH_A = 8'h00;
  localparam logic [7:0] ADDR_HASH_B = 8'h20;
  localparam logic [7:0] ADDR_RATE   = 8'h40;
  localparam logic [7:0] ADDR_PERIOD = 8'h50;
  localparam logic [7:0] ADDR_SEED   = 8'h51;
  localparam int DEPTH = 12;                    // PENDING_DEPTH of every slice
  localparam int RESET_EDGES = 16;              // shortest reset allowed
  localparam int WAKE_EDGES = 8;                // release to the first accept
  localparam int MAX_ERRORS = 20;
  localparam logic [3:0] PORT_OPEN = 4'd0;      // RATE all ones, admits every length of 65 or more
  localparam logic [3:0] PORT_SHUT = 4'd15;     // RATE 0 from the first slot, admits nothing

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_STALL} ready_mode_t;
  typedef enum int {PHASE_START, PHASE_RESET, PHASE_WAKE, PHASE_RUN} phase_t;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [147:0] desc_data;
  logic         exp_valid;
  logic         exp_ready;
  logic [207:0] exp_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  fac dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .exp_valid  (exp_valid),
    .exp_ready  (exp_ready),
    .exp_data   (exp_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCK
  real period_ns;
  real high_ns;

  initial begin
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // RUN STATE
  fac_model model;
  string test_name;
  int unsigned seed;
  phase_t phase;
  longint slot;                     // next top slot since the last reset
  longint edges;
  longint edge_limit;
  int errors;
  int wake_edges;
  int resets;
  int random_starts;                // reset tests that began from a random state
  bit accepted;                     // a descriptor was taken at the last edge

  // exp_ready pattern
  ready_mode_t ready_mode;
  int ready_percent;
  int stall_left;
  bit stall_high;

  // record hold
  bit hold_check;
  logic [207:0] held_data;

  // epoch timer as seen through the model
  int epoch_now;
  longint last_tick_slot;
  bit ticked;
  int ticks;
  longint period_now;

  // totals since the last reset
  longint descriptors_accepted;
  longint packets_sent;
  longint bytes_sent;
  longint packets_taken;
  longint bytes_taken;
  longint records_taken;
  longint last_packet_slot;
  int epoch_records [16];
  bit exported [bit [15:0]];
  int last_record_epoch;
  int epoch_wraps;
  bit hash_stable;                  // no matrix write since the reset
  logic [207:0] taken [$];          // records taken since the last reset
  logic [127:0] watched_key;
  longint watched_slot;             // slot of the last record of the watched key
  int watched_records;

  // sweeps right behind a packet of their own entry, counted from the model
  typedef enum int {NO_PACKET, HIT, INSERT, DECLINE} outcome_t;
  int insert_forwards;              // insert of the slot before
  int unseen_forwards;              // hit of the slot before on an entry not yet seen in the epoch
  int hit_forwards;                 // any hit of the slot before
  int insert_forwards_b;            // the first two in subtable B
  int unseen_forwards_b;
  int sweep_before [8];
  bit sweeping_before [8];
  int packet_slice;                 // slice of the packet in this slice slot, or -1
  int packet_entry;
  bit packet_seen;
  logic [127:0] packet_key;
  logic [5:0] packet_bucket_a;
  logic [5:0] packet_bucket_b;
  outcome_t previous_outcome [8];
  int previous_entry [8];
  bit previous_seen [8];

  // key search
  bit basis_stale;
  logic [14:0] unit_hash [128];
  bit used_a [8][64];
  bit used_b [8][64];
  bit [127:0] pool [$];

  // MESSAGES
  function automatic string record_text(logic [207:0] record);
    return $sformatf("epoch %0d slice %0d sub %0d bucket %0d way %0d packets %0d bytes %0d key %h",
                     record[207:204], record[203:201], record[200], record[199:194], record[193:192],
                     record[191:165], record[164:128], record[127:0]);
  endfunction

  function automatic void stop_run();
    $display("checks failed: %0d errors", errors);
    $display("BENCH FAIL");
    $error("fac_tb: %s failed", test_name);
    $finish;
  endfunction

  function automatic void error(string message);
    errors++;
    $display("ERROR %s slot %0d: %s", test_name, slot, message);
    if (errors >= MAX_ERRORS)
      stop_run();
  endfunction

  // A directed sequence that misses its own case is a broken test.
  function automatic void check_case(bit reached, string name);
    if (reached)
      $display("covered: %s", name);
    else
      error($sformatf("case not reached: %s", name));
  endfunction

  // STIMULUS VALUES
  function automatic logic [127:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [13:0] random_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 5)
      return 14'($urandom_range(1, 64));
    if (pick < 92)
      return 14'($urandom_range(64, 1518));
    return 14'($urandom_range(1519, 16383));
  endfunction

  // Lengths of 65 or more saturate the threshold at a full RATE, so every draw admits them.
  function automatic logic [13:0] open_length();
    return 14'($urandom_range(65, 1518));
  endfunction

  function automatic logic [3:0] random_port();
    return 4'($urandom_range(0, 14));
  endfunction

  function automatic desc_t noise();
    return desc_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
  endfunction

  function automatic desc_t packet(logic [3:0] port, logic [13:0] length, logic [127:0] key);
    return {2'd0, port, length, key};
  endfunction

  // Fields that a configuration write ignores carry noise.
  function automatic desc_t config_write(logic [7:0] address, logic [63:0] data);
    desc_t descriptor;
    descriptor = noise();
    descriptor[147:146] = 2'd1;
    descriptor[71:64] = address;
    descriptor[63:0] = data;
    return descriptor;
  endfunction

  function automatic desc_t reserved();
    desc_t descriptor;
    descriptor = noise();
    descriptor[147:146] = 2'($urandom_range(2, 3));
    return descriptor;
  endfunction

  // KEY SEARCH
  // The hashes are linear, so a key is steered to a slice and buckets by
  // adding unit keys, with elimination over the bits that are constrained.
  // Under the reset matrices a key bit feeds hash A bit i mod 9 and hash B
  // bit i mod 6, so each residue mod 3 ties the two hashes by one parity and
  // a slice and bucket A leave only 8 of the 64 buckets B.
  function automatic logic [14:0] hash_of(logic [127:0] key);
    return {model.bucket_b_of(key), model.slice_of(key), model.bucket_a_of(key)};
  endfunction

  function automatic bit steer(int slice, int bucket_a, int bucket_b, output logic [127:0] key);
    logic [14:0] target;
    logic [14:0] mask;
    logic [14:0] vector;
    logic [14:0] difference;
    logic [127:0] unit;
    bit used [15];
    logic [14:0] basis_vector [15];
    logic [127:0] basis_key [15];

    if (basis_stale) begin
      for (int i = 0; i < 128; i++)
        unit_hash[i] = hash_of(128'd1 << i);
      basis_stale = 1'b0;
    end
    target = '0;
    mask = '0;
    if (slice >= 0) begin
      target[8:6] = 3'(slice);
      mask[8:6] = '1;
    end
    if (bucket_a >= 0) begin
      target[5:0] = 6'(bucket_a);
      mask[5:0] = '1;
    end
    if (bucket_b >= 0) begin
      target[14:9] = 6'(bucket_b);
      mask[14:9] = '1;
    end

    // basis over the constrained bits
    for (int p = 0; p < 15; p++)
      used[p] = 1'b0;
    for (int i = 0; i < 128; i++) begin
      vector = unit_hash[i] & mask;
      unit = 128'd1 << i;
      for (int p = 14; p >= 0; p--) begin
        if (vector[p]) begin
          if (!used[p]) begin
            used[p] = 1'b1;
            basis_vector[p] = vector;
            basis_key[p] = unit;
            break;
          end
          vector ^= basis_vector[p];
          unit ^= basis_key[p];
        end
      end
    end

    key = random_key();
    difference = (hash_of(key) ^ target) & mask;
    for (int p = 14; p >= 0; p--) begin
      if (difference[p]) begin
        if (!used[p])
          return 1'b0;
        difference ^= basis_vector[p];
        key ^= basis_key[p];
      end
    end
    return 1'b1;
  endfunction

  // Negative arguments leave that part of the hash free.
  function automatic logic [127:0] key_for(int slice, int bucket_a, int bucket_b);
    logic [127:0] key;
    if (!steer(slice, bucket_a, bucket_b, key))
      error($sformatf("no key reaches slice %0d buckets %0d %0d", slice, bucket_a, bucket_b));
    return key;
  endfunction

  function automatic bit reachable(int slice, int bucket_a, int bucket_b);
    logic [127:0] key;
    return steer(slice, bucket_a, bucket_b, key);
  endfunction

  function automatic int fresh_a(int slice);
    return fresh_a_for(slice, -1);
  endfunction

  function automatic int fresh_a_for(int slice, int bucket_b);
    int bucket;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      bucket = $urandom_range(0, 63);
      if (!used_a[slice][bucket] && reachable(slice, bucket, bucket_b)) begin
        used_a[slice][bucket] = 1'b1;
        return bucket;
      end
    end
    error("no unused bucket left in subtable A");
    return bucket;
  endfunction

  // An empty bucket B, for flows that must take subtable B.
  function automatic int spare_b_for(int slice, int bucket_a);
    int bucket;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      bucket = $urandom_range(0, 63);
      if (!used_b[slice][bucket] && reachable(slice, bucket_a, bucket)) begin
        used_b[slice][bucket] = 1'b1;
        return bucket;
      end
    end
    error("no empty bucket left in subtable B");
    return bucket;
  endfunction

  // A new flow into an empty bucket A takes its way 0, whatever bucket B holds.
  function automatic logic [127:0] fresh_key(int slice);
    return key_for(slice, fresh_a(slice), -1);
  endfunction

  function automatic logic [127:0] key_elsewhere(int slice);
    int other;
    other = (slice + $urandom_range(1, 7)) % 8;
    return fresh_key(other);
  endfunction

  function automatic int valid_total();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++)
      total += model.valid_entries(s);
    return total;
  endfunction

  // RESET OF THE BENCH STATE
  function automatic void clear_totals();
    slot = 0;
    hold_check = 1'b0;
    epoch_now = 0;
    last_tick_slot = 0;
    ticked = 1'b0;
    period_now = 0;
    descriptors_accepted = 0;
    packets_sent = 0;
    bytes_sent = 0;
    packets_taken = 0;
    bytes_taken = 0;
    records_taken = 0;
    last_packet_slot = -1;
    foreach (epoch_records[e])
      epoch_records[e] = 0;
    exported.delete();
    last_record_epoch = -1;
    hash_stable = 1'b1;
    taken.delete();
    watched_key = '0;
    watched_slot = 0;
    watched_records = 0;
    for (int s = 0; s < 8; s++) begin
      previous_outcome[s] = NO_PACKET;
      previous_entry[s] = -1;
      previous_seen[s] = 1'b0;
    end
    basis_stale = 1'b1;
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 64; b++) begin
        used_a[s][b] = 1'b0;
        used_b[s][b] = 1'b0;
      end
    end
  endfunction

  // SCOREBOARD
  function automatic void take_record(logic [207:0] record);
    logic [3:0] epoch;
    logic [127:0] key;
    logic [5:0] bucket;
    epoch = record[207:204];
    key = record[127:0];
    records_taken++;
    packets_taken += longint'(record[191:165]);
    bytes_taken += longint'(record[164:128]);
    epoch_records[epoch]++;
    if (exported.exists(record[207:192]))
      error($sformatf("entry exported twice in one epoch: %s", record_text(record)));
    exported[record[207:192]] = 1'b1;
    taken.push_back(record);
    if (key == watched_key) begin
      watched_slot = slot;
      watched_records++;
    end
    if (last_record_epoch == 15 && epoch == 4'd0)
      epoch_wraps++;
    last_record_epoch = int'(epoch);
    if (hash_stable) begin
      bucket = record[200] ? model.bucket_b_of(key) : model.bucket_a_of(key);
      if (model.slice_of(key) != record[203:201] || bucket != record[199:194])
        error($sformatf("record is not where its key hashes: %s", record_text(record)));
    end
  endfunction

  function automatic void note_descriptor(logic [147:0] descriptor);
    descriptors_accepted++;
    case (descriptor[147:146])
      2'd0: begin
        packets_sent++;
        bytes_sent += longint'(descriptor[141:128]);
        last_packet_slot = slot;
      end
      2'd1: begin
        if (descriptor[71:64] < 8'h30) begin
          hash_stable = 1'b0;
          basis_stale = 1'b1;
        end
        if (descriptor[71:64] == ADDR_PERIOD)
          period_now = longint'(descriptor[31:0]);
      end
      default: ;
    endcase
  endfunction

  // FORWARDING CASES
  // The slice slot of this edge is read from the model before and after its clock: the sweep
  // position of every slice, and the entry of the packet before and after its lookup.
  function automatic int entry_of(int s, logic [127:0] key, logic [5:0] bucket_a, logic [5:0] bucket_b);
    int entry;
    for (int sub = 0; sub < 2; sub++) begin
      for (int way = 0; way < 4; way++) begin
        entry = 256 * sub + 4 * int'(sub == 0 ? bucket_a : bucket_b) + way;
        if (model.entry_valid[s][entry] && model.entry_key[s][entry] == key)
          return entry;
      end
    end
    return -1;
  endfunction

  function automatic void watch_before();
    int index;
    index = int'((model.slot_number() + 3) % 8);
    packet_slice = model.pipe_packet[index] ? int'(model.pipe_slice[index]) : -1;
    packet_entry = -1;
    packet_seen = 1'b0;
    if (packet_slice >= 0) begin
      packet_key = model.pipe_key[index];
      packet_bucket_a = model.pipe_bucket_a[index];
      packet_bucket_b = model.pipe_bucket_b[index];
      packet_entry = entry_of(packet_slice, packet_key, packet_bucket_a, packet_bucket_b);
      packet_seen = packet_entry >= 0 && model.entry_seen[packet_slice][packet_entry];
    end
    for (int s = 0; s < 8; s++) begin
      sweep_before[s] = model.sweep_index[s];
      sweeping_before[s] = model.sweeping[s];
    end
  endfunction

  function automatic void watch_after();
    bit swept;
    int entry;
    for (int s = 0; s < 8; s++) begin
      swept = sweeping_before[s] && (!model.sweeping[s] || model.sweep_index[s] != sweep_before[s]);
      if (swept && previous_entry[s] == sweep_before[s]) begin
        insert_forwards += int'(previous_outcome[s] == INSERT);
        hit_forwards += int'(previous_outcome[s] == HIT);
        unseen_forwards += int'(previous_outcome[s] == HIT && !previous_seen[s]);
        insert_forwards_b += int'(previous_entry[s] >= 256 && previous_outcome[s] == INSERT);
        unseen_forwards_b += int'(previous_entry[s] >= 256 && previous_outcome[s] == HIT && !previous_seen[s]);
      end
      previous_outcome[s] = NO_PACKET;
      previous_entry[s] = -1;
      previous_seen[s] = 1'b0;
    end
    if (packet_slice >= 0) begin
      entry = packet_entry;
      if (entry >= 0)
        previous_outcome[packet_slice] = HIT;
      else begin
        entry = entry_of(packet_slice, packet_key, packet_bucket_a, packet_bucket_b);
        previous_outcome[packet_slice] = entry >= 0 ? INSERT : DECLINE;
      end
      previous_entry[packet_slice] = entry;
      previous_seen[packet_slice] = packet_seen;
    end
  endfunction

  // The model's ticks are held to the timer rule as an independent check.
  function automatic void note_tick(longint period_before);
    longint gap;
    if (model.epoch_number() == epoch_now)
      return;
    gap = slot - last_tick_slot;
    if (gap < 16 || gap < period_before)
      error($sformatf("tick %0d slots after the last one with PERIOD %0d", gap, period_before));
    for (int location = 0; location < 4096; location++)
      exported.delete({4'(epoch_now), 12'(location)});
    epoch_records[epoch_now] = 0;
    epoch_now = model.epoch_number();
    last_tick_slot = slot;
    ticked = 1'b1;
    ticks++;
  endfunction

  function automatic void run_edge();
    bit model_valid;
    logic [207:0] model_data;
    longint period_before;

    if (desc_ready !== 1'b1)
      error($sformatf("desc_ready is %b outside reset", desc_ready));

    // outputs of this cycle
    model_valid = model.exp_valid();
    model_data = model.exp_data();
    if (exp_valid !== model_valid)
      error($sformatf("exp_valid is %b, model %b (%s)", exp_valid, model_valid, record_text(model_data)));
    else if (model_valid && exp_data !== model_data) begin
      error($sformatf("exp_data mismatch\n  dut   %s\n  model %s", record_text(exp_data), record_text(model_data)));
    end

    if (hold_check && (exp_valid !== 1'b1 || exp_data !== held_data))
      error("export record not held until taken");
    hold_check = exp_valid === 1'b1 && exp_ready === 1'b0;
    held_data = exp_data;

    // transfers at this edge
    accepted = desc_valid === 1'b1;
    if (accepted)
      note_descriptor(desc_data);
    if (exp_valid === 1'b1 && exp_ready === 1'b1)
      take_record(exp_data);

    period_before = period_now;
    watch_before();
    model.clock(accepted, desc_data, exp_ready === 1'b1);
    watch_after();
    note_tick(period_before);
    slot++;
  endfunction

  // MONITOR
  always @(posedge clk) begin
    edges++;
    if (edges > edge_limit) begin
      error($sformatf("watchdog: %0d edges", edges));
      stop_run();
    end
    case (phase)
      PHASE_RESET: begin
        accepted = 1'b0;
        if (desc_ready !== 1'b0)
          error($sformatf("desc_ready is %b in reset", desc_ready));
        if (exp_valid !== 1'b0)
          error($sformatf("exp_valid is %b in reset", exp_valid));
      end
      PHASE_WAKE: begin
        accepted = 1'b0;
        wake_edges++;
        if (desc_ready === 1'b1) begin
          if (wake_edges > WAKE_EDGES)
            error($sformatf("desc_ready rose %0d edges after the release", wake_edges));
          phase = PHASE_RUN;
          $display("reset %0d: desc_ready high %0d edges after the release", resets, wake_edges);
          run_edge();
        end
        else begin
          if (desc_ready !== 1'b0)
            error($sformatf("desc_ready is %b after the release", desc_ready));
          if (exp_valid !== 1'b0)
            error($sformatf("exp_valid is %b before desc_ready rose", exp_valid));
          if (wake_edges == WAKE_EDGES + 8) begin
            error("desc_ready never rose after the release");
            stop_run();
          end
        end
      end
      PHASE_RUN:
        run_edge();
      default:
        accepted = 1'b0;
    endcase
  end

  // DRIVERS
  // Inputs change at the falling edge, half a cycle from the sampling edge.
  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH:
        return 1'b1;
      READY_LOW:
        return 1'b0;
      READY_RANDOM:
        return $urandom_range(0, 99) < ready_percent;
      default: begin
        if (stall_left == 0) begin
          stall_high = !stall_high;
          stall_left = stall_high ? $urandom_range(20, 400) : $urandom_range(50, 1500);
        end
        stall_left--;
        return stall_high;
      end
    endcase
  endfunction

  task automatic cycle();
    @(negedge clk);
    exp_ready = next_ready();
  endtask

  task automatic idle(int count);
    desc_valid = 1'b0;
    repeat (count) begin
      desc_data = noise();
      cycle();
    end
  endtask

  // The descriptor is held until it is taken.
  task automatic send(desc_t descriptor);
    desc_valid = 1'b1;
    desc_data = descriptor;
    cycle();
    while (!accepted)
      cycle();
    desc_valid = 1'b0;
  endtask

  task automatic send_packet(logic [3:0] port, logic [13:0] length, logic [127:0] key);
    send(packet(port, length, key));
  endtask

  task automatic send_config(logic [7:0] address, logic [63:0] data);
    send(config_write(address, data));
  endtask

  // Reset of exactly the shortest length, with a descriptor presented
  // throughout so that it is taken at the first edge with desc_ready high.
  task automatic do_reset(bit present, desc_t descriptor, bit shifted);
    if (shifted)
      #(0.4 * period_ns * $urandom_range(0, 100) / 100.0);
    rst_n = 1'b0;
    phase = PHASE_RESET;
    resets++;
    model.reset();
    clear_totals();
    desc_valid = present;
    desc_data = descriptor;
    repeat (RESET_EDGES)
      cycle();
    rst_n = 1'b1;
    wake_edges = 0;
    phase = PHASE_WAKE;
    while (phase != PHASE_RUN)
      cycle();
    if (present && !accepted)
      error("descriptor presented through the reset was not taken at slot 0");
    desc_valid = 1'b0;
  endtask

  task automatic traffic(int count, int load);
    repeat (count) begin
      if ($urandom_range(0, 99) < load)
        send_packet(random_port(), random_length(), pool[$urandom_range(0, pool.size() - 1)]);
      else
        idle(1);
    end
  endtask

  // EPOCH CONTROL
  function automatic bit sweeps_done();
    if (ticked && slot <= last_tick_slot + 5)
      return 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (model.sweep_busy(s))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_sweeps(int limit);
    int waited;
    waited = 0;
    while (!sweeps_done()) begin
      idle(1);
      waited++;
      if (waited > limit) begin
        error("timeout waiting for the sweeps");
        stop_run();
      end
    end
  endtask

  // The next descriptor sent goes in the slot of the tick.
  task automatic tick_prepare();
    if (period_now != 0)
      send_config(ADDR_PERIOD, 64'd0);
    wait_sweeps(40000);
    while (slot + 1 - last_tick_slot < 16)
      idle(1);
    send_config(ADDR_PERIOD, 64'd1);
  endtask

  task automatic expect_tick(longint tick_slot);
    if (last_tick_slot != tick_slot)
      error($sformatf("tick expected with slot %0d, last tick at %0d", tick_slot, last_tick_slot));
  endtask

  task automatic force_tick();
    longint tick_slot;
    tick_prepare();
    tick_slot = slot;
    send_config(ADDR_PERIOD, 64'd0);
    expect_tick(tick_slot);
  endtask

  task automatic wait_quiet(int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 24) begin
      idle(1);
      waited++;
      if (sweeps_done() && !model.exp_valid() && exp_ready === 1'b1)
        quiet++;
      else
        quiet = 0;
      if (waited > limit) begin
        error("timeout waiting for the export path to empty");
        stop_run();
      end
    end
  endtask

  // Every count leaves through a sweep that starts after the last packet.
  task automatic drain();
    ready_mode = READY_HIGH;
    if (period_now != 0)
      send_config(ADDR_PERIOD, 64'd0);
    idle(8);
    if (packets_sent != 0 && (!ticked || last_packet_slot > last_tick_slot))
      force_tick();
    wait_quiet(60000);
    if (model.packets_in_table() != 0 || model.bytes_in_table() != 0)
      error($sformatf("%0d packets and %0d bytes left after the drain",
                      model.packets_in_table(), model.bytes_in_table()));
  endtask

  task automatic check_conservation();
    if (packets_sent != model.packets_accepted() || bytes_sent != model.bytes_accepted())
      error($sformatf("bench sent %0d packets %0d bytes, model accepted %0d %0d",
                      packets_sent, bytes_sent, model.packets_accepted(), model.bytes_accepted()));
    if (packets_sent != model.packets_declined() + packets_taken + model.packets_in_table())
      error($sformatf("packets not conserved: sent %0d declined %0d exported %0d in table %0d",
                      packets_sent, model.packets_declined(), packets_taken, model.packets_in_table()));
    if (bytes_sent != model.bytes_declined() + bytes_taken + model.bytes_in_table())
      error($sformatf("bytes not conserved: sent %0d declined %0d exported %0d in table %0d",
                      bytes_sent, model.bytes_declined(), bytes_taken, model.bytes_in_table()));
    if (packets_taken != model.packets_exported() || bytes_taken != model.bytes_exported())
      error("exported totals differ from the model's");
    $display("since the last reset: %0d packets sent, %0d declined, %0d exported in %0d records",
             packets_sent, model.packets_declined(), packets_taken, records_taken);
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    logic [127:0] heavy [16];
    longint first_slot;
    longint count_before;
    longint window;
    real mpps;
    int pick;

    ready_mode = READY_RANDOM;
    ready_percent = 92;
    for (int i = 0; i < 3000; i++)
      pool.push_back(random_key());
    foreach (heavy[i])
      heavy[i] = random_key();
    send_config(ADDR_RATE + 8'd12, 64'h1_0000);
    send_config(ADDR_RATE + 8'd13, 64'h0_0400);
    send_config(ADDR_PERIOD, 64'd2000);

    first_slot = slot;
    count_before = descriptors_accepted;
    for (int i = 0; i < 12000; i++) begin
      pick = $urandom_range(0, 999);
      if (pick < 2)
        send_config(ADDR_RATE + 8'($urandom_range(10, 13)), 64'($urandom_range(0, 18'h3FFFF)));
      else if (pick < 4)
        send(reserved());
      else if (pick < 300)
        send_packet(random_port(), random_length(), heavy[$urandom_range(0, 15)]);
      else
        send_packet(random_port(), random_length(), pool[$urandom_range(0, pool.size() - 1)]);
    end
    window = slot - first_slot;
    mpps = real'(descriptors_accepted - count_before) * 1000.0 / (real'(window) * period_ns);
    $display("workload: %0d descriptors in %0d cycles, %0d ticks, %0d valid entries",
             descriptors_accepted - count_before, window, ticks, valid_total());
    $display("FIGURE ingress_mpps %0d", int'(mpps));
    check_case(ticks >= 3, "ticks under the sustained workload");
    if (mpps < 1190.0)
      error($sformatf("ingress rate %f Mpps below 1190", mpps));
  endtask

  // TEST: HEAVY FLOW AND PENDING BUFFER
  task automatic test_heavy();
    int s;
    int bucket;
    int spare;
    logic [127:0] heavy;
    logic [127:0] flow [DEPTH + 2];
    longint declined;

    ready_mode = READY_HIGH;
    s = $urandom_range(0, 7);
    heavy = fresh_key(s);
    send_packet(PORT_OPEN, 14'd1500, heavy);
    idle(6);

    // one update per cycle
    repeat (400)
      send_packet(random_port(), random_length(), heavy);

    // Flow DEPTH would merge into the word of flow 0, whose way 1 is free,
    // because flow 1 leaves one entry in the bucket B that they share.
    bucket = fresh_a(s);
    spare = spare_b_for(s, bucket);
    flow[0] = key_for(s, bucket, -1);
    flow[1] = key_for(s, bucket, spare);
    for (int i = 2; i < DEPTH; i++)
      flow[i] = fresh_key(s);
    flow[DEPTH] = key_for(s, bucket, spare);
    flow[DEPTH + 1] = fresh_key(s);

    // new flows beside the heavy flow
    for (int i = 0; i < DEPTH; i++) begin
      send_packet(PORT_OPEN, open_length(), flow[i]);
      repeat (1 + i % 2)
        send_packet(random_port(), random_length(), heavy);
    end
    repeat (6)
      send_packet(random_port(), random_length(), heavy);
    check_case(model.pending_keys(s) == DEPTH, "pending buffer full under a heavy flow");
    declined = model.packets_declined();
    send_packet(PORT_OPEN, open_length(), flow[DEPTH]);
    send_packet(random_port(), random_length(), heavy);
    send_packet(PORT_OPEN, open_length(), flow[DEPTH + 1]);
    repeat (6)
      send_packet(random_port(), random_length(), heavy);
    check_case(model.packets_declined() == declined + 2, "inserts declined with the buffer full, one of them into a pending word");
    repeat (200)
      send_packet(random_port(), random_length(), heavy);

    // slots without a packet for the slice
    repeat (24)
      send_packet(random_port(), random_length(), key_elsewhere(s));
    check_case(model.pending_keys(s) == 0, "pending keys written in idle slots");

    // every flow again beside the heavy flow
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < DEPTH + 2; i++) begin
        send_packet(PORT_OPEN, open_length(), flow[i]);
        send_packet(random_port(), random_length(), heavy);
      end
    end
    idle(20);
    repeat (300)
      send_packet(random_port(), 14'd16383, heavy);
    for (int i = 0; i < DEPTH + 2; i++)
      send_packet(PORT_SHUT, open_length(), flow[i]);
  endtask

  // TEST: COUNTER BYPASS AND SWEEP DISTANCES
  task automatic test_bypass();
    logic [127:0] first [8];          // index 0 of each slice
    logic [127:0] second [8];         // index 4
    logic [127:0] third [8];          // index 8
    logic [127:0] flow;
    longint tick_slot;

    ready_mode = READY_HIGH;
    for (int s = 0; s < 8; s++) begin
      used_a[s][0] = 1'b1;
      used_a[s][1] = 1'b1;
      used_a[s][2] = 1'b1;
      first[s] = key_for(s, 0, -1);
      second[s] = key_for(s, 1, -1);
      third[s] = key_for(s, 2, -1);
    end
    for (int s = 0; s < 8; s++) begin
      send_packet(PORT_OPEN, open_length(), first[s]);
      send_packet(PORT_OPEN, open_length(), second[s]);
      send_packet(PORT_OPEN, open_length(), third[s]);
    end
    idle(12);

    // one entry at distance 1, 2 and 3
    for (int s = 0; s < 8; s++) begin
      repeat (3)
        send_packet(random_port(), random_length(), first[s]);
      send_packet(random_port(), random_length(), first[s]);
      send_packet(random_port(), random_length(), second[s]);
      send_packet(random_port(), random_length(), first[s]);
      send_packet(random_port(), 14'd16383, first[s]);
      send_packet(random_port(), 14'd16383, second[s]);
      send_packet(random_port(), 14'd16383, third[s]);
      send_packet(random_port(), 14'd16383, first[s]);
      idle(3);
    end

    // distance 2 with no slot of the slice between
    for (int round = 0; round < 20; round++) begin
      for (int s = 0; s < 8; s += 2) begin
        send_packet(random_port(), random_length(), first[s]);
        send_packet(random_port(), random_length(), first[s + 1]);
      end
    end

    // two and three entries taking turns in one slice
    for (int round = 0; round < 30; round++) begin
      send_packet(random_port(), random_length(), first[2]);
      send_packet(random_port(), random_length(), second[2]);
    end
    for (int round = 0; round < 30; round++) begin
      send_packet(random_port(), random_length(), first[3]);
      send_packet(random_port(), random_length(), second[3]);
      send_packet(random_port(), random_length(), third[3]);
    end
    for (int round = 0; round < 60; round++)
      send_packet(random_port(), random_length(), first[4]);
    idle(8);

    // Every first entry is seen, and its sweep operation is the first of
    // the slice, so its slot follows from the packets around the tick.
    for (int s = 0; s < 8; s++)
      send_packet(random_port(), random_length(), first[s]);
    tick_prepare();
    tick_slot = slot;
    send_packet(random_port(), random_length(), first[0]);   // tick slot, sweep 1 later
    send_packet(random_port(), random_length(), first[1]);   // sweep 1 later
    send_packet(random_port(), random_length(), first[2]);   // sweep 1 earlier
    send_packet(random_port(), random_length(), first[3]);   // sweep 2 earlier
    send_packet(random_port(), random_length(), first[4]);   // sweep 3 earlier
    send_config(ADDR_PERIOD, 64'd0);
    expect_tick(tick_slot);

    for (int s = 0; s < 8; s++)
      send_packet(random_port(), random_length(), first[s]);
    tick_prepare();
    tick_slot = slot;
    send_packet(random_port(), random_length(), first[6]);   // tick slot
    send_packet(random_port(), random_length(), first[5]);   // sweep 2 later
    send_packet(random_port(), random_length(), second[5]);
    send_packet(random_port(), random_length(), first[6]);   // sweep 2 earlier
    send_packet(random_port(), random_length(), first[7]);   // sweep 3 earlier
    send_packet(random_port(), random_length(), first[7]);
    send_config(ADDR_PERIOD, 64'd0);
    expect_tick(tick_slot);

    // Slices 0 to 3 see no packet in this epoch, so their first entries
    // are evicted by the first sweep operation.
    for (int s = 4; s < 8; s++)
      send_packet(random_port(), random_length(), first[s]);
    tick_prepare();
    tick_slot = slot;
    send_packet(random_port(), random_length(), first[4]);   // tick slot
    send_packet(random_port(), random_length(), first[5]);   // sweep 1 later
    send_packet(PORT_OPEN, open_length(), first[0]);         // eviction 1 earlier, inserts again
    send_packet(PORT_OPEN, open_length(), first[1]);         // eviction 2 earlier
    send_packet(PORT_OPEN, open_length(), first[2]);         // eviction 3 earlier
    send_packet(PORT_SHUT, open_length(), first[3]);         // declined
    send_config(ADDR_PERIOD, 64'd0);
    expect_tick(tick_slot);
    send_packet(PORT_SHUT, open_length(), first[0]);
    send_packet(PORT_OPEN, open_length(), first[3]);
    idle(8);

    // Slices 5 to 7 were seen only before the last tick.
    tick_prepare();
    tick_slot = slot;
    idle(2);
    flow = first[5];
    send_packet(PORT_OPEN, open_length(), flow);             // eviction 1 earlier
    send_packet(PORT_OPEN, open_length(), first[6]);         // eviction 2 earlier
    send_packet(PORT_SHUT, open_length(), flow);             // hits the insert in flight
    send_packet(PORT_OPEN, open_length(), first[7]);         // eviction 4 earlier
    send_config(ADDR_PERIOD, 64'd0);
    expect_tick(tick_slot);
    idle(8);
  endtask

  // TEST: INSERTS IN FLIGHT, PENDING WORDS AND RESERVED WAYS
  task automatic test_insert();
    logic [127:0] flow;
    logic [127:0] heavy;
    logic [127:0] keys [DEPTH + 2];
    logic [127:0] filler [12];
    logic [127:0] evicted;
    logic [127:0] newcomer;
    int spare [DEPTH / 2 + 1];
    int bucket;
    int bucket_b;
    longint declined;

    ready_mode = READY_HIGH;

    // the flow to be evicted later, in slice 6
    evicted = fresh_key(6);
    send_packet(PORT_OPEN, open_length(), evicted);

    // new flow twice back to back, slice 0
    flow = fresh_key(0);
    send_packet(PORT_OPEN, open_length(), flow);
    send_packet(PORT_SHUT, open_length(), flow);
    flow = fresh_key(0);
    declined = model.packets_declined();
    send_packet(PORT_SHUT, open_length(), flow);
    send_packet(PORT_OPEN, open_length(), flow);
    flow = fresh_key(0);
    repeat (3)
      send_packet(PORT_OPEN, open_length(), flow);
    flow = fresh_key(0);
    send_packet(PORT_OPEN, open_length(), flow);
    send_packet(PORT_OPEN, open_length(), key_elsewhere(0));
    send_packet(PORT_SHUT, open_length(), flow);
    idle(8);
    check_case(model.packets_declined() == declined + 1, "new flow with admit 0 then 1");

    // buckets of subtable B that hold one entry each, slice 1
    for (int i = 0; i < 6; i++) begin
      bucket = fresh_a(1);
      spare[i] = spare_b_for(1, bucket);
      filler[2 * i] = key_for(1, bucket, -1);
      filler[2 * i + 1] = key_for(1, bucket, spare[i]);
      send_packet(PORT_OPEN, open_length(), filler[2 * i]);
      send_packet(PORT_OPEN, open_length(), filler[2 * i + 1]);
    end
    idle(16);

    // Two new flows into one bucket at distance 1, 2 and 3, with other
    // slices or nothing between. The bucket B of the younger holds one
    // entry, so it takes the next way of the same bucket.
    for (int distance = 1; distance <= 3; distance++) begin
      bucket = fresh_a_for(1, spare[distance - 1]);
      send_packet(PORT_OPEN, open_length(), key_for(1, bucket, -1));
      for (int gap = 1; gap < distance; gap++)
        send_packet(random_port(), random_length(), key_elsewhere(1));
      send_packet(PORT_OPEN, open_length(), key_for(1, bucket, spare[distance - 1]));
      idle(6);
    end
    for (int distance = 1; distance <= 3; distance++) begin
      bucket = fresh_a_for(1, spare[distance + 2]);
      send_packet(PORT_OPEN, open_length(), key_for(1, bucket, -1));
      idle(distance - 1);
      send_packet(PORT_OPEN, open_length(), key_for(1, bucket, spare[distance + 2]));
      idle(6);
    end

    // Two new flows of one bucket pair, with hits of the slice between.
    // The older takes subtable A, the younger subtable B.
    for (int distance = 1; distance <= 3; distance++) begin
      bucket = fresh_a(1);
      bucket_b = spare_b_for(1, bucket);
      send_packet(PORT_OPEN, open_length(), key_for(1, bucket, bucket_b));
      for (int gap = 1; gap < distance; gap++)
        send_packet(random_port(), random_length(), filler[$urandom_range(0, 11)]);
      send_packet(PORT_OPEN, open_length(), key_for(1, bucket, bucket_b));
      idle(6);
    end

    // pending buffer filled with inserts in flight, slice 2
    for (int i = 0; i < DEPTH + 2; i++)
      keys[i] = fresh_key(2);
    declined = model.packets_declined();
    for (int i = 0; i < DEPTH + 1; i++)
      send_packet(PORT_OPEN, open_length(), keys[i]);
    idle(1);
    send_packet(PORT_OPEN, open_length(), keys[DEPTH + 1]);
    send_packet(PORT_OPEN, open_length(), fresh_key(2));
    idle(8);
    check_case(model.packets_declined() == declined + 2, "inserts declined with the buffer full of inserts in flight");
    idle(16);
    for (int i = 0; i < DEPTH + 2; i++)
      send_packet(PORT_SHUT, open_length(), keys[i]);

    // two new flows into one key word under a heavy flow, slice 3
    heavy = fresh_key(3);
    send_packet(PORT_OPEN, open_length(), heavy);
    bucket = fresh_a(3);
    spare[0] = spare_b_for(3, bucket);
    send_packet(PORT_OPEN, open_length(), key_for(3, bucket, -1));
    send_packet(PORT_OPEN, open_length(), key_for(3, bucket, spare[0]));
    idle(10);
    bucket = fresh_a_for(3, spare[0]);
    keys[0] = key_for(3, bucket, -1);
    keys[1] = key_for(3, bucket, spare[0]);
    repeat (4)
      send_packet(random_port(), random_length(), heavy);
    send_packet(PORT_OPEN, open_length(), keys[0]);
    repeat (4)
      send_packet(random_port(), random_length(), heavy);
    send_packet(PORT_OPEN, open_length(), keys[1]);
    repeat (6)
      send_packet(random_port(), random_length(), heavy);
    check_case(model.pending_keys(3) == 2, "two keys of one word pending under a heavy flow");
    repeat (10)
      send_packet(random_port(), random_length(), heavy);
    idle(4);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 2; i++) begin
        send_packet(PORT_SHUT, open_length(), keys[i]);
        send_packet(random_port(), random_length(), heavy);
      end
    end

    // Two new flows into one key word back to back in idle slice 4. The
    // second merges one slot before the word's key write.
    bucket = fresh_a(4);
    spare[0] = spare_b_for(4, bucket);
    send_packet(PORT_OPEN, open_length(), key_for(4, bucket, -1));
    send_packet(PORT_OPEN, open_length(), key_for(4, bucket, spare[0]));
    idle(8);
    bucket = fresh_a_for(4, spare[0]);
    keys[0] = key_for(4, bucket, -1);
    keys[1] = key_for(4, bucket, spare[0]);
    send_packet(PORT_OPEN, open_length(), keys[0]);
    send_packet(PORT_OPEN, open_length(), keys[1]);
    idle(6);
    check_case(model.pending_keys(4) == 2, "word kept pending after a merge in the slot before its key write");
    idle(8);
    for (int i = 0; i < 2; i++)
      send_packet(PORT_SHUT, open_length(), keys[i]);

    // Eight flows of one bucket pair fill A0, B0, A1, B1 and so on. Way 3
    // merges into the word of way 2 one slot before that word's key write.
    bucket = fresh_a(5);
    bucket_b = spare_b_for(5, bucket);
    heavy = fresh_key(5);
    for (int i = 0; i < 8; i++)
      keys[i] = key_for(5, bucket, bucket_b);
    send_packet(PORT_OPEN, open_length(), heavy);
    for (int i = 0; i < 4; i++)
      send_packet(PORT_OPEN, open_length(), keys[i]);
    idle(10);
    send_packet(PORT_OPEN, open_length(), keys[4]);
    send_packet(PORT_OPEN, open_length(), keys[5]);
    send_packet(random_port(), random_length(), heavy);
    send_packet(random_port(), random_length(), heavy);
    send_packet(PORT_OPEN, open_length(), keys[6]);
    idle(6);
    check_case(model.pending_keys(5) == 3, "insert into a word in the slot before its key write");
    send_packet(PORT_OPEN, open_length(), keys[7]);
    idle(8);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 8; i++)
        send_packet(PORT_SHUT, open_length(), keys[i]);
    end

    // Keys merged into fewer words still count one each, slice 7.
    heavy = fresh_key(7);
    send_packet(PORT_OPEN, open_length(), heavy);
    for (int i = 0; i < DEPTH / 2 + 1; i++) begin
      bucket = fresh_a(7);
      spare[i] = spare_b_for(7, bucket);
      send_packet(PORT_OPEN, open_length(), key_for(7, bucket, -1));
      send_packet(PORT_OPEN, open_length(), key_for(7, bucket, spare[i]));
    end
    idle(16);
    for (int i = 0; i < DEPTH / 2 + 1; i++) begin
      bucket = fresh_a_for(7, spare[i]);
      keys[2 * i] = key_for(7, bucket, -1);
      keys[2 * i + 1] = key_for(7, bucket, spare[i]);
    end
    for (int i = 0; i < DEPTH; i++) begin
      send_packet(PORT_OPEN, open_length(), keys[i]);
      send_packet(random_port(), random_length(), heavy);
    end
    repeat (5)
      send_packet(random_port(), random_length(), heavy);
    check_case(model.pending_keys(7) == DEPTH, "PENDING_DEPTH keys pending in half as many words");
    declined = model.packets_declined();
    send_packet(PORT_OPEN, open_length(), keys[DEPTH]);
    repeat (6)
      send_packet(random_port(), random_length(), heavy);
    check_case(model.packets_declined() == declined + 1, "insert into a new word declined with PENDING_DEPTH keys pending");
    idle(12);

    // The evicted flow returns while a new flow waits to write its key
    // over the old one, under a heavy flow in slice 6.
    force_tick();
    wait_sweeps(40000);
    force_tick();
    wait_sweeps(40000);
    check_case(model.valid_entries(6) == 0, "flow evicted from slice 6");
    heavy = fresh_key(6);
    send_packet(PORT_OPEN, open_length(), heavy);
    idle(6);
    newcomer = key_for(6, model.bucket_a_of(evicted), model.bucket_b_of(evicted));
    repeat (3)
      send_packet(random_port(), random_length(), heavy);
    send_packet(PORT_OPEN, open_length(), newcomer);
    send_packet(random_port(), random_length(), heavy);
    send_packet(PORT_SHUT, open_length(), evicted);
    send_packet(random_port(), random_length(), heavy);
    send_packet(PORT_SHUT, open_length(), newcomer);
    send_packet(PORT_OPEN, open_length(), evicted);
    send_packet(PORT_SHUT, open_length(), evicted);
    repeat (8)
      send_packet(random_port(), random_length(), heavy);
    check_case(model.pending_keys(6) == 2, "evicted flow back before the key write of its old way");
    idle(10);
    for (int round = 0; round < 3; round++) begin
      send_packet(PORT_SHUT, open_length(), evicted);
      send_packet(PORT_SHUT, open_length(), newcomer);
      send_packet(random_port(), random_length(), heavy);
    end
  endtask

  // TEST: FULL TABLE AND EXPORT BACKPRESSURE
  task automatic test_full();
    int snapshot;
    int epoch;

    ready_mode = READY_HIGH;
    repeat (8000)
      send_packet(random_port(), open_length(), random_key());
    idle(40);
    snapshot = valid_total();
    $display("full: %0d valid entries", snapshot);
    check_case(snapshot >= 3900, "table nearly full");
    epoch = epoch_now;
    ready_mode = READY_LOW;
    force_tick();
    idle(3000);
    check_case(exp_valid === 1'b1 && records_taken == 0, "export held low for 3000 cycles");
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_sweeps(40000);
    ready_mode = READY_HIGH;
    wait_quiet(20000);
    if (epoch_records[epoch] != snapshot)
      error($sformatf("%0d records in epoch %0d for %0d valid entries", epoch_records[epoch], epoch, snapshot));
  endtask

  // TEST: EPOCH TIMER
  task automatic test_epoch();
    int s;
    int ticks_before;
    logic [127:0] heavy;

    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int i = 0; i < 60; i++) begin
      pool.push_back(random_key());
      send_packet(PORT_OPEN, open_length(), pool[i]);
    end
    send_config(ADDR_PERIOD, 64'd16);
    while (ticks < 3)
      traffic(40, 10);

    // A heavy flow starves the sweep of its slice, and the next tick waits.
    s = $urandom_range(0, 7);
    heavy = fresh_key(s);
    send_packet(PORT_OPEN, open_length(), heavy);
    ticks_before = ticks;
    while (ticks == ticks_before)
      idle(1);
    ticks_before = ticks;
    repeat (1500)
      send_packet(random_port(), random_length(), heavy);
    check_case(ticks == ticks_before, "tick held while a heavy flow starves one sweep");

    // PERIOD longer than a sweep
    send_config(ADDR_PERIOD, 64'd900);
    ticks_before = ticks;
    while (ticks < ticks_before + 2)
      traffic(40, 10);

    // PERIOD shorter than a sweep, through the wrap of the epoch number
    send_config(ADDR_PERIOD, 64'd16);
    while (epoch_wraps == 0 && ticks < 40)
      traffic(40, 10);
    check_case(epoch_wraps > 0, "epoch number wraps past 15");
    send_config(ADDR_PERIOD, 64'd0);
  endtask

  // TEST: CONFIGURATION, MATRIX REWRITE AND RESERVED TYPES
  function automatic logic [5:0] bucket_under(logic [127:0] columns [6], logic [127:0] key);
    logic [5:0] bucket;
    for (int j = 0; j < 6; j++)
      bucket[j] = ^(key & columns[j]);
    return bucket;
  endfunction

  task automatic write_column(logic [7:0] base, int j, logic [127:0] column);
    send_config(base + 8'(2 * j), column[63:0]);
    send_config(base + 8'(2 * j + 1), column[127:64]);
  endtask

  task automatic test_config();
    logic [127:0] default_b [6];
    logic [127:0] moved_a [6];
    logic [127:0] moved_b [6];
    logic [127:0] other_a [6];
    logic [127:0] flow;
    logic [127:0] keys [4];
    int s;

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int j = 0; j < 6; j++) begin
      for (int i = 0; i < 128; i++)
        default_b[j][i] = (i % 6 == j);
    end

    // Duplicate in subtable B first, then in A. Only bucket columns are
    // rewritten, so the slice stays.
    s = $urandom_range(0, 7);
    flow = fresh_key(s);
    keys[0] = key_for(s, model.bucket_a_of(flow), model.bucket_b_of(flow));
    send_packet(PORT_OPEN, open_length(), keys[0]);
    send_packet(PORT_OPEN, open_length(), flow);
    idle(8);
    do begin
      foreach (moved_a[j])
        moved_a[j] = random_key();
      foreach (moved_b[j])
        moved_b[j] = random_key();
    end while (bucket_under(moved_a, flow) == model.bucket_a_of(flow)
               || bucket_under(moved_b, flow) == model.bucket_b_of(flow)
               || bucket_under(moved_a, flow) == model.bucket_a_of(keys[0]));
    for (int j = 0; j < 6; j++) begin
      write_column(ADDR_HASH_A, j, moved_a[j]);
      write_column(ADDR_HASH_B, j, moved_b[j]);
    end
    send_packet(PORT_OPEN, open_length(), flow);
    idle(8);
    check_case(model.valid_entries(s) == 3, "flow cached in subtable B and then in A");
    for (int j = 0; j < 6; j++)
      write_column(ADDR_HASH_B, j, default_b[j]);
    repeat (4) begin
      send_packet(random_port(), random_length(), flow);
      send_packet(random_port(), random_length(), keys[0]);
    end
    idle(8);

    // duplicate in subtable A first, then in B
    s = (s + 1) % 8;
    flow = key_for(s, -1, -1);
    send_packet(PORT_OPEN, open_length(), flow);
    idle(8);
    do begin
      foreach (other_a[j])
        other_a[j] = random_key();
    end while (bucket_under(other_a, flow) == model.bucket_a_of(flow));
    for (int j = 0; j < 6; j++)
      write_column(ADDR_HASH_A, j, other_a[j]);
    keys[1] = key_for(s, model.bucket_a_of(flow), -1);
    send_packet(PORT_OPEN, open_length(), keys[1]);
    send_packet(PORT_OPEN, open_length(), flow);
    idle(8);
    check_case(model.valid_entries(s) == 3, "flow cached in subtable A and then in B");
    for (int j = 0; j < 6; j++)
      write_column(ADDR_HASH_A, j, moved_a[j]);
    repeat (4) begin
      send_packet(random_port(), random_length(), flow);
      send_packet(random_port(), random_length(), keys[1]);
    end
    idle(8);
    force_tick();
    wait_sweeps(40000);

    // matrix writes met at once by packets
    for (int i = 0; i < 200; i++)
      pool.push_back(random_key());
    for (int i = 0; i < 200; i++)
      send_packet(random_port(), open_length(), pool[i]);
    for (int round = 0; round < 12; round++) begin
      write_column(ADDR_HASH_A, $urandom_range(0, 8), random_key());
      send_packet(random_port(), open_length(), pool[$urandom_range(0, 199)]);
      send_config(ADDR_HASH_B + 8'($urandom_range(0, 11)), {$urandom(), $urandom()});
      send_packet(random_port(), open_length(), pool[$urandom_range(0, 199)]);
      traffic(30, 60);
    end
    for (int j = 0; j < 9; j++) begin
      logic [127:0] column;
      for (int i = 0; i < 128; i++)
        column[i] = (i % 9 == j);
      write_column(ADDR_HASH_A, j, column);
    end
    for (int j = 0; j < 6; j++) begin
      write_column(ADDR_HASH_B, j, default_b[j]);
      send_packet(random_port(), open_length(), pool[$urandom_range(0, 199)]);
    end
    traffic(300, 80);

    // Half the draws admit at RATE 0x10000 and length 128, so the draw
    // sequence shows in which flows are inserted.
    send_config(ADDR_RATE + 8'd1, 64'h1_0000);
    for (int i = 0; i < 60; i++) begin
      send_packet(4'd1, 14'd128, random_key());
      case ($urandom_range(0, 3))
        0: send(reserved());
        1: send_config(8'($urandom_range(8'h52, 8'hFF)), {$urandom(), $urandom()});
        2: send_config(8'($urandom_range(8'h2C, 8'h3F)), {$urandom(), $urandom()});
        default: ;
      endcase
    end
    send_config(ADDR_SEED, {$urandom(), $urandom()});
    repeat (30)
      send_packet(4'd1, 14'd128, random_key());
    send_config(ADDR_SEED, 64'd0);
    repeat (30)
      send_packet(4'd1, 14'd128, random_key());
    send_config(ADDR_SEED, 64'h8000_0000_0000_0000);
    repeat (30)
      send_packet(4'd1, 14'd128, random_key());

    // Draws equal to the threshold are declined. A zero seed is loaded as 1,
    // so the next two draws are 0.
    send_config(ADDR_SEED, 64'd0);
    send_config(ADDR_RATE + 8'd4, 64'd0);
    send_packet(4'd4, 14'd1000, random_key());
    send_config(ADDR_RATE + 8'd4, 64'd1);
    send_packet(4'd4, 14'd1, random_key());
    for (int found = 0; found < 6; ) begin
      logic [23:0] draw;
      draw = model.next_draw();
      if (draw != 0 && draw < 24'h4_0000) begin
        send_config(ADDR_RATE + 8'd4, 64'(draw) + 64'(found % 2));
        found++;
      end
      send_packet(4'd4, 14'd1, random_key());
    end

    // products of exactly 2^24 and of the largest operands saturate
    send_config(ADDR_RATE + 8'd3, 64'h2_0000);
    repeat (8)
      send_packet(4'd3, 14'd128, random_key());
    send_config(ADDR_RATE + 8'd3, 64'h3_FFFF);
    repeat (8)
      send_packet(4'd3, 14'd16383, random_key());

    // RATE writes met at once by new flows
    send_config(ADDR_RATE + 8'd2, 64'd0);
    send_packet(4'd2, 14'd1000, random_key());
    send_config(ADDR_RATE + 8'd2, 64'h3_FFFF);
    send_packet(4'd2, 14'd1000, random_key());
    send_config(ADDR_RATE + 8'd2, 64'h1);
    send_packet(4'd2, 14'd1, random_key());
    send_config(ADDR_RATE + 8'd2, 64'hFFFF_FFFF_FFFF_FFFF);
    send_packet(4'd2, 14'd16383, random_key());
    for (int i = 0; i < 200; i++) begin
      logic [3:0] port;
      port = 4'($urandom_range(0, 15));
      send_config(ADDR_RATE + 8'(port), 64'($urandom_range(0, 18'h3FFFF)) >> $urandom_range(0, 12));
      send_packet(port, 14'($urandom_range(1, 16383)), random_key());
    end

    // Successive draws share no bits. A generator stepped once a packet would make each draw
    // the last one shifted by a bit, and back-to-back flows would be sampled at half the rate.
    begin
      logic [23:0] draw_old;
      logic [23:0] draw_new;
      int shifted;
      shifted = 0;
      send_config(ADDR_SEED, {$urandom(), $urandom()});
      for (int i = 0; i < 400; i++) begin
        draw_old = model.next_draw();
        send_packet(random_port(), random_length(), random_key());
        draw_new = model.next_draw();
        if (draw_old != '0 && draw_old != '1 && (draw_new[23:1] == draw_old[22:0] || draw_new[22:0] == draw_old[23:1]))
          shifted++;
      end
      if (shifted != 0)
        error($sformatf("%0d of 400 successive draws are shifted copies", shifted));
      check_case(shifted == 0, "successive draws share no bits");
    end
  endtask

  // TEST: ADMISSION AT THE ALL-ONES DRAW
  // Bits 62 to 38 of the seed alternate, so each of the next 24 new bits is the XOR of two
  // unequal bits and the next draw is all ones.
  task automatic admit_at_all_ones(logic [3:0] port, logic [13:0] length, bit admitted, string name);
    logic [127:0] key;
    int s;
    int valid_before;

    s = $urandom_range(0, 7);
    key = fresh_key(s);
    send_config(ADDR_SEED, {1'b0, 25'h155_5555, 38'({$urandom(), $urandom()})});
    if (model.next_draw() != '1)
      error("the seed does not make the next draw all ones");
    valid_before = model.valid_entries(s);
    send_packet(port, length, key);
    idle(16);
    check_case(model.valid_entries(s) == valid_before + int'(admitted), name);
  endtask

  task automatic test_admit();
    ready_mode = READY_RANDOM;
    ready_percent = 90;

    // reset RATE and RATE 0
    admit_at_all_ones(PORT_OPEN, 14'd65, 1'b1, "admitted at the reset RATE and length 65");
    admit_at_all_ones(PORT_OPEN, 14'd16383, 1'b1, "admitted at the largest product");
    admit_at_all_ones(PORT_OPEN, 14'd64, 1'b0, "declined at the reset RATE and length 64");
    admit_at_all_ones(PORT_SHUT, 14'd16383, 1'b0, "declined at RATE 0 and the largest length");
    admit_at_all_ones(PORT_SHUT, 14'd1, 1'b0, "declined at RATE 0 and length 1");

    // products of exactly 2^24 - 1 and 2^24 - 2, with nothing above bit 23
    send_config(ADDR_RATE + 8'd5, 64'h0_1001);
    admit_at_all_ones(4'd5, 14'd4095, 1'b0, "declined at a product of 2^24 - 1");
    send_config(ADDR_RATE + 8'd5, 64'h2_B931);
    admit_at_all_ones(4'd5, 14'd94, 1'b0, "declined at a product of 2^24 - 2");

    // one port rewritten between packets
    send_config(ADDR_RATE + 8'd5, 64'h3_FFFF);
    admit_at_all_ones(4'd5, 14'd1518, 1'b1, "admitted after RATE 0x3FFFF is written");
    send_config(ADDR_RATE + 8'd5, 64'd0);
    admit_at_all_ones(4'd5, 14'd1518, 1'b0, "declined after RATE 0 is written");

    admit_edges();
  endtask

  // PRODUCTS NEXT TO 2^24, JUDGED AT THE PORTS
  // A product of exactly 2^24 - 1 is below saturation, so the all-ones draw is declined there
  // and 0xFFFFFE admitted. Products of 2^24 and above admit the all-ones draw. Each new flow
  // must leave in the next epoch's records exactly when admitted.
  localparam logic [24:0] SEED_ALL_ONES = 25'h155_5555;   // seed bits 62 to 38
  localparam logic [24:0] SEED_LOW_ZERO = 25'h155_5554;   // bit 38 equals bit 39, so draw bit 0 is 0

  task automatic admit_edge(logic [3:0] port, logic [13:0] length, logic [24:0] seed_top, bit admitted,
                            output logic [127:0] key);
    logic [23:0] draw;
    key = fresh_key($urandom_range(0, 7));
    send_config(ADDR_SEED, {1'b0, seed_top, 38'({$urandom(), $urandom()})});
    draw = model.next_draw();
    if (draw != {23'h7F_FFFF, seed_top[0]})
      error($sformatf("the seed gives the draw %h", draw));
    send_packet(port, length, key);
    $display("length %0d on port %0d, draw %h: %s expected", length, port, draw, admitted ? "admitted" : "declined");
  endtask

  task automatic admit_edges();
    logic [127:0] keys [7];
    logic [13:0] lengths [7];
    bit admitted [7];
    int found;

    ready_mode = READY_HIGH;
    send_config(ADDR_RATE + 8'd6, 64'd4097);
    send_config(ADDR_RATE + 8'd7, 64'd65793);
    send_config(ADDR_RATE + 8'd8, 64'h2_0000);
    lengths = '{14'd4095, 14'd4095, 14'd4096, 14'd255, 14'd255, 14'd256, 14'd128};
    admitted = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1};
    admit_edge(4'd6, lengths[0], SEED_ALL_ONES, admitted[0], keys[0]);
    admit_edge(4'd6, lengths[1], SEED_LOW_ZERO, admitted[1], keys[1]);
    admit_edge(4'd6, lengths[2], SEED_ALL_ONES, admitted[2], keys[2]);
    admit_edge(4'd7, lengths[3], SEED_ALL_ONES, admitted[3], keys[3]);
    admit_edge(4'd7, lengths[4], SEED_LOW_ZERO, admitted[4], keys[4]);
    admit_edge(4'd7, lengths[5], SEED_ALL_ONES, admitted[5], keys[5]);
    admit_edge(4'd8, lengths[6], SEED_ALL_ONES, admitted[6], keys[6]);
    force_tick();
    wait_quiet(20000);

    foreach (keys[i]) begin
      found = 0;
      foreach (taken[j]) begin
        if (taken[j][127:0] == keys[i]) begin
          found++;
          if (taken[j][191:165] != 27'd1 || taken[j][164:128] != 37'(lengths[i]))
            error($sformatf("record of the flow of length %0d: %s", lengths[i], record_text(taken[j])));
        end
      end
      if (found != int'(admitted[i]))
        error($sformatf("flow of length %0d on RATE %0d with draw %s: %0d records, expected %0d", lengths[i],
                        i < 3 ? 4097 : i < 6 ? 65793 : 131072, i == 1 || i == 4 ? "0xFFFFFE" : "0xFFFFFF",
                        found, admitted[i]));
    end
    check_case(1'b1, "products of 2^24 - 1, 2^24 and above at the all-ones draw, judged in the records");
  endtask

  // TEST: SWEEPS BESIDE A PACKET IN EVERY OTHER SLOT
  // A sweep operation may follow a packet of its own slice. Two ticks first put a packet of one flow
  // of slice 0 into the slot of the tick, so that the first sweep operation, entry A0 way 0, follows
  // it directly: an insert on the empty table, whose key the record must carry, and then a hit on
  // the entry that the first sweep carried and left unseen. Flows of subtable B meet the same two
  // cases at their own sweep operations. Busy slices then hold each tick back by a whole sweep. The
  // ticks are judged at exp_data by the records of the busy flow, one an epoch. Two of them are at
  // most one tick gap apart, plus the spread of the export latency. TICK_BOUND covers 512 sweep
  // operations in every other slot, 5 slots to reach the slices and 2 for the done flag, with
  // margin.
  localparam longint TICK_BOUND = 1100;
  localparam longint RECORD_BOUND = TICK_BOUND + 64;
  localparam int BUSY_TICKS = 3;

  task automatic tick_with(logic [127:0] key, logic [13:0] length, int insert_count, int unseen_count,
                           string name);
    longint tick_slot;
    tick_prepare();
    tick_slot = slot;
    send_packet(PORT_OPEN, length, key);
    send_config(ADDR_PERIOD, 64'd0);
    expect_tick(tick_slot);
    wait_sweeps(2000);
    check_case(insert_forwards == insert_count && unseen_forwards == unseen_count, name);
  endtask

  // An entry of subtable B is swept long after the tick, so its packet is placed from the
  // model's sweep position. Once slice 0 has no record and no key write in flight, its
  // operations take one slot each, and a packet sent now reaches the slice five slots later.
  task automatic send_before_sweep(logic [127:0] key, logic [13:0] length, int entry);
    while (!model.sweeping[0] || model.sweep_index[0] < entry - 16 || model.records_in_flight() != 0
           || model.pending_entries[0] != 0)
      idle(1);
    if (entry - model.sweep_index[0] < 6)
      error($sformatf("sweep of slice 0 already at entry %0d, too late for entry %0d", model.sweep_index[0], entry));
    idle(entry - model.sweep_index[0] - 5);
    send_packet(PORT_OPEN, length, key);
  endtask

  task automatic busy_slots(string name, logic [127:0] first_key, logic [127:0] second_key, bit every_slot);
    int ticks_before;
    int hits_before;

    ticks_before = ticks;
    hits_before = hit_forwards;
    watched_key = first_key;
    watched_slot = slot;
    watched_records = 0;
    while (ticks < ticks_before + BUSY_TICKS || watched_records < BUSY_TICKS) begin
      send_packet(random_port(), random_length(), first_key);
      if (every_slot)
        send_packet(random_port(), random_length(), second_key);
      else
        idle(1);
      if (slot - watched_slot > RECORD_BOUND) begin
        error($sformatf("%s: no record of the busy flow on exp_data for %0d slots", name, slot - watched_slot));
        stop_run();
      end
    end
    $display("%s: %0d ticks, %0d records of the busy flow, %0d sweeps right behind a hit", name,
             ticks - ticks_before, watched_records, hit_forwards - hits_before);
    check_case(hit_forwards - hits_before >= BUSY_TICKS, $sformatf("%s: sweeps right behind a hit", name));
    watched_key = '0;
  endtask

  task automatic test_sweep_busy();
    logic [127:0] first;
    logic [127:0] busy;
    logic [127:0] partner;
    logic [127:0] carried;
    logic [127:0] inserted;
    int bucket;
    int other;

    ready_mode = READY_HIGH;
    used_a[0][0] = 1'b1;
    first = key_for(0, 0, -1);
    // A carried entry leaves once more at the next tick with nothing counted. Had the sweep
    // evicted it, a later packet would insert it afresh with the same counts, so only that
    // record tells the two apart.
    tick_with(first, 14'd1000, 1, 0, "insert in the slot before the sweep operation of its entry");
    force_tick();
    wait_sweeps(2000);
    tick_with(first, 14'd999, 2, 0, "insert again on the entry evicted empty");
    tick_with(first, 14'd1001, 2, 1, "hit on an unseen entry in the slot before its sweep operation");
    force_tick();
    wait_sweeps(2000);

    // SUBTABLE B
    // Flows that share bucket A 0 with the first flow go to empty buckets B while it is
    // valid. One is carried by a sweep and then hit in the slot before its next sweep
    // operation, and the other is inserted in that slot. Each must leave once more with zero
    // counts at the tick after.
    carried = key_for(0, 0, spare_b_for(0, 0));
    bucket = spare_b_for(0, 0);
    inserted = key_for(0, 0, bucket);
    send_packet(PORT_OPEN, 14'd500, first);
    send_packet(PORT_OPEN, 14'd501, carried);
    idle(8);
    if (model.entry_index(0, carried) < 256)
      error("flow for subtable B went to subtable A");

    // carried, then hit before its sweep operation
    force_tick();
    wait_sweeps(2000);
    force_tick();
    send_before_sweep(carried, 14'd502, model.entry_index(0, carried));
    wait_sweeps(2000);
    check_case(unseen_forwards_b == 1, "hit on an unseen entry of subtable B in the slot before its sweep operation");

    // inserted before its sweep operation
    // The first flow is sent again, so that bucket A 0 is still valid when the insert comes.
    send_packet(PORT_OPEN, 14'd503, first);
    idle(8);
    force_tick();
    send_before_sweep(inserted, 14'd504, 256 + 4 * bucket);
    wait_sweeps(2000);
    check_case(insert_forwards_b == 1, "insert into subtable B in the slot before the sweep operation of its entry");
    force_tick();
    wait_sweeps(2000);

    // a few hundred flows, and the busy flows in empty buckets
    for (int i = 0; i < 300; i++) begin
      pool.push_back(random_key());
      send_packet(PORT_OPEN, open_length(), pool[i]);
    end
    other = $urandom_range(1, 7);
    busy = fresh_key(0);
    partner = fresh_key(other);
    send_packet(PORT_OPEN, open_length(), busy);
    send_packet(PORT_OPEN, open_length(), partner);
    idle(16);

    send_config(ADDR_PERIOD, 64'd16);
    busy_slots("one flow in every other slot", busy, busy, 1'b0);
    busy_slots($sformatf("flows of slices 0 and %0d in turn", other), busy, partner, 1'b1);
    send_config(ADDR_PERIOD, 64'd0);
  endtask

  // TEST: RESETS
  // A reset test starts from a random state in which every block of 32 entries of every
  // slice holds a seen entry, so that the reset has seen bits to clear everywhere, and the
  // first tick allowed follows the reset, so the sweeps read those bits at once.
  function automatic int seen_total();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++)
      total += $countones(model.seen_blocks(s));
    return total;
  endfunction

  // A new flow into an empty bucket of the block. In subtable A it lands there directly,
  // and in subtable B it follows a flow into an empty bucket A.
  task automatic fill_block(int s, int block);
    int first;
    int bucket_a;
    int bucket_b;

    first = $urandom_range(0, 7);
    for (int step = 0; step < 8; step++) begin
      if (block < 8) begin
        bucket_a = 8 * block + (first + step) % 8;
        if (model.bucket_valid(s, 0, bucket_a) == 0) begin
          send_packet(PORT_OPEN, open_length(), key_for(s, bucket_a, -1));
          return;
        end
        continue;
      end
      bucket_b = 8 * (block - 8) + (first + step) % 8;
      if (model.bucket_valid(s, 1, bucket_b) != 0)
        continue;
      for (int a = 0; a < 64; a++) begin
        if (model.bucket_valid(s, 0, a) == 0 && reachable(s, a, bucket_b)) begin
          send_packet(PORT_OPEN, open_length(), key_for(s, a, -1));
          send_packet(PORT_OPEN, open_length(), key_for(s, a, bucket_b));
          return;
        end
      end
    end
    error($sformatf("no empty bucket leads to block %0d of slice %0d", block, s));
  endtask

  // Hits where a block holds entries, new flows where it holds none, until every block
  // is seen. A sweep carries entries and clears their seen bits, so exp_ready is held low
  // from here to the reset, until every sweep has stopped for room or finished.
  task automatic see_every_block();
    bit [15:0] blocks [8];
    logic [127:0] key;

    ready_mode = READY_LOW;
    for (int attempt = 0; attempt < 40; attempt++) begin
      if (seen_total() == 128)
        return;
      for (int s = 0; s < 8; s++)
        blocks[s] = model.seen_blocks(s);
      for (int block = 0; block < 16; block++) begin
        for (int s = 0; s < 8; s++) begin
          if (blocks[s][block])
            continue;
          if (model.block_key(s, block, key))
            send_packet(PORT_OPEN, open_length(), key);
          else
            fill_block(s, block);
        end
      end
      idle(8);
    end
    error($sformatf("%0d of 128 blocks seen after 40 rounds", seen_total()));
  endtask

  task automatic reset_test(desc_t descriptor, bit shifted);
    $display("reset %0d starts with seen entries in %0d of 128 blocks, %0d valid entries, %0d records in the export path, epoch %0d",
             resets + 1, seen_total(), valid_total(), model.records_in_flight(), epoch_now);
    if (seen_total() == 128 && ticked)
      random_starts++;
    else
      error("reset test not started from a random state");
    do_reset(1'b1, descriptor, shifted);
  endtask

  // The first tick allowed goes with slot 16, and every sweep starts at once.
  task automatic tick_at_once(bit written);
    if (!written)
      send_config(ADDR_PERIOD, 64'd16);
    while (slot <= 16)
      traffic(1, 50);
    expect_tick(16);
  endtask

  task automatic test_reset();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int i = 0; i < 300; i++)
      pool.push_back(random_key());

    // mid-traffic, with a packet taken at slot 0
    send_config(ADDR_PERIOD, 64'd40);
    traffic($urandom_range(150, 400), 90);
    see_every_block();
    reset_test(packet(PORT_OPEN, open_length(), pool[0]), 1'b1);
    ready_mode = READY_RANDOM;
    tick_at_once(1'b0);

    // during a sweep, with the period written at slot 0
    traffic(100, 50);
    while (!model.sweep_busy(0))
      traffic(1, 30);
    see_every_block();
    check_case(model.sweep_busy(0) && model.exp_valid(), "reset during a sweep");
    reset_test(config_write(ADDR_PERIOD, 64'd16), 1'b1);
    ready_mode = READY_RANDOM;
    tick_at_once(1'b1);

    // during export backpressure
    traffic(200, 80);
    force_tick();
    ready_mode = READY_LOW;
    idle(200);
    see_every_block();
    check_case(exp_valid === 1'b1 && exp_ready === 1'b0, "reset with a record held by exp_ready");
    reset_test(reserved(), 1'b0);
    ready_mode = READY_RANDOM;
    tick_at_once(1'b0);

    // after configuration writes, which the reset undoes, and again a single slot later
    send_config(ADDR_HASH_A + 8'd12, {$urandom(), $urandom()});
    send_config(ADDR_RATE + 8'd3, 64'd0);
    send_config(ADDR_SEED, {$urandom(), $urandom()});
    traffic(20, 90);
    see_every_block();
    reset_test(packet(4'd3, open_length(), pool[1]), 1'b1);
    ready_mode = READY_RANDOM;
    send_packet(PORT_OPEN, open_length(), pool[2]);
    do_reset(1'b1, packet(PORT_OPEN, open_length(), pool[3]), 1'b0);
    tick_at_once(1'b0);

    // with a packet of a flow cached before the reset
    traffic(50, 90);
    see_every_block();
    reset_test(packet(PORT_OPEN, open_length(), pool[4]), 1'b1);
    ready_mode = READY_RANDOM;
    tick_at_once(1'b0);
    send_config(ADDR_PERIOD, 64'd100);
    traffic(1500, 60);
    check_case(resets == 7, "seven resets of 16 edges");
    check_case(random_starts == 5, "five reset tests, each from a random start state");
  endtask

  // TEST: RANDOM TRAFFIC ON CROWDED BUCKETS
  task automatic test_random();
    int slices [2];
    int buckets_a [5];
    int buckets_b [5];
    int pick;

    ready_mode = READY_STALL;
    stall_high = 1'b0;
    stall_left = 0;
    slices[0] = $urandom_range(0, 7);
    slices[1] = (slices[0] + $urandom_range(1, 7)) % 8;
    foreach (buckets_a[i])
      buckets_a[i] = $urandom_range(0, 63);
    foreach (buckets_b[i])
      buckets_b[i] = $urandom_range(0, 63);
    for (int i = 0; i < 160; i++) begin
      int slice;
      int bucket_a;
      int bucket_b;
      slice = slices[i % 2];
      bucket_a = buckets_a[$urandom_range(0, 4)];
      bucket_b = buckets_b[$urandom_range(0, 4)];
      if (!reachable(slice, bucket_a, bucket_b))
        bucket_b = -1;
      pool.push_back(key_for(slice, bucket_a, bucket_b));
    end
    for (int i = 0; i < 100; i++)
      pool.push_back(random_key());
    send_config(ADDR_PERIOD, 64'd200);
    send_config(ADDR_RATE + 8'd14, 64'h0_8000);
    for (int i = 0; i < 9000; i++) begin
      pick = $urandom_range(0, 999);
      if (pick < 150)
        idle($urandom_range(1, 3));
      else if (pick < 153)
        send_config(ADDR_PERIOD, 64'($urandom_range(16, 600)));
      else if (pick < 156)
        send_config(ADDR_RATE + 8'($urandom_range(12, 14)), 64'($urandom_range(0, 18'h3FFFF)));
      else if (pick < 157)
        send_config(ADDR_SEED, {$urandom(), $urandom()});
      else if (pick < 160)
        send(reserved());
      else
        send_packet(4'($urandom_range(0, 15)), random_length(), pool[$urandom_range(0, pool.size() - 1)]);
    end
    check_case(ticks >= 3, "ticks in random traffic");
  endtask

  // TEST: EVERY PENDING ENTRY MATCHED
  // PENDING_DEPTH flows fill the buffer of each slice while a heavy flow holds off the key
  // writes. Entries open in the order of the inserts, so a schedule gives every entry in turn
  // a key in way 0 or way 1 of subtable A or B, beside older keys already in memory. Later
  // packets hit through the pending match, older flows hit in memory, near misses are
  // declined, and after idle slots every flow hits in memory.
  typedef enum int {NEW_A0, NEW_A1, NEW_B0, NEW_B1} pending_kind_t;

  task automatic test_pending();
    int s;
    int a;
    int b;
    pending_kind_t kind;
    logic [127:0] heavy;
    logic [127:0] extra;
    logic [127:0] round_keys [$];
    logic [127:0] cached [$];
    int a_one [$];                      // A buckets with way 0 valid
    int a_two [$];                      // A buckets with ways 0 and 1 valid
    int b_one [$];                      // B buckets with way 0 valid
    int new_a_one [$];
    int new_a_two [$];
    int new_b_one [$];
    int near [$];
    longint declined;

    ready_mode = READY_HIGH;

    // random matrices, so that every half column's write shows in the buckets
    for (int j = 0; j < 9; j++)
      write_column(ADDR_HASH_A, j, random_key());
    for (int j = 0; j < 6; j++)
      write_column(ADDR_HASH_B, j, random_key());
    idle(8);

    // every slice, since each has its own buffer
    s = $urandom_range(0, 7);
    for (int pass = 0; pass < 8; pass++) begin
      heavy = fresh_key(s);
      send_packet(PORT_OPEN, open_length(), heavy);
      idle(8);
      a_one.delete();
      a_two.delete();
      b_one.delete();
      cached.delete();

      // three rounds to stock the buckets, then four in which each entry takes each kind
      for (int round = 0; round < 7; round++) begin
        round_keys.delete();
        new_a_one.delete();
        new_a_two.delete();
        new_b_one.delete();
        near.delete();
        for (int i = 0; i < DEPTH; i++) begin
          if (round == 0)
            kind = NEW_A0;
          else if (round == 1)
            kind = NEW_B0;
          else if (round == 2)
            kind = i % 2 == 0 ? NEW_A1 : NEW_A0;
          else
            kind = pending_kind_t'((i + round) % 4);
          case (kind)
            NEW_A0: begin
              a = fresh_a(s);
              round_keys.push_back(key_for(s, a, -1));
              new_a_one.push_back(a);
              near.push_back(a);
            end
            NEW_A1: begin
              a = a_one.pop_front();
              b = b_one[$urandom_range(0, b_one.size() - 1)];
              round_keys.push_back(key_for(s, a, b));
              new_a_two.push_back(a);
            end
            NEW_B0: begin
              a = a_one.pop_front();
              b = spare_b_for(s, a);
              round_keys.push_back(key_for(s, a, b));
              new_a_one.push_back(a);
              new_b_one.push_back(b);
            end
            default: begin
              a = a_two.pop_front();
              b = b_one.pop_front();
              round_keys.push_back(key_for(s, a, b));
              new_a_two.push_back(a);
            end
          endcase
        end
        foreach (round_keys[i]) begin
          send_packet(PORT_OPEN, open_length(), round_keys[i]);
          send_packet(random_port(), random_length(), heavy);
        end
        declined = model.packets_declined();
        extra = fresh_key(s);
        send_packet(PORT_OPEN, open_length(), extra);
        repeat (6)
          send_packet(random_port(), random_length(), heavy);
        check_case(model.packets_declined() == declined + 1, "insert declined with every pending entry in use");

        // hits through the pending match and in memory, in a shuffled order
        for (int repeat_round = 0; repeat_round < 2; repeat_round++) begin
          round_keys.shuffle();
          foreach (round_keys[i]) begin
            send_packet(random_port(), random_length(), round_keys[i]);
            if (cached.size() > 0)
              send_packet(random_port(), random_length(), cached[$urandom_range(0, cached.size() - 1)]);
            else
              send_packet(random_port(), random_length(), heavy);
          end
        end

        // near misses into the buckets of waiting keys
        for (int i = 0; i < 4 && i < near.size(); i++)
          send_packet(PORT_OPEN, open_length(), key_for(s, near[i], -1));
        send_packet(random_port(), random_length(), heavy);
        check_case(model.pending_keys(s) == DEPTH, "every pending entry in use");

        // keys written in idle slots, then hits in memory
        idle(DEPTH + 8);
        round_keys.shuffle();
        foreach (round_keys[i]) begin
          send_packet(random_port(), random_length(), round_keys[i]);
          cached.push_back(round_keys[i]);
        end
        foreach (new_a_one[i])
          a_one.push_back(new_a_one[i]);
        foreach (new_a_two[i])
          a_two.push_back(new_a_two[i]);
        foreach (new_b_one[i])
          b_one.push_back(new_b_one[i]);
      end
      s = (s + 1) % 8;
    end

    // Crowded buckets: three A and three B buckets of a slice take 24 new flows, twelve at a
    // time under the heavy flow, so pending entries hold keys of every way of both subtables.
    for (int pass = 0; pass < 8; pass++) begin
      int crowd_a [3];
      int crowd_b [3];
      for (int set = 0; set < 2; set++) begin
        foreach (crowd_a[i])
          crowd_a[i] = fresh_a(s);
        foreach (crowd_b[i])
          crowd_b[i] = spare_b_for(s, crowd_a[0]);
        heavy = fresh_key(s);
        send_packet(PORT_OPEN, open_length(), heavy);
        idle(8);
        for (int group = 0; group < 2; group++) begin
          round_keys.delete();
          for (int i = 0; i < DEPTH; i++)
            round_keys.push_back(key_for(s, crowd_a[$urandom_range(0, 2)], crowd_b[$urandom_range(0, 2)]));
          foreach (round_keys[i]) begin
            send_packet(PORT_OPEN, open_length(), round_keys[i]);
            send_packet(random_port(), random_length(), heavy);
          end
          repeat (6)
            send_packet(random_port(), random_length(), heavy);
          for (int repeat_round = 0; repeat_round < 2; repeat_round++) begin
            round_keys.shuffle();
            foreach (round_keys[i]) begin
              send_packet(random_port(), random_length(), round_keys[i]);
              send_packet(random_port(), random_length(), heavy);
            end
          end
          idle(DEPTH + 8);
          round_keys.shuffle();
          foreach (round_keys[i])
            send_packet(random_port(), random_length(), round_keys[i]);
        end
      end
      s = (s + 1) % 8;
    end

    partner_rounds();
  endtask

  // PARTNER HIT IN THE NEXT SLOT
  // An entry that opens on one half of a word loads the other half with the partner key
  // read from memory, and its compare of that half is not valid in the next slot. A flow
  // in the partner way hit in that slot must therefore hit in memory. Each round gives
  // every entry of every slice a new key in the hole beside one partner way, and over
  // eight rounds each entry meets all eight ways. A full bucket in each subtable steers
  // the new keys: with bucket B rich_b a key fills its bucket A, with bucket A rich_a
  // its bucket B.
  localparam int PARTNER_ORDER [8] = '{0, 2, 1, 3, 4, 6, 5, 7};  // a bucket's next hole is in its other word

  task automatic partner_rounds();
    int rich_a [8];
    int rich_b [8];
    int target [8][DEPTH][2];                 // case buckets in subtables A and B
    logic [127:0] rich [8][8];
    logic [127:0] flows [8][DEPTH][2][4];     // by slice, case, subtable and way
    logic [127:0] flow;
    int kind;
    int sub;
    int hole;
    int misplaced;
    longint declined;

    // empty table, since earlier flows sit in random buckets
    force_tick();
    wait_sweeps(40000);
    force_tick();
    wait_sweeps(40000);
    check_case(valid_total() == 0, "table emptied by two sweeps");
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 64; b++) begin
        used_a[s][b] = 1'b0;
        used_b[s][b] = 1'b0;
      end
    end

    // full buckets, filled A0, B0, A1, B1 and so on
    for (int s = 0; s < 8; s++) begin
      rich_a[s] = fresh_a(s);
      rich_b[s] = spare_b_for(s, rich_a[s]);
      for (int k = 0; k < 8; k++) begin
        rich[s][k] = key_for(s, rich_a[s], rich_b[s]);
        send_packet(PORT_OPEN, open_length(), rich[s][k]);
      end
    end

    // case buckets filled way by way
    for (int i = 0; i < DEPTH; i++) begin
      for (int s = 0; s < 8; s++) begin
        target[s][i][0] = fresh_a_for(s, rich_b[s]);
        target[s][i][1] = spare_b_for(s, rich_a[s]);
        for (int way = 0; way < 4; way++) begin
          flows[s][i][0][way] = key_for(s, target[s][i][0], rich_b[s]);
          send_packet(PORT_OPEN, open_length(), flows[s][i][0][way]);
        end
        for (int way = 0; way < 4; way++) begin
          flows[s][i][1][way] = key_for(s, rich_a[s], target[s][i][1]);
          send_packet(PORT_OPEN, open_length(), flows[s][i][1][way]);
        end
      end
    end
    idle(DEPTH + 8);
    misplaced = 0;
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 8; k++)
        misplaced += int'(model.entry_index(s, rich[s][k]) != 256 * (k % 2) + 4 * (k % 2 ? rich_b[s] : rich_a[s]) + k / 2);
      for (int i = 0; i < DEPTH; i++) begin
        for (int b = 0; b < 2; b++) begin
          for (int way = 0; way < 4; way++)
            misplaced += int'(model.entry_index(s, flows[s][i][b][way]) != 256 * b + 4 * target[s][i][b] + way);
        end
      end
    end
    check_case(misplaced == 0, "full buckets and case buckets filled way by way");
    force_tick();
    wait_sweeps(40000);

    for (int round = 0; round < 8; round++) begin
      // every flow seen but the holes of this round
      for (int i = 0; i < DEPTH; i++) begin
        for (int s = 0; s < 8; s++) begin
          kind = PARTNER_ORDER[(i + round) % 8];
          if (i < 8)
            send_packet(random_port(), random_length(), rich[s][i]);
          for (int b = 0; b < 2; b++) begin
            for (int way = 0; way < 4; way++) begin
              if (b != kind / 4 || way != (kind % 4 ^ 1))
                send_packet(random_port(), random_length(), flows[s][i][b][way]);
            end
          end
        end
      end
      force_tick();
      wait_sweeps(40000);

      // new key in the hole, partner at once
      declined = model.packets_declined();
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < DEPTH; i++) begin
          kind = PARTNER_ORDER[(i + round) % 8];
          sub = kind / 4;
          hole = kind % 4 ^ 1;
          if (sub == 0)
            flow = key_for(s, target[s][i][0], rich_b[s]);
          else
            flow = key_for(s, rich_a[s], target[s][i][1]);
          if (model.entry_index(s, flows[s][i][sub][hole]) != -1)
            misplaced++;
          send_packet(PORT_OPEN, open_length(), flow);
          send_packet(random_port(), random_length(), flows[s][i][sub][kind % 4]);
          flows[s][i][sub][hole] = flow;
        end
      end
      idle(DEPTH + 8);
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < DEPTH; i++) begin
          kind = PARTNER_ORDER[(i + round) % 8];
          sub = kind / 4;
          hole = kind % 4 ^ 1;
          misplaced += int'(model.entry_index(s, flows[s][i][sub][hole]) != 256 * sub + 4 * target[s][i][sub] + hole);
        end
      end
      check_case(misplaced == 0 && model.packets_declined() == declined,
                 $sformatf("round %0d: PENDING_DEPTH new keys beside partners hit at once", round));
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    edge_limit = 150000;
    edges = 0;
    errors = 0;
    resets = 0;
    random_starts = 0;
    ticks = 0;
    epoch_wraps = 0;
    insert_forwards = 0;
    unseen_forwards = 0;
    hit_forwards = 0;
    insert_forwards_b = 0;
    unseen_forwards_b = 0;
    phase = PHASE_START;
    ready_mode = READY_HIGH;
    model = new(DEPTH);
    clear_totals();

    rst_n = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    exp_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Power-up state is not judged before the first reset.
    repeat ($urandom_range(2, 6))
      cycle();
    do_reset(1'b1, config_write(ADDR_RATE + 8'(PORT_SHUT), 64'd0), 1'b0);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "heavy":    test_heavy();
      "bypass":   test_bypass();
      "insert":   test_insert();
      "full":     test_full();
      "epoch":    test_epoch();
      "config":   test_config();
      "admit":    test_admit();
      "reset":    test_reset();
      "random":   test_random();
      "pending":  test_pending();
      "sweep_busy": test_sweep_busy();
      default: begin
        error($sformatf("unknown test %s", test_name));
        stop_run();
      end
    endcase

    drain();
    check_conservation();
    $display("%0d edges, %0d slots, %0d ticks, %0d records", edges, slot, ticks, records_taken);
    if (errors != 0)
      stop_run();
    $display("BENCH PASS");
    $finish;
  end

endmodule
