Whole sign-off runs
===================

Release 1.4, from a clean checkout
----------------------------------

``make signoff RECORD=1`` at its defaults ran in a fresh clone of commit
26a55c2 with an empty ``build/`` and the specification's lock beside it, on
the layouts of the RTL of commit 1965e57 (base DEF ``63853539``, ECO DEF
``6f838230``). Its steps, times and memory are in ``runs/release.rst``
(Release 1.4). The three whole runs ended in SIGNOFF PASS (base 29 passed,
ECO 30 passed, 150 MHz 29 passed); the lock and goals items passed,
and the record check wrote the figures of ``runs/signoff.csv`` and compared
none.

.. list-table:: Worst slack of each mode and corner, release 1.4 (ns; setup includes output and recovery checks; TNS is 0 everywhere)
   :header-rows: 1

   * - Level, mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - base 133 MHz, ``func``
     - +0.923
     - +2.938
     - +3.163
     - +0.137
     - +0.114
     - +0.047
   * - base 150 MHz, ``func``
     - +0.090
     - +2.213
     - +2.549
     - +0.137
     - +0.114
     - +0.047
   * - base, ``shift``
     - +1.649
     - +3.929
     - +5.229
     - +0.124
     - +0.074
     - +0.047
   * - ECO, ``func``
     - +0.923
     - +2.101
     - +2.565
     - +0.137
     - +0.114
     - +0.047
   * - ECO, ``shift``
     - +1.634
     - +3.920
     - +5.224
     - +0.123
     - +0.074
     - +0.047

Static IR drop is 0.461 mV on ``VDD`` (0.04%) and 0.348 mV on ``VSS``
(0.03%) at 133 MHz in both revisions, and 0.517 and 0.390 mV at 150 MHz. The
command's clock figures at the slow corner are 2.122 ns (ECO 2.123) of mean
latency, 0.432 ns of skew and 0.168 ns of port skew.

The project's checks of the same ``make signoff``:

.. code-block:: text

   base: PASS scan_shift: 8 chains of 1565,1565,1565,1565,1565,1565,1565,1565 registers shift exactly
   base: PASS xprop: 0 cycles with an unknown control output
   base: PASS clock_tree: insertion 2.370 ns (limit 3.0), skew 0.469 ns (limit 0.6), 3 of 3 corners, route, sign-off parasitics
   base: PASS idle_power: 3.46% of full load (idle 2.093 mW, workload 60.546 mW, limit 15%)
   base: PASS idle_power: idle 1.7087 mW against full load 53.1729 mW, 3.2% (limit 15%), route with sign-off parasitics
   base: PASS targets: floorplan: floorplan utilization 52.19%, 12357 clk_core registers gated, 71 on the free clock in the register file; route: route utilization 56.75%, 12357 clk_core registers gated, 72 on the free clock in the register file
   eco: PASS scan_shift: 8 chains of 1565,1565,1565,1565,1565,1565,1565,1565 registers shift exactly
   eco: PASS xprop: 0 cycles with an unknown control output
   eco: PASS clock_tree: insertion 2.371 ns (limit 3.0), skew 0.469 ns (limit 0.6), 3 of 3 corners, eco, sign-off parasitics
   eco: PASS idle_power: 3.69% of full load (idle 2.239 mW, workload 60.645 mW, limit 15%)
   eco: PASS idle_power: idle 1.8555 mW against full load 53.2714 mW, 3.5% (limit 15%), eco with sign-off parasitics
   eco: PASS targets: floorplan: floorplan utilization 52.19%, 12357 clk_core registers gated, 71 on the free clock in the register file; eco: eco utilization 56.75%, 12357 clk_core registers gated, 72 on the free clock in the register file

Release 1.3, from a clean checkout
----------------------------------

``make signoff`` at its defaults ran in a fresh clone of commit afaf2a8 with
an empty ``build/`` and the specification's lock beside it, on the layouts
built for 150 MHz (base DEF ``8529f6ac``, ECO DEF ``4569a27e``). Its steps,
times and memory are in ``runs/release.rst`` (Release 1.3). The three whole
runs ended in SIGNOFF PASS (base 30 passed, ECO 31 passed, 150 MHz 30
passed); the lock, goals and record items passed.

