# THREADS
# The layout stages after placement may take eight threads of the machine.
set layout_threads 8

# CORNERS
# Hold is timed at the fast corner; the memories' fast view is characterized at -55 C.
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
set modes {func bist shift}
set rc_rules $platform/rcx_patterns.rules

# CLOCK TREE
# No buf_2 in the tree: on extracted wires its delay into a long branch ran furthest from the builder's
# estimate (run R13).
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
# A leaf drives seven registers at most, one under the library's fanout limit of eight, which binds clock
# nets too: the eighth pin is kept for a spare flop or a flop added by a change.
set clock_cluster_size 7
set clock_cluster_diameter 80.0     ;# um
# At 500 um a branch of the kit's clock wire (2.5 ohm and 0.145 fF a micron) behind a buf_16 keeps its slew
# near 0.1 ns, and the tree needs 13 levels where it needed 26 at 200 um (run R13).
set clock_buffer_distance 500.0     ;# um at most between two cells of the tree
# The builder's own aim, under the specification's 0.29 ns, since its skew reads about 0.1 ns low against
# extracted wires (run R13).
set clock_max_skew 0.25             ;# ns over each clock
# The platform estimates clock wires at 2.49 ohm and 0.145 fF a micron, nearly Metal2's resistance, but routed
# clock wires run 43% on Metal5 (run R29: 17% Metal2, 22% Metal3, 18% Metal4), a mix of 1.18 ohm and 0.136 fF
# a micron. The builder itself does not read it: its tree came out the same to the picosecond (run R31). It reads
# the kit's extraction rules, which the clock tree stage gives it (run R36).
set clock_wire_resistance 1.18e-03  ;# kohm per um
set clock_wire_capacitance 1.36e-04 ;# pF per um
set clock_gate_depth 12.0           ;# um below the mouth's free strip, for the clock gates of spine A
set clock_gate_pitch 20.0           ;# um between those gates along the row
set clock_max_slew 0.15             ;# ns at register clock pins, slow corner, for 150 ps at typical

# The ECO's skew step aims 0.09 ns inside the specification's 0.29 ns: its own extraction read 0.04 ns under
# sign-off's, and the repair after it delays the latest branches a little (run R13).
set clock_skew_aim 0.20             ;# ns over clk
set clock_skew_tolerance 0.03       ;# ns over the aim that the ECO leaves
set clock_delay_buffer sg13g2_buf_2 ;# for a memory clock pin that arrives early
set clock_branch_pad_span 200.0   ;# um, half the perimeter round the pins of a branch that may take a pad
set clock_leaf_pad_delay 0.30     ;# ns that a pad may add, at most (run R23)

# REPAIR
set setup_margin 0.15               ;# ns kept for the routed wires
set hold_margin 0.10                ;# ns; the memories' input hold needs it

# SPARE CELLS AND DECAP
set spare_mix {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_2
  sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_dfrbpq_1
}
set spare_share 0.022               ;# of all instances, with room for later repair cells
set spare_reach 150.0               ;# um from every flop to a group
set decap_cell sg13g2_decap_8
set decap_share 0.045               ;# of the standard-cell area, with room for later repair cells

# ROUTING
# The vertical channel joins the spines on Metal2 and Metal4 alone and needs every track of both. At no
# adjustment the global route of run R10 left 4 gcells over capacity, at 0.05 on every layer 922, and at
# the stock 0.65 on Metal2 the channel kept half the tracks it needed (run R5).
set layer_adjustments {Metal2 0 Metal3 0 Metal4 0 Metal5 0}
# With release 2.0's netlist most gcells over capacity lay west of the channel's mouth, where the ring's status
# bus turns from the south stretch into spine A: 79 in run R25, 114 to 256 on the placements of run R26, and 142
# on the first gated netlist (run R28). Once no clock gate drove registers on both sides of the channel that spot
# was gone: 32 gcells (run R29), nearly all at the pin rows of banks 1 to 4 under the crossbar's tap wires, which
# the global route takes over the macros' edges. The guard is release 1.2's again.
set most_global_route_overflow 100  ;# gcells over capacity, which detailed routing resolves locally or round a macro
set diode_cell sg13g2_antennanp
set antenna_margin 30               ;# percent below the rule's ratio
set route_time_limit 3600           ;# s of detailed routing before it stops with what is left
set least_global_route_slack -0.2   ;# ns, setup and hold, before detailed routing

# FILL
# The fill stage puts decap cells in the free sites that no routed Metal1 crosses, and fillers in the rest.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
