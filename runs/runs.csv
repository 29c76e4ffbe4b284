run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
place_01,place_detail,0.059,0.000,0.059,0,,672965
place_01b,place_detail,-0.307,-0.741,0.060,0,,687457
place_02,place_detail,0.083,0.000,0.196,0,,686201
place_03,place_detail,-0.072,-0.814,0.102,0,,684831
place_04,place_detail,-0.177,-0.327,0.266,0,,648667
cts_01,cts,0.249,0.000,0.100,,,669960
route_01,route,-1.746,-462.920,0.014,0,0,685954
cts_02,cts,0.129,0.000,0.100,,,747258
route_02,global_route,-0.656,-16.158,0.107,2,,762074
route_03,global_route,-1.894,-107.785,0.107,2,,763829
route_04,route,-1.03,,0.10,2,0,763829
place_05a,place_detail,-2.007,-444.230,0.343,0,,715232
place_05b,place_detail,0.004,0.000,0.277,0,,647742
place_05,place_detail,-0.421,-8.931,0.390,0,,717991
route_05a2,global_route,-0.638,-0.638,0.104,0,,776108
route_05a3,route,0.29,0.000,0.10,0,0,755522
route_05a6,route,0.29,0.000,0.12,0,0,767172
place_06,place_detail,-1.141,-67.849,0.256,0,,726208
route_06,route,0.038,0.000,0.099,0,0,769177
route_07,route,0.113,0.000,0.098,0,0,757133
signoff_01,signoff,0.209,,0.093,0,0,769177
route_08,route,0.628,0.000,0.112,20850,0,776572
route_09,route,0.078,0.000,0.122,12472,0,760920
route_10,route,0.004,0.000,0.143,11372,0,763999
route_11,route,0.004,0.000,0.143,11372,0,763999
signoff_02,signoff,0.112,,0.124,,0,763999
route_12a,global_route,0.026,0.000,0.107,4729,,769296
route_12b,place_detail,-2.156,-168.757,0.431,,,730997
route_12d,route,0.027,0.000,0.123,1269,0,774265
route_12c,route,0.095,0.000,0.117,1315,0,
route_12f,global_route,,,,2539,,
route_12g,global_route,,,,3916,,
route_12h,route,0.019,0.000,0.136,1248,0,
route_12j,global_route,0.428,,,3903,,
route_12e1,global_route,0.063,0.000,,,,
route_12,route,0.160,0.000,0.129,5151,0,
route_13,route,0.597,0.000,0.117,4784,0,797006
signoff_03,signoff,0.759,,0.111,,0,797006
signoff_04,signoff,0.759,,0.111,,0,797006
signoff_05,signoff,0.759,,0.111,,0,797006
eco_a1,eco,0.759,,0.111,,0,797006
power_01a,cts,-0.746,-33.427,0.102,,,770680
power_01b,cts,0.124,0.000,0.100,,,772148
power_01e,cts,0.129,0.000,0.107,,,798549
power_01g,cts,0.058,0.000,0.100,,,771477
power_01h,cts,0.124,0.000,0.101,,,773801
power_01p,cts,0.013,0.000,0.092,,,772641
power_01f,place_global,,,,,,
power_01f2,place_detail,-54.888,-344862.444,0.728,,,1224296
power_01r1,place_detail,-2.418,-459.216,0.461,,,825540
power_01c,cts,0.025,0.000,0.100,,,811818
power_01c2,cts,0.021,0.000,0.100,,,790726
power_01c3,cts,0.133,0.000,0.100,,,774420
power_01c4,cts,0.002,0.000,0.101,,,797336
power_01c5,cts,0.048,0.000,0.100,,,764636
power_01d4,route,0.226,0.000,0.126,4264,0,772369
power_01d4r,route,0.227,0.000,0.126,4264,0,772369
power_01c6,route,0.170,0.000,0.095,1555,0,768966
power_01q1,route,0.341,0.000,0.107,836,0,767377
power_01q2,route,0.085,0.000,0.099,1736,0,786121
route_14,route,0.226,0.000,0.126,4264,0,776253
signoff_06,signoff,0.453,,0.094,,0,776253
eco_a1_route_14,eco,0.454,,0.094,,0,776253
signoff_07,signoff,0.453,,0.094,,0,776253
route_15,route,0.493,0.000,0.109,2464,0,803529
signoff_08,signoff,0.691,,0.106,,0,803529
eco_a1_route_15,eco,0.696,,0.106,,0,803529
signoff_09,signoff,0.691,,0.106,,0,803529
route_16,route,0.456,0.000,0.110,1599,0,791122
signoff_10,signoff,0.580,,0.108,,0,791122
eco_a1_route_16,eco,0.580,,0.107,,0,791122
signoff_11,signoff,0.580,,0.108,,0,791122
clock_01_t13,route,0.393,0.000,0.112,,0,784786
clock_01_t17,route,0.044,0.000,0.105,,0,784023
clock_01_t23,route,0.419,0.000,0.110,,0,786250
clock_01_t25,route,0.159,0.000,0.112,,0,795388
signoff_12,signoff,0.580,,0.108,,0,791122
