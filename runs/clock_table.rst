.. Written by make clock-table-record from the tables of make clock-table on the routed design.

.. csv-table:: Clock arrival by instance at SS, in ps from the clock pin of fac
   :header: group, sinks, budget, mean, min, max, spread, offset
   :widths: 22, 10, 10, 10, 10, 10, 10, 10

   top flops, 6769, 522.0, 524.0, 503.8, 535.6, 31.8, +2.0
   u_slice0 flops, 5957, 530.0, 527.6, 502.1, 536.5, 34.3, -2.4
   u_slice0 memories, 20, 510.0, 508.7, 503.7, 510.9, 7.3, -1.3
   u_slice0 pin, 1, 300.0, 306.7, 306.7, 306.7, 0.0, +6.7
   u_slice1 flops, 5957, 530.0, 527.4, 502.0, 536.3, 34.3, -2.6
   u_slice1 memories, 20, 510.0, 508.5, 503.5, 510.8, 7.3, -1.5
   u_slice1 pin, 1, 300.0, 306.6, 306.6, 306.6, 0.0, +6.6
   u_slice2 flops, 5957, 530.0, 524.8, 499.3, 533.7, 34.3, -5.2
   u_slice2 memories, 20, 510.0, 505.9, 500.9, 508.2, 7.3, -4.1
   u_slice2 pin, 1, 300.0, 304.0, 304.0, 304.0, 0.0, +4.0
   u_slice3 flops, 5957, 530.0, 523.9, 498.5, 532.8, 34.3, -6.1
   u_slice3 memories, 20, 510.0, 505.0, 500.0, 507.3, 7.3, -5.0
   u_slice3 pin, 1, 300.0, 303.2, 303.2, 303.2, 0.0, +3.2
   u_slice4 flops, 5957, 530.0, 528.5, 503.1, 537.4, 34.3, -1.5
   u_slice4 memories, 20, 510.0, 509.6, 504.6, 511.9, 7.3, -0.4
   u_slice4 pin, 1, 300.0, 307.7, 307.7, 307.7, 0.0, +7.7
   u_slice5 flops, 5957, 530.0, 525.8, 500.3, 534.7, 34.3, -4.2
   u_slice5 memories, 20, 510.0, 506.9, 501.9, 509.1, 7.3, -3.1
   u_slice5 pin, 1, 300.0, 305.0, 305.0, 305.0, 0.0, +5.0
   u_slice6 flops, 5957, 530.0, 518.7, 493.3, 527.6, 34.3, -11.3
   u_slice6 memories, 20, 510.0, 499.8, 494.8, 502.1, 7.3, -10.2
   u_slice6 pin, 1, 300.0, 298.0, 298.0, 298.0, 0.0, -2.0
   u_slice7 flops, 5957, 530.0, 515.3, 489.9, 524.2, 34.3, -14.7
   u_slice7 memories, 20, 510.0, 496.4, 491.4, 498.7, 7.3, -13.6
   u_slice7 pin, 1, 300.0, 294.7, 294.7, 294.7, 0.0, -5.3

Whole block at SS, with the verdicts of the check::

   all sinks: 54585, largest late arrival 574.9 ps, spread 47.6 ps
   PASS insertion: 574.9 ps (at most 600)
   PASS skew: 47.6 ps over all sinks (at most 100)
   PASS budget: every instance within 25.0 ps of its budget

.. csv-table:: Clock arrival by instance at FF, in ps from the clock pin of fac (not judged)
   :header: group, sinks, mean, min, max, spread
   :widths: 30, 14, 14, 14, 14, 14

   top flops, 6769, 337.0, 322.5, 347.0, 24.5
   u_slice0 flops, 5957, 349.8, 335.5, 356.3, 20.8
   u_slice0 memories, 20, 337.6, 333.8, 340.9, 7.1
   u_slice0 pin, 1, 213.1, 213.1, 213.1, 0.0
   u_slice1 flops, 5957, 349.7, 335.4, 356.2, 20.8
   u_slice1 memories, 20, 337.4, 333.7, 340.8, 7.1
   u_slice1 pin, 1, 213.0, 213.0, 213.0, 0.0
   u_slice2 flops, 5957, 348.1, 333.8, 354.6, 20.8
   u_slice2 memories, 20, 335.8, 332.1, 339.2, 7.1
   u_slice2 pin, 1, 211.4, 211.4, 211.4, 0.0
   u_slice3 flops, 5957, 347.3, 333.0, 353.8, 20.8
   u_slice3 memories, 20, 335.0, 331.2, 338.4, 7.1
   u_slice3 pin, 1, 210.6, 210.6, 210.6, 0.0
   u_slice4 flops, 5957, 350.0, 335.7, 356.5, 20.8
   u_slice4 memories, 20, 337.7, 333.9, 341.0, 7.1
   u_slice4 pin, 1, 213.2, 213.2, 213.2, 0.0
   u_slice5 flops, 5957, 347.4, 333.1, 353.9, 20.8
   u_slice5 memories, 20, 335.1, 331.4, 338.5, 7.1
   u_slice5 pin, 1, 210.7, 210.7, 210.7, 0.0
   u_slice6 flops, 5957, 341.9, 327.7, 348.4, 20.8
   u_slice6 memories, 20, 329.7, 325.9, 333.0, 7.1
   u_slice6 pin, 1, 205.2, 205.2, 205.2, 0.0
   u_slice7 flops, 5957, 338.6, 324.3, 345.1, 20.8
   u_slice7 memories, 20, 326.4, 322.6, 329.7, 7.1
   u_slice7 pin, 1, 202.0, 202.0, 202.0, 0.0

Whole block at FF::

   all sinks: 54585, largest late arrival 379.5 ps, spread 34.0 ps
