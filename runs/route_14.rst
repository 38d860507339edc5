Route run 14: release 2.2, the scan test hand-off
=================================================

Release 2.2 adds to release 2.1's layout what the chip's test tools need: a capture mode in the constraints
and sign-off, a STIL test protocol traced from the routed database, timing models of shift and capture, a
release record of every hand-off file, and supply currents by corner (specification, Scan test;
integration notes, Release 2.2). The RTL, netlist and layout are release 2.1's. route_14 was
``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit 92eb8ad. The released views and
the record views/gannet_sf.sha256 had been written from trial build r22 of the same flow inputs, and a
second build from an empty folder on 92eb8ad (build2, in a clone) matched the record in every file.

Sign-off
--------

::

  PASS  rebuilt      10 of 10 items passed, 3 s
  PASS  crossings    10 of 10 items passed, 103 s
  PASS  exceptions   3 of 3 items passed, 274 s
  PASS  clocks       24 of 24 items passed, 274 s
  PASS  constrained  26 of 26 items passed, 274 s
  PASS  sdc          30 of 30 items passed, 278 s
  PASS  slack        51 of 51 items passed, 86 s
  PASS  lvs          11 of 11 items passed, 602 s
  PASS  drc          3 of 3 items passed, 1521 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gannet_sf: 30 passed; not applicable: frozen, levels, faults, record

``make release`` then ran the release bars on route_14's database, with the 'tool:' row of fill-aware
timing standing in signoff/pending, and checked the hand-off files against the record::

  PASS  rebuilt      10 of 10 items passed, 3 s
  PASS  drc          3 of 3 items passed, 566 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults

and ``make check-handoff`` found all eighteen files equal to views/gannet_sf.sha256. ``.ci/run`` on a clean
clone of 9e6561f with an empty HOME passed in 411 s, the clock gate proof included.

Every figure of the report equals route_13's but those that the capture mode adds: 59,557 timed endpoints
(34,247), 15 exceptions matched (13) and 2,780 excepted endpoints (1,858), and a port skew of 0.205 ns at
slow (0.138). In capture, scan_en reaches every register, so all 6,863 clk flops count as port registers,
and the latest of them is a spare flop at 2.007 ns against the mean of 1.803 ns, within the 1.2 ns that the
test period allows. The functional and shift port skews are route_13's. The rebuilt check now holds ten
released files, the four test-mode models, the protocol and its list of memory captures among them.

Capture mode
------------

Sign-off's slack in capture, without fill::

  setup_slack_capture_slow_1p08V_125C_ns   17.705
  hold_slack_capture_slow_1p08V_125C_ns     0.312
  setup_slack_capture_fast_1p32V_m40C_ns   18.885
  hold_slack_capture_fast_1p32V_m40C_ns     0.073

The worst capture hold is the functional mode's path from u_mem_test.a_data[1] into u_road_list0's
A_DIN[31] (+73 ps at fast). ``make fill-timing`` covered the new mode, with hold judged as the worse of the
runs with and without fill::

  figure                                      without fill  with fill     judged
  setup_slack_capture_slow_1p08V_125C_ns            17.705     17.668     17.668
  hold_slack_capture_slow_1p08V_125C_ns              0.312      0.288      0.288
  setup_slack_capture_fast_1p32V_m40C_ns            18.885     18.866     18.866
  hold_slack_capture_fast_1p32V_m40C_ns              0.073      0.085      0.073
  FILL TIMING PASS

