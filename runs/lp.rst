Power recovery (runs L1 to L16, F16 to F23)
===========================================

Release 1.5 is the compact derivative with its power recovered, built from RTL as the level
``mbd_compact_lp`` in release 1.4's die, with 1.4's pins, supply pins, grid and macro places
kept exactly. The function is release 1.3's at every port and ring register. The changes are
clock gating in synthesis, one RTL patch (``eco/lp/rtl.patch``) and a few layout settings of
the level. This record gives the breakdown of 1.4 that the work started from, each step with
what it saved and cost, and the figures of 1.5 beside 1.4's.

All power figures here are estimates at the typical corner (1.20 V, 25 C) on the kit's typical
views, with the routed block's typical SPEF from the layout tool's own extraction and the
functional constraints. They come from ``flow/power_breakdown.tcl`` unless they are marked as
sign-off's.

How power is measured
---------------------

``make compact-power`` and ``make lp-power`` run each routed netlist through two workloads in
the simulator and dump the activity of every cell pin, then split the power of the dump by group
and by unit:

- Peak is the locked bench's sustained run (``+test=workload``), the run that sign-off's power
  check uses, dumped whole (404 us, about 49,650 core cycles).
- Idle is ``tb/mbd_idle_tb.sv``: the block powered up and configured as in the sustained run,
  both framers ready and frame starts arriving, 32 packets of 256 bytes sent and drained to the
  last fragment, then 12,000 core cycles with no MAC traffic. Only those 12,000 cycles are
  dumped. The bench checks every fragment, that no port moves data in the window and that frame
  starts keep arriving, and reads the counters afterwards.

The SRAMs are split by taking the activity off one pin class at a time (data inputs, then the
clock, then address and control), and the registers' clock pins by taking it off their data,
scan and output pins. The script stops unless 95% of the pins and every SRAM and clock gate input
take their activity from the dump, and ``make lp-power-breakdown-fails`` sees it stop on a
missing dump, a file that is no dump and a scope that names nothing.

On release 1.4's database this script gives 77.38 mW at peak, where sign-off's power check gives
85.782 mW. The SRAM, clock tree, gate and logic groups agree within 2% instance by instance. The
registers differ (14.37 against 22.94 mW, the switching part equal and the internal part 1.5
times as high in sign-off's), so the script reads low on registers. Both databases are measured
alike, and the peak target is judged by sign-off's figure alone.

Release 1.4's breakdown (run L1)
--------------------------------

L1 is release 1.4 rebuilt from this session's clean build of the release's sources (``make
compact-final``); its abstract equals the committed one and sign-off's power check repeats
F14's 85.782 mW.

========================  ==========  ==========
Group                     Peak (mW)   Idle (mW)
========================  ==========  ==========
SRAM data inputs          3.180       0.333
SRAM clock pins           45.717      0.174
SRAM address, control     0.057       0.000
SRAM outputs, leakage     0.075       0.003
clock tree buffers        9.005       7.671
clock gates (82)          0.111       0.104
register clock pins       10.182      8.179
register data             4.184       0.527
combinational logic       4.067       0.397
hold-fix cells            0.794       0.327
spares, fillers, leakage  0.005       0.005
total                     77.376      17.719
========================  ==========  ==========

By unit the peak goes mostly to the SRAM owners (ingress 22.7 mW, packet buffer 20.1, E-band
egress 13.3), and the idle power to the clock network of every unit: the ingress 3.7 mW, the
top-level tree 3.2, the scheduler 2.5, the ring node and the packet buffer 1.7 each. At idle
89% of the power is the clock tree and the register clock pins, since most of the 6,856
registers are clocked every cycle whether they load or not. Three lines answer most of the
peak: the SRAM clock pins, whose energy depends on the enables (an idle single-port bank has
``A_REN`` high), the SRAM data inputs (one write bus to four banks, PR-1) and the register
clock pins.

Recovery steps
--------------

=====  =========================================  ==========  ==========  =========  =======  ====================
Run    Step                                       Idle (mW)   Peak (mW)   Gates      Gated    Timing
=====  =========================================  ==========  ==========  =========  =======  ====================
L1     release 1.4                                17.719      77.376      82         --       +0.383 / +0.096
L2     clock gating by synthesis, 1.3's RTL       14.622      74.124      418        63.5%    met in the layout
L3     RTL patch, first part                      10.107      64.283      563        74.7%    +0.144 / -0.046
L4     bank clock advance, fences, repair         10.591      63.781      563        74.7%    +0.184 / +0.057
L5     RTL patch, record, beat and egress gates   8.359       62.781      589        84.1%    insertion 3.62 (CTS)
L6     egress gates cut to eight registers        8.610       62.742      635        83.6%    -0.033 hold, 3.47
L7     bank advance 0.3 ns, cap margin 25%        8.593       62.701      635        83.6%    +0.184 / +0.057
L10    upper sub-6 captures fenced too            see F16     see F16     635        --       see F16
L11    gate roots, last stage, advance 0.25       --          --          635        --       met (sign-off)
L13    spares aimed 6 um inside each reach        --          --          635        --       met in the layout
L14    stray buffers moved, split nets ordered    8.529       62.676      635        83.5%    +0.231 / +0.091
=====  =========================================  ==========  ==========  =========  =======  ====================

Peak is this script's. Gated is the share of register clock pins behind a gate. Timing is
sign-off's setup at slow / hold at fast where sign-off was run (L1, L3, L4, L7, L14; L11's
slack check passed in every mode and corner), the layout's
own figure otherwise, and for L5 and L6 the insertion delay that stopped them. L10 is the
working build, which F16 repeats.

