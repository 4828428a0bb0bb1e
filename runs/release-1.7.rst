Release 1.7
===========

Release 1.7 of Heidelberg-MBD is commit 1540a36. It mends a fault of the scheduler that both
delivered blocks carried and lays both blocks out again from the mended RTL, in the dies, pins and
macro places of release 1.6:

- ``mbd``, the first chip's block, in the 1.x die with release 1.3's pins. It replaces 1.6.
- ``mbd_compact_lp``, the second chip's block, in release 1.4's die with 1.4's pins and macro
  places. It replaces 1.6.

``runs/signoff.csv`` holds run F38's figures of ``mbd`` and run F39's of ``mbd_compact_lp``; its
rows of the retired levels are those of run F22. Both blocks give SIGNOFF PASS with the release
bars and pass every project check. ``signoff/pending`` has no rows.

The fault and its mend
----------------------

**A named band at a level whose entry is 1 to 7 bytes.** Release 1.6 left a band at a level whose
payload table entry is 0 out of the choice and gave it up when it was named. A cut needs 8 bytes
of frame spare, so a band at a level of 1 to 7 bytes can carry nothing either, but it was neither
left out nor given up, and it held every waiting packet for as long as the level lasted. The
bench run ``fade_short`` is the ``fade`` run with the faded level's entry at 4 bytes, chained after
it. On the RTL of 1.6 it fails with 12 errors in the simulator (23 or 24 packets held for 20,000
core cycles on either band, no give-up marker) and with 31 in sign-off's bench run
``test=no_credit+fade+fade_short`` at commit 45247d3, where ``signoff/pending`` listed it. The
scheduler now sets its "level empty" flag for any entry below 8 bytes (``level_entry[19:3] ==
0``), so the choice and the give-up treat such a level as one of 0. Both levels' configurations
plant the old rule as a fault that ``fade_short`` must fail, and the pipeline model's third level
now has an entry of 4 bytes, with a band carrying only at 8 bytes or more.

**The owed-marker case on the bench.** The message model's case of several E-band resets seen
before the first reset marker can be cut, with sub-6 at a level whose entry is 0, had no bench
test. The new run ``owed_markers`` (after ``reset_eb``) reaches it through the ports: the sub-6
framer holds ``s6_tready`` low while 300 packets of 1 to 4 bytes fill the sub-6 FIFO, sub-6 falls
to a level of 0, and two, three and four short E-band resets follow. It sees 2, 3 and 3 markers,
and every later packet is delivered. With the marker rule before 1.6 (no branch that names sub-6
while another marker is owed) the far end meets a marker with an E-band number far below the
expected one, and the run fails with 9 errors; sign-off plants that rule as a fault on both levels.

**A fragile check in ``fade``.** Chained after ``no_credit`` and ``fade``, ``fade_short`` first
failed its held E-band marker part in sign-off's bench: sub-6 had run short of frame spare at the
moment its level fell, the chain had named the E-band, and no give-up came. The part now gives
sub-6 more credit than a frame uses, so that sub-6 is named whenever its level falls, and the
held-marker counts are taken per run.

The interface document now gives the edges at which a frame start can be missed after each reset
and the edges at which ``clk_s6_out`` stops and restarts in a core reset, each derived from the RTL
with every synchronizer taking its input a cycle late and checked in simulation.

Runs
----

Run F30 was ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from an empty build folder in a
fresh clone of 1c0b36d (F31 its power-recovered chain). It was stopped during the DRC. Three causes
had failed checks by then: the fragile ``fade`` part above (bench, coverage, gatesim and mutants),
the committed views of 1.6 (rebuilt), and one net of the block (parasitics):

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 42979 loaded nets have no or partial parasitics
         (unrouted or open?): spare_g97_tie_3

LVS passed on the same build. The net's DEF paths began with two Metal2 patches and a Metal2
segment whose start joins the rest only through a path listed later, so OpenROAD's DEF reader,
which sign-off's extraction uses, left the spare flop's clock pin out of the net (review row RV-8).
Run F32 (chain at a11d6bc, F33 its power-recovered chain) routed the net again alone, as the
compact derivative's run D7 had done, and the router gave it the same wiring. The block's flow now
reads its final DEF back and writes the paths of every split net as a tree grown from a pin, as the
power-recovered level's does since 1.5, and ``make readback`` requires every net whole. The reroute
stage was reverted. F32 also failed two project checks: the spare check counted the router's
antenna diode on port net ``scan_in[2]`` (199.9 um from the nearest group) as a logic cell, and the
block's func constraints at the slow corner read ``scan_out[1]`` 7.8 ps from sign-off against
5 ps. Diodes are no logic cells, so the spare check now leaves them out. The block's hand-off
parasitics are now OpenROAD's extraction of the final DEF, as the power-recovered level's are, and
every corner's file then comes within 2.4 ps. Run F34 (chain at 06689dd, F35 its power-recovered
chain) was stopped during the DRC once the diode miss was known, and run F36 (chain at e8b3201, F37 its power-recovered chain)
gave SIGNOFF PASS on both levels with ``--record`` and failed only the block's hand-off corner
check. Its hand-off, rebuilt on the read-back parasitics at 4229a41, gave the views committed in
1540a36.

