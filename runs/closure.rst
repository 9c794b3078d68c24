Whole sign-off with the ECO stage and the planned repeaters
===========================================================

Release 1.4
-----------

Release 1.4 mends the sweep rule, the admission boundary and the slice's ``ex_sweep_done`` pin, and lays both levels out again (``runs/sweep_repair.rst``, where its working builds, the clean run and its figures are recorded).

Release 1.3
-----------

Release 1.3 lays out both levels again from the RTL with the admission rule (``runs/eco_admission.rst``), with the top's pins, outline and slice abstract held to release 1.2 by sign-off's frozen and rebuilt checks, the clock nets above the leaves on a rule of double width and spacing, and the crosstalk fixes of the first build of release 1.3 (section below), now with a hold repair at the bound (``runs/crosstalk.rst``).

Working build
~~~~~~~~~~~~~

Each change was first run in our working build, stage by stage, and each run that failed decided a change of the flow:

- The slice with the clock rule routed clean (global and detailed), with +10.7 ps of setup at SS and +8.6 ps of hold at FF in the route stage, and passed its record sign-off (SIGNOFF PASS, 28 checks). Its abstract stayed that of release 1.2, byte for byte.
- The top, synthesized from the new RTL (16,154 cells) and placed at release 1.2's pins, missed setup by 118.3 ps after placement, with 21 endpoints failing. The timing-driven placement had put the reset gate of a merge count in the south band, and two repair buffers, in the north band beside the gate's reset input, so that the path from ``u_node_0_3`` to ``u_node_4_7`` crossed the slices twice (-546.9 ps before the repair), and the repair took the design to be out of reach and stopped early. The placement stage now pulls gates of paths that miss by over 50 ps and stand over 50 um outside their path's ends back into that box before the repair (``flow/fac/detours.tcl``). It moved 17 gates, and the placed top read -12.1 ps on one admission path, which the later stages closed.
- Flat timing of that top failed the clock table on one slice pin: ``u_slice5`` at +25.8 ps of its budget, against 25 ps. The route stage's arm balance works on offsets measured before its own reroute, and with the wide trunk wires that reroute left the east pins 20 ps later than expected. The balance now runs a second time on offsets measured after it, and the eight slice pins came within 14 ps of the budget.
- The ECO stage's crosstalk sizing, a free repair at ten times the area weight, then met the last 0.6 ps at a slice pin with 1,605 buffers, and the top had 24,191 cells, 16.7% over its plan. The sizing now changes only the cells of the failing paths, and the SLVT step takes what is left.
- The record run of that top failed sign-off's electrical check on two pins of one planned long wire, rerouted after the ECO stage's slew repair (``repeater_336`` to ``_23849_``, 375 ps at SS against 320). The ECO stage now reads the slew once more at its end and repairs again if a pin is over the limit (8 pins, 7 buffers). Every other check of that run passed, and ``runs/signoff.csv`` holds its figures and those of the slice's record run (5d5307f).

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of d6c53cf, with ``build/`` and the home folder empty at the start, and ``make handoff`` followed in the same checkout. Nothing was changed or moved while it ran. The slice was built in 4 minutes and signed off in 11, beside the top's layout (20 minutes), and the top was signed off in 56 minutes, beside the project's own checks, two at a time, which ran on for another two and a half hours. Each whole sign-off was a release run against the figures of ``runs/signoff.csv`` (recorded at 5d5307f).

.. code-block:: text

   SIGNOFF PASS fac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fac: 33 passed; not applicable: antenna

The top's 33 checks include the frozen check against release 1.2's die, rows, slice places and pins (0 changes in pins, pin order and outline), the rebuilt check of the slice's abstract against release 1.2's, the planted fault that moves ``desc_data[0]`` by 0.96 um and must fail the frozen check, and the record check, whose figures of both levels lay within 2% of those recorded by the working build. Commit d6c53cf differs from 5d5307f in the crosstalk bound's scripts and the records alone, and every figure of the two runs below is the same.

