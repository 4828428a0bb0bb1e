# Heidelberg-MBD

Heidelberg-MBD is the multi-band bonding distributor of a dual-band backhaul
radio's baseband chip. It takes packets from the switch MAC on a 64-bit
AXI4-Stream port, stores each packet whole, cuts it into fragments and spreads
them over the E-band and sub-6 GHz modem framers by the payload credit each
band has left in its radio frame. Every fragment carries a header that lets the
far end rebuild the packets in order from both bands. The block is built flat
in IHP SG13G2 at 122.88 MHz, with ten of the kit's SRAMs and about 31,000
cells.

Two blocks are delivered, both release 1.9:

- `mbd`, the first chip's block, in the 1.x die with release 1.3's pins. It
  replaces release 1.3, which was made on the routed databases of 1.0 to 1.2.
- `mbd_compact_lp`, the second chip's block, the power-recovered compact
  derivative in 85% of that area with release 1.4's pins. It replaces
  release 1.5.

Release 1.9 mends the constraints and the hand-off flow of both blocks.
The mode constraints gave the sixteen SRAM clock pins 0.15 ns of hold
uncertainty alone; they now give each pin both checks, the setup figure
being that of the clock that reaches it (`doc/integration.rst`, section
"SRAM views at the fast corner"). The hand-off constraints of each mode and
corner are written, and compared with the mode's own, on one thread, since on
several the timer can settle a near-tie between two paths differently from
one session to the next and the comparison failed on other machines.
Synthesis reads the constraints, so both blocks were synthesized and laid out
again. The RTL and the far end's rules are those of 1.8 (see
`doc/interface.rst`, section "Reassembly").

![The first chip's block, release 1.9](runs/images/mbd_final.png)

The picture is the final layout of `mbd` in run F54, drawn from that run's
build with the script of `make readme-image`: the ingress pair on the west edge, the bank column in the
middle, the E-band pair in the north-east and the sub-6 pair in the
south-east.

## Targets and results

The figures come from one run of `make signoff SIGNOFF_FLAGS=--record` from
an empty build folder in a fresh clone of fd94b9b, run F54, with both chains:
`mbd` and `mbd_compact_lp`. Runs F55 and F56 are sign-off on those builds at
536d445, which holds the views committed from them. Run F58, `make signoff`
at b3c407a, gave byte-identical final DEFs and the same sign-off figures but
those of sign-off's mutant draw; the uncertainty row is from its constraint
check. Slack is sign-off's, with its extracted parasitics and 5%
OCV, and the other rows are the project's own checks on the same builds. The
figures of releases 1.0 to 1.8 are in their records, `runs/release-1.0.rst`
to `runs/release-1.8.rst`.

| Target | Limit | `mbd` 1.9 (F54, F55) | `mbd_compact_lp` 1.9 (F54, F56) | Judged by |
|---|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), func / shift | 0 ns | +0.322 / +1.035 ns | +0.286 / +0.989 ns | sign-off slack |
| hold, fast corner (1.32 V, -40 C), func / shift | 0 ns, aim +0.050 ns | +0.088 / +0.073 ns | +0.055 / +0.107 ns | sign-off slack |
| hold, slow corner, func / shift | 0 ns | +0.318 / +0.275 ns | +0.272 / +0.272 ns | sign-off slack |
| uncertainty | 3% of each period for setup, 50 ps for hold | met at every clock and SRAM clock pin (0 faults, F58); sign-off's check open, see Status | the same | `make flow-checks` (placed block), sign-off sdc |
| port budgets, 2 ns crossing bound | as specified | met | met | sign-off sdc, constrained |
| exceptions inside one clock | proved | 0 unproved | 0 unproved | `make flow-checks` (placed block) |
| skew in each domain and across clk_core and clk_s6 | 0.6 ns | 0.392 ns (core and s6, shift, slow) | 0.446 ns (core and s6, shift, slow) | `scripts/check_clocks.py` |
| insertion delay | 3.0 ns | 2.675 ns (core, shift, slow) | 2.922 ns (core, shift, slow) | `scripts/check_clocks.py` |
| hold-fix cells | under 8% of cell area | 1.40% (922 cells) | 2.57% (1,632 cells) | `scripts/check_hold_cells.py` |
| outline 1.6:1, 53% at the start of placement | 1.6, 53% | 1.602, 53.28% | 1.610, 62.27% (reported, not held) | `scripts/check_outline.py` |
| frozen outline, pins and macros | as frozen | 1.x die, release 1.3's pins | release 1.4's die, pins and macros | lock goal, `make pin-table-check`, `make lp-floorplan-reference` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no TopMetal2 | met | met | sign-off routing, `check_floorplan.py` |
| static IR drop per rail | 3% | 0.053% | 0.063% | sign-off ir |
| latency, last ingress read to first egress write | 11 core cycles | 10 | 10 (its RTL) | `make latency`, `make lp-latency` |
| ingress rate, 256-byte packets | 1,000 words / 1,000 cycles | 1,000 | 1,000 | bench workload, sign-off goal |
| DRC, LVS, antennas | 0 | 0, pass, pass | 0, pass, pass | sign-off drc, lvs, antenna |
| size (planned about 32,000 cells) | 64,000 | 31,520 synthesized (29,194 logic cells) | 26,845 synthesized (25,348 logic cells) | sign-off size |
| spare groups: reach, spread, share | 150 um (scheduler 100, ring node and parser 140), 50 um, 1.5% to 3% | 101 groups: 145.3 um (95.2, 133.9), 12.7 um, 2.77% | 104 groups: 145.0 um (86.4, 124.9), 12.8 um, 2.88%, aimed 6 um inside each reach | `make spare-check`, `make lp-spare-check` |
| SRAM read wires | 300 um (clk_core reads), 500 um (others) | no bound held at this level | 290.2 um (other reads), ingress within 300 um | `check_floorplan.py` |
| power at the typical corner, workload | 83.2 mW (second chip) | 85.77 mW | 66.96 mW (target 83.2 mW) | sign-off power |
| idle power, project's script | half of 1.4's 17.719 mW | -- | 8.429 mW | `make lp-power-targets` |
| shift power at the typical corner | -- | 17.96 mW, SRAMs 0.72 mW | 19.17 mW, SRAMs 0.76 mW | `make shift-power`, `make lp-shift-power` (estimates) |
| hand-off constraints of each corner against sign-off | 5 ps | 0.5 ps | 3.2 ps | `make handoff-corners-check` |

