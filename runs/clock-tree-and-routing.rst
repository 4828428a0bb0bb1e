Clock trees, routing and the first sign-off
===========================================

Runs R1 to R9 take the placed design through clock trees, setup and hold
repair at both corners, routing on Metal2 to Metal5, an ECO stage and stream
out. Each takes three to five minutes. Timing in this record is the layout's
own, on extracted wires, unless it says sign-off.

R1: first route
---------------

R1 routed with no overflow against the real tracks and no router violation,
but missed setup in function (-0.319 ns, 95 endpoints) and hold in shift
(-0.344 ns slow, -0.120 ns fast, 275 endpoints). Three causes:

* Hold repair in shift padded D-input paths between domains, and that pushed
  the functional ring-table to scheduler crossings past their 2 ns bound
  (-0.32 ns). In shift every flop takes its scan input, so D is never
  captured there. The shift constraints now leave hold unchecked from the
  held crossing sources into D inputs and synchronizer first stages, with the
  reason written above the exception.
* The clk_scan branches had been balanced on the placement wire estimate,
  which left the core branch 0.5 ns slow after routing, and
  ``ring_in_data`` into the ring flops missed hold by 0.34 ns. The branches
  are now balanced with Metal4 wire values and padded with plain buffers. A
  delay cell matched at the slow corner was 0.35 ns off at the fast one.
* A partial sign-off found 161 ports without a buffer, 338 fF on one net and
  a 1.06 ns slew at an SRAM input. Placement now buffers every port, and each
  clock port gets a buffer.

R3 and R6
---------

Sign-off's equivalence check on R3 found a real fault: the tap search for
the SRAM clock advance had hung ``u_egress_s6.u_sram_low``'s clock pin on a
net behind a fragmenter lane's clock gate, and the gate-level workload then
failed (sub-6 byte 252 wrong). A tap must now sit behind the same clock gates
as the SRAM pin. The kit's deck found five Metal1 spacing markers (M1.e)
between signal wires and an SRAM edge, so signals route on Metal2 to Metal5
only. Clock slew at the typical corner read 150.19 ps against 150, so the tree
builder got a 0.16 ns slew limit.

R6's sign-off found ``eb_tdata`` flops driving 330 fF against the 300 fF
limit. Sign-off extracts about 1.12 times the capacitance of the layout's
rules at the slow corner, so repair and ECO now keep 15% margins on
capacitance and slew.

R8: first whole sign-off
------------------------

R8 ran every check: SIGNOFF FAIL, 26 checks passed and 4 failed. Slack,
electrical, clocks, DRC (0 markers), LVS, routing, antennas, grid, power
(86.0 mW), IR drop (0.06%, fed over the whole supply pins), equivalence, gate
simulation and the bench passed. The failures:

.. code-block:: text

   rtl        207 of 6,796 registers' next states differ from the RTL
   structure  19 latches scan_lockup_* not listed; mac_tkeep[0] unread
   crossings  2,273 crossings without a [[crossing]] entry
   record     runs/signoff.csv has no row for mbd

The RTL had changed after R8 was synthesized. The others are sign-off
configuration, taken up after this record.

R9
--

A repair in R8 had shrunk a core leaf clock buffer to ``buf_2``, which raised
the core skew to 0.579 ns. The clock network is now set ``dont_touch`` once
the tree is built, and skew fell back to 0.41 ns. A partial sign-off on R9
passed slack, electrical, clocks and equivalence:

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns   0.340
   hold_slack_func_fast_1p32V_m40C_ns    0.075
   hold_slack_shift_fast_1p32V_m40C_ns   0.083
   port_skew_ns                          0.207
   clock_latency_ns                      2.132
   clock_slew_ps                         146.6

The layout's own clock figures on R9, SRAM clock pins included:

==============  ==============  =============  ======================  ===============
Mode, corner    Setup slack     Hold slack     clk_core + clk_s6 skew  Latest arrival
==============  ==============  =============  ======================  ===============
func slow       +0.349 ns       +0.268 ns      0.41 ns                 2.21 ns
func fast       +1.328 ns       +0.095 ns      0.14 ns                 1.00 ns
shift slow      +1.079 ns       +0.196 ns      0.44 ns                 2.30 ns
shift fast      +1.643 ns       +0.064 ns      0.15 ns                 1.04 ns
==============  ==============  =============  ======================  ===============

Skew within any one domain is at most 0.32 ns in both modes, and the SRAM
clock pins arrive 0.07 to 0.19 ns ahead of their interface registers. Hold-fix
cells in R9's final database, counted again after the table was found to miss
the 238 buffers that hold repair had turned into delay cells under their old
names (it first read 662 cells and 0.92%):

==========  =====  =========  ======
Cause       Cells  um2        Share
==========  =====  =========  ======
SRAM pin    549    6,753.2    0.91%
scan        5      36.3       0.00%
crossing    16     123.4      0.02%
other       330    3,601.6    0.48%
total       900    10,514.4   1.41%
==========  =====  =========  ======

The share is of 743,606 um2 of standard cells, fillers left out. A trial
with a 0.14 ns tree slew limit (R10) pushed insertion delay to 3.0 ns in
function and 3.42 ns in shift, and was dropped. The typical-corner clock slew
(146.6 of 150 ps) has the least margin of any figure; upsizing the few
sub-6 leaf drivers that carry the forwarded clock and the SRAM taps is the
next step there.
