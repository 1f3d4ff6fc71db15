.. ============================================================================
.. interface.rst
.. Dedza-DFR specification: link format, ports and registers
.. ============================================================================

=============================================
Dedza-DFR deframer: interface specification
=============================================

1. Design
=========

Dedza-DFR receives the four cable links of a 64-element ultrasound probe,
two lanes a link, and delivers the 64 receive channels as one 768-bit word
with a strobe. Each link is decoded by one copy of the partition
``dfr_link``. The top ``dfr_top`` holds the four partitions, the
transmit-event aligner, the sample register, the AXI4-Lite registers and the
test access port. The structure, the floorplan, the clocks and the budgets
are given in the design specification.

1.1 Conventions
---------------

Bit 0 of a lane word is the earliest bit on the line. An edge is a rising
edge of ``clk`` unless another clock is named. A pulse is high for one
``clk`` cycle. A signal is sampled at an edge when its value just before the
edge is taken. Link ``L`` (0 to 3) carries lanes ``2L`` and ``2L+1`` of the
top, which are lane ``j`` = 0 and 1 of its partition.

1.2 Revisions
-------------

The releases of the design are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Content
   * - 1.1
     - first signed-off release
   * - 1.2
     - release 1.1 with ECO 1, a per-link disable of the transmit-event
       aligner, applied as a patch to the RTL and to the layout of release
       1.1
   * - 2.0
     - the function of release 1.2 exactly, with ECO 1 part of the source.
       Both levels have a new base layout that contains spare cells for
       later metal-only changes. The ports, the registers and their
       behaviour are those of release 1.2. Two points that release 1.2 left
       open or gave wrongly are now specified from the RTL: the commit edge
       of a CONTROL write (section 4.4) and the ``link_fault`` cycles of a
       lock loss (section 3.4).
   * - 2.1
     - release 2.0 with ECO 2, a correction limit in the partition
       (LINK_CONFIG bit 7), made on the layout of release 2.0 with its
       spare cells and wiring alone
   * - 3.0
     - the function of release 2.1 with ECO 2 part of the source, and three
       faults of the RTL mended: the event time-out counts from the
       partitions' ``event_ready`` (sections 3.2 and 4.6), each link's
       ``bist_fail`` is sampled into ``tck`` after its ``bist_done``
       (section 4.7), and both resets reach the register crossing only at
       clock edges (sections 5.2 and 5.3). Both levels have a new base
       layout. The partition has one more port, ``event_ready``, and a
       partition register read takes two ``clk`` cycles longer
   * - 3.1
     - the function of release 3.0 with three faults of the RTL mended: the
       event time-out counter runs from ``event_ready`` in every state of
       the aligner, so an arming after the early links' ``event_ready``
       still times out before an overflow (section 4.6); the register
       chain and both halves of the register crossing are cleared after
       every reset, also a pulse between two clock edges and in SCAN_MODE
       (sections 5.3 and 5.6); and the AXI ports keep their reset values
       until the AXI half has been cleared, so the ready signals rise at
       the fifth ``axi_clk`` edge after ``s_axi_aresetn`` rises (section
       5.3). The partition's ports, function and registers are those of
       release 3.0. Both levels have a new base layout
   * - 3.2
     - the function of release 3.1 with the event time-out timed from
       each wait's own event frames, so a wait armed while event frames of
       an earlier event still wait no longer takes over their count
       (section 4.6). The partition is that of release 3.1, and the top
       has a new layout

ECO 1 changed the behaviour of release 1.1 as given in the following
table, with the section that specifies it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Release 1.1
     - Section
   * - CONTROL bits 7:4
     - read 0, writes ignored
     - section 4.4
   * - ALIGN_STATUS bits 11:8
     - read 0
     - section 4.4
   * - links that take part in alignment
     - all four
     - section 4.6
   * - tx_event in idle or aligned
     - arms the aligner unless a link_fault wins
     - section 4.6
   * - link_fault in the aligner
     - a link_fault of any link ends armed and aligned and blocks arming
     - section 4.6
   * - IRQ_STATUS bit 3
     - set by a link_fault of any link
     - section 4.5
   * - DROPPED_FRAMES
     - counts the dropped frames of all links
     - section 4.6
   * - channels of a set
     - as received, or zero for a frame with frame_error when blanking is
       enabled
     - section 4.6

With LINK_DISABLE left at 0000, its reset value, the design behaves as
release 1.1 cycle for cycle. Software written for release 1.1 must
therefore write CONTROL bits 7:4 as 0.

With CORRECTION_LIMIT left at 0, its reset value, release 2.1 behaves as
release 2.0 cycle for cycle. Software written for release 2.0 must
therefore write LINK_CONFIG bit 7 as 0.

2. Link format
==============

2.1 Lane words and blocks
-------------------------

Each lane delivers 32 line bits a core cycle. If the bits of a lane
are numbered in line order from 0, lane word ``w`` carries bits ``32w`` to
``32w+31``, and bit ``32w+j`` is on ``laneN_data[j]``.

The line of a lane is a sequence of 66-bit blocks without gaps. Block bit 0
is sent first. Bits 1:0 are the sync header and bits 65:2 the payload, so
payload bit ``i`` is block bit ``i+2`` and payload bit 0 is sent first.
Payload byte ``k`` is payload bits ``8k+7`` to ``8k``. A block boundary has
no fixed place in the lane word, and the receiver finds it by block lock.

2.2 Sync header and block lock
------------------------------

The sync header takes the values of the following table. Bit 0 of the
header is sent first.

==============  ==============  ===============
Block bit 0     Block bit 1     Meaning
==============  ==============  ===============
0               1               data block
1               0               control block
0               0               invalid header
1               1               invalid header
==============  ==============  ===============

Block lock follows IEEE 802.3 clause 49. While unlocked, the lane tests one
candidate boundary. 64 valid headers in a row give lock. An invalid header
restarts the count and slips the boundary by one bit. While locked, 16
invalid headers within a window of 64 headers drop lock. The window starts
when lock is gained and restarts after 64 headers.

Blocks leave the lane unit only while the lane is locked. The first block
passed is the one after the 64th valid header, and the block whose header
drops lock is not passed. Every invalid header while locked is counted in
HEADER_ERRORS, the one that drops lock included. A lock loss is counted in
LOCK_LOSSES, restarts the deskew and raises ``link_fault`` twice
(section 3.4).

2.3 Scrambler
-------------

The payload of each block, control and IDLE blocks included, is scrambled
by a self-synchronous scrambler with the polynomial x^58 + x^39 + 1. The
scrambler runs over payload bits only and continues from block to block.
Sync headers are not scrambled and do not advance it. With ``n`` counting
payload bits in line order, the transmitter sends
``s[n] = p[n] ^ s[n-39] ^ s[n-58]`` and the receiver recovers
``p[n] = s[n] ^ s[n-39] ^ s[n-58]``.

The transmitter may start from any state. The receiver descrambles all
blocks, also before lock, so its output is correct once 58 payload bits have
passed. Lock takes 64 blocks, which hides the start.

2.4 Control blocks
------------------

After descrambling, payload byte 0 of a control block is its type. The
types and the other payload bytes are given in the following table. The
codes are at least four bits apart from each other.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Type
     - Code
     - Payload bytes 1 to 7
   * - Alignment marker (AM)
     - 0x78
     - byte 1 lane number ``2L+j``, byte 2 marker count, bytes 3 to 7 0x00
   * - IDLE
     - 0x1E
     - 0x00
   * - EVENT
     - 0xE1
     - 0x00
   * - PAD
     - 0x87
     - 0x00

As an example, the AM of lane 1 of link 2 with marker count 0x2A has the
payload 0x0000_0000_002A_0578 before scrambling, written as a 64-bit number
with payload bit 0 as its least significant bit.

2.5 Classification at the receiver
----------------------------------

