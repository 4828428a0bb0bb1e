Heidelberg-MBD plan
===================

Heidelberg-MBD sits between the switch MAC on the west and the E-band and
sub-6 GHz framers on the east. It stores each packet whole, cuts it into
fragments and spreads them over the two radio bands by the spare payload
credit each band has left in its current radio frame. Each fragment carries
a 4-byte header that lets the far end put the two streams back in order.
The block is built flat as one level, ``mbd``, in IHP SG13G2 with ten of the
kit's SRAM macros. The ports, registers and the outcome wherever requests
meet are in the interface document (Heidelberg-MBD interface).

Data flow
---------

A packet arrives on the 64-bit AXI4-Stream port in ``clk_mac`` and crosses
into ``clk_core`` through the ingress FIFO (two 512x32 two-port SRAMs). The
FIFO pointer moves on every word, so the parser writes a packet into the
packet buffer while it is still arriving. A packet-end record (end pointer,
bytes in the last word, error flag) crosses beside it in a 16-entry flop
FIFO. When that record arrives the parser pushes a descriptor (start word,
length in bytes) into the descriptor queue, or rewinds its write pointer to
drop the packet.

The scheduler looks at the packet at the head of the queue and cuts the next
fragment to the band it committed to on the previous cut. The fragmenter has
one lane per band. A lane reads the fragment's words from the packet buffer,
puts the header in front, shifts the payload from its byte offset in the
buffer to byte 4 of the egress word, pads the last word with zeros and
writes the words into its band's egress FIFO. The E-band FIFO (two 512x32
two-port SRAMs) is read in ``clk_eb``, the sub-6 FIFO (two 256x32 two-port
SRAMs) in ``clk_s6``. The buffer space of a packet is freed once both lanes
have read (or discarded) every fragment of it, in packet order.

======================  ==================  =====================================================
Unit                    Clock               Contents
======================  ==================  =====================================================
mbd_clocking            all                 clock muxes for scan, clk_s6 divider, reset synchronizers
mbd_ingress             clk_mac, clk_core   two-clock packet FIFO, packet-end records, in-packet flag
mbd_parser              clk_core            buffer allocation, bank writes, descriptors, drops
mbd_packet_buffer       clk_core            four 512x64 banks, bank arbiter, crossbar
mbd_descriptor_queue    clk_core            ``DESC_DEPTH`` entries in flops (48, legal 24 to 48)
mbd_scheduler           clk_core            credit, queued bytes, band choice, sequence numbers
mbd_fragmenter          clk_core            two lanes with read-ahead, header merge, byte alignment
mbd_egress_eb           clk_core, clk_eb    E-band FIFO, status handshake, ``eb_tfirst``
mbd_egress_s6           clk_core, clk_s6    sub-6 FIFO, status capture, ``s6_tfirst``
mbd_ring_node           clk_ring, clk_core  ring protocol, payload tables, counters
======================  ==================  =====================================================

Units are in bytes for every credit and length, in 64-bit words for buffer
and FIFO addresses, and in core cycles for time unless a clock is named.

Packet buffer
-------------

The buffer holds 2,048 words of 64 bits (16 KiB) in four single-port banks.
Word address bits [1:0] select the bank and bits [10:2] the row, so
consecutive words fall in consecutive banks. Packets start on a word
boundary and lie contiguously in a ring. Pointers that wrap carry a twelfth
bit, which tells a full ring from an empty one.

Each cycle the parser may write one word and each lane may read one. The
parser always wins its bank. Two lanes that want one bank are served one
after the other, and the lane that waited gets priority at the next such
collision. Because every stream walks the banks in order, two streams that
collided once fall into different banks and stay there, so a collision
costs one cycle and rarely repeats. Each lane keeps a read-ahead buffer of
four words, and the framers need only 0.81 (E-band) and 0.5 (sub-6) words per
core cycle, so these stalls reach a band's port only as a cycle without
``tvalid``, when its FIFO is nearly empty.

Fragments and the band chain
----------------------------

The header sits in bytes 0 to 3 of a fragment's first word: payload length
(bits 13:0), sequence number of its band (27:14), first and last flags (28,
29), its band (30) and the next band (31). The exact layout is in the
interface document, section "E-band and sub-6 ports".

With a sequence number per band alone, the far end cannot order a packet
whose fragments alternate between the bands. So the scheduler commits the
band of the next fragment at the moment it cuts the current one, and writes
it into the current header. The far end follows these bits from one stream
to the other and gets the exact cut order, across packets too.

Take a 600-byte packet. Both frames are near their end, with 152 bytes
(E-band) and 200 bytes (sub-6) of spare credit left, and the chain names the
E-band. To keep the numbers short, the next frames bring 128 and 136 bytes,
and the framers take each fragment soon after it is cut. Before each cut the
spare credits stand at:

===  ======  ======  ==================================  =======  ==========
Cut  E       S       Event                               Payload  Next band
===  ======  ======  ==================================  =======  ==========
1    152     200     E eligible, cut to E                148      S (200 > 0)
2    0       200     S eligible, cut to S                196      E (tie)
--   0       0       S frame start, S spare 136          --       E is held
3    128     136     E frame start, cut to E             124      S (136 > 0)
4    0       136     cut to S, rest of the packet        132      E (tie)
===  ======  ======  ==================================  =======  ==========

Note the row between cuts 2 and 3: sub-6 has credit but the chain already
names the E-band, so the scheduler waits for it. That is the price of the
commit. It costs little in practice because a band is named only when it
has more spare credit than the other, and the wait lasts until the named
band's next frame start. A named band that falls to a level whose table
entry is below 8 bytes can carry nothing, because a cut needs 8 bytes of
frame spare, so the scheduler gives it up instead (see the next section).

Scheduler
---------

The scheduler keeps per band ``b`` (E and S):

=================  ======================================================
State              Rule
=================  ======================================================
table[b][16]       payload bytes per frame for each level, 20 bits, ring registers
credit[b]          signed, bytes the framer can still take in this frame.
                   Falls by 8 for each word the framer takes (headers and
                   padding included), but a header-only marker cut while
                   frame_spare[b] is below -32,760 is not charged, so
                   frame_spare[b] never falls below -32,768.
queued[b]          bytes cut to the band and not yet taken by its framer
                   (in the lane and in the egress FIFO). A cut adds its
                   egress bytes to queued only. A word taken subtracts 8 from
                   queued and 8 from credit.
frame_spare[b]     credit[b] - queued[b], signed, at least -32,768. A cut
                   leaves it at 0 or more and a reload at -4,096 or more.
                   Each header-only marker takes 8 from it, down to -32,768
                   and no further.
room[b]            fifo_bytes[b] - queued[b], with 4,096 (E) and 2,048 (S)
spare[b]           min(frame_spare[b], room[b])
=================  ======================================================

Markers come without bound within a frame: every E-band reset puts one on
sub-6, each E-band reset may be as short as 20 ``clk_eb`` cycles, and no
document limits how many come between two sub-6 frame starts. The floor of
frame spare keeps ``spare[b]`` within its 16 bits. A band at the floor is far
below the 8 bytes that a cut needs, and its next reload sets its frame spare
from the table again.

A fragment is cut only when a packet (or its rest) is at the queue head and
the band named by ``next_band`` is eligible:

* ``frame_spare[b] >= 8``,
* ``room[b] >= need``, where ``need = min(8 * ceil((remaining + 4) / 8),
  256)`` and ``remaining`` is the payload of the head packet still uncut,
