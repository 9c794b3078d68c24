BAMBERG-FAC design plan
=======================

BAMBERG-FAC is the flow-accounting cache of one port group of an 800 Gb/s edge-router network processor, which carries two of them. It takes one 148-bit packet descriptor per cycle from the parser and keeps byte and packet counts for up to 4,096 flows. At the end of every epoch it sends one 208-bit record for each cached flow to the statistics export engine. We build it in ASAP7 at 1.20 GHz (833 ps) as a top level ``fac`` with eight hardened copies of the partition ``fac_slice`` and 96 SRAM macros.

The ingress never backpressures the parser. A new flow is cached only when a length-scaled random draw admits it, so large packets are sampled more often than small ones. Each flow lives in one slice, chosen by a hash of its key, and within the slice in a d-left table of two subtables.

Everything that can be seen at the ports and registers, slot by slot, is given in the interface specification. This plan refers to it for the exact rules and does not repeat them.

Units
-----

The top, ``fac``, has about 15,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - work
   * - ``fac_ingress``
     - input register beside the descriptor pins, type decode, configuration writes, descriptor pipeline to the broadcast
   * - ``fac_config``
     - configuration registers: hash matrix A (9 columns of 128 bits), hash matrix B (6 columns), sixteen 18-bit admission rates, the epoch period and the draw generator seed
   * - ``fac_hash`` (two)
     - H3 hash, each output bit the parity of the key masked by one matrix column. Hash A gives the slice (bits 8:6) and the bucket in subtable A, hash B the bucket in subtable B
   * - ``fac_admit``
     - draw generator, product of length and rate, saturation to 24 bits and the compare
   * - ``fac_bcast``
     - broadcast registers at the centre and at the middle of each half, with a valid for each slice
   * - ``fac_epoch``
     - epoch timer: counts the period, holds the tick until every slice has finished its sweep, keeps the epoch number
   * - ``fac_merge``
     - merge tree of 2:1 round-robin nodes in three levels and the output stage, each a two-record FIFO. Each level adds one bit of the slice number, so the 205-bit slice record leaves as 208 bits
   * - ``fac_reset``
     - reset synchronizer and the registered reset towards the slices

The draw generator is a 63-bit LFSR (x^63 + x^62 + 1) that advances 24 steps for every packet. Because the taps are bits 62 and 61, each of the 24 new bits is the XOR of two bits of the old state, so the whole advance is 24 XOR gates in one cycle. Successive draws share no bits.

The admission product is 14 x 18 bits. We form the 14 partial-product rows in T1 and reduce them to two rows with a tree of 4:2 compressors, then add the two rows with a prefix adder in T2. A packet is admitted when its draw is below bits 23:0 of the product or when any of bits 31:24 is set, so a product of 2^24 or more admits the all-ones draw too. The compressor and adder choices follow "Performance Evaluation of High Speed Compressors for High Speed Multipliers Using 90nm Technology" (section II, Wallace tree) and "Design and Implementation of 32-bit Wallace Multiplier using Compressors and Various Adders" (sections 2 and 3, compressors and the Kogge-Stone and Brent-Kung adders). The 37-bit counter adds in the slice are prefix adders of the same kind.

The slice, ``fac_slice``, has about 26,000 cells and is placed eight times.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - work
   * - ``fac_lookup``
     - key memory reads, eight 128-bit way compares, the valid and seen flops (512 each), the hit and the d-left choice of a free way, forwarding from the operations ahead of the lookup
   * - ``fac_pending``
     - pending-insert buffer of ``PENDING_DEPTH`` key words, its key match beside the way compares, choice of the word to write
   * - ``fac_update``
     - counter select, bypass from the two previous operations, saturating adds of the length (37 bits) and one packet (27 bits), counter memory write
   * - ``fac_sweep``
     - epoch sweeper: one sweep operation in each eligible slot, export of the entry, then eviction or carry
   * - ``fac_export``
     - export queue of four records with valid and ready towards the merge leaf

The memories, clock gates and synchronizers sit behind wrappers: ``fac_key_ram`` (fakeram7_64x256), ``fac_count_ram`` (fakeregfile_64x64), ``fac_clock_gate`` (ICG cell with its test enable on ``scan_en``) and ``fac_sync`` (two-stage synchronizer). The kit ships no behavioural model of either memory that fits, so we write our own in ``macros/``.

Pipeline
--------

A descriptor accepted at edge *a* reaches its slice at edge *a* + 5, and its counter write is sampled at edge *a* + 9. The work done at each edge is in the interface specification (section Timing). The table gives where each stage sits.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - stage
     - edge
     - place
   * - T0
     - a
     - north band, under the descriptor pins
   * - T1, T2
     - a + 1, a + 2
     - middle third of the north band, beside the configuration registers
   * - T3
     - a + 3
     - centre of the north band
   * - T4
     - a + 4
     - north band above the channels 1|2 and 5|6, one register for each half
   * - S0
     - a + 5
     - slice, beside its north pins
   * - S1 to S4
     - a + 6 to a + 9
     - slice. Lookup and pending match in the middle, update below it

The counter write comes nine cycles after the accept, against the limit of ten. We keep the spare cycle for a broadcast stage that placement may call for. Using it moves every slice edge in the interface specification by one.

A slice runs exactly one operation in each slot. A packet for the slice always takes the slot. Otherwise a pending key write takes it when one is eligible, then a sweep operation, else the slot is empty. The key memories are single-port, so only the packet reads them in a busy slot. Operations never stall.

The paths we expect to bind are these:

