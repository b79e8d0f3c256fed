{
  "top": "gibbon_toe",
  "files": [
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/command_translator.sv",
    "rtl/connection_engine.sv",
    "rtl/crossing_fifo.sv",
    "rtl/crossing_ram.sv",
    "rtl/fabric_port.sv",
    "rtl/gibbon_toe.sv",
    "rtl/mac_rx_fifo.sv",
    "rtl/mac_tx_fifo.sv",
    "rtl/payload_buffer.sv",
    "rtl/read_buffer.sv",
    "rtl/receive_parser.sv",
    "rtl/register_file.sv",
    "rtl/reset_control.sv",
    "rtl/reset_handshake.sv",
    "rtl/reset_sync.sv",
    "rtl/retransmit_manager.sv",
    "rtl/retransmit_ram.sv",
    "rtl/ring_node.sv",
    "rtl/state_ram.sv",
    "rtl/state_store.sv",
    "rtl/sync_2ff.sv",
    "rtl/transmit_encapsulator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "mac_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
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
    "top": "gibbon_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/reference_model.sv",
      "tb/bench_state.sv",
      "tb/models/clock_gate_cell.sv",
      "tb/gibbon_runs.sv",
      "tb/host_model.sv",
      "tb/mac_sink.sv",
      "tb/fabric_model.sv",
      "tb/ring_master.sv",
      "tb/gibbon_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=sequence",
      "+test=gating",
      "+test=buffers",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_mac",
      "+test=reset_fab",
      "+test=reset_ring",
      "+test=protocol",
      "+test=both_directions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
