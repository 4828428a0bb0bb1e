Heidelberg-MBD interface
========================

The block takes packets from the switch MAC on one 64-bit AXI4-Stream port,
cuts them into fragments and sends each fragment to the E-band or the sub-6
framer. A register ring carries the payload tables and the counters. This
document gives what a testbench sees at the ports and registers. Byte ``k``
of a 64-bit word is bits ``[8k+7:8k]`` everywhere.

Ports
-----

======================  =====  =====  ===========  ==================================================
Name                    Width  Dir    Clock        Meaning
======================  =====  =====  ===========  ==================================================
clk_core                1      in                  core clock, 122.88 MHz
clk_mac                 1      in                  MAC clock, 125 MHz
clk_eb                  1      in                  E-band framer clock, 100 MHz
clk_ring                1      in                  register ring clock, 25 MHz
clk_scan                1      in                  scan shift clock, 25 MHz
rst_core_n              1      in     any          core reset, low active
rst_mac_n               1      in     any          MAC-side reset, low active
rst_eb_n                1      in     any          E-band side reset, low active
rst_ring_n              1      in     any          ring reset, low active
test_mode               1      in     static       1 selects clk_scan for every domain
scan_en                 1      in     clk_scan     1 shifts the scan chains, and from release 1.1 holds every SRAM idle
scan_in                 8      in     clk_scan     chain inputs
scan_out                8      out    clk_scan     chain outputs
mac_tdata               64     in     clk_mac      packet data
mac_tkeep               8      in     clk_mac      byte valid, read on the last beat only
mac_tlast               1      in     clk_mac      last beat of a packet
mac_tuser               1      in     clk_mac      errored packet, read on the last beat only
mac_tvalid              1      in     clk_mac      beat valid
mac_tready              1      out    clk_mac      block takes the beat
eb_tdata                64     out    clk_eb       fragment data
eb_tvalid               1      out    clk_eb       word valid
eb_tfirst               1      out    clk_eb       first word of a fragment (the header word)
eb_tready               1      in     clk_eb       framer takes the word
eb_modulation           4      in     clk_eb       current modulation level, 0 to 15
eb_frame_start          1      in     clk_eb       one-cycle pulse at each radio frame start
s6_tdata                64     out    clk_s6_out   fragment data
s6_tvalid               1      out    clk_s6_out   word valid
s6_tfirst               1      out    clk_s6_out   first word of a fragment (the header word)
s6_tready               1      in     clk_s6_out   framer takes the word
s6_modulation           4      in     clk_s6_out   current modulation level, 0 to 15
s6_frame_start          1      in     clk_s6_out   one-cycle pulse at each radio frame start
clk_s6_out              1      out                 forwarded 61.44 MHz sub-6 clock
ring_in_data            16     in     clk_ring     ring word in
ring_in_valid           1      in     clk_ring     ring word in is valid
ring_out_data           16     out    clk_ring     ring word out
ring_out_valid          1      out    clk_ring     ring word out is valid
======================  =====  =====  ===========  ==================================================

Every input is sampled and every output is driven at the rising edge of its
clock. The sub-6 framer runs on ``clk_s6_out``, which is ``clk_core`` divided
by two. A core reset that ten ``clk_core`` edges or fewer sample low (any
reset shorter than ten cycles) leaves it running in its phase. A reset that
twelve edges or more sample low (any reset of twelve cycles or more) stops
it: it is held low from the 13th ``clk_core`` edge, counting the first that
samples ``rst_core_n`` low, and rises again at the third edge that samples
``rst_core_n`` high. At eleven edges it is held low at one edge only, which
stops it for one cycle or not at all, depending on its phase. After a reset
that eleven edges or more sample low it rises at the third, fifth and later
odd ``clk_core`` edges that sample ``rst_core_n`` high, a fixed phase to
``clk_core``. With ``test_mode`` = 1 it carries ``clk_scan``.
The sub-6 logic is reset in the ``clk_s6`` cycles before the clock stops, so
``s6_tvalid`` is low while it is stopped. In a four-state simulation of a
power-on reset the divider's first value is unknown, and ``s6_tvalid`` and
``s6_tfirst`` then show as unknown until the first ``clk_s6_out`` edge after
release. The framer samples nothing meanwhile.
The reset inputs may change at any time and are synchronized inside. Each
must stay low for at least four cycles of its own clock (16 for
``rst_core_n`` at power-on, which sets the ``clk_s6_out`` phase), and once
released it must stay high for at least 16 cycles of its own clock, so that
the block sees every pulse as one reset.

