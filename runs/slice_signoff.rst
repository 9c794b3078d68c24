Slice back end and its first sign-off
=====================================

The slice went from placement through the clock tree, global and detailed routing, fill and the GDS merge (``make slice-signoff``), at PENDING_DEPTH 12.

Clock tree
----------

The plan budgets 220 ps for the slice, with flops at 230 ps and memory clock pins at 210 ps, each within 10 ps. The stock tree builder put the memories on the register tree and spent skew on timing. We take the memory clock pins off the tree before it is built, give each memory its own buffer and hang that buffer on the branch that lands it nearest 210 ps. The tree uses SLVT 12x buffers, because in RVT the insertion came to about 300 ps and in LVT to 240 to 250 ps, which the root cannot pull back. The root is trimmed twice, once from the estimated wires and again from the extracted ones, since the estimate was 10 to 25 ps off.

The 52 clock gates are SLVT. The RVT gate's 65 ps setup made ``ex_ready`` miss its export gates by 16 ps, and the SLVT gate's setup is 32 ps. The ``ex_valid`` register is clocked 25 ps early, at 205.0 ps, because the 133 ps that its budget leaves inside the slice missed by 32 ps otherwise.

===================== ================= ===================== =====================
sinks                 budget            SS, extracted         FF, extracted
===================== ================= ===================== =====================
5,956 flops           230 ps, 10 ps     227.5 (220.2-234.4)   149.8 (143.1-155.9)
20 memory clock pins  210 ps, 10 ps     208.7 (205.6-212.2)   136.5 (131.8-139.9)
===================== ================= ===================== =====================

Sign-off reads a latency of 227.1 ps, a skew of 28.3 ps and a port skew of 21.3 ps against its limit of 41.7 ps.

Stages
------

============================== =========== ============= ========= ===== ======== ========= ===== ============
stage                          setup SS    hold SS / FF  overflow  DRC   cells    area um2  SLVT  hold buffers
============================== =========== ============= ========= ===== ======== ========= ===== ============
placement                      -9.0 ps     +17.9 / -     -         -     24,175   -         9.6%  -
clock tree and repair          +11.7 ps    +18.2 / +9.8  -         -     25,309   4,291     12.0% 1.35%
global route, before repair    +4.7 ps     +9.8 / +4.2   0         -     25,309   4,291     12.0% 1.35%
global route, after repair     +19.0 ps    +22.8 / +5.4  0         -     26,307   4,390     12.3% 3.09%
detailed route, extracted      +20.1 ps    +24.1 / +6.2  -         0     26,307   4,389     12.3% 3.09%
sign-off extraction            +36.7 ps    +24.0 / +9.0  -         0     26,307   4,389     -     -
============================== =========== ============= ========= ===== ======== ========= ===== ============

TNS is 0 from the clock tree on. Hold repair stays at global route. It adds about 1,000 cells, and without it the hold slack inside the slice fell to 6.9 ps, too little for the 4 to 6 ps that flat timing is known to lose inside a block.

Sign-off
--------

The first whole run errored in rtl, structure, crossings, equiv, gatesim, power, ir and parasitics. The clock buffers had the names of their own nets, which broke the reading of the netlist, and 26 nets had no parasitics. After renaming them, ir read 1.036% on VSS at two counter-memory clock buffers that share one rail:

.. code-block:: text

   FAIL  ir  drop/VSS 1.0357 % (at most 1), 7.25 mV at clkbuf_memory_count_b3 (100.116, 50.76)

Moving the two buffers 5 um apart brought the drop to 0.82%. The next whole run gave:

.. code-block:: text

   PASS  slack     setup/func/SS +0.0367 ns, hold +0.0090 ns
   PASS  clocks    10 of 10 items passed
   PASS  routing   6 of 6 items passed
   PASS  drc       3 of 3 items passed (29007 markers in 12 rules that stock blocks break too)
   PASS  lvs       7 of 7 items passed
   PASS  ir        2 of 2 items passed
   FAIL  mutants   83.333 % (at least 85), 25 of 30 caught
   ERROR record    runs/signoff.csv has no row for fac_slice
   SIGNOFF FAIL fac_slice (not signed off): 26 passed; failed: mutants, record

The mutant survivors were all in the pending buffer and the lookup's valid bits, and the next bench change (see the mutants record) answers them. The memories have typical views only, so every figure that rests on them, timing into and out of the memories, power and IR drop, is an estimate. ASAP7 has no antenna rules and no LVS deck, so antenna is not applicable and LVS traced metal and vias to the cells' pins without extracting devices.

Third whole run
---------------

After the pending run of the bench gained its crowded buckets, and after the slice's internal assertions came out of the RTL (they fired at time 0 of the top's gate-level runs, see the top level record), the slice was rebuilt from synthesis with ``make slice-signoff`` and signed off in one whole run:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS fac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

================================ ================ ==========================
figure                           limit            measured
================================ ================ ==========================
setup slack, SS                  0                +36.7 ps
hold slack, FF                   0                +9.0 ps
clock latency at the registers   220 ps budget    227.1 ps
clock skew                       100 ps           28.3 ps
clock slew, TT                   60 ps            34.6 ps
static IR drop                   1.0%             0.82%
placed cells                     about 26,000     26,307
utilization                      54%              56.4%
lines and branches covered       90%              100%, 100%
mutants caught                   85%, 70%         93.3%, 100%
================================ ================ ==========================

The rebuild gave the same placement figures as the build before it, since synthesis reads no assertion.
