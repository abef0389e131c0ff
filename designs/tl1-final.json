{
  "top": "tl1",
  "files": [
    "rtl/tl1_pkg.sv",
    "rtl/rev/final/tl1_rev_pkg.sv",
    "rtl/tl1.sv",
    "rtl/tl1_bank.sv",
    "rtl/tl1_bank_arbiter.sv",
    "rtl/tl1_bank_slice.sv",
    "rtl/tl1_bank_texel_select.sv",
    "rtl/tl1_bank_write_buffer.sv",
    "rtl/tl1_clock_gate.sv",
    "rtl/tl1_clock_wrapper.sv",
    "rtl/tl1_fill_port.sv",
    "rtl/tl1_fill_table.sv",
    "rtl/tl1_forward.sv",
    "rtl/tl1_head_queue.sv",
    "rtl/tl1_lane_merge.sv",
    "rtl/tl1_miss_queue.sv",
    "rtl/tl1_regs.sv",
    "rtl/tl1_request_register.sv",
    "rtl/tl1_reset_tree.sv",
    "rtl/tl1_scheduler.sv",
    "rtl/tl1_sram_128x64.sv",
    "rtl/tl1_sram_256x128.sv",
    "rtl/tl1_sram_rf128x64.sv",
    "rtl/tl1_startup.sv",
    "rtl/tl1_status.sv",
    "rtl/tl1_tag.sv",
    "rtl/tl1_tag_alloc.sv",
    "rtl/tl1_tag_fifo.sv",
    "rtl/tl1_tag_fill.sv",
    "rtl/tl1_tag_lookup.sv",
    "rtl/tl1_tag_ram.sv",
    "rtl/tl1_tag_skid.sv",
    "rtl/tl1_tag_state.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tl1_tb",
    "files": [
      "tb/tl1_tb_pkg.sv",
      "tb/tl1_tb_axi_master.sv",
      "tb/tl1_tb_filter.sv",
      "tb/tl1_tb_l2.sv",
      "tb/tl1_tb_monitor.sv",
      "tb/tl1_tb_requester.sv",
      "tb/tl1_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=stress +seed=4",
      "+test=stress +seed=5",
      "+test=review +seed=6",
      "+test=limits +seed=7",
      "+test=resets +seed=8",
      "+test=registers +seed=9",
      "+test=cases +seed=10",
      "+test=fill_rate +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tl1_model.py",
  "macros": [
    "tl1_tag",
    "tl1_bank",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/platform.tcl",
    "sdc": [
      "constraints/tl1.func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