A block is a control block of a type only when its header is 10 (bit 0 set)
and its byte 0 equals that type's code. The other bytes are not checked,
except that bytes 1 and 2 of an AM are read. Every other block is stored as
a data block. This includes a block with a data header, a block with an
invalid header and a control block with an unknown type. A header error on
a data block therefore costs at most symbol errors, which the code
corrects. A header error on an EVENT or PAD turns it into a data block,
which the 744-block check at the next AM reports (section 2.7). A header
error on an AM of an aligned link is reported twice, by the slot check when
the reader reaches the AM's slot and by the 744-block check at that lane's
next AM. IDLE blocks are dropped in the lane unit.

2.6 Striping and block slots
----------------------------

Data block ``n`` of the link, counted from 0 after each AM, is sent on lane
``n mod 2``. The two lanes are sent in step, in block slots. A slot carries
either data blocks ``2k`` (lane 0) and ``2k+1`` (lane 1) or one control
block on both lanes (AM, IDLE, EVENT or PAD). A control slot therefore
always follows an even number of data blocks since the AM. The lanes may
arrive skewed against each other by up to 64 blocks (section 7).

2.7 Alignment markers
---------------------

Each lane sends an AM after each 744 data blocks on that lane, which is
1,488 link data blocks or 48 codewords. The marker count increases by one,
modulo 256, from each AM to the next and is equal on both lanes.

The receiver checks each AM as follows:

* Byte 1 must equal ``2L+j``. An AM with another lane number is a marker
  error and is not stored.
* A lane must have received 744 data blocks since its previous AM. The first
  AM after lock is not checked.
* The deskew aligns when both lanes hold a stored AM with equal marker
  counts. While aligned, the AMs of the two lanes must fall on the same
  block slot and carry equal counts.

A failed check is a marker error. It is counted in MARKER_ERRORS, restarts
the deskew and pulses ``link_fault``. An error on both lanes in one cycle is
counted once. The receiver does not check that the count increases by one
or that bytes 3 to 7 are zero.

A stored AM is dropped when its partner has not arrived within
LINK_CONFIG[6:0] data blocks of its own lane (96 by default). A deskew
restart drops the AMs stored before it. An AM that fails only the 744-block
check is stored and starts the new pairing if the other lane's AM of that
marker arrives in the same cycle or later, within the age limit, so the
period after it is decoded. Otherwise, and after a failed slot or count
check or a wrong lane number, pairing waits for the next AM on both lanes
and frames resume in a later marker period.

A restart discards the blocks in the deskew store and the block pairs still
on their way to the codeword buffer, so a codeword whose last block pair has
not reached the buffer is lost. A marker error at an AM therefore also loses
the codeword just before that AM.

2.8 Codewords
-------------

A codeword is 31 link data blocks, which is 248 symbols. The first link
data block after an AM starts a codeword. Symbol ``k`` of a block is payload
bits ``8k+7`` to ``8k``, and bit ``8k`` is its least significant bit (the
coefficient of alpha^0). Symbols are numbered in transmission order by
``n = 8b + k``, with ``b`` the block number in the codeword, and symbol
``n`` is the coefficient of x^(247-n). The first symbol sent is therefore
the highest-degree coefficient. Blocks 0 to 28 carry the message (symbols 0
to 231), and blocks 29 and 30 carry the 16 parity symbols.

The code is RS(248,232), shortened from RS(255,239) over GF(2^8) with the
field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. Its
generator is g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^15), and it
corrects up to t = 8 symbol errors. The code is systematic. With m(x) the
sum of message symbol ``n`` times x^(231-n), the parity is
m(x) x^16 mod g(x), and parity symbol ``232+i`` is its coefficient of
x^(15-i).

The generator's coefficients are given in the following table, from g15 to
g0, with g16 = 0x01.

====================  ==================================================
Coefficients          Value
====================  ==================================================
g15 to g8             0x3B 0x0D 0x68 0xBD 0x44 0xD1 0x1E 0x08
g7 to g0              0xA3 0x41 0x29 0xE5 0x62 0x32 0x24 0x3B
====================  ==================================================

Two messages serve as checks of bit and symbol order. A message of 231
zero symbols followed by 0x01 has the parity symbols g15 to g0 in
transmission order. The message whose symbol ``n`` is ``n`` (0 to 231) has
the parity 0x5D 0xFE 0xD8 0x7E 0x4A 0xDB 0x9C 0xBC 0x93 0xD5 0xD4 0xB3
0x0A 0x5C 0xE0 0x23.

A codeword is uncorrectable when the degree of its error locator is above
8, when the number of roots found in positions 0 to 247 differs from it, or
when an error value is 0. With CORRECTION_LIMIT set (section 3.8), a
codeword whose error locator has degree 8 is uncorrectable too, so that at
most seven symbol errors are corrected. The payload blocks of an
uncorrectable codeword are delivered as received, with ``frame_error`` set
on the frames that hold them.

2.9 Frames and channels
-----------------------

A frame is 192 bits, made of three payload blocks. The first block of a
frame is frame bits 63:0, the second bits 127:64 and the third bits
191:128. Channel ``k`` (0 to 15) of the link is frame bits ``12k+11`` to
``12k``.

Frames run across codeword boundaries, and parity blocks are skipped. A
frame starts at the first payload block after an AM and at payload block 0
of the codeword after a padded codeword (section 2.11). A marker period
without padding carries 48 x 29 = 1,392 payload blocks, which is 464
frames, so the frames end at the next AM. Payload blocks left after the
last whole frame before an AM can only occur after a PAD, and the receiver
discards them. The receiver also starts a new frame at an EVENT, which the
transmitter places between frames, so a clean stream is not changed by it.

2.10 EVENT
----------

An EVENT is sent only between frames, and never between payload block 28
and the parity blocks. It marks the next frame to start as the link's first
post-event frame, which leaves the partition with ``frame_event`` = 1. Like
any control block, it occupies one block slot on both lanes.

At most one EVENT is sent in a codeword, because a codeword slot keeps one
event position. Transmit events of the beamformer are many codewords apart,
so the rule costs nothing. If a second EVENT arrives in the same codeword,
only the later one marks a frame.

A slot that carries EVENT on one lane and IDLE on the other is a fault of
the transmitter, which the receiver does not report. The EVENT marks the
next data block of its own lane, and the receiver starts a new frame at the
marked block. With ``n`` the first link data block after the slot, which is
on lane 0, the marked block is given in the following table.

==============  ==============  ==============
Lane 0          Lane 1          Marked block
==============  ==============  ==============
EVENT           EVENT           ``n``
EVENT           IDLE            ``n``
IDLE            EVENT           ``n+1``
==============  ==============  ==============

When the marked block is not the first block of a frame of the sender, the
blocks of the frame in progress are discarded, and the frames start one
block late until the next restart at an AM, a PAD or an EVENT on both
lanes. When block ``n+1`` is a parity block, the first payload block of the
next codeword is marked instead. No counter, ``link_fault`` or IRQ_STATUS
bit shows the fault. The top testbench sends an EVENT on lane 1 alone one
block ahead of a frame boundary, so that block ``n+1`` starts the event
frame.

2.11 PAD and IDLE
-----------------

Before the transmitter idles, it completes the codeword that holds its last
real payload block. It sends a PAD between frames, so that the last real
frame is complete, then data blocks of zero payload up to payload block
28, then the
two parity blocks computed over the whole codeword. The receiver decodes
that codeword and discards its payload blocks from the PAD on. The next
frame starts at payload block 0 of the next codeword. A PAD is not sent
when the codeword holds no real payload block yet, or when it is full and
needs no padding.

IDLE slots are sent only between codewords, and only where a codeword ends
at a slot boundary. That is after a codeword with an odd number in its
marker period (codewords numbered from 0 at the AM), and before the first
AM. After a PAD, the frames line up with the next AM only when the padded
codeword's number leaves 2 when divided by 3. The transmitter of the
testbenches pads only codewords whose number leaves 5 when divided by 6,
which meets both conditions.

2.12 Line rate
--------------

With no IDLE slots, each lane sends 745 blocks in a marker period, which is
49,170 bits or 1,536.56 cycles. A link then carries one frame per 3.312
cycles and one codeword per 32.01 cycles. The rates are derived in the
design specification, section 2.1.

