Verification
============

The top-level testbench (``tb/calicut_mud_tb.sv``, module ``calicut_mud_tb``) checks ``calicut_mud`` at
its ports only. It was written from the interface section and the top and slice sections of the
specification, with the RTL's port list as the only view of the design. It drives the four feeds with
slots from a case folder under ``tests/cases/``, programs ``SLOT_CFG`` and ``CTRL`` through the
AHB-Lite port as the case asks, and compares every LLR beat with the reference model's expected
beats. One build serves every run, and the run is chosen by plusargs.

Running the bench
-----------------

``tests/run_bench.sh`` builds the bench with Verilator (``--binary --timing``, two build jobs, one
simulation thread) from the RTL files and the runs listed in ``designs/calicut_mud.json``, together
with the simulation models in ``tb/models/``. It runs each entry with ``+period_ns=0.909`` appended, as
``signoff`` does, prints the figures and the first failures of each run, and exits non-zero unless
every run ends with ``BENCH PASS`` and the runs take less than 40 s together. You can give other
plusargs lists as arguments:

.. code-block:: sh

   tests/run_bench.sh                                  # the runs of the design file
   tests/run_bench.sh "+test=feeds +seed=1 +verbose"   # one run, with a line per slot

Logs go to ``build/bench/logs/``. With ``+verbose`` the bench prints each slot's strobe, its
expected outcome and its first beat with the sequence number it carried.

.. list-table:: Plusargs
   :header-rows: 1
   :widths: 25 75

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - ``workload``, ``backpressure``, ``feeds``, ``resets``, ``config``, ``cases``, ``counter_error`` or
       ``feed_gap``; several names separated by commas run in turn in one simulation
   * - ``+case=FOLDER``
     - case folder under ``tests/cases/``; ``cases`` takes a comma-separated list
   * - ``+seed=N``
     - seed of the bench's own random source; it also selects the variant of a test
   * - ``+skew=S``
     - ``feed_gap`` at skew S alone, instead of 0, 3, 7 and 8
   * - ``+period_ns=T``
     - ``core_clk`` period, 0.909 by default
   * - ``+verbose``
     - one line per slot

Stimulus
--------

Clocks
  ``core_clk`` runs at ``+period_ns``. ``fab_clk`` runs within 0.8% of 2.5 ns and starts at a random
  phase, both chosen from the seed, so the ratio is never an integer and the crossings see a
  different phase in every run.

Feeds
  The bench forms an aligned stream of 96-bit vectors from the case's ``slots.hex`` and hands each
  beam to its own feed queue. Feed N emits a vector no earlier than its skew after the stream formed
  it. A common valid gap removes a vector from all four feeds, and a per-feed hold removes valid from
  one feed only. A planned gap removes valid from one feed for a given number of cycles from a given
  vector of a slot, and that feed then goes on from that vector. Strobes can be left off a feed, added
  on one feed inside a slot, or a slot can be cut short, which gives double strobes (a slot of one vector) and early strobes. A train puts a strobe on
  every vector of all four feeds, so the dealer sees a slot of one vector in every cycle and each slice
  is offered one every 8 cycles. While a feed is not valid, its sample and strobe carry random values.

AHB-Lite
  One master task performs single transfers with ``ahb_hready`` driven from ``ahb_hreadyout``. The
  ``config`` run adds back-to-back transfers, a transfer addressed to another slave, wait states from
  another slave, BUSY, and a transfer that the bus takes during a fabric reset. The ``counter_error``
  run holds a word read of ``SLOTS_DEALT`` in the address phase, so that reads follow back to back
  across the first snapshot after a reset.

LLR port
  ``llr_ready`` follows one of four patterns: always high, random with a given rate, periodic (for
  example one cycle high and three low), and random bursts. A hold can keep it low for any number of
  cycles.

Resets
  Resets are asserted and released at random points within a clock cycle. A reset at minimum length
  lasts exactly the specification's minimum (top section, Minimum reset lengths), worked out from
  the run's two clock periods. Note that Verilator 5 loses a clock edge
  for a process that wakes in the edge's time step and then waits on that clock, so every random
  delay of the bench ends off every clock edge.

Checks
------

