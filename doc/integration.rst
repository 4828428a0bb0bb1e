Heidelberg-MBD integration notes
================================

Release 1.9 of Heidelberg-MBD is delivered as two hard blocks. The first
chip takes ``mbd``, and the second chip takes the power-recovered
derivative ``mbd_compact_lp`` (section "Power-recovered derivative"). Both
have release 1.3's function with the two mends of release 1.6 and one each
of 1.7 and 1.8. In 1.6 a band named as next that cannot carry is given up by
a marker on the other band, and every two-clock FIFO and handshake hands its
reset over by request and acknowledge. In 1.7 a band whose level has a table
entry below 8 bytes is left out and given up like one at an entry of 0. In
1.8 a header-only marker holds its band's frame spare at -32,768 bytes or
more, so any number of E-band resets within one sub-6 frame leaves sub-6
without credit until its next frame start and no longer wraps the
scheduler's spare. Each
block comes with its GDS, an abstract LEF, Liberty timing models for each
mode at the three corners, the routed netlist, SPEF and the constraints of
both modes (``make handoff`` collects the block's). This note gives what the
chip needs to place, feed, clock, reset, test and time the block, and the
derivative where it differs. The ports, registers and protocols are in the
interface document (Heidelberg-MBD interface). Measured figures of the block
come from the block's chain of run F54 and those of the derivative from its
chain of the same run, and each names its run.

Outline and pins
----------------

The die is 2,549.76 by 1,602.72 um, wider east-west, and is placed in the
R0 or MX orientation of the chip's rows. Each interface has its pins at the
mouth of its SRAM channel: the MAC in the middle of the west edge, the
E-band framer in the upper half of the east edge and the sub-6 framer in its
lower half. The MAC and the E-band framer bring their clock and reset in
among their data pins, because the block places the clock mux and reset
synchronizer of each of these domains near that edge, and ``clk_s6_out``
leaves among the sub-6 pins. The register ring, ``clk_core``,
``rst_core_n``, ``clk_scan``, ``test_mode`` and the scan pins are on the
south edge below the middle of the die, where the ``clk_core`` tree has its
root. The north edge has no pins.

The die, every pin and the supply stripes are exactly where release 1.3's
abstract has them, so a chip that has placed release 1.3 takes 1.9 without a
floorplan change. The layout inside is new, so every mask layer changes.

The table is generated from the abstract LEF by ``make pin-table``, and
``make pin-table-check`` fails when it no longer matches the abstract.
Positions are pin centres in um from the die's lower left corner at R0, y on
the west and east edges and x on the south edge. A bus takes one row that
spans its outermost bits, and its bits are not in index order along the
edge.

.. include:: pins.rst

Signal pins are 0.2 by 0.72 um, on Metal3 on the west and east edges and on
Metal2 on the south edge. Nothing of the block is on TopMetal2, which is
free for the chip's routing and straps.

Power
-----

The block's VDD and VSS pins are its vertical TopMetal1 stripes, 4 um wide,
one pair every 75.6 um across the core (34 stripes a net). The chip feeds
them from horizontal TopMetal2 straps that cross them. The block's static IR
analysis assumes this feed:

==================  ==========================================================
Item                Assumed or found in the block's analysis
==================  ==========================================================
strap pitch         one VDD and one VSS strap every 100 um
VDD straps          y = 25 + 100k um from the die's south edge
VSS straps          y = 75 + 100k um
sources             one at every crossing of a strap and a stripe, 544 a net
budget              1.5% of the supply, the block's share of the 3% per rail
result (F54)        0.053% (0.638 mV) on the worse rail
==================  ==========================================================

The drops of the block and of the chip add, so the chip must keep its own
drop to the crossings within the other 1.5%. A chip with a coarser strap
pitch must repeat the analysis with the feed points that
``scripts/power_sources.py --pitch`` writes for the sign-off configuration.

Clocks
------

=============  ==========  ===================================================
Port           Period      Source and relation
=============  ==========  ===================================================
``clk_core``   8.138 ns    radio reference PLL, the block's main clock
``clk_mac``    8.0 ns      the MAC, asynchronous to the others
``clk_eb``     10.0 ns     the E-band framer, asynchronous
``clk_ring``   40.0 ns     the register ring, asynchronous
``clk_scan``   40.0 ns     the tester, replaces every clock in scan shift
=============  ==========  ===================================================

``clk_scan`` must be held low in functional operation, and the four
functional clocks must be held low in scan shift. ``clk_s6`` is made on the
block by dividing ``clk_core`` by two and leaves on ``clk_s6_out``.

Insertion delay
~~~~~~~~~~~~~~~

The chip's clock trees balance against the block's insertion delay. The
table gives the late clock arrival from each clock port at the block's
registers and at its SRAM clock pins, as mean (minimum to maximum) in ns,
with the 5% OCV derate on wires extracted as sign-off extracts them. That
extraction takes the kit's via resistance, and it scales every capacitance
12% up at the slow corner and 12% down at the fast corner. ``clk_s6`` is
counted from the ``clk_core`` port, and in shift each domain's branch is
counted from ``clk_scan``. The port budgets count from a register near the
register mean, so a neighbour's clock should reach its own port registers at
about that mean. The figures are from run F54, and
``scripts/insertion_table.py build/flow/reports/6_clock_sinks_*.txt`` prints
the table again from a later build. Fast-corner figures at the SRAM pins
rest on the SRAMs' -55 C views and are estimates.

=====  ======  ===============  ======================  ======================
Mode   Corner  Clock            Registers (ns)          SRAM clock pins (ns)
=====  ======  ===============  ======================  ======================
func   slow    clk_core         2.250 (2.144 to 2.376)  2.151 (2.099 to 2.267)
func   slow    clk_s6           2.245 (2.220 to 2.278)  2.099 (2.053 to 2.145)
func   slow    clk_mac          1.260 (1.233 to 1.333)  1.163 (1.103 to 1.224)
func   slow    clk_eb           1.344 (1.315 to 1.392)  1.217 (1.202 to 1.232)
func   slow    clk_ring         1.429 (1.377 to 1.465)  none
func   fast    clk_core         1.017 (0.946 to 1.063)  0.972 (0.945 to 0.993)
func   fast    clk_s6           1.006 (0.983 to 1.042)  0.931 (0.911 to 0.952)
func   fast    clk_mac          0.557 (0.545 to 0.604)  0.508 (0.483 to 0.532)
func   fast    clk_eb           0.575 (0.566 to 0.583)  0.507 (0.501 to 0.513)
func   fast    clk_ring         0.604 (0.579 to 0.628)  none
shift  slow    clk_scan (core)  2.550 (2.444 to 2.675)  2.451 (2.399 to 2.567)
shift  slow    clk_scan (s6)    2.476 (2.450 to 2.508)  2.329 (2.283 to 2.376)
shift  slow    clk_scan (mac)   2.568 (2.541 to 2.641)  2.471 (2.411 to 2.532)
shift  slow    clk_scan (eb)    2.604 (2.575 to 2.652)  2.477 (2.462 to 2.493)
shift  slow    clk_scan (ring)  2.597 (2.546 to 2.634)  none
shift  fast    clk_scan (core)  1.158 (1.087 to 1.204)  1.112 (1.085 to 1.134)
shift  fast    clk_scan (s6)    1.120 (1.097 to 1.156)  1.045 (1.025 to 1.066)
shift  fast    clk_scan (mac)   1.135 (1.123 to 1.181)  1.085 (1.060 to 1.109)
shift  fast    clk_scan (eb)    1.148 (1.139 to 1.155)  1.079 (1.073 to 1.086)
shift  fast    clk_scan (ring)  1.111 (1.085 to 1.134)  none
=====  ======  ===============  ======================  ======================

In run F54 the largest arrival, 2.675 ns from ``clk_scan`` to the core
registers in shift at the slow corner, is within the 3.0 ns limit of the
specification.

The clock tree is built to reach the SRAM clock pins ahead of the registers
that drive their inputs, to ease hold into the SRAMs. In run F54 the SRAM
pins of each domain are reached on average 0.10 to 0.15 ns ahead of its
register mean at the slow corner and 0.05 to 0.08 ns at the fast corner, as
the table shows. Two are reached after their domain's register mean: the
read clock pins of the ingress pair, on ``clk_core``, 15 and 17 ps after the
core register mean in func at the slow corner (2.265 and 2.267 against
2.250 ns).
``make hold-report`` lists each pin against its registers.

Forwarded sub-6 clock
~~~~~~~~~~~~~~~~~~~~~

The sub-6 framer must clock its port logic from ``clk_s6_out`` and from no
other copy of ``clk_core`` divided by two, because the block's divider sets
the phase at each core reset. The clock leaves from a leaf of the block's
``clk_s6`` tree at about the mean arrival of the sub-6 registers. With a
10 fF load the models of run F54 put it 2.31 ns after the ``clk_core``
port at slow and 1.06 ns at fast, against sub-6 register means of 2.25 and
1.01 ns. A core reset of twelve ``clk_core`` cycles or more stops it low,
and after one of eleven cycles or more it starts again in a fixed phase to
``clk_core`` (interface document, section "Ports"). In shift it carries ``clk_scan``.

The ``s6_*`` budgets count from the ``clk_s6_out`` edge at the block's pin,
6.5 ns each way of the 16.276 ns period. For data that the framer sends,
its insertion delay from that pin, its clock to output and both wires must
fit in 6.5 ns. For data that it takes, the wire and its setup time must fit
in 6.5 ns plus its insertion delay. The block holds its outputs only until
the ``clk_s6_out`` edge at its pin (a minimum output delay of 0), so the
framer's insertion delay and hold time must be covered by the data wire or
by hold padding on the framer's side. Routing ``clk_s6_out``
beside the ``s6_*`` wires keeps both short.

Resets
------

The four resets are active low. Each is synchronized by two flops of its own
clock and then used as a synchronous reset, so a reset acts only while its
clock runs. A reset may be asserted and released at any time and in any
order, and no port offers or takes a transfer while the logic behind it is
in reset. Every two-clock FIFO and handshake hands its reset over by a
request and an acknowledge between its sides, and leaves reset only after
both sides have. A side therefore stays in reset for a few cycles of the
slower clock after the other side's reset ends. The power-on sequence is:

1. Hold the four resets, ``test_mode``, ``scan_en`` and ``clk_scan`` low.
2. Start ``clk_core``, ``clk_mac``, ``clk_eb`` and ``clk_ring``.
3. Keep ``rst_core_n`` low for at least 16 ``clk_core`` cycles, which clears
   the ``clk_s6`` divider once and sets the phase of ``clk_s6_out``. Keep
   each other reset low for at least four cycles of its own clock.
4. Release the resets. A released reset must stay high for at least 16
   cycles of its own clock, so that the block sees each pulse as one reset.
5. Write the payload tables over the ring. A band gets credit at its first
   frame start after that. A frame start that comes in the first few cycles
   after a reset ends is not seen, and the interface document gives the
   counts (section "Status inputs").

In operation a reset of one domain alone is allowed, and its outcome at the
ports is in the interface document, section "Reset of one domain". A core
reset shorter than ten ``clk_core`` cycles resets the logic but leaves the
divider running in its phase. One of eleven cycles or more clears the
divider, so ``clk_s6_out`` restarts in the fixed phase, and one of twelve
cycles or more also stops it for at least one cycle. The interface document
gives the exact edges (section "Ports").

Far end
-------

The far end must rebuild the packets by the interface document's
reassembly rules 1 to 5 (section "Reassembly"). Every marker uses a sub-6
sequence number and carries it in bytes 4 to 7 of its word, and a give-up
marker stands in for the fragment of the band that the chain had named. A
far end built to the rules as they stood before release 1.6 would report a
sub-6 gap after every marker.

Timing at the ports
-------------------

Every data port is timed to its neighbour's clock, counted from the mean
clock arrival at the block's registers of that clock, with the neighbour's
drive (``sg13g2_buf_4``) and a 10 fF load:

==============  ==============  ================================
Ports           Clock           Input and output delay (max)
==============  ==============  ================================
``mac_*``       ``clk_mac``     3.6 ns
``eb_*``        ``clk_eb``      4.5 ns
``s6_*``        ``clk_s6_out``  6.5 ns
``ring_*``      ``clk_ring``    18.0 ns
==============  ==============  ================================

The minimum input and output delay is 0 on every port.

Scan test
---------

Scan shift runs with ``test_mode`` = 1, which makes every domain's clock mux
pass ``clk_scan``, and ``scan_en`` = 1. ``test_mode`` must stay static for
the whole test. There are eight chains, each from ``scan_in[i]`` to
``scan_out[i]``. Every chain begins and ends in ``clk_core`` and has a
lockup latch wherever it passes from one domain's tree to another's. A
latch passes its data half a shift cycle later and adds no shift cycle.
Apart from the spare flops, the ``clk_s6`` divider is the one register
outside the chains. Every SRAM is idle while ``scan_en`` is high, so the
SRAMs keep their contents through a shift and draw no access current in it.

The chains of run F54 are:

=====  =====  ==============  ===========================
Chain  Flops  Lockup latches  Domains from scan_in
=====  =====  ==============  ===========================
0      862    2               core, mac, core
1      863    3               core, mac, ring, core
2      862    2               core, ring, core
3      863    2               core, ring, core
4      863    2               core, ring, core
5      862    3               core, ring, eb, core
6      863    3               core, eb, s6, core
7      863    2               core, s6, core
=====  =====  ==============  ===========================

The ports of the test interface are timed as follows:

======================================  ================  ===============================
Ports                                   Mode and clock    Input and output delay (max)
======================================  ================  ===============================
every data port, scan ports included    shift, clk_scan   16.0 ns (40% of the period)
``scan_in``, ``scan_out``               func, clk_core    3.3 ns
======================================  ================  ===============================

In shift the resets are timed to ``clk_scan`` as well. Capture, with
``scan_en`` low and ``clk_scan`` on every domain, is not timed as a mode of
its own.

SRAM views at the fast corner
-----------------------------

The kit's fast Liberty views of the SRAMs are characterized at 1.32 V and
-55 C, the nearest it offers to the cells' fast corner of 1.32 V and -40 C,
so every fast-corner figure that involves an SRAM is an estimate. To allow
for the difference, hold into the SRAMs keeps 0.1 ns more margin than the
rest of the block. The mode constraints of both func and shift carry it as
``set_clock_uncertainty -hold 0.15`` on the SRAM clock pins (``A_CLK`` and
``B_CLK``), against 0.05 ns elsewhere, and the layout repairs hold into the
SRAMs to that figure. The same pins are given the setup uncertainty of the
clock that reaches them (in func 0.244 ns for clk_core, 0.488 ns for clk_s6,
0.240 ns for clk_mac and 0.300 ns for clk_eb; in shift 1.2 ns), so that
both sides are stated wherever a pin has a figure of its own and no timer
falls back on the clock's figure for a side left out. The placed block's
constraint check (``make flow-checks``) fails a pin given one side alone or a
figure below its clock's, and a clock given no figure for a side or one below
the specification's (setup 3% of its period, hold 50 ps).

Spare cells
-----------

The block carries groups of spare cells so that a later fix can be made in
the metal layers alone. The groups are placed after the clock trees and the
repair rounds, ahead of routing, so that they cover the trees' and the
repairs' buffers too. The plan (sections "Spare cells" and "Compact
derivative") gives the mix, the spread and the reasons. In run F54 each of
the 101 groups holds 13 spares and 4 tie cells, 1,717 cells and 20,891 um2
in all, 2.77% of the standard-cell area without spares, fillers and antenna
diodes:

================  =========  ====================================================
Cell              Per group  Use
================  =========  ====================================================
sg13g2_nand2_1    2          gate, masked condition
sg13g2_nor2_1     2          gate, masked condition
sg13g2_inv_1      2          inverted condition
sg13g2_nor2b_1    1          enable AND NOT condition in one cell
sg13g2_a21oi_1    1          AND-OR-invert
sg13g2_o21ai_1    1          OR-AND-invert
sg13g2_mux2_1     1          muxed data bit
sg13g2_xnor2_1    1          compare, parity
sg13g2_buf_4      1          drive of a few hundred micrometres
sg13g2_sdfrbpq_1  1          new register bit: scan flop with reset
sg13g2_tielo      4          ties, up to 8 inputs each
================  =========  ====================================================

**Names and how to find them.** Every spare and tie cell is named
``spare_gNN_KIND_I`` (group, kind as the cell name without library prefix
and drive, index), and each group's tie nets ``spare_gNN_tie_I``. A query
for instances named ``spare_g*`` finds them all, and the group number finds a
group. ``make spare-report`` writes the list (name, kind, group, place,
orientation and tie net of each) to ``mbd_spares.txt`` in the hand-off
folder, with the table by kind and region that ends this section. Every
spare and tie cell and every tie net is ``dont_touch`` in the database, so
repair and fill leave them.

**State.** Every spare input is held low by a tie cell of its group: the
gates' inputs and each flop's ``D``, ``SCD``, ``SCE``, ``CLK`` and
``RESET_B``, so each spare flop is held in reset with its clock low. Every
spare output is open. No spare is on a clock tree, a scan chain or a reset
net, and the spare flops are not in the scan chains. The spares draw only
leakage.

**A metal-only change.** To use a spare, the change cuts the spare's input
from its tie net (the Metal1 or Metal2 stub and the Via1 onto the pin),
wires the input to the new signal and the spare's output to its loads. A
tie cell whose loads are all taken stays, driving nothing. A spare flop
used as a register gets its ``CLK`` from the nearest leaf of the right
clock tree and its ``RESET_B`` from the domain's synchronized reset, and it
can join a scan chain by its ``SCD`` and ``SCE`` pins. The cell layers,
Metal1 under the spares and the grid stay as they are, and the change is
drawn in the signal layers, Metal1 to Metal5, and their vias.

**Reach.** The groups are placed so that every logic cell lies within
150 um (Manhattan) of a group's centre, the scheduler's registers within
100 um and the ring node's and the parser's within 140 um, and no cell of a
group lies more than 50 um from its centre. In run F54 every logic cell is
within 145.3 um, the scheduler's registers within 95.2 um, the ring node's
and the parser's within 133.9 um, and the widest group spreads 12.7 um. At
the slow corner a ``nand2`` driving 150 um of wire costs 0.341 ns, against
0.111 ns beside its load.

**By region.** The die in thirds, west to east and south to north, each
group counted where its centre lies (``make spare-report``, run F54):

=============  ======  =====  ===  ===  ====  =====  ====  =====  =====  =======  =====  =====
Region         Groups  a21oi  buf  inv  mux2  nand2  nor2  nor2b  o21ai  sdfrbpq  tielo  xnor2
=============  ======  =====  ===  ===  ====  =====  ====  =====  =====  =======  =====  =====
north west     6       6      6    12   6     12     12    6      6      6        24     6
north centre   11      11     11   22   11    22     22    11     11     11       44     11
north east     11      11     11   22   11    22     22    11     11     11       44     11
middle west    8       8      8    16   8     16     16    8      8      8        32     8
middle centre  6       6      6    12   6     12     12    6      6      6        24     6
middle east    12      12     12   24   12    24     24    12     12     12       48     12
south west     16      16     16   32   16    32     32    16     16     16       64     16
south centre   17      17     17   34   17    34     34    17     17     17       68     17
south east     14      14     14   28   14    28     28    14     14     14       56     14
=============  ======  =====  ===  ===  ====  =====  ====  =====  =====  =======  =====  =====

The south centre, under the bank column, holds the ring node, the clocking
and the reset synchronizers. The north centre holds the descriptor queue and
the scheduler, and the west gap the parser.

Views
-----

``make handoff`` writes the views to ``build/flow/handoff/``:

======================================  =====================================================
File                                    Contents
======================================  =====================================================
``mbd.gds``                             the layout, with ``mbd`` as its only top cell
``mbd.lef``                             abstract: pins, TopMetal1 supply stripes, Metal1 to
                                        Metal5 and TopMetal1 blocked over the whole die
``mbd_MODE_CORNER.lib``                 timing model for ``func`` or ``shift`` at
                                        ``slow_1p08V_125C``, ``typ_1p20V_25C`` or
                                        ``fast_1p32V_m40C``
``mbd_CORNER.spef``                     parasitics of the routed block at each corner
``mbd.v``                               the routed netlist
``mbd_func.sdc``, ``mbd_shift.sdc``     the block's constraints of each mode, written from
                                        the routed block
``mbd_MODE_CORNER.sdc``                 the constraints of each mode at each corner
                                        (``make handoff-corners``)
``mbd_spares.txt``                      every spare and tie cell with its kind, group, place
                                        and tie net, and the table by region
                                        (``make spare-report``)
======================================  =====================================================

The abstract and the six models are also kept in the repository, in
``views/``, each with a first line that names the make rule that writes it
(``make views``). Sign-off builds them again and compares the two, so the
committed files must be those of the layout that is signed off. They are
those of run F54. Their abstract holds release 1.3's outline,
pins, supply stripes and blockages exactly and differs from it only in the
antenna figures of the pins (compared pin by pin). GDS, netlist and SPEF are
built by ``make handoff``.

``eco/eco1/views/`` to ``eco/eco3/views/`` hold the abstracts and models of
releases 1.1 to 1.3, and ``views/compact/`` those of release 1.4. They are
the retired releases' views, kept for reference, and are built at commit
8464596. Two of them still serve the build, because the block's floorplan
takes its pins from ``eco/eco3/views/mbd.lef`` and the derivative's from
``views/compact/mbd.lef``.

Each model was written with only its own corner loaded and from constraints
without ``set_driving_cell``, so that its arcs carry neither another corner's
delays nor the clock port's driver. The ``shift`` models hold ``test_mode``,
``scan_en`` and the functional clock ports at their shift values, and time
every port to ``clk_scan``. ``clk_s6_out`` has an arc from ``clk_core`` in
``func`` and from ``clk_scan`` in ``shift``, so the chip can derive the
forwarded clock's latency. The 2 ns bound from each reset port to its
synchronizer is inside the block and is not in the models.

``make handoff-check`` reads every view back. It compares the abstract's and
the models' ports with the RTL and the routed layout, times the netlist and
parasitics flat at each corner in each mode, and times each model in a small
top under the flat block's port budgets. A model must read within 0.05 ns
above and 0.25 ns below the flat block's slack at every port.

Constraints
-----------

``mbd_func.sdc`` constrains functional operation (``test_mode`` and
``scan_en`` low) and ``mbd_shift.sdc`` constrains scan shift. Each is
generated by ``make handoff`` from the routed block and is a copy of the
block's own constraints for that mode, with the same clocks, uncertainties,
case analysis, derates, port budgets and exceptions, and the comments that
give their reasons. They stand alone. Nothing is sourced, no file is named,
and the clocks are propagated, so the chip reads them with the hand-off
netlist and the SPEF of any corner and nothing else. They are generated
again for every layout, so they must not be edited by hand.

The port budgets of the table in "Timing at the ports" count from the mean
clock arrival at the block's registers, which moves with every layout. The
block's own constraints find that point when they are read, with a helper of
the sign-off installation that the chip does not have. The hand-off
constraints name it instead. For each clock they give one register clock pin
as the ``-reference_pin`` of every budget, the one whose arrival is nearest
the mean at the slow, typ and fast corners together.

==========  ===============  ========================================================================
Mode        Budget clock     Reference pin (run F54)
==========  ===============  ========================================================================
func        ``clk_mac``      ``u_ingress.g_read_pointer_sync[0].u_sync.stage[0]$_DFF_P_/CLK``
func        ``clk_eb``       ``u_egress_eb.g_write_pointer_sync[4].u_sync.stage[0]$_DFF_P_/CLK``
func        ``clk_ring``     ``u_ring_node.g_table[4].s6_entry[6]$_SDFF_PP0_/CLK``
func        ``clk_core``     ``u_fragmenter.u_lane_s6.buffer[1][56]$_SDFFE_PP0P_/CLK`` (scan ports)
func        ``clk_s6_out``   none, the budgets count from the clock's edge at its pin
shift       ``clk_scan``     ``u_scheduler.command_length[10]$_SDFFE_PP0P_/CLK``
==========  ===============  ========================================================================

Note that the timer credits the clock path that a port's register shares
with the reference pin, so a port's slack depends on which pin is named, not
only on its arrival. The chip should time the block with the pins above and
pick no others. Sign-off and the layout's timing pick the pin at each corner
in a session of their own, as the constraints of each mode and corner below
do.

The shift constraints of the block take every ``*/D`` pin as a flop's data
input, which also matches the D input of four-input gates. The hand-off copy
takes the registers' D pins alone, because a reader warns on each pin that
can end no path, and it times the same.

``make handoff-check`` reads each mode's constraints back in OpenSTA with
only the hand-off netlist, one corner's SPEF and the cells' and SRAMs'
Liberty of that corner, at each of the three corners. It fails on any message
of the constraints' reader and on any port without a delay that is neither a
clock nor held by case analysis (``clk_s6_out``, which carries its generated
clock, is the one such output). It also times the block in the layout
session with the block's own constraints and with the hand-off copy, and
fails unless every port's and endpoint's setup and hold slack at the three
corners is the same to 1 fs. The sessions that write and compare these
slacks run on one thread, where the timer gives the same figures each time;
on several threads it can settle a near-tie between two paths differently
from one session to the next (16 fs at one shift endpoint of the
derivative on run F53's build). Every hand-off file (SDC, LEF, Liberty, netlist
and SPEF) is searched for a file or folder outside the hand-off folder, such
as a ``source`` line, an include or an absolute path, and the check fails on
each one it finds.

Constraints of each mode and corner
-----------------------------------

The hand-off also holds one constraint file for each mode and corner,
``mbd_func_slow_1p08V_125C.sdc`` and the other five, written by ``make
handoff-corners`` for the block and by ``make lp-final`` for the
derivative. Each is written in sign-off's timer from the hand-off netlist
and that corner's hand-off SPEF alone, and names as each budget's reference
pin the register clock pin whose arrival is nearest the mean at that corner,
latch enables included, which is where sign-off counts from. The first line
marks it as generated. Each file is written, and its every port's and
endpoint's slack compared to 1 fs with the mode's own constraints, in
sessions on one thread.

The chip should time each corner with that corner's file. ``make
handoff-corners-check`` and ``make lp-handoff-corners-check`` read each file
back in a session that loads the netlist, the corner's Liberty and SPEF and
nothing else, and compare every port's slack with sign-off's at that corner.
They allow 5 ps with sign-off's own parasitics and 0.15 ns with the
hand-off SPEF. Both blocks hand off OpenROAD's extraction of the final DEF,
the extraction that sign-off times, so the two comparisons read the same
parasitics. In run F54 every file of the block comes within 0.5 ps of
sign-off (``eb_tready`` in func at the slow corner).

Power-recovered derivative
--------------------------

The second chip's block, ``mbd_compact_lp``, has the block's function, ports,
registers, latency and constraints, with most register clocks gated to save
power, in a die of 85% of the block's area. It reads the same identity
(0x4D42_4403). Its top cell is ``mbd`` like the block's, so a chip takes
one or the other. It is laid out from RTL with its own floorplan (the
plan's sections "Compact derivative" and "Power recovery") and delivered
from ``build/compact_lp/flow/handoff/`` by ``make lp-final``, with the same
views as the block, the constraints of each mode and corner and the spare
list (``make lp-spare-report``). Its abstract and models are kept in
``views/compact_lp/`` (``make lp-views``) and compared by its own sign-off.

The die is 2,355.84 by 1,474.20 um and is placed at R0 or MX like the
block's. The die, every pin and the supply stripes are exactly those of the
abstract in ``views/compact/``, which the second chip has placed, and the
abstract of run F54 differs from it only in the antenna figures,
so the chip needs no floorplan change. Every interface keeps the edge it has
on the block and the order of its pins along that edge, but the positions
differ, because each interface sits at the mouth of its SRAM channel in the
smaller floorplan. The MAC pins and the E-band framer's pins are near the
north end of the west and east edges, the sub-6 framer's near the south end
of the east edge, and the ring, clock, reset and test pins in the middle of
the south edge. ``make lp-pin-table-check`` holds the table to the abstract.
Pin sizes and layers are the block's.

.. include:: pins_compact.rst

The power pins are the same TopMetal1 stripes, 4 um wide, one pair every
75.6 um (31 stripes a net), fed by the chip's TopMetal2 straps at the 100 um
pitch assumed for the block: 465 VDD and 434 VSS crossings. The spare groups
are designed in with the block's mix and names and aimed 6 um inside each
reach. In run F54 there are 104 groups (1,768 cells, 2.88% of the
standard-cell area without spares, fillers and antenna diodes), every logic
cell lies within 145.0 um of a group's centre, the scheduler's registers within
86.4 um and the ring node's and the parser's within 124.9 um. Its eight
scan chains hold 886 to 888 flops each in run F54, with 19 lockup latches in
all. The capture registers of all four ingress and sub-6 SRAMs are fenced
along their pin rows, and the longest SRAM read wire is 290.2 um.

Power at the typical corner, estimates on the kit's typical views:

============================================  ========================
Workload                                      Run F54
============================================  ========================
sustained bench workload, sign-off's check    66.96 mW
sustained bench workload, project's script    62.821 mW
idle (framers ready, no MAC traffic)          8.429 mW
scan shift, project's script                  19.17 mW
============================================  ========================

The derivative gates most of its registers' clocks, so its idle power is
about an eighth of its power under the sustained workload, and its current
rises within a cycle when traffic starts. In scan shift every gate is open.
Its clock insertion delay in run F54 is up to 2.922 ns at the slow corner in
shift and 2.717 ns in func, within the 3.0 ns target, and the
chip's clock balancing takes it from the timing models as for the block.

The derivative's ``clk_s6_out`` driver stays at the port, and a buffer
beside the sub-6 leaf nearest the port drives the wire to it. With a 10 fF
load the models of run F54 put the clock 2.67 ns after the ``clk_core`` port
at slow and 1.10 ns at fast, later than the derivative's sub-6 register means
of 2.46 and 1.03 ns.

The derivative's hand-off SPEF is OpenROAD's extraction of the final DEF
with the kit's rules, the extraction that sign-off times (capacitance scaled
by 1.12 at slow and 0.88 at fast), as the block's is. The derivative's constraints of each mode and corner pick
their reference pins on its hand-off SPEF, so a chip that reads that SPEF
and a corner's file gets sign-off's port figures, within 3.2 ps in run F54
(``ring_in_data[5]`` hold in shift at the slow corner).
