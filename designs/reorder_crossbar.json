{
  "top": "reorder_crossbar",
  "files": [
    "rtl/rx_pma_pkg.sv",
    "rtl/lane_map.sv",
    "rtl/reorder_crossbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rx_pma_tb",
    "files": [
      "rtl/clock_gate.sv",
      "rtl/bit_sync.sv",
      "rtl/reset_sync.sv",
      "rtl/fifo_ram.sv",
      "rtl/gearbox.sv",
      "rtl/bit_demux.sv",
      "rtl/lane_lock.sv",
      "rtl/deskew_fifo.sv",
      "rtl/lane_pair.sv",
      "rtl/edge_in.sv",
      "rtl/edge_out.sv",
      "rtl/start_sequencer.sv",
      "rtl/read_control.sv",
      "rtl/register_file.sv",
      "rtl/config_crossing.sv",
      "rtl/register_port.sv",
      "rtl/rx_pma.sv",
      "tb/rx_pma_tb_pkg.sv",
      "model/rx_pma_model.sv",
      "tb/serdes_source.sv",
      "tb/register_host.sv",
      "tb/lane_checker.sv",
      "tb/rx_pma_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_crossbar",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=breakout +seed=2",
      "+test=groups +seed=3",
      "+test=fifo_limits +seed=4",
      "+test=mode_write +seed=5",
      "+test=lock_loss +seed=6",
      "+test=errors +seed=7",
      "+test=skew_limit +seed=8",
      "+test=lane_map +seed=9",
      "+test=cadence +seed=10",
      "+test=resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_sweep +seed=12"
    ]
  },
  "macros": [],
  "flow": {
    "config": "flow/reorder_crossbar/config.mk",
    "sdc": [
      "constraints/reorder_crossbar.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rx_pma_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
