Release 1.1 ECO (runs E1 to E4, F6, F8)
=======================================

Release 1.1 makes two functional changes to the signed-off 1.0 block. Every
SRAM wrapper holds its macro's enables low while ``scan_en`` is high, so that
scan shift no longer reads and writes the SRAMs at random addresses (finding
RR-2 of the design review). The identity register reads 0x4D42_4402. The
change is made as an ECO on the routed 1.0 database, so that 1.0's placement,
clock trees and grid carry over, and the 1.0 RTL, bench, constraints and
layout scripts stay as they are.

How the change is built
-----------------------

The RTL and bench changes are patches in ``eco/eco1/``. ``make eco1-src``
applies them to a copy under ``build/eco1/src``, and the copy is synthesized
by the 1.0 script. That netlist is the reference of the ECO's sign-off
(``signoff/mbd_eco1.toml``).

Synthesis maps the whole block again, so the two netlists share register,
macro and port names but almost no gate or net name. The cone list
(``scripts/eco_cones.py``) therefore compares the routed 1.0 netlist with the
1.1 netlist by function. Every register, macro and clock-gate output and every
input port gets the same random words in both, and each endpoint (a register,
macro or clock-gate input, or an output port) is evaluated in both. Of 23,916
endpoints, 38 changed: the 36 enable pins of the ten SRAMs, and the ``D``
inputs of bits 0 and 1 of the ring output register, which carry the identity
value. The scan outputs are left out, because the RTL ties them low and layout
stitches them.

Each change is then proved with z3 before the layout sees it:

- Where an endpoint only loses ones, the patch is one gate in front of it,
  ``old AND NOT x``, with ``x`` an existing net. For the SRAM enables ``x`` is
  ``scan_en``, and the nearest copy of its buffer tree is taken. Each enable
  net of each SRAM gets one ``sg13g2_nor2b_1``, 24 gates for the 36 pins,
  since a two-port FIFO's write enable drives ``A_MEN`` and ``A_WEN`` and its
  read enable ``B_MEN`` and ``B_REN``.
- The ring register's bits could not be made so. A difference that shows in
  27 of 20,480 words lets many nets look like ``x`` (see E1 below), and none
  held under proof. Their new cones are copied gate by gate from the 1.1
  netlist, 69 gates, and stop at 149 nets of the 1.0 layout, each proved
  equal to the 1.1 net that it stands for. The 65 cells of the old cones that
  then drive nothing are removed.

The ECO stage (``eco/eco1/eco.tcl``, ``ECO_STEP=patch``) reads the 1.0 final
database and builds the cone list by query: it finds each endpoint pin, each
old net and each ``scan_en`` copy by name, and creates the gates. A new cell
takes the place of the nearest run of fillers wide enough for it, in that
row's orientation, or the place of a removed cell, so no 1.0 cell moves. The
gates in front of the SRAMs stand at the enable pins, and the copied cones
stand at the middle of their inputs' drivers, so that the table registers
keep short wires and the long wire is the one into the ring register. The
stage routes the touched nets again incrementally, fills and extracts. Then
one round for each mode and corner set (func at slow, func at fast, shift at
fast), as in 1.0, extracts as sign-off does and repairs setup to 0 and hold
to 20 ps at slow and 60 ps at fast, with every 1.0 cell locked and marked
``dont_touch``. None of the three rounds found anything to mend. The ECO's
build folder is then a layout build like 1.0's, and the 1.0 rules make its
final database, timing reports, GDS and hand-off views.

Figures
-------

Run F8 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder
in a fresh clone (commit a121397). It rebuilt 1.0, signed it off, made the
ECO on 1.0's final database and signed that off, and ran every project
check of both: ``SIGNOFF PASS mbd`` and ``SIGNOFF PASS mbd_eco1``, make
exit 0. All figures below are F8's; 1.0's equal F5's.

The patch, from sign-off's ``frozen`` check against 1.0's final layout:

=======================  =====  ======================================================
Figure                   F8     Bound in the configuration
=======================  =====  ======================================================
cells added              93     93: 24 gates at the SRAM enables, 69 in the ring cones
cells removed            65     65: the ring register's old cones, listed by name
cells resized            0      0
cells moved              0      0
nets rerouted            411    442: the patch's 295 nets and half as many neighbours
=======================  =====  ======================================================

Ports, pins, pin order, outline, clock tree and placement are unchanged, and
so are TopVia1, TopMetal1, TopVia2 and TopMetal2. Sign-off's ``equiv``
proves the final netlist equal to the 1.1 synthesized netlist, and ``rtl``
to the patched RTL, with ``scan_en`` and ``test_mode`` at 0.

Slack by sign-off, each mode at each corner (ns):