Scoreboard
  Every slot that the bench sends is an item with an expected outcome: it must arrive, it may be
  absent as a whole (a slot that may be dropped, or sent while the dealer may or may not take it), or
  it must give no output (aborted, ignored or lost to a deskew time-out). Every beat is looked up by
  the sequence number in its tag and compared with the next expected beat of that slot, so loss,
  repetition and reordering within a slot all show as a mismatch. The tag's user mask must equal the
  slot's ``SLOT_CFG.active``. At the end every slot must be complete, absent or cut by a core reset.

Sequence numbers
  The bench numbers the slots itself, from 0 after each core reset and one per slot that the dealer
  sees. Where it cannot know whether the dealer saw a start (around a reset, or while
  ``CTRL.enable`` changes), it starts a new chain of numbers, and it learns the chain's base from the
  first beat of a slot in it, by its data. The first slot after a quiet core reset must carry
  sequence number 0. The number of a slot that has given all its beats is freed again, so that a run
  can send more than the 4096 strobes after which the 12-bit number wraps.

Port rules
  ``llr_valid`` must be low from edge 7 after ``core_rst_n`` falls until the reset ends, and a beat
  that is offered and not taken must stay unchanged. An AHB ERROR must take its two cycles, a legal
  transfer gets no wait state, the slave must be ready with OKAY outside a data phase, and
  ``ahb_hrdata`` must be 0 outside the data phase of a read. In ``counter_error`` every fabric cycle
  of the back-to-back reads is judged as well: the cycle after the first cycle of an ERROR must show
  ``ahb_hresp`` = 1, ``ahb_hreadyout`` = 1 and ``ahb_hrdata`` = 0, and an OKAY read must return the
  counter's value.

Counters
  ``SLOTS_DEALT``, ``SLOTS_DROPPED``, ``FRAMING_ERRORS`` and ``DESKEW_ERRORS`` are read after each
  test and compared with the bench's own count: the dropped count must equal the number of slots
  missing at the port, and the framing and deskew counts must equal the number of early strobes and
  time-outs that the bench caused.

Credits
  ``backpressure`` seed 2 ends with three checks of the slot credits (slice section, Credits). Its long
  hold has had every slice process a slot from each buffer. First, 16 slots are sent with ``llr_ready``
  held low. All 16 must be dealt, two to each slice, and every strobe of a train of 16 right behind
  them must be dropped. Then the port is released under a train that lasts until the second slot of
  every slice has begun to leave the port. A credit that came back while that slot still waited for its
  QR sequence would start a reception within 8 cycles, which clears the waiting slot's correlator
  results, so the slot's beats would differ from the model. Each strobe of this train must raise
  either ``SLOTS_DEALT`` or ``SLOTS_DROPPED``, and ``FRAMING_ERRORS`` once. Last, every slot of a train
  of 16 slots of 32 vectors must be dealt, because each slice then has a free buffer and its credit.
  The second slots are cut by a core reset once each has given 64 beats, instead of being drained.

