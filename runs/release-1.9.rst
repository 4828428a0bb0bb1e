Release 1.9
===========

Release 1.9 of Heidelberg-MBD is commit 6d21e66. It mends the mode constraints and the hand-off flow
of both delivered blocks. Synthesis reads the constraints, so both blocks were synthesized and laid
out again from the RTL of 1.8, in the dies, pins and macro places of release 1.8:

- ``mbd``, the first chip's block, in the 1.x die with release 1.3's pins. It replaces 1.8.
- ``mbd_compact_lp``, the second chip's block, in release 1.4's die with 1.4's pins and macro
  places. It replaces 1.8.

``runs/signoff.csv`` holds run F54's figures of both blocks; its rows of the retired levels are
those of run F22. Sign-off gives SIGNOFF OPEN for both blocks (runs F55 and F56): every check passes
but the sdc check's item ``uncertainty/func``, which ``signoff/pending`` lists as a tool row. Every
project check of both chains passes.

The mends
---------

**SRAM clock pins given hold uncertainty alone.** Both mode constraints gave the sixteen SRAM clock
pins (``A_CLK`` and ``B_CLK`` of the ten SRAMs in use) 0.15 ns of hold uncertainty, for the SRAMs'
fast views at -55 C, with ``set_clock_uncertainty -hold`` alone. A pin given an uncertainty of its own
must be given both sides, so that no reader falls back on the clock's figure, or on none, for the
side left out. These were the items ``mbd:sdc:uncertainty/func``, ``mbd:sdc:uncertainty/shift``,
``mbd_compact_lp:sdc:uncertainty/func`` and ``mbd_compact_lp:sdc:uncertainty/shift``. Each pin is now
also given the setup uncertainty of the clock that reaches it: in func 0.244 ns on clk_core's pins
(the SRAM write ports of both egress pairs, the ingress pair's read ports and the four banks),
0.488 ns on the sub-6 pair's read ports, 0.240 ns on the ingress pair's write ports and 0.300 ns on
the E-band pair's read ports; in shift 1.2 ns, clk_scan's figure.

Path reports of the placed block of run F53 show the same setup uncertainty at the SRAM pins in the
layout tool's timer before and after the change, so layout timing does not move. Synthesis gave other
netlists, though (31,520 cells against 31,482 for the block, 26,845 against 26,865 for the
derivative), and so both blocks were laid out anew.

The placed block's constraint check (``flow/check.tcl``, ``make flow-checks``) records every
``set_clock_uncertainty`` and fails a pin given one side alone, a pin given a figure below that of a
clock that reaches it, and a pin that no clock reaches. On the 1.8 func constraints it names the
sixteen pins; on the new ones it passes in both modes on both levels. ``make flow-checks-fails`` must
see it fail on ``tests/cases/sram_uncertainty_broken.sed``, which gives the clk_core pins hold alone
and the clk_s6 read pins a setup figure below clk_s6's. ``make signoff`` runs the check on both
levels (``flow-checks``, ``flow-checks-fails`` and ``lp-flow-checks``).

**The stand-in for sign-off's open item.** While sign-off's ``uncertainty/func`` item stands open as
a tool row, the row covers the whole item, which also judges each func clock's own figures. Up to
commit b3c407a the stand-in held only the SRAM clock pins to the clocks that reach them: with
clk_core's setup figure lowered to 0.100 ns it gave 0 faults, so ``make signoff`` would have exited 0
with 1.2% of the clk_core period as setup uncertainty. Since 4fada16 and b3c407a the check also holds
each clock of the mode to the specification's figures: it fails a clock given no ``-setup`` or no
``-hold`` figure of its own, a setup figure below 3% of its period (to the picosecond) or a hold
figure below 0.05 ns, and, for each clock that the level's limits list for the mode, a period other
than theirs or a figure below theirs. ``make flow-checks-fails`` must see it fail on
``tests/cases/clock_uncertainty_low_func.sed`` (clk_core's setup figure 0.100 ns, clk_ring given no
setup figure, every hold figure 0.020 ns) and ``clock_uncertainty_low_shift.sed`` (every setup figure
1.000 ns), each with 0 faults at the SRAM pins. On release 1.9's placed builds the check before
4fada16 gave 0 faults on both cases and the mended one 8 and 2; on the mode constraints of both
levels it gives 0 faults in both modes (run F58). No constraint, RTL or cell changed, so the layouts
were not redone.

Sign-off's sdc check reads the setup figures given to the pins as every clock's. In runs F54 to F56
it gives clk_core, clk_eb, clk_ring, clk_s6 and clk_s6_out 0.24 ns, the figure of the two clk_mac
pins alone, and fails them against 0.244, 0.3, 1.2 and 0.488 ns, though no pin of those clocks has a
figure below its clock's and clk_ring reaches no SRAM:

.. code-block:: text

   FAIL  sdc          25 of 26 items passed
         fail uncertainty/func: clk_core setup: 0.24 ns (above 0 and at least 0.244); clk_eb setup: 0.24 ns (above 0 and at least 0.3); clk_ring setup: 0.24 ns (above 0 and at least 1.2); clk_s6 setup, clk_s6_out setup: 0.24 ns (above 0 and at least 0.488)

The item is listed in ``signoff/pending`` as a tool row, for the whole runs and for the early runs of
CI, where ordinary rows do not count; ``make flow-checks`` stands in for it. Giving every SRAM pin
1.2 ns of setup uncertainty, the largest of any func clock, would pass the check but add up to
0.96 ns to the SRAM inputs' setup checks, where the derivative's banks 2 and 3 have 0.46 and 0.63 ns
of setup slack at slow in F54 (the block's SRAM inputs at least 1.65 ns; sign-off's timer on the
hand-off netlist and SPEF); it was not done.

**Hand-off comparison that failed on other machines.** ``make signoff`` at 94fb822 failed on two other
machines in the derivative's comparison of its shift constraints at slow with the mode's own
(``corner_equal_shift_slow_1p08V_125C``). Run F53, the same ``make signoff`` on this machine, passed.
On F53's build the two sessions of that comparison were run again, each on six threads as in the
flow: endpoint ``u_parser.write_valid`` read 34.113052 ns in some sessions and 34.113068 ns in
others on the same inputs, and the hand-off slacks differed from the mode's by those 16 fs, beyond
the comparison's 1 fs, in two of four runs. The path report shows the cause: at ``_23114_`` (an
``or3``) two paths arrive 20 fs apart from startpoints with different clock paths, and which of them
the timer reports varies from session to session on several threads. On one thread every
session read 34.113068 ns, whether it timed the constraints once or again in full.

