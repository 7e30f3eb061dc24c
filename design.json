{
  "top": "frc_sampler",
  "files": [
    "rtl/frc_clock_gate.sv",
    "rtl/frc_reset_sync.sv",
    "rtl/frc_sram_256x256.sv",
    "rtl/frc_sram_64x256.sv",
    "rtl/frc_fill_port.sv",
    "rtl/frc_tile_loader.sv",
    "rtl/frc_bank_pair.sv",
    "rtl/frc_kernel_port.sv",
    "rtl/frc_kernel_queue.sv",
    "rtl/frc_sequencer.sv",
    "rtl/frc_address_unit.sv",
    "rtl/frc_row_select.sv",
    "rtl/frc_vertical_filter.sv",
    "rtl/frc_horizontal_filter.sv",
    "rtl/frc_blender.sv",
    "rtl/frc_output_packer.sv",
    "rtl/frc_registers.sv",
    "rtl/frc_sampler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "frc_sampler_tb",
    "files": [
      "tb/frc_tb_pkg.sv",
      "tb/frc_sampler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=limits",
      "+test=size_change",
      "+test=registers",
      "+test=commit",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=framing",
      "+test=cases",
      "+test=realign"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/frc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frc_sampler.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
