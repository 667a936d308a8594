I/O ECO revision
================

The ECO revision moves the 17 sample pins from the west edge to the middle
200 um of the south edge and tightens the sample input budget to 3.9 ns and
the stream output budget to 4.0 ns. ``make eco`` builds it from the routed
base database, so it follows every rebuild of the base layout. This record
is of its run on the base layout with 2,361,957 um2 of design area. On the
base layout routed ten minutes before it, the ECO gave the same result (no
logic cell changed, 1.19 ns of sample setup slack).

The figures below are of the layouts of release 1.0 and 1.0.1. Release 1.1
rebuilt the revision on the pin plan's base layout, where the west sample pins
stand at y = 274.68 to 341.88 um, and added a buffer at each south sample pin
(``runs/pin_plan.rst``, ECO revision).

Pins
----

The pins stand in bit order from the west, ``sample_data[0]`` first and
``sample_valid`` last, on a pitch of 24 tracks (11.52 um). They span 1176.96
to 1361.28 um of the 2537.92 um edge on Metal2, 9.12 um east of
``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Base revision
     - ECO revision
   * - ``sample_data[0]``
     - west edge, y = 396.48 um
     - south edge, x = 1176.96 um
   * - ``sample_data[b]``
     - 4.2 um north per bit
     - 11.52 um east per bit
   * - ``sample_valid``
     - west edge, y = 463.68 um
     - south edge, x = 1361.28 um

Cause and fix
-------------

The base layout places the first stage of the sample intake beside the west
pins (x = 24 to 113 um, y = 419 to 495 um), not near the middle of the
south edge. Each sample net therefore runs 1.51 to 1.76 mm from its new pin.
At the slow corner this still leaves 1.25 ns of setup slack against the
3.9 ns budget, so no buffer was added and no cell resized. The longer wires
also delay the hold path, whose slack rises from 0.22 to 0.36 ns at the fast
corner.

Timing repair runs only when a sample path is under the setup margin. When
it ran on every ECO, its last pass resized four of the base layout's port
buffers (``sg13g2_buf_1`` to ``sg13g2_buf_2``) on sample paths with 0.53 ns
of slack at the placement estimate, which no budget asked for.

The antenna diode of the old west routes was moved to the new routes, since
in place it would have drawn its net back to the west edge. The router's
antenna repair then put 14 diodes on the new routes and moved some of its own
decap fill. Every clock net kept its cells, places and sinks, and detailed
routing ended with no violation. The figures are those of the ECO that
``make signoff`` built at commit 87737dc (``build/pordenone_bb_eco/eco.log``).

.. code-block:: text

   sample inputs: worst setup slack 0.526 ns
   nets routed again: 17
   detailed route: 0 violations
   clock tree: 0 nets changed
   cells added: 22
   cells resized: 1
   cells moved: 4
   cells removed: 4
   cells added, resized or moved: 27

The 400-cell bound holds under either count:

.. list-table::
   :header-rows: 1

   * - Cells
     - Added
     - Resized
     - Moved
     - Removed
   * - Logic cells (sign-off ``eco_cells``)
     - 0
     - 0
     - 0
     - 0
   * - Antenna diodes (``sg13g2_antennanp``)
     - 14
     - 0
     - 1
     - 0
   * - Decap fill (``sg13g2_decap_4``, ``sg13g2_decap_8``)
     - 8
     - 1
     - 3
     - 4
   * - Total counted against 400
     - 22
     - 1
     - 4
     - not counted

Sign-off compares the netlists and counts no cell added, resized or moved
(``eco_cells`` = 0 in the whole run). The script counts the physical cells
as well, 27 in all.

Timing
------

Slack is from the flow's extraction at the revision budgets, before and
after the pins were moved.

.. list-table::
   :header-rows: 1

   * - Path
     - Base layout (ns)
     - ECO layout (ns)
   * - Sample inputs, setup at slow
     - +1.65
     - +1.25
   * - Sample inputs, hold at fast
     - +0.22
     - +0.36
   * - Stream outputs, setup at slow
     - +1.55
     - +1.55
   * - Stream outputs, hold at fast
     - +0.21
     - +0.21
   * - Whole block, setup and hold
     - +0.189, +0.062
     - +0.189, +0.062

Port budgets in the sign-off configuration
------------------------------------------

