History banks and the east gap
==============================

The block now has eight channels, the nine history memories form five banks
that share their pin registers and one read register, and the east column
stands 170 um clear of the core's east edge. Synthesis of the bank RTL gave
55,178 logic cells and 12,503 registers (54,998 and 12,991 at eight channels
before the banks). The core is 2,497 x 1,663 um, which leaves 589 um of west
strip in front of the west column. The bank RTL was in the tree before the
first layout run, so the east gap was never judged without the banks.

Every run below started from one netlist of the bank RTL and was judged at
global route. Setup is at the slow corner and hold at the fast corner, on
global-route estimates.

Cause
-----

The first run did not hold the bank registers at all. The scan swap of the
floorplan replaces each flop by a new instance, and the new instance lost the
group that held it in its channel. With the registers free, eight channels,
the banks and the east gap together cut the overflow from 109,810 to 9,843
tracks and took the setup slack from -11.58 to +0.45 ns.

Once the group survived the swap, the registers stood in their channels but
their read multiplexers and input buffers did not, so each memory output
drove a long wire out of the channel and back (placement, ideal clocks)::

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.199    0.521    5.658    5.658 ^ u_history.h[0].s[2].u_sram.u_macro/A_DOUT[31] (RM_IHPSG13_1P_256x64_c2_bm_bist)
        1    0.003    0.195    0.502    6.161 v _056991_/Y (sg13g2_a22oi_1)
        1    0.187    1.174    0.873    7.034 ^ _056992_/Y (sg13g2_inv_1)
                      1.231    0.212    7.246 ^ u_history.dout[223]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                       -0.555   slack (VIOLATED)

With the multiplexers, buffers, the bank's last-read register and the bank's
own clock gates held too, placement met setup, but the clock tree came late
in the channels (3.47 ns at ``u_history.bank_wdata[83]``, 1.27 ns of skew).
The tree builder keeps its cells out of every region, so the leaves that
drive the channel registers stood south of the memories, 230 um from their
registers across a memory that no wire can cross. The clock nets then crowded
the channel ends, and hold failed by 1.12 ns at global route.

Fix
---

The floorplan finds each bank's cells by their wiring to the memory pins:
the pin registers and the buffers in front of them, the read multiplexers and
read register, the registers that select among the read data, and every clock
gate whose registers all belong to the bank. The scan swap keeps each flop in
its group. The clock tree step drops the bank regions before the build,
because the cells are placed by then, so the leaves stand in the channels
beside their registers.

.. list-table:: At global route
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow (tracks)
     - Tree latency, skew (ns)
   * - Before (ten channels, flush east column)
     - -11.58
     - -0.39
     - 109,810
     - 2.12 to 2.30, 0.18
   * - East gap and banks, registers free
     - +0.45
     - +0.09
     - 9,843
     - 2.21 to 2.39, 0.18
   * - Registers held, drivers free
     - -3.56
     - -0.32
     - 32,266 (first pass)
     - 1.95 to 2.66, 0.71
   * - Registers, drivers and bank gates held
     - -0.21
     - -1.12
     - 22,843 (first pass)
     - 2.03 to 3.30, 1.27
   * - Same, regions dropped before the tree
     - -0.21
     - +0.10
     - 7,150
     - 2.09 to 2.26, 0.17

Tree latency and skew are the builder's own figures, registers only, on
estimated wires.

Corridor
--------

The overflow that is left lies in the corridor between the lower memories of
banks 1 and 3, where the read data of four banks runs south to the scorer,
and more thinly over the scorer. It is vertical, on Metal2 and Metal4. The
router's estimate of what detailed routing cannot fill stayed near 120% at
the worst gcell whatever the capacity cuts, so the cuts only move the count.

.. list-table:: Tries from the last run above
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - Setup WNS (ns)
   * - Cuts of 0.5, 0.4 and 0.1 on Metal2, Metal3 and Metal4 to Metal5
     - 4,004
     - +0.31
   * - Cuts of 0.3, 0.3 and 0.05
     - 1,457
     - +0.34
   * - Placement density 0.55 in place of 0.60
     - 4,619
     - -2.85
   * - Lower corridor held to 30% of cells
     - 7,012
     - +0.45
   * - Corridor and east gap of 200 um
     - 6,827
     - +0.38
   * - 200 um, cuts of 0.3, 0.3 and 0.05
     - 877
     - +0.56
   * - 200 um, cuts of 0.2, 0.25 and 0
     - 367
     - +0.34
   * - 230 um, cuts of 0.5, 0.4 and 0.1
     - 3,133
     - +0.28
   * - 230 um, cuts of 0.3, 0.3 and 0.05
     - 1,346
     - +0.39

No try reached a global route without overflow. The lower corridor held to
30% was emptied at legalization, which moved cells up to 413 um, as in the
earlier tries at ten channels. The lowest density hurt the bridge paths.

The detailed router was then run on two of these layouts with the gate
lifted. The 170 um corridor (7,150 tracks of overflow) and the 200 um one
(6,827) both routed without a violation, and setup on extracted wires was
+0.22 and +0.31 ns. The overflow counts against the capacity cuts, not
against the tracks, so the flow no longer stops on it (see the first routed
pass). The corridor stays at the plan's 170 um.

Not checked
-----------

The scratch runs used the netlist of the bank RTL as it first landed, and
the later runs a slightly different one (55,125 logic cells). The lighter
capacity cuts were routed in detail only once, in the first routed pass.
