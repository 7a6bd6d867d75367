# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The sign-off reads layouts with the flow platform's copy of the kit's technology and cell LEF, whose
# via rules are named unlike the kit's own, so the layout is made with the same two files.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lefs [list \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set site CoreSite
set bank_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set two_port_macro RM_IHPSG13_2P_256x32_c2_bm_bist

# FLOORPLAN
# The outline was sized at the first RTL freeze from that netlist's cell area, flops at scan size, and is
# held since, so that later changes move the utilization and never the die.
set utilization 0.52                ;# cell area, flops at scan size, over outline less macros and keep-out
set outline_cell_area 674897.0      ;# um2, netlist of the first RTL freeze
set aspect_ratio 1.4                ;# width over height, long side east-west
# Standard cells reach past their boundary by up to 0.30 um east and west (NWell, pSD) and 0.39 um north
# and south (NWell), and the grid's TopMetal1 past the core's south and north edges by 0.63 um. The core
# stands back from the outline by that reach plus half of the layer's spacing (NW.b 0.62, TM1.b 1.64 um),
# so that a neighbour with the same margin abuts cleanly, rounded up to sites and to the row grid, which
# starts at the outline's corner.
set core_margin_x 0.96
set core_margin_y 3.78
set keepout_width_share 0.2         ;# fuse bank in the northeast corner
set keepout_height_share 0.25
set macro_halo 4.0                  ;# rows stop this far from a macro
set activ_apron 48.0                ;# rows west of the keep-out stop this far from it
# The kit's memories draw NWell up to their outline on every side but the pin edge, Metal1 0.06 um and
# Metal2 0.03 um inside it, so two of them abutted break NW.b, M1.b and M2.b. Memories that face each other
# across a column or a row stand apart by NWell's spacing between different nets (NW.b1, 1.80 um), rounded
# up to whole routing pitches, 4 x 0.48 um between columns and 6 x 0.42 um between rows, so that each
# memory's pins keep their places on the tracks.
set macro_gap_x 1.92
set macro_gap_y 2.52
set memory_strip 20.0               ;# depth of the strip for a memory's own registers
set least_channel 100.0             ;# fit test of the arrangement
set least_spine 170.0
set mouth_depth 40.0                ;# um of spine A below the vertical channel kept free of logic

# PINS
set pin_layer_edge Metal3           ;# west and east edges
set pin_layer_south Metal2
set pin_inset 10.0                  ;# from the ends of a spine or channel
set stack_clearance 1.0             ;# um from a strap centre: half the stack's 0.7 um, spacing and half a pin

# POWER GRID
set rail_width 0.44
set strap_width 6.4                 ;# Metal5, centred on a rail of its own net
set strap_pitch 22.68                ;# three row pairs between straps of one net
set top_strap_width 20.0
set top_strap_pitch 60.0

# PLACEMENT AND ROUTING
set top_signal_layer Metal5
set bottom_signal_layer Metal2
set place_density 0.65                ;# no region above 65% local density

# SCAN
set scan_chains 8
set core_chains 7                   ;# chains 0 to 6 on clk, chain 7 on ring_clk
set scan_flops {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# UNITS IN THE SPINES
# The Floorplan section of the specification assigns each unit to a spine: A (rows 1 and 2), B (rows 3
# and 4 with the strip west of the keep-out), or P, the projection channel. The first pattern that fits a
# cell's name decides. The readout's selection among banks 5 to 8, its word register, divider, point buffer
# and output stage go to spine B, whose east end below the keep-out takes the output pins; only the word of
# banks 0 to 4 and the credit return cross. The crossbar's copy of the pixel controls and base for banks
# 5 to 8 stands with those banks, so the base crosses the channel once. The word of banks 0 to 4 is
# registered at the channel's mouth, where it turns north; under the word register in spine B it ran back
# west along spine A. The ring node and the BIST controller fill S, the channel's south stretch above their
# ports, and the ring's core side stands in W, spine A west of the crossbar's region, since beside the node
# it crowded that region. In the projection channel the BIST controller's wires to the southern memories
# ran through the channel's narrow part without being counted.
# The projection logic fills its channel beyond 70%, so its reduction stages go to spine B.
set spine_units {
  {^u_readout\.(spine_word|word|u_divider\.|buffer_|sof_pending|spare_|pix_out_)} B
  {^u_readout\.near_word} X
  {^u_readout\.} A
  {^u_accum\.g_bank\[[5-8]\]\.} B
  {^u_accum\.u_xbar\.(spine_b_|u_cg_spine_b\.)} B
  {^u_accum\.u_xbar\.} X
  {^u_accum\.} A
  {^u_ingest\.} A
  {^u_seq\.} A
  {^u_ring\.u_core\.} W
  {^u_ring\.} S
  {^u_rst_ring\.} S
  {^u_rst_} A
  {^u_cg_(reg|readout_spine_b)\.} B
  {^u_cg_} A
  {^u_register\.} B
  {^u_bist\.} S
  {^u_project\.(total|smallest|largest|read_index|taper_|product|prep_|block_shift|count)} B
  {^u_project\.} P
}
# Gates that feed only the data pins of these registers stand with them (pattern, levels of gates). The
# select ahead of the readout's word and the projection's carry chains read both sides of the channel. The
# load enable of the window pixel's registers reads their outputs, whose loads are in the projection channel,
# and the vote put it there, so each pixel bit crossed the channel three times.
set spine_register_inputs {
  {^u_ingest\.win_} 2
  {^u_accum\.g_bank\[[5-8]\]\.u_bank\.(first|second|mem|clear)_} 4
  {^u_readout\.word\[} 2
  {^u_seq\.scatter_shift_} 2
  {^u_readout\.bank_tag\[} 2
  {^u_project\.} 60
}
# At 250 um the crossbar's region held 93% of its rows with release 2.0's netlist and the global route ran 113
# to 230 gcells over capacity; at 280 um it holds 89% and the route closes (run R23). With the gated netlist,
# 310 um gave the ECO's pads more room at the channel's mouth, but the global route ran 151 gcells over capacity
# and sign-off's timing missed by 0.27 ns on the readout's bank selects, whose wires the repair had strung out
# (runs R30 and R33); 295 um ran 67 over (run R31).
set crossbar_reach 280.0            ;# um on each side of the vertical channel, spine X within spine A
set spine_vote_fanout 32            ;# nets with more pins (resets, enables) do not vote
set spine_vote_passes 20
set spine_pin_margin 10.0           ;# um into a macro row, where the macros' pins lie
# The vertical channel is the only path between the spines: 230 tracks on each of Metal2 and Metal4 over
# its 110.88 um. At its busiest track row, routed in run R12, the grid's via stacks took 12, the clock 11,
# signal wires that this count misses 18, and 31 stayed free, the least margin at which the channel has been
# seen to route. A metal-only ECO through the four spare groups at its ends keeps 40 more, one net across
# per spare cell: 460 - 12 - 11 - 18 - 31 - 40 = 348 nets.
set crossing_limit 348
