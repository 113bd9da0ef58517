module tbm_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cap0_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] cap0_frame,
  output logic         cap0_credit,
  input  logic         cap1_valid,
  input  logic [511:0] cap1_frame,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cap1_credit,

  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic [255:0] rec_tdata,
  output logic [31:0]  rec_tkeep,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [37:0]  scan_out
);

  localparam int FRAME_BITS  = 443;
  localparam int RECORD_BITS = 128;
  localparam int SLICES      = 8;

  // resets
  logic rst;
  logic ring_rst;

  tbm_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  tbm_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // capture ports
  logic [1:0]            head_valid;
  logic [FRAME_BITS-1:0] head_frame_0;
  logic [FRAME_BITS-1:0] head_frame_1;
  logic [1:0]            head_pop;
  logic [1:0]            frame_received;

  // the fields that a slice reads, without the AW and AR cache, prot and qos
  // (bits 104:94 and 169:159) and the reserved bits 511:465
  logic [FRAME_BITS-1:0] cap_kept_0;
  logic [FRAME_BITS-1:0] cap_kept_1;

  assign cap_kept_0 = {cap0_frame[464:170], cap0_frame[158:105], cap0_frame[93:0]};
  assign cap_kept_1 = {cap1_frame[464:170], cap1_frame[158:105], cap1_frame[93:0]};

  tbm_capture #(
    .FRAME_BITS (FRAME_BITS)
  ) u_capture_0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cap_valid      (cap0_valid),
    .cap_frame      (cap_kept_0),
    .cap_credit     (cap0_credit),
    .head_valid     (head_valid[0]),
    .head_frame     (head_frame_0),
    .head_pop       (head_pop[0]),
    .frame_received (frame_received[0])
  );

  tbm_capture #(
    .FRAME_BITS (FRAME_BITS)
  ) u_capture_1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cap_valid      (cap1_valid),
    .cap_frame      (cap_kept_1),
    .cap_credit     (cap1_credit),
    .head_valid     (head_valid[1]),
    .head_frame     (head_frame_1),
    .head_pop       (head_pop[1]),
    .frame_received (frame_received[1])
  );

  // router
  logic [FRAME_BITS-1:0]  trunk_frame_0;
  logic [FRAME_BITS-1:0]  trunk_frame_1;
  logic [SLICES-1:0]      feed_valid;
  logic [SLICES-1:0]      feed_port;
  logic [SLICES-1:0]      slice_credit;
  logic                   map_write;
  logic [2:0]             map_slice;
  logic [9:0]             map_wdata;
  logic                   map_refused;
  logic [SLICES*10-1:0]   map_value;
  logic [1:0]             unmapped;
  logic [1:0]             wrong_port;

  tbm_router #(
    .FRAME_BITS (FRAME_BITS),
    .SLICES     (SLICES)
  ) u_router (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_frame_0  (head_frame_0),
    .head_frame_1  (head_frame_1),
    .head_pop      (head_pop),
    .trunk_frame_0 (trunk_frame_0),
    .trunk_frame_1 (trunk_frame_1),
    .feed_valid    (feed_valid),
    .feed_port     (feed_port),
    .slice_credit  (slice_credit),
    .map_write     (map_write),
    .map_slice     (map_slice),
    .map_wdata     (map_wdata),
    .map_refused   (map_refused),
    .map_value     (map_value),
    .unmapped      (unmapped),
    .wrong_port    (wrong_port)
  );

  // feed registers
  logic [SLICES-1:0]            slice_frame_valid;
  logic [SLICES*FRAME_BITS-1:0] slice_frame_data;

  tbm_frame_trunk #(
    .FRAME_BITS (FRAME_BITS),
    .SLICES     (SLICES)
  ) u_frame_trunk (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .trunk_frame_0 (trunk_frame_0),
    .trunk_frame_1 (trunk_frame_1),
    .feed_valid    (feed_valid),
    .feed_port     (feed_port),
    .frame_valid   (slice_frame_valid),
    .frame_data    (slice_frame_data)
  );

  // slice frame pins, with the fields that are not kept driven low
  logic [SLICES-1:0][511:0] slice_frame_pins;

  for (genvar s = 0; s < SLICES; s++) begin : g_pins
    logic [FRAME_BITS-1:0] kept;

    assign kept = slice_frame_data[s*FRAME_BITS +: FRAME_BITS];
    assign slice_frame_pins[s] = {47'd0, kept[442:148], 11'd0, kept[147:94], 11'd0, kept[93:0]};
  end

  // record merge
  logic [SLICES-1:0]             slice_rec_valid;
  logic [SLICES-1:0]             slice_rec_ready;
  logic [SLICES*RECORD_BITS-1:0] slice_rec_data;
  logic [1:0]                    records_sent;

  tbm_record_merge #(
    .RECORD_BITS (RECORD_BITS),
    .SLICES      (SLICES)
  ) u_record_merge (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slice_rec_valid (slice_rec_valid),
    .slice_rec_ready (slice_rec_ready),
    .slice_rec_data  (slice_rec_data),
    .rec_tvalid      (rec_tvalid),
    .rec_tready      (rec_tready),
    .rec_tdata       (rec_tdata),
    .rec_tkeep       (rec_tkeep),
    .records_sent    (records_sent)
  );

  // ring head
  logic [SLICES:0]        chain_valid;
  logic [SLICES:0][15:0]  chain_data;

  tbm_ring_head #(
    .SLICES (SLICES)
  ) u_ring_head (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .clk             (clk),
    .rst             (rst),
    .rst_n           (rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .chain_out_valid (chain_valid[0]),
    .chain_out_data  (chain_data[0]),
    .chain_in_valid  (chain_valid[SLICES]),
    .chain_in_data   (chain_data[SLICES]),
    .map_write       (map_write),
    .map_slice       (map_slice),
    .map_wdata       (map_wdata),
    .map_refused     (map_refused),
    .map_value       (map_value),
    .frame_received  (frame_received),
    .unmapped        (unmapped),
    .wrong_port      (wrong_port),
    .records_sent    (records_sent)
  );

  // slices
  tbm_slice u_slice_0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_valid    (slice_frame_valid[0]),
    .frame_data     (slice_frame_pins[0]),
    .frame_credit   (slice_credit[0]),
    .rec_valid      (slice_rec_valid[0]),
    .rec_ready      (slice_rec_ready[0]),
    .rec_data       (slice_rec_data[0*RECORD_BITS +: RECORD_BITS]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (chain_valid[0]),
    .ring_in_data   (chain_data[0]),
    .ring_out_valid (chain_valid[1]),
    .ring_out_data  (chain_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  tbm_slice u_slice_1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_valid    (slice_frame_valid[1]),
    .frame_data     (slice_frame_pins[1]),
    .frame_credit   (slice_credit[1]),
    .rec_valid      (slice_rec_valid[1]),
    .rec_ready      (slice_rec_ready[1]),
    .rec_data       (slice_rec_data[1*RECORD_BITS +: RECORD_BITS]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (chain_valid[1]),
    .ring_in_data   (chain_data[1]),
    .ring_out_valid (chain_valid[2]),
    .ring_out_data  (chain_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  tbm_slice u_slice_2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_valid    (slice_frame_valid[2]),
    .frame_data     (slice_frame_pins[2]),
    .frame_credit   (slice_credit[2]),
    .rec_valid      (slice_rec_valid[2]),
    .rec_ready      (slice_rec_ready[2]),
    .rec_data       (slice_rec_data[2*RECORD_BITS +: RECORD_BITS]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (chain_valid[2]),
    .ring_in_data   (chain_data[2]),
    .ring_out_valid (chain_valid[3]),
    .ring_out_data  (chain_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  tbm_slice u_slice_3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_valid    (slice_frame_valid[3]),
    .frame_data     (slice_frame_pins[3]),
    .frame_credit   (slice_credit[3]),
    .rec_valid      (slice_rec_valid[3]),
    .rec_ready      (slice_rec_ready[3]),
    .rec_data       (slice_rec_data[3*RECORD_BITS +: RECORD_BITS]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (chain_valid[3]),
    .ring_in_data   (chain_data[3]),
    .ring_out_valid (chain_valid[4]),
    .ring_out_data  (chain_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  tbm_slice u_slice_4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_valid    (slice_frame_valid[4]),
    .frame_data     (slice_frame_pins[4]),
    .frame_credit   (slice_credit[4]),
    .rec_valid      (slice_rec_valid[4]),
    .rec_ready      (slice_rec_ready[4]),
    .rec_data       (slice_rec_data[4*RECORD_BITS +: RECORD_BITS]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (chain_valid[4]),
    .ring_in_data   (chain_data[4]),
    .ring_out_valid (chain_valid[5]),
    .ring_out_data  (chain_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  tbm_slice u_slice_5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_valid    (slice_frame_valid[5]),
    .frame_data     (slice_frame_pins[5]),
    .frame_credit   (slice_credit[5]),
    .rec_valid      (slice_rec_valid[5]),
    .rec_ready      (slice_rec_ready[5]),
    .rec_data       (slice_rec_data[5*RECORD_BITS +: RECORD_BITS]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (chain_valid[5]),
    .ring_in_data   (chain_data[5]),
    .ring_out_valid (chain_valid[6]),
    .ring_out_data  (chain_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  tbm_slice u_slice_6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_valid    (slice_frame_valid[6]),
    .frame_data     (slice_frame_pins[6]),
    .frame_credit   (slice_credit[6]),
    .rec_valid      (slice_rec_valid[6]),
    .rec_ready      (slice_rec_ready[6]),
    .rec_data       (slice_rec_data[6*RECORD_BITS +: RECORD_BITS]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (chain_valid[6]),
    .ring_in_data   (chain_data[6]),
    .ring_out_valid (chain_valid[7]),
    .ring_out_data  (chain_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  tbm_slice u_slice_7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_valid    (slice_frame_valid[7]),
    .frame_data     (slice_frame_pins[7]),
    .frame_credit   (slice_credit[7]),
    .rec_valid      (slice_rec_valid[7]),
    .rec_ready      (slice_rec_ready[7]),
    .rec_data       (slice_rec_data[7*RECORD_BITS +: RECORD_BITS]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (chain_valid[7]),
    .ring_in_data   (chain_data[7]),
    .ring_out_valid (chain_valid[8]),
    .ring_out_data  (chain_data[8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // own chains are stitched after placement
  assign scan_out[37:32] = '0;

endmodule
