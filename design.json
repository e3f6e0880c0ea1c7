{
  "top": "clu_top",
  "files": [
    "rtl/clu_pkg.sv",
    "rtl/clu_arbiter.sv",
    "rtl/clu_axi_slave.sv",
    "rtl/clu_buf_ram.sv",
    "rtl/clu_buffer_read.sv",
    "rtl/clu_buffer_write.sv",
    "rtl/clu_carry_save.sv",
    "rtl/clu_clock_buf.sv",
    "rtl/clu_clock_gate.sv",
    "rtl/clu_clock_mux.sv",
    "rtl/clu_clock_reset.sv",
    "rtl/clu_counters.sv",
    "rtl/clu_join.sv",
    "rtl/clu_join_capture.sv",
    "rtl/clu_join_engine.sv",
    "rtl/clu_join_groups.sv",
    "rtl/clu_join_link_queue.sv",
    "rtl/clu_lane.sv",
    "rtl/clu_lane_multiplier.sv",
    "rtl/clu_north_band.sv",
    "rtl/clu_registers.sv",
    "rtl/clu_reset_sync.sv",
    "rtl/clu_shape_ram.sv",
    "rtl/clu_strip.sv",
    "rtl/clu_strip_accumulate.sv",
    "rtl/clu_strip_close_queue.sv",
    "rtl/clu_strip_merge.sv",
    "rtl/clu_strip_prefix_count.sv",
    "rtl/clu_strip_run_finder.sv",
    "rtl/clu_strip_skid.sv",
    "rtl/clu_strip_sum_tree.sv",
    "rtl/clu_sync.sv",
    "rtl/clu_table_port.sv",
    "rtl/clu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_rd",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rd_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clu_tb",
    "files": [
      "model/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.sv",
      "model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "model/clu_model.sv",
      "model/clu_model_stimulus.sv",
      "tb/clu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=merge +seed=2",
      "+test=join +seed=3",
      "+test=live +seed=4",
      "+test=frames +seed=5",
      "+test=stall +seed=6",
      "+test=shape +seed=7",
      "+test=axi +seed=8",
      "+test=reset +seed=9",
      "+test=reset_transfer +seed=10",
      "+test=reset_random +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=soak +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/clu_model.sv",
  "macros": [
    "clu_strip",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/clu_top.mk",
    "sdc": [
      "constraints/clu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
