Pordenone-BB plan
=================

Pordenone-BB is the four-antenna coherent attitude baseband of a
single-frequency GPS L1 heading receiver. Eight tracking channels share one code
and carrier replica per satellite across four antennas, three of which carry a
phase offset against the reference antenna. A loop engine closes the code,
carrier and differential loops at every code epoch. At each epoch strobe
(``tic``) the block stores three single-difference phases per satellite in a
256-epoch history and sends a measurement record. A candidate scorer sums the
cosine of the residuals between the history and the phases that software
predicts for an attitude candidate, at one candidate per 768 cycles, and
software picks the integer ambiguities from the scores.

The block is one flat level, ``pordenone_bb``, in IHP SG13G2, with ten SRAM
macros. The ports, registers, arithmetic and outcomes are given in the
interface document, and the cycle rules between units in the unit interface
document. This plan holds the structure, budgets, floorplan and clocking.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - ``sample_intake``
     - capture register at the pins, one copy register per channel
     - intake gate (any channel enabled)
   * - ``channel`` (x N)
     - code NCO, C/A generator, carrier NCO with three antenna offsets, mixers,
       four prompt and two early/late complex accumulators, dump registers
     - one gate per channel (its enable)
   * - ``dump_gather``
     - two-level pipelined mux of all dump registers, one pair per cycle
     - loop gate
   * - ``loop_engine``
     - normalization, discriminators, loop filters, write-back, filter-state
       SRAM
     - loop gate (a dump pending or in progress)
   * - ``phase_history``
     - nine history SRAMs, read-data registers, arbiter, row pointer and
       valid-epoch counts
     - history gate
   * - ``scorer``
     - shadow and active predicted phases, 12 lanes, score registers
     - scorer gate
   * - ``meas_stream``
     - tic snapshot, record framing, output skid register
     - stream gate
   * - ``core_regs``
     - register file, bridge core side, tic register, interrupt, gate enables
     - ``clk_core``
   * - ``ahb_slave``
     - AHB-Lite slave, bridge hclk side, core-reset view
     - ``hclk``

The sample path is four cycles on every antenna of every channel: pin
capture, channel copy, mixer register and accumulator. The NCO outputs used by
the mixers are registered and aligned to the same sample, and the NCO phase
and accumulator updates are one-cycle loops.

The loop engine retires a dump in at most 64 cycles. Every ``CODE_RATE`` below
2\ :sup:`32` gives at least 1,023 sample sets a code period, so dumps of one
channel are at least 1,023 cycles apart, eight channels need at most 512 of
every 1,023 cycles and the engine is idle much of the time.

The scorer reads address ``t/3`` of the three memories of baseline ``t mod 3``
in cycle ``t``. The nine memories form five banks of two facing memories (the
ninth alone), which share one set of pin registers and one read register, and
the two memories of a bank hold different baselines, so the scorer never reads
a bank twice in one cycle. Tic writes and AHB reads take the bank cycles that
the scorer leaves free, so a candidate is never stalled and takes exactly 768
cycles. The banks halve the data nets that leave the memory block.

Size
----

The channel count is set from 8 to 12 to come nearest the planned 31,000
cells. Synthesis with clock gating gave 55,035 logic cells at 8 channels,
65,162 at 10 and 78,135 at 12, so the count is 8 and the corrected planned
size is 55,000 cells. A channel is about 5,200 cells (twelve 24-bit
accumulators and twelve dump registers are 576 of its 1,100 flops), the loop
engine with its gather about 13,000 (the gather alone brings some 4,200 input
bits down to 64), the scorer about 6,700, the stream with its tic snapshot
about 2,700 and the history about 2,600.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Uncertainty (hold, setup)
   * - ``clk_core``
     - 7.5 ns (133 MHz)
     - 40 ns
     - 0.05, 0.2 ns
   * - ``hclk``
     - 15.15 ns (66 MHz), asynchronous to ``clk_core``
     - 40 ns
     - 0.05, 0.45 ns

