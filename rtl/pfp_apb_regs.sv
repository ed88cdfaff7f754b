// APB3 register file with the staging registers, commit and status read-out.
module pfp_apb_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // APB3
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  // Staging registers
  output logic             stage_enable,
  output logic [8:0]       stage_rows,       // FRAME_ROWS - 1
  output logic [15:0]      stage_hit,
  output logic [15:0]      stage_cluster,
  output logic [15:0]      stage_energy,
  output logic [2:0]       stage_shift,
  output logic [7:0]       stage_clamp,
  output logic [7:0]       stage_min_count,

  // Commit
  output logic             commit_start,
  input  logic             commit_busy,

  // Status copy
  input  logic [6:0]       status_sticky,
  input  logic [5:0][15:0] status_counter,
  input  logic             status_pending,
  output logic [12:0]      status_clear      // sticky bits, then counters
);

  localparam logic [31:0] DESIGN_ID = 32'h5046_5031;

  // ADDRESS DECODE
  logic [9:0] word;
  logic       is_id;
  logic       is_ctrl;
  logic       is_commit;
  logic       is_hit;
  logic       is_cluster;
  logic       is_energy;
  logic       is_filter;
  logic       is_min_count;
  logic       is_status;
  logic [5:0] is_counter;
  logic       mapped;
  logic       access_write;
  logic       refused;

  assign word = paddr[11:2];
  assign is_id = (word == 10'h000);
  assign is_ctrl = (word == 10'h001);
  assign is_commit = (word == 10'h002);
  assign is_hit = (word == 10'h004);
  assign is_cluster = (word == 10'h005);
  assign is_energy = (word == 10'h006);
  assign is_filter = (word == 10'h007);
  assign is_min_count = (word == 10'h008);
  assign is_status = (word == 10'h010);

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      is_counter[j] = (word == 10'(17 + j));
    end
  end

  assign mapped = is_id | is_ctrl | is_commit | is_hit | is_cluster | is_energy | is_filter
                | is_min_count | is_status | (|is_counter);
  assign refused = ~mapped | (pwrite & is_id) | (pwrite & is_commit & commit_busy);

  // The response is decided one clock ahead and registered, so the access
  // phase only uses registers and the write obeys the same decision. It is
  // decided again in every waiting cycle, because an access that starts in
  // reset sees its setup phase while pready is still low.
  assign access_write = psel & penable & pready & pwrite & ~pslverr;

  // STAGING REGISTERS
  logic ctrl_clk;
  logic hit_clk;
  logic cluster_clk;
  logic energy_clk;
  logic filter_clk;
  logic min_count_clk;

  pfp_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (access_write & is_ctrl),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (ctrl_clk)
  );

  pfp_clock_gate u_gate_hit (
    .clk         (clk),
    .enable      (access_write & is_hit),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (hit_clk)
  );

  pfp_clock_gate u_gate_cluster (
    .clk         (clk),
    .enable      (access_write & is_cluster),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (cluster_clk)
  );

  pfp_clock_gate u_gate_energy (
    .clk         (clk),
    .enable      (access_write & is_energy),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (energy_clk)
  );

  pfp_clock_gate u_gate_filter (
    .clk         (clk),
    .enable      (access_write & is_filter),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (filter_clk)
  );

  pfp_clock_gate u_gate_min_count (
    .clk         (clk),
    .enable      (access_write & is_min_count),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (min_count_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      stage_enable <= 1'b0;
      stage_rows <= 9'd511;
    end else begin
      stage_enable <= pwdata[0];
      stage_rows <= pwdata[24:16];
    end
  end

  always_ff @(posedge hit_clk) begin
    if (!rst_n) begin
      stage_hit <= 16'h0040;
    end else begin
      stage_hit <= pwdata[15:0];
    end
  end

  always_ff @(posedge cluster_clk) begin
    if (!rst_n) begin
      stage_cluster <= 16'h0020;
    end else begin
      stage_cluster <= pwdata[15:0];
    end
  end

  always_ff @(posedge energy_clk) begin
    if (!rst_n) begin
      stage_energy <= 16'h0100;
    end else begin
      stage_energy <= pwdata[15:0];
    end
  end

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      stage_shift <= 3'd3;
      stage_clamp <= 8'h80;
    end else begin
      stage_shift <= pwdata[2:0];
      stage_clamp <= pwdata[15:8];
    end
  end

  always_ff @(posedge min_count_clk) begin
    if (!rst_n) begin
      stage_min_count <= 8'h10;
    end else begin
      stage_min_count <= pwdata[7:0];
    end
  end

  // COMMIT AND CLEARS
  assign commit_start = access_write & is_commit & pwdata[0];

  always_comb begin
    status_clear[6:0] = (access_write & is_status) ? pwdata[6:0] : 7'd0;
    status_clear[12:7] = access_write ? is_counter : 6'd0;
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (is_id) begin
      read_data = DESIGN_ID;
    end
    if (is_ctrl) begin
      read_data = {7'd0, stage_rows, 15'd0, stage_enable};
    end
    if (is_commit) begin
      read_data = {30'd0, status_pending, commit_busy};
    end
    if (is_hit) begin
      read_data = {16'd0, stage_hit};
    end
    if (is_cluster) begin
      read_data = {16'd0, stage_cluster};
    end
    if (is_energy) begin
      read_data = {16'd0, stage_energy};
    end
    if (is_filter) begin
      read_data = {16'd0, stage_clamp, 5'd0, stage_shift};
    end
    if (is_min_count) begin
      read_data = {24'd0, stage_min_count};
    end
    if (is_status) begin
      read_data = {25'd0, status_sticky};
    end
    for (int j = 0; j < 6; j++) begin
      if (is_counter[j]) begin
        read_data = {16'd0, status_counter[j]};
      end
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata <= 32'd0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      prdata <= (psel & ~pwrite) ? read_data : 32'd0;
      pready <= 1'b1;
      pslverr <= psel & refused;
    end
  end

endmodule
