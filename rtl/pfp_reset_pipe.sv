// Two registered stages that carry the synchronized core reset to the partitions.
module pfp_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic part_rst_n
);

  logic stage1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      part_rst_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      part_rst_n <= stage1;
    end
  end

endmodule
