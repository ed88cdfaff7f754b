// Window memory: 64 words of 64 bits, one read and one write port.
module pfp_window_ram (
  input  logic        clk,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