The revision's configuration first gave the sample inputs 3.9 ns and the
stream outputs 4.0 ns as ``input_ns`` and ``output_ns`` entries of its own.
The command binds, for each key, the first entry that matches a port and
mode, and the included limits already hold entries for those ports in func
mode. Three forms of the revision's budgets were run with ``--only sdc`` on
a scratch copy of the configuration that reads the base constraints, each
in its own folder. Every form failed only in shift mode, where the limits
give those ports no entry. In func mode the base constraints' 3.0 and 3.4 ns
passed each time.

.. list-table::
   :header-rows: 1

   * - Revision budgets given as
     - ``input_delay/func``
     - ``input_delay/shift``
   * - ``input_ns`` and ``output_ns`` after the included limits
     - pass at 3.0 ns
     - fail
   * - ``input_pct`` 52 and ``output_pct`` 53.3 of the 7.5 ns period
     - pass at 3.0 ns
     - fail
   * - a file of ``input_ns`` entries included ahead of the limits
     - pass at 3.0 ns
     - fail

.. code-block:: text

   fail input_delay/shift: sample_data[0], sample_data[10], sample_data[11] and 14 more:
        [0, 3] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.9)
   fail output_delay/shift: meas_data[0], meas_data[10], meas_data[11] and 63 more:
        [0, 3.4] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4)

The same selection on the revision's own constraints passed (23 of 23
items). These three runs were read as a limit of the command, and a pending
row, ``eco_port_budgets``, said so. ``make check-port-budgets REVISION=eco``
stood in for func mode: it read the revision's constraints after the clock
tree, wrote them back as the timer held them, and held every budgeted port's
largest ``-max`` delay to its budget (176 ports passed on the revision, and
the base constraints failed on the 17 sample inputs and the 66 stream
outputs).

The first form was run again with the installed command at version 1.6d
(``--only sdc -j 2``, 1,210 s, on the ECO layout that commit bce8919 builds,
read with the base constraints). It failed in the same two items, in shift
mode alone, and passed func mode at 3.0 and 3.4 ns:

.. code-block:: text

   FAIL  sdc          21 of 23 items passed, 1210 s
           fail input_delay/shift: sample_data[0], sample_data[10], sample_data[11] and 14 more: [0, 3] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.9)
           fail output_delay/shift: meas_data[0], meas_data[10], meas_data[11] and 63 more: [0, 3.4] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4)

Why the budgets did not bind, and the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command was not at fault. Its configuration reader merges the included
files whose names end in ``.limits.toml`` first, in the order of
``include``, and every other included file after them; the configuration's
own entries come last. For each key, the first matching entry binds
(``signoff help block`` calls a limits file the specification's part). The
first two forms gave the revision's entries in the configuration itself, so
they came after the block's limits. The third form's file was listed ahead
of the limits in ``include``. Its name was not kept in this record, but what
it showed is what a name without ``.limits.toml`` gives: the reader placed
the file after the block's limits. A scratch file of the same entries named
``eco_budgets.toml`` and listed first in ``include`` lands there too.

The revision's budgets now stand in ``signoff/pordenone_bb_eco.limits.toml``,
which ``signoff/pordenone_bb_eco.toml`` includes ahead of
``signoff/pordenone_bb.limits.toml``: ``sample_data*`` and ``sample_valid``
in at 3.9 ns, and ``meas_data*``, ``meas_valid`` and ``meas_last`` out at
4.0 ns, each in modes ``func`` and ``shift``, with no ``against``. The
configuration's own shift-mode entries for those ports, which the file
replaces, are gone. ``signoff validate`` accepts both files. Read without a
run, with the command's configuration reader, the merged ``timing.port`` list
opens with the revision's two entries, then ``"*"`` (driver and load), then
the block's entries:

.. code-block:: text

   sample_data* ... func,shift   input_ns [0.0, 3.9]
   meas_data* ...   func,shift   output_ns [0.0, 4.0]
   *                func,shift   driver sg13g2_buf_4
   sample_data* ... func         input_ns [0.0, 3.0]
   meas_ready       func         input_ns [0.0, 3.0]
   meas_data* ...   func         output_ns [0.0, 3.4]

With ``eco_budgets.toml`` in its place, the list opens with ``"*"`` and the
block's entries, and the revision's two entries follow them.

Both selections were run again with the file in place, ``--only sdc -j 1``,
each with its own ``--out``, on the ECO layout of release 1.0 (DEF
``1e0f6735``). On a scratch copy of the configuration whose two modes read the
base constraints, the check failed in func mode as well as shift mode, on
the 17 sample inputs and the 66 stream outputs (1,567 s, exit 1):

.. code-block:: text

   FAIL  sdc          19 of 23 items passed, 1567 s
           fail input_delay/func: sample_data[0], sample_data[10], sample_data[11] and 14 more: [0, 3] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.9)
           fail output_delay/func: meas_data[0], meas_data[10], meas_data[11] and 63 more: [0, 3.4] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4)
           fail input_delay/shift: sample_data[0], sample_data[10], sample_data[11] and 14 more: [0, 3] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.9)
           fail output_delay/shift: meas_data[0], meas_data[10], meas_data[11] and 63 more: [0, 3.4] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4)
   SIGNOFF FAIL pordenone_bb_eco (not signed off): 0 passed; failed: sdc; ...

