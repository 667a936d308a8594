Pordenone-BB interface
======================

Pordenone-BB is seen through four interfaces: the sample intake and the ``tic``
input on ``clk_core``, the measurement stream and ``irq`` on ``clk_core``, and a
32-bit AHB-Lite slave on ``hclk``. This document gives every port, register and
record field, and the outcome wherever two requests can meet on one register or
resource. Numbers are two's complement unless a field is called unsigned, and
``round`` rounds halves up.
``N`` is ``NUM_CHANNELS`` (8 in this revision).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 133 MHz
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously, released through two
       ``clk_core`` stages
   * - ``sample_data[15:0]``
     - in
     - clk_core
     - One sample set: antenna ``a`` in bits ``4a+3:4a`` as {I sign, I magnitude,
       Q sign, Q magnitude}
   * - ``sample_valid``
     - in
     - clk_core
     - ``sample_data`` holds a new set in this cycle
   * - ``tic``
     - in
     - clk_core
     - Epoch strobe; every rising edge seen at a ``clk_core`` edge is one
       epoch. Rising edges must be at least 10 ``clk_core`` cycles apart
   * - ``meas_data[63:0]``, ``meas_valid``, ``meas_last``
     - out
     - clk_core
     - Measurement record words, valid/ready, last word flag
   * - ``meas_ready``
     - in
     - clk_core
     - The measurement buffer takes the word in this cycle
   * - ``irq``
     - out
     - clk_core
     - Level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` non-zero, from a register
   * - ``hclk``
     - in
     -
     - AHB clock, 66 MHz or slower, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - hclk
     - AHB reset, active low; asserted at any time, released synchronously to
       ``hclk`` as the AHB protocol requires, and used without a synchronizer
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs, each from a register
   * - ``test_mode``
     - in
     - static
     - 0 in functional use. 1 bypasses both reset synchronizers and opens every
       clock gate
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - shift
     - Scan shift enable and the eight chains. ``scan_en`` is 0 in functional use

Sample intake
-------------

Each 2-bit sample stands for ``(1 - 2*sign) * (1 + 2*magnitude)``, so -3, -1, +1
or +3. One set can arrive in every cycle. A set presented with ``sample_valid``
at clock edge ``k`` reaches the accumulators of every enabled channel at edge
``k+4``, the same on every antenna. The channels take it, and their NCOs
advance, at edge ``k+2``. Sets are ignored while ``rst_core_n`` holds
the core in reset and by channels that are disabled or still seeking.

Channel arithmetic
------------------

A channel holds a code NCO, a C/A generator and one carrier NCO for all four
antennas. Channel state advances once for each valid sample set, so the
definitions below count sample sets ``k = 0, 1, 2, ...`` from the first set that
the channel takes after its start.

Code NCO
   The code phase is a chip index ``n`` (0 to 1022) and a 32-bit unsigned
   fraction ``f``. Sample ``k`` uses the state before its own increment. After
   sample ``k``, ``f`` increases by ``CODE_RATE`` modulo 2\ :sup:`32`, and a carry
   advances ``n`` by one modulo 1023. The code epoch is the advance from 1022 to 0.

C/A generator
   G1 is 1 + x\ :sup:`3` + x\ :sup:`10` and G2 is 1 + x\ :sup:`2` + x\ :sup:`3` +
   x\ :sup:`6` + x\ :sup:`8` + x\ :sup:`9` + x\ :sup:`10`, both starting from all
   ones at chip 0. The chip is G1 output xor the G2 phase selector taps of the
   PRN (the GPS interface specification's table, PRN 1 to 32). A chip bit ``c``
   correlates as ``1 - 2c``. PRN values 0 and 33 to 63 select PRN 1.

Early, prompt and late
   The prompt chip is ``chip(n)``. The early chip is ``chip(n+1)`` when
   ``f >= 2^31`` and ``chip(n)`` otherwise. The late chip is ``chip(n-1)`` when
   ``f < 2^31`` and ``chip(n)`` otherwise. Chip indices wrap modulo 1023.

Carrier NCO
   The carrier phase ``p`` is 32 bits, 0 at the start, and increases by
   ``CARRIER_RATE`` after each sample. Antenna ``a`` uses the 16-bit phase
   ``q_a = p[31:16] + OFFSETa[15:0]`` (``OFFSET0`` is 0), and its index
   ``i = q_a[15:13]``. The replica is

   ====== === === === === === === === ===
   ``i``  0   1   2   3   4   5   6   7
   cos    +2  +1  -1  -2  -2  -1  +1  +2
   sin    +1  +2  +2  +1  -1  -2  -2  -1
   ====== === === === === === === === ===

Mixing and correlation
   For antenna ``a`` with sample ``(I, Q)``, the mixed values are
   ``Im = I*cos + Q*sin`` and ``Qm = Q*cos - I*sin``. Prompt accumulators of all
   four antennas add ``(1 - 2*prompt) * (Im, Qm)``. Early and late accumulators
   add the same with the early and late chips, on antenna 0 only.

Dumps
   Accumulators are 24 bits and wrap, which is exact for up to 699,050 sets per
   code period. Sample ``k`` whose increment causes the code epoch is the last
   one of its period: the twelve sums are copied into the dump registers, the
   accumulators restart from zero with the next set, and the dump is pending
   for the loop engine. A dump that completes while the previous one is still
   pending replaces it and sets the channel's bit in ``DUMP_OVERRUN``.

Start and seek
   Writing a 1 into a channel's ``CHANNEL_ENABLE`` bit starts it. The channel
   clears its accumulators, pending dump and carrier phase, sets ``f`` to
   ``CODE_PHASE[15:0] << 16`` and then seeks: it steps its C/A generator one chip
   per clock to chip ``CODE_PHASE[25:16]``. Seeking takes at most 1,040 cycles,
   during which sample sets are ignored and ``STATUS.READY`` reads 0. A chip
   value over 1022 is taken as 0. The first set taken after ``READY`` rises is
   sample 0.

Disable
   Writing a 0 stops the channel where it is. Its pending dump is withdrawn, a
   dump that the loop engine is working on is cancelled (no write-back of any
   kind follows it), and its ``STATE_VALID`` bit is cleared at the next start.

Loop engine arithmetic
----------------------

The loop engine takes pending dumps round-robin from the lowest channel number
after the last one served (channel 0 first after reset), and retires each
within 64 cycles from its first gather cycle to its write-back. ``DUMP_CYCLES``
reports that interval. For a dump that is discarded or cancelled, the interval
ends in the cycle in which it is dropped. With ``CONTROL.LOOP_ENABLE`` at 0
dumps are taken and discarded without any write-back. The engine reads
``LOOP_ENABLE`` when it takes a dump, so a change while a dump is being served
applies from the next dump. Each of the five loop filters takes its ``kp`` and
``ki`` from ``LOOP_GAINS`` when it computes, so a write while a dump is served
can reach some of its loops only.

Normalization
   ``m`` is the largest magnitude of the twelve dump values. With ``b`` the bit
   length of ``m`` (0 for 0), ``s = max(0, b - 11)``, and every value is shifted
   right arithmetically by ``s``, giving values within -2048 to 2047. Below,
   ``P0`` to ``P3``, ``E`` and ``L`` are the shifted values.

Reciprocal
   For ``d > 0`` with bit length ``k+1``, ``u = d << (15-k)`` lies in
   [2\ :sup:`15`, 2\ :sup:`16`); for ``k > 15`` this is a right shift by
   ``k - 15`` that drops the low bits. With ``j = u[14:11]`` and ``t = u[10:0]``,
   ``R(d) = C0[j] - ((C1[j]*t) >> 11)``, where ``C0[j] = round(2^15 / (1 + j/16))``
   for ``j`` = 0 to 16 and ``C1[j] = C0[j] - C0[j+1]``. ``R(d) * 2^-(15+k)``
   approximates ``1/d``.

Ratio
   For ``0 <= x <= y`` and ``y > 0``, ``ratio(x, y) = min(65535,
   (x * R(y)) >> (k - 1))`` when ``k >= 1`` and ``min(65535, (x * R(y)) << 1)``
   when ``k = 0``, with ``k`` taken from ``y``. It approximates ``x/y`` in units
   of 2\ :sup:`-16`. ``ratio(0, 0)`` is 0.

Arctangent
   For ``0 <= r < 2^16``, ``j = r[15:12]`` and ``t = r[11:0]``,
   ``A(r) = A0[j] + ((A1[j]*t) >> 12)`` with ``A0[j] = round(2^16 *
   atan(j/16) / (2*pi))`` for ``j`` = 0 to 16 and ``A1[j] = A0[j+1] - A0[j]``.
   The result is in units of 2\ :sup:`-16` cycle.

``atan2(y, x)``
   With ``ax = |x|`` and ``ay = |y|``: if both are 0 the result is 0. If
   ``ay <= ax`` then ``g = A(ratio(ay, ax))``, else ``g = 16384 -
   A(ratio(ax, ay))``. If ``x < 0`` then ``g = 32768 - g``. If ``y < 0`` then
   ``g = -g``. The result wraps to 16 bits, so 32768 reads as -32768.

Discriminators
   Carrier (Costas, antenna 0): ``ec = atan2(sign(P0.I) * P0.Q, |P0.I|)``,
   with ``sign(0) = +1``.
   Single difference ``d`` for baseline ``b`` (antenna ``b+1``): ``re =
   Pa.I*P0.I + Pa.Q*P0.Q``, ``im = Pa.Q*P0.I - Pa.I*P0.Q`` and ``ed_b =
   atan2(im, re)``.
   Code: ``mE = max(|E.I|, |E.Q|) + (min(|E.I|, |E.Q|) >> 1)``, likewise ``mL``,
   and ``ek = sign(mE - mL) * ratio(|mE - mL|, mE + mL)``.

Loop filters
   ``LOOP_GAINS`` gives shifts ``kp`` and ``ki`` for each loop. For an error
   ``e`` let ``P = (e << 16) >>> kp`` and ``I = (e << 16) >>> ki``, computed in
   48 bits and taken modulo 2\ :sup:`32`. The carrier loop writes
   ``CARRIER_RATE = base + integ' + P`` with ``integ' = integ + I``; the code
   loop writes ``CODE_RATE`` in the same way from ``ek``. The differential loop
   ``b`` keeps ``integ_b' = integ_b + I`` and writes ``OFFSET(b+1) = OFFSET(b+1)
   + ((integ_b' + P) >>> 16)``, modulo 2\ :sup:`24`. All sums are modulo
   2\ :sup:`32`.

Filter state
   Each channel ``c`` owns four words of the 64x64 filter-state memory at
   address ``{c[3:0], w[1:0]}``: word 0 ``{carrier base, carrier integ}``,
   word 1 ``{code base, code integ}``, word 2 ``{integ_0, integ_1}``, word 3
   ``{integ_2, 0}``, upper half first. While the channel's ``STATE_VALID`` bit
   is 0 the engine uses zero integrators and takes ``base`` from the channel's
   current ``CARRIER_RATE`` and ``CODE_RATE``. A write-back stores all four words
   and sets the bit. The rates and offsets written take effect from the next
   sample set that the channel takes after the write-back.

Phase history and scorer
------------------------

History
   Nine 256x64 memories hold 256 epochs. Memory ``(b, s)`` holds baseline ``b``
   (antenna ``b+1`` against antenna 0) for channels ``4s`` to ``4s+3``, channel
   ``4s+f`` in bits ``16f+15:16f``. The field is the single difference
   ``OFFSET(b+1)[23:8]``, 1/256 cycle per LSB, unwrapped over 128 cycles.

Tic write
   At each tic, unless ``CONTROL.HISTORY_HOLD`` is 1, the history writes row
   ``HISTORY_ROW`` of all nine memories with the fields of the enabled channels
   (the other fields keep their contents), then advances ``HISTORY_ROW`` modulo
   256. The nine writes reach the memories within six cycles of the tic. Every enabled
   channel's valid-epoch count rises by one, up to 256, and every disabled
   channel's count is cleared, since the row that it skipped breaks its
   window. A start clears the channel's count too. Loop write-backs and AHB writes of channel registers wait
   while a tic is being written, so the history, the record and the registers
   agree on one value.

Candidate
   Software writes 36 predicted phases, two to a word, into ``PREDICTED``
   (same format as the history) and writes ``SCORER_CONTROL.START``. The candidate loads the
   predicted phases, the history row pointer and the valid-epoch counts when it
   begins. In its cycle ``t`` (0 to 767) it reads row ``t/3`` of the three
   memories of baseline ``t mod 3``. For slot ``s``, with the 8-bit residual
   ``r = (field - predicted phase of (b, s))[7:0]``, the term is ``cos(r)`` when row
   ``a`` lies among the slot's valid epochs, that is ``(HISTORY_ROW - 1 - a)
   mod 256 < count``, and 0 otherwise. ``SCORE[s]`` is the 20-bit sum of the 768
   terms, sign-extended to 32 bits.

Cosine
   With ``j = r[7:4]`` and ``t = r[3:0]``, ``cos(r) = K0[j] + ((K1[j]*t) >>> 4)``
   where ``K0[j] = round(127 * cos(2*pi*j/16))`` for ``j`` = 0 to 16 and
   ``K1[j] = K0[j+1] - K0[j]``. Shifts of negative values round toward minus
   infinity.

Back to back
   A start while a candidate runs makes the next one pending. It begins in the
   cycle after the last read of the running one, so candidates take exactly
   768 cycles each. When a candidate ends with the previous scores still
   unread (``SCORER_STATUS.UNREAD`` is 1), its scores stay in the lanes and the
   pending candidate waits until software reads ``SCORE[11]``; the held scores
   then move to the score registers. A start while scores are held in the lanes
   also makes the candidate pending. A second start while one is pending has no
   effect. Rows written by a tic during a candidate are read as they are when
   read; software that needs a fixed history sets ``HISTORY_HOLD``.

Measurement stream
------------------

Each tic, unless the previous record is still being sent, takes a snapshot of
every channel in the cycle after the tic is registered and sends one record of
``1 + 2N`` words, header first, with ``meas_last`` on the last word. The
snapshot holds the channel state after the sets presented up to the edge
before the one at which ``tic`` is first seen high. A word is
sent in each cycle in which ``meas_valid`` and ``meas_ready`` are both high.
``meas_data``, ``meas_valid`` and ``meas_last`` hold while ``meas_ready`` is
low. A tic that comes while a record is still being sent gets no record: its
snapshot is not taken, ``MEAS_SKIPPED`` counts it and ``IRQ_STATUS.MEAS_OVERRUN``
is set. The history and the tic count still advance. A record whose last word
is taken no later than the edge after the one at which ``tic`` is first seen
high is sent, and that tic gets its record.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - 0xA5
   * - 55:52
     - N
   * - 51:48
     - 0
   * - 47:32
     - ``TIC_COUNT`` of this tic
   * - 31:24
     - history row written by this tic, or the unchanged ``HISTORY_ROW`` when
       bit 23 is 0
   * - 23
     - 1 if the history was written (``HISTORY_HOLD`` was 0)
   * - 22:16
     - 0
   * - 15:4
     - ``CHANNEL_ENABLE`` at the tic
   * - 3:0
     - 0

.. list-table:: Channel words (word ``1+2c`` then ``2+2c``)
   :header-rows: 1

   * - Word, bits
     - Field
   * - first, 63:60
     - channel number ``c``
   * - first, 59:54
     - ``PRN`` register
   * - first, 53
     - channel enabled
   * - first, 52
     - ``STATUS.READY``
   * - first, 51:48
     - 0
   * - first, 47:38
     - code chip ``n``
   * - first, 37:24
     - code fraction ``f[31:18]``
   * - first, 23:0
     - carrier phase ``p[31:8]``
   * - second, 63:48
     - ``OFFSET1[23:8]``
   * - second, 47:32
     - ``OFFSET2[23:8]``
   * - second, 31:16
     - ``OFFSET3[23:8]``
   * - second, 15
     - ``STATE_VALID`` bit
   * - second, 14
     - ``DUMP_OVERRUN`` bit
   * - second, 13:0
     - 0

AHB-Lite slave
--------------

Only 32-bit transfers (``hsize`` = 2) are accepted. Every transfer to the core
has wait states: the slave holds one transfer, passes it to ``clk_core`` by a
four-phase request and acknowledge, and completes it when the acknowledge
returns. Access times are given below. History and filter-state reads add
the wait for a free memory port: with the port free, a filter-state read is
acknowledged three ``clk_core`` cycles after a register read would be, and a
history read four, before that wait. A write to a channel register or to
``CHANNEL_ENABLE`` can wait seven more ``clk_core`` cycles while a tic is
being written. Unaligned addresses get ERROR. An ERROR response is two
cycles, the first with ``hreadyout`` low. The slave itself refuses ``hsize``
other than 2, writes to ``BLOCK_STATUS`` and transfers while ``CORE_RESET``
reads 1, with the first ERROR cycle right after the address phase; the other
ERROR responses come from the core, and their last cycle is one cycle after
the access time of the table. A refused transfer has no effect. IDLE and BUSY
transfers get a zero-wait OKAY. The outcomes are:

========================================================== =============
Transfer                                                   Response
========================================================== =============
``hsize`` other than 2                                     ERROR
unmapped address, channel ``c >= N``                       ERROR
write to a read-only register                              ERROR
any transfer while ``BLOCK_STATUS.CORE_RESET`` is 1,       ERROR
except reads of ``BLOCK_STATUS``
all others                                                 OKAY
========================================================== =============

Access time
   The access time of a transfer is counted in ``hclk`` cycles from its
   address phase to its last data cycle, both included. It follows from the
   handshake and from the two flops of each synchronizer:

   * The slave raises the request at the edge that ends a read's address
     phase, and at the next edge for a write, which first takes ``hwdata``.
     A request that waits for the previous acknowledge to read low is raised
     later, and a write then takes ``hwdata`` at that edge, which the master
     holds through the wait states.
   * The core starts the access at the third ``clk_core`` edge after the
     request rises and, for a register, raises the acknowledge at the
     fourth, 22.5 to 30 ns after the request.
   * The slave raises ``hreadyout`` and lowers the request at the third
     ``hclk`` edge after the acknowledge rises. Because the acknowledge rises
     between the first and the second ``hclk`` edge after the request, this
     is the fourth edge after the request.
   * The acknowledge falls at the third ``clk_core`` edge after the request
     falls, 15 to 22.5 ns later. The slave raises the next request no earlier
     than the third ``hclk`` edge after that. This is the third edge after
     ``hreadyout`` rose if the acknowledge fell within 15.15 ns of it, and
     the fourth otherwise.

   A transfer therefore waits for the previous acknowledge to fall when its
   address phase comes soon after the previous transfer through the bridge.
   The table gives the least and the most access time at each distance for
   ``hclk`` at 66 MHz, which is counted in ``hclk`` cycles from that
   transfer's last data cycle to the address phase, 0 being the last data
   cycle itself. The figures
   hold for register transfers that end with OKAY after a transfer that also
   ended with OKAY, with no reset between them. ``BLOCK_STATUS`` reads and
   the ERROR responses that the slave gives without the core do not pass
   the bridge.

   ============== ============ ============
   Distance       Read         Write
   ============== ============ ============
   0              8 to 10      8 to 10
   1              7 to 9       7 to 9
   2              6 to 8       7 to 8
   3 or more      6 to 7       7 to 8
   ============== ============ ============

   The most figures allow for the acknowledge being taken one ``hclk`` edge
   late, since it can rise as little as 0.3 ns before the edge that takes it
   (30 ns after the request, against two periods of 15.15 ns). Where it is
   taken at the first edge after it rises, as in a zero-delay simulation, the
   most is one cycle less.

Bus time per candidate
   A candidate takes 768 ``clk_core`` cycles, which is 5,760 ns or 380 whole
   ``hclk`` cycles at 133 MHz, and 5,120 ns or 337 whole ``hclk`` cycles at
   the 150 MHz grade. Software that keeps candidates back to back has that
   much bus time per candidate. For each candidate it writes
   ``SCORER_CONTROL.START`` and the 18 ``PREDICTED`` words, reads the 12
   ``SCORE`` words and clears ``IRQ_STATUS.CANDIDATE_DONE``, which is 32
   transfers. By the table above, a transfer whose address phase comes at a
   distance of at most 2 ends 7 to 9 ``hclk`` cycles after the previous
   one.
   The 32 transfers therefore take at most 288 ``hclk`` cycles, which leaves
   92 for the software's response to ``irq`` at 133 MHz and 49 at 150 MHz.

Registers
---------

Addresses are byte addresses. Reset values apply at ``rst_core_n``, except
``BLOCK_STATUS`` which belongs to ``hclk``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - BLOCK_ID
     - RO
     - 0x50420108
     - 0x50, 0x42, version 0x01, ``N``
   * - 0x0004
     - BLOCK_STATUS
     - RO
     - 1
     - [0] CORE_RESET: the core is in reset as seen from ``hclk``
   * - 0x0008
     - CONTROL
     - RW
     - 0
     - [0] LOOP_ENABLE, [1] HISTORY_HOLD
   * - 0x000C
     - CHANNEL_ENABLE
     - RW
     - 0
     - [N-1:0] one bit a channel; a 0 to 1 change starts the channel
   * - 0x0010
     - IRQ_STATUS
     - W1C
     - 0
     - [0] TIC, [1] CANDIDATE_DONE, [2] DUMP_OVERRUN, [3] MEAS_OVERRUN;
       each bit is set by its event and cleared by writing 1. An event in the
       cycle of a clearing write sets the bit.
   * - 0x0014
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0] as IRQ_STATUS
   * - 0x0018
     - LOOP_GAINS
     - RW
     - 0
     - [4:0] carrier kp, [9:5] carrier ki, [14:10] code kp, [19:15] code ki,
       [24:20] differential kp, [29:25] differential ki
   * - 0x001C
     - EPOCH
     - RO
     - 0
     - [15:0] TIC_COUNT (tics since reset), [23:16] HISTORY_ROW (next row to
       write)
   * - 0x0020
     - DUMP_OVERRUN
     - W1C
     - 0
     - [N-1:0] a dump replaced a pending one. An event in the cycle of a
       clearing write sets the bit.
   * - 0x0024
     - STATE_VALID
     - RO
     - 0
     - [N-1:0] the channel's filter state is in use
   * - 0x0028
     - SCORER_CONTROL
     - WO
     - 0
     - [0] START; reads return 0
   * - 0x002C
     - SCORER_STATUS
     - RO
     - 0
     - [0] ACTIVE: the history is being read or the lanes drain (0 while
       scores are held), [1] PENDING, [2] UNREAD, [15:8] candidates completed,
       modulo 256
   * - 0x0030
     - CANDIDATE_CYCLES
     - RO
     - 0
     - [15:0] cycles of the scorer's clock between the last two candidate
       completions, saturating at 65535 (768 for back-to-back candidates).
       That clock runs while a candidate is active or pending, and for one
       cycle after each completion, PREDICTED write, START and read of
       ``SCORE[11]``. A lone candidate is active for 773 cycles, its 768 reads
       and five in which the lanes drain. The first completion after reset
       counts from the reset, one cycle fewer.
   * - 0x0034
     - DUMP_CYCLES
     - RO
     - 0
     - [7:0] longest dump since reset, [15:8] last dump
   * - 0x0038
     - MEAS_SKIPPED
     - RO
     - 0
     - [15:0] tics that got no record, modulo 65536
   * - 0x0100 + 0x20c
     - PRN
     - RW
     - 0
     - [5:0] PRN of channel ``c``, used at its start; bits 31:6 read 0
   * - 0x0104 + 0x20c
     - CODE_RATE
     - RW
     - 0
     - chips per sample set, 2\ :sup:`-32` per LSB, unsigned
   * - 0x0108 + 0x20c
     - CODE_PHASE
     - RW
     - 0
     - [25:16] start chip, [15:0] start fraction; used at the start; bits
       31:26 read 0
   * - 0x010C + 0x20c
     - CARRIER_RATE
     - RW
     - 0
     - cycles per sample set, 2\ :sup:`-32` per LSB, signed
   * - 0x0110, 0x0114, 0x0118 + 0x20c
     - OFFSET1 to OFFSET3
     - RW
     - 0
     - [23:0] phase offset of antenna 1 to 3, 2\ :sup:`-16` cycle per LSB,
       sign-extended on read
   * - 0x011C + 0x20c
     - STATUS
     - RO
     - 0
     - [0] READY (seek done), which a disable leaves as it is until the next
       start, [1] dump pending
   * - 0x0800 + 4(6b + p)
     - PREDICTED[b][p]
     - RW
     - 0
     - [15:0] predicted single difference of slot ``2p``, [31:16] of slot
       ``2p+1``, for baseline ``b < 3`` and ``p < 6``
   * - 0x0900 + 4s
     - SCORE[s]
     - RO
     - 0
     - [19:0] score of slot ``s``, sign-extended; reading ``SCORE[11]`` clears
       UNREAD and moves held scores in, so software reads it last
   * - 0x1000 + 8w + 4h
     - FILTER_STATE
     - RO
     -
     - word ``w`` (0 to 63) of the filter-state memory, ``h`` = 0 for bits 31:0
   * - 0x4000 + 2048(3b + s) + 8a + 4h
     - HISTORY
     - RO
     -
     - row ``a`` of history memory ``(b, s)``, ``h`` = 0 for bits 31:0

Requests that meet
------------------

AHB write and loop write-back of one channel register
   If both reach a rate or offset register in the same cycle, the AHB value is
   stored. A write-back computes from the rates and offsets gathered with its
   dump, and for the rates from its stored filter state once ``STATE_VALID``
   is set. It therefore replaces an AHB write of that register that lands
   between the gather and the write-back, and adds its offset step to an
   ``OFFSET`` written before the gather.

Tic writes and AHB reads against scorer reads of the history
   The nine memories form five banks, and the two memories of a bank are never
   read by the scorer in the same cycle. The scorer has priority, so it is
   never stalled. Tic writes take the cycles in which a memory's bank is free,
   and AHB reads come last; an AHB read waits at most eight cycles for its
   bank.

AHB read of the filter-state memory against the loop engine
   The engine has priority. An AHB read waits until the engine leaves the
   memory port free, at most 64 cycles.

A start while a candidate runs
   See Back to back above.

A tic while a record is still streaming
   See Measurement stream above: the new tic gets no record.

A dump while the previous one is pending
   The new dump replaces it and sets ``DUMP_OVERRUN``.

Resets
------

``rst_core_n`` alone
   The core stops at once: channels are disabled, pending dumps, candidates
   and records are dropped, and all registers in this list but
   ``BLOCK_STATUS`` take their reset values. ``meas_valid`` and ``irq`` are
   low. Samples and tics are ignored. On ``hclk`` the slave sees the reset
   within three ``hclk`` cycles: a transfer in flight then ends with ERROR and
   every new transfer gets ERROR, except reads of ``BLOCK_STATUS``, which read
   1. ``CORE_RESET`` clears four to five ``hclk`` cycles after ``rst_core_n``
   rises, by which time the core has left reset. A transfer whose address
   phase is in the first cycle after ``rst_core_n`` rises gets ERROR; the first
   transfer after ``CORE_RESET`` reads 0 completes normally. The history and
   filter-state memories keep their contents, but the valid-epoch counts and
   ``STATE_VALID`` bits are cleared, so no old content is used.

``hresetn`` alone
   The slave returns to idle with ``hreadyout`` high and drops any request; the
   core keeps tracking and streaming. A write that the core had already taken
   is completed in the core. Since ``hresetn`` is released synchronously, the
   slave samples the address phase at the first ``hclk`` edge after the
   release. That transfer is held in wait states until the acknowledge from any
   earlier request reads low (at most three ``hclk`` cycles, or up to 64
   ``clk_core`` cycles when the reset came during a filter-state read) and
   then completes normally. ``BLOCK_STATUS`` reads 1 for the first two
   ``hclk`` cycles after the release, until the core's state has passed the
   synchronizer.
