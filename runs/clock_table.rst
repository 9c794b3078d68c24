.. Written by make clock-table-record from the tables of make clock-table on the routed design.

.. csv-table:: Clock arrival by instance at SS, in ps from the clock pin of fac
   :header: group, sinks, budget, mean, min, max, spread, offset
   :widths: 22, 10, 10, 10, 10, 10, 10, 10

   top flops, 6769, 522.0, 524.3, 496.2, 547.3, 51.1, +2.3
   u_slice0 flops, 5958, 530.0, 522.4, 493.1, 540.6, 47.5, -7.6
   u_slice0 memories, 20, 510.0, 500.9, 496.1, 506.4, 10.3, -9.1
   u_slice0 pin, 1, 300.0, 290.5, 290.5, 290.5, 0.0, -9.5
   u_slice1 flops, 5958, 530.0, 523.5, 494.1, 541.7, 47.5, -6.5
   u_slice1 memories, 20, 510.0, 501.9, 497.1, 507.5, 10.3, -8.1
   u_slice1 pin, 1, 300.0, 291.6, 291.6, 291.6, 0.0, -8.4
   u_slice2 flops, 5958, 530.0, 533.7, 504.4, 551.9, 47.5, +3.7
   u_slice2 memories, 20, 510.0, 512.2, 507.4, 517.7, 10.3, +2.2
   u_slice2 pin, 1, 300.0, 301.7, 301.7, 301.7, 0.0, +1.7
   u_slice3 flops, 5958, 530.0, 535.2, 505.9, 553.4, 47.5, +5.2
   u_slice3 memories, 20, 510.0, 513.7, 508.9, 519.2, 10.3, +3.7
   u_slice3 pin, 1, 300.0, 303.2, 303.2, 303.2, 0.0, +3.2
   u_slice4 flops, 5958, 530.0, 538.4, 509.1, 556.6, 47.5, +8.4
   u_slice4 memories, 20, 510.0, 516.9, 512.1, 522.4, 10.3, +6.9
   u_slice4 pin, 1, 300.0, 306.5, 306.5, 306.5, 0.0, +6.5
   u_slice5 flops, 5958, 530.0, 539.0, 509.6, 557.2, 47.5, +9.0
   u_slice5 memories, 20, 510.0, 517.4, 512.6, 523.0, 10.3, +7.4
   u_slice5 pin, 1, 300.0, 307.1, 307.1, 307.1, 0.0, +7.1
   u_slice6 flops, 5958, 530.0, 522.9, 493.6, 541.1, 47.5, -7.1
   u_slice6 memories, 20, 510.0, 501.4, 496.6, 506.9, 10.3, -8.6
   u_slice6 pin, 1, 300.0, 291.1, 291.1, 291.1, 0.0, -8.9
   u_slice7 flops, 5958, 530.0, 523.1, 493.8, 541.3, 47.5, -6.9
   u_slice7 memories, 20, 510.0, 501.6, 496.8, 507.1, 10.3, -8.4
   u_slice7 pin, 1, 300.0, 291.3, 291.3, 291.3, 0.0, -8.7

Whole block at SS, with the verdicts of the check::

   all sinks: 54593, largest late arrival 595.6 ps, spread 64.1 ps
   PASS insertion: 595.6 ps (at most 600)
   PASS skew: 64.1 ps over all sinks (at most 100)
   PASS budget: every instance within 25.0 ps of its budget

.. csv-table:: Clock arrival by instance at FF, in ps from the clock pin of fac (not judged)
   :header: group, sinks, mean, min, max, spread
   :widths: 30, 14, 14, 14, 14, 14

   top flops, 6769, 348.9, 322.9, 367.4, 44.5
   u_slice0 flops, 5958, 358.3, 340.3, 373.6, 33.3
   u_slice0 memories, 20, 347.4, 341.7, 355.2, 13.5
   u_slice0 pin, 1, 208.9, 208.9, 208.9, 0.0
   u_slice1 flops, 5958, 359.3, 341.3, 374.6, 33.3
   u_slice1 memories, 20, 348.4, 342.7, 356.1, 13.5
   u_slice1 pin, 1, 209.8, 209.8, 209.8, 0.0
   u_slice2 flops, 5958, 367.4, 349.5, 382.8, 33.3
   u_slice2 memories, 20, 356.5, 350.8, 364.3, 13.5
   u_slice2 pin, 1, 217.9, 217.9, 217.9, 0.0
   u_slice3 flops, 5958, 368.8, 350.8, 384.1, 33.3
   u_slice3 memories, 20, 357.9, 352.2, 365.7, 13.5
   u_slice3 pin, 1, 219.3, 219.3, 219.3, 0.0
   u_slice4 flops, 5958, 359.5, 341.5, 374.9, 33.3
   u_slice4 memories, 20, 348.6, 342.9, 356.4, 13.5
   u_slice4 pin, 1, 210.1, 210.1, 210.1, 0.0
   u_slice5 flops, 5958, 359.9, 342.0, 375.3, 33.3
   u_slice5 memories, 20, 349.0, 343.3, 356.8, 13.5
   u_slice5 pin, 1, 210.5, 210.5, 210.5, 0.0
   u_slice6 flops, 5958, 345.9, 327.9, 361.2, 33.3
   u_slice6 memories, 20, 335.0, 329.3, 342.7, 13.5
   u_slice6 pin, 1, 196.5, 196.5, 196.5, 0.0
   u_slice7 flops, 5958, 346.1, 328.1, 361.5, 33.3
   u_slice7 memories, 20, 335.2, 329.5, 343.0, 13.5
   u_slice7 pin, 1, 196.7, 196.7, 196.7, 0.0

Whole block at FF::

   all sinks: 54593, largest late arrival 409.0 ps, spread 61.2 ps