A failing check prints ``BENCH FAIL`` with the slot item, the case slot, the sequence number, the
beat and vector index, and each differing LLR field. A run stops after five failures. A watchdog
fails a run that goes on past its test's limit of 45,000 to 90,000 core cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Run
     - What it covers
     - Review rows
   * - ``+test=workload +case=base_workload``
     - 32 slots at one vector a cycle on all feeds, ``llr_ready`` always high, every LLR scale, mixed
       users and modulations. Prints the figures below. Fails if the feeds ever pause between slots.
       This is the power workload.
     - R1, R3, R4
   * - ``+test=backpressure +seed=1``
     - 24 slots with a new ``llr_ready`` pattern every slot: random at 5% to 95%, one high in two to
       five, three cycles low after 1 to 13 high, and bursts. Dropped slots must be absent as a whole
       and counted.
     - R1, R5
   * - ``+test=backpressure +seed=2``
     - ``llr_ready`` low for 10,000 cycles from a random point while the feeds go on, then bursts, then
       the credit checks: two slots held in every slice, a release under a train while the second slots
       wait for their QR sequence, and a credit in every slice that processes one slot.
     - R5
   * - ``+test=feeds +seed=1``
     - Skew 0 to 8 in random feed orders with valid gaps, skew 8 with each feed latest, a gap on the latest
       feed of 14 cycles less the skew (the bench sets the hold after the gap's first cycle has been
       driven, so the gap is one cycle shorter than the longest that the FIFOs absorb), a strobe missing
       on one feed once and twice, a strobe on one feed inside a slot, slots of 1, 2 to 12, 13 to 300 and 511 vectors. Exact
       framing and deskew counts.
     - R7, decision 3
   * - ``+test=feeds +seed=2``
     - Skew 9 to 16: each slot lost with two time-outs, then alignment at the next strobe within the
       limit. Then a core reset released while the skew is beyond the limit: no time-out counts before
       the first alignment, and the first slots within the limit are dealt.
     - R7
   * - ``+test=resets +seed=1``
     - A core reset alone in mid-traffic (counter reads get ERROR, ``STATUS`` shows the core not
       ready), a core reset at minimum length with a write during it and a slot strobe in one of the
       first eight cycles after it, a fabric reset alone at minimum length in mid-traffic with a write
       and read-back in each of its first four cycles, both resets together at minimum length released
       in each order.
     - R6, R8, R9, decisions 1 to 3
   * - ``+test=resets +seed=2``
     - A core reset at minimum length at every second core cycle of a configuration transfer (offsets
       0 to 34), then a fabric reset at every second fabric cycle of one (0 to 10). The first slot after
       each must carry the configuration written (or the reset values after a fabric reset) and
       sequence number 0.
     - R6, R8, decision 1
   * - ``+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - As seed 2 at the odd offsets, starting from random flop values with both resets at minimum
       length together.
     - R6, R8, decisions 1 and 2
   * - ``+test=config +seed=1``
     - Reset values, field widths, every ERROR case, another slave's wait states, BUSY, a write and
       read back to back, a write taken during a fabric reset, the next slot's ``SLOT_CFG`` written
       while a slot's descriptor is on the bus, ``CTRL.enable`` cleared and set in mid-traffic, and the
       counters cleared by a core reset.
     - R6, R9
   * - ``+test=cases +case=base_unbiased,base_corner,base_short``
     - Every slot of the model's unbiased-normalization, corner and short cases. Slot 4 of the corner
       case has a weak user beside three strong ones, and its cancellation drives layer 0's decision
       variable past the 18-bit clamp at both signs, in 32 real and 30 imaginary parts of its 480
       vectors.
     - R3, R4
   * - ``+test=counter_error,feed_gap``
     - ``counter_error``: back-to-back reads of ``SLOTS_DEALT`` from power-up, after 8 fabric resets and
       through 8 core resets. The trains start at offsets of 0 to 3 fabric cycles within the core resets
       and of 0 or 1 cycle after the fabric resets, so that the first snapshot meets both cycles of an
       ERROR. Every train must go from ERROR to OKAY. The run prints how many did
       (``FIGURE counter_error_windows``) and how many ERRORs ended with OKAY
       (``FIGURE counter_error_races``).
       ``feed_gap``: at skew 0, 3, 7 and 8, with feed 1 latest, the deskew aligns on one slot, and in
       the next slot feed 1 is not valid for 15 cycles less the skew from vector 185 on, followed by 20
       vectors without a strobe. Every beat must equal the model's, and no counter but ``SLOTS_DEALT``
       may move.
     - R7