**L2, clock gating by synthesis** (idle −3.10 mW, peak −3.25 mW). The synthesis script lifts the
Liberty's ``dont_use`` of ``sg13g2_slgcp_1`` and turns register enables into gates of at most
eight registers; layout's ``dont_use`` stays. 336 gates were inferred for 2,521 bits. Layout
puts each gate's test enable on ``scan_en``, as the wrappers' gates have it. It answers the
register clock pin line (−2.75 mW idle) and costs 0.33 mW of gate power at idle. The tree
changed little (−0.62 mW), because most registers still loaded every cycle.

**L3, RTL patch first part** (idle −4.52 mW, peak −9.84 mW against L2). The patch answers three
lines. SRAM clock pins: ``A_REN`` of a single-port bank is now high only on a read, which alone
took 6.8 mW of peak. SRAM data inputs (PR-1): each bank gets its own 64-bit write register,
loaded only with a write to that bank, on the same edge as before, so the other three banks see
no toggle (−1.91 mW peak). Register clock pins: the DOUT capture registers load only after a
read, and the FIFO pointers, the queue's read copies, the scheduler's band state, the ring
counters and cut bytes load only when their value changes (−4.94 mW idle). Synthesis then
gated 3,602 bits with 481 gates. Cost: 192 more flops, about 15,000 um2 before layout, and
setup slack 0.383 to 0.144 ns. Sign-off failed hold at fast on 37 bank data inputs
(−0.046 ns) and one net at 322.5 fF at slow.

**L4, layout settings** (idle +0.48 mW, peak −0.50 mW). The gated bank write registers reach
their clock about 0.25 ns earlier than the banks at the fast corner, because the gated branches
are balanced at slow. The banks' clocks are now set 0.25 ns ahead of their interface registers
(0.15 for the other SRAMs), both ingress macros' capture registers are fenced in their channel
(RV-9), the root buffer behind each gate is a ``buf_4`` and the downsizing stage ends with a
design repair. Sign-off's slack, electrical and clock checks passed (+0.184 / +0.057 ns).

