run,stage reached,setup WNS slow (ns),setup TNS slow (ns),hold WNS fast (ns),overflow (tracks),DRC count,area (um2),note
synth_no_gating,synthesis,-1.23,-457.0,,,,2311464,synthesis estimate with ideal clocks; 3 clock gates; earlier RTL
synth_clock_gating,synthesis,-1.53,-463.7,,,,2198122,synthesis estimate with ideal clocks; 65056 logic cells with 2183 clock gates; N=10
place,detailed placement,0.218,0.000,,,,,estimated wires; utilization 54.6%
cts_first_tree,clock tree,,,,,,,stopped in repair; 1.12 ns skew and 3.15 ns latency by the builder's count
cts,clock tree and repair,0.000,0.000,0.100,,,2642363,estimated wires; slow insertion 2.57 ns and skew 0.45 ns
global_route,global route (gate),-11.576,-247.271,-0.388,109810,not routed,,stopped at the gate; 10% of the die over detailed-route capacity
global_route_wide_corridor,global route,,,,75953,not routed,,corridor 250 um; overflow from the congestion report
global_route_pin_registers,global route (gate),-4.177,-1601.541,-1.658,86972,not routed,,memory pin registers held in their channels; slow insertion 3.26 ns
synth_8_channels,synthesis,,,,,,2000680,N=8 before the history banks; 54998 logic cells and 12991 registers
synth_banks,synthesis,,,,,,1981138,N=8 with five history banks; 55125 logic cells and 12503 registers
east_gap_banks,global route (gate),0.450,0.000,0.090,9843,not routed,2333066,east column 170 um from the east edge; bank registers not held (group lost in the scan swap)
bank_registers_held,global route (gate),-3.555,-65.437,-0.319,32266,not routed,2333977,bank registers held and their drivers free; overflow of the first pass
bank_cells_held,global route (gate),-0.207,-0.713,-1.117,22843,not routed,2333955,registers drivers and bank gates held; tree leaves outside the channels; overflow of the first pass
regions_off_at_tree,global route (gate),-0.205,-0.750,0.100,7150,not routed,2330702,bank regions dropped before the clock tree
regions_off_routed,detailed route,0.222,0.000,0.045,7150,0,2351344,same layout routed with the overflow gate lifted; extracted wires
cuts_0.5_0.4_0.1,global route,0.305,0.000,0.092,4004,not routed,,capacity cuts on Metal2 and Metal3 and Metal4-5
cuts_0.3_0.3_0.05,global route,0.335,0.000,0.100,1457,not routed,,capacity cuts on Metal2 and Metal3 and Metal4-5
density_0.55,global route,-2.854,-9.115,0.067,4619,not routed,,placement density 0.55
corridor_thinned,global route,0.453,0.000,0.096,7012,not routed,,lower corridor held to 30% of cells; emptied at legalization
corridor_200,detailed route,0.308,0.000,0.045,6827,0,2360119,corridor and east gap 200 um; routed with the overflow gate lifted
corridor_200_cuts_0.3,global route,0.563,0.000,0.100,877,not routed,,corridor 200 um with cuts 0.3 0.3 0.05
corridor_200_cuts_0.2,global route,0.338,0.000,0.100,367,not routed,,corridor 200 um with cuts 0.2 0.25 0
corridor_230_cuts_0.5,global route,0.278,0.000,0.100,3133,not routed,,corridor 230 um with cuts 0.5 0.4 0.1
corridor_230_cuts_0.3,global route,0.387,0.000,0.100,1346,not routed,,corridor 230 um with cuts 0.3 0.3 0.05
first_route,detailed route and GDS,-0.025,-0.031,0.043,4221,0,2384856,cuts 0.5 0.4 0.1; memories fed beside the leaves (0.72 ns skew at slow on estimated wires)
second_route,detailed route and GDS,0.314,0.000,0.044,4148,0,2384432,memory buffers fed from the nearest leaf
third_route,detailed route and GDS,0.127,0.000,0.062,3498,0,2359212,port buffers; sign-off setup -0.300 in func and -4.863 at scan_out[7] in shift from a wrong shift bound
fourth_route,detailed route and GDS,0.189,0.000,0.062,3577,0,2361931,memory buffers by latency; sign-off slack passed in both modes; 2 pins over slew and 1 over capacitance
fifth_route,detailed route and GDS,0.582,0.000,0.062,3577,0,2361957,repair on routed wires; sign-off slack electrical and clocks passed (setup +0.190 and hold +0.085 ns)
signoff_first,whole sign-off (drc running),0.190,0.000,0.085,3577,0,2361957,routed base; structure crossings equiv rtl failed and were mended (runs/signoff.rst); lvs ir routing antenna power pass
signoff_second,whole sign-off,0.190,0.000,0.085,3577,0,2361957,base rebuilt at b44aef6 (same DEF); every group passed; failed only on the emptied pending row for drc
signoff_third,whole sign-off,0.190,0.000,0.085,3577,0,2361957,base at 8109681; SIGNOFF PASS 30 passed
eco_selections,sign-off in selections,0.190,0.000,0.085,,0,,ECO on the base of b44aef6; every group passed in three selections; record lacked the revision's rows
make_signoff_base,whole sign-off (make signoff),0.190,0.000,0.085,3577,0,2361957,clean checkout of 87737dc; DEF 9d22023b; SIGNOFF PASS 28 passed; lock not applicable in the clone
make_signoff_eco,whole sign-off (make signoff),0.190,0.000,0.085,,0,,ECO of the same make signoff; DEF 1e0f6735; SIGNOFF PASS 29 passed; eco_cells 0 and 27 physical cells
release_base,release sign-off,0.190,0.000,0.085,3577,0,2361957,--release at 6c8ea1d on the make signoff layout; SIGNOFF PASS 30 passed; extra DRC rule sets left out by the command
release_eco,release sign-off,0.190,0.000,0.085,,0,,--release at cf86a80 on the make signoff layout; SIGNOFF PASS 31 passed
make_signoff_580ce79_base,whole sign-off (make signoff),0.190,0.000,0.085,3577,0,2361957,clean checkout of the release commit 580ce79 with the lock beside it; DEF 9d22023b; SIGNOFF PASS 29 passed
make_signoff_580ce79_eco,whole sign-off (make signoff),0.190,0.000,0.085,,0,,ECO of the same make signoff; DEF 1e0f6735; SIGNOFF PASS 30 passed; eco_cells 0
release_580ce79_base,release sign-off,0.190,0.000,0.085,3577,0,2361957,release 1.0: --release -j 5 at 580ce79 on that make signoff layout; SIGNOFF PASS 30 passed; 47 minutes
release_580ce79_eco,release sign-off,0.190,0.000,0.085,,0,,release 1.0: --release -j 5 at 580ce79 on that make signoff layout; SIGNOFF PASS 31 passed; 52 minutes
make_signoff_6c54d2f_base,whole sign-off (make signoff),0.190,0.000,0.085,3577,0,2361957,release 1.0.1: clean checkout of 6c54d2f at the defaults with the lock beside it; runs one after the other at -j 7; DEF 9d22023b; SIGNOFF PASS 30 passed; 1 h 46 min
make_signoff_6c54d2f_eco,whole sign-off (make signoff),0.190,0.000,0.085,,0,,release 1.0.1: ECO of the same make signoff with its own budgets in the sdc check; DEF 1e0f6735; SIGNOFF PASS 31 passed; eco_cells 0; 1 h 48 min
release_6c54d2f_base,release sign-off,0.190,0.000,0.085,3577,0,2361957,release 1.0.1: --release -j 4 at 6c54d2f on that make signoff layout; SIGNOFF PASS 30 passed; 54 minutes
release_6c54d2f_eco,release sign-off,0.190,0.000,0.085,,0,,release 1.0.1: --release -j 4 at 6c54d2f on that make signoff layout; SIGNOFF PASS 31 passed; 56 minutes
pin_plan_release_1.0.1_again,detailed route,0.582,0.000,0.062,3577,0,,release 1.0.1 global placement taken again through routing with the interface reports; same routed DEF; 1741 congested gcells
pin_plan_first_route,detailed route,0.302,0.000,0.068,4686,0,,1435 congested gcells; east and north pins by interface; sign-off slack failed at -0.043 ns on the register file read path
pin_plan_route,detailed route,0.462,0.000,0.069,4686,0,,routed repair aimed 0.45 ns over; sign-off slack and electrical passed (setup +0.144 and hold +0.019 ns)
make_signoff_8029798_base,whole sign-off (make signoff),0.144,0.000,0.019,4686,0,,release 1.1 first try: clean checkout of 8029798 at the defaults; DEF 5fc0e136; SIGNOFF FAIL 29 passed: crossings failed on the static entry of scan_out[7] that named release 1.0.1's chain end; 50 min
make_signoff_8029798_eco,whole sign-off (make signoff),0.144,0.000,0.019,,0,,release 1.1 first try: ECO of the same make signoff; DEF ce9023d4; crossings failed as in the base and every group up to mutants passed; stopped during DRC
release_8029798_base,release sign-off,0.144,0.000,0.019,4686,0,,release 1.1 first try: --release -j 4 at 8029798 on that layout; SIGNOFF FAIL 29 passed: crossings as in the whole run; 35 minutes
make_signoff_ece9120_base,whole sign-off (make signoff),0.144,0.000,0.019,4686,0,,release 1.1: clean checkout of ece9120 at the defaults with the lock beside it; DEF 5fc0e136; SIGNOFF PASS 30 passed; 52 min
make_signoff_ece9120_eco,whole sign-off (make signoff),0.144,0.000,0.019,,0,,release 1.1: ECO of the same make signoff; DEF ce9023d4; SIGNOFF PASS 31 passed; eco_cells 17 (pin buffers); clock tree frozen; 52 min
release_ece9120_base,release sign-off,0.144,0.000,0.019,4686,0,,release 1.1: --release -j 4 at ece9120 on that make signoff layout; SIGNOFF PASS 30 passed; 34 minutes
release_ece9120_eco,release sign-off,0.144,0.000,0.019,,0,,release 1.1: --release -j 4 at ece9120 on that make signoff layout; SIGNOFF PASS 31 passed; 31 minutes
power_e5,detailed routing,0.534,0.000,0.002,,0,,standard-cell power: synthesis gates as tree leaves behind one buffer each; global-route slack; sign-off power check 63.61 mW (release 1.1 69.16)
power_m1,detailed routing,0.466,0.000,0.059,4062,0,2313496,standard-cell power: e5 with the pin plan's probe on cut ports; router's extraction; sign-off power check 62.88 mW
power_m2,detailed routing,0.482,0.000,0.053,5591,0,2289461,standard-cell power: m1 with synthesis gates of up to eight registers; router's extraction; sign-off power check 58.50 mW; the layout of release 1.2
power_m3,detailed routing,0.478,0.000,0.060,4558,0,2302136,standard-cell power: m2 with placement pricing power; global-route setup 0.162 ns; sign-off power check 60.02 mW; dropped
signoff_96e1a28_base,whole sign-off,0.334,0.000,0.062,5583,0,,release 1.2: make signoff at its defaults in a clean clone of 96e1a28; SIGNOFF PASS 30 passed; cell_power 58.50 mW; 45 minutes
signoff_96e1a28_eco,whole sign-off,0.334,0.000,0.062,,0,,release 1.2: same make signoff; SIGNOFF PASS 31 passed; cell_power 58.59 mW; 45 minutes
release_96e1a28_base,release sign-off,0.334,0.000,0.062,5583,0,,release 1.2: --release -j 4 at 96e1a28 on that make signoff layout; SIGNOFF PASS 30 passed; 31 minutes
release_96e1a28_eco,release sign-off,0.334,0.000,0.062,,0,,release 1.2: --release -j 4 at 96e1a28 on that make signoff layout; SIGNOFF PASS 31 passed; 31 minutes
r12_at_150,sign-off slack,-0.499,-16.43,0.062,5583,0,,release 1.2 base layout (DEF 4c9bb2dc) under pordenone_bb_150 --only slack; 108 setup and 15 recovery ends miss; runs/speed_grade.rst
grade_g1,routed,-0.217,-1.133,0.035,,0,2289461,built at 6.667 ns with the kit's cut resistances and Liberty; flow final report at 1.12/0.88; not signed off
grade_g2,global route,0.253,0.000,0.084,,,,sign-off's Liberty; -roughly 0.12 in the routed repair's extraction stopped the run (RCX-0612)
grade_g3,routed,0.075,0.000,0.016,,0,2330595,wire factors and fill share; sign-off slack passes at 150 MHz; electrical fails 126 constant-net pins under a design-wide 0.75 ns limit; 59.12 mW at 133 MHz
grade_g4,routed,0.055,0.000,-0.111,,0,2346095,limit on data paths; sign-off: 9 clock gate output pins over 0.75 ns and shift output hold at scan_out[7]; 61.00 mW at 133 MHz
grade_g5,routed,0.057,0.000,0.077,,0,2349432,second buffer at 41 far clock gates and shift hold repair; DEF 8529f6ac; sign-off slack and electrical pass at 150 and 133 MHz and in the ECO revision (DEF 4569a27e); 61.78 mW at 133 MHz and 69.05 at 150
signoff_afaf2a8_base,whole sign-off,0.890,0.000,0.077,3883,0,1460318,release 1.3: make signoff at its defaults in a clean clone of afaf2a8; SIGNOFF PASS 30 passed; cell_power 61.78 mW; 46 minutes
signoff_afaf2a8_eco,whole sign-off,0.890,0.000,0.077,,0,,release 1.3: same make signoff; SIGNOFF PASS 31 passed; cell_power 61.88 mW; 51 minutes
signoff_afaf2a8_150,whole sign-off,0.057,0.000,0.077,3883,0,1460318,release 1.3: same make signoff; pordenone_bb_150 SIGNOFF PASS 30 passed; cell_power 69.05 mW; 48 minutes
release_afaf2a8_base,release sign-off,0.890,0.000,0.077,3883,0,,release 1.3: --release -j 4 at afaf2a8 on that make signoff layout; SIGNOFF PASS 30 passed; 26 minutes
release_afaf2a8_150,release sign-off,0.057,0.000,0.077,3883,0,,release 1.3: --release -j 4 at afaf2a8; pordenone_bb_150 SIGNOFF PASS 30 passed; 28 minutes
release_afaf2a8_eco,release sign-off,0.890,0.000,0.077,,0,,release 1.3: --release -j 4 at afaf2a8; SIGNOFF PASS 31 passed; 29 minutes
bridge_1965e57_route,routed,0.049,0.000,0.048,5237,0,2351268,RTL of 1965e57 (bridge mends); router at 6.667 ns after the repair on routed wires; global route -0.222 on the register file's read; DEF 63853539
signoff_26a55c2_base,whole sign-off,0.923,0.000,0.047,5237,0,1462154,release 1.4: make signoff RECORD=1 in a clean clone of 26a55c2; SIGNOFF PASS 29 passed (record written; not compared); cell_power 60.55 mW; 1 hour 28 minutes
signoff_26a55c2_eco,whole sign-off,0.923,0.000,0.047,,0,1462463,release 1.4: same make signoff; SIGNOFF PASS 30 passed (record written; not compared); cell_power 60.64 mW; 1 hour 28 minutes
signoff_26a55c2_150,whole sign-off,0.090,0.000,0.047,5237,0,1462154,release 1.4: same make signoff; pordenone_bb_150 SIGNOFF PASS 29 passed (record written; not compared); cell_power 67.67 mW; 1 hour 28 minutes
