Heidelberg-MBD integration notes
================================

Heidelberg-MBD is delivered as one hard block, ``mbd``, with its GDS, an
abstract LEF, Liberty timing models for each mode at the three corners, the
routed netlist, SPEF and the constraints of both modes (``make handoff``
collects them). This note gives what the chip needs to place, feed, clock,
reset, test and time it. The ports, registers and protocols are in the
interface document (Heidelberg-MBD interface). Measured figures come from
run F4, the signed-off build.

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
result (F4)         0.088% (1.058 mV) on the worse rail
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
about that mean. Every SRAM clock pin is reached ahead of the registers
that drive that port's inputs on purpose, to ease hold into the SRAMs. The
advance is 0.04 to 0.19 ns at the slow corner and 0.02 to 0.10 ns at the
fast corner. The figures are from run F4, and
``scripts/insertion_table.py build/flow/reports/6_clock_sinks_*.txt`` prints
the table again from a later build. Fast-corner figures at the SRAM pins
rest on the SRAMs' -55 C views and are estimates.

=====  ======  ===============  ======================  ======================
Mode   Corner  Clock            Registers (ns)          SRAM clock pins (ns)
=====  ======  ===============  ======================  ======================
func   slow    clk_core         2.346 (2.252 to 2.441)  2.257 (2.190 to 2.324)
func   slow    clk_s6           2.391 (2.357 to 2.427)  2.224 (2.211 to 2.236)
func   slow    clk_mac          1.156 (1.129 to 1.270)  1.047 (1.047 to 1.047)
func   slow    clk_eb           1.324 (1.270 to 1.352)  1.133 (1.128 to 1.137)
func   slow    clk_ring         1.378 (1.337 to 1.402)  none
func   fast    clk_core         1.046 (1.010 to 1.087)  1.011 (0.980 to 1.036)
func   fast    clk_s6           1.072 (1.048 to 1.093)  1.001 (0.993 to 1.009)
func   fast    clk_mac          0.498 (0.481 to 0.527)  0.434 (0.434 to 0.434)
func   fast    clk_eb           0.586 (0.549 to 0.613)  0.490 (0.485 to 0.495)
func   fast    clk_ring         0.592 (0.563 to 0.607)  none
shift  slow    clk_scan (core)  2.821 (2.727 to 2.916)  2.732 (2.665 to 2.799)
shift  slow    clk_scan (s6)    2.799 (2.765 to 2.836)  2.633 (2.620 to 2.645)
shift  slow    clk_scan (mac)   2.769 (2.743 to 2.883)  2.661 (2.660 to 2.661)
shift  slow    clk_scan (eb)    2.796 (2.742 to 2.824)  2.605 (2.600 to 2.609)
shift  slow    clk_scan (ring)  2.761 (2.721 to 2.786)  none
shift  fast    clk_scan (core)  1.277 (1.240 to 1.317)  1.241 (1.210 to 1.266)
shift  fast    clk_scan (s6)    1.303 (1.279 to 1.324)  1.231 (1.224 to 1.239)
shift  fast    clk_scan (mac)   1.207 (1.190 to 1.235)  1.143 (1.143 to 1.143)
shift  fast    clk_scan (eb)    1.236 (1.199 to 1.262)  1.140 (1.135 to 1.145)
shift  fast    clk_scan (ring)  1.192 (1.163 to 1.207)  none
=====  ======  ===============  ======================  ======================

The largest arrival, 2.916 ns from ``clk_scan`` to the core registers in
shift at the slow corner, is within the 3.0 ns limit of the specification.

Forwarded sub-6 clock
~~~~~~~~~~~~~~~~~~~~~

The sub-6 framer must clock its port logic from ``clk_s6_out`` and from no
other copy of ``clk_core`` divided by two, because the block's divider sets
the phase at each core reset. The clock leaves from a leaf of the block's
``clk_s6`` tree at about the mean arrival of the sub-6 registers. With a
10 fF load the models put it 2.41 ns after the ``clk_core`` port at slow and
1.07 ns at fast, against register means of 2.39 and 1.07 ns. It stops low
while a core reset of eleven ``clk_core`` cycles or more is asserted and
starts again in a fixed phase to ``clk_core``. In shift it carries ``clk_scan``.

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
order. Every two-clock FIFO and handshake leaves reset only after both its
sides have, by a handshake of the reset itself, and no port offers or takes
a transfer while the logic behind it is in reset. A side therefore stays in
reset for a few cycles of the slower clock after the other side's reset ends. The power-on sequence is:

1. Hold the four resets, ``test_mode``, ``scan_en`` and ``clk_scan`` low.
2. Start ``clk_core``, ``clk_mac``, ``clk_eb`` and ``clk_ring``.
3. Keep ``rst_core_n`` low for at least 16 ``clk_core`` cycles, which clears
   the ``clk_s6`` divider once and sets the phase of ``clk_s6_out``. Keep
   each other reset low for at least four cycles of its own clock.
4. Release the resets. A released reset must stay high for at least 16
   cycles of its own clock, so that the block sees each pulse as one reset.
5. Write the payload tables over the ring. A band gets credit at its first
   frame start after that.

In operation a reset of one domain alone is allowed, and its outcome at the
ports is in the interface document, section "Reset of one domain". A core
reset shorter than ten ``clk_core`` cycles resets the logic but leaves the
divider running in its phase. One of eleven cycles or more clears the
divider, which holds ``clk_s6_out`` low and restarts it in the fixed phase.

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
latch passes its data half a shift cycle later and adds no shift cycle. The
``clk_s6`` divider is the one register outside the chains. In release 1.0
the SRAMs are read and written at random addresses during shift, since their
enables follow the shifted flops. From release 1.1 every SRAM is idle while
``scan_en`` is high, so the SRAMs keep their contents through a shift and
draw no access current in it.

=====  =====  ==============  ===========================
Chain  Flops  Lockup latches  Domains from scan_in
=====  =====  ==============  ===========================
0      854    2               core, mac, core
1      855    3               core, mac, ring, core
2      854    2               core, ring, core
3      855    2               core, ring, core
4      854    2               core, ring, core
5      855    3               core, ring, eb, core
6      854    3               core, eb, s6, core
7      855    2               core, s6, core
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
SRAMs to that figure.

Spare cells
-----------

From release 1.2 the block carries spare-cell groups, inserted on the routed
1.1 layout with no cell moved, so that a later fix can be made in the metal
layers alone. The plan (section "Spare cells") gives the mix, the spread
and the reasons. Each of the 103 groups holds 13 spares and 4 tie cells:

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
for instances named ``spare_g*`` finds them all; the group number finds a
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
wires the input to the new signal and the spare's output to its loads; a
tie cell whose loads are all taken stays, driving nothing. A spare flop
used as a register gets its ``CLK`` from the nearest leaf of the right
clock tree and its ``RESET_B`` from the domain's synchronized reset; it can
join a scan chain by its ``SCD`` and ``SCE`` pins. The cell layers, Metal1
under the spares and the grid stay as they are; the change is drawn in the
signal layers, Metal1 to Metal5, and their vias. The tie nets of release
1.2 run on Metal1 to Metal3.

**Reach.** Every logic cell lies within 150 um (Manhattan) of a group's
centre, the scheduler's registers within 100 um and the ring node's and the
parser's within 140 um, and no cell of a group lies more than 50 um from its
centre. At the slow corner a ``nand2`` driving 150 um of wire costs
0.341 ns, against 0.111 ns beside its load.

**By region.** The die in thirds, west to east and south to north, each
group counted where its centre lies (``make spare-report``, release 1.2's
layout):

=============  ======  =====  ===  ===  ====  =====  ====  =====  =====  =======  =====  =====
Region         Groups  a21oi  buf  inv  mux2  nand2  nor2  nor2b  o21ai  sdfrbpq  tielo  xnor2
=============  ======  =====  ===  ===  ====  =====  ====  =====  =====  =======  =====  =====
north west     14      14     14   28   14    28     28    14     14     14       56     14
north centre   9       9      9    18   9     18     18    9      9      9        36     9
north east     9       9      9    18   9     18     18    9      9      9        36     9
middle west    8       8      8    16   8     16     16    8      8      8        32     8
middle centre  8       8      8    16   8     16     16    8      8      8        32     8
middle east    12      12     12   24   12    24     24    12     12     12       48     12
south west     14      14     14   28   14    28     28    14     14     14       56     14
south centre   20      20     20   40   20    40     40    20     20     20       80     20
south east     9       9      9    18   9     18     18    9      9      9        36     9
all            103     103    103  206  103   206    206   103    103    103      412    103
=============  ======  =====  ===  ===  ====  =====  ====  =====  =====  =======  =====  =====

The south centre, under the bank column, holds the ring node, the clocking
and the reset synchronizers; the north centre the descriptor queue and the
scheduler; the west gap the parser.

Views
-----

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
``mbd_spares.txt``                      from release 1.2: every spare and tie cell with its
                                        kind, group, place and tie net, and the table by
                                        region; from 1.3 the used spares are marked with
                                        their function and nets
``mbd_mask_changes.txt``                release 1.3: the layers that differ from release 1.2,
                                        with the count of differing shapes on each
======================================  =====================================================

