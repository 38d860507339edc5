# modes: func, shift and capture for sign-off, layout for the layout flow; SDC_VIEWS set to 1 gives
# the constraints that the timing views of a mode are written with
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift capture layout}} {
  error "gannet_sf.sdc: unknown mode $mode"
}
set for_views [expr {[info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS) eq "1"}]
set test [expr {$mode in {shift capture}}]

# clocks
if {$test} {
  set clk_period 40.0
  set hclk_period 40.0
} else {
  set clk_period 8.316
  set hclk_period 25.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The vote loop sets the clock. In layout its bin and peak registers take 1.1 ns more setup
# uncertainty, so that timing repair builds the next count's fan-out to the 64 bins as a tree
# rather than a chain of buffers, and the loop keeps its margin at sign-off.
if {$mode eq "layout"} {
  set vote_loop_ends [get_pins {gen_column*.u_column.bin_count*/CLK gen_column*.u_column.peak_count*/CLK gen_column*.u_column.peak_bin*/CLK}]
  set_clock_uncertainty -setup [expr {0.25 + 1.1}] $vote_loop_ends

  # The fast corner reads the SRAMs at -55 C and the cells at -40 C, so their hold times at the
  # cells' corner are not known. Hold repair gives every SRAM input 0.1 ns beyond the 0.05 ns.
  set_clock_uncertainty -hold [expr {0.05 + 0.1}] [get_pins {*.u_sram/A_CLK *.u_sram/B_CLK}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test and reset pins
if {$mode eq "func"} {
  # functional operation: scan shift and the reset bypass are off
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # scan shift: the tester holds test mode and shift enable high
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  # scan shift: the tester holds both resets inactive
  set_case_analysis 1 [get_ports {rst_n hresetn}]
} elseif {$mode eq "capture"} {
  # scan capture: the tester holds test mode high and scan_en is timed as an input
  set_case_analysis 1 [get_ports test_mode]
  # scan capture: the tester holds both resets inactive
  set_case_analysis 1 [get_ports {rst_n hresetn}]
}

# drivers and loads
# The timing views leave out the input driver, which a timing model would count into every arc.
if {!$for_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# Data nets are held to 1.0 ns at every corner, in place of the cells' 2.5074 ns. Past 1.263 ns the
# standard-cell tables have one step to their end, and 1.0 ns keeps about 20% below that point for
# the load of the metal fill. The SRAM inputs keep their own, tighter limits from their models.
set_max_transition -data_path 1.0 [all_clocks]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set hit_inputs [get_ports {hit_valid hit_data[*] seed_valid seed_data[*]}]
set hit_outputs [get_ports {hit_ready seed_ready}]
set segment_inputs [get_ports seg_ready]
set segment_outputs [get_ports {seg_valid seg_data[*]}]
set readout_inputs [get_ports {rdo_in[*]}]
set readout_outputs [get_ports {rdo_out[*]}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

if {$test} {
  # every port at 30% of the tester period
  set budget [expr {0.3 * $clk_period}]
  set_input_delay {*}$compute -max $budget [concat $hit_inputs $segment_inputs $readout_inputs $test_inputs [get_ports rst_n]]
  set_input_delay {*}$compute -min 0.0 [concat $hit_inputs $segment_inputs $readout_inputs $test_inputs [get_ports rst_n]]
  set_output_delay {*}$compute -max $budget [concat $hit_outputs $segment_outputs $readout_outputs $test_outputs]
  set_output_delay {*}$compute -min 0.0 [concat $hit_outputs $segment_outputs $readout_outputs $test_outputs]
  set_input_delay {*}$fabric -max $budget $ahb_inputs
  set_input_delay {*}$fabric -min 0.0 $ahb_inputs
  set_output_delay {*}$fabric -max $budget $ahb_outputs
  set_output_delay {*}$fabric -min 0.0 $ahb_outputs
} else {
  # hits and seeds, north
  set_input_delay {*}$compute -max 3.3 $hit_inputs
  set_input_delay {*}$compute -min 0.0 $hit_inputs
  set_output_delay {*}$compute -max 3.3 $hit_outputs
  set_output_delay {*}$compute -min 0.0 $hit_outputs

  # segments, south
  set_input_delay {*}$compute -max 4.2 $segment_inputs
  set_input_delay {*}$compute -min 0.0 $segment_inputs
  set_output_delay {*}$compute -max 4.2 $segment_outputs
  set_output_delay {*}$compute -min 0.0 $segment_outputs

  # readout bus, west to east
  set_input_delay {*}$compute -max 3.7 $readout_inputs
  set_input_delay {*}$compute -min 0.0 $readout_inputs
  set_output_delay {*}$compute -max 3.7 $readout_outputs
  set_output_delay {*}$compute -min 0.0 $readout_outputs

  # ahb-lite slave on hclk, hresetn included
  set_input_delay {*}$fabric -max 10.0 $ahb_inputs
  set_input_delay {*}$fabric -min 0.0 $ahb_inputs
  set_output_delay {*}$fabric -max 10.0 $ahb_outputs
  set_output_delay {*}$fabric -min 0.0 $ahb_outputs

  # test pins at 30% of the compute period
  set budget [expr {0.3 * $clk_period}]
  set_input_delay {*}$compute -max $budget $test_inputs
  set_input_delay {*}$compute -min 0.0 $test_inputs
  set_output_delay {*}$compute -max $budget $test_outputs
  set_output_delay {*}$compute -min 0.0 $test_outputs
  if {$mode eq "layout"} {
    set_input_delay {*}$fabric -max [expr {0.3 * $hclk_period}] -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_en]
    # scan_en switches only in scan shift, where the tester drives both clocks in phase, so its paths are timed within each clock
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
    # as above, from the fabric side
    set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
  }

  # rst_n is asserted asynchronously and released through the reset synchronizer, so only its delay is bounded
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  # rst_n has no clock, so it has no hold requirement
  set_false_path -hold -from [get_ports rst_n]
}

# crossings between clk and hclk
set config_held [get_cells {u_config_cdc.hold_*}]
set config_copy [get_cells {u_config_cdc.cfg_*}]
# The holding set is loaded on hclk and stays still until clk has adopted it two synchronizer stages after the request, so one compute period bounds the spread between its bits.
set_max_delay $clk_period -ignore_clock_latency -from $config_held -to $config_copy
# The holding set changes only while clk ignores it, so it has no hold requirement in clk.
set_false_path -hold -from $config_held -to $config_copy

set status_held [get_cells {u_status_cdc.snapshot_*}]
set status_copy [get_cells {u_status_cdc.status_*}]
# The snapshot is loaded on clk and stays still until hclk has copied it behind its own synchronizer, so one compute period, that of the faster clock, bounds it.
set_max_delay $clk_period -ignore_clock_latency -from $status_held -to $status_copy
# The snapshot changes only while hclk ignores it, so it has no hold requirement in hclk.
set_false_path -hold -from $status_held -to $status_copy

set synchronizer_inputs [get_pins {*.u_sync_*.stage1*/D}]
# Each request and acknowledge, and the compute side's reset state, enters its first synchronizer stage from the other clock, and one compute period bounds its delay.
set_max_delay $clk_period -ignore_clock_latency -to $synchronizer_inputs
# A request, an acknowledge or the reset state is sampled asynchronously, so it has no hold requirement.
set_false_path -hold -to $synchronizer_inputs

# scan chains that change clock
set lockups [get_cells -quiet *scan_lockup*]
if {[llength $lockups] && !$test} {
  # A lockup latch joins a chain across clk and hclk, which are asynchronous outside the test modes, so its onward path is only bounded.
  set_max_delay $clk_period -ignore_clock_latency -from $lockups
  # The lockup path carries data only in scan shift, so outside the test modes it has no hold requirement.
  set_false_path -hold -from $lockups
}
