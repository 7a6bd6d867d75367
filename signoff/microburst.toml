include = "signoff/microburst.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/microburst.v"
def = "build/flow/fill/final.def"
gds = "build/flow/gds/microburst.gds"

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

# The specification's power target of release 2.1, in the peak window below.
[[goal]]
figure = "power_mw"
max = 85

# The peak window is full-rate scatter while the next frame streams in; the bench prints its bounds.
# The four feed points of each net are where the chip's TopMetal2 lands, over macro rows 1 and 3 in the
# west and rows 1 and 2 in the east, where Metal5 carries the current east and west.
[power]
mode = "func"
workload = "test=workload,case=tremor4"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["TopMetal1", 15.00, 172.01], ["TopMetal1", 15.00, 1051.49], ["TopMetal1", 2415.00, 172.01], ["TopMetal1", 2415.00, 712.51]]
sources.VSS = [["TopMetal1", 45.00, 172.01], ["TopMetal1", 45.00, 1051.49], ["TopMetal1", 2445.00, 172.01], ["TopMetal1", 2445.00, 712.51]]

# The specification ignores bits 15 and 14 of every input pixel.
[[allow]]
what = "unread_input"
names = ["pix_in_data[14]", "pix_in_data[15]"]
reason = "the specification ignores bits 15 and 14 of every input pixel"

# CLOCK-DOMAIN CROSSINGS
# Level handshakes between the ring node and the core. The request synchronizers have four stages so that
# the other side's reset, seen through two, always arrives first.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core.config_acknowledge", "u_ring.u_core.status_request", "u_ring.u_node.config_request", "u_ring.u_node.status_acknowledge"]
reason = "request and acknowledge levels of the configuration and status handshakes"

# Each side sees the other side's synchronized reset through a two-stage synchronizer.
[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage[1]", "u_rst_ring.stage[1]"]
modes = ["func", "bist"]
reason = "each domain's reset is seen by the other through a synchronizer, to realign its handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core.status_*"]
reason = "status bundle, held by the core while its request is high and taken by the ring after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.config_arm", "u_ring.u_node.config_burst_len"]
reason = "configuration bundle, held by the ring while its request is high and taken by the core after the synchronized request"
