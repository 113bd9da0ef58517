module tbm_engine_wdone #(
  parameter int N_ENGINES = 4,
  parameter int WROW_BITS = 5,
  parameter int DEPTH     = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 flush,
  input  logic                 clear,
  input  logic                 taking,

  input  logic                 wdone_valid,
  output logic                 wdone_ready,
  input  logic [6:0]           wdone_id,
  input  logic [31:0]          wdone_crc,
  input  logic                 wdone_lost,

  output logic [WROW_BITS-1:0] proc_row,
  input  logic [3:0]           proc_row_lost,
  output logic [6:0]           proc_entry,
  input  logic [6:0]           proc_link,
  input  logic                 proc_succ,
  input  logic [3:0]           proc_lost,

  output logic                 sig_wr_en,
  output logic [6:0]           sig_wr_entry,
  output logic [32:0]          sig_wr_data,

  input  logic                 beat_valid,
  input  logic [WROW_BITS-1:0] beat_row,
  input  logic                 beat_response,
  input  logic                 beat_alloc,
  input  logic                 beat_lost,
  input  logic                 beat_pop,
  input  logic                 beat_head_lost,
  input  logic                 beat_tail_lost,
  input  logic [6:0]           beat_head,
  input  logic [3:0]           beat_lost_head,
  input  logic [3:0]           beat_row_lost,
  input  logic [6:0]           beat_free_entry,
  input  logic [6:0]           beat_head_link,
  input  logic                 beat_head_succ,
  input  logic [3:0]           beat_head_next_lost,

  output logic                 take,
  output logic [31:0]          hit_crc,
  output logic                 hit_lost,
  output logic                 late
);

  localparam int WROWS     = 1 << WROW_BITS;
  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int SKIP_BITS = 5;
  localparam logic [SKIP_BITS-1:0] SKIP_MAX = '1;

  // queue, oldest in place 0
  logic                 queue_valid [DEPTH];
  logic [WROW_BITS-1:0] queue_row   [DEPTH];
  logic [31:0]          queue_crc   [DEPTH];
  logic                 queue_lost  [DEPTH];

  // W pointer of each write row
  logic                 w_valid [WROWS];
  logic [6:0]           w_entry [WROWS];
  logic [SKIP_BITS-1:0] w_skip  [WROWS];

  logic                 accept;
  logic [WROW_BITS-1:0] incoming_row;

  assign wdone_ready  = taking && !queue_valid[DEPTH-1];
  assign accept       = wdone_valid && wdone_ready;
  assign incoming_row = WROW_BITS'(wdone_id / 7'(N_ENGINES));

  // queue head against its row's W pointer
  logic                 proc_valid;
  logic [SKIP_BITS-1:0] proc_skip;
  logic                 proc_discard;
  logic                 proc_apply;
  logic                 proc_done;
  logic                 proc_next_valid;
  logic [6:0]           proc_next_entry;
  logic [SKIP_BITS-1:0] proc_next_skip;

  assign proc_row   = queue_row[0];
  assign proc_valid = w_valid[proc_row];
  assign proc_entry = w_entry[proc_row];
  assign proc_skip  = w_skip[proc_row];

  // a response on the same row has the head to itself this cycle, so that
  // it sees the W pointer unchanged and may take the head's signature
  logic proc_blocked;
  logic head_fresh;

  assign proc_blocked = beat_valid && beat_response && beat_row == proc_row;

  // a W-done can reach place 0 while its AW is in E1, so a head that has just
  // arrived waits one cycle for the AW to move the W pointer. After that a
  // head with no write to land on belongs to no tracked write and is dropped
  assign proc_done    = queue_valid[0] && !proc_blocked && !head_fresh;
  assign proc_discard = proc_done && proc_skip != '0;
  assign proc_apply   = proc_done && proc_skip == '0 && proc_valid;

  always_comb begin
    proc_next_valid = proc_valid;
    proc_next_entry = proc_entry;
    proc_next_skip  = proc_skip;
    if (proc_discard) begin
      proc_next_skip = proc_skip - 1'b1;
    end else if (proc_apply) begin
      proc_next_valid = proc_succ;
      proc_next_entry = proc_link;
      proc_next_skip  = proc_succ ? SKIP_BITS'(proc_lost) : SKIP_BITS'(proc_row_lost);
    end
  end

  assign sig_wr_en    = proc_apply;
  assign sig_wr_entry = proc_entry;
  assign sig_wr_data  = {queue_lost[0], queue_crc[0]};

  // write beat in E1; a request follows the queue head of this cycle, and
  // a response reads the W pointer as stored because the head waits for it
  logic                 same_row;
  logic                 row_valid;
  logic [6:0]           row_entry;
  logic [SKIP_BITS-1:0] row_skip;
  logic                 stored_valid;
  logic [6:0]           stored_entry;
  logic [SKIP_BITS-1:0] stored_skip;
  logic                 match [DEPTH];
  logic                 hit;
  logic [SLOT_BITS-1:0] hit_index;
  logic                 at_head;
  logic                 exact;
  logic                 beat_next_valid;
  logic [6:0]           beat_next_entry;
  logic [SKIP_BITS-1:0] beat_next_skip;
  logic [SKIP_BITS:0]   advance_sum;

  assign stored_valid = w_valid[beat_row];
  assign stored_entry = w_entry[beat_row];
  assign stored_skip  = w_skip[beat_row];

  assign same_row  = proc_done && proc_row == beat_row;
  assign row_valid = same_row ? proc_next_valid : stored_valid;
  assign row_entry = same_row ? proc_next_entry : stored_entry;
  assign row_skip  = same_row ? proc_next_skip : stored_skip;

  // the head is never taken by the queue in a cycle that a response on its
  // row could take it, so the search needs no exception
  always_comb begin
    hit       = 1'b0;
    hit_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      match[i] = queue_valid[i] && queue_row[i] == beat_row;
      if (match[i]) begin
        hit       = 1'b1;
        hit_index = SLOT_BITS'(i);
      end
    end
  end

  assign at_head = stored_valid && stored_entry == beat_head;

  always_comb begin
    if (beat_pop) begin
      exact = at_head && stored_skip == '0;
    end else if (beat_head_lost) begin
      exact = at_head && stored_skip == SKIP_BITS'(beat_lost_head);
    end else begin
      exact = !stored_valid && stored_skip == SKIP_BITS'(beat_row_lost);
    end
  end

  assign take      = beat_valid && (beat_pop || beat_head_lost || beat_tail_lost) && exact && hit;
  assign hit_crc   = queue_crc[hit_index];
  assign hit_lost  = queue_lost[hit_index];
  assign late      = beat_valid && beat_pop && at_head && !take;

  // lost writes after the tail, this beat included when it is a lost AW that
  // pops, counted up to the row's limit
  logic [3:0] tail_count;

  assign tail_count = (beat_lost && beat_row_lost != 4'hF) ? beat_row_lost + 4'd1 : beat_row_lost;

  assign advance_sum = (SKIP_BITS+1)'(stored_skip)
                     + (SKIP_BITS+1)'(!take)
                     + (SKIP_BITS+1)'(beat_head_succ ? beat_head_next_lost : tail_count);

  always_comb begin
    beat_next_valid = row_valid;
    beat_next_entry = row_entry;
    beat_next_skip  = row_skip;
    if (beat_pop && at_head) begin
      beat_next_valid = beat_head_succ;
      beat_next_entry = beat_head_link;
      beat_next_skip  = advance_sum[SKIP_BITS] ? SKIP_MAX : advance_sum[SKIP_BITS-1:0];
    end else if ((beat_head_lost || beat_tail_lost) && take) begin
      beat_next_skip = stored_skip - SKIP_BITS'(!(beat_tail_lost && beat_lost));
    end else if (beat_alloc && !row_valid) begin
      beat_next_valid = 1'b1;
      beat_next_entry = beat_free_entry;
    end else if (beat_lost && !row_valid && row_skip != SKIP_MAX) begin
      beat_next_skip = row_skip + 1'b1;
    end
  end

  // W pointers
  always_ff @(posedge clk) begin
    for (int r = 0; r < WROWS; r++) begin
      if (clear) begin
        w_valid[r] <= 1'b0;
        w_skip[r]  <= '0;
      end else if (beat_valid && beat_row == WROW_BITS'(r)) begin
        w_valid[r] <= beat_next_valid;
        w_entry[r] <= beat_next_entry;
        w_skip[r]  <= beat_next_skip;
      end else if (proc_done && proc_row == WROW_BITS'(r)) begin
        w_valid[r] <= proc_next_valid;
        w_entry[r] <= proc_next_entry;
        w_skip[r]  <= proc_next_skip;
      end
    end
  end

  // queue: drop what left, close the gaps, append at the end
  logic                 next_valid [DEPTH];
  logic [WROW_BITS-1:0] next_row   [DEPTH];
  logic [31:0]          next_crc   [DEPTH];
  logic                 next_lost  [DEPTH];
  logic                 keep       [DEPTH];
  int                   slot;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      keep[i]       = queue_valid[i] && !(i == 0 && proc_done) && !(take && hit_index == SLOT_BITS'(i));
      next_valid[i] = 1'b0;
      next_row[i]   = queue_row[i];
      next_crc[i]   = queue_crc[i];
      next_lost[i]  = queue_lost[i];
    end
    slot = 0;
    for (int i = 0; i < DEPTH; i++) begin
      if (keep[i]) begin
        next_valid[slot] = 1'b1;
        next_row[slot]   = queue_row[i];
        next_crc[slot]   = queue_crc[i];
        next_lost[slot]  = queue_lost[i];
        slot             = slot + 1;
      end
    end
    if (accept && slot < DEPTH) begin
      next_valid[slot] = 1'b1;
      next_row[slot]   = incoming_row;
      next_crc[slot]   = wdone_crc;
      next_lost[slot]  = wdone_lost;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst || flush) begin
        queue_valid[i] <= 1'b0;
      end else begin
        queue_valid[i] <= next_valid[i];
      end
      queue_row[i]  <= next_row[i];
      queue_crc[i]  <= next_crc[i];
      queue_lost[i] <= next_lost[i];
    end
    if (rst || flush) begin
      head_fresh <= 1'b0;
    end else begin
      head_fresh <= accept && slot == 0;
    end
  end

endmodule
