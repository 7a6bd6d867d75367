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
set utilization 0.52                ;# cell area, flops at scan size, over core less macros and keep-out
set aspect_ratio 1.4                ;# width over height, long side east-west
set keepout_width_share 0.2         ;# fuse bank in the northeast corner
set keepout_height_share 0.25
set macro_halo 4.0                  ;# rows stop this far from a macro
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
# cell's name decides. Two units differ from it: with the ring node and the divider in spine A, its cells
# filled 92% of its rows and the legalizer moved cells by up to 1.5 mm, so both go to spine B with the
# readout's selection among banks 5 to 8 and its word register; the quotient crosses back. The
# projection logic fills its channel beyond 70%, so its reduction stages go to spine B.
set spine_units {
  {^u_readout\.(spine_word|word|u_divider\.)} B
  {^u_readout\.} A
  {^u_accum\.g_bank\[[5-8]\]\.} B
  {^u_accum\.u_xbar\.} X
  {^u_accum\.} A
  {^u_ingest\.} A
  {^u_seq\.} A
  {^u_ring\.} B
  {^u_rst_} A
  {^u_cg_reg\.} B
  {^u_cg_} A
  {^u_register\.} B
  {^u_bist\.} B
  {^u_project\.(total|smallest|largest|read_index|taper_|product|prep_|block_shift|count)} B
  {^u_project\.} P
}
# Gates that feed only the data pins of these registers stand with them (pattern, levels of gates). The
# select ahead of the readout's word and the projection's carry chains read both sides of the channel.
set spine_register_inputs {
  {^u_readout\.word\[} 2
  {^u_seq\.scatter_shift_} 2
  {^u_readout\.bank_tag\[} 2
  {^u_project\.} 60
}
set crossbar_reach 250.0            ;# um on each side of the vertical channel, spine X within spine A
set spine_vote_fanout 32            ;# nets with more pins (resets, enables) do not vote
set spine_vote_passes 20
set spine_pin_margin 10.0           ;# um into a macro row, where the macros' pins lie
# The vertical channel is the only path between the spines: 238 tracks on each of Metal2 and Metal4 over
# its 114.72 um. At its busiest track row, routed in run R12, the grid's via stacks took 12, the clock 11,
# signal wires that this count misses 18, and 31 stayed free, the least margin at which the channel has been
# seen to route. A metal-only ECO through the four spare groups at its ends keeps 40 more, one net across
# per spare cell: 476 - 12 - 11 - 18 - 31 - 40 = 364 nets.
set crossing_limit 364
