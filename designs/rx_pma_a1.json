{
  "top": "rx_pma",
  "files": [
    "build/metal/rtl/rx_pma_pkg.sv",
    "build/metal/rtl/clock_gate.sv",
    "build/metal/rtl/bit_sync.sv",
    "build/metal/rtl/reset_sync.sv",
    "build/metal/rtl/fifo_ram.sv",
    "build/metal/rtl/gearbox.sv",
    "build/metal/rtl/bit_demux.sv",
    "build/metal/rtl/lane_lock.sv",
    "build/metal/rtl/deskew_fifo.sv",
    "build/metal/rtl/lane_pair.sv",
    "build/metal/rtl/lane_map.sv",
    "build/metal/rtl/reorder_crossbar.sv",
    "build/metal/rtl/edge_in.sv",
    "build/metal/rtl/edge_out.sv",
    "build/metal/rtl/start_sequencer.sv",
    "build/metal/rtl/read_control.sv",
    "build/metal/rtl/register_file.sv",
    "build/metal/rtl/config_crossing.sv",
    "build/metal/rtl/register_port.sv",
    "build/metal/rtl/rx_pma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rx_pma_tb",
    "files": [
      "tb/rx_pma_tb_pkg.sv",
      "model/rx_pma_model.sv",
      "tb/serdes_source.sv",
      "tb/register_host.sv",
      "tb/lane_checker.sv",
      "tb/rx_pma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "defines": {
      "RX_PMA_REVISION": 2
    },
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
  "macros": [
    "fakeregfile_128x64",
    "lane_pair",
    "reorder_crossbar"
  ],
  "flow": {
    "config": "flow/rx_pma/config.mk",
    "sdc": [
      "constraints/rx_pma.sdc"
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
