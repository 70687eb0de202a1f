{
  "top": "calicut_mud",
  "files": [
    "build/rtl-final/common/mud_clock_gate.sv",
    "build/rtl-final/common/mud_reset_sync.sv",
    "build/rtl-final/common/mud_sram_256x64.sv",
    "build/rtl-final/common/mud_sync.sv",
    "build/rtl-final/slice/mud_buffer_ctrl.sv",
    "build/rtl-final/slice/mud_cmac.sv",
    "build/rtl-final/slice/mud_desc_deserializer.sv",
    "build/rtl-final/slice/mud_filter.sv",
    "build/rtl-final/slice/mud_llr.sv",
    "build/rtl-final/slice/mud_midamble_corr.sv",
    "build/rtl-final/slice/mud_out_fifo.sv",
    "build/rtl-final/slice/mud_out_port.sv",
    "build/rtl-final/slice/mud_pilot_corr.sv",
    "build/rtl-final/slice/mud_qr_noise.sv",
    "build/rtl-final/slice/mud_qr_result.sv",
    "build/rtl-final/slice/mud_qr_seq.sv",
    "build/rtl-final/slice/mud_qr_store.sv",
    "build/rtl-final/slice/mud_recip.sv",
    "build/rtl-final/slice/mud_sic.sv",
    "build/rtl-final/slice/mud_sic_stage.sv",
    "build/rtl-final/slice/mud_slice_ctrl.sv",
    "build/rtl-final/slice/mud_slice_input.sv",
    "build/rtl-final/slice/mud_slot_buffer.sv",
    "build/rtl-final/slice/mud_slot_reader.sv",
    "build/rtl-final/slice/mud_sqrt.sv",
    "build/rtl-final/slice/mud_slice.sv",
    "build/rtl-final/top/mud_ahb_slave.sv",
    "build/rtl-final/top/mud_bus_stage.sv",
    "build/rtl-final/top/mud_config_regs.sv",
    "build/rtl-final/top/mud_core_config.sv",
    "build/rtl-final/top/mud_dealer.sv",
    "build/rtl-final/top/mud_deskew.sv",
    "build/rtl-final/top/mud_feed_fifo.sv",
    "build/rtl-final/top/mud_handshake.sv",
    "build/rtl-final/top/mud_merge_node.sv",
    "build/rtl-final/top/mud_reset_ctrl.sv",
    "build/rtl-final/top/mud_skid_buffer.sv",
    "build/rtl-final/top/mud_status_counters.sv",
    "build/rtl-final/top/calicut_mud.sv"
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
      "+test=workload +case=final_workload",
      "+test=backpressure +seed=1 +case=final_workload",
      "+test=backpressure +seed=2 +case=final_workload",
      "+test=feeds +seed=1 +case=final_workload",
      "+test=feeds +seed=2 +case=final_workload",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=config +seed=1 +case=final_workload",
      "+test=cases +case=final_rotation,final_phases",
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
