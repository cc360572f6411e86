# ============================================================================
# stch_shift.sdc : scan shift mode constraints of the stitcher
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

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
# Held at 1 through shift and capture, to bypass the reset synchronizers.
# scan_en stays free, so this mode also times its fall before a capture edge.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

# Scan chains 0 to 14
set core_scan_in  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                              scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                              scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 16.0 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0  $core_scan_in
set_output_delay {*}$core_outside -max 16.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0  $core_scan_out

# Scan enable, changed by the tester with the scan inputs
set_input_delay  {*}$core_outside -max 16.0 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0.0  [get_ports scan_en]

# Functional ports keep their functional budgets
set_input_delay  {*}$core_outside -max 3.3  [get_ports local_*]
set_input_delay  {*}$core_outside -min 0.0  [get_ports local_*]
set_input_delay  {*}$core_outside -max 4.2  [get_ports {left_in_* right_in_*}]
set_input_delay  {*}$core_outside -min 0.0  [get_ports {left_in_* right_in_*}]
set_output_delay {*}$core_outside -max 4.2  [get_ports {left_out_* right_out_*}]
set_output_delay {*}$core_outside -min 0.0  [get_ports {left_out_* right_out_*}]
set_output_delay {*}$core_outside -max 3.7  [get_ports stitch_*]
set_output_delay {*}$core_outside -min 0.0  [get_ports stitch_*]

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

# Scan chain 15
set_input_delay  {*}$ring_outside -max 16.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0  [get_ports {scan_out[15]}]

# Scan enable, also against the ring clock for its own registers
set_input_delay  {*}$ring_outside -max 16.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$ring_outside -min 0.0  -add_delay [get_ports scan_en]

# Register ring
set_input_delay  {*}$ring_outside -max 20.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 30.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0  [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# test_mode routes each reset port straight to its registers. The tester holds
# the resets inactive while shifting, so each port is bounded at one shift
# period instead of being timed against a clock.
set_max_delay  -ignore_clock_latency 40.0 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------
# Chains never mix the clocks, so the only paths between them are the
# functional crossings, which shift does not capture. The clocks come from
# separate tester channels and are treated as asynchronous. The functional
# bound is kept, so that shift asks nothing new of these paths, and hold is
# not checked on them.
set_max_delay  -ignore_clock_latency 8.3167 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay  -ignore_clock_latency 8.3167 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# scan_en is timed against each clock at that clock's own registers and clock
# gates. Paired with the other clock it would count as a crossing under the
# bound above, which is meant for the functional handshakes, so that pairing
# is bounded at one shift period instead, as an asynchronous input would be,
# and its hold is cut by the false paths above. Only clocked cells are
# sorted, so the antenna diodes on the scan_en net drop out.
set scan_enables(core_clk) {}
set scan_enables(ring_clk) {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"] {
        foreach clock [get_property $clock_pin clocks] {
            lappend scan_enables([get_name $clock]) $pin
        }
    }
}
set_max_delay  -ignore_clock_latency 40.0 -from [get_clocks core_clk] -to $scan_enables(ring_clk)
set_max_delay  -ignore_clock_latency 40.0 -from [get_clocks ring_clk] -to $scan_enables(core_clk)