The timing modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (``test_mode`` = 1, ``scan_en`` = 1), both timed at
``slow_1p08V_125C`` and ``fast_1p32V_m40C`` with 5% OCV. Power is taken at
``typ_1p20V_25C``.

``rst_core_n`` is asserted asynchronously and released through a two-stage
``reset_sync`` on ``clk_core``. ``hresetn`` is released synchronously to
``hclk``, as the AHB protocol requires of the system, and resets the slave
directly, so that the address phase in the first cycle after its release is
taken. It is timed as an ``hclk`` input (recovery and removal). In
``test_mode`` the core synchronizer is bypassed so that the tester controls
both resets.

A reset of one domain alone:

``rst_core_n``
   Every core register and gate returns to its reset value, channels stop, and
   pending dumps, candidates and records are dropped. The memories keep their
   contents, but the state-valid flags and valid-epoch counts are cleared, so
   no old content is used. The slave on ``hclk`` learns of the reset through a
   ``reset_sync`` on ``hclk`` (asserted by the ``rst_core_n`` pin) followed by
   a ``sync_2ff``. It ends a transfer in flight with ERROR, gives ERROR to every
   new transfer except reads of ``BLOCK_STATUS``, and drops its request. A
   transfer in the first cycle after ``rst_core_n`` rises gets ERROR, because
   the ``hclk`` view clears only three to five ``hclk`` cycles later; by then
   the core (released after two ``clk_core`` cycles) has left reset.

``hresetn``
   The slave returns to idle with ``hreadyout`` high. The core keeps tracking
   and streaming; a write that the core had already taken completes there.
   The slave's acknowledge synchronizer resets to busy, and it raises no
   request until the synchronized acknowledge reads low, so a stale
   acknowledge never completes a new transfer. It leaves the bridge buses as
   they are, so a request that the core still takes keeps its own address,
   direction and data (Crossings). A transfer in the first cycle
   after ``hresetn`` rises is taken, waits at most three ``hclk`` cycles for
   the acknowledge to read low, and completes normally.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - ``hclk``
     - ``clk_core``
     - bridge request
     - ``sync_2ff``
   * - ``hclk``
     - ``clk_core``
     - address, write data, direction
     - no reset, loaded only when the request is raised and held until the
       next raise (qualified by the synchronized request)
   * - ``clk_core``
     - ``hclk``
     - bridge acknowledge
     - ``sync_2ff``, reset to 1
   * - ``clk_core``
     - ``hclk``
     - read data, error
     - held while the acknowledge is high (qualified)
   * - ``rst_core_n`` pin
     - ``clk_core``, ``hclk``
     - core reset
     - ``reset_sync`` in each domain
   * - ``hclk``
     - ``scan_out[7]`` (timed on ``clk_core``)
     - the register that ends scan chain 7
     - static: the port carries data only in shift mode

Scan chain 7 ends on an ``hclk`` register, which the stitch by location
chooses: ``u_ahb.held_addr[6]``, a bit of the slave's held address. Each
sign-off configuration names that register in its static crossing, so a
layout whose stitch ends the chain elsewhere needs the entry changed, and the
crossings check of the sign-off command fails until it is.

The slave takes a transfer's address and direction into ``held_addr`` and
``held_write`` at the address phase. The bridge buses have no reset and are
loaded only at the ``hclk`` edge that raises the request, the write data from
``hwdata``, which the master holds through the wait states. A request is
raised only while the synchronized acknowledge reads low: it reads 1 for two
``hclk`` edges after ``hresetn``, a request dropped for a core reset is
followed by the two-cycle ERROR, and after an acknowledged transfer the
acknowledge falls only once the core has seen the request fall. The buses
therefore change at least two ``hclk`` cycles (30.3 ns) after a request falls,
while the core can take a request only up to two ``clk_core`` edges (15 ns at
133 MHz) after it falls. The assertion ``assert_bridge_bus_held`` in
``core_regs`` checks in every bench run that the buses do not change from the
``clk_core`` edge after the first request stage takes the request until the
core takes it.

