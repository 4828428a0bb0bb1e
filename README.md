# Heidelberg-MBD

Heidelberg-MBD is the multi-band bonding distributor of a dual-band backhaul
radio's baseband chip. It takes packets from the switch MAC on a 64-bit
AXI4-Stream port, stores each packet whole, cuts it into fragments and spreads
them over the E-band and sub-6 GHz modem framers by the payload credit each
band has left in its radio frame. Every fragment carries a header that lets the
far end rebuild the packets in order from both bands. The block is built flat
in IHP SG13G2 at 122.88 MHz, with ten of the kit's SRAMs and about 31,000
cells.

Two blocks are delivered, both release 1.8:

- `mbd`, the first chip's block, in the 1.x die with release 1.3's pins. It
  replaces release 1.3, which was made on the routed databases of 1.0 to 1.2.
- `mbd_compact_lp`, the second chip's block, the power-recovered compact
  derivative in 85% of that area with release 1.4's pins. It replaces
  release 1.5.

Release 1.8 mends a fault of the scheduler that both blocks share and lays
both out again from the mended RTL. Every reset marker takes 8 bytes of
sub-6 frame spare, and nothing bounded it within a frame: past -32,768 bytes
the scheduler's 16-bit spare wrapped positive, and sub-6 was then cut packets
it had no credit for, more than its egress FIFO holds. A header-only marker
now holds frame spare and spare at or above -32,768 bytes on either band. The
far end's rules are those of 1.6 (see `doc/interface.rst`, section
"Reassembly").

![The first chip's block, release 1.8](runs/images/mbd_final.png)

The picture is the final layout of `mbd` in run F44, drawn from that run's
build with the script of `make readme-image`: the ingress pair on the west edge, the bank column in the
middle, the E-band pair in the north-east and the sub-6 pair in the
south-east.

## Targets and results

The figures come from one run of `make signoff SIGNOFF_FLAGS=--record` from
an empty build folder in a fresh clone of 1c740b8: run F44 is its chain of
`mbd` and run F45 its chain of `mbd_compact_lp`. Runs F46 and F47 are the
release bars on those builds, and runs F48 and F49 the hand-off corner checks
on them with the hand-off scripts of ec44a88. Slack is sign-off's, with its extracted parasitics and 5%
OCV, and the other rows are the project's own checks on the same builds. The
figures of releases 1.0 to 1.7 are in their records, `runs/release-1.0.rst`
to `runs/release-1.7.rst`.

| Target | Limit | `mbd` 1.8 (F44, F46) | `mbd_compact_lp` 1.8 (F45, F47) | Judged by |
|---|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), func / shift | 0 ns | +0.328 / +1.362 ns | +0.229 / +0.951 ns | sign-off slack |
| hold, fast corner (1.32 V, -40 C), func / shift | 0 ns, aim +0.050 ns | +0.094 / +0.113 ns | +0.071 / +0.069 ns | sign-off slack |
| hold, slow corner, func / shift | 0 ns | +0.322 / +0.322 ns | +0.291 / +0.291 ns | sign-off slack |
| uncertainty, port budgets, 2 ns crossing bound | as specified | met | met | sign-off sdc, constrained |
| exceptions inside one clock | proved | 0 unproved | 0 unproved | `make flow-checks` (placed block) |
| skew in each domain and across clk_core and clk_s6 | 0.6 ns | 0.369 ns (mac, slow) | 0.467 ns (core and s6, func, slow) | `scripts/check_clocks.py` |
| insertion delay | 3.0 ns | 2.977 ns (eb, shift, slow) | 2.757 ns (s6, shift, slow) | `scripts/check_clocks.py` |
| hold-fix cells | under 8% of cell area | 1.63% (1,139 cells) | 2.22% (1,372 cells) | `scripts/check_hold_cells.py` |
| outline 1.6:1, 53% at the start of placement | 1.6, 53% | 1.602, 53.27% | 1.610, 62.28% (reported, not held) | `scripts/check_outline.py` |
| frozen outline, pins and macros | as frozen | 1.x die, release 1.3's pins | release 1.4's die, pins and macros | lock goal, `make pin-table-check`, `make lp-floorplan-reference` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no TopMetal2 | met | met | sign-off routing, `check_floorplan.py` |
| static IR drop per rail | 3% | 0.078% | 0.079% | sign-off ir |
| latency, last ingress read to first egress write | 11 core cycles | 10 | 10 (its RTL) | `make latency`, `make lp-latency` |
| ingress rate, 256-byte packets | 1,000 words / 1,000 cycles | 1,000 | 1,000 | bench workload, sign-off goal |
| DRC, LVS, antennas | 0 | 0, pass, pass | 0, pass, pass | sign-off drc, lvs, antenna |
| size (planned about 32,000 cells) | 64,000 | 31,482 synthesized (29,174 logic cells) | 26,865 synthesized (25,279 logic cells) | sign-off size |
| spare groups: reach, spread, share | 150 um (scheduler 100, ring node and parser 140), 50 um, 1.5% to 3% | 102 groups: 145.5 um (94.9, 134.5), 12.7 um, 2.79% | 96 groups: 142.2 um (86.8, 124.8), 13.0 um, 2.66%, aimed 6 um inside each reach | `make spare-check`, `make lp-spare-check` |
| SRAM read wires | 300 um (clk_core reads), 500 um (others) | no bound held at this level | 251.1 um (other reads), ingress within 300 um | `check_floorplan.py` |
| power at the typical corner, workload | 83.2 mW (second chip) | 85.83 mW | 67.02 mW (target 83.2 mW) | sign-off power |
| idle power, project's script | half of 1.4's 17.719 mW | -- | 8.382 mW | `make lp-power-targets` |
| shift power at the typical corner | -- | 17.67 mW, SRAMs 0.70 mW | 19.15 mW, SRAMs 0.75 mW | `make shift-power`, `make lp-shift-power` (estimates) |
| hand-off constraints of each corner against sign-off | 5 ps | 2.8 ps (F48) | 2.8 ps (F49) | `make handoff-corners-check` |

