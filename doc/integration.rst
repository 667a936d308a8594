Pordenone-BB integration notes
==============================

Pordenone-BB is delivered to the chip as one hard block, ``pordenone_bb``, in
IHP SG13G2. It runs on ``clk_core`` at 133 MHz and on the AHB clock ``hclk``
at 66 MHz, and contains ten SRAM macros. The base revision also has a
150 MHz grade on the same layout (150 MHz grade, below). There are two
layouts of the same netlist logic. The base revision has the sample bus on the west edge. The ECO
revision moves the sample bus to the middle of the south edge, in the same bit
order, and tightens the sample input and stream output budgets. Every other
pin, the power grid and the clock tree are the same in both. The top uses the
revision that matches its own floorplan revision.

Both revisions are signed off at release 1.4, and the base layout at 150 MHz
as ``pordenone_bb_150``: the three whole sign-off runs, made one after the
other by ``make signoff`` from a clean checkout, ended in SIGNOFF PASS
(Releases, Release 1.4). The sign-off command
holds each revision to its own port budgets: the ECO revision's 3.9 ns sample
inputs and 4.0 ns stream outputs stand in a limits file of the revision,
which its configuration includes ahead of the block's limits (Port budgets).

Outline and layers
------------------

The outline is a rectangle of 2537.44 x 1703.20 um with its origin at the
lower left corner (abstract LEF, ``SIZE``). The abstract has no ``SYMMETRY``
statement, so the block is placed in orientation N, and the pin edges below
hold for that orientation.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
     - Use by the top over the block
   * - Metal1 to Metal5
     - signal routing, Metal1 rails, Metal5 supply straps over the SRAMs
     - none (obstructed over the whole outline)
   * - TopMetal1
     - ``VDD`` and ``VSS`` straps, which are the block's supply pins
     - connection to the supply pins only (obstructed elsewhere)
   * - TopMetal2
     - not used
     - free for the top's grid and routing

The signal pins are 0.20 x 0.72 um shapes at the outline: Metal2 on the south
and north edges, Metal3 on the east and west edges. The top must keep its own
cells and wires on Metal1 to TopMetal1 out of the outline.

Pins
----

The pin order of each revision is listed in full under Pin order below. Each
interface is one group of pins on its edge, with every bus in bit order from
the south on the east and west edges and from the west on the south and north
edges (plan, Floorplan):

.. list-table::
   :header-rows: 1

   * - Ports
     - Base revision
     - ECO revision
   * - ``sample_data[0]`` to ``[15]``, ``sample_valid``
     - west, Metal3, y = 295.68 to 362.88 um, 4.20 um pitch
     - south, Metal2, x = 1176.48 to 1360.80 um, 11.52 um pitch
   * - ``rst_core_n``, ``clk_core``
     - south, Metal2, x = 1163.52 and 1167.84 um
     - same
   * - ``hrdata[0]`` to ``[31]``, ``hreadyout``, ``hresp``, ``hclk``,
       ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``haddr[0]`` to ``[15]``, ``hwdata[0]`` to ``[31]``
     - east, Metal3, y = 196.56 to 578.76 um, 4.20 um pitch, ``hclk`` at
       339.36 um
     - same
   * - ``tic``, ``irq``
     - east, Metal3, y = 595.56 and 599.76 um
     - same
   * - ``meas_data[0]`` to ``[63]``, ``meas_valid``, ``meas_last``,
       ``meas_ready``
     - east, Metal3, y = 616.56 to 893.76 um, 4.20 um pitch
     - same
   * - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
     - north, Metal2, x = 526.08 to 599.52 um, 4.32 um pitch
     - same

Release 1.4 moved every pin against release 1.3, in the same order on the
same edges: the east pins by 3.78 um north (and 6.24 um east with the
outline), the west sample pins by 25.20 um north, the south pins by 2.88 to
3.36 um east and the test pins by 6.24 um east. The bridge of release 1.4 adds
17 registers, so the outline is 6.24 um wider and 3.78 um taller at the same
starting utilization, and the probe placement gives new anchors (plan,
Floorplan).

The block reads nothing from ``htrans[0]``, because NONSEQ and SEQ transfers
are served alike, but it is constrained like the other AHB inputs.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, and ground ``VSS``. The
SRAM supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) are joined to them inside
the block. The supply pins are the TopMetal1 straps, which run the full height
of the outline:

