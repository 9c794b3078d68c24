The top's timing model against the flat design
==============================================

We timed the descriptor and export interfaces of ``fac`` at SS and at FF twice, once with its Liberty model as the one cell of a wrapper and once flat with both levels' routed netlists and extracted parasitics (``make model-check``, ``scripts/model_check.tcl``). Both runs used the same constraints, with the clock propagated, ``scan_en`` held at 0, the block's own driving cell and load at the ports, the 5% derates and every port delay at 0, so each port's slack gives its own requirement against the clock edge at ``clk``. A port whose model figure lies more than 10 ps from the flat figure fails, and so does a port that only one view checks. The runs took our own build of 9f7ceb3, whose routed DEFs are byte for byte those of the clean ``make signoff`` run.

Results
-------

Figures are in ps. Setup and hold are the requirements at the inputs, and clock-to-output is at the outputs. Each row gives the worst port of the group and the largest difference of any one port.

.. code-block:: text

   SS
   group       figure                        flat     model model-flat  largest port difference
   descriptor  setup                       -157.5    -157.7     -0.2  0.4 ok
   descriptor  hold                         416.7     417.0     +0.4  0.4 ok
   exp_ready   setup                       -174.5    -173.0     +1.5  1.5 ok
   exp_ready   hold                         371.4     380.5     +9.1  9.1 ok
   desc_ready  clock_to_output_max          807.9     808.6     +0.7  0.7 ok
   desc_ready  clock_to_output_min          678.4     678.5     +0.1  0.1 ok
   export      clock_to_output_max          874.4     875.1     +0.6  1.3 ok
   export      clock_to_output_min          619.7     618.3     -1.4  3.5 ok
   scan_in     setup                        894.7     900.8     +6.0  10.7 FAIL
   scan_in     hold                         322.8     319.8     -3.1  9.3 ok
   scan_out    clock_to_output_max         2060.4    2063.6     +3.2  4.5 ok
   scan_out    clock_to_output_min          695.1     694.8     -0.3  1.4 ok
   rst_n       setup                         73.2      75.4     +2.2  2.2 ok
   clk         insertion_earliest_nominal    482.39    482.67     +0.3  ok
   clk         insertion_latest_nominal    567.57    567.88     +0.3  ok
   clk         insertion_earliest_derated    458.27    482.08    +23.8  not bound
   clk         insertion_latest_derated    595.95    568.52    -27.4  not bound

   FF
   descriptor  setup                       -136.3    -136.4     -0.1  0.2 ok
   descriptor  hold                         275.5     275.7     +0.2  0.2 ok
   exp_ready   setup                       -166.6    -166.4     +0.1  0.1 ok
   exp_ready   hold                         275.9     279.5     +3.6  3.6 ok
   desc_ready  clock_to_output_max          455.5     455.9     +0.5  0.5 ok
   desc_ready  clock_to_output_min          393.6     393.5     -0.1  0.1 ok
   export      clock_to_output_max          548.5     549.0     +0.5  0.8 ok
   export      clock_to_output_min          363.2     363.2     +0.1  0.8 ok
   scan_in     setup                        456.4     460.9     +4.5  6.5 ok
   scan_in     hold                         230.3     227.3     -2.9  5.5 ok
   scan_out    clock_to_output_max         1203.2    1204.0     +0.8  1.2 ok
   scan_out    clock_to_output_min          420.8     420.7     -0.1  1.5 ok
   rst_n       setup                          5.7       8.8     +3.1  3.1 ok
   clk         insertion_earliest_nominal    305.53    305.74     +0.2  ok
   clk         insertion_latest_nominal    363.13    363.34     +0.2  ok

The functional groups agree within 9.1 ps at SS and 3.6 ps at FF. ``rst_n`` has no hold check in either view, by its exception.

Scan ports missing from the model
---------------------------------

On the first outline the comparison found no checks at ``scan_in`` in the model, while the flat design required up to 1,067 ps of setup at SS. The views script read the functional SDC, whose false paths from ``scan_in`` and to ``scan_out`` left the model's scan inputs untimed. The processor times scan shift with the same model, so ``flow/views.tcl`` now removes those two exceptions after reading the SDC. The slice's views came out byte for byte the same.

Scan inputs at SS
-----------------

``scan_in[4]`` still differs by 10.7 ps in setup and 9.3 ps in hold at SS, equal and opposite, which points to the data arrival at the port. On the first outline ``scan_in[7]`` did the same (11.3 ps). The cause is the net from the pin: the scan inputs run from the west edge to the first buffer of their segment, and in the flat design the driving cell sees that RC net (2.8 kohm and 21 fF for ``scan_in[7]`` then), while a Liberty model can give the pin only a lumped capacitance. With an ideal input transition on every port the two views agreed within 0.5 ps. We kept the port buffers of the scan inputs with ``set_dont_touch`` after ``buffer_ports``, but timing repair still put a buffer of its own between the pin and the kept buffer, 118 um inside (``rebuffer453`` on ``scan_in[4]``). The net from the pin must be kept as well, which is not done yet, so the check fails on this port. In a 10 ns shift the difference matters little, and the hold difference is on the optimistic side against 320 ps of slack.

Derates and insertion
---------------------

The model agrees with the flat design only when the timer derates the model's instance like any other cell: its setup and hold arcs already hold the derated paths inside the block, and its clock-to-output arcs are nominal. The model's clock tree delays are nominal as well, and the timer applies no derate to a model's internal latency, so the insertion is bound on nominal figures (within 0.3 ps at both corners) and the derated rows are printed only. The integration notes ask for the usual 5% on the instance.

Standalone SDC
--------------

``make handoff`` writes each mode's SDC at SS and at FF from the flow's SDC on the routed layout, with the sign-off helper's reference register resolved to numbers: its late arrival for every ``-max`` delay and its early arrival for every ``-min`` delay. The top's mean arrival at SS is 532.1 ps. ``make handoff-check`` reads each file alone. Each of the top's four files gives every one of its 394 ports the slack of the flow's SDC within 0.04 ps, and each of the slice's four files does the same for 375 ports within 0.05 ps, with no warning or error. Flat timing across both levels then ran once with each SDC:

======== ======== ============================ ============================
mode     corner   flow's SDC, setup / hold     written SDC, setup / hold
======== ======== ============================ ============================
func     SS       +9.4 / +21.0                 -2.1 / +21.0
func     FF       +190.6 / +9.7                +204.9 / +9.7
shift    SS       +4,470.3 / +21.0             +4,478.1 / +21.0
shift    FF       +5,138.7 / +10.0             +5,124.2 / +10.0
======== ======== ============================ ============================

In the flat run the sign-off helper averages over every register of the flat design, slices included, and picks another reference register. The written files keep the reference that sign-off uses, the top's own registers, and so they show sign-off's setup miss of 2.1 ps at ``u_merge.count[1]``. The bad case moves the slice's ``ex_ready`` budget in a copy of its SDC, and the check fails by 253.6 ps, as it must. The model check's own bad case makes ``exp_valid`` 20 ps later in a copy of the SS model, and the export group fails with 21.8 ps, as it must.

Not checked
-----------

- The models at TT were written but not compared.
- ``scan_en`` has no arcs in the model, and its timing as a port was not compared.