The sessions that write the hand-off constraints' slacks and those that compare other slacks with
them now run on one thread: the mode files in the layout tool, the corner files in sign-off's timer,
and their self-tests. On F53's build, two repeats of both sessions for each of the twelve corner
files of both levels gave byte-identical slack files and constraint files, and every comparison found
0 differences. The difference of one unit in run F50, which 7e77a09 allowed as print rounding, was
most likely of the same kind; F50's build was not kept, so that was not shown.

Runs
----

Run F53 is ``make signoff`` from an empty build folder in a fresh clone of 94fb822, both chains, on
this machine. Both levels gave SIGNOFF PASS, with the 15 recorded sign-off figures of each equal to
F44's and F45's, and every project check passed.

Run F54 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of
fd94b9b, with both mends, both chains. Both levels gave SIGNOFF FAIL on two checks: ``sdc`` (the item
above) and ``rebuilt``, since the new layouts' abstracts and timing models differ from the committed
ones. Every project check of both chains passed, the new constraint check and its self-test among
them, and every hand-off comparison found 0 differences. The views were then committed from F54's
builds (536d445). Runs F55 and F56 are ``signoff run signoff/mbd.toml -j 4`` and ``signoff run
signoff/mbd_compact_lp.toml -j 6`` on F54's builds at 536d445.

A CI dry run at 536d445 (a clean clone, an empty HOME) failed in ``make flow-ci``: sign-off's early
run read the uncertainty as above, and pending rows do not count in early runs. 6d21e66 adds the
early row, and a CI dry run at 6d21e66 passed ("ci: 6 passed, 0 failed").

Run F57 is ``make signoff`` from an empty build folder in a fresh clone of 38af114, after the records
above, both chains. It exits 0: both levels give SIGNOFF OPEN with the sdc item alone, every project
check passes, and the final DEFs of both levels are byte-identical to F54's.

