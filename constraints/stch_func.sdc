# ============================================================================
# stch_func.sdc : functional mode constraints of the stitcher
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 8.3167 [get_ports core_clk]
create_clock -name ring_clk -period 50.0   [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 1.5  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Sign-off holds scan_en and test_mode at 0 in this mode. The flow reads the
# same file with scan_en left free, so that the scan shift paths are timed and
# get hold repair, and times it as a core_clk input instead.
set scan_controls_free [expr {![info exists ::env(SIGNOFF_MODE)]}]

# Held at 0 in operation, and in the flow too, because the reset bypass that
# it selects is timed only in the shift mode
set_case_analysis 0 [get_ports test_mode]

if {!$scan_controls_free} {
    # Scan shift is off in operation
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

# Local record
set_input_delay  {*}$core_outside -max 3.3  [get_ports local_*]
set_input_delay  {*}$core_outside -min 0.0  [get_ports local_*]

# Partner links
set_input_delay  {*}$core_outside -max 4.2  [get_ports {left_in_* right_in_*}]
set_input_delay  {*}$core_outside -min 0.0  [get_ports {left_in_* right_in_*}]
set_output_delay {*}$core_outside -max 4.2  [get_ports {left_out_* right_out_*}]
set_output_delay {*}$core_outside -min 0.0  [get_ports {left_out_* right_out_*}]

# Stitched record
set_output_delay {*}$core_outside -max 3.7  [get_ports stitch_*]
set_output_delay {*}$core_outside -min 0.0  [get_ports stitch_*]

# Scan enable, in the flow only
if {$scan_controls_free} {
    set_input_delay {*}$core_outside -max 3.33 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0  [get_ports scan_en]

    # scan_en changes only at the 40 ns shift clock, where sign-off's shift
    # mode times it with 16 ns outside the block. Three core periods less this
    # 3.33 ns budget leave its paths 21.37 ns, less than the 23.75 ns that
    # the shift mode allows, so this multicycle is a tighter stand-in for the
    # shift-mode check and claims nothing about the functional clock.
    set_multicycle_path -setup 3 -from [get_ports scan_en]
    set_multicycle_path -hold  2 -from [get_ports scan_en]
}

# Scan chains 0 to 14
set core_scan_in  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                              scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                              scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 3.33 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0  $core_scan_in
set_output_delay {*}$core_outside -max 3.33 $core_scan_out
set_output_delay {*}$core_outside -min 0.0  $core_scan_out

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

# Register ring
set_input_delay  {*}$ring_outside -max 20.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 30.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0  [get_ports ring_out_*]

# Scan chain 15
set_input_delay  {*}$ring_outside -max 20.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0  [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Asserted asynchronously and released through a synchronizer of their own
# domain, so each port is bounded at one period of that domain, not timed
# against it
set_max_delay  -ignore_clock_latency 8.3167 -from [get_ports core_rst_n]
set_max_delay  -ignore_clock_latency 50.0   -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. A snapshot and its request leave at one edge,
# and the receiving side loads the snapshot two edges after the first stage of
# its synchronizer samples the request. Each crossing path is bounded at one
# core_clk period, the shortest receiving period, so that the data settle a
# full receiving period before the load and every hold-off after a request
# outlasts a late load. Hold is not checked.
set_max_delay  -ignore_clock_latency 8.3167 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay  -ignore_clock_latency 8.3167 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
