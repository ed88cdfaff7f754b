{
  "top": "pfp_top",
  "files": [
    "rtl/pfp_clock_gate.sv",
    "rtl/pfp_rowbuf_ram.sv",
    "rtl/pfp_window_ram.sv",
    "rtl/pfp_count_ram.sv",
    "rtl/pfp_recip_rom.sv",
    "rtl/pfp_baseline_unit.sv",
    "rtl/pfp_first_pass.sv",
    "rtl/pfp_input_stage.sv",
    "rtl/pfp_row_queue.sv",
    "rtl/pfp_row_buffer.sv",
    "rtl/pfp_sub_table.sv",
    "rtl/pfp_part_settings.sv",
    "rtl/pfp_pass_control.sv",
    "rtl/pfp_window.sv",
    "rtl/pfp_cluster.sv",
    "rtl/pfp_quantizer.sv",
    "rtl/pfp_count_buffer.sv",
    "rtl/pfp_count_out.sv",
    "rtl/pfp_part.sv",
    "rtl/pfp_sync.sv",
    "rtl/pfp_reset_sync.sv",
    "rtl/pfp_reset_pipe.sv",
    "rtl/pfp_input_bank.sv",
    "rtl/pfp_frame_ctrl.sv",
    "rtl/pfp_merge_fifo.sv",
    "rtl/pfp_merge.sv",
    "rtl/pfp_skid_buffer.sv",
    "rtl/pfp_apb_regs.sv",
    "rtl/pfp_settings_xfer.sv",
    "rtl/pfp_status_xfer.sv",
    "rtl/pfp_status.sv",
    "rtl/pfp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfp_tb",
    "files": [
      "tb/pfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=settings",
      "+test=faults",
      "+test=stall",
      "+test=commits",
      "+test=skew",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=transfer_apb",
      "+test=transfer_core"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "pfp_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfp_top/config.mk",
    "sdc": [
      "flow/pfp_top/constraints/pfp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": 72
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}