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
