Release 1.3 metal-only change (runs E12 to E16, F12)
====================================================

Release 1.3 is a functional change made on 1.2's routed database with 1.2's
spare cells alone (finding RV-5 of the design review). No cell is added,
removed, moved or resized, and every layer below Metal1 is 1.2's, so a chip
already made to 1.2's base layers can take it. The figures below come from
run F12, which drew from an empty build folder the same layout as E16, the
last of the working runs.

The change
----------

Two rules change, and nothing else does:

- A dropped packet whose last beat carries ``mac_tuser`` = 1 is counted in
  0x35 whatever its length, and 0x36 counts only the packets longer than
  9,216 bytes with ``mac_tuser`` = 0. Up to 1.2 the length check outranked
  the error flag. The interface document gives both rules.
- Register 0x00 reads 0x4D42_4403.

``eco/eco3/rtl.patch`` changes two lines of the parser's counter events and
the ring node's identity, on 1.1's patched copy (1.2's RTL is 1.1's).
``eco/eco3/bench.patch`` gives the reference model the same rules and adds
the bench run ``drop_rules``: good packets, short packets with the error
flag, packets over 9,216 bytes with the flag at 0 and at 1 and packets of
exactly 9,216 bytes, then 0x34 to 0x37 and 0x00 read through the ring, a
MAC-side reset in the middle of an errored packet and the counters read
again. The design check allows twelve runs, so ``ring_access`` and
``reset_ring`` now share one run that does both in turn. Two faults of the
configuration show that the 1.2 rule and the 1.2 identity each fail the new
run::

  drop_rule_eco2:  ERROR 82340.000 ns: register 35 reads 00000003, expected 00000005
  identity_eco2:   ERROR 120980.000 ns: register 00 reads 4d424402, expected 4d424403

Finding the netlist change
--------------------------

The patched copy is synthesized by the 1.0 script, and
``scripts/eco_cones.py`` compares it with 1.2's routed netlist by function,
as for 1.1::

  eco_cones: 23916 endpoints compared on 20480 random words, 3 changed
  changed u_parser.packet_dropped_error$_DFF_P_ D
  changed u_parser.packet_dropped_length$_DFF_P_ D
  changed u_ring_node.ring_out_data[0]$_SDFF_PP0_ D
  eco_cones: 2909 proofs by the solver

