// Row buffers of the two readout groups with write priority and the read register.
module pfp_row_buffer (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data0,
  input  logic [63:0] write_data1,
  input  logic        read,
  input  logic        read_buffer,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  // ARBITRATION
  // Both buffers are written together, once every four clocks of a row.
  // A read that meets a write is issued on the next clock, which is always
  // free, and its data are registered two clocks after the request either way.
  logic       retry;
  logic       retry_buffer;
  logic [7:0] retry_address;
  logic       issue;
  logic       issue_buffer;
  logic [7:0] issue_address;
  logic       issued;
  logic       issued_buffer;

  assign issue         = retry | (read & ~write);
  assign issue_buffer  = retry ? retry_buffer : read_buffer;
  assign issue_address = retry ? retry_address : read_address;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      retry  <= 1'b0;
      issued <= 1'b0;
    end else begin
      retry  <= read & write;
      issued <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    retry_buffer  <= read_buffer;
    retry_address <= read_address;
    issued_buffer <= issue_buffer;
  end

  // MACROS
  logic [63:0] macro_data0;
  logic [63:0] macro_data1;

  pfp_rowbuf_ram u_rowbuf0 (
    .clk    (clk),
    .enable (write | (issue & ~issue_buffer)),
    .write  (write),
    .addr   (write ? write_address : issue_address),
    .wdata  (write_data0),
    .rdata  (macro_data0)
  );

  pfp_rowbuf_ram u_rowbuf1 (
    .clk    (clk),
    .enable (write | (issue & issue_buffer)),
    .write  (write),
    .addr   (write ? write_address : issue_address),
    .wdata  (write_data1),
    .rdata  (macro_data1)
  );

  // READ REGISTER
  always_ff @(posedge gated_clk) begin
    if (issued) begin
      read_data <= issued_buffer ? macro_data1 : macro_data0;
    end
  end

endmodule
