Clock gating in synthesis
=========================

Cause
-----

With clock gating turned on in synthesis (``sg13g2_slgcp_1``, banks of four
bits or more), synthesis still put in only three gates for 17 bits, all on
``hclk``, and each of them kept its multiplexer. The message is quoted in the
tools README.

Neither a longer clock (12 and 20 ns), nor a register policy without kept
registers, nor a minimal SDC changed this. A copy of the RTL whose
``reset_sync`` drove ``rst_out_n`` straight from ``stage2`` gated 12,706 bits,
and so did the real RTL once ``test_mode`` was timed and the exceptions on
``rst_core_n`` were lifted. Every ``clk_core`` register is cleared through
the test bypass of the core reset synchronizer, which the SDC leaves untimed
(``test_mode`` under case analysis) or excepted (``set_max_delay`` from
``rst_core_n``). Synthesis keeps the multiplexer of an enable behind such a
clear.

Fix
---

The synthesis script lifts the exceptions on ``rst_core_n`` and times
``rst_core_n`` and ``test_mode`` as ordinary inputs after reading the SDC.
This holds for synthesis alone. Layout and sign-off read the SDC as written.
The inferred gates have their test enable tied low by synthesis, and the scan
swap moves all 2,168 of them onto ``gate_test_enable``.

.. list-table::
   :header-rows: 1

   * - ``NUM_CHANNELS`` = 10
     - Before
     - After
   * - Cells (synthesis report)
     - 87,288
     - 67,976
   * - Clock gates (RTL and inferred)
     - 18
     - 2,183
   * - Registers
     - 15,347
     - 15,253
   * - Area with SRAMs (um2)
     - 2,311,464
     - 2,197,542

The figures before come from the RTL as it stood before the last
scorer and history changes, so the register counts differ slightly.

Checked and unchecked
---------------------

The equivalence check proved the netlist after scan stitching equal to the RTL,
with the synthesis hints, inferred gates taken as enables, and ``scan_en`` and
``test_mode`` held at 0. It passed on the final placement too. Scan shift
through the inferred gates was not simulated here.
