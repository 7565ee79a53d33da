{
  "top": "dm_tile",
  "files": [
    "rtl/dm_pkg.sv",
    "rtl/dm_clock_gate.sv",
    "rtl/dm_compressor.sv",
    "rtl/dm_booth.sv",
    "rtl/dm_matcher_lzc.sv",
    "rtl/dm_matcher_adder.sv",
    "rtl/dm_matcher.sv",
    "rtl/dm_preload.sv",
    "rtl/dm_slot_state.sv",
    "rtl/dm_packer.sv",
    "rtl/dm_recip_table.sv",
    "rtl/dm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dm_top_tb",
    "files": [
      "rtl/dm_sync_bit.sv",
      "rtl/dm_reset_sync.sv",
      "rtl/dm_sram_128x64.sv",
      "rtl/dm_regfile_64x64.sv",
      "rtl/dm_entry_clean.sv",
      "rtl/dm_field_extract.sv",
      "rtl/dm_feeder_lookup.sv",
      "rtl/dm_feeder_loader.sv",
      "rtl/dm_feeder.sv",
      "rtl/dm_status_counters.sv",
      "rtl/dm_table_port.sv",
      "rtl/dm_ahb_slave.sv",
      "rtl/dm_regs.sv",
      "rtl/dm_reset_pipeline.sv",
      "rtl/dm_broadcast.sv",
      "rtl/dm_reorder_write.sv",
      "rtl/dm_reorder_read.sv",
      "rtl/dm_reorder.sv",
      "rtl/dm_skid_buffer.sv",
      "rtl/dm_top.sv",
      "rtl/macros/fakeram7_128x64.sv",
      "rtl/macros/fakeregfile_64x64.sv",
      "tb/dm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=pulses",
      "+test=core_reset +seed=2",
      "+test=fab_reset +seed=3",
      "+test=status_reset",
      "+test=rewrite +seed=4",
      "+test=dirty",
      "+test=varied",
      "+test=ahb",
      "+test=starve +seed=5",
      "+test=fab_reset_commit +seed=6"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/dm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dm_tile/setup.tcl",
    "sdc": [
      "constraints/dm_tile.func.sdc"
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
