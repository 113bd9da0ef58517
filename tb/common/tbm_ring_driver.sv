module tbm_ring_driver (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  // packets seen at ring_out, four flits each
  logic [63:0] received [$];
  logic [15:0] partial [4];
  int          flit_count;
  int unsigned errors;
  int unsigned reset_edges;

  // set while packets cut by a ring reset may still pass, which are then only counted
  bit          tolerate;
  int unsigned fragments;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    flit_count    = 0;
    errors        = 0;
    reset_edges   = 0;
    tolerate      = 1'b0;
    fragments     = 0;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 1 && ring_out_valid !== 1'b0) begin
        errors <= errors + 1;
        $display("ERROR ring: ring_out_valid %b in reset", ring_out_valid);
      end
      flit_count <= 0;
    end else begin
      reset_edges <= 0;
      if ($isunknown(ring_out_valid)) begin
        errors <= errors + 1;
        $display("ERROR ring: ring_out_valid unknown");
      end else if (ring_out_valid) begin
        partial[flit_count] = ring_out_data;
        if (flit_count == 3) begin
          received.push_back({partial[0], partial[1], partial[2], partial[3]});
          flit_count <= 0;
        end else begin
          flit_count <= flit_count + 1;
        end
      end else if (flit_count != 0) begin
        if (tolerate) begin
          fragments <= fragments + 1;
          $display("ring: packet of %0d flits at ring_out after a ring reset", flit_count);
        end else begin
          errors <= errors + 1;
          $display("ERROR ring: packet of %0d flits at ring_out", flit_count);
        end
        flit_count <= 0;
      end
    end
  end

  // flits go out from this module's own process, one packet after another
  logic [63:0] outgoing [$];
  int          out_index;

  initial begin
    out_index = 0;
  end

  always @(posedge ring_clk) begin
    if (outgoing.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= outgoing[0][16*(3-out_index) +: 16];
      if (out_index == 3) begin
        out_index = 0;
        void'(outgoing.pop_front());
      end else begin
        out_index++;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
    end
  end

  task automatic send(input logic [63:0] packet);
    outgoing.push_back(packet);
    while (outgoing.size() != 0) begin
      @(posedge ring_clk);
    end
  endtask

  // sends one packet and waits for one packet back; gives up on a timeout or a ring reset
  task automatic transfer(input logic [63:0] packet, input int timeout_cycles,
                          output bit got, output logic [63:0] response);
    int waited;
    got = 1'b0;
    response = '0;
    if (received.size() != 0) begin
      errors++;
      $display("ERROR ring: %0d packets at ring_out with no request waiting", received.size());
      received.delete();
    end
    send(packet);
    waited = 0;
    while (received.size() == 0 && waited < timeout_cycles && ring_rst_n) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received.size() != 0) begin
      got = 1'b1;
      response = received.pop_front();
    end
  endtask

  // packets that arrived with no request waiting for them
  function automatic int unsigned strays();
    return received.size();
  endfunction

  function automatic logic [63:0] take();
    return received.pop_front();
  endfunction

endmodule
