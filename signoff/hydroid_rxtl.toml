include = "signoff/hydroid_rxtl.limits.toml"
design = "design.json"

# The build folder can be named on the command line (-D build=...) to judge another run's layout.
[vars]
build = "build/hydroid_rxtl"

[files]
synth = "$build/synth/hydroid_rxtl.v"
def = "$build/layout/results/ihp-sg13g2/hydroid_rxtl/base/6_final.def"
gds = "$build/layout/results/ihp-sg13g2/hydroid_rxtl/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]

# Scan flops are swapped and stitched in the layout; the RTL carries the ports, with scan_out following
# scan_in only in scan mode.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
