`timescale 1ns / 1ps

module tb_ring_bridge;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] RESET  = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam int RST_CYCLES      = 16;
  localparam int RING_RST_CYCLES = 4;
  localparam int TIMEOUT_CYCLES  = 64;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic rst;
  logic ring_rst;

  // asynchronous clocks at their own periods
  initial begin
    #0.37;
    forever #0.4762 clk = !clk;
  end

  always #2.0 ring_clk = !ring_clk;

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

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [1:0]  resp_status;
  logic [31:0] resp_rdata;
  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [1:0]  reg_status;
  logic [31:0] reg_rdata;

  tbm_ring_bridge dut (.*);

  // clk-side registers without reset, answering after a random delay
  logic [31:0] registers [4];
  int          wait_cycles;
  logic        serving;
  logic        serve_write;
  logic [15:0] serve_addr;
  logic [31:0] serve_wdata;
  int          reg_accesses;

  // one register access for each ring access; a clk reset may serve a held request again
  int          ring_requests = 0;
  int          served_request = -1;

  always @(posedge clk) begin
    reg_done <= 1'b0;
    if (rst) begin
      serving <= 1'b0;
      served_request = -1;
    end else if (reg_valid) begin
      if (serving) begin
        $display("FAIL register access while another is served");
        errors++;
      end
      if (served_request == ring_requests) begin
        $display("FAIL second register access for ring access %0d", ring_requests);
        errors++;
      end
      served_request = ring_requests;
      serving     <= 1'b1;
      serve_write <= reg_write;
      serve_addr  <= reg_addr;
      serve_wdata <= reg_wdata;
      wait_cycles <= $urandom_range(0, 5);
      reg_accesses++;
    end else if (serving && wait_cycles > 0) begin
      wait_cycles <= wait_cycles - 1;
    end else if (serving) begin
      serving  <= 1'b0;
      reg_done <= 1'b1;
      if (serve_addr >= 16'd4) begin
        reg_status <= DECERR;
        reg_rdata  <= 32'h0;
      end else begin
        reg_status <= OKAY;
        reg_rdata  <= serve_write ? 32'h0 : registers[serve_addr[1:0]];
        if (serve_write) begin
          registers[serve_addr[1:0]] <= serve_wdata;
        end
      end
    end
  end

  // values each register may hold, the last written first
  logic [31:0] allowed [4][$];
  int          errors;
  int          accesses;
  int          resets_seen;
  int          okay_count;
  int          reset_count;

  // clk side in reset at any time during the access, or so shortly before
  // it that the ring side may still see the reset
  bit          clk_reset_during;
  realtime     release_time;

  always @(negedge rst_n) begin
    clk_reset_during = 1'b1;
  end

  always @(posedge rst_n) begin
    release_time = $realtime;
  end

  task automatic check_value(input int index, input logic [31:0] value, input string what);
    bit found;
    found = 1'b0;
    foreach (allowed[index][k]) begin
      if (allowed[index][k] == value) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      $display("FAIL %s: register %0d holds %08x, allowed %p", what, index, value, allowed[index]);
      errors++;
    end
    allowed[index].delete();
    allowed[index].push_back(value);
  endtask

  // one access from the ring side; returns 0 when a ring reset cut it off
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output bit completed, output logic [1:0] status, output logic [31:0] rdata);
    int cycles;
    @(posedge ring_clk);
    #0.1;
    clk_reset_during = !rst_n || ($realtime - release_time < 3 * 4.0);
    req_valid = 1'b1;
    ring_requests++;
    req_write = write;
    req_addr  = addr;
    req_wdata = data;
    @(posedge ring_clk);
    #0.1;
    req_valid = 1'b0;
    req_write = 1'bx;
    req_addr  = 'x;
    req_wdata = 'x;
    completed = 1'b0;
    cycles    = 0;
    while (!completed && cycles < TIMEOUT_CYCLES) begin
      if (ring_rst) begin
        status = 'x;
        rdata  = 'x;
        return;
      end
      if (resp_valid) begin
        completed = 1'b1;
        status    = resp_status;
        rdata     = resp_rdata;
      end else begin
        @(posedge ring_clk);
        #0.1;
        cycles++;
      end
    end
    if (!completed) begin
      $display("FAIL access to %04x never completed", addr);
      errors++;
      completed = 1'b1;
      status    = 'x;
    end
  endtask

  // access with its checks
  task automatic checked_access(input bit write, input int index, input bit expect_okay);
    bit          completed;
    logic [1:0]  status;
    logic [31:0] rdata;
    logic [31:0] data;
    logic [15:0] addr;
    data = $urandom;
    addr = (index < 4) ? 16'(index) : 16'h0007;
    if (write && index < 4) begin
      allowed[index].push_back(data);
    end
    access(write, addr, data, completed, status, rdata);
    accesses++;
    if (!completed) begin
      return;
    end
    if (status == RESET) begin
      reset_count++;
      if (!clk_reset_during) begin
        $display("FAIL status RESET without a reset of the clk side");
        errors++;
      end
      return;
    end
    okay_count++;
    if (expect_okay && status != (index < 4 ? OKAY : DECERR)) begin
      $display("FAIL access to %04x ended with status %0d", addr, status);
      errors++;
    end
    if (status == OKAY && index < 4) begin
      if (write) begin
        allowed[index].delete();
        allowed[index].push_back(data);
      end else begin
        check_value(index, rdata, "read");
      end
    end
  endtask

  // reads every register back through the bridge
  task automatic read_all(input string what);
    for (int i = 0; i < 4; i++) begin
      bit          completed;
      logic [1:0]  status;
      logic [31:0] rdata;
      access(1'b0, 16'(i), 32'h0, completed, status, rdata);
      if (!completed || status != OKAY) begin
        $display("FAIL %s: read of register %0d ended with status %0d", what, i, status);
        errors++;
      end else begin
        check_value(i, rdata, what);
      end
    end
  endtask

  task automatic pulse_rst_n(input int delay_cycles, input int length);
    repeat (delay_cycles) @(posedge clk);
    #0.05;
    rst_n = 1'b0;
    resets_seen++;
    repeat (length) @(posedge clk);
    #0.05;
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_rst_n(input int delay_cycles, input int length);
    repeat (delay_cycles) @(posedge clk);
    #0.05;
    ring_rst_n = 1'b0;
    resets_seen++;
    repeat (length) @(posedge ring_clk);
    #0.05;
    ring_rst_n = 1'b1;
  endtask

  // after a clk-side reset, the register may also hold its last value before
  task automatic settle(input string what);
    repeat (6) @(posedge ring_clk);
    read_all(what);
  endtask

  initial begin
    errors       = 0;
    accesses     = 0;
    resets_seen  = 0;
    okay_count   = 0;
    reset_count  = 0;
    reg_accesses = 0;
    req_valid    = 1'b0;
    req_write    = 1'b0;
    req_addr     = '0;
    req_wdata    = '0;
    reg_status   = OKAY;
    reg_rdata    = '0;
    for (int i = 0; i < 4; i++) begin
      registers[i] = 32'h0;
      allowed[i].push_back(32'h0);
    end
    release_time = 0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RST_CYCLES + 2) @(posedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // ordinary traffic
    for (int i = 0; i < 200; i++) begin
      checked_access($urandom_range(0, 1), $urandom_range(0, 4), 1'b1);
    end
    read_all("ordinary");

    // the clk side alone in reset in every clk cycle of a write
    for (int delay = 0; delay < 40; delay++) begin
      int index;
      index = $urandom_range(0, 3);
      fork
        checked_access(1'b1, index, 1'b0);
        pulse_rst_n(delay, RST_CYCLES + $urandom_range(0, 4));
      join
      // an access in the first ring cycle after the reset ends
      checked_access(1'b0, index, 1'b0);
      settle($sformatf("clk reset at %0d", delay));
    end

    // the ring side alone in reset in every clk cycle of a write
    for (int delay = 0; delay < 40; delay++) begin
      int index;
      index = $urandom_range(0, 3);
      fork
        checked_access(1'b1, index, 1'b0);
        pulse_ring_rst_n(delay, RING_RST_CYCLES + $urandom_range(0, 2));
      join
      while (!ring_rst_n || ring_rst) begin
        @(posedge ring_clk);
      end
      #0.1;
      // an access in the first ring cycle after the reset ends
      checked_access(1'b0, index, 1'b1);
      read_all($sformatf("ring reset at %0d", delay));
    end

    // both together
    for (int delay = 0; delay < 40; delay += 3) begin
      int index;
      index = $urandom_range(0, 3);
      fork
        checked_access(1'b1, index, 1'b0);
        pulse_rst_n(delay, RST_CYCLES);
        pulse_ring_rst_n(delay, RING_RST_CYCLES);
      join
      while (!ring_rst_n || ring_rst) begin
        @(posedge ring_clk);
      end
      settle($sformatf("both resets at %0d", delay));
    end

    // a whole access with the clk side held in reset
    rst_n = 1'b0;
    begin
      bit          completed;
      logic [1:0]  status;
      logic [31:0] rdata;
      repeat (4) @(posedge ring_clk);
      access(1'b0, 16'h0001, 32'h0, completed, status, rdata);
      if (!completed || status != RESET) begin
        $display("FAIL access with the clk side in reset ended with status %0d", status);
        errors++;
      end
    end
    rst_n = 1'b1;
    settle("after held reset");

    $display("accesses %0d, okay %0d, reset status %0d, register accesses %0d, resets %0d",
             accesses, okay_count, reset_count, reg_accesses, resets_seen);
    if (errors == 0 && okay_count > 200 && reset_count > 0) begin
      $display("PASS ring bridge");
      $finish;
    end else begin
      $fatal(1, "FAIL ring bridge: %0d errors", errors);
    end
  end

endmodule
