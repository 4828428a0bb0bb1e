Heidelberg-MBD integration notes
================================

Heidelberg-MBD is delivered as one hard block, ``mbd``, with its GDS, an
abstract LEF, Liberty timing models for each mode at the three corners, the
routed netlist, SPEF and the constraints of both modes (``make handoff``
collects them). This
note gives what the chip needs to place, feed, clock and time it. The ports,
registers and protocols are in the interface document.

Outline and pins
----------------

The die is 2,549.76 by 1,602.72 um, wider east-west, and is placed in the
R0 or MX orientation of the chip's rows. Signal pins are on Metal2 to Metal5
at the die edge:

======  ============================================================
Edge    Pins
======  ============================================================
west    ``mac_*`` at the mouth of the ingress SRAM channel, about mid-height
east    ``eb_*`` at the E-band channel (upper half), ``s6_*`` and
        ``clk_s6_out`` at the sub-6 channel (lower half)
south   ``ring_*``, ``scan_*``, ``test_mode``, clocks and resets
======  ============================================================

Nothing of the block is on TopMetal2, which is free for the chip's routing
and straps.

Power
-----

The block's VDD and VSS pins are its vertical TopMetal1 stripes, 4 um wide,
one pair every 75.6 um across the core (34 stripes a net). The chip feeds
them from horizontal TopMetal2 straps that cross them. The block's own IR
analysis assumes a strap pair every 100 um, VDD straps at y = 25 + 100k um
and VSS straps at y = 75 + 100k um from the die's south edge, with a source
at every crossing. With that feed the static drop from the crossings to the
cell rails is about 0.06% of the supply on each rail, against the block's
share of 1.5% of the 3% limit. A chip with a coarser strap pitch must repeat
the analysis (``scripts/power_sources.py --pitch``).

Clocks and resets
-----------------

=============  ==========  ===================================================
Port           Period      Source and relation
=============  ==========  ===================================================
``clk_core``   8.138 ns    radio reference PLL, the block's main clock
``clk_mac``    8.0 ns      the MAC, asynchronous to the others
``clk_eb``     10.0 ns     the E-band framer, asynchronous
``clk_ring``   40.0 ns     the register ring, asynchronous
``clk_scan``   40.0 ns     the tester, replaces every clock in scan shift
=============  ==========  ===================================================

``clk_s6`` is made on the block by dividing ``clk_core`` by two and leaves
on ``clk_s6_out``, which must clock the sub-6 framer. The block balances it
to its own ``clk_s6`` registers, and the sub-6 port budgets count from it.
Insertion delay inside the block is at most 3.0 ns on every clock. The four
resets are active low and asynchronous; each is synchronized on the block.
``rst_core_n`` must be held low for at least 16 ``clk_core`` cycles at
power-on, and every reset low for at least four cycles of its own clock.

Timing at the ports
-------------------

Every data port is timed to its neighbour's clock, counted from the mean
clock arrival at the block's port registers, with the neighbour's drive
(``sg13g2_buf_4``) and a 10 fF load:

==============  ==============  ================================
Ports           Clock           Input and output delay (max)
==============  ==============  ================================
``mac_*``       ``clk_mac``     3.6 ns
``eb_*``        ``clk_eb``      4.5 ns
``s6_*``        ``clk_s6_out``  6.5 ns
``ring_*``      ``clk_ring``    18.0 ns
==============  ==============  ================================

Test
----

Scan shift uses ``test_mode`` = 1 and ``scan_en`` = 1, with ``clk_scan``
on every domain. There are eight chains, ``scan_in[i]`` to ``scan_out[i]``,
of 853 to 856 flops each, with lockup latches where a chain changes domain.
The clk_s6 divider is the one register outside the chains.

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
``mbd_func.sdc``, ``mbd_shift.sdc``     the block's constraints of each mode
======================================  =====================================================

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
