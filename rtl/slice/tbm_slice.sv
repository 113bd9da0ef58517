module tbm_slice #(
  parameter int N_ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         frame_valid,
  input  logic [511:0] frame_data,
  output logic         frame_credit,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int ROW_BITS = (N_ENGINES >= 4) ? 6 : 7;

  // chains are stitched after placement
  assign scan_out = 4'b0000;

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

  // frame decoder
  logic         dec_valid;
  logic         dec_done;
  logic [7:0]   dec_tag;
  logic [31:0]  dec_stamp;
  logic         aw_valid;
  logic [6:0]   aw_id;
  logic [31:0]  aw_addr;
  logic [7:0]   aw_len;
  logic [2:0]   aw_size;
  logic [1:0]   aw_burst;
  logic         aw_lock;
  logic         ar_valid;
  logic [6:0]   ar_id;
  logic [31:0]  ar_addr;
  logic [7:0]   ar_len;
  logic [2:0]   ar_size;
  logic [1:0]   ar_burst;
  logic         ar_lock;
  logic         w_valid;
  logic [127:0] w_data;
  logic [15:0]  w_strb;
  logic         w_last;
  logic         r_valid;
  logic [6:0]   r_id;
  logic [127:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         b_valid;
  logic [6:0]   b_id;
  logic [1:0]   b_resp;
  logic         frame_received;

  tbm_frame_decoder u_decoder (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame_valid    (frame_valid),
    .frame_data     (frame_data),
    .frame_credit   (frame_credit),
    .frame_received (frame_received),
    .dec_valid      (dec_valid),
    .dec_done       (dec_done),
    .dec_tag        (dec_tag),
    .dec_stamp      (dec_stamp),
    .aw_valid       (aw_valid),
    .aw_id          (aw_id),
    .aw_addr        (aw_addr),
    .aw_len         (aw_len),
    .aw_size        (aw_size),
    .aw_burst       (aw_burst),
    .aw_lock        (aw_lock),
    .ar_valid       (ar_valid),
    .ar_id          (ar_id),
    .ar_addr        (ar_addr),
    .ar_len         (ar_len),
    .ar_size        (ar_size),
    .ar_burst       (ar_burst),
    .ar_lock        (ar_lock),
    .w_valid        (w_valid),
    .w_data         (w_data),
    .w_strb         (w_strb),
    .w_last         (w_last),
    .r_valid        (r_valid),
    .r_id           (r_id),
    .r_data         (r_data),
    .r_resp         (r_resp),
    .r_last         (r_last),
    .b_valid        (b_valid),
    .b_id           (b_id),
    .b_resp         (b_resp)
  );

  // write tracker
  logic [N_ENGINES-1:0] engine_enable;
  logic                 tracker_ready;
  logic                 wd_valid;
  logic                 wd_pop;
  logic [6:0]           wd_id;
  logic [31:0]          wd_crc;
  logic                 wd_lost;
  logic                 wd_owing;
  logic                 sig_dropped;

  tbm_write_tracker u_tracker (
    .clk         (clk),
    .rst         (rst),
    .enable      (engine_enable != '0),
    .ready       (tracker_ready),
    .fire        (dec_done),
    .aw_valid    (aw_valid),
    .aw_id       (aw_id),
    .w_valid     (w_valid),
    .w_data      (w_data),
    .w_strb      (w_strb),
    .w_last      (w_last),
    .wdone_valid (wd_valid),
    .wdone_pop   (wd_pop),
    .wdone_id    (wd_id),
    .wdone_crc   (wd_crc),
    .wdone_lost  (wd_lost),
    .wdone_owing (wd_owing),
    .sig_dropped (sig_dropped)
  );

  // steering
  logic [N_ENGINES-1:0]         engine_ready;
  logic [N_ENGINES-1:0][2:0]    engine_inflight;
  logic [N_ENGINES-1:0][3:0]    lane_free;
  logic [N_ENGINES-1:0]         beat_valid;
  logic [N_ENGINES-1:0][2:0]    beat_class;
  logic [N_ENGINES-1:0][6:0]    beat_id;
  logic [N_ENGINES-1:0][31:0]   beat_addr;
  logic [N_ENGINES-1:0][7:0]    beat_len;
  logic [N_ENGINES-1:0][2:0]    beat_size;
  logic [N_ENGINES-1:0][1:0]    beat_burst;
  logic [N_ENGINES-1:0]         beat_lock;
  logic [N_ENGINES-1:0][1:0]    beat_resp;
  logic [7:0]                   beat_tag;
  logic [31:0]                  beat_stamp;
  logic [127:0]                 beat_data;
  logic [N_ENGINES-1:0]         wdone_valid;
  logic [N_ENGINES-1:0]         wdone_ready;
  logic [2:0]                   dropped_count;

  tbm_steer #(
    .N_ENGINES (N_ENGINES)
  ) u_steer (
    .clk             (clk),
    .rst             (rst),
    .dec_valid       (dec_valid),
    .dec_done        (dec_done),
    .dec_tag         (dec_tag),
    .dec_stamp       (dec_stamp),
    .aw_valid        (aw_valid),
    .aw_id           (aw_id),
    .aw_addr         (aw_addr),
    .aw_len          (aw_len),
    .aw_size         (aw_size),
    .aw_burst        (aw_burst),
    .aw_lock         (aw_lock),
    .ar_valid        (ar_valid),
    .ar_id           (ar_id),
    .ar_addr         (ar_addr),
    .ar_len          (ar_len),
    .ar_size         (ar_size),
    .ar_burst        (ar_burst),
    .ar_lock         (ar_lock),
    .r_valid         (r_valid),
    .r_id            (r_id),
    .r_data          (r_data),
    .r_resp          (r_resp),
    .r_last          (r_last),
    .b_valid         (b_valid),
    .b_id            (b_id),
    .b_resp          (b_resp),
    .tracker_ready   (tracker_ready),
    .tracker_owing   (wd_owing),
    .engine_ready    (engine_ready),
    .engine_inflight (engine_inflight),
    .lane_free       (lane_free),
    .beat_valid      (beat_valid),
    .beat_class      (beat_class),
    .beat_id         (beat_id),
    .beat_addr       (beat_addr),
    .beat_len        (beat_len),
    .beat_size       (beat_size),
    .beat_burst      (beat_burst),
    .beat_lock       (beat_lock),
    .beat_resp       (beat_resp),
    .beat_tag        (beat_tag),
    .beat_stamp      (beat_stamp),
    .beat_data       (beat_data),
    .wd_valid        (wd_valid),
    .wd_pop          (wd_pop),
    .wd_id           (wd_id),
    .wdone_valid     (wdone_valid),
    .wdone_ready     (wdone_ready),
    .dropped_count   (dropped_count)
  );

  // match engines
  logic [N_ENGINES-1:0]         ucode_valid;
  logic                         ucode_write;
  logic [5:0]                   ucode_addr;
  logic [27:0]                  ucode_wdata;
  logic [N_ENGINES-1:0]         ucode_done;
  logic [N_ENGINES-1:0][27:0]   ucode_rdata;
  logic [N_ENGINES-1:0][127:0]  engine_counters;
  logic [N_ENGINES-1:0]         engine_rec_valid;
  logic [N_ENGINES-1:0][127:0]  engine_rec_data;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    tbm_engine #(
      .N_ENGINES (N_ENGINES),
      .ROW_BITS  (ROW_BITS)
    ) u_engine (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .enable      (engine_enable[e]),
      .ready       (engine_ready[e]),
      .ucode_valid (ucode_valid[e]),
      .ucode_write (ucode_write),
      .ucode_addr  (ucode_addr),
      .ucode_wdata (ucode_wdata),
      .ucode_done  (ucode_done[e]),
      .ucode_rdata (ucode_rdata[e]),
      .counters    (engine_counters[e]),
      .beat_valid  (beat_valid[e]),
      .beat_class  (beat_class[e]),
      .beat_id     (beat_id[e]),
      .beat_tag    (beat_tag),
      .beat_stamp  (beat_stamp),
      .beat_addr   (beat_addr[e]),
      .beat_len    (beat_len[e]),
      .beat_size   (beat_size[e]),
      .beat_burst  (beat_burst[e]),
      .beat_lock   (beat_lock[e]),
      .beat_resp   (beat_resp[e]),
      .beat_data   (beat_data),
      .wdone_valid (wdone_valid[e]),
      .wdone_ready (wdone_ready[e]),
      .wdone_id    (wd_id),
      .wdone_crc   (wd_crc),
      .wdone_lost  (wd_lost),
      .rec_valid   (engine_rec_valid[e]),
      .rec_data    (engine_rec_data[e]),
      .inflight    (engine_inflight[e])
    );
  end

  // record builder
  logic record_sent;

  tbm_record_builder #(
    .N_ENGINES (N_ENGINES)
  ) u_records (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .engine_rec_valid (engine_rec_valid),
    .engine_rec_data  (engine_rec_data),
    .lane_free        (lane_free),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .record_sent      (record_sent)
  );

  // register ring
  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [1:0]  reg_status;
  logic [31:0] reg_rdata;

  tbm_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .clk            (clk),
    .rst            (rst),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_status     (reg_status),
    .reg_rdata      (reg_rdata)
  );

  tbm_slice_regs #(
    .N_ENGINES (N_ENGINES)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_status      (reg_status),
    .reg_rdata       (reg_rdata),
    .engine_enable   (engine_enable),
    .engine_ready    (engine_ready),
    .engine_counters (engine_counters),
    .ucode_valid     (ucode_valid),
    .ucode_write     (ucode_write),
    .ucode_addr      (ucode_addr),
    .ucode_wdata     (ucode_wdata),
    .ucode_done      (ucode_done),
    .ucode_rdata     (ucode_rdata),
    .frame_received  (frame_received),
    .record_sent     (record_sent),
    .dropped_count   (dropped_count),
    .sig_dropped     (sig_dropped)
  );

endmodule
