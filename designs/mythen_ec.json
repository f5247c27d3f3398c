{
  "top": "mythen_ec",
  "files": [
    "rtl/mythen_pkg.sv",
    "rtl/mythen_sync.sv",
    "rtl/mythen_reset_sync.sv",
    "rtl/mythen_clock_gate.sv",
    "rtl/mythen_sram.sv",
    "rtl/leg_sequencer.sv",
    "rtl/leg_multiplier.sv",
    "rtl/leg_updater.sv",
    "rtl/leg_add4.sv",
    "rtl/leg_adder_tree.sv",
    "rtl/leg_coef_access.sv",
    "rtl/mythen_leg.sv",
    "rtl/ec_converter_port.sv",
    "rtl/ec_pass_control.sv",
    "rtl/ec_history.sv",
    "rtl/ec_window.sv",
    "rtl/ec_echo_subtract.sv",
    "rtl/ec_sign_store.sv",
    "rtl/ec_leg_control.sv",
    "rtl/ec_reg_bridge.sv",
    "rtl/ec_reg_core.sv",
    "rtl/mythen_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mythen_tb",
    "files": [
      "tb/mythen_tb_pkg.sv",
      "tb/mythen_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2",
      "+test=core_reset +seed=3 +reg_phase_ns=11.3",
      "+test=reg_reset +seed=4",
      "+test=handshake +seed=5 +reg_phase_ns=7.9",
      "+test=min_resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=min_resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +reg_phase_ns=15.1",
      "+test=taps +seed=8",
      "+test=freeze +seed=9",
      "+test=adapt +seed=10",
      "+test=test_mode +seed=11",
      "+test=stale_ack +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mythen_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "mythen_leg"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mythen_ec/setup.tcl",
    "sdc": [
      "constraints/mythen_ec/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
