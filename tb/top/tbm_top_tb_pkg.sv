package tbm_top_tb_pkg;

  import tbm_tb_pkg::*;

  // microcode classes
  localparam int CLASS_AW      = 0;
  localparam int CLASS_AR      = 1;
  localparam int CLASS_R       = 2;
  localparam int CLASS_R_LAST  = 3;
  localparam int CLASS_B       = 4;

  // a ring packet that never came back
  localparam int STATUS_LOST   = -1;

  // top registers
  localparam bit [15:0] TOP_ID          = 16'h0000;
  localparam bit [15:0] TOP_SLICE_MAP   = 16'h0010;
  localparam bit [15:0] TOP_FRAMES_IN   = 16'h0020;
  localparam bit [15:0] TOP_UNMAPPED    = 16'h0022;
  localparam bit [15:0] TOP_WRONG_PORT  = 16'h0024;
  localparam bit [15:0] TOP_RECORDS_OUT = 16'h0026;

  // slice registers
  localparam bit [15:0] SLICE_ID            = 16'h0000;
  localparam bit [15:0] SLICE_ENGINE_ENABLE = 16'h0001;
  localparam bit [15:0] SLICE_ENGINE_READY  = 16'h0002;
  localparam bit [15:0] SLICE_FRAMES        = 16'h0003;
  localparam bit [15:0] SLICE_RECORDS       = 16'h0004;
  localparam bit [15:0] SLICE_DROPPED_BEATS = 16'h0005;
  localparam bit [15:0] SLICE_MICROCODE     = 16'h1000;

  function automatic frame_t empty_frame(bit [7:0] tag, bit [31:0] stamp);
    frame_t frame;
    frame = '0;
    frame.tag = tag;
    frame.stamp = stamp;
    return frame;
  endfunction

  function automatic logic [127:0] make_record(
      bit [31:0] addr, bit [6:0] id, bit dir, bit [7:0] tag, bit [7:0] len,
      bit [2:0] size, bit [1:0] burst, bit [1:0] resp, bit [15:0] latency,
      bit [31:0] crc, bit [2:0] kind, bit [3:0] code, bit sig_lost);
    return {9'b0, sig_lost, code, kind, crc, latency, resp, burst, size, len,
            tag, dir, id, addr};
  endfunction

  function automatic bit [15:0] latency_of(bit [31:0] request_stamp, bit [31:0] done_stamp);
    bit [31:0] delta;
    delta = done_stamp - request_stamp;
    return (delta > 32'd65535) ? 16'hffff : delta[15:0];
  endfunction

  function automatic bit [1:0] response_rank(bit [1:0] resp);
    return (resp == 2'd3) ? 2'd2 : resp;
  endfunction

  function automatic bit [1:0] merge_response(bit [1:0] current, bit [1:0] resp);
    if (response_rank(resp) > response_rank(current)) return resp;
    if (response_rank(resp) == response_rank(current) && resp > current) return resp;
    return current;
  endfunction

  // default microcode of the engine section, by address {class, qualifier}
  function automatic bit [27:0] default_microcode(int address);
    int beat_class;
    beat_class = address >> 3;
    if (beat_class >= CLASS_R && address % 8 >= 4) return 28'h0;
    case (beat_class)
      CLASS_AW:     return 28'h0004021;
      CLASS_AR:     return 28'h0008021;
      CLASS_R:      return 28'h0000044;
      CLASS_R_LAST: return 28'h000c05e;
      CLASS_B:      return 28'h001005a;
      default:      return 28'h0;
    endcase
  endfunction

  function automatic int microcode_address(int beat_class, int qualifier);
    return beat_class * 8 + qualifier;
  endfunction

  // small deterministic generator, the same in every simulator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e3779b97f4a7c15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  class transaction;
    bit [31:0] addr;
    bit [6:0]  id;
    bit        dir;
    bit [7:0]  len;
    bit [2:0]  size;
    bit [1:0]  burst;
    bit [31:0] stamp;
    bit [31:0] crc;
    bit [1:0]  resp;
    bit        lost;
    bit        sig_lost;
    int        aw_timing;
  endclass

  class pending_beat;
    int         earliest;
    bit [127:0] data;
    bit [15:0]  strb;
    bit [1:0]   resp;
    bit         last;
    transaction owner;
  endclass

  typedef logic [127:0] expected_queue_t[$];

  // the bus of one slice: traffic, and the records that it must give
  class bus_stream;
    int           slice;
    bit [7:0]     tag;
    int           engines;
    random_source random;
    bit [31:0]    stamp;
    int           frame_index;

    // traffic mix
    int       read_percent       = 40;
    int       write_percent      = 50;
    int       max_read_len       = 2;
    int       max_write_len      = 1;
    int       max_delay          = 3;
    int       max_pending_read   = 6;
    int       stamp_jump_percent = 0;
    int       responses          = 1;
    bit [7:0] engine_mask        = 8'hff;
    bit       flushing           = 1'b0;

    pending_beat read_queue[$];
    pending_beat response_queue[$];
    pending_beat write_queue[$];
    transaction  write_owner;
    transaction  late_request;
    int          outstanding[256];
    int          entries_used[8];
    int          lost_requests;

    expected_queue_t expected[256];
    int              expected_count;
    longint          frames_made;
    longint          records_made;

    function new(int slice_index, bit [7:0] bus_tag, int engine_count, bit [63:0] seed);
      slice = slice_index;
      tag = bus_tag;
      engines = engine_count;
      random = new(seed + 64'(slice_index) * 64'h1234567);
      stamp = random.next();
      frame_index = 0;
      forget();
    endfunction

    function bit [31:0] next_stamp();
      if (random.chance(stamp_jump_percent)) begin
        stamp = stamp + 32'd65000 + 32'(random.below(1000));
      end else begin
        stamp = stamp + 32'd1 + 32'(random.below(3));
      end
      return stamp;
    endfunction

    function void expect_record(bit dir, bit [6:0] id, logic [127:0] value);
      expected[{dir, id}].push_back(value);
      expected_count++;
      records_made++;
    endfunction

    // ids of enabled engines only
    function bit [6:0] pick_id();
      bit [6:0] id;
      do id = 7'(random.below(128)); while (!engine_mask[int'(id) % engines]);
      return id;
    endfunction

    function transaction new_transaction(bit is_write);
      transaction owner;
      owner = new();
      owner.dir = is_write;
      owner.id = pick_id();
      owner.addr = random.next();
      owner.len = is_write ? 8'(random.below(max_write_len + 1)) : 8'(random.below(max_read_len + 1));
      owner.size = 3'(random.below(5));
      owner.burst = 2'd1;
      owner.crc = CRC_START;
      owner.resp = 2'd0;
      return owner;
    endfunction

    // the request reaches its engine: an entry, or a lost request with a kind 2 record
    function request_t issue(transaction owner, bit [31:0] now_stamp);
      request_t request;
      int engine;
      engine = int'(owner.id) % engines;
      owner.stamp = now_stamp;
      owner.lost = entries_used[engine] >= 128;
      if (owner.lost) begin
        lost_requests++;
        expect_record(owner.dir, owner.id, make_record(32'h0, owner.id, owner.dir, tag, owner.len, owner.size,
                                                       owner.burst, 2'h0, 16'h0, 32'h0, 3'(KIND_OVERFLOW), 4'h0, 1'b0));
      end else begin
        entries_used[engine]++;
      end
      outstanding[{owner.dir, owner.id}]++;
      request = '0;
      request.valid = 1'b1;
      request.id = owner.id;
      request.addr = owner.addr;
      request.len = owner.len;
      request.size = owner.size;
      request.burst = owner.burst;
      request.cache = 4'(random.below(16));
      request.prot = 3'(random.below(8));
      request.qos = 4'(random.below(16));
      return request;
    endfunction

    function void complete(transaction owner, bit [31:0] done_stamp);
      logic [127:0] value;
      if (owner.lost) begin
        value = make_record(32'h0, owner.id, owner.dir, tag, 8'h0, 3'h0, 2'h0, owner.resp, 16'h0,
                            owner.dir ? 32'h0 : crc32_final(owner.crc), 3'(KIND_LOST), 4'h0, 1'b0);
      end else begin
        value = make_record(owner.addr, owner.id, owner.dir, tag, owner.len, owner.size,
                            owner.burst, owner.resp, latency_of(owner.stamp, done_stamp),
                            owner.sig_lost ? 32'h0 : crc32_final(owner.crc), 3'(KIND_DONE), 4'h0,
                            owner.sig_lost);
        entries_used[int'(owner.id) % engines]--;
      end
      expect_record(owner.dir, owner.id, value);
      outstanding[{owner.dir, owner.id}]--;
    endfunction

    function void queue_response(transaction owner, int earliest);
      pending_beat item;
      item = new();
      item.earliest = earliest;
      item.resp = 2'(random.below(responses));
      item.owner = owner;
      response_queue.push_back(item);
    endfunction

    function void queue_read(transaction owner, int first);
      for (int beat_index = 0; beat_index <= int'(owner.len); beat_index++) begin
        pending_beat item;
        item = new();
        item.earliest = first;
        item.data = random.wide();
        item.resp = 2'(random.below(responses));
        item.last = (beat_index == int'(owner.len));
        item.owner = owner;
        read_queue.push_back(item);
      end
    endfunction

    function void queue_write_data(transaction owner);
      for (int beat_index = 0; beat_index <= int'(owner.len); beat_index++) begin
        pending_beat beat;
        beat = new();
        beat.data = random.wide();
        beat.last = (beat_index == int'(owner.len));
        beat.strb = random.chance(70) ? 16'hffff : 16'(random.next());
        write_queue.push_back(beat);
      end
    endfunction

    function frame_t with_write_beat(frame_t frame, pending_beat beat);
      frame.w_valid = 1'b1;
      frame.w_data = beat.data;
      frame.w_strb = beat.strb;
      frame.w_last = beat.last;
      write_owner.crc = crc32_beat(write_owner.crc, beat.data, beat.strb);
      return frame;
    endfunction

    // one frame of random traffic; responses come at least a frame after their requests
    function frame_t next_frame();
      frame_t frame;
      int now;
      now = frame_index;
      frame_index++;
      frames_made++;
      frame = empty_frame(tag, next_stamp());

      if (response_queue.size() > 0 && response_queue[0].earliest <= now) begin
        pending_beat item;
        item = response_queue.pop_front();
        frame.b_valid = 1'b1;
        frame.b_id = item.owner.id;
        frame.b_resp = item.resp;
        item.owner.resp = item.resp;
        complete(item.owner, frame.stamp);
      end

      if (read_queue.size() > 0 && read_queue[0].earliest <= now) begin
        pending_beat item;
        item = read_queue.pop_front();
        frame.r_valid = 1'b1;
        frame.r_id = item.owner.id;
        frame.r_data = item.data;
        frame.r_resp = item.resp;
        frame.r_last = item.last;
        item.owner.crc = crc32_beat(item.owner.crc, item.data, 16'hffff);
        item.owner.resp = merge_response(item.owner.resp, item.resp);
        if (item.last) complete(item.owner, frame.stamp);
      end

      // an AW goes with its first W beat, with its last, or in the frame after the last
      if (late_request != null) begin
        frame.aw = issue(late_request, frame.stamp);
        queue_response(late_request, now + 1 + random.below(max_delay + 1));
        late_request = null;
      end else if (write_queue.size() == 0 && !flushing && random.chance(write_percent)) begin
        write_owner = new_transaction(1'b1);
        write_owner.aw_timing = random.below(3);
        queue_write_data(write_owner);
        if (write_owner.aw_timing == 1) frame.aw = issue(write_owner, frame.stamp);
      end
      if (write_queue.size() > 0) begin
        pending_beat beat;
        beat = write_queue.pop_front();
        frame = with_write_beat(frame, beat);
        if (beat.last) begin
          if (write_owner.aw_timing == 0) frame.aw = issue(write_owner, frame.stamp);
          if (write_owner.aw_timing == 2) late_request = write_owner;
          else queue_response(write_owner, now + 1 + random.below(max_delay + 1));
        end
      end

      if (read_queue.size() < max_pending_read && !flushing && random.chance(read_percent)) begin
        transaction owner;
        owner = new_transaction(1'b0);
        frame.ar = issue(owner, frame.stamp);
        queue_read(owner, now + 1 + random.below(max_delay + 1));
      end
      return frame;
    endfunction

    // an AW with its single W beat and an AR, both of one id, whose responses come later
    function frame_t pair_request(bit [6:0] id, output transaction write_request, output transaction read_request);
      frame_t frame;
      frame = empty_frame(tag, next_stamp());
      frames_made++;
      write_owner = new_transaction(1'b1);
      write_owner.id = id;
      write_owner.len = 8'd0;
      queue_write_data(write_owner);
      frame = with_write_beat(frame, write_queue.pop_front());
      frame.aw = issue(write_owner, frame.stamp);
      write_request = write_owner;
      read_request = new_transaction(1'b0);
      read_request.id = id;
      read_request.len = 8'd0;
      frame.ar = issue(read_request, frame.stamp);
      return frame;
    endfunction

    function frame_t pair_response(transaction write_request, transaction read_request);
      frame_t frame;
      frame = empty_frame(tag, next_stamp());
      frames_made++;
      frame.b_valid = 1'b1;
      frame.b_id = write_request.id;
      complete(write_request, frame.stamp);
      frame.r_valid = 1'b1;
      frame.r_id = read_request.id;
      frame.r_data = random.wide();
      frame.r_last = 1'b1;
      read_request.crc = crc32_beat(read_request.crc, frame.r_data, 16'hffff);
      complete(read_request, frame.stamp);
      return frame;
    endfunction

    // a W burst of one beat with no AW
    function frame_t loose_write();
      frame_t frame;
      frame = empty_frame(tag, next_stamp());
      frames_made++;
      frame.w_valid = 1'b1;
      frame.w_data = random.wide();
      frame.w_strb = 16'hffff;
      frame.w_last = 1'b1;
      return frame;
    endfunction

    // A B that comes before its WLAST finds no W-done, so its record has sig_lost and
    // no crc; the W-done that follows is discarded, and the next write of the id keeps
    // its own signature.
    function void early_response(bit [6:0] id, ref frame_t frames [$]);
      frame_t     frame;
      transaction early;
      transaction later;
      early = new_transaction(1'b1);
      early.id = id;
      early.len = 8'd1;
      early.sig_lost = 1'b1;
      queue_write_data(early);
      write_owner = early;
      frame = with_write_beat(empty_frame(tag, next_stamp()), write_queue.pop_front());
      frame.aw = issue(early, frame.stamp);
      frames.push_back(frame);
      frame = empty_frame(tag, next_stamp());
      frame.b_valid = 1'b1;
      frame.b_id = id;
      complete(early, frame.stamp);
      frames.push_back(frame);
      frames.push_back(with_write_beat(empty_frame(tag, next_stamp()), write_queue.pop_front()));
      later = new_transaction(1'b1);
      later.id = id;
      later.len = 8'd0;
      queue_write_data(later);
      write_owner = later;
      frame = with_write_beat(empty_frame(tag, next_stamp()), write_queue.pop_front());
      frame.aw = issue(later, frame.stamp);
      frames.push_back(frame);
      frames.push_back(empty_frame(tag, next_stamp()));
      frame = empty_frame(tag, next_stamp());
      frame.b_valid = 1'b1;
      frame.b_id = id;
      complete(later, frame.stamp);
      frames.push_back(frame);
      frames_made += frames.size();
    endfunction

    // Sixteen AWs ahead of their bursts fill the write tracker's AW queue, and a
    // seventeenth on an id that none of them uses is dropped, so its write loses its
    // signature and the seventeenth burst is discarded. Each of the sixteen ids then
    // writes once more with AW and W in one frame, and must keep its own signature.
    function void aw_queue_overflow(bit [6:0] ids [17], ref frame_t frames [$]);
      transaction writes [17];
      frame_t     frame;
      for (int k = 0; k < 17; k++) begin
        writes[k] = new_transaction(1'b1);
        writes[k].id = ids[k];
        writes[k].len = 8'd0;
        frame = empty_frame(tag, next_stamp());
        frame.aw = issue(writes[k], frame.stamp);
        frames.push_back(frame);
      end
      writes[16].sig_lost = 1'b1;
      for (int k = 0; k < 17; k++) begin
        write_owner = writes[k];
        queue_write_data(writes[k]);
        frames.push_back(with_write_beat(empty_frame(tag, next_stamp()), write_queue.pop_front()));
      end
      for (int k = 0; k < 17; k++) begin
        frame = empty_frame(tag, next_stamp());
        frame.b_valid = 1'b1;
        frame.b_id = ids[k];
        complete(writes[k], frame.stamp);
        frames.push_back(frame);
      end
      for (int k = 0; k < 16; k++) begin
        writes[k] = new_transaction(1'b1);
        writes[k].id = ids[k];
        writes[k].len = 8'd0;
        write_owner = writes[k];
        queue_write_data(writes[k]);
        frame = with_write_beat(empty_frame(tag, next_stamp()), write_queue.pop_front());
        frame.aw = issue(writes[k], frame.stamp);
        frames.push_back(frame);
      end
      for (int k = 0; k < 16; k++) begin
        frame = empty_frame(tag, next_stamp());
        frame.b_valid = 1'b1;
        frame.b_id = ids[k];
        complete(writes[k], frame.stamp);
        frames.push_back(frame);
      end
      frames_made += frames.size();
    endfunction

    // Every id writes twice. The B of the first write comes before its WLAST, and the
    // AW of the second before that WLAST too, so the row must skip the late W-done
    // and the second write keeps its own signature.
    function void skipped_wdones(ref frame_t frames [$]);
      transaction waiting;
      frame_t     frame;
      int         first;
      first = frames.size();
      waiting = null;
      for (int value = 0; value < 128; value++) begin
        transaction early;
        transaction later;
        if (!engine_mask[value % engines]) continue;
        early = new_transaction(1'b1);
        early.id = 7'(value);
        early.len = 8'd1;
        early.sig_lost = 1'b1;
        queue_write_data(early);
        write_owner = early;
        frame = with_write_beat(empty_frame(tag, next_stamp()), write_queue.pop_front());
        frame.aw = issue(early, frame.stamp);
        frames.push_back(frame);

        frame = empty_frame(tag, next_stamp());
        frame.b_valid = 1'b1;
        frame.b_id = early.id;
        complete(early, frame.stamp);
        frames.push_back(frame);

        later = new_transaction(1'b1);
        later.id = early.id;
        later.len = 8'd0;
        frame = empty_frame(tag, next_stamp());
        frame.aw = issue(later, frame.stamp);
        if (waiting != null) begin
          frame.b_valid = 1'b1;
          frame.b_id = waiting.id;
          complete(waiting, frame.stamp);
        end
        frames.push_back(frame);

        frames.push_back(with_write_beat(empty_frame(tag, next_stamp()), write_queue.pop_front()));
        write_owner = later;
        queue_write_data(later);
        frames.push_back(with_write_beat(empty_frame(tag, next_stamp()), write_queue.pop_front()));
        waiting = later;
      end
      if (waiting != null) begin
        frame = empty_frame(tag, next_stamp());
        frame.b_valid = 1'b1;
        frame.b_id = waiting.id;
        complete(waiting, frame.stamp);
        frames.push_back(frame);
      end
      frames_made += frames.size() - first;
    endfunction

    // A full AW queue whose last two AWs are P on engine 0 and X on engine 1, then
    // dropped AWs of P's id, which P's W-done owes. The B of X comes in the frame after
    // the WLAST of X, while the owed W-dones still hold up the W-done of X, and must
    // wait for it.
    function void owed_wdones(int owed, ref frame_t frames [$]);
      transaction writes [$];
      transaction dropped [$];
      bit         used [128];
      bit [6:0]   id;
      frame_t     frame;
      int         first;
      first = frames.size();
      foreach (used[value]) used[value] = 1'b0;
      for (int k = 0; k < 16; k++) begin
        transaction write;
        do id = pick_id(); while (used[id] || (k == 14 && int'(id) % engines != 0) || (k == 15 && int'(id) % engines != 1));
        used[id] = 1'b1;
        write = new_transaction(1'b1);
        write.id = id;
        write.len = 8'd0;
        writes.push_back(write);
      end
      for (int k = 0; k < owed; k++) begin
        transaction write;
        write = new_transaction(1'b1);
        write.id = writes[14].id;
        write.len = 8'd0;
        write.sig_lost = 1'b1;
        dropped.push_back(write);
      end

      foreach (writes[k]) begin
        frame = empty_frame(tag, next_stamp());
        frame.aw = issue(writes[k], frame.stamp);
        frames.push_back(frame);
      end
      foreach (dropped[k]) begin
        frame = empty_frame(tag, next_stamp());
        frame.aw = issue(dropped[k], frame.stamp);
        frames.push_back(frame);
      end

      foreach (writes[k]) begin
        write_owner = writes[k];
        queue_write_data(writes[k]);
        frames.push_back(with_write_beat(empty_frame(tag, next_stamp()), write_queue.pop_front()));
      end
      foreach (dropped[k]) begin
        write_owner = dropped[k];
        queue_write_data(dropped[k]);
        frame = with_write_beat(empty_frame(tag, next_stamp()), write_queue.pop_front());
        if (k == 0) begin
          frame.b_valid = 1'b1;
          frame.b_id = writes[15].id;
          complete(writes[15], frame.stamp);
        end
        frames.push_back(frame);
      end

      for (int k = 0; k < 15; k++) begin
        frame = empty_frame(tag, next_stamp());
        frame.b_valid = 1'b1;
        frame.b_id = writes[k].id;
        complete(writes[k], frame.stamp);
        frames.push_back(frame);
      end
      foreach (dropped[k]) begin
        frame = empty_frame(tag, next_stamp());
        frame.b_valid = 1'b1;
        frame.b_id = dropped[k].id;
        complete(dropped[k], frame.stamp);
        frames.push_back(frame);
      end
      frames_made += frames.size() - first;
    endfunction

    // one single-beat read of a given id, for directed cases
    function frame_t read_request(bit [6:0] id, output transaction owner);
      frame_t frame;
      owner = new_transaction(1'b0);
      owner.id = id;
      owner.len = 8'd0;
      frame = empty_frame(tag, next_stamp());
      frame.ar = issue(owner, frame.stamp);
      frames_made++;
      return frame;
    endfunction

    function frame_t read_response(transaction owner);
      frame_t frame;
      frame = empty_frame(tag, next_stamp());
      frame.r_valid = 1'b1;
      frame.r_id = owner.id;
      frame.r_data = random.wide();
      frame.r_resp = 2'd0;
      frame.r_last = 1'b1;
      owner.crc = crc32_beat(owner.crc, frame.r_data, 16'hffff);
      complete(owner, frame.stamp);
      frames_made++;
      return frame;
    endfunction

    // a frame whose RLAST and B find empty rows, two orphan records if it is delivered
    function frame_t orphan_frame(bit delivered = 1'b1);
      frame_t frame;
      logic [127:0] read_record;
      logic [127:0] write_record;
      frame = empty_frame(tag, next_stamp());
      frame.r_valid = 1'b1;
      do frame.r_id = pick_id(); while (outstanding[{1'b0, frame.r_id}] != 0);
      frame.r_data = random.wide();
      frame.r_resp = 2'(random.below(responses));
      frame.r_last = 1'b1;
      frame.b_valid = 1'b1;
      do frame.b_id = pick_id(); while (outstanding[{1'b1, frame.b_id}] != 0);
      frame.b_resp = 2'(random.below(responses));
      if (delivered) begin
        orphan_records(frame, read_record, write_record);
        expect_record(1'b0, frame.r_id, read_record);
        expect_record(1'b1, frame.b_id, write_record);
        frames_made++;
      end
      return frame;
    endfunction

    function void orphan_records(frame_t frame, output logic [127:0] read_record, output logic [127:0] write_record);
      read_record = make_record(32'h0, frame.r_id, 1'b0, frame.tag, 8'h0, 3'h0, 2'h0, frame.r_resp, 16'h0,
                                crc32_final(crc32_beat(CRC_START, frame.r_data, 16'hffff)),
                                3'(KIND_ORPHAN), 4'h0, 1'b0);
      write_record = make_record(32'h0, frame.b_id, 1'b1, frame.tag, 8'h0, 3'h0, 2'h0, frame.b_resp, 16'h0,
                                 32'h0, 3'(KIND_ORPHAN), 4'h0, 1'b0);
    endfunction

    function bit idle();
      return read_queue.size() == 0 && response_queue.size() == 0 && write_queue.size() == 0
             && late_request == null;
    endfunction

    // 0 matched, 1 no record expected for its id, 2 fields differ
    function int check(logic [127:0] record, output logic [127:0] wanted);
      bit [7:0] key;
      key = {record[39], record[38:32]};
      wanted = '0;
      if (expected[key].size() == 0) return 1;
      wanted = expected[key].pop_front();
      expected_count--;
      if (record !== wanted) return 2;
      return 0;
    endfunction

    // what a reset took away
    function void forget();
      foreach (expected[key]) expected[key].delete();
      expected_count = 0;
      read_queue.delete();
      response_queue.delete();
      write_queue.delete();
      late_request = null;
      foreach (outstanding[index]) outstanding[index] = 0;
      foreach (entries_used[index]) entries_used[index] = 0;
      lost_requests = 0;
      frames_made = 0;
      records_made = 0;
    endfunction
  endclass

endpackage
