Heidelberg-MBD design review
============================

The plan was reviewed against the requirements by readers who had no part in
it and who worked concrete cases through it. Each row gives the failing case,
its severity, the fix now in the plan (or why there is none) and the
testbench run or flow run that covers it. Runs are named as in the table of
runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - ``rst_eb_n`` alone after 300 words written and 137 read. The E-band
       side clears its read pointer, the core keeps its write pointer at 300,
       and words 0 to 136 go out again. Core and MAC resets alone fail the
       same way, and a handshake whose toggle returns to 0 reports an event
       that never happened.
     - serious
     - Every two-clock FIFO and handshake takes both domains' resets, each
       synchronized into the other side. The side still running holds its
       port not ready until the other has left reset.
     - reset_core, reset_mac, reset_eb, reset_ring, each in mid-traffic with
       an access in the first cycle after
   * - DR-2
     - A 9,000-byte packet fills the 512-word ingress FIFO before
       ``mac_tlast``. The pointer moved only at packet ends, so the core never
       sees a word and the block hangs.
     - serious
     - The FIFO pointer moves on every word. The parser pushes the descriptor
       at the packet-end record and drops errored or too long packets by
       rewinding.
     - mixed_sizes (9,216 and 9,217 bytes, runs of 4,096-byte packets)
   * - DR-3
     - Reset held from before ``clk_core`` starts. The divider starts as X in
       four-state simulation, ``clk_s6`` never toggles and X spreads into the
       scheduler.
     - serious
     - The divider is held clear by the core reset synchronizer, and the
       ``clk_s6`` domain sees at least two edges in reset.
     - reset_core (``clk_s6_out`` toggles after reset), and the four-state
       reset simulation
   * - DR-4
     - E-band downgrade with 4,000 bytes queued: the spare credit is
       -4,000, an unsigned compare makes the E-band win every decision, and
       with both bands under 8 bytes the tie rule cuts a fragment larger than
       the credit.
     - serious
     - Spare credit is signed, a band needs 8 bytes to be eligible, nothing
       is cut when neither is, and a fragment fits its spare credit.
     - make model (downgrade with a full queue), no_credit
   * - DR-5
     - ``rst_eb_n`` held for 1 ms. The E-band lane waits on its FIFO, the
       oldest packet is never freed, the buffer fills and sub-6 idles.
     - serious
     - While the E-band is in reset it gets no credit, and its lane discards
       its pending fragments and marks them read.
     - long_eb_reset, make model (liveness)
   * - DR-6
     - 256-byte packets with tables at each band's rate. Every fragment goes
       to the E-band until the spare credits meet, the E-band FIFO and the
       buffer fill, sub-6 idles, and ingress falls to about 916 words per
       1,000 cycles.
     - serious
     - Spare credit is capped by the room in the band's egress FIFO.
     - workload
   * - DR-7
     - An upshift three quarters into a frame loads the new entry less the
       bytes sent and gives the E-band 75,000 bytes more than the last
       quarter can carry.
     - serious
     - The reload scales the new entry by the part of the frame still to
       come, in 1/64 steps, outside the select loop.
     - modulation
   * - DR-8
     - The divider's clock to Q, the mux and the subtree put ``clk_s6``
       sinks about 1.3 ns after the ``clk_core`` sinks, over the 0.6 ns
       limit. In shift the mux skips the divider, so a tree balanced in
       function is 0.7 ns off.
     - serious
     - The divider is clocked from the root tap, the ``clk_core`` leaves
       target the ``clk_s6`` leaf latency, and the shift path has a delay
       matched to the divider.
     - ``scripts/check_clocks.py`` in both modes at both corners, run F1:
       0.458 ns across ``clk_core`` and ``clk_s6`` at the slow corner
   * - DR-9
     - A 0.3 ns macro clock advance and a 0.35 ns register spread give
       0.65 ns of skew.
     - serious
     - The advance is about 0.15 ns and never more than the skew budget
       leaves after the registers' spread. The extra hold padding is about
       2.2% of cell area.
     - ``scripts/check_clocks.py`` with the 16 SRAM clock pins counted and
       the hold-fix table by cause, run F1: 0.458 ns, 1.42% (SRAM pins
       0.84%)
   * - DR-10
     - An outline of 2,440 by 1,525 um from the synthesized area starts
       placement at about 55.7% once scan flops are swapped in.
     - serious
     - The outline is sized from the netlist as placed, with scan flops and
       no buffering.
     - ``scripts/check_floorplan.py`` and ``scripts/check_outline.py``, run
       F1: 53.04% at the start of placement
   * - DR-11
     - The locked cell limit of 64,000 lets a 96,000-cell netlist through.
     - serious as reported
     - None. The limit is a ceiling at twice the estimate because synthesis
       settings alone move the count by half. ``DESC_DEPTH`` set at the first
       synthesis and the frozen outline hold the size.
     - cell count of every synthesis in the runs table (S1 to S3, F1:
       31,047 cells)
   * - DR-12
     - The throughput figure counted MAC beats from the start of the run, so
       a block taking 975 words per 1,000 cycles still reported 1,001 while
       its FIFO filled.
     - serious
     - The window opens and closes while the ingress FIFO is full.
     - workload, and one run with a one-cycle bubble per packet that must
       miss the goal
   * - DR-13
     - IR drop fed along the whole TopMetal1 pins reads under 1%.
     - minor
     - Sources only at the chip's TopMetal2 crossings, at a 100 um pitch
       stated in the integration notes.
     - sign-off IR check with 544 sources a rail at the crossings, run F1:
       0.057%

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R2-1
     - The E-band FIFO holds 4,088 bytes and a 1,500-byte packet is at the
       head. The room cap leaves 8 bytes of spare, so the scheduler cuts a
       fragment of 4 payload bytes, then another each time a word drains.
     - serious
     - A band is eligible only with room for ``min(rest + 4, 256)`` bytes,
       rounded up to a word.
     - make model (fragment cut short by the room), no_credit
   * - R2-2
     - A reset in mid-fragment flushes an egress FIFO. The framer has the
       first half of a fragment and cannot tell where the next one starts.
     - serious
     - ``eb_tfirst`` and ``s6_tfirst`` mark each header word. The first word
       after any reset is a header.
     - reset_eb, reset_core
   * - R2-3
     - A core reset while the MAC is in the middle of a packet. When the core
       returns, the MAC side forwards the rest of that packet, which the
       parser takes for a new, good packet.
     - serious
     - The MAC side keeps an in-packet flag that only ``rst_mac_n`` clears,
       and drops beats up to ``mac_tlast`` after a reset from the core side.
     - reset_core
   * - R2-4
     - A level change and a frame start arrive together but cross into the
       core separately. The change is seen first and starts a scaling with
       ``q`` = 64, the frame start loads the full entry, and the scaling ends
       a few cycles later and writes 0, so the band has no credit for a whole
       frame.
     - serious
     - The E-band status crosses as one bundle. A change with the frame
       start belongs to the new frame, and a frame start cancels scaling.
     - modulation
   * - R2-5
     - The models left out the E-band reset, so the loss of fragments and
       the far end's recovery were never checked.
     - serious
     - Both models include the reset. Discarded fragments use sequence
       numbers and the far end follows the rules in the interface document.
       The models then changed the far-end rule (see below).
     - make model, reset_eb, long_eb_reset
   * - R2-6
     - A cut subtracted its bytes from the credit and added them to queued,
       so the spare credit fell twice and each band carried about half its
       frame.
     - serious
     - A cut adds to queued only. Credit falls when the framer takes a word.
     - modulation (bytes per frame per band), make model (queued bytes
       against lane and FIFO)

