module l1d_quad (clk,
    scan_en,
    read_enable,
    write_enable,
    data);
 input clk;
 input scan_en;
 input read_enable;
 input write_enable;
 output data;

 wire read_clk;
 wire write_clk;
 wire write_leaf;
 wire \u_channel_even/written[0] ;

 ICGx5_ASAP7_75t_L \u_channel_even/u_way0_bank0.u_read_gate.u_icg  (.CLK(clk),
    .ENA(read_enable),
    .SE(scan_en),
    .GCLK(read_clk));
 ICGx5_ASAP7_75t_L \u_channel_even/u_way0_bank0.u_write_gate.u_icg  (.CLK(clk),
    .ENA(write_enable),
    .SE(scan_en),
    .GCLK(write_clk));
 BUFx4_ASAP7_75t_L write_repeater (.A(write_clk),
    .Y(write_leaf));
 fakeregfile_128x64 \u_channel_even/u_way0_bank0.u_macro  (.rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in({read_enable, 1'b0}),
    .wclk(write_leaf),
    .wen_in(write_enable));
 SDFHx1_ASAP7_75t_L \u_channel_even/written[0]_reg  (.CLK(clk),
    .D(write_enable),
    .QN(\u_channel_even/written[0] ));
 fakeram7_128x64 \u_tag/u_copy0.u_macro  (.clk(clk),
    .ce_in(read_enable));
 assign data = \u_channel_even/written[0] ;
endmodule
