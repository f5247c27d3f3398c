bus,direction,bits,max_before,min_before,max_after,min_after,top_ns,top_context,top_port,partition_ns,partition_port,top_min_ns,top_min_context,note
coef_ack,output,1,4.36,0.00,5.06,0.00,3.684,u_leg3,coef_ack,6.442,coef_ack,0.329,u_leg1,
coef_addr,input,9,4.36,0.00,4.36,0.00,3.268,u_leg3,coef_addr[3],5.446,coef_addr[1],0.239,u_leg1,
coef_rdata,output,32,4.36,0.00,4.82,0.00,3.824,u_leg3,coef_rdata[25],5.813,coef_rdata[9],0.209,u_leg1,
coef_req,input,1,4.36,0.00,3.58,0.00,0.990,u_leg2,coef_req,6.174,coef_req,0.134,u_leg1,
coef_wdata,input,32,4.36,0.00,4.18,0.00,2.764,u_leg3,coef_wdata[10],5.589,coef_wdata[17],0.258,u_leg1,
coef_write,input,1,4.36,0.00,4.12,0.00,2.538,u_leg0,coef_write,5.709,coef_write,0.426,u_leg2,
core_clk,input,1,,,,,,,,,,,,no input or output delay
core_rst_n,input,1,,,,,,,,,,,,bounded by set_max_delay
echo_est,output,24,4.36,0.00,3.98,-0.01,1.639,u_leg2,echo_est[18],6.320,echo_est[13],-0.004,u_leg3,
echo_valid,output,1,4.36,0.00,5.18,0.00,3.824,u_leg3,echo_valid,6.533,echo_valid,0.117,u_leg3,
scan_en,input,1,4.36,0.00,4.36,0.00,,,,,,,,no timed path in func mode
scan_in,input,8,4.36,0.00,5.06,0.00,4.409,u_leg3,scan_in[3],5.713,scan_in[5],3.724,u_leg1,
scan_out,output,8,4.36,0.00,5.71,0.00,5.464,u_leg3,scan_out[6],5.960,scan_out[0],0.039,u_leg1,
seq_phase,input,3,4.36,0.00,4.27,0.00,3.064,u_leg3,seq_phase[1],5.482,seq_phase[0],0.216,u_leg0,
seq_slot,input,1,4.36,0.00,4.25,0.00,2.762,u_leg3,seq_slot,5.730,seq_slot,0.213,u_leg0,
seq_start,input,1,4.36,0.00,4.29,0.00,2.480,u_leg3,seq_start,6.106,seq_start,0.329,u_leg0,
test_mode,input,1,4.36,0.00,4.36,0.00,,,,,,,,no timed path in func mode
upd_enable,input,1,4.36,0.00,3.83,0.00,2.211,u_leg3,upd_enable,5.457,upd_enable,0.280,u_leg1,
upd_sign,input,2,4.36,0.00,4.08,0.00,2.413,u_leg3,upd_sign[0],5.740,upd_sign[1],0.237,u_leg0,
upd_step,input,4,4.36,0.00,3.85,0.00,1.985,u_leg3,upd_step[3],5.705,upd_step[2],0.154,u_leg1,
win_filter,input,120,4.36,0.00,4.20,0.00,3.507,u_leg0,win_filter[29],4.894,win_filter[6],0.097,u_leg1,
win_update,input,120,4.36,0.00,4.59,0.00,3.461,u_leg0,win_update[2],5.719,win_update[79],0.137,u_leg1,