* band ``b`` is not down and owes no marker (interface document, section
  "E-band reset").

The payload of the cut is ``p = min(remaining, 8 * floor(spare[b] / 8) -
4)``, so header, payload and padding fit in the spare credit. The cut adds
``8 * ceil((4 + p) / 8)`` to ``queued[b]``. In the same cycle the scheduler
sets ``next_band`` from the state after the cut. Of the bands with at least 8
bytes of frame spare it takes the one with more spare, the E-band on a tie.
If neither has 8 bytes of frame spare it takes the one with more frame spare,
again the E-band on a tie. Room comes back as the framer drains, but frame
credit only at a frame start, so a band without frame credit must not win on
spare alone. A band that is down, that owes a marker, or whose current level
has a table entry below 8 bytes is never chosen unless both bands are. Both
outcomes (cut to E, cut to S) are computed in parallel and the compare only
selects, which closes the one-cycle loop.

A band can also be left out after it was named: it drops to a level whose
entry is below 8 bytes, or the E-band goes down, or it was named by the reset
rule. If a packet waits and the other band is not left out, the scheduler gives the
named band up. The decision takes a cycle without a cut, and then a
header-only give-up marker is owed on the other band and cut before anything
else. The marker stands for the named fragment and uses its number, so the
named band's stream shows a gap that only the marker fills, and a far end
never mistakes a later fragment of that band for the named one, whatever the
two bands' delays. Every marker on sub-6 also uses a sub-6 number and carries
it in its spare bytes, so a far end that loses an E-band give-up marker in
an E-band reset sees the gap on sub-6 and resumes at the reset marker.
Nothing is discarded, so a packet in progress continues on the other band.
The interface document gives the far end's rules.

The need rule keeps a nearly full FIFO from splitting a packet into 8-byte
fragments. A band with less room than the rest of the packet (up to 256
bytes) waits until its framer has taken enough words.

Frames and modulation changes reload the credit:

* At a frame start, ``credit[b] = table[b][level]``, and any scaling in
  progress is cancelled. A level change with the frame start (the same
  E-band bundle, or the same ``clk_s6`` cycle) belongs to the new frame, so
  the new level's full entry is loaded.
* A level change without a frame start starts a scaling of a few cycles,
  outside the loop: ``q = floor(64 * elapsed / frame_length)``, saturated at
  64, and ``credit[b] = floor(table[b][new] * (64 - q) / 64)``. ``elapsed``
  counts core cycles since the last frame start and ``frame_length`` the core
  cycles between the last two frame starts. Until two frame starts have been
  seen since the last core reset, and for the E-band since its last E-band
  reset, ``frame_length`` is taken as ``elapsed``, so ``q = 64`` and the credit
  is 0 until the next frame start. A newer change restarts the scaling.
* A word taken in the cycle of a reload is charged to the new frame.

For example, an upshift three quarters into a frame (``q = 48``) to a level
with a 100,000-byte entry loads 25,000 bytes, not 100,000 less what was
sent.

The E-band status (level, frame start seen) crosses into ``clk_core`` as one
held bundle by a toggle handshake. Frame starts that meet a busy handshake
are merged into one reload. The sub-6 status is in ``clk_s6``, which is
synchronous: it is registered into ``clk_core`` and the frame start pulse is
edge-detected.

Packet length
-------------

Packets of 1 to 9,216 bytes are carried. The parser counts the bytes as they
arrive and, from the 9,217th byte on, stops writing and drops the rest up to
``mac_tlast``. It then rewinds its write pointer to the packet start, so a
long packet holds at most 1,152 buffer words while it passes. A packet with
``mac_tuser`` set on its last beat is dropped the same way. A packet that is
both too long and errored is counted once, as too long, up to release 1.2.
Release 1.3 counts it as errored instead, so that the error count agrees
with the MAC's own count of bad frames (the interface document gives both
rules). A 9,216-byte packet
takes 1,152 words, so the buffer holds one of them whole, and the next is
written as its space is freed.

Resets of one domain
--------------------

Each reset port is synchronized in its own domain and used as a synchronous
reset. Every two-clock FIFO and handshake runs a handshake of its own for
the reset. A side that is reset raises a request once its reset ends and
holds it until the other side's synchronized copy of it comes back, and it
stays down until then. The other side takes the request as a reset, so a
reset of any length is seen. A side clears its pointer or toggle only while
the other side is sure to stay in reset, and leaves reset only once the
other side's acknowledge has fallen and the other side is up again. A count
of cycles would depend on the ratio of the clocks, and a four-cycle core
reset once got past the ring side that way. The side that keeps running
holds its port not ready meanwhile. The outcome
of each reset at the ports is tabled in the interface document, section
"Reset of one domain". Two points need care inside.

The MAC side keeps an in-packet flag that only ``rst_mac_n`` clears. A core
reset puts the ingress FIFO's MAC side into reset as well. If the MAC was in
the middle of a packet then, the MAC side, on leaving reset, takes and drops
beats up to and including ``mac_tlast``. Without the flag the tail of the
cut packet would be sent as a packet of its own, and as a good one.

An E-band reset alone leaves the sub-6 band carrying all traffic. While the
core sees the reset, ``credit[E]`` is held at 0 and the E lane drops its
pending fragments, marks their words read and clears ``queued[E]``, so
packets keep being freed. Fragments lost this way have used their E-band
sequence numbers. The scheduler then cuts one discarded fragment to the
E-band if the chain named it, and a header-only marker to sub-6 that tells
the far end where to resume. The rules and the far end's part are in the
interface document, sections "E-band reset" and "Reassembly".

Latency
-------

A packet that meets an empty block, cut as one fragment, takes 10 core edges
from its last ingress SRAM read to its first egress SRAM write, against a
limit of 11.

====  ===========================================================
Edge  Step
====  ===========================================================
0     last ingress SRAM read sampled
1     ingress read data registered at the SRAM pins
2     parser output registered (bank, row, descriptor complete)
3     bank write sampled, descriptor pushed
4     descriptor at the queue head
5     scheduler decision registered (fragment command)
6     first bank read sampled
7     bank read data registered at the SRAM pins
8     read data registered in the east gap (crossbar return)
9     header merged and bytes aligned
10    egress SRAM write sampled
====  ===========================================================

The spare edge is kept for the west-to-east crossing. The bench measures the
figure on every packet that meets an empty block.

Clocks and resets
-----------------

=========  =========================  =========  ======================================
Clock      Source                     Period     Relation
=========  =========================  =========  ======================================
clk_core   port, radio reference PLL  8.138 ns   main clock
clk_s6     divide-by-2 of clk_core    16.276 ns  synchronous to clk_core, timed both ways
clk_mac    port                       8.0 ns     asynchronous
clk_eb     port                       10.0 ns    asynchronous
clk_ring   port                       40.0 ns    asynchronous
clk_scan   port                       40.0 ns    replaces all the above in shift
=========  =========================  =========  ======================================

Each domain has one clock mux (``sg13g2_mux2_2``) that selects ``clk_scan``
when ``test_mode`` is 1. The divider is one register clocked from a tap at
the ``clk_core`` root, after the port buffer and the core mux and ahead of
the balanced tree. ``clk_s6`` is the sub-6 mux output, which selects the
divider in function and ``clk_scan`` in test. ``clk_s6_out`` is driven from
the same mux output. The ``clk_core`` leaves are given the ``clk_s6`` leaf
latency (divider clock to Q, the mux and its subtree) as their target. In
shift, the ``clk_scan`` input of the sub-6 mux comes from the same tap
through a delay matched to the divider, so the skew holds in both modes.
The divider is the one register left out of scan, because its output is a
clock.

