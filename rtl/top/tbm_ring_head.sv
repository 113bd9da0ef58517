module tbm_ring_head #(
  parameter int SLICES = 8
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst,
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_n,

  input  logic                 ring_in_valid,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [15:0]          ring_out_data,

  output logic                 chain_out_valid,
  output logic [15:0]          chain_out_data,
  input  logic                 chain_in_valid,
  input  logic [15:0]          chain_in_data,

  output logic                 map_write,
  output logic [2:0]           map_slice,
  output logic [9:0]           map_wdata,
  input  logic                 map_refused,
  input  logic [SLICES*10-1:0] map_value,

  input  logic [1:0]           frame_received,
  input  logic [1:0]           unmapped,
  input  logic [1:0]           wrong_port,
  input  logic [1:0]           records_sent
);

  localparam logic [1:0]  STATUS_OKAY   = 2'd0;
  localparam logic [1:0]  STATUS_SLVERR = 2'd1;
  localparam logic [1:0]  STATUS_DECERR = 2'd3;
  localparam logic [31:0] ID_VALUE      = {16'h0000, 8'h01, 8'(SLICES)};

  // input register at the pins
  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // incoming packet framing, ended by a gap in valid
  logic [1:0] in_position;
  logic       in_header;
  logic       header_here;
  logic       swallow;

  assign in_header   = in_valid && (in_position == 2'd0);
  assign header_here = in_header && !in_data[15] && (in_data[13:10] == 4'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !in_valid) begin
      in_position <= 2'd0;
    end else begin
      in_position <= in_position + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      swallow <= 1'b0;
    end else if (header_here) begin
      swallow <= 1'b1;
    end else if (!in_valid || (in_position == 2'd3)) begin
      swallow <= 1'b0;
    end
  end

  // node 0 access
  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    DECODE,
    WAIT,
    SEND
  } state_t;

  state_t      state;
  logic [1:0]  send_position;
  logic        request_read;
  logic [7:0]  request_sequence;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [1:0]  response_status;
  logic [31:0] response_rdata;
  logic        clk_register;

  logic        req_valid;
  logic        resp_valid;
  logic [1:0]  resp_status;
  logic [31:0] resp_rdata;

  assign clk_register = ((request_addr >= 16'h0010) && (request_addr < 16'h0010 + 16'(SLICES))) ||
                        ((request_addr >= 16'h0020) && (request_addr <= 16'h0026));

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state         <= IDLE;
      send_position <= 2'd0;
      req_valid     <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (header_here) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (!in_valid) begin
            state <= IDLE;
          end else if (in_position == 2'd3) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (clk_register) begin
            req_valid <= 1'b1;
            state     <= WAIT;
          end else begin
            state <= SEND;
          end
        end
        WAIT: begin
          if (resp_valid) begin
            state <= SEND;
          end
        end
        default: begin
          send_position <= send_position + 2'd1;
          if (send_position == 2'd3) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request and response fields have no reset: each is written before it is used
  always_ff @(posedge ring_clk) begin
    if ((state == IDLE) && header_here) begin
      request_read     <= in_data[14];
      request_sequence <= in_data[7:0];
    end
    if ((state == RECEIVE) && in_valid) begin
      case (in_position)
        2'd1:    request_addr <= in_data;
        2'd2:    request_wdata[15:0] <= in_data;
        default: request_wdata[31:16] <= in_data;
      endcase
    end
    if ((state == DECODE) && !clk_register) begin
      if (request_addr == 16'h0000) begin
        response_status <= request_read ? STATUS_OKAY : STATUS_DECERR;
        response_rdata  <= request_read ? ID_VALUE : 32'd0;
      end else begin
        response_status <= STATUS_DECERR;
        response_rdata  <= 32'd0;
      end
    end
    if ((state == WAIT) && resp_valid) begin
      response_status <= resp_status;
      response_rdata  <= (request_read && (resp_status == STATUS_OKAY)) ? resp_rdata : 32'd0;
    end
  end

  // toward slice 0
  logic [15:0] response_flit;

  always_comb begin
    case (send_position)
      2'd0:    response_flit = {1'b1, request_read, 4'd0, response_status, request_sequence};
      2'd1:    response_flit = request_addr;
      2'd2:    response_flit = response_rdata[15:0];
      default: response_flit = response_rdata[31:16];
    endcase
  end

  assign chain_out_valid = (state == SEND) || (in_valid && !header_here && !swallow);
  assign chain_out_data  = (state == SEND) ? response_flit : in_data;

  // back from slice 7: a request that no node took becomes a DECERR response
  logic [1:0] return_position;
  logic       return_header;
  logic       unclaimed_header;
  logic       unclaimed;
  logic [15:0] return_flit;

  assign return_header    = chain_in_valid && (return_position == 2'd0);
  assign unclaimed_header = return_header && !chain_in_data[15];

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !chain_in_valid) begin
      return_position <= 2'd0;
    end else begin
      return_position <= return_position + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      unclaimed <= 1'b0;
    end else if (return_header) begin
      unclaimed <= unclaimed_header;
    end
  end

  always_comb begin
    return_flit = chain_in_data;
    if (unclaimed_header) begin
      return_flit = {1'b1, chain_in_data[14], 4'd0, STATUS_DECERR, chain_in_data[7:0]};
    end else if (unclaimed && return_position[1]) begin
      return_flit = 16'd0;
    end
  end

  // output register before the pins
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= return_flit;
  end

  // clk-domain registers
  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        reg_done;
  logic [1:0]  reg_status;
  logic [31:0] reg_rdata;

  tbm_ring_bridge u_bridge (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .clk         (clk),
    .rst         (rst),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_write   (!request_read),
    .req_addr    (request_addr),
    .req_wdata   (request_wdata),
    .resp_valid  (resp_valid),
    .resp_status (resp_status),
    .resp_rdata  (resp_rdata),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_status  (reg_status),
    .reg_rdata   (reg_rdata)
  );

  // counters
  logic [31:0] frames_in_0;
  logic [31:0] frames_in_1;
  logic [31:0] unmapped_0;
  logic [31:0] unmapped_1;
  logic [31:0] wrong_port_0;
  logic [31:0] wrong_port_1;
  logic [31:0] records_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_in_0  <= '0;
      frames_in_1  <= '0;
      unmapped_0   <= '0;
      unmapped_1   <= '0;
      wrong_port_0 <= '0;
      wrong_port_1 <= '0;
      records_out  <= '0;
    end else begin
      frames_in_0  <= frames_in_0 + 32'(frame_received[0]);
      frames_in_1  <= frames_in_1 + 32'(frame_received[1]);
      unmapped_0   <= unmapped_0 + 32'(unmapped[0]);
      unmapped_1   <= unmapped_1 + 32'(unmapped[1]);
      wrong_port_0 <= wrong_port_0 + 32'(wrong_port[0]);
      wrong_port_1 <= wrong_port_1 + 32'(wrong_port[1]);
      records_out  <= records_out + 32'(records_sent);
    end
  end

  // register decode
  logic        map_address;
  logic [2:0]  counter_index;
  logic [31:0] counter_value;
  logic [9:0]  map_entry;

  assign map_address   = (reg_addr[15:3] == 13'h0002);
  assign counter_index = reg_addr[2:0];

  assign map_write = reg_valid && reg_write && map_address;
  assign map_slice = reg_addr[2:0];
  assign map_wdata = reg_wdata[9:0];
  assign map_entry = map_value[map_slice*10 +: 10];

  always_comb begin
    case (counter_index)
      3'd0:    counter_value = frames_in_0;
      3'd1:    counter_value = frames_in_1;
      3'd2:    counter_value = unmapped_0;
      3'd3:    counter_value = unmapped_1;
      3'd4:    counter_value = wrong_port_0;
      3'd5:    counter_value = wrong_port_1;
      default: counter_value = records_out;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      reg_status <= STATUS_DECERR;
      reg_rdata  <= 32'd0;
      if (map_address) begin
        if (reg_write) begin
          reg_status <= map_refused ? STATUS_SLVERR : STATUS_OKAY;
        end else begin
          reg_status <= STATUS_OKAY;
          reg_rdata  <= {22'd0, map_entry};
        end
      end else if ((reg_addr[15:3] == 13'h0004) && (counter_index != 3'd7) && !reg_write) begin
        reg_status <= STATUS_OKAY;
        reg_rdata  <= counter_value;
      end
    end
  end

endmodule
