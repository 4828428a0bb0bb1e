Sign-off of the frozen design
=============================

Run F1 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder
on the frozen RTL and outline (commit b8f83aa; the commits after it up to
this record touch documents and make rules only). It synthesized, placed,
built the trees, repaired, routed, ran the ECO rounds and streamed out in a
few minutes, ran the whole sign-off in about 40 minutes, most of them in
DRC, then every project check. The sign-off tool's verdict:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       22 of 22 items passed
   PASS  crossings    13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbd: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures, from report.json:

=========================================  ==============
Figure                                     F1
=========================================  ==============
setup slack, func, slow                    +0.332 ns
setup slack, shift, slow                   +1.078 ns
hold slack, func, fast                     +0.029 ns
hold slack, shift, fast                    +0.029 ns
hold slack, func, slow                     +0.300 ns
synthesized cells (logic cells)            31,047 (28,950)
registers                                  6,837
standard-cell area                         746,979 um2
utilization, final                         53.58%
wire length                                3,208,273 um
DRC and router violations                  0 and 0
power at the typical corner, workload      85.6 mW (SRAMs 49.0 mW)
static IR drop, worst rail                 0.057% (0.685 mV)
port skew                                  0.253 ns
clock slew, typical                        113 ps
lines and branches covered                 98.8% and 96.9%
mutants caught, all and control            93.3% and 90.0%
ingress words per 1,000 core cycles        1,000
=========================================  ==============

The project's own checks on the same build:

.. code-block:: text

   clocks func  slow core+s6 skew 0.458 ns, insertion 2.179 ns, 5304 sinks (12 SRAM)
   clocks shift slow ring    skew 0.102 ns, insertion 2.718 ns, 809 sinks (0 SRAM)
   check_clocks: PASS, 0 misses
   hold cells total       974 cells    10599.7 um2  1.419% of 746979.4 um2
   check_hold_cells: PASS, 0 misses
   outline core  2530.560 x  1580.040 um,   3998386.0 um2 (3.9984 mm2), aspect 1.602
   outline utilization 53.04% at the start of placement, 52.87% placed, 53.58% final
   check_outline: PASS, 0 misses
   check_floorplan: utilization 53.04%, aspect 1.602, 10 macros, 284 pins, 8 chains [853, 856, 854, 855, 854, 855, 854, 855]
   SCAN SHIFT PASS
   XCHECK PASS
   FIGURE latency_core_cycles 10

Skew is largest on clk_core and clk_s6 together at the slow corner (0.458
ns of the 0.6 ns limit), and the largest insertion delay is the ring domain
in shift at the slow corner (2.718 ns of 3.0 ns). Hold-fix cells by cause:

==========  =====  =========  ======
Cause       Cells  um2        Share
==========  =====  =========  ======
SRAM pin    563    6,292.3    0.84%
scan        14     108.9      0.02%
crossing    19     174.2      0.02%
other       378    4,024.3    0.54%
total       974    10,599.7   1.42%
==========  =====  =========  ======

Of the 974, 816 were inserted by hold repair and 158 are buffers that it
turned into delay cells. The fast-corner hold slack, 29 ps, is the thinnest
margin of the run. The equivalence of the routed netlist with the RTL, by
the equivalence checker, passed as part of the project checks, and the
hand-off views were built and read back after the run.

Run F3: rebuild after the post-freeze change
--------------------------------------------

Run F3 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 0160523, from an
empty build folder in a fresh clone on another machine. It carries the one
RTL change after the freeze, which lies in the units' simulation-only check
sections (the plan, section "RTL freeze"), and the GDS stream without the
SRAM files' 89 unused top cells. Synthesis wrote a netlist byte for byte
equal to F1's, and every sign-off figure, including those in signoff.csv,
came out as in F1. An earlier rebuild on this machine (F2) was stopped
during its DRC, because the RTL was edited under it; it recorded nothing.

In the clone the lock was not beside the checkout, so the sign-off tool
gave ``N/A lock`` and ``SIGNOFF PASS mbd: 29 passed``. The tool was then
run again in the project checkout on the same build at commit cd6831d, with
the lock compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       22 of 22 items passed
   PASS  crossings    13 of 13 items passed
   PASS  drc          3 of 3 items passed, 2027 s
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbd: 30 passed; not applicable: frozen, rebuilt, levels, record