3. Partition ``dfr_link``
=========================

3.1 Ports
---------

The partition has the ports of the following table. All ports except
``rst_n`` are synchronous to ``clk``. Edge N is the north edge, toward the top's band, and edge S the
south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 6 59

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - clk
     - in
     - 1
     - N
     - core clock, pin above the logic column
   * - rst_n
     - in
     - 1
     - N
     - core reset, asserted asynchronously, released through the
       partition's own synchronizer
   * - rst_done
     - out
     - 1
     - N
     - 1 when the partition is out of reset
   * - lane0_data, lane1_data
     - in
     - 32 each
     - S
     - lanes ``2L`` and ``2L+1`` of the top
   * - frame_data
     - out
     - 192
     - N
     - frame, from a register
   * - frame_valid
     - out
     - 1
     - N
     - a frame is on frame_data, from a register
   * - frame_event
     - out
     - 1
     - N
     - the frame is the link's first post-event frame
   * - frame_error
     - out
     - 1
     - N
     - the frame holds a block of an uncorrectable codeword
   * - frame_ready
     - in
     - 1
     - N
     - the top accepts a frame
   * - event_ready
     - out
     - 1
     - N
     - a decoded event frame waits in the codeword buffer, from a register
   * - link_fault
     - out
     - 1
     - N
     - a pulse for a deskew restart, a marker error or a codeword buffer
       overflow, and two for a lock loss (section 3.4)
   * - cfg_valid
     - in
     - 1
     - N
     - register request, pulse
   * - cfg_write
     - in
     - 1
     - N
     - 1 write, 0 read
   * - cfg_addr
     - in
     - 4
     - N
     - register index
   * - cfg_wdata
     - in
     - 32
     - N
     - write data
   * - cfg_ack
     - out
     - 1
     - N
     - end of the request, pulse
   * - cfg_rdata
     - out
     - 32
     - N
     - read data, valid with cfg_ack, 0 for writes
   * - link_id
     - in
     - 2
     - N
     - link number ``L``, tied at the top
   * - scan_en
     - in
     - 1
     - N
     - scan shift enable
   * - test_mode
     - in
     - 1
     - N
     - 1 in scan modes
   * - scan_in
     - in
     - 4
     - N
     - scan chain inputs
   * - scan_out
     - out
     - 4
     - N
     - scan chain outputs, tied to 0 in the RTL and connected by scan
       insertion
   * - bist_run
     - in
     - 1
     - N
     - level, runs the memory BIST and holds the data path in reset
   * - bist_done
     - out
     - 1
     - N
     - the March test has finished
   * - bist_fail
     - out
     - 1
     - N
     - an SRAM failed, valid with bist_done

3.2 Frame bus
-------------

A frame is transferred at an edge at which ``frame_valid`` and
``frame_ready`` are both 1. ``frame_valid`` may rise in any cycle. Once
high, it stays high with the same ``frame_data``, ``frame_event`` and
``frame_error`` until a transfer. ``frame_ready`` may change in any cycle.
``frame_data`` and the two flags are not defined while ``frame_valid`` is 0.

Frames leave in the order in which they were sent. Their data is the
corrected payload, or the received payload for an uncorrectable codeword,
which includes a codeword of eight symbol errors while CORRECTION_LIMIT is
set (section 3.8). With ``frame_ready`` held at
1, the partition keeps up with the line and delivers a backlog at up to one
frame in 3 cycles. While ``frame_ready`` is 0, decoded codewords wait in
the codeword buffer. A codeword that finds no free slot is dropped, counted
in OVERFLOWS and signalled on ``link_fault``. Frames delivered after an
overflow are not defined until the first frame after the next AM.

``event_ready`` rises when the link's event frame would be three edges from
its transfer if no frame waited ahead of it and ``frame_ready`` were 1,
which is a fixed time after the event codeword is decoded. Frames that wait
ahead of the event frame delay its transfer but not ``event_ready``. It
falls at the edge of the transfer of the last event frame decoded. When the
list of a further event codeword completes while an event frame waits,
``event_ready`` is 0 from then until that codeword's event frame would be
three edges from its transfer in the same way. It is 0 while the data
path is in reset or in the BIST hold. The top counts its event time-out
from it (section 4.6).

``frame_valid`` falls without a transfer only when the data path enters
reset (section 5.1) or the BIST hold (section 5.5). The top clears its
frame FIFO at the same time.

3.3 Register bus
----------------

A request is a ``cfg_valid`` pulse with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``, which are sampled at the edge at which ``cfg_valid`` is 1.
The partition ends each request with one ``cfg_ack`` pulse, 1 to 3 cycles
after ``cfg_valid``. The implementation answers after 2 cycles.
``cfg_rdata`` is valid in the ``cfg_ack`` cycle and is 0 for writes and in
all other cycles. A write has taken effect by the ``cfg_ack`` cycle.

The top issues a new request only after the previous one has been
acknowledged, and issues none while ``rst_done`` is 0. A request sent while
the partition is in reset is lost without an acknowledge.

3.4 Fault, status and identity
------------------------------

``link_fault`` is high for one cycle for each of these events: a lock loss
on either lane, a deskew restart (any cause), a marker error and a
codeword buffer overflow. A marker error also restarts the deskew, and both
fall in the same cycle, so a marker error gives one cycle. A lock loss gives
two cycles, one for the lock loss and one for the deskew restart that it
causes, with a cycle between them.