``rst_core_n`` is sampled by a chain of plain flops in ``clk_core``. The
first two stages are the synchronizer, stage 6 is ``core_reset``, and each
core unit takes it through one register of its own (stage 7), so that every
unit's reset tree stays local. ``s6_reset`` is ``core_reset`` retimed by two
flops in ``clk_s6``. The divider is held clear while both stage 2 and stage
12 are asserted. Release therefore follows stage 2, which gives the divider
a known phase and gives the ``clk_s6`` domain at least two edges in reset
before it leaves. Assertion follows stage 12, so ``clk_s6`` runs for three
of its cycles after ``core_reset`` rises, long enough for ``s6_reset`` to
reach the sub-6 logic before its clock stops. A core reset shorter than ten
``clk_core`` cycles resets the logic but leaves the divider running in its
phase. A reset that N ``clk_core`` edges sample low sets both stages
ahead of N - 10 edges, from the 13th to the second edge after the release,
and the divider is cleared at each. At N = 11 the one clear can fall where
the divider goes low anyway, so a reset of twelve cycles or more is sure to
stop ``clk_s6_out``, and one of eleven or more restarts it in the fixed
phase. At power-on
``rst_core_n`` must be held low for at least 16 ``clk_core`` cycles, so that
the divider has been cleared once. ``rst_mac_n``, ``rst_eb_n`` and
``rst_ring_n`` each pass two flops of their own clock.

All crossings between asynchronous clocks are Gray pointers, packet-end
records or handshakes with a held bundle. Each is bounded by a maximum delay
of 2 ns with clock latency excluded, with its hold check removed, which is
far below the 8 ns of the fastest receiving clock.

Floorplan
---------

The outline is a rectangle 1.6 wide for 1 tall, sized for 53% utilization
of cells and macros at the start of placement. For a total area ``A`` the
width is ``sqrt(1.6 A / 0.53)``. The planning estimate is 0.68 mm2 of cells
and 1.40 mm2 of macros, so ``A`` = 2.08 mm2 and the outline is about
2,506 by 1,566 um. The frozen figure is taken from the netlist as placed,
with scan flops swapped in and no buffering yet.

The outline was frozen with the RTL. The frozen netlist as placed holds
725,352 um2 of cells and 1,395,543 um2 of macros, which gives:

========  ==================  ==================  ===========
Outline   Width (um)          Height (um)         Area (um2)
========  ==================  ==================  ===========
die       2,549.76            1,602.72            4,086,551
core      2,530.56            1,580.04            3,998,386
========  ==================  ==================  ===========

The core is 1.602:1 and starts placement at 53.04%. The die adds 9.6 um (20
sites) on the east and west sides and 11.34 um (three rows) on the north and
south sides.

=================  ===========  ==================  ===================
Macro              Size (um)    Count               Area (mm2)
=================  ===========  ==================  ===================
1P 512x64          784.48 x     4 (packet banks)    0.600
                   191.34
2P 512x32          685.49 x     4 (ingress,         0.603
                   219.77       E-band)
2P 256x32          702.83 x     2 (sub-6)           0.193
                   136.97
=================  ===========  ==================  ===================

The macros' pins are 0.26 um squares on Metal2 along the bottom edge, and
Metal2 is vertical, so macros stay at R0 or MX. They are placed in face to
face pairs: the upper macro at R0 and the lower one at MX, so both pin rows
face a channel of 100 um between them that holds the pair's interface
registers. Every macro has a halo of 10 um, and soft blockages keep the
channel mouths open.

=======  ==================================  ===========  ==========================
Column   Pair (upper R0, lower MX)           Pair size    Place
=======  ==================================  ===========  ==========================
west     ingress data[31:0] and [63:32]      685 x 540    flush west, centred, mouth at the MAC pins
centre   banks 0 and 1                       784 x 483    upper half
centre   banks 2 and 3                       784 x 483    lower half
east     E-band data[31:0] and [63:32]       685 x 540    flush east, upper half
east     sub-6 data[31:0] and [63:32]        703 x 374    flush east, lower half
=======  ==================================  ===========  ==========================

The three columns take 685 + 784 + 703 = 2,172 um of the width, which leaves
about 334 um for two gaps. The west gap (160 um) holds the parser, the east
gap (about 174 um) the fragmenter lanes and the crossbar return. The centre
column is 985 um tall with halos, which leaves about 580 um: the descriptor
queue and scheduler go north of it and the ring node, clocking and resets
south, next to the south pins. Data runs west to east through the channels,
and Metal5 carries the horizontal wires over the macros.

The MAC pins sit on the west edge in the ingress channel mouth, and the
E-band and sub-6 pins on the east edge in their pairs' channel mouths. The
two asynchronous interfaces bring their clock and reset in with their data,
``clk_mac`` and ``rst_mac_n`` on the west edge and ``clk_eb`` and
``rst_eb_n`` on the east edge. Their clock muxes and reset synchronizers are
placed near those edges, so each tree starts close to its sinks, which lie
mostly in the ingress and E-band columns, and the branch to the port
registers stays short. ``clk_s6_out`` leaves among the sub-6 pins, so the
framer gets it beside the data it times. The south edge holds, from west to
east, the ring pins with ``clk_ring`` and ``rst_ring_n``, then
``rst_core_n``, ``clk_scan`` and ``clk_core``, then ``test_mode`` and the
scan pins, all under the bank column. ``clk_core`` reaches the whole die, so
it enters at the middle of the south edge, below the core clock mux, and
``clk_scan`` enters beside it because it feeds every domain's mux. About 75
pins share each channel mouth, in the 80 um between the halos, at a pitch of
0.84 um or more on Metal3. The south pins are on Metal2. The pin table in
the integration notes is generated from the abstract of the routed block.

Power grid
----------

Standard-cell rows get Metal1 rails, which reach vertical TopMetal1 stripes
(4 um wide, a VDD and VSS pair every 75.6 um) through via stacks. Horizontal
Metal5 stripes (1.6 um, a pair every 20.16 um) are laid across each SRAM's
Metal4 supply pins and joined to TopMetal1. Over the cell rows Metal5 would
run beside the Metal1 rails and join nothing, so it is left out there. The
block's supply pins are its TopMetal1 stripes, and TopMetal2 belongs to the
chip.

The static IR drop is analysed with sources only where the chip's TopMetal2
straps cross the TopMetal1 stripes, at an assumed strap pitch of 100 um,
because feeding the whole length of the TopMetal1 pins reads far too low.
The 3% limit per rail is shared between the levels, since their drops add:
the block is designed for 1.5% from those crossings to the cell rails, and
the chip keeps its share to the crossings. The strap pitch is stated in the
integration notes.

Timing budgets
--------------

Setup is closed at the slow corner (1.08 V, 125 C), hold at slow and fast
(1.32 V, -40 C), in both modes, with 5% OCV and an uncertainty of 3% of the
period for setup and 50 ps for hold. The SRAM figures below are read from
the kit's Liberty views. The SRAM fast views are characterized at -55 C, the
kit's nearest, so every fast-corner SRAM figure is an estimate.

