{
  "top": "ldpc_frontend",
  "files": [
    "rtl/common/ldpc_matrix.v",
    "rtl/common/ldpc_ram_256x128.v",
    "rtl/common/ldpc_clock_gate.v",
    "rtl/frontend/ldpc_frontend.v",
    "rtl/frontend/ldpc_frontend_accumulator.v",
    "rtl/frontend/ldpc_frontend_grant.v",
    "rtl/frontend/ldpc_frontend_rotator.v",
    "rtl/frontend/ldpc_frontend_sector.v",
    "rtl/frontend/ldpc_frontend_select.v",
    "rtl/frontend/ldpc_frontend_skid.v",
    "rtl/frontend/ldpc_frontend_staging.v",
    "rtl/frontend/ldpc_frontend_syndrome.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_tb",
    "files": [
      "rtl/common/ldpc_rf_64x64.v",
      "rtl/common/ldpc_sync.v",
      "rtl/engine/ldpc_engine.v",
      "rtl/engine/ldpc_engine_flip.v",
      "rtl/engine/ldpc_engine_load.v",
      "rtl/engine/ldpc_engine_rotate.v",
      "rtl/engine/ldpc_engine_slot.v",
      "rtl/engine/ldpc_engine_unload.v",
      "rtl/top/ldpc_bus_station.v",
      "rtl/top/ldpc_counters.v",
      "rtl/top/ldpc_dispatcher.v",
      "rtl/top/ldpc_done_queue.v",
      "rtl/top/ldpc_io_station.v",
      "rtl/top/ldpc_reset_sync.v",
      "rtl/top/ldpc_ring_bridge.v",
      "rtl/top/ldpc_ring_node.v",
      "rtl/top/ldpc_top.v",
      "tb/ldpc_bench_pkg.sv",
      "tb/ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/matrix.hex",
      "tests/cases/codewords.hex",
      "tests/cases/decode_cases.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random",
      "+test=workload",
      "+test=limit",
      "+test=settings",
      "+test=stall",
      "+test=pause",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=refill",
      "+test=framing",
      "+test=threshold"
    ],
    "instance": "dut.u_frontend"
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpc_decoder.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldpc_frontend/config.mk",
    "sdc": [
      "constraints/ldpc_frontend.sdc"
    ]
  },
  "goal": {
    "figure": "bench_data_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
