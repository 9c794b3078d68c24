Hold buffers on the scan chains
===============================

The routed top carried 4,424 hold buffers and the routed slice 1,721. Of these, 2,897 at the top and 1,347 in the slice sit on shift paths and end at a scan flop's SI pin. This record traces those paths to their cause, which is the chain order, and covers the fix and the figures before and after it.

Cause
-----

A shift path is a bare QN to SI wire. At FF it takes about 40 ps from the clock pin. Against it stand the SI hold time (about 6.5 ps), the 8 ps uncertainty and the repair's 10 ps margin, so a link meets the margin only if its capture clock arrives less than about 17 ps after its launch clock, after the pessimism removal (CRPR). Between two flops on one leaf buffer that holds easily. Between two leaves it does not, because CRPR only credits the tree down to the common point, and below it the 5% derates act on both branches.

The chains are stitched by location after the first global placement, before any tree exists. We timed every link of both levels at FF after the clock tree and setup repair, with the hold repair left out (a run of the cts stage in our own build folder, placement parasitics).

======= ====== ================ ================= ================ ==================
level   links  on one leaf      skew after CRPR,  under 10 ps      skew after CRPR,
                                one leaf (median) slack            two leaves (median)
======= ====== ================ ================= ================ ==================
fac     6,753  2,279 (34%)      0.3 ps            1,149            12.1 ps
slice   5,955  972 (16%)        0.3 ps            418              11.1 ps
======= ====== ================ ================= ================ ==================

Every link under the margin joins two leaves. The worst ones at the top run from the gated configuration banks, whose branch reaches its flops early, into ungated flops, and share only the root buffer:

======================================== ================ ====== ===== ======= ======== ===== ======
launch -> capture                        common point     launch capt. CRPR    Q to SI  hold  slack
======================================== ================ ====== ===== ======= ======== ===== ======
fac: u_config.g_hash_b[5].g_half[1]      clkbuf_0_clk     289.5  356.7 -11.0   35.7     8.2   -36.8
.bank[20] -> u_admit.state[35]
fac: u_config.g_hash_a[4].g_half[0]      clkbuf_0_clk     289.1  355.5 -11.0   35.9     7.2   -34.7
.bank[10] -> u_ingress.key[82]
slice: u_lookup.g_group[2].valid_q[31]   clkbuf_1_0__f    138.1  168.4 -8.7    30.7     8.0   -7.0
-> u_pending.g_entry[8]...key_q[2]
slice: u_lookup.g_group[1].valid_q[15]   clkbuf_1_0__f    136.9  166.4 -8.7    30.5     8.2   -6.5
-> u_update.s2_key[1]
======================================== ================ ====== ===== ======= ======== ===== ======

Times are in ps at FF, launch early and capture late. The first row in full:

