Detector slice ports
--------------------

``mud_slice`` has one parameter, ``NUM_CMAC`` (3), which the top never overrides. Every port is
synchronous to the rising edge of ``core_clk``. Every input except ``out_ready`` goes straight into a
register, and every output comes straight from one. ``out_ready`` drives the output register's enable
and the output FIFO's read directly. The slice's constraints give the world outside the slice 60% of
the period on each port, so the slice keeps 40% (364 ps) for the path from a port to its first
register and from its last register to a port.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``test_mode``
     - in
     - 1
     - scan test mode; the slice has no reset synchronizer and does not use it
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; opens every clock gate
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs, chain 0 and chain 1
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs; 0 in the RTL, the chains are inserted by the flow
   * - ``in_valid``
     - in
     - 1
     - a vector for this slice; qualifies ``in_start``, ``in_desc`` and ``in_data``
   * - ``in_start``
     - in
     - 1
     - with ``in_valid``: index 0 of a slot
   * - ``in_abort``
     - in
     - 1
     - discard the reception in progress; acts without ``in_valid``
   * - ``in_desc``
     - in
     - 2
     - descriptor bits [2i+1:2i] with index i, for i = 0 to 12
   * - ``in_data``
     - in
     - 96
     - vector, beam b at [24b+23:24b], I in the upper 12 bits of each beam
   * - ``slot_credit``
     - out
     - 1
     - one buffer credit per cycle high; never high in two adjacent cycles
   * - ``out_valid``
     - out
     - 1
     - a beat is on ``out_data`` and ``out_tag``
   * - ``out_ready``
     - in
     - 1
     - the beat is taken in a cycle with ``out_valid`` high
   * - ``out_data``
     - out
     - 96
     - user u at [24u+23:24u], LLR i of that user at [24u+6i+5:24u+6i]
   * - ``out_tag``
     - out
     - 16
     - slot sequence number [15:4], active-user mask [3:0]

Rules at the ports
~~~~~~~~~~~~~~~~~~

A testbench that drives the slot bus must keep these rules, which the dealer keeps at the top level.

- A slot is 512 vectors with ``in_valid`` high, the first with ``in_start`` high. Gaps with
  ``in_valid`` low may fall anywhere in it.
- Start a slot only against a credit. The slice has two after reset and returns one per freed
  buffer. A slot that finds no free buffer is ignored as a whole.
- Hold ``in_abort`` high for one cycle to discard a reception in progress. It may come with or
  without ``in_valid`` and together with the ``in_start`` of the next slot, in which case the abort
  acts first.
- ``in_start`` with ``in_valid`` during a reception acts as an abort followed by a start.

What you can check at the output:

- One beat per data vector of every complete slot, 480 per slot in the base revision, in index
  order within a slot, and slots in the order in which they completed.
- No beat for an aborted slot, and nothing lost or repeated for any pattern of ``out_ready``.
- ``out_valid``, ``out_data`` and ``out_tag`` hold while ``out_valid`` is high and ``out_ready`` low.
- ``out_valid`` and ``slot_credit`` are low while ``rst_n`` is low, from the first edge of the reset.
- Two credits after reset, in the third and fifth cycles with ``rst_n`` high.
- One credit per aborted reception and one per processed slot. The credit of a processed slot goes
  out before its last beat can leave the slice, unless it is held. A credit is held while a reception
  is in progress and while a complete slot waits for its QR sequence, and it follows as soon as the
  hold ends. When the slice is idle, a slot's QR sequence starts two cycles after its index 511
  was at the port, so that hold lasts only a few cycles.
- After all traffic has drained, the dealer holds exactly two credits again.
- ``slot_cycles`` = t_out - t_in - 1 at most 4,096, where t_in is the cycle of the slot's index 511
  at the port and t_out the cycle in which its last beat is transferred.
