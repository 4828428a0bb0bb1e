Compact derivative (runs D1 to D7, F14, F15)
============================================

The compact derivative ``mbd_compact`` is release 1.3's function laid out
again from RTL in the outline that the second radio chip fixes: a die of
2,355.84 by 1,474.20 um, 85% of the 1.x die. Synthesis gives the same
netlist as 1.3's reference, byte for byte, since the source and the script
are the same. Everything from the floorplan on is new. This record gives
the floorplan tries, the layout that was chosen and the sign-off that
closed it, beside release 1.3's figures.

Floorplan tries
---------------

Each try is ``make compact-try-NAME`` with the arrangement of that name in
``flow/compact/floorplan.tcl``: the 1.0 flow through global routing in a
folder of its own, without spares, on six threads. Slacks are the layout's
at the slow corner, setup with the wires of global routing, hold from the
last repair before it. Overflow is the router's count of tracks over the
adjusted capacity. Release 1.0's own global route overflows 1,246 tracks
on 471 edges, 0.1% of the die over 100%, and routes clean.

=====  ===================  =========  =========  =========  ================  =======  ==========  ============
Run    Arrangement          West gap   East gap   WNS (ns)   Overflow, tracks  Over     Hold WNS    Wire length
                            (um)       (um)       TNS (ns)   (edges)           100%     (ns)        (mm)
=====  ===================  =========  =========  =========  ================  =======  ==========  ============
D1     columns              84.6       79.3       -0.938     11,828 (4,195)    1.7%     +0.039      4,261
                                                  -2.18
D2     staggered_narrow     20.0       143.8      -0.456     6,243 (2,906)     0.7%     +0.005      4,349
                                                  -0.67
D3     staggered_s6_south   20.0       143.8      -1.704     2,758 (1,000)     0.3%     -0.001      4,140
                                                  -196.9
D4     staggered_wide_west  50.0       113.8      met        3,213 (1,014)     0.4%     -0.009      3,982
D5     staggered_fenced     50.0       113.8      met        6,393 (2,571)     0.7%     -0.041      4,331
D6     staggered            50.0       113.8      met        3,580 (1,120)     0.4%     +0.056      3,967
=====  ===================  =========  =========  =========  ================  =======  ==========  ============

**D1, the 1.x arrangement.** The three columns fit, with gaps of 85 and
79 um. Both gaps are the hottest areas of the congestion map (the west gap
by x 600 to 800 um, y 400 to 1,000 um, and the east gap beside the banks),
since every north-south wire of the parser and of the crossbar must pass
through them. The worst setup paths cross the gaps.

**D2, staggered.** The ingress and E-band pairs go to the north corners and
the bank column sits against the ingress column (20 um of halos), so that
the east gap takes 144 um. Overflow halves. The congestion moves to the
east gap beside the lower bank pair and the sub-6 pair, which were then
side by side. The worst path is an ingress read::

  u_ingress.u_sram_high.u_macro/B_DOUT[14] -> u_ingress.held_data[46]  -0.456 ns

The capture register had been pulled 236 um below the macro, towards the
parser in the west column, and its wire ran round the macro.

**D3.** The sub-6 pair goes to the south-east corner, which opens the east
column between the pairs, and overflow halves again. Setup fails by
1.7 ns on the descriptor queue to scheduler paths, whose registers the
placer spread over the south band and the west column on this try.

**D4.** The west gap widens to 50 um, out of the east gap, since D2 and D3
both showed the west gap as the hottest area. Setup is met at global route
and overflow stays near D3's.

**D5.** D4 with each SRAM's capture registers fenced into a 30 um strip of
its channel along the pin row. Setup holds, but the fenced strips push the
other channel logic out and the overflow doubles, so the fences were left
out and the read wires are held by the floorplan check instead.

**D6.** D4 with the west gap kept free of cells over the overlap of the
ingress and bank columns, as a corridor. Overflow is D4's within 11%, and
the worst hold slack is the best of the tries. This arrangement was chosen
and routed as a trial (``make`` on the try's folder through the final
step): 0 router violations and every mode and corner met on extracted
wires. A full sign-off of that trial, without spares, GDS or views, passed
every check that it could run.

Why D6
------

The congestion map decided it. Every north-south wire must pass between
macro columns, and the 1.x arrangement leaves 164 um of gap in all. The
staggered columns overlap only where they must (the ingress pair and the
bank column share 214 um of height, the bank column and each east pair
about 210 and 260 um), so most north-south wires run through open core.
The remaining hot spot is the west corridor, which D6 keeps free of cells.
The picture of D6's placement shows the parser in the west column at the
west mouths of both bank channels, the descriptor queue in the north band,
and the two lanes at their pairs' channel mouths.

The chosen build (D7)
---------------------

D7 is D6 with the spares: ``scripts/spares.py sites`` on the final
placement gives 92 groups, and ``flow/compact/spares.tcl`` places them
before the clock trees::

  spares: 92 groups, 1564 cells, 368 tie nets, 19029 um2 (2.67% of 713890 um2 of cells),
  farthest cell 12.7 um and mean 1.5 um from a centre

The spares were first placed on the stitched design, before the final
placement; on a trial of the 1.0 netlist the incremental placement then
moved the logic round them and left 180 cells out of reach. On the final
placement, with a detailed placement after them, the neighbours move at
most 17 um.

D7's global route overflows 3,800 tracks on 1,152 edges (0.4% of the die
over 100%), in the west corridor and at the MAC pins. Detailed routing ends
with 0 violations, as do the four routed ECO rounds, and every mode and
corner meets setup and hold in the layout's own timing on extracted wires.

``make compact-wires`` (``flow/compact/wires.tcl``, functional mode, slow)
gives the read wires and the longest spans:

==========================  ==========  ==========  ==============
SRAM                        Read clock  DOUT to     Slack at slow
                                        capture     (ns)
                                        (um)
==========================  ==========  ==========  ==============
ingress data[63:32]         clk_core    256.1       +0.383
ingress data[31:0]          clk_core    76.4        +0.710
bank 0                      clk_core    78.7        +0.693
bank 1                      clk_core    73.8        +0.627
bank 2                      clk_core    115.0       +0.714
bank 3                      clk_core    108.5       +0.749
E-band data[63:32]          clk_eb      307.8       +1.907
E-band data[31:0]           clk_eb      282.6       +2.018
sub-6 data[63:32]           clk_s6      115.2       +9.984
sub-6 data[31:0]            clk_s6      440.0       +9.329
==========================  ==========  ==========  ==============

::

  1682.6  u_packet_buffer.read_data[3] -> u_fragmenter.u_lane_eb.write_data[3]  delay 3.296 slack 3.381
  2076.2  u_egress_eb.held_data[63] -> scan_lockup_6_1/D                        delay 1.084 slack 2.839

The upper ingress macro's capture registers sit below the lower macro, in
the west column, 256 um from their pins. That is within the 300 um bound
and leaves 0.38 ns, the tightest read. Release 1.0's placement had its
ingress reads at 318 and 335 um.