For a failed 744-block or lane-number check, let ``m`` be the edge that
samples, at ``laneN_data``, the lane word holding the last bit of the
failing AM. ``link_fault`` is then high after edge m+5. For a failed slot
or count check, let ``m`` be the edge that samples the later lane's word
holding the last bit of the first data block after its AM (for a lane whose
AM is missing, the block in the AM's place). ``link_fault`` is then high
after edge m+6.

Let ``l`` be the edge at which the lane registers its lock loss, which is
two edges after the edge that samples, at ``laneN_data``, the lane word
holding the last bit of the block whose header drops lock. ``link_fault``
is then high after edges l+1 and l+3, and it is low after edge l+2 unless
another event falls there. Events close together can give cycles that
adjoin or coincide, for example lock losses of both lanes at one edge,
which give the same two cycles. The top treats each cycle with
``link_fault`` high as a fault.

``rst_done`` falls when ``rst_n`` is asserted, without a clock edge, and
rises at the third edge after ``rst_n`` is released. In test mode it rises
at the first edge. ``link_id`` must be static and gives the expected AM lane
numbers ``2L`` and ``2L+1`` and LINK_STATUS[25:24].

3.5 Memory BIST
---------------

``bist_run`` is a level. When it rises, the data path (lane units, deskew,
decoder and codeword buffer) enters reset two cycles later and the engine
runs March C- on the four SRAMs in parallel: up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0, up r0. The background 0 is the word 0x0000_0000 and
1 is 0xFFFF_FFFF. Port A writes and port B reads. Both ports of each SRAM
are idle in the cycle before and the cycle after BIST_EN changes.

``bist_done`` rises about 1,550 cycles after ``bist_run`` (1,548 in the
``bist`` run of the partition testbench) and ``bist_fail`` is 1 with it if
any read differed from the expected word. Both hold until ``bist_run``
falls and clear two cycles later. If ``bist_run`` falls before the test
ends, the test stops and ``bist_done`` stays 0. When ``bist_run`` falls, the
data path leaves reset through its synchronizer and each lane starts again
from block lock. LINK_CONFIG and the counters of section 3.6 are not
reset by BIST.

3.6 Register map
----------------

The partition's registers are given in the following table, by
``cfg_addr``. Counters are 32 bits wide and saturate at 0xFFFF_FFFF. Writes
to read-only indexes are ignored, and all requests are acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 6 18 10 12 54

   * - Index
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - LINK_STATUS
     - RO
     - link_id in bits 25:24, else 0
     - bit 0 lane 0 locked, bit 1 lane 1 locked, bit 2 deskew aligned,
       bits 5:3 slots holding decoded codewords (0 to 7, saturating),
       bits 15:8 lane number of the last AM received on lane 0, also of one
       that failed its checks, bits 23:16 the same on lane 1, bits 25:24
       link_id
   * - 1
     - LINK_CONFIG
     - RW
     - 0x0000_0060
     - bits 6:0 AM age limit in data blocks of a lane (default 96), bit 7
       CORRECTION_LIMIT (section 3.8), bits 31:8 read 0
   * - 2
     - CODEWORDS
     - RO counter
     - 0
     - codewords decoded, uncorrectable ones included
   * - 3
     - CORRECTED
     - RO counter
     - 0
     - symbols corrected in correctable codewords, none for a codeword
       flagged by CORRECTION_LIMIT
   * - 4
     - UNCORRECTABLE
     - RO counter
     - 0
     - codewords flagged uncorrectable, those flagged by CORRECTION_LIMIT
       included
   * - 5
     - LOCK_LOSSES
     - RO counter
     - 0
     - lock losses, either lane
   * - 6
     - DESKEW_RESTARTS
     - RO counter
     - 0
     - deskew restarts, any cause (lock loss, marker error, deskew store
       full, too many stored EVENT and PAD blocks)
   * - 7
     - OVERFLOWS
     - RO counter
     - 0
     - codewords dropped because no slot was free
   * - 8
     - HEADER_ERRORS
     - RO counter
     - 0
     - invalid headers while locked, either lane
   * - 9
     - MARKER_ERRORS
     - RO counter
     - 0
     - 744-block check failed, AM lane number not ``2L+j``, or AMs of the
       two lanes not in one slot or with unequal counts while aligned
   * - 10
     - FRAMES
     - RO counter
     - 0
     - frames transferred
   * - 11
     - COUNTER_CLEAR
     - WO
     - none
     - a write clears the counters whose bit is 1 (bit ``k`` clears index
       ``k+2``), reads 0
   * - 12 to 15
     - none
     - none
     - 0
     - read 0, writes ignored

LINK_STATUS shows the state of the data path and is cleared with it by a
reset or by BIST. LOCK_LOSSES and HEADER_ERRORS can add two in one cycle.

3.7 Decode latency
------------------

The decode latency of codeword ``c`` runs from the edge at which the lane
word that carries the last bit of its two parity blocks is sampled (on the
later lane) to the edge at which the first frame holding a payload block of
``c`` is transferred, with ``frame_ready`` held at 1. The limit is 64
cycles. The partition testbench prints the largest value over its workload
as ``FIGURE decode_latency_cycles N``.

3.8 Correction limit
--------------------

CORRECTION_LIMIT is LINK_CONFIG bit 7. It is set to 0 by the partition's
reset and kept through BIST, like bits 6:0. While it is 0 the decoder
corrects up to eight symbol errors. While it is 1, a codeword whose error
locator has degree 8 is treated exactly as one that the decoder cannot
correct: its frames carry the received payload with ``frame_error`` set, it
is counted in CODEWORDS and UNCORRECTABLE, and it adds nothing to
CORRECTED. Codewords with seven symbol errors or fewer, and codewords that
are uncorrectable for a reason of section 2.8, are decoded as with the bit
at 0. A word with more than eight symbol errors can be decoded as a wrong
codeword. With the bit set, such a word is flagged unless its locator has
degree 7 or less, which is about 7,700 times rarer than degree 8 (design
specification, section 17).

The decoder reads the bit once for each codeword, at edge ``e + 25`` or
``e + 26``, where ``e`` is the codeword's reference edge of section 3.7 (the
phase of the lane words decides which). Let ``a`` be the edge at which the
``cfg_ack`` of a LINK_CONFIG write is sampled as 1. Codewords with
``e >= a - 25`` are decoded with the written value, and codewords with
``e <= a - 27`` with the value before the write. For a codeword with
``e = a - 26`` either value may apply. A codeword dropped for want of a
free slot is not decoded and reads nothing.

4. Top ``dfr_top``
==================

4.1 Ports
---------

The top has the ports of the following table. Edges are those of the
block's outline.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 16 40

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - clk
     - in
     - 1
     - southwest corner
     - core clock, 7.5 ns
   * - axi_clk
     - in
     - 1
     - southwest corner
     - AXI4-Lite clock, 15 ns, clk divided by two
   * - rst_n
     - in
     - 1
     - west
     - core reset
   * - lane0_data to lane7_data
     - in
     - 32 each
     - south
     - lanes, under partition ``L`` = lane / 2
   * - tx_event
     - in
     - 1
     - west
     - transmit event, pulse on clk
   * - sample_data
     - out
     - 768
     - north
     - sample set, channel order west to east
   * - sample_valid
     - out
     - 1
     - north
     - a sample set leaves, pulse
   * - sample_first
     - out
     - 1
     - north
     - first set after an event release, with sample_valid
   * - s_axi_awaddr, s_axi_araddr
     - in
     - 12 each
     - west
     - byte addresses
   * - s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid,
       s_axi_rready
     - in
     - 1 each
     - west
     - handshakes
   * - s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
       s_axi_rvalid
     - out
     - 1 each
     - west
     - handshakes
   * - s_axi_wdata
     - in
     - 32
     - west
     - write data
   * - s_axi_wstrb
     - in
     - 4
     - west
     - write strobes
   * - s_axi_bresp, s_axi_rresp
     - out
     - 2 each
     - west
     - responses
   * - s_axi_rdata
     - out
     - 32
     - west
     - read data
   * - s_axi_aresetn
     - in
     - 1
     - west
     - AXI reset
   * - irq
     - out
     - 1
     - west
     - interrupt, level, on axi_clk
   * - tck, tms, tdi, trst_n
     - in
     - 1 each
     - west
     - test access port
   * - tdo
     - out
     - 1
     - west
     - test data out
   * - scan_en
     - in
     - 1
     - west
     - scan shift enable
   * - scan_in
     - in
     - 20
     - west
     - scan chain inputs
   * - scan_out
     - out
     - 20
     - west
     - scan chain outputs

Partition ``u_linkL`` takes lanes ``2L`` and ``2L+1``, ``scan_in[4L+3:4L]``
and ``scan_out[4L+3:4L]``, and has ``link_id`` = ``L``. The top's own chains
use ``scan_in[19:16]`` and ``scan_out[19:16]``. Port budgets are given in
the integration notes, section 4.

4.2 Sample bus
--------------

A sample set is one frame from each link. Channel ``c`` = ``16L + k`` of the
set is ``sample_data`` bits ``12c+11`` to ``12c``, where ``k`` is the
channel of link ``L``'s frame (section 2.9). ``sample_valid`` is high for one
cycle for each set, and ``sample_first`` is 1 with the first set after an
event release. ``sample_data``, ``sample_valid`` and ``sample_first`` come
from registers next to their pins. ``sample_data`` has no reset and, except
while SCAN_MODE is current, holds its value while ``sample_valid`` is 0. The
bus has no back-pressure.

A set leaves at the rate of the latest link, which is one set per 3.312
cycles on average at line rate.

4.3 AXI4-Lite slave
-------------------

The slave follows AXI4-Lite on ``axi_clk``. It accepts one write and one
read at a time, on independent channels. The address and data of a write
may arrive in either order or together, and the write counts as accepted at
the edge of the later of the two handshakes. ``s_axi_awready`` and
``s_axi_wready`` are high while the slave holds no write address or data,
and stay low from their handshakes to the end of the B handshake.
``s_axi_arready`` is high while no read is held and stays low from its
handshake to the end of the R handshake. Address bits 1:0 are ignored.
Responses are OKAY (0b00) and SLVERR (0b10).

