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

The first table is from ``signoff run signoff/fac.toml --only lock,design,bench,coverage,mutants`` and the second from the same groups of ``signoff/fac_slice.toml``.

Survivors of release 1.0
------------------------

The release runs (``signoff run --release`` on both levels at 4005d21, sign-off 1.6d) left these survivors:

.. code-block:: text

   fac        survivor 0 (all): rtl/fac_pending.sv:72: u_slice3.u_pending.waiting[19] stuck at 1 in
              'word_match[e][w / 2] && waiting[e][w % 2]', in the logic of u_slice3.u_pending.way_waiting
   fac        survivor 15 (all): rtl/fac_clock_gate.sv:9: u_slice0.u_pending.g_entry[0].g_half[0].u_gate.clk
              inverted at pin CLK of u_slice0.u_lookup.g_group[9].u_valid_gate.u_icg
   fac        survivor 103 (control): rtl/fac_lookup.sv:231: '!reset_n' stuck at 0, in the logic of
              u_slice1.u_lookup.g_group[9].u_seen_gate.enable
   fac_slice  survivor 6 (all): rtl/fac_clock_gate.sv:9: u_pending.g_entry[0].g_half[0].u_gate.clk
              inverted at pin CLK of u_lookup.g_group[5].u_seen_gate.u_icg
   fac_slice  survivor 21 (all): bit 1 of the value after 'if (insert && open[e]) begin' stuck at 1 in
              'or', in the logic of u_pending.waiting (Yosys's $or, pin A, bit 1 of 2)

We worked each one out from the RTL and planted it by hand in a scratch copy of the RTL, in the drawn slice only, and ran all twelve runs on the old and on the new bench. The copies were never committed.

Survivor 0 marks way A3 as waiting in entry 9 of slice 3 whenever that entry holds word A23. The mutated netlist shows that it is the bit of ``way_waiting[9][3]`` alone. It can only matter when entry 9 opens with a new key in way A2 while way A3 holds an older flow. The entry then loads the partner key from the word just read, but its compare of that half is registered as false for the next slot, because a partner key never waits to be matched. A packet of the A3 flow in exactly that slot must hit in memory. With the mutant it looks only at the pending compare and misses. A new flow taking the way later, as the earlier list of weaknesses had it, changes nothing, because it merges into the entry like any other key. No run arranged the partner hit in the next slot.

The pending run now ends with eight partner rounds. Two sweeps first empty the table, so that every bucket is known. In each slice one bucket pair is filled with eight flows, A0, B0, A1 and so on, which leaves a full bucket in each subtable. These steer the new flows, because a key whose bucket B is full always takes its bucket A and the reverse. Twelve A buckets and twelve B buckets are then filled way by way. In each round every flow is hit except one way per case bucket, a tick evicts those ways, and then each slice takes twelve new keys back to back, each into a hole and followed at once by a packet of the flow in the other half of the word. The twelve opens fill the buffer exactly, so every entry takes one case a round. Entry i takes partner way (i + round) mod 8, in the order A0, A2, A1, A3, B0, B2, B1, B3, so that a bucket used in two rounds in a row has its hole in the other word. Over the eight rounds each entry of each slice meets every way as a partner. The run checks that each new key landed in its hole and that none was declined. The copy with survivor 0 planted now fails the pending run (``exp_data mismatch``: slice 3, subtable A, bucket 17, way 3 exported with 1 packet where the model counts 2), and the old bench passes on it.

Survivor 103 keeps the seen bits of group 9 of slice 1 through a reset. The interface specification's reset tests ask for a random start state anyway, so every reset test now starts from one: the run hits or inserts flows until every block of 32 entries (one subtable and ``bucket[5:3]``, which is one group of valid and seen flops) of every slice holds a valid entry with its seen bit set, and a tick has passed since the last reset. ``exp_ready`` is held low during this, so that every sweep stops for room or finishes and no carry clears a seen bit before the reset. After each reset the first tick allowed goes with slot 16, and the sweeps start at once. The run prints the start state of each reset and fails unless all five reset tests started from one (the second reset of the pair one slot apart belongs to the test of the first). Both reset runs reach it:

.. code-block:: text

   reset 2 starts with seen entries in 128 of 128 blocks, 251 valid entries, 42 records in the export path, epoch 1
   reset 3 starts with seen entries in 128 of 128 blocks, 209 valid entries, 40 records in the export path, epoch 1
   reset 4 starts with seen entries in 128 of 128 blocks, 221 valid entries, 48 records in the export path, epoch 2
   reset 5 starts with seen entries in 128 of 128 blocks, 197 valid entries, 41 records in the export path, epoch 1
   reset 7 starts with seen entries in 128 of 128 blocks, 201 valid entries, 36 records in the export path, epoch 1
   covered: five reset tests, each from a random start state

The mutant still survives, and it cannot be caught, because the seen bit of an invalid entry never reaches an output. Only the sweep reads seen bits, and both the carry and the eviction also need the valid bit. An entry becomes valid only through an insert, and the insert's commit sets the seen bit at the same edge as the valid bit. Reset clears every valid bit through the valid gates, which keep their reset term, so after a reset every seen bit is written again before it is read. The copy with the mutant planted passes every run of the new bench, including both reset runs above.

Survivor 21 is in the merge of entry 3 of the slice: it sets bit 1 of the waiting bits whenever a key merges into that entry. It differs from the RTL only for a merge into half 0 of an entry whose bit 1 is clear, that is an entry opened by a key in half 0 that takes a second key in half 0. That cannot happen. The way of a waiting half became valid with its insert and stays valid until the key write, because only a sweep clears a valid bit, a sweep runs only with the pending buffer empty but for the entry of the previous slot's insert, whose way it finds valid and seen and carries, and an insert takes only an invalid way. So every merge goes into the half that is not yet waiting, and both bits are set afterwards in either design. The copy with it planted passes every run.

Survivors 15 and 6 invert the clock pin of one valid-bit gate (group 9 of slice 0, at the top) and one seen-bit gate (group 5, at the slice). No output can change in a simulation without delays. The gate's enable and the group's next value depend only on registers of the same clock (``reset_n``, the commit flags and the committed entry) and on the group's own flops, so with the pin inverted the gate latches the same enable and the flops load the same value on the falling edge, half a cycle early, and still once a cycle. Their only readers are the decision stage's bucket bits, sampled at the next rising edge, and the early value differs there only in the bit of the committed entry:

- For the valid and the seen bits the decision stage forwards that commit onto its read, and ``(stored && !(here && clear)) || (here && set)`` gives the same result whether ``stored`` is the old or the new bit.
- In the first cycle in which the slice is in reset the group clears half a cycle early. What the decision stage computes in that cycle goes only into control registers that reset clears at the same edge, or into data registers (committed entry, pending key words, counter read address) that are loaded again before they are read.

Both copies pass every run of the old and the new bench.

Draws before and after
----------------------

Each draw is the same set of mutants before and after. Before is the release run above, after is ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants --out build/mutants-NAME`` at 991deb5 (``-j 4``, sign-off 1.6d). Lock, design, bench and coverage passed in both after runs, with 100% of lines and branches.

========== ====================================== ============== =================
level      bench                                   caught (all)   caught (control)
========== ====================================== ============== =================
fac        release 1.0                             28 of 30       19 of 20 (1 equivalent)
fac        partner rounds, random reset starts     29 of 30       19 of 20 (1 equivalent)
fac_slice  release 1.0                             28 of 30       20 of 20
fac_slice  partner rounds, random reset starts     28 of 30       20 of 20
fac        release 1.3, admission rule in the RTL 29 of 30       19 of 20 (1 equivalent)
========== ====================================== ============== =================

The release 1.3 row is ``signoff run signoff/fac.toml --only coverage,mutants`` at 8707b7b, on the RTL with the admission rule of release 1.2 and the bench list with ``+test=admit +seed=13`` in place of ``+test=random +seed=11``. The survivors are 15 and 103, as before, and no mutant was drawn on the new ``saturated`` term.

The partner rounds and the reset starts add 18 us of simulated time to the twelve runs (78 to 96 us), almost all in the pending run (9 to 25 us). On the RTL the twelve runs take 2.6 s instead of 2.1 s, so the bench group in CI, whose time is mostly the build, grows by about half a second. At sign-off's gate-level speed of about 2 us a second the added time is about 9 s for each of the eight gate-level passes.

Sweep right behind a packet
---------------------------

Once a sweep operation may follow a packet directly, the seen bits and the key of the operation ahead are forwarded to it. The sign-off draw of CI at 64f6dea (``--only lock,design,bench,coverage,mutants``) caught 29 of 30 and 19 of 20 (1 equivalent), with survivors 15 and 103 as before, and drew no mutant on the new logic. We therefore planted four faults by hand in scratch copies of the RTL, which were never committed:

============================================== ======================================================================
fault                                          first run of the bench that failed
============================================== ======================================================================
sweep held behind a packet, as before          +test=sweep_busy, ``make slice-sweep-bad`` (its own bad case)
inserted key not kept at S3 (forward flag 0)   +test=sweep_busy (``exp_data mismatch`` at slot 31)
no seen-bit forwarding in subtable A           +test=sweep_busy, workload, epoch, ``make slice-sweep``
no seen-bit forwarding in subtable B           +test=sweep_busy, ``make slice-sweep``
============================================== ======================================================================

The first version of the sweep_busy run missed both seen-bit faults. A sweep that evicted the entry just inserted or hit left its seen bit set, and the next packet inserted the flow again into the same way with the same counts, so no record differed. A tick with no packet of the flow now follows each directed case, where a carried entry must leave a zero-count record and an evicted one leaves none, and two flows in subtable B take the same cases there.

Known weaknesses
----------------

Four survivors remain, and no test can catch them:

- ``fac`` survivor 15 and ``fac_slice`` survivor 6, a lookup group's clock gate with its clock pin inverted: the group loads the same value half a cycle early, and every reader gets the same value at its edge.
- ``fac`` survivor 103, the reset term of a seen-bit gate's enable stuck at 0: seen bits of invalid entries are never read, and every insert writes the seen bit with the valid bit.
- ``fac_slice`` survivor 21, bit 1 of entry 3's waiting bits set by every merge: a merge always goes into the half that is not yet waiting.

They were not proved equivalent by a tool. The reasons above rest on the RTL, and the planted copies passing every run supports them but proves nothing.
