module tbm_engine_free_list (
  input  logic       clk,
  input  logic       fill,
  input  logic       pop,
  output logic       empty,
  output logic [6:0] pop_entry,
  input  logic       push,
  input  logic [6:0] push_entry
);

  logic [127:0] free;
  logic [15:0]  group_any;
  logic [15:0]  group_lowest;
  logic [127:0] lowest;
  logic [2:0]   group_first [16];
  logic [3:0]   first_group;

  // lowest free entry, found in groups of eight
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g]   = |free[8*g +: 8];
      group_first[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (free[8*g + b]) begin
          group_first[g] = 3'(b);
        end
      end
    end
  end

  always_comb begin
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
  end

  assign empty     = ~|group_any;
  assign pop_entry = {first_group, group_first[first_group]};

  // the popped bit is cleared from a one-hot of its own, not from the
  // encoded entry, to keep the decode off the pop loop
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_lowest[g] = group_any[g];
      for (int h = 0; h < g; h++) begin
        if (group_any[h]) begin
          group_lowest[g] = 1'b0;
        end
      end
      for (int b = 0; b < 8; b++) begin
        lowest[8*g + b] = group_lowest[g] && free[8*g + b] && (free[8*g +: 8] & ((8'd1 << b) - 8'd1)) == 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      free <= '1;
    end else begin
      for (int e = 0; e < 128; e++) begin
        if (push && push_entry == 7'(e)) begin
          free[e] <= 1'b1;
        end else if (pop && lowest[e]) begin
          free[e] <= 1'b0;
        end
      end
    end
  end

endmodule
