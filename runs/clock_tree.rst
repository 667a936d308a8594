Clock tree
==========

The ``clk_core`` tree must reach every sink, the ten SRAM clock pins
included, within 3.0 ns and with at most 0.6 ns of skew at every corner. The
tree is built after placement from the netlist with 2,168 inferred gates below
the 15 unit and channel gates.

First tree
----------

The builder's own settings, with leaf clusters of 8 sinks (the kit's fanout
limit) and a diameter of 60 um, gave a deep tree that missed both limits: 6,437
clock buffers in 14 levels, latencies from 2.03 to 3.15 ns and 1.12 ns of skew
by the builder's own count.

The earliest sink was a memory clock pin, at 1.90 ns against 3.31 ns at the
latest register (slow corner, derates included). The builder gives macros a
tree of their own, and the memories were reached about 1 ns ahead of their
registers. A tree built only on the port and unit gate nets (``-clk_nets``)
left the gated branches unbalanced (2.1 ns of skew), and was dropped.

Fixes
-----

Leaf clusters may span 100 um, which took two levels and 900 buffers off the
tree. The memory clock pins are taken off the net before the build, and each
memory then gets a leaf buffer of its own beside its clock pin, driven from
the parent of the nearest leaf of its gate's tree, so that it arrives with
the registers. The unit and channel gates are placed beside the clock pin
before the build. They still sit three to five buffers below the port, in a
tree of twelve levels, as the builder balances them against the registers
clocked straight from the port.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - First tree
     - Final tree
   * - Insertion delay, latest sink (ns)
     - 3.15 (registers only)
     - 2.57
   * - Skew (ns)
     - 1.12 (registers only)
     - 0.45
   * - Clock buffers
     - 6,437
     - 5,492
   * - Levels
     - 14
     - 12
   * - Setup WNS at slow after repair (ns)
     - not reached
     - 0.000
   * - Hold WNS at fast after repair (ns)
     - not reached
     - +0.100

The final figures come from the project's clock check
(``scripts/clock_tree.tcl``) over all 15,172 ``clk_core`` sinks, the ten
memory clock pins included, on estimated wires after the tree. At the typical
corner it gave 1.76 ns of insertion and 0.34 ns of skew, and at the fast corner
1.29 ns and 0.29 ns. The latest sink at every corner is a memory clock pin
(``u_history.h[2].s[0]``). The routed figures could not be taken, because the
layout was not routed.
