run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
stub_scripts,stub top (42134 cells),global_place,-3302.6,-4939329.5,,0.10,,7835.9,scripts through floorplan pins grid scan swap placement and stitch; stub logic not representative
units_floorplan,real units under a generated top,floorplan,,,,,,20002.9,region plan reworked (floorplan_plan.rst)
first_synthesis,full RTL,synth,,,,,,14205.5,110477 cells and 20757 flops; outline fixed (first_synthesis.rst)
global_place_1,full RTL,global_place,-26972.6,-104628954.4,-6.0,0.10,,17036.7,unbuffered before repair; slack is not meaningful yet
repair_stall,full RTL,place,,,,,,,repair_design stalled in the thread pool; one corner and one thread a session (repair_threads.rst)
dpl_regions,full RTL,place,,,,,,,legalization failed on 3472 added buffers outside their regions; added cells now join the region they stand in
ci_flow_1,full RTL with reworked block writer,global_place,-26379.9,-49497422.9,-1.4,0.10,,14879.4,ci-flow failed on VSS rails in the macro pin channels; rows now stay out of the channels
ci_flow_2,full RTL with reworked block writer,global_place,-26379.9,-49497422.9,-1.4,0.10,,14879.4,"ci-flow passes: endpoints constrained, macros legal, grid connected, floorplan and scan checks"
placed_1,full RTL (block writer before its rework),place,-2.3,-65.1,-0.3,,,17809.0,repair_design then repair_timing at SS func; 41 violating endpoints all in u_block_writer (placed_timing.rst)
legal_2,full RTL with reworked block writer,place (legalized; setup repair stopped),-750.8,-430191.2,-1.3,,,15914.0,worst u_block_writer.first_buf to acc_data[0][14] with 17 levels and 1946 ps arrival
placed_2,full RTL commit e5e3cbb with the constraints of 4e89810,place,-6.4,-272.0,-11.2,,,,repair_design then repair_timing at SS func; 100 violating endpoints all in u_block_writer; SLVT 8.5% of 112925 instances; 4067 slew misses on the scan enable trees (placed_timing.rst)
ci_clean_clone,commit ece2c18,global_place,,,,,,,make ci from a fresh clone with an empty HOME passes in about 16 minutes (ci_flow.rst)
placed_3,frozen RTL 22f25da with the flow of ec1c5a7,place,4.5,0.0,-6.0,,,20946,repair_design then repair_timing at SS func; legalized at -99.1 ps; SLVT 4.7% of 110711 instances; chains start and end on clk_reg (first_full_pass.rst)
cts_3,frozen RTL 22f25da,cts,1.6,0.0,4.2,,,22390,tree builder then own SRAM buffers leaf balancing and clk_reg matching; chains reordered by leaf; 6596 hold buffers at FF func and 43 in shift at SS; clock report estimate: skew 79.3 ps insertion 605.8 ps 7966 clock pins over 40 ps (first_full_pass.rst)
route_trial_1,RTL e5e3cbb placed_2 database after tree and hold,global_route (3 rounds),,,,26207,,,22067 of 25659 horizontal overflow on the box table between x 300 and 325 um; coverage compares moved to the box store's region
grt_4_trial,frozen RTL 22f25da,global_route (20 rounds),-81.0,-5771.3,-52.8,179,,,before setup repair inside the global route; that repair was stopped after 19 minutes without finishing ten moves
grt_3,frozen RTL 22f25da,global_route (20 rounds),-54.9,-2409.2,-8.3,183,,,after setup repair with placement parasitics (+1.5 ps); no wide clock rule; clock above the leaves on M4 to M7; worst the strip builder's clock gate enable then the block writer's token word (first_full_pass.rst)
ci_clean_clone_2,commit 7cf448b,global_place,,,,,,,make ci from a fresh clone with an empty HOME passes in about 17 minutes
cts_4,frozen RTL 22f25da with the flow of 0bd96ab,cts,5.7,0.0,4.5,,,22393,delay buffers take the leaf driver's size; slew sizing; SRAM BUFx12f; 7061 hold buffers at FF func and 38 in shift at SS; clock report estimate: 115 clock pins over 40 ps (worst 99.3) skew 75.7 / 89.9 ps insertion 616.6 ps; CTS at 4 threads (routed_pass.rst)
cts_trial_repeaters,frozen RTL 22f25da,cts,,,,,,,repair_clock_nets -max_wire_length 40 added: leaf means spread 582.1 to 673.3 ps after balancing; hold legalization failed (DPL-0036); left out
grt_5,frozen RTL 22f25da tree of cts_3,global_route (20 rounds),4.4,0.0,1.6,172,,,clock above leaves on M4 to M7; repair from the saved routes in a session of its own: -110.6 ps to +4.4 ps in 64 moves and 646 hold buffers at SS func
route_1,frozen RTL 22f25da tree of cts_3,detail_route,,,,,5,,8 threads; 56153 violations after iteration 0 and 5 still at iteration 32; stopped for route_2
grt_6,frozen RTL 22f25da with the flow of 0bd96ab,global_route (20 rounds),4.7,0.0,5.0,0,,22797,clock above the leaves on M6 and M7; 1213 mm; before repair -33.0 ps and hold -22.1 ps; 6 threads (routed_pass.rst)
route_2,frozen RTL 22f25da with the flow of 0bd96ab,detail_route,-25.9,-381.0,-10.0,,0,22797,zero violations after 8 iterations in 1 h 42 min at 6 threads; 987 mm; timing from extracted parasitics at SS func
eco_trial_1,route_2 database,eco setup,5.8,,,,,,repair met setup in 23 resizes but the detailed router of the ECO rerouted the whole design (4.5 million violations at 80% of its first iteration) and was stopped; ECO not a stage of make signoff
final_2,frozen RTL 22f25da with the flow of 0bd96ab,final,-25.9,-381.0,-24.9,,0,22797,fill and extraction of route_2 without ECO; views and GDS; whole sign-off run; hold -24.9 ps at FF on 827 endpoints; 10637 data pins over 80 ps slew at SS; clock report 67.5% of non-leaf clock wire on M6 and M7 (routed_pass.rst)
ci_clean_clone_3,commit 4c24fdc,global_place,,,,,,,.ci/run (make ci) from a fresh clone with an empty HOME passes in about 12 minutes
gatesim_trace_1,route_2 netlists and RTL of 22f25da,gate simulation,,,,,,,the bench counted one transfer at the first edge before reset and its random mesh named slot 0 before writing it; with the bench fixed RTL synth and final netlists pass all ten runs from five start states (closure_pass.rst)
grt_slew_1,5_1_0 database of final_2,global_route repair,4.3,0.0,5.0,,,22932,repair_design before setup and hold at SS: 1313 buffers on 844 nets; 9455 pins still over 80 ps of which 9072 on the 432 scan-enable leaf nets (BUFx4 driving 20); 7 min 53 s at 4 threads
grt_hold_fast_1,grt_slew_1 database,global_route hold FF,,,,,,,hold repair at FF with the incremental global route open stopped with GRT-0183 (heap underflow in the maze router) after 1280 buffers
grt_hold_fast_2,grt_slew_1 database,global_route hold FF,,,,,,,a full global route in the FF session had not ended after 20 minutes with the default rounds; stopped
grt_hold_fast_3,grt_slew_1 database,global_route hold FF,,,14.9,,,23299,global-route estimate written and read back as SPEF; hold at FF -23.0 to +14.9 ps (margin 15) with 5036 buffers; incremental global route afterwards gave every new net its guides; 11 min 38 s
grt_hold_fast_4,5_1_0 database of final_2,global_route hold FF,,,-60.5,,,23237,SPEF read without the estimate: repair ran on wire load models (EST-0027) and clk_core to clk_reg paths ended at -60.5 ps; approach rejected
grt_hold_fast_5,5_1_0 database of final_2,global_route hold FF,,,14.9,,,23168,flow/route_hold.tcl of d3773c1: hold at FF -30.2 to +14.9 ps with 5151 buffers; 12 min at 4 threads
eco_vt_1,route_2 database,eco,2.3,0.0,-10.0,,,22797,flow/eco.tcl of d3773c1: one round swapped 318 cells of the 51 failing paths from LVT to SLVT; setup at SS -25.9 to +2.3 ps with no wire changed; hold at SS unchanged
crossings_1,final_2 views with the configuration of 9bcbc1a,signoff crossings,,,,,,,passes 5 of 5 items once the shift-mode reset entry (a mode sign-off does not search) is removed; the pending row then fails as unneeded and is removed
ci_clean_clone_4,commit 55f41cf,global_place,,,,,,,".ci/run (make ci) from a fresh clone with no HOME passes in 11 min 17 s, with NUM_THREADS=4 beside other runs"
cts_fishbone_1,placement of clean_1,cts (tree only),,,,,,,"trunk on the centre line with 8 BUFx12f taps ahead of the builder: clk_core latest 461.1 ps against 514.3 ps for the flow's tree, skew over both clocks 52.8 against 46.7 ps, 80 clock pins over 40 ps, 1990 delay buffers; one-dimensional H-tree no faster (closure_pass.rst)"
clean_1_grt,RTL and flow of a9d2389 from a clean checkout,global_route,-11.3,-41.9,28.1,,,22495,"after two stops (RSZ-0074 on missing routes to hold buffers, GRT-0228 in setup repair) fixed in 9a774e7 and a9d2389; FF hold session 2400 buffers to +14.5 ps; SS session 981 slew buffers on 597 nets; 1218 pins over 80 ps left (closure_pass.rst)"
clean_1_route,clean_1_grt database,detail_route,-45.9,-2582.8,22.1,,0,22495,"33 iterations in 1 h 37 min at 12 threads; 73985 violations after the first, 2 from the 21st to the 32nd; timing from extracted parasitics at SS func"
clean_1_eco,clean_1_route database,eco,16.6,0.0,22.1,,,,"588 cells LVT to SLVT on 148 failing endpoints; the database was saved after extraction, which dropped 213421 patch shapes from its wires (fixed in 82b9e44; rerun keeps them)"
clean_1,clean_1_eco database,final,4.0,0.0,3.3,,,,"sign-off: timing met in both modes at SS TT FF (setup SS +4.0 ps, hold FF +3.3 ps); gatesim rtl structure crossings pass; routing DRC and LVS fail on the ECO's rewritten wires (SIGNOFF FAIL, 22 passed); 2813 data pins over 80 ps at SS; 14 register clock pins over 40 ps at TT; project checks after the SLVT share (5.1%) not ended at the commit (closure_pass.rst, signoff_clean_1.txt)"
slew_trace_1,clean_1 final database,final,,,,,,,"slew violators at SS with extracted parasitics traced to drivers: 2813 pins on 757 nets; 447 pins on 54 scan-enable and fanout-tree leaves (BUFx6f with 19 or 20 loads) left by repair under case analysis; 87 nets touch a hold buffer; 14 register clock pins over 40 ps on one leaf of 16 registers over 75 um (clean_pass.rst)"
grt_slew_2,5_1_1_hold_fast database of clean_1,global_route repair SS,-12.2,-22.2,30.7,,,22689,"slew repaired with the test inputs free and a 15% margin in two rounds: 3046 then 128 violations, 2641 buffers; 36 slew and fanout violators at SS (1218 in clean_1); FF hold +2.8 ps (+5.3 in clean_1)"
grt_slew_3,5_1_0_global_route database of clean_1,global_route repair SS then hold FF,-40.4,-162.9,35.0,,,22686,"order reversed: FF hold last took FF hold to +14.5 ps with 2362 buffers but setup to -40.4 ps; 93 violators; not adopted"
grt_slew_4,grt_slew_2 database,global_route hold FF again,-12.2,-24.2,30.7,,,22690,"second FF hold session at a 10 ps margin: 13 buffers for 14 endpoints, FF hold +10.6 ps, setup kept; 36 violators; adopted (flow of ab729bd)"
cts_leaf_1,placement of clean_1,cts (tree stage),5.1,0.0,,,,21859,"registers over 30 um from their leaf buffer moved to one within 20 um with fewer than 20 loads (22 moved) and the 26-load net split; clk_core 470.9-514.3 ps, skew both clocks 46.7 ps, tree pins over 40 ps 101 at SS and 20 at FF (128 and 45 before), placement parasitics; a split of wide leaves tried first moved the long wire up a level (latest 526.1 ps) and was dropped"
eco_slew_1,5_route database of clean_1,eco,17.3,0.0,3.3,,,22495,"same 588 setup swaps, then 753 slew-violator drivers to SLVT with the test inputs free: 2813 to 383 pins over 80 ps at SS; FF session found no swapped cell under 2 ps of hold (worst +3.3 ps); at a 10 ps margin it returned 25; a list naming a missing cell stopped it with an error"
clean_2_grt,RTL and flow of c720dfa from a clean checkout,global_route,-3.0,-7.4,29.0,0,,22524,"make signoff NUM_THREADS=12 in a fresh clone with an empty build folder; synthesis to global route without a stop in 1 h 7 min; FF hold +8.8 ps; 1275 slew and fanout violators at SS with the test inputs free (clean_pass.rst)"
clean_2_route,clean_2_grt database,detail_route,,,,,307,,"stopped after 15 iterations and 2 h 27 min at 12 threads with 307 violations (shorts, end-of-line and spacing on M2 to M4); 405 after iteration 10, then 9.5 to 11.5 min an iteration; no sign-off run"
grt_new_1,placement of clean_2,global_route,-7.1,-22.9,32.8,0,,22706,"flow of ab729bd (make global_route at 3 threads from clean_2's placement under matching stamps): 7 registers moved, 26-load net split; FF hold +10.5 ps; 14 slew violators at SS with the test inputs free (clean_pass.rst)"
eco_fix_1,clean_1 route database with the ECO of 82b9e44,final,16.6,0.0,,,0,,"finish and views after the fixed ECO; DEF streamed to GDS by the flow's commands; signoff --only routing drc lvs at 3 threads: each passed every item but its stale pending row (routing 6 of 7, LVS 7 of 8, DRC 3 of 4 on 76 windows); rows removed (clean_pass.rst, signoff_eco_fix_1.txt)"
eco_fix_1_checks,eco_fix_1 final database and netlist,final,16.6,0.0,3.3,,,,"project checks at 3 threads: clock report (skew 72.2 ps over both clocks, insertion 555.2 ps at SS, 179 tree pins over 40 ps, 72.2% of non-leaf clock wire on M6 and M7; FAIL); scan shift PASS (8 chains of 2294 to 2297); four-state reset PASS (clean_pass.rst, clock_report_eco_fix_1.rpt)"
route_new_1,grt_new_1 database,detail_route,,,,,4,,"12 threads beside sign-off checks and simulations: 79524 after the first iteration, 99 after the 11th, 4 after the 21st (clean_2 on the same placement: 405 after the 11th); still routing at the end of the session, no ECO or sign-off (clean_pass.rst)"
fish_t5,placement of trial3 (flow of ab729bd),cts (tree stage),3.1,0.0,-78.9,,,,"fishbone tree (flow/clock_tree.tcl): 673 leaf clusters, 633 gate clones, 28 ribs, 14 trunk segments, 4 express buffers; clk_core 342.2-390.7 ps with placement parasitics, 75 tree pins over 40 ps; builder's tree on the same placement 474.6 ps mean (fishbone_trial.rst)"
fish_t5d,fish_t5 database,global_route (route only),-39.6,-499.9,12.1,0,,,"wide rule on the 5 express nets only (on more nets the global route left overflow after 20 rounds and dropped the rule); clk_core 358.1-424.3 ps, 428 clock pins over 40 ps (express repeater inputs worst, 79.1 ps), global-route parasitics (fishbone_trial.rst)"
fish_equiv_1,tree database of fish_t3 and trial3's synthesized netlist,equiv,,,,,,,"signoff run --only equiv: PASS 6 of 6 in 106 s with 351 cloned clock gates"
fish_t6,placement of trial3,global_route,-39.0,-92.3,10.2,0,,,"the flow's tree and global-route stages with CLOCK_TREE=fishbone at 3 threads; setup after the slow-corner repair (grt_new_1 -7.1 ps), worst at the tail-pointer memories in the east from a register in the west, whose clock paths share only the pin buffer and first express net (late launch 378.3 ps, early capture 293.2 ps); hold +15.7 ps SS, +10.2 ps FF; 36 clock nets over 40 ps after the clock sizing (fishbone_trial.rst)"
size_grt_1,5_1_1_hold_fast of trial3 (builder's tree),global_route (clock sizing only),,,,,,,"size_clock_drivers 3 0 on global-route parasitics: 77 buffers a size larger, clock nets over 40 ps 23 to 18 (worst 79.4 to 77.0 ps)"
clean_3_grt,RTL and flow of ab729bd (clone of 460abaa) from a clean checkout,global_route,-10.7,-16.8,12.0,0,,,"make signoff NUM_THREADS=12 in a fresh clone with an empty build folder; synthesis to global route without a stop in 1 h 49 min beside trials; FF hold +10.6 ps; 350 pins over 80 ps at SS in the slow-corner repair's report, worst 185.2 ps in u_ref_coder (clean_pass_2.rst)"
adj_grt_1,4_3_setup of trial3 (builder's tree),global_route (route only),,,,702,,,"layer adjustments 0.5 M2, 0.4 M3, 0.3 M4, 0.15 M5-M7 in place of 0.25: 702 overflows left after 20 rounds (M6 381, M7 292); dropped (clean_pass_2.rst)"
density_1,global-route databases of clean_3 and trial3,global_route (count),,,,,,,"cell area and signal pins in 10 um squares: 60 squares over 85% in clean_3, 44 in trial3; densest in the block writer and reference coder (clean_pass_2.rst)"
fish_t7,placement of trial3,cts (tree stage),,,,,,,"CLOCK_TREE=fishbone with the memory clock step: memories 1.6 to 27.7 ps before the register mean of 369.9 ps, one delay buffer (fishbone_trial.rst)"
mem_bal_1,5_1_1_hold_fast of fish_t6 with its parasitics,global_route (clock steps only),-25.0,-222.2,,,,,"clock sizing (609 drivers a size larger, clock nets over 40 ps 48 to 35) and the memory step (memories -8.1 to +16.1 ps from the register mean of 370.1 ps, no buffer); worst setup -29.1 to -25.0 ps before repair (fishbone_trial.rst)"
clean_3_route,clean_3_grt database,detail_route,,,,,11300,,"12 threads: 106403 / 38185 / 34565 / 16929 / 14284 / 12840 / 11723 / 11300 after iterations 0 to 7, about 20 to 32 min each; still routing when the session ended; no ECO or sign-off (clean_pass_2.rst)"
fish_t8,placement of trial3,global_route (slow-corner repair),-2.6,-15.9,18.8,0,,,"CLOCK_TREE=fishbone with the express line fed from the middle of the trunk: mean register arrival 392.9 ps (fish_t6 370.1 ps); setup at global route before repair -53.3 ps; FF hold +10.2 ps after the last session (fishbone_trial.rst)"
synth_det_1,RTL of e1cf519,synth (eleven runs on one machine),,,,,,,"YOSYS_MAX_THREADS=1: 2 runs, 2 netlists (same cell counts, names differ); with read_slang -j 1: 2 runs, 1 netlist; under setarch -R: 2 runs, 1 other netlist; new clones: 3 runs, 3 more netlists; 2nd and 3rd run in one clone: equal to each other, not to its 1st; logs differ only in the merged Liberty cache in /tmp; settings undone, not traced (clean_pass_3.rst)"
dens_1,synthesized netlist of clean_3,global_route (slow-corner repair),-34.4,-203.2,10.6,0,,22953,"flow of e1cf519 at 3 threads (regions at 0.60, placement slew repair with margin): 10 um squares over 85% 60 to 18, over 75% 137 to 92, densest 98.6% to 93.7%; at placement 5 to 2 and 42 to 23 (clean_pass_3.rst)"
clean_4_grt,make signoff of e1cf519 from a fresh clone,global_route (slow-corner repair),-55.1,-2468.5,10.6,0,,22968,"12 threads, synthesis to here 1 h 30 min; slew repair 1,214 and 86 pins (clean_3: 3,111 and 292); worst paths frame_abort to the intake's box registers (clean_pass_3.rst)"
clean_4_route,clean_4,detail_route,,,,,0,,"22 iterations, 2 h 7 min at 12 threads: 77722 / 18009 / 14973 / 2535 / 1154 / ... / 3 / 0 (clean_pass_3.rst)"
clean_4_eco,clean_4,eco,0.3,0.0,3.1,,,,"1,446 swaps to SLVT for setup (-67.0 ps before), 58 for slew (137 pins to 39); hold at FF +3.1 ps (clean_pass_3.rst)"
clean_4,clean_4 final database,signoff (whole run),4.1,0.0,3.1,,0,22968,"SIGNOFF FAIL, 21 passed; failed gatesim, equiv, rtl, power, ir, clocks (stale row); open electrical (39 pins over 80 ps at SS); 7 registers moved to another clock gate's leaf by the tree step (clean_pass_3.rst, signoff_clean_4.txt)"
ctsfix_1,placed database of clean_4,cts (tree stage) and signoff --only equiv,,,,,,,"tree step of 1de2a8a: 12 registers moved, no clock root changed; sign-off equiv on the tree database PASS 6 of 6 (clean_pass_3.rst)"
guard_1,placed database of clean_4,cts (tree stage) twice,,,,,,,"clock root guard: flow as committed keeps all 18381 roots (stage ends); copy without the root test in the move stops with 7 registers changed, the 7 of clean_4's equivalence failure (clean_pass_3.rst)"
fixgrt_1,placement of clean_4 with the flow of 3aceba0,global_route (before the slow-corner repair),-78.5,-2078.1,7.8,,,,"tree stage keeps all 18381 clock roots; setup before repair at global route -78.5 ps (clean_4 -42.2 ps); stopped in the slow-corner repair (clean_pass_3.rst)"
pins_1,floorplan of clean_4 with the flow of aa7e250,global_place,,,,,,,"pins placed again after global placement (2 threads): write-channel ports over 40 um from their farthest pin 18 -> 3 (worst m_axi_awvalid 88.8 um -> m_axi_wdata[24] 48.3 um), all 700 signal ports 171 -> 59, mean 29.7 -> 17.3 um; placement slack as clean_4 (-27739.5 ps before the tree and repair)"
eco_route_1,routed database of clean_4 (5_2_eco) with its final SPEF,eco (repair and incremental route; stopped),,,,,,,"trial: repair_design on routed parasitics (126 slew violations at 5% margin, 124 buffers, 12 resizes), only new and resized cells legalized, their nets rerouted by the incremental global route; the detailed router took 48 min of pin access at 3 threads and its first iteration went over the whole block (19.4 GB at 30%), with DRT-1231 on an untouched scan-enable pin and 797 violations at 30%; stopped to keep memory for clean_5"
split_1,placement of clean_5 with the flow of 9a5eaa4 (two passes),cts (tree stage alone),0.9,0.0,-98.9,,,,"clock nets that the largest buffer cannot bring under 36 ps split in two passes: worst clock net at the end of the stage 98.7 -> 58.9 ps, nets over 40 ps 9 -> 3 (placement estimates; clean_5 tree stage +1.2 / -101.3 ps); clk_core latency 440.5-544.7 ps as clean_5 (440.3-544.5); all 18381 clock roots kept"
split_2,placement of clean_5 (four passes),cts (tree stage alone; stopped after the last sizing),,,,,,,"four split passes: the third and fourth split copies again (one leaf net down to single loads); worst clock net at the last sizing 83.0 ps, 4 nets over 40 ps"
split_3,placement of clean_5 (three passes; no split behind a slow input),cts (tree stage alone; stopped after the last sizing),,,,,,,"three passes with drivers whose input is over 36 ps left out: the first two passes split the same nets as split_1; worst clock net at the last sizing 82.9 ps, 4 nets over 40 ps"
fish_c5,placement of clean_5 with CLOCK_TREE=fishbone (centre feed; flow of 9a5eaa4),global_route,-7.4,-83.4,10.0,0,,,"tree stage +3.8 / -86.8 ps; global route before repair -37.6 ps (builder clean_5 -89.4); after the slow-corner repair -7.4 ps (builder -120.1), hold SS +26.2 ps, FF +10.0 ps; clock report on the global-route database and parasitics: clk_core 364.2-418.7 ps at SS (builder 478.7-551.6), skew both clocks 54.5 ps (builder 86.5), clock slew worst 59.8 ps with 292 pins over 40 (builder 117.1 ps, 117)"
place_1,global placement of pins_1 (clean_4's netlist; pins placed twice) with the flow of 1bb7034,place,6.6,0.0,-7.3,,,,"output port buffers (380 BUFx4) and 34 broadcast registers moved to the centre of their loads (rst_back from x 11.2 to 171.0 um, frame_abort, 32 in_box bits): legal placement -55.1 ps, after setup repair +6.6 ps (clean_4 -55.1 and -4.0 ps on the same netlist); 15,859 repair buffers; the commit message of 1bb7034 wrongly names clean_5's netlist and its -7.0 ps"
fish_c4,placement of clean_4 with the fishbone (flow of 111a9ae),global_route,-108.2,-11212.9,10.2,0,,,"control for place_1: clean_4's placed database (pins placed once, no port buffers, no moved registers) through the fishbone stages at 3 threads; tree stage +0.1 / -86.8 ps; global route before repair -52.4 ps; after the slow-corner repair -108.2 ps (clean_4 builder -55.1), hold SS +26.4 ps, FF +10.2 ps; worst frame_abort to the intake tq_box registers, launch clock 389.3 ps late against capture 310.5 ps early; 4 pins over the slew limit at global route"
place_1,global placement of pins_1 with the flow of 1bb7034 and the fishbone,global_route,-55.3,-830.9,10.2,0,,,"tree stage +1.6 / -89.4 ps; global route before repair -50.4 ps; after the slow-corner repair -55.3 ps (fish_c4 -108.2), hold SS +19.4 ps, FF +10.2 ps; worst i_sel to index_beat_data in the block writer; 16 pins over the slew limit at global route, the write data port buffers legalized up to 25 um from their pins (m_axi_wdata[191] 221.6 ps)"
place_2,global placement of pins_1 with the flow of 3db0c6a,place (to legal placement; stopped),-55.1,-1084.2,-7.3,,,,"port buffers moved into the core beside their pins before the regions are joined: 10 of 412 output drivers over 10 um from their pins (place_1: 361), worst m_axi_awprot[2] 34.2 um"
clean_5,make signoff NUM_THREADS=12 in a fresh clone of 9ed93de (empty build folder),signoff,7.9,0.0,3.4,0,0,17664,"one run without a stop, 22:33 to after 04:35: global route after the slow-corner repair -120.1 ps (worst rst_back through its buffer tree); detailed routing 0 violations after 29 iterations; ECO -148.6 -> +7.9 ps (700 setup and 116 slew swaps); SIGNOFF FAIL, 21 passed: equiv, rtl, gatesim 20/20, power 95.8 mW and ir pass but for their stale pending rows (removed); clocks 3 register clock pins at TT up to 40.758 ps; electrical 70 pins over 80 ps at SS; clock report: insertion 557.9 ps, skew 85.6 ps, 131 tree pins over 40 ps, 70.7% non-leaf wire on M6/M7; SLVT 6.1%; scan shift and reset still running at landing, run by hand on the kept views in the next session: scan shift 8 of 8 chains pass, four-state reset pass (clean_pass_4.rst)"
slew_1,placement of clean_6 with branch drivers at the express line's middle (an added buffer) and gate clusters of 10 and rib runs of 16 fF,cts (tree stage; stopped),,,,,,,"trial at 2 threads: 805 clones, 21 trunk segments; segment drivers 198.2-286.7 ps in the first balance round (clean_6 180.9-255.0) and leaves up to 433.5 ps with placement estimates (clean_6 411.0), over the insertion target; stopped for slew_2"
slew_2,placement of clean_6 with the branch drivers in the place of the last repeater to the middle and gate clusters of 11 within 12 um and rib runs of 18 fF,global_route,-9.6,-109.1,10.2,0,,,"trial at 2 threads: 768 clones, 216 rib runs, 17 trunk segments, one express buffer fewer to the ends; tree stage +2.9 / -86.4 ps, clk_core 356.7 ps with placement estimates (clean_6 393.1); global route before repair -35.9 ps (clean_6 -55.5), after the slow-corner repair -9.6 ps (clean_6 -70.7), hold SS +23.3 ps, FF +10.2 ps; clock report on the global routes: clk_core 332.3-383.8 ps at SS (clean_6 359.4-415.9), skew both clocks 53.2 ps (56.5), 74 tree pins over 40 ps, worst 55.2 ps at the branch drivers' inputs (clean_6 311, 58.0 ps), no register clock pin over 40 ps (clean_6 225, up to 44.2 ps); made the flow's default"
far_1,global placement of clean_6 with the flow of a95c36a and registers whose every load is 80 um or more away moved halfway to their loads,global_route,-11.6,-106.7,10.3,0,,,"trial at 3 threads: 22 registers moved (frame_clear from x 10.5 to 177.4 um, frame_dump, the tile writer's and write master's status and event flags); end of placement -1.3 ps as clean_6; tree stage with the fishbone of a95c36a; global route before repair -46.1 ps (clean_6 -55.5), after the slow-corner repair -11.6 ps (clean_6 -70.7, frame_clear to a tail memory); worst now acc_buf to acc_data in the block writer, launch 386.0 ps against capture 308.9 ps; made part of the flow"
clean_6,make signoff NUM_THREADS=12 in a fresh clone of a95c36a (empty build folder; restarted at the views from 347b8fb),signoff,12.8,0.0,3.2,0,0,17157.6,"first routed fishbone: 05:09 to 09:16 through the views, then the signoff recipe of 347b8fb (project checks beside sign-off) to 09:59; end of placement -1.3 ps; tree stage +1.3 / -93.8 ps; global route after the slow-corner repair -70.7 ps (frame_clear to a tail memory); detailed routing 0 violations after 9 iterations in 1 h 38 min (clean_5 29, 3 h 6 min); ECO -82.6 -> +12.8 ps (152 setup and 33 slew swaps); SIGNOFF FAIL, 26 passed: clocks only on its stale pending row (removed); electrical 8 pins over 80 ps at SS, 3 at TT, rst_core_n without a buffer; power 94.3 mW; clock report: insertion 428.8 ps, skew 58.2 ps, 626 tree pins over 40 ps (worst 70.6 ps), 67.3% non-leaf wire on M6/M7; scan shift 8 of 8, reset pass, floorplan and SLVT pass (clean_pass_5.rst)"
inbuf_1,global placement of clean_6 with the flow of 3efa007,place (to the first legalization; a check),,,,,,,"place.tcl up to the port buffers and the register moves, then join_regions and one detailed placement without the repair between: 380 output and 269 input buffers, 34 broadcast and 22 remote registers moved; 0 placement failures; every input buffer within 7.0 um of its pin"
comb_1,placement of far_1 with the fishbone of 3bbbda5 (branch drivers; gates of 11; rib runs of 18 fF),global_route,-30.3,-616.0,10.2,0,,,"trial at 2 threads: the trunk's middle fell at x 213 um, 2.01 times the 105 um repeater limit from the pin, so the line to the middle took two repeaters where slew_2 had one; latest leaf 405.8 ps and clk_core 387.2 ps at the tree stage with placement estimates (slew_2 373.3 and 356.7); global route before repair -40.4 ps, after the slow-corner repair -30.3 ps (slew_2 -9.6, far_1 -11.6), worst cfg_chunk_base in the frame control to the tile writer's oq_addr, launch 370.2 ps against capture 302.3 ps; the repeater count's step with the middle's position is open"
rows_1,placement of comb_1 with the fishbone of trunk rows clear of the M6 straps; express line on its own row from the core's middle; ribs every 16.2 um off the M7 straps; leaf drivers and clock gates fixed under their ribs; rib runs 15 fF; segments 28 fF,global_route,-12.1,-106.1,10.4,256,,,"trial at 4 threads; overflow after the first global route M6 95 and M7 161 (the runs of busy rib sides on one M7 track), whose detours gave -144.6 ps before the repair (one memory read net down to the core's south edge and back); clock report on the global routes: latest register 388.5 ps, skew 47.0 ps, 25 tree pins over 40 ps (worst 49.4 ps at a memory clock pin), 89.5% of non-leaf wire on M6/M7 by the route guides (closure_pass_1.rst)"
cols_1,rows_1 with the runs of one rib side in five columns 0.64 um apart,global_route,-58.3,-1351.0,10.2,0,,,"trial at 4 threads; no overflow; before the repair -84.8 ps; the drive step mended 21 of 24 nets over 68 ps; clock report: latest register 385.2 ps, skew 45.6 ps, 14 tree pins over 40 ps (worst 47.6 ps at the east branch line's repeater), 82.8% on M6/M7 by the guides, 832 um of non-leaf wire on M5 (runs in the outer columns near the straps)"
skel_1,global placement of clean_6 with the placement stage of de91251 (input port buffers; remote registers; the express line fixed before legalization) and cols_1's tree,global_route,-38.2,-345.2,10.2,0,,,"trial at 4 threads; end of placement -1.3 ps; express line cells at x 1.566 / 105.516 / 207.684 / 209.520 um; no overflow; before the repair -55.2 ps; the drive step mended 31 of 33 nets over 68 ps; clock report: latest register 386.0 ps, skew 45.9 ps, 18 tree pins over 40 ps (worst 47.6 ps, the far ends of the branch lines' first pieces), 81.3% on M6/M7 by the guides; worst setup -24.6 ps between the branches (acc_buf[0] east to tok_word[29] west, launch 367.7 against capture 292.4 ps)"
ndr_1,skel_1's tree stage with the wide rule on all 319 nets above the leaves,global_route (first route; stopped),,,,,,,"the global route kept overflow through 19 of its 20 extra rounds and began to drop the rule from one net after another (GRT-0273 on 14 nets, the east branch line and the express line first); stopped; the rule stays on the express and branch lines"
cols_2,skel_1's placement with rib columns 0.32 um apart (those near a strap kept on the rib) and shared delay chains,global_route (first route; stopped),-63.2,-2121.4,9.1,323,,,"overflow M6 142 and M7 181; stopped; the two changes not separated"
share_1,skel_1's placement with columns 0.64 um apart and shared delay chains,global_route (first route; stopped),-59.8,-2386.6,10.2,272,,,"13 delay chain heads in the first round against 32; overflow M6 178 and M7 94, the shared chains running along the trunk on M6; stopped and the sharing left out of the flow"
eco_route_2,routed database of clean_6 after its threshold swaps,eco,12.8,0.0,3.2,,0,,"the routed ECO of ce47f3e without its drive step: repair_design on the 6 failing nets added 3 BUFx2, 6 nets rerouted with 0 violations in 1 h 28 min at 4 threads (pin access 40 min, 20.0 GB); pins over 80 ps at SS 8 -> 5, the 141.2 ps net unchanged; hold at FF +3.2 ps (routed_eco.rst)"
route_1,skel_1's global-route database,detail_route (stopped),,,,,2492,,"detailed routing at 8 threads from 13:45: violations after passes 0 to 7: 76841 19742 16479 4854 3478 2952 2728 2492 (clean_6: 66482 12912 10293 507 28 5 4 4); stopped at 16:26 in the ninth pass before the landing, no database saved; pass 7: shorts and end-of-line keep-out on M2 to M5, 88 on M6 and M7; cause not analysed (closure_pass_1.rst)"
drc_1,skel_1's global-route database,detail_route (6 passes; diagnosis),,,,,2952,,"passes 0 to 5 at 12 threads with a DRC report after each: 76841 19742 16479 4854 3478 2952 (route_1's counts at 8 threads); after pass 5 2948 of 2952 within 20 um of the west edge, where 2886 of 6261 hold buffers stand (runs/drc_1_map.txt, closure_pass_2.rst)"
hold_1,skel_1's tree-stage database,cts (measurement),,,,,,,"208 paths from clk_reg to clk_core in the register port: capture clock 51.9 ps later than launch at SS (23.5 to 66.0) and 71.7 ps at FF (37.7 to 81.0); 191 and 207 failing hold before the repair; clk_reg's root chain balanced on the mean insertion (closure_pass_2.rst)"
clean_8,make signoff NUM_THREADS=12 in a fresh clone of 79d661c (empty build folder),global_route (stopped),-48.9,-152.0,,242,,,"16:42 to 18:08; end of placement +32.4 ps; tree stage 4051 hold buffers; global route overflow M6 183 and M7 59 with the wide rule dropped from the express line's first piece, 176 M6 gcells under the strap below the trunk where 79 rib drivers stood; stopped in the last hold round after the GR repair (-48.9 ps)"
mirror_1,skel_1's placement with clk_reg's root line out along the express line and back and its root balanced at the paths between the clocks,global_route,-58.5,-1250.4,10.2,224,,,"paths from clk_reg to clk_core 4.0 ps at SS and 8.6 ps at FF; hold buffers 4139 -> 3005 at the tree stage, 2886 -> 1948 in the west 20 um at the end; overflow M6 146 (77 gcells in the row under the strap) and M7 78"
mirror_2,mirror_1's tree on clean_8's placement,global_route,-31.2,-46.0,10.3,246,,,"tree stage 2921 hold buffers (clean_8 4051); west 20 um 1898 at the end; overflow M6 169 (161 of the excess in the row under the strap) and M7 77"
trunk_1,mirror_2 with the trunk segment nets' cells fixed on the three trunk rows,global_route (first route; stopped),-86.9,-2210.4,3.6,461,,,"every rib driver input in one gcell row, up to 11 segment nets deep against 6 M6 tracks: overflow M6 324 and M7 137; west 20 um 1715 hold buffers after the tree stage"
spread_2,spread_1 without the wide rule on clk_reg's line,global_route (first route; stopped),-42.9,-1079.0,-58.5,202,,,"overflow M6 68 and M7 134 (spread_1 30 and 97); stopped"
spread_1,mirror_2 with the trunk segment nets' cells fixed on the rows within 4 um clear of the M6 straps (flow of 1f673dd),global_route,-37.4,-44.6,10.3,127,,,"trunk cells 1.0 um from the tree's places on the mean; overflow M6 30 and M7 97 (x 45.0 on a strap's gcell, 271.9, 302.7 to 304.4 in busy ribs); tree stage 3049 hold buffers, west 20 um 1974 of 5131 at the end; clock report at global route: latest register 380.0 ps, skew 50.2 ps, 39 tree pins over 40 ps (worst 53.7 ps, the east branch line's delay chain heads), 90.3% of non-leaf wire on M6/M7 by the guides (runs/clock_summary_spread_1.txt)"
cols7_1,spread_1 with two more rib columns on a side of more than 25 runs (flow of 75d610e),global_route,-0.6,-0.8,10.2,121,,,"overflow M6 47 and M7 74 (spread_1 30 and 97): the block writer's ribs at x 302.7 to 304.4 um 23 -> 1 M7 gcells over; the spills onto a strap's gcell at x 45.0 and 271.9 um stay; M6 excess in memory read nets at y 0 and 50 um; setup after the GR repair -0.6 ps (spread_1 -37.4)"
route_2,spread_1's global-route database,detail_route,,,,,0,,"12 threads from 19:24: violations after passes 0 to 17: 68786 15455 11374 1715 1051 693 493 433 381 105 91 67 67 12 12 12 4 4, then 3 in the north-west corner to pass 38, 1 to pass 41, 0 after pass 42; 1 h 35 min after 8 min of pin access, 17.4 GB; 980177 um of wire (closure_pass_2.rst)"
route_2_eco,route_2's routed database,eco (threshold swaps only),5.3,0.0,-6.0,,0,,"routed before the swaps: setup -91.4 ps at SS, hold +27.8 ps at SS; 471 setup and 45 slew swaps, data pins over 80 ps 100 -> 2; hold at FF -6.0 ps on the north inputs to the intake after 4 swaps reverted; clock report on the routed wires: 85.2% non-leaf on M6/M7, latest register 409.5 ps, skew 56.7 ps, 102 tree pins over 40 ps (worst 77.9 ps, the east branch line's first piece) (runs/clock_summary_route_2.txt, runs/eco_route_2.txt)"
branch_1,clean_8's placement with the branch lines in pieces of at most 70 um (flow of 6d608c6 changed in a trial copy),cts (stopped in the global-route repair),,,,,,,"6 express buffers (4); segment drivers 157.2 to 268.1 ps after the first balancing round (cols7_1 162.6 to 249.0), latest register 412.9 ps on placement estimates (cols7_1 391.1): each branch's extra repeater costs about 20 ps of insertion, which the 420 ps target does not leave; with the global-route sizing target at 30 ps for every clock driver as well, 1,388 drivers were resized and the register mean came to 439.4 ps (355.6); stopped"
rib_1,clean_8's placement with the rib drivers sized to 30 ps at global route (flow of 6d608c6 changed in a trial copy),global_route,-2.4,-2.4,10.2,,,,"21 more clock drivers resized than cols7_1 (571 and 550 in the first round); leaf inputs over 35 ps at global route 79 -> 41, but the worst (leaf_317 36.8 ps, leaf_398/399 34.2 ps, 46 to 47 ps routed in route_2) unchanged; clock report at global route: clk_core 378.0 ps (377.6), skew over both clocks 64.8 ps (64.3), 90.3% on M6/M7; not taken"
eco_hold_1,route_2's database after the threshold swaps (flow of bc9fa00 in a trial copy),eco (hold repair and routed ECO),,,4.2,,,,"fast-corner session: 4 swaps reverted, -6.0 ps at FF, 30 endpoints mended with 31 delay buffers to +4.2 ps (no wire on their nets yet); routed ECO: setup -12.3 ps at SS with them, 122 cells new, resized or of another flavour, 318 nets rerouted; detailed route stopped after 6 min with DRT-1231 on u_block_writer.anchor_q[52]/SE, an untouched scan flop"
eco_hold_2,eco_hold_1 with the detailed route run again in the same session on the pins it names,eco (routed ECO),,,,,,,"attempt 1 stopped on anchor_q[52]/SE, attempt 2 on u_vertex_window.buf_record[1][100]/SE and two u_block_assembler.box_q SE pins; violations counted on from one attempt to the next (1,092 -> 2,910 -> 4,657); stopped by hand in attempt 3"
eco_hold_3,eco_hold_2 with threshold-only swaps kept in place and off the reroute,eco (routed ECO),,,,,,,"71 cells of another flavour kept their wires, 51 new or resized, 107 nets rerouted; the same pins stopped attempts 1 and 2 in the same order; attempt 3 passed the first pass with 1,814 violations, then 1,048 after pass 1 and 1,002 from pass 10 on (shorts and end-of-line keep-out on M2 to M6); stopped by hand at pass 15"
clean_9,make route of 6d608c6 in a fresh clone (12 threads) then make signoff of 9eef298 in the same build folder,signoff,5.9,,3.9,128,0,17223.2,"SIGNOFF FAIL: routing, drc, lvs, parasitics; open: electrical. Global route equal to cols7_1 (M6 47, M7 74 over); detailed route 0 violations after 43 passes, 22:57 to 01:20; ECO: setup -23.4 -> +16.0 ps by swaps, hold at FF -2.4 -> +4.2 ps by 13 delay buffers, 31 cells and 74 nets rerouted in three attempts (DRT-1231 twice), 0 violations, setup +21.8 ps; one new net left open (net23920), 2 pins over 80 ps (clk_reg line's detoured back piece 121.3 ps), M6.W.3/M7.W.3 at the wide rule's non-preferred jogs; power 95.2 mW; clock report: clk_core 407.5 ps, clk_reg 425.8 ps, skew 79.7 ps, 88 tree pins over 40 ps, 85.3% on M6/M7 (runs/signoff_clean_9.txt, runs/clock_summary_clean_9.txt)"
clean10_a,"clean_10's placement, wide rule at 3x width and 4x spacing, clk_reg's way out four rows below its trunk (commit 4f30e0a)",global_route (first round),-56.4,-1595.8,3.9,269,,,"M6 164, M7 103 gcells over; GRT-0273 dropped the rule from clknet_fb_clk_core_express_1, routed from y 1.7 to 47.3 um (109 um of M7); stopped"
clean10_b,as clean10_a with 2x spacing (commit 070126c),global_route (first round),-59.5,-2085.8,2.6,135,,,"M6 14, M7 107 over; the same drop (y 0.0 to 48.5 um); clk_reg's pieces up through clk_core's express row; stopped"
clean10_c,"as clean10_b, no rule on clk_reg's line (commit 5e4e5c5)",global_route (first round),-54.6,-1452.3,-75.9,185,,,"M6 75, M7 107 over; clk_core's nets kept the rule; clk_reg's long pieces from y 0 to 50 um and 17 to 53 um (115 and 89 um of M7); stopped"
clean10_d,"clk_reg's line on the rows under the memories with the rule, placement and tree again (commit 4277d86)",global_route (first round),-41.9,-1113.7,2.9,166,,,"M6 52, M7 105 over; clk_reg's line cells taken to x 259 um by the trunk cells' search (one piece kept per row), pieces of 283 and 262 um; stopped"
clean10_e,"as clean10_d, the line's cells fixed on their row piece (commit 5fc27da)",global_route (first round),-58.2,-1345.5,3.8,132,,,"M6 29, M7 97 over; clk_reg's pieces straight on y 60 to 62 um; GRT-0273 again on clknet_fb_clk_core_express_1 (y 0.6 to 47.9 um); stopped"
gr_e2,"clean10_e's tree database, rule of single width and 2x spacing (trial copy, 1 thread)",global_route (first round),-61.3,-1285.8,-19.6,145,,,"M6 32, M7 98 over; the same drop on clknet_fb_clk_core_express_1; not taken"
gr_e1,"clean10_e's tree database, M6 adjustment 0.15, others 0.25 (trial copy, 1 thread)",global_route (first round),-32.8,-681.9,4.5,0,,,"no overflow on any layer in the first round (3 min of routing); every express net kept the rule: clk_core's second piece y 42.2 to 47.9 um (11 um of M7), clk_reg's long pieces on y 59.9 to 62.1 um; taken (commit f2b99cb)"
clean_10,"make route of f2b99cb in a fresh clone (14 threads; stages up to the tree from the trials in its build folder), then make signoff of e3cd631 in the same build folder",eco (stopped),0.7,,4.1,0,0,,"global route: no overflow, every express net with the wide rule; detailed route 0 violations after 46 passes (07:03 to 08:30); swaps: setup -20.2 -> +0.7 ps, hold at FF +4.1 ps with 9 delay buffers; routed ECO of f2b99cb left wires on its 138 rerouted nets alone (hold check stopped it at -11.1 ps); routed ECO of e3cd631 stopped on 61 nets with a pin outside their old guides; no sign-off"
clean_12,"make route of d889852 in a fresh clone (14 threads), then make views of 24eff0f, a4b1081 and 2a96976 in the same build folder",eco (stopped),12.6,,4.1,107,74,,"first global route 107 overflows of one or two tracks on the wide-rule pieces; repair -39.1 ps (m_axi_awready to u_axi_master.lead); detailed route 0 violations after 15 passes; swaps -77.2 -> +12.6 ps, 53 hold buffers, FF +4.1 ps; routed ECO stopped on 64 nets over the 20 um box, then on 9 port nets, then its detailed route stood at 74 violations (M2 shorts) and was stopped; no sign-off"
clean12c,"clean_12's build folder copied, routed ECO with a full global route in place of the incremental one (trial, 8 threads, not committed)",eco (stopped),,,,,38,,"96 of 311 nets still without guides over every pin and boxed; ECO detailed route 38 violations after 13 passes (27 M2 shorts, 5 on M6), stopped to land"
eco_13,"clean_12's build folder copied, make eco, finish, views and signoff of ec44d46 (14 threads); routed ECO routes the whole block again",signoff,4.2,0.0,5.6,146,0,18048.9,"hold repair off 246 setup-critical nets (-7.3 ps before the ECO repair, clean_12 -29.1); new route 0 violations after 8 passes; SIGNOFF FAIL: stale pending rows (open net, M6.W.3, M7.W.3) and electrical 156 pins over 80 ps (detours of the new global route); power 96.0 mW"
eco_14,"clean_12's build folder copied, eco_13's swap and hold sessions, routed ECO of 2358641 with the slew repair on the new global routes, then make finish, views and signoff (14 threads)",signoff,5.5,0.0,1.1,146,0,,"1,178 buffers from the slew repair on the new global routes; detailed route 0 violations after 17 passes; 23 pins over 80 ps at SS in the flow's timer (13 on clk_core's east branch line, 10 data); sign-off in closure_pass_6.rst"
ring_1c,"ring_1's global placement copied, make global_route of the fishbone with taps on the express pieces (branch not merged, 4 threads)",global_route,-126.3,-5177.3,10.1,0,,,"clock at the global route: clk_core insertion 421.2 ps, skew 42.9 ps, 34 tree pins over 40 ps (worst 81.0 ps), 90.5% on M6 and M7; worst path ring_done -> vertex_read_hold -> block writer -> vertex memory address (-73.6 ps in make report); not routed in detail"
ring_1,"make global_route and make route of 2433aba (RTL 58d113d) from an empty build folder, 8 threads",route (stopped),-31.0,-272.9,10.2,0,484,,"104,879 cells at synthesis, 127,959 after the global route's repair; first global route 0 overflow, -46.3 ps; detailed route 82,796 -> 484 violations over 20 passes, 461 under the block assembler's vertex memory pins (x 120-130, y 50-60 um), stopped at 00:21 to land; clock at the global route: clk_core insertion 438.7 ps, skew 53.5 ps, 52 tree pins over 40 ps, 88.3% on M6 and M7"
ring_3,"make global_route of d7be687 then acc431c (ring-empty flag registered, write queue region under the assembler's memories) from a build folder with the kit's Liberty only, 8 threads",global_route (first round),-193.7,-28448.3,5.2,2347,,,"first global placement diverged (GPL-0305, 1,041 unplaced scan enable buffers with no free rows); after acc431c 442 iterations; legal placement -8.1 ps; overflow all at x 114-126 um where the assembler's edge had moved under a window memory; stopped"
ring_3c,"as ring_3 with the fishbone taps of the clock branch, ring_3's global placement, 4 threads",global_route (first round),-249.1,-37496.6,-11.5,2710,,,"legal placement identical to ring_3's (-8.1 ps); same overflow columns; stopped"
ring_4,"make global_route (12 threads) and make route (14 threads) of 8b2dfc2 (RTL d7be687), build folder with ring_3's synthesis and the kit's Liberty",route,-39.6,-538.8,10.1,70,0,,"104,765 cells at synthesis, 128,800 after the global route's repair; legal placement -1.5 ps; first global route 70 overflows in 58 gcells at x 120-130 um, -82.1 ps; no violating endpoint in make report after the repair; detailed route 81,945 -> 0 in 42 passes, 1 h 38 min, 1,017,391 um of wire; clock at the global route: clk_core insertion 452.4 ps, 53 tree pins over 40 ps"
ring_4_eco,"make eco (14 threads) on ring_4's routed database",eco (stopped),5.4,0.0,8.0,,,,"extracted routed layout -89.9 ps setup, -17.8 ps hold at SS before the ECO; swaps 912+6+3 cells to +5.4 ps; 155 slew swaps; 1,044 hold buffers, FF hold +8.0 ps; stopped at 06:01 in the new route's repair to land"
ring_5,"make global_route (12 threads) and make route (14 threads) of b6c0950 from an empty build folder",route (stopped),-112.6,-3738.0,10.2,91,,,"105,079 cells at synthesis, 129,740 standard cells after the global route's repair; legal placement -15.4 ps, -1.7 ps after repair; global route after 20 extra rounds: layer table 727 (M7 591), congestion report 91 tracks over in 60 gcells at x 123-128 um; worst cfg_chunk_base to the tile writer's oq_addr with 77 ps of clock skew; detailed route first pass 91,623 violations; stopped by the session's end, build folder lost (closure_pass_9.rst)"
ring_6,"make of 3e7666a (RTL b6c0950) from an empty build folder: global_route at 12 threads, route and eco at 14",route,-112.6,-3738.3,10.2,91,0,,"every figure as ring_5's up to the detailed route (105,079 cells at synthesis, 129,740 standard cells after the global route); detailed route 91,623 -> 0 in 44 passes, 2 h 55 min, the last 22 passes for one to nine violations at the top of the intake region (x 12 um, y 80 um) (runs/route_ring_6.txt)"
ring_6_eco,"make eco (14 threads) on ring_6's routed database",eco (stopped),0.1,0.0,8.0,,,,"extracted routed layout -124.9 ps at SS before the ECO (cfg_chunk_base to oq_addr); 1,028 setup and 168 slew swaps to -7.4 ps; 190 hold buffers, FF hold +8.0 ps; +0.1 ps at SS at the start of the new route's session; 248 cells new or resized, 130,488 wires removed for the new route of the whole block; stopped in that route to land"
signoff_14cf9d6,"make signoff of commit 14cf9d6 (RTL b6c0950) from a clean checkout, on two machines with the same result",signoff,,,-3.1,,,,"only the two failing items are on record here: hold/func/FF and hold/shift/FF -3.1 ps at FF, u_block_assembler.in_box[0] to box_q[2496], 3 endpoints under 0 ps, 5.8 ps in all; the routed ECO's last pass had reported the misses of its new wires and added no cell (closure_pass_10.rst)"
hold_trial_1,"make global_route of the present tree (12 threads), a detailed route cut to five passes and the ECO's hold step (14 threads), in a build folder of its own",eco hold step (stopped),-7.4,,-6.4,,1145,,"global route stage as ring_6 (-112.6 ps, tns -3,738.3 ps); detailed route 91,623 -> 1,145 in five passes; extraction and swaps -124.9 -> -7.4 ps; hold step round 1: 11 endpoints under 0 ps at FF (worst -6.4 ps, u_frame_ctrl.cfg_block_size[28]), 14 delay buffers, 28 nets to reroute; its detailed route stopped twice on DRT-1231 at untouched scan enable pins, the third attempt stood at 1,164 violations after two passes (1,145 left by the short route) and was stopped to land (closure_pass_10.rst)"
ring_8,"make views and make signoff (14 threads) of commit 56562ad on hold_trial_1's build folder (stages to the global route at 12 threads, five-pass first route at 14), RTL b6c0950",signoff,11.3,0.0,0.025,,0,18616.7,"SIGNOFF OPEN, 28 passed, electrical open (27 pins over 80 ps at SS, 16 on clk_core's east branch line, worst 144.6 ps); routed ECO: -124.9 -> -7.4 ps by swaps, 198 hold buffers, 255 cells new or resized, new route 74,546 -> 0 in 17 passes (1 h 50 min), swaps to +11.3 ps, hold -1.6 ps; hold step rounds 1 and 2 (5 and 1 delay buffers, routes clean) to 0.0 ps; sign-off hold +0.025 ps at FF; clock report FAIL (insertion 428.3 ps, 133 pins over 40 ps, 84.6% on M6/M7) (closure_pass_11.rst)"
