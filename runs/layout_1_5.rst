Release 1.5 layout: the top's cell count, the slice's utilization and the crosstalk bound's judgement
======================================================================================================

Release 1.4 carried its three repairs (``runs/sweep_repair.rst``) on a layout that missed three figures which release 1.3 met or had stated: the top's cell count (24,137 cells, 16.5% over its derived plan of 20,722, against the 10% that ``make cell-targets`` allows), the routed slice's utilization (54.13% against the 53.5% to 54.0% that ``make check-floorplan-slice-routed`` holds), and the crosstalk bound (``make crosstalk-bound``), where the top's ECO stage read +11.2 ps on the paths that flat timing read at -24.6 ps. This record gives the cause of each, the trials, and the changes that the flow keeps. The RTL, the slice's pins and the top's frozen pins and outline are those of release 1.4.

Unless a row says otherwise, the trials ran in our working build on copies of one stage's input database, with the flow of the commit named, and the figures are the stage's own reports: setup at SS and hold at FF on the extracted wires, and cell area without the memories or the slices.

The top's cell count
--------------------

Cause. The top's route stage repaired setup on the global routes before it routed in detail. The global routes price the top's register tree with about twice the skew that the extracted layout has: 98.3 ps at SS over the top's flops on release 1.4, where its routed and extracted layout had 57.3 ps at the route stage and 51.1 ps at the ECO stage. 358 endpoints read setup misses of up to 132.8 ps there, most of them merge paths into the root node, and the repair put 1,919 buffers on them. The routed layout does not need them.

Trials on the clock tree stage's database of release 1.4 (the same slice views):

=========================================================== ========== ========= ======== ===========================================
route stage                                                 cells      setup     hold     result
=========================================================== ========== ========= ======== ===========================================
release 1.4: setup repair on the global routes              24,071     +25.5     +10.3    1,919 buffers that the layout did not need
A: the same repair with the clock ideal, each sink at its   -          -         -        stopped: the timer read -401.6 ps
placement arrival                                                                         
B: no setup repair on the global routes                     22,493     +7.0      +7.5     the extracted repair resized 11 cells
C: B with triple spacing on the clock nets above the leaves 22,414     +15.3     +9.5     coupling of the clock nets unchanged
=========================================================== ========== ========= ======== ===========================================

- A times the clock as ideal during the repair, with every sink's latency set to the arrival that the placement estimate gave it. The timer left out the clock gates' clock pins, which ``all_registers`` does not list, and read the enables of the merge's clock gates 400 ps late; it took a slice clock pin's latency to include the slice's own tree, and the port budgets lost the arrival of their reference register. With the clock gates added, the slice pins set again by what the timer read there, and the top flops' mean arrival as the clock's source latency, the ideal timing of the first top on the new slice still read 40 to 90 ps more slack than the propagated clock on the same placement estimate (worst +53.1 ps against +10.1 ps), and the trial was given up.
- B leaves setup and hold to the repairs on the extracted wires, which the stage ran already. It ended with 22,493 cells, and the extracted repair found 11 endpoints under its 5 ps margin and resized 11 cells. Detailed routing now starts only with setup within 6% of the period on the placement estimate after the clock trim, in place of the global routes' figure.
- C is in section The crosstalk bound.