The hold-fix share is taken of the standard-cell area without fillers and
spares (754,141 um2 in `mbd`). Both power figures of the second chip's block
are estimates on the kit's typical views.

## Status

Release 1.9 is commit 6d21e66. The commits after it change documents,
records and the placed block's constraint check (4fada16, b3c407a), and none
of the constraints, RTL, layouts or views. Sign-off gives **SIGNOFF OPEN** for
both blocks: every check passes but one item, sdc `uncertainty/func`, which
`signoff/pending` lists as a tool row. Neither block is signed off while it
stays open, and the release bars, which allow no open item, were not run.
Run F58, `make signoff` from an empty build folder in a fresh clone of
b3c407a, exits 0 with those verdicts on both levels, passes every project
check of both chains and gives final DEFs byte-identical to F54's, whose
figures the table gives (`runs/release-1.9.rst`).

Open: `mbd:sdc:uncertainty/func` and `mbd_compact_lp:sdc:uncertainty/func`
in sign-off. Its sdc check reads the setup uncertainty that the func
constraints give the SRAM clock pins as every clock's. It gives clk_core,
clk_eb, clk_ring, clk_s6 and clk_s6_out 0.24 ns, the figure of the two clk_mac
pins alone, and fails them against 0.244, 0.3, 1.2 and 0.488 ns, though each
pin is given the setup figure of the clock that reaches it and clk_ring
reaches no SRAM. `make flow-checks` stands in and passes on both levels: in
each mode it holds every clock's own setup and hold uncertainty to the
specification's (3% of the period, 50 ps) and to the limits' figures, and
each SRAM clock pin to the clocks that reach it, and it fails a clock or pin
given no figure for a side. `make flow-checks-fails` sees it fail on a
clock's figure below its bar while the pins keep theirs. A second row
covers the early runs of CI. The compact derivative `mbd_compact` (release 1.4),
which no chip takes since 1.5 replaced it, is no longer built: laid out from
the mended RTL of 1.6 it missed the 3.0 ns insertion delay in three builds
(3.030 to 3.083 ns, `runs/release-1.6.rst`). Releases 1.1 to 1.4 are built
and signed off at commit 8464596, where their ECO scripts, patches and
configurations (now in `eco/`) run. `doc/weaknesses.rst` lists the known
weaknesses.