The synthesized cones use cells that the spares do not have (a nor4, an
and4, a22oi trees for the ring node's read mux), so they are not copied.
``scripts/eco_patch.py`` looks instead for a patch of the spare kinds at a
cut pin: the endpoint, or a pin up to three gates before it where the gates
in between drive nothing else. The patch is the old net at the cut pin ORed
with, or masked by, an AND of a few old nets, built from nand2, nor2, nor2b,
inverters and the a21oi. Candidates come from random words and from 96
words that the solver gives where an endpoint changes (the parser's changes
show only when a packet closes over its length, once in 20,480 random
words). The solver proves each patch, with the gates behind the cut pin, for
every input before it is taken. Cut pins whose net runs on Metal4 and above
are tried last, so that such wires can stay as they are.

========================  =====================  =========================================  ======
Endpoint                  Cut pin                New function at the cut pin                Spares
========================  =====================  =========================================  ======
packet_dropped_error D    and4 ``_49056_/C``     ``_02938_`` OR NOT ``parser_reset``        2
packet_dropped_length D   ``rebuffer14876/A``    ``_24849_`` AND NOT ``head[14]``           1
ring_out_data[0] D        ``eco1_44022/B1``      ``eco1_net19778`` AND NOT (``_15249_``     4
                                                 AND NOT ``_19729_`` AND NOT ``_19754_``)
========================  =====================  =========================================  ======

In words: the error counter's and4 loses its "not too long" input outside
reset; the length counter's input is masked by the packet's error bit
(``u_ingress.head[14]``) ahead of the buffer that drives the flop; and the
read mux of bit 0 lets the identity's new 1 through where the register
address is neither table (``_19729_`` and ``_19754_`` decode 0x1x and 0x2x).
The whole final netlist is proved against the 1.3 netlist by sign-off's
equivalence check.

The change list
---------------

``eco/eco3/changes.txt`` is written by ``scripts/eco_patch.py`` (``make
eco3-changes``; ``make eco3-changes-check`` writes it again from a fresh
build and compares). Each function takes the nearest unused spare of its
kind, measured from the median point of the cut pin's cell and the drivers
of the nets it reads. Every other spare stays in place, tied as in 1.2.

=====================  =====  =====  ======================  ========  ==========================================
Spare                  Group  Kind   Function                Distance  Pins
=====================  =====  =====  ======================  ========  ==========================================
spare_g26_inv_0        26     inv    packet_dropped_error    54.6 um   A on ``_02938_``, Y on eco3_n0_t0
spare_g26_nand2_0      26     nand2  packet_dropped_error    50.3 um   A eco3_n0_t0, B parser_reset, Y eco3_n0
spare_g29_nor2b_0      29     nor2b  packet_dropped_length   80.5 um   A head[14], B_N ``_24849_``, Y eco3_n1
spare_g78_nor2_0       78     nor2   ring_out_data0          97.4 um   A ``_19729_``, B ``_19754_``, Y eco3_n2_t0
spare_g78_nand2_0      78     nand2  ring_out_data0          84.7 um   A ``_15249_``, B eco3_n2_t0, Y eco3_n2_t1
spare_g78_nand2_1      78     nand2  ring_out_data0          92.7 um   A ``eco1_net19778``, B eco3_n2_t1, Y eco3_n2_t2
spare_g78_inv_0        78     inv    ring_out_data0          80.9 um   A eco3_n2_t2, Y eco3_n2
=====================  =====  =====  ======================  ========  ==========================================

Three 1.2 pins are cut: ``_49056_/C`` from ``_02938_`` to eco3_n0,
``rebuffer14876/A`` from ``_24849_`` to eco3_n1 and ``eco1_44022/B1`` from
``eco1_net19778`` to eco3_n2. The inputs leave their groups' tie nets
(``spare_g26_tie_0`` and ``_2``, ``spare_g29_tie_1`` and ``_2``,
``spare_g78_tie_0`` to ``_2``). 22 nets are routed: the seven new nets,
the eight 1.2 nets that the spares read or that lose a cut pin, and the
seven tie nets that lose a pin.

Before routing, the generator reads each endpoint's setup slack at the
slow corner and sets it against the plan's cost of a nand2 through each
spare's distance::

  eco_patch: u_parser.packet_dropped_error$_DFF_P_/D: 2 spares, setup slack at slow before 3.304 ns, patch estimate 0.391 ns
  eco_patch: u_parser.packet_dropped_length$_DFF_P_/D: 1 spares, setup slack at slow before 3.207 ns, patch estimate 0.241 ns
  eco_patch: u_ring_node.ring_out_data[0]$_SDFF_PP0_/D: 4 spares, setup slack at slow before 16.961 ns, patch estimate 1.017 ns

No timing repair was needed.

Drawing it
----------

``eco/eco3/eco.tcl`` works on 1.2's final database in three steps, as the
1.2 stage did:

1. ``edit`` frees the used spares and their tie nets from ``dont_touch``,
   moves each listed pin to its net, checks that every spare input left its
   listed tie net and every cut pin its listed net, and marks them again.
2. ``route`` reads the edited layout in a scratch session, turns every
   other net's wire into fixed special wiring (42,594 nets, 725,859 shapes),
   and routes the 22 nets alone on Metal1 to Metal3 on a grid of half the
   pitch.
3. ``scripts/spares.py splice`` puts those nets' wiring into the edited
   layout and nothing else, and ``final`` reads it, checks placement and
   antennas, and writes the database. The 1.0 rules then write the final
   database, timing reports, GDS and hand-off views, as for 1.1 and 1.2.

=====  ===============================================  ======  ===============================================
Run    Change                                           Viol.   Seen
=====  ===============================================  ======  ===============================================
E12    first list: the three patches at the endpoints,  2       the router reaches ``eco1_44081/D`` and
       stock grid                                               ``eco1_44021/X`` only through a spacing miss
                                                                with a held neighbour
E13    nets that only gain a pin keep their wire,       --      routed anyway, whole, on Metal1 to Metal3; as
       regular or as special wiring of their own                special wiring, their own shapes shut their
                                                                pins (DRT-0073)
E14    list cut before the gates, stock grid, four      2       the same two pins, every seed
       seeds
E15    the two held neighbours routed too               1       a third neighbour, ``net9379``, then blocks
                                                                ``net19838``
E16    tracks at half the pitch on Metal1 to Metal3     0       clean in 4 s
=====  ===============================================  ======  ===============================================

The misses of E12 to E15 sit where 1.2's own route entered a pin half a
track off the grid, beside a neighbour's wire on the next half track. With
the neighbour held, the stock grid leaves no clean way in. On the finer grid
the router finds the 1.2-like entry, and its own checks still hold every
wire to the rules; sign-off's DRC agrees.

Masks
-----

``make mask-diff`` compares the 1.2 and 1.3 GDS layer by layer (an XOR of
each layer of the flattened top cell, merged before it is counted) and
writes the list into the hand-off (``mbd_mask_changes.txt``)::

  Masks that change: Metal1.drawing, Via1.drawing, Metal2.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing
  mask_diff: PASS, no layer below Metal1 differs, masks that change: 7

==========  ================
Layer       Differing shapes
==========  ================
Metal1      68
Via1        168
Metal2      134
Via2        193
Metal3      86
Via3        5
Metal4      2
==========  ================

Every layer below Metal1 and Via4 to TopMetal2 are 1.2's. The aim was
Metal1 to Metal3 with Via1 and Via2. Two of the nets that the change must
route, ``u_ingress.head[14]`` (the packet's error bit, which the length
patch reads) and ``_02938_`` (the and4 input that the error patch cuts), had
a Metal4 segment in 1.2. The router takes up a net's whole wire and cannot
extend a held one (E13), so both are routed again on Metal1 to Metal3 and
their two Metal4 segments and five Via3 cuts are gone. A 1.3 chip therefore
needs new Metal1 to Metal4 and Via1 to Via3 masks. The generator tries
patches whose cut net and read nets all lie on Metal1 to Metal3 first, and
for the two parser endpoints it found none among its candidates within three
gates.

Seen to fail on 1.1 against 1.2, where the spares added cells
(``make mask-diff-fails``)::

  FAIL: Activ.drawing (1/0) is below Metal1 and differs: shapes 5469, labels 0
  FAIL: GatPoly.drawing (5/0) is below Metal1 and differs: shapes 3678, labels 0
  FAIL: Cont.drawing (6/0) is below Metal1 and differs: shapes 34097, labels 0
  FAIL: pSD.drawing (14/0) is below Metal1 and differs: shapes 103, labels 0
  FAIL: NWell.drawing (31/0) is below Metal1 and differs: shapes 103, labels 0
  mask_diff: FAIL, layers below Metal1 that differ: 5

A missing GDS and one cut short each stop it with exit 2.

Spares left
-----------

``make eco3-spare-check`` judges every unused spare as the 1.2 check did and
every used one against the change list (each pin on its listed net, none on
a tie net, its kind and group as listed, each cut pin on its new net)::

  changes: 7 spares used, 3 pins cut, 22 nets routed
  REACH region north west kind nor2b now 170.4 um (was 141.7 um)
  REACH region south west kind nand2 now 238.4 um (was 142.0 um)
  cover: 2 of 90 region and kind pairs lost reach
  spare-check: 103 groups, 103 complete, 7 spares used, 0 misses

Spares left by kind and region, a group counted where its centre lies:

=============  ======  =====  ===  ===  ====  =====  ====  =====  =====  =======  =====
Region         Groups  a21oi  buf  inv  mux2  nand2  nor2  nor2b  o21ai  sdfrbpq  xnor2
=============  ======  =====  ===  ===  ====  =====  ====  =====  =====  =======  =====
north west     14      14     14   27   14    27     28    13     14     14       14
north centre   9       9      9    18   9     18     18    9      9      9        9
north east     9       9      9    18   9     18     18    9      9      9        9
middle west    8       8      8    16   8     16     16    8      8      8        8
middle centre  8       8      8    16   8     16     16    8      8      8        8
middle east    12      12     12   24   12    24     24    12     12     12       12
south west     14      14     14   27   14    26     27    14     14     14       14
south centre   20      20     20   40   20    40     40    20     20     20       20
south east     9       9      9    18   9     18     18    9      9      9        9
all            103     103    103  204  103   203    205   102    103    103      103
=============  ======  =====  ===  ===  ====  =====  ====  =====  =====  =======  =====

Group 78 gave both its nand2, so the south-west region's farthest logic cell
is now 238.4 um from a group with a nand2 left, against the plan's 150 um.
Group 29's nor2b leaves the north-west at 170.4 um for that kind. Every
other kind keeps its reach in every region. 1,332 spares are left: 203
nand2, 205 nor2, 204 inverters, 102 nor2b and all 103 of each other kind.
The hand-off spare list (``make eco3-spare-report``) marks the seven used
spares with their function and nets.

Seen to fail on the 1.2 layout with the 1.3 change list, where the used
spares are still tied (``make eco3-spare-check-fails``, 22 lines, three of
them)::

  MISS spare_g26_inv_0/A is still on the tie net spare_g26_tie_0, the change list puts it on _02938_
  MISS spare_g26_inv_0/Y is open, the change list puts it on eco3_n0_t0
  MISS _49056_/C is on _02938_, the change list moves it from _02938_ to eco3_n0

and a change list with a line that cannot be read stops it with exit 2.

Slack by endpoint and cause
---------------------------

The layout's own timing of every endpoint, 1.2 against 1.3, in each mode at
each corner, both releases read with 1.2's hand-off constraints (see RV-2
below). The changed cones (``make eco3-slack-causes``; shift at each corner
is within 0.3 ps of func):