scan_en's paths, from scripts/scan_enable.tcl in make final-checks (sign-off parasitics, without fill)::

  corner kind  clock   ends      setup worst setup end                           hold worst hold end
  slow   flop  clk     6863     23.780 eco_spare_8_flop/SCE                     0.819 gen_column[3].u_column.bin_count[34]$_DFF_P_/SCE
  slow   flop  hclk     816     22.178 u_ahb_slave.y_offset[57]$_DFFE_PN0P_/SCE 2.121 u_config_cdc.hold_x_layer[19]$_DFFE_PP_/SCE
  slow   gate  clk      836     23.838 eco_spare_27_gate/SCE                    0.998 gen_column[3].u_column.gen_bin[8].u_clock_gate.u_cell/SCE
  fast   flop  clk     6863     26.114 u_coarse_scan.reserved[2][0]$_DFF_PN0_/SCE 0.322 gen_column[4].u_column.bin_count[128]$_DFF_P_/SCE
  fast   flop  hclk     816     25.579 u_ahb_slave.y_offset[57]$_DFFE_PN0P_/SCE 0.860 u_config_cdc.hold_x_layer[19]$_DFFE_PP_/SCE
  fast   gate  clk      836     26.150 eco_spare_73_gate/SCE                    0.395 gen_column[3].u_column.gen_bin[8].u_clock_gate.u_cell/SCE

Every shift enable and every test enable is reached from scan_en for setup and for hold. With grounded fill
(make fill-checks) the worst are +22.049 ns of setup (hclk flops, slow) and +0.328 ns of hold (clk flops,
fast). All 836 clock gates are on clk. The report failed, as it must, on a copy of the constraints that
puts scan_en's input delay at 39 ns: setup -3.220 ns at slow and -0.886 ns at fast into the clk flops.

Test protocol
-------------

``make stil`` traced the eight chains: 960 flops in chains 0 to 6 and 959 in chain 7, 7,679 in all, no
inversion, and the four lockup latches in chain 0 at places 72, 806, 809 and 893, the only chain with both
clocks. The traced order equals the stitching in every chain. 192 flops capture SRAM outputs, 32 in each
of the six wrappers' read_data registers. ``make protocol-check`` held the file to the written shift and
capture SDCs at both corners::

  inputs, forced inside the window after the previous edge
  mode     corner clock ports  arrival   window (ns)          forced (ns)   margin
  capture  slow   clk     190    1.802    -8.198 ..   3.802     0.000         3.802
  capture  fast   hclk     44    0.293    -9.707 ..   2.293     0.000         2.293
  outputs, strobed between the output budget after the previous edge and the next edge
  capture  slow   clk     171    1.802    19.802 ..  31.802    25.000 .. 27.000   4.802
  capture  fast   hclk     32    0.293    18.293 ..  30.293    25.000 .. 27.000   3.293
  lockup latches, from the capture at the flop after each latch to the latch opening
  shift    slow   scan_lockup_1  hclk   35.634 clk   31.924   3.710  u_status_cdc.u_sync_snapshot_request.stage1
  PROTOCOL PASS

The least margins are 2.293 ns for a force (hclk inputs at fast), 3.293 ns for a strobe and 3.710 ns
between a lockup latch's opening and the other clock's capture; the 5 ns pulse leaves 4.420 ns over the
widest minimum pulse width. Two bad copies failed it:

  sed "s|01 { '0ns' D/U; }|01 { '15ns' D/U; }|" gannet_sf.stil > force_15ns.stil
  sed "s|'25ns' L/H/X; '27ns' X;|'33ns' L/H/X; '35ns' X;|" gannet_sf.stil > strobe_33ns.stil

The first failed every input's window (15 ns against at most 3.802 ns), the second the order of strobe and
pulse and every output's window (35 ns against at most 31.802 ns).

The shift simulation read its chains from the protocol and passed at the three hclk offsets on the routed
netlist. On a copy with places 401 and 562 of chain 0 swapped
(u_config_cdc.hold_y_offset[124] and [32]) it failed at once::

  chain 0, place 401, u_config_cdc.hold_y_offset[32]$_DFFE_PP_: reads 1 where the protocol puts 0 (clocks stopped after the load)
  chain 0, place 562, u_config_cdc.hold_y_offset[124]$_DFFE_PP_: reads 0 where the protocol puts 1 (clocks stopped after the load)
  SCAN SHIFT FAIL: 1 of 8 chains

scan_out showed no wrong bit for that swap, which the testbench of release 2.1 therefore passed.

Timing models
-------------

