Integration notes
=================

BAMBERG-FAC (``fac``) is the flow-accounting cache of one port group. The processor carries two identical instances, each placed between the packet parser on its north side and the statistics export engine on its south side. It runs on one clock at 1.20 GHz and takes one descriptor in every cycle. Its behaviour at the ports is given in the interface specification, and its floorplan, clocking and budgets in the plan. Every figure marked as measured comes from the run named beside it. Where no run is named, it comes from release 1.4's ``make signoff`` run on a clean checkout of bface5a, whose layout is the one handed off (``runs/sweep_repair.rst``, section Release run). Main already carries the flow of release 1.5, a new layout of both levels with the same pins and outline (``runs/layout_1_5.rst``); no whole run of it has finished, so none of its views is handed off and no figure here is from it.

Changes in release 1.4
----------------------

Release 1.4 lays both levels out again with three changes of the design. Its top keeps the pins, their order and the outline of release 1.2, so a chip routed to that abstract needs no change.

- A slice now sweeps in every slot without a packet once its pending buffer is empty, and no longer waits for a slot without a packet before it. Before, a slice with a packet in every other slot never finished its sweep, and the epoch timer stopped for the whole block (interface specification, Sweep).
- A packet is admitted when its draw is below the threshold or when ``length * RATE`` is 2^24 or more. A product of exactly 2^24 - 1 now declines the all-ones draw (interface specification, Draw generator and admission).
- The slice's ``ex_sweep_done`` pin is on its north edge. The pin placer laid out the slice's other pins again with it, so the slice's abstract (``fac_slice.lef``) differs from that of release 1.2 in its pin shapes, within the same stretches of the two edges. The block's own abstract does not change.

Outline and pins
----------------

The outline is 1,088.8 x 232.5 um, fixed at RTL freeze, with its origin at the south-west corner. The block routes signals on M1 to M7 and carries its supply grid on M8 and M9 over the whole outline. Its abstract blocks M1 to M9 everywhere inside the outline, so no processor wiring may cross it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - ports
     - edge
     - layer
     - position
   * - ``clk``
     - north
     - M5
     - x = 544.4 um, the middle of the edge
   * - ``desc_valid``, ``desc_ready``, ``desc_data[147:0]``
     - north
     - M5
     - x = 464.4 to 629.8 um, inside the middle third
   * - ``exp_valid``, ``exp_ready``, ``exp_data[207:0]``
     - south
     - M5
     - x = 468.3 to 619.8 um, inside the middle third
   * - ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - M4
     - y = 215.5 to 218.7 um, level with the north band
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - the supply points below

The exact pin shapes are in the abstract (see Views).

Clock
-----

The block has one clock, ``clk``. Every register, clock gate and memory clock pin inside is on it. The period is 833 ps in functional mode and 10 ns in scan shift. The clock enters at the middle of the north edge, and a trunk along the north band feeds the eight slices while a tree of its own feeds the top's registers. The plan (section Clock latency budget) gives each group's budget, how it was derived, and the per-instance table of latency and skew that ``make clock-table`` writes from extracted parasitics.

Port delays count from the mean clock arrival at the block's own registers, not from the clock pin. The registers in the processor that drive or take the ports must therefore be clocked at the same delay after the processor's clock reaches the ``clk`` pin of ``fac``. The plan puts that delay at 522 ps at SS. Sign-off measured it on the routed block as follows:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - corner
     - mean arrival at the top's registers
     - port registers, farthest from the mean
     - limit on that spread
   * - SS (0.63 V, 100 C)
     - 524.3 ps
     - 28.1 ps
     - 41.7 ps
   * - TT (0.70 V, 25 C)
     - 410.0 ps
     - not reported
     - 41.7 ps
   * - FF (0.77 V, 0 C)
     - 348.9 ps
     - not reported
     - 41.7 ps

Any difference between a neighbour's arrival and these figures comes off the setup or hold margin of its ports. The hand-off SDC of each mode and corner states the arrival it counts from beside its port delays (see Views).

Over all 54,593 sinks, timed flat with the extracted parasitics of both levels (``make clock-table``), the latest late arrival at SS is 595.6 ps and the spread 64.1 ps, against the specification's 600 ps and 100 ps. The slice clock pins arrive at 290.5 to 307.1 ps against the plan's 300 ps, and every group lies within 9.5 ps of its budget. The routed design is extracted by OpenROAD with the same rules and cut resistances as sign-off, so these figures hold on sign-off's parasitics as well.

Ports and budgets
-----------------

``desc_ready`` is high in every cycle outside reset, so the parser is never held back. A descriptor is taken at every rising edge at which ``desc_valid`` and ``desc_ready`` are both high. ``exp_valid`` and ``exp_data`` are held until the record is taken at an edge where ``exp_valid`` and ``exp_ready`` are both high. ``exp_ready`` drives only registers of the output stage, which is a skid buffer.

