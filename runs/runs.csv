run,date,rtl,stage,clock,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_l,note
001-trial-placement,2026-12-25,working tree after the first full RTL,5_place,clk_fec,0.379,0.000,-0.678,n/a,n/a,928906,0.527,ideal clocks; slow corner with derates; hold waits for the SRAM clock tap at CTS
002-ci-placement,2026-12-25,425d5b0,5_place,clk_fec,0.379,0.000,-0.680,n/a,n/a,968164,0.528,make ci in a clean clone with an empty HOME; 19 min at 4 threads with mutants
006-first-signoff,2026-12-25,5d74269,6_final,clk_fec,0.106,0.000,0.008,0,0,n/a,n/a,first routed GDS; sign-off timing at slow/typ/fast in func and shift; drc and lvs pass
007-routed-eco,2026-12-25,working tree,7_route,clk_fec,0.045,0.000,-0.005,0,0,n/a,n/a,second routed layout before the ECO; 135 pins over the 1.2 ns slew limit at slow; flow report on extracted parasitics
007-routed-eco,2026-12-25,working tree,7_2_eco,clk_fec,-0.027,-0.046,-0.121,0,0,n/a,n/a,after the ECO on the routed database: one slew miss left; hold worse and trunk nets partly annotated; ECO dropped
008-rtl-freeze-signoff,2026-12-25,26f4175,5_place,clk_fec,0.717,0.000,-0.679,n/a,n/a,978165,0.530,make signoff in a clean clone; ideal clocks; hold waits for the SRAM clock taps
008-rtl-freeze-signoff,2026-12-25,26f4175,7_1_groute,clk_fec,1.172,0.000,0.050,0,n/a,n/a,n/a,after slew and timing repair on global-route parasitics; hold at the fast corner
008-rtl-freeze-signoff,2026-12-25,26f4175,6_final,clk_fec,0.488,0.000,0.011,0,0,1160819,n/a,sign-off at slow/typ/fast in func and shift; no slew or load miss; drc and lvs pass
011-closure,2026-12-25,20594aa,7_1_groute,clk_fec,1.173,0.000,0.050,0,n/a,n/a,n/a,notch rows on the row grid; stages to global routing built from a846025 with the same inputs
011-closure,2026-12-25,20594aa,6_final,clk_fec,0.804,0.000,-0.078,0,0,n/a,n/a,trunk pass then second route; flow report on extracted parasitics; 14 fast hold misses; seven trunks open (found by the ECO's router); no sign-off; flow reverted
012-release,2026-12-26,53603cb,6_final,clk_fec,0.488,0.000,0.011,0,0,1160819,n/a,sign-off of run 008's database (no stage rebuilt); SIGNOFF PASS from the command; own checks pass but the trunk report (488 of 967 outside the 1.68 um window)
013-trunk-rule-and-rounds,2026-12-26,eb1b7d8,7_route,clk_fec,n/a,n/a,n/a,0,n/a,n/a,n/a,trial A on run 008's global route: detailed router alone with the trunk rule on Metal2 to Metal5; 0 violations; trunk width 81 and layer 479 of 967
013-trunk-rule-and-rounds,2026-12-26,7eb5a52,7_2_trunks,clk_fec,n/a,n/a,n/a,0,n/a,n/a,n/a,trial C: trunks alone in rounds with earlier rounds held; rounds 0 to 4 of 7; round 5 stopped at 24 violations after 30 min; trunk width 32 and layer 52 of 967 with 4 unrouted; no timing
014-release-1.1,2026-12-26,46f3fd0,7_1_groute,clk_fec,1.172,0.000,0.050,0,n/a,n/a,n/a,after slew and timing repair on global-route parasitics; hold at the fast corner; notch rows on the row grid; trunk rule on Metal2 to Metal5
014-release-1.1,2026-12-26,46f3fd0,6_final,clk_fec,0.734,0.000,0.010,0,0,1165418,0.519,make signoff from an empty build folder; SIGNOFF PASS from the command; own checks pass but the trunk report (layer 507 and width 88 of 981)
015-tree-spacing-and-trunk-rounds,2026-12-26,b00ea27,6_cts,clk_fec,0.983,0.000,0.031,n/a,n/a,n/a,n/a,tree cells spaced on run 014's 5_scan.odb; placement parasitics; slow corner setup and hold; no touching pin windows of two trunk nets of one tree-level parity (434 in run 014)
015-tree-spacing-and-trunk-rounds,2026-12-26,b00ea27,7_1_groute,clk_fec,1.125,0.000,0.050,0,n/a,n/a,n/a,after slew and timing repair on global-route parasitics; hold at the fast corner
015-tree-spacing-and-trunk-rounds,2026-12-26,working tree before 8d2e4ef,7_route,clk_fec,n/a,n/a,n/a,0,0,n/a,n/a,detailed router alone; trunks in two rounds by tree level then the other nets around them: 0 violations and no open net; trunk width 0 and layer 5 of 981; the trunk stage with its diode round and last round passes the trunk report
016-release-1.2,2026-12-26,8d2e4ef,7_1_groute,clk_fec,1.125,0.000,0.050,0,n/a,n/a,n/a,after slew and timing repair on global-route parasitics; hold at the fast corner; tree cells spaced
016-release-1.2,2026-12-26,8d2e4ef,7_route,clk_fec,n/a,n/a,n/a,0,0,n/a,n/a,trunk stage in four rounds then the other nets around the held trunks; no open net; first sign-off missed hold at the fast corner by 9 ps on one scan hop
016-release-1.2,2026-12-26,2942db6,6_final,clk_fec,0.847,0.000,0.021,0,0,1166507,0.519,hold ECO of 53 delay cells; make signoff from an empty build folder; SIGNOFF PASS from the command; every own check passes with the trunk report at width 0 and layer 0 of 981
017-tree-cell-sizes,2026-12-26,aeb4265,6_cts,clk_fec,0.498,0.000,0.021,n/a,n/a,n/a,n/a,trial A: builder given sg13g2_buf_2 to _8; tree buffers sized to 0.2 ns leaves and 0.3 ns trunks; clock network estimate 5.70 mW; 1889 hold buffers
017-tree-cell-sizes,2026-12-26,aeb4265,6_cts,clk_fec,0.650,0.000,0.022,n/a,n/a,n/a,n/a,trial B: builder as in release 1.2; sized to 0.2 ns leaves and 0.3 ns trunks; clock network estimate 5.69 mW; clk_fec skew 1.46 ns; 2029 hold buffers
017-tree-cell-sizes,2026-12-26,aeb4265,7_1_groute,clk_fec,0.723,0.000,-0.025,0,n/a,n/a,n/a,trial B: after repair on global-route parasitics; 3 hold misses at the fast corner
017-tree-cell-sizes,2026-12-26,aeb4265,6_cts,clk_fec,0.867,0.000,0.028,n/a,n/a,n/a,n/a,trial C: sized to 0.2 ns leaves and 0.15 ns trunks; clock network estimate 6.15 mW; clk_fec skew 1.01 ns; 1750 hold buffers; kept
017-tree-cell-sizes,2026-12-26,aeb4265,7_1_groute,clk_fec,0.955,0.000,0.047,0,n/a,n/a,n/a,trial C: after repair on global-route parasitics; hold at the fast corner; 393 hold buffers
018-release-1.3-candidate,2026-12-26,15c83d2,7_route,clk_fec,n/a,n/a,n/a,0,1,n/a,n/a,run 018b: make signoff stopped in route; 1 violation beside two trunk diodes; the antenna round took 4 trunks' wires (66 violations after 11 iterations)
018-release-1.3-candidate,2026-12-26,df5e4f4,7_route,clk_fec,n/a,n/a,n/a,0,0,n/a,n/a,run 018d trial of the route stage on 018c's trunk stage: 0 violations; trunk report 6 layer and 1 width failures of 969
018-release-1.3-candidate,2026-12-26,77e0f08,7_1_groute,clk_fec,1.024,0.000,0.049,0,n/a,n/a,n/a,after repair on global-route parasitics; hold at the fast corner; tree cells sized to their loads; 8 trunk diodes padded
018-release-1.3-candidate,2026-12-26,77e0f08,6_final,clk_fec,0.614,0.000,0.016,0,0,1085793,0.519,make signoff from an empty build folder; power 16.19 mW (clock network 6.337 mW); SIGNOFF FAIL on clk_fec port skew (0.585 ns) and rebuilt views; every own check passes with the trunk report at 0 of 969
019-tree-balance,2026-12-26,d6e0929,6_cts,clk_fec,0.877,0.000,0.038,n/a,n/a,n/a,n/a,tree balanced after the sizing (window 0.35 ns; 5 delay stages dropped and 71 added); clk_fec registers 3.750 to 4.129 ns at slow (0.379 ns); clock network estimate 6.98 mW; 1557 hold buffers; hold at the fast corner
019-tree-balance,2026-12-26,d6e0929,7_1_groute,clk_fec,0.917,0.000,0.047,0,n/a,n/a,n/a,after repair on global-route parasitics; hold at the fast corner; 314 hold buffers; clock network estimate 6.99 mW
019-tree-balance,2026-12-26,d6e0929,6_final,clk_fec,0.575,0.000,0.020,0,n/a,1083984,0.519,make views in the project's tree from an empty build folder; its Liberty views went into views/ for commit 37dadb1; sign-off's slack clocks and power alone: pass; clk_fec port skew 0.208 ns; power 16.30 mW
020-release-1.3,2026-12-26,37dadb1,6_final,clk_fec,0.575,0.000,0.020,0,0,1083984,0.519,release 1.3: make signoff from an empty build folder in a clean clone; SIGNOFF PASS with 29 checks and every own check; power 16.30 mW (clock network 6.447 mW); clk_fec port skew 0.208 ns; register skew 0.920 ns at slow; 1988 hold buffers
021-late-branch-trial,2026-12-27,37dadb1,7_3_eco,clk_fec,0.564,0.000,0.050,0,n/a,n/a,n/a,trial from run 019's clock tree stage: tree cells sized again on global-route parasitics (11 raised; five tries inside the global routing stage stopped with EST-0104; a session of its own served); clk_fec register skew 0.623 ns on the route stage's extraction (0.921); the ECO stopped with 1 trunk breaking the antenna rule (clock_group_80); not in the flow
022-best-state-timing,2026-12-27,c8e277b,5_place,clk_fec,-5.179,-84.240,-0.682,n/a,n/a,n/a,n/a,first RTL with the best-state traceback start: the one-cycle best-state tree arrived at 15.83 ns against 10.65 ns (33 failing endpoints); stopped in the clock tree stage; the tree got a register after every second level
023-release-1.4-views,2026-12-27,e7074f4,6_final,clk_fec,0.072,0.000,0.050,0,n/a,n/a,n/a,make views in the project's tree from an empty build folder; the ECO stopped once on an antenna and left one fast hold miss (-0.010 ns) twice; the ECO's antenna rounds and second round with direct delay cells followed; its Liberty views went into views/; sign-off's slack clocks and power alone: pass; power 16.55 mW; clk_fec port skew 0.287 ns
024-release-1.4,2026-12-27,e7074f4,6_final,clk_fec,0.072,0.000,0.050,0,0,n/a,0.522,release 1.4 sign-off: make signoff in the project's tree on run 023's build; SIGNOFF PASS with 30 checks; power 16.55 mW (clock network 6.634 mW); clk_fec port skew 0.215 ns; register skew 0.881 ns; check-four-state fails on the routed netlist (scan_out[8:1] unknown after reset); a clean-clone rebuild was identical through the trunk stage and was stopped in the route stage