- T1: the H3 parity over 128 masked key bits (seven levels of XOR) and the compressor tree.
- S1 to S2: key memory output, eight 128-bit compares, the pending match and the choice of the hit or free way.
- S4: bypass select and the 37-bit saturating add, into the counter memory write and the bypass registers. This loop runs every cycle under a heavy flow.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 12 42

   * - memory
     - macro
     - per slice
     - words x bits
     - contents
   * - key
     - fakeram7_64x256 (1RW), 33.25 x 46.8 um
     - 4
     - 64 x 256
     - two 128-bit keys of one bucket, ways 0 and 1 or ways 2 and 3
   * - counter
     - fakeregfile_64x64 (1R1W), 8.36 x 28.0 um
     - 8
     - 64 x 64
     - packet count in bits 63:37 and byte count in bits 36:0, for one way of each bucket

Subtable A uses key memories ``u_key_a0`` (ways 0 and 1) and ``u_key_a1`` (ways 2 and 3) and counter memories ``u_count_a0`` to ``u_count_a3``, all indexed by bucket A. Subtable B is the same at bucket B. Eight slices give 32 key memories and 64 counter memories.

The key memory has no write mask, so every key write stores a whole 256-bit word with both of its ways. An insert therefore keeps the word that its lookup has just read, puts the new key into its own way and writes the pair. The partner key comes from that read, or from a newer pending key in the same word (see Pending key words below).

A counter memory read and write of one address at one edge is undefined. Our model of the macro returns a scrambled word then, and the design never uses such a read (see Counter bypass below).

The kit has only a typical view of each macro (0.7 V, 25 C), which we use at every corner. Its figures are 218 ps from clock to output and 50 ps of setup and of hold on every input. Every timing figure in this plan that rests on them is an estimate. The constraints derate the memories' arcs by 10% instead of the cells' 5% for the same reason.

Hazards and how the slice resolves them
---------------------------------------

The rule is that every operation sees the effect of every older one, whether that effect has reached the flops and memories or is still in the pipeline. The interface specification states the outcome of each case (section Where requests meet). The slice meets the rule with forwarding into the lookup, a counter bypass, and eligibility rules for key writes and sweep operations.

Forwarding into the lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lookup registers the valid and seen bits of its two buckets at S1 and decides in the following cycle. At that time the three older operations sit in S2, S3 and S4, and their effects may not have reached the flops and the pending buffer. Each carries its entry number and what it did to it (reserved a way, evicted, carried, set the seen bit, opened or merged a pending entry). The lookup compares these with its own buckets and applies them over what it read, nearest first. Operations older than S4 have landed. The valid and seen flops take an operation's change in the cycle after its decision, so for them only the operation just ahead has to be applied, and a sweep gets the same forwarding as a packet.

Counter bypass
~~~~~~~~~~~~~~

The counters are read at the S2 edge and written at the S4 edge. An operation one slot younger reads before the write, and one two slots younger reads at the edge of the write, where the memory result is undefined. S4 therefore compares its entry with those of the two previous operations and takes the nearer one's sum in place of the memory value, then adds. The entry compare works on registered entry numbers, so the select and the add take most of the cycle. A sweep operation that carries an entry forwards zero counts in the same way.

Inserts in flight
~~~~~~~~~~~~~~~~~

A miss with the admit bit set and a free way reserves the way, writes the first counts (bytes = length, packets = 1) at S4 and takes a pending entry. The reservation reaches younger lookups through the forwarding, so a flow's second packet one slot later hits its own insert, and two new flows in one bucket never take the same way. The pending-full test counts these inserts as soon as they are made.

Pending key words
~~~~~~~~~~~~~~~~~

An insert opens or merges its pending entry at its S2 edge. A pending entry holds one whole key word, its word number and the ways that are new. A second insert into a word that already has an entry merges its key into that entry, so the entry always holds the newest copy of both keys, and a key write never restores a stale partner key.

In a key write slot the oldest entry opened two or more slots earlier is written whole. The write of slot *t* is sampled by the memory at edge *t* + 1, the same edge at which an insert of slot *t* - 1 registers. The write therefore carries the entry as it stood before that insert. If the insert merged into the entry being written, the entry stays pending and is written again in a later key write slot, because otherwise the merged key would never reach the memory.

Reserved ways
~~~~~~~~~~~~~

Between an insert and its key write the way is valid but its key memory still holds an old key, possibly that of an evicted flow. A way whose word has a pending entry is therefore compared with the pending key only, never with the memory's.

Declines
~~~~~~~~

With no free way in either bucket, or with ``PENDING_DEPTH`` keys pending, the packet is declined and counted nowhere. Every inserted key counts once against ``PENDING_DEPTH`` whether it merged or not, from its insert until its entry leaves the buffer, and inserts in flight count too. An insert is declined when the buffer is at its depth even if it could merge.

``PENDING_DEPTH`` is the burst of new flows that one slice absorbs while it has no free slot for key writes. It was planned at 8, with 4 to 12 allowed after trial synthesis, and we set it to 12. At 8 the slice synthesized to 17,804 cells and placed at 20,435, well under the planned 26,000, and 12 entries brought synthesis to 21,592. Each entry costs about 270 flops (a 256-bit word, its word number and flags) and two 128-bit key compares, so the twelve entries are the largest register bank of the slice after the valid and seen bits.

Sweep against update
~~~~~~~~~~~~~~~~~~~~

A sweep operation runs through the same stages as a packet. It reads the key at S1 and the counts at S2, forms the record at S4 with the bypass applied, and writes zero counts (carry) or clears the valid bit (eviction). The forwarding and the bypass then give the rule of the interface specification. A packet older than the sweep operation is in the record, a younger one counts in the next epoch, and one younger than an eviction misses and is handled as a new flow.