The abstract and the six models of release 1.0 are also kept in the
repository, in ``views/``, each with a first line that names the make rule
that writes it. Sign-off builds them again and compares the two, so the
committed files are those of the signed-off layout. GDS, netlist and SPEF
are built by ``make handoff``.

Release 1.1 is delivered the same way from the ECO's build folder. ``make
eco1-handoff`` writes its views to ``build/eco1/flow/handoff/``, and its
abstract and models are kept in ``eco/eco1/views/`` (written by ``make
eco1-views``), which its own sign-off compares. Its abstract equals release
1.0's, pins, outline and grid included, so the chip can take 1.1 in place of
1.0 without a floorplan change. Its models differ from 1.0's only in the
ring output paths and by a few picoseconds elsewhere.

Release 1.2 is delivered from the spare build in the same way: ``make
eco2-handoff`` writes its views to ``build/eco2/flow/handoff/``, ``make
spare-report`` adds the spare list there, and its abstract and models are
kept in ``eco/eco2/views/`` (written by ``make eco2-views``). Its abstract
holds the same pins and shapes as release 1.1's, in another order (compared
pin by pin), and its models are written by the same rules from the 1.2
layout.

Release 1.3 is delivered from its own build folder in the same way (``make
eco3-handoff``, ``make eco3-spare-report``, ``make mask-diff``; abstract and
models in ``eco/eco3/views/``). It changes the drop-counter rule and the
identity (the interface document gives both per release) and is drawn with
seven spares of groups 26, 29 and 78 in the signal layers alone. A chip made
to release 1.2 needs new masks for Metal1 to Metal4 and Via1 to Via3; every
layer below Metal1 and Via4 to TopMetal2 are 1.2's. Its pins, outline, grid
and clock trees are 1.2's, so it drops into a 1.2 floorplan unchanged.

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
the mean at the slow, typ and fast corners together. In release 1.0 it lies
within 4.4 ps of the mean at every corner. The ECO of release 1.1 leaves the
clock trees as they are, but its extracted wires move the means by a few
picoseconds, so its ``clk_eb`` pin is another register of nearly the same
arrival.

==========  ===============  ====================================================================  ====================================================================
Mode        Budget clock     Reference pin, release 1.0                                            Reference pin, release 1.1
==========  ===============  ====================================================================  ====================================================================
func        ``clk_mac``      ``u_ingress.record_memory[13][7]$_DFFE_PP_/CLK``                      the same
func        ``clk_eb``       ``u_egress_eb.g_write_pointer_sync[3].u_sync.stage[1]$_DFF_P_/CLK``   ``u_egress_eb.g_write_pointer_sync[0].u_sync.stage[0]$_DFF_P_/CLK``
func        ``clk_ring``     ``u_ring_node.g_table[15].eb_entry[14]$_SDFF_PP0_/CLK``               the same
func        ``clk_core``     ``u_scheduler.spare[1][10]$_SDFF_PP0_/CLK`` (scan ports)              the same
func        ``clk_s6_out``   none, the budgets count from the clock's edge at its pin              the same
shift       ``clk_scan``     ``u_packet_buffer.bank_output[33]$_DFF_P_/CLK``                       the same
==========  ===============  ====================================================================  ====================================================================

Releases 1.2 and 1.3 name the pins of release 1.1, except for ``clk_core``,
whose budgets count from ``u_scheduler.frame_spare[1][13]$_SDFFE_PP0P_/CLK``
in both.

Note that the timer credits the clock path that a port's register shares
with the reference pin, so a port's slack depends on which pin is named, not
only on its arrival. The chip should time the block with the pins above and
pick no others. Sign-off and the layout's timing pick the pin at each corner
in a session of their own. With such a pin, port slacks of release 1.0 move
by up to 0.06 ns in func and 0.21 ns in shift, nearly all at the scan ports
and, in shift, at the sub-6 ports.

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
corners is the same to 1 fs (88,863 figures in func and 88,713 in shift).
Every hand-off file (SDC, LEF, Liberty, netlist and SPEF) is searched for a
file or folder outside the hand-off folder, such as a ``source`` line, an
include or an absolute path, and the check fails on each one it finds.

Compact derivative (release 1.4)
--------------------------------

