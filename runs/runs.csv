date,level,stage,build,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
2026-12-24,mcr_port,detail,QDEPTH 32,42.9,0,,0,,,18019,2026-12-24-qdepth.rst
2026-12-24,mcr_port,detail,QDEPTH 48,64.2,0,6.1,0,,2946.2,19511,2026-12-24-qdepth.rst
2026-12-24,mcr_top,place,stock step bounds,,,,,,,,2026-12-24-top-placement.rst (diverged GPL-0305)
2026-12-24,mcr_top,detail,narrow bounds timing-driven buffers kept,10.5,0,,139585,,,35096,2026-12-24-top-placement.rst (diverged GPL-0324)
2026-12-24,mcr_top,detail,nets weighted and MAC pins fixed,-9.1,-21.4,-0.01,310,,,36100,2026-12-24-top-placement.rst
2026-12-24,mcr_top,detail,crossbar forced into columns,-74.0,-2128,,9649,,,,2026-12-24-top-placement.rst (dropped)
2026-12-24,mcr_top,global route,final placement,-12.0,-35.4,-0.3,0,,,36737,2026-12-24-top-placement.rst
2026-12-24,mcr_port,cts,first back end,35.8,0,-7.5,,,,,2026-12-24-partition-backend.rst
2026-12-24,mcr_port,global route,first back end,31.9,0,,0,,,,2026-12-24-partition-backend.rst
2026-12-24,mcr_port,sign-off,first back end,36.9,0,0.6,0,0,3112.3,20774,2026-12-24-partition-backend.rst
2026-12-24,mcr_port,sign-off,arrays mapped before synth,23.7,0,-2.0,0,0,3123.3,20812,2026-12-24-partition-backend.rst
2026-12-24,mcr_port,global route,arrays mapped before synth,53.8,0,6.1,0,,,19469,2026-12-24-top-placement.rst
2026-12-24,mcr_top,global route,arrays mapped before synth,-27.8,-142.2,-0.5,0,,,36768,2026-12-24-top-placement.rst
2026-12-25,mcr_top,cts,tree balanced before hold,10.1,0,,,,,,2026-12-25-top-backend.rst
2026-12-25,mcr_top,cts,hold fast then slow (SRAMs on register leaves),-309.8,,,,,,,2026-12-25-top-backend.rst (dropped)
2026-12-25,mcr_top,cts,hold both corners then each,-149.0,-2096.6,-1.4,,,,,2026-12-25-top-backend.rst (dropped)
2026-12-25,mcr_top,cts,hold per corner with table macros early,-62.7,-300.7,3.0,,,,,2026-12-25-top-backend.rst
2026-12-25,mcr_top,global route,first back end,-718.8,-94756.3,,0,,,,2026-12-25-top-backend.rst
2026-12-25,mcr_top,detail route,first back end,,,,,,,,2026-12-25-top-backend.rst (stopped with DRT-0255)
2026-12-25,mcr_port,signoff,first make signoff,34.6,0,8.9,0,0,3146.8,21118,2026-12-25-first-pass.rst (SIGNOFF PASS)
2026-12-25,mcr_top,cts,first make signoff,-350.4,,-190.7,,,,,2026-12-25-first-pass.rst
2026-12-25,mcr_top,global route,first make signoff,-1351.7,-125077.7,,0,,,,2026-12-25-first-pass.rst
2026-12-25,mcr_top,global route,platform 25% adjustment on placed partition views,,,,,,,,2026-12-25-first-pass.rst (stopped after two hours)
2026-12-25,mcr_top,detail route,first make signoff,,,,,70030,5491.4,,2026-12-25-first-pass.rst (two iterations)
2026-12-25,mcr_top,signoff,first make signoff,-1382.8,,-521.0,,8386,5539.8,,2026-12-25-first-pass.rst (SIGNOFF FAIL)
2026-12-25,mcr_port,signoff,second floorplan,18.6,0,5.7,,0,3149.4,21122,2026-12-25-second-floorplan.rst (SIGNOFF PASS)
2026-12-25,mcr_top,detail,second floorplan,10.1,0,,,,,,2026-12-25-second-floorplan.rst
2026-12-25,mcr_top,global route,second floorplan trial 1 (density 0.40),,,,729,,,,2026-12-25-second-floorplan.rst (not converging; stopped)
2026-12-25,mcr_top,global route,second floorplan trial 2 (table gaps 10 um),,,,688,,,,2026-12-25-second-floorplan.rst (not converging; stopped)
2026-12-25,mcr_top,global route,second floorplan (table gaps 16 um),-30.0,-71.9,-87.0,0,,,,2026-12-25-second-floorplan.rst
2026-12-25,mcr_top,detail route,second floorplan,,,,,0,5789.3,,2026-12-25-second-floorplan.rst
2026-12-25,mcr_top,signoff,second floorplan,-118.2,,-283.1,,0,5837.8,41545,2026-12-25-second-floorplan.rst (SIGNOFF OPEN)
2026-12-25,mcr_port,signoff,s7 (second floorplan partition with MAC arcs from the paths),18.6,,5.7,,0,3149.4,,2026-12-25-mac-model-eco.rst (SIGNOFF PASS)
2026-12-25,mcr_top,global route,s7 (20% slew and capacitance margins),-239.7,-15433.0,-16.0,0,,,,2026-12-25-mac-model-eco.rst (repair unfinished after 32 min; stopped)
2026-12-25,mcr_top,signoff,s6m (second floorplan layout; new partition views and shift budgets),-118.2,,-43.0,,0,5837.8,41545,2026-12-25-mac-model-eco.rst (SIGNOFF OPEN)
2026-12-25,mcr_top,eco,ECO trial 1 on the second floorplan (changed nets only),,,,,,,,2026-12-25-mac-model-eco.rst (DRT-1231; full reroute killed at 23 GB)
2026-12-25,mcr_top,eco,ECO trial 2 on the second floorplan (scan flops held; then every net routed),,,,,537,,,2026-12-25-mac-model-eco.rst (failed with 537 routing violations)
2026-12-25,mcr_top,signoff,s6p (s6m after the ECO that moves the port registers),-118.2,,-42.9,,0,5837.8,41545,2026-12-25-mac-model-eco.rst (FAIL only on the emptied clocks pending row)
2026-12-26,mcr_top,eco,s8e (second floorplan; port_skew design setup hold; stopped by hand in its second route),,,,,,,,2026-12-26-clock-leaves.rst (DRT-1231 at port_column[3].u_column/_602_/SI)
2026-12-26,mcr_top,eco,s8 trial 1 (port_skew clock_leaves design setup hold),,,,,1270,,,2026-12-26-clock-leaves.rst (failed with 1270 routing violations after two DRT-1231 stops)
2026-12-26,mcr_top,eco,s8 (port_skew clock_leaves hold at SS; hold at FF and SS in both modes),-118.1,,19.1,,0,,,2026-12-26-clock-leaves.rst (every route clean)
2026-12-26,mcr_port,signoff,s8 (second floorplan partition; run again),18.6,,5.7,,0,3149.4,,2026-12-26-clock-leaves.rst (SIGNOFF PASS)
2026-12-26,mcr_top,signoff,s8 (second floorplan layout after the ECO chain),-118.1,,7.8,,0,5847.1,,2026-12-26-clock-leaves.rst (SIGNOFF OPEN)
2026-12-26,mcr_top,eco,s8x (s8 ECO database; setup by sizing alone),,,,,,,,2026-12-26-clock-leaves.rst (stopped at once with RSZ-0074)
2026-12-26,mcr_top,eco,s8y (s8 ECO database; late level-6 clock buffers fed one level earlier),-118.3,,5.8,,0,,,2026-12-26-clock-leaves.rst (routed clean; latest top register 616.1 ps)
2026-12-26,mcr_top,global,s6 repaired netlist re-estimated with the top's layer capacitances,-108.9,,,,,,,2026-12-26-layer-capacitance.rst (platform values -30.0 ps; extracted route -118.2 ps)
2026-12-26,mcr_top,global,s9 (s8 tree; global stage with the top's layer values; first attempt),,,,,,,,2026-12-26-layer-capacitance.rst (stopped: DPL-0036 on two wire buffers)
2026-12-26,mcr_top,global,s9 (s8 tree; global stage with the top's layer values and the legalizer's wider reach),-127.2,-897.8,,0,,,,2026-12-26-layer-capacitance.rst
2026-12-26,mcr_top,global,s9t (as s9 with repeaters every 100 um),,,,,,,,2026-12-26-layer-capacitance.rst (stopped: first repair_design pass unfinished after 23 minutes)
2026-12-26,mcr_port,signoff,full9 (clean clone; make -j2 RECORD=--record signoff),18.6,,5.7,,0,3149.4,,2026-12-26-layer-capacitance.rst (SIGNOFF PASS)
2026-12-26,mcr_top,global,full9 (clean clone),-124.8,-1199.2,,0,,,,2026-12-26-layer-capacitance.rst (clock balance ran 95 ps late)
2026-12-26,mcr_top,route,full9 (clean clone; extraction before the ECO),-86.5,-433.3,-13.5,,0,5924.6,,2026-12-26-layer-capacitance.rst (111 slew pins; ECO stage stopped by hand)
2026-12-26,mcr_top,eco,s8b (s8 ECO database; clock branches delayed to within 40 ps; dry),-140.9,,,,,,,2026-12-26-layer-capacitance.rst (not kept)
2026-12-26,mcr_top,eco,s9h session 1 (full9 route; port_skew design setup hold),-111.4,-551.3,12.1,,0,,,2026-12-26-layer-capacitance.rst (routed clean; 10 slew pins)
2026-12-26,mcr_top,signoff,s9h (full9 route; hand ECO chain with slew and setup in its first session),-66.8,-281.8,-19.7,,0,6048.4,,2026-12-26-layer-capacitance.rst (SIGNOFF FAIL on clock slew at three moved port registers; OPEN on slack and electrical; 9 slew pins)
2026-12-26,mcr_port,signoff,full11 (clean clone f30c982),18.6,0,5.7,0,0,,,2026-12-26-shift-view.rst (SIGNOFF PASS; views with the shift arcs)
2026-12-26,mcr_top,global,full11 (clean clone f30c982),-123.2,-706.3,,0,,,,2026-12-26-shift-view.rst (balance stopped at round 10)
2026-12-26,mcr_top,route,full11 (clean clone; extraction before the ECO),-61.3,,1.95,,0,5924.3,,2026-12-26-shift-view.rst
2026-12-26,mcr_top,eco,full11 session 1 (port_skew clock_leaves design setup hold),-34.7,,,,410,,,2026-12-26-shift-view.rst (setup on the session's estimate; route stuck at 410 violations; the run stopped here)
2026-12-26,mcr_top,eco,rfix (full11 session 1 database; the violations' 262 nets routed again),,,,,0,,,2026-12-26-shift-view.rst
2026-12-26,mcr_top,route,ndr (full9 global route; nine trunk nets on double width and spacing on M4 to M7; stopped),,,,0,19,,,2026-12-26-shift-view.rst (19 violations in every later iteration; not kept)
2026-12-26,mcr_top,signoff,vtest (s9h with the partition views carrying the shift arcs; --only timing),-66.8,-281.8,-28.0,,,,,2026-12-26-shift-view.rst (hold in shift at FF -28.0 ps at 476 endpoints; was -19.7 ps at 4)
2026-12-26,mcr_port,signoff,full12 (clean clone; commit 3e4d3ca; SIGNOFF PASS),,,,,,,,2026-12-26-scan-ports.rst
2026-12-26,mcr_top,global,full12 (exit register only),-138.8,-904.5,-9.1,0,,,,2026-12-26-scan-ports.rst (-339.9 ps before the repairs; worst u_port6/scan_in into clk_mac_6)
2026-12-26,mcr_top,route,full12,-77.0,-376.5,-23.1,0,0,6008.0,,2026-12-26-scan-ports.rst (setup and hold on the route's extraction at SS)
2026-12-26,mcr_top,eco,full12 session 1 (port_skew clock_leaves design setup hold),-153.6,-992.6,0.18,,0,,,2026-12-26-scan-ports.rst (on the session's extraction; -51.2 ps on its estimate before the route; stopped by hand in session 2)
2026-12-26,mcr_top,global,x1 (commit e701b05: entry and exit registers; full12's partition),-74.8,-342.8,-61.7,0,,,,2026-12-26-scan-ports.rst (-427.2 ps before the repairs)
2026-12-26,mcr_top,route,x1,-33.4,-75.4,-51.1,0,0,5994.6,,2026-12-26-scan-ports.rst (setup and hold on the route's extraction at SS before any ECO; 186 slew pins)
2026-12-26,mcr_top,eco,x1 session 1 (port_skew clock_leaves design setup hold; BUFx2 to BUFx4 barred),-37.7,-186.9,-20.2,,0,,,2026-12-26-scan-ports.rst (on the session's extraction; +11.0 ps on its estimate; 50 slew pins)
2026-12-27,mcr_top,eco,x1 session E1 (port_skew design setup hold: without clock_leaves),-76.1,-178.9,-2.66,,0,,,2026-12-27-layer-resistance.rst (on the session's extraction; +10.1 ps on its estimate; sign-off's electrical on its final: 43 slew pins at SS)
2026-12-27,mcr_top,eco,x1 session E2 (port_skew clock_leaves design setup slow_nets hold: two leaves a net),,,,,368,,,2026-12-27-layer-resistance.rst (368 routing violations from the router's fifth iteration on and through two rounds; stopped by hand)
2026-12-27,mcr_top,global,x1 tree with -resistance_aware -critical_nets_percentage 10 (first route),-131.1,-21981.4,33.71,0,,,,2026-12-27-layer-resistance.rst (before the repairs; -427.2 ps with the stock choice; the repairs' incremental route stopped with GRT-0183 in four runs)
2026-12-27,mcr_top,sign-off,x1 session E1 (slack and clocks groups; x1e1),-76.1,-178.9,-65.5,,,,2026-12-27-eco-processes.rst (hold worst at FF in shift; SIGNOFF PARTIAL with --only slack,clocks)
2026-12-27,mcr_top,eco,x1 session E1b (design setup hold on E1's extraction),-21.1,-22.2,12.37,,0,,,2026-12-27-eco-processes.rst (on the session's extraction at SS; +11.0 ps on its estimate; 36 slew pins)
2026-12-27,mcr_top,eco,x1 session E1c trials 1 to 3 (design setup slow_nets hold; setup without pin swaps; setup by sizing),,,,,,,,2026-12-27-eco-processes.rst (each stopped with RSZ-0074 in the repairs)
2026-12-27,mcr_top,eco,x1 session E1c (late_nets slow_nets hold; late_nets inserted nothing; route in a process of its own),-18.25,-19.05,12.63,,0,,,2026-12-27-eco-processes.rst (on the session's extraction at SS; 12 slew pins)
2026-12-27,mcr_top,eco,x1 session H1 (hold in func at FF),,,-2.49,,0,,,2026-12-27-eco-processes.rst (on the session's extraction at FF; -45.7 ps before)
2026-12-27,mcr_top,eco,x1 session H2 (hold in shift at FF; route run again after a stop at a pin),,,-5.14,,0,,,2026-12-27-eco-processes.rst (on the session's extraction at FF; -33.7 ps before)
2026-12-27,mcr_top,sign-off,x1g (H2's database through the final stage),-53.4,-173.4,-5.1,,0,,,2026-12-27-eco-processes.rst (SIGNOFF FAIL: levels and record fail on the hand build; OPEN on slack; electrical with 12 slew pins at SS and the port_buffers 'tool:' row; clocks with one clock pin at 146.0 ps at TT; DRC; LVS; routing; IR; gate-level; RTL and mutants pass)
2026-12-27,mcr_top,eco,x1 session H3 (late_nets slow_nets hold in func at SS; route run again after a stop at a pin),-52.88,-148.41,35.23,,0,,,2026-12-27-eco-processes.rst (on the session's extraction at SS)
2026-12-27,mcr_top,sign-off,x1f (H3's database through the final stage; slack electrical clocks routing),-52.9,-148.4,-5.2,,,,,2026-12-27-eco-processes.rst (SIGNOFF PARTIAL: slew passes at every corner; setup at 11 endpoints; hold at FF; port_buffers 'tool:' row)
2026-12-27,mcr_top,eco,x1 session H4 (hold_buffers far_sinks in func at SS; 11 hold buffers removed; no leaf near the far clock sink),-12.15,-12.15,35.23,,0,,,2026-12-27-hold-guard.rst (on the session's extraction at SS)
2026-12-27,mcr_top,eco,x1 session H5 (far_sinks hold in func at FF with the setup guard; the far clock sink buffered),,,8.15,,0,,,2026-12-27-hold-guard.rst (on the session's extraction at FF; -15.9 ps before)
2026-12-27,mcr_top,eco,x1 session H6 (hold in shift at FF with the setup guard),,,-5.30,,0,,,2026-12-27-hold-guard.rst (on the session's extraction at FF; -5.15 ps before; the repair read +8.1 ps)
2026-12-27,mcr_top,eco,full14 session eco1 (port_skew design setup hold in func at SS),-28.66,-224.30,-3.33,,0,,,2026-12-27-hold-guard.rst (clean clone; on the session's extraction at SS; -33.41 ps and -51.14 ps before)
2026-12-27,mcr_top,sign-off,x1h (H6's database through the final stage; whole run),-10.0,-10.0,-5.3,,0,6195.3,,2026-12-27-hold-guard.rst (SIGNOFF FAIL: clocks only on its pending row for the clock slew (removed) and record on an earlier build's figures; OPEN on slack and on the port_buffers 'tool:' row; levels; slew; DRC; LVS; routing; IR; gate-level; RTL and mutants pass)
2026-12-27,mcr_top,eco,full14 session eco2 (design setup late_nets slow_nets hold in func at SS; route run again after a stop at a pin),10.33,0.00,12.86,,0,,,2026-12-27-hold-guard.rst (clean clone; on the session's extraction at SS)
2026-12-27,mcr_top,eco,full14 session eco3 (far_sinks hold in func at FF with the setup guard; 1194 hold buffers),,,-36.82,,0,,,2026-12-27-hold-guard.rst (clean clone; on the session's extraction at FF; -46.15 ps before; both misses at the far clock sink's register; the chain then changed and make started again at the second session)
2026-12-27,mcr_top,eco,full14 session eco2 again (far_sinks design setup late_nets slow_nets hold in func at SS; route run again after a stop at a pin),11.71,0.00,-12.63,,0,,,2026-12-27-hold-guard.rst (clean clone; on the session's extraction at SS; the far clock sink's register)
2026-12-27,mcr_top,eco,full14 session eco3 again (hold in func at FF with the setup guard; 567 hold buffers),,,3.33,,0,,,2026-12-27-trunk-route.rst (clean clone; on the session's extraction at FF; -70.82 ps at 505 endpoints before)
2026-12-27,mcr_top,eco,full14 session eco4 (hold in shift at FF with the setup guard; 487 hold buffers),,,-1.32,,0,,,2026-12-27-trunk-route.rst (clean clone; on the session's extraction at FF; -27.85 ps before)
2026-12-27,mcr_top,eco,full14 session eco (late_nets slow_nets hold in func at SS),-68.46,-616.41,48.28,,0,,,2026-12-27-trunk-route.rst (clean clone; on the session's extraction at SS; -68.50 ps before: the FF sessions' hold buffers)
2026-12-27,mcr_top,signoff,full14 (whole make signoff from a clean clone; SIGNOFF OPEN on slack and the port_buffers tool row),-68.46,-616.4,-4.84,,0,6230.9,,2026-12-27-trunk-route.rst (setup at SS in func; hold at FF in shift; partition SIGNOFF PASS)
2026-12-27,mcr_top,global,x15d (full14's placed top; tree stage with the trunk routed first and clk_half split between the corners; six threads),-27.94,-66.26,-15.74,0,,,,2026-12-27-trunk-route.rst (after the global stage's repairs; full14 -74.81 ps; -372.27 ps before the repairs)
2026-12-27,mcr_top,global,full15 (make -j2 RECORD=--record signoff on a clean clone of commit d9d1004),-27.94,-66.26,-15.74,0,,,,2026-12-27-trunk-route.rst (the same figures as x15d at twelve threads)
2026-12-27,mcr_top,eco,x15e (full14's first ECO database; far_sinks alone in func at SS; the far sink moved to an earlier leaf),-28.65,-226.35,-3.31,,0,,,2026-12-27-trunk-route.rst (on the session's extraction; the register's clock at 552.0 ps late arrival with 20.2 ps of slew)
2026-12-27,mcr_top,eco,x15e (full14's first ECO database; far_sinks alone in func at SS; the far sink's buffer fed by its leaf's input net; now only where no near leaf serves),-42.89,-511.78,-3.31,,0,,,2026-12-27-trunk-route.rst (on the session's extraction; the register at 630.4 ps; its leaf's sibling leaves 5 to 15 ps later)
2026-12-27,mcr_top,global,x15f (full15's second tree stage with the trunk at the default rule; repair_design inside the incremental route; eight threads),-22.54,-42.34,-85.70,0,,,,2026-12-27-trunk-route.rst (after the repairs; hold on the global-route estimate; 28 minutes against over an hour in repair_design alone outside the incremental route)
2026-12-28,mcr_port,signoff,full18 (make -j2 RECORD=--record signoff on a clean clone of commit 5fa9829; twelve threads),19.37,0,7.24,,0,3149.0,21181,2026-12-28-crossing-edges.rst (SIGNOFF PASS; setup at SS in func; hold at FF in shift)
2026-12-28,mcr_top,global,full18 (clean clone of commit 5fa9829; trunk routed first; repairs inside the incremental route),20.52,0.00,-9.91,0,,,,2026-12-28-crossing-edges.rst (after the repairs; -371.18 ps before them)
2026-12-28,mcr_top,route,full18 (clean clone of commit 5fa9829; stopped after the tenth iteration),,,,,1356,,,2026-12-28-crossing-edges.rst (did not converge: 6170 after the first iteration; 1209 on M6 there; 1129 of them over the group-table band)
2026-12-28,mcr_top,route,x18a (full18's global database routed again from the start before the detailed route; three iterations),,,,0,104,,,2026-12-28-crossing-edges.rst (violations after the third iteration; 2091 after the first with 47 on M6 against full18's 6170 and 1209)
2026-12-28,mcr_port,signoff,full19 (make THREADS=3 signoff-mcr_port on a clean clone of commit 2bb91e5; the final RTL),22.13,0,0.45,,0,3129.0,21001,2026-12-28-crossing-edges.rst (26 checks pass; record fails against full14's recorded figures; hold at SS in shift)
2026-12-28,mcr_top,global,x18b (the global stage of commit dfd58a6 on full18's tree; new global route after the repairs; three threads),-226.99,-12326.92,-35.02,0,,,,2026-12-28-crossing-edges.rst (on the new route's parasitics; +20.52 ps and -9.91 ps on the incremental routes before it)
2026-12-28,mcr_top,global,x18c (x18b's database; repair_timing -setup inside an incremental route on the new route's parasitics; twelve threads),-70.39,-253.14,-15.47,0,,,,2026-12-28-crossing-edges.rst (1280 cells resized and 167 buffers; detailed route not tried)
2026-12-28,mcr_top,global,x20a (x18b's database; setup repair inside an incremental route and then a second new global route; three threads),-135.61,-4689.14,-34.34,0,,,,2026-12-28-register-tree.rst (-70.39 ps after the repair before that route)
2026-12-28,mcr_top,route,x20b (x20a's database after the repair with its incremental guides; three iterations; eight threads),-32.71,-51.84,-20.73,0,249,,,2026-12-28-register-tree.rst (on its extraction; 2699 violations after the first iteration with 240 on M6)
2026-12-28,mcr_top,cts,x20c (full18's stitched database; register tree above the leaves routed with the trunk; two threads),,,,,0,,,2026-12-28-register-tree.rst (leaf inputs 293.1 to 323.0 ps extracted against 386.0 to 510.2 ps in x18a)
2026-12-28,mcr_port,signoff,full20 (make -j2 RECORD=--record signoff on a clean clone of commit c3cbdc4 with the global stage of a55d77c; twelve threads),22.13,0,0.45,,0,3129.0,21001,2026-12-28-register-tree.rst (SIGNOFF PASS; 26 checks)
2026-12-28,mcr_top,global,full20,-157.78,-1738.72,-70.19,0,,,,2026-12-28-register-tree.rst (after the setup repair on the new route)
2026-12-28,mcr_top,route,full20,,,,0,0,6182.6,,2026-12-28-register-tree.rst (21 iterations; 5733 s)
2026-12-28,mcr_top,eco,full20 (seven sessions),-29.36,-116.94,8.26,,0,,,2026-12-28-register-tree.rst (setup after eco5 at SS; hold after the last session at FF in shift)
2026-12-28,mcr_top,global,full21 (full20's stitched database; tree stage of commit 692d1b2),-355.98,-79028.73,-33.26,0,,,,2026-12-28-register-tree.rst (first route before the repairs; stopped with DPL-0036 in repair_design)
2026-12-29,mcr_top,global,x22 (full21's tree database; global stage again; four threads),,,,,,,,2026-12-29-reset-entry.rst (stopped with DPL-0036 in repair_design)
2026-12-29,mcr_top,global,x22b (tree stage of commit c99fd98 on full21's stitched database; four threads),-449.5,-76872.7,-39.7,0,,,,2026-12-29-reset-entry.rst (first route; -25.3 ps at 5 endpoints after repair_design and the first setup repair; stopped there)
2026-12-29,mcr_port,signoff,full22 (make -j2 RECORD=--record signoff on a clean clone of commit 412c5c3; twelve threads; first partition),31.3,0,8.1,,0,,,2026-12-29-reset-entry.rst (SIGNOFF FAIL on electrical slew; u_write_stage/net263)
2026-12-29,mcr_port,route,full22 (route stage of commit a19f561),29.5,0,,0,,,,2026-12-29-reset-entry.rst (945 s)
2026-12-29,mcr_port,signoff,full22 (ECO stage of commit e429283; 7848 s),31.24,0,9.41,,0,3158.1,21390,2026-12-29-reset-entry.rst (SIGNOFF PASS; 26 checks)
2026-12-29,mcr_top,global,full22,-50.28,-201.64,-41.44,0,,,,2026-12-29-reset-entry.rst (after the setup repair on the new route; 2052 s)
2026-12-29,mcr_top,route,full22,0.34,0,0.45,0,0,6069.6,,2026-12-29-reset-entry.rst (extraction at SS; 0 violations after 5 iterations; 2353 s)
2026-12-29,mcr_top,eco,full22 (seven sessions),4.73,0,9.29,,0,,,2026-12-29-reset-entry.rst (setup after eco5 at SS; hold after the last session at FF in shift)
2026-12-29,mcr_top,signoff,full22 (before the half stage),4.71,0,4.72,,0,6206.0,44394,2026-12-29-reset-entry.rst (SIGNOFF OPEN; 27 checks passing; open on port_buffers; flat timing FAIL on three items)
2026-12-29,mcr_top,half,full22 (stage of commit a3a2eeb by hand; two delay cells out),4.71,0,44.75,,0,,,2026-12-29-reset-entry.rst (extraction at SS)
2026-12-29,mcr_top,signoff,full22 (after the stage half),4.71,0,4.72,,0,6205.8,44392,2026-12-29-reset-entry.rst (SIGNOFF OPEN; 27 checks passing; open on port_buffers; flat timing FAIL on clk_core skew and shift hold)