On the new slice of this release the same stage (B) put 1,235 hold buffers into the top for 76 endpoints under its 10 ps margin at FF (the worst at -3.1 ps), since the hold repair also kept slack in hand at the endpoints that met it, and the stage ended with 22,843 cells. The hold repair on the extracted wires now pads only the endpoints under its margin (``repair_missed_hold``, as the ECO stage's hold repair at the bound does): 75 buffers, 21,683 cells, setup +16.0 ps and hold +10.0 ps.

The slice's utilization
-----------------------

Cause. The sweep repair of release 1.4 added about 70 um2 of cells to a core that the frozen outline fixes. Of the routed slice's 4,382.6 um2 of cells, 22.4 um2 were 511 tie cells, one on each write-mask pin of the eight count memories, which the electrical repair split from the one tie of the netlist; 33.4 um2 were hold buffers and 5,583 cells were changed by the route stage's setup repair on the global routes, which sizes all cells together when ends fail (28 endpoints missed by up to 13.1 ps).

Trials from the release 1.4 slice's placement (the first from its clock tree database):

========================================================== ========== ========= ======== ======== ===========
slice                                                      cell area  setup     hold     bound    utilization
========================================================== ========== ========= ======== ======== ===========
release 1.4                                                4,382.6    +24.2     +5.9     +8.8     54.13%
S1: setup repair on global routes of failing paths alone   4,369.6    +41.2     -0.7     -3.4     -
S2: ties shared, eight mask pins to a tie                  4,375.3    +23.1     +7.2     +11.7    54.10%
S3: S2 and area recovery above 30 ps of setup slack        4,344.2    +23.2     +6.5     +8.9     53.97%
S4: S3 without the port paths in the recovery              4,344.5    +20.8     +7.7     +8.0     53.97%
========================================================== ========== ========= ======== ======== ===========

Setup, hold and cell area are the route stage's; the bound is the route stage's own crosstalk bound after its SLVT rounds (setup at SS with the data nets' coupling counted twice); utilization is the floorplan check on the routed DEF.

- S1 left ``ex_valid`` at -0.7 ps of hold at FF, a port path that hold repair leaves alone (``flow/fac_slice/export_valid.tcl``), and the crosstalk bound at -3.4 ps after four rounds of SLVT. The repair that sizes all cells gives these paths the slack they need, and it stays.
- S2 merges the ties of neighbouring mask pins of one memory, eight to a tie, keeping the one nearest their middle (448 tie cells fewer, ``flow/place.tcl``). It saved 23.7 um2 at the clock tree stage, but the route stage's repair took back most of it.
- S3 adds ``repair_timing -recover_power 100 -setup_margin 30`` after the clock tree stage's setup repair: paths with over 30 ps of setup slack give it back for area and power. It saved 6.7 um2 at that stage, and the route stage's repair then ended 31 um2 lower than in S2. It also gave ``ex_sweep_done``'s long internal wire a BUFx2 in place of a BUFx3, which put 27.5 ps more clock-to-output into the slice's view at SS.
- S4 keeps the 6,879 cells between the ports and their registers out of the recovery (``flow/port_paths.tcl``) and saves the same area. The slice of this release is S4.

The crosstalk bound
-------------------

Cause of the disagreement. The top's ECO stage times the slices with their timing views, which carry the slices' own wires at nominal coupling, where the flat check counts the slices' data nets' coupling twice as well. Up to release 1.4 the stage kept 60 ps more at the slices' clock pins for the paths into the slices, and nothing for the paths out of them. ``ex_sweep_done`` leaves the sweep register through a long wire inside the slice to its north pin, and at the bound its clock-to-output grows by 36 ps (rise) to 51 ps (fall). The flow now writes a further timing view of the slice at SS from its extraction with the data nets' coupling counted twice and the clock nets' once (``fac_slice_SS_bound.lib``, with the clock nets that the slice's routed DEF marks), and the ECO stage's crosstalk rounds time the slices with it in place of the 60 ps.

The router, timing release 1.4's final top with this view and the top's own extraction at the bound, read what the flat check read:

================================================ ============= ===========
worst path at the bound, setup at SS              router, view  flat check
================================================ ============= ===========
into ``u_epoch.done[7]`` (``ex_sweep_done``)      -25.1         -24.6
into the merge                                    +14.1         +14.3
into ``bc_len[8]`` of ``u_slice0``                -11.1         -8.6
================================================ ============= ===========

C above gave the clock nets above the leaves triple spacing in place of double on the top, to lower the clock and data bound's deltas. The extracted coupling of those nets barely moved (trunk 269.1 to 262.7 fF, other branch nets 964.9 to 956.6 fF, leaf nets 670.4 to 719.4 fF), and the global routes read the slice pins 120.8 ps over the placement estimate where they read 75.1 ps before. The clock nets' coupling does not come from their neighbours on the same layer, and the change was not kept.

The ECO stage's cost at the bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the 1,919 buffers of the old repair on the global routes, the top's long wires keep only their planned repeaters, and the ECO stage, now judging the bound as the flat check does, finds more to mend there. On the first top on the new slice (route stage B with the hold repair of the missed ends only: 21,683 cells, setup +16.0 ps, hold +10.0 ps), three rounds of spacing left 52 endpoints below the bound, the worst at -94.7 ps: ``ex_sweep_done`` of slices 1, 5 and 0 into the epoch timer, whose wires run from a slice output BUFx2 through a BUFx4 repeater with 42 fF to an OR2 (-94.7 to -81.0 ps), hash paths from ``u_ingress`` (-64.9 to -7.5 ps) and the merge root's count into its held entries (-27.3 ps and less).

The stage's sizing step then put 1,128 buffers in. Its table shows 25 sized cells taking the worst path from -94.7 to -43.3 ps, and the repair's finish adding the buffers for the slew and load limits that many nets break only with their coupling counted twice (1,790 lines of violations at the bound before the step), which left the worst path at -38.3 ps and the misses' total at -2,653 ps against -624 ps. The area weight (100, 10 or 3) and leaving out the finish's clock changes (``-skip_last_gasp``) gave the same 1,128 buffers. The stage ended with 23,357 cells (12.7% over the plan), its own bound met (+5.1 ps after the SLVT step) but hold at FF at -4.9 ps on the nominal extraction (``exp_ready`` into the merge's count, whose register's clock came 90 ps after the budgets' reference), and the top flops' skew at 85.9 ps against 68.3 ps before the stage.

The same repair with buffering left out (``size_failing_paths``, ``tools/flow_hooks.tcl``) sized 44 cells and took the worst path from -94.7 to -31.2 ps, more than the repair with the buffers did. The ECO stage's sizing step now uses it, and the drivers and the SLVT step take what is left.

With sizing alone (same route database), the stage ended with 22,138 cells (6.8% over the plan): 3 drivers, 59 slew buffers and 393 hold buffers, and 478 cells changed to SLVT. Its own bound ended at -3.9 ps on setup at SS and -7.6 ps on hold at FF (data nets' coupling counted as nothing), and the nominal extraction gave +26.6 ps of setup at SS and +0.8 ps of hold at FF. The top flops' skew again grew, from 68.3 to 85.7 ps at SS. Timed on the route stage's and the ECO stage's extractions, every top flop's clock came later at the end of the ECO stage, by 15.5 ps on average, and the merge root's registers by up to 47.2 ps, which took the hold of ``exp_ready`` into the merge root's count from the stage's margin to +0.8 ps. The ECO stage reroutes the nets that it spaces, 1,000 or more on this top against about 420 on release 1.4's, and those of its buffers, and it does not trim the clock again afterwards; which reroute moved the register tree was not isolated. This is open.

The ECO stage's register tree
-----------------------------

Cause. The router's incremental detailed routes load the wires already in the design and move sound ones to make way for the nets they route, clock nets among them; ``set_dont_touch`` keeps a net from the repairs, not from that. Read from the DEFs that the ECO stage of 71b5621 wrote between its steps (``clock_nets.txt`` of its crosstalk step, 694 nets), the clock nets' wire on M2 and M3 grew from 5,574 to 5,885 um while that on M6 and M7 fell by 167 um, and sixteen nets moved down by 5 to 36 um each: 8 of them after the first spacing round, 13 after the second, 15 after sizing and 16 after the slew repair. The merge root's branch, ``clknet_8_2__f_clk``, had 18 um more on M2 and M3 after the slew repair and 36 um more at the end: the last 18 um came from the last slew repair's reroute, after the stage's last look at hold.

Change (5f19cd9, ``flow/clock_routes.tcl``). Before its first reroute the stage asks the routers to keep each clock net of the tree on the layers that carry its wire (a layer counts from 2 um or 5% of the net's length) and within 5% and 2 um of its length (``set_net_routing``); such nets are routed first and give way last. At the end the stage lists the clock nets that moved onto M2 and M3 by over 5 um or grew past their bound (``eco/reports/clock_routes.txt``). Where the last slew repair routes again, hold at FF is read once more on a new extraction, and the ends that miss are padded and routed in place.

In the whole run of 5f19cd9 below, whose route stage wrote the same DEF as that of 71b5621, the stage with the held clock routes ended as follows (a trial of the same flow on the route database of 71b5621 wrote the same ECO DEF):

================================================ ================== ==================
ECO stage of the release 1.5 top                 71b5621            5f19cd9
================================================ ================== ==================
clock nets moved onto M2 and M3 by over 5 um     16                 3
clock wire on M2 and M3, change in all           +309.9 um          +26.1 um
top flops' skew at SS / FF                       93.9 / 66.6        72.1 / 40.3
hold buffers at the bound                        407                2
cells (plan 20,722)                              22,297 (+7.6%)     21,851 (+5.4%)
own bound, setup at SS / hold at FF              +10.5 / -0.0       +10.3 / +5.2
setup at SS / hold at FF, extracted              +37.5 / -5.4       +29.3 / +10.1
================================================ ================== ==================

The route stage had left the skew at 69.2 ps at SS and 36.8 ps at FF. Of the three nets that still moved, the largest is ``clknet_0__08438_``, 9.8 um onto M2 and M3 and 3.1 um longer. The last slew repair found no pin over its limit, so the new hold step read the stage's own extraction: +10.1 ps at FF.

Whole run of 71b5621
--------------------

``make signoff SIGNOFF_ARGS=--record`` started on a clean checkout of 71b5621 (the flow above, with an empty build folder and home) at 21:52 UTC on 26 December 2026. What had ended when this record was written:

- The slice: the same cells as trial S4 (4,344.5 um2), SIGNOFF PASS ``fac_slice`` with 28 checks passed (setup +34.1 ps at SS, hold +10.5 ps at FF, 13 figures written to the run's ``runs/signoff.csv`` by ``--record``). ``make ci`` on a clean checkout of the same commit passed, its floorplan check of the routed slice among it: utilization 53.97%, within 53.5% to 54.0%.
- The top's route stage: 21,643 cells, setup +5.7 ps at SS and hold +10.2 ps at FF on its extraction, the top flops' skew 69.2 ps at SS and 36.8 ps at FF.
- The top's ECO stage: three rounds of spacing (933, 279 and 210 nets), sizing that took its bound from -51.8 ps to 0.0 ps on estimated wires, 4 driver buffers, 218 slew buffers, 492 cells to SLVT, 407 hold buffers at the bound and 25 buffers in the last slew repair. Its own bound ended at +10.5 ps on setup at SS and -0.0 ps on hold at FF. The stage ended with 22,297 cells (7.6% over the plan), setup +37.5 ps at SS, and hold -5.4 ps at FF in its own timing, from ``u_merge.g_entry[1].held[121]`` into ``u_merge.g_entry[0].held[121]``. The top flops' skew went to 93.9 ps at SS and 66.6 ps at FF.

Timed on the route stage's and the ECO stage's extractions, the capture clock of that hold path arrives 52.3 ps later at FF after the ECO stage (365.1 against 417.4 ps). Of that, 34.5 ps lie in the wire from ``clkbuf_8_2__f_clk`` to ``clkbuf_leaf_1_clk``, which feeds the merge root's clock gate, and 10.1 ps in the stage after ``clkbuf_4_0_0_clk``: the ECO stage's reroutes gave these clock nets longer or slower wires. The launch side did not move. The cells of that branch did not move. Its net, ``clknet_8_2__f_clk`` (298.8 um, on the clock rule), was routed again a little in each of the stage's incremental detailed routes, which move routed wires to make way for the nets they route: 0.4 um on M2 and 0.7 um on M3 after the route stage, 6.5 and 7.7 um after the drivers, 11.0 and 8.4 um after the SLVT step, and 20.4 and 17.0 um at the end, each piece below the clock layers at double width. The ECO stage neither keeps the clock nets' wires nor trims the tree after its reroutes.

A trial on the route database of this run put ``set_dont_touch`` on all 694 clock nets of the top for the whole ECO stage. The router moved the same net in the same way (the same wires after the drivers and after the SLVT step), and every figure of the stage up to its hold repair came out as in the run, so the trial was stopped there and the change was not kept. Nets under ``dont_touch`` are kept from the repairs, not from the router's rip-up. What is left to try is the router's own order (``detailed_route -first_nets`` gives the named nets the last say), or routing the moved clock nets again and trimming the tree at the end of the stage.

In the run, at the time of this record: flat timing (``make flat-timing``) gave +37.6 ps of setup at SS and -5.4 ps of hold at FF in ``func`` (the same path), ``scan_en`` settling 2,752.9 ps after its budget at SS with +3,015.4 ps of setup and +40.4 ps of hold at FF in ``shift``; the top's sign-off had passed 21 groups and failed ``slack`` on hold (-5.39 ps at FF, 10 of 21,760 endpoints, into the merge root's held entries), with its later groups still running; the crosstalk bound's sessions were running. The rest of the run's results will be recorded here.

Whole run of 5f19cd9
--------------------

``make signoff SIGNOFF_ARGS=--record`` started on a clean checkout of 5f19cd9 (empty build folder and home) at 01:28 UTC on 27 December 2026. Its slice and the top's stages up to the route stage came out as in the run of 71b5621 (the same slice, and the same route DEF of the top). Besides the run's own make, the later own checks were started by hand in the same checkout as soon as the top's final stage had ended, in two further makes with the same targets (``make -k fac-equiv fac-equiv-bad``; ``make -k -j2`` of the clock table, clock coupling, cell targets, hand-off, hand-off check, model check, hold classes and floorplan targets), and a third ran the simulations (``make -k slice-scan-sim fac-scan-sim fourstate saturation saturation-bad slice-sweep slice-sweep-bad admit-bench-bad``). The top's sign-off was then ended by the kernel for memory at 4,539 s, with three model check sessions of 6 GB each beside it, and we stopped the rest of the run there, since the clock table had already failed (below) and the flow was changed for it.

- The slice: SIGNOFF PASS ``fac_slice``, 28 checks, with the figures of the run of 71b5621.
- The top's ECO stage: the figures in the table of the section above; 21,851 cells.
- The top's sign-off, up to its end: every group that reported passed (26 groups, ``antenna`` not applicable; ``slack`` with 36 of 36 items, ``electrical`` 13 of 13, ``frozen``, ``rebuilt``, ``lvs``, ``grid``, ``power``, ``macros``); ``drc`` and the groups after it had not reported.
- Flat timing: +36.6 ps of setup at SS and +10.1 ps of hold at FF in ``func``; in ``shift``, ``scan_en`` reaches 54,992 pins and settles 2,756.4 ps after its budget at SS (1,445.6 ps at FF), with +3,012.2 ps of setup at SS and +38.2 ps of hold at FF on it.
- Cell targets: PASS. The top has 21,851 cells, 5.4% over its derived plan of 20,722; the slice 25,382 (2.4% under 26,000) and the whole block 224,907 (0.9% over 223,000). SLVT 7.8%, 11.1% and 10.8% of cells, hold buffers 1.82%, 0.77% and 0.89% of cell area for the top, the slice and the whole. The bad cases failed as they must.
- Clock table: FAIL. Every group lies within 25 ps of its budget and the spread over all 54,593 sinks is 84.5 ps, but the latest late arrival at SS is 601.3 ps against the specification's 600 ps: the held entries of ``u_merge.u_node_2_3`` behind their clock gate, whose branch passes the gate and two buffer levels after it. The top flops spread over 72.1 ps around a mean of 523.8 ps, where release 1.4's spread over 51.1 ps around 524.3 ps and left the latest sink at 595.6 ps. The bad case failed as it must.
- Equivalence of the routed top with the RTL: equivalent, 1,735 of 1,735 points, in 7.8 s. Its bad case, the proof against the copy of the RTL with the old admission rule, found the difference at ``u_slice0.bc_admit`` on a run of 34 frames from the reset in 2,403 s of its 5,400 s, beside the top's sign-off and the timing sessions: the first whole run with the longer budget.
- Scan shift simulations of both levels, the four-state check, the saturation bench, the slice sweep bench and the admission run on the old rule: passed, and their bad cases failed as they must, with the figures of release 1.4's run.
- Not reached: the crosstalk bound past its four nominal sessions, the crosstalk bound's bad cases, the hold classes, the floorplan checks, the model check's comparison and the hand-off check.

The clock table's insertion
---------------------------

Cause. The route stage trims the register tree's mean to the plan's 522 ps at SS, and the tree spreads the top flops around it: over 51.1 ps on release 1.4, where the latest sink came to 595.6 ps, but over 72 to 76 ps on the release 1.5 tops. Its latest sinks are the held entries of a merge node behind their clock gate, a branch through the gate and two buffer levels after it. The slices' sinks lie well under 600 ps.

Trials, each in our working build with the committed flow named, from the clock tree stage's database of 5f19cd9's run (the same as that of its clean run):

- 31b822c: the route stage's last trim lowers its target for the top flops' mean by what the latest top flop, late at SS on the extracted tree, lies above 592 ps. On this tree it lay at 548.7 ps with the mean at 475.1 ps before that trim, so the target came down by 3.6 ps, and the route stage ended with the top flops' mean at 516.8 ps (522.7 ps in 5f19cd9's run). The ECO stage then moved them again: one clock net of the tree's third level, ``clknet_3_0_0_clk``, grew from 93.2 to 100.1 um, past its held 5% and 2 um, and the top flops' mean and latest came 4.5 and 7.0 ps later than at the route stage (21,865 cells, setup +39.9 ps at SS, hold +9.3 ps at FF). ``make clock-table`` failed twice: the latest late arrival at 600.4 ps, and ``u_slice0``'s flops 25.0 ps before their budget (the check allows 25.0), with the trunk's slice pins between 281.0 and 313.4 ps: the two outer slices of each half lay 18 to 20 ps from the two inner ones. The arm balance of the route stage balances only the trunk's two halves.
- 9c9ae7e: at the end of the ECO stage, the pads at the register tree's root take faster flavours, one step at a time, while the latest top flop lies above 597 ps. A flavour keeps the footprint and the pins, so no wire changes. On the ECO database of 31b822c one step (``clock_tree_pad_1`` from RVT to LVT) took the latest top flop from 600.6 to 592.6 ps in the stage's timing, with its worst setup and hold slack unchanged.
- 1c9bf68: the arm balance also gives each quarter's first repeater the cell that brings the worse of its two slice pins closest to the target, after the halves.

The layout of 1c9bf68
~~~~~~~~~~~~~~~~~~~~~

The same trial with all three changes, in our working build from the clock tree stage's database (the clock tree stage ran again, since the balance lives in its script, and gave the same tree):

- The route stage's balance: after the first, the slice pins lay between 299.8 and 310.0 ps on the extraction, where they had spread over 31 ps; the second left each quarter's worse pin within 6.1 ps of the target on its estimate. The last trim's target for the top flops came down by 3.6 ps. The route stage ended with 21,643 cells, setup +5.4 ps at SS, hold +10.0 ps at FF and the top flops' mean at 516.7 ps.
- The ECO stage: four clock nets moved onto M2 and M3 by over 5 um (6.7 um at most), and the latest top flop came to 605.6 ps in its timing. Two steps of the root pads took it to 592.8 ps. The stage ended with 21,867 cells, setup +29.0 ps at SS, hold +9.6 ps at FF, and the top flops' mean at 511.3 ps with a spread of 79.3 ps.
- ``make clock-table``: PASS. Latest late arrival 592.7 ps, spread 79.3 ps over all 54,593 sinks, every instance within 10.8 ps of its budget (the top flops at -10.8 ps, the slice pins between 296.0 and 307.1 ps).
- ``make cell-targets``: PASS. The top has 21,867 cells, 5.5% over its plan; the slice 25,382 and the whole block 224,923. SLVT 7.9%, 11.1% and 10.8%; hold buffers 1.82%, 0.77% and 0.89% of cell area.
- ``make flat-timing``: +24.7 ps of setup at SS and +9.7 ps of hold at FF in ``func``; in ``shift``, ``scan_en`` settles 2,755.8 ps after its budget at SS (1,434.8 ps at FF), with +3,025.7 ps of setup at SS and +35.6 ps of hold at FF on it. The top flops' clock comes about 10 ps earlier than in 5f19cd9's run, which takes that much setup from the paths out of the slices into the merge.
- ``signoff run --only slack,electrical`` on the top: PASS, slack 36 of 36 items (setup +38.0 ps at SS, hold +9.7 ps at FF) and electrical 13 of 13. The run is no sign-off; the whole sign-off of both levels has not run on this layout.

Crosstalk bound on the top of 31b822c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make crosstalk-bound`` ran in our working build on the top of 31b822c, whose register tree and trunk differ from those of 1c9bf68 (the root pads and the quarters' repeaters), and gave CROSSTALK FAIL with 15,082 paths below a bound. Worst slack in ps (``build/fac/crosstalk/report.txt``; ">30" means no path within the 30 ps listed):

========================= ========== ========== ==========
check                     nominal    data       clock
========================= ========== ========== ==========
setup at SS, ``func``     >30        +8.5       -228.3
setup at SS, ``shift``    >30        >30        >30
hold at FF, ``func``      +9.2       +5.1       -172.0
hold at FF, ``shift``     +9.2       +5.1       -172.0
========================= ========== ========== ==========

The report's lines for ``func`` by class (nominal, data bound, clock and data bound):

.. code-block:: text

   CLASS func setup broadcast     >30   +11.0  -226.5 misses 1014
   CLASS func setup merge         >30   +10.8  -228.3 misses 2303
   CLASS func setup export        >30     >30   -67.2 misses 147
   CLASS func setup slice         >30    +8.5   -24.4 misses 608
   CLASS func setup scan          >30     >30     >30 misses 0
   CLASS func setup other         >30   +11.0  -191.7 misses 82
   CLASS func hold broadcast   +13.6    +9.5  -157.8 misses 1474
   CLASS func hold merge       +19.0    +9.1  -172.0 misses 2892
   CLASS func hold export      +23.4   +18.0   -53.4 misses 207
   CLASS func hold slice       +14.5    +7.8    -4.4 misses 16
   CLASS func hold scan         +9.2    +5.1  -112.4 misses 628
   CLASS func hold other       +11.7   +10.1   -89.4 misses 161

The worst paths on the clock and data bound run from ``u_slice3``'s export registers into the held entries of ``u_merge.u_node_2_3`` (setup: launch delta 144.7 ps, capture delta 120.9 ps; hold: 109.1 and 79.0 ps); the top trunk's stages add the most (up to 39.4 ps late at SS on ``clock_trunk_east_2_net``), and the trunk carries 66.1% of its wire capacitance as coupling. The data bound, which release 1.4 missed by 24.6 ps on ``ex_sweep_done`` of slice 7, is met in every class: the ECO stage's view of the slices at the bound judges what the flat check judges. The clock and data bound misses by more than on release 1.3 (-223.6 ps on setup, -147.8 ps on hold), though less on setup than on release 1.4 (-268.1 ps); it has no mend yet.
