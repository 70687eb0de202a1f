Reference model
===============

The reference model is a bit-exact Python description of one detector slice, for both revisions. It takes the 512
vectors of a slot and its configuration, and it returns every intermediate value and the LLR words that the slice
must send. The arithmetic that it implements is given in the Arithmetic section (``doc/spec/arithmetic.rst``).
The model needs Python 3 and numpy only.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/fixed_point.py``
     - rounding, saturation, normalization, reciprocal and square root
   * - ``model/sequences.py``
     - pilot preamble and midamble sequences
   * - ``model/detector.py``
     - the slice's units: ``correlate``, ``noise``, ``qr``, ``filter``, ``sic``, ``llr``, the midamble phase and
       rotation, and ``run_slot`` for a whole slot
   * - ``model/reference.py``
     - the same detector in floating point, and post-detection SINR for a given ordering
   * - ``model/channel.py``
     - beam channels, symbols, noise and 12-bit quantization
   * - ``model/gen_cases.py``
     - writes the test cases in ``tests/cases/``
   * - ``model/dump_vectors.py``
     - writes per-unit vectors of a case for unit testbenches
   * - ``model/report.py``
     - ordering loss, unbiased normalization and midamble rotation figures
   * - ``model/qr_schedule.py``
     - cycle estimate of the QR sequencer
   * - ``tests/test_model.py``
     - checks of the fixed-point model against the floating-point reference

Commands
--------

Run every command from the root of the checkout.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 model/gen_cases.py``
     - rewrites every case folder in ``tests/cases/`` (deterministic, about 1 s)
   * - ``python3 model/dump_vectors.py tests/cases/base_short build/stream/vectors``
     - per-unit vector files in the named folder
   * - ``python3 tests/test_model.py``
     - model checks, ending in ``MODEL TEST PASS`` or ``MODEL TEST FAIL`` (about 1 s)
   * - ``python3 model/report.py``
     - the figures below (about 8 s)
   * - ``python3 model/qr_schedule.py``
     - QR cycle estimate per ``NUM_CMAC``

Test cases
----------

Each case is a folder ``tests/cases/<revision>_<name>/`` with four files. ``slots.hex`` holds 512 lines per slot,
each a 96-bit vector ``{beam3, beam2, beam1, beam0}`` with I above Q in every 24-bit beam field. ``config.hex`` holds
the ``SLOT_CFG`` value of each slot. ``expect.hex`` holds one 96-bit ``llr_data`` word per data vector (480 per slot in
the base format, 464 in the midamble format). ``case.txt`` starts with the lines ``slots N`` and
``data_vectors M``, then describes the case and every slot. The hex files start with one ``//`` comment line, which
``$readmemh`` skips. The files are generated, so you change the generator and never the files.

.. list-table::
   :header-rows: 1

   * - case
     - slots
     - purpose
   * - ``base_workload``
     - 40
     - sustained workload: mixed user masks and modulations, every LLR scale, a new channel per slot
   * - ``base_short``
     - 3
     - backpressure, reset and skew runs, all users active
   * - ``base_reset``
     - 8
     - reset runs; slots 2 and 5 use the ``SLOT_CFG`` reset value, slot 6 has no active user
   * - ``base_corner``
     - 5
     - inputs that reach the QR's clamps and ties: zero samples, one nonzero preamble sample, clipped full-scale
       noise, two users on one channel column, and a weak user beside three strong ones, which drives the first
       cancellation layer past its 18-bit clamp at both signs
   * - ``base_unbiased``
     - 4
     - one 16QAM user at 10 dB, the unbiased normalization
   * - ``final_workload``
     - 12
     - midamble format with a phase step of up to 15 degrees per user after the midamble
   * - ``final_rotation``
     - 3
     - midamble format without added noise, users 1 and 2 at +10 and -10 degrees in slots 0 and 1, and all four
       users at +120, -30, +75 and -150 degrees in slot 2; every decision is right
   * - ``final_phases``
     - 5
     - midamble format on the channel of ``final_rotation`` without added noise, all four users 16QAM and turned
       by that case's slot 2 phases in other orders or negated, 30 degrees or more each; every decision is right

In every case both the first data vector of each slot and its first LLR word differ from those of every other slot
of the case, so a testbench can recognize a slot by either. The model's own decision error counts are listed in
``case.txt`` (23 axis decisions of 96,960 are wrong in ``base_workload``).

Per-unit vectors
----------------

``model/dump_vectors.py`` writes one packed hex word per line. The two comment lines at the top of each file name
the fields from the most significant end. Cancellation and LLR files give values per layer, in detection order,
while ``llr_data`` is in user order.

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - contents
   * - ``correlator_in.hex``
     - preamble vector
     - the 32 preamble vectors of every slot
   * - ``correlator_out.hex``, ``qr_in.hex``
     - slot
     - ``C`` and ``P``, and for the QR also the descriptor fields
   * - ``qr_out.hex``
     - slot
     - every register that the stream datapath reads
   * - ``qr_debug.hex``
     - slot
     - ``mu2``, block scale, ``mu_s``, ``s``, norms, gaps and their reciprocals
   * - ``filter.hex``
     - data vector
     - the vector and ``u`` per layer
   * - ``sic.hex``
     - data vector
     - ``u``, ``z`` (saturated to 18 bits) and decisions per layer
   * - ``llr.hex``
     - data vector
     - ``z`` per layer and the ``llr_data`` word
   * - ``qr_out_second.hex``, ``midamble.hex``
     - midamble slot
     - rotated second-half registers, midamble sums and phasors

