{
  "top": "longclaw_gtc",
  "files": [
    "rtl/kit/sky130/reset_sync.sv",
    "rtl/kit/sky130/clock_gate.sv",
    "rtl/kit/sky130/mem_pool_bank.sv",
    "rtl/kit/sky130/mem_fec_delay.sv",
    "rtl/kit/sky130/mem_port_table.sv",
    "rtl/gtc_frame_sync.sv",
    "rtl/gtc_descrambler.sv",
    "rtl/gtc_bip_check.sv",
    "rtl/fec_syndrome.sv",
    "rtl/fec_kes.sv",
    "rtl/fec_chien_forney.sv",
    "rtl/fec_compact.sv",
    "rtl/fec_rs_decoder.sv",
    "rtl/gtc_pcbd_parser.sv",
    "rtl/ploam_fifo.sv",
    "rtl/alloc_filter.sv",
    "rtl/gem_hec_decoder.sv",
    "rtl/gem_delineator.sv",
    "rtl/port_table.sv",
    "rtl/aes_field_pkg.sv",
    "rtl/aes_round_unit.sv",
    "rtl/aes_keystream.sv",
    "rtl/page_allocator.sv",
    "rtl/gem_stream_out.sv",
    "rtl/gem_boundary_bank.sv",
    "rtl/gem_boundary_table.sv",
    "rtl/gem_queue_read.sv",
    "rtl/gem_frame_queue.sv",
    "rtl/gem_reassembly.sv",
    "rtl/cfg_axi_lite.sv",
    "rtl/cfg_regs.sv",
    "rtl/longclaw_gtc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.86, "target_ns": 12.86},
    {"port": "clk_cfg", "period_ns": 25.72, "target_ns": 25.72}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "longclaw_gtc_tb",
    "files": ["tb/axi_lite_master.sv", "tb/longclaw_gtc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=fec", "+test=hec,tails", "+test=sync,slip", "+test=pcbd",
                 "+test=keyswitch", "+test=pool,burst,queue,backlog", "+test=reset_core", "+test=reset_cfg,reject",
                 "+test=axi", "+test=random", "+test=random2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/longclaw_gtc_func.sdc"]},
  "goal": {"figure": "bench_line_rate_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ITU-T G.984.3", "FIPS-197"]}
}
