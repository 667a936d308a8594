150 MHz speed grade
===================

The base layout is built for ``clk_core`` at 6.667 ns and signed off at both
grades, as ``pordenone_bb`` (7.5 ns) and ``pordenone_bb_150`` (6.667 ns). The
ECO revision is built on it and signed off at 7.5 ns. All figures below are
the sign-off command's (``signoff run ... --only`` with an ``--out`` of its
own) or the project's path tables (``scripts/path_points.tcl``, sorted by
``scripts/slack_classes.py``), on the layouts named with their DEF hashes.
The path tables read sign-off's own SPEF and the flow platform's Liberty in
OpenROAD, and give sign-off's slack to the picosecond (-0.189711 ns at the
worst recovery end of release 1.2, as in the command's report).

Release 1.2 at 150 MHz
----------------------

``signoff run signoff/pordenone_bb_150.toml --only slack,electrical`` on the
release 1.2 base layout (commit 96e1a28, DEF ``4c9bb2dc``), before any
change:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 220 s
   FAIL  slack        40 of 42 items passed, 221 s
     fail recovery/func/slow_1p08V_125C: -0.18971 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q
          to u_history.bank_wdata[168]$_DFFE_PP0P_/RESET_B; 15 of 12150 endpoints miss, by 1.379 ns in all
     fail setup/func/slow_1p08V_125C: -0.49932 ns (at least 0), u_regs.access_address[4]$_DFFE_PP0P_/Q
          to u_regs.bridge_rdata[11]$_DFFE_PP_/D; 108 of 27257 endpoints miss, by 16.43 ns in all
   figures: period_ns=6.667 setup_slack_ns=-0.49932 hold_slack_ns=0.062337

Every other mode and corner met. The 123 failing ends (setup and recovery
together, -17.81 ns) fall into these classes. A path is put in the first
class that fits: recovery at a reset pin, a port at either end, a memory pin,
an NCO phase or output register at the end, a start in the sample intake,
an edge over 0.75 ns, over 2.5 mm from cell to cell, and logic depth for the
rest. The sample bus broadcast, port budget and memory access classes had no
failing end. Clock skew was not sorted out as a class of its own, because the
tables do not separate the launch and capture clock arrivals.

.. list-table:: Failing ends of release 1.2 at 6.667 ns, slow corner
   :header-rows: 1

   * - Cause
     - Units
     - Ends
     - Worst (ns)
     - Sum (ns)
     - Slowest edge (ns)
     - Worst path
   * - slew behind weak driver
     - u_regs to u_regs
     - 16
     - -0.499
     - -3.189
     - 0.92
     - ``u_regs.access_address[4]`` to ``u_regs.bridge_rdata[11]``
   * - slew behind weak driver
     - u_loop to u_gather
     - 4
     - -0.429
     - -0.746
     - 1.33
     - ``u_loop.gather_pair[2]`` to ``u_gather.group_q[7]``
   * - NCO phase and outputs
     - u_regs to channels
     - 41
     - -0.419
     - -5.857
     - 0.78
     - ``u_regs.access_address[4]`` to ``g_channel[4].u_channel.antenna_index[6]``
   * - slew behind weak driver
     - u_history to u_history
     - 14
     - -0.408
     - -2.301
     - 1.40
     - ``u_history.write_pending[8]`` to ``u_history.epoch_count[52]``
   * - slew behind weak driver
     - u_history to synthesis clock gates
     - 2
     - -0.404
     - -0.809
     - 1.40
     - ``u_history.write_pending[8]`` to ``clockgate``
   * - NCO phase and outputs
     - u_loop to channels
     - 3
     - -0.401
     - -0.836
     - 1.18
     - ``u_loop.wb_offset[53]`` to ``g_channel[0].u_channel.antenna_index[8]``
   * - slew behind weak driver
     - u_stream to u_stream
     - 11
     - -0.333
     - -1.507
     - 1.32
     - ``u_stream.channel_number[1]`` to ``u_stream.meas_data[45]``
   * - reset tree recovery
     - u_core_reset to u_history
     - 9
     - -0.190
     - -0.890
     - 0.32
     - ``u_core_reset.stage2`` to ``u_history.bank_wdata[168]``
   * - logic depth
     - u_regs to u_loop
     - 2
     - -0.173
     - -0.183
     - 0.57
     - ``u_regs.chan_start[3]`` to ``u_loop.state_valid_q``
   * - slew behind weak driver
     - u_scorer to u_scorer
     - 1
     - -0.172
     - -0.172
     - 1.64
     - ``u_scorer.read_baseline[4]`` to ``u_scorer.g_lane[3].u_lane.residual[6]``
   * - reset tree recovery
     - u_core_reset to channels
     - 2
     - -0.153
     - -0.217
     - 0.31
     - ``u_core_reset.stage2`` to ``g_channel[1].u_channel.mixed_q[1]``
   * - logic depth
     - u_loop to u_loop
     - 10
     - -0.134
     - -0.756
     - 0.30
     - ``u_loop.step_q[1]`` to ``u_loop.filter_sum_q[31]``
   * - reset tree recovery
     - u_core_reset to u_gather
     - 2
     - -0.120
     - -0.240
     - 0.31
     - ``u_core_reset.stage2`` to ``u_gather.group_q[26]``
   * - logic depth
     - u_scorer to u_scorer
     - 3
     - -0.049
     - -0.067
     - 0.48
     - ``u_scorer.g_lane[5].u_lane.residual[4]`` to ``u_scorer.g_lane[5].u_lane.sum[11]``
   * - reset tree recovery
     - u_core_reset to u_intake
     - 2
     - -0.016
     - -0.032
     - 0.31
     - ``u_core_reset.stage2`` to ``u_intake.copy_data[17]``
   * - wire and corridor detour
     - u_loop to u_gather
     - 1
     - -0.006
     - -0.006
     - 0.72
     - ``u_loop.gather_pair[0]`` to ``u_gather.group_q[18]``

