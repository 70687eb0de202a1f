Top placement, base revision
----------------------------

The top was placed against the planned slice views (``make planned``) in the grown outline of
758.6 x 388.0 um. Timing-driven global placement diverged twice, with the stock phi settings and with
``-max_phi_coef 1.03``::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum

Most of the die is empty and the top's cells sit in the strips and in the channel regions, where the
timing-driven step inflated cells. With ``GPL_TIMING_DRIVEN = 0`` for the top (the regions already place
the channel logic) global placement converged in 265 s. In the flow's own setting, with ``scan_en`` free,
the worst paths ran from ``scan_en`` to every SE pin (-1,066 ps); those paths are held at 0 in functional
mode, which is what ``make timing`` reports.

In functional mode r3 misses the placement goal by 105 ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
   * - ``scan_in[16]`` to the first flop of chain 16 in the dealer
     - -150.3 ps
     - a 400 ps functional-mode input budget on a scan port, and a long wire from the south edge to the
       west strip
   * - ``u_dealer/credit[5][0]`` to ``u_dealer/credit[2][1]``
     - -137.2 ps
     - ten levels of credit and pointer logic driven by weak cells (slews up to 317 ps) that timing
       repair has not touched before the clock tree
   * - ``scan_out[16]``, ``scan_out[9]``
     - -132.1 ps
     - scan outputs under a 400 ps functional-mode output budget

Still open: the scan ports need either a register stage on each chain port at the top or a functional-mode
exception with its proof, and the dealer's credit logic needs another pipeline stage or repair after the
clock tree. The earlier channel study on the plan's outline (global route, 0 overflow, M4 at 69 to 71% and
M6 at 42 to 43% beside columns 1 and 2) has not been repeated in the new outline.
