run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
sizing-w16,dm_tile,synth,,,,,,2941.6,0a70335,21272 cells; W = 16 kept (runs/sizing.rst)
sizing-w17,dm_tile,synth,,,,,,,0a70335,22484 cells
sizing-w18,dm_tile,synth,,,,,,,0a70335,23190 cells
place-1,dm_tile,place,-2.7,-12.1,8.3,,,3183.8,0a70335,one slot ring drove 600 loads (runs/dm_tile-place-ring.rst)
dm_tile-place-ring,dm_tile,3_place,9.4,0.0,8.6,,,3200.9,0a70335,one slot ring per user; -2.7 ps with the single ring
dm_tile-cts-stitched,dm_tile,4_cts,5.8,0.0,7.8,,,3651.4,7b4293b-dirty,chains in placement order; 3568 hold buffers
dm_tile-cts-scan-order,dm_tile,4_cts,9.5,0.0,8.3,,,3446.8,8f356f1-dirty,chains reordered by clock leaf; 761 hold buffers
dm_tile-route,dm_tile,5_global,4.8,0.0,10.0,0,,,8f356f1-dirty,global route after repair; -16.4 ps before
dm_tile-route,dm_tile,5_route,28.8,0.0,8.9,0,0,3451.4,8f356f1-dirty,one post-route repair round; its detailed route took 33 min
dm_tile-signoff-names,dm_tile,signoff,28.8,0.0,8.9,0,0,3451.4,34b1b97-dirty,scan enable nets named like their buffers: equiv and parasitics fail
dm_tile-release,dm_tile,4_cts,9.5,0.0,8.3,,,3446.8,34b1b97-dirty,rebuilt with the scan enable nets renamed
dm_tile-release,dm_tile,5_route,28.8,0.0,8.9,0,0,3451.4,34b1b97-dirty,same figures as the first routing
dm_tile-release,dm_tile,7_eco,28.8,0.0,8.9,0,0,3451.4,34b1b97-dirty,nothing open; database passed on unchanged
dm_tile-release,dm_tile,signoff,28.8,0.0,8.9,0,0,3451.4,34b1b97-dirty,open: gatesim on the top's RTL assertions; unread bc_recip[16]
place-1,dm_top,place,61.9,0.0,-40.2,,,1361.2,0a70335,ideal clocks; hold from the placed tile's view
dm_tile-release-2,dm_tile,signoff,28.8,0.0,8.9,0,0,3451.4,5c2a53b,SIGNOFF PASS: 26 passed; gatesim 22/22 with the checks qualified by the reset pins
dm_top-route,dm_top,5_global,-409.0,,,0,,,9d9b888,the free scan enable's paths into fab_clk before repair; route stopped
dm_top-route,dm_top,5_global,-297.5,,,0,,,af69981,the free scan enable's paths into the tiles (core_clk); route stopped
dm_top-route,dm_top,4_cts,22.6,0.0,9.2,,,,283cbe6,scan enable setup false in the flow; 1761 hold buffers at the tree
dm_top-route,dm_top,5_global,38.3,0.0,7.1,0,,,283cbe6,-29.2 ps before repair
dm_top-route,dm_top,5_route,62.6,0.0,-13.9,0,0,,283cbe6,detailed route 45.6 min to 0 violations
dm_top-release,dm_top,7_eco,62.4,0.0,4.7,0,0,,45760bc,4 clock leaves split; one data slew pin left
dm_top-release,dm_top,signoff,62.4,0.0,4.7,0,0,1901.3,45760bc,SIGNOFF FAIL 25 passed: equiv/rtl (config: fixed fe9841e); clocks 68.2 ps; electrical 337.7 ps
dm_top-release,dm_top,own-checks,23.8,0.0,4.7,,,,45760bc,flat timing passes; flat skew 110.6 ps at SS fails
dm_top-release-2,dm_top,7_eco,62.4,0.0,4.7,0,0,,c400e44,clock split with the delay buffer raised; repair_design at 20% margin; slew 0
dm_top-release-2,dm_top,signoff,62.4,0.0,4.7,0,0,1903.1,af8aec6,SIGNOFF PASS: 29 passed
dm_top-release-2,dm_top,own-checks,23.9,0.0,4.7,,,,af8aec6,flat timing 16/16; flat skew 110.7 ps at SS fails (limit 100)
clean-build,dm_tile,5_route,13.6,0.0,9.9,0,0,3464.4,dd6315e,clean checkout; 100 min to the tile's views at 12 threads
clean-build,dm_tile,signoff,13.6,0.0,9.9,0,0,3464.4,dd6315e,SIGNOFF PASS: 26 passed (--record; lock not applicable)
clean-build,dm_tile,release,13.6,0.0,9.9,0,0,3464.4,c106a64,SIGNOFF PASS: 28 passed (--release)
clean-build,dm_top,4_cts,,,,,,,dd6315e,padding on global routes: core sinks 492.2 to 537.1 ps; tiles' latest flops 517.3 ps
clean-build,dm_top,5_global,37.8,0.0,10.0,0,,,dd6315e,-13.5 ps before repair
clean-build,dm_top,5_route,61.1,0.0,-1.4,0,0,,dd6315e,detailed route 35 min to 0 violations
clean-build,dm_top,7_eco,,,,,,,dd6315e,clock trim of 16 buffers; detailed route stopped on DRT-1231
clean-build-2,dm_top,7_eco,,,,,,,508aad8,flat skew estimate 61.2 ps: no trim; 10 clock leaves split; 78 hold buffers; stopped in detailed routing before it finished
clean-build-3,dm_top,7_eco,,,,,,,728da00,10 clock leaves split; 78 hold buffers; detailed route stopped after over an hour when the tree stage changed
clean-build-4,dm_top,4_cts,,,,,,,10a8233,leaf clusters split again: 235 to 300 leaves; core sinks 479.1 to 535.9 ps on global routes; tiles' latest flops 510.2 ps
clean-build-4,dm_top,5_global,35.2,0.0,10.0,0,,,10a8233,
clean-build-4,dm_top,5_route,57.1,0.0,5.6,0,0,,10a8233,detailed route to 0 violations; 55 min stage
clean-build-4,dm_top,7_eco,,,,,,,4488be7,flat skew estimate 63.1 ps: no trim; clock split added nothing; 63 hold buffers; DRT-1231 in three attempts
clean-build-5,dm_top,7_eco,,,,,,,a5e47db,wires beside 100 new cells destroyed first; DRT-1231 on the same SE pin 30 min in
clean-build-6,dm_top,7_eco,51.5,0.0,8.8,0,0,,3bec969,every wire destroyed and guides kept; whole detailed route 38 min to 0 violations; slew 0
clean-build-7,dm_top,7_eco,33.1,0.0,7.1,,0,,50d6dd5,hold judged as flat timing judges it (tile arcs early derate 0.95x0.95/1.05; core_clk inputs' minimum delay 20 ps earlier): before -14.1 ps; 445 hold buffers for 341 endpoints; whole detailed route to 0 violations; 46 min stage with finish
clean-build-7,flat,6_final,16.0,0.0,8.2,,,,50d6dd5,SOURCE=final flat timing: all 18 checks pass; hold +25.9 ps at SS and +8.2 ps at FF (was -9.4 and -3.0 at 3bec969)
clean-build-7,dm_tile,signoff,13.6,,9.9,,0,3464.4,50d6dd5,signoff run --record: SIGNOFF PASS dm_tile 27 passed; 72 min at -j4 beside the top's ECO stage; figures as at dd6315e
clean-build-7,dm_top,signoff,29.1,,8.2,,0,1918.4,50d6dd5,signoff run --record after the tile's: SIGNOFF PASS dm_top 29 passed; 55 min at -j10; power 99.3 mW with the tiles; IR 1.23%; clock slew 56.7 ps (TT)
clean-build-7,both,own-checks,,,,,,,50d6dd5,make own-checks SOURCE=final: all pass; flat skew 68.1 ps SS and 60.8 ps FF; insertion 500.6 ps SS; scan shift 9 + 2 chains; reset_x; back-pressure rtl and final; make check both levels
clean-build-8,dm_tile,7_eco,13.6,,9.9,,0,,d9a48b5,make signoff from an empty build folder on a new machine: tile synthesis to views in 34 min (routing 29.7); same figures as dd6315e
clean-build-8,dm_top,7_eco,33.1,0.0,7.1,,0,,d9a48b5,make signoff from an empty build folder: top synthesis to finish in 43 min (routing 18.4; ECO 18.2); before -14.1 ps hold; same lines as 50d6dd5
clean-build-8,dm_tile,signoff,13.6,,9.9,,0,3464.4,d9a48b5,signoff run --record (the script's --release --record refused by the command; fallback --record): SIGNOFF PASS dm_tile 27 passed; 52 min at -j4 beside the top's flow; runs/signoff.csv unchanged
clean-build-8,dm_top,signoff,29.1,,8.2,,0,1918.4,d9a48b5,signoff run --record after the tile's: SIGNOFF PASS dm_top 29 passed; 33 min at -j10; power 99.3 mW; runs/signoff.csv unchanged
clean-build-8,both,own-checks,,,,,,,d9a48b5,make own-checks SOURCE=final: all pass (28 min); flat timing 18/18; skew 68.1 ps SS and 60.8 ps FF; scan 9 + 2 chains; reset_x; back-pressure rtl and final; make check both levels
clean-build-8,both,handoff,,,,,,,d9a48b5,make handoff: 49 files in 2 min 7 s; load test 8 of 8 sessions pass with the slacks of 50d6dd5
clean-build-8,dm_tile,release,13.6,,9.9,,0,3464.4,d9a48b5,signoff run --release (by hand after the --record run; commands of scripts/signoff.sh at 312cf92): SIGNOFF PASS dm_tile 28 passed; record 16/16; 70 min at -j2
clean-build-8,dm_top,release,29.1,,8.2,,0,1918.4,d9a48b5,signoff run --release after the --record run: SIGNOFF PASS dm_top 30 passed; record 17/17; levels passes; 36 min at -j10
eco-1,dm_top,eco,8.5,,8.4,,0,1957.5,e948aa3,make eco: STAT_STALLS on the 1.0 final top; 618 cells transferred and 336 swept; whole detailed route on incremental guides after DRT-1231 stopped the changed-net route 3 times; repair round before setup -175.1 hold -4.8 slew 9 (runs/eco-stat-stalls.rst)
eco-1,dm_top_stat_stalls,signoff,8.5,,9.2,,0,1957.5,e948aa3,signoff run --record with the bench patch: SIGNOFF PASS dm_top_stat_stalls 30 passed; 48 min at -j10; equiv and frozen pass; 701 added 336 removed 0 moved
eco-1,dm_top_stat_stalls,own-checks,,,,,,,e948aa3,TOP_ECO=stat_stalls SOURCE=final own checks: flat 18/18 (setup 8.5 hold 23.7 SS 9.2 FF); skew 68.6/60.8 ps; insertion 501.7 ps; scan 9 chains; reset_x; back-pressure rtl and final; make check
eco-1,dm_top_stat_stalls,handoff,,,,,,,e948aa3,make handoff TOP_ECO=stat_stalls: 49 files in 2 min 40 s; load test 8 of 8
clean-build-9,dm_tile,6_final,13.6,,9.9,,0,3464.4,427e6ff,make signoff from an empty build folder: tile synthesis to views in 37 min; netlist and SPEF equal to the earlier 1.1 build's
clean-build-9,dm_top,6_final,29.1,,8.2,,0,1918.4,427e6ff,make signoff from an empty build folder: the 1.0 top synthesis to finish in 46 min; netlist and SPEF equal to the earlier build's
clean-build-9,dm_top_stat_stalls,eco,8.5,,8.4,,0,1957.5,427e6ff,make eco eco-image in 39 min (12 threads): every ECO report byte for byte as eco-1; repair round before setup -175.1 hold -4.8
clean-build-9,dm_tile,signoff,13.6,,9.9,,0,3464.4,427e6ff,signoff run --record then --release at -j3 beside the top's flow and the ECO (115 min for both): SIGNOFF PASS dm_tile 27 passed then 28 passed; runs/signoff.csv unchanged
clean-build-9,dm_top,signoff,29.1,,8.2,,0,1918.4,427e6ff,signoff run --record at -j3: SIGNOFF PASS dm_top 29 passed; runs/signoff.csv unchanged
clean-build-9,dm_top_stat_stalls,signoff,8.5,,9.2,,0,1957.5,427e6ff,signoff run --record at -j6 (61 min): SIGNOFF PASS dm_top_stat_stalls 31 passed with faults 1/1; runs/signoff.csv unchanged
clean-build-9,dm_top_stat_stalls,own-checks,,,,,,,427e6ff,TOP_ECO=stat_stalls SOURCE=final make own-checks (38 min) and make check both levels: all pass; flat 18/18; skew 68.6/60.8 ps; insertion 501.7 ps; scan 9 chains
clean-build-9,dm_top_stat_stalls,handoff,,,,,,,427e6ff,make handoff TOP_ECO=stat_stalls: 49 files in 2 min 30 s; load test 8 of 8 with the slacks of eco-1
clean-build-9,dm_tile,release,13.6,,9.9,,0,3464.4,427e6ff,signoff run --release after the --record run: SIGNOFF PASS dm_tile 28 passed; record 16/16
clean-build-9,dm_top,release,29.1,,8.2,,0,1918.4,427e6ff,signoff run --release after the --record run (189 min at -j3 for both): SIGNOFF PASS dm_top 30 passed; record 17/17
clean-build-9,dm_top_stat_stalls,release,8.5,,9.2,,0,1957.5,427e6ff,signoff run --release after the --record run (150 min at -j6 for both): SIGNOFF PASS dm_top_stat_stalls 32 passed; record 18/18; whole make signoff 303 min with release: exit 0
power-baseline,dm_tile,signoff,13.6,,9.9,,0,3464.4,e6895b3,1.1 tile with the locked testbench: --only power 8.1231 mW; whole run SIGNOFF PASS dm_tile 28 passed (runs/power-recovery.rst)
power-baseline,dm_top,signoff,8.5,,9.2,,0,1957.5,e6895b3,1.1 ECO top with the locked testbench: --only power 99.139 mW with the tiles at 8.1231 mW; own cells 4.6138 mW
tree-H,dm_tile,cts,16.3,0.0,9.4,,,,dca2411,BUFx6f tree: SS mean 238.3 max 263.4 spread 44.3 ps; estimate 7.464 against 8.134 mW
tree-T7,dm_top,cts,17.6,0.0,9.1,,,,dca2411,BUFx4 padding with 1.1's round targets: core_clk mean 491.4 ps (1.0 492.8), own cells estimated 4.415 mW
release12-tile,dm_tile,signoff,6.5,,9.9,,0,3387.3,dca2411,SIGNOFF PASS dm_tile 28 passed with --record (7.4579 mW, every goal), 29 passed with --release
release12-top1,dm_top,eco,-24.6,,5.0,,0,1919.2,dca2411,ECO round without setup repair: out_ready fanout -24.6 ps after hold buffers; partial sign-off 93.567 mW, own 4.3633 mW, fab_clk FF mean 0.24 ps under its goal
release12-top2,dm_top,signoff,12.2,,9.4,,0,1911.5,aa9e3b0,SIGNOFF FAIL dm_top 30 passed, goals 14 of 15: own cells 4.4093 against 4.383 mW; 93.614 mW; means 444.6/266.6/139.8/82.3 ps; own scripts all pass
tree-x2a,dm_top,cts,15.1,0.0,8.9,,,,e74faec,SET tree_dummy_loads=1 pad_cell=BUFx2 pad_step=20 on the second top's placement: own cells estimated 4.2932 mW; core_clk mean GR 514.1 SS 302.2 FF (second top 508.2 301.6): SS-FF gap out of the goals (runs/power-recovery.rst Third attempt)
tree-x2b,dm_top,cts,12.8,0.0,8.9,,,,e74faec,SET tree_dummy_loads=1 pad_cell=BUFx2 pad_step=23: own cells 4.3747 mW; core_clk mean PL 478.2 SS 281.4 FF
tree-x2c,dm_top,cts,17.3,0.0,8.1,,,,e74faec,SET tree_dummy_loads=1 pad_cell=HB1xp67 pad_step=30: own cells 4.2084 mW; core_clk mean GR 493.8 SS 288.0 FF
tree-x2e,dm_top,cts,9.2,0.0,8.6,,,,e74faec,x2c with core_clk targets 8 ps later: own cells 4.2766 mW; core_clk mean GR 503.9 SS 288.7 FF
tree-x2d,dm_top,cts,7.2,0.0,8.9,,,,e74faec,x2c with core_clk targets 14 ps later: own cells 4.2278 mW; core_clk mean GR 513.5 SS 293.8 FF: SS moves 3.4 times as far as FF
tree-x2f,dm_top,cts,16.0,0.0,8.4,,,,e74faec,SET tree_dummy_loads=0: own cells estimated 4.3303 mW (second top 4.3954); core_clk mean GR 509.3 SS 303.7 FF; kept
tree-x2g,dm_top,cts,16.0,0.0,8.4,,,,e74faec,x2f with core_clk targets 3 ps later: own cells 4.3197 mW; core_clk mean GR 507.3 SS 301.7 FF
clean-build-10,dm_tile,signoff,6.5,,9.9,,0,3387.3,e74faec,make signoff from an empty build folder: tile flow 45 min; SIGNOFF PASS dm_tile 28 passed (--record) then 29 passed (--release); 7.4580 mW; every goal met
clean-build-10,dm_top,signoff,16.2,,4.9,,0,1901.7,e74faec,make signoff from an empty build folder: top flow 45 min; SIGNOFF FAIL dm_top 30 passed failed goals: core_clk FF mean 265.04 ps against at least 266.2; own cells 4.2002 mW (goal 4.383); 93.405 mW; runs/signoff.csv rows written by this run
clean-build-10,both,own-checks,,,,,,,e74faec,SOURCE=final JOBS=4 make -k own-checks and make check both levels: all pass; flat 18/18 (hold +4.9 ps FF); skew 67.5/50.0 ps; insertion 493.8 ps; nine top chains shift
targets-p3,dm_top,signoff,2.7,,9.4,,0,,e74faec,clean build's placement with SET pad_targets=531.5 514.7 (5 threads); --only power clocks slack goals: core_clk mean 445.06 SS 266.55 FF; fab 140.61 82.59; own cells 4.2287 mW; kept (runs/power-recovery.rst Mean arrival after the clean build)
targets-p45,dm_top,signoff,12.7,,9.8,,0,,e74faec,SET pad_targets=533.0 516.2: core_clk mean 450.25 SS (over 447.9) 270.24 FF; own cells 4.1779 mW
targets-p6,dm_top,signoff,5.9,,8.7,,0,,e74faec,SET pad_targets=534.5 517.7: core_clk mean 449.63 SS (over 447.9) 269.63 FF; own cells 4.1985 mW
targets-p3,dm_top,signoff,2.7,,9.4,,0,1904.1,e74faec,whole signoff run -j 12 on the targets-p3 top: SIGNOFF FAIL dm_top 31 passed failed record (only own_power_mw against the older rows in that checkout's runs/signoff.csv); goals 15/15; drc lvs ir frozen faults pass
release-1.2,dm_tile,signoff,6.5,,9.9,,0,3387.3,290d12a,make signoff on a clean clone from an empty build folder: tile flow 38 min; SIGNOFF PASS dm_tile 28 passed (--record) then 29 passed (--release); 7.4579 mW; every goal met (runs/power-recovery.rst Clean build of 290d12a)
release-1.2,dm_top,signoff,2.7,,9.4,,0,1904.1,290d12a,same make signoff: top flow 54 min; SIGNOFF PASS dm_top 31 passed (--record) then 32 passed (--release); goals 15/15; core_clk mean 445.06 SS 266.55 FF; fab 140.61 82.59; own cells 4.2287 mW; 93.433 mW; the targets-p3 figures repeated
release-1.2,both,own-checks,,,,,,,290d12a,same make signoff: SOURCE=final JOBS=4 make -k own-checks and make check both levels: all pass; flat 18/18 (setup +8.2 SS; hold +16.6 SS +9.4 FF); skew 67.9/53.2 ps; insertion 499.3 ps; nine top chains shift
release-1.2,both,handoff,,,,,,,290d12a,make handoff on the same databases: 49 files in the manifest; load test 8 of 8 sessions pass; 1 min 49 s
ci-15,both,ci,,,,,,,4985ed4,.ci/run on a clean clone with an empty HOME: 7 of 7 passed in 8 min 40 s
release-1.3,dm_tile,signoff,11.5,0.0,9.9,,0,3437.07,44af3a6,make signoff on a clean clone (cc1bf4e moved to 44af3a6 before the sign-off runs): SIGNOFF OPEN dm_tile 27 passed open equiv (spare flops undecided); --release FAIL; 7.4923 mW
release-1.3,dm_top,signoff,12.6,0.0,3.0,,0,1990.67,44af3a6,same build: SIGNOFF FAIL dm_top 28 passed; failed levels and goals (own 4.3927 mW; area 1990.7 um2; core_clk SS mean 456.5 ps); 93.872 mW; ECO clock trim of 96 buffers
release-1.3,both,own-checks,,,,,,,44af3a6,same build: flat timing 18/18; skew 75.4/52.6 ps; SLVT 3.7%/2.4%; spare check tile pass; top spare_reach 52.9 um FAIL; reset_x gates; scan and back-pressure final failed to compile (cell models); rerun at 862f9c7 on the same databases passed
release-1.3,both,handoff,,,,,,,44af3a6,make handoff on the same databases: 49 files in the manifest; load test 8 of 8 sessions pass; 2 min 53 s
ci-16,both,ci,,,,,,,5eeb1af,.ci/run on a clean clone with an empty HOME beside the release build: 7 of 7 passed
ci-17,both,ci,,,,,,,fef2e0c,CI of the landed stop: 7 of 7 passed in 8 min 47 s (527 s)
attempt2-fef2e0c,dm_top,route,,,,,,,fef2e0c,clean clone rebuilt on a new machine; tile byte-identical; top stopped in ECO trim; routed core_clk mean 450.14/271.79 ps; earliest flops on leaves with spare gates (runs/spare-cells.rst Second attempt)
attempt2-eb9020a,dm_top,route,38.5,,-3.9,0,,,eb9020a,work build from the fef2e0c placement; spare flops left out of branch padding; skew estimate 74.5 ps no trim; routed mean 453.55/273.69 ps
attempt2-t2,dm_top,cts,,,,,,,eb9020a,targets 2.0 ps earlier (SET pad_targets): 132 delay buffers; global-route means 465.17/276.81 ps; not routed
release-1.3,dm_tile,signoff,11.5,0.0,9.9,,0,3437.07,ebcd004,make signoff on a clean clone: SIGNOFF PASS dm_tile --record and --release; 7.4924 mW
release-1.3,dm_top,signoff,19.0,0.0,5.1,,0,1946.84,ebcd004,same build: SIGNOFF PASS dm_top --record and --release; 93.844 mW own 4.3642 mW; core_clk means 444.9/271.4 ps after 239 LVT-to-SLVT swaps
release-1.3,both,own-checks,,,,,,,ebcd004,same build: flat timing 18/18; skew 74.9/59.9 ps; SLVT 3.7%/4.2%; scan reset back-pressure pass; spare check tile pass; top spare_reach FAIL 52.92 um (clock_delay140 at the NE SRAM clock buffer)
release-1.3,both,handoff,,,,,,,ebcd004,make handoff on the same databases: load test 8 of 8 sessions pass; 1 min 54 s
ci-18,both,ci,,,,,,,e20e52d,.ci/run on a clean clone with an empty HOME: 7 of 7 passed in 8 min 12 s
attempt3-work,dm_top,eco,13.1,0.0,3.1,,,1954.1,e01349d,work build from the ebcd004 floorplan and tile: 23 islands; own cells 4.2218 mW (--only power); means 444.91/268.06 ps; spare_reach FAIL 30.08 um at hold3901 in the central channel
attempt3-place,dm_top,place,,,,,,,7e2e9e1,rows beyond 24.5 um of every island blocked: 1336 blockages over 4363.9 um2; placed spare reach 24.06 um
release-1.3-a3,dm_tile,signoff,11.5,0.0,9.9,,0,3437.07,7e2e9e1,make signoff on a clean clone: SIGNOFF PASS dm_tile --record and --release; 7.4923 mW; routes differ from ebcd004's in a few wires
release-1.3-a3,dm_top,signoff,16.4,0.0,2.1,,0,1972.81,7e2e9e1,same build: SIGNOFF FAIL dm_top 30 passed; failed goals (cell area 1972.8 against 1957.5); 93.821 mW own 4.342 mW; 651 route-stage hold buffers
release-1.3-a3,both,own-checks,,,,,,,7e2e9e1,same build: every own script passes; top spare_reach 24.35 um; flat skew 64.1/65.7 ps; flat hold +2.1 ps SS
ci-19,both,ci,,,,,,,8be4e8c,.ci/run on a clean clone with an empty HOME: 7 of 7 passed in 8 min 48 s
bench-8be4e8c,dm_top,bench,,,,,,,2ebf4c0,tb of 2ebf4c0 on the RTL of 8be4e8c: core_reset and fab_reset_commit fail (32 beats taken and 32 delivered in reset; 8 of 11 cut commits torn)
bench-7e3774e,dm_top,bench,,,,,,,7e3774e,12 of 12 runs pass (24.9 s); mutants 30/30 and 17/20; lines 99.8% branches 99.7%
ci-20,both,ci,,,,,,,efca435,.ci/run on a clean clone with an empty HOME: 7 of 7 passed in 584 s
release-1.4-a,dm_top,route,-296.7,-508.7,9.1,,,,930a93b,clean build stopped at global route: core_rst_n to out_valid and in_ready (input delay at the mean arrival); 1523 HB1xp67 hold buffers at the tree stage
release-1.4-b,dm_top,eco,-32.0,,,,,,65d7ba4,clean build: tile SIGNOFF PASS; top routed setup +56.2 hold -11.1; ECO round 1 (288 HB1xp67 hold buffers) left setup -32.0 at port_ready_reg; setup repair signal 11
release-1.4-c,dm_top,eco,-2.1,,,,,,62e10f3,same folder from the ECO stage: 296 BUFx2 hold buffers; round 2 setup -2.1 at skid entry_count; setup repair signal 11 after RSZ-0075
release-1.4,dm_tile,signoff,11.5,0.0,9.9,,0,3437.07,8b5daba,same folder; SIGNOFF PASS dm_tile --record and --release; 7.4924 mW
release-1.4,dm_top,signoff,32.3,0.0,3.2,,0,1928.44,8b5daba,same folder from the ECO stage; SIGNOFF PASS dm_top --record; 93.655 mW own 4.1745 mW; means 445.0/270.4 ps; slew 42.8 ps; drop 1.23%
release-1.4,both,own-checks,,,,,,,8b5daba,same build: every own script passes; top spare_reach 24.38 um; flat skew 72.3/58.9 ps; flat hold +21.8 SS +3.2 FF
ci-21,both,ci,,,,,,,8b5daba,.ci/run on a clean clone with an empty HOME: 7 of 7 passed in 595 s
handoff-1.4,dm_top,handoff,,,,,,,8b5daba,make handoff on the release build: load test FAIL in 3 of 8 sessions (out_valid 25.5 ps apart at SS; in shift the reference list held the two RESETN pins of the synchronizer that case analysis makes constant; runs/handoff-reset-constraints.rst)
handoff-1.4-mend,both,handoff,,,,,,,8b5daba,make handoff with the mended SDC writer and slack lists on the 1.4 release databases: load test 8 of 8 pass in 2 min 9 s; make handoff-faults: 2 of 2 planted faults fail (runs/handoff-reset-constraints.rst)
ci-22,both,ci,,,,,,,86e57cb,.ci/run on a clean clone with an empty HOME: 7 of 7 passed in 525 s
release-1.5,dm_tile,signoff,11.5,0.0,9.9,,0,3437.07,86e57cb,clean build from an empty folder (flow 45 min); SIGNOFF PASS dm_tile --record and --release; 7.4923 mW
release-1.5,dm_top,signoff,32.3,0.0,3.2,,0,1928.44,86e57cb,same build (flow 59 min); SIGNOFF PASS dm_top --record and --release; 93.654 mW own 4.1745 mW; means 445.0/270.4 ps; slew 42.8 ps; drop 1.23%; final netlist equal to 1.4
release-1.5,both,own-checks,,,,,,,86e57cb,same build: every own script passes; top spare_reach 24.38 um; flat skew 72.3/58.9 ps; flat hold +21.8 SS +3.2 FF
release-1.5,both,handoff,,,,,,,86e57cb,make handoff on the same build: 49 files in 2 min 46 s; load test 8 of 8 pass; make handoff-faults 2 of 2 fail as planted
