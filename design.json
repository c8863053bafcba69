{
 "top": "sicd",
 "files": [
  "rtl/bank_arb.v",
  "rtl/canc_bits.v",
  "rtl/canc_gains.v",
  "rtl/canc_reest.v",
  "rtl/canc_replica.v",
  "rtl/canc_saturate.v",
  "rtl/canc_sub.v",
  "rtl/canc_top.v",
  "rtl/canc_value.v",
  "rtl/cfg_regs.v",
  "rtl/clock_gate.v",
  "rtl/corr_engine.v",
  "rtl/corr_feed.v",
  "rtl/corr_rank.v",
  "rtl/corr_search.v",
  "rtl/desp_code.v",
  "rtl/desp_despread.v",
  "rtl/desp_fetch.v",
  "rtl/desp_interp.v",
  "rtl/desp_loop.v",
  "rtl/desp_mult.v",
  "rtl/desp_rotate.v",
  "rtl/desp_round.v",
  "rtl/desp_sine.v",
  "rtl/desp_soft.v",
  "rtl/desp_top.v",
  "rtl/desp_window.v",
  "rtl/list_map.v",
  "rtl/out_stream.v",
  "rtl/renc_ram.v",
  "rtl/renc_rx.v",
  "rtl/seq_ctrl.v",
  "rtl/sicd.v",
  "rtl/smp_rx.v",
  "rtl/soft_buf.v",
  "rtl/soft_ram.v",
  "rtl/sync_2ff.v",
  "rtl/win_bank.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "sicd_tb",
  "files": [
   "tb/icg_lvt.v",
   "tb/sicd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset +seed=4",
   "+test=config",
   "+test=backpressure +seed=2",
   "+test=collide +seed=3",
   "+test=edges",
   "+test=decoder",
   "+test=timeout +seed=5",
   "+test=overrun",
   "+test=saturation",
   "+test=offset",
   "+test=review +random=76,189,224"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/sicd_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/sicd_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}