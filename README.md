# Heidelberg-MBD

Heidelberg-MBD is the multi-band bonding distributor of a dual-band backhaul
radio's baseband chip. It takes packets from the switch MAC on a 64-bit
AXI4-Stream port, stores each packet whole, cuts it into fragments and spreads
them over the E-band and sub-6 GHz modem framers by the payload credit each
band has left in its radio frame. Every fragment carries a header that lets the
far end rebuild the packets in order from both bands. The block is built flat,
as the level `mbd`, in IHP SG13G2 at 122.88 MHz, with ten of the kit's SRAMs
and about 31,000 cells.

![The routed block](runs/images/mbd_final.png)

The SRAMs stand in three columns of face-to-face pairs: the ingress FIFO on the
west edge at the MAC pins, the four packet-buffer banks in the middle, the
E-band and sub-6 egress FIFOs on the east edge at their framers' pins. The
picture is made by `make readme-image` from the final layout of release
1.0. Release 1.1's (`runs/images/mbd_eco1_final.png`, `make
readme-image-eco1`), release 1.2's (`runs/images/mbd_eco2_final.png`,
`make readme-image-eco2`) and release 1.3's (`runs/images/mbd_eco3_final.png`,
`make readme-image-eco3`) look the same at this scale, since none moves a
cell. Release 1.2's spare groups are drawn below over the logic (`make
readme-image-spares`): spares red with each group's centre white, logic
grey, the scheduler's, ring node's and parser's registers green, macro halos
blue and channel mouths brown.

![Release 1.2's spare groups over the logic](runs/images/mbd_eco2_spares.png)

The compact derivative, `mbd_compact` (release 1.4), holds the same ten
SRAMs in 85% of the area: the ingress and E-band pairs in the north corners,
the sub-6 pair in the south-east corner and the bank column between them,
staggered so that most north-south wires run through open core (`make
readme-image-compact`).

![The compact derivative](runs/images/mbd_compact_final.png)

## Targets and results

There are five releases. Release 1.0 (commit c165f6b) is the block as first
signed off. Release 1.1 (commit d9e8e03) is a functional ECO on 1.0's routed
database: every SRAM is idle while `scan_en` is high, and the identity
register reads 0x4D42_4402. Release 1.2 (commit 3d8a08d) adds 103
groups of spare cells to 1.1's routed database, with no cell moved and no
1.1 wire changed, so that the next fix can be made in the metal layers
alone. Release 1.3 (commit 0b82305) is that fix, drawn with 1.2's spares on
1.2's routed database: a dropped packet that is both too long and errored is
counted as errored (0x35), and the identity register reads 0x4D42_4403. It
adds, removes, moves and resizes no cell and keeps every layer below Metal1,
so a chip made to 1.2's base layers needs new Metal1 to Metal4 and Via1 to
Via3 masks only. Each of these keeps its predecessor's pins, outline,
placement, clock trees and grid, so the chip can take any of them. Release
1.4 (commit 4ab5b3a) adds the compact derivative, `mbd_compact`, for a second chip:
release 1.3's function laid out from RTL in a fixed die of 2,355.84 by
1,474.20 um, 85% of the 1.x die, with its own floorplan, designed-in spares
and sign-off, beside the four 1.x releases, which stay as they are.

The 1.0 and 1.1 figures come from run F8 (`make signoff
SIGNOFF_FLAGS=--record` from an empty build folder in a fresh clone of
a121397) and run F9 (sign-off with the release bars on F8's build), the 1.2
figures from runs F10 and F11, made the same way. The 1.3 figures come from
run F12, the same command from an empty build folder in a fresh clone (the
sources of d8085fc, which the release commit holds with F12's figures), which
rebuilt 1.0, 1.1 and 1.2 with their released figures, drew the change on
1.2's final database and signed all four off, and from run F13, sign-off of
all four with the release bars on F12's build. The derivative's figures come
from run F14, `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from an empty
build folder in a fresh clone of 7ab6ae0, which built the derivative from
RTL beside the 1.x chain and rebuilt 1.0 to 1.3 with their released figures,
and from run F15, sign-off of all five with the release bars on F14's build.
Slack is the sign-off tool's,
with its extracted parasitics and 5% OCV; the other rows are the project's
own checks on the same build. `runs/release-1.3.rst` records the release and
`runs/eco3.rst` the change, `runs/release-1.4.rst` and `runs/compact.rst`
the derivative.

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 compact | Judged by |
|---|---|---|---|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), func / shift | 0 ns | +0.283 / +1.447 ns | +0.264 / +1.447 ns | +0.264 / +1.447 ns | +0.264 / +1.447 ns | +0.383 / +1.211 ns | sign-off slack |
| hold, fast corner (1.32 V, -40 C), func / shift | 0 ns, aim +0.050 ns | +0.063 / +0.063 ns | +0.063 / +0.086 ns | +0.063 / +0.085 ns | +0.063 / +0.085 ns | +0.096 / +0.096 ns | sign-off slack |
| hold, slow corner, func / shift | 0 ns | +0.328 / +0.214 ns | +0.328 / +0.212 ns | +0.328 / +0.212 ns | +0.328 / +0.215 ns | +0.370 / +0.352 ns | sign-off slack |
| uncertainty, port budgets, 2 ns crossing bound | as specified | met | met | met | met | met | sign-off sdc, constrained |
| exceptions inside one clock | proved | 0 unproved | the same constraints | the same | the same | the same constraints | `make flow-checks` (placed block) |
| skew in each domain and across clk_core and clk_s6 | 0.6 ns | 0.296 ns (core and s6, shift, slow) | 0.296 ns | 0.296 ns | 0.296 ns | 0.391 ns (core and s6, shift, slow) | `scripts/check_clocks.py` |
| insertion delay | 3.0 ns | 2.916 ns (core, shift, slow) | 2.916 ns | 2.916 ns | 2.916 ns | 2.715 ns (core, shift, slow) | `scripts/check_clocks.py` |
| hold-fix cells | under 8% of cell area | 1.61% (1,096 cells) | 1.61% (1,096 cells) | 1.61% (1,096 cells) | 1.61% (1,096 cells) | 1.83% (1,444 cells) | `scripts/check_hold_cells.py` |
| outline 1.6:1, 53% at the start of placement | 1.6, 53% | 1.602, 53.06% | 1.602, 53.06% | 1.602, 53.06% | 1.602, 53.06% | the derivative's own: 1.610, 62.54% (target 62.5%) | `scripts/check_outline.py` |
| frozen outline, die and core | as frozen | die 2,549.76 x 1,602.72 um, core 2,530.56 x 1,580.04 um | the same | the same | the same | die 2,355.84 x 1,474.20 um, core 2,336.64 x 1,451.52 um (its own) | lock goal, `scripts/check_outline.py` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no TopMetal2 | met | met | met | met | met | sign-off routing, `check_floorplan.py` |
| static IR drop per rail | 3% | 0.088% | 0.088% | 0.088% | 0.088% | 0.066% | sign-off ir |
| latency, last ingress read to first egress write | 11 core cycles | 10 | 10 | 10 (1.1's RTL) | 10 | 10 (1.3's RTL) | `make latency`, `make eco1-latency`, `make eco3-latency` |
| ingress rate, 256-byte packets | 1,000 words / 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | bench workload, sign-off goal |
| DRC, LVS, antennas | 0 | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off drc, lvs, antenna |
| size (planned about 32,000 cells) | 64,000 | 28,900 logic cells (31,140 with buffers and ties) | 28,968 (31,175) | 28,968 (31,175), spares apart | 28,767 (31,079) in the 1.3 netlist; the layout keeps 1.2's cells | 28,767 (31,079) | sign-off size |
| ECO: cells moved, removed, added; nets rerouted | 1.1: 0, 65, 93; 442. 1.2: 0, 0, 1,751; 412. 1.3: 0, 0, 0; 22 | -- | 0, 65, 93; 411 | 0, 0, 1,751; 412 | 0, 0, 0 (and 0 resized); 22 | -- (laid out from RTL) | sign-off frozen, goals |
| layers kept from the release before | 1.3: every layer below Metal1 | -- | -- | Via3 to TopMetal2 | base layers, Via4 to TopMetal2; Metal1 to Metal4 and Via1 to Via3 change | -- | sign-off frozen, `make mask-diff` |
| spare groups: reach, spread, area share | 150 um (scheduler 100, ring node and parser 140), 50 um, 1.5% to 3% | -- | -- | 103 groups: 149.2 um (97.3, 132.5), 41.5 um, 2.84% | 7 spares used; 2 of 90 region and kind pairs lose reach (238.4 and 170.4 um) | 92 groups: 149.7 um (94.6, 134.6), 12.7 um, 2.54% | `make spare-check`, `make eco3-spare-check` |
| slack against the release before, each mode and corner | 1.2: 5 ps fall. 1.3: the targets, fast hold aim | -- | -- | 0.4 ps at most | every target met; 2.5 ps at most | -- | `make spare-timing`, `make eco3-timing` (sign-off's figures) |
| power at the typical corner, workload; leakage | -- | 85.5 mW | 85.525 mW; 12.35 uW | 85.529 mW; 12.59 uW | 85.529 mW; 12.59 uW | 85.782 mW; 12.52 uW | sign-off power |
| shift power at the typical corner, SRAMs apart | -- | 19.13 mW, SRAMs 2.12 mW | 17.77 mW, SRAMs 0.76 mW | 17.77 mW, SRAMs 0.76 mW | 17.77 mW, SRAMs 0.76 mW | 17.81 mW, SRAMs 0.71 mW | `make shift-power`, `eco1-`, `eco2-`, `eco3-shift-power` (estimate) |

The hold-fix share is taken of the standard-cell area without fillers and
without spares, 749,567 um2 in 1.1, 1.2 and 1.3; the spares (1,751 cells,
21,305 um2) are a class of their own in the hold table and count as no hold
fix. The derivative's base is 748,186 um2, its spares 1,564 cells and
19,029 um2.

## Status

All five levels are signed off: run F15 gave **SIGNOFF PASS** for `mbd`,
`mbd_eco1`, `mbd_eco2`, `mbd_eco3` and `mbd_compact` with the release bars,
and in run F14 every project check passed on all five builds. Nothing is
open, and `signoff/pending` is empty of rows, so it is not kept. Before
that, run F13 signed off the four 1.x releases on F12's build. The RTL, bench,
constraints and layout stages of 1.0, 1.1 and 1.2 are as released (three of
1.0's report scripts learnt the spares' class in 1.2 and give 1.0's and
1.1's figures unchanged), and `make signoff` rebuilds and signs off 1.0, 1.1
and 1.2 before the change is drawn.

Release 1.2 is built as the plan's section "Spare cells" lays out. Each of
the 103 groups holds two `nand2`, two `nor2`, two inverters, a `nor2b`, an
`a21oi`, an `o21ai`, a `mux2`, an `xnor2`, a `buf_4` and a scan flop with
reset, and four `tielo` cells that hold every input low (a flop's clock low
and its reset asserted); every output is open. The stage
(`eco/eco2/spares.tcl`) places the groups in filler runs with every 1.1 cell
in place, then routes the 412 tie nets alone in a scratch session in which
every 1.1 net is held as fixed special wiring, and splices their wiring in.
The integration notes say how the spares are named, found and used in a
metal-only change.

Release 1.3 is drawn with seven of those spares. The patched RTL is
synthesized by the 1.0 script, `scripts/eco_cones.py` finds the three
changed endpoints by function (the parser's two drop counters and bit 0 of
the ring node's output register), and `scripts/eco_patch.py` finds for each
a patch of the spare kinds at a pin up to three gates before it, proves it
with z3 and assigns the nearest spares. Its change list,
`eco/eco3/changes.txt`, names each spare with its group, distance and pins,
the three 1.2 pins that are cut and the 22 nets to route. The stage
(`eco/eco3/eco.tcl`) rewires those pins on 1.2's final database and routes
the 22 nets alone on Metal1 to Metal3 in a scratch session, every other net
held, on a grid of half the track pitch (on the stock grid, two pins beside
1.2's off-grid wires could not be reached cleanly). Its configuration
(`signoff/mbd_eco3.toml`) keeps ports, pins, pin order, outline, clock tree,
placement, base layers and Via4 to TopMetal2, with goals of no cell added,
removed, moved or resized and at most 22 nets rerouted.

The derivative is built as the plan's section "Compact derivative" lays
out. Six floorplans were tried at placement and global routing, the 1.x
columns among them (runs D1 to D6 in `runs/compact.rst`). The chosen one
staggers the three macro columns in height, which takes the routing
overflow from 11,828 tracks (the 1.x columns) to 3,580 and meets setup at
global routing where the 1.x columns missed it by 0.94 ns. Its 92 spare
groups are placed on the final placement, before the clock trees. Its pins
keep release 1.3's side and order, read from 1.3's abstract. One tie net,
which sign-off's extraction read as open although LVS joins it, is routed
again alone before the final step. The project's outline and floorplan
checks judge each level against its own targets.

Closed: specification, protocol models, RTL, testbench, constraints by mode
with their exceptions proved, synthesis, floorplan, grid, scan, clock trees,
routing, ECO stages, GDS, the hand-off views of all four releases
(`views/`, `eco/eco1/views/`, `eco/eco2/views/`, `eco/eco3/views/`), the
hand-off constraints, the release 1.1 ECO, the release 1.2 spare cells
(finding RR-3), the release 1.3 metal-only change (findings RV-2 to RV-5),
the release 1.4 derivative (findings CD-1 to CD-4, RV-7), hand-off
constraints of each mode and corner for 1.3 and the derivative (RV-1), the
whole sign-off of all five and the project's own checks. RV-6 is left for
the next metal-only change.

Known weaknesses:

- Release 1.3 changes the Via3 and Metal4 masks as well as Metal1 to Metal3
  and Via1 and Via2: two nets that the change must route,
  `u_ingress.head[14]` and `_02938_`, had a Metal4 segment in 1.2, and the
  router takes up a net's whole wire, so both are routed again on Metal1 to
  Metal3 and lose two Metal4 segments and five Via3 cuts. Via4 and every
  layer above are 1.2's.
- After 1.3, the south-west region's farthest logic cell lies 238.4 um from
  a group with a `nand2` left, and the north-west's 170.4 um from one with a
  `nor2b`, against the plan's 150 um; every other kind keeps its reach.
- Outside the changed cones, 735 endpoint figures of 1.2 and 1.3 fall by
  more than 5 ps by the layout's own timing, up to 128.3 ps (a scan input
  behind `u_ingress.head[14]`, which now carries 17 fF more). Each has the
  routed, reloaded or recoupled net on its worst path (`make
  eco3-slack-causes`), the smallest slack among them is 0.369 ns, and
  sign-off's slack of each mode at each corner moves by 2.5 ps at most.
- Listed miss of 1.2, kept as it was: `make spare-endpoints`, which compares
  every endpoint's slack of 1.1 and 1.2 by the layout's own timing, misses
  its 5 ps bound at 1,283 endpoint figures. Register paths lose up to
  15.7 ps at the slow corner to the tie wires' coupling; the scan ports' 72.5
  ps in shift was traced in 1.3 to the layout's timer picking another
  reference register for the port budgets (RV-2 in `runs/eco3.rst`), which
  sign-off does not share. It is not part of `make signoff`.
- The layout's own timing sessions pick the port budgets' reference register
  afresh among hundreds within 1 ps of the mean, so their port slacks can
  move between releases with no clocked cell changed. Release comparisons now
  read both releases with the older one's hand-off constraints; the mode
  constraints and the sign-off's helper are unchanged.
- One MAC-side reset adds 1 to 0x37 however many packets it loses, in
  every release; the interface document says so.
- Fast-corner hold slack is 63 ps in all releases, on an SRAM data pin;
  26 SRAM inputs are within 100 ps.
- The SRAMs' fast views are at -55 C. That this is the pessimistic
  temperature for hold was not shown; 0.1 ns of extra hold uncertainty at
  their clock pins stands in for it.
- Sign-off's bench may not look inside the block, so its `scan_enable` run
  judges the gating at the ports. It catches a read port of a FIFO left
  open while `scan_en` is high, but not an open write port or packet-buffer
  bank, whose effect no port shows before the resets that must follow a
  shift. Those are checked inside the block by `make scan-enable-check` and
  by the scan shift simulation, which both reach the macro pins.
- Three of the drawn mutants survive and cannot change a port, and a fourth
  (bit 30 of a 32-bit drop counter) is not reached by a short run; the plan
  gives the reasons.
- The scan shift simulation runs without delays, so it proves the chains'
  connections and lengths and that every SRAM enable is low at each shift
  edge; shift timing rests on the shift-mode timing analysis. Scan capture
  is not timed as a mode of its own.
- Shift power is an estimate from 200 shift cycles of a zero-delay
  simulation. The power analysis
  evaluates an SRAM clock pin's state conditions from each pin's duty alone,
  which undercounts 1.0's SRAM power (see `runs/eco1.rst`).
- The random-start bench draws two start states for each run; other start
  states are not covered.
- The timing models leave out the 2 ns bound from each reset port to its
  synchronizer, which stays inside the block.
- The per-mode hand-off constraints of 1.0 to 1.3 name one reference pin for
  all corners. Release 1.4 adds a file for each mode and corner for 1.3 and
  the derivative, whose port slacks agree with sign-off's within 5 ps on
  sign-off's parasitics. On the hand-off SPEF, written by the layout's
  extraction, ports still read up to 0.11 ns from sign-off's, because the
  two extractions differ on the longest port paths.
- The derivative's spare reach is 149.7 um against 150 um, and its
  scheduler and ring node reaches 94.6 and 134.6 um against 100 and 140 um,
  so a small change of its placement can cost reach.
- In the derivative's first sign-off, the extraction, which reads the
  layout from DEF, took one spare tie net for open although LVS joined it;
  that net is routed again by a listed step. The project has no check of
  its own that would find another such net before sign-off.
- The latency bench was not run on the derivative's netlist, since it
  probes the SRAM wrappers' enables, which a flat netlist does not have;
  latency is taken from 1.3's RTL, to which the netlist is proved equal.
- The derivative's tightest read is the upper ingress macro's, captured
  256 um from its pins (0.383 ns of slack at slow), in the west column
  below the lower macro; the capture fences that would hold it in the
  channel cost twice the routing overflow and were left out.
- Each floorplan try was one run. Between two tries that differed only in
  the sub-6 pair's place (D2, D3), the placer spread the scheduler's
  registers differently and setup moved by 1.2 ns, so a try's slack at
  global routing says less than its congestion map.
- The check that each per-corner constraint file fails when read at
  another corner relies on the two corners' reference picks being far
  enough apart on the build at hand.
- The hold report reads the shift-mode port inputs at the slow corner 16 ps
  better than sign-off, because it picks another reference register for the
  port budgets.


## Building and testing

The test command, which CI runs first, is

    make test

It runs the sign-off tool's lock, design, bench, coverage and mutant checks.
CI (`.ci/run`) then runs release 1.1's configuration on its patched copy
(lock, design and all twelve bench runs), release 1.2's configuration (lock
and design), release 1.3's configuration on its patched copy (lock, design
and its twelve bench runs), the latency bench, the random-start bench and the
flow through placement: synthesis, floorplan, grid, scan, placement, the
constraint and exception checks in both modes (and their failure on the old
constraints), early sign-off, equivalence of the placed
netlist with the RTL, and the floorplan and scan targets. Last, it runs the
compact derivative's configuration on 1.3's patched copy (lock, design and
its twelve bench runs), its flow through placement and spares, early
sign-off on the placed design and the placed-design checks against the
derivative's targets (`make compact-ci`). `make ci` runs the same steps.

| Command | What it does |
|---|---|
| `make test` | sign-off tool: lock, design, bench (eleven runs), coverage, mutants |
| `make latency` | latency bench, last ingress read to first egress write, limit 11 core cycles |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make place` | synthesis and the layout through placement |
| `make final gds` | clock trees, repair, routing, ECO, final views and GDS |
| `make signoff` | everything to GDS, the whole sign-off run and the project's own checks |
| `make handoff` | GDS, LEF, SPEF per corner, Liberty per mode and corner, netlist, constraints |
| `make targets` | skew, insertion delay, hold-fix share and outline against the targets |
| `make scan-shift xcheck` | scan shift through every chain; four-state reset check |
| `make random-start` | every bench run from two random start states; no assertion may fire |
| `make handoff-check` | reads the hand-off views back and times each model against the flat block |
| `make views` | copies the abstract and the timing models into `views/`, which sign-off compares |
| `make hold-report` | hold endpoints by cause, each mode at each corner, within 50 and 100 ps |
| `make pin-table-check` | the integration notes' pin table against the abstract |
| `make sram-hold` | the SRAMs' input hold requirements from their views |
| `make eco1` | release 1.1: the patched copy, its synthesis, the cone list, the ECO stage and its timing rounds |
| `make eco1-final` | release 1.1's final database, timing, GDS, picture and hand-off, by the 1.0 rules |
| `make eco1-test` | sign-off tool on release 1.1's patched copy: lock, design, bench (twelve runs); in CI |
| `make eco1-pins` | setup and hold of every gated pin in each mode at each corner, before and after the ECO |
| `make scan-enable-check` | the `scan_enable` bench run with every SRAM enable pin watched while `scan_en` is high |
| `make eco1-scan-shift` | scan shift of the 1.1 netlist, every SRAM enable low at each shift edge |
| `make shift-power`, `make eco1-shift-power` | shift power at the typical corner of each release, SRAMs apart |
| `make eco2` | release 1.2: group centres, placement and scratch route of the ties, splice, final step |
| `make eco2-final` | release 1.2's final database, timing, GDS, picture and hand-off, by the 1.0 rules |
| `make eco2-test` | sign-off tool on release 1.2's configuration: lock and design; in CI |
| `make spare-check` | mix, ties, open outputs, keep-outs, reach, spread and area share of the spares |
| `make spare-report` | the spare list and the table by kind and region, into the hand-off |
| `make spare-timing` | sign-off's slack of each mode and corner, 1.1 against 1.2, 5 ps bound |
| `make spare-endpoints` | every endpoint's slack, 1.1 against 1.2, by the layout's timing (a listed miss) |
| `make eco3-changes` | release 1.3's change list from the cones, the 1.2 layout and its slacks; `eco3-changes-check` compares |
| `make eco3` | release 1.3: the patched copy, its synthesis and the stage on the 1.2 database |
| `make eco3-final` | release 1.3's final database, timing, GDS, picture and hand-off, by the 1.0 rules |
| `make eco3-test` | sign-off tool on release 1.3's patched copy: lock, design, bench (twelve runs); in CI |
| `make mask-diff` | 1.2 against 1.3, layer by layer; fails if a layer below Metal1 differs |
| `make eco3-spare-check` | unused spares as in 1.2, used spares against the change list, reach left by kind and region |
| `make eco3-timing` | sign-off's slack of each mode and corner, 1.2 against 1.3, against the targets |
| `make eco3-slack-causes` | every endpoint's slack, 1.2 against 1.3, the changed cones apart and each fall by cause |
| `make port-reference` | the port budgets' reference register and arrival, each mode and corner, 1.1 to 1.3 |
| `make eco3-handoff-corners-check` | release 1.3's constraints of each mode and corner, read back alone against sign-off's port slacks |
| `make compact-try-NAME` | a floorplan arrangement of the derivative through global routing, in a folder of its own |
| `make compact-place` | the derivative through placement and its spare groups |
| `make compact-final` | the derivative's final database, timing, GDS, picture, hand-off and constraints per corner |
| `make compact-signoff` | the derivative's sign-off and checks; `make signoff` runs it beside the 1.x chain |
| `make compact-test` | sign-off tool on the derivative's configuration: lock, design, bench (twelve runs); in CI |
| `make compact-targets`, `compact-check-floorplan` | the 1.0 checks against the derivative's targets |
| `make compact-spare-check`, `compact-spare-report` | the derivative's spares; the spare list and the capacity of each region |
| `make compact-wires` | the derivative's SRAM read wires and longest register spans |
| `make readme-image-compact` | the picture of the derivative's final layout |

Build output goes to `build/`. The project needs the sign-off command
`signoff`, which is its sign-off (only SIGNOFF PASS is signed off), OpenROAD,
KLayout (with its Python module, for the mask comparison), Verilator,
Python 3 and z3 (Debian package `z3`, for the ECOs' cone lists and patches),
and the team's synthesis, layout, simulation
and equivalence tools, which `tools/README.rst` names with their versions and
the steps they run.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, header format and reassembly rules
- `doc/design_review.rst`: the review table and the test or run that covers each row
- `doc/integration.rst`: what the chip needs to place, feed, clock and time the block
- `runs/index.rst`: the table of runs and the records of the runs that decided something
- `runs/eco1.rst`: the release 1.1 ECO, its figures before and after, and shift power
- `runs/eco2.rst`: the release 1.2 spare cells, how the stage got there, figures before and after
- `runs/eco3.rst`: the release 1.3 change, its change list, masks, slack by cause and the port budgets' reference
- `runs/compact.rst`: the compact derivative, its floorplan tries, the layout chosen and its figures beside 1.3's
- `runs/release-1.0.rst` to `runs/release-1.4.rst`: the release runs
- `runs/hold-closure.rst`: hold closure by cause, SRAM pins, clk_core and clk_s6, scan
