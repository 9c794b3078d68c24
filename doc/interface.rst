Interface specification
=======================

BAMBERG-FAC takes one 148-bit descriptor per cycle from the packet parser and keeps byte and packet counts for up to 4,096 flows. At the end of every epoch it sends one 208-bit record for each cached flow to the statistics export engine. This document gives everything that can be seen at the ports of ``fac`` and of its partition ``fac_slice``, cycle by cycle where a test can observe it. The testbench and the reference model are written from it.

Clock and reset
---------------

Every register and memory runs on ``clk`` (833 ps). There is one reset, ``rst_n``, active low.

Ports of fac
------------

============= ===== ===== ============================================================
port          dir   width meaning
============= ===== ===== ============================================================
clk           in    1     clock
rst_n         in    1     reset, asserted asynchronously, released through a synchronizer
desc_valid    in    1     descriptor valid
desc_ready    out   1     descriptor accepted when high at the same rising edge
desc_data     in    148   descriptor, format below
exp_valid     out   1     export record valid
exp_ready     in    1     export record taken when high at the same rising edge
exp_data      out   208   export record, format below
scan_en       in    1     scan shift enable (0 in functional mode)
scan_in       in    16    scan chain inputs
scan_out      out   16    scan chain outputs
============= ===== ===== ============================================================

A transfer happens at a rising edge at which valid and ready are both high. ``desc_ready`` is high in every cycle outside reset, so the parser is never held back. ``exp_valid`` and ``exp_data`` are held until the record is taken.

Descriptor format
-----------------

========== ======= ===========================================
bits       field   meaning
========== ======= ===========================================
147:146    type    0 packet, 1 configuration write, 2 and 3 reserved
145:142    port    ingress port, selects the admission rate
141:128    length  packet length in bytes
127:0      key     flow key (packet) or address and data (configuration)
========== ======= ===========================================

Reserved types are accepted and have no effect. They do not advance the draw generator and take no slice slot.

A configuration write carries its address in ``key[71:64]`` and its data in ``key[63:0]``. Its other fields are ignored.

Export record format
--------------------

======== ========= ===================================================
bits     field     meaning
======== ========= ===================================================
207:204  epoch     number of the epoch that closed
203:201  slice     slice that held the entry
200      subtable  0 for subtable A, 1 for subtable B
199:194  bucket    bucket index in that subtable
193:192  way       way in the bucket
191:165  packets   packets counted, saturating at all ones
164:128  bytes     bytes counted, saturating at all ones
127:0    key       flow key
======== ========= ===================================================

Configuration registers
-----------------------

A configuration write accepted in slot *a* (see Timing) takes effect for every descriptor accepted after it.

=================== ============ ===== ========================================= ==============================
address             name         bits  function                                  reset value
=================== ============ ===== ========================================= ==============================
0x00 + 2j + h       HASH_A[j]    64    bits 64h+63 to 64h of column j, j = 0..8  bit i of column j set when i mod 9 = j
0x20 + 2j + h       HASH_B[j]    64    bits 64h+63 to 64h of column j, j = 0..5  bit i of column j set when i mod 6 = j
0x40 + p            RATE[p]      18    admission rate of port p, data[17:0]      0x3FFFF
0x50                PERIOD       32    epoch period in slots, data[31:0]         0
                                       (0 stops the timer)
0x51                SEED         63    loads the draw generator, data[62:0]      see draw generator
=================== ============ ===== ========================================= ==============================

A write to any other address has no effect. There are no readable registers.

Hashes
------

Both hashes are H3 hashes over the 128-bit key. Bit j of hash A is the parity of ``key & HASH_A[j]`` for j = 0..8, and bit j of hash B is the parity of ``key & HASH_B[j]`` for j = 0..5.

- slice = hash A bits 8:6
- bucket A = hash A bits 5:0
- bucket B = hash B bits 5:0

