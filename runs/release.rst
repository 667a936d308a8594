Releases
========

Release 1.4
-----------

Release 1.4 is commit 26a55c2: the RTL of commit 1965e57, which mends two
faults of the AHB bridge (``doc/design_review.rst``, L4 and L5), laid out
with the flow of release 1.3, base at 150 MHz and the ECO revision on it.

The bridge faults, before and after the mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run below is ``signoff run signoff/pordenone_bb.toml --only bench`` on
the working tree with the specification's testbench, whose registers run now
checks refused reads of ``SCORE[11]``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - ``ahb_slave`` of release 1.3, ``core_regs`` with the mend and the
       assertion
     - 14 of 15 runs passed; the resets run failed at 62,591.0 ns:
       ``Assertion failed in pordenone_bb_tb.dut.u_regs.assert_bridge_bus_held``
       (the ``IRQ_ENABLE`` write that ``hresetn`` cuts)
   * - ``ahb_slave`` and ``core_regs`` of release 1.3
     - 14 of 15 runs passed; the registers run failed at 169,518.7 ns:
       ``SCORER_STATUS after refused reads of SCORE[11] (0x002c): read
       0x00000100, expected 0x00000104``
   * - commit 1965e57
     - 15 of 15 runs passed

At commit 1965e57, ``--only lock,design,bench,coverage,mutants`` passed at
133 MHz with 98.32% of lines and 96.72% of branches covered, and 29 of 30
drawn mutants (18 of 20 in control logic) caught; the three survivors are
those of release 1.3 (``runs/mutants.rst``). ``--only lock,design,bench`` of
``pordenone_bb_150`` passed.

Layout
~~~~~~

Synthesis at 6.667 ns gave 56,198 logic cells and 12,520 registers (12,503
at release 1.3), and the floorplan an outline of 2537.44 x 1703.20 um. The
router read at global route a worst setup slack of -0.222 ns at 6.667 ns, on
the register file's read (``u_regs.access_address[2]`` to
``u_regs.bridge_rdata[3]``), and an overflow of 5,237 tracks on 2,246 gcell
edges against its capacity cuts, most of it in the corridor between the
history columns (``runs/congestion_1_4.png``). After the repair on routed
wires it read +0.049 ns of setup and +0.048 ns of hold slack, with no
detailed routing violation. The layouts that the working tree built (base
DEF ``63853539``, ECO ``6f838230``) equal those of the clean checkout below.

On them, before the whole runs: ``--only crossings,structure,equiv`` of
``pordenone_bb`` passed, with the static crossing naming
``u_ahb.held_addr``; ``--only slack`` of ``pordenone_bb_150`` passed with
setup +0.090 ns and hold +0.047 ns. The ECO revision's slack at 6.667 ns was
recorded with ``CORE_PERIOD=6.667`` in the environment of ``signoff run
signoff/pordenone_bb_eco.toml --only slack``: slack passed in every mode and
corner, setup +0.090 ns, hold +0.047 ns, sample inputs +0.429 ns
(``sample_data[14]`` to ``u_intake.capture_data[14]``) and stream outputs
+1.027 ns (``meas_data[46]``). This run is a record, not a sign-off of the
ECO revision at 150 MHz.

Clean-checkout make signoff, release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff RECORD=1`` ran at its defaults (``THREADS`` 8,
``SIGNOFF_JOBS`` 7) in a fresh clone of 26a55c2 with an empty ``build/``
and the specification's lock beside it, from 07:15:07 to 11:55:03 UTC on
2026-12-23 (4 hours 40 minutes). ``RECORD=1`` renewed ``runs/signoff.csv``, which is
committed after the release commit, so the record check of each whole run
wrote its figures and compared none.

