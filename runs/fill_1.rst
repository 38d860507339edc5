Fill trial 1: metal fill on release 2.0's routed block
======================================================

Before the fill stage was settled, fill was tried on route_12's repaired database (build/flow/eco.odb of
release 2.0) to learn three things: whether the sign-off extraction reads fill, how dense each layer gets
in the kit's windows, and what the fill costs in timing, clock slew and power. Every run below used
flow/fill.tcl as committed in 69afb15 on a copy of that database, with the rule sets named in the tables.

Commands
--------

::

  # fill, filler cells first, then the database and DEF as the finish stage writes them
  cp build/flow/eco.odb TRIAL/ && make FLOW_DIR=TRIAL -o TRIAL/eco.odb TRIAL/final.odb TRIAL/final_grounded.def
  # sign-off's own extraction of the filled DEF, and the same on the copy with grounded fill
  signoff run signoff/gannet_sf.toml -D flow_dir=TRIAL --only parasitics --out TRIAL/signoff_extract
  signoff run signoff/gannet_sf.toml -D flow_dir=TRIAL -D layout_def=final_grounded \
    --only parasitics,slack,clocks,power --out TRIAL/signoff_fill
  # density on the GDS streamed from the filled DEF
  $PYTHON_EXE scripts/density.py TRIAL/final.gds TRIAL/density.txt
  # vote loop and memory inputs on the grounded copy's parasitics: scripts/vote_loop.tcl and
  # scripts/memory_paths.tcl in the layout tool with FLOW_DIR=TRIAL, CHECK_STAGE=final and SPEF_SLOW and
  # SPEF_FAST from TRIAL/signoff_fill/parasitics, as make fill-checks now runs them

The rule sets compared were the kit's minimum spacings everywhere (set a), and set d, which is
flow/fill_rules.json: set a with 2.2 um between fill shapes on Metal4, 2.6 um on Metal5 and 7.5 um on
TopMetal1, and 0.8 um from other metal on Metal4 and Metal5.

The extraction reads no fill
----------------------------

With 560,892 fill shapes in the DEF (set a, 1.0 um kept from clock and vote loop nets), the sign-off
command's extraction wrote SPEF files for the slow, typical and fast corners that equal route_12's line
for line, apart from the date. The same happened in a session of its own with the command's rule file and
via resistances (592,407 shapes read, 37,979 nets, 257,131 capacitances and 356,175 coupling capacitances
both with and without fill). The command extracts once and scales the capacitance by 1.12, 1.0 and 0.88
for the three corners, so one net shows the result at each corner. hclk's leaf net at
u_config_cdc.hold_x_layer[33], clknet_leaf_130_hclk:

==========  ======================  ===================  =========================
Corner      without fill (pF)       fill in the DEF      fill as grounded metal
==========  ======================  ===================  =========================
slow        0.0455                  0.0455               0.0475
typical     0.0406                  0.0406               0.0424
fast        0.0357                  0.0357               0.0373
==========  ======================  ===================  =========================

Fill-aware timing therefore stays open as a pending row whose reason starts with 'tool:', and a copy of
the block in which every fill shape is a VSS stripe (scripts/fill_grounded.tcl) stands in. The command's
extraction reads those stripes: with set a and the minimum space everywhere the copy had 887,461 wires
against 295,054, and with set d the nets' capacitance rose by 6.8% in all.

Space kept from clock and vote loop nets
----------------------------------------

With set a and grounded fill, the wider space chosen for clock and vote loop nets gave:

==========================  ==========  ==========  ==========
Space kept                  0.42 um     1.0 um      2.0 um
==========================  ==========  ==========  ==========
clock nets' capacitance     +14.3%      +11.6%      +9.8%
vote loop nets'             +12.9%      +10.1%      +8.1%
all nets'                   +10.6%      +9.7%       +8.8%
lowest Metal2 window        32.7%       30.0%       26.2%
==========================  ==========  ==========  ==========

Most of the added capacitance comes from fill on the layers above and below, which a lateral space does
not reach. 1.0 um takes more than half of what 2.0 um gains, and 2.0 um brought the lowest Metal2 window
within 1.2 points of the kit's 25%. The flow keeps 1.0 um.

Density
-------

With the minimum spacings, Metal4, Metal5 and TopMetal1 reached 49.7%, 55.9% and 49.4% globally, close to
the kit's global maximum of 60% on Metal5 and far above what the windows need. Set d spaces the fill on
those layers wider, which lowered the clock nets' added capacitance from 11.6% to 8.6% and all nets' from
9.7% to 6.8%. A wider space from other metal on Metal2 and Metal3 as well (0.8 um) took clock nets to
+7.2% but left a Metal2 window at 24.2%, under the kit's minimum, so those layers keep 0.42 um. With set d
(percent, windows of 800 um stepped by 400 um):

==========  ========  ===============  ===============
Layer       Global    Lowest window    Highest window
==========  ========  ===============  ===============
Metal1      42.7      41.6             43.5
Metal2      38.8      30.0             42.0
Metal3      40.7      30.2             43.5
Metal4      37.5      29.7             41.8
Metal5      40.7      34.8             43.2
TopMetal1   34.7      34.3             35.7
TopMetal2   0         0                0
==========  ========  ===============  ===============

No fill lay inside a macro on Metal1 to Metal4. Metal5 and TopMetal1 fill covers the macros, which
obstruct only Metal1 to Metal4.

Cost in timing and power
------------------------

Sign-off's timing, clock and power checks on the grounded copy with set d, against route_12 without fill
(functional mode; ns unless named):

==========================================  ==============  ======================
Figure                                      route_12        route_12 with fill
==========================================  ==============  ======================
worst setup, slow / typical / fast          0.747 / 2.297   0.523 / 2.282
                                            / 2.906         / 2.897
worst hold, slow / typical / fast           0.291 / 0.157   0.300 / 0.180
                                            / 0.077         / 0.102
vote loop setup, slow / fast                2.311 / 5.824   2.222 / 5.794
vote loop hold, slow / fast                 0.601 / 0.220   0.625 / 0.230
memory inputs from the test, setup slow     1.454           1.166
memory inputs from the function, hold fast  0.077           0.102
clock-pin slew at typical                   127.3 ps        131.0 ps
clk insertion at slow (sign-off's mean)     1.748           1.809
sign-off clock skew                         0.322           0.401
power on the workload                       41.28 mW        41.75 mW
==========================================  ==============  ======================

Grounded fill raised every hold slack, as the review expected: the data of a hold path is delayed more
than its clock. Hold is therefore judged on the worse of the runs with and without fill. With the minimum
spacings (set a) power was 41.98 mW and worst setup at slow 0.446 ns, which left too little of the 42.0 mW
goal, one of the reasons for set d.

Not checked
-----------

The sign-off command's DRC (main and extra rules) and routing checks passed on the GDS and DEF of the first
rule set, with 560,892 fill shapes (``--only drc,routing``, 1,537 s for the DRC); LVS was not run on the
trial. Grounded fill is an upper bound: floating fill couples two neighbours in series and adds less. No extraction that treats
fill as floating was available.