Architecture change: first-word outputs and next-band commit
------------------------------------------------------------

The second review added ``eb_tfirst`` and ``s6_tfirst`` and made the header's
band bit name the next band. The following cases were worked through the
changed design.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - A-1
     - E-band reset while the E-band lane is half way through writing a
       fragment. If the lane finished that fragment after the reset, the
       first word would be payload and the read side, which finds word
       boundaries from the header's length, would misplace every
       ``eb_tfirst`` after it.
     - serious
     - The lane drops the fragment in progress with the rest of its pending
       fragments, so writes restart on a fragment boundary.
     - reset_eb (``eb_tfirst`` on the first word after the reset)
   * - A-2
     - Core reset in mid-traffic. The divider was cleared by stage 1 of the
       synchronizer, so ``clk_s6`` stopped one cycle after ``rst_core_n``
       fell, before ``core_reset`` reached the ``clk_s6`` retiming flops.
       After the restart the sub-6 read side ran one or two edges on its old
       state and could offer stale FIFO words with ``s6_tvalid`` high.
     - serious
     - The divider is cleared only while stages 2 and 12 of the core reset
       chain are both asserted: release still follows the synchronizer, but
       the clock stops only after ``s6_reset`` has reached the sub-6 logic.
     - reset_core (no ``s6_tvalid`` from the reset until the first header)
   * - A-3
     - E-band reset while the block is idle and the last header named the
       E-band. A packet that arrived during the reset was discarded whole,
       the next went to sub-6, and a far end that had not seen the outage
       waited on the E-band for ever. A far end that remembered the outage
       instead skipped to sub-6 after a reset that had lost nothing and waited
       there while the packets went to the E-band.
     - serious
     - A header-only discard when no packet is in progress, then a
       header-only marker on sub-6 carrying the next E-band number. The far
       end resumes at the marker and looks ahead for it rather than wait.
     - make model, reset_eb, long_eb_reset
   * - A-4
     - Sub-6 table all zeros (band unused) and an E-band reset. The marker
       named sub-6 as next band, sub-6 never gets credit, and nothing more is
       cut.
     - serious
     - A band whose level has an entry below 8 bytes is not chosen unless
       both are, and then the E-band is named.
     - make model (sub-6 unused run), no_credit
   * - A-5
     - The chain names sub-6 and sub-6 has used its frame while the E-band
       just got a new frame. The E-band waits until sub-6's next frame start
       (cut 3 of the example in the plan).
     - minor
     - None. A band is named only when it has more spare credit, so the wait
       is short in practice, and a redirect fragment would only move the
       wait to the far end.
     - workload (figure)
   * - A-6
     - The chain compared bands by spare credit alone. With the E-band at 4
       bytes of frame credit and the sub-6 FIFO full for a moment, the E-band
       won the tie, and sub-6 then idled with 2,048 bytes of room and credit
       until the E-band's next frame start.
     - serious
     - Only bands with at least 8 bytes of frame credit are compared by spare
       credit. Room comes back as the framer drains, frame credit only at a
       frame start.
     - workload (figure), no_credit

