Korimako-BBF interface
======================

The block takes PDUs from the uplink decoder on the ``ing_*`` port and sends
DVB-S2 baseband frames to two modulators on ``cara_*`` and ``carb_*``. Each
port group belongs to one clock. In-band configuration packets on beam label 31
set the dwell plans and the MODCOD of each beam.

Conventions used below:

- Signals are active high except the resets, which are active low.
- A transfer happens at a rising edge at which valid (or request) and ready are
  both high.
- Cycle numbers count rising edges of the port's own clock. "At edge ``n``"
  means that the other side samples the value at that edge.
- Multi-byte fields are big-endian, and the first byte of a word is in its
  top bits.
- ``NUM_BEAMS`` is 12 (accepted range 12 to 24), and queue ``q`` is
  ``2*beam + class``.


Ports
-----

The module header lists clocks and resets, then scan, ``ing_*``, ``cara_*``
and ``carb_*``. The reset value is the value while the port's own domain is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 75 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset
   * - ``dec_clk``
     - in
     - 1
     -
     -
     - decoder clock, 60 MHz
   * - ``dec_rst_n``
     - in
     - 1
     - async
     -
     - decoder-side reset
   * - ``moda_clk``, ``modb_clk``
     - in
     - 1
     -
     -
     - modulator clocks, 66 MHz, may stop
   * - ``moda_rst_n``, ``modb_rst_n``
     - in
     - 1
     - async
     -
     - carrier-side resets
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 1 selects ``scan_clk`` on every clock root
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     -
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     -
     - one bit per chain
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     -
     - one bit per chain
   * - ``ing_valid``
     - in
     - 1
     - dec_clk
     -
     - word valid
   * - ``ing_ready``
     - out
     - 1
     - dec_clk
     - 0
     - word accepted when valid, registered
   * - ``ing_data``
     - in
     - 32
     - dec_clk
     -
     - PDU bytes, first byte in bits 31:24
   * - ``ing_sop``, ``ing_eop``
     - in
     - 1
     - dec_clk
     -
     - first and last word of a PDU
   * - ``ing_empty``
     - in
     - 2
     - dec_clk
     -
     - unused bytes of the eop word (0 to 3)
   * - ``ing_beam``
     - in
     - 5
     - dec_clk
     -
     - destination beam, 31 for a configuration packet, with sop
   * - ``ing_class``
     - in
     - 1
     - dec_clk
     -
     - traffic class, 0 served first, with sop
   * - ``ing_length``
     - in
     - 16
     - dec_clk
     -
     - PDU length in bytes, with sop
   * - ``ing_ptype``
     - in
     - 16
     - dec_clk
     -
     - GSE protocol type, with sop
   * - ``cara_req``
     - in
     - 1
     - moda_clk
     -
     - frame request
   * - ``cara_req_ready``
     - out
     - 1
     - moda_clk
     - 0
     - a frame can be requested, registered
   * - ``cara_data``
     - out
     - 16
     - moda_clk
     - undefined
     - frame bytes, first byte in bits 15:8, registered
   * - ``cara_valid``
     - out
     - 1
     - moda_clk
     - 0
     - word valid, registered
   * - ``cara_sop``, ``cara_eop``
     - out
     - 1
     - moda_clk
     - 0
     - first and last word of a frame, registered
   * - ``cara_empty``
     - out
     - 1
     - moda_clk
     - 0
     - eop word carries one byte, registered
   * - ``cara_error``
     - out
     - 1
     - moda_clk
     - 0
     - with eop, the frame was cut and must be discarded, registered
   * - ``cara_beam``
     - out
     - 5
     - moda_clk
     - undefined
     - beam of the frame, registered
   * - ``cara_modcod``
     - out
     - 5
     - moda_clk
     - undefined
     - MODCOD of the frame, registered
   * - ``cara_short``
     - out
     - 1
     - moda_clk
     - undefined
     - 1 for a short frame, registered
   * - ``cara_seq``
     - out
     - 16
     - moda_clk
     - undefined
     - frame sequence number, registered
   * - ``cara_stop_req``
     - in
     - 1
     - moda_clk
     -
     - stop request, level
   * - ``cara_stop_ack``
     - out
     - 1
     - moda_clk
     - 0
     - stop done, registered
   * - ``carb_*``
     -
     -
     - modb_clk
     -
     - as ``cara_*``, for carrier B

