run,level,netlist,stage,setup_worst_slack_ns,setup_tns_ns,hold_worst_slack_ns,overflow_gcell_edges,router_violations,cell_area_um2,utilization_pct,record
01,ebp_slice,stand-in,placed,0.032,0,,,,3014,51.6,slice-floorplan.rst
02,ebp_slice,pre-release,placed,0.054,0,,35,,4613,51.9,slice-floorplan.rst
03,ebp_frontend,pre-release,placed,,0,,3,,2581,53.7,frontend-floorplan.rst
04,ebp_top,pre-release,placed,-0.398,-296.96,0.007,,,1047,,top-floorplan.rst
05,ebp_slice,pre-release,routed,,,,35,1656,,51.9,slice-pin-access.rst
06,ebp_slice,pre-release,routed,,,,,1685,,51.9,slice-pin-access.rst
07,ebp_frontend,released,routed,0.089,0,0.003,3,4,2598,53.7,frontend-floorplan.rst
08,ebp_slice,released,routed,0.019,0,0.009,30,4,4622,51.9,slice-pin-access.rst
09,ebp_slice,released,routed,0.023,0,0.011,16,0,4621,51.9,slice-pin-access.rst
10,ebp_frontend,released,routed,0.034,0,0.006,2,0,2584,53.7,frontend-floorplan.rst
11,ebp_top,released,placed,-0.603,-605.15,0.006,,,1136,,top-floorplan.rst
12,ebp_top,released,placed,-0.530,-516.96,0.008,,,1169,,top-floorplan.rst
13,ebp_top,released,placed,-0.885,-413.59,0.008,,,1158,,top-floorplan.rst
14,ebp_top,released,global route,,,,8076,,,,top-floorplan.rst
15,ebp_slice,released,routed,,,,29,33,4620,51.9,slice-floorplan.rst
16,ebp_slice,released,routed,0.024,0,0.004,2,0,4620,51.9,slice-floorplan.rst
17,ebp_top,released,global route,-0.382,-231.33,0.007,1327,,,,top-floorplan.rst
18,ebp_slice,released,routed,,,,2,24,4620,51.9,slice-floorplan.rst
19,ebp_frontend,released,routed,0.067,0,0.011,2,0,2584,53.7,frontend-floorplan.rst
20,ebp_slice,released,routed,,,,2,30,4620,51.9,slice-floorplan.rst
21,ebp_slice,released,routed,0.024,0,0.004,2,0,4620,51.9,slice-floorplan.rst
22,ebp_top,released,global route,-0.455,-329.59,0.007,1027,,,,top-floorplan.rst
23,ebp_top,released,placed,-0.662,-424.41,0.007,,,,,top-floorplan.rst
24,ebp_top,released,placed,-0.428,-324.61,0.008,,,,,top-floorplan.rst
25,ebp_top,released,placed,-0.660,-128.86,0.005,,,1898,77.5,top-floorplan.rst
26,ebp_top,released,placed,-1.069,-473.22,0.005,,,1993,77.6,top-floorplan.rst
27,ebp_top,released,placed,-0.370,-68.86,0.001,,,1577,77.2,top-floorplan.rst
28,ebp_top,released,placed,-0.381,-4.91,0.001,6131,,1579,77.2,top-floorplan.rst
29,ebp_top,released,routed,-0.069,-5.00,0.006,0,0,1879,77.7,top-floorplan.rst
30,ebp_top,released,routed,-0.061,-4.04,0.017,0,0,1788,77.6,top-floorplan.rst
31,ebp_frontend,released,routed,0.068,0,0.008,4,0,2598,53.7,frontend-floorplan.rst
32,ebp_frontend,released,routed,0.053,0,0.017,3,0,2622,53.7,frontend-floorplan.rst
33,ebp_top,released,routed,-0.078,-0.09,0.016,0,0,1755,77.6,top-floorplan.rst
34,ebp_top,released,routed,-0.018,-0.02,0.012,0,0,,,top-floorplan.rst
35,ebp_top,released,routed,-0.010,-0.01,0.008,0,0,1775,77.6,top-floorplan.rst
36,ebp_top,released,routed,0.041,0,0.014,173,0,1765,77.6,top-floorplan.rst
37,ebp_top,released,routed,0.034,0,0.015,,0,,,top-floorplan.rst
38,ebp_slice,released,routed,0.024,0,0.004,,0,,,partition-fixes.rst
39,ebp_frontend,released,routed,,,,,0,,,partition-fixes.rst
40,ebp_frontend,released,routed,,,,,0,,,partition-fixes.rst
41,ebp_slice,released,routed,,,,,51,,,partition-fixes.rst
42,ebp_frontend,released,routed,0.025,0,0.014,,0,,,partition-fixes.rst
43,ebp_slice,released,routed,0.024,0,0.004,,0,,,partition-fixes.rst
44,ebp_top,released,routed,0.029,0,0.014,,0,,,top-ir.rst
45,ebp_slice,released,routed,0.037,0,0.009,,0,,,release-1.1.rst
46,ebp_frontend,released,routed,0.027,0,0.017,,0,,,release-1.1.rst
47,ebp_top,released,routed,0.001,0,0.022,,0,,,release-1.1.rst
48,ebp_top,released,routed,-0.007,-0.01,0.016,,0,,,release-1.1.rst
49,ebp_top,released,routed,0.009,0,0.016,,0,,,release-1.1.rst
50,ebp_top,released,routed,0.003,0,0.016,,0,,,release-1.1.rst
51,ebp_top,released,routed,-0.005,-0.005,0.009,,0,1815,,release-1.1.rst
52,ebp_top,release 1.2 change on run 51,routed,0.0016,0,0.0114,,0,1815,,release-1.2.rst
53,ebp_frontend,release 1.3 macro clock gates,routed,0.0129,0,0.0165,,0,,,power-1.3.rst
54,ebp_slice,release 1.3 macro clock gates,routed,0.0301,0,0.0110,,0,,,power-1.3.rst
55,ebp_frontend,release 1.3 first chain-end rule,routed,0.0192,0,0.0147,,0,,,release-1.3.rst
56,ebp_slice,release 1.3 first chain-end rule,routed,,,,,0,,,release-1.3.rst
57,ebp_top,release 1.3 on runs 55 and 56,routed,0.0106,0,0.0076,,0,,,release-1.3.rst
58,ebp_frontend,release 1.3 chain ends near their ports,routed,,,,,0,,,release-1.3.rst
59,ebp_slice,release 1.3 chain ends near their ports,routed,,,,,34,,,release-1.3.rst
60,ebp_slice,release 1.3 density 0.58,routed,0.0284,0,0.0096,,0,,,release-1.3.rst
61,ebp_top,release 1.3 on runs 58 and 60,routed,,,,,0,,,release-1.3.rst
62,ebp_slice,release 1.3 die at the nearest grid line,routed,,,,,0,,,release-1.3.rst
63,ebp_top,release 1.3 on runs 58 and 62,routed,-0.0030,-0.0030,0.0117,,0,,,release-1.3.rst
64,ebp_top,release 1.3 on runs 58 and 62 with a 30 ps repair margin,routed,-0.0074,-0.0074,,,0,,,release-1.3.rst
65,ebp_slice,release 1.3 chains start and end beside their ports,routed,0.0500,0,0.0088,,0,,,release-1.3.rst
66,ebp_frontend,release 1.3 chains start and end beside their ports,routed,0.0271,0,0.0169,0,0,2720,53.7,release-1.3.rst
67,ebp_top,release 1.3 on runs 65 and 66 with a 20 ps repair margin,routed,0.0205,0,0.0136,,0,,,release-1.3.rst
68,ebp_slice,release 1.3 scan_in minimum delay 40 ps (not kept),routed,0.0511,0,0.0137,,0,,,release-1.3.rst
69,ebp_top,release 1.3 on runs 66 and 68,routed,0.0449,0,0.0146,,0,,,release-1.3.rst
70,ebp_slice,release 1.3 scan_in minimum delay 0 again (the inputs of run 65),routed,0.0500,0,0.0088,0,0,4713,52.0,release-1.3.rst
71,ebp_top,release 1.3 on runs 66 and 70 with the scan ports at the north-west corner,routed,0.0272,0,0.0160,,0,,,release-1.3.rst
72,ebp_top,release 1.3 with synchronizer first stages found by the stitch (slice and front-end laid out again as runs 70 and 66),routed,0.0272,0,0.0160,,0,,,release-1.3.rst
73,ebp_top,release 1.3 on runs 66 and 70 with a 35 ps repair margin,routed,0.0410,0,0.0122,0,0,1799,77.6,release-1.3.rst
74,ebp_slice,release 1.4 grade before the scan order (aeb2fe9),routed,0.0215,0,0.0104,,0,,,scan-order.rst
75,ebp_frontend,release 1.4 grade before the scan order (aeb2fe9),routed,-0.0964,-277.9778,0.0169,,0,,,scan-order.rst
76,ebp_top,release 1.4 grade before the scan order on runs 74 and 75,routed,-0.1113,-0.9919,0.0149,,0,,,scan-order.rst
77,ebp_slice,chains ordered on the detailed placement,routed,0.0196,0,0.0106,,0,,,scan-order.rst
78,ebp_frontend,chains ordered on the detailed placement,routed,-0.0790,-251.9754,0.0171,,0,,,scan-order.rst
79,ebp_top,chains ordered on the detailed placement on runs 77 and 78,routed,-0.1167,-3.2134,0.0148,,0,,,scan-order.rst
80,ebp_slice,release 1.4 at 0.833 ns with the layout inputs of release 1.3 (detailed router 24 on 8 nets),routed,0.0215,0,0.0104,4,0,,,slice-pin-access.rst
81,ebp_slice,release 1.4 with the inner M5 track blocked at the SRAM pins and the straps in front of them cut (not kept: a blockage over a strap),routed,0.0168,0,0.0074,3,0,,,slice-pin-access.rst
82,ebp_slice,release 1.4 with the inner M5 track blocked at the SRAM pins and the straps in front of them cut (detailed router 0),routed,0.0168,0,0.0074,3,0,,,slice-pin-access.rst
83,ebp_slice,release 1.4: scan controls at the shift period in the flow and a 15 ps setup repair margin,routed,0.0351,0,0.0117,,0,,,release-1.4.rst
84,ebp_frontend,release 1.4: one-hot read pointer and bank select register; AXI4 inputs at 545 ps,routed,0.0026,0,0.0151,,0,,,release-1.4.rst
85,ebp_top,release 1.4 on runs 83 and 84,routed,-0.0163,-0.1018,0.0058,,0,,,release-1.4.rst
86,ebp_slice,release 1.4 with the scan order on the final placement,routed,0.0393,0,0.0121,,0,,,release-1.4.rst
87,ebp_frontend,release 1.4 with the scan order; axi_arready from the top's register slice at 500 ps,routed,0.0116,0,0.0047,0,0,2657.0,56.9,release-1.4.rst
88,ebp_top,release 1.4 read address register slice over the whole south margin on runs 86 and 87,routed,-0.0538,-1.9495,0.0131,,0,,,release-1.4.rst
89,ebp_top,release 1.4 register slice over the read address pins and scan data setup cut in func on runs 86 and 87,routed,0.0327,0,0.0047,148,0,1672.4,77.3,release-1.4.rst
90,ebp_slice,release 1.4 with the pin access hook on the scan-ordered slice,routed,0.0296,0,0.0101,0,0,4785.3,55.1,release-1.4.rst
91,ebp_top,release 1.4 on runs 87 and 90,routed,0.0199,0,0.0128,109,0,1666.4,77.3,release-1.4.rst
92,ebp_slice,release 1.5 first build of the unchanged slice (run 90's inputs and layout),routed,0.0296,0,0.0101,0,0,4785.3,55.1,release-1.5.rst
93,ebp_frontend,release 1.5 stop that drains the input buffer and returns that wait in the memory,routed,0.0089,0,0.0105,0,0,2658.0,56.9,release-1.5.rst
94,ebp_top,release 1.5 on runs 92 and 93,routed,0.0308,0,0.0077,23,0,1666.4,77.3,release-1.5.rst
95,ebp_slice,release 1.5 with AO211x2 kept out of synthesis and layout,routed,0.0466,0,0.0074,0,0,4749.1,55.3,release-1.5.rst
96,ebp_frontend,release 1.5 with the return registers as a spare lane,routed,0.0115,0,0.0107,0,0,2659.7,56.9,release-1.5.rst
97,ebp_top,release 1.5 on runs 95 and 96,routed,0.0179,0,0.0093,165,0,1670.0,77.4,release-1.5.rst
98,ebp_top,release 1.5 output hold margin of 20 ps in the flow as a positive minimum delay,routed,0.0168,0,0.0087,,0,,,release-1.5.rst
99,ebp_top,release 1.5 output hold margin of 60 ps as a positive minimum delay,routed,0.0185,0,0.0081,,0,,,release-1.5.rst
100,ebp_top,release 1.5 output hold margin of 45 ps as a later edge on runs 95 and 96,routed,0.0281,0,-0.0054,159,0,1666.4,77.4,release-1.5.rst
