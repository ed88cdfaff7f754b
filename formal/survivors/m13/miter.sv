module miter (
  input logic        clk,
  input logic        rst_n,
  input logic        write,
  input logic [7:0]  write_address,
  input logic [63:0] write_data0,
  input logic [63:0] write_data1,
  input logic        read,
  input logic        read_buffer,
  input logic [7:0]  read_address
);

  // ROW BUFFERS
  // The pass clock runs from a launch until five clocks after it, so within
  // the window checked here it has the edges of the core clock.
  logic [63:0] read_data;
  logic [63:0] read_data_mutant;

  pfp_row_buffer u_real (
    .clk           (clk),
    .gated_clk     (clk),
    .rst_n         (rst_n),
    .write         (write),
    .write_address (write_address),
    .write_data0   (write_data0),
    .write_data1   (write_data1),
    .read          (read),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  pfp_row_buffer_mutant u_mutant (
    .clk           (clk),
    .gated_clk     (clk),
    .rst_n         (rst_n),
    .write         (write),
    .write_address (write_address),
    .write_data0   (write_data0),
    .write_data1   (write_data1),
    .read          (read),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .read_data     (read_data_mutant)
  );

  // HISTORY
  logic [2:0] read_history = 3'd0;
  logic [3:0] reset_history = 4'd0;
  logic       last_write = 1'b0;
  logic       last_buffer;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    read_history  <= {read_history[1:0], read};
    reset_history <= {reset_history[2:0], rst_n};
    last_write    <= write;
    last_buffer   <= read_buffer;
    started       <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // SCHEDULE OF THE DRIVERS
  // Reads come from launches (busy and phase 0, so never on two clocks in a
  // row) and keep their group for the next clock. Writes are four beats apart.
`ifndef NO_SCHEDULE
  always_comb begin
    if (rst_n && reset_history[0]) begin
      assume (!(read && read_history[0]));
      if (read_history[0])
        assume (read_buffer == last_buffer);
    end
    assume (!(write && last_write));
  end
`endif

  // CHECKS
  // The window takes the word at its group load, three clocks after the read.
  always_comb begin
    if (read_history[2] && (&reset_history[2:0]) && rst_n)
      assert (read_data == read_data_mutant);
  end

  always_comb begin
    cover (read_history[1] && (&reset_history[1:0]) && rst_n && read_data != read_data_mutant);
  end

endmodule