Writes take effect only with ``s_axi_wstrb`` = 0xF. A write with any other
strobe is answered OKAY and ignored. Addresses are decoded as given in the
following table, in order.

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - Address
     - Condition
     - Response
   * - 0x000 to 0x00C
     - always
     - OKAY, writes ignored
   * - 0x010 to 0xFFC
     - RESET_STATUS is not 0x1F
     - SLVERR, read data 0, write ignored
   * - 0x010 to 0x03C, 0x100 to 0x1FC
     - otherwise
     - through the register crossing to the core, OKAY unless the core
       reset ends the access (section 5.2)
   * - 0x040 to 0x0FC, 0x200 to 0xFFC
     - otherwise
     - OKAY, read data 0, write ignored

4.4 Register map
----------------

The AXI4-Lite registers are given in the following table. Registers in the
AXI domain are answered by the slave. Core registers are reached through
the register crossing. Counters are 32 bits wide and saturate at
0xFFFF_FFFF.

.. list-table::
   :header-rows: 1
   :widths: 18 17 9 12 12 32

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - AXI
     - RO
     - 0x4446_5231
     - constant
   * - 0x004
     - RESET_STATUS
     - AXI
     - RO
     - none
     - bit 0 top core out of reset, bits 4:1 rst_done of links 0 to 3
   * - 0x008, 0x00C
     - none
     - AXI
     - none
     - 0
     - read 0, writes ignored
   * - 0x010
     - CONTROL
     - core
     - RW
     - 0
     - bit 0 blanking enable, bits 7:4 LINK_DISABLE (RW, reset 0000), in
       which bit ``4+L`` set to 1 takes link ``L`` out of the aligner's mask
       (section 4.6)
   * - 0x014
     - IRQ_ENABLE
     - core
     - RW
     - 0
     - bits 3:0, as IRQ_STATUS
   * - 0x018
     - IRQ_STATUS
     - core
     - RW1C
     - 0
     - bit 0 event set released, bit 1 time-out, bit 2 alignment ended by a
       link fault, bit 3 link fault of a link whose LINK_DISABLE bit is 0
       (section 4.5)
   * - 0x01C
     - ALIGN_STATUS
     - core
     - RO
     - 0
     - bits 1:0 state (0 idle, 1 armed, 2 aligned), bit ``4+L`` link ``L``
       holding, bits 11:8 EXCLUDED (RO, reset 0000), in which bit ``8+L`` is
       1 while link ``L`` is outside the aligner's mask
   * - 0x020
     - EVENT_TIMEOUT
     - core
     - RW
     - 160
     - bits 15:0 time-out in cycles
   * - 0x024
     - EVENT_SETS
     - core
     - RO counter
     - 0
     - event releases
   * - 0x028
     - TIMEOUTS
     - core
     - RO counter
     - 0
     - time-outs
   * - 0x02C
     - ALIGN_LOSSES
     - core
     - RO counter
     - 0
     - aligned state ended by a link fault
   * - 0x030
     - DROPPED_FRAMES
     - core
     - RO counter
     - 0
     - frames dropped by the aligner, links inside the mask
   * - 0x034
     - COUNTER_CLEAR
     - core
     - WO
     - none
     - bit ``k`` clears the counter at 0x024 + 4k, reads 0
   * - 0x038, 0x03C
     - none
     - core
     - none
     - 0
     - read 0, writes ignored
   * - 0x100 + 0x40L + 4i
     - link ``L`` register ``i``
     - core
     - section 3.6
     - section 3.6
     - partition register ``i`` of link ``L``

Unused bits read 0, and writes to read-only registers
are ignored. CORRECTION_LIMIT of link ``L`` is bit 7 of the register at
0x104 + 0x40L. With it and CONTROL bit 0 set, the channels of a frame from
a codeword with eight symbol errors are replaced by zero (section 4.6).
RESET_STATUS is sampled in the AXI
domain and reads 0x1F once the top's core reset and all four partitions
are out of reset. DROPPED_FRAMES can add up to four in one cycle.

ALIGN_STATUS bits 1:0 and 7:4 come from a register and show the aligner's
state and holding links of the cycle before the one in which the read
reaches the core registers. Bits 11:8 show the mask of that cycle itself.

A write is committed at the edge from which its register holds the written
value. The commit of a write to a core register at 0x010 to 0x03C, such as
CONTROL, is timed from its accept edge ``a``, the ``axi_clk`` edge at which
the later of its address and data handshakes completes (section 4.3).
Every rising edge of ``axi_clk`` is also a rising edge of ``clk``, and the
edges after ``a`` are counted in ``clk`` edges. The write is committed at
edge a+6 when the crossing is free at edge ``a``, and ``s_axi_bvalid``
rises at edge a+10. The crossing is free when every read through the
crossing that was accepted before edge ``a`` has raised ``s_axi_rvalid`` by
edge ``a``, no read is accepted at edge ``a`` and no reset holds the
crossing (sections 5.2 and 5.3). A read that holds the crossing delays the
commit and the response alike, so a commit always comes four ``clk`` edges
before the edge at which ``s_axi_bvalid`` rises.

The aligner reads LINK_DISABLE from the cycle after the commit edge
(section 4.6). Counted from the accept edge of a CONTROL write with the
crossing free, the mask in idle takes the new value at edge a+7, and a
``tx_event`` sampled at edge a+3 or later is decided with it. One sampled at
edge a+2 or earlier is decided with the old value (section 6.3).

4.5 Interrupt
-------------

``irq`` is 1 while a bit is set in both IRQ_STATUS and IRQ_ENABLE. It comes
from a register in the AXI domain. It follows a change of either register after
three ``clk`` cycles and one ``axi_clk`` edge. An IRQ_STATUS bit is set by
its event and cleared by writing 1 to it. Bit 3 is set by any cycle of
``link_fault`` of a link whose LINK_DISABLE bit is 0, in any state, and bits
0 to 2 by the aligner (section 4.6).

Bit 3 tests LINK_DISABLE itself, not the aligner's mask. For a
``link_fault`` high after edge ``f``, it tests LINK_DISABLE as it is after
edge f+2 and is set at edge f+4.

4.6 Transmit-event aligner
--------------------------

The aligner has three states. In idle, the state after reset, each frame
that reaches the head of the FIFO of a link inside the mask is dropped and
counted in DROPPED_FRAMES, and ``sample_valid`` stays 0. ``tx_event`` in
idle or aligned arms the aligner, unless LINK_DISABLE is 1111. In armed,
each link inside the mask drops frames until the frame at its FIFO head has
``frame_event`` = 1, then holds it. When all links inside the mask hold,
their frames leave as one set with ``sample_first`` = 1, the state becomes
aligned, EVENT_SETS counts and IRQ_STATUS bit 0 is set. In aligned, a set
leaves whenever the FIFOs of all links inside the mask hold a frame, and
their head frames are removed together.

The mask selects the links that take part in alignment. Link ``L`` is
outside the mask while ALIGN_STATUS bit ``8+L`` is 1, and inside it
otherwise. A link outside the mask takes no part in alignment. Its frames
and the loads of the mask from LINK_DISABLE (CONTROL bits 7:4) are given
for each state in the following table. The mask is also loaded at each edge
of the BIST hold (section 5.5), and it is kept at every other edge.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - State
     - Link outside the mask
     - Mask at the edge that ends the cycle
   * - idle
     - each frame at the FIFO head dropped, not counted in DROPPED_FRAMES
     - loaded from LINK_DISABLE
   * - armed
     - each frame at the FIFO head dropped, not counted, never held
     - kept
   * - aligned
     - each frame at the FIFO head dropped, also in a cycle in which a set
       leaves, not counted
     - kept, loaded from LINK_DISABLE in a cycle that arms

A LINK_DISABLE write in armed or aligned therefore takes effect in the
aligner at the next arming, or once the state has become idle. The mask is
empty when all four links are outside it, which can happen only in idle,
because an arming needs LINK_DISABLE other than 1111 and loads that value.
No set leaves with an empty mask.

A link outside the mask never holds, so its ALIGN_STATUS holding bit is 0.
The aligner ignores its ``link_fault`` in every state. IRQ_STATUS bit 3
follows section 4.5.

