Release 1.2
===========

Release 1.2 of Heidelberg-MBD is commit 3d8a08d: the sources of 86c3c52
(the commits between change documents only), with the figures that run F10
recorded in ``runs/signoff.csv``. It adds 103 groups of spare cells to the routed 1.1
database, with no cell moved and no 1.1 wire changed, so that the next fix
can be made in the metal layers alone (finding RR-3). There is no RTL or
bench change. Releases 1.0 and 1.1 stay as they were: ``make signoff``
rebuilds and signs off 1.0, makes 1.1's ECO on 1.0's final database and signs
it off, and then inserts the spares on 1.1's final database.
``runs/eco2.rst`` describes the insertion and its figures.

Three of 1.0's scripts learnt the spares' class: the hold table of the final
step (``flow/final.tcl``) and ``make hold-report`` list spares apart and
count them as no hold fix, and the clock-sink count leaves the tied spare
flops out. On 1.0 and 1.1 they give the figures that they gave before, with a
spare row of zero.

Runs
----

Run F10 is

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

from an empty build folder in a fresh clone, with the lock beside it.
It synthesized and laid out 1.0, signed it off and ran 1.0's project checks;
made 1.1's ECO, signed it off and ran 1.1's checks; inserted the spares on
1.1's final database, signed release 1.2 off and ran its checks. make exited
0 after 111 minutes. Its record wrote release 1.2's figures to
``runs/signoff.csv`` and found 1.0's and 1.1's unchanged. Its verdicts:

.. code-block:: text

   SIGNOFF PASS mbd: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mbd_eco1: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_eco2: 32 passed; not applicable: levels, record

F10 began at commit 18ffcda. While it built and signed off 1.0 and 1.1, the
clone was brought forward four times, the last time to 86c3c52, some
minutes before its 1.2 phase began. The commits in between change the 1.2
stage, its checks, plan text and views, the make rules of 1.2, CI, documents,
and the clock-sink count, which now leaves the spare flops out and so counts
1.0's and 1.1's sinks as before; the 1.0 and 1.1 figures came out as F8's.
The make target ``signoff`` had read its list of 1.2 checks when F10 began,
so ``make spare-endpoints-fails``, added to the list later, was run on its
own (it fails on its crafted pair, as it should).

Run F11 then ran sign-off of all three configurations with the release bars
on F10's build, each in a folder of its own:

.. code-block:: text

   signoff run signoff/mbd.toml --release --out build/signoff/mbd-release -j 4
   signoff run signoff/mbd_eco1.toml --release --out build/signoff/mbd_eco1-release -j 4
   signoff run signoff/mbd_eco2.toml --release --out build/signoff/mbd_eco2-release -j 4

Verdicts
--------

.. code-block:: text

   F11, mbd
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  slack        30 of 30 items passed, 536 s
   PASS  drc          3 of 3 items passed, 569 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels

.. code-block:: text

   F11, mbd_eco1
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  frozen       11 of 11 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  drc          3 of 3 items passed, 583 s
   PASS  slack        30 of 30 items passed, 664 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbd_eco1: 33 passed; not applicable: levels

.. code-block:: text

   F11, mbd_eco2
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  frozen       16 of 16 items passed, 236 s
   PASS  slack        30 of 30 items passed, 452 s
   PASS  drc          3 of 3 items passed, 649 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbd_eco2: 33 passed; not applicable: levels

