module tbm_merge_node #(
  parameter int RECORD_BITS = 128
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [1:0]             count_a,
  input  logic [RECORD_BITS-1:0] record_a0,
  input  logic [RECORD_BITS-1:0] record_a1,
  output logic [1:0]             take_a,

  input  logic [1:0]             count_b,
  input  logic [RECORD_BITS-1:0] record_b0,
  input  logic [RECORD_BITS-1:0] record_b1,
  output logic [1:0]             take_b,

  output logic [1:0]             count_out,
  output logic [RECORD_BITS-1:0] record_out0,
  output logic [RECORD_BITS-1:0] record_out1,
  input  logic [1:0]             take_out
);

  // four places, so that two records can enter while two leave with the
  // decision based on registered occupancy alone
  logic [1:0] read_ptr;
  logic [1:0] write_ptr;
  logic [2:0] occupancy;
  logic [1:0] space;
  logic       prefer_b;
  logic [2:0] pushed;

  always_comb begin
    if (occupancy <= 3'd2) begin
      space = 2'd2;
    end else if (occupancy == 3'd3) begin
      space = 2'd1;
    end else begin
      space = 2'd0;
    end
  end

  tbm_merge_pick u_pick (
    .count_a  (count_a),
    .count_b  (count_b),
    .space    (space),
    .prefer_b (prefer_b),
    .take_a   (take_a),
    .take_b   (take_b)
  );

  assign pushed = 3'(take_a) + 3'(take_b);

  // records in order
  logic [RECORD_BITS-1:0] first;
  logic [RECORD_BITS-1:0] second;

  assign first  = (take_a != 2'd0) ? record_a0 : record_b0;
  assign second = (take_a == 2'd2) ? record_a1 : ((take_b == 2'd2) ? record_b1 : record_b0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      occupancy <= '0;
      prefer_b  <= 1'b0;
    end else begin
      read_ptr  <= read_ptr + take_out;
      write_ptr <= write_ptr + pushed[1:0];
      occupancy <= occupancy + pushed - 3'(take_out);
      if ((count_a != 2'd0) && (count_b != 2'd0) && (space == 2'd1)) begin
        prefer_b <= !prefer_b;
      end
    end
  end

  // places
  logic [RECORD_BITS-1:0] place [4];

  for (genvar i = 0; i < 4; i++) begin : g_place
    logic                   is_first;
    logic                   is_second;
    logic                   place_gclk;
    logic [RECORD_BITS-1:0] value;

    assign is_first  = (pushed != 3'd0) && (write_ptr == 2'(i));
    assign is_second = (pushed == 3'd2) && (write_ptr + 2'd1 == 2'(i));

    tbm_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (is_first || is_second),
      .test_enable (scan_en),
      .gated_clk   (place_gclk)
    );

    always_ff @(posedge place_gclk) begin
      value <= is_first ? first : second;
    end

    assign place[i] = value;
  end

  assign count_out   = (occupancy >= 3'd2) ? 2'd2 : occupancy[1:0];
  assign record_out0 = place[read_ptr];
  assign record_out1 = place[read_ptr + 2'd1];

endmodule