=========================  ======  =========================  ========================
Endpoint                   Corner  Setup 1.2 to 1.3 (ns)      Hold 1.2 to 1.3 (ns)
=========================  ======  =========================  ========================
packet_dropped_error D     slow    3.304 to 2.957 (-347 ps)   1.461 to 1.561 (+100 ps)
\                          typ     5.121 to 4.921 (-200 ps)   0.831 to 0.886 (+55 ps)
\                          fast    6.151 to 6.038 (-113 ps)   0.494 to 0.528 (+34 ps)
packet_dropped_length D    slow    3.207 to 2.498 (-708 ps)   1.664 to 1.831 (+167 ps)
\                          typ     5.058 to 4.656 (-402 ps)   0.967 to 1.046 (+79 ps)
\                          fast    6.125 to 5.891 (-235 ps)   0.578 to 0.617 (+39 ps)
ring_out_data[0] D         slow    16.961 (0 ps)              1.446 (+0.2 ps)
\                          typ     18.579 (0 ps)              0.835 (+0.1 ps)
\                          fast    19.470 (0 ps)              0.507 (+0.1 ps)
=========================  ======  =========================  ========================

The two parser paths run through their cut pins and spares. No worst path
of ``ring_out_data[0]`` does: the patched read path of bit 0 is not its
slowest. Every endpoint downstream of a cut pin or a used spare is one of
these three.

