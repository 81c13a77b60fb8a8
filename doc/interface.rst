=============================================
Kamchatka-LNK Interface
=============================================

1 Design
========

``lnk_top`` is the link layer of one x8 port. It has four interfaces. The PHY
interface carries one 32-bit word and a control flag per lane and clock in
each direction. The fabric interface has four valid/ready channels, two into
the link (96-bit headers and 256-bit carriers) and two out of it. The register
ring is a 32-bit valid/ready word channel in and out on its own clock. The test
ports serve scan only.

The clocks and resets are those of the Kamchatka-LNK Link Layer
Specification, section 2. Every clock is asynchronous to the others, and each
has an active-low reset that is asserted asynchronously and released through a
two-flop synchronizer in its own domain. The only parameter is ``EB_DEPTH``,
the elastic buffer depth, 12 by default and 12 to 20 allowed.

2 Ports
=======

The port names are fixed. In the tables below, N stands for the lane number, 0
to 7. A clock of "async" marks an input that can change at any time, and
"static" an input that is held for the whole of a mode.

2.1 Core
--------

The core ports are listed below.

================== ====== ====== ========= ==================================================
Port               Dir    Width  Clock     Description
================== ====== ====== ========= ==================================================
``core_clk``       in     1                Core clock, 1.0 GHz
``core_rst_n``     in     1      async     Core reset, active low
``fab_link_up``    out    1      core_clk  High while the link is up, from a flop
================== ====== ====== ========= ==================================================

2.2 PHY
-------

Each lane has the receive and transmit ports below.

================== ====== ====== ========= ==================================================
Port               Dir    Width  Clock     Description
================== ====== ====== ========= ==================================================
``rx_clkN``        in     1                Recovered clock of lane N
``rx_rst_nN``      in     1      async     Reset of lane N's receive side, active low
``phy_rx_dataN``   in     32     rx_clkN   Received word
``phy_rx_ctlN``    in     1      rx_clkN   Control flag of the received word
``phy_tx_dataN``   out    32     core_clk  Transmitted word, from a flop
``phy_tx_ctlN``    out    1      core_clk  Control flag of the transmitted word, from a flop
================== ====== ====== ========= ==================================================

A received word may change 40 ps after the rising edge of ``rx_clkN`` at the
block's pin and is stable 400 ps after it. The block meets hold against that
pin edge, so the delay of its lane clock tree is covered inside the block.

2.3 Fabric
----------

The fabric channels are listed below. All are on ``core_clk``.

======================= ====== ====== =====================================================
Port                    Dir    Width  Description
======================= ====== ====== =====================================================
``fab_tx_hdr_valid``    in     1      Header offered to the link
``fab_tx_hdr_ready``    out    1      Transmit header queue takes a header
``fab_tx_hdr``          in     96     Header
``fab_tx_data_valid``   in     1      Carrier offered to the link
``fab_tx_data_ready``   out    1      Transmit data buffer takes a carrier
``fab_tx_data``         in     256    Carrier
``fab_rx_hdr_valid``    out    1      Received header available, from a flop
``fab_rx_hdr_ready``    in     1      Fabric takes the header
``fab_rx_hdr``          out    96     Header, from a flop
``fab_rx_data_valid``   out    1      Received carrier available, from a flop
``fab_rx_data_ready``   in     1      Fabric takes the carrier
``fab_rx_data``         out    256    Carrier, from a flop
======================= ====== ====== =====================================================

2.4 Register ring
-----------------

The ring ports are listed below.

================== ====== ====== ========= ==================================================
Port               Dir    Width  Clock     Description
================== ====== ====== ========= ==================================================
``ring_clk``       in     1                Ring clock, 100 MHz
``ring_rst_n``     in     1      async     Ring node reset, active low
``ring_in_valid``  in     1      ring_clk  Word offered by the previous node
``ring_in_ready``  out    1      ring_clk  Node takes the word
``ring_in_data``   in     32     ring_clk  Word
``ring_out_valid`` out    1      ring_clk  Word offered to the next node, from a flop
``ring_out_ready`` in     1      ring_clk  Next node takes the word
``ring_out_data``  out    32     ring_clk  Word, from a flop
================== ====== ====== ========= ==================================================

2.5 Test
--------

The test ports are listed below. They are low in the functional mode, and
their use is given in the Kamchatka-LNK Link Layer Specification, section 11.