``cara_beam``, ``cara_modcod``, ``cara_short`` and ``cara_seq`` are valid
with ``cara_sop`` and held until the next ``cara_sop``. ``cara_data`` is valid
with ``cara_valid``.

Between frames, while ``cara_valid`` is low:

- ``cara_sop``, ``cara_eop``, ``cara_empty`` and ``cara_error`` are 0.
- ``cara_data`` keeps the value of the previous frame's last word, which is the
  cut word for a frame that a core reset ended.
- ``cara_beam``, ``cara_modcod``, ``cara_short`` and ``cara_seq`` keep the
  values of the previous frame's ``cara_sop``.

The outputs marked undefined in the table have no value from power-up, and
from each reset of the carrier, until the first word of the next frame. A
carrier reset can remove the valid of a word that the edge before it has just
put on the port, so these outputs may then hold a word or frame fields that
the modulator never sampled.


Ingress
-------

Transfers
~~~~~~~~~

A word transfers at a ``dec_clk`` edge at which ``ing_valid`` and
``ing_ready`` are both high. The block samples the inputs only in transfer
cycles, so the decoder may drop ``ing_valid`` between words. ``ing_sop``
marks the first word of a PDU and ``ing_eop`` the last, both on a one-word PDU.
``ing_beam``, ``ing_class``, ``ing_length`` and ``ing_ptype`` are sampled with
the sop word only, and ``ing_empty`` with the eop word only. The unused bytes of
the eop word are its last ones (``ing_empty`` = 1 leaves bits 7:0 unused), and
in a stored PDU their value is ignored.

``ing_ready`` is low while ``dec_rst_n`` is low (at once, without a clock
edge), until the ingress FIFO flush after a decoder reset has finished, and
while the core is closing for its reset or in reset. In every other cycle it is
high. The decoder can therefore send one word every ``dec_clk`` cycle without
end, for PDUs of any length and any mix of queues. A PDU that does not fit is
dropped, never held back.

PDUs and drops
~~~~~~~~~~~~~~

A PDU is 1 to 4,080 bytes. For a length ``N`` the PDU must have
``W = ceil(N/4)`` words, sop on the first only, eop on word ``W`` only, and
``ing_empty = (4 - N mod 4) mod 4`` on the eop word. A PDU that is kept is sent
exactly once, whole, on one of the carriers, in arrival order within its
queue. A PDU is dropped, and never appears on a carrier, in the cases below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Decided
   * - ``ing_length`` is 0 or more than 4,080
     - at sop
   * - ``ing_beam`` is not 31 and is ``NUM_BEAMS`` or more
     - at sop
   * - the free pages cannot hold the PDU (below)
     - at sop
   * - the queue would then hold more than 128 pages
     - at sop
   * - eop comes before word ``W``
     - at that word
   * - word ``W`` has no eop
     - at word ``W``, and the words after it are discarded up to the next sop
   * - the eop word's ``ing_empty`` differs from the expected value
     - at eop
   * - a sop word comes before the PDU in progress has ended
     - at that word, which starts a new PDU
   * - ``dec_rst_n`` falls before the eop word has transferred
     - at the reset
   * - ``core_rst_n`` falls before the PDU has been sent
     - at the reset, which empties the buffer

Words that arrive without a sop since the last PDU ended are discarded up to
the next sop.

The space rule counts pages of 16 words. A kept PDU takes one descriptor word
and ``W`` data words, appended after the last word of its queue. With the
queue's tail at word ``t`` (0 to 16) of its last page, the PDU needs
``new = ceil((t + 1 + W) / 16) - 1`` more pages. It is dropped when ``new`` is
more than the free pages, or when the pages the queue holds plus ``new`` exceed
128. Every queue always holds at least one page, and after a core reset the
free pages number ``256 - 2*NUM_BEAMS``. A page freed by a carrier or by a
dropped PDU counts as free a few core cycles after it was freed, so a PDU that
would fit only with pages freed in those cycles can be dropped. Because the
decision is made at sop from the length, a PDU is stored whole or not at all.

