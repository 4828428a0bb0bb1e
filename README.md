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
picture is made by `make readme-image` from the final layout.

## Targets and results

This is release 1.0, commit c165f6b. All figures come from run F5, the
release run: `make signoff SIGNOFF_FLAGS=--release` from an empty build
folder in a fresh clone of that commit, which gave SIGNOFF PASS and equalled
F4, the hold closure, figure for figure (later commits change documents
only). Slack is the sign-off tool's, with its extracted parasitics and 5%
OCV; the other rows are the project's own checks on the same build.
`runs/release-1.0.rst` records the release and `runs/hold-closure.rst` the
closure.

| Target | Limit | Measured (F5) | Judged by |
|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), func / shift | 0 ns | +0.283 / +1.447 ns | sign-off slack |
| hold, fast corner (1.32 V, -40 C), func / shift | 0 ns, aim +0.050 ns | +0.063 / +0.063 ns | sign-off slack |
| hold, slow corner, func / shift | 0 ns | +0.328 / +0.214 ns | sign-off slack |
| uncertainty, port budgets, 2 ns crossing bound | as specified | met | sign-off sdc, constrained |
| exceptions inside one clock | proved | 0 unproved | `make flow-checks` (placed block) |
| skew in each domain and across clk_core and clk_s6 | 0.6 ns | 0.296 ns (core and s6, shift, slow) | `scripts/check_clocks.py` |
| insertion delay | 3.0 ns | 2.916 ns (core, shift, slow) | `scripts/check_clocks.py` |
| hold-fix cells | under 8% of cell area | 1.61% (1,096 cells) | `scripts/check_hold_cells.py` |
| outline 1.6:1, 53% at the start of placement | 1.6, 53% | 1.602, 53.06% | `scripts/check_outline.py` |
| frozen outline, die and core | as frozen | die 2,549.76 x 1,602.72 um, core 2,530.56 x 1,580.04 um | lock goal, `scripts/check_outline.py` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no TopMetal2 | met | sign-off routing, `check_floorplan.py` |
| static IR drop per rail | 3% | 0.088% | sign-off ir |
| latency, last ingress read to first egress write | 11 core cycles | 10 | `make latency` |
| ingress rate, 256-byte packets | 1,000 words / 1,000 cycles | 1,000 | bench workload, sign-off goal |
| DRC, LVS, antennas | 0 | 0, pass, pass | sign-off drc, lvs, antenna |
| size (planned about 32,000 cells) | 64,000 | 31,140 | sign-off size |


## Status

Release 1.0 is signed off: run F5 gave **SIGNOFF PASS** with the release
bars (32 checks passed with the lock compared, the figures compared with
`runs/signoff.csv` and the committed views compared with the built ones;
frozen and levels not applicable), and every project check passed,
including the read-back of the hand-off views. Nothing is open, and
`signoff/pending` is empty of rows, so it is not kept. The RTL and the
outline are frozen. The one RTL change after the freeze lies in
simulation-only code (each unit's assertions start once its reset has been
held 16 cycles), and the synthesized netlist did not change with it.

Since F3 the constraints were narrowed: every crossing exception names two
different clocks, the lockup latches keep their hold checks in shift, and
the SRAM clock pins carry 0.15 ns of hold uncertainty in both modes. The
layout now extracts as sign-off does and repairs fast-corner hold to 60 ps,
and `clk_scan` reaches the core mux along `clk_core`'s way. Synthesis reads
the constraints, so the netlist changed with them (31,140 cells), and the
pins moved along their edges. The abstract and the six timing models are
committed in `views/`, and sign-off compares them with each build.

Closed: specification, protocol models, RTL, testbench, constraints by mode
with their exceptions proved, synthesis, floorplan, grid, scan, clock trees,
routing, ECO stages, GDS, the hand-off views (`make handoff`, `views/`),
the whole sign-off and the project's own checks.

Known weaknesses, none of which fails a check:

- Fast-corner hold slack is 63 ps, on an SRAM data pin; 26 SRAM inputs are
  within 100 ps.
- The SRAMs' fast views are at -55 C. That this is the pessimistic
  temperature for hold was not shown; 0.1 ns of extra hold uncertainty at
  their clock pins stands in for it.
- Three of the drawn mutants survive and cannot change a port, and a fourth
  (bit 30 of a 32-bit drop counter) is not reached by a short run; the plan
  gives the reasons.
- The scan shift simulation runs without delays, so it proves the chains'
  connections and lengths; shift timing rests on the shift-mode timing
  analysis. Scan capture is not timed as a mode of its own.
- The random-start bench draws two start states for each run; other start
  states are not covered.
- The timing models leave out the 2 ns bound from each reset port to its
  synchronizer, which stays inside the block.
- The hold report reads the shift-mode port inputs at the slow corner 16 ps
  better than sign-off, because it picks another reference register for the
  port budgets.
- The pins moved along their edges between F3 and F4, because synthesis
  reads the constraints and the netlist changed with them; the abstract in
  `views/` and the generated pin table are the release's.


## Building and testing

The test command, which CI runs first, is

    make test

It runs the sign-off tool's lock, design, bench, coverage and mutant checks.
CI (`.ci/run`) then runs the latency bench, the random-start bench and the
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

Build output goes to `build/`. The project needs the sign-off command
`signoff`, which is its sign-off (only SIGNOFF PASS is signed off), OpenROAD,
KLayout, Verilator and Python 3, and the team's synthesis, layout, simulation
and equivalence tools, which `tools/README.rst` names with their versions and
the steps they run.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, header format and reassembly rules
- `doc/design_review.rst`: the review table and the test or run that covers each row
- `doc/integration.rst`: what the chip needs to place, feed, clock and time the block
- `runs/index.rst`: the table of runs and the records of the runs that decided something
- `runs/hold-closure.rst`: hold closure by cause, SRAM pins, clk_core and clk_s6, scan
