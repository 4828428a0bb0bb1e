Release 1.8
===========

Release 1.8 of Heidelberg-MBD is commit 7e77a09. It mends a fault of the scheduler that both
delivered blocks carried and lays both blocks out again from the mended RTL, in the dies, pins and
macro places of release 1.7:

- ``mbd``, the first chip's block, in the 1.x die with release 1.3's pins. It replaces 1.7.
- ``mbd_compact_lp``, the second chip's block, in release 1.4's die with 1.4's pins and macro
  places. It replaces 1.7.

``runs/signoff.csv`` holds run F44's figures of ``mbd`` and run F45's of ``mbd_compact_lp``; its
rows of the retired levels are those of run F22. Both blocks give SIGNOFF PASS with the release
bars and pass every project check. ``signoff/pending`` has no rows.

The fault and its mend
----------------------

**Reset markers without bound.** Every reset marker is a header word on sub-6 and took 8 bytes of
sub-6 frame spare, with nothing to bound it within a frame. The 16-bit spare is built from the
22-bit frame spare, so once frame spare fell below -32,768 bytes the spare wrapped to a large
positive value, and sub-6 was cut whole packets that it had no credit for, more than its egress
FIFO holds. The new bench run ``marker_flood`` (after ``reset_eb`` and ``owed_markers``) sends
4,200 E-band resets, each low for 5 to 6 and high for 17 to 19 ``clk_eb`` cycles, within one sub-6
frame of 8 bytes of credit, with the E-band at a level of 4 bytes so that sub-6 is named. It then
offers six packets of 1,000 to 2,500 bytes, checks that nothing leaves before the next sub-6 frame
start, and that every packet leaves after it.

On the RTL of 1.7 the run fails in sign-off's bench at commit 1087481, where ``signoff/pending``
listed it, at the scheduler's check of frame spare below -4,096 bytes. With the RTL's checks left
out of the simulation (``SYNTHESIS`` defined) the same run gives 18 errors: sub-6 takes 849 words
before its frame start, fragments arrive with wrong padding bytes and numbers after the egress FIFO
overflows, and four packets are lost.

