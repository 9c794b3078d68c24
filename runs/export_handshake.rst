Export handshake budget of the slice
====================================

The merge leaf at the top forms ``ex_ready`` from its own count and both slices' ``ex_valid``, with no register between. The path from one slice's queue register through the leaf and back into the queue registers of both slices therefore crosses two partition boundaries in one cycle. With the plan's rule of 40% of the period outside the slice on each port, each slice could spend 500 ps on its end, and the sum does not fit the period.

The first fix gave both ports 75% (625 ps) outside the slice. The slice then missed on the pop decision behind ``ex_ready``:

.. code-block:: text

   Startpoint: ex_ready (input port clocked by clk)
   Endpoint: u_export.read_pointer[0]$_SDFFE_PP0P_
                         625.0  625.0 ^ input external delay
   ...                          804.6   data arrival time
                                808.0   clock uncertainty
   setup_wns_ps -24.9

The two ends do different work. ``ex_valid`` comes straight from a register, and ``ex_ready`` feeds a decision four gates deep. We split the budget by that: ``ex_valid`` has an output delay of 700 ps (133 ps inside the slice) and ``ex_ready`` an input delay of 500 ps (333 ps inside). The top keeps 367 ps for the two wires and the leaf's choice.

============================ =============== =============== ==================================
split (outside the slice)    ex_valid        ex_ready        worst slack at placement
============================ =============== =============== ==================================
40% / 40% (plan's rule)      333 ps          333 ps          +32.4 ps, but the loop does not fit
75% / 75%                    625 ps          625 ps          -24.9 ps on the pop decision
84% / 60%                    700 ps          500 ps          -9.0 ps on ``ex_valid`` at placement
============================ =============== =============== ==================================

The placed figures are from ``make slice-place`` with an ideal clock. The last row is at PENDING_DEPTH 12. After the clock tree and repair the ``ex_valid`` output has +50.3 ps at SS in the slice's sign-off. The top's side of the loop is judged only in the top's own timing and in flat timing.
