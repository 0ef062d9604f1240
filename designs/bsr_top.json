{
  "top": "bsr_top",
  "files": [
    "rtl/bsr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sine_rom.sv",
    "rtl/sample_cond.sv",
    "rtl/mix_lane.sv",
    "rtl/decimator.sv",
    "rtl/carrier_tracker.sv",
    "rtl/channel_config.sv",
    "rtl/preamble_buffer.sv",
    "rtl/cal_memory.sv",
    "rtl/antenna_channel.sv",
    "rtl/adc_fifo.sv",
    "rtl/adc_lane.sv",
    "rtl/clock_delay.sv",
    "rtl/clock_gen.sv",
    "rtl/clock_mux.sv",
    "rtl/combiner.sv",
    "rtl/cordic_phase.sv",
    "rtl/host_decode.sv",
    "rtl/host_fifo.sv",
    "rtl/host_link.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/matched_filter.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply_iovdd.sv",
    "rtl/pad_supply_iovss.sv",
    "rtl/pad_supply_vdd.sv",
    "rtl/pad_supply_vss.sv",
    "rtl/record_build.sv",
    "rtl/record_queue.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_control.sv",
    "rtl/slot_queue.sv",
    "rtl/sync_2ff.sv",
    "rtl/top_registers.sv",
    "rtl/weighted_sum.sv",
    "rtl/bsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "adc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "host_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsr_top_tb",
    "files": [
      "tb/bsr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +adc_phase_ps=1100 +host_phase_ps=5300",
      "+test=round +adc_phase_ps=3400 +host_phase_ps=9100",
      "+test=replay +adc_phase_ps=5700 +host_phase_ps=13700",
      "+test=calibration +adc_phase_ps=8000 +host_phase_ps=17300",
      "+test=modes +adc_phase_ps=10300 +host_phase_ps=21100",
      "+test=readback +adc_phase_ps=12600 +host_phase_ps=25900",
      "+test=host_reset +adc_phase_ps=14900 +host_phase_ps=29300",
      "+test=core_reset +adc_phase_ps=17200 +host_phase_ps=33700",
      "+test=adc_reset +adc_phase_ps=19500 +host_phase_ps=36100",
      "+test=min_resets +adc_phase_ps=21800 +host_phase_ps=2700",
      "+test=antennas +adc_phase_ps=24100 +host_phase_ps=11900",
      "+test=replay_end +adc_phase_ps=1400 +host_phase_ps=19500"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bsr_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "antenna_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bsr_top/config.mk",
    "sdc": [
      "sdc/bsr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
