source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(FLOW_DEF)

# Cells and macros without the supply grid, which would cover them
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
