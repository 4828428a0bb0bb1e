Release 1.4
===========

Release 1.4 of Heidelberg-MBD is commit 4ab5b3a: the sources of 7ab6ae0
(the commits between change documents only), with the figures that run F14
recorded in ``runs/signoff.csv``. It adds the compact derivative,
``mbd_compact``: release 1.3's function laid out from RTL in a fixed die of
2,355.84 by 1,474.20 um, 85% of the 1.x die, for a second radio chip. It
has its own floorplan, designed-in spares and sign-off, and reads the same
identity as 1.3 (0x4D42_4403). It also adds hand-off constraints of each
mode and corner for release 1.3 and for the derivative (finding RV-1).
Releases 1.0 to 1.3 stay as they were: ``make signoff`` rebuilds and signs
off each of them with its released figures, and builds the derivative
beside them. ``runs/compact.rst`` describes the derivative, its floorplan
tries and its figures beside 1.3's.

Runs
----

Run F14 is

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

from an empty build folder in a fresh clone of 7ab6ae0, with the lock beside
it. After making the patched copies that both chains read, it ran two chains
side by side. The 1.x chain, on ``NUM_CORES`` (8) threads, synthesized and
laid out 1.0, signed it off and ran 1.0's checks, then made 1.1's ECO,
1.2's spares and 1.3's change on the 1.x databases, each signed off and
checked, as in F12. The derivative's chain (``make compact-signoff``, on
``COMPACT_CORES``, 6 threads) synthesized 1.3's patched copy, laid it out
from the floorplan on, signed it off and ran its checks; it reads no 1.x
database. The derivative's chain took 45 minutes, and make exited
with status 0 after 168 minutes, with every project check of the five builds
passed. Its record wrote the derivative's figures to ``runs/signoff.csv``
and found the rows of 1.0 to 1.3 unchanged. Its verdicts:

.. code-block:: text

   SIGNOFF PASS mbd: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mbd_eco1: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_eco2: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_eco3: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_compact: 31 passed; not applicable: frozen, levels, record

Its rows for the derivative are the same as those of D7, the working build
of ``runs/compact.rst``, and as those of an earlier start of the same
command on the same sources, which was stopped before its 1.x chain ended.
The final DEF files of D7 and F12 were not kept, so F14's layouts were not
compared with them file by file; the figures were.

Run F15 then ran sign-off of all five configurations with the release bars
on F14's build, each in a folder of its own, all five started together
once F14 had ended, on three threads each:

.. code-block:: text

   signoff run signoff/mbd_compact.toml --release --out build/signoff/mbd_compact-release -j 3
   signoff run signoff/mbd.toml --release --out build/signoff/mbd-release -j 3
   signoff run signoff/mbd_eco1.toml --release --out build/signoff/mbd_eco1-release -j 3
   signoff run signoff/mbd_eco2.toml --release --out build/signoff/mbd_eco2-release -j 3
   signoff run signoff/mbd_eco3.toml --release --out build/signoff/mbd_eco3-release -j 3

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mbd_eco1: 33 passed; not applicable: levels
   SIGNOFF PASS mbd_eco2: 33 passed; not applicable: levels
   SIGNOFF PASS mbd_eco3: 33 passed; not applicable: levels
   SIGNOFF PASS mbd_compact: 32 passed; not applicable: frozen, levels

The five ran side by side in 22 to 29 minutes each.

Figures
-------

The derivative's figures beside release 1.3's are in ``runs/compact.rst``;
the 1.x figures are those of release 1.3's record, unchanged. In short, on
the derivative: setup at slow +0.383 ns (func) and +1.211 ns (shift), hold
at fast +0.096 ns in both modes, skew 0.391 ns, insertion delay 2.715 ns,
hold-fix cells 1.83%, IR drop 0.066%, 85.782 mW on the workload, 0 DRC
violations and LVS passed, in a die of 3,472,979 um2 against 4,086,551 um2.

Closed and open
---------------

Closed: the compact derivative (findings CD-1 to CD-4 of the review of its
plan), its spare capacity by region (RV-7), the hand-off constraints of each
mode and corner for 1.3 and the derivative (RV-1), and the sign-off of all
five levels. RV-6 is for the next metal-only change. Nothing is open in
sign-off, and ``signoff/pending`` has no rows.

Known weaknesses
----------------

The weaknesses of 1.3 (its release record) hold for the 1.x releases. New
with 1.4:

- On the hand-off SPEF, port slacks still read up to 0.11 ns from
  sign-off's, because the layout's extraction and sign-off's differ on the
  longest port paths; on sign-off's parasitics the per-corner files agree
  within 5 ps.
- The derivative's spare reach is 149.7 um against 150 um.
- One spare tie net of the derivative, which sign-off's extraction read as
  open although LVS joins it, is routed again by a listed step; no project
  check would find another such net before sign-off.
- The latency bench was not run on the derivative's netlist; latency comes
  from 1.3's RTL, to which the netlist is proved equal.
- The derivative's tightest read is captured 256 um from its SRAM pins,
  with 0.383 ns of slack at slow.
- Each floorplan try was one run, and the placer's spread of one unit moved
  setup by 1.2 ns between two similar tries.

Release notes
-------------

The derivative is built as the plan's section "Compact derivative" lays out.
Six floorplans were tried at placement and global routing, the 1.x columns
among them (runs D1 to D6 in ``runs/compact.rst``). The chosen one staggers
the three macro columns in height. That takes the routing overflow from
11,828 tracks (the 1.x columns) to 3,580 and meets setup at global routing,
where the 1.x columns missed it by 0.94 ns. The 92 spare groups are placed on
the final placement, before the clock trees. The pins keep release 1.3's side
and order, read from 1.3's abstract. One tie net, which sign-off's extraction
read as open although LVS joins it, is routed again alone before the final
step. The project's outline and floorplan checks judge each level against its
own targets.

The picture of the derivative's final layout is
``runs/images/mbd_compact_final.png`` (``make readme-image-compact``).