.. code-block:: text

    255.4 ^ u_config.g_hash_b[5].g_half[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    289.5 ^ u_config.g_hash_b[5].g_half[1].bank[20]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    325.2 v u_config.g_hash_b[5].g_half[1].bank[20]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    325.2 v u_admit.state[35]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
    ...
    356.7 ^ u_admit.state[35]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    364.7   clock uncertainty
    353.8   clock reconvergence pessimism
    362.0   library hold time
    -36.7   slack (VIOLATED)

On the routed top the same links end with the repair's buffers in them. The median Q to SI delay of the links between two leaves rose from 41.7 to 56.0 ps, while that of the links on one leaf stayed near 41 ps, and only 2 of the 2,279 links on one leaf got a buffer. A buffered link from the route stage's own report:

.. code-block:: text

    304.9 ^ u_config.g_hash_b[2].g_half[0].bank[29]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    341.2 v u_config.g_hash_b[2].g_half[0].bank[29]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    355.6 v hold13120/Y (BUFx2_ASAP7_75t_R)
    357.3   clock network delay (propagated), capture
    -30.3   clock reconvergence pessimism
     10.2   slack (MET)

Fix
---

After the tree is built and before the timing repair, the clock tree stage of each level now orders its chains again (flow/scan_order.tcl, called from flow/cts.tcl and flow/fac_cts.tcl):

- Each chain is walked from its scan input to its end, through the repeaters that placement left on it. The ends stay as they were: scan_in[i] to scan_out[i] in the slice, and at the top scan_in[i] to the AND gate ahead of u_slice(i/2)/scan_in[i%2].
- The flops of all chains are shared out again, leaf by leaf, in the order of each leaf's middle from west to east. Each chain keeps its count, so only a leaf at a chain boundary is split.
- Within a chain the leaves are visited cheapest first from the head, and the tour is improved by 2-opt with both ends held. A step costs its length plus 20 um for every ps by which the next leaf is clocked later than the last one at FF, so that a chain which must change leaf tends to go on into an earlier one. Within a leaf the flops follow by nearest neighbour.
- Repeaters left without loads are removed (20 in the slice, 37 at the top).

The price was chosen on our own runs of the cts stage without the hold repair. At the top the links under the margin fell from 174 at a price of 0 to 137 at 3, 104 at 20 and 91 at 100, while the chains grew from 20.8 to 20.8, 21.8 and 24.9 mm. In the slice the price changed little (23, 21, 26 and 24 links between two leaves). Five more slice links under the margin lie on one leaf, between upsized SLVT flops whose QN follows the clock in 24 ps. Almost all remaining links under the margin would pass with their two leaves the other way round (102 of 104 at the top, all 26 in the slice). A lockup latch (DLLx1) at each leaf change would cost 0.22 um2 against 0.073 um2 for a BUFx2, and about 1.5 hold buffers stand at each failing change, so we added none.

============================ ============= ============= ============= =============
after the tree               fac before    fac after     slice before  slice after
============================ ============= ============= ============= =============
leaf changes in the chains   4,474         450           4,983         360
links under 10 ps of slack   1,149         104           418           31
chain length (placement)     20.9 mm       21.8 mm       14.5 mm       23.6 mm
============================ ============= ============= ============= =============

Results
-------

Both levels were run again from the placed database in the same flow, the top on the existing slice views. Hold buffers by the class of their path's end (make hold-classes, scripts/hold_classes.tcl):

======================= ======= ======= ======= ======= ======= ======= ======= =======
class                   fac cts         fac route       slice cts       slice route
----------------------- --------------- --------------- --------------- ---------------
\                       before  after   before  after   before  after   before  after
======================= ======= ======= ======= ======= ======= ======= ======= =======
scan flop SI            1,690   137     2,897   414     435     32      1,347   82
flop D, from a slice    8       10      188     422     0       0       0       0
flop D, other           937     930     1,335   2,096   288     289     374     407
slice input             4       4       4       9       0       0       0       0
memory input            0       0       0       0       0       0       0       1
total                   2,639   1,081   4,424   2,941   723     321     1,721   490
======================= ======= ======= ======= ======= ======= ======= ======= =======

================================== ========== ========== ========== ==========
stage figures                      fac before fac after  slice bef. slice aft.
================================== ========== ========== ========== ==========
cts: setup WNS, SS                 +22.7 ps   +6.6 ps    +11.7 ps   +5.0 ps
cts: hold WNS, FF                  +10.0 ps   +10.1 ps   +9.8 ps    +9.8 ps
cts: hold buffer area              4.70%      1.99%      1.35%      0.66%
global route: setup WNS, SS        +27.5 ps   +32.3 ps   +19.0 ps   +18.3 ps
global route: hold WNS, FF         +10.0 ps   +10.0 ps   +5.4 ps    +4.7 ps
global route: hold buffers         3,646      2,694      1,721      490
routed: setup WNS, SS              +12.6 ps   +5.5 ps    +20.1 ps   +21.8 ps
routed: hold WNS, FF               +10.2 ps   +10.2 ps   +6.2 ps    +5.4 ps
routed: cells                      30,602     28,375     26,307     24,929
routed: hold buffer area           7.27%      4.85%      3.09%      1.02%
routed: wire length                908.9 mm   895.5 mm   330.9 mm   340.6 mm
sign-off slack, setup              +24.0 ps   +12.6 ps   +36.7 ps   +36.0 ps
sign-off slack, hold               +9.3 ps    +7.2 ps    +9.0 ps    +9.8 ps
================================== ========== ========== ========== ==========

The setup figures at the cts stage end at ports (ex_ready into the export clock gates in the slice, a merge output into u_slice3 at the top) and move by some ps from run to run of the repair. The worst routed setup path of the top now runs from desc_data into u_ingress.key through hold buffers (see below). The sign-off figures come from runs of slack and electrical alone, both passed. Flat timing across both new levels (make flat-timing on the new builds) passed in all four runs:

========== ================== ================== ================== ==================
run        setup WNS, before  setup WNS, after   hold WNS, before   hold WNS, after
========== ================== ================== ================== ==================
func SS    +12.8 ps           +11.1 ps           +24.0 ps           +14.6 ps
func FF    +203.2 ps          +192.0 ps          +9.1 ps            +10.0 ps
shift SS   +4,445 ps          +4,335 ps          +24.0 ps           +24.9 ps
shift FF   +5,168 ps          +5,103 ps          +11.5 ps           +12.0 ps
========== ================== ================== ================== ==================

The slice's SI buffers fell by 94% and the top's by 86%. Both scan shift simulations passed on the new final netlists (2 and 16 chains, 4,096 pattern bits intact), early sign-off passed on both cts layouts, and the floorplan check traced every flop on exactly one chain with lengths as before.

A fault found by sign-off
-------------------------

The first ``make signoff`` with the new order (b821753) failed the slice's equivalence and its gate-level benches::

    FAIL  equiv        5 of 6 items passed
            fail registers: 26 of 5957 registers' next states differ from the synthesised netlist: s1_key[101], s1_key[5], u_pending.key_equal[0] ...
    FAIL  gatesim      12 of 24 items passed
            fail final/test=workload,seed=1: ... ERROR workload slot 2015: exp_data mismatch

At the end of each chain the walk back from ``scan_out`` went through any cell up to the last flop's QN. Where a repair buffer carried that QN to both the scan output and functional loads, the walk returned the buffer's input, and the new order moved it to another flop, so the buffer's functional loads followed the wrong flop. The walk now stops at the first net that also feeds other logic and moves only the chain's own pin there. The second run then failed the slice's port buffer check on ``scan_out[1]``, because the walk counted the port itself as another load and moved the port onto the shared net. Both are fixed (b1149a2 and the commit after it), and equivalence of the clock tree stage was proved again before the next run. Our own trials had not run equivalence after the clock tree stage, since CI proves the placed netlist.

Hold repair on the top's global routes
--------------------------------------

At the top's global route, before the extracted trim, the top's flops read 87 ps of skew at FF (112 ps at SS), against 25 to 35 ps once the routes are extracted and the roots trimmed again. The hold repair there buffered against that skew: 990 buffers in the first routed top, 901 and 1,593 in two runs with the new chain order, most of them at D pins. A run of the route stage without that one repair brought the top to 1,616 hold buffers, 27,051 cells and 2.77% of area, with setup +42.8 ps at SS, hold +10.1 ps at FF and no routing violation. The top now repairs hold only after the trim (the slice keeps its repair on global routes, because its clock moves little there).

Final layout
------------

The routed design of the clean ``make signoff`` run at 9f7ceb3, with the outline of the outline record, the chains ordered by clock leaf, the top's hold repair after the trim alone and OpenROAD's extraction in the flow (``make hold-classes``):

=================== =============== =========== ============== ============
class               fac, first pass fac, final  slice, first   slice, final
=================== =============== =========== ============== ============
scan flop SI        2,897           395         1,347          90
flop D, from slice  188             64          0              0
flop D, other       1,335           1,079       374            283
slice input         4               4           -              -
other               0               12          0              0
total               4,424           1,554       1,721          373
area share          7.27%           2.73%       3.09%          0.80%
routed cells        30,602          26,752      26,307         25,086
=================== =============== =========== ============== ============

About 1,000 of the top's D-pin buffers end in ``u_ingress`` behind the descriptor inputs. Their minimum input delay of 0 counts from the reference register that the port budget chooses, a merge flop behind a clock gate, which shares no clock path with the capture flop, so hold there is repaired against the whole skew between the two branches. An intermediate run with the faulty end of chain had 596 to 966 buffers whose paths the script could not follow; in the final run there are 12.

With the top's long wires planned (see the top size record), the layout of commit c3fa5c1 has 1,812 hold buffers at the top, by class 286 at SI pins, 5 at D pins from a slice, 1,397 at other D pins, 4 at slice inputs and 120 other (``make hold-classes`` on our own build of 973492c, whose layout equals that of c3fa5c1). The slice is unchanged at 373. The shift paths kept their count. The rise of 258 is at D pins and in the class other, which the next section reads.

Hold buffers at the export outputs
----------------------------------

The 120 top buffers of the class other in the release layout all sit at ``exp_data`` ports, between the port buffer and the pin. They pad 119 of the 208 bits, and ``exp_data[126]`` has two. The worst hold path of each starts at a record register of the merge's output stage, ``u_merge.g_entry[1].held`` (113 bits) or ``u_merge.g_entry[0].held`` (6 bits), each bank behind its own clock gate, and runs through the read select and the port buffer. Its hold check is the minimum output delay of 0, counted from the register that the port budget takes as reference, ``u_config.g_hash_b[0].g_half[0].bank[24]``. That is a configuration bank flop behind a clock gate of its own, so it shares only the upper tree with the record registers.

None of these ports missed the 10 ps margin. All 120 buffers come from the route stage's last hold repair, after the extracted trim. Timed at FF on the route stage's own extraction just before that repair (a timing session of our own on its checkpoint ``fac_repair.def`` and that SPEF, with the constraints read as the route stage reads them), the 119 padded ports had 22.5 to 37.5 ps of hold slack, and the other 89 had 29.5 to 57.5 ps. The worst of them before its buffers:

.. code-block:: text

    312.0 ^ u_merge.g_entry[1].held[126]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    352.8 ^ u_merge.g_entry[1].held[126]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    360.4 v _18381_/Y (OAI22x1_ASAP7_75t_R)
    375.9 v output2161/Y (BUFx2_ASAP7_75t_L)
    377.7 v exp_data[126] (out)
    ...
    361.8 ^ u_config.g_hash_b[0].g_half[0].bank[24]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_R)
    369.8   clock uncertainty
    355.2   clock reconvergence pessimism
    355.2   output external delay
     22.5   slack (MET)

