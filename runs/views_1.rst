Views run 1: timing models at the sign-off corners, and the views read back
===========================================================================

The timing models had been written from the flow's nominal extraction, whereas sign-off times the slow
corner at maximum RC and the fast corner at minimum RC. They are now written from the sign-off command's own
extraction (``make extract``, which runs only its parasitics check), and two new checks compare the views with
the routed block: ``make check-models`` and ``make check-abstract``. All figures below come from the routed
database of route_3, with the constraints and scripts of commit e830433 and the changes of this run.

The extraction alone took 50 s. Its slow and fast SPEFs equal those of the whole sign-off run of route_3 line
for line, but for the date line. The views written from them give these slacks in the mode views::

  views: slow setup slack 0.823 ns, hold slack 0.268 ns
  views: fast setup slack 2.854 ns, hold slack 0.079 ns

With the nominal extraction they had been 0.876 and 0.242 ns at slow, 2.815 and 0.090 ns at fast.

Models against flat timing
--------------------------

The comparison first showed every output of the new models about 5% early in its latest delay and late in
its earliest, while the inputs agreed. The writer leaves the OCV derates out of the clock-to-output arcs and
keeps them in the setup and hold arcs. The check therefore applies the 5% derates to the model, as the chip
will, and the integration notes ask the chip to. Without them hrdata[7] came out 0.345 ns early at slow.

The largest differences, model less flat timing, in ns, rst_n left out:

===================  ======  ===================  ===================  ===================  ===================  ==============
Models from          Corner  Setup                Hold                 Output, latest       Output, earliest     Over the limit
===================  ======  ===================  ===================  ===================  ===================  ==============
nominal extraction   slow    -0.223 hwdata[1]     +0.070 hwdata[10]    -0.460 hrdata[7]     -0.185 scan_out[7]   8
nominal extraction   fast    +0.071 hwdata[1]     +0.041 rdo_in[81]    +0.209 hrdata[7]     +0.086 rdo_out[61]   0
sign-off extraction  slow    -0.010 haddr[3]      +0.012 haddr[3]      +0.022 hresp         +0.014 hrdata[6]     0
sign-off extraction  fast    -0.008 haddr[3]      +0.009 haddr[3]      +0.013 hresp         +0.010 hrdata[9]     0
===================  ======  ===================  ===================  ===================  ===================  ==============

The eight misses of the old models were rdo_out and scan_out at slow, up to 0.233 ns early against the
limit of 0.166 ns. The check on the new models printed::

  slow corner: model less flat timing, largest difference in ns
  group            ports  setup                hold                 output late          output early         limit
  hits and seeds     100  -0.007 hit_data[30]  +0.008 hit_data[30]  +0.009 seed_ready    +0.007 hit_ready     0.166 clk
  segments            66  +0.000 seg_ready     +0.002 seg_ready     +0.009 seg_data[56]  +0.007 seg_data[10]  0.166 clk
  readout in          96  -0.007 rdo_in[13]    +0.007 rdo_in[13]    -                    -                    0.166 clk
  readout out         96  -                    -                    +0.010 rdo_out[89]   +0.007 rdo_out[11]   0.166 clk
  AHB                 87  -0.010 haddr[3]      +0.012 haddr[3]      +0.022 hresp         +0.014 hrdata[6]     0.500 hclk
  reset                1  -1.347 rst_n         -                    -                    -                    0.166 clk
  test pins           18  +0.010 scan_in[3]    -0.009 scan_in[3]    +0.009 scan_out[1]   +0.007 scan_out[2]   0.166 clk

  fast corner: model less flat timing, largest difference in ns
  group            ports  setup                hold                 output late          output early         limit
  hits and seeds     100  -0.005 hit_data[30]  +0.006 hit_data[30]  +0.006 hit_ready     +0.005 hit_ready     0.166 clk
  segments            66  +0.000 seg_ready     +0.001 seg_ready     +0.006 seg_data[55]  +0.005 seg_data[56]  0.166 clk
  readout in          96  -0.005 rdo_in[41]    +0.006 rdo_in[13]    -                    -                    0.166 clk
  readout out         96  -                    -                    +0.006 rdo_out[67]   +0.005 rdo_out[57]   0.166 clk
  AHB                 87  -0.008 haddr[3]      +0.009 haddr[3]      +0.013 hresp         +0.010 hrdata[9]     0.500 hclk
  reset                1  -0.531 rst_n         -                    -                    -                    0.166 clk
  test pins           18  +0.005 scan_in[3]    -0.004 scan_in[7]    +0.006 scan_out[0]   +0.004 scan_out[2]   0.166 clk

  MODELS PASS: every port within 2% of its clock's period of flat timing, but those listed

