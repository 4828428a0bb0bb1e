Runs
====

Each run is named by its stage letter and number: S synthesis, P placement,
R the layout through routing, F the whole sign-off of the frozen design.
Setup figures are at the slow corner (1.08 V, 125 C) and hold at the fast
corner (1.32 V, -40 C), both with 5% OCV. Placement figures use ideal
clocks and placement wires. A dash means the stage does not give the figure.
Records of the runs that decided something are beside this file.

=====  ===========  ==========  ===========  ==========  =========  =========  =====  ==========  ===================================
Run    Stage        Cells       WNS (ns)     TNS (ns)    Hold WNS   Overflow   DRC    Area (um2)  Record
=====  ===========  ==========  ===========  ==========  =========  =========  =====  ==========  ===================================
S1     synthesis    27,002      --           --          --         --         --     1,887,000   synthesis-and-placement.rst
P1     placement    27,002      -1.067       -30.2       --         --         --     --          synthesis-and-placement.rst
S2     synthesis    28,513      --           --          --         --         --     1,917,410   synthesis-and-placement.rst
P2     placement    28,513      -1.302       -2.948      --         --         --     --          synthesis-and-placement.rst
S3     synthesis    30,747      --           --          --         --         --     1,949,097   synthesis-and-placement.rst
P3     placement    30,747      met          0           --         --         --     2,104,919   synthesis-and-placement.rst
R1     route        30,747      -0.319       -20.7       -0.344     0          0      --          clock-tree-and-routing.rst
R3     route        --          met          0           met        0          5      733,600     clock-tree-and-routing.rst
R6     route        --          met          0           met        0          0      739,000     clock-tree-and-routing.rst
R8     sign-off     --          +0.022       0           +0.071     0          0      749,000     clock-tree-and-routing.rst
R9     route        --          +0.340       0           +0.075     0          0      743,606     clock-tree-and-routing.rst
F1     sign-off     31,047      +0.332       0           +0.029     0          0      746,979     signoff.rst
F3     sign-off     31,047      +0.332       0           +0.029     0          0      746,979     signoff.rst
C1     timing       --          +0.354       0           +0.034     --         --     --          hold-closure.rst
C2     timing       --          +0.354       0           +0.047     --         --     --          hold-closure.rst
C3     timing       --          +0.354       0           +0.107     --         --     --          hold-closure.rst
C4     route        --          --           --          --         --         --     --          hold-closure.rst
F4     sign-off     31,140      +0.283       0           +0.063     0          0      749,320     hold-closure.rst, signoff.rst
F5     release      31,140      +0.283       0           +0.063     0          0      749,320     release-1.0.rst, signoff.rst
E1     ECO          31,175      +0.267       0           +0.328     --         0      --          eco1.rst
E2     ECO          31,175      -0.068       --          +0.328     --         0      --          eco1.rst
E3     ECO          31,175      +0.249       0           +0.328     --         0      --          eco1.rst
F6     sign-off     31,175      +0.264       0           +0.063     0          0      749,567     eco1.rst
E4     ECO          31,175      +0.249       0           +0.328     --         0      --          eco1.rst
F8     sign-off     31,175      +0.264       0           +0.063     0          0      749,567     eco1.rst, release-1.1.rst
F9     release      31,175      +0.264       0           +0.063     0          0      749,567     release-1.1.rst
E5     spares       31,175      +0.183       --          --         --         0      --          eco2.rst
E6     spares       31,175      +0.249       --          +0.328     --         0      --          eco2.rst
E7     spares       31,175      --           --          --         --         65     --          eco2.rst
E8     spares       31,175      --           --          --         --         0      --          eco2.rst
E9     spares       31,175      --           --          --         --         2      --          eco2.rst
E10    spares       31,175      +0.249       0           +0.328     --         0      --          eco2.rst
E11    spares       31,175      +0.249       0           +0.328     --         0      749,567     eco2.rst
F10    sign-off     31,175      +0.264       0           +0.063     0          0      749,567     eco2.rst, release-1.2.rst
F11    release      31,175      +0.264       0           +0.063     0          0      749,567     release-1.2.rst
E12    change       31,175      --           --          --         --         2      --          eco3.rst
E13    change       31,175      --           --          --         --         --     --          eco3.rst
E14    change       31,175      --           --          --         --         2      --          eco3.rst
E15    change       31,175      --           --          --         --         1      --          eco3.rst
E16    change       31,175      +0.249       0           +0.328     --         0      749,567     eco3.rst
F12    sign-off     31,175      +0.264       0           +0.063     0          0      749,567     eco3.rst, release-1.3.rst
F13    release      31,175      +0.264       0           +0.063     0          0      749,567     release-1.3.rst
D1     floorplan    --          -0.938       -2.18       +0.039     11,828     --     --          compact.rst
D2     floorplan    --          -0.456       -0.67       +0.005     6,243      --     --          compact.rst
D3     floorplan    --          -1.704       -196.9      -0.001     2,758      --     --          compact.rst
D4     floorplan    --          met          0           -0.009     3,213      --     --          compact.rst
D5     floorplan    --          met          0           -0.041     6,393      --     --          compact.rst
D6     floorplan    --          met          0           +0.056     3,580      0      --          compact.rst
D7     route        --          met          0           met        3,800      0      748,186     compact.rst
F14    sign-off     31,079      +0.383       0           +0.096     3,800      0      748,186     compact.rst, release-1.4.rst
F15    release      31,079      +0.383       0           +0.096     3,800      0      748,186     release-1.4.rst
L1     route        31,079      +0.383       0           +0.096     3,800      0      748,186     lp.rst
L2     route        --          +0.251       --          +0.109     3,721      0      --          lp.rst
L3     sign-off     27,911      +0.144       0           -0.046     3,798      0      --          lp.rst
L4     route        27,911      +0.184       0           +0.057     3,749      0      --          lp.rst
L5     route        --          --           --          --         3,928      --     --          lp.rst
L6     route        26,477      met          0           -0.033     --         0      --          lp.rst
L7     sign-off     26,477      +0.184       0           +0.057     3,713      0      748,357     lp.rst
L8     route        --          met          0           --         --         0      --          lp.rst
L9     route        26,477      met          0           met        6,885      0      --          lp.rst
L10    route        26,477      met          0           met        4,688      0      --          lp.rst
F16    sign-off     26,477      +0.230       0           -0.005     4,688      0      743,801     lp.rst, release-1.5.rst
L11    sign-off     26,477      met          0           met        4,766      --     747,293     lp.rst
L13    route        26,477      met          0           met        4,484      0      743,231     lp.rst
L14    sign-off     26,477      +0.231       0           +0.091     4,484      0      743,231     lp.rst
F18    sign-off     26,477      +0.231       0           +0.091     4,484      0      743,231     lp.rst, release-1.5.rst
F19    release      26,477      +0.231       0           +0.091     4,484      0      743,231     release-1.5.rst
L15    hand-off     26,477      +0.231       0           +0.091     4,484      0      743,231     lp.rst
F20    sign-off     26,477      +0.231       0           +0.091     4,484      0      743,231     lp.rst, release-1.5.rst
F21    release      26,477      +0.231       0           +0.091     4,484      0      743,231     release-1.5.rst
L16    clock tree   26,477      +0.223       0           +0.061     4,651      --     740,876     lp.rst
F22    sign-off     26,477      +0.223       0           +0.061     4,651      0      740,876     lp.rst, release-1.5.rst
F23    release      26,477      +0.223       0           +0.061     4,651      0      740,876     release-1.5.rst
B1     sign-off     31,611      +0.351       --          +0.060     --         --     --          release-1.6.rst
D8     route        --          --           --          --         --         --     --          release-1.6.rst
L17    sign-off     --          +0.192       --          +0.096     --         --     --          release-1.6.rst
D9     route        --          --           --          --         --         --     --          release-1.6.rst
D10    route        --          --           --          --         --         --     --          release-1.6.rst
L18    sign-off     --          +0.192       --          +0.022     --         --     --          release-1.6.rst
L19    sign-off     --          +0.192       --          +0.043     --         --     --          release-1.6.rst
L20    sign-off     26,932      +0.192       --          +0.084     --         --     --          release-1.6.rst
B2     sign-off     --          +0.359       --          +0.069     --         --     --          release-1.6.rst
F24    sign-off     26,932      +0.192       0           +0.084     4,666      0      767,754     release-1.6.rst
B3     sign-off     31,497      +0.356       --          +0.097     --         --     --          release-1.6.rst
F26    sign-off     31,497      +0.356       0           +0.097     --         0      776,639     release-1.6.rst
F27    release      31,497      +0.356       0           +0.097     --         0      776,639     release-1.6.rst
L21    route        --          --           --          --         --         --     --          release-1.6.rst
L22    route        --          --           --          --         --         --     --          release-1.6.rst
L23    sign-off     26,932      +0.209       --          +0.087     --         --     --          release-1.6.rst
F28    sign-off     26,932      +0.209       0           +0.087     --         0      769,070     release-1.6.rst
F29    release      26,932      +0.209       0           +0.087     --         0      769,070     release-1.6.rst
B4     route        31,497      --           --          --         --         --     --          release-1.6.rst
F30    sign-off     31,500      --           --          --         --         --     --          release-1.7.rst
F31    sign-off     26,913      --           --          --         --         --     --          release-1.7.rst
F32    sign-off     31,500      +0.407       0           +0.059     --         0      776,824     release-1.7.rst
F33    sign-off     26,913      +0.295       0           +0.082     --         0      769,454     release-1.7.rst
F34    sign-off     31,500      +0.407       0           +0.059     --         --     776,824     release-1.7.rst
F35    sign-off     26,913      +0.295       0           +0.082     --         --     769,454     release-1.7.rst
F36    sign-off     31,500      +0.407       0           +0.059     --         0      776,824     release-1.7.rst
F37    sign-off     26,913      +0.295       0           +0.082     --         0      769,454     release-1.7.rst
F38    sign-off     31,500      +0.407       0           +0.059     --         0      776,824     release-1.7.rst
F39    sign-off     26,913      +0.295       0           +0.082     --         0      769,454     release-1.7.rst
F40    release      31,500      +0.407       0           +0.059     --         0      776,824     release-1.7.rst
F41    release      26,913      +0.295       0           +0.082     --         0      769,454     release-1.7.rst
F42    sign-off     31,482      --           --          --         --         --     --          release-1.8.rst
F43    sign-off     26,865      -0.247       --          --         --         --     --          release-1.8.rst
B5     sign-off     --          +0.328       --          +0.094     --         --     --          release-1.8.rst
L24    sign-off     --          +0.258       --          +0.085     --         --     --          release-1.8.rst
L25    sign-off     --          +0.130       --          +0.085     --         --     --          release-1.8.rst
L26    cts          --          --           --          --         --         --     --          release-1.8.rst
L27    sign-off     --          +0.248       --          +0.085     --         --     --          release-1.8.rst
L28    sign-off     --          +0.229       --          +0.069     --         --     --          release-1.8.rst
F44    sign-off     31,482      +0.328       0           +0.094     --         0      776,284     release-1.8.rst
F45    sign-off     26,865      +0.229       0           +0.069     --         0      765,377     release-1.8.rst
F46    release      31,482      +0.328       0           +0.094     --         0      776,284     release-1.8.rst
F47    release      26,865      +0.229       0           +0.069     --         0      765,377     release-1.8.rst
F48    hand-off     --          --           --          --         --         --     --          release-1.8.rst
F49    hand-off     --          --           --          --         --         --     --          release-1.8.rst
F50    sign-off     31,482      +0.328       0           +0.094     --         0      776,284     release-1.8.rst
F51    sign-off     26,865      +0.229       0           +0.069     --         0      765,377     release-1.8.rst
F52    hand-off     --          --           --          --         --         --     --          release-1.8.rst
F53    sign-off     31,482      +0.328       0           +0.094     --         0      776,284     release-1.9.rst
F53    sign-off     26,865      +0.229       0           +0.069     --         0      765,377     release-1.9.rst
F54    sign-off     31,520      +0.322       0           +0.073     --         0      775,032     release-1.9.rst
F54    sign-off     26,845      +0.286       0           +0.055     --         0      768,841     release-1.9.rst
F55    sign-off     31,520      +0.322       0           +0.073     --         0      775,032     release-1.9.rst
F56    sign-off     26,845      +0.286       0           +0.055     --         0      768,841     release-1.9.rst
F57    sign-off     31,520      +0.322       0           +0.073     --         0      775,032     release-1.9.rst
F57    sign-off     26,845      +0.286       0           +0.055     --         0      768,841     release-1.9.rst
F58    sign-off     31,520      +0.322       0           +0.073     --         0      775,032     release-1.9.rst
F58    sign-off     26,845      +0.286       0           +0.055     --         0      768,841     release-1.9.rst
=====  ===========  ==========  ===========  ==========  =========  =========  =====  ==========  ===================================

