module tbm_frame_trunk #(
  parameter int FRAME_BITS = 443,
  parameter int SLICES     = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic [FRAME_BITS-1:0]        trunk_frame_0,
  input  logic [FRAME_BITS-1:0]        trunk_frame_1,
  input  logic [SLICES-1:0]            feed_valid,
  input  logic [SLICES-1:0]            feed_port,

  output logic [SLICES-1:0]            frame_valid,
  output logic [SLICES*FRAME_BITS-1:0] frame_data
);

  for (genvar s = 0; s < SLICES; s++) begin : g_feed
    logic                  feed_gclk;
    logic [FRAME_BITS-1:0] feed_frame;

    tbm_clock_gate u_feed_gate (
      .clk         (clk),
      .enable      (feed_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (feed_gclk)
    );

    always_ff @(posedge feed_gclk) begin
      feed_frame <= feed_port[s] ? trunk_frame_1 : trunk_frame_0;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        frame_valid[s] <= 1'b0;
      end else begin
        frame_valid[s] <= feed_valid[s];
      end
    end

    assign frame_data[s*FRAME_BITS +: FRAME_BITS] = feed_frame;
  end

endmodule