The SRAM read path binds. Clock to ``DOUT`` at slow is 6.42 ns (1P 512x64)
and 6.56 ns (2P 512x32) at the table's smallest clock slew and load, rising
to 6.73 and 6.86 ns at its largest. With the 5% derate, 6.56 ns becomes
6.89 ns, against an 8.138 ns period less 0.244 ns of uncertainty, 7.894 ns.
That leaves about 1.0 ns for the wire and the capture flop's setup, so every
``DOUT`` bit is captured by a register at its pin with no logic in front of
it. The 2P 256x32 (5.25 ns) is read in ``clk_s6`` and the E-band FIFO in
``clk_eb``, both with several nanoseconds to spare.

The SRAM data-input hold is 1.05 ns at slow (1P 512x64, 1.03 ns for 2P
512x32) and 0.41 ns at fast, at the smallest slews. It grows to 1.22 ns at
slow with a 0.6 ns clock slew. Both exceed a flop's clock to Q (about
0.33 ns at slow, 0.15 ns at fast). The tree clocks each macro about 0.15 ns
ahead of its interface registers, never more than the 0.6 ns skew budget
leaves after the registers' own spread. With a 0.1 ns clock slew at the
macro the slow hold is 1.07 ns, so the data must still be delayed by
``1.07 + 0.05 - 0.15 - 0.33 = 0.64`` ns, which one
``sg13g2_dlygate4sd3_1`` (0.54 to 0.66 ns) and one ``sg13g2_buf_1`` give.
At fast the same pair gives about 0.3 ns against 0.16 ns needed. There are
624 timed SRAM inputs (address, data and enables of the ports in use),
and 624 pairs of 23.6 um2 come to about 14,700 um2, 2.2% of the cell area.

Because the fast SRAM views are at -55 C rather than at the cells' -40 C,
both mode constraints set 0.15 ns of hold uncertainty on the SRAM clock pins,
0.1 ns more than elsewhere, and sign-off and the layout judge SRAM hold with
it. The same pins are also given their clock's setup uncertainty, so that
both sides are stated wherever a pin has a figure of its own. No attempt was made to show from the views that -55 C is the pessimistic
temperature for hold, so the margin stands in for that proof.

Every crossing exception names two different clocks: the launching clock (or
a group of held registers) and the first stages of the synchronizers that
the other clock captures with. A synchronizer's first stage also takes a
synchronous reset from its own domain, which keeps its full-period setup and
its hold check. Two kinds of exception stay inside one clock, and the
placed-block check (``make flow-checks``) proves both on the netlist. The
reset inputs are asynchronous and reach only the first stages of their
reset synchronizers. In shift, hold is not checked from the held crossing
registers into flops' ``D`` pins, nor into the synchronizers' first stages,
because ``scan_en`` holds every one of those flops' ``SCE`` at 1 and the flop
takes ``SCD``. Lockup latches and every ``SCD`` pin keep their hold checks.
The check fails on any other excepted path whose start and end clocks are
the same.

=========================================================  =====================
Item                                                       Budget
=========================================================  =====================
skew, every sink of a domain and across clk_core and       0.6 ns
clk_s6, macros included
insertion delay                                            3.0 ns
macro clock advance                                        about 0.15 ns
hold-fix cells: SRAM pins, scan, cross-domain, other       3%, 2%, 1%, 1% of cell
                                                           area, 7% against 8%
asynchronous crossings (maximum delay)                     2.0 ns
=========================================================  =====================

The port budgets follow from the specified external delays:

=========  ======  ==============  ============================================
Port       Clock   External delay  Left inside the block for setup
=========  ======  ==============  ============================================
MAC        8.0     3.6 ns          4.16 ns, plus the capture clock's latency
E-band     10.0    4.5 ns          5.20 ns
sub-6      16.276  6.5 ns          9.29 ns, timed to ``clk_s6_out``
ring       40.0    18 ns           20.8 ns
=========  ======  ==============  ============================================

Outputs are launched from registers at the pins. The clock's insertion delay
counts against the output budget, so the port registers of each domain sit
on a short branch of the tree. With a minimum external delay of 0 every
input needs hold padding equal to its register's clock latency, which is
kept low for the same reason and is booked under "other".

Scan
----

Every functional flop is a scan flop except the divider. There are eight
chains, stitched by placement and ordered by domain (``clk_mac``,
``clk_core``, ``clk_s6``, ``clk_eb``, ``clk_ring``), balanced to within 10%
of each other. A lockup latch is placed wherever a chain passes from one
domain's tree to another's, since in shift the five branches of ``clk_scan``
differ by the span of those trees. It is an ``sg13g2_dllrq_1`` (reset tied
off) clocked by the launching branch and open while that clock is low, so
the data it passes waits half a shift cycle. Clock gates are
``sg13g2_slgcp_1`` with their test enable on ``scan_en``. They gate the
descriptor entries, the payload tables, the ring registers and each idle
lane. ``scan_out`` is tied to 0 in the RTL and the chains are stitched in
layout.

In release 1.0 each SRAM's enables follow the flops behind them, which shift
random bits, so every ``clk_scan`` cycle of a shift reads or writes each
SRAM at a random address. Release 1.1 adds one gate in front of each enable
net of each SRAM (``enable AND NOT scan_en``), which holds every SRAM idle in
shift. It is made as an ECO on the routed 1.0 layout, described in the
release's run record.

Spare cells
-----------

Releases 1.0 and 1.1 have no spare cells, so a fix after the base layers
are made would need every mask again. Release 1.2 puts groups of spare
cells into the filler space of the routed 1.1 layout, with no cell moved,
so that the next fix can be made in the metal layers alone.

**Mix.** A group holds what the likely fixes of this block take, in the
kinds that its own netlist uses most. The routed 1.1 netlist has 6,836
scan flops with reset (``sdfrbpq``), 6,147 ``a22oi``, 6,358 inverters,
2,286 ``nand2``, 2,137 ``o21ai``, 1,260 ``nor2``, 926 ``xnor2`` and
``xor2``, 861 ``a21oi``, 547 ``nor2b`` and buffers of every size. The fixes
that a block like this most often needs, and what each takes:

- a gate in front of a register's enable or a macro enable: a ``nand2`` or
  ``nor2`` with an inverter, or one ``nor2b`` (release 1.1's ECO put 24 of
  them in front of the SRAM enables);
- an inverted or masked condition: an inverter, ``nand2``, ``nor2``,
  ``a21oi`` or ``o21ai``;
- a muxed data bit: a ``mux2``, which does in one cell what the netlist
  builds from an ``a22oi`` and an inverter;
- a changed compare or parity: an ``xnor2``;
- a new register bit: a scan flop with reset, ``sdfrbpq_1``, the block's
  own flop, which can join a scan chain later. One a group: a flop is
  nearly a third of a group's area, and a second one (with its fifth tie)
  would take the share to 3.8% at this spread, over the 3% bound;
- a wire of a few hundred micrometres to a distant pin: a ``buf_4``.

================  =========  ======  ==========================================
Cell              Per group  Inputs  Use
================  =========  ======  ==========================================
sg13g2_nand2_1    2          2       gate, masked condition
sg13g2_nor2_1     2          2       gate, masked condition
sg13g2_inv_1      2          1       inverted condition, with a gate
sg13g2_nor2b_1    1          2       enable AND NOT condition in one cell
sg13g2_a21oi_1    1          3       AND-OR-invert
sg13g2_o21ai_1    1          3       OR-AND-invert
sg13g2_mux2_1     1          3       muxed data bit
sg13g2_xnor2_1    1          2       compare, parity
sg13g2_buf_4      1          1       drive of a few hundred micrometres
sg13g2_sdfrbpq_1  1          5       new register bit, scan-ready, with reset
sg13g2_tielo      4          0       ties: 29 inputs at up to 8 loads each
================  =========  ======  ==========================================

