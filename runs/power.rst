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
differ (the estimate's has less register activity), so only differences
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
