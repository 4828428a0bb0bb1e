Release 1.2 spare cells (runs E5 to E11, F10)
=============================================

Release 1.2 gives the block spare cells (finding RR-3 of the design
review), so that the next fix can be made in the metal layers alone. The
groups are inserted on the routed 1.1 database with no cell moved and no 1.1
wire changed. There is no RTL or bench change, so 1.2's reference netlist
and RTL are 1.1's.

What was built
--------------

The plan (section "Spare cells") derives the mix and the spread. Each group
holds 13 spares and 4 ``tielo`` cells:

================  =========  ======  =========
Cell              Per group  Inputs  In all
================  =========  ======  =========
sg13g2_nand2_1    2          2       206
sg13g2_nor2_1     2          2       206
sg13g2_inv_1      2          1       206
sg13g2_nor2b_1    1          2       103
sg13g2_a21oi_1    1          3       103
sg13g2_o21ai_1    1          3       103
sg13g2_mux2_1     1          3       103
sg13g2_xnor2_1    1          2       103
sg13g2_buf_4      1          1       103
sg13g2_sdfrbpq_1  1          5       103
sg13g2_tielo      4          0       412
================  =========  ======  =========

103 groups, 1,339 spares and 412 tie cells, 1,751 cells in all, and 412 tie
nets (29 inputs a group, at most 8 on a tie net). They take 21,304.7 um2,
2.84% of the 749,566.7 um2 of standard cells without fillers and spares
(the plan's range is 1.5% to 3%).

``make eco2`` runs the stage in four steps on 1.1's final database:

1. ``scripts/spares.py sites`` covers the logic cells of the 1.1 layout
   with group centres: every cell within 142 um of a centre, the
   scheduler's registers within 92 um and the ring node's and parser's
   within 132 um (the plan's reaches less an allowance of 8 um), from
   candidates clear of the macro halos, the channel mouths and 20 um around
   each pin. 103 centres.
2. ``eco/eco2/spares.tcl`` (step ``place``) finds the filler runs by query,
   leaves out those in kept-clear areas, and puts each group's cells, widest
   first, in the run nearest to the point that keeps the group's mean on its
   centre, on the site grid, where each pin that a tie net reaches lies
   clear of 1.1's Metal1 and Metal2. Every 1.1 cell stays where it is. The
   tie cells go beside the inputs they hold, eight at most each, and the
   gaps are filled again.
3. Step ``route`` reads the placed layout in a scratch session, turns every
   1.1 net's wire into fixed special wiring of the same shapes (42,197 nets,
   710,873 shapes), and routes the 412 tie nets alone on Metal1 to Metal3.
   A group whose tie nets do not close is placed again by its next variant.
4. ``scripts/spares.py splice`` puts the tie nets' wiring into the placed
   layout and nothing else; step ``final`` reads it, marks the spares, ties
   and tie nets ``dont_touch``, checks the placement and antennas, and
   writes the database (a query of the final database finds all 1,751
   cells and 412 tie nets ``dont_touch``). The 1.0 rules then write the final database,
   timing reports, GDS and hand-off views, as for 1.1.

How it got there
----------------

Each try was read at the spare check, by a comparison of every 1.1 net's
wiring in the DEF, and by the layout's own timing at the slow corner (func,
worst setup and hold). E5 to E9 ran on copies outside the build folder, with
earlier group centres (109 groups in E5, 102 in E6 to E9); E10 and E11 in
the build, with the final 103.

=====  ===========================================  =========  ======  ==============  ====================================
Run    Change                                       1.1 nets   Viol.   Setup / hold    Seen
                                                    changed                            
=====  ===========================================  =========  ======  ==============  ====================================
E5     ties routed in place, incrementally          2,004      0       +0.183 / --     the router moved 1.1 wires aside
E6     1.1 nets held as special wiring; each        0          0       +0.249 / +0.328 groups spread up to 221 um
       cell's whole footprint clear of 1.1 wires
E7     held; each tie pin with some clear point     0          65      --              Metal1 and Metal2 alone: pins with
                                                                                       no access; Metal1 to Metal3: 65 left
E8     in place again, ties on Metal2 alone         803        0       --              global routing moved neighbours
E9     held; each tie pin wholly clear, 0.36 um     0          2       --              two violations in one group
E10    build: 0.48 um, variants for failing         0          0       +0.249 / +0.328 one group's flop 87 um from its
       groups, cells aimed at the group's mean                                         centre (spread bound 50 um)
