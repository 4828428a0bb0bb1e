First synthesis and placement
=============================

Runs S1, S2 and S3 are synthesis, P1 to P3 the placement that followed each.
Placed timing is at the slow corner (1.08 V, 125 C) with ideal clocks, 5% OCV,
3% setup uncertainty and the scan flops in. Every run took about a minute for
synthesis and another for floorplan, grid, scan and placement.

Size and DESC_DEPTH
-------------------

S1 synthesized the RTL with ``DESC_DEPTH`` = 32 to 27,002 cells, 6,074 of them
registers, and 1.887 mm2 with the 1.396 mm2 of macros. A descriptor entry
costs about 57 cells, so the legal range of 24 to 48 entries moves the count
by only about 1,400 cells. ``DESC_DEPTH`` is set to 48, which comes nearest
the planned 32,000 cells. S2, with 48 entries and one core reset register per
unit, gave 28,513 cells and 6,471 registers.

Placed timing
-------------

P1 missed ``clk_core`` by 1.07 ns, with 91 failing endpoints:

.. code-block:: text

   clk_core     WNS  -1.067 ns  TNS  -30.2 ns  91 failing ends
   clk_s6_out   WNS  -0.254 ns  TNS   -0.50 ns  2 failing ends

The worst paths were the framer's taken words into the scheduler's frame
spare, the loop from the descriptor queue head through the cut decision back
to the queue, a lane's issue pointer into the free pointer, and the single
core reset register, which fanned out to every unit and reached the sub-6
ports through a combinational reset gate. In S2 each unit got its own reset
register and the sub-6 gate was removed (the divider now stops only after
``s6_reset`` has reached the read side). P2 then failed on three endpoints,
all on the queue loop:

.. code-block:: text

   clk_core     WNS  -1.302 ns  TNS   -2.948 ns  3 failing ends
   Startpoint: u_descriptor_queue.head_length[0]
   Endpoint:   u_descriptor_queue.head_length[2]     -1.302  slack (VIOLATED)

For S3 the scheduler tests the head packet only by comparing the remaining
bytes against bounds built from registers, the queue keeps a registered head
and next entry so that a pop only selects, and the lanes keep register copies
of their issue and align entries. That cost 2,200 cells. P3 met every clock:

=====  ===========  ==========  ===============  ==============  ================
Run    Cells        Registers   clk_core WNS     clk_core TNS    Failing ends
=====  ===========  ==========  ===============  ==============  ================
P1     27,002       6,074       -1.067 ns        -30.2 ns        91
P2     28,513       6,471       -1.302 ns        -2.948 ns       3
P3     30,747       6,777       0 (met)          0               0
=====  ===========  ==========  ===============  ==============  ================

P3's worst path in the core units has +0.455 ns. The margin is thin against
placement. Placing the same S3 netlist at densities 0.46 to 0.53 gave worst
slacks in those units of -0.46, -1.07, +0.455 (0.50, the flow's setting),
-1.51 and +0.30 ns. Each remaining miss was a size-1 gate driving about 1 mm
of wire between the queue (placed near the parser) and the scheduler (placed
near the ring node's tables), since the flow did not repair timing at
placement. Keeping the two units together, or a setup repair after placement,
is the next step.
