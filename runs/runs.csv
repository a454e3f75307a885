run,date_utc,commit,array_width,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,grt_overflow,drc_violations,std_cells,std_cell_area_um2,result
w32_synth,2026-12-20 00:00,3cf8e85,32,synthesis,,,,,,91894,11931,width 32 is 84% over the planned 50000 cells; ship width 16
w32_place,2026-12-20 00:33,3cf8e85,32,placement,48.5,0,4.1,0 (estimate),,89845,12813,timing met at placement; rerun at width 16
w16_place_noscan,2026-12-20 01:42,13d4fe2,16,trial clock tree,35.4 (placed) / n.a.,0,9.9,0 (estimate),,71477,10512,placement and tree before scan stitching; superseded
scan_stitch_trial,2026-12-20 00:45,f23d6ab,16,placement (scratch),-211,-840,,,,,,scan_in to falling-edge chain heads is a half-cycle path; setup false path from scan_in in func
w16_place_scan,2026-12-20 02:29,b3c6d82,16,trial clock tree,0.4,0,9.4,0 (estimate),,78615,11311,tree 422 ps insertion and 104 ps skew at SS against 350 and 80
route_trial,2026-12-20 03:00,b3c6d82,16,detailed route (stopped),,,,0,3346 at 30%,,,DRT-0255 on clk at the die corner of an older database; stopped to free memory
final_grt,2026-12-20 02:57,b9e722e,16,global route,1.8,0,9.9,0,,79002,,no overflow; 387 hold buffers on scan paths; slack at SS and FF after repair
final_drt_1,2026-12-20 03:29,b9e722e,16,detailed route (failed),,,,0,2864 at 40%,,,DRT-0255: clk pin 4 nm off its M4 track; pin snapped to the track (commit cad4827 and before)
final_drt_2,2026-12-20 05:11,68f59a0,16,detailed route (lost),,,,0,0 after 8 iterations,,,converged in 85 min on 8 threads (28.9 GB peak; 570022 um of wire) but the stage failed in its wire-length report before saving; script now saves first
w16_tree_2,2026-12-20 04:56,4d76f26,16,trial clock tree,9.0,0,-0.6,0 (estimate),,78447,11168,leaf clusters of 30 sinks in 80 um: 394 ps insertion and 83 ps skew at SS (90 ps at FF); 6300 hold buffers mostly on scan links
release_1,2026-12-20 09:17,ec58b3f,16,sign-off (full),-28.3,-855.7,-1.6 (func FF); -58.2 (shift),0,0,79031,11211,"routed and filled; SIGNOFF FAIL: setup at SS, hold, IR drop 6.1%, one clock-pin slew, rtl comparison"
release_2,2026-12-20 13:02,60cc217,16,detailed route (3 markers); partial sign-off,met,0,-6.6 (func FF),0,"3 (router, clk pin)",74108,10859,"setup met; IR 4.22% VDD; skew 96.7 ps at SS; the trunk rule on the clk pin left 3 markers, fixed in 5ffd255"
dev_1,2026-12-20 15:45,539aed9 (working tree),16,clock tree (trial),,,,,,,,"late-leaf hoisting moved 28 leaves onto spine inputs; latest sink 436 ps on the tree stage's estimate (368 without); hoisting dropped in 6587951"
release_3,2026-12-20 16:37,e6bd509,16,detailed route (stopped),39.9 (global route),0,6.3 (global route FF),0,"396 after 8 passes, 390 of them Rect Only on M4/M5",74522,10916,"clock balance at global route 66.7 to 59.1 ps at SS; the spine nets' double-width rule left Rect Only markers; route stopped, rule removed in 9c276d8"
release_4,2026-12-20 19:40,fd5190d,16,detailed route (stopped),37.1 (global route),0,6.9 (global route FF),0,"6 Rect Only on M5 from the 8th to the 18th pass",,,"spines on the default rule; clock balance at global route 68.3 to 61.4 ps at SS, latest sink 359.7 ps (gated trees); route stopped; markers most likely on the trunk's wide rule at the roots"
trial_gate_centre,2026-12-20 21:05,f339933 (working tree),16,global route (scratch),35.1 (global route),0,6.0 (global route FF),0,,,,"clock gates and tree roots moved to the centre of their leaves: gated trees 10 to 21 ps faster on the tree stage estimate, but the free tree later and the gated trees delayed to meet it; latest sink 369.7 ps at SS on global routes against 359.7 in release_4; not taken"
trial_gate_tap,2026-12-20 22:40,ba0c851 (working tree; delay rounds without the 10 ps margin),16,global route (scratch),35.2 (global route),0,10.0 (global route FF),0,,,,"clock gates beside their own root at the tap, ICGx8DC SLVT, gated roots at the centre of their leaves: gate inputs 160 to 183 ps on global routes (release_4: 163 to 220), latest sink 353.0 ps at SS against 359.7; the latest sinks are now free-tree leaves that the tree stage's leaf trim delayed on its estimate; taken into release_5"
release_5,2026-12-20 22:06,fc526d2 to placement; ba0c851 from the clock tree,16,detailed route; ECO stopped (DRT-1231); finish and sign-off on the detailed-route database,+39.0 (extracted; sign-off met in every mode and corner),0,-2.9 (sign-off FF; one scan link),0,"0 router markers after 14 passes; sign-off drc: 2 markers (6 and 4 on seeds 1 and 2), all M4.W.3/M5.W.3 on the trunk's double-width wires",74399,10927,"clock gates at the tap; insertion 328.6 ps and skew 68.2 ps at SS extracted; every sign-off check passes except slack (one hold miss), power and ir (the command refuses the locked macro power below zero) and drc as stated; the ECO stage stopped twice on a pin without access points"
release_6_min_width,2026-12-21 04:03,9c69a1a,16,global route (stopped),+36.0 (global route),0,+9.5 (global route FF),0,,,,"clock trunk at the minimum width with double spacing (7555bf6): latest sink 386.3 ps at SS on the global routes against release_5's 352.9 with double width, register slack unchanged; about 360 ps expected extracted, over the limit; the trunk takes the width tables' second width (3533e06) and the run goes on from the tree stage"
release_6,2026-12-21 04:03,9c69a1a to global route; 3533e06 from the clock tree; sign-off on f37f489,16,sign-off (make signoff),+58.0 (sign-off SS),0,+3.1 (sign-off FF),0,0 router markers after 8 passes and after both ECO routes; sign-off routing: 1 M5 spacing marker at the trunk; drc: none on the default windows and seeds 1 and 2,74419,10929,"trunk at the width tables' second width; insertion 340.8 ps and skew 59.8 ps at SS extracted; ECO stages completed; sign-off FAIL on routing (1 marker) and on three obsolete pending rows; power and ir stopped (tool rows); IR stand-in 2.85% VDD, 2.52% VSS"
release_7,2026-12-21 09:44,732349b to the ECO stages; ef0f4f8 from route_check,16,sign-off (make signoff),+58.0 (sign-off SS),0,+2.5 (sign-off FF),0,"0 router markers after 8 passes and after both ECO routes; sign-off routing: no marker; drc: none on the default windows and seeds 1 and 2",74422,10929,"trunk rule spacing 0.072 um; route_check stage; insertion 344.4 ps and skew 59.1 ps at SS extracted; sign-off FAIL only on obsolete pending rows (routing, record) and on the committed views of release_6 (rebuilt); power and ir stopped (tool rows); IR stand-in 2.85% VDD, 2.51% VSS"
release_8,2026-12-21 15:40,bb0d005,16,sign-off (make signoff),+58.0 (sign-off SS),0,+2.5 (sign-off FF),0,0 router markers after 8 passes and after both ECO routes; sign-off routing: no marker; drc: none on the default windows and seeds 1 and 2,74422,10929,"a clean clone of bb0d005 in one uninterrupted make signoff from an empty build; every stage report and the final database byte-identical to release_7; sign-off OPEN: 27 passed, power and ir stopped (tool rows); IR stand-in 2.85% VDD, 2.51% VSS"
release_9,2026-12-21 21:50,0d0a626,16,sign-off (make signoff; signoff --release),+58.0 (sign-off SS),0,+2.5 (sign-off FF),0,"0 router markers after 8 passes and after both ECO routes; sign-off routing: no marker; drc: none on the default windows and seeds 1 and 2",74422,10929,"release 1.0: a clean clone of 0d0a626 in one uninterrupted make signoff from an empty build; SIGNOFF PASS, 29 passed; --release PASS; power 78.37 mW (macros 31.77 mW at their Liberty power); IR 2.87% VDD, 2.54% VSS (sign-off); stage reports and final database byte-identical to release_8"
gated_trial_1,2026-12-22 12:01,400ccf6,16,global route,+36.5 (global route SS),0,+9.9 (global route FF),0,,,,"151 local clock gates: latest sink 382.6 ps at SS on the global routes against 333.2 ps for release 1.0 at the same stage (over the 350 ps limit once extracted); power estimate at the clock-tree stage 34.14 mW of standard cells against 44.28 mW for release 1.0 by the same estimate; stopped before detailed route"
gated_trial_2,2026-12-22 19:20,829791b (clock-tree stage edited),16,global route,+34.6 (global route SS),0,+10.0 (global route FF),0,,,,"trunk stage count rounded, local gates ICGx5 and ICGx4: latest sink 344.5 ps at SS on the global routes (346.3 after the leaf balance) against 382.6 on gated_trial_1; worst clock slew 139 ps at SS on a gate over 118 um"
gated_trial_3,2026-12-22 19:35,829791b (copy of the stage scripts),16,global route,+34.6 (global route SS),0,+10.0 (global route FF),0,,,,"as gated_trial_2 with the clock-tree stage's balance on a global route: latest sink 344.0 ps; no gain, not taken"
gated_trial_4,2026-12-22 20:20,6e50db8,16,global route,+35.2 (global route SS),0,+9.8 (global route FF),0,,,,"spread gates made ICGx8DC (over 30 um) or copied (over 80 um, 13 copies): latest sink 338.2 ps, skew 53.2 ps at SS on the global routes"
gated_trial_5,2026-12-22 20:50,6e50db8 (clock-tree stage edited),16,global route,,,,0,,,,"five spine parts of at most 14: every spine level 5 ps later, latest sink 347.5 ps; not taken"
gated_trial_6,2026-12-22 21:05,bc76a41,16,global route,+35.6 (global route SS),0,+8.6 (global route FF),0,,,,"wide builder leaves copied: latest sink 338.4 ps, skew 54.9 ps at SS on the global routes; power estimate at the clock-tree stage 32.95 mW of standard cells (44.28 for release 1.0 by the same estimate)"
gated_full_1,2026-12-22 22:58,bc76a41,16,ECO (failed),+51.4 (extracted SS before the ECO),0,-0.3 (extracted FF before the ECO),0,"0 router markers after 8 passes; ECO route 8,124 markers after 30 passes, stage failed",,,"latest sink 336.6 ps at SS, skew 56.4 ps on the ECO's extraction (release 1.0: 344.4 ps); the ECO route did not converge (cause not known); no final database, views or sign-off"
gated_full_2,2026-12-23 01:02,189efd3,16,final database; partial sign-off,+37.1 (sign-off SS),0,+5.0 (sign-off FF),0,0 router markers after 5 passes and after both ECO routes,,,"latest sink 336.6 ps at SS, skew 55.1 ps extracted; sign-off clocks failed: clock-pin slew 67.2 ps at TT (19 pins, a fill-entry ICGx8DC over 66 um and a trim buffer at the end of a 58 um leaf); power 67.80 mW, standard cells 36.04 mW (goal 40.0); IR 2.56% VDD, 2.43% VSS; views committed (f92fa5e)"
gated_full_3,2026-12-23 02:31,b0753d5,16,final database; partial sign-off,+47.3 (sign-off SS),0,+5.0 (sign-off FF),0,0 router markers after 7 passes and after both ECO routes,,,"trim buffers placed at the centre of their registers, gates over 50 um cut after the trim (5): fill unit pins within the slew limit; sign-off clocks failed on 64.0 ps of clock-pin slew at TT (12 pins behind two BUFx12f trims in the result port); insertion 331.2 ps at SS, skew 58.0 ps; views committed (3686e42); its release run stopped in detailed route"
gated_full_4,2026-12-23 04:25,20e7c7f,16,ECO (failed),+46.2 (extracted SS before the ECO),0,-2.7 (extracted FF before the ECO),0,"0 router markers after 7 passes; ECO route 108 markers after 30 passes, stage failed",,,"49 leaf trims made BUFx24; the ECO's retry after DRT-1231 left 108 M1 and M2 spacing markers at 58 clock nets that kept the tree builder's double-spacing rule; no final database, views or sign-off"
gated_full_5,2026-12-23 07:48,999cfff,16,final database; sign-off of all but the function checks,+47.2 (sign-off SS),0,+4.4 (sign-off FF),0,0 router markers after 8 passes and after both ECO routes; DRC none on the default windows,72283,10743,"every clock net but the trunk on the default rule; ECO route converged; sign-off clocks pass (slew 55.3 ps at TT); insertion 336.9 ps at SS, skew 59.9 ps; power 68.03 mW, standard cells 36.27 mW (goal 40.0); IR 2.48% VDD, 2.42% VSS; views committed (6478319)"
release_10,2026-12-23 08:13,6478319,16,sign-off (make signoff; signoff --release),+47.2 (sign-off SS),0,+4.4 (sign-off FF),0,"0 router markers after 8 passes and after both ECO routes; sign-off routing: no marker; drc: none on the default windows and seeds 1 and 2",72283,10743,"a clean clone of 6478319 in one uninterrupted make signoff from an empty build (1 h 41 min); SIGNOFF PASS, 29 passed; --release PASS; mutants 28 of 30 with a survivor that a bench run catches, so not release 1.1; power 68.03 mW, standard cells 36.27 mW (goal 40.0); databases equal to gated_full_5's"
release_11,2026-12-23 10:13,e3b6f31,16,sign-off (make signoff; signoff --release),+47.2 (sign-off SS),0,+4.4 (sign-off FF),0,"0 router markers after 8 passes and after both ECO routes; sign-off routing: no marker; drc: none on the default windows and seeds 1 and 2",72283,10743,"release 1.1: a clean clone of e3b6f31 in one uninterrupted make signoff from an empty build (1 h 34 min); SIGNOFF PASS, 29 passed; --release PASS; power 68.03 mW, standard cells 36.27 mW (goal 40.0); mutants 29 of 30; final database equal to release_10's"