Every delay below is the time outside the block, counted from the mean clock arrival at the block's registers (see Clock). The minimum delay of every port is 0 ps from the same point.

.. list-table::
   :header-rows: 1
   :widths: 36 10 16 38

   * - port
     - dir
     - mode
     - budget outside the block
   * - ``desc_valid``, ``desc_data[147:0]``
     - in
     - ``func``
     - input delay 330 ps
   * - ``desc_ready``
     - out
     - ``func``
     - output delay 375 ps (the specification gives none, so it takes that of the export outputs). Low only in reset
   * - ``exp_valid``, ``exp_data[207:0]``
     - out
     - ``func``
     - output delay 375 ps
   * - ``exp_ready``
     - in
     - ``func``
     - input delay 415 ps
   * - ``scan_in[15:0]``
     - in
     - ``shift``
     - input delay 4,000 ps (40% of the 10 ns period). Not timed in ``func``
   * - ``scan_out[15:0]``
     - out
     - ``shift``
     - output delay 4,000 ps. Not timed in ``func``
   * - ``rst_n``
     - in
     - both
     - asynchronous, synchronized inside (see Reset)
   * - ``scan_en``
     - in
     - both
     - held at 0 by case analysis in ``func``. In ``shift``, input delay 4,000 ps (40% of the 10 ns period), timed to every scan flop, clock gate and slice pin

The constraints assume a BUFx4 (RVT) driving each input and a load of 4 fF on each output.

Reset
-----

``rst_n`` is active low and may be asserted at any time, without regard to ``clk``. It must be held low for at least 16 rising edges of ``clk``, with the clock running, because the registers take the reset synchronously. The release passes a two-stage synchronizer at the centre of the north band and two reset registers on the way to each slice.

- ``desc_ready`` and ``exp_valid`` are low in every cycle in which ``rst_n`` is low, because ``rst_n`` gates them directly. No transfer happens while any part of the block is in reset.
- After ``rst_n`` rises, ``desc_ready`` stays low until the release has reached every slice, and rises within 8 cycles. The first descriptor can be accepted at that edge.
- Descriptors and records in flight are lost, every entry becomes invalid and the configuration registers return to their reset values. A processor that uses other than the reset values writes its configuration again after each reset.

The path from ``rst_n`` to the synchronizer's first stage is held to one period, and to ``desc_ready`` and ``exp_valid`` to one period plus their output delay. These paths have no hold check.

Scan
----

The block has 16 scan chains, all on ``clk``. Chain *i* runs from ``scan_in[i]`` through a segment of the top's flops, then through a gate that passes it on only while ``scan_en`` is high, into chain *i* mod 2 of slice *i*/2, and from that slice to ``scan_out[i]``. Every scan flop has only an inverted output, so a chain of odd length inverts the data that it shifts.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - chains
     - top flops
     - slice flops
     - length
     - data at ``scan_out``
   * - 0 to 14
     - 423
     - 2,979
     - 3,402
     - as shifted in
   * - 15
     - 424
     - 2,979
     - 3,403
     - inverted

The chains keep these lengths when the clock tree stage orders them again by clock leaf (see the plan, Scan). The scan shift simulation of the routed top (``make fac-scan-sim``) shifts a pattern through all 16 chains.

Shift runs at 10 ns (100 MHz). ``scan_in`` and ``scan_out`` each have 4,000 ps outside the block, counted like the functional ports. Capture cycles, with ``scan_en`` low, are timed by the functional mode at 833 ps, and ``scan_en`` must be low in functional operation.

The tester switches ``scan_en`` between shift and capture with the timing of the scan inputs, so ``shift`` gives it the same budget of 4,000 ps from the clock edge, and times it from the port to every pin that it reaches, with setup and hold. It must settle at every scan flop's SE pin and every clock gate's test enable within the shift period. Its tree reaches 54,992 pins across both levels: the top's spine and leaves to the eight slice pins, then each slice's own tree. In flat timing (``make flat-timing``), the last pin settles 2,565.0 ps after the budget at SS (1,389.8 ps at FF). That leaves +3,199.7 ps of setup at SS and at least +42.1 ps of hold at FF on ``scan_en``. Each slice's own shift constraints give its ``scan_en`` pin 6,000 ps, the tester's 40% and 20% for the top's tree. The hand-off SDC of ``shift`` carries the budget, and the models carry ``scan_en``'s setup and hold arcs.

Supply
------

