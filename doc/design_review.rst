Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each row below gives a failing case that the review worked through the plan, its severity, the change
made, and the test or run that covers it. Rows S1 to S4 come from a second reading of the plan against
the requirements, in which nothing was run; each was taken into the specification as stated.

A cover named "planned" has no passing test yet. The verification plan (doc/verification.rst) and the
run records under runs/ give the present state of each test.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With ``out_ready`` registered inside the slice and the merge node's ready also from a flop, the
       ready loop is two cycles long and the two-entry skid buffer covers one. With five slices
       emitting in one 16-cycle period, a beat is dropped and another repeated, and the slot still
       counts 480 beats.
     - High
     - The slice uses ``out_ready`` directly, only for its output register enable and FIFO read.
     - Bench runs ``workload`` and ``backpressure`` (per-tag in-order scoreboard).
   * - R2
     - The final revision rotates filter row k by user k's midamble phase but leaves the cancellation
       coefficients unrotated. With users 1 and 2 at +10 and -10 degrees and no noise, users 1 and 0
       are decided wrongly, worse than no correction.
     - High
     - Each coefficient r_kj / d_k is rotated by user j's phase less user k's, and its 1x and 3x
       multiples are recomputed.
     - Model report (rotation case), final-revision cases under tests/cases/final_*.
   * - R3
     - Dividing the MMSE output by r_kk leaves the bias SINR/(SINR+1): at 10 dB an outer 16QAM point
       lands at 2.73 against a threshold of 2.
     - Medium
     - Row k is divided by d_k = r_kk - sigma^2/r_kk (in the project's terms, by n_k - mu2 on
       unnormalized columns); cancellation uses r_jk / d_j and the LLR gain uses r_kk^2/sigma^2 - 1.
     - Model report (unbiased normalization case); bench compares every LLR with the model.
   * - R4
     - On a channel with 0.6 adjacent-beam coupling and sigma^2 = 0.03, SQRD's first layer is at
       6.5 dB where optimal ordering gives 8.7 dB.
     - Medium
     - None: the requirements ask the QR sequencer to order the users, and SQRD is the standard
       low-cost rule. The model reports the loss against optimal ordering, and the specification
       states it.
     - Model report (ordering loss); bench checks the RTL's order through the LLRs.
   * - R5
     - The filter stalled only on a full output FIFO, with six or more cycles of cancellation and LLR
       between them. With ``llr_ready`` low from cycle 0 and four CMAC units, the fifth vector reaches
       a full four-entry FIFO.
     - High
     - A vector enters the filter only when an FIFO entry is reserved for it behind everything in
       flight; the FIFO is four entries deeper than the largest in-flight count.
     - Bench run ``backpressure`` (long stalls) with the FIFO overflow check.
   * - R6
     - After a core-only reset the core's configuration copy returns to defaults while the AHB
       registers keep the programmed values, and every later slot runs with the wrong descriptor.
     - High
     - The fabric re-sends the whole configuration whenever the core leaves reset; the core copy has a
       loaded flag that the dealer waits for; writes during a core reset are taken and sent afterwards.
     - Bench run ``resets``.
   * - R7
     - Popping when all four FIFOs hold a sample keeps any skew; holding heads at a strobe while one
       feed's strobe is missing overflows the others after 16 cycles.
     - High
     - A head at a strobe waits at most 8 cycles for the others; all resume together; a time-out
       flushes every head to its next strobe and counts a deskew error.
     - Bench runs ``feeds``.
   * - R8
     - With ``scan_en`` low and the functional enable cleared by the first reset edge, gated flops get
       no further edges, so a slice keeps stale beats across a reset and flops stay unknown from
       power-up.
     - High
     - Every clock gate is open while its domain's reset is asserted.
     - Four-state simulation (tests/xcheck), bench run ``resets``.
   * - R9
     - The fabric reset synchronizer keeps the slave in reset for two more edges while HREADYOUT is
       high, so a write issued right after the release ends OKAY and is lost.
     - High
     - A transfer that starts while the synchronizer still holds reset gets wait states and completes
       once reset ends.
     - Bench runs ``resets`` (access in each of the first four fabric cycles after release).
   * - R10
     - A slice outline of 118 x 132 um, sized from the base revision, puts the final revision at
       57.4% utilization, above 56%, after the outline is frozen.
     - High
     - The outline is sized from the final revision's area (about 15,970 um2, 121 x 132 um), with the
       midamble's area measured by synthesizing its patch on a copy before the freeze.
     - Planned: both revisions placed in the frozen outline, read by the floorplan check. The RTL came
       out at 2.5 times the estimated area, so the outline is provisional (runs/slice-base-place.rst).
   * - R11
     - The 10 um channel offers 273 tracks on M4 and M6 and the through traffic was 256 (94%), with up
       to 113 more wires beside each merge node.
     - Medium
     - The descriptor goes over two wires in 13 beats, M2 carries local hops, each column's register
       stage and merge node are placed under their slice pins, and no M5 or M6 straps run along the
       channel.
     - Top-level global route against the planned slice abstract on the plan's outline: no overflow,
       M4 69 to 71% and M6 42 to 43% beside columns 1 and 2. Not repeated in the grown outline.
   * - S1
     - The top's IR-drop check gives the eight slices no power, so the 2% limit is judged on the top
       cells alone and leaves out 96 mW of SRAM power and about 208,000 slice cells.
     - High
     - The top's sign-off configuration gives every slice a power figure (macro_mw) taken from the
       slice's own sign-off power under the workload, including its 12 mW of SRAMs.
     - Sign-off's power and ir checks of the top, with each slice at its own sign-off power (49.4 mW,
       run slice-base-r12; 407.4 mW for the top in run top-base-r14).
   * - S2
     - A fabric reset during a configuration transfer resets the held data while the core samples it,
       so the core can load a mixture of old and default bits.
     - High
     - Held-data registers of every crossing are never reset; only request and acknowledge are, and
       new held data is loaded only after the other side's handshake has cleared.
     - Bench run ``resets`` (fabric reset in each cycle of a transfer).
   * - S3
     - The reset synchronizer's output falls asynchronously and feeds synchronous reset logic, so
       flops see the reset in different cycles and ``llr_valid`` can stay high with a cleared tag.
     - High
     - The synchronizer's output passes two plain flops before any logic or clock gate uses it, so
       assertion is synchronous too; the minimum reset length counts these cycles.
     - Bench run ``resets``; the reset distribution is timed as a synchronous path in the flow's
       timing reports.
   * - S4
     - A strobe after 200 vectors aborts slice 2's slot while its vector starts slice 3's slot, so the
       bus carries start and abort in one cycle with only slice 3's valid; an abort qualified by valid
       is missed by slice 2.
     - Medium
     - ``in_abort`` is sent with the early strobe's vector, ignores ``in_valid``, discards only a
       reception in progress, and takes effect before ``in_start`` in the same cycle.
     - Bench runs ``feeds`` (short slots); the shell's own slice-level self-test drives an abort in
       the same cycle as the next start.