On the revision's own configuration and constraints it passed (1,702 s,
exit 0):

.. code-block:: text

   PASS  sdc          23 of 23 items passed, 1702 s
           note: the design's flow.sdc names constraints/pordenone_bb.sdc, which the main [[mode]] does not list
   SIGNOFF PARTIAL pordenone_bb_eco (not signed off): 1 passed; ...

The revision's whole runs print the same note. The design
description names the base constraints for the flow, and the ECO revision's
modes read its own file, which sources them.

The pending row is removed. ``make check-port-budgets``, its fault rule and
its place in ``make checks`` are removed too, since the command's sdc check
now holds the revision's budgets and the project writes no copy of the
command's checks.

The run's figures hold no port delay, so the revision's budgets are not a
goal of its configuration.

Equivalence and sign-off
------------------------

``make eco-eqcheck`` proves the ECO netlist equal to the RTL (exit 0), with
the 22 antenna diodes taken as loads alone.

The ECO was built again on the base layout of commit b44aef6, rebuilt
unchanged. The sign-off command then ran on it in three selections, each in
its own folder: every group but DRC (``-j 4``, 50 minutes), DRC alone, and a
recording run for ``runs/signoff.csv``. Every group passed.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 1048 s
           note: pins: frozen.except allows 17 changes
   PASS  electrical   19 of 19 items passed, 860 s
   PASS  slack        42 of 42 items passed, 871 s
   PASS  clocks       16 of 16 items passed, 1797 s
   PASS  gatesim      22 of 22 items passed, 2503 s
   PASS  routing      6 of 6 items passed, 2118 s
   PASS  lvs          11 of 11 items passed, 2329 s
   PASS  ir           2 of 2 items passed, 2786 s
   PASS  mutants      2 of 2 items passed, 2970 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pordenone_bb_eco: run once with --record, and commit it
   SIGNOFF FAIL pordenone_bb_eco (not signed off): 29 passed; failed: record; not applicable: rebuilt, levels, faults; not run: drc

The DRC run (``--only drc``, 1 hour 42 minutes) read the revision's GDS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6097 s
           note: density was not checked


The recording run wrote 15 figures of the revision: ``eco_cells`` = 0,
setup slack +0.190 ns, hold slack +0.085 ns, 83.90 mW. It did not run the
routing group, so the revision has no recorded wire length.

The slew and capacitance misses that an earlier base layout left on three
pins (none on a sample net) are gone with the base layout's repair on routed
wires.

Whole run
---------

``make signoff`` at commit 87737dc rebuilt the ECO from the rebuilt base
layout and ran the revision's whole sign-off run beside the base's. It ended
in SIGNOFF PASS with 29 groups passing, DRC and LVS included, and wrote the
revision's figures, the wire length among them, to ``runs/signoff.csv``
(``runs/signoff.rst``, Both revisions from a clean checkout). The project's
checks ran on the ECO layout in the same ``make signoff``.

Not checked
-----------

Sign-off counts 18 nets rerouted, one more than the 17 that the script
cleared. A comparison of the NETS sections of the base and ECO DEF files
finds the eighteenth: ``_028624_``, the data input of
``g_channel[2].u_channel.dump_values[131]``, near the old
``sample_data[0]`` pin. Its connections are unchanged. The detailed router
moved its Metal2 jog by 1.9 um next to the cleared west routes.
