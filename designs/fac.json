{
 "top": "fac",
 "files": [
  "rtl/fac_clock_gate.sv",
  "rtl/fac_key_ram.sv",
  "rtl/fac_count_ram.sv",
  "rtl/fac_lookup.sv",
  "rtl/fac_pending.sv",
  "rtl/fac_update.sv",
  "rtl/fac_sweep.sv",
  "rtl/fac_export.sv",
  "rtl/fac_slice.sv",
  "rtl/fac_sync.sv",
  "rtl/fac_reset.sv",
  "rtl/fac_ingress.sv",
  "rtl/fac_config.sv",
  "rtl/fac_hash.sv",
  "rtl/fac_compress42.sv",
  "rtl/fac_compress_row.sv",
  "rtl/fac_compress_tree.sv",
  "rtl/fac_prefix_adder.sv",
  "rtl/fac_admit.sv",
  "rtl/fac_bcast.sv",
  "rtl/fac_epoch.sv",
  "rtl/fac_merge_node.sv",
  "rtl/fac_merge.sv",
  "rtl/fac.sv"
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
   "model/fac_model_pkg.sv",
   "tb/fac_tb.sv"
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
   "+test=sweep_busy +seed=14",
   "+test=random +seed=10",
   "+test=admit +seed=13",
   "+test=pending +seed=12"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/fac_model_pkg.sv",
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
