.. Written by make clock-table-record from the tables of make clock-table on the routed design.

.. csv-table:: Clock arrival by instance at SS, in ps from the clock pin of fac
   :header: group, sinks, budget, mean, min, max, spread, offset
   :widths: 22, 10, 10, 10, 10, 10, 10, 10

   top flops, 6769, 522.0, 529.0, 489.4, 553.0, 63.5, +7.0
   u_slice0 flops, 5957, 530.0, 528.4, 501.7, 537.0, 35.3, -1.6
   u_slice0 memories, 20, 510.0, 509.7, 507.1, 512.4, 5.3, -0.3
   u_slice0 pin, 1, 300.0, 306.6, 306.6, 306.6, 0.0, +6.6
   u_slice1 flops, 5957, 530.0, 527.8, 501.2, 536.5, 35.3, -2.2
   u_slice1 memories, 20, 510.0, 509.2, 506.6, 511.9, 5.3, -0.8
   u_slice1 pin, 1, 300.0, 306.0, 306.0, 306.0, 0.0, +6.0
   u_slice2 flops, 5957, 530.0, 523.9, 497.3, 532.6, 35.3, -6.1
   u_slice2 memories, 20, 510.0, 505.3, 502.7, 508.0, 5.3, -4.7
   u_slice2 pin, 1, 300.0, 302.0, 302.0, 302.0, 0.0, +2.0
   u_slice3 flops, 5957, 530.0, 520.5, 493.9, 529.1, 35.3, -9.5
   u_slice3 memories, 20, 510.0, 501.8, 499.3, 504.6, 5.3, -8.2
   u_slice3 pin, 1, 300.0, 298.7, 298.7, 298.7, 0.0, -1.3
   u_slice4 flops, 5957, 530.0, 527.4, 500.8, 536.1, 35.3, -2.6
   u_slice4 memories, 20, 510.0, 508.8, 506.2, 511.5, 5.3, -1.2
   u_slice4 pin, 1, 300.0, 305.6, 305.6, 305.6, 0.0, +5.6
   u_slice5 flops, 5957, 530.0, 527.3, 500.7, 535.9, 35.3, -2.7
   u_slice5 memories, 20, 510.0, 508.6, 506.1, 511.4, 5.3, -1.4
   u_slice5 pin, 1, 300.0, 305.4, 305.4, 305.4, 0.0, +5.4
   u_slice6 flops, 5957, 530.0, 515.2, 488.6, 523.9, 35.3, -14.8
   u_slice6 memories, 20, 510.0, 496.6, 494.0, 499.3, 5.3, -13.4
   u_slice6 pin, 1, 300.0, 293.4, 293.4, 293.4, 0.0, -6.6
   u_slice7 flops, 5957, 530.0, 515.6, 488.9, 524.2, 35.3, -14.4
   u_slice7 memories, 20, 510.0, 496.9, 494.3, 499.6, 5.3, -13.1
   u_slice7 pin, 1, 300.0, 293.7, 293.7, 293.7, 0.0, -6.3

Whole block at SS, with the verdicts of the check::

   all sinks: 54585, largest late arrival 592.5 ps, spread 64.3 ps
   PASS insertion: 592.5 ps (at most 600)
   PASS skew: 64.3 ps over all sinks (at most 100)
   PASS budget: every instance within 25.0 ps of its budget

.. csv-table:: Clock arrival by instance at FF, in ps from the clock pin of fac (not judged)
   :header: group, sinks, mean, min, max, spread
   :widths: 30, 14, 14, 14, 14, 14

   top flops, 6769, 339.5, 306.8, 363.3, 56.6
   u_slice0 flops, 5957, 363.2, 348.0, 370.2, 22.2
   u_slice0 memories, 20, 350.9, 347.6, 352.9, 5.3
   u_slice0 pin, 1, 225.8, 225.8, 225.8, 0.0
   u_slice1 flops, 5957, 362.7, 347.5, 369.7, 22.2
   u_slice1 memories, 20, 350.3, 347.1, 352.4, 5.3
   u_slice1 pin, 1, 225.3, 225.3, 225.3, 0.0
   u_slice2 flops, 5957, 359.2, 344.0, 366.2, 22.2
   u_slice2 memories, 20, 346.9, 343.6, 348.9, 5.3
   u_slice2 pin, 1, 221.7, 221.7, 221.7, 0.0
   u_slice3 flops, 5957, 356.0, 340.8, 363.0, 22.2
   u_slice3 memories, 20, 343.6, 340.4, 345.7, 5.3
   u_slice3 pin, 1, 218.6, 218.6, 218.6, 0.0
   u_slice4 flops, 5957, 361.2, 346.0, 368.2, 22.2
   u_slice4 memories, 20, 348.9, 345.6, 350.9, 5.3
   u_slice4 pin, 1, 223.8, 223.8, 223.8, 0.0
   u_slice5 flops, 5957, 361.1, 345.9, 368.1, 22.2
   u_slice5 memories, 20, 348.7, 345.5, 350.7, 5.3
   u_slice5 pin, 1, 223.7, 223.7, 223.7, 0.0
   u_slice6 flops, 5957, 350.5, 335.3, 357.6, 22.2
   u_slice6 memories, 20, 338.2, 335.0, 340.2, 5.3
   u_slice6 pin, 1, 213.1, 213.1, 213.1, 0.0
   u_slice7 flops, 5957, 350.8, 335.6, 357.9, 22.2
   u_slice7 memories, 20, 338.5, 335.2, 340.5, 5.3
   u_slice7 pin, 1, 213.4, 213.4, 213.4, 0.0

Whole block at FF::

   all sinks: 54585, largest late arrival 393.7 ps, spread 63.5 ps
