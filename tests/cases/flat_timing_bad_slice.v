// ----------------------------------------------------------------------------
// flat_timing_bad_slice.v
// Block whose registers see a late clock, for flat checks
// ----------------------------------------------------------------------------
// The block clock passes ten buffers before its registers, about 150 ps at
// SS, while the top's registers are clocked straight from the port. Skew at
// the port registers is then above 100 ps, and the top-to-block paths fail
// hold. Ports are written as OpenROAD writes them, one escaped bit each.
module flat_timing_bad_slice (clk,
    flag_hit,
    \in_data[0] ,
    \in_data[1] ,
    in_valid,
    scan_en,
    \scan_in[0] ,
    \scan_out[0] );
 input clk;
 output flag_hit;
 input \in_data[0] ;
 input \in_data[1] ;
 input in_valid;
 input scan_en;
 input \scan_in[0] ;
 output \scan_out[0] ;

 wire clock_1;
 wire clock_2;
 wire clock_3;
 wire clock_4;
 wire clock_5;
 wire clock_6;
 wire clock_7;
 wire clock_8;
 wire clock_9;
 wire late_clock;
 wire valid_n;
 wire data0_n;
 wire data1_n;
 wire hit;
 wire hit_n;

 BUFx2_ASAP7_75t_L clock_buffer_1 (.A(clk),
    .Y(clock_1));
 BUFx2_ASAP7_75t_L clock_buffer_2 (.A(clock_1),
    .Y(clock_2));
 BUFx2_ASAP7_75t_L clock_buffer_3 (.A(clock_2),
    .Y(clock_3));
 BUFx2_ASAP7_75t_L clock_buffer_4 (.A(clock_3),
    .Y(clock_4));
 BUFx2_ASAP7_75t_L clock_buffer_5 (.A(clock_4),
    .Y(clock_5));
 BUFx2_ASAP7_75t_L clock_buffer_6 (.A(clock_5),
    .Y(clock_6));
 BUFx2_ASAP7_75t_L clock_buffer_7 (.A(clock_6),
    .Y(clock_7));
 BUFx2_ASAP7_75t_L clock_buffer_8 (.A(clock_7),
    .Y(clock_8));
 BUFx2_ASAP7_75t_L clock_buffer_9 (.A(clock_8),
    .Y(clock_9));
 BUFx2_ASAP7_75t_L clock_buffer_10 (.A(clock_9),
    .Y(late_clock));

 DFFHQNx1_ASAP7_75t_L p0_valid (.CLK(late_clock),
    .D(in_valid),
    .QN(valid_n));
 DFFHQNx1_ASAP7_75t_L p0_data0 (.CLK(late_clock),
    .D(\in_data[0] ),
    .QN(data0_n));
 DFFHQNx1_ASAP7_75t_L p0_data1 (.CLK(late_clock),
    .D(\in_data[1] ),
    .QN(data1_n));
 NOR3x1_ASAP7_75t_R compare (.A(valid_n),
    .B(data0_n),
    .C(data1_n),
    .Y(hit));
 DFFHQNx1_ASAP7_75t_L flag (.CLK(late_clock),
    .D(hit),
    .QN(hit_n));
 INVx2_ASAP7_75t_R flag_driver (.A(hit_n),
    .Y(flag_hit));

 BUFx2_ASAP7_75t_L scan_feed (.A(\scan_in[0] ),
    .Y(\scan_out[0] ));
endmodule