Run F38 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of
1540a36, with the lock beside it: F38 is its chain of ``mbd`` and F39 its chain of
``mbd_compact_lp``. Runs F40 and F41 are the release bars on their builds (``signoff run
signoff/mbd.toml --release -j 4`` and ``signoff run signoff/mbd_compact_lp.toml --release -j 6``)
at 4e7f495, the commit that holds F38's ``runs/signoff.csv``. The final DEFs of F38 and F39 equal
those of F36 and F37 byte for byte.

Every project check of both chains passed but one self-test, ``handoff-corners-check-fails``. Its
wrong-corner case read the fast shift file at the slow corner, and on this build that file came
within 2.9 ps of sign-off, because the scan references of both files lie near the register mean at
slow, so the case no longer failed. The case now reads the fast func file at slow (33.4 ps off at
``eb_tready``, commit 25bbdc9), and ``make handoff-corners-check-fails`` then passed on F38's
build. The check itself and the six files are unchanged.

Verdicts
--------

.. code-block:: text

   F38 (block chain, --record)
   SIGNOFF PASS mbd: 31 passed; not applicable: frozen, levels, record

   F39 (power-recovered chain, --record)
   SIGNOFF PASS mbd_compact_lp: 31 passed; not applicable: frozen, levels, record

   F40 (--release on F38's build)
   SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels

   F41 (--release on F39's build)
   SIGNOFF PASS mbd_compact_lp: 32 passed; not applicable: frozen, levels

Figures
-------

Slack is sign-off's with its extracted parasitics and 5% OCV; the other rows are the project's
checks on the same builds. The 1.6 columns are runs F26 and F28.

==========================================  ============  ============  ============  ============
Figure                                      ``mbd`` 1.6   ``mbd`` 1.7   ``lp`` 1.6    ``lp`` 1.7
==========================================  ============  ============  ============  ============
setup, slow, func                           +0.356 ns     +0.407 ns     +0.209 ns     +0.295 ns
setup, slow, shift                          +1.062 ns     +1.068 ns     +0.524 ns     +1.185 ns
hold, fast, func / shift                    +0.097 /      +0.059 /      +0.087 /      +0.082 /
                                            +0.098 ns     +0.104 ns     +0.110 ns     +0.111 ns
hold, slow, func / shift                    +0.362 /      +0.317 /      +0.324 /      +0.284 /
                                            +0.335 ns     +0.317 ns     +0.324 ns     +0.284 ns
skew, worst (core and s6, slow)             0.304 ns      0.353 ns      0.516 ns      0.453 ns
insertion delay, worst (shift, slow)        2.509 ns      2.703 ns      2.856 ns      2.911 ns
hold-fix cells                              1.67%         1.78%         2.61%         2.67%
IR drop                                     0.059%        0.051%        0.102%        0.073%
power, sign-off, workload                   86.60 mW      85.76 mW      67.19 mW      66.96 mW
idle power, project's script                --            --            8.550 mW      8.200 mW
synthesized cells                           31,497        31,500        26,932        26,913
spare groups, worst reach                   101, 145.5    103, 145.2    103, 145.4    99, 149.7
                                            um            um            um            um
hand-off corner files against sign-off      2.1 ps        2.4 ps        0.9 ps        0.7 ps
==========================================  ============  ============  ============  ============

The block's fast-corner hold in func is +0.059 ns, above the 0.050 ns aim, on an SRAM data input
(``u_parser.write_data[33]`` to ``u_packet_buffer.u_bank2.u_macro/A_DIN[33]``); in 1.6 it was
+0.097 ns.

Excerpts of the release bars' reports (``report.json``):

.. code-block:: text

   F40, mbd
     antenna.nets: pass: 0 nets break an antenna rule
     power.total: pass: 85.76 mW on the run test=workload, mode func, corner typ_1p20V_25C
     ir.drop/VDD: pass: 0.050667 % (at most 3), 0.608 mV at hold21290 (233.956, 770.804)
     ir.drop/VSS: pass: 0.051 % (at most 3), 0.612 mV at clkbuf_leaf_87__00642_ (149.456, 835.074)
     drc.deck: pass: ran 590 KLayout rules; markers in signoff/mbd-release/drc
     lvs.top/mbd: pass: compared 182278 instances, 44514 nets and 284 ports
     parasitics.slow_1p08V_125C: pass: 0 of 42979 loaded nets have no or partial parasitics (unrouted or open?)
     slack.setup/func/slow_1p08V_125C: pass: 0.40662 ns (at least 0), u_ring_node.g_table[8].s6_entry[15]$_SDFF_PP0_/Q to u_scheduler.reload_value[35]$_SDFFE_PP0P_/D
     slack.hold/func/fast_1p32V_m40C: pass: 0.058665 ns (at least 0), u_parser.write_data[33]$_DFFE_PP_/Q to u_packet_buffer.u_bank2.u_macro/A_DIN[33]
     slack.setup/shift/slow_1p08V_125C: pass: 1.0684 ns (at least 0), rst_core_n to u_clocking.u_core_reset_sync.stage[0]$_DFF_P_/D
     slack.hold/shift/fast_1p32V_m40C: pass: 0.10403 ns (at least 0), u_descriptor_queue.read_value[2][17]$_SDFF_PP0_/Q to u_descriptor_queue.g_entry[44].value[14]$_SDFF_PP0_/SCD
     rebuilt.views/mbd.lef: pass: equals build/flow/handoff/mbd.lef
     faults.entry_zero_only_eco3: pass: caught by bench:run/test=no_credit+fade+fade_short: BENCH FAIL: 31 errors, after: ERROR 934246.469 ns: block did not drain: 22 packets outstanding, E-
     faults.marker_owed_rule_eco3: pass: caught by bench:run/test=reset_eb+owed_markers: BENCH FAIL: 10 errors, after: ERROR 565865.000 ns: sub-6 marker 258 seq 16 len 0 first 1 last 1 next E

   F41, mbd_compact_lp
     antenna.nets: pass: 0 nets break an antenna rule
     power.total: pass: 66.96 mW on the run test=workload, mode func, corner typ_1p20V_25C
     ir.drop/VDD: pass: 0.07275 % (at most 3), 0.873 mV at input18458 (64.996, 1187.23)
     ir.drop/VSS: pass: 0.062417 % (at most 3), 0.749 mV at clkbuf_5_4__f__00658_ (774.96, 910.59)
     drc.deck: pass: ran 590 KLayout rules; markers in signoff/mbd_compact_lp-release/drc
     lvs.top/mbd: pass: compared 135030 instances, 40509 nets and 284 ports
     parasitics.slow_1p08V_125C: pass: 0 of 39026 loaded nets have no or partial parasitics (unrouted or open?)
     slack.setup/func/slow_1p08V_125C: pass: 0.29528 ns (at least 0), u_descriptor_queue.head_length[7]$_SDFFE_PP0P_/Q to u_scheduler.next_band$_SDFFE_PP0P_/D
     slack.hold/func/fast_1p32V_m40C: pass: 0.082093 ns (at least 0), u_egress_eb.write_binary[6]$_DFFE_PP_/Q to u_egress_eb.u_sram_high.u_macro/A_ADDR[6]
     slack.setup/shift/slow_1p08V_125C: pass: 1.1849 ns (at least 0), rst_mac_n to u_clocking.u_mac_reset_sync.stage[0]$_DFF_P_/D
     slack.hold/shift/fast_1p32V_m40C: pass: 0.11118 ns (at least 0), u_ingress.record_memory[130]$_DFF_P_/Q to u_ingress.record_memory[148]$_DFF_P_/SCD
     rebuilt.views/compact_lp/mbd.lef: pass: equals build/compact_lp/flow/handoff/mbd.lef
     faults.entry_zero_only_lp: pass: caught by bench:run/test=no_credit+fade+fade_short: BENCH FAIL: 31 errors, after: ERROR 934246.469 ns: block did not drain: 22 packets outstanding, E-
     faults.marker_owed_rule_lp: pass: caught by bench:run/test=reset_eb+owed_markers: BENCH FAIL: 10 errors, after: ERROR 565865.000 ns: sub-6 marker 258 seq 16 len 0 first 1 last 1 next E

The final layouts are ``runs/images/mbd_final.png`` and ``runs/images/mbd_compact_lp_final.png``,
drawn from run F38's build with the scripts of ``make readme-image`` and ``make readme-image-lp``.

Models
------

``make model`` passes: the message model with 7,124,289 states in 37 s, the pipeline model with its
level of 4 bytes with 4,936,531 states in 206 s, and its sub-6 unused variant with 113,091 states.
The pipeline model was not run with the old rule at the level of 4 bytes; the bench run and
sign-off's planted fault show that case.

What was not run or not checked
-------------------------------

The old marker rule was checked against ``owed_markers`` by sign-off's planted fault and in the
simulator, not in the message model again. CI ran on clean clones of 1540a36 and 25bbdc9 as the README
states. The effect of more than 512 E-band resets without a sub-6 frame start on the sub-6 frame
spare was not analysed (``doc/weaknesses.rst``).
