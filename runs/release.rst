Release 1.0
===========

Release 1.0 is commit 580ce79 and delivers both revisions of the block. Its
sign-off rests on one ``make signoff`` from a clean checkout of that commit
and on the sign-off command's release runs on the layouts that it built.

``make signoff THREADS=8 SIGNOFF_JOBS=6 RECORD=1`` ran in a fresh clone of
580ce79 with an empty ``build/`` and the specification's lock beside it, from
09:34:52 to 12:27:20 UTC on 2026-12-21 (2 hours 52 minutes). Synthesis to GDS
of both revisions with their views took 8 minutes, the two whole sign-off
runs side by side 2 hours 16 minutes, and the project's checks of both
layouts side by side 28 minutes. The DEF hashes are those of the earlier
signed-off layouts (base ``9d22023b``, ECO ``1e0f6735``). Both whole runs
ended in SIGNOFF PASS (base 29 passed, ECO 30 passed, the lock item passed
in both), every project check passed, and the figures that ``RECORD=1``
wrote equal the committed ``runs/signoff.csv`` (``runs/signoff.rst``, Both
revisions from a clean checkout).

The release runs (``signoff run ... --release -j 5 --out`` a folder of their
own) then read the same clone and its layouts, the base from 12:05 and the
ECO from 12:27, side by side with the project's checks and then with each
other. A release of over 10,000 cells leaves out the kit's extra DRC rule
sets, which the whole runs passed.

.. list-table::
   :header-rows: 1

   * - Revision
     - Commit
     - Time
     - Verdict
   * - base
     - 580ce79
     - 47 minutes
     - SIGNOFF PASS pordenone_bb: 30 passed
   * - ECO
     - 580ce79
     - 52 minutes
     - SIGNOFF PASS pordenone_bb_eco: 31 passed

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 118 s
   PASS  slack        42 of 42 items passed, 583 s
   PASS  lvs          11 of 11 items passed, 1478 s
   PASS  drc          3 of 3 items passed, 2112 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 2681 s
   PASS  mutants      2 of 2 items passed, 2757 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pordenone_bb: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        42 of 42 items passed, 585 s
   PASS  frozen       5 of 5 items passed, 678 s
           note: pins: frozen.except allows 17 changes
   PASS  lvs          11 of 11 items passed, 2017 s
   PASS  sdc          23 of 23 items passed, 2129 s
   PASS  drc          3 of 3 items passed, 2916 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pordenone_bb_eco: 31 passed; not applicable: rebuilt, levels, faults

The recorded figures of both runs equal the committed ones, among them setup
slack +0.190 ns, hold slack +0.085 ns, ``eco_cells`` 0 and 256 ``hclk``
cycles for the slowest candidate's software loop.

Views
-----

``make views`` and ``make eco-views`` built these in the same clone, into
``build/pordenone_bb/views`` and ``build/pordenone_bb_eco/views``
(``doc/integration.rst``, Views and constraints). Hashes are the first eight
hex digits of SHA-256.

.. list-table::
   :header-rows: 1

   * - View
     - Base
     - ECO
   * - ``pordenone_bb.gds``
     - ``bef8a86b``
     - ``6b37c00c``
   * - ``pordenone_bb.v`` (base with filler cells, ECO without)
     - ``73eb0e49``
     - ``f46f0ddf``
   * - ``pordenone_bb.lef`` (abstract)
     - ``e0f557d3``
     - ``66c898ee``
   * - ``pordenone_bb.sdc``, ``pordenone_bb.pins``
     - built
     - built
   * - ``pordenone_bb_{slow,typ,fast}.lib``, ``pordenone_bb_{slow,typ,fast}.spef``
     - built
     - built

Earlier runs
------------

The first ``make signoff`` from a clean checkout, of commit 87737dc, had no
lock beside its clone and ran the checks one after the other (3 hours 25
minutes; SIGNOFF PASS, 28 and 29 passed). Release runs of the same layouts
passed at commits 6c8ea1d (base, 30 passed) and cf86a80 (ECO, 31 passed). The
run of 580ce79 above replaces them as the release record, since it puts the
clean-checkout ``make signoff`` and the release runs at one commit.

Open at release
---------------

One row stands in ``signoff/pending``, and it is a limit of the sign-off
command: in func mode its sdc check binds the included limits' budgets for
the ECO revision's sample inputs and stream outputs (3.0 and 3.4 ns) ahead of
the revision's 3.9 and 4.0 ns, in every form that the configuration can give
them, and it still did so when the first form ran again at version 1.6d
(``runs/eco.rst``, Port budgets in the sign-off configuration). The
revision's constraints carry its budgets, its slack is timed with them, and
the project's port budget check in the same ``make signoff`` held them (176
ports, none below its budget). The release runs do not judge project rows,
so both verdicts are SIGNOFF PASS.

Three mutants survive the mutant check, which passes its bars
(``runs/mutants.rst``). Density is not checked by the command, and the block
carries no metal fill.