Every crossing path is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` of one ``clk_core`` period (7.5 ns) with its hold
check removed, so that data settles before the synchronized request or
acknowledge can be seen (two destination cycles at least). The hold check is
not needed because, as above, no qualified bus changes while its receiver can
still take the previous value.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Base
     - ECO
   * - ``sample_data``, ``sample_valid`` in
     - ``clk_core``
     - 3.0 ns
     - 3.9 ns
   * - ``meas_data``, ``meas_valid``, ``meas_last`` out
     - ``clk_core``
     - 3.4 ns
     - 4.0 ns
   * - ``meas_ready``, ``tic`` in; ``irq`` out
     - ``clk_core``
     - 3.0 ns
     - 3.0 ns
   * - AHB inputs and outputs
     - ``hclk``
     - 6.75 ns
     - 6.75 ns

Budgets count from the mean clock arrival at the registers. Every functional
output comes from a register through one port buffer, and every input goes
through one port buffer into a register at the pin, except ``meas_ready``,
which selects between the output and skid registers of the stream. At the slow corner a register's clock-to-output is
about 0.45 ns, so the stream outputs have 7.5 - 4.0 - 0.2 (uncertainty)
- 0.45 = 2.85 ns for wire and buffers in the ECO revision. The sample inputs
have 7.5 - 3.9 - 0.2 = 3.4 ns to reach the capture registers, which allows
about 600 um of buffered wire from the middle of the south edge.

Speed grade
-----------

A 150 MHz grade of the block is signed off as its own level,
``pordenone_bb_150``, on the base layout. Only ``clk_core`` in ``func``
changes, to 6.667 ns, with the same uncertainties and 5% derates. Port budgets
stay in nanoseconds, ``hclk`` stays at 66 MHz and scan shift at 25 MHz. The
crossings and the test-mode reset keep their 7.5 ns bound, which lies within
the two core periods (13.3 ns) that the qualified crossings allow. One SDC
serves both grades: ``CORE_PERIOD`` gives it the grade's period, and the
level's design file runs its bench, workload and power at 6.667 ns.

The base layout is built for 150 MHz and signed off at both grades. The ECO
revision is built on it and signed off at 133 MHz only, and its slack at
6.667 ns is recorded. Every latency that the specification states holds at
both grades, so the register file's read still closes in its one core cycle
and reads at distance three or more still take 6 ``hclk`` cycles. At 150 MHz
the sample inputs leave 6.667 - 3.0 - 0.2 = 3.47 ns inside the block and the
stream outputs 6.667 - 3.4 - 0.2 - 0.45 = 2.62 ns for wire and buffers.

Power scales with the clock, so the budget that binds the 150 MHz closure is
the headroom under 62.2 mW at 133 MHz (3.70 mW at release 1.2), not the
grade's own 70.0 mW.

Data nets are held to a transition of 0.75 ns, about a ninth of the 150 MHz
period. At the slow corner a cell's delay grows by about 0.4 ns for each
nanosecond of input edge, so an edge at that limit costs a stage at most
about 0.3 ns against a sharp one, and every stage stays inside the
libraries' tables. The limit stands in the SDC for the data paths of both
clocks, so that nets held constant in a mode (ties, ``scan_en``,
``test_mode``) keep the library's limit.

The router's extraction reads the same layout with 3% more wire capacitance
than sign-off's (1,058 against 1,032 pF in all), so the layout scales its
own SPEF by 1.087 at the slow corner, 0.971 at the typical and 0.854 at the
fast one, where sign-off scales its extraction by 1.12, 1 and 0.88. With the
sign-off command's Liberty and via resistances, the router then reads the
worst ends within 0.08 ns of sign-off (``runs/speed_grade.rst``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Use
   * - ``u_history.h[b][s]``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um)
     - 9
     - phase history
   * - ``u_loop.filter_state``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (784.48 x 64.36 um)
     - 1
     - loop filter state

The macros' read data leaves 5.04 to 5.46 ns after the clock at the slow
corner (Liberty table over input slew and load). With 5% OCV, 0.2 ns of
uncertainty and a 0.1 ns setup, 5.46 x 1.05 + 0.3 = 6.03 ns, which leaves
1.47 ns for the wire to a register at the pins. Read data therefore goes
straight into a register placed in the channel in front of the pins, and the
scorer's second read-data stage in the corridor takes it from there. BIST
inputs are tied inactive and ``A_DLY`` is tied to 1. The signal pins are all
on the south edge in R0.

Clock gating, idle power and scan
---------------------------------

Clock gates (``clock_gate`` on ``sg13g2_slgcp_1``) sit in the first levels of
the tree, one per channel and one each for the intake, loop engine, scorer,
history and stream. Below them, synthesis turns the enables of register banks
of four bits or more into gates of up to eight registers (1,335 gates). The
tree is built to these gates, and each drives one ``sg13g2_buf_4`` at the
middle of its registers, which drives them. Where a gate's registers lie far
apart, the tree builder adds a small tree behind that buffer (60 of the 1,335
gates, 256 buffers, in the release 1.2 layout). ``core_regs`` alone runs on the free clock and computes
the enables from flops; every gate also opens for each register write into
its unit. With every channel disabled only ``core_regs``, the AHB side and
the gate cells toggle, which is what the 15% idle target rests on. The gates
and their enables are frozen for the ECO.

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Flops are
replaced by their scan twins after the floorplan and stitched by location
after the first global placement, balanced in length. A chain that changes
clock domain does so through a lockup latch, and no chain ends on a
synchronizer's first stage. A chain changes clock only from ``clk_core`` to
``hclk``, never the other way, because the shift-mode constraints drop the
hold check from ``hclk`` into ``clk_core`` registers. The floorplan check
traces every chain and fails a layout that breaks this. The gates pass the
clock while ``scan_en`` or ``test_mode`` is high.

Floorplan
---------

The outline is a 3:2 rectangle with 52% starting utilization, counted as
standard cells after scan replacement plus macros over the core area:

   core area = (cell area + 0.889 mm2) / 0.52

where 0.889 mm2 is nine 256x64 macros (0.0932 mm2 each) and one 64x64 macro
(0.0505 mm2). The script computes it from the synthesized netlist.

The SRAMs block Metal1 to Metal4 and Metal5 east to west, so a channel between
two facing SRAMs can be left only at its ends. The history block therefore
has two columns that open onto one central corridor of 170 um, and no channel
end faces a gap narrower than the corridor. The east column stands 170 um
clear of the core's east edge, so its channels are left at both ends, and the
west column's channels open onto the channel tiles west of it.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - North-east, top 780 um
     - two columns of 784 um either side of the corridor, the east one 170 um
       clear of the core's east edge. Each column holds two banks, each a
       facing pair of history SRAMs (R0 above MX) across an 80 um channel
       that contains the bank's shared pin registers, its one read-data
       register and the input drivers. From north to south, the west column
       holds bank 0 (``h[0].s[0]`` above ``h[1].s[0]``) and bank 1
       (``h[2].s[0]`` above ``h[0].s[1]``), the east column bank 2
       (``h[1].s[1]`` above ``h[2].s[1]``) and bank 3 (``h[0].s[2]`` above
       ``h[1].s[2]``). Under the west column the filter-state SRAM faces
       south onto the loop engine, under the east column bank 4
       (``h[2].s[2]`` alone) faces south onto the scorer, with its registers
       in a band of channel depth under it
   * - Between the east column and the east edge
     - logic cells, and the east ends of the east column's channels
   * - Corridor and south of it
     - scorer lanes, candidate registers, second read-data stage, shared write
       buses of both columns
   * - West strip and south-west
     - channels in two columns of tiles, the sample spine between them
   * - South-west, near (550, 150) um
     - sample capture registers, about 600 um from the west pins and from the
       middle of the south edge
   * - South centre
     - dump gather and loop engine
   * - East edge, south of the memories
     - AHB slave and bridge, stream output registers, ``tic`` and ``irq``
       registers

Pins are grouped by interface, each group one run of pins on its edge in
the order below (south to north on the east edge, where the groups follow
their anchors, and west to east on the north edge), with every bus in bit
order. Chip integration routes each interface
from the top as one bundle, so a group stands beside the cells that serve it.

.. list-table:: Pin groups
   :header-rows: 1

   * - Group
     - Edge
     - Order
     - Position
   * - Sample intake
     - west, southern third (ECO revision: middle 200 um of the south edge)
     - ``sample_data[0]`` to ``[15]``, ``sample_valid``
     - placed by the pin placer inside the southern third, in this order
   * - Clock and reset
     - south
     - ``rst_core_n``, ``clk_core``
     - 100 um west of the middle, where the ``clk_core`` tree was planned
   * - Measurement stream
     - east
     - ``meas_data[0]`` to ``[63]``, ``meas_valid``, ``meas_last``,
       ``meas_ready``
     - centred on the cells at the stream ports
   * - AHB-Lite
     - east
     - ``hrdata[0]`` to ``[31]``, ``hreadyout``, ``hresp``, ``hclk``,
       ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``haddr[0]`` to ``[15]``, ``hwdata[0]`` to ``[31]``
     - ``hclk`` aimed at the mean height of the ``hclk`` sinks
   * - Epoch and interrupt
     - east
     - ``tic``, ``irq``
     - centred on the cells at ``tic`` and ``irq``
   * - Test
     - north
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
     - east end of the span west of the history block

The east groups share the edge from 4.2 um above the core's south edge to
4.2 um below the memory halo, 26.88 to 893.76 um (867 um). The pins stand on Metal3 at a
pitch of 4.2 um (ten horizontal tracks), the same as release 1.0, so the 161
east pins take 664 um and leave about 200 um between groups. The test pins
stand on Metal2 at 4.32 um (nine vertical tracks).

The position of a group along its edge comes from a probe placement in the
floorplan script: the cells are placed once with every port but ``clk_core``
and ``rst_core_n`` cut from its net, the mean height of the cells on each
group's port nets (for the AHB group, of the ``hclk`` sinks) is taken as that
group's anchor, the ports are joined again and the cells are unplaced. Each group is centred on its anchor, and where two groups would
overlap they are pushed apart, 16.8 um (four pitches) between groups, and held
inside the span. The AHB group has its clock and reset in the middle, between
the read data and the request, so ``hclk`` enters level with the middle of its
sinks, and the tree root's wire is shortest. In the netlist synthesized for
150 MHz the anchors are 724 um for the AHB slave, 797 um for ``tic`` and
``irq`` and 935 um for the stream, which gives the AHB group 197 to 579 um,
``tic`` and ``irq`` 596 to 600 um and the stream 617 to 894 um. The groups
meet the memory halo and are pushed south, so ``hclk`` stands at 339 um and
the stream's middle pin 180 um south of its anchor. In the netlist
synthesized for 133 MHz (release 1.2) the stream's anchor was 642 um and the
stream stood south of the AHB group, from 193 to 470 um. With the
ports left on their nets, the unplaced pins drew their cells to the core's
south end: in release 1.1 the stream's anchor was 34 um, and its pins stood
from 27 to 304 um, below its output registers.

The scan chains are stitched by location over the whole core after the first
placement, so their ends are spread across it. The north edge is free only
west of the history block (20 to 605 um), and the test group stands at its
east end (526 to 600 um), the point of that span nearest to the chain ends in
the middle of the core. The shift clock is 40 ns, so these pins have no
timing weight.

The middle 200 um of the south edge stays free in the base revision for the
ECO revision's sample pins. The floorplan check holds each group to its edge,
contiguous and in bit order.

Signals route on Metal1 to Metal5. The grid has Metal1 followpins joined
straight to TopMetal1 straps, Metal5 straps across every SRAM's Metal4 supply
pins, and block supply pins on TopMetal1. Metal5 straps over the standard
cells would run parallel to the Metal1 rails and leave rails unfed, so Metal5
carries supply only over the memories. TopMetal2 is left to the top. Static IR
drop must be at most 3% per rail, fed at the TopMetal1 pins. The TopMetal1
straps are 6 um wide at a 60 um pitch: at 100 mW (83 mA at 1.2 V) a strap
carries under 2 mA and drops about 1.5 mV, and the release 1.2 whole run
measured 0.05% on VDD and 0.04% on VSS, which leaves nearly all of the 3% to
the top.

The placer keeps the sample capture registers near the west pins rather than
at (550, 150) um. The ECO revision's sample nets are therefore 1.5 to 1.8 mm
long. A buffer at each south pin drives that wire, so the top sees one buffer
input, and the nets still meet the 3.9 ns budget with 1.09 ns to spare.

ECO provisions
--------------

The ECO revision moves the sample pins to the middle of the south edge in the
same bit order, and tightens the sample input budget to 3.9 ns and the stream
outputs to 4.0 ns. The base layout already meets 4.0 ns on the stream outputs,
and keeps the capture registers and free space on the route from the middle of
the south edge, so the ECO needs only a buffer at each of the 17 sample pins
and repair on the sample nets, well under the 400 cells allowed. The clock tree, its gates and every
other pin are frozen.

Verification
------------

The self-checking testbench runs on the RTL in Verilator, as the sign-off
command runs it, and on the netlists. Its runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - all channels tracking, candidates back to back, stream active;
       throughput figures and the activity for power
   * - ``idle``
     - all channels disabled with clocks running; the idle power activity
   * - ``case_track``, ``case_history``
     - correlation, loop arithmetic, history and scores against the reference
       model's cases
   * - ``resets``
     - each reset alone in mid-traffic, an access in the first cycle after
       each reset ends
   * - ``errors``
     - every ERROR outcome
   * - ``stream``
     - backpressure, a tic during a stalled record
   * - ``scorer``
     - first candidate after reset and after idle, back to back, late reader,
       partly valid history
   * - ``history``
     - tics at random phases against dumps, every row compared
   * - ``channels``
     - enable, disable with a dump pending or in the engine, re-enable on
       another PRN
   * - ``registers``
     - reset values, access types, filter-state reads against the engine

The reference model (Python) is bit-true for the channel, loop engine,
history and scorer arithmetic and writes the directed cases.

Sign-off
--------

The installed sign-off command checks the block (configuration in
``signoff/``). Short project scripts cover what it does not measure: a scan
shift simulation through every chain, a short four-state simulation in which
no control output is unknown after reset, insertion delay and skew over every
``clk_core`` sink including the SRAM clock pins (at most 3.0 ns and 0.6 ns at
every corner), idle against full-load standard-cell power from the routed
netlist (at most 15%), utilization, and the floorplan and scan targets. The
command's own power check measures full-load standard-cell power on the
workload in mode ``func`` at the typical corner, and the specification's goal
``cell_power_mw`` holds it to 62.2 mW at most, a tenth under release 1.1's
69.16 mW, in both revisions. The
block is one flat level, so there is no flat-timing script across a
hierarchy.

RTL freeze
----------

The RTL is frozen at commit 1965e57, which mends the two bridge faults of
``doc/design_review.rst`` (L4 and L5). The testbench there meets the sign-off
command's coverage bars (90% of lines and of branches) and its mutant bars.
An RTL change needs a reason from a report, a review or a failing test.
