{
  "top": "bbf",
  "files": [
    "rtl/bbf_pkg.sv",
    "rtl/bbf_crc_pkg.sv",
    "rtl/bbf.sv",
    "rtl/bbf_async_fifo.sv",
    "rtl/bbf_bank.sv",
    "rtl/bbf_banks.sv",
    "rtl/bbf_bbheader.sv",
    "rtl/bbf_carrier.sv",
    "rtl/bbf_carrier_core.sv",
    "rtl/bbf_carrier_side.sv",
    "rtl/bbf_clock_gate.sv",
    "rtl/bbf_clock_mux.sv",
    "rtl/bbf_config.sv",
    "rtl/bbf_core_reset.sv",
    "rtl/bbf_fifo_flush.sv",
    "rtl/bbf_gse_encap.sv",
    "rtl/bbf_ingress.sv",
    "rtl/bbf_link.sv",
    "rtl/bbf_link_ram.sv",
    "rtl/bbf_packer.sv",
    "rtl/bbf_queue_state.sv",
    "rtl/bbf_reader.sv",
    "rtl/bbf_reset_sync.sv",
    "rtl/bbf_scheduler.sv",
    "rtl/bbf_sync.sv",
    "rtl/bbf_sync_norst.sv",
    "rtl/bbf_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "dec_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "moda_clk",
      "period_ns": 15.15,
      "target_ns": 15.15
    },
    {
      "port": "modb_clk",
      "period_ns": 15.15,
      "target_ns": 15.15
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dec_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "moda_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "modb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbf_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/bbf_tb_pkg.sv",
      "tb/bbf_tb_config_pkg.sv",
      "tb/bbf_tb_scoreboard_pkg.sv",
      "tb/bbf_tb_carrier.sv",
      "tb/bbf_tb_ingress.sv",
      "tb/bbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=config",
      "+test=reset_dec",
      "+test=reset_core",
      "+test=reset_carrier",
      "+test=buffer",
      "+test=fill",
      "+test=fragments",
      "+test=ownership",
      "+test=long_frames",
      "+test=interface_rules"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bbf_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/bbf/setup.tcl",
    "sdc": [
      "constraints/bbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
