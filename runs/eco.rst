I/O ECO revision
================

The ECO revision moves the 17 sample pins from the west edge to the middle
200 um of the south edge and tightens the sample input budget to 3.9 ns and
the stream output budget to 4.0 ns. ``make eco`` builds it from the routed
base database, so it follows every rebuild of the base layout. This record
is of its run on the base layout with 2,361,957 um2 of design area. On the
base layout routed ten minutes before it, the ECO gave the same result (no
logic cell changed, 1.19 ns of sample setup slack).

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

The one antenna diode of the old west routes was removed, because it would
have drawn its net back to the west edge. The router's antenna repair then
put 16 diodes on the new routes and moved some of its own decap fill. Every
clock net kept its cells, places and sinks, and detailed routing ended with
no violation.

.. code-block:: text

   sample inputs: worst setup slack 0.526 ns
   nets routed again: 17
   detailed route: 0 violations
   clock tree: 0 nets changed
   cells added, resized or moved: 29

The script's count of 29 covers physical cells only (diodes and the router's
decap fill). Sign-off compares the netlists and finds no cell added, resized
or moved.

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

Equivalence and sign-off
------------------------

``make eco-eqcheck`` proves the ECO netlist equal to the RTL (exit 0), with
the 22 antenna diodes taken as loads alone.

``make eco-signoff-timing`` gives:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - pass: clock tree, outline, logic and every pin but the 17 sample pins
       unchanged; no cell added, resized or moved, 18 nets rerouted
   * - ``slack``
     - pass, 42 of 42: worst setup +0.190 ns, hold +0.085 ns; stream outputs
       +1.67 ns at slow against 4.0 ns
   * - ``clocks``
     - pass, 16 of 16: port skew 0.132 ns
   * - ``electrical``
     - fail: two slew and one capacitance pin, none on a sample net
   * - ``goals``
     - ``eco_cells`` = 0 passes; the two throughput goals of the limits have
       no figure, because this selection runs no testbench

The ``electrical`` failures are the base layout's own. The same check on the
base layout reports the same pins:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer8516/A 3.177 ns (at most 2.507),
        _066304_/Y 3.169 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over;
        worst u_scorer.g_lane[5].u_lane.residual[1]$_DFF_PP0_/Q 300.1 fF (at most 300)

Not checked
-----------

Sign-off counts 18 nets rerouted, one more than the 17 that the script
cleared. That net was not identified.

The ECO layout has not been through the sign-off command's DRC, LVS,
antenna, routing, placement, power and IR checks, nor through gate-level
simulation. The GDS was written from the ECO DEF without error but has not
been run through a rules deck.