Closure review
--------------

After the first sign-off (run F3) the constraints, flow scripts and run
records were read again as a chip team receiving the block would read them.
Each fault below is fixed at its cause and shown by a check that fails on
the old constraints or script, or by the closure run F4.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - CR-1
     - In shift, the crossing sources' hold exception ran to every ``D``
       pin, the lockup latches' included. A latch is clocked by the sender's
       branch but placed at the receiver, so the hold check from the last
       flop of a domain into its latch is real, and six of the 19 latches
       had none.
     - serious
     - The exception ends at flops' ``D`` pins only, which take nothing
       while ``scan_en`` holds ``SCE`` at 1. Every latch's ``D`` pin is
       timed for hold in shift at both corners.
     - make flow-checks-fails, make hold-report-fails, F4 (lockup table
       in the hold-closure record)
   * - CR-2
     - In func, each unit's crossing list held the first stages of both
       directions, and each ``-from`` clock exception took the whole list.
       A first stage's synchronous reset from its own domain lost its hold
       check and got a 2 ns bound, on 138 pairs inside one clock.
     - serious
     - One list for each direction, by the capturing clock. The exception
       check lists every excepted path whose start and end clocks are the
       same and fails on it, apart from the reset inputs into their
       synchronizers and flops whose ``SCE`` the mode holds at 1.
     - make flow-checks (CI), make flow-checks-fails; sign-off's excepted
       endpoints 1,226 in F3, 1,082 in F4
   * - CR-3
     - The extra 0.1 ns of hold margin at the SRAM clock pins, for the
       SRAMs' fast views at -55 C, was set only in the layout sessions.
       Sign-off judged SRAM hold with the specification's 50 ps alone.
     - moderate
     - Both mode constraints set 0.15 ns of hold uncertainty on the SRAM
       clock pins, with the reason, and the layout sessions take it from
       there. Since release 1.9 the pins are also given their clock's setup
       uncertainty, so that both sides are stated, and the placed block's
       constraint check fails a pin given one side alone or a figure below
       that of a clock that reaches it.
     - F4, SRAM rows of the hold-closure record; make flow-checks, make
       flow-checks-fails, F54
   * - CR-4
     - The README gave shift hold at the slow corner as +0.300 ns with no
       record behind it, and the plan and integration notes put every
       clock and reset on the south edge.
     - minor
     - Every figure is taken from the report of the run that it names. The
       pin table is generated from the abstract LEF, and ``make
       pin-table-check`` fails when the two differ.
     - make pin-table-check, make pin-table-check-fails
   * - CR-5
     - The outline check compared the stages of one build with each other,
       so a moved outline still passed.
     - minor
     - The check also compares the final die and core width and height with
       the frozen figures in the plan, to one database unit.
     - make targets, make targets-fails (moved outline)
   * - CR-6
     - Fast-corner hold stood at +29 ps. The layout repaired hold on
       nominal capacitance with a tenth of the kit's via resistance, where
       sign-off takes 12% less capacitance at the fast corner, and its port
       budgets counted from a reference register picked before the wires
       were extracted.
     - moderate
     - The ECO rounds and the routed timing extract as sign-off does, with
       the kit's via resistance and capacitance scaled for the corner, and
       read the constraints again on the extracted wires. Fast-corner hold
       is repaired to 60 ps in each mode.
     - F4