.. list-table:: Worst slack of each mode and corner, release 1.3 (ns; setup includes output and recovery checks; TNS is 0 everywhere)
   :header-rows: 1

   * - Level, mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - base 133 MHz, ``func``
     - +0.890
     - +2.830
     - +3.077
     - +0.210
     - +0.132
     - +0.077
   * - base 150 MHz, ``func``
     - +0.057
     - +2.072
     - +2.545
     - +0.210
     - +0.132
     - +0.077
   * - base, ``shift``
     - +1.179
     - +3.635
     - +5.010
     - +0.210
     - +0.132
     - +0.077
   * - ECO, ``func``
     - +0.890
     - +1.994
     - +2.503
     - +0.210
     - +0.132
     - +0.077
   * - ECO, ``shift``
     - +1.178
     - +3.635
     - +5.009
     - +0.210
     - +0.132
     - +0.077

Static IR drop is 0.487 mV on ``VDD`` (0.04%) and 0.434 mV on ``VSS``
(0.04%) at 133 MHz in both revisions, and 0.544 and 0.486 mV at 150 MHz.
The command's clock figures at the slow corner are 2.337 ns (ECO 2.338) of
mean latency, 0.475 ns of skew and 0.169 ns of port skew.

The project's checks of the same ``make signoff``:

.. code-block:: text

   base: PASS scan_shift: 8 chains of 1563,1563,1563,1563,1563,1563,1563,1562 registers shift exactly
   base: PASS xprop: 0 cycles with an unknown control output
   base: PASS clock_tree: insertion 2.642 ns (limit 3.0), skew 0.476 ns (limit 0.6), 3 of 3 corners, route, sign-off parasitics
   base: PASS idle_power: 3.13% of full load (idle 1.931 mW, workload 61.776 mW, limit 15%)
   base: PASS idle_power: idle 1.6621 mW against full load 54.4588 mW, 3.1% (limit 15%), route with sign-off parasitics
   base: PASS targets: floorplan: floorplan utilization 52.18%, ...; route: route utilization 56.97%, ...
   eco: PASS scan_shift: 8 chains of 1563,1563,1563,1563,1563,1563,1563,1562 registers shift exactly
   eco: PASS xprop: 0 cycles with an unknown control output
   eco: PASS clock_tree: insertion 2.643 ns (limit 3.0), skew 0.476 ns (limit 0.6), 3 of 3 corners, eco, sign-off parasitics
   eco: PASS idle_power: 3.36% of full load (idle 2.080 mW, workload 61.875 mW, limit 15%)
   eco: PASS idle_power: idle 1.8116 mW against full load 54.5577 mW, 3.3% (limit 15%), eco with sign-off parasitics
   eco: PASS targets: floorplan: floorplan utilization 52.18%, ...; eco: eco utilization 56.98%, ...

Release 1.2, from a clean checkout
----------------------------------

``make signoff`` at its defaults ran in a fresh clone of commit 96e1a28 with
an empty ``build/`` and the specification's lock beside it, on the layouts of
the new clock network (base DEF ``4c9bb2dc``, ECO DEF ``e2cbc7d7``). Its
steps, times and memory are in ``runs/release.rst`` (Release 1.2). Both whole
runs ended in SIGNOFF PASS (base 30 passed, ECO 31 passed); the lock, goals
(``cell_power_mw`` 58.502 and 58.591 mW, at most 62.2) and record items
passed.

.. list-table:: Worst slack of each mode and corner, release 1.2 (ns; setup includes output and recovery checks; TNS is 0 everywhere)
   :header-rows: 1

   * - Revision, mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - base, ``func``
     - +0.334
     - +2.759
     - +3.197
     - +0.235
     - +0.126
     - +0.062
   * - base, ``shift``
     - +0.191
     - +3.027
     - +4.621
     - +0.236
     - +0.126
     - +0.062
   * - ECO, ``func``
     - +0.334
     - +1.919
     - +2.430
     - +0.235
     - +0.126
     - +0.062
   * - ECO, ``shift``
     - +0.190
     - +3.026
     - +4.621
     - +0.236
     - +0.126
     - +0.062

