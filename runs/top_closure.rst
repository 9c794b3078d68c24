Top level closure, second pass
==============================

The first whole sign-off of ``fac`` failed in gatesim, equiv, rtl, placement, drc, electrical, levels and record, and a partial run at the bump pads put IR drop over the top's 2.0%. This record covers the fixes that followed and the runs that judged them.

Slice grid vias (drc)
---------------------

The top's drc found 8,263 markers of M4.W.3, all in the slice's own via from its M5 straps onto the memories' M4 supply bars (``VIA_via4_5_216_96_2_1_250_58``). The via filled the bar's 96 nm height, and the deck forbids an M4 height that is an even multiple of 24 nm. The slice's own run had drawn 50 of its 247 windows and none of them held such a via.

The power grid stage now trims every M4 pad of that kind to 72 nm with one cut row, which still lies inside the bar (commit c6bba33). The kit's M4 width rules, run on the whole slice GDS in KLayout outside sign-off, found the marker in the via cell before the change and nothing after it. The slice's fourth whole sign-off then passed with the same figures as its third:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 564 s
         note: the deck ran on 50 of the die's 247 windows; --seed draws others
   SIGNOFF PASS fac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Slice scan inputs (equiv, rtl)
------------------------------

Equivalence and the RTL check found 16 of 1,336 macro inputs unequal, the slices' scan inputs. The RTL joined each top scan pin straight to its slice, and layout puts a segment of top flops between them. The RTL now passes each scan input to its slice through an AND gate with ``scan_en``, and the stitch script puts the segment between the pin and the gate (commit 64bb883). Both sides are then 0 in functional mode. This is the last RTL change before the freeze. The scan shift simulation of the top passed through all 16 chains with the gates in place (``make fac-scan-sim``, ``SCAN PASS: 16 chains``).

Output stage and global routing
-------------------------------

The first route of the new netlist stopped on global-route congestion, 243 gcell edges over capacity along the bottom rows at x = 502 um. The output stage's region stood under the merge root (502.6 to 545.1 um), while the export pins lie from 477.0 to 593.1 um, so the wires to the outer pins ran along the bottom rows. The output stage's region now spans the export pins (commit df3874d).

=============================== ================== ==================
trial global route of the top   before             after
=============================== ================== ==================
gcell edges over capacity       243                0
setup at placement, SS          -                  +35.5 ps
=============================== ================== ==================

IR drop at the bump pads
------------------------

With the plan's 160 bump pads as sources and 35 mW a slice, the top read 2.27% on VDD and 2.46% on VSS against its 2.0%. The largest currents, up to 9.8 mA, ran along the 3.2 um M9 straps between a pad and the nearest M8 strap, and M8 repeated only every 21.6 um. Each M9 pair now fills the pad's 16 um with two 7.2 um straps, the three source points of a pad cover its length, and M8 repeats every 10.8 um (commit 6f9987f).

The second whole run then found 79 markers of M9.W.5, since M9 may be at most 2 um wide. Each column now holds three VSS and then three VDD straps of 1.7 um, 1.05 um apart, under its pads, and each pad feeds its net at five points along each of its three straps (commit 7a39fa5).

========== ============= ================= ================= ========
rail       3.2 um pair   7.2 um pair       three 1.7 um      limit
========== ============= ================= ================= ========
VDD        2.27%         1.49%             1.56%             2.0%
VSS        2.46%         1.53%             1.61%             2.0%
M9.W.5     -             79 markers        -                 none
========== ============= ================= ================= ========

The slice's own run reports 101 mW, of which 90 mW is memory power: the memories' Liberty internal power with the specification's 3.0 and 1.5 mW added to it. The top takes the specification's memory figures alone (24 mW a slice) with the slice's 11 mW of logic, so each slice counts 35 mW. All power figures rest on the memories' typical-only views and are estimates.

Slew on the scan enable tree
----------------------------

The second whole run failed electrical on 11 pins, 20 to 46 ps over the 320 ps limit at SS:

.. code-block:: text

   fail slew/func/SS: 11 pins over; worst rebuffer25/A 0.3659 ns (at most 0.32), _18802_/B 0.365 ns (at most 0.32)

All of them lie on the ``scan_en`` tree, at the new scan gates and at scan flops' SE pins. The functional constraints hold ``scan_en`` at 0, so the flow's timer did not report these nets, while sign-off checks slew with the case analysis lifted. The electrical repair after routing now runs with ``scan_en`` free and a 20% slew margin, and the route stage writes a report with ``scan_en`` free (commit 4b6e54e). It added 4 buffers.

Slice clock pins
----------------

After routing, the west slices' clock pins arrived about 20 ps after the east ones, outside the plan's 300 ps within 10 ps, although the trunk is symmetric at the placement estimate. The route stage now measures each pin's extracted offset from the placement estimate, gives the first repeater of each half of the trunk the cell that brings its slices closest to the target, and trims the root pad again for the mean (commit 4b6e54e).

======================= ===================== =====================
slice clock pins, SS    before                after
======================= ===================== =====================
mean                    299.3 ps              302.6 ps
range                   288.9 to 311.0 ps     296.3 to 307.5 ps
west half repeater      LVT                   SLVT
east half repeater      LVT                   RVT
======================= ===================== =====================

Size of the top
---------------

The routed top has 30,602 cells against the planned 15,000. Synthesis gave 16,125 cells with 6,769 flops, and layout added about 7,600 buffers from timing repair on the long broadcast and merge wires and about 4,550 hold buffers. We traced the hold buffers to their endpoints: 1,782 of the 2,276 chains end at a scan flop's SI pin, so most of them hold the shift paths between neighbouring flops, which the functional constraints time as well. The rest end at D pins and at the merge muxes. The planned figure did not count these, and it stays a miss (``top_cells`` in signoff/pending).

Third whole sign-off of the top
-------------------------------

The third whole run, on commit 8772f52 with the slice's fifth whole run (SIGNOFF PASS, 28 passed) on the same GDS and RTL, passed every check. It ran with ``--record``, which wrote the top's row of ``signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 807 s
   PASS  slack        36 of 36 items passed, 808 s
   PASS  ir           2 of 2 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 2041 s
         note: the deck ran on 504 of the die's 2520 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ================== ==================
figure                          first whole run    third whole run
=============================== ================== ==================
verdict                         FAIL, 22 passed    PASS, 29 passed
setup slack, SS                 +6.9 ps            +24.0 ps
hold slack, FF                  +10.0 ps           +9.3 ps
IR drop, worst rail             2.46% (partial)    1.61%
drc markers beyond stock        8,263              0
slew misses                     11                 0
placed cells                    30,026             30,602
=============================== ================== ==================

Not checked: drc judged a fifth of the die's windows in each run, and a run of the slice's drc had missed a fault before. A drc run of each level with another draw (``--seed 2``) found no marker beyond the stock rules either, so up to 100 of the slice's 247 windows and up to 1,008 of the top's 2,520 have been judged (the draws may overlap). Timing into and out of the memories, power and IR drop rest on the memories' typical-only views and are estimates. The top's slack is timed on the slice's Liberty views, and flat timing across both levels is in the record of the project's own checks.
