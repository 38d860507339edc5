KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis: $(call synthesize,OUT_DIR,TOP,SOURCES,PARAMETERS), parameters as NAME=VALUE
SYNTH_SCRIPT := tools/synth.tcl
synthesize = mkdir -p $(1) && gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(4) $(3) 2>&1 | tee $(1)/synth.log

# layout stages and checks: $(call layout,SCRIPT,LOG); a stage fails where its log shows a repair
# that found no room for its cells or cells that could not be legalized
layout = mkdir -p $(dir $(2)) && laypnr -exit $(1) 2>&1 | tee $(2) && $(call layout_faults,$(2))
LAYOUT_FAULTS := RSZ-9913|RSZ-9906|DPL-0033|DPL-0036|DPL-0038
layout_faults = { ! grep -E '\[(WARNING|ERROR) ($(LAYOUT_FAULTS))\]' $(1) || { echo "FAIL $(1): a repair found no room or cells could not be legalized"; false; }; }

# the line that the layout tool puts at the head of a written view, which names its build: $(call drop_tool_line,FILES)
drop_tool_line = sed -i '/generated-by: laypnr /d' $(1)

# equivalence of the placed netlist with the RTL, scan held off: $(call equivalence,WORK_DIR,TOP,SOURCES,NETLIST,SYNTH_DIR,PARAMETERS)
# The checker refuses inputs behind a symbolic link and in its working folder, so it runs in the
# real folder with copies of its inputs one folder below.
EQCHECK_JOB := tools/eqcheck.yaml
equivalence = rm -rf $(1) && mkdir -p $(1)/in \
  && cp $(SLOW_LIBS) $(1)/in/ \
  && cp -r $(5)/stages $(1)/in/stages \
  && gatesyn ref --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out $(foreach parameter,$(6),-G $(parameter)) \
       --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) 2>&1 | tee $(1)/ref.log \
  && tclsh tools/drop_port.tcl $(4) scan_out $(1)/in/net.v \
  && cd $$(realpath $(1)) && eqcheck --config $(CURDIR)/$(EQCHECK_JOB) 2>&1 | tee eqcheck.log

# simulation in four states, on the kit's cell models and the SRAMs' functional models
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SIM_LIBRARY := +define+FUNCTIONAL $(foreach model,$(SIM_MODELS),-v $(model))

# a netlist with the cells' timing paths off: $(call simulate_netlist,LOG,TOP,SOURCES,PLUSARGS[,INCLUDE_DIRS])
simulate_netlist = mkdir -p $(dir $(1)) && poppy sim --top $(2) -nospecify --timescale 1ns/1ps $(SIM_LIBRARY) $(foreach dir,$(5),+incdir+$(dir)) $(3) $(4) 2>&1 | tee $(1)

# a netlist whose instance SCOPE takes the delays and check limits of an SDF, its min or max values, while
# other instances keep the models' zero delays; violations of the checks go to a report and change no
# state: $(call simulate_netlist_sdf,LOG,TOP,SOURCES,PLUSARGS,INCLUDE_DIRS,SCOPE,SDF,min|max,VIOLATIONS)
simulate_netlist_sdf = mkdir -p $(dir $(1)) && poppy sim --top $(2) --timescale 1ns/1ps --sdf-round-to-precision \
  -sdf $(8):$(6)=$(7) -sdf_port_wires \
  +no_notifier -tchk_report $(9) $(SIM_LIBRARY) $(foreach dir,$(5),+incdir+$(dir)) $(3) $(4) 2>&1 | tee $(1)

# true when the run's log shows every cell, delay, wire and check of the SDF annotated: $(call sdf_annotated,LOG)
sdf_annotated = grep -Eq '^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\4 applied\);.* parse errors 0;' $(1)

# the violations of a report as TIME_PS INSTANCE CHECK, one a line, failing on a line that it cannot
# read: $(call timing_violations,VIOLATIONS)
timing_violations = awk -F'\t' 'NR == 1 { if ($$0 != "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by") exit 1; next } \
  NF != 8 || $$5 !~ /^[0-9]+$$/ { exit 1 } { print $$5, $$2, $$4 }' $(1)

# RTL, parameters of the bench as NAME=VALUE: $(call simulate_rtl,LOG,TOP,SOURCES,PLUSARGS,PARAMETERS)
simulate_rtl = mkdir -p $(dir $(1)) && poppy sim --top $(2) --timescale 1ns/1ps $(foreach parameter,$(5),-G $(parameter)) $(SIM_LIBRARY) $(3) $(4) 2>&1 | tee $(1)

# RTL with a value-change dump of the whole design, unpacked arrays included:
# $(call simulate_rtl_dump,LOG,TOP,SOURCES,PLUSARGS,DUMP)
simulate_rtl_dump = mkdir -p $(dir $(1)) && poppy sim --top $(2) --timescale 1ns/1ps --threads 4 $(SIM_LIBRARY) $(3) $(4) \
  -vcd $(5) +vcd_arrays 2>&1 | tee $(1)

# the job of the equivalence checks, and the log that a run leaves in its work folder: $(call equivalence_log,WORK_DIR)
EQUIVALENCE_JOB := $(EQCHECK_JOB)
equivalence_log = $(1)/eqcheck.log

# true when the checker found a real difference, not when it stopped for another reason: $(call equivalence_refuted,WORK_DIR)
equivalence_refuted = grep -q 'Verdict: NOT-EQUIVALENT' $(1)/eqcheck.log