Each rise of a link's ``event_ready`` that the aligner sees (section 3.2,
taken through two registers) is one event frame of the link, and the
link's event frames are taken from its FIFO head in the order of their
rises. An event frame is pending from the cycle in which the aligner sees
its rise until the cycle in which the aligner takes an event frame of the
link from the head of its FIFO, dropped or in a set. ``event_ready``
falling before that does not end it. An event frame in the FIFO is
pending until it is taken, also one for which the partition gave no rise
of its own. A ``link_fault`` of the link and the BIST hold end every
pending event frame of the link.

The age of a pending event frame is 0 in the cycle of its rise and grows
by one in each further cycle, up to 511. The aligner keeps the ages of the
first two pending event frames of each link. When it takes the first, the
second's age passes to it. A third event frame of the link starts from
age 0 at the take that makes it the second, and an event frame pending in
the FIFO without a rise of its own starts from 0 when it becomes the
first.

The own event frames of a wait are, for each link inside the mask, its
first event frame pending after the pops of the arming cycle, or else the
first to become pending later. The time-out counter is 0 outside armed.
An arming loads it with the greatest age that the own event frames then
pending have in the first armed cycle, or 0 if none is pending. While
armed it counts each further cycle once it is not 0 or an own event frame
is pending. No event frame of a link inside the mask is taken in armed
before the wait ends, so the counter is the age of the wait's oldest own
event frame. The count of an event frame taken before the arming, or of a
link outside the mask, does not carry into the wait. Neither a backlog
ahead of the own event frames nor an arming after their ``event_ready``
moves the counter's start, so the time-out still ends the wait before an
early link's codeword buffer overflows (design specification, section
3.2). The time-out is taken in a cycle in which the counter is at
least EVENT_TIMEOUT, the state is armed, a link inside the mask holds and
not all links inside the mask hold. The state then
becomes idle, TIMEOUTS counts and IRQ_STATUS bit 1 is set. With
EVENT_TIMEOUT = 0, the aligner times out in the first holding cycle unless
all links inside the mask hold in it. With one link inside the mask, the
set leaves in the first cycle in which that link holds, so no time-out
occurs.

A ``link_fault`` of a link inside the mask ends armed and aligned. The
state becomes idle, IRQ_STATUS bit 2 is set, and ALIGN_LOSSES counts if the
state was aligned.

Each decision uses the mask held in its cycle, except the arming test,
which reads LINK_DISABLE in that cycle, the value that the arming loads into
the mask. The decision cycle of a ``tx_event`` sampled at edge e ends at
edge e+4. That of a ``link_fault`` high after edge f ends at edge f+3, and
that of a set whose last frame is transferred at edge a ends at edge a+2.

The aligner decides once a cycle, with the priorities of the following
table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Effect
   * - link_fault of a link inside the mask
     - state idle, no release and no arming in that cycle
   * - armed, all links inside the mask hold
     - release with sample_first, state aligned
   * - armed, time-out reached
     - state idle
   * - aligned, the FIFOs of all links inside the mask hold a frame
     - release
   * - idle or aligned, tx_event, LINK_DISABLE not 1111
     - state armed and the mask loaded from LINK_DISABLE, a release of that
       cycle still leaves, with the mask held in that cycle
   * - idle or aligned, tx_event, LINK_DISABLE 1111
     - ignored, the state is kept, and in aligned the mask is kept and a
       release of that cycle leaves
   * - armed, tx_event
     - ignored

A frame with ``frame_error`` leaves as sixteen zero channels when CONTROL
bit 0 is 1, and as received otherwise. A write of CONTROL bit 0 applies to
all sets that leave after its write response. A link outside the mask held
in a set's decision cycle gives sixteen zero channels in that set, whatever
CONTROL bit 0 and its FIFO hold.

Note that an event frame that reaches the head of its FIFO while the aligner
is idle is dropped like any other frame, so ``tx_event`` must arm the
aligner before the first event frame of the links inside the mask reaches
the head of its FIFO.

The latencies of the following table are counted in edges. Each edge at which
``tx_event`` is sampled as 1 is one event. The commit edge ``w`` of a
CONTROL write is given in section 4.4.

=============================================  ==============================================
From                                           To
=============================================  ==============================================
tx_event sampled at edge e                     state armed at e+4, unless LINK_DISABLE is
                                               1111 after edge e+3
tx_event sampled at edge e, arming             mask loaded at e+4 from LINK_DISABLE after
                                               edge e+3
LINK_DISABLE committed at edge w               mask and ALIGN_STATUS bits 11:8 at w+1, if the
                                               state is idle after edge w
state idle from edge i                         mask loaded at each edge from i+1 while the
                                               state stays idle
last frame of a set transferred at edge a      sample outputs at a+3
last frame of a set transferred at edge a      zero channels at a+3 for each link outside the
                                               mask after edge a+1
decision cycle ending at edge d                EVENT_SETS, TIMEOUTS or ALIGN_LOSSES counts and
                                               IRQ_STATUS bit 0, 1 or 2 is set at d+1 (a+3 for
                                               a set whose last frame is transferred at edge a)
event_ready rising at edge r                   time-out decision cycle ending at
                                               r+3+EVENT_TIMEOUT, or at the end of the first
                                               holding cycle if that is later, for the first
                                               such edge of the wait's own event frames of
                                               the links inside the mask, in whichever state
                                               and at whichever arming before the event
                                               frames reach their FIFO heads; with no frames
                                               waiting ahead of the event frames, r+3 is the
                                               edge of the first event frame's transfer; for
                                               an own event frame whose age starts later
                                               than its rise, r+2 is the edge that begins the
                                               cycle in which its age is 0
link_fault high after edge f                   state idle at f+3, last sample_valid at f+3,
                                               for a link inside the mask after edge f+2
link_fault high after edge f                   IRQ_STATUS bit 3 at f+4, if the link's
                                               LINK_DISABLE bit after edge f+2 is 0
LINK_DISABLE committed at edge w               IRQ_STATUS bit 3 gated by the new value for
                                               each link_fault high after edge w-2 or later,
                                               first at edge w+2
=============================================  ==============================================

4.7 Test access port
--------------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register whose capture value is 0001. It is reset asynchronously by
``trst_n`` and by five ``tck`` edges with ``tms`` high. The instructions
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - IR
     - Instruction
     - Data register
     - Effect
   * - 0001
     - IDCODE, after reset
     - 32 bits, captures 0x1DF0_1001
     - none
   * - 1000
     - SCAN_MODE
     - BYPASS
     - test_mode = 1 while current
   * - 1001
     - MBIST
     - 9 bits, captures {bist_fail[3:0], bist_done[3:0], run}
     - bist_run = 1 to all partitions while current
   * - others
     - BYPASS
     - 1 bit, captures 0
     - none

Shift registers take ``tdi`` into their most significant bit and shift
toward bit 0, which drives ``tdo``. In the MBIST register, ``run`` is bit 0
and shows ``bist_run`` after its synchronizer in the ``clk`` domain, and
bit ``1+L`` and bit ``5+L`` are ``bist_done`` and ``bist_fail`` of link
``L``. ``run`` and each ``bist_done`` pass a synchronizer into ``tck``.
``bist_fail`` rises no later than ``bist_done`` of its link and holds with
it, so it is sampled once, at the ``tck`` edge after the link's
synchronized ``bist_done`` is first 1, and the register's done bit rises at
that same edge. No capture therefore shows a link's done bit at 1 without
its fail bit. For a ``bist_done`` first sampled by its synchronizer at
``tck`` edge t, both bits of the link stand in the register from edge t+2,
and both fall at the edge after the synchronized ``bist_done`` reads 0. A
done still at 1 from an earlier run is not shown until it has read 0 while
MBIST is current. Leaving MBIST and ``trst_n`` clear both bits at once.
Data shifted into the MBIST and BYPASS registers has no effect.

The instruction, ``test_mode`` and ``bist_run`` change on the falling edge
of ``tck`` in Update-IR and Test-Logic-Reset. ``tdo`` changes on the
falling edge of ``tck``, carries data only in Shift-IR and Shift-DR and is
0 otherwise.

