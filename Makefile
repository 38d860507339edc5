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
SIGNOFF_VARS ?= -D design_file=$(DESIGN_JSON) -D synth_dir=$(SYNTH_DIR) -D flow_dir=$(FLOW_DIR) -D views_dir=$(VIEWS_DIR)

SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
EQUIVALENCE_DIR ?= build/equivalence
export FLOW_DIR

NETLIST := $(SYNTH_DIR)/$(TOP).v
export NETLIST
FLOW_COMMON := flow/settings.tcl flow/open.tcl flow/trace.tcl flow/added.tcl flow/vote_trees.tcl flow/memory_room.tcl tools/hooks.tcl $(SDC)

.PHONY: synth floorplan place cts route eco fill final gds extract views picture route-picture early equiv check-floorplan vote-loop ci-flow \
  cts-checks final-checks signoff memory-paths

# Each stage hangs on a stamp of its inputs' content, which is rewritten only when that content
# changes. A file rewritten with the same content, such as a netlist synthesized again, then
# rebuilds nothing behind it, and an ECO that starts from the routed block never rebuilds it.
content_stamp = mkdir -p $(@D) && sha256sum $^ > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sum: $(RTL) $(SDC) $(SYNTH_SCRIPT)
	$(content_stamp)

$(NETLIST): $(SYNTH_DIR)/inputs.sum
	$(call synthesize,$(SYNTH_DIR),$(TOP),$(RTL),$(PARAMETERS))

# layout stages, each from the one before
floorplan: $(FLOW_DIR)/floorplan.odb

