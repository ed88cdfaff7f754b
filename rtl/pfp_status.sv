// Core-side sticky status bits and saturating event counters.
module pfp_status #(
  parameter int HELD_BITS = 3  // bits of the held count that can be set
) (
  input  logic             clk,
  input  logic             rst_n,

  // Events
  input  logic             event_frame,
  input  logic             event_cut,
  input  logic             event_dropped,
  input  logic             event_short,
  input  logic [7:0]       event_skew,
  input  logic [7:0]       event_format,
  input  logic [7:0]       event_missing,
  input  logic [7:0][2:0]  sts_held,
  input  logic [7:0]       sts_pending,

  // Clears from the register port
  input  logic             clear_valid,
  input  logic [12:0]      clear_mask,

  output logic [6:0]       sticky,
  output logic [5:0][15:0] counter,
  output logic             pending_any
);

  localparam int STICKY_CUT = 0;
  localparam int STICKY_DROPPED = 1;
  localparam int STICKY_SKEW = 2;
  localparam int STICKY_FORMAT = 3;
  localparam int STICKY_MISSING = 4;
  localparam int STICKY_SHORT = 5;
  localparam int STICKY_HELD = 6;

  localparam int COUNT_FRAMES = 0;
  localparam int COUNT_CUT = 1;
  localparam int COUNT_DROPPED = 2;
  localparam int COUNT_MISSING = 3;
  localparam int COUNT_REJECTED = 4;
  localparam int COUNT_HELD = 5;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] sum;
    sum = 4'd0;
    for (int k = 0; k < 8; k++) begin
      sum = sum + 4'(bits[k]);
    end
    return sum;
  endfunction

  // PARTITION STATUS
  logic [7:0][HELD_BITS-1:0] held_seen;
  logic [7:0]      pending_seen;
  logic [5:0]      held_sum;

  for (genvar part = 0; part < 8; part++) begin : g_held
    always_ff @(posedge clk) begin
      held_seen[part] <= sts_held[part][HELD_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    pending_seen <= sts_pending;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_sum <= 6'd0;
      pending_any <= 1'b0;
    end else begin
      held_sum <= 6'(held_seen[0]) + 6'(held_seen[1]) + 6'(held_seen[2]) + 6'(held_seen[3])
                + 6'(held_seen[4]) + 6'(held_seen[5]) + 6'(held_seen[6]) + 6'(held_seen[7]);
      pending_any <= |pending_seen;
    end
  end

  // EVENT COUNTS
  logic [3:0] rejected_sum;
  logic [3:0] missing_sum;
  logic       frame_seen;
  logic       cut_seen;
  logic       dropped_seen;
  logic       short_seen;
  logic       skew_seen;
  logic       format_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejected_sum <= 4'd0;
      missing_sum <= 4'd0;
      frame_seen <= 1'b0;
      cut_seen <= 1'b0;
      dropped_seen <= 1'b0;
      short_seen <= 1'b0;
      skew_seen <= 1'b0;
      format_seen <= 1'b0;
    end else begin
      rejected_sum <= count_ones(event_skew | event_format);
      missing_sum <= count_ones(event_missing);
      frame_seen <= event_frame;
      cut_seen <= event_cut;
      dropped_seen <= event_dropped;
      short_seen <= event_short;
      skew_seen <= |event_skew;
      format_seen <= |event_format;
    end
  end

  // STICKY BITS
  logic [6:0] sticky_event;

  always_comb begin
    sticky_event = 7'd0;
    sticky_event[STICKY_CUT] = cut_seen;
    sticky_event[STICKY_DROPPED] = dropped_seen;
    sticky_event[STICKY_SKEW] = skew_seen;
    sticky_event[STICKY_FORMAT] = format_seen;
    sticky_event[STICKY_MISSING] = (missing_sum != 4'd0);
    sticky_event[STICKY_SHORT] = short_seen;
    sticky_event[STICKY_HELD] = (held_sum != 6'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 7'd0;
    end else if (clear_valid) begin
      sticky <= (sticky & ~clear_mask[6:0]) | sticky_event;
    end else begin
      sticky <= sticky | sticky_event;
    end
  end

  // COUNTERS
  // A clear meeting an event counts the event, so nothing is lost.
  logic [5:0][5:0]  increment;
  logic [5:0][15:0] base;
  logic [16:0]      total;
  logic [5:0][15:0] counter_next;

  always_comb begin
    increment[COUNT_FRAMES] = 6'(frame_seen);
    increment[COUNT_CUT] = 6'(cut_seen);
    increment[COUNT_DROPPED] = 6'(dropped_seen);
    increment[COUNT_MISSING] = 6'(missing_sum);
    increment[COUNT_REJECTED] = 6'(rejected_sum);
    increment[COUNT_HELD] = held_sum;
    for (int j = 0; j < 6; j++) begin
      base[j] = (clear_valid && clear_mask[7+j]) ? 16'd0 : counter[j];
      total = 17'(base[j]) + 17'(increment[j]);
      counter_next[j] = total[16] ? 16'hFFFF : total[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      counter <= counter_next;
    end
  end

endmodule
