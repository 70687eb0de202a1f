Slice placement, final revision
-------------------------------

The final revision (the base RTL with ``eco/0001-midamble.patch``) was placed in the frozen slice outline for the
first time (``make place LEVEL=mud_slice REV=final NUM_CORES=4``, inputs of 0bc8425, 09:21 to 09:51 beside the
top's detailed route). Synthesis gave 14,721.9 um2 with the SRAMs, against 14,732.7 um2 at b630c25, and detailed
placement holds 81,987 instances with taps and SRAMs. ``make check-layout LEVEL=mud_slice REV=final STAGE=place``
on ``3_place.odb``:

.. code-block:: text

   check_layout: pass utilization: 54.9% of 28162 um2 for final in 3_place.odb (at most 56%)
   check_layout: pass scan chains: chain 0 4930 of core_clk, chain 1 4929 of core_clk
   check_layout: pass clock gates: 50 ICG cells, test enable on scan_en
   check_layout: all targets met

The plan had estimated 55.5% from the synthesis and the base's growth to placement. The revision has no clock
tree, routing or sign-off yet.
