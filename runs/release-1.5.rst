Release 1.5
===========

Release 1.5 of Heidelberg-MBD is commit e2bb532: the sources of the earlier release commit
6a8d9b7 with the level's hand-off moved onto OpenROAD's extraction of the final DEF (commits
032785a, 9530fe4, 6ff5a6c and e2bb532). ``runs/signoff.csv`` holds run F18's figures of
``mbd_compact_lp``; run F20 recorded them again and changed none. It adds the power-recovered
compact derivative, ``mbd_compact_lp``, which replaces release 1.4 in the same slot: 1.4's die,
pins, supply pins, grid and macro places, release 1.3's function and identity (0x4D42_4403),
clock gating in synthesis and one RTL patch. Releases 1.0 to 1.4 stay as they were.
``runs/lp.rst`` records the breakdown of 1.4, the recovery steps and the figures. The commits
after the release change documents and open rows only.

The level gives SIGNOFF PASS with the release bars (run F21), meets both power targets and
passes every project check but one: the clock insertion delay (3.605 ns against 3.0 ns) stands
open in ``signoff/pending`` after four tries. The hand-off constraints' miss of F18 (5.0 ps at
typical, against a 5 ps tolerance) is closed: with the hand-off SPEF taken from the extraction
that sign-off reads, the largest difference is 1.1 ps.

Runs
----

Run F20 is

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

from an empty build folder in a fresh clone of e2bb532, with the lock beside it. It rebuilt
and signed off every level: ``mbd``, ``mbd_eco1``, ``mbd_eco2`` and ``mbd_eco3`` on eight
threads, and beside them ``mbd_compact`` and then ``mbd_compact_lp`` on six. F20 began at
04:08 and ended at 07:13: 185 minutes of wall time and 990 of processor time, with a CI run and
the release bars of the finished levels (F21) beside it for part of that time. ``make`` exited
with status 2, from ``lp-targets`` alone.

