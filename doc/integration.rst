Integration notes
=================

BAMBERG-FAC (``fac``) is the flow-accounting cache of one port group. The processor carries two identical instances, each placed between the packet parser on its north side and the statistics export engine on its south side. It runs on one clock at 1.20 GHz and takes one descriptor in every cycle. Its behaviour at the ports is given in the interface specification, and its floorplan, clocking and budgets in the plan.

What is delivered
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the whole block, top level and the eight ``fac_slice`` instances merged
   * - LEF
     - abstract of ``fac``: outline, pins with their layers and positions, routing and supply blockages
   * - Liberty
     - timing model of ``fac`` for each corner, slow (SS, 0.63 V, 100 C) for setup and fast (FF, 0.77 V, 0 C) for hold
   * - netlist
     - gate-level Verilog of ``fac`` with its eight ``fac_slice`` instances and the scan chains stitched
   * - SPEF
     - extracted parasitics of the top level and of ``fac_slice``, which applies to each of the eight instances
   * - SDC
     - constraints of ``fac`` in functional mode (``func``) and scan shift mode (``shift``)
   * - latency budget
     - the clock insertion delays below, with the per-instance table of measured latency and skew in ``runs/``

Clock
-----

The block has one clock, ``clk``, whose pin is at the middle of the north edge. Every register, clock gate and memory clock pin inside is on it. The period is 833 ps in functional mode and 10 ns in scan shift.

Port delays count from the mean clock arrival at the block's own registers, not from the clock pin. The neighbours' clock trees must therefore reach the registers that talk to the block at the same insertion delay as the block's own registers. That is planned at 530 ps from the ``clk`` pin at SS. From extracted parasitics of both levels the top's flops arrive at 533.1 ps on average and each slice's flops at 519.9 to 531.0 ps (the per-instance table is in ``runs/own_checks.rst``). Any difference between the neighbours' arrival and that figure comes off the setup or hold margin of every port.

Reset
-----

``rst_n`` is active low and may be asserted at any time. It must be held low for at least 16 rising edges of ``clk``, with the clock running, because the registers take the reset synchronously.

- ``desc_ready`` and ``exp_valid`` are low in every cycle in which ``rst_n`` is low, so no transfer happens while any part of the block is in reset.
- After ``rst_n`` rises, ``desc_ready`` stays low until the release has reached every slice, and rises within 8 cycles. The first descriptor can be accepted at that edge.
- Descriptors and records in flight are lost, every entry becomes invalid and the configuration registers return to their reset values. A processor that uses other than the reset values writes its configuration again after each reset.

Ports and budgets
-----------------

``desc_ready`` is high in every cycle outside reset, so the parser is never held back. A descriptor is taken at every rising edge at which ``desc_valid`` and ``desc_ready`` are both high. ``exp_valid`` and ``exp_data`` are held until the record is taken at an edge where ``exp_valid`` and ``exp_ready`` are both high. ``exp_ready`` drives only registers of the output stage, which is a skid buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - port
     - dir
     - edge
     - budget outside the block
   * - ``clk``
     - in
     - north, middle
     - clock
   * - ``desc_valid``, ``desc_data[147:0]``
     - in
     - north, middle third
     - input delay 330 ps
   * - ``desc_ready``
     - out
     - north, middle third
     - low only in reset
   * - ``exp_valid``, ``exp_data[207:0]``
     - out
     - south, middle third
     - output delay 375 ps
   * - ``exp_ready``
     - in
     - south, middle third
     - input delay 415 ps
   * - ``rst_n``
     - in
     - west
     - asynchronous, synchronized inside
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - west
     - shift mode, in the ``shift`` SDC

The delays are maxima measured from the mean clock arrival at the block's registers. The minimum delays are 0 ps from the same point. ``scan_en`` must be held low in functional operation. The block has 16 scan chains, and their lengths are in ``runs/``.

Outline and supply
------------------

The outline is 1,047.7 x 230.3 um, fixed at RTL freeze. The block uses M1 to M7 for signals and M8 and M9 for its supply grid over its whole outline, so no processor wiring can cross it on M1 to M9.

The supply nets are ``VDD`` and ``VSS``. The processor's grid connects to the block's M9 at the supply points that the plan places (section Layers and supply), one 16 um pad at each point. Under each column of pads the block has three VSS and three VDD straps of 1.7 um on M9. The block's static IR drop is budgeted at 3% of each rail from those points, 2.0% in the top level and 1.0% inside the slices, and the sign-off runs measured 1.61% and 0.85%. The processor's own drop down to the points is outside that budget. The 96 memories are budgeted at 192 mW in all, and the top's sign-off run estimates 303 mW for the whole block.

Status
------

The views are produced by ``make fac-handoff`` (GDS, LEF and a Liberty model for each corner of ``fac``, each corner written in a session of its own) and ``make slice-handoff`` (the same for ``fac_slice``). The netlists and SPEF are beside them in each level's ``final/`` and ``route/`` folders. Whether the block is signed off, and any target that is still missed with its figure, is stated in the README. Figures in these notes that are not yet measured come from ``runs/`` once the runs exist.
