# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# shift mode
# the chains shift, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode passes both reset ports straight to the flops, past their synchronizers
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets released while the chains shift, because a reset would clear them
set_case_analysis 1 [get_ports {rst_n presetn}]

source /opt/signoff/sdc.tcl

# clk: scan chains 0 to 6, sample output, coefficient stream and triggers
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tdest* trig*}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] dac_data* s_axis_tready}]
set_input_delay {*}$outside -max 20.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 20.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# pclk: scan chain 7, APB4 and interrupt
set outside [at_mean_arrival pclk]
set pclk_inputs [get_ports {scan_in[7] paddr* psel penable pwrite pwdata* pstrb* pprot*}]
set pclk_outputs [get_ports {scan_out[7] pready prdata* pslverr irq}]
set_input_delay {*}$outside -max 20.0 $pclk_inputs
set_input_delay {*}$outside -min 0.0 $pclk_inputs
set_output_delay {*}$outside -max 20.0 $pclk_outputs
set_output_delay {*}$outside -min 0.0 $pclk_outputs
set_input_delay {*}$outside -max 20.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# crossings between clk and pclk
# exceptions name the crossing nets, because the flow swaps every flop for its scan twin
# after this file is first read, and an exception on the old instances would then be lost;
# they give no -from clock, because OpenROAD crashes on a -from clock with -through nets
proc first_stage_nets {synchronizers} {
    set inner [lmap net [get_nets -of_objects [get_pins -filter "direction == output" -of_objects $synchronizers]] { get_full_name $net }]
    set found {}
    foreach net [get_nets -of_objects [get_pins -filter "name == D" -of_objects $synchronizers]] {
        if {[get_full_name $net] ni $inner} { lappend found $net }
    }
    return $found
}
set clk_registers [all_registers -clock clk -cells]
set pclk_registers [all_registers -clock pclk -cells]
set into_clk [first_stage_nets [get_cells -filter "full_name =~ *u_sync*" $clk_registers]]
set into_pclk [first_stage_nets [get_cells -filter "full_name =~ *u_sync*" $pclk_registers]]
set held_request [get_nets -of_objects [get_pins -filter "direction == output" -of_objects [get_cells -filter "full_name =~ *held_*" $pclk_registers]]]
set held_response [get_nets -of_objects [get_pins -filter "direction == output" -of_objects [get_cells -filter "full_name =~ *response_*" $clk_registers]]]
foreach {name nets} [list into_clk $into_clk into_pclk $into_pclk held_request $held_request held_response $held_response] {
    if {![llength $nets]} { error "no $name nets: the crossings are not where the constraints expect them" }
}

# the APB request enters tse_sync in the clk domain, so its first stage sees pclk data at any phase
set_max_delay 7.0 -ignore_clock_latency -through $into_clk -to [get_clocks clk]
# the clocks are asynchronous, so there is no hold relation at the synchronizer
set_false_path -hold -through $into_clk -to [get_clocks clk]

# acknowledge, irq and the clk domain's reset state enter tse_sync in the pclk domain
set_max_delay 7.0 -ignore_clock_latency -through $into_pclk -to [get_clocks pclk]
# the clocks are asynchronous, so there is no hold relation at the synchronizer
set_false_path -hold -through $into_pclk -to [get_clocks pclk]

# held address, data, strobes and direction load only while request and acknowledge are low, and clk reads them behind its synchronized request
set_max_delay 7.0 -ignore_clock_latency -through $held_request -to [get_clocks clk]
# held values are stable whenever clk samples them, so there is no hold relation
set_false_path -hold -through $held_request -to [get_clocks clk]

# response and read data load only while the synchronized request is high and acknowledge low, and pclk reads them behind its synchronized acknowledge
set_max_delay 7.0 -ignore_clock_latency -through $held_response -to [get_clocks pclk]
# held values are stable whenever pclk samples them, so there is no hold relation
set_false_path -hold -through $held_response -to [get_clocks pclk]