Review of release 1.0
---------------------

Release 1.0 was read again as the chip team receiving it would read it: the
mode constraints, the hand-off rules and views, the ECO stages, the run
records and the layout picture. The first two findings are answered by
release 1.1, the third by release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - RR-1
     - Both mode constraints begin by sourcing the sign-off installation's
       helper for the port budgets' reference register, and the hand-off
       copied them unchanged. A timing session without that installation
       stops at the first line, so the hand-off constraints were not usable
       as delivered.
     - serious
     - The hand-off constraints of each release are generated from its
       final database, with every port budget's clock and reference pin
       written out, and name no file. The flow and sign-off still read
       ``constraints/``.
     - make handoff-check (read back in a session that sources nothing
       else, and a check that fails on any path outside the hand-off
       folder), make handoff-check-fails (the 1.0 copies)
   * - RR-2
     - Every SRAM's enables follow the flops behind them, which shift
       random bits in scan shift, so each ``clk_scan`` cycle reads or writes
       each of the ten SRAMs at a random address. Their contents do not
       survive scan, and the macros draw access current on top of the shift
       current.
     - minor
     - Release 1.1, a functional ECO on the 1.0 database: each wrapper holds
       its macro's enables low while ``scan_en`` is high. Function mode is
       unchanged.
     - make eco1-scan-shift and eco1-scan-shift-fails (every enable pin
       low at every shift edge, failing on the 1.0 netlist), make
       scan-enable-check and scan-enable-check-fails, bench run
       scan_enable, sign-off of mbd_eco1
   * - RR-3
     - The block has no spare cells, so any change after tape-out needs
       every layer again.
     - minor
     - Release 1.2: 103 spare-cell groups (13 spares and 4 tie cells
       each: nand2, nor2, inverters, nor2b, a21oi, o21ai, mux2, xnor2,
       buf_4 and a scan flop with reset) in the filler space of the routed
       1.1 layout, every 1.1 cell and wire as it was. Every logic cell lies
       within 150 um of a group's centre, the scheduler's registers within
       100 um and the ring node's and parser's within 140 um; the spares
       take 2.84% of the standard-cell area. Their inputs are tied low by
       their own group's tie cells and their outputs are open, so a fix can
       be drawn in the signal layers alone.
     - make spare-check (mix, ties, open outputs, keep-outs, reach, area
       share), failing on the 1.1 layout and on a copy with one spare input
       cut from its tie net (make spare-check-fails); make spare-timing (no
       endpoint's slack falls by more than 5 ps in any mode at any corner);
       sign-off of mbd_eco2 with its frozen table and goals

Review of releases 1.1 and 1.2
------------------------------

Releases 1.1 and 1.2 were read as a chip team receiving a change to a
released block would read them: the stages, the sign-off configurations with
their frozen tables and goals, the checks with their failing inputs, the slack
comparisons and the records. RR-3 was closed by release 1.2. The other
findings are answered by release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - RV-1
     - Each mode has one hand-off constraint file with one reference pin for
       all corners, so the chip reads port slacks up to 0.06 ns (func) and
       0.21 ns (shift) away from sign-off's.
     - minor
     - Open. The three-corner pick that the hand-off constraints name was
       the same register in shift in 1.0, 1.1 and 1.2 (the RV-2 trace), so
       the offset is stable from release to release, but it stays. A
       constraint set per mode and corner would remove it. Listed in the
       README as a known weakness.
     - --
   * - RV-2
     - In shift, the scan ports' slacks move by up to 72.5 ps between 1.1
       and 1.2, although no clocked cell and no clock wire changed.
     - minor
     - Traced. The tie wires of 1.2 added 0.03 to 5.9 ps to every clk_scan
       sink, 0.2 ps to the mean. With 227 registers within 1 ps of the mean,
       that was enough for the reference pick to move to another register
       at every corner in shift. The layout's timer credits an output port
       only with the part of the reference's clock path that the port's own
       register shares, and the new reference sits behind another clock
       gate: ``scan_out[6]`` lost 72.3 ps of credit. The reference's own
       arrival moved 0.2 ps. Sign-off's timer gives no such credit, and its
       port slacks moved by 3 ps at most. The cause sits in the shared mode
       constraints and the sign-off's own helper, which every release reads,
       so it is fixed where the project compares releases: 1.2 and 1.3 are
       both timed against 1.2's hand-off constraints, which name one
       reference picked at the three corners. Port moves then come down to
       the coupling of the data path.
     - make port-reference (reference register, early and late arrival and
       mean of each mode and corner in 1.1, 1.2 and 1.3; fails on a move
       over 5 ps), failing on a crafted pair and on 1.1 against 1.2 with
       ``--same-reference`` (make port-reference-fails); the 1.3 slack
       rules
   * - RV-3
     - The tie wires of 1.2 couple to their 1.1 neighbours, and a register
       path lost 15.7 ps at the slow corner against a premise of no fall.
     - minor
     - Release 1.3 reports the endpoint comparison by cone, and every fall
       over 5 ps outside the changed cones with the routed, reloaded or
       recoupled net on its worst path.
     - make eco3-slack-causes, failing on a crafted fall with no changed
       net on its path (make eco3-slack-causes-fails)
   * - RV-4
     - Shift power was not measured on release 1.2.
     - minor
     - Measured on 1.2 and 1.3 beside 1.1's.
     - make eco2-shift-power and eco3-shift-power
   * - RV-5
     - No fix had been drawn with the spares, so that a change fits a group
       in the metal layers alone rested on the mix and the reach.
     - minor
     - Release 1.3: the drop-counter rule and the identity changed with
       seven spares of three groups and 22 nets on Metal1 to Metal3, every
       1.2 cell as it was and the base layers kept.
     - sign-off of mbd_eco3 (frozen: base_layers, placement, no cell
       added); make mask-diff (no layer below Metal1 differs), failing on
       1.1 against 1.2 (make mask-diff-fails); make eco3-spare-check,
       failing on the 1.2 layout (make eco3-spare-check-fails)

Review of the compact derivative plan
-------------------------------------

The plan's section on the compact derivative (release 1.4) was read with the
requirements and the facts of the built block by a reader who had no part in
it, hunting failures against the budgets. Four faults were found and the
plan was fixed for each before the layout began. The two findings of the
1.1 and 1.2 review still open after release 1.3 (RV-1, and RV-7 from the
release 1.3 record) and RV-6 are answered here too.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - CD-1
     - At 85% of the 1.x die the core starts at 62.5% (63.2% with the
       spares), while the 1.x outline row and the project's outline and
       floorplan checks hold 53%. The derivative had no outline target of
       its own, so the checks would fail it or be loosened for it.
     - serious
     - The plan's section "Compact derivative" gives the derivative's
       outline as its own target in place of the 1.x row, which still holds
       for 1.0 to 1.3. The outline and floorplan checks take ``--level``
       and read the target of the level that they judge: 53%, 1.6:1 and
       section "Floorplan" for ``mbd``, 62.5%, 1.610:1 and section "Compact
       derivative" for ``mbd_compact``.
     - make compact-targets and compact-check-floorplan (62.54% at the start
       of placement, 1.610); make targets-fails and check-floorplan-fails,
       where each level's targets fail on a layout of the other level's
       outline and pass on one of their own
   * - CD-2
     - The plan gave the die only as a bound. A legal die of 383 rows meets
       it with a core of 1.618:1, outside the 1% band, and the outline
       check holds the final layout to an outline the plan did not give.
     - serious
     - The outline is fixed: die 2,355.84 x 1,474.20 um, core 2,336.64 x
       1,451.52 um (384 rows of 4,868 sites, 1.610:1), set by
       ``flow/compact/setup.tcl`` and given in the plan's outline table.
       The lock holds the die area as a goal with a minimum and a maximum.
     - the die-area goal in every sign-off of ``mbd_compact``; the outline
       check against the plan's figures at the start of placement, after
       the spares and on the final layout
   * - CD-3
     - The plan kept a spare latency cycle for a longer crossing, but the RTL
       is 1.3's and fixed at 10 edges, so an added register would fail
       equivalence. What binds is the SRAM read: 7.20 ns from clock to
       ``DOUT`` at slow leaves about 0.84 ns for the wire to the capture
       register and its setup.
     - serious
     - The plan states that the pipeline is fixed, keeps a channel along
       every SRAM pin row, and bounds the distance from every ``DOUT`` pin
       to its capture register: 300 um for the ``clk_core`` reads and 500
       um for the reads in ``clk_eb`` and ``clk_s6``. The floorplan check
       holds the placed design to both. The longest register-to-register
       span is stated with its delay.
     - sign-off setup at slow in both modes; the floorplan check's read-wire
       bounds (longest ``clk_core`` read 255 um), failing on a crafted read
       of 467 um (make check-floorplan-fails); make compact-wires. The
       latency bench was not run on the derivative's netlist: it probes
       the SRAM wrappers' enables, which a flat netlist does not have, and
       the bench cannot change in this release. Latency is measured on
       1.3's copy of the RTL (make eco3-latency, 10 edges), and the
       derivative's routed netlist is proved equivalent to that RTL (make
       compact-routed-equivalence, sign-off equiv).
   * - CD-4
     - The spare mix holds a scan-twin master (``sg13g2_sdfrbpq_1``). Spares
       present when the chains are stitched would join them and lose their
       ties, and after stitching the floorplan check would take them for
       scan flops with no clock domain and no chain.
     - serious
     - Spares are placed after stitching and before clock tree synthesis,
       on the final placement, and the stitcher (``flow/scan.tcl``) and the
       project's scan and floorplan checks leave ``spare_g*`` out by name.
     - make compact-scan-shift (all eight chains of the derivative's routed
       netlist, and chain 3 failing when cut); make compact-spare-check,
       failing on an untied spare input and on a spare flop's input moved
       to the scan enable (make compact-spare-check-fails)
   * - RV-1
     - Each mode had one hand-off constraint file with one reference pin for
       all corners.
     - minor
     - Release 1.4 adds one stand-alone file per mode and corner, for 1.3
       and for the derivative, each written from the final database in a
       session with that corner alone, marked as generated, and read back in
       a session that loads the netlist, that corner's views and SPEF and
       nothing else. Timed on sign-off's parasitics, every port's slack is
       within 5 ps of sign-off's at that corner. On the hand-off SPEF, ports
       still read up to 0.11 ns from sign-off's, because the two extractions
       differ (listed as a weakness). The 0.06 and 0.21 ns of the finding
       were the layout timer's credit for a shared clock path, which
       sign-off and the chip's timer do not give. Release 1.5 hands off
       OpenROAD's extraction of its final DEF, sign-off's, and picks the
       reference pins on it: within 0.8 ps on both parasitics (run F22).
     - make eco3-handoff-corners-check and compact-handoff-corners-check,
       failing on a file without a port's delays, on a dropped reference
       pin, on a file read at the wrong corner, on a file that sources the
       helper and on an unreadable sign-off row (the -fails targets); make
       lp-handoff-corners-check, and lp-handoff-parasitics-fails, failing
       when the hand-off SPEF is missing
   * - RV-6
     - The 1.3 change reached Via3 and Metal4, because nets that only gained
       or lost a pin were routed whole again.
     - minor
     - For the next metal-only change; the derivative is laid out from RTL
       and has no earlier layout to keep.
     - make mask-diff on the next metal-only change
   * - RV-7
     - After the 1.3 change two regions lost reach for a kind, and the patch
       search does not weigh the reach that a use leaves.
     - minor
     - The derivative's spare plan gives, for each of nine regions, the uses
       of each kind that the region can take before it loses reach, when
       each use takes the spare whose loss keeps the region covered. A later
       patch search must prefer such spares.
     - make compact-spare-check (92 groups, reach 149.7 um, scheduler 94.6
       um, ring node and parser 134.6 um, 2.54%); make compact-spare-report
       (the capacity table)

