run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
001,cpa_expander,place,0.037,0.000,0.000,0.099,,4849,23073,d9632ff+flow
002,cpa_bank,place,-0.001,-0.001,0.001,0.100,,3821,25781,d9632ff+flow
003,cpa_bank,cts,0.000,,0.010,,,,,d9632ff+flow