A group has 13 spares and 4 tie cells, 207 um2 in all.

**Ties and outputs.** Every spare input is held low by a tie cell of its
own group: the gates' inputs, each flop's clock, data, scan data and scan
enable, and its reset, which is active low and so held asserted. Every
output is left open. No tie net has more than 8 loads, the cells' fanout
limit, so 29 inputs take four ``tielo`` cells. No spare is on a clock tree,
a scan chain or a supply other than the rails that it sits on. Spares and
ties are ``dont_touch``, so that repair and fill leave them.

**Names.** Each cell is ``spare_gNN_KIND_I``: the group number, the kind (the
cell name without its library prefix and drive) and an index within the
group, such as ``spare_g07_nand2_1``. The tie cells are
``spare_gNN_tielo_I`` and their nets ``spare_gNN_tie_I``. A later fix
finds the spares by the prefix ``spare_g`` and the nearest group by place.

**Reach and spread.** A spare used in a fix stands between a driver and
its loads, so its wire is the price of the fix. ``scripts/spares.py cost``
prints it from the kit's slow Liberty and the platform's signal wire values
(2.07 ohm and 0.194 fF a micrometre, the capacitance 12% up as sign-off
takes it at the slow corner), for an input slew of 0.15 ns and a size-1
load:

================  ===========  ===============  ===============  ===============
Driver            Beside it    Through 100 um   Through 140 um   Through 150 um
================  ===========  ===============  ===============  ===============
sg13g2_nand2_1    0.111 ns     0.272 ns         0.327 ns         0.341 ns
sg13g2_inv_1      0.085 ns     0.205 ns         0.242 ns         0.251 ns
sg13g2_buf_4      0.185 ns     0.213 ns         0.225 ns         0.228 ns
================  ===========  ===============  ===============  ===============

Against that stand the slacks of release 1.1 in the functional mode at the
slow corner (``make spare-timing``'s endpoint files of 1.1): the scheduler's
1,285 endpoints start at +0.249 ns, and 17 of them have less slack than a
``nand2`` through 150 um, one less than through 100 um. The ring node's and
the parser's endpoints have 1.0 ns and more (tenth percentile 3.9 ns and
2.4 ns). So:

- every logic cell lies within 150 um of a complete group, the
  specification's reach;
- the scheduler's registers, around its select loop, lie within 100 um,
  where a gate and its wire still fit into the slack of all but one
  endpoint;
- the ring node's and the parser's registers, the likeliest to change, lie
  within 140 um, which puts more groups where they are.

Reach is the Manhattan distance from a logic cell's centre to the centre of
its nearest complete group (the mean of its cells' centres), and no cell of
a group lies more than 50 um from that centre. The centres are found on the
1.1 layout by ``scripts/spares.py sites``: the logic cells' demands (5 um
bins, each at its reach less an allowance of 8 um for the placement of the
group around its centre) are covered from candidate centres on a 10 um grid
that lie clear of every keep-out and have a group's area of fillers within
20 um, first on the diamond lattice that the Manhattan reach makes, then
by a greedy cover and a local search with a fixed seed, which takes out
centres and covers their demands again while that needs no more of them.
It gives 103 groups. No spare goes inside a placement blockage (the macro
halos and the channel mouths, where the buses and the east and west pins
come in) or within 20 um of a pin.

**Placement and routing.** The insertion stage (``eco/eco2/spares.tcl``)
places each group's cells in the filler runs nearest to its centre, every
1.1 cell where it was, and only where each pin that a tie net reaches lies
clear of 1.1's Metal1 and Metal2 by 0.36 um, so that it can be reached
without coming near a 1.1 wire. Where that puts a cell more than 40 um from
its aim, a nearer place where each such pin has some clear point is taken.
Each cell aims at the point that brings its group's mean back onto the
centre, so that the reach measured from the mean is the one planned. The tie nets are then routed alone in a
scratch session in which every 1.1 net is made special, its wire turned
into fixed special wires of the same shapes, so that the router can neither
move nor reroute it. A group whose tie nets the route cannot close is placed
again, with its cells taken narrowest first or its centre moved 8 um east or
west, up to three times. The ties use Metal1 to Metal3: Metal2 runs
north-south and the cells' own Metal1 closes Metal1 across a row, so a tie
net that joins pins along a row needs Metal3 there. Their wiring is then
spliced into the placed layout, and nothing else changes.

========================================  =====
Figure                                    Value
========================================  =====
reach (um)                                150
reach in the scheduler (um)               100
reach in the ring node and parser (um)    140
group allowance (um)                      8
group spread (um)                         50
pin keep-out (um)                         20
least area share (%)                      1.5
greatest area share (%)                   3.0
tie fanout                                8
========================================  =====

The area share is taken of the standard-cell area without fillers and
spares, which is release 1.1's (749,567 um2 in run F8); it is to lie
between 1.5% and 3%. The 103 groups take 21,300 um2, 2.84%.

Compact derivative
------------------

Release 1.4 adds a second level, ``mbd_compact``, for a radio chip that
has room for 85% of the 1.x die. It is release 1.3's function laid out
again from RTL: the RTL is ``rtl/`` with the 1.1 and 1.3 patches applied to
a copy, synthesized by the 1.0 script, so the ports, registers, identity
(0x4D42_4403), clocks, modes, the pipeline of 10 edges, ``DESC_DEPTH`` and
the benches are 1.3's. Only the layout is new. Every limit of the
specification holds as for 1.x, except the outline, which the chip fixes:

========  ==================  ==================  ===========
Outline   Width (um)          Height (um)         Area (um2)
========  ==================  ==================  ===========
die       2,355.84            1,474.20            3,472,979
core      2,336.64            1,451.52            3,391,680
========  ==================  ==================  ===========

The core holds 384 rows of 4,868 sites and is 1.610:1. The die adds the
1.x margins (20 sites east and west, three rows north and south). The 1.3
netlist as placed holds 725,633 um2 of cells with their scan twins and
1,395,543 um2 of macros, which start placement at 62.54%, and 63.2% once
the spares are in. The derivative's layout scripts are in
``flow/compact``: its settings, floorplan, spare stage and reports, over
1.0's scripts for every other stage.

**Why the 1.x arrangement is tight here.** The SRAMs block Metal1 to Metal4
for vertical wires (Metal1 and Metal3 wholly, Metal2 mostly, and Metal4
carries their supply pins), so every north-south wire runs in a gap between
macro columns or beside the die edge, and Metal5 carries the east-west
wires over the macros. The three 1.x columns are 685 + 784 + 703 = 2,172 um
wide, which leaves 164 um of the 2,337 um core for both gaps together,
about 84 um west and 80 um east with the halos, against 160 and 174 um in
1.x. After the router's reserve (65% of Metal2, 15% of Metal4), an 80 um
gap holds about 200 vertical tracks, and the crossbar from the banks to the
lanes alone needs about 230. Tried at placement and global routing, that
arrangement overflowed 11,828 tracks, with both gaps the hottest areas, and
missed setup by 0.94 ns (run record of the compact derivative).

