run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,notes
tile-p1,kvd_tile,place,0.0,0.0,-1.9,,,7576,54942,,COLUMNS 4; -noabc; SLVT in synthesis 36.5% of cells; worst setup slack +147.5 ps; tile RTL before 932d983
tile-p2,kvd_tile,place,0.0,0.0,-1.9,,,6825,52728,,COLUMNS 4; stock adder map and inner ABC; SLVT 27.5%; worst setup slack +111.5 ps; tile RTL before 932d983
tile-p3,kvd_tile,place,0.0,0.0,-1.9,,,7706,56371,,COLUMNS 4; -noabc; LVT and RVT only in synthesis; SLVT 0%; worst setup slack +117.9 ps; tile RTL before 932d983
tile-p4,kvd_tile,place,0.0,0.0,-1.9,,,6900,53357,,COLUMNS 4; stock adder map; LVT and RVT only in synthesis; SLVT 0%; worst setup slack +109.4 ps; tile RTL before 932d983
tile-p5,kvd_tile,place,0.0,0.0,-1.9,,,7757,56830,,COLUMNS 4; chosen settings; 7221 flops; SLVT 0%; worst setup slack +100.5 ps; tile RTL before 932d983
tile-g1,kvd_tile,global place,,,,,,,,,ci_check: 2090 supply pins of added buffers on no supply net; fixed by global_connect hooks
tile-g2,kvd_tile,global place,,,,,,,,f50b6dd,ci_check shift: 768 unconstrained endpoints behind test-enabled clock gates (OpenSTA); counted apart
tile-p6,kvd_tile,place,0.0,0.0,-1.9,,,5738,41543,f50b6dd,COLUMNS 3; 5467 flops; SLVT 0%; worst setup slack +127.9 ps func and +3959.8 ps shift; flow files not yet committed
top_synth_1,kvd_top,synth,,,,,,2626,17518,2e8e328,kvd_tile.sv left out of the top's synthesis (yosys-slang blackbox parameters); 6176 flops; LVT and RVT only; stand-in tile abstract; flow files uncommitted
top_floorplan_1,kvd_top,floorplan,,,,,,3077,17549,2e8e328,"grid keep-outs over the tile columns (5 M6 straps in tile 0's bands before, 0 after); supply check after placement; outline 300 x 450 um"
top_place_1,kvd_top,place,-67.1,-221.6,,,,,,f50b6dd,scan ports at 40% of the period in func; worst u_tile_3/scan_out[0] to scan_out[6] over 337 um; four-column tile outline
top_place_2,kvd_top,place,,,,,,,,f50b6dd,DPL-0036 on a repair buffer over the east tile; legalizer limit raised to 120 um
top_place_3,kvd_top,place,88.0,0.0,,,,3150,18656,9f02a60,stand-in tile ports still four columns against three-column RTL; superseded
top_place_4,kvd_top,place,129.0,0.0,,,,3163,18511,2e8e328,three-column stand-in; SLVT in synthesis; func and mbist +129.0 ps; shift +1956.4 ps; SLVT 13.2%
top_place_5,kvd_top,place,139.0,0.0,,,,3160,18478,2e8e328,synthesis LVT and RVT only as the tile; func and mbist +139.0 ps; shift +1956.4 ps; SLVT 0%; worst m_out_tready to collector skid registers over 374 um; stand-in tile timing; ideal clocks; flow files uncommitted
top_early_1,kvd_top,place,,,,,,,,2e8e328,"signoff --early FAIL (sdc, constrained, exceptions), then PARTIAL with five groups passing on top_place_5, with a configuration that adds modes, tile views and port entries"
top_place_6,kvd_top,place,128.1,0.0,30.0,,,,18384,2cacfdc,real tile views from the tile ECO stage; 17 chains stitched; func and mbist +128.1 ps; shift +5267.1 ps; SLVT 0%; ideal clocks
tile-eco1,kvd_tile,eco,113.2,0.0,9.0,,,,,2cacfdc,"flow's own extraction: setup +113.2 ps SS, hold +9.0 ps FF, shift +6476 ps; insertion 264.4 ps mean at SS; slew and capacitance 0"
tile-r1,kvd_tile,global route,63.6,0.0,14.8,0,,,,9f02a60,scan chains 2734/2733; tree with 332 dummy loads; cts +110.7 ps SS and hold +14.4 ps FF; drop estimate 0.77/0.85% at 73 mW default activity; grid made denser; detailed route stopped
tile-r2,kvd_tile,route,113.2,0.0,9.0,0,0,6376,47679,2cacfdc,M5 0.216 um at 1.35/2.7 um and M6 0.416 um; no dummy loads; 5374 hold buffers; detailed route on 4 threads 96 min 21.9 GB; flow extraction; ECO found nothing; views written
tile-s1,kvd_tile,scan shift,,,,,,,,2cacfdc,scan_shift_sim on the final netlist: both chains out after 2734 and 2733 cycles; fails as it must with the first SI tied low
tile-so1,kvd_tile,signoff,113.2,0.0,9.0,0,0,6376,47679,2cacfdc,"signoff FAIL: 24 pass; gatesim fails from the all-ones start in the top's SRAM wrapper assertion, mutants 25/30, record missing; virus 18.5 mW, drop 0.13%"
tile-so2,kvd_tile,signoff,113.2,0.0,9.0,0,0,6376,47679,2cacfdc,"signoff --record: 25 pass; gatesim passes with the SRAM wrapper reset fix; mutants open 25/30; record fails only on its stale pending row"
top_route_1,kvd_top,route,61.6,0.0,-0.8,0,0,,,376dca9,"0 router violations, 24 min on 8 threads, 17.8 GB; 12 slew misses; skew across the hierarchy 110.9 ps SS and 74.0 ps FF from the flow's extraction; ECO balances the tile trunk with 1 BUFx4 and inserts 545 hold buffers, ECO in top_eco_1"
top_eco_1,kvd_top,eco,-24.0,-24.0,7.0,0,0,,,ba877bd,"tile trunk +1 BUFx4, 545 hold buffers, 1068 nets rerouted with 0 violations; skew across the hierarchy 91.0 ps SS and 66.2 ps FF; one setup miss at s_wgt_tdata[50] behind an HB4xp67 hold buffer; 16 slew misses; record in top_route_1"
tile-so3,kvd_tile,signoff,113.2,0.0,9.0,0,0,6376,47679,5c002b1,"signoff --record from a rebuilt build folder (make tile-eco tile-views repeated tile-r2 exactly): SIGNOFF PASS, 26 pass; mutants 29/30 and control 19/20 with the corners data; drop 0.133% at virus power 18.5 mW; 16 min on 4 jobs"
top_eco_2,kvd_top,eco,-0.2,-0.2,14.9,0,0,,,d8bb1d2,"two extracted ECO rounds on the rebuilt top (route equal to top_route_1): tile trunk +1 BUFx4, 574 hold buffers, 21 port repeaters, 1095 and 71 nets rerouted with 0 violations; skew across the hierarchy 91.0 ps SS, 66.2 ps FF; setup miss and 2 slew misses on the port wires of s_wgt_tdata[51] and [61]"
top-so1,kvd_top,signoff,9.1,0.0,10.1,0,,3620,,d8bb1d2,"signoff FAIL: 22 pass; routing, drc and lvs from patches dropped by the ECO extraction; 2 port slew misses; one SRAM-path clock pin at 139 ps slew TT; equiv and rtl on 4 tile scan inputs; gatesim with MBIST 24/24 on the final netlist; drop 1.46/1.58% at 253.4 mW virus TT"
top-own1,kvd_top,own checks,12.6,0.0,6.1,,,,,d8bb1d2,"own scripts on top-so1 and tile-so3: flat timing setup +12.6 ps SS, hold +6.1 SS and +8.1 FF in func, mbist and shift; flat skew 75.0 ps SS and 66.2 ps FF over 49,766 registers; drop at every tile placement at most 1.00% VDD and 0.86% VSS at 1.25 x virus; SLVT 0.00%; broadcast 5 cycles; power ratio 0.985 (fail); top scan shift 17 chains pass"
top-so2,kvd_top,signoff,9.1,0.0,10.1,0,0,3620,,a8a28ad,"signoff FAIL only on three stale pending rows (routing, drc, lvs now clean after the ECO kept its patches): 24 pass; open electrical (2 port slew misses) and clocks (one register at 139 ps TT)"
top-so3,kvd_top,signoff,9.1,0.0,10.1,0,0,3620,,ac2845f,"signoff OPEN: 27 pass; open electrical (2 stream-input slew misses) and clocks (one register at 139.3 ps clock slew TT), both on signoff/pending"
top_route_3,kvd_top,route,100.5,0.0,-1.8,0,0,,,f7da26e,"from the floorplan with an M5 grid of seven pairs over each SRAM, M6 at full global-route capacity and stray clock sinks moved (10); global route setup +93.5 ps, hold +8.6 ps FF; detailed route 0 violations, 28 min on 8 threads, 17.2 GB; stream nets off the M6 bands 112 of 329 (was 175); figures before the ECO on the flow's extraction"
top_eco_3,kvd_top,eco,25.7,0.0,15.0,0,0,,,62715f5,"two extracted rounds: tile trunk +1 BUFx4, 595 hold buffers, 6 port repeaters, 1126 and 28 nets rerouted with 0 violations; then eco_swap.tcl moved one INVx1 into a tile pin (328.4 ps slew) to LVT; skew across the hierarchy 63.4 ps SS and 44.5 ps FF; 0 slew violations; 8 of 868 SRAM input pins behind 9 hold buffers"
tile-so4,kvd_tile,signoff,113.2,0.0,9.0,0,0,6376,47679,942caba,"signoff --record with the twelve-batch virus counted over the compute phase: SIGNOFF PASS, 26 pass; power 28.41 mW; drop 0.141% VDD and 0.181% VSS; mutants 29/30 and 19/20; 17 min on 4 jobs"
top-so4,kvd_top,signoff,36.3,0.0,5.8,0,0,3601,22493,942caba,"ECO rounds without the swap step: SIGNOFF FAIL, 27 pass; clocks passes (31.4 ps clock slew) and fails only on its stale pending row; electrical open on one INVx1 into a tile pin at 328.4 ps; drop 1.27% VDD and 1.17% VSS at 337.4 mW"
top-so5,kvd_top,signoff,36.3,0.0,5.8,0,0,3601,22493,62715f5,"signoff --record on the ECO database with the swap step: SIGNOFF PASS, 29 pass; drop 1.27% VDD and 1.17% VSS at 337.4 mW (tiles at 28.41 mW); clock slew 31.4 ps; worst slew 312.1 ps; gatesim 24/24 with MBIST on the final netlist; mutants 29/30 and 20/20; 27 min on 12 jobs"
tile-so5,kvd_tile,signoff,113.2,0.0,9.0,0,0,6376,47679,1b1c094,"rebuilt on a new machine from the committed files (make top-eco): SIGNOFF PASS, 27 pass, record check 17 of 17 against tile-so4; power 28.41 mW, drop 0.181%; tile scan shift, floorplan, supply sources, xprop and columns checks pass; workload power 21.62 mW"
top_eco_4,kvd_top,eco,25.7,0.0,15.0,0,0,,,1b1c094,"rebuilt on a new machine from the committed files (make top-eco, 1 h 40 min for the top): global route +93.5 ps and +8.6 ps FF and the ECO stage repeat top_route_3 and top_eco_3 figure for figure; 8 of 868 SRAM input pins behind 9 hold buffers"
top-so6,kvd_top,signoff,36.3,0.0,5.8,0,0,3601,22493,1b1c094,"signoff on the rebuilt top: SIGNOFF PASS, 30 pass, record 18 of 18 against top-so5; drop 1.27% at 337.4 mW; 23 min on 10 jobs"
top-own2,kvd_top,own checks,33.4,0.0,8.2,,,,,1b1c094,"own scripts on top-so6 and tile-so5: flat setup +33.4 ps SS, hold +18.4 SS and +8.2 FF in func, mbist and shift; flat skew 49.0 ps SS, 45.5 ps FF; drop at every tile placement at most 1.49% VDD and 1.23% VSS at 1.25 x virus; SLVT 0.00%; broadcast 4 flip-flops; power ratio 1.313 (fail); top scan shift 17 chains pass, cut chain fails"
tile_cts_b,kvd_tile,cts,133.0,0.0,14.8,,,,,8cbedc3,"clock tree of BUFx8 and BUFx12f, BUFx16f roots, clusters of 30 within 50 um, from the tile-so5 placement: clock network 2.29 mW against 4.83 mW (stock BUFx24), ratio 1.352 against 1.312 at the clock tree stage; 4,985 hold buffers; record power_ratio_1"
top_cts_b,kvd_top,cts,133.7,0.0,9.0,,,,,8cbedc3,"the same clock tree settings at the top from the top_eco_4 placement: clock network 5.39 mW against 8.03 mW at the workload; tiles 14.4 ps below and 25.0 ps above the top's mean; record power_ratio_1"
virus-s1,kvd_tile,power,,,,,,,,d13f007,"two virus candidates with free codes for even and odd tokens, screened from the reference model, on the tile-so5 database: 28.208 and 27.660 mW against 28.406 mW; not adopted; record power_ratio_1"
tile-so6,kvd_tile,signoff,114.3,0.0,8.5,0,0,6244,47370,16ba03d,"tile with the BUFx8 and BUFx12f clock tree, from the make signoff build: every check passes but record (power 25.849 mW against 28.406, cell area); workload 19.096 mW, tile ratio 1.354; drop 0.147% VDD, 0.116% VSS; clock slew 51.7 ps"
tile-so7,kvd_tile,signoff,114.3,0.0,8.5,0,0,6244,47370,16ba03d,"make signoff as one command from a clean checkout (SIGNOFF_RECORD=--record): SIGNOFF PASS, 27 checks; record make_signoff_1"
top-so7,kvd_top,signoff,71.1,0.0,3.8,0,0,3518,22475,16ba03d,"make signoff as one command: SIGNOFF FAIL, electrical only (input64/A slew 320.6 ps against 320, scan_out[16] with no port buffer); power 314.5 mW, drop 1.26% VDD and 1.18% VSS; clock trees taken back out of the flow; record make_signoff_1"
tile-so8,kvd_tile,signoff,114.3,0.0,8.5,0,0,6244,47370,8fa120f,"tile of the make signoff run of 8fa120f on a machine about twice as slow (detailed route 2 h 27 min on 4 threads), signed off beside the top's flow with --record: SIGNOFF PASS, 27 checks, every figure as tile-so7; record make_signoff_2"
tile_eco_t1,kvd_tile,eco,-25.7,,12.9,,,,,93db044,"repair path of the shared ECO round steps tried on the tile-so8 database with a 971 ps period (42 setup endpoints failing): stops in setup repair with RSZ-0074 on a 56-pin net, also after a new global route and without buffering; the unchanged stage gives the run's own figures (nothing to repair); record make_signoff_2"
top_eco_p1,kvd_top,eco,104.2,0.0,-3.1,,,,,8fa120f,"top ECO stage of the make signoff run of 8fa120f, up to the first round's detailed route (the run ended with the session): before it setup +104.2 ps SS, hold -3.1 ps FF, 16 slew violations; scan_out[16] driven by its last scan flop and one other load, given a buffer; three stream inputs 36.6 to 61.8 ps over the slew limit with their loads at the spine edge left without a repeater by that version's rule, since changed; record make_signoff_2"
top_eco_p2,kvd_top,eco,21.8,0.0,11.8,,,,,c23bafb,"top ECO stage of c23bafb on the routed top of the make signoff run of 8fa120f: two rounds, 825 and 14 hold buffers, 6 stream-input repeaters, scan_out[16] buffered, 1612 and 39 nets routed again with no violation; closed after round 2 (setup +21.8 ps SS, hold +11.8 ps FF, 0 slew violations), nothing to swap; record make_signoff_2"
top-so8,kvd_top,signoff,31.6,0.0,3.6,0,0,3518,22476,c23bafb,"signoff run signoff/kvd_top.toml -j 12 --record on top_eco_p2 with tile-so8: SIGNOFF PASS, 29 checks; worst slew 314.9 ps, no port without a buffer; power 314.5 mW, drop 1.26% VDD and 1.18% VSS; clock slew 58.3 ps, port skew 22.5 ps; mutants 29 of 30 and 20 of 20; record make_signoff_2"
top-own3,kvd_top,own checks,33.0,0.0,9.1,,,,,c23bafb,"make own-signoff on tile-so8 and top-so8: flat timing 18 pass (setup +33.0 ps SS, hold +9.1 ps SS and +10.4 ps FF), skew 43.7 ps SS and 47.3 ps FF over 49766 registers, drop at every placement at most 1.34% VDD (u_tile_4) and 1.10% VSS (u_tile_0) at 1.25 x virus, SLVT 2 of 401436 cells, broadcast 34 pass; power ratio fails at 1.354 (virus 228.578 mW, workload 168.796 mW; tile 1.354, top 1.359); record make_signoff_2"
tile_eco_t2,kvd_tile,eco,-25.7,,12.9,,,,,3a03344,"repair path of the tile ECO stage on the tile-so8 database with a 971 ps period, with estimate_parasitics -placement ahead of the repair (an experiment, not in the flow): placement estimates read setup -7.0 ps SS against -25.7 ps extracted, and setup repair still stops with RSZ-0074 on the same 56-pin net, since it builds its trees from the incremental global route; listed open in the tile notes"
release-t1,kvd_tile,release,114.3,0.0,8.5,0,0,6244,47370,95ce41a,"signoff run signoff/kvd_tile.toml --release on the tile-so8 database: SIGNOFF PASS, 28 checks, record 17 of 17; not the release of record, which needs a one-command make signoff; record make_signoff_2"
release-p1,kvd_top,release,31.6,0.0,3.6,0,0,3518,22476,95ce41a,"signoff run signoff/kvd_top.toml --release on the top-so8 database: SIGNOFF PASS, 30 checks, goals 2 of 2, record 18 of 18; not the release of record, which needs a one-command make signoff; record make_signoff_2"
top-f1,kvd_top,function,,,,,,,,a3e0cd1,"signoff run signoff/kvd_top.toml --only lock,design,bench,mutants,coverage -j 5 on the mended RTL: bench 16 of 16 (12 runs), coverage 3 of 3, mutants 29 of 30 and 20 of 20 (survivor: the clock-gate inversion); the run before the bench's one- and two-edge resets in done (at 2db4037) left mutant 27 (results_shown synchronizer stuck at 0) surviving; record mbist_mend_1"
tile-so9,kvd_tile,signoff,114.3,0.0,8.5,0,0,6244,47370,374719d,"make tile-views with detailed routing on 8 threads (1 h 22 min, 16.6 GB peak; tile 1 h 55 min in all), then signoff run signoff/kvd_tile.toml -j 4 --record: SIGNOFF PASS, 27 checks, every figure equal to tile-so8's; mutants 14 and 98 survive; record mbist_mend_1"
top_grt_m1,kvd_top,global route,124.0,0.0,-11.1,0,,,,44b5dbe,"mended top on tile-so9: gate stopped the stage at hold -8.3 ps SS (-13.1 ps FF) on stream inputs, with the port delays on a register chosen before the parasitics; with the SDC read after them -4.1 ps SS and -11.1 ps FF, setup +124.0 ps SS and +295.6 ps FF; 2,684 hold buffers; detailed routing without violation after its third pass; record mbist_mend_1"
top-pre1,kvd_top,signoff (partial),,,,,,,,44b5dbe,"the top's configuration with its files pointed at the routed top before the ECO stage (a scratch copy, not committed), --only crossings,equiv,structure,rtl,lvs,gatesim,drc -j 3: structure 7, equiv 6, crossings 8, rtl 6, gatesim 24 and lvs 7 items pass; drc stopped after an hour to free the machine for the ECO stage; record mbist_mend_1"
top_eco_p3,kvd_top,eco,48.4,0.0,6.4,0,,,,44b5dbe,"make top-eco on the mended top (top_grt_m1), 12 threads, 23:29 to 01:11 UTC: before setup +138.8 ps SS, hold -17.1 ps SS and -18.2 ps FF with the SDC read after the extraction; round 1 936 hold buffers and one repeater, 1,814 nets routed again (setup +12.5 ps SS, hold +7.8 ps FF, 11 stream inputs over the slew limit); round 2 12 repeaters and 27 hold buffers, 74 nets (setup +49.8 ps SS, hold +4.9 ps FF, 2 slew violations); swap 1 driver to LVT, 0 slew violations; eco_timing reports setup +48.4 ps SS, hold +24.9 ps SS and +6.4 ps FF; record mbist_mend_1"
top-t1,kvd_top,signoff (partial),48.8,0.0,6.8,,,,,530008c,"signoff run signoff/kvd_top.toml --only slack,electrical -j 8 on top_eco_p3 with tile-so9: slack 54 of 54 and electrical 19 of 19 pass; setup +48.8 ps SS (s_lat_tdata[113]), hold +25.3 ps SS (s_wgt_tdata[53]) and +6.8 ps FF (s_lat_tdata[91]); not a verdict: the whole run has not been made; record mbist_mend_1"
top-so9,kvd_top,signoff,48.8,0.0,6.8,0,0,3532,22648,f567e2d,"signoff run signoff/kvd_top.toml -j 12 --record on top_eco_p3 with tile-so9 (mended top): SIGNOFF PASS, 29 checks, 52 min; hold +25.3 ps SS; worst slew 316.5 ps, every port behind a buffer; clock slew 55.1 ps, port skew 16.9 ps; power 314.5 mW, drop 1.26% VDD and 1.34% VSS; gatesim 24 of 24; mutants 29 of 30 and 20 of 20; record mbist_mend_1"
top-own4,kvd_top,own checks,38.7,0.0,1.1,,,,,f567e2d,"make own-signoff on tile-so9 and top-so9: flat timing 18 pass (setup +38.7 ps SS, hold +24.3 ps SS and +1.1 ps FF, u_broadcast into u_tile_0/latent[89]), skew 61.4 ps SS and 60.8 ps FF over 49768 registers, drop at every placement at most 1.34% VDD (u_tile_4) and 1.10% VSS (u_tile_0) at 1.25 x virus, SLVT 2 of 401608 cells, broadcast 34 pass; power ratio fails at 1.354 (virus 228.591 mW, workload 168.799 mW; tile 1.354, top 1.360); top scan 49918 flops in 17 chains pass, cut chain fails; check-views 13 pass and 3 fail (min clock-to-output 22.7 to 33.5 ps long); record mbist_mend_1"
release-t2,kvd_tile,release,114.3,0.0,8.5,0,0,6244,47370,f567e2d,"signoff run signoff/kvd_tile.toml --release -j 6 on the tile-so9 database: SIGNOFF PASS, 28 checks, record 17 of 17; not the release of record, which needs a one-command make signoff; record mbist_mend_1"
release-p2,kvd_top,release,48.8,0.0,6.8,0,0,3532,22648,f567e2d,"signoff run signoff/kvd_top.toml --release -j 8 on the top-so9 database (mended top): SIGNOFF PASS, 30 checks, goals 2 of 2, record 18 of 18 against top-so9; not the release of record, which needs a one-command make signoff; record mbist_mend_1"