Closed: the SRAM clock pins given hold uncertainty alone
(`mbd:sdc:uncertainty/func`, `mbd:sdc:uncertainty/shift`,
`mbd_compact_lp:sdc:uncertainty/func`, `mbd_compact_lp:sdc:uncertainty/shift`):
both modes now give each pin both sides, and `make flow-checks` fails a pin
given one side alone or a figure below its clock's; and the hand-off
comparison of the derivative's shift constraints at slow, which failed in
`make signoff` at 94fb822 on other machines: the sessions that write and
compare the hand-off constraints' slacks run on one thread, where the timer
settles near-ties the same way each time. Both blocks were laid out again,
since synthesis reads the constraints. Also closed: a stand-in that judged
the SRAM clock pins alone while sign-off's uncertainty item stands open;
`make flow-checks` holds each clock's own figures too (above).

## Building and testing

The test command, which CI runs first, is

    make test

It runs the sign-off tool's lock, design, bench, coverage and mutant checks
on the block's RTL, release 1.3's patched copy with the mends. CI (`.ci/run`,
or `make ci` by hand) then runs the latency, random-start and white-box
benches, and the flow through placement of `mbd` and of `mbd_compact_lp`
(with the latter's lock, design and bench runs). That flow checks the
constraints and exceptions in both modes, runs early sign-off, proves the
placed (or synthesized) netlist equal to the RTL and holds the placed design
to the floorplan and scan targets.

| Command | What it does |
|---|---|
| `make test` | sign-off tool: lock, design, bench (twelve runs), coverage, mutants |
| `make latency` | latency bench, last ingress read to first egress write |
| `make model` | the two protocol models (Debian package `rumur`, outside CI) |
| `make place` | synthesis and the layout through placement |
| `make final gds` | clock trees, repair, spares, routing, ECO rounds, final views and GDS |
| `make signoff` | both levels to GDS, the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, SPEF per corner, Liberty per mode and corner, netlist, constraints |
| `make flow-checks`, `flow-checks-fails` | the placed block under each mode's constraints (endpoints, crossings, exceptions, each clock's and SRAM clock pin's uncertainty, macros, supplies), and the check seen to fail on bad constraints |
| `make targets` | skew, insertion delay, hold-fix share and outline against the targets |
| `make scan-shift xcheck` | scan shift through every chain, and the four-state reset check |
| `make random-start` | every bench run from two random start states |
| `make mutant-checks`, `mutant-checks-fails` | the white-box testbench on both levels' RTL, and each mutant that survives sign-off's draw seen to fail it |
| `make hold-report` | hold endpoints by cause, each mode at each corner |
| `make spare-check`, `spare-report` | the block's spare groups against the plan, and their list |
| `make readback` | the final DEF read back as sign-off reads it, every net whole |
| `make lp-final`, `lp-signoff` | the power-recovered level to its final views, and its sign-off and checks |
| `make lp-power`, `lp-power-targets` | its peak and idle workloads broken down by group and unit, and the idle target against release 1.4's reports |

The power-recovered level has its checks under the prefix `lp-`, which the
Makefile and `runs/release-1.9.rst` name. Build output goes to `build/`.

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS
counts as signed off), OpenROAD, KLayout with its Python module, Verilator and
Python 3. Synthesis, layout, simulation and equivalence run on the team's own
tools, which `tools/README.rst` names with their versions and the steps they
run.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, header format and reassembly rules
- `doc/integration.rst`: what the chip needs to place, feed, clock and time each block, and how the spares are used
- `doc/pins.rst`, `doc/pins_compact.rst`: the pin tables, generated from the abstracts
- `doc/design_review.rst`: the review table and the test or run that covers each row
- `doc/weaknesses.rst`: the known weaknesses and limits of every release
- `runs/index.rst`: the table of runs
- `runs/release-1.0.rst` to `runs/release-1.9.rst`: each release's commit, runs, verdicts, figures and notes
- `runs/synthesis-and-placement.rst`, `runs/clock-tree-and-routing.rst`, `runs/hold-closure.rst`, `runs/signoff.rst`: the runs that led to 1.0
- `runs/eco1.rst`, `runs/eco2.rst`, `runs/eco3.rst`, `runs/compact.rst`, `runs/lp.rst`: how releases 1.1 to 1.5 were made
- `views/`, `views/compact_lp/`: the committed abstracts and timing models of the two blocks, which sign-off compares; `eco/eco1/views/` to `eco/eco3/views/` and `views/compact/` are the retired releases' views, kept for reference and as pin references
- `tools/README.rst`: the tools, their versions and the step each runs
