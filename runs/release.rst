Release 1.0
===========

Release 1.0 delivers both revisions of the block. Its sign-off rests on two
runs of the sign-off command on the layouts that ``make signoff`` rebuilt
from a clean checkout.

``make signoff`` (``THREADS=8 SIGNOFF_JOBS=6 RECORD=1``) ran in a fresh clone
of commit 87737dc with an empty ``build/``, from 03:52 to 07:18 UTC
(3 hours 25 minutes). Synthesis to GDS of both revisions with their views took 7
minutes, the two whole sign-off runs side by side 2 hours 7 minutes, and the
project's checks of both layouts the rest. Both whole runs ended in SIGNOFF
PASS (``runs/signoff.rst``, Both revisions from a clean checkout).

The release runs (``signoff run ... --release -j 5``) then read the same
layouts from a clone of the later commits named below, with the
specification's lock beside it. Between 87737dc and those commits only the
testbench (bus access times and the bus figure), the project's own checks,
the make rules of the checks and views, and the documents changed. No file
that synthesis or the layout reads changed, and both rebuilt DEF files have
the signed-off hashes. A release of over 10,000 cells leaves out the kit's
extra DRC rule sets, which the whole runs passed.

.. list-table::
   :header-rows: 1

   * - Revision
     - Commit
     - Time
     - Verdict
   * - base
     - 6c8ea1d
     - 56 minutes
     - SIGNOFF PASS pordenone_bb: 30 passed
   * - ECO
     - cf86a80
     - 58 minutes
     - SIGNOFF PASS pordenone_bb_eco: 31 passed

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 131 s
   PASS  slack        42 of 42 items passed, 1032 s
   PASS  lvs          11 of 11 items passed, 1936 s
   PASS  drc          3 of 3 items passed, 2419 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pordenone_bb: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        42 of 42 items passed, 882 s
   PASS  frozen       5 of 5 items passed, 1193 s
           note: pins: frozen.except allows 17 changes
   PASS  sdc          23 of 23 items passed, 1409 s
   PASS  lvs          11 of 11 items passed, 2269 s
   PASS  drc          3 of 3 items passed, 3485 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pordenone_bb_eco: 31 passed; not applicable: rebuilt, levels, faults

The recorded figures of both runs equal those of the whole runs, among them
setup slack +0.190 ns, hold slack +0.085 ns, ``eco_cells`` 0 and 256
``hclk`` cycles for the slowest candidate's software loop.

The views of each revision are built by ``make views`` and ``make
eco-views`` (``doc/integration.rst``, Views and constraints).

Open at release
---------------

One row stands in ``signoff/pending``, and it is a limit of the sign-off
command: in func mode its sdc check binds the included limits' budgets for
the ECO revision's sample inputs and stream outputs (3.0 and 3.4 ns) ahead of
the revision's 3.9 and 4.0 ns, in every form that the configuration can give
them (``runs/eco.rst``, Port budgets in the sign-off configuration). The
revision's constraints carry its budgets, its slack is timed with them, and
``make check-port-budgets REVISION=eco`` holds them (176 ports, none below
its budget). The release runs do not judge project rows, so both verdicts
are SIGNOFF PASS.

Three mutants survive the mutant check, which passes its bars
(``runs/mutants.rst``). Density is not checked by the command, and the block
carries no metal fill.
