`timescale 1ns / 1ps

module tb_write_tracker;

  localparam int AW_DEPTH   = 16;
  localparam int HOLD_DEPTH = 4;
  localparam int OWED_MAX   = 15;

  logic         clk = 1'b0;
  logic         rst;
  logic         enable;
  logic         ready;
  logic         fire;
  logic         aw_valid;
  logic [6:0]   aw_id;
  logic         w_valid;
  logic [127:0] w_data;
  logic [15:0]  w_strb;
  logic         w_last;
  logic         wdone_valid;
  logic         wdone_pop;
  logic [6:0]   wdone_id;
  logic [31:0]  wdone_crc;
  logic         wdone_lost;
  logic         wdone_owing;
  logic         sig_dropped;

  always #0.476 clk = !clk;

  tbm_write_tracker dut (.*);

  // reference CRC, one byte at a time
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    c = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++) begin
      c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    end
    return c;
  endfunction

  // reference pairing: the k-th AW belongs to the k-th W burst, and each id
  // gets its W-dones in the order of its own AWs
  logic [6:0]  aw_ids [int];
  logic [31:0] sigs [int];
  bit          aw_dropped [int];
  bit          aw_marked [int];
  bit          sig_lost [int];
  int          owed [int];
  int          order [128][$];
  int          queued [$];
  int          aw_count;
  int          w_count;
  int          held;
  int          drops_expected;
  int          drops_seen;
  int          dones_seen;
  int          errors;
  logic [31:0] running;

  task automatic model_reset();
    aw_ids.delete();
    sigs.delete();
    aw_dropped.delete();
    aw_marked.delete();
    sig_lost.delete();
    owed.delete();
    foreach (order[i]) begin
      order[i].delete();
    end
    queued.delete();
    aw_count = 0;
    w_count  = 0;
    held     = 0;
    running  = 32'hFFFFFFFF;
  endtask

  // a dropped AW owes its lost W-done behind the youngest queued AW of its id;
  // past the owed limit every queued AW of that id is flagged lost instead
  task automatic model_drop(input int k, input logic [6:0] id);
    int youngest;
    youngest = -1;
    aw_dropped[k] = 1'b1;
    foreach (queued[i]) begin
      if (aw_ids[queued[i]] == id) begin
        youngest = queued[i];
      end
    end
    if (youngest >= 0 && owed[youngest] < OWED_MAX) begin
      owed[youngest]++;
    end else if (youngest >= 0) begin
      foreach (queued[i]) begin
        if (aw_ids[queued[i]] == id) begin
          aw_marked[queued[i]] = 1'b1;
        end
      end
    end
  endtask

  task automatic model_aw(input logic [6:0] id);
    int k;
    k = aw_count;
    aw_count++;
    aw_ids[k]     = id;
    aw_dropped[k] = 1'b0;
    aw_marked[k]  = 1'b0;
    owed[k]       = 0;
    order[id].push_back(k);
    if (k < w_count) begin
      if (!sig_lost[k]) begin
        held--;
      end
    end else if (queued.size() == AW_DEPTH) begin
      model_drop(k, id);
    end else begin
      queued.push_back(k);
    end
  endtask

  task automatic model_w_end(input logic [31:0] signature);
    int k;
    k = w_count;
    w_count++;
    sigs[k] = signature;
    if (k < aw_count) begin
      if (!aw_dropped[k]) begin
        void'(queued.pop_front());
      end
      if (aw_dropped[k] || aw_marked[k]) begin
        drops_expected++;
      end
    end else if (held == HOLD_DEPTH) begin
      sig_lost[k] = 1'b1;
      drops_expected++;
    end else begin
      sig_lost[k] = 1'b0;
      held++;
    end
  endtask

  // one frame: an optional AW and an optional W beat
  task automatic frame(input bit has_aw, input logic [6:0] id, input bit has_w, input bit last);
    logic [31:0] signature;
    aw_valid = has_aw;
    aw_id    = id;
    w_valid  = has_w;
    w_last   = last;
    for (int i = 0; i < 4; i++) begin
      w_data[32*i +: 32] = $urandom;
    end
    w_strb = ($urandom_range(0, 3) == 0) ? 16'($urandom) : 16'hFFFF;
    fire = 1'b1;
    while (!ready) begin
      fire = 1'b0;
      @(posedge clk);
      #0.1;
      fire = 1'b1;
    end
    if (has_w) begin
      for (int b = 0; b < 16; b++) begin
        running = crc_byte(running, w_strb[b] ? w_data[8*b +: 8] : 8'h00);
      end
    end
    signature = ~running;
    // the order within one frame follows the pairing that frees a place
    if (has_aw && has_w && last && aw_count < w_count) begin
      model_aw(id);
      model_w_end(signature);
    end else begin
      if (has_w && last) begin
        model_w_end(signature);
      end
      if (has_aw) begin
        model_aw(id);
      end
    end
    if (has_w && last) begin
      running = 32'hFFFFFFFF;
    end
    @(posedge clk);
    #0.1;
    fire     = 1'b0;
    aw_valid = 1'b0;
    w_valid  = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // W-done consumer with random back-pressure
  bit pop_random;

  always_comb begin
    wdone_pop = wdone_valid && (!pop_random || ($urandom_range(0, 2) != 0));
  end

  always @(posedge clk) begin
    if (!rst && enable && sig_dropped) begin
      drops_seen++;
    end
    if (!rst && enable && wdone_valid && wdone_pop) begin
      int k;
      bit lost;
      dones_seen++;
      if (order[wdone_id].size() == 0) begin
        $display("FAIL unexpected W-done id %0d crc %08x lost %0d", wdone_id, wdone_crc, wdone_lost);
        errors++;
      end else begin
        k    = order[wdone_id].pop_front();
        lost = aw_dropped[k] || aw_marked[k] || (k < w_count && sig_lost[k]);
        if (!lost && k >= w_count) begin
          $display("FAIL W-done %0d: id %0d ahead of the burst of AW %0d", dones_seen, wdone_id, k);
          errors++;
        end else if (lost != wdone_lost || (!lost && sigs[k] != wdone_crc)) begin
          $display("FAIL W-done %0d: got id %0d crc %08x lost %0d, expected AW %0d crc %08x lost %0d",
                   dones_seen, wdone_id, wdone_crc, wdone_lost, k, lost ? 32'h0 : sigs[k], lost);
          errors++;
        end
      end
    end
  end

  task automatic drain_and_check(input string name);
    int missing;
    idle(100);
    missing = 0;
    foreach (order[i]) begin
      foreach (order[i][j]) begin
        if (order[i][j] < w_count) begin
          missing++;
        end
      end
    end
    if (missing != 0) begin
      $display("FAIL %s: %0d W-dones missing", name, missing);
      errors++;
    end
    if (drops_seen != drops_expected) begin
      $display("FAIL %s: %0d signatures dropped, expected %0d", name, drops_seen, drops_expected);
      errors++;
    end
    $display("case %s: %0d W-dones and %0d dropped signatures so far", name, dones_seen, drops_seen);
  endtask

  task automatic restart();
    enable = 1'b0;
    idle(2);
    model_reset();
    enable = 1'b1;
    idle(1);
  endtask

  initial begin
    logic [31:0] check;
    string       text;
    errors         = 0;
    drops_expected = 0;
    drops_seen     = 0;
    dones_seen     = 0;
    pop_random     = 1'b0;
    fire           = 1'b0;
    aw_valid       = 1'b0;
    aw_id          = '0;
    w_valid        = 1'b0;
    w_data         = '0;
    w_strb         = '0;
    w_last         = 1'b0;
    enable         = 1'b0;
    rst            = 1'b1;
    model_reset();

    // the reference CRC itself
    text  = "123456789";
    check = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++) begin
      check = crc_byte(check, text[i]);
    end
    if (~check != 32'hCBF43926) begin
      $display("FAIL reference CRC gives %08x", ~check);
      errors++;
    end

    idle(3);
    rst    = 1'b0;
    enable = 1'b1;
    idle(2);

    // AW and its single W beat in one frame
    frame(1, 7'd5, 1, 1);
    frame(1, 7'd6, 1, 1);
    drain_and_check("same frame");

    // AWs ahead of their bursts, bursts of several beats
    restart();
    frame(1, 7'd10, 0, 0);
    frame(1, 7'd11, 0, 0);
    frame(0, 7'd0, 1, 0);
    frame(1, 7'd12, 1, 1);
    frame(0, 7'd0, 1, 1);
    frame(0, 7'd0, 1, 0);
    frame(0, 7'd0, 1, 0);
    frame(0, 7'd0, 1, 1);
    drain_and_check("aw first");

    // one more early burst than the hold, then ordinary writes
    restart();
    for (int i = 0; i < HOLD_DEPTH + 1; i++) begin
      frame(0, 7'd0, 1, 1);
    end
    for (int i = 0; i < HOLD_DEPTH + 1; i++) begin
      frame(1, 7'(20 + i), 0, 0);
    end
    for (int i = 0; i < 4; i++) begin
      frame(1, 7'(40 + i), 1, 1);
    end
    drain_and_check("hold overflow");

    // drops, then a drain of the hold, then a signature behind the drops
    restart();
    for (int i = 0; i < HOLD_DEPTH + 2; i++) begin
      frame(0, 7'd0, 1, 1);
    end
    frame(1, 7'd60, 0, 0);
    frame(0, 7'd0, 1, 1);
    frame(0, 7'd0, 1, 1);
    for (int i = 0; i < HOLD_DEPTH + 4; i++) begin
      frame(1, 7'(61 + i), 0, 0);
    end
    frame(1, 7'd70, 1, 1);
    drain_and_check("drops between held");

    // AW in the frame that completes a held burst's successor
    restart();
    frame(0, 7'd0, 1, 1);
    frame(1, 7'd80, 1, 1);
    frame(1, 7'd81, 0, 0);
    drain_and_check("aw meets held");

    // AW queue overflow, then the bursts of every AW
    restart();
    for (int i = 0; i < AW_DEPTH + 3; i++) begin
      frame(1, 7'(i), 0, 0);
    end
    for (int i = 0; i < AW_DEPTH + 3; i++) begin
      frame(0, 7'd0, 1, 1);
    end
    frame(1, 7'd100, 1, 1);
    drain_and_check("aw overflow");

    // AW queue overflow on one id, AWs first and then every burst
    restart();
    for (int i = 0; i < AW_DEPTH + 1; i++) begin
      frame(1, 7'd3, 0, 0);
    end
    for (int i = 0; i < AW_DEPTH + 1; i++) begin
      frame(0, 7'd0, 1, 1);
    end
    frame(1, 7'd3, 1, 1);
    drain_and_check("aw overflow one id");

    // drops of three ids behind a full queue of two, the third with none queued
    restart();
    for (int i = 0; i < AW_DEPTH; i++) begin
      frame(1, 7'(i % 2), 0, 0);
    end
    frame(1, 7'd1, 0, 0);
    frame(1, 7'd0, 0, 0);
    frame(1, 7'd9, 0, 0);
    frame(1, 7'd1, 0, 0);
    for (int i = 0; i < AW_DEPTH + 4; i++) begin
      frame(i == 5, 7'd0, 1, 1);
    end
    for (int i = 0; i < 4; i++) begin
      frame(1, 7'(i % 2), 1, 1);
    end
    drain_and_check("aw overflow three ids");

    // more drops of one id than one queued AW can owe, then ordinary writes
    restart();
    for (int i = 0; i < AW_DEPTH + OWED_MAX + 2; i++) begin
      frame(1, 7'(i < 2 ? 1 : 0), 0, 0);
    end
    for (int i = 0; i < AW_DEPTH + OWED_MAX + 2; i++) begin
      frame(0, 7'd0, 1, 1);
    end
    for (int i = 0; i < 4; i++) begin
      frame(1, 7'd0, 1, 1);
    end
    drain_and_check("owed limit");

    // disable empties the tracker
    restart();
    frame(0, 7'd0, 1, 1);
    frame(0, 7'd0, 1, 1);
    enable = 1'b0;
    idle(2);
    model_reset();
    enable = 1'b1;
    idle(1);
    frame(1, 7'd90, 1, 1);
    drain_and_check("disable");

    // random traffic with back-pressure, AWs ahead and then bursts ahead, and
    // last AWs far ahead on four ids
    for (int phase = 0; phase < 4; phase++) begin
      restart();
      pop_random = 1'b1;
      for (int i = 0; i < 3000; i++) begin
        bit has_aw;
        bit has_w;
        has_aw = $urandom_range(0, 99) < (phase == 0 ? 40 : phase == 1 ? 30 : phase == 2 ? 20 : 45);
        has_w  = $urandom_range(0, 99) < 60;
        if (!has_aw && !has_w) begin
          idle(1);
        end else begin
          frame(has_aw, phase == 3 ? 7'($urandom_range(0, 3)) : 7'($urandom), has_w, $urandom_range(0, 1) != 0);
        end
      end
      drain_and_check($sformatf("random %0d", phase));
    end

    if (errors == 0 && dones_seen > 0) begin
      $display("PASS write tracker");
      $finish;
    end else begin
      $fatal(1, "FAIL write tracker: %0d errors", errors);
    end
  end

endmodule
