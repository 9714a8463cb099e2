set core_period 1134
set timed_ports {functional}
source constraints/clocks.sdc

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/ports.sdc
