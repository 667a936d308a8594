Pordenone-BB unit interfaces
============================

The units meet only at the ports listed in ``rtl/pordenone_bb.sv``. This page
gives the cycle rules at those ports. Behaviour seen from outside the block is
in the interface document; numbers given there are not repeated here. "Pulse"
means high for exactly one ``clk_core`` cycle. "Edge ``E``" is the rising edge
of ``clk_core`` that ends the cycle in which a signal is seen.

Clocks and gates
----------------

``core_regs`` runs on the free-running ``clk_core``. Every other unit runs on
its own gated clock from a ``clock_gate`` in the top. ``core_regs`` computes
the gate enables from flops only:

================= ===============================================================
Gate              Enable
================= ===============================================================
channel ``c``     ``chan_enable[c] | chan_start[c] | chan_cfg_write[c]``
intake            ``|chan_enable``
loop              ``|dump_pending | loop_busy | fs_read_req``
scorer            ``scorer_busy | pred_write | scorer_start | score_read_last``
history           ``history_busy | tic_event | host_read_req | scorer_busy |
                  |chan_start``
stream            ``stream_busy | tic_event``
================= ===============================================================

A unit therefore sees every pulse addressed to it at the edge that ends the
pulse. A unit's ``busy`` output must stay high for as long as the unit needs
its clock for work that no pulse starts.

All units reset from ``core_rst_n`` (asynchronous assertion). Memories, the
bridge's read-data and response registers, and the slave's held address,
direction and bridge buses have no reset.

Sample path
-----------

``sample_intake`` has two stages: the capture register at the pins and one
copy register per channel (``copy_data[c]``, ``copy_valid[c]``). The channel
adds the mixer register (stage 3) and the accumulators (stage 4). NCO outputs
used by the mixer (carrier index of each antenna and the early, prompt and late
chips) are registered and belong to the same sample as the copy register.

Channel
-------

``cfg_write``
   Pulse with ``cfg_index`` and ``cfg_wdata``. The register is written at edge
   ``E``. Index 0 PRN, 1 CODE_RATE, 2 CODE_PHASE, 3 CARRIER_RATE, 4 to 6
   OFFSET1 to OFFSET3, 7 STATUS (read-only, writes ignored).

