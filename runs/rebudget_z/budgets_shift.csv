bus,direction,bits,max_before,min_before,max_after,min_after,top_ns,top_context,top_port,partition_ns,partition_port,top_min_ns,top_min_context,note
coef_ack,output,1,16.00,0.00,21.43,0.00,3.684,u_leg3,coef_ack,39.172,coef_ack,0.329,u_leg1,
coef_addr,input,9,16.00,0.00,20.72,0.00,3.268,u_leg3,coef_addr[3],38.176,coef_addr[1],0.239,u_leg1,
coef_rdata,output,32,16.00,0.00,21.18,0.00,3.824,u_leg3,coef_rdata[25],38.543,coef_rdata[9],0.209,u_leg1,
coef_req,input,1,16.00,0.00,19.95,0.00,0.990,u_leg2,coef_req,38.904,coef_req,0.134,u_leg1,
coef_wdata,input,32,16.00,0.00,20.54,0.00,2.764,u_leg3,coef_wdata[10],38.319,coef_wdata[17],0.258,u_leg1,
coef_write,input,1,16.00,0.00,20.49,0.00,2.538,u_leg0,coef_write,38.439,coef_write,0.426,u_leg2,
core_clk,input,1,,,,,,,,,,,,no input or output delay
core_rst_n,input,1,16.00,0.00,28.26,0.00,17.400,u_leg0,core_rst_n,39.127,core_rst_n,0.228,u_leg2,
echo_est,output,24,16.00,0.00,20.34,-0.01,1.639,u_leg2,echo_est[18],39.050,echo_est[13],-0.004,u_leg3,
echo_valid,output,1,16.00,0.00,21.54,0.00,3.824,u_leg3,echo_valid,39.263,echo_valid,0.117,u_leg3,
scan_en,input,1,16.00,0.00,16.00,0.00,,,,,,,,no timed path in shift mode
scan_in,input,8,16.00,0.00,29.61,0.00,20.774,u_leg3,scan_in[3],38.443,scan_in[5],20.089,u_leg1,
scan_out,output,8,16.00,0.00,29.77,0.00,20.840,u_leg0,scan_out[4],38.690,scan_out[0],0.039,u_leg1,
seq_phase,input,3,16.00,0.00,20.64,0.00,3.064,u_leg3,seq_phase[1],38.212,seq_phase[0],0.216,u_leg0,
seq_slot,input,1,16.00,0.00,20.61,0.00,2.762,u_leg3,seq_slot,38.460,seq_slot,0.213,u_leg0,
seq_start,input,1,16.00,0.00,20.66,0.00,2.480,u_leg3,seq_start,38.836,seq_start,0.329,u_leg0,
test_mode,input,1,16.00,0.00,16.00,0.00,,,,,,,,no timed path in shift mode
upd_enable,input,1,16.00,0.00,20.20,0.00,2.212,u_leg3,upd_enable,38.188,upd_enable,0.280,u_leg1,
upd_sign,input,2,16.00,0.00,20.44,0.00,2.413,u_leg3,upd_sign[0],38.470,upd_sign[1],0.237,u_leg0,
upd_step,input,4,16.00,0.00,20.21,0.00,1.985,u_leg3,upd_step[3],38.435,upd_step[2],0.154,u_leg1,
win_filter,input,120,16.00,0.00,20.57,0.00,3.507,u_leg0,win_filter[29],37.624,win_filter[6],0.097,u_leg1,
win_update,input,120,16.00,0.00,20.95,0.00,3.461,u_leg0,win_update[2],38.449,win_update[79],0.137,u_leg1,