Review findings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Finding
     - Covered by
   * - R1
     - ``workload`` (all slices busy, per-tag in-order scoreboard) and ``backpressure`` seed 1
   * - R2
     - the ``final`` bench (``designs/calicut_mud_final.json``): ``cases`` with ``final_rotation``, opposite
       phase offsets from the midamble and no noise, every beat equal to the model's
   * - R3, R4
     - every LLR compared with the model in all runs, and ``cases`` with ``base_unbiased`` and
       ``base_corner``
   * - R5
     - ``backpressure`` seeds 1 and 2
   * - R6
     - ``resets`` seeds 1 to 3 and ``config``
   * - R7
     - ``feeds`` seeds 1 and 2 (with a core reset released at skew 9 to 16), the mid-traffic core
       reset of ``resets`` seed 1 (skew 0 to 8), and ``feed_gap`` (the longest valid gap at four skews)
   * - R8
     - ``resets`` seed 3 (random start) and the four-state check
   * - R9
     - ``resets`` seed 1 (a write and read-back in each of the first four fabric cycles, with the core
       running and held in reset) and ``config``
   * - R10, R11
     - not in the bench (floorplan and global route)
   * - Decision 1
     - ``resets`` seeds 2 and 3 (a reset in each cycle of a configuration transfer)
   * - Decision 2
     - ``resets`` seed 1 (a slot strobe in one of the first eight core cycles after a reset must be
       ignored) and the ``llr_valid`` check from edge 7 of every core reset
   * - Decision 3
     - ``feeds`` seed 1 (early strobes from short slots and from a strobe on one feed)
   * - Decision 4
     - the ``workload`` run, which keeps all eight slices busy, is the power workload

Figures
~~~~~~~

The workload run prints ``FIGURE accepted_permille`` (data vectors whose LLR beats left the port,
per 1000 offered) and ``FIGURE slot_cycles``. The start of a slot's processing is not visible at the
top's ports, so ``slot_cycles`` is measured as in the slice section, one cycle less than the time
from the cycle in which the slot's last vector leaves the feeds to the cycle in which its last beat
leaves ``llr_``. This includes the top's fixed latencies (deskew, slot bus stage and merge, about ten
cycles), so it is never below the slice's own figure. ``FIGURE slot_output_cycles`` is the span from
a slot's first to its last beat, and ``workload_start_ns`` and ``workload_end_ns`` bound the power
window.

Four-state check
----------------

``tests/xcheck/run_xcheck.sh`` compiles the RTL with Icarus (``-g2012``) and the small bench
``tests/xcheck/calicut_mud_xcheck_tb.sv``. The simulation starts with every flop unknown, asserts
both resets together for 16 core cycles, and checks at every falling edge, from edge 10 after the
assertion to 300 cycles after the release, that ``llr_valid``, ``ahb_hreadyout``, ``ahb_hresp`` and
every slice's ``out_valid`` and ``slot_credit`` are known. The slices' ports are read by hierarchical
path. The script passes only if the last line is ``XCHECK PASS``. With ``+no_reset`` the resets are
never asserted, and the check fails with unknown outputs, which shows that it can fail.

Results
-------

.. list-table:: Runs on the RTL of the ``base`` revision, Verilator 5.046, one thread each, in CPU seconds
   :header-rows: 1
   :widths: 38 10 10 42

   * - Run
     - Before
     - After
     - Result
   * - ``+test=workload +case=base_workload``
     - 2.1 s
     - 1.9 s
     - pass; ``accepted_permille`` 1000, ``slot_cycles`` 3081, 32 slots dealt
   * - ``+test=backpressure +seed=1``
     - 1.9 s
     - 2.0 s
     - pass; 3 slots dropped, absent and counted
   * - ``+test=backpressure +seed=2``
     - 2.0 s
     - 3.3 s
     - pass; 8 slots dropped, absent and counted. Credit checks: 16 held slots dealt and
       16 strobes dropped, a release under a train of 4,316 strobes, 16 slots of 32 vectors dealt
   * - ``+test=feeds +seed=1``
     - 1.9 s
     - 1.9 s
     - pass; 5 framing and 4 deskew errors, as caused
   * - ``+test=feeds +seed=2``
     - 1.8 s
     - 1.8 s
     - pass; 16 deskew errors for 8 slots at skew 9 to 16
   * - ``+test=resets +seed=1``
     - 3.1 s
     - 3.6 s
     - pass
   * - ``+test=resets +seed=2``
     - 2.8 s
     - 2.9 s
     - pass
   * - ``+test=resets +seed=3 ...``
     - 3.4 s
     - 2.9 s
     - pass
   * - ``+test=config +seed=1``
     - 1.3 s
     - 1.8 s
     - pass
   * - ``+test=cases ...``
     - 1.9 s
     - 1.7 s
     - pass; 5,760 beats, 480 of them from the corner case's new slot 4