The matrices are meant to be written before traffic. If they are rewritten while flows are cached, a flow may be found in a new bucket or slice, old entries stay until the sweeps evict them, and a lookup can find two entries with its key (see Lookup).

Draw generator and admission
----------------------------

The draw generator is a 63-bit Fibonacci LFSR with the polynomial x^63 + x^62 + 1. One step computes ``n = s[62] ^ s[61]`` and then ``s = {s[61:0], n}``. For every accepted packet descriptor (type 0) the state advances by exactly 24 steps, and the packet's draw is bits 23:0 of the new state. Successive draws therefore share no bits. Configuration writes and reserved types do not advance it.

The reset state is 0x0123_4567_89AB_CDEF. A write to SEED loads ``data[62:0]`` as the state, and a zero seed is loaded as 1, because the all-zero state would never leave zero.

The threshold is ``T = min(length * RATE[port], 2^24 - 1)``, with the full 32-bit product. The packet is admitted when ``draw < T`` or when ``length * RATE[port] >= 2^24``. A saturated product therefore admits every draw, the all-ones draw included, so a port at its reset RATE admits every packet of 65 bytes or more. A product of exactly 2^24 - 1 is not saturated and declines the all-ones draw. A RATE of 0 gives ``T = 0`` and admits nothing. The admit bit is computed for every packet. It is used only when the packet misses in its slice.

Slices and entries
------------------

Each of the eight slices holds 512 entries, in two subtables (A and B) of 64 buckets of four ways. An entry holds a valid bit, a 128-bit key, a 37-bit byte count, a 27-bit packet count and a seen bit. The seen bit records that the entry has counted a packet in the current epoch. After reset every entry is invalid.

A slice runs exactly one operation in each slot: a packet update, a key write, a sweep operation or nothing. Operations take effect in slot order, and each operation sees the effect of every older one. The only exceptions are the eligibility rules of key writes and sweep operations below, which depend on the previous slots.

Lookup
~~~~~~

A packet with key K, length L and buckets a and b looks at the ways of bucket a of subtable A and of bucket b of subtable B, in the order A0, A1, A2, A3, B0, B1, B2, B3. The first valid entry whose key equals K is the hit.

- Hit: bytes = min(bytes + L, 2^37 - 1), packets = min(packets + 1, 2^27 - 1), seen = 1.
- Miss with admit 0: the packet is declined and counted nowhere.
- Miss with admit 1: let nA and nB be the numbers of valid ways in the two buckets. If both are 4, the packet is declined. Otherwise subtable A is chosen when nA <= nB, else subtable B, and the lowest-numbered invalid way of the chosen bucket is taken. If PENDING_DEPTH keys are already pending (see Pending keys), the packet is declined. Otherwise the entry is inserted: valid = 1, key = K, bytes = L, packets = 1, seen = 1.

Pending keys
~~~~~~~~~~~~

The key memories are written only in slots without a packet, so an inserted key waits in the pending buffer. Its entry is valid and counts packets from the slot of its insert on.

- The pending buffer holds key words. A key word is the pair of ways 0 and 1, or 2 and 3, of one bucket.
- An insert into a word that already has a pending entry merges into that entry. Otherwise it opens a new entry, which is the youngest.
- Every inserted key counts once against PENDING_DEPTH, whether it merged or not, from its insert until its entry leaves the buffer. PENDING_DEPTH is 12.
- A slot without a packet is a key write slot if the buffer holds an entry that was opened in the slot two or more before it. The oldest such entry is written. If an insert in the previous slot merged into that entry, the entry stays pending and is written again in a later key write slot. Otherwise it leaves the buffer, and its keys stop counting from the next slot on.

Sweep
~~~~~

A tick arrives at every slice in one slot (see Epoch timer) and carries the number E of the epoch that closes. From the next slot on, the slice sweeps its 512 entries in index order, where index = subtable * 256 + bucket * 4 + way. It runs one sweep operation in every slot t in which all of these hold, until the 512th:

- slot t holds no packet and is not a key write slot,
- the pending buffer is empty. An entry that left it at the key write of slot t-1 does not count. An entry opened by the insert of the packet of slot t-1 does not count either, and the sweep operation sees that insert like any older operation,
- the export queue has room: the records in the queue after the edge of slot t, plus the sweep operations of slots t-3 to t-1, are fewer than 4.

A sweep operation on a valid entry sends the record {E, subtable, bucket, way, packets, bytes, key}. If the entry's seen bit is set, the entry is carried: bytes = 0, packets = 0, seen = 0. Otherwise it is evicted: valid = 0. A sweep operation on an invalid entry does nothing but still counts towards the room. A packet older than the sweep operation of its entry is in the record, and a younger one counts in the next epoch. A packet younger than an eviction misses.

Every entry that is valid when the sweep reaches it is exported once in that sweep. An entry inserted ahead of the sweep pointer is exported with the closing epoch's number, and one inserted behind it waits for the next sweep. The sweep of a slice is done after its 512th sweep operation.

Epoch timer
~~~~~~~~~~~

The timer keeps the epoch number E (4 bits, 0 after reset, wrapping) and the slot of the last tick. After reset the last tick counts as slot 0. A tick goes with top slot a when all of these hold:

- PERIOD, after the configuration writes of slots before a, is not 0,
- a minus the slot of the last tick is at least PERIOD and at least 16,
- every slice has issued its 512th sweep operation of the current epoch in a slice slot of at most a - 2, or has not been ticked since reset.

The tick carries E, and E then increments. So the next tick is held until every slice has finished its sweep, however short the period.

Export path
-----------

Records leave each slice through an export queue of four records, then through a merge tree of 2:1 nodes and an output stage, each of them a two-record FIFO. The tree's leaves join slices 0 and 1, 2 and 3, 4 and 5, 6 and 7. The second level joins the pairs 0-1 with 2-3 and 4-5 with 6-7, and the root joins the two halves. Each node adds one bit of the slice number: the leaves bit 0, the second level bit 1, the root bit 2, with 0 for the child of lower slice numbers.

The export path is synchronous. For each FIFO, "count" is its number of records after the last rising edge.

- A sweep record of slot t enters the slice's export queue at the edge of slot t+4.
- A FIFO offers its oldest record to its parent when count >= 1. The output stage offers it on ``exp_valid`` and ``exp_data``.
- A node with count < 2 takes one record per edge from a child that offers one. If both offer, it takes the child that it did not take last, where every take counts, and after reset the lower child comes first. The output stage takes from the root by the same rule.
- A slice's export queue counts a record taken by the leaf at an edge as gone after that edge, and the room rule of the sweep uses that count.
- A record leaves the output stage at an edge where ``exp_valid`` and ``exp_ready`` are both high.

A record of a sweep operation in slot t is offered on ``ex_valid`` after the edge of slot t+4 and reaches ``exp_valid`` no sooner than after the edge of slot t+8.

Timing
------

A slot is one rising edge of ``clk`` outside reset. Top slot a is the edge at which a descriptor may be accepted, and top slot 0 is the first edge after reset at which ``desc_ready`` is high. Slot a is a slot whether or not a descriptor is accepted in it.

A packet accepted in top slot a is in slice slot a + 5 at the slice that its hash selects. Its counter write is sampled at the edge of top slot a + 9, nine cycles after it is accepted. A tick that goes with top slot a is in slice slot a + 5 at every slice. Configuration writes and reserved types take no slice slot.

============ ========================================================================
edge         work
============ ========================================================================
a            descriptor captured in the input register
a + 1        hashes, rate select, partial products, draw generator step, epoch tick decision
a + 2        prefix adder, saturation, draw compare, slice decode
a + 3        broadcast register at the centre
a + 4        broadcast register in the middle of each half
a + 5        slice input register (slice slot)
a + 6        key memories sampled, valid and seen bits read
a + 7        way compares and pending match registered, counter memories sampled
a + 8        selected counters registered
a + 9        bypass, saturating add, counter memory write
============ ========================================================================

