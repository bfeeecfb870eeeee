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
      "tb/serdes_source.sv",
      "tb/lane_checker.sv",
      "tb/register_host.sv",
      "model/rx_pma_model.sv",
      "tb/rx_pma_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_crossbar",
    "plusargs": [
      "+test=workload"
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