Release 1.4 adds a second block, ``mbd_compact``, for a chip that has room
for 85% of the 1.x die. It has release 1.3's function, ports, registers and
constraints, and reads the same identity (0x4D42_4403), so a chip's software
and testbench see no difference between it and release 1.3. Its top cell is
``mbd`` like every release's, so a chip takes either one or the other. It is
laid out from RTL with its own floorplan (the plan's section "Compact
derivative") and delivered from ``build/compact/flow/handoff/`` by ``make
compact-final``, with the same views as the 1.x releases and the spare list
(``make compact-spare-report``). Its abstract and models are kept in
``views/compact/`` and compared by its own sign-off.

The die is 2,355.84 by 1,474.20 um and is placed at R0 or MX like 1.x's.
Every interface keeps the edge it has in 1.x and the order of its pins
along that edge, pin by pin, but the positions differ, because each
interface sits at the mouth of its SRAM channel in the new floorplan. The
MAC pins and the E-band framer's pins are near the north end of the west
and east edges, the sub-6 framer's near the south end of the east edge, and
the ring, clock, reset and test pins in the middle of the south edge. The
table is generated from the derivative's abstract by ``make
compact-pin-table`` and checked by ``make compact-pin-table-check``. Pin
sizes and layers are 1.x's.

.. include:: pins_compact.rst

The power pins are the same TopMetal1 stripes, 4 um wide, one pair every
75.6 um (31 stripes a net), fed by the chip's TopMetal2 straps at the 100 um
pitch assumed for 1.x: 465 VDD and 434 VSS crossings. The derivative's spare
groups are designed in, 92 of them with the 1.2 mix and names, placed before
the clock trees; they are used as in 1.2 and listed with the capacity of each
region in the plan.

Constraints of each mode and corner
-----------------------------------

From release 1.4 the hand-off also holds one constraint file for each mode
and corner, for release 1.3 (``make eco3-handoff-corners``) and for the
derivative (``make compact-final``): ``mbd_func_slow_1p08V_125C.sdc`` and the
other five. Each is written from the final database in a session that holds
that corner alone, and names as each budget's reference pin the register
whose arrival is nearest the mean at that corner, which is where sign-off
counts from. The first line marks it as generated. The per-mode files stay
as they were for the releases before.

The chip should time each corner with that corner's file. ``make
eco3-handoff-corners-check`` and ``make compact-handoff-corners-check`` read
each file back in a session that loads the netlist, the corner's Liberty and
SPEF and nothing else, and compare every port's slack with sign-off's at
that corner. With sign-off's own parasitics the two agree within 5 ps. With
the hand-off SPEF they agree within 0.15 ns: the layout's extraction, which
writes the hand-off SPEF, reads up to about 0.11 ns away from sign-off's on
the longest port paths (``ring_in_valid``, 19 stages). A chip that needs
sign-off's port figures closer than that should extract the block itself.

Power-recovered derivative (release 1.5)
----------------------------------------

Release 1.5, ``mbd_compact_lp``, replaces release 1.4 in the same slot. Its top
cell is ``mbd``, its die, pins, supply pins and abstract pins are 1.4's exactly
(``views/compact_lp/mbd.lef`` differs from ``views/compact/mbd.lef`` only in the
antenna figures), and it reads the same identity (0x4D42_4403), with the same
function, latency and constraints. A chip that has placed 1.4's abstract takes
1.5's views from ``build/compact_lp/flow/handoff/`` (``make lp-final``) with no
change of its floorplan or software. The spares are designed in as in 1.4,
with the 1.2 mix and names, in 105 groups aimed 6 um inside each reach.

Power at the typical corner, both estimates on the kit's typical views, from
run F22:

============================================  ============  ============
Workload                                      Release 1.4   Release 1.5
============================================  ============  ============
sustained bench workload, sign-off's check    85.782 mW     66.65 mW
sustained bench workload, project's script    77.376 mW     62.586 mW
idle (framers ready, no MAC traffic)          17.719 mW     8.503 mW
scan shift, project's script                  17.81 mW      18.92 mW
============================================  ============  ============

The block gates most of its registers' clocks, so its current at idle is about
half of 1.4's, and it rises within a cycle when traffic starts. In scan shift
every gate is open, so shift draws a little more than 1.4's. Its clock
insertion delay is up to 2.924 ns at the slow corner in shift and 2.732 ns in
func (1.4: 2.715 ns), within the 3.0 ns target, and the chip's clock balancing
takes it from the timing models as for 1.4.

The hand-off SPEF of release 1.5 differs in kind from 1.4's: it is OpenROAD's
extraction of the final DEF with the kit's rules, the extraction that sign-off
times (capacitance scaled by 1.12 at slow and 0.88 at fast, as before), where
1.4's and the earlier releases' come from the layout tool's own extraction,
which holds about 4% more capacitance. The constraints of each mode and corner
pick their reference pins on it, so a chip that reads the hand-off SPEF and a
corner's file gets sign-off's port figures: ``make lp-handoff-corners-check``
found them within 0.8 ps at every mode and corner on both parasitics (run
F22).
