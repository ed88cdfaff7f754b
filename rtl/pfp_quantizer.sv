// Quantizer: cluster sum times the photon-energy reciprocal, rounded to an 8-bit count.
module pfp_quantizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sum_valid,
  input  logic [5:0]  sum_index,
  input  logic        sum_bank,
  input  logic [39:0] sums,
  input  logic [15:0] energy_recip,
  output logic        count_valid,
  output logic [5:0]  count_index,
  output logic        count_bank,
  output logic [15:0] counts,
  output logic        busy
);

  // LOCAL RECIPROCAL
  // The settings register sits far from the two multipliers and drives
  // both, so a copy next to them keeps that wire out of the product stage.
  logic [15:0] energy_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_local <= 16'h0100;
    end else begin
      energy_local <= energy_recip;
    end
  end

  // PARTIAL PRODUCTS
  // The 20x16 product is split at bit 8 of the reciprocal, as in the
  // baseline unit, and the halves are added in the next stage.
  logic               product_valid;
  logic [5:0]         product_index;
  logic               product_bank;
  logic signed [27:0] product_low  [2];
  logic signed [27:0] product_high [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      count_valid   <= 1'b0;
    end else begin
      product_valid <= sum_valid;
      count_valid   <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index <= sum_index;
    product_bank  <= sum_bank;
    for (int centre = 0; centre < 2; centre++) begin
      product_low[centre]  <= 28'($signed(sums[20*centre +: 20]) * $signed({1'b0, energy_local[7:0]}));
      product_high[centre] <= 28'($signed(sums[20*centre +: 20]) * $signed({1'b0, energy_local[15:8]}));
    end
  end

  // ROUND AND SATURATE
  logic signed [35:0] total [2];
  logic        [7:0]  count [2];

  always_comb begin
    for (int centre = 0; centre < 2; centre++) begin
      total[centre] = 36'(product_low[centre]) + (36'(product_high[centre]) <<< 8) + 36'sd32768;
      if (total[centre][35]) begin
        count[centre] = 8'd0;
      end else if (total[centre][34:24] != 11'd0) begin
        count[centre] = 8'd255;
      end else begin
        count[centre] = total[centre][23:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    count_index <= product_index;
    count_bank  <= product_bank;
    counts      <= {count[1], count[0]};
  end

  assign busy = product_valid | count_valid;

endmodule
