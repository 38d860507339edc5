Route run 15: release 2.3, ECO 2 in the metal layers of the filled block
=========================================================================

Release 2.3 changes two rules of the AHB-Lite slave on release 2.2's routed and filled block through its
spare cells, in Metal1 to Metal3 with Via1 and Via2 (specification, ECO 2; integration notes, Release 2.3).
route_15 ran the two parts of ``make signoff`` in clones of the repository, each in a build folder of its
own. ``make signoff-base SIGNOFF_FLAGS=--record`` rebuilt release 2.2 from an empty folder on 5c08d93 and
signed it off. The change was built by ``make eco2-build`` on cc5c900 from route_14's saved release database,
whose DEF and GDS are byte for byte those of that rebuild (cae8493a... and 78cbeb28...), and then signed off
with the configuration gannet_sf_eco2 (``--record``) and checked by ``make eco2-checks``, the two steps of
``make eco2-signoff`` after its build. The supply currents of the change ran again on e1e2678 after two fixes
(below). Release 2.3 is declared at e1e2678, whose flow and checks are those of every part of the run.

Release 2.2 rebuilt
-------------------

Every own check of ``make signoff-base`` passed, make exit 0; ``make release-base`` then ran the release
bars on the rebuilt database and checked the hand-off files::

  PASS  rebuilt      10 of 10 items passed, 6 s
  PASS  drc          3 of 3 items passed, 789 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults

with all eighteen files equal to views/gannet_sf.sha256. The sign-off run itself:

::

  PASS  rebuilt      10 of 10 items passed, 8 s
  PASS  slack        51 of 51 items passed, 169 s
  PASS  lvs          11 of 11 items passed, 724 s
  PASS  drc          3 of 3 items passed, 1819 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gannet_sf: 30 passed; not applicable: frozen, levels, faults, record

Every figure equals route_14's. The eighteen hand-off files equal views/gannet_sf.sha256 with the renewed
protocol. The protocol's correction (review H1): chain 0's ScanCells listed its four lockup latches as
shift stages, 964 names against ScanLength 960, and PatternExec named Timing "", which no block defined.
The writer now names the latches in annotations at their places and names the Timing block
(gannet_sf_timing). The file differs from route_14's only in those six lines, and the chains, read with
each annotation taken as a name, are unchanged (7,683 lines compared). Its record line is renewed.

The change
----------

The rewire found the refusal as the OR4 _21506_ (net _02013_, which climbs to Metal5), its input C
(net _02010_, Metal1 and Metal2 only, the OR4 its only load), STATUS.ready's read pin _20987_/A1 and the
complement of busy _02018_. Fifteen spares, by cluster:

========  ==========================================================================
Cluster   Spares used (kind, place in um)
========  ==========================================================================
20        NAND2 (973.4, 73.7), NOR2 (973.9, 69.9), AOI22 (971.0, 73.7), inverter (977.5, 69.9), MUX2 (968.2, 69.9)
26        NOR2 (1126.6, 187.1), inverter (1130.2, 187.1), NAND2 (1126.1, 190.9), AOI22 (1123.7, 190.9), MUX2 (1120.8, 187.1)
47        NOR2 (729.6, 542.4), AOI22 (722.9, 542.4), NAND2 (727.7, 542.4), MUX2 (715.2, 542.4), BUF2 (725.5, 542.4)
========  ==========================================================================

The spare report measures the reach of the spares left from the 7,588 registers: at most 195.5 um
(MUX2), 195.1 (NOR2), 194.6 (NAND2), 192.2 (AOI22), 176.3 (XOR2), 176.0 (BUF2), 175.6 (inverter) and
179.9 (diode); flops 173.2 um on clk and 139.1 um on hclk. The proof of the rewired netlist against the
patched RTL: EQUIVALENT; the copy with eco2_far_any's data inputs swapped: NOT-EQUIVALENT.

