Release 1.5
===========

Release 1.5 of Heidelberg-MBD is commit f7da643: the sources of dc938e1 with the
figures that run F16 recorded for ``mbd_compact_lp`` in ``runs/signoff.csv`` (the
commits between add an open row and documents only). It adds the power-recovered
compact derivative, ``mbd_compact_lp``, which replaces release 1.4 in the same
slot: 1.4's die, pins, supply pins, grid and macro places, release 1.3's function
and identity (0x4D42_4403), clock gating in synthesis and one RTL patch. It is
**not signed off**: four rows stand open in ``signoff/pending`` (below). Releases
1.0 to 1.4 stay as they were. ``runs/lp.rst`` records the breakdown of 1.4, the
recovery steps and the figures.

Runs
----

Run F16 is

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

from an empty build folder in a fresh clone of 940a97e, with the lock beside it.
While its 1.x chain and the derivative's chain ran, and before the power-recovered
level's chain began, the clone was moved forward to dc938e1, whose commits change
the level's capture fences (L10), its committed views and open rows, and
documents. The level's chain therefore built L10, and its abstract equals L10's
byte for byte. Its record wrote the level's rows; the record step's changes to
``runs/signoff.csv`` were taken from the clone.

Verdicts of F16 at the time of this record:

.. code-block:: text

   SIGNOFF PASS mbd: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mbd_eco1: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_eco2: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_compact: 31 passed; not applicable: frozen, levels, record
   SIGNOFF FAIL mbd_compact_lp (not signed off): 29 passed; failed: slack;
       open: parasitics; not applicable: frozen, levels, record

The hold row (``mbd_compact_lp:slack``) was added to ``signoff/pending`` after
this verdict, so a later run reads it as open. F16's sign-off of 1.3
(``mbd_eco3``), the power-recovered level's project checks after its sign-off,
and run F17, sign-off of ``mbd``, ``mbd_eco1`` and ``mbd_compact`` with the
release bars on F16's build, had not ended when this record was written, so
they are not recorded here, and neither is F16's total time. The rows of 1.0 to
1.4 in ``runs/signoff.csv`` are those of F14.

CI (``.ci/run``) on a clean clone of bb9ef85 with an empty HOME printed
``ci: 9 passed, 0 failed`` after 11 minutes 38 seconds, with F16 running on the
same machine. The level's part (``make lp-ci``) runs its lock, design and bench
checks, its flow through placement and spares, early sign-off, the placed-design
and floorplan reference checks, and the proof of its synthesized netlist.

Figures
-------

Slack is sign-off's with its extracted parasitics and 5% OCV, power sign-off's
check at typical unless marked as the project's script; the other rows are the
project's checks on F16's build.

==========================================  =======================  =======================
Figure                                      Release 1.4 (F14)        Release 1.5 (F16)
==========================================  =======================  =======================
peak power, sign-off (target 83.2 mW)       85.782 mW                66.812 mW
peak power, project's script                77.376 mW                62.70 mW (L7)
idle power, project's script (8.860 mW)     17.719 mW                8.593 mW (L7)
leakage                                     12.52 uW                 12.64 uW
setup, slow, func / shift                   +0.383 / +1.211 ns       +0.230 / +1.200 ns
hold, fast, func / shift                    +0.096 / +0.096 ns       -0.005 / +0.112 ns
hold, slow, func / shift                    +0.370 / +0.352 ns       +0.206 / +0.334 ns
skew, worst                                 0.391 ns                 0.619 ns (core, slow)
insertion delay, worst                      2.715 ns                 3.641 ns (core, shift, slow)
hold-fix cells                              1.83% (1,444 cells)      2.71% (1,786 cells)
utilization at the start of placement       62.54%                   62.06% (reported only)
IR drop                                     0.066%                   0.072%
synthesized cells                           31,079                   26,477
clock gates                                 82                       635
spare groups, reach                         92, 149.7 um             94, 147.9 um
ingress read wires, slack                   256 um, 0.383 ns         68.2 um, 0.722 ns
==========================================  =======================  =======================

The idle and peak figures of the project's script are L7's; F16's power runs were
still going when this was written. L10 differs from L7 only in the placement of
the upper sub-6 macro's capture registers.

Closed and open
---------------

Closed: the peak target (66.812 mW against 83.2 mW by sign-off), the idle target
(8.593 mW against 8.860 mW by the project's script on L7), the pins, macros and
grid kept from 1.4 (``make lp-floorplan-reference``, ``make lp-pin-table-check``),
setup in both modes, hold at slow and in shift, the hold-fix share, IR drop,
DRC, LVS, antennas, crossings, latency (10 edges on the level's RTL) and the
ingress rate; review rows PR-1 to PR-3, RV-9 and RV-11.

Open, each a row of ``signoff/pending``:

- ``mbd_compact_lp:slack``: hold at fast in func misses by 5 ps on two bank data
  inputs.
- ``mbd_compact_lp:parasitics`` (``tool:``): sign-off's DEF reader splits
  ``spare_g66_tie_3``; LVS and the layout's own extraction join it (RV-8).
- ``mbd_compact_lp-insertion-delay``: 3.641 ns against 3.0 ns.
- ``mbd_compact_lp-skew``: 0.619 ns against 0.6 ns.

PR-4 is met for the inferred and egress gates and answered with a tree level for
the others, at the cost of the insertion delay above. RV-10 is not acted on
(147.9 um reach). RV-6 stays for the next metal-only change.
