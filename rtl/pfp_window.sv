// Window memory of two corrected rows and the column group registers of the second pass.
module pfp_window (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        read,
  input  logic [5:0]  read_address,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic        group_load,
  input  logic [15:0] subtrahend,
  input  logic [63:0] lower_raw,
  output logic [31:0] upper_pair,
  output logic [31:0] centre_pair,
  output logic [31:0] lower_pair
);

  // MACRO
  logic [63:0] read_data;
  logic [31:0] lower_low;
  logic [31:0] lower_high;

  pfp_window_ram u_window (
    .clk   (clk),
    .read  (read),
    .raddr (read_address),
    .rdata (read_data),
    .write (write),
    .waddr (write_address),
    .wdata ({lower_high, lower_low})
  );

  // READ REGISTERS
  // The row above is read one clock before the centre row, so its word is
  // delayed by one register to meet the centre word at the group register.
  logic [63:0] upper_word;
  logic [15:0] subtrahend_word;

  always_ff @(posedge gated_clk) begin
    upper_word      <= read_data;
    subtrahend_word <= subtrahend;
  end

  // CORRECTION
  logic [63:0] corrected;

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      logic signed [16:0] difference;
      difference = $signed({lower_raw[16*pixel+15], lower_raw[16*pixel +: 16]}) - $signed({subtrahend_word[15], subtrahend_word});
      if (difference > 17'sd32767) begin
        corrected[16*pixel +: 16] = 16'h7FFF;
      end else if (difference < -17'sd32768) begin
        corrected[16*pixel +: 16] = 16'h8000;
      end else begin
        corrected[16*pixel +: 16] = difference[15:0];
      end
    end
  end

  // GROUP REGISTERS
  // The low half feeds the pair stream. One clock after a load it takes the
  // high half, so both column pairs leave through the same register.
  logic [31:0] upper_high;
  logic [31:0] centre_high;

  always_ff @(posedge gated_clk) begin
    upper_high  <= upper_word[63:32];
    centre_high <= read_data[63:32];
    lower_high  <= corrected[63:32];
    if (group_load) begin
      upper_pair  <= upper_word[31:0];
      centre_pair <= read_data[31:0];
      lower_low   <= corrected[31:0];
    end else begin
      upper_pair  <= upper_high;
      centre_pair <= centre_high;
      lower_low   <= lower_high;
    end
  end

  assign lower_pair = lower_low;

endmodule
