=============================================
Kamchatka-LNK Link Layer Specification
=============================================

1 Design
========

Kamchatka-LNK is the link layer of one x8 port of a coherent accelerator-attach
link. Two such ports form the accelerator's x16 host link. The block sits
between the PHY, which recovers a clock and a 32-bit word per lane, and the
on-chip fabric, which exchanges 96-bit headers and 256-bit data carriers. It is
built as one level, ``lnk_top``, in ASAP7 at a 1.0 GHz core clock, with about
65,000 placed cells and ten SRAM macros. The first plan of 50,000 cells was
corrected to the synthesized count (section 12.4).

On the receive side each lane writes its words into an elastic buffer on its
own recovered clock. The core-clock side of the eight buffers removes skip
words, deskews the lanes at alignment markers and reads all lanes in lockstep.
The receive gearbox turns 256-bit lane words into 34-byte half-flits, the
receive CRC unit checks each 68-byte flit, and the unpack unit writes headers
into the receive header queue and carriers into the receive data buffer, from
which the fabric drains them.

On the transmit side the fabric writes headers into the transmit header queue
and carriers into the transmit data buffer. Template selection picks the next
flit from the queue heads, the credits, the replay window and the link state.
The flit is packed, its body is written to the replay buffer, its CRC is
appended and the transmit gearbox spreads it over the eight lanes, with skip
words and alignment markers in between.

A flit that fails its CRC is answered with a retry request, and the far end
replays every unacknowledged flit from its replay buffer (go-back-N).

2 Clocks and resets
===================

The clocks are listed below. All are asynchronous to one another.

=================== ==================== ============ =================================================
Clock               Source               Period       Logic
=================== ==================== ============ =================================================
``core_clk``        chip PLL             1.000 ns     everything not listed below, and the PHY transmit words
``rx_clk0..7``      PHY clock recovery   1.000 ns     write side of lane N's elastic buffer
                                         ±300 ppm
``ring_clk``        chip                 10 ns        register ring node
=================== ==================== ============ =================================================

Each clock has its own active-low reset input. Every reset is asserted
asynchronously and released through a two-flop reset synchronizer in its own
domain. The effect of each reset is given in the following table.

=================== ====================================================================================
Reset               Effect
=================== ====================================================================================
``core_rst_n``      Clears all queues, buffers, credits, sequence state and the link state. Resets the
                    core side of every elastic buffer, and the write side of every elastic buffer
                    through a synchronizer in each lane domain. Returns the configuration shadow to its
                    defaults, and in release 1.2 loads it from ``CONFIG`` again before the link can
                    come up. The link restarts with Init flits (section 5.2).
``rx_rst_nN``       Clears lane N's elastic buffer on both sides and the lane alignment. The receiver
                    discards flits until the lanes align again at the next marker, then recovers by
                    retry (section 5.5). No flit is lost and the link stays up.
``ring_rst_n``      Returns the ring node and its registers to their reset state. The core keeps its
                    traffic. In release 1.1 it keeps its configuration shadow, and in release 1.2 it
                    loads the reset value of ``CONFIG`` after the ring reset.
=================== ====================================================================================

While the logic behind a port is in reset the port accepts no transfer. Every
ready output is forced low by its domain's synchronized reset, which asserts
with no clock edge, and every valid output is low.

3 Lane words
============

3.1 Word format
---------------

Each lane carries one 32-bit word and a control flag per clock
(``phy_rx_dataN``, ``phy_rx_ctlN`` on receive, ``phy_tx_dataN``,
``phy_tx_ctlN`` on transmit). A word with the flag low is a data word. A word
with the flag high is a control word, whose bits 7:0 give its code and whose
bits 31:8 are zero.

============ ============ ===============================================================
Code         Word         Use
============ ============ ===============================================================
``8'hBC``    marker       Alignment marker. Sent on all lanes in the same word cycle, only
                          ahead of a group (section 3.2).
``8'h1C``    skip         Clock offset compensation. Sent on all lanes in the same cycle.
other        reserved     Never sent. Received as a skip.
============ ============ ===============================================================

3.2 Byte stream and groups
--------------------------

The data words of the eight lanes in one word cycle form a 256-bit lane word.
Its byte k, bits 8k+7 to 8k, is byte k mod 4 of lane k/4, in the lane's bits
8(k mod 4)+7 to 8(k mod 4). Lane words carry a byte stream. Counting data words
from 0 after each marker, data word w carries stream bytes 32w to 32w+31.

Flits are sent back to back, each as 68 consecutive stream bytes, the first
half-flit first. Seventeen data words hold exactly eight flits, and these form
a group. A marker is sent only between groups, so the first stream byte after a
marker is byte 0 of a flit. Flit j of a group starts at stream byte 68j, at
byte 4j of its first lane word, and every flit spans exactly three lane words.
Skip words may fall anywhere and carry no stream bytes.

3.3 Intervals
-------------

The transmitter sends a marker ahead of every 32nd group, that is after every
544 data words, and a skip word when 511 word cycles have passed since the last
skip. A skip that falls due in the same cycle as a marker follows the marker.
Together they take 0.38% of the lane rate. A skip every 512 words absorbs a
clock difference of up to 1,950 ppm, against the 600 ppm that two ends at
±300 ppm can differ by. The marker interval is 0.55 us, so a lane that loses
alignment is aligned again within about 1.1 us.

A receiver that has seen no marker for 2,048 core cycles while aligned
declares alignment lost.

4 Flit format
=============

4.1 Layout
----------

A flit is 68 bytes, sent as two half-flits of 34 bytes: bytes 0 to 33, then
bytes 34 to 67. Multi-byte fields are little-endian: field bit 8i+7 to 8i is in
its byte i. The layout is given below.

=========== ============================== ================================================
Bytes       Field                          Content
=========== ============================== ================================================
0           kind                           bits 3:0 kind code, bits 7:4 zero
1           sequence                       sequence number, or the number named by the kind
2 to 5      control field                  section 4.3; zero where the kind has none
6 to 17     slot 0 header                  96-bit header
18 to 29    slot 1 header                  96-bit header
30 to 33    pad                            zero
34 to 65    slots 2 and 3                  one carrier, or headers at 34 to 45 and 50 to 61
                                           with zero at 46 to 49 and 62 to 65