**L5, RTL patch second part** (idle −2.23 mW). Registers that synthesis would not gate get gates
of their own through the wrapper: the ingress record entries (15 bits each, clk_mac), whose
hold path starts under a crossing exception, and the MAC beat, E-band and sub-6 skid and output
registers, whose enables come from ports. Idle reached 8.36 mW, 47.2% of 1.4's. The gates of 64
and 76 registers put a tree level behind them, and the tree came out 0.9 ns later (latest 3.62 ns
at clock tree synthesis).

**L6, gates of eight registers** (idle +0.25 mW). The egress gates were cut to one per byte
(PR-4). The tree came back to 3.21 ns, but the routed insertion delay was 3.11 ns in func and
3.47 ns in shift at slow, and three bank data inputs missed hold by 33 ps.

**L7, the working build**. The banks' advance is 0.3 ns and the fast-corner repair rounds keep a
25% capacitance margin, since the fast corner reads 0.88 of the nominal capacitance and the slow
one 1.12. Every mode and corner meets setup and hold (+0.184 ns setup, +0.057 ns hold by
sign-off), and the power targets are met. Insertion delay and core/sub-6 skew are not (below).

**L9 and L10, sub-6 read wires.** In L7 the floorplan check found one sub-6 read captured
557.7 um from its pins, over its 500 um bound (it met setup with 9.1 ns). L9 fenced both
sub-6 macros' capture registers as well as the ingress ones: the E-band reads went to 1,284 um
and the overflow to 6,885 tracks, so it was dropped. L10 fences the upper sub-6 macro's
(``u_sram_low``) alone and passes the check; its insertion delay is 3.641 ns in shift.

Two more tries, both rejected: L8 took the sub-6 egress file back to its first-part form, and
reached 3.38 ns in shift with clk_mac skew 0.645 ns; a clock tree try that let every gate of up to
eight registers drive them without a buffer gave register clock slews up to 1.29 ns.

**L11 to L14, the misses of F16.** Each change of these builds answers a report of F16's build.

- *Hold at fast* (L11). F16's fast-corner hold round ended at +0.001 ns in the layout's own
  timing, short of its 60 ps aim, because a round takes back every cell of the round that puts
  some pin past its library's limit (337 of 1,036 cells in its first round). 73 ends were under
  70 ps, all SRAM data and address inputs, each with at least 1.98 ns of setup slack at slow. A
  last stage (``5_6_touch``, ``flow/touch.tcl``) now puts delay cells in front of each end under
  65 ps at fast in func, as long as the end keeps 0.5 ns of setup at that corner. In L11 it took
  20 ends with 20 cells, and sign-off's slack check passed in every mode and corner. With the
  fast-corner aim held there, the banks went back to L4's 0.25 ns advance.
- *Skew* (L11). F16's latest clk_core registers (3.371 ns in func at slow) sat behind
  ``clockgate$_33``, whose root ``buf_4`` drove a spread subtree with a 0.361 ns slew, over the
  tree's bound of 0.16 ns; 19 gate roots were over it. The tree stage now sizes such a root up
  (``GATE_ROOT_SLEW``): 14 roots to ``buf_8`` in L11, and skew went from 0.619 to 0.494 ns. The
  insertion delay did not follow (3.763 ns in shift), and the hold-fix share rose to 3.23% with
  the smaller bank advance.
