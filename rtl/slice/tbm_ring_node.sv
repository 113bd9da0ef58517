module tbm_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [1:0]  reg_status,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] TYPE_WRITE_RESPONSE = 2'd2;
  localparam logic [1:0] TYPE_READ_RESPONSE  = 2'd3;

  typedef enum logic [1:0] {
    MODE_FORWARD,
    MODE_TAKE,
    MODE_DISCARD
  } mode_t;

  // flit position within the incoming packet
  logic [1:0] in_index;
  mode_t      in_mode;
  logic       header;
  logic       continuation;

  assign header       = ring_in_valid && in_index == 2'd0;
  assign continuation = ring_in_valid && in_index != 2'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !ring_in_valid) begin
      in_index <= 2'd0;
    end else begin
      in_index <= in_index + 2'd1;
    end
  end

  // response send
  logic       busy;
  logic       response_pending;
  logic       sending;
  logic [1:0] send_index;
  logic       send_start;
  logic       send_now;

  assign send_start = response_pending && !sending && !(continuation && in_mode == MODE_FORWARD);
  assign send_now   = sending || send_start;

  // packet disposition, decided at its header
  logic       is_request;
  logic [3:0] header_node;
  mode_t      header_mode;
  mode_t      flit_mode;

  assign is_request  = !ring_in_data[15];
  assign header_node = ring_in_data[13:10];

  always_comb begin
    if (send_now) begin
      header_mode = MODE_DISCARD;
    end else if (is_request && header_node == 4'd1) begin
      header_mode = busy ? MODE_DISCARD : MODE_TAKE;
    end else begin
      header_mode = MODE_FORWARD;
    end
  end

  assign flit_mode = header ? header_mode : in_mode;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_mode <= MODE_FORWARD;
    end else if (header) begin
      in_mode <= header_mode;
    end
  end

  // request held for the bridge; no reset, loaded only while not busy
  logic        hold_write;
  logic [7:0]  hold_sequence;
  logic [15:0] hold_addr;
  logic [15:0] hold_data_low;
  logic [15:0] hold_data_high;
  logic        taking;
  logic        take_header;
  logic        take_end;
  logic        bridge_request;

  assign take_header = header && header_mode == MODE_TAKE;
  assign take_end    = continuation && in_mode == MODE_TAKE && in_index == 2'd3;

  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      hold_write    <= ring_in_data[15:14] == 2'd0;
      hold_sequence <= ring_in_data[7:0];
    end
    if (taking && ring_in_valid && in_index == 2'd1) begin
      hold_addr <= ring_in_data;
    end
    if (taking && ring_in_valid && in_index == 2'd2) begin
      hold_data_low <= ring_in_data;
    end
    if (take_end) begin
      hold_data_high <= ring_in_data;
    end
  end

  // bridge to the clk-domain registers
  logic        bridge_resp_valid;
  logic [1:0]  bridge_resp_status;
  logic [31:0] bridge_resp_rdata;

  tbm_ring_bridge u_bridge (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .clk         (clk),
    .rst         (rst),
    .rst_n       (rst_n),
    .req_valid   (bridge_request),
    .req_write   (hold_write),
    .req_addr    (hold_addr),
    .req_wdata   ({hold_data_high, hold_data_low}),
    .resp_valid  (bridge_resp_valid),
    .resp_status (bridge_resp_status),
    .resp_rdata  (bridge_resp_rdata),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_status  (reg_status),
    .reg_rdata   (reg_rdata)
  );

  // a request packet cut short frees the node again
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      busy             <= 1'b0;
      taking           <= 1'b0;
      bridge_request   <= 1'b0;
      response_pending <= 1'b0;
      sending          <= 1'b0;
      send_index       <= 2'd0;
    end else begin
      bridge_request <= take_end;
      if (take_header) begin
        busy   <= 1'b1;
        taking <= 1'b1;
      end else if (take_end) begin
        taking <= 1'b0;
      end else if (taking && !ring_in_valid) begin
        taking <= 1'b0;
        busy   <= 1'b0;
      end
      if (bridge_resp_valid) begin
        response_pending <= 1'b1;
      end else if (send_start) begin
        response_pending <= 1'b0;
      end
      if (send_now) begin
        send_index <= send_index + 2'd1;
        sending    <= send_index != 2'd3;
        if (send_index == 2'd3) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // response flits
  logic [15:0] response_flit;

  always_comb begin
    case (send_index)
      2'd0: response_flit = {hold_write ? TYPE_WRITE_RESPONSE : TYPE_READ_RESPONSE, 4'd0,
                             bridge_resp_status, hold_sequence};
      2'd1: response_flit = hold_addr;
      2'd2: response_flit = hold_write ? 16'h0000 : bridge_resp_rdata[15:0];
      default: response_flit = hold_write ? 16'h0000 : bridge_resp_rdata[31:16];
    endcase
  end

  // output register, one ring_clk cycle a node
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= send_now || (ring_in_valid && flit_mode == MODE_FORWARD);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_now) begin
      ring_out_data <= response_flit;
    end else if (header && is_request) begin
      ring_out_data <= {ring_in_data[15:14], ring_in_data[13:10] - 4'd1, ring_in_data[9:0]};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
