// Counter saturation of the update unit, checked at the counter write and the record.
`timescale 1ns/1ps
module fac_saturation_tb;

  localparam logic [36:0] BYTES_MAX = '1;
  localparam logic [26:0] PACKETS_MAX = '1;
  localparam logic [3:0]  EPOCH = 4'd9;

  typedef enum {IDLE, HIT, INSERT, SWEEP} operation_t;

  typedef struct {
    string        name;
    int           due;      // cycle of the counter write
    logic [8:0]   entry;
    logic [63:0]  written;
    bit           exported;
    logic [63:0]  held;     // counts before a sweep
  } expected_t;

  logic             clk;
  logic             reset_n;
  logic             update;
  logic             fresh;
  logic             push;
  logic             sweep;
  logic             entry_sub;
  logic [5:0]       entry_bucket;
  logic [1:0]       entry_way;
  logic [13:0]      len;
  logic [127:0]     key;
  logic [3:0]       epoch;
  logic [7:0][63:0] read_data;
  logic [7:0]       write_enable;
  logic [5:0]       write_address;
  logic [63:0]      write_data;
  logic             sweep_s2;
  logic             sweep_s3;
  logic             record_push;
  logic [204:0]     record;

  logic [63:0]      memory [8][64];
  logic [63:0]      counts [512];   // {packets, bytes} in operation order
  expected_t        expected [$];
  int               cycle;
  int unsigned      errors;
  int unsigned      writes;
  int unsigned      records;
  int unsigned      issued;
  bit               checking;

  fac_update dut (
    .clk(clk),
    .reset_n(reset_n),
    .update(update),
    .fresh(fresh),
    .push(push),
    .sweep(sweep),
    .entry_sub(entry_sub),
    .entry_bucket(entry_bucket),
    .entry_way(entry_way),
    .len(len),
    .key(key),
    .packet_key(key),
    .swept_inserted(1'b0),
    .epoch(epoch),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .sweep_s2(sweep_s2),
    .sweep_s3(sweep_s3),
    .record_push(record_push),
    .record(record)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #0.4165 clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // COUNTER MEMORIES
  // A read of the word written at the same edge returns the old word inverted, as the
  // project's memory model does, so that a missed bypass shows in the sum.
  always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (write_enable[i] && write_address == entry_bucket)
        read_data[i] <= ~memory[i][entry_bucket];
      else
        read_data[i] <= memory[i][entry_bucket];
      if (write_enable[i])
        memory[i][write_address] <= write_data;
    end
  end

  // EXPECTED COUNTS
  function automatic logic [36:0] add_bytes(logic [36:0] bytes, logic [13:0] length);
    longint sum;
    sum = longint'(bytes) + longint'(length);
    return sum > longint'(BYTES_MAX) ? BYTES_MAX : 37'(sum);
  endfunction

  function automatic logic [26:0] add_packet(logic [26:0] packets);
    longint sum;
    sum = longint'(packets) + 1;
    return sum > longint'(PACKETS_MAX) ? PACKETS_MAX : 27'(sum);
  endfunction

  function automatic logic [8:0] entry_at(bit subtable, int bucket, int way);
    return {subtable, 6'(bucket), 2'(way)};
  endfunction

  function automatic logic [127:0] key_of(logic [8:0] entry);
    return {8{7'h2B, entry}};
  endfunction

  // Memory contents are not reset, so an entry starts from whatever is loaded here.
  task automatic preload(logic [8:0] entry, logic [26:0] packets, logic [36:0] bytes);
    counts[entry] = {packets, bytes};
    memory[{entry[8], entry[1:0]}][entry[7:2]] = {packets, bytes};
  endtask

  // OPERATIONS
  // One operation a cycle, driven just after the edge. Idle cycles leave the entry, length
  // and key unknown, so that nothing in them can reach a count.
  task automatic operate(string name, operation_t operation, logic [8:0] entry = 'x,
                         logic [13:0] length = 'x);
    expected_t item;

    if (operation != IDLE) begin
      item.name = name;
      item.due = cycle + 2;
      item.entry = entry;
      item.exported = operation == SWEEP;
      item.held = counts[entry];
      case (operation)
        HIT:     counts[entry] = {add_packet(counts[entry][63:37]), add_bytes(counts[entry][36:0], length)};
        INSERT:  counts[entry] = {27'd1, 23'd0, length};
        default: counts[entry] = '0;
      endcase
      item.written = counts[entry];
      expected.push_back(item);
      issued++;
    end

    update = operation != IDLE;
    fresh = operation == INSERT;
    push = operation == SWEEP;
    sweep = operation == SWEEP;
    {entry_sub, entry_bucket, entry_way} = entry;
    len = length;
    key = operation == IDLE ? 'x : key_of(entry);
    @(posedge clk);
    #0.1;
    update = 1'b0;
    fresh = 1'b0;
    push = 1'b0;
    sweep = 1'b0;
    {entry_sub, entry_bucket, entry_way} = 'x;
    len = 'x;
    key = 'x;
  endtask

  task automatic pause(int cycles);
    repeat (cycles) operate("", IDLE);
  endtask

  // CHECKS
  function automatic void check_write(expected_t item);
    logic [7:0]   enable;
    logic [204:0] exported;

    enable = 8'b1 << {item.entry[8], item.entry[1:0]};
    writes++;
    if (write_enable !== enable || write_address !== item.entry[7:2] || write_data !== item.written) begin
      errors++;
      $error("mismatch in case '%s': entry %0d wrote enable %b address %0d packets %0d bytes %0d, expected enable %b address %0d packets %0d bytes %0d",
             item.name, item.entry, write_enable, write_address, write_data[63:37], write_data[36:0],
             enable, item.entry[7:2], item.written[63:37], item.written[36:0]);
    end else begin
      $display("checked packets %9d bytes %12d in case '%s'", write_data[63:37], write_data[36:0], item.name);
    end

    if (record_push !== item.exported) begin
      errors++;
      $error("mismatch in case '%s': record_push %b, expected %b", item.name, record_push, item.exported);
    end else if (item.exported) begin
      records++;
      exported = {EPOCH, item.entry, item.held, key_of(item.entry)};
      if (record !== exported) begin
        errors++;
        $error("mismatch in case '%s': record packets %0d bytes %0d, expected packets %0d bytes %0d",
               item.name, record[191:165], record[164:128], item.held[63:37], item.held[36:0]);
      end else begin
        $display("checked packets %9d bytes %12d in the record of case '%s'", record[191:165], record[164:128],
                 item.name);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if (expected.size() != 0 && expected[0].due == cycle) begin
        check_write(expected.pop_front());
      end else if (write_enable !== 8'b0 || record_push !== 1'b0) begin
        errors++;
        $error("mismatch in cycle %0d: write_enable %b record_push %b with no operation due", cycle,
               write_enable, record_push);
      end
    end
  end

  // STIMULUS
  initial begin
    cycle = 0;
    errors = 0;
    writes = 0;
    records = 0;
    issued = 0;
    checking = 1'b0;
    epoch = EPOCH;
    reset_n = 1'b0;
    update = 1'b0;
    fresh = 1'b0;
    push = 1'b0;
    sweep = 1'b0;
    {entry_sub, entry_bucket, entry_way} = 'x;
    len = 'x;
    key = 'x;

    // Single updates
    preload(entry_at(0, 5, 0), 27'd5000, 37'd1000000);
    preload(entry_at(0, 6, 1), 27'd100, BYTES_MAX - 37'd1501);
    preload(entry_at(0, 7, 2), 27'd100, BYTES_MAX - 37'd1500);
    preload(entry_at(0, 8, 3), 27'd100, BYTES_MAX - 37'd1499);
    preload(entry_at(1, 9, 0), 27'd100, BYTES_MAX - 37'd1);
    preload(entry_at(1, 10, 1), 27'd100, BYTES_MAX);
    preload(entry_at(1, 11, 2), PACKETS_MAX - 27'd2, 37'd64000);
    preload(entry_at(1, 12, 3), PACKETS_MAX - 27'd1, 37'd64000);
    preload(entry_at(0, 13, 0), PACKETS_MAX, 37'd64000);
    preload(entry_at(0, 14, 1), PACKETS_MAX - 27'd1, BYTES_MAX - 37'd1500);
    preload(entry_at(0, 15, 2), PACKETS_MAX, BYTES_MAX - 37'd100);
    preload(entry_at(1, 16, 3), PACKETS_MAX, BYTES_MAX);
    preload(entry_at(1, 17, 0), PACKETS_MAX, BYTES_MAX);
    preload(entry_at(0, 18, 3), 27'h5A5A5A5, 37'h0A5A5A5A5A);

    // Back to back on one entry
    preload(entry_at(0, 20, 1), PACKETS_MAX - 27'd2, BYTES_MAX - 37'd3700);
    preload(entry_at(1, 21, 2), PACKETS_MAX - 27'd1, BYTES_MAX - 37'd2000);
    preload(entry_at(1, 21, 3), PACKETS_MAX - 27'd3, BYTES_MAX - 37'd32761);
    preload(entry_at(0, 22, 0), PACKETS_MAX - 27'd1, BYTES_MAX - 37'd1000);
    preload(entry_at(0, 22, 1), PACKETS_MAX, BYTES_MAX - 37'd10);
    preload(entry_at(1, 22, 0), PACKETS_MAX - 27'd1, BYTES_MAX - 37'd40);
    preload(entry_at(0, 25, 0), PACKETS_MAX, BYTES_MAX - 37'd1);
    preload(entry_at(1, 25, 0), 27'd7, 37'd9000);

    // Sweeps and inserts behind saturation
    preload(entry_at(1, 30, 1), PACKETS_MAX - 27'd1, BYTES_MAX - 37'd100);
    preload(entry_at(0, 31, 2), PACKETS_MAX, BYTES_MAX - 37'd700);
    preload(entry_at(0, 31, 3), 27'd40, 37'd40000);
    preload(entry_at(0, 32, 3), PACKETS_MAX - 27'd1, BYTES_MAX - 37'd50);

    // RESET
    repeat (4) @(posedge clk);
    #0.1;
    reset_n = 1'b1;
    checking = 1'b1;
    pause(2);

    // SINGLE UPDATES
    operate("mid-range control", HIT, entry_at(0, 5, 0), 14'd1500);
    operate("bytes one short of all ones", HIT, entry_at(0, 6, 1), 14'd1500);
    operate("bytes exactly all ones", HIT, entry_at(0, 7, 2), 14'd1500);
    operate("bytes one over all ones", HIT, entry_at(0, 8, 3), 14'd1500);
    operate("bytes far over, longest packet", HIT, entry_at(1, 9, 0), 14'd16383);
    operate("bytes already all ones", HIT, entry_at(1, 10, 1), 14'd64);
    operate("packets two short of all ones", HIT, entry_at(1, 11, 2), 14'd64);
    operate("packets reach all ones", HIT, entry_at(1, 12, 3), 14'd64);
    operate("packets already all ones", HIT, entry_at(0, 13, 0), 14'd64);
    operate("both reach all ones", HIT, entry_at(0, 14, 1), 14'd1500);
    operate("both over all ones", HIT, entry_at(0, 15, 2), 14'd1500);
    operate("both already all ones", HIT, entry_at(1, 16, 3), 14'd16383);
    operate("insert over an all-ones word", INSERT, entry_at(1, 17, 0), 14'd1500);
    operate("insert, longest packet", INSERT, entry_at(0, 18, 3), 14'd16383);
    pause(3);

    // BYPASS AT DISTANCE 1
    repeat (4)
      operate("distance 1, both saturate", HIT, entry_at(0, 20, 1), 14'd1500);
    pause(3);

    // BYPASS AT DISTANCE 2
    repeat (3) begin
      operate("distance 2, bytes saturate first", HIT, entry_at(1, 21, 2), 14'd1200);
      operate("distance 2, longest packets", HIT, entry_at(1, 21, 3), 14'd16383);
    end
    pause(3);

    // MEMORY AT DISTANCE 3
    // Three entries at one address of three memories, each read after its own write.
    repeat (3) begin
      operate("distance 3, subtable A way 0", HIT, entry_at(0, 22, 0), 14'd600);
      operate("distance 3, subtable A way 1", HIT, entry_at(0, 22, 1), 14'd9);
      operate("distance 3, subtable B way 0", HIT, entry_at(1, 22, 0), 14'd30);
    end
    pause(3);

    // NEIGHBOUR OF A SATURATED ENTRY
    // Two entries that differ only in the subtable, so a wrong bypass would carry the
    // saturated sum into the other.
    repeat (3) begin
      operate("saturated entry beside a neighbour", HIT, entry_at(0, 25, 0), 14'd1500);
      operate("neighbour of a saturated entry", HIT, entry_at(1, 25, 0), 14'd1500);
    end
    pause(3);

    // SWEEP BEHIND SATURATION
    operate("saturate before a sweep", HIT, entry_at(1, 30, 1), 14'd1500);
    operate("sweep at distance 1", SWEEP, entry_at(1, 30, 1));
    operate("count from zero after a sweep", HIT, entry_at(1, 30, 1), 14'd1500);
    operate("count again after a sweep", HIT, entry_at(1, 30, 1), 14'd1500);
    pause(3);

    operate("saturate two before a sweep", HIT, entry_at(0, 31, 2), 14'd1500);
    operate("neighbour between", HIT, entry_at(0, 31, 3), 14'd100);
    operate("sweep at distance 2", SWEEP, entry_at(0, 31, 2));
    operate("neighbour between", HIT, entry_at(0, 31, 3), 14'd100);
    operate("count from zero two after a sweep", HIT, entry_at(0, 31, 2), 14'd1500);
    pause(3);

    // INSERT BEHIND AN EVICTION
    operate("saturate before an eviction", HIT, entry_at(0, 32, 3), 14'd1500);
    operate("evict the saturated entry", SWEEP, entry_at(0, 32, 3));
    operate("insert behind the eviction", INSERT, entry_at(0, 32, 3), 14'd700);
    operate("hit behind the insert", HIT, entry_at(0, 32, 3), 14'd700);
    pause(4);

    // SUMMARY
    if (expected.size() != 0) begin
      errors++;
      $error("mismatch: %0d counter writes never checked", expected.size());
    end
    if (writes != issued || writes == 0) begin
      errors++;
      $error("mismatch: %0d operations issued, %0d writes checked", issued, writes);
    end
    if (errors == 0)
      $display("SATURATION PASS: %0d counter writes and %0d records checked", writes, records);
    else
      $fatal(1, "SATURATION FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
