module tbm_steer #(
  parameter int N_ENGINES = 4
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           dec_valid,
  output logic                           dec_done,
  input  logic [7:0]                     dec_tag,
  input  logic [31:0]                    dec_stamp,
  input  logic                           aw_valid,
  input  logic [6:0]                     aw_id,
  input  logic [31:0]                    aw_addr,
  input  logic [7:0]                     aw_len,
  input  logic [2:0]                     aw_size,
  input  logic [1:0]                     aw_burst,
  input  logic                           aw_lock,
  input  logic                           ar_valid,
  input  logic [6:0]                     ar_id,
  input  logic [31:0]                    ar_addr,
  input  logic [7:0]                     ar_len,
  input  logic [2:0]                     ar_size,
  input  logic [1:0]                     ar_burst,
  input  logic                           ar_lock,
  input  logic                           r_valid,
  input  logic [6:0]                     r_id,
  input  logic [127:0]                   r_data,
  input  logic [1:0]                     r_resp,
  input  logic                           r_last,
  input  logic                           b_valid,
  input  logic [6:0]                     b_id,
  input  logic [1:0]                     b_resp,

  input  logic                           tracker_ready,
  input  logic                           tracker_owing,

  input  logic [N_ENGINES-1:0]           engine_ready,
  input  logic [N_ENGINES-1:0][2:0]      engine_inflight,
  input  logic [N_ENGINES-1:0][3:0]      lane_free,

  output logic [N_ENGINES-1:0]           beat_valid,
  output logic [N_ENGINES-1:0][2:0]      beat_class,
  output logic [N_ENGINES-1:0][6:0]      beat_id,
  output logic [N_ENGINES-1:0][31:0]     beat_addr,
  output logic [N_ENGINES-1:0][7:0]      beat_len,
  output logic [N_ENGINES-1:0][2:0]      beat_size,
  output logic [N_ENGINES-1:0][1:0]      beat_burst,
  output logic [N_ENGINES-1:0]           beat_lock,
  output logic [N_ENGINES-1:0][1:0]      beat_resp,
  output logic [7:0]                     beat_tag,
  output logic [31:0]                    beat_stamp,
  output logic [127:0]                   beat_data,

  input  logic                           wd_valid,
  output logic                           wd_pop,
  input  logic [6:0]                     wd_id,
  output logic [N_ENGINES-1:0]           wdone_valid,
  input  logic [N_ENGINES-1:0]           wdone_ready,

  output logic [2:0]                     dropped_count
);

  localparam int ENGINE_BITS = (N_ENGINES > 1) ? $clog2(N_ENGINES) : 1;

  localparam int B  = 0;
  localparam int R  = 1;
  localparam int AW = 2;
  localparam int AR = 3;

  function automatic logic [ENGINE_BITS-1:0] engine_of(input logic [6:0] id);
    return ENGINE_BITS'(id % 7'(N_ENGINES));
  endfunction

  // beats of the frame, in the order in which they meet in one engine
  logic [3:0]                  present;
  logic [3:0][6:0]             id;
  logic [3:0][ENGINE_BITS-1:0] target;
  logic [3:0]                  sent;
  logic [3:0]                  pending;

  assign present[B]  = dec_valid && b_valid;
  assign present[R]  = dec_valid && r_valid;
  assign present[AW] = dec_valid && aw_valid;
  assign present[AR] = dec_valid && ar_valid;

  assign id[B]  = b_id;
  assign id[R]  = r_id;
  assign id[AW] = aw_id;
  assign id[AR] = ar_id;

  for (genvar k = 0; k < 4; k++) begin : g_target
    assign target[k] = engine_of(id[k]);
  end

  assign pending = present & ~sent;

  // record pressure, checked one cycle ahead to keep the engines' inflight
  // counts off the grant path: the lane must hold every record that the beats
  // in the steering register and E0 to E4 can emit, plus one beat sent in this
  // cycle and one in the next
  logic [N_ENGINES-1:0] room;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_room
    logic [3:0] need;

    assign need = 4'(beat_valid[e]) + 4'(engine_inflight[e]) + 4'd2;

    always_ff @(posedge clk) begin
      if (rst) begin
        room[e] <= 1'b0;
      end else begin
        room[e] <= lane_free[e] >= need;
      end
    end
  end

  // full W-done queues, now and in the previous cycle
  logic wdone_full;
  logic wdone_full_last;

  assign wdone_full = (engine_ready & ~wdone_ready) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      wdone_full_last <= 1'b0;
    end else begin
      wdone_full_last <= wdone_full;
    end
  end

  // grants: one beat an engine, earlier beats first
  logic [3:0] drop;
  logic [3:0] want;
  logic [3:0] grant;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      drop[k] = pending[k] && !engine_ready[target[k]];
      want[k] = pending[k] && engine_ready[target[k]];
    end
    for (int k = 0; k < 4; k++) begin
      grant[k] = want[k] && room[target[k]];
      for (int j = 0; j < k; j++) begin
        if (want[j] && target[j] == target[k]) begin
          grant[k] = 1'b0;
        end
      end
    end

    // no B while a W-done may wait in the tracker for more than one cycle: owed
    // lost W-dones repeat at its head, or an engine refuses its W-done port now
    // or did in the previous cycle, and the W-done of the B could be behind them
    if (tracker_owing || wdone_full || wdone_full_last) begin
      grant[B] = 1'b0;
    end
  end

  assign dec_done = dec_valid && tracker_ready && (pending & ~grant & ~drop) == 4'b0000;

  always_ff @(posedge clk) begin
    if (rst || dec_done) begin
      sent <= 4'b0000;
    end else begin
      sent <= sent | grant | drop;
    end
  end

  // steering register
  logic [N_ENGINES-1:0] load;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_beat
    logic [3:0] pick;

    for (genvar k = 0; k < 4; k++) begin : g_pick
      assign pick[k] = grant[k] && target[k] == ENGINE_BITS'(e);
    end

    assign load[e] = pick != 4'b0000;

    always_ff @(posedge clk) begin
      if (rst) begin
        beat_valid[e] <= 1'b0;
      end else begin
        beat_valid[e] <= load[e];
      end
    end

    always_ff @(posedge clk) begin
      if (load[e]) begin
        beat_id[e] <= pick[AR] ? ar_id : pick[AW] ? aw_id : pick[R] ? r_id : b_id;
        beat_class[e] <= pick[AR] ? 3'd1 : pick[AW] ? 3'd0 : pick[R] ? (r_last ? 3'd3 : 3'd2) : 3'd4;
        beat_addr[e]  <= pick[AR] ? ar_addr : aw_addr;
        beat_len[e]   <= pick[AR] ? ar_len : aw_len;
        beat_size[e]  <= pick[AR] ? ar_size : aw_size;
        beat_burst[e] <= pick[AR] ? ar_burst : aw_burst;
        beat_lock[e]  <= pick[AR] ? ar_lock : aw_lock;
        beat_resp[e]  <= pick[R] ? r_resp : b_resp;
      end
    end
  end

  // every beat of one cycle comes from one frame, so these are shared
  always_ff @(posedge clk) begin
    if (grant != 4'b0000) begin
      beat_tag   <= dec_tag;
      beat_stamp <= dec_stamp;
    end
    if (grant[R]) begin
      beat_data <= r_data;
    end
  end

  // W-dones to their engine's own port
  logic [ENGINE_BITS-1:0] wd_target;
  logic                   wd_drop;

  assign wd_target = engine_of(wd_id);
  assign wd_drop   = wd_valid && !engine_ready[wd_target];
  assign wd_pop    = wd_drop || (wd_valid && engine_ready[wd_target] && wdone_ready[wd_target]);

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_wdone
    assign wdone_valid[e] = wd_valid && engine_ready[e] && wd_target == ENGINE_BITS'(e);
  end

  // dropped beats and W-dones
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= 3'd0;
    end else begin
      dropped_count <= 3'(drop[B]) + 3'(drop[R]) + 3'(drop[AW]) + 3'(drop[AR]) + 3'(wd_drop);
    end
  end

endmodule
