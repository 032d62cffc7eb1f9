partition,instance,ports,direction,budget_ps,flat_setup_ps,flat_hold_ps,partition_setup_ps,partition_hold_ps
lane_decoder,u_dec0,rx_*,input,750,5.1,12.0,7.6,10.9
lane_decoder,u_dec1,rx_*,input,750,5.7,11.3,7.6,10.9
lane_decoder,u_dec2,rx_*,input,750,5.4,11.9,7.6,10.9
lane_decoder,u_dec3,rx_*,input,750,6.3,12.0,7.6,10.9
lane_decoder,u_dec0,seg_*,output,500,486.2,15.9,233.2,47.9
lane_decoder,u_dec1,seg_*,output,500,602.3,2.8,233.2,47.9
lane_decoder,u_dec2,seg_*,output,500,614.2,26.6,233.2,47.9
lane_decoder,u_dec3,seg_*,output,500,478.4,57.7,233.2,47.9
lane_decoder,u_dec0,vrd_*,output,500,422.4,59.2,204.4,52.8
lane_decoder,u_dec1,vrd_*,output,500,520.0,2.8,204.4,52.8
lane_decoder,u_dec2,vrd_*,output,500,553.2,43.5,204.4,52.8
lane_decoder,u_dec3,vrd_*,output,500,445.0,112.5,204.4,52.8
lane_decoder,u_dec0,cfg_*,input,500,325.9,50.4,240.9,12.6
lane_decoder,u_dec1,cfg_*,input,500,395.1,46.5,240.9,12.6
lane_decoder,u_dec2,cfg_*,input,500,356.4,57.9,240.9,12.6
lane_decoder,u_dec3,cfg_*,input,500,282.5,1.2,240.9,12.6
lane_decoder,u_dec0,cfg_*,output,500,7.2,282.6,229.8,55.3
lane_decoder,u_dec1,cfg_*,output,500,100.2,220.1,229.8,55.3
lane_decoder,u_dec2,cfg_*,output,500,258.5,157.7,229.8,55.3
lane_decoder,u_dec3,cfg_*,output,500,178.8,221.2,229.8,55.3
lane_decoder,u_dec0,scan_in*,input,750,159.5,27.2,12.1,7.7
lane_decoder,u_dec1,scan_in*,input,750,225.9,227.1,12.1,7.7
lane_decoder,u_dec2,scan_in*,input,750,448.5,28.6,12.1,7.7
lane_decoder,u_dec3,scan_in*,input,750,272.1,192.9,12.1,7.7
lane_decoder,u_dec0,scan_out*,output,300,164.2,529.3,63.5,525.8
lane_decoder,u_dec1,scan_out*,output,300,178.8,470.0,63.5,525.8
lane_decoder,u_dec2,scan_out*,output,300,182.0,535.4,63.5,525.8
lane_decoder,u_dec3,scan_out*,output,300,26.7,632.5,63.5,525.8
lane_decoder,u_dec0,scan_en,input,500,,,,
lane_decoder,u_dec1,scan_en,input,500,,,,
lane_decoder,u_dec2,scan_en,input,500,,,,
lane_decoder,u_dec3,scan_en,input,500,,,,
lane_decoder,u_dec0,rst_n,input,600,292.1,243.6,128.0,25.7
lane_decoder,u_dec1,rst_n,input,600,602.4,52.5,128.0,25.7
lane_decoder,u_dec2,rst_n,input,600,564.1,67.6,128.0,25.7
lane_decoder,u_dec3,rst_n,input,600,74.0,392.1,128.0,25.7
tx_engine,u_tx,seg_*,input,500,232.0,15.6,28.1,11.4
tx_engine,u_tx,seg_*,output,500,403.6,139.3,272.8,76.8
tx_engine,u_tx,cfg_*,input,500,380.5,76.4,159.3,8.6
tx_engine,u_tx,cfg_*,output,500,307.5,162.5,171.8,81.0
tx_engine,u_tx,tx*,output,820,365.7,77.8,3.3,34.7
tx_engine,u_tx,scan_in*,input,750,273.6,206.9,16.7,12.9
tx_engine,u_tx,scan_out*,output,300,126.9,548.3,54.4,532.1
tx_engine,u_tx,scan_en,input,500,,,,
tx_engine,u_tx,rst_n,input,600,207.6,248.3,55.6,52.2
