// ----------------------------------------------------------------------------
// flat_timing_bad_top.v
// Top with one port of each group, for flat checks
// ----------------------------------------------------------------------------
module flat_timing_bad_top (apb_pready,
    apb_psel,
    clk,
    \obs0_data[0] ,
    \obs0_data[1] ,
    obs0_ready,
    obs0_valid,
    pclk,
    scan_en,
    \scan_in[0] ,
    \scan_out[0] ,
    trigger);
 output apb_pready;
 input apb_psel;
 input clk;
 input \obs0_data[0] ;
 input \obs0_data[1] ;
 output obs0_ready;
 input obs0_valid;
 input pclk;
 input scan_en;
 input \scan_in[0] ;
 output \scan_out[0] ;
 output trigger;

 wire valid_n;
 wire valid;
 wire data0_n;
 wire data0;
 wire data1_n;
 wire data1;
 wire flag_hit;
 wire trigger_n;
 wire ready_n;
 wire select_n;

 // port registers
 DFFHQNx1_ASAP7_75t_L valid_register (.CLK(clk),
    .D(obs0_valid),
    .QN(valid_n));
 INVx1_ASAP7_75t_R valid_driver (.A(valid_n),
    .Y(valid));
 DFFHQNx1_ASAP7_75t_L data0_register (.CLK(clk),
    .D(\obs0_data[0] ),
    .QN(data0_n));
 INVx1_ASAP7_75t_R data0_driver (.A(data0_n),
    .Y(data0));
 DFFHQNx1_ASAP7_75t_L data1_register (.CLK(clk),
    .D(\obs0_data[1] ),
    .QN(data1_n));
 INVx1_ASAP7_75t_R data1_driver (.A(data1_n),
    .Y(data1));

 flat_timing_bad_slice u_slice0 (.clk(clk),
    .flag_hit(flag_hit),
    .in_data({data1,
    data0}),
    .in_valid(valid),
    .scan_en(scan_en),
    .scan_in({\scan_in[0] }),
    .scan_out({\scan_out[0] }));

 // trigger and ready
 DFFHQNx1_ASAP7_75t_L trigger_register (.CLK(clk),
    .D(flag_hit),
    .QN(trigger_n));
 INVx2_ASAP7_75t_R trigger_driver (.A(trigger_n),
    .Y(trigger));
 DFFHQNx1_ASAP7_75t_L ready_register (.CLK(clk),
    .D(valid_n),
    .QN(ready_n));
 INVx2_ASAP7_75t_R ready_driver (.A(ready_n),
    .Y(obs0_ready));

 // APB
 DFFHQNx1_ASAP7_75t_L select_register (.CLK(pclk),
    .D(apb_psel),
    .QN(select_n));
 INVx2_ASAP7_75t_R select_driver (.A(select_n),
    .Y(apb_pready));
endmodule