E11    build: 0.36 um, and the nearer place with    0          0       +0.249 / +0.328 spare check passes
       some clear point when the whole-pin rule                                        
       is 40 um away                                                                   
=====  ===========================================  =========  ======  ==============  ====================================

E5 showed why 1.1's wires must be held: the router reroutes nets whose
guides changed and moves neighbours, and the moved nets cost 66 ps of setup.
Held wires with the groups placed by E5's rule, blind to the wires, left 20
tie pins with no access point under 1.1's Metal2, which led to the pin rules
of E6 on. With every 1.1 net held as special wiring (E6 on), no 1.1 wire changed in any
run, and the layout's slack stayed at 1.1's (+0.249 / +0.328 ns). The rest
was pin access: a tie pin under a 1.1 Metal2 wire cannot be reached without
moving that wire. In E11, 6 of 103 flops took the nearer place, and the
scratch route left violations in groups 07 and 50 at the first placement and
in group 07 at the second; group 50 closed with its cells taken narrowest
first and group 07 with its centre 8 um east.

Figures
-------

Figures are run F10's, ``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder, which rebuilt 1.0 and 1.1 with F8's figures and then made the
spare stage and its sign-off; 1.1's figures are from the same run. E11's
build and its own sign-off run gave the same figures, placement, variants
and routing. The endpoint comparison further down is E11's.

Spare check (``make spare-check``):

=============================================  ==========================
Item                                           1.2
=============================================  ==========================
groups, complete                               103, 103
reach, every logic cell (150 um)               149.2 um worst
reach, the scheduler's registers (100 um)      97.3 um worst
reach, ring node and parser registers (140)    132.5 um worst
spread of a group about its centre (50 um)     41.5 um widest (group 46)
area share (1.5% to 3%)                        2.84%
inputs on their group's tie nets, outputs      all
open, keep-outs
=============================================  ==========================

Frozen figures, from sign-off's ``frozen`` check against 1.1's final
layout:

=======================  =====  ============================================
Figure                   1.2    Bound in the configuration
=======================  =====  ============================================
cells added              1,751  exactly 1,751: 103 groups of 17
cells removed            0      0
cells resized            0      0
cells moved              0      0
nets rerouted            412    412: the tie nets that the stage creates
=======================  =====  ============================================

