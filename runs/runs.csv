run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place_01,place_detail,0.059,0.000,0.059,0,,672965
place_01b,place_detail,-0.307,-0.741,0.060,0,,687457
place_02,place_detail,0.083,0.000,0.196,0,,686201
place_03,place_detail,-0.072,-0.814,0.102,0,,684831
place_04,place_detail,-0.177,-0.327,0.266,0,,648667
