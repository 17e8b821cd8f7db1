run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
slice_synth_r0,flc_slice,synth,,,,,,16480,stock ABC script with buffer -c: 61144 cells of which 5806 fanout buffers
slice_synth_r1,flc_slice,synth,,,,,,15838,ABC without buffering: 55352 cells with 6 SRAMs (area includes macros)
slice_place_r1,flc_slice,place,0,0,-34.9,,,17583,detailed placement at SS with 5% OCV and 30 ps uncertainty; worst setup slack +7.1 ps; hold with ideal clocks
slice_cts_r1,flc_slice,cts,,,-320.0,,,,stock CTS; hold repair stopped at RSZ-0060 after 13364 buffers; port delays still on the ideal clock
slice_cts_r2,flc_slice,cts,-27.5,-534,-51.9,,,18817,port delays on the built tree; SRAM clocks on own buffers from the register tree; BUFx12f LVT tree; 5196 hold buffers (3.4% of cell area); insertion 263-375 ps at SS against 225
slice_grt_r2a,flc_slice,grt,,,,not converged,,,clock nets on M4-M6: overflow left after 66 extra iterations while the router dropped NDRs one net at a time; stopped
slice_grt_r2b,flc_slice,grt,,,,not converged,,,clock nets on M2-M6 with -allow_congestion: overflow from the first pass; same NDR loop on the evict ingress gated nets; stopped after 37 iterations
top_place_r1,flc_top,place,-112.2,-112.2,11.6,,,,legalized but DPL-0033: 503 fenced cells outside their fences; worst path u_reg_file.rf_ready to meta_rsp_ready (merged register) over 700 um; next worst +9.5 ps
slice_grt_exp3,flc_slice,grt,,,,879,,,scratch global route of the r2 tree without NDRs: all overflow beside the west SRAMs at the ends of the L2 pin field; pins moved (runs/slice_grt_r3.rst)
slice_place_r3,flc_slice,place,,,,,,17664,L2 pins on M4 and M6 between the west SRAMs; 58% utilization
slice_cts_r3,flc_slice,cts,-48.2,-1742,-99.1,,,19643,20 clock gates over 128 registers split into 88; insertion 120 to 370 ps at SS; 5556 hold buffers; not routed
top_place_r2,flc_top,place,-415.7,-28808,11.7,,,,keep on row and ready registers (13199 cells); fences on the site grid so DPL-0033 gone; scan stitched (16 chains 48 latches); worst paths scan_en to clk_reg SE under the flow-mode crossing bound; -96.8 ps in the agent without them
top_htree_r1,flc_top,cts trial,,,,,,,H-tree hook on the placed top at SS: tap spread 0.7 ps; top registers 324 to 766 ps; not run as a flow stage
top_place_r3,flc_top,place,-159.4,-1641,12.2,,,,scan_en to clk_reg bounded at eleven periods; agent counters count a registered take; worst path the metadata address adder placed 250-400 um north of the agent beside meta_base
top_place_r4,flc_top,place,-18.0,-29.3,7.9,,,253437,agent keeps a local copy of meta_base; worst path a scan link from a lockup latch to slice 7 in the flow mode; 13158 synthesized cells
slice_place_r4,flc_slice,place,22.2,0,,,,17664,same placement as slice_place_r3 rebuilt on a new machine; worst setup slack +22.2 ps at SS (make slice-timing)
slice_grt_r3b,flc_slice,grt,,,,87,,,r3 tree rebuilt on a new machine; rules taken off and -allow_congestion; incremental route after repair not finished in 45 min; stopped
slice_grt_r4,flc_slice,grt,-6.4,,,0,,19845,no rows between the core edge and the west SRAMs; tree setup WNS -5.8 hold WNS -78.9 ps; 15964 hold cells after the tree
slice_route_r1,flc_slice,route,-17.9,-245.9,-53.0,0,0,19845,detailed route 0 violations in 40 min; 20 undriven constant inputs from tie cells lost with the removed rows; hold cells 12.4% of cell area
slice_eco_ties,flc_slice,eco,,,,,,,tie cells restored on the routed database from the floorplan database's tie levels; incremental route
top_cts_r1,flc_top,cts,-74.8,-1689,-9.4,,,256358,H-tree as a flow stage with three band subtrees; taps 356.2 to 356.8 ps; top registers 593.9 to 695.8 ps; 18668 hold buffers (25% of top cell area)
top_grt_r1,flc_top,grt,,,,not converged,,,4090 congested boxes after five extra iterations around the agent and on the H-tree branches over the slices; router dropping H-tree rules; stopped
slice_signoff_r1,flc_slice,signoff,-17.9,,-53.0,0,0,19845,"23 checks pass; open slack (setup and hold), clocks (slew at TT), electrical (scan_en slew and scan_out port buffers); IR 0.49%; power 41.9 mW"
top_cts_r2,flc_top,cts,-363.2,,,,,,band roots fed from tap nets; leaf pads chasing the latest leaf (2088 pads) overshot the south band to 733.9 ps against 614.4; stopped in repair
top_cts_r3,flc_top,cts,-79.5,-1722,5.1,,,256076,band roots to the ninth decile and at most four 20 ps leaf pads (98); top registers 587.3 to 655.8 ps; 11822 hold buffers; worst setup at the agent's response clock gates
top_grt_r2,flc_top,grt,,,,not converged,,,agent fence 27.6 x 78 um in the spine above the south station: 14848 congested boxes after 10 iterations; stopped
top_cts_r4,flc_top,cts,-0.5,-0.5,6.7,,,255749,agent registers fenced in the south strip; 10428 hold buffers
top_grt_r3,flc_top,grt,,,,not converged,,,400801 overflow after 5 iterations in the strip's horizontal tracks; stopped
top_cts_r5,flc_top,cts,-107.8,-2569,6.6,,,255859,south bus over slices 3 and 7 through 544 relays; station in the south strip; agent in the spine; 11665 hold buffers
top_grt_r4,flc_top,grt,,,,not converged,,,193975 overflow after 5 iterations on the relay runs over the slices; stopped
top_cts_r6,flc_top,cts,-56.5,-867,5.1,,,,relays and station registers lined up after global placement; bus_out pins under the station halves; 12378 hold buffers
top_grt_r5,flc_top,grt,,,,not converged,,,163626 overflow after 5 iterations; stopped
top_cts_r7,flc_top,cts,-108.7,,10.4,,,255813,relays spread evenly across 78 um; 10804 hold buffers
top_grt_r6,flc_top,grt,,,,not converged,,,146119 overflow after 5 iterations; vertical edges over the slices have no capacity with M7 as the top layer; stopped
top_grt_r7,flc_top,grt,,,,not converged,,,M8 in the range at no capacity frees M7 over the slices: 44072 overflow after 5 iterations in the spine around the agent; stopped
top_cts_r8,flc_top,cts,-2.6,-2.6,7.0,,,255953,agent fence takes the 4777 gates that feed only its registers; 4041 hold buffers; top registers 595.4 to 669.7 ps
top_grt_r8,flc_top,grt,,,,not converged,,,13019 overflow after 10 iterations on relay runs under the M9 straps' via stacks; stopped at iteration 13
top_cts_r9,flc_top,cts,-10.9,-45.4,10.9,,,255910,relays kept clear of the via stacks before legalization; 4513 hold buffers
top_grt_r9,flc_top,grt,,,,not converged,,,11605 overflow after 5 iterations on relay runs at the via stack columns 20 um apart; legalized relays had moved there; stopped
slice_eco_r1,flc_slice,eco,,,,,,,routed ECO before fill (repair_design and repair_timing and port buffers): detailed route rerouted every net (3623094 violations in the first pass) and crashed (signal 11 after a connectivity break); taken out
slice_full_r1,flc_slice,signoff,-10.1,,-53.3,0,0,,"clean rebuild from the committed sources (make signoff): 24 checks pass; ir fails (0.92% VSS against 0.7); open slack (setup -10.1 ps 17 endpoints; hold -53.3 ps on up_in_flit), clocks (TT slew 69.1 ps on 13 pins; port skew 55.3 ps on one register), electrical (152 signal pins over 320 ps; 16 scan_out ports unbuffered)"
top_cts_r10,flc_top,cts,-11.5,-46.3,8.0,,,255890,relays and station registers fixed on the site grid; 3434 hold buffers; top registers 593.5 to 668.0 ps
top_grt_r10,flc_top,grt,,,,not converged,,,11643 overflow after 5 iterations at the via stack columns (0.35 um margin too small for the router's cells); stopped
top_cts_r11,flc_top,cts,-7.4,-8.6,7.3,,,,relay runs 1.2 um clear of the via stack columns; 5102 hold buffers
top_grt_r11,flc_top,grt,,,,not converged,,,12130 overflow after 5 iterations; relay runs still at capacity-0 cells beside the stacks; stopped
top_full_r1,flc_top,route,-73.8,,13.0,1384,11012,,first top build from a clean checkout on the slice views of slice_full_r1: tree with 12251 hold buffers; global route with 1384 overflow by -allow_congestion; detailed route stopped at 11012 violations in its 8th pass when the session ended; 9966 of them fixed faults between L2 pins at the die edges and 804 M7 shorts at power via pads (runs/top_route_r1.rst)
fresh_r1,flc_slice+flc_top,gds merge,,,,1610,192,,make signoff from an empty build in a clean clone of 0c11e3e: slice to GDS and views and its sign-off run (24 checks pass as in slice_full_r1); top through final with the same figures as top_full_r2; stopped at the GDS merge with no slice layout named (fixed in f540b95) (runs/top_full_r2.rst)
top_full_r2,flc_top,signoff,-392.6,-54330,-149.4,1610,192,5006.7,top from its floorplan with L2 pins on the slice pins' layers and M7 keep-outs at power via pads: 12189 hold buffers; setup -75.0 ps after the tree; detailed route 21370 to 192 violations in 64 passes on three relay runs; GDS merged; sign-off run 9 pass with the final netlist unreadable (relay net and buffer of one name); WNS and hold from the sign-off run at SS and FF (runs/top_full_r2.rst)
top_grt_r4,flc_top,grt,-206.4,,,1051,,,"scratch clone at 6 threads from top_full_r2's netlist and slice views: grid via pads held to 534 nm (M6) and 628 nm (M7), V8 cuts 80 nm apart; 842 of 848 vertical overflow on 24 relay runs in zero-capacity gcells at via columns; WNS from global-route parasitics (runs/top_grt_r4.rst)"
top_grt_r5,flc_top,grt,-73.7,,,1582,,,"as top_grt_r4 with clock nets held to M6-M8: H-tree spine and branches on M6 and M7 instead of M2 to M5; taps 379.0 to 384.7 ps at SS against 493.1 to 498.7 ps; not detail routed, not in the flow (runs/top_grt_r4.rst)"
top_grt_r6,flc_top,grt,,,,957,,,"as top_grt_r4 with the M7 capacity adjustment at 0.10 instead of 0.25: 848 on M7 against 869, the zero-capacity gcells at the via columns unchanged; not in the flow (runs/top_grt_r4.rst)"
signoff_r1,flc_slice,signoff,-14.4,-409.7,-18.8,0,0,12089.8,"make signoff from an empty build in a clean clone of 56586a8: slice to GDS in 77 min; 23 checks pass, ir passes at 0.58% (stale pending row); open slack (setup 61 endpoints in the ingress to range path, hold 3 on down_in_flit), clocks (TT slew 62.4 ps on 1 pin), electrical (30 to 54 slews, scan_out unbuffered); 41.84 mW (runs/signoff_r1.rst)"
signoff_r1,flc_top,signoff,-177.2,-47640,-159.5,1077,96,4932.3,"same run: top to merged GDS in 73 min with 10257 hold buffers; detailed route 96 violations in 52 min; 13 checks pass; DRC 11 markers (grid pads clean), LVS 1 short, IR 2.11%, power 363.8 mW; first runs of equiv, rtl, gatesim, structure and crossings find open items; flat timing setup -127.3 hold -163.1 ps, insertion to 1006.2 ps, taps spread 5.1 ps; scan shift of the flat top and four-state pass (runs/signoff_r1.rst)"
slice_cts_r4,flc_slice,cts,-5.9,,-90.0,,,19470,"stock hold repair with setup margin 20 ps and slew margin 15%: 14154 BUFx2 hold buffers (1032 um2), three quarters on scan hops QN to SI (runs/slice_cts_r4.rst)"
slice_cts_r5,flc_slice,cts,11.9,,-60.0,,,,"hold cells HB1 to HB4 freed for the hold pass: 10770 HB4 and 23 BUFx2 (1101 um2), one cell a hop (runs/slice_cts_r4.rst)"
slice_cts_r6,flc_slice,cts,-17.1,,-49.9,,,,"hold repair in two passes, SI pins at 5 ps with HB1 only: 1540 HB4, 5740 HB1, 36 BUFx2 (495 um2); setup misses are scan_in to SI in flow mode (runs/slice_cts_r4.rst)"
slice_cts_r7,flc_slice,cts,-16.8,,-49.5,,,19026,"as slice_cts_r6 with each SRAM clock buffer beside the leaf buffer it copies: late leaves 337 to 357 ps against 350 to 373 ps; 502 um2 of hold cells (runs/slice_cts_r4.rst)"
top_grt_r7,flc_top,grt,,,,1424,,,"scratch clone at 6 threads: clock propagation stopped at the subtree roots for the main global route, so only the H-tree nets take the M6-M8 clock layers; H-tree guides on M6 and M7, leaf nets on M1 to M4; 1184 overflow on M7 (runs/top_grt_r7.rst)"
signoff_r2,flc_slice,signoff,-0.9,-0.9,-31.1,0,0,11348.8,"stage-by-stage build from an empty build folder with the two-pass hold repair, SRAM clock buffers at their leaf and scan_out port buffers: detailed route 56 min to 0 violations; 26 checks pass, open slack only (setup 1 endpoint, hold on the down_in_flit chain input, 7 at FF); hold cells 6.50%; 40.93 mW (runs/signoff_r2.rst)"
signoff_r2,flc_top,drt,-8.3,,2.4,1814,171,4513.9,"same run on the slice's final views: taps 332.1 to 333.6 ps, top registers 578.1 to 639.3 ps, WNS and hold after the tree at placement parasitics; hold cells 8.23% at global route; H-tree alone on M6-M8 gives 1814 overflowing edges (1543 on M7); detailed route at 171 violations after 28 passes when the session ended, no GDS or sign-off run (runs/signoff_r2.rst)"
top_grt_r8_strip,flc_top,grt,-5.5,-113.0,4.7,10153,,,"south station in the spine at 22 to 38 um from the south edge, no relays, M9 pairs every 10 um; agent fenced in the 12 um south strip (269 x 7.8 um, 67% full): over 10,000 overflowing edges after 20 iterations, horizontal wiring pushed over slices 3 and 7; stopped (runs/top_grt_r8.rst)"
top_grt_r8,flc_top,grt,-66.0,-821.6,-4.6,138,,,"as top_grt_r8_strip with the agent fenced in the spine beside slices 3 and 7: 138 overflow (44 listed edges, all on the eight tap nets at the slices' M6 clock pins), global route 5 min 22 s; WNS and hold after the tree at placement parasitics, agent paths with a 133 ps hold cell (runs/top_grt_r8.rst)"
top_grt_r8_pin,flc_top,grt,,,,138,,,"top_grt_r8 from its tree stage with a 0.8 x 0.288 um M6 box added to the slice master's clock pin: same route to the wire (runs/top_grt_r8.rst)"
slice_cts_r8,flc_slice,cts,-12.0,-20.0,-37.3,,,,"tree to leaf drivers (clock gates cloned to 16 registers within 20 um as ICGx4, BUFx8 for ungated groups, a BUFx12f per SRAM) with an early branch for the chain input registers: arrivals 182.8 to 244.5 ps at SS (228.3 to 344.1 before), hold cells 334 um2 (3.15%); setup miss is scan_in to SI in flow mode only (runs/slice_cts_r8.rst)"
top_scan_stitch_r2,flc_top,place_gp,,,,,,,"top share of each chain after slice 4 (clk_reg flops, lockup latch, clk_l2 flops in a snake along the spine), slice scan inputs as in the RTL: rtl and equiv pass 6 of 6 on the placed database (before: 4 outputs, 400 registers, 32 slice inputs), longest scan link 286 to 202 um, 48 to 16 lockup latches, scan shift and scan proof pass (runs/top_scan_stitch_r2.rst)"
slice_eco_r2,flc_slice,eco,-5.1,,-10.9,,0,,"routed ECO stage on a copy of signoff_r2's slice: extraction in its own session, repair at 3/3 ps margins, 460 cells added, 926 of 74,152 nets rerouted, detailed route 494 to 0 violations in 4 passes, 46 min at 4 threads; sign-off timing: hold at FF -31.1 to -10.9 ps (3 endpoints), TT passes, setup -0.9 to -5.1 ps (runs/slice_eco_r2.rst)"
top_cts_r2,flc_top,cts,-10.0,-35.4,-15.4,,,,"top registers on leaf drivers as in the slice (51 clock gates cloned to 244 ICGx4, 300 BUFx8 for ungated groups), tree builder to the drivers, root pads only, subtree fixed after balance: top registers 548.5 to 581.2 ps at SS against 557.7 ps (FLC_SLICE_LATENCY_PS=225), 296.7 to 314.9 ps at FF; 181 hold cells on setup-critical paths made smaller; worst setup is a metadata input to an agent clock gate enable, hold misses only at slice pins on the old views; hold cells 607 um2 (runs/top_cts_r2.rst)"
signoff_r3,flc_slice,signoff,12.1,0,-16.6,0,0,10667.2,"tree to leaf drivers, tree stage on signoff_r2's placement: detailed route 55.6 min to 0 violations; 24 passed, open slack (hold -0.4 ps at FF on 1 chain input, -16.6 ps on 9 scan hops in shift), electrical (SE slew 0.336 ns on cloned clock gates), lock renewed after the run; hold cells 3.37%, IR 0.47%, 39.66 mW, mean arrival 216.7 ps (runs/signoff_r3.rst)"
signoff_r3,flc_top,signoff,-73.1,,-16.6,316,12,4445.2,"bus in the spine, scan share after slice 4, top registers on leaf drivers, on the slice's views of the same build: taps 316.8 to 318.3 ps, registers 527.2 to 570.5 ps; 12 M6 shorts and 2 LVS shorts on the tap nets' jogs over the slices; IR 2.92% with pad feeds; rtl, equiv, structure, gatesim pass; hold cells 4.57% (runs/signoff_r3.rst)"
top_ir_r1,flc_top,pdn,,,,,,,"IR trials on signoff_r3's top grid in scratch sessions (the sign-off's IR script, slices' power alone): the sign-off draws each slice's current at its centre, and the drop is set by the slices' M6 rows from the nearest M9 strap under a pad (west 15.6 um, east 1.9 um); M9 stacks beside the centres changed nothing (2.86%), the core M8 pattern over the slices cut the stacks (7.35%), M8 straps over the slices' supply rows 2.91% to 1.47% VSS and 2.14% to 1.37% VDD (runs/top_ir_r1.rst)"
top_grt_r9,flc_top,grt,,,,642,,,"tap nets' guides replaced after the main route (tap_access.tcl): 0 of 8 tap nets with M6 over a slice off the pin gcell, against 8 of 8; the overflow passes had brought the jogs back; signoff_r4's route ended with 642 overflow (M5 514, M6 66 incl. 44 tap edges the router still counts, M7 62), up from 316 after the 10% slew margin (runs/top_grt_r9.rst)"
slice_eco_r4,flc_slice,eco,5.75,,,,,,"routed ECO stage on signoff_r3's slice route at 3 ps hold margin: 22 buffers for slew; figures from the ECO session (runs/signoff_r4.rst)"
slice_eco_r5,flc_slice,eco,,,,,,,"as slice_eco_r4 at 6 ps hold margin, since sign-off read one chain input 0.8 ps worse than the ECO session (runs/signoff_r4.rst)"
slice_eco_r6,flc_slice,eco,,,,,0,,"as slice_eco_r5 with the mend pass on endpoints under the margin and the router's violation nets found by stored names: detailed route to 0 violations (runs/signoff_r4.rst)"
signoff_r4,flc_slice,signoff,3.95,,0.089,0,0,,"sign-off run on slice_eco_r6: 27 passed, slack and electrical failed only on their stale pending rows, which were removed; the repeat was lost with the machine (runs/signoff_r4.rst)"
signoff_r4,flc_top,eco,-37.4,,-4.8,642,1,,"top from its floorplan with M8 straps over the slices and tap guides: taps 316.8 to 318.3 ps, middle band 28 ps late; detailed route 3 violations in 24 min; routed ECO -73.3 to -37.4 ps setup and -26.5 to -4.8 ps hold (ECO session); --only ir,routing: IR VSS 1.77% VDD 1.37%, routing 2 items; full sign-off lost with the machine (runs/signoff_r4.rst)"
top_grt_r12,flc_top,grt,,,,122,,,"scratch clone at 4 threads on slice views of signoff_r5's tree stage: the spine's M5 is full at the 0.25 adjustment and 465 of 503 M5 edges lie in its east-edge gcell column, where the scan links between slices 7 to 4 run; M5 at 0.15 gives 122 overflowing edges in all against 763 (runs/top_grt_r12.rst)"
top_cts_r12,flc_top,cts,,,,,,,"scratch tree stage on slice views of signoff_r5's tree stage: the middle band fed from tap 5 at the north split in one run of 153 um instead of tap 6 in two runs: its mean 555.2 ps after 1 pad against 562.5 ps after none, target 556.6 ps (runs/top_cts_r12.rst)"
signoff_r5,flc_slice,signoff,2.7,0,2.8,0,0,10733,"make signoff from an empty build at 16fc770: slice to GDS with the routed ECO (setup +4.1, hold +6.0 ps in its session), 27 of 28 items pass; static drop 0.727% at a rail dead end beside an SRAM halo under clock drivers (runs/signoff_r5.rst)"
signoff_r5,flc_top,signoff,-64.1,-3205,2.2,251,1,4651.2,"same run: M5 adjustment 0.15, middle band from tap 5, H-tree spacing 0.072 um; detailed route 3 violations, 1 after ECO; 20 pass, LVS and clocks pass (stale rows removed); open: crossings (scan chain end on a synchronizer), IR 1.86%, 1 M6 short, 178 M8.L.1, setup -64.1 ps at agent clock gate enables, 43 slew pins, levels (runs/signoff_r5.rst)"
slice_rail_ends_r1,flc_slice,floorplan,,,,,,,"SRAMs moved so that rows beside them end within 0.6 um of an M5 pair: longest rail end 2.21 um against 4.72 um; scratch floorplan and global placement, floorplan check passes (runs/slice_rail_ends_r1.rst)"
top_m8_ends_r1,flc_top,floorplan,,,,,,,"cause of the 178 M8.L.1 markers: an M7-M8 via pad 3 nm past the M8 strap end where an M9 strap overlaps the slice edge by 48 nm; straps run 0.1 um past the slice edges (runs/top_m8_ends_r1.rst)"
top_strip_feed_r1,flc_top,signoff,,,,,,,"strip feed applied to signoff_r5's routed top, sign-off ir alone: VSS 1.261% and VDD 1.256% against 1.862% and 1.37% (runs/top_strip_feed_r1.rst)"
top_eco_rounds_r1,flc_top,eco,-37.99,-471,-0.8,,1,,"further routed ECO rounds on signoff_r5's top in scratch: round 2 -33.7 ps and 59 slew pins at sign-off, round 3 with 35 ps and 30% margins -38.0 ps on 40 endpoints, no slew miss at SS (runs/top_eco_rounds_r1.rst)"
signoff_r6,flc_slice,signoff,2.6,0,2.3,0,0,10698,"make signoff from an empty build in a clean clone at 0d56f50: SRAMs placed beside rail feeds; SIGNOFF PASS flc_slice (27 passed) on its second run once the stale ir row was removed; static drop 0.280% (runs/signoff_r6.rst)"
signoff_r6,flc_top,signoff,-24.7,-645,-1.7,200,0,4722.3,"same run with the strip feed, two routed ECO rounds with margins and the M8 strap overhang pulled in before the top's stages: detailed route 0 violations; 21 pass, crossings, ir (1.47%), drc, electrical and levels pass under stale rows; open: setup -24.7 ps, hold -1.7 ps at FF, 1 M6 spacing at an H-tree wire (runs/signoff_r6.rst)"
top_clock_rc_r1,flc_top,grt,-44.41,,,328,,,"scratch tree stage and global route on signoff_r6's placement with the clock wires estimated at the M6/M7 layer figures, band feeds from the tap buffers' inputs and the last pad taken out where it overshoots: bands 24 to 36 ps nearer the taps at global route, latest top register 681.6 -> 649.3 ps; overflow 200 -> 328 (runs/top_clock_rc_r1.rst)"
top_clock_rc_r1,flc_top,grt,-14.13,,,198,,,"same scratch tree stage with the tree-stage repair at a 40 ps setup margin: global route -44.41 -> -14.13 ps, tree-stage hold -15.07 ps left to the routed ECO (runs/top_clock_rc_r1.rst)"
signoff_r7,flc_slice,signoff,2.6,0,2.3,0,0,10698,"make signoff from an empty build in a clean clone at dd7b92e with nothing pulled in (release run): SIGNOFF PASS flc_slice (27 passed), figures equal to signoff_r6 (runs/signoff_r7.rst)"
signoff_r7,flc_top,signoff,-25.11,-486,0.07,378,0,4725.7,"same run: 25 pass; routing passes (row removed), hold +0.07 ps; open: setup -25.1 ps on 47 endpoints at agent clock gate enables, slew at FF on 4 pins of one agent net (0.3229 ns); flat func setup -19.5 ps, hold -18.9 ps at FF, insertion 651.9 ps, spread 122.0 ps; regressed on slew and flat hold against signoff_r6, so not released (runs/signoff_r7.rst)"
top_eco_rounds_r2,flc_top,eco,-31.54,-496,0.07,,0,,"third routed ECO round on a copy of signoff_r7's top in scratch: 29 slew misses at 30% margin, 3 buffers; sign-off --only electrical,slack read the same 4 FF slew pins (0.3229 ns) and setup -31.5 ps on 42 endpoints; the flow keeps two rounds (runs/signoff_r7.rst)"
top_slew_r1,flc_top,trace,,,,,,,"sessions on signoff_r7's top: round 2's repair_design left net30310 (0.3235 ns extracted, judged on its own estimate); split_loads.tcl split it in the session; the slice view has no input max_transition, so 85 slice pins over 0.32 ns went unchecked (scan_en 2.79 ns); set_max_transition 320 in the top SDC, and on 3_place.odb repair_design then inserted 183 buffers in 129 nets, none left (runs/top_slew_r1.rst)"
signoff_r8,flc_slice,signoff,2.6,0,2.3,0,0,10698,"make signoff from an empty build in a clean clone at 11d1fb7 with nothing pulled in (release run): SIGNOFF PASS flc_slice (27 passed), figures equal to signoff_r7 (runs/signoff_r8.rst)"
signoff_r8,flc_top,signoff,-26.62,-739,5.51,64,1,4821.1,"same run: 25 pass; slew passes with the slice pins under the limit (row removed), hold +5.5 ps; open: setup -26.6 ps on 63 endpoints inside the agent through a 41-load net split by the routed ECO, one M7 spacing marker beside the south band feed; flat func setup -26.6 ps, hold -18.6 ps at FF (TNS -459.9), insertion 639.3 ps, spread 109.3 ps, tap spread 17.4 ps; regressed on top setup and routing against signoff_r7, so not released (runs/signoff_r8.rst)"
top_agent_r1,flc_top,cts,25.36,0,-14.66,65,,,"scratch top build on signoff_r8's slice views from the floorplan, with the agent's fence taking its clock gates and enable logic at 55% (y 41 to 136 um): tree-stage setup +25.36 ps against -7.98, hold -14.66 ps at an L2 input of a west slice; routed database before the ECO: no setup miss, hold -7.07 ps; round 1's routed result -45.19 ps at 20 agent registers behind a tree-stage HB4xp67 on meta_rsp_data[36] (runs/top_agent_r1.rst)"
top_agent_r2,flc_top,signoff,1.49,0,-4.69,65,0,4583.3,"top_agent_r1's route, both ECO rounds again with hold cells shrunk on setup-critical paths and keep-outs beside the H-tree's rule wires: setup +1.5 ps at SS, hold -4.7 ps at FF on evict_out_ready[0..3], no routing marker, DRC pass; SIGNOFF FAIL (18 passed) with 14 agent registers unclocked, since the tree builder dropped clock gate _19574_, which shared a point with _19576_ (runs/top_agent_r1.rst)"
top_agent_r3,flc_top,cts,25.26,0,-14.36,65,,,"top flow again from top_agent_r1's placed database with leaf drivers on distinct points: every clock gate and leaf driver clocked after the tree builder (FLW-1017); routed database before the ECO setup -4.51 ps, hold -5.63 ps; with ECO keep-outs round 1 ended at 132 router markers, two of them keep-outs against neighbouring H-tree wires, and round 2 stopped on an open htree_tap_4_out (DRT-0206), so the keep-outs are off by default (runs/top_agent_r1.rst)"
top_agent_r3b,flc_top,signoff-partial,9.77,0,0.39,65,,,"top_agent_r3's route with both ECO rounds again without keep-outs (round 1 123 markers on M2 to M5, round 2 0); signoff run --only structure,crossings,constrained,slack,routing,electrical,equiv,rtl: structure, crossings, equiv, rtl, electrical pass, every setup and hold item passes (func SS +9.8 ps, FF hold +0.4 ps), no routing marker; DRC, LVS, gate-level, power, IR and flat timing not run (runs/top_agent_r1.rst, section 9)"
top_tap_estimate_r1,flc_top,cts,35.73,0,-5.60,45,,,"scratch tree stage from top_agent_r3's placement on signoff_r8's slice views with SLVT H-tree and top clock cells, both column buffers on the row below the middle channel's centre, taps read with the clock wire figures and new clock gate copies and leaf drivers joining the fence they stand in: taps 316.5 to 322.9 ps as read (377.4 to 384.5 in LVT), top registers 526.3 to 553.6 ps against a target of 542.5 ps, hold misses at the eight evict_out_ready slice inputs at FF left to the routed ECO; not routed (runs/top_tap_estimate_r1.rst)"
top_tap_estimate_r1b,flc_top,route,-6.88,,,45,0,,"top_tap_estimate_r1's tree stage routed (three threads, 0 router violations) and extracted with the flow's ECO extraction, read at SS beside signoff_r8's database before its ECO: taps 303.1 to 310.5 ps (348.6 to 366.0), tap spread 7.4 ps (17.4), top registers 507.7 to 548.4 ps (575.4 to 643.5), west column net 1,469.5 ohm (2,507.6 in signoff_r8's sign-off SPEF); no ECO, sign-off or flat timing (runs/top_tap_estimate_r1.rst, section 6)"
signoff_r9,flc_slice,signoff,2.6,0,2.3,0,0,10698,"make signoff from an empty build in a clean clone at 6932ca5 with nothing pulled in (release run): SIGNOFF PASS flc_slice (27 passed), figures equal to signoff_r8 (runs/signoff_r9.rst)"
signoff_r9,flc_top,signoff,9.77,0,0.39,65,0,4573.3,"same run: SIGNOFF FAIL with 26 passed, failing only on the pending rows flc_top:slack and flc_top:routing, under which nothing failed; setup +9.8 ps at SS, hold +0.4 ps at FF, no routing marker, static drop 1.492%; own checks pass but the top's hold cells (10.31% against under 10%); flat func setup -2.1 ps at SS, hold -11.5 ps at SS and -19.4 ps at FF (TNS -127.0), insertion 627.0 ps inside u_slice3, spread 92.7 ps, tap spread 17.4 ps (runs/signoff_r9.rst)"
signoff_r9b,flc_top,signoff,9.77,0,0.39,65,0,4573.3,"signoff_r9's top, signed off again on the same build from the release clone with the pending rows flc_top:slack and flc_top:routing removed as the release run asked: SIGNOFF PASS flc_top (29 passed) with the same figures (runs/signoff_r9.rst, section 6)"
top_tap_estimate_r1c,flc_top,flat,-8.2,-91.1,-9.0,45,,,"top_tap_estimate_r1's routed top finished without its ECO rounds, signoff run --only parasitics,slack,clocks,electrical and flat timing with signoff_r8's slice: insertion 488.2 to 571.2 ps, spread 83.0 ps, taps 303.4 to 310.7 ps (spread 7.3 ps), setup -8.2 ps at SS at paths the ECO repairs, hold +10.4 ps at SS and -9.0 ps at FF at evict_out_valid; scratch build, not a sign-off run (runs/top_tap_estimate_r1.rst, section 7)"
rtl_repairs_r1,flc_top,bench,,,,,,,"four faults at the ports repaired (read beside its eviction, eviction updates starving flushes and reads, marker stalled at the agent, register access across rst_l2_n); each new bench check fails on the RTL before its repair and passes after it (runs/rtl_repairs_r1.rst)"
signoff_r10,flc_slice,signoff,3.2,0,3.4,0,0,10739.2,"make signoff from a clean clone of the repaired RTL; slice ECO round stopped on GRT-0703 after removing buffers, rerun without buffer removal; SIGNOFF FAIL flc_slice with 26 passed, failing port_skew at SS (50.9 ps against 45.45 ps, the up station's early branch); static drop 0.343% with each SRAM at its Liberty power plus the specified figure; top stopped in its tree stage (runs/signoff_r10.rst)"
signoff_r11,flc_slice,signoff,0.5,0,3.8,0,0,10740,"signoff_r10's build taken up at the slice's routed ECO round, which delays the up station's early branch by one BUFx4f (51.6 to 26.6 ps before the mean); SIGNOFF PASS flc_slice with 27 passed after its stale pending row was removed; port skew 37.3 ps; each SRAM at its specified power through a Liberty view without power, static drop 0.335% (runs/signoff_r11.rst)"
signoff_r11,flc_top,signoff,17.7,0,2.1,45,1,,"top built on the slice of signoff_r11; sign-off run failed electrical (meta_req_addr[33] 0.3233 ns at SS) and routing (one M6 spacing marker beside htree_top_south_pad_025992), SIGNOFF FAIL flc_top with 26 passed (slack, clocks, DRC, LVS, levels, ir 1.56% among them); hold cells 6.24%; flat timing not run (runs/signoff_r11.rst)"
signoff_r12,flc_slice,signoff,0.5,0,3.8,0,0,10740.4,"make signoff's steps by hand from an empty build folder in a clean clone at 189ae4f, with the new bench cases pulled in before the slice's sign-off run; SIGNOFF PASS flc_slice with 27 passed, figures equal to signoff_r11's; control mutants 20 of 20 (runs/signoff_r12.rst)"
signoff_r12,flc_top,signoff,17.5,0,2.1,45,0,4379.4,"top built on the slice of signoff_r12 with the fix round after both repair rounds (three port buffers upsized, net29857 routed again away from the H-tree wire); SIGNOFF PASS flc_top with 28 passed; worst slew 0.287 ns; hold cells 6.24%; flat timing fails by -0.6 ps setup at SS and -2.4 ps hold at FF, insertion 579.0 ps and spread 77.3 ps pass (runs/signoff_r12.rst)"
signoff_r13,flc_slice,signoff,0.5,0,3.8,0,0,10740.4,"slice layout of signoff_r12 signed off again, since the register bridge repair changed the design's RTL that its run reads; SIGNOFF PASS flc_slice with 27 passed, figures equal to signoff_r12's (runs/signoff_r13.rst)"
signoff_r13,flc_top,signoff,14.2,0,6.0,44,0,4407.1,"top rebuilt from synthesis at c20c49d (register bridge holds its acknowledge) on the slice of signoff_r12; first sign-off run failed only levels (slice run older than the RTL), after the slice was signed off again SIGNOFF PASS flc_top with 28 passed; worst slew 0.250 ns; hold cells 6.01%; flat timing meets setup (+1.6 ps at SS) and misses hold by -0.5 ps at FF (two north bus station registers from bus_in), insertion 576.2 ps and spread 77.2 ps pass (runs/signoff_r13.rst)"
signoff_r14,flc_slice,signoff,4.5,0,1.6,0,0,10767.4,"slice rebuilt from synthesis at fbf0187 (a flush first writes the eviction updates queued at the command); three ECO rounds, the second and third by hand and the third by sizing alone at a 10 ps setup margin, then one clock gate swapped to SLVT for a clock slew of 60.143 ps at TT; SIGNOFF PASS flc_slice with 27 passed (runs/signoff_r14.rst)"
signoff_r14,flc_top,signoff,20.7,0,6.0,44,0,4412.2,"top rebuilt from synthesis on the slice views of the first slice round, its GDS merged again with the final slice; SIGNOFF PASS flc_top with 28 passed; worst slew 0.279 ns; hold cells 5.94%; flat timing meets setup (+5.7 ps at SS) and misses hold by -2.4 ps at FF (three north bus station registers from bus_in, two agent registers), insertion 570.9 ps and spread 65.6 ps pass (runs/signoff_r14.rst)"
signoff_r15,flc_slice,signoff,4.5,0,1.6,0,0,10767.4,"slice of runs/top_route_short.rst, built from an empty build folder at 448814d with the bench of ccd7d24; SIGNOFF PASS flc_slice with 28 passed, figures equal to signoff_r14's but port register skew 26.7 ps (runs/signoff_r15.rst)"
signoff_r15,flc_top,signoff,2.5,0,6.0,49,0,4596.1,"top rebuilt from synthesis at 42f941f, whose flow mode counts the clk_l2 inputs' minimum delays 15 ps early (runs/flat_hold_ports.rst); round 2 left -5.3 ps at SS on one register-file path, so a third round and the fix round were run (TOP_ECO_ROUNDS = 3); SIGNOFF PASS flc_top with 28 passed; worst slew 0.260 ns; hold cells 9.72%; flat timing passes (setup +2.5 ps at SS, hold +0.9 ps at FF in both modes), insertion 563.5 ps and spread 65.6 ps pass (runs/signoff_r15.rst)"