The supply nets are ``VDD`` and ``VSS``. The processor's grid feeds the block at 160 supply points on M9, whose places the block sets:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - array
     - 40 columns x 4 rows, 160 points
   * - pitch
     - 27.220 um along the strip, 58.118 um across it, the outline divided by 40 and by 4
   * - first point
     - x = 13.610 um, y = 29.059 um from the south-west corner
   * - rows
     - y = 29.059, 87.176, 145.294 and 203.411 um
   * - nets
     - VDD where row + column is even, VSS where it is odd (80 points each), counting from 0 at the south-west point
   * - pad
     - 16 x 16 um on M9, centred on the point, joined only to the three straps of its own net under it

Under each column of points the block has three VSS and then three VDD straps on M9, 1.7 um wide and 1.05 um apart, which together span 15.45 um under the pad. M8 runs along the strip in 1.6 um straps every 10.8 um, and M7 straps every 10.8 um reach the slices' M6 supply pins. Inside each slice the grid runs on M1, M2, M5 and M6.

The static IR drop limit of 3% of each rail is shared between the levels, because their drops add. Sign-off measures each level's drop with its own sources and states it as a share of the typical corner's 0.70 V. Against 0.63 V the drops are a little larger, and both levels stay inside their shares either way.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - level, measured from
     - budget
     - measured
     - run
   * - top, from the supply points to the slice pins and the top's cells
     - 2.0% (12.6 mV at 0.63 V)
     - 1.61%, 11.2 mV
     - whole sign-off of ``fac``
   * - slice, from its M6 pins
     - 1.0% (6.3 mV at 0.63 V)
     - 0.85%, 6.0 mV
     - whole sign-off of ``fac_slice``
   * - both levels
     - 3.0% (18.9 mV at 0.63 V)
     - 17.2 mV
     - sum of the two

The processor's own drop down to the supply points is outside this budget. The top's run counts each slice as 35 mW (see Power), and the drops are estimates, because they rest on the memories' typical-only views.

Power
-----

All power figures are estimates. They rest on the memories' typical-only views and on the activity of the testbench's sustained workload run at line rate, at the TT corner, and they leave out glitch power.

- Memory power is the specification's: 3.0 mW for each 64x256 key memory and 1.5 mW for each 64x64 counter memory, 24 mW per slice and 192 mW for the 96 memories. The grid and the IR drop figures are designed for these.
- Each slice counts 35 mW at the top: 11 mW of its own logic and 24 mW of memory.
- The whole block is estimated at 302.7 mW: 8 x 35 mW for the slices and 22.7 mW for the top's own logic, of which 3.0 mW is clock power.

The memories' views also carry an internal power of their own, about 66 mW per slice on the same workload. The slice's own sign-off adds it to the specification's figures and reports 101.8 mW per slice. Counted that way the block would draw about 837 mW, and the grid has not been checked at that figure. The estimate takes leakage at TT, and leakage at SS is several times higher.

Views
-----

``make handoff`` builds every view from the routed layouts into ``build/handoff/``, with one folder for each level. The folder is rebuilt from the checkout and is never committed. ``make handoff-check`` reads each SDC alone, and ``make model-check`` times the top's timing model against the flat design (see the hand-off record in ``runs/``).

.. list-table:: ``fac/``
   :header-rows: 1
   :widths: 30 70

   * - file
     - view and use
   * - ``fac.gds``
     - layout of the whole block, with the eight ``fac_slice`` layouts merged in. For the processor's GDS, DRC and LVS.
   * - ``fac.lef``
     - abstract: outline, pins with their layers and positions, and blockages on M1 to M9 over the whole outline. For the processor's floorplan and routing.
   * - ``fac_SS.lib``, ``fac_TT.lib``, ``fac_FF.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in a session with that corner alone. For the processor's timing, SS for setup and FF for hold.
   * - ``fac.v``
     - gate-level netlist with the scan chains stitched. The ``fac_slice`` module comes first and is instantiated eight times by ``fac``, so the file reads alone. For gate-level simulation, LVS, scan pattern generation and flat timing.
   * - ``fac_SS.spef``, ``fac_FF.spef``
     - extracted parasitics of the top level. For flat timing with ``fac.v``, with the slice's SPEF read once for each instance (``read_spef -path u_slice0`` and so on).
   * - ``fac_func_SS.sdc``, ``fac_func_FF.sdc``
     - constraints of the functional mode at SS and at FF. For timing ``fac.v`` with the parasitics.
   * - ``fac_shift_SS.sdc``, ``fac_shift_FF.sdc``
     - constraints of scan shift at SS and at FF, for the same use.

