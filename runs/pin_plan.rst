Pin plan by interface
=====================

Up to release 1.0.1 the floorplan gave the pin placer one region for all 161
east pins and one for the 18 test pins, and took the order that it chose.
That order served wire length, not integration. ``htrans[0]`` stood 650 um
south of the other AHB pins, ``meas_data`` ran 9, 8, 7, 6, 4, 47, 46 and so
on with AHB pins between its bits, ``tic``, ``irq``, ``hclk`` and
``hresetn`` stood among the data pins, and the test pins were split into
two groups 500 um apart. The floorplan check added in this change, run on
the global placement of release 1.0.1, reports::

   FAIL htrans[1] is out of bit order on the east edge
   FAIL haddr[1] is out of bit order on the east edge
   FAIL hwdata[1] is out of bit order on the east edge
   FAIL hrdata[1] is out of bit order on the east edge
   FAIL the ahb pins are not contiguous on the east edge
   FAIL meas_data[1] is out of bit order on the east edge
   FAIL scan_in[1] is out of bit order on the north edge
   FAIL scan_out[1] is out of bit order on the north edge
   floorplan check: 8 failures

Plan
----

The floorplan script now places every east and north pin itself, one group
per interface in bit order, and leaves only the sample pins to the pin
placer, which keeps them in bit order in the southern third of the west
edge. The plan and its derivation are in the floorplan section of the plan
document. A probe placement with the pins ignored gives each group its
anchor:

.. code-block:: text

   floorplan: stream pins from y 26.88 to 304.08 um, anchor 33.92 um
   floorplan: ahb pins from y 494.34 to 876.54 um, anchor 701.57 um
   floorplan: event pins from y 893.34 to 897.54 um, anchor 728.10 um

(Release 1.2 found that the stream's anchor came from its port registers
drawn to the core's south end by the unplaced pins, and cuts the ports from
their nets for the probe: ``runs/power.rst``, Stream pins.)

The test group stands from x = 526.56 to 600.00 um on the north edge. The
sample pins keep their region and bit order on the west edge, and the pin
placer now puts them at y = 274.68 to 341.88 um, 121.8 um south of release
1.0.1's 396.48 to 463.68 um (read from the floorplan DEF of release 1.0.1,
rebuilt at its commit). ``doc/pin_order_base.inc`` and
``doc/pin_order_eco.inc`` hold the new order of every pin.

The floorplan check holds each group to its edge, contiguous and with every
bus in bit order, on both revisions. ``make check-floorplan-fault`` shows it
failing on two changed copies of the layout: ``haddr[3]`` and ``haddr[7]``
traded (``haddr[3] is out of bit order on the east edge``), and ``irq``
traded with ``meas_data[40]`` (``the stream pins are not contiguous on the
east edge``).

Figures before routing
----------------------

Both columns come from the same scripts. The release 1.0.1 column is that
release's global placement taken again through placement, clock tree and
routing at 8 threads with the interface reports added; its routed DEF is
byte for byte that of release 1.0.1. Slack is the worst setup slack at the
slow corner and hold slack at the fast corner over the ports of each
interface (ns), on estimated wires at placement and on global routes after
the repair there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Pin plan
   * - Sample intake, placement (setup / hold)
     - 3.292 / 0.157
     - 3.356 / 0.161
   * - Stream, placement
     - 2.027 / 0.322
     - 1.818 / 0.336
   * - ``tic`` and ``irq``, placement
     - 3.341 / 0.203
     - 3.243 / 0.128
   * - AHB-Lite, placement
     - 4.803 / 0.087
     - 4.889 / 0.101
   * - Half-perimeter wire length after detailed placement
     - 5,990,589 um
     - 6,073,306 um (+1.4%)
   * - Sample intake, global route
     - 2.709 / 0.145
     - 2.716 / 0.145
   * - Stream, global route
     - 1.884 / 0.162
     - 1.630 / 0.139
   * - ``tic`` and ``irq``, global route
     - 2.833 / 0.195
     - 3.073 / 0.107
   * - AHB-Lite, global route
     - 4.832 / 0.101
     - 5.287 / 0.101
   * - Global route wire length
     - 8,014,880 um
     - 8,141,269 um (+1.6%)
   * - Overflow against the capacity cuts after the repair
     - 3,577 tracks on 2,169 gcell edges
     - 4,686 tracks on 2,045 gcell edges
   * - Congested gcells in the congestion report
     - 1,741
     - 1,435
   * - Worst setup slack at global route
     - +0.519 ns
     - +0.415 ns

