run,commit or description,stage reached,WNS setup ps,TNS setup ps,worst hold ps,overflow,DRC count,cell area um2,utilization pct
001,"netlist of 56,800 cells, clock tree and repair hooks, timing at global route",detailed route,41.0,0.0,10.0,18 edges by 18 tracks,6,9482,59.0
002,"as 001 with the macro spacing fix, sign-off timing",GDS,43.5,0.0,4.0,19 edges by 19 tracks,0,9449.7,58.9
003,"netlist of 57,939 cells, chain spill and scan_out buffers, sign-off timing",GDS,51.8,0.0,-0.2,67 edges by 67 tracks,0,9763.1,59.1
004,"netlist of 57,696 cells (12,053 flops), stitch refused, 12,053 flops over 24 chains of 500",global placement,,,,,,,
004a,"as 004 with chains of 503 in a scratch area, hold margin 20 ps, sign-off timing",GDS,36.1,0.0,10.1,91 edges by 91 tracks,0,10484.7,60.6
004b,"as 004 with chains of 503 in a scratch area, hold margin 15 ps, sign-off timing",GDS,52.4,0.0,10.9,85 edges by 85 tracks,0,10039.5,59.4
005,"commit 792955f: RTL of 57,076 cells (11,778 flops), 26 scan chains",GDS and whole sign-off,49.3,0.0,3.1,73 edges by 73 tracks,0,10101.6,59.5
006,"commit a72a362: M5-to-M8 stacks capped at six rows",GDS and whole sign-off,43.0,0.0,6.3,54 edges by 54 tracks,0,10101.6,59.5
007,"commit aa205eb: 50 ps clock slew limit at SS, tree cells at 6% of their capacitance limit, clean build folder",GDS and whole sign-off,46.2,0.0,11.0,58 edges by 61 tracks,0,10065.0,59.4
008,"commit b1fdae4: release run, ENABLE fix, fixed core outline, --release",GDS and whole sign-off,54.6,0.0,2.1,57 edges by 61 tracks,0,10075.0,59.5
009,"commit 1d97283: release 1.1 run, 144 clock gates, macro gates as tree sinks with a held BUFx12, --release (figures recorded at 74dd242)",GDS and whole sign-off,49.8,0.0,11.1,161 edges by 168 tracks,0,10782.3,61.7
010,"commit 99ec23b: release 1.2 run, ECO 1 on the 1.1 routed database (49 cells added, 2 tie cells removed, 77 nets rerouted), both levels at --release",ECO and whole sign-off of both levels,49.8,0.0,11.1,none (incremental route of 77 nets),0,10786.7,61.7
011,"commit 507912e: 1.1 GHz grade at 909 ps, B register, scan_en given the whole period and the slave's inputs hold-repaired 10 ps early in the flow, channel hooks (flow run 4); whole sign-off without record",GDS and whole sign-off,56.8,0.0,12.4,none reported,0,10526.4,61.1
012,"commit 4701d67: release 1.3 run, 1.1 GHz grade from RTL (routed DEF equal to run 011's), --release",GDS and whole sign-off,56.8,0.0,12.4,none reported,0,10526.4,61.1
013,"commit 4e22f02: release 1.4 run, 44 spare groups (746 cells, 79 flops) placed after global placement, scan_en free in shift, --release",GDS and whole sign-off,38.8,0.0,9.5,none reported,0,10539.2,61.1
014,"commit ebde22e: release 1.5 run, ECO 2 (CONFIG.NO_PREFETCH) on the routed layout of 1.4 with ten spares, 20 nets rerouted with every other net held, both levels --release",ECO stage and whole sign-off of both levels,38.4,0.0,9.2,none reported,0,10539.2,61.1
015,"commit 52808cc: release 1.6 run, compact derivative of 1.5 (core 223.452 x 149.040 um, pair channels 9.79 um, clock tree built to 45 ps, 40 spare groups), the three levels --release; layout equal to the --record run at 6f65de3",GDS and whole sign-off of three levels,46.3,0.0,10.9,"210 edges, 4 and 4 tracks over",0,10667.1,70.4
016-1,"wide derivative, first floorplan as planned (one ring row of 256x128 pairs under a 181.7 x 75.6 um band), netlist e9866a9b",placement,-117.2,,,,,,
016-2,"as 016-1 with setup repair on the legal placement",global route,0.0,,,"395 edges, 4 and 4 tracks over, all vertical overflow at the channel mouths",,,
016-3,"as 016-2 with soft keep-outs of 20 x 8.64 um over the four channel mouths",global route,-120.7,,,"161 edges, 4 and 4 tracks over",,,
016-4,"as 016-3 with the collar registers that drive a port kept out of the channel fences",global route,0.0,,,"204 edges, 4 and 4 tracks over",,,
016-5,"as 016-4 with a held buffer feeding each ring macro clock gate at its channel's north end",detailed route,44.5,0.0,7.9,"230 edges, 4 and 4 tracks over",0,,
016,"commit d50cbc8: wide derivative on main (netlist c6632944 with the 256x128 derate), settings of 016-5, whole sign-off --release (all but record) and --record SIGNOFF PASS",GDS and whole sign-off of the wide level,26.8,0.0,13.2,"203 edges, 4 and 4 tracks over",0,10177.3,60.1
017,"commit bb8ff3c: release 1.7 run, make signoff from an empty build folder, four levels --release (routed DEF 52f9da24, 3e446543, e0108f42, 73151ed8), IR at full macro activity on each; wide figures",GDS and whole sign-off of four levels,26.8,0.0,13.2,"203 edges, 4 and 4 tracks over",0,10177.3,60.1
018,"commit 0b1e416: release 1.8 run, make signoff in a fresh clone from an empty build folder (builds, IR, scripts), the four whole sign-offs --release in that clone (routed DEF 1901abd9, c2b839c3, c863c2f7, 52b92f3c); block figures, SIGNOFF PASS",GDS and whole sign-off of four levels,33.9,0.0,12.7,"169 edges, 3 and 4 tracks over",0,10562.4,61.1
018-eco2,"run 018: the ECO level laid out by the block's flow from its patched netlist (DEF c2b839c3); record renewed by --only routing,slack --record",GDS and whole sign-off,57.9,0.0,12.1,"126 edges, 3 and 4 tracks over",0,10578.4,61.2
018-compact,"run 018: the compact level laid out again from the patched netlist (DEF c863c2f7); record renewed by --only routing --record",GDS and whole sign-off,53.7,0.0,9.1,"260 edges, 4 and 5 tracks over",0,10695.1,70.5
018-wide,"run 018: the wide level laid out again from its mended RTL (DEF 52b92f3c), SIGNOFF PASS",GDS and whole sign-off,44.9,0.0,6.7,"250 edges, 5 and 4 tracks over",0,10248.7,60.3
019,"commit ba2c18e: release 1.8 run, make signoff in a fresh clone from an empty build folder, exit 0 in 11,506 s, four levels SIGNOFF PASS --release (routed DEF 1901abd9, c2b839c3, c863c2f7, 52b92f3c, as run 018); block figures",GDS and whole sign-off of four levels,33.9,0.0,12.7,"169 edges, 3 and 4 tracks over",0,10562.4,61.1