66 to 67    CRC                            byte 66 holds CRC bits 15:8, byte 67 bits 7:0
=========== ============================== ================================================

An all-data flit carries a carrier in bytes 2 to 33 and a second carrier in
bytes 34 to 65. Every field that a kind does not use is zero and is sent as
zero. A receiver ignores such fields.

In the 272-bit half-flit vectors of the RTL, byte j of a half-flit is bits
8j+7 to 8j. The package ``lnk_pkg`` names every field position.

4.2 Kinds
---------

The kinds are listed below. Sequenced flits consume a sequence number, are kept
in the replay buffer until acknowledged and are accepted exactly once.

========= ========= =========== ======================================================================
Code      Kind      Sequenced   Content
========= ========= =========== ======================================================================
``1``     protocol  yes         Control field (template, acknowledgement, credit returns), up to four
                                headers, or up to two headers and one carrier
``2``     all-data  yes         Two carriers. No control field
``3``     idle      no          Acknowledgement in the control field. No credit return
``4``     retry     no          Byte 1 holds the receiver's expected sequence number
``5``     replay    no          Replay start. Byte 1 holds the sequence number of the first replayed flit
``6``     init      no          Control field: bit 0 acknowledge, free header entries in 17:12, free
                                carrier slots in 24:18. Byte 1 zero
other     invalid   no          Never sent. Received as a CRC error
========= ========= =========== ======================================================================

4.3 Control field
-----------------

The control field of protocol and idle flits is defined below.

=========== ====================== =====================================================================
Bits        Field                  Meaning
=========== ====================== =====================================================================
3:0         template               protocol flits only, section 4.4; zero in idle flits
11:4        acknowledgement        sequence number of the last flit accepted in order; ``8'hFF`` before
                                   the first
17:12       header credits         header queue entries freed since the last return, 0 to 32
24:18       data credits           carrier slots freed since the last return, 0 to 64
31:25       reserved               zero
=========== ====================== =====================================================================

4.4 Templates
-------------

The template says which slots of a protocol flit are filled. Bit 0 marks a
header in slot 0 and bit 1 a header in slot 1. Bits 3:2 give slots 2 and 3:
``0`` empty, ``1`` one carrier, ``2`` a header in slot 2, ``3`` headers in
slots 2 and 3. Headers fill slots in order, so a header in slot 1 needs one in
slot 0, and headers in slots 2 and 3 need both lower slots filled. A receiver
takes any other template, with a good CRC, as a CRC error. Headers are taken in
slot order and carriers in flit order. Headers and carriers are two independent
in-order streams, and the fabric pairs them.

4.5 CRC
-------