**Arrangement.** The macros stay in three columns, as face-to-face pairs at
R0 and MX with a 100 um channel along every pin row, but the columns are
staggered in height so that the west and centre columns overlap only over
the top 200 um of the bank column:

=============  ==================  ===========  ==========================================
Column         Pair                Pair size    Place
=============  ==================  ===========  ==========================================
west           ingress             685 x 540    flush with the north-west corner
centre         banks 0 and 1       784 x 483    50 um east of the ingress pair, upper half
centre         banks 2 and 3       784 x 483    below them, 120 um above the south edge
east           E-band              685 x 540    flush with the north-east corner
east           sub-6               703 x 374    flush with the south-east corner
=============  ==================  ===========  ==========================================

The open west column below the ingress pair (685 by 900 um) then holds the
parser, right at the west mouths of both bank channels, and the ring node in
its south part, beside the ring pins. The ingress channel opens east into
the north band. Where the ingress and bank columns overlap, the 50 um west
gap is kept free of cells as a corridor for the ingress read data and the
parser's writes. The east gap is 114 um wide where the bank column faces
the E-band pair (its top 200 um) or the sub-6 pair (its lowest 260 um), and
the east column is open between the two pairs, so the crossbar spreads
east there. The north band (940 by 340 um, between the ingress and E-band
pairs) holds the descriptor queue, and the south band and the south of the
west column the scheduler, clocking and resets. The E-band lane sits in the
open east column between the pairs and the sub-6 lane in the east gap and
the south band, each at its pair's channel mouth.

=============================  ==========  ===============  ==============================
North-south gap                Width (um)  Tracks, Metal2   Tracks after the reserve
                                           and Metal4
=============================  ==========  ===============  ==============================
west, beside the bank column   50          208              125
east, beside the E-band pair   114         474              284
east, beside the sub-6 pair    114         474              284
east, between the two pairs    840         open             open
=============================  ==========  ===============  ==============================

**Pins.** Each side keeps release 1.3's pins in 1.3's order, read from
1.3's abstract (``eco/eco3/views/mbd.lef``) by the floorplan script: MAC
west, the E-band and sub-6 framers east, ring, clocks, resets and test
south. Each interface keeps its pins' spacing and moves as a block, the MAC
pins to the ingress channel mouth, the framers' to their pairs' mouths and
the south pins under the bank column, as in 1.x.

**Power grid.** The 1.x grid: Metal1 rails, TopMetal1 stripes (4 um, a
pair every 75.6 um) as the supply pins, and Metal5 stripes over the SRAMs'
Metal4 supply pins. The drop is judged from the same assumed 100 um strap
pitch of the chip's TopMetal2.

**SRAM read wire.** The pipeline is fixed, so every wire of this
arrangement must close within the existing stages, and the SRAM read
binds. At slow, with the largest clock slew and load and the 5% derate,
clock to ``DOUT`` of a 2P 512x32 is 6.86 x 1.05 = 7.20 ns, against 7.894 ns
plus the 0.15 ns macro clock advance, which leaves about 0.84 ns for the
wire to the capture register and its setup. The capture registers of the
``clk_core`` reads (ingress and banks) must therefore lie within 300 um of
their ``DOUT`` pin; those read in ``clk_eb`` and ``clk_s6`` have 1.9 ns and
more to spare and are held to 500 um. The floorplan check holds the placed
design to both bounds. The longest functional register-to-register span of
the arrangement runs 1,683 um, from the packet buffer's read register in
the bank column to the E-band lane's write register. At slow its data
takes 3.3 ns from the launching register's output, through the lane's
select logic and repeaters, with 3.4 ns of slack. The longest span of all,
2,076 um, is a scan path from the E-band FIFO's read register to a lockup
latch, with 1.1 ns of delay (run record of the compact derivative).

**Spares.** The derivative has the 1.2 mix, reach and area share (section
Spare cells), designed in. The groups are placed on the final placement,
after scan stitching and before clock tree synthesis, so that the clock
trees and repair place round them. Placed on the stitched design before the
final placement, they lost reach when the incremental placement moved the
logic round them (180 cells out of reach on a trial of the 1.0 netlist).
The centres are found by the 1.2 rule with the free row space standing in
for the fillers, which gives 92 groups, 2.54% of the cell area. The
stitcher and the project's scan and floorplan checks leave the spares out
by name, since the spare flop is a scan-twin master.

A fix takes spares from the groups near its pins, and each use can leave
some logic cell without a spare of that kind within its reach. The table
gives, for each region of the die (the core in thirds each way), how many
uses of each kind it can take while every logic cell in it keeps reach,
when each use takes a spare whose loss keeps the region covered
(``spares.py capacity``). If a fix takes its spares without weighing reach,
one use of an inverter, ``nand2`` or ``nor2``, or of any other kind, can
already cost a region its reach, so the patch search must prefer the spare
whose use leaves every region covered.

=============  ==========================================  ======================
Region         a21oi, buf_4, mux2, nor2b, o21ai, sdfrbpq,  inv, nand2, nor2
               xnor2
=============  ==========================================  ======================
north west     1                                           9
north centre   1                                           14
north east     1                                           7
middle west    5                                           27
middle centre  3                                           15
middle east    3                                           23
south west     6                                           33
south centre   5                                           22
south east     2                                           18
=============  ==========================================  ======================

====================================================  ====================
Figure                                                Value
====================================================  ====================
starting utilization, cells and macros (%)            62.5
DOUT to capture register, ``clk_core`` reads (um)     300
DOUT to capture register, other reads (um)            500
west gap (um)                                         50
south band (um)                                       120
====================================================  ====================

Power recovery (release 1.5)
----------------------------

The second chip that takes the compact derivative has a tight power budget, so
release 1.5 adds ``mbd_compact_lp``: the derivative with its power recovered,
built from RTL beside ``mbd_compact``, which stays as released. The chip has
already placed release 1.4's abstract, so the die, core, rows, pins (shape,
layer, place and order), supply pins, grid and macro places and orientations
are 1.4's exactly. The function is release 1.3's at every port and ring
register: identity 0x4D42_4403, latency 10 edges and one ingress word per core
cycle.