The record register is clocked 49.8 ps before the reference's late arrival, less 14.7 ps of pessimism removal, and its 65.7 ps from clock pin to port cover that and the 8 ps uncertainty with 22.5 ps to spare.

Cause
~~~~~

That repair found 9 ends under the margin, the worst at +0.7 ps, and added 747 buffers: 174 at scan flop SI pins, 453 at other D pins and the 120 at ``exp_data``. Unless told otherwise, the router's hold repair also keeps slack in hand at ends that already meet the margin, as far as setup allows. The export outputs, with at least 114.8 ps of setup slack, were padded in this way, mostly those with the least hold slack. The padded ports gained 14.6 ps of hold on average, the others 3.1 ps, and the least setup slack at ``exp_data`` fell to 100.9 ps.

To confirm this, we replayed the route stage's repair steps (setup, electrical, then hold) in a session of our own on the route stage's database and extraction from just before them, with the same constraints and no routing afterwards. As built, the replay added 747 buffers, as the route stage had, 120 of them at ``exp_data``. With the repair told to keep nothing in hand at ends that meet the margin, it added 8 buffers:

======================================= ============ ====================
route stage's last hold repair, replay  as built     missed ends only
======================================= ============ ====================
ends under the 10 ps margin, before     9            9
hold buffers added                      747          8
of them at ``exp_data``                 120          0
hold WNS at FF after                    +10.2 ps     +10.1 ps
least ``exp_data`` hold slack after     +37.6 ps     +22.5 ps
======================================= ============ ====================

