module ifu_ring_node
  import ifu_pkg::*;
(
  input  logic                  clk_ring,
  input  logic                  rst_ring_n,
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic                  ring_in_valid,
  input  logic [FRAME_BITS-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [FRAME_BITS-1:0] ring_out_data,

  output logic                  cfg_loaded,
  output logic [1:0]            cfg_depth,
  output logic [3:0]            cfg_enable,
  output logic                  invalidate,

  input  logic [3:0][31:0]      stat_ops,
  input  logic [3:0][15:0]      stat_bad_picks,
  input  logic [31:0]           stat_misses,
  input  logic                  core_live,
  input  logic                  invalidate_busy
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_DEPTH = 8'h01;
  localparam logic [7:0] ADDRESS_ENABLE = 8'h02;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h03;
  localparam logic [7:0] ADDRESS_STAT_MISSES = 8'h18;
  localparam logic [7:0] ADDRESS_STAT_STATE = 8'h19;

  // frame fields
  logic [6:0]  in_hop;
  logic        in_write;
  logic [7:0]  in_address;
  logic [31:0] in_data;

  assign in_hop = ring_in_data[47:41];
  assign in_write = ring_in_data[40];
  assign in_address = ring_in_data[39:32];
  assign in_data = ring_in_data[31:0];

  logic frame_served;
  logic register_write;

  assign frame_served = ring_in_valid && rst_ring_n && (in_hop == 7'd1);
  assign register_write = frame_served && in_write;

  // configuration master copy
  logic [1:0] depth;
  logic [3:0] enable;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      depth <= 2'd1;
      enable <= 4'hF;
    end else if (register_write) begin
      if (in_address == ADDRESS_DEPTH) begin
        depth <= in_data[1:0];
      end
      if (in_address == ADDRESS_ENABLE) begin
        enable <= in_data[3:0];
      end
    end
  end

  logic config_write;
  logic command_write;

  assign config_write = register_write && (in_address == ADDRESS_DEPTH || in_address == ADDRESS_ENABLE);
  assign command_write = register_write && (in_address == ADDRESS_COMMAND) && in_data[0];

  // configuration handshake, ring side
  logic       config_request;
  logic [1:0] config_request_low;
  logic       config_ack_sync;
  logic       loaded_sync;
  logic       config_dirty;
  logic [3:0] commands_pending;
  logic       config_idle;
  logic       config_start;
  logic       command_taken;

  ifu_sync #(.WIDTH(1)) u_loaded_sync (
    .clk (clk_ring),
    .d   (cfg_loaded),
    .q   (loaded_sync)
  );

  // a new copy starts only after the request has been low for two ring cycles, so that a
  // request cut short by a ring reset has left the core's synchronizer before the shadow changes
  assign config_idle = !config_request && config_request_low[1] && !config_ack_sync;
  assign config_start = rst_ring_n && config_idle && (config_dirty || commands_pending != 4'd0 || !loaded_sync);

  assign command_taken = config_start && commands_pending != 4'd0;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= 1'b1;
    end else if (config_ack_sync) begin
      config_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      config_request_low <= 2'b00;
    end else begin
      config_request_low <= {config_request_low[0], !config_request};
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      config_dirty <= 1'b1;
    end else if (config_write) begin
      config_dirty <= 1'b1;
    end else if (config_start) begin
      config_dirty <= 1'b0;
    end
  end

  // each copy carries one invalidate, and writes beyond fifteen waiting ones are merged
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      commands_pending <= 4'd0;
    end else if (command_write && !command_taken && commands_pending != 4'd15) begin
      commands_pending <= commands_pending + 4'd1;
    end else if (command_taken && !command_write) begin
      commands_pending <= commands_pending - 4'd1;
    end
  end

  // configuration shadow, held while the core samples it
  // the shadow has no reset and loads only when the handshake is idle, so a ring reset
  // cannot change it under a capture. a command is one bit of a copy rather than a toggle,
  // so the idle reset state leaves no command behind
  logic [1:0] config_shadow_depth;
  logic [3:0] config_shadow_enable;
  logic       config_shadow_command;

  always_ff @(posedge clk_ring) begin
    if (config_start) begin
      config_shadow_depth <= depth;
      config_shadow_enable <= enable;
      config_shadow_command <= command_taken;
    end
  end

  // configuration capture, core side
  logic config_request_sync;
  logic config_command;
  logic request_seen;
  logic copy_arrived;
  logic commands_armed;

  ifu_sync #(.WIDTH(1)) u_config_request_sync (
    .clk (clk_core),
    .d   (config_request),
    .q   (config_request_sync)
  );

  // the synchronized request goes back as the acknowledge, and the core side keeps no other
  // handshake state, so a core reset cannot cut a copy short
  ifu_sync #(.WIDTH(1)) u_config_ack_sync (
    .clk (clk_ring),
    .d   (config_request_sync),
    .q   (config_ack_sync)
  );

  always_ff @(posedge clk_core) begin
    if (config_request_sync) begin
      cfg_depth <= config_shadow_depth;
      cfg_enable <= config_shadow_enable;
      config_command <= config_shadow_command;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg_loaded <= 1'b0;
    end else if (config_request_sync) begin
      cfg_loaded <= 1'b1;
    end
  end

  // a copy's command acts once, in the cycle after its capture. the first copy after a core
  // reset is not acted on, because the cache is empty
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_seen <= 1'b0;
      copy_arrived <= 1'b0;
      commands_armed <= 1'b0;
    end else begin
      request_seen <= config_request_sync;
      copy_arrived <= config_request_sync && !request_seen;
      commands_armed <= cfg_loaded;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      invalidate <= 1'b0;
    end else begin
      invalidate <= commands_armed && copy_arrived && config_command;
    end
  end

  // status crossing
  logic             status_request;
  logic [1:0]       status_request_low;
  logic             status_request_sync;
  logic             status_ack_sync;
  logic             status_idle;
  logic             status_capture;
  logic             status_valid;
  logic [3:0][31:0] status_shadow_ops;
  logic [3:0][15:0] status_shadow_bad_picks;
  logic [31:0]      status_shadow_misses;
  logic             status_shadow_live;
  logic             status_shadow_busy;
  logic [3:0][31:0] snapshot_ops;
  logic [3:0][15:0] snapshot_bad_picks;
  logic [31:0]      snapshot_misses;
  logic             snapshot_live;
  logic             snapshot_busy;

  // status shadow, core side
  ifu_sync #(.WIDTH(1)) u_status_request_sync (
    .clk (clk_core),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // the shadow follows the counters and freezes while the ring domain samples it
  always_ff @(posedge clk_core) begin
    if (!status_request_sync) begin
      status_shadow_ops <= stat_ops;
      status_shadow_bad_picks <= stat_bad_picks;
      status_shadow_misses <= stat_misses;
      status_shadow_live <= core_live;
      status_shadow_busy <= invalidate_busy;
    end
  end

  // status handshake, ring side
  ifu_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk (clk_ring),
    .d   (status_request_sync),
    .q   (status_ack_sync)
  );

  assign status_idle = !status_request && status_request_low[1] && !status_ack_sync;
  assign status_capture = status_request && status_ack_sync;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      status_request <= 1'b0;
    end else if (status_idle) begin
      status_request <= 1'b1;
    end else if (status_capture) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      status_request_low <= 2'b00;
    end else begin
      status_request_low <= {status_request_low[0], !status_request};
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      status_valid <= 1'b0;
    end else if (status_capture) begin
      status_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (status_capture) begin
      snapshot_ops <= status_shadow_ops;
      snapshot_bad_picks <= status_shadow_bad_picks;
      snapshot_misses <= status_shadow_misses;
      snapshot_live <= status_shadow_live;
      snapshot_busy <= status_shadow_busy;
    end
  end

  // register read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (in_address)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_DEPTH: begin
        read_value[1:0] = depth;
      end
      ADDRESS_ENABLE: begin
        read_value[3:0] = enable;
      end
      8'h10, 8'h11, 8'h12, 8'h13: begin
        read_value = snapshot_ops[in_address[1:0]];
      end
      8'h14, 8'h15, 8'h16, 8'h17: begin
        read_value[15:0] = snapshot_bad_picks[in_address[1:0]];
      end
      ADDRESS_STAT_MISSES: begin
        read_value = snapshot_misses;
      end
      ADDRESS_STAT_STATE: begin
        read_value[1:0] = {snapshot_busy, snapshot_live};
      end
      default: begin
        read_value = '0;
      end
    endcase

    // status reads 0 until the first snapshot after a ring reset
    if (!status_valid && in_address[4]) begin
      read_value = '0;
    end
  end

  // outgoing frame
  logic                  out_valid;
  logic [FRAME_BITS-1:0] out_data;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_in_valid) begin
      out_data[47:41] <= (in_hop == 7'd0) ? 7'd0 : in_hop - 7'd1;
      out_data[40:32] <= {in_write, in_address};
      out_data[31:0] <= (frame_served && !in_write) ? read_value : in_data;
    end
  end

  // gate the valid with the synchronized reset so that it drops at the edge at which the
  // reset asserts, one cycle before out_valid itself is cleared
  assign ring_out_valid = out_valid && rst_ring_n;
  assign ring_out_data = out_data;

endmodule
