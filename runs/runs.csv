run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slvt_pct,note
r01_first_placement,place,30.8,0.0,-8.6,0.0985,not routed,4749.9,27779,8.4,first netlist of the RTL; pin channels 7.02 um; ideal clocks
r02_pin_channels,place,33.9,0.0,-9.6,0.0995,not routed,4834.1,28676,9.9,pin channels 9.72 um; RTL revised in between; ideal clocks
r03_equivalence,equivalence,not taken,not taken,not taken,not taken,not taken,not taken,not taken,not taken,proof of the CI netlist against the RTL only; the run built no layout stage so no timing or area figure was taken; undecided after 600 s before the fix and equivalent in 8 s after
r04_clean_rebuild,place,36.0,0.0,-8.5,0.1000,not routed,4842.8,28785,9.9,clean rebuild of r02 with DFFASRHQNx1 barred in synthesis; ideal clocks
r05_rtl_update,place,24.1,0.0,-8.3,0.0995,not routed,5237.7,31453,10.8,RTL revised again (29409 synthesized cells); outline follows at 51%; ideal clocks
r06_first_signoff,signoff,-146.0,-710.2,5.7,0,0,5619.0,36096,26.4,first tree and route; RTL path from core_clk joint reset to AXI4-Lite outputs; scan_en tree slew; 7 scan outputs unbuffered
r07_scan_enable_and_ports,signoff,38.1,0.0,0.2,1,0,5620.7,36640,11.1,scan_en tree repaired with case analysis lifted; scan output buffers; SPEF read back; RTL gates AXI4-Lite ports by their own synchronizer
r08_shift_hold_signoff,signoff,38.0,0.0,3.2,1,0,5670.0,37483,10.9,hold repair with 18 ps axil_clk hold uncertainty; outline frozen; SIGNOFF PASS
r09_scan_clock_input,signoff,30.7,0.0,8.3,0,0,5647.1,37245,13.1,scan_clk input cells strengthened; SIGNOFF PASS with record
r10_pair_gap,signoff,33.2,0.0,1.8,0,0,5596.5,36233,8.6,two-site gap between back-to-back SRAMs; router markers 4 to 0; clean rebuild; SIGNOFF PASS
r11_eco_hold_floor,signoff,33.0,0.0,11.0,0,0,5685.2,37754,8.3,ECO reads port budgets on the extracted tree and repairs hold under 5 ps; SIGNOFF PASS
r12_limits_resync,signoff,33.0,0.0,11.0,0,0,5685.2,37754,8.3,r11 layout signed off again under the corrected limits (64000 cells; die at most 20569 um2); goals read die_area_um2 at 20568; SIGNOFF PASS with record
r13_final_first_layout,signoff,35.4,0.0,6.6,0,0,5847.9,37078,12.1,final revision on the frozen base grid; entry stage reads the base grid without its netlist; SIGNOFF PASS mdet_final with record; own floorplan check misses 55% utilization (53.4%)
r14_clean_base,signoff,33.0,0.0,11.0,0,0,5685.2,37754,8.3,make signoff from a clean clone; base DEF byte-identical to r11; SIGNOFF PASS; own checks pass; release bars pass in the checkout (29 checks)
r15_clean_final,signoff,35.4,0.0,6.6,0,0,5847.9,37078,12.1,same make signoff; final DEF byte-identical to r13; SIGNOFF PASS; floorplan check fails at 53.4% against 55%; release bars pass in the checkout (30 checks)
r16b_restitch_first,signoff,37.9,0.0,10.7,0,0,5507.3,34694,10.6,chains stitched again on clock leaves after the tree (2-opt; 8 um hop buffers); SI hold buffers 3785 to 420; SIGNOFF FAIL equiv rtl gatesim power: scan output port buffer moved the old last flip-flop's functional loads
r16_restitch,signoff,34.3,0.0,10.8,0,0,5511.2,34756,10.5,own net and port buffer for each scan output; SI hold buffers 432 of 3785; all checks pass but the record; power 61.406 mW above release 1.0's 61.356
r17_restitch_final,signoff,32.7,0.0,10.0,0,0,5810.3,36339,8.5,final revision with the new chains; SI hold buffers 349 of 1822; all checks pass but the record; power 62.139 mW
r18_vt_recovery,signoff,34.3,0.0,10.8,0,0,5511.2,34756,8.1,threshold recovery in the ECO stage (4478 steps); power 61.264 mW; SIGNOFF PASS with record
r19_vt_recovery_final,signoff,32.7,0.0,10.0,0,0,5810.3,36339,7.2,final revision with threshold recovery (3103 steps; setup floor 20 ps); power 62.054 mW; SIGNOFF PASS with record
r20_clean_base,signoff,34.3,0.0,10.8,0,0,5511.2,34756,8.1,make signoff from a clean clone of b5f2dff; base DEF byte-identical to r18; SIGNOFF PASS with record; own checks pass; release bars pass in the checkout (29 checks)
r21_clean_final,signoff,32.7,0.0,10.0,0,0,5810.3,36339,7.2,same make signoff; final DEF byte-identical to r19; SIGNOFF PASS with record; floorplan check passes at 53.4%; release bars pass in the checkout (30 checks); make signoff exits 0
r22_spares,eco,33.2,0.0,10.2,not taken,0,5629.9,35967,8.3,base with 31 spare clusters (1023 cells; 111.6 um2; 1.98%); farthest cell 18.9 um from a cluster; threshold recovery takes back 2 steps on a net that broke a slew limit; sign-off timing group alone: setup +37.3 ps SS; hold +10.0 ps FF; scan shift passes
r23_spares_final,eco,18.6,0.0,9.9,not taken,0,5980.3,38249,7.9,final revision (bounded wait included) with the same 31 clusters (1.87%); farthest cell 19.0 um; no sign-off run; scan shift passes; floorplan check passes at 53.4%
r24_record_base,signoff,37.3,0.0,10.0,not taken,0,5629.9,35967,8.3,base with spares (layout of r22 rebuilt at 8 threads); whole sign-off with --record: SIGNOFF PASS (28 checks); power 61.421 mW; IR 1.28%
r25_record_final,signoff,28.2,0.0,9.8,not taken,0,5980.3,38249,7.9,final revision with spares and the bounded wait; whole sign-off with --record: SIGNOFF PASS (29 checks; frozen included); power 62.129 mW; IR 0.95%
r26_record_fix1,signoff,24.2,0.0,10.0,not taken,0,5629.9,35967,8.3,metal fix 1 on the spares of r24 (54 spares; 73 nets rerouted; longest connection 48.6 um); whole sign-off with --record: SIGNOFF PASS (29 checks); frozen cells added/removed/moved/resized 0; 12 masks changed (M2-M7; V1-V6)
r27_clean_base,signoff,37.3,0.0,10.0,not taken,0,5629.9,35967,8.3,make signoff from a clean clone of a1dd670; base DEF byte-identical to r24; SIGNOFF PASS with record and lock (29 checks); own checks pass; release bars pass (29 checks)
r28_clean_final,signoff,28.2,0.0,9.8,not taken,0,5980.3,38249,7.9,same make signoff; final DEF byte-identical to r25; SIGNOFF PASS (30 checks; frozen included); floorplan check passes at 53.4%; release bars pass (30 checks)
r29_clean_fix1,signoff,24.2,0.0,10.0,not taken,0,5629.9,35967,8.3,same make signoff; fix 1 DEF byte-identical to r26; SIGNOFF PASS (30 checks; frozen with base layers); layer comparison same below M1; identity with the base views; make signoff exits 0
r30_fast_census,signoff,-79.8,not taken,not below +5 ps,not taken,not taken,5980.3,38249,7.9,routed final revision of r25 timed with the fast grade's constraints (833 ps) at sign-off's extraction: 1205 endpoints below 0 at SS; every loop stage -51 to -80 ps; no hold endpoint below +5 ps at FF in either mode (runs/r30_fast_census.rst)
r31_fast_first,eco,18.1,0.0,10.3,8 tracks on 8 gcell edges,0,not taken,39593,13.0,fast grade first layout: final RTL synthesized and repaired at 833 ps (32660 synthesized cells); placed +17.5 ps; whole sign-off with --record: every check but IR passed; IR 2.08% (14.6 mV at a clock leaf buffer on the band's top VDD rail); figures not kept (the next record run replaced them)
r32_fast_rail_rows,signoff,29.8,0.0,10.0,7 tracks on 7 gcell edges,0,6124.6,39259,13.3,keep-outs on the rows of the band's top rail (flow/rail_row.tcl): IR 1.16%; power 71.09 mW at TT (leakage 1.88); whole sign-off with --record: LVS failed on two n-wells left without fill in the kept-out rows (fixed in the ECO stage after this run); figures written to runs/signoff.csv
r33_fast_filled,signoff,29.8,0.0,10.0,7 tracks on 7 gcell edges,0,6124.6,39259,13.3,kept-out rows filled in the ECO stage; sign-off --only lvs/ir/slack/power/placement/record: pass (LVS wells pass; figures equal to r32); own checks pass (insertion 245.9 ps SS; skew 33.5 ps; SLVT 13.3%; utilization 55.0%; spares 1.82% and 18.8 um; scan shift 16 chains of 489-490); layout and views identical to the base (fast-identity-check)
r34_clean_base,signoff,37.3,0.0,10.0,not taken,0,5629.9,35967,8.3,make signoff from a clean clone of 5f02905; base DEF byte-identical to release 1.2 (r27); SIGNOFF PASS with record and lock (29 checks); own checks pass; release bars pass (29 checks)
r35_clean_final,signoff,28.2,0.0,9.8,not taken,0,5980.3,38249,7.9,same make signoff; final DEF byte-identical to release 1.2 (r28); SIGNOFF PASS (30 checks; frozen included); release bars pass (30 checks)
r36_clean_fix1,signoff,24.2,0.0,10.0,not taken,0,5629.9,35967,8.3,same make signoff; fix 1 DEF byte-identical to release 1.2 (r29); SIGNOFF PASS (30 checks); release bars pass (30 checks)
r37_clean_fast,signoff,29.8,0.0,10.0,not taken,0,6124.6,39259,13.3,same make signoff; fast grade DEF byte-identical to r33; SIGNOFF PASS (30 checks; frozen and record included); own checks pass; layout and views identical to the base; release bars pass (30 checks)
r38_wide_first,eco,16.4,0.0,8.9,3 gcell edges (first route report),0,not taken,not taken,not taken,derivative's first floorplan (one south row of six wide macros) and layout; placement +30.2 ps SS; grid: east band's top VDD rail joined at 4 of 7 strap crossings; GDS stage wrote no GDS
r39_wide_grid,eco,28.5,0.0,9.1,6 tracks on 6 gcell edges (M6),0,not taken,not taken,not taken,SRAM grid halo 0.54 um: every rail joined to M5 (scripts/rail_vias.py 0 crossings without a stack)
r40_wide_groute,eco,22.2,0.0,9.1,0 (on r39's tree),0,not taken,not taken,not taken,M5 to M7 held back 20% in global routing; whole sign-off: port buffers missing on 4 ports; no GDS for DRC and LVS
r41_wide_ports,eco,35.1,0.0,7.2,1 track on 1 gcell edge (M6),0,not taken,not taken,not taken,port nets held from global placement; GDS stage fails without a GDS
r42_wide_signoff,signoff,not taken,not taken,not taken,1 track on 1 gcell edge (M6),0,not taken,not taken,not taken,whole sign-off of r41 (stopped after DRC and gate-level runs): electrical fails on scan_in[6] without a buffer; IR 1.04% VDD and 0.95% VSS; every other group run passed
r43_wide_scan_in,eco,32.0,0.0,11.1,1 track on 1 gcell edge (M6),0,6010.6,38293,7.8,a buffer on every scan input; the layout released (byte-identical at 7 and 8 threads)
r44_wide_record,signoff,37.3,0.0,9.8,1 track on 1 gcell edge (M6),0,6010.6,38293,7.8,SIGNOFF PASS with record (29 checks); IR 0.98% VDD and 0.95% VSS; own checks pass (insertion 238.3 ps SS; skew 20.9 ps; SRAM pins 226.6 to 238.3 ps; utilization 53.2%; spares 1.74% and 19.0 um; scan 16 chains of 501 to 502); views written and hand-off SDC checks pass; layout comparison with the base: identical but for rows macros keep-outs and grid
r45_clean_base,signoff,37.3,0.0,10.0,not taken,0,5629.9,35967,8.3,make signoff with the release bars from a clean clone of 010f20a; base DEF byte-identical to release 1.3 (r34); SIGNOFF PASS with release bars (29 checks); own checks pass
r46_clean_final,signoff,28.2,0.0,9.8,not taken,0,5980.3,38249,7.9,same make signoff; final DEF byte-identical to release 1.3 (r35); SIGNOFF PASS with release bars (30 checks; frozen included); own checks pass; identical to the base
r47_clean_fix1,signoff,24.2,0.0,10.0,not taken,0,5629.9,35967,8.3,same make signoff; fix 1 DEF byte-identical to release 1.3 (r36); SIGNOFF PASS with release bars (30 checks)
r48_clean_fast,signoff,29.8,0.0,10.0,not taken,0,6124.6,39259,13.3,same make signoff; fast grade DEF byte-identical to release 1.3 (r37); SIGNOFF PASS with release bars (30 checks)
r49_clean_wide,signoff,37.3,0.0,9.8,1 track on 1 gcell edge (M6),0,6010.6,38293,7.8,same make signoff; derivative DEF byte-identical to r43; SIGNOFF PASS with release bars (30 checks; frozen and record included); own checks pass; views and hand-off SDC checks pass; identical to the base but for rows macros keep-outs grid; target exited 0 after 132.6 minutes
r50_square_first,groute,21.6,0.0,8.5,1 track on 1 gcell edge after repair (4 before; M6 at the north part 0 channel's top),0,not taken,not taken,not taken,first square floorplan and layout; placement +23.8 ps; pins in base order and layers; rails all joined; vec spare cluster added
r51_square_groute_trials,groute,not taken,not taken,not taken,0 to 44 tracks by trial (runs/r50_square_derivative.rst),not taken,not taken,not taken,not taken,trials on r50: M6 reserve 0.15 and 0.10; M5-M7 0.20; macro extension 1 and 0; north pins over channel and field only; north run from 95 um; result buffer region (dropped); north port buffers below pins
r52_square_port_buffers,signoff,18.7,0.0,-36.0,0,0,not taken,not taken,not taken,north port buffers below their pins and M6 reserve 0.15: global route ends clean; sign-off fails hold in shift (-36.0 SS -21.6 FF) from the scan_clk buffer moved 43 um from the clock multiplexer
r53_square,eco,26.4,0.0,10.1,0,0,5944.6,37637,7.7,clock ports' buffers left free; global route 36923 86 18 7 1 then 0; whole sign-off 29 checks pass and the record row missing
r54_square_record,signoff,33.4,0.0,10.0,0,0,5944.6,37637,7.7,sign-off of r53 with --record: SIGNOFF PASS 29 checks (record row written); own checks pass; views and six hand-off SDC checks pass; identical to the final revision but for outline pin places rows macros keep-outs grid
r55_clean_base,signoff,37.3,0.0,10.0,not taken,0,5629.9,35967,8.3,make signoff with the release bars from a clean clone of eb05300; base DEF byte-identical to release 1.4 (r45); SIGNOFF PASS with release bars (29 checks); own checks pass
r56_clean_final,signoff,28.2,0.0,9.8,not taken,0,5980.3,38249,7.9,same make signoff; final DEF byte-identical to release 1.4 (r46); SIGNOFF PASS with release bars (30 checks; frozen included); own checks pass; identical to the base
r57_clean_fix1,signoff,24.2,0.0,10.0,not taken,0,5629.9,35967,8.3,same make signoff; fix 1 DEF byte-identical to release 1.4 (r47); SIGNOFF PASS with release bars (30 checks)
r58_clean_fast,signoff,29.8,0.0,10.0,not taken,0,6124.6,39259,13.3,same make signoff; fast grade DEF byte-identical to release 1.4 (r48); SIGNOFF PASS with release bars (30 checks)
r59_clean_wide,signoff,37.3,0.0,9.8,1 track on 1 gcell edge (M6),0,6010.6,38293,7.8,same make signoff; wide-memory derivative DEF byte-identical to release 1.4 (r49); SIGNOFF PASS with release bars (30 checks)
r60_clean_square,signoff,33.4,0.0,10.0,0,0,5944.6,37637,7.7,same make signoff; square DEF byte-identical to r53; SIGNOFF PASS with release bars (30 checks; frozen and record included); own checks pass; views and six hand-off SDC checks pass; identical to the final revision but for outline pin places rows macros keep-outs grid; target exited 0 after 143.6 minutes
r61_loop_x_trace,simulation,not taken,not taken,not taken,not taken,not taken,not taken,not taken,not taken,four-state lone pairs on vector buffer entries never written: 80 loop_to_lane failures from u_vec_in.g_entry[1].stored (no reset) through the B slot; no valid output or later vector reads the value; result data ports unknown only while m_det_tvalid is low (make loop-x-trace)
r62_hold_buffer_census,eco,20.3,0.0,8.1,not taken,0,not taken,36650,not taken,census of the release 1.5 final and square layouts and release 1.1: 2500 against 1973 and 1978 hold buffers; 1717 of the final revision's are padding above the 8 ps margin; trial with the padding off (not released; figures of the trial): 900 hold buffers
r63_recovery,eco,29.6,0.0,8.1,0,0,5872.8,36537,7.5,trials T1 to T14 on the final revision (figures of the chosen T14 at the ECO stage's end; the release build reproduces them): hold repair without padding and ECO rounds in both modes on extracted wires in final fast wide square; final tree without gate copies and repair of failing paths only; setup fall of release 1.2 traced to the tree builder's copy of the scan clock multiplexer
r64_clean_base,signoff,37.3,0.0,10.0,0,0,5629.9,35967,8.3,make signoff --release in a clean clone of 08e97bb; base DEF netlist database and extraction byte-identical to release 1.5's rebuilt layouts; SIGNOFF PASS with release bars (29 checks)
r65_clean_final,signoff,31.7,0.0,5.4,0,0,5872.8,36537,7.5,same make signoff; recovered final revision: 789 hold buffers (release 1.5: 2500); hold FF shift +7.4; SIGNOFF PASS with release bars (30 checks); own checks pass; identical to the base
r66_clean_fix1,signoff,24.2,0.0,10.0,not taken,0,5629.9,35967,8.3,same make signoff; fix 1 DEF netlist database and extraction byte-identical to release 1.5's rebuilt layouts; SIGNOFF PASS with release bars (30 checks); GDS same as the base's below M1
r67_clean_fast,signoff,35.6,0.0,5.2,0,0,6054.2,38073,12.4,same make signoff; recovered fast grade: 1232 hold buffers (release 1.5: 2428); SIGNOFF PASS with release bars (30 checks); own checks pass; identical to the base
r68_clean_wide,signoff,37.7,0.0,5.3,3 gcell edges over adjusted capacity by 1 track each (release 1.5: 1),0,5944.9,37171,8.0,same make signoff; recovered wide-memory derivative: 1293 hold buffers (release 1.5: 2415); hold FF shift +6.6; SIGNOFF PASS with release bars (30 checks); own checks pass; identical to the base but for rows macros keep-outs grid
r69_clean_square,signoff,38.4,0.0,6.5,0,0,5878.6,36499,7.9,same make signoff; recovered square: 834 hold buffers (release 1.5: 1973); leakage 0.029 uW above release 1.5; SIGNOFF PASS with release bars (30 checks); own checks pass; views and six hand-off SDC checks pass; identical to the final revision but for outline pin places rows macros keep-outs grid; target exited 0 after 156.2 minutes
r70_fill_numbers,eco,30.9,0.0,8.2,1 gcell edge over adjusted capacity by 1 track (final; fast and wide alike; base and square none),0,not taken,not taken,not taken,Gram fill numbers and the joint reset repaired in every revision; all six laid out again (figures of the final revision at the ECO stage); metal fix 1 patch on the new base: trials F1 to F8 from -115.3 to +9.8 ps stage setup (rewired early input of the changed D logic; per-cluster taps; changes judged on two simulations); square M5 held back 20% (global route now without overflow)
r71_clean_base,signoff,38.2,0.0,7.8,0,0,5590.5,35040,10.2,make signoff --release in a clean clone of 8bd7eae; base laid out again with fill numbers and the joint-reset repair; SIGNOFF PASS with release bars
r72_clean_final,signoff,35.3,0.0,5.7,1 gcell edge over adjusted capacity by 1 track,0,5919.0,36876,10.1,make signoff --release in a clean clone of 8bd7eae; final revision laid out again with fill numbers and the joint-reset repair; SIGNOFF PASS with release bars
r73_clean_fix1,signoff,12.6,0.0,7.5,not taken,0,5590.5,35040,10.2,make signoff --release in a clean clone of 8bd7eae; metal fix 1 remade on the new base by the patch of run r70; SIGNOFF PASS with release bars
r74_clean_fast,signoff,35.3,0.0,5.8,1 gcell edge over adjusted capacity by 1 track,0,6051.5,37967,17.1,make signoff --release in a clean clone of 8bd7eae; fast grade laid out again with fill numbers and the joint-reset repair; SIGNOFF PASS with release bars
r75_clean_wide,signoff,38.1,0.0,4.4,1 gcell edge over adjusted capacity by 1 track,0,6004.2,37489,7.1,make signoff --release in a clean clone of 8bd7eae; wide-memory derivative laid out again with fill numbers and the joint-reset repair; SIGNOFF PASS with release bars
r76_clean_square,signoff,33.0,0.0,5.2,0,0,5946.1,37037,8.8,make signoff --release in a clean clone of 8bd7eae; square-outline derivative laid out again with fill numbers and the joint-reset repair; SIGNOFF PASS with release bars
r77_weight_reset_bound,simulation,not taken,not taken,not taken,not taken,not taken,not taken,not taken,not taken,weight access response across a core reset (make weight-reset-sweep; 14817 writes and 14817 reads on the RTL units): write at most 18 + even(L) and read at most 20 + even(L + 1) cycles with core_rst_n low for L cycles; the former even(L) bound missed by 2 cycles on reads; interface specification section 5.2 corrected; no layout
r78_readback_mutant,simulation,not taken,not taken,not taken,not taken,not taken,not taken,not taken,not taken,mutant 15 (read-back gate open in every cycle) differs only when an update run of the same macro starts in the cycle after the read-back handshake; the weight access sweep (make weight-reset-sweep) now checks read words and the section 5.2 bounds: RTL 0 and mutant 15 369 wrong words of 14817 reads; a trial bench copy with read-backs during traffic caught the mutant in sign-off but the bench is locked and the copy was not kept
r79_wide_gram_hold,signoff,38.1,0.0,5.5,1 gcell edge over adjusted capacity by 1 track,0,6004.6,37497,7.1,wide derivative laid out again from its ECO stage with 12 ps hold uncertainty on the six Gram macros' clock pins (sign-off read their write-data hold 4 ps under the stage); hold repair 58 cells against 50; whole sign-off PASS 30 in the project's build folder; worst hold now a vector input port path
r80_clean_base,signoff,38.2,0.0,7.8,0,0,5590.5,35040,10.2,make signoff --release in a clean clone of bb5528e; base revision routed DEF the same as release 1.7's byte for byte; SIGNOFF PASS with release bars
r81_clean_final,signoff,35.3,0.0,5.7,1 gcell edge over adjusted capacity by 1 track,0,5919.0,36876,10.1,make signoff --release in a clean clone of bb5528e; final revision routed DEF the same as release 1.7's byte for byte; SIGNOFF PASS with release bars
r82_clean_fix1,signoff,12.6,0.0,7.5,not taken,0,5590.5,35040,10.2,make signoff --release in a clean clone of bb5528e; metal fix 1 routed DEF the same as release 1.7's byte for byte; SIGNOFF PASS with release bars
r83_clean_fast,signoff,35.3,0.0,5.8,1 gcell edge over adjusted capacity by 1 track,0,6051.5,37967,17.1,make signoff --release in a clean clone of bb5528e; fast grade routed DEF the same as release 1.7's byte for byte; SIGNOFF PASS with release bars
r84_clean_wide,signoff,38.1,0.0,5.5,1 gcell edge over adjusted capacity by 1 track,0,6004.6,37497,7.1,make signoff --release in a clean clone of bb5528e; wide-memory derivative laid out again from its ECO stage with 12 ps hold uncertainty on the Gram macro clock pins (run r79); SIGNOFF PASS with release bars
r85_clean_square,signoff,33.0,0.0,5.2,0,0,5946.1,37037,8.8,make signoff --release in a clean clone of bb5528e; square-outline derivative routed DEF the same as release 1.7's byte for byte; SIGNOFF PASS with release bars
