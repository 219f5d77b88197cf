module ifu_tb_l2
  import ifu_tb_pkg::*;
(
  input  logic         clk,
  input  int           cycle,
  input  logic         live,
  input  logic         idle_check,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [47:0]  l2_req_addr,
  output logic         l2_ret_valid,
  input  logic         l2_ret_ready,
  output logic [255:0] l2_ret_data
);

  logic [255:0] memory [REGION_HALF_LINES];

  // settings from the top
  real period_ns = 1.176;
  int latency_min = 8;
  int latency_max = 16;
  int stall_pct = 0;
  int gap_pct = 0;
  int gap_min = 1;
  int gap_max = 0;
  int hold_start = -1;
  int hold_end = -1;

  // requests accepted and not fully returned, oldest first
  logic [47:0] queue_addr [$];
  int queue_due [$];
  bit returning = 0;
  int beat = 0;
  int gap_until = 0;
  bit request_stalled = 0;
  logic [47:0] stalled_addr;
  logic [31:0] random_state = 32'h9E37_79B9;

  int errors = 0;
  int requests = 0;
  int requests_since_reset = 0;
  int max_outstanding = 0;
  int line_requests [int];

  function automatic int random_below(int limit);
    random_state = next_random(random_state);
    return (limit <= 0) ? 0 : int'(random_state % limit);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL l2 cycle %0d: %s", cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL l2: too many errors");
      $finish;
    end
  endtask

  task automatic load(input string test);
    for (int i = 0; i < REGION_HALF_LINES; i++) begin
      memory[i] = '0;
    end
    $readmemh($sformatf("tests/cases/%s.mem", test), memory);
  endtask

  function automatic logic [255:0] half_line(logic [47:0] address);
    logic [47:0] offset;
    offset = address - ((address >= MIRROR_BASE) ? MIRROR_BASE : REGION_BASE);
    if (address < REGION_BASE || offset >= 48'(REGION_HALF_LINES * 32)) begin
      return '0;
    end
    return memory[offset[17:5]];
  endfunction

  // software writing new code: 32-byte lines copied within the region
  task automatic copy_lines(input int from_offset, input int to_offset, input int lines);
    for (int i = 0; i < lines; i++) begin
      memory[to_offset / 32 + i] = memory[from_offset / 32 + i];
    end
  endtask

  // requests in [offset, offset + bytes) of the region
  function automatic int requests_in(int offset, int bytes);
    int total;
    total = 0;
    for (int line = offset / 64; line < (offset + bytes) / 64; line++) begin
      if (line_requests.exists(line)) begin
        total += line_requests[line];
      end
    end
    return total;
  endfunction

  // while l2_live is low every request accepted before is dropped and never answered
  task automatic drop_all();
    queue_addr.delete();
    queue_due.delete();
    returning = 0;
    beat = 0;
    request_stalled = 0;
    requests_since_reset = 0;
  endtask

  task automatic drive();
    l2_req_ready = live ? (random_below(100) >= stall_pct) : random_state[3];
    if (!returning && live && queue_addr.size() != 0 && cycle >= queue_due[0] && cycle >= gap_until
        && !(cycle >= hold_start && cycle < hold_end)) begin
      returning = 1;
    end
    l2_ret_valid = returning;
    if (returning) begin
      l2_ret_data = half_line(queue_addr[0] + 48'(32 * beat));
    end else begin
      l2_ret_data = {8{next_random(random_state + 32'(cycle))}};
    end
  endtask

  task automatic sample();
    if (!live) begin
      if (idle_check && l2_req_valid) begin
        fail("l2_req_valid while the core is idle");
      end
      drop_all();
      return;
    end

    if (request_stalled && (!l2_req_valid || l2_req_addr != stalled_addr)) begin
      fail($sformatf("request %012h withdrawn or changed before l2_req_ready", stalled_addr));
    end
    request_stalled = l2_req_valid && !l2_req_ready;
    stalled_addr = l2_req_addr;

    if (l2_req_valid && l2_req_ready) begin
      if (l2_req_addr[5:0] != 6'd0) begin
        fail($sformatf("request address %012h is not line aligned", l2_req_addr));
      end
      if (queue_addr.size() >= 4) begin
        fail($sformatf("request %012h accepted with %0d requests outstanding", l2_req_addr, queue_addr.size()));
      end
      queue_addr.push_back({l2_req_addr[47:6], 6'd0});
      queue_due.push_back(cycle + latency_min + random_below(latency_max - latency_min + 1));
      if (queue_addr.size() > max_outstanding) begin
        max_outstanding = queue_addr.size();
      end
      requests++;
      requests_since_reset++;
      if ($test$plusargs("trace_l2")) begin
        $display("l2 cycle %0d request %012h", cycle, l2_req_addr);
      end
      if (l2_req_addr >= REGION_BASE && l2_req_addr - REGION_BASE < 48'(REGION_HALF_LINES * 32)) begin
        int line;
        line = int'((l2_req_addr - REGION_BASE) >> 6);
        line_requests[line] = line_requests.exists(line) ? line_requests[line] + 1 : 1;
      end
    end

    if (returning && l2_ret_ready) begin
      returning = 0;
      if (random_below(100) < gap_pct) begin
        gap_until = cycle + 1 + gap_min + random_below(gap_max - gap_min + 1);
      end
      if (beat == 0) begin
        beat = 1;
      end else begin
        beat = 0;
        void'(queue_addr.pop_front());
        void'(queue_due.pop_front());
      end
    end
  endtask

  always @(posedge clk) begin
    #(period_ns * 0.3);
    drive();
    #(period_ns * 0.6);
    sample();
  end

  initial begin
    l2_req_ready = 1'b0;
    l2_ret_valid = 1'b0;
    l2_ret_data = '0;
  end

endmodule