The 747 buffers take 56.9 um2, 1.3% of the top's cell area. We left the flow as it is. Padding only the missed ends would remove about 740 of them, but neither sign-off hold nor flat timing was run on such a layout, so the extra slack that the padding gives is not known to be spare.

Classes in the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script now gives output ports and clock gate enables classes of their own, and a buffer whose paths end nowhere fails the run rather than counting as other (``make hold-classes-bad`` cuts one slice buffer's output and fails, as it must). On the release 1.0 layout (``make hold-classes`` at 94e106f, on the build of 4005d21):

====================== ======= =========
class                  fac     fac_slice
====================== ======= =========
scan flop SI           286     90
flop D, from a slice   5       0
flop D, other          1,397   283
slice input            4       -
clock gate enable      0       0
output port            120     0
other                  0       0
total                  1,812   373
====================== ======= =========

The 12 buffers of the class other at 9f7ceb3 were counted with the old classes, and that layout was not read again.

Not checked
-----------

- Each figure comes from one run. The top's repair on global routes, now taken out, had varied by about 700 buffers between runs.
- The paths of the 12 buffers of the class other at 9f7ceb3 have not been read. The 120 of the release layout were read (see above).
- The SI and D-pin buffers that the route stage's last repair added beyond the missed ends were counted by class, but their paths were not read one by one.
- A route stage that pads only missed ends was replayed up to its hold repair, not routed, extracted or signed off.
- A lockup latch at a change of leaf was not tried, since about 1.5 hold buffers stand at each failing change and a latch is three times their area.
