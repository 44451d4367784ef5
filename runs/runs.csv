run,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,note
R001,pads and macros,place,,,,,,,,pad ring and grid built before the RTL top existed; check_floorplan found supply pads dealt by kind to one side each
R002,pads and macros,place,,,,,,,,static VDD drop 17.1 mV at a 151.2 um mesh pitch and 9.5 mV at 75.6 um (128 mW)
R003a,RTL LINKS=24,place,-9.10,-16654,-0.62,27% of die; 152414 tracks over 115%,,1302349,69.5,first placement; link pads on north; 10 um TopMetal1 every 75.6 um
R003b,RTL LINKS=24,place,-9.03,-22403,-0.63,27% of die; 127937 tracks over 115%,,1303779,69.6,links on east south west only
R003c,RTL LINKS=20,place,-6.20,-10638,-0.70,18% of die; 56166 tracks over 115%,,1119243,64.6,start utilization 61.3 %
R003d,RTL LINKS=20,place,-6.20,-10638,-0.70,15% of die,,1119243,64.6,Metal1 also for signals
R003e,RTL LINKS=24,place,-5.19,-18062,-0.68,24% of die; 108954 tracks over 115%,,1265161,68.5,current flow; func_a figures at slow corner
R004,RTL LINKS=24,place,-3.69,-272,-0.65,7% of die; 21262 tracks over 115%,,1233799,67.7,link groups held in their regions (func_a at slow corner)
R005a,RTL LINKS=24,cts,-2.17,-211,0.016,,,1309064,69.7,first clock tree; core_clk latency 5.76-7.30 ns skew 1.54 ns (flow mode)
R005b,RTL LINKS=24,cts,-3.85,-347,0.103,,,,,buffers 500 um apart; core_clk latency 3.33-4.70 ns skew 1.37 ns (flow mode)
R006,RTL LINKS=24,cts,,,,,,,,equivalence: placed and clock-tree netlists equivalent with scan_en 0; stitched netlist failed until the scan_en pad was opened
R007,RTL LINKS=24,floorplan,,,,,,1126617,60.9,core 10 um from the pads (1984.32 x 1980.72 um); ring over the outer rows; straps to the north and south pad rails added
R008a,RTL LINKS=24,place,-1.181,-23.3,-0.654,4% of die; 11034 tracks over 115%,,1230829,63.6,speed goal; new core; gather region; setup repair taken back (func_a at slow corner)
R008b,RTL LINKS=24,place,-0.023,-0.246,-0.663,9% of die; 33757 tracks over 115%,,1251941,64.1,read flops fixed at the macro pins; setup repair kept (func_a at slow corner)
R009a,RTL LINKS=24,place,-0.742,-30.56,-0.706,8% of die; 26912 tracks over 115%,,1259094,64.3,column gap 100 um kept clear; west margin 60 um (flow mode)
R009b,RTL LINKS=24,place,0.460,0,-0.668,8% of die; 25333 tracks over 115%,,1251203,64.1,gap 40 um kept clear; recorder channels 110 um; gather channel 200 um (flow mode)
R009c,RTL LINKS=24,place,-1.046,-6.524,-0.660,7% of die; 16411 tracks over 115%,,1236777,63.7,passages beside the bank rows at most 50 % full; setup repair taken back (flow mode)
R009d,RTL LINKS=24,place,0.215,0,-0.663,7% of die; 18269 tracks over 115%,,1254540,64.2,repair without downsizing; func_b +0.446 ns (func_a at slow corner)
R010,RTL LINKS=24,place,0.295,0,-0.670,none over capacity at placement; 6308 gcell edges over adjusted capacity by 10976 tracks (all with free tracks),,1218186,63.3,macro columns at the core edges; groups in the south strip; added buffers join their loads group (func_a at slow corner; func_b +0.332)
R020a,RTL LINKS=24,cts,0.028,0,0.099,,,1289734,69.2,R004 placement; trunk with group branches and four taps; core_clk 3.35-3.91 ns skew 0.56 ns (func_a slow); hold buffers 1.36 %
R020b,RTL LINKS=24,cts,0.194,0,0.086,,,1298181,65.3,R009 placement; nine taps; core_clk 3.32-4.40 ns skew 1.08 ns (3.01-3.66 ns skew 0.66 ns with clock layers); shift hold -2.35 ns; hold buffers 1.86 %
R021a,RTL LINKS=24,route,-4.610,-52.7,-0.236,8% of die; 22600 tracks over 115%,,,,global route of R020a; stopped before detailed routing
R021b,RTL LINKS=24,route,-6.723,-128.3,-0.806,8% of die; 23806 tracks over 115%,,,,global route of R020b; 2431 nets across the bank rows over 1539 tracks; stopped before detailed routing
R020c,RTL LINKS=24,cts,0.014,0,0.099,,,1293224,65.2,R010 placement; core_clk 3.53-4.32 ns skew 0.79 ns (3.24-3.68 ns skew 0.44 ns with clock layers); func_b +0.032; shift hold -2.19 ns; hold buffers 1.60 %
R021c,RTL LINKS=24,route,-2.339,-15.945,-0.559,4% of die; 14414 tracks over 115%,,,,global route of R020c; 1690 nets across y 1238 um over 1346 tracks (1071 after placement); stopped before detailed routing
R022,RTL LINKS=24,cts,0.014,0,0.099,,,1293428,65.2,flow mode keeps hold on the synchronizer inputs; shift hold -2.19 to -0.484 ns (TNS -6.6 ns, up_rx input flops and sched reset removal); hold buffers 1.61 %
R011,RTL LINKS=24,place,0.349,0,-0.656,none over capacity at placement; after the tree 3% of die 8903 tracks over 115% (1740 nets across y 1015 um over 1346 tracks),,1218014,63.3,gather in the channel foot and a band on the strip; scheduler and register port below it; groups at 72 %; after the tree +0.006/+0.100 (func_a and func_b at placement +0.349)
R023,RTL LINKS=24,route,,,,4% of die (global route of R022),11338,,,probe outside the flow: detailed route past the overflow stopped after 7 passes (9032 shorts 2268 spacing); extraction refused
R030a,RTL LINKS=24,place,-2.284,-63.8,-0.653,3% of die; 6917 tracks over 115%,,1219554,63.3,floorplan three: one macro column; scheduler spread across the column
R030b,RTL LINKS=24,place,0.034,0,-0.665,hot spots at the channels' east ends,,1229603,63.5,gather and scheduler held in the east strip
R030c,RTL LINKS=24,place,0.230,0,-0.634,2% of die; 3210 tracks over 115%,,,,gather in the west strip and scheduler in the east
R030d,RTL LINKS=24,place,-0.222,-0.557,-0.662,2% of die; 3331 tracks over 115%,,,,column at 580 um; channel heights by pin nets
R030e,RTL LINKS=24,place,-0.203,-0.318,-0.648,channels over by 9169 tracks,,,,lane under the corner macro; density caps at the channel ends
R030f,RTL LINKS=24,place,0.068,0,-0.656,channels 70 to 108 um,,,,receive buffer beside the corner macro; north strip 70 um
R031,RTL LINKS=24,route,-0.580,-14.6,-0.072,no overflow,0,1298230,65.3,first detailed route; flow mode at global route; 11 min
R032,RTL LINKS=24,signoff,-0.671,,-0.827,,0,,,sign-off on R031: setup func_a slow; hold shift slow; parasitics names; ports on TopMetal2
R033,RTL LINKS=24,route,-2.123,-30.4,-0.381,overflow,,,,regions for register port and uplink; taken back
R034,RTL LINKS=24,route,-0.683,-4.0,-0.103,no overflow,0,1318976,65.8,flow of this commit; shift hold stage; flow mode after extraction
R035,RTL LINKS=24,signoff,-0.894,-11.21,-0.427,no overflow,0,1318976,65.8,full sign-off of commit 7424e0d: setup func_a slow; hold shift fast; recovery -0.577
R036,RTL LINKS=24,eco,-1.215,-7.8,-0.181,,0,,,routed ECO trial; 9978 nets rerouted; not kept
R037,RTL LINKS=24,gds,,,,,,,,Activ and metal fill after the seal ring; kit density deck passes but Metal2 (31.5 %)
R041,RTL LINKS=24 frozen (22 supply pads),place,0.211,0,-0.663,5153 gcell edges over by 15763 tracks,,1220099,64.5,freeze outline 2625.5 um die with 24 sites a side; start 62.1 %; rst_n at the north end of the west side (func_a at slow corner)
R042,RTL LINKS=24,sim,,,,,,,,rate switch with SDF delays on R035: core_clk low 2.066 ns slow and 2.405 ns fast (input pad 1.11 and 0.87 ns; select and tree up to 0.23 ns); up_tx_clk lost at slow; passes without delays
R040,RTL LINKS=24,synth,-0.432,-1.735,,,,,,RTL for closure: register port pipelined; reset release hops; recorder write sets and bank data registers; 30 mA upstream transmit pads; 58067 cells and 1002527 um2 of logic; equivalent; bench coverage and mutants pass; no layout yet
R044a,RTL LINKS=24,route,-0.325,-1.26,0.083,no overflow,0,1347150,66.5,repair after global route on R035's clock tree; flow mode after extraction; hold margin 0.05 took 1980 hold buffers (3.528 %)
R044b,RTL LINKS=24,eco,-1.432,-42.86,-0.143,,0,1324356,66.0,routed ECO on R035 at sign-off; 1109 nets routed again; new cells drawn into full regions; hold buffers 2.086 %
R044c,RTL LINKS=24,eco,-0.998,-25.34,-0.132,,0,1324307,66.0,routed ECO on R035 at sign-off (committed version); hold met but lnk_rx in shift; slew 60 and load 52 pins; hold buffers 2.086 %
R044d,RTL LINKS=24,eco,-0.486,-5.04,0.045,,0,1305869,65.5,place to ECO from R035's floorplan with root delays and no neighbour buffering; uncommitted clock tree stage; hold met everywhere; hold buffers 1.942 %
R044e,RTL LINKS=24,eco,-0.486,-5.31,0.045,,0,1306136,65.5,ECO of R044d in two rounds with 15 % margins; no better at sign-off
R044f,RTL LINKS=24,eco,-1.342,-38.42,-0.133,,0,1325817,66.0,ECO of R035 in two rounds with 15 % margins; 1534 nets routed again; no better at sign-off; hold buffers 2.087 %
R045,RTL LINKS=24,gds,,,,,0,,,Metal2 band fill on the layout of R035 (macros and I/O cells included); Metal2 52.62 %; sign-off DRC finds no marker
R043a,RTL LINKS=24 frozen (22 supply pads),route,-0.314,-0.77,0.058,no overflow,0,,,clock tree with own trees under the link group gates (v8); core_clk 2.943-3.458 ns skew 0.515 func_a slow on sign-off extraction; func_b 3.523 ns; shift spi_clk port skew 1.68 ns
R043b,RTL LINKS=24 frozen (22 supply pads),route,-0.212,-0.66,0.017,no overflow,0,,,wide rule on trunk branch and tap nets (v10); core_clk skew 0.574 ns on the flow extraction; not kept
R043,RTL LINKS=24 frozen (22 supply pads),route,-0.207,-0.84,0.038,no overflow,0,1304020,66.7,kept tree (v11); core_clk 2.897-3.465 ns skew 0.567 func_a slow on sign-off extraction; func_b 3.526 ns; up_clk 0.622-0.685 ns at fast; shift port skew 1.30 ns
R043c,RTL LINKS=24 dd79a10 (22 supply pads),route,-1.161,-8.00,-0.432,19921 gcell edges over by 84737 tracks,,1410094,69.5,new netlist with write sets and hops in regions; start 63.4 %; placement setup -2.740 ns (recorder read path); stopped after global route
R046,RTL LINKS=24 a1878b5 (22 supply pads),signoff,-1.091,-33.13,0.004,150 gcell edges over after the repair's incremental route,0,1387348,68.9,first routed chip on the freeze outline; setup func_a in the memory window select; recovery and hold met everywhere; core_clk 2.77-3.43 ns skew 0.642 ns at slow; hold buffers 1.642 %; DRC and LVS clean
R050,RTL LINKS=24 ba02272,synth,-0.208,-1.009,,,,,,memory window request and its decoded selects registered at each owner (recorder; gather; scheduler; both upstream buffers); window access one core cycle longer; 57960 cells and 1001615 um2 of logic; equivalent; bench 15 of 15; coverage 99.40 % and 98.15 %; mutants 26/30 and 16/20; no layout yet
R051a,RTL LINKS=24 a1878b5 (22 supply pads),global route,-0.508,-2.94,-0.192,1403 tracks over after the repair's incremental route,,1368738,68.4,placement to global route from R046's floorplan with the 30 transmit delay cells and their nets held; up_tx window in func_a +0.097 ns setup at slow (up_tx_d[1]) and +0.123 ns hold at fast (up_tx_d[0]); TX_DELAY_COUNT stays 6; hold buffers 1.494 %
R051b,RTL LINKS=24 a1878b5 (22 supply pads),global route,-0.398,-0.67,-0.289,1702 tracks over after the repair's incremental route,,1386552,68.9,R046's route stage repeated with a report per step; +0.169 ns after repair_design and +0.036 ns after hold repair; legalization moved the repair's cells up to 862 um; the incremental route lost 0.434 ns; hold buffers 1.600 %
R051c,RTL LINKS=24 a1878b5 (22 supply pads),global route,-0.032,-0.03,-0.118,2389 tracks over after the repair's incremental route,,1386552,68.9,route stage with new cells in link groups only where they stand (committed); largest move 41 um; func_b slow +0.049 ns; hold buffers 1.600 %
R051d,RTL LINKS=24 a1878b5 (22 supply pads),global route,-0.649,-1.68,-0.249,1963 tracks over after the repair's incremental route,,1368738,68.4,as R051c on R051a's clock tree (R051a itself -0.508 ns); largest move 40 um against 1452 um; hold buffers 1.494 %
R051e1,RTL LINKS=24 a1878b5 (22 supply pads),global route,-1.174,-41.39,-0.309,2713 tracks over after the repair's incremental route,,1378989,68.7,setup margin 0.2 ns and no down-sizing in both repairs; group step drew registers up to 921 um into regions and legalization alone lost 0.775 ns; not kept
R051e2,RTL LINKS=24 a1878b5 (22 supply pads),global route,-0.220,-0.22,-0.416,903 tracks over after the repair's incremental route,,1378799,68.7,as R051e1 changing only cells of failing paths; not kept
R051e3,RTL LINKS=24 a1878b5 (22 supply pads),global route,-0.206,-0.54,-0.508,2114 tracks over after the repair's incremental route,,1378345,68.6,hold repair first then setup on the routed nets and a second incremental route; the second setup repair changed nothing; not kept
R051e4,RTL LINKS=24 a1878b5 (22 supply pads),global route,-0.912,-2.67,-0.550,1317 tracks over after the repair's incremental route,,1378325,68.6,no setup repair; not kept
R051e5,RTL LINKS=24 a1878b5 (22 supply pads),global route,-0.513,-12.93,-0.928,1744 tracks over after the repair's incremental route,,1378755,68.7,as R051c with R051e2's settings and a setup margin of 0.4 ns; not kept
R051e6,RTL LINKS=24 a1878b5 (22 supply pads),global route,-0.673,-2.68,-0.124,1653 tracks over after the repair's incremental route,,1386559,68.9,as R051c with hold repair keeping 0.1 ns of setup; one more hold buffer and 0.64 ns worse than R051c; not kept
R051e7,RTL LINKS=24 a1878b5 (22 supply pads),global route,-0.978,-7.38,-0.290,2583 tracks over after the repair's incremental route,,1378989,68.7,as R051c with R051e1's settings; 673 cells sized up; not kept
R051e8,RTL LINKS=24 a1878b5 (22 supply pads),global route,-1.890,-23.60,-0.032,3157 tracks over after the repair's incremental route,,1377743,68.6,as R051e7 on R051a's clock tree; 528 cells sized up; +0.099 ns before the incremental route; not kept
R052,RTL LINKS=24 a1878b5 (22 supply pads),global route,-0.172,-0.61,-0.071,123 gcell edges over after the repair's incremental route,,1380278,68.7,cells at the recorder macro pins and the pairs' write sets in their channels (trial 6: committed placement through the route stage of b7818c1); no read pin over 64 fF (R046 58); 8 write data pins of recorder 6 over slew up to 0.82 ns (R046 54 input pins); setup -0.172 ns against -0.032 ns for R046's clock tree through the same route stage (R051c)
R051f,RTL LINKS=24 a1878b5 (22 supply pads),global route,-1.409,-5.05,-0.065,11391 gcell edges over before the repair,,1386309,68.9,trial with a held buf_4 after each transmit delay element and the recorder pin cells of another change; up_tx window in func_a +0.411 ns setup at slow (up_tx_d[1]) and +0.091 ns hold at fast (up_tx_d[0]); not kept
R053,RTL LINKS=24 a1878b5 (22 supply pads),global route,-1.889,-94.14,-0.035,,,1381633,68.7,clock tree trials on the placement of R046; none kept; taps as own trees (trial g) core_clk 2.565-3.300 ns skew 0.735 ns at slow on the global routes against 2.776-3.477 ns and 0.701 ns for R046; link group trees 0.06-0.07 ns wide; recorder-side taps 0.4-0.6 ns; skew stays 0.642 ns
R054,RTL LINKS=24 a1878b5 (22 supply pads),gds,,,,,,,,Metal2 fill kept out of the SRAM and I/O cells on the layout of R046; density deck finds no marker; Metal2 37.46 % against 35 %
R055,RTL LINKS=24 82c8466,synth,,,,,,1007328,63.6,recorder access staged before the write sets and window read captured on its edge; per-pair read registers tried first took the start to 64.5 %; bench 15 of 15; netlist equivalent
R056,RTL LINKS=24 c5de2f5 (22 supply pads),signoff,0.228,0.00,-0.012,no overflow,0,1399006,69.2,flow timed at sign-off's wire corners; recorder access staged and window read captured on its edge; logic kept 40 um off recorders 6 and 7; detailed route clean in 5 minutes; setup met in every mode and corner; hold -0.012 ns on one shift hop at fast; core_clk skew 0.650 ns and insertion 3.575 ns at slow; clock-pin slew 167 ps on 10 pins at typical; 9 slew and 12 load pins; hold buffers 1.672 %
R057,RTL LINKS=24 c5de2f5,bench,,,,,,,,"mutant survivors of R056 traced: none of the 8 changes a pin without delays or assertions; testbench checks added (halted blocks and COUNT1 past 16, reply faults and LINK_STATE on all 24 links, rst_n in test mode, lnk_tx edges on clock edges) and a proof of the transmit frame bound; sign-off draw 26/30 and 16/20; third draw 25/30 and 13/20 to 28/30 and 16/20; bench 30.8 s of simulation"
R058,RTL LINKS=24 68ef098 (22 supply pads),signoff,0.395,0.00,0.038,no overflow,0,1395542,69.1,tree buffers settled at the middle of their loads after the tree builder had moved them up to 850 um; far registers of a leaf on a leaf of their own; routed ECO repairs slew and load and binds its scenes to each round's extraction (two rounds); SIGNOFF run: setup and hold met in every mode and corner; core_clk 2.847-3.432 ns skew 0.585 ns at slow; no slew or load pin over; hold buffers 1.479 %; IR 0.37/0.44 %
R059,"RTL LINKS=24 68ef098 + eco/ (release 1.1, ECO 2d7158f)",signoff,0.395,0.00,0.038,no overflow,0,1395582,69.1,"up_clk duty-cycle restore (AND of the pad and a two-cell delayed copy) as a functional ECO on R058: 3 cells added, none moved, 4 nets routed again, 2 minutes; SIGNOFF PASS of its own configuration from a clean clone (frozen ports, pins, pin order, outline, placement); with the layout delays up_tx_clk 5.022/4.978 ns at slow and 5.111/4.889 ns at fast, every status record back; up_clk +1.015 ns at slow and +0.440 ns at fast, skew 0.159 ns; receive hold +1.369 ns at fast; flow extraction now takes the LEF via resistance (2 ohm vias before)"
R060,"RTL LINKS=24 68ef098 + eco/ (9ec7379, clean clone)",signoff,0.395,0.00,0.038,no overflow,0,1395582,69.1,"make signoff from a clean clone with an empty build folder: release 1.0 rebuilt and SIGNOFF PASS, ECO rebuilt with the same DEF and SIGNOFF PASS of its configuration, every recorded figure equal; own scripts of both pass except the four listed rate-switch runs with delays; 3 h 38 min"
R062,"RTL LINKS=24 4d15838 (release 1.2, first layout)",signoff,0.301,0.00,0.042,no overflow,0,1350188,67.9,"WNS and hold from the routed ECO's extraction; trees of least depth under every tap and gate, sized by load (778 buf_4, 874 buf_8, 218 buf_16 against 1,270 buf_16 and 1,082 buf_8); branches balanced again on the routed ECO's extraction; LEF via resistance and no port nets in the flow's SPEF; core_clk 2.550-2.959 ns skew 0.409 ns at slow; clock network 37.2 mW, total 126.7 mW; sign-off FAIL clocks: 3 clock pins at 217 ps at typical under a leaf spanning the macro column; run stopped before DRC, IR, mutants and netlist bench"
R063,"RTL LINKS=24 c31bf03 (release 1.2)",signoff,0.468,0.00,0.071,no overflow,0,1358202,68.1,"leaves within 200 um, recorder gates kept inside their tap's tree, routed ECO sizes up tree buffers over 0.19 ns of slew; SIGNOFF PASS with goals (clock network 37.0 mW, total 126.6 mW, setup +0.468 ns); core_clk 2.568-2.953 ns skew 0.385 ns at slow, flow's extraction within 1.0 % and 10 ps; up_clk tree below the restore 0.479-0.563 ns at fast; hold buffers 1.763 %; IR 0.41/0.37 %; clean clone rebuilt the same DEF"
R064,"RTL LINKS=24 644ac5e at 5.555 ns (081ffd4 constraints)",global route,-0.964,-164.89,-0.002,no overflow,,1341275,67.7,"release 1.2's design and flow at 180 MHz, measured before any change: 476 failing endpoints in func_a at slow, SRAM access 320 (-0.559 ns), reset recovery 153 (-1.203 ns), upstream 3 (-1.000 ns); multiplier, CRC and scheduler pass"
R065,"RTL LINKS=24, flow trial",global route,-0.343,-6.25,-0.002,overflow,,1399118,69.2,"data nets held to 1.0 ns of slew, SRAM pins pulled up three tree levels; 6,000 more cells overflowed global routing west of the gather banks"
R066,"RTL LINKS=24, flow trial",global route,-1.333,-10.24,0.024,no overflow,,1366693,68.3,"slew limit 1.5 ns; a bank's capture flop left at 3.15 ns of slew; a second repair pass on its database took -1.716 to -0.112 ns"
R067,"RTL LINKS=24, flow trial",global route,-1.070,-80.58,-0.070,no overflow,,1369442,68.4,"second repair round; each SRAM pin on a buffer of its own hung on an upper tree net: bank 1 clocked at 3.430 ns over a 1.55 ns slew"
R068,"RTL LINKS=24, flow trial",global route,-1.219,-21.91,-0.060,no overflow,,,,"SRAM pins fed over branches of their own, leads 0.39 to 0.56 ns against 0.55 ns asked"
R069,"RTL LINKS=24, flow trial",routed ECO,0.064,0.00,0.014,no overflow,0,1357186,68.1,"WNS and hold from the routed ECO's extraction; clock-tree check fails: core_clk 3.222 ns (three SRAM branches on the core test mux), recorder 7's macro pin 0.289 ns at typical"
R070,"RTL LINKS=24, flow trial",routed ECO,-0.401,,0.001,no overflow,0,,,"SRAM branches below the root buffer, recorder gates fed over branches; transmit buffer's lead 0.367 ns over a six-buffer branch"
R071,"RTL LINKS=24, flow trial",routed ECO,,,,no overflow,58,,,"setup repair to 0.2 ns at every stage; the routed ECO left 58 router violations and stopped"
R072,"RTL LINKS=24, flow trial",routed ECO,,,,no overflow,37,,,"repeaters over 1,500 um; branches from the net expected earliest; the ECO added 904 buffers on SRAM paths and stopped at 37 router violations"
R073,"RTL LINKS=24, flow trial",route,-1.144,-61.61,-0.181,no overflow,0,,,"SRAM and gate branches on the trunk slowed its last net by 0.4 ns; stopped before the ECO"
R074,"RTL LINKS=24, flow trial on 7 threads",routed ECO,0.047,0.00,-0.016,no overflow,0,,,"SRAM root beside the core test mux, leads 1.0 to 1.28 ns; recorder 7's macro pin 0.367 ns at typical; up_tx_d[2] output hold -0.016 ns at fast"
R075,"RTL LINKS=24, flow trial",routed ECO,0.050,0.00,0.060,no overflow,0,,,"up_tx_clk's pad one level up its tree, third ECO round; partial sign-off: slack and clocks pass, electrical fails on recorder 7's macro clock pin (0.636 ns against 0.595 ns at slow)"
R076,"RTL LINKS=24 f399617 (release 1.3, 180 MHz)",signoff,0.067,0.00,0.065,no overflow,0,1385893,68.8,"release 1.3: mode A at 5.555 ns; SRAM root beside the core test mux, recorder gates beside their macros and joined to their region, routed ECO routes its violations again; SIGNOFF PASS with goals and frozen against release 1.2; core_clk 2.585-3.023 ns skew 0.438 ns at slow; clock pins at typical 118/103/105 ps; 180 MHz power 156.7 mW, clock network 46.3 mW (make power-grade); mode B 93.6 mW; hold buffers 1.226 %; IR 0.38 %; clean clone rebuilt the same DEF"
R077,"RTL LINKS=24 7c00915 (the four mends), R076's flow",routed ECO,-0.716,-14.51,-0.016,no overflow,3563,,68.4,"first ECO round at a 0.25 ns setup margin added 1,373 cells and routed 4,430 nets again; 3,563 router violations in the status banks' west mouth, 5,875 after routing them again, then a congestion stop"
R078,"RTL LINKS=24, R077's route",routed ECO,0.027,0.00,0.058,no overflow,0,,,"ECO alone at a 0.1 ns setup margin: 334 and 82 new cells in two rounds, 971 and 267 nets routed again, 0 router violations"
R079,"RTL LINKS=24, flow trial",routed ECO,-0.083,,0.062,no overflow,0,,,"status banks' west mouth of 150 um at 50 % density, margin 0.1 ns; routed -0.613 ns; one ECO round left -0.254 ns, three rounds -0.083 ns; not kept"
R080,"RTL LINKS=24 b5440fe",signoff (partial),0.027,0.00,0.058,no overflow,0,,,"clean rebuild of R077 and R078 (final DEF 353443ea...); sign-off slack passed; project clock-tree check: core_clk skew 0.545 ns at slow against 0.45 ns, tap 7 2.481 to 2.775 ns; run stopped for R081"
R081,"RTL LINKS=24 78793f3 (release 1.3, 180 MHz, the four mends)",signoff,0.048,0.00,0.095,no overflow,0,1387890,68.9,"R080 plus the clock balance after the ECO (two delay buffers at tap 7); SIGNOFF PASS with goals and frozen against release 1.2; core_clk 2.688-3.025 ns skew 0.337 ns at slow; clock pins at typical 104/118/65 ps; 180 MHz power 158.2 mW, clock network 47.0 mW (make power-grade); mode B 94.3 mW; hold buffers 1.392 %; IR 0.45 %; timed rate switch: one timing-check violation outside the excused flops at slow (scan data pin); clean clone under CI rebuilt the same DEF"
R082,"RTL LINKS=24 78793f3 RTL, this commit's flow",signoff,0.032,0.00,0.090,no overflow,0,1393189,69.0,"pad ring with a 1 um I/O filler beside every supply pad (Cnt.b where VDD and IOVDD pads abutted other pads, unseen by sign-off); ECO balance keeps pins on a removed delay buffer's input net; final DEF 954c1568...; SIGNOFF FAIL 29 passed: frozen pins (58 ports moved up to 8 um) and clock-pin slew 162.38 ps at one register listed; flow setup -0.097 ns at 5.555 ns; core_clk skew 0.351 ns (flow)"
R083,"RTL LINKS=24 78793f3 RTL, this commit's flow",signoff,0.086,0.00,0.090,no overflow,0,1393831,69.0,"R082 plus: routed ECO moves a register clock pin over the routed slew limit under a buf_16 to a nearer leaf of its branch (cmd_data_q[7], 162.38 ps typ on R082, now 132.9 ps worst); own bond pad layout (kit bondpad cell, full Metal2-TopMetal1, 7 um exit band) clear of Pad.fR/kR/d1R; final DEF 13f08dc2...; SIGNOFF OPEN 29 passed, frozen pins listed; flow setup -0.002 ns at 5.555 ns; core_clk skew 0.318 ns (flow); upstream-clock-slow passes (no timing-check violation outside the excused flops)"
