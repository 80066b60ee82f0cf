{
  "top": "ascolite",
  "files": [
    "rtl/ascolite_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/scan_out_mux.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/process_monitor.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/reset_ctrl.sv",
    "rtl/spi_slave.sv",
    "rtl/regfile.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_fifo.sv",
    "rtl/merge.sv",
    "rtl/window.sv",
    "rtl/pair_gen.sv",
    "rtl/counter_bank.sv",
    "rtl/sector_totals.sv",
    "rtl/frame_timer.sv",
    "rtl/estimator.sv",
    "rtl/out_queue.sv",
    "rtl/out_tx.sv",
    "rtl/mbist.sv",
    "rtl/ascolite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_ascolite",
    "files": [
      "tb/tb_ascolite.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload+drain",
      "+test=virus",
      "+test=r1",
      "+test=r2",
      "+test=windows+offset_change",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=bist",
      "+test=counters+counter_reads",
      "+test=r7+watchdog_marker+watchdog_late+watchdog_clear",
      "+test=spi",
      "+test=freeze"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ascolite_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "process_monitor"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
