The top's timing model against the flat design
==============================================

We timed the descriptor and export interfaces of ``fac`` at SS and at FF twice, once with its Liberty model as the one cell of a wrapper and once flat with both levels' routed netlists and extracted parasitics (``make model-check``, ``scripts/model_check.tcl``). Both runs used the same constraints, with the clock propagated, ``scan_en`` held at 0, the block's own driving cell and load at the ports, the 5% derates and every port delay at 0, so each port's slack gives its own requirement against the clock edge at ``clk``. A port whose model figure lies more than 10 ps from the flat figure fails, and so does a port that only one view checks. The runs below took our own build of commit 973492c, whose layout scripts and constraints are those of c3fa5c1, the commit of the clean ``make signoff`` run in the closure record.

Results
-------

Figures are in ps. Setup and hold are the requirements at the inputs, and clock-to-output is at the outputs. Each row gives the worst port of the group and the largest difference of any one port.

.. code-block:: text

   SS
   group       figure                        flat     model model-flat  largest port difference
   descriptor  setup                       -141.8    -142.2     -0.4  0.4 ok
   descriptor  hold                         405.2     405.5     +0.3  0.5 ok
   exp_ready   setup                       -232.3    -232.3     -0.0  0.0 ok
   exp_ready   hold                         412.4     412.5     +0.1  0.1 ok
   desc_ready  clock_to_output_max          769.1     769.9     +0.8  0.8 ok
   desc_ready  clock_to_output_min          658.8     658.9     +0.2  0.2 ok
   export      clock_to_output_max          850.5     851.5     +1.1  1.4 ok
   export      clock_to_output_min          645.7     645.8     +0.1  0.3 ok
   scan_in     setup                        782.9     783.6     +0.6  0.6 ok
   scan_in     hold                         210.1     210.1     +0.0  0.5 ok
   scan_out    clock_to_output_max         2018.1    2021.8     +3.7  4.5 ok
   scan_out    clock_to_output_min          699.8     700.0     +0.2  2.5 ok
   rst_n       setup                         66.7      68.8     +2.1  2.1 ok
   rst_n       hold                             -         -        -  not checked in either view
   clk         insertion_earliest_nominal    480.61    481.25     +0.6  ok
   clk         insertion_latest_nominal    547.50    548.09     +0.6  ok
   clk         insertion_earliest_derated    456.58    480.65    +24.1  not bound
   clk         insertion_latest_derated    574.88    548.74    -26.1  not bound

   FF
   descriptor  setup                       -144.0    -144.3     -0.3  0.3 ok
   descriptor  hold                         287.9     288.2     +0.3  0.4 ok
   exp_ready   setup                       -186.8    -186.8     +0.0  0.0 ok
   exp_ready   hold                         290.6     290.6     -0.0  0.0 ok
   desc_ready  clock_to_output_max          456.7     457.3     +0.6  0.6 ok
   desc_ready  clock_to_output_min          397.9     397.9     +0.0  0.0 ok
   export      clock_to_output_max          529.8     530.2     +0.4  1.0 ok
   export      clock_to_output_min          394.1     394.2     +0.1  0.2 ok
   scan_in     setup                        385.7     385.9     +0.2  0.2 ok
   scan_in     hold                         153.3     153.7     +0.4  0.5 ok
   scan_out    clock_to_output_max         1139.0    1139.9     +0.9  1.8 ok
   scan_out    clock_to_output_min          421.8     421.9     +0.2  1.2 ok
   rst_n       setup                        -18.7     -16.0     +2.7  2.7 ok
   rst_n       hold                             -         -        -  not checked in either view
   clk         insertion_earliest_nominal    318.20    318.67     +0.5  ok
   clk         insertion_latest_nominal    361.40    361.90     +0.5  ok
   clk         insertion_earliest_derated    302.29    318.40    +16.1  not bound
   clk         insertion_latest_derated    379.47    362.20    -17.3  not bound

Every group agrees within 4.5 ps at SS and 2.7 ps at FF, and both corners print ``MODEL CHECK PASS``. ``rst_n`` has no hold check in either view, by its exception. At 9f7ceb3 the check failed on ``scan_in[4]`` (10.7 ps in setup at SS), and on the first run of this layout it failed on ``exp_ready`` (14.3 ps in hold at SS). The two causes follow.

Scan ports missing from the model
---------------------------------

