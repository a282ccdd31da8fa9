{
  "top": "cobarin_wrp",
  "files": [
    "rtl/wrp_sync.v",
    "rtl/wrp_reset_sync.v",
    "rtl/wrp_clock_gate.v",
    "rtl/wrp_sram_512x32.v",
    "rtl/wrp_sram_256x32.v",
    "rtl/wrp_map_in.v",
    "rtl/wrp_map_read.v",
    "rtl/wrp_map_filter.v",
    "rtl/wrp_addr.v",
    "rtl/wrp_lookup.v",
    "rtl/wrp_pixel_fifo.v",
    "rtl/wrp_fill.v",
    "rtl/wrp_cache.v",
    "rtl/wrp_interp.v",
    "rtl/wrp_out.v",
    "rtl/wrp_regs.v",
    "rtl/wrp_gate_ctrl.v",
    "rtl/cobarin_wrp.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_vid", "period_ns": 13.468, "target_ns": 13.468},
    {"port": "clk_cfg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_vid_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wrp_tb",
    "files": ["tb/wrp_model.sv", "tb/wrp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=registers", "+test=settings", "+test=bypass", "+test=corners",
                 "+test=slow_out", "+test=misses", "+test=overflow", "+test=map_lines", "+test=resets", "+test=vid_reset",
                 "+test=random +seed=1"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/wrp_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_mpixel_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
