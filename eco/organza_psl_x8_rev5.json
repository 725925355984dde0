{
  "top": "organza_psl",
  "files": [
    "build/rev5/src/rtl/psl_sync.sv",
    "build/rev5/src/rtl/psl_reset_sync.sv",
    "build/rev5/src/rtl/psl_flush_sync.sv",
    "build/rev5/src/rtl/psl_clock_gate.sv",
    "build/rev5/src/rtl/psl_clock_mux.sv",
    "build/rev5/src/rtl/psl_occ_clock_or.sv",
    "build/rev5/src/rtl/psl_occ.sv",
    "build/rev5/src/rtl/psl_sram_256x128.sv",
    "build/rev5/src/rtl/psl_sram_256x64.sv",
    "build/rev5/src/rtl/psl_regfile_64x64.sv",
    "build/rev5/src/rtl/psl_crc8.sv",
    "build/rev5/src/rtl/psl_crc32.sv",
    "build/rev5/src/rtl/psl_async_fifo.sv",
    "build/rev5/src/rtl/psl_deframer.sv",
    "build/rev5/src/rtl/psl_unpacker.sv",
    "build/rev5/src/rtl/psl_link_rx.sv",
    "build/rev5/src/rtl/psl_align_pair.sv",
    "build/rev5/src/rtl/psl_align_bank.sv",
    "build/rev5/src/rtl/psl_align_tags.sv",
    "build/rev5/src/rtl/psl_align_head.sv",
    "build/rev5/src/rtl/psl_align.sv",
    "build/rev5/src/rtl/psl_decomp.sv",
    "build/rev5/src/rtl/psl_adder.sv",
    "build/rev5/src/rtl/psl_requant_loop.sv",
    "build/rev5/src/rtl/psl_requant_lane.sv",
    "build/rev5/src/rtl/psl_requant.sv",
    "build/rev5/src/rtl/psl_packer.sv",
    "build/rev5/src/rtl/psl_link_tx.sv",
    "build/rev5/src/rtl/psl_ahb_regs.sv",
    "build/rev5/src/rtl/psl_core_regs.sv",
    "build/rev5/src/rtl/organza_psl.sv"
  ],
  "inc": [],
  "defines": {
    "PSL_LANES": 8
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "link_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "organza_psl_tb",
    "files": [
      "build/rev5/src/tb/psl_tb_pkg.sv",
      "build/rev5/src/tb/organza_psl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=align",
      "+test=link",
      "+test=lagsweep",
      "+test=head",
      "+test=regs,irqdone,resetwindow",
      "+test=resets",
      "+test=coreload",
      "+test=history +seed=3",
      "+test=minreset +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=minreset +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=minreset +seed=3 +verilator+rand+reset+2 +verilator+seed+13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/psl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
