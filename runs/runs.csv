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
r11,2026-12-25,2f5242a,grt,18.5,0.0,15.1,0,,8644.4,setup repair -few_cells at global route: 21 cells changed but 3170 hold buffers as before; not kept
r11,2026-12-25,03cbdc0,grt,-45.0,-575.5,12.7,0,,8554.5,tree with -max_skew 30: 3838 hold buffers and setup missed; not kept
r11,2026-12-25,03cbdc0,eco,41.4,0.0,12.2,0,0,8520.3,hold repair pads only ends under the margin: 3894 hold buffers; power 115.04 mW; sign-off setup +48.7 ps SS and hold +11.4 ps FF; skew 28.3 ps
r12,2026-12-25,69f75db,signoff,67.7,0.0,6.3,16,0,8508.2,closure layout: whole sign-off SIGNOFF PASS with --record; 3893 hold buffers; drop 4.35 mV VDD and 5.31 mV VSS; 115.06 mW
r13,2026-12-25,69f75db,signoff,,,,,0,8508.2,review draw --seed 2 (mutants and DRC only): 29 of 30 and 19 of 20 mutants; 93 DRC windows clean
r13,2026-12-25,69f75db,signoff,,,,,0,8508.2,review draw --seed 3 (mutants and DRC only): 26 of 30 and 18 of 20 mutants; 93 DRC windows clean; 191 windows over three draws
r13,2026-12-25,3a666c3,release,67.7,0.0,6.3,16,0,8508.2,release 1.0 from a clean clone: make ci; make signoff SIGNOFF PASS; --release SIGNOFF PASS; figures equal to r12
