# paths
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/gannet_sf.sdc"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top gannet_sf
set threads 8

# libraries: cells and technology as sign-off reads them, SRAMs from the kit
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corners {slow fast}
set corner_libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend corner_libs(slow) $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend corner_libs(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set rcx_rules $platform/rcx_patterns.rules
# Hold repair may use the delay cells: one takes about 0.25 ns at the fast corner, where the readout
# inputs took five or six buffers of 40 ps each (route_17: 309 hold buffers on rdo_in).
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# floorplan
# The outline was derived at RTL freeze: 1.5 to 1 at 53% starting utilization of the 12-column
# netlist then, with the core 11.34 um inside the die and snapped to sites and rows.
set target_utilization 0.53
set aspect_ratio 1.5
set die_width 2080.92
set die_height 1387.26
set core_margin 11.34
set site CoreSite
set hit_channel 150.0
set macro_halo 20.0
# The readout stages' regions reach 250 um down from the south hit strip, so that the 96 bus wires
# between them spread over more tracks than a 100 um channel holds.
set readout_channel 250.0
set readout_density 0.5
set capture_density 0.5
set capture_reach 40.0
# Hold buffers before the test multiplexers join their region. One row filled to 97-100% in
# route_16 and later trials, and hold repair then found no room (RSZ-9913), so the region has two.
set test_rows 2
set south_region_density 0.62
set test_density 0.6
set manufacturing_grid 0.005

# tracks on Metal1 to Metal5 follow the cells' grid, not the LEF pitches
set track_x_pitch 0.48
set track_y_pitch 0.42

# pins
set pin_width 0.2
set pin_length 0.72

# routing layers
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set adjusted_layers Metal2-Metal5
set layer_adjustment 0.3

# power grid
set rail_width 0.44
set strap_m4_width 1.2
set strap_m4_pitch 75.6
set strap_m5_width 2.2
set strap_m5_pitch 37.8
set strap_tm1_width 4.0
set strap_tm1_pitch 75.6
set macro_strap_width 2.2
set macro_strap_pitch 20.0

# scan
set scan_chains 8
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_master sg13g2_dllrq_1
set scan_out_buffer sg13g2_buf_2
set scan_band 40.0

# placement
set place_density 0.65
set seed 1

# clock tree
set cts_max_skew 0.3
set cts_cluster_size 8
set cts_cluster_diameter 60.0
# The tree's cells are named, because the builder's own choice flipped from a mixed tree to
# buffers alone when the memory self-test's clock gate came in, with no setting changed.
# root: the strongest buffer, for the long wire from the port
set cts_root_buffer sg13g2_buf_16
# tree: buffers and inverters, since an inverter stage is about half a buffer's delay
set cts_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
# leaves: size 1 is too weak for a leaf wire, and size 16 is left to the upper levels
set cts_leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
# Regions keep tree cells out, so a leaf of their registers lands at the edge, up to 300 um away.
# Leaves whose registers all lie in one of these regions are placed among them and join it.
set cts_leaf_regions {south_units mem_test readout_west readout_east}
set cts_small_clock 10
set cts_small_buffer sg13g2_buf_2
set cts_buffer_slew 0.2
# a gate whose first tree cells lie more than this much wire (um) from it drives them through a buffer
set cts_gate_wire 100
set cts_gate_buffer sg13g2_buf_4
set tree_stages {cts grt route eco fill final}

# Timing repair after the tree and after the first global route. The setup margin covers what
# these estimates do not see: the metal fill, which cost a long path of small cells 0.27 ns at slow,
# and sign-off's extraction, which read that path 0.09 ns slower than the flow's.
set setup_margin 0.4
set hold_margin 0.1

# the port buffer of each scan input, given after the first global route
set scan_in_buffer sg13g2_buf_4

# repair on routed estimates, which fall short of the extracted loads
set slew_margin 20
set cap_margin 20

# ECO on the routed block: the slack that its own extraction must show, with room for the
# difference from sign-off's extraction at its corners
set eco_setup_margin 0.1
set eco_hold_margin 0.05
set eco_rounds 3

# a net from an input's port buffer longer than this, in um, takes a buffer at its middle
set eco_port_wire 1000
set eco_port_buffer sg13g2_buf_4

# the input slew of a gate that drives an SRAM input, above which the cell before it is sized up
set memory_input_slew 0.3

# Sign-off's maximum-RC extraction at the slow corner loads long nets about 11% more than the
# flow's nominal one, so a driver within 15% of its capacitance or slew limit counts as a miss, and
# the ECO repairs such nets to 25% under the limit.
set eco_limit_margin 0.15
set eco_limit_repair_margin 25

# The ECO may change only the cells on the worst paths into each endpoint under a margin, and
# stops with an error once it would add or change more cells than the budget, about half a percent
# of the block. Every changed cell has its nets routed again, so a larger change goes back to the
# route stage.
set eco_endpoint_paths 10
set eco_cell_budget 200

# antennas and fill
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# metal fill: the project's own rules from the kit's layout rules, on the layers that the block
# routes on, and a wider space than their minimum from the clock and vote loop nets
set fill_rules flow/fill_rules.json
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set fill_space_to_metal 0.42
set fill_keep_space 1.0

# spare cells
# Clusters keep the places of release 1.2 (spares.csv), on a grid about 150 um apart, so that a
# later change in the metal layers finds each kind within 200 um of any register. One cluster in
# four holds a clock gate, and a cluster inside the south region holds a second flop on hclk.
set spare_logic {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv0 sg13g2_inv_1
  inv1 sg13g2_inv_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  aoi22 sg13g2_a22oi_1
  buf sg13g2_buf_2
  diode sg13g2_antennanp
}
set spare_flop sg13g2_sdfrbpq_1
set spare_gate sg13g2_slgcp_1
set spare_rows 2
set spare_tie_fanout 8
set spare_slot sg13g2_fill_4
