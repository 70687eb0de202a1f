{
  "top": "calicut_mud",
  "files": [
    "rtl/common/mud_clock_gate.sv",
    "rtl/common/mud_reset_sync.sv",
    "rtl/common/mud_sram_256x64.sv",
    "rtl/common/mud_sync.sv",
    "rtl/slice/mud_buffer_ctrl.sv",
    "rtl/slice/mud_cmac.sv",
    "rtl/slice/mud_desc_deserializer.sv",
    "rtl/slice/mud_filter.sv",
    "rtl/slice/mud_llr.sv",
    "rtl/slice/mud_out_fifo.sv",
    "rtl/slice/mud_out_port.sv",
    "rtl/slice/mud_pilot_corr.sv",
    "rtl/slice/mud_qr_noise.sv",
    "rtl/slice/mud_qr_result.sv",
    "rtl/slice/mud_qr_seq.sv",
    "rtl/slice/mud_qr_store.sv",
    "rtl/slice/mud_recip.sv",
    "rtl/slice/mud_sic.sv",
    "rtl/slice/mud_sic_stage.sv",
    "rtl/slice/mud_slice_ctrl.sv",
    "rtl/slice/mud_slice_input.sv",
    "rtl/slice/mud_slot_buffer.sv",
    "rtl/slice/mud_slot_reader.sv",
    "rtl/slice/mud_slice.sv",
    "rtl/top/mud_ahb_slave.sv",
    "rtl/top/mud_bus_stage.sv",
    "rtl/top/mud_config_regs.sv",
    "rtl/top/mud_core_config.sv",
    "rtl/top/mud_dealer.sv",
    "rtl/top/mud_deskew.sv",
    "rtl/top/mud_feed_fifo.sv",
    "rtl/top/mud_handshake.sv",
    "rtl/top/mud_merge_node.sv",
    "rtl/top/mud_reset_ctrl.sv",
    "rtl/top/mud_skid_buffer.sv",
    "rtl/top/mud_status_counters.sv",
    "rtl/top/calicut_mud.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "calicut_mud_tb",
    "files": [
      "tb/calicut_mud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +case=base_workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=feeds +seed=1",
      "+test=feeds +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=config +seed=1",
      "+test=cases +case=base_unbiased,base_corner,base_short",
      "+test=counter_error,feed_gap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/detector.py",
  "macros": [
    "fakeram_256x64",
    "mud_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/calicut_mud/config.mk",
    "sdc": [
      "constraints/calicut_mud.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
