module ifu_op_queue
  import ifu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        pick,
  output logic [15:0]        op_avail,
  output logic               op_valid,
  input  logic               op_ready,
  output logic [3:0]         op_wave,
  output logic [127:0]       op_data,
  input  logic               write_valid,
  input  logic [3:0]         write_wave,
  input  logic [127:0]       write_data,
  input  logic               flush_valid,
  input  logic [3:0]         flush_wave,
  output logic [WAVES-1:0]   pick_accept,
  output logic [31:0]        stat_ops,
  output logic [15:0]        stat_bad_picks
);

  localparam int ENTRY_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = ENTRY_BITS + 1;
  localparam int SPARES = 4;

  logic [WAVES-1:0][ENTRY_BITS-1:0] head_q;
  logic [WAVES-1:0][ENTRY_BITS-1:0] head;
  logic [WAVES-1:0][ENTRY_BITS-1:0] tail;
  logic [WAVES-1:0][COUNT_BITS-1:0] count_q;
  logic [WAVES-1:0][COUNT_BITS-1:0] count;
  logic [WAVES-1:0]                 avail_q;
  logic [WAVES-1:0]                 avail;
  logic [WAVES-1:0]                 queued;
  logic                             room_q;

  logic [WAVES-1:0]                 claim_q;
  logic [WAVES-1:0]                 claimed;
  logic                             hit_any_q;
  logic                             pick_any_q;
  logic                             single_q;
  logic                             read_pending;
  logic [WAVE_BITS-1:0]             read_wave_q;
  logic [OP_BITS-1:0]               read_data;

  logic                             out_valid;
  logic [SPARES-1:0][WAVE_BITS-1:0] spare_wave;
  logic [SPARES-1:0][OP_BITS-1:0]   spare_data;
  logic [2:0]                       spare_count;
  logic [1:0]                       spare_read;
  logic [1:0]                       spare_write;

  // port view of op_avail
  assign avail = avail_q & {WAVES{rst_n}};

  always_comb begin
    op_avail = '0;
    op_avail[WAVES-1:0] = avail;
  end

  // late pick address
  // Only the one-hot AND-OR lies between the pick pin and the read address,
  // because the pick arrives 765 ps into the cycle. The read enable also needs
  // a queued op, buffer room and a single pick bit. The first two come from
  // registers early in the cycle, and a queued op is never the entry being written.
  logic [WAVES-1:0]      pick_open;
  logic [WAVES-1:0]      pick_hit;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [WAVE_BITS-1:0]  read_wave;
  logic                  read_enable;

  assign pick_open = queued & {WAVES{room_q & rst_n}};
  assign pick_hit = pick[WAVES-1:0] & pick_open;

  always_comb begin
    read_entry = '0;
    read_wave = '0;
    for (int w = 0; w < WAVES; w++) begin
      read_entry = read_entry | (head[w] & {ENTRY_BITS{pick[w]}});
      read_wave = read_wave | (WAVE_BITS'(w) & {WAVE_BITS{pick[w]}});
    end
  end

  // pick legality
  logic [3:0] group_any;
  logic [3:0] group_many;
  logic       pick_many;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |pick[4*g +: 4];
      group_many[g] = (pick[4*g] & pick[4*g+1]) | (pick[4*g] & pick[4*g+2]) | (pick[4*g] & pick[4*g+3]) |
                      (pick[4*g+1] & pick[4*g+2]) | (pick[4*g+1] & pick[4*g+3]) | (pick[4*g+2] & pick[4*g+3]);
    end
  end

  assign pick_many = (|group_many) |
                     (group_any[0] & group_any[1]) | (group_any[0] & group_any[2]) | (group_any[0] & group_any[3]) |
                     (group_any[1] & group_any[2]) | (group_any[1] & group_any[3]) | (group_any[2] & group_any[3]);

  assign pick_accept = pick_hit & {WAVES{~pick_many}};
  assign read_enable = (|pick_hit) & ~pick_many;

  // writes and flushes by wave
  logic [WAVES-1:0]      flush_hit;
  logic [WAVES-1:0]      write_hit;
  logic [ENTRY_BITS-1:0] write_entry;
  logic                  write_enable;

  always_comb begin
    write_entry = '0;
    for (int w = 0; w < WAVES; w++) begin
      flush_hit[w] = flush_valid & (flush_wave == WAVE_BITS'(w));
      write_hit[w] = rst_n & write_valid & (write_wave == WAVE_BITS'(w));
      write_entry = write_entry | (tail[w] & {ENTRY_BITS{write_hit[w]}});
    end
  end

  assign write_enable = |write_hit;

  // queue storage
  ifu_rf_128x64 u_queue_low (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address ({write_wave, write_entry}),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable),
    .read_address  ({read_wave, read_entry}),
    .read_data     (read_data[63:0])
  );

  ifu_rf_128x64 u_queue_high (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address ({write_wave, write_entry}),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable),
    .read_address  ({read_wave, read_entry}),
    .read_data     (read_data[127:64])
  );

  // registered pick
  // Register only raw terms of the pick and rebuild the accepted pick from
  // them in the next cycle, so that pick_many drives one flop and no counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_q <= '0;
      hit_any_q <= 1'b0;
      pick_any_q <= 1'b0;
      single_q <= 1'b0;
    end else begin
      claim_q <= pick_hit & ~flush_hit;
      hit_any_q <= |pick_hit;
      pick_any_q <= |pick;
      single_q <= ~pick_many;
    end
  end

  always_ff @(posedge clk) begin
    read_wave_q <= read_wave;
  end

  assign claimed = claim_q & {WAVES{single_q}};
  assign read_pending = hit_any_q & single_q;

  // output buffer room
  // op_avail allows picks only while at most two ops remain after this edge,
  // because the scheduler uses it a cycle late and three picks can follow
  // unseen. room_q allows the next cycle's pick while at most three remain,
  // leaving out this cycle's pick so that no pick pin reaches it. Only a pick
  // against the scheduler's rule is refused for room.
  logic [2:0] occupancy;
  logic [2:0] left;
  logic       head_free;
  logic       room_next;

  assign occupancy = {2'b00, out_valid} + spare_count + {2'b00, read_pending};
  assign left = occupancy - {2'b00, out_valid & op_ready};
  assign head_free = ~out_valid | op_ready;
  assign room_next = (left <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b1;
    end else begin
      room_q <= (left <= 3'd3);
    end
  end

  // per-wave pointers, counts and op_avail
  // op_avail counts any pick of a queued wave as a claim, legal or not, to
  // keep pick_many off this path. It can stay low one extra cycle after an
  // ignored pick with several bits set.
  logic [WAVES-1:0] kept_nonzero;
  logic [WAVES-1:0] taken_nonzero;

  always_comb begin
    for (int w = 0; w < WAVES; w++) begin
      head[w] = head_q[w] + ENTRY_BITS'(claimed[w]);
      count[w] = count_q[w] - COUNT_BITS'(claimed[w]);
      queued[w] = (count[w] != '0);
      kept_nonzero[w] = queued[w] | write_hit[w];
      taken_nonzero[w] = (count[w] > COUNT_BITS'(1)) | ((count[w] == COUNT_BITS'(1)) & write_hit[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail <= '0;
      count_q <= '0;
      avail_q <= '0;
    end else begin
      for (int w = 0; w < WAVES; w++) begin
        if (flush_hit[w]) begin
          head_q[w] <= '0;
          tail[w] <= '0;
          count_q[w] <= '0;
          avail_q[w] <= 1'b0;
        end else begin
          head_q[w] <= head[w];
          if (write_hit[w]) begin
            tail[w] <= tail[w] + 1'b1;
          end
          count_q[w] <= count[w] + COUNT_BITS'(write_hit[w]);
          avail_q[w] <= room_next & (pick_hit[w] ? taken_nonzero[w] : kept_nonzero[w]);
        end
      end
    end
  end

  // output buffer
  // A returning read is written into the spare at spare_write even when it
  // bypasses into the head, which keeps op_ready off the spare enables. The
  // room rule guarantees that this spare is free.
  logic spare_empty;
  logic spare_push;
  logic spare_pop;

  assign spare_empty = (spare_count == 3'd0);
  assign spare_push = read_pending & ~(head_free & spare_empty);
  assign spare_pop = head_free & ~spare_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      op_wave <= '0;
    end else if (head_free) begin
      out_valid <= ~spare_empty | read_pending;
      op_wave <= spare_empty ? read_wave_q : spare_wave[spare_read];
    end
  end

  always_ff @(posedge clk) begin
    if (head_free & (read_pending | ~spare_empty)) begin
      op_data <= spare_empty ? read_data : spare_data[spare_read];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      spare_wave[spare_write] <= read_wave_q;
      spare_data[spare_write] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= '0;
      spare_read <= '0;
      spare_write <= '0;
    end else begin
      spare_count <= spare_count + 3'(spare_push) - 3'(spare_pop);
      if (spare_pop) begin
        spare_read <= spare_read + 2'd1;
      end
      if (spare_push) begin
        spare_write <= spare_write + 2'd1;
      end
    end
  end

  assign op_valid = out_valid & rst_n;

  // status
  // The counters lag the event by a cycle to keep op_ready and the pick out of
  // the carry chains.
  logic ops_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ops_event <= 1'b0;
      stat_ops <= '0;
      stat_bad_picks <= '0;
    end else begin
      ops_event <= op_valid & op_ready;
      if (ops_event) begin
        stat_ops <= stat_ops + 32'd1;
      end
      if (pick_any_q & ~read_pending) begin
        stat_bad_picks <= stat_bad_picks + 16'd1;
      end
    end
  end

endmodule