Outside the cones, 735 endpoint figures (one per endpoint, side, mode and
corner) fall by more than 5 ps, and each has a cause on its worst 1.3 path:

===============  =====  ==========================================================
Cause            Falls  Largest
===============  =====  ==========================================================
routed net       472    128.3 ps, ``u_ingress.head[0]`` SCD setup (func, slow):
                        ``u_ingress.head[14]`` now drives the nor2b 80 um away,
                        +17.0 fF
side input       123    13.3 ps: the worst slew into a cell on the path comes from
                        a routed net (``parser_reset``, ``_15249_``)
capacitance      140    24.7 ps: a net beside a rerouted wire, ``net18049``
no cause found   0      --
===============  =====  ==========================================================

The nets that lead: ``_02938_`` (342 figures, up to 62.2 ps, loaded and cut),
``parser_reset`` (124 on the data path, up to 89.0 ps, +11.0 fF from the
nand2 of group 26), ``_15249_`` (60 at a side input) and four neighbours of
rerouted wires. The smallest slack among the falling figures is 0.369 ns
(setup, ``u_scheduler.reload_value[14]``, func at slow). The check fails on
a crafted pair in which an endpoint falls by 20 ps with nothing of the
change on its path::

  NO CAUSE func slow setup u_egress_s6.skid_count[0]$_DFF_P_/D 5.525 -> 5.505 ns (-20.0 ps): no routed net and no capacitance change on its worst path

