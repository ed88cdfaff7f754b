// Baseline unit: row mean of the photon-free pixels and the drift filter update.
module pfp_baseline_unit #(
  parameter int LANES     = 1,
  parameter int MAX_COUNT = 64
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                sample_valid,
  input  logic                segment_first,
  input  logic                segment_last,
  input  logic [16*LANES-1:0] samples,
  input  logic [LANES-1:0]    keep,
  input  logic [7:0]          min_count,
  input  logic [2:0]          shift,
  input  logic [7:0]          clamp,
  output logic [19:0]         baseline,
  output logic                subtrahend_valid,
  output logic [15:0]         subtrahend,
  output logic                held
);

  localparam int COUNT_WIDTH = $clog2(MAX_COUNT + 1);
  localparam int SUM_WIDTH   = 16 + $clog2(MAX_COUNT);
  localparam int TOTAL_WIDTH = SUM_WIDTH + 16;

  // CLOCK GATE
  logic       gated_clk;
  logic [4:0] stage_valid;  // recip, multiply, round, clamp, update

  pfp_clock_gate u_gate (
    .clk         (clk),
    .enable      (sample_valid | (|stage_valid)),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], sample_valid & segment_last};
    end
  end

  // ACCUMULATE
  // Sum and count run free while the gate is open: a cycle without a sample
  // adds zero, so the final values stay put until the pipeline has used them.
  logic signed [SUM_WIDTH-1:0]   sum;
  logic        [COUNT_WIDTH-1:0] count;
  logic signed [SUM_WIDTH-1:0]   contribution;
  logic        [COUNT_WIDTH-1:0] increment;
  logic                          restart;

  always_comb begin
    contribution = '0;
    increment    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sample_valid & keep[lane]) begin
        contribution = contribution + SUM_WIDTH'($signed(samples[16*lane +: 16]));
        increment    = increment + 1'b1;
      end
    end
  end

  assign restart = sample_valid & segment_first;

  always_ff @(posedge gated_clk) begin
    sum   <= (restart ? '0 : sum) + contribution;
    count <= (restart ? '0 : count) + increment;
  end

  // RECIPROCAL
  logic [15:0] recip_value;
  logic [15:0] recip;
  logic        hold;

  pfp_recip_rom #(
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_recip (
    .count (count),
    .recip (recip_value)
  );

  always_ff @(posedge gated_clk) begin
    recip <= recip_value;
    hold  <= (count == '0) | (8'(count) < min_count);
  end

  // MULTIPLY
  // The 24x16 product is split at bit 8 of the reciprocal into two partial
  // products, which are added in the next stage with the rounding constant.
  logic signed [SUM_WIDTH+7:0] product_low;
  logic signed [SUM_WIDTH+7:0] product_high;

  always_ff @(posedge gated_clk) begin
    product_low  <= (SUM_WIDTH+8)'(sum * $signed({1'b0, recip[7:0]}));
    product_high <= (SUM_WIDTH+8)'(sum * $signed({1'b0, recip[15:8]}));
  end

  // ROUND AND SATURATE
  logic signed [TOTAL_WIDTH-12:0] scaled;
  logic signed [19:0]             mean;

  assign scaled = (TOTAL_WIDTH-11)'((TOTAL_WIDTH'(product_low) + (TOTAL_WIDTH'(product_high) <<< 8) + TOTAL_WIDTH'(1024)) >>> 11);

  always_ff @(posedge gated_clk) begin
    if (scaled > (TOTAL_WIDTH-11)'(524287)) begin
      mean <= 20'sh7FFFF;
    end else if (scaled < -(TOTAL_WIDTH-11)'(524288)) begin
      mean <= -20'sh80000;
    end else begin
      mean <= scaled[19:0];
    end
  end

  // CLAMP
  logic signed [20:0] difference;
  logic signed [20:0] limit;
  logic signed [12:0] step;

  assign difference = 21'(mean) - 21'($signed(baseline));
  assign limit      = $signed({9'd0, clamp, 4'd0});

  always_ff @(posedge gated_clk) begin
    if (difference > limit) begin
      step <= limit[12:0];
    end else if (difference < -limit) begin
      step <= -limit[12:0];
    end else begin
      step <= difference[12:0];
    end
  end

  // UPDATE
  // The baseline register also runs free: outside the update cycle it adds
  // zero, which leaves it unchanged.
  logic signed [12:0] applied_step;
  logic signed [20:0] updated;
  logic signed [19:0] source;
  logic signed [16:0] rounded;

  assign applied_step = (stage_valid[4] & ~hold) ? (step >>> shift) : 13'sd0;
  assign updated      = 21'($signed(baseline)) + 21'(applied_step);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      baseline <= '0;
    end else if (updated > 21'sd524287) begin
      baseline <= 20'h7FFFF;
    end else if (updated < -21'sd524288) begin
      baseline <= 20'h80000;
    end else begin
      baseline <= updated[19:0];
    end
  end

  // SUBTRAHEND
  assign source           = hold ? $signed(baseline) : mean;
  assign rounded          = 17'((21'(source) + 21'sd8) >>> 4);
  assign subtrahend       = (rounded > 17'sd32767) ? 16'h7FFF : rounded[15:0];
  assign subtrahend_valid = stage_valid[4];
  assign held             = stage_valid[4] & hold;

endmodule