The worst setup path in mode ``func`` at the slow corner is the register
file's read path (``u_regs.access_address[4]`` to
``u_regs.bridge_rdata[11]``); in mode ``shift`` it is the recovery of
``rst_core_n`` at ``u_gather.group_q[26]``. The worst hold path in both modes
is ``u_history.epoch_count[34]`` to ``u_scorer.window_count[34]``. Static IR
drop is 0.612 mV on ``VDD`` (0.05%) and 0.477 mV on ``VSS`` (0.04%) in both,
at 73.61 mW (base) and 73.70 mW (ECO). The command's clock figures at the slow
corner are 1.995 ns (ECO 1.996) of mean latency, 0.421 ns of skew and 0.213 ns
of port skew.

The project's checks of the same ``make signoff``:

.. code-block:: text

   base: PASS scan_shift: 8 chains of 1563,1563,1563,1563,1563,1563,1563,1562 registers shift exactly
   base: PASS xprop: 0 cycles with an unknown control output
   base: PASS clock_tree: insertion 2.273 ns (limit 3.0), skew 0.421 ns (limit 0.6), 3 of 3 corners, route, sign-off parasitics
   base: PASS idle_power: 2.53% of full load (idle 1.479 mW, workload 58.502 mW, limit 15%)
   base: PASS idle_power: idle 1.2341 mW against full load 50.7066 mW, 2.4% (limit 15%), route with sign-off parasitics
   base: PASS targets: floorplan: floorplan utilization 52.12%, ...; route: route utilization 55.56%, ...
   eco: PASS scan_shift: 8 chains of 1563,1563,1563,1563,1563,1563,1563,1562 registers shift exactly
   eco: PASS xprop: 0 cycles with an unknown control output
   eco: PASS clock_tree: insertion 2.275 ns (limit 3.0), skew 0.421 ns (limit 0.6), 3 of 3 corners, eco, sign-off parasitics
   eco: PASS idle_power: 2.75% of full load (idle 1.612 mW, workload 58.591 mW, limit 15%)
   eco: PASS idle_power: idle 1.3677 mW against full load 50.7955 mW, 2.7% (limit 15%), eco with sign-off parasitics
   eco: PASS targets: floorplan: floorplan utilization 52.12%, ...; eco: eco utilization 55.57%, ...

Release 1.1, from a clean checkout
----------------------------------

``make signoff`` at its defaults ran in a fresh clone of commit ece9120 with
an empty ``build/`` and the specification's lock beside it, on the layouts of
the pin plan (base DEF ``5fc0e136``, ECO DEF ``ce9023d4``). Its steps, times
and memory are in ``runs/release.rst`` (Release 1.1). Both whole runs ended
in SIGNOFF PASS, the lock and record items passed, and the record's figures
lie within the command's tolerance of the committed ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    7 of 7 items passed, 131 s
   PASS  slack        42 of 42 items passed, 222 s
   PASS  clocks       16 of 16 items passed, 358 s
   PASS  sdc          23 of 23 items passed, 362 s
   PASS  lvs          11 of 11 items passed, 857 s
   PASS  ir           2 of 2 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 3100 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pordenone_bb: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  crossings    7 of 7 items passed, 161 s
   PASS  slack        42 of 42 items passed, 320 s
   PASS  frozen       5 of 5 items passed, 437 s
           note: pins: frozen.except allows 17 changes
   PASS  clocks       16 of 16 items passed, 556 s
   PASS  sdc          23 of 23 items passed, 556 s
   PASS  ir           2 of 2 items passed, 1125 s
   PASS  lvs          11 of 11 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 3110 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pordenone_bb_eco: 31 passed; not applicable: rebuilt, levels, faults

