# CASE ANALYSIS
# Function: scan, its reset bypass and memory test are off
set_case_analysis 0 [get_ports test_mode]
# Function: the scan enable of flops and clock gates is low
set_case_analysis 0 [get_ports scan_en]
# Function: the memories take their functional ports
set_case_analysis 0 [get_ports bist_mode]

source constraints/mission.sdc
