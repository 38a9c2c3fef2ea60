run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001a,sac_slice,ff07edc,place,-323.4,-122377,-19.3,,,4693,first full-size placement without setup repair; RTL a099867
001b,sac_slice,3a367ee,place,-151.3,-15978,-19.3,0,,4733,repair_timing -setup after repair_design; RTL a099867
001c,sac_slice,f843307,place,-2.2,-8.4,-19.4,0,,4746,RTL b40c4cc with shorter paths after the macro read and from the map port
003a,sac_top,97209e8,groute,-19.6,-77.4,3.1,278770,,39823,free placement; router on M2-M7 closed M7 over the slices; port registers drifted into the middle channel
003b,sac_top,8f064a8,groute,0.0,0.0,-3.8,14134,,39823,slice boundary registers placed in columns under their pins first
002a,sac_slice,fec13ef,cts,,,,,,,macro clock pins on the nearest ungated flop leaf; macros 90 to 110 ps after the flop mean
002b,sac_slice,fec13ef,cts,,,,,,,macros on the tree builder's own macro tree; 120 ps slew at the macro clock pins
002c,sac_slice,fec13ef,cts,-80.3,-4642,6.1,,,5248,one BUFx16f per macro ahead of the tree; setup and hold repair at SS and FF
002d,sac_slice,fec13ef,cts,,,,,,,small gated branches on one buffer each; gates only 23 ps later; dropped
004a,sac_slice,fec13ef,groute,-94.2,-3248,9.4,0,,5270,global route with repair on its parasitics
004b,sac_slice,7b9c50c,final,-82.7,-3790,5.4,0,0,5270,sign-off figures after detailed route and the port rename; gate enables of the last-store table miss setup
005a,sac_top,a11551f,groute,-132.8,-3230.8,0.1,10199,,,new RTL with 43 scan pairs and top chains stitched; early slice views; ideal clocks; writer logic at both edges of the writer band
005b,sac_top,a11551f,groute,,,,3560,,,trial before commit: writer logic in the band at a fifth; density 0.45; M4 and M6 keep a tenth; M7 halved over the slices by the router
005c,sac_top,35b5fa8,groute,,,,1880,,,clock tree and routing twin of the slice; clock nets at the default rule; overflow at the writer band's east edge
005d,sac_top,35b5fa8,groute,,,,5525,,40186,trial: one site of padding in global placement; setup -148.7 ps at the tree; dropped
005e,sac_top,35b5fa8,groute,,,,564,,,flag captures free; M2 and M3 keep a sixth and M4 to M6 a twentieth
005f,sac_top,1afd168,groute,-92.1,-5346.7,-17.2,0,,40159,writer band at a seventh below the boundary rows; no repair at global route; log macro hold -17.2 ps
005g,sac_top,1afd168,groute,-91.6,-2738.5,-5.8,0,,40159,log macro hold repaired with 25 ps in hand at the tree; drop counter -91.6 ps needs an RTL register stage
006a,sac_slice,c6c55b6,groute,-305.4,-4398,-27.9,0,,5408,global route holding back half of M2; detoured nets with 578 ps slew; stopped
006b,sac_slice,3296c89,final,-2.8,-2.8,-2.8,0,0,5267,rebuilt from clean by make final-slice with the slice's map and reset ports registered; sign-off figures
006c,sac_slice,4a1fc0d,final,1.0,0.0,5.7,0,0,5267,flavour-swap ECO on the routed database (27 swaps); SIGNOFF PASS
005g,sac_top,1afd168,final,-99.2,-4789.0,-6.4,0,0,,run 005g routed and extracted on the early slice views; GDS with the routed slice; 21040 cells; drop counter and read data miss setup
005h,sac_top,d658b45,groute,-63.1,-1454.7,-19.7,1,,,frozen RTL on the routed slice views of run 006b; global route stopped at one overflowing segment; worst is the log read data from the writer's pointer through a weak gate driving the wire to the west end
007a,sac_top,0c4f24f,cts,,,,,,,hold repaired in mode shift after func at the tree; 5150 hold buffers; 18 with no legal site at the south edge; stopped
007b,sac_top,0c4f24f,cts,,,,,,,HB delay cells freed for hold repair; 3222 hold cells; the same 18 cells with no legal site; stopped
007c,sac_top,0c4f24f,groute,-69.0,-1152.1,-18.9,5,,,port nets kept from hold repair; one M6 gcell overflowing beside the log macros; log write data from a weak gate over a long wire
007d,sac_top,0c4f24f,groute,-27.1,-38.5,-6.7,0,,40333,two global route passes around a repair stage; M6 unadjusted
007e,sac_top,27ebee0,final,4.1,0.0,-16.7,0,0,,routed in 1 h 15 min on 8 threads; 197 flavour swaps; hold misses on 69 scan hops without cells; full sign-off run in section 3 of runs/007
007f,sac_top,78c423a,groute,-17.1,-17.1,4.3,0,,40468,far registers given clock buffers; tree hold margin 20 ps; electrical repair after the hold repairs
007g,sac_top,7bd5de5,groute,-58.0,-402.1,-36.3,35,,40716,top synthesis with bus ports; electrical repair at half the slew limit put 2686 buffers on 1387 nets; 33 legalised through a 108 um window; first pass 46 overflow; stopped; margin reverted to 20%
007f,sac_top,78c423a,final,1.6,,-25.5,0,0,,routed in 1 h 47 min on 8 threads; 224 flavour swaps; 39 hold paths on writer-queue scan hops without cells; not through sign-off
008,sac_top,54b46bf,groute,-25.5,-60.8,-3.6,0,,40478,grid for the slices' current (M8 5.4 um and M9 6 um a net; 20 um bumps); scan port func window 0 to 100 ps; bus ports; detailed route at 7 violations after 2 h 20 min on four cores; not routed
008b,sac_top,4c363e0,droute,,,,0,4,,second detailed route of run 008 on eight cores; 4 markers (M2 short 3; M3 spacing 1) from iteration 35 on; iteration 43 (stubborn tiles) over 52 min; stopped; no database saved
009,sac_top,-,eco trial,-58.6,,-29.4,,0,,routed ECO trial on run 007e (runs/009-eco-route.tcl): 37 hold cells; 111 buffers; driver swaps; 654 nets routed again; hold +2.1 and slew 107 pins by estimate; after routing setup -58.6; shift hold SS -29.4; 214 slew pins; kept out of the flow
010,sac_top,-,groute,-54.9,-81.8,10.8,1,,40453,run 008 with each top chain reordered by clock gate (runs/010-scan-groups.tcl): hops between gates 2835 to 105 at placement; 270 fewer hold buffers; one M6 overflow segment stopped global route; not in the flow
011,sac_top,-,groute repair,,,,,,,repair_design with 20% slew margin added after the hold repairs of 5_1_repair.tcl on run 008's first route; 3 nets in 30 min; stopped with GRT-0232 (congestion too high); taken out
008c,sac_top,f37309f,droute,,,,0,4,,detailed route capped at 39 iterations: 2 h 38 min on eight threads; 20.5 GB; 4 markers again (M2 short 3; M3 spacing 1) within 2 um of (100.4; 31); first mend found 5 of 7 nets (escaped names) and stopped on DRT-1231 at a scan-enable pin
008d,sac_top,e4e8e55,mend,,,,,24,,mend as its own stage: 7 marker nets and 2 scan-enable nets (DRT-1231) routed again; 175 violations after iteration 0; 24 from iteration 6 to 16 (M2 to M6); stopped; not routed
008e,sac_top,-,mend,,,,,385,,mend trial on run 008c's route: 164 local nets within 1 um of the 4 markers destroyed besides the 2 scan-enable nets (DRT-1231); 1072 violations after iteration 0; 385 after iteration 7; stopped (runs/012-top-route-markers.rst)
012,sac_top,f9af3ac,signoff,,,-40.1,0,4,,run 008c's route taken on with its 4 markers through ports; ECO; final; GDS and views (build/sac_top_m; mend passed over by hand); full sign-off FAIL: IR 6.36/6.34%; kit DRC clean; hold -40.1 SS / -16.6 FF on scan hops into u_log.ram_data; slew 367 pins; port skew 62.0 ps; setup passes
013,sac_top,991ea88,groute,-11.3,-41.5,4.0,0,,40452,chains grouped by clock gate in the flow (flow/sac_top/scan_groups.tcl) and 30 congestion rounds in the final global route: no overflow; hold cells 2763+1858 (run 008: 3033+1856)
013b,sac_top,991ea88,droute,,,,0,8,,detailed route 2 h 2 min on eight threads: 5 markers at run 008c's place (100.2; 30) and 3 on net _03550_ over u_slice1 (M6 inside the slice's obstruction); mend round 1 on 58 nets: DRT-1231 then 739/418/379 violations; stopped
013n,sac_top,991ea88,signoff,,,-5.6,0,10,,run 013's route taken on with its markers (build/sac_top_n; mend passed over by hand); full sign-off FAIL: hold -5.6 ps SS on 1 endpoint (FF met); setup +5.8; slew 429 pins (worst 760.9 ps); port skew 55.5 ps; IR 6.36/6.34%
014,sac_top,4fbc537,signoff,8.0,,2.4,0,0,40457,HB4 cell on each of the 105 scan hops across a clock gate before hold repair; route 1 h 40 min on six threads to 3 markers over u_slice1; mend clean in 21 min; full sign-off: setup +8.0 ps and hold +2.4 ps at every corner and mode; open: slew 316 pins; port skew 54.3 ps; IR 6.36/6.34%
015,sac_top,-,tree repair,,,,,,,run 014 with set_placement_padding -masters HB* -left 2 -right 2 before the tree stage's detailed_placement (to spread piled hold cells): detailed_placement stopped with signal 11 in PlacementDRC::checkPadding; not in the flow
016,sac_top,d11a471,groute,-30.3,,5.5,0,,,clean rebuild of the top at HEAD (build/sac_top_clean) to show that make reproduces run 014: synthesis to the tree (4_1_cts.odb) hash-identical; the tree stage's repair ended differently (11532 cells mirrored against 11530; 4_cts.odb differs) and global route read -30.3 ps setup and +5.5 ps hold against run 014's -5.3 and +12.8; detailed route running at landing
016b,sac_top,2195848,tree repair,,,,,,,four reruns of 4_2_repair_timing.tcl on run 014's 4_1_cts.odb (four threads): databases identical just before optimize_mirroring; after it 11534/11531 (four threads) and 11532/11530 (one thread around it) cells mirrored with different hashes: the mirroring step does not repeat
014f,sac_top,36b25b3,flat,-529.3,,-528.3,,,,flat timing and skew of run 014 read again with every level's parasitics (the earlier figures had only u_slice3's; runs/017-top-clean-rebuild.rst section 7): func top to slice setup +3.5 hold +86.7; slice to top setup +389.0 hold +3.2; top inputs hold -168.3 (func) and -528.3 (shift); outputs setup -529.3; APB hold -129.9 (shift); skew at port registers 152.1 ps SS
017,sac_top,e76cffd,eco,-15.4,,-13.0,0,0,,clean rebuild without optimize_mirroring; slew buffers on first-route parasitics (312 nets) and SL swaps in the ECO (78); groute -33.6/+10.7; route 1 h 51 min to 3 markers; mend clean in 23 min; after the ECO func setup -15.4 (a BUFx4 after the BUFx10 of the log writer's select net) and shift hold -13.0 (scan_in[39] into a gated writer queue head); slew 345 pins by the flow's extraction; not signed off
017b,sac_top,e76cffd,groute,-33.6,,10.7,0,,,second clean rebuild beside run 017: 3_place 4_1_cts 4_cts and 5_1_global_route hash-identical to run 017's
017c,sac_slice,36b25b3,final,,,,,,,slice rebuilt twice from clean: 3_place 4_1_cts 4_cts hash-identical to run 006c in both; one taken to the end: route eco final odb DEF netlist LEF and Liberty identical; SPEF and GDS differ only in date fields
018,sac_top,e1eb50f,droute,,,,0,,,run 017's first route taken on: slew buffers after weaker drivers only (275 nets; 15 strong drivers left); a delay cell also at chain heads behind a gate fed from scan_in (113 cells); route 2 h 28 min to 3 markers near g_port[1].u_port.g_data[5]; mend: DRT-1231 on a writer queue SE pin; 7 markers after rounds 1 and 2; round 3 stopped (not converging); not signed off
014r,sac_top,a204cc8,flat,26.4,,-5.1,,,,run 014 flat again with the top's port groups timed from the top sign-off's reference registers (scripts/flat_reference.py): func passes every group at SS TT FF (top inputs +26.4/+354.9; top to slice +3.5/+86.7; slice to top +389.0/+3.2; outputs +66.5/+121.8; APB +4598.1/+57.4); shift top inputs hold -5.1; flat skew by side: slice port registers 509.9-572.0 ps; top 576.2-662.0 ps (runs/019-top-pad-columns.rst)
018m,sac_top,3b15b54,mend,,,,,7,,mend trials on run 018's failed route with a scratch mend script: named nets 40 iterations 7 markers; guides within 0.5 um (212 nets) 7; guides 0.5 um first (26 nets) 14 then 1.0 um (563 nets) 29 after 30 iterations (stopped); markers forced by the guides at the M7 pad column x = 235.7 um
019,sac_top,55da7ac,groute,-13.0,-29.3,-4.2,0,,,run 018's databases to the tree stage; global route with M7 blockages over the 96 pad columns over the slices (221 slew buffers); run 018 read -31.6/-9.7 at the same point
020,sac_top,a2297ce,groute,-17.4,-63.4,12.7,0,,,run 019's placement; tree stage balanced the slices 70 ps after the top's registers (offset +67.9 ps at the tree stage; run 019 -8.7): slice pins 396.9-400.3 ps on the global-route estimate
019s,sac_top,55da7ac,signoff,-2.4,,-14.1,0,0,,run 019 routed: detailed route to 0 violations in its 31st iteration (1 h 33 min; six threads; no mend needed); full sign-off on a trial configuration (build/trial-r19; without --record): SIGNOFF FAIL; 26 passed; failed slack (setup -2.4 func SS; hold -14.1 func FF; -0.2 shift SS); open slew 149 pins; port skew 67.1 ps; IR 6.36%
019b,sac_top,0570116,signoff,-3.6,,-3.3,0,0,,run 019 with the routed ECO and final stages again at 0570116 (gate-branch flavour steps: launching writer queue head branches slower; func hold -14.1 to -2.2 by the flow); adopted as build/sac_top; signoff --record: setup -3.6 func SS; hold -2.2 func FF and -3.3 shift FF; slew 149 pins (worst 497.0 ps); port skew 65.8 ps; IR 6.36%/6.34%; DRC LVS routing gatesim mutants pass
020r,sac_top,a2297ce,droute,,,,0,1,,run 020 routed: 1 marker at (100.4; 34.7) um on M2 by the M5 strap's hold-cell pile; mend rose to 262 violations and stood at 115 after five iterations; stopped; the balance target reverted (acc9a8f)
019i,sac_top,12da115,eco,-1.4,,5.1,,119,,trial on run 019b's ECO database (scratch; not a flow stage): an HB1xp67 before each of the 6 D pins within 5 ps of a hold miss; incremental global route; detailed route 20 iterations after a DRT-1231 retry ended on 119 markers at the inserted cells' nets; hold +5.9 func and +5.1 shift by the flow's extraction; not usable
019c,sac_top,c9e922b,signoff,5.1,,2.9,0,0,,run 019b's route with the routed ECO at c9e922b (register and clock-gate flavour steps at the last misses: gate g_port[0] data[0] to L; five writer queue head registers to R; port data register g_port[3] data[2] bit 39 to R); adopted as build/sac_top; signoff --record: SIGNOFF OPEN 26 passed; every slack item passes (setup +5.1 func SS; hold +5.7 func FF; +2.9 shift FF); open slew 149 pins; port skew 66.1 ps; IR 6.36%/6.34%
019f,sac_top,c9e922b,flat,-4.5,,-4.2,,,,make checks on run 019c: func hold +9.3 pass; func setup -4.5 top to slice (u_slice3 slice_rst); shift top inputs hold -4.2 (run 019b -17.1); flat skew 152.8 ps; scan shift of the top failed to compile until the ICG models covered the L and SL flavours
019d,sac_top,cce91d0,signoff,5.1,,2.9,0,0,,run 019c with the routed ECO at cce91d0 (paths into slice inputs taken 35.7 ps above the setup margin: two cells of the u_slice1 and u_slice3 reset paths one step faster); adopted as build/sac_top; signoff --record: the same figures as run 019c (SIGNOFF OPEN 26 passed; slew; port skew 66.1 ps; IR open)
019e,sac_top,cce91d0,flat,12.3,,-4.2,,,,make checks on run 019d: func passes (setup top to slice +12.3 ps; -4.5 on run 019c; hold +9.3); shift top inputs hold -4.2 ps; flat skew 152.8 ps; scan; reset; SLVT; chains pass
021,sac_top,cce91d0,droute,-17.2,,8.8,0,5,,scratch: run 019's first global route with the slew split of runs/021-slew-split.patch (16 strong-driver nets over 16 loads split by 65 BUFx4); final global route -17.2/+8.8 ps; detailed route 39 iterations (2 h 50 min) ended on 5 M2/M3 shorts at (99-101; 34-45) um beside the M5 strap where runs 008c 013 and 020 ended; 131 slew pins at SS before any ECO (run 019b 347)
021m,sac_top,cce91d0,mend,,,,,337,,run 021's mend: 58 nets' wires destroyed and a DRT-1231 retry; 832 then 486 427 369 367 361 337 violations; stopped; the split stays out of the flow
022,sac_top,6ebc659,droute,-4.1,,5.2,0,0,,the grid of runs/022-top-grid.rst (centre pads; M9 about the slices' centre lines; 18 um bumps) with the log macros' channel rows cut and the writer band's edges between M5 pairs; detailed route 12 iterations (51 min) to 0 with no mend; sign-off trial: setup -20.4 ps; shift hold -1.1 ps; port skew 58.8 ps; 179 slew pins; IR 4.01% and 3.23%
022s,sac_top,d6d43ec,droute,-6.6,,10.1,0,0,,run 022 with the slew split and run 020's balance target; detailed route 12 iterations (44 min) to 0; sign-off trial: setup -6.5 ps at a port gate's enable; port skew passes; 13 slew pins; IR 3.76% and 3.22% at the port groups' clock buffers below the boundary registers; flat: skew 94.0 ps at SS; func setup +2.6 ps; shift hold +6.2 ps
022t,sac_top,d64327e,eco,5.3,,5.1,,0,,run 022s's route with the routed ECO's late func steps (port gate to L) and wider shift-pass guard; sign-off trial: every slack item passes; port skew passes; 13 slew pins; IR 3.76% and 3.22%; adopted as build/sac_top
023,sac_top,d64327e,droute,2.2,,13.0,0,7,,scratch: run 022t's flow with runs/023-port-rows-grid.patch (M6 every 5.4 um and every M5 pair in the 48 rows below the slices repeated half a pitch east; IR estimate 1.57% and 1.75%); detailed route 39 iterations (2 h 7 min) ended on 7 markers at the writer band's edges (95.5 and 181.8 um) where the repeated pairs fall
023m,sac_top,d64327e,mend,,,,,1748,,run 023's mend: 105 nets' wires destroyed; rose to 1748 violations in its second iteration; stopped
024,sac_top,7205e0e,droute,-38.5,,7.8,,2772,,scratch: run 023's grid with each repeated M5 pair that falls within 2 um of a writer band edge made two a quarter pitch either side; final global route -38.5/+7.8 ps; detailed route at 2772 markers after its fourth iteration (53 min) and 572 after its tenth; stopped as too slow to finish this session
025a,sac_top,c1c27e3,droute,-16.6,,6.8,0,6454,,scratch (runs/025-top-port-rows.rst): M6 straps repeated half a pitch above and M5 pairs half a pitch east in the 48 rows below the slices; pairs at the writer band's edges from 1.08 um above its top; slew buffers from 215 ps (442 nets); stopped after route iteration 2 on run 024's course
025b,sac_top,c1c27e3,droute,-2.2,,9.6,0,0,,scratch: run 025a's grid with no repeated pair at the band's edges; detailed route 0 after iteration 16 (1 h 15 min); sign-off trial: slack passes; IR 1.78% and 1.81%; port skew 48.3 ps at two in_valid registers; 74 slew pins at SS (worst 494.1 ps)
025b2,sac_top,c1c27e3,eco,5.4,,7.0,,0,,scratch (runs/025b-port-rows-grid.patch): run 025b's route with the routed ECO's port skew steps on the in_valid registers' own clock buffers; sign-off trial: port skew passes; IR 1.78% and 1.81%; 74 slew pins at SS
025c,sac_top,c1c27e3,groute,-41.9,,1.7,0,,,scratch: run 025b's first route with slew buffers from 240 ps and from 215 ps on nets of 70 um or more; final global route -41.9 ps on the APB read data; stopped in route iteration 0
025d,sac_top,7151f8d,droute,-13.0,,10.0,0,0,,M6 straps repeated in the 48 rows below the slices and M5 pairs only in the 16 rows above the writer band's top (grid estimate 1.70% and 1.82%); run 025c's slew rule; detailed route 0 after iteration 14 (60 min) with no mend
025d2,sac_top,7151f8d,eco,5.4,,6.6,,0,,run 025d's route with port skew steps on the highest clock cell above late port registers (clkbuf_far_7 and 8 and delaybuf_19_clk); sign-off trial: slack and port skew pass; IR 1.72% and 1.80%; 11 slew pins at SS (worst 345.4 ps) and 4 scan enable pins at FF (321.7 ps)
025d3,sac_top,7ec3365,eco,5.4,,6.6,,0,,run 025d2 with the routed ECO's slew step also over 310 ps at FF; adopted as build/sac_top
025e,sac_top,c1c27e3,droute,-18.8,,-22.7,0,229,,scratch (runs/025e-crossing-drivers.patch): run 025b's first route with 2367 drivers of nets across a near slice made stronger (SDFHx1 to SDFHx2; BUFx2 and BUFx3 to BUFx4); route at 229 markers after iteration 11; stopped
026,sac_top,844537f,groute,-57.1,,-26.8,0,,,scratch (runs/026-crossing-registers.patch): run 025d3's first route with SDFHx2 for the 993 registers that drive nets across a near slice; shift hold repair left endpoints below its margin (RSZ-0064); repair ended at -72.0 ps; stopped at the start of detailed route
027a,sac_top,1410384,eco-route,,,,,234,,scratch: run 025d3's routed top with 15 buffers (20 ps slew margin) placed by the legaliser 15 to 30 um from their drivers; incremental global route on the slices' own abstract; 970 violations after iteration 0 and 234 after 12 mostly in the channel between the near slices; stopped
027b,sac_top,09c88c8,eco-route,,,,,219,,buffers placed by the stage nearest their drivers; global route still on the slices' own abstract took the new nets through the channel between the near slices; 942 then 219 after 12 iterations; mend round 2 began at 3591; stopped
027c,sac_top,4422e19,eco-route,,,,,138,,routing twin in the incremental global route; 456 then 120 from iteration 5 to 12 below the near slices; mend round 2 ended at 138; stopped in round 3
027d,sac_top,d5bc849,eco-route,,,,,45,,10 ps slew margin: 8 buffers; 200 then 45 from iteration 5; mend round 2 ended at 45 again (33 of them at the three buffers in the log macros' channel); stopped in round 3
027e,sac_top,f332052,eco-route,,,,,58,,no buffer in rows under 20 um: the three g_port[0] buffers 33 to 37 um east of their drivers; 347 then 58 from iteration 5; markers moved to those buffers' nets and to net6605 in the middle channel; mend round 2 ended at 58 again
027r,sac_top,b54b603,final,,,,0,0,,clean build in an empty folder at the new default of six threads (to the route at aff8ff8): every database from synthesis to the views equal to run 025d3's by sha256; SPEF and GDS differ only in dates (strmcmp); detailed route 1 h 01 min with 0 violations
028a,sac_top,38bf2a7,groute,7.1,0,11.5,0,,,scratch on run 006c's slice views: the inverter between a register and a far slice input (1050) placed beside its register as an INVx4; global route clean; 1004 crossing nets still driven by an SDFHx1 since the near slices' pins face the middle channel too; stopped at global route
028b,sac_top,6bc6169,groute,-93.8,-210.9,3.6,0,,,launch cells on all 2100 slice inputs; 565 crossing nets routed over 1.2 times their span on the global route (208 on run 025d3) as the far row's nets detoured through the channel between the near slices; register file read at -93.8 ps; stopped at the start of detailed route
028c,sac_top,539042b,groute,2.6,0,12.2,0,,,launch cells for the near slices' 1050 inputs only; the INVx4 nets left the full port register rows downward and detoured up to 3.9 times their span; 61 pins over 320 ps on the global route's parasitics (11 on run 025d3); launch cells taken out again; stopped at global route
028s,sac_slice,4552ea2,droute,11.6,0,6.6,0,1,,revised budget and the record value registers clocked late (0fbb9d4); global route +11.6 ps setup and +6.6 ps hold against -6.1 and -6.1 on run 006c; the route read the same counts at 8 and 14 threads and stood at one M4 spacing marker (VDD against clknet_0 of an own-table store gate) from iteration 11; mend round 1 began at 470 and stood at one marker from iteration 9 when the session stopped
028s,sac_slice,4552ea2,signoff,10.8,0,5.4,0,0,,the mend's first round ended at 0 markers after 12 iterations; SIGNOFF PASS with 29 checks (goals too): setup +10.8 ps (func SS) hold +5.4 ps (FF) IR drop 0.88% port skew 32.8 ps 22116 cells 79.5 mW; setup under the planned M7 cover +10.1 ps and under run 025d3's routed M7 +10.1 ps over u_slice0 and +10.0 ps over u_slice1
029,sac_top,79e784e,groute,-75.5,-199.0,-16.0,0,,,the top on run 028s's views at the flow of 4552ea2 (launch cells out); final global route overflow 0 with setup -75.5 ps (u_apb_target.wdata to u_regfile.cfg_map_wdata) and hold -16.0 ps on the route's parasitics against -13.0 and +10.0 on run 025d3; detailed route started and cut off by the end of the session