================== ====== ====== ========= ==================================================
Port               Dir    Width  Clock     Description
================== ====== ====== ========= ==================================================
``test_mode``      in     1      static    Bypasses every reset synchronizer
``scan_en``        in     1      static    Shift enable, also enables every clock gate
``scan_in``        in     16     shift     Scan chain inputs
``scan_out``       out    16     shift     Scan chain outputs, low in the RTL
================== ====== ====== ========= ==================================================

3 PHY interface
===============

3.1 Words and stream
--------------------

The word format, the byte stream, groups, markers and skip words are defined in
the Kamchatka-LNK Link Layer Specification, section 3, and the flit carried by
the stream in section 4. Every lane carries one word in every cycle of its
clock, and there is no valid signal. ``phy_rx_dataN`` and ``phy_rx_ctlN`` are
sampled at every rising edge of ``rx_clkN``. ``phy_tx_dataN`` and
``phy_tx_ctlN`` change only after a rising edge of ``core_clk``.

3.2 Transmit
------------

The transmitter sends flits back to back in groups, with a marker on all lanes
ahead of every 32nd group and a skip word on all lanes when 511 word cycles
have passed since the last one (specification, section 3.3). When no flit is
ready at a flit slot, an idle flit is sent, so the lanes never pause. The flits
sent in each link state follow the specification, section 5.

3.3 Receive
-----------

The far end must send markers and skip words at the intervals of the
specification, section 3.3, on all lanes in the same word cycle. A lane whose
clock differs from the far end's may gain or lose skip words of its own. The
receiver accepts the conditions below and recovers from anything worse by retry
(specification, section 5.5).

========================================== ==================================================
Condition                                  Limit
========================================== ==================================================
Lane clock against ``core_clk``            ±600 ppm, each end within ±300 ppm of 1.0 GHz
Lane-to-lane skew                          8 ns at ``EB_DEPTH`` 16, 4 ns at 12, 12 ns at 20
Time without a marker while aligned        2,048 core cycles, then alignment is lost
Reserved control code                      taken as a skip word
========================================== ==================================================

4 Fabric interface
==================

4.1 Transfers
-------------

A transfer happens at a rising edge of ``core_clk`` when valid and ready were
both high in the cycle before it. Headers and carriers are independent
in-order streams, and the fabric pairs them. The block never reads a header or
carrier, so their contents are the fabric's own.

No output depends on an input of its own channel in the same cycle. Each ready
output is a flop gated only by the synchronized core reset and by
``fab_link_up``. The block places no rule on the transmit valids. A header or
carrier is taken in every cycle in which its valid and ready are high. On
receive, once ``fab_rx_hdr_valid`` or ``fab_rx_data_valid`` is high, it stays
high with its data unchanged until the transfer, unless ``fab_link_up`` falls.

The capacities seen by the fabric are listed below.

========================= ====================================================== ============================
Store                     Entries                                                Ready low or valid low when
========================= ====================================================== ============================
Transmit header queue     16 headers                                             full
Transmit data buffer      67 carriers, 64 in the macros and 3 in the read stage  full
Receive header queue      32 headers                                             empty
Receive data buffer       64 carriers                                            empty
========================= ====================================================== ============================

Throughput and latency are given in the specification, section 12.

4.2 Link up and discard
-----------------------

``fab_link_up`` rises when the link enters ``UP`` (specification, section 5.2)
and falls at a core reset or when the far end restarts. In every cycle in which
it is low, both ready outputs and both receive valid outputs are low. From the
first cycle in which it is high, the transmit channels are ready while their
store has room.

When ``fab_link_up`` falls, every header and carrier held in the block is
discarded. This covers the transmit header queue, the transmit data buffer,
the replay buffer and both receive stores. The fabric must discard its partial
transfers before ``fab_link_up`` rises again. No header or carrier from before
the fall is delivered at either end afterwards.

5 Register ring
===============

5.1 Frames
----------

The ring carries frames of two words, a command word followed by a data word.
The command word is defined below.

========= ============ ===========================================================
Bits      Field        Values
========= ============ ===========================================================
31:30     operation    ``0`` none, ``1`` write, ``2`` read, ``3`` response
29:24     hop count    nodes still to pass, the addressed node sees 0
23:16     address      register address
15:0      reserved     sent as zero, passed on unchanged
========= ============ ===========================================================

The node handles each incoming frame as shown below. The outgoing frame keeps
the address and bits 15:0 of the command word.

=========================================== ==================================================
Incoming frame                              Outgoing frame
=========================================== ==================================================
Write, hop count 0, address 0x00 to 0x03    Response, hop count 0, the written data
Read, hop count 0, address 0x00 to 0x03     Response, hop count 0, the register's value
Write or read, hop count 0, other address   Response, hop count 0, data zero
Write or read, hop count 1 to 63            Same frame with the hop count decreased by one
Response or operation 0, any hop count      Unchanged
=========================================== ==================================================

