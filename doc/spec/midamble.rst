Midamble phase tracking
-----------------------

In the ``final`` revision a slot whose descriptor carries burst format 1 (``SLOT_CFG.burst``) has a
16-vector pilot midamble at vectors 264 to 279. The slice detects vectors 32 to 263 with the set-up that
the QR sequencer computed from the preamble. It filters the midamble with the same rows, estimates each
user's residual phase from the filter outputs, turns every filter row and cancellation coefficient by
that phase, and detects vectors 280 to 511 with the turned set-up. The detection order and the LLR gains
stay as the QR sequencer left them. The values that the slice computes are defined in the arithmetic
section (Midamble phase tracking), and the slice matches the reference model bit for bit. This section
describes how the slice reaches them and what you see at its ports.

A slot with burst format 0 is processed exactly as in the ``base`` revision, so the ``final`` slice
gives the same beats as the ``base`` slice for every such slot.

At the ports
~~~~~~~~~~~~

The ports and pins of ``mud_slice`` and ``calicut_mud`` are those of the ``base`` revision, and the top's
``ID`` register reads 0x4D55_4402.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Burst format 0
     - Burst format 1
   * - Beats per slot
     - 480, vectors 32 to 511
     - 464, vectors 32 to 263 and 280 to 511
   * - Beat order
     - vector order
     - vector order, with no beat for the midamble
   * - Set-up for vectors from 280
     - the QR sequencer's
     - turned by the midamble phases

Timing within the slot
~~~~~~~~~~~~~~~~~~~~~~

The slot reader streams vectors 32 to 511 in order, as in the ``base`` revision. When the descriptor of
the processing buffer has burst format 1, it marks the vectors of words 132 to 139 (vectors 264 to 279)
as midamble vectors, and the filter carries the mark to its output with each layer's result.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Phase
     - Vectors
     - What the slice does
   * - QR sequence
     -
     - as in the ``base`` revision
   * - first half
     - 32 to 263
     - filtered and detected with the QR sequencer's set-up
   * - midamble
     - 264 to 279
     - filtered with the same rows, with the outputs going to the midamble correlator instead of the
       cancellation unit and no output FIFO entry reserved
   * - turn
     -
     - the slice controller stops the stream once the filter has accepted vector 279 and the QR
       sequencer computes the phasors and the turned set-up on CMAC units 0 and 1
   * - second half
     - 280 to 511
     - detected with the turned set-up, from the cycle after the QR sequencer reports that the turn is
       done

The turn starts in the cycle after the correlator has added the last midamble output (layer 0 of vector
279). The filter holds no vector then, because vector 280 is offered only after the turn. Units 0 and 1
are handed to the QR sequencer by ``qr_active``, as during the QR sequence. The first-half beats cannot
see a turned row or coefficient. The filter takes at most one vector every four cycles, so the last
first-half vector leaves the filter at least 64 cycles before the last midamble vector does (84 at
``NUM_CMAC`` = 3). The cancellation and LLR units are done with a vector 10 cycles after its first filter
output, and the first write into the rows or the multiples comes at least 14 cycles after the turn starts.

.. list-table:: Length of the turn, from the correlator's last sum to the end of the turn
   :header-rows: 1
   :widths: 60 40

   * - Active users in the slot
     - Cycles
   * - 4
     - 334
   * - 3
     - 271
   * - 2
     - 208
   * - 1
     - 145

Each layer whose phase is estimated takes 63 cycles, and the rows and coefficients take the rest. The
figures come from the workload run of ``designs/calicut_mud_final.json`` (case ``final_workload``), with a
monitor on the sequencer that is not part of the testbench. A layer of an inactive user, or one whose
midamble sum is zero, costs one cycle.

.. list-table:: Cycle budget of a midamble slot with the port never stalled, ``NUM_CMAC`` = 3
   :header-rows: 1
   :widths: 70 30

   * - Phase
     - Cycles
   * - QR sequence, budget
     - 600
   * - first vector offered after the QR phase
     - 1
   * - filtering, 464 data and 16 midamble vectors at 16 / 3 cycles
     - 2,560
   * - turn, four active users
     - 334
   * - last vector through ``VECTOR_LATENCY`` (30) and the output register
     - 32
   * - total with the QR budget
     - 3,527