Run F58 is ``make signoff`` from an empty build folder in a fresh clone of b3c407a, with the mended
stand-in, both chains. It exits 0: both levels give SIGNOFF OPEN with the sdc item alone (the same
text as in F54 to F57), every project check passes, the stand-in's self-test among them, and the
final DEFs of both levels are byte-identical to F54's and F57's. Sign-off's recorded figures equal
F57's but two that its own draw and the host set: the share of control mutants caught (block 90%
against 95%, derivative 95% against 90%) and the bench's simulation time. Each survivor that F58
names is one of the four mutants that ``make mutant-checks-fails``, run at b3c407a, sees fail the
white-box testbench on both levels. A CI dry run at 6e8fbf0 (a clean clone, an empty HOME) passed ("ci: 6
passed, 0 failed").

Verdicts
--------

.. code-block:: text

   F53 (block chain at 94fb822)
   SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels

   F53 (power-recovered chain at 94fb822)
   SIGNOFF PASS mbd_compact_lp: 32 passed; not applicable: frozen, levels

   F54 (block chain at fd94b9b, --record)
   SIGNOFF FAIL mbd (not signed off): 29 passed; failed: sdc, rebuilt; not applicable: frozen, levels, record

   F54 (power-recovered chain at fd94b9b, --record)
   SIGNOFF FAIL mbd_compact_lp (not signed off): 29 passed; failed: sdc, rebuilt; not applicable: frozen, levels, record

   F55 (on F54's block build at 536d445)
   SIGNOFF OPEN mbd (not signed off): 31 passed; open: sdc; not applicable: frozen, levels

   F56 (on F54's power-recovered build at 536d445)
   SIGNOFF OPEN mbd_compact_lp (not signed off): 31 passed; open: sdc; not applicable: frozen, levels

   F57 (block chain at 38af114)
   SIGNOFF OPEN mbd (not signed off): 31 passed; open: sdc; not applicable: frozen, levels

   F57 (power-recovered chain at 38af114)
   SIGNOFF OPEN mbd_compact_lp (not signed off): 31 passed; open: sdc; not applicable: frozen, levels

   F58 (block chain at b3c407a)
   SIGNOFF OPEN mbd (not signed off): 31 passed; open: sdc; not applicable: frozen, levels

   F58 (power-recovered chain at b3c407a)
   SIGNOFF OPEN mbd_compact_lp (not signed off): 31 passed; open: sdc; not applicable: frozen, levels

Figures
-------

Slack is sign-off's with its extracted parasitics and 5% OCV; the other rows are the project's
checks on the same builds. The 1.8 columns are runs F44 and F45.

==========================================  ============  ============  ============  ============
Figure                                      ``mbd`` 1.8   ``mbd`` 1.9   ``lp`` 1.8    ``lp`` 1.9
==========================================  ============  ============  ============  ============
setup, slow, func                           +0.328 ns     +0.322 ns     +0.229 ns     +0.286 ns
setup, slow, shift                          +1.362 ns     +1.035 ns     +0.951 ns     +0.989 ns
hold, fast, func / shift                    +0.094 /      +0.088 /      +0.071 /      +0.055 /
                                            +0.113 ns     +0.073 ns     +0.069 ns     +0.107 ns
hold, slow, func / shift                    +0.322 /      +0.318 /      +0.291 /      +0.272 /
                                            +0.322 ns     +0.275 ns     +0.291 ns     +0.272 ns
skew, worst                                 0.369 ns      0.392 ns      0.467 ns      0.446 ns
insertion delay, worst (shift, slow)        2.977 ns      2.675 ns      2.757 ns      2.922 ns
hold-fix cells                              1.63%         1.40%         2.22%         2.57%
IR drop                                     0.078%        0.053%        0.079%        0.063%
power, sign-off, workload                   85.83 mW      85.77 mW      67.02 mW      66.96 mW
idle power, project's script                --            --            8.382 mW      8.429 mW
synthesized cells                           31,482        31,520        26,865        26,845
spare groups, worst reach                   102, 145.5    101, 145.3    96, 142.2     104, 145.0
                                            um            um            um            um
SRAM read wire, other reads                 --            --            251.1 um      290.2 um
hand-off corner files against sign-off      2.8 ps        0.5 ps        2.8 ps        3.2 ps
==========================================  ============  ============  ============  ============

The block's latest clock arrival is 2.675 ns, at the core registers in shift at slow, 325 ps inside
the 3.0 ns target; the derivative's is 2.922 ns, also at the core registers in shift at slow, 78 ps
inside it. The block's worst skew is across clk_core and clk_s6 in shift at slow, the derivative's
too.

Excerpts of the sign-off reports (``report.json``):

.. code-block:: text

   F55, mbd
     antenna.nets: pass: 0 nets break an antenna rule
     power.total: pass: 85.77 mW on the run test=workload, mode func, corner typ_1p20V_25C
     ir.drop/VDD: pass: 0.053167 % (at most 3), 0.638 mV at hold22202 (525.796, 770.804)
     drc.deck: pass: ran 862 KLayout rules
     lvs.top/mbd: pass: compared 182197 instances, 44169 nets and 284 ports
     slack.setup/func/slow_1p08V_125C: pass: 0.32172 ns (at least 0), u_ingress.u_sram_low.u_macro/B_DOUT[28] to u_ingress.held_data[28]$_DFF_P_/D
     slack.hold/shift/fast_1p32V_m40C: pass: 0.072975 ns (at least 0), mac_tdata[55] to u_ingress.beat_data[55]$_DFF_P_/D
     sdc.uncertainty/func: fail (open): clk_core setup: 0.24 ns (above 0 and at least 0.244); clk_eb setup: 0.24 ns ...

   F56, mbd_compact_lp
     antenna.nets: pass: 0 nets break an antenna rule
     power.total: pass: 66.96 mW on the run test=workload, mode func, corner typ_1p20V_25C
     ir.drop/VSS: pass: 0.063083 % (at most 3), 0.757 mV at input18375 (66.685, 1190.49)
     drc.deck: pass: ran 862 KLayout rules
     lvs.top/mbd: pass: compared 134738 instances, 40320 nets and 284 ports
     slack.setup/func/slow_1p08V_125C: pass: 0.28632 ns (at least 0), u_ring_node.g_table[6].s6_entry[18]$_SDFF_PP0_/Q to u_scheduler.reload_value[38]$_SDFFE_PP0P_/D
     slack.hold/func/fast_1p32V_m40C: pass: 0.054837 ns (at least 0), u_egress_eb.issue_binary[2]$_DFFE_PP_/Q to u_egress_eb.u_sram_low.u_macro/B_ADDR[2]
     sdc.uncertainty/func: fail (open): clk_core setup: 0.24 ns (above 0 and at least 0.244); clk_eb setup: 0.24 ns ...

Excerpts of run F58's reports (``report.json``), on the layouts of F54:

.. code-block:: text

   F58, mbd
     slack.setup/func/slow_1p08V_125C: pass: 0.32172 ns (at least 0), u_ingress.u_sram_low.u_macro/B_DOUT[28] to u_ingress.held_data[28]$_DFF_P_/D
     slack.hold/shift/fast_1p32V_m40C: pass: 0.072975 ns (at least 0), mac_tdata[55] to u_ingress.beat_data[55]$_DFF_P_/D
     mutants.control: pass: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
     rebuilt.views/mbd_func_fast_1p32V_m40C.lib: pass: 0 entries differ from build/flow/handoff/mbd_func_fast_1p32V_m40C.lib
     sdc.uncertainty/func: fail (open): clk_core setup: 0.24 ns (above 0 and at least 0.244); clk_eb setup: 0.24 ns ...

   F58, mbd_compact_lp
     slack.setup/func/slow_1p08V_125C: pass: 0.28632 ns (at least 0), u_ring_node.g_table[6].s6_entry[18]$_SDFF_PP0_/Q to u_scheduler.reload_value[38]$_SDFFE_PP0P_/D
     slack.hold/func/fast_1p32V_m40C: pass: 0.054837 ns (at least 0), u_egress_eb.issue_binary[2]$_DFFE_PP_/Q to u_egress_eb.u_sram_low.u_macro/B_ADDR[2]
     mutants.control: pass: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
     rebuilt.views/compact_lp/mbd.lef: pass: equals build/compact_lp/flow/handoff/mbd.lef
     sdc.uncertainty/func: fail (open): clk_core setup: 0.24 ns (above 0 and at least 0.244); clk_eb setup: 0.24 ns ...

   F58, make flow-checks and make lp-flow-checks (placed block of each level)
     uncertainty: 6 clocks held to the specification's figures, 0 faults at the clocks      (func)
     uncertainty: 2 clocks held to the specification's figures, 0 faults at the clocks      (shift)

The final layouts are ``runs/images/mbd_final.png`` and ``runs/images/mbd_compact_lp_final.png``,
drawn from run F54's build with the scripts of ``make readme-image`` and ``make readme-image-lp``.

What was not run or not checked
-------------------------------

The release bars (``--release``) were not run, since they allow no open item and the sdc item is
open. The bench, coverage and mutant checks ran in sign-off on the unchanged RTL. The protocol models
were not run again: the RTL is that of 1.8. Whether sign-off's sdc check reads pin uncertainties as
every clock's in all cases, or only here, was not probed: the check is sign-off's, and only its
report on these constraints was read. That the layouts of another machine equal this machine's is
not shown (``doc/weaknesses.rst``). The constraint check that stands in for the open item
reads the uncertainty figures as the constraints' ``set_clock_uncertainty`` commands give them; it
does not read back the figure that a timer applies on each path.
