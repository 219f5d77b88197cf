module ifu_tb_simd
  import ifu_tb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  int           cycle,
  input  logic         live,
  input  logic         idle_check,
  input  logic         junk,
  output logic [15:0]  pick,
  input  logic [15:0]  op_avail,
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [3:0]   op_wave,
  input  logic [127:0] op_data,
  output logic         redirect_valid,
  output logic [3:0]   redirect_wave,
  output logic [47:0]  redirect_pc
);

  typedef enum int {
    IDLE, STARTING, RUNNING, WAIT_BRANCH, WAIT_FINAL, DONE, TRUNCATED, MUST_IDLE
  } wave_state_t;

  typedef enum int {
    NONE, START, RESUME, FLUSH, IGNORE
  } redirect_kind_t;

  // case data
  logic [191:0] stream [STREAM_ENTRIES];
  logic [135:0] wave_config [MAX_PHASES*4*WAVES];

  // settings from the top
  real period_ns = 1.176;
  int op_ready_low_pct = 0;
  int op_ready_burst = 0;
  int bad_pick_pct = 0;
  int eager_pick_pct = 0;
  int depth_lines = 2;
  int window_start = -1;
  int window_end = -1;
  bit halted = 0;
  bit resumes_held = 0;

  // wave state
  wave_state_t state [WAVES];
  wave_state_t state_at_start [WAVES];
  int pointer [WAVES];
  int flush_index [WAVES];
  int started_at [WAVES];
  int first_avail [WAVES];
  int hold_start [WAVES];
  int hold_end [WAVES];
  int pick_pct [WAVES];
  redirect_kind_t redirect_kind [WAVES];
  int redirect_due [WAVES];
  logic [47:0] redirect_target [WAVES];
  int flush_due [WAVES];
  logic [47:0] flush_target [WAVES];
  bit resume_waiting [WAVES];
  bit stale [WAVES];
  bit stale_at_start [WAVES];
  bit resume_taken [WAVES];
  int resume_sent [WAVES];
  int ghost_wave = -1;
  logic [47:0] ghost_pc;
  bit phase_armed = 0;
  int phase_number = 0;
  int round_robin = 0;
  logic [31:0] random_state = 32'h1234_5678 + INDEX;

  // waves that hold a queued op, because their op_avail bit was high with no pick or redirect since
  logic [WAVES-1:0] known_queued = '0;
  int ready_low_left = 0;
  int eager_accepted = 0;
  int eager_ignored = 0;
  int eager_repeated = 0;
  int eager_emptied = 0;

  // picks in flight
  int flight_wave [$];
  int flight_index [$];
  int flight_cycle [$];
  int last_transfer = -10;
  int good_pick = -1;

  // op_avail in the previous cycle, and the waves picked or redirected in it, whose bit may fall after it
  bit previous_live = 0;
  bit first_live = 0;
  bit previous_room = 0;
  logic [PICK_BITS-1:0] previous_avail;
  logic [PICK_BITS-1:0] excused;
  logic [PICK_BITS-1:0] previous_excused;
  logic [PICK_BITS-1:0] previous_touched;

  // counts
  int errors = 0;
  int delivered = 0;
  int delivered_since_reset = 0;
  int bad_picks_since_reset = 0;
  int same_cycle = 0;
  int queued_flushes = 0;
  logic [WAVES-1:0] queued_flush_waves = '0;
  int transfers_in_range = 0;
  int range_start = -1;
  int range_end = -1;
  longint resume_sum [2] = '{0, 0};
  int resume_count [2] = '{0, 0};

  // workload window
  int window_ops = 0;
  int window_lines = 0;
  int window_instructions = 0;
  int window_by_count [9];
  int window_by_length [4];
  int window_branches = 0;
  bit line_known [WAVES];
  int last_line [WAVES];
  int next_address [WAVES];

  function automatic int random_below(int limit);
    random_state = next_random(random_state);
    return (limit <= 0) ? 0 : int'(random_state % limit);
  endfunction

  function automatic int entry_kind(int index);
    return int'(stream[index][191:188]);
  endfunction

  function automatic int entry_delay(int index);
    return int'(stream[index][187:176]);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL simd%0d cycle %0d: %s", INDEX, cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL simd%0d: too many errors", INDEX);
      $finish;
    end
  endtask

  // loading
  task automatic load(input string test);
    for (int i = 0; i < STREAM_ENTRIES; i++) begin
      stream[i] = '0;
    end
    for (int i = 0; i < MAX_PHASES * 4 * WAVES; i++) begin
      wave_config[i] = {8'h00, 8'h00, 16'h0000, 16'h0000, 16'hFFFF, 24'h000000, 48'h0};
    end
    $readmemh($sformatf("tests/cases/%s.stream", test), stream);
    $readmemh($sformatf("tests/cases/%s.waves", test), wave_config);
    for (int w = 0; w < WAVES; w++) begin
      state[w] = IDLE;
      state_at_start[w] = IDLE;
      redirect_kind[w] = NONE;
      flush_due[w] = -1;
      resume_waiting[w] = 0;
      stale[w] = 0;
      line_known[w] = 0;
      first_avail[w] = -1;
    end
    for (int i = 0; i < 9; i++) begin
      window_by_count[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      window_by_length[i] = 0;
    end
  endtask

  // control from the scenario
  task automatic start_phase(input int phase);
    for (int w = 0; w < WAVES; w++) begin
      logic [135:0] config_word;
      config_word = wave_config[(phase * 4 + INDEX) * WAVES + w];
      if (config_word[87:72] != 16'hFFFF) begin
        if ((config_word[135:128] & 8'(FLAG_GHOST)) != 0) begin
          ghost_wave = w;
          ghost_pc = config_word[47:0];
        end else if ((config_word[135:128] & 8'(FLAG_IGNORED)) != 0) begin
          redirect_kind[w] = IGNORE;
          redirect_due[w] = 0;
          redirect_target[w] = config_word[47:0];
        end
      end
    end
    phase_number = phase;
    phase_armed = 1;
  endtask

  task automatic abort();
    flight_wave.delete();
    flight_index.delete();
    flight_cycle.delete();
    phase_armed = 0;
    for (int w = 0; w < WAVES; w++) begin
      if (state[w] != MUST_IDLE) begin
        state[w] = IDLE;
      end
      if (redirect_kind[w] != IGNORE) begin
        redirect_kind[w] = NONE;
      end
      flush_due[w] = -1;
      resume_waiting[w] = 0;
      stale[w] = 0;
      line_known[w] = 0;
    end
    delivered_since_reset = 0;
    bad_picks_since_reset = 0;
    known_queued = '0;
    previous_live = 0;
  endtask

  function automatic bit done();
    if (phase_armed || flight_wave.size() != 0) begin
      return 0;
    end
    for (int w = 0; w < WAVES; w++) begin
      if (state[w] inside {STARTING, RUNNING, WAIT_BRANCH, WAIT_FINAL}) begin
        return 0;
      end
      if (flush_due[w] >= 0 || redirect_kind[w] inside {START, RESUME, FLUSH}) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit waiting_resume(int w);
    return state[w] == WAIT_BRANCH && redirect_kind[w] == RESUME;
  endfunction

  function automatic bit finished(int w);
    return state[w] == DONE;
  endfunction

  // every started wave has received its branch op and waits for the resume
  function automatic bit stopped();
    if (phase_armed || flight_wave.size() != 0) begin
      return 0;
    end
    for (int w = 0; w < WAVES; w++) begin
      if (state[w] inside {STARTING, RUNNING, WAIT_FINAL}
          || (state[w] == WAIT_BRANCH && redirect_kind[w] != RESUME)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit quiet();
    return flight_wave.size() == 0;
  endfunction

  // the index of the next flush marker or end at or after index
  function automatic int find_limit(int index);
    int limit;
    limit = index;
    while (limit < STREAM_ENTRIES - 1 && !(entry_kind(limit) inside {KIND_FLUSH, KIND_END})) begin
      limit++;
    end
    return limit;
  endfunction

  function automatic void arm_phase();
    for (int w = 0; w < WAVES; w++) begin
      logic [135:0] config_word;
      config_word = wave_config[(phase_number * 4 + INDEX) * WAVES + w];
      if (config_word[87:72] != 16'hFFFF && config_word[135:128] == 0) begin
        state[w] = STARTING;
        pointer[w] = int'(config_word[71:48]);
        redirect_kind[w] = START;
        redirect_due[w] = cycle + int'(config_word[87:72]);
        redirect_target[w] = config_word[47:0];
        hold_start[w] = int'(config_word[103:88]);
        hold_end[w] = int'(config_word[119:104]);
        pick_pct[w] = int'(config_word[127:120]);
        flush_due[w] = -1;
        line_known[w] = 0;
      end
    end
    phase_armed = 0;
  endfunction

  // the scheduler sees op_avail a cycle late, so it skips a wave that it picked or redirected in that cycle
  function automatic bit eligible(int w);
    int age;
    if (halted || !previous_live || !previous_avail[w] || previous_touched[w]) begin
      return 0;
    end
    if (state[w] != RUNNING || pointer[w] >= flush_index[w]) begin
      return 0;
    end
    if (!(entry_kind(pointer[w]) inside {KIND_OP, KIND_BRANCH, KIND_TAKEN, KIND_FINAL})) begin
      return 0;
    end
    age = cycle - started_at[w];
    if (age >= hold_start[w] && age < hold_end[w]) begin
      return 0;
    end
    return random_below(100) < pick_pct[w];
  endfunction

  // a wave whose every op has been claimed, or that never started, so that a pick of it must be ignored
  function automatic bit drained(int w);
    return !stale[w] && state[w] inside {IDLE, STARTING, MUST_IDLE, WAIT_BRANCH, WAIT_FINAL, DONE};
  endfunction

  function automatic void claim(int w);
    int kind;
    kind = entry_kind(pointer[w]);
    flight_wave.push_back(w);
    flight_index.push_back(pointer[w]);
    flight_cycle.push_back(cycle);
    pointer[w]++;
    if (kind inside {KIND_BRANCH, KIND_TAKEN}) begin
      state[w] = WAIT_BRANCH;
    end else if (kind == KIND_FINAL) begin
      state[w] = WAIT_FINAL;
    end else if (entry_kind(pointer[w]) == KIND_END) begin
      state[w] = TRUNCATED;
      stale[w] = 1;
    end
  endfunction

  // drive, a fixed fraction of the period after the edge
  task automatic drive();
    int chosen;
    int redirect_wave_number;
    redirect_kind_t kind;
    int due;
    int waiting;
    int last_pick;

    for (int w = 0; w < WAVES; w++) begin
      state_at_start[w] = state[w];
      stale_at_start[w] = stale[w];
    end
    pick = '0;
    redirect_valid = 1'b0;
    redirect_wave = 4'(random_below(PICK_BITS));
    redirect_pc = {random_state, 16'h0};
    op_ready = (random_below(100) >= op_ready_low_pct);
    waiting = flight_wave.size() - ((good_pick >= 0) ? 1 : 0);
    last_pick = good_pick;
    if (op_ready_burst > 0 && ready_low_left == 0 && random_below(100) < 2) begin
      ready_low_left = 1 + random_below(op_ready_burst);
    end
    if (ready_low_left > 0) begin
      op_ready = 1'b0;
      ready_low_left--;
    end
    good_pick = -1;
    excused = '0;

    first_live = live && !previous_live;

    // ignored redirects and the ghost wave go out while the partition is not live
    if (!live) begin
      for (int w = 0; w < WAVES; w++) begin
        if (redirect_kind[w] == IGNORE && !redirect_valid) begin
          redirect_valid = 1'b1;
          redirect_wave = 4'(w);
          redirect_pc = redirect_target[w];
          redirect_kind[w] = NONE;
          state[w] = MUST_IDLE;
        end
      end
      if (ghost_wave >= 0 && !redirect_valid) begin
        redirect_valid = 1'b1;
        redirect_wave = 4'(ghost_wave);
        redirect_pc = ghost_pc;
        state[ghost_wave] = MUST_IDLE;
      end

      // picks and redirects while in reset or disabled are ignored and not counted
      if (junk) begin
        pick = PICK_BITS'(random_below(1 << PICK_BITS));
        if (!redirect_valid) begin
          redirect_valid = 1'b1;
          redirect_wave = 4'(random_below(WAVES));
          redirect_pc = REGION_BASE + 48'(random_below(REGION_HALF_LINES * 32));
        end
      end
      return;
    end
    ghost_wave = -1;
    if (phase_armed) begin
      arm_phase();
    end

    // the redirect that is due first
    redirect_wave_number = -1;
    kind = NONE;
    due = 0;
    for (int w = 0; w < WAVES; w++) begin
      if (flush_due[w] >= 0 && flush_due[w] <= cycle && (redirect_wave_number < 0 || flush_due[w] < due)) begin
        redirect_wave_number = w;
        kind = FLUSH;
        due = flush_due[w];
      end
      if (redirect_kind[w] inside {START, RESUME} && redirect_due[w] <= cycle
          && !(redirect_kind[w] == RESUME && resumes_held)
          && (redirect_wave_number < 0 || redirect_due[w] < due)) begin
        redirect_wave_number = w;
        kind = redirect_kind[w];
        due = redirect_due[w];
      end
    end

    // pick, preferring the wave that is redirected in this cycle. an eager pick breaks the scheduler's rule:
    // it takes a wave that holds a queued op by this cycle's op_avail or an earlier one, even if that wave
    // was picked in the previous cycle, and it is accepted exactly while at most three ops of picks before
    // the previous cycle wait. a wave picked in the previous cycle whose op_avail bit fell with the buffer
    // room intact has no queued op left, so picking it again is ignored
    chosen = -1;
    if (kind == FLUSH && eligible(redirect_wave_number)) begin
      chosen = redirect_wave_number;
      same_cycle++;
    end else if (!halted && last_pick >= 0 && !op_avail[last_pick] && previous_room
                 && random_below(100) < eager_pick_pct) begin
      pick = PICK_BITS'(1) << last_pick;
      bad_picks_since_reset++;
      eager_emptied++;
    end else if (!halted && random_below(100) < eager_pick_pct) begin
      int first;
      first = random_below(WAVES);
      for (int i = 0; i < WAVES && chosen < 0; i++) begin
        int w;
        w = (first + i) % WAVES;
        if ((known_queued[w] || op_avail[w]) && state[w] == RUNNING && pointer[w] < flush_index[w]
            && entry_kind(pointer[w]) inside {KIND_OP, KIND_BRANCH, KIND_TAKEN, KIND_FINAL}) begin
          chosen = w;
        end
      end
      if (chosen >= 0 && waiting > 3) begin
        pick = PICK_BITS'(1) << chosen;
        bad_picks_since_reset++;
        eager_ignored++;
        chosen = -1;
      end else if (chosen >= 0) begin
        eager_accepted++;
        eager_repeated += (previous_live && previous_touched[chosen]) ? 1 : 0;
      end
    end
    if (chosen < 0 && pick == '0) begin
      for (int i = 0; i < WAVES && chosen < 0; i++) begin
        int w;
        w = (round_robin + i) % WAVES;
        if (eligible(w)) begin
          chosen = w;
        end
      end
    end
    if (chosen >= 0) begin
      pick = PICK_BITS'(1) << chosen;
      round_robin = (chosen + 1) % WAVES;
      good_pick = chosen;
      excused[chosen] = 1'b1;
      known_queued[chosen] = 1'b0;
      claim(chosen);
    end else if (pick == '0 && (first_live || (!halted && random_below(100) < bad_pick_pct))) begin
      int first;
      int second;
      first = random_below(PICK_BITS);
      case (first_live ? 0 : random_below(3))
        0: begin
          for (int i = 0; i < WAVES; i++) begin
            if (drained((first + i) % WAVES)) begin
              pick = PICK_BITS'(1) << ((first + i) % WAVES);
              break;
            end
          end
        end
        1: begin
          second = (first + 1 + random_below(PICK_BITS - 1)) % PICK_BITS;
          pick = (PICK_BITS'(1) << first) | (PICK_BITS'(1) << second);
        end
        default: begin
          pick = PICK_BITS'(1) << (WAVES + random_below(PICK_BITS - WAVES));
        end
      endcase
      if ($countones(pick) > 1) begin
        excused = pick & op_avail;
      end
      if (pick != 0) begin
        bad_picks_since_reset++;
      end
    end

    // apply the redirect
    if (redirect_wave_number >= 0) begin
      int w;
      w = redirect_wave_number;
      redirect_valid = 1'b1;
      redirect_wave = 4'(w);
      excused[w] = 1'b1;
      known_queued[w] = 1'b0;
      case (kind)
        START: begin
          redirect_pc = redirect_target[w];
          state[w] = RUNNING;
          stale[w] = 0;
          started_at[w] = cycle;
          first_avail[w] = -1;
          flush_index[w] = find_limit(pointer[w]);
          if (entry_kind(flush_index[w]) == KIND_FLUSH) begin
            flush_due[w] = cycle + entry_delay(flush_index[w]);
            flush_target[w] = stream[flush_index[w]][175:128];
          end
          redirect_kind[w] = NONE;
        end
        RESUME: begin
          redirect_pc = redirect_target[w];
          state[w] = RUNNING;
          if (entry_kind(pointer[w]) == KIND_END) begin
            state[w] = TRUNCATED;
            stale[w] = 1;
          end
          resume_waiting[w] = 1;
          resume_sent[w] = cycle;
          redirect_kind[w] = NONE;
        end
        default: begin
          if (op_avail[w]) begin
            queued_flushes++;
            queued_flush_waves[w] = 1'b1;
          end
          redirect_pc = flush_target[w];
          pointer[w] = flush_index[w] + 1;
          flush_index[w] = find_limit(pointer[w]);
          flush_due[w] = -1;
          if (entry_kind(flush_index[w]) == KIND_FLUSH) begin
            flush_due[w] = started_at[w] + entry_delay(flush_index[w]);
            flush_target[w] = stream[flush_index[w]][175:128];
          end
          if (redirect_kind[w] == RESUME) begin
            redirect_kind[w] = NONE;
          end
          state[w] = RUNNING;
          line_known[w] = 0;
        end
      endcase
    end
  endtask

  // bookkeeping for the workload window
  function automatic void count_window(int w, logic [127:0] op, int kind);
    int address;
    int length;
    int first;
    int last;
    window_ops++;
    if (op[31:29] == 3'd0) begin
      address = int'({op[24:0], 2'b00});
      length = int'(op[26:25]);
      first = address >> 5;
      last = (address + 4 * length - 1) >> 5;
      if (line_known[w] && address == next_address[w]) begin
        window_lines += last - last_line[w];
      end else begin
        window_lines += last - first + 1;
      end
      line_known[w] = 1;
      last_line[w] = last;
      next_address[w] = address + 4 * length;
      window_by_length[length]++;
      if (kind == KIND_TAKEN) begin
        if (first + 1 + depth_lines > last) begin
          window_lines += first + 1 + depth_lines - last;
        end
        line_known[w] = 0;
      end
      if (op[27]) begin
        window_branches++;
      end
    end
    if (op[28]) begin
      window_instructions++;
      window_by_count[int'(op[31:29]) + 1]++;
    end
  endfunction

  // op_avail against its rule, which holds exactly except after an ignored pick with more than one bit set
  task automatic check_avail();
    logic [PICK_BITS-1:0] fallen;
    if (!previous_live) begin
      return;
    end
    if (!previous_room && op_avail != '0) begin
      fail($sformatf("op_avail %04h while three ops of earlier picks had not transferred", op_avail));
    end
    fallen = previous_avail & ~previous_excused & ~op_avail & PICK_BITS'((1 << WAVES) - 1);
    if (previous_room && fallen != '0) begin
      fail($sformatf("op_avail fell from %04h to %04h with no pick or redirect of those waves", previous_avail,
                     op_avail));
    end
  endtask

  // sample, just before the next edge
  task automatic sample();
    if (op_avail[PICK_BITS-1:WAVES] != '0) begin
      fail($sformatf("op_avail %04h names a wave at or above %0d", op_avail, WAVES));
    end
    if (!live) begin
      if (idle_check && (op_avail != '0 || op_valid)) begin
        fail($sformatf("op_avail %04h op_valid %0d while the partition is idle", op_avail, op_valid));
      end

      // ops picked before the partition left its live state are lost
      if (previous_live) begin
        abort();
      end
      previous_live = 0;
      return;
    end
    if (junk) begin
      fail("simd_live is high while the partition is disabled or the core is in reset");
    end

    check_avail();
    check_op();
    previous_room = flight_wave.size() - ((good_pick >= 0) ? 1 : 0) <= 2;
    previous_avail = op_avail;
    previous_excused = excused;
    previous_touched = excused | pick;
    previous_live = 1;
    known_queued |= op_avail[WAVES-1:0] & ~excused[WAVES-1:0];
  endtask

  task automatic check_op();
    int expected_cycle;
    for (int w = 0; w < WAVES; w++) begin
      // a wave whose stream was cut short keeps decoding until its next start
      if (op_avail[w] && !stale_at_start[w] && state_at_start[w] inside {IDLE, STARTING, MUST_IDLE, WAIT_BRANCH, WAIT_FINAL, DONE}) begin
        fail($sformatf("op_avail set for wave %0d, which has no op to give (state %s)", w,
                       state_at_start[w].name()));
      end
      if (op_avail[w] && state_at_start[w] != IDLE && first_avail[w] < 0) begin
        first_avail[w] = cycle;
      end
      if (resume_waiting[w] && op_avail[w] && cycle > resume_sent[w]) begin
        resume_sum[resume_taken[w]] += cycle - resume_sent[w];
        resume_count[resume_taken[w]]++;
        resume_waiting[w] = 0;
      end
    end

    if (cycle >= range_start && cycle < range_end && op_valid && op_ready) begin
      transfers_in_range++;
    end

    if (flight_wave.size() == 0) begin
      if (op_valid) begin
        fail($sformatf("op_valid with no pick in flight (wave %0d op %032h)", op_wave, op_data));
      end
      return;
    end
    expected_cycle = flight_cycle[0] + 2;
    if (last_transfer + 1 > expected_cycle) begin
      expected_cycle = last_transfer + 1;
    end
    if (!op_valid) begin
      if (cycle >= expected_cycle) begin
        fail($sformatf("op of the pick of wave %0d in cycle %0d is missing (due in cycle %0d)",
                       flight_wave[0], flight_cycle[0], expected_cycle));
        last_transfer = cycle;
      end
      return;
    end
    if (cycle < expected_cycle) begin
      fail($sformatf("op of wave %0d appeared in cycle %0d, before cycle %0d", op_wave, cycle, expected_cycle));
    end
    if (op_wave != 4'(flight_wave[0]) || op_data != stream[flight_index[0]][127:0]) begin
      fail($sformatf("op mismatch for the pick of wave %0d in cycle %0d (stream entry %0d): got wave %0d %032h, want %032h",
                     flight_wave[0], flight_cycle[0], flight_index[0], op_wave, op_data,
                     stream[flight_index[0]][127:0]));
    end
    if (op_ready) begin
      int w;
      int index;
      int kind;
      w = flight_wave.pop_front();
      index = flight_index.pop_front();
      void'(flight_cycle.pop_front());
      kind = entry_kind(index);
      last_transfer = cycle;
      delivered++;
      delivered_since_reset++;
      if (cycle >= window_start && cycle < window_end) begin
        count_window(w, stream[index][127:0], kind);
      end
      if (kind inside {KIND_BRANCH, KIND_TAKEN} && state[w] == WAIT_BRANCH) begin
        redirect_kind[w] = RESUME;
        redirect_due[w] = cycle + 1 + entry_delay(index);
        redirect_target[w] = stream[index][175:128];
        resume_taken[w] = (kind == KIND_TAKEN);
      end
      if (kind == KIND_FINAL && state[w] == WAIT_FINAL) begin
        state[w] = DONE;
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
    pick = '0;
    op_ready = 1'b0;
    redirect_valid = 1'b0;
    redirect_wave = '0;
    redirect_pc = '0;
  end

endmodule