The other checks of all three passed as well: 32, 33 and 33 passed, and
``levels`` has nothing to judge, because the block holds no hardened
partition (1.0's configuration also freezes nothing). In F10 every project
check passed on all three builds, each crafted bad input failed its check,
and the hand-off views and constraints of all three releases were read back
(``make handoff-check``, ``eco1-handoff-check``, ``eco2-handoff-check``).
The pictures are ``runs/images/mbd_eco2_final.png`` (``make
readme-image-eco2``), which looks as 1.1's does at 4 um a pixel, and
``runs/images/mbd_eco2_spares.png`` (``make readme-image-spares``), which
draws the groups over the logic.

Figures
-------

===============================================  ====================  ====================  ====================  ====================
Target                                           Limit                 1.0                   1.1                   1.2
===============================================  ====================  ====================  ====================  ====================
setup slack, slow corner, func / shift           0 ns                  +0.283 / +1.447 ns    +0.264 / +1.447 ns    +0.264 / +1.447 ns
hold slack, fast corner, func / shift            0 ns, aim +0.050 ns   +0.063 / +0.063 ns    +0.063 / +0.086 ns    +0.063 / +0.085 ns
hold slack, slow corner, func / shift            0 ns                  +0.328 / +0.214 ns    +0.328 / +0.212 ns    +0.328 / +0.212 ns
skew, each domain and clk_core with clk_s6       0.6 ns                0.296 ns              0.296 ns              0.296 ns
insertion delay                                  3.0 ns                2.916 ns              2.916 ns              2.916 ns
hold-fix cells                                   under 8% of area      1.61% (1,096 cells)   1.61% (1,096 cells)   1.61% (1,096 cells)
die area (frozen)                                4,086,551.3 um2       4,086,551.3 um2       4,086,551.3 um2       4,086,551.3 um2
static IR drop, worst rail                       3%                    0.088%                0.088%                0.088%
DRC, LVS, antennas                               0                     0, pass, pass         0, pass, pass         0, pass, pass
logic cells, sign-off's size (planned 32,000)    64,000                28,900                28,968                28,968
cells moved, removed, added                      see each release      --                    0, 65, 93             0, 0, 1,751
nets rerouted                                    442 (1.1), 412 (1.2)  --                    411                   412
spare groups, reach, area share                  150 um, 1.5% to 3%    --                    --                    103, 149.2 um, 2.84%
power at the typical corner, workload            --                    85.5 mW               85.525 mW             85.529 mW
leakage at the typical corner                    --                    --                    12.35 uW              12.59 uW
===============================================  ====================  ====================  ====================  ====================

Closed and open
---------------

Closed: the spare cells of release 1.2 (RR-3), with their plan, stage,
checks, hand-off list and integration notes, and the sign-off of all three
releases. Nothing is open in sign-off, and ``signoff/pending`` has no rows.

Known weaknesses
----------------

The weaknesses of 1.1 (its release record) hold for 1.2 as well, apart from
the missing spares. New with 1.2:

- Listed miss: the endpoint-by-endpoint slack comparison (``make
  spare-endpoints``) misses its 5 ps bound at 1,283 endpoint figures, by up
  to 15.7 ps on register paths at the slow corner (coupling to the tie
  wires) and 72.5 ps on scan ports in shift (their budgets' reference moved;
  not traced). Each such endpoint keeps at least 0.44 ns of slack, and
  sign-off's slack of each mode and corner falls by 0.4 ps at most.
- No fix has yet been drawn with the spares. The tie nets use Metal3 besides
  Metal1 and Metal2.
- Shift power was not measured on 1.2.

Release notes
-------------

Release 1.2 is built as the plan's section "Spare cells" lays out. Each of
the 103 groups holds two ``nand2``, two ``nor2``, two inverters, a ``nor2b``,
an ``a21oi``, an ``o21ai``, a ``mux2``, an ``xnor2``, a ``buf_4`` and a scan
flop with reset, and four ``tielo`` cells that hold every input low (a flop's
clock low and its reset asserted). Every output is open. The stage
(``eco/eco2/spares.tcl``) places the groups in filler runs with every 1.1
cell in place. It then routes the 412 tie nets alone in a scratch session, in
which every 1.1 net is held as fixed special wiring, and splices their wiring
in. The integration notes say how the spares are named, found and used in a
metal-only change.

In ``runs/images/mbd_eco2_spares.png`` the spares are red with each group's
centre white, the logic is grey, the registers of the scheduler, ring node and
parser are green, macro halos are blue and channel mouths brown.
