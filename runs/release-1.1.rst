Release 1.1
===========

Release 1.1 of Heidelberg-MBD is commit d9e8e03: the sources of a121397,
with the figures that run F8 recorded in ``runs/signoff.csv``. It is a
functional ECO on the routed 1.0 database. Every SRAM is idle while
``scan_en`` is high, and the identity register reads 0x4D42_4402. Release
1.0 stays as it was: ``make signoff`` rebuilds and signs it off first, from
its own RTL, bench, constraints and layout scripts, and then makes the ECO
on its final database. ``runs/eco1.rst`` describes the ECO and its figures.

Runs
----

Run F8 is

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

from an empty build folder in a fresh clone of a121397, with the lock
beside it. It synthesized and laid out 1.0, signed it off, ran 1.0's project
checks, made the ECO, signed release 1.1 off and ran its project checks.
make exited 0. Its record wrote release 1.1's figures to
``runs/signoff.csv`` and found 1.0's unchanged. Run F9 then ran sign-off of
both configurations with the release bars on F8's build, each in a folder of
its own:

.. code-block:: text

   signoff run signoff/mbd.toml --release --out build/signoff/mbd-release -j 6
   signoff run signoff/mbd_eco1.toml --release --out build/signoff/mbd_eco1-release -j 6

Verdicts
--------

.. code-block:: text

   F9, mbd
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  slack        30 of 30 items passed, 311 s
   PASS  drc          3 of 3 items passed, 694 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbd: 32 passed; not applicable: frozen, levels

.. code-block:: text

   F9, mbd_eco1
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  frozen       11 of 11 items passed, 205 s
   PASS  electrical   19 of 19 items passed, 405 s
   PASS  slack        30 of 30 items passed, 408 s
   PASS  rtl          6 of 6 items passed, 737 s
   PASS  drc          3 of 3 items passed, 814 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbd_eco1: 33 passed; not applicable: levels

The picture of release 1.1's final layout is ``runs/images/mbd_eco1_final.png``
(``make readme-image-eco1``). At 4 um a pixel it looks as 1.0's does, since
the ECO moves no cell and adds 93 small ones.

The other checks of both passed as well. The latency bench of the patched
copy (``make eco1-latency``, added to 1.1's checks after F8 and run on its
own) gives 10 core cycles, as 1.0's. ``levels`` has nothing to judge,
because the block holds no hardened partition, and 1.0's configuration
freezes nothing. In F8 every project check passed on both builds, each
crafted bad input failed its check, and the hand-off views and constraints
of both releases were read back (``make handoff-check``,
``eco1-handoff-check``).

Figures
-------

===============================================  ====================  ====================  ====================
Target                                           Limit                 1.0 (F8, F9)          1.1 (F8, F9)
===============================================  ====================  ====================  ====================
setup slack, slow corner, func / shift           0 ns                  +0.283 / +1.447 ns    +0.264 / +1.447 ns
hold slack, fast corner, func / shift            0 ns, aim +0.050 ns   +0.063 / +0.063 ns    +0.063 / +0.086 ns
hold slack, slow corner, func / shift            0 ns                  +0.328 / +0.214 ns    +0.328 / +0.212 ns
skew, each domain and clk_core with clk_s6       0.6 ns                0.296 ns              0.296 ns
insertion delay                                  3.0 ns                2.916 ns              2.916 ns
hold-fix cells                                   under 8% of area      1.61% (1,096 cells)   1.61% (1,096 cells)
die area (frozen)                                4,086,551.3 um2       4,086,551.3 um2       4,086,551.3 um2
static IR drop, worst rail                       3%                    0.088%                0.088%
latency, last ingress read to first egress       11 core cycles        10                    10 (after F8)
ingress rate, 256-byte packets                   1,000 words           1,000                 1,000
DRC, LVS, antennas                               0                     0, pass, pass         0, pass, pass
logic cells, sign-off's size (planned 32,000)    64,000                28,900                28,968
cells of the synthesized netlist                 --                    31,140                31,175
cells moved, removed, added by the ECO           0, 65, 93             --                    0, 65, 93
nets rerouted by the ECO                         442                   --                    411
lines and branches covered                       90%                   98.8%, 96.8%          98.8%, 96.8%
mutants caught, all and control                  85%, 70%              93.3%, 90.0%          93.3%, 90.0%
power at the typical corner, workload            --                    85.5 mW               85.5 mW
shift power at the typical corner (estimate)     --                    19.13 mW              17.77 mW
===============================================  ====================  ====================  ====================

Known weaknesses
----------------

The weaknesses of 1.0 (its release record) hold for 1.1 as well, apart from
the SRAMs' random accesses in shift. New with 1.1:

- Sign-off's bench judges the gating at the ports, where an open FIFO read
  port shows and an open write port or bank does not. The project's own
  checks (``make scan-enable-check``, the scan shift simulation) watch every
  enable pin inside the block.
- One hand-off constraints file per mode names one reference pin for all
  corners, so the chip's port slacks can read up to 0.06 ns (func) and
  0.21 ns (shift, scan and sub-6 ports) apart from sign-off's.
- Shift power is an estimate from 200 shift cycles of a zero-delay
  simulation, and the analysis undercounts 1.0's SRAM clock power by about
  1.2 mW (``runs/eco1.rst``).
- The block still has no spare cells (RR-3); the ECO changes Metal1 to
  Metal5.
