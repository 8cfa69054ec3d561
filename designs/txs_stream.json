{
  "top": "txs_stream",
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
    "rtl/stream/txs_stream_regs.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txs_stream_tb",
    "files": [
      "tb/txs_stream_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stuffing +seed=2 +then=wrap",
      "+test=backpressure +seed=3 +saturate",
      "+test=grants +seed=4",
      "+test=pacing_low +seed=6 +then=pacing_high",
      "+test=registers +seed=8 +then=random",
      "+test=reset_core +seed=9",
      "+test=reset_ring +seed=10",
      "+test=reset_both +seed=11 +verilator+rand+reset+2 +first_offset=11",
      "+test=power_up +seed=2 +order=core +verilator+rand+reset+2 +verilator+seed+18",
      "+test=power_up +seed=13 +order=ring +verilator+rand+reset+2 +verilator+seed+5",
      "+test=power_up +seed=14 +order=both +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txs_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txs_stream.mk",
    "sdc": [
      "constraints/txs_stream.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
