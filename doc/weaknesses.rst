Heidelberg-MBD known weaknesses
===============================

This is the list of known weaknesses and limits of every release of
Heidelberg-MBD, from 1.0 to release 1.9, which lays out both delivered blocks
again from the mended RTL. Each item stands
under the release that brought it, with its figures and the run or check that
gives them. Each release record in ``runs/`` also keeps the list as it stood
at that release.

Release 1.0
-----------

- Fast-corner hold slack is 63 ps in releases 1.0 to 1.3, on an SRAM data
  pin, and 26 SRAM inputs are within 100 ps.
- The SRAMs' fast views are at -55 C. It is not shown that this is the
  pessimistic temperature for hold, so 0.1 ns of extra hold uncertainty at
  their clock pins stands in for it.
- The hold report (``make hold-report``) reads the shift-mode port inputs at
  the slow corner 16 ps better than sign-off, because it picks another
  reference register for the port budgets.
- One MAC-side reset adds 1 to 0x37 however many packets it loses. This holds
  in every release, and the interface document says so.
- Three of sign-off's drawn mutants survive the top-level bench and cannot
  change a port. A fourth (bit 30 of a 32-bit drop counter) is not reached by
  a short run. The plan gives the reasons. The white-box testbench of ``make
  mutant-checks`` kills all four on the RTL of every level
  (``runs/mutants.rst``), but it runs only in the project's simulator, and
  sign-off's draw still lists them.
- The scan shift simulation runs without delays. It proves the chains'
  connections and lengths and that every SRAM enable is low at each shift
  edge, but shift timing rests on the shift-mode timing analysis. Scan
  capture is not timed as a mode of its own.
- The random-start bench draws two start states for each run, and other
  start states are not covered.
- The timing models leave out the 2 ns bound from each reset port to its
  synchronizer, which stays inside the block.

Release 1.1
-----------

- Sign-off's bench may not look inside the block, so its ``scan_enable`` run
  judges the gating at the ports. It catches a FIFO read port left open while
  ``scan_en`` is high, but not an open write port or packet-buffer bank,
  because no port shows their effect before the resets that must follow a
  shift. Those are checked inside the block by ``make scan-enable-check`` and
  by the scan shift simulation, which both reach the macro pins.
- Shift power is an estimate from 200 shift cycles of a zero-delay
  simulation. The power analysis evaluates an SRAM clock pin's state
  conditions from each pin's duty alone, which undercounts 1.0's SRAM power
  (``runs/eco1.rst``).
- The per-mode hand-off constraints of 1.0 to 1.3 name one reference pin for
  all corners. Release 1.4 adds a file for each mode and corner (see 1.4
  below).

Release 1.2
-----------

- ``make spare-endpoints``, which compares every endpoint's slack of 1.1 and
  1.2 by the layout's own timing, misses its 5 ps bound at 1,283 endpoint
  figures. This is a listed miss of 1.2 and is kept as it was. Register paths
  lose up to 15.7 ps at the slow corner to the coupling of the tie wires. The
  scan ports' 72.5 ps in shift was traced in 1.3 to the layout's timer picking
  another reference register for the port budgets (RV-2 in
  ``runs/eco3.rst``), which sign-off does not share. The check is not part of
  ``make signoff``.

Release 1.3
-----------

- The change alters the Via3 and Metal4 masks as well as Metal1 to Metal3 and
  Via1 and Via2. Two nets that it must route, ``u_ingress.head[14]`` and
  ``_02938_``, had a Metal4 segment in 1.2. The router takes up a net's whole
  wire, so both are routed again on Metal1 to Metal3 and lose two Metal4
  segments and five Via3 cuts. Via4 and every layer above are 1.2's.
- After the change, the south-west region's farthest logic cell lies
  238.4 um from a group with a ``nand2`` left, and the north-west's 170.4 um
  from one with a ``nor2b``, against the plan's 150 um. Every other kind keeps
  its reach.
- Outside the changed cones, 735 endpoint figures of 1.2 and 1.3 fall by
  more than 5 ps by the layout's own timing, up to 128.3 ps (a scan input
  behind ``u_ingress.head[14]``, which now carries 17 fF more). Each has the
  routed, reloaded or recoupled net on its worst path (``make
  eco3-slack-causes``). The smallest slack among them is 0.369 ns, and
  sign-off's slack of each mode at each corner moves by 2.5 ps at most.
- The layout's own timing sessions pick the port budgets' reference register
  afresh among hundreds within 1 ps of the mean, so their port slacks can
  move between releases with no clocked cell changed. Release comparisons
  now read both releases with the older one's hand-off constraints. The mode
  constraints and sign-off's own ``at_mean_arrival`` are unchanged.

Release 1.4
-----------

- Release 1.4 adds hand-off constraints for each mode and corner for 1.3 and
  the derivative, whose port slacks agree with sign-off's within 5 ps on
  sign-off's parasitics. On the hand-off SPEF, which the layout's extraction
  writes, ports still read up to 0.11 ns from sign-off's, because the two
  extractions differ on the longest port paths.
