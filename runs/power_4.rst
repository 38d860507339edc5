Power of route_4 by cell group
==============================

Release 1.0 draws 47.80 mW on the sustained workload. Release 1.1 gives each of the 768 bins its own clock
gate below the gate of its slope column, and its gain is measured against the split below (runs/gates.rst,
runs/route_6.rst). The figures
come from the sign-off command's power step on route_4 (commit a025d35) at the typical corner
(typ_1p20V_25C), in the functional mode, with the activity of the testbench run test=workload (clk at 8.316 ns,
hclk at 25 ns) and sign-off's typical parasitics. Every one of the 152,972 signal pins was annotated. The step
writes the power of each instance to power/instances.tsv, which scripts/power_groups.py sorts into groups
with the routed netlist of the same layout. Commands, from the copy of route_4's build in build/route4::

  make power-groups FLOW_DIR=build/power_ties SIGNOFF_OUT=build/route4 POWER_NETLIST=build/route4/final.v
  make ties FLOW_DIR=build/power_ties TIE_NETLIST=build/route4/final.v

The first runs ``python3 scripts/power_groups.py build/route4/final.v build/route4/power/instances.tsv
--report build/route4/report.json --out build/power_ties/power_groups.txt``.

Groups
------

The clock networks are traced in the netlist from the ports clk and hclk through buffers, inverters and
clock gates to the clock pins of registers, latches and SRAMs. The script fails if a clock net reaches any
other pin but an antenna diode, or if a clocked cell is not reached.

=============================  =================================================================================
Group                          Cells
=============================  =================================================================================
bin flops                      registers of ``gen_column[*].u_column.bin_count``
column and bin clock gates     clock gate cells inside ``gen_column[*].u_column``, and every buffer and
                               inverter between their GCLK and the cells they clock
other registers                every other flop and latch (the scan lockup latches included), and clock gates
                               outside the columns
clock trees                    the buffers and inverters of the clk and hclk networks not below a column gate
logic                          every other standard cell (ties, data buffers, antenna and fill cells)
SRAM macros                    the six RM_IHPSG13_* macros
=============================  =================================================================================

A clock gate outside the columns counts as a register, and the buffers below it as clock tree. Route_4 has
none. The netlist of a live sign-off run (layout/final.v) leaves out the fill cells. The script accepts a
missing instance only for fill and decap cells, which have no signal pins, and counts them as logic.

Results
-------

Power in mW on route_4:

=========================  =======  ========  =========  =======  ======  ======
Group                      Cells    Internal  Switching  Leakage  Total   Share
=========================  =======  ========  =========  =======  ======  ======
bin flops                  3,072    3.803     0.008      0.0020   3.813   7.98%
column clock gates, trees  576      0.692     0.777      0.0002   1.470   3.07%
other registers            4,267    18.881    1.769      0.0030   20.653  43.20%
clock trees of clk, hclk   976      3.729     4.566      0.0003   8.296   17.35%
logic                      130,905  0.925     3.265      0.0036   4.193   8.77%
SRAM macros                6        9.372     0.005      0.0016   9.379   19.62%
total                      139,802  37.403    10.390     0.0108   47.804  100%
=========================  =======  ========  =========  =======  ======  ======

The groups add up to the table's total with a difference of 0.000 mW, and the table's total equals the
sign-off report's. Sign-off's own split (clock 9.766, sequential 24.466, combinational 4.193, macro 9.379 mW)
is matched exactly, since its clock part is the column gates with their trees plus the clock trees, and its
sequential part is the bin flops plus the other registers.

The column group holds the 12 gates (``gen_column[N].u_column.u_clock_gate.u_cell``, 40 uW together) and
the 564 buffers below them (1.43 mW). The gated clocks toggle on 21% to 26% of the clk edges in the
workload's activity, so a bin flop draws 1.24 uW on average, against 4.84 uW for the other registers. Each
column gate also clocks the ten flops of peak_bin and peak_count, which count as other registers. The bin
flops and the column group, which release 1.1 changes, hold 5.28 mW (11.1%). The bins' write muxes lie in
the logic group.

Tie cells
---------

scripts/ties.py counts the tie cells of the netlist by what they drive:

==================================================  =====  =====  =====
Tied pins                                           High   Low    Ties
==================================================  =====  =====  =====
RESET_B of flops without a reset, lockup latches    6,263  0      926
SRAM pins                                           404    1,182  1,586
output ports hrdata[31:30]                          0      2      2
D of ``u_reset_sync.stage1``                        1      0      1
total                                               6,668  1,184  2,514
==================================================  =====  =====  =====

One tie serves the D pin and seven reset pins, so the column of ties adds to one more than the total. The
SRAM pins are the BIST inputs (932 low), the bit masks (384 high), B_DIN (192 low), 50 constant bits of A_DIN
(12 on each hit memory and one on each road list), A_DLY and B_DLY (12 high), and 16 constant read and write
enables.

===============================  ====  ===  ===  ===  ==  =====  =====
Ties by pins driven              1     2    3-4  5-8  9+  Ties   Pins
===============================  ====  ===  ===  ===  ==  =====  =====
reset pins, high                 106   32   36   751  0   925    6,256
SRAM pins, high                  404   0    0    0    0   404    404
SRAM pins, low                   1182  0    0    0    0   1,182  1,182
output ports, low                2     0    0    0    0   2      2
reset pins and D, high           0     0    0    1    0   1      8
total                            1694  32   36   752  0   2,514  7,852
===============================  ====  ===  ===  ===  ==  =====  =====

The 7,852 tied pins equal the ties that placement inserted, one for each pin (6,668 high and 1,184 low).
The repair after placement then shared them and removed 5,338, all of them high. It shares a tie only between
register pins, and between at most eight (731 ties drive exactly eight). Every SRAM pin and output port
keeps a tie of its own. The 106 ties with a single reset pin lie 10 to 53 um from the nearest other reset
tie, which already drives eight pins in 99 cases, so they are left over from the limit of eight rather than
missed. A reset pin lies 20 um from its tie at the median. 30 of them lie over 100 um away (195 um at most),
all on the read-data capture flops of the SRAMs, which stand in a row along the DOUT pins. These distances
were measured once, between cell origins in route_4's final DEF, with no script kept.

Nothing in the sharing needs to change for release 1.1, and nothing was changed. The 2,514 ties draw 0.15 uW together, all of it
leakage, and take 18,246 um2, 2.4% of the standard-cell area. Sharing the SRAM ties by pin group could remove
about 1,400 cells and 10,000 um2, but a shared tie net would then run along the macro edge beside the address
and data wires, and a glitch on several of these pins (the BIST enables and clocks, and the constant read and
write enables) changes what the memory does. A limit on the tie distance would only add ties, and no check
has shown the long reset ties at the capture flops to be a fault.

Not checked
-----------

Glitch power is left out, because the activity comes from a simulation without cell delays. Power was
computed at the typical corner only, with the kit's typical SRAM models. The script takes a pin as an output
by its name in the kit (X, Y, Z, Q, Q_N, GCLK, L_HI, L_LO and the SRAMs' DOUT) and fails on a net with two
drivers or with loads and none. No noise or crosstalk analysis of the tie nets was made, including the long
ones at the capture flops.