The CRC is CRC-16 with the polynomial x\ :sup:`16` + x\ :sup:`12` + x\ :sup:`5` + 1
(``16'h1021``), seeded with ``16'hFFFF``, with no final inversion. It covers
bytes 0 to 65 in order, each byte most significant bit first. The CRC of
``"123456789"`` under these rules is ``16'h29B1``.

Both CRC units work in two steps. The first half-flit is reduced to a 16-bit
remainder in one cycle. In the next cycle that remainder is advanced over the
256 bits of bytes 34 to 65 by a fixed 16 x 16 matrix and added to the
remainder of those bytes from a zero seed.

5 Link protocol
===============

5.1 States
----------

Each end keeps one link state, listed below with what its transmitter sends.

=============== =====================================================================================
State           Meaning and transmit
=============== =====================================================================================
``INIT_WAIT``   After a core reset. Init flits with acknowledge 0, back to back.
``INIT_GOT``    After a far-end restart, or once a far-end Init has been taken. Init flits with
                acknowledge 1, back to back.
``UP``          ``fab_link_up`` is high. Sequenced, idle, retry and replay flits.
=============== =====================================================================================

5.2 Init handshake
------------------

An Init carries the sender's free header entries and free carrier slots. The
receiver of an Init loads its header and data credit counters from them, never
from reset values.

- In ``INIT_WAIT`` or ``INIT_GOT``, an Init loads the credits and moves the end
  to ``INIT_GOT``. If its acknowledge bit is 1, the end moves on to ``UP``.
- In ``INIT_GOT``, any other flit with a good CRC moves the end to ``UP`` and is
  then handled as in ``UP``. In ``INIT_WAIT`` such a flit is discarded.
- In ``UP``, an Init with acknowledge 0 means that the far end has restarted.
  The end drops ``fab_link_up``, empties its transmit header queue, transmit
  data buffer, replay buffer, receive header queue and receive data buffer,
  clears its sequence state and credits, loads the credits from that Init and
  enters ``INIT_GOT``. ``fab_link_up`` falls at most 16 core cycles after the
  first word of that Init reaches the latest lane: 6 cycles for the elastic
  buffer write, synchronizer and output (section 12.2), 8 cycles of receive
  latency (section 12.3), and one cycle each for the phase of the lane clock
  and of the synchronizer. Flits already past template selection when
  ``fab_link_up`` falls still leave on the lanes with undefined content (a
  replayed one can carry a wrong body under a good CRC), and the far end
  discards them, because it is in its quiet time or ``INIT_WAIT`` until it
  takes this end's Init, which the lanes deliver after them.
- In ``UP``, an Init with acknowledge 1 is ignored.
- In ``INIT_GOT``, a CRC error or a loss of lane alignment starts a retry wait
  as in ``UP``, and its retry request is sent once the end is up. In
  ``INIT_WAIT`` a bad flit is discarded.
- For 128 core cycles after a core reset (``QUIET_CYCLES``) the end sends Init
  flits with acknowledge 0 and ignores every flit it receives. In release 1.2
  the quiet time also lasts until the core has loaded the retry interval from
  ``CONFIG``, or the ring node is in reset (interface, section 5.4).

Init flits are unsequenced and may be lost, so they are sent back to back and
several are in flight at once. The acknowledge bit keeps a late copy from
restarting a link that is already up. An end sends acknowledge 1 only after it
has taken a far-end Init of the current restart, and the lanes never reorder
flits, so once an end has seen acknowledge 1 or a non-Init flit, no earlier
Init of the far end's restart can follow. An end that has restarted sends no
sequenced flit until it has taken a far-end Init, so the far end never holds
traffic from before the restart when it loads its credits.

The quiet time covers the one case that the acknowledge bit does not. When an
end is reset while Init copies of the far end with acknowledge 1 are still on
the lanes toward it, those copies belong to the handshake before the reset.
Taken after the reset, they would bring the end up on the far end's old
credits while the far end never restarts. The far end sees the first new Init
at most one flight after the reset, and its older flits arrive within a
second flight, so one round trip of the credit loop (section 12.2) with margin
is ignored. A lost sequenced flit in ``INIT_GOT`` would otherwise go unseen,
because the idle flits that follow carry no sequence number, and the far end
would wait for credits for ever.

After the handshake both ends start at sequence number 0, with the
acknowledgement at ``8'hFF``, an empty replay window and no credit returns
pending.

5.3 Sequencing and acknowledgement
----------------------------------

Protocol and all-data flits carry the transmitter's next sequence number, which
then advances by one modulo 256. At most 128 flits are unacknowledged. The
oldest unacknowledged sequence number is the window base.

An acknowledgement A acknowledges (A + 1 - base) mod 256 flits when that count
is at most the number of unacknowledged flits, and is ignored otherwise. This
discards the stale acknowledgements of replayed bodies. Acknowledgements are
taken from accepted protocol flits, from idle flits outside a retry wait, and
from retry requests, whose byte 1 minus one is an acknowledgement.

5.4 Credits
-----------

The transmitter holds a header credit for each free entry of the far end's
receive header queue (32) and a data credit for each free carrier slot of its
receive data buffer (64). It sends a header only with a header credit and a
carrier only with a data credit. The receiver returns a credit for each header
and carrier that its fabric takes, summed in the next protocol flit that it
sends. Credit returns are counted only from accepted protocol flits, so a flit
that is lost and replayed returns its credits once.

5.5 Receiving
-------------

The receiver decides on each flit when its second half has been checked. The
rules in ``UP`` are listed below. A retry wait begins at a CRC error, at a
sequence gap, and when the lanes lose alignment.

=================== ================================ ================================
Flit                Outside retry wait               In retry wait
=================== ================================ ================================
CRC error           enter retry wait                 stay
sequenced, in order accept, expected + 1             discard
sequenced, behind   discard (duplicate of a replay)  discard
sequenced, ahead    sequence gap, enter retry wait   discard
idle                take acknowledgement             discard
retry               answer (section 5.6)             answer (section 5.6)
replay start        no effect                        leave retry wait
init                section 5.2                      section 5.2
=================== ================================ ================================

A sequenced flit is in order when its sequence number equals the expected one,
behind when it is 1 to 128 below it modulo 256, and ahead otherwise.

On entering a retry wait the receiver has its transmitter send a retry request
carrying the expected sequence number, and repeats it until a replay start
arrives. The retry interval is set in ``CONFIG`` in units of 4 core cycles (64
by default, at least 16, section 9). It counts from the sending of each request,
so repeated requests are 4 × interval + 2 to 6 core cycles apart (258 to 262
at the default), since each request waits for a flit slot and the slot for
any stall of the transmit pipeline (section 7).

A retry request, replay start or Init is acted on whenever its CRC is good, in
any receive state. This rule keeps a lost retry request, or two errors crossing
in opposite directions, from leaving both ends waiting for each other.

5.6 Replay
----------

A retry request with sequence number S acknowledges S - 1. If S then equals the
window base, the transmitter sends a replay start with S, resends every
unacknowledged flit in order from S, and then resumes new flits. A retry
request whose acknowledgement is outside the window is ignored. A retry request
that arrives during a replay restarts it.

A replay runs from S to the next sequence number even when acknowledgements
arrive meanwhile, and the receiver discards the flits that it has already
taken as duplicates. The replay start takes a flit slot of its own and is never
merged with the first replayed flit. The replay start is followed by up to two
idle flits while the first replayed body is read.

The replay buffer keeps bytes 2 to 65 of each sequenced flit at its sequence
number modulo 128, and a 128 x 1 array keeps its kind. A replayed flit gets
byte 0 from the kind array, byte 1 from the replay pointer and a fresh CRC. Its
control field, acknowledgement and credit returns included, is the stored one.

5.7 Transmit priority
---------------------

At each flit slot the transmitter sends the first of the following that
applies.

1. Init, while the link is not up.
2. A retry request, when one is due.
3. A replay start, when a retry request has been taken.
4. The next replayed flit, during a replay.
5. An idle flit, when 128 flits are unacknowledged.
6. An all-data flit, when the last new sequenced flit was a protocol flit and
   two carriers can be sent.
7. A protocol flit, when a header or a carrier can be sent or credits are to be
   returned. Its template takes up to two headers into slots 0 and 1, then one
   carrier into slots 2 and 3, or without a carrier up to two more headers.
8. An idle flit.

A header can be sent when it is in the transmit header queue and a header
credit is left, and a carrier likewise with a data credit. The credits, the
unacknowledged count and the next sequence number are updated in the cycle of
the choice, so the next choice never reads stale state.

6 Receive path
==============

6.1 Elastic buffer
------------------

Each lane has an elastic buffer of ``EB_DEPTH`` entries of 33 bits (12 in this
design, 12 to 20 allowed, section 12.4). The write side writes every word with its flag,
except that a skip word is not written while the fill, seen through the
synchronized read pointer, is 6 entries or more. This is the fill that the
latest lane needs (section 12.4), whatever the depth, so a lane whose clock is
faster than the core clock settles there and leaves the rest of the buffer for
the skew. A word that finds
the buffer full is lost, and the lane reports an overflow, which clears
alignment. The read side pops at most one entry per core cycle into a
two-entry lane output stage and discards skip words on the way.

The write and read pointers cross as 5-bit Gray counts through all 32 codes at
every depth. Each side addresses its entries with its own counter modulo
``EB_DEPTH``, and the fill is the difference of the counts modulo 32.

6.2 Deskew
----------

While the lanes are not aligned, each lane discards data words until a marker
is at the head of its output stage, and then holds. When all eight lanes hold
a marker, the markers are removed together and the lanes are aligned. While
aligned, a lane word is taken when all eight output stages hold a data word,
and eight markers are removed together. A marker on some lanes with data on
others, an overflow, a lane reset or a marker timeout clears alignment and
starts a retry wait. In release 1.2 the loss of alignment also empties every
lane's elastic buffer, and the lanes are aligned again at the next marker
(section 14.1).

6.3 Assembly and checks
-----------------------

The receive gearbox counts the 17 data words of a group from each marker and
emits 16 half-flits per group. The CRC unit checks each flit as its second
half arrives, and the unpack unit decides on the flit by section 5.5. Headers
and carriers of an accepted flit are written only after the CRC check, so no
header reaches the fabric from a flit that fails it.

6.4 Receive queues
------------------

The receive header queue holds 32 headers and takes up to two per cycle. The
receive data buffer holds 64 carriers in four 64 x 64 register-file macros,
carrier bits 64k+63 to 64k in macro k, addressed by carrier slot. The fabric
drains each as a valid/ready stream.

7 Transmit path
===============

The transmit header queue holds 16 headers. The transmit data buffer holds 67
carriers, 64 in the macros and 3 in the read stage. The macros are four
64 x 64 register files, organized as on receive, and the read stage is the
macro output and two head registers. The fill counts a carrier as leaving when
it is read into the read stage, so the buffer takes 67 carriers before
``fab_tx_data_ready`` falls. Each carrier leaves once and in order, and the
head carrier is read one cycle ahead of packing. Template selection follows
section 5.7 in one cycle. Packing builds the two half-flits in consecutive
cycles, writes the body of each sequenced flit into the replay buffer and its
kind into the kind array in the cycle in which its first half is packed, and the CRC unit appends the CRC. The transmit
gearbox places half-flits on lane words, inserts markers and skip words by
section 3.3, and holds eight lane output registers beside the PHY pins. When it
cannot take a half-flit, the pipeline behind it stalls, and when no flit is
ready at a flit slot, an idle flit is sent. An idle flit whose first half has
not yet been packed is replaced by a new flit.

The replay buffer is two 256 x 128 single-port macros, bits 127:0 of a
half-body in one and 255:128 in the other, addressed by the sequence number
bits 6:0 and the half. A replay never overlaps new writes.

8 Fabric ports
==============

Each fabric channel is a valid/ready stream. A transfer happens in a cycle in
which valid and ready are both high. Headers and carriers are independent
streams. ``fab_link_up`` is high in ``UP``. While it is low, the transmit
channels are not ready and the receive channels are not valid. When it falls,
every header and carrier held in the block is discarded, and the fabric must
discard its partial transfers before it rises again.

9 Register ring
===============

The ring node is one stop of a daisy-chained register ring on ``ring_clk``.
Frames of two 32-bit words enter at ``ring_in`` and leave at ``ring_out``, both
valid/ready word channels. The first word is a command and the second is data.

============ ============ ==================================================================
Bits         Field        Meaning
============ ============ ==================================================================
31:30        operation    ``0`` none, ``1`` write, ``2`` read, ``3`` response
29:24        hop count    the node that takes a request is the one that sees hop count 0
23:16        address      register address
15:0         reserved     zero
============ ============ ==================================================================

A write or read with hop count 0 is taken by this node and leaves as a
response with the same address, hop count 0 and the written data or the read
data. A request to an address that does not exist is answered the same way
with data zero. A request with a non-zero hop count leaves with its hop count
decreased by one. Responses and frames with operation 0 leave unchanged. Bits
15:0 of the command word are passed through in every case.

The node holds at most one frame on its input side and one on its output
side. After it takes a data word, ``ring_in_ready`` stays low until the frame
has been acted on and moved to the output side, and is high again in the cycle
in which the outgoing command word is valid (interface, section 5.2). Frames
are forwarded in order at one frame per three ``ring_clk`` cycles at most. A
data word may follow its command word after any number of cycles, and the word
after a data word is always a command word.

The registers are listed below.

======== ============ ======= ============ ==================================================
Address  Name         Access  Reset        Content
======== ============ ======= ============ ==================================================
``0x00`` ``ID``       R       0x4C4E4B01   block identification
``0x01`` ``CONFIG``   R/W     0x00000040   bits 7:0 retry request interval in units of 4
                                           core cycles (minimum 16); bits 31:8 zero
``0x02`` ``STATUS``   R/W1C   0            sticky events: bits 7:0 lane N overflow, bit 8
                                           alignment lost, bit 9 CRC error, bit 10 retry
                                           request sent, bit 11 far-end restart
``0x03`` ``LINK``     R       0            bit 0 link up, bit 1 lanes aligned
======== ============ ======= ============ ==================================================

A write to ``CONFIG`` reaches the core through a four-phase handshake. The ring
node raises a request while it holds the new value, the core loads its shadow
on each rising edge of the request it sees and raises its acknowledge, and the
ring node then drops the request. A second write waits in the node, holding
the ring, until the acknowledge has fallen. Each side's reset drives only its
own signal low. In release 1.1 a ring reset therefore never loads reset values
into the core, and after a core reset the shadow holds its default until the
next ring write completes, so a read of ``CONFIG`` after a reset of one domain
can differ from the value the core uses. In release 1.2 the core asks for the
value after a reset of either domain, and the same handshake brings the shadow
to the value that ``CONFIG`` reads (section 14, interface, section 5.4).

Events cross from the core as toggles, merged into at most one toggle per 32
core cycles, so none is lost to the slower clock. An event and a write of one
to the same ``STATUS`` bit in one ring cycle leave the bit set. The toggles are
cleared by the ring reset only, and events within three core cycles after a
ring reset ends are not recorded.

10 Memories
===========

The ten macros are two ``fakeram_256x128`` (replay buffer) and eight
``fakeregfile_64x64`` (four per data buffer). Each sits behind a wrapper,
``lnk_sram_256x128`` or ``lnk_regfile_64x64``, with a clock gate on each of
its clocks. Reads are synchronous: the data addressed at a clock edge is at the
output after that edge and holds until the next read. A read of the address
written in the same cycle returns the old contents, and no unit relies on it.
Every macro input is registered next to the macro.

11 Test modes
=============

In the shift mode ``test_mode`` and ``scan_en`` are high and every clock runs
at 100 MHz. ``test_mode`` bypasses each reset synchronizer with its raw reset
input, and ``scan_en`` enables every clock gate. All flip-flops except the 20
reset synchronizer flops are on 16 scan chains, ``scan_in[i]`` to
``scan_out[i]``. The chains are inserted after synthesis, and stitched by
location once the cells are globally placed and the pins fixed. In the RTL,
``scan_out`` is low.

12 Budgets
==========

12.1 Throughput
---------------

The lanes carry 16/17 half-flits per core cycle less 0.38% for markers and skip
words and less 600 ppm for a slower far end, which is 937 half-flits per 1,000
core cycles. The figure counts the half-flits of sequenced flits that the far
end accepts, each once, in the lesser direction. The goal is 930.

12.2 Credit loop
----------------

A credit is out from the cycle in which a header or carrier is selected until
its return is counted at the transmitter. The loop at depth 12 and 4 ns of
skew is counted stage by stage below, with 8 cycles each way for the PHY and
channel.

=============================================== =========
Stage                                           Cycles
=============================================== =========
Select to PHY word                              7
PHY and channel                                 8
Elastic buffer write, synchronizer, output      6
Lane skew, worst lane                           4
Receive pipeline to queue commit                6
Receive data buffer write and read              3
Fabric take                                     1
Wait for the next protocol flit                 4
Return: select to PHY word                      7
Return: PHY and channel                         8
Return: buffer, skew and receive pipeline       16
Credit counter update                           1
Total                                           71
=============================================== =========

At the lane rate the workload of 64-byte transfers needs 0.70 carriers and
0.35 headers per cycle, because an alternating protocol and all-data flit pair
carries three carriers. Sixty-four data credits and 32 header credits then
cover a loop of 91 cycles. At depth 20 the skew adds 8 cycles each way over
depth 12, which gives 87 cycles and still fits.

12.3 Latency
------------

Receive latency is counted from the core cycle in which the first lane word of
a flit leaves the lane output stages to the cycle in which its slot 0 header is
valid at ``fab_rx_hdr``, and is at most 8 cycles. Transmit latency is counted
from the cycle in which ``fab_tx_hdr`` is taken to the first cycle in which a
PHY word holds a byte of that header, and is at most 10 cycles with no credit
or window wait, markers and skip words included. Both hold without
contention: a receive header that meets a stall at ``fab_rx_hdr`` (a header
held there with ``fab_rx_hdr_ready`` low) between its first lane word and its
arrival is not bound by the receive limit.

12.4 Elastic buffer depth
-------------------------

The latest lane needs about four entries for pointer synchronization, two for
the lane output stage and two of margin. The earliest lane holds the skew on
top of that, so 16 entries leave 8 ns of lane-to-lane skew, 12 entries 4 ns and
20 entries 12 ns. The skew is counted in the channel, ahead of the lane clocks,
whose own phases add up to one more word at the pins.

The depth was set from the first synthesis, which gave 70,683 cells at depth
16. The elastic buffers are not the main part of the area, because the header
queues and gearboxes are larger, so no depth in the allowed range reaches the
planned 50,000 cells. Depth 12 comes nearest and is used. The planned size of
the block is therefore corrected to the synthesized count at depth 12, and its
tolerated skew is 4 ns. Depths 16 and 20 are verified at 8 ns and 12 ns by a
separate test of their own.

13 Floorplan
============

13.1 Outline
------------

The core is a 1.3:1 rectangle, wider than tall, sized so that the scanned
cells and the macros fill 53% of it. The scan flops are swapped in before
the core is sized, and the figures of the synthesis at ``EB_DEPTH`` 12 with
every flop kept (run 11) are given below.

=============================== ================
Figure                          Value
=============================== ================
Standard-cell area, scanned     10,362 um2
Macro area                      4,682 um2
Core                            191.92 x 147.15 um
Aspect ratio                    1.304
Starting utilization            53.3%
Die, with a 1.9 um margin       195.76 x 151.42 um
Die area                        29,642 um2
=============================== ================

The die area may not exceed 29,700 um2. With a 2 um margin the die came to
29,711 um2, so the margin is 1.9 um.

13.2 Regions
------------

The floorplan follows the data flow from the PHY on the south edge to the
fabric on the north edge. Its regions are listed below.

=============================== ===========================================================
Region                          Contents
=============================== ===========================================================
Keep-out, 30 x 25 um, centred   Nothing. Placement blockage and a routing blockage on
on the south edge               every layer, no pins and no power straps
South band, 32 um deep          Elastic buffer write sides beside their lane pins, read
                                sides and lane output stages above them, transmit lane
                                registers beside their pins
Centre                          Lane gather, both gearboxes and both CRC units
West half                       Receive unpack, receive header queue, receive data buffer
                                macros in two back-to-back pairs under the fabric receive
                                pins
East half                       Transmit header queue, template select, packing, replay
                                control, transmit data buffer macros in two back-to-back
                                pairs under the fabric transmit pins
East and west edges             One replay macro on each edge above the lane band, pins
                                facing the core (R0 on the east edge, MY on the west)
West edge, low                  Ring node, ring and test ports
=============================== ===========================================================

Each macro pin edge keeps room for one register and five hold buffers per
input pin and one register per output pin at the placement density, which is
2.8 um beside a replay macro and 7.3 um beside a data buffer macro. The two
macros of a data buffer pair stand back to back, the west one in R0 and the
east one mirrored, so both pin edges face open channels. Macros are placed
only in R0 and MY, which keeps their M4 pins on a vertical edge.

13.3 Pins
---------

The south edge carries, from west to east, lanes 0 to 3, the keep-out, and
lanes 4 to 7. Each lane is its receive group, with ``rx_clkN`` in its middle,
followed by its transmit group. The north edge carries the fabric receive
ports west of the centre, ``core_clk``, ``core_rst_n`` and ``fab_link_up`` at
the centre, and the fabric transmit ports east of it. The ring and test ports
are on the west edge below the west replay macro. North and south pins are on
M5 and west pins on M4.

13.4 Power grid
---------------

The grid uses M1 and M2 rails, M5 and M6 straps and a mesh on M7 to M9, with
the block's supply pins on the top straps. The pitches follow from a first
power figure of 124 mW on the placed design at an input activity of 0.2, with
6 mW for each replay macro and 3 mW for each data buffer macro. The CRC trees
reach a local density many times the mean, so the stock pitch, which dropped
8.1% there, was narrowed on M6, M8 and M9. M5 keeps the stock pitch, because
each M5 strap takes a via stack from M2 on every rail it crosses, and at half
that pitch the 28,000 stacks held the detailed router near an hour a pass.
The straps are listed below.

======== ========== ========== ==========
Layer    Width      Pitch      Direction
======== ========== ========== ==========
M1, M2   0.018 um   0.54 um    rails
M5       0.120 um   5.4 um     vertical
M6       0.288 um   2.7 um     horizontal
M7       0.544 um   10.8 um    vertical
M8       1.600 um   5.4 um     horizontal
M9       1.600 um   10.8 um    vertical
======== ========== ========== ==========

With the supply fed over every M9 strap and M5 also at 2.7 um, the estimated
static drop was 2.97%, against the limit of 3% per rail. That figure rests
on an assumed activity, and the present grid was not estimated that way.
Sign-off judges the drop at the bump feed points below, with the workload's
activity.

13.5 Supply feed points
-----------------------

The block sits under the accelerator's bump array, and its supply enters only
at the bumps above it, not over the whole M9 mesh. The array has a 40 um
pitch, with VDD and VSS in a checkerboard starting half a pitch in from the
die's lower left corner, so that bumps of one rail stand 80 um apart along a
row and 57 um apart on the diagonal. Each bump is a 16 um pad over the M9
straps of its own net, and each such strap is fed at the pad's two edges and
at its centre line. The die carries 10 bumps of each rail. The sign-off
feed points are generated from the floorplan database by
``scripts/power_sources.tcl`` (``make power-sources``) into
``signoff/lnk_top.power.toml``.

13.6 Clock trees
----------------

The core_clk tree starts at the pin in the middle of the north edge and must
reach the lane read sides on the south edge, about 240 um of Manhattan
distance away, within 350 ps at the slow corner and with at most 80 ps of
skew. The platform estimates clock wires at 51 ohm/um, which would put about
480 ps into such a tree. The tree is therefore built from
``BUFx12_ASAP7_75t_SL`` alone, routed on M4 to M7 and estimated with the
resistance of M5 (about 19 ohm/um), which gives each buffer stage roughly
60 um of reach at the slow corner. Each lane clock tree is built from its own
pin in the lane's pin group and stays within the lane's part of the south
band, 464 registers a lane.

The 73 register clock gates are sinks of the core_clk tree, and the tree
builder balances the gated branches against the ungated ones. The gates sit
ahead of their registers in the tree, so a gate enable has less than a full
period, by the delay of the branch below the gate.

The gated subtrees of the header queues span up to 90 x 60 um, and their
leaves of up to 15 registers reached 66.9 ps of clock slew in run 10 against
the 60 ps allowed at the typical corner. After the build, every leaf net
whose estimated slow-corner slew passes 40 ps is split in two along its
longer side, onto a copy of its buffer (49 leaves on run 10's placement).

The macro clock pins are kept off the register tree's balancing. Each macro
clock gate is taken off the tree before it is built, upsized to
``ICGx4_ASAP7_75t_L`` for the 25 fF of the macro clock pin, and hung after
the build on the tree net whose arrival is about 50 ps ahead of the mean
clock arrival of the registers that feed the macro, through a ``BUFx12`` of
its own at that net's driver. The macro then samples its inputs before they
change, which covers most of its hold time without buffers on every pin. The
net is picked in four passes by its predicted lead: the gate's last measured
delay from the buffer to the macro pin, plus a slope of delay against
distance fitted over all gates (about 0.43 ps/um), times the change in
distance from the net's driver to the gate. Each gate keeps the net of its
best pass. In run 15 the leads were 42.9 to 55.5 ps at the tree, and 33.0
to 63.1 ps (slow) and 25.1 to 41.6 ps (fast) routed and extracted; in run
16, 36.4 to 55.9 ps (slow) and 24.3 to 44.1 ps (fast). Picked
by the delay of the previous pick alone, as in run 14, they had ranged from
0.8 to 70.5 ps at the slow corner, and one pin lagged by 10.7 ps at the
fast one.

13.7 Routing
------------

Signals are routed on M2 to M7 and the clock on M4 to M7. Global routing
reserves a quarter of every layer. A reservation of half of M2, 40% of M3
and a tenth of M5 to M7 moved long connections up, but it raised the
detailed router's work in its first pass from 5.7 to 9.8 processor hours.
The detailed router runs to convergence on 14 threads. In run 16, the
release run of release 1.1, its first pass left 28,063 markers and its
seventh none, in 1 h 1 min. Run 10's markers
followed the M2 and M3 load and the pin density, and a fifth of them lay on
the M3 and M4 pads of the grid's via stacks under the M5 straps, so those
pads are placed on the routing tracks.

13.8 Timing repair
------------------

Timing is repaired with no setup margin and a hold margin of 10 ps, at the
slow corner for setup and the fast one for hold, from placement on. Slew is
repaired to 80% of the Liberty limit of 0.32 ns, because run 13, repaired
with no margin on estimated wires, read up to 0.350 ns once routed and
extracted; run 14 read 0.292 ns at the worst corner, but run 15 read up to
0.343 ns on one net of 110 loads. The flow's wire model reads less
resistance than the extraction: on that net it gave 0.163 ns of slew at the
slow corner where the extraction gave 0.332 ns, for nearly the same wire
capacitance, and the part that it misses grows with the loads on one
driver. The resizer therefore also bounds every net to 64 loads, at the
placement's repair and again at the global route's (``flow/fanout.tcl``),
in the flow's sessions only; the project's SDC sets no fanout limit. Run
16, with the bound, read 0.268 ns at the worst corner. The hold
margin covers the flow's estimate against extraction, since run 10's worst
hold path stood at +9.4 ps after the tree and at +2.9 ps at sign-off. The
port budgets count from the built tree, so the constraints are read again
once the tree exists and the repair runs there. The flow leaves ``scan_en``
free in the functional mode, so that hold repair also covers the shift paths
from each flop to the next one on its chain, and it leaves ``test_mode``
free, so that its fanout is buffered like any other. Both are bounded as
static inputs.

The chains are stitched by location after global placement and stitched
again once the tree exists, leaf by leaf. Two flops on one leaf buffer need
no hold buffer between them (none of run 10's 3,539 such pairs had one),
while 7,362 of its 11,531 pairs across leaves did. On run 10's placement the
second stitch cut the hold endpoints after the tree from 8,558 to 2,113 and
the hold buffers from 5,003 to 643, for 28 mm more scan wire. The platform bars its HB delay cells, which repair would
otherwise use for hold, so the hook after the tree frees them for that
repair. A setup violation that remains on the routed database is repaired by the
ECO stage (``flow/eco.tcl``) with Vt swaps first, and hold by delay cells
where it is short. Since the resizer never changes the cell at a path's
end, a clock gate whose enable misses its gating check is first swapped to
its SLVT flavour, whose setup is about 35 ps shorter (run 15: -20.2 ps to
+14.3 ps at ``u_rx_databuf.u_skid_gate``). The repair runs in the incremental global route, which
destroys the routed wires of every net on a swapped cell (158 nets in run
13a), so the swaps alone are applied again with ``replace_cell`` to the
routed database as read, in a session of their own that keeps every wire
and fails if any net is left without one. New and resized cells are legalized
with every other cell locked, their nets lose their wires and are routed
again. For that route the clock trees' non-default rules are taken off and
put back after it, because the router judged the clock wires read from the
database by the rules' doubled spacing as 1,898 markers on M1 and M2 that
its own route had not left (run 16b: 378 added hold buffers then routed
with no marker in four passes). The parasitics for the repair are extracted in a session of their
own, because extraction rewrites every wire of the database it runs in and
drops the router's patches, after which the router finds faults at nearly
every wire end (over a million in run 10's first ECO).

14 ECO 1
========

14.1 Change
-----------

Release 1.2 is release 1.1 with three functional changes, made as one ECO on
the routed database of release 1.1. The frozen RTL and flow scripts stay as
they are, so that ``make`` still rebuilds release 1.1.

- The retry interval that the core uses always follows ``CONFIG`` (interface,
  section 5.4). In release 1.1 it can differ from ``CONFIG`` after a reset of
  one domain.
- The core loads no ``CONFIG`` value while it sees the ring node in reset. With
  ``ring_clk`` stopped during a ring reset, the node's request and value keep
  their power-up state, and release 1.1 could load that value.
- A loss of lane alignment holds every lane in reset for 8 core cycles, which
  empties both sides of each elastic buffer. In release 1.1 the words that pile
  up while no lane is read stay in every buffer, the latest lane's included, so
  that at the next marker the earliest lane can overflow at a skew inside the
  tolerated one, and the loss repeats at every marker.

The registers of the changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Register
     - Clock
     - Change
   * - ``u_ring.config_ask``
     - core_clk
     - New. Low during a core reset. Rises at the end of the first cycle after it, and whenever the ring node is seen in reset, and falls when the value is loaded.
   * - ``u_ring.config_loaded``
     - core_clk
     - New. Set by a load while the ring node is out of reset, cleared by either reset.
   * - ``u_ring.u_ask_sync.stage1``, ``stage2``
     - ring_clk
     - New two-flop synchronizer of ``config_ask``.
   * - ``u_ring.config_request``
     - ring_clk
     - Also raised when the handshake is idle (request low and synchronized acknowledge low) and the synchronized ask is high.
   * - ``u_link_ctrl.quiet``, ``quiet_count``
     - core_clk
     - The quiet time also lasts until the value is loaded or the ring node is seen in reset. The count stops at zero. Once ended, the quiet time does not start again before the next core reset.
   * - ``u_ring.cfg_retry_interval``, ``config_loaded``, ``config_ask``
     - core_clk
     - A load is taken only while the ring node is seen out of reset.
   * - ``u_rx_align.lane_flush``, ``flush_count``
     - core_clk
     - New. The flush is set in the cycle after alignment is lost and held for 8 cycles.
   * - ``g_lane[*].u_reset_sync.stage1``, ``stage2``
     - rx_clkN
     - Also cleared while the flush is high. Test mode takes the raw lane reset past them, as before.

The four-phase handshake keeps its rule that each side's reset drives only its
own signal low. The core's request synchronizer and edge history already reset
low, so a request that is open when a core reset ends is loaded once the reset
ends. The core drives ``config_ask`` low during its reset, so a ``CONFIG`` write
during a long core reset opens the only request, as in release 1.1, and the
ring is not stopped. The ask takes up to 4 R to cross, so a core reset asserted
again within that time can still meet a request for the ask (interface, section
7). The new crossing, ``config_ask`` into ``ring_clk``, is a single-bit level
into a two-flop synchronizer, bounded by the existing 1 ns maximum delay
between the two clocks. When the core reset ends with a request already open,
the ask is high for only the two or three core cycles before the load, and the
node may not see it, which is harmless because the open request serves it.

The flush clears each lane's reset synchronizer asynchronously, so that both
sides of the elastic buffer are reset as by the lane's own reset. The write
side is reset from the first lane clock edge, the read side two or three core
cycles later through its synchronizer of the lane reset, and each side leaves
the reset through its own synchronizer. Both Gray pointers return to zero
under reset, so no pointer crosses with more than one bit changing while the
side that reads it is running. Moving the read pointer to the synchronized
write pointer instead would change several bits at once. Words that are in
the buffers or arrive during the flush are lost. When alignment is lost at a
marker, every lane's copy of that marker has arrived and is among them, so the
lanes align at the next marker. The new
crossing, the flush into each lane's reset synchronizer, is a reset that
asserts asynchronously and is released in the lane's own domain.

14.2 Method
-----------

The RTL and testbench changes are a patch in ``eco/eco1/``, which ``make``
applies to a copy of ``rtl/`` and ``tb/`` in the build. The ECO script
synthesizes the patched RTL with the block's own synthesis settings, finds the
changed registers by name, copies their fan-in cones into the routed database
of release 1.1 and removes the gates that no longer drive anything. The new
cells are placed with every other cell locked. Each new flop is put on a leaf
of the clock tree that the patched netlist gives it, an ungated leaf since the
RTL has no gate for these registers, and on a scan chain next to a flop of its
own clock, so that no lockup latch is needed and no chain ends on a
synchronizer's first stage. New loads of a net that a cell of release 1.1
drives are put behind a buffer of their own, because the frozen driver cannot
be resized. Setup and hold are repaired in both modes on the
new cells and the nets that they touch, and only the touched nets are routed
again, with every other net's wires held. A held net whose wire lies closer
than the spacing to a new cell, or in a routed net's markers, is routed
again with them. "Closer than the spacing" means edge to edge, or corner to
corner for the 2 nm wider corner rule of M2 and M3. Each held wire shape
is drawn as a special box of shape type ``COREWIRE``, which the router reads
exactly as drawn and holds its corner and end-of-line rules against; boxes of
type ``NONE``, used up to commit ``2f9744d``, are read with their ends
extended by half the width, which hid corner misses from the router (Run 19:
ECO 1, the Held Wires' Ends, section 3.1). A held wire's patches, the small
boxes that the router adds to a wire for minimum area and notches and writes
as RECT steps, are held as ``COREWIRE`` boxes too: the path iterator leaves
them out, so up to commit ``942b9a2`` the router did not see them, and a
touched wire came 8 to 17 nm diagonally from a held patch's corner, which
the deck flags (Run 20: ECO 1 and the Router's Patches, section 3).
``scripts/wire_compare.py`` reads the patches (``patch_boxes``), and every
comparison and check of the ECO route counts them. Once the routed wires are written
into the database the router's checker runs there as a backstop, in 10 um
tiles around the touched nets; each marker between a touched and a held net
becomes an obstruction over the gap, and the touched nets are routed again
in a fresh session. That checker also reports corner markers where the drawn
boxes hold no pair of corners closer than the rule, in the block's own
routed database too (Run 19: ECO 1, the Held Wires' Ends, section 3.2), so
its count is not the deck's. Since commit ``942b9a2`` a corner spacing
marker counts only where the drawn wire, via, patch and pin boxes of its two
nets hold two facing convex corners diagonally closer than the layer's
corner rule (``scripts/corner_marker_geometry.py``, which counts patches
since commit ``61599c7``); the others are listed in the
route's log and left to the deck, and every other kind of marker counts. A gap whose marker comes back under its
obstruction, or whose obstruction is in a marker that the router cannot
clear, releases the held net instead, as do the held nets in such markers.
The route stops after eight rounds, and fails if any marker is left. Fill,
GDS and the hand-off views follow as for the block.

The equivalence check compares the ECO's layout with the netlist that the
ECO means to build: release 1.1's synthesized netlist with the same cones
copied in and the same gates swept, written by ``flow/eco_netlist.py``. That
script fails unless the written netlist simulates equal to the patched RTL's
synthesis at every register input and output port, over 16,384 random
patterns. The check against the patched RTL itself (sign-off's ``rtl``)
compares the layout with the RTL directly.

The ECO level is ``lnk_top_eco1``, signed off with the block's limits, a
frozen comparison against release 1.1's routed database and goals of its own
on the cells added, the cells removed and the nets routed again.

14.3 ECO goals
--------------

The goals of the ECO level bound the change to the routed database. They are
set from the patch's synthesis before the ECO runs, with the counts that
``flow/eco_cones.py`` gives for the two netlists, which are listed below.

================================================ =======
Count from the two netlists                      Value
================================================ =======
Cells in the cones of the changed registers      85
New registers                                    8
Registers whose cone changed, new ones included  42
Gates of release 1.1 that drive only those cones 61
Nets on the patch                                142
Nets left by the changed registers               26
================================================ =======

Each goal is the count that the patch gives plus an allowance for the steps
that follow it on the database. The allowances are derived below.

- Cells added: the 93 logic cells, one hold buffer for each new register and
  each changed register (42), and up to four filler cells for each of these
  135 cells, since each one placed in a filled row leaves at most two gaps
  that the filler is put back into (540). The goal is 675.
- Cells removed: the 61 gates, half again for the repair buffers that the flow
  may have put on those cones (31), and up to three fillers under each of the
  135 cells (405). The goal is 497.
- Nets routed again: the 142 nets on the patch, the 26 nets that the changed
  registers leave, four for each new register (its clock leaf, the two links
  of its scan chain and the scan enable, 32), two for each of the 42 allowed
  hold buffers (84), and one held net for each of the 93 new logic cells,
  whose wires lie near a new cell or in a routed net's markers. Run 20 routed
  18 such nets again beside 38 new logic cells (Run 20: ECO 1 and the
  Router's Patches). The goal is 377.

The goals were set before the ECO script gave the new loads of nets that
release 1.1 cells drive their own buffers (section 14.2). Those 41 buffers
and their nets fall within the allowance for hold buffers, which the patch
did not need.
