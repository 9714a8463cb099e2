# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 34 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# crossings between clk_core and pclk
# APB requests and acknowledges cross through two-flop synchronizers, and the
# address, write data and read data are held while they do. Each crossing is
# bounded to one core period, so the held bus settles before the synchronized
# request or acknowledge can sample it. Hold has no meaning between the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk] $core_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so their own delays carry twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
