{
 "top": "lingcod_cxe",
 "files": [
  "rtl/common/cxe_pkg.sv",
  "rtl/common/cxe_clock_buffer.sv",
  "rtl/common/cxe_clock_gate.sv",
  "rtl/common/cxe_clock_mux.sv",
  "rtl/common/cxe_reset_sync.sv",
  "rtl/common/cxe_sram_256x128.sv",
  "rtl/common/cxe_sram_256x34.sv",
  "rtl/common/cxe_sram_64x256.sv",
  "rtl/common/cxe_sync.sv",
  "rtl/slice/cxe_bf16_round.sv",
  "rtl/slice/cxe_drain_scan.sv",
  "rtl/slice/cxe_fp32_add.sv",
  "rtl/slice/cxe_merge_adder.sv",
  "rtl/slice/cxe_merge_pipeline.sv",
  "rtl/slice/cxe_merge_table.sv",
  "rtl/slice/cxe_pack_flit_buffer.sv",
  "rtl/slice/cxe_packer.sv",
  "rtl/slice/cxe_record_queue.sv",
  "rtl/slice/cxe_row_buffer.sv",
  "rtl/slice/cxe_slice.sv",
  "rtl/slice/cxe_unpack_queue.sv",
  "rtl/slice/cxe_unpacker.sv",
  "rtl/slice/cxe_victim_buffer.sv",
  "rtl/top/cxe_branch.sv",
  "rtl/top/cxe_clocks.sv",
  "rtl/top/cxe_config_decoder.sv",
  "rtl/top/cxe_far_row_sink.sv",
  "rtl/top/cxe_host_hub.sv",
  "rtl/top/cxe_host_out.sv",
  "rtl/top/cxe_lane_fifo.sv",
  "rtl/top/cxe_merge_tap.sv",
  "rtl/top/cxe_net_in_steer.sv",
  "rtl/top/cxe_net_out_merge.sv",
  "rtl/top/cxe_output_stage.sv",
  "rtl/top/cxe_row_sink.sv",
  "rtl/top/cxe_staging_queue.sv",
  "rtl/top/lingcod_cxe.sv"
 ],
 "inc": [
  "rtl/common"
 ],
 "clocks": [
  {
   "port": "ref_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "test_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "ref_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "eng_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lingcod_cxe_tb",
  "files": [
   "tb/cxe_handshake_monitor.sv",
   "tb/lingcod_cxe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=slice_rate",
   "+test=same_key",
   "+test=recv_aggregate",
   "+test=vectors",
   "+test=resets",
   "+test=reset_min",
   "+test=config_flush",
   "+test=command_after_run_end",
   "+test=host_rate_four_lanes",
   "+test=short_runs",
   "+test=bypass"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/cxe_model.py",
 "macros": [
  "cxe_slice",
  "cxe_pll",
  "fakeram_256x128",
  "fakeram7_256x34",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lingcod_cxe/config.mk",
  "sdc": [
   "flow/constraints/lingcod_cxe.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}