``make check-models`` compared all six models with flat timing of their mode at their corner, at the
functional tolerance (0.166 ns for clk, 0.5 ns for hclk). Every port but rst_n in func lies within 21 ps
(hreadyout, slow) in every mode, and rst_n's setup in func differs by -1.817 and -0.741 ns as listed. The
functional models, the abstract and the pin order are byte-identical to release 2.1's.

Repeatable hand-off
-------------------

The final DEF is route_13's byte for byte (SHA-256 cae8493a...), so the layout did not change. The GDS
differs from route_13's in bytes only: it no longer carries time stamps, and KLayout's layout comparison
finds the two equal. Three builds from empty folders gave the same eighteen files: trial r22, build2 on
92eb8ad in a clone, and route_14 itself, whose ``make check-handoff`` in make signoff passed. The record::

  cae8493a66f6ef07911634505cdbc618ef8e1066954b2ab6198f7ef1f357292f  gannet_sf.def
  78cbeb28f5a4a9189be3c357e412776ca7e386d1477c49fb2b5751ac97c39ffd  gannet_sf.gds
  45dc16dbe512f045bd1e71d231b5d7eeab4bfe54c43c27defff00330c7fb97f9  gannet_sf.lef
  096b119c87ad60eb9614048e724ba1c003d97d57bdab3eba2bc1a5875a07bb96  gannet_sf.pins
  518311b4a99c895bf9dd6ac8a407d09dd6c2b1db50801b99cc801a9bf580d8ab  gannet_sf.stil
  a0f79984bc73f71b540b70a62e6653ea757f38c05cada47b72b9e6426b67e464  gannet_sf.v
  f740ff5da0cf2d241b2c033d2368e600b262262d102e15935017bf501d323afe  gannet_sf_capture.sdc
  f60a397c9ce7765dbeafbf9d71d573808de48764a6231ad7b35dfff8e87c4d7b  gannet_sf_capture_fast.lib
  588538abb071d9c41b7ae096ca8e03220e4423d7bba81437a6687016b1ceafb1  gannet_sf_capture_slow.lib
  1c4cbba4ba85f96485313ca7ca98d26ed3550ecd2f31a87193051d47ab5511bc  gannet_sf_fast.lib
  69becc0340c999784f4b3dd07428d966c36abcbb0156c9264555f70d0920f12e  gannet_sf_fast.spef
  6336eed786104559a5471f60154e82ad1dcc23181fd6f9d629f6b14ed02df898  gannet_sf_func.sdc
  124294665e3199fd4dd4c8d1d90f3a4a0d3160ceb9087c00899673f00f8da0ff  gannet_sf_memory_captures.txt
  e9939affb972c9cd23981f855b0adbb72040b5d1b4364d1292a3449c2bfdb475  gannet_sf_shift.sdc
  2c29fbf0dde37ff9667278d0d1686d9effb8a5dfe30c54346b1cffe7dd1ce757  gannet_sf_shift_fast.lib
  61d69340c46a15973da283a9375534bf6a8cf52701750657a3eb2c367d26623b  gannet_sf_shift_slow.lib
  cdaa10e2b54465af38e7f8b463b41f41e6ad1f821ff9fa61fca5d9bdd04bfe77  gannet_sf_slow.lib
  b26ed3589bef34187d8cc6c834d9e404c5c4b82c15e6836ee7d6f1f561d7f6a6  gannet_sf_slow.spef

The two SPEF files are the sign-off command's extraction with its date line replaced by
``*DATE "not recorded, set by make views"`` when make copies them. Their content is otherwise the
extraction's: the extractions of r22 and route_14 differ in that line alone. ``make
check-handoff`` failed on a copy of the views with one comment line of gannet_sf_capture.sdc changed
(``gannet_sf_capture.sdc: FAILED``). build2 found one fault of the Makefile: ``make handoff`` from an empty
folder copied the DEF before any rule had made the views folder. The folder was made by hand in that build,
which then went on at the same commit, and the copy rules make it since.

Supply current
--------------

