# CASE ANALYSIS
# Synthesis and layout: the functional clocks run only with test mode off, and the shift mode's own
# constraints time the reset bypass at its own period. The scan enable and the memory test stay free, so
# that the flow repairs scan shift and BIST paths too.
set_case_analysis 0 [get_ports test_mode]

source constraints/mission.sdc
