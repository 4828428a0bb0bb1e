Release 1.5
===========

Release 1.5 of Heidelberg-MBD is commit 8464596: the sources of the earlier record commit
e2bb532 with the clock tree settings of build L16 (commits 0359643 and 0e7b41b) and the level's
views rebuilt on its layout. ``runs/signoff.csv`` holds run F22's figures of ``mbd_compact_lp``.
It adds the power-recovered compact derivative, ``mbd_compact_lp``, which replaces release 1.4
in the same slot: 1.4's die, pins, supply pins, grid and macro places, release 1.3's function
and identity (0x4D42_4403), clock gating in synthesis and one RTL patch. Releases 1.0 to 1.4
stay as they were. ``runs/lp.rst`` records the breakdown of 1.4, the recovery steps and the
figures. The commits after the release add the white-box testbench of ``runs/mutants.rst``,
its CI step and the records, and change no source of any level's layout.

The level gives SIGNOFF PASS with the release bars (run F23), meets both power targets and
passes every project check. The clock insertion delay, open in the three earlier records after
four tries, is 2.924 ns against 3.0 ns since L16 rebuilt clk_core's way from its port to its mux
and gave the sub-6 tree a strong root. ``signoff/pending`` has no rows.

Runs
----

Run F22 is

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

from an empty build folder in a fresh clone of 8464596, with the lock beside it. It rebuilt
and signed off every level: ``mbd``, ``mbd_eco1``, ``mbd_eco2`` and ``mbd_eco3`` on eight
threads, and beside them ``mbd_compact`` and then ``mbd_compact_lp`` on six. F22 began at
08:57 and ended at 11:44: 166 minutes of wall time and 973 of processor time, with CI
runs, working checks and the release bars of the finished levels (F23) beside it for part of
that time. ``make`` exited with status 0.

The level's layout in F22 equals working build L16's byte for byte (final DEF), and the six
timing models and the abstract that it built equal the committed ``views/compact_lp/`` after
their first line. Of its sign-off figures in ``runs/signoff.csv``, the record changed setup
and hold slack, power, cell area and wire length, and no figure of another level. Every
project check of every level passed (``make lp-signoff`` after the derivative's for this
level), ``lp-targets`` among them.

Run F23 then ran sign-off of all six configurations with the release bars on F22's build, each
in a folder of its own, on two threads each, once its level's sign-off in F22 had ended. They
took 26 to 32 minutes each, between 11:20 and 11:54:

.. code-block:: text

   signoff run signoff/LEVEL.toml --release --out build/signoff/LEVEL-release -j 2

Verdicts
--------

