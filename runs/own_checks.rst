The project's own checks on the routed design
=============================================

These checks cover the targets that sign-off does not measure. This record holds their first results, on the first outline, and the closure record holds those of the clean ``make signoff`` run on the new outline. Each check here ran on the routed databases of commit 8772f52 (slice and top built by ``make fac-gds``), and each was also run once on a bad input, on which it must fail.

Clock latency by instance
-------------------------

``make clock-table`` times the flat design at SS and at FF with both levels' extracted parasitics, each slice's SPEF read by its instance path. It takes every register clock pin and memory clock pin of the eight slices and the top, 54,585 sinks in all. A sink's arrival is the mean of its early and late arrival, and the largest late arrival counts for insertion. The budget is the plan's: 300 ps to the slice clock pin, slice flops at 530 ps, slice memory clock pins at 510 ps and the top's flops at 530 ps, each group's mean within 25 ps. A slice's clock pin is a hierarchical pin in the flat design, so the first cell inside the slice on its clock net stands for it.

.. code-block:: text

   group                 sinks   budget     mean      min      max   spread   offset
   top flops              6769    530.0    533.1    517.6    551.2     33.6     +3.1
   u_slice0 flops         5957    530.0    525.4    502.9    532.3     29.4     -4.6
   u_slice0 memories        20    510.0    506.6    503.3    510.1      6.7     -3.4
   u_slice0 pin              1    300.0    301.9    301.9    301.9      0.0     +1.9
   u_slice1 flops         5957    530.0    524.7    502.1    531.6     29.4     -5.3
   u_slice1 memories        20    510.0    505.8    502.6    509.3      6.7     -4.2
   u_slice1 pin              1    300.0    301.2    301.2    301.2      0.0     +1.2
   u_slice2 flops         5957    530.0    522.0    499.4    528.8     29.4     -8.0
   u_slice2 memories        20    510.0    503.1    499.9    506.6      6.7     -6.9
   u_slice2 pin              1    300.0    298.4    298.4    298.4      0.0     -1.6
   u_slice3 flops         5957    530.0    519.9    497.3    526.7     29.4    -10.1
   u_slice3 memories        20    510.0    501.0    497.7    504.5      6.7     -9.0
   u_slice3 pin              1    300.0    296.4    296.4    296.4      0.0     -3.6
   u_slice4 flops         5957    530.0    529.9    507.3    536.7     29.4     -0.1
   u_slice4 memories        20    510.0    511.0    507.8    514.5      6.7     +1.0
   u_slice4 pin              1    300.0    306.4    306.4    306.4      0.0     +6.4
   u_slice5 flops         5957    530.0    531.0    508.5    537.9     29.4     +1.0
   u_slice5 memories        20    510.0    512.2    508.9    515.7      6.7     +2.2
   u_slice5 pin              1    300.0    307.5    307.5    307.5      0.0     +7.5
   u_slice6 flops         5957    530.0    528.4    505.9    535.3     29.4     -1.6
   u_slice6 memories        20    510.0    509.6    506.3    513.1      6.7     -0.4
   u_slice6 pin              1    300.0    305.0    305.0    305.0      0.0     +5.0
   u_slice7 flops         5957    530.0    528.2    505.7    535.1     29.4     -1.8
   u_slice7 memories        20    510.0    509.4    506.1    512.9      6.7     -0.6
   u_slice7 pin              1    300.0    304.8    304.8    304.8      0.0     +4.8

   all sinks: 54585, largest late arrival 591.5 ps, spread 53.9 ps

   PASS insertion: 591.5 ps (at most 600)
   PASS skew: 53.9 ps over all sinks (at most 100)
   PASS budget: every instance within 25.0 ps of its budget

At FF the largest late arrival is 369.7 ps and the spread 34.9 ps. The largest offset from the budget is -10.1 ps, at the flops of ``u_slice3``. The insertion figure includes the 5% late derate, and without it the latest sink is at 551.2 ps. Inside each slice the flops sit about 223.5 ps after the clock pin, 6.5 ps under the slice's budget of 230 ps.

The bad case, ``make clock-table-bad``, reads the slice's parasitics with every resistance four times over, and the check failed on it:

.. code-block:: text

   FAIL budget/u_slice0 flops: mean 629.5 ps, +99.5 ps from the budget of 530.0 ps (within 25.0)
   FAIL budget/u_slice0 memories: mean 623.0 ps, +113.0 ps from the budget of 510.0 ps (within 25.0)
   FAIL insertion: 704.6 ps (at most 600)
   FAIL skew: 140.8 ps over all sinks (at most 100)

Sixteen budget lines failed, both groups of every slice. The slice clock inputs stay within their budget, since the top's wires are unchanged.

Cell counts, SLVT and hold buffers
----------------------------------

``make cell-targets`` counts both routed netlists. Hold buffers are the cells that hold repair names ``hold*``.

.. code-block:: text

   level         cells  planned    SLVT   area um2  hold buffers
   fac          30,602   15,000    6.5%     4931.3         7.27%
   fac_slice    26,307   26,000   12.3%     4388.6         3.09%
   all         241,058  223,000   11.5%    40040.3         3.61%
   FAIL cells/fac: 30,602 against 15,000 planned (+104.0%, within 10%)
   PASS cells/fac_slice: 26,307 against 26,000 planned (+1.2%, within 10%)
   PASS cells/all: 241,058 against 223,000 planned (+8.1%, within 10%)
   PASS slvt/all: 11.5% of cells (at most 28%)
   PASS hold_buffers/all: 3.61% of cell area (under 10%)

The top's size is a miss, explained in the top closure record. ``make cell-targets-bad`` turns every top cell into SLVT and names it a hold buffer, and the check failed as it must:

.. code-block:: text

   FAIL slvt/fac: 100.0% of cells (at most 28%)
   FAIL hold_buffers/fac: 93.94% of cell area (under 10%)

Flat timing
-----------

``make flat-timing`` linked both routed netlists with each slice's SPEF by its instance path. No loaded net was left without parasitics.

====== ====== ============ ============
mode   corner setup WNS    hold WNS
====== ====== ============ ============
func   SS     +12.8 ps     +24.0 ps
func   FF     +203.2 ps    +9.1 ps
shift  SS     +4,445.2 ps  +24.0 ps
shift  FF     +5,167.9 ps  +11.5 ps
====== ====== ============ ============

Counter saturation
------------------

The top-level testbench cannot count 2^27 packets or 2^37 bytes within one epoch, so ``make saturation`` drives the update unit alone at the all-ones boundary of both counts, through both bypass distances and into the sweep's record. It passes with 52 counter writes and 3 records checked. ``make saturation-bad`` removes both clamps in a copy of the unit, and the bench then fails with 28 mismatches, the first at ``bytes one over all ones``. Both run in CI.

Scan shift
----------

``make fac-scan-sim`` shifted a pattern through all 16 chains of the routed top, across each top segment, its scan gate and its slice chain (``SCAN PASS: 16 chains``).
