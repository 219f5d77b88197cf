module ifu_tb_ring
  import ifu_tb_pkg::*;
(
  input  logic        clk_ring,
  output logic        rst_ring_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  localparam real PERIOD_NS = 5.0;

  int ring_cycle = 0;
  int errors = 0;
  int background_pct = 30;
  logic [31:0] random_state = 32'h0BAD_CAFE;

  // reset window: frames of cycles fall_cycle + 1 to rise_cycle + 1 are dropped
  int fall_cycle = 0;
  int rise_cycle = 1 << 30;
  bit reset_requested = 0;
  int reset_low_cycles = 0;
  logic [1:0] release_depth = 2'd1;
  bit in_reset = 1;
  int script_step = -1;

  // register model
  logic [1:0] depth = 2'd1;
  logic [3:0] enable = 4'hF;

  // in a chain the output of each frame's first pass is fed back as the second node's input
  bit chain = 0;
  bit loop_pending = 0;
  int loop_request = -1;

  // requests from the scenario
  int request_hop [256];
  bit request_write [256];
  logic [7:0] request_address [256];
  logic [31:0] request_data [256];
  bit request_done [256];
  logic [31:0] request_result [256];
  logic [6:0] request_out_hop [256];
  int request_head = 0;
  int request_tail = 0;

  // the frame driven in the previous cycle
  bit sent_valid = 0;
  bit sent_accepted = 0;
  logic [47:0] sent_expected;
  logic [47:0] sent_mask;
  int sent_request = -1;
  int frames_checked = 0;
  int frames_dropped = 0;

  function automatic int random_below(int limit);
    random_state = next_random(random_state);
    return (limit <= 0) ? 0 : int'(random_state % limit);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL ring cycle %0d: %s", ring_cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL ring: too many errors");
      $finish;
    end
  endtask

  function automatic logic [47:0] frame(int hop, bit write, logic [7:0] address, logic [31:0] data);
    return {7'(hop), write, address, data};
  endfunction

  function automatic bit accepted(int frame_cycle);
    return frame_cycle <= fall_cycle || frame_cycle >= rise_cycle + 2;
  endfunction

  // expected read data and the bits that are known
  function automatic void read_value(input logic [7:0] address, output logic [31:0] value,
                                     output logic [31:0] mask);
    value = '0;
    mask = '1;
    case (address)
      REG_ID: value = ID_VALUE;
      REG_DEPTH: value = {30'd0, depth};
      REG_ENABLE: value = {28'd0, enable};
      8'h10, 8'h11, 8'h12, 8'h13, REG_STAT_MISSES: mask = '0;
      8'h14, 8'h15, 8'h16, 8'h17: mask = 32'hFFFF_0000;
      REG_STAT_STATE: mask = 32'hFFFF_FFFC;
      default: value = '0;
    endcase
  endfunction

  // scenario interface
  function automatic int push(bit write, logic [7:0] address, logic [31:0] data);
    return push_hop(1, write, address, data);
  endfunction

  function automatic int push_hop(int hop, bit write, logic [7:0] address, logic [31:0] data);
    int id;
    id = request_tail % 256;
    request_hop[id] = hop;
    request_write[id] = write;
    request_address[id] = address;
    request_data[id] = data;
    request_done[id] = 0;
    request_tail++;
    return id;
  endfunction

  task automatic wait_request(int id);
    while (!request_done[id]) begin
      @(posedge clk_ring);
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    wait_request(push(1, address, data));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    int id;
    id = push(0, address, 32'h0);
    wait_request(id);
    data = request_result[id];
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic reset_pulse(input int low_cycles, input logic [1:0] depth_after);
    reset_low_cycles = low_cycles;
    release_depth = depth_after;
    reset_requested = 1;
    while (reset_requested || in_reset || script_step >= 0) begin
      @(posedge clk_ring);
    end
  endtask

  // drive, 30% of the period after the edge
  task automatic drive();
    logic [47:0] data_in;
    bit valid_in;
    int request;
    logic [31:0] value;
    logic [31:0] mask;

    valid_in = 0;
    data_in = {random_state, 16'h0};
    request = -1;

    // reset pin and the frames around its release
    if (reset_requested && !in_reset) begin
      rst_ring_n = 1'b0;
      fall_cycle = ring_cycle;
      rise_cycle = 1 << 30;
      in_reset = 1;
      reset_requested = 0;
    end else if (in_reset && ring_cycle == fall_cycle + 1) begin
      depth = 2'd1;
      enable = 4'hF;
    end else if (in_reset && ring_cycle >= fall_cycle + reset_low_cycles) begin
      rst_ring_n = 1'b1;
      rise_cycle = ring_cycle;
      in_reset = 0;
      script_step = 0;
    end

    if (in_reset && ring_cycle > fall_cycle) begin
      valid_in = 1;
      data_in = frame(1, 0, REG_ID, random_state);
    end else if (loop_pending) begin
      valid_in = ring_out_valid;
      data_in = ring_out_data;
      request = loop_request;
    end else if (script_step >= 0) begin
      valid_in = 1;
      case (script_step)
        0: data_in = frame(1, 0, REG_ID, 32'h0);
        1: data_in = frame(1, 1, REG_DEPTH, 32'h2);
        2: data_in = frame(1, 1, REG_DEPTH, {30'd0, release_depth});
        3: data_in = frame(1, 0, REG_DEPTH, 32'h0);
        default: data_in = frame(1, 0, REG_ID, 32'h0);
      endcase
      script_step = (script_step >= 4) ? -1 : script_step + 1;
    end else if (request_head != request_tail) begin
      request = request_head % 256;
      request_head++;
      valid_in = 1;
      data_in = frame(request_hop[request], request_write[request], request_address[request], request_data[request]);
    end else if (random_below(100) < background_pct) begin
      valid_in = 1;
      case (random_below(6))
        0: data_in = frame(0, random_state[0], 8'(random_state[15:8]), next_random(random_state));
        1: data_in = frame(2 + random_below(126), random_state[0], 8'(random_state[15:8]), next_random(random_state));
        2: data_in = frame(127, 1, REG_ENABLE, 32'h0);
        3: data_in = frame(1, 1, 8'(random_below(2) == 0 ? REG_ID : 8'h20 + random_below(200)), next_random(random_state));
        4: data_in = frame(1, 0, 8'(random_below(32)), 32'h0);
        default: data_in = frame(1, 0, 8'(random_below(256)), next_random(random_state));
      endcase
    end

    ring_in_valid = valid_in;
    ring_in_data = data_in;

    // what should leave in the next cycle; a first pass in a chain is answered after its second
    loop_request = -1;
    if (chain && !loop_pending && valid_in && accepted(ring_cycle)) begin
      loop_pending = 1;
      loop_request = request;
      request = -1;
    end else begin
      loop_pending = 0;
    end
    sent_valid = valid_in;
    sent_accepted = valid_in && accepted(ring_cycle);
    sent_request = request;
    sent_mask = '1;
    sent_expected = data_in;
    if (sent_accepted) begin
      if (data_in[47:41] == 7'd1) begin
        sent_expected[47:41] = 7'd0;
        if (data_in[40]) begin
          if (data_in[39:32] == REG_DEPTH) begin
            depth = data_in[1:0];
          end
          if (data_in[39:32] == REG_ENABLE) begin
            enable = data_in[3:0];
          end
        end else begin
          read_value(data_in[39:32], value, mask);
          sent_expected[31:0] = value;
          sent_mask[31:0] = mask;
        end
      end else if (data_in[47:41] != 7'd0) begin
        sent_expected[47:41] = data_in[47:41] - 7'd1;
      end
    end else if (request >= 0) begin
      fail($sformatf("request to register %02h was sent while the ring is in reset", request_address[request]));
    end
  endtask

  // sample, just before the next edge, the frame that the previous cycle sent
  task automatic sample(input bit expect_valid, input bit expect_accepted, input logic [47:0] expected,
                        input logic [47:0] mask, input int request);
    if (ring_cycle < 2) begin
      return;
    end
    if (expect_valid && expect_accepted) begin
      frames_checked++;
      if (!ring_out_valid) begin
        fail($sformatf("frame %012h did not come out", expected));
      end else if ((ring_out_data & mask) != (expected & mask)) begin
        fail($sformatf("frame out %012h, want %012h (mask %012h)", ring_out_data, expected, mask));
      end
      if (request >= 0) begin
        request_result[request] = ring_out_data[31:0];
        request_out_hop[request] = ring_out_data[47:41];
        request_done[request] = 1;
      end
    end else begin
      if (expect_valid) begin
        frames_dropped++;
      end
      if (ring_out_valid) begin
        fail($sformatf("ring_out_valid with frame %012h, where no frame was due", ring_out_data));
      end
    end
  endtask

  always @(posedge clk_ring) begin
    bit previous_valid;
    bit previous_accepted;
    logic [47:0] previous_expected;
    logic [47:0] previous_mask;
    int previous_request;
    ring_cycle++;
    previous_valid = sent_valid;
    previous_accepted = sent_accepted;
    previous_expected = sent_expected;
    previous_mask = sent_mask;
    previous_request = sent_request;
    #(PERIOD_NS * 0.3);
    drive();
    #(PERIOD_NS * 0.66);
    sample(previous_valid, previous_accepted, previous_expected, previous_mask, previous_request);
  end

  initial begin
    rst_ring_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    reset_low_cycles = 4;
    release_depth = 2'd1;
  end

endmodule