Every other check (design, size, structure, bench, equiv, antenna,
placement, coverage, parasitics, electrical, corners, grid, power, gatesim,
constrained, sdc, exceptions, routing, rtl, macros, mutants, goals) passed
as well.

The project's own checks all passed on F3, with the figures of F1 above,
and the two new ones:

.. code-block:: text

   RANDOM START PASS: 22 runs
   GDS: cell mbd spans (0,0;2549.76,1602.72), 0 other top cells

With the scheduler's checks enabled by any reset pulse
(``tests/cases/checks_before_reset.patch``), the random-start bench failed
11 of its 22 runs, as it must. The hand-off views, now with a timing model
for each mode at each corner, were built and read back at commit cd6831d.
Through the models, port slack was within 0.011 ns above and 0.177 ns below
the flat block's (``s6_tready`` setup, func, slow), inside the check's
0.05 and 0.25 ns.

Run F4: hold closure
--------------------

Run F4 is ``make final gds handoff``, ``make views`` and ``make signoff
SIGNOFF_FLAGS=--record`` at commit a4d5c84, from an empty build folder in a
clone of the repository with the lock beside it. It carries the narrowed
constraints, the layout's extraction as sign-off's, the hold repair to
60 ps at the fast corner and the new ``clk_scan`` distribution; the record
of cause and fix is in hold-closure.rst. Synthesis reads the constraints,
so the netlist changed with them (31,140 cells against 31,047), and the
placer put the pins at other places along the same edges. The verdict:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  slack        30 of 30 items passed, 148 s
   PASS  constrained  19 of 19 items passed, 342 s
   PASS  clocks       22 of 22 items passed, 342 s
   PASS  exceptions   3 of 3 items passed, 342 s
   PASS  drc          3 of 3 items passed, 1840 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbd: 31 passed; not applicable: frozen, levels, record

All the other checks passed as well. Its figures, from report.json:

=========================================  ===================
Figure                                     F4
=========================================  ===================
setup slack, func / shift, slow            +0.283 / +1.447 ns
hold slack, func / shift, fast             +0.063 / +0.063 ns
hold slack, func / shift, slow             +0.328 / +0.214 ns
hold slack, func / shift, typical          +0.175 / +0.143 ns
excepted endpoints                         1,082
synthesized cells (logic cells)            31,140 (28,900)
registers                                  6,837
standard-cell area                         749,320 um2
utilization, final                         53.64%
wire length                                3,123,069 um
DRC and router violations                  0 and 0
power at the typical corner, workload      85.5 mW (SRAMs 49.0 mW)
static IR drop, worst rail                 0.088% (1.058 mV)
port skew                                  0.107 ns
clock slew, typical                        96 ps
lines and branches covered                 98.8% and 96.8%
mutants caught, all and control            93.3% and 90.0%
ingress words per 1,000 core cycles        1,000
=========================================  ===================

The project's own checks on the same build:

.. code-block:: text

   clocks shift slow core+s6 skew 0.296 ns, insertion 2.916 ns, 5304 sinks (12 SRAM)
   check_clocks: PASS, 0 misses
   hold cells total      1096 cells    12100.2 um2  1.615% of 749320.0 um2, 858 inserted, 238 resized
   check_hold_cells: PASS, 0 misses
   outline utilization 53.06% at the start of placement, 52.81% placed, 53.64% final, fillers left out
   check_outline: PASS, 0 misses
   check_floorplan: PASS, 0 misses
   SCAN SHIFT PASS
   XCHECK PASS
   RANDOM START PASS: 22 runs
   FIGURE latency_core_cycles 10

Each check's bad input failed it as it must, the routed netlist was proved
equal to the RTL, and the hold report passed in both modes at both corners
(its old-constraints case found 5 of the 19 lockup latches without a hold
check on this layout). One own check failed: ``make pin-table-check``,
because the committed pin table was still F3's and the pins had moved. The
table was written again from F4's abstract (``make pin-table``) and passes
against it.

Run F5: release 1.0
-------------------

Run F5 is ``make signoff SIGNOFF_FLAGS=--release`` at commit c165f6b, from
an empty build folder in a fresh clone with the lock beside it. It gave
``SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels``, with the
``record`` check comparing every figure with F4's (17 of 17 within bounds)
and ``rebuilt`` passing on the committed views. Every figure in its report
equals F4's, and every project check passed, the pin-table check included.
The record of the release is release-1.0.rst.