.. code-block:: text

   F22 (make signoff, --record)
   SIGNOFF PASS mbd: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mbd_eco1: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_eco2: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_eco3: 32 passed; not applicable: levels, record
   SIGNOFF PASS mbd_compact: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mbd_compact_lp: 31 passed; not applicable: frozen, levels, record

   F23 (--release on F22's build)
   SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mbd_eco1: 33 passed; not applicable: levels
   SIGNOFF PASS mbd_eco2: 33 passed; not applicable: levels
   SIGNOFF PASS mbd_eco3: 33 passed; not applicable: levels
   SIGNOFF PASS mbd_compact: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mbd_compact_lp: 32 passed; not applicable: frozen, levels

CI (``.ci/run``) on a clean clone of 23541ef, which adds the white-box bench to CI, with an
empty HOME printed ``ci: 10 passed, 0 failed`` after 13 minutes 30 seconds, with F22 running
on the same machine, and on a clean clone of d30e8de, the release's records, after 12 minutes
43 seconds.

Figures
-------

Slack is sign-off's with its extracted parasitics and 5% OCV, power sign-off's check at typical
unless marked as the project's script; the other rows are the project's checks on F22's build.
The third column is the earlier record's (F20), on the same netlist before L16.

==========================================  ==================  ==================  ==================
Figure                                      Release 1.4 (F14)   1.5 before (F20)    Release 1.5 (F22)
==========================================  ==================  ==================  ==================
peak power, sign-off (target 83.2 mW)       85.782 mW           66.73 mW            66.65 mW
peak power, project's script                77.376 mW           62.676 mW           62.586 mW
leakage                                     12.52 uW            12.66 uW            12.60 uW
idle power, project's script (8.860 mW)     17.719 mW           8.529 mW            8.503 mW
shift power, project's script               17.81 mW            18.99 mW            18.92 mW
setup, slow, func / shift                   +0.383 / +1.211 ns  +0.231 / +1.186 ns  +0.223 / +0.953 ns
hold, fast, func / shift                    +0.096 / +0.096 ns  +0.091 / +0.114 ns  +0.061 / +0.108 ns
hold, slow, func / shift                    +0.370 / +0.352 ns  +0.308 / +0.308 ns  +0.283 / +0.290 ns
skew, worst (core and s6, slow)             0.391 ns            0.455 ns            0.355 ns
insertion delay, worst (shift, slow)        2.715 ns            3.605 ns            2.924 ns
insertion delay, func, slow                 --                  3.245 ns            2.732 ns
hold-fix cells                              1.83% (1,444)       2.89% (1,967)       2.63% (1,763)
utilization at the start of placement       62.54%              62.06%              62.06% (reported)
IR drop                                     0.066%              0.071%              0.067%
synthesized cells                           31,079              26,477              26,477
clock gates                                 82                  635                 635
spare groups, reach and margin              92, 149.7 um        105, 142.4 um       105, 138.2 um
                                                                (7.6 um)            (11.8 um)
scheduler, ring node and parser reach       94.6, 134.6 um      86.9, 125.0 um      86.9, 125.0 um
ingress read wires, slack                   256 um, 0.383 ns    68.7 um, 0.759 ns   69.0 um, 0.762 ns
DEF nets that OpenROAD reads in pieces      0 (listed reroute)  0 (2 as trees)      0 (split nets
                                                                                    written as trees)
hand-off corner files against sign-off      5 ps allowed        1.1 ps              0.8 ps
==========================================  ==================  ==================  ==================

The fast-corner hold slack fell from +0.091 to +0.061 ns on a bank data input, still above the
+0.050 ns aim, and shift setup from +1.186 to +0.953 ns on the path from ``rst_eb_n`` into its
synchronizer, in a 40 ns shift period. The cause of the second fall was not traced. Skew,
insertion delay, hold-fix share, IR drop and both power figures gained margin.

Excerpt of F23's sign-off report of ``mbd_compact_lp`` (``report.json``, release bars):

.. code-block:: text

   verdict    SIGNOFF PASS, release
   slack      setup/func/slow_1p08V_125C: 0.22288 ns, u_ring_node.g_table[13].eb_entry[15] to u_scheduler.reload_value[15]
   slack      hold/func/fast_1p32V_m40C: 0.060857 ns, u_parser.write_data[61] to u_packet_buffer.u_bank0.u_macro/A_DIN[61]
   slack      setup/shift/slow_1p08V_125C: 0.95273 ns, rst_eb_n to u_clocking.u_eb_reset_sync.stage[0]
   slack      hold/shift/fast_1p32V_m40C: 0.10782 ns, u_fragmenter.u_lane_s6.queue_full to u_packet_buffer.read_data[43]
   parasitics typ_1p20V_25C: 0 of 38546 loaded nets have no or partial parasitics
   power      total: 66.65 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir         drop/VDD: 0.067 % (at most 3), 0.804 mV
   drc        deck ran 590 KLayout rules; 0 shapes of the database missing from the GDS
   lvs        top/mbd compared 134981 instances, 40107 nets and 284 ports; 0 opens, 0 shorts
   antenna    0 nets break an antenna rule
   rebuilt    views/compact_lp/mbd.lef equals the hand-off abstract; 0 entries differ in each model

The final layout of 1.5 is ``runs/images/mbd_compact_lp_final.png`` (``make readme-image-lp``),
drawn from L16's final DEF, which F22 equals.

Closed and open
---------------

Closed: the peak target (66.65 mW against 83.2 mW by sign-off), the idle target (8.503 mW
against 8.860 mW by the project's script), the pins, macros and grid kept from 1.4 (``make
lp-floorplan-reference``, ``make lp-pin-table-check``), setup and hold in both modes at slow
and fast, skew, the insertion delay (2.924 ns), the hold-fix share, IR drop, DRC, LVS,
antennas, parasitics, crossings, latency (10 edges on the level's RTL), the ingress rate and
the hand-off constraints of each mode and corner (0.8 ps from sign-off's port figures at most);
review rows PR-1 to PR-4 and RV-8 to RV-11. The four mutants that survive sign-off's draw on
the levels are killed by the white-box testbench (``runs/mutants.rst``), outside sign-off.

Nothing is open. RV-6 stays for the next metal-only change.

The third record of 1.5 (runs F20 and F21)
-------------------------------------------

Release 1.5 was recorded at commit e2bb532, the sources of 6a8d9b7 with the level's hand-off
moved onto OpenROAD's extraction of the final DEF, with runs F20 and F21. F20 was ``make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of
e2bb532 (185 minutes of wall time, 990 of processor time) and F21 the release bars on its build
(27 to 38 minutes each). Both gave SIGNOFF PASS for all six levels, with the figures of the
second column above, and ``make lp-handoff-corners-check`` passed at every mode and corner
(1.1 ps). Only ``lp-targets`` missed, on the insertion delay (3.605 ns in shift and 3.245 ns in
func against 3.0 ns), the one row of ``signoff/pending`` then, and ``make`` exited with status
2. CI on clean clones of e2bb532 and f60253a printed ``ci: 9 passed, 0 failed`` after 14
minutes 3 seconds and 11 minutes 58 seconds. Build L16 closes the insertion delay, and F22
replaces F20 as the release's run.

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
