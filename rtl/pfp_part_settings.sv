// Settings shadow registers, the active copy of each stage and apply tracking.
module pfp_part_settings (
  input  logic        clk,
  input  logic        pin_rst_n,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        frame_open,
  input  logic        frame_apply,
  input  logic        row_start,
  input  logic        row_accept,
  input  logic        second_idle,
  input  logic        threshold_load,
  input  logic        energy_load,
  output logic        row_apply,
  output logic [15:0] hit_threshold,
  output logic [7:0]  min_count,
  output logic [2:0]  filter_shift,
  output logic [7:0]  filter_clamp,
  output logic [15:0] cluster_threshold,
  output logic [15:0] energy_recip,
  output logic        pending
);

  // PIN REGISTERS
  logic        write_valid;
  logic [2:0]  write_address;
  logic [15:0] write_data;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= cfg_addr;
    write_data    <= cfg_data;
  end

  // SHADOW REGISTERS
  logic [4:0]  shadow_clk;
  logic [15:0] shadow_hit;
  logic [15:0] shadow_cluster;
  logic [15:0] shadow_energy;
  logic [2:0]  shadow_shift;
  logic [7:0]  shadow_clamp;
  logic [7:0]  shadow_min;

  for (genvar address = 0; address < 5; address++) begin : g_shadow
    pfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & (write_address == 3'(address))),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .gclk        (shadow_clk[address])
    );
  end

  always_ff @(posedge shadow_clk[0]) begin
    if (!rst_n) begin
      shadow_hit <= 16'h0040;
    end else begin
      shadow_hit <= write_data;
    end
  end

  always_ff @(posedge shadow_clk[1]) begin
    if (!rst_n) begin
      shadow_cluster <= 16'h0020;
    end else begin
      shadow_cluster <= write_data;
    end
  end

  always_ff @(posedge shadow_clk[2]) begin
    if (!rst_n) begin
      shadow_energy <= 16'h0100;
    end else begin
      shadow_energy <= write_data;
    end
  end

  always_ff @(posedge shadow_clk[3]) begin
    if (!rst_n) begin
      shadow_shift <= 3'd3;
      shadow_clamp <= 8'h80;
    end else begin
      shadow_shift <= write_data[2:0];
      shadow_clamp <= write_data[15:8];
    end
  end

  always_ff @(posedge shadow_clk[4]) begin
    if (!rst_n) begin
      shadow_min <= 8'h10;
    end else begin
      shadow_min <= write_data[7:0];
    end
  end

  // APPLY TRACKING
  // The first pass and the baseline units take an applied set with the next
  // row they receive, the second pass with the next row stored. A partition
  // that holds no row loads both passes at once. The first pass must load
  // then too, because pending falls and the next broadcast may overwrite
  // the shadow registers before this partition receives a row.
  logic apply_now;
  logic apply_first;
  logic apply_store;
  logic first_load;
  logic at_once;

  assign apply_now  = frame_open & frame_apply;
  assign first_load = (row_start & (apply_first | apply_now)) | at_once;
  assign row_apply  = apply_store | apply_now;
  assign at_once    = apply_store & second_idle & ~row_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_first <= 1'b0;
      apply_store <= 1'b0;
      pending     <= 1'b0;
    end else begin
      apply_first <= ((apply_first & ~at_once) | apply_now) & ~row_start;
      apply_store <= apply_now ? ~row_accept : (apply_store & ~row_accept & ~at_once);
      pending     <= apply_now | (pending & ~energy_load & ~at_once);
    end
  end

  // ACTIVE COPIES
  logic first_clk;
  logic cluster_clk;
  logic energy_clk;

  pfp_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gclk        (first_clk)
  );

  pfp_clock_gate u_cluster_gate (
    .clk         (clk),
    .enable      (threshold_load | at_once),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gclk        (cluster_clk)
  );

  pfp_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (energy_load | at_once),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gclk        (energy_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      hit_threshold <= 16'h0040;
      min_count     <= 8'h10;
      filter_shift  <= 3'd3;
      filter_clamp  <= 8'h80;
    end else begin
      hit_threshold <= shadow_hit;
      min_count     <= shadow_min;
      filter_shift  <= shadow_shift;
      filter_clamp  <= shadow_clamp;
    end
  end

  always_ff @(posedge cluster_clk) begin
    if (!rst_n) begin
      cluster_threshold <= 16'h0020;
    end else begin
      cluster_threshold <= shadow_cluster;
    end
  end

  always_ff @(posedge energy_clk) begin
    if (!rst_n) begin
      energy_recip <= 16'h0100;
    end else begin
      energy_recip <= shadow_energy;
    end
  end

endmodule
