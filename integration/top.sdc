# clocks
# The top has no tree of its own, so each clock starts at the blocks' clock
# pins, where the chip's tree delivers it. It is propagated from there: as an
# ideal clock it would stand at the blocks' registers and reach the pins early
# by the view's insertion delay, which the budgets below already carry.
create_clock -name clk_core -period 1134 [get_pins {u_ring0/clk_core u_ring1/clk_core}]
set_clock_uncertainty -setup 34 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name pclk -period 10000 [get_pins {u_ring0/pclk u_ring1/pclk}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

set_propagated_clock [all_clocks]

# functional mode
set_case_analysis 0 [get_ports {ring0_scan_en ring0_scan_mode ring1_scan_en ring1_scan_mode}]

# drivers and loads
set finder_inputs [get_ports {ring*_fa_valid ring*_fa_data[*] ring*_fb_valid ring*_fb_data[*]}]
set muon_outputs [get_ports {ring*_mu_valid ring*_mu_last ring*_mu_data[*]}]
set apb_inputs [get_ports {ring*_apb_psel ring*_apb_penable ring*_apb_pwrite ring*_apb_paddr[*] ring*_apb_pwdata[*]}]
set apb_outputs [get_ports {ring*_apb_prdata[*] ring*_apb_pready ring*_apb_pslverr}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $finder_inputs $apb_inputs]
set_load 10 [concat $muon_outputs $apb_outputs]

# port budgets
# The chip's tree delivers the clock to the chip's registers as late as the
# block delivers it to its own, the view's insertion delay after the block's
# clock pin. The budgets count from that edge, so each delay here carries the
# insertion delay that the session reads from the view.
set_input_delay -clock clk_core -max [expr {$core_insertion + 510}] $finder_inputs
set_input_delay -clock clk_core -min $core_insertion $finder_inputs
set_output_delay -clock clk_core -max [expr {620 - $core_insertion}] $muon_outputs
set_output_delay -clock clk_core -min [expr {-$core_insertion}] $muon_outputs

set_input_delay -clock pclk -max [expr {$apb_insertion + 4000}] $apb_inputs
set_input_delay -clock pclk -min $apb_insertion $apb_inputs
set_output_delay -clock pclk -max [expr {4000 - $apb_insertion}] $apb_outputs
set_output_delay -clock pclk -min [expr {-$apb_insertion}] $apb_outputs
