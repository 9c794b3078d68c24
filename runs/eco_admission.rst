Admission ECO of release 1.2: bench run
=======================================

At its reset value of 0x3FFFF, ``RATE[p]`` gives every packet of 65 bytes or more a saturated threshold ``T = 2^24 - 1``. Such a rate is meant to cache every new flow, but the released rule admitted a packet only when ``draw < T``, so a packet whose draw was all ones was declined, once in 2^24 draws. From release 1.2 the interface specification (section Draw generator and admission) admits a packet when ``draw < T`` or when ``T = 2^24 - 1``. A RATE of 0 still admits nothing.

From release 1.3 the change is part of ``rtl/``, ``model/`` and ``tb/``, and the top is synthesized and laid out from it. The ECO's patches (``eco/``), its stage script (``flow/fac_eco_admission.tcl``), its make rules (``flow/eco.mk`` and ``tools/eco.mk``) and its design file (``designs/fac_eco.json``) stay in the tree, outside the build and CI, and run at release 1.2's commit, ea9c897. This record describes the ECO as it ran there and in the first build of release 1.3. Release 1.4 changed the rule again: a product of exactly 2^24 - 1 is no longer saturated (``runs/sweep_repair.rst``).

In release 1.2 the released RTL, model and bench stayed as they were, so that make still rebuilt the released layout. The change was made in two patches, which make applied to copies under ``build/eco``:

- ``eco/admission.patch`` changes ``fac_admit``. It adds the one-bit ``saturated``, which is asserted when the threshold is all ones, and ORs it into the input of the ``admit`` register after the compare. That is a 24-input AND of the threshold and one OR in front of the register, with no new register. The admit register ends the top's worst setup path. The AND runs beside the 24-bit compare, which is deeper, so the OR is the only gate that the change adds in series on that path.
- ``eco/bench.patch`` makes the reference model admit by the new rule and adds the bench run ``+test=admit``. It is made against the bench with the random reset starts and the partner rounds, and applies without offset or fuzz.

The run
-------

Before each packet the run writes a SEED whose bits 62 to 38 alternate. Each of the next 24 new bits is then the XOR of two unequal bits, so the next draw is all ones, and the bench checks that against the model. Each packet carries a new flow into an empty bucket, so the admit bit alone decides whether it is cached. The bench compares every export record with the model, and checks that the model cached or declined the flow as the case expects.

=====================  ======  ===========  =========
RATE                   length  T            expected
=====================  ======  ===========  =========
0x3FFFF (reset)        65      saturated    admitted
0x3FFFF (reset)        16383   saturated    admitted
0x3FFFF (reset)        64      0xFFFFC0     declined
0                      16383   0            declined
0                      1       0            declined
0x01001                4095    0xFFFFFF     admitted
0x2B931                94      0xFFFFFE     declined
0x3FFFF, just written  1518    saturated    admitted
0, just written        1518    0            declined
=====================  ======  ===========  =========

The product 4095 x 0x1001 is exactly 2^24 - 1 with nothing above bit 23, so the flag must come from the threshold and not only from the high bits of the product. The product 94 x 0x2B931 is one below it, and the compare alone decides there.

Results
-------

``make eco-bench eco-bench-bad eco-bench-list`` ran in the simulator at commit 6ab5482, from an empty ``build/eco``. The RTL there is that of main at commit 6331c8d, which the patches leave as it is. The three targets passed together in 18 s.

``make eco-bench`` runs the patched RTL, model and bench with ``+test=admit +seed=13``, and passes. Its closing lines:

.. code-block:: text

   covered: admitted at a product of 2^24 - 1
   covered: declined at a product of 2^24 - 2
   covered: admitted after RATE 0x3FFFF is written
   covered: declined after RATE 0 is written
   since the last reset: 9 packets sent, 5 declined, 4 exported in 4 records
   743 edges, 720 slots, 1 ticks, 4 records
   BENCH PASS

``make eco-bench-bad`` runs the same bench and model on the released RTL, which must fail. The four flows with a saturated threshold are declined there, and their records are missing when the closing sweep exports the table. The ``covered`` lines still print on this RTL, because they judge the model's table. The export compare and the closing totals are what fail:

.. code-block:: text

   ERROR admit slot 195: exp_valid is 0, model 1 (epoch 0 slice 7 sub 0 bucket 1 way 0 packets 1 bytes 16383 key 8b38cebd408749478486f6b63344c22c)
   ERROR admit slot 275: exp_valid is 0, model 1 (epoch 0 slice 0 sub 0 bucket 21 way 0 packets 1 bytes 65 key 2b52e7642a1e89b59b3d5c4a49892a96)
   ERROR admit slot 383: exp_valid is 0, model 1 (epoch 0 slice 1 sub 0 bucket 48 way 0 packets 1 bytes 1518 key 4782c6889f2efbdfb7f1c47e2efad240)
   ERROR admit slot 432: exp_valid is 0, model 1 (epoch 0 slice 0 sub 0 bucket 60 way 0 packets 1 bytes 4095 key 55d0e9fa769997f83dc32584fe2d8e71)
   ERROR admit slot 720: packets not conserved: sent 9 declined 5 exported 0 in table 0
   ERROR admit slot 720: bytes not conserved: sent 40121 declined 18060 exported 0 in table 0
   ERROR admit slot 720: exported totals differ from the model's
   checks failed: 7 errors
   BENCH FAIL

=====================  ============  ===============  ======  =========
RTL                    flows cached  records checked  errors  verdict
=====================  ============  ===============  ======  =========
released (6331c8d)     0 of 4        0                7       BENCH FAIL
patched                4 of 4        4                0       BENCH PASS
=====================  ============  ===============  ======  =========

``make eco-bench-list`` runs the twelve runs of the design's bench list on the patched copy, and every one ended in BENCH PASS:

=========================  =======  =====  =======
run                        slots    ticks  records
=========================  =======  =====  =======
workload, seed 1           13,926   6      10,438
heavy, seed 2              1,660    1      37
bypass, seed 3             3,173    5      72
insert, seed 4             2,082    3      191
full, seed 5               15,668   1      4,096
epoch, seed 6              11,815   18     876
config, seed 7             3,734    2      988
reset, seed 8              2,525    10     819
reset, seed 9              2,535    10     840
random, seed 10            11,345   5      1,258
random, seed 11            11,240   5      1,191
pending, seed 12           29,250   12     10,432
=========================  =======  =====  =======

To see that target fail, the admit register of the copy was once tied high by hand. Ten of the twelve runs failed, all but ``full`` and ``pending``, and the target stopped with an error.

Also run, and not run
---------------------

Two checks ran by hand on the same patched copy and are not make targets. The four-state bench on the patched RTL gave ``FOURSTATE PASS: 3932 records, no unknown control output after reset``. The patched bench was also built in Verilator, which sign-off uses, and its ``admit``, ``config`` and ``workload`` runs passed there.

The targets are not yet in ``make ci`` or ``make signoff``. Sign-off's bench, coverage and mutants have not run on the patched copy. They need the ECO's own sign-off configuration, and the bench list there holds at most twelve runs, so ``+test=admit`` must take the place of one of them. Equivalence, timing at the admit register and the layout of the change come with the ECO stage on the routed top and have not run.

Layout ECO on the released top
------------------------------

The stage ``make eco-admission`` (``flow/fac_eco_admission.tcl``) reads the released final database ``build/fac/final/fac.odb`` and the extraction of its routed wires, and writes only under ``build/eco_admission``. The released layout itself is rebuilt by the release flow from committed files, unchanged (``make fac-gds`` from the checkout). In our build folder it was copied from a build of main and make was seen to want nothing rebuilt.

The RTL adds a 24-input AND of the threshold, but the netlist keeps no net of the product or the threshold, so the gates cannot be hung on them. The flag is instead written as the equivalent compare ``product >= 2^24 - 1`` on the two rows of the product (``eco/fac_admit_saturated.sv``), mapped alone by synthesis, and read into the database cell by cell. Its inputs are the QN pins of the 56 ``u_admit.t1_sum`` and ``u_admit.t1_carry`` registers, which hold the complement of the rows. One OR2 then joins the flag to the old compare output at the admit register's D pin.

Every start cell is locked around detailed placement, so that only the new gates and the resized registers are legalized. Fill and the rows over the slices are taken out around placement and put back after it. The nets whose pins changed lose their wires and are routed again incrementally. The router then reported no DRC fault and the antenna check none.