- The check that each per-corner constraint file fails when read at another
  corner relies on the two corners' reference picks being far enough apart
  on the build at hand.
- The derivative's spare reach is 149.7 um against 150 um, and its scheduler
  and ring node reaches are 94.6 and 134.6 um against 100 and 140 um. A small
  change of its placement can therefore cost reach.
- In the derivative's first sign-off, the extraction, which reads the layout
  from DEF, took one spare tie net for open although LVS joined it. That net
  is routed again by a listed step. The project has no check of its own that
  would find another such net before sign-off.
- The latency bench was not run on the derivative's netlist, since it probes
  the SRAM wrappers' enables, which a flat netlist does not have. Latency is
  taken from 1.3's RTL, to which the netlist is proved equal.
- The derivative's tightest read is the upper ingress macro's, captured
  256 um from its pins (0.383 ns of slack at slow) in the west column below
  the lower macro. The capture fences that would hold it in the channel cost
  twice the routing overflow and were left out.
- Each floorplan try was one run. Between two tries that differed only in the
  place of the sub-6 pair (D2 and D3), the placer spread the scheduler's
  registers differently and setup moved by 1.2 ns. A try's slack at global
  routing therefore says less than its congestion map.

Release 1.5
-----------

- The power-recovered level meets the 3.0 ns insertion delay with 76 ps to
  spare in shift at the slow corner (2.924 ns, 2.732 ns in func, run F22),
  against 2.715 ns in 1.4. Every gated branch still carries the gate and a
  tree level behind it, and the core root is still padded 0.59 ns to the
  sub-6 branch behind the divider and its mux. The margin rests on the way
  from clk_core's port to its mux that the level's settings rebuild, which
  they do for clk_core alone, and on the scan clock's stops along it.
- OpenROAD's DEF reader, which sign-off's extraction uses, still joins a
  net's paths in the order in which they are listed. The level's flow reads
  its final DEF back and writes the nets that read in pieces as trees (RV-8);
  a layout built by another flow would need the same step.
- The routed repair rounds can leave a buffer far outside the box of its own
  pins (1,360 um in build L14). The last stage moves such a buffer only when it
  is out of every spare group's reach; others stay where the round put them
  and cost wire.
- The project's power script reads register power lower than sign-off's
  check on the same database (14.37 against 22.94 mW on 1.4), so its peak
  figures are for comparing groups and databases, not for the target.
- Both power figures rest on the kit's typical views and on zero-delay
  activity, so glitch power is left out.
- The gated bank write registers reach their clock earlier at the fast corner
  than at the slow one, where the tree is balanced, so hold into the banks'
  data inputs at fast rests on the last stage's delay cells as well as on
  the banks' 0.25 ns clock advance.
- The equivalence checker proves the level's synthesized netlist, not its
  placed netlist, since no reference register pairs with the lockup latches
  when registers are paired; sign-off's equivalence check carries the proof
  to the routed netlist.
- Sign-off's draw on the level leaves two or three survivors of the same four
  (a clock gate's clock pin inverted, a pointer synchronizer's reset stuck at
  0, a loop constant in a buffer reset). The white-box testbench kills them on
  the level's RTL as on the others, outside sign-off.
- The latency bench runs on the level's RTL copy, not its netlist.
- The layout tool's own extraction, on which the flow closes timing, holds
  3.7% more capacitance than sign-off's at typical (6% on clock nets, one
  reading on build L14's database). Release 1.5 therefore hands off OpenROAD's
  extraction, which equals sign-off's; the layout's own timing and the
  project's power figures stay on the layout tool's extraction, and the
  releases before 1.5 hand off that one.

Release 1.6
-----------

- The far end's rules changed with the give-up markers: every marker now uses
  a sub-6 number and carries it in bytes 4 to 7 of its word, and a give-up
  marker stands for the named band's fragment and uses its number. A far end
  built to the rules of 1.5 reports a sub-6 gap after every marker, so the far
  end of a link must follow the interface document of 1.6.
- A band named at a level whose entry is below 8 bytes is given up only
  while a packet waits. An idle block therefore keeps such a band named, and the first packet
  after it costs the decision cycle and one marker word on the other band.
- While both bands sit at levels whose entries are below 8 bytes, the named
  band is kept and the traffic waits, as before.
- After a reset of one side, each two-clock FIFO and handshake keeps the other
  side in reset for a few cycles of the slower clock while the reset is handed
  over. A frame start in those cycles is missed, and the band gets its credit
  only at its next frame start. The interface document gives the cycles
  (section "Status inputs").
- The compact derivative (release 1.4), laid out from the mended RTL, missed
  the 3.0 ns insertion delay in shift at the slow corner in three builds
  (3.030, 3.059 and 3.083 ns, builds D8 to D10). It is no delivered block, so
  it is built at 8464596 only. The power-recovered level in the same die, with
  its clock gates and its rebuilt port path, has the margin that the
  derivative lacks.
