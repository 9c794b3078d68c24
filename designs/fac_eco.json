{
 "top": "fac",
 "files": [
  "build/eco/src/rtl/fac_clock_gate.sv",
  "build/eco/src/rtl/fac_key_ram.sv",
  "build/eco/src/rtl/fac_count_ram.sv",
  "build/eco/src/rtl/fac_lookup.sv",
  "build/eco/src/rtl/fac_pending.sv",
  "build/eco/src/rtl/fac_update.sv",
  "build/eco/src/rtl/fac_sweep.sv",
  "build/eco/src/rtl/fac_export.sv",
  "build/eco/src/rtl/fac_slice.sv",
  "build/eco/src/rtl/fac_sync.sv",
  "build/eco/src/rtl/fac_reset.sv",
  "build/eco/src/rtl/fac_ingress.sv",
  "build/eco/src/rtl/fac_config.sv",
  "build/eco/src/rtl/fac_hash.sv",
  "build/eco/src/rtl/fac_compress42.sv",
  "build/eco/src/rtl/fac_compress_row.sv",
  "build/eco/src/rtl/fac_compress_tree.sv",
  "build/eco/src/rtl/fac_prefix_adder.sv",
  "build/eco/src/rtl/fac_admit.sv",
  "build/eco/src/rtl/fac_bcast.sv",
  "build/eco/src/rtl/fac_epoch.sv",
  "build/eco/src/rtl/fac_merge_node.sv",
  "build/eco/src/rtl/fac_merge.sv",
  "build/eco/src/rtl/fac.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "fac_tb",
  "files": [
   "build/eco/src/model/fac_model_pkg.sv",
   "build/eco/src/tb/fac_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=heavy +seed=2",
   "+test=bypass +seed=3",
   "+test=insert +seed=4",
   "+test=full +seed=5",
   "+test=epoch +seed=6",
   "+test=config +seed=7",
   "+test=reset +seed=8",
   "+test=reset +seed=9",
   "+test=random +seed=10",
   "+test=admit +seed=13",
   "+test=pending +seed=12"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/model/fac_model_pkg.sv",
 "macros": [
  "fac_slice",
  "fakeram7_64x256",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/fac_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_ingress_mpps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Performance Evaluation of High Speed Compressors for High Speed Multipliers Using 90nm Technology",
   "Design and Implementation of 32-bit Wallace Multiplier using Compressors and Various Adders"
  ]
 }
}
