{
  "top": "sf_slice",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_bits_pkg.sv",
    "rtl/sf_secded_pkg.sv",
    "rtl/sf_ack_ram.sv",
    "rtl/sf_bi_queue.sv",
    "rtl/sf_birsp_queue.sv",
    "rtl/sf_bist.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_entry_change.sv",
    "rtl/sf_fifo.sv",
    "rtl/sf_gated_fifo.sv",
    "rtl/sf_head_fifo.sv",
    "rtl/sf_intake.sv",
    "rtl/sf_lookup.sv",
    "rtl/sf_result_out.sv",
    "rtl/sf_secded_decode.sv",
    "rtl/sf_secded_encode.sv",
    "rtl/sf_sequencer.sv",
    "rtl/sf_slice.sv",
    "rtl/sf_update.sv",
    "rtl/sf_way_ram.sv",
    "rtl/sf_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pleat_sf_tb",
    "files": [
      "rtl/psf_axi_regs.sv",
      "rtl/psf_bi_crossbar.sv",
      "rtl/psf_bisnp_buffer.sv",
      "rtl/psf_core_regs.sv",
      "rtl/psf_core_resets.sv",
      "rtl/psf_dedup_port.sv",
      "rtl/psf_event_counter.sv",
      "rtl/psf_frame_slice.sv",
      "rtl/psf_host_port.sv",
      "rtl/psf_queue.sv",
      "rtl/psf_request_crossbar.sv",
      "rtl/psf_request_lane.sv",
      "rtl/psf_request_queue.sv",
      "rtl/psf_response_crossbar.sv",
      "rtl/psf_response_lane.sv",
      "rtl/psf_result_port.sv",
      "rtl/psf_rr_arbiter.sv",
      "rtl/sf_clock_div.sv",
      "rtl/sf_reset_sync.sv",
      "rtl/pleat_sf.sv",
      "tb/sf_ref_model.sv",
      "tb/pleat_sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=same_set",
      "+test=evict_split",
      "+test=conflict",
      "+test=birsp",
      "+test=bist",
      "+test=resets",
      "+test=regs",
      "+test=commit_hold",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/setup.tcl",
    "sdc": [
      "constraints/sf_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
