Release 1.4: sweep beside a busy slice, admission at 2^24 - 1, ex_sweep_done on the north edge
================================================================================================

Three faults of release 1.3 changed the RTL and the slice's pins, so both levels were laid out again.

- A sweep operation needed a slot without a packet before it. A slice with a packet in every other slot therefore never swept, its ``ex_sweep_done`` stayed low, and the epoch timer gave no further tick for the whole block. The sweep now runs in every slot without a packet once the pending buffer is empty, where the entry opened by the previous slot's insert does not count. The lookup forwards the seen bits of the operation ahead as it did the valid bits, and the update stage keeps the key of an insert just ahead of the sweep in its S3 register in place of the key read from the memory.
- A product of exactly 2^24 - 1 was taken as saturated, so the all-ones draw was admitted. Saturation now means a product of 2^24 or more.
- ``ex_sweep_done`` was placed on the slice's south edge with the export pins. It is now on the north edge, and the floorplan check holds it there.

The bench tests for each are in ``runs/mutants.rst`` (section Sweep right behind a packet) and in the design review table (SR-4 to SR-6).

Slice builds
------------

Each row is a slice build from synthesis to the final stage in our working build, with the route stage's crosstalk bound (setup at SS with the data nets' coupling counted twice) after its spacing round and four rounds of SLVT in place.

================================================= ============ ========== ========== ==========================
RTL and flow                                      final setup  final hold bound      worst path at the final stage
================================================= ============ ========== ========== ==========================
decision-stage key held, second key select        +20.2        +6.3       -11.3      -
decision-stage key held, one key select           +3.2         +6.2       -17.8      ``ex_valid`` port, hold buffer
key kept at S3 in the update stage (fd5ed70)      -2.2         +9.9       -3.0       ``ex_valid`` port, hold buffer
as above, hold repair off the ``ex_valid`` path   +23.4        +3.5       +8.8       key memory to pending buffer
================================================= ============ ========== ========== ==========================

Holding the decision stage's key register through slots without a packet put an enable on 128 flops beside the way compares, and a second 8:1 select on the key memory outputs. Both builds with it left the key memory to pending buffer paths below the bound after four rounds of SLVT. Keeping the key in the update stage, where the counts take their bypass, adds its selects on register-to-register paths that have time to spare.

The ``ex_valid`` port path has 133 ps inside the slice, and its register is clocked 25 ps early. At the clock tree stage the estimate read its hold at FF under the 10 ps margin, and the repair put a BUFx2 on it, which cost 27 ps at SS. Routed, the path has about 14 ps of hold at FF without the buffer, so hold repair now leaves the nets from that register to the port alone (``flow/fac_slice/export_valid.tcl``).

Slice pins
----------

With ``ex_sweep_done`` taken out of the south edge's pin group, the pin placer laid out every pin again from the new netlist. 377 lines of the abstract's pin shapes changed, by 7.8 um on average and up to 37 um, within the same spans of the two edges.

The top laid out on that abstract routed with +32.1 ps of setup at SS and +9.8 ps of hold at FF at its final stage, but with 24,137 cells, 16.5% over the derived plan of 20,722, against the 10% that ``make cell-targets`` allows. At global routing its own clock tree read 80 ps later than the placement estimate, unevenly: the merge root's registers were clocked about 100 ps before those of the second-level nodes, and 358 endpoints missed setup, by up to 132.8 ps (``u_node_0_3`` count to the root's write pointer). The route stage's setup repair put in 1,919 buffers there.

We then tried the slice with every pin where release 1.2 put it and ``ex_sweep_done`` moved to the north edge at its old x, from a pin table written from the release 1.2 abstract. The slice closed (+25.9 ps setup, +5.6 ps hold, bound +11.0 ps), but the top stopped at global routing with setup at -103.6 ps after the repair, against the 50 ps that the route stage allows before detailed routing. Its merge root again had clock branches 100 ps apart (launch 587.9 ps at ``u_node_4_7``, capture 481.7 ps at the root), so the pins were not the cause. The trial's table and script were not kept, and the release keeps the placer's pins.

First clean run
---------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of da027b7, with ``build/`` and the home folder empty at the start. The slice's abstract that it built equals the committed one, byte for byte, and its top layout equals that of our working build of the same inputs.

.. code-block:: text

   SIGNOFF PASS fac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fac (not signed off): 31 passed; failed: rebuilt; not applicable: antenna, record