A sweep operation also needs an empty pending buffer, because the record carries the key from the memory. The insert decided from the previous slot's packet registers its pending entry only at the edge at which the sweep reads that memory, so it does not count against the empty buffer. The pipeline forwards it instead. The valid and seen bits of the operation ahead are applied to the bits that the sweep reads, as for a packet. Every packet carries its own key through S2 and S3. When the operation ahead inserted the swept entry, that packet is in S3 while the sweep is in S2, and its key stays in the S3 key register for the sweep's record in place of the key read from the memory, in the same way as the counts take the bypass.

Export room
~~~~~~~~~~~

The export queue holds four records, and a sweep record enters it four edges after its slot. A sweep operation issues only when the records in the queue plus the sweep operations of the three previous slots are fewer than four. Sweep operations on invalid entries count as well, which keeps the test to one small counter. The sweeper waits and the pipeline never does.

Epoch ticks
~~~~~~~~~~~

Each slice raises ``ex_sweep_done`` after its 512th sweep operation, and the epoch timer registers the eight flags and holds the next tick until all eight have done so. With every entry valid, the merge passes one record a cycle for the whole block, so a sweep of 4,096 records takes at least 4,096 cycles (3.4 us) and a shorter period is stretched. The counters saturate at all ones, which the record shows, so a flow that outlasts a stretched epoch is never wrapped.

Hash matrix rewrite
~~~~~~~~~~~~~~~~~~~

The matrices are meant to be written before traffic. Written with flows cached, a flow can move to new buckets or another slice, and its old entry ages out through the sweeps. A lookup that finds its key twice takes the first hit in the order A0 to A3, then B0 to B3.

Clocks
------

There is one clock, ``clk``, which enters at the middle of the north edge. Every register, clock gate and memory clock pin is on it. Functional mode runs at 833 ps and scan shift (``scan_en`` = 1) at 10 ns.

The top tree runs east and west along the north band from the clock pin and is balanced to the eight slice clock pins, each at the middle of its slice's north edge. Inside a slice, the memory clock pins are balanced as a group of their own, 20 ps ahead of the flops. That moves 20 ps of the memories' 50 ps input hold (estimate, typical view) into the launch, and the memory outputs leave 20 ps earlier for the S1 and S2 compares and selects.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - insertion delay
     - target
     - window
   * - clock pin to each slice clock pin (top tree)
     - 300 ps
     - +/- 10 ps
   * - slice clock pin to slice flops
     - 230 ps
     - +/- 10 ps
   * - slice clock pin to slice memory clock pins
     - 210 ps
     - +/- 10 ps
   * - slice latency budget
     - 220 ps
     - every slice sink within 20 ps
   * - clock pin to top flops
     - 522 ps
     - +/- 10 ps

The slice is budgeted with one latency of 220 ps. Its flops (220 to 240 ps) and its memory pins (200 to 220 ps) then lie within 20 ps of it, inside the specification's 25 ps. The largest insertion is 310 + 240 = 550 ps, at a slice flop, and the smallest is 290 + 200 = 490 ps, at a slice memory pin. The spread is 60 ps, against the specification's 600 ps and 100 ps. The top's own flops at 512 to 532 ps lie inside that range, 8 ps ahead of the mean arrival at the slice flops (530 ps), so that the latest of them stays within 600 ps (see Clock latency budget), and a boundary path sees at most 48 ps of skew.

Clock gates sit on banks that load rarely: the valid and seen flops (one gate for each group of 32), the pending entries, the export queue entries, the merge node records and the configuration registers. Each gate's test enable is ``scan_en``, so every gated flop shifts.

Reset
-----

``rst_n`` enters on the west edge. It is released through a two-stage synchronizer at the centre of the north band and then registered beside the T3 register and again beside each T4 register on the way to the slices. No register has an asynchronous clear, because the kit's scan flops have none, and every register that needs a reset takes it synchronously. The assertion still acts at once at the ports, because ``desc_ready`` and ``exp_valid`` are gated by ``rst_n`` itself. The minimum reset length and the cycle at which ``desc_ready`` rises are given in the interface specification (section Reset).

Scan
----

The block has 16 scan chains at the top ports, with scan in and out on the west edge. Top chain *i* runs from ``scan_in[i]`` through top segment *i* into chain *i* mod 2 of slice *i*/2, and from that slice's scan output to ``scan_out[i]``. Each slice has two chains of equal length, so each takes half of the slice's flops. The top segments share the top's flops in sixteen equal parts by position from west to east, so that segment *i* lies nearest to slice *i*/2 and all 16 chains have the same length. The chains are stitched by location after the first global placement. The RTL ties the slice scan outputs low and passes each top scan input to its slice through an AND gate with ``scan_en``. Layout stitches the top segment between the pin and that gate, so the slice's scan input is 0 in functional mode both before and after stitching, and equivalence holds with ``scan_en`` at 0. The chain lengths are recorded with the layout runs in ``runs/``.

Once the clock tree is built, each level orders its chains again by clock leaf. A shift path is a bare wire from one flop's QN to the next flop's SI, and at FF it meets the hold margin only where the capture clock comes less than about 17 ps after the launch clock. Two flops on one leaf buffer share their whole clock path, while two flops on different leaves were up to 40 ps apart, and the placement order put only 34% of the top's links and 16% of the slice's on one leaf. The flops of all chains are therefore shared out again leaf by leaf from west to east, each chain keeps its length and its ends, and where a chain must change leaf it goes on into a leaf that is clocked earlier. The hold repair then runs on the new order.

Partition interfaces
--------------------