(Excerpts: the other groups of each run passed too, and every group's line
is in the run's log.)

.. list-table:: Worst slack of each mode and corner, release 1.1 (ns; TNS is 0 everywhere)
   :header-rows: 1

   * - Revision, mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - base, ``func``
     - +0.144
     - +2.624
     - +3.101
     - +0.206
     - +0.135
     - +0.077
   * - base, ``shift``
     - +0.880
     - +3.451
     - +4.927
     - +0.205
     - +0.066
     - +0.019
   * - ECO, ``func``
     - +0.144
     - +2.024
     - +2.504
     - +0.206
     - +0.135
     - +0.077
   * - ECO, ``shift``
     - +0.879
     - +3.451
     - +4.926
     - +0.205
     - +0.064
     - +0.019

The worst setup path of both revisions runs from
``u_regs.access_address[6]`` to ``u_regs.bridge_rdata[4]`` at the slow
corner, the register file's read path. The base's worst is the stream
output ``meas_valid`` against its 3.4 ns budget at the typical corner, and a
channel accumulator register into the lockup latch of scan chain 7 at the
fast corner. At both corners the ECO's worst is ``sample_data[12]`` to ``u_intake.capture_data[12]``, the
long south-edge route behind the pin buffer against the 3.9 ns budget. The
worst hold path in mode ``func`` is a history memory's data or address; in
mode ``shift`` at the typical and fast corners it is
``u_ahb.bridge_addr[4]`` to ``scan_out[7]``, the end of scan chain 7
(``runs/pin_plan.rst``, Routing and sign-off timing).

Static IR drop is 0.387 mV on ``VDD`` (0.03%) and 0.449 mV on ``VSS``
(0.04%) in both, at 84.27 mW (base) and 84.37 mW (ECO) on the workload. The
command's clock figures at the slow corner are 2.396 ns (ECO 2.399) of mean
latency, 0.310 ns of skew and 0.131 ns of port skew, with 64 ps of clock slew
at the typical corner. The ECO's netlist comparison finds 17 cells added and
none resized, moved or removed (``eco_cells`` 17 of at most 400), 34 nets
rerouted, and no change to the clock tree, the outline, the logic or any pin
but the 17 sample pins.

The project's checks of the same ``make signoff``:

.. code-block:: text

   base: PASS scan_shift: 8 chains of 1563,1563,1563,1563,1563,1563,1563,1562 registers shift exactly
   base: PASS xprop: 0 cycles with an unknown control output
   base: PASS clock_tree: insertion 2.606 ns (limit 3.0), skew 0.488 ns (limit 0.6), 3 of 3 corners, route, sign-off parasitics
   base: PASS idle_power: 3.58% of full load (idle 2.474 mW, workload 69.162 mW, limit 15%)
   base: PASS idle_power: idle 2.1832 mW against full load 61.3824 mW, 3.6% (limit 15%), route with sign-off parasitics
   base: PASS targets: floorplan: floorplan utilization 52.07%, ...; route: route utilization 56.59%, ...
   eco: PASS scan_shift: 8 chains of 1563,1563,1563,1563,1563,1563,1563,1562 registers shift exactly
   eco: PASS xprop: 0 cycles with an unknown control output
   eco: PASS clock_tree: insertion 2.609 ns (limit 3.0), skew 0.488 ns (limit 0.6), 3 of 3 corners, eco, sign-off parasitics
   eco: PASS idle_power: 3.78% of full load (idle 2.618 mW, workload 69.260 mW, limit 15%)
   eco: PASS idle_power: idle 2.3280 mW against full load 61.4802 mW, 3.8% (limit 15%), eco with sign-off parasitics
   eco: PASS targets: floorplan: floorplan utilization 52.07%, ...; eco: eco utilization 56.59%, ...

.. list-table:: Clock tree of every ``clk_core`` sink, 12,422 with the SRAM clocks, release 1.1 (ns)
   :header-rows: 1

   * - Corner
     - Base insertion
     - Base skew
     - ECO insertion
     - ECO skew
   * - slow
     - 2.118 to 2.606
     - 0.488
     - 2.121 to 2.609
     - 0.488
   * - typ
     - 1.348 to 1.667
     - 0.319
     - 1.350 to 1.668
     - 0.319
   * - fast
     - 0.907 to 1.126
     - 0.220
     - 0.908 to 1.127
     - 0.220

The largest skew at the slow corner lies between two SRAM clock pins,
``u_history.h[1].s[0]`` (earliest) and ``u_history.h[0].s[2]`` (latest).
Release 1.0.1 had 2.445 ns of insertion and 0.293 ns of skew at the slow
corner (Both revisions from a clean checkout, below).

Both revisions from a clean checkout
------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=6 RECORD=1`` ran in a fresh clone of
commit 580ce79 with an empty ``build/`` and the specification's lock beside
it, from 09:34:52 to 12:27:20 UTC on 2026-12-21 (2 hours 52 minutes). It
rebuilt the base layout and the ECO revision with their views in 8 minutes,
ran the two whole sign-off runs side by side for 2 hours 16 minutes (09:43 to
11:59 UTC), then the project's checks of both layouts side by side for 28
minutes. Both runs ended in SIGNOFF PASS, with the lock item passed. The
figures that ``--record`` wrote are the committed ``runs/signoff.csv``
unchanged.

.. list-table::
   :header-rows: 1

   * - Revision
     - DEF hash
     - Verdict
   * - base
     - ``9d22023b``, the same as every earlier signed-off base layout
     - SIGNOFF PASS pordenone_bb: 29 passed
   * - ECO
     - ``1e0f6735``, the same as the earlier signed-off ECO layout
     - SIGNOFF PASS pordenone_bb_eco: 30 passed

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 807 s
   PASS  clocks       16 of 16 items passed, 1468 s
   PASS  lvs          11 of 11 items passed, 2891 s
   PASS  ir           2 of 2 items passed, 3035 s
   PASS  drc          3 of 3 items passed, 7406 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pordenone_bb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        42 of 42 items passed, 841 s
   PASS  sdc          23 of 23 items passed, 1376 s
   PASS  frozen       5 of 5 items passed, 1723 s
           note: pins: frozen.except allows 17 changes
   PASS  lvs          11 of 11 items passed, 2965 s
   PASS  drc          3 of 3 items passed, 7943 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pordenone_bb_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The first ``make signoff`` from a clean checkout, of commit 87737dc, gave the
same DEF hashes and verdicts (28 and 29 passed; its clone had no lock beside
it, so the lock item was not applicable) and the same figures.

.. list-table:: Worst slack of each mode and corner (ns; TNS is 0 everywhere)
   :header-rows: 1

   * - Revision, mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - base, ``func``
     - +0.190
     - +2.733
     - +3.223
     - +0.162
     - +0.111
     - +0.085
   * - base, ``shift``
     - +1.922
     - +4.089
     - +5.345
     - +0.162
     - +0.111
     - +0.085
   * - ECO, ``func``
     - +0.190
     - +2.054
     - +2.524
     - +0.162
     - +0.111
     - +0.085
   * - ECO, ``shift``
     - +1.922
     - +4.089
     - +5.345
     - +0.162
     - +0.111
     - +0.085

The worst setup path of both revisions runs from
``u_regs.access_address[7]`` to ``u_regs.bridge_rdata[18]`` at the slow
corner. At the typical and fast corners the ECO's worst path is
``sample_valid`` to ``u_intake.capture_valid``, the long south-edge route
against the 3.9 ns budget. The worst hold path of both is a history memory
address. Static IR drop is 0.52 mV on ``VDD`` (0.04%) and 0.29 mV on
``VSS`` (0.02%) in both. The command's clock figures are 2.24 ns of mean
latency, 0.287 ns of skew and 0.132 ns of port skew at the slow corner, and
73 ps of clock slew at the typical corner, in both revisions. The ECO's
``eco_cells`` is 0: the command's netlist comparison finds no cell added,
resized or moved. The revision's physical changes are in ``runs/eco.rst``.

The project's checks of the same ``make signoff``, on each layout with the
run's own parasitics:

.. code-block:: text

   base: PASS scan_shift: 8 chains of 1563,1563,1563,1563,1563,1563,1563,1562 registers shift exactly
   base: PASS xprop: 0 cycles with an unknown control output
   base: PASS clock_tree: insertion 2.445 ns (limit 3.0), skew 0.293 ns (limit 0.6), 3 of 3 corners, route, sign-off parasitics
   base: PASS idle_power: 2.98% of full load (idle 2.052 mW, workload 68.789 mW, limit 15%)
   base: PASS idle_power: idle 1.7615 mW against full load 61.0046 mW, 2.9% (limit 15%), route with sign-off parasitics
   base: PASS targets: floorplan: floorplan utilization 52.07%, ...; route: route utilization 56.86%, ...
   base: PASS port_budgets: 176 ports of the base revision, 0 below their func-mode budget
   eco: PASS scan_shift: 8 chains of 1563,1563,1563,1563,1563,1563,1563,1562 registers shift exactly
   eco: PASS xprop: 0 cycles with an unknown control output
   eco: PASS clock_tree: insertion 2.446 ns (limit 3.0), skew 0.293 ns (limit 0.6), 3 of 3 corners, eco, sign-off parasitics
   eco: PASS idle_power: 2.98% of full load (idle 2.052 mW, workload 68.790 mW, limit 15%)
   eco: PASS idle_power: idle 1.7612 mW against full load 61.0056 mW, 2.9% (limit 15%), eco with sign-off parasitics
   eco: PASS targets: floorplan: floorplan utilization 52.07%, ...; eco: eco utilization 56.86%, ...
   eco: PASS port_budgets: 176 ports of the eco revision, 0 below their func-mode budget

The floorplan check passed on both, on the base's placed database and on the
ECO's routed one with the revision's pin sides (sample pins at x = 1176.86
to 1361.18 um, inside the middle 200 um of the south edge, and every other
pin where the base has it). The four-state run reads the RTL, which the ECO
does not change, so it is the same run for both. The port budget check holds
each revision's 176 ports to that revision's func-mode budgets (the ECO's
sample inputs to 3.9 ns and stream outputs to 4.0 ns); its fault run on the
ECO with the base constraints, which this ``make signoff`` does not run,
failed as it must at commit 647c059 (``make check-port-budgets-fault``).

.. list-table:: Clock tree of every ``clk_core`` sink, 12,422 with the SRAM clocks (ns)
   :header-rows: 1

   * - Corner
     - Base insertion
     - Base skew
     - ECO insertion
     - ECO skew
   * - slow
     - 2.151 to 2.445
     - 0.293
     - 2.152 to 2.446
     - 0.293
   * - typ
     - 1.372 to 1.567
     - 0.195
     - 1.373 to 1.567
     - 0.195
   * - fast
     - 0.918 to 1.062
     - 0.143
     - 0.918 to 1.062
     - 0.143

The ECO changed no clock net or clock cell. Its insertion differs from the
base's by 1 ps at most, from the parasitics extracted afresh around the
rerouted sample nets.

``make signoff`` of commit 87737dc took 3 hours 25 minutes, with the two
revisions' checks one after the other. The run of commit 580ce79, with the
whole runs and then the checks side by side, took 2 hours 52 minutes. The
rule now runs the whole runs one after the other (Memory).


The base layout of commit b44aef6 went through three whole runs of the
sign-off command (``signoff run signoff/pordenone_bb.toml``). The layout is
the same in all three: ``make final`` rebuilt it from the committed files
before the second run and wrote a DEF with the same hash
(``9d22023b``). The ECO revision's checks ran as runs of selected groups.

Memory
------

Release 1.0 ran the two whole runs side by side at ``SIGNOFF_JOBS=6``. At the
default of 7 the same ``make signoff`` was ended by the kernel's
out-of-memory killer, which took the ECO revision's sign-off process about 17
minutes into the runs.

The two whole runs were run side by side again at ``-j 6`` on the layouts of
release 1.0 (DEF ``9d22023b`` and ``1e0f6735``), from 16:07:47 UTC on
2026-12-21, with ``scripts/peak_memory.py`` sampling every 5 seconds the
resident memory of each run's process tree and the machine's memory in use
(MemTotal less MemAvailable). Two ``--only sdc -j 1`` runs of the ECO
revision held about 3 GiB beside them until minute 28, and the view sessions
of both revisions ran at one thread beside them in the first 10 minutes. At minute 30 the two
runs held 47.2 GiB together (base 25.2 GiB, ECO 22.0 GiB; the sums count a
page that processes share once for each) and the machine had
47.1 of its 47.2 GiB in use. The kernel then killed the ECO run's sign-off
process, at 9.4 GiB resident (exit 137). Its tools (DRC, routing and LVS
jobs) went on running without it, holding about 14 GiB, until they were
stopped by hand.

.. code-block:: text

   minute  base     ECO      machine   (GiB, samples of the sampler's trace)
   10.04    9.97     9.84    23.78
   15.02   12.92    12.60    28.99
   20.07   13.64    11.91    29.06
   25.04   17.29    15.08    34.84
   28.08   22.28    18.25    42.15
   29.00   23.61    19.69    44.80
   30.02   25.22    22.00    47.09
   30.10   25.05    killed   38.05

Each run's own tree grew through its first half hour, as the sign-off
process and its jobs grew together. The sign-off process itself held 6.3 and
7.6 GiB at minute 10 (``ps``) and the ECO's 9.4 GiB when it was killed (the
kernel's log), and a job held up to 4.2 GiB (a DRC deck; a routing tile
3.3 GiB). Two runs side by side therefore
hold about twice the memory of one, and at 6 or 7 jobs each they overrun the
machine. ``make signoff`` now runs them one after the other, base first, at 7
jobs, and puts the base layout's project checks beside the ECO run, since
they need only the base run's parasitics. ``build/signoff/memory.txt``
records the peaks of every ``make signoff``.

The first ``make signoff`` in that order, of commit 6c54d2f at its defaults,
held at most 24.1 GiB in the base run alone (its minute 21) and 26.8 GiB with
the ECO run and the base checks side by side (the ECO run's minute 23), and
27.1 GiB was then in use on the machine: 20 GiB to spare. Each run took
about 1 hour 47 minutes, and its last hour is one DRC rule set on one core
(``runs/release.rst``, Release 1.0.1).

Third run: signed off
---------------------

The third whole run (``-j 10``, 1 hour 58 minutes) read the configuration
at commit 8109681 and ended in SIGNOFF PASS. The DRC deck's sixth extra rule
set again took most of the time.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  bench        15 of 15 items passed, 53 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  grid         7 of 7 items passed, 149 s
   PASS  antenna      1 of 1 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  crossings    7 of 7 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  parasitics   3 of 3 items passed, 338 s
   PASS  electrical   19 of 19 items passed, 338 s
   PASS  macros       11 of 11 items passed, 349 s
   PASS  corners      12 of 12 items passed, 351 s
   PASS  slack        42 of 42 items passed, 353 s
   PASS  exceptions   3 of 3 items passed, 694 s
   PASS  clocks       16 of 16 items passed, 696 s
   PASS  constrained  19 of 19 items passed, 696 s
   PASS  sdc          23 of 23 items passed, 698 s
   PASS  gatesim      22 of 22 items passed, 876 s
   PASS  power        4 of 4 items passed, 987 s
   PASS  ir           2 of 2 items passed, 1642 s
   PASS  routing      6 of 6 items passed, 1680 s
   PASS  mutants      2 of 2 items passed, 1783 s
           note: survivor 6 (all): rtl/core_regs.sv:488: ... in the logic of u_regs.cg_enable_history
           note: survivor 94 (control): rtl/loop_engine.sv:376: ... in the logic of u_loop.busy_q
           note: survivor 108 (control): rtl/phase_history.sv:167: u_history.host_use[8] inverted
   PASS  lvs          11 of 11 items passed, 1868 s
   PASS  rtl          7 of 7 items passed, 1979 s
   PASS  drc          3 of 3 items passed, 7081 s
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pordenone_bb: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Slack of the third run (ns; TNS is 0 in every mode and corner)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - ``func``
     - +0.190
     - +2.733
     - +3.223
     - +0.162
     - +0.111
     - +0.085
   * - ``shift``
     - +1.922
     - +4.089
     - +5.345
     - +0.162
     - +0.111
     - +0.085

The worst setup path runs from ``u_regs.access_address[7]`` to
``u_regs.bridge_rdata[18]``. Static IR drop is 0.52 mV (0.04%), port skew
0.132 ns. The command's own clock figures are 2.24 ns of latency and 0.287 ns
of skew.

The testbench in this run includes the scorer check that catches mutant 19
(a clock gate held open by its test enable): ``CANDIDATE_CYCLES`` must be the
same after 3,000 and after 300 idle cycles, because the scorer's clock is
gated while it idles (the interface specification, Registers,
``CANDIDATE_CYCLES``). The other three survivors only add clock edges to an
idle unit or change a read of a memory that holds no channel at eight
channels, whose contents are undefined. The command bars the testbench from
reaching inside the design, so no test for them was added.

The project's own checks, run on the same layout after this run with its
parasitics::

   PASS scan_shift: 8 chains of 1563,1563,1563,1563,1563,1563,1563,1562 registers shift exactly
   PASS xprop: 0 cycles with an unknown control output
   PASS clock_tree: insertion 2.445 ns (limit 3.0), skew 0.293 ns (limit 0.6), 3 of 3 corners, route, sign-off parasitics
   PASS targets: floorplan: floorplan utilization 52.07%, ...; route: route utilization 56.86%, ...
   PASS idle_power: idle 1.7615 mW against full load 61.0046 mW, 2.9% (limit 15%), route with sign-off parasitics

The last line is the project's own netlist simulation of the idle and
workload runs. It had failed before at 54.7%: the two-state cell models
react to a reset edge only, so a reset that was already low at time zero
left the channel enables behind closed gates at their random start values,
and those held their gates open through the idle run. The models now apply
the reset level at time zero. With every unit and channel gate's enable tied
high, the same check fails at 64.2% (``make
check-idle-power-simulated-fault``).

Second run
----------

The second whole run (``-j 10 --record``) read the configuration with the
fixes of the first run, and took 2 hours 2 minutes. Every group passed, including the
whole DRC deck, whose sixth extra rule set ran for about 105 minutes on one
core. The run failed on one item alone: the pending row for DRC, which the
first run had left open, no longer had a failure under it.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 48 s
   PASS  crossings    7 of 7 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  slack        42 of 42 items passed, 465 s
   PASS  gatesim      22 of 22 items passed, 820 s
   PASS  power        4 of 4 items passed, 934 s
   PASS  ir           2 of 2 items passed, 1488 s
   PASS  routing      6 of 6 items passed, 1541 s
   PASS  mutants      2 of 2 items passed, 1640 s
           note: survivor 6 (all): rtl/core_regs.sv:488: ... in the logic of u_regs.cg_enable_history
           note: survivor 19 (all): rtl/pordenone_bb.sv:163: gate_test_enable stuck at 1
           note: survivor 94 (control): rtl/loop_engine.sv:376: ... in the logic of u_loop.busy_q
           note: survivor 108 (control): rtl/phase_history.sv:167: u_history.host_use[8] inverted
   PASS  rtl          7 of 7 items passed, 1827 s
   PASS  lvs          11 of 11 items passed, 1836 s
   FAIL  drc          3 of 4 items passed, 7274 s
           fail pending/*: nothing fails under the pending row pordenone_bb:drc: remove the row
           note: density was not checked
   SIGNOFF FAIL pordenone_bb (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The row was removed, and the run's figures (``--record``) were committed as
``runs/signoff.csv``. The command does not check metal and active density,
and the block carries no metal fill. Fill is left to the chip top.

First run
---------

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
~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~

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

Figures of the first run
~~~~~~~~~~~~~~~~~~~~~~~~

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