Ports, pins, pin order, outline, clock tree, placement and logic (the
spares under ``except`` by their prefix) are kept, and so are Via3 to
TopMetal2. No legalizer runs in the stage, so no 1.1 cell can move; the
spares take the places of fillers alone. Sign-off's structure, equivalence,
RTL, crossing, clock and constraint checks passed with the spares in the
netlist and needed no ``[[allow]]`` entry for them: the tied spare flops are
not counted as registers of any clock, and the open outputs drive no net. The tie nets take 615 um of Metal1, 10,383 um of Metal2 and
3,232 um of Metal3 (sign-off's wire lengths, 1.2 less 1.1); Metal4 and
Metal5 are 1.1's to the micrometre. A comparison of every net's wiring in the
DEF finds no 1.1 net changed.

Slack by sign-off, each mode at each corner (ns), 1.1 against 1.2 (F10), by
``make spare-timing``:

==========================  =================  =================  ==========
Mode, corner                1.1 setup / hold   1.2 setup / hold   Largest fall
==========================  =================  =================  ==========
func, slow                  +0.264 / +0.328    +0.264 / +0.328    0.0 ps
func, typ                   +0.938 / +0.175    +0.938 / +0.175    0.0 ps
func, fast                  +1.320 / +0.063    +1.320 / +0.063    0.0 ps
shift, slow                 +1.447 / +0.212    +1.447 / +0.212    0.1 ps
shift, typ                  +1.660 / +0.142    +1.660 / +0.142    0.0 ps
shift, fast                 +1.785 / +0.086    +1.785 / +0.085    0.4 ps
==========================  =================  =================  ==========

Clock skew and insertion delay are unchanged (``make eco2-targets``):
0.296 ns of skew across ``clk_core`` and ``clk_s6`` and 2.916 ns of
insertion, both in shift at the slow corner. Static IR drop reads 0.088% in
both. Hold endpoints by class at the fast corner (``make hold-report``) are
1.1's in every class, and the new class ``spare`` has no endpoint, since the
spare flops are clocked by no tree:

==========  ===================  ===================
Class       func, 1.1 and 1.2    shift, 1.1 and 1.2
==========  ===================  ===================
sram        +0.067, 25 of 624    none timed
lockup      +0.141               +0.141
scan        +0.123               +0.119
crossing    +0.153               none
port        +0.094, 3            +0.092, 4
other       +0.125               +0.103
spare       none (1.2)           none (1.2)
==========  ===================  ===================

The hold-fix cells are 1.1's: 1,096 cells, 12,100.2 um2, 1.61% of the
749,566.7 um2 of standard cells. That area leaves out fillers and the spares,
which the hold table lists apart (1,751 cells, 21,304.7 um2) and counts as no
hold fix.

Power at the typical corner on the workload, from sign-off's ``power``
check (mW):

=====================  =========  =========
Figure                 1.1        1.2
=====================  =========  =========
total                  85.525     85.529
internal               75.043     75.043
switching              10.469     10.473
leakage                0.01235    0.01259
clock                  8.702      8.704
=====================  =========  =========

The spares add 0.24 uW of leakage (1.9%), and the tie wires' coupling
4 uW of switching power on their neighbours.

Checks on bad inputs
--------------------

``make spare-check-fails`` runs the spare check on the 1.1 layout and on a
copy of the final layout with ``spare_g00_nand2_0/A`` cut from its tie net
(``tests/cases/spare_input_open.sed``). Each fails, with these lines:

::

    1.1 layout:
    MISS the layout has no spare group (no cell named spare_g*)
    MISS no complete group, so no logic cell is in reach
    MISS the spares take 0.00% of the standard-cell area, outside 1.5% to 3%
    one input cut:
    MISS spare_g00_nand2_0/A is open: a spare input must be on a tie net

An empty DEF stops it as unreadable (exit 2). ``make spare-timing-fails``
and ``make spare-endpoints-fails`` run the two slack comparisons on crafted
pairs, in which a slack falls by 6 and 12 ps; both fail.

A listed miss: slack endpoint by endpoint
-----------------------------------------

``make spare-endpoints`` compares every endpoint's setup and hold slack of
1.1 and 1.2 in each mode at each corner, by the layout's own timing with
extracted wires. It misses its 5 ps bound at 1,283 endpoint figures (E11's
build):

==============  ======================  ==================  =======================
Mode, corner    Falls over 5 ps         Largest fall        Where
==============  ======================  ==================  =======================
func, slow      621                     15.7 ps             ``u_scheduler.head_first``, slack +2.62 ns
func, typ       20                      8.4 ps              the same
func, fast      0                       4.6 ps              the same
shift, slow     618 (2 ports)           72.5 ps             ``scan_out[6]``, slack +21.2 ns
shift, typ      19                      8.4 ps              ``u_scheduler.head_first``
shift, fast     6 (all ports)           18.9 ps             ``scan_out[5]``
==============  ======================  ==================  =======================

The spares load no 1.1 net, but their tie wires run beside 1.1 wires and
couple to them. On the path into ``u_scheduler.head_first`` three nets gain
0.5 to 0.6 fF each, which at the slow corner adds 13 ps to the data arrival
and 2 ps to the setup time; the worst endpoint of every mode and corner
keeps its slack (the table above). The scan ports in shift move by the same
amount in setup and hold, so the clock side of their budgets moved, which
counts from a reference register near the clocks' mean arrival; why the
reference moved by up to 72 ps was not traced. Every endpoint that falls by
more than 5 ps keeps at least 0.44 ns of slack (``scan_out[7]``, hold in
shift at the fast corner). The miss stays listed; the release's bound on
sign-off's slack of each mode at each corner is met.

What was not checked
--------------------

- The spares are not used in any test: no ECO has yet been drawn with them,
  so that a fix fits into a group in the metal layers alone rests on the mix
  and the reach, not on a trial.
- The spare flops are in reset with their clock low; that they are never
  clocked is shown by the spare check (``CLK`` on a tie net), not by
  simulation. Sign-off's gatesim runs the netlist with the spares in it.
- Reach is measured to each group's centre; a group's cells lie within 42 um
  of it. The reach to a given cell of a group is not judged.
- The tie wires' coupling is judged only by the two slack comparisons above;
  crosstalk and noise are not analysed.
