SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

TOP := gannet_sf
DESIGN_JSON ?= design.json
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC := constraints/gannet_sf.sdc
# parameters of the top for synthesis and the equivalence reference, as NAME=VALUE
PARAMETERS ?= NUM_COLUMNS=12
SIGNOFF_CONFIG ?= signoff/gannet_sf.toml
SIGNOFF_VARS ?= -D design_file=$(DESIGN_JSON) -D synth_dir=$(SYNTH_DIR) -D flow_dir=$(FLOW_DIR)

SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
EQUIVALENCE_DIR ?= build/equivalence
export FLOW_DIR

NETLIST := $(SYNTH_DIR)/$(TOP).v
export NETLIST
FLOW_COMMON := flow/settings.tcl flow/open.tcl flow/trace.tcl tools/hooks.tcl $(SDC)

.PHONY: synth floorplan place cts route eco final gds views picture route-picture early equiv check-floorplan vote-loop ci-flow \
  cts-checks final-checks signoff

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC) $(SYNTH_SCRIPT)
	$(call synthesize,$(SYNTH_DIR),$(TOP),$(RTL),$(PARAMETERS))

# layout stages, each from the one before
floorplan: $(FLOW_DIR)/floorplan.odb

place: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/floorplan.odb flow/scan.tcl $(FLOW_COMMON)
	$(call layout,flow/scan.tcl,$(FLOW_DIR)/scan.log)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/scan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/pdn.log)

$(FLOW_DIR)/chains.odb: $(FLOW_DIR)/pdn.odb flow/chains.tcl $(FLOW_COMMON)
	$(call layout,flow/chains.tcl,$(FLOW_DIR)/chains.log)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/chains.odb flow/place.tcl $(FLOW_COMMON)
	$(call layout,flow/place.tcl,$(FLOW_DIR)/place.log)

$(FLOW_DIR)/place.def $(FLOW_DIR)/place.v: $(FLOW_DIR)/place.odb

cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb flow/cts.tcl $(FLOW_COMMON)
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/cts.log)

route: $(FLOW_DIR)/route.odb

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/cts.odb flow/grt.tcl $(FLOW_COMMON)
	$(call layout,flow/grt.tcl,$(FLOW_DIR)/grt.log)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/grt.odb flow/route.tcl $(FLOW_COMMON)
	$(call layout,flow/route.tcl,$(FLOW_DIR)/route.log)

# ECO on the routed block: mends what its own extraction shows under the margins, else passes it on
eco: $(FLOW_DIR)/eco.odb

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb flow/eco.tcl $(FLOW_COMMON)
	$(call layout,flow/eco.tcl,$(FLOW_DIR)/eco.log)

final: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb flow/finish.tcl $(FLOW_COMMON)
	$(call layout,flow/finish.tcl,$(FLOW_DIR)/final.log)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

# GDS: the final DEF with the cells' and SRAMs' own layouts, merged by KLayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_NAMES := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACRO_NAMES),$(KIT)/sg13g2_sram/lef/$(macro).lef)
LAYOUT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACRO_NAMES),$(KIT)/sg13g2_sram/gds/$(macro).gds)
# the SRAM layouts hold empty cells of their bit-cell kit
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(FLOW_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(FLOW_DIR)/klayout.lyt
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(LAYOUT_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/gds.log

# hand-off views in one folder: the abstract, netlist and pin order come with the slow timing view,
# and each corner's timing view is written in a session of its own
VIEWS_DIR ?= build/views
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),_slow.lib _fast.lib .gds .spef .sdc)

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/views.tcl flow/settings.tcl $(SDC)
	export VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) && $(call layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pins: $(VIEWS_DIR)/$(TOP)_slow.lib

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	cp $< $@

$(VIEWS_DIR)/$(TOP).spef: $(FLOW_DIR)/final.spef
	cp $< $@

$(VIEWS_DIR)/$(TOP).sdc: $(SDC)
	mkdir -p $(VIEWS_DIR) && cp $< $@

# picture of the placed design
picture: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl 2>&1 | tee $(FLOW_DIR)/picture.log

route-picture: $(FLOW_DIR)/final.png

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def scripts/picture.tcl
	PICTURE_STAGE=final PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl 2>&1 | tee $(FLOW_DIR)/final_picture.log

# checks on the placed design
check-floorplan: $(FLOW_DIR)/place.odb
	$(call layout,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)

vote-loop: $(FLOW_DIR)/place.odb
	$(call layout,scripts/vote_loop.tcl,$(FLOW_DIR)/vote_loop.log)

# reports: the slope column links with a picture of the placed columns, and the congestion of the
# first global route and of the last, with a picture of the first
.PHONY: column-loop congestion
DRAW_BOXES = klayout -zz -rd boxes=$(1) -rd image=$(2) -rd width=1200 -r scripts/draw_boxes.py

column-loop: $(FLOW_DIR)/place.odb
	$(call layout,scripts/column_loop.tcl,$(FLOW_DIR)/column_loop.log)
	$(call DRAW_BOXES,$(FLOW_DIR)/columns.boxes,$(FLOW_DIR)/columns.png)

congestion: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/grt.odb
	export CHECK_STAGE=cts && $(call layout,scripts/congestion.tcl,$(FLOW_DIR)/congestion_cts.log)
	export CHECK_STAGE=grt && $(call layout,scripts/congestion.tcl,$(FLOW_DIR)/congestion_grt.log)
	$(call DRAW_BOXES,$(FLOW_DIR)/congestion_cts.boxes,$(FLOW_DIR)/congestion.png)

early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --early $(FLOW_DIR)/place.def

equiv: $(FLOW_DIR)/place.v $(NETLIST)
	$(call equivalence,$(EQUIVALENCE_DIR),$(TOP),$(RTL),$(FLOW_DIR)/place.v,$(SYNTH_DIR),$(PARAMETERS))

# checks behind the tree, and on the final layout with extracted parasitics
SPEF_SLOW ?= $(FLOW_DIR)/final.spef
SPEF_FAST ?= $(FLOW_DIR)/final.spef

cts-checks: $(FLOW_DIR)/cts.odb
	unset SPEF_SLOW SPEF_FAST && export CHECK_STAGE=cts && $(call layout,scripts/clock_tree.tcl,$(FLOW_DIR)/clock_tree_cts.log)
	unset SPEF_SLOW SPEF_FAST && export CHECK_STAGE=cts && $(call layout,scripts/vote_loop.tcl,$(FLOW_DIR)/vote_loop_cts.log)

final-checks: $(FLOW_DIR)/final.odb
	export CHECK_STAGE=final SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) && $(call layout,scripts/clock_tree.tcl,$(FLOW_DIR)/clock_tree_final.log)
	export CHECK_STAGE=final SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) && $(call layout,scripts/vote_loop.tcl,$(FLOW_DIR)/vote_loop_final.log)
	export CHECK_STAGE=final && $(call layout,scripts/utilization.tcl,$(FLOW_DIR)/utilization_final.log)

