{
  "top": "cmmb_sync",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_select.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/byte_output.sv",
    "rtl/cmmb_sync.sv",
    "rtl/cordic_angle.sv",
    "rtl/correlator.sv",
    "rtl/decoder_domain.sv",
    "rtl/decoder_regs.sv",
    "rtl/domain_control.sv",
    "rtl/ldpc_check_state_access.sv",
    "rtl/ldpc_cnu.sv",
    "rtl/ldpc_code_rom.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/ldpc_edge_buffer.sv",
    "rtl/ldpc_posterior_access.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/peak_divider.sv",
    "rtl/peak_unit.sv",
    "rtl/pilot_power.sv",
    "rtl/pilot_rom.sv",
    "rtl/pilot_search.sv",
    "rtl/ring_bridge_fast.sv",
    "rtl/ring_domain_port.sv",
    "rtl/ring_node.sv",
    "rtl/sample_domain.sv",
    "rtl/sample_regs.sv",
    "rtl/slot_deinterleaver.sv",
    "rtl/slot_response_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_decoder",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_ring",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_decoder_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cmmb_sync_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/cmmb_sync_tb_pkg.sv",
      "tb/byte_sink.sv",
      "tb/fft_source.sv",
      "tb/power_manager.sv",
      "tb/ring_master.sv",
      "tb/sample_source.sv",
      "tb/slot_buffer_model.sv",
      "tb/cmmb_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=reset_sweep +seed=3",
      "+test=restop +seed=4",
      "+test=slot_complete +seed=5",
      "+test=reset_in_request +seed=6",
      "+test=pilot +seed=7",
      "+test=edge +seed=8",
      "+test=registers +seed=9",
      "+test=slot +seed=10",
      "+test=reset_assert +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ldpc.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "slot_decode_ms",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