==========================  ==============  ==============
Mode, corner                1.0 setup/hold  1.1 setup/hold
==========================  ==============  ==============
func, slow                  +0.283 / +0.328  +0.264 / +0.328
func, typ                   +0.952 / +0.175  +0.938 / +0.175
func, fast                  +1.333 / +0.063  +1.320 / +0.063
shift, slow                 +1.447 / +0.214  +1.447 / +0.212
shift, typ                  +1.660 / +0.143  +1.660 / +0.142
shift, fast                 +1.785 / +0.063  +1.785 / +0.086
==========================  ==============  ==============

Setup at the slow corner lost 19 ps on a ring-table path under the 2 ns
crossing bound, whose table bits now also feed the copied cones. Hold at the
fast corner in shift rose from 63 to 86 ps, because the SRAM inputs, which
held the worst shift hold in 1.0, are no longer timed in shift: with every
enable held low by ``scan_en``, the SRAMs' timing checks do not apply.

The gated pins, worst over each group, from ``make eco1-pins`` (the layout's
timing with extracted wires, one mode and corner a session):

================================  ===================  ===================
Group, mode and corner            1.0 setup / hold     1.1 setup / hold
================================  ===================  ===================
12 bank enables, func slow        +1.864 / +0.773      +1.812 / +0.864
24 FIFO enables, func slow        +4.057 / +0.587      +3.991 / +0.635
12 bank enables, func fast        +5.543 / +0.152      +5.519 / +0.204
24 FIFO enables, func fast        +6.474 / +0.116      +6.457 / +0.128
36 enables, shift slow and fast   timed (hold +0.116)  not timed: held at 0
================================  ===================  ===================

Each gate costs its enable path 20 to 70 ps of setup and gives it 10 to
90 ps of hold, so the 0.15 ns of SRAM hold uncertainty is met with more room
than in 1.0. The two ring register bits read +15.886 / +1.542 ns at the slow corner
(1.0: +16.705 / +1.402).

Hold endpoints by class at the fast corner, from ``make hold-report`` on
each build (worst slack in ns, endpoints within 100 ps):

==========  ===================  ===================  ===================  ===================
Class       1.0 func             1.1 func             1.0 shift            1.1 shift
==========  ===================  ===================  ===================  ===================
sram        +0.067, 25 of 624    +0.067, 25 of 624    +0.067, 25 of 624    none timed
lockup      +0.141               +0.141               +0.141               +0.141
scan        +0.123               +0.123               +0.119               +0.119
crossing    +0.153               +0.153               none                 none
port        +0.094, 3            +0.094, 3            +0.093, 4            +0.092, 4
other       +0.125               +0.125               +0.103               +0.103
==========  ===================  ===================  ===================  ===================

The hold-fix cells are those of 1.0, 1,096 cells and 1.61% of the cell area
in both, since the ECO adds no hold cell. Skew and insertion delay
are unchanged, as the clock trees are: 0.296 ns of skew across ``clk_core``
and ``clk_s6`` and 2.916 ns of insertion, both in shift at the slow corner.
Static IR drop reads 0.088% in both.

Shift power
-----------

``make shift-power`` dumps the last 200 cycles (8 us) of the scan shift
bench on each release's routed netlist, flops started from random values,
and reads the dump at the typical corner (1.20 V, 25 C) with the typical
SPEF and the shift constraints. Every one of the 148,428 pins takes its
activity from the dump in both.

=================================  ==============  ==============
Figure                             1.0             1.1
=================================  ==============  ==============
total, as the analysis gives it    19.13 mW        17.77 mW
SRAMs, as the analysis gives it    2.12 mW, 11.1%  0.76 mW, 4.3%
SRAM clock pins, counted at each   2.53 mW         0 mW
edge from the enable states
internal / switching / leakage     12.86 / 6.26 /  11.49 / 6.27 /
                                   0.013 mW        0.013 mW
=================================  ==============  ==============

In 1.0 the enables follow decoded bits of the chains, so each SRAM port is
accessed in 3 to 17% of the shift cycles, not in every one. The analysis
takes an SRAM clock pin's state conditions from each pin's duty alone, as if
the pins were independent, and on the FIFOs ``A_MEN`` and ``A_WEN`` are one
net, so it counts 1.36 mW at the clock pins where the enable states at each
edge give 2.53 mW. With that 1.17 mW added, 1.0 draws about 20.3 mW in
shift, 16% of it in the SRAMs. The 0.76 mW that the SRAMs keep in 1.1 is
their address and data pins' toggling, which the kit's views charge with the
macro disabled. The figures are estimates: zero-delay simulation (no glitch
power), the kit's typical SRAM views, and a bench that keeps the functional
clocks running in shift (0.17 mW that a tester holding them low would not
draw).

Checks of the change
--------------------