5.2 Flow
--------

The node holds at most one frame on its input side and one on its output side.
It takes the two words of a frame one after the other and waits as long as
needed for the data word. The word after a data word is always taken as a
command word. When the output side is empty, the frame is executed and moved
to the output side in one cycle, in which a register write takes effect and a
register read samples its value.

With the output side free and ``ring_out_ready`` high, the timing is as
follows. If the data word is taken at the end of cycle n, ``ring_in_ready`` is
low in cycle n+1, and in cycle n+2 the outgoing command word is valid and
``ring_in_ready`` is high again. A stream of frames therefore passes at one
frame every three ``ring_clk`` cycles. When ``ring_out_ready`` is held low, the
node keeps one frame on its output side, takes one more on its input side and
then holds ``ring_in_ready`` low. Frames leave in the order in which they
arrived. Once ``ring_out_valid`` is high it stays high, with ``ring_out_data``
unchanged, until the word is taken or the ring is reset.

5.3 Registers
-------------

The registers are listed below. Bits not named read as zero and are ignored on
write. A write to a read-only register has no effect.

======== ============ ======= ============== ==============================================
Address  Name         Access  Reset          Content
======== ============ ======= ============== ==============================================
``0x00`` ``ID``       R       ``0x4C4E4B01`` Block identification
``0x01`` ``CONFIG``   R/W     ``0x00000040`` Bits 7:0 retry request interval
``0x02`` ``STATUS``   R/W1C   ``0x00000000`` Sticky events
``0x03`` ``LINK``     R       ``0x00000000`` Link state
======== ============ ======= ============== ==============================================

The retry request interval in ``CONFIG`` counts units of 4 core cycles, so the
reset value gives 256 cycles. The interval is at least 16 units. A smaller
value is stored and read back as written, and the core uses 16.

The ``STATUS`` bits are listed below. A bit is set by its event and cleared by
writing 1 to it.

======== ==========================================================================
Bit      Event
======== ==========================================================================
7:0      Lane N elastic buffer overflow, in bit N
8        Lane alignment lost
9        Flit received with a CRC error, in any link state and in the quiet time
10       Retry request sent
11       Far-end restart seen
======== ==========================================================================

The ``LINK`` bits are listed below.

======== ====================================================================
Bit      State
======== ====================================================================
0        Link up, as ``fab_link_up``
1        Lanes aligned
======== ====================================================================

5.4 Crossing to the core
------------------------

The values of ``CONFIG``, ``STATUS`` and ``LINK`` cross between ``ring_clk``
and ``core_clk`` with the delays below.

============================================= ==================================================
Path                                          Delay
============================================= ==================================================
``CONFIG`` write to the interval in use       before the end of the first cycle in which the
                                              response's command word is valid, unless the
                                              core is in reset
Event to its ``STATUS`` bit                   80 ns at most
Link state to ``LINK``                        40 ns at most
============================================= ==================================================

Release 1.1 and release 1.2 differ only in what happens to the interval
after a reset of one domain. Release 1.2 is release 1.1 with ECO 1 applied.

In release 1.1, ``CONFIG`` reads the value held in the node, which is not
always the interval that the core uses. After a core reset the core returns to
64 units while ``CONFIG`` keeps the value last written. After a ring reset
``CONFIG`` reads ``0x00000040`` while the core keeps the value last written.
Software that needs a known interval after either reset must write ``CONFIG``
again.

In release 1.2, the interval in use always follows ``CONFIG``. The core asks
for the value after its own reset and after a ring reset, and the node answers
with the same request and acknowledge as a write. The ask is low while the core
is in reset and rises at the end of the first cycle after it. It also rises
when the core sees the ring node in reset, and falls when the value is loaded.
No value is loaded while the core sees the ring node in reset, because with
``ring_clk`` stopped the node keeps its power-up state, and the node sends its
reset value once the reset ends. Every transfer carries the value that
``CONFIG`` reads at that time, so a transfer that turns out to be unneeded
changes nothing. After a core reset the link takes no far-end flit until the
value is loaded (specification, section 5.2), so ``fab_link_up`` never rises
with the default in use. Skip words and then Init flits with acknowledge 0 are
sent after the reset as in release 1.1, and neither end can enter ``UP``
before a far-end Init has been taken.

