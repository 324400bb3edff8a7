run,commit,stage,clk_wns_ps,clk_tns_ps,hclk_wns_ps,hold_wns_ps,overflow,drc,std_cell_area_um2,cells,note
r01,integration snapshot (uncommitted RTL of 23:37),global placement,21.7,0,866.7,,0.0972 (placer estimate),,6329.6,45965,first full-size placement; LANES 3
r02,1a18dd4,global placement,21.69,0,866.70,,0.0972 (placer estimate),,6329.6,45965,rerun from committed files at 7 threads; identical to r01
r03,8e1dbb3,global placement,21.69,0,866.70,,0.0972 (placer estimate),,6329.6,45965,content stamps: a touch of a source rebuilt nothing
r04,1e31910,signoff (whole),85.6,0,,8.8 (FF),0 over real capacity,203 (M6.W.2),6878.2,48805,SIGNOFF FAIL: drc and record; IR 0.88%
r05,0079918,signoff (whole),67.6,0,,8.1 (FF),10 (global route against 25% derated capacity; detailed route clean),0,6869.7,48738,SIGNOFF PASS from a clean clone; IR 1.15%; power 56.0 mW
r06,bf6f4bf,signoff (whole),67.6,0,,8.1 (FF),10 (global route against 25% derated capacity; detailed route clean),0,6869.7,48738,SIGNOFF PASS from a clean clone at 7 threads with the extended bench; figures equal to r05; views check passes
r07,920f7ab,signoff (whole; --release),66.9,0,879.2,8.9 (FF),162 (global route against 25% derated capacity; detailed route clean),0,6790.5,47672,register file kept as a level in synthesis; SIGNOFF FAIL on record only (wire length and excepted endpoints moved); IR 1.10%; power 55.8 mW
r08,b139bf1,signoff (whole; --record),66.9,0,879.2,8.9 (FF),162 (global route against 25% derated capacity; detailed route clean),0,6790.5,47672,SIGNOFF PASS from a clean clone with the record renewed; own checks and views checks pass; figures equal to r07
r09,86347ab,signoff (whole; record compared),66.9,0,879.2,8.9 (FF),162 (global route against 25% derated capacity; detailed route clean),0,6790.5,47672,SIGNOFF PASS from a clean clone with the record compared (19 of 19); own checks and views checks pass; figures equal to r08
r10,03a3c3d,signoff (whole; --release),66.9,0,879.2,8.9 (FF),162 (global route against 25% derated capacity; detailed route clean),0,6790.5,47672,release 1.0: SIGNOFF PASS with --release and the record compared from a clean clone; own checks and views checks pass; figures equal to r08
r11,e5f383c,signoff (whole; record compared),66.9,0,879.2,8.9 (FF),162 (global route against 25% derated capacity; detailed route clean),0,6790.5,47672,release 1.0 repeated on the session's build: SIGNOFF PASS with the record compared (19 of 19); own checks and views checks pass
r12,01d95ab (working tree),ECO signoff (whole; --record),66.9,0,889.8,8.4 (FF),ECO: incremental global route; detailed route 0 violations,0,6800.1,47753,"first whole sign-off of the 1.1 ECO: SIGNOFF PASS (29 passed) with its record written; 183 cells added, 102 removed, 0 moved, 550 nets rerouted; own checks and views checks pass"
r13,880ae32,signoff (whole; 1.0 record compared and ECO --release),66.9,0,889.8,8.4 (FF),ECO: incremental global route; detailed route 0 violations,0,6800.1,47753,release 1.1 from a clean clone in 35 minutes: SIGNOFF PASS on 1.0 (29 passed; record 19 of 19) and on the ECO with --release (30 passed; record 19 of 19); own checks and views checks of both pass; ECO figures equal to r12
r14,e3b4799,signoff (whole; 1.0 record compared and ECO --release),66.9,0,889.8,8.4 (FF),ECO: incremental global route; detailed route 0 violations,0,6800.1,47753,release 1.1 from a clean clone in 40 minutes with the second bench round: SIGNOFF PASS on 1.0 (29; record 19 of 19) and on the ECO with --release (30; record 19 of 19); figures equal to r13; register-block mutant draw open (24 of 30; signoff/pending)
r15,ec7ea72 (record in 2776459),compact signoff (whole; --record),35.3,0,870.3,7.4 (FF),compact: global route 1907 tracks over the 25% derated capacity on 1845 edges and none over full capacity; detailed route clean,0,6871.4,48665,release 2.0 layout: SIGNOFF PASS (28 passed) with its record written; die 22758 um2 at 69.99% starting utilization; regfile read +183.7 ps 7.9% wire; clk skew 70.2 ps at SS; IR 1.27%; power 56.39 mW
r16,43cc969,signoff (whole; 1.0 and ECO records compared and compact --release),35.3,0,870.3,7.4 (FF),compact: as r15 (final DEF byte for byte equal),0,6871.4,48665,release 2.0 from a clean clone in 107 minutes: SIGNOFF PASS on 1.0 (29; DEF digest and record 19 of 19) and ECO (30; record 19 of 19) and compact with --release (29; record 19 of 19); compact SRAM lead floor open (pending); compact views failed at the chain table and passed when rerun at e2025dc
r17,e2f8048 to cf9ee83 (session build),bench round of 1.1: register-block draw (--only mutants) and its whole run (--record); gate-level simulation; unit benches,66.9,0,889.8,8.4 (FF),as r14 (1.1 final DEF equal on two clean builds),0,6800.1,47753,register-block draw 29 of 30 and 19 of 20 (was 24 of 30 and 18 of 20); first whole run of the register-block configuration failed gate-level simulation of the first scan-enable run (mended); unit benches pass on 1.0 and 1.1; final DEF digests of 1.1 and 2.0 committed
r18,cf9ee83,signoff (whole; all records compared; register-block configuration whole),35.3,0,870.3,7.4 (FF),compact: as r16 (final DEF equal to its digest),0,6871.4,48665,make signoff from a clean clone in 91 minutes: SIGNOFF PASS on 1.0 (29) and ECO (30) and the register-block configuration (30) and compact (29); three DEF digests equal; records 19 of 19; own checks and views pass except the compact SRAM lead floor (pending)
r19,43cc969 (2.0 database) and 7681b7f to f83e02c (session builds),"compact traces (sign-off timing of 2.0 and 1.1 with --only slack,clocks,electrical) and eight builds of 2.1 each judged on sign-off timing",35.3 (2.0),0,912.9 (2.0),7.4 (FF; 2.0),as r15 for 2.0,,6871.4 (2.0),48665 (2.0),"2.0 traced: clk skew 70.2 ps from the register file's entry gates on its box edges and a split leaf; lane paths lose 31 ps to a rebuffered net, not skew; match_tready 226 ps late from port logic pushed out of the west channel; early IR 4.18% from the 0.63 V reference and probabilistic activities. Builds A to H of 2.1: see r19_compact_trace.rst"
r20,f83e02c (record in 99790db),compact signoff (whole; --record),89.2,0,904.4,9.8 (FF),"compact: global route 1284 edges over the 25% derated capacity by 1384 tracks, none over full capacity; detailed route clean",0,6943.9,49520,"release 2.1 layout: SIGNOFF PASS (28 passed) with the record written; clk skew 23.5 ps at SS; every SRAM lead at or over its floor (+4.5 ps at the tree stage, +10.2 ps routed at the least); 647 hold buffers; power 56.18 mW; IR 1.28%; own checks, views and boundary checks pass; earlier record runs r20a (7681b7f) and r20b (5311965) passed on replaced layouts"
r21,99790db,signoff (whole; all records compared; compact --release),89.2,0,904.4,9.8 (FF),compact: as r20 (final DEF equal to its digest),0,6943.9,49520,"release 2.1 from a clean clone in 110 minutes: SIGNOFF PASS on 1.0 (29), ECO (30), register-block configuration (30) and 2.1 with the release bars (29); every DEF digest and record (19 of 19) compared; mutant proofs of 1.1 proved; every own check and views check passed, make exit 0; nothing pending"
r22,d6553ea9 (1.1 database) at 187c726,"1.1 timed at 1 GHz: sign-off timing (--only slack,clocks) and make ghz-trace",-109.1,-33200,,8.4 (FF),as r13,,6800.1,47753,"814 of 14425 ends fail at SS (project's trace: 833, WNS -112.0 ps); every group cell-bound; cones 18,008 cells (cap 16,713), cells on failing paths 9,498; match inputs -44.8 ps; four SRAMs under their floors, hold +15.4 ps"
r23a,187c726 (session build),3.0 attempt A: signoff stopped after the routing group (all passing),51.8,0,757.7,8.6 (FF),"global route 84 gcell edges over the adjusted capacity, all with free tracks; detailed route clean",0,,48326,"12 SLVT cells; clk skew 87.1 ps at SS from the 1.0 register-file region kept through the tree (entry gates on the box's edges)"
r23b,9df0556 (session build),3.0 attempt B: signoff (whole; --record),60.2,0,757.7,7.6 (FF),detailed route clean,0,6913.2,48215,"SIGNOFF PASS (28); skew 20.3 ps; power 66.17 mW; a scan-link buffer in front of pose_tdata[16]'s port path"
r23,e83034b (session build; record in e83034b),3.0 attempt C: signoff (whole; --record),60.2,0,757.7,7.6 (FF),detailed route clean,0,6913.0,48213,"release 3.0 layout: SIGNOFF PASS (28); skew 20.3 ps; 12 SLVT cells; power 66.17 mW; IR 1.29%; SRAM leads +14.3 ps over floor at the tree stage; 1,323 hold buffers; own checks, views, LEF table and 1.1 boundary comparison pass"
r24,e83034b (3.0 after edaf5a5),"signoff (whole; all records compared; compact and 3.0 --release)",60.2,0,757.7,7.6 (FF),3.0: as r23 (final DEF equal to its digest),0,6913.0,48213,"release 3.0 from a fresh clone: SIGNOFF PASS on 1.0 (29), ECO (30), register-block configuration (30), 2.1 (29) and 3.0 (29) with the release bars; every digest and record compared; own checks and views pass; the run stopped once at the 3.0 digest rule (include order, fixed in edaf5a5) and the clone finished the recipe after pulling the fix; CI 24 passed in 957 s; script tests 53 pass"
r25,f3f59c6 (1.1 sources),workload bench trace at clk 1.176 and 1.000 ns (make ghz-cycle-trace),,,,,,,,,"no layout; FIGURE cycles 217,273 and 217,796 reproduced; +523 cycles all before the first frame (load_table +495, apply_config +27, resets and gaps +1); job, per-point and overhead figures equal"
r26,f3f59c6 (3.0 databases),SRAM macro marks and arrivals at the tree stage and routed (scripts/sram_macro_mark.tcl),,,,,,,,,"no layout; is_macro 0 and is_memory 1 on all nine SRAMs; the builder never sees their pins; the constraints' mean counts them, 0.12 to 0.20 ps earlier; leads and floors unchanged"
r27a,uncommitted flow before 7e26fa2 (session build),3.1 attempt A: tree stage,,,,,,,,,"spares on the first placement (59 clusters); tree stopped: bank 0 bearing lead 42.2 ps under its 43.3 ps floor (5-level tree, insertion 228 to 244 ps); with a root buffer at a 10 ps margin 1,422 hold buffers; spare reach 21 cells over 20 um placed, 58 routed"
r27b,7e26fa2 (session build),3.1 attempt B: signoff (stopped at DRC),,,,,,,,,"labels through macros and drivers, pins as targets, 18 um reach (59 clusters); 3 cells over 20 um placed; root buffer at 10 ps margin gave 2,170 hold buffers, margin 0 gave 841; sign-off groups up to DRC pass, structure and equivalence with the spares included"
r27,4c91fe6 (session build; record in 4c91fe6),3.1 attempt C: signoff (whole; --record),66.8,0,765.7,8.8 (FF),detailed route clean,0,6943.0,48418,"release 3.1 layout: SIGNOFF PASS (28); 59 spare clusters, 885 cells, 115.27 um2, reach 18.60 um routed; skew 17.1 ps; 0 SLVT; power 66.19 mW; IR 1.29%; smallest SRAM lead +1.8 ps over floor at the tree stage; 1,019 hold buffers; views timed in OpenSTA after the layout tool's timer read an AO33x2 arc 6.4 ps slow"
r28,4c91fe6,"signoff (whole; all records compared; compact and 3.1 --release)",66.8,0,765.7,8.8 (FF),3.1: as r27 (final DEF equal to its digest),0,6943.0,48418,"release 3.1 from a fresh clone: SIGNOFF PASS on 1.0 (29), ECO (30), register-block configuration (30), 2.1 (29) and 3.1 (29) with the release bars; every digest and record compared; own checks, spare checks and views pass; CI 25 passed; script tests pass"
r29,d7079d5b (3.1 database; scripts in 74d66c7),trace of 3.1 before the metal-only change (make mask-trace; make mask-cones),,,,,,,,,"no layout; 3.1 ends: pending flag D +153.9 SS / +85.7 FF from pose_tready, irq +362.4 / +23.8, acc_rdata[2] +416.7 / +32.2, hold D +426.1 / +35.9; clusters 10 (3.3 um) and 54 (3.0 um); no M1 wire on any net to cut or join; resynthesis: 2 new registers, irq's suffix changed, no cone differs in function on random patterns"
r30a,uncommitted flow before 74d66c7 (session build),3.2 attempt A: change and detailed route; frozen check,66.8,0,765.7,8.8 (FF),detailed route clean,0,6943.0,48418,"12 spares used, 24 nets drawn, no M1 wire; the router moved net294 beside cluster 10 (25 nets rerouted); frozen layer/M1 failed on 24 VIA12 inside cell pins (M1 mask unchanged by the GDS comparison)"
r30,4ac3217 with the bench fix of baec258 (session build; record in baec258),3.2 attempt B: signoff (whole; --record),66.8,0,765.7,8.8 (FF),detailed route clean,0,6943.0,48418,"other wires fixed while routing: 24 nets rerouted, 0 cells added, removed, moved or resized; 28 groups pass, gatesim failed on a bench flaw (flush after a core reset), fixed in baec258 and passing alone; own proof equivalent; pose setup +118.8 ps (3.1: +150.4); power 66.19 mW; 614 functional ends moved by over 5 ps, all traced"
r31,7398977 (3.2 part at 4bc0065),"signoff (whole; all records compared; 2.1, 3.1 and 3.2 --release)",66.8,0,765.7,8.8 (FF),3.2: as r30 (final DEF equal to its digest),0,6943.0,48418,"release 3.2 from a fresh clone: SIGNOFF PASS on 1.0 (29), ECO (30), register-block configuration (30), 2.1 (29), 3.1 (29); 3.2 stopped on a make target that did not build the 3.2 sources in a clean tree, fixed in 4bc0065 and pulled into the clone, then SIGNOFF PASS on p3p_ransac_1ghz_eco (30, release bars); every digest and record compared; own checks and views pass; CI 28 passed"
r32,5ac60db,"signoff (whole, in one piece; all records compared; 2.1, 3.1 and 3.2 --release)",66.8,0,765.7,8.8 (FF),3.2: as r30 (final DEF equal to its digest),0,6943.0,48418,"release 3.2 from a fresh clone in one run (03:25 to 06:26, exit 0): SIGNOFF PASS on 1.0 (29), ECO (30), register-block configuration (30), 2.1 (29), 3.1 (29) and p3p_ransac_1ghz_eco (30); every digest and record compared; own checks and views pass; CI 28 passed; script tests 110 cases pass"
r33a,3485397 with the grade's source plumbing (second clone; 3.2 RTL),3.2 RTL through 3.1's flow: signoff (whole) and own checks,44.0,0,,9.5 (FF),detailed route clean,0,6991.1,,"dry run: 28 groups pass, record fails on setup and wire; spare check fails: 26 control cells over 20 um (repair buffers in the register-file box), 2 clusters on the other clock than their unit's"
r33b,e6e2fa1 sources with 3.1's flow (session build),3.3 attempt A: signoff (whole) and own checks,64.0,0,,9.5 (FF),detailed route clean,0,7034.8,,"SIGNOFF FAIL on the record alone (new netlist; job cycles 30,703); spare check fails: 12 control cells over 20 um (up to 37.99 um, in the register-file box), 2 clusters on the wrong clock"
r33c,f524ed1 (session build; record in 8b8617c),3.3 attempt B: signoff (whole; --record) and own checks,66.1,0,757.6,8.8 (FF),detailed route clean,0,7044.8,49320,"spare reach step and unit clocks: 12 cells moved, reach 18.31 um; SIGNOFF PASS (28); own checks and views pass; irq 139 ps later than 3.0 (irq_port away from its pin)"
r33,f37eb7d (session build; record in 151929a),3.3 attempt C: signoff (whole; --record) and own checks,54.7,0,759.2,8.4 (FF),detailed route clean,0,7042.9,49336,"irq_port and the flag beside the irq pin; SIGNOFF PASS (28); own checks pass; views passed after the views were made to follow the layout's content (bbae5ed)"
r34,151929a,"signoff (whole, in one piece; record compared; --release)",54.7,0,759.2,8.4 (FF),3.3: as r33 (final DEF equal to its digest),0,7042.9,49336,"release 3.3 from a fresh clone (15:39 to 16:15, exit 0): SIGNOFF PASS on p3p_ransac_1ghz (29, release bars); own checks and views pass; 6 mutant survivors noted"