The classes with an edge over 0.75 ns are the register file's read, the
gather's select, the history's epoch counters and the stream's record mux.
Each rides one slow edge behind a weak driver on a long net: on the worst
path ``rebuffer18489`` (``sg13g2_inv_4``) drives 376 fF with a 0.55 ns edge
and ``_074866_`` (``sg13g2_nor4_2``) gives a 0.92 ns edge. The NCO output
class is the antenna phase (``phase_next[31:16] + offset_next``, two adders
in series) reached from a configuration write. The reset class is the
recovery of ``rst_core_n``'s tree, a chain of about 40 buffers that repair
had strung from ``u_core_reset.stage2``.

Router against sign-off
-----------------------

On the same layout the router's own reading (its extraction of
``route.spef``, the kit's Liberty) gave the 20 worst setup ends 0.21 ns more
slack on average than sign-off, and up to 0.33 ns. One input was changed at a
time on those ends, in the project's path tables:

.. list-table:: Router's slack less sign-off's on the 20 worst setup ends, release 1.2 at 6.667 ns
   :header-rows: 1

   * - Reading
     - Mean (ns)
     - Least (ns)
     - Most (ns)
   * - the router as the flow ran it: kit Liberty 0.1.4, its SPEF, its timer
     - +0.206
     - -0.032
     - +0.329
   * - the router's timer with sign-off's SPEF and Liberty
     - -0.001
     - -0.002
     - 0.000
   * - sign-off's Liberty (the flow platform's 0.1.3), the router's SPEF
     - +0.350
     - +0.179
     - +0.414
   * - as above, with the kit's cut resistances in the extraction
     - +0.315
     - +0.153
     - +0.403
   * - as above, with the slow corner's wire capacitance scaled by 1.12
     - -0.084
     - -0.162
     - -0.049
   * - as above, scaled by 1.087 (40 worst ends)
     - +0.013
     - -0.054
     - +0.075

The timers agree. Three inputs differ:

- Liberty. The flow read the kit's own standard-cell Liberty (revision
  0.1.4), and sign-off reads the flow platform's (revision 0.1.3). The later
  revision reads the worst paths up to 0.15 ns slower, the NCO output paths
  least.
- Cut resistance. The platform's RC script sets the via resistance to 2 ohm
  in the database, and to 0.002 ohm when it is read a second time, where the
  technology LEF and sign-off's extraction take 20 ohm (22 for contacts). This
  was worth 0.035 ns on the worst ends.
- Wire capacitance. Sign-off scales its extraction by 1.12 at the slow
  corner and 0.88 at the fast one. The router's extraction reads 3% more
  capacitance than sign-off's on the same layout (1,058 against 1,032 pF in
  all), so the factor that matches is 1.12 / 1.03 = 1.087. The worst paths
  are long wires behind small drivers, so their slack moves by about 0.35 ns
  for the 12%.

