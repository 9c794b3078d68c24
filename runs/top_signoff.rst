Top level back end and its first sign-off
=========================================

The top went through synthesis with the slices as hardened blocks, floorplan, scan swap and stitch, power grid, placement, clock tree, routing and the GDS merge with the eight slice GDS, on the routed slice's views.

South band
----------

The first trial global route of the placed top overflowed on 3,387 gcell edges, all horizontal, in the south band around the merge leaves at 2|3 and 4|5 (worst 239% near 4|5). The plan's count of three export buses had left out the two records that each node holds and the wires from the slices' export pins into the nodes. A 28 um band left 172 edges over, and a 30 um band none. The outline became 1,047.7 x 230.3 um (4.55:1).

============================ ==================== ====================
south band                   20 um                30 um
============================ ==================== ====================
gcell edges over capacity    3,387                0
outline                      1,047.7 x 220.3 um   1,047.7 x 230.3 um
============================ ==================== ====================

Clock tree
----------

The plan puts the slice clock pins at 300 ps within 10 ps and the top's flops at 530 ps, balanced to the slices' flops. After routing, at SS:

===================== ============== ===============================
sinks                 budget         SS after routing (FF)
===================== ============== ===============================
8 slice clock pins    300 ps, 10 ps  301.9 (297.6 to 308.1), 205.3 at FF
top flops             530 ps         533.9 (519.1 to 552.9), 337.9 at FF
===================== ============== ===============================

Adding the slice's own extracted insertion (flops 220.2 to 234.4 ps, memory pins 205.6 to 212.2 ps) gives a largest insertion of about 553 ps and a spread of about 50 ps over all sinks, against 600 and 100 ps. These sums come from the two levels' own figures, not from one flat measurement, and the per-instance table from extracted parasitics is still to be written.

Stages
------

====================== ========== ========== ========== ======= ========= ===== ============
stage                  setup SS   hold SS    hold FF    cells   area um2  SLVT  hold buffers
====================== ========== ========== ========== ======= ========= ===== ============
placement              +7.4 ps    +17.9 ps   -          24,374  -         2.4%  -
clock tree and repair  +14.9 ps   +14.8 ps   +10.0 ps   26,873  4,746     6.7%  3.0%
routed                 +6.2 ps    +22.5 ps   +10.3 ps   30,026  5,089     7.4%  7.8%
====================== ========== ========== ========== ======= ========= ===== ============

Flat timing across both levels (``make flat-timing``), with the top's and the slices' final netlists and each slice's parasitics read by its instance path, gave in func mode setup +14.2 ps at SS and hold +9.1 ps at FF, and in shift mode hold +24.0 and +11.5 ps. No net was left without parasitics.

Sign-off
--------

.. code-block:: text

   PASS  slack        setup/func/SS +0.0069 ns, hold +0.0100 ns
   PASS  clocks, sdc, constrained, exceptions, routing, lvs, grid, ir, power, crossings, structure
   FAIL  gatesim      0 of 24: fac_sweep.sv:61: Assertion failed in fac_tb.dut.u_u_slice0.u_sweep.tick_after_sweep
   FAIL  equiv, rtl   16 of 1336 macro inputs differ: u_slice7/scan_in[0], u_slice7/scan_in[1] ...
   ERROR placement    check_placement gave no verdict (vector::_M_range_check: __n (which is 811) >= this->size() (which is 172))
   FAIL  drc          rule/M4.W.3 8263 markers at (778.49, 106.05) in fac ...
   FAIL  electrical   slew/func/SS 11 pins over; worst rebuffer241/A 0.5478 ns (at most 0.32)
   FAIL  levels       fac_slice: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for fac
   SIGNOFF FAIL fac (not signed off): 22 passed; failed: gatesim, equiv, rtl, placement, drc, electrical, levels, record

Causes and what follows:

- gatesim: the slice RTL carried assertions disabled only while its registered reset was low. In the gate-level runs from all ones and random states that reset reads high at time 0, so they fired before any reset. They are now out of the RTL, and the bench checks the same at the ports.
- equiv and rtl: the RTL joins each top scan input straight to its slice, and layout puts a top segment between them, so in functional mode the slice's scan input differs. The fix is a gate in the RTL that holds each slice's scan input at 0 while scan_en is low, with the segment stitched ahead of it.
- placement: the placement check stopped with a range error and gave no verdict, because the top had no rows over the slices. The final stage now adds them, and a partial rerun of placement passed 4 of 4.
- drc: 8,263 markers of M4.W.3 in 504 of 2,520 windows, all inside the slice's own grid vias (``VIA_via4_5_216_96_2_1_250_58``, whose M4 pad is 96 nm wide). The slice's own run checked 50 of its 247 windows and drew none of them, so the slice passed with this fault. It is the slice grid's to fix.
- electrical: 11 pins over the 320 ps slew limit on repair buffers of long top wires.
- levels and record: the slice's own passing run was made on a later GDS than the one merged here, and the top has no recorded row yet.

IR drop was 1.05% against the top's 2.0%, fed at every M9 supply pin, which the plan does not intend. Two partial runs fed it at the plan's 160 bump pads instead, after M9 was re-pitched into a 3.2 um VDD and VSS pair under each column of pads (a plain 21.6 um pitch left 32 pads on no strap of their own net). With the slices' power left out it read 1.28%, and with 35 mW a slice (11 mW of logic from the slice's own run and 24 mW of memory by the specification's figures) 2.27% on VDD and 2.46% on VSS, worst over ``u_slice5``. The sign-off configuration now feeds the top at those pads, so the next whole run will fail ir until the top grid over the slices is denser. All timing into and out of the memories rests on their typical-only views and is an estimate.