The first pass, without sizing, missed setup at the admit register by 27.9 ps at SS: the flag's wires raised the load on ``u_admit.t1_carry[24]`` from 2.1 to 6.2 fF (+22 ps), and the OR added 20 ps. The router's setup repair resized only the OR (from RVT to SLVT), because the new wires are not yet routed when it runs. The stage therefore gives every product register with less than 40 ps of slack the strongest scan flop (SDFHx4). Timing with global-route estimates for every net was tried as well, and it read 98 failing endpoints and drew about 700 hold buffers, so it is not used.

Figures of ``make eco-admission`` at commit 7bd628a, from the extraction after the ECO:

=================================  ==========  =========
at the admit register              1.1         ECO
=================================  ==========  =========
setup, SS (from t1_carry[24])      +30.4 ps    +6.8 ps
hold, FF                           +37.3 ps    +48.1 ps
top setup WNS, SS                  +20.8 ps    +6.8 ps
top hold WNS, FF                   +10.5 ps    +10.5 ps
=================================  ==========  =========

=====================================  =====
cells added (90 flag gates, one OR2)   91
start cells resized (to SDFHx4)        27
start cells moved (the same 27)        27
start cells removed                    0
nets routed again                      185
=====================================  =====

The lists are in ``build/eco_admission/reports/cells_changed.txt`` and ``nets_rerouted.txt``. The 27 moved registers were legalized beside their old places, so their clock leaf and scan nets are among the nets routed again. The admit register now ends the top's worst setup path, with 6.8 ps left.

Equivalence
-----------

The routed top is proved against the RTL of the top by the equivalence checker. The eight slices are hardened blocks in the top's netlist, so the reference keeps ``fac_slice`` as a black box, and each instance is compared at its pins. The checker reads the slice's slow timing view for the box, because that view marks the clock pin. ``scan_en`` is held at 0 and ``scan_out`` is taken off both sides. The proof starts from ``rst_n`` held low for six ticks, and the top's synthesis stages of release 1.1 are given as hints. The job runs on 4 threads with a budget of 1800 s, and only a proof that ends as equal passes.

- ``make eco-equiv`` proves the ECO'd top (``build/eco_admission/fac.odb``) against the patched copy of the RTL in ``build/eco/src``.
- ``make eco-equiv-bad`` runs the same proof on the released top (``build/fac/final/fac.odb``, the database that the ECO stage starts from) against the same patched copy. It passes only when the checker reports a difference and names a compare point of the admit decision (``u_admit.admit`` or ``bc_admit`` of a slice). No answer, a time-out or a crash fails it.
- ``make eco-equiv-released`` proves the released top against the released RTL of the checkout, which checks the setup of the proof itself.

The three targets ran one after another at commit ef926f8, on the ECO'd top written by ``make eco-admission`` at commit 7bd628a and on the released top in our build folder, and all three passed:

========================  ==================  =========  =========  ============  ===========
target                    netlist, RTL        result     checker    whole target  peak memory
========================  ==================  =========  =========  ============  ===========
``eco-equiv``             ECO, patched        equal      38.9 s     42 s          0.8 GB
``eco-equiv-released``    1.1, released       equal      4.7 s      7 s           0.7 GB
``eco-equiv-bad``         1.1, patched        different  1081.0 s   1084 s        2.4 GB
========================  ==================  =========  =========  ============  ===========

The pass of ``eco-equiv`` also settles the polarity of the saturated flag, whose inputs are the QN pins of the product registers.

Each run compared the same 1,735 compare points of the reference: the 210 outputs without ``scan_out``, the inputs of 189 register words, and the 1,336 input pins of the eight slices (167 each). The netlist holds them as 28,811 bit-level points, and both sides have 6,832 register bits. No cell of the netlist was dropped, since the fill and tap cells are taken off its copy. The proof of the released top against its own RTL is fast because the hints come from that synthesis. On the ECO'd top they stop at the admit register and the checker proves it without them.

The released top against the patched RTL fails on a run of 34 frames from the reset, at the admit bit of the first slice:

.. code-block:: text

   EQUIV result different exit 1 verdict NOT-EQUIVALENT
   EQUIV points 1735 of 1735 outputs 210 block_pins 1336 registers 6832 6832 dropped 0 0
   EQUIV wall_s 1081.0 cpu_s 3386.3 peak_rss_mb 2398 threads 4
   EQUIV differs u_slice0.bc_admit frame 34

