{
  "top": "iksano_roi",
  "files": [
    "rtl/bank_queue.v",
    "rtl/bank_switch.v",
    "rtl/booth_recoder.v",
    "rtl/carry_save_adder.v",
    "rtl/clock_gate.v",
    "rtl/conv_array.v",
    "rtl/core_reset.v",
    "rtl/detection_decoder.v",
    "rtl/mac_unit.v",
    "rtl/map_builder.v",
    "rtl/map_port.v",
    "rtl/operand_stage.v",
    "rtl/pixel_ingest.v",
    "rtl/register_adapter.v",
    "rtl/register_file.v",
    "rtl/requant_lane.v",
    "rtl/requantizer.v",
    "rtl/reset_sync.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sync_cell.v",
    "rtl/tile_sequencer.v",
    "rtl/tracker.v",
    "rtl/weight_ingest.v",
    "rtl/writeback.v",
    "rtl/iksano_roi.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iksano_roi_tb",
    "files": [
      "tb/models/sram_probe_pkg.sv",
      "tb/iksano_roi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=requant",
      "+test=decoder",
      "+test=tracker",
      "+test=map",
      "+test=stream",
      "+test=mapport",
      "+test=registers",
      "+test=reset_port",
      "+test=reset_frame",
      "+test=reset_cross",
      "+test=error_irq"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/iksano_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iksano_roi_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_pixel_group",
    "claimed": 288
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}