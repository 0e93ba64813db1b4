{
  "top": "amo_top",
  "files": [
    "rtl/common/amo_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sram_64x64.sv",
    "rtl/common/sram_32x46.sv",
    "rtl/slice/alu_lane.sv",
    "rtl/slice/open_order.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/key_check.sv",
    "rtl/slice/age_pick.sv",
    "rtl/slice/hazard_lookup.sv",
    "rtl/slice/staging_merge.sv",
    "rtl/slice/pending_table.sv",
    "rtl/slice/rmw_engine.sv",
    "rtl/slice/slice_mbist.sv",
    "rtl/slice/amo_slice.sv",
    "rtl/top/request_queue.sv",
    "rtl/top/msg_parser.sv",
    "rtl/top/element_dist.sv",
    "rtl/top/completion_unit.sv",
    "rtl/top/axi_port.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/tap_ctrl.sv",
    "rtl/top/mbist_top.sv",
    "rtl/top/amo_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amo_tb",
    "files": [
      "tb/msg_driver.sv",
      "tb/axi_responder.sv",
      "tb/reg_host.sv",
      "tb/tap_driver.sv",
      "tb/amo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/sizes.hex",
      "tests/cases/keys.hex",
      "tests/cases/init.hex",
      "tests/cases/beats.hex",
      "tests/cases/completions.hex",
      "tests/cases/memory.hex",
      "tests/cases/registers.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slicepeak",
      "+test=portrate",
      "+test=hazards",
      "+test=backpressure",
      "+test=keys",
      "+test=core_reset",
      "+test=regs",
      "+test=tap_reset",
      "+test=bist +key_ram_coupling=17",
      "+test=framing",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amo_model.py",
  "macros": [
    "amo_slice",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/physical.mk",
    "sdc": [
      "constraints/amo_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