A kept PDU can be sent only after its eop word has been written into the
buffer.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A PDU with ``ing_beam`` = 31 is a configuration packet. Each of its 32-bit
words, sop and eop words included, is one command, applied in order as it
reaches the core. ``ing_class`` and ``ing_ptype`` are ignored and the packet is
never stored. The length should be 4 times the number of commands. A packet
whose length is 0 or more than 4,080 applies none of its words. A last word
with unused bytes is applied whole, those bytes included. Where a word count
or empty mismatch is found, the words before that word stay applied, and
neither it nor any later word of the packet is applied. Space and quota do not
apply.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Opcode, bits 31:28
     - Fields
     - Action
   * - 0x1 ``DWELL_WRITE``
     - [27] carrier (0 A, 1 B), [24:20] index, [12:8] beam, [7:0] frames (0
       means 256)
     - writes entry ``index`` of that carrier's shadow plan
   * - 0x2 ``DWELL_LENGTH``
     - [27] carrier, [5:0] length 1 to 32
     - sets the shadow plan length, ignored for 0 or more than 32
   * - 0x3 ``DWELL_ACTIVATE``
     - [27] carrier
     - copies the shadow plan into the active plan at that carrier's next plan
       wrap
   * - 0x4 ``MODCOD_WRITE``
     - [12:8] beam, [5] short, [4:0] MODCOD 1 to 28
     - sets the beam's MODCOD and frame size, ignored for MODCOD 0 or 29 to 31
   * - any other
     -
     - ignored

Bits not named above are ignored. A ``DWELL_WRITE`` or ``MODCOD_WRITE`` that
names a beam of ``NUM_BEAMS`` or more is ignored.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Table
     - Value after core reset
   * - carrier A shadow and active plans
     - length 1, entry 0 = beam 0, 1 frame
   * - carrier B shadow and active plans
     - length 1, entry 0 = beam 1, 1 frame
   * - other plan entries
     - undefined, to be written before a plan length covers them
   * - MODCOD table
     - every beam MODCOD 4 (QPSK 1/2), short 1
   * - pending activation
     - none

A carrier walks its active plan. Entry ``i`` gives a beam and a frame count,
and the carrier sends that many frames for the beam before it moves to entry
``i + 1``, wrapping to entry 0 after the last entry. A plan wrap is the start of
staging a frame at entry 0 with its frame count fresh, and the first frame after
a core reset is a wrap as well. A pending activation takes effect at the next
wrap, and the frame that starts there uses the new plan. A frame whose staging
was discarded (stop, carrier reset) still takes its place in the plan, so the
next frame staged by that carrier is for the place after it.

A ``MODCOD_WRITE`` applies to frames whose staging starts after it. A staged
frame keeps its MODCOD.


Frames
------

Format
~~~~~~

A frame is the 10-byte BBHEADER followed by a data field of ``DFL`` bytes,
``DFL`` set by the frame's MODCOD and size. The bytes go two per word, first
byte in bits 15:8, so a frame has ``ceil((10 + DFL)/2)`` words. ``cara_sop``
is high on the first word and ``cara_eop`` on the last. ``cara_empty`` is 1 on
the eop word when it carries one byte, and bits 7:0 of that word are then 0.
``cara_valid`` is high on every word of a frame, in every cycle from sop to eop
with no gap, and low between frames. ``cara_empty`` and ``cara_error`` are 0 on
every other word.

The frame sideband is:

- ``cara_beam``: the beam of the dwell entry
- ``cara_modcod``: the beam's MODCOD when staging started
- ``cara_short``: 1 when the frame is short
- ``cara_seq``: the number of frames started on this carrier since its own
  reset, starting at 0 and counting modulo 65,536, including frames cut with
  ``cara_error``

A core reset does not reset ``cara_seq``.

Data field length
~~~~~~~~~~~~~~~~~

