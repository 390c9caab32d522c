{
  "top": "fairway_cmc",
  "files": [
    "rtl/lib/cmc_clock_mux.sv",
    "rtl/lib/cmc_reset_sync.sv",
    "rtl/lib/cmc_sram.sv",
    "rtl/lib/cmc_sync_2ff.sv",
    "rtl/slice/cmc_adder.sv",
    "rtl/slice/cmc_chunk_buffer.sv",
    "rtl/slice/cmc_config.sv",
    "rtl/slice/cmc_credit_counter.sv",
    "rtl/slice/cmc_dram_port.sv",
    "rtl/slice/cmc_ingress.sv",
    "rtl/slice/cmc_meta_cache.sv",
    "rtl/slice/cmc_read_path.sv",
    "rtl/slice/cmc_relocation.sv",
    "rtl/slice/cmc_request_queue.sv",
    "rtl/slice/cmc_response_link.sv",
    "rtl/slice/cmc_scheduler.sv",
    "rtl/slice/cmc_slice.sv",
    "rtl/slice/cmc_slot_locate.sv",
    "rtl/slice/cmc_write_beat.sv",
    "rtl/slice/cmc_write_buffer.sv",
    "rtl/top/cmc_apb_regs.sv",
    "rtl/top/cmc_cfg_bridge.sv",
    "rtl/top/cmc_host_ingress.sv",
    "rtl/top/cmc_mbist.sv",
    "rtl/top/cmc_rsp_arbiter.sv",
    "rtl/top/fairway_cmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fairway_cmc_tb",
    "files": [
      "tb/cmc_ref_pkg.sv",
      "tb/cmc_dram_model.sv",
      "tb/fairway_cmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=reset_transfer",
      "+test=relocation",
      "+test=errors",
      "+test=backpressure +seed=7",
      "+test=review_cases",
      "+test=model_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/cmc_ref_pkg.sv",
  "macros": [
    "cmc_slice",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fairway_cmc.tcl",
    "sdc": [
      "constraints/fairway_cmc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}