Synthesis areas include the 1,396,000 um2 of the ten SRAMs. P3's area is the
placed design at the start of placement, scan flops in, at 53% of the core.
Routed areas are standard-cell area alone, fillers left out. R1's hold
figure is in shift at the slow corner; the others are the worst over both
modes and corners. C1 to C4 are layouts of the hold closure, judged by the
sign-off tool's timing checks alone (C4 only by its clock arrivals, and
stopped there). R8, R9 and the F runs' figures are sign-off's, the rest the
layout's. F3 rebuilt the design after the post-freeze change to the RTL's
check sections and gave the same figures as F1. They are also in
signoff.csv, which the sign-off tool wrote.

E1 to E4 are layouts of the release 1.1 ECO on the routed 1.0 database,
judged by the layout's own timing at the slow corner (setup, and hold at
that corner), and by sign-off's ``equiv`` for E1. The F runs from F6 on
give release 1.1's figures (``mbd_eco1``); each also rebuilt and signed off
1.0 with F5's figures. F6 failed ``electrical`` on release 1.1, with two
nets at a fanout of 9, which E4 mends.

E5 to E11 are layouts of the release 1.2 spare insertion on the routed 1.1
database, judged by the layout's own timing at the slow corner (setup, and
hold at that corner), by the router's violation count on the tie nets (DRC
column) and by a comparison of every 1.1 net's wiring; E11's area is the
standard-cell area without the spares. F10 and F11 give release 1.2's
figures (``mbd_eco2``) and rebuilt and signed off 1.0 and 1.1 with F8's
figures.

