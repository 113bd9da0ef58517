module ring_node_miter #(
  parameter int CLK_EDGES_PER_RING = 0
) (
  input logic        ring_clk,
  input logic        ring_rst,
  input logic        clk,
  input logic        rst,
  input logic        rst_n,
  input logic        ring_in_valid,
  input logic [15:0] ring_in_data,
  input logic        reg_done,
  input logic [1:0]  reg_status,
  input logic [31:0] reg_rdata
);

  logic        gold_out_valid, gate_out_valid;
  logic [15:0] gold_out_data, gate_out_data;
  logic        gold_reg_valid, gate_reg_valid;
  logic        gold_reg_write, gate_reg_write;
  logic [15:0] gold_reg_addr, gate_reg_addr;
  logic [31:0] gold_reg_wdata, gate_reg_wdata;

  gold u_gold (
    .ring_clk (ring_clk), .ring_rst (ring_rst), .clk (clk), .rst (rst), .rst_n (rst_n),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (gold_out_valid), .ring_out_data (gold_out_data),
    .reg_valid (gold_reg_valid), .reg_write (gold_reg_write), .reg_addr (gold_reg_addr),
    .reg_wdata (gold_reg_wdata), .reg_done (reg_done), .reg_status (reg_status), .reg_rdata (reg_rdata)
  );

  gate u_gate (
    .ring_clk (ring_clk), .ring_rst (ring_rst), .clk (clk), .rst (rst), .rst_n (rst_n),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (gate_out_valid), .ring_out_data (gate_out_data),
    .reg_valid (gate_reg_valid), .reg_write (gate_reg_write), .reg_addr (gate_reg_addr),
    .reg_wdata (gate_reg_wdata), .reg_done (reg_done), .reg_status (reg_status), .reg_rdata (reg_rdata)
  );

  // clock edges, seen on the solver's own time steps; a clock high in the first step is not
  // counted as an edge, because the design's own edge detection may not see it
  logic ring_clk_past = 1'b1;
  logic clk_past = 1'b1;
  logic ring_rise, clk_rise;

  always @($global_clock) begin
    ring_clk_past <= ring_clk;
    clk_past <= clk;
  end

  assign ring_rise = ring_clk && !ring_clk_past;
  assign clk_rise = clk && !clk_past;

  // startup: both resets held until each clock has risen three times since the other's first
  // edge, so that each side is reset before the other's synchronizer samples it, and flushed
  logic       ring_seen = 1'b0;
  logic       clk_seen = 1'b0;
  logic [1:0] ring_edges = 2'd0;
  logic [1:0] clk_edges = 2'd0;
  logic       started;

  always @($global_clock) begin
    if (ring_rise) ring_seen <= 1'b1;
    if (clk_rise) clk_seen <= 1'b1;
    if (ring_rise && clk_seen && ring_edges != 2'd3) ring_edges <= ring_edges + 2'd1;
    if (clk_rise && ring_seen && clk_edges != 2'd3) clk_edges <= clk_edges + 2'd1;
  end

  assign started = ring_edges == 2'd3 && clk_edges == 2'd3;

  // clock relation: at least CLK_EDGES_PER_RING clk edges between two ring_clk edges
  logic [3:0] clk_edges_since_ring = 4'd0;

  always @($global_clock) begin
    if (ring_rise) clk_edges_since_ring <= 4'd0;
    else if (clk_rise && clk_edges_since_ring != 4'd15) clk_edges_since_ring <= clk_edges_since_ring + 4'd1;
  end

  always @* begin
    if (!started) assume (ring_rst && rst);
    if (started && ring_rise) assume (clk_edges_since_ring >= CLK_EDGES_PER_RING);
  end

  // ports; data without a reset is compared where its valid gives it meaning
  always @* begin
    if (started) begin
      assert (gold_out_valid == gate_out_valid);
      if (gold_out_valid) assert (gold_out_data == gate_out_data);
      assert (gold_reg_valid == gate_reg_valid);
      if (gold_reg_valid) begin
        assert (gold_reg_write == gate_reg_write);
        assert (gold_reg_addr == gate_reg_addr);
        assert (gold_reg_wdata == gate_reg_wdata);
      end
    end
  end

endmodule