``make supply-current``, with the fill as grounded metal::

  case             corner              power  internal switching   leakage      VDD      VSS         VDD drop         VSS drop
                                          mW        mW        mW        mW       mA       mA            mV, %            mV, %
  fast_workload    fast_1p32V_m40C     50.54   38.7869   11.7295    0.0258    38.29    38.29    1.59   0.121%    1.59   0.120%
  typical_workload typ_1p20V_25C       41.40   31.2126   10.1716    0.0112    34.50    34.50    1.47   0.122%    1.47   0.122%
  slow_workload    slow_1p08V_125C     34.32   25.6085    8.6601    0.0519    31.78    31.78    1.38   0.128%    1.40   0.129%
  fast_self_test   fast_1p32V_m40C    122.21  105.4243   16.7577    0.0258    92.58    92.58    2.59   0.196%    1.95   0.148%
  supply_current: pass, every drop within 1.0% per rail

The typical workload's 41.40 mW equals release 2.1's figure with fill, and the leakage at 125 C is
0.052 mW. The self-test window is the 255 cycles of make test-power (2,120.6 ns).

Each rail's current is the sum over the vias below its TopMetal1 pins, and agrees within 1% with the power
over the corner's voltage. The grid check of the sign-off command gives no verdict on the rail that
carries the grounded fill (its log ends ``RESULT 1 map::at``), so each rail's drop comes from a run on a
copy whose fill hangs on the other rail; both copies give the same power. The check failed with a limit of
0.05% and on a report with a cut current file or a missing figure.

Other checks
------------

``make gate-proof`` proved mem_test equal to its copy with the clock gate held open (abc pdr, PASS, in make signoff and CI). The fill
extraction was tried again: sign-off's parasitics of route_14's DEF and of a copy without its FILLS
section were equal at both corners but for the date line, so the 'tool:' row stays. Every own check report
of route_13 (clock trees, vote loop, memory paths, macro pins at three corners, utilization, density,
boundary, column links, spares) is byte-identical in route_14. The SDC read-back agrees with sign-off
within 1 ps in all three modes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_13 (release 2.1)
     - route_14 (release 2.2)
   * - final DEF (SHA-256)
     - cae8493a...
     - the same
   * - setup slack, func, slow and fast, with fill
     - +0.794, +2.744 ns
     - the same
   * - hold slack, func, slow and fast, worse of with and without fill
     - +0.288, +0.073 ns
     - the same
   * - shift, setup and hold at slow and fast
     - +17.668 ns, +0.288 / +0.092 ns
     - the same
   * - capture, setup and hold at slow and fast
     - not timed
     - +17.668 / +18.866 ns, +0.288 / +0.073 ns
   * - scan_en into shift and test enables
     - not timed
     - setup at least +22.049 ns, hold at least +0.322 ns
   * - port skew
     - 0.138 ns (func and shift)
     - the same in func and shift, 0.205 ns in capture
   * - timing models
     - two, within 21 ps but rst_n
     - six, within 21 ps but rst_n in func
   * - test protocol
     - none
     - STIL, protocol check passing, shift simulation from it
   * - power on the workload, typical, with fill
     - 41.40 mW
     - 41.40 mW (50.54 fast, 34.32 slow)
   * - static drop, workload
     - 0.12% per rail at typical
     - at most 0.129% at any corner's workload, 0.196% in a running self-test at fast, with fill
   * - repeatable hand-off files
     - DEF only
     - all eighteen, recorded by SHA-256
   * - DRC, LVS
     - 0 markers (862 rules), clean
     - the same

Not run or not met
------------------

No scan pattern was generated, so the capture procedures have run in no simulation and the fault coverage
is unknown. The protocol was read by the project's own parser and the simulator's include only; no other
STIL reader is installed here. The protocol check uses the parasitics without fill; with fill the clock
arrivals rise by at most 0.06 ns, well inside its least margin of 2.293 ns, but that was not run. The
supply currents are averages over their windows, without glitches, and the self-test was run at the fast
corner only.
