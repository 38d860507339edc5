Clock gate trials for release 1.1
=================================

Release 1.0 (route_4) draws 47.80 mW on the sustained workload at the typical corner, and release 1.1 aims at 42.0 mW. Four trial layouts were run from synthesis to the final database on the working tree ahead of commit 87a7453, each followed by the sign-off command's power step alone (``signoff run signoff/gannet_sf.toml --only power`` with the trial's flow folder) and by scripts/power_groups.py on its power table. Slacks are the layout flow's own, from its extraction, not sign-off's.

gates_1
  Each bin has its own gate on the root clock, and the column gate is kept for the peak registers alone.
gates_2
  Each bin gate hangs below its column's gate, and the peak registers stay on the column clock with their enable. This is the plan of release 1.1.
gates_3
  gates_2, and gates in place of the hold muxes of the other wide words that load in few cycles: the compare chain registers of each column, the 16 merge buffer entries of coarse_scan, the road settings of vote_head and the segment registers of segment_out. This is commit 87a7453.
gates_4
  gates_2, with synthesis inferring gates from register enables (sg13g2_slgcp_1, at least 8 bits a gate). It gated only the 334 bits of the fabric registers of ahb_slave, which have a reset. Synthesis takes no enable of a register without a reset, since a gate would make the whole word unknown where the mux keeps it known. Not adopted.

Power in mW:

=====================================  =======  =======  =======  =======  =======
Group                                  route_4  gates_1  gates_2  gates_3  gates_4
=====================================  =======  =======  =======  =======  =======
bin flops                              3.81     1.09     1.10     1.10     1.11
column and bin gates, their trees      1.47     1.64     1.35     1.11     1.33
other registers                        20.65    20.13    20.66    16.76    19.73
clock trees of clk and hclk            8.30     10.06    7.51     6.00     7.14
logic                                  4.19     4.63     3.98     4.29     4.74
SRAM macros                            9.38     9.38     9.38     9.38     9.38
total                                  47.80    46.94    43.99    38.63    43.43
=====================================  =======  =======  =======  =======  =======

With the bin gates on the root clock (gates_1) the flops lose two thirds of their power, but the root tree now drives 768 gates in every cycle and gains 1.8 mW, so the whole gains 0.9 mW. Below the column gate (gates_2) the bin gates switch only in the cycles in which their column votes, about a quarter of the cycles, and the root tree falls below route_4's. That leaves 44.0 mW, 2.0 mW over the aim. The other registers then hold 20.7 mW, of which some 5 mW are words with hold muxes whose clock runs in every cycle. gates_3 gates the widest of them that load in few cycles and reaches 38.6 mW. Words that cross between clk and hclk keep their muxes, since their crossing scheme is a qualified load.

Layout figures (slow corner, fast in parentheses):

==============================  =================  =================  =================
Figure                          gates_1            gates_2            gates_3
==============================  =================  =================  =================
synthesized cells               28,428             28,428             26,683
placed cells                    37,322             36,534             35,750
clock tree cells                2,823              2,086              2,944
clk insertion delay, mean       1.084 (0.508)      1.564 (0.699)      1.431 (0.643)
clk skew over all sinks         0.328 (0.141)      0.336 (0.133)      0.399 (0.184)
setup slack                     +0.892 (+2.843)    +0.749 (+2.735)    +0.838 (+2.720)
hold slack                      +0.206 (+0.059)    +0.231 (+0.093)    +0.093 (+0.081)
==============================  =================  =================  =================

The bin gates hang below the column gate (specification, Scan and clock gating). The second gate adds about 0.5 ns to the bins' insertion delay, and the tree still balances every sink well inside the 0.6 ns limit. The locked bench passed on the RTL of gates_2 and of gates_3, with coverage at 100% and the same four surviving mutants as release 1.0. gates_1's RTL was run with the bins as an unpacked array, which synthesis read as a memory and the mutant prover could not model, so the bins are a packed array in every later run.

Not checked: the trials ran no sign-off beyond power, and gates_4 ran no equivalence check.