Review of release 1.4 and of the power recovery plan
----------------------------------------------------

Release 1.4 was read as a chip team taking a derivative in a new outline
would read it, and the plan's section on power recovery (release 1.5) was read
with the requirements and the facts of the built block by a reader who had no
part in it. One serious and seven minor faults were found. RV-6 stays open for
the next metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - PR-1
     - The plan ruled the SRAMs out of recovery, although each data-in bit
       draws energy on every edge whether its bank is enabled or not, and
       the packet buffer sends one write bus to all four banks: about
       1.9 mW at peak.
     - serious
     - The breakdown splits SRAM power into clock, address and control, and
       data-in pins. Each bank now has its own write register, loaded only
       with a write to that bank on the same edge as before, and a bank's
       read enable is high only on a read (peak data-in 3.18 to 1.27 mW,
       SRAM clock pins 45.72 to 38.90 mW).
     - make compact-power and lp-power (runs L1 and L7); sign-off's bench
       and mutants on the level; make lp-latency
   * - PR-2
     - Removing hold muxes shrinks the cells in a fixed die, so the start of
       placement falls outside the derivative's 62.5% band and the floorplan
       check would fail a better design.
     - minor
     - The level's starting utilization is reported from its own netlist
       and held to no target (62.06% in L7 and in run F18); the die stays
       fixed.
     - make lp-targets and lp-check-floorplan (outline and floorplan checks
       at level mbd_compact_lp)
   * - PR-3
     - The grid draws Metal5 stripes per macro, so a grid exactly 1.4's and
       macros that may move could not both hold.
     - minor
     - The macros keep 1.4's places and orientations exactly, and so do the
       die, rows, pins and grid.
     - make lp-floorplan-reference, against ``doc/floorplan_compact.rst``
       and 1.4's abstract, failing on one moved pin and one moved macro
       (lp-floorplan-reference-fails); make lp-pin-table-check
   * - PR-4
     - The kit's only gate with a test enable is ``dont_use`` and synthesis
       had gating off, so nothing would be inferred, and a gate of 16 or
       more registers needs a buffer behind it that neither the tree nor the
       enable timing budgets.
     - minor
     - The gate is allowed in synthesis alone and inferred gates take at
       most eight registers; the patch's egress gates take eight each. The
       RTL's own gates and the record and beat gates take more, and the tree
       builder balances the level behind each against its domain. Every
       gate's enable is timed to its clock pin. The deeper gated branches
       cost insertion delay, which the level wins back on clk_core's way
       from its port to its mux and at the sub-6 tree's root (2.924 ns
       against 3.0 ns in run F22, 3.605 ns in F18).
     - sign-off's electrical, clocks and slack checks; make lp-targets
   * - RV-8
     - A spare tie net read as open by sign-off's extraction was fixed with
       a list of net names and no cause.
     - minor
     - Cause found: OpenROAD's DEF reader, which sign-off's extraction uses,
       joins each path of a net to the paths listed before it, and the
       router lists a spare tie net's Metal2 patch and Metal3 stubs before
       the pin vias that they start from, so the net reads in pieces
       although its shapes join. The flow now reads the final DEF back, finds
       such nets by their wiring and writes their paths again as a tree
       grown from a pin (``scripts/order_wires.py``); the shapes stay. No
       list of net names is used. The reader itself is unchanged. Since
       release 1.7 the block's flow does the same, after run F30 met one
       such net in the block.
     - make readback and make lp-readback (every net whole, runs F18 and
       F38); sign-off's parasitics check (passed in F18 and F38); make
       lp-order-wires-fails; make lp-own-parasitics; sign-off lvs
   * - RV-9
     - The derivative's worst setup path was an ingress read captured 256 um
       from the macro's pins, with 0.383 ns.
     - minor
     - Both ingress macros' capture registers are fenced in their channel.
       The ingress reads are now at most 69.0 um long with 0.762 ns of slack
       (run F22; 68.7 um and 0.759 ns in F18, 68.2 um and 0.722 ns in F16).
     - make lp-wires, beside make compact-wires; sign-off slack at slow
   * - RV-10
     - The derivative's spare reach was 149.7 um against 150 um.
     - minor
     - The level's groups are aimed 6 um inside each reach on top of the
       plan's 8 um allowance (105 groups, 2.92% of the cell area), and the
       spare check prints the margin left below each reach. A buffer that a
       routed repair round leaves out of every group's reach, far outside its
       own pins' box, goes back to that box in the last stage. Run F22:
       reach 138.2 um (margin 11.8 um), scheduler 86.9 um (13.1 um), ring
       node and parser 125.0 um (15.0 um); run F18 had 7.6, 13.1 and 15.0 um
       and run F16 2.1, 5.7 and 9.2 um.
     - make lp-spare-check
   * - RV-11
     - The README was 349 lines with three pictures, mostly history and
       weaknesses.
     - minor
     - The README is short, with one picture and the targets table; the
       history moved to the release records and the weaknesses to
       ``doc/weaknesses.rst``.
     - the README at release 1.5

