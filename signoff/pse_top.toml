include = "signoff/pse_top.limits.toml"
design = "designs/pse_top.json"

[files]
synth = "build/synth/pse_top.v"
def = "build/pse_top/final.def"
gds = "build/pse_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow; the clock gates' test enables follow scan_en"