.. list-table::
   :header-rows: 1

   * - Step
     - UTC
     - Time
     - Result
   * - synthesis to GDS of both revisions, with their views
     - 07:15:07 to 07:31:32
     - 16 minutes 25 seconds
     - DEF hashes base ``63853539``, ECO ``6f838230``, those of the working
       tree's layouts
   * - base whole run at 133 MHz, ``-j 7``
     - 07:31:32 to 08:59:07
     - 1 hour 28 minutes
     - SIGNOFF PASS pordenone_bb: 29 passed
   * - ECO whole run, ``-j 7``, with the base layout's checks beside it
     - 08:59:07 to 10:27:04
     - 1 hour 28 minutes
     - SIGNOFF PASS pordenone_bb_eco: 30 passed; base checks passed
   * - base whole run at 150 MHz, ``-j 7``, with the ECO layout's checks
       beside it
     - 10:27:04 to 11:54:59
     - 1 hour 28 minutes
     - SIGNOFF PASS pordenone_bb_150: 29 passed; ECO checks passed

The goal ``cell_power_mw`` passed in every run: 60.546 mW (base, at most
62.2), 60.645 mW (ECO, at most 62.2) and 67.672 mW (150 MHz, at most
70.0). The DRC check took 5,240 s (base), 5,257 s (ECO) and 5,262 s (150 MHz). Beside the ECO whole run the test
command ran once in a clean clone of 86653e5 and passed in 15 minutes 4 seconds, and a ``--only slack`` run and
``make picture`` ran in the working tree during the base whole run.

.. code-block:: text

   samples: 3140, every 5 s, over 263.5 min
   machine memory: 47.2 GiB
   peak of pordenone_bb: 24.4 GiB at minute 25
   peak of pordenone_bb_150: 23.2 GiB at minute 198
   peak of pordenone_bb_eco: 25.6 GiB at minute 116
   peak of the runs together: 25.6 GiB at minute 116
   peak of the whole process tree: 26.1 GiB at minute 116
   peak in use on the machine: 25.9 GiB at minute 116

Release runs, release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

The release runs of the command (``--release``) were not made for release
1.4. The whole ``make signoff`` took 4 hours 40 minutes, and the time left in the
working day was not enough for three more runs of about half an hour each
after it, nor for a second ``make signoff`` without ``RECORD=1``.

Release 1.3
-----------

Release 1.3 is commit afaf2a8, the release before release 1.4: the base layout built for 150 MHz and signed
off at 133 MHz (``pordenone_bb``) and at 150 MHz (``pordenone_bb_150``), and
the ECO revision on it, with the RTL of release 1.1
(``runs/speed_grade.rst``).

A first make signoff, of commit fcbf7d5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran at its defaults in a fresh clone of fcbf7d5 from
18:24 UTC on 2026-12-22, built the layouts that release 1.3 has (base DEF
``8529f6ac``, ECO ``4569a27e``), and the base whole run (18:29:12 to
19:17:35) ended in::

   FAIL  crossings    5 of 7 items passed, 108 s
           fail static/u_ahb.bridge_addr: u_ahb.bridge_addr, scan_out: matches no crossing that an earlier entry has not taken; ...
           fail qualified/u_ahb.bridge_addr: scan_out[7] takes u_ahb.bridge_wdata with no select, enable or clock gate that follows from a listed synchroniser out of hclk ...
   FAIL  record       14 of 19 items passed, 0 s
           fail cell_power_mw: 61.776, recorded as 58.502 (within 1.17)
   SIGNOFF FAIL pordenone_bb (not signed off): 28 passed; failed: crossings, record; ...

Every other group passed, DRC, LVS, IR and clocks included. The stitch by
location now ends chain 7 on ``u_ahb.bridge_wdata[5]``, and the record still
held release 1.2's figures. The run was stopped, the configurations name
``u_ahb.bridge_wdata`` in the static crossing, and ``runs/signoff.csv`` was
renewed from ``--only`` runs with ``--record`` on the same layouts (commit
afaf2a8).