The level's layout in F20 equals F18's byte for byte (final DEF), and the timing models it
built equal the committed ``views/compact_lp/`` after their first line. Its 99 sign-off
figures equal F18's but for the RTL simulation's run time, and ``runs/signoff.csv`` was left
unchanged by the record. Its project checks ran in F20 (``make lp-signoff`` after the
derivative's): ``lp-handoff-corners-check`` passed at all six modes and corners, the new
``lp-handoff-parasitics-fails`` saw the writer stop without its SPEF, and the only check that
missed is ``lp-targets``, on the insertion delay of ``signoff/pending``. Every check of 1.0 to
1.4 passed.

Run F21 then ran sign-off of all six configurations with the release bars on F20's build, each
in a folder of its own, on two threads each (three for ``mbd_eco3``). Each began once its
level's part of F20 had ended, except ``mbd_eco3``'s, which began once its sign-off in F20 had
ended, while its project checks still ran. They took 27 to 38 minutes each, between 05:49 and
07:33:

.. code-block:: text

   signoff run signoff/LEVEL.toml --release --out build/signoff/LEVEL-release -j 2

Verdicts
--------

.. code-block:: text

   F20 (make signoff, --record)
   SIGNOFF PASS mbd: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mbd_eco1: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_eco2: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_eco3: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_compact: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mbd_compact_lp: 31 passed; not applicable: frozen, levels, record

   F21 (--release on F20's build)
   SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mbd_eco1: 33 passed; not applicable: levels
   SIGNOFF PASS mbd_eco2: 33 passed; not applicable: levels
   SIGNOFF PASS mbd_eco3: 33 passed; not applicable: levels
   SIGNOFF PASS mbd_compact: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mbd_compact_lp: 32 passed; not applicable: frozen, levels

CI (``.ci/run``) on a clean clone of e2bb532 with an empty HOME printed ``ci: 9 passed, 0
failed`` after 14 minutes 3 seconds, with F20 running on the same machine, and on a clean
clone of f60253a, the release's records, after 11 minutes 58 seconds.

Figures
-------

Slack is sign-off's with its extracted parasitics and 5% OCV, power sign-off's check at typical
unless marked as the project's script; the other rows are the project's checks on F20's build, equal to F18's.

==========================================  =======================  =======================
Figure                                      Release 1.4 (F14)        Release 1.5 (F20)
==========================================  =======================  =======================
peak power, sign-off (target 83.2 mW)       85.782 mW                66.73 mW
peak power, project's script                77.376 mW                62.676 mW
leakage                                     12.52 uW                 12.66 uW
idle power, project's script (8.860 mW)     17.719 mW                8.529 mW
shift power, project's script               17.81 mW                 18.99 mW
setup, slow, func / shift                   +0.383 / +1.211 ns       +0.231 / +1.186 ns
hold, fast, func / shift                    +0.096 / +0.096 ns       +0.091 / +0.114 ns
hold, slow, func / shift                    +0.370 / +0.352 ns       +0.308 / +0.308 ns
skew, worst                                 0.391 ns                 0.455 ns (core, slow)
insertion delay, worst                      2.715 ns                 3.605 ns (core, shift, slow)
hold-fix cells                              1.83% (1,444 cells)      2.89% (1,967 cells)
utilization at the start of placement       62.54%                   62.06% (reported only)
IR drop                                     0.066%                   0.071%
synthesized cells                           31,079                   26,477
clock gates                                 82                       635
spare groups, reach and margin              92, 149.7 um             105, 142.4 um (7.6 um)
scheduler, ring node and parser reach       94.6, 134.6 um           86.9, 125.0 um
ingress read wires, slack                   256 um, 0.383 ns         68.7 um, 0.759 ns
DEF nets that OpenROAD reads in pieces      0 (listed reroute)       0 (2 written as trees)
hand-off corner files against sign-off      5 ps allowed             1.1 ps, on both parasitics
==========================================  =======================  =======================

Excerpt of F21's sign-off report of ``mbd_compact_lp`` (``report.json``, release bars):

.. code-block:: text

   verdict    SIGNOFF PASS, release
   slack      setup/func/slow_1p08V_125C: 0.23077 ns, u_ring_node.g_table[13].eb_entry[15] to u_scheduler.reload_value[15]
   slack      hold/func/fast_1p32V_m40C: 0.090895 ns, u_parser.write_data[55] to u_packet_buffer.u_bank0.u_macro/A_DIN[55]
   slack      setup/shift/slow_1p08V_125C: 1.1855 ns, rst_mac_n to u_clocking.u_mac_reset_sync.stage[0]
   slack      hold/shift/fast_1p32V_m40C: 0.11415 ns, u_fragmenter.u_lane_s6.queue_full to u_packet_buffer.read_data[43]
   parasitics typ_1p20V_25C: 0 of 38776 loaded nets have no or partial parasitics
   power      total: 66.73 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir         drop/VDD: 0.07075 % (at most 3), 0.849 mV
   drc        deck ran 590 KLayout rules; 0 shapes of the database missing from the GDS
   lvs        top/mbd compared 135029 instances, 40337 nets and 284 ports; 0 opens, 0 shorts
   antenna    0 nets break an antenna rule

The final layout of 1.5 is ``runs/images/mbd_compact_lp_final.png`` (``make readme-image-lp``).

Closed and open
---------------

Closed: the peak target (66.73 mW against 83.2 mW by sign-off), the idle target (8.529 mW
against 8.860 mW by the project's script), the pins, macros and grid kept from 1.4 (``make
lp-floorplan-reference``, ``make lp-pin-table-check``), setup and hold in both modes at slow
and fast, skew, the hold-fix share, IR drop, DRC, LVS, antennas, parasitics, crossings,
latency (10 edges on the level's RTL), the ingress rate and the hand-off constraints of each
mode and corner (1.1 ps from sign-off's port figures at most); review rows PR-1 to PR-3 and
RV-8 to RV-11.

Open, the one row of ``signoff/pending``:

- ``mbd_compact_lp-insertion-delay``: 3.605 ns in shift (3.245 ns in func) against 3.0 ns,
  after four tries (``runs/lp.rst``).

PR-4 is met for the inferred and egress gates and answered with a tree level for the others,
at the cost of the insertion delay above. RV-6 stays for the next metal-only change.

The second record of 1.5 (runs F18 and F19)
--------------------------------------------

Release 1.5 was recorded at commit 6a8d9b7 with runs F18 and F19, on the sources of a2d1f60.
They gave SIGNOFF PASS for all six levels, with the same figures as F20 and F21, but the
level's hand-off constraints of func at typical missed the project's check by 5.0 ps on the
scan ports, which L15 closes (``runs/lp.rst``). The rest of this section is that record's.

Run F18 is

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

from an empty build folder in a fresh clone of a2d1f60, with the lock beside it. It rebuilt
and signed off every level: ``mbd``, ``mbd_eco1``, ``mbd_eco2`` and ``mbd_eco3`` on eight
threads, and beside them ``mbd_compact`` and then ``mbd_compact_lp`` on six. F18 began at 00:03 and ended at 02:55: 172 minutes of wall
time and 944 of processor time, with working runs beside it for part of that time.

The level's layout in F18 equals working build L14 byte for byte (final DEF and views), and its
reports of power, shift power, read wires and spares equal L14's. Its project checks ran in F18
(``make lp-signoff`` after the derivative's). Two of them failed on the checks themselves, as
they had in F16: the random-start bench ran the 1.0 bench, which expects the 1.0 identity, and
the power script's scope test expected a report line that the activity reader, which refuses
the scope, never lets it write. A third rule, the read-back's, had no step to order a DEF that
was rebuilt after the ordering (seen on L14; it passed in F18). Commit ad7a6ee mends the three
rules; the clone was moved forward to it, which changes those two files only, and ``make
lp-random-start lp-power-breakdown-fails lp-readback`` then passed on F18's build (24 runs, the
three stops, every net whole). The level's checks that miss are
``lp-targets`` (insertion delay) and ``lp-handoff-corners-check``, both rows of
``signoff/pending``. Every other check of the level, and every check of 1.0 to 1.4, passed.

The commits after the release change documents, open rows, the Makefile's ``ci`` and picture
targets, and the text of the plan's power recovery section (``doc/plan.rst``), which the spare
sites read for their figures; those figures did not change, and the level rebuilt from the new
text (in the checks of build L14) came out byte for byte the same.

Run F19 then ran sign-off of all six configurations with the release bars on F18's build, each
in a folder of its own, each started once its level's part of F18 had ended, on two threads
each (three for ``mbd_eco3``). They took 20 to 32 minutes each:

.. code-block:: text

   signoff run signoff/LEVEL.toml --release --out build/signoff/LEVEL-release -j 2

F17, the release bars on F16's build, was stopped with the session in which it ran before any
of its runs had ended, and gave no verdict.

Their verdicts:

.. code-block:: text

   F18 (make signoff, --record)
   SIGNOFF PASS mbd: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mbd_eco1: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_eco2: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_eco3: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_compact: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mbd_compact_lp: 31 passed; not applicable: frozen, levels, record

   F19 (--release on F18's build)
   SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mbd_eco1: 33 passed; not applicable: levels
   SIGNOFF PASS mbd_eco2: 33 passed; not applicable: levels
   SIGNOFF PASS mbd_eco3: 33 passed; not applicable: levels
   SIGNOFF PASS mbd_compact: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mbd_compact_lp: 32 passed; not applicable: frozen, levels

CI (``.ci/run``) on a clean clone of a2d1f60 with an empty HOME printed ``ci: 9 passed, 0
failed`` after 12 minutes 49 seconds, with F18 running on the same machine, and on a clean
clone of 74f19f9, the release's records, after 10 minutes 53 seconds.

The first record of 1.5 (run F16)
---------------------------------

Release 1.5 was first recorded at commit f7da643 with run F16, ``make signoff`` from an empty
build folder in a fresh clone of 940a97e, moved forward to dc938e1 before the level's chain
began (working build L10). F16 gave SIGNOFF PASS for ``mbd``, ``mbd_eco1``, ``mbd_eco2`` and
``mbd_compact``, and SIGNOFF FAIL for ``mbd_compact_lp``: hold at fast in func missed by 5 ps
on two bank data inputs, and sign-off's extraction read ``spare_g66_tie_3`` in pieces. Its
project checks also missed insertion delay (3.641 ns), skew (0.619 ns), the hand-off
checks, the random-start bench (which ran the 1.0 bench) and the power script's scope test.
F16's sign-off of ``mbd_eco3`` had not ended when its session stopped. Builds L11 to L14
(``runs/lp.rst``) answer those misses, and F18 replaces F16 as the release's run.
