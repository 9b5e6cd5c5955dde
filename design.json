{
  "top": "rdc_top",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "rdc_tb", "files": [], "inc": [], "data": [], "seconds": 40, "plusargs": []},
  "spec": "doc/specification.rst",
  "model": "tb/rdc_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rdc_func.sdc"]},
  "goal": {"figure": "ops_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
