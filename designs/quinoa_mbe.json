{
  "top": "quinoa_mbe",
  "files": [
    "rtl/common/quinoa_sync.v",
    "rtl/common/quinoa_reset_sync.v",
    "rtl/common/quinoa_clock_gate.v",
    "rtl/lane/quinoa_accumulate.v",
    "rtl/lane/quinoa_bist.v",
    "rtl/lane/quinoa_interpolate.v",
    "rtl/lane/quinoa_lane_load_port.v",
    "rtl/lane/quinoa_normalize.v",
    "rtl/lane/quinoa_output_queue.v",
    "rtl/lane/quinoa_source_window.v",
    "rtl/lane/quinoa_sram.v",
    "rtl/lane/quinoa_swap.v",
    "rtl/lane/quinoa_tap_stepper.v",
    "rtl/lane/quinoa_window_address.v",
    "rtl/lane/quinoa_work_queue.v",
    "rtl/lane/quinoa_lane.v",
    "rtl/top/quinoa_ahb_slave.v",
    "rtl/top/quinoa_clock_root.v",
    "rtl/top/quinoa_coefficient_banks.v",
    "rtl/top/quinoa_dispatch.v",
    "rtl/top/quinoa_load_spine.v",
    "rtl/top/quinoa_pixel_merge.v",
    "rtl/top/quinoa_transform.v",
    "rtl/top/quinoa_transform_field.v",
    "rtl/top/quinoa_transform_pixel.v",
    "rtl/top/quinoa_mbe.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quinoa_mbe_tb",
    "files": [
      "tb/quinoa_mbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=correlated",
      "+test=idle",
      "+test=bist +sram_fault=4:5:0:0:*u_lane0.*g_bank[0].u_sram.u_macro",
      "+test=latency",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=commit",
      "+test=clamp",
      "+test=short_tiles",
      "+test=backpressure +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mbe.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "quinoa_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_rate_mpix_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
