Detector slice
--------------

A detector slice (``mud_slice``) takes whole slots from the slot bus, holds up to two of them in its
own SRAMs and turns every data vector of a slot into one LLR beat. The slice's shell receives the
slot, stores it and returns buffer credits to the dealer. It then runs the QR sequencer once per slot,
streams the data vectors through the filter, successive cancellation and LLR units, and queues the
beats for the output port. The arithmetic of the units is given in the arithmetic section. This
section describes what the shell does, as you see it from the slice's ports. Every figure below is for
``NUM_CMAC`` = 3 unless the text names another value.

Every input except ``out_ready`` is taken into a port register on the first rising edge of
``core_clk``, and every output comes from a register. In the text, a vector "at the port" is the
cycle in which it is on ``in_data`` with ``in_valid`` high, and the slice acts on it in the next cycle.

Receiving a slot
~~~~~~~~~~~~~~~~

A reception begins with a vector that has both ``in_valid`` and ``in_start`` high. That vector is
index 0 of the slot, and every later vector with ``in_valid`` high takes the next index. The slice
takes the slot into a free slot buffer, buffer 0 if both are free. After index 511 the reception is
complete and the buffer is full. ``in_start``, ``in_desc`` and ``in_data`` are shared by all eight
slices, so the slice ignores them in every cycle in which its own ``in_valid`` is low.

Each vector is written in the cycle after it is at the port, straight from the port register. Two
vectors share one address, index / 2, across the three SRAMs of buffer B. An even vector writes its
low 64 bits to SRAM 0 and keeps its upper 32 bits in a register. The odd vector then writes its low
64 bits to SRAM 1 and both upper parts to SRAM 2. No SRAM is written twice at one address.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - SRAM
     - Written with
     - Contents at address index / 2
   * - ``u_bufB_sram0``
     - even vectors
     - even vector, bits [63:0]
   * - ``u_bufB_sram1``
     - odd vectors
     - odd vector, bits [63:0]
   * - ``u_bufB_sram2``
     - odd vectors
     - odd vector, bits [95:64], then even vector, bits [95:64]

The bits of SRAM 2 are listed from its bit 63 down, so the even vector's upper part is in its bits
[31:0].

The preamble (indices 0 to 31) is also passed to the pilot correlator as it arrives, with index 0
marked so that the correlator restarts its sums. The correlator keeps its results until the first
vector of the next reception reaches it.

A vector with ``in_valid`` high outside a reception is ignored, and so is a whole slot whose first
vector finds no free buffer. The credits described below keep the dealer from sending such a slot.

Slot descriptor
~~~~~~~~~~~~~~~

The 26-bit descriptor of the slot arrives on ``in_desc`` two bits a vector over indices 0 to 12,
bits [1:0] with index 0 and bits [25:24] with index 12. The slice ignores ``in_desc`` at every other
index. Each buffer has its own descriptor register, which the reception into that buffer fills
pair by pair. The field layout is given with the top-level interface. The shell passes the
active-user mask, the 16QAM mask and the LLR scale to the QR sequencer, and uses the sequence number
and the active-user mask for the tag. The base revision stores the burst format and does not use it.

Slot buffers
~~~~~~~~~~~~

Buffer 0 is the west SRAM column (``u_buf0_sram0`` to ``u_buf0_sram2``) and buffer 1 the east column
(``u_buf1_sram0`` to ``u_buf1_sram2``). Each buffer is in one of four states.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - free
     - holds nothing the slice needs
   * - filling
     - a reception is writing it; at most one buffer is filling at a time
   * - full
     - holds a complete slot that waits for the datapath
   * - processing
     - its slot is being detected; the slot reader reads its data vectors

A buffer goes from free to filling at the first vector of a reception, from filling to full when
index 511 has been written, and from full to processing when the slot's QR sequence starts. It is
freed when the filter has accepted the slot's last data vector, or at once when its reception is
aborted. The SRAMs of a buffer are only written while it fills and only read while it is processing,
so a buffer's SRAMs never see a read and a write in the same cycle.

Credits
~~~~~~~

The dealer may send a slot to a slice only against a credit, and the slice returns one credit for
each buffer that it frees. A credit is a cycle with ``slot_credit`` high. The slice always leaves at
least one low cycle between two credits, so each credit is a one-cycle pulse however the dealer
counts. When the slice leaves reset it returns two credits, in the third and fifth cycles with
``rst_n`` high.

