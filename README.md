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

All figures come from run F3, `make signoff` from an empty build folder at
commit 0160523, with the hand-off views checked at commit cd6831d (later
commits change documents and a make alias only). F3 repeated every figure
of F1, the first sign-off of the frozen design. Slack is the sign-off
tool's, with extracted parasitics and 5% OCV; the other rows are the
project's own checks on the same build.

| Target | Limit | Measured (F3) | Judged by |
|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), func / shift | 0 ns | +0.332 / +1.078 ns | sign-off slack |
| hold, fast corner (1.32 V, -40 C), func / shift | 0 ns | +0.029 / +0.029 ns | sign-off slack |
| hold, slow corner, func / shift | 0 ns | +0.300 / +0.300 ns | sign-off slack |
| uncertainty, port budgets, 2 ns crossing bound | as specified | met | sign-off sdc, constrained |
| skew in each domain and across clk_core and clk_s6 | 0.6 ns | 0.458 ns (core and s6, slow) | `scripts/check_clocks.py` |
| insertion delay | 3.0 ns | 2.718 ns (ring, shift, slow) | `scripts/check_clocks.py` |
| hold-fix cells | under 8% of cell area | 1.42% (974 cells) | `scripts/check_hold_cells.py` |
| outline 1.6:1, 53% at the start of placement | 1.6, 53% | 1.602, 53.04% | `scripts/check_outline.py` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no TopMetal2 | met | sign-off routing, `check_floorplan.py` |
| static IR drop per rail | 3% | 0.057% | sign-off ir |
| latency, last ingress read to first egress write | 11 core cycles | 10 | `make latency` |
| ingress rate, 256-byte packets | 1,000 words / 1,000 cycles | 1,000 | bench workload, sign-off goal |
| DRC, LVS, antennas | 0 | 0, pass, pass | sign-off drc, lvs, antenna |
| size (planned about 32,000 cells) | 64,000 | 31,047 | sign-off size |


## Status

The design is signed off: run F3 gave **SIGNOFF PASS** (30 checks passed
with the lock compared; frozen, rebuilt, levels and record not applicable)
and every project check passed. `signoff/pending` is empty of rows, so it is
not kept. The RTL and the outline are frozen (die 2,549.76 by 1,602.72 um,
core 2,530.56 by 1,580.04 um). One RTL change came after the freeze, from a
failing test: each unit's assertions now start only after its reset has
been held for 16 cycles, because from random start states they fired before
reset had acted. It lies in simulation-only code, and the synthesized
netlist is unchanged.

Closed: specification, protocol models, RTL, testbench, constraints by mode,
synthesis, floorplan, grid, scan, clock trees, routing, ECO stage, GDS, the
hand-off views with timing models for both modes (`make handoff`), the whole
sign-off and the project's own checks.

Known weaknesses, none of which fails a check:

- Fast-corner hold slack is 29 ps, the thinnest margin of the run.
- Three of the drawn mutants survive and cannot change a port, and a fourth
  (bit 30 of a 32-bit drop counter) is not reached by a short run; the plan
  gives the reasons.
- The scan shift simulation runs without delays, so it proves the chains'
  connections and lengths; shift timing rests on the shift-mode timing
  analysis.
- The random-start bench draws two start states for each run; other start
  states are not covered.
- The timing models leave out the 2 ns bound from each reset port to its
  synchronizer, which stays inside the block.


## Building and testing

The test command, which CI runs first, is

    make test

It runs the sign-off tool's lock, design, bench, coverage and mutant checks.
CI (`.ci/run`) then runs the latency bench, the random-start bench and the
flow through placement: synthesis, floorplan, grid, scan, placement, the
constraint checks in both modes, early sign-off, equivalence of the placed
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
