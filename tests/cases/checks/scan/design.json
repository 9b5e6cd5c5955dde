{
  "note": "Written by make_case.py beside this file.",
  "top": "case_top",
  "files": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low"
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ]
}