RV-2: the port budgets' reference
----------------------------------

Port budgets count from the registers' mean clock arrival
(``at_mean_arrival``, the sign-off's own helper): each mode's constraints
name as ``-reference_pin`` the register nearest the mean, picked again in
every timing session. ``make port-reference`` writes the pick of each
session as the endpoint slack step sets it up, one corner loaded. In shift:

======  =======  ==============================================  ===================  ==========
Corner  Release  Reference register                              Early / late (ns)    Mean (ns)
======  =======  ==============================================  ===================  ==========
slow    1.1      ``u_fragmenter.u_lane_s6.previous_word[27]``    2.541011 / 2.808486  2.674746
\       1.2      ``u_descriptor_queue.g_entry[38].value[23]``    2.541196 / 2.808690  2.674944
\       1.3      ``u_packet_buffer.read_data[88]``               2.541205 / 2.808701  2.674950
typ     1.1      ``u_packet_buffer.read_data[27]``               1.644961 / 1.818115  1.731536
\       1.2      ``u_packet_buffer.read_data[28]``               1.645073 / 1.818238  1.731655
\       1.3      ``u_ingress.beat_data[62]``                     1.645078 / 1.818245  1.731658
fast    1.1      ``u_scheduler.room[10]``                        1.141499 / 1.261656  1.201598
\       1.2      ``u_descriptor_queue.read_value[3][12]``        1.141589 / 1.261757  1.201671
\       1.3      ``u_scheduler.g_band[0].room_taken[7]``         1.141585 / 1.261752  1.201673
======  =======  ==============================================  ===================  ==========

In func, clk_mac and clk_eb keep their registers through all three
releases, while clk_core and clk_ring change at most corners; clk_s6_out has
no register and counts from its clock's edge. Every reference arrival moves
by 0.2 ps at most (``make port-reference``, bound 5 ps: 36 moves, 0 misses).

So the budgets' reference arrival hardly moves, but the register does, and
that is the cause. The 1.2 tie wires added 0.03 to 5.9 ps to every clk_scan
sink (0.2 ps to the mean), and 227 registers lie within 1 ps of the mean,
the runner-up 0.001 to 0.007 ps behind the pick. The layout's timer credits
an output port only with the part of the reference's clock path that the
port's own register shares. ``scan_out[6]`` launches behind
``u_fragmenter.u_lane_s6``'s clock gate: 1.1's reference sat behind the same
gate and shared the path down to ``clkbuf_2_1_0__00644_`` (232.5 ps of
credit), 1.2's sits behind another entry's gate and shares it only to
``clkbuf_0__00642_`` (160.2 ps). The difference is the 72.3 ps that the
record of 1.2 found. Sign-off's timer gives no such credit (its
reconvergence pessimism is 0 on these paths), so its port slacks moved by
3 ps at most from 1.1 to 1.2, and its verdict did not depend on the pick.
The spare flops are no sinks: their clock pins carry no clock.

The mode constraints and the helper are shared by every release, and the
helper belongs to the sign-off, so the pick itself is left as it is. The
comparison between releases is where it misled, and that is fixed: 1.2 and
1.3 are both timed against 1.2's hand-off constraints, which name one
reference for each mode, picked once on 1.2 at the three corners. Tried on
1.1 against 1.2 with 1.1's hand-off constraints, the largest port move fell
from 72.5 ps to 3.1 ps, the data-path coupling that sign-off also shows.
From 1.2 to 1.3 the ports move by coupling alone (``scan_out[1]`` hold,
44.2 ps at slow, ``net17448`` beside a rerouted wire).

Sign-off and the figures before and after
-----------------------------------------

Sign-off of ``mbd_eco3`` on the E16 build passed every check but the
record, which only a run with ``--record`` writes. Run F12, from an empty
build folder, drew the same layout (the final DEF is the same file) and gave
``SIGNOFF PASS mbd_eco3: 32 passed``, and run F13 passed it with the release
bars; the figures below are F12's. The frozen table against 1.2's final
layout:

