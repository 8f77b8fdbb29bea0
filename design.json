{
  "top": "eq_detector",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_controller.sv",
    "rtl/test_clock_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/input_trim.sv",
    "rtl/volterra_eq.sv",
    "rtl/eq_adapt.sv",
    "rtl/pattern_correct.sv",
    "rtl/branch_metric.sv",
    "rtl/acs.sv",
    "rtl/best_state.sv",
    "rtl/survivor.sv",
    "rtl/decision_stage.sv",
    "rtl/detector_loop.sv",
    "rtl/table_adapt.sv",
    "rtl/capture_fifo.sv",
    "rtl/capture_buffer.sv",
    "rtl/metric_histogram.sv",
    "rtl/system_memory_test.sv",
    "rtl/axi_slave.sv",
    "rtl/register_file.sv",
    "rtl/register_bridge.sv",
    "rtl/channel_registers.sv",
    "rtl/host_interface.sv",
    "rtl/eq_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ch",
      "period_ns": 12.195,
      "target_ns": 12.195
    },
    {
      "port": "clk_sys",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_axi",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_ch_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sys_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eq_detector_tb",
    "files": [
      "tb/eq_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=resets_bridge +seed=2 +verilator+rand+reset+2",
      "+test=resets_fifo +seed=3",
      "+test=frames +seed=4 +case=adapt,markers",
      "+test=collisions +seed=5 +case=basic",
      "+test=testmode +seed=6",
      "+test=cases +seed=7 +case=noisy,ties,stepping,saturation",
      "+test=fixed_reference +seed=8",
      "+test=freeze +seed=9",
      "+test=memory_test +seed=10",
      "+test=host_load +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_detector_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
