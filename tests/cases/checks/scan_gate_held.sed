/ICGx1_ASAP7_75t_R .u_decoder\.u_input_gate\.u_icg /,/;/s/\.SE([^)]*)/.SE(1'b0)/