Where requests meet
-------------------

=============================================================== ===================================================================
case                                                            outcome
=============================================================== ===================================================================
two packets of one flow in any two slots, however close         both counted, in slot order
new flow F in two consecutive slots                             the first inserts, the second hits its entry
two new flows into one bucket in nearby slots                   the older takes the lowest free way, the younger the next
two new flows into one key word                                 one pending entry, both keys written
insert into a word one slot before that word's key write        both keys survive; the word is written again
PENDING_DEPTH keys pending and another insert                   declined, whether or not it could merge
packet and sweep operation of one entry                         slot order decides the epoch of the packet
packet after an eviction of its entry                           misses, and is a new flow
configuration write and a later descriptor                      the later descriptor sees the new value
tick and a packet of the same slot                              the packet is counted before the sweep
insert in the slot before the sweep operation of its entry      the record carries the new key and one packet, the entry is carried
two hits after a matrix rewrite                                 the first in the order A0 to A3, B0 to B3
records of different slices                                     order set by the merge tree as specified
counter memory read and write of one address in one cycle       never relied upon; the bypass supplies the value
=============================================================== ===================================================================

Reset
-----

Asserting ``rst_n`` resets every control register: the configuration registers and the draw generator to their reset values, the epoch number to 0, every entry to invalid, the pending buffers, sweeps, export queues and merge tree to empty. Data registers (keys, counts and records in the pipelines and queues) and memory contents keep their values, but none of them is read while its valid bit is low, so ``exp_data`` is undefined until the first record. Records and descriptors in flight are lost.

``desc_ready`` and ``exp_valid`` are low in every cycle in which ``rst_n`` is low and stay low until the release has reached every slice. No transfer happens while any part of the block is in reset. ``rst_n`` must be held low for at least 16 rising edges of ``clk``. That covers the two-stage synchronizer, the two reset registers on the way to each slice and the slice pipeline, with margin. After ``rst_n`` rises, ``desc_ready`` rises within 8 cycles, and the first descriptor can be accepted at that edge.

Partition ports (fac_slice)
---------------------------

============== ===== ===== ===================================================
port           dir   width meaning
============== ===== ===== ===================================================
clk            in    1     clock
rst_n          in    1     synchronous reset from the top, active low, low for
                           at least 16 rising edges
bc_valid       in    1     packet for this slice in this slot
bc_key         in    128   flow key
bc_len         in    14    length in bytes
bc_bucket_a    in    6     bucket in subtable A
bc_bucket_b    in    6     bucket in subtable B
bc_admit       in    1     packet admitted
bc_tick        in    1     tick in this slot
bc_epoch       in    4     number of the epoch that closes
ex_valid       out   1     record offered
ex_ready       in    1     a record is taken at an edge where ``ex_valid`` and
                           ``ex_ready`` are both high
ex_data        out   205   the export record without its slice field: epoch
                           204:201, subtable 200, bucket 199:194, way 193:192,
                           packets 191:165, bytes 164:128, key 127:0
ex_sweep_done  out   1     the sweep of the current epoch is done
scan_en        in    1     scan shift enable
scan_in        in    2     scan chain inputs
scan_out       out   2     scan chain outputs
============== ===== ===== ===================================================

Every input is registered at the slice edge and every output comes from a register, except ``ex_ready``, which the merge leaf computes from its own count and the two slices' ``ex_valid``. The slice registers ``rst_n`` like every other input. Its first slot is therefore the second edge at which it samples ``rst_n`` high, and ``bc_valid`` and ``bc_tick`` at the first such edge are ignored. ``ex_sweep_done`` is high after reset, falls at the edge at which the slice samples ``bc_tick`` high (the edge of the slot that holds the tick), and rises at the edge after the slot of the 512th sweep operation.
