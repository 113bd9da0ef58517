module tbm_top (clk,
    rst_n);
 input clk;
 input rst_n;

 BUFx2_ASAP7_75t_R input1 (.A(rst_n),