# sign-off: the whole flow from an empty build, the sign-off command, and the own checks on its
# parasitics; every part runs, and any failure fails the target. The checks take the databases as
# they are (-o), so that a source changed during the run cannot rebuild what was signed off.
SIGNOFF_OUT ?= build/signoff/$(TOP)
# --record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIVALENCE_DIR) $(VIEWS_DIR)
	$(MAKE) gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k -o $(FLOW_DIR)/cts.odb -o $(FLOW_DIR)/final.odb cts-checks final-checks \
	  SPEF_SLOW=$$(ls $(SIGNOFF_OUT)/parasitics/slow*.spef) SPEF_FAST=$$(ls $(SIGNOFF_OUT)/parasitics/fast*.spef) || status=1; \
	$(MAKE) -k -o $(FLOW_DIR)/place.odb -o $(FLOW_DIR)/final.odb check-floorplan || status=1; \
	$(MAKE) -k -o $(FLOW_DIR)/final.odb scan-shift reset-x SCAN_NETLIST=$(FLOW_DIR)/final.v RESET_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	exit $$status

# what CI runs on every landing: the flow through placement and its checks
ci-flow: check-floorplan vote-loop early equiv

# scan shift and reset simulations of the placed netlist, or of the one named by SCAN_NETLIST and RESET_NETLIST
.PHONY: scan-shift reset-x

SCAN_NETLIST ?= $(FLOW_DIR)/place.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_DIR ?= build/dft/scan_shift
# hclk edges against clk edges, in ns
SCAN_HCLK_OFFSETS ?= 0 10 -10
RESET_NETLIST ?= $(FLOW_DIR)/place.v
RESET_DIR ?= build/dft/reset_x
RESET_SEED ?= 1
# both resets together and then each alone, or rst_n first with the fabric side left unknown
RESET_ORDERS ?= together alone

$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/chains.odb

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/scan_shift_tb.sv scripts/scan_chains.tcl
	mkdir -p $(SCAN_DIR)
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) > $(SCAN_DIR)/plusargs
	status=0; \
	for offset in $(SCAN_HCLK_OFFSETS); do \
	  $(call simulate_netlist,$(SCAN_DIR)/hclk_$$offset.log,scan_shift_tb,$(SCAN_NETLIST) tests/scan/scan_shift_tb.sv,$$(cat $(SCAN_DIR)/plusargs) +hclk_offset_ns=$$offset) \
	    && grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/hclk_$$offset.log || status=1; \
	done; \
	exit $$status

reset-x: $(RESET_NETLIST) $(SCAN_CHAINS) $(RTL) tests/reset/reset_x_tb.sv scripts/scan_chains.tcl
	mkdir -p $(RESET_DIR)
	tclsh scripts/scan_chains.tcl $(RESET_NETLIST) $(SCAN_CHAINS) > $(RESET_DIR)/chains.txt
	status=0; \
	for order in $(RESET_ORDERS); do \
	  $(call simulate_netlist,$(RESET_DIR)/netlist_$$order.log,reset_x_tb,$(RESET_NETLIST) tests/reset/reset_x_tb.sv,+order=$$order +seed=$(RESET_SEED)) \
	    && grep -qx 'RESET X PASS' $(RESET_DIR)/netlist_$$order.log || status=1; \
	  $(call simulate_rtl,$(RESET_DIR)/rtl_$$order.log,reset_x_tb,$(RTL) tests/reset/reset_x_tb.sv,+order=$$order +seed=$(RESET_SEED),$(PARAMETERS)) \
	    && grep -qx 'RESET X PASS' $(RESET_DIR)/rtl_$$order.log || status=1; \
	done; \
	exit $$status

# landing checks: the model, the generated cases, the bench with coverage and mutants, the flow through placement
.PHONY: ci check-model check-function

check-model:
	python3 tests/test_model.py
	python3 tests/gen_cases.py --check

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

ci: check-model check-function ci-flow
