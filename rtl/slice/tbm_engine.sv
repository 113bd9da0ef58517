module tbm_engine #(
  parameter int N_ENGINES = 4,
  parameter int ROW_BITS  = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         enable,
  output logic         ready,
  input  logic         ucode_valid,
  input  logic         ucode_write,
  input  logic [5:0]   ucode_addr,
  input  logic [27:0]  ucode_wdata,
  output logic         ucode_done,
  output logic [27:0]  ucode_rdata,
  output logic [127:0] counters,

  input  logic         beat_valid,
  input  logic [2:0]   beat_class,
  input  logic [6:0]   beat_id,
  input  logic [7:0]   beat_tag,
  input  logic [31:0]  beat_stamp,
  input  logic [31:0]  beat_addr,
  input  logic [7:0]   beat_len,
  input  logic [2:0]   beat_size,
  input  logic [1:0]   beat_burst,
  input  logic         beat_lock,
  input  logic [1:0]   beat_resp,
  input  logic [127:0] beat_data,

  input  logic         wdone_valid,
  output logic         wdone_ready,
  input  logic [6:0]   wdone_id,
  input  logic [31:0]  wdone_crc,
  input  logic         wdone_lost,

  output logic         rec_valid,
  output logic [127:0] rec_data,
  output logic [2:0]   inflight
);

  localparam int ROWS      = 1 << ROW_BITS;
  localparam int WROW_BITS = ROW_BITS - 1;

  localparam logic [2:0] CLASS_AW = 3'd0;
  localparam logic [2:0] CLASS_AR = 3'd1;
  localparam logic [2:0] CLASS_B  = 3'd4;

  localparam logic [2:0] KIND_ORPHAN   = 3'd1;
  localparam logic [2:0] KIND_OVERFLOW = 3'd2;
  localparam logic [2:0] KIND_LOST     = 3'd3;

  // crc-32 over one 128-bit beat, split into the part that follows the
  // register and the part that follows the data
  function automatic logic [31:0] crc_shift(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] r;
    r = state;
    for (int i = 0; i < 128; i++) begin
      r = (r[0] ^ data[i]) ? ((r >> 1) ^ 32'hEDB88320) : (r >> 1);
    end
    return r;
  endfunction

  function automatic logic [1023:0] state_masks();
    logic [1023:0] masks;
    logic [31:0]   column;
    masks = '0;
    for (int i = 0; i < 32; i++) begin
      column = crc_shift(32'(1) << i, 128'd0);
      for (int j = 0; j < 32; j++) begin
        masks[32*j + i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [4095:0] data_masks();
    logic [4095:0] masks;
    logic [31:0]   column;
    masks = '0;
    for (int i = 0; i < 128; i++) begin
      column = crc_shift(32'd0, 128'(1) << i);
      for (int j = 0; j < 32; j++) begin
        masks[128*j + i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [1023:0] STATE_MASKS = state_masks();
  localparam logic [4095:0] DATA_MASKS  = data_masks();

  // the row keeps the complement of the crc register, so a fold is the
  // linear step on the stored value plus this constant
  localparam logic [31:0] FOLD_CONSTANT = crc_shift(32'hFFFFFFFF, 128'd0) ^ 32'hFFFFFFFF;

  // enable and clear
  logic                clearing;
  logic                cleared;
  logic [ROW_BITS-1:0] clear_row;
  logic                pipe_busy;
  logic                v0;
  logic                v1;
  logic                v2;
  logic                v3;

  assign ready     = enable && cleared;
  assign pipe_busy = v0 || v1 || v2 || v3;

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      clearing  <= 1'b0;
      cleared   <= 1'b0;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == ROW_BITS'(ROWS - 1)) begin
        clearing <= 1'b0;
        cleared  <= 1'b1;
      end
    end else if (!cleared && !pipe_busy) begin
      clearing <= 1'b1;
    end
  end

  // E0 beat register
  logic [2:0]   class0;
  logic [6:0]   id0;
  logic [7:0]   tag0;
  logic [31:0]  stamp0;
  logic [31:0]  addr0;
  logic [7:0]   len0;
  logic [2:0]   size0;
  logic [1:0]   burst0;
  logic         lock0;
  logic [1:0]   resp0;
  logic [127:0] data0;
  logic         data_load;
  logic         data_clk;

  // steering sent the beat while ready was high, so it is taken even when
  // enable has fallen since
  always_ff @(posedge clk) begin
    if (rst) begin
      v0 <= 1'b0;
    end else begin
      v0 <= beat_valid;
    end
    class0 <= beat_class;
    id0    <= beat_id;
    tag0   <= beat_tag;
    stamp0 <= beat_stamp;
    addr0  <= beat_addr;
    len0   <= beat_len;
    size0  <= beat_size;
    burst0 <= beat_burst;
    lock0  <= beat_lock;
    resp0  <= beat_resp;
  end

  // data is needed by R beats only
  assign data_load = beat_valid && beat_class[2:1] == 2'b01;

  tbm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data0 <= beat_data;
  end

  // E0 row, microcode address, data part of the fold, bypass compare
  logic                dir0;
  logic [ROW_BITS-1:0] row0;
  logic [2:0]          qualifier0;
  logic [31:0]         fold_data0;
  logic [ROW_BITS-1:0] row1;
  logic [ROW_BITS-1:0] row2;

  assign dir0       = class0 == CLASS_AW || class0 == CLASS_B;
  assign row0       = {dir0, WROW_BITS'(id0 / 7'(N_ENGINES))};
  assign qualifier0 = (class0 == CLASS_AW || class0 == CLASS_AR) ? {lock0, burst0} : {1'b0, resp0};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      fold_data0[j] = ^(data0 & DATA_MASKS[128*j +: 128]) ^ FOLD_CONSTANT[j];
    end
  end

  // E1 beat register
  logic [6:0]   id1;
  logic [7:0]   tag1;
  logic [31:0]  stamp1;
  logic [31:0]  addr1;
  logic [12:0]  attr1;
  logic [1:0]   resp1;
  logic [31:0]  fold_data1;
  logic         aw1;
  logic         bypass2;
  logic         bypass3;

  always_ff @(posedge clk) begin
    if (rst) begin
      v1 <= 1'b0;
    end else begin
      v1 <= v0;
    end
    id1        <= id0;
    row1       <= row0;
    tag1       <= tag0;
    stamp1     <= stamp0;
    addr1      <= addr0;
    attr1      <= {len0, size0, burst0};
    resp1      <= resp0;
    fold_data1 <= fold_data0;
    aw1        <= class0 == CLASS_AW;
    bypass2    <= v1 && row1 == row0;
    bypass3    <= v2 && row2 == row0;
  end

  // microcode store, shared by E0 reads and configuration accesses
  logic        ucode_stage1;
  logic        ucode_stage1_write;
  logic        ucode_stage1_allowed;
  logic [5:0]  ucode_stage1_addr;
  logic [27:0] ucode_stage1_wdata;
  logic        ucode_stage2;
  logic        ucode_stage2_read;
  logic        ucode_access;
  logic [27:0] word1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ucode_stage1 <= 1'b0;
      ucode_stage2 <= 1'b0;
      ucode_done   <= 1'b0;
    end else begin
      ucode_stage1 <= ucode_valid;
      ucode_stage2 <= ucode_stage1;
      ucode_done   <= ucode_stage2;
    end
    ucode_stage1_write   <= ucode_write;
    ucode_stage1_allowed <= !enable;
    ucode_stage1_addr    <= ucode_addr;
    ucode_stage1_wdata   <= ucode_wdata;
    ucode_stage2_read    <= !ucode_stage1_write && ucode_stage1_allowed;
    if (ucode_stage2) begin
      ucode_rdata <= ucode_stage2_read ? word1 : 28'd0;
    end
  end

  assign ucode_access = ucode_stage1 && ucode_stage1_allowed;

  tbm_ram_64x28 u_ucode (
    .clk     (clk),
    .en      (v0 || ucode_access),
    .we      (ucode_access && ucode_stage1_write),
    .addr    (ucode_access ? ucode_stage1_addr : {class0, qualifier0}),
    .wr_data (ucode_stage1_wdata),
    .rd_data (word1)
  );

  // ID table
  logic [63:0] table_rd;
  logic [63:0] table_wr;
  logic [60:0] row_data2;
  logic [60:0] row_data3;
  logic        table_wr_en;
  logic [ROW_BITS-1:0] table_wr_row;

  assign table_wr_en  = v2 || clearing;
  assign table_wr_row = clearing ? clear_row : row2;
  assign table_wr     = clearing ? 64'd0 : {3'd0, row_data2};

  if (ROW_BITS == 7) begin : g_table128
    tbm_ram_128x64 u_id_table (
      .clk     (clk),
      .rd_en   (v0),
      .rd_addr (row0),
      .rd_data (table_rd),
      .wr_en   (table_wr_en),
      .wr_addr (table_wr_row),
      .wr_data (table_wr),
      .wr_mask ({64{1'b1}})
    );
  end else begin : g_table64
    tbm_ram_64x64 u_id_table (
      .clk     (clk),
      .rd_en   (v0),
      .rd_addr (row0),
      .rd_data (table_rd),
      .wr_en   (table_wr_en),
      .wr_addr (table_wr_row),
      .wr_data (table_wr),
      .wr_mask ({64{1'b1}})
    );
  end

  // E1 microcode fields
  logic       word_alloc;
  logic       word_pop;
  logic       word_fold;
  logic       word_emit;
  logic       word_emit_orphan;
  logic       word_emit_overflow;
  logic       word_merge_resp;
  logic [2:0] word_kind;
  logic [3:0] word_code;
  logic [2:0] word_count;

  assign word_alloc         = word1[0];
  assign word_pop           = word1[1];
  assign word_fold          = word1[2];
  assign word_emit          = word1[3];
  assign word_emit_orphan   = word1[4];
  assign word_emit_overflow = word1[5];
  assign word_merge_resp    = word1[6];
  assign word_kind          = word1[9:7];
  assign word_code          = word1[13:10];
  assign word_count         = word1[16:14];

  // E1 row entry against the updates still in flight
  logic [60:0] row_now;
  logic [6:0]  head_now;
  logic [6:0]  tail_now;
  logic [7:0]  count_now;
  logic [3:0]  lost_head_now;
  logic [1:0]  resp_now;
  logic [31:0] sig_now;
  logic        fresh_now;

  always_comb begin
    if (bypass2) begin
      row_now = row_data2;
    end else if (bypass3) begin
      row_now = row_data3;
    end else begin
      row_now = table_rd[60:0];
    end
  end

  assign head_now      = row_now[6:0];
  assign tail_now      = row_now[13:7];
  assign count_now     = row_now[21:14];
  assign lost_head_now = row_now[25:22];
  assign resp_now      = row_now[27:26];
  assign sig_now       = row_now[59:28];
  assign fresh_now     = row_now[60];

  // lost requests after each row's tail
  logic [3:0] row_lost [ROWS];
  logic [3:0] lost_after;
  logic [3:0] lost_after_next;

  assign lost_after = row_lost[row1];

  // E1 decisions
  logic        dir1;
  logic        do_pop;
  logic        do_alloc;
  logic        row_empty;
  logic        last_entry;
  logic        free_empty;
  logic [6:0]  free_entry;
  logic        alloc_ok;
  logic        overflow;
  logic        untracked;
  logic        lost;
  logic        head_lost;
  logic        pop_entry;
  logic        tail_lost;
  logic        orphan;
  logic [6:0]  head_link;
  logic        head_succ;
  logic [3:0]  head_next_lost;

  assign dir1       = row1[ROW_BITS-1];
  assign do_pop     = v1 && word_pop;
  assign do_alloc   = v1 && word_alloc && !word_pop;
  assign row_empty  = count_now == 8'd0;
  assign last_entry = count_now == 8'd1;
  assign alloc_ok   = do_alloc && !free_empty;
  assign overflow   = do_alloc && free_empty;
  assign untracked  = v1 && aw1 && !(word_alloc && !word_pop);
  assign lost       = overflow || untracked;
  assign head_lost  = do_pop && !row_empty && lost_head_now != 4'd0;
  assign pop_entry  = do_pop && !row_empty && lost_head_now == 4'd0;
  assign tail_lost  = do_pop && row_empty && lost_after != 4'd0;
  assign orphan     = do_pop && row_empty && lost_after == 4'd0;

  // E1 row update
  logic [6:0]  head_next;
  logic [6:0]  tail_next;
  logic [7:0]  count_next;
  logic [3:0]  lost_head_next;
  logic [1:0]  resp_merged;
  logic [31:0] sig_shifted;
  logic [31:0] sig_folded;
  logic [60:0] row_next;

  always_comb begin
    if (pop_entry) begin
      head_next = head_link;
    end else if (alloc_ok && row_empty) begin
      head_next = free_entry;
    end else begin
      head_next = head_now;
    end
  end

  assign tail_next  = alloc_ok ? free_entry : tail_now;
  assign count_next = count_now + 8'(alloc_ok) - 8'(pop_entry);

  always_comb begin
    if (pop_entry) begin
      lost_head_next = last_entry ? 4'd0 : head_next_lost;
    end else if (head_lost) begin
      lost_head_next = lost_head_now - 4'd1;
    end else if (alloc_ok && row_empty) begin
      lost_head_next = lost_after;
    end else begin
      lost_head_next = lost_head_now;
    end
  end

  // an AW whose word pops and finds only lost requests uses one up and adds
  // itself, so the count stays
  always_comb begin
    if (lost && tail_lost) begin
      lost_after_next = lost_after;
    end else if (lost) begin
      lost_after_next = lost_after == 4'hF ? 4'hF : lost_after + 4'd1;
    end else if (alloc_ok) begin
      lost_after_next = 4'd0;
    end else if (tail_lost) begin
      lost_after_next = lost_after - 4'd1;
    end else begin
      lost_after_next = lost_after;
    end
  end

  // a burst that ended leaves its signature and response in the row with
  // the fresh bit set, so that the record can read them from the row write
  logic [1:0] resp_burst;

  assign resp_burst  = fresh_now ? 2'd0 : resp_now;
  assign resp_merged = (word_merge_resp && resp1 > resp_burst) ? resp1 : resp_burst;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      sig_shifted[j] = ^(sig_now & STATE_MASKS[32*j +: 32]);
    end
  end

  assign sig_folded = word_fold ? ((sig_shifted & {32{!fresh_now}}) ^ fold_data1) : (sig_now & {32{!fresh_now}});

  assign row_next = {do_pop,
                     sig_folded,
                     resp_merged,
                     lost_head_next,
                     count_next,
                     tail_next,
                     head_next};

  // lost-after counts: clearing empties every row
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (clearing) begin
        row_lost[r] <= 4'd0;
      end else if (v1 && row1 == ROW_BITS'(r)) begin
        row_lost[r] <= lost_after_next;
      end
    end
  end

  // free list
  logic       push3;
  logic [6:0] entry3;

  tbm_engine_free_list u_free_list (
    .clk        (clk),
    .fill       (clearing),
    .pop        (alloc_ok),
    .empty      (free_empty),
    .pop_entry  (free_entry),
    .push       (push3),
    .push_entry (entry3)
  );

  // links, lost counts and attributes of the context entries
  logic [6:0]  wdone_entry;
  logic [6:0]  wdone_link;
  logic        wdone_succ;
  logic [3:0]  wdone_entry_lost;
  logic [6:0]  entry2;
  logic [12:0] entry_attr2;

  tbm_engine_entries u_entries (
    .clk          (clk),
    .scan_en      (scan_en),
    .alloc        (alloc_ok),
    .alloc_entry  (free_entry),
    .alloc_attr   (attr1),
    .append       (alloc_ok && !row_empty),
    .append_entry (tail_now),
    .link_data    (free_entry),
    .lost_data    (lost_after),
    .head_entry   (head_now),
    .head_link    (head_link),
    .head_succ    (head_succ),
    .head_lost    (head_next_lost),
    .wdone_entry  (wdone_entry),
    .wdone_link   (wdone_link),
    .wdone_succ   (wdone_succ),
    .wdone_lost   (wdone_entry_lost),
    .attr_entry   (entry2),
    .attr         (entry_attr2)
  );

  // W-done queue and W pointers
  logic [WROW_BITS-1:0] wdone_row;
  logic                 sig_wr_en;
  logic [6:0]           sig_wr_entry;
  logic [32:0]          sig_wr_data;
  logic                 take;
  logic [31:0]          hit_crc;
  logic                 hit_lost;
  logic                 late;

  tbm_engine_wdone #(
    .N_ENGINES (N_ENGINES),
    .WROW_BITS (WROW_BITS)
  ) u_wdone (
    .clk                 (clk),
    .rst                 (rst),
    .flush               (!enable),
    .clear               (clearing),
    .taking              (ready),
    .wdone_valid         (wdone_valid),
    .wdone_ready         (wdone_ready),
    .wdone_id            (wdone_id),
    .wdone_crc           (wdone_crc),
    .wdone_lost          (wdone_lost),
    .proc_row            (wdone_row),
    .proc_row_lost       (row_lost[{1'b1, wdone_row}]),
    .proc_entry          (wdone_entry),
    .proc_link           (wdone_link),
    .proc_succ           (wdone_succ),
    .proc_lost           (wdone_entry_lost),
    .sig_wr_en           (sig_wr_en),
    .sig_wr_entry        (sig_wr_entry),
    .sig_wr_data         (sig_wr_data),
    .beat_valid          (v1 && dir1),
    .beat_row            (row1[WROW_BITS-1:0]),
    .beat_response       (word_pop),
    .beat_alloc          (alloc_ok),
    .beat_lost           (lost),
    .beat_pop            (pop_entry),
    .beat_head_lost      (head_lost),
    .beat_tail_lost      (tail_lost),
    .beat_head           (head_now),
    .beat_lost_head      (lost_head_now),
    .beat_row_lost       (lost_after),
    .beat_free_entry     (free_entry),
    .beat_head_link      (head_link),
    .beat_head_succ      (head_succ),
    .beat_head_next_lost (head_next_lost),
    .take                (take),
    .hit_crc             (hit_crc),
    .hit_lost            (hit_lost),
    .late                (late)
  );

  // E1 record decision
  logic       emit1;
  logic [2:0] kind1;
  logic       sig_from_context1;

  assign emit1 = (word_emit && (pop_entry || head_lost || tail_lost))
              || (word_emit_orphan && orphan)
              || (word_emit_overflow && overflow);

  always_comb begin
    if (pop_entry) begin
      kind1 = word_kind;
    end else if (head_lost || tail_lost) begin
      kind1 = KIND_LOST;
    end else if (orphan) begin
      kind1 = KIND_ORPHAN;
    end else begin
      kind1 = KIND_OVERFLOW;
    end
  end

  // record signature: reads take the row's, tracked writes the entry's
  logic write_pop;
  logic take_signature1;

  assign write_pop         = dir1 && pop_entry;
  assign take_signature1   = write_pop && take;
  assign sig_from_context1 = write_pop && !take && !late;

  // E2
  logic        emit2;
  logic [2:0]  kind2;
  logic [3:0]  code2;
  logic [2:0]  count2;
  logic [6:0]  id2;
  logic [7:0]  tag2;
  logic [31:0] stamp2;
  logic [31:0] addr2;
  logic [12:0] attr2;
  logic        alloc2;
  logic        pop2;
  logic        overflow2;
  logic        response2;
  logic [31:0] queue_crc2;
  logic        queue_lost2;
  logic        take_signature2;
  logic        late2;
  logic        sig_from_context2;

  always_ff @(posedge clk) begin
    if (rst) begin
      v2    <= 1'b0;
      emit2 <= 1'b0;
    end else begin
      v2    <= v1;
      emit2 <= emit1;
    end
    row2              <= row1;
    row_data2         <= row_next;
    kind2             <= kind1;
    code2             <= word_code;
    count2            <= v1 ? word_count : 3'd0;
    id2               <= id1;
    tag2              <= tag1;
    stamp2            <= stamp1;
    addr2             <= addr1;
    attr2             <= attr1;
    alloc2            <= alloc_ok;
    pop2              <= pop_entry;
    overflow2         <= overflow;
    entry2            <= alloc_ok ? free_entry : head_now;
    response2         <= do_pop;
    queue_crc2        <= hit_crc;
    queue_lost2       <= hit_lost;
    take_signature2   <= take_signature1;
    late2             <= dir1 && late;
    sig_from_context2 <= sig_from_context1;
  end

  // context stores: requests write address and stamp, W-dones the signature
  logic [63:0] request_rd;
  logic [63:0] signature_rd;

  tbm_ram_128x64 u_request_store (
    .clk     (clk),
    .rd_en   (v2 && pop2),
    .rd_addr (entry2),
    .rd_data (request_rd),
    .wr_en   (v2 && alloc2),
    .wr_addr (entry2),
    .wr_data ({stamp2, addr2}),
    .wr_mask ({64{1'b1}})
  );

  tbm_ram_128x64 u_signature_store (
    .clk     (clk),
    .rd_en   (v2 && pop2 && sig_from_context2),
    .rd_addr (entry2),
    .rd_data (signature_rd),
    .wr_en   (sig_wr_en),
    .wr_addr (sig_wr_entry),
    .wr_data ({31'd0, sig_wr_data}),
    .wr_mask ({31'd0, {33{1'b1}}})
  );

  // counters
  logic [31:0] counter [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        counter[k] <= 32'd0;
      end else if (v2 && count2 == 3'(k + 1)) begin
        counter[k] <= counter[k] + 32'd1;
      end
    end
  end

  assign counters = {counter[3], counter[2], counter[1], counter[0]};

  // E3
  logic        emit3;
  logic [2:0]  kind3;
  logic [3:0]  code3;
  logic [6:0]  id3;
  logic        dir3;
  logic [7:0]  tag3;
  logic [31:0] stamp3;
  logic [12:0] attr3;
  logic        pop3;
  logic [1:0]  resp3;
  logic [31:0] crc3;
  logic        sig_lost3;
  logic        sig_from_context3;

  always_ff @(posedge clk) begin
    if (rst) begin
      v3    <= 1'b0;
      emit3 <= 1'b0;
    end else begin
      v3    <= v2;
      emit3 <= v2 && emit2;
    end
    row_data3         <= row_data2;
    kind3             <= kind2;
    code3             <= code2;
    id3               <= id2;
    dir3              <= row2[ROW_BITS-1];
    tag3              <= tag2;
    stamp3            <= stamp2;
    pop3              <= v2 && pop2;
    entry3            <= entry2;
    resp3             <= response2 ? row_data2[27:26] : 2'd0;
    if (response2 && !row2[ROW_BITS-1]) begin
      crc3 <= row_data2[59:28];
    end else if (take_signature2) begin
      crc3 <= queue_crc2;
    end else begin
      crc3 <= 32'd0;
    end
    sig_lost3         <= take_signature2 ? queue_lost2 : late2;
    sig_from_context3 <= sig_from_context2;
    if (pop2) begin
      attr3 <= entry_attr2;
    end else if (overflow2) begin
      attr3 <= attr2;
    end else begin
      attr3 <= 13'd0;
    end
  end

  assign push3 = pop3;

  // E3 record fields
  logic [31:0] elapsed;
  logic [15:0] latency3;
  logic [31:0] rec_addr3;
  logic [31:0] rec_crc3;
  logic        rec_sig_lost3;
  logic [127:0] record3;

  assign elapsed       = stamp3 - request_rd[63:32];
  assign latency3      = !pop3 ? 16'd0 : (|elapsed[31:16]) ? 16'hFFFF : elapsed[15:0];
  assign rec_addr3     = pop3 ? request_rd[31:0] : 32'd0;
  assign rec_crc3      = sig_from_context3 ? signature_rd[31:0] : crc3;
  assign rec_sig_lost3 = sig_from_context3 ? signature_rd[32] : sig_lost3;

  assign record3 = {9'd0,
                    rec_sig_lost3,
                    code3,
                    kind3,
                    rec_crc3,
                    latency3,
                    resp3,
                    attr3[1:0],
                    attr3[4:2],
                    attr3[12:5],
                    tag3,
                    dir3,
                    id3,
                    rec_addr3};

  // E4
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= v3 && emit3;
    end
    rec_data <= record3;
  end

  // beats in E0 to E4 that can still emit, counted for the next cycle so
  // that the port comes from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= 3'd0;
    end else begin
      inflight <= 3'(beat_valid) + 3'(v0) + 3'(emit1) + 3'(v2 && emit2) + 3'(v3 && emit3);
    end
  end

endmodule
