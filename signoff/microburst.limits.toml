kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 9.434
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

[[timing.port]]
name = ["pix_in_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["pix_out_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "bist"]
input_ns = [0.0, 36.0]
output_ns = [0.0, 36.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_scatter_cycles_per_pixel"
max = 2.0

[[goal]]
figure = "macro_area_um2"
min = 2831000

[[goal]]
figure = "die_area_um2"
max = 4347615