The workload run of ``designs/calicut_mud_final.json`` measures ``slot_cycles`` = 3,549 with the port
shared by eight slices, against the limit of 4,096.

Phase estimate
~~~~~~~~~~~~~~

The midamble correlator (``u_midamble_corr``) takes the filter outputs of the midamble vectors one layer a
cycle, layers 3 to 0 for each vector. It looks up the midamble symbol of the layer's user for the current
vector, multiplies the output by its conjugate with sign inversions and one three-operand add per part,
and adds the result to the layer's sum ``M``. The sum restarts at the first midamble vector. Its count of
midamble vectors wraps after 16, so every midamble starts at symbol 0. The sums are exact.

The QR sequencer then takes the layers 0 to 3 in turn. A layer of an inactive user, or with ``M`` = 0,
gets the phasor 65536 + 0j at once. Every other layer goes through these steps:

1. The rounding unit normalizes ``M`` to the mantissa ``mm``.
2. CMAC unit 0 forms ``|mm|^2`` from ``mm`` times its conjugate, straight from the rounding unit's
   output.
3. The square-root unit (``mud_sqrt``) takes ``|mm|^2`` from unit 0's accumulator and gives its floor
   root in 17 cycles, one bit a cycle.
4. The rounding unit truncates the root to a 16-bit divisor and its exponent, and the pivot reciprocal
   unit gives the reciprocal in 17 cycles. That unit is idle once the QR sequence is done.
5. CMAC unit 0 multiplies the reciprocal by ``conj(mm)`` and the rounding unit rounds the product to the
   phasor, which is kept in the layer's phasor register.

Turning the set-up
~~~~~~~~~~~~~~~~~~

Once all four phasors are known, unit 0 turns the 16 filter weights, one a cycle in row and beam order.
Each product of a weight and its row's phasor is rounded and saturated by the rounding unit and written
back into the row registers in the order in which the QR sequence wrote them. ``w_shift`` is not changed.

The six cancellation pairs follow, one every four cycles, in the pair order of the multiple registers.
For each pair (i, j) the sequencer issues two products on unit 0:

* the phase difference, phasor i times the conjugate of phasor j, rounded by 16 bits,
* the coefficient mantissa again, from the projection mantissa and the gap reciprocal that the QR
  sequence left in its registers, in the same way as the QR sequence formed it.

The rounding unit's output of the mantissa is multiplied at once by the difference, which is held for
that one product, and the result is normalized. That turned mantissa is multiplied by the 16QAM or QPSK
symbol gain of layer j, rounded with the turned exponent and written into the multiple registers, which
form the 3x multiple as in the QR sequence. A pair with an inactive layer gets zero multiples. These two
chained products issue in the third and fourth cycle of each pair's four, so they never meet the counted
products.

Arithmetic widths
~~~~~~~~~~~~~~~~~

The values below are those that the slice holds or passes between units during the turn, besides the
ones in the Widths table of the arithmetic section (``M``, the phasor, the difference, the weights and the
multiples).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Value
     - Format
     - Bound
   * - correlator term, per part
     - 18 bits signed
     - 2^16
   * - ``mm``
     - 18 bits signed
     - 2^16
   * - ``|mm|^2``
     - 34 bits unsigned
     - 2^33
   * - root of ``|mm|^2``
     - 17 bits unsigned
     - 2^15 to 92,681
   * - divisor and its exponent
     - 16 bits with the leading one at bit 15, exponent 0 or 1
     -
   * - reciprocal
     - 17 bits unsigned
     - 2^15 to 2^16
   * - coefficient and turned mantissa
     - 18 bits signed
     - 2^16

Every product has operands of at most 18 bits and runs on CMAC unit 0, so the turn adds no multiplier. The
square root and the correlator are the only new arithmetic units. The cancellation loop is unchanged, and
its multiples change only between the halves, while no vector is in the loop.