**Targets.** At most 83.2 mW on the bench's sustained workload by sign-off's
power check (3% below 1.4's 85.782 mW), and at most half of 1.4's power on the
idle workload by the project's own breakdown, which measures both databases
alike. The idle workload is the block configured, both framers ready, frame
starts arriving and no MAC traffic for 12,000 core cycles after the last
fragment has left (``tb/mbd_idle_tb.sv``). Every other target of 1.4 stands,
but the starting utilization, which is reported from the level's own netlist,
since the die is fixed and gating removes hold muxes.

**Clock gating.** Synthesis turns register enables into ``sg13g2_slgcp_1``
gates of at most eight registers, the fanout that clock nets are held to. The
gate is allowed for synthesis and the tree alone and stays ``dont_use`` in
layout. Layout ties every inferred gate's test enable to ``scan_en``, so that
every gated register shifts. Registers whose enable comes from a port or whose
hold path lies under a crossing exception are not gated by synthesis, so the
RTL gates them through the ``mbd_clock_gate`` wrapper: the ingress record
entries (15 registers each), the MAC beat (73) and the E-band and sub-6 skid
and output registers (one gate for each byte).

**RTL changes.** One patch over release 1.3's copy (``eco/lp/rtl.patch``),
each change keeping every value wherever it is read:

================================  =============================================  ==================
Registers or pins                 Loaded or asserted only                        Answers
================================  =============================================  ==================
bank read enable ``A_REN``        with the bank enabled for a read               SRAM clock pins
bank write data, one per bank     with a write to that bank                      SRAM data inputs
DOUT capture registers            after a read of their macro                    register clock pins
FIFO pointers                     with a write, a read or an issue               register clock pins
queue read copies, last push      with a push or a pop                           register clock pins
scheduler band state              with a cut, a marker, taken words or a reload  register clock pins
ring counters, cut bytes          with a count, a carry or a cut                 register clock pins
record entries, beat, egress      with their write, accept or load               register clock pins
================================  =============================================  ==================

**Layout settings.** The derivative's scripts run with settings of this level
(``tools/lp.mk``): pins placed at 1.4's abstract's places, the capture registers
of both ingress macros and of the upper sub-6 macro fenced in their channels,
spare groups aimed 6 um inside each reach, a ``buf_4`` behind each gate, sized
up where its output slew passes the tree's 0.16 ns bound at slow, the banks'
clocks 0.20 ns ahead of their interface registers (0.15 ns for the other
SRAMs), because the gated write registers come earlier at the fast corner than
at the slow one, where the tree is balanced, the core clock mux held at
1485, 516 um before the trees are built, which keeps the way into the sub-6
tree short (the tree builder had put it 1,300 um from the sub-6 registers, and
they came 0.57 ns after the core ones), a buffer beside the sub-6 leaf that
feeds ``clk_s6_out``'s driver at the port, a downsizing stage after the
routed setup round that keeps 0.15 ns of setup, and a 25% capacitance margin
in the fast-corner repair rounds. A last stage after the shift round moves a
buffer that a routed repair round left out of every spare group's reach, far
outside its own pins' box, back to that box, and puts delay cells in front of
the ends left under 65 ps of hold at fast in func, each keeping 0.5 ns of
setup at that corner. The final DEF is read back as sign-off reads it, and the
nets that read in pieces are written again as trees grown from a pin.


Protocol models
---------------

Fragment order across the bands is the block's link protocol, so it was
model-checked with Rumur before the scheduler and fragmenter RTL.
``make model`` runs both models (``model/run.sh``) at the smallest size at
which requests collide, two packets, and fails on any error.

The message model (``bonding_messages.m``) has two bands that deliver in
order with independent delays, a scheduler that may pick either band
whenever the rules allow, two E-band resets that lose what is in the E-band
FIFO and on the link, and a far end that follows the next-band bits by the
rules of the interface document (section "Reassembly"). A message that the far end's state does not expect is
an error. It checks data (each delivered packet has its own fragments in
order), order of packets, duplicates, loss (a packet started after the
marker must arrive) and deadlock.

The pipeline model (``scheduler_pipeline.m``) runs the scheduler, both lanes,
the packet buffer and the egress FIFOs cycle by cycle, with credit, queued
bytes, FIFO room, the free pointer, ``next_band`` and both sequence numbers,
and with only the stalls and bypasses written above: the parser wins its
bank, lanes alternate priority, a descriptor is at the head one edge after
its push, the marker goes first. The framers take words at will, and frame
starts, level changes (including a downgrade with the queue full) and one
E-band reset happen at any cycle. It checks ownership (a lane reads only
words its packet owns, the parser never writes an owned word), that no lane
writes into a full FIFO, that queued bytes equal the words in the lane and
the FIFO, that a fragment fits its spare credit and is not cut short by the
room, the header and sequence order seen by each framer, and, as a liveness
property, that from every state all packets can still be freed and every
FIFO drained.

=====================  =========================================  =========  ===========  =====
Model                  Size                                       States     Rules fired  Time
=====================  =========================================  =========  ===========  =====
bonding_messages       2 packets, 3 fragments, 2 E-band resets,   7,124,289  21,490,369   20 s
                       2 give-ups
scheduler_pipeline     2 packets of 20 bytes, 1 E-band reset,     3,798,965  15,403,452   117 s
                       2 level changes, 3 levels
same, sub-6 unused     sub-6 table all zeros                      89,481     431,640      2 s
=====================  =========================================  =========  ===========  =====

Both pass, and every cover point is reached. Times are with four threads. The
message model also passes with 3 packets and 4 fragments (74,101,702 states,
201 s).

What the models found, and what had to be decided:

* The far-end rule first written (while the E-band link is down, drop the
  packet in progress and go on with the next first fragment on sub-6) fails.
  In one case the E-band is reset while the block is idle, packet 0 arrives
  during the reset and is discarded whole on the E-band, and packet 1 goes to
  sub-6. A far end that did not look at the link while the reset lasted keeps
  waiting on the E-band, and packet 1 is never delivered. A far end that
  remembers the outage instead skips to sub-6 after a reset that lost
  nothing, while both packets go to the E-band, and waits there for ever.
  The link state does not say which fragments were lost, so it was replaced
  with the header-only marker and the sequence-number rule.
* The marker's sequence field carries the E-band number of the next E-band
  fragment, so the far end knows which E-band fragments came before it. The
  E-band is not chosen until the marker is cut.
* The discarded fragment at an E-band reset is header-only when no packet is
  in progress. Without it a chain that named the E-band used no E-band
  number, the marker could not show the loss, and the far end met a fragment
  without a first fragment.
* The far end must never wait for a lost fragment. It looks ahead on sub-6
  for a marker above the number it wants. Without the look-ahead the model
  deadlocked once no further E-band fragment came.
* A lower E-band number than expected cannot occur: a reset always loses the
  tail of what the E-band holds. The far end treats one as an error.
* With a sub-6 table of zeros and an E-band reset, the marker named sub-6 as
  next band and nothing could follow it (liveness violated, now the
  "sub-6 unused" run). A band whose level has an entry below 8 bytes is
  therefore not chosen unless both are, and then the E-band is named and
  waited for.
* On the scheduler rules before the give-up, the pipeline model found a
  packet held at the head for as long as the E-band, named by the reset
  rule, sat at a level with a zero entry, although sub-6 had 24 bytes of
  credit. With the give-up of section "Scheduler" the property "no packet
  waits for a band that cannot carry while the other can" holds.
* Independent band delays broke the first far-end rules for the give-up, in
  which a sub-6 marker carried the next E-band number and used none, since
  the far end could meet the E-band fragment with that number before the
  marker, or stop waiting for an E-band marker that was only late. In the
  final rules a marker uses the named band's number and every sub-6 marker
  also uses a sub-6 number, so only the marker fills the gap in the named
  band's numbers, and the far end declares a loss only when the other band
  or a waiting reset marker shows one.
* With reset markers counted as the block counts them, the message model
  found that two E-band resets seen before the first marker could be cut,
  with sub-6 at a level whose entry is 0, made the first marker name the
  E-band while the second was still owed, and the far end stopped. A marker
  now names sub-6 while another is owed.
* The checks were seen to fail on deliberate faults: without the need rule a
  fragment was cut short by the FIFO room, a free pointer that did not wait
  for both lanes let a lane read a word of the next packet, and a lane that
  discarded without marking its fragments read left the buffer full for ever.

What the models leave out: payload bytes (a fragment carries its packet and
index), the ingress side and the MAC, the core and ring resets, sequence
number wrap, the descriptor queue limit and the SRAM read latency (a lane
writes an egress word the cycle after the read it needs). The pipeline model
is scaled down: a 4-word buffer, FIFOs of 3 and 2 words, a need cap of 16
bytes, tables of 32 or 8 (E-band) and 24 or 8 (sub-6) bytes and a third
level of 4 bytes on both, an entry too small for a cut. To stay within five minutes a frame start comes only to
a band out of credit, and a scaling loads either 0 or half the new entry
after two cycles. The floor of frame spare (-32,768 bytes) lies far outside
the scaled range and is left out. The pipeline model keeps credit within
that range by saturating it at -16 when a word is taken.

Verification
------------

The self-checking testbench is written from this plan and the interface
document. It reassembles both bands by the rules in the interface document
(section "Reassembly") and checks
every delivered packet against the sent ones. Its runs:

=================  ===================================================================
Run                Checks
=================  ===================================================================
workload           256-byte packets at full rate, tables at each band's rate, started
                   at a frame start. Prints ``FIGURE ingress_words_per_kcycle N``
                   over at least 20,000 core cycles opened and closed while the
                   ingress FIFO is full. Gives the power activity.
mixed_sizes        1 to 9,217 bytes, errored packets, 9,216 and 9,217 bytes, runs of
                   4,096-byte packets, counters 0x34 to 0x36
reset_core         core reset in mid-traffic, access in the first cycle after
counter_reset      a counter request outstanding, then a four-cycle core reset at each
                   0.5 ns of the ``clk_ring`` period, and a read of 0x34 20 core cycles
                   later that must count only the packets after it (or give error = 1)
reset_mac          MAC reset in mid-packet, counter 0x37, access in the first cycle after
reset_eb           E-band reset in mid-fragment, marker and resume, access right after
reset_ring         ring reset during a frame, tables cleared, traffic goes on
long_eb_reset      E-band held in reset for 1 ms, sub-6 throughput and delivery during it
modulation         upshift and downshift mid-frame, level change with a frame start,
                   frame start during scaling, bytes per frame per band
no_credit          both bands out of credit, downgrade with a full queue, zero table
                   entry on one band
fade               a named band at a level whose entry is 0 while the other has credit:
                   the E-band from a core reset, the E-band and sub-6 after being named,
                   and each band's give-up marker held in its FIFO while the other band
                   goes on, so that the far end must wait for it
fade_short         the fade run with an entry of 4 bytes at the faded level
owed_markers       two, three and four short E-band resets while the sub-6 FIFO is full
                   and sub-6 sits at a level whose entry is 0: 2, 3 and 3 reset markers,
                   and every packet after the last reset is delivered
marker_flood       4,200 short E-band resets within one sub-6 frame while the E-band sits
                   at a level of 4 bytes, so that sub-6 is named and its frame spare
                   falls to the floor. A marker for each reset, nothing cut to sub-6
                   before its next frame start, and every packet delivered after it
ring_access        every register, errors, frames for other nodes, counter snapshot
                   under traffic, frame while one is held
small_packets      1- to 8-byte packets behind errored ones with no credit, so that the
                   descriptor queue and the 16 packet-end records fill and the MAC port
                   holds back at each record pointer value, then a full-rate part with
                   frame starts every 100 E-band cycles and a stalling framer
=================  ===================================================================

Release 1.1 adds the run ``scan_enable``, which shifts with ``scan_en`` high
in the middle of traffic and checks that no SRAM is read or written.
Release 1.3 adds ``drop_rules``: good packets, short errored packets,
packets over 9,216 bytes with ``mac_tuser`` at 0 and at 1 on the last beat,
then 0x34 to 0x37 and the identity read through the ring, a MAC-side reset
in an errored packet and the counters read again. The design check allows
twelve runs, so some tests run one after the other in one run:
``ring_access`` and ``reset_ring``, ``reset_core`` and ``counter_reset``,
``reset_eb``, ``owed_markers`` and ``marker_flood``, and ``no_credit``,
``fade`` and ``fade_short``.

The modulation run also changes the level in the middle of a 1/64 step of a
4,000-cycle frame, where the reference checks the scaled credit exactly.

``scripts/latency.sh`` runs a separate bench that prints the latency of
every packet that met an empty block and fails above 11 core cycles.

``make random-start`` runs every bench run twice in the simulator from random
two-state start states of the block (seeds 1 and 2), with the reset held from
time zero as usual. Every run must pass, and no assertion of the RTL may fire,
before or after reset.

Three mutants of the sign-off tool's draw survive and cannot change a port.
Inverting the clock of one descriptor entry's gate loads the same value half
a cycle early, and the entry is only read at a rising edge. A stuck reset on
one bit of the MAC side's read-pointer synchronizer is masked, because
``mac_tready`` is held low by the core-busy flag until after the core has
left reset. A wrong slot index in the sub-6 read-ahead buffer's reset writes
a slot that is always written again before it is read. A fourth, bit 30 of
the over-length drop counter stuck at 0, needs 2\ :sup:`30` dropped packets
and is not reached by a short run.

RTL freeze
----------

The RTL was frozen once the first routed layouts and the whole sign-off run
called for no more change to it. The last changes before the freeze came
from those runs: one core reset register per unit (placement timing), the
discard and marker at an E-band reset (the protocol model and the bench),
and zeros read past the descriptor queue's last entry (the equivalence
check). The outline was frozen with it (section "Floorplan"). Since then an
RTL change needs a reason from a report, a review or a failing test.

