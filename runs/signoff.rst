First whole sign-off run
========================

The first whole run of the sign-off command (``signoff run
signoff/pordenone_bb.toml``) read the routed base layout of commit b44aef6:
eight channels, the history banks, the east gap, routed with no violation.
It ran from 20:01 with ``patience = 4``. The function, logic, timing and
layout groups and LVS finished. Of the kit's DRC deck, the main rules (front
end, back end and wells) and five of the six extra rule sets finished with no
marker; the sixth extra set, which runs on one core, was still running after
75 minutes when this record was written, so the run's DRC item and verdict
line are not in this record.

.. code-block:: text

   drc/front.lyrdb, drc/back.lyrdb, drc/wells.lyrdb: 0 items
   extra1 to extra5: Number of DRC errors for maximum rule set: 0
   extra0: running since 20:20

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  bench        15 of 15 items passed, 57 s
   PASS  placement    3 of 3 items passed, 80 s
   FAIL  structure    6 of 7 items passed, 88 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
   PASS  grid         7 of 7 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  antenna      1 of 1 items passed, 276 s
   FAIL  crossings    1 of 2 items passed, 304 s
           fail unlisted/func: 92 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to ...
   PASS  parasitics   3 of 3 items passed, 400 s
   PASS  electrical   19 of 19 items passed, 400 s
   PASS  macros       11 of 11 items passed, 402 s
   PASS  slack        42 of 42 items passed, 416 s
   PASS  corners      12 of 12 items passed, 416 s
   PASS  gatesim      22 of 22 items passed, 694 s
   PASS  exceptions   3 of 3 items passed, 715 s
   PASS  clocks       16 of 16 items passed, 716 s
   PASS  constrained  19 of 19 items passed, 716 s
   PASS  sdc          23 of 23 items passed, 718 s
   PASS  mutants      2 of 2 items passed, 851 s
   FAIL  equiv        5 of 6 items passed, 873 s
           fail registers: 9297 of 12505 registers' next states differ from the synthesised netlist
   PASS  power        4 of 4 items passed, 1074 s
   FAIL  rtl          5 of 6 items passed, 1499 s
           fail registers: 9265 of 12429 registers' next states differ from the RTL
   PASS  routing      6 of 6 items passed, 1505 s
   PASS  ir           2 of 2 items passed, 1588 s
   PASS  lvs          11 of 11 items passed, 1840 s

Causes and fixes
----------------

``structure``
   ``htrans[0]`` is read by nothing, because the slave serves NONSEQ and SEQ
   transfers alike. It is now listed under ``[[allow]]`` with that reason.

``crossings``
   The configuration listed no crossing. The core reset (reset scheme, in
   ``func``), the bridge's request and acknowledge (synchronizers), the
   address, direction and write data (qualified by the synchronized request)
   and the read data and error (qualified by the synchronized acknowledge)
   are now listed. Scan chain 7 ends on an ``hclk`` flop of the bridge's write
   data, which reaches ``scan_out[7]``; that path is listed as static, since
   the port carries data only in shift mode.

``equiv`` and ``rtl``
   Synthesis ties the test enable of the 2,168 clock gates that it infers to
   0, and the scan swap joins them to ``scan_en | test_mode`` as the RTL's own
   gates are. The comparisons held ``scan_en`` at 0 but left ``test_mode``
   free, so every register behind an inferred gate differed. ``test_mode`` is
   now held at 0 too; test mode is covered by the scan shift simulation. The
   rtl check also paired the loop engine's arrays ``sign_q [1:11]`` and
   ``swap_q [2:11]`` with the wrong netlist names; they are listed under
   ``[[retimed]]``, and the project's equivalence job proves them.

Runs of the mended checks
-------------------------

.. code-block:: text

   signoff run signoff/pordenone_bb.toml --only structure,crossings,equiv,rtl
   PASS  structure    7 of 7 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  crossings    7 of 7 items passed, 90 s
   FAIL  rtl          5 of 6 items passed, 347 s
           fail registers: 24 of 12697 registers' next states differ from the RTL: u_loop.swap_q[2], ...

The last line is from before ``swap_q`` joined ``sign_q`` under
``[[retimed]]``. Run again after it::

   signoff run signoff/pordenone_bb.toml --only rtl
   PASS  rtl          7 of 7 items passed, 692 s

The project's own checks on the same routed layout::

   PASS clock_tree: insertion 2.445 ns (limit 3.0), skew 0.293 ns (limit 0.6), 3 of 3 corners, route, sign-off parasitics
   PASS scan_shift: 8 chains of 1563,1563,1563,1563,1563,1563,1563,1562 registers shift exactly
   PASS idle_power: 2.98% of full load (idle 2.052 mW, workload 68.789 mW, limit 15%)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +0.190 ns
   * - Hold slack, worst over modes and corners
     - +0.085 ns
   * - Static IR drop, VDD and VSS, fed at the TopMetal1 pins
     - 0.04% (0.52 mV) and 0.02% (0.29 mV)
   * - Standard-cell power, workload (typical corner)
     - 68.79 mW (macros 15.11 mW)
   * - Standard-cell power, idle run on the same layout
     - 2.05 mW, 2.98% of the workload
   * - Candidate and dump cycles
     - 768 and 43

The idle figure comes from the same command's power check with the idle run
as workload (``-D workload=idle``), through ``make check-idle-power``.
