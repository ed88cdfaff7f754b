// Local maximum test and 3x3 cluster sum over the corrected rows, two centres a clock.
module pfp_cluster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic [5:0]  pair_index,
  input  logic        pair_above,
  input  logic        pair_below,
  input  logic        pair_bank,
  input  logic [31:0] upper_pair,
  input  logic [31:0] centre_pair,
  input  logic [31:0] lower_pair,
  input  logic [15:0] cluster_threshold,
  output logic        sum_valid,
  output logic [5:0]  sum_index,
  output logic        sum_bank,
  output logic [39:0] sums,
  output logic        busy
);

  // COLUMN SUMS
  // Column sums of the incoming pair, with absent rows left out.
  logic signed [17:0] column_sum [2];

  always_comb begin
    for (int column = 0; column < 2; column++) begin
      column_sum[column] = 18'($signed(centre_pair[16*column +: 16]));
      if (pair_above) begin
        column_sum[column] = column_sum[column] + 18'($signed(upper_pair[16*column +: 16]));
      end
      if (pair_below) begin
        column_sum[column] = column_sum[column] + 18'($signed(lower_pair[16*column +: 16]));
      end
    end
  end

  // PAIR REGISTERS
  // The held pair holds the centres (columns 2q and 2q+1), the left column is
  // 2q-1, and the incoming pair supplies column 2q+2.
  logic        held_valid;
  logic [5:0]  held_index;
  logic        held_bank;
  logic        held_above;
  logic        held_below;
  logic [31:0] held_upper;
  logic [31:0] held_centre;
  logic [31:0] held_lower;
  logic [15:0] left_upper;
  logic [15:0] left_centre;
  logic [15:0] left_lower;
  logic signed [17:0] sum_next [2];   // columns 2q+2, 2q+3 at the row sum
  logic signed [17:0] sum_pair [2];   // columns 2q, 2q+1
  logic signed [17:0] sum_left;       // column 2q-1

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_index  <= pair_index;
    held_bank   <= pair_bank;
    held_above  <= pair_above;
    held_below  <= pair_below;
    held_upper  <= upper_pair;
    held_centre <= centre_pair;
    held_lower  <= lower_pair;
    left_upper  <= held_upper[31:16];
    left_centre <= held_centre[31:16];
    left_lower  <= held_lower[31:16];
    sum_left    <= sum_pair[1];
    for (int column = 0; column < 2; column++) begin
      sum_next[column] <= column_sum[column];
      sum_pair[column] <= sum_next[column];
    end
  end

  // LOCAL MAXIMUM
  // Neighbours before the centre in raster order must be strictly lower,
  // those after it at most equal. An absent neighbour passes its test.
  logic signed [15:0] value_left;
  logic signed [15:0] value_right;
  logic               left_edge;
  logic               right_edge;
  logic               order;
  logic               upper_left;
  logic               upper_right;
  logic               centre_left;
  logic               centre_right;
  logic               lower_left;
  logic               lower_right;
  logic [1:0]         maximum;

  assign value_left  = $signed(held_centre[15:0]);
  assign value_right = $signed(held_centre[31:16]);
  assign left_edge   = held_index == 6'd0;
  assign right_edge  = held_index == 6'd63;
  assign order       = value_left >= value_right;

  assign upper_left   = (left_edge | (value_left > $signed(left_upper))) & (value_left > $signed(held_upper[15:0])) & (value_left > $signed(held_upper[31:16]));
  assign centre_left  = (left_edge | (value_left > $signed(left_centre))) & order;
  assign lower_left   = (left_edge | (value_left >= $signed(left_lower))) & (value_left >= $signed(held_lower[15:0])) & (value_left >= $signed(held_lower[31:16]));
  assign upper_right  = (value_right > $signed(held_upper[15:0])) & (value_right > $signed(held_upper[31:16])) & (right_edge | (value_right > $signed(upper_pair[15:0])));
  assign centre_right = ~order & (right_edge | (value_right >= $signed(centre_pair[15:0])));
  assign lower_right  = (value_right >= $signed(held_lower[15:0])) & (value_right >= $signed(held_lower[31:16])) & (right_edge | (value_right >= $signed(lower_pair[15:0])));

  assign maximum[0] = (~held_above | upper_left) & centre_left & (~held_below | lower_left) & (value_left >= $signed(cluster_threshold));
  assign maximum[1] = (~held_above | upper_right) & centre_right & (~held_below | lower_right) & (value_right >= $signed(cluster_threshold));

  logic       peak_valid;
  logic [5:0] peak_index;
  logic       peak_bank;
  logic [1:0] peak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    peak_index <= held_index;
    peak_bank  <= held_bank;
    peak <= maximum;
  end

  // ROW SUMS
  // Only a local maximum carries its sum on, so every other pixel counts 0.
  logic               peak_left_edge;
  logic               peak_right_edge;
  logic signed [18:0] middle;
  logic signed [19:0] sum_left_centre;
  logic signed [19:0] sum_right_centre;

  assign peak_left_edge   = peak_index == 6'd0;
  assign peak_right_edge  = peak_index == 6'd63;
  assign middle           = 19'(sum_pair[0]) + 19'(sum_pair[1]);
  assign sum_left_centre  = 20'(middle) + (peak_left_edge ? 20'sd0 : 20'(sum_left));
  assign sum_right_centre = 20'(middle) + (peak_right_edge ? 20'sd0 : 20'(sum_next[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= peak_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_index   <= peak_index;
    sum_bank    <= peak_bank;
    sums[19:0]  <= peak[0] ? sum_left_centre : 20'sd0;
    sums[39:20] <= peak[1] ? sum_right_centre : 20'sd0;
  end

  assign busy = held_valid | peak_valid | sum_valid;

endmodule