``DFL`` is ``(Kbch - 80) / 8`` with ``Kbch`` from the BCH tables of ETSI EN 302
307, clause 5.3.1. The MODCOD numbers are those of the PLHEADER MODCOD field
(ETSI EN 302 307, clause 5.5.2).

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Rate
     - MODCOD
     - Normal (bytes)
     - Short (bytes)
   * - 1/4
     - 1
     - 1991
     - 374
   * - 1/3
     - 2
     - 2666
     - 644
   * - 2/5
     - 3
     - 3206
     - 779
   * - 1/2
     - 4
     - 4016
     - 869
   * - 3/5
     - 5, 12
     - 4826
     - 1184
   * - 2/3
     - 6, 13, 18
     - 5370
     - 1319
   * - 3/4
     - 7, 14, 19, 24
     - 6041
     - 1454
   * - 4/5
     - 8, 20, 25
     - 6446
     - 1544
   * - 5/6
     - 9, 15, 21, 26
     - 6720
     - 1634
   * - 8/9
     - 10, 16, 22, 27
     - 7174
     - 1769
   * - 9/10
     - 11, 17, 23, 28
     - 7264
     - none

MODCODs 1 to 11 are QPSK, 12 to 17 8PSK, 18 to 23 16APSK and 24 to 28 32APSK.
A 9/10 MODCOD with short = 1 in the table is sent as a normal frame with
``cara_short`` = 0.

BBHEADER
~~~~~~~~

The header follows ETSI EN 302 307, clause 5.1.6.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Byte
     - Content
   * - 0, MATYPE-1
     - 0x60: TS/GS = 01 (generic continuous), SIS/MIS = 1, CCM/ACM = 0,
       ISSYI = 0, NPD = 0, RO = 00
   * - 1, MATYPE-2
     - 0x00
   * - 2 and 3, UPL
     - 0x0000
   * - 4 and 5, DFL
     - data field length in bits, ``8*DFL``
   * - 6, SYNC
     - 0x00
   * - 7 and 8, SYNCD
     - 0x0000
   * - 9, CRC-8
     - over bytes 0 to 8, polynomial x^8+x^7+x^6+x^4+x^2+1 (0xD5), initial
       value 0, MSB first, no final XOR

.. list-table::
   :header-rows: 1
   :widths: 26 12 44 18

   * - MODCOD, size
     - DFL
     - BBHEADER bytes
     - Frame words
   * - 4, short (reset value)
     - 869
     - 60 00 00 00 1B 28 00 00 00 0A
     - 440
   * - 4, normal
     - 4016
     - 60 00 00 00 7D 80 00 00 00 A4
     - 2013
   * - 1, short
     - 374
     - 60 00 00 00 0B B0 00 00 00 4B
     - 192
   * - 11, normal
     - 7264
     - 60 00 00 00 E3 00 00 00 00 D5
     - 3637

Data field
~~~~~~~~~~

The data field carries GSE packets (ETSI TS 102 606, clause 4.2) with label
type 10, so no packet has a label. Each packet begins with a 2-byte field of
S, E, LT and the 12-bit GSE length, which counts the bytes after that field.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 28

   * - Kind
     - Byte 0
     - Bytes after byte 0
     - GSE length
   * - whole (S=1, E=1)
     - 0xE0 + len[11:8]
     - len[7:0], ptype (2), the N PDU bytes
     - 2 + N
   * - first (S=1, E=0)
     - 0xA0 + len[11:8]
     - len[7:0], fragment ID, total length (2), ptype (2), n PDU bytes
     - 5 + n
   * - middle (S=0, E=0)
     - 0x20 + len[11:8]
     - len[7:0], fragment ID, n PDU bytes
     - 1 + n
   * - last (S=0, E=1)
     - 0x60 + len[11:8]
     - len[7:0], fragment ID, n PDU bytes, CRC-32 (4)
     - 5 + n
   * - padding
     - 0x00
     - every remaining byte of the data field is 0x00
     -

