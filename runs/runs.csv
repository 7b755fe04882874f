run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cell_area_um2,note
place-4lanes,5604a95,detailed placement,-12.61,-10451.06,,not routed,not routed,4961704,1060805,flow mode at ss_100C_1v60 from the stage report; worst path ring_rst_n to ring_in_ready through the test_mode bypass; utilization 55.8%
place-2lanes,7127b11,detailed placement,-0.06,-1.37,0.27,not routed,not routed,5511756,818835,func mode at ss_100C_1v60 with placement parasitics and ideal clocks (scripts/report_timing.tcl); utilization 45.9%
place-ci,116576e,detailed placement,0.00,0.00,0.34,not routed,not routed,5511756,820511,CI's own flow from a clean checkout; func and shift at ss_100C_1v60 with placement parasitics and ideal clocks; utilization 45.9%; 647 spare groups (7.89%)
full-cts-1,285a449,cts (stopped),not reached,not reached,not reached,not routed,not routed,not taken,not taken,stopped after two minutes in the stock metrics report after the tree; no database; SKIP_REPORT_METRICS=1 from then on
full-cts-2,285a449,cts,-0.04,-0.30,0.05,not routed,not routed,not taken,not taken,flow mode with placement parasitics and both corners loaded; SKIP_REPORT_METRICS=1 on the command line; worst endpoint a spare flop's SCE; clk arrival spread 1.605 ns at ss_100C_1v60
full-grt,285a449,grt,-0.157,-2.0,0.050,0,not detail routed,7389697,856147,flow mode with global-route parasitics before 13920 antenna diodes; 18 nets still over the antenna rule; areas after the diodes with the core box as core area
full-route,285a449,route (stopped),0.29,0.00,0.02,0,52755,7389697,856147,stopped in the second detailed-route iteration for time; DRC is the first pass's count; timing of 5_1_grt.odb in func mode (worst of ss_100C_1v60 and ff_n40C_1v95) with placement parasitics; core area is the core box
place-base,c083c07,detailed placement,0.25,0.00,0.05,not routed,not routed,5511756,757720,flow mode after the tree hook (cts-base-4) with placement parasitics; placement itself 22 min 34 s; 623 spare groups (7.61%); utilization 45.9%
place-dense,c083c07,detailed placement,not taken,not taken,not taken,not routed,not routed,5511756,not taken,PLACE_DENSITY 0.62 to judge the spare share: 574 groups against 623 at 0.50; not taken further
cts-base-1,9909086,cts,-0.53,-65.52,0.05,not routed,not routed,5511756,not taken,gated branches balanced; reset and scan_en chains found; the reset tree hook's lists were procedure-local and left the old chain (fixed in 448617c)
cts-base-3,448617c,cts,-0.52,-62.5,0.05,not routed,not routed,5511756,not taken,reset tree built (recovery +6.46 ns at ss); flow repair held on SCE pins behind the scan_en chain
cts-base-4,255cc2b,cts,0.25,0.00,0.05,not routed,not routed,5511756,not taken,scan_en tree built; flow mode with placement parasitics and both corners loaded; 598 hold buffers
grt-base-4,255cc2b,grt (failed),not taken,not taken,not taken,94,not routed,5511756,not taken,met1 adjustment 0.6: 94 edges overflowed in the channel south of the table SRAMs
grt-base-5,049424d,grt,0.021,0.00,0.041,0,not routed,5511756,not taken,met1 adjustment 0.45; flow mode with global-route parasitics; antenna repair left 84 violations
route-base,f3644b0,route and finish,-0.443,-8.421,-0.017,0,0,5511756,827803,detailed route 0 violations after 11 passes and two antenna rounds (130 min at 8 threads); timing from signoff-full1 (func at ss_100C_1v60; hold at ff_n40C_1v95); cell area from make spare-check
eco-1,5f01183,repair round and finish,-0.867,-27.69,0.050,0,0,5511756,829375,worst setup is shift mode (ring_rst_n bypass paths; func met); hold met at every corner; 191 slew and 32 capacitance pins over at ss; timing from signoff-eco1; cell area from make spare-check
eco-probe,e6b59f8 (before),timing probe,-0.231,not taken,not taken,0,0,5511756,not taken,"global-route estimates on the database of eco-1 in func mode, against +0.093 ns from sign-off's extraction; shift -0.513 against -0.867; port register u_lanes/volt[43] 0.24 ns before the mean clock arrival, against 0.53 with the extracted parasitics (openroad, both corners loaded)"
eco-2,e6b59f8 (earlier form),repair round and finish,-0.108,-0.797,0.041,0,0,5511756,not taken,"second form of the round, without the second slew pass, the drive buffers and the level-net moves; shift setup and port skew met; 191 slew and 25 capacitance pins over at ss; clock slew 168 ps at 8 pins; figures from signoff-eco2a (slack, electrical and clocks only)"
eco-3,e6b59f8,repair round and finish,not taken,not taken,not taken,0,not taken,5511756,not taken,"clean checkout; sign-off stopped after 19 checks: slack passed but parasitics failed on six unrouted clock nets of the clock edits, so the slack figures do not stand; 102 slew and 3 capacitance pins over at ss (runs/signoff_eco3.txt)"
eco-4,0c8291d,"repair round, routing completion and finish",0.109,0.00,0.050,0,0,5511756,864820,"clean checkout; routing completion at ece3a34 found no net without a wire; figures from signoff-clean: setup +0.109 ns func and +1.218 ns shift at ss, hold +0.050 ns at ff; 205 slew pins (189 on antenna diodes of 11 nets) and 5 capacitance pins over; DRC and LVS pass"
clean-2,4125cb5,"whole flow, sign-off and own checks",0.109,0.00,0.050,0,0,5511756,864820,"one uninterrupted make signoff in an empty clone with an empty HOME, 269 min 27 s (synthesis 3, placement 15, tree 4, global route 20, detailed route with antennas 103, finish 6, extraction 2, repair round 45 and its report and GDS 6, routing completion 5, sign-off 56, own checks 4); figures from signoff-clean2, equal to those of signoff-clean; SIGNOFF OPEN with 27 checks passed, record among them (runs/signoff_clean2.txt)"
eco-5,f3c1dc7 (before),repair round and routing completion,0.140,0.00,0.041,0,0,5511756,not taken,"working build at six threads: the round with slew and capacitance margins of 20%, before its procedures moved to flow/eco_lib.tcl; figures from signoff-eco5 (parasitics, electrical and slack only): 29 slew pins on three nets (worst 1.73 ns, a 1.55 mm write-data net with 36 diodes) and capacitance at one pin at ss and one SRAM read-data pin at tt"
routes-probe,f3c1dc7 (before),electrical pass,not taken,not taken,not taken,0,not taken,5511756,not taken,"the electrical pass on the database of eco-5, stopped by hand during its antenna rounds; OpenRCX with the kit's rules read the same slew as sign-off at the same pins before the pass (1.73 ns at the diodes of the 1.55 mm net)"
eco-6,aa3e3be,"repair round, electrical pass, routing completion and finish",0.103,0.00,0.045,0,0,5511756,867150,"working build, placement and routing kept by content stamps; the round rerouted 1,463 nets, the electrical pass 40; figures from signoff-eco6: SIGNOFF OPEN with 27 checks passed; 20 slew pins on the 1.55 mm net (1.637 ns) and one capacitance pin at ss (u_refactor/_23908_/Y, 11.35 fF against 10.08, a driver that the pass gave a buf_8 as within 5% of its limit); runs/signoff_eco6.txt"
clean-3,0a83052,"placement, tree, global route (stopped in detailed route)",-0.381,-104.0,not taken,0,not routed,5511756,not taken,"empty clone, twelve threads; 20% slew and capacitance margins at every repair strung up to twelve buf_6 on SRAM read-data nets; flow-mode WNS and end-point TNS after the repair at global routing (runs/closure.rst); stopped by hand"
dens62,17634d0,detailed placement,not taken,not taken,not taken,not routed,not routed,5511756,751494,"working build, three threads, placement density 0.62: spare cover 468 groups, 5.79% of cell area, 10 logic cells beyond 60 um; not taken further"
clean-4,e6f4f40,"whole flow, sign-off and own checks",-0.712,-4.923,0.048,0,0,5511756,856102,"one uninterrupted make signoff in an empty clone with an empty HOME at twelve threads; global route without overflow (flow-mode WNS -0.078 after its repair); detailed route 96 min to 0 violations and 0 antenna violations; figures from signoff-record4 and signoff-clean4: setup misses at 19 SRAM read-data registers (18 in u_bank_thr0), slew met everywhere, one SRAM pin over capacitance, one clock pin over the clock slew limit at tt (runs/closure.rst, runs/signoff_clean4.txt)"
respin-try4,02d0c1e,respin routing on the final database of clean-4,-3.061,not taken,not taken,not taken,0,5511756,not taken,"scratch folder, three threads; flag (9 gates, 19 nets) and clamp (25 gates, 67 nets) routed with every other net held: 0 violations, 0 antenna violations, 0 other nets changed; WNS is the clamp path pivot[18] to u_recip/normal[23] with OpenRCX max parasitics in func at ss_100C_1v60 (runs/closure.rst); unheld planted fault moved 26 nets and failed"
clean-5,80fc195,"whole flow, sign-off and own checks",0.173,0,0.052,0,0,5511756,842558,"empty clone of e3264e5 with an empty HOME at twelve threads, restarted at ac2948d and resumed in the same clone after each repair-round fix up to 80fc195 (placement to detailed routing from ac2948d kept), sign-off with the pending list of 9edd960; capture registers at their read pins; detailed route 58 min to 0 violations; figures from signoff-record5 and signoff-clean5: setup met, one SRAM pin over capacitance, five clock pins over the clock slew limit and one port register over the port skew limit (runs/closure.rst)"
clean-6,d6ec8f2,"whole flow, sign-off and own checks",0.112,0,0.049,0,0,5511756,842323,"one uninterrupted make signoff in an empty clone with an empty HOME at twelve threads, 283 min, exit status 2; registers off clock trunks, drive-4 clamp clusters; detailed route 58 min to 0 violations; figures from signoff-clean6 (WNS is shift mode, func +0.369): SIGNOFF FAIL with 27 passed, test_mode port net over slew (1.661 ns) and two port registers over port skew (0.604 ns late) (runs/closure.rst, runs/signoff_clean6.txt)"
clean-7,fd7a6c3,"routes stage again, sign-off and own checks",0.109,0,0.004,0,0,5511756,842325,"clone of clean-6 pulled to fd7a6c3: placement to the repair round kept, routes stage redone (port net diodes to the port buffer output, two late port registers to an earlier leaf), stopped by hand at the respin, then make signoff-base at six jobs; SIGNOFF FAIL with 28 passed, clocks now met, electrical failed on the test_mode port buffer output net (1.711 ns); hold +0.004 ns on a spare group chain path (runs/closure.rst, runs/signoff_clean7.txt)"
try8,fd7a6c3 and the buf_8 edit of 1f4d1b7,routes stage and electrical only,not taken,not taken,not taken,0,not taken,5511756,not taken,"working build, six threads: routes stage with the test_mode port buffer sized to buf_8, on the repair round database of clean-7; signoff --only electrical: no pin over slew or capacitance at any corner; spare pair move and other checks not run (runs/closure.rst)"
clean-8,bfada2c,"routes stage again, sign-off and own checks",0.137,0,-0.001,0,0,5511756,842340,"clone of clean-7 pulled to bfada2c: placement to the repair round kept, routes stage redone in 28 min (test_mode port buffer at buf_8, spare flip-flop pair moved together), then make signoff-base at eight jobs, 61 min, exit status 2; SIGNOFF FAIL with 28 passed, electrical and clocks met, slack failed on one hold endpoint at ff_n40C_1v95 (spare_g127_flop1 to spare_g380_flop0/SCD, -0.001 ns); WNS is shift mode, func +0.369; cell area as the record check prints it, to four digits (runs/closure.rst, runs/signoff_clean8.txt)"
clean-9,b016ef2,"routes stage again, sign-off and own checks",0.137,0,0.051,0,0,5511756,842365,"clone of clean-8 pulled to b016ef2: placement to the repair round kept (from clean-6), routes stage redone in 32 min with a hold pass after the port skew moves (3 hold buffers), then make signoff-base at eight jobs, 57 min, exit status 0; SIGNOFF PASS lmm with 29 passed (lock not applicable in the clone); spare-check open as pending; WNS is shift mode, func +0.369 (runs/closure.rst, runs/signoff_clean9.txt)"
respin-9 flag,fbc384b (sign-off at fdd55fc),"metal-only flag respin on clean-9's final database, sign-off and own checks",0.136,0,0.052,0,0,5511756,842365,"clone of clean-9: make respin-build at six threads; flag routed at its second attempt (2 violations at spare pins in the first), 21 nets, 0 other nets or cells changed; signoff-respin9-flag SIGNOFF PASS lmm_eco with 29 passed (record written, not compared); scan-shift and xcheck pass; clock arrivals within 1.85 ps; layer XOR fails on li1 (0.00255 um2) (runs/closure.rst, runs/signoff_respin9_flag.txt)"
respin-9 clamp,35d3931,metal-only clamp respin on respin-9's flag,not taken,not taken,not taken,0,5 router violations,5511756,not taken,"clone of clean-9: 25 gates, logic check 0 misses; first routing attempt ended with 5 violations (Q_N pins of pivot bits 13 and 16 and spare_r0_nor4b's output under held met1); second attempt found no free nor4_1; respin_both not built (runs/closure.rst)"
respin-10 flag,2bf9860,"metal-only flag respin on clean-9's final database with li1 kept, own checks",not taken,not taken,not taken,0,0,5511756,842365,"clone of clean-9 pulled to 2bf9860: make respin-build at twelve threads; flag (read mux on the inverted status decode) routed at its second attempt, 20 nets, 7 li1 patches, no new li1, 0 other nets or cells changed, 0 violations on touched nets, 0 antenna violations; its sign-off session was ended by the out-of-memory killer beside the both session, so no sign-off; layer XOR passes (li1 same), scan-shift and xcheck pass; clock arrivals within 3.12 ps (runs/closure.rst, runs/respin10_flag_xor.txt)"
respin-10 both,2bf9860,"metal-only clamp respin on respin-10's flag, sign-off",0.095,0,0.052,0,0,5511756,842365,"clone of clean-9: clamp routed at its second attempt with 27 gates (spare_r0_nor4b barred after the first), 66 nets, 19 li1 patches, no new li1; logic check 0 misses; make respin-clamp-fault caught its planted load; clock arrivals within 4.17 ps; signoff-respin10-both SIGNOFF FAIL lmm_eco with 29 passed and rtl failed (unpartnered registers in modules that neither patch touches, in a session under memory pressure; rtl alone on the same inputs then passed); layer XOR passes (li1 same); WNS is the clamp path in func at ss_100C_1v60 (runs/closure.rst, runs/signoff_respin10_both.txt)"
clean-10,8429bdd,"make signoff from an empty clone beside the lock folder",0.137,0,0.051,0,0,5511756,842365,"empty clone of 8429bdd at /work/clean10, empty HOME, twelve threads, 366 min (25 of them stopped by hand while respin-10's sign-offs ran), exit status 2; SIGNOFF PASS lmm with 30 passed (lock compared and passed); scan-shift, xcheck, utilization pass, spare-check open as pending; the routed database equals clean-9's but for two net names that carry the source path; its respin (the code of 8429bdd) repeated respin-9 (clamp not routed) and its respin sign-off was ended by hand to keep the base's session alone in memory; WNS is shift mode, func +0.369 (runs/closure.rst, runs/signoff_clean10.txt)"
respin-10 both (second sign-off),2bf9860,"sign-off of respin_both alone",0.095,0,0.052,0,0,5511756,842365,"clone of clean-9, same respin_both database as respin-10 both: signoff-respin10-both2 alone at six jobs, 76 min, exit status 0; SIGNOFF PASS lmm_eco with 30 passed (rtl 7 of 7; lock not applicable in the clone); 0 cells changed, 88 nets rerouted; WNS is the clamp path in func at ss_100C_1v60 (runs/closure.rst, runs/signoff_respin10_both2.txt)"
release-1.0a,45199e7,"make signoff with the flow stages kept, sign-off and own checks",0.137,0,0.051,0,0,5511756,842365,"clone at /work/clean10 beside the lock folder, build linked to clean-10's cache folder, empty HOME, twelve threads; flow stages kept (inputs' content unchanged); base sign-off SIGNOFF PASS lmm with 30 passed; respin_both's GDS merge failed because under -j2 it ran beside its final report (fixed in 824147d); stopped by hand as the flag's sign-off started (runs/release.rst)"
release-1.0b,824147d,"make signoff with the flow stages kept, sign-off and own checks",0.137,0,0.051,0,0,5511756,842365,"same clone and cache folder; base sign-off signoff-release SIGNOFF PASS lmm with 30 passed (figures equal signoff-clean10's); scan-shift, xcheck, utilization pass, spare-check open; both respin variants routed on respin-10's spare cells; cut off in the flag's sign-off session when the machine was replaced, and its reports went with it (runs/release.rst)"
release-1.0,62f9b72 (flow at 303bff1),"make flow-routes from an empty build, then make signoff: sign-off and own checks of lmm and both respin variants",0.137,0,0.051,0,0,5511756,842365,"empty clone at /work/clean10 beside the lock folder, empty build folder and HOME, twelve threads; make flow-routes at 303bff1 100 min, then make signoff at 62f9b72 (stages kept, no stage input changed) 99.6 min, exit status 0; signoff-release SIGNOFF PASS lmm 30 passed; signoff-release-flag SIGNOFF PASS lmm_eco 31 passed (setup +0.369/+0.136, hold +0.052, 21 nets rerouted); signoff-release-both SIGNOFF PASS lmm_eco 31 passed (setup +0.095 func/+0.136 shift, hold +0.052, 88 nets rerouted); layer XOR, scan shift, four-state run pass on both variants; spare-check open as listed; WNS is shift mode, func +0.369 (runs/release.rst)"
clean-11,47051ea (bench and documents at bf44515),"make signoff from an empty build: flow, base sign-off and own checks; respin stopped",0.099,0,0.050,0,0,5511756,845480,"empty clone at /work/clean11 beside the lock folder, empty build folder and HOME, twelve threads, SIGNOFF_FLAGS=--record; flow 134 min with 0 detailed-routing violations, make signoff exit status 2 after 187 min; base SIGNOFF FAIL lmm with 28 passed, clocks failed (clock-pin slew 212.81 ps at tt against 150, 44 of 10,560 pins); scan shift, four-state run, utilization pass, spare-check open; the flag change stopped on synthesized net names of the earlier netlist, so no respin was built or judged (runs/clean11.rst, runs/signoff_clean11.txt)"
clean-12,09fc48d (routes stage at fd05acb),"routes stage redone on clean-11's repair round, then make signoff: base sign-off and own checks; respin stopped",0.099,0,-0.011,0,0,5511756,845470,"clean-11's clone and build folder, twelve threads, SIGNOFF_FLAGS=--record; make flow-routes 20 min with 0 detailed-routing violations, then make signoff with every flow stage kept, exit status 2 after 63 min; base SIGNOFF FAIL lmm with 27 passed: clock-pin slew met (147.33 ps), its pending row no longer needed; hold -0.011 ns at ff_n40C_1v95 on one scan hop into a moved register; scan shift, four-state run, utilization pass, spare-check open; the flag change found its nets (10 gates) but each of four routing attempts ended with violations, so no respin was built or judged (runs/clean12.rst, runs/signoff_clean12.txt)"
clean-13,3e3690d,"routes stage redone with the re-read parasitics, then make signoff-base: base sign-off and own checks",0.099,0,0.037,0,0,5511756,845480,"clean-11's clone and build folder, twelve threads, SIGNOFF_FLAGS=--record; make flow-routes 13 min with 0 detailed-routing violations, make signoff-base 43 min; SIGNOFF FAIL lmm with 28 passed, slack failed only on its pending hold row (nothing under it failed); hold +0.037, clock-pin slew 147.33 ps, port skew 0.442 ns; scan shift, four-state run, utilization pass, spare-check open; no respin built (runs/clean12.rst, runs/signoff_clean13.txt)"
clean-14,b309d99 (sign-off at 9b9c897),"make flow-routes from an empty build, then make signoff: base sign-off, own checks, flag session; clamp unrouted",0.178,0,0.056,0,0,5511756,842700,"empty clone at /work/clean14 beside the lock folder, empty build folder and HOME, twelve threads, SIGNOFF_FLAGS=--record; flow 123 min with 0 detailed-routing violations; base SIGNOFF FAIL lmm with 21 passed: port skew 0.659 ns at spare_g313_flop0, power, ir and goals without pending rows while the workload run fails on the factor delivery figure; flag routed at attempt 2 and its session failed the same way; the clamp's six attempts ended on a short at u_refactor/u_recip/_13441_/B; stopped after the flag's session (runs/clean14.rst)"
clean-15,e54f9aa (sign-off at bf3569c),"routes stage redone on clean-14's repair round, then make signoff",0.178,0,0.056,0,0,5511756,842703,"copy of clean-14's build folder in /work/clean15, twelve threads, SIGNOFF_FLAGS=--record; routes stage 16 min with 0 detailed-routing violations; base SIGNOFF OPEN lmm with 22 passed, port skew 0.429 ns, clock-pin slew 108.9 ps; scan shift, four-state run, utilization pass, spare-check open (runs/clean14.rst, runs/signoff_clean15.txt)"
clean-16,d1b3f93 (sign-off at 262e927),"make flow-routes from an empty build, then make signoff: base, respin_flag and respin_both sessions and own checks",0.094,0,0.034,0,0,5511756,848855,"empty clone at /work/clean16 beside the lock folder, empty build folder and HOME, twelve threads, SIGNOFF_FLAGS=--record; flow 148 min with 0 detailed-routing violations; base SIGNOFF OPEN lmm with 28 passed, only the refactor goal open (255 against 96); clock-pin slew 114.0 ps, port skew 0.384 ns, 129.1 mW, IR 0.31% (estimates); scan shift, four-state run, utilization pass, spare-check open; flag respin rebuilt by hand after its six attempts failed, SIGNOFF OPEN lmm_eco with 29 passed; clamp routed at attempt 1, respin_both SIGNOFF OPEN lmm_eco with 29 passed; layer XOR, scan shift, four-state run pass on both; make signoff exit 2 for the stopped flag build; make handoff 32 of 32 (runs/clean16.rst, runs/signoff_clean16.txt)"
