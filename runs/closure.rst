Whole sign-off on the new outline
=================================

``make signoff SIGNOFF_ARGS=--record`` ran in one piece on a clean checkout of commit 9f7ceb3, with ``build/`` empty, from synthesis to GDS at both levels, then each level's whole sign-off with ``--record`` and the project's own checks. Its figures are those in ``runs/signoff.csv`` and in the README. Two earlier runs of the same kind stopped at faults of the new chain order, which the hold buffer record describes (b821753 and b1149a2).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fac (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

``fac_slice``: setup +37.9 ps at SS, hold +9.7 ps at FF, 25,086 cells, 53.79% utilization, die 23,846 um2 against the goal of 24,300 um2, IR drop 0.85%, power 101.2 mW (90.4 mW of it the memories' own, an estimate).

``fac``: 28 checks passed, with hold +10.0 ps at FF, IR drop 1.61% at the bump pads, die 253,114 um2 against the goal of 255,000 um2, power 303.6 mW (an estimate) and drc clean beyond the stock rules. Two failed::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.002059 ns (at least 0), exp_ready to u_merge.count[1]$_SDFF_PP0_/D; 2 of 14889 endpoints miss, by 0.004106 ns in all
    FAIL  record       11 of 16 items passed
            fail die_area_um2: 2.5311e+05, recorded as 2.413e+05 (within 4.83e+03)

The setup path runs from ``exp_ready`` (415 ps of input delay from the reference register, a merge flop behind a clock gate at 569.6 ps late) through five gates and two hold buffers (``hold11072``, ``hold11073``, 85 ps together) into ``u_merge.count[1]``. The route stage's last hold repair put the buffers there after its setup repair, and the route stage read +4.6 ps where sign-off reads -2.1 ps. The fix is an ECO on the routed top that resizes or removes those buffers and keeps hold, which was not made in this run. ``make signoff`` ran the top's sign-off without ``--record``, because fac.mk called the command directly (fixed after the run), so the top's row in ``runs/signoff.csv`` is still that of the first outline and the record check compares the new outline with it. Both stand in ``signoff/pending``.

Own checks
----------

Every own check ran in the same ``make signoff`` run:

.. code-block:: text

   FLAT func slow setup_wns_ps 9.4 setup_tns_ps 0.0 hold_wns_ps 21.0 hold_tns_ps 0.0 unannotated 0
   FLAT func fast setup_wns_ps 190.6 setup_tns_ps 0.0 hold_wns_ps 9.7 hold_tns_ps 0.0 unannotated 0
   FLAT shift slow setup_wns_ps 4470.3 setup_tns_ps 0.0 hold_wns_ps 21.0 hold_tns_ps 0.0 unannotated 0
   FLAT shift fast setup_wns_ps 5138.7 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0 unannotated 0
   PASS insertion: 595.9 ps (at most 600)
   PASS skew: 66.3 ps over all sinks (at most 100)
   PASS budget: every instance within 25.0 ps of its budget
   clock table failed on slow slice wires, as it must
   FAIL cells/fac: 26,752 against 20,722 planned (+29.1%, within 10%)
   PASS cells/fac_slice: 25,086 against 26,000 planned (-3.5%, within 10%)
   PASS cells/all: 227,440 against 223,000 planned (+2.0%, within 10%)
   PASS slvt/all: 11.9% of cells (at most 28%)
   PASS hold_buffers/all: 1.04% of cell area (under 10%)
   PASS utilization: 53.79% of a 128.68 x 180.09 um core (53.5% to 54.0%)
   PASS channels: widths 6.006 6.006 6.006 6.006 6.006 6.006 6.006 um, limit 10.0
   PASS scan_chains: 16 chains of 423 ... 424 flops, all 6769 scan flops on one chain each
   SCAN PASS: 2 chains
   SCAN PASS: 16 chains
   FOURSTATE PASS: 3932 records, no unknown control output after reset
   SATURATION PASS: 52 counter writes and 3 records checked
   saturation check failed on counters that wrap, as it must

Flat timing at SS reads +9.4 ps where sign-off of the top reads -2.1 ps, because in the flat design the sign-off helper takes the mean arrival over every register, slices included, and picks another reference register for the port budgets (see the model check record). The cell targets' bad cases failed as they must (SLVT and hold shares, and a plan figure that cannot be read). The whole run took 112 minutes and exited 2, for ``fac-signoff`` and ``cell-targets``.

DRC draws
---------

Sign-off's drc judges a sample of each die's windows in a run: 54 of the slice's 266 and 524 of the top's 2,616. Further draws ran on the same layout (the routed DEF of our own build of 9f7ceb3 is byte for byte that of the clean run), each with its own ``--out``, side by side:

=========== ======== ============== =========================== ========
level       seed     windows        run                         markers
=========== ======== ============== =========================== ========
fac_slice   default  54 of 266      make signoff                0
fac_slice   2        54 of 266      ``--only drc --seed 2``     0
fac_slice   3        54 of 266      ``--only drc --seed 3``     0
fac_slice   4        54 of 266      ``--only drc --seed 4``     0
fac_slice   5        54 of 266      ``--only drc --seed 5``     0
fac         default  524 of 2,616   make signoff                0
=========== ======== ============== =========================== ========

Markers count only rules beyond those that stock blocks break. The draws may overlap, and sign-off does not print which windows it drew, so the windows are recorded by seed and count. Four further draws of the top (seeds 2 to 5, two threads each) judged about 84 of their 524 windows in 37 minutes beside the whole run and were stopped, so the top has one draw on this layout. Five draws of the top remain to be run.

Not checked
-----------

- The top's setup miss is not yet fixed (see above), so ``fac`` is not signed off on this layout.
- ``top_cells`` stays open (see the top size record).
- Timing into and out of the memories, power and IR drop rest on the memories' typical-only views and are estimates.