Model checks
------------

``tests/test_model.py`` compares the fixed-point model with the floating-point reference on 24 random slots (both
formats, 10 to 30 dB, random masks and LLR scales), checks inactive users, checks the widths of the Widths table of the
Arithmetic section on 300 stress slots, and checks that every committed case equals a fresh run of the generator. The floating-point reference runs in the fixed-point model's order, and clamps its LLR
gain to the largest value of the 16-bit register.

.. list-table:: Bounds and the values of the run ``python3 tests/test_model.py``
   :header-rows: 1

   * - quantity
     - bound
     - measured
   * - filter output error, largest
     - 48 Q.12 LSB
     - 17.3
   * - filter output error, rms
     - 8 Q.12 LSB
     - 1.80
   * - decisions that differ
     - 0.1%
     - 0
   * - LLRs that differ by more than 1
     - 0.1%
     - 0
   * - cancellation coefficient error (relative where above 1)
     - 2^-9
     - 1.36e-3
   * - LLR gain relative error
     - 0.5%
     - 0.33%
   * - midamble phasor error
     - 2^-11
     - 3.3e-4
   * - order against floating-point SQRD, slots without a near tie (1%)
     - equal
     - equal on 15 of 15

The checks were seen to fail on a broken model. ``python3 tests/test_model.py --inject bias`` scales every filter row
by 7/8, and the run ends in ``MODEL TEST FAIL (18 checks)``, with a filter output error of 3278 LSB, 1.2% of
decisions different and every committed case's expected LLRs changed. ``--inject threshold`` moves the 16QAM
threshold to 3600 and fails 9 checks (LLRs against the reference and the committed cases).

Figures
-------

The figures below were printed by ``python3 model/report.py`` with its default arguments (seed 100, 2,000
channels, 200 slots).

Ordering loss
~~~~~~~~~~~~~

SQRD takes the column of least norm first, which is not always the best order. The report compares it with the best
of all 24 orders, judged by the smallest post-detection SINR over the layers and then by the SINR of the first
detected layer, with ideal cancellation and the true channel.

.. list-table::
   :header-rows: 1

   * - channel set
     - SQRD differs from best
     - loss of smallest layer SINR
     - loss of first-detected layer SINR
   * - 2,000 random beam channels (coupling 0.15 to 0.6, amplitudes 90 to 260 LSB, 8 to 25 dB)
     - 41.9%
     - mean 0.007 dB, 99th percentile 0.21 dB, worst 1.62 dB
     - mean 0.016 dB, worst 3.20 dB

On an equal-power real tridiagonal channel with 0.6 adjacent-beam coupling and a noise variance of 0.03 of the
symbol energy, SQRD detects first a layer at 6.99 dB, and no order does better: the best order gives 6.99 dB for the
first-detected layer and for the smallest layer too. The earlier estimate of 6.5 dB against 8.7 dB for this
channel is therefore not reproduced by the model. The channel's phases and powers behind that estimate are not known,
so the model cannot check it further.

Unbiased normalization
~~~~~~~~~~~~~~~~~~~~~~

One 16QAM user at 10 dB matched-filter SNR, the others inactive, over 200 slots of 480 data vectors (LLR scale 16):

.. list-table::
   :header-rows: 1

   * - detector
     - mean outer point
     - mean amplitude LLR, inner / outer
     - mean sign LLR, + / -
   * - fixed point
     - 2.975 (standard error 0.009)
     - +7.92 / -7.95
     - +17.72 / -17.68
   * - floating point
     - 2.976 (0.009)
     - +7.91 / -7.95
     - +17.72 / -17.68
   * - floating point, true channel and noise
     - 3.000 (0.002)
     - +7.60 / -8.00
     - +17.70 / -17.65
   * - divided by ``r_kk`` (biased)
     - 2.707 (0.007)
     - 
     - 

With the true channel the outer points average 3.000. With the 32-symbol channel estimate they average 2.975,
because the estimate's own noise adds about 256 sigma^2 to the column energy, which predicts 2.963 at 10 dB. The
LLR means are symmetric within 0.5% for the estimated channel.

Midamble rotation
~~~~~~~~~~~~~~~~~

Users 1 and 2 are turned by +10 and -10 degrees from the midamble on, all four users are 16QAM on the tridiagonal
channel (200 LSB, 0.6 coupling), and no noise is added. Over 200 slots (46,400 second-half vectors):

.. list-table::
   :header-rows: 1

   * - correction
     - vectors with a wrong decision
   * - rows and coefficients rotated
     - 0
   * - rows rotated, coefficients not
     - 26,709 (user 0 on 20,993, user 1 on 26,709)
   * - no correction
     - 8,730

Rotating only the filter rows does worse than no correction, and rotating the coefficients by the phase difference
removes every error.

Known limits
------------

* The regularization is ``s^2`` with ``s`` the floor of a square root, so at high SNR, where ``s`` is a few hundred,
  the LLR gain is low by up to about ``2/s`` (0.33% in the model checks).
* The LLR gain saturates at 255.996 (Q8.8). Above that, small metrics give smaller LLRs than the ideal, which
  happens only where nearly every LLR is at 31 anyway.
* The coefficient ratio of the QR update is Q6.11 and saturates at 64. A user about 36 dB weaker than a strongly
  coupled neighbour is then not fully projected out. The test channels stay well inside this.
* The QR cycle count is an estimate from operation counts, not the sequencer's schedule.
