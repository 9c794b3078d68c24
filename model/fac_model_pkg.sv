// Slot-accurate reference model of fac at its ports.
package fac_model_pkg;

  typedef logic [147:0] desc_t;
  typedef logic [207:0] record_t;

  // CONFIGURATION ADDRESSES
  localparam logic [7:0] CFG_HASH_A = 8'h00;  // + 2j + h
  localparam logic [7:0] CFG_HASH_B = 8'h20;  // + 2j + h
  localparam logic [7:0] CFG_RATE   = 8'h40;  // + port
  localparam logic [7:0] CFG_PERIOD = 8'h50;
  localparam logic [7:0] CFG_SEED   = 8'h51;

  // DESCRIPTORS
  function automatic desc_t make_packet(logic [3:0] port, logic [13:0] length, logic [127:0] key);
    return {2'd0, port, length, key};
  endfunction

  function automatic desc_t make_config(logic [7:0] addr, logic [63:0] data);
    return {2'd1, 4'd0, 14'd0, 56'd0, addr, data};
  endfunction

  function automatic desc_t make_reserved(logic [1:0] kind, logic [3:0] port, logic [13:0] length, logic [127:0] key);
    return {kind, port, length, key};
  endfunction

  class fac_model;

    localparam int SLICES = 8;
    localparam int ENTRIES = 512;
    localparam int FIFOS = 16;          // slice queues 0-7, nodes 8-14, output stage 15
    localparam int OUTPUT_STAGE = 15;
    localparam int MAX_PENDING = 32;
    localparam longint MIN_TICK_GAP = 16;
    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
    localparam bit [36:0] BYTES_MAX = '1;
    localparam bit [26:0] PACKETS_MAX = '1;
    localparam bit [62:0] SEED_RESET = 63'h0123_4567_89AB_CDEF;

    int depth;                          // PENDING_DEPTH
    longint slot;                       // number of the next slot to be clocked

    // CONFIGURATION
    bit [127:0] hash_a [9];
    bit [127:0] hash_b [6];
    bit [17:0]  rate [16];
    bit [31:0]  period;
    bit [62:0]  lfsr;

    // EPOCH TIMER
    bit [3:0]   epoch;
    longint     last_tick;
    bit         ticked;
    longint     done_slot [SLICES];     // slot of the 512th sweep operation of the current epoch

    // BROADCAST PIPELINE
    // Indexed by top slot modulo 8. Slice slot t reads top slot t-5.
    bit         pipe_packet [8];
    bit [2:0]   pipe_slice [8];
    bit [127:0] pipe_key [8];
    bit [13:0]  pipe_length [8];
    bit [5:0]   pipe_bucket_a [8];
    bit [5:0]   pipe_bucket_b [8];
    bit         pipe_admit [8];
    bit         pipe_tick [8];
    bit [3:0]   pipe_epoch [8];

    // ENTRY TABLES
    bit         entry_valid [SLICES][ENTRIES];
    bit         entry_seen [SLICES][ENTRIES];
    bit [127:0] entry_key [SLICES][ENTRIES];
    bit [36:0]  entry_bytes [SLICES][ENTRIES];
    bit [26:0]  entry_packets [SLICES][ENTRIES];
    int         valid_count [SLICES];

    // PENDING BUFFERS
    // Entry 0 is the oldest. A word is subtable * 128 + bucket * 2 + way / 2.
    int         pending_entries [SLICES];
    int         pending_total [SLICES];
    int         pending_word [SLICES][MAX_PENDING];
    int         pending_count [SLICES][MAX_PENDING];
    longint     pending_opened [SLICES][MAX_PENDING];
    longint     pending_merged [SLICES][MAX_PENDING];

    // SWEEPERS
    bit         sweeping [SLICES];
    int         sweep_index [SLICES];
    bit [3:0]   sweep_epoch [SLICES];
    // Sweep operations of the last four slots, indexed by slot modulo 4.
    bit         sweep_op [SLICES][4];
    bit         sweep_has_record [SLICES][4];
    bit [207:0] sweep_record [SLICES][4];

    // EXPORT FIFOS
    bit [207:0] fifo_data [FIFOS][4];
    int         fifo_head [FIFOS];
    int         fifo_count [FIFOS];
    bit         last_child [FIFOS];     // child taken last by a 2:1 node

    // STATISTICS
    longint     stat_packets_accepted;
    longint     stat_bytes_accepted;
    longint     stat_packets_declined;
    longint     stat_bytes_declined;
    longint     stat_packets_exported;
    longint     stat_bytes_exported;
    longint     table_packets;
    longint     table_bytes;
    longint     flight_packets;         // records from sweep until exp_data
    longint     flight_bytes;
    longint     pipe_packets;           // packets accepted, not yet in their slice slot
    longint     pipe_bytes;
    longint     flight_records;

    function new(int pending_depth = 12);
      if (pending_depth < 1 || pending_depth > MAX_PENDING)
        $fatal(1, "fac_model: pending depth %0d out of range", pending_depth);
      depth = pending_depth;
      reset();
    endfunction

    function void reset();
      slot = 0;

      for (int j = 0; j < 9; j++) begin
        for (int i = 0; i < 128; i++)
          hash_a[j][i] = (i % 9 == j);
      end
      for (int j = 0; j < 6; j++) begin
        for (int i = 0; i < 128; i++)
          hash_b[j][i] = (i % 6 == j);
      end
      foreach (rate[p])
        rate[p] = '1;
      period = 0;
      lfsr = SEED_RESET;

      epoch = 0;
      last_tick = 0;
      ticked = 0;
      foreach (done_slot[s])
        done_slot[s] = NEVER;

      for (int i = 0; i < 8; i++) begin
        pipe_packet[i] = 0;
        pipe_tick[i] = 0;
      end

      for (int s = 0; s < SLICES; s++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          entry_valid[s][e] = 0;
          entry_seen[s][e] = 0;
        end
        valid_count[s] = 0;
        pending_entries[s] = 0;
        pending_total[s] = 0;
        sweeping[s] = 0;
        sweep_index[s] = 0;
        for (int k = 0; k < 4; k++) begin
          sweep_op[s][k] = 0;
          sweep_has_record[s][k] = 0;
        end
      end

      for (int f = 0; f < FIFOS; f++) begin
        fifo_head[f] = 0;
        fifo_count[f] = 0;
        last_child[f] = 1;
      end

      stat_packets_accepted = 0;
      stat_bytes_accepted = 0;
      stat_packets_declined = 0;
      stat_bytes_declined = 0;
      stat_packets_exported = 0;
      stat_bytes_exported = 0;
      table_packets = 0;
      table_bytes = 0;
      flight_packets = 0;
      flight_bytes = 0;
      pipe_packets = 0;
      pipe_bytes = 0;
      flight_records = 0;
    endfunction

    // OUTPUTS
    function bit exp_valid();
      return fifo_count[OUTPUT_STAGE] != 0;
    endfunction

    function record_t exp_data();
      if (fifo_count[OUTPUT_STAGE] == 0)
        return '0;
      return fifo_data[OUTPUT_STAGE][fifo_head[OUTPUT_STAGE]];
    endfunction

    // ONE SLOT
    function void clock(bit desc_valid, desc_t desc_data, bit exp_ready);
      bit [147:0] descriptor;
      int delivered;

      descriptor = desc_data;
      export_edge(exp_ready);
      for (int s = 0; s < SLICES; s++)
        slice_slot(s);
      delivered = int'((slot + 3) % 8);
      pipe_packet[delivered] = 0;
      pipe_tick[delivered] = 0;
      top_slot(desc_valid, descriptor);
      slot++;
    endfunction

    // HELPERS
    function logic [2:0] slice_of(logic [127:0] key);
      bit [8:0] hash;
      hash = hash_a_of(key);
      return hash[8:6];
    endfunction

    function logic [5:0] bucket_a_of(logic [127:0] key);
      bit [8:0] hash;
      hash = hash_a_of(key);
      return hash[5:0];
    endfunction

    function logic [5:0] bucket_b_of(logic [127:0] key);
      return hash_b_of(key);
    endfunction

    function logic [23:0] next_draw();
      bit [62:0] state;
      state = lfsr_advance(lfsr);
      return state[23:0];
    endfunction

    // STATISTICS
    function longint packets_accepted();
      return stat_packets_accepted;
    endfunction

    function longint packets_declined();
      return stat_packets_declined;
    endfunction

    function longint packets_exported();
      return stat_packets_exported;
    endfunction

    function longint bytes_accepted();
      return stat_bytes_accepted;
    endfunction

    function longint bytes_declined();
      return stat_bytes_declined;
    endfunction

    function longint bytes_exported();
      return stat_bytes_exported;
    endfunction

    // Packets still in the broadcast pipeline are included, so that
    // conservation holds at every slot.
    function longint packets_in_table();
      return table_packets + flight_packets + pipe_packets;
    endfunction

    function longint bytes_in_table();
      return table_bytes + flight_bytes + pipe_bytes;
    endfunction

    function int valid_entries(int slice);
      return valid_count[slice];
    endfunction

    // Index of the valid entry that holds a key, or -1.
    function int entry_index(int slice, logic [127:0] key);
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[slice][e] && entry_key[slice][e] == key)
          return e;
      end
      return -1;
    endfunction

    function int bucket_valid(int slice, int sub, int bucket);
      int count;
      count = 0;
      for (int way = 0; way < 4; way++)
        count += int'(entry_valid[slice][256 * sub + 4 * bucket + way]);
      return count;
    endfunction

    // Blocks of 32 entries, one per subtable and bucket[5:3], that hold a
    // valid entry with its seen bit set.
    function bit [15:0] seen_blocks(int slice);
      bit [15:0] blocks;
      blocks = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[slice][e] && entry_seen[slice][e])
          blocks[e / 32] = 1;
      end
      return blocks;
    endfunction

    // A key that a packet would find in a block, or 0 if there is none. After a
    // matrix write an entry may sit where its key no longer leads.
    function bit block_key(int slice, int block, output logic [127:0] key);
      int e;
      key = '0;
      for (int i = 32 * block; i < 32 * block + 32; i++) begin
        if (entry_valid[slice][i] && slice_of(entry_key[slice][i]) == 3'(slice)) begin
          e = lookup_index(slice, entry_key[slice][i]);
          if (e == i) begin
            key = entry_key[slice][i];
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Entry that a packet of the key would hit, or -1.
    function int lookup_index(int slice, logic [127:0] key);
      int base [2];
      base[0] = 4 * int'(bucket_a_of(key));
      base[1] = 256 + 4 * int'(bucket_b_of(key));
      for (int sub = 0; sub < 2; sub++) begin
        for (int way = 0; way < 4; way++) begin
          if (entry_valid[slice][base[sub] + way] && entry_key[slice][base[sub] + way] == key)
            return base[sub] + way;
        end
      end
      return -1;
    endfunction

    function int pending_keys(int slice);
      return pending_total[slice];
    endfunction

    // The complement of the slice's ex_sweep_done.
    function bit sweep_busy(int slice);
      return sweeping[slice] || done_slot[slice] == slot - 1;
    endfunction

    function int epoch_number();
      return int'(epoch);
    endfunction

    function longint records_in_flight();
      return flight_records;
    endfunction

    function longint slot_number();
      return slot;
    endfunction

    // No packet, tick, pending key, sweep or record is left anywhere.
    function bit idle();
      if (flight_records != 0 || pipe_packets != 0)
        return 0;
      for (int i = 0; i < 8; i++) begin
        if (pipe_tick[i])
          return 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (sweeping[s] || pending_entries[s] != 0)
          return 0;
      end
      return 1;
    endfunction

    // HASHES AND DRAW
    function bit [8:0] hash_a_of(bit [127:0] key);
      bit [8:0] hash;
      for (int j = 0; j < 9; j++)
        hash[j] = ^(key & hash_a[j]);
      return hash;
    endfunction

    function bit [5:0] hash_b_of(bit [127:0] key);
      bit [5:0] hash;
      for (int j = 0; j < 6; j++)
        hash[j] = ^(key & hash_b[j]);
      return hash;
    endfunction

    function bit [62:0] lfsr_advance(bit [62:0] state);
      bit feedback;
      for (int i = 0; i < 24; i++) begin
        feedback = state[62] ^ state[61];
        state = {state[61:0], feedback};
      end
      return state;
    endfunction

    // EXPORT PATH
    function void fifo_push(int f, bit [207:0] record);
      int capacity;
      capacity = (f < SLICES) ? 4 : 2;
      if (fifo_count[f] >= capacity)
        $error("fac_model: FIFO %0d overflows at slot %0d", f, slot);
      fifo_data[f][(fifo_head[f] + fifo_count[f]) % 4] = record;
      fifo_count[f]++;
    endfunction

    function bit [207:0] fifo_pop(int f);
      bit [207:0] record;
      record = fifo_data[f][fifo_head[f]];
      fifo_head[f] = (fifo_head[f] + 1) % 4;
      fifo_count[f]--;
      return record;
    endfunction

    // Every decision uses the counts after the previous edge.
    function void export_edge(bit exp_ready);
      int take [FIFOS];
      bit leave;
      bit [207:0] record;
      int child;

      leave = fifo_count[OUTPUT_STAGE] != 0 && exp_ready;

      for (int n = SLICES; n < OUTPUT_STAGE; n++) begin
        bit lower;
        bit upper;
        child = 2 * (n - SLICES);
        lower = fifo_count[child] != 0;
        upper = fifo_count[child + 1] != 0;
        take[n] = -1;
        if (fifo_count[n] < 2) begin
          if (lower && upper)
            take[n] = last_child[n] ? 0 : 1;
          else if (lower)
            take[n] = 0;
          else if (upper)
            take[n] = 1;
        end
      end
      take[OUTPUT_STAGE] = (fifo_count[OUTPUT_STAGE] < 2 && fifo_count[OUTPUT_STAGE - 1] != 0) ? 0 : -1;

      if (leave) begin
        record = fifo_pop(OUTPUT_STAGE);
        stat_packets_exported += longint'(record[191:165]);
        stat_bytes_exported += longint'(record[164:128]);
        flight_packets -= longint'(record[191:165]);
        flight_bytes -= longint'(record[164:128]);
        flight_records--;
      end

      if (take[OUTPUT_STAGE] >= 0)
        fifo_push(OUTPUT_STAGE, fifo_pop(OUTPUT_STAGE - 1));

      for (int n = OUTPUT_STAGE - 1; n >= SLICES; n--) begin
        if (take[n] >= 0) begin
          child = 2 * (n - SLICES) + take[n];
          fifo_push(n, fifo_pop(child));
          last_child[n] = take[n][0];
        end
      end
    endfunction

    // TOP SLOT
    function void top_slot(bit desc_valid, bit [147:0] descriptor);
      int index;
      bit all_done;

      index = int'(slot % 8);
      pipe_packet[index] = 0;
      pipe_tick[index] = 0;
      pipe_epoch[index] = epoch;

      // Epoch tick, with PERIOD as written before this slot
      all_done = 1;
      if (ticked) begin
        for (int s = 0; s < SLICES; s++) begin
          if (done_slot[s] > slot - 2)
            all_done = 0;
        end
      end
      if (period != 0 && slot - last_tick >= longint'(period) && slot - last_tick >= MIN_TICK_GAP && all_done) begin
        pipe_tick[index] = 1;
        epoch++;
        last_tick = slot;
        ticked = 1;
        foreach (done_slot[s])
          done_slot[s] = NEVER;
      end

      if (!desc_valid)
        return;
      case (descriptor[147:146])
        2'd0: accept_packet(index, descriptor);
        2'd1: write_config(descriptor[71:64], descriptor[63:0]);
        default: ;
      endcase
    endfunction

    function void accept_packet(int index, bit [147:0] descriptor);
      bit [3:0] port;
      bit [13:0] length;
      bit [127:0] key;
      bit [8:0] hash;
      bit [31:0] product;
      bit [23:0] threshold;

      port = descriptor[145:142];
      length = descriptor[141:128];
      key = descriptor[127:0];

      lfsr = lfsr_advance(lfsr);
      product = 32'(length) * 32'(rate[port]);
      threshold = (product > 32'h00FF_FFFF) ? 24'hFF_FFFF : product[23:0];
      hash = hash_a_of(key);

      pipe_packet[index] = 1;
      pipe_slice[index] = hash[8:6];
      pipe_key[index] = key;
      pipe_length[index] = length;
      pipe_bucket_a[index] = hash[5:0];
      pipe_bucket_b[index] = hash_b_of(key);
      pipe_admit[index] = lfsr[23:0] < threshold || product > 32'h00FF_FFFF;

      stat_packets_accepted++;
      stat_bytes_accepted += longint'(length);
      pipe_packets++;
      pipe_bytes += longint'(length);
    endfunction

    function void write_config(bit [7:0] address, bit [63:0] data);
      if (address < CFG_HASH_A + 8'd18)
        hash_a[address[4:1]][64 * address[0] +: 64] = data;
      else if (address >= CFG_HASH_B && address < CFG_HASH_B + 8'd12)
        hash_b[address[3:1]][64 * address[0] +: 64] = data;
      else if (address >= CFG_RATE && address < CFG_RATE + 8'd16)
        rate[address[3:0]] = data[17:0];
      else if (address == CFG_PERIOD)
        period = data[31:0];
      else if (address == CFG_SEED)
        lfsr = (data[62:0] == 0) ? 63'd1 : data[62:0];
    endfunction

    // SLICE SLOT
    function void slice_slot(int s);
      int index;
      int phase;
      int in_flight;
      bit packet;
      bit tick;

      index = int'((slot + 3) % 8);
      packet = pipe_packet[index] && pipe_slice[index] == 3'(s);
      tick = pipe_tick[index];

      // Record of the sweep operation four slots back
      phase = int'(slot % 4);
      if (sweep_has_record[s][phase])
        fifo_push(s, sweep_record[s][phase]);
      sweep_op[s][phase] = 0;
      sweep_has_record[s][phase] = 0;
      in_flight = 0;
      for (int k = 0; k < 4; k++)
        in_flight += int'(sweep_op[s][k]);

      if (packet) begin
        pipe_packets--;
        pipe_bytes -= longint'(pipe_length[index]);
        update(s, pipe_key[index], pipe_length[index], pipe_bucket_a[index], pipe_bucket_b[index], pipe_admit[index]);
      end
      else if (pending_entries[s] != 0 && pending_opened[s][0] <= slot - 2) begin
        write_key(s);
      end
      else if (sweeping[s] && sweep_sees_empty(s) && fifo_count[s] + in_flight < 4) begin
        sweep(s, phase);
      end

      if (tick) begin
        sweeping[s] = 1;
        sweep_index[s] = 0;
        sweep_epoch[s] = pipe_epoch[index];
      end
    endfunction

    // The buffer counts as empty to a sweep when its only entry was opened by the insert of
    // the previous slot, which the slice forwards to the sweep instead.
    function bit sweep_sees_empty(int s);
      return pending_entries[s] == 0 || (pending_entries[s] == 1 && pending_opened[s][0] == slot - 1);
    endfunction

    function void update(int s, bit [127:0] key, bit [13:0] length, bit [5:0] bucket_a, bit [5:0] bucket_b, bit admit);
      int base [2];
      int hit;
      int free_count [2];
      int free_way [2];
      int chosen;
      int e;
      bit [36:0] bytes;
      bit [26:0] packets;

      base[0] = 4 * int'(bucket_a);
      base[1] = 256 + 4 * int'(bucket_b);

      // Lookup in the order A0 to A3, B0 to B3
      hit = -1;
      for (int sub = 0; sub < 2; sub++) begin
        free_count[sub] = 0;
        free_way[sub] = -1;
        for (int way = 0; way < 4; way++) begin
          e = base[sub] + way;
          if (entry_valid[s][e]) begin
            if (hit < 0 && entry_key[s][e] == key)
              hit = e;
          end
          else begin
            free_count[sub]++;
            if (free_way[sub] < 0)
              free_way[sub] = way;
          end
        end
      end

      // Hit
      if (hit >= 0) begin
        bytes = entry_bytes[s][hit];
        packets = entry_packets[s][hit];
        bytes = (BYTES_MAX - bytes < 37'(length)) ? BYTES_MAX : bytes + 37'(length);
        packets = (packets == PACKETS_MAX) ? PACKETS_MAX : packets + 27'd1;
        table_bytes += longint'(bytes) - longint'(entry_bytes[s][hit]);
        table_packets += longint'(packets) - longint'(entry_packets[s][hit]);
        entry_bytes[s][hit] = bytes;
        entry_packets[s][hit] = packets;
        entry_seen[s][hit] = 1;
        return;
      end

      // Declines
      if (!admit || (free_count[0] == 0 && free_count[1] == 0) || pending_total[s] >= depth) begin
        stat_packets_declined++;
        stat_bytes_declined += longint'(length);
        return;
      end

      // Insert, subtable A on a tie of valid ways
      chosen = (free_count[0] >= free_count[1]) ? 0 : 1;
      e = base[chosen] + free_way[chosen];
      entry_valid[s][e] = 1;
      entry_key[s][e] = key;
      entry_bytes[s][e] = 37'(length);
      entry_packets[s][e] = 27'd1;
      entry_seen[s][e] = 1;
      valid_count[s]++;
      table_bytes += longint'(length);
      table_packets++;
      add_pending(s, e / 2);
    endfunction

    function void add_pending(int s, int word);
      for (int i = 0; i < pending_entries[s]; i++) begin
        if (pending_word[s][i] == word) begin
          pending_count[s][i]++;
          pending_merged[s][i] = slot;
          pending_total[s]++;
          return;
        end
      end
      pending_word[s][pending_entries[s]] = word;
      pending_count[s][pending_entries[s]] = 1;
      pending_opened[s][pending_entries[s]] = slot;
      pending_merged[s][pending_entries[s]] = -1;
      pending_entries[s]++;
      pending_total[s]++;
    endfunction

    // An insert merged in the previous slot keeps the word pending for
    // another write, because that write carried the older read of the word.
    function void write_key(int s);
      if (pending_merged[s][0] == slot - 1)
        return;
      pending_total[s] -= pending_count[s][0];
      for (int i = 1; i < pending_entries[s]; i++) begin
        pending_word[s][i - 1] = pending_word[s][i];
        pending_count[s][i - 1] = pending_count[s][i];
        pending_opened[s][i - 1] = pending_opened[s][i];
        pending_merged[s][i - 1] = pending_merged[s][i];
      end
      pending_entries[s]--;
    endfunction

    function void sweep(int s, int phase);
      int e;
      bit [207:0] record;

      e = sweep_index[s];
      sweep_op[s][phase] = 1;
      if (entry_valid[s][e]) begin
        record = {sweep_epoch[s], 3'(s), 1'(e / 256), 6'((e / 4) % 64), 2'(e % 4),
                  entry_packets[s][e], entry_bytes[s][e], entry_key[s][e]};
        sweep_record[s][phase] = record;
        sweep_has_record[s][phase] = 1;
        flight_records++;
        flight_packets += longint'(entry_packets[s][e]);
        flight_bytes += longint'(entry_bytes[s][e]);
        table_packets -= longint'(entry_packets[s][e]);
        table_bytes -= longint'(entry_bytes[s][e]);
        if (entry_seen[s][e]) begin
          entry_bytes[s][e] = 0;
          entry_packets[s][e] = 0;
          entry_seen[s][e] = 0;
        end
        else begin
          entry_valid[s][e] = 0;
          valid_count[s]--;
        end
      end

      sweep_index[s]++;
      if (sweep_index[s] == ENTRIES) begin
        sweeping[s] = 0;
        done_slot[s] = slot;
      end
    endfunction

  endclass

endpackage
