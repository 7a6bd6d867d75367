include = "signoff/microburst.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/microburst.v"
def = "build/flow/place/placed.def"

# The bench's memory models add a fault hook to the kit's behaviour. The flow platform's copy of the
# single-port memory's Liberty writes the read data's load limit as the string "6.4e-14", which the timer
# reads as 0 pF, so the kit's own views are named here; they give 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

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
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# The peak window is full-rate scatter while the next frame streams in; the bench prints its bounds.
# The four feed points of each net are where the chip's TopMetal2 lands; the power grid stage prints them.
[power]
mode = "func"
workload = "test=workload,case=tremor4"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["TopMetal1", 15.00, 441.31], ["TopMetal1", 15.00, 1323.94], ["TopMetal1", 2415.00, 441.31], ["TopMetal1", 2415.00, 882.63]]
sources.VSS = [["TopMetal1", 45.00, 441.31], ["TopMetal1", 45.00, 1323.94], ["TopMetal1", 2445.00, 441.31], ["TopMetal1", 2445.00, 882.63]]