- *Spare margin* (L13, RV-10). L11's spare check missed: ``load_slew21089``, a buffer that the
  routed setup round put 402 um outside the box of its own pins, was 250.2 um from every group.
  F16 had such buffers too (``load_slew20997``, 1,359 um outside its pins' box), which fell in
  reach by chance. L13 aims every group 6 um inside each reach (``spares.py sites --margin``):
  105 groups for 94, 2.92% of the cell area. Its scheduler and ring-node reaches kept margins of
  13.1 and 15.0 um, and its skew and insertion delay came out lower (0.455 ns; 3.605 ns in
  shift, 3.245 ns in func), but ``load_slew20843``, put 1,360 um outside its pins' box by the
  routed setup round, was 168.5 um from every group. L12, the same as L11 with the last stage's
  cells named as the repair rounds name theirs, was stopped for L13.
- *Stray buffers and split nets* (L14). The last stage first moves a buffer that is out of every
  group's reach and more than 100 um outside its pins' box to the middle of that box (one in L14,
  ``load_slew20843``), and its nets are routed anew; buffers in reach, such as the repeater chains
  round the macros, stay. Then, for RV-8, the final DEF is read back by OpenROAD as sign-off reads
  it, and the nets that the reader leaves in pieces (``spare_g19_tie_3`` and ``spare_g73_tie_3``
  in L14, the same tie pattern as F16's ``spare_g66_tie_3``) are written again by
  ``scripts/order_wires.py`` with their paths as a tree grown from a pin; the shapes stay. The
  reader joins each path to those listed before it, and the router lists the net's Metal2 patch
  and Metal3 stubs before the pin vias that they start from. Read back again, every net is whole,
  and sign-off's parasitics check passed. L14 is the build that F18 repeats: spare reach 142.4 um
  with a margin of 7.6 um (scheduler 86.9, margin 13.1; ring node and parser 125.0, margin 15.0),
  skew 0.455 ns, insertion 3.605 ns in shift, hold-fix share 2.89%.

**L15, the hand-off parasitics.** In F18 ``make lp-handoff-corners-check`` missed by 5.0 ps on
the 16 scan ports in func at typical. The layout tool's extraction, which wrote the hand-off
SPEF, holds 3.7% more capacitance than sign-off's at typical (6% on clock nets), and from one
extraction to the other a register's clock arrival moves against the mean arrival by 2.3 ps (one
standard deviation over clk_core's 5,168 register and latch clock pins, up to 10.7 ps). So the
register nearest the mean on one extraction, ``u_scheduler.sequence_number[24]``, sits 4.7 ps
from it on the other. These three figures come from one reading on L14's database, with
OpenSTA on both SPEFs; make does not repeat it. OpenROAD's extraction of the final DEF, which
the read-back of RV-8 runs, equals sign-off's typical SPEF net for net (38,776 nets). From L15
the level hands off that extraction (``HANDOFF_PARASITICS=readback`` in ``tools/lp.mk``), with
capacitance scaled by 1.12 at slow and 0.88 at fast as before, and the sessions that write and
compare its hand-off constraints read those files instead of extracting. L15 is L14's build
with only the hand-off rebuilt: the corner check's largest difference fell from 5.0 ps to 1.1 ps
(``mac_tdata[42]``, func at typical) on sign-off's parasitics, and from 44.7 ps to the same
1.1 ps on the hand-off SPEF. The six timing models were rebuilt, read back by ``make
lp-handoff-check`` and committed. ``make lp-hold-report`` reads the hand-off SPEF too, and now
gives the SRAM data inputs +0.091 ns at fast in func, sign-off's figure (+0.095 ns on the layout
tool's extraction). Power by script stays on the layout tool's own extraction, on which 1.4 is
measured, so both databases are still measured alike and the power figures do not change.

**L16, the clock's way in** (fifth try at the insertion delay). The paths of L15's tree, read
on its placed tree at slow with placement parasitics, showed two causes that the four tries had
not touched. The tree builder buffers clk_core's port net as a tree of its own: a ``buf_4`` at
the port (1,078 um along the south edge) and a ``buf_8`` leaf 270 um west of it, which drove a
0.198 pF wire to the port buffer beside the core mux at (1,546, 790) um. The port to the mux's
output took 1.01 ns. The scan clock's repeaters are placed on the same stops, so clk_scan took
the same detour. Then the rebuilt sub-6 tree took the level's small root buffer (``buf_4``,
meant for the gates' roots), which drove 0.138 pF toward the sub-6 corner with a 0.22 ns slew,
and the core root was padded 0.5 ns with four ``buf_1`` to match it.

L16 sets three layout settings of the level (``tools/lp.mk``): the sub-6 tree takes a
``buf_16`` root (``SUB6_ROOT_BUFFER``); the tree builder's buffers on clk_core's port net are
taken out, and a ``buf_16`` at the port and another halfway along the L to the port buffer, at
(1,547, 168) um, drive it (``PORT_PATH_BUFFER``); and the scan clock leaves out a stop within
60 um of the one before it or of its root (``SCAN_STOP_MERGE``), so it runs from its root to
the halfway repeater's place and one buffer at the mux. The port to the mux's output now takes
0.74 ns, and the padding left at the core root is three cells (0.59 ns), the divider's clock to
output and the sub-6 mux. The trials, at the tree stage (func) and after the scan clock's
branches (shift), latest register at slow on placement parasitics:

======================================  ============  ============
Tree stage trial                        func (ns)     shift (ns)
======================================  ============  ============
L15's settings                          3.133         3.721
sub-6 root ``buf_16``                   2.979         --
and one ``buf_16`` at the port          2.664         3.223
and the scan stops merged               2.664         3.467
and the halfway repeater (L16)          2.710         3.004
======================================  ============  ============

Without the repeater the scan clock's root drove the whole way itself and shift came out later.
Routed, L16 reaches the latest register in 2.732 ns in func and 2.924 ns in shift at slow (L15:
3.245 and 3.605 ns), and its skew across clk_core and clk_s6 is 0.355 ns (0.455 ns). The hold-fix
share fell to 2.63% (1,763 cells), the spare reach is 138.2 um with a margin of 11.8 um
(scheduler 86.9 um, ring node and parser 125.0 um), the ingress reads stay at 69.0 and 68.2 um,
and idle power by the script is 8.503 mW. Sign-off's slack, electrical and clock checks passed
on L16 (``--only``, setup +0.223 ns, hold +0.061 ns). Every project check of the level passed,
the hand-off corner check aside, which needs a whole sign-off run's timing. Run F22 repeats L16.

**Downsizing** (stage ``5_3_downsized``, in L3 to L7). After the routed setup round, cells with
slack are sized down while 0.15 ns of setup is kept: 1,021 cells down and 33 up in L7, slack
0.279 to 0.212 ns, and 0.47% of the power at the slow corner with the layout's default
activity. Hold cells are left in, and the hold rounds follow.

Clock tree and gates
--------------------

L7 has 635 gates: 82 of the RTL's own (descriptor entries 25 registers each, ring tables 20 or
21, fragment lanes 153), the patch's 16 record gates (15 registers each) and beat gate (73), 52
egress byte gates and 484 from synthesis. 527 of them drive eight registers or fewer. 6,492 of
7,764 register and SRAM clock pins are behind a gate (83.6%). The mean gate is open 17.4% of the
peak run and 1.1% of the idle one. F18 has the same netlist and gates: 529 gates have eight
sequential sinks or fewer, the mean gate is open 17.4% of the peak run and 1.1% of the idle one,
and two inferred gates of eight registers (``clockgate$_6`` and ``clockgate$_8``) also clock a
scan lockup latch that the chain stitching put on their branch, nine sinks each.
``runs/lp-gates.rst`` lists every gate with its sequential sinks (registers and lockup latches)
and its open share on both workloads, from F18's power reports (``make lp-gate-table``).

Every gate of more than eight registers has a tree level behind it that the tree builder
balances against the rest of its domain, and its enable is timed to the gate's clock pin, which
the tree reaches before its registers: the enable paths met setup at slow in both modes in
sign-off's timing, the tightest of the patch's gates with 3.36 ns of margin before layout.

Final figures
-------------

``runs/release-1.5.rst`` gives F22's figures of 1.5 beside F14's of 1.4: 66.65 mW by sign-off's
power check, 8.503 mW idle by the project's script, setup +0.223 ns func and +0.953 ns shift at
slow, hold +0.061 ns func and +0.108 ns shift at fast, skew 0.355 ns, insertion delay 2.924 ns,
hold-fix cells 2.63%, IR drop 0.067%. The final breakdown by group, beside L1's:

========================  ============  ============  ============  ============
Group                     1.4 peak      1.4 idle      1.5 peak      1.5 idle
========================  ============  ============  ============  ============
SRAM data inputs          3.180         0.333         1.271         0.000
SRAM clock pins           45.717        0.174         38.897        0.000
SRAM address, control     0.057         0.000         0.057         0.000
SRAM outputs, leakage     0.075         0.003         0.075         0.003
clock tree buffers        9.005         7.671         7.266         5.276
clock gates               0.111         0.104         1.335         0.766
register clock pins       10.182        8.178         3.687         1.661
register data             4.184         0.527         4.784         0.308
combinational logic       4.067         0.397         4.485         0.455
hold-fix cells            0.794         0.327         0.726         0.029
spares, fillers, leakage  0.005         0.005         0.005         0.005
total                     77.376        17.719        62.586        8.503
========================  ============  ============  ============  ============

All in mW at typical, by ``flow/power_breakdown.tcl``: 1.4 on its database rebuilt in run
F22, equal to L1's, and 1.5 on F22's database, which equals L16's. L14's 1.5 columns (F18's
layout) read 7.305 and 5.317 mW of clock tree, 62.676 mW peak and 8.529 mW idle; L16's
stronger sub-6 root and port path cost 0.04 mW and its smaller padding and hold-fix share
gave 0.13 mW back at peak. The clock gates' line
holds 82 gates in 1.4 and 635 in 1.5.

Open and closed
---------------

Nothing of the level is open. The last two rows closed are:

- **Insertion delay**, closed by L16 (above) after four tries had missed it: 2.924 ns in shift
  and 2.732 ns in func at slow in F22, against 3.0 ns (F18 and F20: 3.605 and 3.245 ns). Before
  L16, the latest register in shift (``u_ingress.held_data[55]`` on L15's database) was reached
  in 3.599 ns on sign-off's parasitics and 3.611 ns on the layout tool's (OpenSTA, late, slow),
  so the extraction was not the cause. Its early path ran 0.97 ns from ``clk_scan`` to the core
  mux through five ``buf_16`` (one 0.31 pF net with a 0.47 ns slew at its far end), 0.21 ns in
  the mux, 0.44 ns in the four ``buf_1`` of padding, 1.26 ns in five tree levels, 0.15 ns in its
  gate and 0.17 ns in the gate's buffer. These figures are one reading, not a make target.
  The margin in shift is 76 ps.
- The hand-off constraints at typical, open after F18 by 5.0 ps, closed by L15's hand-off
  parasitics: in F22 ``make lp-handoff-corners-check`` passed at every mode and corner, the
  largest difference 0.8 ps (``s6_tdata[16]``, shift at slow) on both parasitics.

What was not checked
--------------------

- The power figures rest on the kit's typical views and zero-delay activity, so glitch power is
  left out, and the peak by this script reads registers lower than sign-off's check.
- The latency bench runs on the level's RTL copy (10 edges), not on its netlist; sign-off's RTL
  and equivalence checks carry the RTL to the netlist.
- The equivalence checker proves the synthesized netlist, register by register, and not the
  placed one, whose scan lockup latches no reference register pairs with. Sign-off's
  equivalence check proves the routed netlist equal to the synthesized one.
- Mutant survivors of sign-off's draw on the level: a clock gate's clock pin inverted, a pointer
  synchronizer's reset stuck at 0 and a loop constant in a buffer reset. Sign-off's check passes
  with them. The white-box testbench of ``make mutant-checks`` (``runs/mutants.rst``) kills them
  on the level's RTL, but outside sign-off, which still lists them.
