run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct
001-1,lane_decoder,eacf900,3_2_resize,-723.8,-1639322.3,-7.0,,,7757.8,57.19
001-2,lane_decoder,eacf900,3_place,-628.0,-170949.0,-6.9,,,7757.8,57.19
002-1,tx_engine,4373b0a,3_place,-1060.7,-2400157.7,-11.6,,,16458.4,57.00
003-1,lane_decoder,08f7e95,3_place,-723.8,-216950.9,-5.6,,,7860.2,57.19
002-2,tx_engine,4373b0a,3_place,-1057.9,-2386360.9,-12.3,,,16438.8,56.96
005-1,lane_decoder,53ad8c9,3_place,-262.7,-22187.6,-10.4,,,7169.6,57.57
005-2,tx_engine,1484e4a,3_place,-407.2,-242729.9,-12.0,,,18114.7,56.95
006-1,arq_link,b1fac48,3_place,-652.3,-112597.3,-5.9,,,4017.5,70.31
006-2,arq_link,b1fac48,3_place,-625.0,-104590.8,-5.9,,,4135.6,70.37
007-1,lane_decoder,53ad8c9,3_place,0.1,0.0,-10.4,,,7170.9,57.58
007-2,arq_link,b1fac48,3_place,-81.4,-104.9,-5.6,,,4146.9,70.38
008-1,lane_decoder,23370b8,3_place,4.9,0.0,-13.9,,,7274.3,57.58
008-2,lane_decoder,7f0c02c,3_place,9.6,0.0,-13.9,,,7298.9,57.71
009-1,tx_engine,23370b8,3_place,-73.8,-651.2,-12.6,,,9160.6,56.23
009-2,tx_engine,7f0c02c,3_2_resize,-424.8,-5068.1,-12.6,,,9216.5,56.39
009-3,tx_engine,7f0c02c,3_place,-1.6,-1.7,-12.6,,,9156.5,56.22
010-1,arq_link,0f722be,3_place,-131.2,-279.3,-6.0,,,4439.0,61.99
011-1,lane_decoder,29bebd9,3_place,24.8,0.0,-12.9,,,7298.3,57.71
011-2,tx_engine,29bebd9,3_place,0.9,0.0,-12.8,,,9190.2,56.36
011-3,arq_link,1b9c248,3_place,-3.0,-3.0,-6.4,,,4426.5,61.97
017-1,lane_decoder,d164204,4_1_cts,-53.3,-529.2,-38.0,,,7625.9,59.40
017-2,lane_decoder,d164204,4_2_repair,-19.0,-67.7,4.4,,,7811.7,60.35
017-3,tx_engine,21cf376,4_1_cts,-161.3,-3546.2,-54.9,,,9533.3,57.22
017-4,tx_engine,21cf376,4_2_repair,0.1,0.0,-11.6,,,9952.0,58.38
018-1,lane_decoder,d164204,5_1_grt,-13.3,-26.6,-10.2,0,,,
018-2,tx_engine,21cf376,5_1_grt,-66.9,-849.2,-15.2,0,,,
018-3,arq_link,5b1ac5f,4_1_cts,-201.6,-31902.5,-80.2,,,4764.8,62.17
018-4,arq_link,5b1ac5f,4_2_repair,-165.9,-7514.7,-74.1,,,5103.6,62.34
018-5,arq_link,5b1ac5f,5_1_grt,-227.3,-16844.9,-4.6,0,,,
018-6,arq_link,f70161b,4_2_repair,-116.0,-6067.6,-73.9,,,5037.9,62.30
018-7,arq_link,f70161b,5_1_grt,-221.8,-19277.6,0.9,0,,,
018-8,arq_link,ca47099,4_2_repair,-116.0,-2475.2,-73.9,,,5076.6,62.32
018-9,arq_link,ca47099,5_1_grt,-159.2,-7632.8,-0.2,0,,,
020-1,lane_decoder,c47a86e,5_1_grt,-148.4,-2053.1,-0.3,0,,,
020-2,lane_decoder,c47a86e,5_2_drt,,,,,18992,,
020-3,tx_engine,c47a86e,5_2_drt,,,,,0,,
020-4,arq_link,c47a86e,5_2_drt,,,,,0,,
020-5,arq_link,c47a86e,6_final,-232.1,-6862.6,-22.1,,0,,
020-6,tx_engine,c47a86e,6_final,-111.8,-11884.4,-35.6,,0,,
021-1,lane_decoder,f8888c8,5_1_grt,-134.0,-325.4,-6.2,0,,,
021-2,tx_engine,cee3623,5_1_grt,-79.9,-2060.5,-12.9,0,,,
021-3,arq_link,cee3623,5_1_grt,-74.5,-2128.2,2.5,0,,,
021-4,lane_decoder,f8888c8,5_2_drt,,,,,2885,,
021-5,tx_engine,cee3623,5_2_drt,,,,,9031,,
021-6,arq_link,cee3623,5_2_drt,,,,,0,,
021-7,lane_decoder,c6d8570,6_final,-174.3,-2195.9,-5.5,,2885,,
021-8,tx_engine,c6d8570,6_final,-188.7,-16450.6,-13.9,,9031,,
021-9,arq_link,c6d8570,6_final,-97.3,-2952.2,-19.1,,0,,
021-10,arq_link,8d9b0d3,7_eco,-167.6,-1640.9,-3.3,,0,,
022-1,arq_link,c6ee350,3_2_resize,-21.0,-255.0,-47.6,,,4435.9,61.96
022-2,arq_link,c6ee350,4_2_repair,-81.0,-2971.9,-51.8,,,5107.9,62.30
022-3,arq_link,c6ee350,5_1_grt,-81.5,-2123.2,2.7,0,,,
022-4,arq_link,c6ee350,5_2_drt,,,,,0,,
022-5,lane_decoder,7f2ab39,5_3_drt,,,,,0,,
022-6,lane_decoder,7f2ab39,6_final,-175.5,-2205.1,-4.6,,0,,
022-7,arq_link,7f2ab39,6_final,-38.3,-617.7,-21.4,,0,,
022-8,arq_link,ffd6261,7_eco,-82.6,-2375.7,-6.3,,0,,
023-1,lane_decoder,b8eb7a3,4_2_repair,-24.7,-119.0,-12.9,,,7940.2,61.02
023-2,lane_decoder,b8eb7a3,5_1_grt,-32.9,-361.9,-73.2,0,,,
023-3,tx_engine,b8eb7a3,4_2_repair,-0.3,-0.5,-9.1,,,9694.3,57.79
023-4,tx_engine,b8eb7a3,5_1_grt,-31.5,-312.6,-4.4,0,,,
023-5,tx_engine,b8eb7a3,6_final,-81.3,-2209.1,-3.2,,0,,
023-6,tx_engine,b8eb7a3,7_eco,-36.8,-54.7,2.2,,0,,
023-7,arq_link,fbfbab6,4_2_repair,-159.9,-9574.2,-10.4,,,5525.8,62.51
023-8,arq_link,fbfbab6,5_1_grt,-54.1,-1709.2,0.6,0,,,
023-9,arq_link,fbfbab6,6_final,-65.3,-455.3,-26.6,,1,,
024-1,lane_decoder,e0e67eb,5_1_grt,-5.2,-7.6,-2.6,0,,,
024-2,lane_decoder,e0e67eb,6_final,-26.6,-364.6,-11.2,,0,,
024-3,lane_decoder,e0e67eb,7_eco,-2.4,-2.4,2.8,,0,,
024-4,tx_engine,e0e67eb,7_eco,-38.2,-52.5,-2.7,,0,,
024-5,arq_link,bfe388a,4_2_repair,-159.9,-9574.2,-10.4,,,5525.8,62.51
024-6,arq_link,bfe388a,5_1_grt,-55.7,-1731.0,0.5,0,,,
024-7,arq_link,bfe388a,6_final,-52.5,-311.9,-22.9,,2,,
025-1,arq_link,b80c124,4_2_repair,-92.0,-1630.5,-119.2,,,5345.9,62.42
025-2,arq_link,b80c124,5_1_grt,-19.4,-48.0,-33.7,0,,,
025-3,arq_link,1e614b9,6_final,-33.2,-80.1,-57.7,,0,,
025-4,tx_engine,2193503,7_eco,-5.1,-21.1,-5.0,,0,,
025-5,tx_engine,8ca8f46,8_eco,-3.0,-3.4,-1.0,,0,,
025-6,arq_link,8ca8f46,7_eco,-36.8,-159.2,-53.5,,0,,
026-1,arq_link,ee6f41e,5_1_grt,-22.6,-114.1,1.2,0,,,
026-2,arq_link,ee6f41e,6_final,-30.6,-76.1,-10.9,,0,,
026-3,tx_engine,e876493,8_eco,-3.5,-3.8,-1.0,,0,,
026-4,tx_engine,9bae08c,9_eco,3.0,0.0,3.2,,0,,
026-5,arq_link,9bae08c,7_vt,-30.9,-84.7,-5.0,,0,,
027-1,arq_link,c6ffa86,7_eco.clock,-35.4,,-41.9,,0,,
027-2,arq_link,c6ffa86,7_eco,-10.3,-19.5,6.0,,0,,
027-3,arq_link,c6ffa86,8_vt,-10.3,-10.3,3.5,,0,,
028-1,arq_link,27edf59,9_eco.clock,3.2,,6.0,,0,,
028-2,arq_link,27edf59,9_eco,3.4,0.0,7.6,,0,,
029-1,arq_link,25f4a8b,10_eco,3.4,0.0,5.6,,0,,
030-1,arq_link,2d99e7f,11_eco,3.4,0.0,5.1,,0,,
