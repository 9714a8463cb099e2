set core_period 1134
set timed_ports {functional scan}
source constraints/clocks.sdc
source constraints/ports.sdc

# scan controls
# scan_en and scan_mode are held by case analysis in both sign-off modes. Here
# they stay free, so that the shift paths get hold repair, and are timed from
# both clocks so that their buffer trees are built. Their hold is not checked,
# because both are static in every mode.
set_input_delay -clock clk_core 0 [get_ports {scan_en scan_mode}]
set_input_delay -clock pclk -add_delay 0 [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]
