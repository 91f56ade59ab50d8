run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
r02,2026-12-25,4e9328e,cts,27.3,0.0,1.6,,,8637.7,macro clock pins on the nearest register leaf; skew 79.1 ps at SS
r02,2026-12-25,4e9328e,cts,41.7,0.0,10.0,,,8641.6,a leaf buffer per macro and its parent sized up; skew 50.4 ps at SS
r03,2026-12-25,4e9328e,route,40.0,0.0,10.1,0,8,9056.9,abutting macros; 8 M4 spacing markers and 1756 set aside; timing at global route
r03,2026-12-25,4e9328e,route,19.7,0.0,10.2,0,0,9019.4,0.216 um between back-to-back macros and 0.240 um between stacked ones; timing at global route
r04,2026-12-25,280e8eb,final,23.2,0.0,6.3,0,0,9019.4,first GDS; sign-off slack: setup +34.3 ps SS and hold +5.6 ps FF
r05,2026-12-25,280e8eb,final,21.6,0.0,9.7,0,0,9155.3,hold margin 15 ps in the flow
r05,2026-12-25,280e8eb,eco,21.5,0.0,15.7,0,0,9294.4,1737 hold buffers; sign-off slack: setup +29.6 ps SS and hold +14.3 ps FF
r06,2026-12-25,280e8eb,eco,21.5,0.0,15.7,0,0,9294.4,bump-fed drop 2.38% VDD and 2.33% VSS; top of the north band worst
r06,2026-12-25,280e8eb,eco,25.0,0.0,14.6,0,0,9362.2,M5 5.4 um and M6 4.32 um over the north band and M8/M9 5.4 um; drop 0.87% VDD and 1.12% VSS
r07,2026-12-25,e65e613,signoff,31.4,0.0,14.2,0,0,9362.2,whole sign-off: SIGNOFF PASS with --record; skew 27.1 ps; drop 1.12%
r08,2026-12-25,b25657f,eco,55.6,0.0,14.4,5,0,9360.7,rail-end M5 pairs in the way channels; sign-off slack; drop 4.53 mV VDD and 5.28 mV VSS
r09,2026-12-25,b25657f,eco,68.4,0.0,14.3,2,0,9400.5,second M7 set over the way channels (taken out); drop 4.77 mV VDD and 5.14 mV VSS
r10,2026-12-25,b25657f,eco,35.8,0.0,14.5,4,0,9364.7,10-site padding around clock buffers (taken out); drop 4.55 mV VDD and 5.15 mV VSS
r11,2026-12-25,17f644a,eco,25.0,0.0,14.6,0,0,9362.2,13400 hold buffers: 6938 on scan links and 3174 at header-vector inputs; sign-off power 117.69 mW
r11,2026-12-25,2f5242a,eco,18.0,0.0,12.2,0,0,8646.2,scan chains by clock leaf and HB cells for hold repair: 6201 hold buffers; 3253 of them at global route
r11,2026-12-25,2f5242a,grt,18.5,0.0,15.1,0,,8644.4,setup repair limited to the fewest cells at global route: 21 cells changed but 3170 hold buffers as before; not kept
r11,2026-12-25,03cbdc0,grt,-45.0,-575.5,12.7,0,,8554.5,tree with -max_skew 30: 3838 hold buffers and setup missed; not kept
r11,2026-12-25,03cbdc0,eco,41.4,0.0,12.2,0,0,8520.3,hold repair pads only ends under the margin: 3894 hold buffers; power 115.04 mW; sign-off setup +48.7 ps SS and hold +11.4 ps FF; skew 28.3 ps
r12,2026-12-25,69f75db,signoff,67.7,0.0,6.3,16,0,8508.2,closure layout: whole sign-off SIGNOFF PASS with --record; 3893 hold buffers; drop 4.35 mV VDD and 5.31 mV VSS; 115.06 mW
r13,2026-12-25,69f75db,signoff,,,,,0,8508.2,review draw --seed 2 (mutants and DRC only): 29 of 30 and 19 of 20 mutants; 93 DRC windows clean
r13,2026-12-25,69f75db,signoff,,,,,0,8508.2,review draw --seed 3 (mutants and DRC only): 26 of 30 and 18 of 20 mutants; 93 DRC windows clean; 191 windows over three draws
r13,2026-12-25,3a666c3,release,67.7,0.0,6.3,16,0,8508.2,release 1.0 from a clean clone: make ci; make signoff SIGNOFF PASS; --release SIGNOFF PASS; figures equal to r12
r14,2026-12-25,86f212b,eco,40.3,0.0,12.2,,,8552.1,variant: ingress registers asked 25 ps early by a negative clock latency; 3835 hold buffers; sign-off setup +53.1 ps SS and hold +11.5 ps FF
r14,2026-12-25,86f212b,eco,13.1,0.0,12.3,,,,variant: asked latency falling from 30 ps at the ingress to 3 ps at step 8; 5147 hold buffers; not kept
r14,2026-12-25,86f212b,eco,-5.9,0.0,15.0,,,,variant: ingress registers asked 40 ps early; tree latency up to 413 ps at SS and the reset port bound missed at global route; not kept
r14,2026-12-25,86f212b,eco,53.0,0.0,12.6,,,,variant: each pipeline's gates moved together before the tree; the tree builder put them back; 3772 hold buffers; not kept
r14,2026-12-25,86f212b,eco,45.4,0.0,12.0,,,,variant: gates moved onto one net after the tree and the tree repaired with a 50 ps skew bound; skew 66 ps at SS; 3561 hold buffers; not kept
r14,2026-12-25,86f212b,eco,35.0,0.0,12.4,,,,variant: gates moved onto one net after the tree and the tree repaired by skew alone; skew 63 ps at SS; 4109 hold buffers; not kept
r14,2026-12-25,86f212b,eco,59.0,0.0,12.3,,,,variant: a clock buffer for the walker gates and one for the descriptor gates; 3346 hold buffers; sign-off hold +9.3 ps FF on hv_data[1004]; not kept
r14,2026-12-25,86f212b,eco,-3.4,0.0,12.2,,,,variant: the same with the buffers' nets held; setup -53.9 ps at global route; not kept
r14,2026-12-25,86f212b,eco,47.2,0.0,12.1,,,,variant: the same with a 6 ps hold allowance on the header inputs; 3894 hold buffers; sign-off hold +9.4 ps FF; not kept
r14,2026-12-25,86f212b,eco,59.1,0.0,12.2,,,,variant: the same with the ingress gate one stage earlier; 3432 hold buffers; sign-off setup +62.4 ps SS and hold +10.6 ps FF
r14,2026-12-25,a8aaef1,eco,59.1,0.0,14.1,,,,ECO hold margin 14 ps; 3473 hold buffers; sign-off hold +11.0 ps FF; slack electrical and routing checks passed
r14,2026-12-25,a8aaef1,eco,60.2,0.0,14.1,,,,variant: walker gate buffer only; descriptor links took 1234 hold buffers; 3883 in all; not kept
r14,2026-12-25,4760702,signoff,53.6,0.0,11.8,3,0,8442.6,descriptor walk and wait stages behind buffers of their own; 3015 hold buffers; whole sign-off FAIL clocks: ingress registers 48.2 ps before the mean at SS against the 47.05 ps port skew limit
r14,2026-12-25,4760702,eco,59.5,0.0,14.1,,,,variant: a BUFx2 ahead of the early ingress gate; 3118 hold buffers; sign-off hold +5.1 ps FF on hv_data[389]; not kept
r14,2026-12-25,4760702,eco,50.5,0.0,14.1,,,,variant: a BUFx4f ahead of the early ingress gate; 3171 hold buffers; ingress 19.8 ps early at SS; not kept
r14,2026-12-25,4760702,eco,63.3,0.0,10.2,,,,variant: a BUFx6f ahead of the early ingress gate; 3261 hold buffers; not kept
r14,2026-12-25,4760702,eco,43.6,0.0,14.3,,,,variant: ingress gate two stages earlier with a BUFx2; 3009 hold buffers; ingress 52.4 ps early at SS for its earliest register; not kept
r14,2026-12-25,0fe0553,eco,44.7,0.0,14.1,3,0,8501.3,ingress gate one stage earlier through a BUFx2 and a 10 ps hold allowance on the header inputs; 3583 hold buffers; sign-off setup +62.6 ps SS and hold +11.5 ps FF
r15,2026-12-25,0fe0553,grt,-20.5,-204.0,10.3,3,,8498.3,global route overflow: 3 edges one track over the derated capacity at the way 0 and way 1 macro pin faces; detailed route clean
r16,2026-12-25,0fe0553,signoff,62.6,0.0,11.5,3,0,8501.3,release 1.1 layout: whole sign-off SIGNOFF PASS with --record; 3583 hold buffers; 115.03 mW; drop 4.65 mV VDD and 5.76 mV VSS; skew 40.5 ps
r16,2026-12-25,ff973c1,release,62.6,0.0,11.5,3,0,8501.3,release 1.1 from a clean clone: make ci; make signoff SIGNOFF PASS with record 21 of 21; --release SIGNOFF PASS; figures equal to the recorded run
r16,2026-12-25,0fe0553,signoff,,,,,0,8501.3,review draw --seed 18 (DRC only): 93 windows clean; 157 windows with the draws before
r16,2026-12-25,0fe0553,signoff,,,,,0,8501.3,review draw --seed 19 (DRC only): 93 windows clean; 198 windows with the draws before
r16,2026-12-25,0fe0553,signoff,,,,,0,8501.3,review draw --seed 21 (DRC only): 93 windows clean; 229 windows with the draws before
r16,2026-12-25,0fe0553,signoff,,,,,0,8501.3,review draw --seed 33 (DRC only): 93 windows clean; 250 windows with the draws before
r16,2026-12-25,0fe0553,signoff,,,,,0,8501.3,review draw --seed 25 (DRC only): 93 windows clean; 266 windows with the draws before
r16,2026-12-25,0fe0553,signoff,,,,,0,8501.3,review draw --seed 27 (DRC only): 93 windows clean; 277 windows with the draws before
r16,2026-12-25,0fe0553,signoff,,,,,0,8501.3,review draw --seed 12 (DRC only): 93 windows clean; 286 windows with the draws before
r16,2026-12-25,0fe0553,signoff,,,,,0,8501.3,review draw --seed 13 (DRC only): 93 windows clean; 294 windows with the draws before
r16,2026-12-25,0fe0553,signoff,,,,,0,8501.3,review draw --seed 11 (DRC only): 93 windows clean; 295 windows with the draws before
r16,2026-12-25,0fe0553,signoff,,,,,0,8501.3,review draw --seed 22 (DRC only): 93 windows clean; 300 windows with the draws before
r16,2026-12-25,0fe0553,signoff,,,,,0,8501.3,review draw --seed 23 (DRC only): 93 windows clean; 305 windows with the draws before
r16,2026-12-25,0fe0553,signoff,,,,,0,8501.3,review draw --seed 28 (DRC only): 93 windows clean; 309 windows with the draws before
r17,2026-12-25,63042bd,signoff,-61.8,-359.2,11.1,,0,8578.8,first ECO layout (copied patch; setup margin 5): frozen failed on fill cells named in except; slew over on 6 scan-link pins; skew 149.2 ps from new registers on leaves that also clock gates; setup SS func -61.8 and shift -32.9 ps
r17,2026-12-25,63042bd,eco,-6.3,-12.1,26.5,,,,trial: leaves that clock registers alone; links priced from their drivers; repair round on the routed patch; margin 50: flow SS func -6.3; sign-off slack and electrical only: func +13.5 and shift -17.5 ps; slew passes; skew 47.9 ps own check
r17,2026-12-25,63042bd,eco,-45.1,,25.5,,,,trial: as above with setup margin 100 (flow SS func)
r17,2026-12-25,63042bd,eco,-21.6,,26.1,,,,trial: as above with setup margin 150 (flow SS func)
r17,2026-12-25,63042bd,eco,-29.9,,24.9,,,,trial: net-replacing patch (1128 cells; 727 removed; proved in 49 rounds) with margin 50 (flow SS func)
r17,2026-12-25,63042bd,eco,-70.2,,24.5,,,,trial: golden netlist synthesized at 740 ps (1539 cells; proved in 59 rounds) with margin 5 (flow SS incl. test-mode reset paths)
r17,2026-12-25,63042bd,eco,-32.7,,26.5,,,,trial: threshold swaps of held start cells on the routed patch: no cell changed (the cells on the worst path are SLVT already)
r17,2026-12-25,89a61d0,signoff,,,,,,,frozen placement failed: three start registers in one row shifted one site by the repair on the routed patch; run stopped and the layout rebuilt
r17,2026-12-25,63042bd,eco,36.1,,26.3,,,,full re-layout of the new RTL from synthesis to the hold-repaired database: 186 s on 4 threads (flow SS setup +36.1 ps); not a release candidate
r17,2026-12-25,639b758,signoff,-15.2,-42.9,11.1,,0,8580.7,clean clone: make layout gave the recorded ECO DEF; make signoff SIGNOFF OPEN with 29 passed and record 21/21; project checks passed
r17,2026-12-25,8c1f90e,signoff,-15.2,-42.9,11.1,,0,8580.7,release 1.2 ECO layout: SIGNOFF OPEN with 28 passed; setup SS func +13.5 shift -15.2 mbist +13.5 ps open in signoff/pending; frozen and equiv pass; 1919 cells added and 1268 removed
r18,2026-12-25,bda6a62,eco,-22.8,-72.1,14.1,,,,patch at the rectification points with its logic synthesized for area and no timing: 361 cells and 70 registers; flow setup SS func -22.8 ps through the top-bit mask into drop counters 3 and 4; not a release candidate
r18,2026-12-25,04eb195,eco,58.7,0.0,14.2,,0,,patch logic synthesized against the start's timing; taps at start flip-flops; reason bits ahead of their hold buffers: 405 cells and 70 registers; flow setup SS +58.7 ps (release 1.1 +58.8)
r18,2026-12-25,38440a3,signoff,74.6,0.0,11.3,,0,8569.4,whole run with --record: every check passed but the four pending rows of the copied patch (nothing failed under them); rows cleared
r18,2026-12-25,4d87249,signoff,74.6,0.0,11.3,,0,8569.4,release 1.2 at the rectification points: SIGNOFF PASS with 30 passed; setup SS func +74.6 shift +658.8 mbist +74.6 ps; cells added 556 removed 4 moved 0; nets rerouted 980
r18,2026-12-25,8b94be4,signoff,74.6,0.0,11.3,,0,8569.4,release run (--release): SIGNOFF PASS with 31 passed; goals 16/16; record 21/21; project checks passed
r18,2026-12-25,8b94be4,signoff,74.6,0.0,11.3,,0,8569.4,clean clone with empty build and HOME: make layout 5 min 46 s on 4 threads gave the release 1.1 fingerprint and the same ECO DEF; make signoff SIGNOFF PASS with 31 passed
r18,2026-12-25,8b94be4,drc,,,,,0,,review draws with seeds 5 11 27 12 8 18: each passed; with the recorded run 267 of 465 windows and all 39 windows holding patch cells
r19,2026-12-25,ef573a4,final,-42.3,-993.8,,,,8569.4,release 1.2 layout timed at 840 ps (func SS; flow extraction): 80 failing endpoints in the table's victim choice and aging; the drop counters and the rules stage
r19,2026-12-25,214bd25,grt,0.7,0.0,9.1,2,,8630.2,full-rate grade: fresh synthesis and layout of the same RTL at 840 ps; 2 gcell edges one track over the derated capacity with free tracks
r19,2026-12-25,214bd25,eco,34.5,0.0,14.1,,0,8633.2,full-rate routed and repaired (flow figures); every class of the release 1.2 layout at +60 ps or more; no RTL change
r19,2026-12-25,214bd25,signoff,37.9,0.0,12.0,,0,8633.1,whole run: FAIL electrical only (presetn meets logic with no buffer)
r19,2026-12-25,6b097b1,eco,37.5,0.0,14.0,,0,,repair margin 45 ps tried: +3 ps in the flow for 584 rerouted nets; not kept
r19,2026-12-25,6b097b1,signoff,37.9,0.0,12.0,,0,8633.2,full-rate grade with the input buffer restored by the routed repair: SIGNOFF PASS with 29 passed (--record); skew 33.7 ps; drop 0.85 %
r19,2026-12-25,93990e5,signoff,37.9,0.0,12.0,,0,8633.2,full-rate release run (--release): SIGNOFF PASS with 30 passed; goals 9/9; record 21/21
r19,2026-12-25,6b097b1,drc,,,,,0,,full-rate review draws with seeds 18 19 21 33 25 27 12 13 44 45 6 22: each passed; with the recorded run 315 of 465 windows; seeds 2 to 50 reach 356
r19,2026-12-25,3865a90,signoff,37.9,0.0,12.0,,0,8633.2,clean clone with empty build and HOME: make signoff 55 min on 8 threads; base SIGNOFF PASS 30 passed with the release 1.2 DEF; full-rate SIGNOFF PASS 29 passed with the same DEF; project checks passed for both
r20,2026-12-26,9aa6fda,place,,,,,,,base grade trial placement with spares: spare reach check failed (registers up to 99.9 um from a cluster; clusters placed on the easternmost row piece of each height)
r20,2026-12-26,2d33988,eco,88.9,0.0,14.1,,,8713.1,base grade base-layer database (release 1.3 RTL with 1147 spares): flow figures after the routed repair; DEF 5ae0b213
r20,2026-12-26,2d33988,eco,48.3,0.0,14.0,,,8704.2,full-rate base-layer database: flow figures after the routed repair; DEF a4d21cfe
r20,2026-12-26,2d33988,signoff,96.4,0.0,11.5,,0,8713.1,base grade base-layer database: SIGNOFF PASS with 29 passed (--record); skew 31.5 ps; drop 0.76 %; SLVT 1.38 %
r20,2026-12-26,2d33988,signoff,55.2,0.0,10.36,,0,8704.2,full-rate base-layer database: SIGNOFF PASS with 29 passed (--record); skew 42.3 ps; drop 0.82 %; SLVT 2.45 %
r21,2026-12-26,9aa6fda,eco,-522.1,-16377.0,11.7,,,,trial on the release 1.3 full-rate layout with spares added after routing: patch on the 105 walker data pins took 210 spares
r21,2026-12-26,a86ef61,eco,-23.4,,22.6,,,,base grade: consume-select points with OR terms on the stop code (83 spares); -47.4 before the gates with most loads chose first
r21,2026-12-26,a86ef61,eco,-61.6,-755.1,30.9,,,,full rate: consume-select points with OR terms on the stop code (79 spares)
r21,2026-12-26,a86ef61,eco,-71.0,-1091.4,22.6,,,,base grade: odd-AH points with the 11-bit condition (58 spares); the condition tree crossed four clusters
r21,2026-12-26,a86ef61,eco,23.8,,22.6,,,,base grade: condition cut to the bits the start needs (27 spares); full rate -115.4 with 18 spares
r21,2026-12-26,1a6cf0a,eco,39.1,0.0,10.3,,,8713.1,base grade: point gates as cells of their own; 29 spares; 76 nets rerouted; flow figures
r21,2026-12-26,1a6cf0a,eco,42.8,0.0,14.0,,,8704.2,full rate: point gates as cells of their own; 19 spares; 52 nets rerouted; flow figures
r21,2026-12-26,f0c7cb0,signoff,62.3,0.0,11.5,,0,8713.1,base grade ECO: SIGNOFF PASS with 30 passed (--record); goals 16/16; frozen 7/7 with 0 cells added removed moved resized and 76 nets rerouted; equiv and rtl passed
r21,2026-12-26,f0c7cb0,signoff,55.2,0.0,10.35,,0,8704.2,full-rate ECO: SIGNOFF PASS with 30 passed (--record); goals 13/13; frozen 7/7 with 0 cells added removed moved resized and 52 nets rerouted; equiv and rtl passed
r21,2026-12-26,7a10bb7,signoff,62.3,0.0,11.5,,0,8713.1,base grade release run (--release): SIGNOFF PASS with 31 passed; goals 16/16; record 21/21
r21,2026-12-26,7a10bb7,signoff,55.2,0.0,10.35,,0,8704.2,full-rate release run (--release): SIGNOFF PASS with 31 passed; goals 13/13; record 21/21
r21,2026-12-26,7a10bb7,ci,,,,,,,.ci/run in a fresh clone with an empty HOME: 4 passed in 16 min 15 s
r21,2026-12-26,f0c7cb0,drc,,,,,0,,base grade review draws with seeds 5 43 28 50 12 25: each passed; with the recorded run 266 of 465 windows; all 38 windows with ECO wiring
r21,2026-12-26,f0c7cb0,drc,,,,,0,,full-rate review draws with seeds 5 12 19 25 13 3 44 22: each passed; with the recorded run 299 of 465 windows; all 31 windows with ECO wiring
r21,2026-12-26,7a10bb7,signoff,62.3,0.0,11.5,,0,8713.1,clean clone with empty build and HOME: releases 1.2 and 1.3 and both base-layer databases to their recorded DEFs; both ECO layouts to the recorded DEFs; base SIGNOFF PASS 30 passed and project checks passed
r21,2026-12-26,7a10bb7,signoff,55.2,0.0,10.35,,0,8704.2,clean clone: full-rate SIGNOFF PASS 30 passed (make GRADE=full_rate signoff-grade after the disk filled in the first make signoff); project checks passed but the view check (42.8 ps, listed)
r22,2026-12-26,2f45f8f,view-check,,,,,,,both grades' views against flat timing without the reconvergence credit: slack within 2.1 ps SS and 1.7 ps FF; credit up to 46.8 ps (full rate desc outputs SS); both pass
r22,2026-12-26,c53ee93,signoff,62.3,0.0,11.5,,0,8713.1,base grade signoff run --release (own out): SIGNOFF PASS 31 passed; make project-checks passed
r22,2026-12-26,c53ee93,signoff,55.2,0.0,10.35,,0,8704.2,full-rate signoff run --release (own out): SIGNOFF PASS 31 passed; make GRADE=full_rate project-checks passed (view check included)
r22,2026-12-26,c53ee93,ci,,,,,,,.ci/run in a fresh clone with an empty HOME: 4 passed in 15 min 33 s
r22,2026-12-26,c53ee93,drc,,,,,0,,base grade review draws with seeds 13 19 103 22 44 116 45 72 122 157 185 84 145 2 35 240 58 85 257 155 213 86 239 249 258 261 263 6 62 64 65 78 90 113 114 139 137: each passed; with the earlier draws 421 of 465 windows (90.5 %)
r22,2026-12-26,c53ee93,drc,,,,,0,,full-rate review draws with seeds 58 105 116 45 72 6 37 48 157 51 185 103 79 208 240 85 86 134 155 213 216 249 258 261 269 14 30 65 78 90 122 139 141 145 152: each passed; with the earlier draws 421 of 465 windows (90.5 %)
r23,2026-12-26,0617356,power,54.2,0.0,14.1,,,8590.5,base layout B (macro gates at the leaf's strength and key copy gates): sign-off power 98.61 mW (own out); flow figures; view check failed on scan outputs by 7.5 ps SS
r23,2026-12-26,0617356,power,36.6,0.0,14.2,,,,full-rate layout B: sign-off power 110.28 mW (own out); flow figures; view check failed on scan outputs by 8.0 ps SS
r23,2026-12-26,704ddf8,signoff,70.3,0.0,11.7,,0,8666.5,base layout C (macro gates alone) signoff run --record: SIGNOFF PASS 29 passed; 100.76 mW against at most 103.6; make project-checks passed
r23,2026-12-26,704ddf8,signoff,28.4,0.0,12.3,,0,8680.8,full-rate layout C signoff run --record: SIGNOFF PASS 29 passed; 112.59 mW against at most 116.0; make project-checks passed
r23,2026-12-26,704ddf8,signoff,70.3,0.0,11.7,,0,8666.5,base signoff run --release (own out): SIGNOFF PASS 30 passed (record 21 of 21)
r23,2026-12-26,704ddf8,signoff,28.4,0.0,12.3,,0,8680.8,full-rate signoff run --release (own out): SIGNOFF PASS 30 passed (record 21 of 21)
r23,2026-12-26,704ddf8,release,,,,,,,clean clone with empty build folder and HOME: make signoff in 1 h 59 min at 8 threads; releases 1.2 1.3 1.4 rebuilt to their DEFs; release 1.5 DEFs equal to the recorded runs; SIGNOFF PASS 30 passed each; project checks passed
r23,2026-12-26,07c7f7b,ci,,,,,,,.ci/run in a fresh clone with an empty HOME: 4 passed in 13 min 32 s
r23,2026-12-26,704ddf8,drc,,,,,0,,base grade review draws with seeds 3 12 19 22 25 44 45 75 116 157 179 185 218 240 296: each passed; with the recorded run 341 of 465 windows (73.3 %)
r23,2026-12-26,704ddf8,drc,,,,,0,,full-rate review draws with seeds 3 12 19 22 25 44 75 116 122 157 179 185 218 240 249 296: each passed; with the recorded run 345 of 465 windows (74.2 %)
r24,2026-12-27,a4c4bde,final,64.9,0.0,14.1,,,8743.5,base layout A (mbist_mode synchronizer): flow figures; root buffer 66.5 um from the clk pin; own skew 71.7 ps SS; view check failed on clk scan outputs by 6.7 ps SS
r24,2026-12-27,a4c4bde,final,42.7,0.0,14.3,,,8700.7,full-rate layout A: flow figures; view check failed on hv input hold by 5.4 ps SS (port buffers far from their pins)
r24,2026-12-27,9757e18,final,105.4,0.0,14.2,,,8743.7,base layout B (root moved beside the clk pin): flow figures; view check passed (2.4 ps)
r24,2026-12-27,8916604,final,51.3,0.0,14.0,,,8716.9,base layout C (input port buffers beside their pins): flow figures; project checks passed
r24,2026-12-27,8916604,final,49.8,0.0,14.2,,,8720.4,full-rate layout C (root moved from 68.2 um; port buffers beside pins): flow figures; project checks passed
r24,2026-12-27,aadbb4b,signoff,58.4,0.0,10.5,,0,8716.9,base layout C signoff run --record: SIGNOFF PASS 29 passed; 100.69 mW against at most 103.6
r24,2026-12-27,aadbb4b,signoff,39.2,0.0,12.4,,0,8720.4,full-rate layout C signoff run --record: SIGNOFF PASS 29 passed; 112.76 mW against at most 116.0
r24,2026-12-27,cb4b5aa,release,,,,,,,make releases: releases 1.2 1.3 1.4 1.5 rebuilt to their signed-off DEFs on this machine and in a clean clone with an empty HOME
r24,2026-12-27,aadbb4b,signoff,58.4,0.0,10.5,,0,8716.9,base signoff run --release (own out): SIGNOFF PASS 30 passed (record 21 of 21)
r24,2026-12-27,aadbb4b,signoff,39.2,0.0,12.4,,0,8720.4,full-rate signoff run --release (own out): SIGNOFF PASS 30 passed (record 21 of 21)
r24,2026-12-27,cb4b5aa,release,,,,,,,clean clone with empty build folder and HOME: make layout rebuilt both release 1.6 layouts to the recorded DEFs (65871757 base; 77c45e37 full rate)
r24,2026-12-27,32f49c8,ci,,,,,,,.ci/run in a fresh clone with an empty HOME: 4 passed in 5 min 52 s