.. list-table::
   :header-rows: 1

   * - Port
     - Straps
     - Width
     - Centres (x)
     - Pitch
   * - ``VDD``
     - 41
     - 6.00 um
     - 65.16 to 2465.16 um
     - 60.00 um
   * - ``VSS``
     - 42
     - 6.00 um
     - 35.16 to 2495.16 um
     - 60.00 um

The top joins the straps from its TopMetal2 grid through TopVia2, crossing
every strap. Inside the block, Metal1 rails are joined straight to the
TopMetal1 straps, and Metal5 straps cross the SRAMs' Metal4 supply pins.

The specification allows a static IR drop of 3% per rail, and the drop of the
top from its supply to the block's pins adds to the drop inside the block.
The block's share, at the full-load workload, fed along every TopMetal1 strap:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop in the block
     - Left to the top
   * - ``VDD``
     - 0.04% (0.46 mV)
     - 2.96%
   * - ``VSS``
     - 0.03% (0.35 mV)
     - 2.97%

The drops come from the sign-off command's ir check in the whole run of the
base layout of release 1.4 at 133 MHz (Releases, Release 1.4), at 75.65 mW in
all, of which 60.55 mW in the standard cells and 15.11 mW in the memories
(typical corner, workload run). At 150 MHz the same workload draws 84.47
mW, of which 67.67 mW in the standard cells, and the same check of the
150 MHz level reads 0.52 mV (0.04%) on ``VDD`` and 0.39 mV (0.03%) on ``VSS``. The drop is highest near (1554, 1009) um on
``VDD`` and (1685, 1165) um on ``VSS``. The figure holds each strap at the supply
along its whole length, so the drop along a strap between the top's TopMetal2
crossings counts in the top's share. The plan estimates under 2 mA in a strap
and about 1.5 mV along its whole length at 100 mW (plan, Floorplan).

Fill and density
----------------

The block carries no metal fill, and the sign-off command does not check
metal or active density (Whole sign-off runs, Second run). Fill and the
density check are left to the chip. Because the abstract obstructs Metal1 to
TopMetal1 over the whole outline, fill inside the block must be placed on the
merged GDS, with the block's own shapes as the keep-out.

Clocks
------

``clk_core`` enters at the south pin and reaches 12,422 sinks, the SRAM clock
pins included. ``hclk`` enters inside the AHB pin group, between the read
data and the request pins. The top
balances its sample capture against the block's clock arrival, so these
figures are given for each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew
     - Reference register arrival
   * - ``slow_1p08V_125C``
     - 1.901 to 2.370 ns
     - 0.469 ns
     - 2.122 ns
   * - ``typ_1p20V_25C``
     - 1.203 to 1.510 ns
     - 0.307 ns
     - 1.328 ns
   * - ``fast_1p32V_m40C``
     - 0.788 to 1.036 ns
     - 0.247 ns
     - 0.870 ns

Insertion delay and skew are from the project's clock tree check
(``make check-clock-tree``) on the routed base with the sign-off command's
parasitics, against the limits of 3.0 ns and 0.6 ns. At the slow corner the
earliest sink is the clock pin of the history memory ``h[1].s[0]`` and the
latest a stream register (``u_stream.slots[215]``); at the typical and fast
corners the earliest is a register of ``core_regs`` (``write_data[7]``) and
the latest the clock pin of the history memory ``h[1].s[2]``. The 42 clock
gates that stand over 300 um from their registers drive them through two
buffers (``runs/speed_grade.rst``). The reference
register is the one that the SDC picks (``at_mean_arrival clk_core``) as the
mean clock arrival, from which the port budgets count. Its arrival is the
sign-off command's figure ``clock_arrival_clk_core_func_CORNER_ns`` in the
whole run. The port skew of the registers on port paths is 0.168 ns at the
slow corner (figure ``port_skew_ns`` of the sign-off clocks check). The ECO
changed no clock net or clock cell, so the figures hold for both revisions.

The Liberty models carry the clock tree inside the block as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk_core``
(1.587 and 2.186 ns at the slow corner for a 0.1 ns clock transition, read by
``scripts/liberty_ports.py``), and every setup, hold and clock-to-output arc
counts from the ``clk_core`` pin. A top that launches the samples from
registers clocked at the block's reference arrival meets the budgets below as
they are written. ``hclk`` budgets count from the reference arrival at the
``hclk`` registers in the same way (0.509 ns at the slow corner).

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's
registers. The budgets are the time that the top may use outside the block
(plan, Port budgets). The Liberty figures are read by
``scripts/liberty_ports.py`` from the revision's func models at 0.1 ns clock
and data transition and 10 fF outside load, worst over the ports and over rise
and fall. The slack is the worst setup slack at the ports in the sign-off
command's run of the revision at the slow corner.

