run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first_synthesis,synthesis,-105.9,,,,,14942.6,57119,LANES=12; estimate misses 1001.6 ps by 73 ps; ideal clocks and fan-out wires
first_placement,placement,-96.9,-4571.1,-2.9,,,16810,,no setup repair after placement; 72 of 77 failing ends at u_power.write_data
first_placement_repair,placement,-6.1,-6.1,-5.6,,,,,setup repair added after placement
first_placement_outline,placement,-32.3,-160.7,-3.5,0,,16834,60143,tap estimate corrected: utilization 0.4800; netlist of 57009 cells; 4190 taps and 10 macros beside the cells
placement_rtl_update,placement,14.1,0.0,-3.4,0,,16828,60037,netlist of 56938 cells after RTL updates; die 231.552 x 155.790 um; utilization 0.4801; shift met
placement_rtl_power,placement,-68.9,-4926.7,-4.7,,,,,RTL with more power and CFAR registers (57703 cells); one setup repair; legalization moved a cell 96.9 um
placement_second_repair,placement,20.5,0.0,-4.7,0,,17027,61130,setup repaired again after legalization; 17725 flops in chains of 1034-1035 and 131
lanes_10,placement,22.5,0.0,-2.9,0,,16199,61033,LANES=10 chosen: 54085 cells at synthesis; 57153 placed without 3870 taps; 16476+131 flops in 17 chains of 969-970 and one of 131; die 227.136 x 152.820 um; utilization 0.4800; shift met
clock_tree_first,cts,14.0,0.0,13.2,,,,,LVT tree with the beam regions in place: latency 358-521 ps and skew 163 ps by the builder; clock buffers fenced out of the array; 9323 hold buffers
clock_tree,cts,27.8,0.0,13.0,,,,,regions removed before the tree; SLVT buffers; registers 294-330 ps and memories 303-327 ps late at SS on estimates; 4193 hold buffers
route_first,route,48.7,0.0,4.5,3,0,16705,66714,first detailed route (0 router violations); sign-off slack pass (setup +55.7 ps hold +6.1 ps); electrical fails: scan_en slew on 9 pins and 21 unbuffered ports
route_second,route,34.6,0.0,16.2,1,0,16809,68105,port buffers and repair on extracted wires; sign-off placement routing slack clocks pass (setup +38.5 ps hold +9.4 ps skew 41.3 ps); electrical fails on scan_en slew (0.382 ns)
route_third,route,56.3,0.0,13.1,1,0,16748,66931,scan_en tree sized at global route; flow on OpenROAD commands; whole sign-off FAIL on crossings (configuration) electrical (4 pins 0.3208 ns against 0.32) record; setup +63.7 ps hold +11.4 ps skew 43.9 ps IR 2.11% DRC 0
route_fourth,route,67.0,0.0,16.2,0,0,16867,68170,scan_en tree sized from its leaves up; 10% slew margin; routed repair reads the extracted SPEF back; whole sign-off 28 passed and only record failed (no runs/signoff.csv row): setup +79.7 ps hold +10.6 ps (shift FF) skew 41.4 ps IR 2.11% DRC 0
clean_checkout_1,signoff,79.7,0.0,15.4,0,0,16867,68170,make signoff from a clean clone at 2e0b8f1: SIGNOFF PASS (29 passed) in 2790 s and every own script passed; figures equal to route_fourth's; the target's verdict match refused the PASS line (fixed); area and cells as in route_fourth (the sign-off gives 11056 um2 and 64290 cells without taps and macros); hold +10.6 ps in shift at FF
clean_checkout_2,signoff,79.7,0.0,15.4,0,0,16867,68170,make signoff from a clean clone at 6716731 with the hand-off views: SIGNOFF PASS (30 passed with rebuilt) in 2647 s; sign-off failures: none; clock report 47.9 ps skew and 306.6 ps insertion; abstract check pass; area and cells as in route_fourth (the sign-off gives 11056 um2 and 64290 cells without taps and macros); hold +10.6 ps in shift at FF
clean_checkout_3,signoff,79.7,0.0,15.4,0,0,16867,68170,make signoff from a clean clone at bf50a31: SIGNOFF PASS (30 passed) in 2054 s; sign-off failures: none; figures equal to clean_checkout_2's; area and cells as in route_fourth (the sign-off gives 11056 um2 and 64290 cells without taps and macros); hold +10.6 ps in shift at FF
release_1_0,signoff,79.7,0.0,15.4,0,0,16867,68170,make signoff at the release bars from a clean clone at 09c20be (release 1.0): SIGNOFF PASS (30 passed) in 2365 s of 2586 s; sign-off failures: none; model check pass; figures equal to clean_checkout_3; hold +10.6 ps in shift at FF
eco_floor_first,route,-211.1,-4552.0,-5.3,0,0,,,release 1.1 ECO first try: ECO logic synthesized with loose budgets (291 cells) gave ripple compares and a ten-gate decode; access_addr[3] to write_error missed by 211 ps; no repair yet
eco_floor_budgets,route,5.1,0.0,-0.8,0,0,,,ECO logic synthesized with 300 to 400 ps for compares and decode and 80 ps for the joins (320 cells); two unchanged nets' M6/M7 wiring moved by the router
eco_floor,route,12.9,0.0,15.9,0,0,16906,68493,release 1.1 ECO as it stands: 320 cells of ECO logic and 3 of repair added to the 1.0 database; no 1.0 cell moved or removed; 254 1.0 nets rewired (92 routed anew); 96 of them and the trunk net changed on M6/M7 and no unchanged net; first route -7.8 ps setup and -0.8 ps hold before repair of the new paths
floor_record,signoff,25.8,0.0,,0,0,,,floor level's figures recorded (signoff --record --only bench size placement routing power slack exceptions constrained); hold +10.8 ps worst of all modes
release_1_1,signoff,25.8,0.0,15.4,0,0,16906,68493,make signoff at the release bars from a clean clone at d2e5607 (release 1.1): SIGNOFF PASS danube_acq (30 passed; 1.0 figures unchanged) and SIGNOFF PASS danube_acq_floor (31 passed) on the ECO database; own scripts on both databases and the floor checks (except list; equivalence in two proofs; start-state; floor mutant) all passed (sign-off failures: none; exit 0 in 10133 s); hold +10.8 ps in shift at FF; clock report 74.7 ps skew and 333.5 ps insertion on the ECO database
fresh_first,route,41.4,0.0,15.4,0,0,16695,,release 1.2 sources through the 1.0 scripts: repair stopped at its 10 ps margin; own clock report 63.4 ps skew and 326.1 ps insertion (west fold memory late); rules report failed (clknet_leaf_7_clk_smp 0.524 um on M5); 200 of 220 signal pins moved by the pin placer
fresh_margins,route,83.5,0.0,11.4,0,0,16711,,setup repaired to 40 ps after the tree and 70 ps after routing; clock report 66.0 / 326.5 ps; rules report still failing
fresh_memory_net,route,85.0,0.0,16.2,0,0,16606,,margins and each memory on the tree net that brings its pin nearest the registers' mean arrival; clock report 58.3 / 317.8 ps; the one trunk net routed again alone passes the rules report
fresh_floorplan_pins,route,91.9,0.0,16.1,0,0,16644,,pins frozen from release 1.1's floorplan; clock report 46.1 / 299.3 ps; the abstract's 36 scan pins still differ (placed before the stitch in that floorplan)
fresh_placed_pins,route,88.5,0.0,15.8,0,0,16690,,pins frozen from release 1.1's placed layout and kept by the stitch; abstract equal to 1.1's; clock report 73.9 / 298.2 ps (west fold memory 62 ps early with only early leaves within 40 um)
fresh_memory_distance,route,89.8,0.0,14.4,0,0,16723,65975,nets beyond 40 um allowed to a memory at 1 ps per um; clock report 33.4 / 301.1 ps; rules report 0; the release 1.2 layout
record_1_2,signoff,95.8,0.0,15.8,0,0,,,release 1.2 figures recorded (signoff --record --only bench size placement routing power slack exceptions constrained); hold +15.8 ps worst of all modes
release_1_2,signoff,95.8,0.0,15.8,0,0,16723,65975,make signoff at the release bars from a clean clone at 4ce448e (release 1.2): SIGNOFF PASS danube_acq (31 passed; frozen ports pins pin order and outline against release 1.1's placed layout unchanged); own scripts all passed (sign-off failures: none; exit 0 in 4660 s); hold +15.8 ps in func and shift at FF; clock report 33.4 ps skew and 301.1 ps insertion
gated_leaf_choice,route,87.0,0.0,15.8,0,0,,,release 1.3 RTL (each memory behind its own gate) through the 1.2 tree choice with the gate in the macro pin's place: seven fold gates on one leaf-level net (46 ps edge once routed); own clock report 62.0 ps skew / 331.7 ps insertion (a fold register on that net last); rules report failed (clknet_leaf_12_clk_smp 0.524 um on M5)
gated_slowed_loads,route,86.5,0.0,15.7,0,0,,,each candidate charged for the ps it adds to its own loads' latest arrival: the same choice; clock report 62.3 / 331.5 ps
gated_one_per_net,route,86.5,0.0,11.5,0,0,,,one memory gate per leaf-level net: fold memories on late nets; clock report 70.5 / 338.6 ps (u_fold_ram5 last)
gated_tree_nets,route,81.7,0.0,15.7,0,0,,,"every net of the tree a candidate at its pin nearest the memory, one gate each: clock report 62.3 / 330.3 ps"
gated_two_per_net,route,98.4,0.0,16.2,0,0,,,"two memory gates per net at most: clock report 51.4 / 320.0 ps; rules report still failed (CFAR_SCALE gate's pin under an M6 strap pair, 0.524 um on M5 through three rounds of routing)"
gated_strap_access,route,83.6,0.0,16.2,0,0,16643,65154,trunk cells whose pin lies under the middle of an M6 strap pair moved two rows (36 cells): rules report 0 / 0 um / 0; clock report 50.1 / 319.1 ps; the release 1.3 layout
record_1_3,signoff,89.9,0.0,15.5,0,0,16643,65154,release 1.3 figures recorded by a whole sign-off run with --record on the working build at 884ab2b's sources (SIGNOFF PASS danube_acq: 30 passed); power 65.1 mW against the 70.0 mW goal (82.3 mW in 1.2); hold +15.5 ps in func and shift at FF; own clock report 50.1 ps skew and 319.1 ps insertion; rules report 0 / 0 um / 0
release_1_3,signoff,89.9,0.0,15.5,0,0,16643,65154,make signoff at the release bars from a clean clone at 95106be (release 1.3): SIGNOFF PASS danube_acq (31 passed; power 65.1 mW against the 70.0 mW goal; frozen ports pins pin order and outline unchanged; record 16 of 16); own scripts all passed (sign-off failures: none; exit 0 in 3659 s); final DEF byte for byte the working build's; clock report 50.1 ps skew and 319.1 ps insertion
spares_band_skip,route,88.5,0.0,15.7,0,0,,,release 1.4 first spare layout: 46 clusters placed FIXED after the floorplan; a cluster whose snapped place touched a port band skipped its span (spare_c8_r5 14.4 um west past a tap) and the spare report failed the reach at 43.3 um; own clock report 35.4 / 304.9 ps; rules report 0; SLVT 10.46%; make eco-selftest left every spare in place
spares_band_slide,route,84.1,0.0,15.9,0,0,16752,66101,bands cut out of the free spans and built from signal pins alone: spare_c8_r5 1.24 um from its point; spare report reach 32.8 um; own clock report 49.0 / 306.9 ps; rules report 0 (28 trunk cells moved); the release 1.4 layout
record_1_4,signoff,88.0,0.0,15.1,0,0,16752,66101,"release 1.4 figures recorded by a whole sign-off run with --record on the working build of the layout sources of commit 5d7c2a8, unchanged since (SIGNOFF PASS danube_acq: 30 passed); power 65.55 mW against the 70.0 mW goal (spares 0.116 mW); hold +15.1 ps in func and shift at FF; 62221 placed cells of which 920 spares; own clock report 49.0 ps skew and 306.9 ps insertion; spare report pass"
release_1_4,signoff,88.0,0.0,15.1,0,0,16752,66101,make signoff at the release bars from a clean clone at 93fa33a (release 1.4): SIGNOFF PASS danube_acq (31 passed; power 65.6 mW against the 70.0 mW goal; frozen ports pins pin order and outline unchanged; record 16 of 16); own scripts all passed with the spare report (reach 32.8 um; sign-off failures: none; exit 0 in 5770 s); final DEF byte for byte the working build's; clock report 49.0 ps skew and 306.9 ps insertion
metal_trial_incremental,route,,,,,0,,,release 1.5 first metal stage in one incremental route as release 1.1's ended (new and pin-losing nets below M6; unchanged nets without M6/M7 wiring held below M6; those with it giving way last): 0 router violations but seven nets changed on M6/M7 (two of them unchanged); then with the ID joins at the load gates' outputs one or two unchanged nets still moved (_1048_; _1756_ with a VIA56 0.19 um away)
metal_held_special,route,250.4,0.0,16.4,,0,,,release 1.5 stage as it stands: every unchanged net held as fixed special-net shapes and the changed nets routed on M2-M5 then spliced: 0 router violations; every component and unchanged net and all M6/M7 wiring as in 1.4; the stage's own timing (held_rdata[5] setup at SS; hold at FF of the scan hop with its inverter pair)
record_1_5,signoff,88.0,0.0,15.1,0,0,16752,66101,release 1.5 figures recorded by a whole sign-off run with --record on the working build of the metal level (SIGNOFF PASS danube_acq_metal: 29 passed; 2567 s at -j 8); power 65.553 mW; frozen base layers clock tree ports pins pin order outline and V5-V7/M6/M7 unchanged against 1.4 with 0 cells added removed resized or moved and 40 nets rerouted; new paths setup +215.5 ps or more at SS and hold +15.9 ps or more at FF
release_1_5,signoff,88.0,0.0,15.1,0,0,16752,66101,make signoff at the release bars from a clean clone at cb4fe8a (release 1.5) with both levels side by side at 4 jobs each: SIGNOFF PASS danube_acq (31 passed; 3022 s) and SIGNOFF PASS danube_acq_metal (30 passed; 3284 s; frozen 11 of 11; record 16 of 16; power 65.553 mW against the 70.0 mW goal); own scripts all passed on both levels with equivalence against the patched RTL (24 s) and the patched bench (12 runs); gds layers V1 M2 V2 M3 V3 M4 V4 M5 changed and none below M1; sign-off failures: none; exit 0 in 4125 s; metal final DEF byte for byte the working build's
gated_quads_first,route,97.9,0.0,14.4,0,0,17127.7,69622,"release 1.6 RTL (accumulator and drain gates per lane quad beside the tile gate) laid out afresh with the unchanged scripts, judged at groute (setup +81.5 ps, hold +15.0 ps) then routed: own clock report 44.3 / 312.1 ps; rules report 0; abstract byte for byte 1.4's; signoff --only power,slack,electrical: 62.62 mW against the 63.0 mW goal; the release 1.6 layout"
record_1_6,signoff,97.9,0.0,14.4,0,0,17127.7,69622,"release 1.6 figures recorded by a whole sign-off run with --record on the working build (SIGNOFF PASS danube_acq: 30 passed; 1712 s at -j 8); power 62.62 mW (1.5: 65.553); hold +14.4 ps shift and +14.6 ps func at FF; gate activity 0.67305 (accumulator) and 0.08607 (drain) of the tile gates' rate"
release_1_6,signoff,97.9,0.0,14.4,0,0,17127.7,69622,"make signoff at the release bars from a clean clone at d5d1fa2 (release 1.6) at 4 jobs: SIGNOFF PASS danube_acq (31 passed; 2634 s; record 16 of 16; power 62.62 mW against the 63.0 mW goal); own scripts all passed with gate-activity; sign-off failures: none; exit 0 in 2912 s; final DEF byte for byte the working build's (md5 8187b3615a8d5cbdb44d526dcc7627a8); abstract and models equal the committed views"
mended_first_layout,signoff,88.8,,14.3,,,,,"release 1.7 RTL (the three mended faults) laid out with the 1.6 scripts; signoff --only power,slack,electrical,clocks,drc: electrical failed on 27 scan-enable pins over the 0.32 ns slew limit (worst 0.356 ns) behind a BUFx2 that the global-route repair added after scan_en's tree was sized; power 62.5 mW"
record_1_7,signoff,88.8,0.0,14.3,0,0,17172,70434,"release 1.7 figures recorded by a whole sign-off run with --record on the working build of 298a497 (SIGNOFF PASS danube_acq: 30 passed; 2049 s at -j 8) after scan_en's tree is sized again behind each repair: power 62.50 mW (1.6: 62.62); hold +14.3 ps func and shift at FF; shift setup +777.9 ps; 54103 synthesized cells; coverage 100%; mutants 28 of 30 and 20 of 20"
release_1_7,signoff,88.8,0.0,14.3,0,0,17172,70434,"make signoff at the release bars from a clean clone at 4c35650 (release 1.7) at 4 jobs with CI beside it for its first 17 minutes: SIGNOFF PASS danube_acq (31 passed; 3844 s; record 16 of 16; power 62.50 mW against the 63.0 mW goal); own scripts all passed with gate-activity; sign-off failures: none; exit 0 in 4232 s; final DEF byte for byte the working build's (md5 528facb1bc19fe2eb5122286cf0ea615); abstract and models equal the committed views; peak used memory 21.6 GB"
