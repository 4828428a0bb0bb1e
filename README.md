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
readme-image-eco1`) looks the same at this scale, since its ECO moves no
cell.

## Targets and results

There are two releases. Release 1.0 (commit c165f6b) is the block as first
signed off. Release 1.1 is a functional ECO on 1.0's routed database: every
SRAM is idle while `scan_en` is high, and the identity register reads
0x4D42_4402. It is commit d9e8e03, whose sources are those of a121397,
with the figures that its record run wrote. Release 1.1 keeps 1.0's pins, outline,
placement, clock trees and grid, so the chip can take either.

All figures come from run F8, `make signoff SIGNOFF_FLAGS=--record` from an
empty build folder in a fresh clone of a121397. It rebuilt 1.0 from its
sources, signed it off, made the ECO on 1.0's final database, signed that
off and ran every project check of both. Run F9 then signed off both
configurations with the release bars on F8's build, and its figures equal
F8's; the 1.0 figures equal F5's. Slack is the sign-off tool's, with its
extracted parasitics and 5% OCV; the other rows are the project's own
checks on the same build. `runs/release-1.1.rst` records the release and
`runs/eco1.rst` the ECO.

| Target | Limit | 1.0 | 1.1 | Judged by |
|---|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), func / shift | 0 ns | +0.283 / +1.447 ns | +0.264 / +1.447 ns | sign-off slack |
| hold, fast corner (1.32 V, -40 C), func / shift | 0 ns, aim +0.050 ns | +0.063 / +0.063 ns | +0.063 / +0.086 ns | sign-off slack |
| hold, slow corner, func / shift | 0 ns | +0.328 / +0.214 ns | +0.328 / +0.212 ns | sign-off slack |
| uncertainty, port budgets, 2 ns crossing bound | as specified | met | met | sign-off sdc, constrained |
| exceptions inside one clock | proved | 0 unproved | the same constraints | `make flow-checks` (placed block) |
| skew in each domain and across clk_core and clk_s6 | 0.6 ns | 0.296 ns (core and s6, shift, slow) | 0.296 ns | `scripts/check_clocks.py` |
| insertion delay | 3.0 ns | 2.916 ns (core, shift, slow) | 2.916 ns | `scripts/check_clocks.py` |
| hold-fix cells | under 8% of cell area | 1.61% (1,096 cells) | 1.61% (1,096 cells) | `scripts/check_hold_cells.py` |
| outline 1.6:1, 53% at the start of placement | 1.6, 53% | 1.602, 53.06% | 1.602, 53.06% | `scripts/check_outline.py` |
| frozen outline, die and core | as frozen | die 2,549.76 x 1,602.72 um, core 2,530.56 x 1,580.04 um | the same | lock goal, `scripts/check_outline.py` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no TopMetal2 | met | met | sign-off routing, `check_floorplan.py` |
| static IR drop per rail | 3% | 0.088% | 0.088% | sign-off ir |
| latency, last ingress read to first egress write | 11 core cycles | 10 | 10 (run after F8) | `make latency`, `make eco1-latency` |
| ingress rate, 256-byte packets | 1,000 words / 1,000 cycles | 1,000 | 1,000 | bench workload, sign-off goal |
| DRC, LVS, antennas | 0 | 0, pass, pass | 0, pass, pass | sign-off drc, lvs, antenna |
| size (planned about 32,000 cells) | 64,000 | 28,900 logic cells (31,140 with buffers and ties) | 28,968 (31,175) | sign-off size |
| ECO: cells moved, removed, added; nets rerouted | 0, 65, 93; 442 | -- | 0, 65, 93; 411 | sign-off frozen, goals |
| shift power at the typical corner, SRAMs apart | -- | 19.13 mW, SRAMs 2.12 mW | 17.77 mW, SRAMs 0.76 mW | `make shift-power` (estimate) |

## Status

Both releases are signed off: run F9 gave **SIGNOFF PASS** for `mbd` and for
`mbd_eco1` with the release bars, and in run F8 every project check passed
on both builds. Nothing is open, and `signoff/pending` is empty of rows, so
it is not kept. The RTL, bench, constraints and layout scripts of 1.0 are as
released, and `make signoff` rebuilds and signs off 1.0 before the ECO.

Release 1.1 is made the way the specification asks for an ECO. The RTL and
bench changes are patches in `eco/eco1/`, applied to a copy under
`build/eco1/src` and synthesized by 1.0's script. The cone list compares
the routed 1.0 netlist with the 1.1 netlist by function and proves every
gate and reused net with z3: 38 endpoints changed. The ECO stage
(`eco/eco1/eco.tcl`) puts one gate in front of each SRAM enable net (24
gates) and copies the ring output register's new cones for bits 0 and 1 (69
gates, 65 old cells removed), with every 1.0 cell locked, routes the touched
nets again and runs one timing round for each mode and corner, none of which
had anything to mend. Its own sign-off configuration
(`signoff/mbd_eco1.toml`) holds the same locked limits, a `[frozen]` table
with 1.0's final layout as start, and goals on the cells added, removed,
resized and moved and the nets rerouted.

The hand-off constraints of each release are now generated from its final
database with every port budget's reference pin written out, and stand
alone; `make handoff-check` reads them back in a session that sources
nothing else.

Closed: specification, protocol models, RTL, testbench, constraints by mode
with their exceptions proved, synthesis, floorplan, grid, scan, clock trees,
routing, ECO stages, GDS, the hand-off views of both releases (`views/`,
`eco/eco1/views/`), the hand-off constraints, the release 1.1 ECO, the
whole sign-off of both and the project's own checks.

Known weaknesses, none of which fails a check:

- Fast-corner hold slack is 63 ps in both releases, on an SRAM data pin;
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
  simulation. The power analysis evaluates an SRAM clock pin's state
  conditions from each pin's duty alone, which undercounts 1.0's SRAM power
  (see `runs/eco1.rst`).
- The random-start bench draws two start states for each run; other start
  states are not covered.
- The timing models leave out the 2 ns bound from each reset port to its
  synchronizer, which stays inside the block.
- One hand-off constraints file per mode names one reference pin for all
  corners. Sign-off picks the pin at each corner, so the chip's port slacks
  read up to 0.06 ns (func) and 0.21 ns (shift, scan and sub-6 ports)
  different from sign-off's.
- The hold report reads the shift-mode port inputs at the slow corner 16 ps
  better than sign-off, because it picks another reference register for the
  port budgets.
- The block has no spare cells, so a change after tape-out needs every
  layer again (finding RR-3).


## Building and testing

The test command, which CI runs first, is

    make test

It runs the sign-off tool's lock, design, bench, coverage and mutant checks.
CI (`.ci/run`) then runs release 1.1's configuration on its patched copy
(lock, design and all twelve bench runs), the latency bench, the random-start bench and the
flow through placement: synthesis, floorplan, grid, scan, placement, the
constraint and exception checks in both modes (and their failure on the old
constraints), early sign-off, equivalence of the placed
netlist with the RTL, and the floorplan and scan targets. `make ci` runs the
same steps.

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

Build output goes to `build/`. The project needs the sign-off command
`signoff`, which is its sign-off (only SIGNOFF PASS is signed off), OpenROAD,
KLayout, Verilator, Python 3 and z3 (Debian package `z3`, for the ECO's
cone list), and the team's synthesis, layout, simulation
and equivalence tools, which `tools/README.rst` names with their versions and
the steps they run.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, header format and reassembly rules
- `doc/design_review.rst`: the review table and the test or run that covers each row
- `doc/integration.rst`: what the chip needs to place, feed, clock and time the block
- `runs/index.rst`: the table of runs and the records of the runs that decided something
- `runs/eco1.rst`: the release 1.1 ECO, its figures before and after, and shift power
- `runs/release-1.0.rst`, `runs/release-1.1.rst`: the release runs
- `runs/hold-closure.rst`: hold closure by cause, SRAM pins, clk_core and clk_s6, scan