The prune removed 87 pieces from 11 nets and left no floating end. The scratch route routed 38 nets (15
new, 13 branches of nets that gained pins, 10 anew: the 9 tie nets that lost pins and _02010_, cut back to
a stub at its driver) with 0 router markers and 0 wiring faults; the splice check on the whole spliced
layout: 0 markers, 0 antenna violations, 0 wiring faults. New wire: Metal1 3.0 um, Metal2 3,360 um, Metal3
3,645 um, 85 Via1 and 255 Via2. The frozen check on the spliced layout passed (14 items). runs/eco2.png (``make eco2-picture``) shows the new wires, Metal2 in blue and Metal3 in red, widened to 3 um, and the three clusters; the far group's nets run about 470 um north from the slave's registers to cluster 47. The refill
cleared 2,746, 3,993 and 3,563 fill shapes on Metal1 to Metal3 in the boxes around the 1,030 new pieces
and drew 2,725, 3,833 and 3,329 again; no fill on Metal4 and up changed.

Three attempts kept the tie nets' other wires and pruned only their stubs, as the plan asked, one on each
rewire. Held in place, the tie nets' Metal2 runs over the spare inputs that the change frees, and the router
left markers at those pins: 14 on the first rewire (cut at the refusal's driver), 10 on the second and 14
on the final one (shorts and spacing at clusters 20, 26 and 47, each between a routed net and a held tie
net or between two routed nets crowded there). The tie nets that lose pins are therefore routed anew within
their clusters, in Metal1 to Metal3, which keeps the five masks; this is listed as open against the plan.

Two trial layouts came before. The first (cut at the refusal's driver) left 193 um of Metal5 and 29 um of
Metal4 floating on the refusal's net after the prune, and was dropped for the cut at input C. The second
failed the sign-off's electrical check: two bits fed both pins of an AND-OR-invert leg and went over the
fanout limit of 8, and _02010_ ran 560 um from a NOR2 into cluster 24 (1.296 ns at slow against 1.0).
The rewire now takes each bit in the polarity whose net has room, places each group in one cluster and
returns the far group's result through a buffer.

Sign-off of the change
----------------------

::

  PASS  rebuilt      10 of 10 items passed, 4 s
  PASS  electrical   28 of 28 items passed, 141 s
  PASS  slack        51 of 51 items passed, 154 s
  PASS  frozen       14 of 14 items passed, 289 s
  PASS  lvs          11 of 11 items passed, 855 s
  PASS  drc          3 of 3 items passed, 2094 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gannet_sf_eco2: 31 passed; not applicable: levels, faults, record

Frozen: cells_added, cells_removed, cells_resized and cells_moved 0, nets_rerouted 40; base layers, clock
tree, ports, pins, pin order, outline and the layers Via3 to TopMetal2 unchanged. The GDS layers that
differ from release 2.2's (``make mask-layers-check``)::

  mask_layers: 8 of 46 layers differ (Metal1.drawing, Metal1.filler, Metal2.drawing, Metal2.filler, Via1.drawing, Via2.drawing, Metal3.drawing, Metal3.filler)
  mask_layers: masks that differ: Metal1, Metal2, Via1, Via2, Metal3
  mask_layers: PASS, no mask outside Metal1, Via1, Metal2, Via2, Metal3

.. list-table::
   :header-rows: 1

   * - Figure
     - route_14
     - route_15, the change
   * - setup slack, func, slow / typical / fast
     - +0.874 / +2.098 / +2.759 ns
     - +0.874 / +2.094 / +2.757 ns
   * - hold slack, func, slow / typical / fast
     - +0.312 / +0.178 / +0.073 ns
     - +0.312 / +0.178 / +0.073 ns
   * - setup slack, capture, slow / fast
     - +17.705 / +18.885 ns
     - +17.705 / +18.885 ns
   * - hold slack, shift, fast
     - +0.092 ns
     - +0.092 ns
   * - with grounded fill: setup at slow, hold at fast
     - +0.794 / +0.073 ns
     - +0.795 / +0.073 ns
   * - power, typical workload, without / with grounded fill
     - 40.901 / 41.400 mW
     - 40.906 / 41.400 mW
   * - mean clk arrival, slow / fast
     - 1.8026 / 0.7640 ns
     - 1.8044 / 0.7645 ns
   * - mean hclk arrival, slow / fast
     - 0.7220 / 0.2923 ns
     - 0.7228 / 0.2926 ns
   * - clock skew, port skew (sign-off)
     - 0.352, 0.205 ns
     - 0.352, 0.205 ns
   * - wire length, vias
     - 2,743,633 um, 302,404
     - 2,750,354 um, 302,640
   * - cells of synthesis
     - 28,023
     - 27,999 (patched RTL)

Every slack lies within 5 ps of route_14's (the largest move, -4.7 ps, is func setup at typical). The
ECO nets' own worst paths (``make eco2-paths``): setup +7.414 ns at slow and +11.973 ns at fast (through
_02010_ into the refusal), hold +0.862 ns at slow and +0.289 ns at fast (through ds[7]'s register output).
The same script on release 2.2's layout stops at the first ECO net it cannot find (eco2_any_pair).

``make eco2-release`` then ran the release bars on the change and checked its hand-off files::

  PASS  rebuilt      10 of 10 items passed, 3 s
  PASS  frozen       14 of 14 items passed, 252 s
  PASS  drc          3 of 3 items passed, 725 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gannet_sf_eco2: 32 passed; not applicable: levels, faults

with all eighteen files equal to views/eco2/gannet_sf.sha256. ``.ci/run`` on a clean clone of 9798e87 with
an empty HOME passed in 12 min 43 s, the patched bench, coverage and mutants (``make eco2-function``)
included, and on 5dc7ecc in 7 min 9 s.

Own checks of the change
------------------------

On the change's netlist and parasitics: fill-aware stand-in in all three modes (FILL TIMING PASS: power
41.400 mW, clock slew 78.5 ps at typical, capture setup +17.667 ns, hold +0.073 ns at fast), clock trees
(clk skew over all sinks 0.494 ns at slow), vote loop (setup +2.123 and +5.793 ns, hold +0.675 and +0.243 ns with
fill), memory paths, macro pins, scan_en into 6,863 clk and 816 hclk shift enables and 836 gate test enables (setup at least +22.174 ns, hold at least +0.323 ns), utilization
(51.7% starting, 56.5% placed), spare report, scan shift at three hclk offsets, four-state reset in both
orders, capture simulation at both corners (14,974 cells and 394 outputs, 0 wrong; 12,380 and 389 timing
check violations in shift cycles, 0 in capture cycles), SDC read-back within 10 ps, six models within 2%
of the functional period of flat timing but rst_n, the abstract against the DEF, density (windows 28.1% to
43.5% on Metal1 to Metal5, 34.3% to 35.2% on TopMetal1, marking present), protocol check with and without
fill (PROTOCOL PASS; least lockup margin 3.640 ns with fill, scan_lockup_1 at slow), supply currents with the fill as grounded metal (50.55, 41.40 and 34.32 mW, 38.29, 34.50 and 31.78 mA per rail at fast, typical and slow; self-test 122.18 mW and 92.56 mA at fast; drop at most 0.129% on the workload and 0.196% in the self-test, within 1% per rail; release 2.2's rebuild gave the same to 0.01 mW), the release record
(all eighteen files), the GDS layer comparison, and the change's protocol against the released one (equal).

The first run of the change's checks failed twice. The supply currents named the bench run +test=workload,
which the patched copy lists with +cases=, so no configuration was written; the make rule now takes the
run names from variables that the change's rules set (6cd2658). The second try named the run with the
whole path of its cases, where the sign-off command names it test=workload,cases=cases, and got no power;
the script now names it the same way (e1e2678). The protocol comparison read build/views, which a
clone that builds only the change does not have; it now reads the released protocol in views/.

Hand-off
--------

The change's hand-off files are in views/eco2/gannet_sf.sha256. Three builds of the change from empty ECO
folders gave the same eighteen files: build/eco2 and build/eco2_second in the main checkout, both on the
inputs of 54dd1a6, and route_15's in its clone on cc5c900. Against release 2.2: the abstract, pin
order, protocol and memory captures are equal; the six timing models differ (released in views/eco2 and
held by the rebuilt check); the three SDCs differ only in the register that clk's port delays count from
(gen_column[7] bin_count[194] for bin_count[220]), because the mean clk arrival moved by 1.8 ps at slow;
the GDS, DEF, netlist and both SPEF files differ.

The 'tool:' row of fill-aware timing was tried again: the sign-off extraction of the change's DEF, with its
428,777 fill shapes, and of a copy without its FILLS section gave the same SPEF files at both corners, date
line aside. The row stands with ``make fill-timing`` in its place.

Not run or open
---------------

- The tie nets that lose pins are routed anew instead of losing only their stubs (above).
- make signoff ran as its two parts in two clones, and the change from route_14's database, not in one
  invocation on one folder.
- No full DRC ran on a clip; the sign-off command's DRC on the whole GDS stands for the refill.
