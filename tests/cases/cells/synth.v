module tbm_case (a, y);
 input a;
 output y;

 INVx1_ASAP7_75t_R _100_ (.A(a),
    .Y(y));
endmodule
