{
  "top": "pfe_top",
  "files": [
    "rtl/pfe_pkg.sv",
    "rtl/pfe_sync.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_sram_256x128.sv",
    "rtl/pfe_sram_256x64.sv",
    "rtl/pfe_wr_table.sv",
    "rtl/pfe_csa_tree.sv",
    "rtl/pfe_mul_csa.sv",
    "rtl/pfe_square_csa.sv",
    "rtl/pfe_pair_hash.sv",
    "rtl/pfe_force_pipe.sv",
    "rtl/pfe_chain_stage.sv",
    "rtl/pfe_regfile.sv",
    "rtl/pfe_match_unit.sv",
    "rtl/pfe_match_stage.sv",
    "rtl/pfe_slots.sv",
    "rtl/pfe_pair_scheduler.sv",
    "rtl/pfe_return_port.sv",
    "rtl/pfe_result_stage.sv",
    "rtl/pfe_tile.sv",
    "rtl/pfe_reset_sync.sv",
    "rtl/pfe_cfg_port.sv",
    "rtl/pfe_cfg_bridge.sv",
    "rtl/pfe_registers.sv",
    "rtl/pfe_controller.sv",
    "rtl/pfe_ie_port.sv",
    "rtl/pfe_flit_buffer.sv",
    "rtl/pfe_link_rx.sv",
    "rtl/pfe_link_tx.sv",
    "rtl/pfe_bead_store.sv",
    "rtl/pfe_feeder.sv",
    "rtl/pfe_return_fifo.sv",
    "rtl/pfe_merge.sv",
    "rtl/pfe_force_store.sv",
    "rtl/pfe_output.sv",
    "rtl/pfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "tb/pfe_tb_protocol.sv",
      "tb/pfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=normal",
      "+test=workload",
      "+test=counts_small",
      "+test=counts_large",
      "+test=distinct",
      "+test=link",
      "+test=reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers",
      "+test=review",
      "+test=credits",
      "+test=rate_normal"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pfe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "pfe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfe_top.mk",
    "sdc": [
      "constraints/pfe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
