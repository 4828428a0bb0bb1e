# Heidelberg-MBD

Heidelberg-MBD is the multi-band bonding distributor of a dual-band backhaul
radio's baseband chip. It takes packets from the switch MAC on a 64-bit
AXI4-Stream port, stores each packet whole, cuts it into fragments and spreads
them over the E-band and sub-6 GHz modem framers by the payload credit each
band has left in its radio frame. Every fragment carries a header that lets the
far end rebuild the packets in order from both bands. The block is built flat,
as the level `mbd`, in IHP SG13G2 at 122.88 MHz, with ten of the kit's SRAMs
and about 31,000 cells. Releases 1.0 to 1.3 are the block of the first chip,
each made on the routed database of the one before. Release 1.4 adds
`mbd_compact`, a compact derivative of 1.3 for a second chip, and release
1.5 `mbd_compact_lp`, its power-recovered version in the same slot.

![The compact derivative, release 1.4](runs/images/mbd_compact_final.png)

The picture is the final layout of release 1.4's compact derivative, drawn by
`make readme-image-compact`. It holds the same ten SRAMs in 85% of the 1.x
area, with the ingress and E-band pairs in the north corners, the sub-6 pair in
the south-east corner and the bank column between them, staggered so that most
north-south wires run through open core.

## Targets and results

The figures of 1.0 and 1.1 come from runs F8 and F9, those of 1.2 from F10 and
F11, those of 1.3 from F12 and F13, and those of the derivative from F14 and
F15, and those of 1.5 from F22 and F23. The first
run of each pair is `make signoff SIGNOFF_FLAGS=--record` from
an empty build folder in a fresh clone, which also rebuilds the earlier
releases with their released figures. The second signs off every level with
the release bars on that build. Slack is sign-off's, with its extracted
parasitics and 5% OCV, and the other rows are the project's own checks on the
same build.