4.8 Scan and BIST control
-------------------------

The block has three modes: ``func``, ``shift`` and ``bist``. In shift,
SCAN_MODE is current, ``scan_en`` is 1 and ``clk`` and ``axi_clk`` carry the
shift clock. ``test_mode`` makes the reset synchronizers pass their reset pins
straight through, enables the clock gates and masks the BIST hold, so
shift data cannot reset the design. In bist, MBIST is current and the
partitions run the March test of section 3.5 on ``clk``. The result is read
through the MBIST data register. The data path is not specified to work
while SCAN_MODE is current, because its clock gates are then held open.

5. Resets
=========

5.1 Partition reset
-------------------

``rst_n`` of the partition resets all of it. The ports behave as follows
while it is asserted: ``rst_done``, ``frame_valid``, ``link_fault``,
``cfg_ack``, ``cfg_rdata``, ``bist_done`` and ``bist_fail`` are 0, and the
lane, frame and register inputs are ignored. When it is released, the
registers read their reset values, the lanes start from block lock and
the first frame is the first frame after an AM that both lanes pair on. A
request in the first cycle after ``rst_done`` rises is answered normally
and reads the reset values.

5.2 Core reset
--------------

``rst_n`` of the top resets the core domain: the four partitions, the frame
FIFOs, the aligner (to idle, with all links inside the mask), the core
registers (CONTROL 0 with LINK_DISABLE 0000, IRQ_ENABLE 0, IRQ_STATUS 0,
EVENT_TIMEOUT 160, counters 0), the register chain and both halves of the
register crossing. ID, RESET_STATUS and the AXI channels are kept, and
``irq`` falls after the core's IRQ_STATUS has been cleared.

While ``rst_n`` is asserted, the lane inputs and ``tx_event`` are ignored,
``sample_valid`` and ``sample_first`` are 0 and ``sample_data`` holds its
last value. The AXI slave keeps working. An access to a core address ends
with SLVERR when ``rst_n`` is asserted before the core has answered it, and
with OKAY when the answer came first. Counted in ``clk`` edges from the
accept edge ``a`` of an access with the crossing free (section 4.4), the
access ends with SLVERR when ``rst_n`` is asserted before edge a+N-1 and
with OKAY when it is asserted after edge a+N, with N from the following
table. Asserted between these two edges, it ends with either response, and
read data with OKAY is the register's value before the reset. New core
accesses get SLVERR until RESET_STATUS reads 0x1F. The first core access accepted after
that completes with OKAY and sees the reset values. ``tx_event`` is sampled
from the third ``clk`` edge after ``rst_n`` rises, and in test mode from the
first.

=========================================  ====
Access                                     N
=========================================  ====
core register, 0x010 to 0x03C              7
partition register of link 0               8
partition register of link 1               10
partition register of link 2               13
partition register of link 3               15
=========================================  ====

The assertion of either reset reaches the registers that feed the register
crossing only at edges of their own clock, through a synchronizer that
passes the assertion as well as the release. A request therefore enters
the core complete or not at all, a finished write never enters twice, and
an answer reaches the AXI side complete or is replaced by SLVERR.

5.3 AXI reset
-------------

``s_axi_aresetn`` resets the AXI domain: the channels, the ``irq`` register,
the RESET_STATUS sampling registers and both halves of the register
crossing. The core keeps running, and the aligner, the counters, the core
registers and the partitions keep their state. An access to the core that
is open at the reset is abandoned cleanly. A request enters the core
complete or not at all, so no partial write can happen, and a request that
has entered completes in the core while its response is discarded.

While ``s_axi_aresetn`` is asserted, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are 0,
``s_axi_bresp`` and ``s_axi_rresp`` are OKAY and ``s_axi_rdata`` is 0, from
the moment the pin falls until the fourth ``axi_clk`` edge after it rises.
The crossing's AXI half is cleared at the third or fourth ``axi_clk`` edge
after the pin falls (section 5.2), also after a pulse that falls and rises
between two edges, so no channel shows a value from before the reset once
the ports are released. The reset is released through the reset
synchronizer and then through the clear's own two-stage synchronizer, so
the ready signals rise at the fifth ``axi_clk`` edge after
``s_axi_aresetn`` rises. An access presented in the first cycle after the
pin rises is accepted at the sixth edge at the latest. RESET_STATUS reads 0x1F from then on if the core is out
of reset. A core access
accepted then waits about two ``axi_clk`` cycles for the crossing to open
and completes with OKAY.

The reset synchronizers of both domains have no reset of their own, so
``rst_n`` and ``s_axi_aresetn`` must be held for at least four ``clk``
cycles with the clocks running at power-up.

5.4 TAP reset
-------------

``trst_n`` resets the TAP asynchronously and is released without a
synchronizer. While it is asserted, the TAP is in Test-Logic-Reset with
IDCODE current, ``test_mode`` and ``bist_run`` are 0 and ``tdo`` is 0. A BIST
in progress therefore stops. The first ``tck`` edge after release moves the
state machine from Test-Logic-Reset. Nothing outside the TAP is reset.

5.5 BIST hold
-------------

While ``bist_run`` is 1, the partitions' data paths, the top's frame FIFOs
and the aligner are held in reset. The core registers, the counters of both
levels, LINK_CONFIG and register access are kept. ``frame_ready`` is 0,
``sample_valid`` is 0, the lane inputs are ignored and ``link_fault`` is
ignored, so no IRQ_STATUS bit is set at BIST entry. With ``e`` the first
edge that samples ``bist_run`` in its synchronizer, the hold clears the
aligner and all four FIFOs at edge e+6, and the data path of partition
``L`` enters reset just after edge e+4+L. The last set that can leave is
the one decided in the cycle that ends at edge e+5, and it leaves with its
``sample_valid``. After the hold,
the lanes start from block lock and the aligner waits in idle for the
next ``tx_event``.

The hold keeps LINK_DISABLE and does not reset the mask. The mask is loaded
from LINK_DISABLE at each edge from e+6 to the end of the hold, and in idle
after it (section 4.6). The last set, decided in the cycle that ends at
edge e+5, leaves with the mask of that cycle.

5.6 Core reset pulse in SCAN_MODE
---------------------------------

While SCAN_MODE is current, ``rst_n`` reaches the core, the slices and the
partitions without their synchronizers (section 4.8). The register chain
and both halves of the register crossing take every reset from the reset
synchronizers' own outputs in all modes. The pin clears such an output at
once and it rises at the second edge after the pin, so a pulse that falls
and rises between two edges is seen at a clock edge. An access to a core
address open at such a pulse therefore ends as section 5.2 gives, with the
pulse's falling edge as the assertion. The chain and the crossing are
cleared and open again, and the next core access completes with OKAY.

The partition raises ``rst_done`` at the first edge after the pulse, and
its slice sees it through a two-stage synchronizer at the third edge.
RESET_STATUS falls below 0x1F for a few cycles after the pulse and reads
0x1F again once every slice has seen ``rst_done``. The crossing opens again
after that, so no request reaches a partition while it is in reset.

6. Requests that meet
=====================

6.1 Registers and control
-------------------------

