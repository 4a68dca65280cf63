{
 "top": "road_matcher",
 "files": [
  "rtl/common/road_pkg.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sync_cell.sv",
  "rtl/tile/compare_array.sv",
  "rtl/tile/hit_decode.sv",
  "rtl/tile/layer_accum.sv",
  "rtl/tile/rank_output.sv",
  "rtl/tile/road_tile.sv",
  "rtl/tile/tile_config.sv",
  "rtl/tile/tile_input.sv",
  "rtl/tile/track_ranker.sv",
  "rtl/tile/track_store.sv",
  "rtl/tile/window_calc.sv",
  "rtl/top/bank_ram.sv",
  "rtl/top/binner.sv",
  "rtl/top/cand_output.sv",
  "rtl/top/event_table.sv",
  "rtl/top/hit_input.sv",
  "rtl/top/jtag_tap.sv",
  "rtl/top/march_bist.sv",
  "rtl/top/rank_merge.sv",
  "rtl/top/reader.sv",
  "rtl/top/ring_node.sv",
  "rtl/top/road_matcher.sv",
  "rtl/top/spine_stage.sv",
  "rtl/top/status_counters.sv",
  "rtl/top/test_control.sv",
  "rtl/top/track_input.sv",
  "rtl/top/track_loader.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "road_matcher_tb",
  "files": [
   "tb/road_matcher_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=mixed +seed=1",
   "+test=mixed +seed=2",
   "+test=overflow +seed=3",
   "+test=config +seed=4",
   "+test=resets +seed=5 +verilator+rand+reset+2",
   "+test=crossing +seed=6",
   "+test=applies +seed=10",
   "+test=held +seed=11",
   "+test=tap +seed=7",
   "+test=bist +seed=8",
   "+test=bist +seed=9 +fault=5,77,13"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/road_model.py",
 "macros": [
  "fakeram_256x64",
  "road_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/road_matcher/config.mk",
  "sdc": [
   "constraints/road_matcher/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_event_interval_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}