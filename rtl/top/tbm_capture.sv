module tbm_capture #(
  parameter int FRAME_BITS = 443,
  parameter int DEPTH      = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  cap_valid,
  input  logic [FRAME_BITS-1:0] cap_frame,
  output logic                  cap_credit,

  output logic                  head_valid,
  output logic [FRAME_BITS-1:0] head_frame,
  input  logic                  head_pop,

  output logic                  frame_received
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // capture register
  logic                  capture_valid;
  logic [FRAME_BITS-1:0] capture_frame;
  logic                  capture_gclk;

  tbm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (cap_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    capture_frame <= cap_frame;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= cap_valid;
    end
  end

  assign frame_received = capture_valid;

  // fifo pointers
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [COUNT_BITS-1:0] count;
  logic                  empty;
  logic                  full;
  logic                  fifo_pop;
  logic                  fifo_push;

  assign empty     = (count == '0);
  assign full      = (count == COUNT_BITS'(DEPTH));
  assign fifo_pop  = head_pop && !empty;

  // a frame that finds the fifo empty is offered straight from the capture register
  assign fifo_push = capture_valid && !(empty && head_pop) && !full;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (fifo_pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (fifo_push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      count <= count + COUNT_BITS'(fifo_push) - COUNT_BITS'(fifo_pop);
    end
  end

  // fifo entries
  logic [FRAME_BITS-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_gclk;
    logic [FRAME_BITS-1:0] value;

    tbm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_push && (write_ptr == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      value <= capture_frame;
    end

    assign entry[i] = value;
  end

  // head
  logic [FRAME_BITS-1:0] oldest;

  always_comb begin
    oldest = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr == PTR_BITS'(i)) begin
        oldest = entry[i];
      end
    end
  end

  assign head_valid = !empty || capture_valid;
  assign head_frame = empty ? capture_frame : oldest;

  // credit return
  logic [COUNT_BITS-1:0] initial_credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      initial_credits <= COUNT_BITS'(DEPTH);
      cap_credit      <= 1'b0;
    end else begin
      cap_credit <= head_pop || (initial_credits != '0);
      if (!head_pop && (initial_credits != '0)) begin
        initial_credits <= initial_credits - 1'b1;
      end
    end
  end

endmodule