The flow now reads the platform's Liberty, sets the kit's cut resistances
after the RC script (``flow/setup.tcl``), and gives each corner a copy of its
SPEF with the factor 1.087, 0.971 or 0.854 in the capacitance unit
(``flow/settings.tcl``, ``flow/route.tcl``, and the hand-off views). The
repair on routed wires runs its own extraction, which takes no factor: an
extraction option for a share of late capacitance (``-roughly 0.12``) left
the repair without parasitics and stopped the run. The repair therefore puts
8.7% on the wires near its target through its fill share (0.0087 of the
period, 0.058 ns in hand), with 0.03 ns of margin on top, against the 0.45 ns
that it aimed over before. The correlation that this margin rests on is the
spread on the final layout below, -0.032 to +0.029 ns.

.. list-table:: Release 1.2 at 6.667 ns: sign-off, the router as run, and the router with the fixes (ns)
   :header-rows: 1

   * - End
     - Sign-off
     - Router as run
     - Router with the fixes
   * - ``u_regs.bridge_rdata[11]``
     - -0.499
     - -0.215
     - -0.543
   * - ``u_regs.bridge_rdata[14]``
     - -0.442
     - -0.152
     - -0.370
   * - ``u_gather.group_q[7]``
     - -0.429
     - -0.100
     - -0.370
   * - ``g_channel[4].u_channel.antenna_index[6]``
     - -0.419
     - -0.341
     - -0.405
   * - ``u_history.epoch_count[52]``
     - -0.408
     - -0.212
     - -0.386
   * - ``u_history.epoch_count[50]``
     - -0.406
     - -0.211
     - -0.385
   * - ``clockgate``
     - -0.404
     - -0.193
     - -0.379
   * - ``clockgate``
     - -0.404
     - -0.193
     - -0.379
   * - ``g_channel[0].u_channel.antenna_index[8]``
     - -0.401
     - -0.204
     - -0.370
   * - ``u_history.epoch_count[51]``
     - -0.394
     - -0.197
     - -0.372
   * - ``u_regs.bridge_rdata[10]``
     - -0.351
     - -0.100
     - -0.288
   * - ``u_history.epoch_count[53]``
     - -0.345
     - -0.147
     - -0.322
   * - ``u_history.epoch_count[47]``
     - -0.340
     - -0.139
     - -0.311
   * - ``u_stream.meas_data[45]``
     - -0.333
     - -0.077
     - -0.282
   * - ``g_channel[6].u_channel.antenna_index[5]``
     - -0.319
     - -0.351
     - -0.373
   * - ``g_channel[0].u_channel.antenna_index[7]``
     - -0.315
     - -0.104
     - -0.281
   * - ``g_channel[3].u_channel.antenna_index[5]``
     - -0.305
     - -0.303
     - -0.300
   * - ``u_regs.bridge_rdata[25]``
     - -0.299
     - +0.007
     - -0.266
   * - ``u_stream.meas_data[47]``
     - -0.290
     - -0.075
     - -0.261
   * - ``u_gather.group_q[4]``
     - -0.280
     - +0.037
     - -0.252

Data transition limit
---------------------