Both columns were measured side by side on 25 December 2026, three times each on a machine shared with flow
runs, and give the least of the three. Before is the committed bench (a667c65), after is the bench with the credit
checks and the corner case's slot 4. Runs that did not change spread by up to 0.5 s. The simulated time does not
spread, and ``backpressure`` seed 2 now ends at 31.2 us instead of 18.9 us (about 34,300 core cycles instead of
20,800), and ``cases`` at 14.6 us instead of 14.2 us. The ten runs took 23.7 s together, against 22.2 s before.

``signoff run --only bench,coverage`` passed the ten runs at both levels (``--out build/mutants/slice-bench`` and
``build/mutants/top-bench``, 25 December 2026), with 28 s and 26 s of RTL simulation on the shared machine. It
gave 99.8% of lines and 99.1% of branches in the slice, and 99.8% of lines and 99.3% of branches at the top.
Among the few points not reached are the ``test_mode`` bypass of the reset synchronizer and some clamps of the QR
noise estimate.

The run ``+test=counter_error,feed_gap`` came after those figures. Its two tests and the bench times with it
are in runs/top-mends.rst. The gap of ``feeds`` seed 1 was measured on a copy of the bench that prints
``feed_valid`` in every cycle: at skew 1 feed 1 was not valid for 13 cycles, one less than the longest gap that
the FIFOs absorb, so only ``feed_gap`` reaches that gap.

The four-state check (``tests/xcheck/run_xcheck.sh``, Icarus 13) passes: no control output is
unknown in 313 core cycles from edge 10 of the reset. With ``+no_reset`` it fails with 423 unknown
samples, the first at 15 ns.

Mutants
~~~~~~~

``signoff``'s mutant check was run once per level with ``-j 3`` on the RTL of commit 2d146d1, before and after
the tests below were added (25 December 2026, ``--out build/mutants/slice-before``, ``build/mutants/top-before``,
``build/mutants/slice-after`` and ``build/mutants/top-after``). All four runs make the same draw, and the two
runs before the new tests left the same eleven survivors as the clean-clone CI run of e6ca67a. With the new
tests the slice's check catches 29 of 30 mutants and 17 of 20 in control logic (27 and 16 before), and the
top's 29 of 30 and 18 of 20 (28 and 18 before), against the specification's 26 of 30 and 14 of 20.
One more slice mutant (``mud_llr.sv:53``) is proved equivalent by ``signoff`` itself in every run.