While ``scan_en`` is high, from release 1.1 on, every SRAM is idle. Each
wrapper holds its macro's enables low (``A_MEN``, ``A_WEN`` and ``A_REN`` on
the packet-buffer banks, ``A_MEN``, ``A_WEN``, ``B_MEN`` and ``B_REN`` on the
FIFOs), so scan shift neither reads nor writes them and their contents
survive it. The block's state is arbitrary after a shift, as in release
1.0, and every reset must be applied before traffic starts again. With
``scan_en`` low releases 1.0 to 1.2 behave the same, apart from the
identity register. Release 1.2 adds only spare cells, tied off and open, to
1.1, so its ports and registers behave as 1.1's. Release 1.3 changes the
counter of a dropped packet that is both too long and errored (see "MAC
port") and the identity register, and nothing else.

MAC port
--------

A beat is transferred at a rising edge of ``clk_mac`` with ``mac_tvalid``
and ``mac_tready`` both high. A packet is the run of beats up to and
including the beat with ``mac_tlast``. Every beat but the last carries eight
bytes. On the last beat ``mac_tkeep`` gives the bytes present and must be
contiguous from bit 0 with at least one bit set (``0x01``, ``0x03`` up to
``0xFF``). The packet length is ``8 * (beats - 1) + ones(tkeep)``.

``mac_tready`` is low while the MAC side or the core is in reset and while
the ingress FIFO is full. It can fall at any edge. With packets of 256 bytes
and longer the block takes one beat per core cycle for as long as the MAC
offers them.

A packet is dropped whole and counted in exactly one register when:

============================================  =====================  ==============
Condition                                     Counter in 1.0 to 1.2  Counter in 1.3
============================================  =====================  ==============
longer than 9,216 bytes, ``mac_tuser`` = 0    0x36                   0x36
longer than 9,216 bytes, ``mac_tuser`` = 1    0x36                   0x35
9,216 bytes or shorter, ``mac_tuser`` = 1     0x35                   0x35
cut by a MAC-side reset, see below            0x37                   0x37
============================================  =====================  ==============

``mac_tuser`` is the value on the last beat. Up to release 1.2 the length
check outranks the error flag. In release 1.3 the error flag outranks it, so
that 0x35 agrees with the MAC's own count of the frames it marked bad. For
example, a 9,300-byte packet with ``mac_tuser`` = 1 counts in 0x36 on a 1.2
block and in 0x35 on a 1.3 block. Packets lost to a MAC-side reset are
dropped before the parser judges their length or flag, so in every release
they count in 0x37 only, as "Reset of one domain" gives.

Every other packet is delivered, in the order the MAC sent it, and counted
in 0x34 when its descriptor is queued.

E-band and sub-6 ports
----------------------

A word is transferred at a rising edge of the band clock with ``tvalid`` and
``tready`` both high. Once ``tvalid`` is high it stays high with the same
``tdata`` and ``tfirst`` until the word is taken, unless the band side goes
into reset, which drops ``tvalid`` at once. The framer may hold ``tready``
low for any time. It must hold it low while it holds ``rst_eb_n`` low.

A fragment is a header word followed by payload words. The header sits in
bytes 0 to 3 of the first word, the payload starts at byte 4 and the last
word is padded with zero bytes, so a fragment of ``n`` payload bytes takes
``ceil((4 + n) / 8)`` words. ``tfirst`` is 1 on the header word and 0 on the
others. Fragments follow each other with no gap word.

======  ===============================================================
Bits    Header field
======  ===============================================================
13:0    payload length in bytes, 1 to 9,216 (0 for a header-only fragment)
27:14   sequence number of this band, +1 for every fragment cut to it
28      first fragment of a packet
29      last fragment of a packet
30      band of this fragment, 0 = E-band, 1 = sub-6
31      next band, the band of the fragment cut right after this one
======  ===============================================================

The sequence numbers count modulo 2\ :sup:`14` and start at 0 after a core
reset. The E-band number also counts the fragments that an E-band reset
discards, so a gap shows the loss. Markers use numbers too, as given below.

The next-band bit chains the two streams in the order the fragments were
cut, across packets. After a core reset the first fragment goes to the
E-band. For example, a 600-byte packet cut as E, S, E, S carries:

=====  ====  =========  =====  ====  ====  ======  =========
Order  Band  Length     Seq    F     L     Next    Header
=====  ====  =========  =====  ====  ====  ======  =========
1      E     148        0      1     0     S       0x9000_0094
2      S     196        0      0     0     E       0x4000_00C4
3      E     124        1      0     0     S       0x8000_407C
4      S     132        1      0     1     E       0x6000_4084
=====  ====  =========  =====  ====  ====  ======  =========

A header-only fragment has payload length 0 and is one word. Every one that
is sent is a marker, marked last. Bytes 4 to 7 of its word hold the sub-6
number that it uses (bits 13:0, the rest 0), since every marker uses one.
There are three kinds of header-only fragment:

* a reset marker on sub-6, with first = 1, cut under "E-band reset". Its
  sequence field holds the E-band number that the next E-band fragment will
  carry.
* a give-up marker, with first = 0, cut under "Named band that cannot
  carry". It takes the place of the fragment that the chain had named on the
  other band and uses that fragment's number, which its sequence field holds.
  On sub-6 it stands for an E-band fragment, and on the E-band for a sub-6
  fragment.
* a discarded fragment on the E-band, which is never sent.

Reassembly
~~~~~~~~~~

The far end (the testbench) rebuilds the packets as follows. It keeps the
band it wants next (E after a core reset), the next expected sequence number
of each band, and the packet being built.

1. Take the next fragment of the wanted band. It must carry the expected
   number of its band (rule 3 covers a higher E-band number). Apart from
   markers, a fragment adds its payload to the packet being built, starts a
   packet when first = 1 and delivers it when last = 1. Then the wanted band
   becomes its next-band bit. Every sub-6 fragment and marker, and every
   E-band give-up marker, uses the next sub-6 number.
2. A reset marker met this way must carry the expected E-band number. The
   wanted band becomes its next-band bit, as in rule 1, and nothing else
   changes.
3. When the E-band is wanted, the wanted fragment was lost if either the
   E-band holds something else while sub-6 holds anything but a give-up
   marker with the expected E-band number, or the E-band holds nothing and a
   reset marker with an E-band number above the expected one waits on
   sub-6. The packet being built is dropped and the far end reads sub-6
   only, dropping fragments up to the next reset marker. Their sub-6 numbers
   may skip the numbers of lost give-up markers but never go back. From that
   marker it takes the marker's numbers as the expected ones, wants the band
   the marker names, and drops fragments with first = 0 until one with
   first = 1 arrives.
4. A give-up marker with the expected number of the wanted band, at the head
   of the other band, is taken in place of the wanted fragment. It uses that
   number (and, on sub-6, the next sub-6 number too), the wanted band becomes
   its next-band bit, and the packet being built goes on. Until the marker
   arrives, the far end waits, even when the other band already shows later
   fragments.
5. When sub-6 is wanted, an E-band give-up marker for it was lost in an
   E-band reset if sub-6 shows a sub-6 number above the expected one while
   the E-band holds anything or a reset marker waits on sub-6, or if a reset
   marker with an E-band number above the expected one heads sub-6. The far
   end then goes on as in rule 3.

Rule 3 means that the far end never waits for a lost fragment, and that it
resumes at the marker that the E-band reset caused. Rule 4 holds because a
give-up marker uses the number of the fragment it stands for, so the band it
stands for shows a gap there until the marker is taken, and a fragment of
that band with the same number can't exist. After a core reset the far end
starts afresh, wanting the E-band and expecting number 0 on both bands.

Anything else (a sub-6 number gap without an E-band reset, first = 1 inside
a packet, first = 0 outside one, a marker with the wrong number, a give-up
marker where a reset marker is due) is an error. A fragment cut
short by a reset on its band is dropped whole by the far end.

Status inputs
-------------

``eb_modulation`` and ``s6_modulation`` give the level whose entry of the
band's payload table applies. A frame start loads the band's credit with the
full entry of the level sampled with that pulse. A level change without a
frame start scales the new entry by the part of the frame still to come, in
steps of 1/64 of the frame length measured between the last two frame
starts. Until two frame starts have been seen since the last core reset, and
for the E-band since its last E-band reset, the scaled credit is 0. A
level change in the same cycle as a frame start belongs to the new frame. A
frame start cancels a scaling still in progress.

The E-band status reaches the core as one bundle by handshake, about six
core cycles after the pulse. Frame starts less than 16 ``clk_eb`` cycles
apart can merge into one reload, and a level that lasts less than 16 cycles
may be missed. The sub-6 status is registered into the core and needs no
such limit.

A frame start can be missed while a reset is handed over between the clock
domains, and the band then gets its credit at its next frame start. The
table gives the edges at which this can happen, with every synchronizer on
the way taking its input a cycle late. Every later frame start is seen.

==========  ======  ==============================================================
Reset       Band    A frame start can be missed at
==========  ======  ==============================================================
E-band      E-band  the first 11 ``clk_eb`` edges that sample ``rst_eb_n`` high
core        E-band  the first 14 ``clk_eb`` edges after the first ``clk_core``
                    edge that samples ``rst_core_n`` high
core        sub-6   each ``clk_s6_out`` edge among the first 14 ``clk_core``
                    edges that sample ``rst_core_n`` high (at most seven)
==========  ======  ==============================================================

Register ring
-------------

A ring frame is three consecutive words with ``ring_in_valid`` high: W0
command, W1 data bits 31:16, W2 data bits 15:0. Frames may follow each other
without a gap. A run of valid words that breaks off before three words
changes no register, and what of it leaves on ``ring_out`` is free.

====  =========================================
W0    Field
====  =========================================
15    write (1) or read (0)
14    done, set by the addressed node
13    error
12:8  node number, 0x0B for this block
7:0   register number
====  =========================================

A frame for another node, or one with done = 1, leaves on ``ring_out_*``
one ``clk_ring`` cycle later, unchanged. A frame for this node leaves with
done = 1:

* A read or write of a ring-domain register leaves one cycle later, like a
  passing frame. A write takes effect at once. A read returns the value in
  W1 and W2.
* A counter read holds the frame while the snapshot is fetched from the core
  (a few ``clk_ring`` cycles) and then sends it with the value.
* Error = 1 is set for an unmapped register, a write to a read-only
  register, and a counter read while the core is in reset. W1 and W2 then
  leave unchanged, as they also do for a write. An error answer leaves one
  cycle later, like a passing frame, except a counter read while the core is
  in reset, which is held like any counter read.

While the node holds a frame, it drops every arriving frame without an
answer, so the ring master keeps one frame on the ring at a time.

=============  ======  ======  ============================================
Register       Access  Reset   Contents
=============  ======  ======  ============================================
0x00           R       fixed   identity: 0x4D42_4401 in release 1.0, 0x4D42_4402 in releases 1.1 and 1.2, 0x4D42_4403 in release 1.3
0x10 to 0x1F   R/W     ring    E-band payload bytes per frame, levels 0 to 15, bits 19:0
0x20 to 0x2F   R/W     ring    sub-6 payload bytes per frame, levels 0 to 15, bits 19:0
0x30           R       core    E-band fragments cut
0x31           R       core    E-band egress bytes cut (headers and padding included)
0x32           R       core    sub-6 fragments cut
0x33           R       core    sub-6 egress bytes cut
0x34           R       core    packets accepted
0x35           R       core    packets dropped, ``mac_tuser`` (rule per release under "MAC port")
0x36           R       core    packets dropped, longer than 9,216 bytes (rule per release under "MAC port")
0x37           R       core    packets dropped by a MAC-side reset, one count per reset
=============  ======  ======  ============================================

Table bits 31:20 read as 0. Counters are 32 bits, wrap, and are not cleared
by a read. Fragment counters count every fragment cut, header-only and
discarded ones included, and the byte counters add ``8 * words``.

Reset of one domain
-------------------

Every two-clock FIFO and handshake leaves reset only when both its sides
have, and no port takes or offers a transfer while the logic behind it is in
reset.

==========  ====================================================================
Reset       Outcome
==========  ====================================================================
core        Everything in flight is lost: ingress FIFO, packet buffer,
            descriptors, both egress FIFOs. ``mac_tready``, ``eb_tvalid`` and
            ``s6_tvalid`` are low. ``clk_s6_out`` stops in a reset of twelve
            cycles or more. Counters clear, tables keep their values, credit
            is 0 until each band's next frame start, next band is E. A counter read gets error = 1. After the
            reset the MAC side takes and drops the beats of the packet it was
            in, up to and including ``mac_tlast``, and counts it in no
            register. The first word on each band is then a header with
            ``tfirst`` = 1.
MAC         The ingress FIFO is emptied and ``mac_tready`` is low. Packets that
            had not reached the packet buffer whole are lost, which is one run
            of consecutive packets ending with the one in progress at the port.
            0x37 counts one for each such reset that loses a packet, however
            many it loses. The first beat after the reset starts a new packet.
E-band      The E-band FIFO is emptied, ``eb_tvalid`` is low and a fragment in
            transfer is cut short. The E-band gets no credit and no new
            fragment. Fragments already cut to it are discarded with their
            numbers used. Sub-6 carries all traffic, and the far end resumes
            at the marker described below. The first E-band word after the
            reset is a header with ``tfirst`` = 1.
ring        Tables clear to 0, so each band's credit becomes 0 at its next
            reload. ``ring_out_valid`` is low and a frame on the node is lost,
            possibly cut short on ``ring_out``. Traffic goes on with the credit
            it has.
==========  ====================================================================

E-band reset
~~~~~~~~~~~~

When the core sees the E-band reset it does two things before any other cut:

1. If the last header named the E-band as next, it cuts one fragment to the
   E-band and discards it: the rest of the packet in progress, marked last,
   or a header-only fragment when no packet is in progress.
2. It cuts a marker to sub-6 as soon as the sub-6 FIFO has room for one
   word, one for each E-band reset it sees, with at most three owed at a
   time.

The E-band is not chosen again until the core sees the reset end and the
marker has been cut. So every E-band fragment lost in the reset lies before
the marker in cut order, and every E-band fragment after it is sent.

Each marker is a sub-6 word and takes 8 bytes of sub-6 frame credit, so many
E-band resets within one sub-6 frame can take that credit below zero. Sub-6
then gets no fragment but markers until a frame start or a level change
loads its credit again. Sub-6 frame spare (credit less the bytes queued for sub-6)
is held at -32,768 bytes or more, and a marker that would take it lower is
not charged.

An E-band reset still asserted when the core leaves reset is seen as a new
one, so such a power-on starts with a discarded header-only E-band fragment
(number 0) and a marker, and the first E-band fragment sent carries number 1.

Named band that cannot carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next band is committed at each cut, and a band whose level has a table
entry below 8 bytes carries nothing while it stays there, because a cut needs
8 bytes of frame spare. When the named band sits at
such a level, or the named E-band is down, while a packet waits and the other
band is neither down nor at such a level nor owes a reset marker, the block
gives the named band up. In a cycle without a cut it comes to owe one
give-up marker on the other band, and it cuts the marker as soon as that
band's FIFO has room for one word, before any other cut:

* For a named E-band, a give-up marker on sub-6. It uses and carries the
  E-band number of the named fragment, uses the next sub-6 number, and names
  sub-6 (the E-band only if both bands are left out by then).
* For a named sub-6 band, a give-up marker on the E-band. It uses and
  carries the sub-6 number of the named fragment and names the E-band.

Nothing is discarded, so a packet in progress goes on after the marker, on
the other band. An E-band reset seen while a give-up marker is owed cancels
it, and the reset is then handled as above. Each marker counts as a fragment
of its band in the counters, and takes 8 bytes of that band's frame credit
with the same floor as a reset marker.

Where requests meet
-------------------

=========================================  ==================================================
Case                                       Outcome
=========================================  ==================================================
parser write and a lane read, one bank     The write goes first. The read waits one cycle.
both lanes read one bank                   One waits a cycle, and priority alternates after
                                           each such collision. Data and order are unchanged.
counter read while traffic updates it      The snapshot is taken at one core edge. It counts
                                           every event before the frame arrived and none after
                                           the response left. Events in between may or may not
                                           count.
frame start and level change in one cycle  New frame, full entry of the new level.
frame start during scaling                 Scaling is cancelled, full entry of the level.
level change during scaling                The scaling restarts with the newest level.
frame start and word taken in one cycle    The credit is the full entry less the word.
table write while the entry is in use      Takes effect at the band's next reload. The table
                                           crosses into the core without a handshake, so a
                                           reload in the cycles of the write can load a mix of
                                           old and new bits. Software writes a level's entry
                                           only while that level is not in use, or accepts one
                                           frame of wrong credit.
ring frame while one is held               Dropped, no answer.
reset during a MAC beat                    See the reset table. A beat taken is in the FIFO or
                                           lost with it, never half written.
reset during an egress word                The word is not taken. The fragment is cut short and
                                           the next word after the reset is a header.
reset during a ring frame                  The frame is lost.
=========================================  ==================================================

A band whose level has a table entry below 8 bytes is never chosen as next
band unless both are. A named band that drops to such a level is given up as described
under "Named band that cannot carry". While both bands are at such levels,
the named band is kept and fragments wait for credit.
