set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(d)" {1e+07 0.3}
set "::so::activity(ring_clk)" {2.5e+07 0.5}
set "::so::activity(_1_)" {5e+06 0.4}
set "::so::activity(u_cg_readout.u_cell.CLK)" {2e+08 0.5}
set "::so::activity(u_cg_readout.u_cell.GATE)" {0 0}
set "::so::activity(u_cg_readout.u_cell.GCLK)" {0 0}
set "::so::activity(u_accum.g_bank\[0\].u_bank.u_cg_first.u_cell.CLK)" {2e+08 0.5}
set "::so::activity(u_accum.g_bank\[0\].u_bank.u_cg_first.u_cell.GATE)" {1e+07 0.25}
set "::so::activity(u_accum.g_bank\[0\].u_bank.u_cg_first.u_cell.GCLK)" {5e+07 0.125}
set "::so::activity(u_accum.g_bank\[1\].u_bank.u_cg_first.u_cell.CLK)" {2e+08 0.5}
set "::so::activity(u_accum.g_bank\[1\].u_bank.u_cg_first.u_cell.GATE)" {1e+07 0.75}
set "::so::activity(u_accum.g_bank\[1\].u_bank.u_cg_first.u_cell.GCLK)" {1.5e+08 0.375}
set "::so::activity(u_accum.g_bank\[0\].u_bank.mem_read\$_DFF_PP0_.CLK)" {5e+07 0.125}
set "::so::activity(u_ring.sof\$_DFF_PP0_.CLK)" {2.5e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
