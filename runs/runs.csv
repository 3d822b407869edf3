run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
flow-trial-1,uncommitted,4_place,-338.5,-1313394.6,8.2,,,65154,,first full synthesis of rtl/files.f (182228 cells synthesized); repair stopped early at the CORDIC stage
flow-trial-2,uncommitted,4_place,-250.1,-964261.9,6.6,,,65625,,repair_timing with close_reachable; phase accumulators -43.5 and -38.9 ps
flow-trial-3,uncommitted,4_place,-238.1,-354932.2,6.1,0.096,,66070,209402,synthesis bound on phase_acc; M8 and M9 pitch 21.6 um; later RTL; accumulators +30.1 and +36.0 ps
flow-trial-4,uncommitted,4_place,-253.6,-805212.7,8.8,,,68357,,RTL at 206234 synthesized cells; accumulators +11.3 and +31.0 ps
flow-trial-5,uncommitted,4_place,-201.0,-911443.4,6.8,0.098,,69067,231903,RTL at 208069 synthesized cells; core 590.1 x 199.8 um; accumulators +18.0 and +25.3 ps; SRAM read to row select -85.0 ps
flow-trial-6,uncommitted,4_place,-150.4,-91306.7,7.6,0.100,,69321,235531,RTL at 207283 synthesized cells; core 588.8 x 199.8 um; accumulators +29.9 and +35.7 ps; SRAM read to row select +12.5 ps; worst end out_credit port
flow-route-trial-1,uncommitted,5_cts,-114.5,-86806.2,1.5,,,70000,234587,flow trial 6 placement; SLVT BUFx12/16f/24 trees; clk mean latency 420.7 ps at SS with 55.3 ps spread; port registers within 20.8 ps of the mean; clock-pin slew 43.1 ps; SRAM clocks on the register mean
flow-route-trial-2,uncommitted,6_groute,-452.0,-191595.3,1.6,2292,,70463,240066,overflow in tracks (1851 before repair on global routes); hot spots at the south-east mouth of the macro field and the east end of the transmit-bus fence; detailed route not started
flow-main-0,5809c38,4_place,-47.2,-2854.8,5.9,,,59051,156216,141609 synthesized cells; shared canceller engine; transmit pins at x 150 to 225 outside the middle third
flow-main-1,cd91ef7,4_place,-74.6,-22283.0,6.1,,,58930,155624,same RTL; transmit pins at x 200.1 to 275.1; floorplan check passes; 546 failing endpoints
flow-main-2,e1dc1f3,4_place,-3.8,-9.2,6.9,,,59562,159742,146344 synthesized cells; sequencer flush and pilot CORDIC mended; rate per parity; transmit pins at x 203.3 to 278.3; 3 failing endpoints in the canceller matched filter
flow-main-2-cts,3f029b9,5_cts,-35.6,-69.7,5.2,,,,164492,clk skew 65.5 ps at SS (mean 393 ps); port registers within 20.3 ps of the mean; clock-pin slew 43.5 ps at SS
flow-main-2-groute,3f029b9,6_groute,-217.8,-12523.3,6.0,137,,,,worst paths SRAM read into the row select registers of bank_read; overflow at the south macro row's channel mouths; detailed route not started
equiv-1,e0b0c63,4_place,,,,,,,155624,placed netlist equal to the RTL (exit 0) in 62 s and 4.1 GB at 4 threads; scan_en held at 0; 28 macros at their pins; two planted faults fail (exit 2 and 1)
equiv-2,ffc723e,4_place,,,,,,,,placed netlist of flow-main-2 proved equal to the RTL with scan_en held at 0: EQUIVALENT (exit 0) in 59 s at 4.2 GB
ci-2,19d8d3e,4_place,,,,,,,,make ci in a fresh clone with an empty HOME: 8 passed 0 failed in 17 minutes; mutants 90.0% and 85.0% with 6 survivors; equivalence exit 0; early sign-off and floorplan check pass
flow-main-3,915b063,4_place,-151.2,-67612.8,9.3,,,59905,161776,147098 synthesized cells; bank registers beside the macros; 1159 failing endpoints (canceller 540; lanes 367; pilot combiner 166)
flow-main-3-cts,915b063,5_cts,-58.9,-214.7,5.1,,,60769,168201,clk skew 44.4 ps at SS (mean 399 ps); port registers within 18.4 ps of the mean; clock-pin slew 43.3 ps
flow-main-3-groute,915b063,6_groute,-82.7,-378.9,6.3,321,,61075,,worst path bank register to lane select register (-82.7 ps); then the sequencer's read index (-47.0 ps); detailed route not started
ci-3,c5277b6,4_place,-151.2,-67612.8,,,,,,make ci in a fresh clone with an empty HOME: 9 passed 0 failed in about 15 minutes; placement equals flow-main-3; mutants 93.3% and 85.0% with 5 survivors; equivalence exit 0; scan shift 16 chains pass
flow-floor-1,uncommitted,6_groute,-131.3,-670.6,5.8,220,,,,row select on the 506 x 200 um outline; overflow at the east mouth of the central band
flow-floor-2,uncommitted,6_groute,-122.9,-697.9,2.7,39,,,,outline about 2:1 (450 x 225 um); worst paths sequencer read index into inferred clock gates
flow-floor-3,uncommitted,6_groute,,,,17017,,,,bank registers fenced along the whole central band; overflow before repair; stopped
flow-floor-4,uncommitted,6_groute,-122.3,-13632.5,2.8,177,,,,one fence per bank index beside its macros; overflow along the band near the transmit fence
flow-floor-5,uncommitted,6_groute,-26.4,-1563.7,5.5,14,,,,no bank fence; sequencer issue registers keep multiplexers
route-trial-1,uncommitted,7_route,-14.6,-363.7,0.6,14,32,,,detailed route of flow-floor-5 in 43 s; all 32 markers between M8 and M9 supply straps 0.8 um apart
flow-full-1,9a59a2b,7_route,7.0,0.0,6.3,36,3,58339,147033,124005 synthesized cells; clk skew 74.0 ps and port registers within 34.2 ps at SS; ECO reroute of one net clears the 3 markers; rebuilt byte for byte from 8420cde
targets-1,9a59a2b,final,,,,,,,147033,utilization 60.4%; SLVT 29.9%; clk insertion 412.3 ps at SS; clock-tree slew 75.9 ps at SS on SRAM clock buffer inputs (17 pins over 60 ps)
flow-full-2,uncommitted,7_route,0.3,0.0,5.3,69,3,58348,,40 um strip and SRAM clock buffers beside their feeds; register clock slew 204.9 ps; not taken
flow-full-3,uncommitted,7_route,-7.0,-17.4,3.8,47,0,,,40 um strip with the old clock buffers; clk port registers 44.2 ps from the mean; not taken
function-2,1bf0249,rtl,,,,,,,,sign-off lock design bench coverage mutants on the frozen RTL: lines 99.6% branches 98.9%; mutants 93.3% and 85.0% with 5 survivors; latency 37 cycles; worst symbol 994 cycles
signoff-full-1,9a59a2b,final,13.3,,-1.3,,,,123980,whole sign-off run at -j 3 in 2 h 12 min: FAIL with 20 passed; failed structure crossings ir (8.0%) drc lvs (GDS flips) slack (hold FF) clocks (36.8 ps) electrical record
flow-full-4,09f614f,7_eco,-14.7,-17.1,6.1,56,0,,,macro straps and 10.8 um M8 and M9 pitch; hold margin 10 ps at global route; ECO buffers 6 ports and reroutes 3 marked nets; rebuilt byte for byte by the CI dry run
targets-2,09f614f,final,,,,,,,,utilization 60.3%; SLVT 31.9%; clk insertion 391.4 ps at SS; clock-tree slew 94.5 ps at SS on SRAM clock buffer inputs (18 pins over 60 ps)
equiv-3,09f614f,final,,,,,,,,routed netlist of flow-full-4 proved equal to the RTL with scan_en held at 0: EQUIVALENT (exit 0) in 76 s at 3.9 GB
ci-4,71ee91d,final,-14.7,-17.1,6.1,56,0,,,make ci in a fresh clone with an empty HOME: 11 passed 0 failed in 27 minutes; flow to GDS equal to flow-full-4 byte for byte; route gate passes on the pending list; equivalence exit 0; scan shift 16 chains pass
signoff-full-2,09f614f,final,-11.0,-13.8,6.4,,,,123980,sign-off of flow-full-4 without bench coverage mutants gatesim drc at -j 5: 19 passed; failed slack (setup SS) electrical (13 slew pins and 2 reset ports) ir (4.66%) and goals (no bench figures); clocks crossings structure lvs pass
signoff-check-1,54c35be,final,-11.0,-13.8,6.4,,,,123980,sign-off power ir electrical slack on the layout of flow-full-4: ir 4.66% VDD 4.33% VSS; the drop sits on the core's M6 straps between M7 straps 21.6 um apart at the register files (7.9 mW each); electrical 13 slew pins on the scan enable tree
flow-full-5,uncommitted,7_eco,6.5,0.0,9.6,55,0,,,SRAM clock feed buffers; ECO buffers the reset ports and repairs timing on extracted wires; not taken (grid unchanged)
signoff-check-2,uncommitted,final,,,,,,,123980,sign-off slack electrical clocks on flow-full-5: setup met; 24 slew pins over 320 ps at SS on the scan enable tree (340 ps) that the flow's case analysis hid
flow-full-6,cb6aab5,7_eco,-2.9,-2.9,8.0,16,0,,,register-file M6 and M7 straps at 4.32 um and core M7 pitch 10.8 um; scan enable tree repaired with its case lifted; clock port buffers
signoff-check-3,cb6aab5,final,4.0,,7.9,,,,123977,sign-off power ir slack electrical clocks on flow-full-6: all pass; ir 1.91% VDD 2.03% VSS; setup +4.0 ps; hold +7.9 ps
targets-3,cb6aab5,final,,,,,,,,utilization 60.6%; SLVT 29.5%; insertion clk 421.9 tx_clk 233.5 reg_clk 224.3 ps at SS; clock-tree slew 60.06 ps at SS on one trunk input (clkbuf_2_0__f_clk/A)
signoff-full-3,cb6aab5,final,4.0,,7.9,,,,123977,whole sign-off run with --record at -j 3 in 98 min on flow-full-6: 28 passed; record failed only because the pending row for it was still listed; first runs/signoff.csv
ci-5,4428251,final,-2.9,-2.9,8.0,16,0,,,make ci in a fresh clone with an empty HOME: 11 passed 0 failed in 23 minutes; flow to GDS equal to flow-full-6 byte for byte; route gate passes on the pending list; equivalence exit 0; scan shift passes
flow-trunk-1,uncommitted,7_eco,-2.0,-2.0,4.3,31,0,,,70 clock trunks over 60 um at double width and spacing: trunk input 62.4 ps and a leaf net detoured to 228 um with 94.8 ps at its registers at SS; not taken
flow-full-7,cc122e6,7_eco,-1.8,-2.2,8.8,46,0,,,repeater at the middle of the two clock trunks of one load over 120 um; detailed route and ECO without markers
targets-4,cc122e6,final,,,,,,,,utilization 60.6%; SLVT 28.5%; insertion clk 437.9 tx_clk 231.6 reg_clk 223.1 ps at SS; clock-tree slew 56.2 ps worst at SS (tx_clk port buffer input); all pass
bench-1,f217710,rtl,,,,,,,,12 bench runs pass on the RTL in 5.3 s with the credit-stall rule (next_alloc judges 18 stalls); the hand-built mutant of abort_close_credit fails next_alloc holding 3 credits for 64 cycles; sign-off bench group 17 of 17
signoff-full-4,cc122e6,final,,,,,,,123977,whole sign-off run with --record at -j 3 on flow-full-7; stopped after 50 minutes once flow-full-8 superseded the layout (lock size equiv lvs corners macros power rtl ir had passed); its record file was not kept
flow-keepout-1,uncommitted,7_eco,5.7,0.0,8.2,5,0,,,soft keep-out east of the south macro row to x 330 um: overflow 1 track before repair and 5 after; not taken
flow-keepout-2,uncommitted,6_groute,0.0,0.0,10.0,1,,,,soft keep-out to x 345 um at 4 threads: overflow 1 track at global route; its box was taken
flow-full-8,4e2e2e1,7_eco,5.4,0.0,9.2,1,0,,,soft keep-out east of the south macro row from x 301.84 to 345 um; 233 of 512 south estimate registers in the central band
targets-5,4e2e2e1,final,,,,,,,,utilization 60.8%; SLVT 32.8% FAIL (at most 32%); clock-tree slew 63.2 ps FAIL at SS on 3 pins of a gated tree (a BUFx12 driving three buffers over 184 um); clk insertion 417.0 ps pass
flow-vt-1,9ab9392,7_eco,5.1,0.0,9.2,1,0,,,ECO stage of flow-full-8 with the SLVT swap: 4205 cells to LVT in place; 30.0% SLVT; no router marker
flow-clock-1,uncommitted,7_eco,5.5,0.0,9.1,3,0,,,tree buffers at most 100 um apart (-distance_between_buffers 100): clk insertion 457.7 ps at SS over the 450 ps target; not taken
flow-clock-2,uncommitted,7_eco,-3.8,-3.8,7.7,2,0,,,BUFx24 on clock trunks of several loads over 100 um (22 drivers): slew 56.5 ps worst; a canceller path lost 9 ps to the moved skew; not taken
flow-eco-1,uncommitted,7_eco,-3.8,-3.8,7.7,2,0,,,flow-clock-2 with repair_routed_timing -more_rounds -all_gains: no gain; not taken
flow-clock-3,uncommitted,7_eco,4.2,0.0,6.7,2,0,,,BUFx24 on clock trunks of several loads over 150 um (6 drivers); committed as e82345d and run as flow-full-9
targets-6,e82345d,final,,,,,,,,on the layout of flow-clock-3 (flow-full-9): utilization 60.7%; SLVT 28.1%; insertion clk 423.6 tx_clk 223.8 reg_clk 244.4 ps at SS; clock-tree slew 57.2 ps worst at SS; all pass
flow-full-9,e82345d,7_eco,4.2,0.0,6.7,2,0,,,rebuilt from committed files from the clock tree on: DEF netlist and SPEF equal to flow-clock-3 byte for byte and the GDS but for its date stamps; route gate passes on the pending list
signoff-full-5,e82345d,final,5.9,,6.7,,,,123980,whole sign-off run with --record at -j 3 in 125 min on flow-full-9: 27 passed; failed ir only (VSS 3.07% at a clk buffer in a north pin channel mouth); 4 mutant survivors; port skew 12.1 ps; power 222.3 mW; record file rewritten
ci-6,8d3940f,final,4.2,0.0,6.7,2,0,,,make ci in a fresh clone with an empty HOME: 11 passed 0 failed in about 30 minutes; routed DEF equal to flow-full-9 byte for byte; route gate passes on the pending list; equivalence and scan shift pass
flow-grid-1,uncommitted,7_eco,9.6,0.0,8.3,0,0,,,M5 straps every 5.4 um and the first 5.4 um of each pin channel at the band closed before the tree is legalized; static drop estimate on the routed layout 0.92% VSS and 0.80% VDD with signoff-full-5's instance powers (3.03% and 2.44% on flow-full-9 by the same estimate)
flow-fence-1,uncommitted,7_eco,6.4,0.0,8.8,1,0,,,flow-grid-1 with the transmit-bus fence cut to 20 rows in the band's middle: global-route demand down 8% and M6 usage 31.7% to 26.4%; 1 track on M2 at x 250 y 92 above sym_a_bank3
flow-order-1,uncommitted,7_eco,2.3,0.0,8.8,8,0,,,flow-grid-1 with bank order A B E / E A B so that the halves of every index face one channel; whole-band fence: 8 tracks; not taken
flow-order-2,uncommitted,7_eco,8.8,0.0,8.6,1,0,,,flow-fence-1 with the bank order of flow-order-1: demand 2.48 M against 2.73 M; M6 23.3%; 1 track on M6 at x 218 y 95.5; taken
flow-band-1,uncommitted,4_place,,,,,,,,flow-order-2 with a 50% partial blockage over the band's first 10 um above the south row: the detailed placer treats it as hard and refuses the taps under it; not taken
flow-route-1,uncommitted,7_eco,8.8,0.0,8.6,1,0,,,flow-order-2 with routability-driven incremental placement: the same global route (demand 2.48 M; 1 track on M6 at x 218 y 95.5); not taken
targets-7,e82345d,final,,,,,,,,phase accumulator check on the layout of flow-full-9 with the flow's SPEF: worst setup slack at SS lane 0 +6.9 ps and lane 1 +33.8 ps; the check's selftest passes 9 of 9 with the slow case failing at -793.8 ps
flow-full-10,2c1f372,7_eco,8.8,0.0,8.6,1,0,,,make final from committed files: DEF equal to flow-order-2 byte for byte; route gate passes on the pending list with overflow listed
bench-2,336539d,,,,,,,,,the sign-off command's bench and mutants checks on the bench that counts SRAM accesses (run before commit in a clone with the same files): bench 17 of 17; mutants caught 100% over all modules (one equivalent) and 18 of 20 in control logic; survivors 93 and 108
signoff-only-1,2c1f372,final,,,,,,,,the sign-off command's ir slack electrical and clocks checks at -j 4 on flow-full-10: ir passes (VSS 0.88% at the user table's register file and VDD 0.89% at the first pilot table); slack 36 of 36 and electrical 13 of 13 pass; clocks was stopped unfinished after 50 min to leave memory for the whole run signoff-full-6
east-1,uncommitted,east,,,,,,,,first cell move of the revision on flow-full-9 (each column packed in y then bands in x): nets torn apart; setup -1107.1 ps and 486 tracks of overflow at global route; not taken
east-2,uncommitted,east,-1.5,-1.6,6.8,,0,,,revision on flow-full-9 with one smooth map in x and one in y: 94691 cells moved 29.0 um on average; sign-off setup +5.95 ps; sign-off ir failed on the base's own channel mouth (VSS 3.059%)
east-3,d7bb805,east,6.0,0.0,8.5,,0,,,revision on the base of flow-full-10 with clock buffers moved by the share of their loads that move: 87497 cells moved 30.1 um on average; 12839 resized; 513 hold buffers; overflow 8 tracks at global route and no marker after detailed routing; two builds equal byte for byte
equiv-east-1,d7bb805,east,,,,,,,,make equiv-east on east-3: equivalent with scan_en at 0; 23869 registers paired; a netlist with one gate swapped fails with exit 1
signoff-east-1,d7bb805,east,7.32,,8.39,,,,,the sign-off command's frozen placement routing slack electrical and ir checks of zaria_ult-east at -j 4 on east-3 (29 min): all pass; drop VDD 0.89% and VSS 0.88% at the input column's macros; 0.78% at the new east edge; die 89094 um2
targets-east-1,d7bb805,east,,,,,,,,make check-targets-east on east-3: utilization 66.5%; SLVT 26.7%; clk insertion 403.0 ps; clock-tree slew 57.7 ps at SS; phase accumulators +36.6 ps; all pass
ci-7,7c8fc0c,final,8.8,0.0,8.6,1,0,,,make ci in a fresh clone with an empty HOME: 13 passed 0 failed in about 31 minutes alongside the whole run signoff-full-6; base DEF equal to flow-full-10 and revision DEF equal to east-3 byte for byte; both equivalence proofs exit 0
signoff-full-6,b092fcb,final,8.1,,8.5,,,,123977,make signoff in a fresh clone with an empty build folder: flow rebuilt to GDS (equal to flow-full-10) then the whole run with --record at -j 3 in 143 min: SIGNOFF PASS zaria_ult-base with 27 passed; drop 0.89% VDD and 0.88% VSS; port skew 21.3 ps at SS; power 220.1 mW; mutants 100% and 90% with survivors 93 and 108; DRC on 207 of 1035 windows; lock not applicable in the clone; record file rewritten
targets-8,b092fcb,final,,,,,,,,make check-targets after signoff-full-6 (accumulator with the run's own SS extraction): utilization 60.4%; SLVT 23.4%; insertion clk 400.7 tx_clk 192.3 reg_clk 203.4 ps; clock-tree slew 55.7 ps at SS; accumulators lane 0 +93.2 ps and lane 1 +52.7 ps (+87.8 and +48.3 with the flow's SPEF); all pass
signoff-east-2,7c8fc0c,east,,,,,,,,the sign-off command's drc lvs grid macros and power checks of zaria_ult-east on the revision built by ci-7 (equal to east-3): grid 7 of 7 macros 15 of 15 and lvs 7 of 7 passed; the run then crashed writing its report on a full disk and power and drc ended in errors; rerun as signoff-east-3
signoff-east-3,7c8fc0c,east,,,,,,,,the sign-off command's drc and power checks of zaria_ult-east on the same revision (39 min at -j 4): both pass; DRC on 189 of the die's 943 windows; power 220.35 mW
ci-8,1f5baaa,final,8.8,0.0,8.6,1,0,,,make ci in a fresh clone with an empty HOME: 14 passed 0 failed in about 23 minutes alongside the first part of signoff-full-7; new step route_gate_east passes with east_route_overflow listed and fails its hand-written case; base DEF equal to flow-full-10 and revision DEF equal to east-3 byte for byte
signoff-full-7,1f5baaa,final,8.1,,8.5,,,,123977,base half of make signoff in a fresh clone with an empty build folder: flow rebuilt to GDS (DEF equal to flow-full-10) then the whole run with --record at -j 3 in 123 min: SIGNOFF PASS zaria_ult-base with 27 passed; drop 0.89% VDD and 0.88% VSS; port skew 21.3 ps at SS; power 220.1 mW; mutants 100% and 90% with survivors 93 and 108; DRC on 207 of 1035 windows; lock not applicable in the clone; record equal to signoff-full-6's
targets-9,1f5baaa,final,,,,,,,,make check-targets after signoff-full-7 (accumulator with the run's own SS extraction): utilization 60.4%; SLVT 23.4%; insertion clk 400.7 tx_clk 192.3 reg_clk 203.4 ps; clock-tree slew 55.7 ps at SS; accumulators lane 0 +93.2 ps and lane 1 +52.7 ps; all pass
signoff-east-4,1f5baaa,east,7.3,,8.4,8,0,89094,123977,revision half of the same make signoff: make east rebuilt the revision from the new base database (DEF equal to east-3 byte for byte) then the whole run of zaria_ult-east with --record at -j 3 in 111 min: SIGNOFF PASS with 28 passed; frozen pin_order 0 changes with 532 east pins excepted; drop 0.89% VDD and 0.88% VSS at the input column's macros; port skew 22.6 ps at SS; power 220.35 mW; mutants 100% and 90% with survivors 93 and 108; DRC on 189 of 943 windows; 15 figures written to the record file
targets-east-2,1f5baaa,east,,,,,,,,make check-targets-east after signoff-east-4 (accumulator with the run's own SS extraction): utilization 66.5%; SLVT 26.7%; insertion clk 403.0 tx_clk 192.3 reg_clk 203.4 ps; clock-tree slew 57.7 ps at SS; accumulators lane 0 +94.3 ps and lane 1 +41.2 ps; all pass
views-2,1f5baaa,views,,,,,,,,make views (working checkout on the flow-full-10 database) and make views-east (in the clone of signoff-full-7 after signoff-east-4): each writes LEF; Liberty and SPEF at ss tt ff in one session a corner; netlist; DEF; GDS; SDC for func and shift; the view SDC without driving cells; a pin list of 1557 ports; 38 s and 29 s; base views' first clock-to-output arc 454 ps at SS 349 ps at TT 292 ps at FF
flow-hooks-1,aef771f,final,,,,,,,,make final and make east with the layout tool's own commands behind tools/layout_hooks.tcl (6 threads): base DEF equal to flow-full-10 and revision DEF equal to east-3 byte for byte (sha256); make def-check then passed in the release clone of d1d9cdc with no stage redone
drc-base-s1,1f5baaa,final,,,,,0,,,signoff run --only drc --seed 1 on the GDS of flow-full-10 at -j 3 (47 min beside two other draws): pass; 207 of the die's 1035 windows; 129 not in the default draw
drc-base-s2,1f5baaa,final,,,,,0,,,signoff run --only drc --seed 2 on the same GDS: pass; 207 windows; 78 not drawn before
drc-base-s3,1f5baaa,final,,,,,0,,,signoff run --only drc --seed 3 on the same GDS: pass; 207 windows; 48 not drawn before; the default draw and seeds 1 to 3 cover 462 of 1035 windows (44.6%)
release-base-1,d1d9cdc,final,,,,,,,,make release-base (signoff run --release -j 4) in a clone of d1d9cdc beside the locked limits: lock design size structure equiv grid crossings lvs and placement passed; the run's main process (8.1 GB) was ended by the kernel's out-of-memory killer after 28 min while three DRC draws and other sessions ran beside it; no verdict; run again as release-base-2 at -j 3
drc-east-s1,1f5baaa,east,,,,,0,,,signoff run --only drc --seed 1 on the GDS of east-3 at -j 3 (39 min): pass; 189 of the die's 943 windows
handoff-sdc-1,3af14a0,views,,,,,,,,make handoff-sdc on the release 1.0 base (final.def and final.spef): six sessions read sign-off's reference register of each clock per mode and corner and write zaria_ult_func_{ss tt ff}.sdc and zaria_ult_shift_{ss tt ff}.sdc as plain SDC; the register differs at every corner and for clk and reg_clk between modes; trial form 4843039 found no single register within 0.1 ps of all three picks (best 0.25 to 0.83 ps); a second run wrote the same files byte for byte
handoff-sdc-east-1,3af14a0,views,,,,,,,,make handoff-sdc-east on the release 1.0 revision (final.def and final.spef): six sessions; other registers than the base's at every corner; a second run wrote the same files byte for byte
sdc-check-1,3af14a0,views,8.1,,,,,,,make sdc-check on the base: func and shift at ss tt ff with the project's SDC and each corner's hand-off SDC (12 sessions in 12 min): 1557 pin slacks and 32 port-group worst paths equal everywhere (largest difference 0.000 ps): PASS; worst port path setup 8.1 ps at func SS and hold 11.1 ps at func FF
sdc-check-east-1,3af14a0,views,5.4,,,,,,,make sdc-check-east on the revision: the same 12 sessions: every pin and group slack equal (largest difference 0.000 ps): PASS; worst port path setup 5.4 ps at func SS and hold 11.8 ps at func FF
sdc-check-selftest-1,3af14a0,views,,,,,,,,make sdc-check-selftest on the base: tests/cases/handoff_func_ss_bad.sdc (tone budget 255.0 for 250.0 ps) fails at SS with 133 differences (130 tone ports and 3 groups; 5.000 ps) as expected; a check with no hand-off files ends in exit status 2 as expected
drc-east-s2,1f5baaa,east,,,,,0,,,signoff run --only drc --seed 2 on the GDS of east-3 at -j 3 (38 min): pass; 189 windows; 71 not drawn before; its first start was ended by the out-of-memory killer at 104 windows
drc-east-s3,1f5baaa,east,,,,,0,,,signoff run --only drc --seed 3 on the same GDS: pass; 189 windows; 43 not drawn before; the default draw and seeds 1 to 3 cover 420 of 943 windows (44.5%)
release-base-2,d1d9cdc,final,8.1,,8.5,1,0,97964,123977,make release-base (signoff run --release -j 3) in the clone of d1d9cdc beside the locked limits on the layout of flow-hooks-1 (equal to flow-full-10) in 2 h 13 min: SIGNOFF PASS zaria_ult-base with 29 passed (lock included); record 17 of 17 (every figure equal to signoff-full-7's); the project's own pending rows were not counted as open; DRC on the same 207 windows as the whole run; survivors 93 and 108
release-east-1,d1d9cdc,east,7.3,,8.4,8,0,89094,123977,make release-east (signoff run --release -j 4) in the same clone on the revision of flow-hooks-1 (equal to east-3) in 1 h 28 min: SIGNOFF PASS zaria_ult-east with 30 passed (lock and frozen included); record 17 of 17 (every figure equal to signoff-east-4's); frozen pin_order 0 changes; DRC on the same 189 windows as the whole run; survivors 93 and 108
eco-rtl-1,30dddb5,1_synth,,,,,,53444,124936,credit overflow ECO on release 1.0 RTL (make eco-clean then eco-src eco-lint eco-bench eco-synth eco-registers eco-equiv at 3 cores): 124936 cells against 123977 with 18 new register bits (event_credit_overflow; credit_overflows; status bit 4); reg_port +83 cells and the rest synthesis drift; netlist equal to the patched RTL (exit 0) in 66 s and 3.9 GB; bench 12 of 12 pass; lint adds no warning; bad patch fails the lint; proof against release 1.0 RTL ends exit 2
eco-bench-2,abaf933,1_synth,,,,,,,,make eco-src eco-bench with both patches: the credit-overflow checks run at the end of the registers run (the sign-off command takes twelve bench runs at most): 12 runs pass on the patched RTL; the registers run fails on release 1.0's RTL (33 errors; 0x30 reads 0) and on each of eight hand-made faults of the new logic
credit-eco-1,a12a905,eco,,,,,0,,,make eco at 4 threads on both revisions from 1.0's 7_eco.odb and east final.odb: 18 new and 16 changed registers found by paired points (221 cone cells); base 296 added (57 repair) 90 removed 0 resized 0 moved 494 nets rerouted; east 299 added (60 repair) 90 removed 0 resized 0 moved 499 nets rerouted; 0 router markers; rebuilt byte for byte
credit-equiv-1,a12a905,eco,,,,,,,,make equiv-eco: both ECO'd netlists EQUIVALENT to the patched RTL (exit 0) in 74 s and 79 s at about 4 GB
credit-signoff-1,8c10bcd,eco,10.8,,8.5,,0,97964,,zaria_ult-credit partial runs (frozen placement routing at -j 4; frozen slack electrical at -j 2): SIGNOFF PARTIAL with frozen 7/7 placement 4/4 routing 6/6 slack 36/36 electrical 13/13; hold +24.6 ps at SS; nets_rerouted 606; a first -j 4 run of all groups was killed by the memory limit
credit-signoff-east-1,8c10bcd,eco,8.4,,8.4,,0,89094,,zaria_ult-east-credit partial runs as credit-signoff-1: SIGNOFF PARTIAL with frozen 7/7 placement 4/4 routing 6/6 slack 36/36 electrical 13/13; hold +24.4 ps at SS; nets_rerouted 633
credit-targets-1,8c10bcd,eco,,,,,,,,make check-targets-eco: base utilization 60.4% SLVT 23.5% clk insertion 400.8 ps clock slew 55.7 ps; east 66.5% 26.8% 403.0 ps 57.7 ps; accumulators with sign-off's SS SPEF base +93.2/+52.7 east +94.2/+41.2 ps; all pass
credit-views-1,8c10bcd,views,,,,,,,,make views-eco: LEF; Liberty and SPEF at ss tt ff; netlist DEF GDS SDC and pin list for both ECO'd revisions in 97 s; pin lists equal release 1.0's (before views-eco wrote the plain hand-off SDC)
credit-bad-1,8c10bcd,eco,,,,,,,,bad inputs: register search on unpaired netlists fails (eqcheck exit 3); ECO leaving core_rdata[4] on its old input is not proved (exit 2 after 794 s)
ci-9,abaf933,eco,,,,,,,,make ci in a fresh clone with an empty HOME before the layout ECO was merged: 14 passed 1 failed; cases-check failed on the hand-off SDC's bad case beside the case folders (tests/cases/handoff_func_ss_bad.sdc); it now skips that file
ci-10,a5228b4,eco,,,,,,,,make ci in a fresh clone with an empty HOME in 28 min 42 s: 17 passed 0 failed; both DEFs equal release 1.0's (def_check); make eco rebuilt both ECO'd DEFs equal to credit-eco-1 byte for byte; equiv_eco exit 0 on both
credit-ir-1,a5228b4,eco,,,,,,,,the sign-off command's ir check alone on zaria_ult-credit (layout of ci-10) at -j 2: pass; drop VDD 0.886% and VSS 0.878% at the same macros as release 1.0
credit-ir-east-1,a5228b4,eco,,,,,,,,the same on zaria_ult-east-credit: pass; drop VDD 0.886% and VSS 0.878%
credit-decks-1,a5228b4,eco,,,,,0,,,the sign-off command's drc and lvs checks alone on zaria_ult-credit (the base's ECO'd layout of ci-10) at -j 4 in 28 min: both pass; DRC on the default 207 windows with no marker; LVS 7 of 7
credit-clocks-1,a5228b4,eco,,,,,,,,the sign-off command's clocks check alone on zaria_ult-credit (layout of ci-10) at -j 2: stopped unfinished after 63 min to land; no verdict; port skew of release 1.1 stays unmeasured
credit-mutants-1,a5228b4,eco,,,,,,,,the sign-off command's lock/design/bench/mutants alone on zaria_ult-credit (patched RTL and bench; patches equal to fbd4fd3's) in the clone of ci-10 at -j 3 in 20 min: mutants pass 100% and 90%; survivors 93 and 108 as in release 1.0; none in the new logic
signoff-1.1-1,44ca320,eco,,,,,,,,make signoff in a fresh clone: stopped at the patched copy's design file before any check (credit_design.py resolved build/'s link; fixed in a34c16c)
signoff-credit-1,0d8ced1,eco,10.8,,8.5,,0,97964,124936,base half of make signoff (signoff-1.1-2) in a fresh clone at -j 4 in 1 h 46 min: SIGNOFF FAIL with 28 passed and frozen failed (frozen.start build/flow/final.def missing; make signoff did not build the base's 1.0 GDS; fixed in fbd4fd3); stopped before the revision
signoff-credit-2,fbd4fd3,eco,10.8,,8.5,,0,97964,124936,base half of make -j 2 signoff SIGNOFF_FULL_CORES=4 (signoff-1.1-3) in a fresh clone: flow and ECO rebuilt (1.0 DEFs equal to release_1_0_def.sha256; ECO'd DEFs equal to ci-10's) then the whole run with --record in 1 h 45 min: SIGNOFF PASS zaria_ult-credit with 29 passed (lock and frozen included); drop 0.89% VDD and 0.88% VSS; port skew 21.2 ps at SS; power 220.2 mW; mutants 100% and 90% with survivors 93 and 108; DRC on 207 of 1035 windows (4 of the 39 windows with an ECO cell); own target checks pass
signoff-east-credit-1,fbd4fd3,eco,,,,,,,,revision half of the same make -j 2 signoff: ended by the kernel's out-of-memory killer after about 58 min (its oom score raised to 500 so that the base's run would survive; 45 GB of 47 used with both runs); no verdict; its target checks on the run's SS extraction passed
scan-shift-eco-1,fbd4fd3,eco,,,,,,,,make scan-shift-eco on the ECO'd netlists of signoff-1.1-3 (clone of fbd4fd3): both revisions PASS with 16 chains and 22736 flops; chain 3 holds the new registers (1596 flops)
signoff-east-credit-2,fbd4fd3,eco,8.4,,8.4,,0,89094,124936,revision's whole run again by make signoff-east-credit SIGNOFF_FULL_CORES=3 in the same clone and build as signoff-1.1-3 (beside signoff-credit-2 and then release-credit-1) in 2 h 11 min: SIGNOFF PASS zaria_ult-east-credit with 29 passed (lock and frozen included); drop 0.89% VDD and 0.88% VSS; port skew 22.6 ps at SS; power 220.4 mW; mutants 100% and 90% with survivors 93 and 108; DRC on 189 of 943 windows (11 of the 38 windows with an ECO cell); own target checks pass
release-credit-1,fbd4fd3,eco,10.8,,8.5,,0,97964,124936,make release-credit SIGNOFF_FULL_CORES=4 in the clone of signoff-1.1-3 after signoff-credit-2 wrote its record (beside signoff-east-credit-2; oom score 1000) in 1 h 53 min: SIGNOFF PASS zaria_ult-credit with 30 passed (lock included); record 17 of 17; the project's own pending rows were not counted as open; DRC on the same 207 windows as the whole run
canceller-synth-1,5f9d2fa,1_synth,-3126.3,-1760061.0,,,,53444,124964,synthesis by a copy of tools/synth.tcl that sets 3 threads instead of 8 (flat and units views) on the RTL before the physical leakage tap: 22736 registers; leak_cancel 52409 cells in the units view; slacks by ideal clocks before any repair (worst at the user table's write mask); canceller ends from -448.1 ps (level_sum) to -217.9 ps
canceller-synth-2,b020f54,1_synth,-2958.2,-1575094.0,,,,53732,126102,as canceller-synth-1 with the physical leakage tap and the turned estimate: 22782 registers; leak_cancel 54287 cells in the units view (+1878); bank_read -210 and read_seq -65; canceller ends from -309.0 ps (level_sum) to -188.1 ps with the turned estimate at -193.1 ps; no placement or routing made
bench-3,60ebe4c,rtl,,,,,,,,the 12 bench runs of make bench (built by hand at -j 3) on the RTL with the physical leakage tap: all pass with 0 beats different from the model; latency 37 cycles and full symbol 962 (wide 994 as before); the RTL of 5f9d2fa fails workload and mixed against the new cases (188 and 116 beats differ)
flow-trial-11,e3da8f4,7_eco,3.1,0.0,9.4,0,0,,124936,"make final and make east (4 threads) on the release 1.1 RTL in rtl/ before the repairs: a whole new layout rather than the ECO; base routes with no overflow and no marker; revision: incremental global route 33 tracks of overflow after the move, setup +5.6 ps, no marker"
flow-full-11,ff96238,7_eco,6.8,0.0,9.3,0,14,,129161,"make final and make east (4 threads) on the repaired RTL: synthesis 129189 cells (53975 um2) gives a derived outline of 444.528 x 223.020 um (99138 um2, past the die goal of 98000 um2); 14 V6 cut-spacing markers on VDD at x 37 um by the north edge, where the grid's vias met the taller die's top; revision 10 tracks of overflow and the same 14 markers"
flow-full-12,6f38fbe,7_eco,9.4,0.0,9.2,0,0,,129161,as flow-full-11 with the outline of the frozen RTL held (441.936 x 221.670 um): placement 60.7% by the formula; detailed route +15.6 ps setup before the routed repair and SLVT swap; no overflow and no marker; route gate passes
east-5,6f38fbe,east,5.9,0.0,9.2,6,0,,129161,"revision of flow-full-12 (make east, 6 threads): 17 tracks of overflow after the move and 6 after the incremental reroute on 5 gcells; 67% utilization; no marker after detailed routing; route gate passes with east_route_overflow at 6"
leakage-1,5c6ae4b,bench,,,,,,,,bench of 5c6ae4b built by hand with -j 3 on the release 1.1 RTL: eleven sign-off runs pass and mixed fails on its leakage checks alone (+5.08 +3.95 +0.63 +1.71 +1.68 dB in draws 1 and 3 to 6 and -4.45 dB in draw 2 against bars of -0.93 to -3.49 dB); the twelve runs took 11.3 s; every canceller-off sum equals the model's
leakage-2,b020f54,bench,,,,,,,,"testbench and leakage case of 5c6ae4b on the canceller repair of another branch (b020f54) with that branch's cases: -4.98 -5.45 -7.01 +1.34 +0.05 -4.05 dB, so draws 4 and 5 miss their bars of -0.93 and -1.10 dB and mixed fails; the eleven other sign-off runs pass"
leakage-signoff-1,6e0614a,bench,,,,,,,,"signoff run --only lock,design,bench -j 3 on the release 1.1 RTL with the pending key run/test=mixed: lock 2 of 2 and design 14 of 14 passed; bench open on run/test=mixed alone (16 of 17 items; its six leakage figures equal leakage-1's); SIGNOFF PARTIAL in 9 min; a first try with the key test=mixed failed on that key"
leakage-3,1a6e87b,bench,,,,,,,,"make leakage (the simulator of tools/, 8 s) on the merged RTL: -4.98 -5.45 -7.01 +1.34 +0.05 -4.05 dB against bars of -2.52 -3.49 -3.45 -0.93 -1.10 -3.13 dB; draws 4 and 5 miss and are listed as leakage_draw_4 and leakage_draw_5; the gate passes with them listed and fails its hand-written case; a model probe with each source's true rate in the tap gave -5.04 -7.00 -6.99 -1.85 -2.22 -6.11 dB (one PPDU a probe; a first probe that keyed the rate by slot gave draw 4 the rate of draw 5, whose source has the same slot, and read +3.30 dB)"
pre-base-1,6f38fbe,final,,,,,,97964,129161,"signoff run --only lock design size equiv rtl structure crossings placement macros grid routing antenna ir drc lvs corners parasitics slack clocks electrical sdc constrained exceptions at -j 4 on flow-full-12 in main's build: lock placement structure design grid crossings equiv lvs electrical parasitics slack (36 of 36) and corners pass; size open (1.2e+05 cells against 1.2e+05 with buffers and ties aside; pending); antenna N/A; stopped after about 15 min to free memory for the whole runs, so rtl macros routing ir drc clocks sdc constrained and exceptions gave no verdict"
bench-4,6b76603,rtl,,,,,,,,"make bench (Verilator at -j 4; 25 min with the build) on the merged RTL with the buffer half checks and the abort_edges and ready_hold cases: all 12 runs pass; the same 12 runs in the simulator of tools/ also pass with 0 beats different, latency 37 cycles and full symbol 962"
east-6,dfd130e,east,5.9,0.0,9.2,6,0,,129161,"make final and make east with flow/threshold.tcl after the revision's routed repair: 53108 SLVT cells of 153223 (34.7%) and 7142 to swap for 30%; batches of 500 250 125 and 62 swaps each broke the margins and were taken back, so none was swapped; both DEF files equal those of flow-full-12 and east-5 (sha256)"
targets-12,6b76603,final,,,,,,,129161,"make check-targets on flow-full-12 with the SS extraction of the whole run signoff-full-8 (run by hand, since that run had not finished): utilization 61.1%; SLVT 28.9%; clock insertion clk 406.7 tx_clk 212.8 reg_clk 185.1 ps; clock slew 55.7 ps; phase accumulators +106.1 and +87.6 ps; all pass"
targets-east-3,6b76603,east,,,,,,,129161,make check-targets-east on east-5 with the SS extraction of signoff-east-5 (by hand): utilization 67.2%; SLVT 34.7% FAILS against 32%; clock insertion clk 413.6 ps; clock slew 57.2 ps; phase accumulators +92.7 and +87.1 ps
scan-shift-12,886853f,final,,,,,,,,make scan-shift and make scan-shift-east on flow-full-12 and east-5: PASS on both with 16 chains and 22782 flops; the revision's chains simulated for the first time
signoff-full-8,6b76603,final,,,,,,97964,129161,make signoff-base SIGNOFF_FULL_CORES=3 in a fresh clone with --record beside signoff-east-5: stopped unfinished after about 3 h 17 min to land; 23 checks with a verdict (lock design structure grid equiv crossings placement lvs electrical parasitics slack 36 of 36 corners rtl bench coverage macros power ir routing pass; size open; antenna frozen and rebuilt N/A); clocks sdc constrained exceptions drc (about 47 of 207 windows) mutants levels goals faults and record gave no verdict; its folder was lost
signoff-east-5,6b76603,east,,,,,,89094,129161,"make signoff-east SIGNOFF_FULL_CORES=3 in a second fresh clone beside signoff-full-8 (oom score 1000): stopped unfinished after about 3 h 17 min; 24 checks with a verdict, as signoff-full-8 with gatesim (24 of 24) and frozen (5 of 5) passing; the same checks gave no verdict; its folder was lost"
east-7,69f7720,east,5.9,0.0,9.2,6,0,89094,129161,"make final east (4 threads) with the threshold recovery that holds back the drivers of pins over the slew limit: 7142 SLVT cells swapped to LVT (7 drivers of bank 7 and bank 3 write-data nets held back), SLVT 53108 -> 45966 of 153223 (30.0%); base DEF unchanged (sha256); check-targets-east on final.spef: utilization 67.2%, SLVT 30.0%, clk insertion 413.6 ps, clock slew 57.2 ps, accumulators +57.0 and +66.6 ps; route gate passes with east_route_overflow at 6"
east-slack-1,69f7720,east,3.0,,9.1,,,89094,129161,signoff run --only slack electrical -j 3 on east-7 (11 min): slack 36 of 36 and electrical 13 of 13 pass; setup +3.0 ps and hold +9.1 ps at sign-off
ci-14,6ae3556,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME and a bare environment (env -i with PATH alone) beside both whole runs, 49 min: 11 of 16 steps pass; four_state leakage scan_shift and scan_shift_east failed because FLOW_HOME was unset and the simulator's cell models were looked for under /platforms; equiv failed before the proof because a hold buffer drives scan_out[0] with no assign (15 assigns for 16 bits); both mended in 630802d and bc386da, and make equiv then gave EQUIVALENT in 71 s"
ci-15,bc386da,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME and a bare environment (env -i with PATH alone) beside both whole runs, 45 min: 16 of 16 steps pass (model cases signoff_bench four_state leakage flow route_gate equiv scan_shift east route_gate_east equiv_east scan_shift_east early floorplan targets)"
signoff-full-9,805d533,final,9.6,,9.0,,0,97964,129161,"make signoff-base SIGNOFF_FULL_CORES=4 in a fresh clone with an empty build folder (beside signoff-east-6 and the local CI runs) in 3 h 17 min with make exit 0: flow rebuilt with the figures of flow-full-12 (DEF sha256 c0076991..., equal to the DEF of the local builds of 69f7720); SIGNOFF OPEN zaria_ult-base with 27 passed and size open (128590 cells against 120000; pending); slack 36 of 36; gatesim 24 of 24; bench 17 of 17 (latency 37 and full symbol 962 cycles); mutants 2 of 2 with survivors 93 and 109 (control); DRC on 207 of 1035 windows; power 220.75 mW; runs/signoff.csv rewritten by --record"
targets-13,805d533,final,,,,,,,129161,make check-targets after signoff-full-9 with its SS extraction: utilization 61.1%; SLVT 28.9%; clock insertion clk 406.7 tx_clk 212.8 reg_clk 185.1 ps; clock slew 55.7 ps; phase accumulators +106.1 and +87.6 ps; all pass
scan-shift-13,805d533,final,,,,,,,,make scan-shift after signoff-full-9: PASS with 16 chains and 22782 flops
views-3,422351d,views,,,,,,,,"make final east views views-east (4 threads) in a working clone: both revisions rebuild to the DEFs of flow-full-12 and east-7 (sha256 c0076991... and ad505a9e...), and each writes its GDS, LEF, Liberty and SPEF at SS TT and FF, its SDC per mode and corner and its pin list (1557 ports) in 14 min; make picture-east draws doc/layout_east.png byte for byte as committed"
signoff-east-6,69f7720,east,3.0,,9.1,,0,89094,129161,"make signoff-east SIGNOFF_FULL_CORES=4 in a fresh clone with an empty build folder (beside signoff-full-9 and the local CI runs; oom score 500) in 3 h 16 min with make exit 2: revision rebuilt to the DEF of east-7 (sha256 ad505a9e...); SIGNOFF FAIL zaria_ult-east with 27 passed, size open (pending) and frozen failed because build/flow/final.def had not been built in that clone (make signoff-east did not ask for it; mended in 101d52c); slack 36 of 36 (setup +3.0 ps at alloc_data[28]); gatesim 24 of 24; bench 17 of 17; mutants 2 of 2 with survivors 93 and 109; DRC on 189 of 943 windows; IR drop 1.24% VDD and 0.90% VSS; power 220.84 mW; runs/signoff.csv rows of zaria_ult-east rewritten by --record"
targets-east-4,69f7720,east,,,,,,,129161,make check-targets-east after signoff-east-6 with its SS extraction: utilization 67.2%; SLVT 30.0%; clock insertion clk 413.6 tx_clk 212.9 reg_clk 185.3 ps; clock slew 57.2 ps; phase accumulators +62.2 and +71.8 ps; all pass
scan-shift-east-2,69f7720,east,,,,,,,,make scan-shift-east after signoff-east-6: PASS with 16 chains and 22782 flops
east-frozen-1,101d52c,east,,,,,,89094,129161,"signoff run signoff/zaria_ult_east.toml --only frozen -j 4 in the clone of signoff-east-6 after its base DEF was built (sha256 c0076991..., the DEF of signoff-full-9) on the same revision DEF: frozen 5 of 5 passed with the 532 east pin changes excepted, so the east pins keep the base's order; SIGNOFF PARTIAL in 3 min"
ci-16,37d46a7,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME and a bare environment (env -i with PATH alone) with nothing beside it, 44 min: 16 of 16 steps pass; both DEFs equal those of signoff-full-9 and east-7 (sha256 c0076991... and ad505a9e...)"
bench-5,8155b61,rtl,,,,,,,,make bench (Verilator at -j 4; 24 min with the build) on the RTL with the loop's rates referenced at the first pilot and the regenerated cases: all 12 runs pass with 0 beats different; latency 37 cycles and full symbol 962 cycles
leakage-4,8155b61,bench,,,,,,,,make leakage (the simulator of tools/) on the loop-reference RTL and the regenerated case: -5.71 -8.27 -8.14 -2.20 -3.63 -6.59 dB against bars of -2.83 -4.11 -4.10 -1.09 -1.86 -3.29 dB; all six pass with 0 beats different; the gate passes once leakage_draw_4 and leakage_draw_5 leave the pending list (it fails while they stand)
leakage-5,fb17d30,bench,,,,,,,,make leakage on the previous RTL (fb17d30) with the regenerated case of 8155b61 in a scratch clone: draws 4 and 5 read +1.34 and +0.05 dB against -1.09 and -1.86 dB; 2766 of 3360 beats differ from the model and every draw's canceller-off sum differs; gate FAIL
four-state-1,8155b61,rtl,,,,,,,,make four_state on the loop-reference RTL: PASS (its failure case without reset is caught)
flow-full-13,8155b61,7_eco,5.5,0.0,8.9,0,0,,128470,make final (6 threads) on the loop-reference RTL: synthesis 128498 cells with 28 macros and 22852 registers; no overflow and no marker; flow setup +5.5 ps at the routed repair's 5 ps margin
east-8,8155b61,east,4.5,0.0,9.9,14,0,,128470,make east on flow-full-13: 52 tracks of overflow after the move and 14 after the incremental reroute; no marker after detailed routing
base-slack-1,8155b61,final,-0.8,,8.8,,,,128470,"signoff run --only slack electrical -j 4 on flow-full-13 (10 min): setup/func/SS fails by 0.8 ps on alloc_data[6] to u_alloc_in.in_entry[6] (six hold buffers; reference register's clock arrival 394.5 ps at sign-off against 379.1 in the flow, which read the path +8.4 ps); electrical 13 of 13 pass"
east-slack-2,8155b61,east,-3.5,,9.6,,,,128470,"signoff run --only slack electrical -j 4 on east-8 (10 min): setup/func/SS fails on 5 allocation port paths into u_alloc_in.in_entry, worst -3.5 ps at alloc_data[14]; electrical 13 of 13 pass"
flow-full-14,5ad4202,7_eco,6.0,0.0,8.9,0,0,,128470,make final with the routed repair at 12 ps of setup margin (threshold recovery floor the same): round 1 kept at +6.0 ps; the allocation port paths read 12 ps or more; 2748 SLVT cells swapped to LVT (30.8% SLVT); DEF sha256 dfa25ac7...
east-9,5ad4202,east,5.6,0.0,9.3,18,0,,128470,make east on flow-full-14: 54 tracks of overflow after the move and 18 after the incremental reroute (east_route_overflow at 18); no marker; 2060 SLVT cells swapped to LVT (30.6%); DEF sha256 39d06eff...
base-slack-2,5ad4202,final,6.7,,8.8,,,,128470,signoff run --only slack electrical -j 4 on flow-full-14 (10 min): slack 36 of 36 and electrical 13 of 13 pass; setup +6.7 ps and hold +8.8 ps
east-slack-3,5ad4202,east,3.3,,9.2,,,,128470,signoff run --only slack electrical -j 4 on east-9 (10 min): slack 36 of 36 and electrical 13 of 13 pass; setup +3.3 ps and hold +9.2 ps
equiv-4,5ad4202,final,,,,,,,128470,make equiv and make equiv-east on flow-full-14 and east-9: both EQUIVALENT (exit 0) with scan_en held at 0
scan-shift-14,5ad4202,final,,,,,,,,make scan-shift and make scan-shift-east on flow-full-14 and east-9: PASS on both with 16 chains and 22852 flops
targets-14,5ad4202,final,,,,,,,128470,make check-targets on flow-full-14 with the SS extraction of base-slack-2: utilization 61.1%; SLVT 30.8%; clock insertion clk 406.4 tx_clk 189.6 reg_clk 192.0 ps; clock slew 55.6 ps; phase accumulators +83.5 and +21.4 ps; all pass
targets-east-5,5ad4202,east,,,,,,,128470,make check-targets-east on east-9 with the SS extraction of east-slack-3: utilization 67.2%; SLVT 30.6%; clock insertion clk 405.9 ps; clock slew 55.6 ps; phase accumulators +83.2 and +26.1 ps; all pass
views-4,5ad4202,views,,,,,,,,"make views and make views-east (working checkout) on flow-full-14 and east-9: LEF, Liberty and SPEF at SS, TT and FF, one corner a session, view SDCs and pin lists of both revisions build (10 min for both)"
ci-17,1183f6b,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME and a bare environment beside the two whole runs: stopped by its process group after 25 min in its third step (model and cases passed), because memory had reached 46.3 GB of 47 at one minute; not judged"
signoff-full-10,1183f6b,final,6.7,,8.8,,0,97964,128470,make signoff-base SIGNOFF_FULL_CORES=4 in a fresh clone with an empty build folder (beside signoff-east-7) in 3 h 7 min with make exit 0: flow rebuilt to the DEF of flow-full-14 (sha256 dfa25ac7...); SIGNOFF OPEN zaria_ult-base with 27 passed and size open (127760 cells against 120000 buffers and ties aside; pending); slack 36 of 36 (setup +6.7 ps and hold +8.8 ps); gatesim 24 of 24; bench 17 of 17 (latency 37 and full symbol 962 cycles); mutants 100% and 90% with survivors 93 and 109 (control); line and branch coverage 99.6% and 99.0%; IR drop 0.96% VDD and 0.88% VSS; DRC on 207 of 1035 windows; power 220.70 mW; runs/signoff.csv rewritten by --record
targets-15,1183f6b,final,,,,,,,128470,make check-targets after signoff-full-10 with its SS extraction: utilization 61.1%; SLVT 30.8%; clock insertion clk 406.4 ps; clock slew 55.6 ps; phase accumulators +83.5 and +21.4 ps; all pass
scan-shift-15,1183f6b,final,,,,,,,,make scan-shift after signoff-full-10: PASS with 16 chains and 22852 flops
signoff-east-7,1183f6b,east,3.3,,9.2,,0,89094,128470,make signoff-east SIGNOFF_FULL_CORES=4 in a fresh clone with an empty build folder (beside signoff-full-10; oom score 500) in 2 h 56 min with make exit 0: base rebuilt to the DEF of flow-full-14 and the revision to the DEF of east-9 (sha256 39d06eff...); SIGNOFF OPEN zaria_ult-east with 28 passed and size open (pending); frozen 5 of 5; slack 36 of 36 (setup +3.3 ps and hold +9.2 ps); gatesim 24 of 24; bench 17 of 17; mutants 100% and 90% with survivors 93 and 109; IR drop 0.96% VDD and 0.88% VSS; DRC on 189 of 943 windows; power 220.77 mW; its records written into runs/signoff.csv
targets-east-6,1183f6b,east,,,,,,,128470,make check-targets-east after signoff-east-7 with its SS extraction: utilization 67.2%; SLVT 30.6%; clock insertion clk 405.9 ps; clock slew 55.6 ps; phase accumulators +83.2 and +26.1 ps; all pass
scan-shift-east-3,1183f6b,east,,,,,,,,make scan-shift-east after signoff-east-7: PASS with 16 chains and 22852 flops
ci-18,1183f6b,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME and a bare environment (env -i with PATH alone) after the two whole runs, 48 min: 16 of 16 steps pass; both DEFs equal those of flow-full-14 and east-9 (sha256 dfa25ac7... and 39d06eff...)"