Clean-checkout make signoff, release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran at its defaults (``THREADS`` 8, ``SIGNOFF_JOBS`` 7) in
a fresh clone of afaf2a8 with an empty ``build/`` and the specification's
lock beside it, from 19:47:07 to 22:16:37 UTC on 2026-12-22 (2 hours 29
minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - UTC
     - Time
     - Result
   * - synthesis to GDS of both revisions, with their views
     - 19:47:07 to 19:51:21
     - 4 minutes 14 seconds
     - DEF hashes base ``8529f6ac``, ECO ``4569a27e``, those of the working
       tree's layouts and of the --only runs behind ``runs/signoff.csv``
   * - base whole run at 133 MHz, ``-j 7``
     - 19:51:21 to 20:36:52
     - 46 minutes
     - SIGNOFF PASS pordenone_bb: 30 passed
   * - ECO whole run, ``-j 7``, with the base layout's checks beside it
     - 20:36:52 to 21:28:05
     - 51 minutes
     - SIGNOFF PASS pordenone_bb_eco: 31 passed; base checks passed
   * - base whole run at 150 MHz, ``-j 7``, with the ECO layout's checks
       beside it
     - 21:28:05 to 22:16:34
     - 48 minutes
     - SIGNOFF PASS pordenone_bb_150: 30 passed; ECO checks passed

The goal ``cell_power_mw`` passed in every run: 61.776 mW (base, at most
62.2), 61.875 mW (ECO, at most 62.2) and 69.054 mW (150 MHz, at most 70.0).
The DRC check took 2,724 s (base), 3,064 s (ECO) and 2,900 s (150 MHz).

.. code-block:: text

   samples: 1735, every 5 s, over 145.3 min
   machine memory: 47.2 GiB
   peak of pordenone_bb: 23.9 GiB at minute 12
   peak of pordenone_bb_150: 24.3 GiB at minute 108
   peak of pordenone_bb_eco: 24.7 GiB at minute 59
   peak of the runs together: 24.7 GiB at minute 59
   peak of the whole process tree: 25.3 GiB at minute 59
   peak in use on the machine: 37.8 GiB at minute 12

The machine's peak includes the release runs below.

Release runs, release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The release runs (``signoff run <configuration> --release -j 4 --out`` a
folder of their own) read the same clone and its layouts. To land within the
day they ran one after the other beside the whole runs, from the end of the
build: the base and the 150 MHz level beside the base whole run and the ECO
whole run, and the ECO revision beside the ECO whole run.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - UTC
     - Verdict
   * - base, 133 MHz
     - afaf2a8
     - 19:51:30 to 20:17:09 (26 minutes)
     - SIGNOFF PASS pordenone_bb: 30 passed
   * - base, 150 MHz
     - afaf2a8
     - 20:17:09 to 20:45:05 (28 minutes)
     - SIGNOFF PASS pordenone_bb_150: 30 passed
   * - ECO
     - afaf2a8
     - 20:45:05 to 21:14:08 (29 minutes)
     - SIGNOFF PASS pordenone_bb_eco: 31 passed

Release 1.2
-----------

Release 1.2 is commit 96e1a28: the layouts of the new clock network and the
stream pins' new anchor (``runs/power.rst``), with the RTL of release 1.1.

Clean-checkout make signoff, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran at its defaults (``THREADS`` 8, ``SIGNOFF_JOBS`` 7) in
a fresh clone of 96e1a28 with an empty ``build/`` and the specification's
lock beside it, on this machine of 15 cores and 47.2 GiB, from 10:03:11 to
11:52:59 UTC on 2026-12-22 (1 hour 50 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - UTC
     - Time
     - Result
   * - synthesis to GDS of both revisions, with their views
     - 10:03:11 to 10:07:24
     - 4 minutes 13 seconds
     - DEF hashes base ``4c9bb2dc``, ECO ``e2cbc7d7``, those of the working
       tree's layouts and of the --only runs behind ``runs/signoff.csv``
   * - base whole run, ``-j 7``
     - 10:07:24 to 10:52:15
     - 45 minutes
     - SIGNOFF PASS pordenone_bb: 30 passed
   * - ECO whole run, ``-j 7``, with the base layout's checks beside it
     - 10:52:15 to 11:37:21
     - 45 minutes
     - SIGNOFF PASS pordenone_bb_eco: 31 passed; base checks passed
   * - ECO layout's checks
     - 11:37:21 to 11:52:57
     - 16 minutes
     - passed

The goal ``cell_power_mw`` passed in both runs: 58.502 mW (base) and
58.591 mW (ECO), at most 62.2. The DRC check is the longest path of each run:
2,681 s (base) and 2,697 s (ECO).

.. code-block:: text

   samples: 1262, every 5 s, over 105.6 min
   machine memory: 47.2 GiB
   peak of pordenone_bb: 24.4 GiB at minute 10
   peak of pordenone_bb_eco: 26.9 GiB at minute 57
   peak of the runs together: 26.9 GiB at minute 57
   peak of the whole process tree: 27.2 GiB at minute 57
   peak in use on the machine: 27.0 GiB at minute 57

Release runs, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The release runs (``signoff run <configuration> --release -j 4 --out`` a
folder of their own) read the same clone and its layouts after the
``make signoff``, side by side, from 15:26:55 UTC:

.. list-table::
   :header-rows: 1

   * - Revision
     - Commit
     - UTC
     - Verdict
   * - base
     - 96e1a28
     - 15:26:55 to 15:57:43 (31 minutes)
     - SIGNOFF PASS pordenone_bb: 30 passed
   * - ECO
     - 96e1a28
     - 15:26:55 to 15:57:54 (31 minutes)
     - SIGNOFF PASS pordenone_bb_eco: 31 passed

Release 1.1
-----------

Release 1.1 is commit ece9120. Its RTL and netlist are those of release
1.0.1, and its layouts are new (base DEF ``5fc0e136``, ECO DEF
``ce9023d4``):

- The floorplan script places the east and north pins by interface, each
  group contiguous and in bit order beside the cells that serve it, and the
  floorplan check holds that order (``runs/pin_plan.rst``).
- Each ECO sample pin drives one ``sg13g2_buf_4`` at the pin: 17 cells, the
  revision's ``eco_cells``, with the clock tree frozen.
- The repair on routed wires aims 0.45 ns over the setup target.
- The sign-off configuration's static crossing at ``scan_out[7]`` names the
  ``hclk`` register that ends scan chain 7 in the new layouts,
  ``u_ahb.bridge_addr``.

A first make signoff, of commit 8029798
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran at its defaults in a fresh clone of 8029798 with an
empty ``build/`` and the specification's lock beside it, from 00:58:06 UTC on
2026-12-22. It built the layouts above in 4 minutes 41 seconds, and the base
whole run (01:02:47 to 01:52:28) ended in::

   FAIL  crossings    5 of 7 items passed, 126 s
           fail static/u_ahb.bridge_wdata: u_ahb.bridge_wdata, scan_out: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
           fail qualified/u_ahb.bridge_addr: scan_out[7] takes u_ahb.bridge_addr with no select, enable or clock gate that follows from a listed synchroniser out of hclk (data that is only flagged valid is of the scheme other)
   SIGNOFF FAIL pordenone_bb (not signed off): 29 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults

Every other group passed, DRC and the record included. The stitch by
location of the new layouts ends scan chain 7 on ``u_ahb.bridge_addr[4]``,
where release 1.0.1's ended on a register of the bridge's write data, and the
configuration's static entry for ``scan_out[7]`` still named the write data.
The pin plan's runs before this one had checked slack, electrical, clocks,
frozen and goals on the new layouts, and not crossings. The ECO whole run
failed the crossings check in the same way and passed every group up to the
mutants; it was stopped during its DRC, and the base release run, started at
01:49:14, ended at 02:23:52 with the same failure and 29 groups passed. The
base layout's checks of that ``make signoff`` passed (scan shift, four-state
simulation, clock tree, idle power, targets, floorplan and pin order).

Commit ece9120 names ``u_ahb.bridge_addr`` in the static entry of both
configurations. ``signoff run --only crossings`` on the same layouts then
passed 7 of 7 items in both revisions, and the ``make signoff`` below was
started from a fresh clone of ece9120.

Clean-checkout make signoff, release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran at its defaults (``THREADS`` 8, ``SIGNOFF_JOBS`` 7) in
a fresh clone of ece9120 with an empty ``build/`` and the specification's
lock beside it, on this machine of 15 cores and 47.2 GiB, from 02:37:19 to
04:41:46 UTC on 2026-12-22 (2 hours 4 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - UTC
     - Time
     - Result
   * - synthesis to GDS of both revisions, with their views
     - 02:37:19 to 02:41:54
     - 4 minutes 35 seconds
     - DEF hashes base ``5fc0e136``, ECO ``ce9023d4``, those of the clone of
       8029798 and of the pin plan's runs
   * - base whole run, ``-j 7``
     - 02:41:54 to 03:33:43
     - 52 minutes, beside the base release run from 03:11
     - SIGNOFF PASS pordenone_bb: 30 passed
   * - ECO whole run, ``-j 7``, with the base layout's checks beside it
     - 03:33:43 to 04:25:43
     - 52 minutes, beside the release runs
     - SIGNOFF PASS pordenone_bb_eco: 31 passed; base checks passed (03:33
       to 03:52)
   * - ECO layout's checks
     - 04:25:43 to 04:41:43
     - 16 minutes
     - passed

``signoff/pending`` was empty. Both runs passed the lock and record items,
the ECO run's sdc check held the revision's 3.9 and 4.0 ns budgets (23 of 23
items), and its frozen check found only the 17 sample pins changed, as its
configuration allows. The DRC check is the longest path of each run:
3,100 s (base) and 3,110 s (ECO), the kit's extra rule sets included. In
release 1.0.1 it took 6,318 and 6,450 s on this machine; the cause of the
difference was not looked into.

Memory, sampled every 5 seconds by ``scripts/peak_memory.py`` watching the
process tree of the rule from the start of the base whole run
(``build/signoff/memory.txt``):

.. code-block:: text

   samples: 1432, every 5 s, over 119.9 min
   machine memory: 47.2 GiB
   peak of pordenone_bb: 23.3 GiB at minute 12
   peak of pordenone_bb_eco: 25.3 GiB at minute 65
   peak of the runs together: 25.3 GiB at minute 65
   peak of the whole process tree: 25.9 GiB at minute 65
   peak in use on the machine: 35.4 GiB at minute 85

The machine figure includes the release runs, which ran beside the rule from
03:11. ``make signoff`` at its defaults therefore needs about 26 GiB, and
took 2 hours 4 minutes on this machine.

Release runs, release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The release runs (``signoff run <configuration> --release -j 4 --out`` a
folder of their own) read the same clone and its layouts, beside the
``make signoff``: the base from 03:11:01, during the base whole run's DRC,
and the ECO from 03:56:48, after the ECO whole run's memory peak. Each was
started with its out-of-memory score raised, so that the kernel would end it
before the rule, and with a watch that would stop it below 3 GiB of available
memory; neither came into play. A release of over 10,000 cells leaves out the
kit's extra DRC rule sets, which the whole runs passed.

.. list-table::
   :header-rows: 1

   * - Revision
     - Commit
     - UTC
     - Verdict
   * - base
     - ece9120
     - 03:11:01 to 03:45:23 (34 minutes)
     - SIGNOFF PASS pordenone_bb: 30 passed
   * - ECO
     - ece9120
     - 03:56:48 to 04:27:35 (31 minutes)
     - SIGNOFF PASS pordenone_bb_eco: 31 passed

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    7 of 7 items passed, 121 s
   PASS  slack        42 of 42 items passed, 467 s
   PASS  clocks       16 of 16 items passed, 956 s
   PASS  sdc          23 of 23 items passed, 956 s
   PASS  lvs          11 of 11 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1668 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 1714 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pordenone_bb: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  crossings    7 of 7 items passed, 148 s
   PASS  frozen       5 of 5 items passed, 405 s
   PASS  slack        42 of 42 items passed, 449 s
   PASS  lvs          11 of 11 items passed, 914 s
   PASS  drc          3 of 3 items passed, 1318 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  clocks       16 of 16 items passed, 1480 s
   PASS  sdc          23 of 23 items passed, 1481 s
   PASS  ir           2 of 2 items passed, 1594 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pordenone_bb_eco: 31 passed; not applicable: rebuilt, levels, faults

The record items compare every recorded figure with the committed
``runs/signoff.csv``: setup slack +0.144 ns, hold slack +0.019 ns (ECO
+0.019), ``eco_cells`` 17, and 256 ``hclk`` cycles for the slowest
candidate's software loop among them.

Views, release 1.1
~~~~~~~~~~~~~~~~~~

``make views`` and ``make eco-views`` built these in the same ``make
signoff``. Hashes are the first eight hex digits of SHA-256; the clean clone
of 8029798 gave the same ones, the GDS files aside, whose headers carry the
date of writing.

.. list-table::
   :header-rows: 1

   * - View
     - Base
     - ECO
   * - ``pordenone_bb.gds``
     - ``7b5ba4c1``
     - ``99b9d837``
   * - ``pordenone_bb.v`` (base with filler cells, ECO without)
     - ``1823a801``
     - ``b2d9907b``
   * - ``pordenone_bb.lef`` (abstract)
     - ``a91b471e``
     - ``c1bd5144``
   * - ``pordenone_bb.pins``
     - ``3499ab86``
     - ``0e9080b7``
   * - ``pordenone_bb.sdc``
     - ``8f1e281a``
     - ``5ab8a7fb``
   * - ``pordenone_bb_func_slow.lib``
     - ``46d29c58``
     - ``b40bfef1``
   * - ``pordenone_bb_func_typ.lib``
     - ``2f02228d``
     - ``fa9bddaa``
   * - ``pordenone_bb_func_fast.lib``
     - ``413727ff``
     - ``67400c36``
   * - ``pordenone_bb_shift_slow.lib``
     - ``579bc3c6``
     - ``f6e6ff22``
   * - ``pordenone_bb_shift_typ.lib``
     - ``926f2fce``
     - ``7db4207a``
   * - ``pordenone_bb_shift_fast.lib``
     - ``93ba6431``
     - ``72c9f8e2``
   * - ``pordenone_bb_slow.spef``
     - ``1061959f``
     - ``f27b3fb6``
   * - ``pordenone_bb_typ.spef``
     - ``e129a59f``
     - ``81092d45``
   * - ``pordenone_bb_fast.spef``
     - ``b6aaaefe``
     - ``9cae0dc2``

The pin order tables of the integration notes (the script of ``make
pin-order-doc``), the placed picture of the README and the congestion map,
drawn from the layouts of this ``make signoff``, equal the committed
``doc/pin_order_base.inc``, ``doc/pin_order_eco.inc``, ``doc/layout.png`` and
``runs/congestion.png`` byte for byte.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. Three mutants survive the mutant check, which
passes its bars (``runs/mutants.rst``). Density is not checked by the
command, and the block carries no metal fill. The pin positions have not been
tried against a chip top, and the shift models have not been used in a
top-level scan run. The figures that only a whole run measures (wire length,
power, area) stand in ``runs/signoff.csv`` at release 1.0.1's values, which
the runs above matched within the record's tolerance: wire length 6,631,511
um against 6,518,240 um, 84.27 mW against 83.90 mW, and 1,461,325 um2 of cell
area against 1,472,840 um2 (base).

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
