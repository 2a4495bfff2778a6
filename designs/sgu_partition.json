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
      "rtl/sgu_csr.sv",
      "rtl/sgu_apb.sv",
      "rtl/sgu_top.sv",
      "tb/sgu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=power_virus"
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