``cfg_rdata``
   Combinational read of the register selected by ``cfg_index``; offsets are
   sign-extended, STATUS is ``{30'b0, dump_pending, ready}``.

``start``
   Pulse in the first cycle in which ``enable`` reads 1 after a 0. Initializes
   the channel at edge ``E`` and begins the seek.

``enable``
   Level. While 0 the channel takes no samples, and ``dump_pending`` reads 0.

``wb_valid``
   Pulse with ``wb_carrier_rate``, ``wb_code_rate`` and ``wb_offset[0..2]``
   (OFFSET1 to OFFSET3). All five registers are written at edge ``E``, except one
   that ``cfg_write`` writes in the same cycle, which takes ``cfg_wdata``.

``dump_pending``
   ``pending_q & enable``. Set at the edge that completes a dump; cleared by
   ``dump_ack`` (pulse from the loop engine) or a start. A dump that completes
   in the cycle of ``dump_ack`` leaves it set and is no overrun. A dump that
   completes while it reads 1 otherwise pulses ``dump_overrun``.

``dump_values``
   Twelve 24-bit values in index order P0.I, P0.Q, P1.I, P1.Q, P2.I, P2.Q,
   P3.I, P3.Q, E.I, E.Q, L.I, L.Q, stable from one dump to the next.

Snapshot outputs
   ``prn``, ``ready``, ``code_chip`` (``n``), ``code_frac`` (``f``),
   ``carrier_phase`` (``p``), ``carrier_rate``, ``code_rate``, ``offset[0..2]``
   and ``single_difference[b] = offset[b][23:8]``, all straight from registers.

Dump gather and loop engine
---------------------------

``gather_channel`` and ``gather_pair`` are registered outputs of the loop engine
in cycle ``t``; ``gather_data`` carries that pair in cycle ``t+2`` (two register
stages in ``dump_gather``: a 4-to-1 stage within groups of four channels, then a
stage across groups and pairs).

========= ==================================================
Pair      ``gather_data``
========= ==================================================
0 to 3    ``{16'b0, Pa.I, Pa.Q}``
4         ``{16'b0, E.I, E.Q}``
5         ``{16'b0, L.I, L.Q}``
6         ``{carrier_rate, code_rate}``
7         ``{16'b0, offset[0], offset[1]}``
8         ``{40'b0, offset[2]}``
========= ==================================================

``dump_ack``
   Pulse for the served channel once all pairs of its dump have been gathered.

``wb_valid``
   May be high only in a cycle in which ``wb_inhibit`` is 0; the engine holds a
   write-back until then. ``state_valid_set`` pulses in the same cycle as
   ``wb_valid``.

Cancel
   A dump is cancelled if ``chan_enable`` of its channel reads 0 in any cycle
   from its selection to its write-back. A cancelled dump writes nothing: no
   ``wb_valid``, no ``state_valid_set``, no filter-state write.

``state_valid``
   Kept in ``core_regs``: cleared by reset and by ``chan_start``, set by
   ``state_valid_set``. When both come in one cycle the start wins.

``fs_read_req``
   Level from ``core_regs`` with ``fs_read_addr``; the engine returns
   ``fs_read_data`` with a ``fs_read_done`` pulse, at most 64 cycles later, and
   serves a request once: ``core_regs`` drops the request in the cycle after
   ``fs_read_done``.

``busy``
   From the selection of a dump until its write-back or cancel, and while a
   filter-state read is being served.

Phase history
-------------

``tic_event``
   Pulse from ``core_regs``, from the ``tic`` pin register, in the cycle after
   the rising edge is registered. ``tic_count`` already counts this tic in that
   cycle, and ``write_row`` is the row that this tic writes.

Memory banks
   The nine memories form five banks. The two memories of a bank face each
   other across one channel and are never read by the scorer in the same
   cycle, so they share one set of pin registers and one read-data register.

   ==== ====================== ================================
   Bank Memories ``(b, s)``    Scorer reads it when ``b`` is
   ==== ====================== ================================
   0    (0, 0), (1, 0)         0, 1
   1    (2, 0), (0, 1)         2, 0
   2    (1, 1), (2, 1)         1, 2
   3    (0, 2), (1, 2)         0, 1
   4    (2, 2)                 2
   ==== ====================== ================================

   A bank performs one access a cycle. The scorer has priority, then tic
   writes (the first memory listed before the second), then host reads.

Memory pins
   Address, write data and mask come from registers shared by the bank, and
   enable and write from registers of each memory. All are placed at the
   macros and loaded by the arbitration in the cycle before the access. The
   write data and mask are those of the memory being written. ``busy`` stays
   high while one of these registers holds an access, so the memory always
   gets the edge that performs it.

Tic write
   At edge ``E`` of ``tic_event`` the history arbitrates its first writes,
   unless ``hold`` is 1, and latches the rest as pending. A bank takes its
   writes in cycles in which the scorer does not read it. Banks 0 to 3 are
   free in one cycle of three while a candidate runs, so the second write of
   such a bank is arbitrated at most five cycles after ``tic_event`` and
   reaches the pins in the sixth. With the scorer idle, every write is at the
   pins by the second cycle. ``write_row`` and the valid-epoch counts advance
   after the last write. A ``tic_event`` that comes while writes are still
   pending writes no row, so tics must be at least six cycles apart.

``wb_inhibit``
   ``tic_event | tic_write_pending``, high for at most six cycles a tic. While
   it is high no channel register may change (loop write-backs and
   ``chan_cfg_write`` wait), so the fields written equal the snapshot that the
   stream takes at edge ``E`` of ``tic_event``.

Scorer reads
   ``history_read``, ``history_baseline`` and ``history_row`` are registered
   outputs of the scorer in cycle ``t``. The history arbitrates with them in
   cycle ``t``, drives the three memories of baseline ``b`` in cycle ``t+1``,
   and loads each one's data into the read-data register of its bank at edge
   ``t+3``. The scorer's second read-data stage takes each slot group from
   the bank that holds it for baseline ``b`` and loads at edge ``t+4``.

``dout[j]``
   The read-data register of bank ``j``, fed through a 2-to-1 multiplexer from
   the macro outputs of its two memories. The multiplexer is steered by a
   register that records which memory of the bank was read last and is
   loaded when the read is at the pins. ``dout`` has no reset and loads at
   every edge. A macro holds the data of its last read, so ``dout[j]`` keeps
   that data until the next read of the bank.

``host_read_req``
   Level from ``core_regs`` with ``host_read_addr = {k[3:0], row[7:0], half}``
   and ``k = 3b + s``. The history arbitrates memory ``k`` in a cycle in which
   its bank has neither a scorer read nor a pending tic write (cycle ``a``),
   and pulses ``host_read_done`` in cycle ``a+3``, with the 32-bit half on
   ``host_read_data``. With tics at least ten cycles apart, ``a`` is at most
   eight cycles after the first cycle of the request. ``core_regs`` drops the
   request in the cycle after ``host_read_done``. The bank's ``dout`` is
   loaded by host reads too.

``valid_epochs[s]``
   Nine-bit counts, cleared by ``chan_start[s]``, raised at each tic write for
   enabled slots, saturating at 256. Slots ``s >= N`` read 0.

Scorer
------

``pred_write``
   Pulse with ``pred_index = 6b + p`` and ``pred_wdata``, which holds slot
   ``2p`` of baseline ``b`` in bits 15:0 and slot ``2p+1`` in bits 31:16.
   ``pred_rdata`` is the shadow word at ``pred_index``, both halves,
   combinational. Pulses are at least four cycles apart.

Candidate start
   A candidate begins in the cycle before its first read. It takes
   ``write_row`` and ``valid_epochs`` as they are in that cycle, and the
   shadow words as written by the pulses before that cycle.

``start``, ``score_read_last``
   Pulses. ``score_rdata`` is ``SCORE[score_index]`` sign-extended,
   combinational. ``core_regs`` pulses ``score_read_last`` when it completes a
   read of ``SCORE[11]``.

``done``
   Pulse when a candidate's scores enter the score registers. ``unread`` is set
   by it and cleared by ``score_read_last``. ``candidate_count`` counts ``done``
   pulses; ``candidate_cycles`` is the number of scorer clock cycles between
   the last two.

``busy``
   A candidate active or pending.

Measurement stream
------------------

At edge ``E`` of ``tic_event`` the stream takes its snapshot (channel values,
``tic_count``, ``write_row``, ``history_hold``, ``chan_enable``,
``state_valid``, ``dump_overrun_flags``) unless a record is in progress, in
which case it pulses ``skipped``. ``busy`` is high from the snapshot until the
last word is taken. Output registers and a skid register drive the pins;
``meas_ready`` only selects between them.

Bridge
------

The hclk side takes the address phase into ``held_addr`` and ``held_write``,
and loads ``bridge_addr``, ``bridge_write`` and ``bridge_wdata`` (no reset)
only at the edge that raises ``bridge_req``, so they hold until the next raise,
which comes no earlier than two ``hclk`` cycles after the request falls
(``doc/plan.rst``, Crossings). ``core_regs``
synchronizes it with ``sync_2ff``, performs the access once, loads
``bridge_rdata`` and ``bridge_error`` and then raises ``bridge_ack``; it lowers
the acknowledge after the synchronized request falls. The hclk side
synchronizes ``bridge_ack`` with a ``sync_2ff`` that resets to 1 and raises no
request until it reads 0. The hclk side's view of the core reset is a
``reset_sync`` on ``hclk`` reset by the ``rst_core_n`` pin, followed by a
``sync_2ff``; both are bypassed in ``test_mode``.