.. list-table:: Survivors of the draw
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Change
     - Answer
   * - slice 12
     - ``mud_sic.sv:320``, the sign of ``resolved0_im`` inverted in the clamp of ``z_im_d``
     - caught by ``cases``: in slot 4 of ``base_corner``, added for it, beat 21 gives user 0 an LLR of -31
       where the model gives 31
   * - slice 13
     - ``mud_buffer_ctrl.sv:51``, ``own_process`` of buffer 1 stuck at 0 in ``freed``, so buffer 1 is never
       freed once its slot has been processed
     - caught by ``backpressure`` seed 2, credit checks: 8 of the 16 held slots are dealt and 24 strobes
       dropped, where 16 and 16 are expected
   * - slice 24
     - ``mud_pilot_corr.sv:87``, bit 25 of ``rows[r] & rows[r+2]`` inverted in the last pass of ``add_power``
     - equivalent (below)
   * - slice 95, top 97
     - ``mud_qr_store.sv:35``, the reset term of the ring gate's enable stuck off (in every slice at the slice
       level, in slice 2 at the top)
     - equivalent (below)
   * - slice 98
     - ``mud_qr_seq.sv:149``, ``start`` inverted as the load condition of ``active``, ``qam`` and ``llr_scale``
     - equivalent (below)
   * - slice 101
     - ``mud_buffer_ctrl.sv:88``, ``~hold`` stuck at 1 in ``send``, so a freed buffer's credit is never held
     - caught by ``backpressure`` seed 2, credit checks: slot item 32, which waited for its QR sequence when
       the port was released, differs from the model from its first beat
   * - slice 108
     - ``mud_qr_seq.sv:1095``, the ``if (start)`` of the ``IDLE`` step stuck at 1 for ``phase``
     - equivalent (below)
   * - top 9
     - ``mud_buffer_ctrl.sv:100``, ``owed_q[0]`` stuck at 0 in the update of ``owed_q`` in slice 3, so a
       credit that is held is lost and one that is not goes out twice
     - caught by ``backpressure`` seed 2, credit checks: 14 of the 16 slots of 32 vectors are dealt
   * - top 21
     - ``mud_desc_deserializer.sv:35``, ``bank_load[1]`` stuck at 1 in the write of buffer 1's descriptor in
       slice 4
     - equivalent (below)
   * - top 98
     - ``mud_slot_buffer.sv:27``, the read-buffer compare stuck at 1 in slice 4, so every read also reaches the
       other buffer's SRAMs
     - equivalent (below)
   * - final slice 29
     - ``mud_qr_seq.sv:1146`` of the final revision, bit 15 of ``difference_re`` (the real part of a coefficient
       pair's phase difference) stuck at 1
     - caught by ``cases`` with ``final_rotation``: in slot 2, added for it, the users are turned by +120, -30,
       +75 and -150 degrees, and beat 232 (vector 280) differs from the model
   * - final top 99
     - ``mud_midamble_corr.sv:90`` of the final revision, the layer compare of ``g_layer[0].load`` stuck at 0 in
       slice 4, so that slice's midamble correlator never loads layer 0's sum
     - caught by ``cases`` with ``final_rotation,final_phases``: slot 1 of ``final_phases``, added for it, is dealt
       to slice 4 with user 0 (layer 0) turned by +75 degrees, and beat 232 (vector 280) differs from the model

The final slice's sign-off run (slice-final-r1, 26 December) drew its own 30 mutants from the patched RTL and
caught 28 of them and 18 of the 20 in control logic. Three of its four survivors are the base's equivalent changes
at the final revision's line numbers (``mud_pilot_corr.sv:87``, ``mud_qr_store.sv:35`` and ``mud_qr_seq.sv:166``,
which is the base's line 149). The fourth, final slice 29, was a gap in the bench. The phase difference is held
in Q.16, so its real part lies between -65536 and 65536, and bit 15 is already set whenever a pair turns by less
than 60 degrees. The phase steps of ``final_workload`` (up to 15 degrees) and of the first two slots of
``final_rotation`` (10 degrees) never turned a pair with a nonzero coefficient any further, so the bit could not be
seen. Slot 2 of ``final_rotation`` turns pairs (0,1) and (2,3) by 150 and 135 degrees. With the mutant applied to a
copy of the final RTL by hand, ``final_rotation`` fails at slot 2, beat 232, and without it all 11 final runs
pass. The sign-off mutant check on its own (``signoff run signoff/mud_slice_final.toml --only mutants -j 2``,
785 s, 26 December) then caught 29 of 30 and 18 of 20 in control, with the three equivalent survivors left. The
final bench is now close to the
bench script's 40 s budget, which is measured in wall-clock time: beside the flow's runs it took 45.6 s once
(and so failed) and 39.6 s once.

The final top's sign-off run (top-final-r1, 26 December) caught 29 of its 30 mutants and 17 of the 20 in control
logic. Its survivors 22, 102 and 104 make the base top's changes 21, 97 and 98 at the same lines and in the same
slices, and survivor 99 was a gap in the bench. The sorted QR takes inactive users first, so layer 0's midamble sum
is read only in a slot with four active users, and no final run dealt such a slot to slice 4. ``final_phases``,
which the ``cases`` run now takes after ``final_rotation``, deals one to each of slices 3 to 7. With mutant 99
switched on in the sign-off run's mutant bench, that run fails at slot 1 of ``final_phases``, beat 232, and the
other ten pass. Without it ``DESIGN=designs/calicut_mud_final.json tests/run_bench.sh`` passed all 11 runs three
times, in 38.3, 32.0 and 26.0 s on the loaded machine, where the bench before the change took 34.9 and 38.0 s, and
``signoff run signoff/calicut_mud_final.toml --only design,bench`` passed. Measured alone, the ``cases`` run grows
from 0.8 s to 1.8 s. The sign-off run of the final top's engineering change (top-final-eco, 26 December), whose
mutant check drew the same 30 mutants, then caught 29 of them and 18 of the 20 in control logic, with survivors
22, 102 and 104 left, the base's equivalent changes. Slices 0 and 1 still get no four-user midamble slot in
which layer 0's user is turned, so a mutant of this kind in those two slices would survive.

Each catch was first seen on a bench built by hand around the check's mutated netlist (the mutant switched on
by its number) and then in the ``after`` runs, where ``mutants/runs/NUMBER.log`` holds the failing run. Without a
mutant every run passes in both.

