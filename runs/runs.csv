run,date,commit,stage,lanes,cells,cell_area_um2,wns_ns,tns_ns,hold_wns_ns,overflow,drc,note
l16_first,2026-12-24,169c691,synth,16,142920,2170000,,,,,,first synthesis in build/flow/synth; 21377 registers; area as recorded then (2.17 mm2)
l16_place,2026-12-24,169c691,dplace,16,156147,2760793,-9.355,-43211.224,-0.674,115284,,build/flow; core sized at 62% of the synthesized area; timing and overflow from the report of the first placement; cells and area from the DEF of the 09:05 rerun (79.0% of the area beside the macros)
l9_synth,2026-12-24,169c691 + work tree,synth,9,111047,1737988,,,,,,build/flow_l9; 17807 registers; area from the synthesis results
l8_synth,2026-12-24,169c691 + work tree,synth,8,106759,1673146,,,,,,build/flow_l8; 17211 registers; area from the synthesis results; chosen as LANES default
l8_place,2026-12-24,438e69f + work tree,dplace,8,119600,2163013,-5.137,-10230.273,-0.665,49978,,build/flow_l8; 106746 cells synthesized; core sized for 62% placed (62.9% measured); not routed so no DRC
r1_route,2026-12-24,work tree before 01dc207,final,8,132241,2273822,0.059,0.000,0.059,0,1,build/flow_r1; setup and hold from the routed ECO at slow and fast; 66.1% of the area beside the macros; one Metal2 spacing marker left
r2_route,2026-12-24,34d34a4,final,8,132168,2280710,0.080,0.000,0.050,0,0,build/flow; setup at slow from final extraction and hold from the routed ECO at slow and fast; 62.3% of the area beside the macros; 0 antenna violations
r3_route,2026-12-24,fbfe1bf,final,8,131947,2262642,0.210,0.000,0.081,0,0,build/flow; flow repairs against mbist; setup at slow from final extraction and hold from the routed ECO at slow and fast; 61.8% of the area beside the macros
r4_route,2026-12-24,6196e02,final,8,132157,2265714,0.137,0.000,0.044,0,0,build/flow; setup on the slow reading (1.12 x C with the LEF cut resistances) and hold on the fast reading (0.88 x C); sign-off slack check on this layout +0.210 / +0.032 ns (run r4_slack); 61.9% of the area beside the macros
r4_signoff,2026-12-24,6c6db2d,final,8,132157,2265714,,,,0,0,build/flow rebuilt from 6c6db2d (same figures as r4_route); whole sign-off run stopped unfinished: 16 checks passed including slack (84 of 84) and electrical; no verdict (runs/signoff_r4.rst)
views_r4,2026-12-25,f1a6297,views,8,,,0.209,,0.032,,,build/flow/final copied from the layout of record (figures of r4_route); make views in 308 s; setup at slow and hold at fast in func from the timing-model sessions on the sign-off-equivalent extraction; runs/views_r4.rst
r5_trunk,2026-12-25,9333190,cts,8,,,-0.170,-0.170,0.100,,,build/flow in the clock worktree; hand-built trunk and H-tree to 16 taps; insertion 3.247 ns at the clock tree stage against 2.830 for r4; taken out (run record Clock tree r5)
r5_route,2026-12-25,b4a2136,final,8,131383,2274949,-0.798,-48.404,0.046,,2,build/flow in the clock worktree; tree of inverter pairs; clock insertion 2.397 ns and skew 0.491 ns at slow on the flow's SPEFs; 2 Metal2 markers and 1 antenna violation left; setup not closed so the flow keeps the r4 cells
r6_route,2026-12-25,3c70879,final,8,132948,2274205,0.036,0.000,0.010,0,1,build/flow; first layout with the AXI read-turn change; die grew to 3333.12 x 2082.78 um (6942156 um2) over the specification's 6930000; 5 antenna violations on port nets and 1 Metal2 spacing marker at bank 17 left; setup on the slow reading and hold on the fast reading at final; runs/layout_r7.rst
r7_route,2026-12-25,26e32e0,final,8,132074,2258035,0.057,0.000,0.028,0,0,build/flow; frozen outline 3329.28 x 2079.00 um; mend stage: 10 diodes and 2 stub edits at bank 17; 0 antenna violations and 0 markers; setup on the slow reading and hold on the fast reading at final; hold buffers 1.573% of cell area on 1567 SRAM nets; runs/layout_r7.rst
r7_checks,2026-12-25,26e32e0,signoff,8,132074,2258035,0.063,0.000,0.028,0,,"build/flow; every sign-off check in groups with --only (runs/signoff_checks_r7.rst): all pass but drc, stopped unfinished after 2 h 50 min; lvs 12 of 12 in 90 min; setup and hold are the sign-off's slack check over 4 modes and 3 corners; power 129.2 mW; IR 0.645% / 1.039%; clock insertion 2.737 ns skew 0.450 ns at slow"
r7_stream,2026-12-25,33f9d1d,final,8,132074,2258035,0.057,0.000,0.028,0,0,build/flow; final stage of r7_route streamed again with the merged SRAM layout; gds_cells 219 cells match (r7_route: 144 of 269 differ); drc on it: 780 NW.b1 markers in the 1.44 um gap between tiers 2 and 3; lvs 12 of 12 in 1328 s; runs/gds_cells.rst
r8_route,2026-12-25,33f9d1d,final,8,,,-1.085,-23.635,0.041,,,build/flow; tier 3 raised by a row (gap 5.22 um); old routed repair made no setup round; 3 markers at final; not judged further; runs/layout_r9.rst
r9_route,2026-12-25,0110e06,final,8,132502,2263638,0.035,0.000,0.050,0,0,build/flow; tier 3 raised by two track pitches (gap 2.28 um); routed repair with setup rounds (tools commit 22a9ea6); 0 markers and 0 antenna violations; setup on the slow reading and hold on the fast reading at final; hold buffers 1.640% on 1574 SRAM nets; runs/layout_r9.rst
signoff_r9,2026-12-25,ee041b2,signoff,8,132502,2263638,0.036,0.000,0.048,0,0,build/flow/signoff; whole make signoff: SIGNOFF PASS (30 passed; frozen levels faults record N/A) in 51 min 18 s then every own check passed (58 min 27 s in all); drc 0 markers; power 128.4 mW; IR 0.637% / 1.043%; clock insertion 2.827 ns skew 0.481 ns at slow; runs/signoff_r9.rst
release_r9,2026-12-25,ee041b2,signoff,8,132502,2263638,0.036,0.000,0.048,0,0,build/flow/signoff_release; signoff --release whole on the files of signoff_r9: SIGNOFF PASS (31 passed; frozen levels faults N/A) in 50 min 43 s; record 25 of 25 figures within tolerance; runs/signoff_r9.rst
r10_tie_eco,2026-12-26,05dbbf9,tie_eco,8,132516,2263740,0.035,0.000,0.050,,0,build/flow; tie-cell ECO on the final database of r9_route: 14 ties beside their pins; 22 fillers out; 0 cells moved; 0 markers; 0 antenna violations; port_nets 226 pins on 226 nets; partial sign-off (frozen structure equiv rtl routing antenna placement slack electrical) passed; runs/tie_eco_r10.rst
sram_power,2026-12-26,6f29b46,sram_power,8,,,,,,,,build/sram_power; RTL workload; SRAM accesses counted on the update window (24990 clk cycles) and priced from the typical Liberty: 6.197 mW; worst 0.394 / 0.600 / 0.046 mW; power,ir on r9_route with them 135.8 mW and 0.657% / 1.104%; runs/sram_power.rst
top_views_r9,2026-12-26,6f29b46,top_views,8,,,,,,,1,build/top_r9; views of r9_route at a test top: 224 of 224 pins; 1 router marker (abstract obstruction over axi_rresp[1]); 4 antenna violations on the shared constant net; models func-only; runs/top_views_r9.rst
top_views_r10,2026-12-26,d6caa8f,top_views,8,,,,,,,0,build/top; views of r10_tie_eco with pins cut free and test-mode models: 224 of 224 pins; 0 markers; 0 antenna violations; model within -8.3/+7.3 ps of flat but 22 long-wire inputs (hold up to 70.4 ps) and rst_n removal; runs/top_views_r10.rst
signoff_r10,2026-12-26,016458f,signoff,8,132516,2263740,0.036,0.000,0.048,0,0,fresh clone (layout built at 08e7ee3 and pulled); whole make signoff on signoff/lapidary_fxap_eco.toml: SIGNOFF PASS (31 passed; levels faults record N/A; frozen passed) in 38 min then every own check passed (44 min 21 s in all); power 135.8 mW with 7.378 mW of SRAM access estimate; IR 0.657% / 1.104%; runs/signoff_r10.rst
release_r10,2026-12-26,016458f,signoff,8,132516,2263740,0.036,0.000,0.048,0,0,fresh clone; signoff --release whole on signoff/lapidary_fxap_eco.toml: SIGNOFF PASS (32 passed; levels faults N/A) in 40 min 44 s; record 25 of 25 within tolerance; runs/signoff_r10.rst
base_r9,2026-12-26,016458f,signoff,8,132502,2263638,,,,,,build/flow; signoff/lapidary_fxap.toml on r9_route with the SRAM access power: --only lock rebuilt power ir passed; 135.8 mW; IR 0.657% / 1.104%; runs/signoff_r10.rst
port_load_r9,2026-12-26,1057df4,check,8,,,,,,,,build/flow final DEF and the sign-off's slow SPEF of r9_route: make port_load fails as it should: 73 of 206 signal ports above 0.030 pF; worst axi_rdata[26] 0.273 pF and scan_in[8] 0.266 pF; runs/port_load_r9.rst
t1,2026-12-26,d67757f,final,8,,2368000,0.099,0.000,0.045,,0,trial; built from the working tree before 45dacd9 (routed repair margin 0.03 ns); released RTL; port cells at the pins; margins 0.3/0.2 ns and slew bound 0.6 ns; grt -0.217 ns; routed repair margin 0.03 ns; sign-off slack +0.097/+0.037 ns; runs/layout_r11.rst
t1b,2026-12-26,41b1d7e,final,8,,2342245,0.202,0.000,0.050,,0,trial; as t1 with bank 17 on its track and routed margin 0.19 ns; grt +0.189 ns; sign-off slack +0.298/+0.043 ns; utilization 64.0%; runs/layout_r11.rst
t2,2026-12-26,5b851f0,final,8,,,0.029,0.000,0.046,,0,trial; MBIST RTL; margins 0.3/0.2 ns and slew 0.6 ns; grt -0.003 ns; sign-off slack +0.110/+0.038 ns; runs/layout_r11.rst
t3,2026-12-26,5b851f0,grt,8,,,-0.561,-22.182,-0.128,,,trial; MBIST RTL; margins 0/0.1 ns given on make's command line; stopped at the global-route floor; runs/layout_r11.rst
t4,2026-12-26,5b851f0,final,8,,2407504,0.200,0.000,0.041,,0,trial; MBIST RTL; margins 0.15/0.15 ns and slew 0.75 ns on make's command line; grt +0.122 ns; sign-off slack +0.218/+0.040 ns; utilization 65.7%; runs/layout_r11.rst
t5,2026-12-26,5b851f0,final,8,,2391200,0.199,0.000,0.042,,0,trial; 5b851f0 with the lane RTL and the second setup repair at grt of ecdcd14 and 1d7e17a applied, margins 0.15/0.15 ns and slew 0.75 ns on make's command line; MBIST and lane RTL; second setup repair at grt (+0.003 ns; -0.466 ns without); sign-off slack +0.290/+0.039 ns; utilization 65.3%; runs/layout_r11.rst
r11_route,2026-12-26,ffb2d68,final,8,142104,2391200,0.199,0.000,0.042,0,0,fresh clone; make final 618 s at 6 threads; equals t5 byte for byte; grt +0.003 ns in func and mbist; port nets at most 0.012 pF; 0 markers; hold buffers 1.455%; utilization 65.3% (open); runs/layout_r11.rst
signoff_r11,2026-12-26,836634a,signoff,8,142104,2391200,0.290,0.000,0.039,0,0,fresh clone; whole make signoff on signoff/lapidary_fxap.toml: SIGNOFF PASS (30 passed; frozen levels faults record N/A) in 40 min; setup goal 0.155 ns met; own checks: clock_tree_check fails (skew 0.792 ns at slow) and check fails on utilization (since open); the rest pass; exit 2 after 48 min 21 s; runs/signoff_r11.rst
t6,2026-12-26,836634a,eco_shift,8,,,,,,,1,trial; 836634a with an uncommitted change of flow/cts.tcl; r11 to dplace with clock buffers in front of the macros at the tree (38 buffers; macro clocks from 2.319 ns at the tree); grt -0.103 ns; the routed ECO stage for scan stopped with 1 marker and no marker report; runs/layout_r11.rst
release_r11,2026-12-26,836634a,signoff,8,142104,2391200,0.290,0.000,0.039,0,0,fresh clone; signoff --release whole on signoff/lapidary_fxap.toml beside a CI run: SIGNOFF PASS (31 passed; frozen levels faults N/A) in 56 min; record 25 of 25 within tolerance; runs/signoff_r11.rst
ci_r11,2026-12-26,2e24f6d,ci,8,142104,2391200,0.199,0.000,0.042,0,0,clean clone with an empty HOME; .ci/run passed in 1333 s (22 min 13 s): model tests 24 s; function checks beside synthesis layout and early check 979 s; checks of the routed layout 256 s; views 72 s; final DEF equals r11_route's
ci_r11_first,2026-12-26,8b75e38,ci,8,142104,2391200,0.199,0.000,0.042,0,0,clean clone with an empty HOME; .ci/run failed after 1498 s: the test top found no rule for the views in the same make run as built_views; every other step passed; fixed in 2e24f6d
t6b,2026-12-26,753dee5,final,8,,,0.209,0.000,0.041,,1,trial; 753dee5 with uncommitted changes of flow/cts.tcl (up to 3 clock buffers in front of each macro; 38 in all) and flow/eco.tcl (route once more for a marker report); from r11_route's placement; grt -0.103 ns; skew 0.559 ns at slow (flow's SPEF); hold buffers 2.046%; 1 router marker; runs/layout_r11.rst
t6c,2026-12-26,753dee5,final,8,,,0.092,0.000,0.042,,1,trial; as t6b with 1 clock buffer a macro (19 in all); grt -0.336 ns; skew 0.560 ns at slow (flow's SPEF); hold buffers 1.729%; 1 router marker; runs/layout_r11.rst
tA,2026-12-26,fa20a46,final,8,,2307966,0.182,0.000,0.036,,0,trial; fa20a46 with the scan flop sg13g2_sdfrbpq_1 and a tree skew bound of 0.1 ns; from r11_route's floorplan at 5 threads; skew 0.658 ns and insertion 3.112 ns at slow (flow's SPEF); hold cells 2.10% at the tree stage; runs/clock_tree_r12.rst
tB,2026-12-26,fa20a46,grt,8,,,-1.157,-38.073,-0.068,,,trial; tA with the macro clocks 0.1 ns ahead of the registers; stopped at global route on a lane net round a tier; runs/clock_tree_r12.rst
tC,2026-12-26,fa20a46,grt,8,,,-2.764,-144.100,-0.020,,,trial; tA with placement and tree setup margins of 0.10 ns; stopped at global route on a lane net round a tier; runs/area_r12.rst
tD,2026-12-26,2fc1edf,final,8,,2275254,0.123,0.000,0.045,,0,trial; band branches and crossing buffers moved; macros 0.1 ns ahead; skew 0.500 ns and insertion 2.485 ns at slow (flow's SPEF); hold 1.641%; sign-off slack only: setup +0.206 ns; one clock buffer with 9 loads; runs/clock_tree_r12.rst
tE,2026-12-26,3cbd685,grt,8,,,-0.779,-19.951,-0.069,,,trial; tD with no macro gate moved onto a full net; stopped at global route (lanes); runs/clock_tree_r12.rst
tE2,2026-12-26,f827094,final,8,,2287314,0.229,0.000,0.044,,0,trial; tE with the global-route setup repair repeated while it gains (pass 3 kept: +0.222 ns); skew 0.511 ns at slow (flow's SPEF); sign-off slack only: setup +0.224 ns; equals r12_route
r12_route,2026-12-26,b8d6412,final,8,141224,2287314,0.229,0.000,0.044,0,0,fresh clone; make final at 6 threads from nothing in 423 s; DEF equals tE2; utilization 62.5%; runs/clock_tree_r12.rst
signoff_r12,2026-12-26,72b5b47,signoff,8,141224,2287314,0.224,0.000,0.037,0,0,fresh clone; make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12: SIGNOFF PASS (30 passed; frozen levels faults record N/A) and every own check passing; exit 0 after 2543 s; runs/signoff_r12.rst
ci_r12,2026-12-26,ec5ca67,ci,8,141224,2287314,0.229,0.000,0.044,0,0,clean clone with an empty HOME; .ci/run passed in 1098 s (18 min 18 s): model tests 22 s; function checks beside synthesis layout and early check 768 s; checks of the routed layout 242 s; views 64 s; final DEF equals r12_route
release_r12,2026-12-26,ec5ca67,signoff,8,141224,2287314,0.224,0.000,0.037,0,0,fresh clone; signoff --release whole on signoff/lapidary_fxap.toml beside a CI run: SIGNOFF PASS (31 passed; frozen levels faults N/A) in 2726 s; record 25 of 25 within tolerance; runs/signoff_r12.rst
r12_rebuild,2026-12-26,8ef6f79,final,8,141224,2287314,0.229,0.000,0.044,,0,clone of release 2.1 on a new machine; make final at 6 threads in 451 s; final readings and placed cells equal r12_route's; baseline for make routed_result and its cases (passed in 31 s)
r13_route,2026-12-26,751deb3,final,8,140445,2283782,0.206,0.000,0.040,,0,fresh clone; make final at 6 threads from nothing in 576 s; RTL repairs of the TAP reset; cycle counters; CYCLES_OUTPUT and held model writes; global route +0.121 ns setup; 0 markers on every routed stage; clock tree deeper than r12_route (insertion 2.809 ns); runs/signoff_r13.rst
signoff_r13,2026-12-26,8e67d2f,signoff,8,140445,2283782,0.219,,0.039,,0,whole make signoff with --record at 12 jobs; SIGNOFF PASS 30 passed; every own check passed incl. routed_result; exit 0 after 3533 s; runs/signoff_r13.rst
ci_r13,2026-12-26,d248185,ci,8,140445,2283782,0.206,0.000,0.040,,0,clean clone with an empty HOME beside the release check; .ci/run passed in 1460 s: model tests 40 s; function checks beside synthesis layout and early check 1004 s; checks of the routed layout 335 s (routed_result passed; its four cases as expected); views 79 s; final DEF equals r13_route
release_r13,2026-12-26,d248185,signoff,8,140445,2283782,0.219,,0.039,,0,signoff --release whole at 8 jobs beside the clean-clone CI; SIGNOFF PASS 31 passed; record 25 of 25; 3895 s; runs/signoff_r13.rst
