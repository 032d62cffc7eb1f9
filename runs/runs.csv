run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct
001-1,lane_decoder,eacf900,3_2_resize,-723.8,-1639322.3,-7.0,,,7757.8,57.19
001-2,lane_decoder,eacf900,3_place,-628.0,-170949.0,-6.9,,,7757.8,57.19
