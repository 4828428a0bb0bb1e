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

The worst setup path of each try at global route, by the layout's timing
at the slow corner (for D4 to D6 the tightest path is a 2 ns crossing bound
with room to spare)::

  D1  -0.938  u_scheduler.command_valid[0] -> u_packet_buffer.u_bank1.u_macro
  D2  -0.456  u_ingress.u_sram_high.u_macro -> u_ingress.held_data[46]
  D3  -1.704  u_descriptor_queue.head_length[6] -> u_scheduler.frame_spare[0][20]
  D4  +0.363  u_ingress.record_memory[6][10] -> u_ingress.head[10]
  D5  +0.321  u_ring_node.g_table[15].eb_entry[8] -> u_scheduler.g_reload[0].multiplicand[8]
  D6  +0.361  u_ring_node.g_table[14].eb_entry[11] -> u_scheduler.reload_value[11]

**D1, the 1.x arrangement.** The three columns fit, with gaps of 85 and
79 um. Both gaps are the hottest areas of the congestion map (the west gap
by x 600 to 800 um, y 400 to 1,000 um, and the east gap beside the banks),
since every north-south wire of the parser and of the crossbar must pass
through them. The worst path runs from the scheduler to an input of bank 1,
and the E-band port paths (``eb_tready`` to ``eb_tdata``, -0.650 ns) come
next.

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

Closing the chosen build
------------------------

D7 met every mode and corner in the layout's own timing at its first pass,
so no timing fix was needed after the floorplan: the repair stages of 1.0,
run unchanged on the derivative, closed it. Its first sign-off failed one
check:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 42546 loaded nets have no or partial parasitics
         (unrouted or open?): spare_g88_tie_3

The net is a tie net of spare group 88. Sign-off reads the layout from the
DEF, and its extraction left the spare flop's clock pin out of the net's
wiring, although the layout's own extraction joins it and sign-off's LVS
passed on the same build. The router had begun that net's wiring with two
Metal2 patches. ``flow/compact/reroute.tcl`` now routes the nets listed in
``flow/compact/reroute_nets.txt`` again alone after the last repair round
(stage ``5_6_rerouted``, with no router violation), and the net then reads
whole. Any other net with the same wiring would again show only at
sign-off's extraction, since the project has no check of its own for it.
The second sign-off of the working build passed every check but the
record, which needs the first ``--record`` run.

Final figures
-------------

The derivative's figures are sign-off's on run F14 (the release build,
whose figures repeat D7's) and the project's checks on the same
build; release 1.3's are run F12's. Slack is sign-off's with its extracted
parasitics and 5% OCV.

==========================================  ============================  ============================
Figure                                      Release 1.3                   Compact derivative
==========================================  ============================  ============================
die (um)                                    2,549.76 x 1,602.72           2,355.84 x 1,474.20
core (um)                                   2,530.56 x 1,580.04           2,336.64 x 1,451.52
utilization at the start of placement       53.06%                        62.54% (63.10% with spares)
utilization, final, fillers apart           54.2%                         63.8%
setup, func: slow / typ / fast (ns)         +0.264 / +0.938 / +1.320      +0.383 / +0.995 / +1.351
hold, func: slow / typ / fast (ns)          +0.328 / +0.175 / +0.063      +0.370 / +0.194 / +0.096
setup, shift: slow / typ / fast (ns)        +1.447 / +1.660 / +1.785      +1.211 / +1.541 / +1.713
hold, shift: slow / typ / fast (ns)         +0.215 / +0.142 / +0.085      +0.352 / +0.192 / +0.096
skew, worst domain or pair                  0.296 ns                      0.391 ns (core and s6, shift,
                                                                          slow)
insertion delay, worst                      2.916 ns                      2.715 ns (core, shift, slow)
hold-fix cells                              1.61%                         1.83%: SRAM 1.20, port 0.41,
                                                                          scan 0.18, crossing 0.03,
                                                                          lockup 0.00, other 0
IR drop, worse rail                         0.088%                        0.066%
power on the workload, typical; leakage     85.529 mW; 12.59 uW           85.782 mW; 12.52 uW
shift power, typical; SRAMs                 17.774 mW; 0.759 mW           17.809 mW; 0.709 mW
spare groups; reach (scheduler, ring        103 from 1.2; 149.2 um        92; 149.7 um (94.6, 134.6);
node and parser); area share                (97.3, 132.5); 2.84%          2.54%
cells: logic; synthesized; standard-cell    28,767; 31,079; 770,871 um2   28,767; 31,079; 767,215 um2
area with spares
wire length                                 3,149 mm                      3,089 mm
latency (core cycles)                       10                            10 (1.3's RTL, equivalent)
ingress rate (words per 1,000 cycles)       1,000                         1,000
DRC, LVS, antennas                          0, pass, pass                 0, pass, pass
==========================================  ============================  ============================

Setup at slow improves by 119 ps in func, because the floorplan puts the
parser beside both bank channels and the crossbar in open core. Shift
setup falls by 236 ps but keeps 1.2 ns. The wire is shorter by 2%, and the
clock power higher by 0.27 mW, most of the 0.25 mW that the total rises.

What was not checked: the latency bench on the derivative's netlist (it
probes the SRAM wrappers' enables, which the flat netlist does not have,
and the bench is locked for this release; latency is taken from 1.3's RTL
and carried over by the routed equivalence); the random-start and X-check
benches, which run on the RTL and are 1.3's; and the stricter antenna deck
of the layout notes, which was not run on any release.
