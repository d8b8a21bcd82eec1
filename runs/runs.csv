run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,note
001_adder_cells,global placement,-4.421,-141.537,0.116,placement 0.099,not run,638452,full and half adder cells in synthesis
002_keepout_rail,global placement,not run,not run,not run,placement 0.099,not run,not run,VDD grid broken under the keep-out edge
003_no_adder_cells,global placement,0.595,0.000,0.114,placement 0.098,not run,638266,adder cells barred and keep-out on a row boundary
004_legal,detailed placement,1.169,0.000,0.116,not run,not run,639130,repair and legal placement of run 003
005_aligned_rows,global placement,0.360,0.000,0.110,placement 0.098,not run,639271,SRAM top edges 0.8 um above a multiple of 6.9 um
005_aligned_rows,detailed placement,1.546,0.000,0.110,not run,not run,640036,repair and legal placement
006_route_trial,detailed route,not run,not run,not run,route 24 edges,0,not run,stock clock tree and routing on the placement of run 005
007_clock_trunk,clock tree,1.084,0.000,0.042,not run,not run,not taken,two-buffer trunk kept; a four-level trunk left gated registers 2.7 ns apart (estimated wires before repair)
008_route_overflow,global route,not taken,not taken,not taken,route 218 edges,0,not taken,layer adjustments 0.45/0.35/0.2/0.1; 0.2/0.1/0/0 with 150 rounds and channel blockages left none
009_clock_resize,sign-off slack and electrical,0.529,0.000,0.089,route 3 edges,0,not taken,repair resized gated clock trees (6.4 ns slew); clock cells now kept
010_signoff_first,sign-off,1.834,0.000,0.095,route 0,0,601813,whole run; SRAM address and mask pins over their 0.04 ns limit
011_signoff_final,sign-off,1.425,0.000,0.097,route 0,0,616143,whole run; 27 passed; mutants and rtl (array register names) fail
012_array_names,sign-off rtl and equiv,1.077,0.000,0.099,route 0,0,not taken,trial with whole-array register names: rtl 6 of 6 but the project's equivalence job gave no answer
013_signoff_frozen,sign-off,1.371,0.000,0.094,route 0,0,616824,whole run of the frozen RTL; 29 passed; record failed on 13874 excepted endpoints against 13878 recorded
014_signoff_record,sign-off,1.371,0.000,0.094,route 0,0,616824,whole run with --record on the layout of run 013; SIGNOFF PASS
015_make_signoff,sign-off,1.371,0.000,0.094,route 0,0,616824,make signoff on the layout of run 013; SIGNOFF PASS with record; own scripts pass
016_mutant_tests,RTL simulation,not run,not run,not run,not run,not run,not run,tests for mutant survivors 19 21 97 and 108 on commit 9bf3ad2; mutants 28 of 30 and 19 of 20 caught (were 26 and 18); scan bound 20 + H; hold bound 92 and 19 in its test
017_overload,RTL simulation,not run,not run,not run,not run,not run,not run,overload run in the overflow run: 4362 hits dropped and counted; rated load at full port rate one trigger every 200 cycles at WIDTH 512 and every 460 at WIDTH 1024
018_size,synthesis,not run,not run,not run,not run,not run,496967,56 constant and 84 duplicate flops removed at the RTL; 48698 cells and 11196 flops at synthesis; area is the standard cells at synthesis
019_handoff,hand-off views,1.330,0.000,0.095,not taken,not run,not taken,views of commit 3b994bf; 28 port slacks of the Liberty within 6 ps of the block less its reconvergence credit (up to 275 ps); LEF keep-out open below met4
020_clock_buffers,clock tree,1.330,0.000,0.095,route 0,0,not taken,clock buffers (clkbuf_4/8/16) in place of data buffers; skew 0.359 ns ss; flow's own timing after the ECO
021_clean_rebuild,sign-off,1.557,0.000,0.068,route 0,0,614837,clean clone of fdcbbd3: 29 passed; record failed on excepted endpoints 13596 against 13874; own scripts pass
022_clean_rebuild_bench,sign-off,1.557,0.000,0.068,route 0,0,614837,clean clone of 9bf3ad2: 29 passed; record failed on the new bench_overload_hit_drops; figures recorded again; DEF equal to run 021's
023_release_signoff,sign-off,1.557,0.000,0.068,route 0,0,614837,make signoff on a clean clone of 87fe155: SIGNOFF PASS with the record; 8 own scripts and 6 clock-slew runs pass; DEF equal to runs 021 and 022
024_release_bars,sign-off,1.557,0.000,0.068,route 0,0,614837,signoff run --release on the build of run 023: SIGNOFF PASS; 30 passed; nothing open
025_clock_tree_trials,clock tree,not taken,not taken,not taken,not taken,not run,not taken,trees at the clock-tree stage: builder settings and own levels; builder below a scripted trunk with levels behind the gates taken
026_clock_tree_route,sign-off (part),2.123,0.000,0.092,route 0,0,not taken,candidates c1 to c3 routed; clock-slew check reads the extraction; c3 recorded
027_clean_signoff_clocks,sign-off,2.002,0.000,0.092,route 0,0,612854,make signoff on a clean clone of f2a3c4c: clocks failed (151 ps at tt on one leaf); own scripts pass
028_leaf_span,sign-off (part),2.126,0.000,0.086,route 0,0,613162,leaves of at most 140 um and two trunk repeaters; ECO repairs the scan enable's tree; figures recorded
029_release_signoff,sign-off,2.126,0.000,0.086,route 0,0,613162,make signoff on a clean clone of 21764e2: SIGNOFF PASS with the record; 8 own scripts and 6 clock-slew runs pass
030_release_bars,sign-off,2.126,0.000,0.086,route 0,0,613162,signoff run --release on the build of run 029: SIGNOFF PASS; 30 passed; lock passed
031_eco_cones,netlist patch,not run,not run,not run,not run,not run,not run,cones of the trailer flag change: structural matching and signatures failed; proof of 18239 register and SRAM inputs finds the 5 changed; 185 gates and 28 registers copied
032_eco_layout,sign-off (part),1.919,0.000,0.091,route 0,0,615415,change on the release 1.1 database in nine tries: clock leaves of its own on branches with slew in hand; escaped names; drop record aged by a cycle count; 14 sign-off checks pass
033_release_signoff,sign-off,1.919,0.000,0.091,route 0,0,615415,make signoff of 503cd74 on a clean clone: release 1.1 SIGNOFF PASS as run 029 and release 1.2 SIGNOFF PASS (record written); own scripts pass on both layouts
034_release_bars,sign-off,1.919,0.000,0.091,route 0,0,615415,make signoff of edfb8e4 rebuilt both layouts as run 033; signoff run --release on both: SIGNOFF PASS 30 and 31 passed; lock and record passed
035_spare_probe,early sign-off and logic checks,not run,not run,not run,not run,not run,not run,one spare group on a placed trial layout; flops' clock pins found open and tied; then early 5 passed and structure equiv rtl crossings passed with no entry
036_spare_layouts,sign-off (part),1.797,0.000,0.090,route 1 edge,0,not taken,straggler repeater; tie padding; decap fill before routing; groups moved toward clk_core sinks and beside serving branches; 4% margin for the estimate
037_clean_signoff_clocks,sign-off,1.558,0.000,0.095,not taken,0,631097,clean make signoff of a14f764: SIGNOFF PASS and own scripts 11 of 11 but clock slew 0.274 ns at ss; gate repeater mended; slew aim 0.20 ns; builder's buffer below the trunk kept
038_release_signoff,sign-off,1.518,0.000,0.075,route 1 edge,0,630754,make signoff of 666e49f on a clean clone: SIGNOFF PASS 29 passed; own scripts 11 of 11 and clock slew 6 of 6; record written
039_release_bars,sign-off,1.518,0.000,0.075,route 1 edge,0,630754,signoff run --release on the build of run 038: SIGNOFF PASS 30 passed; lock record and goals passed; CI 8 passed in 962 s
040_status_function,function of the patched copy,not run,not run,not run,not run,not run,not run,release 2.1 sources: twelve bench runs pass with the pending assertion; 19 of 19 hand mutants caught; sign-off lock design bench coverage pass; CI 9 passed in 952 s
041_eco_layouts,sign-off (part),1.493,0.000,0.075,not taken,not run,630754,change on the release 2.0 database with every wire held: tapped nets branch from a met1-met3 segment; 22-cell patch failed electrical on two tapped drivers; 26-cell patch with load estimates passed
042_release_2_1_signoff,sign-off,1.494,0.000,0.075,not taken,0,630754,make signoff of 3fd5fa4 on a clean clone: release 2.0 SIGNOFF PASS 30 with the record compared and release 2.1 SIGNOFF PASS 30 (record written); own scripts 11 of 11 and 13 of 13
043_release_2_1_bars,sign-off,1.494,0.000,0.075,not taken,0,630754,signoff run --release on the build of run 042: release 2.0 SIGNOFF PASS 30 and release 2.1 SIGNOFF PASS 31 with lock record frozen and goals passing; change's failing cases and eco-equiv; CI 10 passed in 908 s
044_clock_gating,function of the gated sources,not run,not run,not run,not run,not run,not run,release 3.0 sources with 428 clock gates over 8895 flops: twelve bench runs and the mutant check pass; IHP netlist 12 of 12; survivors 13 91 95 proved and 93 listed open; ring-reset test catches 29
045_tree_layouts,sign-off (part),2.066,0.000,0.078,route 0,0,not taken,thirteen layouts of the new tree: south pin and clones with nine stages; mean insertion 3.362 ns but skew 0.439 ns and clock power 20.36 mW (17.86 in release 2.1); total power 106.56 mW
046_release_3_0_signoff,sign-off,2.066,0.000,0.078,route 0,0,632304,make signoff of a5b46b3 on a clean clone: SIGNOFF FAIL on the record alone (29 passed) with own scripts 12 of 12 and clock slew 6 of 6; mean insertion 3.362 ns; skew 0.439 ns and clock power 20.36 mW keep it from release
047_tree_power,sign-off (part),2.402,0.000,0.073,route 0,0,not taken,five layouts of the tree's clustering and sizing: gate cells 1968 to 1492 and clock power 20.36 to 17.67 mW (17.86 in release 2.1) at 3.40 ns mean insertion; skew 0.472 ns still over its bound
049_tree_skew,sign-off (part),2.220,0.000,0.092,route 0,0,not taken,layout 19 trims one buffer size on early and late branches: skew 0.472 to 0.360 ns at 3.40 ns mean insertion and 17.78 mW clock power (17.86 in release 2.1); no whole sign-off yet
048_release_3_0_signoff,sign-off,2.141,0.000,0.073,route 0,0,622543,make signoff of 7f56558 on a clean clone: SIGNOFF FAIL on the record alone (29 passed) with own scripts 12 of 12 and clock slew 6 of 6; 3.399 ns mean insertion and 17.67 mW clock power but skew 0.472 ns
050_release_3_0_record,sign-off,1.951,0.000,0.092,route 0,0,620912,make signoff SIGNOFF_ARGS=--record of c082b60 on a clean clone: SIGNOFF PASS 29 passed with the record written; own scripts 12 of 12 and clock slew 6 of 6; 3.397 ns mean insertion 0.360 ns skew 17.78 mW clock power
051_release_3_0_bars,sign-off,1.951,0.000,0.092,route 0,0,620912,signoff run --release on the build of run 050 at commit 75be979: SIGNOFF PASS 30 passed with lock goals and record passing and nothing open; release 3.0 is made; status-mutants 19 of 19 caught
052_release_3_1_layouts,sign-off (part),1.978,0.000,0.096,route 0,0,not taken,layouts of the mended sources: afa4080 put the event sets in the middle channel (skew 0.524 ns); matcher regions made the tree worse; the ECO clock trim took 5b9e3ea from 0.462 to 0.421 ns; 1a4bc64 with gated lag counts gave 0.331 ns
053_release_3_1_record,sign-off,0.399,0.000,0.061,route 0,0,631641,make signoff SIGNOFF_ARGS=--record of 1a4bc64 on a clean clone: SIGNOFF PASS 29 passed with the record written; own scripts 12 of 12 and clock slew 6 of 6; 3.384 ns mean insertion 0.331 ns skew 17.49 mW clock power; survivor 12 of the mutant check led to the hold step on every port
054_release_3_1_bars,sign-off,0.399,0.000,0.061,route 0,0,631641,signoff run --release on the build of run 053 at commit 1f4eff2: SIGNOFF PASS 30 passed with lock goals and record passing and nothing open; release 3.1 is made; survivor 12 caught by the edges run; new survivor 97 listed open
055_release_3_2_record,sign-off,0.409,0.000,0.061,route 0,0,632537,make signoff SIGNOFF_ARGS=--record of ee1af60 on a clean clone: SIGNOFF PASS 29 passed with the record written; own scripts 13 of 13 with the GDS antenna check (worst SRAM net 222.2 of 400 on met3 against 493.4 in release 3.1) and clock slew 6 of 6; 0.06 um2 SRAM pin gate areas
056_release_3_2_bars,sign-off,0.409,0.000,0.061,route 0,0,632537,signoff run --release on the build of run 055 at commit e9df56e: SIGNOFF PASS 30 passed with lock goals and record passing and nothing open; release 3.2 is made; survivors 14 30 91 93 95 and 97
