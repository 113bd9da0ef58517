`timescale 1ns / 1ps

module tb_ring_node;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic rst;
  logic ring_rst;

  initial begin
    #0.21;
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

  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [1:0]  reg_status;
  logic [31:0] reg_rdata;

  tbm_ring_node dut (.*);

  // one register at address 0042, others refused
  logic [31:0] value;

  always @(posedge clk) begin
    reg_done <= 1'b0;
    if (!rst && reg_valid) begin
      reg_done   <= 1'b1;
      reg_status <= reg_addr == 16'h0042 ? 2'd0 : 2'd3;
      reg_rdata  <= reg_addr == 16'h0042 && !reg_write ? value : 32'h0;
      if (reg_addr == 16'h0042 && reg_write) begin
        value <= reg_wdata;
      end
    end
  end

  // output capture
  logic [15:0] seen [$];
  int          errors;
  int          out_cycle;
  int          first_out_cycle;
  int          cycle;

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    if (ring_out_valid) begin
      if (seen.size() == 0) begin
        first_out_cycle = cycle;
      end
      seen.push_back(ring_out_data);
    end
  end

  task automatic send(input logic [15:0] header, input logic [15:0] addr, input logic [31:0] data);
    logic [15:0] flits [4];
    flits = '{header, addr, data[15:0], data[31:16]};
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = flits[i];
      @(posedge ring_clk);
      #0.1;
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
  endtask

  task automatic expect_packet(input string what, input logic [15:0] header, input logic [15:0] addr,
                               input logic [31:0] data);
    logic [15:0] want [4];
    int          waited;
    want   = '{header, addr, data[15:0], data[31:16]};
    waited = 0;
    while (seen.size() < 4 && waited < 100) begin
      @(posedge ring_clk);
      #0.1;
      waited++;
    end
    if (seen.size() != 4) begin
      $display("FAIL %s: %0d flits out", what, seen.size());
      errors++;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (seen[i] !== want[i]) begin
          $display("FAIL %s: flit %0d is %04x, expected %04x", what, i, seen[i], want[i]);
          errors++;
        end
      end
    end
    repeat (3) @(posedge ring_clk);
    #0.1;
    if (seen.size() > 4) begin
      $display("FAIL %s: %0d flits out", what, seen.size());
      errors++;
    end
    seen.delete();
  endtask

  initial begin
    int start;
    errors        = 0;
    cycle         = 0;
    value         = 32'h0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    reg_status    = 2'd0;
    reg_rdata     = '0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    repeat (20) @(posedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    #0.1;

    // a request for a later node passes with its node field one lower, one cycle late
    start = cycle;
    send({2'd0, 4'd3, 2'd0, 8'h11}, 16'h0042, 32'hDEADBEEF);
    if (first_out_cycle != start + 1) begin
      $display("FAIL forwarding takes %0d cycles", first_out_cycle - start);
      errors++;
    end
    expect_packet("forward", {2'd0, 4'd2, 2'd0, 8'h11}, 16'h0042, 32'hDEADBEEF);

    // responses pass unchanged
    send({2'd3, 4'd0, 2'd1, 8'h12}, 16'h0005, 32'h12345678);
    expect_packet("response", {2'd3, 4'd0, 2'd1, 8'h12}, 16'h0005, 32'h12345678);

    // a write and a read of this node
    send({2'd0, 4'd1, 2'd0, 8'h21}, 16'h0042, 32'hCAFEF00D);
    expect_packet("write", {2'd2, 4'd0, 2'd0, 8'h21}, 16'h0042, 32'h0);
    send({2'd1, 4'd1, 2'd0, 8'h22}, 16'h0042, 32'h0);
    expect_packet("read", {2'd3, 4'd0, 2'd0, 8'h22}, 16'h0042, 32'hCAFEF00D);
    send({2'd1, 4'd1, 2'd0, 8'h23}, 16'h0077, 32'h0);
    expect_packet("unlisted", {2'd3, 4'd0, 2'd3, 8'h23}, 16'h0077, 32'h0);

    // a second request while the first is held is discarded
    send({2'd0, 4'd1, 2'd0, 8'h31}, 16'h0042, 32'h00000001);
    send({2'd0, 4'd1, 2'd0, 8'h32}, 16'h0042, 32'h00000002);
    expect_packet("busy", {2'd2, 4'd0, 2'd0, 8'h31}, 16'h0042, 32'h0);
    if (value != 32'h00000001) begin
      $display("FAIL discarded write changed the register to %08x", value);
      errors++;
    end

    // the clk side in reset
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #0.1;
    send({2'd1, 4'd1, 2'd0, 8'h41}, 16'h0042, 32'h0);
    expect_packet("clk reset", {2'd3, 4'd0, 2'd2, 8'h41}, 16'h0042, 32'h0);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    #0.1;

    // nothing leaves while the ring side is in reset
    ring_rst_n = 1'b0;
    send({2'd0, 4'd3, 2'd0, 8'h51}, 16'h0042, 32'h0);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    #0.1;
    if (seen.size() != 0) begin
      $display("FAIL %0d flits left during a ring reset", seen.size());
      errors++;
    end
    seen.delete();
    send({2'd1, 4'd1, 2'd0, 8'h52}, 16'h0042, 32'h0);
    expect_packet("after ring reset", {2'd3, 4'd0, 2'd0, 8'h52}, 16'h0042, 32'h00000001);

    if (errors == 0) begin
      $display("PASS ring node");
      $finish;
    end else begin
      $fatal(1, "FAIL ring node: %0d errors", errors);
    end
  end

endmodule
