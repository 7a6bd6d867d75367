# CASE ANALYSIS
# Memory test: the macros take their BIST ports and the unit clock gates are held open
set_case_analysis 1 [get_ports bist_mode]
# Memory test: scan and its reset bypass are off
set_case_analysis 0 [get_ports test_mode]
# Memory test: the scan enable of flops and clock gates is low
set_case_analysis 0 [get_ports scan_en]

source constraints/mission.sdc
