# gatesyn tools/synth.tcl OUT_DIR TOP [NAME=VALUE..] SOURCES..: words with = set parameters of the top
lassign $argv out top
set parameters {}
set sources {}
foreach word [lrange $argv 2 end] {
  if {[string match *=* $word]} { lappend parameters $word } else { lappend sources $word }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

# libraries, slow corner, macros last; cells and technology as sign-off reads them
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

set_thread_count 4

# Scan flops come in after the floorplan, clock gates and lockup latches only by instance,
# delay cells only from hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# registers as written, for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}[concat {*}[lmap parameter $parameters { list -parameter $parameter }]] {*}$sources
read_sdc -read_dir /opt/signoff constraints/gannet_sf.sdc

# instantiated clock gates stay, also where synthesis could prove them always on
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages -removed $out/removed.tsv
report_results
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -format end > $out/paths.rpt
write_netlist $out/$top.v
