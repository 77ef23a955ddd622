{
  "top": "rqt",
  "files": ["rtl/*.sv", "models/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "rqt_tb", "files": ["tb/rqt_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/spec.rst",
  "model": "model/rqt_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/rqt_func.sdc"]},
  "goal": {"figure": "bench_cu_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