Faults found after release
--------------------------

DF-1 and DF-2 were found in the RTL that both delivered blocks carry after
release 1.5 and are mended in release 1.6. DF-3 was left by the first mend
and is mended in release 1.7, and DF-4 is a case of the message model that
had no bench test in 1.6. DF-5 is mended in release 1.8. Each mend is in the
RTL of every level, and both delivered blocks are laid out again from it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DF-1
     - A band named as next band sits at a level whose table entry is 0,
       because it fell there after it was named or the reset rule named it,
       while the other band has credit. Nothing is cut for as long as the
       level lasts (24 packets held for 20,000 core cycles in the bench).
     - serious
     - The scheduler gives the named band up: a give-up marker on the other
       band takes the named fragment's number, and the far end takes it in
       place of that fragment. Every marker on sub-6 also uses and carries a
       sub-6 number, so a far end that loses an E-band give-up marker in an
       E-band reset sees the gap. Both protocol models check the rules with
       independent band delays.
     - fade (after no_credit); make model (the pipeline model's liveness
       property, which fails on the old rules)
   * - DF-2
     - A four-cycle core reset while a counter request is outstanding. The
       core side of the counter handshakes left its twelve-cycle stretched
       reset before the ring side had cleared its toggle, took the old
       toggle and its fall as two requests, and a counter read returned 0
       instead of the count (14 of 80 reset offsets to the ``clk_ring``
       edge).
     - serious
     - Every two-clock FIFO and handshake hands the reset over by a
       request and acknowledge of its own, and each side clears and leaves
       reset on that condition, not on a count. The ingress and E-band FIFOs
       and the E-band status handshake had the same assumption and are
       mended too. The crossing waivers name the handshake's signals with a
       reason that holds for a reset of any length.
     - counter_reset (after reset_core), reset_core, reset_mac, reset_eb,
       reset_ring; sign-off crossings
   * - DF-3
     - A band named as next band sits at a level whose table entry is 1 to
       7 bytes. It gets less than the 8 bytes of frame spare that a cut
       needs, but was neither left out of the choice nor given up, so
       nothing was cut for as long as the level lasted (23 or 24 packets
       held for 20,000 core cycles in the bench, on either band).
     - serious
     - A level whose entry is below 8 bytes counts as one of 0, in the
       choice and in the give-up.
     - fade_short (after fade); sign-off's planted fault of the rule before
       the mend, which fade_short must catch
   * - DF-4
     - Two to four E-band resets seen before the first reset marker can be
       cut, with sub-6 at a level whose entry is 0, found by the message
       model and checked only there in release 1.6.
     - minor
     - The port stimulus holds ``s6_tready`` low while one-word packets fill
       the sub-6 FIFO. The markers name sub-6 while another is owed (2, 3
       and 3 markers for 2, 3 and 4 resets).
     - owed_markers (after reset_eb); sign-off's planted fault of the marker
       rule before 1.6, which owed_markers must catch
   * - DF-5
     - Thousands of E-band resets within one sub-6 frame, with sub-6 named.
       Each reset marker took 8 bytes of sub-6 frame spare without bound.
       The scheduler's simulation check fired below -4,096 bytes, and past
       -32,768 bytes the 16-bit spare wrapped positive, sub-6 was cut whole
       packets it had no credit for and its egress FIFO overflowed.
     - serious
     - A header-only marker holds frame spare and spare at or above
       -32,768 bytes, on either band. A band there is far below the 8 bytes
       that a cut needs until its next reload.
     - marker_flood (after reset_eb and owed_markers); sign-off's planted
       fault of the unbounded marker, which marker_flood must catch