The scheduler now holds frame spare and spare at or above -32,768 bytes when a header-only marker
is cut, on either band, and its simulation check is of that floor. A band at the floor is far below
the 8 bytes that a cut needs, and its next reload sets its frame spare from the table again. Both
levels' configurations plant the unbounded marker as a fault that ``marker_flood`` must fail. The
plan (section "Scheduler"), the interface document (sections "E-band reset" and "Named band that
cannot carry") and the review table (row DF-5) state the floor.

Runs
----

Run F42 was ``make signoff`` from an empty build folder in a fresh clone of 14a39db (F43 its
power-recovered chain). The block's chain was stopped during the DRC, after these fails:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer15984/X 345.3 fF (at most 300)
   FAIL  clocks       20 of 22 items passed
         fail slew/func/typ_1p20V_25C: 182.79 ps (at most 150), u_packet_buffer.bank_output[119]$_DFF_P_/CLK; 21 of 6921 pins over

The tree builder had split clk_core's root at its mux into two buffers, and the balancing of
clk_core against clk_s6 padded only one of them. The core registers then spread from 2.157 to
3.114 ns at the slow corner (skew 1.018 ns), and the SRAM clock advance fed bank 1's clock buffer
from a leaf 325 um away, whose registers' clock pins slewed. Since 6d2f29e the pads go in front of
every buffer on the earlier domain's mux net. F43 had the same split: setup -0.247 ns at slow,
clk_core's port registers 0.604 ns apart against 0.5 ns, and clock-pin slew 154.61 ps at typical.

The working builds that followed each laid out one level from the mended trees and were judged by
sign-off's slack, electrical, clocks and parasitics checks alone and by the project's clock,
hold-cell and outline checks (``make targets``, ``make lp-targets``):

=====  =======  =====================================================  ====================================
Build  Level    Change                                                 Outcome
=====  =======  =====================================================  ====================================
B5     block    pads in front of every root buffer                     skew 0.288 ns, insertion 2.879 ns,
                                                                       setup +0.328 ns, hold +0.094 ns
L24    derived  the same                                               insertion 3.136 ns func, 3.314 ns
                                                                       shift, over 3.0 ns
L25    derived  core mux held midway towards the sub-6 registers       insertion 2.867 ns, skew 0.632 ns,
                                                                       clock-pin slew 242 ps at typical
L27    derived  banks' clock advance 0.20 ns, clk_s6_out's driver      skew 0.496 ns, insertion 2.766 ns;
                moved to its leaf                                      timing models 0.25 ns off flat
L28    derived  the driver back at the port, a buffer at the leaf      skew 0.467 ns, insertion 2.757 ns,
                                                                       setup +0.229 ns, hold +0.069 ns
=====  =======  =====================================================  ====================================

In L24 the tree builder had put the core mux, which is also where the way into clk_s6 starts,
1,300 um from the sub-6 registers, and they came 0.57 ns after the core ones. Trials of the clock
tree stage alone on L24's placement compared four ways to shorten that way. The divider and the
sub-6 mux moved to the sub-6 registers, clocked through a buffer and a repeater, brought the sub-6
registers only from 3.041 to 2.956 ns. Holding the core mux at 1550, 700 um gave a latest arrival
of 2.734 ns, at 1485, 516 um (midway between the mean places of the sub-6 egress registers and the
other registers) 2.595 ns, and at 1605, 551 um (midway between the clock domains' register means)
2.828 ns. The level now holds the mux at 1485, 516 um. In L25 the earliest sink was bank 0's
clock pin, advanced 0.25 ns, and the leaf that fed clk_s6_out's driver at the port drove the wire
to it. With the driver moved to the leaf (L27) the timing models read clk_s6_out's latency 0.25 ns
longer than the flat block (2.692 against 2.440 ns at slow) and the hand-off check failed, so in
L28 the driver stays at the port and a buffer at the leaf takes the wire. Build L26 was stopped at
its clock tree stage.

Run F44 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of
1c740b8, with the lock beside it: F44 is its chain of ``mbd`` and F45 its chain of
``mbd_compact_lp``. Runs F46 and F47 are the release bars on their builds (``signoff
run signoff/mbd.toml --release -j 4`` and ``signoff run signoff/mbd_compact_lp.toml --release -j 6``)
at fde51df, the commit that holds F44's ``runs/signoff.csv``. The final DEFs of F44 and F45 equal
those of B5 and L28 byte for byte.

Every project check of both chains passed but one, the block's ``handoff-corners-check``. Its func
file at the slow corner read the MAC ports up to 15.2 ps from sign-off, against 5 ps:

.. code-block:: text

   FAIL mac_tdata[58] max: -0.0152 ns from sign-off's 2.7599 ns with sign-off's parasitics, more than 0.005 ns
   FAIL mac_tdata[58] min: +0.0138 ns from sign-off's 0.7936 ns with sign-off's parasitics, more than 0.005 ns

The file was written in the layout tool's session, whose copy of sign-off's port budget helper
takes rising-edge flops alone. It counted ``clk_mac`` from ``u_ingress.write_gray[2]``, while
sign-off, whose helper counts latch enables among the register clock pins, counted from lockup
latch ``scan_lockup_0_1``, 15 ps earlier. Both extractions give the same arrivals at both pins. Since
043153a each corner's file is written, and compared with the mode's own constraints, in sign-off's
timer on the hand-off netlist and that corner's hand-off SPEF. Runs F48 and F49 are ``make
handoff-corners-check handoff-corners-check-fails`` and ``make lp-handoff-corners-check`` on F44's
and F45's builds with those scripts: every file of both levels comes within 2.8 ps of sign-off
(``ring_in_valid`` and ``ring_in_data[11]`` in shift at slow), and the self-test still fails its
bad inputs.

Run F50 is ``make signoff`` from an empty build folder in a fresh clone of 72f4b53, the first commit
with those scripts and the rebuilt views (F51 its power-recovered chain). Both give SIGNOFF PASS
with every check that the release bars hold (32 passed; not applicable: frozen, levels), and their
final DEFs equal those of F44 and F45 byte for byte. Every project check of both chains passed but
one comparison of the block's fast func file with the mode's own constraints:

.. code-block:: text

   FAIL end u_scheduler.g_reload[0].level_entry[4]$_SDFF_PP0_/D fast max: 1.406896 ns with the mode's constraints, 1.406897 ns with the hand-off's
   handoff sdc: 29881 slacks compared, 542 of them at ports, 1 differ

Both slacks are written to 1 fs, and the comparison allows one unit since 7e77a09. Release 1.9's
record gives the likely cause, a near-tie that sessions on several threads settle differently, and
runs both sessions on one thread. Run F52 is ``make handoff-corners-check handoff-corners-check-fails``
at 7e77a09 on F50's build: every file of the block comes within 2.8 ps of sign-off, every
comparison with the mode's constraints finds 0 differences, and the self-test fails each bad input.

Verdicts
--------

.. code-block:: text

   F44 (block chain, --record)
   SIGNOFF PASS mbd: 31 passed; not applicable: frozen, levels, record

   F45 (power-recovered chain, --record)
   SIGNOFF PASS mbd_compact_lp: 31 passed; not applicable: frozen, levels, record

   F46 (--release on F44's build)
   SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels

   F47 (--release on F45's build)
   SIGNOFF PASS mbd_compact_lp: 32 passed; not applicable: frozen, levels

   F50 (block chain at 72f4b53)
   SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels

   F51 (power-recovered chain at 72f4b53)
   SIGNOFF PASS mbd_compact_lp: 32 passed; not applicable: frozen, levels

Figures
-------

Slack is sign-off's with its extracted parasitics and 5% OCV; the other rows are the project's
checks on the same builds. The 1.7 columns are runs F38 and F39.

==========================================  ============  ============  ============  ============
Figure                                      ``mbd`` 1.7   ``mbd`` 1.8   ``lp`` 1.7    ``lp`` 1.8
==========================================  ============  ============  ============  ============
setup, slow, func                           +0.407 ns     +0.328 ns     +0.295 ns     +0.229 ns
setup, slow, shift                          +1.068 ns     +1.362 ns     +1.185 ns     +0.951 ns
hold, fast, func / shift                    +0.059 /      +0.094 /      +0.082 /      +0.071 /
                                            +0.104 ns     +0.113 ns     +0.111 ns     +0.069 ns
hold, slow, func / shift                    +0.317 /      +0.322 /      +0.284 /      +0.291 /
                                            +0.317 ns     +0.322 ns     +0.284 ns     +0.291 ns
skew, worst                                 0.353 ns      0.369 ns      0.453 ns      0.467 ns
insertion delay, worst (shift, slow)        2.703 ns      2.977 ns      2.911 ns      2.757 ns
hold-fix cells                              1.78%         1.63%         2.67%         2.22%
IR drop                                     0.051%        0.078%        0.073%        0.079%
power, sign-off, workload                   85.76 mW      85.83 mW      66.96 mW      67.02 mW
idle power, project's script                --            --            8.200 mW      8.382 mW
synthesized cells                           31,500        31,482        26,913        26,865
spare groups, worst reach                   103, 145.2    102, 145.5    99, 149.7     96, 142.2
                                            um            um            um            um
hand-off corner files against sign-off      2.4 ps        2.8 ps        0.7 ps        2.8 ps
==========================================  ============  ============  ============  ============

The block's worst skew is in clk_mac at slow and its latest arrival, 2.977 ns, at the E-band
registers in shift, 23 ps inside the 3.0 ns target (``doc/weaknesses.rst``). The derivative's
worst spare reach has 7.8 um of margin, against 0.3 um in 1.7.

Excerpts of the release bars' reports (``report.json``):

.. code-block:: text

   F46, mbd
     antenna.nets: pass: 0 nets break an antenna rule
     power.total: pass: 85.83 mW on the run test=workload, mode func, corner typ_1p20V_25C
     ir.drop/VSS: pass: 0.077583 % (at most 3), 0.931 mV at hold22782 (1355.48, 1017.03)
     drc.deck: pass: ran 590 KLayout rules
     lvs.top/mbd: pass: compared 182466 instances, 44499 nets and 284 ports
     slack.setup/func/slow_1p08V_125C: pass: 0.32849 ns (at least 0), u_ingress.record_memory[8][3]$_DFFE_PP_/Q to u_ingress.head[3]$_DFFE_PP_/D
     slack.hold/func/fast_1p32V_m40C: pass: 0.094313 ns (at least 0), u_parser.write_data[12]$_DFFE_PP_/Q to u_packet_buffer.u_bank3.u_macro/A_DIN[12]
     faults.marker_floor_eco3: pass: caught by bench:run/test=reset_eb+owed_markers+marker_flood: %Error: mbd_scheduler.sv:601: Assertion failed in mbd_tb.dut.u_scheduler.g_band[1]: band 1 frame spare be

   F47, mbd_compact_lp
     antenna.nets: pass: 0 nets break an antenna rule
     power.total: pass: 67.02 mW on the run test=workload, mode func, corner typ_1p20V_25C
     ir.drop/VDD: pass: 0.079083 % (at most 3), 0.949 mV at hold20984 (57.09, 1186.75)
     drc.deck: pass: ran 590 KLayout rules
     lvs.top/mbd: pass: compared 135027 instances, 40178 nets and 284 ports
     slack.setup/func/slow_1p08V_125C: pass: 0.22926 ns (at least 0), u_ring_node.g_table[9].s6_entry[2]$_SDFF_PP0_/Q to u_scheduler.reload_value[22]$_SDFFE_PP0P_/D
     slack.hold/shift/fast_1p32V_m40C: pass: 0.068801 ns (at least 0), u_egress_s6.taken_gray[5]$_DFF_P_/Q to u_egress_s6.g_taken_pointer_sync[5].u_sync.stage[0]$_DFF_P_/D
     faults.marker_floor_lp: pass: caught by bench:run/test=reset_eb+owed_markers+marker_flood: %Error: mbd_scheduler.sv:625: Assertion failed in mbd_tb.dut.u_scheduler.g_band[1]: band 1 frame spare belo

The final layouts are ``runs/images/mbd_final.png`` and ``runs/images/mbd_compact_lp_final.png``,
drawn from run F44's build with the scripts of ``make readme-image`` and ``make readme-image-lp``.

What was not run or not checked
-------------------------------

The protocol models were not run again: their scheduler rules are unchanged, and the pipeline model
leaves out the floor of frame spare, which lies far outside its scaled range. No bench run takes the
E-band's frame spare to the floor; the E-band's give-up markers use the same logic as sub-6's reset
markers. The trials of the clock tree stage were judged on placement wires only, and only the place
chosen was laid out to the end.