One change came after the freeze, from a failing test. Run from random
two-state start states (``make random-start``), the bench's runs ended with
assertion failures in the first core cycles, because each unit's checks were
enabled by the first cycle of its synchronized reset, and the synchronizers
give random pulses for up to seven cycles from a random start. Each unit's
checks now start once its reset has been held for 16 cycles. The change lies
inside the units' simulation-only check sections, so synthesis reads the same
code as before.

Bench cases from the models:

=================================  =============  ====================================================
Case                               Run            Stimulus and check
=================================  =============  ====================================================
eb_reset_between_fragments         reset_eb       E-band reset after the first E-band fragment of a
                                                  packet is cut, before the framer takes it. The far
                                                  end drops the packet and resumes at the marker.
eb_reset_twice                     reset_eb       second E-band reset before the far end reaches the
                                                  first marker. Nothing wrong is delivered.
eb_reset_idle_then_traffic         reset_eb       E-band reset while the block is idle and the chain
                                                  names the E-band, packets arrive during the reset.
                                                  One header-only discard, a marker, and every packet
                                                  is delivered on sub-6.
eb_reset_nothing_lost              reset_eb       E-band reset while the chain names sub-6 and
                                                  nothing is queued for the E-band. No packet is
                                                  lost.
eb_reset_sub6_only_after           long_eb_reset  the E-band gets no credit after its reset. The far
                                                  end delivers sub-6 packets without waiting.
eb_reset_sub6_zero_entry           no_credit      sub-6 table all zeros, E-band reset. The E-band is
                                                  named after the marker and traffic resumes on it.
eb_resets_owed_together            owed_markers   sub-6 FIFO full and sub-6 at a level whose entry is
                                                  0, then two to four E-band resets. Each marker
                                                  names sub-6 while another is owed, at most three
                                                  are owed, and the far end resumes at each.
fifo_room_need                     no_credit      E-band FIFO nearly full, long packets. No fragment
                                                  is shorter than min(rest, 256) bytes of egress
                                                  because of the room.
split_packet_free                  mixed_sizes    packets split over both bands with the buffer full.
                                                  No word is overwritten before both lanes read it.
=================================  =============  ====================================================
