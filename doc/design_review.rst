Pordenone-BB design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below has a failing case, the fix now in the plan or
the specification, and the testbench run or flow run that covers it. Findings
R1 to R8 come from the first review of the plan, C1 to C6 from a second one,
L1 to L5 from later changes, and R9 to R13 from the review of the speed grade.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The shadow writes and the start of the first candidate after reset, or
       after the scorer has idled, reach a scorer whose gate is closed and are
       lost.
     - serious
     - Every unit gate opens for one cycle on each register write into its
       unit; the scorer gate also opens on the start.
     - testbench run ``scorer``: first candidate after reset and a candidate
       after idling, both against the expected scores
   * - R2
     - With the loop engine gated off most of the time, a tic write issued by
       the engine would be lost and the row would keep data 256 epochs old.
     - serious
     - The history unit issues the tic writes, and its gate holds a
       tic-write-pending flag until the ninth write.
     - testbench run ``history``: tics at random phases against dumps, every
       row compared
   * - R3
     - The east column of SRAMs has no routing escape (296 tracks against 290
       to 800 nets).
     - serious
     - Both columns open onto a 170 um central corridor. The east column was
       first flush with the core's east edge; L1 set it back by the
       corridor's width.
     - global route of the first floorplan, congestion map in ``runs/``
   * - R4
     - A core reset during a transfer holds ``hreadyout`` low; a short AHB reset
       after an acknowledge lets the next read return stale data.
     - serious
     - The slave keeps its own view of the core reset and ends a transfer in
       flight with ERROR; its acknowledge synchronizer resets to busy and no
       request is raised until it reads low.
     - testbench run ``resets``
   * - R5
     - The filter-state SRAM has no reset, so a new channel's first dump reads
       random state; a disabled channel's pending dump writes the old
       satellite's rates into the reprogrammed channel.
     - serious
     - A state-valid flag per channel, cleared by reset and by a start, makes
       the engine use zero state and software's rates; a disable withdraws the
       pending dump.
     - testbench run ``channels``; gate-level runs from random and all-ones
       memories
   * - R6
     - An outline sized for ten channels gives 48.7% utilization at eight.
     - minor
     - The core is sized from the synthesis at the chosen channel count.
     - floorplan check in CI
   * - R7
     - The size limit (62,000 cells) is twice the planned 31,000.
     - minor
     - None in the limits: it is the size check's ceiling. The channel count
       is chosen from the synthesized count, reported against 31,000.
     - cell count at every synthesis, in ``runs/``
   * - R8
     - The limits bound neither insertion delay nor skew.
     - minor
     - None in the limits, whose figures leave out the SRAM clock pins. A
       project script holds every ``clk_core`` sink to 3.0 ns and 0.6 ns at
       every corner.
     - clock script on every routed layout
   * - C1
     - Software disables a channel two cycles after the engine starts its dump
       and re-enables it on a new satellite; the engine's write-back up to 64
       cycles later gives the new satellite the old rates and sets state-valid.
     - serious
     - A dump is cancelled when its channel reads disabled in any cycle from
       its selection to its write-back; a cancelled dump writes nothing.
     - testbench run ``channels``: disable during the engine's work, re-enable
       within 64 cycles
   * - C2
     - With a two-stage synchronizer on ``hresetn``, an address phase in the
       first cycle after release is not seen and the write is lost with OKAY.
     - serious
     - ``hresetn`` is released synchronously, as the AHB protocol requires, and
       resets the slave directly; its recovery is timed as an ``hclk`` input.
     - testbench run ``resets``: a write and a read in the first cycle after
       ``hresetn`` rises
   * - C3
     - A slot reassigned to a new satellite 100 tics ago adds 156 epochs of the
       old satellite, or of undefined memory, to every score.
     - serious
     - Each slot keeps a count of epochs written since its start, saturating at
       256; lanes add zero for rows outside that window.
     - testbench run ``scorer``: partly valid history; model case ``history``
   * - C4
     - The asynchronously asserted core-reset flag steers ``hclk`` registers
       inside their setup window, giving a false OKAY or a hang.
     - serious
     - The flag passes through a ``sync_2ff`` on ``hclk`` before any logic uses
       it; the transfer waits meanwhile. The core's read-data and response
       registers have no reset.
     - testbench run ``resets``; crossing check of the sign-off command
   * - C5
     - A late reader gets five scores of one candidate and seven of the next.
     - serious
     - When a candidate ends with the previous scores unread, its scores stay in
       the lanes and the next candidate waits until ``SCORE[11]`` is read.
     - testbench run ``scorer``: late reader
   * - C6
     - A tic during a stalled record either mixes two epochs in one record or
       drops an epoch without notice.
     - serious
     - The snapshot is kept until its record has been sent; a tic that comes
       earlier gets no record, counts in ``MEAS_SKIPPED`` and sets
       ``MEAS_OVERRUN``; every header carries the tic count and history row.
     - testbench run ``stream``

Later changes to the architecture
---------------------------------

