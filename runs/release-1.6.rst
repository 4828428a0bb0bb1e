Release 1.6
===========

Release 1.6 of Heidelberg-MBD is commit 341cd90. It mends two faults of the RTL that both
delivered blocks carried and lays both blocks out again from the mended RTL:

- ``mbd``, the first chip's block: release 1.3's function (``rtl/`` with the patches of 1.1 and
  1.3) with the mends, laid out with the 1.0 scripts in the frozen 1.x die, with every pin where
  release 1.3's abstract has it and spare groups placed after the repair rounds. It replaces 1.3.
- ``mbd_compact_lp``, the second chip's block: the same function with the power patch, laid out in
  release 1.4's die with 1.4's pins and macro places. It replaces 1.5.

The compact derivative ``mbd_compact`` (1.4) and the ECO levels of 1.1 to 1.3 are no longer
built; they build at commit 8464596, and their configurations are kept in ``eco/``.
``runs/signoff.csv`` holds run F26's figures of ``mbd`` and run F28's of ``mbd_compact_lp``; its
rows of the retired levels are those of run F22.

Both blocks give SIGNOFF PASS with the release bars and pass every project check.
``signoff/pending`` has no rows.

The faults and their mends
--------------------------

**A named band at a level with a zero table entry.** The scheduler commits the next band at each
cut, and a band at a level whose entry is 0 gets no credit. A band named that way, because it fell
to such a level or because the reset rule named it, held every packet as long as the level lasted,
although the other band had credit. The bench run ``fade`` (after ``no_credit``) shows it on the
old RTL: 22 packets held for 20,000 core cycles, no marker, 28 errors. The pipeline model's
liveness property "no packet waits for a band that cannot carry while the other can" fails on the
old scheduler rules (start-up case, 5,019 states).

The scheduler now gives up such a band while a packet waits: in a cycle without a cut it owes a
header-only give-up marker on the other band, cut before anything else. The marker stands for the
named fragment and uses its number, and every marker on sub-6 also uses a sub-6 number and carries
it in bytes 4 to 7 of its word. A first version, whose sub-6 marker used no number, failed the
message model: a far end could take the E-band fragment cut after the marker, which arrived first,
as the named one. With the final rules both models pass (7,124,289 and 3,798,965 states), and the
message model found one more fault, in the E-band reset: after two resets seen before the first
marker could be cut, with sub-6 at a zero entry, the first marker named the E-band. A marker now
names sub-6 while another is owed. The bench's far end follows the interface document's rules 1
to 5, and ``fade`` also holds each band's marker in its FIFO while the other band goes on, so that
the far end must wait for it (8 and 39 waits).

**The counter-read handshake after a short core reset.** The core side of both counter handshakes
left a twelve-cycle stretched reset before the ring side had cleared its request toggle, so a
counter read after a four-cycle core reset could take the old toggle and its fall as two requests
and return 0. The bench run ``counter_reset`` (after ``reset_core``) places the reset at 80
offsets to the ``clk_ring`` edge, 0.5 ns apart; on the old RTL 14 of them fail. Every two-clock
FIFO and handshake (both counter handshakes, the E-band status handshake, the ingress and E-band
FIFOs) now hands its reset over by a request and acknowledge of its own: a side clears its toggle
or pointers only while the other side is sure to stay in reset, and leaves reset once the
acknowledge has fallen. The sub-6 FIFO, on a clock divided from ``clk_core``, needs none. The
constraints name the new synchronizers, and the crossing waivers name the handshake's signals.

Runs
----

Run F24 was ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from an empty build folder in a
fresh clone of 004a9ef. Its block chain was stopped once working build B2's spare groups were found
to fail the project's spare check (23 clock and repair buffers out of reach); its power-recovered
chain gave SIGNOFF PASS, but its floorplan check failed on one sub-6 read wire (565.6 um against
500 um), which builds L21 to L23 mend.

Run F26 is the block's chain of ``make signoff`` from an empty build folder in a fresh clone of
a9be800, with the lock beside it:

.. code-block:: text

   make build/eco3/src/patched
   make -o build/eco3/src/patched NUM_CORES=8 SIGNOFF_FLAGS=--record signoff-run
   make -o build/eco3/src/patched NUM_CORES=8 -k $(OWN_CHECKS)

Every step exited with status 0. The final DEF equals working build B3's byte for byte, and the
abstract and the six models equal the committed ``views/``. Run F27 is the release bars on F26's
build (``signoff run signoff/mbd.toml --release -j 4``).

Run F28 is the power-recovered level's chain from an empty build folder in a fresh clone of
341cd90, with the lock beside it:

.. code-block:: text

   make build/eco3/src/patched
   make -o build/eco3/src/patched build/compact_lp/src/patched
   make -o build/eco3/src/patched -o build/compact_lp/src/patched \
       SIGNOFF_FLAGS="--record --release" lp-signoff

