{
  "top": "lane_pair",
  "files": [
    "rtl/rx_pma_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fifo_ram.sv",
    "rtl/gearbox.sv",
    "rtl/bit_demux.sv",
    "rtl/lane_lock.sv",
    "rtl/deskew_fifo.sv",
    "rtl/lane_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "rtl/bit_sync.sv",
      "rtl/reset_sync.sv",
      "rtl/lane_map.sv",
      "rtl/reorder_crossbar.sv",
      "rtl/edge_in.sv",
      "rtl/edge_out.sv",
      "rtl/start_sequencer.sv",
      "rtl/read_control.sv",
      "rtl/register_file.sv",
      "rtl/config_crossing.sv",
      "rtl/register_port.sv",
      "rtl/rx_pma.sv",
      "tb/rx_pma_tb_pkg.sv",
      "tb/serdes_source.sv",
      "tb/lane_checker.sv",
      "tb/register_host.sv",
      "model/rx_pma_model.sv",
      "tb/rx_pma_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_pair_0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/lane_pair/config.mk",
    "sdc": [
      "constraints/lane_pair.sdc"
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