The outcome of requests that meet on one register or resource is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Requests
     - Outcome
   * - AXI read and write of one register accepted at the same edge
     - the read goes first and returns the old value
   * - AXI read and write accepted at different edges, both to core
       addresses
     - served in the order accepted
   * - AXI access to an AXI-domain register and an earlier core access
     - the order is free
   * - counter clear and increment of one counter in one cycle, at either
       level
     - the clear wins and that increment is lost
   * - IRQ_STATUS write of 1 and a new event of the same bit in one cycle
     - the event wins and the bit stays set
   * - tx_event and a link_fault of a link inside the mask in one decision
       cycle (section 4.6)
     - the fault wins, the state becomes idle and the event is lost
   * - tx_event and a link_fault of a link outside the mask in one decision
       cycle
     - the aligner ignores the fault, and the event arms it unless
       LINK_DISABLE is 1111
   * - tx_event while armed
     - ignored, the time-out keeps running
   * - tx_event and a release in one decision cycle, aligned
     - the set leaves without sample_first and with the mask held in that
       cycle, and the state becomes armed unless LINK_DISABLE is 1111
   * - CONTROL write near a tx_event, and LINK_DISABLE 1111
     - section 6.3
   * - release and time-out in one cycle
     - the release wins
   * - release decided in the cycle before the BIST hold
     - the set leaves
   * - LINK_CONFIG or EVENT_TIMEOUT write and its use in one cycle
     - the order is free, and for CORRECTION_LIMIT the codewords on either
       side of the write are given in section 3.8
   * - register request while the partition is in reset
     - not issued by the top, which answers SLVERR without reaching the
       partition (from the slave while RESET_STATUS is not 0x1F, or from the
       partition's slice, which answers a request while its partition's
       synchronized ``rst_done`` is 0)
   * - register access and BIST
     - served, the registers are not reset by BIST
   * - BIST and traffic
     - traffic is discarded, frames in flight are lost, lock loss and
       link_fault are not reported, and frames resume after relock and
       pairing
   * - frame pushed into a full FIFO
     - cannot happen, frame_ready is 0 while the FIFO is full

6.2 SRAM addresses
------------------

A read and a write to one SRAM address in one cycle are never issued. An
assertion in the RTL checks this for each SRAM in all simulations. The
reasons are the following.

Deskew SRAMs. Each lane's SRAM holds block ``w`` modulo 128 in two words,
low word first. The low word is written in the cycle the block arrives,
which advances the write pointer past ``w``, and the high word in the next
cycle. The reader fetches the block at its read pointer ``r`` as the low
word and then the high word, and only when ``r`` is behind the write
pointer of both lanes. In the cycle in which the high word of block ``w``
is written, the reader can therefore at most read the low word of ``w``,
and it reads the high word one cycle after it was written. A low-word
write targets ``w``, which differs from ``r`` modulo 128 because writing
stops with a deskew restart once the store holds 128 blocks. Nothing is
read before the deskew is aligned.

Codeword SRAMs. The address is the slot and the block number. Writes go to
the slot being filled, and to block 30 of a slot that has just been
completed, one cycle late. Reads go to payload blocks 0 to 28 of a slot
whose error list is complete. A slot's list completes at least 22 cycles
after its block 30, and a slot becomes free only at the read of its last
block and is written again only after it is given to a new codeword, so
the two ports never address one slot in the same cycle.

BIST. In a read-write March element, each address is written one cycle
after it is read, while the next address is read, so the two ports always
address different words.

6.3 Link disable and the transmit event
---------------------------------------

This section gives the outcome of a CONTROL write that changes LINK_DISABLE
from D0 to D1 near a ``tx_event``.

Let ``e`` be the edge at which ``tx_event`` is sampled and ``w`` the edge at
which the write is committed (section 4.4). The aligner decides on the event
in the cycle that ends at edge e+4 (section 4.6). The arming test and the
mask load of that cycle read LINK_DISABLE after edge e+3. The fault test and
a release of that cycle use the mask after edge e+3. In idle the mask
follows LINK_DISABLE one edge late. In aligned it is M, the mask loaded at
the arming that began the alignment. D0 may differ from M, when an earlier
write came after that arming.

The outcome for each commit edge from e to e+4 is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - Commit edge
     - From idle
     - From aligned
   * - e
     - mask D1 at e+1, so the decision uses D1 throughout. State armed at
       e+4 with the mask D1. If D1 is 1111, the event is ignored and the
       state stays idle.
     - state armed at e+4 with the mask D1. If D1 is 1111, the event is
       ignored and the state stays aligned with M.
   * - e+1
     - as for e, with the mask D1 at e+2
     - as for e
   * - e+2
     - as for e, with the mask D1 at e+3
     - as for e
   * - e+3
     - the mask is still D0 in the decision cycle, so its fault test uses
       D0, while its arming test and mask load use D1. State armed at e+4
       with the mask D1. If D1 is 1111, the event is ignored and the mask
       becomes 1111 at e+4.
     - as for e
   * - e+4
     - the decision uses D0 throughout. State armed at e+4 with the mask
       D0, and D1 is loaded at the next arming or once the state is idle
       again. If D0 is 1111, the event is ignored and the mask becomes D1
       at e+5.
     - state armed at e+4 with the mask D0, and D1 is loaded at the next
       arming or once the state is idle again. If D0 is 1111, the event is
       ignored and the state stays aligned with M.

From aligned, the fault test of the decision cycle and every release up to
and including that cycle use M, at every commit edge. While armed, the
event is ignored and the mask is kept, at every commit edge.

A ``link_fault`` seen in the decision cycle, which is one high after edge
e+1, wins over the event when its link is inside the mask of that cycle.
The event is lost and the state is idle after edge e+4. From aligned,
IRQ_STATUS bit 2 is set, ALIGN_LOSSES counts and the mask follows
LINK_DISABLE from edge e+5. A fault of a link outside the mask is ignored
by the aligner, and the event arms it unless LINK_DISABLE is 1111.
IRQ_STATUS bit 3 for the fault tests
LINK_DISABLE after edge e+3 (section 4.5). From idle with the commit edge
e+3, a fault of a link inside D0 and outside D1 therefore blocks the
arming and sets no IRQ_STATUS bit, and a fault of a link outside D0 and
inside D1 lets the aligner arm and sets IRQ_STATUS bit 3.

A set released in the decision cycle, from aligned, leaves without
``sample_first`` and with the mask of that cycle, M, so the links outside M
give zero channels in it. The event set of the new alignment uses the mask
loaded at e+4.

LINK_DISABLE = 1111 is the empty mask. A ``tx_event`` whose decision cycle
reads it is ignored in idle and aligned and sets no IRQ_STATUS bit and no
counter. In idle, the mask becomes 1111 one edge after the commit, and every
frame at a FIFO head is dropped without being counted. Written in armed or
aligned, the value leaves the state and the mask unchanged, so the
alignment in progress goes on. Armed then ends by a release, a time-out or
a ``link_fault`` of a link inside the mask. Aligned ends only by such a
``link_fault``, a core reset or the BIST hold, because no ``tx_event`` can
arm the aligner. The mask becomes 1111 once the state is idle.

7. Limits
=========

The limits of the following table hold at the ports. Each is derived in
the design specification, in the section given.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Limit
     - Value
     - Derivation
   * - skew between the lanes of a link
     - 64 blocks (132 cycles), either way
     - section 3.1
   * - AM age limit (LINK_CONFIG default)
     - 96 data blocks of the lane, at most 127
     - section 3.1
   * - deskew store
     - 128 blocks a lane
     - section 3.1
   * - EVENT and PAD blocks held in a lane's store
     - 8, a ninth restarts the deskew
     - section 3.1
   * - skew between links
     - 128 cycles (4 codewords)
     - section 3.2
   * - event time-out (EVENT_TIMEOUT default)
     - 160 cycles
     - section 3.2
   * - codeword buffer
     - 8 slots of 31 blocks
     - section 3.2
   * - error list
     - 8 entries a slot
     - section 3.3
   * - frame FIFO of the top
     - 4 frames a link
     - section 3.4
   * - decode latency
     - 64 cycles (plan 56)
     - section 4
   * - Chien positions a cycle (P)
     - 14, allowed 11 to 16
     - section 12.4
   * - sample set rate
     - one set per 3.33 cycles on average at most
     - section 2.1

8. Figures
==========

The testbenches print the figures of the following table, which are held
to the limits of section 7.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Figure
     - Definition
   * - decode_latency_cycles
     - partition testbench, workload run: the largest decode latency of
       section 3.7 over the run, with the link at line rate and 8 symbol
       errors in every codeword
   * - sample_set_cycles
     - top testbench: all links at line rate, 8 symbol errors in every
       codeword, the average number of cycles between sample sets after
       alignment over at least two marker periods (limit 3.33, line rate
       3.312)
