// Epoch sweep of fac_slice with a packet in every other slot, against the reference model.
`timescale 1ns/1ps

// One slice beside the slice part of the reference model, compared at every edge.
module fac_slice_sweep_check #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checking,
  input  logic         bc_valid,
  input  logic [127:0] bc_key,
  input  logic [13:0]  bc_len,
  input  logic [5:0]   bc_bucket_a,
  input  logic [5:0]   bc_bucket_b,
  input  logic         bc_admit,
  input  logic         bc_tick,
  input  logic [3:0]   bc_epoch,
  input  logic         ex_ready
);

  import fac_model_pkg::*;

  localparam int MAX_MESSAGES = 20;

  typedef enum int {NO_PACKET, HIT, INSERT, DECLINE} outcome_t;

  logic         ex_valid;
  logic [204:0] ex_data;
  logic         ex_sweep_done;
  logic [1:0]   scan_out;

  fac_slice #(
    .PENDING_DEPTH(DEPTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(bc_valid),
    .bc_key(bc_key),
    .bc_len(bc_len),
    .bc_bucket_a(bc_bucket_a),
    .bc_bucket_b(bc_bucket_b),
    .bc_admit(bc_admit),
    .bc_tick(bc_tick),
    .bc_epoch(bc_epoch),
    .ex_valid(ex_valid),
    .ex_ready(ex_ready),
    .ex_data(ex_data),
    .ex_sweep_done(ex_sweep_done),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // STATE
  fac_model model;
  int errors;
  longint fall_slot;                  // edge at which ex_sweep_done last fell
  longint rise_slot;                  // and last rose
  bit done_before;
  logic [204:0] taken [$];            // records taken from ex_data, in order
  int insert_forwards;                // insert in the slot before the sweep operation of its entry
  int unseen_forwards;                // hit on an entry not seen this epoch, in the slot before its sweep operation
  int hit_forwards;                   // any hit in the slot before the sweep operation of its entry
  int insert_forwards_b;              // the first two in subtable B
  int unseen_forwards_b;
  outcome_t previous_outcome;
  int previous_entry;
  bit previous_seen;

  initial begin
    model = new(DEPTH);
    errors = 0;
    fall_slot = -1;
    rise_slot = -1;
    done_before = 1'b1;
    insert_forwards = 0;
    unseen_forwards = 0;
    hit_forwards = 0;
    insert_forwards_b = 0;
    unseen_forwards_b = 0;
    previous_outcome = NO_PACKET;
    previous_entry = -1;
    previous_seen = 1'b0;
  end

  // MESSAGES
  function automatic void error(string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("ERROR depth %0d slot %0d: %s", DEPTH, model.slot, message);
  endfunction

  function automatic string record_text(logic [204:0] record);
    return $sformatf("epoch %0d sub %0d bucket %0d way %0d packets %0d bytes %0d key %h",
                     record[204:201], record[200], record[199:194], record[193:192],
                     record[191:165], record[164:128], record[127:0]);
  endfunction

  // MODEL ACCESS
  // The model's slice 0 takes the port values as the packet and tick of its slot.
  function automatic logic [204:0] model_record();
    logic [207:0] record;
    record = model.fifo_data[0][model.fifo_head[0]];
    return {record[207:204], record[200:0]};
  endfunction

  function automatic int find(logic [127:0] key, logic [5:0] bucket_a, logic [5:0] bucket_b);
    int entry;
    for (int sub = 0; sub < 2; sub++) begin
      for (int way = 0; way < 4; way++) begin
        entry = 256 * sub + 4 * int'(sub == 0 ? bucket_a : bucket_b) + way;
        if (model.entry_valid[0][entry] && model.entry_key[0][entry] == key)
          return entry;
      end
    end
    return -1;
  endfunction

  // EVERY EDGE
  function automatic void compare_edge();
    int index;
    int swept;
    bit sweeping;
    bit swept_now;
    int entry;
    bit seen;
    outcome_t outcome;

    // outputs after the last edge
    if (ex_valid !== (model.fifo_count[0] != 0))
      error($sformatf("ex_valid is %b, model %b", ex_valid, model.fifo_count[0] != 0));
    else if (ex_valid === 1'b1 && ex_data !== model_record())
      error($sformatf("ex_data mismatch\n  dut   %s\n  model %s", record_text(ex_data), record_text(model_record())));
    if (ex_sweep_done !== !model.sweep_busy(0))
      error($sformatf("ex_sweep_done is %b, model %b", ex_sweep_done, !model.sweep_busy(0)));
    if (ex_sweep_done === 1'b1 && !done_before)
      rise_slot = model.slot - 1;
    if (ex_sweep_done === 1'b0 && done_before)
      fall_slot = model.slot - 1;
    done_before = ex_sweep_done === 1'b1;

    // record taken at this edge
    if (ex_valid === 1'b1 && ex_ready === 1'b1 && model.fifo_count[0] != 0) begin
      taken.push_back(ex_data);
      void'(model.fifo_pop(0));
    end

    // slot of this edge
    index = int'((model.slot + 3) % 8);
    model.pipe_packet[index] = bc_valid;
    model.pipe_slice[index] = 3'd0;
    model.pipe_key[index] = bc_key;
    model.pipe_length[index] = bc_len;
    model.pipe_bucket_a[index] = bc_bucket_a;
    model.pipe_bucket_b[index] = bc_bucket_b;
    model.pipe_admit[index] = bc_admit;
    model.pipe_tick[index] = bc_tick;
    model.pipe_epoch[index] = bc_epoch;
    entry = bc_valid ? find(bc_key, bc_bucket_a, bc_bucket_b) : -1;
    seen = entry >= 0 && model.entry_seen[0][entry];
    swept = model.sweep_index[0];
    sweeping = model.sweeping[0];
    model.slice_slot(0);
    model.slot++;

    // forwarding cases met in this slot
    swept_now = sweeping && (!model.sweeping[0] || model.sweep_index[0] != swept);
    if (swept_now && previous_entry == swept) begin
      if (previous_outcome == INSERT)
        insert_forwards++;
      if (previous_outcome == HIT)
        hit_forwards++;
      if (previous_outcome == HIT && !previous_seen)
        unseen_forwards++;
      if (swept >= 256 && previous_outcome == INSERT)
        insert_forwards_b++;
      if (swept >= 256 && previous_outcome == HIT && !previous_seen)
        unseen_forwards_b++;
    end
    if (!bc_valid)
      outcome = NO_PACKET;
    else if (entry >= 0)
      outcome = HIT;
    else begin
      entry = find(bc_key, bc_bucket_a, bc_bucket_b);
      outcome = entry >= 0 ? INSERT : DECLINE;
    end
    previous_outcome = outcome;
    previous_entry = entry;
    previous_seen = seen;
  endfunction

  always @(posedge clk) begin
    if (checking)
      compare_edge();
  end

  // QUERIES
  // Records of one key in the order taken.
  function automatic int records_of(logic [127:0] key, output logic [204:0] found [$]);
    found.delete();
    foreach (taken[i]) begin
      if (taken[i][127:0] == key)
        found.push_back(taken[i]);
    end
    return found.size();
  endfunction

  function automatic int records_in(logic [3:0] epoch);
    int count;
    count = 0;
    foreach (taken[i])
      count += int'(taken[i][204:201] == epoch);
    return count;
  endfunction

  function automatic bit quiet();
    return model.fifo_count[0] == 0 && !model.sweeping[0] && model.pending_entries[0] == 0 && ex_valid === 1'b0;
  endfunction

endmodule

module fac_slice_sweep_tb;

  localparam real PERIOD_NS = 0.833;
  localparam int ENTRIES = 512;
  localparam int BUSY_EPOCHS = 3;
  localparam int WATCHDOG = 64;                 // slots past the bound before a run stops
  localparam logic [3:0] FIRST_EPOCH = 4'd5;

  typedef struct {
    logic [127:0] key;
    logic [5:0]   bucket_a;
    logic [5:0]   bucket_b;
  } flow_t;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         checking;
  logic         bc_valid;
  logic [127:0] bc_key;
  logic [13:0]  bc_len;
  logic [5:0]   bc_bucket_a;
  logic [5:0]   bc_bucket_b;
  logic         bc_admit;
  logic         bc_tick;
  logic [3:0]   bc_epoch;
  logic         ex_ready;

  fac_slice_sweep_check #(.DEPTH(12)) depth_12 (.*);
  fac_slice_sweep_check #(.DEPTH(4))  depth_4 (.*);

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // RUN STATE
  longint slot;                                 // slot of the inputs driven next
  logic [3:0] epoch;
  int errors;
  longint tick_slot;
  logic [3:0] tick_epoch;
  longint last_slot;                            // slot of the inputs driven last
  longint send_slot [$];                        // packets of the busy flow
  int send_length [$];

  always @(posedge clk) begin
    if (checking)
      slot <= slot + 1;
  end

  function automatic void error(string message);
    errors++;
    $display("ERROR slot %0d: %s", slot, message);
  endfunction

  function automatic void check_case(bit reached, string name);
    if (reached)
      $display("covered: %s", name);
    else
      error($sformatf("case not reached: %s", name));
  endfunction

  // STIMULUS
  // Inputs change at the falling edge. Fields of an idle slot carry noise.
  task automatic drive(bit valid, flow_t flow, int length, bit admit, bit tick);
    @(negedge clk);
    bc_valid = valid;
    bc_key = valid ? flow.key : {$urandom(), $urandom(), $urandom(), $urandom()};
    bc_len = valid ? 14'(length) : 14'($urandom());
    bc_bucket_a = valid ? flow.bucket_a : 6'($urandom());
    bc_bucket_b = valid ? flow.bucket_b : 6'($urandom());
    bc_admit = valid ? admit : 1'($urandom());
    bc_tick = tick;
    bc_epoch = tick ? epoch : 4'($urandom());
    last_slot = slot;
    if (tick) begin
      tick_slot = slot;
      tick_epoch = epoch;
      epoch++;
    end
  endtask

  task automatic idle(int count);
    flow_t none;
    none = '{default: '0};
    repeat (count)
      drive(1'b0, none, 0, 1'b0, 1'b0);
  endtask

  task automatic send(flow_t flow, int length, bit tick = 1'b0);
    drive(1'b1, flow, length, 1'b1, tick);
  endtask

  task automatic tick_alone();
    flow_t none;
    none = '{default: '0};
    drive(1'b0, none, 0, 1'b0, 1'b1);
  endtask

  function automatic flow_t make_flow(int bucket_a, int bucket_b);
    flow_t flow;
    flow.key = {$urandom(), $urandom(), $urandom(), $urandom()};
    flow.bucket_a = 6'(bucket_a);
    flow.bucket_b = 6'(bucket_b);
    return flow;
  endfunction

  // SWEEP BOUND
  // Every sweep operation needs a slot without a packet or key write. With no packet after
  // the tick in slot t, the 512 operations take slots t+1 to t+512 and ex_sweep_done rises
  // at the edge of slot t+513. A record can then hold off one operation, when it sits in the
  // export queue beside three operations in flight, so the rise comes at most one slot later
  // for each record. With a packet in every other slot the operations take the even slots
  // t+2 to t+1024 and at most two are in flight, so ex_sweep_done rises at exactly t+1025.
  // A key write takes one slot without a packet, and in that pattern delays the rest by two.
  function automatic bit sweeps_done();
    return depth_12.rise_slot > tick_slot && depth_4.rise_slot > tick_slot;
  endfunction

  task automatic check_done(string name, bit consecutive, longint base, longint small_base);
    longint bound;
    longint small_bound;
    longint low;
    longint small_low;

    bound = base + (consecutive ? depth_12.records_in(tick_epoch) : 0);
    small_bound = small_base + (consecutive ? depth_4.records_in(tick_epoch) : 0);
    low = tick_slot + base;
    small_low = tick_slot + small_base;
    if (depth_12.fall_slot != tick_slot || depth_4.fall_slot != tick_slot)
      error($sformatf("%s: ex_sweep_done fell at %0d and %0d, tick in slot %0d", name,
                      depth_12.fall_slot, depth_4.fall_slot, tick_slot));
    if (depth_12.rise_slot < low || depth_12.rise_slot > tick_slot + bound
        || depth_4.rise_slot < small_low || depth_4.rise_slot > tick_slot + small_bound)
      error($sformatf("%s: ex_sweep_done rose %0d and %0d slots after the tick, outside %0d to %0d and %0d to %0d",
                      name, depth_12.rise_slot - tick_slot, depth_4.rise_slot - tick_slot, base, bound,
                      small_base, small_bound));
    else
      $display("%s: ex_sweep_done low for %0d slots at depth 12 (bound %0d) and %0d at depth 4 (bound %0d)", name,
               depth_12.rise_slot - tick_slot, bound, depth_4.rise_slot - tick_slot, small_bound);
  endtask

  task automatic watchdog(string name, longint bound);
    if (slot > tick_slot + bound + WATCHDOG) begin
      error($sformatf("%s: ex_sweep_done still low %0d slots after the tick, bound %0d", name,
                      slot - tick_slot, bound));
      finish_run();
    end
  endtask

  task automatic idle_sweep(string name, longint base, longint small_base = base);
    while (!sweeps_done()) begin
      idle(1);
      watchdog(name, base);
    end
    check_done(name, 1'b1, base, small_base);
  endtask

  // RECORDS OF ONE FLOW
  // Each expected record gives its epoch and counts, at the flow's one entry.
  task automatic compare_records(string name, int depth, logic [204:0] found [$], logic [204:0] expected [$]);
    if (found.size() != expected.size())
      error($sformatf("%s: %0d records at depth %0d, expected %0d", name, found.size(), depth, expected.size()));
    else begin
      foreach (expected[i]) begin
        if (found[i] !== expected[i])
          error($sformatf("%s: record %0d at depth %0d is %s, expected %s", name, i, depth,
                          depth_12.record_text(found[i]), depth_12.record_text(expected[i])));
      end
    end
  endtask

  task automatic expect_records(string name, flow_t flow, int entry, logic [3:0] epochs [$],
                                longint packets [$], longint bytes [$]);
    logic [204:0] expected [$];
    logic [204:0] found [$];

    foreach (epochs[i])
      expected.push_back({epochs[i], 9'(entry), 27'(packets[i]), 37'(bytes[i]), flow.key});
    void'(depth_12.records_of(flow.key, found));
    compare_records(name, 12, found, expected);
    void'(depth_4.records_of(flow.key, found));
    compare_records(name, 4, found, expected);
    $display("%s: %0d records checked at each depth", name, expected.size());
  endtask

  task automatic finish_run();
    errors += depth_12.errors + depth_4.errors;
    if (errors == 0)
      $display("SLICE SWEEP PASS: %0d records at depth 12, %0d at depth 4, %0d slots",
               depth_12.taken.size(), depth_4.taken.size(), slot);
    else
      $fatal(1, "SLICE SWEEP FAIL: %0d errors", errors);
    $finish;
  endtask

  // MAIN
  initial begin
    flow_t first;
    flow_t busy;
    flow_t late;
    flow_t carried_b;
    flow_t inserted_b;
    flow_t burst [6];
    logic [3:0] first_epochs [$];
    logic [3:0] busy_epochs [$];
    logic [3:0] late_epochs [$];
    logic [3:0] carried_b_epochs [$];
    logic [3:0] inserted_b_epochs [$];
    longint first_packets [$];
    longint first_bytes [$];
    longint busy_packets [$];
    longint busy_bytes [$];
    longint late_packets [$];
    longint late_bytes [$];
    longint carried_b_packets [$];
    longint carried_b_bytes [$];
    longint inserted_b_packets [$];
    longint inserted_b_bytes [$];
    longint sweep_of_busy [$];
    longint previous_sweep;
    longint bound;
    longint count;
    longint sum;
    int length;
    int first_length;
    int late_length;

    void'($urandom(7));
    errors = 0;
    slot = 0;
    epoch = FIRST_EPOCH;
    tick_slot = -1;
    checking = 1'b0;
    ex_ready = 1'b1;
    rst_n = 1'b0;
    bc_valid = 1'b0;
    bc_tick = 1'b0;
    bc_key = '0;
    bc_len = '0;
    bc_bucket_a = '0;
    bc_bucket_b = '0;
    bc_admit = 1'b0;
    bc_epoch = '0;

    // RESET
    repeat (8)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);
    checking = 1'b1;

    // INSERT JUST AHEAD OF THE FIRST SWEEP OPERATION
    // A new flow into bucket A 0 in the slot of the tick takes entry 0, which the next slot
    // sweeps before the key is written. The key write then delays the rest by one slot.
    first = make_flow(0, 9);
    first_length = 1000;
    send(first, first_length, 1'b1);
    first_epochs.push_back(epoch - 4'd1);
    first_packets.push_back(1);
    first_bytes.push_back(first_length);
    idle_sweep("insert before the first sweep operation", ENTRIES + 2);
    check_case(depth_12.insert_forwards == 1 && depth_4.insert_forwards == 1,
               "insert in the slot before the sweep operation of its entry");

    // HIT ON AN UNSEEN ENTRY JUST AHEAD OF ITS SWEEP OPERATION
    // The entry was carried, so only the hit of the tick slot sets its seen bit. It must be
    // carried again, and is exported with zero counts at the next epoch.
    idle(4);
    send(first, first_length + 1, 1'b1);
    first_epochs.push_back(epoch - 4'd1);
    first_packets.push_back(1);
    first_bytes.push_back(first_length + 1);
    idle_sweep("hit before the first sweep operation", ENTRIES + 1);
    check_case(depth_12.unseen_forwards == 1 && depth_4.unseen_forwards == 1,
               "hit on an unseen entry in the slot before its sweep operation");

    // BUSY FLOW
    // Entry 148, bucket A 37 way 0, written in idle slots. A flow that shares its bucket A
    // goes to entry 416, bucket B 40 way 0, because bucket A then holds more valid ways.
    busy = make_flow(37, 21);
    length = $urandom_range(64, 1518);
    send(busy, length);
    send_slot.push_back(last_slot);
    send_length.push_back(length);
    carried_b = make_flow(37, 40);
    send(carried_b, 800);
    previous_sweep = -1;
    idle(8);

    // A PACKET IN EVERY OTHER SLOT
    // The busy flow takes the odd slots after each tick. In the first epoch a new flow
    // replaces the packet just before the sweep operation of entry 200 (bucket A 50 way 0),
    // and in the second it hits there again with its seen bit clear. Subtable B gets the
    // same two cases from two flows that share bucket A 37 with the busy flow: an insert
    // into entry 336 (bucket B 20 way 0) in the first epoch, and in the second a hit on
    // entry 416, which the first sweep carried. Each is exported with zero counts in the
    // epoch after. In the first epoch the key write of the insert into entry 200 delays
    // the later operations by two slots.
    late = make_flow(50, 7);
    late_length = 700;
    inserted_b = make_flow(37, 20);
    for (int round = 0; round < BUSY_EPOCHS; round++) begin
      longint offset;
      tick_alone();
      busy_epochs.push_back(epoch - 4'd1);
      bound = round == 0 ? 2 * ENTRIES + 5 : 2 * ENTRIES + 1;
      sweep_of_busy.push_back(tick_slot + 2 + 2 * 148);
      offset = 1;
      while (!sweeps_done() || offset % 2 == 1) begin
        if (offset % 2 == 0)
          idle(1);
        else if (offset == 2 * 200 + 1 && round < 2)
          send(late, late_length + round);
        else if (offset == 2 * 336 + 3 && round == 0)
          send(inserted_b, 900);
        else if (offset == 2 * 416 + 1 && round == 1)
          send(carried_b, 801);
        else begin
          length = $urandom_range(64, 1518);
          send(busy, length);
          send_slot.push_back(last_slot);
          send_length.push_back(length);
        end
        offset++;
        watchdog($sformatf("busy epoch %0d", round), bound);
      end
      check_done($sformatf("busy epoch %0d", round), 1'b0, bound, bound);
      if (round < 2) begin
        late_epochs.push_back(epoch - 4'd1);
        late_packets.push_back(1);
        late_bytes.push_back(late_length + round);
      end
    end
    late_epochs.push_back(busy_epochs[2]);
    late_packets.push_back(0);
    late_bytes.push_back(0);
    inserted_b_epochs = '{busy_epochs[0], busy_epochs[1]};
    inserted_b_packets = '{1, 0};
    inserted_b_bytes = '{900, 0};
    carried_b_epochs = '{busy_epochs[0], busy_epochs[1], busy_epochs[2]};
    carried_b_packets = '{1, 1, 0};
    carried_b_bytes = '{800, 801, 0};
    first_epochs.push_back(busy_epochs[0]);
    first_packets.push_back(0);
    first_bytes.push_back(0);
    check_case(depth_12.insert_forwards == 3 && depth_12.unseen_forwards == 3 && depth_4.insert_forwards == 3
               && depth_4.unseen_forwards == 3,
               "insert and unseen hit before their sweep operations under a packet in every other slot");
    check_case(depth_12.insert_forwards_b == 1 && depth_12.unseen_forwards_b == 1 && depth_4.insert_forwards_b == 1
               && depth_4.unseen_forwards_b == 1,
               "insert and unseen hit before their sweep operations in subtable B");
    check_case(depth_12.hit_forwards >= 2 + BUSY_EPOCHS && depth_4.hit_forwards >= 2 + BUSY_EPOCHS,
               "busy flow hit in the slot before its sweep operation");

    // CLOSING EPOCH
    // No packet, so the busy flow's last counts leave at entry 148, one slot an operation.
    idle(2);
    tick_alone();
    busy_epochs.push_back(epoch - 4'd1);
    sweep_of_busy.push_back(tick_slot + 1 + 148);
    idle_sweep("closing epoch", ENTRIES + 1);

    // Each record of the busy flow holds the packets sent since its last sweep operation.
    previous_sweep = -1;
    foreach (sweep_of_busy[i]) begin
      count = 0;
      sum = 0;
      foreach (send_slot[j]) begin
        if (send_slot[j] > previous_sweep && send_slot[j] < sweep_of_busy[i]) begin
          count++;
          sum += send_length[j];
        end
      end
      busy_packets.push_back(count);
      busy_bytes.push_back(sum);
      previous_sweep = sweep_of_busy[i];
    end
    expect_records("busy flow", busy, 148, busy_epochs, busy_packets, busy_bytes);
    expect_records("flow of the first forwarding cases", first, 0, first_epochs, first_packets, first_bytes);
    expect_records("flow inserted and hit before its sweep operation", late, 200, late_epochs, late_packets, late_bytes);
    expect_records("flow inserted into subtable B before its sweep operation", inserted_b, 336, inserted_b_epochs,
                   inserted_b_packets, inserted_b_bytes);
    expect_records("flow hit in subtable B before its sweep operation", carried_b, 416, carried_b_epochs,
                   carried_b_packets, carried_b_bytes);

    // BURST OF NEW FLOWS AT THE TICK
    // Six inserts from the slot of the tick on. At depth 4 the last two are declined. The
    // sweep waits for every key write, one a slot after the burst.
    idle(4);
    foreach (burst[i])
      burst[i] = make_flow(10 + i, 30 + i);
    send(burst[0], 100, 1'b1);
    for (int i = 1; i < 6; i++)
      send(burst[i], 100 + i);
    idle_sweep("burst", ENTRIES + 6 + 6, ENTRIES + 6 + 4);

    // The next tick exports the burst once more, with zero counts.
    idle(2);
    tick_alone();
    idle_sweep("after the burst", ENTRIES + 1);
    begin
      logic [204:0] found [$];
      check_case(depth_12.records_of(burst[5].key, found) == 2 && depth_4.records_of(burst[5].key, found) == 0,
                 "insert declined at depth 4 with four keys pending, admitted at depth 12");
    end

    idle(8);
    if (!depth_12.quiet() || !depth_4.quiet())
      error("records or sweeps left at the end");
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 20000);
    error("run watchdog");
    finish_run();
  end

endmodule
