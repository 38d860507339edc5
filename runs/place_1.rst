Placement run 1: the RTL at 12 slope columns
============================================

The flow ran from synthesis through timing-driven placement with repair, without a clock tree, on the RTL of
the first full landing. NUM_COLUMNS was set to 12 on the synthesis command line (``PARAMETERS`` in the
Makefile), and the equivalence reference was built with the same value. ``make ci-flow`` then ran the floorplan
and scan checks, the vote loop report, the early sign-off on the placed DEF and the equivalence proof of the
placed netlist. From an empty build folder it took 1 min 50 s.

Size
----

Synthesis was run at 12, 16 and 20 columns. Cells are standard cells, without the six macros.

=======  ======  =======  ==================  =========  ===============
Columns  Cells   Buffers  Cells less buffers  Registers  Cell area (um2)
=======  ======  =======  ==================  =========  ===============
12       34,625  2,132    32,493              7,335      602,064
16       41,865  2,607    39,258              8,779      723,617
20       49,066  2,984    46,082              10,223     845,491
=======  ======  =======  ==================  =========  ===============

A column adds 1,699 cells (1,805 with buffers), 361 registers and 30,400 um2. Placed, the design has 39,936
cells at 12 columns and 47,837 at 16, so 20 columns would give about 55,700. Twelve columns come nearest the
planned 32,000 placed cells and still lie 25% above it. Of the 39,936 placed cells, 7,335 are scan flops,
2,499 ties (954 on the reset pins of flops without reset, the rest on the macros' constant pins), 3,353
buffers (440 at the ports, about 2,500 from the timing-driven placement, 400 from repair) and 26,733 logic
cells. The input muxes of the bin flops take two logic cells for each of the 3,072 bin bits.

Findings and fixes
------------------

The constraints still named the registers of the stand-in netlist, so synthesis dropped every crossing bound
and timed the holding set as a path within one clock::

  Warning: [SDC-002] constraints/gannet_sf.sdc:124: get_cells: nothing is named *u_config_cdc*.held*
  Note: [FLOW-046] the latest path runs from u_config_cdc.hold_x_layer[124]$_DFFE_PP_/Q to u_config_cdc.cfg_x_layer[124]$_DFFE_PN0P_/D

The patterns now name ``u_config_cdc.hold_*`` to ``u_config_cdc.cfg_*``, ``u_status_cdc.snapshot_*`` to
``u_status_cdc.status_*`` and the D pins of ``*.u_sync_*.stage1*``. At 16 columns the netlist fell from
42,459 to 41,871 cells and met the clock by the synthesis estimate.

The congestion estimate (RUDY) of the first placement showed a spot near 100% along the top of the south
region. Only the registers of the south units were in the region, and their input muxes (about 3,400 gates,
mostly for the staging and holding sets of the configuration) were packed against its edge. The floorplan now
adds to the region every gate whose loads all lie in it or on its ports, pass by pass, and sizes the region
from the actual area (90,800 um2, 239 um high). The spot is gone and the region is filled evenly.

The readout region spanned the whole channel, held 192 flops at 7% density and kept every other cell out of
0.2 mm2. The flops gathered in the middle, so both port paths carried a 1,000 um wire. The first stage now
sits in a 122 um wide region at the west edge and the second at the east edge, and the long wire falls in the
full period between them. The rest of the channel is open to other cells, and the estimate there now reaches
60 to 80% where the bus crosses the middle.

The DOUT capture flops of the road lists had been drawn toward the vote head, up to 760 um from their pins,
behind buffers of the timing-driven placement. Each macro's capture flops now have a strip of whole rows
before its pin edge, the placement moves each flop to the x of its pin before legalizing, and the buffers on
the DOUT nets are removed. The floorplan check now fails where a DOUT pin drives anything but one flop's data
pin, or where the flop lies more than 40 um away. The die is now 1.5 times as wide as high. Before, the core
had that ratio and the die 1.492.

===============================  =================  =================
Figure                           First placement    This run
===============================  =================  =================
Die (um)                         2075.64 x 1391.04  2080.92 x 1387.26
Placed cells                     39,959             39,936
Setup WNS, slow and fast (ns)    0.711, 2.861       0.750, 2.886
Hold WNS, slow and fast (ns)     -0.429, -0.190     -0.308, -0.129
Hold TNS, slow and fast (ns)     -16.12, -6.89      -11.63, -5.18
Hit memory DOUT to capture (ns)  0.84               0.83
Road list DOUT to capture (ns)   1.31               2.20
Capture flop from its pin (um)   up to 760          22 to 26
Placement overflow               0.099              0.099
===============================  =================  =================

Results
-------

The core is 2058.24 by 1364.58 um inside a die of 2080.92 by 1387.26 um (2.887 mm2). The netlist after scan
replacement has 689,804 um2 of cells without ties and buffers, which with 795,134 um2 of macros fills 52.9%
of the core. The floorplan check reads 53.2% on the placed design.

Timing is at placement with ideal clocks, 5% OCV and 250 ps setup uncertainty, in the layout mode of the
constraints. Setup TNS is 0 at both corners.

=========================================  ==========  ============================
Path at the slow corner                    Slack (ns)  Budget inside the block (ns)
=========================================  ==========  ============================
slot_step to slot_intercept, column chain  0.750
hit memory DOUT to capture flop            0.83        about 0.8 for wire and skew
road list DOUT to capture flop             2.20
pass_edge in pass_control                  1.16
seg_ready to segment_out                   1.49        3.87
hits and seeds to the first flop           2.67        4.77
last flop to seg_data                      2.99        3.87
rdo_in to stage 1                          3.84        4.37
stage 2 to rdo_out                         2.86        4.37
AHB outputs on hclk                        9.92        14.75
=========================================  ==========  ============================

The worst path is the 35-bit subtract of the skewed chain (``slot_intercept - slot_step``), from column 1 to
column 2, which synthesis built as a ripple of ``a21o`` cells because its estimate met the clock::

  gen_column[1].u_column.slot_step[0]$_DFF_P_ -> gen_column[2].u_column.slot_intercept[34]$_DFF_P_/D
  6.962 data arrival, 7.712 required, 0.750 slack (MET)

The vote loop runs from the bin index register through the read mux, the increment and the write enables.
Its worst path starts at ``vote_bin`` and spends 1.8 ns in a chain of ten ``buf_1`` cells that the
timing-driven placement built to spread one bit of the increment over 64 bins.

======  ==========  =========
Corner  Setup (ns)  Hold (ns)
======  ==========  =========
slow    1.784       0.629
fast    5.467       0.232
======  ==========  =========

Every hold miss lies at an SRAM input (A_DIN and A_ADDR of the road lists, B_ADDR of both kinds), whose hold
time reaches 0.94 ns at the slow corner. They are left to hold repair after the clock tree.

The early sign-off passed lock, sdc, constrained and exceptions (SIGNOFF PARTIAL). The equivalence check found
the placed netlist equal to the RTL at 12 columns. A separate ``signoff run --only crossings,structure`` on the
placed DEF passed with the crossing and allow entries of the configuration (419 crossings).

Checks on bad inputs
--------------------

Each failure below was made on a copy and seen to stop the check that ``make ci-flow`` runs.

==============================================  ===============================================================
Bad input                                       Failure
==============================================  ===============================================================
holding set pattern renamed in the constraints  sdc: instance 'u_config_cdc.held_*' not found
input delay of seg_ready removed                constrained: 1 inputs have no set_input_delay
output delay of hrdata removed                  constrained: 30 endpoints are unconstrained
u_hit_mem1 moved by 3 nm                        off the manufacturing grid, not flush with the east edge
VDD pin of one cell disconnected                _27896_/VDD is not on VDD
synchronizer stages swapped in a chain          chain 1 leaves ...stage1 for ..., not its data follower
bin and peak registers removed                  vote_loop: 0 bin and peak registers
capture flops of an earlier placement           captured 225.1 um away, beyond 40.0 um
DOUT buffers left in place                      B_DOUT[14] drives rebuffer12789/A, not the data pin of one flop
==============================================  ===============================================================

Not checked
-----------

No clock tree was built and nothing was routed, so hold is not repaired, congestion rests on the RUDY estimate
and the placement overflow, and there is no DRC count. Timing in the shift mode was not run at placement, and
the early sign-off read its constraints only. The equivalence proof holds scan_en and test_mode at 0 and does
not look at glitches or crossings. The count at 20 columns is extrapolated from 12 and 16.
