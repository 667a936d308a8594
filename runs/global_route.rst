Global route
============

Detailed routing starts only from a global route without overflow and with a
setup slack above -0.2 ns. No run reached that gate, so no layout was routed
in detail and no GDS of a routed block exists yet.

Congestion
----------

The global route runs on Metal1 to Metal5 with the capacity cuts that suit
IHP at this size (0.65 on Metal1 and Metal2, 0.5 on Metal3, 0.15 above). On
the final layout, whose clock tree met its limits, it ended with 109,810
tracks of overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal1          115142         35837           31.12%            10 /  0 / 7862
   Metal2          300400        193050           64.26%             0 / 17 / 39859
   Metal3          608390        387757           63.73%            11 /  0 / 34891
   Metal4          862610        353153           40.94%             0 /  6 / 17132
   Metal5         1161981        514549           44.28%             5 /  0 / 10066
   Total          3048523       1484346           48.69%            26 / 23 / 109810

By the router's own estimate, 10% of the die asks for more than detailed
routing can fill, up to 425% near (2534, 1195) um. After repair on global
routes the share rose to 13%, up to 491% near (2448, 1008) um.

Usage over the die is under half, so the overflow is local. The congestion
map (``make congestion-picture``) shows three places: the corridor between the
two memory columns over its whole height, the west ends of the west column's
channels, and a band over the two lowest memory rows of the east column, where
only Metal5 runs. Every channel net of the east column must leave through the
corridor, because that column is flush with the core's east edge, and the
read data then runs south to the scorer. The gcells of that band are crossed
by the read-data nets (``u_history.dout``), the write registers
(``pin_wdata``) and some 1,500 ties of the memories' BIST and unused inputs.

Timing at the global route follows the detours. With repair on global routes
the worst setup path was a memory read::

   u_history.h[2].s[1].u_sram.u_macro/A_DOUT[28] (RM_IHPSG13_1P_256x64_c2_bm_bist)
     1    0.782    3.617   10.033   18.848 ^ rebuffer40313/Y (sg13g2_inv_4)
   u_history.dout[476]$_DFF_P_/D   slack -11.576 (VIOLATED)

The read register of that memory was placed 270 um south of the memory
block, below the ninth memory, and its 0.78 pF of wire goes round through the
corridor.

Tries
-----

Each try was judged at the global route, from the same netlist.

.. list-table::
   :header-rows: 1

   * - Change
     - Gcells over capacity
     - Overflow (tracks)
     - Share of die over detailed-route capacity
     - Setup WNS at global route (ns)
   * - None (final flow)
     - over 20,000
     - 109,810
     - 10%
     - -11.58
   * - Cuts of 0.05 on every layer
     - 8,803
     - 17,926 (report)
     - 13%
     - not timed
   * - Corridor and band under the block held to 40% and 50% of cells,
       with shared ties
     - not routed
     -
     -
     - -8.4 after placement
   * - One tie shared by up to eight neighbouring tied pins
     - over 20,000
     - 93,308 (report)
     - 11%
     - not timed
   * - Corridor of 250 um in place of 170 um
     - over 20,000
     - 75,953 (report)
     - 8%
     - not timed
   * - Memory pin registers held in their channels, channel blockages off
     - over 20,000
     - 86,972
     - 11%
     - -4.18

The placed picture shows the channels between facing memories empty. Their
partial blockages keep global placement at 40% there, but legalization moves
every cell out of them, and with the pin registers held in the channels it
failed on 1,452 cells until the blockages were taken off.

Smaller cuts only move the router's own count: the share of the die that
detailed routing cannot fill stayed at 10 to 13%. Partial blockages in the
corridor emptied it at legalization and put cells 1,100 um from where they
were placed. Shared ties were split again by later repairs. A wider corridor
helped a little. Holding the pin registers in their channels shortened the
read paths, but the registers in the channels then came late on the clock
tree (3.26 ns insertion and 1.24 ns skew at slow), and the overflow stayed.
The flow was left as it was before these tries.

What it needs
-------------

The memory block lacks routing room for its channel nets at 10 channels. The
choices are outside the layout scripts: fewer channels (8 gives about 10,000
fewer cells), a core below 52% utilization, wider channels or a wider
corridor in the plan's floorplan, or read and write paths that narrow the
channel nets in the RTL. Each changes the plan and needs its review.

Not run: detailed routing, antenna repair and fill on a real route, the GDS
merge of a routed DEF, the routed picture, and the sign-off slack and
electrical checks. The GDS merge and the pictures were run on the placed DEF.
