module vt_mix_case (data_in,
    data_out);
 input data_in;
 output data_out;

 wire first;
 wire second;

 BUFx2_ASAP7_75t_SL first_buffer (.A(data_in),
    .Y(first));
 BUFx2_ASAP7_75t_SL second_buffer (.A(first),
    .Y(second));
 BUFx2_ASAP7_75t_L output_buffer (.A(second),
    .Y(data_out));
endmodule
