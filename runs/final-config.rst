Sign-off configurations of the final revision
---------------------------------------------

The final revision is the base RTL with ``eco/0001-midamble.patch`` applied to a copy, built in the base's
outline with the base's pins. It is signed off by its own configurations, ``signoff/mud_slice_final.toml`` and
``signoff/calicut_mud_final.toml``, which write to ``build/signoff/mud_slice-final`` and
``build/signoff/calicut_mud-final``, so that a run of the final revision never empties the base's folders.

Each includes its level's locked limits unchanged, so the final revision is held to the same goals as the base:
the slice's longest slot at most 4,096 cycles and its die area at most 28,326 um2, and at the top 1,000 accepted
vectors per 1,000 and a die area of at most 266,636 um2. These goals are judged on the final bench's figures,
since the top names ``designs/calicut_mud_final.json`` and the slice ``designs/mud_slice_final.json``. The final
bench's longest slot reads 3,549 cycles at ``NUM_CMAC`` = 3 (final bench, b630c25), against 3,081 for the base.
No goal was added. The final revision's ceiling of 56% utilization is held by ``make check-layout REV=final`` on
the placed slice, because sign-off's ``utilisation_pct`` is read on the routed database.

Why the base configurations are repeated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration can include another configuration, and ``signoff validate`` accepts it. Nothing in an included
file can be overridden, though, and the base files set ``name`` and ``[vars]`` ``rev``. Both trials were
refused::

   SIGNOFF ERROR: build/final-cfg/trial/inc_over.toml: vars.rev is already set, to another value, by an included file
   SIGNOFF ERROR: build/final-cfg/trial/inc_name.toml: name is already set, to another value, by an included file

A final configuration that includes the base one would therefore run as the base unless every caller gave
``-D rev=final``, and ``signoff validate`` takes no ``-D``. The final files repeat the base files instead. They
differ from them in these lines only:

.. list-table::
   :header-rows: 1

   * - Entry
     - Base
     - Final
   * - ``name``
     - ``mud_slice-$rev``, ``calicut_mud-$rev``
     - ``mud_slice-final``, ``calicut_mud-final``
   * - ``design``
     - ``designs/mud_slice.json``, ``designs/calicut_mud.json``
     - ``designs/mud_slice_final.json``, ``designs/calicut_mud_final.json``
   * - ``[files]``
     - ``build/LEVEL-$rev/...``
     - ``build/LEVEL-final/...``, the slice's layout by ``variant`` (``final`` or ``final_eco``)
   * - slice views and report (top)
     - ``build/mud_slice-base/views``, ``build/signoff/mud_slice-$rev/report.json``
     - ``build/mud_slice-final/views``, ``build/signoff/mud_slice-final/report.json``
   * - ``macro_mw.mud_slice`` (top)
     - 49.4 mW, run slice-base-r12
     - not set, so sign-off takes the final slice's own power from its report
   * - ``[frozen]``
     - none
     - start at the base's ``6_final.odb`` of the level, keep ``ports``, ``pins``, ``pin_order``, ``outline``

The top's 864 feed points a rail were written again by ``scripts/bump_model.py``, whose output equals the base
file's table line for line. When you change the base configuration of a level, change the final one with it.

Proof of the frozen check
~~~~~~~~~~~~~~~~~~~~~~~~~

``make frozen-rejected`` writes copies of each level's base database with ``scripts/damage_layout.py``, points a
copy of the level's final configuration at each, and runs ``signoff run ... --only frozen -j 2`` with its own
``--out`` under ``build/final-cfg/LEVEL/``. Because [frozen] reads only the two layouts, the slice's trial names
``designs/mud_slice.json`` and the top's reads the base slice's views. The target was run on the work tree of
9af3fc3 with the top's start moved to a copy of run top-base-r14's database, because the base top was being
rebuilt::

   make frozen-rejected FROZEN_TOP_START=build/top-r14-results/asap7/calicut_mud/base/6_final.odb

It ended with status 0 after 1,614 s, using at most 3.1 GB. Each check took 105 to 258 s on the shared machine.

.. list-table::
   :header-rows: 1

   * - Copy
     - Slice (run slice-base-r12)
     - Top (run top-base-r14)
   * - ``resize``: one buffer swapped for its SLVT twin
     - PASS, 4 of 4 items, ``cells_resized=1``
     - PASS, 4 of 4 items, ``cells_resized=1``
   * - ``pin-shift``: one pin moved one track (0.048 um) along its edge
     - FAIL on pins, pin order passes
     - FAIL on pins, pin order passes
   * - ``pin-swap``: that pin and its neighbour swapped
     - FAIL on pins and pin order
     - FAIL on pins and pin order
   * - ``outline``: die cut by one site on an edge without signal pins
     - FAIL on outline (east edge, 0.054 um)
     - FAIL on outline (north edge, 0.27 um)

Lines from the reports::

   PASS  frozen       4 of 4 items passed, 126 s
   fail pins: 1 changes: out_valid (was M5 82.992 173.862 83.016 174.15, is M5 83.04 173.862 83.064 174.15)
   fail pin_order: 3 changes: feed0_slot (was left edge after feed0_valid, is left edge after feed0_sample[23]), ...
   fail outline: 1 changes: die (was 0.0 0.0 162.648 174.15, is 0.0 0.0 162.594 174.15)
   fail outline: 1 changes: die (was 0.0 0.0 722.412 369.09, is 0.0 0.0 722.412 368.82)

The first trial used an unchanged copy of the slice's database as the final layout, and sign-off refused it,
so that the check cannot pass on that case::

   ERROR frozen       0 of 1 items passed, 11 s
           error run: frozen.start is the final layout itself

The passing copy therefore carries one resized buffer, a change outside the keep list, as the real final layout
carries the midamble's logic.

What was not run
~~~~~~~~~~~~~~~~

Neither level of the final revision has been built, so the real frozen check of either level has not run, and
no other check of the final configurations has run, apart from ``signoff validate``, which passes on both.

``designs/mud_slice_final.json`` does not exist yet. Every check of the slice's final configuration fails
until it does::

   ERROR frozen       0 of 1 items passed, 0 s
           error run: design: there is no file designs/mud_slice_final.json

It must list the slice's sources under ``build/rtl-final`` and the final bench's runs, as
``designs/calicut_mud_final.json`` does for the top.

The top's trials started from the copy of run top-base-r14, not from the rebuilt base top that
``FROZEN_TOP_START`` names by default, so ``make frozen-rejected`` must be run again once that database exists. The
top's ``outline`` copy leaves the north edge's supply pins 0.27 um beyond the die, and the frozen check judges
their shapes only, which are unchanged.

Not checked: that sign-off takes each slice's power from the final slice's report when ``macro_mw`` is not set
(the power and ir checks were not run), that the lock check accepts the new configurations, whether the rows of
``signoff/pending`` keyed ``mud_slice`` and ``calicut_mud`` cover the ``-final`` runs, and whether the
``[[allow]]`` and ``[[crossing]]`` lists, copied from the base, fit the final netlists.
