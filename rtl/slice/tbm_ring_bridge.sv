module tbm_ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic [1:0]  resp_status,
  output logic [31:0] resp_rdata,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [1:0]  reg_status,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] STATUS_RESET = 2'd2;

  logic        request;
  logic        acknowledge;
  logic [1:0]  ack_status;
  logic [31:0] ack_rdata;

  // ring side
  logic clk_side_up;
  logic ack_ring;

  tbm_sync #(.WIDTH(2)) u_ring_sync (
    .clk (ring_clk),
    .d   ({rst_n, acknowledge}),
    .q   ({clk_side_up, ack_ring})
  );

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT_LOW,
    RING_WAIT_ACK
  } ring_state_t;

  ring_state_t ring_state;

  // no reset, and loaded only while request is low
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  always_ff @(posedge ring_clk) begin
    if (req_valid && ring_state == RING_IDLE) begin
      hold_write <= req_write;
      hold_addr  <= req_addr;
      hold_wdata <= req_wdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_state <= RING_IDLE;
      request    <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (req_valid) begin
            if (!clk_side_up) begin
              resp_valid <= 1'b1;
            end else begin
              ring_state <= RING_WAIT_LOW;
            end
          end
        end
        RING_WAIT_LOW: begin
          if (!clk_side_up) begin
            resp_valid <= 1'b1;
            ring_state <= RING_IDLE;
          end else if (!ack_ring) begin
            request    <= 1'b1;
            ring_state <= RING_WAIT_ACK;
          end
        end
        default: begin
          if (!clk_side_up || ack_ring) begin
            resp_valid <= 1'b1;
            request    <= 1'b0;
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  logic complete_reset;
  logic complete_ack;

  assign complete_reset = !clk_side_up && (req_valid && ring_state == RING_IDLE || ring_state != RING_IDLE);
  assign complete_ack   = clk_side_up && ack_ring && ring_state == RING_WAIT_ACK;

  always_ff @(posedge ring_clk) begin
    if (complete_reset) begin
      resp_status <= STATUS_RESET;
      resp_rdata  <= 32'h0;
    end else if (complete_ack) begin
      resp_status <= ack_status;
      resp_rdata  <= ack_rdata;
    end
  end

  // clk side
  logic req_clk;
  logic busy;

  tbm_sync #(.WIDTH(1)) u_clk_sync (
    .clk (clk),
    .d   (request),
    .q   (req_clk)
  );

  // a request still high when the reset ends is served, so that a reset
  // shorter than the ring side can see never leaves the ring side waiting
  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      acknowledge <= 1'b0;
      reg_valid   <= 1'b0;
    end else begin
      reg_valid <= !busy && !acknowledge && req_clk;
      if (!busy && !acknowledge && req_clk) begin
        busy <= 1'b1;
      end else if (busy && reg_done) begin
        busy        <= 1'b0;
        acknowledge <= 1'b1;
      end else if (acknowledge && !req_clk) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // no reset, and loaded only while acknowledge is low
  always_ff @(posedge clk) begin
    if (busy && reg_done) begin
      ack_status <= reg_status;
      ack_rdata  <= reg_rdata;
    end
  end

  assign reg_write = hold_write;
  assign reg_addr  = hold_addr;
  assign reg_wdata = hold_wdata;

endmodule