On the first outline the comparison found no checks at ``scan_in`` in the model, while the flat design required up to 1,067 ps of setup at SS. The views script read the functional SDC, whose false paths from ``scan_in`` and to ``scan_out`` left the model's scan inputs untimed. The processor times scan shift with the same model, so ``flow/views.tcl`` now removes those two exceptions after reading the SDC. The slice's views came out byte for byte the same.

Scan inputs at SS
-----------------

At 9f7ceb3 ``scan_in[4]`` differed by 10.7 ps in setup and 9.3 ps in hold at SS, equal and opposite, which points to the data arrival at the port. The cause is the net from the pin: in the flat design the driving cell sees the RC net from the west edge to the first buffer, while a Liberty model can give the pin only a lumped capacitance. With an ideal input transition on every port the two views agreed within 0.5 ps. We first kept the scan inputs' port buffers with ``set_dont_touch`` after ``buffer_ports``, and then their port nets as well. The second run showed that ``buffer_ports`` puts no buffer on these ports at all, because timing-driven placement has already put one there, and that placement pulls that buffer towards the chain (``rebuffer391`` stood 229 um inside on ``scan_in[11]``). Kept with its net, it left the port on 598 ps of slew. The placement stage now moves the first cell of each scan input beside its pin on the west edge and keeps it there with the port net. The scan inputs then agree within 0.6 ps at SS.

Inputs that share a signal
--------------------------

On the first layout with the scan inputs fixed, ``exp_ready`` read 14.3 ps more hold in the model than flat at SS (6.5 ps at FF). The worst path ends at ``u_merge.count[1]`` in both views, but in the session that wrote the model the AO33x2 gate on it was 9 ps faster than in flat timing (35.5 ps against 44.4 ps, both with the early derate). The router times the inputs of a gate that carry one signal as switching together, which took 8.8 ps off that arc's delay of 64.2 ps before the derate, and sign-off's timer takes them one by one (the router's report is quoted in tools/README.rst). The views script now times those inputs one by one for the top's model, and the difference fell to 0.1 ps. The slice's views keep the router's reading, which is more pessimistic for hold at the slice pins, because the top is laid out and signed off on them. Written the other way, they moved the top's layout enough that its global routes missed setup by 35.7 ps, so that change was taken back. The slice's model was not compared with its own flat design.

Derates and insertion
---------------------

The model agrees with the flat design only when the timer derates the model's instance like any other cell: its setup and hold arcs already hold the derated paths inside the block, and its clock-to-output arcs are nominal. The model's clock tree delays are nominal as well, and the timer applies no derate to a model's internal latency, so the insertion is bound on nominal figures (within 0.3 ps at both corners) and the derated rows are printed only. The integration notes ask for the usual 5% on the instance.

Standalone SDC
--------------

``make handoff`` writes each mode's SDC at SS and at FF from the flow's SDC on the routed layout, with the sign-off helper's reference register resolved to numbers: its late arrival for every ``-max`` delay and its early arrival for every ``-min`` delay. ``make handoff-check`` reads each file alone. On our own build of 973492c, each of the top's four files gave every one of its 394 ports the slack of the flow's SDC within 0.04 ps, and each of the slice's four files did the same for 375 ports within 0.05 ps. Flat timing across both levels then ran once with each SDC:

======== ======== ============================ ============================
mode     corner   flow's SDC, setup / hold     written SDC, setup / hold
======== ======== ============================ ============================
func     SS       +42.6 / +21.5                +42.6 / +21.5
func     FF       +212.0 / +9.7                +221.4 / +9.7
shift    SS       +4,513.2 / +21.5             +4,509.9 / +21.5
shift    FF       +5,201.2 / +10.2             +5,193.8 / +10.2
======== ======== ============================ ============================

In the flat run the sign-off helper averages over every register of the flat design, slices included, and picks another reference register for the port budgets than the written files, which keep the reference that sign-off uses, the top's own registers. That moves the setup figures at FF and in shift by a few ps. The bad case moves the slice's ``ex_ready`` budget in a copy of its SDC, and the check fails by 253.6 ps on this layout, as it must. The model check's own bad case makes ``exp_valid`` 20 ps later in a copy of the SS model, and on this layout the export group fails with 21.5 ps, as it must.

Not checked
-----------

- The models at TT were written but not compared.
- The slice's own model was not compared with the slice's flat design, and it reads the inputs that share a signal as switching together (see above).
- ``scan_en`` has no arcs in the model, and its timing as a port was not compared.
