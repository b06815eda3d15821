{
  "top": "eqt",
  "files": [
    "rtl/eqt_pkg.sv",
    "rtl/eqt_sync.sv",
    "rtl/eqt_reset_sync.sv",
    "rtl/eqt_clock_gate.sv",
    "rtl/eqt_sram_2p256x32.sv",
    "rtl/eqt_sram_2p256x16.sv",
    "rtl/eqt_mbist_compare.sv",
    "rtl/eqt_mbist_station.sv",
    "rtl/eqt_mbist.sv",
    "rtl/eqt_rx_align.sv",
    "rtl/eqt_ring_node.sv",
    "rtl/eqt_regs_sync.sv",
    "rtl/eqt_lane.sv",
    "rtl/eqt_tap_proc.sv",
    "rtl/eqt_search_corr.sv",
    "rtl/eqt_tx_history.sv",
    "rtl/eqt_deskew.sv",
    "rtl/eqt_export.sv",
    "rtl/eqt_sequencer.sv",
    "rtl/eqt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "rx_clk0",
      "period_ns": 69.44,
      "target_ns": 69.44
    },
    {
      "port": "rx_clk1",
      "period_ns": 69.44,
      "target_ns": 69.44
    },
    {
      "port": "rx_clk2",
      "period_ns": 69.44,
      "target_ns": 69.44
    },
    {
      "port": "rx_clk3",
      "period_ns": 69.44,
      "target_ns": 69.44
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "eqt_tb",
    "files": [
      "tb/eqt_model_pkg.sv",
      "tb/eqt_tb_pkg.sv",
      "tb/mbist/eqt_mbist_model_pkg.sv",
      "tb/mbist/eqt_mbist_pkg.sv",
      "tb/eqt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=settings",
      "+test=window",
      "+test=sets",
      "+test=resets",
      "+test=clocks",
      "+test=faults",
      "+test=strobe",
      "+test=onsets",
      "+test=rephase",
      "+test=start_check",
      "+test=mbist +mbist_fault_test=2 +mbist_fault=coupling +mbist_macro=5 +mbist_address=150 +mbist_bit=12"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/eqt_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eqt/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 20.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
