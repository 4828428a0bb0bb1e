Release 1.0
===========

Release 1.0 of Heidelberg-MBD is commit c165f6b. Run F5 signed it off from
an empty build folder in a fresh clone of that commit, with the lock beside
it, by

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

which synthesizes, lays out, streams the GDS, builds the hand-off views,
runs the whole sign-off with the release bars and then every project check.
The sign-off tool's ``record`` check compared the run with
``runs/signoff.csv``, which F4 wrote, and ``rebuilt`` compared the committed
views in ``views/`` with the ones just built. After the run, ``make
handoff-check handoff-check-fails`` read the hand-off views back. Commits
after c165f6b change documents only.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  slack        30 of 30 items passed, 264 s
   PASS  clocks       22 of 22 items passed, 364 s
   PASS  exceptions   3 of 3 items passed, 364 s
   PASS  drc          3 of 3 items passed, 627 s
   PASS  lvs          12 of 12 items passed, 665 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels

The other 24 checks passed as well. ``frozen`` has nothing to judge,
because the configuration freezes no stage, and ``levels`` has none either,
because the block holds no hardened partition. Every figure in the report
equals F4's. The project's own checks:

.. code-block:: text

   FIGURE latency_core_cycles 10
   check_clocks: PASS, 0 misses
   check_hold_cells: PASS, 0 misses
   check_outline: PASS, 0 misses
   check_floorplan: PASS, 0 misses
   SCAN SHIFT PASS
   XCHECK PASS
   RANDOM START PASS: 22 runs
   pin_table: PASS, doc/pins.rst against build/flow/handoff/mbd.lef, 284 pins in 39 rows
   HANDOFF CHECK PASS: ports of the abstract and the timing models

Each check's crafted bad input failed it, the routed netlist was proved
equal to the RTL, the hold report passed in both modes at both corners, and
``make handoff-check`` passed on all 13 of its items.

Figures against the targets
---------------------------

===============================================  ====================  ==========================
Target                                           Limit                 F5
===============================================  ====================  ==========================
setup slack, slow corner, func / shift           0 ns                  +0.283 / +1.447 ns
hold slack, fast corner, func / shift            0 ns, aim +0.050 ns   +0.063 / +0.063 ns
hold slack, slow corner, func / shift            0 ns                  +0.328 / +0.214 ns
skew, each domain and clk_core with clk_s6       0.6 ns                0.296 ns
insertion delay                                  3.0 ns                2.916 ns
hold-fix cells                                   under 8% of area      1.61% (1,096 cells)
outline, aspect and start utilization            1.6:1, 53%            1.602, 53.06%
die area (frozen)                                4,086,551.3 um2       4,086,551.3 um2
static IR drop, worst rail                       3%                    0.088%
latency, last ingress read to first egress       11 core cycles        10
ingress rate, 256-byte packets                   1,000 words           1,000
DRC, LVS, antennas                               0                     0, pass, pass
cells (planned about 32,000)                     64,000                31,140
lines and branches covered                       --                    98.8%, 96.8%
mutants caught, all and control                  --                    93.3%, 90.0%
power at the typical corner, workload            --                    85.5 mW
===============================================  ====================  ==========================

Known weaknesses
----------------

- Fast-corner hold is 63 ps, on an SRAM data pin, and 26 SRAM inputs are
  within 100 ps.
- The SRAMs' fast views are at -55 C; 0.1 ns of extra hold uncertainty at
  their clock pins stands in for a proof that -55 C is the pessimistic
  temperature for hold.
- Three drawn mutants survive and cannot change a port, and a fourth (bit
  30 of a 32-bit drop counter) is not reached by a short run.
- The scan shift simulation has no delays, and scan capture is not timed as
  a mode of its own.
- The random-start bench draws two start states for each run.
- The timing models leave out the 2 ns bound from each reset port to its
  synchronizer, which stays inside the block.
- The pins moved along their edges between F3 and F4, because synthesis
  reads the constraints and the netlist changed with them. The abstract in
  ``views/`` and the pin table of the integration notes are the release's.

Release notes
-------------

The picture of 1.0's final layout is ``runs/images/mbd_final.png`` (``make
readme-image``). The SRAMs stand in three columns of face-to-face pairs: the
ingress FIFO on the west edge at the MAC pins, the four packet-buffer banks in
the middle, and the E-band and sub-6 egress FIFOs on the east edge at their
framers' pins.

Runs F8, F10, F12 and F14 rebuilt 1.0 from its own sources and found its
figures unchanged, and runs F9, F11, F13 and F15 signed it off again with the
release bars. The README's targets table gives 1.0's figures from F8 and F9.