Top clock structure
-------------------

The top's clock structure was changed after run top-base-r14 (a spine with register groups below it, in the
physical design guide's "Clock tree"), and the new plan was reviewed once more by a reviewer who had only the
requirements, the specification and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The planned slice views count their arcs from the slice's register clock, but the balance makes the
       slice pins lead the top's registers by the slices' insertion delay (270.3 ps at SS). On planned views
       the slice's registers would sit 270 ps early: top-to-slice setup loses 270 ps at SS (the slice's scan
       inputs -158 ps), and every slice output misses hold at FF by about 146 ps.
     - High
     - ``scripts/slice_abstract.py`` writes an insertion delay of zero beside each planned view, so that the
       balance gives the slice pins no lead on them; the lead comes only with the slice's own views.
     - Planned views in ``make planned``; the top's builds on built views (run top-base-r15).
   * - C2
     - The top's power grid section took 25 mW per slice from the architects' 26,000 cells; at the corrected
       80,000 cells a slice draws 52 to 54 mW, and eight slices about twice the current.
     - Medium
     - The top takes each slice's sign-off power (49.4 mW in run slice-base-r12) and the grid is sized for
       the top's 407.4 mW (physical design guide, "Top power grid").
     - Sign-off's ir check of the top (run top-base-r15).

The review worked further cases without a fault: the spine's geometry and buffer pitch (its optimum near 110 um),
setup and hold across the slice boundary with 5% OCV on the paths that are not common, port skew and the fabric
tree's spread, the lead's drift once routed, hold between the top's registers and on scan hops between groups,
clock slew on the spine and the delay chains, the channel's tracks with the spine's double-width rule (87% in the
worst stretch), clock gates and their enables, and the power of the spine and its delay buffers (about 0.8 mW).

