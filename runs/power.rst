Standard-cell power at full load
================================

The specification's goal ``cell_power_mw`` (``power_mw - macro_power_mw``)
holds the standard cells of both revisions to 62.2 mW at most, on the
workload in mode ``func`` at the typical corner, as the sign-off command's
power check measures it. That is a tenth under release 1.1, whose whole runs
measured 69.16 mW (base) and 69.26 mW (ECO). No stage of release 1.1 was set
for power.

Every figure below names its run. "Sign-off" figures are the command's power
check: the whole runs of ``make signoff``, or ``signoff run ... --only
power,goals`` with an ``--out`` of its own on a routed layout of the working
tree. "Estimate" figures are the layout tool's power report at the clock
tree stage (``scripts/cell_power.tcl``, estimated parasitics) on the activity
of the project's own netlist simulation of the bench's ``workload`` run (the
simulated idle check's workload run) on release 1.1's clock tree netlist; the
estimate reads release 1.1's clock tree stage at 60.97 mW. The two workloads
differ (the estimate's simulation starts from random memory contents, and
the layout tool charges the registers' internal power about 1.5 times less,
see Full-load power below), so only differences
between estimates are compared with differences between sign-off figures.

Breakdown of release 1.1
------------------------

``scripts/power_breakdown.tcl`` reads a sign-off run's own layout,
parasitics (typical corner) and workload activity, the inputs of its power
check, and sums the power of each instance by unit and by cell class. It
takes the clock network as every buffer, inverter and clock gate that the
clock ports reach, tells apart the buffers behind the synthesis clock gates,
and gives each clock cell the unit of the registers that it clocks. The
registers are split into the internal power of their clock pins (the same
registers with only the clock pin switching) and the rest. The flat netlist's
logic cells carry no unit in their names, so they stand as unnamed logic.

Run on the base whole run of the release 1.1 ``make signoff`` (commit
ece9120), its total is 84.266 mW, where the run's ``power_mw`` is 84.269 mW.
The command's own figures for that run, in mW:

.. list-table::
   :header-rows: 1

   * - power
     - clock
     - sequential
     - combinational
     - macro
     - internal
     - switching
     - leakage
   * - 84.27
     - 28.35
     - 30.42
     - 10.40
     - 15.11
     - 63.60
     - 20.64
     - 0.02

By cell class (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Total
   * - register clock pins
     - 12,503
     - 18.63
     - 0
     - 18.63
   * - memories
     - 10
     - 15.10
     - 0
     - 15.11
   * - clock tree buffers
     - 1,170
     - 6.90
     - 7.15
     - 14.05
   * - register data and outputs
     - 12,503
     - 9.02
     - 2.75
     - 11.78
   * - clock buffers behind synthesis gates
     - 3,462
     - 6.25
     - 2.59
     - 8.85
   * - other logic
     - 37,488
     - 3.00
     - 3.92
     - 6.92
   * - synthesis clock gates
     - 1,790
     - 3.98
     - 1.33
     - 5.30
   * - repair buffers and copies
     - 11,370
     - 0.31
     - 1.97
     - 2.28
   * - other buffers and inverters
     - 4,205
     - 0.12
     - 0.81
     - 0.94
   * - hold buffers
     - 2,567
     - 0.23
     - 0.09
     - 0.32
   * - memory clock buffers, unit and channel gates, port buffers, lockup
       latch
     - 185
     - 0.07
     - 0.03
     - 0.10

By unit (mW), clock cells with the unit that they clock:

.. list-table::
   :header-rows: 1

   * - Unit
     - Total
     - Largest parts
   * - channels (8)
     - 43.18
     - register clock pins 13.72, register data 8.59, buffers behind
       synthesis gates 8.18, tree buffers 8.17, synthesis gates 4.46
   * - ``u_history``
     - 19.09
     - memories 15.07, register clock pins 1.65, tree buffers 1.61
   * - unnamed logic
     - 10.40
     - logic 6.86, repair buffers 2.28, other buffers 0.94, hold buffers
       0.32
   * - ``u_scorer``
     - 5.02
     - tree buffers 1.52, register clock pins 1.49, register data 0.74,
       synthesis gates 0.64, buffers behind gates 0.63
   * - ``u_intake``
     - 1.78
     - register clock pins 0.68, tree buffers 0.59, register data 0.50
   * - clock root
     - 1.57
     - tree buffers above the unit and channel gates
   * - ``u_loop``
     - 1.39
     - register clock pins 0.50, tree buffers 0.43, register data 0.37
   * - ``u_stream``, ``u_regs``, ``u_ahb``, ``u_gather``, ``u_core_reset``
     - 1.84
     - register data of ``u_stream`` 0.78

The register groups that take most, with the workload's activity: the share
of cycles in which their clock pin is clocked, and their output toggles per
bit and cycle:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - mW (clock pins)
     - Clocked
     - Output toggles
   * - channel accumulators
     - 2,304
     - 11.85 (9.21)
     - 0.861
     - 0.106
   * - channel code NCO fraction
     - 256
     - 2.26 (1.02)
     - 0.861
     - 0.434
   * - channel carrier phase
     - 256
     - 1.95 (1.02)
     - 0.861
     - 0.337
   * - channel dump values
     - 2,304
     - 1.81 (0.01)
     - 0.000
     - 0.000
   * - history read data (``u_history.dout``)
     - 320
     - 1.60 (1.27)
     - 0.862
     - 0.002
   * - channel mixers (I and Q)
     - 256
     - 2.23 (1.14)
     - 0.966
     - 0.41
   * - intake copies
     - 128
     - 0.99 (0.57)
     - 0.966
     - 0.324
   * - scorer lane sums
     - 216
     - 0.93 (0.86)
     - 0.861
     - 0.002
   * - stream slots
     - 848
     - 0.76 (0.00)
     - 0.000
     - 0.000

The clock took 46.8 mW of the 69.16 mW: 14.05 mW in the tree's own
buffers, 8.85 mW in 3,462 buffers behind the 1,790 synthesis clock gates,
5.30 mW in those gates and 18.63 mW in the registers' clock pins. The tree builder
built a tree of its own behind every synthesis gate, although each gate
clocks four to six registers: 594 gates drove one ``sg13g2_buf_16`` root,
1,183 drove two leaf buffers, and 4 drove three. The leaves aimed at 92.5 ps
edges at the slow corner, so most clustered three registers (2,049 of the
tree's 4,601 buffers drove three pins). A gate's clock pin switches in every
cycle whatever its enable, so each gate costs power all the time.

Changes
-------

Largest first, as the breakdown ranks them. "Estimate" is at the clock tree
stage; its change is against 60.97 mW. Sign-off changes are against 69.16 mW.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Estimate (mW)
     - Sign-off (mW)
     - Kept or dropped
   * - e1
     - every synthesis gate a leaf of the tree (the tree builder's own
       setting, ``tools/README.rst``), driving its registers itself
     - 53.49 (-7.48)
     - not routed
     - dropped: the gates drove their registers with edges of up to 1.16 ns
       at the slow corner (tree builder's report), where the tree gave 0.10
   * - e2
     - as e1, the tree's own buffers no larger than ``sg13g2_buf_8`` below
       its root, leaves aimed at 0.15 ns at the slow corner
     - 52.09 (-8.88)
     - not routed
     - dropped: at the typical corner 3,349 of 12,503 register clock pins
       had edges over 150 ps, up to 0.78 ns (the command's limit is 150 ps)
   * - e3
     - gates as leaves only where their registers lie within 60 um of them
       (867 gates), trees behind the rest; buffers as e2
     - 57.18 (-3.79)
     - not routed
     - dropped: half the gain of e4, edges of up to 0.27 ns at the slow
       corner
   * - e4
     - gates as leaves where their registers lie within 100 um (1,450);
       buffers and leaves as e2
     - 52.48 (-8.49)
     - not routed
     - dropped: 1,378 clock pins over 150 ps at the typical corner
   * - e5
     - every synthesis gate drives one ``sg13g2_buf_4`` at the middle of its
       registers and is a leaf; buffers and leaves as e2
     - 55.51 (-5.47)
     - 63.61 (-5.55)
     - kept: no clock pin over 120 ps at the typical corner, latency 2.24
       to 2.51 ns at the tree stage
   * - e6
     - as e5, but gates whose registers lie within 40 um drive them
       directly (298)
     - 55.41 (-5.56)
     - not routed
     - dropped: 0.1 mW for 674 pins over 120 ps and 6 over 150 ps
   * - e7
     - as e5, the tree of ``sg13g2_buf_4`` alone
     - not estimated
     - not routed
     - dropped: latency 2.44 to 2.83 ns and 387 ps of skew at the tree
       stage
   * - e8
     - as e5, the tree of ``sg13g2_buf_2`` and ``sg13g2_buf_4``
     - not estimated
     - not routed
     - dropped: latency up to 3.02 ns at the tree stage (limit 3.0)
   * - m1
     - e5 with the pin plan's probe placement on cut ports (Stream pins,
       below)
     - not estimated
     - 62.88 (-6.28)
     - kept, for the stream pins; 0.73 mW under e5
   * - m2
     - m1 with synthesis sizing its gates for leaves (``tools/synth.tcl``):
       1,335 gates of up to eight registers in place of 1,790 of up to
       six, 434 fewer logic cells
     - 50.66 (-10.31)
     - 58.50 (-10.66)
     - kept: this is the layout of the working tree
   * - m3
     - m2 with placement pricing power (a setting of the layout tool's own,
       which also lines registers up for their clock)
     - not estimated
     - 60.02 (-9.14)
     - dropped: 1.5 mW over m2, and 0.162 ns of setup slack at global
       route where m2 has 0.402
   * - m4
     - m2 with the spare setup slack over 0.3 ns given to power at global
       route (``repair_timing -recover_power 100 -setup_margin 0.3``)
     - not estimated
     - not measured
     - dropped: it changed no cell (every round taken back, worst setup
       slack 0.416 ns), and the run was stopped before its power check

On the estimate's scale release 1.1 reads 60.97 mW, so the goal stands near
54.8 mW there (a tenth under). e5 was routed, although its estimate gave
55.51 mW, to set the estimate against the sign-off figure: the two moved by
5.47 and 5.55 mW. m1 changed only the pins and m3 only the placement, and
both were routed without an estimate; m2 was routed with an estimate of
50.66 mW. Each routed layout ended without a detailed-routing violation and
with positive setup and hold slack in the router's extraction.

The m2 estimate comes from a simulation of m2's own clock tree netlist (the
gate names change with the synthesis), on the old pin plan; the others use
release 1.1's activity on their own netlists.

What the sign-off figures show: the clock network fell from 28.35 to 22.70
mW with e5 and to 18.33 mW with m2 (the command's ``clock_power_mw``), while
the registers stayed at 30.2 to 30.4 mW and the logic at 10.0 to 10.6 mW.
Each synthesis gate of m2 clocks up to eight registers behind one buffer, so
455 fewer gates and 455 fewer buffers run on the free clock, and the tree
reaches 1,335 gates in place of 1,790.

Breakdown of release 1.2
------------------------

The same script on the base layout of the working tree (m2), from a
``signoff run signoff/pordenone_bb.toml --only ...`` of all groups but DRC and
LVS, whose power check gave 73.61 mW in all and 58.50 mW in the standard
cells; the script's total is 73.606 mW. The layout is the one that the
release's ``make signoff`` rebuilt (Release 1.2 in ``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Change (mW)
   * - register clock pins
     - 12,503
     - 18.63
     - 18.39
     - -0.24
   * - clock tree buffers
     - 1,170 / 1,067
     - 14.05
     - 9.95
     - -4.10
   * - register data and outputs
     - 12,503
     - 11.78
     - 11.79
     - +0.01
   * - clock buffers behind synthesis gates
     - 3,462 / 1,591
     - 8.85
     - 4.57
     - -4.28
   * - other logic
     - 37,488 / 37,541
     - 6.92
     - 6.89
     - -0.03
   * - synthesis clock gates
     - 1,790 / 1,335
     - 5.30
     - 3.68
     - -1.62
   * - repair buffers and copies
     - 11,370 / 11,365
     - 2.28
     - 1.92
     - -0.36
   * - other buffers and inverters
     - 4,205 / 4,276
     - 0.94
     - 0.95
     - +0.01
   * - hold buffers
     - 2,567 / 2,703
     - 0.32
     - 0.28
     - -0.04
   * - memory clock buffers, unit and channel gates, port buffers, lockup
       latch
     - 185 / 183
     - 0.10
     - 0.08
     - -0.02
   * - standard cells
     -
     - 69.16
     - 58.50
     - -10.66
   * - memories
     - 10
     - 15.11
     - 15.11
     - 0

By unit (mW), release 1.1 against release 1.2: channels 43.18 and 35.29,
``u_history`` 19.09 and 18.78, unnamed logic 10.40 and 9.99, ``u_scorer``
5.02 and 4.10, ``u_intake`` 1.78 and 1.66, clock root 1.57 and 0.75,
``u_loop`` 1.39 and 1.37, the rest 1.84 and 1.67. The 1,591 buffers behind
the synthesis gates are the 1,335 that the flow puts there and 256 of small
trees that the tree builder added behind 60 of them, whose registers lie far
apart.

Examined and kept
-----------------

- Register clock pins, 18.63 mW. The channel accumulators take 9.21 mW of
  it: they are clocked in 86% of cycles and add a sample each time, so their
  low bits toggle and their high bits seldom (0.106 toggles per bit and
  cycle). Their clock is needed; clocking the high bits only on a carry is
  an RTL change, not made.
- Registers clocked while they hold their value: the history read data
  (``u_history.dout``, 320 bits, 1.27 mW of clock pins, clocked in 86% of
  cycles, 0.002 output toggles per bit and cycle) and the scorer lane sums
  (216 bits, 0.86 mW, 0.002). An enable that loads them only when their data
  changes would save most of those 2.1 mW; it is an RTL change and was not
  made, since the goal is met without one and the RTL stays at its freeze.
- Logic whose result is discarded: the channel dump values (2,304 bits) and
  the stream slots (848 bits) are not clocked in the workload, but their data
  pins follow the accumulators and the stream's record, which costs 1.81 and
  0.76 mW in the registers' own input stages. Holding their inputs still is
  an RTL change, not made.
- Hold buffers, 2,567 cells, 0.32 mW, and repair buffers and copies, 11,370
  cells, 2.28 mW (mostly the switching of the nets that they drive): m4
  tried the repair side.
- Memories, 15.1 mW, outside the goal. Each history memory is enabled in
  28.7% of the cycles (``A_MEN``) and reads whenever it is enabled
  (``A_REN`` held high). Whether every read's data is used was not traced.
- The unit and channel gates stay beside the clock pin in the first levels
  of the tree, so the idle target is unchanged.

Stream pins
-----------

The stream group's anchor is the mean height of the cells on the stream
ports' nets in the floorplan's probe placement: the 66 output registers
(``meas_data``, ``meas_valid``, ``meas_last``) and the three gates that
``meas_ready`` drives. In release 1.1 these lay at y = 22 to 49 um (mean
33.2 um; anchor 33.92 um with the pins placed as computed), at x = 950 to
1,180 um, the core's south end, while the stream's other cells lay about
y = 444 um. The unplaced pins drew the cells of their nets there: with
every port but ``clk_core`` and ``rst_core_n`` cut from its net for the
probe, the same cells of release 1.1's netlist lie at y = 89 to 816 um, mean
610.6 um, and those of this layout's netlist give the anchor 642.28 um. The
AHB group, whose anchor also rises, meets the memory halo, and the groups are
pushed south against it, so the stream's middle pin stands 311 um south of
its anchor. The stream's pins now reach from below to above its output
registers' mean height.

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.1
     - This layout
   * - stream anchor
     - 33.92 um
     - 642.28 um
   * - stream pins
     - y = 26.88 to 304.08 um
     - y = 192.78 to 469.98 um
   * - output registers in the routed layout
     - y = 83.2 to 317.5 um, mean 207.4 um; x mean 1,854.8 um
     - y = 143.6 to 540.5 um, mean 369.2 um; x mean 1,672.4 um
   * - AHB group (anchor)
     - 494.34 to 876.54 um (701.57)
     - 486.78 to 868.98 um (812.75)
   * - ``tic`` and ``irq`` (anchor)
     - 893.34 to 897.54 um (728.10)
     - 885.78 to 889.98 um (815.35)


Full-load power, own simulation against the power check
-------------------------------------------------------

On the base layout of release 1.2 the project's own netlist simulation gives
50.71 mW of standard-cell power on the workload, and the sign-off command's
power check gives 58.50 mW. Both were reproduced on the same layout to four
digits. The difference has two causes that pull in opposite directions. The
layout tool's power report, which the simulated check uses, charges the
registers' internal power once per pin transition, where OpenROAD's timer,
which the command's power check runs, charges about 1.5 to 2 times as much
(+9.90 mW). The simulated check also starts its simulation from random
memory contents, where the command starts from zeros, and the history read
data then toggles more than a hundred times as often (-2.11 mW). Corner,
Liberty revision, parasitics, annotation, clock nets and macros account for
less than 0.02 mW.

What was run
~~~~~~~~~~~~

Commit 96e1a28 was cloned and built on 2026-12-22 between 17:13 and 18:05
UTC, in a clone of its own. The routed DEF has the SHA-256 prefix 4c9bb2dc, the same base layout as
the release. Four cores were used throughout.

.. code-block:: text

   make THREADS=4 final
   signoff run signoff/pordenone_bb.toml -D workload=workload --only power -j 4 --out ../so_power_workload
   signoff run signoff/pordenone_bb.toml -D workload=idle --only power -j 4 --out ../so_power_idle
   scripts/power_ratio.py ../so_power_idle/power/instances.tsv ../so_power_workload/power/instances.tsv 15 ../idle_power_signoff.txt
   make check-idle-power-simulated CHECK_JOBS=4 CHECK_PARASITICS=$PWD/../so_power_workload/parasitics

The two ``signoff run`` calls are the ones that ``make check-idle-power``
makes, with their own output folders and four cores. No whole sign-off run
was made, so the simulated check was pointed at the parasitics of the
workload's power run, which come from the same layout. Both checks gave the
release's figures:

.. code-block:: text

   PASS idle_power: 2.53% of full load (idle 1.479 mW, workload 58.502 mW, limit 15%)
   PASS idle_power: idle 1.2341 mW against full load 50.7066 mW, 2.4% (limit 15%), route with sign-off parasitics

The cause was then isolated by changing one input at a time. A study script
repeats the simulated check's power settings in the layout tool and writes
the power of each instance. A copy of it reads the routed DEF in OpenROAD.
The project's compiled netlist model was rerun with the memories and other
uninitialised state at zero (``+verilator+rand+reset+0``) in place of the
check's random start (``+verilator+rand+reset+2``). The study scripts were not kept in the
project, and nothing in the project was changed for the study.

Comparison
~~~~~~~~~~

Standard-cell power on the workload (mW), from the per-instance tables.
Every run reads the same routed layout and the same typical-corner SPEF
from the power check. "Random" and "zero" name the start state of the
project's simulation of ``+test=workload``.

.. list-table::
   :header-rows: 1

   * - Class
     - Simulated check (layout tool, random)
     - Layout tool, zero
     - OpenROAD, random
     - OpenROAD, zero
     - Power check
   * - channel registers (7,264)
     - 15.412
     - 15.412
     - 22.246
     - 22.246
     - 22.246
   * - history registers (687)
     - 2.730
     - 1.281
     - 3.453
     - 2.270
     - 2.270
   * - other registers (4,553)
     - 3.752
     - 3.735
     - 5.673
     - 5.659
     - 5.670
   * - clock gates (1,348)
     - 3.715
     - 3.715
     - 3.768
     - 3.768
     - 3.768
   * - buffers, inverters and delay cells (20,931)
     - 18.005
     - 17.673
     - 18.004
     - 17.675
     - 17.673
   * - other logic
     - 7.092
     - 6.777
     - 7.151
     - 6.875
     - 6.875
   * - internal
     - 31.538
     - 30.808
     - 41.130
     - 40.709
     - 40.716
   * - of it, registers
     - 18.339
     - 17.759
     - 27.818
     - 27.506
     - 27.513
   * - switching
     - 19.151
     - 17.768
     - 19.148
     - 17.767
     - 17.769
   * - leakage
     - 0.018
     - 0.018
     - 0.018
     - 0.018
     - 0.018
   * - standard cells
     - 50.707
     - 48.593
     - 60.295
     - 58.493
     - 58.502

The OpenROAD runs read the flow platform's Liberty and no SDC, as the power
check does, but without its port loads and drivers. With zero start they
match the power check within 0.01 mW in every class and every unit. The
power reports' groups show the same split. The clock group is 18.28 mW in
the simulated check and 18.33 mW in the power check, the sequential group
21.89 and 30.19 mW, and the combinational group 10.53 and 9.98 mW. On the
idle run the clock group is 0.915 mW in both, and the whole difference of
0.245 mW lies in the registers (0.250 against 0.496 mW).

One input changed at a time, standard cells on the workload (mW):

.. list-table::
   :header-rows: 1

   * - Change from the simulated check
     - Standard cells
     - Change
   * - none (layout tool, kit Liberty 0.1.4, project SDC, random start)
     - 50.707
     -
   * - flow platform's Liberty (0.1.3), which the power check reads
     - 50.717
     - +0.011
   * - no SDC
     - 50.706
     - -0.001
   * - zero start
     - 48.593
     - -2.114
   * - zero start, and OpenROAD in place of the layout tool
     - 58.493
     - +7.786
   * - power check
     - 58.502
     - +7.795

Causes
~~~~~~

**Register internal power.** With the same activity, Liberty, layout and
parasitics, OpenROAD gives 9.90 mW more than the layout tool (zero start,
58.493 against 48.593 mW). Of this, 9.75 mW is the registers' internal
power, 0.10 mW the internal power of other logic with state-dependent
tables (XOR and XNOR cells among them) and 0.05 mW the clock gates.
Buffers, inverters and all switching power agree within 0.003 mW. The
register cell, ``sg13g2_sdfrbpq_1``, has power groups bound to a
condition (``when``) on its ``CLK``, ``D``, ``SCD``, ``SCE`` and ``Q`` pins,
and one group without a condition on each. A single register with only
``D`` toggling (10 million transitions per second, ``RESET_B`` high, ``SCE``
and ``CLK`` low, so that the condition of ``D``'s first group holds) reads:

.. list-table::
   :header-rows: 1

   * - Case
     - Layout tool (uW)
     - OpenROAD's timer (uW)
   * - ``D`` toggling
     - 0.2049
     - 0.4099
   * - ``CLK`` toggling at 133 MHz
     - 2.889
     - 5.826
   * - ``CLK``, ``D``, ``SCD`` and ``Q`` toggling
     - 3.446
     - 5.053

The ``D`` case is one group's table (mean energy 0.0204 pJ per transition)
in the layout tool and exactly twice that in OpenROAD, which adds the
unconditioned group to the conditioned one whose condition holds. The two
groups of ``D`` carry identical tables in the kit's Liberty. The factor
falls below two where a register's data differs from its output, since no
condition then holds. The channel registers' internal power reads 1.51
times as much in OpenROAD, and that of the idle run's registers 1.99 times.

**Start state.** Every register is a reset flip-flop, so the memory
arrays are the state that reset does not set. The simulated check starts
from random values, and the history read data registers
(``u_history.dout``, 320 bits) then toggle 2,354,518 times in the workload
against 20,312 from a zero start, which is also the power check's count.
This costs 1.45 mW in the history registers and 0.65 mW in the buffers and
logic that they drive, 2.11 mW in all in the layout tool and 1.80 mW in
OpenROAD. The other register groups differ by at most 0.02 mW, and the
idle run does not change (1.2341 and 1.2340 mW). With the zero start,
79,584 of the 260,754 pins differ in their transition count from the power
check's annotation, 58,993 of them by one transition. The net effect is
0.01 mW.

**Not a cause.** Both figures are at the typical corner (1.20 V, 25 C) and
read the same SPEF, from the power check's extraction. The Liberty
revision changes the figure by 0.011 mW. Both annotate every pin from
simulation, clock pins included: the simulated check 260,952 pins with
none unannotated, the power check 100% of 260,754 pins. No net falls back
to a default activity. Both runs last 213,968.82 ns with ``clk_core`` at
7.5 ns, and the register clock pins carry the same transitions in both
(1.0642e12 per second in sum). The memories are left out of both figures.
The layout tool puts 0.074 mW of switching on the memories' output nets
into its macro group, so that amount is in neither figure.

Idle ratios
~~~~~~~~~~~

``check-idle-power`` divides the power check's idle standard-cell power
(1.479 mW) by the power check's workload figure (58.502 mW), which is the
specification's ``cell_power_mw``. This gives 2.53%. The simulated check
divides the layout tool's idle figure (1.2341 mW) by the layout tool's
workload figure from the same script (50.707 mW), which gives 2.43%. Each
ratio must divide by the full-load figure that comes from the same power
engine, start state and annotation as its idle figure. The engine scales
both runs alike: from a zero start it raises the idle figure from 1.234 to
1.481 mW and the workload from 48.59 to 58.49 mW, and the ratio moves only
from 2.540% to 2.532%. Mixed denominators would be wrong by that factor.
The layout tool's idle figure over the power check's workload gives 2.11%,
and the power check's idle figure over the layout tool's workload gives
2.92%. The start state changes only the workload, and the random start
lowers the simulated ratio from 2.54% to 2.43%. Both ratios stay far under
the 15% limit whatever the denominator.

Not examined
~~~~~~~~~~~~

The ECO revision was not run. It is expected to behave alike, since its
release figures show the same gap (58.59 against 50.80 mW). Which reading
of the register's power groups the kit's characterization intended was not
settled, and no transistor-level figure was made. The power check's port
loads and drivers were not added to the OpenROAD runs, whose last 0.01 mW
stands unexplained. It was not traced whether the history memories are read
at words that the workload never wrote or whose data is discarded, nor
which start state better represents the device after power-up. In OpenROAD,
reading the project's SDC before the SPEF raised every cell's switching
power by about 5% (0.95 mW on the workload). This was not followed up,
because neither check reads the files in that order in OpenROAD.
