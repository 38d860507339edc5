include = "signoff/gannet_sf.limits.toml"
design = "$design_file"

[vars]
design_file = "design.json"
synth_dir = "build/synth"
flow_dir = "build/flow"

[files]
synth = "$synth_dir/gannet_sf.v"
def = "$flow_dir/final.def"
gds = "$flow_dir/final.gds"

# one constraints file; signoff names the mode in SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/gannet_sf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gannet_sf.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the eight chains, their lockup latches and scan_out buffers are inserted after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and hclk"
