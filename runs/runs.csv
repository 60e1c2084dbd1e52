run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cells,cell_area_mm2,note
r01,2026-12-20,uncommitted,synth,-,-,-,-,-,70178,1.2348,PAGES=128; 64222 cells and 1.1797 mm2 without buffers and ties
r02,2026-12-20,uncommitted,synth,-,-,-,-,-,101091,1.6204,PAGES=256; 91197 cells and 1.5288 mm2 without buffers and ties
r03,2026-12-20,uncommitted,place,0.416,0,-0.194,0.0989,0,85774,1.545,first placement of the complete RTL
r04,2026-12-20,uncommitted,place,0.544,0,-0.189,0.0996,0,85788,1.546,output loads 55 fF; one shift budget for all ports
r05,2026-12-20,uncommitted,global place,-,-,-,0.0984,-,-,-,false path on scan_in stopped by the constraint check
r06,2026-12-20,uncommitted,place,0.858,0,-0.170,0.0994,0,85663,1.548,RTL of 16:45
r07,2026-12-20,uncommitted,place,0.605,0,-0.172,0.0989,0,85876,1.547,RTL of 16:47; equivalent to the RTL
r08,2026-12-20,uncommitted,place,-0.026,-0.026,-0.191,0.0973,0,85967,1.547,bank port regions; scan_in head 1 mm from its pin
r09,2026-12-20,uncommitted,place,1.357,0,-0.169,0.0971,0,85597,1.549,chain heads nearest scan_in; func scan budget 4.1 ns; equivalent to the RTL
r10,2026-12-20,uncommitted,place,1.157,0,-0.168,0.0999,0,80272,1.514,RTL of 17:03 (page table smaller); equivalent to the RTL
r11,2026-12-20,uncommitted,signoff,1.963,0,0.116,0,0,90044,1.628,routed to GDS; sign-off slack; overflow in global route tracks and drc in deck markers; sign-off fails only on bench test=reset and the missing record row
r12,2026-12-20,2339058,signoff,2.225,0,0.086,0,0,89721,1.633,RTL of 19:24 (crossing fix); global placement padded by a site; sign-off OPEN on the missing record row alone
r13,2026-12-20,f66c704,signoff,2.268,0,0.086,0,0,90626,1.660,freeze RTL 93997cd and its outline; global placement padded by two sites; port buffers kept; every check passes but record (stale pending row)
r14,2026-12-21,4e817ee,signoff,2.268,0,0.086,0,0,90626,1.660,same layout as r13: SIGNOFF PASS ima; ECO on the kit update SIGNOFF PASS ima-eco with setup +1.490 and hold +0.100 and no cell changed
r15,2026-12-21,728938e,global route,1.131,0,0.100,0,-,81557,1.757,general-depth RTL on the frozen outline (synthesis figures; scan netlist area); 55.5% at the floorplan (listed); placed -0.185 ns; scan_out[6] buffer added
r16,2026-12-21,bbf0329,route,0.787,0,0.070,0,0,-,-,same RTL and flow to GDS in place; flow's own slack after routing; ECO found nothing to repair (setup +0.462 and hold +0.062 on the update)
r17,2026-12-21,dc191a9,global route,1.059,0,0.100,1,-,-,-,clean checkout with the no-delay filler fix; page table packed into the east column; one Metal2 track over; three trials; bin density 40% then no overflow
r18,2026-12-21,9967bff,equivalence,-,-,-,-,-,-,-,surviving mutants 8 29 105 and killed mutant 16 against the RTL: no answer from the checker for any; comment-only control passed
r19,2026-12-21,99b9d8c,signoff,0.897,0,0.103,0,0,123410,2.164,release 1.0 from a clean checkout: SIGNOFF PASS ima and SIGNOFF PASS ima-eco (re-run alone after an out-of-memory kill; setup +0.382 hold +0.097 on the update; 0 cells changed); own scripts pass; 55.6% at the floorplan (listed)
r20,2026-12-21,9a4f4f1,signoff,0.897,0,0.103,0,0,123410,2.164,release bars: SIGNOFF PASS ima and SIGNOFF PASS ima-eco with --release (figures equal to r19); strict antenna deck 0 markers on both GDS; density deck 195 minimum-density markers (no fill; the chip fills); extra rules: 91 finished with 0 markers and LU.c plus the rest not finished
r21,2026-12-21,9a4f4f1,drc variants,-,-,-,-,195,-,-,kit's extra rules and density on ima and ima-eco to the end: SIGNOFF FAIL on 13 density rules alone (195 minimum markers each; the chip fills); 862 rules of the main deck and extra rules with no marker on either block; LU.c part 2 h 44 min and the rest 3 h 04 min
r22,2026-12-22,44c788c,place,-0.508,-3.998,-0.208,-,-,80100,1.750,1.0 RTL synthesized at high effort: 55.5% at the floorplan (1.774 mm2) against 55.6%; placement setup -0.508 against -0.907 ns; goal area gave the same netlist; a 40 ns clock 1% smaller
r23,2026-12-22,uncommitted,place,-0.095,-0.560,-0.261,-,-,79481,1.676,context store widths and switch-only fields in the other record (medium effort): 54.8% at the floorplan (1.700 mm2); 16930 flip-flops; widths alone 55.4%
r24,2026-12-22,810875a,place,-0.530,-26.114,-0.225,-,-,67801,1.571,page-table lookups by bank direction on r23 and r22: 53.7% at the floorplan (1.595 mm2); 16802 flip-flops; at medium effort 53.8% and -0.884 ns; utilization stays listed
r25,2026-12-22,7daf80c,signoff,1.291,0,0.097,0,0,105871,1.951,release 1.1 from a clean checkout in one call (make signoff SIGNOFF_FLAGS=--record): SIGNOFF PASS ima and SIGNOFF PASS ima-eco (setup +1.019 hold +0.105 on the update; 0 cells changed); own scripts pass; 53.7% at the floorplan (listed)
r26,2026-12-22,7daf80c,release runs,1.291,0,0.097,0,0,105871,1.951,release bars on the r25 build: SIGNOFF PASS ima and SIGNOFF PASS ima-eco with --release (figures equal to r25); strict antenna deck 0 markers on both 1.1 GDS; hand-off views rebuilt with make; DRC variants not run on 1.1
r27,2026-12-22,14a58a3,mutant equivalence,-,-,-,-,-,-,-,the five survivors of r25 traced port by port in the twelve runs and checked for equivalence by module: none killed, none proven (8 29 105 and 24 at the allocator and page table undecided; 24 on the page table alone and 99 on the upstream pipe differ but not at the top); 99 shows on us_out_tag while us_out_valid is low
r28,2026-12-22,8917b6b,signoff,1.315,0,0.092,0,0,-,1.917,release 1.2 RTL from a clean checkout in one call (make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12; 57 min): SIGNOFF PASS ima and SIGNOFF PASS ima-eco (setup +0.971 hold +0.112 on the update; 1.35% of instances changed); own scripts pass; 53.7% at the floorplan (listed); release bars and DRC variants not run
r29,2026-12-22,5acd055,release runs,1.315,0,0.092,0,0,101462,1.917,release bars on a rebuild of r28's flow inputs from a fresh clone (make all 13 min): SIGNOFF PASS ima (record 21/21) and SIGNOFF PASS ima-eco (record 22/22; setup +0.971 hold +0.112; 1387 hold buffers added and 14 cells removed by the ECO = 1.35%); 68 and 64 min
r30,2026-12-22,1e6ec04,mutants,-,-,-,-,-,-,-,1.2 survivors 1 20 100 run through the bench: 100 fails the drain runs; new extra run rises kills 1 and 20; sign-off bench coverage and mutants with the extra runs: 28/30 and 18/20 (8 29 99 106 survive)
r31,2026-12-22,5acd055,drc variants,-,-,-,-,-,-,-,extra DRC and density rules on the r29 build side by side (ima -j 8 and ima-eco -j 3) stopped at 00:05 before the end: ima main deck and extra rules but LU.c LU.c1 and the remaining 179 no marker; density 198 minima markers on each block in the 13 rules of 1.0; ima-eco only density and LU.a finished
r32,2026-12-23,d3c5f2b,drc variants,1.315,0,0.092,-,-,-,-,extra DRC and density rules on a rebuild of r29's flow inputs (make all 6 min) side by side (ima -j 8 and ima-eco -j 3) to the end in 95 and 115 min: SIGNOFF FAIL on the 13 density minima rules alone (198 markers each); 862 main and extra rules no marker; strict antenna no marker on both GDS; slack and electrical pass with r28's figures (ima-eco setup +0.971 hold +0.112); 1.2 declared
r33,2026-12-23,8bdcca8,mutant equivalence,-,-,-,-,-,-,-,mutants 29 and 106 (1.1 105) against the 1.2 RTL on the whole design from reset with 4 threads and a 5400 s budget: no answer (exit 2) after 3618 and 3498 s; both stay listed
r34,2026-12-23,42c3f5a,signoff,0.713,0,0.091,0,0,103102,1.933,release 1.3 RTL and flow from a clean checkout in one call (make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12; 80 min): SIGNOFF PASS ima and SIGNOFF PASS ima-eco (setup +0.510 hold +0.120 on the update; ECO on the corners' rules read -0.219 before repair and added 4538 cells = 4.22%); own scripts pass; abstract check passes on both hand-offs; mutants 28/30 18/20 (26 17 by design.json's runs)
r35,2026-12-24,42c3f5a,release runs,0.713,0,0.091,0,0,103102,1.933,release bars on the r34 build: SIGNOFF PASS ima (record 21/21) and SIGNOFF PASS ima-eco (record 22/22; setup +0.510 hold +0.120); 30 and 32 min; mutants at the bars 26/30 17/20 (survivors 1 8 20 29; 99 100 106); strict antenna no marker on ima and ima-eco
r36,2026-12-24,42c3f5a,drc variants,-,-,-,-,-,-,-,extra DRC and density rules on the r34 build side by side (ima -j 8 and ima-eco -j 3) to the end in 6628 and 8079 s: SIGNOFF FAIL on the 13 density minima rules alone (198 markers each); 862 main and extra rules no marker; lowest free 6.4 GB; 1.3 declared
