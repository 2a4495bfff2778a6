{
  "top": "sgu_partition",
  "files": [
    "rtl/sgu_pkg.sv",
    "rtl/sgu_clock_gate.sv",
    "rtl/sgu_bank_ram.sv",
    "rtl/sgu_bank_queue.sv",
    "rtl/sgu_bank.sv",
    "rtl/sgu_response_arbiter.sv",
    "rtl/sgu_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sgu_tb",
    "files": [
      "rtl/sgu_sync.sv",
      "rtl/sgu_reset_sync.sv",
      "rtl/sgu_queue_ram.sv",
      "rtl/sgu_request_port.sv",
      "rtl/sgu_address_gen.sv",
      "rtl/sgu_request_queue.sv",
      "rtl/sgu_issue.sv",
      "rtl/sgu_return.sv",
      "rtl/sgu_revision.sv",
      "rtl/sgu_csr.sv",
      "rtl/sgu_apb.sv",
      "rtl/sgu_top.sv",
      "tb/sgu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=power_virus",
      "+test=throughput +seed=1",
      "+test=latency +seed=2",
      "+test=backpressure +seed=3",
      "+test=apb +seed=4",
      "+test=ordering +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_apb +seed=7",
      "+test=reset_both +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=trace"
    ],
    "instance": "dut.u_partition0"
  },
  "spec": "doc/specification.rst",
  "model": "model/sgu_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sgu_partition/config.mk",
    "sdc": [
      "constraints/sgu_partition.sdc",
      "constraints/sgu_partition.scan.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
