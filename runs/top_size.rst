Top size from its parts
=======================

The specification plans the top at about 15,000 cells, which is its logic alone. The first routed top had 30,602 cells: 16,125 from synthesis with 6,769 flops, 8,872 repair buffers, 4,424 hold buffers, 702 clock cells and 376 port buffers. This record derives the planned size from those parts, finds where the flow's repeaters lie above their need and why, and records what is still open. The derivation itself is in the plan (Sizes, Top size).

Derivation
----------

``make top-size`` (scripts/top_size.py) traces every buffer that the flow added back to the net of the synthesized netlist that it serves, puts the net in a class by its driver and its loads, and sets the repeaters present beside those that the net needs. The need of a net is floor(L / 200 um) + max(0, ceil(C / 69.4 fF) - 1), with L the rectilinear spanning tree over its driver and its end pins and C its pin load. 200 um is where a BUFx4 chain's edge reaches 256 ps on M4 at SS, that is the Liberty's 320 ps less the 20% that the route stage keeps, and 69.4 fF is what a BUFx4 drives within 256 ps. The spacing came from a chain of five BUFx4 placed at even steps on each layer's wire values, timed at SS in OpenROAD.

On the routed top of b821753, where the plan's figure comes from:

============== ======= ============ ========== ======== =======
class          nets    wire (um)    repeaters  derived  ratio
============== ======= ============ ========== ======== =======
broadcast      1,170   230,103      2,657      968      2.7
merge          8,296   547,476      4,674      474      9.9
configuration  2,460   11,608       34         0        -
scan enable    1       6,703        361        134      2.7
reset          15      5,506        75         25       3.0
scan chain     6,818   44,765       275        103      2.7
sweep done     8       1,959        18         6        3.0
other logic    6,296   27,129       165        4        41
all                                 8,259      1,714    4.8
============== ======= ============ ========== ======== =======

With the remaining 1,896 hold buffers (see the hold buffer record), 611 clock cells and 376 port buffers, the planned top is 16,125 + 1,714 + 376 + 611 + 1,896 = 20,722 cells. ``make cell-targets`` on the same run::

    FAIL cells/fac: 27,465 against 20,722 planned (+32.5%, within 10%)
    PASS cells/fac_slice: 25,092 against 26,000 planned (-3.5%, within 10%)
    PASS cells/all: 228,201 against 223,000 planned (+2.3%, within 10%)

The clean ``make signoff`` run at 9f7ceb3 then gave::

    FAIL cells/fac: 26,752 against 20,722 planned (+29.1%, within 10%)
    PASS cells/fac_slice: 25,086 against 26,000 planned (-3.5%, within 10%)
    PASS cells/all: 227,440 against 223,000 planned (+2.0%, within 10%)

with 7,879 repair buffers against 1,748 derived, 1,554 hold buffers and 641 clock cells (``make top-size`` on that run). The bad cases fail as they must: the SLVT netlist with hold buffer names fails both shares, and a plan whose figure cannot be read fails the top's size.

Cause
-----

Broadcast, merge and scan enable lie far above their need, and the floorplan is not at fault: the broadcast and merge registers stand where the plan puts them, and the wire lengths match its hops. Two things add the repeaters.

- The electrical repair repeats a long wire every 60 to 100 um with BUFx2 or BUFx3 and leaves edges of 50 to 175 ps at its loads, where 256 ps allows 200 um of BUFx4. One broadcast chain of the first top ran INVx1 (781, 214) to BUFx4 (769) to BUFx2 (705) to BUFx3 (630) to the slice 4 pin (574), with 94 ps at the pin. On one placement the repair inserted 5,057 buffers, and no option moved it near the derived 1,565: ``-max_wire_length`` of 200, 400 and 1,000 um gave 5,110 to 5,108, ``-slew_margin 20`` 4,518, BUFx2 and BUFx3 barred 4,873, both together 4,383. The same placement read as a DEF into OpenROAD's own repair gave 4,410, so this is how the repair spaces its buffers, not a setting of ours.
- Timing-driven global placement keeps the buffers of its own repair passes. 7,742 of the first top's 8,872 repair buffers stood after placement, about 6,600 of them from the placer.

Trials
------

Each trial ran from placement in a build folder of its own, on the first outline.

========================================================= ============ =========== ==================== =======================================
trial                                                     routed cells repair bufs setup SS / hold FF   outcome
========================================================= ============ =========== ==================== =======================================
first top, as committed then                              30,602       8,872       +12.6 / +10.2 ps     clean
A: placement keeps no repair buffers                      27,207       8,515       -100.5 ps            misses setup
B: A, with a repair area weight of 1.2                    27,889       8,562       +5.3 / +10.5 ps      clean, slice pins 23 ps apart
E: B, with 958 BUFx4 on the broadcast arms, kept          26,887       6,715       +5.0 / +10.8 ps      17 broadcast pins 2 to 37 ps over slew
E2: E on the committed clock tree stage                   -            -           -59.8 ps (global)    1,765 routing violations left
========================================================= ============ =========== ==================== =======================================

Trial E shows that planned repeaters hold the limit: the broadcast class came to 1,002 repeaters for 882 derived. Kept as they were, they also kept the route stage's repair off arms that detours had lengthened, and E2 did not route.

Fix, not yet made
-----------------

The repeaters of the long classes should be placed by the flow: a script after global placement, finding the nets by query, that puts a BUFx4 (BUFx6f over 150 um) at most every 200 um along each broadcast arm, each merge hop longer than 200 um, and the scan enable and reset spines, keeps them through placement and the clock tree, and frees their nets before the route stage's repair. The output inverters of the long nets (INVx1 and INVx3 behind QN) should be sized up, since the repair starts its chains beside a weak driver. Placement's own buffers can then be left out. None of this is in the flow yet, so ``top_cells`` stays in ``signoff/pending`` with the figure above.

Not checked
-----------

- The derived repeaters rest on the routed placement of one run. Wire lengths varied under 5% between the trials.
- Only the broadcast class was planned by hand in a trial, and the merge class stayed at ten times its need in every trial.
- The hold buffer row is a count of the final run, not a derivation.
