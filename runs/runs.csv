run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
antenna_channel_first_placement,2026-12-22,antenna_channel,synthesis,-1.164,-160.606,,,,21411,333372,synthesis estimate with ideal clocks and fan-out wires; flops before scan replacement
antenna_channel_first_placement,2026-12-22,antenna_channel,placement,0.947,0.000,-0.453,,,24006,399072,slow corner with ideal clocks and placement parasitics; hold before the tree; chains not stitched
bsr_top_first_placement,2026-12-22,bsr_top,synthesis,-0.010,,,,,32240,1942422,synthesis estimate; partitions as hardened cells; cells and area include the 95 pad cells
bsr_top_first_placement,2026-12-22,bsr_top,placement,-3.163,-1243.509,0.228,0.097,,37846,586882,slow corner with ideal clocks; top standard cells only; misses from the reset bypass's consensus term; die 9.477 mm2
antenna_channel_first_route,2026-12-22,antenna_channel,clock tree,1.188,0.000,0.100,,,24714,413442,flow figures at both corners with placement parasitics; three trees balanced to 1.19 ns at the slow corner
antenna_channel_first_route,2026-12-22,antenna_channel,global route,1.280,0.000,0.100,0,,,,flow figures with global route parasitics; no overflow after five extra rounds
antenna_channel_first_route,2026-12-22,antenna_channel,detailed route,1.028,0.000,0.075,0,0,24882,414823,sign-off with extracted parasitics; setup at the slow corner and hold at the fast corner in shift mode; cell area without fill
chip_second_placement,2026-12-22,antenna_channel,placement,0.902,0.000,-0.386,,,,,slow corner with ideal clocks; scan chains stitched; utilization 64.2%
chip_second_placement,2026-12-22,bsr_top,placement,0.094,0.000,0.228,,,,,slow corner with ideal clocks; clean build of commit 4c149c5; reset bypass multiplexer and pipelined record path
antenna_channel_signoff,2026-12-23,antenna_channel,sign-off,1.028,0.000,0.075,0,0,24882,414823,SIGNOFF PASS on commit 53291f8 with figures recorded; setup at the slow corner in func and hold at the fast corner in shift
antenna_channel_signoff,2026-12-23,antenna_channel,sign-off,1.028,0.000,0.075,0,0,24882,414823,SIGNOFF PASS on commit c04074b with figures compared with the record; same DEF as the recorded run
chip_timing,2026-12-23,bsr_top,flat timing,0.469,,-0.032,,,,,functional mode worst over slow typ fast; both levels' final netlists and flow SPEF; hold misses are clk_div4 to clk_core inside the partitions; shift mode -3.836 setup on tx_clk and -1.824 hold
chip_first_route,2026-12-23,bsr_top,synthesis,-4.360,-78.645,,,,32599,5838800,synthesis estimate of the new top RTL; partitions as cells
chip_first_route,2026-12-23,bsr_top,placement,-0.072,-0.072,0.256,,,,,slow corner with ideal clocks; scan chains stitched; no unit regions; die 10.487 mm2
chip_first_route,2026-12-23,bsr_top,clock tree,1.074,0.000,0.102,,,,,flow figures with placement parasitics; setup at the slow corner and hold at the fast; partition pins within 0.084 ns; 266 shift-mode hold buffers
chip_first_route,2026-12-23,bsr_top,global route,1.051,0.000,0.109,106,,,,flow figures with global route parasitics; 456 hold buffers; no gcell edge short of tracks
chip_first_route,2026-12-23,bsr_top,detailed route,0.530,0.000,0.108,106,0,,,sign-off in func mode at the slow corner and hold at the fast; hold met in shift mode too; shift setup misses by 2.228 ns at tx_clk
chip_second_route,2026-12-23,bsr_top,detailed route,0.525,0.000,0.010,121,0,39740,695057,full sign-off run: worst setup in shift mode at tx_clk (func +0.688) and hold at the fast corner in func mode (shift +0.108); root balance target fixed and partition pins trimmed (0.072 ns apart); host tree delayed for shift mode
chip_third_route,2026-12-23,bsr_top,detailed route,0.227,0.000,0.107,53,0,39009,698190,full sign-off run with the pads timed by the kit's tables: worst setup func slow at scan_in into a partition (shift +1.640); hold fast +0.107; matched delay kept and scan bypass after it; flat timing met in both modes; open on metal density and die area
chip_fourth_route,2026-12-24,bsr_top,closing ECO and fill,0.401,0.000,0.069,1895,0,39557,693360,release run from a clean checkout: sign-off extraction for the project checks; closing ECO balanced the partition pins (0.217 to 0.093 ns slow); own metal fill at both levels; worst setup func slow at scan_in into a partition; hold fast +0.069
chip_reshape,2026-12-23,bsr_top,detailed route,0.344,0.000,0.108,9,0,,,partition 1236 x 835 um under the west pad row; die 10.18 mm2; flat timing missed; not taken
chip_clock_trunks,2026-12-24,bsr_top,closing ECO,-0.034,-0.034,-0.018,,0,,,hand-built trunks to the partition pins; project clock tree check met at every corner; sign-off slack failed; not taken
chip_ring_inset,2026-12-24,bsr_top,final GDS,0.388,0.000,0.075,,0,,,pad ring inset 330 um (bond pad 60 um from the die edge by Pad.dR; core gap 20 um); die 10.21 mm2; ring bands match the design's DRC markers; not taken
chip_clock_trunks,2026-12-24,bsr_top,closing ECO,0.509,0.000,0.105,,0,,,second build with the trunk nets named apart from their cells; clock tree check met at every corner; sign-off slack; taken into the design
chip_dataflow,2026-12-24,bsr_top,detailed route,0.341,0.000,0.072,0,0,,,wide partition outline; readback chained down the column; four-cut via stacks; top at 60%; die 9.63 mm2; with the clock trunks the partition trees broke the skew limit; not taken
chip_fifth_route,2026-12-24,bsr_top,closing ECO and fill,0.509,0.000,0.105,1296,0,38650,692003,release run from a clean checkout of 0290413: clock trunks; SIGNOFF OPEN on the die area goal alone; every project check passed; hold fast +0.105
chip_flat_partition,2026-12-24,bsr_top,clock tree check,,,,,,,,four of the builds on the flat partition before the taken one missed the clock tree check: domain skew 0.70 and 0.78 ns; latest top register 3.509 and 3.537 ns; twelve pins 0.106 to 0.139 ns (section 5 of the record)
chip_flat_partition,2026-12-24,antenna_channel,sign-off,0.717,0.000,0.038,,0,,421884,partition flat under the pad row (1269.60 x 816.48 um) with clock trunks to quadrant taps; SIGNOFF PASS (29 checks); 65.8% routed utilization
chip_flat_partition,2026-12-24,bsr_top,closing ECO,0.241,0.000,0.117,722,0,40767,709022,chip on the flat partition: ring 330 um; top at 60%; readback chain; four-cut via stacks; die 9.37 mm2; clock tree check met at every corner
chip_flat_partition,2026-12-24,bsr_top,release run,0.241,0.000,0.117,722,1,40767,709022,first make signoff from a clean checkout (58d9e12): partition SIGNOFF PASS; chip DRC fails GFil.g (global GatPoly density 14.86% against 15%) and the die area goal is open; every project check passed; the fill was changed (next rows)
chip_flat_partition,2026-12-24,bsr_top,DRC of the refilled GDS,,,,,0,,,sign-off's DRC group alone on the first release run's layout with the GatPoly fill in full-height stripes (0.208 mm2 of GatPoly fill for 0.141): passed
chip_flat_partition,2026-12-24,bsr_top,release run,0.241,0.000,0.117,722,0,40767,709022,make signoff from a clean checkout of 53c2e6b in 5133 s: partition SIGNOFF PASS; chip SIGNOFF OPEN on the die area goal alone (9.37 mm2); every project check passed; release 1.2
partition_gate_taps,2026-12-24,antenna_channel,closing ECO,0.695,0.000,0.097,,0,,,attempt: clock gates on their quadrant taps through gate drivers and moved to the middle of their registers; partition trees 1.22 to 1.24 ns mean in its own report (1.47 to 1.54 in release 1.2); not taken
partition_gate_taps,2026-12-24,bsr_top,clock tree check,0.645,0.000,0.097,,,,,attempt: chip on the partition with gates on taps; partition trees 1.24 to 1.47 ns slow; latest top register 3.356 ns; met at every corner; flat timing setup and hold as given
partition_gate_taps,2026-12-24,bsr_top,sign-off groups,0.695,0.000,0.125,,,,706350,attempt: electrical fails (12 slew pins up to 2.634 ns against 2.507; 3 capacitance pins up to 407 fF against 300) on the resynthesised top; the closing ECO's round was dropped; not taken
partition_gate_taps,2026-12-24,bsr_top,closing ECO with electrical rule,0.891,0.000,0.062,,0,,,attempt: the ECO kept an electrical round when it left fewer pins over a limit; no electrical miss left but 10514 cells resized and the latest top register 3.501 ns against 3.5 (clock tree check missed); rule not taken
chip_gate_taps,2026-12-25,antenna_channel,sign-off,0.787,0.000,0.094,,0,,421719,release 1.3 partition: clock gates on their quadrant taps through gate drivers and moved to the middle of their registers; SIGNOFF PASS (29 checks) with --record; trees 1.22 to 1.24 ns mean in its own report
chip_gate_taps,2026-12-25,bsr_top,closing ECO,0.335,0.000,0.166,1,0,40442,704795,release 1.3 chip: top repairs with 30% slew and load margins; no electrical miss before the ECO; one round mended a shift hold miss of -0.035 ns at the fast corner with 475 delay cells; die 2249.28 x 4165.56 um
chip_gate_taps,2026-12-25,bsr_top,clock tree check,0.342,0.000,0.097,,,,,release 1.3 chip: clock tree check met at every corner; partition trees 1.23 to 1.47 ns slow; latest top register 3.408 ns; twelve pins 0.072 ns; flat timing setup and hold as given
chip_gate_taps,2026-12-25,bsr_top,sign-off groups,0.268,0.000,0.165,,,40442,704795,release 1.3 chip: every group but drc and lvs with --record; 27 passed; open on the die area goal alone; electrical passed; IR drop 0.75%; 125.6 mW
chip_gate_taps,2026-12-25,bsr_top,release run,0.268,0.000,0.165,1,0,40442,704795,make signoff from a clean checkout of 5de1f95 in 3932 s: partition SIGNOFF PASS; chip SIGNOFF OPEN on the die area goal alone (9.37 mm2); DRC and LVS passed; every project check passed; release 1.3
chip_gate_taps,2026-12-25,bsr_top,closing ECO without margins,0.760,0.000,0.131,,0,,,test of the bounded electrical repair in a working tree of its own with the top's repair margins taken out: 3 slew and 3 load pins at the slow corner mended in one round with 10 buffers and one resize; clock tree check met; not a release layout
chip_gate_taps,2026-12-25,bsr_top,release run,0.268,0.000,0.165,1,0,40442,704795,make signoff from a clean checkout of 456a343 (bounded ECO electrical repair) in 4913 s: partition SIGNOFF PASS; chip SIGNOFF OPEN on the die area goal alone; DRC and LVS passed; every project check passed; release 1.3
chip_reset_staging,2026-12-25,bsr_top,sign-off groups,0.170,0.000,0.052,,,,,first chip with the staged core reset: parasitics failed at every corner on net3979 (whole route that OpenROAD's extraction of the DEF splits in two); every other group but drc and lvs passed; not a release layout
chip_reset_staging,2026-12-25,antenna_channel,sign-off,0.787,0.000,0.054,,0,,419589,release 1.4 partition: closing ECO extracting the DEF on OpenROAD mended a shift hold miss of -0.005 ns at the fast corner (170 cells added and 48 resized); SIGNOFF PASS (29 checks) with --record
chip_reset_staging,2026-12-25,bsr_top,closing ECO,0.522,0.000,0.049,4,0,,,release 1.4 chip: no violation and no extraction open before the ECO; no round ran; die 2250.24 x 4165.56 um
chip_reset_staging,2026-12-25,bsr_top,clock tree check,0.596,0.000,0.073,,,,,release 1.4 chip: clock tree check met at every corner; partition trees 1.235 to 1.480 ns slow; latest top register 3.460 ns; twelve pins 0.064 ns; flat timing setup and hold as given
chip_reset_staging,2026-12-25,bsr_top,sign-off,0.524,0.000,0.070,4,0,40682,705260,release 1.4 chip in the working tree with --record: 29 passed including DRC and LVS; open on the die area goal alone (9.37 mm2); 125.4 mW; IR drop 1.04%
chip_reset_staging,2026-12-25,bsr_top,release run,0.524,0.000,0.070,4,0,40682,705260,make signoff from a clean checkout of 3a06ce3 in 4582 s: partition SIGNOFF PASS; chip SIGNOFF OPEN on the die area goal alone (9.37 mm2); DRC and LVS passed; every project check passed; release 1.4
chip_tracker_detector,2026-12-25,antenna_channel,sign-off,0.652,0.000,0.062,,0,,455660,first mend carrying the leakage estimate through the mixer pipeline and the decimator (355 flops): die 1087600 um2 over its goal; bench round failing before its regeneration; replaced by the parity registers
chip_tracker_detector,2026-12-25,bsr_top,closing ECO,-0.810,-2.652,0.320,,,,,chip on the first mend: scan_out[0/2/4/6] from a partition chain ending on a clk_core flop; partition clock pins 0.189 ns apart; the ECO could not mend either
chip_tracker_detector,2026-12-25,antenna_channel,closing ECO,1.042,0.000,-0.012,,,,,parity registers: clk_div4 north-west tap at fanout 14 split; shift hold at the input ports -0.012 ns; a second ECO round mends the outputs that the first round's reference pin moved (+0.040 ns)
chip_tracker_detector,2026-12-25,bsr_top,closing ECO,0.020,0.000,0.369,,,,,partition clock pins 0.119 ns apart after routing; two trunk cell swaps bring them to 0.062 ns; setup +0.098 ns after the ECO by its measure
chip_tracker_detector,2026-12-25,antenna_channel,sign-off,0.949,0.000,0.101,,0,26101,436537,release 1.5 partition with --record: 28 passed; open on its die area goal alone (1056590 um2); 24.87 mW; IR drop 0.03%; run again under build/signoff: 29 passed
chip_tracker_detector,2026-12-25,bsr_top,clock tree check,0.172,0.000,0.101,,,,,release 1.5 chip: clock tree met at every corner; partition trees 1.372 to 1.620 ns slow; latest top register 3.403 ns; twelve pins 0.059 ns; flat timing setup and hold as given
chip_tracker_detector,2026-12-25,bsr_top,sign-off,0.114,0.000,0.108,,0,40558,702953,release 1.5 chip in the working tree with --record: 28 passed including DRC and LVS; open on the die area goal (9.48 mm2) and on the partition's level check; 130.4 mW; IR drop 0.83%
chip_tracker_detector,2026-12-26,bsr_top,release run,0.114,0.000,0.108,,0,40558,702953,make signoff from a clean checkout of f9a0b3d (v1.5) in 4529 s: partition SIGNOFF OPEN on its die area goal alone; chip SIGNOFF OPEN on the die area goal and the partition's level check; DRC and LVS passed; every project check passed; every sign-off figure as in the working tree
antenna_channel_placement_buffers,2026-12-26,antenna_channel,closing ECO,1.079,0.000,0.002,,0,,435512,placer keeps no repair buffers and outline cut to the die area goal (1037387 um2): same cell area and 67.1% utilization against 66%; not kept; slack from the ECO report; no sign-off run
partition_replay,2026-12-26,antenna_channel,closing ECO,0.772,0.000,0.090,,0,,1083622,first form of the mend (one replay at a time with three-sample fetches); dropped when the replay testbench found overwritten starts at 11 and 12 slots; no sign-off run
partition_replay,2026-12-26,antenna_channel,sign-off,0.736,0.000,0.099,,0,,1113026,interleaved replays with PLACEMENT_GROWTH 1.051: SIGNOFF OPEN on the die area goal alone; routed utilization 66.2% failed make check-channels (66% at most); layout replaced
partition_replay,2026-12-26,antenna_channel,sign-off,0.705,0.000,0.088,,0,28213,1119296,release 1.6 partition with --record (PLACEMENT_GROWTH 1.060): 28 passed; open on the die area goal; 65.9% routed; 26.17 mW
partition_replay,2026-12-26,bsr_top,sign-off,0.427,0.000,0.103,,0,40119,697943,release 1.6 chip with --record: 28 passed including DRC and LVS; open on the die area goal (9.79 mm2) and the partition's level check; 134.4 mW; IR drop 0.93%; every project check passed
partition_replay,2026-12-26,bsr_top,release run,0.427,0.000,0.103,,0,40119,697943,make signoff from a clean checkout of 066729f (v1.6) in 5573 s: partition SIGNOFF OPEN on its die area goal alone; chip SIGNOFF OPEN on the die area goal and the partition's level check; DRC and LVS passed; every project check passed; every sign-off figure as in the working tree
chip_ring_spacing,2026-12-27,bsr_top,sign-off,0.452,0.000,0.096,,0,40119,697943,release 1.7 chip with --record: core ring TopMetal2 lines 6.5 um wide and 5 um apart; 28 passed including DRC and LVS; open on the die area goal (9.79 mm2) and the partition's level check; 134.4 mW; IR drop 0.93%; check-wide-space-bsr_top 0 markers (2 on release 1.6)
chip_ring_spacing,2026-12-27,bsr_top,release run,0.452,0.000,0.096,,0,40119,697943,make signoff from a clean checkout of c832809 (release 1.7 code) in 8758 s beside a CI run: partition SIGNOFF OPEN on its die area goal alone; chip SIGNOFF OPEN on the die area goal and the partition's level check; DRC and LVS passed; every project check passed including check-wide-space-bsr_top (0 markers); every sign-off figure as in the working tree
chip_record_length,2026-12-27,antenna_channel,sign-off,,,-0.032,,,,,partition of an incremental build whose finish stage laid it out anew from its floorplan; hold in shift mode at the fast corner missed (cfg_wdata[30]); run stopped after the slack check and the build discarded
chip_record_length,2026-12-27,antenna_channel,sign-off,0.705,0.000,0.088,,0,28213,1119296,partition built in an empty folder (final netlist and DEF equal to release 1.7): 29 passed; open on the die area goal; 17 figures equal to release 1.6
chip_record_length,2026-12-27,bsr_top,sign-off,0.776,0.000,0.040,,0,40940,708823,release 1.8 chip with --record: each record keeps its reply length; 28 passed including DRC and LVS; open on the die area goal (9.81 mm2) and the partition's level check; 134.3 mW; IR drop 0.85%
chip_record_length,2026-12-27,bsr_top,release run,0.776,0.000,0.040,,0,40940,708823,make signoff from a clean checkout of ad6cc56 (release 1.8 code) in 11051 s beside a CI run: partition SIGNOFF OPEN on its die area goal alone; chip SIGNOFF FAIL on the record check alone against the release 1.7 figures of that checkout; DRC and LVS passed; every project check passed; the chip's sign-off repeated from a checkout of 5048548 on the same build: SIGNOFF OPEN with the record check passed
