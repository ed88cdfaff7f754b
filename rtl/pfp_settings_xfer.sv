// Commit handshake that carries the staged settings to the core and broadcasts them.
module pfp_settings_xfer (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Register port side
  input  logic        commit_start,
  output logic        commit_busy,
  input  logic        stage_enable,
  input  logic [8:0]  stage_rows,
  input  logic [15:0] stage_hit,
  input  logic [15:0] stage_cluster,
  input  logic [15:0] stage_energy,
  input  logic [2:0]  stage_shift,
  input  logic [7:0]  stage_clamp,
  input  logic [7:0]  stage_min_count,

  // Core side
  input  logic        pending_any,    // some partition has an applied set pending
  input  logic        apply_taken,
  output logic        apply_ready,
  output logic        held_enable,
  output logic [8:0]  held_rows,
  output logic        cfg_valid,
  output logic [2:0]  cfg_addr,
  output logic [15:0] cfg_data
);

  localparam int QUIET_CLOCKS = 8;
  localparam int SETTING_WRITES = 5;

  // Two idle steps after the last write keep the apply flag behind the
  // settings on their way into the partitions.
  localparam int SEND_STEPS = SETTING_WRITES + 2;

  // TRANSFER REGISTER
  logic        xfer_clk;
  logic        commit_req;
  logic        commit_ack;
  logic        commit_req_sync;
  logic        commit_ack_sync;
  logic        commit_xfer_enable;
  logic [8:0]  commit_xfer_rows;
  logic [15:0] commit_xfer_hit;
  logic [15:0] commit_xfer_cluster;
  logic [15:0] commit_xfer_energy;
  logic [2:0]  commit_xfer_shift;
  logic [7:0]  commit_xfer_clamp;
  logic [7:0]  commit_xfer_min_count;

  pfp_clock_gate u_gate_xfer (
    .clk         (apb_clk),
    .enable      (commit_start),
    .rst_n       (apb_rst_n),
    .test_enable (scan_en),
    .gclk        (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    if (!apb_rst_n) begin
      commit_xfer_enable <= 1'b0;
      commit_xfer_rows <= 9'd511;
      commit_xfer_hit <= 16'h0040;
      commit_xfer_cluster <= 16'h0020;
      commit_xfer_energy <= 16'h0100;
      commit_xfer_shift <= 3'd3;
      commit_xfer_clamp <= 8'h80;
      commit_xfer_min_count <= 8'h10;
    end else begin
      commit_xfer_enable <= stage_enable;
      commit_xfer_rows <= stage_rows;
      commit_xfer_hit <= stage_hit;
      commit_xfer_cluster <= stage_cluster;
      commit_xfer_energy <= stage_energy;
      commit_xfer_shift <= stage_shift;
      commit_xfer_clamp <= stage_clamp;
      commit_xfer_min_count <= stage_min_count;
    end
  end

  // REQUEST
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      commit_req <= 1'b0;
    end else if (commit_start) begin
      commit_req <= 1'b1;
    end else if (commit_ack_sync) begin
      commit_req <= 1'b0;
    end
  end

  assign commit_busy = commit_req | commit_ack_sync;

  pfp_sync u_sync_req (
    .clk (core_clk),
    .d   (commit_req),
    .q   (commit_req_sync)
  );

  pfp_sync u_sync_ack (
    .clk (apb_clk),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  // CORE COPY
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    SEND
  } state_t;

  state_t      state;
  logic        capture;
  logic        copy_clk;
  logic [15:0] held_hit;
  logic [15:0] held_cluster;
  logic [15:0] held_energy;
  logic [2:0]  held_shift;
  logic [7:0]  held_clamp;
  logic [7:0]  held_min_count;

  assign capture = (state == IDLE) & commit_req_sync & ~commit_ack;

  pfp_clock_gate u_gate_copy (
    .clk         (core_clk),
    .enable      (capture),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!core_rst_n) begin
      held_enable <= 1'b0;
      held_rows <= 9'd511;
      held_hit <= 16'h0040;
      held_cluster <= 16'h0020;
      held_energy <= 16'h0100;
      held_shift <= 3'd3;
      held_clamp <= 8'h80;
      held_min_count <= 8'h10;
    end else begin
      held_enable <= commit_xfer_enable;
      held_rows <= commit_xfer_rows;
      held_hit <= commit_xfer_hit;
      held_cluster <= commit_xfer_cluster;
      held_energy <= commit_xfer_energy;
      held_shift <= commit_xfer_shift;
      held_clamp <= commit_xfer_clamp;
      held_min_count <= commit_xfer_min_count;
    end
  end

  // BROADCAST
  logic [3:0] quiet;
  logic [2:0] step;
  logic       apply_pending;

  assign apply_ready = apply_pending & (state == IDLE);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      quiet <= 4'd0;
      step <= 3'd0;
      apply_pending <= 1'b0;
      commit_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      case (state)
        WAIT: begin
          if (pending_any) begin
            quiet <= 4'd0;
          end else if (quiet == 4'(QUIET_CLOCKS)) begin
            state <= SEND;
            step <= 3'd0;
          end else begin
            quiet <= quiet + 4'd1;
          end
        end
        SEND: begin
          step <= step + 3'd1;
          cfg_valid <= (step < 3'(SETTING_WRITES));
          if (step == 3'(SEND_STEPS - 1)) begin
            state <= IDLE;
            apply_pending <= 1'b1;
            commit_ack <= 1'b1;
          end
        end
        default: begin  // IDLE
          if (capture) begin
            state <= WAIT;
            quiet <= 4'd0;
          end else if (!commit_req_sync) begin
            commit_ack <= 1'b0;
          end
          if (apply_taken) begin
            apply_pending <= 1'b0;
          end
        end
      endcase
    end
  end

  // Settings write bus addresses
  always_ff @(posedge core_clk) begin
    cfg_addr <= step;
    case (step)
      3'd0: cfg_data <= held_hit;
      3'd1: cfg_data <= held_cluster;
      3'd2: cfg_data <= held_energy;
      3'd3: cfg_data <= {held_clamp, 5'd0, held_shift};
      default: cfg_data <= {8'd0, held_min_count};
    endcase
  end

endmodule