- The power-recovered level repairs the slow corner's slew limit after the
  fast-corner hold rounds (two SRAM data inputs, 0.660 and 0.644 ns against
  0.595 ns, in build L17), and its last hold stage aims at 0.090 ns, because
  sign-off read an SRAM address input 0.025 ns below the layout's own timing
  in build L19.
- The block's spare groups now go in after the repair rounds, so that they
  cover the trees' and repairs' buffers, and reach every logic cell with
  4.5 um to spare (145.5 um, run F26); the routed repair rounds that follow
  can still put a buffer out of reach, which the spare check would fail.
- The second chip's block balances clk_core and clk_s6 only within 0.20 ns,
  to keep the scan clock's insertion delay at 2.856 ns (run F28) against
  3.0 ns; with the lower sub-6 macro's capture registers fenced, balancing
  within 30 ps put it at 3.110 ns (build L21). Its margin on the insertion
  delay rests on that setting as much as on the port path of 1.5.
- Sign-off's mutant draw on the block leaves three survivors of the kinds that
  the white-box testbench kills on every level's RTL (a clock gate's clock pin
  inverted, counter bit 30, a loop constant in a lane buffer's reset), outside
  sign-off.

Release 1.7
-----------

- A band whose level has an entry of 8 bytes or more can still be left with
  less than 8 bytes of frame spare by a scaling in mid-frame. It is not given
  up then, and a named band waits for its next frame start, as any band out
  of frame credit does.
- Every reset marker takes 8 bytes of sub-6 frame spare, without a bound.
  Past -32,768 bytes (about 4,100 markers within one sub-6 frame at a frame
  credit of 8 bytes) the scheduler's 16-bit spare wraps positive, and sub-6
  is cut packets it has no credit for, more than its egress FIFO holds.
  Release 1.8 mends it.
- In the zero-delay simulation, registers on ``clk_s6`` sample registers on
  ``clk_core`` at coinciding edges with the new value, one core cycle early,
  on every path from ``clk_core`` to ``clk_s6``. The bench's sub-6 timing can
  therefore differ by one core cycle from the hardware's on those paths.
  Sign-off's static timing covers the paths.
- The pipeline model with its third level at 4 bytes has 4,936,531 states
  and took 206 s with two threads, close to the five minutes that
  ``make model`` allows, so a larger model must be cut down first.
- The derivative's spare groups are aimed 6 um inside each reach, but a slow
  corner slew repair buffer placed after them (``load_slew20882``) lies
  149.7 um from its nearest group in run F39, 0.3 um inside the 150 um reach.
- The spare check leaves antenna diodes out of the logic cells that the
  reach covers. In run F32 a diode on port net ``scan_in[2]`` at the block's
  south edge lay 199.9 um from the nearest group.

Release 1.8
-----------

- The power-recovered level holds its core clock mux at 1485, 516 um, a
  place chosen on build L24's placement. In trials of the clock tree stage
  on that placement the latest register arrival moved by 0.23 ns between
  this place and one 120 um away, so a new netlist or placement can need
  another place.
- The block's latest clock arrival is 2.977 ns, at the E-band registers in
  shift at the slow corner in run F44, 23 ps inside the 3.0 ns insertion
  delay target.
- No bench run takes the E-band's frame spare to its floor of -32,768
  bytes. The E-band's give-up markers use the same logic as the reset
  markers on sub-6, which the ``marker_flood`` run takes to the floor.
- The pipeline model leaves the floor of frame spare out, since it lies far
  outside the model's scaled range.

Release 1.9
-----------

- The layout's timing-driven steps run on 8 threads for the block and 6
  for the derivative. On several threads the timer can settle a near-tie
  between two paths differently from one session to the next (16 fs at one
  shift endpoint of the derivative on run F53's build), and a repair step
  that meets such a tie could then take another path. Repeated runs on one
  machine have given byte-identical final DEFs (F44 and F50, F45 and F51,
  F54 and F57),
  and run F53 on another machine gave all of F44's and F45's recorded
  sign-off figures, but byte-identical layouts across machines are not
  shown.
- Sign-off's sdc check cannot judge the setup uncertainty given to the SRAM
  clock pins, which it reads as every clock's, so its items
  ``mbd:sdc:uncertainty/func`` and ``mbd_compact_lp:sdc:uncertainty/func``
  stay open (``signoff/pending``); the project's constraint check (``make
  flow-checks``) stands in for them. It holds each clock's own setup and
  hold figures to the specification's and to the limits', and each SRAM
  clock pin's to the clocks that reach it, in both modes. It reads the
  figures as the constraints give them, from their ``set_clock_uncertainty``
  commands; it does not read back the uncertainty that a timer applies on
  each path.
- The read clock pins of the ingress pair's two SRAMs are reached 15 and
  17 ps after the core register mean at the slow corner in run F54, against
  the tree's aim of reaching every SRAM pin ahead of its registers.
  Sign-off's hold checks into those SRAMs pass with the 0.15 ns uncertainty.
