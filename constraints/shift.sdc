set core_period 10000
set apb_period 10000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the tree's latency counts once it is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# mode
# shift timing holds scan_en at 1, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

# every port at half the period of its clock
set core_inputs [get_ports {train_* fb_* pf_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pf_valid pf_addr[*] pf_level scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[7]}]
set_input_delay {*}$core_clock -max [expr {$core_period / 2.0}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {$core_period / 2.0}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$apb_clock -max [expr {$apb_period / 2.0}] $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max [expr {$apb_period / 2.0}] $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# resets
# the zero delays only tie the pins to their domains, and the bound below is what times them
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
# rst_n and apb_rst_n are asynchronous at the pins and enter two-flop synchronizers, so only their delay to the first stage is bounded
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n apb_rst_n}]
# a synchronizer's first stage has no hold relation to an asynchronous pin
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# clock domain crossings
# configuration and counter values cross as held data behind synchronized toggles, so their wires are bounded by one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks apb_clk]
# same bound in the other direction, for the toggles and the values that the core domain samples
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks clk]
# hold between the unrelated clocks has no meaning once the bound above is met
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# same for the other direction
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