Every own check passed, each bad case failing as it must, except the crosstalk bound: flat timing, the clock table, the clock nets' coupling, the cell targets, the hand-off and its SDC check, the model check at SS, TT and FF on both levels, the hold buffer classes, the floorplan checks of both levels (the routed slice at 53.82%), the scan shift through both levels (2 chains in the slice, 16 at the top), the four-state check, the saturation bench, the admission run on the old rule, and the routed top's equivalence with the RTL and its difference from the old rule (at ``u_slice0.bc_admit``). The crosstalk bound fails on both its bounds (``runs/crosstalk.rst``, section On the released layout, and ``signoff/pending``), so ``make signoff`` ended with that target failed.

============================================ ============ ==================
figure, release run of d6c53cf               fac_slice    fac
============================================ ============ ==================
sign-off, setup at SS                        +26.1 ps     +45.1 ps
sign-off, hold at FF                         +8.6 ps      +11.6 ps
flat timing, setup at SS / hold at FF        -            +45.2 / +8.5 ps
``scan_en`` in ``shift``, setup / hold       -            +3,429.8 / +57.0 ps
``scan_en`` settling, SS / FF                -            2,381.8 / 1,465.4 ps
clock insertion / skew, SS                   -            594.1 / 74.8 ps
crosstalk data bound, setup / hold           -            -1.9 / +7.1 ps
crosstalk clock and data bound, setup / hold -            -223.6 / -147.8 ps
model check, largest group difference        0.7 ps       3.8 ps
static IR drop, worst rail                   0.85%        1.61%
cells                                        25,213       22,594
============================================ ============ ==================

A first release run, on a clean checkout of 5d5307f, gave the same sign-off verdicts and figures. The machine was shut down while its own checks were still running, before its ``make handoff``, so their results were lost, and the run above replaced it.

The path into the admit register, the top's worst in release 1.2 with +7.1 ps at SS after the ECO, now has +40.5 ps in the final stage's own timing at SS (``build/fac/final/reports/admit.txt``), from ``u_admit.t1_carry[15]``. Synthesis gave it -60.1 ps before placement, with the saturated term folded into the compare (-57.8 ps for the compare alone in the earlier RTL); the placement, clock tree and route stages' repairs closed it.


First build of release 1.3
--------------------------

This build was not released. Its top placed the pins by the netlist, which moved 365 of them against release 1.2, and it applied the admission ECO to the new top instead of synthesizing the top from the RTL with the change. The status that the README gave it is kept here.

Release 1.2 is the last released build (its release runs, against its recorded figures, are below). Main holds release 1.3, which mends the crosstalk bound's setup misses at their causes, so that ``make crosstalk-bound`` passes where releases 1.1 and 1.2 listed it as open (``runs/crosstalk.rst``, section Release 1.3). The RTL and the admission change of release 1.2 do not change. The slice's route stage and the top's ECO stage space the nets of the paths that miss the bound, the top's ECO stage sizes what is left, puts a strong buffer beside three weak drivers and repairs the scan_en tree's slew once more, and the cells of the last paths within 10 ps of the bound take SLVT in place, which moves nothing. The top is therefore a new layout, placed again on the slice's new views, and the admission ECO is applied to it again, with the same steps on its own paths (``runs/eco_admission.rst``).

Release 1.3 ran in one clean checkout, with ``build/`` and the home folder empty at the start, which was moved from commit 6b0d175 to 837ffcd and then f283298 while it ran, so that make rebuilt every stage whose inputs changed (``runs/closure.rst``, section Release 1.3). ``make slice-signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS for ``fac_slice`` (28 checks) at 6b0d175, whose slice no later commit changes. The top's first record run, at 837ffcd, failed sign-off's electrical check on the scan_en tree's slew, which the spacing's reroutes had made slow; with the slew repaired after the reroutes, ``make fac-signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS for ``fac`` (30 checks, the frozen check among them) at f283298. Commit f34a8dc records those figures in ``runs/signoff.csv``. The project's own checks ran in the same build beside the top's sign-off: flat timing, the crosstalk bound, the clock table, the cell targets, the hand-off, the hold buffer classes, the floorplan checks of both levels, the scan shift through both levels, the four-state check, the saturation bench, and the admission ECO's bench runs and equivalence proofs passed, each bad case failing as it must (the crosstalk bound's bad case on a second try, after the kernel had ended its first session for memory while the top's sign-off ran). The model check passed at SS, TT and FF on both levels (largest group difference 1.0 ps in the slice, broadcast setup, and 3.8 ps at the top, ``rst_n`` setup at TT), and the hand-off check passed (port budgets within 0.05 ps of flat timing). No release run (``signoff run --release``) has been made on release 1.3 yet, so release 1.2 stays the released build until one passes against these records.