.. list-table:: Base revision, slow corner
   :header-rows: 1

   * - Ports
     - Budget
     - Liberty figure
     - Slack at 133 MHz
     - Slack at 150 MHz
   * - ``sample_data``, ``sample_valid`` in
     - 3.0 ns
     - setup -0.830 ns (``sample_data[4]``)
     - +3.096 ns
     - +2.263 ns
   * - ``meas_data``, ``meas_valid``, ``meas_last`` out
     - 3.4 ns
     - clock-to-output 3.303 ns (``meas_data[46]``)
     - +2.460 ns
     - +1.627 ns
   * - ``meas_ready``, ``tic`` in; ``irq`` out
     - 3.0 ns
     - setup -0.069 ns (``meas_ready``); clock-to-output 3.008 ns
     - +2.287 ns
     - +1.454 ns

.. list-table:: ECO revision, slow corner
   :header-rows: 1

   * - Ports
     - Budget
     - Liberty figure
     - Slack at 133 MHz
   * - ``sample_data``, ``sample_valid`` in
     - 3.9 ns
     - setup 0.141 ns (``sample_data[14]``)
     - +1.262 ns
   * - ``meas_data``, ``meas_valid``, ``meas_last`` out
     - 4.0 ns
     - clock-to-output 3.246 ns (``meas_data[46]``)
     - +1.860 ns

The setup figures are negative because the capture registers are clocked
about 2.1 ns after the ``clk_core`` pin, and the clock-to-output figures hold
that insertion delay too. The ECO revision's sample setup figure is 0.97 ns
later than the base's because of the pin buffer and the wire of more than a
millimetre behind it.

Each ECO sample pin is the input of one ``sg13g2_buf_4`` placed at the pin,
which drives the long wire to the capture registers near the west edge. The
pins present these capacitances, read from the func slow models:

.. list-table:: Sample pin capacitance
   :header-rows: 1

   * - Revision
     - ``sample_data``, ``sample_valid``
   * - Base (west edge)
     - 12.1 to 29.2 fF
   * - ECO (south edge, pin buffers)
     - 4.8 to 6.3 fF
   * - ECO of release 1.0.1, without pin buffers
     - 170 to 276 fF

