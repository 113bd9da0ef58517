`timescale 1ns / 1ps

module tb_engine #(
  parameter int N_ENGINES = 4,
  parameter int ROW_BITS  = 6,
  parameter int SEED      = 1
);

  localparam int ROWS     = 1 << ROW_BITS;
  localparam int WROWS    = ROWS / 2;
  localparam int ENTRIES  = 128;
  localparam int RANDOM_BEATS = 3000;

  localparam logic [2:0] AW    = 3'd0;
  localparam logic [2:0] AR    = 3'd1;
  localparam logic [2:0] R     = 3'd2;
  localparam logic [2:0] RLAST = 3'd3;
  localparam logic [2:0] B     = 3'd4;

  logic         clk = 1'b0;
  logic         rst;
  logic         enable;
  logic         ready;
  logic         ucode_valid;
  logic         ucode_write;
  logic [5:0]   ucode_addr;
  logic [27:0]  ucode_wdata;
  logic         ucode_done;
  logic [27:0]  ucode_rdata;
  logic [127:0] counters;
  logic         beat_valid;
  logic [2:0]   beat_class;
  logic [6:0]   beat_id;
  logic [7:0]   beat_tag;
  logic [31:0]  beat_stamp;
  logic [31:0]  beat_addr;
  logic [7:0]   beat_len;
  logic [2:0]   beat_size;
  logic [1:0]   beat_burst;
  logic         beat_lock;
  logic [1:0]   beat_resp;
  logic [127:0] beat_data;
  logic         wdone_valid;
  logic         wdone_ready;
  logic [6:0]   wdone_id;
  logic [31:0]  wdone_crc;
  logic         wdone_lost;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic [2:0]   inflight;

  always #5 clk = ~clk;

  tbm_engine #(
    .N_ENGINES (N_ENGINES),
    .ROW_BITS  (ROW_BITS)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .enable      (enable),
    .ready       (ready),
    .ucode_valid (ucode_valid),
    .ucode_write (ucode_write),
    .ucode_addr  (ucode_addr),
    .ucode_wdata (ucode_wdata),
    .ucode_done  (ucode_done),
    .ucode_rdata (ucode_rdata),
    .counters    (counters),
    .beat_valid  (beat_valid),
    .beat_class  (beat_class),
    .beat_id     (beat_id),
    .beat_tag    (beat_tag),
    .beat_stamp  (beat_stamp),
    .beat_addr   (beat_addr),
    .beat_len    (beat_len),
    .beat_size   (beat_size),
    .beat_burst  (beat_burst),
    .beat_lock   (beat_lock),
    .beat_resp   (beat_resp),
    .beat_data   (beat_data),
    .wdone_valid (wdone_valid),
    .wdone_ready (wdone_ready),
    .wdone_id    (wdone_id),
    .wdone_crc   (wdone_crc),
    .wdone_lost  (wdone_lost),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .inflight    (inflight)
  );

  // default microcode
  function automatic logic [27:0] default_word(input logic [5:0] address);
    logic [2:0] word_class;
    logic [2:0] qualifier;
    word_class = address[5:3];
    qualifier  = address[2:0];
    case (word_class)
      3'd0: return 28'h0004021;
      3'd1: return 28'h0008021;
      3'd2: return qualifier[2] ? 28'h0 : 28'h0000044;
      3'd3: return qualifier[2] ? 28'h0 : 28'h000C05E;
      3'd4: return qualifier[2] ? 28'h0 : 28'h001005A;
      default: return 28'h0;
    endcase
  endfunction

  // reference crc, one byte at a time
  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] r;
    r = state ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      r = r[0] ? ((r >> 1) ^ 32'hEDB88320) : (r >> 1);
    end
    return r;
  endfunction

  function automatic logic [31:0] crc_beat(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] r;
    r = state;
    for (int i = 0; i < 16; i++) begin
      r = crc_byte(r, data[8*i +: 8]);
    end
    return r;
  endfunction

  // reference model
  typedef struct packed {
    bit          lost;
    logic [31:0] addr;
    logic [31:0] stamp;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    int          windex;
  } item_t;

  typedef struct packed {
    int           at;
    logic [127:0] rec;
    bit           wsig;
    int           wrow;
    int           windex;
    int           beat_cycle;
  } expect_t;

  item_t       row_items [ROWS][$];
  logic [31:0] read_crc [ROWS];
  logic [1:0]  read_resp [ROWS];
  int          write_count [WROWS];
  int          wdone_at [WROWS][$];
  logic [32:0] wdone_value [WROWS][$];
  int          used;
  int          release_at [$];
  expect_t     expected [$];
  logic [27:0] ucode_model [64];
  logic [31:0] counter_model [4];
  bit          beat_at [int];
  bit          emit_at [int];

  int cycle = 0;
  byte check_text [9] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
  int errors = 0;
  int records_checked = 0;
  logic [31:0] stamp_now = 32'd1000;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int row_key(input logic [2:0] beat_class_in, input logic [6:0] id);
    int dir;
    dir = (beat_class_in == AW || beat_class_in == B) ? 1 : 0;
    return dir * WROWS + int'(id) / N_ENGINES;
  endfunction

  function automatic logic [127:0] make_record(
    input logic [31:0] addr, input logic [6:0] id, input bit dir, input logic [7:0] tag,
    input logic [7:0] len, input logic [2:0] size, input logic [1:0] burst, input logic [1:0] resp,
    input logic [15:0] latency, input logic [31:0] crc, input logic [2:0] kind, input logic [3:0] code,
    input bit sig_lost);
    logic [127:0] r;
    r = '0;
    r[31:0]    = addr;
    r[38:32]   = id;
    r[39]      = dir;
    r[47:40]   = tag;
    r[55:48]   = len;
    r[58:56]   = size;
    r[60:59]   = burst;
    r[62:61]   = resp;
    r[78:63]   = latency;
    r[110:79]  = crc;
    r[113:111] = kind;
    r[117:114] = code;
    r[118]     = sig_lost;
    return r;
  endfunction

  task automatic model_reset();
    for (int r = 0; r < ROWS; r++) begin
      row_items[r].delete();
      read_crc[r]  = 32'hFFFFFFFF;
      read_resp[r] = 2'd0;
    end
    for (int r = 0; r < WROWS; r++) begin
      write_count[r] = 0;
      wdone_at[r].delete();
      wdone_value[r].delete();
    end
    used = 0;
    release_at.delete();
  endtask

  task automatic model_beat(input int p, input logic [2:0] cls, input logic [6:0] id, input logic [7:0] tag,
                            input logic [31:0] stamp, input logic [31:0] addr, input logic [7:0] len,
                            input logic [2:0] size, input logic [1:0] burst, input logic lock,
                            input logic [1:0] resp, input logic [127:0] data);
    logic [27:0] word;
    int          key;
    bit          dir;
    bit          emit;
    expect_t     e;
    item_t       it;
    logic [2:0]  qualifier;
    logic [1:0]  resp_record;
    logic [31:0] crc_record;
    logic [32:0] diff;

    qualifier = (cls == AW || cls == AR) ? {lock, burst} : {1'b0, resp};
    word = ucode_model[{cls, qualifier}];
    key  = row_key(cls, id);
    dir  = key >= WROWS;
    emit = 1'b0;
    e.at         = p + 4;
    e.wsig       = 1'b0;
    e.wrow       = key - WROWS;
    e.windex     = 0;
    e.beat_cycle = p;

    for (int i = release_at.size() - 1; i >= 0; i--) begin
      if (release_at[i] <= p) begin
        release_at.delete(i);
        used--;
      end
    end

    if (word[0] && !word[1]) begin
      it.lost   = used >= ENTRIES;
      it.addr   = addr;
      it.stamp  = stamp;
      it.len    = len;
      it.size   = size;
      it.burst  = burst;
      it.windex = dir ? write_count[key - WROWS] : 0;
      if (dir) begin
        write_count[key - WROWS]++;
      end
      if (!it.lost) begin
        used++;
      end
      row_items[key].push_back(it);
      if (it.lost && word[5]) begin
        emit  = 1'b1;
        e.rec = make_record(32'd0, id, dir, tag, len, size, burst, 2'd0, 16'd0, 32'd0, 3'd2, word[13:10], 1'b0);
      end
    end

    if (word[2]) begin
      read_crc[key] = crc_beat(read_crc[key], data);
    end
    if (word[6] && resp > read_resp[key]) begin
      read_resp[key] = resp;
    end

    if (word[1]) begin
      resp_record   = read_resp[key];
      crc_record    = dir ? 32'd0 : ~read_crc[key];
      read_crc[key] = 32'hFFFFFFFF;
      read_resp[key] = 2'd0;
      if (row_items[key].size() == 0) begin
        if (word[4]) begin
          emit  = 1'b1;
          e.rec = make_record(32'd0, id, dir, tag, 8'd0, 3'd0, 2'd0, resp_record, 16'd0, crc_record, 3'd1,
                              word[13:10], 1'b0);
        end
      end else begin
        it = row_items[key].pop_front();
        if (it.lost) begin
          if (word[3]) begin
            emit  = 1'b1;
            e.rec = make_record(32'd0, id, dir, tag, 8'd0, 3'd0, 2'd0, resp_record, 16'd0, crc_record, 3'd3,
                                word[13:10], 1'b0);
          end
        end else begin
          release_at.push_back(p + 3);
          if (word[3]) begin
            emit = 1'b1;
            diff = {1'b0, stamp} - {1'b0, it.stamp};
            e.rec = make_record(it.addr, id, dir, tag, it.len, it.size, it.burst, resp_record,
                                (diff[31:0] > 32'hFFFF) ? 16'hFFFF : diff[15:0], crc_record, word[9:7],
                                word[13:10], 1'b0);
            e.wsig   = dir;
            e.windex = it.windex;
          end
        end
      end
    end

    if (word[16:14] != 3'd0 && word[16:14] <= 3'd4) begin
      counter_model[word[16:14] - 3'd1]++;
    end

    beat_at[p] = 1'b1;
    if (emit) begin
      emit_at[p] = 1'b1;
      expected.push_back(e);
    end
  endtask

  // drivers
  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(input logic [2:0] cls, input logic [6:0] id, input logic [31:0] addr = 32'd0,
                      input logic [7:0] len = 8'd0, input logic [1:0] resp = 2'd0,
                      input logic [127:0] data = '0, input logic [2:0] size = 3'd4,
                      input logic [1:0] burst = 2'd1, input logic lock = 1'b0);
    logic [7:0] tag;
    @(negedge clk);
    tag = 8'($urandom);
    stamp_now = stamp_now + 32'd1;
    beat_valid = 1'b1;
    beat_class = cls;
    beat_id    = id;
    beat_tag   = tag;
    beat_stamp = stamp_now;
    beat_addr  = addr;
    beat_len   = len;
    beat_size  = size;
    beat_burst = burst;
    beat_lock  = lock;
    beat_resp  = resp;
    beat_data  = data;
    if (!ready) begin
      fail("beat sent while the engine is not ready");
    end
    model_beat(cycle + 1, cls, id, tag, stamp_now, addr, len, size, burst, lock, resp, data);
    @(posedge clk);
    #1;
    beat_valid = 1'b0;
  endtask

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // W-done source in the write tracker's order
  typedef struct packed {
    logic [6:0]  id;
    logic [31:0] crc;
    bit          lost;
    int          not_before;
  } wdone_t;

  wdone_t      wdone_pending [$];
  int          wdone_refused = 0;
  logic [31:0] last_wdone_crc;

  task automatic queue_wdone(input logic [6:0] id, input int delay = 0, input bit lost = 1'b0);
    wdone_t w;
    w.id         = id;
    w.crc        = $urandom;
    w.lost       = lost;
    w.not_before = cycle + delay;
    last_wdone_crc = w.crc;
    wdone_pending.push_back(w);
  endtask

  always @(negedge clk) begin
    if (wdone_pending.size() != 0 && wdone_pending[0].not_before <= cycle) begin
      wdone_valid <= 1'b1;
      wdone_id    <= wdone_pending[0].id;
      wdone_crc   <= wdone_pending[0].crc;
      wdone_lost  <= wdone_pending[0].lost;
    end else begin
      wdone_valid <= 1'b0;
    end
  end

  // sample at each edge
  always @(posedge clk) begin
    int wrow;
    cycle = cycle + 1;
    if (wdone_valid && wdone_ready) begin
      wrow = int'(wdone_id) / N_ENGINES;
      wdone_at[wrow].push_back(cycle);
      wdone_value[wrow].push_back({wdone_lost, wdone_crc});
      void'(wdone_pending.pop_front());
    end else if (wdone_valid) begin
      wdone_refused++;
    end
  end

  // records and in-flight count
  always @(negedge clk) begin
    expect_t     e;
    logic [127:0] want;
    int           count;
    if (!rst) begin
      if ($isunknown({ready, wdone_ready, rec_valid, ucode_done, inflight, counters})) begin
        fail("a control output is unknown");
      end
      if (rec_valid) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected record %h", rec_data));
        end else begin
          e = expected.pop_front();
          want = e.rec;
          if (e.wsig) begin
            if (wdone_at[e.wrow].size() > e.windex && wdone_at[e.wrow][e.windex] <= e.beat_cycle + 1) begin
              want[110:79] = wdone_value[e.wrow][e.windex][31:0];
              want[118]    = wdone_value[e.wrow][e.windex][32];
            end else begin
              want[118] = 1'b1;
            end
          end
          if (e.at != cycle) begin
            fail($sformatf("record at cycle %0d, expected at %0d", cycle, e.at));
          end
          check_field("addr", rec_data[31:0], want[31:0]);
          check_field("id", 32'(rec_data[38:32]), 32'(want[38:32]));
          check_field("dir", 32'(rec_data[39]), 32'(want[39]));
          check_field("tag", 32'(rec_data[47:40]), 32'(want[47:40]));
          check_field("len", 32'(rec_data[55:48]), 32'(want[55:48]));
          check_field("size", 32'(rec_data[58:56]), 32'(want[58:56]));
          check_field("burst", 32'(rec_data[60:59]), 32'(want[60:59]));
          check_field("resp", 32'(rec_data[62:61]), 32'(want[62:61]));
          check_field("latency", 32'(rec_data[78:63]), 32'(want[78:63]));
          check_field("crc", rec_data[110:79], want[110:79]);
          check_field("kind", 32'(rec_data[113:111]), 32'(want[113:111]));
          check_field("code", 32'(rec_data[117:114]), 32'(want[117:114]));
          check_field("sig_lost", 32'(rec_data[118]), 32'(want[118]));
          check_field("reserved", 32'(rec_data[127:119]), 32'd0);
          records_checked++;
        end
      end else if (expected.size() != 0 && expected[0].at < cycle) begin
        fail($sformatf("record of the beat at cycle %0d missing", expected[0].beat_cycle));
        void'(expected.pop_front());
      end
      count = 0;
      if (beat_at.exists(cycle)) count++;
      if (beat_at.exists(cycle - 1)) count++;
      if (emit_at.exists(cycle - 2)) count++;
      if (emit_at.exists(cycle - 3)) count++;
      if (emit_at.exists(cycle - 4)) count++;
      if (int'(inflight) != count) begin
        fail($sformatf("inflight %0d, expected %0d", inflight, count));
      end
    end
  end

  task automatic check_field(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      fail($sformatf("record field %s is %h, expected %h", name, got, want));
    end
  endtask

  // configuration
  task automatic ucode_access(input bit write, input logic [5:0] address, input logic [27:0] data,
                              output logic [27:0] result);
    int start;
    @(negedge clk);
    ucode_valid = 1'b1;
    ucode_write = write;
    ucode_addr  = address;
    ucode_wdata = data;
    start = cycle + 1;
    @(posedge clk);
    #1;
    ucode_valid = 1'b0;
    do begin
      @(negedge clk);
    end while (!ucode_done && cycle < start + 10);
    if (!ucode_done || cycle != start + 2) begin
      fail($sformatf("ucode_done at cycle %0d, expected %0d", cycle, start + 2));
    end
    result = ucode_rdata;
    if (write && !enable) begin
      ucode_model[address] = data;
    end
  endtask

  task automatic load_default_microcode();
    logic [27:0] value;
    for (int a = 0; a < 64; a++) begin
      ucode_access(1'b1, 6'(a), default_word(6'(a)), value);
    end
  endtask

  task automatic check_microcode();
    logic [27:0] value;
    for (int a = 0; a < 64; a++) begin
      ucode_access(1'b0, 6'(a), 28'd0, value);
      if (value !== ucode_model[a]) begin
        fail($sformatf("microcode word %0d reads %h, expected %h", a, value, ucode_model[a]));
      end
    end
  endtask

  task automatic engine_on();
    int start;
    @(negedge clk);
    enable = 1'b1;
    start = cycle;
    do begin
      @(negedge clk);
    end while (!ready && cycle < start + 200);
    if (!ready) begin
      fail("engine never became ready");
    end else if (cycle - start != ROWS + 1) begin
      fail($sformatf("clear took %0d cycles for %0d rows", cycle - start, ROWS));
    end
    model_reset();
  endtask

  task automatic engine_off();
    @(negedge clk);
    enable = 1'b0;
    #1;
    if (ready || wdone_ready) begin
      fail("ready or wdone_ready still high after the disable");
    end
  endtask

  task automatic drain();
    int start;
    start = cycle;
    while ((expected.size() != 0 || wdone_pending.size() != 0) && cycle < start + 500) begin
      @(negedge clk);
    end
    idle(6);
  endtask

  function automatic logic [6:0] id_of(input int index);
    return 7'(index * N_ENGINES);
  endfunction

  // coverage of the W-done paths
  int takes = 0;
  int lates = 0;
  int discards = 0;
  int waits = 0;
  always @(posedge clk) begin
    if (dut.u_wdone.take) takes++;
    if (dut.u_wdone.late) lates++;
    if (dut.u_wdone.proc_discard) discards++;
    if (dut.u_wdone.queue_valid[0] && !dut.u_wdone.proc_done) waits++;
  end

  task automatic scramble_memories();
    for (int i = 0; i < 128; i++) begin
      dut.u_request_store.u_macro.mem[i]   = {$urandom, $urandom};
      dut.u_signature_store.u_macro.mem[i] = {$urandom, $urandom};
    end
    for (int i = 0; i < 64; i++) begin
      dut.u_ucode.u_macro.mem[i] = 28'($urandom);
    end
  endtask

  if (ROW_BITS == 7) begin : g_scramble
    task automatic scramble_table();
      for (int i = 0; i < 128; i++) begin
        dut.g_table128.u_id_table.u_macro.mem[i] = {$urandom, $urandom};
      end
    endtask
    function automatic bit table_clear();
      for (int i = 0; i < 128; i++) begin
        if (dut.g_table128.u_id_table.u_macro.mem[i] !== 64'd0) return 1'b0;
      end
      return 1'b1;
    endfunction
  end else begin : g_scramble
    task automatic scramble_table();
      for (int i = 0; i < 64; i++) begin
        dut.g_table64.u_id_table.u_macro.mem[i] = {$urandom, $urandom};
      end
    endtask
    function automatic bit table_clear();
      for (int i = 0; i < 64; i++) begin
        if (dut.g_table64.u_id_table.u_macro.mem[i] !== 64'd0) return 1'b0;
      end
      return 1'b1;
    endfunction
  end

  // tests
  task automatic test_basic_reads();
    logic [127:0] d;
    send(AR, id_of(1), 32'h1000_0000, 8'd3, 2'd0, '0, 3'd4, 2'd1);
    send(AR, id_of(2), 32'h2000_0040, 8'd0, 2'd0, '0, 3'd3, 2'd2);
    send(AR, id_of(1), 32'h1000_0100, 8'd1, 2'd0, '0, 3'd2, 2'd0);
    send(RLAST, id_of(2), 0, 0, 2'd1, random_data());
    for (int i = 0; i < 3; i++) begin
      send(R, id_of(1), 0, 0, (i == 1) ? 2'd2 : 2'd0, random_data());
    end
    send(RLAST, id_of(1), 0, 0, 2'd0, random_data());
    idle(3);
    stamp_now = stamp_now + 32'd70000;
    d = random_data();
    send(R, id_of(1), 0, 0, 2'd1, d);
    send(RLAST, id_of(1), 0, 0, 2'd3, d);
    drain();
  endtask

  task automatic test_basic_writes();
    send(AW, id_of(1), 32'h3000_0000, 8'd7, 2'd0, '0, 3'd4, 2'd1);
    queue_wdone(id_of(1));
    send(AW, id_of(1), 32'h3000_0200, 8'd0);
    send(AW, id_of(7), 32'h7000_0000, 8'd15);
    queue_wdone(id_of(1), 0, 1'b1);
    queue_wdone(id_of(7));
    send(AW, id_of(1), 32'h3000_0400, 8'd3);
    queue_wdone(id_of(1));
    idle(8);
    send(B, id_of(7), 0, 0, 2'd0);
    send(B, id_of(1), 0, 0, 2'd2);
    send(B, id_of(1), 0, 0, 2'd0);
    send(B, id_of(1), 0, 0, 2'd1);
    drain();
  endtask

  task automatic test_orphans();
    send(RLAST, id_of(3), 0, 0, 2'd2, random_data());
    send(B, id_of(5), 0, 0, 2'd3);
    send(R, id_of(4), 0, 0, 2'd0, random_data());
    send(RLAST, id_of(4), 0, 0, 2'd0, random_data());
    drain();
  endtask

  task automatic test_back_to_back_writes();
    int refused_before;
    refused_before = wdone_refused;
    for (int i = 0; i < 48; i++) begin
      send(AW, id_of(i % 6), 32'h4000_0000 + 32'(i * 64), 8'(i));
      queue_wdone(id_of(i % 6), 1);
    end
    idle(10);
    if (wdone_refused != refused_before) begin
      fail($sformatf("%0d W-done offers refused during back-to-back requests", wdone_refused - refused_before));
    end
    for (int i = 0; i < 48; i++) begin
      send(B, id_of(i % 6), 0, 0, 2'(i));
    end
    drain();
  endtask

  task automatic test_queued_signature();
    int takes_before;
    takes_before = takes;
    send(AW, id_of(9), 32'h5000_1000, 8'd2);
    send(AW, id_of(10), 32'h5000_0000, 8'd1);
    idle(6);
    queue_wdone(id_of(9));
    queue_wdone(id_of(10));
    send(B, id_of(10), 0, 0, 2'd0);
    idle(6);
    send(B, id_of(9), 0, 0, 2'd0);
    drain();
    if (takes == takes_before) begin
      fail("no B took its signature from the W-done queue");
    end
  endtask

  task automatic test_late_signature();
    int lates_before;
    lates_before = lates;
    send(AW, id_of(11), 32'h6000_0000, 8'd0);
    idle(4);
    send(B, id_of(11), 0, 0, 2'd0);
    idle(4);
    queue_wdone(id_of(11));
    idle(6);
    send(AW, id_of(11), 32'h6000_0100, 8'd1);
    queue_wdone(id_of(11));
    idle(6);
    send(B, id_of(11), 0, 0, 2'd0);
    drain();
    if (lates == lates_before) begin
      fail("no B found its W-done missing");
    end
  endtask

  task automatic test_overflow();
    int discards_before;
    int takes_before;
    discards_before = discards;
    takes_before    = takes;

    // fill the context store
    for (int i = 0; i < ENTRIES; i++) begin
      send(AR, id_of(i % 16), 32'h8000_0000 + 32'(i * 16), 8'(i));
    end
    send(AR, id_of(20), 32'h8800_0000, 8'd1);
    send(AW, id_of(21), 32'h8900_0000, 8'd2);
    queue_wdone(id_of(21));
    idle(6);
    send(RLAST, id_of(0), 0, 0, 2'd0, random_data());
    idle(4);
    send(AW, id_of(21), 32'h8900_0100, 8'd3);
    queue_wdone(id_of(21));
    idle(6);
    send(B, id_of(21), 0, 0, 2'd0);
    send(B, id_of(21), 0, 0, 2'd0);

    // allocated, lost, allocated on one row
    send(RLAST, id_of(1), 0, 0, 2'd0, random_data());
    idle(4);
    send(AR, id_of(22), 32'h8A00_0000, 8'd4);
    send(AR, id_of(22), 32'h8A00_0100, 8'd5);
    send(RLAST, id_of(2), 0, 0, 2'd0, random_data());
    idle(4);
    send(AR, id_of(22), 32'h8A00_0200, 8'd6);
    for (int i = 0; i < 3; i++) begin
      send(RLAST, id_of(22), 0, 0, 2'd0, random_data());
    end

    // lost write whose W-done is still queued behind another row's when its B comes
    idle(4);
    send(AW, id_of(25), 32'h8B00_0000, 8'd7);
    send(RLAST, id_of(3), 0, 0, 2'd0, random_data());
    idle(4);
    send(AW, id_of(23), 32'h8C00_0000, 8'd8);
    idle(6);
    queue_wdone(id_of(23));
    queue_wdone(id_of(25));
    send(B, id_of(25), 0, 0, 2'd0);
    idle(6);
    send(B, id_of(23), 0, 0, 2'd0);
    send(RLAST, id_of(4), 0, 0, 2'd0, random_data());
    idle(4);
    send(AW, id_of(25), 32'h8B00_0100, 8'd9);
    queue_wdone(id_of(25));
    idle(6);
    send(B, id_of(25), 0, 0, 2'd0);

    // lost requests between allocated ones: A, lost, lost, D, lost
    send(RLAST, id_of(5), 0, 0, 2'd0, random_data());
    idle(4);
    send(AW, id_of(26), 32'h8D00_0000, 8'd10);
    queue_wdone(id_of(26));
    send(AW, id_of(26), 32'h8D00_0100, 8'd11);
    queue_wdone(id_of(26));
    send(AW, id_of(26), 32'h8D00_0200, 8'd12);
    queue_wdone(id_of(26));
    send(RLAST, id_of(6), 0, 0, 2'd0, random_data());
    idle(4);
    send(AW, id_of(26), 32'h8D00_0300, 8'd13);
    queue_wdone(id_of(26));
    send(AW, id_of(26), 32'h8D00_0400, 8'd14);
    queue_wdone(id_of(26));
    idle(10);
    for (int i = 0; i < 5; i++) begin
      send(B, id_of(26), 0, 0, 2'd0);
    end
    send(AR, id_of(27), 32'h8E00_0000, 8'd1);
    idle(4);

    // drain what is left
    for (int i = 0; i < ENTRIES; i++) begin
      send(RLAST, id_of(i % 16), 0, 0, 2'd0, random_data());
    end
    send(RLAST, id_of(20), 0, 0, 2'd0, random_data());
    send(RLAST, id_of(27), 0, 0, 2'd0, random_data());
    drain();
    if (discards == discards_before) begin
      fail("no W-done of a lost write was discarded");
    end
    if (takes == takes_before) begin
      fail("no B of a lost write removed its queued W-done");
    end
  endtask

  // random traffic, responses only after their W-done was taken
  task automatic test_random();
    int          choice;
    int          index;
    int          key;
    logic [6:0]  id;
    bit          sent;
    int          outstanding;
    for (int n = 0; n < RANDOM_BEATS; n++) begin
      sent = 1'b0;
      outstanding = 0;
      for (int r = 0; r < ROWS; r++) begin
        outstanding += row_items[r].size();
      end
      while (!sent) begin
        choice = $urandom_range(0, 99);
        index  = $urandom_range(0, 7);
        id     = id_of(index);
        if (choice < 20) begin
          if (outstanding < 140) begin
            send(AR, id, $urandom, 8'($urandom), 2'd0, '0, 3'($urandom), 2'($urandom), 1'($urandom));
            sent = 1'b1;
          end
        end else if (choice < 40) begin
          if (outstanding < 140) begin
            send(AW, id, $urandom, 8'($urandom), 2'd0, '0, 3'($urandom), 2'($urandom), 1'($urandom));
            queue_wdone(id, $urandom_range(0, 3), 1'($urandom_range(0, 9) == 0));
            sent = 1'b1;
          end
        end else if (choice < 80) begin
          key = row_key(AR, id);
          if (row_items[key].size() != 0 || choice < 42) begin
            send((choice < 62) ? R : RLAST, id, 0, 0, 2'($urandom), random_data());
            sent = 1'b1;
          end
        end else begin
          key = row_key(B, id) - WROWS;
          if (row_items[key + WROWS].size() == 0) begin
            if (choice < 82) begin
              send(B, id, 0, 0, 2'($urandom));
              sent = 1'b1;
            end
          end else if (wdone_at[key].size() > row_items[key + WROWS][0].windex
                       && wdone_at[key][row_items[key + WROWS][0].windex] <= cycle) begin
            send(B, id, 0, 0, 2'($urandom));
            sent = 1'b1;
          end
        end
        if (!sent && $urandom_range(0, 3) == 0) begin
          idle(1);
        end
      end
    end
    drain();
  endtask

  task automatic test_microcode_fields();
    logic [27:0] value;
    logic [27:0] word0;
    ucode_access(1'b1, 6'd0, 28'h0FFFFFF, value);
    engine_off();
    idle(4);
    ucode_access(1'b0, 6'd0, 28'd0, word0);
    if (word0 !== default_word(6'd0)) begin
      fail("a microcode write while enabled changed the word");
    end
    ucode_access(1'b1, {RLAST, 3'd2}, 28'h0012ADE, value);
    engine_on();
    send(AR, id_of(2), 32'h9000_0000, 8'd0);
    send(RLAST, id_of(2), 0, 0, 2'd2, random_data());
    send(RLAST, id_of(2), 0, 0, 2'd2, random_data());
    drain();
  endtask

  task automatic test_disable_mid_traffic();
    logic [27:0] value;
    send(AR, id_of(1), 32'hA000_0000, 8'd0);
    send(AW, id_of(2), 32'hA100_0000, 8'd0);
    idle(6);
    engine_off();
    queue_wdone(id_of(2));
    idle(6);
    wdone_pending.delete();
    ucode_access(1'b1, {RLAST, 3'd2}, default_word({RLAST, 3'd2}), value);
    g_scramble.scramble_table();
    engine_on();
    if (!g_scramble.table_clear()) begin
      fail("ID table not empty after the clear");
    end
    send(RLAST, id_of(1), 0, 0, 2'd0, random_data());
    send(B, id_of(2), 0, 0, 2'd0);
    drain();
  endtask

  initial begin
    logic [31:0] check;
    void'($urandom(SEED));
    rst         = 1'b1;
    enable      = 1'b0;
    ucode_valid = 1'b0;
    ucode_write = 1'b0;
    ucode_addr  = '0;
    ucode_wdata = '0;
    beat_valid  = 1'b0;
    beat_class  = '0;
    beat_id     = '0;
    beat_tag    = '0;
    beat_stamp  = '0;
    beat_addr   = '0;
    beat_len    = '0;
    beat_size   = '0;
    beat_burst  = '0;
    beat_lock   = 1'b0;
    beat_resp   = '0;
    beat_data   = '0;
    wdone_valid = 1'b0;
    wdone_id    = '0;
    wdone_crc   = '0;
    wdone_lost  = 1'b0;
    for (int k = 0; k < 4; k++) begin
      counter_model[k] = 32'd0;
    end

    check = 32'hFFFFFFFF;
    foreach (check_text[i]) begin
      check = crc_byte(check, check_text[i]);
    end
    if (~check !== 32'hCBF43926) begin
      fail("reference crc is wrong");
    end

    scramble_memories();
    g_scramble.scramble_table();
    for (int a = 0; a < 64; a++) begin
      ucode_model[a] = dut.u_ucode.u_macro.mem[a];
    end
    idle(16);
    rst = 1'b0;
    idle(2);

    load_default_microcode();
    check_microcode();
    engine_on();
    if (!g_scramble.table_clear()) begin
      fail("ID table not empty after the clear");
    end

    test_orphans();
    test_basic_reads();
    test_basic_writes();
    test_back_to_back_writes();
    test_queued_signature();
    test_late_signature();
    test_overflow();
    test_random();
    test_microcode_fields();
    test_disable_mid_traffic();

    for (int k = 0; k < 4; k++) begin
      if (counters[32*k +: 32] !== counter_model[k]) begin
        fail($sformatf("counter %0d is %0d, expected %0d", k, counters[32*k +: 32], counter_model[k]));
      end
    end
    if (records_checked < 1000) begin
      fail($sformatf("only %0d records checked", records_checked));
    end

    $display("engine N_ENGINES=%0d: %0d records checked, %0d queue takes, %0d late, %0d discards, %0d waits",
             N_ENGINES, records_checked, takes, lates, discards, waits);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "engine unit test failed");
    end
    $finish;
  end


endmodule
