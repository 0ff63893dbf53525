# xhci_sched implementation constraints: functional clocks with scan_en and test_mode left free

# Clocks
# The timing ECO sets CORE_PERIOD to its 7.5 ns, in sign-off's modes and in the ECO stage. Unset, the period is the
# base revision's 7.8 ns.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 7.8}]
set link_period 8.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk link_clk}]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SRAM read data
# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a unit error for the datasheet's 64 fF that no net can
# meet, so sign-off holds these pins to the limit set here instead.
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"]
set_max_capacitance 0.064 [get_pins -of_objects $sram_cells -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]

# Link headers
set link_inputs [get_ports {hdr*_valid hdr*_data[*]}]
set_input_delay {*}$link_outside -max [expr {0.45 * $link_period}] $link_inputs
set_input_delay {*}$link_outside -min 0 $link_inputs
set_output_delay {*}$link_outside -max [expr {0.45 * $link_period}] [get_ports hdr*_credit]
set_output_delay {*}$link_outside -min 0 [get_ports hdr*_credit]

# Transfer engine, completions and doorbells
set engine_inputs [get_ports {burst_ready cpl_valid cpl_data[*] db_valid db_data[*]}]
set engine_outputs [get_ports {burst_valid burst_data[*] cpl_ready db_ready}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $register_inputs
set_input_delay {*}$core_outside -min 0 $register_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $register_outputs
set_output_delay {*}$core_outside -min 0 $register_outputs

# Scan ports
# Chains 0 and 1 shift in the link domain and chains 2 to 15 in the core domain.
set link_scan_in [get_ports {scan_in[0] scan_in[1]}]
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set link_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$link_outside -max [expr {0.50 * $link_period}] $link_scan_in
set_input_delay {*}$link_outside -min 0 $link_scan_in
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$link_outside -max [expr {0.50 * $link_period}] $link_scan_out
set_output_delay {*}$link_outside -min 0 $link_scan_out
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Scan enables, timed at the functional clocks so that shift paths get setup and hold repair
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$link_outside -max [expr {0.50 * $link_period}] -add_delay $test_inputs
set_input_delay {*}$link_outside -min 0 -add_delay $test_inputs

# Clock crossings
# The clocks are asynchronous. Every path between them is a Gray pointer into a two-flop synchronizer, or FIFO
# data read only once the synchronized write pointer shows the entry, so we bound it to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Read pointer and core reset state into the link domain's synchronizers, bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# Resets
# Both reset pins are asynchronous and reach each domain through its own synchronizer, so they get the crossing bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]
