Hand-off SDC for each mode
==========================

The hand-off views held a copy of the project's constraints, which source the sign-off command's SDC procedures
for the mean clock arrival from that command's install path. A chip team's timer has no such file. ``make views``
now writes gannet_sf_func.sdc and gannet_sf_shift.sdc with flow/write_sdc.tcl instead. The script loads the
routed block of route_3 at both corners with the parasitics of sign-off's extraction, reads the constraints in
the mode with the clock tree built, and writes them back with ``write_sdc``. Every port delay then names the
register clock pin that those procedures chose (``-reference_pin``), and nothing is sourced. The script drops the
writer's comments, which name the tool's build and this machine's libraries, and the library name in
``set_driving_cell``, which a session with only the fast corner does not hold. It stops if the result names a
path of this machine, holds the word ``source`` or has no port delay against a clock pin.

``make sdc-check`` reads each SDC back on the routed netlist with the sign-off run's parasitics, in one
OpenROAD session for each mode and corner (scripts/sdc_read_back.tcl), and compares the figures with the
sign-off report and with the vote loop slacks of scripts/vote_loop.tcl on the same parasitics
(scripts/sdc_compare.tcl). It fails on a difference over 10 ps or a missing figure. The arrival rows compare
the clock arrival at the SDC's reference pin, midway between early and late, with sign-off's mean arrival.

Commands, from the copy of route_3's build in build/sdc_out::

  V="FLOW_DIR=build/sdc_out/flow VIEWS_DIR=build/sdc_out/views \
     VIEW_SPEF_SLOW=build/sdc_out/parasitics/slow_1p08V_125C.spef \
     VIEW_SPEF_FAST=build/sdc_out/parasitics/fast_1p32V_m40C.spef"
  make -o build/sdc_out/flow/final.odb $V build/sdc_out/views/gannet_sf_func.sdc build/sdc_out/views/gannet_sf_shift.sdc
  make -o build/sdc_out/flow/final.odb $V SDC_CHECK_DIR=build/sdc_out/check \
    SIGNOFF_PARASITICS=build/sdc_out/parasitics SIGNOFF_REPORT=build/sdc_out/signoff_report.json sdc-check

Results
-------

Slacks and arrivals in ns. Sign-off figures are those of route_3. The vote loop has no sign-off figure in
shift, where its period is 40 ns.

=================  ======  ========  =========  ========  =========
Figure             Corner  func                 shift
-----------------  ------  -------------------  -------------------
\                          sign-off  read back  sign-off  read back
=================  ======  ========  =========  ========  =========
worst setup        slow    0.8233    0.8233     18.1510   18.1510
worst hold         slow    0.2818    0.2818     0.3418    0.3411
output setup       slow    2.3995    2.3988     21.037    21.0400
output hold        slow    0.6753    0.6760     0.6753    0.6760
vote loop setup    slow    1.310     1.3111
vote loop hold     slow    0.657     0.6574
clk arrival        slow    1.4752    1.4745     1.4752    1.4745
hclk arrival       slow    0.9051    0.9079     0.9051    0.9079
worst setup        fast    2.8100    2.8099     19.1466   19.1466
worst hold         fast    0.0789    0.0789     0.1056    0.1057
output setup       fast    3.3454    3.3456     25.4220   25.4230
output hold        fast    0.2215    0.2213     0.2215    0.2213
vote loop setup    fast    5.492     5.4921
vote loop hold     fast    0.232     0.2325
clk arrival        fast    0.5902    0.5904     0.5902    0.5904
hclk arrival       fast    0.3596    0.3608     0.3596    0.3608
=================  ======  ========  =========  ========  =========

The largest difference, 3.0 ps on the shift output setup to hrdata[7], follows from the hclk reference pin,
whose arrival lies 2.9 ps after sign-off's mean at slow. Sign-off picks a pin for each corner, while one
SDC has one pin for both.

Before and after
----------------

=========================================================  =================================================
SDC written from, and read back by                         Largest difference from sign-off
=========================================================  =================================================
the flow's nominal extraction, OpenROAD                    6.6 ps (func slow output setup; clk pin 6.3 ps
                                                           before the mean)
sign-off's extraction at both corners, OpenROAD            3.0 ps (shift slow output setup)
sign-off's extraction, the layout tool's timer             95 ps (func slow output setup and hold), every
                                                           output figure over 10 ps, the rest within 5.4 ps
=========================================================  =================================================

The layout tool's timer applies an output delay's reference pin on the other OCV edge (early arrival for setup,
late for hold) and removes clock reconvergence pessimism there, so the read-back runs in OpenROAD, the timer
that sign-off uses. The hand-off views now take sign-off's extraction, and the SDCs take the same parasitics.

Bad inputs
----------

==============================================================  =============================================
Input                                                           Result
==============================================================  =============================================
func SDC with the setup uncertainty of clk at 0.27 ns           exit 1, 6 figures over: setup -20.0 and
                                                                -20.1 ps, output setup -20.7 and -19.8 ps,
                                                                vote loop setup -18.9 and -19.9 ps
the project's constraints file as the func SDC                  exit 1, both func sessions stop at
                                                                ``sources a file``, 16 figures missing
vote loop slacks without the fast hold line                     exit 1, 1 figure missing
the writer with the comment filter taken out                    exit 1, the writer stops at ``source a file``
                                                                on the tool's first line
==============================================================  =============================================

Not checked
-----------

- The typical corner, which sign-off also times, was not read back.
- Input paths are compared only through the reference pin arrival and the worst slacks, since the report gives
  no worst input slack. The worst fast setup path starts at the input seg_ready and agrees to 0.1 ps.
- Recovery, removal and pulse width were not compared on their own. The read-back's worst setup and hold
  include recovery and removal, which are not the worst here.
- ``make sdc-check`` has not run inside ``make signoff``. It ran on a copy of route_3's database, sign-off
  parasitics and report, and the vote loop slacks of that run.
- The SDCs were read by no timer other than OpenROAD's and the layout tool's.