place: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/floorplan.sum: $(NETLIST) flow/floorplan.tcl flow/spare_cluster.tcl flow/spares.csv $(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

# spare clusters on their grid, fixed before any placement
$(FLOW_DIR)/spares.sum: $(FLOW_DIR)/floorplan.odb flow/spares.tcl flow/spare_cluster.tcl flow/spares.csv $(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/spares.sum
	$(call layout,flow/spares.tcl,$(FLOW_DIR)/spares.log)

$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/spares.odb flow/scan.tcl $(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.sum
	$(call layout,flow/scan.tcl,$(FLOW_DIR)/scan.log)

$(FLOW_DIR)/pdn.sum: $(FLOW_DIR)/scan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sum
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/pdn.log)

$(FLOW_DIR)/chains.sum: $(FLOW_DIR)/pdn.odb flow/chains.tcl $(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/chains.odb: $(FLOW_DIR)/chains.sum
	$(call layout,flow/chains.tcl,$(FLOW_DIR)/chains.log)

# Each stage writes its database, DEF and netlist in one run, so they are one grouped target: a
# file that names no recipe of its own would keep its old date for make, and the rules behind it
# would not run again.
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/chains.odb flow/place.tcl flow/spare_ties.tcl flow/spare_cluster.tcl flow/tie_layout.tcl $(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def $(FLOW_DIR)/place.v &: $(FLOW_DIR)/place.sum
	$(call layout,flow/place.tcl,$(FLOW_DIR)/place.log)

cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/place.odb flow/cts.tcl $(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sum
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/cts.log)

route: $(FLOW_DIR)/route.odb

$(FLOW_DIR)/grt.sum: $(FLOW_DIR)/cts.odb flow/grt.tcl flow/memory_inputs.tcl $(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.sum
	$(call layout,flow/grt.tcl,$(FLOW_DIR)/grt.log)

$(FLOW_DIR)/route.sum: $(FLOW_DIR)/grt.odb flow/route.tcl $(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.sum
	$(call layout,flow/route.tcl,$(FLOW_DIR)/route.log)

# ECO on the routed block: mends what its own extraction shows under the margins, else passes it on
eco: $(FLOW_DIR)/eco.odb

$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/route.odb flow/eco.tcl flow/memory_inputs.tcl $(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sum
	$(call layout,flow/eco.tcl,$(FLOW_DIR)/eco.log)

# filler cells and metal fill on the repaired block, by the project's own fill rules
fill: $(FLOW_DIR)/fill.odb

$(FLOW_DIR)/fill.sum: $(FLOW_DIR)/eco.odb flow/fill.tcl flow/fill_rules.json $(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/fill.odb: $(FLOW_DIR)/fill.sum
	$(call layout,flow/fill.tcl,$(FLOW_DIR)/fill.log)

final: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.sum: $(FLOW_DIR)/fill.odb flow/finish.tcl $(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef &: $(FLOW_DIR)/final.sum
	$(call layout,flow/finish.tcl,$(FLOW_DIR)/final.log)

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

# The block's own fill is kept from a fill of the merged chip by the kit's no-fill marking on Metal1
# to TopMetal1 over the outline, added after the merge.
$(FLOW_DIR)/gds.sum: $(FLOW_DIR)/final.def $(FLOW_DIR)/klayout.lyt scripts/fill_marking.py
	$(content_stamp)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.sum
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(LAYOUT_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/gds.log
	$(PYTHON_EXE) scripts/fill_marking.py $@ $@

# hand-off views in one folder: the abstract, netlist and pin order come with the slow functional
# model, and each timing model is written in a session of its own for one mode and corner
VIEWS_DIR ?= build/views
VIEW_MODES := func shift capture
# file of a timing model, the functional ones keeping release 2.1's names: $(call model_file,MODE,CORNER)
model_file = $(VIEWS_DIR)/$(TOP)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
MODEL_FILES := $(foreach mode,$(VIEW_MODES),$(call model_file,$(mode),slow) $(call model_file,$(mode),fast))
VIEW_FILES := $(MODEL_FILES) $(addprefix $(VIEWS_DIR)/$(TOP),.gds .def _slow.spef _fast.spef .stil) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)

views: $(VIEW_FILES)

# Each timing model is written from the sign-off command's own extraction at its corner, maximum RC
# at slow and minimum RC at fast. The slow view counts the fill as grounded metal, its upper bound.
# The fast view leaves the fill out, so that its minimum arcs are not made late by it. The SDCs'
# port delays follow the clock arrivals that sign-off reads on the block without fill.
EXTRACT_OUT ?= build/signoff/extract
EXTRACT_FILL_OUT ?= build/signoff/extract_fill
EXTRACTED := $(EXTRACT_OUT)/parasitics/slow_1p08V_125C.spef $(EXTRACT_OUT)/parasitics/fast_1p32V_m40C.spef
VIEW_SPEF_SLOW ?= $(EXTRACT_FILL_OUT)/parasitics/slow_1p08V_125C.spef
VIEW_SPEF_FAST ?= $(word 2,$(EXTRACTED))
SDC_SPEF_SLOW ?= $(word 1,$(EXTRACTED))
SDC_SPEF_FAST ?= $(word 2,$(EXTRACTED))

extract: $(EXTRACTED)

$(EXTRACTED) &: $(FLOW_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --only parasitics --out $(EXTRACT_OUT)

# The extraction reads wires but not the metal fill. A copy of the routed block in which every fill
# shape is a ground stripe gives each net its largest capacitance with the fill, which bounds setup,
# slew and power, and is extracted in the same way.
GROUNDED_DEF := $(FLOW_DIR)/final_grounded.def
EXTRACTED_FILL := $(EXTRACT_FILL_OUT)/parasitics/slow_1p08V_125C.spef $(EXTRACT_FILL_OUT)/parasitics/fast_1p32V_m40C.spef

$(GROUNDED_DEF): $(FLOW_DIR)/final.odb scripts/fill_grounded.tcl
	export GROUNDED_DEF=$@ && $(call layout,scripts/fill_grounded.tcl,$(FLOW_DIR)/fill_grounded.log)

$(EXTRACTED_FILL) &: $(GROUNDED_DEF)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -D layout_def=final_grounded --only parasitics --out $(EXTRACT_FILL_OUT)

# The released views name the target that made them in place of the writer's own first line, so that
# a rebuild of the same database gives the same files.
define model_rule
$(call model_file,$(1),$(2)): $(FLOW_DIR)/final.odb $(VIEW_SPEF_$(3)) flow/views.tcl flow/settings.tcl $(SDC)
	export VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(VIEW_SPEF_$(3)) VIEWS_DIR=$(VIEWS_DIR) \
	  && $$(call layout,flow/views.tcl,$(VIEWS_DIR)/views_$(1)_$(2).log)
	$$(call drop_tool_line,$$@)
	sed -i '1i /* made by make views */' $$@
	$(if $(filter func-slow,$(1)-$(2)),$$(call drop_tool_line,$(VIEWS_DIR)/$(TOP).lef) \
	  && sed -i '1i # made by make views' $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).pins)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call model_rule,$(mode),slow,SLOW))$(eval $(call model_rule,$(mode),fast,FAST)))

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pins: $(call model_file,func,slow)

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	mkdir -p $(@D) && cp $< $@

$(VIEWS_DIR)/$(TOP).def: $(FLOW_DIR)/final.def
	mkdir -p $(@D) && cp $< $@

# scan test protocol traced from the routed block, and the scan cells that capture SRAM outputs
.PHONY: stil
stil: $(VIEWS_DIR)/$(TOP).stil

$(VIEWS_DIR)/$(TOP).stil $(VIEWS_DIR)/$(TOP)_memory_captures.txt &: $(FLOW_DIR)/final.odb scripts/stil.tcl $(FLOW_COMMON)
	export VIEWS_DIR=$(VIEWS_DIR) && $(call layout,scripts/stil.tcl,$(VIEWS_DIR)/stil.log)

# The extraction writes the time of its run in the SPEF header, which is set to a fixed text here so
# that a rebuild gives the same bytes.
SPEF_DATE := *DATE "not recorded, set by make views"
$(VIEWS_DIR)/$(TOP)_slow.spef: $(VIEW_SPEF_SLOW)
	mkdir -p $(@D) && sed '1,10s/^\*DATE .*/$(SPEF_DATE)/' $< > $@
	grep -qxF '$(SPEF_DATE)' $@

$(VIEWS_DIR)/$(TOP)_fast.spef: $(VIEW_SPEF_FAST)
	mkdir -p $(@D) && sed '1,10s/^\*DATE .*/$(SPEF_DATE)/' $< > $@
	grep -qxF '$(SPEF_DATE)' $@

# one SDC a mode, as the timer holds the constraints on the routed block, port delays included
$(VIEWS_DIR)/$(TOP)_%.sdc: $(FLOW_DIR)/final.odb $(SDC_SPEF_SLOW) $(SDC_SPEF_FAST) flow/write_sdc.tcl flow/settings.tcl $(SDC)
	export VIEW_MODE=$* VIEWS_DIR=$(VIEWS_DIR) SPEF_SLOW=$(SDC_SPEF_SLOW) SPEF_FAST=$(SDC_SPEF_FAST) \
	  && $(call layout,flow/write_sdc.tcl,$(VIEWS_DIR)/sdc_$*.log)
	sed -i '1i # made by make views' $@

# released views: the abstract, the timing models, the pin order and the test protocol are committed
# in views/, and the sign-off command holds them equal to the ones just built; make release-views
# renews them
RELEASE_DIR := views
RELEASED := $(MODEL_FILES) $(addprefix $(VIEWS_DIR)/$(TOP),.lef .pins .stil _memory_captures.txt)

release-views: $(RELEASED)
	mkdir -p $(RELEASE_DIR) && cp $^ $(RELEASE_DIR)/

# The release record holds the SHA-256 of every hand-off file as built. make release-record renews it,
# and make release fails where a file just built differs from it or a file is missing on either side.
RELEASE_RECORD := $(RELEASE_DIR)/$(TOP).sha256
HANDOFF_FILES := $(sort $(VIEW_FILES) $(RELEASED) $(addprefix $(VIEWS_DIR)/$(TOP),.v .lef .pins))

.PHONY: handoff release-record check-handoff
handoff: $(HANDOFF_FILES)

release-record: $(HANDOFF_FILES)
	cd $(VIEWS_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > $(CURDIR)/$(RELEASE_RECORD)

check-handoff:
	diff <(printf '%s\n' $(notdir $(HANDOFF_FILES)) | sort) <(sed 's/^[0-9a-f]\{64\}  //' $(RELEASE_RECORD) | sort) \
	  || { echo "check-handoff: the release record and the hand-off list name different files"; exit 1; }
	cd $(VIEWS_DIR) && sha256sum --strict --check $(CURDIR)/$(RELEASE_RECORD)

# each timing model against flat timing of the routed block in its mode at its corner, with the same
# port constraints, driver and load on both sides
MODEL_CHECK_DIR ?= $(VIEWS_DIR)/model_check
MODEL_SPEF_SLOW ?= $(VIEW_SPEF_SLOW)
MODEL_SPEF_FAST ?= $(VIEW_SPEF_FAST)
port_timing = export MODEL_SIDE=$(1) MODEL_MODE=$(2) MODEL_CORNER=$(3) MODEL_SPEF=$(4) MODEL_LIB=$(5) MODEL_WORK=$(MODEL_CHECK_DIR)/$(2) \
  && $(call layout,scripts/port_timing.tcl,$(MODEL_CHECK_DIR)/$(2)/$(1)_$(3).log)

check-models: $(MODEL_FILES) $(MODEL_SPEF_SLOW) $(MODEL_SPEF_FAST) $(FLOW_DIR)/final.odb \
  scripts/port_timing.tcl scripts/compare_models.tcl
	rm -rf $(MODEL_CHECK_DIR)
	status=0; \
	for mode in $(VIEW_MODES); do \
	  prefix=$$([ $$mode = func ] || echo $${mode}_); \
	  $(call port_timing,flat,$$mode,slow,$(MODEL_SPEF_SLOW),$(VIEWS_DIR)/$(TOP)_$${prefix}slow.lib) || status=1; \
	  $(call port_timing,model,$$mode,slow,$(MODEL_SPEF_SLOW),$(VIEWS_DIR)/$(TOP)_$${prefix}slow.lib) || status=1; \
	  $(call port_timing,flat,$$mode,fast,$(MODEL_SPEF_FAST),$(VIEWS_DIR)/$(TOP)_$${prefix}fast.lib) || status=1; \
	  $(call port_timing,model,$$mode,fast,$(MODEL_SPEF_FAST),$(VIEWS_DIR)/$(TOP)_$${prefix}fast.lib) || status=1; \
	  tclsh scripts/compare_models.tcl $(MODEL_CHECK_DIR)/$$mode $$mode slow fast | tee $(MODEL_CHECK_DIR)/$$mode/compare.log || status=1; \
	done; \
	exit $$status

# the abstract read back with the kit's technology LEF, and it and the pin order against the routed DEF
ABSTRACT_CHECK_DIR ?= $(VIEWS_DIR)/abstract_check
ABSTRACT_LEF ?= $(VIEWS_DIR)/$(TOP).lef
PIN_ORDER ?= $(VIEWS_DIR)/$(TOP).pins

check-abstract: $(ABSTRACT_LEF) $(PIN_ORDER) $(FLOW_DIR)/final.def scripts/read_abstract.tcl scripts/check_abstract.tcl
	rm -rf $(ABSTRACT_CHECK_DIR)
	export ABSTRACT_WORK=$(ABSTRACT_CHECK_DIR) ABSTRACT_LEF=$(ABSTRACT_LEF) PIN_ORDER=$(PIN_ORDER) \
	  && $(call layout,scripts/read_abstract.tcl,$(ABSTRACT_CHECK_DIR)/read.log) \
	  && $(call layout,scripts/check_abstract.tcl,$(ABSTRACT_CHECK_DIR)/check.log)

.PHONY: release-views check-models check-abstract

# picture of the placed design
picture: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl 2>&1 | tee $(FLOW_DIR)/picture.log

route-picture: $(FLOW_DIR)/final.png

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def scripts/picture.tcl
	PICTURE_STAGE=final PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl 2>&1 | tee $(FLOW_DIR)/final_picture.log

# the README's picture: the routed block, 400 pixels wide
.PHONY: readme-picture
readme-picture: $(FLOW_DIR)/final.def scripts/picture.tcl
	PICTURE_STAGE=final PICTURE_WIDTH=400 PICTURE_FILE=runs/route_small.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/picture.tcl 2>&1 | tee $(FLOW_DIR)/readme_picture.log

# checks on the placed design
check-floorplan: $(FLOW_DIR)/place.odb
	$(call layout,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)

vote-loop: $(FLOW_DIR)/place.odb
	$(call layout,scripts/vote_loop.tcl,$(FLOW_DIR)/vote_loop.log)

# placed cells of the memory self-test, on the routed database
.PHONY: test-cells
test-cells: $(FLOW_DIR)/final.odb scripts/test_cells.tcl
	export CHECK_STAGE=final && $(call layout,scripts/test_cells.tcl,$(FLOW_DIR)/test_cells.log)

# memory inputs through the test multiplexers, from the self-test's registers and from the function
memory-paths: $(FLOW_DIR)/place.odb
	$(call layout,scripts/memory_paths.tcl,$(FLOW_DIR)/memory_paths.log)
	$(call DRAW_BOXES,$(FLOW_DIR)/memory_paths.boxes,$(FLOW_DIR)/memory_paths.png)

# reports: the slope column links with a picture of the placed columns, and the congestion of the
# first global route and of the last, with a picture of the first
.PHONY: column-loop congestion
DRAW_BOXES = klayout -zz -rd boxes=$(1) -rd image=$(2) -rd width=1200 -r scripts/draw_boxes.py

# CHECK_STAGE=final reports the routed block, with the parasitics that SPEF_SLOW and SPEF_FAST name
COLUMN_SUFFIX = $(if $(filter-out place,$(or $(CHECK_STAGE),place)),_$(CHECK_STAGE))

column-loop: $(FLOW_DIR)/place.odb
	$(call layout,scripts/column_loop.tcl,$(FLOW_DIR)/column_loop$(COLUMN_SUFFIX).log)
	$(call DRAW_BOXES,$(FLOW_DIR)/columns$(COLUMN_SUFFIX).boxes,$(FLOW_DIR)/columns$(COLUMN_SUFFIX).png)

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
SPEF_TYPICAL ?= $(FLOW_DIR)/final.spef
SPEF_FAST ?= $(FLOW_DIR)/final.spef
# the transition at every macro input pin against its own limit, one corner a session
macro_pins = status=0; for corner in slow typical fast; do \
	  export CHECK_STAGE=final CHECK_CORNER=$$corner SPEF_SLOW=$(1) SPEF_TYPICAL=$(2) SPEF_FAST=$(3) \
	    && $(call layout,scripts/macro_pins.tcl,$$FLOW_DIR/macro_pins_$$corner.log) || status=1; \
	done; exit $$status

cts-checks: $(FLOW_DIR)/cts.odb
	unset SPEF_SLOW SPEF_FAST && export CHECK_STAGE=cts && $(call layout,scripts/clock_tree.tcl,$(FLOW_DIR)/clock_tree_cts.log)
	unset SPEF_SLOW SPEF_FAST && export CHECK_STAGE=cts && $(call layout,scripts/vote_loop.tcl,$(FLOW_DIR)/vote_loop_cts.log)

# the clock gates of release 3.1, on the configuration and status words, and their count
GATE_ENABLE_VARS := GATE_UNITS="u_ahb_slave u_config_cdc u_status_cdc" GATE_COUNT=78

final-checks: $(FLOW_DIR)/final.odb
	export CHECK_STAGE=final SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) && $(call layout,scripts/clock_tree.tcl,$(FLOW_DIR)/clock_tree_final.log)
	export CHECK_STAGE=final SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) && $(call layout,scripts/vote_loop.tcl,$(FLOW_DIR)/vote_loop_final.log)
	export CHECK_STAGE=final SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) && $(call layout,scripts/memory_paths.tcl,$(FLOW_DIR)/memory_paths_final.log)
	$(call DRAW_BOXES,$(FLOW_DIR)/memory_paths_final.boxes,$(FLOW_DIR)/memory_paths_final.png)
	export CHECK_STAGE=final && $(call layout,scripts/utilization.tcl,$(FLOW_DIR)/utilization_final.log)
	export CHECK_STAGE=final && $(call layout,scripts/macro_ties.tcl,$(FLOW_DIR)/macro_ties_final.log)
	$(call macro_pins,$(SPEF_SLOW),$(SPEF_TYPICAL),$(SPEF_FAST))
	export SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) && $(call layout,scripts/scan_enable.tcl,$(FLOW_DIR)/scan_enable_final.log)
	export SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) $(GATE_ENABLE_VARS) && $(call layout,scripts/gate_enables.tcl,$(FLOW_DIR)/gate_enables.log)

# the hand-off SDCs read back, one corner a session, on the sign-off run's parasitics, against its
# report and the vote loop slacks on the same parasitics
SDC_CHECK_DIR ?= build/sdc_check
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
VOTE_LOOP_SLACKS ?= $(FLOW_DIR)/vote_loop_final.txt

.PHONY: sdc-check

sdc-check: $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) scripts/sdc_read_back.tcl scripts/sdc_compare.tcl
	rm -rf $(SDC_CHECK_DIR) && mkdir -p $(SDC_CHECK_DIR)
	for mode in $(VIEW_MODES); do for corner in slow fast; do \
	  export SDC_FILE=$(VIEWS_DIR)/$(TOP)_$$mode.sdc CHECK_CORNER=$$corner CHECK_OUT=$(SDC_CHECK_DIR)/$${mode}_$$corner.txt \
	    CHECK_SPEF=$$(ls $(SIGNOFF_PARASITICS)/$$corner*.spef); \
	  openroad -no_splash -exit scripts/sdc_read_back.tcl > $(SDC_CHECK_DIR)/$${mode}_$$corner.log 2>&1 \
	    || echo "sdc-check: the $$mode read-back at $$corner failed, see $(SDC_CHECK_DIR)/$${mode}_$$corner.log"; \
	done; done
	tclsh scripts/sdc_compare.tcl $(SIGNOFF_REPORT) $(VOTE_LOOP_SLACKS) $(SDC_CHECK_DIR) | tee $(SDC_CHECK_DIR)/compare.txt

# the test protocol against both test modes' SDC at both corners, each port's window counted from the
# clock arrival at its reference register; one session a mode, corner and set of parasitics, those
# of the block as routed and those of the copy with grounded fill, where the worse margin counts
PROTOCOL ?= $(VIEWS_DIR)/$(TOP).stil
PROTOCOL_CHECK_DIR ?= build/protocol_check
PROTOCOL_MODES := shift capture
PROTOCOL_FILL_PARASITICS ?= $(FILL_TIMING_OUT)/parasitics

.PHONY: protocol-check

protocol-check: $(PROTOCOL) $(foreach mode,$(PROTOCOL_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) scripts/protocol_check.tcl \
  scripts/protocol_check.py scripts/stil_protocol.py
	rm -rf $(PROTOCOL_CHECK_DIR) && mkdir -p $(PROTOCOL_CHECK_DIR)
	status=0; \
	for set in without_fill:$(SIGNOFF_PARASITICS) with_fill:$(PROTOCOL_FILL_PARASITICS); do \
	  label=$${set%%:*}; parasitics=$${set#*:}; mkdir -p $(PROTOCOL_CHECK_DIR)/$$label; \
	  for mode in $(PROTOCOL_MODES); do for corner in slow fast; do \
	    export CHECK_MODE=$$mode SDC_FILE=$(VIEWS_DIR)/$(TOP)_$$mode.sdc CHECK_CORNER=$$corner \
	      CHECK_SPEF=$$(ls $$parasitics/$$corner*.spef) CHECK_OUT=$(PROTOCOL_CHECK_DIR)/$$label/$${mode}_$$corner.txt \
	      && $(call layout,scripts/protocol_check.tcl,$(PROTOCOL_CHECK_DIR)/$$label/$${mode}_$$corner.log) > /dev/null || status=1; \
	  done; done; \
	done; \
	python3 scripts/protocol_check.py $(PROTOCOL) without_fill=$(PROTOCOL_CHECK_DIR)/without_fill with_fill=$(PROTOCOL_CHECK_DIR)/with_fill \
	  | tee $(PROTOCOL_CHECK_DIR)/report.txt || status=1; \
	exit $$status

# figures for the integration notes: pins, supply straps and edge clearance from the final
# database, metal density from the GDS, and the static drop fed where a TopMetal2 grid of the
# given pitch would cross the supply straps
.PHONY: boundary density ir-landing

boundary: $(FLOW_DIR)/boundary.txt

$(FLOW_DIR)/boundary.txt: $(FLOW_DIR)/final.odb scripts/boundary.tcl
	$(call layout,scripts/boundary.tcl,$(FLOW_DIR)/boundary.log)

# density of each layer and window on the GDS, which fails on a window outside the kit's range on
# Metal1 to Metal5, on any shape on TopMetal2 and on missing no-fill marking; it runs every time,
# so that a failing report stays in place. DENSITY_GDS points it at another layout of the block, and
# the report goes beside that GDS.
DENSITY_GDS ?= $(FLOW_DIR)/final.gds

density: $(DENSITY_GDS) scripts/density.py
	$(PYTHON_EXE) scripts/density.py $< $(dir $(DENSITY_GDS))density.txt

LANDING_PITCH ?= 200
LANDING_OUT ?= build/signoff/landing

ir-landing: $(FLOW_DIR)/boundary.txt scripts/landing_sources.py
	mkdir -p $(dir $(LANDING_OUT)) && python3 scripts/landing_sources.py $< $(LANDING_PITCH) > $(LANDING_OUT).toml
	signoff run $(LANDING_OUT).toml $(SIGNOFF_VARS) --only power,ir --out $(LANDING_OUT)

# power and static drop while the memory self-test runs: the bench run and the window's edges (in ns,
# or figures that the run prints), and the window's length in clk cycles
.PHONY: test-power
TEST_POWER_RUN ?= +test=mem_test
WORKLOAD_RUN ?= +test=workload
TEST_POWER_FROM ?= mbist_window_start_ns
TEST_POWER_TO ?= mbist_window_end_ns
TEST_POWER_CYCLES ?= 255
TEST_POWER_OUT ?= build/signoff/test_power
CLK_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
IR_LIMIT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/gannet_sf.limits.toml)

test-power: scripts/test_power.py
	mkdir -p $(dir $(TEST_POWER_OUT))
	python3 scripts/test_power.py config $(SIGNOFF_CONFIG) $(DESIGN_JSON) "$(TEST_POWER_RUN)" $(TEST_POWER_FROM) $(TEST_POWER_TO) \
	  > $(TEST_POWER_OUT).toml
	status=0; \
	signoff run $(TEST_POWER_OUT).toml $(SIGNOFF_VARS) --only power,ir --out $(TEST_POWER_OUT) || status=1; \
	python3 scripts/test_power.py report $(TEST_POWER_OUT)/report.json --period $(CLK_PERIOD) --cycles $(TEST_POWER_CYCLES) \
	  --limit $(IR_LIMIT) | tee $(TEST_POWER_OUT).txt || status=1; \
	exit $$status

# supply current and static drop per rail at each corner's workload and in the self-test's window, with
# the fill counted as grounded metal. The grid check gives no verdict on a rail that carries the fill
# stripes, so each rail is read from a run on a copy whose fill hangs on the other rail, and the report
# judges the runs.
.PHONY: supply-current
SUPPLY_OUT ?= build/signoff/supply_current
SUPPLY_CASES := fast_workload typical_workload slow_workload fast_self_test
FILL_ON_VDD_DEF := $(SUPPLY_OUT)/final_fill_on_vdd.def
# the block's share of the specification's 3% per rail
SUPPLY_DROP_LIMIT := 1

$(FILL_ON_VDD_DEF): $(FLOW_DIR)/final.def $(GROUNDED_DEF) scripts/supply_current.py
	mkdir -p $(@D)
	python3 scripts/supply_current.py move-fill $(FLOW_DIR)/final.def $(GROUNDED_DEF) VSS VDD > $@

# one case: name, corner, bench run and window; each sign-off run fails on the rail that carries the fill
supply_case = rm -rf $(SUPPLY_OUT)/$(1) && mkdir -p $(SUPPLY_OUT)/$(1) && \
  python3 scripts/supply_current.py config $(SIGNOFF_CONFIG) $(DESIGN_JSON) $(2) "$(3)" $(4) > $(SUPPLY_OUT)/$(1)/vdd.toml && \
  python3 scripts/supply_current.py config $(SIGNOFF_CONFIG) $(DESIGN_JSON) $(2) "$(3)" $(4) --def $(FILL_ON_VDD_DEF) \
    > $(SUPPLY_OUT)/$(1)/vss.toml && \
  for rail in vdd vss; do \
    signoff run $(SUPPLY_OUT)/$(1)/$$rail.toml $(SIGNOFF_VARS) -D layout_def=final_grounded --only power,ir \
      --out $(SUPPLY_OUT)/$(1)/$$rail; \
  done

supply-current: $(GROUNDED_DEF) $(FILL_ON_VDD_DEF) scripts/supply_current.py
	-$(call supply_case,fast_workload,fast_1p32V_m40C,$(WORKLOAD_RUN))
	-$(call supply_case,typical_workload,typ_1p20V_25C,$(WORKLOAD_RUN))
	-$(call supply_case,slow_workload,slow_1p08V_125C,$(WORKLOAD_RUN))
	-$(call supply_case,fast_self_test,fast_1p32V_m40C,$(TEST_POWER_RUN),--from $(TEST_POWER_FROM) --to $(TEST_POWER_TO))
	python3 scripts/supply_current.py report --period $(CLK_PERIOD) --cycles $(TEST_POWER_CYCLES) --limit $(SUPPLY_DROP_LIMIT) \
	  $(addprefix $(SUPPLY_OUT)/,$(SUPPLY_CASES)) | tee $(SUPPLY_OUT).txt

# timing, clock slew and power with the fill counted: sign-off's timing and power checks on the copy
# with grounded fill, against the run on the block as routed, where hold takes the worse of the two;
# and the vote loop, clock tree and memory input reports on the copy's parasitics
.PHONY: fill-timing fill-checks
FILL_TIMING_OUT ?= build/signoff/fill_grounded
FILL_CHECK_DIR ?= $(FLOW_DIR)/with_fill
POWER_GOAL := $(shell sed -n '/figure = "power_mw"/{n;s/^max = //p}' $(SIGNOFF_CONFIG))
CLOCK_SLEW_LIMIT_PS := 150

fill-timing: $(GROUNDED_DEF) scripts/fill_timing.py
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -D layout_def=final_grounded --only parasitics,slack,clocks,electrical,power \
	  --out $(FILL_TIMING_OUT) || status=1; \
	python3 scripts/fill_timing.py $(SIGNOFF_REPORT) $(FILL_TIMING_OUT)/report.json --power-max $(POWER_GOAL) \
	  --slew-max $(CLOCK_SLEW_LIMIT_PS) | tee $(FILL_TIMING_OUT).txt || status=1; \
	exit $$status

fill-checks: $(FLOW_DIR)/final.odb
	mkdir -p $(FILL_CHECK_DIR) && ln -sfn $(abspath $(FLOW_DIR)/final.odb) $(FILL_CHECK_DIR)/final.odb
	export FLOW_DIR=$(FILL_CHECK_DIR) CHECK_STAGE=final SPEF_SLOW=$(FILL_SPEF_SLOW) SPEF_FAST=$(FILL_SPEF_FAST) \
	  && $(call layout,scripts/clock_tree.tcl,$(FILL_CHECK_DIR)/clock_tree_final.log)
	export FLOW_DIR=$(FILL_CHECK_DIR) CHECK_STAGE=final SPEF_SLOW=$(FILL_SPEF_SLOW) SPEF_FAST=$(FILL_SPEF_FAST) \
	  && $(call layout,scripts/vote_loop.tcl,$(FILL_CHECK_DIR)/vote_loop_final.log)
	export FLOW_DIR=$(FILL_CHECK_DIR) CHECK_STAGE=final SPEF_SLOW=$(FILL_SPEF_SLOW) SPEF_FAST=$(FILL_SPEF_FAST) \
	  && $(call layout,scripts/memory_paths.tcl,$(FILL_CHECK_DIR)/memory_paths_final.log)
	export FLOW_DIR=$(FILL_CHECK_DIR) && $(call macro_pins,$(FILL_SPEF_SLOW),$(FILL_SPEF_TYPICAL),$(FILL_SPEF_FAST))
	export FLOW_DIR=$(FILL_CHECK_DIR) SPEF_SLOW=$(FILL_SPEF_SLOW) SPEF_FAST=$(FILL_SPEF_FAST) \
	  && $(call layout,scripts/scan_enable.tcl,$(FILL_CHECK_DIR)/scan_enable_final.log)
	export FLOW_DIR=$(FILL_CHECK_DIR) SPEF_SLOW=$(FILL_SPEF_SLOW) SPEF_FAST=$(FILL_SPEF_FAST) $(GATE_ENABLE_VARS) \
	  && $(call layout,scripts/gate_enables.tcl,$(FILL_CHECK_DIR)/gate_enables.log)

FILL_SPEF_SLOW ?= $(FILL_TIMING_OUT)/parasitics/slow_1p08V_125C.spef
FILL_SPEF_TYPICAL ?= $(FILL_TIMING_OUT)/parasitics/typ_1p20V_25C.spef
FILL_SPEF_FAST ?= $(FILL_TIMING_OUT)/parasitics/fast_1p32V_m40C.spef

# the spare cells: count and area by kind, reach from the registers, and their connections; and the
# cell kinds of the synthesized control logic that the clusters are chosen from
.PHONY: spare-report spare-mix

# The tie check reads the routed DEF with the pin shapes that the report writes, and runs when the
# report fails too, so that both are seen.
spare-report: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def scripts/spare_report.tcl scripts/spare_tie_check.py
	rm -f $(FLOW_DIR)/spare_pins.txt $(FLOW_DIR)/spares.boxes
	status=0; \
	export CHECK_STAGE=final && $(call layout,scripts/spare_report.tcl,$(FLOW_DIR)/spare_report.log) || status=1; \
	python3 scripts/spare_tie_check.py $(FLOW_DIR)/final.def $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW_DIR)/spare_pins.txt \
	  | tee $(FLOW_DIR)/spare_ties.log && grep -q '^spare_tie_check: pass' $(FLOW_DIR)/spare_ties.log || status=1; \
	if [ -f $(FLOW_DIR)/spares.boxes ]; then $(call DRAW_BOXES,$(FLOW_DIR)/spares.boxes,$(FLOW_DIR)/spares.png) || status=1; fi; \
	exit $$status

spare-mix: $(NETLIST) scripts/spare_mix.py
	python3 scripts/spare_mix.py $(NETLIST) | tee $(SYNTH_DIR)/spare_mix.txt

# power of a sign-off run by group of cells, from its per-instance table, and the tie cells of a
# netlist by what they drive
.PHONY: power-groups ties

POWER_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_REPORT ?= $(SIGNOFF_OUT)/report.json
TIE_NETLIST ?= $(FLOW_DIR)/final.v

power-groups: scripts/power_groups.py
	mkdir -p $(FLOW_DIR)
	python3 scripts/power_groups.py $(POWER_NETLIST) $(POWER_TABLE) --report $(POWER_REPORT) --out $(FLOW_DIR)/power_groups.txt

ties: scripts/ties.py scripts/power_groups.py
	mkdir -p $(FLOW_DIR)
	python3 scripts/ties.py $(TIE_NETLIST) | tee $(FLOW_DIR)/ties.txt

# the clock trees by clock and role and the clock network's power by part on sign-off's power run, and
# the mean clk insertion delay at slow without the fill and with it as grounded metal against route_16's
# The power session runs in OpenROAD, as sign-off's power check does, because the layout tool gave
# the registers 40% less internal power than sign-off's table on the same activity and parasitics.
.PHONY: clock-split
CLOCK_SPLIT_DIR ?= $(FLOW_DIR)/clock_split
CLOCK_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
# route_16's mean clk insertion delay at slow in ns, and the change that goes to the chip
CLOCK_LATENCY_WITHOUT_FILL := 1.858
CLOCK_LATENCY_WITH_FILL := 1.924
CLOCK_LATENCY_CHANGE := 0.050
# a session's error ends its part of the report: $(call clock_split_failed,PART)
clock_split_failed = { echo "FAIL clock-split: the $(1) session ended with an error, see $(CLOCK_SPLIT_DIR)/$(1).log" \
  >> $(CLOCK_SPLIT_DIR)/$(1).txt; status=1; }

clock-split: scripts/clock_split.tcl
	rm -rf $(CLOCK_SPLIT_DIR) $(FLOW_DIR)/clock_split.txt && mkdir -p $(CLOCK_SPLIT_DIR)
	status=0; \
	export SPLIT_CORNER=typical SPLIT_SPEF=$(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef SPLIT_OUT=$(CLOCK_SPLIT_DIR)/trees.txt \
	  SPLIT_ACTIVITY=$(CLOCK_ACTIVITY) SPLIT_PORTS=$(dir $(POWER_TABLE))ports.sdc SPLIT_TABLE=$(POWER_TABLE) \
	  SPLIT_REPORT=$(POWER_REPORT) SPLIT_MACRO_LIBS="$(wildcard $(dir $(POWER_TABLE))macro*.lib)" \
	  && openroad -no_splash -exit scripts/clock_split.tcl > $(CLOCK_SPLIT_DIR)/trees.log 2>&1 \
	  || $(call clock_split_failed,trees); \
	export SPLIT_CORNER=slow SPLIT_SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef SPLIT_OUT=$(CLOCK_SPLIT_DIR)/without_fill.txt \
	  SPLIT_BASIS="without fill" SPLIT_REFERENCE=$(CLOCK_LATENCY_WITHOUT_FILL) SPLIT_CHANGE=$(CLOCK_LATENCY_CHANGE) \
	  && $(call layout,scripts/clock_split.tcl,$(CLOCK_SPLIT_DIR)/without_fill.log) > /dev/null \
	  || $(call clock_split_failed,without_fill); \
	export SPLIT_CORNER=slow SPLIT_SPEF=$(FILL_SPEF_SLOW) SPLIT_OUT=$(CLOCK_SPLIT_DIR)/with_fill.txt \
	  SPLIT_BASIS="with grounded fill" SPLIT_REFERENCE=$(CLOCK_LATENCY_WITH_FILL) SPLIT_CHANGE=$(CLOCK_LATENCY_CHANGE) \
	  && $(call layout,scripts/clock_split.tcl,$(CLOCK_SPLIT_DIR)/with_fill.log) > /dev/null \
	  || $(call clock_split_failed,with_fill); \
	{ cat $(CLOCK_SPLIT_DIR)/trees.txt && echo && cat $(CLOCK_SPLIT_DIR)/without_fill.txt $(CLOCK_SPLIT_DIR)/with_fill.txt; } \
	  > $(FLOW_DIR)/clock_split.txt || status=1; \
	cat $(FLOW_DIR)/clock_split.txt; \
	exit $$status

# the cells that the layout added, by class, stage and step, from the stages' records and the final
# layout, with their power at typical on the sign-off power run with the fill as grounded metal
.PHONY: buffer-table
BUFFER_TABLE_DIR ?= $(FLOW_DIR)/buffer_table
BUFFER_TABLE_RECORDS ?= $(FLOW_DIR)
BUFFER_TABLE_POWER ?= $(FILL_TIMING_OUT)/power/instances.tsv

buffer-table: scripts/buffer_table.tcl scripts/buffer_table.py
	rm -rf $(BUFFER_TABLE_DIR) && mkdir -p $(BUFFER_TABLE_DIR)
	export TABLE_RECORDS=$(BUFFER_TABLE_RECORDS) TABLE_OUT=$(BUFFER_TABLE_DIR) TABLE_STAGE=chains \
	  && { $(call layout,scripts/buffer_table.tcl,$(BUFFER_TABLE_DIR)/chains.log); } > /dev/null \
	  || { grep '^Error' $(BUFFER_TABLE_DIR)/chains.log; exit 1; }
	export TABLE_RECORDS=$(BUFFER_TABLE_RECORDS) TABLE_OUT=$(BUFFER_TABLE_DIR) TABLE_STAGE=final \
	  && { $(call layout,scripts/buffer_table.tcl,$(BUFFER_TABLE_DIR)/final.log); } | grep -E '^(FAIL|Error|buffer_table)'
	python3 scripts/buffer_table.py $(BUFFER_TABLE_DIR) --power $(BUFFER_TABLE_POWER) \
	  --layout $(FLOW_DIR)/final.odb --records $(BUFFER_TABLE_RECORDS)

# power of the registers by word on the workload: the power session on a sign-off power run (by
# default that with the fill as grounded metal, the basis of the power target), the load share of
# each word from the bench's workload run on the RTL, and the expected saving of a clock gate
.PHONY: register-power
REGISTER_POWER_DIR ?= $(FLOW_DIR)/register_power
REGISTER_POWER_RUN ?= $(FILL_TIMING_OUT)
REGISTER_POWER_LAYOUT ?= $(REGISTER_POWER_RUN)/layout/final.odb
REGISTER_POWER_SPEF ?= $(REGISTER_POWER_RUN)/parasitics/typ_1p20V_25C.spef
REGISTER_POWER_ACTIVITY ?= $(REGISTER_POWER_RUN)/activity/activity.tcl
REGISTER_POWER_TABLE ?= $(REGISTER_POWER_RUN)/power/instances.tsv
# the RTL and bench that the layout was built from
REGISTER_RTL_DIR ?= rtl
REGISTER_BENCH_DIR ?= tb
REGISTER_CASES ?= tests/cases
REGISTER_SOURCES = $(addprefix $(REGISTER_RTL_DIR)/,$(notdir $(RTL))) \
  $(addprefix $(REGISTER_BENCH_DIR)/,memory_faults.sv gannet_sf_tb.sv)

register-power: scripts/register_power.tcl scripts/register_power.py
	rm -rf $(REGISTER_POWER_DIR) && mkdir -p $(REGISTER_POWER_DIR)
	export REGISTER_LAYOUT=$(REGISTER_POWER_LAYOUT) REGISTER_SPEF=$(REGISTER_POWER_SPEF) \
	  REGISTER_ACTIVITY=$(REGISTER_POWER_ACTIVITY) REGISTER_PORTS=$(dir $(REGISTER_POWER_TABLE))ports.sdc \
	  REGISTER_TABLE=$(REGISTER_POWER_TABLE) REGISTER_MACRO_LIBS="$(wildcard $(dir $(REGISTER_POWER_TABLE))macro*.lib)" \
	  REGISTER_OUT=$(REGISTER_POWER_DIR)/registers.tsv \
	  && openroad -no_splash -exit -threads 4 scripts/register_power.tcl > $(REGISTER_POWER_DIR)/session.log 2>&1 \
	  || { echo "FAIL register-power: the power session ended with an error, see $(REGISTER_POWER_DIR)/session.log"; exit 1; }
	$(call simulate_rtl_dump,$(REGISTER_POWER_DIR)/workload.log,gannet_sf_tb,$(REGISTER_SOURCES),$(WORKLOAD_RUN) \
	  +cases=$(REGISTER_CASES),$(REGISTER_POWER_DIR)/workload.vcd) > /dev/null
	grep -q '^BENCH PASS' $(REGISTER_POWER_DIR)/workload.log \
	  || { echo "FAIL register-power: the workload run did not pass, see $(REGISTER_POWER_DIR)/workload.log"; exit 1; }
	python3 scripts/register_power.py $(REGISTER_POWER_DIR)/registers.tsv $(REGISTER_POWER_TABLE) \
	  $(REGISTER_POWER_DIR)/workload.vcd --rtl $(REGISTER_RTL_DIR) $(addprefix -G ,$(PARAMETERS)) \
	  --out $(REGISTER_POWER_DIR)/register_power

# sign-off: the whole flow from an empty build, the sign-off command, and the own checks on its
# parasitics; every part runs, and any failure fails the target. The checks take the databases as
# they are (-o), so that a source changed during the run cannot rebuild what was signed off.
SIGNOFF_OUT ?= build/signoff/$(TOP)
# --record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIVALENCE_DIR) $(VIEWS_DIR) $(EXTRACT_OUT) $(EXTRACT_FILL_OUT)
	$(MAKE) gds extract views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k -o $(FLOW_DIR)/final.odb fill-timing fill-checks || status=1; \
	$(MAKE) -k -o $(FLOW_DIR)/cts.odb -o $(FLOW_DIR)/final.odb cts-checks final-checks \
	  SPEF_SLOW=$$(ls $(SIGNOFF_OUT)/parasitics/slow*.spef) SPEF_TYPICAL=$$(ls $(SIGNOFF_OUT)/parasitics/typ*.spef) SPEF_FAST=$$(ls $(SIGNOFF_OUT)/parasitics/fast*.spef) || status=1; \
	$(MAKE) -k -o $(FLOW_DIR)/place.odb -o $(FLOW_DIR)/final.odb check-floorplan spare-report || status=1; \
	$(MAKE) -k -o $(FLOW_DIR)/final.odb $(addprefix -o ,$(VIEW_FILES)) scan-shift reset-x capture-sim SCAN_NETLIST=$(FLOW_DIR)/final.v \
	  RESET_NETLIST=$(FLOW_DIR)/final.v CAPTURE_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	$(MAKE) -k -o $(FLOW_DIR)/final.odb $(addprefix -o ,$(VIEW_FILES)) sdc-check || status=1; \
	$(MAKE) -k -o $(FLOW_DIR)/final.odb -o $(FLOW_DIR)/final.def $(addprefix -o ,$(RELEASED)) check-models check-abstract \
	  MODEL_SPEF_SLOW=$$(ls $(FILL_TIMING_OUT)/parasitics/slow*.spef) MODEL_SPEF_FAST=$$(ls $(SIGNOFF_OUT)/parasitics/fast*.spef) || status=1; \
	$(MAKE) -k -o $(FLOW_DIR)/place.odb column-loop CHECK_STAGE=final \
	  SPEF_SLOW=$$(ls $(SIGNOFF_OUT)/parasitics/slow*.spef) SPEF_FAST=$$(ls $(SIGNOFF_OUT)/parasitics/fast*.spef) || status=1; \
	$(MAKE) -k -o $(FLOW_DIR)/final.odb -o $(FLOW_DIR)/final.gds boundary density ir-landing test-power supply-current || status=1; \
	$(MAKE) -k -o $(FLOW_DIR)/final.odb $(addprefix -o ,$(VIEW_FILES)) protocol-check check-handoff || status=1; \
	$(MAKE) -k -o $(NETLIST) power-groups ties spare-mix gate-proof reset-view clock-split register-power || status=1; \
	$(MAKE) -k -o $(FLOW_DIR)/final.odb buffer-table || status=1; \
	exit $$status

# the release bars on the databases that make signoff built: nothing may be open
RELEASE_OUT ?= build/signoff/release

.PHONY: release
release:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --release --out $(RELEASE_OUT) || status=1; \
	$(MAKE) -k $(addprefix -o ,$(HANDOFF_FILES)) check-handoff || status=1; \
	exit $$status

# what CI runs on every landing: the flow through placement and its checks
ci-flow: check-floorplan vote-loop memory-paths early equiv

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

SCAN_PROTOCOL ?= $(VIEWS_DIR)/$(TOP).stil

# the chains as the test protocol names them: every cell's output after a load, and scan_out
scan-shift: $(SCAN_NETLIST) $(SCAN_PROTOCOL) tests/scan/scan_shift_tb.sv scripts/stil_chains.tcl
	mkdir -p $(SCAN_DIR)
	tclsh scripts/stil_chains.tcl $(SCAN_NETLIST) $(SCAN_PROTOCOL) $(SCAN_DIR)/scan_cells.svh
	status=0; \
	for offset in $(SCAN_HCLK_OFFSETS); do \
	  $(call simulate_netlist,$(SCAN_DIR)/hclk_$$offset.log,scan_shift_tb,$(SCAN_NETLIST) tests/scan/scan_shift_tb.sv,+hclk_offset_ns=$$offset,$(SCAN_DIR)) \
	    && grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/hclk_$$offset.log || status=1; \
	done; \
	exit $$status

# capture through the test protocol: a random load, each capture procedure in turn and the unload, on
# the routed netlist with the delays of one corner against a copy of it without delays that takes the
# loaded state directly and the capture mode's values from the specification; the SRAM captures are
# left out
CAPTURE_NETLIST ?= $(FLOW_DIR)/final.v
CAPTURE_PROTOCOL ?= $(VIEWS_DIR)/$(TOP).stil
CAPTURE_MEMORY_CAPTURES ?= $(VIEWS_DIR)/$(TOP)_memory_captures.txt
CAPTURE_DIR ?= build/dft/capture
CAPTURE_SEED ?= 1
CAPTURE_CORNERS ?= slow fast
CAPTURE_SPEF_SLOW ?= $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
CAPTURE_SPEF_FAST ?= $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

# one SDF a corner, each from the routed block with the sign-off parasitics of that corner alone
$(CAPTURE_DIR)/slow.sdf: $(FLOW_DIR)/final.odb $(CAPTURE_SPEF_SLOW) scripts/write_sdf.tcl flow/settings.tcl
	export SDF_CORNER=slow SDF_SPEF=$(CAPTURE_SPEF_SLOW) SDF_FILE=$@ && $(call layout,scripts/write_sdf.tcl,$(CAPTURE_DIR)/write_sdf_slow.log)

$(CAPTURE_DIR)/fast.sdf: $(FLOW_DIR)/final.odb $(CAPTURE_SPEF_FAST) scripts/write_sdf.tcl flow/settings.tcl
	export SDF_CORNER=fast SDF_SPEF=$(CAPTURE_SPEF_FAST) SDF_FILE=$@ && $(call layout,scripts/write_sdf.tcl,$(CAPTURE_DIR)/write_sdf_fast.log)

# The timing checks run on the protocol's instance. The kit's flop model checks D against the clock
# also while scan_en selects SCD, so shift cycles give setup and hold violations on flops whose D comes
# from the other clock's registers, which are counted. Any other violation, one in a capture cycle and
# one in the reference fail.
capture_timing = $(call timing_violations,$(2)) | awk 'FNR == NR { if ($$1 == "capture" && $$2 == "window") { start[++windows] = $$3; end[windows] = $$4 } next } \
  { violations++; if (!($$2 in cells)) { cells[$$2]; distinct++ } } \
  { for (window = 1; window <= windows; window++) if ($$1 >= start[window] && $$1 < end[window]) { print "capture-sim: in a capture cycle:", $$0; failed++ } } \
  $$2 !~ /^capture_tb\.dut\./ { print "capture-sim: outside the protocol instance:", $$0; failed++ } \
  $$3 != "$$setup" && $$3 != "$$hold" { print "capture-sim: neither setup nor hold:", $$0; failed++ } \
  END { printf "capture-sim: %d violations of timing checks on %d cells, %d failing\n", violations, distinct, failed; \
    exit windows == 0 || failed > 0 }' $(1) -

# slow corner with the SDF's maximum values, fast corner with its minimum values
capture_corner = $(call simulate_netlist_sdf,$(CAPTURE_DIR)/capture_$(1).log,capture_tb,$(CAPTURE_NETLIST) tests/capture/capture_tb.sv,+seed=$(CAPTURE_SEED),$(CAPTURE_DIR),capture_tb.dut,$(CAPTURE_DIR)/$(1).sdf,$(if $(filter fast,$(1)),min,max),$(CAPTURE_DIR)/violations_$(1).txt) \
  && grep -qx 'CAPTURE PASS' $(CAPTURE_DIR)/capture_$(1).log \
  && { $(call sdf_annotated,$(CAPTURE_DIR)/capture_$(1).log) || { echo "capture-sim: the $(1) SDF is not wholly annotated"; false; }; } \
  && $(call capture_timing,$(CAPTURE_DIR)/capture_$(1).log,$(CAPTURE_DIR)/violations_$(1).txt) | tee $(CAPTURE_DIR)/timing_$(1).txt

.PHONY: capture-sim

capture-sim: $(CAPTURE_NETLIST) $(CAPTURE_PROTOCOL) $(CAPTURE_MEMORY_CAPTURES) $(foreach corner,$(CAPTURE_CORNERS),$(CAPTURE_DIR)/$(corner).sdf) \
  tests/capture/capture_tb.sv scripts/stil_chains.tcl scripts/capture_vectors.py scripts/stil_protocol.py
	mkdir -p $(CAPTURE_DIR)
	tclsh scripts/stil_chains.tcl $(CAPTURE_NETLIST) $(CAPTURE_PROTOCOL) $(CAPTURE_DIR)/scan_cells.svh
	python3 scripts/capture_vectors.py $(CAPTURE_PROTOCOL) $(CAPTURE_MEMORY_CAPTURES) $(CAPTURE_DIR)/capture_protocol.svh
	status=0; \
	$(foreach corner,$(CAPTURE_CORNERS),{ $(call capture_corner,$(corner)); } || status=1; ) \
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

# the fabric side's view of a compute reset, on status_cdc alone
RESET_VIEW_DIR ?= build/dft/reset_view
RESET_VIEW_RTL ?= rtl/status_cdc.sv
.PHONY: reset-view

reset-view: $(RESET_VIEW_RTL) rtl/sync_2ff.sv rtl/clock_gate.sv tests/reset_view/status_reset_tb.sv
	$(call simulate_rtl,$(RESET_VIEW_DIR)/rtl.log,status_reset_tb,rtl/clock_gate.sv rtl/sync_2ff.sv $(RESET_VIEW_RTL) tests/reset_view/status_reset_tb.sv,,)
	grep -qx 'RESET VIEW PASS' $(RESET_VIEW_DIR)/rtl.log

# mem_test against a copy with its clock gate held open, equal at its outputs from a reset for any inputs,
# and each unit gated in release 3.1 against its release 3.0 text (status_cdc with release 3.3's compute reset state), equal at every register
GATE_PROOF_DIR ?= build/proof/mem_test_gate
UNIT_GATE_PROOF_DIR ?= build/proof/unit_gate
GATE_PROOF_UNITS := ahb_slave config_cdc status_cdc
GATE_PROOF_FILES := tests/proof/mem_test_gate.sby tests/proof/mem_test_gate.sv tests/proof/clock_gate_cell.sv \
  tests/proof/copy_mem_test.sh rtl/mem_test.sv rtl/clock_gate.sv rtl/sync_2ff.sv \
  tests/proof/register_pairs.tcl tests/proof/copy_gated_unit.tcl \
  $(foreach unit,$(GATE_PROOF_UNITS),rtl/$(unit).sv tests/proof/reference/$(unit)_ungated.sv tests/proof/$(unit)_gate.sv tests/proof/$(unit)_gate.sby)

.PHONY: gate-proof gate-proof-bad

gate-proof: $(GATE_PROOF_FILES)
	tests/proof/copy_mem_test.sh open $(GATE_PROOF_DIR)/open/mem_test_open.sv
	GATE_PROOF_DIR=$(GATE_PROOF_DIR) sby -f --prefix $(GATE_PROOF_DIR)/run tests/proof/mem_test_gate.sby open
	grep -q '^PASS ' $(GATE_PROOF_DIR)/run_open/status
	status=0; \
	for unit in $(GATE_PROOF_UNITS); do \
	  sby -f --prefix $(UNIT_GATE_PROOF_DIR)/$$unit tests/proof/$${unit}_gate.sby gated \
	    && grep -q '^PASS ' $(UNIT_GATE_PROOF_DIR)/$${unit}_gated/status || status=1; \
	done; \
	exit $$status

# the same proofs against faulty copies, each of which must fail: mem_test's gate shut after the
# scrub, and in each unit a gate that misses one load case and a gate that opens one cycle late
gate-proof-bad: $(GATE_PROOF_FILES)
	tests/proof/copy_mem_test.sh no_arm $(GATE_PROOF_DIR)/no_arm/mem_test_open.sv
	GATE_PROOF_DIR=$(GATE_PROOF_DIR) sby -f --prefix $(GATE_PROOF_DIR)/run tests/proof/mem_test_gate.sby no_arm
	grep -q '^FAIL ' $(GATE_PROOF_DIR)/run_no_arm/status
	status=0; \
	for unit in $(GATE_PROOF_UNITS); do \
	  for variant in missed late; do \
	    tclsh tests/proof/copy_gated_unit.tcl $$unit $$variant $(UNIT_GATE_PROOF_DIR)/$$variant/$$unit.sv \
	      && UNIT_GATE_PROOF_DIR=$(UNIT_GATE_PROOF_DIR) sby -f --prefix $(UNIT_GATE_PROOF_DIR)/$$unit tests/proof/$${unit}_gate.sby $$variant \
	      && grep -q '^FAIL ' $(UNIT_GATE_PROOF_DIR)/$${unit}_$$variant/status || status=1; \
	  done; \
	done; \
	exit $$status

# landing checks: the model, the generated cases, the bench with coverage and mutants, the flow through placement
.PHONY: ci check-model check-function

check-model:
	python3 tests/test_model.py
	python3 tests/gen_cases.py --check

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

ci: check-model check-function ci-flow gate-proof reset-view