The budgets assume a driver no weaker than ``sg13g2_buf_4`` at each input
(the sign-off limits' driver), and the delay of that driver into the pin counts
in the block's share. The other ports keep their budgets in both revisions:
``meas_ready`` and ``tic`` in and ``irq`` out 3.0 ns, AHB-Lite 6.75 ns on
``hclk``.

For hold at the top, the fast models require the samples to stay stable for
at most 0.638 ns (base) or 0.338 ns (ECO) after the ``clk_core`` edge at the
block pin (``sample_data[5]``), and the stream outputs change no earlier than
1.069 ns (base) or 1.003 ns (ECO) after it (``meas_data[16]``), at the same
transitions and load.

Resets
------

``hresetn`` may be asserted at any time and must be released synchronously to
``hclk``, as the AHB protocol requires of the system. The slave uses it
without a synchronizer, and it is timed as an ``hclk`` input. ``rst_core_n``
is asserted asynchronously and released inside the block through two
``clk_core`` stages, so the top needs no synchronizer for it. What each reset
does alone is specified in full in the interface specification (Pordenone-BB
interface, Resets):

``rst_core_n`` alone
   The core stops at once and its registers take their reset values.
   ``meas_valid`` and ``irq`` are low, and samples and tics are ignored. The
   slave sees the reset within three ``hclk`` cycles. A transfer in flight then
   ends with ERROR, and every new transfer gets ERROR, except reads of
   ``BLOCK_STATUS``, which read 1. ``CORE_RESET`` clears four to five ``hclk``
   cycles after ``rst_core_n`` rises. A transfer whose address phase is in the
   first cycle after the release gets ERROR. The memories keep their contents,
   but no old content is used.

``hresetn`` alone
   The slave returns to idle with ``hreadyout`` high and drops its request,
   while the core keeps tracking and streaming. A write that the core had
   already taken completes there. The first transfer after the release is
   held in wait states for at most three ``hclk`` cycles (up to 64
   ``clk_core`` cycles when the reset came during a filter-state read), and
   then completes normally. ``BLOCK_STATUS`` reads 1 for the first two ``hclk``
   cycles after the release.

Test
----

``test_mode`` and ``scan_en`` are static straps. Both are held at 0 in
functional use. On the tester, ``test_mode`` = 1 bypasses both reset
synchronizers, so that the tester controls both resets directly, and opens
every clock gate. Scan shift runs with ``test_mode`` = 1 and ``scan_en`` = 1,
with both clocks at 25 MHz (40 ns) and in phase, and budgets of 10 ns on
``scan_in`` and ``scan_out`` (constraints, shift mode).

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Registers
     - Clock
   * - 0 to 6
     - ``scan_in[i]`` to ``scan_out[i]``
     - 1,565 each
     - ``clk_core``
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - 1,565
     - ``clk_core``, then ``hclk`` after the lockup latch ``scan_lockup_7``

The lengths are from the project's scan shift simulation of the routed base,
in which every chain shifts exactly (``make check-scan-shift``, Whole sign-off
runs, Both revisions from a clean checkout). The ECO added, removed and moved no register.

150 MHz grade
-------------

The base layout is also signed off with ``clk_core`` at 150 MHz (6.667 ns)
in mode ``func``, as level ``pordenone_bb_150``. ``hclk``, the scan shift
clock, every port budget in nanoseconds and the 7.5 ns bound on the
crossings and the test-mode reset are those of the 133 MHz grade. The ECO
revision is not signed off at 150 MHz. Its slack at 6.667 ns was recorded
(setup +0.090 ns, sample inputs +0.429 ns, stream outputs +1.027 ns) but is
not a hand-off figure (``runs/release.rst``, Release 1.4).

.. list-table:: The base layout at both grades
   :header-rows: 1

   * - Figure
     - 133 MHz
     - 150 MHz
   * - worst setup slack, slow corner
     - +0.923 ns
     - +0.090 ns
   * - worst hold slack, fast corner
     - +0.047 ns
     - +0.047 ns
   * - standard-cell power, workload, typical corner
     - 60.55 mW
     - 67.67 mW
   * - power with the memories
     - 75.65 mW
     - 84.47 mW
   * - software's bus time per candidate, budget
     - 380 ``hclk`` cycles
     - 337 ``hclk`` cycles

The clock figures (Clocks) hold at both grades, since the tree is the same.
The grade's SDC, ``pordenone_bb_150.sdc``, is the base SDC with the func
period set to 6.667 ns, and its func models
(``pordenone_bb_150_func_{slow,typ,fast}.lib``) are written from it with the
same SPEF. Apart from the library name they equal the 133 MHz func models
line for line (compared with ``diff`` at release 1.4), because no arc of a
timing model depends on the period. The top uses them with its own 150 MHz
clock definition.

Views and constraints
---------------------

``make views`` builds the base revision's views into
``build/pordenone_bb/views`` from the routed database, and ``make eco-views``
builds the ECO revision's into ``build/pordenone_bb_eco/views`` from the ECO
database, building the layouts first where needed. Each timing view, one for
each mode and corner, is written by the router in a session of its own, so
that no corner takes another's delays and no mode another's case analysis,
and the rules rerun only when the content of their inputs changes. The func
session of a corner extracts the SPEF, and the shift session of the same
corner reads it. At one thread, one session at a time, the twelve timing
sessions of both revisions with their SDC and pin files took 8 minutes
14 seconds.
``make pin-order-doc`` writes the pin tables of this document again.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pordenone_bb.gds``
     - the layout, with the kit's cell and SRAM layouts
   * - ``pordenone_bb.v``
     - the routed netlist. The base netlist lists the filler cells, the ECO
       netlist leaves them out
   * - ``pordenone_bb.lef``
     - the abstract: outline, pins with their antenna data, obstructions on
       Metal1 to TopMetal1
   * - ``pordenone_bb_func_slow.lib``, ``_func_typ.lib``, ``_func_fast.lib``
     - one Liberty model for each corner, in mode ``func``
   * - ``pordenone_bb_shift_slow.lib``, ``_shift_typ.lib``,
       ``_shift_fast.lib``
     - one Liberty model for each corner, in mode ``shift``
   * - ``pordenone_bb_150.sdc``, ``pordenone_bb_150_func_slow.lib``,
       ``_150_func_typ.lib``, ``_150_func_fast.lib`` (base only)
     - the 150 MHz grade's constraints and its func models for each corner
   * - ``pordenone_bb_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the routed wires for each corner, the same in both
       modes
   * - ``pordenone_bb.sdc``
     - the revision's constraints, both modes
   * - ``pordenone_bb.pins``
     - every port in order along each edge, with direction, layer and centre,
       and the supply straps, written from the revision's DEF by
       ``flow/pin_order.py``

The constraints of the ECO revision are those of the base with the sample and
stream budgets replaced. The copy in the views takes in the base file, so
that it stands alone. The mode is chosen by the environment variable
``TIMING_MODE`` (``func``, the default, or ``shift``). The constraints source
the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which finds the
reference register of the budgets. The driving cells are left out when the
Tcl variable ``timing_view`` is 1, as for the models.

Each Liberty model serves one mode and one corner, and goes with the
revision's SDC read in the same mode and the SPEF of the same corner:

.. list-table:: Modes of the views
   :header-rows: 1

   * - Models
     - Serve
     - SDC mode
     - Case analysis in the models
   * - ``pordenone_bb_func_{slow,typ,fast}.lib``
     - mission timing of the top: ``clk_core`` at 133 MHz, ``hclk`` at
       66 MHz
     - ``TIMING_MODE=func``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``pordenone_bb_shift_{slow,typ,fast}.lib``
     - scan timing of the top: both clocks at 25 MHz from the tester, the
       chains' ``scan_in`` and ``scan_out`` arcs and ``scan_en``
     - ``TIMING_MODE=shift``
     - ``test_mode`` = 1; ``scan_en`` free

The shift SDC holds ``scan_en`` at 1. The shift models lift that case
analysis, so that ``scan_en``, which the top drives high to shift and low for
the capture cycle, has setup and hold arcs to ``clk_core`` and ``hclk``. The
chain ports' budgets are the SDC's: 10 ns in and out for ``scan_in``,
``scan_out`` and ``scan_en`` in shift mode. In func mode ``scan_in`` and
``scan_out`` keep an ordinary 3.0 ns budget so that the first and last
register of each chain stay constrained. The slow corner is the one for setup
at the top, and the fast corner the one for hold.

.. list-table:: Corners of the views
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - SPEF capacitance unit
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.087 pF
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 0.971 pF
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.854 pF

The three SPEF files hold one extraction of the routed wires, made with the
flow platform's rule file (``rcx_patterns.rules``), which has the same content
as the kit's ``IHP_rcx_patterns.rules`` that the sign-off command reads for
every corner. Resistance is that extraction's, with the technology LEF's via
resistances, in every file. The router's extraction reads 3% more
capacitance than the sign-off command's, so its capacitance is scaled by
1.087 at slow, 0.971 at typical and 0.854 at fast, where sign-off scales its
own by 1.12, 1 and 0.88, and the factor stands in each file's ``*C_UNIT``
line (``runs/speed_grade.rst``). At the typical corner the scaled total of
the nets' capacitances is 1,090.6 pF, against the 1,095.5 pF of wire
capacitance in the sign-off command's extraction of the same layout.

The setup and hold arcs of the models include the block's 5% OCV derates.
The clock-to-output and clock tree arcs are nominal and take the top's own
cell derate. Clock uncertainty is not in the models, so the top applies its
own. The models leave out path exceptions given with ``-through`` or ``-to``
(the router's warning), which only bound the crossings between ``hclk`` and
``clk_core`` inside the block.

Estimates and items not checked
-------------------------------

- The kit has no -40 C view of the SRAMs, so the fast corner takes their
  -55 C view (``fast_1p32V_m55C``) in the flow, in sign-off and in the fast
  models. The memories' fast-corner delays are estimates.
- The SPEF corners are the sign-off command's scaling of one extraction, not
  separate extractions. The kit also ships minimum and maximum rule files,
  which neither sign-off nor the views use.
- The models of release 1.2 were checked against the block's own timing at
  the sample and stream ports (the slack agreed to 1 ps for the sample
  setup). Those of releases 1.3 and 1.4 were not checked again, and no model has been
  used in a top-level run.
- IR drop is static. Current density and dynamic drop are not analysed.
- Density is not checked, and the block has no metal fill.
- The shift models have not been used in a top-level scan run. They were read
  for the ``scan_en``, ``scan_in`` and ``scan_out`` arcs alone.

Pin order
---------

Base revision
~~~~~~~~~~~~~

.. include:: pin_order_base.inc

ECO revision
~~~~~~~~~~~~

.. include:: pin_order_eco.inc