The slice's mutant check took 706 s before the new tests and 614 s after, and the top's 1,263 s and 1,308 s,
all with ``-j 3`` beside flow runs, so the change lies within the machine's spread. The four survivors that are
now caught stop at their first failing run instead of passing all ten, while every mutant that reaches
``backpressure`` seed 2 runs about 1.3 s longer there. The last CI run in the run record (``runs/README.rst``,
1,077 s for the whole CI on a quiet machine) has not been repeated with the new bench.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

Seven of the survivors, with six different changes, alter no output for any input sequence from reset.
``signoff`` replaces such a mutant only when its own proof finishes in about a minute, which it does not on these
designs, so they stay in its figures. Each argument below was worked through on the RTL. Only the first step of
the preamble power's argument is proved by a tool, and the others rest on the reasoning given.

Preamble power (slice 24)
  The preamble power ``p_sum`` is a 31-bit sum that ``add_power`` updates once for each of the 32 preamble
  vectors of a reception, the first time from zero. In the last pass of its 3:2 tree, bit 25 of ``rows[1]`` and
  of ``rows[2]`` is a carry out of bit 24, where at most one of the three bits added can be 1 (the squares have
  23 bits, and only the base reaches bit 24), so it is always 0. The original carry into bit 26 is therefore
  always 0, and the mutant's always 1.
  ``tests/formal/prove_power_tree.sh`` takes ``add_power`` from the RTL, adds the mutant to a copy, and proves
  with Yosys's ``sat`` that for every base and every eight 23-bit squares the copy returns the original's value
  plus 2^26, modulo 2^31 (0.3 s). With ``--break`` it moves the mutant to bit 20, where the claim is false, and
  fails with a counterexample. After the 32 updates of a reception, ``p_sum`` is thus larger by
  32 x 2^26 = 2^31, which is 0 modulo 2^31. The QR sequencer reads ``p_sum`` only when it captures the results of
  a complete reception, which is after the 32nd update and, by the credit hold, before the next reception's
  first. Updates during a reset are always followed by the clear at the next reception's first vector.

Ring gate (slice 95, top 97)
  The ring of the QR working matrix has no reset. The mutant keeps the ring's clock gate shut while the slice's
  registered reset is low and the sequencer is idle, where the original lets the ring turn, so the two differ
  only in contents that a reset left behind. None of them is ever read. A QR sequence begins with a capture that
  writes rows 0 to 3 of every column (entries 3 to 6). The ``ENERGY`` step reads rows 0 to 3 only, since its
  operations are enabled at counts 0 to 3 and 8 to 11. The ``LOAD`` step then writes all eight rows of every
  column back, from rows 0 to 3 and the regularization root (rows 4 to 7 take the root or zero, never the ring's
  head), before any later step reads the ring or the subtrahend ``old_re``.

Descriptor in the QR sequencer (slice 98)
  The mutant loads ``active``, ``qam`` and ``llr_scale`` in every cycle except the start, from the descriptor of
  the buffer that ``buffer_q`` names, which from the start on is the buffer being processed. That buffer's
  descriptor register is written only by a reception into it, which cannot begin before the filter has accepted
  the slot's last vector, long after the sequence has ended. The registers therefore equal the original's from
  the third cycle of the sequence (the first of ``ENERGY``) to its end, and ``modulation_qam``, which follows
  ``llr_scale`` a cycle later, from the fourth. In the second cycle (``ALIGN``) they hold the value loaded in the
  cycle before the start, and nothing reads them there. After ``DONE`` they are not read until the next
  sequence's ``ENERGY`` step.

