{
  "top": "tmrx",
  "files": [
    "rtl/tmrx_baseband_repeater.sv",
    "rtl/tmrx_sync.sv",
    "rtl/tmrx_buffer_ownership.sv",
    "rtl/tmrx_loop_filter.sv",
    "rtl/tmrx_bit_synchronizer.sv",
    "rtl/tmrx_cic_comb.sv",
    "rtl/tmrx_cic_integrator.sv",
    "rtl/tmrx_cic_output.sv",
    "rtl/tmrx_cic_decimator.sv",
    "rtl/tmrx_costas_loop.sv",
    "rtl/tmrx_frame_synchronizer.sv",
    "rtl/tmrx_mixer.sv",
    "rtl/tmrx_sine_table.sv",
    "rtl/tmrx_subcarrier_nco.sv",
    "rtl/tmrx_channel_dsp.sv",
    "rtl/tmrx_channel_registers.sv",
    "rtl/tmrx_clock_gate.sv",
    "rtl/tmrx_config_apply.sv",
    "rtl/tmrx_frame_memory.sv",
    "rtl/tmrx_frame_reader.sv",
    "rtl/tmrx_frame_writer.sv",
    "rtl/tmrx_reset_sync.sv",
    "rtl/tmrx_status_snapshot.sv",
    "rtl/tmrx_channel.sv",
    "rtl/tmrx_clock_mux.sv",
    "rtl/tmrx_clock_or.sv",
    "rtl/tmrx_clock_switch.sv",
    "rtl/tmrx_source_guard.sv",
    "rtl/tmrx_prefix_add.sv",
    "rtl/tmrx_carry_save_add.sv",
    "rtl/tmrx_loop_gain.sv",
    "rtl/tmrx_carrier_filter.sv",
    "rtl/tmrx_four_input_add.sv",
    "rtl/tmrx_cordic_stage.sv",
    "rtl/tmrx_cordic.sv",
    "rtl/tmrx_fm_discriminator.sv",
    "rtl/tmrx_lock_detector.sv",
    "rtl/tmrx_demod.sv",
    "rtl/tmrx_frame_arbiter.sv",
    "rtl/tmrx_register_block.sv",
    "rtl/tmrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_wb",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_nb",
      "period_ns": 23.364,
      "target_ns": 23.364
    },
    {
      "port": "clk_host",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmrx_tb",
    "files": [
      "tb/tmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=narrowband +seed=2",
      "+test=fm +seed=3",
      "+test=longframe +seed=4",
      "+test=switch,west_follow,lockstep +seed=5,16,20",
      "+test=reset_core +seed=6",
      "+test=reset_host +seed=7",
      "+test=reset_both +seed=8",
      "+test=poll +seed=9",
      "+test=stalls +seed=10",
      "+test=narrowloop,rate,scan_clock,low_gain +seed=11,17,18,19",
      "+test=meet,apply_after_reset,disable_midframe,length_change,lock_apply +seed=12,13,14,15,21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmrx_top_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tmrx_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tmrx_wideband.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