E12 to E16 are routes of release 1.3's 22 nets in the scratch session on
the routed 1.2 database, judged by the router's violation count on those
nets (DRC column); E13 gives no count, since its kept wires were routed
again whole or, held as special wiring, stopped the router, and E16's timing is the
layout's at the slow corner in func, with the standard-cell area without the
spares. F12 and F13 give release 1.3's figures (``mbd_eco3``) and rebuilt and
signed off 1.0, 1.1 and 1.2 with their released figures.

D1 to D6 are floorplan tries of the compact derivative (``mbd_compact``),
each through global routing without spares, judged by the layout's timing
at the slow corner; the overflow column is in tracks over the router's
adjusted capacity. D6 was also routed as a trial (DRC column). D7 is the
chosen floorplan with its spares, routed and repaired, by the layout's
timing on extracted wires; its area is the standard-cell area without the
spares.

F14 and F15 give release 1.4's figures for the derivative (F14 rebuilt and
signed off 1.0 to 1.3 with their released figures beside it); their
overflow column is D7's global routing, on the same layout, and the cells
are those of the derivative's netlist, spares apart.

L11 to L14 answer the misses of F16 (``lp.rst``). L11's sign-off was stopped
during its DRC: its slack check passed in every mode and corner, failing only
on the hold row that it had made stale, so its slack is written as met, and
its parasitics check still read ``spare_g66_tie_3`` in pieces. Its overflow,
like every overflow here, is that of global routing. L12 was stopped for L13. L14
is the build that F18 repeats. F17, the release bars on F16's build, was
stopped with the session before it ended and is not recorded. F18 is ``make
signoff`` from an empty build folder in a fresh clone, and F19 the release
bars on its build (``release-1.5.rst``). L15 is L14's build (F18's layout)
with only the hand-off rebuilt on OpenROAD's extraction of the final DEF, so
its figures are L14's. F20 and F21 repeat F18 and F19 on the commit with
that change; the level's layout came out byte for byte F18's.
L16 is the fifth try at the level's insertion delay: clk_core's way from
its port to its mux rebuilt and a strong root for the sub-6 tree, with
sign-off's slack, electrical and clock checks run alone on it. F22 and F23
repeat F20 and F21 on the commit with L16's settings and views, and F22's
layout came out byte for byte L16's. The mutant records of the white-box
testbench, which are simulation runs and no layout, are in ``mutants.rst``.

