include = "signoff/gannet_sf.limits.toml"
design = "$design_file"
# about 41,000 cells and 97,000 fillers on 2.9 mm2
patience = 2

[vars]
design_file = "design.json"
synth_dir = "build/synth"
flow_dir = "build/flow"
views_dir = "build/views"
# final_grounded: a copy with the metal fill as ground stripes, which the extraction reads
layout_def = "final"

[files]
synth = "$synth_dir/gannet_sf.v"
def = "$flow_dir/$layout_def.def"
gds = "$flow_dir/final.gds"

# one constraints file; signoff names the mode in SIGNOFF_MODE
# activity of the sustained workload, in the functional mode; the supplies are fed at their TopMetal1 pins
[power]
mode = "func"
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/gannet_sf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gannet_sf.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gannet_sf.sdc"]

# the kit's functional core behind the testbench's own wrappers, which plant the memory test's faults
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram_models.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the eight chains, their lockup latches and scan_out buffers are inserted after the floorplan"

[[allow]]
what = "unread_input"
names = ["hit_data[22]", "hit_data[23]", "hit_data[24]", "hit_data[25]", "hit_data[26]", "hit_data[27]", "hit_data[28]", "hit_data[29]"]
reason = "bits 29:22 of a hit word are ignored by the interface"

[[allow]]
what = "unread_input"
names = ["seed_data[58]", "seed_data[59]", "seed_data[60]", "seed_data[61]", "seed_data[62]", "seed_data[63]"]
reason = "bits 63:58 of a seed word are ignored by the interface"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize[0]", "hsize[1]", "hsize[2]", "htrans[0]"]
reason = "every AHB access is a word access, so hsize and haddr[1:0] are ignored, and htrans[1] alone tells an active transfer from an idle one"

[[allow]]
what = "unread_input"
names = ["hwdata[30]", "hwdata[31]"]
reason = "no register has a field in bits 31:30"

[[allow]]
what = "constant_output"
names = ["hrdata[30]", "hrdata[31]"]
reason = "no register has a field in bits 31:30, which read 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and hclk"

# crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.test_request", "u_status_cdc.snapshot_request"]
reason = "the commit, self-test start and snapshot requests are level signals from hclk, each taken into clk by a two-flop sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge", "u_mem_test.test_acknowledge", "u_status_cdc.snapshot_acknowledge"]
reason = "the acknowledges are level signals from clk, each taken into hclk by a two-flop sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.holdoff_done"]
reason = "the compute side's reset state, a level from clk that is low from rst_n until the snapshot holdoff ends, taken into hclk by a two-flop sync_2ff that clears the status copy while it is low"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold_test_run"]
gated_by = ["u_mem_test.u_sync_request.stage2"]
reason = "the run number is loaded with a self-test start, which the fabric side refuses while a run is pending, so it stays still until the request and acknowledge have both fallen; clk copies it only while the start request synchronized in mem_test is high"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold_*"]
gated_by = ["u_config_cdc.u_sync_request.stage2"]
reason = "the holding set is loaded on a commit and held until the acknowledge returns, and clk copies it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.snapshot_ready", "u_status_cdc.snapshot_generation", "u_status_cdc.snapshot_seeds", "u_status_cdc.snapshot_segments", "u_status_cdc.snapshot_overflows", "u_status_cdc.snapshot_bad_seeds", "u_status_cdc.snapshot_events", "u_status_cdc.snapshot_test_state", "u_status_cdc.snapshot_test_run", "u_status_cdc.snapshot_test_fail", "u_status_cdc.snapshot_first_fail"]
gated_by = ["u_status_cdc.u_sync_snapshot_acknowledge.stage2"]
reason = "the snapshot is taken on a request and held until the next one, which hclk raises only after it has stopped copying, and hclk copies it only while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer u_reset_sync"

# hresetn has no entry. It has an input delay on hclk and resets only registers on hclk, so the
# search takes it as synchronous to hclk, and an entry would make it an asynchronous input.

# outline fixed at RTL freeze: 1.5:1 at 53% utilization of the 12-column netlist
[[goal]]
figure = "die_width_um"
min = 2080.9
max = 2080.95

[[goal]]
figure = "die_height_um"
min = 1387.25
max = 1387.3

# release 1.1: at most 42.0 mW on the sustained workload at the typical corner, 12% under route_4
[[goal]]
figure = "power_mw"
max = 42.0

# released views: each committed copy equals the one that make views built from this database
[[rebuilt]]
committed = "views/gannet_sf.lef"
built = "$views_dir/gannet_sf.lef"

[[rebuilt]]
committed = "views/gannet_sf_slow.lib"
built = "$views_dir/gannet_sf_slow.lib"

[[rebuilt]]
committed = "views/gannet_sf_fast.lib"
built = "$views_dir/gannet_sf_fast.lib"

[[rebuilt]]
committed = "views/gannet_sf.pins"
built = "$views_dir/gannet_sf.pins"

[[rebuilt]]
committed = "views/gannet_sf_shift_slow.lib"
built = "$views_dir/gannet_sf_shift_slow.lib"

[[rebuilt]]
committed = "views/gannet_sf_shift_fast.lib"
built = "$views_dir/gannet_sf_shift_fast.lib"

[[rebuilt]]
committed = "views/gannet_sf_capture_slow.lib"
built = "$views_dir/gannet_sf_capture_slow.lib"

[[rebuilt]]
committed = "views/gannet_sf_capture_fast.lib"
built = "$views_dir/gannet_sf_capture_fast.lib"

[[rebuilt]]
committed = "views/gannet_sf.stil"
built = "$views_dir/gannet_sf.stil"

[[rebuilt]]
committed = "views/gannet_sf_memory_captures.txt"
built = "$views_dir/gannet_sf_memory_captures.txt"