The credit of a processed slot's buffer goes out two cycles after the filter accepts the slot's last
data vector, and the credit of an aborted reception two cycles after the abort reaches the port
register. A freed buffer's credit is held back while a reception is in progress and while a
complete slot waits for the QR sequencer to capture its correlator results, and it goes out as soon
as the hold ends and the gap after the previous credit allows.

The hold keeps the following rule true: a new reception never begins before the QR sequencer has
captured the correlator results of the slot that waits for it. The correlator holds the results of
one slot only and restarts at the next reception, so a reception that began too early would destroy
the waiting slot's channel estimate. The rule needs care only when a reception completes while the
dealer still holds a credit. The other buffer was then credited either at reset, before anything was
processed, or before that reception began and so at least 512 cycles earlier. The datapath drains
within ``VECTOR_LATENCY`` cycles of the filter's last accepted vector, so it is idle in both cases.
The QR sequence therefore starts in the cycle after the last vector's port-register cycle, and the
QR sequencer copies the correlator results at the end of that cycle. The next slot's first vector
reaches the correlator in that same cycle at the earliest and changes the results one edge later.

Abort and restart
~~~~~~~~~~~~~~~~~

``in_abort`` is broadcast to all slices with the vector that carries an early slot strobe. It acts
whether ``in_valid`` is high or low, and only on a reception in progress: that reception is discarded,
its buffer becomes free and its credit is returned by the rules above. A slot that is full or being
processed is not affected, and an abort with no reception in progress has no effect.

The abort takes effect before ``in_start`` in the same cycle. If the same cycle also has
``in_valid`` and ``in_start`` high, the discarded reception is forgotten first and a new reception
begins with that vector in the first free buffer, which may be the one just freed. An ``in_start``
with ``in_valid`` while a reception is in progress and without ``in_abort`` is handled in the same
way, as an abort followed by a start, although the dealer never sends one.

Processing
~~~~~~~~~~

Processing of a slot starts when its buffer is full and the datapath is idle, which means that no
other slot is being processed and every vector of the previous slot has reached the output FIFO. If
the datapath is idle when the last vector is written, processing starts two cycles after that vector
was at the port. Slots are processed in the order in which they were received.

Processing runs in two phases. First the QR sequencer captures the correlator results, orders the
users and loads the filter rows, the cancellation coefficients and the LLR gains. It has the
complex MAC units of the filter to itself while it runs. Then the slot reader streams the data
vectors, indices 32 to 511, in order to the filter. The reader reads one address of all three SRAMs
of the processing buffer, which gives two vectors. The SRAMs hold their outputs until the next read,
so the reader takes the even vector and then the odd vector from them into a 96-bit vector register,
and issues the next read only after the odd vector has been taken. The SRAM's read data therefore has
a full clock cycle to reach that register, and the filter sees the vector straight from it. The
reader starts during the QR phase, so the first data vector is offered in the cycle after the QR
sequencer reports that it is done.

The filter accepts a vector whenever one of its ``NUM_CMAC`` units is free. Each unit works on one
vector for 16 cycles, and the successive cancellation and LLR units follow with a fixed latency. The
time from a vector's acceptance to its LLR beat entering the output FIFO is ``VECTOR_LATENCY``, and no
stage after the filter can stall. The buffer is freed when the filter accepts the slot's last data
vector. The next slot can start processing once that vector's beat has entered the output FIFO.

Output FIFO and port
~~~~~~~~~~~~~~~~~~~~

Beats wait in the output FIFO for the LLR port, in vector order. The filter is offered a vector only
when the FIFO has an entry for it after every vector that is already between the filter and the
FIFO. The slice keeps a count of reserved entries, which rises when the filter accepts a vector and
falls one cycle after a beat leaves the FIFO. A vector is offered only while the count is below the
depth. A write to a full FIFO therefore cannot happen, whatever ``out_ready`` does, and nothing is lost
when the port stalls. The stall reaches the filter's input only, and never the cancellation loop.

The largest number of vectors in flight between the filter's input and the FIFO is
``NUM_CMAC`` x ceil(``VECTOR_LATENCY`` / 16), because each filter unit takes at most one vector every
16 cycles. The FIFO is four entries deeper, so that the filter is not held up while the port takes a
beat every cycle. With ``VECTOR_LATENCY`` = 30 cycles the FIFO holds 8, 10 or 12 beats at
``NUM_CMAC`` = 2, 3 or 4.

