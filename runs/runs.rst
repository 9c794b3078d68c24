Runs
====

Every run that decided something, failed ones too. Slack is the worst at SS (setup) and at the stage's hold corner, in ps. Area is standard-cell area without the memories or the slices. A dash means the stage did not measure it. Each row names its record.

=============================== ========== ============ ======== ========= ======== ====== ===== ======= =================
run                             level      stage        WNS      TNS       hold     ovfl   DRC   area    record
=============================== ========== ============ ======== ========= ======== ====== ===== ======= =================
depth 8, first place            fac_slice  placement    +32.4    0         +18.8    -      -     -       sizing
handshake 625/625               fac_slice  placement    -24.9    -90.9     +18.7    -      -     -       export_handshake
depth 12, handshake 700/500     fac_slice  placement    -9.0     -9.0      +17.9    -      -     -       sizing
depth 12                        fac_slice  clock tree   +11.7    0         +9.8     -      -     4,291   slice_signoff
depth 12                        fac_slice  global route +19.0    0         +5.4     0      -     4,390   slice_signoff
depth 12                        fac_slice  detail route +20.1    0         +6.2     -      0     4,389   slice_signoff
first whole sign-off            fac_slice  sign-off     error    -         -        -      -     -       slice_signoff
second whole sign-off           fac_slice  sign-off     +36.7    0         +9.0     -      0     4,389   slice_signoff
third whole sign-off, PASS      fac_slice  sign-off     +36.7    0         +9.0     -      0     4,389   slice_signoff
first top placement             fac        placement    -39.7    -337.4    +18.1    -      -     -       top_signoff
south band 20 um                fac        global route -        -         -        3,387  -     -       top_signoff
south band 30 um                fac        placement    +7.4     0         +17.9    0      -     -       top_signoff
top routed                      fac        detail route +6.2     0         +10.3    -      -     5,089   top_signoff
first whole sign-off            fac        sign-off     +6.9     0         +10.0    -      8,263 5,089   top_signoff
flat timing, both levels        fac        routed       +14.2    0         +9.1     -      -     -       top_signoff
M4 pads trimmed, 4th whole      fac_slice  sign-off     +36.7    0         +9.0     -      0     4,389   top_closure
scan gate, first route          fac        global route -        -         -        243    -     -       top_closure
output stage over export pins   fac        placement    +35.5    0         +16.3    0      -     -       top_closure
M9 7.2 um, partial ir           fac        sign-off     -        -         -        -      -     -       top_closure
second whole sign-off           fac        sign-off     +23.0    0         +9.3     -      79    4,942   top_closure
trunk halves balanced           fac        detail route +12.6    0         +10.2    -      -     4,931   top_closure
fifth whole sign-off, PASS      fac_slice  sign-off     +36.7    0         +9.0     -      0     4,389   top_closure
third whole sign-off, PASS      fac        sign-off     +24.0    0         +9.3     -      0     4,931   top_closure
flat timing, both levels        fac        routed       +12.8    0         +9.1     -      -     -       own_checks
drc only, --seed 2              fac_slice  sign-off     -        -         -        -      0     -       top_closure
drc only, --seed 2              fac        sign-off     -        -         -        -      0     -       top_closure
slice core 129.06 um            fac_slice  detail route +3.7     0         +9.4     -      0     4,398   outline
slice core 129.60 um            fac_slice  detail route +20.4    0         +7.8     -      0     4,324   outline
south band 30 um, wide strip    fac        global route -        -         -        39     -     -       outline
bands 16 and 32 um              fac        detail route -        -         -        3      21    -       outline
bands 18 and 32 um              fac        detail route +35.5    0         +10.0    0      0     4,945   outline
top size trial A                fac        detail route -100.5   -         +10.6    -      -     -       top_size
top size trial B                fac        detail route +5.3     0         +10.5    -      -     -       top_size
top size trial E                fac        detail route +5.0     0         +10.8    -      -     -       top_size
top size trial E2               fac        global route -59.8    -         -        -      1,765 -       top_size
chains by leaf, first outline   fac        detail route +5.5     0         +10.2    -      -     -       hold_buffers
chains by leaf, first outline   fac_slice  detail route +21.8    0         +5.4     -      -     -       hold_buffers
make signoff b821753            fac_slice  sign-off     -        -         -        -      -     4,311   hold_buffers
make signoff b1149a2            fac_slice  sign-off     +31.1    0         +9.4     -      -     4,284   hold_buffers
make signoff 9f7ceb3, PASS      fac_slice  sign-off     +37.9    0         +9.7     -      0     4,304   closure
make signoff 9f7ceb3            fac        sign-off     -2.1     -4.1      +10.0    -      0     4,691   closure
drc only, seeds 2 to 5          fac_slice  sign-off     -        -         -        -      0     -       closure
scan inputs kept with net       fac        detail route +62.3    0         +10.9    -      0     -       model_check
first ECO stage                 fac        ECO          +65.5    0         +10.9    -      0     -       closure
scan input buffers at pin       fac        ECO          +46.1    0         +11.1    -      0     4,792   closure
whole sign-off, scan in fix     fac        sign-off     +46.3    0         +11.1    -      0     4,792   closure
top size F, planned repeaters   fac        detail route +14.0    0         +9.0     -      0     4,516   top_size
top size G, no placer repair    fac        global route -3.0     -3.0      -23.5    -      -     4,672   top_size
top size H, slow nets freed     fac        detail route +31.3    0         -4.0     -      0     4,434   top_size
top size I, nets from 60 um     fac        detail route +59.2    0         +5.4     -      0     4,428   top_size
top size J, freed for hold      fac        detail route +59.3    0         +10.4    -      0     -       top_size
top size K, scan enable tree    fac        global route +9.2     0         -5.6     -      -     4,322   top_size
top size L, no crosstalk repair fac        detail route +33.4    0         +10.4    -      0     4,363   top_size
top size M, scan enable groups  fac        detail route +36.8    0         +10.3    -      0     4,379   top_size
top size N, repair off at route fac        detail route +44.7    0         +10.2    -      0     4,422   top_size
make signoff c3fa5c1, PASS      fac_slice  sign-off     +37.9    0         +9.7     -      0     4,304   closure
make signoff c3fa5c1, PASS      fac        sign-off     +50.0    0         +10.2    -      0     4,422   closure
release run, PASS               fac_slice  sign-off     +37.9    0         +9.7     -      0     4,304   closure
release run, PASS               fac        sign-off     +50.0    0         +10.2    -      0     4,422   closure
drc only, seeds 2 to 5          fac        sign-off     -        -         -        -      0     -       closure
hold repair replayed, as built  fac        hold repair  -        -         +10.2    -      -     -       hold_buffers
hold repair, missed ends only   fac        hold repair  -        -         +10.1    -      -     -       hold_buffers
slice views one by one, 3% gate fac        global route -35.7    -         -        -      -     -       model_check
1.1 layout, own build           fac        global route +6.0     0         -3.3     -      -     -       model_check
1.1 layout, own build           fac        ECO stage    +20.8    0         +10.5    -      -     -       model_check
1.1 layout, own build           fac_slice  timing only  +23.5    0         +9.7     -      -     -       model_check
1.1 layout, own build           fac        timing only  +21.2    0         +10.5    -      -     -       model_check
crosstalk bound, flat timing    fac        routed       -136.5   -         +9.0     -      -     -       crosstalk
spacing trial E, flat bound     fac        routed       -11.8    -         -        -      -     -       crosstalk
make signoff 4fd88d6, PASS      fac_slice  sign-off     +23.5    0         +9.7     -      0     4,300   closure
make signoff 4fd88d6, PASS      fac        sign-off     +21.2    0         +10.5    -      0     4,408   closure
release run c1199bd, PASS       fac_slice  sign-off     +23.5    0         +9.7     -      0     4,300   closure
release run c1199bd, PASS       fac        sign-off     +21.2    0         +10.5    -      0     4,408   closure
admission ECO stage             fac        ECO          +6.8     0         +10.5    -      0     4,420   eco_admission
admission ECO, frozen only      fac        sign-off     -        -         -        -      -     -       eco_admission
admission ECO, logic only       fac        sign-off     -        -         -        -      -     -       eco_admission
whole sign-off of the ECO, PASS fac        sign-off     +7.1     0         +10.5    -      0     4,420   eco_admission
make signoff f8e0eb3, PASS      fac_slice  sign-off     +23.5    0         +9.7     -      0     4,300   closure
make signoff f8e0eb3, PASS      fac        sign-off     +7.1     0         +10.5    -      0     4,420   closure
release make ea9c897, PASS      fac_slice  sign-off     +23.5    0         +9.7     -      0     4,300   closure
release make ea9c897, PASS      fac        sign-off     +7.1     0         +10.5    -      0     4,420   closure
xtalk trial F, flat bound       fac        routed       -32.7    -         -        -      -     -       crosstalk
xtalk trial G, flat bound       fac        routed       -44.4    -         -        -      -     -       crosstalk
xtalk trial I, flat bound       fac        routed       -23.2    -         -        -      -     -       crosstalk
xtalk trial J, own bound        fac        ECO stage    -51.4    -         -        -      -     -       crosstalk
1.3 slice, record, PASS         fac_slice  sign-off     +23.4    0         +9.7     -      0     4,300   closure
1.3 top ECO stage, 837ffcd      fac        ECO          +25.5    0         +6.2     -      0     4,343   eco_admission
1.3 admission ECO, 837ffcd      fac        ECO          +25.7    0         +6.4     -      0     4,356   eco_admission
1.3 flat bound, 837ffcd         fac        routed       +0.8     -         -        -      -     -       crosstalk
1.3 top, record, elec. FAIL     fac        sign-off     +28.3    0         +9.9     -      0     4,356   closure
1.3 top ECO stage, f283298      fac        ECO          +25.8    0         +6.8     -      0     4,346   closure
1.3 admission ECO, f283298      fac        ECO          +25.1    0         +6.5     -      0     4,360   eco_admission
1.3 top, record, PASS           fac        sign-off     +26.5    0         +9.9     -      0     4,360   closure
1.3 flat bound, f283298         fac        routed       +0.8     -         -        -      -     -       crosstalk
1.3 slice, clock rule           fac_slice  detail route +10.7    0         +8.6     0      0     4,311   crosstalk
1.3 slice, working record, PASS fac_slice  sign-off     +26.1    0         +8.6     -      0     4,311   closure
1.3 top at 1.2 pins, new RTL    fac        placement    -118.3   -701.7    +17.9    -      -     -       closure
1.3 top, detours pulled back    fac        placement    -12.1    -15.0     +16.7    -      -     -       closure
1.3 top, one arm balance        fac        final        +40.5    0         +11.5    -      0     4,417   closure
1.3 top, flat clock table FAIL  fac        routed       -        -         -        -      -     -       closure
1.3 top, free crosstalk sizing  fac        final        +40.5    0         +11.7    -      0     4,607   closure
1.3 release run 5d5307f, PASS   fac_slice  sign-off     +26.1    0         +8.6     -      0     4,311   closure
1.3 release run 5d5307f, PASS   fac        sign-off     +45.1    0         +11.6    -      0     4,422   closure
1.3 clock and data bound        fac        routed       -204.8   -         -147.9   -      -     -       crosstalk
1.3 release run d6c53cf, PASS   fac_slice  sign-off     +26.1    0         +8.6     -      0     4,311   closure
1.3 release run d6c53cf, PASS   fac        sign-off     +45.1    0         +11.6    -      0     4,422   closure
1.3 data bound, d6c53cf         fac        routed       -1.9     -         +7.1     -      -     -       crosstalk
1.3 clock and data, d6c53cf     fac        routed       -223.6   -         -147.8   -      -     -       crosstalk
slice SLVT after spacing        fac_slice  detail route +10.7    0         +8.6     0      0     4,311   crosstalk
slice SLVT, slice sign-off      fac_slice  sign-off     +26.1    0         +8.6     -      0     4,311   crosstalk
slice SLVT, top sign-off        fac        sign-off     +45.1    0         +11.6    -      0     4,422   crosstalk
slice SLVT, data bound          fac        routed       +2.4     -         +7.1     -      -     -       crosstalk
slice SLVT, clock and data      fac        routed       -223.6   -         -147.8   -      -     -       crosstalk
1.4 slice, held key, 2nd select fac_slice  final        +20.2    0         +6.3     -      -     4,377   sweep_repair
1.4 slice, held key, one select fac_slice  final        +3.2     0         +6.2     -      -     4,333   sweep_repair
1.4 slice, key kept at S3       fac_slice  final        -2.2     -         +9.9     -      -     -       sweep_repair
1.4 slice, ex_valid hold free   fac_slice  final        +23.4    0         +3.5     -      -     -       sweep_repair
1.4 top, placer's slice pins    fac        final        +32.1    0         +9.8     -      -     4,541   sweep_repair
1.4 slice, pins of 1.2          fac_slice  final        +25.9    0         +5.6     -      -     -       sweep_repair
1.4 top, slice pins of 1.2      fac        global route -103.6   -3,000.4  -40.3    -      -     4,240   sweep_repair
1.4 make signoff da027b7, PASS  fac_slice  sign-off     +42.0    0         +8.8     -      0     4,383   sweep_repair
1.4 top da027b7, rebuilt FAIL   fac        sign-off     +32.1    0         +9.7     -      0     4,541   sweep_repair
1.4 flat, da027b7               fac        routed       +31.2    0         +9.6     -      -     -       sweep_repair
1.4 release make bface5a, PASS  fac_slice  sign-off     +42.0    0         +8.8     -      0     4,383   sweep_repair
1.4 release make bface5a, PASS  fac        sign-off     +32.1    0         +9.7     -      0     4,541   sweep_repair
1.4 flat, bface5a               fac        routed       +31.2    0         +9.6     -      -     -       sweep_repair
1.4 crosstalk bound, bface5a    fac        routed       -268.1   -         -167.0   -      -     -       sweep_repair
1.5 slice, GR repair few cells  fac_slice  detail route +41.2    0         -0.7     -      -     4,370   layout_1_5
1.5 slice, ties shared          fac_slice  detail route +23.1    0         +7.2     -      -     4,375   layout_1_5
1.5 slice, ties and recovery    fac_slice  detail route +23.2    0         +6.5     -      -     4,344   layout_1_5
1.5 slice, recovery off ports   fac_slice  detail route +20.8    0         +7.7     -      -     4,345   layout_1_5
1.5 top on 1.4 slice, no GR     fac        detail route +7.0     0         +7.5     -      -     4,317   layout_1_5
1.5 top, clock spacing x3       fac        detail route +15.3    0         +9.5     -      -     4,309   layout_1_5
1.5 top, hold kept in hand      fac        detail route +16.0    0         +11.4    -      -     4,358   layout_1_5
1.5 top, missed hold only       fac        detail route +16.0    0         +10.0    -      -     4,267   layout_1_5
1.5 top ECO, sizing finish      fac        ECO          +27.6    0         -4.9     -      -     4,405   layout_1_5
1.5 make signoff 71b5621, PASS  fac_slice  sign-off     +34.1    0         +10.5    -      0     4,345   layout_1_5
1.5 flat, 71b5621               fac        routed       +37.6    0         -5.4     -      -     -       layout_1_5
1.5 make signoff 5f19cd9, ECO   fac        ECO          +29.3    0         +10.1    -      -     4,258   layout_1_5
1.5 make signoff 5f19cd9, PASS  fac_slice  sign-off     +34.1    0         +10.5    -      0     4,345   layout_1_5
1.5 flat, 5f19cd9               fac        routed       +36.6    0         +10.1    -      -     -       layout_1_5
1.5 top ECO, 31b822c            fac        ECO          +39.9    0         +9.3     -      -     4,259   layout_1_5
1.5 top ECO, 1c9bf68            fac        ECO          +29.0    0         +9.6     -      -     4,260   layout_1_5
=============================== ========== ============ ======== ========= ======== ====== ===== ======= =================

``release make`` is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout, whose whole sign-offs are release runs. The bench and mutant runs are in the mutants record. Sign-off's own figures for both levels are in ``signoff.csv`` beside this file, written by ``signoff run --record``. The routed and placed pictures are made by ``make fac-route-picture``, ``make slice-route-picture``, ``make fac-picture`` and ``make slice-picture`` and reduced to 64 colours for this folder by ``make run-pictures``. Those here are of the layout of 1c9bf68 in our working build (``layout_1_5.rst``, The layout of 1c9bf68); those of release 1.4's release run stand in this folder at bface5a.