The released top equals the released RTL, and the two RTL copies differ only in ``fac_admit``, so this difference is the change itself and not a fault of the setup. The checker marks its trace of the failing run as incomplete, and we did not read the draw and threshold from its waves.

Before the job took its final form, these settings were tried by hand on the same inputs:

- A bare black box for the slice, without its timing view, gave no answer on the ECO'd top (a control hazard at the broadcast registers that feed the slices). The synthesis stages could not serve as hints either, because they name the slice as a cell of its timing view.
- Without the reset, the ECO'd top was proved equal to the patched RTL from any power-up state (the stronger claim) in 65 s. The released top against the patched RTL then ended with no answer after 478 s, because the checker had no known state from which to trace a difference. The reset is therefore part of the job for all three targets.
- Registers paired one to one by name gave no answer on either top, because of registers in the cone of ``desc_ready`` that no name pairs. On the released top, the admit register was the only compare point that differed.

The same run of the released top against the patched RTL took 906 s in its first trial and 1081 s at commit ef926f8, against the budget of 1800 s. A slower machine could end it at the budget, and the target would then fail without a verdict. The slice's own proofs, which share the script, were run again after this change. ``make slice-equiv slice-equiv-cts`` passed in 6 s and 7 s.

Frozen check
------------

From release 1.2 the ECO'd top is the released top, and ``signoff/fac.toml`` judges it with the ``[frozen]`` table, as the change request asks. Until the ECO was ready the same table stood in a configuration of its own, ``signoff/fac_eco.toml`` (named ``fac-eco``), so that ``signoff/fac.toml`` could still judge release 1.1; the runs below up to the whole sign-off were made on that file, which held the same keys and limits. The configuration of release 1.1 stands in its commit, c1199bd. The design file ``designs/fac_eco.json`` names the patched copies in ``build/eco/src``. A bench holds at most twelve runs, so ``+test=admit +seed=13`` takes the place of ``+test=random +seed=11`` there. The final layout is ``build/eco_admission/fac.def`` with its GDS (``make eco-gds``, the release's merge script, 273 cells under ``fac`` and 8 slices). The synthesized netlist is a new synthesis of the patched copies (``make eco-synth``: 16,146 cells and 6,769 registers, against 16,189 and 6,769 at release 1.1). The ECO stage puts back fill and the rows over the slices itself, so the release's final stage is not run again.

The ``[frozen]`` table starts from the released final DEF, ``build/fac/final/fac.def``, and keeps placement, clock tree, pins, pin order and outline. A first run without exceptions failed only on placement, at the 27 product registers that the stage resized to SDFHx4 and legalized beside their old places:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 204 s
           fail placement: 27 changes: u_admit.t1_carry[10]$_DFF_P_ (was 492.642 224.64 R0, is 493.344 225.45 MX), ...

The 91 new cells (``eco_admit*``) are not start cells, and placement does not judge them. With ``eco_admit*`` listed in ``except`` as well, the check failed on the list itself (``fail listed: 1 frozen.except names that match no change: eco_admit*``). ``except`` now names the 27 registers alone, in full, and the check passes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 236 s
           note: placement: frozen.except allows 27 changes

=================  =========  ===============================================
figure             sign-off   ECO stage's own count
=================  =========  ===============================================
cells_added        91         91 (90 flag gates and the OR2)
cells_removed      0          0
cells_resized      27         27 product registers (and the new OR2, resized)
cells_moved        27         the same 27 registers
nets_rerouted      230        185 (94 existing nets and 91 new ones)
=================  =========  ===============================================

The 45 rerouted nets that the stage did not list were found by comparing the NETS sections of the two DEFs. Every changed segment of theirs lies within the ECO's region (x 471 to 523 um, y 215 to 233 um). They are neighbours that the router moved around the new wires during the incremental route, among them four clock leaf nets (``clknet_leaf_26_clk``, ``27``, ``44`` and ``45``) and one leaf net of ``scan_en``. The clock tree item still passes, because its cells, places and sinks are unchanged. The timing figures above come from the extraction of this same DEF, so they include those wires. By the same comparison, the stage's refill removed 600 fill cells, added 195 and changed the flavor of 35, all within that region. Fill is not judged under these keeps.

