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
FLOW_COMMON := flow/settings.tcl flow/open.tcl flow/trace.tcl $(SDC)

.PHONY: synth floorplan place picture early equiv check-floorplan vote-loop ci-flow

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

# picture of the placed design
picture: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl 2>&1 | tee $(FLOW_DIR)/picture.log

# checks on the placed design
check-floorplan: $(FLOW_DIR)/place.odb
	$(call layout,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)

vote-loop: $(FLOW_DIR)/place.odb
	$(call layout,scripts/vote_loop.tcl,$(FLOW_DIR)/vote_loop.log)

early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --early $(FLOW_DIR)/place.def

equiv: $(FLOW_DIR)/place.v $(NETLIST)
	$(call equivalence,$(EQUIVALENCE_DIR),$(TOP),$(RTL),$(FLOW_DIR)/place.v,$(SYNTH_DIR),$(PARAMETERS))

# what CI runs on every landing: the flow through placement and its checks
ci-flow: check-floorplan vote-loop early equiv
