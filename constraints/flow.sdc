set core_period 1134
set timed_ports {functional}
source constraints/clocks.sdc
source constraints/ports.sdc

# scan controls
# both are held by case analysis in the sign-off modes. scan_en stays free here,
# so that the shift paths get hold repair, and is timed from clk_core so that its
# buffer tree is built; its hold is not checked, because it is static in every
# mode. scan_mode only selects the reset bypass. It is bounded rather than held
# at 0, because synthesis given that constant built a netlist that missed the
# clock by more than a nanosecond.
set_input_delay -clock clk_core 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
set_max_delay -ignore_clock_latency -from [get_ports scan_mode] 6000
set_false_path -hold -from [get_ports scan_mode]
