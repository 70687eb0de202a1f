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

Runs r4 to r6 (657955f and its parents) took up the misses of r3:

* r4 moved the top's chain ports and diverged again, this time in routability-driven global placement, which
  had inflated the top's 2,202 um2 of cells by 106% inside the channel regions::

     [INFO GPL-1012] Total routability artificial inflation: 2341.08 (+106.31%)
     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length

  The top now places without routability inflation (``GPL_ROUTABILITY_DRIVEN = 0``); its channels are checked
  by global routing instead.
* r5 placed in 7 minutes. The dealer's credit path had left the worst list after the credits became two flags
  a slice; what remained were the slices' scan outputs, which the planned views gave the slice's whole 40%
  budget (424 ps) before a long wire to the south edge::

     u_slice6/scan_out[0] (mud_slice)      423.7   423.7
     output319/Y (BUFx2_ASAP7_75t_L)       185.0   608.7
     scan_out[12] (out)                              611.6   -132.6 slack (VIOLATED)

  Each slice chain ends on a flop beside its ``scan_out`` pin, so the slice now keeps 20% of the period at its
  scan ports and gives the top 80% (slice SDC, ``signoff/mud_slice.toml`` and the planned views).
* r6 met the scan ports and left the deskew: a 15-level path from a feed FIFO's read select through the head
  multiplexer into the pop decision and back into the FIFO's counters (-83.5 ps). The head's strobe bit is now
  registered (commit d4ba56a).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Violators
     - Worst path
   * - r3
     - -150.3
     - -4.32
     - 91
     - ``scan_in[16]``, dealer credits, slice ``scan_out``
   * - r5
     - -132.6
     - -4.01
     - 80
     - slice ``scan_out`` under planned 40% budgets
   * - r6
     - -83.5
     - -2.10
     - 65
     - deskew head strobe into the pop decision

The channel study was repeated on r5's placement (``scripts/channel_usage.tcl``): global routing with no
overflow on any layer, and at the middle of each column M4 at 37%, 65%, 58% and 33% of the channel's tracks less
the router's quarter, M6 at 27% at most and M2 at 55% at most, under the plan's 85%.

r7 (2441524) placed the top in the frozen outline (722.412 x 369.09 um) against the planned views with the
30% scan budget's predecessor of 20%, and met the placement goal with room: worst setup slack +55.8 ps on the
dealer's credit flags, no setup violator, hold -4.9 ps before any repair. The channel study on r7's placement
gave no overflow on any layer, with M4 at 38%, 67%, 58% and 24% at the middle of columns 0 to 3, M6 at 26% at
most and M2 at 59% at most.