L1 to L10 are the power recovery builds of ``mbd_compact_lp`` (release 1.5),
each the whole layout with the level's own timing unless the stage column
says sign-off. L1 is release 1.4 rebuilt from its sources, which the
breakdown started from, with F14's figures. L5 was routed and measured for
power but left at its clock tree's 3.62 ns latest arrival, and L6 and L8 at
the project's clock checks (insertion delay), L9 at the floorplan check (an
E-band read of 1,284 um). L10 is the working build that F16 repeats. F16's row is the
power-recovered level's; F16 also rebuilt 1.0 to 1.4, and the verdicts that it
had given when release 1.5 was recorded are in ``release-1.5.rst``. The cells column is the
synthesized netlist's, spares and buffers apart.

B1 to B4, D8 to D10 and L17 to L23 are the working builds of release 1.6, each the whole layout
from the mended RTL, judged by sign-off's slack, electrical, clock, crossing and parasitics checks
alone (sign-off stage) or by the project's clock and floorplan checks (route stage), as
``release-1.6.rst`` tells; only the figures named there were read, and the other columns hold a
dash. Their area column would be the routed standard-cell area, as for the F runs, which is
sign-off's cell area here. F24 is ``make signoff`` from an empty build folder in a fresh clone of
004a9ef; its block chain was stopped when B2's spares failed the project's spare check, and its
power-recovered level, signed off, failed the floorplan check on one read wire. F26 is the block's
chain of ``make signoff`` from an empty build folder in a fresh clone of a9be800, F28 the
power-recovered level's in a fresh clone of 341cd90, and F27 and F29 the release bars on their
builds. Their overflow column is not read.