Release 1.3 is not ready for release in one respect: its top is a new layout, and the floorplan places the top's pins within their edge regions by the netlist, so 365 of its 397 pins moved against release 1.2 (up to 140 um, their order along each edge changed). A chip routed to release 1.2's abstract would have to be routed again. Holding the pins at release 1.2's places is open in ``signoff/pending`` (doc/integration.rst, Changes in release 1.3).

Crosstalk is not analyzed by sign-off, and the router's crosstalk repair stays switched off (tools/README.rst). ``make crosstalk-bound`` stands in for it with a bound on the flat routed design, setup at SS with every data net's coupling counted twice and hold at FF with it counted as nothing: on release 1.3 no path misses it, with +0.8 ps left inside the slice at the least (``runs/crosstalk.rst``). Glitches are not analyzed.

This build rebuilds both layouts with the crosstalk fixes (``runs/crosstalk.rst``, section Release 1.3) and applies the admission ECO to the new top again (``runs/eco_admission.rst``). Its runs were made in one clean checkout, with ``build/`` and the home folder empty at the start, which was moved forward to later commits while the run went on; make rebuilt every stage whose inputs changed:

- At commit 6b0d175: the slice from synthesis to GDS and its record sign-off, ``make slice-signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS ``fac_slice`` (28 checks). The top was built through its route stage at the same time.
- At commit 837ffcd (the admission ECO's paths at the crosstalk bound; no file of the slice changed): the top's ECO stages and ``make fac-signoff SIGNOFF_ARGS=--record``, which failed electrical on 201 SE pins at SS (388 ps against 320), every other check passing. The top's ECO stage and the admission ECO now repair the scan_en tree's slew after their routes.
- At commit f283298: the top's ECO stages again and ``make fac-signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS ``fac`` (30 checks, the frozen check against the routed top before the admission ECO among them). The own checks of ``make signoff`` ran beside it, the crosstalk bound two sessions at a time and the others one at a time: every own check passed and every bad case failed as it must, with the exceptions said here. The crosstalk bound's bad case was ended by the kernel for memory in its first try (``Out of memory: Killed process ... (sta)``, its session marked first for that), and passed on its own afterwards. The first make of the own checks was stopped after its hand-off step, to run its remaining targets three at a time in a further make; every target of the list ran. The model check passed at SS, TT and FF on both levels (largest group difference 1.0 ps in the slice, broadcast setup, and 3.8 ps at the top, ``rst_n`` setup at TT), and the hand-off check passed (port budgets within 0.05 ps of flat timing)..

The final DEF and netlist of the top from the ECO stages of 837ffcd in our working build were byte for byte those of the clean build at the same commit.

.. code-block:: text

   SIGNOFF PASS fac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fac: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable in a record run, which writes the figures that ``runs/signoff.csv`` now holds. The first record run of the top, at 837ffcd, also wrote its figures there before it failed; the second overwrote them.

============================================ ============ ==================
figure, clean build of release 1.3           fac_slice    fac
============================================ ============ ==================
sign-off, setup at SS                        +23.4 ps     +26.5 ps
sign-off, hold at FF                         +9.7 ps      +9.9 ps
flat timing, setup at SS / hold at FF        -            +35.6 / +9.7 ps
crosstalk bound, setup at SS / hold at FF    -            +0.8 / +1.1 ps
``scan_en`` in ``shift``, setup / hold       -            +3,183.7 / +71.9 ps
``scan_en`` settling, SS / FF                -            2,627.9 / 1,480.5 ps
model check, largest group difference        1.0 ps       3.8 ps
hand-off SDC against flat timing             0.05 ps      0.04 ps
clock insertion / skew, SS                   -            588.9 / 66.6 ps
static IR drop, worst rail                   0.85%        1.67%
cells                                        25,041       22,670
============================================ ============ ==================

The top's worst setup path in sign-off is now ``exp_ready`` into ``u_merge.count[1]`` (+26.5 ps); the admit register's path, the worst of release 1.2 at +7.1 ps, has +42.4 ps in the admission ECO's own timing after the SLVT step at the crosstalk bound.

No release run (``signoff run --release``) has been made on release 1.3 yet; release 1.2 stays the released build until one passes against these records.

Release 1.2
-----------

Two runs on clean checkouts, each with ``build/`` empty and an empty home folder, built both levels of release 1.1 from the released RTL, applied the admission ECO to the routed top (``runs/eco_admission.rst``), ran each level's whole sign-off, the slice's first and then the ECO'd top's, and then the project's own checks, three at a time.

- ``make signoff SIGNOFF_ARGS=--record`` on commit f8e0eb3 gave SIGNOFF PASS for ``fac_slice`` (28 checks) and ``fac`` (30), and wrote the figures that 1540a69 commits in ``runs/signoff.csv``. The machine was shut down while its own checks were running, and their results were lost with it.
- ``make signoff SIGNOFF_ARGS=--release`` on commit ea9c897, which adds that record and one line of ``signoff/pending``, followed by ``make handoff`` in the same checkout. Each whole sign-off was a release run against the recorded figures. The slice was built in 4 minutes and signed off in 15, the top built and changed by the ECO in 8 and signed off in 64, and the own checks took 92 minutes. ``make signoff`` exited 2, on the crosstalk bound alone, and ``make handoff`` found every hand-off file already built by it and exited 0. The top's abstract in the hand-off is byte for byte the one that the 1.1 checkout wrote.

.. code-block:: text

   SIGNOFF PASS fac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fac: 31 passed; not applicable: antenna, rebuilt, faults

The top's 31 checks include the frozen check, which judged the ECO'd layout against the final DEF of release 1.1, and the record check, which found every figure of both levels equal to those recorded at 1540a69, to the record's last digit. A checkout of c1199bd (release 1.1), built from empty for the comparison, gave the same bytes as the run of ea9c897 for the slice's netlist, DEF, abstract and three timing views and for the top's netlist and final DEF before the ECO.

============================================ ============ ==================
figure, clean run of ea9c897                 fac_slice    fac
============================================ ============ ==================
sign-off, setup at SS                        +23.5 ps     +7.1 ps
sign-off, hold at FF                         +9.7 ps      +10.5 ps
flat timing, setup at SS / hold at FF        -            +7.1 / +9.7 ps
``scan_en`` in ``shift``, setup / hold       -            +3,266.0 / +64.4 ps
``scan_en`` settling, SS / FF                -            2,541.1 / 1,355.8 ps
model check, largest group difference        1.4 ps       3.5 ps
hand-off SDC against flat timing             0.05 ps      0.04 ps
clock insertion / skew, SS                   -            586.9 / 63.4 ps
static IR drop, worst rail                   0.85%        1.61%
cells                                        25,041       22,621
============================================ ============ ==================

The top's setup margin fell from +21.2 ps to +7.1 ps, on the path into the admit register that the ECO lengthened (``runs/eco_admission.rst``). Every own check passed with its bad case failing as it must, except the crosstalk bound, which fails on setup at SS as ``signoff/pending`` lists: 486 endpoints miss it, 79 in the broadcast class (worst -136.4 ps), 351 merge (-90.9 ps), 24 other (-90.0 ps) and 32 slice (-23.7 ps), and hold at FF meets it in every class. The other class's worst path runs from the reset synchronizer to the admission unit's draw state (``u_admit.state[28]``, +21.6 ps nominal), as in release 1.1, where it read -87.9 ps on the bound. No own target other than the crosstalk bound failed.

The routed picture of the top in ``runs/`` is that of the ECO'd top of this run (``make run-pictures``); the slice's came out with the same pixels as before and was left as it was.

Release 1.1
-----------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit 4fd88d6, with ``build/`` empty and an empty home folder, from synthesis to GDS at both levels and then each level's whole sign-off. The build and both sign-offs took 79 minutes. The project's own checks that follow the sign-offs in ``make signoff`` run one after another there, and the crosstalk bound's eight sessions alone take over an hour that way, so that run was stopped after the sign-offs and the same targets were run in the same checkout with ``make -j 4 -k``. In that run the kernel stopped two of the crosstalk bound's timer sessions for lack of memory (11 GB each, beside a release run), and those two targets were run again on their own. The layout, views and figures of this run are byte for byte those of our own build of 6331c8d, whose figures the earlier records give.

.. code-block:: text

   SIGNOFF PASS fac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

An earlier clean run of 78a0a1b failed the top's ``crossings`` check in ``shift`` on ``rst_n`` into the reset synchronizer's first stage. Once ``scan_en`` is timed in ``shift`` rather than held at 1, the search reaches that flop's functional input there too. The crossing is now listed for ``shift`` as well (4fd88d6).

============================================ ============ ==================
figure, clean run of 4fd88d6                 fac_slice    fac
============================================ ============ ==================
sign-off, setup at SS                        +23.5 ps     +21.2 ps
sign-off, hold at FF                         +9.7 ps      +10.5 ps
flat timing, setup at SS / hold at FF        -            +21.2 / +9.7 ps
``scan_en`` in ``shift``, setup / hold       -            +3,268.7 / +64.4 ps
``scan_en`` settling, SS / FF                -            2,538.4 / 1,354.3 ps
model check, largest group difference        1.4 ps       3.5 ps
hand-off SDC against flat timing             0.05 ps      0.05 ps
clock insertion / skew, SS                   -            586.9 / 63.3 ps
static IR drop, worst rail                   0.85%        1.61%
cells                                        25,041       22,530
============================================ ============ ==================

Every own check passed with its bad case failing as it must, except the crosstalk bound, which fails on setup at SS as ``runs/crosstalk.rst`` describes and ``signoff/pending`` lists. ``signoff run --release`` then ran on both levels in the project's own checkout at c1199bd, where ``runs/signoff.csv`` holds this run's figures, on our own build of the same layout. The first release run of the top stopped on power, IR drop and levels, which read the slice's sign-off report from ``build/fac_slice/signoff``: the slice's release run had been given another folder. With the slice's report in its place, the top's release run was made again:

.. code-block:: text

   SIGNOFF PASS fac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fac: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Crosstalk is not analyzed by sign-off, and the router's crosstalk repair is switched off. ``make crosstalk-bound`` stands in for it and is part of ``make signoff``: flat timing with every data net's coupling grounded at twice its value for setup at SS and at nothing for hold at FF, the clock nets keeping theirs. Hold meets the bound in every class, and setup at SS misses it on 486 endpoints in four classes, by up to 136.5 ps on the broadcast bus. Spacing trials on copies of the layout took the misses to 5, and are not in this release (``runs/crosstalk.rst``). The clock stages' own crosstalk is reported with a worst-case derate and not judged, and glitches are not analyzed.

Release 1.0
-----------

``make signoff SIGNOFF_ARGS=--record`` ran in one piece on a clean checkout of commit c3fa5c1, with ``build/`` empty, from synthesis to GDS at both levels, then each level's whole sign-off with ``--record`` and the project's own checks. It took 101 minutes and exited 0. Its figures are those in ``runs/signoff.csv`` and in the README.

Since the run at 9f7ceb3 (described at the end of this record) the flow gained an ECO stage on the routed top, keeps each scan input's first buffer beside its pin, places the top's long-wire repeaters itself (see the top size record), and writes the top's timing model with the inputs that share a signal timed one by one (see the model check record). The slice's layout scripts did not change, and its sign-off figures are the same to the last digit.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fac_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clean checkout stood outside the project's folder tree, where the lock has nothing to compare, and ``--record`` writes the figures instead of comparing them, so ``lock`` and ``record`` are not applicable there. Both are judged by the release runs below, which ran in the project's own checkout on the same layout.

============================== ============ ============
figure                         fac_slice    fac
============================== ============ ============
setup slack at SS, ``func``    +37.9 ps     +50.0 ps
hold slack at FF, ``func``     +9.7 ps      +10.2 ps
setup slack at SS, ``shift``   -            +4,516 ps
placed cells                   25,086       22,381
standard-cell area             4,304 um2    4,422 um2
die area (goal)                23,846 um2   253,114 um2
                               (24,300)     (255,000)
mean clock arrival, SS         -            524.0 ps
static IR drop                 0.85%        1.61%
power (estimate)               101.2 mW     302.2 mW
drc markers beyond stock rules 0            0
============================== ============ ============

ECO stage
---------

At 9f7ceb3 the route stage read +4.6 ps of setup at SS where sign-off read -2.1 ps, on two endpoints behind ``exp_ready``. The port budgets count from the register nearest the mean clock arrival, and the route stage chose that register when it read its constraints, on placement wires, while sign-off chose it on the extracted wires. The ECO stage (``flow/fac_eco.tcl``) reads the routed database and its extraction first and the constraints after them, so that it times the ports as sign-off does. It repairs setup where the slack is under 10 ps and hold where it is under 10 ps, routes the changed nets in place and extracts the result again. Final, flat timing, the clock table and the hand-off read its database and extraction.

The stage found nothing to repair on either layout since, so it has not yet been seen to act:

============================================ ============ ============ ==========================
layout                                       route stage  ECO, before  sign-off
============================================ ============ ============ ==========================
9f7ceb3, without the stage                   +4.6 ps      -            -2.1 ps
scan input nets kept (our own build)         +62.3 ps     +65.5 ps     not run
scan inputs at the pin (our own build)       not kept     +46.1 ps     +46.3 ps, hold +11.1 ps
c3fa5c1, planned repeaters                   +44.7 ps     +44.7 ps     +50.0 ps, hold +10.2 ps
============================================ ============ ============ ==========================

The miss at 9f7ceb3 went with the layout that carried it: the path ran through two hold buffers that the later layouts do not have. A first version of the stage ran the hold repair unconditionally, and the router then padded 233 endpoints that already met their margin with 148 buffers, so it now runs only where a margin is missed. The whole sign-off of the middle layout failed only because the pending row of the old setup miss had nothing left to fail under.

Own checks
----------

Every own check ran in the same ``make signoff`` run:

.. code-block:: text

   FLAT func slow setup_wns_ps 42.6 setup_tns_ps 0.0 hold_wns_ps 21.5 hold_tns_ps 0.0 unannotated 0
   FLAT func fast setup_wns_ps 212.0 setup_tns_ps 0.0 hold_wns_ps 9.7 hold_tns_ps 0.0 unannotated 0
   FLAT shift slow setup_wns_ps 4513.2 setup_tns_ps 0.0 hold_wns_ps 21.5 hold_tns_ps 0.0 unannotated 0
   FLAT shift fast setup_wns_ps 5201.2 setup_tns_ps 0.0 hold_wns_ps 10.2 hold_tns_ps 0.0 unannotated 0
   PASS insertion: 574.9 ps (at most 600)
   PASS skew: 47.6 ps over all sinks (at most 100)
   PASS budget: every instance within 25.0 ps of its budget
   clock table failed on slow slice wires, as it must
   PASS cells/fac: 22,381 against 20,722 planned (+8.0%, within 10%)
   PASS cells/fac_slice: 25,086 against 26,000 planned (-3.5%, within 10%)
   PASS cells/all: 223,069 against 223,000 planned (+0.0%, within 10%)
   PASS slvt/all: 11.9% of cells (at most 28%)
   PASS hold_buffers/all: 1.08% of cell area (under 10%)
   PASS utilization: 53.79% of a 128.68 x 180.09 um core (53.5% to 54.0%)
   PASS channels: widths 6.006 6.006 6.006 6.006 6.006 6.006 6.006 um, limit 10.0
   PASS scan_chains: 16 chains of 423 ... 424 flops, all 6769 scan flops on one chain each
   SCAN PASS: 2 chains
   SCAN PASS: 16 chains
   FOURSTATE PASS: 3932 records, no unknown control output after reset
   SATURATION PASS: 52 counter writes and 3 records checked
   saturation check failed on counters that wrap, as it must

The cell targets' bad cases failed as they must (SLVT and hold shares, and a plan figure that cannot be read), and so did the scan shift's and the floorplan check's. ``make model-check`` is not part of ``make signoff``. It ran on our own build of 973492c, whose layout is that of c3fa5c1 (the routed DEFs of both levels and the top's netlist are byte for byte the same), and passed at SS and FF (see the model check record).

