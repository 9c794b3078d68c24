Outline at the partition utilization
====================================

The first full pass sized the slice core from the synthesized cells at 54%, 123.55 um wide, and the routed slice came out 56.4% full, because the clock tree, the repairs and the hold buffers add about 9% to the cell area after the core is sized. The floorplan check allowed 3 points either side of 54% on the placed slice, so the miss was never reported. This record covers the new outline, the south band and the clock insertion on the wider strip. The figures are from runs of the flow in our own build folders, on the commits named below.

Slice width
-----------

The floorplan check now judges the routed slice, with fill left out, against 53.5% to 54.0%. On the routed slice of the first full pass it fails as it must::

    FAIL utilization: 56.40% outside 53.5% to 54.0%
    5 passed, 1 failed, 1 skipped

The plan (Slice outline) fixes the core width from routed trials, and the flow reads that figure. The routed area moved by about 75 um2 between runs, and the chain order by clock leaf (see the hold buffer record) took about 100 um2 of hold buffers out:

============ ============================= ============ ============ =======
core width   flow                          routed area  utilization  check
============ ============================= ============ ============ =======
123.55 um    first full pass               12,549 um2   56.40%       fail
129.60 um    chains in placement order     12,487 um2   53.50%       fail
129.06 um    chains in placement order     12,560 um2   54.04%       fail
129.384 um   chains in placement order     12,560 um2   53.90%       pass
129.384 um   chains by clock leaf          12,454 um2   53.45%       fail
128.682 um   chains by clock leaf          12,466 um2   53.79%       pass
============ ============================= ============ ============ =======

The last row is the frozen width, on the final chain order of 9f7ceb3. CI and ``make signoff`` reached the same 53.79% on clean checkouts of that commit. The slice is 130.84 x 182.25 um (23,846 um2, under the specification's goal of 24,300 um2).

South band
----------

With slices of 131.5 um the strip grew to 1,094.5 um, and the first global route of the top stopped with a 30 um south band::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 125% near (397.9, 28.5) um.
    With 586 tracks over 115% and 39 gcell edges short of free tracks ...
    [ERROR GRT-0116] Global routing finished with congestion.

All of it lay in one gcell column at x = 399.6 um, the west edge of the leaf node at 2|3, where slice 2's record, the leaf's record and the second-level node's record run side by side. We first took 2 um from the north band, which is under a tenth full, and gave the south band 32 um. Global routing then passed with three full gcell edges, but the clock nets at the middle of the north band lost their double-spacing rule (24 nets, GRT-0273) and detailed routing still had 21 violations after 25 iterations and 19 minutes, so we stopped it. With the north band back at 18 um and the south band at 32 um the top routed clean, and the strip is 1,088.8 x 232.5 um on the final slice (253,114 um2 against the goal of 255,000 um2).

Clock insertion on the wider strip
----------------------------------

The trunk is longer by about 20 um towards each end slice, and the register tree of the top covers a longer strip. Three causes showed up in turn, each in the flat clock table (``make clock-table``).

- The latest sinks were 440 flops of the merge root behind RVT clock gates (ICGx1), whose gated edge left at 82 ps of slew and 48 ps after the clock::

      1297.0 ^ u_merge.u_node_0_7.g_entry[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   slew 81.9, delay 47.9

  The top's gates now take their SLVT twins, as the slice's already did. The latest sink moved from 609.5 to 598.3 ps.
- The flow's own extraction and sign-off's extraction disagreed on the trunk. On sign-off's parasitics the slice clock pins lay at 329.2 to 338.9 ps against 293.5 to 308.2 ps on the route stage's, and the latest sink at 611.3 ps. Sign-off extracts in OpenROAD with the kit's rules and the platform's cut resistances, and its nets carry about 8% more capacitance, most of it coupling (``clock_trunk_west_2_net``: 73.1 fF against 68.4 fF). The route stages now extract the same way, from a DEF, for the clock trims, the repairs and the final SPEF. The extraction of the routed top then equals sign-off's net for net (73.0883 fF on that net in both), and the slice pins land at 293.4 to 306.6 ps.
- The register tree spreads the top's 6,769 flops over about 60 ps, and the repairs after the trim move their mean up by 5 to 7 ps. With the mean at 530 ps the latest sink, again a merge root flop, was at 600.9 ps late. The top flops' budget is now 522 ps, 8 ps ahead of the slice flops, in the flow and in the clock table (see the plan, Clock latency budget). A trim of the register tree after the repairs, tried first, ended at a mean of 535.4 ps with 62.8 ps of spread and was taken out again.

======================================= ========== ============ ========== =========== ===============
run                                     slice pins top flops    latest     spread      check
======================================= ========== ============ ========== =========== ===============
first strip, 8772f52                    296-308    533.1        591.5      53.9        pass
wide strip, RVT gates                   300-311    539.2        609.5      70.6        fail
SLVT gates                              294-308    534.1        598.3      66.4        pass
SLVT gates, sign-off's parasitics       329-339    538.1        611.3      56.1        fail
OpenROAD extraction in the flow         288-313    536.8        601.0      74.0        fail
with a late trim of the register tree   296-306    535.3        600.9      69.6        fail
top flops at 522 ps                     293-307    529.0        592.5      64.3        pass
final chain order, 9f7ceb3              296-306    532.1        595.9      66.3        pass
planned repeaters, c3fa5c1              295-308    524.0        574.9      47.6        pass
======================================= ========== ============ ========== =========== ===============

Figures are in ps at SS, means except for the latest late arrival. The row of 9f7ceb3 is the routed design of the clean ``make signoff`` run there, every instance within 13.3 ps of its budget, and the row before it the same flow before the two fixes of the chain order. The last row is the clean run at c3fa5c1, with the top's long wires planned (see the top size record), every instance within 14.7 ps of its budget.

Not checked
-----------

- Each trial is one run. The routed area and the top flops' drift after the repairs both move by some ps or um2 from run to run, so the 0.21 points between 53.79% and the edge of the window and the 4.1 ps under the insertion limit are the margins that a change of the flow has.
- The latency budgets of the processor's neighbours follow the top flops' 522 ps; the hand-off constraints carry the measured arrival of each corner.
