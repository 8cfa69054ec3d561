{
  "top": "txs_top",
  "files": [
    "rtl/common/txs_clock_gate.sv",
    "rtl/common/txs_config_crossing.sv",
    "rtl/common/txs_reset_sync.sv",
    "rtl/common/txs_ring_port.sv",
    "rtl/common/txs_sram_256x256.sv",
    "rtl/common/txs_sram_256x64.sv",
    "rtl/common/txs_sync.sv",
    "rtl/stream/txs_append.sv",
    "rtl/stream/txs_compact.sv",
    "rtl/stream/txs_ingress.sv",
    "rtl/stream/txs_line_fifo.sv",
    "rtl/stream/txs_pacing.sv",
    "rtl/stream/txs_packetizer.sv",
    "rtl/stream/txs_request.sv",
    "rtl/stream/txs_staging.sv",
    "rtl/stream/txs_stream.sv",
    "rtl/stream/txs_stream_regs.sv",
    "rtl/top/txs_bulk_buffer.sv",
    "rtl/top/txs_bulk_ingress.sv",
    "rtl/top/txs_dp_port.sv",
    "rtl/top/txs_drr.sv",
    "rtl/top/txs_egress.sv",
    "rtl/top/txs_packet_fifo.sv",
    "rtl/top/txs_reset_ctrl.sv",
    "rtl/top/txs_scheduler.sv",
    "rtl/top/txs_top.sv",
    "rtl/top/txs_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txs_top_tb",
    "files": [
      "tb/txs_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bulk +seed=2 +then=drr_pause",
      "+test=credits +seed=3 +then=full_rate",
      "+test=order +seed=5 +then=drr",
      "+test=ring +seed=6 +then=pacing",
      "+test=reset_core +seed=7",
      "+test=reset_ring +seed=8",
      "+test=reset_both +seed=9 +then=drr_turn",
      "+test=reset_crossing +seed=10 +verilator+rand+reset+2 +first_offset=11",
      "+test=power_up +seed=13 +order=core +verilator+rand+reset+2 +verilator+seed+115",
      "+test=power_up +seed=25 +order=ring +verilator+rand+reset+2 +verilator+seed+5",
      "+test=power_up +seed=27 +order=both +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "txs_stream"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txs_top.mk",
    "sdc": [
      "constraints/txs_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