Release runs
------------

``signoff run --release`` ran on each level in the project's own checkout, on our own build of 973492c, whose DEFs, netlists and views equal those of the clean run. The GDS files differ only in their time stamps.

.. code-block:: text

   SIGNOFF PASS fac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fac: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs judged the lock and compared the figures with the rows that the clean run recorded (``record``, 16 of 16 items at the top). The top's drc in the release run drew the default windows again (524 of 2,616, clean).

DRC draws
---------

Sign-off's drc judges a sample of each die's windows in a run: 54 of the slice's 266 and 524 of the top's 2,616. Further draws ran with ``--only drc --seed N``, each with its own ``--out``, side by side:

=========== ======== ============== ===================================== ========
level       seed     windows        run                                   markers
=========== ======== ============== ===================================== ========
fac_slice   default  54 of 266      make signoff at c3fa5c1               0
fac_slice   2 to 5   54 of 266 each on the same slice layout at 9f7ceb3   0
fac         default  524 of 2,616   make signoff at c3fa5c1               0
fac         2        524 of 2,616   our own build of 973492c              0
fac         3        524 of 2,616   our own build of 973492c              0
fac         4        524 of 2,616   our own build of 973492c              0
fac         5        524 of 2,616   our own build of 973492c              0
=========== ======== ============== ===================================== ========

