`timescale 1ns / 1ps

module tb_capture;

  localparam int FRAME_BITS = 443;
  localparam int DEPTH      = 3;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  rst;
  logic                  cap_valid = 1'b0;
  logic [FRAME_BITS-1:0] cap_frame = '0;
  logic                  cap_credit;
  logic                  head_valid;
  logic [FRAME_BITS-1:0] head_frame;
  logic                  head_pop = 1'b0;
  logic                  frame_received;

  always #0.5 clk = !clk;

  tbm_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  tbm_capture #(
    .FRAME_BITS (FRAME_BITS),
    .DEPTH      (DEPTH)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .cap_valid      (cap_valid),
    .cap_frame      (cap_frame),
    .cap_credit     (cap_credit),
    .head_valid     (head_valid),
    .head_frame     (head_frame),
    .head_pop       (head_pop),
    .frame_received (frame_received)
  );

  // array model and router model, both acting in the middle of each cycle
  int                    errors;
  int                    credits;
  int                    cycle;
  bit                    want_send;
  int                    pop_percent;
  int                    credit_pulses;
  int                    sent;
  int                    popped;
  int                    sequence_number;
  int                    last_send_cycle;
  int                    head_first_cycle;
  logic [FRAME_BITS-1:0] expected [$];
  int                    send_cycle [$];
  int                    latency_max;

  function automatic logic [FRAME_BITS-1:0] make_frame(int number);
    logic [FRAME_BITS-1:0] frame;
    frame = '0;
    for (int i = 0; i < FRAME_BITS; i += 32) begin
      frame[i +: 32] = $urandom();
    end
    frame[FRAME_BITS-1 -: 32] = number;
    return frame;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("error at cycle %0d: %s", cycle, text);
  endtask

  // synchronous resets act from the first edge under reset
  logic rst_at_edge = 1'b1;

  always @(posedge clk) begin
    rst_at_edge <= rst;
  end

  always @(negedge clk) begin
    cycle++;

    // router side
    head_pop = 1'b0;
    if (rst_at_edge && head_valid) begin
      fail("head valid during reset");
    end
    if (!rst && head_valid && ($urandom_range(99) < pop_percent)) begin
      head_pop = 1'b1;
      if (expected.size() == 0) begin
        fail("head valid with nothing sent");
      end else begin
        if (head_frame !== expected[0]) begin
          fail("head frame out of order or corrupted");
        end
        if (cycle - send_cycle[0] > latency_max) begin
          latency_max = cycle - send_cycle[0];
        end
        void'(expected.pop_front());
        void'(send_cycle.pop_front());
      end
      popped++;
    end
    if (!rst && !head_valid && expected.size() != 0 && cycle - send_cycle[0] > 1) begin
      fail("frame held back from the head");
    end

    // array side: spend first, then count this cycle's pulse
    cap_valid = 1'b0;
    if (!rst_n) begin
      credits = 0;
    end else if (want_send && credits > 0) begin
      credits--;
      sequence_number++;
      cap_frame = make_frame(sequence_number);
      cap_valid = 1'b1;
      expected.push_back(cap_frame);
      send_cycle.push_back(cycle);
      sent++;
    end
    if (cap_credit) begin
      if (rst_at_edge) begin
        fail("credit returned during reset");
      end
      if (rst_n) begin
        credits++;
        credit_pulses++;
      end
    end
    if (credits > DEPTH) begin
      fail("array holds more credits than the fifo depth");
    end
  end

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_for(int count);
    #0.1 rst_n = 1'b0;
    expected.delete();
    send_cycle.delete();
    run_cycles(count);
    @(negedge clk);
    #0.1 rst_n = 1'b1;
  endtask

  int pulses_before;
  int first_pulse;
  int last_pulse;

  initial begin
    errors      = 0;
    pop_percent = 100;
    want_send   = 1'b0;

    // credits after reset: exactly the depth, one per cycle
    reset_for(16);
    first_pulse = -1;
    last_pulse  = -1;
    for (int i = 0; i < 12; i++) begin
      @(posedge clk);
      #0.1;
      if (cap_credit) begin
        if (first_pulse < 0) begin
          first_pulse = i;
        end
        last_pulse = i;
      end
    end
    run_cycles(2);
    if (credit_pulses != DEPTH) begin
      fail($sformatf("%0d credits after reset, expected %0d", credit_pulses, DEPTH));
    end
    if (last_pulse - first_pulse != DEPTH - 1) begin
      fail("initial credits not on consecutive cycles");
    end

    // sustained rate with the head taken every cycle
    want_send = 1'b1;
    run_cycles(20);
    sent = 0;
    run_cycles(1000);
    $display("capture: %0d frames in 1000 cycles with the head taken every cycle", sent);
    if (sent < 999) begin
      fail("one port does not sustain one frame a cycle");
    end
    if (latency_max != 1) begin
      fail($sformatf("head reached %0d cycles after the port, expected 1 (cut-through)", latency_max));
    end

    // random head stalls
    pop_percent = 40;
    run_cycles(3000);
    pop_percent = 100;
    run_cycles(20);

    // rst_n with a full fifo and the array out of credits
    pop_percent = 0;
    run_cycles(30);
    if (credits != 0 || expected.size() != DEPTH) begin
      fail($sformatf("fifo not full before reset: %0d held, %0d credits", expected.size(), credits));
    end
    pulses_before = credit_pulses;
    reset_for(16);
    if (head_valid) begin
      fail("head valid after reset");
    end
    if (credit_pulses != pulses_before) begin
      fail("credit returned during reset");
    end
    pop_percent = 100;
    run_cycles(30);
    if (credit_pulses - pulses_before < DEPTH) begin
      fail("credits not returned after a reset with a full fifo");
    end

    // traffic resumes at full rate
    sent = 0;
    run_cycles(500);
    if (sent < 499) begin
      fail("rate lost after a reset with a full fifo");
    end

    // reset in mid-traffic with random stalls, then check the flow again
    pop_percent = 50;
    run_cycles(137);
    reset_for(16);
    run_cycles(2000);
    want_send = 1'b0;
    pop_percent = 100;
    run_cycles(20);
    if (expected.size() != 0) begin
      fail("frames left behind");
    end
    if (credits != DEPTH) begin
      fail($sformatf("array ended with %0d credits, expected %0d", credits, DEPTH));
    end

    if (errors == 0) begin
      $display("PASS tb_capture");
    end else begin
      $display("FAIL tb_capture: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
