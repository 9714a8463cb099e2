set core_period 10000
set timed_ports {scan}
source constraints/clocks.sdc

# scan shift: flops take scan_in, and scan_mode hands both resets to their pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/ports.sdc

# scan controls
set_input_delay {*}$core_edge -max 4000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_mode}]
