run,date,commit,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,area_um2,note
P1,2026-12-22,1fcf131,xpi_part,place,0.191,0.000,-0.604,,,322052,slow corner with ideal clocks; worst path u_row1 sign-error update into tap_co_s6; hold before the tree is SRAM B_DIN
S1,2026-12-22,1fcf131,xpi_part,synth,,,,,,247838,ABC delay target 4851 ps in place of 7407 ps: identical netlist (17060 cells) since ABC's own wire-load delay (13.9 ns) misses either target; change not kept
T1,2026-12-22,1fcf131,xpi_top,place,-0.739,-11.819,-0.573,,,,lane determinant tree (Booth select and eight carry-save levels) into det_sum_s1; area not kept
T2,2026-12-22,1fcf131 + working tree,xpi_top,place,-0.434,-7.525,-0.591,,,412411,determinant trees stop at three rows in stage 1; worst endpoint det_rows_s1
T3,2026-12-22,1fcf131 + working tree,xpi_top,place,-0.232,-0.339,-0.447,,,405215,Booth recoding of the determinant multipliers moved ahead of the stage 0 register; worst path from taps_s0 fanout into det_rows_s1
T4,2026-12-22,d6d3f73,xpi_top,place,0.559,0.000,-0.438,,,408870,trees stop at four rows; stage 1 and 2 both positive; 9 slew violations incl. scan_out[4] scan_out[18] scan_out[19]
part_route_1,2026-12-22,599c120,xpi_part,final,0.028,0.000,-0.085,0,0,354598,first route; hold misses at slow and fast on SRAM inputs; 57 slew and 1 fanout violation at slow
part_route_2,2026-12-22,599c120+,xpi_part,grt,,,,652,,,hold margin 0.15 after the tree: 1727 hold buffers overflow the south gap; stopped before detailed route
part_route_3,2026-12-22,e4d7693,xpi_part,final,0.009,0.000,-0.002,0,0,,hold repaired on the global route; sign-off failed port buffers and shift removal (-0.321 ns) and could not read the edge diodes' SPEF names; area not recorded
part_route_4,2026-12-22,1bc02e2,xpi_part,final,-0.713,-0.759,-0.022,0,0,358726,ports buffered with sg13g2_buf_1 and shift repair first; slews up to 2.45 ns on nets through the south gap; exp_taps[28] output misses setup
part_route_5,2026-12-22,1bc02e2+,xpi_part,grt,,,,469,,,port buffers sg13g2_buf_4 overflow the first global route in the south gap (Metal4 348); reverted to the default port buffer
part_route_6,2026-12-22,1bc02e2+,xpi_part,final,0.057,0.000,-0.016,0,0,358923,default port buffers with slew repair on the global route (21 nets); 28 slews remain at slow after extraction on nets into the south gap
part_route_7,2026-12-22,b4ecfa7,xpi_part,final,0.059,0.000,-0.013,0,0,,ECO on the extracted route: 8 drivers resized and 2 buffers inserted on 10 nets; 0 slew or load violations; sign-off failed routing and lvs on clk_smp open at its port; area not recorded
part_route_8,2026-12-22,6aa23d6,xpi_part,final,0.059,0.000,-0.013,0,0,359082,ECO with the clock trunk routed afresh; full sign-off passes with setup slack 0.260 ns and hold slack 0.013 ns over both modes
top_place_1,2026-12-22,eb694e2,xpi_top,place,0.338,0.000,-0.391,,,,first placement on the routed partition's views; 355 slew violations at slow; stream port buffers legalized into the band 700 um from their ports
top_place_2,2026-12-22,61336f4,xpi_top,place,0.338,0.000,-0.391,,,,stream port buffers sg13g2_buf_8; 19 slew violations at slow (exp_taps[77] from the partition model and marginal ones)
top_route_1,2026-12-22,61336f4,xpi_top,grt,,,,,,,stream nets through band buffers; global route still removing overflow after 28 extra rounds and stopped; tree setup -0.081
top_route_2,2026-12-22,61336f4+,xpi_top,grt,-4.352,-8.381,0.002,0,,,stream ports unbuffered; a hold cell and 13 wire buffers drew sym3_xp_i[1] into the band
top_route_3,2026-12-22,11fbeb1,xpi_top,grt,-0.395,-4.123,0.002,0,,,stream nets do-not-touch; worst det_rows_s1[119]; setup not repaired on the global route
top_route_3,2026-12-22,11fbeb1,xpi_top,final,-0.451,-4.143,0.032,0,0,,extracted; worst u_sweep.sweep into u_table0 A_DIN[1] through three hold cells at the flop; 70 slews at slow; flat clk_smp skew 1.587 ns at slow against 0.7
top_signoff_1,2026-12-22,11fbeb1,xpi_top,signoff,-0.373,,,,,,partial record of the full run: structure crossings electrical (168 unbuffered stream ports and 60 slews) and slack fail; lvs routing antenna power grid ir pass; drc unfinished when recorded
top_drc_1,2026-12-23,f4a113a,xpi_top,signoff,,,,,0,,drc alone on the GDS of top_route_3 with the kit's main and extra rules: 0 markers in 3502 s; extra rules left out of later top runs
C1,2026-12-23,b2e4605-,xpi_top,cts,,,,,,,own trunk and spine; tap after the node buffer; top registers 0.146 ns late on the partitions' window; top registers spread 2.851 to 3.495 ns
C2,2026-12-23,b2e4605-,xpi_top,cts,,,,,,,tap beside the root; top registers 0.111 ns early
C3,2026-12-23,b2e4605-,xpi_top,cts,0.259,0.000,0.030,,,,C2 with one sg13g2_buf_4 after the tap; 0.054 ns late; tree-stage figures on the Metal5 clock estimate
top_grt_4,2026-12-23,b2e4605-,xpi_top,grt,,,,0,,,port net and three risers up the partitions' unobstructed core margins on Metal4; stopped
top_grt_5,2026-12-23,b2e4605,xpi_top,grt,,,,0,,,40 um channels; risers on TopMetal1 but trunk rule dropped (GRT-0273); antenna repair's incremental route stopped on GRT-0232
top_grt_6,2026-12-23,988fda7,xpi_top,grt,0.028,0.000,0.050,0,,,rule held back from the global router on the port net and risers; trunk TopMetal1 and spine Metal5 in the guides
final_1,2026-12-23,a1f2acb,xpi_part,signoff,0.260,0.000,0.013,0,0,359082,make signoff from a clean checkout; SIGNOFF PASS with 29 checks; figures equal part_route_8
final_1,2026-12-23,a1f2acb,xpi_top,signoff,0.183,0.000,-0.009,0,0,459607,make signoff from a clean checkout; 26 checks pass; hold misses 9 ps at fast on one SRAM read enable; 168 stream ports unbuffered; 2 data and 24 clock pin slews; flat skew 0.988 ns
final_1r,2026-12-23,a1f2acb,xpi_top,signoff,0.183,0.000,-0.009,0,0,459607,same sign-off with --record for the top's first row in runs/signoff.csv
top_drc_2,2026-12-23,a1f2acb,xpi_top,signoff,,,,,0,,drc alone on the GDS of final_1 with the kit's main and extra rules: pass in 3850 s
P3,2026-12-23,a1f2acb+,xpi_part,cts,0.117,0.000,0.043,,,,gates cloned per 300 um; clk_smp sinks 1.665 to 2.010 ns at slow on the placement estimate (final_1 1.992 to 2.402)
part_W_1,2026-12-23,10d53f6-,xpi_part,grt,,,,1,,,gates cloned per 200 um; incremental route after repair stopped on GRT-0232 (one gcell in the centre gap); cloned per 300 um after
part_W_2,2026-12-23,10d53f6-,xpi_part,grt,-1.165,-10.870,0.044,0,,,stream inputs budgeted 0.15 ns early for hold; dlygate4sd3_1 and buf_1 at each north pin; budget taken out
part_W,2026-12-23,acb7b1f,xpi_part,signoff,0.139,0.000,0.070,0,0,367416,199 rows; clones per 300 um and leaves balanced into 0.25 ns; latency 1.831 to 2.063 ns at slow; routed utilization 54.1%; sign-off passes but rebuilt and record
top_strip_1,2026-12-23,10d53f6-,xpi_top,pdn,,,,,,,north strip rows for stream port buffers: PDN-0179 or PSM-0069 in eleven grid variants; strip left out
T7,2026-12-23,10d53f6-,xpi_top,grt,-0.323,,0.051,0,,,clones per 200 um and leaves balanced into 0.30 ns ahead of the trunk; on the final_1 partition views
top_B,2026-12-23,10d53f6,xpi_top,final,0.001,0.000,-0.045,0,0,,second balance after the trunk; grt -0.439 (digits_s0 into det_rows_s1); ECO setup repair; fast hold -0.045 on u_table0 A_REN as the ECO's hold repair ended on a direct stream net
top_B3,2026-12-23,495637f,xpi_top,final,0.001,0.000,0.054,0,0,,placement setup guard; ECO hold repair without the stream nets and a second ECO round; top registers 0.42 ns late on the window; 7 clock pins at 199 ps
top_W3,2026-12-23,aab48f8,xpi_top,grt,,,,1,,,Metal5 closed west of the margin's supply pair: clk_trunk_riser0 found no horizontal capacity at the die edge (GRT-0116); closure taken out
top_W4,2026-12-23,75d7ad3,xpi_top,signoff,-0.067,-0.067,0.072,0,0,490891,gate groups split down to two; registers centred again after the balance; flat skew 0.695 ns; clock slew 73 ps; one SRAM read misses setup; 168 stream ports unbuffered; riser0 on Metal5
part_W4,2026-12-23,75d7ad3,xpi_part,signoff,0.139,0.000,0.070,0,0,367416,SIGNOFF PASS with 31 checks and the committed hand-off views equal to the rebuilt ones
top_X1,2026-12-23,uncommitted,xpi_top,grt,,,,1187,,,stream bays in margins and channels with a TopMetal1 closure west of riser0; riser0 lost its column (overflow over u_part0) and the margins' 84 stream nets each overflowed between bay and strip; channels routed; closure taken out
top_X2,2026-12-23,uncommitted,xpi_top,grt,,,,584,,,Metal2 and Metal4 adjustments of 0.45 and 0.05 at the top: 12 gcells still over at the margins' bay tops
top_W5,2026-12-23,e4a4cbc,xpi_top,signoff,0.209,0.000,0.076,0,0,497740,stream port buffers in the bays; SRAM clock pins out of the leaf balance; Metal2 0.3 and Metal4 0.0 at the top; slack and electrical pass; grt setup -0.297 against -0.486 in W4
part_C1,2026-12-23,ea45a36,xpi_part,signoff,0.139,0.000,0.070,0,0,367416,clean-checkout make signoff beside the working checkout: SIGNOFF PASS with 31 checks and the lock compared; final.def and final.v identical to W4's
top_C1,2026-12-23,ea45a36,xpi_top,signoff,0.209,0.000,0.076,0,0,497740,"clean-checkout make signoff: SIGNOFF PASS with 32 checks (lock included) and every figure equal to W5's; own checks pass except the trunk check (3 of 67 runs off: riser0 and riser2 on Metal5, clk_trunk_west on Metal4)"
top_W6,2026-12-23,c3b0ca1,xpi_top,signoff,0.230,0.000,0.075,0,0,497860,"riser guides steered to a column with a TopMetal1 track for the rule and trunk uprights lifted to TopMetal1; from the global route on; SIGNOFF PASS with 32 checks; trunk check passes (62 runs over 15 um, 0 off); flat setup +0.016 ns and skew 0.681 ns at slow"
part_R1,2026-12-23,5d85d23,xpi_part,signoff,0.139,0.000,0.070,0,0,367416,release run: clean-checkout make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS with 31 checks under the release bars; final.def identical to W4's
top_R1,2026-12-23,5d85d23,xpi_top,signoff,0.230,0.000,0.075,0,0,497860,"release run: SIGNOFF PASS with 32 checks under the release bars; final.def identical to W6's; every own check passes (flat setup +0.016 ns and skew 0.681 ns at slow; trunks 62 runs, 0 off); make handoff 31 files"
part_R2,2026-12-23,ae74df9,xpi_part,signoff,0.139,0.000,0.070,0,0,367416,clean-checkout make signoff SIGNOFF_FLAGS=--release; GDS without timestamps and SPEF with a fixed date; SIGNOFF PASS with 31 checks; final.v equal to R1's; power 79.49 mW
top_R2,2026-12-23,ae74df9,xpi_top,signoff,0.230,0.000,0.075,0,0,497859,clean-checkout release run; SIGNOFF PASS with 32 checks; every own check passes (flat setup +0.016 ns and skew 0.681 ns at slow); power 334.31 mW; make handoff 30 files and manifest
R3,2026-12-23,ae74df9,both,handoff,,,,,,,second clean build of ae74df9 from an empty build folder beside R2 (make route gds views handoff of both levels and make handoff): all 30 files of the manifest equal to R2's byte for byte
part_D1,2026-12-23,ae74df9,xpi_part,drc,,,,,0,,make drc-extra on R2's final GDS (sha256 78f5da4b...c4437f): the kit's main and extra rules (862 rules) with 0 markers in 598 s
top_D2,2026-12-24,ae74df9,xpi_top,drc,,,,,0,,make drc-extra on R2's final GDS (sha256 826fa5ac...39f439): the kit's main and extra rules (862 rules) with 0 markers in 4184 s
part_W7,2026-12-24,fa142ae,xpi_part,signoff,0.246,0.000,0.064,0,0,351553,"power attempt 1: tree builder root sg13g2_buf_4 and balance sg13g2_buf_1; power 71.73 mW (79.49 at 1.0), clock group 9.99 mW (17.63); routed sinks 1.907 to 2.232 ns (0.33 wide); sign-off misses only record and rebuilt (views and figures changed)"
top_W7,2026-12-24,fa142ae,xpi_top,signoff,0.153,0.000,0.074,0,0,475770,"power attempt 1: top root sg13g2_buf_8, six balance rounds; design power 301.48 mW; own flat timing misses (func slow setup -0.014 ns, skew 0.743 ns), since the top's long branches routed 0.64 ns later than estimated; not kept"
part_W8,2026-12-24,03e1374,xpi_part,signoff,,,,,,,"power attempt 2: tree root sg13g2_buf_8, balance sg13g2_buf_1; power 74.14 mW, clock group 12.40 mW; slack and clocks pass; routed sinks 1.728 to 2.076 ns (0.35 wide); stopped before the top"
part_W9,2026-12-24,6a9375b,xpi_part,grt,0.136,0.000,0.041,,,,power attempt 3: partition tree root sg13g2_buf_4 with 1.0's balance; tree met the window (461 balance buffers; figures at the tree); global route stopped in repair_antennas (incremental maze route over 15 minutes without output) and the run was stopped
V1,2026-12-24,70fc0f3,both,cts,,,,,,,settings back at 1.0's values: partition synth.v place.odb and cts.odb and the top's cts.odb (from R2's placed top) byte for byte equal to R2's
part_W10,2026-12-24,18a1347,xpi_part,grt,,,,,,,repeat of W9's global route (builder root sg13g2_buf_4) in a scratch checkout: same 28 antenna violations 16 jumpers and 25 diodes then the incremental route after the diodes ran over 18 minutes without output (GlobalRouter::updateDirtyRoutes and FastRouteCore::mazeRouteMSMD) and was stopped; with repair_antennas -allow_congestion the stage ended with 0 antenna violations
part_W11,2026-12-24,ee62db4,xpi_part,signoff,0.130,0.000,0.063,0,0,354320,power attempt 4 in a scratch checkout: builder root sg13g2_buf_4 with 1.0's balance and antenna repair with -allow_congestion; power 73.078 mW (clock group 11.296 mW); routed sinks 1.905 to 2.183 ns; sign-off misses only record and rebuilt
top_W11,2026-12-24,ee62db4,xpi_top,signoff,0.162,0.000,0.067,0,0,493970,power attempt 4 top: design power 308.76 mW; stopped first in antenna repair (ODB-0373 on a dont_touch stream net) and in the ECO (FLW-0094 on scan_in[9]) and finished outside make after both fixes; sign-off misses record rebuilt and levels; own flat func slow setup -0.026 ns (lane digits_s0 to det_rows_s1) and skew 0.595 ns read afterwards with the partition's view netlist
C5,2026-12-24,ee62db4,xpi_part,grt,-0.948,,0.050,0,,,probe: partition builder root sg13g2_buf_8 with 1.0's balance taken to global route; setup -0.948 ns there against -0.428 (1.0) and -0.543 (W11); not taken further
C6,2026-12-24,ee62db4,xpi_part,cts,0.123,0.000,0.038,,,,probe: partition tree of sg13g2_buf_4 alone; clock cells' estimate 6.74 mW against 6.86 for W11's tree; 807 balance buffers; sinks 2.37 to 2.63 ns at the estimate; not taken further
C7,2026-12-24,ee62db4,xpi_top,eco,0.027,0.000,0.065,0,0,,probe: top builder root sg13g2_buf_8 on W11's partition routed and repaired; clock cells' estimate 9.3 mW against 12.0; routed clk_smp sinks of both levels spread over 0.715 ns (flow SPEF at slow) against 0.621 for W11's top read the same way; not kept
part_W12,2026-12-24,dc0e1c6,xpi_part,signoff,0.145,0.000,0.063,0,0,354399,attempt 4 in the working checkout with an empty build folder (make signoff SIGNOFF_FLAGS=--record): power 73.135 mW (clock group 11.303 mW in 1451 cells); routed sinks 1.905 to 2.184 ns; routed utilization 52.2%; sign-off misses only rebuilt (views of 1.0)
top_W12,2026-12-24,dc0e1c6,xpi_top,signoff,0.234,0.000,0.074,0,0,503490,attempt 4 top: design power 309.10 mW; sign-off misses clocks (four registers of clknet_4_13_0_clk_smp_regs at 171 ps against 150 ps at typical) besides rebuilt and levels; own flat func slow setup 0.000 ns and skew 0.890 ns (u_table3.u_sram/A_CLK 0.21 ns ahead of the partitions)
top_E1,2026-12-24,535def5,xpi_top,signoff,0.200,0.000,0.073,0,0,503510,ECO of commit 535def5 on W12's routed top at 8 threads in a scratch checkout (clock net driver to sg13g2_buf_16 and one buffer ahead of u_table3.u_sram/A_CLK) then sign-off and own checks with W12's partition: every check passes but rebuilt and levels; power 309.09 mW; own checks pass with flat func slow setup +0.006 ns and skew 0.693 ns (held figures +0.016 and 0.681 missed)
top_E1_D,2026-12-24,535def5,xpi_top,drc,,,,,0,,make drc-extra-top on run E1's final GDS in its scratch checkout (sha256 c5e13064...82ba3d): the kit's main and extra rules with 0 failed items in 3641 s; density not checked (no fill)
part_W13,2026-12-24,8eadb4b,xpi_part,signoff,0.145,0.000,0.063,0,0,354399,"make signoff SIGNOFF_FLAGS=--record in the working checkout with an empty build folder: final.v equal to W12's; power 73.135 mW; sign-off misses only rebuilt (views of 1.0); views written to views/ after the top"
top_W13,2026-12-24,910b5b5,xpi_top,signoff,0.252,0.000,0.073,0,0,503647,"attempt 4 with the ECO's setup margin of 0.04 ns and no SRAM clock lead (commit 8eadb4b): its two ECO rounds left u_table2.u_sram/A_DIN[46] at 0.599 ns against 0.5952; a third round (ECO_ROUND=3 as the rule of 910b5b5 runs it) cleared it, then the top's stages after the ECO and sign-off with --record: every check passes but rebuilt and levels; power 309.10 mW; worst data slew 0.5936 ns; own checks all pass, flat func slow setup +0.019 ns (a partition path), hold fast +0.042 ns, skew 0.616 ns"
top_F1,2026-12-24,535def5,xpi_top,flat,0.200,0.000,,,,,"probe: scripts/flat_timing.tcl func slow on run E1's netlists and sign-off SPEF with the cell Liberty swapped for sign-off's copy (revision 0.1.3): lane path taps_s0[56] to det_rows_s1[113] +0.200 ns (the top sign-off's figure) against +0.006 with the flow's long-life copies (revision 0.1.4); partition path +0.231 ns; skew 0.680 ns; the flat gap is the Liberty revision"
top_F2,2026-12-24,63eae91,xpi_top,flat,0.231,0.000,0.169,,,,"probe: the same swap on run R4's final netlists and sign-off SPEF, func slow: setup +0.231 ns (u_part0/u_tap_read.taps_s2[70] to u_row1.sum_im_s3[4]), hold +0.169 ns, skew 0.606 ns, against +0.019, +0.100 and 0.616 ns in R4's own flat check with the flow's library"
part_R4,2026-12-24,63eae91,xpi_part,signoff,0.145,0.000,0.063,0,0,354399,"release run of 1.1: make signoff SIGNOFF_FLAGS=--release on a clean clone beside the working checkout with an empty build folder (114 minutes in all): SIGNOFF PASS 31 checks; figures and views equal to W13's (record and rebuilt pass); power 73.135 mW; IR 0.30%; routed utilization 52.2%"
top_R4,2026-12-24,63eae91,xpi_top,signoff,0.252,0.000,0.073,0,0,503647,"release run of 1.1: SIGNOFF PASS 32 checks; ECO three rounds from the Makefile; design power 309.10 mW; worst data slew 0.5936 ns; clock pin slew 125.3 ps; own checks all pass (flat func slow setup +0.019 ns, hold fast +0.042 ns, skew 0.616 ns); make handoff 30 files"
part_D3,2026-12-24,63eae91,xpi_part,drc,,,,,0,,"make drc-extra-part in run R4 on its final GDS (sha256 1a835fff...5820cc): the kit's main and extra rules, 862 rules, 0 failed items in 576 s; density not checked (no fill)"
top_D4,2026-12-24,63eae91,xpi_top,drc,,,,,0,,"make drc-extra-top in run R4 on its final GDS (sha256 de184418...f834ac): the kit's main and extra rules, 862 rules, 0 failed items in 4011 s; density not checked (no fill)"
ci_63eae91,2026-12-24,63eae91,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed"
part_L1,2026-12-24,caa8e70,xpi_part,signoff,0.019,0.000,0.052,,,354399,"signoff run --only timing,power,ir on R4's partition with the flow's long-life Liberty at every corner and for the SRAMs (cell revision 0.1.4, was 0.1.3): 10 checks pass; power 73.93 mW; worst slew u_tap12.u_sram/B_ADDR[2] 0.5835 ns"
top_L1,2026-12-24,caa8e70,xpi_top,signoff,0.041,0.000,0.042,,,503647,"as part_L1 on R4's top: 10 checks pass; 309.27 mW with each partition at R4's 73.14 mW, so 312.44 mW with L1's partitions; worst data slew place12270/A 0.5948 ns; clock pin slew 126.5 ps"
part_X1,2026-12-24,7cc90f3,xpi_part,grt,,,,110,,,"a standard spare group in each SRAM channel ahead of detailed placement: global route 110 overflows, 60 at the south channel and its mouth; groups taken out, channel rows left out of the pitch"
part_X2,2026-12-24,7cc90f3,xpi_part,spare,,,,0,0,,"spares in the routed fill of R4's repaired partition: 0 routing violations, but the router dropped the clk_smp trunk's segment into the port (port capacitance 0.017 against 0.058 pF in the timing model); the stage now reroutes the trunk nets"
part_X3,2026-12-24,9b7cd6f,xpi_part,signoff,0.018,0.000,0.054,0,0,364350,"spare stage with the trunk reroute: sign-off fails grid and ir only (1,452 spare supply pins on no net, global_connect passes over dont_touch cells) and frozen on an except that matched nothing (FILLER_*)"
part_X4,2026-12-24,eae3822,xpi_part,signoff,0.018,0.000,0.054,0,0,364350,"SIGNOFF PASS 31 checks with frozen; 588 spares and 138 ties in 30 groups (9,950 um2); power 73.94 mW; routed utilization 53.6%; spare check and its self-test pass"
top_X4,2026-12-24,eae3822,xpi_top,signoff,0.040,0.000,0.041,0,0,525066,"SIGNOFF PASS 32 checks with frozen; 1,217 spares and 316 ties in 72 groups (21,419 um2); design power 312.51 mW; worst data slew 0.5949 ns; own checks all pass (flat func slow setup +0.018 ns, skew 0.618 ns)"
ci_eae3822,2026-12-24,eae3822,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed"
part_R5,2026-12-24,c43c42e,xpi_part,signoff,0.018,0.000,0.054,0,0,364350,"release run of 1.2 on the flow's long-life Liberty: SIGNOFF PASS 32 checks with frozen; repaired database equal to R4's final one (DEF and SPEF), final equal to X4's; spare check and self-test pass; power 73.94 mW"
top_R5,2026-12-24,c43c42e,xpi_top,signoff,0.040,0.000,0.041,0,0,525066,"release run of 1.2: SIGNOFF PASS 33 checks with frozen; repaired equal to R4's final, final equal to X4's; design power 312.51 mW; worst data slew 0.5949 ns; own checks all pass (flat func slow setup +0.018 ns, hold fast +0.041 ns, skew 0.618 ns); make handoff 32 files"
part_D5,2026-12-24,c43c42e,xpi_part,drc,,,,,0,,"make drc-extra-part in run R5 on its final GDS (sha256 df1490f5...9cde1ae): the kit's main and extra rules, 862 rules, 0 failed items in 794 s; density not checked (no fill)"
ci_c43c42e,2026-12-24,c43c42e,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed"
top_D6,2026-12-24,c43c42e,xpi_top,drc,,,,,0,,"make drc-extra-top in run R5 on its final GDS (sha256 42e26525...2a2c6e): the kit's main and extra rules, 862 rules, 0 failed items in 4721 s; density not checked (no fill)"
ci_ba6f1c1,2026-12-24,ba6f1c1,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed"
top_M1,2026-12-24,0a90de9,xpi_top,metal_eco,0.044,0.000,-0.034,,0,,"first patch table on release 1.2's base, trunks left alone: 16 slew violations (NOR2 at the pins, read select 1.26 ns), hold -0.034 ns at the intake of partition 2 (its clock pin 0.156 ns early, trunks cut by the router); one antenna violation fixed by a spare diode"
top_M2,2026-12-24,0a90de9,xpi_top,metal_eco,,,,,0,,"review's buffers, inverter and diodes in the table, trunks rerouted: 2 antenna violations (net13171 at place13170/A, hold_run_1_0 at the pin group's NOR2)"
top_M3,2026-12-24,0a90de9,xpi_top,metal_eco,,,,,0,,"a spare diode on each: 1 antenna violation left (hold_run_1_0, Metal4 cumulative 213.8 against 200 at the NOR2)"
top_M4,2026-12-24,0a90de9,xpi_top,metal_eco,0.042,0.000,0.111,,0,,"pin group 1's buf_8 ahead of the NOR2: no antenna or routing violation; 2 slew violations at the table SRAMs' A_DIN[38] (0.64 ns, 38 fF coupled from hold_data_12)"
top_M5,2026-12-24,d272e50,xpi_top,metal_eco,0.042,0.000,0.110,,0,,"buf_8 and two diodes for u_table0's A_DIN[38]: clean, 76 spares used, every cell as in the base; equiv and rtl pass against the new RTL; frozen fails only on 72 except names that match no change"
top_X5,2026-12-24,2aa7e30,xpi_top,signoff,0.042,0.000,0.042,0,0,525066,"working run of release 1.3 (frozen except of the four hold flops): SIGNOFF PASS 32 checks with frozen keeping base layers and TopMetal1/TopVia1/TopMetal2/TopVia2; design power 312.54 mW; worst data slew 0.5959 ns; own checks all pass (flat func slow setup +0.018 ns, skew 0.613 ns, scan flush 11,541 flops); mask list Metal1-5 and Via1-4"
part_R6,2026-12-25,b1e4b32,xpi_part,signoff,0.018,0.000,0.054,0,0,364350,"release run of 1.3: SIGNOFF PASS 32 checks with frozen; final GDS, netlist and SPEF equal to R5's, views equal to those at c43c42e; spare check and self-test pass; power 73.94 mW"
top_R6,2026-12-25,b1e4b32,xpi_top,signoff,0.042,0.000,0.042,0,0,525066,"release run of 1.3: base equal to 1.2's final top database and GDS; metal_eco 76 spares, 118 nets rerouted, every cell as in the base; SIGNOFF PASS 33 checks, frozen keeping base layers and TopMetal1/TopVia1/TopMetal2/TopVia2 against the base, equiv 2733 and rtl 2761 registers against the new RTL; design power 312.54 mW; worst data slew 0.5959 ns; own checks all pass (flat func slow setup +0.018 ns, skew 0.613 ns, scan flush 11,541 flops); mask list Metal1-5 and Via1-4; make handoff 35 files; 151 minutes with the extra DRC"
part_D7,2026-12-25,b1e4b32,xpi_part,drc,,,,,0,,"make drc-extra-part in run R6 on its final GDS (sha256 df1490f5...9cde1ae, as R5's): the kit's main and extra rules, 862 rules, 0 failed items in 719 s; density not checked (no fill)"
top_D8,2026-12-25,b1e4b32,xpi_top,drc,,,,,0,,"make drc-extra-top in run R6 on its final GDS (sha256 fb425259...e5e7cc7): the kit's main and extra rules, 862 rules, 0 failed items in 4221 s; density not checked (no fill)"
ci_b1e4b32,2026-12-25,b1e4b32,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed"
ci_3a9552c,2026-12-25,3a9552c,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed (1.3 records, patch picture view)"
part_Y1,2026-12-25,a4b0a11-,xpi_part,grt,,,,83,,,"rounded tap update, 1.3's flow: global route overflowed in the south channel (83, 76 on Metal4), three export nets sent over the SRAMs; stopped"
part_Y2,2026-12-25,a4b0a11-,xpi_part,grt,,,,486,,,"Metal2 region adjustment of 0.35 over the south channel: the region adjustment lowers capacity further; stopped"
part_Y3,2026-12-25,a4b0a11-,xpi_part,eco,-0.996,,0.030,0,0,,"Metal2 adjustment 0.5 everywhere: no overflow but detours, export register outputs of 0.35 pF with slews up to 2.96 ns after the first ECO round; stopped"
part_Y4,2026-12-25,b3ee6f1,xpi_part,signoff,,,,0,0,,"soft placement blockage over the south channel: no overflow, 11% less global demand; ECO stage setup +0.026 ns, hold +0.023 ns; sign-off failed electrical on 3 pins of one export register's net (0.6094 ns against 0.6)"
part_Y5,2026-12-25,6a8907e,xpi_part,signoff,0.029,0.000,0.036,0,0,368565,"ECO stage repairs pins within 4% of the slew limit (6 pins on 2 nets): SIGNOFF PASS 31 checks; IR 0.26%; power 73.59 mW; placed setup -0.459 ns (target -0.37); own checks pass (current density 18.7%, routed utilization 54.2%)"
top_Y5,2026-12-25,6a8907e,xpi_top,signoff,0.030,0.000,0.030,0,0,509420,"top from its RTL on Y5's partition: SIGNOFF PASS 32 checks; IR 2.01% VDD and 1.25% VSS with the straps fed at their ends; design power 310.79 mW; worst data slew 0.5917 ns; flat setup +0.029 ns, hold +0.030 ns fast, skew 0.697 ns; own checks miss current density (76.3% on Metal1) and one trunk run (15.12 um on Metal4)"
part_R7,2026-12-25,bd20891,xpi_part,signoff,0.029,0.000,0.036,0,0,368565,"release run of version 1.4 (clean clone, make signoff SIGNOFF_FLAGS=--release): partition byte for byte as Y5 (final DEF, GDS, netlist); SIGNOFF PASS 32 checks under the release bars; own checks pass"
top_R7,2026-12-25,bd20891,xpi_top,signoff,0.044,0.000,0.041,0,0,511670,"release run (162 minutes, 2 steps failed: the top's sign-off and the own checks): the top's timing-driven global placement departed from Y5's at iteration 363 with equal inputs at 12 threads; sign-off failed rebuilt (Y5's views) and electrical; own checks miss current density (73.0% on Metal1) and the trunk rule (clk_trunk_west 333 um on Metal3), the rest pass (flat setup +0.029 ns, hold +0.053/+0.036 ns, skew 0.692 ns)"
top_R7b,2026-12-25,a265bfa,xpi_top,signoff,0.044,0.000,0.041,0,0,511670,"top sign-off under the release bars again on R7's build with R7's views: SIGNOFF FAIL on electrical alone (u_table0.u_sram/A_DOUT[7] 64.4 fF against 64 fF at slow), rebuilt and record pass, 32 checks pass; IR 1.89% VDD, 1.25% VSS; design power 310.57 mW"
ci_6a8907e,2026-12-25,6a8907e,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed"
ci_80fbc58,2026-12-25,80fbc58,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed"
part_D9,2026-12-25,bd20891,xpi_part,drc,,,,,0,,"make drc-extra-part in run R7 on its final GDS (sha256 76306d8e...0bdc84e0, as Y5's): the kit's main and extra rules, 862 rules, 0 failed items in 791 s; density not checked (no fill)"
ci_28e6955,2026-12-25,28e6955,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed"
top_D10,2026-12-25,bd20891,xpi_top,drc,,,,,0,,"make drc-extra-top in run R7 on its final GDS (sha256 36843867...f89a4b13): the kit's main and extra rules, 862 rules, 0 failed items in 5770 s; density not checked (no fill)"
top_P8a,2026-12-25,2fa5fc1,xpi_top,place,,,,,,,"repeat test: top place stage alone on Y5's grid database at 1, 4 and 8 threads, two runs each: all six place.odb equal (md5 05aeaab4...); Y5's own at 12 threads differs (4872c33e...), and R7's at 12 threads had departed from Y5's; the top moves to 8 threads"
top_C8a,2026-12-25,6bfa06e,xpi_top,cts,0.066,0.000,0.041,,,,"tree stage test at 6 threads on top_P8a's placement with the tap three rows below the spine and the tree cells kept off the spine's row: 19, 2 and 0 tree cells moved off the row in the three legalizations, none left; slack as before the change"
top_E8a,2026-12-25,6bfa06e,xpi_top,eco,0.031,,0.030,,0,,"ECO stage test on Y5's routed top with the SRAM load limit 4% under 64 fF (61.4 fF): same 105 pins over on 37 nets before repair as Y5's stage, 0 pins over after one round, 0 routing violations, slack as Y5's"
ci_6bfa06e,2026-12-25,6bfa06e,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed in 24 minutes, beside the release run R8"
part_R8,2026-12-25,6bfa06e,xpi_part,signoff,0.029,0.000,0.036,0,0,368565,"release run of version 1.4 (clean clone, make signoff SIGNOFF_FLAGS=--release, 8 threads): partition byte for byte as Y5 and R7 (final DEF, GDS, netlist); SIGNOFF PASS 31 checks under the release bars (lock not applicable in the clone); own checks pass"
top_R8,2026-12-25,6bfa06e,xpi_top,signoff,0.049,0.000,0.041,0,0,511788,"release run at 8 threads (133 minutes, 1 step failed: the top's sign-off): grid, placement and tree databases byte for byte as top_P8a's and top_C8a's; sign-off failed only rebuilt (R7's views) and electrical on its pending row (nothing failed under it: worst SRAM load 61.48 fF); own checks pass: current density 40.9% (TopMetal1), Metal1 25.4%, trunks 28 runs on rule, flat setup +0.029 ns, hold +0.010/+0.027 ns, skew 0.696 ns; top placed setup +0.259 ns"
top_R8b,2026-12-25,1cae135,xpi_top,signoff,0.049,0.000,0.041,0,0,511788,"top sign-off on R8's build with R8's views and an empty pending list, with --record: SIGNOFF PASS 31 checks; record written (commit 5b29b31)"
top_R8c,2026-12-25,5b29b31,xpi_top,signoff,0.049,0.000,0.041,0,0,511788,"top sign-off under the release bars on R8's build at the release commit: SIGNOFF PASS, 32 checks; IR 1.30% VDD, 1.25% VSS; design power 310.62 mW; worst data slew 0.5755 ns; clock pin slew 61.0 ps"
part_D11,2026-12-25,6bfa06e,xpi_part,drc,,,,,0,,"make drc-extra-part in run R8 on its final GDS (sha256 76306d8e...0bdc84e0, as Y5's and R7's): the kit's main and extra rules, 862 rules, 0 failed items in 690 s; density not checked (no fill)"
top_D12,2026-12-25,6bfa06e,xpi_top,drc,,,,,0,,"make drc-extra-top in run R8 on its final GDS (sha256 f219e469...d58810e7): the kit's main and extra rules, 862 rules, 0 failed items in 4406 s; density not checked (no fill)"
ci_d729349,2026-12-25,d729349,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed in 22 minutes (release 1.4 with its records)"
top_T1,2026-12-25,36351b9,xpi_top,route,0.027,0.000,0.026,0,0,525764,"top laid out again from synthesis for the stale mark (RTL c833289) at 8 threads on the partition views of 1.4: placed setup +0.195 ns, global route overflow 0, ECO stage 179 pins on 71 nets in two rounds; slacks from its sign-off T1b"
top_T1b,2026-12-25,36351b9,xpi_top,signoff,0.027,0.000,0.026,0,0,525764,"top sign-off on T1's build with T1's views and --record: SIGNOFF PASS 32 checks; record written (commit ad21833); 311.93 mW, IR 1.32%, clock pin slew 76.6 ps"
part_R9,2026-12-26,ad21833,xpi_part,signoff,0.029,0.000,0.036,0,0,368565,"make signoff SIGNOFF_FLAGS=--release in the working checkout on T1's build: partition of 1.4 byte for byte, SIGNOFF PASS 32 checks under the release bars"
top_R9,2026-12-26,ad21833,xpi_top,signoff,0.027,0.000,0.026,0,0,525764,"same run, top: SIGNOFF PASS 33 checks under the release bars; own checks failed flat skew at slow (0.713 ns against 0.7, latest sink g_lane[0].u_lane.select_s8[0]) and the trunk rule (2 of 49 runs: clk_trunk_pair_east 33.60 um and clk_smp 17.22 um upright on Metal4); 82 minutes"
part_D13,2026-12-26,ad21833,xpi_part,drc,,,,,0,,"make drc-extra-part in run R9 on the partition's final GDS (sha256 76306d8e...0bdc84e0, as R8's): 862 rules, 0 failed items"
top_D14,2026-12-26,ad21833,xpi_top,drc,,,,,0,,"make drc-extra-top in run R9 on T1's final GDS (sha256 a071c723...ac6368ba): 862 rules, 0 failed items in about 71 minutes; density not checked (no fill)"
top_E9a,2026-12-26,ad21833,xpi_top,eco,,,,,0,,"ECO stage test on T1's route with each upright trunk guide over 15 um moved to a TopMetal1 column with a track for the rule: the trunk check read the same two runs (the router kept Metal4 in the old column; clk_smp, held from its rule, not rerouted); not kept"
top_E9b,2026-12-26,ad21833,xpi_top,eco,,,,,0,,"ECO stage test on T1's route with the spine nets guided on Metal5 along their pins' row and the port's net down its column: 14 of 83 trunk runs off the rule (Metal3 up to 78.72 um where Metal5 was full); not kept"
top_T2b,2026-12-26,cfdaf41,xpi_top,signoff,0.018,0.000,0.026,0,0,525780,"top sign-off on run T2 (T1's route through the ECO stage of cfdaf41, which removed delaybuf_67_clk_smp ahead of select_s8[0]'s clock gate copy): SIGNOFF PASS 33 checks, 311.91 mW; partition rebuilt byte for byte; superseded by T3"
top_E9c,2026-12-26,cfdaf41,xpi_top,eco,,,,,0,,"ECO stage test on T1's route at 6 threads with the port's net rerouted and guided down its column on TopMetal1: clk_smp on the rule (TopMetal1 808.52 um, Metal4 4.32 um); clk_trunk_pair_east's 33.60 um Metal4 run left; kept (15c7988)"
top_E9d,2026-12-26,cfdaf41,xpi_top,eco,,,,,0,,"same with the trunk buffers whose output column has no TopMetal1 track for the rule moved to one (5 buffers, 4.3 to 7.7 um) and the cells in their way moved aside: 1 run off, now clk_trunk_pair_east 30.72 um on Metal3 beside clk_trunk_riser_buffer2; not kept"
top_T3,2026-12-26,15c7988,xpi_top,eco,0.016,0.000,0.026,0,0,525780,"T1's route through the ECO stage of 15c7988 in three rounds at 8 threads (delaybuf_67_clk_smp removed, clk_smp rerouted down its column on TopMetal1): flow's last round +0.030 ns setup and hold; partition byte for byte as R8; slacks from T3b"
top_T3b,2026-12-26,35b9b1a,xpi_top,signoff,0.016,0.000,0.026,0,0,525780,"top sign-off on T3's build with T3's views and --record: SIGNOFF PASS 32 checks; record written (commit f5e8bb7); 311.91 mW"
part_R10,2026-12-26,f5e8bb7,xpi_part,signoff,0.029,0.000,0.036,0,0,368565,"release 1.5: make signoff SIGNOFF_FLAGS=--release in the working checkout on the build of T1 and T3 (every stage's inputs unchanged): SIGNOFF PASS 32 checks under the release bars"
top_R10,2026-12-26,f5e8bb7,xpi_top,signoff,0.016,0.000,0.026,0,0,525780,"same run, top: SIGNOFF PASS 33 checks (record compared); own checks pass but the trunk rule (1 of 48 runs: clk_trunk_pair_east 33.60 um upright on Metal4); flat skew 0.670 ns, flat hold +0.059 slow and +0.036 fast; current density 41.0%; 311.91 mW"
part_D15,2026-12-26,f5e8bb7,xpi_part,drc,,,,,0,,"make drc-extra-part in run R10 on the partition's final GDS (sha256 76306d8e...0bdc84e0, as R8's): 862 rules, 0 failed items"
ci_f5e8bb7,2026-12-26,f5e8bb7,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed in 26 minutes (release 1.5), beside run R10's extra DRC"
top_D16,2026-12-26,f5e8bb7,xpi_top,drc,,,,,0,,"make drc-extra-top in run R10 on T3's final GDS (sha256 3378d398...ac176ce5): 862 rules, 0 failed items in about 73 minutes; density not checked (no fill); R10 took 81 minutes with one failed step, the own checks (trunk rule)"
top_U1,2026-12-26,9f97b7c,xpi_top,drt,,,,0,0,,"scratch copy at 6 threads: T1's tree through the global route stage of 9f97b7c (clk_trunk_pair_east's TopMetal1 guide moved from x 3895.2 to 3902.4 um, a column with a track for the rule) and detailed routing: trunk check 2 of 49 off (clk_trunk_pair_east 33.60 um on Metal4 in the old column beside its driver under the stripe pair; clk_smp 17.22 um)"
part_U2,2026-12-26,9f97b7c,xpi_part,final,0.029,0.000,0.036,0,0,368565,"make from an empty build folder at 8 threads: final DEF, GDS (76306d8e...0bdc84e0) and netlist byte for byte as R8's, in 17 minutes"
top_U2,2026-12-26,9f97b7c,xpi_top,drt,,,,0,0,,"same make: top synthesis and tree equal to T1's byte for byte, route equal to U1's byte for byte; stopped in the ECO stage"
top_U3,2026-12-26,38d29c3,xpi_top,drt,,,,0,0,,"make, top from the tree stage with every trunk cell moved clear of the TopMetal1 stripe pairs (2.4 to 15.8 um; placed slack unchanged): trunk check 2 of 43 off (clk_trunk_east 72.00 and 56.64 um on Metal3 along the spine's row, x 3441.6 to 3571.2 um); stopped in the ECO stage"
top_U4a,2026-12-26,,xpi_top,drt,,,,,,,"trial in a scratch copy on U3's global route: trunk nets routed alone in detail, other nets special: 1 of 36 off (clk_trunk_east 108.00 um on Metal3 where its guide lay on Metal3)"
top_U4b,2026-12-26,,xpi_top,drt,,,,,,,"trial: U4a with level trunk guides over 15 um put on Metal5 (code not kept): 1 of 38 off (clk_trunk_east 19.32 um upright on Metal4 beside a TopMetal1 guide)"
top_U4c,2026-12-26,,xpi_top,drt,,,,0,0,,"trial: trunk routed alone globally and in detail (17 runs, all on the rule), then the full detailed route from its wires: 6 of 36 off, on Metal3, where the router ripped the trunk up"
top_U4d,2026-12-26,,xpi_top,drt,,,,,,,"trial: U4c with the trunk nets held as special nets with a copy of their wires during the full route (code not kept): 0 violations, then the router crashed (signal 11 in updateDbAccessPoints)"
top_U4e,2026-12-26,,xpi_top,drt,,,,0,0,,"trial at 6 threads on U3's tree: 0.6 of the spine row's Metal5 capacity held back in global routing (code not kept): 1 of 34 off (clk_trunk_spine 49.92 um on Metal3 in the row above the spine's)"
top_U4f,2026-12-26,,xpi_top,drt,,,,0,0,,"trial: U4c with the other nets routed globally again around a special copy of the trunk's wires: 4 of 22 off, on Metal3 beside repeaters and riser buffers"
top_U4g,2026-12-26,7699a8b,xpi_top,drt,,,,0,0,,"trial at 6 threads: U4f with the trunk's wires marked fixed: 17 runs, all on the rule; 0 routing and 0 antenna violations"
top_U5,2026-12-26,7699a8b,xpi_top,final,0.033,0.000,0.048,0,0,527285,"make at 8 threads, top from the global route stage (partition stages rerun, byte for byte as R8's): trunk routed alone and fixed; ECO two rounds (delaybuf_67_clk_smp removed); spare stage rerouted no trunk net; slacks from U5b"
part_U5b,2026-12-26,de414a9,xpi_part,signoff,0.029,0.000,0.036,0,0,368565,"partition sign-off on U5's build without the release bars: SIGNOFF PASS 32 checks, record compared"
top_U5b,2026-12-26,de414a9,xpi_top,signoff,0.033,0.000,0.048,0,0,527285,"top sign-off on U5's build with --record, without the release bars: SIGNOFF PASS 32 checks; 311.93 mW; IR 1.39% VDD, 1.26% VSS; SRAM load 62.35 fF; slew 0.5743 ns; clock pin slew 78.1 ps (a first run beside the partition's stopped on five checks that read the partition's report before it existed)"
top_U5c,2026-12-26,de414a9,all,own,0.029,,0.036,,,,"make own-checks on U5's final netlists with U5b's parasitics: all pass; flat func slow +0.029/+0.048, fast hold +0.036, skew 0.652 ns (slow); trunks pass at both levels (top 17 runs, partition 5); current density 18.7% and 41.0%; scan 20 chains 11563 flops; spares pass"
ci_de414a9,2026-12-26,de414a9,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed in 23 minutes (version 1.6 with the top's record; later commits change records and pictures, and move the ECO stage's unused port-net code out of the build, after which the ECO stage rewrote both levels' repaired databases byte for byte)"
top_D17,2026-12-26,7699a8b,xpi_top,drc,,,,,0,,"make drc-extra-top on U5's final GDS (sha256 c855a7e8...0dcbddc8): the kit's main and extra rules, 862 rules, 0 failed items in about 80 minutes; density not checked (no fill)"
part_R11,2026-12-26,4b5f843,xpi_part,signoff,0.029,0.000,0.036,0,0,368565,"release 1.6: make signoff SIGNOFF_FLAGS=--release on a clean clone of 4b5f843 with an empty build folder, 8 threads, 134 minutes, 0 failed steps; partition built in 13 minutes, byte for byte as R8's (final DEF, GDS, netlist); SIGNOFF PASS 31 checks under the release bars, record compared, lock not applicable in the clone (signoff run --only lock in the working checkout at 4b5f843 passes)"
top_R11,2026-12-26,4b5f843,xpi_top,signoff,0.033,0.000,0.048,0,0,527285,"same run, top built in 47 minutes, byte for byte as U5's (grt, repaired and final databases, DEF, GDS, netlist, SPEF); SIGNOFF PASS 32 checks under the release bars, record compared; 311.93 mW; IR 1.39% VDD, 1.26% VSS; SRAM load 62.4 fF; slew 0.5743 ns; clock pin slew 78.1 ps"
own_R11,2026-12-26,4b5f843,all,own,0.029,,0.036,,,,"same run, own checks all pass: flat func slow +0.029/+0.048, fast hold +0.036, skew 0.652 ns (slow); trunks pass (top 11 nets 17 runs, partition 5, all on the rule); current density 18.7% and 41.0%; scan 20 chains 11,563 flops; spares pass; Liberty lists, spare and scan self-tests, hand-off (34 files, abstract 296 pins) and four-state netlist simulation pass"
part_D18,2026-12-26,4b5f843,xpi_part,drc,,,,,0,,"make drc-extra-part in run R11 on the partition's final GDS (sha256 76306d8e...0bdc84e0, as R8's): 862 rules, 0 failed items in 11 minutes; density not checked (no fill)"
top_D19,2026-12-26,4b5f843,xpi_top,drc,,,,,0,,"make drc-extra-top in run R11 on the top's final GDS (sha256 c855a7e8...0dcbddc8, as U5's): 862 rules, 0 failed items in 69 minutes; density not checked (no fill)"
ci_0de312d,2026-12-26,0de312d,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed in 24 minutes (release 1.6 with the records of R11)"
part_A0,2026-12-26,6f06bc3,xpi_part,antenna,,,,,,,"release 1.6's partition from an empty build folder (GDS sha256 76306d8e..., as R11's) and make check-antenna's strict deck on it, 4 threads, 5.4 minutes: 13 gates over 200, 6 over 220 (u_tap11 and u_tap12 SRAM inputs at 252, 230 and 222, two gate polygons each)"
part_A1,2026-12-26,5ca44fe,xpi_part,signoff,0.103,0.000,0.041,0,0,371960,"diodes held beside input ports and SRAM inputs at placement; make from an empty build folder at 8 threads in a second checkout; strict antenna check passes (hold10185 input 203 on Metal3 stands); sign-off passes but rebuilt (views not yet renewed)"
top_A1,2026-12-26,5ca44fe,xpi_top,signoff,0.026,0.000,0.028,0,6,538430,"same run, without the spare stage's trunk check; clk_host root buffer by the pin (loads up to 564.4 um away); strict antenna check passes; sign-off: routing 4 Metal5 spacing markers and a Metal2 short against fixed trunk wires, which the router had not reported"
top_A2,2026-12-26,5ca44fe,xpi_top,signoff,0.026,0.000,0.028,0,4,538430,"A1 from the spare stage with the trunk check at its end (hold19682 moved, 2 nets routed again, 0 left by the stage's own check); strict antenna check passes; SIGNOFF FAIL 28 passed: routing 4 Metal5 spacing markers (exp_slot[6], net14018 against clk_trunk_pair_west) and drc M5.b 2 at the same places, frozen on hold19682 (named since; --only frozen passes); 314.15 mW; recorded with --record"
part_A2,2026-12-26,5ca44fe,xpi_part,signoff,0.103,0.000,0.041,0,0,371960,"same run, partition final equal to A1's; SIGNOFF PASS 31 checks, record compared, lock not applicable in the second checkout"
top_A3,2026-12-26,a55650d,xpi_top,spare,,,,,,,"A2 from the spare stage with the trunk check first: 13 markers, hold19682 moved, 5 nets routed again, 0 left; the stage's own detailed route then stopped with DRT-0218 on clk_trunk_riser3's guide; not kept"
ci_5ca44fe,2026-12-26,5ca44fe,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed in 32 minutes, beside runs A2's builds"
top_B3,2026-12-23,495637f,xpi_top,final,0.001,0.000,0.054,0,0,,placement setup guard; ECO hold repair without the stream nets and a second ECO round; top registers 0.42 ns late on the window; 7 clock pins at 199 ps
top_B1,2026-12-27,9407297,xpi_top,clash,,,,,,,"flow/clash.tcl on A2's repaired top, second checkout, 8 threads, before the access points were cleared: round 1 found 13 violations against the trunk's copies, moved hold19682 and routed 5 nets again (0 routing violations, 328 s); round 2 stopped reading the design with DRT-1011 on a trunk pin"
top_B2,2026-12-27,9407297,xpi_top,eco,-0.001,,-0.040,,,,"flow/eco.tcl with the clock centring on A2's routed top, before the overshoot rule: top registers -0.388 ns from the partitions' window, 5 delay cells to -0.040 ns; skew estimate on the repaired route 0.577 ns (A2's 0.874 on the same estimate); slacks are the first ECO round's own, which a second round repairs"
top_B3,2026-12-27,9407297,xpi_top,clash,,,,,,,"B1 again with the trunk pins' access points cleared: repaired round 2 found 0; spare stage without DRT-0218; final round 1 moved a spare cell under clk_trunk_pair_east's jog and routed its tie net, then its extraction crashed (signal 6); extraction alone in a new session (b6c4624) finished; final round 2 found 0; signoff --only routing,frozen pass"
top_B4,2026-12-27,9407297,xpi_top,eco,-0.002,,-0.040,,,,"B2 with the overshoot rule: two sg13g2_dlygate4sd1_1 pairs ahead of the pair buffers, -0.388 to +0.014 ns; slacks are the first ECO round's own, which a second round repairs"
ci_b6c4624,2026-12-27,b6c4624,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed in 32 minutes, beside run R12"
part_R12,2026-12-27,b6c4624,xpi_part,signoff,0.098,0.000,0.045,0,0,371996,"release 1.8's working run: make signoff SIGNOFF_FLAGS=--release on a clean clone of b6c4624 with an empty build folder, 8 threads, 218 minutes beside CI and trials; SIGNOFF FAIL on the rebuilt check alone (1.7's views), 30 passed, record compared; strict antenna pass (4 gate polygons from 200 to 220 stand); extra DRC 0 failed items"
top_R12,2026-12-27,b6c4624,xpi_top,signoff,0.036,0.000,0.040,0,0,537489,"same run; trunk check: repaired 10 violations in round 1 (1 cell moved, 4 nets), 0 in round 2; final 5 in round 1 (spare cell under clk_trunk_pair_east's jog, exp_taps[225]), 0 in round 2; ECO centring -0.321 to -0.039 ns with 5 delay cells; SIGNOFF FAIL on rebuilt, levels and 1.7's pending rows of routing and drc (nothing under them), 28 passed, record compared; 314.22 mW; strict antenna FAIL: hold19687 input on exp_slot[10] at 255 on Metal2; extra DRC 862 rules with no marker (failed only on the pending row)"
own_R12,2026-12-27,b6c4624,all,own,0.036,,0.063,,,,"same run, own checks: flat func slow +0.036/+0.063, fast hold +0.045, skew 0.575 ns (slow), 0.228 ns (fast); current density 17.4% and 41.3%; trunks pass (top 16 runs, partition 5); scan 20 chains 11,563 flops; spares, Liberty lists, self-tests, hand-off (34 files) and four-state netlists pass; strict antenna check fails at the top"
part_R13,2026-12-27,2b6e1cd,xpi_part,signoff,0.098,0.000,0.045,0,0,371996,"release 1.8: make signoff SIGNOFF_FLAGS=--release on a clean clone of 2b6e1cd (R12's views, nothing pending) with an empty build folder, 8 threads; databases, GDS, netlist and SPEF byte for byte as R12's; SIGNOFF PASS 31 checks under the release bars, record compared; lock not applicable in the clone (signoff run --only lock in the working checkout passes); strict antenna pass; extra DRC 0 failed items"
top_R13,2026-12-27,2b6e1cd,xpi_top,signoff,0.036,0.000,0.040,0,0,537489,"same run, top byte for byte as R12's; SIGNOFF PASS 32 checks under the release bars, record compared; routing and DRC with no marker; 314.22 mW; IR 1.31% VDD, 1.27% VSS; SRAM load 61.0 fF; slew 0.5743 ns; clock pin slew 69.1 ps; strict antenna FAIL (hold19687 at 255 on Metal2, listed in signoff/pending)"
own_R13,2026-12-27,2b6e1cd,all,own,0.036,,0.063,,,,"same run, own checks as R12's: all pass but the top's strict antenna count; flat skew 0.575 ns (slow) and 0.228 ns (fast)"
top_K1,2026-12-28,478c46f,xpi_top,final,-0.087,-0.192,0.087,0,,,"working run of the clock port buffer: make route-top and gds-top in the working checkout, top from the floorplan on the partition built at b7c6cf0 (views equal to the committed ones but their first line), 8 threads; clk_trunk_port_buffer 55.06 um below the pin; routed slow SPEF with sg13g2_buf_2 on the port: clk_smp 0.1047 ns, clk_trunk_root_buffer/A 0.0688 ns (1.8: 0.3815 ns); signoff --only timing,electrical: electrical 19 of 19, slack FAIL setup -0.087 ns on g_lane[0] digits_s0[54] to det_rows_s1[145], hold +0.055 ns"
own_K1,2026-12-28,478c46f,all,own,-0.087,,0.087,,,,"same run, flat timing only (scripts/flat_timing.tcl by hand on final.v and final SPEF): func slow FAIL on setup -0.087 ns, skew 0.604 ns; func fast PASS (hold +0.045, skew 0.250 ns); shift slow PASS; clock-network pass 0 of 28,435 pins over 0.3 ns, slowest clkbuf_3_1_3_clk_smp_span1/A at 0.2826 ns (slow); with 0.08 pF on clk_smp 3 pins over and 0 OpenSTA slew misses; other own checks not run"
ci_39c5b4d,2026-12-28,39c5b4d,all,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 22 steps passed in 26 minutes, the top placed with the clock bay (check-floorplan of the top passed in the working checkout)"
