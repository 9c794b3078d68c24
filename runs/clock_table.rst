.. Written by make clock-table-record from the tables of make clock-table on the routed design.

.. csv-table:: Clock arrival by instance at SS, in ps from the clock pin of fac
   :header: group, sinks, budget, mean, min, max, spread, offset
   :widths: 22, 10, 10, 10, 10, 10, 10, 10

   top flops, 6769, 522.0, 532.1, 511.3, 557.5, 46.2, +10.1
   u_slice0 flops, 5957, 530.0, 522.5, 497.1, 531.4, 34.3, -7.5
   u_slice0 memories, 20, 510.0, 503.6, 498.6, 505.9, 7.3, -6.4
   u_slice0 pin, 1, 300.0, 301.8, 301.8, 301.8, 0.0, +1.8
   u_slice1 flops, 5957, 530.0, 521.4, 496.0, 530.3, 34.3, -8.6
   u_slice1 memories, 20, 510.0, 502.5, 497.5, 504.8, 7.3, -7.5
   u_slice1 pin, 1, 300.0, 300.7, 300.7, 300.7, 0.0, +0.7
   u_slice2 flops, 5957, 530.0, 526.8, 501.3, 535.7, 34.3, -3.2
   u_slice2 memories, 20, 510.0, 507.9, 502.9, 510.1, 7.3, -2.1
   u_slice2 pin, 1, 300.0, 305.8, 305.8, 305.8, 0.0, +5.8
   u_slice3 flops, 5957, 530.0, 521.8, 496.4, 530.7, 34.3, -8.2
   u_slice3 memories, 20, 510.0, 502.9, 497.9, 505.2, 7.3, -7.1
   u_slice3 pin, 1, 300.0, 301.0, 301.0, 301.0, 0.0, +1.0
   u_slice4 flops, 5957, 530.0, 519.0, 493.5, 527.9, 34.3, -11.0
   u_slice4 memories, 20, 510.0, 500.1, 495.1, 502.4, 7.3, -9.9
   u_slice4 pin, 1, 300.0, 298.2, 298.2, 298.2, 0.0, -1.8
   u_slice5 flops, 5957, 530.0, 516.7, 491.3, 525.6, 34.3, -13.3
   u_slice5 memories, 20, 510.0, 497.8, 492.8, 500.1, 7.3, -12.2
   u_slice5 pin, 1, 300.0, 296.0, 296.0, 296.0, 0.0, -4.0
   u_slice6 flops, 5957, 530.0, 516.7, 491.3, 525.6, 34.3, -13.3
   u_slice6 memories, 20, 510.0, 497.8, 492.8, 500.1, 7.3, -12.2
   u_slice6 pin, 1, 300.0, 295.9, 295.9, 295.9, 0.0, -4.1
   u_slice7 flops, 5957, 530.0, 517.6, 492.1, 526.5, 34.3, -12.4
   u_slice7 memories, 20, 510.0, 498.7, 493.7, 500.9, 7.3, -11.3
   u_slice7 pin, 1, 300.0, 296.7, 296.7, 296.7, 0.0, -3.3

Whole block at SS, with the verdicts of the check::

   all sinks: 54585, largest late arrival 595.9 ps, spread 66.3 ps
   PASS insertion: 595.9 ps (at most 600)
   PASS skew: 66.3 ps over all sinks (at most 100)
   PASS budget: every instance within 25.0 ps of its budget

.. csv-table:: Clock arrival by instance at FF, in ps from the clock pin of fac (not judged)
   :header: group, sinks, mean, min, max, spread
   :widths: 30, 14, 14, 14, 14, 14

   top flops, 6769, 332.0, 310.4, 358.4, 48.0
   u_slice0 flops, 5957, 348.9, 334.6, 355.4, 20.8
   u_slice0 memories, 20, 336.6, 332.8, 339.9, 7.1
   u_slice0 pin, 1, 212.2, 212.2, 212.2, 0.0
   u_slice1 flops, 5957, 347.9, 333.6, 354.4, 20.8
   u_slice1 memories, 20, 335.6, 331.9, 339.0, 7.1
   u_slice1 pin, 1, 211.2, 211.2, 211.2, 0.0
   u_slice2 flops, 5957, 351.8, 337.5, 358.3, 20.8
   u_slice2 memories, 20, 339.5, 335.8, 342.9, 7.1
   u_slice2 pin, 1, 215.0, 215.0, 215.0, 0.0
   u_slice3 flops, 5957, 347.2, 333.0, 353.7, 20.8
   u_slice3 memories, 20, 335.0, 331.2, 338.3, 7.1
   u_slice3 pin, 1, 210.5, 210.5, 210.5, 0.0
   u_slice4 flops, 5957, 349.9, 335.6, 356.4, 20.8
   u_slice4 memories, 20, 337.6, 333.9, 341.0, 7.1
   u_slice4 pin, 1, 213.2, 213.2, 213.2, 0.0
   u_slice5 flops, 5957, 347.8, 333.5, 354.3, 20.8
   u_slice5 memories, 20, 335.5, 331.8, 338.9, 7.1
   u_slice5 pin, 1, 211.1, 211.1, 211.1, 0.0
   u_slice6 flops, 5957, 347.1, 332.8, 353.6, 20.8
   u_slice6 memories, 20, 334.9, 331.1, 338.2, 7.1
   u_slice6 pin, 1, 210.4, 210.4, 210.4, 0.0
   u_slice7 flops, 5957, 347.9, 333.6, 354.4, 20.8
   u_slice7 memories, 20, 335.6, 331.9, 339.0, 7.1
   u_slice7 pin, 1, 211.2, 211.2, 211.2, 0.0

Whole block at FF::

   all sinks: 54585, largest late arrival 381.3 ps, spread 48.0 ps
