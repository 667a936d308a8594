First routed pass
=================

The block reached a detailed route and a GDS for the first time, at eight
channels with the history banks and the east gap. A whole pass from synthesis
to the GDS and the three pictures takes about four minutes at eight threads.

Gate to detailed routing
------------------------

The flow used to stop before detailed routing on any global-route overflow.
That overflow counts demand against the capacity cuts of the global route,
not against the tracks, and no floorplan or cut tried here brought it to
zero (see the history banks and the east gap). Two of those layouts, with
7,150 and 6,827 tracks of overflow, routed in detail without a violation. The
route step therefore reports the overflow and goes on, stops on a setup slack
under -0.2 ns at global route, and fails on any violation that detailed
routing leaves.

The cuts on Metal2, Metal3 and Metal4 to Metal5 went from 0.65, 0.5 and 0.15
to 0.5, 0.4 and 0.1. With the heavier cuts the read data detoured round the
corridor in the estimate, and the worst setup slack at global route was
-0.21 ns on a scorer lane (``u_scorer.g_lane[0].u_lane.sum[17]``). With the
lighter ones it was +0.31 ns on the same placement.

Memory clocks
-------------

On the first pass each memory buffer was fed beside the leaves of its gate's
tree, from their parent. The memories then came 0.72 ns ahead of the latest
bank register, because the bank registers sit behind gates of their own.
Fed from the nearest leaf, one stage below its registers, they came last
instead, and the spread depended on how late that leaf was. The memory
buffer now takes the leaf whose registers, plus one buffer, come nearest the
middle of the ``clk_core`` register latencies, with 1 ns of miss weighed
against 1 mm of wire. The router's own tree repair was also tried and left
the memories where they were (Tools, Seen in runs).

.. list-table:: Slow corner, estimated wires after the tree and its repair
   :header-rows: 1

   * - Memory buffer fed from
     - Earliest sink (ns)
     - Latest sink (ns)
     - Spread (ns)
   * - Parent of the nearest leaf (first pass)
     - 1.71 (``u_history.h[2].s[0]``)
     - 2.43 (``u_history.bank_wdata[7]``)
     - 0.72
   * - Nearest leaf (second pass)
     - 1.97 (``u_scorer.shadow[176]``)
     - 2.57 (``u_loop.filter_state``)
     - 0.60
   * - Nearest leaf, with port buffers (third pass)
     - 1.78 (``u_history.h[1].s[1]``)
     - 2.52 (``u_history.h[2].s[1]``)
     - 0.74
   * - Leaf nearest the middle latency (fourth pass)
     - 1.93 (``u_scorer.shadow[548]``)
     - 2.52 (``u_history.h[2].s[1]``)
     - 0.59

At the fast corner the fourth tree spreads from 0.89 to 1.23 ns. These are
the flow's estimates, derates included. The project's clock-tree script on
the fifth pass, over all 12,422 ``clk_core`` sinks with the sign-off
parasitics and without derates, gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - Latest sink
   * - slow
     - 2.151 to 2.445
     - 0.293
     - ``u_history.h[0].s[1]``
   * - typ
     - 1.372 to 1.567
     - 0.195
     - ``u_history.h[0].s[1]``
   * - fast
     - 0.918 to 1.062
     - 0.143
     - ``u_history.h[0].s[1]``

Results
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - Overflow (tracks)
     - Setup WNS at global route (ns)
     - Detailed-route violations
     - Setup WNS, TNS routed (ns)
     - Hold WNS routed (ns)
   * - First
     - 4,221
     - +0.305
     - 0
     - -0.025, -0.031
     - +0.043
   * - Second (memory buffers on leaves)
     - 4,148
     - +0.304
     - 0
     - +0.314, 0.000
     - +0.044
   * - Third (port buffers, shift constraints)
     - 3,498
     - +0.464
     - 0
     - +0.127, 0.000
     - +0.062
   * - Fourth (memory buffers by latency)
     - 3,577
     - +0.519
     - 0
     - +0.189, 0.000
     - +0.062
   * - Fifth (repair on routed wires)
     - 3,577
     - +0.519
     - 0
     - +0.582, 0.000
     - +0.062

Routed timing is the flow's own, on wires extracted with the platform's
rules. The two misses of the first pass were a code NCO carry chain in
channel 4::

   g_channel[4].u_channel.early_chip$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.12    9.15   -0.03 (VIOLATED)
   g_channel[4].u_channel.late_chip$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.12    9.13   -0.01 (VIOLATED)

Sign-off
--------

``signoff run signoff/pordenone_bb.toml --only slack,electrical,clocks`` ran
on the first, third, fourth and fifth passes. On the first pass::

   FAIL  electrical   18 of 19 items passed, 221 s
           fail port_buffers: 32 ports meet logic with no buffer or pad between: haddr[0], haddr[10], haddr[11], haddr[12], haddr[13] and 27 more
   FAIL  slack        38 of 42 items passed, 223 s
           fail setup/func/slow_1p08V_125C: -0.14898 ns (at least 0), u_history.write_pending[5]$_DFF_PP0_/Q to u_history.pin_enable[3]$_DFF_PP0_/D; 2 of 27712 endpoints miss, by 0.1645 ns in all
           fail hold/shift/slow_1p08V_125C: -1.1913 ns (at least 0), u_ahb.bridge_addr[0]$_DFFE_PN0P_/Q to u_regs.access_address[0]$_DFFE_PP0P_/D; 50 of 27708 endpoints miss, by 35.3 ns in all
   PASS  clocks       16 of 16 items passed, 450 s

The hold misses in shift are the bridge's paths from hclk to clk_core. The
constraints dropped their hold check in func alone, and in shift the
clk_core tree (2.54 ns at the bridge) comes 1.8 ns after the hclk tree
(0.71 ns). No scan chain passes from hclk into a clk_core register, so in
shift these paths carry functional data that no flop captures while
``scan_en`` is high, and the constraints now drop that hold check in shift
too, towards clk_core registers alone. The place step now puts a buffer on
every port.

The third pass first bounded that way in shift with the func
``set_max_delay`` as well, which caught ``scan_out[7]`` (launched from an
hclk register, budgeted against clk_core) at -4.86 ns. The fourth pass has
the hold exception alone, and passed the clock checks again::

   FAIL  electrical   15 of 19 items passed, 202 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer8516/A 3.177 ns (at most 2.507), _066304_/Y 3.169 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_scorer.g_lane[5].u_lane.residual[1]$_DFF_PP0_/Q 300.1 fF (at most 300)
   PASS  slack        42 of 42 items passed, 204 s

The slew miss is one net in the lower corridor, from ``_066304_``
(``sg13g2_o21ai_1``) to a buffer 215 um away, which detailed routing led
round the crowded gcells. The fifth pass adds a repair on the routed wires,
with 20% margins on slew and capacitance, and routes the changed nets again.
It resized one cell and put buffers on two nets, and sign-off then passed
all three groups::

   PASS  electrical   19 of 19 items passed, 205 s
   PASS  slack        42 of 42 items passed, 207 s
   PASS  clocks       16 of 16 items passed, 414 s
   figures: period_ns=7.5 setup_slack_ns=0.18963 hold_slack_ns=0.084653
   SIGNOFF PARTIAL pordenone_bb (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Not run
-------

The DRC and LVS decks, antenna, IR drop and the other sign-off groups were
not run on these layouts, nor the scan shift, four-state and idle-power
scripts. Equivalence of the placed netlist with the RTL passed on the fourth
pass, whose placement the fifth shares. A rerun of the whole flow gave the
fifth pass's routed DEF again, byte for byte.
