Power recovery (runs L1 to L10, F16, F17)
=========================================

Release 1.5 is the compact derivative with its power recovered, built from RTL as the level
``mbd_compact_lp`` in release 1.4's die, with 1.4's pins, supply pins, grid and macro places
kept exactly. The function is release 1.3's at every port and ring register. The changes are
clock gating in synthesis, one RTL patch (``eco/lp/rtl.patch``) and a few layout settings of
the level. This record gives the breakdown of 1.4 that the work started from, each step with
what it saved and cost, and the figures of 1.5 beside 1.4's.

All power figures here are estimates at the typical corner (1.20 V, 25 C) on the kit's typical
views, with the routed block's typical SPEF and the functional constraints. They come from
``flow/power_breakdown.tcl`` unless they are marked as sign-off's.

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
=====  =========================================  ==========  ==========  =========  =======  ====================

Peak is this script's. Gated is the share of register clock pins behind a gate. Timing is
sign-off's setup at slow / hold at fast where sign-off was run (L1, L3, L4, L7), the layout's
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
peak run and 1.1% of the idle one. ``runs/lp-gates.rst`` lists every gate with its registers and
its open share on both workloads (``make lp-gate-table``).

Every gate of more than eight registers has a tree level behind it that the tree builder
balances against the rest of its domain, and its enable is timed to the gate's clock pin, which
the tree reaches before its registers: the enable paths met setup at slow in both modes in
sign-off's timing, the tightest of the patch's gates with 3.36 ns of margin before layout.

Final figures
-------------

``runs/release-1.5.rst`` gives F16's figures of 1.5 beside F14's of 1.4: 66.812 mW by sign-off's
power check, setup +0.230 ns func and +1.200 ns shift at slow, hold -0.005 ns func and +0.112 ns
shift at fast, hold-fix cells 2.71%, IR drop 0.072%.

What is open
------------

- **Hold** at fast in func misses by 5 ps on two bank data inputs in F16 (-0.005 ns), which
  the layout's own timing read as met.
- **Insertion delay** 3.641 ns in shift and 3.371 ns in func at slow in F16, against 3.0 ns
  (1.4: 2.715 ns). Every gated branch carries the gate and a buffer, and the tree balances the rest
  to them; shift pads the other domains to the core. The three tries are L4's smaller root
  buffer, L6's gates of eight registers, and gates driving their registers directly.
- **Skew** 0.619 ns within clk_core and across clk_core and clk_s6 at slow in both modes in
  F16, against 0.6 ns, from the same deeper gated branches.
- **Sign-off's parasitics check** reads a spare tie net in pieces (``spare_g66_tie_3`` in F16,
  three nets in L7). This is the fault of RV-8, and it stands
  as a ``tool:`` row. The cause found: sign-off reads the layout from the DEF with its own
  OpenROAD, whose reader builds a net's tree by the order of the listed wires. In 1.4's net
  ``spare_g88_tie_3`` the flop's clock pin is reached through a via, not a patch. The net splits
  only for certain orders of the five shapes at one Metal2 junction (two wires that begin there,
  two that end there and a via), and the same shapes listed in another order read whole. Routing
  such nets again alone gave the same wiring here, so the level needs no list of net names but
  has no fix in the flow either. ``make lp-readback`` reads the DEF back with OpenROAD and lists
  the nets that it splits. ``make lp-own-parasitics`` checks the layout's own SPEF, in which
  every net is whole, and LVS passes.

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
  synchronizer's reset stuck at 0 and a loop constant in a buffer reset. The check passes with
  them, and no better test was written for them in this release.
