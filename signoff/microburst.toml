include = "signoff/microburst.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/microburst.v"
def = "build/flow/place/placed.def"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/scan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

[power]
mode = "func"
workload = "test=workload,case=tremor4"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
