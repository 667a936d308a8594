Releases
========

Release 1.0.1
-------------

Release 1.0.1 is commit 6c54d2f. It keeps the frozen RTL and the layouts of
release 1.0, and changes three things:

- The ECO revision's port budgets (sample inputs 3.9 ns, stream outputs
  4.0 ns) stand in ``signoff/pordenone_bb_eco.limits.toml``, which the
  revision's configuration includes ahead of the block's limits, so the
  command's sdc check holds them. The pending row and the project's port
  budget check are gone (``runs/eco.rst``, Port budgets in the sign-off
  configuration).
- Each revision's views gain Liberty models in mode ``shift`` at the slow,
  typical and fast corners, and the mode stands in the name of every model
  (``doc/integration.rst``, Views and constraints).
- ``make signoff`` runs the two whole sign-off runs one after the other, base
  first, at 7 jobs, with the base layout's checks beside the ECO run, since
  two runs side by side overran the machine's memory (``runs/signoff.rst``,
  Memory).

Clean-checkout make signoff, release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran at its defaults (``THREADS`` 8, ``SIGNOFF_JOBS`` 7) in
a fresh clone of 6c54d2f with an empty ``build/`` and the specification's
lock beside it, on this machine of 15 cores and 47.2 GiB, from 16:54:16 to
21:07:05 UTC on 2026-12-21 (4 hours 13 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - UTC
     - Time
     - Result
   * - synthesis to GDS of both revisions, with their views
     - 16:54:16 to 17:02:10
     - 8 minutes
     - DEF hashes of release 1.0: base ``9d22023b``, ECO ``1e0f6735``
   * - base whole run, ``-j 7``
     - 17:02:10 to 18:47:44
     - 1 hour 46 minutes
     - SIGNOFF PASS pordenone_bb: 30 passed
   * - ECO whole run, ``-j 7``, with the base layout's checks beside it
     - 18:47:44 to 20:35:28
     - 1 hour 48 minutes
     - SIGNOFF PASS pordenone_bb_eco: 31 passed; base checks passed (18:47
       to 19:23)
   * - ECO layout's checks
     - 20:35:28 to 21:07:02
     - 32 minutes, beside the release runs
     - passed

``signoff/pending`` was empty. Both runs passed the lock and record items
(the figures equal the committed ``runs/signoff.csv``), and the ECO run's
sdc check held the revision's 3.9 and 4.0 ns budgets (23 of 23 items). The
DRC check is the longest path of each run: 6,318 s (base) and 6,450 s (ECO),
most of it in one of the kit's extra rule sets, which runs on one core
while the other checks end within the first 42 minutes.

Memory, sampled every 5 seconds over the whole ``make signoff`` by
``scripts/peak_memory.py`` watching the process tree of the ``make``
command, and by the same sampler inside the rule:

.. list-table::
   :header-rows: 1

   * - Step
     - Peak of the process tree
     - Peak in use on the machine
   * - synthesis to GDS and views
     - 1.9 GiB
     - 2.5 GiB
   * - base whole run alone
     - 24.1 GiB at 17:23 (its minute 21)
     - 24.2 GiB
   * - ECO whole run with the base checks beside it
     - 26.8 GiB at 19:11 (its minute 23)
     - 27.1 GiB

From 19:30 the base release run, and from 20:16 the ECO release run, ran
beside the rule's last steps (below), so the machine figures after 19:30 are
not the rule's alone; the tree of the rule stayed below its 19:11 peak. The
rule's own ``build/signoff/memory.txt`` of this run names its recipe shell
as the base run and counts the ECO run twice in its per-run and
runs-together lines, a fault of the sampler at this commit that commit
7b76679 mends. Its whole-tree line is right, and its machine line includes
the release runs:

.. code-block:: text

   samples: 2921, every 5 s, over 244.9 min
   machine memory: 47.2 GiB
   peak of pordenone_bb: 26.8 GiB at minute 129
   peak of pordenone_bb_eco: 26.3 GiB at minute 129
   peak of the runs together: 53.1 GiB at minute 129
   peak of the whole process tree: 26.8 GiB at minute 129
   peak in use on the machine: 33.9 GiB at minute 186

``make signoff`` at its defaults therefore needs about 27 GiB, and took 4
hours 13 minutes on this machine, of which 3 hours 33 minutes were the two
whole runs.


Release runs, release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release runs (``signoff run <configuration> --release -j 4 --out`` a
folder of their own) read the same clone and its layouts. To land within the
day, each ran beside the end of the ``make signoff``: the base from 19:30:21,
beside the ECO whole run's DRC and then the ECO checks, and the ECO from
20:16:16, beside the ECO run's last DRC rule set, the ECO checks and the end
of the base release run. Each was started with its out-of-memory score
raised, so that the kernel would end it before the rule, and with a watch
that would stop it below 3 GiB of available memory; neither came into play. The
machine's memory in use peaked at 33.9 GiB (20:08). A release of over 10,000
cells leaves out the kit's extra DRC rule sets, which the whole runs passed.

.. list-table::
   :header-rows: 1

   * - Revision
     - Commit
     - UTC
     - Verdict
   * - base
     - 6c54d2f
     - 19:30:21 to 20:24:30 (54 minutes)
     - SIGNOFF PASS pordenone_bb: 30 passed
   * - ECO
     - 6c54d2f
     - 20:16:16 to 21:12:16 (56 minutes)
     - SIGNOFF PASS pordenone_bb_eco: 31 passed

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1090 s
   PASS  lvs          11 of 11 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 2344 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  sdc          23 of 23 items passed, 2548 s
   PASS  ir           2 of 2 items passed, 2766 s
   PASS  mutants      2 of 2 items passed, 3235 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pordenone_bb: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 946 s
           note: pins: frozen.except allows 17 changes
   PASS  lvs          11 of 11 items passed, 1626 s
   PASS  slack        42 of 42 items passed, 2082 s
   PASS  drc          3 of 3 items passed, 2615 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  sdc          23 of 23 items passed, 2636 s
   PASS  ir           2 of 2 items passed, 3298 s
   PASS  mutants      2 of 2 items passed, 3341 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pordenone_bb_eco: 31 passed; not applicable: rebuilt, levels, faults

The record items compare every recorded figure with the committed
``runs/signoff.csv``, among them setup slack +0.190 ns, hold slack +0.085
ns, ``eco_cells`` 0 and 256 ``hclk`` cycles for the slowest candidate's
software loop. The ECO run's sdc check held the revision's own budgets.

Views, release 1.0.1
~~~~~~~~~~~~~~~~~~~~

``make views`` and ``make eco-views`` built these in the same ``make
signoff``. Hashes are the first eight hex digits of SHA-256. The netlists and
abstracts equal those of release 1.0. The GDS files differ from release
1.0's only in the dates of the library header and of the 344 cell headers
(a record-by-record comparison of the two streams, of 11,761,343 base and
11,763,424 ECO records).

.. list-table::
   :header-rows: 1

   * - View
     - Base
     - ECO
   * - ``pordenone_bb.gds``
     - ``55969537``
     - ``35e48cd1``
   * - ``pordenone_bb.v`` (base with filler cells, ECO without)
     - ``73eb0e49``
     - ``f46f0ddf``
   * - ``pordenone_bb.lef`` (abstract)
     - ``e0f557d3``
     - ``66c898ee``
   * - ``pordenone_bb_func_slow.lib``
     - ``7e33f18b``
     - ``8df85ee0``
   * - ``pordenone_bb_func_typ.lib``
     - ``feb8d660``
     - ``454b3f3e``
   * - ``pordenone_bb_func_fast.lib``
     - ``931f9f17``
     - ``d33004e9``
   * - ``pordenone_bb_shift_slow.lib``
     - ``ce6ae9e5``
     - ``ad64f16b``
   * - ``pordenone_bb_shift_typ.lib``
     - ``2d24b0b5``
     - ``67c15ba6``
   * - ``pordenone_bb_shift_fast.lib``
     - ``9d7a6461``
     - ``651b5915``
   * - ``pordenone_bb.sdc``, ``pordenone_bb.pins``,
       ``pordenone_bb_{slow,typ,fast}.spef``
     - built
     - built

Open at release 1.0.1
~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. Three mutants survive the mutant check, which
passes its bars (``runs/mutants.rst``). Density is not checked by the
command, and the block carries no metal fill. The shift models have not been
used in a top-level scan run.

Release 1.0
-----------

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

Views, release 1.0
~~~~~~~~~~~~~~~~~~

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

Earlier runs, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The first ``make signoff`` from a clean checkout, of commit 87737dc, had no
lock beside its clone and ran the checks one after the other (3 hours 25
minutes; SIGNOFF PASS, 28 and 29 passed). Release runs of the same layouts
passed at commits 6c8ea1d (base, 30 passed) and cf86a80 (ECO, 31 passed). The
run of 580ce79 above replaces them as the release record, since it puts the
clean-checkout ``make signoff`` and the release runs at one commit.

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

One row stood in ``signoff/pending`` at release 1.0, and it called the ECO
revision's func-mode port budgets a limit of the sign-off command. That was
wrong: the revision's budgets stood in files that the command merges after
the block's limits, by their place or by their name (``runs/eco.rst``, Port
budgets in the sign-off configuration). The revision's constraints carried
its budgets and its slack was timed with them, and the project's port budget
check in the same ``make signoff`` held them (176 ports, none below its
budget). The release runs do not judge project rows, so both verdicts were
SIGNOFF PASS. Release 1.0.1 puts the budgets where the command holds them.

Three mutants survive the mutant check, which passes its bars
(``runs/mutants.rst``). Density is not checked by the command, and the block
carries no metal fill.