Every interface keeps at least 1.6 ns of setup slack and 0.1 ns of hold
slack. The stream loses 0.25 ns at global route because its group now
starts at the core's south end, below the stream's output registers, and
the AHB group gains 0.46 ns beside its slave. The overflow against the
capacity cuts grew by 31% in tracks on 6% fewer gcell edges, and the
congestion report has 18% fewer congested gcells. Most of the congested
gcells stand in the channel between the two memory stacks
(``runs/congestion.png``, the congestion report of the new layout's last
global route drawn by ``make congestion-picture``). Both layouts route in
detail without a violation, as every layout since the first route has at this
level of overflow, so the layout was routed from this global route.

Routing and sign-off timing
---------------------------

Detailed routing ended with 0 violations. The router's extraction gave
+0.302 ns of setup slack, and ``signoff run --only slack,electrical`` on that
layout failed::

   FAIL  slack        41 of 42 items passed, 374 s
           fail setup/func/slow_1p08V_125C: -0.043007 ns (at least 0),
           u_regs.access_address[7]$_DFFE_PP0P_/Q to u_regs.bridge_rdata[12]$_DFFE_PP_/D;
           2 of 27712 endpoints miss, by 0.07721 ns in all

This is the register file's read path that limited release 1.0.1, where
the router's extraction read +0.582 ns and sign-off +0.190 ns. The path runs
through weak gates on long wires (a ``sg13g2_nand4_1`` drives 102 fF at
1.8 ns of slew at the slow corner). Sign-off's extraction gives 0.35 to 0.39
ns less slack on it than the router's, so the repair on routed wires now
aims 0.45 ns over. Its one round raised the router's figure to +0.462 ns::

   Round 1 kept: setup slack 0.463, total 0.000, hold slack 0.068, pins at or over limits 0.

``signoff run --only slack,electrical`` on the repaired layout::

   PASS  electrical   19 of 19 items passed, 328 s
   PASS  slack        42 of 42 items passed, 328 s
   figures: period_ns=7.5 setup_slack_ns=0.14363 hold_slack_ns=0.019465

The worst hold path is ``u_ahb.bridge_addr[4]`` to ``scan_out[7]`` in
shift mode at the fast corner. Chain 7 ends on the ``hclk`` registers of
the AHB slave at the east edge, about 2 mm from the test group, and its
buffered wire to the north edge arrives only 19 ps after the hold edge. In
release 1.0.1 the worst hold slack was +0.085 ns.

ECO revision
------------

``make eco`` rebuilt the revision on the new base database with its script,
which moves only the 17 sample pins. Every other pin stands where the new
base has it (``other pins: 183 of 183 where the base has them`` in the
floorplan check of the revision). Each sample pin now drives one
``sg13g2_buf_4`` placed in the bottom row at the pin's x, and that buffer
drives the 1.5 to 1.8 mm wire to the base's port buffer by the west edge. A
``sg13g2_buf_1`` would load the wire above 80% of its 0.3 pF limit, and a
``sg13g2_buf_2`` would give about 0.9 ns rising edges. Detailed placement left
every buffer where it was put::

   sample inputs: worst setup slack 0.651 ns
   sample pin buffers: at most 0.00 um from their pins
   nets routed again: 34
   detailed route: 0 violations
   clock tree: 0 nets changed
   cells added: 17
   cells resized: 0
   cells moved: 0
   cells removed: 3
   cells added, resized or moved: 17

The three cells removed are decap fill that the fill step does not put back.
The revision's ``signoff run --only slack,electrical,clocks,frozen,goals``
passed slack (setup +0.144 ns, hold +0.019 ns), electrical, clocks and frozen
and measured ``eco_cells=17``; its goals group could not judge the figures
that only a whole run measures.

.. list-table:: ECO sample pins, router's extraction (ns)
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - With pin buffers
   * - Sample setup at slow
     - +1.25
     - +1.20
   * - Stream output setup at slow
     - +1.55
     - +1.04
   * - Pin capacitance in the func slow model
     - 170 to 276 fF
     - 6.3 to 7.3 fF

The stream outputs lose 0.5 ns against release 1.0.1 because ``meas_valid``
now stands at the north end of the stream group, 270 um from
``meas_data[0]``. They keep 1.04 ns over the revision's 4.0 ns budget.

Not checked
-----------

The placement and global route figures are the router's estimates. The
runs above checked slack, electrical, clocks, frozen and goals on the new
layouts, and not crossings: the first ``make signoff`` of the release, of
commit 8029798, failed the crossings check of both revisions, because the
stitch by location of the new layouts ends scan chain 7 on another ``hclk``
register and the configuration's static entry for ``scan_out[7]`` still named
the old one. With the entry changed, the ``make signoff`` of commit ece9120
passed both whole runs (``runs/release.rst``, Release 1.1). The pin positions
were not tried against a chip top.