The findings L1 to L3 below came from runs of the first layout and of the
testbench, and changed the plan; L4 and L5 came from cases worked against the
interface specification after release 1.3, and changed the RTL. Each was
reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The global route of the plan's floorplan overflowed by about 100,000
       tracks. Nine separate memory ports put 1,152 data nets through the
       mouths of the facing-pair channels and the corridor, and the east
       column, flush with the core's east edge, sent every one of its nets
       into the corridor. A read register placed off its channel missed
       setup by 11.6 ns at global route.
     - serious
     - The nine memories form five banks; the two memories of a bank face each
       other across one channel, hold different baselines and share one set
       of pin registers and one read register, which takes the data nets
       from 1,152 to 640. The east column stands back from the core's east
       edge by the corridor's width, so its channels open at both ends, and
       each bank's registers are held in its channel.
     - global route and routed runs in ``runs/``; floorplan check
   * - L2
     - A dump left pending when a channel was disabled showed for one cycle
       when the channel was started again, and the loop engine wrote the old
       satellite's rates into the new one.
     - serious
     - The channel hides its pending flag in the start cycle.
     - testbench run ``channels``
   * - L3
     - With shared bank ports a tic write takes up to six cycles, so a second
       tic inside that window would write no row.
     - minor
     - Tic rising edges must be at least 10 ``clk_core`` cycles apart (the
       receiver's tics are 1 ms apart).
     - testbench run ``history``
   * - L4
     - An unaligned read of ``SCORE[11]`` (0x092D to 0x092F) gets ERROR but,
       like a read of ``SCORE[11]``, clears ``UNREAD`` and moves held scores
       into ``SCORE``: ``SCORER_STATUS`` reads 0x00000100 in place of
       0x00000104.
     - serious
     - The read pulse of ``SCORE[11]`` is taken only for a transfer without
       error; a refused transfer has no effect.
     - testbench run ``registers``: refused reads at 0x092D to 0x092F leave
       ``SCORER_STATUS`` at 0x00000104
   * - L5
     - ``hresetn`` cleared the bridge's address, direction and write data
       while the synchronized request could still read 1, so the core could
       take a mix of old and cleared bits (``CHANNEL_ENABLE`` written with
       0x0000000F, or a write landing in ``CONTROL``) and complete it without
       an acknowledge. After a short ``hresetn`` pulse the first address phase
       loaded the address 0.15 ns of ideal clock after the core's last chance
       to take the cut request.
     - serious
     - The buses have no reset and are loaded only at the ``hclk`` edge that
       raises the request, which comes at least two ``hclk`` cycles after any
       request falls (``doc/plan.rst``, Crossings).
     - assertion ``assert_bridge_bus_held`` in ``core_regs``, in every
       testbench run; it fails in run ``resets`` with the earlier slave

Speed grade
-----------

The speed grade section of the plan (a 150 MHz level, ``pordenone_bb_150``,
on the base layout) and the grade's limits were reviewed against the
requirements for budgets. The fixes are in the plan and in the grade's limits.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R9
     - The worst path at 150 MHz is the register file's read,
       ``u_regs.access_address`` to ``u_regs.bridge_rdata`` (+0.334 ns at
       7.5 ns, -0.499 ns at 6.667 ns). A pipeline stage there moves the
       acknowledge to the fifth ``clk_core`` edge, and reads at distance three
       or more take 7 ``hclk`` cycles in place of 6 at both grades.
     - serious
     - The AHB access times join the latencies that hold at both grades, and
       the register file's read closes in its one cycle. The layout closes it
       without a stage (``runs/speed_grade.rst``).
     - testbench access-time check at 7.5 ns and at 6.667 ns; slack of that
       path in ``runs/speed_grade.rst``
   * - R10
     - A 6.667 ns bound on every ``set_max_delay`` fails the test-mode reset:
       in ``shift`` the ``rst_core_n`` tree is bounded by its
       ``set_max_delay`` alone, +0.191 ns at 7.5 ns (recovery at
       ``u_gather.group_q[26]``), so -0.642 ns at 6.667 ns.
     - serious
     - The grade's limits keep ``max_delay_ns`` at 7.5. The qualified
       crossings take their data two core periods (13.3 ns) after the
       request, so 7.5 ns stays safe.
     - sign-off sdc and slack checks of ``pordenone_bb_150`` in both modes
   * - R11
     - At 150 MHz a candidate lasts 5,120 ns, or 337 ``hclk`` cycles in place
       of 380, so software that answers the interrupt within the 133 MHz
       budget can make the scorer wait. The plan also counted 30 transfers of
       at most 8 cycles, where the specification has 32 of at most 9.
     - serious
     - The specification states the budget for each grade (380 and 337
       ``hclk`` cycles) and the 32 transfers behind it. The grade's design
       file gives ``clk_core`` 6.667 ns, so the bench checks 337.
     - bench of ``pordenone_bb_150`` at 6.667 ns
   * - R12
     - Power scales with the clock, so a layout at 62.2 mW at 133 MHz reads at
       most about 70 mW at 150 MHz. The budget that binds the closure is the
       headroom under 62.2 mW at 133 MHz (3.70 mW at release 1.2).
     - minor
     - The plan states that headroom as the binding budget. The grade keeps
       its own goal of 70.0 mW, taken from its own bench at 6.667 ns.
     - power check of both levels on the same layout
   * - R13
     - At 6.667 ns the ECO revision's sample input leaves 2.57 ns inside the
       block and the stream outputs 2.47 ns, close to the spread between the
       router's and sign-off's extraction.
     - minor
     - None: the grade covers the base revision only, and the ECO revision's
       slack at 6.667 ns is recorded.
     - ECO revision's slack at 6.667 ns in ``runs/speed_grade.rst``
