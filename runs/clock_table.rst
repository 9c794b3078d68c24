.. Written by make clock-table-record from the tables of make clock-table on the routed design.

.. csv-table:: Clock arrival by instance at SS, in ps from the clock pin of fac
   :header: group, sinks, budget, mean, min, max, spread, offset
   :widths: 22, 10, 10, 10, 10, 10, 10, 10

   top flops, 6769, 522.0, 525.9, 494.3, 550.3, 56.0, +3.9
   u_slice0 flops, 5957, 530.0, 511.6, 486.4, 522.7, 36.3, -18.4
   u_slice0 memories, 20, 510.0, 493.9, 491.5, 495.8, 4.4, -16.1
   u_slice0 pin, 1, 300.0, 291.7, 291.7, 291.7, 0.0, -8.3
   u_slice1 flops, 5957, 530.0, 511.1, 485.9, 522.2, 36.3, -18.9
   u_slice1 memories, 20, 510.0, 493.4, 491.0, 495.3, 4.4, -16.6
   u_slice1 pin, 1, 300.0, 291.2, 291.2, 291.2, 0.0, -8.8
   u_slice2 flops, 5957, 530.0, 509.6, 484.4, 520.7, 36.3, -20.4
   u_slice2 memories, 20, 510.0, 491.8, 489.4, 493.8, 4.4, -18.2
   u_slice2 pin, 1, 300.0, 289.6, 289.6, 289.6, 0.0, -10.4
   u_slice3 flops, 5957, 530.0, 511.1, 485.9, 522.3, 36.3, -18.9
   u_slice3 memories, 20, 510.0, 493.4, 491.0, 495.3, 4.4, -16.6
   u_slice3 pin, 1, 300.0, 291.1, 291.1, 291.1, 0.0, -8.9
   u_slice4 flops, 5957, 530.0, 530.2, 505.0, 541.3, 36.3, +0.2
   u_slice4 memories, 20, 510.0, 512.5, 510.1, 514.4, 4.4, +2.5
   u_slice4 pin, 1, 300.0, 310.1, 310.1, 310.1, 0.0, +10.1
   u_slice5 flops, 5957, 530.0, 530.2, 505.0, 541.3, 36.3, +0.2
   u_slice5 memories, 20, 510.0, 512.5, 510.1, 514.4, 4.4, +2.5
   u_slice5 pin, 1, 300.0, 310.1, 310.1, 310.1, 0.0, +10.1
   u_slice6 flops, 5957, 530.0, 512.1, 486.9, 523.2, 36.3, -17.9
   u_slice6 memories, 20, 510.0, 494.4, 491.9, 496.3, 4.4, -15.6
   u_slice6 pin, 1, 300.0, 292.1, 292.1, 292.1, 0.0, -7.9
   u_slice7 flops, 5957, 530.0, 508.9, 483.7, 520.0, 36.3, -21.1
   u_slice7 memories, 20, 510.0, 491.2, 488.8, 493.1, 4.4, -18.8
   u_slice7 pin, 1, 300.0, 289.0, 289.0, 289.0, 0.0, -11.0

Whole block at SS, with the verdicts of the check::

   all sinks: 54585, largest late arrival 588.9 ps, spread 66.6 ps
   PASS insertion: 588.9 ps (at most 600)
   PASS skew: 66.6 ps over all sinks (at most 100)
   PASS budget: every instance within 25.0 ps of its budget

.. csv-table:: Clock arrival by instance at FF, in ps from the clock pin of fac (not judged)
   :header: group, sinks, mean, min, max, spread
   :widths: 30, 14, 14, 14, 14, 14

   top flops, 6769, 333.1, 301.3, 352.6, 51.3
   u_slice0 flops, 5957, 346.8, 333.5, 354.7, 21.1
   u_slice0 memories, 20, 334.9, 331.4, 337.0, 5.6
   u_slice0 pin, 1, 210.6, 210.6, 210.6, 0.0
   u_slice1 flops, 5957, 346.3, 333.1, 354.2, 21.1
   u_slice1 memories, 20, 334.4, 330.9, 336.6, 5.6
   u_slice1 pin, 1, 210.2, 210.2, 210.2, 0.0
   u_slice2 flops, 5957, 344.1, 330.9, 352.0, 21.1
   u_slice2 memories, 20, 332.2, 328.7, 334.4, 5.6
   u_slice2 pin, 1, 207.9, 207.9, 207.9, 0.0
   u_slice3 flops, 5957, 345.6, 332.3, 353.5, 21.1
   u_slice3 memories, 20, 333.7, 330.2, 335.8, 5.6
   u_slice3 pin, 1, 209.3, 209.3, 209.3, 0.0
   u_slice4 flops, 5957, 362.4, 349.1, 370.3, 21.1
   u_slice4 memories, 20, 350.5, 347.0, 352.6, 5.6
   u_slice4 pin, 1, 226.1, 226.1, 226.1, 0.0
   u_slice5 flops, 5957, 362.3, 349.1, 370.2, 21.1
   u_slice5 memories, 20, 350.4, 346.9, 352.6, 5.6
   u_slice5 pin, 1, 226.0, 226.0, 226.0, 0.0
   u_slice6 flops, 5957, 347.1, 333.8, 354.9, 21.1
   u_slice6 memories, 20, 335.1, 331.7, 337.3, 5.6
   u_slice6 pin, 1, 210.8, 210.8, 210.8, 0.0
   u_slice7 flops, 5957, 344.1, 330.8, 352.0, 21.1
   u_slice7 memories, 20, 332.2, 328.7, 334.3, 5.6
   u_slice7 pin, 1, 207.9, 207.9, 207.9, 0.0

Whole block at FF::

   all sinks: 54585, largest late arrival 393.8 ps, spread 69.0 ps
