module tbm_merge_pick (
  input  logic [1:0] count_a,
  input  logic [1:0] count_b,
  input  logic [1:0] space,
  input  logic       prefer_b,
  output logic [1:0] take_a,
  output logic [1:0] take_b
);

  // both sides waiting: one record from each, or the preferred side when one place is free
  always_comb begin
    take_a = 2'd0;
    take_b = 2'd0;
    if ((count_a != 2'd0) && (count_b != 2'd0)) begin
      if (space >= 2'd2) begin
        take_a = 2'd1;
        take_b = 2'd1;
      end else if (space == 2'd1) begin
        if (prefer_b) begin
          take_b = 2'd1;
        end else begin
          take_a = 2'd1;
        end
      end
    end else if (count_a != 2'd0) begin
      take_a = (count_a < space) ? count_a : space;
    end else if (count_b != 2'd0) begin
      take_b = (count_b < space) ? count_b : space;
    end
  end

endmodule