Sign-off refused the two flags in one run ("CI and releases compare figures with the record; write
it in a run of its own"), so the chain's sign-off step ran nothing, and the chain was stopped. On
the same build, sign-off then ran with ``--record`` alone (``signoff run
signoff/mbd_compact_lp.toml --record -j 8``), then ``make -k`` of the level's checks
(``LP_CHECKS``), which exited with status 0, and run F29, the release bars (``--release -j 6``).
The final DEF equals working build L23's byte for byte, and the abstract and the six models equal
the committed ``views/compact_lp/``.

Commit 7f37912, after a9be800, changed the clock-tree script that every level reads (a setting
that the block leaves unset). Working build B4 laid the block out again at 341cd90's sources from
the clock-tree stage on, in the working build folder: its final DEF equals F26's byte for byte, so
F26's figures stand for the release commit. The commits after 341cd90 change documents and records
only.

Verdicts
--------

.. code-block:: text

   F26 (block chain, --record)
   SIGNOFF PASS mbd: 31 passed; not applicable: frozen, levels, record

   F27 (--release on F26's build)
   SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels

   F28 (power-recovered level, --record)
   SIGNOFF PASS mbd_compact_lp: 31 passed; not applicable: frozen, levels, record

   F29 (--release on F28's build)
   SIGNOFF PASS mbd_compact_lp: 32 passed; not applicable: frozen, levels

Figures
-------

Slack is sign-off's with its extracted parasitics and 5% OCV; the other rows are the project's
checks on the same builds. The earlier columns are the released figures of 1.3 (F12) and 1.5
(F22).

==========================================  ============  ============  ============  ============
Figure                                      1.3 (F12)     ``mbd`` 1.6   1.5 (F22)     ``lp`` 1.6
==========================================  ============  ============  ============  ============
setup, slow, func                           +0.264 ns     +0.356 ns     +0.223 ns     +0.209 ns
setup, slow, shift                          +1.447 ns     +1.062 ns     +0.953 ns     +0.524 ns
hold, fast, func / shift                    +0.063 /      +0.097 /      +0.061 /      +0.087 /
                                            +0.085 ns     +0.098 ns     +0.108 ns     +0.110 ns
hold, slow, func / shift                    +0.328 /      +0.362 /      +0.283 /      +0.324 /
                                            +0.215 ns     +0.335 ns     +0.290 ns     +0.324 ns
skew, worst (core and s6, slow)             0.296 ns      0.304 ns      0.355 ns      0.516 ns
insertion delay, worst (shift, slow)        2.916 ns      2.509 ns      2.924 ns      2.856 ns
hold-fix cells                              1.61%         1.67%         2.63%         2.61%
IR drop                                     0.088%        0.059%        0.067%        0.102%
power, sign-off, workload                   85.529 mW     86.60 mW      66.65 mW      67.19 mW
idle power, project's script                --            --            8.503 mW      8.550 mW
synthesized cells                           31,175        31,497        26,477        26,932
spare groups, worst reach                   103, 149.2    101, 145.5    105, 138.2    103, 145.4
                                            um            um            um            um
hand-off corner files against sign-off      --            2.1 ps        0.8 ps        0.9 ps
==========================================  ============  ============  ============  ============

Excerpts of the release bars' reports (``report.json``):

.. code-block:: text

   F27, mbd
     slack.setup/func/slow_1p08V_125C: pass: 0.35571 ns (at least 0), u_ring_node.g_table[6].eb_entry[15]$_SDFF_PP0_/Q to u_scheduler.reload_value[15]$_SDFFE_PP0P_/D
     slack.hold/func/fast_1p32V_m40C: pass: 0.096556 ns (at least 0), u_egress_s6.issue_binary[0]$_DFF_P_/Q to u_egress_s6.u_sram_high.u_macro/B_ADDR[0]
     slack.setup/shift/slow_1p08V_125C: pass: 1.0624 ns (at least 0), rst_core_n to u_clocking.u_core_reset_sync.stage[0]$_DFF_P_/D
     slack.hold/shift/fast_1p32V_m40C: pass: 0.09849 ns (at least 0), mac_tdata[40] to u_ingress.beat_data[40]$_DFF_P_/D
     parasitics.slow_1p08V_125C: pass: 0 of 42932 loaded nets have no or partial parasitics (unrouted or open?)
     power.total: pass: 86.6 mW on the run test=workload, mode func, corner typ_1p20V_25C
     ir.drop/VDD: pass: 0.058583 % (at most 3), 0.703 mV at clkbuf_2_1_0__00677_ (618, 831.092)
     ir.drop/VSS: pass: 0.051917 % (at most 3), 0.623 mV at rebuffer16379 (1341.58, 1016.49)
     drc.deck: pass: ran 590 KLayout rules; markers in signoff/mbd-release/drc
     lvs.top/mbd: pass: compared 182448 instances, 44441 nets and 284 ports
     antenna.nets: pass: 0 nets break an antenna rule
     rebuilt.views/mbd.lef: pass: equals build/flow/handoff/mbd.lef

   F29, mbd_compact_lp
     slack.setup/func/slow_1p08V_125C: pass: 0.2092 ns (at least 0), u_ring_node.g_table[0].eb_entry[13]$_SDFF_PP0_/Q to u_scheduler.reload_value[13]$_SDFFE_PP0P_/D
     slack.hold/func/fast_1p32V_m40C: pass: 0.086822 ns (at least 0), u_fragmenter.u_lane_eb.write_data[44]$_SDFFE_PP0P_/Q to u_egress_eb.u_sram_high.u_macro/A_DIN[12]
     slack.setup/shift/slow_1p08V_125C: pass: 0.52423 ns (at least 0), rst_mac_n to u_clocking.u_mac_reset_sync.stage[0]$_DFF_P_/D
     slack.hold/shift/fast_1p32V_m40C: pass: 0.10995 ns (at least 0), u_ingress.record_memory[55]$_DFF_P_/Q to u_ingress.record_memory[115]$_DFF_P_/SCD
     parasitics.slow_1p08V_125C: pass: 0 of 38917 loaded nets have no or partial parasitics (unrouted or open?)
     power.total: pass: 67.19 mW on the run test=workload, mode func, corner typ_1p20V_25C
     ir.drop/VDD: pass: 0.08275 % (at most 3), 0.993 mV at clkbuf_2_2__f__01006_ (79.157, 1194.03)
     ir.drop/VSS: pass: 0.1015 % (at most 3), 1.22 mV at clkbuf_2_2__f__01006_ (79.157, 1191)
     drc.deck: pass: ran 590 KLayout rules; markers in signoff/mbd_compact_lp-release/drc
     lvs.top/mbd: pass: compared 135054 instances, 40452 nets and 284 ports
     antenna.nets: pass: 0 nets break an antenna rule
     rebuilt.views/compact_lp/mbd.lef: pass: equals build/compact_lp/flow/handoff/mbd.lef

The final layouts are ``runs/images/mbd_final.png``, drawn from run F26's build with the script of
``make readme-image``, and ``runs/images/mbd_compact_lp_final.png`` (``make readme-image-lp``),
drawn from working build L23, which F28 equals.

Working builds
--------------

Each working build is the whole layout in the working build folder, judged by sign-off's slack,
electrical, clock, crossing and parasitics checks alone and by the project's clock, floorplan and
spare checks.

======  ===========================================================  ==============================
Build   Change                                                       Result
======  ===========================================================  ==============================
B1      block on the first mended RTL (82ffd5b)                      sign-off checks pass, setup
                                                                     +0.351, hold +0.060 ns
D8      derivative on 82ffd5b, no settings                           insertion 3.030 ns (shift)
D9      derivative with clk_core's port path rebuilt and scan        3.059 ns
        stops merged
D10     derivative with the merge alone                              3.083 ns; the derivative
                                                                     leaves the build
L17     power-recovered level on the final RTL                       electrical: two SRAM data
                                                                     inputs 0.660 and 0.644 ns
                                                                     against 0.595 ns
L18     slew repair at slow after the last hold stage                electrical passes, hold
                                                                     +0.022 ns
L19     slew repair before the last hold stage                       hold +0.043 ns (SRAM address)
L20     last hold stage aimed at 0.090 ns                            hold +0.084 ns; F24 repeats it
B2      block with spares ahead of the clock trees                   spare check: 23 cells out of
                                                                     reach, up to 328.8 um
B3      block with spares after the repair rounds                    every check passes; F26
                                                                     repeats it
L21     lower sub-6 macro's capture registers fenced                 read wires 329.8 um at most,
                                                                     insertion 3.110 ns
L22     clk_core and clk_s6 balanced within 0.15 ns                  3.069 ns
L23     balanced within 0.20 ns                                      2.856 ns, every check passes;
                                                                     F28 repeats it
B4      block at 341cd90's sources, from the clock trees on          final DEF equal to F26's
======  ===========================================================  ==============================

In L21 the core root carried three pads to the sub-6 branch's mean (0.344 ns); L23 keeps one. Its
skew across clk_core and clk_s6 is 0.516 ns against 0.6 ns.

What was not run or not checked
-------------------------------

The case of two E-band resets before the first marker with sub-6 at a zero entry is checked by the
message model only. The compact derivative was not signed off on the mended RTL. CI ran on clean
clones as the README states.
