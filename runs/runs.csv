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
top-K,a7ed54d,pbc_top,3_place,-30.0,-30.0,,,,4115.8,38455,"chains stitched at the top on scan bits 32 to 39 and the bank views of a stitched bank; flow SDC; test_mode from x = 216 um on the north edge to u_stagger.gate_enable_q[3]; uncommitted changes"
top-L,a7ed54d,pbc_top,3_place,0.0,0.0,,,,,38797,"stagger controller held at the southwest corner, test_mode and scan_en at the west end of the north edge; flow SDC worst +20.5 ps; uncommitted changes"
top-M,a7ed54d,pbc_top,4_cts,-644.5,-177142.1,,,,,,"trunks of 4 x 102 um, one tree call on the tap, the gate outputs and the mux output; top registers 601 to 909 ps at SS; hold repair stopped at the buffer cap (RSZ-0060); rejected; uncommitted changes"
top-N,a7ed54d,pbc_top,6_final,-173.9,-14312.8,7.3,3357,0,,,"resynthesis on the new bank views; gate trees first, bank trunks of 11 steps; top registers up to 796 ps at SS; func SDC at SS, hold at FF; final report stopped at PSM-0021 and the GDS merge found no bank GDS; uncommitted changes"
top-P,a7ed54d,pbc_top,4_cts,-142.5,-1665.5,2.1,,,,,"clock gates moved to their registers, one tree behind the kept trunks, BUFx24 root, steps up to 150 um, bank trunks of 5 steps; top registers 528 to 562 ps at SS; flow SDC; uncommitted changes"
top-Q,a7ed54d,pbc_top,4_cts,-178.4,-4516.6,10.4,,,,,"a copy of each clock gate for every 80 um of its registers; gate enables worse; rejected; uncommitted changes"
top-R,a7ed54d,pbc_top,4_cts,-142.5,-1665.5,2.1,,,,,"-useful_skew 60 on top-P; no change; rejected; uncommitted changes"
top-S,a7ed54d,pbc_top,6_final,-100.0,-2102.3,-8.2,2033,0,,,"top-P routed to GDS with the bank GDS merged; func SDC at SS, hold at FF; capture at SS -2170.2 ps at u_bank0/scan_en through the placement's enable tree of 22 levels; uncommitted changes"
top-T,a7ed54d,pbc_top,4_cts,-215.2,-5148.4,8.8,,,,,"enable's case analysis removed after the tree, the placement's enable tree repaired in place; rejected; uncommitted changes"
top-U,a7ed54d,pbc_top,4_cts,-92.4,-1153.4,2.5,,,,,"group scan enable tree built after the tree: two spines, 17 buffers, 98 groups; capture at SS -60.9 ps; flow SDC; uncommitted changes"
top-V,a7ed54d,pbc_top,4_cts,-176.5,-2813.6,10.3,,,,,"enable spines with steps of 70 um; rejected; uncommitted changes"
top-W,a7ed54d,pbc_top,6_final,-132.6,-2279.0,-2.0,1841,0,6902.4,63651,"top-U routed to GDS with the bank GDS merged; func SDC at SS, hold at FF; capture SS -51.7 ps, shift SS -52.5 ps, test-mode hold FF -4.7 ps; insertion 590 ps and spread 71 ps at SS with the bank view; overflow counts gcell edges over the adjusted capacity, each with free tracks; no sign-off run; uncommitted changes"
top-X,9253afc,pbc_top,6_final,-134.6,-2244.0,-2.7,,,6902,63651,"first whole sign-off run (runs/008): func SS setup -134.6 ps, shift -41.4 ps, capture -44.9 ps, FF hold -5.8 ps in the test modes; VSS drop 2.06%; DRC, LVS, routing, levels and every netlist check pass"
top-Y,68c5d28,pbc_top,6_final,-100.5,,-4.7,,,,,"map read through a capture register; sign-off timing only: func SS -100.5 ps on ing_tvalid to the ingress clock gate, 107 ends; shift and capture pass with the new exceptions; uncommitted changes"
top-exp3,047d325,pbc_top,6_final,-92.5,,-6.7,,,,,"port readies off clock gates, free list copies, M8 and M9 at 2.0 um, soft channel blockages; sign-off timing: func SS -92.5 ps (ing_tlast to ready_q), capture SS -66.0 ps (bank 0's enable); uncommitted changes"
top-exp4,047d325,pbc_top,3_place,,,,,,,,"write bus registers fenced between the banks' middles; global routing overflowed at the channels (950 to 1,175 nets against 808 tracks); rejected; uncommitted changes"
top-exp15,047d325,pbc_top,6_final,-51.1,,-19.7,0,,,,"repair after global routing skipped; sign-off timing func SS -51.1 ps (write bus to bank 3), 41 ends; VSS drop 1.185%; uncommitted changes"
top-exp20,047d325,pbc_top,eco,-29.1,,,0,,,,"setup margin 60 ps after the tree, hold ECO; sign-off func SS -29.1 ps, 13 ends; uncommitted changes"
top-exp21,047d325,pbc_top,eco,4.8,0.0,2.8,0,0,,34565,"setup margin 100 ps after the tree, hold ECO at 6 threads; sign-off slack passes in every mode and corner; the committed build (67e83a2) gave an equal DEF"
top-exp22,047d325,pbc_top,6_final,-160.0,-10383.5,,,,,,"registered head of the release queue on top of exp21; flow report only; rejected; uncommitted changes"
top-2,3971e64,pbc_top,4_cts,,,,,,,,"controller branch, SLVT BUFx16f trunks in four steps, SLVT tree; placement estimate SS: controller 332 ps, top flops 445-468, bank pins 232-250; largest register slew 79.3 ps; bank views of run 010; uncommitted changes"
top-grtA,3971e64,pbc_top,5_1_grt,-200.2,,,,,,,"stock repair after global routing on top-2: 34,218 buffers in 28,635 nets (17,124 nets into or over the banks, 5,627 long wires, 7,650 narrow), 14,175 setup and 4,320 hold buffers; rejected; uncommitted changes"
top-grtC,3971e64,pbc_top,5_1_grt,51.4,,-10.5,,,,,"slew and load repair left out, setup and hold repair alone: -102 to +53.7 ps with no buffer, 16,842 cells resized; flow estimate; uncommitted changes"
top-3,3971e64,pbc_top,eco,-32.9,,6.8,0,,,,"LVT tree, hook repairs setup and hold on the routes (7,621 hold cells); sign-off timing: rd_req inputs carry 242 ps of delay cells at SS; port skew 30.6 ps; bank views of run 010; uncommitted changes"
top-5,3971e64,pbc_top,eco,-50.1,,,0,,,,flow hold margin 5 ps; sign-off setup func SS -50.1 ps on rd_req inputs (118 ends); read dispatch registers 40 ps after the port mean at FF; uncommitted changes
top-7,3971e64,pbc_top,eco,-1.3,,-3.1,0,,,,"hold left out of the repair after global routing; ECO hold with 1,279 cells; sign-off setup -1.3 ps (rd_req_addr[37]), hold -3.1 ps; uncommitted changes"
top-eco8,3971e64,pbc_top,eco,-40.9,,12.9,,,,,ECO with the slow corner loaded and a 20 ps setup margin there: setup at SS +14.5 to -40.9 ps; rejected; uncommitted changes
top-12,a8cd844,pbc_top,eco,-185.6,,,,,,,"east column trunk and tap, bank trunks 510 um in five steps, new bank views: the top's registers at 560 to 595 ps at SS; 46 pins over the slew limit; rejected; uncommitted changes"
top-13,a8cd844,pbc_top,eco,-7.2,,-6.5,0,,,,"east tap dropped; sign-off setup -7.2 ps (rd_rel_id[4], an ECO delay cell on the port's net drove 12 fF at 286 ps slew), hold -6.5 ps; uncommitted changes"
top-15,efaa7a0,pbc_top,6_final,-87.3,,,,,,,port buffers BUFx4 kept under dont_touch: tail_ready to the packet gate's enable -137.6 ps at global route; rejected; uncommitted changes
top-16,efaa7a0,pbc_top,eco,-25.7,,,0,,,,"*xp* barred at the top: port buffers BUFx3, electrical and hold pass, setup -25.7 ps on the release queue's ready; uncommitted changes"
top-18,62b6615,pbc_top,eco,-218.0,,,,,,,ready without the pop: tail_ready to the packet gate's enable -218 ps (estimate); the gate went to register enables; uncommitted changes
top-20,8b170e2,pbc_top,eco,-4.3,,,0,,,,"packet registers on enables: sign-off setup -4.3 ps on scan_in[36] into a configuration register, against an 833 ps bound from the top's 603 ps mean arrival; uncommitted changes"
top-21,8b170e2,pbc_top,eco,0.0,0.0,,0,,,,"top trunk 170 um in two steps: sign-off slack, electrical and clocks pass; flat timing func SS insertion 556.9 ps, skew 94.3 ps with the controller"
bank-b0,3971e64,pbc_bank,6_final,,,,,,,,"fresh build on the changed RTL: utilization 55.12%, 3,994 hold buffers (scan 2,216, functional 1,273, SRAM 505); uncommitted changes"
bank-b3,5242046,pbc_bank,6_final,50.8,,1.5,,0,2549.7,,"scan hops gathered by leaf, SLVT tree, hold margin 6 ps: utilization 54.29%, 1,009 hold buffers, mean arrival SS 182.2 ps"
bank-m12,f004d97,pbc_bank,6_final,4.0,,7.0,,,,,"hold margin 12 ps: sign-off setup +4.0 ps, hold +7.0 ps, utilization 54.39%"
bank-xp,f004d97,pbc_bank,6_final,,,,,,,,"*xp* barred: timing passes, utilization 54.61% against 54 +/- 0.5; rejected; uncommitted changes"
bank-013,5546066,pbc_bank,6_final,34.1,0.0,8.3,0,0,2544.3,15746,"make signoff from a clean clone: SIGNOFF PASS, 29 checks; release run PASS; utilization 54.25%"
top-013,5546066,pbc_top,eco,37.8,0.0,0.6,0,0,5630.0,35199,"make signoff from a clean clone: FAIL on sdc and record settings, corrected in 7453bb9 and 9188d62; release run on the same build with 9188d62: see runs/013"
top-tapfixed,,pbc_top,5_1_grt,-57.0,,,,,,,"tap held in place instead of moved to the tree's root: one more tree level, the top's registers 30 ps later, in-flight paths at -57 and -49 ps at SS in the layout tool's view; uncommitted changes between 312999c and ea479ac; rejected"
top-vtfirst,,pbc_top,eco,9.8,0.0,9.2,,,,,"VT swap before the hold ECO: SLVT 3.0%; sign-off --only slack,clocks,electrical passed, setup +9.8 ps at SS from tail_ready to u_ingress.r1_data[119]; uncommitted order of 5d626c1's steps; rejected for the order of 5d626c1"
top-holdpin,5d626c1,pbc_top,eco,21.1,0.0,9.2,,,,,"hold delay cells at the input pin of the hold path with the most setup slack: tail_ready paths from about +21 to +29.6 ps and more, worst unchanged at +21.1 ps on rd_req_addr[22] (layout tool's view); uncommitted change to eco_hold.tcl; not kept"
bank-014,5d626c1,pbc_bank,6_final,34.1,0.0,8.3,0,0,2544.3,15746,"make signoff from a clean clone: SIGNOFF PASS, 29 checks; release run PASS; utilization 54.25%; bank inputs as in run 013"
top-014,5d626c1,pbc_top,eco,20.1,0.0,8.9,0,0,5665.7,35200,"make signoff from a clean clone: FAIL on the record check alone (setup recorded from run 013), set in 6ae9a00; release run PASS, 31 checks; SLVT 3.3%; flat insertion 519.5 ps, skew 57.3 ps at SS"
bank-015,fc32b30,pbc_bank,6_final,34.1,0.0,8.3,0,0,2544.3,15746,"make signoff from a clean clone of the release commit: SIGNOFF PASS, 29 checks; release run PASS; layout identical to run 014"
top-015,fc32b30,pbc_top,eco,20.1,0.0,8.9,0,0,5665.7,35200,"make signoff from a clean clone of the release commit: SIGNOFF PASS, 31 checks; every own check passes; layout identical to run 014"
bank-016,3aaf1d2,pbc_bank,6_final,34.1,0.0,8.3,0,0,2544.3,15746,"make signoff from a clean clone of the release 1.2 commit: SIGNOFF PASS, 29 checks; release run PASS; release 1.1's bank, rebuilt identical"
top-016,3aaf1d2,pbc_top_eco,counters,20.0,0.0,8.9,0,0,5675.4,35303,"counter ECO on release 1.1's final top: 103 cells added, 0 removed or moved, 197 nets routed, 0 of 38169 other nets' wiring changed; make signoff from a clean clone: SIGNOFF PASS, 31 checks; worst path through the new gates +25.3 ps at SS"
bank-017,3aaf1d2,pbc_bank,6_final,1.2,0.0,8.2,,,,,"release 1.2's bank from the clean-clone build of run 016 timed with clk at 800 ps by make grade-paths (layout tool): worst rd_rsp_ready to u_queue.count[1]; +34.2 ps at 833 ps; layout unchanged"
top-017,3aaf1d2,pbc_top_eco,counters,-13.4,-95.8,8.9,,,,,"release 1.2's top from the clean-clone build of run 016 timed with clk and its one-period bounds at 800 ps by make grade-paths (layout tool, bank views): 16 failing ends, 15 of them behind release 1.1's hold ECO cells; +19.6 ps at 833 ps; layout unchanged"
bank-018a,ab3d293,pbc_bank,6_final,25.7,0.0,-1.9,,,,,"release 2.0's first build, core period 800 ps in the layout constraints, release 1.2's scripts otherwise: sign-off setup +25.7 ps at SS at both periods, hold -1.9 ps at FF on wr_data[503]; hold margins of 18 and 15 ps mended it at 54.69% and 54.60% utilization; not kept (runs/018, sections 1 and 2)"
top-018a,ab3d293,pbc_top,eco,-2.4,,4.2,,,,,"release 2.0's first build: sign-off setup -2.4 ps at SS at 800 ps and +30.6 ps at 833 ps, hold +4.2 ps at FF, rd_req_addr[22] behind 132 ps of hold cells; not kept (runs/018, section 1)"
bank-018,91b5e88,pbc_bank,6_final,25.6,0.0,0.0,,,2562.7,16001,"bank keeps 283 ps of each port path and 383 ps for the scan enable tree at either period: sign-off setup +25.6 ps at SS at both grades, hold +0.02 ps at FF on input ports (+4.3 ps inside), utilization 54.36%; kept (runs/018, section 2)"
top-018b,7703ccb,pbc_top,eco,-19.7,,6.2,,,,,"bank trunks folded at a buffer with release 1.1's hold stage: banks' pin arrivals spread 5.0 ps at SS before the hold stage; sign-off setup -19.7 ps at SS at 800 ps behind seven hold cells; hold stage replaced (runs/018, section 3)"
top-018c,944e874,pbc_top,eco,-7.3,,5.4,,,,,"hold stage at both corners with every input port's cell on the port register's D pin: sign-off setup -7.3 ps at SS at 800 ps on four ends, +25.7 ps at 833 ps, hold +5.4 ps at FF, 1,515 delay cells; earlier base; not kept (runs/018, section 4)"
top-018,2539005,pbc_top,eco,11.6,0.0,6.0,,,,,"hold stage keeps both grades' setup where it can, trying the hold path's first four pins: sign-off setup +11.6 ps at SS at 800 ps and +44.6 ps at 833 ps (func), hold +6.0 ps at FF, 1,640 delay cells, SLVT 8.9% after the VT stage; kept (runs/018, sections 4 and 5)"
bank-019,e1f7ef6,pbc_bank,6_final,25.6,0.0,0.0,0,0,2562.7,16001,"make signoff from a clean clone: SIGNOFF PASS with --release at 1.2 GHz and 1.25 GHz, 29 checks each; setup +25.6 ps at SS at both grades, hold +0.02 ps at FF; power 35.55 and 53.07 mW; layout byte for byte run 018's"
top-019,e1f7ef6,pbc_top,eco,11.6,0.0,6.0,0,0,5506.9,35724,"make signoff from a clean clone: SIGNOFF PASS with --release at 1.2 GHz and 1.25 GHz, 31 checks each; func setup +44.6 ps (833 ps) and +11.6 ps (800 ps) at SS, hold +6.0 ps at FF; power 185.17 and 259.97 mW; layout byte for byte run 018's"
top-020,1eba02a,pbc_top,id,11.6,0.0,6.0,,0,5506.9,35724,"ID register ECO on release 2.0's final top, trial up to M7 and route up to M5: 5 spare gates of group 26 used, 16 nets changed (5 new, 7 gain a pin, 4 lose one), no cell added, moved or resized, 0 routing and layout violations, no shape on V5 to M9 added or removed, masks M1 to M5 and V1 to V4; sign-off setup +11.6 ps at SS at 800 ps and hold +6.0 ps at FF (--only timing), equiv and frozen pass (runs/020)"
bank-021,5c0cdf7,pbc_bank,6_final,25.6,0.0,0.0,0,0,2562.7,16001,"make signoff from a clean clone: SIGNOFF PASS with --release at 1.2 GHz and 1.25 GHz, 29 checks each; layout release 2.0's (DEF as run 019); power 35.55 and 36.93 mW with the kit views' SRAM power at both grades (53.07 mW at 1.25 GHz in run 019)"
top-021,5c0cdf7,pbc_top,id,11.6,0.0,6.0,0,0,5506.9,35724,"make signoff from a clean clone: pbc_top_eco SIGNOFF PASS with --release at 1.2 GHz and 1.25 GHz, 31 checks each; func setup +44.6 ps (833 ps) and +11.6 ps (800 ps) at SS, hold +6.0 ps at FF; 0 cells added, removed, moved or resized, 16 nets routed again, V5 to M9 unchanged; power 185.17 and 192.28 mW; ECO DEF as run 020"
bank-022,5ff9522,pbc_bank,6_final,25.6,0.0,0.0,0,0,2562.7,16001,"make signoff from a clean clone with the memory fault cases in the bench: SIGNOFF PASS with --release at 1.2 GHz and 1.25 GHz, 28 checks each and lock passed apart; mutants 96.7% (29 of 30), control 100%, survivor 27 now caught; layout and figures as run 021"
top-022,5ff9522,pbc_top,id,11.6,0.0,6.0,0,0,5506.9,35724,"make signoff from a clean clone with the memory fault cases in the bench: pbc_top_eco SIGNOFF PASS with --release at 1.2 GHz and 1.25 GHz, 30 checks each and lock passed apart; mutants 100% (30 of 30), control 100%, survivor 6 now caught; ECO DEF and figures as run 021"