==============================  ========================================
Kept                            Result
==============================  ========================================
ports, pins, pin order          0 changes
outline, clock tree             0 changes
placement, base layers          0 changes
Via4, Metal5, TopVia1,          0 changes
TopMetal1, TopVia2, TopMetal2
logic, netlist                  not kept: the change is functional, and
                                the equivalence with the 1.3 netlist is
                                judged instead
==============================  ========================================

Goals: 0 cells added, removed, moved and resized; 22 nets rerouted, the
change list's 22.

Sign-off's slack in each mode at each corner, 1.2 against 1.3 (``make
eco3-timing``: setup at slow and hold at slow and fast must hold, fast hold
at the flow's aim of 50 ps):

=======  ======  ====================  ====================
Mode     Corner  Setup 1.2 / 1.3 (ns)  Hold 1.2 / 1.3 (ns)
=======  ======  ====================  ====================
func     slow    +0.264 / +0.264       +0.328 / +0.328
func     typ     +0.938 / +0.938       +0.175 / +0.175
func     fast    +1.320 / +1.320       +0.063 / +0.063
shift    slow    +1.447 / +1.447       +0.212 / +0.215
shift    typ     +1.660 / +1.660       +0.142 / +0.142
shift    fast    +1.785 / +1.785       +0.085 / +0.085
=======  ======  ====================  ====================

No figure moves by more than 2.5 ps, since the change lies off every
block-worst path. The check fails on a crafted report whose fast hold is
0.041 ns (``make eco3-timing-fails``)::

  MISS hold_slack_func_fast_1p32V_m40C_ns         +0.063 -> +0.041 ns (-22.0 ps, floor +0.050 ns)

==============================  =================  =================
Figure                          1.2                1.3
==============================  =================  =================
skew, insertion (shift, slow)   0.296, 2.916 ns    0.296, 2.916 ns
hold-fix cells                  1.61% (1,096)      1.61% (1,096)
hold within 100 ps (func fast)  SRAM 25, port 3    SRAM 25, port 3
IR drop                         0.088%             0.088%
power at typ, workload          85.529 mW          85.529 mW
leakage                         12.59 uW           12.59 uW
shift power at typ, SRAMs       17.77, 0.76 mW     17.77, 0.76 mW
==============================  =================  =================

The used spares stay in the hold table's spare class, and no hold endpoint
is a spare any longer. Shift power is measured as for 1.0 and 1.1 (``make
eco2-shift-power`` and ``eco3-shift-power``, 200 shift cycles of the
zero-delay scan bench, annotated 100%): 17.772 mW in 1.2 and 17.774 mW in
1.3, SRAMs 0.759 mW in both, against 17.77 and 0.76 mW in 1.1. The spares
do not toggle in shift, and the change adds seven toggling gates.

Other checks on the 1.3 build
-----------------------------

- Latency bench on the patched copy: 10 core cycles, limit 11.
- Scan shift through every chain of the 1.3 netlist, every SRAM enable
  low at each shift edge: ``SCAN SHIFT PASS``.
- Random-start bench, two seeds a run: ``RANDOM START PASS: 24 runs``.
- Reset X-check: ``XCHECK PASS``.
- Routed netlist against the 1.3 netlist, and sign-off's equivalence:
  pass.
- Hand-off views read back and timed against the flat block in every mode
  and corner: pass. The views are committed in ``eco/eco3/views/``.
- ``make eco3-changes-check`` writes the change list again from a fresh
  build and finds it equal to the committed one.

What was not checked
--------------------

- The router's route of the 22 nets is judged by its own checks and by
  sign-off's DRC, LVS and antenna checks on the whole block; the half-pitch
  grid was not tried on a wider change.
- The change list's generator looks for patches among its candidate nets
  within three gates of each endpoint, with at most six nets in a product;
  a smaller patch outside that search would not be found.
- The slack comparison by cause names the net whose capacitance moved, not
  the rerouted wire beside it, and the side-input walk follows only the
  worst-slew input, three nets deep.
- The reach figures after the change count groups by what they have left;
  no second fix was drawn to test the cover that remains.
- One MAC-side reset adds 1 to 0x37 however many packets it loses, in every
  release; the interface document now says so.
