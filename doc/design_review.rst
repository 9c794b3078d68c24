Design review
=============

The plan was reviewed against the requirements before any design work, by reading and arithmetic alone. The review took one kind of fault at a time across the whole design: ordinary traffic, limits with errors and mode changes, and budgets. For each kind, concrete cases were worked through the plan step by step (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock plan and the design's own hazards), and the plan's budgets were computed again. A fault was kept only where a case could be shown to fail, and each was checked against the plan and the kit's files before the plan was fixed (DR-01 to DR-14). A second pass of the same kind found three more faults (SR-1 to SR-3), which the specification now settles.

The table gives each failing case, its severity, the fix or the reason for none, and the test or run that covers it. Later work that changes the architecture is reviewed in the same way. Three faults found in the built design after release 1.3 (SR-4 to SR-6) changed the sweep rule, the admission rule and a slice pin, and the changed plan was reviewed again in the same way (CR-1 to CR-4).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - Flows F, G, F in consecutive slots of one slice. The second F reads its counters at the edge of the first F's write and was not forwarded, because its previous operation is G, so a count is lost or scrambled. The same holds for a sweep two slots after a packet.
     - serious
     - S4 forwards from the two previous operations, nearer first, with compare, select and add in one cycle.
     - +test=bypass, +test=heavy, ``make saturation`` (bypass at distances 1 and 2)
   * - DR-02
     - New flow F in two consecutive slots. The second misses the first's reservation and is declined or inserted twice. Two new flows in one bucket in consecutive slots take the same free way.
     - serious
     - Reservations, evictions, seen marks and pending entries of the operations in S2 to S4 are forwarded to younger lookups. The pending-full test counts inserts in flight.
     - +test=insert, +test=pending
   * - DR-03
     - F takes way 2 of a key word while a heavy flow holds off key writes, then G takes way 3 from the same old read. The writes {old, F} and then {G, old} erase F's key while its way stays valid.
     - serious
     - One pending entry for each key word. A second insert into the word merges into it.
     - +test=insert
   * - DR-04
     - X is evicted and its key stays in memory. F reserves X's way and waits for its key write, X returns, matches the stale key with valid set, and X's packets go into F's counts.
     - moderate
     - A way whose key write is pending hits only through the pending match.
     - +test=insert
   * - DR-05
     - A packet one slot behind the sweep of its idle entry sees valid still set and counts into a freed entry, so it is in no record. An older packet's seen mark lands after the sweep reads it, and an active flow is evicted.
     - moderate
     - Evictions and seen marks forward like reservations. A packet younger than an eviction misses and is a new flow.
     - +test=bypass
   * - DR-06
     - After a tick with idle ingress, eight slices sweep one entry a cycle each into a merge that passes one record a cycle. Operations never stall, so records are dropped while their entries are cleared.
     - serious
     - A sweep operation issues only when the export queue has room for it and for every sweep operation in flight.
     - +test=full
   * - DR-07
     - A period under 4,096 cycles with a full table, ``exp_ready`` held low, or a heavy flow starving one slice's sweep. The next tick arrives mid-sweep with no rule for it, and a line-rate flow passes 2^27 packets between stretched sweeps.
     - serious
     - The timer holds the tick until every slice reports its sweep done. The counters saturate at all ones.
     - +test=epoch (tick held under a heavy flow, periods shorter than a sweep), +test=full (``exp_ready`` held low with the table nearly full), ``make saturation`` (the update unit at both counters' all-ones boundary, also through the bypass)
   * - DR-08
     - A hash matrix is written with flows cached. Flows move to new buckets, old entries stay valid, and a lookup sees two hits, which the hit step did not allow for.
     - serious
     - The matrices are meant for writing before traffic, old entries age out through the sweeps, and two hits resolve in the order A0 to A3, then B0 to B3.
     - +test=config
   * - DR-09
     - Top port delays measured from the clock port. With the top flops at 530 ps of insertion, ``exp_data`` reaches its pins at about 625 ps against 433 ps, and input hold needs about 240 ps of padding.
     - serious
     - Port delays count from the mean clock arrival at the block's registers (``at_mean_arrival``). The integration notes state the insertion.
     - sign-off timing of fac, modes func and shift (port registers within 5% of the period of the mean arrival), the arrival of each corner in the integration notes and in the hand-off SDC, ``make handoff-check``
   * - DR-10
     - Slice port delays measured from the slice clock pin. The T4 register launches 230 ps later than that, which leaves about 8 ps for 200 um of wire.
     - serious
     - Slice port delays count from the mean arrival at the slice's registers. Hold across the ports is checked in flat timing.
     - sign-off timing of fac_slice, ``make flat-timing`` (both levels, each mode and corner)
   * - DR-11
     - South band of 14 um. Between slice 2 and the node at 1|2 it carries three export buses, about 630 wires, against about 615 usable tracks on M2, M4 and M6.
     - moderate
     - South band of 20 um, strip 1,042 x 218 um (4.8:1). The first global route of the placed top still overflowed at 20 um (3,387 gcell edges around the leaves at 2|3 and 4|5), so the band became 30 um. On the strip of the wider slice 30 um overflowed again (39 gcell edges), and the band is 32 um, the outline 1,088.8 x 232.5 um (4.68:1).
     - the top's global route in ``make fac-gds`` with no overflow at 32 um (runs, outline record)
   * - DR-12
     - Four counter memories with their pin edges facing the middle need a 112 um column under 93.6 um of key memories, more than the 180 um slice height.
     - moderate
     - Each group of four is two mirrored pairs facing a shared pin channel of about 5 um.
     - ``make slice-floorplan-check`` (memory pin edges facing the logic or their partner), sign-off routing and lvs of fac_slice (every memory pin connected)
   * - DR-13
     - Slice flops at 230 ps and memory pins at 210 ps, each within 20 ps, cannot all lie within 25 ps of one budget.
     - moderate
     - One slice budget of 220 ps, with flops at 230 ps and memory pins at 210 ps, each within 10 ps. The largest insertion is 550 ps and the spread 60 ps.
     - ``make clock-table`` on the extracted parasitics of both levels, which equal sign-off's, and its bad case; the table in the plan (Clock latency budget)
   * - DR-14
     - One reset register hop from the west edge to slice 7 spans about 490 um, 650 to 830 ps of wire at SS.
     - minor
     - Synchronizer at the centre of the north band, reset registers beside the T3 and T4 broadcast registers.
     - sign-off timing of fac, modes func and shift, +test=reset
   * - SR-1
     - Y is pending in way 1 of a word. X reads that word before the word's key write and inserts into way 0, and X's insert registers at the same edge as the write. The write carries only Y, and X's key is lost when the entry leaves the buffer.
     - serious
     - The key write of slot t writes the entry as it stood before the insert of slot t-1. If that insert merged into the entry, the entry stays pending and is written again.
     - +test=insert
   * - SR-2
     - The draw generator advanced one step for each packet, so successive draws were shifted copies of each other and back-to-back new flows were sampled at about half the intended rate.
     - moderate
     - A 63-bit LFSR advanced 24 steps for each packet, so successive draws share no bits. The reference model uses the same generator.
     - +test=config (draws at the threshold, successive draws sharing no bits), reference model
   * - SR-3
     - The pending depth counted key words, not new flows, and a merge into a full buffer was undefined.
     - moderate
     - Every inserted key counts against ``PENDING_DEPTH``, merged or not. An insert is declined when ``PENDING_DEPTH`` keys are pending.
     - +test=heavy, +test=insert, +test=pending
   * - SR-4
     - A slice with a packet in every other slot. A sweep operation also needed a slot without a packet before it, so it never ran, ``ex_sweep_done`` stayed low and the epoch timer gave no further tick, for the whole block.
     - serious
     - A sweep operation runs in every slot without a packet once the pending buffer is empty, where the insert of the previous slot's packet does not count. That insert reaches the sweep by forwarding: the valid and seen bits of the operation ahead, and the inserted key held at S3.
     - +test=sweep_busy, ``make slice-sweep`` and its bad case
   * - SR-5
     - Length 4095 and RATE 4097 give a product of exactly 2^24 - 1, which was taken as saturated, so the all-ones draw was admitted although it does not fall below the product.
     - moderate
     - Saturated means a product of 2^24 or more, in the RTL, the model and the specification.
     - +test=admit (products of 2^24 - 1, 2^24 and above, at the draws 0xFFFFFF and 0xFFFFFE)
   * - SR-6
     - ``ex_sweep_done`` was placed on the slice's south edge with the export pins, so each slice's flag climbed the whole slice before it ran along the north band to the epoch timer.
     - minor
     - The pin is on the north edge with the broadcast pins, and the floorplan check holds it there. On release 1.4 the data nets' crosstalk bound still misses on the done paths of slices 6 and 7, whose pins lie 308 and 445 um east of the epoch timer's register (``runs/sweep_repair.rst``, section Crosstalk bound).
     - ``make check-floorplan-slice-routed``, ``make check-floorplan-fac``, ``make check-floorplan-bad``
   * - CR-1
     - Insert of X in slot t-1, sweep operation of X in slot t, key write in slot t+1. The plan had the packet's key reach S2 only, so the inserted key had left the pipeline and the buffer before the sweep's record was formed.
     - moderate
     - The plan now says that the key travels through S3, where it waits for the sweep's record. The design already did so.
     - +test=sweep_busy (insert just ahead of the sweep operation of its entry), ``make slice-sweep``
   * - CR-2
     - "A sweep operation runs in slot t only if" let a model skip eligible slots, so record timing, merge order and the tick slot were undefined.
     - serious
     - The specification gives one sweep operation in every eligible slot, until the 512th.
     - the bench's model comparison of every record, ``make slice-sweep`` (``ex_sweep_done`` at an exact slot)
   * - CR-3
     - The plan's admission datapath compared the draw with a product clamped to 2^24 - 1, which declines the all-ones draw at a product of exactly 2^24.
     - minor
     - The plan states the rule as built: below bits 23:0 of the product, or any of bits 31:24 set.
     - +test=admit (128 x 0x20000 with the all-ones draw)
   * - CR-4
     - The plan did not say when the valid and seen flops take a change, so the reach of the forwarding to a sweep was open, and ``ex_sweep_done``'s falling edge and the timer's capture of it were stated loosely.
     - minor
     - The plan and the specification state the one-operation lag, the falling edge of ``ex_sweep_done`` and the timer's register.
     - +test=sweep_busy (hit on an unseen entry just ahead of its sweep operation), ``make slice-sweep``

One budget check also put the counter loop at about 754 ps with the counter memory's 218 ps clock to output inside it, closing only with SLVT cells. The selected counters are now registered at S3, so the loop in S4 starts from flops. The 218 ps is an estimate from the macro's typical-only view, and sign-off timing of fac_slice covers the loop.