A second partial run judged equivalence, the RTL check and structure on the same configuration. Both proofs closed every point, and ``points.txt`` is empty in each, so nothing rests on random runs. Each proof notes that it compared only with ``scan_en`` at 0 and left out the 16 scan outputs, as ``[[inserted]]`` says. A third run checked the lock and the design file.

===========  ======  ===================================================================  =====
check        result  items                                                                time
===========  ======  ===================================================================  =====
equiv        PASS    210 outputs, 6,769 registers, 1,336 slice inputs, against eco-synth  62 s
rtl          PASS    the same points against the patched copies                           68 s
structure    PASS    no latch, loop, constant output, unread input or undriven net        55 s
lock         PASS    the locked limits equal the lock's copy                              0 s
design       PASS    14 of 14 items of designs/fac_eco.json                               52 s
===========  ======  ===================================================================  =====

The runs were made on the configuration of commit e5bf81f and the targets of commit d36249b, with two threads each, while a whole sign-off of release 1.1 ran on the same machine:

.. code-block:: text

   signoff run signoff/fac_eco.toml --only frozen --out build/so-eco-frozen -j 2
   signoff run signoff/fac_eco.toml --only equiv,rtl,structure --out build/so-eco-logic -j 2
   signoff run signoff/fac_eco.toml --only lock,design --out build/so-eco-design -j 2

Each ended in ``SIGNOFF PARTIAL fac-eco``. ``make fac-signoff`` now runs the whole configuration, and ``make eco-frozen`` the frozen check alone.

Whole sign-off and release 1.2
------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit f8e0eb3, with ``build/`` and the home folder empty. It built release 1.1's layout from the released RTL, the patched copies, their synthesis and the ECO stage, and then ran both levels' whole sign-off and the own checks. ``make signoff SIGNOFF_ARGS=--release`` did the same on a clean checkout of ea9c897, whose sign-offs were release runs against the figures that the first run recorded (``runs/closure.rst``). In both, the top's run judged the ECO'd layout with the frozen check against the 1.1 layout; the lines below are from the run of ea9c897:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS fac: 31 passed; not applicable: antenna, rebuilt, faults

Its frozen figures are those of the partial run above: 91 cells added, 0 removed, 27 resized, 27 moved, 230 nets rerouted. The mutants on the new bench list left the same two survivors as release 1.1 (a lookup group's clock gate with its clock pin inverted, and the reset term of a seen-bit gate's enable stuck at 0), which ``runs/mutants.rst`` shows no test can catch.

The admit register's path is the top's worst setup path in sign-off, at SS from ``u_admit.t1_carry[10]``; its end reads:

.. code-block:: text

     1    1.0628    0.0245    0.0127    1.3188 ^ remap4158/Y (OAI21x1_ASAP7_75t_SL)
     1    1.0085    0.0174    0.0098    1.3286 v remap4160/Y (AOI21x1_ASAP7_75t_SL)
     1    0.9778    0.0136    0.0230    1.3515 v eco_admit_or/Y (OR2x2_ASAP7_75t_SL)
                    0.0136    0.0001    1.3517 v u_admit.admit$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
                                        0.0071   slack (MET)

=================================  ================  ================
sign-off, ``fac``                  1.1               1.2
=================================  ================  ================
setup at SS (worst path)           +21.2 ps          +7.1 ps
hold at FF                         +10.5 ps          +10.5 ps
flat setup at SS / hold at FF      +21.2 / +9.7 ps   +7.1 / +9.7 ps
placed cells                       22,530            22,621
=================================  ================  ================

The path keeps a margin of +7.1 ps, but it lost 23 ps of the +30.4 ps it had: the OR2 adds 23 ps in series and the flag's wires load the product registers. A stronger fix would merge the OR into the compare's last gate, which is a change of the compare's cells beyond the gates that the change request adds; it was not tried.

The fac_slice layout did not change: its netlist, DEF, abstract and three timing views in the run of ea9c897 are byte for byte those that a checkout of c1199bd (release 1.1) built from empty, and so are the top's netlist and final DEF before the ECO. The hand-off views of the ECO'd top are written by ``make handoff`` from the ECO's database and extraction; its abstract is byte for byte that of 1.1, and the port budgets of its standalone SDC moved by 0.7 ps at most, because the resized registers and the four rerouted clock leaf nets move the mean clock arrival that they count from. Flat timing, the clock table, the cell targets, the model check and the hand-off check pass on the ECO'd layout (``runs/closure.rst``).