The slice ports and their meaning are in the interface specification (section Partition ports). The table gives their edges and budgets. Input and output delays count from the mean clock arrival at the slice's own registers (see Budgets).

.. list-table::
   :header-rows: 1
   :widths: 34 14 8 44

   * - ports
     - edge
     - bits
     - budget outside the slice
   * - ``clk``
     - north, middle
     - 1
     - clock
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - north, west part
     - 6
     - 333 ps in, 333 ps out
   * - ``bc_valid``, ``bc_key``, ``bc_len``, ``bc_bucket_a``, ``bc_bucket_b``, ``bc_admit``, ``bc_tick``, ``bc_epoch``
     - north
     - 161
     - 333 ps in
   * - ``ex_sweep_done``
     - north
     - 1
     - 333 ps out
   * - ``ex_data``
     - south
     - 205
     - 333 ps out
   * - ``ex_valid``, ``ex_ready``
     - south
     - 2
     - 700 ps out (``ex_valid``), 500 ps in (``ex_ready``)

Every slice input is registered at the slice edge and every output comes from a register, except ``ex_ready``. The merge leaf computes it from its own count and both slices' ``ex_valid``, so the path from one slice's queue register through the leaf to a queue register of either slice has no top register on it. That path gets its own split (see Budgets).

The top ports are given in the same way.

.. list-table::
   :header-rows: 1
   :widths: 34 30 8 28

   * - ports
     - edge
     - bits
     - budget outside the block
   * - ``clk``
     - north, middle
     - 1
     - clock
   * - ``desc_valid``, ``desc_data``
     - north, middle third
     - 149
     - 330 ps in
   * - ``desc_ready``
     - north, middle third
     - 1
     - high outside reset
   * - ``exp_valid``, ``exp_data``
     - south, middle third
     - 209
     - 375 ps out
   * - ``exp_ready``
     - south, middle third
     - 1
     - 415 ps in
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 34
     - reset and shift mode

Floorplan
---------

The block is a strip of eight slices in a row, ``u_slice0`` at the west end and ``u_slice7`` at the east end, between the parser on the north and the statistics export engine on the south. Each slice faces the north band with its broadcast pins and the south band with its export pins, so data flows north to south as it does in the processor.

.. code-block:: text

   +--------------------------------------------------------------------+
   | north band 18 um: ingress, hashes, admission, broadcast, clock     |
   +-------+-+-------+-+-------+-+-------+-+-------+-+-------+-+-------+
   | slice | | slice | |  ...  | |   3   | |   4   | |  ...  | | slice |
   |   0   | |   1   | |       | |       | |       | |       | |   7   |
   +-------+-+-------+-+-------+-+-------+-+-------+-+-------+-+-------+
   | south band 32 um: merge nodes at the channels, output stage        |
   +--------------------------------------------------------------------+

Slice outline
~~~~~~~~~~~~~

The macro area of one slice follows from the kit's sizes:

- key memories: 4 x 33.25 x 46.8 = 4 x 1,556.1 = 6,224.4 um2
- counter memories: 8 x 8.36 x 28.0 = 8 x 234.1 = 1,872.6 um2
- together 8,097.0 um2

We first estimated the standard cells at 26,000 cells and about 4,000 um2 after the tree and repair, with a scan flop (SDFHx1) at 1.35 x 0.27 = 0.36 um2, which gave (8,097 + 4,000) / 0.54 = 22,400 um2 at the specification's utilization of 54%. The first full pass then sized the core from the synthesized cells with their scan twins (3,915.9 um2) at 54%, 123.55 um wide. Routed, that slice was 56.4% full, because the clock tree, timing repair and hold buffers add about 9% to the cell area after the core is sized.

The width is therefore fixed from the routed slice, and the flow reads it from the line below. The routed trials held these areas (cells, taps and memories, fill left out):

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - core width
     - flow
     - routed area
     - utilization
   * - 129.06 um
     - chains in placement order
     - 12,560 um2
     - 54.04%
   * - 129.60 um
     - chains in placement order
     - 12,487 um2
     - 53.50%
   * - 129.384 um
     - chains in placement order
     - 12,560 um2
     - 53.90%
   * - 129.384 um
     - chains ordered by clock leaf (see Scan)
     - 12,454 um2
     - 53.45%
   * - 128.682 um
     - chains ordered by clock leaf
     - 12,466 um2
     - 53.79%

The routed area moves by about 75 um2 (0.3 points) between runs, as the repair takes other paths, and the chain order took about 100 um2 of hold buffers out. From the fourth trial at the middle of the floorplan check's window of 53.5% to 54.0%, the width is 12,454 / 0.5375 / 180.09 = 128.66 um, which we round to 2,383 sites of 0.054 um.

:Slice core width: 128.682 um

With the 1.08 um margin the slice is 130.84 x 182.25 um (23,846 um2).

The height comes from the memory columns. Down each side we stack two key memories (2 x 46.8 um), a keep-out of 2.16 um between them and below them, and a group of four counter memories in two rows (2 x 28 um with one keep-out). That column is 46.8 + 2.16 + 46.8 + 2.16 + 28 + 2.16 + 28 = 156.1 um, and 180 um leaves about 24 um below it for the update logic's outer part and the export queue. In width, the key memories leave 128.7 - 2 x 33.25 = 62.2 um between them for the lookup and the pending buffer, and the counter groups (8.36 + 5 + 8.36 = 21.7 um each) leave 85.3 um for the update logic.

Slice arrangement
~~~~~~~~~~~~~~~~~

