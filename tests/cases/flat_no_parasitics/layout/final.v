module spc_top (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk),
    .D(data_in),
    .QN(data_out));
endmodule
