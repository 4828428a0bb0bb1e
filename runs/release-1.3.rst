Release 1.3
===========

Release 1.3 of Heidelberg-MBD is commit 0b82305: the sources of d8085fc
(the commits between change documents only), with the figures that run F12
recorded in ``runs/signoff.csv``. It is a functional change drawn on 1.2's
routed database with 1.2's spare cells alone (finding RV-5): a dropped
packet that is both too long and errored is counted in 0x35 instead of 0x36,
and the identity register reads 0x4D42_4403. It adds, removes, moves and
resizes no cell, and every layer below Metal1 is 1.2's, so a chip made to
1.2's base layers needs new masks for Metal1 to Metal4 and Via1 to Via3
only. Releases 1.0, 1.1 and 1.2 stay as they were: ``make signoff`` rebuilds
and signs off each of them first, then draws the change on 1.2's final
database. ``runs/eco3.rst`` describes the change and its figures.

Runs
----

Run F12 is

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

from an empty build folder in a fresh clone, with the lock beside it. It
synthesized and laid out 1.0, signed it off and ran 1.0's project checks;
made 1.1's ECO, signed it off and ran 1.1's checks; inserted 1.2's spares,
signed 1.2 off and ran its checks; drew the 1.3 change on 1.2's final
database, signed release 1.3 off and ran its checks. make exited 0 after
175 minutes, with every project check of the four builds passed. Its record
wrote release 1.3's figures to ``runs/signoff.csv`` and found the rows of
1.0, 1.1 and 1.2 unchanged. Its verdicts:

.. code-block:: text

   SIGNOFF PASS mbd: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mbd_eco1: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_eco2: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_eco3: 32 passed; not applicable: levels, record

The 1.3 layout, views and change list came out as in E16, the working build
that ``runs/eco3.rst`` describes: the final DEF is the same file, the
committed views equal the built ones, and ``make eco3-changes-check`` found
the change list written again from F12's build equal to the committed one.

F12 began at commit f64b383. While it built and signed off 1.0, the clone
was brought forward to d8085fc, before its 1.1 phase began. The commits in
between add the slack comparison by cause and its rules, name each used
spare's function after the register it patches in the change list, and
change documents and the picture rule of 1.3; none changes a rule or a source
that 1.0, 1.1 or 1.2 is built from.

After the release commit, the plan's text gained 1.3's drop rule and bench
runs. The 1.2 spare stage reads the plan for its figures, so its group
centres and spare check were run again from the new text; both came out the
same as F12's.

Run F13 then ran sign-off of all four configurations with the release bars
on F12's build, each in a folder of its own:

.. code-block:: text

   signoff run signoff/mbd.toml --release --out build/signoff/mbd-release -j 4
   signoff run signoff/mbd_eco1.toml --release --out build/signoff/mbd_eco1-release -j 4
   signoff run signoff/mbd_eco2.toml --release --out build/signoff/mbd_eco2-release -j 4
   signoff run signoff/mbd_eco3.toml --release --out build/signoff/mbd_eco3-release -j 4

Verdicts
--------

.. code-block:: text

   F13, mbd
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  slack        30 of 30 items passed, 747 s
   PASS  drc          3 of 3 items passed, 901 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels

.. code-block:: text

   F13, mbd_eco1
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  frozen       11 of 11 items passed, 170 s
   PASS  slack        30 of 30 items passed, 372 s
   PASS  drc          3 of 3 items passed, 858 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbd_eco1: 33 passed; not applicable: levels

.. code-block:: text

   F13, mbd_eco2
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  frozen       16 of 16 items passed, 155 s
   PASS  slack        30 of 30 items passed, 428 s
   PASS  drc          3 of 3 items passed, 917 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbd_eco2: 33 passed; not applicable: levels

.. code-block:: text

   F13, mbd_eco3
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  frozen       13 of 13 items passed, 176 s
   PASS  slack        30 of 30 items passed, 747 s
   PASS  drc          3 of 3 items passed, 872 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbd_eco3: 33 passed; not applicable: levels

