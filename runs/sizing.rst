Sizing: PENDING_DEPTH from the trial synthesis
==============================================

The requirements plan the slice at about 26,000 placed cells and the whole block at about 223,000, with PENDING_DEPTH planned at 8 and allowed from 4 to 12. We counted cells at the first synthesis of each level and then set the depth.

At 8 the slice synthesized to 17,804 cells (4,879 registers) and placed at 20,435. That is 22% under the plan. Each pending entry holds a 256-bit key word and two 128-bit key compares beside the way compares, so the depth is the one free parameter that moves the cell count. At 12 the slice synthesized to 21,592 cells (5,957 registers) and placed at 24,175. We set PENDING_DEPTH to 12, the largest value the plan allows, and nothing was padded.

=========================== ============ ============ ===================================
figure                      depth 8      depth 12     run
=========================== ============ ============ ===================================
slice cells, synthesis      17,804       21,592       ``make slice-synth``
slice registers             4,879        5,957        synthesis report
slice cells, placed         20,435       24,175       ``make slice-place``
slice placed WNS            +32.4 ps     -9.0 ps      ``make slice-place``, ideal clock
slice cells, routed         not run      26,339       sign-off of fac_slice, ``placed_cells``
top cells, synthesis        16,213       16,213       ``make fac-synth``, slices as blocks
=========================== ============ ============ ===================================

The top synthesizes to 16,213 cells against the planned 15,000. Its own placement adds about 7,000 repair buffers (23,767 placed cells), most of them on the broadcast and export wires that cross the 1,000 um strip. With eight routed slices of 26,339 cells the block comes to about 234,000 cells, 5% over the plan. The figures with depth 12 are from the flow at the commit that set the depth. Setup at placement moved from +32.4 ps to -9.0 ps. The worst path at 12 is not in the pending logic but the ``ex_valid`` output, whose budget inside the slice fell to 133 ps in the same change (see the export handshake record). Repair after the clock tree closed it at +50.3 ps (see the slice sign-off record).

What was not run: no depth between 8 and 12 was synthesized, since the count rises steadily with the depth and 12 is still under the plan.