The output register holds the beat on ``out_data`` and ``out_tag`` with ``out_valid``. It takes the
FIFO's head in every cycle in which it is empty or ``out_ready`` is high, so a beat is transferred in
each cycle with ``out_valid`` and ``out_ready`` both high. ``out_ready`` drives only that register's
enable and the FIFO's read, with no register in between, so the merge node sees a plain valid/ready
handshake. ``out_valid`` never falls while a beat waits for ``out_ready``, and ``out_data`` and
``out_tag`` do not change until it is taken.

The tag of every beat of a slot is the slot's sequence number and active-user mask,
{descriptor [11:0], descriptor [15:12]}. The slice copies them into one of two tag registers when the
slot's processing starts, and each FIFO entry records which of the two belongs to it, because the
FIFO can hold the last beats of one slot while the next slot's descriptor is being received.

Reset
~~~~~

``rst_n`` is synchronous and active low, and is registered once at the port before it reaches the
slice's logic. The second rising edge of ``core_clk`` with ``rst_n`` low resets every control register
of the slice, and every clock gate inside the slice is open while the registered reset is low, so the
slice's minimum reset length is one cycle, acted on one cycle late. A reset discards the reception in
progress, both buffers' slots, the slot being processed and every beat in the output FIFO and output
register. ``out_valid`` and ``slot_credit`` are low from the first reset edge until reset ends.
While the registered reset is low the slice takes nothing from the slot bus. The second cycle with
``rst_n`` high already takes a vector into the port register, and a reception can begin with it. The
two credits of the reset follow in the third and fifth cycles.

Registers that are always written before they are read have no reset: the port register of
``in_data``, the upper-part register, the vector register, the descriptor and tag registers and the
FIFO storage. The SRAMs keep their contents across a reset, and nothing reads them before they are
written again.

Clock gating
~~~~~~~~~~~~

Register banks that load rarely sit behind their own clock gate (``mud_clock_gate``), whose enable is
the bank's load enable or ``rst_n`` low. ``scan_en`` opens every gate during scan shift.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Bank
     - Bits
     - Loads
   * - upper-part register
     - 32
     - each even vector of a reception
   * - descriptor register, one per buffer
     - 26
     - indices 0 to 12 of a reception into that buffer
   * - tag register, one of two
     - 16
     - once per slot
   * - vector register
     - 96
     - each vector taken for the filter
   * - FIFO entry, one gate each
     - 97
     - each beat written to that entry

Slot timing
~~~~~~~~~~~

The figure ``slot_cycles`` is the time from the start of a slot's processing to the cycle in which
the slot's last LLR beat leaves the slice (``out_valid`` and ``out_ready`` high). A testbench can see
neither the start nor the end of the QR phase, so it takes the start as two cycles after the slot's
last vector was at the port: ``slot_cycles`` = t_out - t_in - 1, where t_in is the cycle of index 511
at the port and t_out the cycle of the last beat's transfer. When the slot waits behind the previous
slot this includes the wait, so the measured figure is never below the true one. The specification's
limit is 4,096 cycles.

.. list-table:: Cycle budget of one slot with the port never stalled
   :header-rows: 1
   :widths: 40 20 20 20

   * - Phase
     - ``NUM_CMAC`` = 2
     - 3
     - 4
   * - QR sequence, budget
     - 600
     - 600
     - 600
   * - first vector offered after the QR phase
     - 1
     - 1
     - 1
   * - filtering, 480 vectors at 16 / ``NUM_CMAC`` cycles
     - 3,840
     - 2,560
     - 1,920
   * - last vector through ``VECTOR_LATENCY`` (30) and the output register
     - 32
     - 32
     - 32
   * - total with the QR budget
     - 4,473
     - 3,193
     - 2,553
   * - measured, case ``base_workload``, port always ready
     - 4,337
     - 3,065
     - 2,425

The measured row comes from a slice-level simulation of the RTL on the model case ``base_workload``
(40 slots) with ``out_ready`` held high. Its QR sequences took a little over 400 cycles, and the filter
takes vectors only in fixed turns of its 16-cycle frame, so the first vector of a slot can wait up to
15 cycles for its turn.

At ``NUM_CMAC`` = 2 the slice needs more than 4,096 cycles, so the dealer drops slots at the full
input rate. With the LLR port shared by eight slices at a load of 0.94, stalls on ``out_ready``
stretch the filtering phase of every slot, and the sustained workload measures ``slot_cycles`` with
that contention in. The budget above does not include it.
