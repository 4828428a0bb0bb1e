Hold closure
============

Run F4 is ``make final gds handoff``, ``make views`` and ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder at commit a4d5c84, on
the frozen RTL and outline, in a clone of the repository. It closes hold
across the clock domains, the SRAM pins and the scan chains on the
constraints of the closure review (the design review, section "Closure
review"). Slack figures in the first table are sign-off's. The class tables
come from the hold report (``make hold-report``, ``flow/hold_report.tcl``),
run on a build byte-identical to F4's layout with the parasitics
that sign-off extracted for it. Its worst slack at each corner agrees with sign-off's to 1 ps,
except shift at the slow corner, where it reads the port inputs 16 ps better
(0.230 against 0.214 ns) because it picks another reference register for the
port budgets.

Cause and fix
-------------

F3 signed off with +29 ps of hold at the fast corner, the thinnest margin
of the block, and the constraints hid hold checks on two kinds of real
path. In shift, the crossing sources' hold exception ran to every ``D``
pin, the lockup latches' included, so six of the 19 latches had no hold
check. In func, each unit's crossing list held the first stages of both
directions, so 138 launch and capture pairs inside one clock lost their
hold check. Both lists are now split at their cause, and
``make flow-checks`` fails on any excepted path inside one clock that it
cannot prove.

The margin itself was thin because the layout repaired hold on wires it
read differently from sign-off. The platform's estimate settings cut the
via resistance to a tenth of the kit's, the fast corner was extracted at
nominal capacitance where sign-off takes 12% less, and the port budgets
counted from a reference register picked before the wires were extracted.
On one SRAM input these put the layout's fast-corner slack at +109 ps
against sign-off's +34 ps. The ECO rounds now extract as sign-off does,
read the constraints again once the wires are in, and repair fast-corner
hold to 60 ps in each mode.

Once the clock wires had the kit's via resistance, the shift-mode insertion
delay read 3.12 ns on the ring branch (run C3). The core mux stands 1 mm
north of the south edge behind the bank column, and ``clk_scan``'s
repeaters, placed on the straight line to it, were pushed into the channels
between the banks, so their wires went round the column and took 1.4 ns.
Repeaters at most 250 um apart on ``sg13g2_buf_16`` did not help (run C4,
core mean 3.11 ns), since they were pushed into the same channels. The core
and sub-6 muxes are now reached along the way that the tree builder found
for ``clk_core``, and a new ECO session at the slow corner takes padding
buffers out of each shift branch while that brings its mean nearer the core
registers' (ring two, mac, eb and sub-6 one each).

=============================================  ==========  ==========
Figure (sign-off unless noted)                 F3          F4
=============================================  ==========  ==========
hold slack, fast corner, func / shift (ns)     +0.029 /    +0.063 /
                                               +0.029      +0.063
hold slack, slow corner, func / shift (ns)     +0.300 /    +0.328 /
                                               +0.300      +0.214
setup slack, slow corner, func / shift (ns)    +0.332 /    +0.283 /
                                               +1.078      +1.447
excepted endpoints                             1,226       1,082
lockup latch D pins with a hold check, shift   13 of 19    19 of 19
endpoints within 50 ps at the fast corner,     10 / 23     0 / 0
func / shift (hold report)
hold-fix cells, share of cell area (own)       974, 1.42%  1,096, 1.61%
insertion delay, largest (own, ns)             2.718 [1]_  2.916
skew, largest (own, ns)                        0.458 [1]_  0.296
=============================================  ==========  ==========

.. [1] F3's own clock figures were read on wires with a tenth of the kit's
   via resistance, so they are too low. Its own checks were not run again
   with the corrected extraction.

Runs on the way, each a layout from synthesis with sign-off's timing
checks (``signoff run --only slack,...``):

=====  =======================================================  ===========  ================
Run    Change                                                   Hold, fast   Insertion
=====  =======================================================  ===========  ================
C1     constraints narrowed, SRAM pins' margin in both modes    +0.034       --
C2     ECO extraction as sign-off's, hold repaired to 60 ps     +0.047       --
C3     constraints read again on extracted wires                +0.107       3.117 (miss)
C4     straight-line ``clk_scan`` repeaters on buf_16           --           3.11 (core mean)
F4     ``clk_scan`` along ``clk_core``'s way, branches trimmed  +0.063       2.916
=====  =======================================================  ===========  ================

The ECO rounds repair to 60 ps as the layout reads it, and how far they
overshoot varies from layout to layout: C3 ended at +107 ps and F4 at
+63 ps, on an SRAM data pin.

Hold by cause
-------------

Worst hold slack (ns) and endpoints within 50 and 100 ps, F4:

==========  ======  ==========================  ==========================
Cause       Mode    Fast corner                 Slow corner
==========  ======  ==========================  ==========================
SRAM pin    func    +0.063, 0, 26 of 624        +0.369, 0, 0
SRAM pin    shift   +0.063, 0, 26 of 624        +0.369, 0, 0
lockup      func    +0.140, 0, 0 of 19          +0.414, 0, 0
lockup      shift   +0.140, 0, 0 of 19          +0.414, 0, 0
scan        func    +0.121, 0, 0 of 6,817       +0.361, 0, 0
scan        shift   +0.118, 0, 0 of 6,836       +0.361, 0, 0
crossing    func    +0.154, 0, 0 of 29          +0.477, 0, 0
port        func    +0.093, 0, 4 of 770         +0.328, 0, 0
port        shift   +0.091, 0, 5 of 779         +0.230, 0, 0
other       func    +0.124, 0, 0 of 6,269       +0.391, 0, 0
other       shift   +0.102, 0, 0 of 6,220       +0.391, 0, 0
==========  ======  ==========================  ==========================

Shift has no crossing, since ``clk_scan`` clocks every domain. In F3 the
endpoints within 50 ps at the fast corner were nine scan inputs (``SCD``
after a flop on an earlier leaf) and one lockup latch in func, and in
shift the same ten and 13 E-band data outputs, launched from a branch of
the shift clock that ran ahead of the port budgets' reference register.

Hold-fix cells by cause, F4 (``6_hold_cells.txt``):

==========  =====  =========  ======  ========  =======
Cause       Cells  um2        Share   Inserted  Resized
==========  =====  =========  ======  ========  =======
SRAM pin    940    10,207.8   1.36%   790       150
scan        17     123.4      0.02%   17        0
lockup      0      0.0        0.00%   0         0
crossing    15     116.1      0.02%   15        0
port        124    1,652.9    0.22%   36        88
other       0      0.0        0.00%   0         0
total       1,096  12,100.2   1.61%   858       238
==========  =====  =========  ======  ========  =======

"Inserted" cells are the ones hold repair added, "resized" the buffers that
it turned into delay cells. The share is of the 749,320 um2 of standard
cells, against the 8% limit.

SRAM pins
---------

The SRAMs' hold requirements, from their views (``make sram-hold``), in ns
at the smallest slews and at 0.1 ns on both pins:

=====================  ======  ============  ============  ==============
SRAM                   Corner  Data          Address       Enable, mask
=====================  ======  ============  ============  ==============
2P 512x32, 2P 256x32   slow    1.034, 0.980  0.849, 0.848  1.034, 0.980
2P 512x32, 2P 256x32   fast    0.396, 0.337  0.341, 0.337  0.396, 0.337
1P 512x64              slow    1.051, 0.994  0.849, 0.848  1.051, 0.994
1P 512x64              fast    0.410, 0.351  0.341, 0.337  0.410, 0.351
=====================  ======  ============  ============  ==============

The fast views are at -55 C, so both modes carry 0.15 ns of hold
uncertainty at the SRAM clock pins. The tree clocks each macro ahead of the
registers that drive its inputs, by 0.04 to 0.19 ns at the slow corner
(0.15 ns was the plan's aim) and by 0.02 to 0.10 ns at the fast corner. The
advance shrinks at the fast corner because the tree's delays shrink with
it. After repair the worst slack at the fast corner is +0.063 ns on the
data pins, +0.077 ns on the address pins and +0.115 ns on the enable and
mask pins, and at the slow corner +0.369, +0.482 and +0.580 ns.

clk_core and clk_s6
-------------------

``clk_s6`` leaves the divider 0.563 ns after ``clk_core`` leaves its mux at
the slow corner and 0.228 ns at the fast corner, and the core root is
padded until the two domains' register means agree (2.346 and 2.391 ns at
the slow corner in func). Across both domains' sinks the skew is 0.251 ns
at slow and 0.113 ns at fast in func, and 0.296 and 0.113 ns in shift.

====================  =======  ============  ============
Direction (func)      Corner   Setup (ns)    Hold (ns)
====================  =======  ============  ============
clk_core to clk_s6    slow     +1.311        +0.477
clk_core to clk_s6    fast     +1.720        +0.154
clk_s6 to clk_core    slow     +0.691        +0.613
clk_s6 to clk_core    fast     +1.525        +0.242
====================  =======  ============  ============

Scan
----

The eight chains hold 854 or 855 flops each (6,836 in all) and 19 lockup
latches: core to mac 2, mac to core 1, mac to ring 1, core to ring 4, ring
to core 4, ring to eb 1, core to eb 1, eb to core 1, eb to sub-6 1, core to
sub-6 1 and sub-6 to core 2. Worst shift hold slack (ns):

==================  ===========  ===========
Path                Fast         Slow
==================  ===========  ===========
flop to flop        +0.121       +0.361
flop to latch       +0.140       +0.414
latch to flop       +19.916      +20.001
scan input to flop  +0.118       +0.514
==================  ===========  ===========

A latch passes its data half a shift cycle late, so the path after it has
the low phase of ``clk_scan`` to spare. Every lockup latch's ``D`` pin has a
hold check in shift:

===================  ======  ======  ===================================================
Latch D pin          Fast    Slow    From
===================  ======  ======  ===================================================
scan_lockup_0_0      +0.328  +1.076  ``u_ingress.held_data[3]``
scan_lockup_0_1      +0.374  +1.166  ``u_ingress.record_memory[1][4]``
scan_lockup_1_0      +0.269  +0.842  ``u_ingress.held_data[23]``
scan_lockup_1_1      +0.361  +1.134  ``u_ingress.record_memory[14][6]``
scan_lockup_1_2      +0.181  +0.537  ``u_ring_node.snapshot[3]``
scan_lockup_2_0      +0.192  +0.572  ``u_ring_node.cut_bytes[24]``
scan_lockup_2_1      +0.142  +0.414  ``u_ring_node.g_table[8].eb_entry[19]``
scan_lockup_3_0      +0.202  +0.598  ``u_ingress.skid_data[0][34]``
scan_lockup_3_1      +0.145  +0.432  ``u_ring_node.g_table[0].s6_entry[12]``
scan_lockup_4_0      +0.343  +0.963  ``u_scheduler.frame_spare[1][7]``
scan_lockup_4_1      +0.154  +0.461  ``u_ring_node.g_table[12].s6_entry[7]``
scan_lockup_5_0      +0.348  +1.023  ``u_scheduler.g_reload[1].remainder[0]``
scan_lockup_5_1      +0.251  +0.770  ``u_ring_node.ring_out_valid``
scan_lockup_5_2      +0.529  +1.528  ``u_egress_eb.skid_data[0][59]``
scan_lockup_6_0      +0.215  +0.691  ``u_egress_eb.write_binary[4]``
scan_lockup_6_1      +0.354  +0.982  ``u_clocking.u_eb_reset_sync.stage[1]``
scan_lockup_6_2      +0.246  +0.763  ``u_egress_s6.words_left[9]``
scan_lockup_7_0      +0.140  +0.433  ``u_fragmenter.u_lane_s6.write_data[12]``
scan_lockup_7_1      +0.277  +0.858  ``u_egress_s6.held_data[30]``
===================  ======  ======  ===================================================

The six latches that had no check in F3 are those after a crossing source
(``record_memory``, ``g_table``). ``make hold-report-fails`` runs the report
on the old shift constraints and fails on them.

Not checked
-----------

- Hold at the typical corner is sign-off's figure only (+0.175 ns func,
  +0.143 ns shift); the hold report was not run there.
- The SRAM fast views are at -55 C. Whether that is the pessimistic
  temperature for hold was not shown; the 0.1 ns extra uncertainty stands in
  for it.
- The hold report picks its own reference register for the port budgets at
  each corner, and at the slow corner in shift it reads the port inputs
  16 ps better than sign-off.
- Crosstalk is not analysed by sign-off or by the flow, so no hold margin is
  held for it.