The hold-fix share is taken of the standard-cell area without fillers and
spares (755,186 um2 in `mbd`). Both power figures of the second chip's block
are estimates on the kit's typical views.

## Status

Release 1.8 is commit 7e77a09. **SIGNOFF PASS** for `mbd` in runs F44, F46
(release bars) and F50 and for `mbd_compact_lp` in runs F45, F47 (release
bars) and F51. F44 failed one project check, the block's hand-off corner
check, whose func file at the slow corner read the MAC ports 15.2 ps from
sign-off; the per-corner constraints are written in sign-off's timer since
043153a, and on the same builds every file of both levels came within 2.8 ps
(runs F48 and F49). F50 and F51 are `make signoff` from an empty build folder
in a fresh clone of 72f4b53, with the same final DEFs as F44 and F45. Every
project check passed there but the block's comparison of the fast func file
with the mode's constraints, which failed on a 1 fs rounding; it allows one
unit of the written figure since 7e77a09, and run F52 then passed on F50's
build. The commits after 7e77a09 change documents and records only.
`signoff/pending` has no rows (`runs/release-1.8.rst`).

Closed: the scheduler's fault with reset markers without bound, with bench
run `marker_flood` (after `reset_eb` and `owed_markers`), which fails on the
old RTL and passes on the new one and which sign-off's planted fault of the
old rule must fail; the clock tree balancing with a split root, the
derivative's core clock root and forwarded clock driver, and the hand-off
constraints of each corner, which the new layouts called for; new layouts of
both delivered blocks at every target above.

Open: nothing is open. The compact derivative `mbd_compact` (release 1.4),
which no chip takes since 1.5 replaced it, is no longer built: laid out from
the mended RTL of 1.6 it missed the 3.0 ns insertion delay in three builds
(3.030 to 3.083 ns, `runs/release-1.6.rst`). Releases 1.1 to 1.4 are built
and signed off at commit 8464596, where their ECO scripts, patches and
configurations (now in `eco/`) run. `doc/weaknesses.rst` lists the known
weaknesses.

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
Makefile and `runs/release-1.8.rst` name. Build output goes to `build/`.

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
- `runs/release-1.0.rst` to `runs/release-1.8.rst`: each release's commit, runs, verdicts, figures and notes
- `runs/synthesis-and-placement.rst`, `runs/clock-tree-and-routing.rst`, `runs/hold-closure.rst`, `runs/signoff.rst`: the runs that led to 1.0
- `runs/eco1.rst`, `runs/eco2.rst`, `runs/eco3.rst`, `runs/compact.rst`, `runs/lp.rst`: how releases 1.1 to 1.5 were made
- `views/`, `views/compact_lp/`: the committed abstracts and timing models of the two blocks, which sign-off compares; `eco/eco1/views/` to `eco/eco3/views/` and `views/compact/` are the retired releases' views, kept for reference and as pin references
- `tools/README.rst`: the tools, their versions and the step each runs