F30 to F41 are the runs of release 1.7 (``release-1.7.rst``), each ``make signoff`` from an empty
build folder in a fresh clone, the block's chain under the even number and the power-recovered
level's under the odd one. F30, F31, F34 and F35 were stopped during the DRC, and the slack
columns of F30 and F31 were not read. F40 and F41 are the release bars on F38's and F39's builds. Their overflow column is
not read.

F42 to F49 are the runs of release 1.8 (``release-1.8.rst``). F42 and F44 are ``make signoff`` from
an empty build folder in a fresh clone, the block's chain under the even number and the
power-recovered level's under the odd one. F42 was stopped during the DRC, and only F43's setup
slack was read. B5 and L24 to L28 are working builds, each the whole layout of one level, judged by
sign-off's slack, electrical, clocks and parasitics checks alone and by the project's clock checks;
L26 was stopped at its clock tree stage. F46 and F47 are the release bars on F44's and F45's builds,
and F48 and F49 their hand-off corner checks with the hand-off scripts of ec44a88. F50 and F51 are
``make signoff`` from an empty build folder in a fresh clone of 72f4b53, and F52 the block's hand-off
corner checks on F50's build at 7e77a09. Their overflow column is not read.

F53 to F58 are the runs of release 1.9 (``release-1.9.rst``). F53, F54, F57 and F58 are ``make signoff``
from an empty build folder in a fresh clone, each with two rows: the block's chain first and the
power-recovered level's second. F55 and F56 are sign-off on F54's builds of the block and of the
power-recovered level at 536d445, with the views committed from them. Their overflow column is not
read.

