module tbm_record_merge #(
  parameter int RECORD_BITS = 128,
  parameter int SLICES      = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [SLICES-1:0]             slice_rec_valid,
  output logic [SLICES-1:0]             slice_rec_ready,
  input  logic [SLICES*RECORD_BITS-1:0] slice_rec_data,

  output logic                          rec_tvalid,
  input  logic                          rec_tready,
  output logic [2*RECORD_BITS-1:0]      rec_tdata,
  output logic [31:0]                   rec_tkeep,

  output logic [1:0]                    records_sent
);

  // record register with skid per slice
  logic [1:0]             leaf_count [SLICES];
  logic [RECORD_BITS-1:0] leaf_head0 [SLICES];
  logic [RECORD_BITS-1:0] leaf_head1 [SLICES];
  logic [1:0]             leaf_take  [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_leaf
    logic                   read_ptr;
    logic                   write_ptr;
    logic [1:0]             occupancy;
    logic                   push;
    logic [RECORD_BITS-1:0] place [2];

    assign slice_rec_ready[s] = (occupancy != 2'd2) && !rst;
    assign push               = slice_rec_valid[s] && slice_rec_ready[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        read_ptr  <= 1'b0;
        write_ptr <= 1'b0;
        occupancy <= 2'd0;
      end else begin
        read_ptr  <= read_ptr ^ leaf_take[s][0];
        write_ptr <= write_ptr ^ push;
        occupancy <= occupancy + 2'(push) - leaf_take[s];
      end
    end

    for (genvar i = 0; i < 2; i++) begin : g_place
      logic                   place_gclk;
      logic [RECORD_BITS-1:0] value;

      tbm_clock_gate u_place_gate (
        .clk         (clk),
        .enable      (push && (write_ptr == 1'(i))),
        .test_enable (scan_en),
        .gated_clk   (place_gclk)
      );

      always_ff @(posedge place_gclk) begin
        value <= slice_rec_data[s*RECORD_BITS +: RECORD_BITS];
      end

      assign place[i] = value;
    end

    assign leaf_count[s] = occupancy;
    assign leaf_head0[s] = place[read_ptr];
    assign leaf_head1[s] = place[!read_ptr];
  end

  // pairing tree: slices 2k and 2k+1, then pairs 4j..4j+3
  localparam int PAIRS = SLICES / 2;
  localparam int QUADS = SLICES / 4;

  logic [1:0]             pair_count [PAIRS];
  logic [RECORD_BITS-1:0] pair_out0  [PAIRS];
  logic [RECORD_BITS-1:0] pair_out1  [PAIRS];
  logic [1:0]             pair_take  [PAIRS];

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    tbm_merge_node #(
      .RECORD_BITS (RECORD_BITS)
    ) u_node (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .count_a     (leaf_count[2*k]),
      .record_a0   (leaf_head0[2*k]),
      .record_a1   (leaf_head1[2*k]),
      .take_a      (leaf_take[2*k]),
      .count_b     (leaf_count[2*k+1]),
      .record_b0   (leaf_head0[2*k+1]),
      .record_b1   (leaf_head1[2*k+1]),
      .take_b      (leaf_take[2*k+1]),
      .count_out   (pair_count[k]),
      .record_out0 (pair_out0[k]),
      .record_out1 (pair_out1[k]),
      .take_out    (pair_take[k])
    );
  end

  logic [1:0]             quad_count [QUADS];
  logic [RECORD_BITS-1:0] quad_out0  [QUADS];
  logic [RECORD_BITS-1:0] quad_out1  [QUADS];
  logic [1:0]             quad_take  [QUADS];

  for (genvar j = 0; j < QUADS; j++) begin : g_quad
    tbm_merge_node #(
      .RECORD_BITS (RECORD_BITS)
    ) u_node (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .count_a     (pair_count[2*j]),
      .record_a0   (pair_out0[2*j]),
      .record_a1   (pair_out1[2*j]),
      .take_a      (pair_take[2*j]),
      .count_b     (pair_count[2*j+1]),
      .record_b0   (pair_out0[2*j+1]),
      .record_b1   (pair_out1[2*j+1]),
      .take_b      (pair_take[2*j+1]),
      .count_out   (quad_count[j]),
      .record_out0 (quad_out0[j]),
      .record_out1 (quad_out1[j]),
      .take_out    (quad_take[j])
    );
  end

  // root pick into the output skid buffer
  // the root sees two free places or none, so no preference is kept
  logic       skid_valid;
  logic [1:0] root_take_a;
  logic [1:0] root_take_b;
  logic [1:0] root_space;

  assign root_space = skid_valid ? 2'd0 : 2'd2;

  tbm_merge_pick u_root_pick (
    .count_a  (quad_count[0]),
    .count_b  (quad_count[1]),
    .space    (root_space),
    .prefer_b (1'b0),
    .take_a   (root_take_a),
    .take_b   (root_take_b)
  );

  assign quad_take[0] = root_take_a;
  assign quad_take[1] = root_take_b;

  logic                     new_valid;
  logic                     new_two;
  logic [2*RECORD_BITS-1:0] new_beat;

  assign new_valid = (root_take_a != 2'd0) || (root_take_b != 2'd0);
  assign new_two   = (root_take_a + root_take_b == 2'd2);

  assign new_beat[RECORD_BITS-1:0] = (root_take_a != 2'd0) ? quad_out0[0] : quad_out0[1];
  assign new_beat[2*RECORD_BITS-1:RECORD_BITS] =
    (root_take_a == 2'd2) ? quad_out1[0] : ((root_take_b == 2'd2) ? quad_out1[1] : quad_out0[1]);

  // output skid buffer
  logic                     main_valid;
  logic                     main_two;
  logic [2*RECORD_BITS-1:0] main_beat;
  logic                     skid_two;
  logic [2*RECORD_BITS-1:0] skid_beat;
  logic                     main_load;
  logic                     skid_load;
  logic                     main_gclk;
  logic                     skid_gclk;

  assign main_load = (!main_valid || rec_tready) && (skid_valid || new_valid);
  assign skid_load = new_valid && main_valid && !rec_tready;

  tbm_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_gclk)
  );

  tbm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_gclk)
  );

  always_ff @(posedge main_gclk) begin
    main_beat <= skid_valid ? skid_beat : new_beat;
  end

  always_ff @(posedge skid_gclk) begin
    skid_beat <= new_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid   <= 1'b0;
      main_two     <= 1'b0;
      skid_valid   <= 1'b0;
      skid_two     <= 1'b0;
      records_sent <= 2'd0;
    end else begin
      if (!main_valid || rec_tready) begin
        main_valid <= skid_valid || new_valid;
      end
      if (main_load) begin
        main_two <= skid_valid ? skid_two : new_two;
      end
      if (rec_tready) begin
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
      if (skid_load) begin
        skid_two <= new_two;
      end
      records_sent <= (main_valid && rec_tready) ? (main_two ? 2'd2 : 2'd1) : 2'd0;
    end
  end

  assign rec_tvalid = main_valid;
  assign rec_tdata  = main_beat;
  assign rec_tkeep  = main_two ? 32'hFFFF_FFFF : 32'h0000_FFFF;

endmodule