The SDC holds the data paths of both clocks to a 0.75 ns transition
(``set_max_transition 0.75 -data_path``), derived in the plan (Speed grade).
The limit on the whole design failed sign-off's electrical check on 126 pins
that carry constants in a mode (tie cells to reset pins of registers without
a reset, ``scan_en`` and ``test_mode`` at the gates' test enables), at up to
1.85 ns. Those keep the library's limit. Sign-off counts the net from a
synthesis clock gate to its buffer as data, and nine such pins read up to
1.017 ns, where the gate lay up to 1.06 mm from its registers. A gate over
300 um from its registers now drives a second buffer beside it
(``flow/cts.tcl``, 41 gates).

Attempts
--------

Each attempt was judged at global route and in the final report of the
flow, and then by sign-off's slack, electrical and power checks. Power is
``power_mw - macro_power_mw`` of the power check.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Flow, global route / final (ns)
     - Sign-off 150 MHz setup / hold (ns)
     - Other sign-off results
   * - g1
     - built at 6.667 ns, kit's cut resistances, kit Liberty, final report
       at 1.12 and 0.88
     - +0.084 / -0.217, 8 ends
     - not run
     - not run
   * - g2
     - sign-off's Liberty, ``-roughly 0.12`` in the repair's extraction
     - +0.253 / stopped (RCX-0612)
     - not run
     - not run
   * - g3
     - wire factors 1.087 and 0.854, fill share 0.0087, margin 0.03,
       0.75 ns limit on the whole design
     - +0.253 / +0.065
     - +0.075 / +0.016
     - electrical: 126 pins over 0.75 ns, all on constant nets; 59.12 mW at
       133 MHz
   * - g4
     - limit on the clocks' data paths only
     - +0.072 / +0.046
     - +0.055 / -0.111
     - electrical: 9 clock gate output pins up to 1.017 ns; output hold in
       ``shift`` -0.111 ns at ``scan_out[7]``; 61.00 mW at 133 MHz, 68.19 at
       150
   * - g5
     - a second buffer at 41 far gates, hold repair in ``shift`` after the
       tree, route gate at -0.3 ns
     - -0.229 / +0.037
     - +0.057 / +0.077
     - all passed; 61.78 mW at 133 MHz (ECO 61.88), 69.05 at 150

In g4 the end of chain 7, an ``hclk`` register, drove ``scan_out[7]`` 1.6 ns
ahead of the ``clk_core`` registers from which the output budget counts. The
flow times ``func`` alone, where ``hclk`` and ``clk_core`` have no hold check
between them, so the miss showed only at sign-off in ``shift``. A session in
``shift`` after the tree now repairs hold there (``flow/shift_hold.tcl``: 12
ends, 6 buffers). In g5 the global route missed by 0.229 ns on the recovery
of ten history write registers, which the repair on routed wires closed, so
the gate to detailed routing stands at -0.3 ns.

No RTL was changed: the register file's read closes in its one cycle at
+0.213 ns (``u_regs.access_address[15]`` to ``u_regs.bridge_rdata[25]``),
and the AHB access times stay as they are. The corridor between the history
columns and the clock skew were not changed for timing. The wire factor, the
Liberty and the cut resistances raised the router's reading to sign-off's,
and the repair then spent area and power where sign-off needs them: the
standard cells of the 133 MHz grade rose from 58.50 to 61.78 mW, 0.42 mW
under the goal.

Release 1.3 layout at 150 MHz
-----------------------------

Layout g5 (commit fcbf7d5, base DEF ``8529f6ac``, ECO DEF ``4569a27e``),
which the clean-checkout ``make signoff`` of commit afaf2a8 built again and
signed off whole: SIGNOFF PASS for ``pordenone_bb``, ``pordenone_bb_eco`` and
``pordenone_bb_150`` (``runs/release.rst``, Release 1.3). Ends under +0.2 ns at 6.667 ns,
slow corner, in the same classes (131 ends, none failing):

.. list-table:: Ends under +0.2 ns, release 1.3 layout at 6.667 ns
   :header-rows: 1

   * - Cause
     - Units
     - Ends
     - Worst (ns)
     - Sum (ns)
     - Slowest edge (ns)
     - Worst path
   * - logic depth
     - u_scorer to u_scorer
     - 40
     - +0.057
     - 5.174
     - 0.46
     - ``u_scorer.read_baseline[4]`` to ``u_scorer.g_lane[2].u_lane.residual[7]``
   * - NCO phase and outputs
     - u_regs to channels
     - 8
     - +0.066
     - 0.958
     - 0.43
     - ``u_regs.write_data[3]`` to ``g_channel[3].u_channel.antenna_index[5]``
   * - reset tree recovery
     - u_core_reset to u_history
     - 9
     - +0.071
     - 1.151
     - 0.33
     - ``u_core_reset.stage2`` to ``u_history.bank_wdata[147]``
   * - NCO phase and outputs
     - u_loop to channels
     - 1
     - +0.073
     - 0.073
     - 0.32
     - ``u_loop.channel_onehot_q[5]`` to ``g_channel[5].u_channel.antenna_index[2]``
   * - NCO phase and outputs
     - u_history to channels
     - 1
     - +0.090
     - 0.090
     - 0.30
     - ``u_history.write_pending[4]`` to ``g_channel[1].u_channel.antenna_index[8]``
   * - logic depth
     - channels to channels
     - 4
     - +0.110
     - 0.620
     - 0.36
     - ``g_channel[6].u_channel.code_rate[7]`` to ``g_channel[6].u_channel.early_chip``
   * - wire and corridor detour
     - u_loop to u_gather
     - 1
     - +0.116
     - 0.116
     - 0.48
     - ``u_loop.gather_pair[0]`` to ``u_gather.group_q[68]``
   * - NCO phase and outputs
     - channels to channels
     - 11
     - +0.119
     - 1.750
     - 0.37
     - ``g_channel[4].u_channel.carrier_rate[3]`` to ``g_channel[4].u_channel.antenna_index[1]``
   * - logic depth
     - channels to synthesis clock gates
     - 2
     - +0.135
     - 0.333
     - 0.36
     - ``g_channel[6].u_channel.code_rate[7]`` to ``clockgate``
   * - memory access
     - u_history to u_history
     - 53
     - +0.137
     - 9.137
     - 0.09
     - ``u_history.h[0].s[1].u_sram.u_macro/A_DOUT[3]`` to ``u_history.dout[67]``
   * - logic depth
     - u_regs to u_loop
     - 1
     - +0.185
     - 0.185
     - 0.37
     - ``u_regs.chan_enable[1]`` to ``u_loop.state_valid_q``

.. list-table:: Router with the fixes against sign-off, 20 worst setup ends, release 1.3 layout at 6.667 ns (ns)
   :header-rows: 1

   * - End
     - Sign-off
     - Router
     - Difference
   * - ``u_scorer.g_lane[2].u_lane.residual[7]``
     - +0.057
     - +0.086
     - +0.029
   * - ``u_scorer.g_lane[5].u_lane.sum[17]``
     - +0.063
     - +0.044
     - -0.019
   * - ``g_channel[3].u_channel.antenna_index[5]``
     - +0.066
     - +0.086
     - +0.020
   * - ``u_scorer.g_lane[1].u_lane.sum[11]``
     - +0.066
     - +0.057
     - -0.009
   * - ``u_scorer.g_lane[3].u_lane.sum[17]``
     - +0.067
     - +0.037
     - -0.029
   * - ``u_scorer.g_lane[3].u_lane.sum[16]``
     - +0.068
     - +0.039
     - -0.029
   * - ``g_channel[3].u_channel.antenna_index[8]``
     - +0.069
     - +0.095
     - +0.026
   * - ``g_channel[5].u_channel.antenna_index[2]``
     - +0.073
     - +0.041
     - -0.032
   * - ``u_scorer.g_lane[3].u_lane.sum[12]``
     - +0.077
     - +0.059
     - -0.019
   * - ``u_scorer.g_lane[3].u_lane.sum[13]``
     - +0.080
     - +0.060
     - -0.020
   * - ``u_scorer.g_lane[5].u_lane.sum[15]``
     - +0.080
     - +0.068
     - -0.012
   * - ``u_scorer.g_lane[5].u_lane.sum[16]``
     - +0.086
     - +0.075
     - -0.011
   * - ``g_channel[1].u_channel.antenna_index[8]``
     - +0.090
     - +0.058
     - -0.032
   * - ``g_channel[5].u_channel.antenna_index[4]``
     - +0.090
     - +0.065
     - -0.025
   * - ``u_scorer.g_lane[2].u_lane.sum[17]``
     - +0.092
     - +0.075
     - -0.017
   * - ``g_channel[5].u_channel.antenna_index[5]``
     - +0.092
     - +0.102
     - +0.010
   * - ``g_channel[3].u_channel.antenna_index[2]``
     - +0.095
     - +0.116
     - +0.021
   * - ``u_scorer.g_lane[1].u_lane.sum[15]``
     - +0.099
     - +0.087
     - -0.012
   * - ``u_scorer.g_lane[5].u_lane.sum[7]``
     - +0.102
     - +0.105
     - +0.003
   * - ``u_scorer.g_lane[5].u_lane.sum[8]``
     - +0.105
     - +0.098
     - -0.007

The spread is -0.032 to +0.029 ns, against -0.032 to +0.329 ns before the
fixes. The margin of the repair on routed wires (0.058 ns from the fill
share and 0.03 ns on top) covers it.

ECO revision at 6.667 ns
------------------------

The grade covers the base revision only. The ECO revision's slack at
6.667 ns was recorded with ``CORE_PERIOD=6.667`` in the environment of
``signoff run signoff/pordenone_bb_eco.toml --only slack`` on its layout
(DEF ``4569a27e``): slack passed in every mode and corner, setup +0.057 ns,
hold +0.077 ns. With the ECO budgets the sample inputs keep +0.216 ns
(``sample_valid`` to ``u_intake.capture_valid``) and the stream outputs
+1.067 ns (``meas_valid``). This run is a record, not a sign-off of the ECO
revision at 150 MHz.

Not done
--------

No pipeline stage or other RTL change was made, so no review of one was
needed. The corridor between the history columns and the broadcast of the
sample bus and NCO outputs were not changed. After the fixes the worst end
through the corridor has +0.116 ns, the NCO outputs +0.066 ns, and no end
that starts in the sample intake is under +0.2 ns. The reset tree is still the repaired chain of
buffers from ``u_core_reset.stage2``, and it set the global route's worst
slack in g5. Useful skew was not tried. The path classes come from rules on
the path tables (first class that fits), not from a reading of each path.