The cases are listed below. A bound counts from the first cycle after the
reset named (section 6.1), in ``ring_clk`` cycles (R) and ``core_clk`` cycles
(C), and includes 1 ns of wire for each crossing between the two clocks, the
bound that the constraints set on it. The ``CONFIG`` write delay is the one
given in the table above.

.. list-table::
   :header-rows: 1
   :widths: 24 22 30 24

   * - Case
     - Release 1.1
     - Release 1.2
     - Bound in release 1.2
   * - Core reset alone, ``CONFIG`` last written with V
     - 64 units until the next write
     - V, loaded before the link can come up
     - 4 R + 5 C + 2 ns (47 ns at the nominal clocks, inside the 128-cycle
       quiet time)
   * - Ring reset alone
     - The value last written, while ``CONFIG`` reads 64
     - 64 units
     - 3 R + 4 C + 1 ns from the first ``ring_clk`` cycle after the reset
   * - Both resets, together or overlapping
     - 64 units, while ``CONFIG`` reads 64
     - 64 units
     - 64 units from the end of the core reset. The value is sent again
       after the later reset to end, within the bound of that reset's row,
       and is the same.
   * - ``CONFIG`` written while a transfer after a reset is running
     - Not applicable
     - The written value, never an older one
     - The write waits on the input side until the transfer's acknowledge has
       fallen, at most 9 R after the transfer's request rose, and then has the
       write delay
   * - ``CONFIG`` written during a long core reset
     - The written value after the reset. The ring is not stopped by one
       write.
     - As release 1.1
     - 3 C after the core reset
   * - Core reset ends while the ring node is in reset
     - 64 units
     - 64 units. The link comes up without waiting for the ring node.
     - The node sends 64 again within the ring reset's bound

The link does not wait for a ring node that is in reset, because the ring reset
can be held for any length of time and returns ``CONFIG`` to ``0x00000040``,
which is exactly the value the core holds after its own reset. The core treats
the node as in reset from two or three core cycles after the node's
synchronized reset asserts until two or three core cycles after it is
released. The quiet time ends once and does not start again before the next
core reset, so a ring reset while the link is up never restarts the link.

In release 1.2, ``ring_clk`` must run whenever the core reset ends while the
ring node is out of reset. With ``ring_clk`` stopped, the ask cannot cross and
the link stays in its quiet time until the clock starts. Release 1.1 had no such
condition.

Several events of one kind closer together than the crossing delay set their
bit once. An event is recorded even if ``STATUS`` was cleared while the
previous one was still crossing.

6 Resets
========

6.1 Release
-----------

A synchronized reset is released at the second rising edge of its clock after
the reset input rises, or the third if the input rises within the
synchronizer's setup window. The first cycle after a reset is the cycle that
follows that edge. In it every flop of the domain still holds its reset value.

6.2 Core reset
--------------

The ports behave as follows while ``core_rst_n`` is low and in the first cycle
after it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - During the reset
     - First cycle after
   * - ``fab_tx_hdr_ready``, ``fab_tx_data_ready``
     - Low as soon as ``core_rst_n`` falls, with no clock edge
     - Low, because ``fab_link_up`` is low
   * - ``fab_rx_hdr_valid``, ``fab_rx_data_valid``
     - Low from the first ``core_clk`` edge
     - Low
   * - ``fab_link_up``
     - Low from the first ``core_clk`` edge
     - Low
   * - ``phy_tx_dataN``, ``phy_tx_ctlN``
     - Skip words (flag high, ``0x0000001C``) from the first ``core_clk`` edge
     - Skip words
   * - ``phy_rx_dataN``, ``phy_rx_ctlN``
     - Ignored, and the words are lost
     - Ignored until the release has crossed into the lane clock domain, two
       or three lane clock cycles later
   * - Ring ports
     - Unaffected
     - Unaffected

After the first cycle, every lane keeps sending skip words until a marker is
sent on all lanes in the same word cycle. The group that follows starts with
Init flits, and the link restarts as given in the specification, section 5.2.
``fab_link_up`` rises when the handshake completes. A header or carrier that
the fabric takes at the first ``core_clk`` edge of the reset was in flight when
the reset began, and the fabric must discard it with its partial transfers.

The core reset clears ``LINK`` within 40 ns. ``STATUS`` and ``CONFIG`` are
kept. A core reset records no event in ``STATUS``. In release 1.1 the core
reset returns the retry request interval to 64 units. In release 1.2 the core
loads the value of ``CONFIG`` again after the reset (section 5.4).

6.3 Lane reset
--------------

