{
  "top": "rdc_top",
  "files": ["tests/cases/checks/resetx/rdc_top.sv"],
  "inc": []
}