The top's rebuilt check compares the committed slice abstract with the top's copy of it, whose obstructions the flow clips to the outline. ``make slice-abstract`` had copied the slice's own abstract, 0.25 um taller in twelve obstruction rectangles. Commit e1c30f9 copies the top's copy instead, and the top's whole sign-off then ran again in the same checkout at e1c30f9, on the same layout, as a release run against the figures that the first run recorded:

.. code-block:: text

   SIGNOFF PASS fac: 33 passed; not applicable: antenna

The slice's whole sign-off also ran again as a release run at e1c30f9 on its layout of the same run, against its recorded figures:

.. code-block:: text

   SIGNOFF PASS fac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ============ ============
figure                          fac_slice    fac
=============================== ============ ============
setup slack at SS, ``func``     +42.0 ps     +32.1 ps
hold slack at FF, ``func``      +8.8 ps      +9.7 ps
setup slack at SS, ``shift``    +2,848.8 ps  +3,207.6 ps
placed cells                    25,557       24,137
standard-cell area              4,383 um2    4,541 um2
mean clock arrival, SS          235.1 ps     524.3 ps
IR drop                         0.85%        1.61%
power (estimate)                101.8 mW     302.7 mW
=============================== ============ ============

``runs/signoff.csv`` holds the figures that this run recorded (commit bface5a). The project's own checks of the same run that had ended when the machine stopped:

- Flat timing across both levels: +31.2 ps of setup at SS and +9.6 ps of hold at FF in ``func``; in ``shift``, ``scan_en`` settles 2,565.0 ps after its budget at SS with +3,199.7 ps of setup, and has +42.1 ps of hold at FF.
- Clock table: latest late arrival 595.6 ps and spread 64.1 ps over 54,593 sinks at SS, every group within 9.5 ps of its budget.
- Cell targets: the top's 24,137 cells are 16.5% over its derived plan of 20,722 and fail the 10% that the check allows. The slice (25,557) and the whole block (228,593) are within their plans, SLVT is 7.4%, 9.9% and 7.7%, and hold buffers are 0.76%, 2.90% and 1.01% of cell area.
- Floorplan check of the routed slice: utilization 54.13%, above the 53.5% to 54.0% that it holds the specification's 54% to, so the check failed. The forwarding of the sweep repair and the update stage's key selects grew the slice's cell area by about 70 um2 against release 1.3, in a core that the frozen outline fixes. The miss is open in ``signoff/pending``. The top's floorplan check passed (channels of 6.006 um).
- The four-state check, the sweep bench of the slice and its bad case passed. The saturation bench failed, because its update unit had been left without the packet key and the forward flag that the sweep repair added to its ports. Commit 1060ad7 connects them.

The machine stopped before the rest of that run's own checks (crosstalk bound, model check, hold classes, hand-off check, scan shift simulations, equivalence) and ``make handoff`` had ended, and their results were lost with the build folder. The release run below ran all of them again.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of bface5a, with ``build/`` and the home folder empty at the start, and ``make handoff`` followed in the same checkout. Both levels' whole sign-offs were release runs against the figures recorded above. The layout scripts have not changed since da027b7, and the run rebuilt the same layout: its slice figures and the top's cell count equal those of the first clean run.

.. code-block:: text

   SIGNOFF PASS fac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fac: 33 passed; not applicable: antenna

The figures of both levels equal those of the first clean run in the table above, and the record check found every recorded figure within its tolerance (15 of 15 for the slice, 16 of 16 for the top).

The project's own checks of the release run:

- Flat timing across both levels: +31.2 ps of setup at SS and +9.6 ps of hold at FF in ``func``. In ``shift``, ``scan_en`` reaches 54,992 pins and settles 2,565.0 ps after its budget at SS (1,389.8 ps at FF), with +3,199.7 ps of setup at SS and +42.1 ps of hold at FF. The bad case failed as it must.
- Clock table: latest late arrival 595.6 ps and spread 64.1 ps over 54,593 sinks at SS, every group within 9.5 ps of its budget (``runs/clock_table.rst``). The bad case failed as it must.
- Cell targets: the top's 24,137 cells are 16.5% over its derived plan of 20,722 and fail the 10% that the check allows. The slice (25,557, 1.7% under its 26,000) and the whole block (228,593, 2.5% over 223,000) pass, SLVT is 7.4%, 9.9% and 7.7% of cells, and hold buffers are 0.76%, 2.90% and 1.01% of cell area for the slice, the top and the whole. The bad cases failed as they must.
- Floorplan checks: the routed slice's utilization of 54.13% lies outside the 53.5% to 54.0% that the check holds the specification's 54% to, and the check reports it as open (``signoff/pending``). Every other item of both levels passed, the top's channels at 6.006 um.
- Four-state check: passed (3,973 records, no unknown control output after reset). Saturation bench: passed (52 counter writes, 3 records), and its bad case failed as it must. Slice sweep bench: passed (28 records at depth 12, 24 at depth 4, 5,725 slots), and its bad case, every sweep operation held behind a packet, failed as it must.
- Equivalence of the routed top with the RTL: equivalent, 1,735 of 1,735 points, with ``scan_en`` held at 0 and the slices compared at their pins.
- Hold buffer classes: 1,654 buffers (131.7 um2) at the top, 66.6% of them on data inputs of flops, and 361 (33.4 um2) in the slice; the bad case, a buffer cut off, failed as it must.
- Hand-off constraints: every port slack of the shipped SDC within 0.05 ps of the flow's over 394 ports of ``fac`` and 375 of ``fac_slice``, in both modes at SS and FF; the bad case, a moved ``ex_ready`` budget, failed as it must.

When release 1.4 was landed the run was still in the crosstalk bound, and the machine's stop ended it there. Its log shows which of the own checks had finished by then: besides those above, the clock nets' coupling, the model check's bad cases, the scan shift simulations, the admission run on the old rule and the equivalence's bad case. The checkout and its build folder survived the stop. The steps left unfinished, four of the bound's twelve timing sessions with its report, the bound's bad cases and the model check's comparison, were then run there with the same make targets, one after another: ``make -k -j3 crosstalk-bound``, ``make -k -j2 crosstalk-bound-bad`` and ``make model-check``. The checkout's files kept their dates, so make rebuilt nothing before these steps. The results below are from the run and these steps together.