The release runs of ea9c897 passed on both levels, ``fac_slice`` with 29 checks and ``fac`` with 31, every figure equal to the record of 1540a69 to its last digit.

First build of release 1.3: the ECO on the new top
--------------------------------------------------

This build (commits 6b0d175 to f283298) was not released. Release 1.3 synthesizes the top from the RTL with the change instead.

That build made a new top layout with the crosstalk fixes of the top's ECO stage (``runs/crosstalk.rst``), and ``make eco-admission`` applied the same change to it. The flag netlist, its 91 cells, their placement beside the admit register and the incremental route are as in release 1.2. Four steps of the stage changed, each for a miss that the stage's own reports or a sign-off run showed on the new top (our working build of commits 6b0d175 to 837ffcd, and the clean build described in ``runs/closure.rst``):

- Flavour kept. The product registers that the flag loads are mostly LVT on the new top (34 of the 45 with less than 40 ps of slack, against 5 of 27 on the 1.1 top). Release 1.2 gave every such register the RVT SDFHx4; on the new top that made the paths into the product registers miss by 23.3 ps at SS on the ECO's extraction. Each register now takes the SDFHx4 of its own flavour, and the paths into the changed registers are sized a second time, as the first sizing does for the admit register's paths.
- Faster cells after routing. Before routing, the paths into the changed registers read up to 32 ps better than on the routed extraction: into ``t1_sum[16]`` +22.1 ps, then -9.8 ps, where the last full adder drives the larger D pin of SDFHx4 from its new place. After the stage's route and extraction, every path within 5 ps of failing has its combinational cells take SLVT in place (``flow/faster_cells.tcl``). SLVT cells have the footprint and pins of the RVT and LVT cells of the same name, so nothing moves and no wire changes, and the extraction stands.
- The crosstalk bound. On our working build of 6b0d175, the first of release 1.3, the flat crosstalk bound met every path of the top except the ECO's own: 15 endpoints, the admit register at -37.8 ps and the product registers' inputs down to -35.3 ps. The stage therefore reads its extraction at the bound as the top's ECO stage does, and the cells of the paths within 10 ps of the bound take SLVT in place, in up to eight rounds.
- Scan enable slew. The incremental route moves neighbours of the new wires, and on the new top it lengthened the scan_en leaf net of ``u_config`` and ``u_ingress``, which runs through the ECO's region: 45 SE pins over the slew limit at SS (345 ps against 320) in the stage's report. The electrical repair then runs with scan_en free and a margin of 20%, as in the top's route and ECO stages, with every start cell locked and kept from changing, so that only its new buffers are legalized.

Figures of ``make eco-admission`` at commit f283298, in the clean build of ``runs/closure.rst``, from the extraction after the ECO:

=================================  ==========  =========
top of release 1.3                 before ECO  after ECO
=================================  ==========  =========
setup at the admit register, SS    \-          +42.4 ps
hold at the admit register, FF     \-          +72.2 ps
top setup WNS, SS                  +25.1 ps    +25.1 ps
top hold WNS, FF                   +6.5 ps     +6.5 ps
crosstalk bound, ECO's own timing  \-          +10.1 ps
=================================  ==========  =========

=========================================================  =====
cells added (90 flag gates, one OR2, 7 scan_en buffers)    98
start cells resized (45 registers to SDFHx4, the OR2)      46
start cells moved (registers)                              43
start cells to SLVT in place after routing                 206
nets routed again (200 for the flag, 10 for the buffers)   210
SE pins over the slew limit with scan_en free, SS/TT/FF    60, then 0
=========================================================  =====

The 206 cells in SLVT are 64 in the nominal step (worst -19.5 ps, then +12.3 ps) and 142 at the bound in four rounds (worst -46.9 ps, then +10.1 ps); the lists are ``build/eco_admission/reports/faster_cells.txt`` and ``build/eco_admission/crosstalk/faster.txt``. They keep their places, so the frozen check does not list them. It lists the 43 registers that the legalizer moved, in place of release 1.2's 27 (``signoff/fac.toml``); a first run of ``make eco-frozen`` with the old list failed on 18 unlisted moves and on 2 listed names that no longer moved, and passed with the new list (``frozen 6 of 6 items passed``, ``frozen.except allows 43 changes``). The same 43 registers moved in the clean build of f283298.
