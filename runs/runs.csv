run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances,notes
bank-1,ceb9caa,pbc_bank,3_place,0.0,0.0,34.6,0.1000,,2489.4,16552,"RSP_QUEUE_DEPTH 3 with setup repair after detailed placement; func SDC worst +38.4 ps, flow SDC +33.3 ps; 53.6% utilization; hold with ideal clocks; uncommitted changes"
top-A,ceb9caa,pbc_top,3_place,-12.9,-38.3,28.3,0.0998,,4086.2,38391,"group scan enable held before the tree, setup repair after placement, RTL unchanged; 7 map macro inputs fail; func SDC; hold with ideal clocks; uncommitted changes"
top-B,ceb9caa,pbc_top,3_place,0.0,0.0,26.0,0.0990,,4150.0,38789,"banks_ready_q, base_change_q and descriptor skid; func SDC worst +9.4 ps; desc_data +17.7 ps; uncommitted changes"
top-C,ceb9caa,pbc_top,3_place,-80.9,-293.3,26.7,0.0992,,4154.0,38989,"descriptor output stage held in the east column, pins beside the south strip; ing_tvalid to ready_q fails; uncommitted changes"
top-D,ceb9caa,pbc_top,3_place,-339.5,-22407.0,22.7,0.0968,,4928.4,46673,"west column fenced by register names; logic left outside, map macro paths fail; fence dropped; uncommitted changes"
top-E,ceb9caa,pbc_top,3_place,0.0,0.0,12.3,0.0991,,4157.0,38936,"ing_tready formed for both transfer outcomes; func SDC worst +6.5 ps; uncommitted changes"
top-F,ceb9caa,pbc_top,3_place,0.0,0.0,24.3,0.0990,,4197.1,39270,"base change no longer waits for a take in the same cycle; func SDC worst +9.1 ps; uncommitted changes"
top-G,ceb9caa,pbc_top,3_place,0.0,0.0,28.5,0.0987,,4183.1,39203,"group scan enable as setup false path before the tree; func SDC worst +16.1 ps; enable tree a 33-buffer chain of 2.6 ns; rejected; uncommitted changes"
top-H,ceb9caa,pbc_top,3_place,-215.2,-4218.5,28.8,0.0984,,4184.6,38890,"group scan enable bounded to 500 ps before the tree; map macro paths fail; rejected; uncommitted changes"
top-I,6360818,pbc_top,3_place,-32.9,-201.6,33.9,0.0987,,4271.6,38758,"allocator stage entry register; group scan enable bounded to 600 ps before the tree; rejected; uncommitted changes"
top-J,6360818,pbc_top,3_place,0.0,0.0,4.3,0.0996,,4211.5,39500,"allocator stage entry register; group scan enable held before the tree; func SDC worst +18.7 ps, flow SDC +18.7 ps; 60.6% utilization; hold with ideal clocks; uncommitted changes"
bank-2,6360818,pbc_bank,3_place,0.0,0.0,34.6,0.1000,,2489.4,16552,"bank-1 repeated with the final flow files; same figures; uncommitted changes"
bank-3,3914ec5,pbc_bank,4_cts,-19.7,-84.5,14.9,,,,,"SRAM clock pins detached before the tree and hung on buffers fed from the nearest register leaves; u_data0 clocked 75 ps after the latest register; 6384 hold buffers; flow SDC, placement parasitics; rejected; uncommitted changes"
bank-4,3914ec5,pbc_bank,6_final,0.0,0.0,10.7,2,0,2863.3,20990,"first routed bank, whole sign-off; worst setup +8.0 ps func SS; IR 1.02% VDD and 0.98% VSS at the tag macros against 0.5%; every other check passes; uncommitted changes"
bank-5,a7ed54d,pbc_bank,6_final,0.0,0.0,9.1,1,0,2907.6,21411,"tag macro grid of M5 straps every 0.54 um, M6 straps every 2.7 um; IR 0.25%; worst setup +10.8 ps func SS; whole sign-off open on record alone; overflow counts gcell edges over the adjusted capacity, each with free tracks; uncommitted changes"
