module tbm_write_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,

  output logic         ready,
  input  logic         fire,
  input  logic         aw_valid,
  input  logic [6:0]   aw_id,
  input  logic         w_valid,
  input  logic [127:0] w_data,
  input  logic [15:0]  w_strb,
  input  logic         w_last,

  output logic         wdone_valid,
  input  logic         wdone_pop,
  output logic [6:0]   wdone_id,
  output logic [31:0]  wdone_crc,
  output logic         wdone_lost,
  output logic         wdone_owing,

  output logic         sig_dropped
);

  localparam int AW_DEPTH    = 16;
  localparam int HOLD_DEPTH  = 4;
  localparam int COUNT_BITS  = 10;
  localparam int OUT_DEPTH   = 3;
  localparam int OWED_BITS   = 4;

  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;
  localparam logic [OWED_BITS-1:0]  OWED_MAX  = '1;

  logic clear;

  assign clear = rst || !enable;

  // frame register, so that pairing starts from flip-flops
  logic         stage_valid;
  logic         stage_aw;
  logic [6:0]   stage_id;
  logic         stage_w;
  logic         stage_last;
  logic [127:0] stage_data;
  logic [127:0] masked_data;

  for (genvar i = 0; i < 16; i++) begin : g_mask
    assign masked_data[8*i+7:8*i] = w_strb[i] ? w_data[8*i+7:8*i] : 8'h00;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= fire && (aw_valid || w_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      stage_aw   <= aw_valid;
      stage_id   <= aw_id;
      stage_w    <= w_valid;
      stage_last <= w_last;
    end
    if (fire && w_valid) begin
      stage_data <= masked_data;
    end
  end

  // running signature of the current burst
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic [31:0] signature;

  // the CRC step is linear, so each next-state bit is the parity of a fixed
  // set of data and state bits; the sets are found by folding unit vectors
  function automatic logic [31:0] crc_fold(input logic [31:0] crc, input logic [127:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 128; i++) begin
      value = (value >> 1) ^ ({32{value[0] ^ data[i]}} & 32'hEDB88320);
    end
    return value;
  endfunction

  typedef logic [31:0][159:0] crc_matrix_t;

  function automatic crc_matrix_t crc_matrix();
    crc_matrix_t  matrix;
    logic [159:0] unit;
    logic [31:0]  column;
    for (int i = 0; i < 160; i++) begin
      unit   = 160'(1) << i;
      column = crc_fold(unit[31:0], unit[159:32]);
      for (int j = 0; j < 32; j++) begin
        matrix[j][i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam crc_matrix_t CRC_MATRIX = crc_matrix();

  for (genvar j = 0; j < 32; j++) begin : g_crc
    assign crc_next[j] = ^({stage_data, crc_state} & CRC_MATRIX[j]);
  end

  assign signature = ~crc_next;

  logic w_beat;
  logic aw_event;
  logic w_end;

  assign w_beat   = stage_valid && stage_w;
  assign w_end    = w_beat && stage_last;
  assign aw_event = stage_valid && stage_aw;

  always_ff @(posedge clk) begin
    if (clear) begin
      crc_state <= 32'hFFFFFFFF;
    end else if (w_beat) begin
      crc_state <= stage_last ? 32'hFFFFFFFF : crc_next;
    end
  end

  // pending AW ids, each with the count of dropped AWs directly before it,
  // the lost W-dones of its id that follow its own, and a lost flag
  logic [6:0]            pend_id     [AW_DEPTH];
  logic [COUNT_BITS-1:0] pend_skip   [AW_DEPTH];
  logic [OWED_BITS-1:0]  pend_owed   [AW_DEPTH];
  logic [AW_DEPTH-1:0]   pend_marked;
  logic [3:0]            pend_head;
  logic [AW_DEPTH-1:0]   pend_select;
  logic [6:0]            pend_head_id;
  logic [COUNT_BITS-1:0] pend_head_skip;
  logic [OWED_BITS-1:0]  pend_head_owed;
  logic                  pend_head_marked;
  logic [3:0]            pend_tail;
  logic [4:0]            pend_count;
  logic [COUNT_BITS-1:0] pend_trail;

  // held signatures, each with the count of dropped signatures directly before it
  logic [31:0]           hold_sig  [HOLD_DEPTH];
  logic [COUNT_BITS-1:0] hold_skip [HOLD_DEPTH];
  logic [1:0]            hold_head;
  logic [HOLD_DEPTH-1:0] hold_select;
  logic [31:0]           hold_head_sig;
  logic [COUNT_BITS-1:0] hold_head_skip;
  logic [1:0]            hold_tail;
  logic [2:0]            hold_count;
  logic [COUNT_BITS-1:0] hold_trail;

  // head entries through one-hot selects
  always_comb begin
    pend_head_id     = '0;
    pend_head_skip   = '0;
    pend_head_owed   = '0;
    pend_head_marked = 1'b0;
    for (int i = 0; i < AW_DEPTH; i++) begin
      pend_head_id     = pend_head_id | (pend_id[i] & {7{pend_select[i]}});
      pend_head_skip   = pend_head_skip | (pend_skip[i] & {COUNT_BITS{pend_select[i]}});
      pend_head_owed   = pend_head_owed | (pend_owed[i] & {OWED_BITS{pend_select[i]}});
      pend_head_marked = pend_head_marked | (pend_marked[i] && pend_select[i]);
    end
    hold_head_sig  = '0;
    hold_head_skip = '0;
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      hold_head_sig  = hold_head_sig | (hold_sig[i] & {32{hold_select[i]}});
      hold_head_skip = hold_head_skip | (hold_skip[i] & {COUNT_BITS{hold_select[i]}});
    end
  end

  // queued AWs of the frame's id; the queue is full whenever an AW is dropped,
  // so every place is valid and the youngest match is the last one from the tail
  logic [AW_DEPTH-1:0] same_id;
  logic                same_found;
  logic [3:0]          same_youngest;

  always_comb begin
    same_found    = 1'b0;
    same_youngest = pend_tail;
    for (int i = 0; i < AW_DEPTH; i++) begin
      same_id[i] = pend_id[i] == stage_id;
    end
    for (int i = 0; i < AW_DEPTH; i++) begin
      if (same_id[4'(pend_tail + 4'(i))]) begin
        same_found    = 1'b1;
        same_youngest = 4'(pend_tail + 4'(i));
      end
    end
  end

  logic pend_mode;
  logic hold_mode;

  assign pend_mode = pend_count != 5'd0 || pend_trail != '0;
  assign hold_mode = hold_count != 3'd0 || hold_trail != '0;

  // pairing
  logic                  done_valid;
  logic [6:0]            done_id;
  logic [31:0]           done_crc;
  logic                  done_lost;
  logic [OWED_BITS-1:0]  done_owed;
  logic                  pend_pop;
  logic                  pend_owe;
  logic                  pend_mark;
  logic                  pend_push;
  logic                  pend_head_skip_dec;
  logic [COUNT_BITS-1:0] pend_push_skip;
  logic [COUNT_BITS-1:0] pend_trail_next;
  logic                  hold_pop;
  logic                  hold_push;
  logic                  hold_head_skip_dec;
  logic [COUNT_BITS-1:0] hold_push_skip;
  logic [COUNT_BITS-1:0] hold_trail_next;
  logic                  drop;

  always_comb begin
    done_valid         = 1'b0;
    done_id            = stage_id;
    done_crc           = 32'h0;
    done_lost          = 1'b0;
    done_owed          = '0;
    pend_pop           = 1'b0;
    pend_owe           = 1'b0;
    pend_mark          = 1'b0;
    pend_push          = 1'b0;
    pend_head_skip_dec = 1'b0;
    pend_push_skip     = '0;
    pend_trail_next    = pend_trail;
    hold_pop           = 1'b0;
    hold_push          = 1'b0;
    hold_head_skip_dec = 1'b0;
    hold_push_skip     = '0;
    hold_trail_next    = hold_trail;
    drop               = 1'b0;

    if (hold_mode) begin
      // an AW takes the oldest held signature, or a lost flag for a dropped one
      if (aw_event) begin
        done_valid = 1'b1;
        if (hold_count == 3'd0) begin
          done_lost       = 1'b1;
          hold_trail_next = hold_trail - 1'b1;
        end else if (hold_head_skip != '0) begin
          done_lost          = 1'b1;
          hold_head_skip_dec = 1'b1;
        end else begin
          done_crc = hold_head_sig;
          hold_pop = 1'b1;
        end
      end
      if (w_end) begin
        if (hold_count != 3'(HOLD_DEPTH) || hold_pop) begin
          hold_push       = 1'b1;
          hold_push_skip  = hold_trail_next;
          hold_trail_next = '0;
        end else begin
          drop = 1'b1;
          if (hold_trail_next != COUNT_MAX) begin
            hold_trail_next = hold_trail_next + 1'b1;
          end
        end
      end
    end else if (pend_mode) begin
      // a finished burst belongs to the oldest AW, or to a dropped one
      if (w_end) begin
        if (pend_count == 5'd0) begin
          pend_trail_next = pend_trail - 1'b1;
          drop            = 1'b1;
        end else if (pend_head_skip != '0) begin
          pend_head_skip_dec = 1'b1;
          drop               = 1'b1;
        end else begin
          done_valid = 1'b1;
          done_id    = pend_head_id;
          done_crc   = pend_head_marked ? 32'h0 : signature;
          done_lost  = pend_head_marked;
          done_owed  = pend_head_owed;
          pend_pop   = 1'b1;
          drop       = pend_head_marked;
        end
      end

      // a dropped AW's lost W-done follows the youngest queued AW of its id,
      // because the engine pairs the W-dones of one id in AW order
      if (aw_event) begin
        if (pend_count != 5'(AW_DEPTH) || pend_pop) begin
          pend_push       = 1'b1;
          pend_push_skip  = pend_trail_next;
          pend_trail_next = '0;
        end else begin
          if (same_found && pend_owed[same_youngest] != OWED_MAX) begin
            pend_owe = 1'b1;
          end else begin
            done_valid = 1'b1;
            done_lost  = 1'b1;
            pend_mark  = same_found;
          end
          if (pend_trail_next != COUNT_MAX) begin
            pend_trail_next = pend_trail_next + 1'b1;
          end
        end
      end
    end else begin
      if (aw_event && w_end) begin
        done_valid = 1'b1;
        done_crc   = signature;
      end else if (aw_event) begin
        pend_push = 1'b1;
      end else if (w_end) begin
        hold_push = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pend_push) begin
      pend_id[pend_tail]   <= stage_id;
      pend_skip[pend_tail] <= pend_push_skip;
      pend_owed[pend_tail] <= '0;
      pend_marked[pend_tail] <= 1'b0;
    end
    if (pend_owe) begin
      pend_owed[same_youngest] <= pend_owed[same_youngest] + 1'b1;
    end

    // past the owed limit the lost W-done goes out at once and overtakes the
    // queued AWs of its id, so all of them give up their signatures
    if (pend_mark) begin
      pend_marked <= pend_marked | same_id;
    end
    if (pend_head_skip_dec) begin
      pend_skip[pend_head] <= pend_head_skip - 1'b1;
    end
    if (hold_push) begin
      hold_sig[hold_tail]  <= signature;
      hold_skip[hold_tail] <= hold_push_skip;
    end
    if (hold_head_skip_dec) begin
      hold_skip[hold_head] <= hold_head_skip - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pend_head  <= 4'd0;
      pend_select <= AW_DEPTH'(1);
      pend_tail  <= 4'd0;
      pend_count <= 5'd0;
      pend_trail <= '0;
      hold_head  <= 2'd0;
      hold_select <= HOLD_DEPTH'(1);
      hold_tail  <= 2'd0;
      hold_count <= 3'd0;
      hold_trail <= '0;
    end else begin
      pend_head  <= pend_head + 4'(pend_pop);
      if (pend_pop) begin
        pend_select <= {pend_select[AW_DEPTH-2:0], pend_select[AW_DEPTH-1]};
      end
      pend_tail  <= pend_tail + 4'(pend_push);
      pend_count <= pend_count + 5'(pend_push) - 5'(pend_pop);
      pend_trail <= pend_trail_next;
      hold_head  <= hold_head + 2'(hold_pop);
      if (hold_pop) begin
        hold_select <= {hold_select[HOLD_DEPTH-2:0], hold_select[HOLD_DEPTH-1]};
      end
      hold_tail  <= hold_tail + 2'(hold_push);
      hold_count <= hold_count + 3'(hold_push) - 3'(hold_pop);
      hold_trail <= hold_trail_next;
    end
  end

  // W-done queue toward steering
  logic [6:0]  out_id   [OUT_DEPTH];
  logic [31:0] out_crc  [OUT_DEPTH];
  logic        out_lost [OUT_DEPTH];
  logic [OWED_BITS-1:0] out_owed [OUT_DEPTH];
  logic [1:0]  out_head;
  logic [1:0]  out_tail;
  logic [1:0]  out_count;

  always_ff @(posedge clk) begin
    if (done_valid) begin
      out_id[out_tail]   <= done_id;
      out_crc[out_tail]  <= done_crc;
      out_lost[out_tail] <= done_lost;
      out_owed[out_tail] <= done_owed;
    end
  end

  // the head entry repeats as a lost W-done once for every write it owes
  logic [OWED_BITS-1:0] head_owed;
  logic                 repeating;
  logic [OWED_BITS-1:0] repeat_left;
  logic                 out_pop;

  assign out_pop = wdone_pop && (repeating ? repeat_left == OWED_BITS'(1) : head_owed == '0);

  always_ff @(posedge clk) begin
    if (clear) begin
      repeating   <= 1'b0;
      repeat_left <= '0;
    end else if (out_pop) begin
      repeating <= 1'b0;
    end else if (wdone_pop && !repeating) begin
      repeating   <= 1'b1;
      repeat_left <= head_owed;
    end else if (wdone_pop) begin
      repeat_left <= repeat_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      out_head    <= 2'd0;
      out_tail    <= 2'd0;
      out_count   <= 2'd0;
      sig_dropped <= 1'b0;
    end else begin
      out_head    <= (out_pop && out_head == 2'(OUT_DEPTH - 1)) ? 2'd0 : out_head + 2'(out_pop);
      out_tail    <= (done_valid && out_tail == 2'(OUT_DEPTH - 1)) ? 2'd0 : out_tail + 2'(done_valid);
      out_count   <= out_count + 2'(done_valid) - 2'(out_pop);
      sig_dropped <= drop;
    end
  end

  // queued W-dones with owed writes; the W-dones behind them can then come
  // later than a B sent now, so steering holds back every B meanwhile
  logic [OUT_DEPTH-1:0] out_owing;

  always_ff @(posedge clk) begin
    if (clear) begin
      out_owing <= '0;
    end else begin
      if (done_valid) begin
        out_owing[out_tail] <= done_owed != '0;
      end
      if (out_pop) begin
        out_owing[out_head] <= 1'b0;
      end
    end
  end

  assign wdone_owing = out_owing != '0;

  // a frame makes at most one W-done, one cycle after it is taken
  assign ready       = 2'(stage_valid) + out_count < 2'(OUT_DEPTH);
  assign wdone_valid = out_count != 2'd0;

  logic [31:0] head_crc;
  logic        head_lost;

  always_comb begin
    wdone_id  = out_id[0];
    head_crc  = out_crc[0];
    head_lost = out_lost[0];
    head_owed = out_owed[0];
    for (int i = 1; i < OUT_DEPTH; i++) begin
      if (out_head == 2'(i)) begin
        wdone_id  = out_id[i];
        head_crc  = out_crc[i];
        head_lost = out_lost[i];
        head_owed = out_owed[i];
      end
    end
  end

  assign wdone_crc  = repeating ? 32'h0 : head_crc;
  assign wdone_lost = repeating || head_lost;

endmodule