The other checks of all four passed as well: 32, 33, 33 and 33 passed, and
``levels`` has nothing to judge, because the block holds no hardened
partition (1.0's configuration also freezes nothing). The runs of 1.0, 1.1
and 1.2 were started as soon as F12 had finished each release's checks, so
they ran beside F12's later phases; the run of 1.3 ran beside F12's 1.3
checks. The picture of 1.3 is ``runs/images/mbd_eco3_final.png`` (``make
readme-image-eco3``), which looks as 1.2's does at 4 um a pixel.

Figures
-------

===============================================  ====================  ====================  ====================  ====================  ====================
Target                                           Limit                 1.0                   1.1                   1.2                   1.3
===============================================  ====================  ====================  ====================  ====================  ====================
setup slack, slow corner, func / shift           0 ns                  +0.283 / +1.447 ns    +0.264 / +1.447 ns    +0.264 / +1.447 ns    +0.264 / +1.447 ns
hold slack, fast corner, func / shift            0 ns, aim +0.050 ns   +0.063 / +0.063 ns    +0.063 / +0.086 ns    +0.063 / +0.085 ns    +0.063 / +0.085 ns
hold slack, slow corner, func / shift            0 ns                  +0.328 / +0.214 ns    +0.328 / +0.212 ns    +0.328 / +0.212 ns    +0.328 / +0.215 ns
skew, each domain and clk_core with clk_s6       0.6 ns                0.296 ns              0.296 ns              0.296 ns              0.296 ns
insertion delay                                  3.0 ns                2.916 ns              2.916 ns              2.916 ns              2.916 ns
hold-fix cells                                   under 8% of area      1.61% (1,096 cells)   1.61% (1,096 cells)   1.61% (1,096 cells)   1.61% (1,096 cells)
die area (frozen)                                4,086,551.3 um2       4,086,551.3 um2       4,086,551.3 um2       4,086,551.3 um2       4,086,551.3 um2
static IR drop, worst rail                       3%                    0.088%                0.088%                0.088%                0.088%
DRC, LVS, antennas                               0                     0, pass, pass         0, pass, pass         0, pass, pass         0, pass, pass
logic cells, sign-off's size (planned 32,000)    64,000                28,900                28,968                28,968                28,767 (1.3 netlist)
cells moved, removed, added                      see each release      --                    0, 65, 93             0, 0, 1,751           0, 0, 0
nets rerouted                                    442, 412, 22          --                    411                   412                   22
masks changed from the release before            1.3: none below M1    --                    --                    --                    Metal1 to Metal4, Via1 to Via3
spares used, reach lost                          --                    --                    --                    --                    7; nand2 and nor2b in one region each
power at the typical corner, workload            --                    85.5 mW               85.525 mW             85.529 mW             85.529 mW
leakage at the typical corner                    --                    --                    12.35 uW              12.59 uW              12.59 uW
shift power at the typical corner, SRAMs         --                    19.13, 2.12 mW        17.77, 0.76 mW        17.77, 0.76 mW        17.77, 0.76 mW
===============================================  ====================  ====================  ====================  ====================  ====================

The masks that a chip made to release 1.2 needs anew for 1.3 are Metal1,
Via1, Metal2, Via2, Metal3, Via3 and Metal4 (``mbd_mask_changes.txt`` in the
hand-off gives the differing shapes on each).

Closed and open
---------------

Closed: the release 1.3 change (RV-5), drawn with 1.2's spares and signed
off with its frozen table; the trace of the port budgets' reference (RV-2),
with the release comparisons now read against one reference; the endpoint
comparison by cone and by cause (RV-3); shift power of 1.2 and 1.3 (RV-4);
and the sign-off of all four releases. Open: RV-1, one hand-off constraint
file per mode for all corners. Nothing is open in sign-off, and
``signoff/pending`` has no rows.

Known weaknesses
----------------

The weaknesses of 1.2 (its release record) hold for 1.3 as well, apart from
the untried spares, the untraced move of the scan ports' budgets and the
unmeasured shift power. New with 1.3:

- The change reaches Via3 and Metal4: two nets that it must route had a
  Metal4 segment in 1.2, and the router takes up a net's whole wire.
- After the change, one region is 238.4 um from a group with a ``nand2``
  left and another 170.4 um from one with a ``nor2b``, against the plan's
  150 um.
- By the layout's own timing, 735 endpoint figures outside the changed
  cones fall by more than 5 ps, up to 128.3 ps, each with its routed,
  reloaded or recoupled net named; the smallest slack among them is
  0.369 ns.
- The route of the 22 nets uses a grid of half the track pitch on Metal1 to
  Metal3, tried on this change alone.

Release notes
-------------

The change is drawn with seven of 1.2's spares. The patched RTL is
synthesized by the 1.0 script, and ``scripts/eco_cones.py`` finds the three
changed endpoints by function (the parser's two drop counters and bit 0 of
the ring node's output register). For each of them, ``scripts/eco_patch.py``
finds a patch of the spare kinds at a pin up to three gates before it, proves
it with z3 and assigns the nearest spares. Its change list,
``eco/eco3/changes.txt``, names each spare with its group, distance and pins,
the three 1.2 pins that are cut and the 22 nets to route.

The stage (``eco/eco3/eco.tcl``) rewires those pins on 1.2's final database
and routes the 22 nets alone on Metal1 to Metal3 in a scratch session, with
every other net held. It routes on a grid of half the track pitch, because on
the stock grid two pins beside 1.2's off-grid wires could not be reached
cleanly. The configuration (``signoff/mbd_eco3.toml``) keeps ports, pins, pin
order, outline, clock tree, placement, base layers and Via4 to TopMetal2, with
goals of no cell added, removed, moved or resized and at most 22 nets
rerouted.

Releases 1.1, 1.2 and 1.3 each keep their predecessor's pins, outline,
placement, clock trees and grid, so the chip can take any of them.