.. list-table:: ``fac_slice/``
   :header-rows: 1
   :widths: 30 70

   * - file
     - view and use
   * - ``fac_slice.gds``
     - layout of the partition, already part of ``fac.gds``
   * - ``fac_slice.lef``
     - abstract of the partition as the top was built with it, its blockages clipped to the outline
   * - ``fac_slice_SS.lib``, ``fac_slice_TT.lib``, ``fac_slice_FF.lib``
     - timing model of the partition at each corner, as the top's sign-off read it
   * - ``fac_slice.v``
     - gate-level netlist of the partition, the module that ``fac.v`` also holds
   * - ``fac_slice.spef``
     - extracted parasitics of the partition, which apply to each of the eight instances
   * - ``fac_slice_func_SS.sdc`` and the three others
     - constraints of the partition in each mode at SS and FF

Notes on the views:

- The kit gives one set of extraction rules, with no corners, so ``fac_SS.spef`` and ``fac_FF.spef`` hold the same extraction. Sign-off uses it at both corners in the same way. The corners differ only in the cell and memory views.
- Each SDC stands alone and sources no other file. Its port budgets count from the mean clock arrival at the block's own registers, and since that arrival differs by corner, each corner has its own file. The file states the arrival and the register that the delays count from, and its delays are numbers from the clock edge at ``clk`` with the clock propagated. Use the SS file with the SS views and the FF file with the FF views.
- The timing models are to be derated like any other cell, 5% early and late. Their setup and hold arcs already hold the derated clock and data paths inside the block, and their clock-to-output arcs are nominal, so the processor's own derate on the instance completes them. Without it the clock-to-output times read short by about the derate of the block's own clock tree.
- The models' clock tree delays are nominal, and the timer applies no derate to them. The model check compares them with flat timing (``runs/model_check.rst``).
- The models carry the scan ports' checks and arcs, which the processor needs in shift mode, ``scan_en``'s included. ``rst_n`` has a setup check and no hold check, since it is asynchronous and synchronized inside.

What is signed off
------------------

Release 1.4 is not signed off. The design counts as signed off only when one ``make signoff`` run gives SIGNOFF PASS at every level and every project check passes. ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of bface5a built both levels from the RTL and passed both levels' whole sign-off as release runs against the figures recorded in ``runs/signoff.csv`` (SIGNOFF PASS, 29 checks for ``fac_slice`` and 33 for ``fac``, whose frozen check held the top's pins, their order and the outline to release 1.2, and whose rebuilt check held the committed slice abstract to the one that the top was laid out on). Three project checks fail on this layout and are open in ``signoff/pending``: the top's cell count against its derived plan (24,137 against 20,722, 16.5% over, where 10% is allowed), the crosstalk bound, and the equivalence's bad case, a proof that must end in a difference and ended with no answer; the last two were finished in the same checkout after the machine's stop ended the run. The routed slice's utilization, 54.13% against the floorplan check's 53.5% to 54.0%, is open as well. ``make handoff`` wrote the views below in the same checkout.

What each check leaves out:

- Timing into and out of the memories, power and IR drop rest on the memories' typical-only views and are estimates.
- Sign-off's DRC judges a sample of each die's windows in a run: 54 of the slice's 266 windows and 524 of the top's 2,616 in the run above, with no marker beyond the stock rules. No further draws were made on this layout.
- The kit has no antenna rules and no LVS deck. LVS traced the metal and vias to the cells' pins and extracted no devices, and at the top it traced to the slices' pins without checking inside them.
- The top's own sign-off times the slices by their timing models. Timing across both levels comes from the project's flat timing, and the block's timing model is compared with the flat design in ``runs/model_check.rst``.
- Crosstalk is not analyzed by sign-off, and the router's crosstalk repair is off. ``make crosstalk-bound`` stands in: flat timing with each data net's coupling counted twice for setup at SS and as nothing for hold at FF, and a second bound that also counts each clock net's coupling late on one branch and early on the other. On release 1.4 the bound fails. The bound that also counts the clock nets' own coupling misses by up to 268.1 ps on setup at SS and 167.0 ps on hold at FF, on paths between the slices and the top, whose clock branches part at the ``clk`` port. The data nets' bound misses on four paths by up to 24.6 ps: ``ex_sweep_done`` of slices 6 and 7 into the epoch timer and two broadcast length bits. Where the processor's own analysis of crosstalk covers this block, these paths are the ones to look at first. The bound's run is in ``runs/sweep_repair.rst``, section Crosstalk bound. Glitches are not analyzed.
- Power was estimated at TT only, from an activity run without cell delays.
- The timing models of both levels time the inputs of a gate that share a signal one by one, as sign-off's timer does. On the release 1.4 layout the models agree with the flat routed design within 0.8 ps by group for the slice and 3.4 ps for the top, at SS, TT and FF (``runs/sweep_repair.rst``, section Release run).
