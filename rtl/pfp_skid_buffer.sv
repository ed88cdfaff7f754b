// Two-entry skid buffer that drives the output stream from registers.
module pfp_skid_buffer #(
  parameter int WIDTH = 131
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_load;

  assign in_ready = ~skid_valid;
  assign out_load = out_ready | ~out_valid;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (out_load) begin
      out_valid <= skid_valid | in_valid;
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // SKID REGISTER
  // The data is taken whenever the entry is free, so axis_tready steers only
  // the output register and its fanout stays at one register width.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

endmodule