Sequencer phase (slice 108)
  In the ``IDLE`` step the mutant sets ``phase`` to 7 in every cycle, the original only at the start. ``phase``
  counts only while ``busy`` is high, and ``busy`` is low in every ``IDLE`` cycle: it rises as the step leaves
  ``IDLE`` and falls as it returns, and the default branch, which leaves it alone, is never reached because
  ``step`` only takes the named codes. ``phase`` is read only in the ``LOAD`` and ``FINISH_WAIT`` steps. At the
  start both set it to 7, so the two are equal from then on.

Descriptor bank 1 (top 21)
  The clock gate of buffer 1's descriptor register opens for a write into that register or while the slice's
  registered reset is low, so the mutant writes a bit pair only in reset cycles, from the port register of
  ``in_desc`` (0 after the first reset edge). Buffer 1's descriptor reaches the QR sequencer and the tag
  registers only for a slot whose processing starts from buffer 1, and the complete reception of that slot has
  written all 13 bit pairs after the reset. The tag registers, which also load during a reset, then take buffer
  0's descriptor, because both buffers are free after the first reset edge.

Read of the other buffer (top 98)
  With the compare stuck, every read also reaches the SRAMs of the buffer that is not processed, at the read
  address, or at the write address in a cycle in which a reception writes another SRAM of that buffer. Such a
  read writes nothing, so both buffers hold what they hold in the original, and only the other buffer's read data
  changes. The slot reader takes words only from the buffer that it processes, and after each start it takes its
  first word only after its own first read, so the changed data never reaches an output. This is the case that
  ``signoff`` sets aside as a read that no output uses, an analysis that did not finish on the top.

Not covered
-----------

- The bench cannot see inside the design, so the review's assertions on the output FIFO (R5) and on
  gated control flops at the end of reset (R8) are not in it. R5 is covered by loss at the port and
  R8 by the random-start run and the four-state check.
- R1's directed case (a slice's grant blocked for 3 cycles while its FIFO holds two beats) is
  approached at the port only, with periodic ``llr_ready`` patterns that hold the port for 3 cycles.
- The counters' saturation at 0xFFFF is not reached by any run.
- Scan mode is not exercised by the bench: ``test_mode`` and ``scan_en`` stay low. The chains are checked on the
  netlists instead by ``tests/scan/run_scan_shift.sh`` (``make scan-shift``): with ``scan_en`` and ``test_mode``
  high and both resets released, it shifts a pattern longer than each chain through all 18 chains of the top,
  the slice netlists instantiated under it, and checks each chain's length and polarity against a count of its
  scan flops in the netlist. It has been run on placed netlists only (the slice's detailed placement and a top
  placed against planned views): 18 chains passed, and a copy with chain 16 cut failed, as
  ``make scan-shift-rejected`` requires. The routed netlists do not exist yet.
- The ``final`` revision runs the same bench on the patched RTL with ``DESIGN=designs/calicut_mud_final.json
  tests/run_bench.sh`` (12 runs, the workload on ``final_workload``). No run there resets the core during a
  midamble or during the rotation, and ``final_rotation`` and ``final_phases`` run without the base cases, because
  the bench keeps one data-vector count for all the cases of a run. The four-state check takes the final RTL with
  ``DESIGN=designs/calicut_mud_final.json tests/xcheck/run_xcheck.sh``; on the final RTL of 95bcaf6 it passed
  (313 core cycles from edge 10 of the reset, 0 unknown samples, 26 December 2026). With the credit checks and the corner case's slot 4, the 11 runs passed on a copy of the final RTL made as
  ``make`` makes it (26.5 s, 25 December 2026).
- R2, R10 and R11 are outside the bench (model, floorplan and global route).
- The credit checks run once, in ``backpressure`` seed 2, with every feed at skew 0. The second slots of the
  release are compared for their first 64 beats and then cut by a core reset, not drained.
- Of the six equivalent changes, only the per-update step of the preamble power's argument is proved by a tool
  (``tests/formal/prove_power_tree.sh``). The rest of that argument and the other five rest on the reasoning
  written above, which no tool has checked.
- Each reset released in mid-traffic is run at one random skew (0 to 8 for the core reset of
  ``resets`` seed 1, 9 to 16 for that of ``feeds`` seed 2), not at every skew and feed order. A fabric
  reset does not touch the deskew.
