// ----------------------------------------------------------------------------
// scan_shift_bad.v
// Two chains, one behind a shut clock gate, for the scan check
// ----------------------------------------------------------------------------
// Chain 0 shifts, through an inverter on its way out. Chain 1 is clocked by
// a gate whose test enable is tied low instead of to scan_en, so its flops
// never see a clock in shift and the scan check must fail.
module scan_shift_bad (clk,
    enable,
    scan_en,
    \scan_in[0] ,
    \scan_in[1] ,
    \scan_out[0] ,
    \scan_out[1] );
 input clk;
 input enable;
 input scan_en;
 input \scan_in[0] ;
 input \scan_in[1] ;
 output \scan_out[0] ;
 output \scan_out[1] ;

 wire chain0_1;
 wire chain0_2;
 wire chain0_3;
 wire chain1_1;
 wire chain1_2;
 wire chain1_3;
 wire gated_clk;
 wire tie_low;

 SDFHx1_ASAP7_75t_L first0 (.CLK(clk),
    .D(enable),
    .QN(chain0_1),
    .SE(scan_en),
    .SI(\scan_in[0] ));
 SDFHx1_ASAP7_75t_L second0 (.CLK(clk),
    .D(enable),
    .QN(chain0_2),
    .SE(scan_en),
    .SI(chain0_1));
 SDFHx1_ASAP7_75t_L third0 (.CLK(clk),
    .D(enable),
    .QN(chain0_3),
    .SE(scan_en),
    .SI(chain0_2));
 INVx1_ASAP7_75t_R out0 (.A(chain0_3),
    .Y(\scan_out[0] ));

 TIELOx1_ASAP7_75t_L tie (.L(tie_low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(tie_low));
 SDFHx1_ASAP7_75t_L first1 (.CLK(gated_clk),
    .D(enable),
    .QN(chain1_1),
    .SE(scan_en),
    .SI(\scan_in[1] ));
 SDFHx1_ASAP7_75t_L second1 (.CLK(gated_clk),
    .D(enable),
    .QN(chain1_2),
    .SE(scan_en),
    .SI(chain1_1));
 SDFHx1_ASAP7_75t_L third1 (.CLK(gated_clk),
    .D(enable),
    .QN(chain1_3),
    .SE(scan_en),
    .SI(chain1_2));
 BUFx2_ASAP7_75t_L out1 (.A(chain1_3),
    .Y(\scan_out[1] ));
endmodule