Markers count only rules beyond those that stock blocks break. The draws may overlap, and sign-off does not print which windows it drew, so the windows are recorded by seed and count. The slice's layout scripts have not changed since 9f7ceb3, and its sign-off figures are the same, so its draws at 9f7ceb3 stand for this layout. A top draw took 104 minutes at two threads, and 83 minutes at three, beside the other runs. Seeds 2 to 5 read the GDS of our own build, which equals the clean run's but for its time stamps.

The run at 9f7ceb3
------------------

The previous clean run gave SIGNOFF PASS for ``fac_slice`` and SIGNOFF FAIL for ``fac``: setup missed by 2.1 ps at SS on two endpoints (``exp_ready`` to ``u_merge.count[1]``, through the hold buffers ``hold11072`` and ``hold11073``), and the top's record row was still that of the first outline, because fac.mk called the command directly at the time. The cell targets failed on the top's 26,752 cells, and the model check on ``scan_in[4]`` (10.7 ps). All four are closed above.

Not checked
-----------

- Crosstalk is not analyzed by sign-off. The crosstalk bound stands in for its delay (``make crosstalk-bound``, on our own build of 6331c8d): hold at FF meets it in every class, and setup at SS misses it on 486 endpoints, by up to 136.5 ps on the broadcast bus (see the crosstalk record). Glitches are not analyzed.
- Timing into and out of the memories, power and IR drop rest on the memories' typical-only views and are estimates.
- The ECO stage has not yet repaired anything on a routed top, so its incremental routing is proven only on an empty change.
- The slice's timing views read the inputs of a gate that share a signal as switching together, which is more pessimistic for hold than sign-off's timer. The slice's model was not compared with its own flat design.