.. code-block:: text

                 north edge: reset, scan, clock, broadcast, ex_sweep_done
   +-----------+---------------------------------+-----------+
   | key a0    |                                 |    key b0 |
   |        >> |       lookup, valid and seen,   | <<        |
   | key a1    |       pending buffer            |    key b1 |
   |        >> |                                 | <<        |
   +--+--+--+--+                                 +--+--+--+--+
   |c0|><|c1|         update, bypass               |c0|><|c1|
   |c2|><|c3|                                      |c2|><|c3|
   +--+--+--+--------------------------------------+--+--+--+
   |                      export queue                       |
   +---------------------------------------------------------+
                 south edge: export

- Subtable A is on the west and B on the east.
- The key memories stand along the outer edges, ``u_key_a0`` and ``u_key_b0`` at the top. Their pin edges face the lookup logic in the middle, so the A memories are mirrored.
- The counter memories of each subtable stand below its key memories in two rows of two. In each row the two memories are mirrored so that their pin edges face one shared channel of about 5 um, which runs north to south and opens towards the update logic. Four memories with their pin edges all facing the middle would need a 112 um column, which does not fit under 93.6 um of key memories.
- Macro corners are on the M4 track pitch so that the pins land on tracks, and rows stop 2.16 um short of each memory. Pin access to every memory is checked at the first floorplan.
- The export queue sits along the south edge.

Pins of the slice
~~~~~~~~~~~~~~~~~

The slice has 169 pins on its north edge and 207 on its south edge. The clock pin is at the middle of the north edge, reset and scan are on the west part of the north edge, where the top's west distribution arrives, and the broadcast inputs and ``ex_sweep_done`` are spread over the rest of it. ``ex_sweep_done`` goes to the north edge because the epoch timer is in the north band. The export pins are spread over the south edge. That gives about one pin for every 0.6 um, or one in twelve M5 tracks.

Strip and bands
~~~~~~~~~~~~~~~

The step from slice to slice is 136.848 um, a multiple of the M5 pitch, so the strip width is 8 x 130.84 + 7 x 6.008 = 1,088.8 um, with channels of 6 um against the specification's 10 um. The channels hold rows for the top's repeaters and keep the slices' edges apart. The 4 um left in each channel under the limit lets the channels widen by up to 28 um in all without a change to the slice.

We first sized the south band at 20 um. Its worst point is above slice 2, just east of the second-level node at channel 1|2. There it carries slice 2's record to the leaf at 2|3, that leaf's record back to the node at 1|2, and the node's record on to the root at 3|4, three buses of about 210 wires each. The horizontal layers M2, M4 and M6 have 64 tracks per um, of which about two thirds are usable after rails, cell pins and vias. 20 um then gives about 880 usable tracks for about 630 wires, where 14 um gave 615. That count leaves out the two records that each node holds and the wires from the slices' export pins down into the nodes. The first global route of the placed top at 20 um overflowed on 3,387 gcell edges, all horizontal, around the leaves at 2|3 and 4|5. At 28 um 172 edges remained, and at 30 um none. On the strip of the wider slice (see Slice outline) 30 um overflowed again, on 39 edges just west of the leaf at 2|3, so the band is now 32 um high. Taking the 2 um from the north band instead crowded the clock trunk at the middle of the strip, where 24 clock nets lost their routing rule and detailed routing did not converge, so the strip grew by 2 um.

The north band is 18 um high. Its middle third (363 x 18 = 6,530 um2) holds the ingress, configuration, hash and admission logic. The configuration registers have 9 x 128 + 6 x 128 + 16 x 18 + 32 + 63 = 2,303 bits, and with the input register and the T1 and T2 registers this makes about 2,900 flops, about 1,050 um2 as scan flops. With about 500 um2 of hash and multiplier gates the middle third is about a quarter full, which leaves room for the broadcast repeaters and the clock trunk. Between a T4 register and the nearer slices the band carries two broadcast buses of 161 wires, the T4 register's input and its output, and with the reset, the scan wires and the eight ``ex_sweep_done`` wires that is about 350 wires lengthwise, against about 770 usable tracks.

