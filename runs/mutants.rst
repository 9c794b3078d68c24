Mutants after PENDING_DEPTH 12
==============================

Before the depth change the top's bench caught 26 of 30 mutants drawn over all modules and 18 of 20 in control logic. With twelve pending entries the draw moved into the new entries, and the bench caught only 23 of 30 (76.7%, against 85%):

.. code-block:: text

   survivor 22: rtl/fac_pending.sv:101: u_slice0.u_pending.key_equal[19] stuck at 1
   survivor 23: rtl/fac_pending.sv:99: 'entry_key[e][h] == slot_key' stuck at 0, ... g_compare[10].g_half[1]
   survivor 24: rtl/fac_pending.sv:68: u_slice1.u_pending.g_entry[10].bucket_q[3] stuck at 0 ...
   survivor 26: rtl/fac_pending.sv:73: u_slice0.u_pending.way_equal[85] inverted
   survivor 9:  rtl/fac_config.sv:73: 'address == HASH_B_BASE + ...' stuck at 0 ... g_hash_b[3].g_half[0]

Each mutant sits in one slice's copy. The older runs filled the pending buffer of one or two slices, with new keys only in way 0 of subtable A, so entries 9 and 10 never held a key in way 1 or in subtable B of the slices that carried the mutants. A first new run over two slices caught none of them, and a second over all eight slices, still with way-0 keys, caught only the matrix bank.

The run ``+test=pending`` now writes random matrices (every half column), then in each slice stocks buckets for three rounds and runs four more in which entry i takes the kind (i + round) mod 4: a new key in way 0 of subtable A, in way 1 beside a key in memory, or in way 0 or way 1 of subtable B. A copy of the RTL with survivor 23 planted in every slice failed it at once with record mismatches.

====================================== ============== =================
bench                                   caught (all)   caught (control)
====================================== ============== =================
before the depth change                 26 of 30       18 of 20
PENDING_DEPTH 12                        23 of 30       19 of 20
pending run, two slices                 23 of 30       19 of 20
pending run, eight slices, way 0 only   24 of 30       19 of 20
pending run, every entry every kind     28 of 30       19 of 20
====================================== ============== =================

The slice's own draw (``signoff run signoff/fac_slice.toml``, through ``fac_tb.dut.u_slice0`` to ``u_slice7``) had 25 of 30 with the kinds above. Its survivors sat in ways 2 and 3 of a bucket, which no run had filled under a heavy flow. A second phase of the pending run crowds three A and three B buckets of each slice with 24 new flows, twelve at a time, and the slice then catches 28 of 30.

====================================== ============== =================
slice draw                              caught (all)   caught (control)
====================================== ============== =================
every entry every kind                  25 of 30       20 of 20
with the crowded buckets                28 of 30       20 of 20
====================================== ============== =================

The first table is from ``signoff run signoff/fac.toml --only lock,design,bench,coverage,mutants`` and the second from the same groups of ``signoff/fac_slice.toml``. The survivors that remain are listed here as known weaknesses of the bench:

- ``u_slice3.u_pending.waiting[19]`` stuck at 1 marks way 1 of entry 9's word as waiting. It shows only when a new flow later takes that way while the buffer has room, which no run arranges.
- The clock pin of one pending entry's clock gate inverted. In a simulation without delays the entry then loads half a cycle early with the same data, so no output changes.
- At the slice, bit 1 of a pending entry's waiting bits forced to 1 when it opens. It marks the partner way as waiting, which shows only when an older flow in that way is hit while the new key waits, and the runs reach that case only by chance.
- The reset term of one seen-bit group's clock gate enable stuck at 0. The gate then stays shut during reset, which only a start with that group's seen bits set and a sweep straight after reset could show.
