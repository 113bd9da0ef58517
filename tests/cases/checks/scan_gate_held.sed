/ICGx1_ASAP7_75t_[A-Z]* .u_decoder\.u_input_gate\.u_icg /,/;/s/\.SE([^)]*)/.SE(1'b0)/
