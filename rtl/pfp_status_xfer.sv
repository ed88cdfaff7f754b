// Free-running status copy from the core to the register port, with clears going back.
module pfp_status_xfer (
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,

  // Register port side
  input  logic [12:0]      clear_request,   // sticky bits, then counters
  output logic [6:0]       copy_sticky,
  output logic [5:0][15:0] copy_counter,
  output logic             copy_pending,

  // Core side
  input  logic [6:0]       live_sticky,
  input  logic [5:0][15:0] live_counter,
  input  logic             live_pending,
  output logic             clear_valid,
  output logic [12:0]      clear_mask
);

  // HANDSHAKE
  logic        status_req;
  logic        status_ack;
  logic        status_req_sync;
  logic        status_ack_sync;
  logic [12:0] status_clear;      // clears sent with the open request
  logic [12:0] clear_waiting;     // clears written since it opened
  logic        launch;
  logic        arrive;

  pfp_sync u_sync_req (
    .clk (core_clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  pfp_sync u_sync_ack (
    .clk (apb_clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  assign launch = ~status_req & ~status_ack_sync;
  assign arrive = status_req & status_ack_sync;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      status_req <= 1'b0;
      status_clear <= 13'd0;
      clear_waiting <= 13'd0;
    end else if (launch) begin
      status_req <= 1'b1;
      status_clear <= clear_waiting | clear_request;
      clear_waiting <= 13'd0;
    end else begin
      status_req <= status_req & ~arrive;
      clear_waiting <= clear_waiting | clear_request;
    end
  end

  // REGISTER PORT COPY
  // A field cleared after the open request was launched keeps its local
  // zero, because the returning snapshot was taken before that clear.
  logic [6:0]  status_snapshot_sticky;
  logic [5:0][15:0] status_snapshot_counter;
  logic        status_snapshot_pending;
  logic [12:0] keep_local;

  assign keep_local = clear_waiting | clear_request;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      copy_sticky <= 7'd0;
      copy_counter <= '0;
      copy_pending <= 1'b0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (clear_request[i]) begin
          copy_sticky[i] <= 1'b0;
        end else if (arrive && !keep_local[i]) begin
          copy_sticky[i] <= status_snapshot_sticky[i];
        end
      end
      for (int j = 0; j < 6; j++) begin
        if (clear_request[7+j]) begin
          copy_counter[j] <= 16'd0;
        end else if (arrive && !keep_local[7+j]) begin
          copy_counter[j] <= status_snapshot_counter[j];
        end
      end
      if (arrive) begin
        copy_pending <= status_snapshot_pending;
      end
    end
  end

  // CORE SNAPSHOT
  // The clears are taken into a core register first and applied on the next
  // clock, together with the snapshot, so only held data crosses.
  logic        clear_capture;
  logic        clear_taken;
  logic [12:0] clear_core;

  assign clear_capture = status_req_sync & ~status_ack & ~clear_taken;

  always_ff @(posedge core_clk) begin
    if (clear_capture) begin
      clear_core <= status_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_taken <= 1'b0;
      status_ack <= 1'b0;
    end else begin
      clear_taken <= clear_capture;
      if (clear_taken) begin
        status_ack <= 1'b1;
      end else if (!status_req_sync) begin
        status_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear_taken) begin
      for (int i = 0; i < 7; i++) begin
        status_snapshot_sticky[i] <= live_sticky[i] & ~clear_core[i];
      end
      for (int j = 0; j < 6; j++) begin
        status_snapshot_counter[j] <= clear_core[7+j] ? 16'd0 : live_counter[j];
      end
      status_snapshot_pending <= live_pending;
    end
  end

  assign clear_valid = clear_taken;
  assign clear_mask = clear_core;

endmodule