| Target | Limit | 1.0 (F8, F9) | 1.1 (F8, F9) | 1.2 (F10, F11) | 1.3 (F12, F13) | 1.4 compact (F14, F15) | 1.5 compact_lp (F22, F23) | Judged by |
|---|---|---|---|---|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), func / shift | 0 ns | +0.283 / +1.447 ns | +0.264 / +1.447 ns | +0.264 / +1.447 ns | +0.264 / +1.447 ns | +0.383 / +1.211 ns | +0.223 / +0.953 ns | sign-off slack |
| hold, fast corner (1.32 V, -40 C), func / shift | 0 ns, aim +0.050 ns | +0.063 / +0.063 ns | +0.063 / +0.086 ns | +0.063 / +0.085 ns | +0.063 / +0.085 ns | +0.096 / +0.096 ns | +0.061 / +0.108 ns | sign-off slack |
| hold, slow corner, func / shift | 0 ns | +0.328 / +0.214 ns | +0.328 / +0.212 ns | +0.328 / +0.212 ns | +0.328 / +0.215 ns | +0.370 / +0.352 ns | +0.283 / +0.290 ns | sign-off slack |
| uncertainty, port budgets, 2 ns crossing bound | as specified | met | met | met | met | met | met | sign-off sdc, constrained |
| exceptions inside one clock | proved | 0 unproved | the same constraints | the same | the same | the same constraints | the same constraints | `make flow-checks` (placed block) |
| skew in each domain and across clk_core and clk_s6 | 0.6 ns | 0.296 ns (core and s6, shift, slow) | 0.296 ns | 0.296 ns | 0.296 ns | 0.391 ns (core and s6, shift, slow) | 0.355 ns (core and s6, slow) | `scripts/check_clocks.py` |
| insertion delay | 3.0 ns | 2.916 ns (core, shift, slow) | 2.916 ns | 2.916 ns | 2.916 ns | 2.715 ns (core, shift, slow) | 2.924 ns (core, shift, slow) | `scripts/check_clocks.py` |
| hold-fix cells | under 8% of cell area | 1.61% (1,096 cells) | 1.61% (1,096 cells) | 1.61% (1,096 cells) | 1.61% (1,096 cells) | 1.83% (1,444 cells) | 2.63% (1,763 cells) | `scripts/check_hold_cells.py` |
| outline 1.6:1, 53% at the start of placement | 1.6, 53% | 1.602, 53.06% | 1.602, 53.06% | 1.602, 53.06% | 1.602, 53.06% | the derivative's own: 1.610, 62.54% (target 62.5%) | 1.610, 62.06% (reported, not held) | `scripts/check_outline.py` |
| frozen outline, die and core | as frozen | die 2,549.76 x 1,602.72 um, core 2,530.56 x 1,580.04 um | the same | the same | the same | die 2,355.84 x 1,474.20 um, core 2,336.64 x 1,451.52 um (its own) | 1.4's die and core, pins and macros | lock goal, `scripts/check_outline.py` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no TopMetal2 | met | met | met | met | met | met | sign-off routing, `check_floorplan.py` |
| static IR drop per rail | 3% | 0.088% | 0.088% | 0.088% | 0.088% | 0.066% | 0.067% | sign-off ir |
| latency, last ingress read to first egress write | 11 core cycles | 10 | 10 | 10 (1.1's RTL) | 10 | 10 (1.3's RTL) | 10 (its RTL) | `make latency`, `make eco1-latency`, `make eco3-latency` |
| ingress rate, 256-byte packets | 1,000 words / 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | bench workload, sign-off goal |
| DRC, LVS, antennas | 0 | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off drc, lvs, antenna |
| size (planned about 32,000 cells) | 64,000 | 28,900 logic cells (31,140 with buffers and ties) | 28,968 (31,175) | 28,968 (31,175), spares apart | 28,767 (31,079) in the 1.3 netlist; the layout keeps 1.2's cells | 28,767 (31,079) | 24,847 (26,477) | sign-off size |
| ECO: cells moved, removed, added; nets rerouted | 1.1: 0, 65, 93; 442. 1.2: 0, 0, 1,751; 412. 1.3: 0, 0, 0; 22 | -- | 0, 65, 93; 411 | 0, 0, 1,751; 412 | 0, 0, 0 (and 0 resized); 22 | -- (laid out from RTL) | -- (laid out from RTL) | sign-off frozen, goals |
| layers kept from the release before | 1.3: every layer below Metal1 | -- | -- | Via3 to TopMetal2 | base layers, Via4 to TopMetal2; Metal1 to Metal4 and Via1 to Via3 change | -- | -- | sign-off frozen, `make mask-diff` |
| spare groups: reach, spread, area share | 150 um (scheduler 100, ring node and parser 140), 50 um, 1.5% to 3% | -- | -- | 103 groups: 149.2 um (97.3, 132.5), 41.5 um, 2.84% | 7 spares used; 2 of 90 region and kind pairs lose reach (238.4 and 170.4 um) | 92 groups: 149.7 um (94.6, 134.6), 12.7 um, 2.54% | 105 groups: 138.2 um (86.9, 125.0), 12.7 um, 2.92%, aimed 6 um inside each reach | `make spare-check`, `make eco3-spare-check` |
| slack against the release before, each mode and corner | 1.2: 5 ps fall. 1.3: the targets, fast hold aim | -- | -- | 0.4 ps at most | every target met; 2.5 ps at most | -- | -- | `make spare-timing`, `make eco3-timing` (sign-off's figures) |
| power at the typical corner, workload; leakage | -- | 85.5 mW | 85.525 mW; 12.35 uW | 85.529 mW; 12.59 uW | 85.529 mW; 12.59 uW | 85.782 mW; 12.52 uW | 66.65 mW; 12.60 uW (target 83.2 mW); idle 8.503 mW by the project's script (1.4: 17.719, target 8.860) | sign-off power |
| shift power at the typical corner, SRAMs apart | -- | 19.13 mW, SRAMs 2.12 mW | 17.77 mW, SRAMs 0.76 mW | 17.77 mW, SRAMs 0.76 mW | 17.77 mW, SRAMs 0.76 mW | 17.81 mW, SRAMs 0.71 mW | 18.92 mW, SRAMs 0.74 mW | `make shift-power`, `eco1-` to `eco3-`, `compact-`, `lp-shift-power` (estimate) |

The hold-fix share is taken of the standard-cell area without fillers and
spares, which is 749,567 um2 in 1.1, 1.2 and 1.3, 748,186 um2 in the
derivative and 740,876 um2 in 1.5. The spares (1,751 cells and 21,305 um2;
1,564 cells and 19,029 um2 in the derivative; 1,785 cells and 21,718 um2 in
1.5) are a class of their own in the hold table and count as no hold fix. Both
power figures of 1.5 are estimates on the kit's typical views.

## Status

Run F22 (`make signoff SIGNOFF_FLAGS=--record` from an empty build folder in a
fresh clone of 8464596) rebuilt every level, and run F23 signed each off with
the release bars on that build: **SIGNOFF PASS** for `mbd`, `mbd_eco1`,
`mbd_eco2`, `mbd_eco3`, `mbd_compact` and `mbd_compact_lp` in both runs
(commit 8464596). Every project check of every level passed in F22, and
releases 1.0 to 1.4 keep their released figures. Nothing is open:
`signoff/pending` has no rows.

Release 1.5, the power-recovered derivative `mbd_compact_lp` (commit 8464596,
figures of F22), meets both power targets (66.65 mW by sign-off's check
against 83.2 mW, and 8.503 mW idle against half of 1.4's 17.719 mW) and every
target of 1.4. Its clock insertion delay, open after four tries in the
earlier records of 1.5, is 2.924 ns against 3.0 ns since clk_core's way from
its port to its mux and the sub-6 tree's root were rebuilt (build L16). Its
hand-off SPEF is the extraction that sign-off reads, and its hand-off
constraints give sign-off's port figures within 0.8 ps. The commits after
8464596 add the white-box testbench that kills sign-off's surviving mutants
on every level (`runs/mutants.rst`) and the records. `runs/release-1.5.rst`
records the release, `runs/lp.rst` the work, and `doc/weaknesses.rst` the
known weaknesses.

## Building and testing

The test command, which CI runs first, is

    make test

It runs the sign-off tool's lock, design, bench, coverage and mutant checks.
CI (`.ci/run`, or `make ci` by hand) then runs the configurations of 1.1, 1.2,
1.3, the derivative and 1.5 (lock and design, and the bench on the patched copies of
1.1, 1.3, the derivative and 1.5), the latency, random-start and white-box benches, and the flow through
placement of `mbd`, of the derivative and of 1.5. That flow checks the constraints and
exceptions in both modes, runs early sign-off, proves the placed netlist equal
to the RTL and holds the placed design to the floorplan and scan targets.

| Command | What it does |
|---|---|
| `make test` | sign-off tool: lock, design, bench (eleven runs), coverage, mutants |
| `make latency` | latency bench, last ingress read to first egress write |
| `make model` | the two protocol models (Debian package `rumur`, outside CI) |
| `make place` | synthesis and the layout through placement |
| `make final gds` | clock trees, repair, routing, ECO, final views and GDS |
| `make signoff` | every level to GDS, the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, SPEF per corner, Liberty per mode and corner, netlist, constraints |
| `make targets` | skew, insertion delay, hold-fix share and outline against the targets |
| `make scan-shift xcheck` | scan shift through every chain, and the four-state reset check |
| `make random-start` | every bench run from two random start states |
| `make mutant-checks`, `mutant-checks-fails` | the white-box testbench on every level's RTL, and each mutant that survives sign-off's draw seen to fail it |
| `make hold-report` | hold endpoints by cause, each mode at each corner |
| `make eco1`, `eco2`, `eco3` | releases 1.1, 1.2 and 1.3, each on the final database of the one before |
| `make eco1-final`, `eco2-final`, `eco3-final` | each release's final database, timing, GDS, picture and hand-off |
| `make compact-place`, `compact-final` | the derivative through placement and spares, and to its final views |
| `make compact-signoff` | the derivative's sign-off and checks, which `make signoff` runs beside the 1.x chain |
| `make lp-final`, `lp-signoff` | the power-recovered level to its final views, and its sign-off and checks after the derivative's |
| `make compact-power`, `lp-power` | the peak and idle workloads dumped and broken down by group and unit, for 1.4 and 1.5 |

Each release has further checks under its own prefix (`eco1-`, `eco2-`,
`spare-`, `eco3-` and `compact-`), which the Makefile and the release's run
record name. Build output goes to `build/`.

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS
counts as signed off), OpenROAD, KLayout with its Python module (for the mask
comparison), Verilator, Python 3 and z3 (Debian package `z3`, for the ECOs'
cone lists and patches). Synthesis, layout, simulation and equivalence run on
the team's own tools, which `tools/README.rst` names with their versions and
the steps they run.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, header format and reassembly rules
- `doc/integration.rst`: what the chip needs to place, feed, clock and time the block, and how the spares are used
- `doc/pins.rst`, `doc/pins_compact.rst`: the pin tables, generated from the abstracts
- `doc/design_review.rst`: the review table and the test or run that covers each row
- `doc/weaknesses.rst`: the known weaknesses and limits of every release
- `runs/index.rst`: the table of runs
- `runs/release-1.0.rst` to `runs/release-1.5.rst`: each release's commit, runs, verdicts, figures and notes
- `runs/synthesis-and-placement.rst`, `runs/clock-tree-and-routing.rst`, `runs/hold-closure.rst`, `runs/signoff.rst`: the runs that led to 1.0
- `runs/eco1.rst`, `runs/eco2.rst`, `runs/eco3.rst`, `runs/compact.rst`, `runs/lp.rst`: how releases 1.1 to 1.5 were made, with their figures before and after
- `views/`, `eco/eco1/views/` to `eco/eco3/views/`, `views/compact/`, `views/compact_lp/`: the committed abstracts and timing models that sign-off compares
- `tools/README.rst`: the tools, their versions and the step each runs
