`timescale 1ns / 1ps

module tb_steer_records;

  localparam int N = 4;

  logic clk = 1'b0;
  logic rst;

  always #0.476 clk = !clk;

  // frame fields driven by the bench
  logic         dec_valid;
  logic         dec_done;
  logic [7:0]   dec_tag;
  logic [31:0]  dec_stamp;
  logic         aw_valid;
  logic [6:0]   aw_id;
  logic         ar_valid;
  logic [6:0]   ar_id;
  logic         r_valid;
  logic [6:0]   r_id;
  logic         r_last;
  logic         b_valid;
  logic [6:0]   b_id;
  logic         tracker_ready;

  logic [N-1:0]         engine_ready;
  logic [N-1:0][2:0]    engine_inflight;
  logic [N-1:0][3:0]    lane_free;
  logic [N-1:0]         beat_valid;
  logic [N-1:0][2:0]    beat_class;
  logic [N-1:0][6:0]    beat_id;
  logic [N-1:0][31:0]   beat_addr;
  logic [N-1:0][7:0]    beat_len;
  logic [N-1:0][2:0]    beat_size;
  logic [N-1:0][1:0]    beat_burst;
  logic [N-1:0]         beat_lock;
  logic [N-1:0][1:0]    beat_resp;
  logic [7:0]           beat_tag;
  logic [31:0]          beat_stamp;
  logic [127:0]         beat_data;
  logic                 wd_valid;
  logic                 wd_pop;
  logic [6:0]           wd_id;
  logic [N-1:0]         wdone_valid;
  logic [N-1:0]         wdone_ready;
  logic [2:0]           dropped_count;

  tbm_steer #(.N_ENGINES(N)) u_steer (
    .clk             (clk),
    .rst             (rst),
    .dec_valid       (dec_valid),
    .dec_done        (dec_done),
    .dec_tag         (dec_tag),
    .dec_stamp       (dec_stamp),
    .aw_valid        (aw_valid),
    .aw_id           (aw_id),
    .aw_addr         (32'h1000),
    .aw_len          (8'd0),
    .aw_size         (3'd4),
    .aw_burst        (2'd1),
    .aw_lock         (1'b0),
    .ar_valid        (ar_valid),
    .ar_id           (ar_id),
    .ar_addr         (32'h2000),
    .ar_len          (8'd0),
    .ar_size         (3'd4),
    .ar_burst        (2'd1),
    .ar_lock         (1'b0),
    .r_valid         (r_valid),
    .r_id            (r_id),
    .r_data          (128'h0),
    .r_resp          (2'd0),
    .r_last          (r_last),
    .b_valid         (b_valid),
    .b_id            (b_id),
    .b_resp          (2'd0),
    .tracker_ready   (tracker_ready),
    .tracker_owing   (1'b0),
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

  // engine models: five stages, inflight counted as the engine does
  logic [N-1:0][4:0]   stage_valid;
  logic [N-1:0][4:0]   stage_emit;
  logic [N-1:0]        engine_rec_valid;
  logic [N-1:0][127:0] engine_rec_data;
  int                  emitted [N];
  int                  emit_percent;

  for (genvar e = 0; e < N; e++) begin : g_engine
    assign engine_rec_valid[e] = stage_valid[e][4] && stage_emit[e][4];
    assign engine_inflight[e]  = 3'(stage_valid[e][0]) + 3'(stage_valid[e][1])
                               + 3'(stage_valid[e][2] && stage_emit[e][2])
                               + 3'(stage_valid[e][3] && stage_emit[e][3])
                               + 3'(engine_rec_valid[e]);
    assign engine_rec_data[e]  = {64'h0, 32'(e), 32'(emitted[e])};

    always @(posedge clk) begin
      if (rst) begin
        stage_valid[e] <= '0;
        stage_emit[e]  <= '0;
        emitted[e]     <= 0;
      end else begin
        if (engine_rec_valid[e]) begin
          emitted[e] <= emitted[e] + 1;
        end
        stage_valid[e] <= {stage_valid[e][3:0], beat_valid[e] && engine_ready[e]};
        stage_emit[e]  <= {stage_emit[e][3:0], 1'($urandom_range(0, 99) < emit_percent)};
      end
    end
  end

  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic         record_sent;

  tbm_record_builder #(.N_ENGINES(N)) u_records (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .engine_rec_valid (engine_rec_valid),
    .engine_rec_data  (engine_rec_data),
    .lane_free        (lane_free),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .record_sent      (record_sent)
  );

  // checks
  int           cycle;
  logic [N-1:0] ready_before;
  bit           wd_enable;
  bit           wd_refuse;
  int errors;
  int received [N];
  int beats_seen;
  int beats_present;
  int drops_counted;
  int wdones_sent;
  int wdones_delivered;
  int overflows;
  int stall_cycles;
  int rank_of_frame [N];
  int frame_of_engine [N];

  always @(posedge clk) begin
    ready_before <= engine_ready;
    cycle        <= rst ? 0 : cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst) begin
      drops_counted <= drops_counted + int'(dropped_count);
      if (dec_valid && !dec_done) begin
        stall_cycles <= stall_cycles + 1;
      end
      for (int e = 0; e < N; e++) begin
        if (engine_rec_valid[e] && lane_free[e] == 4'd0) begin
          $display("FAIL record of engine %0d arrives at a full staging lane", e);
          errors++;
          overflows++;
        end
        if (beat_valid[e]) begin
          int rank;
          beats_seen++;
          if (int'(beat_id[e]) % N != e) begin
            $display("FAIL beat id %0d steered to engine %0d", beat_id[e], e);
            errors++;
          end
          if (!ready_before[e]) begin
            $display("FAIL beat steered to engine %0d that is not ready", e);
            errors++;
          end
          rank = beat_class[e] == 3'd4 ? 0 : beat_class[e] >= 3'd2 ? 1 : beat_class[e] == 3'd0 ? 2 : 3;
          if (frame_of_engine[e] == int'(beat_stamp) && rank <= rank_of_frame[e]) begin
            $display("FAIL beats of frame %0d out of order in engine %0d", beat_stamp, e);
            errors++;
          end
          frame_of_engine[e] = int'(beat_stamp);
          rank_of_frame[e]   = rank;
        end
        if (wdone_valid[e] && wdone_ready[e]) begin
          wdones_delivered++;
          if (int'(wd_id) % N != e) begin
            $display("FAIL W-done id %0d to engine %0d", wd_id, e);
            errors++;
          end
        end
      end
      if (rec_valid && rec_ready) begin
        int e;
        int serial;
        e        = int'(rec_data[63:32]);
        serial = int'(rec_data[31:0]);
        if (e >= N || serial != received[e]) begin
          $display("FAIL record engine %0d serial %0d, expected %0d", e, serial, received[e]);
          errors++;
        end else begin
          received[e] = received[e] + 1;
        end
      end
    end
  end

  // W-dones from a source that never waits on the frames
  always @(posedge clk) begin
    if (rst) begin
      wd_valid <= 1'b0;
    end else if (!wd_valid || wd_pop) begin
      wd_valid <= wd_enable && $urandom_range(0, 3) == 0;
      wd_id    <= 7'($urandom);
      if (wd_valid) begin
        wdones_sent++;
      end
    end
  end

  always @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      wdone_ready[e] <= !wd_refuse || $urandom_range(0, 3) != 0;
    end
  end

  // frames
  task automatic send_frames(input int count, input int ready_percent, input int emit, input int engine_percent);
    emit_percent = emit;
    for (int i = 0; i < count; i++) begin
      dec_stamp = dec_stamp + 1;
      aw_valid  = $urandom_range(0, 1);
      ar_valid  = $urandom_range(0, 1);
      r_valid   = $urandom_range(0, 1);
      b_valid   = $urandom_range(0, 1);
      aw_id     = 7'($urandom);
      ar_id     = 7'($urandom);
      r_id      = 7'($urandom);
      b_id      = 7'($urandom);
      r_last    = $urandom_range(0, 1);
      beats_present += int'(aw_valid) + int'(ar_valid) + int'(r_valid) + int'(b_valid);
      dec_valid = 1'b1;
      do begin
        bit done;
        rec_ready     = $urandom_range(0, 99) < ready_percent;
        tracker_ready = $urandom_range(0, 9) != 0;
        for (int e = 0; e < N; e++) begin
          if ($urandom_range(0, 999) < engine_percent) begin
            engine_ready[e] = !engine_ready[e];
          end
        end
        #0.3;
        done = dec_done;
        @(posedge clk);
        #0.1;
        if (done) begin
          break;
        end
      end while (1);
      dec_valid = 1'b0;
    end
  endtask

  initial begin
    errors           = 0;
    beats_seen       = 0;
    beats_present    = 0;
    drops_counted    = 0;
    wdones_sent      = 0;
    wdones_delivered = 0;
    overflows        = 0;
    stall_cycles     = 0;
    for (int e = 0; e < N; e++) begin
      received[e]        = 0;
      rank_of_frame[e]   = 0;
      frame_of_engine[e] = -1;
    end
    emit_percent  = 50;
    wd_enable     = 1'b1;
    dec_valid     = 1'b0;
    dec_tag       = 8'h5A;
    dec_stamp     = 32'd0;
    aw_valid      = 1'b0;
    ar_valid      = 1'b0;
    r_valid       = 1'b0;
    b_valid       = 1'b0;
    aw_id         = '0;
    ar_id         = '0;
    r_id          = '0;
    b_id          = '0;
    r_last        = 1'b0;
    tracker_ready = 1'b1;
    rec_ready     = 1'b1;
    engine_ready  = '1;
    rst           = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // latency without contention: decoder register in cycle 1, record at the
    // output register in cycle 8
    begin
      int presented;
      emit_percent = 100;
      repeat (8) @(posedge clk);
      #0.1;
      dec_stamp = 32'd0;
      b_valid   = 1'b1;
      b_id      = 7'd9;
      beats_present += 1;
      dec_valid = 1'b1;
      presented = cycle;
      @(posedge clk);
      #0.1;
      dec_valid = 1'b0;
      b_valid   = 1'b0;
      while (!rec_valid && cycle < presented + 20) begin
        @(posedge clk);
        #0.1;
      end
      if (cycle - presented != 7) begin
        $display("FAIL record reaches the output register %0d cycles after the decoder", cycle - presented);
        errors++;
      end else begin
        $display("latency from the decoder register to the output register: %0d cycles", cycle - presented);
      end
    end

    // a full W-done port holds back every B, so ports refuse only from here on
    wd_refuse = 1'b1;

    // light load, then every beat emitting against a stalled stream
    send_frames(2000, 100, 30, 0);
    send_frames(3000, 20, 100, 0);
    send_frames(3000, 60, 80, 5);
    send_frames(2000, 2, 100, 0);

    // drain
    wd_enable     = 1'b0;
    engine_ready  = '1;
    rec_ready     = 1'b1;
    emit_percent  = 0;
    tracker_ready = 1'b1;
    repeat (400) @(posedge clk);

    for (int e = 0; e < N; e++) begin
      if (received[e] != emitted[e]) begin
        $display("FAIL engine %0d emitted %0d records, %0d left the slice", e, emitted[e], received[e]);
        errors++;
      end
    end
    if (beats_seen + drops_counted - (wdones_sent - wdones_delivered) != beats_present) begin
      $display("FAIL %0d beats present, %0d steered, %0d drops counted, %0d W-dones dropped",
               beats_present, beats_seen, drops_counted, wdones_sent - wdones_delivered);
      errors++;
    end
    $display("beats %0d steered of %0d, drops %0d, records %0d %0d %0d %0d, stall cycles %0d",
             beats_seen, beats_present, drops_counted, received[0], received[1], received[2], received[3],
             stall_cycles);
    if (errors == 0 && received[0] > 0 && stall_cycles > 0) begin
      $display("PASS steering and record pressure");
      $finish;
    end else begin
      $fatal(1, "FAIL steering and record pressure: %0d errors, %0d lane overflows", errors, overflows);
    end
  end

endmodule
