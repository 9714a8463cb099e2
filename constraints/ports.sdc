# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival pclk]

# finder streams and ranked muons
set finder_inputs [get_ports {fa_valid fa_data[*] fb_valid fb_data[*]}]
set muon_outputs [get_ports {mu_valid mu_last mu_data[*]}]
if {"functional" in $timed_ports} {
    set_input_delay {*}$core_edge -max 510 $finder_inputs
    set_input_delay {*}$core_edge -min 0 $finder_inputs
    set_output_delay {*}$core_edge -max 620 $muon_outputs
    set_output_delay {*}$core_edge -min 0 $muon_outputs
} else {
    # no budget applies while the chains shift; the ports are timed from the
    # clock edge (10 ps, so that the latest delay is above zero) with no
    # exception, as the project's own port entries allow
    set_input_delay {*}$core_edge -max 10 $finder_inputs
    set_input_delay {*}$core_edge -min 0 $finder_inputs
    set_output_delay {*}$core_edge -max 10 $muon_outputs
    set_output_delay {*}$core_edge -min 0 $muon_outputs
}

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
if {"functional" in $timed_ports} {
    set_input_delay {*}$apb_edge -max 4000 $apb_inputs
    set_input_delay {*}$apb_edge -min 0 $apb_inputs
    set_output_delay {*}$apb_edge -max 4000 $apb_outputs
    set_output_delay {*}$apb_edge -min 0 $apb_outputs
} else {
    set_input_delay {*}$apb_edge -max 10 $apb_inputs
    set_input_delay {*}$apb_edge -min 0 $apb_inputs
    set_output_delay {*}$apb_edge -max 10 $apb_outputs
    set_output_delay {*}$apb_edge -min 0 $apb_outputs
}

# scan chains
# chain 15 holds the pclk flops, the other fifteen the clk_core flops
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set apb_scan_input [get_ports {scan_in[15]}]
set apb_scan_output [get_ports {scan_out[15]}]
if {"scan" in $timed_ports} {
    set_input_delay {*}$core_edge -max 4000 $core_scan_inputs
    set_input_delay {*}$core_edge -min 0 $core_scan_inputs
    set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
    set_output_delay {*}$core_edge -min 0 $core_scan_outputs
    set_input_delay {*}$apb_edge -max 4000 $apb_scan_input
    set_input_delay {*}$apb_edge -min 0 $apb_scan_input
    set_output_delay {*}$apb_edge -max 4000 $apb_scan_output
    set_output_delay {*}$apb_edge -min 0 $apb_scan_output
} else {
    # outside shift the scan ports have no budget and are timed from the edge of
    # their chain's clock; in the flow this repairs the chain ends for hold
    set_input_delay {*}$core_edge -max 10 $core_scan_inputs
    set_input_delay {*}$core_edge -min 0 $core_scan_inputs
    set_output_delay {*}$core_edge -max 10 $core_scan_outputs
    set_output_delay {*}$core_edge -min 0 $core_scan_outputs
    set_input_delay {*}$apb_edge -max 10 $apb_scan_input
    set_input_delay {*}$apb_edge -min 0 $apb_scan_input
    set_output_delay {*}$apb_edge -max 10 $apb_scan_output
    set_output_delay {*}$apb_edge -min 0 $apb_scan_output
}

# resets
# in functional mode each pin is sampled only by the first stage of a reset
# synchronizer (the core reset by one in each domain), so the path from the pin
# is only bounded, to one period of the faster domain that samples it, and has
# no hold relation to either clock. The pins still get a delay from the edge of
# their own clock, because a first stage with no arrival on its D pin is an
# unconstrained endpoint.
set_input_delay {*}$core_edge -max 10 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_edge -max 10 [get_ports presetn]
set_input_delay {*}$apb_edge -min 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
set_false_path -hold -from [get_ports presetn]