The strip height is 18 + 182.25 + 32 = 232.25 um, which a whole number of 0.27 um rows takes to 232.47 um. With the slice of 130.8 x 182.3 um and the step from slice to slice rounded to the M5 pitch (136.848 um), the outline is 1,088.8 x 232.5 um (0.253 mm2, under the specification's goal of 0.255 mm2) and the aspect ratio is 4.68:1. An exact 5:1 would need a slice height of about 175 um, which leaves too little below the memory columns.

The merge nodes sit in the south band at the channels 0|1, 2|3, 4|5 and 6|7 (leaves), 1|2 and 5|6 (second level) and 3|4 (root), with the output stage under the export pins. The longest hop is 274 um, from a second-level node to the root.

The top ports take the middle third of the north edge (x from 363 to 726 um) for the descriptor and the middle third of the south edge for the export, which is about one pin every 2.4 um north and every 1.7 um south. Reset and scan take 34 pins on the west edge, and the clock pin is at the middle of the north edge (x = 544 um).

Layers and supply
~~~~~~~~~~~~~~~~~

The slices route on M1 to M6 and carry their grid there, with rails on M1 and M2 and straps on M5 and M6 at a pitch of 6.48 um over the whole slice, memories included. The M6 straps are the slice's supply pins. The top routes signals on M1 to M7 and crosses the slices on M7 only. Its grid is on M8 (horizontal) and M9 (vertical) and reaches the slice pins through via stacks with M7 landing pieces.

The processor's grid feeds the block at supply points on M9, which we place here.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - array
     - 40 columns x 4 rows, 160 points
   * - pitch
     - 27.220 um along the strip, 58.118 um across it (the outline divided by 40 and by 4)
   * - first point
     - x = 13.610 um, y = 29.059 um from the south-west corner
   * - rows
     - y = 29.059, 87.176, 145.294 and 203.411 um
   * - nets
     - VDD where row + column is even, VSS where it is odd (80 points each)
   * - size
     - 16 x 16 um pad on M9, across the straps under it

Each rail's points are then 54.4 um apart along a row, with a point of the same rail in the next row 27.2 um off. M9 is thin, so a point the width of one strap would concentrate the current, and we take a pad for each. The M9 straps run in a VDD and VSS pair of 3.2 um under each column of points, because a plain 21.6 um strap pitch left 32 of the 160 pads on no strap of their own net.

Budgets
-------

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

The budget is set at SS and counted from the ``clk`` pin of ``fac``. A sink's arrival is taken midway between its early and late arrival, and a group is judged by its mean. The trees themselves are described under Clocks.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - group
     - budget
     - tolerance
   * - each slice clock pin, from the top's trunk
     - 300 ps
     - 25 ps
   * - slice flops, from the slice clock pin
     - 230 ps
     - 10 ps
   * - slice memory clock pins, from the slice clock pin
     - 210 ps
     - 10 ps
   * - slice flops of each instance, from ``clk``
     - 530 ps
     - 25 ps
   * - slice memory clock pins of each instance, from ``clk``
     - 510 ps
     - 25 ps
   * - top flops
     - 522 ps
     - 25 ps

Over all sinks the latest late arrival must stay within 600 ps and the spread of the arrivals within 100 ps, the specification's limits. The measured arrivals of every group of each instance are in the generated tables under Measured latency by instance. ``make clock-table`` judges the groups counted from ``clk``, the insertion and the spread.

The figures follow from what the two trees can reach and from the specification's limits:

- Slice flops, 230 ps. With SLVT buffers of drive 4 to 12, the tree builder puts the 5,957 flops of a slice at about 220 ps. The same tree came to 240 to 250 ps in LVT and to about 300 ps in RVT. Delay can only be added at the root, so we aim about 10 ps above the SLVT tree, and a pad at the root makes up the rest.
- Slice memory clock pins, 210 ps. The memories are clocked 20 ps before the flops. Every memory input then gains 20 ps of hold margin against the macros' 50 ps hold time, and read data leaves 20 ps sooner for the compares. The specification's single partition budget is 220 ps, midway between the two groups, and each group mean lies within 20 ps of it.
- Slice clock pins, 300 ps. The trunk is a balanced tree of BUFx12f repeaters about one slice step apart along the north band, five repeaters and about 480 um from the clock pin to each slice pin. With SLVT repeaters and no pad it reaches the pins at about 237 ps at the placement estimate and about 290 ps once extracted, so 300 ps is the lowest target that it meets at every pin. The first repeater of each half of the trunk takes the cell that brings that half's pins closest to the target.
- Top flops, 522 ps. A path between a top register and a slice register has no skew by plan when the top's flops sit at the slice flops' 530 ps. The top's register tree, however, spreads its 6,769 flops over about 60 ps, and with the mean at 530 ps the latest of them, behind the merge root's clock gates, came to 600.9 ps late. The top's flops are therefore trimmed 8 ps earlier. The repairs after the trim see that skew and close setup and hold across the slice ports on it.
- Insertion, 600 ps, and spread, 100 ps. The latest sink by plan is a top flop at the mean plus half the tree's spread, 522 + 31 = 553 ps, and the late derate adds about 7% on the clock path, which gives about 592 ps. The earliest sink is a top flop at about 490 ps, so the spread is about 65 ps.
- Tolerance, 25 ps at every instance. The specification allows 25 ps between the budget and the extracted partition latency at every instance. The slice's own run holds its two groups to 10 ps, and the trunk's pins take the rest.

One slice flop is set apart on purpose. The ``ex_valid`` register is clocked 25 ps early, because the part of its port budget left inside the slice missed by 32 ps otherwise. It is the earliest slice flop in the table and lies within the port skew limit.

At the ports
''''''''''''

The port budgets of ``fac`` count from the mean clock arrival at the top's own registers, and the processor's trees must match that arrival at the registers that drive and take the ports. By plan it is 522 ps at SS. The hand-off constraints (see the integration notes) carry the measured arrival of each corner as numbers, and any difference between a neighbour's arrival and them comes off the setup or hold margin of its ports. The budget is judged at SS only. At FF the two levels' trees do not scale alike, and flat timing at FF covers hold across the slice ports.

Measured latency by instance
''''''''''''''''''''''''''''

The tables below are generated: ``make clock-table`` times the flat routed design at SS and at FF with the extracted parasitics of both levels, and ``make clock-table-record`` writes its tables to ``runs/clock_table.rst``. The tables below are those of the handed-off layout of release 1.4 (``make signoff`` on a clean checkout of bface5a). A group's offset is its mean less its budget.

.. include:: ../runs/clock_table.rst

Port delays
~~~~~~~~~~~

Port delays at both levels count from the mean clock arrival at the block's own registers, because the processor balances its tree to them. The SDC gives them with ``at_mean_arrival``. The integration notes state the insertion delay that the neighbours must match.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - top port
     - delay
     - inside the block (833 - delay - 25 ps uncertainty)
   * - ``desc_valid``, ``desc_data``
     - 330 ps in
     - 478 ps to the T0 registers beside the pins
   * - ``exp_ready``
     - 415 ps in
     - 393 ps into a register. The output stage is a two-record FIFO that offers ``exp_valid`` from its count, so ``exp_ready`` feeds no other logic
   * - ``exp_valid``, ``exp_data``
     - 375 ps out
     - 433 ps from the output stage registers, which drive the pins directly

Hold on the inputs then needs only the spread of the top flops (+/- 10 ps) and the 8 ps hold uncertainty, instead of the full insertion.

Slice ports
~~~~~~~~~~~

The slice SDC gives its inputs and outputs 40% of the period (333 ps) outside the slice, from the mean arrival at the slice's registers. The outside part of a boundary path is the top's side, which holds a register's clock to output and up to 300 um of wire from a T4 register or to a merge leaf. On M7 at the kit's values (12.5 ohm and 0.15 fF per um) that is about 3.8 kohm and 44 fF, which with two repeaters we estimate at well under 200 ps at SS, so 333 ps covers it. The inside part then has 833 - 333 - 25 = 475 ps, far more than a port register beside its pin needs. The two sides add up to the period, so each level closes its own side.

The one path without a top register, from a slice's ``ex_valid`` through the leaf's choice to ``ex_ready`` and back into the queue registers of both slices, would get 475 ps inside each slice under that rule, more than the period allows for the whole path. We split it by what each end has to do instead. ``ex_valid`` leaves a register, so it gets an output delay of 700 ps and the slice keeps 133 ps for the clock to output. ``ex_ready`` feeds the pop decision of the queue, a few gates deep, so it gets an input delay of 500 ps and the slice keeps 333 ps. The top then has 700 - 333 = 367 ps for two wires of up to 125 um and the leaf's choice. A first split of 625 ps each way left the pop decision at -24.9 ps after placement.

Hold across the ports is closed at the top with the extracted slice model and checked in flat timing across both levels.

Stage length and other limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A broadcast stage is at most 300 um long. From the middle third to the centre is at most 174 um, from the centre to a T4 register 262 um, and from a T4 register to the farthest slice pin 254 um plus the drop of up to 18 um into the band. The registered reset follows the same registers. The longest top path between registers is ``ex_sweep_done`` from slice 0 or 7 to the epoch timer, up to about 460 um. It has the 333 ps outside budget on M7 with repeaters and leaves the slice from a register beside the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - budget
     - value
   * - static IR drop, all levels
     - 3% of each rail (18.9 mV at 0.63 V)
   * - slice share, from its M6 pins
     - 1.0% (6.3 mV)
   * - top share, from the supply points to the slice pins and top cells
     - 2.0% (12.6 mV)
   * - key memory power
     - 3.0 mW each, 12 mW per slice
   * - counter memory power
     - 1.5 mW each, 12 mW per slice
   * - memory power per slice and block
     - 24 mW, 192 mW for the 96 macros
   * - SLVT cells
     - at most 28% of cells, at each level
   * - hold buffers
     - under 10% of cell area, at each level

The drops of the two levels add, so the 3% is shared out between them. The memory power figures are the specification's and set the current that the grid must carry, about 38 mA per slice from the memories alone.

Throughput
----------

The smallest Ethernet frame takes 84 bytes on the wire, with its preamble and gap. At 800 Gb/s that is 800 x 10^9 / (84 x 8) = 1,190.5 million slots a second. The block accepts one descriptor per cycle, and at 833 ps that is 1,200.5 million a second, so line rate holds with 0.8% to spare for configuration writes. The testbench's workload run measures the accepted rate and reports it as ``FIGURE ingress_mpps N``, and sign-off compares it with 1,190.

Sizes
-----

The planned figures are about 26,000 cells for each slice and about 223,000 placed cells in all. The top is planned from its parts below. The measured figures of each synthesis and layout run are in ``runs/``.

Top size
~~~~~~~~

The specification puts the top at about 15,000 cells, which is its logic alone. We plan the routed top as the sum of its parts: the synthesized logic, the repeaters that the long wires of the strip need, the buffers at the ports, the clock tree and the hold buffers. ``make cell-targets`` holds the routed top to the total below, and the whole block (the top and eight slices) to the specification's 223,000 cells.

:Top planned cells: 20,722

Repeater spacing
''''''''''''''''

The slew limit is the Liberty's 320 ps on every cell pin at SS. No SDC sets a tighter limit. After routing, the electrical repair keeps 20% in hand, because the first routed tops read up to 46 ps over the limit at sign-off where the router saw none. The target of a repeater stage is therefore 256 ps.

We take BUFx4 (RVT, since the flow keeps buffers out of SLVT) as the repeater and time a chain of them at SS, placed at even steps on the kit's wire values. The edge at the next repeater's input is:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 20

   * - wire (ohm and fF per um)
     - 100 um
     - 150 um
     - 200 um
     - 250 um
     - length at 256 ps
   * - placement estimate (32.3, 0.173)
     - 111 ps
     - 200 ps
     - 320 ps
     - 470 ps
     - 173 um
   * - M4 (20.3, 0.189)
     - 103 ps
     - 172 ps
     - 261 ps
     - 369 ps
     - 197 um
   * - M6 (11.9, 0.176)
     - 86 ps
     - 134 ps
     - 191 ps
     - 257 ps
     - 249 um
   * - M7 (12.5, 0.147)
     - 74 ps
     - 116 ps
     - 164 ps
     - 222 ps
     - 275 um

The long runs of the top lie on the horizontal layers, 37% of the routed wire on M4 and 27% on M6. We therefore take a spacing *s* of 200 um, the M4 figure at the target and the placement estimate at the limit. The wire, not the repeater, sets this length: the wire's own delay grows with the square of its length, and BUFx6f and BUFx12f reach the target at most 30 um further than BUFx4. From the same tables, one BUFx4 drives 69.4 fF of pins (*C*\ :sub:`max`) within 256 ps from an input edge of 85 ps.

A net then needs

   *n* = floor(*L* / *s*) + max(0, ceil(*C*\ :sub:`pins` / *C*\ :sub:`max`) - 1)

repeaters, where *L* is the rectilinear spanning tree over its driver and its end pins and *C*\ :sub:`pins` is the sum of their pin loads. The spanning tree is at most a little longer than the Steiner tree, and the floor counts a repeater only where a whole spacing of wire needs it.

Repeaters by net class
''''''''''''''''''''''

We sum *n* over the nets of each class in the routed top. A net is traced from its driver in the synthesized netlist, through any buffer that the flow added, to its end pins, and belongs to the class of its driver. A flop's inverter on QN counts as the flop. The figures are from ``make top-size`` on the routed top of commit b821753, on the outline in RTL freeze. Later runs of the same flow differ by a few percent (see the top size record).

.. list-table::
   :header-rows: 1
   :widths: 24 44 10 12 10

   * - class
     - nets
     - count
     - wire (um)
     - repeaters
   * - broadcast
     - T2 to T3, T3 to both T4 registers (about 550 um, 2 each), T4 to four slice pins (about 430 um, 2 each)
     - 1,170
     - 230,103
     - 968
   * - merge
     - slice records into the leaves, node to node (a second level to the root is 274 um, 1 each), the output stage, the ready signals
     - 8,296
     - 547,476
     - 474
   * - configuration
     - configuration registers to the hashes, the admission rates and the epoch timer, all within the middle third
     - 2,460
     - 11,608
     - 0
   * - scan enable
     - one net to 6,856 pins, by length and by pin load
     - 1
     - 6,703
     - 134
   * - reset
     - the reset pin to the synchronizer, the registered resets along the north band and into the slices
     - 15
     - 5,506
     - 25
   * - scan chain
     - the scan ports to the top segments, the segments to the slices, and the hops between chained flops
     - 6,818
     - 44,765
     - 103
   * - sweep done
     - ``ex_sweep_done`` of each slice to the epoch timer
     - 8
     - 1,959
     - 6
   * - other logic
     - ingress, hashes, admission, epoch timer
     - 6,296
     - 27,129
     - 4
   * - all
     -
     -
     -
     - 1,714

The wire lengths follow from the floorplan and from the placement of each unit in its band, so they change little between runs. ``make top-size`` prints the table afresh for the routed top, with the repeaters that the flow placed in each class beside the derived figure.

The placement stage puts these repeaters in itself, after the first global placement: each long net gets a driver strong enough for one spacing and its repeaters at most 200 um apart, and they are kept from the repairs until the route stage (``flow/fac/repeaters.tcl``). The repairs alone had repeated the same wires every 60 to 100 um from weak drivers, at 4.6 times the derived count (see the top size record).

Parts of the top
''''''''''''''''

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - part
     - cells
     - basis
   * - synthesized logic
     - 16,125
     - synthesis of the frozen RTL
   * - of which flops
     - 6,769
     - all scan flops
   * - repeaters on long wires
     - 1,714
     - derived above, at 200 um and 69.4 fF a BUFx4
   * - port buffers
     - 376
     - one at each port that switches: 150 inputs and 226 outputs
   * - clock tree
     - 611
     - leaf buffers at about 14 flops each, the levels above them, the trunk and the trim cells
   * - hold buffers
     - 1,896
     - count of the routed top with the chains ordered by clock leaf
   * - total
     - 20,722
     - planned top

The hold row is a count, not a derivation. With the chains ordered by clock leaf (see Scan), 185 of the hold buffers remain on shift paths. Most of the rest end at the first registers of ``u_ingress`` behind the descriptor inputs, whose minimum input delay of 0 counts from a reference register behind a clock gate, and at the merge inputs from the slices.

The check holds the routed top within 10% of the total, the tolerance that the specification's sizes get. The derived repeaters rest on spanning trees and whole spacings, and the repair also rebuilds some logic (224 gates in the routed top), which together move the total by a few percent. 10% of the top is about 2,100 cells, 1.2 times the derived repeaters, so a class whose repeaters run at twice its need shows as a failure.

The whole block is held to the specification's 223,000 cells within the same 10%, counting the top once and the slice eight times.

RTL freeze
----------

The RTL is frozen from commit 64bb883 on. The last change before the freeze gated the slice scan inputs with ``scan_en`` (see Scan), because the first whole sign-off of the top found those 16 inputs unequal between the RTL and the layout. From here on an RTL change needs a reason from a report, a review or a failing test, and it is recorded in ``runs/``.

The outline is fixed with the RTL. The slice outline follows from the partition utilization of 54% (see Slice outline), and the strip from eight slices, seven channels and the two bands (see Strip and bands):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - slice outline
     - 130.8 x 182.3 um (core 128.682 x 180.09 um), 53.79% utilized after routing
   * - channel between slices
     - 6.0 um
   * - north band, south band
     - 18 um, 32 um
   * - die of ``fac``
     - 1,088.8 x 232.5 um (0.253 mm2), aspect ratio 4.68:1

The ratio stays under 5:1 because the slice's height is set by its memory columns, and a south band lower than 32 um overflowed global routing.

The outline was fixed a second time after the first full pass. That pass sized the slice core from the synthesized cells, and its routed slice came out 56.4% full against the specification's 54% (1,047.7 x 230.3 um for the strip). The core width now comes from the routed slice (see Slice outline), and the strip and the south band followed from it (see Strip and bands). The RTL did not change.