- The bench expects 0x4D42_4402 from register 0x00, and its new run
  ``scan_enable`` raises ``scan_en`` for 3,000 core cycles in mid-traffic,
  then applies every reset and checks the traffic after it. All twelve runs
  pass on the patched RTL and on both netlists from four start states
  (``gatesim``, 24 of 24), coverage is 98.8% of lines and 96.8% of
  branches, and 28 of 30 and 18 of 20 drawn mutants are caught. A read port
  of the 512x32 FIFOs left open while ``scan_en`` is high fails the run
  (sign-off's ``faults``).
- Sign-off's bench may not look inside the block, so the run judges the
  gating at the ports: each band's word must hold while ``scan_en`` is high.
  That catches an open FIFO read port, but not an open write port or bank,
  whose effect shows at no port before the resets. ``make
  scan-enable-check`` runs the same bench under a top that watches every
  enable pin of the ten SRAMs at each clock edge while ``scan_en`` is high
  (``MACRO ENABLE CHECK PASS: 16 ports of 10 macros, 43988 clock edges with
  scan_en high``); on the 1.0 RTL it fails at
  ``u_packet_buffer.u_bank0.u_macro A_MEN is 1 at a clock edge while
  scan_en is high``.
- The scan shift simulation of release 1.1 checks, at every shift edge of
  every chain, that all 36 enable pins are low. It passes on the 1.1 routed
  netlist and fails on 1.0's:

  .. code-block:: text

     60.000 ns: u_packet_buffer.u_bank0.u_macro A_MEN is x at a shift edge
     macro enables: 36 pins not low at 17483 pin edges in 983 shift cycles
     SCAN SHIFT FAIL: 0 of 8 chains, 36 macro enable pins not low in shift

- The four-state reset check and the random-start bench pass on the
  patched RTL (``XCHECK PASS``, ``RANDOM START PASS: 24 runs``), and the
  routed 1.1 netlist is proved equal to the patched RTL by the team's
  equivalence checker as well as by sign-off.

Not checked
-----------

- A write port or bank of an SRAM left open in scan is caught inside the
  block, not by sign-off's bench at the ports.
- No mutant of the new gating was drawn that survived; the draw does not
  cover all 36 pins.
- Scan capture is not timed, as in 1.0, and the shift simulation has no
  delays.
- The ECO was not repeated with another choice of ``scan_en`` copies; each
  gate takes the nearest copy with room for one more load.

The way there
-------------

===  ============================================  ==========================================================
Run  Change                                        Result
===  ============================================  ==========================================================
E1   all 38 endpoints by one gate, ``x`` found by  equiv failed on ``u_ring_node.ring_out_data[0]`` and
     4,096 uniform random words                    ``[1]``: the ``x`` nets matched on the few words where the
                                                   identity was read, and are not the decode
E2   every gate and reused net proved by z3; the   equiv and rtl pass; setup -0.068 ns on the 2 ns bound from
     ring bits take copied cones, placed at the    ``u_ring_node.g_table[7].eb_entry[1]`` to
     ring register                                 ``u_scheduler.reload_value[1]``, because each table bit
                                                   now drove a long wire to the ring register
E3   the copied cones placed at their inputs'      setup +0.249 ns in the layout session
     drivers
F6   ``make signoff SIGNOFF_FLAGS=--record`` from  ``mbd`` SIGNOFF PASS. ``mbd_eco1`` failed ``electrical``:
     an empty build folder                         two reused nets of the ring node took a ninth load
                                                   (``rebuffer12123/Y``, ``rebuffer12137/Y``), over the
                                                   cells' fanout limit of 8. Every project check passed.
E4   a reused net is taken from the copies that    ``electrical`` passes, nets rerouted 411; the record run
     can bear one more load                        F8 repeats F6 with it
===  ============================================  ==========================================================

E1 gave ``worst slack max 0.267`` and routed clean, and only sign-off's
``equiv`` showed the fault:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 324 s
           fail registers: 2 of 6837 registers' next states differ from the synthesised netlist: u_ring_node.ring_out_data[0], u_ring_node.ring_out_data[1]

E2's worst path, at the slow corner with extracted wires:

.. code-block:: text

   u_ring_node.g_table[7].eb_entry[1]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)   fanout 3, 0.093 pF, 0.683 ns
   ...
   u_scheduler.reload_value[1]$_SDFFE_PP0P_/D                            -0.068   slack (VIOLATED)

F6's failing check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 399 s
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst rebuffer12123/Y 9 (at most 8), rebuffer12137/Y 9 (at most 8)

The layout's own limit report had not shown it, since the flow's sessions
take no fanout limit from the constraints. Each net that the cone list
offers comes with every copy of its function (the net before a repair
buffer and the buffers' outputs), so the ECO now takes the nearest copy
that has fewer than eight loads, and stops with an error where none has.
