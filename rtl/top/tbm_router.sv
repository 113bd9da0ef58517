module tbm_router #(
  parameter int FRAME_BITS = 443,
  parameter int SLICES     = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [1:0]                head_valid,
  input  logic [FRAME_BITS-1:0]     head_frame_0,
  input  logic [FRAME_BITS-1:0]     head_frame_1,
  output logic [1:0]                head_pop,

  output logic [FRAME_BITS-1:0]     trunk_frame_0,
  output logic [FRAME_BITS-1:0]     trunk_frame_1,
  output logic [SLICES-1:0]         feed_valid,
  output logic [SLICES-1:0]         feed_port,
  input  logic [SLICES-1:0]         slice_credit,

  input  logic                      map_write,
  input  logic [2:0]                map_slice,
  input  logic [9:0]                map_wdata,
  output logic                      map_refused,
  output logic [SLICES*10-1:0]      map_value,

  output logic [1:0]                unmapped,
  output logic [1:0]                wrong_port
);

  // slice map
  logic [7:0] map_tag    [SLICES];
  logic       map_port   [SLICES];
  logic       map_enable [SLICES];

  logic [SLICES-1:0] tag_clash;

  for (genvar s = 0; s < SLICES; s++) begin : g_clash
    assign tag_clash[s] = map_enable[s] && (map_tag[s] == map_wdata[7:0]) && (map_slice != 3'(s));
  end

  assign map_refused = map_wdata[9] && (tag_clash != '0);

  for (genvar s = 0; s < SLICES; s++) begin : g_map
    always_ff @(posedge clk) begin
      if (rst) begin
        map_tag[s]    <= '0;
        map_port[s]   <= 1'b0;
        map_enable[s] <= 1'b0;
      end else if (map_write && !map_refused && (map_slice == 3'(s))) begin
        map_tag[s]    <= map_wdata[7:0];
        map_port[s]   <= map_wdata[8];
        map_enable[s] <= map_wdata[9];
      end
    end

    assign map_value[s*10 +: 10] = {map_enable[s], map_port[s], map_tag[s]};
  end

  // tag match
  logic [7:0]        head_tag   [2];
  logic [SLICES-1:0] tag_hit    [2];
  logic [SLICES-1:0] port_hit   [2];
  logic [SLICES-1:0] has_credit;
  logic [SLICES-1:0] grant      [2];
  logic [1:0]        granted;

  assign head_tag[0] = head_frame_0[7:0];
  assign head_tag[1] = head_frame_1[7:0];

  for (genvar p = 0; p < 2; p++) begin : g_match
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign tag_hit[p][s]  = head_valid[p] && map_enable[s] && (map_tag[s] == head_tag[p]);
      assign port_hit[p][s] = tag_hit[p][s] && (map_port[s] == 1'(p));
    end

    // a slice listens on one port, so the two ports never want one slice in the same cycle
    assign grant[p]   = port_hit[p] & has_credit;
    assign granted[p] = (grant[p] != '0);

    assign head_pop[p] = granted[p] || (head_valid[p] && (port_hit[p] == '0));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unmapped   <= '0;
      wrong_port <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        unmapped[p]   <= head_valid[p] && (tag_hit[p] == '0);
        wrong_port[p] <= (tag_hit[p] != '0) && (port_hit[p] == '0);
      end
    end
  end

  // slice credits
  logic [2:0] credits [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign has_credit[s] = (credits[s] != '0);

    // the slice's own reset synchronizer may release one cycle before ours, so a
    // credit arriving in our last reset cycle is kept
    always_ff @(posedge clk) begin
      if (rst) begin
        credits[s] <= {2'b00, slice_credit[s]};
      end else begin
        credits[s] <= credits[s] + 3'(slice_credit[s]) - 3'(grant[0][s] || grant[1][s]);
      end
    end
  end

  // router output registers
  logic trunk_gclk_0;
  logic trunk_gclk_1;

  tbm_clock_gate u_trunk_gate_0 (
    .clk         (clk),
    .enable      (granted[0]),
    .test_enable (scan_en),
    .gated_clk   (trunk_gclk_0)
  );

  tbm_clock_gate u_trunk_gate_1 (
    .clk         (clk),
    .enable      (granted[1]),
    .test_enable (scan_en),
    .gated_clk   (trunk_gclk_1)
  );

  always_ff @(posedge trunk_gclk_0) begin
    trunk_frame_0 <= head_frame_0;
  end

  always_ff @(posedge trunk_gclk_1) begin
    trunk_frame_1 <= head_frame_1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= '0;
      feed_port  <= '0;
    end else begin
      feed_valid <= grant[0] | grant[1];
      feed_port  <= grant[1];
    end
  end

endmodule