- Crosstalk bound: CROSSTALK FAIL, with 15,882 paths below a bound (section Crosstalk bound below).
- Crosstalk bound's bad cases: both failed as they must. 200 fF planted on the data net into ``bc_valid`` of ``u_slice3`` put the path from ``u_bcast_west`` at -3,444.7 ps on the data bound, and 100 fF planted on the clock net into the clock pin of ``u_slice3`` made a path launched there that meets the bound without the plant miss by 106.9 ps (``ex_valid`` into an enable of the merge's clock gates).
- Model check: the top's model against the flat routed design of both levels, and the slice's model against its own routed layout, gave MODEL CHECK PASS at SS, TT and FF. By group the models agree within 0.8 ps for the slice (``scan_en`` setup at TT) and 3.4 ps for the top (``scan_out`` clock to output at SS), against the 10 ps allowed. The bad cases, a late ``exp_valid`` and a late ``ex_valid`` in the models, failed as they must.
- Scan shift simulation: both slice chains and all 16 chains of the top carried 4,096 pattern bits intact (chains 0 to 14 of 3,402 flops, not inverting; chain 15 of 3,403 flops, inverting; the slice's two chains of 2,979 flops, inverting).
- Clock nets' coupling (reported, not judged): coupling is 47.7% of the wire capacitance of the slice's branch nets and 37.1% of its leaf nets, 57.6% of the top's branch nets and 42.3% of its leaf nets.
- Admission run on the old rule: failed as it must, with flows that the model caches missing from the export.
- Equivalence's bad case: failed. The proof of the routed top against the copy of the RTL with the old admission rule ended with no answer (exit 2): the search used up its share of the 1,800 s budget at 1,485 s without finding the difference. It ran after the top's sign-off had ended, beside one timing session of the bound. Run again by the same target on the same build, beside three timing sessions, the same proof found the difference at ``u_slice0.bc_admit`` on a run of 34 frames from the reset in 1,202 s. The time to the difference varies from run to run, so a proof that must end in a difference got 3,600 s (commits 1b350ee and ce6b7d4), with which ``make fac-equiv-bad`` on the same build found the same difference in 1,463 s beside two timing sessions and in 1,860 s alone. Since bd26bae it has 5,400 s, and at that commit the target found the same difference in 2,049 s alone, which leaves it over two and a half times the longest seen. The whole sign-off has not run with the longer budget.

``make handoff`` had not run in the release run either. Its remaining steps copy the top's abstract and timing models into the hand-off folder, and we ran it by hand in the same checkout beside the run, before the stop.

Crosstalk bound
---------------

The bound fails on the release 1.4 layout, as on release 1.3. Worst slack of all classes in ps on the nominal extraction, the data bound and the clock and data bound, with the misses on the last (">30" means no path within the 30 ps listed). The report is ``build/fac/crosstalk/report.txt``, written by ``make crosstalk-bound``:

========================= ========= ====== ========= ========================
check                     nominal   data   clock     misses, clock and data
========================= ========= ====== ========= ========================
setup at SS, ``func``     >30       -24.6  -268.1    4,104
setup at SS, ``shift``    >30       >30    >30       0
hold at FF, ``func``      +9.6      +5.6   -167.0    5,719
hold at FF, ``shift``     +9.6      +5.6   -167.0    6,055
========================= ========= ====== ========= ========================

The report's lines for ``func``, by class (nominal, data bound, clock and data bound):

.. code-block:: text

   CLASS func setup broadcast     >30    -8.6  -214.2 misses 839
   CLASS func setup merge         >30   +14.3  -219.2 misses 2209
   CLASS func setup export        >30   +12.7   -93.6 misses 38
   CLASS func setup slice         >30    +8.8   -31.8 misses 976
   CLASS func setup scan          >30     >30     >28 misses 0
   CLASS func setup other         >30   -24.6  -268.1 misses 42
   CLASS func hold broadcast   +24.9   +10.0  -167.0 misses 1502
   CLASS func hold merge         >28   +20.1  -160.3 misses 3014
   CLASS func hold export        >28   +22.2   -51.4 misses 211
   CLASS func hold slice       +21.9   +16.0   -10.8 misses 16
   CLASS func hold scan         +9.6    +5.6  -121.9 misses 804
   CLASS func hold other       +23.7   +18.7  -114.7 misses 172
   CROSSTALK FAIL

On release 1.3 the clock and data bound missed by up to 223.6 ps on setup and 147.8 ps on hold, on 3,183, 4,817 and 4,899 endpoints. Its misses on release 1.4 are again between the slices and the top (broadcast, merge, export and ``ex_sweep_done``), whose clock branches part at the ``clk`` port. The trunk still carries 65.7% of its wire capacitance as coupling, and its stages and the top's first branches add the most to the deltas (up to 39.2 ps late at SS, on ``clknet_3_0_0_clk``). The worst path on setup runs from ``u_slice7``'s sweep done register into ``u_epoch`` (launch delta 148.9 ps, capture delta 89.3 ps); on hold, from ``u_bcast_west``'s valid register into ``u_slice2``.

The data bound misses on four paths on setup at SS in ``func``, each with over 30 ps of slack on the nominal extraction:

============================================================ ======== ================
path                                                         slack    coupling on it
============================================================ ======== ================
``u_slice7`` ``ex_sweep_done`` into ``u_epoch.done[7]``      -24.6    89.2 fF
``u_slice6`` ``ex_sweep_done`` into ``u_epoch.done[6]``      -15.6    36.1 fF
``u_bcast_west`` length bit 8 into ``u_slice0``              -8.6     40.0 fF
``u_bcast_east`` length bit 3 into ``u_slice7``              -1.0     40.3 fF
============================================================ ======== ================

The top's ECO stage judged its own bound at +11.2 ps at SS after its last round of faster cells, with the slices timed by their views. The flat check, which also bounds the nets inside the slices, finds these four paths below the bound. Why the two disagree on them was not analyzed. Moving ``ex_sweep_done`` to the north edge has not taken the done paths off the list of misses. ``u_epoch.done`` sits at x = 581 um in the north band, and the done pins of slices 6 and 7 lie 308 and 445 um east of it in the top's DEF; slice 0's lies 513 um west and meets the bound.

Global routing and the top's clock
----------------------------------

The top's own clock tree read about 80 ps later on global routes than on the placement estimate, and unevenly between branches, where the extracted layout after detailed routing put the top's registers within 51 ps at SS. The route stage's setup repair works on the global routes, so it chased up to 100 ps of apparent skew between the merge nodes with buffers that the extracted layout no longer needs. Timing the clock nets on the placement estimate during that repair, or moving the repair after the first extraction, is the next step for the top's cell count.