Here ``N`` is the PDU length and ``n`` the PDU bytes in the fragment. The total
length is ``N + 2`` and the fragment ID is the queue number ``q``. Every
fragment carries LT = 10, so a middle fragment never looks like padding
(S = E = 0 with LT = 00).

The CRC-32 of a fragmented PDU uses polynomial 0x04C11DB7, initial value
0xFFFFFFFF, MSB first, no reflection and no final XOR. It covers the total
length (2 bytes), the ptype (2 bytes) and the N PDU bytes. A whole packet
carries no CRC.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Example, queue 3, ptype 0x0800
     - Packet bytes
   * - PDU 45 sent whole
     - E0 03 08 00 45
   * - PDU 45 00, first fragment with n = 1
     - A0 06 03 00 04 08 00 45
   * - PDU 45 00, last fragment
     - 60 06 03 00 35 1F 2B C2

Fill rules
~~~~~~~~~~

At each packet boundary, with ``R`` bytes of the data field left:

#. The queue is the current queue in a fixed order for the frame: class 0,
   then class 1. A queue that has a PDU in fragmentation (at most one of the
   beam's two can) resumes it as its first packet in the frame. When the
   current queue has no PDU that the boundary can take (below), the next
   queue in the order becomes current, and after the last the rest is
   padding. Class 0 is not served again in a frame once it has been found
   without a PDU at a packet boundary. While class 1 has a PDU in
   fragmentation with ``L`` bytes left, a class-0 PDU of ``N`` bytes is sent
   whole only if ``R >= 4 + N + 3 + L + 4``, so that the last fragment still
   fits after it. A class-0 PDU that does not is neither sent nor cut: class 1
   becomes current instead, and that frame cuts no class-1 PDU, so the
   class-0 PDU is cut in a later frame. A frame therefore switches queue at
   most once. A cut class-1 PDU goes on in every later frame of its beam that
   the carrier owns: as its last fragment when the data field holds it, and
   otherwise as a middle fragment that fills the data field.
#. To resume a PDU with ``L`` bytes left, send the last fragment (``n = L``)
   if ``R >= 3 + L + 4``. Otherwise, if ``R >= 4`` and ``L >= 2``, send a middle
   fragment with ``n = min(R - 3, L - 1)``. Otherwise the rest is padding.
#. For a new PDU of ``N`` bytes, send it whole if ``R >= 4 + N``. Otherwise,
   if ``R >= 8`` and ``N >= 2``, send a first fragment with
   ``n = min(R - 7, N - 1)``. Otherwise the rest is padding.
#. Padding fills the rest of the data field with 0x00, and no packet follows
   it in that frame.

A packet boundary can take every PDU of the queue that was committed before
the frame's staging started. A PDU committed later is never taken at a
boundary less than 34 core cycles after its commit and can always be taken at
a boundary 65 or more core cycles after it. In between, whether it is taken
is free. A PDU that is not taken goes out later in order, at a later boundary
or in a later frame of its beam.

A frame whose beam is owned by the other carrier has a data field of padding
only. Within a queue PDUs go out in arrival order. A PDU cut at a frame end is
resumed as the first packet of its queue in the next frame of its beam that
takes a packet from that queue, on either carrier, with the same fragment ID,
and the CRC-32 is that of the whole PDU. Class-0 PDUs that a frame can take go
out ahead of a resumed class-1 PDU. A class-0 PDU committed after its frame has moved on to class 1
waits for the next frame of its beam.


Handshakes
----------

The carrier A signals are described here, and carrier B is the same on
``modb_clk``.

Frame request
~~~~~~~~~~~~~

``cara_req_ready`` is high only while a staged frame is waiting, no frame is
being sent, no stop has been requested or acknowledged, the carrier side is out
of reset, its output FIFO flush has finished, and the core is neither closing
nor in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - 0
     - ``cara_req`` and ``cara_req_ready`` both high. The request is
       accepted, and ``cara_req_ready`` is low from edge 1 until the frame has
       ended.
   * - ``k``, 1 to 6
     - first word, with ``cara_sop`` and the sideband (``k`` is 2 or 3 in
       normal operation)
   * - ``k + 1`` onwards
     - one word at every edge up to the eop word at edge ``e``
   * - ``e + 1``
     - earliest edge at which the next request can be accepted

The modulator may hold ``cara_req`` high, and each edge at which
``cara_req_ready`` is high then accepts one frame. In normal operation the next
frame is staged before the current one ends, so ``cara_req_ready`` is high
again at edge ``e + 1``.

Stop
~~~~

``cara_stop_req`` is a level, held high until ``cara_stop_ack``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - ``s``
     - ``cara_stop_req`` first sampled high. A request accepted at this same
       edge is served in full and then acknowledged.
   * - ``s + 1``
     - ``cara_req_ready`` is low from here on
   * - ``e``
     - eop word of the frame in progress or accepted at ``s``, which ends
       normally, or its cut word when a core reset ends it
   * - ``e + 4``
     - ``cara_stop_ack`` first high, or ``s + 4`` when no frame was in
       progress or accepted at ``s`` (edge 6 for a stop first sampled at edge
       0 or 1 after ``moda_rst_n`` rises), except while the core side still
       finishes a cut frame (see Restart)

``cara_stop_ack`` stays high until ``moda_rst_n`` falls, and after it the
carrier accepts nothing until it has been reset. The frame that was staged is
discarded and the queues are as if it had never been staged. The modulator may
stop ``moda_clk`` once it has sampled ``cara_stop_ack``, and it must reset the
carrier before its next request. ``cara_stop_req`` must be low when
``moda_rst_n`` is released, since a high level after the release is a new stop
request. The stop handshake works while the core is closing or in reset.

Restart
~~~~~~~

Edge 0 is the first ``moda_clk`` edge after ``moda_rst_n`` rises. After a reset
during which no frame was being sent (for example one that followed
``cara_stop_ack``), ``cara_req_ready`` is high at an edge no later than 64.
After a reset that cut a frame in mid-transfer, or that followed the request of
a frame not yet started, the core side first finishes producing that frame
into nothing. ``cara_req_ready`` is then high no later than 3,000 ``core_clk``
cycles plus 64 ``moda_clk`` cycles after edge 0, which is edge 2,705 at 75 and
66 MHz. A reset while the core side still finishes a cut frame leaves
``cara_req_ready`` due by the later of edge 64 and that frame's bound.

A stop requested while the core side still finishes a cut frame is
acknowledged only once that frame is finished, at least 4 cycles after
``cara_stop_req`` and no later than 3,000 ``core_clk`` cycles plus 8
``moda_clk`` cycles after edge 0 (edge 2,649 at 75 and 66 MHz). The reset
that follows the acknowledge is then one during which no frame was being
sent, so ``cara_req_ready`` is high by edge 64 after its release.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Ports while it lasts
     - Afterwards
   * - ``dec_rst_n``
     - ``ing_ready`` low at once. Every word that transferred before
       ``dec_rst_n`` fell still reaches the core, and a PDU whose eop word had
       not transferred is dropped. The carriers go on.
     - ``ing_ready`` stays low at the first edges after release and rises when
       the ingress flush has finished, within 64 ``core_clk`` cycles plus 32
       ``dec_clk`` cycles after ``dec_rst_n`` rises.
   * - ``core_rst_n``
     - ``ing_ready`` and both ``*_req_ready`` fall, each on its own clock,
       within 4 ``core_clk`` cycles plus 4 cycles of its own clock after
       ``core_rst_n`` falls. A carrier with a frame in flight ends it within
       the same time with a cut word (``*_eop`` and ``*_error`` high, data
       meaningless), which also carries ``*_sop`` when the frame's first word
       had not been sent. Every PDU in the buffer is lost. A pulse of any
       width has this effect, also one that ends before the ports have closed.
     - Configuration at reset values, buffer empty. Each port reopens on its
       own FIFO flush. ``ing_ready`` rises once the core is out of reset and
       the ingress flush has finished, within 16 ``core_clk`` cycles plus 32
       ``dec_clk`` cycles after ``core_rst_n`` rises. A running carrier's
       ``*_req_ready`` rises once its output FIFO flush has finished and a
       frame is staged, within 16 ``core_clk`` cycles plus 64 of its own
       cycles after ``core_rst_n`` rises. A carrier
       that is stopped or held in its own reset keeps its FIFO in flush and
       holds back only itself. ``*_seq`` continues.
   * - ``moda_rst_n``
     - All ``cara_*`` outputs at their reset values at once. A frame in
       mid-transfer ends without eop and its data is lost. Carrier B and the
       ingress go on.
     - ``cara_req_ready`` as in the restart rules, ``cara_seq`` from 0.
   * - ``modb_rst_n``
     - As ``moda_rst_n``, for carrier B.
     - As ``moda_rst_n``, for carrier B.

A core reset completes only when each carrier is running, stopped through the
handshake, or in its own reset. No port accepts a transfer while the logic
behind it is in reset. A word or request offered at the first edge after a
reset ends is not accepted, and the port takes it once its ready is high.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - writer and a carrier on one bank
     - Separate ports (writer on port 0, carriers on port 1). A carrier reads
       only committed words, and a PDU is committed 4 core cycles after its
       last word, once that word is in its bank, so a read never meets a write
       in flight to the same row.
   * - both carriers on one bank
     - Never. In every core cycle carrier A has bank ``phase`` and carrier B
       bank ``phase + 4`` (mod 8).
   * - writer and carriers on the link macro, port 0 (writes)
     - The writer's link write goes first. Otherwise one splice, a chain freed
       by the writer first, else a single page freed by a carrier when the
       page pool is full. A splice onto an empty free list writes no link and
       can share the cycle with the writer's link write. A carrier's free
       waits while port 0 is taken.
   * - writer and carriers on the link macro, port 1 (reads)
     - Carrier link reads go first, A and B in turn when both wait. Otherwise
       the pool refill pops the free list. A pop of a one-page list reads no
       link. A pop and a splice are never in the same cycle.
   * - page frees of both carriers in one cycle
     - One is accepted a cycle, A and B in turn. Each counts in its queue's
       page count in the cycle in which it is accepted.
   * - a commit and a carrier on one queue
     - Separate fields. A PDU committed in the cycle in which a carrier loads
       the queue goes out in that frame or in the next frame for the beam
       (which is free), in order either way.
   * - both dwell plans on one beam
     - The carrier that acquires the beam first owns it until its frame has
       been produced. A frame of the other carrier for that beam staged in
       that time is padding only, with the normal BBHEADER and sideband.
       Carrier A acquires on even and B on odd core cycles, so they never tie.
       Which carrier gets the beam when both want it at about the same time is
       free.
   * - a stop request at the edge of a frame request
     - The request is accepted, the frame is sent in full, then
       ``cara_stop_ack`` rises 4 cycles after its eop.
   * - a request at the edge at which the carrier enters reset
     - Not accepted, because ``cara_req_ready`` falls with the reset.
   * - a request accepted a few cycles before a carrier reset
     - Either the core has committed the frame, which is then lost with the
       reset, or it has not, and the frame is staged again and sent later.
       Which one is free. Both keep the order within each queue.
   * - a class-0 PDU committed after a frame of its beam has found class 0
       without a PDU
     - It waits for the next frame of its beam, on either carrier.
   * - a ``MODCOD_WRITE`` while frames for that beam are staged
     - The staged frames keep the MODCOD they were staged with, so up to one
       frame per carrier goes out with the old MODCOD. Frames staged after the
       write use the new one.
   * - ``DWELL_WRITE`` or ``DWELL_LENGTH`` while a plan runs
     - Only the shadow plan changes. The active plan is not touched.
   * - ``DWELL_ACTIVATE`` while a plan runs
     - The shadow plan becomes active at the next wrap of that carrier. A
       command that arrives in the cycle of a wrap takes effect at that wrap
       or the next (which is free).
   * - two commands to one table entry
     - Applied in arrival order, the later one wins.
   * - a configuration packet cut by a reset
     - A decoder reset keeps every command that transferred before
       ``dec_rst_n`` fell. A core reset sets every table back to its reset
       value.