rst_n is listed in the integration notes. The block bounds it by one compute period from the pin, with clock
latency ignored, and the model turns that into a setup arc against clk that counts the clock's insertion
delay, 1.347 ns at slow and 0.531 ns at fast.

The same models, timed in OpenROAD in the wrapper of the check, gave every port within 0.1 ps of the layout
tool's figures. That was a single run, and it is not part of the make target.

Given the fast model in place of the slow one, the check failed as it should::

  slow: hit_valid setup: flat 1.118 ns, model 0.276 ns, -0.842 ns against 0.166
  MODELS FAIL: 765 differences

Abstract and pin order
----------------------

The abstract, read with the kit's technology LEF, agrees with the routed DEF::

  read_abstract: .../gannet_sf.lef, 468 pins and 6 obstructions
  check_abstract: size 2080.920 1387.260 um, 468 pins with 520 shapes, routing layers blocked: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
  check_abstract: 466 rows in the pin order
  check_abstract: the abstract and the pin order agree with the DEF

Each obstruction covers the whole die, and nothing of the abstract lies on TopMetal2. Five altered inputs
each failed the check:

=======================================  ==================================================================
Input                                    Message
=======================================  ==================================================================
hit_valid moved 0.1 um east              not in the DEF: shape hit_valid Metal2 844.320 1386.540 ...
obstruction added on TopMetal2           a shape of the abstract is on TopMetal2
Metal5 obstruction removed               the DEF uses the routing layers {Metal1 ... TopMetal1}, and the abstract blocks {Metal1 Metal2 Metal3 Metal4 TopMetal1}
Metal4 obstruction cut at y = 700 um     on Metal4 the abstract leaves part of the DEF's shapes ... open
two rows of the pin order swapped        the pin order is out of order on the east edge at rdo_out[1]
=======================================  ==================================================================

Released views
--------------

The abstract, both models and the pin order are released in views/. Two more builds of the views from the
same database, one of them through ``make extract`` with a new extraction and followed by both checks, gave
the four files byte for byte. The sign-off command's rebuilt check passed on them::

  PASS  rebuilt      4 of 4 items passed, 1 s

With one pin of the pin order moved by 0.1 um and one hold table of the slow model raised by 5% in the
committed copies, it failed::

  fail views/gannet_sf_slow.lib: 1 entries differ from .../gannet_sf_slow.lib: gannet_sf/hit_valid/timing/rise_constraint/values (0.55516 against 0.52872)
  fail views/gannet_sf.pins: differs from .../gannet_sf.pins

A whole sign-off run on route_3's database with the new entries failed rebuilt, because build/views there
still held the views of the nominal extraction, and record, because the figure die_aspect_ratio is not yet in
runs/signoff.csv. Every other check passed.

Not checked
-----------

``make signoff`` was not run with these changes, so the whole sequence (extraction, views, sign-off, the two
new checks) has not run end to end. Whether a rebuild of the flow from synthesis gives the same views was not
tried, only a second build from the same database. The models hold the functional mode alone, and the check
sets port delays against the clock pins without uncertainty, so the chip's own clock latency at the block is
not part of it. The clock tree paths of the models were not compared with the block's clock tree figures.
The abstract's obstructions are checked against the extent of the DEF's shapes on each layer, not shape by
shape, and its antenna figures are not checked.