While ``rx_rst_nN`` is low, lane N's words are lost and the lanes lose
alignment, which ``STATUS`` bit 8 records and ``LINK`` bit 1 shows. The lane's
copy of the core reset is held with it and released two lane clock cycles
later, so the words are written again from the third lane clock cycle after
the reset. The receiver discards
flits until the lanes align again at the next marker on all lanes, and then
recovers the lost flits by retry (specification, section 5.5). The link stays
up, ``fab_link_up`` stays high, and the fabric and transmit ports keep running.
No header or carrier is lost.

6.4 Ring reset
--------------

While ``ring_rst_n`` is low, ``ring_in_ready`` is low as soon as the reset
input falls, with no clock edge, and ``ring_out_valid`` is low from the first
``ring_clk`` edge. Any frame held in the node is lost, including one whose
command word has already left. ``STATUS`` returns to zero and ``CONFIG`` to
``0x00000040``. In release 1.1 the core keeps its interval, and in release
1.2 it takes 64 units (section 5.4). Events that
occur during the reset, or within three core cycles after it, are not
recorded. The fabric and PHY ports are unaffected.

In the first cycle after the reset ``ring_in_ready`` is high and
``ring_out_valid`` is low, so a word offered in that cycle is taken at its end.
That word is taken as a command word. A ring reset must therefore reach every
node of the ring together, because a neighbour that is not reset would be left
part-way through a frame.

7 Concurrent requests
=====================

The outcome wherever two requests meet on one register, store or stream is
given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Ring write to ``CONFIG`` while the previous ``CONFIG`` handshake is still running
     - The frame waits on the input side until the core's acknowledge has fallen, with ``ring_in_ready`` low, and then executes. The core uses both values in order.
   * - Ring writes to ``CONFIG`` while the core is held in reset
     - The first write executes and the core loads its value when the reset ends. A second write waits until then, which stops the ring for the length of the core reset.
   * - Core reset during a ``CONFIG`` handshake
     - Release 1.1: the interval in use ends as either 64 units or the written value, and software should write ``CONFIG`` again after a core reset. Release 1.2: the written value, loaded after the reset as in section 5.4.
   * - Ring reset during a ``CONFIG`` handshake
     - Release 1.1: the core keeps the written value or the previous one, and loads the written value whenever its request was high for a ``ring_clk`` cycle before the reset. Release 1.2: 64 units, sent after the ring reset. In both, a frame not yet executed is lost with no effect.
   * - Ring write to ``CONFIG`` in the cycle in which the node would answer the core's ask (release 1.2)
     - The write executes and its request carries the written value, which serves both.
   * - Core reset while the ring node is in reset (release 1.2)
     - The link comes up on 64 units without waiting for the ring node, and loads 64 again when the ring reset ends.
   * - ``CONFIG`` lowered, by a write or in release 1.2 by a reset, below the time already spent in a running retry wait
     - The retry timer is 10 bits wide and passes the new value only after it wraps, so the next retry request comes up to 1,024 core cycles later than the new value alone gives. The requests after it are spaced by the new value.
   * - Core reset asserted again while the core's ask is still crossing, within 4 R + 5 C of the previous core reset (release 1.2)
     - The node can open a request for the ask while the core is in reset. A ``CONFIG`` write during that reset then waits on the input side until the core reset ends, as a second write does in release 1.1, and the core loads the written value.
   * - ``STATUS`` W1C write in the same ``ring_clk`` cycle as a new event on that bit
     - The event wins and the bit stays set.
   * - ``STATUS`` read in the same ``ring_clk`` cycle as a new event
     - The read returns the bit as it was before the event. The bit is set afterwards.
   * - Fabric header and carrier in the same cycle
     - Both are taken. They can leave in the same flit or in different flits, and each stream keeps its order.
   * - ``fab_link_up`` falls at the edge that ends a cycle with a fabric transfer
     - The transfer completes. On transmit the header or carrier is discarded with everything else held. On receive the fabric has it and treats it as a partial transfer. No transfer happens in a cycle in which ``fab_link_up`` is low.
   * - Retry request from the far end during a replay
     - The replay restarts from the requested sequence number with a new replay start (specification, section 5.6). A request whose acknowledgement is outside the window is ignored.
   * - Two headers and a carrier committed in the same cycle as the fabric drains one
     - All three commits and the drain are carried out. The fabric takes the oldest entry, and the new entries are valid at the port no earlier than the next cycle. Credits keep every store within its capacity.
   * - Several flits due in one flit slot
     - The priority of the specification, section 5.7, decides.
