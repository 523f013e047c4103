Korimako-BBF specification
==========================

Korimako-BBF is the DVB-S2 downlink frame assembler and beam switch of the
payload processor. Decoded uplink PDUs arrive on one 32-bit stream with their
beam, class, length and GSE protocol type. The block queues them by beam and
class in a paged SRAM buffer and feeds two modulators, carrier A and carrier B.
Each carrier hops across the beams by its own dwell plan. For every frame the
block sends a BBHEADER and a data field filled with GSE packets, fragments and
padding, at one 16-bit word per modulator clock and with frames back to back.

The design is one flat level, ``bbf``, on sky130 with the sky130_fd_sc_hd
cells, eight 512x32 bank macros (``sky130_sram_2kbyte_1rw1r_32x512_8``) and one
256x32 link macro (``sky130_sram_1kbyte_1rw1r_32x256_8``). The parameter
``NUM_BEAMS`` (12, accepted range 12 to 24) sets the number of queues,
``2*NUM_BEAMS``, with queue ``q = 2*beam + class``. Throughput does not depend
on it. Configuration packets arrive in band on beam label 31 and load the dwell
plans and the MODCOD of each beam.

The ports, the frame format and the handshakes are specified in the
Korimako-BBF interface document. This note describes how the block works inside and derives
its sizes and margins.

The RTL is frozen at commit 1b09e89. A later change needs a reason from a
report, a review or a failing test, and its run record gives that reason.

Inside the block every stream follows the convention of the RadioHDL
data-path library (its streaming record and the ring transmitter): a word
carries valid, start and end of packet, and the packet's sideband, here the
beam as the channel and the frame sequence number, travels with the first
word. Header fields are captured at the start of a packet into a short FIFO
beside the data FIFO, as the ingress does with its 8-entry header FIFO.


Units and data flow
-------------------

::

   ing_* -> ingress -> data FIFO, header FIFO -> writer -> bank port 0
                                                      \-> config
   bank port 1 -> capture registers -> bank mux A, B -> carrier core A, B
               -> output FIFO A, B -> carrier side A, B -> cara_*, carb_*

   link unit: link macro, free list, page pool   (writer, carrier cores)
   queue state: 2*NUM_BEAMS rows of flops        (writer, carrier cores)

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit (module)
     - Clock
     - Contents
   * - ingress (``bbf_ingress``)
     - dec_clk
     - header capture at sop, write sides of the 16-word data FIFO and the
       8-entry header FIFO, whose storage registers take the port directly,
       ``ing_ready``
   * - writer (``bbf_writer``)
     - core_clk
     - length, space and quota checks, page allocation, two broadcast write
       lanes, commit at eop, drop in flight
   * - config (``bbf_config``)
     - core_clk
     - command decoding, shadow and active dwell plans per carrier, MODCOD
       table
   * - link (``bbf_link``, ``bbf_link_ram``)
     - core_clk
     - link macro ports, free list, page pool, virgin page counter
   * - queue state (``bbf_queue_state``)
     - core_clk
     - per queue tail, head, fragment fields and free count
   * - banks (``bbf_banks``, ``bbf_bank``)
     - core_clk
     - write slices with lane select, read phase counter, capture registers,
       bank mux per carrier
   * - carrier core (``bbf_carrier_core`` with ``bbf_scheduler``,
       ``bbf_reader``, ``bbf_gse_encap``, ``bbf_packer``, ``bbf_bbheader``)
     - core_clk, gated per carrier
     - dwell plan walk, beam ownership, reader, fill decision, GSE headers and
       CRC-32, BBHEADER with CRC-8, packing into output FIFO entries
   * - carrier side (``bbf_carrier_side``)
     - moda_clk, modb_clk
     - read side of the output FIFO, request and stop handshakes, sequence
       number, output registers
   * - clocks and resets (``bbf_clock_mux``, ``bbf_core_reset``,
       ``bbf_reset_sync``, ``bbf_sync``, ``bbf_fifo_flush``, ``bbf_clock_gate``)
     - all
     - root clock muxes, reset synchronizers, core reset sequencer and
       distribution, FIFO flush handshakes, clock gates

A PDU enters the ingress register on ``dec_clk``. Its header fields are
captured with the sop word into the header FIFO, and its words go into the data
FIFO. In the core domain the writer pops both FIFOs, decides at sop whether the
PDU is kept, writes a descriptor word and the data into the pages of its queue,
and commits the PDU at eop. Words of beam 31 go to the configuration unit
instead.

Each carrier core walks its dwell plan. For every frame it takes ownership of
one beam, reads that beam's two queues through its own bank read slot, and
writes the frame into its output FIFO as 32-bit entries. The carrier side, on
the modulator's clock, splits the entries into 16-bit words and runs the
request and stop handshakes with the modulator.


Buffer organisation
-------------------

Pages and banks
~~~~~~~~~~~~~~~

The buffer holds 256 pages of 16 words (64 bytes) in the eight banks. Word
``w`` of page ``p`` lies in bank ``w mod 8`` at row ``2p + w/8`` (integer
division). A page therefore takes two rows of every bank, the 256 pages fill
the 512 rows exactly, and consecutive words of a page sit in consecutive banks.
Port 0 of every bank writes and port 1 reads. Banks 0 to 3 form the north row
and banks 4 to 7 the south row, west to east.

A PDU of ``N`` bytes is stored in the pages of its queue as one descriptor word
``{ptype[15:0], length[15:0]}`` followed by ``ceil(N/4)`` data words, first
byte in bits 31:24. The next PDU of the queue starts in the word after it, so
PDUs are word aligned and run across page boundaries.

Queue state
~~~~~~~~~~~

Each queue has one row of registers. The writer owns the tail fields, the
carriers own the head and fragment fields, and the free count is advanced by
the page frees themselves. A commit, a write-back and a page free on the same
queue in one cycle therefore touch different registers.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 12 52

   * - Field
     - Bits
     - Owner
     - Reset
     - Meaning
   * - ``tail_page``
     - 8
     - writer
     - q
     - page that takes the next word
   * - ``tail_word``
     - 5
     - writer
     - 0
     - next word in the tail page, 16 when the page is full
   * - ``alloc_count``
     - 9
     - writer
     - 0
     - pages allocated to the queue, modulo 512
   * - ``head_page``
     - 8
     - carrier
     - q
     - page of the next word to send
   * - ``head_word``
     - 5
     - carrier
     - 0
     - next word in the head page (0 to 16)
   * - ``head_byte``
     - 2
     - carrier
     - 0
     - next byte in the head word
   * - ``frag``
     - 1
     - carrier
     - 0
     - a PDU of this queue is in fragmentation
   * - ``frag_left``
     - 12
     - carrier
     - 0
     - bytes left of that PDU
   * - ``crc``
     - 32
     - carrier
     - 0
     - CRC-32 state of that PDU
   * - ``free_count``
     - 9
     - page free
     - 0
     - pages freed by the queue, modulo 512

The pages a queue holds are ``alloc_count - free_count + 1`` (modulo 512). A
queue has data to send when its head and tail differ. The bytes left of a PDU
in fragmentation are kept here because the page that holds its descriptor may
be freed before the PDU ends, and the next fragment may go out on the other
carrier. ``frag_left`` and ``crc`` have no reset, because they are read only
while ``frag`` is set.

Every page free counts in ``free_count`` in the cycle in which the link unit
accepts it. The carrier sends the queue number with the page (``pf_queue``),
and the link unit accepts at most one free a cycle, so the count needs only an
increment. Written back only at the end of a frame, ``free_count`` would
leave the writer's quota check behind by up to a whole frame of frees.

The registers of a row run on the core clock and load through three enables:

- writer fields, on a commit to the queue
- carrier fields, on a write-back of the queue's beam
- free count, on a page free of the queue

Every queue owns a page
~~~~~~~~~~~~~~~~~~~~~~~

After core reset queue ``q`` holds page ``q`` with head and tail at word 0, and
pages ``2*NUM_BEAMS`` to 255 are free. A queue never gives its last page back.
A page is freed only after the head has moved into the next page through its
link, so a drained queue keeps the page whose link the writer writes next.
Without this rule the writer would write the link of a free page and cut the
free list or another queue's chain.

Links, free list and page pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry ``p`` of the link macro holds the page after ``p`` in bits 7:0 (the rest
is 0). Port 0 only writes and port 1 only reads. Free pages are kept in three
places:

- the pool, ``2*NUM_BEAMS`` page numbers in flops, from which the writer takes
  at most one page a cycle
- the free list, linked through the link entries, with head, tail and count
  registers
- the virgin counter, which hands out pages never used since reset, in order
  from ``2*NUM_BEAMS`` to 255

The pool is refilled from the virgin counter, one page a cycle with no RAM
access, while virgin pages last, and after that from the free list by a pop.
A pop of a longer list reads ``link[head]`` on port 1 to find the new head,
and one pop at a time is in flight. A pop of a list of one page needs no read,
because the list is empty after it. Were a pop allowed only with two or more
pages on the list, the last free page could never be handed out.

A page freed by a carrier goes into the pool when it has room and is
otherwise spliced onto the list. Carriers A and B take turns when both free a
page in one cycle. The pages of a PDU dropped in flight go back as one chain
with one splice, which writes ``link[tail]`` to the first page of the chain. A
splice onto an empty list writes no link.

The port rules are:

- Port 0, each cycle: a link write of the writer first, else one splice (a
  chain from the writer first, else a single page from a carrier when the
  pool is full). A splice onto an empty list can share the cycle with the
  writer's link write.
- Port 1, each cycle: carrier link reads first (A and B alternate when both
  wait), else a pool pop. A pop of a one-page list uses no port.
- A pop and a splice never happen in the same cycle.

The last rule closes a hazard of the plain free list. With one page on the
list (head and tail both page 17), a pop that reads ``link[17]`` in the cycle
in which a splice writes ``link[17]`` reads undefined data from the macro and
can hand one page out twice.

The pool replaces the single prefetched page of the first plan. Refilling one
page takes a port-1 read that waits behind the carriers' link reads, while
one-word PDUs spread over many queues can need a new page in consecutive
cycles. A pool of ``2*NUM_BEAMS`` pages covers one page crossing of every queue
at once, and the virgin counter fills it after reset without the RAM.

A link is read only for a page whose data is committed, and the writer writes
that link before it commits, so a carrier's link read never meets the writer's
write of the same entry.

Space and quota
~~~~~~~~~~~~~~~

The writer decides at sop, from the length alone, whether a PDU is kept. For a
PDU of ``N`` bytes to queue ``q``, whose tail (including any PDU still being
written to it) is at word ``t`` of its tail page, the new pages are

``new = ceil((t + 1 + ceil(N/4)) / 16) - 1``

and the PDU is dropped when ``new`` exceeds the free pages (pool, list,
virgin counter and the writer's prefetched pages), or when the queue would
then hold more than ``QUOTA_PAGES`` = 128 pages. The writer takes the pages of
one PDU at a time, and the next PDU is admitted only after the previous one
has taken all its pages, so no pages need to be reserved. A page free counts
once the link unit has accepted it, so frees still on their way (a carrier's
free waiting for the port, a dropped chain waiting for its splice) are not yet
seen. A PDU of 4,080 bytes takes at most 64 new pages, and the quota keeps one
queue below half of the buffer.


Bank reads
----------

The two carriers share the read ports of the banks by time slots, not by
arbitration. A free-running 3-bit core counter ``phase`` gives carrier A the
read port of bank ``phase`` and carrier B the read port of bank
``(phase + 4) mod 8`` in every core cycle. Word ``w`` of a page is in bank
``w mod 8`` and the slot moves by one bank a cycle, so a reader that streams
consecutive words reads one word every cycle once it is aligned. This holds
across page boundaries too, because word 15 of a page is in bank 7 and word 0
of the next page in bank 0.

We chose slots over the arbiter of the first plan. There the loser of a bank
collision retried a cycle later, which shifted its stream, and the two carriers
could collide again after every queue switch. With fixed slots the carriers
never meet on a bank, there is no retry or reorder, the bank mux select of each
carrier is the phase itself, and the read latency is a constant. The cost is
alignment. After a jump (a frame start, a queue switch or a pause of the
reader's prefetch) the reader waits up to 7 cycles for its slot to reach the
bank of the next word, and the reader's prefetch FIFO covers that wait. Because
the two slots are four banks apart, one bank of the north row and one of the
south row are read in every cycle.

A read request goes through ``READ_SLICES`` = 1 register stage to the port-1
pins. The macro reads at the next rising edge and drives ``dout1`` after the
falling edge. Each bank has a 32-bit capture register beside its ``dout1``
pins, clocked on the next rising edge, and nothing else sits on that half-cycle
path. A registered 8:1 bank mux per carrier follows, so the data reaches the
carrier ``READ_LATENCY`` = 4 cycles after its request, in order.


Writer
------

The writer has two write lanes. The descriptor and the first data word of a
PDU go out in the same cycle. They are adjacent words and therefore in
different banks. When a page boundary falls between them, the first data word
goes to a second page in the same cycle, which is why the writer keeps up to
two pages prefetched from the pool. Every further word takes one cycle, so a
PDU of ``k`` data words costs ``k`` cycles. Even for one-word PDUs the writer
needs 60 M of the 75 M core cycles a second.

The lanes are broadcast to all banks rather than wired per bank. Lane ``k``
(0 or 1) is a registered writer output:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Signal
     - Bits
     - Meaning
   * - ``wr_valid[k]``
     - 1
     - the lane carries a word
   * - ``wr_bank[k]``
     - 3
     - bank of the word
   * - ``wr_row[k]``
     - 9
     - row in that bank
   * - ``wr_data[k]``
     - 32
     - the word

Both lanes run along the centre channel through ``WRITE_SLICES`` = 2 register
stages, equal for all banks, and the last slice of each bank selects the lane
addressed to it. Two lanes never address one bank in a cycle. Lane 0 carries
the descriptor at sop and every later data word, and lane 1 the first data
word beside the descriptor.

A PDU is committed ``WRITE_SLICES + 2`` = 4 cycles after the cycle in which the
writer presented its last word on its lane registers. Two of these cycles are
the slices, one is the macro's write edge and one the tail register, so the
last word is in its bank before any carrier can see the new tail. A commit
straight from the writer could let a carrier beside the eastmost bank read that
word before its write arrived.

A PDU is dropped in flight when its word count or eop empty count does not
match its length, or when a decoder reset falls before its eop word has
transferred (``in_flush``). Its pages return by one chain free, and the queue
tail stays at the last committed PDU. The link of the committed tail page may still point
into the freed chain. This is harmless because no carrier follows a link beyond
committed data and the writer rewrites that link at its next page crossing.

Configuration words are passed to the configuration unit, one command a cycle
with no backpressure.


Carriers
--------

Scheduler and beam ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier core walks its active dwell plan, whose entries hold a beam and a
frame count. For each frame it acquires the frame's beam. Carrier A may acquire
on even core cycles and carrier B on odd ones (``phase[0]``), each against the
other's registered ownership, so the two can never take one beam in the same
cycle. A carrier owns the beam from the start of staging until the frame has
been written back or discarded. If the other carrier owns the beam, the frame
is built as padding only, so neither carrier ever waits on the other.

Whole-frame ownership of a beam keeps both queues of the beam in one carrier's
working registers for the frame, so the order within a queue follows from the
commit protocol alone. Its cost is listed under limitations.

Frame build
~~~~~~~~~~~

At the start of staging the carrier core loads the two queue states of its
beam into working registers and reads the beam's MODCOD, which fixes the data
field length and the BBHEADER for the frame. The fill decision then runs once
per packet boundary, in one cycle, and gives a whole packet, a fragment or
padding and the new remainder (rules in the interface document). The reader
fetches the words of the chosen queue through its slot and follows the page
links. The GSE encapsulator inserts headers and the CRC-32, and the packer
writes 32-bit entries into the output FIFO.

The queues of the beam are served in an order fixed for the frame:

#. class 0, until it has no PDU that a packet boundary can take
#. class 1, until the same
#. padding to the end of the data field

A queue with a PDU in fragmentation (at most one of the two can be) resumes
it as its first packet in the frame, since the cut PDU is at the head of its
queue. Once class 0 has been found empty at a packet boundary, the frame does
not go back to it, and a class-0 PDU committed after that waits for the next
frame of its beam. While class 1 has a PDU in fragmentation, class 0 keeps
room for its last fragment: a class-0 PDU is sent whole only if the last
fragment still fits after it. A class-0 PDU that does not is not cut, and
class 1 becomes current instead, so that a beam never has two PDUs in
fragmentation and saturated class-0 traffic cannot strand a cut class-1 PDU:
the cut PDU ends in the next frame of its beam whose data field holds its
last fragment, and until then each frame carries a middle fragment that
fills its data field. That frame cuts no class-1 PDU and pads where one
would be cut, so that a class-1 PDU cut at every frame end cannot strand a
long class-0 PDU in turn. A frame therefore has at most one queue switch,
two reader jumps with the one at the frame start.

Without the kept room, class-0 packets that fill the data field to within
6 + ``L`` bytes leave the resume no place, or only a middle fragment of
``R - 3`` bytes, in every frame while class 0 stays saturated. The room is
taken off in the whole-packet fit that the reader registers with each
descriptor (``fit_bytes``), so the fill decision itself is unchanged.

Class 0 goes ahead of a resumed class-1 PDU because the other order, the
resume, then class 0, then class 1 again, puts three reader jumps into the
first few packets of a frame. With a short last fragment and a one-byte
class-0 PDU whose data word needs a link read, that is about 28 core cycles
of fetch for 5 or 6 bytes sent, which the 12 staged entries do not cover (see
Throughput), and the same fetches during staging push the ready edge of a
restart past 64 carrier cycles.

A packet boundary takes a PDU only once the reader can have its descriptor
at the head. The decision compares the head with a settled copy of each tail,
not with the live tail. Two registers per class hold it, ``pending`` and
``settled``. Both load the live tails at the frame start, and every 32 core
cycles ``settled`` takes ``pending`` and ``pending`` takes the live tail. A
PDU committed after the frame start is therefore seen from 34 to 65 cycles
after its commit, and the PDUs committed before the frame start are seen at
once, because the reader fetches them during its jump. The compare is
registered and starts from flops, not from the beam mux of the queue tails. The cost is 57 flops per carrier.

The settled tail is needed because the decision has no exit while it waits
for the reader head. Once the reader has caught up with its queue, every later
commit restarts the fetch. The tail reaches the reader's register one cycle
after the commit, a PDU that starts a page needs a link read (about 6 cycles
with the turn of the other carrier), the slot reaches the bank after up to 7
cycles, and the word arrives 4 cycles after its request and is loaded into the
head a cycle later. That is about 20 cycles, well inside the 34 of the settle
delay. Against the live tail, one-byte PDUs arriving at 60% to 90% of the
carrier's packet rate would make the decision wait up to 8 cycles at every
boundary for one 5-byte packet, against the 1.76 bytes a cycle that the
modulator takes, and the output FIFO would run empty within the frame.

The order is fixed because a queue chosen afresh at every packet boundary
starves the output FIFO. Each switch between the two queues is a reader jump,
8.5 to 12 cycles of realignment and read latency, so one-byte class-0 PDUs
arriving every 24 cycles over a class-1 backlog give about 0.8 bytes a cycle
against the 1.76 the modulator takes, and the output FIFO runs empty after
about 130 cycles.

Staging, commit and page freeing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier stages its next frame ahead. The info entry, the BBHEADER and the
first bytes of the data field go into the output FIFO before the modulator asks
for the frame. Once ``STAGE_MIN_ENTRIES`` = 12 entries of the frame (info entry
included) are written, or the whole frame if it is shorter, the frame is
offered (``staged_count`` advances). The request crossing back into the core
commits the frame.

Up to the commit everything is revocable. The queue state exists only in the
working registers and no page has been freed. While staging, the encapsulator
may cross at most one page boundary per queue. The page it leaves is a deferred
free, issued at commit, and staging pauses before a second crossing until the
commit. After commit the reader frees every page as it leaves it. When the data
field has been produced, the working registers are written back and the beam is
released.

A staged frame that is never requested (stop, carrier reset) is discarded. Its
queue state was never written back and no page was freed, so the next frame on
that beam, on either carrier, starts exactly where the discarded one started.
The discarded frame's place in the dwell plan counts as used, and the next
frame of that carrier takes the place after it.

The first plan held every page of a frame until the frame was produced and
requested. With two carriers sending 9/10 normal frames (7,264 data bytes, 55
us each at 66 MHz) over a backlog, 207 pages arrive during one frame, and the
pages held reach 277, more than the 256 of the buffer. Freeing pages as they
are consumed bounds what a carrier holds beyond the queued data to the page it
reads and one deferred page per queue.

The price is paid at a carrier reset in mid-frame. That frame's pages are
already free, so its data is lost. The core side finishes producing the
committed frame into nothing, writes the queue state back as if it had been
sent, and only then stages again. A stop through the handshake never loses
data, because it takes effect at a frame boundary.

The core commits a frame only while it is not in abort (its side of the
output FIFO is not in flush). A frame accepted by the carrier side in the
last cycles before a carrier reset is therefore either committed, and then
lost with the reset, or never committed, and then staged again and sent
later. Both keep the order within each queue.

Output FIFO and carrier side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output FIFO has ``OUT_FIFO_DEPTH`` = 32 entries of 36 bits
(``{sop, eop, nbytes[1:0], data[31:0]}``), four bytes of frame each. The first
entry of a frame is an info entry with its beam, MODCOD and frame size, and the
body entries follow with the last one marked by eop and its byte count. The
core side can write one entry a cycle, 300 MB/s, against the 132 MB/s the
modulator takes, so a frame is produced well ahead of its transmission and the
next frame is staged before the current one ends. The carrier side splits each
entry into two 16-bit words. Entries of 16 bits would give 150 MB/s, too
little margin for bank alignment and small PDUs.

The frame sequence number is kept on the carrier side. It counts the frames
started since that carrier's last reset, from 0, so it needs no crossing and
survives a core reset.

Stop and restart
~~~~~~~~~~~~~~~~

A stop request drops the carrier's request ready at the next edge, and a frame
in progress ends normally. The carrier side acknowledges four carrier cycles
after that frame's eop, or after the stop request when it is idle, and passes
the stop to the core at the same time. Accepted requests and the stop cross
through separate two-flop synchronizers, and four cycles at 66 MHz are longer
than the worst skew between the two crossings at 75 MHz, so the core always
sees the last accepted request before it sees the stop. The core acts on the
stop only after it has been high for three core cycles, so an accept that is
synchronized one cycle later still commits.

On the stop, the core side discards its staged frame, releases the beam and
reports stopped. The carrier core's clock gate closes while it is stopped and
idle (enable ``!idle_stopped || abort || !stop_req``). The modulator may then
stop its clock and must reset the carrier before its next request.

The carrier reset flushes the output FIFO as a unit and raises ``abort`` in
the carrier core while the core side of the FIFO is in flush. When the reset
and the flush have ended, the core side stages a frame again and the carrier
side raises its request ready. After release the path is the reset
synchronizer, the flush handshake in both domains, the acquisition of the
beam, up to 11 cycles of alignment and read latency, the 12 staged entries and
the crossing of ``staged_count``. We expect 38 to 45 carrier cycles against
the limit of 64. The measured figure comes from the run records.

The 64-cycle limit applies to the restart after a stop, where no frame is in
flight at the reset. After a reset that cuts a committed frame, the core side
must first finish that frame into nothing, with its side of the output FIFO in
flush and so without backpressure. We bound that drain from the carrier's
release, although it starts with the reset:

- A frame is at most 7,274 bytes (9/10 normal, BBHEADER included), and the
  core side produces no less than 2.5 bytes a cycle (one-byte PDUs, see
  Throughput), so the bytes take at most 2,910 cycles.
- The reader jumps at most twice in a frame (the frame start and one queue
  switch), 12 cycles each, which adds 24 cycles.
- The write-back and the return through the idle state to staging take fewer
  than 10 cycles.

That is 2,944 core cycles, and we take 3,000. The flush handshake of the
carrier reset runs during the drain. The staging of the next frame, its 12
entries and the crossing of ``staged_count`` come after it and fit in the 64
carrier cycles of a restart after a stop. The carrier is therefore ready
within 3,000 core cycles plus 64 carrier cycles of its release, the limit that
the interface states.

A stop can arrive while the core side is still finishing such a frame, when
the carrier side has left its reset and is idle. Were it acknowledged at
once, the modulator would reset the carrier again and the restart after the
stop would wait for the whole drain. The carrier side therefore holds the
acknowledge, and with it the stop to the core, until the cut frame is
finished:

- The scheduler copies its commit flag, which is high from the commit of a
  frame until its write-back, also while a cut frame is dropped, into
  ``producing``. It crosses to the carrier side in ``u_to_mod_sync`` beside
  ``staged_count``.
- Until its first accept after a reset, the carrier side can see
  ``producing`` only for a frame that the reset cut. While it does, it holds
  its stop count at zero, so the acknowledge comes four cycles after it sees
  ``producing`` fall, within the drain bound above.
- A frame committed before the reset has ``producing`` high before the
  release, so the flag is in the synchronizer from its first edge and even a
  stop sampled at that edge waits. A request accepted in the last cycle
  before a short reset commits about four core cycles after the accept,
  which still reaches the synchronizer before the first acknowledge is due.

The reset that follows the acknowledge then finds the core side idle, and the
restart meets the 64 cycles.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``dec_rst_n``
     - ``ing_ready`` falls at once (asynchronous reset of the port register).
       The core side first delivers every word that the port accepted before
       ``dec_rst_n`` fell, then the ingress FIFOs are flushed as a unit. The
       writer sees ``in_flush``, drops the PDU whose eop word had not
       transferred and returns its pages, and ignores data until the next sop
       after the flush. A PDU or command whose last word transferred before
       the reset is kept. The carriers go on.
   * - ``core_rst_n``
     - The port domains close first (below). Then the whole core resets. The
       buffer is emptied, every queue is back on its own page and the
       configuration returns to its reset values. The ingress FIFOs and both
       output FIFOs are flushed as units. A frame in flight on a carrier ends
       with ``*_error``. Each port reopens once the core is out of reset and
       its own FIFO flush has finished.
   * - ``moda_rst_n``
     - Carrier A's side resets asynchronously and its output FIFO is flushed
       as a unit. Its core side drops its staged frame and its beam, and a
       committed frame in production is finished into nothing and written
       back. Carrier B and the ingress go on.
   * - ``modb_rst_n``
     - As ``moda_rst_n``, for carrier B.

Unit reset of an async FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one side alone would leave the Gray pointers of an async FIFO
apart. For example, with write pointer 21 and read pointer 9 in an output
FIFO, a carrier reset that clears only the read pointer makes the core side see
21 words and the first frame after restart starts with stale words. Every async
FIFO is therefore reset as a unit by a flush handshake between its two sides.
``bbf_fifo_flush`` runs on each side with the flops below, and the peer's
``request`` and ``cleared`` reach it through a two-flop synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Flop
     - Behaviour
   * - ``flush``
     - Set by the side's own domain reset (asynchronously), by ``hold``, or
       when the synchronized peer ``request`` is 1. On the core side of the
       ingress FIFOs (``DRAIN``) the request must have been 1 for two cycles
       and both FIFOs and the writer's input stages must be empty. Cleared
       once ``seen`` has been 1 for two cycles and the synchronized peer
       ``request`` is 0.
   * - ``seen``
     - Set in flush when the synchronized peer ``cleared`` is 1. Cleared on
       entry to the flush and while ``hold`` is 1.
   * - ``request``
     - 1 in flush until ``seen`` has been 1 for two cycles, and 1 in reset.

The outputs are ``cleared`` (the side is in flush) and ``purge`` (in flush and
``seen``). While a side is in flush its ready (write side) or valid (read side)
is held low, so nothing is pushed or popped. Its pointers are not on any reset.
They keep their last values at the start of the flush and are set to 0 only in
purge, once the peer is known to be in flush. Every flush starts at power-on,
because the flush flops reset into flush, so the pointers are defined before
the first transfer.

An asynchronous clear would be unsafe. After a decoder reset, a write pointer
cleared at once can reach the core's pointer synchronizer before the flush
request does, and the core reads the stale words between its own pointer and
0, or a pointer caught in mid-change. With the clear in purge, the peer is in
flush before the pointer moves. The ``request`` of the side stays high for two
cycles after its purge begins, so the zeroed pointer has passed into the
peer's synchronizer before the peer can leave its flush.

The handshake cannot deadlock. A side's ``request`` falls as soon as it has
seen the peer's ``cleared``, and it never waits for the peer's ``request``.
Each side's ``cleared`` stays high until that side leaves its flush, which it
cannot do before the peer's ``request`` has fallen, so each side sees the
other's ``cleared``. A reset shorter than the peer's synchronizer still flushes
both sides, because ``request`` is held until the peer has answered. When both
sides are reset together, each sees the other's ``cleared`` during the overlap
and both leave once the later reset is released.

The carrier side of an output FIFO has a ``hold`` input, which is 1 while the
core is closing for its reset and no frame is in flight. It keeps that side in
flush, with its ``request`` high, until the core reopens, so the FIFO leaves
its flush only after the core reset.

A side whose clock has stopped stays in flush until its clock runs, and the
other side waits. Only an output FIFO can be in that state, and it holds only
that carrier's own logic.


Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - Clock
     - Frequency
     - Source
     - Domain
   * - ``core_clk``
     - 75 MHz
     - chip clock generator
     - writer, config, link, queue state, banks, carrier cores, core sides of
       all async FIFOs
   * - ``dec_clk``
     - 60 MHz
     - uplink decoder, asynchronous
     - ingress
   * - ``moda_clk``
     - 66 MHz
     - modulator A, asynchronous, stops off air
     - carrier side A
   * - ``modb_clk``
     - 66 MHz
     - modulator B, asynchronous, stops off air
     - carrier side B
   * - ``scan_clk``
     - 25 MHz
     - tester
     - every register in scan shift

Each functional clock passes its own root mux (``bbf_clock_mux`` on
``sky130_fd_sc_hd__mux2_2``), which selects ``scan_clk`` when ``scan_mode``
is 1. The trees are built after the muxes. ``core_clk`` and ``scan_clk``
enter side by side on the south edge, about two thirds of the way east, beside
the core root mux, ``dec_clk`` at the west edge and the modulator clocks at the
east edge.

The clock stage (``flow/bbf/clock.tcl``) builds one tree per root mux and sizes
the muxes to mux2_8. Each mux sits at its port and takes the pin directly, with
no port buffer. ``scan_clk`` reaches the core mux from its pin as well, and the
three far muxes through a buffer and one repeater each. The tree builder's
leaves of up to 14 registers stay. Under each carrier gate, every leaf gets a
copy of the gate (sdlclkp_4) beside it, and the single gate at the root goes
away. Leaves and gate copies are grouped under taps of up to 12, and the core
mux drives three trunks, one over the free taps and one over each carrier's
taps. A trunk is a Steiner tree of clkinv_16 repeaters. At each branch point
the branch that leads to the farthest tap goes on, and every other branch gets
a driver of its own, sized for its load, so that the stages on the long path
carry their own wire and little else. Each SRAM clock pin has a leaf of its
own. Leaves that arrive early get delay cells on their input, in steps of 0.2
to 0.9 ns. In scan shift all four trees hang on ``scan_clk``, and delay cells
ahead of the three short trees' scan inputs bring their mean arrival to that of
the core tree, so that chain ends in every domain meet the same port budget.
The clock and reset map gives the insertion and skew of the latest build.

Crossings
~~~~~~~~~

Data crosses only through Gray-pointer async FIFOs in flops
(``bbf_async_fifo``): the ingress data and header FIFOs from dec to core and
one output FIFO per carrier from core to its modulator clock. Control levels
and Gray counts cross through two-flop synchronizers (``bbf_sync``). Every
crossing path has a ``set_max_delay -ignore_clock_latency`` of one core period.
The full list is in the clock and reset map.

Core reset sequence
~~~~~~~~~~~~~~~~~~~

The first plan let the resets of the other domains reach each port domain
through reset synchronizers. A reset that asserts at once in one domain and
lands two or three cycles later in another changes a ready in mid-transfer, so
the two sides of a port can disagree on whether a transfer took place. We
therefore sequence the core reset, and no reset of another domain is ever
applied asynchronously to a running domain.

``bbf_core_reset`` takes ``core_rst_n`` through a reset synchronizer and runs
these steps:

#. ``core_rst_n`` falls, the synchronizer output asserts at once and
   ``core_closing`` rises. It reaches the dec, moda and modb domains through
   synchronizers. Each port domain drops its ready on its own clock. A carrier
   side with a frame in flight ends it with an error word.
#. Each port domain reports closed (``dec_closed`` and the carriers'
   ``closed``), back through synchronizers without reset, because they must
   pass while the core is in reset. A carrier counts as closed when it has
   closed on ``core_closing`` with no frame in flight, when it is stopped
   through the handshake, or when its side of the output FIFO is in flush (its
   own reset). Every closed flag is set by its own domain's reset.
#. With all three closed, the internal reset asserts synchronously to
   ``core_clk`` through the distribution registers. The core sides of the
   async FIFOs reset into flush and put the other sides into flush.
#. When ``core_rst_n`` is high again, the internal reset is held for four more
   cycles and released, and ``core_closing`` falls four cycles after that.
#. Each port reopens on its own FIFO flush only. ``ing_ready`` rises once the
   ingress flush has finished and ``core_closing`` has fallen. A carrier's
   request ready rises once its output FIFO flush has finished and a frame is
   staged.

A core reset therefore completes only when each carrier is running, stopped
through the handshake, or in its own reset. A carrier whose clock was stopped
any other way holds the core in the closing step. A stopped carrier, or one
held in its own reset, keeps its output FIFO in flush until its clock runs
again. That holds only that carrier, and the ingress and the other carrier
reopen without it. Were the ports to reopen together, one stopped carrier
would keep the whole block closed.

The sequencer state has no reset, because it must run while ``core_rst_n`` is
low. It settles within a few cycles once the closed flags are valid, which is
why every reset must be asserted at power-on with its clock running. The one
exception is a carrier clock, which may be stopped while that carrier's reset
is held.

A carrier reset puts the carrier side of its output FIFO into flush. Its
``request`` reaches the core side through the flush synchronizer, so the core
side enters its flush synchronously to ``core_clk``, and that flush is the
``abort`` of the carrier core. The decoder reset reaches the core only through
the ingress flush handshake. The core side of the ingress FIFOs waits two
cycles after the synchronized request, because the peer's write pointer was
published before its request rose and one of the two synchronizers can resolve
a cycle later than the other. By then the read valid counts every word that
the port accepted, and the core side enters its flush once the writer has
taken them all, so a decoder reset costs no accepted word.

Reset distribution
~~~~~~~~~~~~~~~~~~

Every port domain has its own reset synchronizer (``bbf_reset_sync``), which
asserts asynchronously and releases through two flops. Only control state has
a reset. Data, CRC, FIFO storage, FIFO pointers and page numbers that are read
only under a valid have none. The core reset reaches most instances, so it
fans out from the sequencer through one register per region. Each register
drives short nets, which keeps recovery at ss and removal at ff local.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Region
     - Contents
   * - 0
     - ingress core side, writer, configuration
   * - 1
     - link, queue state, banks
   * - 2
     - carrier A core side and its side of output FIFO A
   * - 3
     - carrier B core side and its side of output FIFO B

Clock gates
~~~~~~~~~~~

There are two gates in the RTL, one per carrier core, each closed while its
carrier is stopped and idle. Each is a ``bbf_clock_gate`` on
``sky130_fd_sc_hd__sdlclkp_1`` with its ``SCE`` on ``scan_en``. The clock stage
replaces each by one copy per leaf of its registers (sdlclkp_4, about 230 a
carrier), all on the gate's enable and ``scan_en``. A gated register is then
one cell further from the pin than a free one, where a single gate at the root
took 0.46 ns and a trunk of its own. The enable and scan enable nets to the
copies are buffered in the same stage. The enable holds the scheduler's
``idle_stopped``, a register of the gated core, and the wake terms
``core_cleared`` and the synchronized stop, which come from the free clock, so a
closed gate always reopens. Every register, gate copy and SRAM clock pin sees an
even number of inversions from its root mux: side-branch drivers and trunk
repeaters are inverters, and each tap is an inverter or a buffer as the count
above it requires. The clock stage counts the inversions on every path as it
builds the trunk.

The rows of the queue state and of the configuration tables load through flop
enables on the free core clock. With a gate per row, the clock tree trial
(run t1) built every gated row as a tree of its own, and core_clk insertion
reached 10 ns against 3.5 ns.


Scan mode
---------

Scan shift is the only mode besides functional. With ``scan_mode`` at 1, the
four root muxes replace every functional clock by ``scan_clk`` (25 MHz), and
``scan_en`` shifts ``SCAN_CHAINS`` = 16 chains between ``scan_in[15:0]`` and
``scan_out[15:0]``. The RTL ties ``scan_out`` to 0 and the flow inserts and
stitches the chains.

Synthesis maps plain flops, and the placement script replaces them with their
scan twins before global placement. The chains are stitched after global
placement, by location:

- Flops are grouped by clock domain (traced back through the clock gates and
  buffers to the functional input of the root mux) and clock edge, and no
  chain leaves its group. The 16 chains are shared among the groups in
  proportion to their flops.
- Within a group the flops are ordered along strips 100 um high, from south to
  north and alternately west to east and east to west, and the order is cut
  into chains of equal length. Chains go to the ``scan_in`` ports in the order
  of their first flop from west to east.
- The first stage of a synchronizer always sits directly before the flop that
  it drives, so that no chain ends on it.

No shifted value can reset a domain. In scan mode every reset synchronizer,
every region register of the core reset and every flush reset output passes
the reset pin of its domain straight through. The flops of the reset
synchronizers and the core reset region registers are left out of the chains.
The flush flops, the core reset sequencer state and the other synchronizer
flops are on the chains, because every reset that they could drive is bypassed
in scan mode.

``scan_en`` reaches the scan flops only at stitching, through one
``sky130_fd_sc_hd__buf_4`` at the centre of every 24 flops along a chain and
one ``sky130_fd_sc_hd__buf_8`` per chain that drives them. Connected earlier,
it was a single net of about 12,700 loads during global placement, and the
placer's repair rebuilt that net's Steiner tree after every buffer it inserted
and did not finish. The clock gates take ``scan_en`` directly, so every gate
passes ``scan_clk`` while ``scan_en`` is 1.

The chain lengths come from the stitching report in the run records.


Sizes and margins
-----------------

Die and core
~~~~~~~~~~~~

Utilization counts macros, standard cells and tap cells over the core area.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Item
     - Derivation
     - Area
   * - bank macros
     - 8 x 683.10 x 416.54 um
     - 2.276 mm2
   * - link macro
     - 479.78 x 397.50 um
     - 0.191 mm2
   * - standard cells
     - about 38,000 at about 12 um2
     - 0.456 mm2
   * - tap cells
     - 0.46 x 2.72 um every 28 um of row outside the macros
     - 0.07 mm2
   * - total
     -
     - 2.99 mm2
   * - core at 45%
     - 2.99 / 0.45
     - 6.65 mm2

At 1.6:1 with the long side east-west, the core is about 3,262 x 2,039 um. The
die adds the core margin of the floorplan script on each side. The first
synthesis gave 37,586 cells at 12 beams (section on cell count below), close
to the 38,000 taken here. The tap count is an estimate until the floorplan,
whose figures are in the run records.

As built, the floorplan script sizes the core from the synthesized cells, each
flop at the area of its scan twin, and the macros, and then takes rows off
until the die is within the outline goal of 7,100,000 um2 that joined the
limits at RTL freeze. The cells of the RTL as it now stands need 769.24 rows
at 45%, so the cap sets the core: 768 rows, 3,342.36 x 2,088.96 um, in a die
of 3,362.60 x 2,110.72 um (7,097,507 um2), at 45.14% by the grid stage's count
(runs k11 and k12). The clock pins
``core_clk`` and ``scan_clk`` sit on the south edge at 0.655 of the die width
(x = 2,203 um), where the farthest core register is nearest once a carrier
gate's delay is counted as 1.3 mm of trunk (run c4), and the scan pin pairs
spread on either side of them.

Bank rows
~~~~~~~~~

The banks stand in two rows of four with 60 um gaps, so a row is
4 x 683.10 + 3 x 60 = 2,912.4 um long. The north row is placed R0 and the
south row MX, 120 um apart, so the pair is 2 x 416.54 + 120 = 953.1 um tall.
Both rows turn their bottom edge (``din0``, ``wmask0``) to the centre channel
and their top edge (``dout1``, ``clk1``) to the outer bands.

The bank pins, from the macro's LEF (R0):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Pins
   * - bottom
     - ``din0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``, unused ``dout0``
   * - west, 40 to 185 um up
     - ``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``
   * - east
     - ``addr1[6:2]`` at 68 to 97 um up, ``csb1`` at 396 um up
   * - top
     - ``dout1``, ``addr1[1:0]``, ``clk1``

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Margin
     - Value
   * - east-west room beside the rows
     - 3,262 - 2,912 = 350 um, for the writer at the west end of the channel
       and the read address drivers at the east end
   * - north and south bands
     - 2,039 - 953 = 1,086 um, about 543 um each
   * - north band beside the link macro (397.5 um tall)
     - about 145 um for the capture registers and the north read spine
   * - each gap between banks
     - 60 um less two 5 um halos, 50 um of placement rows
   * - write lanes at the west end of the channel
     - 2 x (1 valid + 3 bank + 9 row + 32 data) = 90 signals

Each gap between two banks is a control channel with placement rows. It
carries the west-edge write controls of one bank and the east-edge read
address of its neighbour, with their register slices. The centre channel
carries the two write lanes from the writer at its west end through the write
slices. The capture registers line the outer edge of each row, and the north
and south read spines run from there east through the bank muxes to the
carrier logic. The link macro sits in the north band near the middle, between
the spine and the die edge, with the queue state beside it. Ingress, config and
writer are in the west, carrier A in the north-east and carrier B in the
south-east. Core-domain logic stays within about 3 mm (Manhattan) of the core
root.

The 120 um channel offers about 176 met3 and 350 met1 tracks at their 0.68 and
0.34 um pitches. Write buses per bank would have needed 8 x (32 + 9 + 1) = 336
signals there, more than the met3 tracks, which is why the lanes are
broadcast. The 90 lane signals leave the writer at the west end of the
channel, which is still the most congested part of the floorplan and is
watched in the global route.

Timing budgets
~~~~~~~~~~~~~~

Timing is signed off at ss, 1.60 V, 100 C with 5% derates (10% on the SRAMs,
which have only a typical view), and hold also at ff.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 40

   * - Clock
     - Period (ns)
     - Setup uncertainty, 3% (ns)
     - Skew limit (ns)
   * - ``core_clk``
     - 13.333
     - 0.400
     - 0.6
   * - ``dec_clk``
     - 16.667
     - 0.500
     - 0.5
   * - ``moda_clk``, ``modb_clk``
     - 15.15
     - 0.455
     - 0.5
   * - ``scan_clk``
     - 40.0
     - 1.200
     - 0.5

Hold uncertainty is 50 ps on every clock. A core cycle leaves about 12 ns of
logic after uncertainty and skew, which the RTL keeps to about 25 levels.

The bank read data has half a core cycle. From the falling edge at the macro to
the next rising edge at the capture register there are 6.667 ns, less 0.400 ns
uncertainty, for the macro's clock-to-output, the wire to the capture register
and its setup, with the skew between ``clk1`` and the capture register on top.
The typical-only macro view gives 0.38 to 0.53 ns for ``clk1`` to ``dout1``, so
the margin looks large, but it rests on that view and is an estimate until the
macro is characterized at ss.

The port delays count from the mean clock arrival at the block's registers, so
the insertion delay cancels and only the skew of each port register against
the mean takes from the budget.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Ports
     - External delay (ns)
     - Period (ns)
     - Left inside the block (ns)
   * - ``ing_*`` inputs
     - 7.5
     - 16.667
     - 16.667 - 0.500 - 7.5 = 8.667, pin to FIFO storage register
   * - ``ing_ready``
     - 7.5
     - 16.667
     - 8.667, register to pin
   * - ``cara_*``, ``carb_*`` inputs
     - 7.0
     - 15.15
     - 15.15 - 0.455 - 7.0 = 7.695, pin to input register
   * - ``cara_*``, ``carb_*`` outputs
     - 8.0
     - 15.15
     - 15.15 - 0.455 - 8.0 = 6.695, register to pin

Every port is registered at the boundary on both sides, and the port registers
are placed at their pins, so each budget holds one clock-to-output or one
setup and a short wire.

The insertion delay targets are 3.5 ns on ``core_clk`` and 3.0 ns on every
other clock, from the port at ss with the 5% late derate. ``scan_clk`` reaches
the registers through the same trees as the functional clocks, so it is held to
3.0 ns through the core tree as well.

Stage delays
^^^^^^^^^^^^

The stage delays below are read from run k4, which is the flow of release 1.0
(run k3) built again to its detailed route and extracted at ss with the SDC
derates, on the latest core path, and from the clock stage of run c5 for the
gate copy.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Stage
     - Load
     - Delay (ns)
   * - pin wire to the root mux
     - 20 um
     - 0.14
   * - root mux, mux2_8, three trunk roots
     - 0.12 pF
     - 0.45
   * - clkinv_16 trunk stage with its wire
     - 0.15 to 0.32 pF
     - 0.19 to 0.52, 0.29 on average
   * - tap, clkinv_16, 12 leaves
     - 12 leaf inputs
     - 0.22
   * - tap, clkbuf_16, 12 leaves or gate copies
     - 0.15 to 0.3 pF
     - 0.35 to 0.69
   * - gate copy, sdlclkp_4, one leaf (estimate, run c5)
     - 0.01 pF
     - 0.34
   * - leaf, clkbuf_16, up to 14 registers
     - 0.05 pF
     - 0.28 to 0.35
   * - balance cells on an early leaf
     - one leaf
     - 0.20 to 0.91 each

On that path (run k4, 5.01 ns) the ten trunk stages took 2.96 ns over 3.0 mm
to the tap, about 1 ns per mm. A repeated inverter line on met3 and met4 costs about 0.33 ns
per mm, since a clkinv_16 stage carries about 1.1 mm of wire within 0.25 pF.
The trunk runs at more than twice that, because a stage on the long path also
drives the branches that leave it: a Steiner trunk over 40 to 60 taps has a
branch point every 0.3 to 0.5 mm, and each costs the stage at least an inverter
input (38 fF for a clkinv_16, 10 fF for a clkinv_4).

Budget
^^^^^^

The budget counts fanout levels as well as distance. From one mux to about 100
taps at a fanout of four or so, the trunk needs at least four stages, and 3.4
mm needs at least three stages of 1.1 mm, so a trunk that branches only where a
repeater stands anyway has four stages at best (1.2 ns).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Segment (ns)
     - ``core_clk`` gated
     - ``core_clk`` free
     - ``scan_clk`` core tree
     - port clock
     - ``scan_clk`` port tree
   * - Pin wire, no port buffer
     - 0.15
     - 0.15
     - 0.15
     - 0.15
     - 0.15
   * - Scan route to a far root mux
     - 0
     - 0
     - 0
     - 0
     - 1.20
   * - Root mux, mux2_8
     - 0.45
     - 0.45
     - 0.45
     - 0.40
     - 0.40
   * - Trunk to the tap
     - 1.40
     - 1.75
     - 0.90
     - 0.50
     - 0.40
   * - Tap, up to 12 leaves or gate copies
     - 0.35
     - 0.35
     - 0.35
     - 0.45
     - 0.45
   * - Gate copy, sdlclkp_4
     - 0.35
     - 0
     - 0.35
     - 0
     - 0
   * - Leaf, clkbuf_16, up to 14 registers
     - 0.30
     - 0.30
     - 0.30
     - 0.40
     - 0.40
   * - Balance residue on the latest leaf
     - 0.15
     - 0.15
     - 0.15
     - 0
     - 0
   * - Margin left for the extraction
     - 0.35
     - 0.35
     - 0.35
     - 1.10
     - 0
   * - Target
     - 3.5
     - 3.5
     - 3.0
     - 3.0
     - 3.0

The extraction margin comes from run k4, where the extraction read 0.34 ns more
than the placement estimate of the same routed database on the latest core
path (5.01 against 4.67 ns). Of that, 0.17 ns is in one trunk stage whose edge
the estimate draws straight across bank 2 of the north row, and the rest is
0.01 to 0.03 ns a stage of coupling that the estimate's clock wire value leaves
out. The balance cells on the latest leaf had been chosen on the estimate, so
the extraction's latest sink was a delayed leaf, not the farthest one.

The structure of release 1.1 has a larger gap, 0.66 ns on the latest core path
of run k5 (4.87 against 4.21 ns), over the margin. Its taps were grouped on
distance alone, so a tap could drive gate copies on both sides of a bank, and
28 trunk and tap nets had a driver and a load between which every L-shaped
wire crosses a macro. Two such nets over bank 1 read 2.6 times their estimated
wire capacitance. Run c6 keeps groups and edges off the macros, with corners
beside them, and cut the gap on the same placement to 0.18 ns.

The trunk budget is still the whole problem. ``core_clk`` needs the gated
trunk within 1.40 ns, 0.41 ns per mm over 3.4 mm, which is close to a repeated
line with four or five stages. ``scan_clk`` through the gated trees leaves
0.90 ns for the same distance, 0.26 ns per mm, which is faster than a repeated
line of this library, so ``scan_clk`` does not meet 3.0 ns through the core
tree with the bank array across the die, whatever the trunk. The same holds
for ``scan_clk`` through the port trees, whose roots sit 2.5 to 3.3 mm from the
scan pin.

The skew budget of ``core_clk`` is 0.1 ns within a leaf, 0.1 ns between the
leaves of a tap, 0.2 ns of residue after the balancing delay cells (their
smallest step is 0.2 ns) and 0.15 ns between the estimate and the extraction,
0.55 ns against 0.6. ``scan_clk`` runs through the same trees and needs 0.5 ns,
so its residue must stay within 0.15 ns, which the 0.2 ns step does not
guarantee. The port trees are the tree builder's own, with 0.07 to 0.15 ns in
run k3. Skew is read on late arrivals, with the derates in them, as the
project's clock script reports it. The delay cells shrink about 2.5 times from
ss to ff and a loaded clkinv_16 stage about 1.6 to 2.1 times, so a balanced leaf
is clocked up to about 0.2 ns early against an unbalanced one at ff. That is
left to the hold repair of the route stage and the ECO rounds, which sign-off
checks at ff.

Runs c4 and c5 record the attempts made against these budgets and what limits
each.

The transition limit in both SDC modes is the cell library's own 1.5 ns. The
SRAM views limit the slew at their ``addr`` and ``wmask`` pins to 0.04 ns,
which is the end of their tables and is met by no kit cell at ss. Their setup
and hold tables are flat in slew, so that limit says nothing about timing. The
flow drops it from its run-time copies of the views, which leaves the views'
default of 0.5 ns on every SRAM input.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Path
     - Needed
     - Provided
   * - ingress into the buffer
     - 60 M words/s (one word per ``dec_clk``)
     - 75 M core cycles/s, one PDU word a cycle with the descriptor beside
       the first word on the other lane (80% duty)
   * - carrier output
     - 132 MB/s (one 16-bit word per 66 MHz cycle)
     - 300 MB/s into the output FIFO (32-bit entries at 75 MHz)
   * - carrier output, one-byte PDUs
     - 132 MB/s
     - 2.5 bytes a cycle, 187.5 MB/s

The small-PDU case is the slowest. A one-byte PDU is a descriptor and one data
word, two reads in consecutive banks, and goes out as a 5-byte whole packet (4
header bytes and its byte), so the carrier core makes 5 bytes every 2 cycles.
Larger PDUs give more bytes per read.

These rates hold for PDUs that the frame can take when it reaches them, that
is, PDUs committed before the frame start or at least 34 cycles before the
packet boundary (see Frame build). A frame that catches up with its queue goes
on to the next queue or pads the rest of its data field, 4 bytes a cycle, and
never waits on a fetch for a PDU that has just committed.

The frame start needs the staged entries to cover the commit round trip. The
12 staged entries hold 44 bytes of frame, 22 modulator words. After the
request, the commit crosses to the core (about 3 core cycles), the reader
realigns (up to 7) and reads (4), about 14 core cycles or 190 ns, in which the
modulator takes about 25 bytes. After that the core side gains on the modulator
at 55 MB/s or more, so the output FIFO never runs empty within a frame.

Note that the carriers cannot keep up with sustained one-byte PDUs at the full
ingress rate. Two carriers send at most 2 x 132 / 5 = 52.8 M such packets a
second against 60 M arriving, so a long run of them fills the buffer and PDUs
are dropped at sop.

Buffer and FIFO sizes
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Item
     - Size
     - Reason
   * - header FIFO (``HDR_FIFO_DEPTH``)
     - 8
     - A slot comes back 4 to 6 decoder cycles after it is filled (two
       synchronizer flops each way, the pop and the registered ready). One-word
       PDUs need one entry a cycle, and 4 entries gave only 0.67 to 1.0 PDU a
       cycle.
   * - data FIFO (``DATA_FIFO_DEPTH``)
     - 16
     - the same round trip, with about 10 words of room for writer pauses
   * - output FIFO (``OUT_FIFO_DEPTH``)
     - 32 entries
     - 124 bytes of frame, twice the staged part
   * - staged part (``STAGE_MIN_ENTRIES``)
     - 12 entries
     - covers the commit round trip at frame start, as above
   * - page pool (``POOL_DEPTH``)
     - ``2*NUM_BEAMS``
     - one page crossing of every queue at once
   * - queue quota (``QUOTA_PAGES``)
     - 128 pages
     - half the buffer, and twice the largest PDU

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply on each rail, which we take at the slow corner,
3% of 1.60 V = 48 mV. The sign-off check states the drop as a share of its own
corner's supply, so 48 mV is the tighter reading. The grid has met1 rails, met4
vertical straps and met5 horizontal straps. Met5 crosses the macros and joins
their met4 ``vccd1`` and ``vssd1`` pins, and the block's supply pins are on
met5 at the west and east edges. With the current fed from both edges, the drop
along the met5 straps at the middle of the die is about

``V = I x Rsq x (W/H) / (8 f)`` = ``0.2 x I x Rsq / f``

for a uniform load ``I``, met5 sheet resistance ``Rsq`` = 0.0285 ohm, aspect
``W/H`` = 1.6 and met5 coverage ``f`` (strap width over pitch). The met4
straps, the vias and the met1 rails add their own share. The table leaves open
what the grid script and the power run have not fixed yet.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - SRAM power
     - 9 x 5 mW = 45 mW, 28 mA at 1.60 V
   * - standard-cell power
     - from the power run of the workload (run records)
   * - met5 strap width and pitch
     - set by the grid script (not fixed yet)
   * - met4 strap width and pitch
     - set by the grid script (not fixed yet)
   * - met5 drop from the SRAM current alone
     - 0.16 mV / ``f``, 1.6 mV at 10% coverage
   * - static drop per rail at sign-off
     - from the sign-off IR run (run records), limit 48 mV

Wire estimates
~~~~~~~~~~~~~~

Every stage before routing, the nets that an ECO round changes and the clock
measurement without a SPEF are timed on estimated wires. The values are in
``flow/bbf/rc.tcl``, which ``make rc`` derives from the routed database of run
e6 and the sign-off extraction of it. The platform's stock values come from
other designs and put too little resistance on every layer for this block.

We derive them as follows:

- The wires of every routed net give its length on each layer and its vias on
  each cut. The SPEF gives its wire capacitance (the net total, ground and
  coupling) and the sum of its resistors.
- Capacitance per layer, and resistance per layer and per cut, are
  least-squares fits over the 45,327 routed signal nets.
- The placement estimate lays each net on a Steiner tree with one value per
  direction. Capacitance per direction is fitted to the whole extracted net
  against its horizontal and vertical Steiner lengths, so detour, vias and pin
  access are in it. Resistance per direction is fitted to the wire's share
  alone (the total less the fitted vias), because the estimate has no vias and
  a via in series adds little to the delay of a long net. Clock nets (those
  driven from a clock network) get a fit of their own. Note that only the
  clock tree builder reads it: on run e6 the placement estimate timed the
  clock nets with the signal values, whatever the clock values were.
- The slow values come from the ss extraction (the maximum rules) and apply to
  every corner, since the flow repairs at ss. A session that also has the fast
  corner gets that corner's own values from the ff extraction (12 to 22% less
  capacitance per layer and 44% less resistance), for hold at ff.
- li1, met5 and via4 carry no routed signal wire, so they keep the platform's
  values.

.. list-table:: Values at ss (platform's values in parentheses)
   :header-rows: 1
   :widths: 34 33 33

   * - Layer or wire
     - Capacitance (fF/um)
     - Resistance (ohm/um, ohm a cut)
   * - met1
     - 0.192 (0.172)
     - 1.666 (0.893)
   * - met2
     - 0.172 (0.136)
     - 1.665 (0.893)
   * - met3
     - 0.219 (0.215)
     - 0.231 (0.157)
   * - met4
     - 0.178 (0.148)
     - 0.231 (0.157)
   * - mcon, via, via2, via3
     -
     - 9.47, 4.84, 3.65, 3.42 (9.25, 4.50, 3.37, 0.38)
   * - signal, horizontal and vertical
     - 0.215, 0.220 (0.172, met1)
     - 1.03, 1.49 (0.893, met1)
   * - clock, horizontal and vertical
     - 0.202, 0.202 (0.215, met3)
     - 0.82, 0.84 (0.157, met3)

The resistance fit per layer matches most nets to within 1.5% (10th to 90th
percentile of fitted over extracted 0.995 to 1.015), and its cut values are
within 8% of those that the extraction is given. The capacitance fit per
layer spreads from 0.83 to 1.12 with coupling. Routed length exceeds the
Steiner length by 7.7% horizontally and 11.9% vertically on signal nets, and
by 14% on nets of 600 to 1,200 um. Short nets carry less capacitance per
Steiner micron than long ones (0.192 fF/um under 50 um, about 0.22 from
200 um up). The fit per direction follows the long nets, so it puts 11% too
much on the median net and 35% too much at the 90th percentile, and the
placement estimate is pessimistic on long chains of short nets. The run
record of r1 compares the estimates with the extraction.

A Steiner tree runs straight through the macros, and no per-micron value can
stand for a route that goes round them. Nets whose pins lie on both sides of a
bank row, and nets in the channel between bank 2 and the link macro, are
routed through the bank gaps or round the macros, and in a congested global
route the router's rip-up iterations sent 162 such nets on detours of up to
5.5 mm (run g3). The flow answers this twice: the global placement is
routability-driven, which keeps the routing demand under the tracks so that
the global route needs no rip-up, and the route stage ends with a repair timed
on the global routes themselves, which sees the detours that remain.


Model checking
--------------

The commit, ownership and page protocol of the carriers is model-checked in
Murphi with rumur at the smallest sizes at which requests collide. ``make
model`` runs the models outside CI. It compiles each verifier with ``-O2
-mcx16``, runs it on 4 threads with stuck-state deadlock detection, and stops
any run after five minutes.

- ``carrier_protocol`` follows the messages between the writer, the link unit,
  the queue state and the two carriers. A message that arrives in a state that
  does not expect it is an error.
- ``staging_pipeline`` follows staging, commit, write-back and release cycle
  by cycle, with the tables and only the stalls and bypasses given in this
  note.

Between them they check ownership (one carrier per beam), data (every page in
exactly one place, a page freed only behind the head, the head never past the
tail), the order within each queue, and deadlock. Two of the protocol runs also
check progress, which costs more than the search, so the largest run goes
without it.

.. list-table::
   :header-rows: 1
   :widths: 30 34 14 10 12

   * - Run
     - Size
     - States
     - Search (s)
     - Result
   * - ``carrier_protocol``
     - 2 PDUs, one stop or carrier reset
     - 8,131,888
     - 164
     - no error
   * - ``carrier_protocol_traffic``
     - 2 PDUs, no stop or reset, progress
     - 708,984
     - 36
     - no error
   * - ``carrier_protocol_restart``
     - 1 PDU, two stops or resets, progress
     - 2,597,048
     - 87
     - no error
   * - ``staging_pipeline``
     - 2 beams of one 3-unit queue, frames of 1 or 2 units
     - 210,784
     - 50
     - no error

The search times exclude the progress passes. The whole ``make model``, fault
runs included, took under 7 minutes. To show that the checks can fail, each
model can switch a reviewed fault back on, and ``make model`` requires an error trace from every
one of them:

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Model
     - Fault switched on
     - Error found
   * - protocol
     - pop beside a splice (R4)
     - read of an undefined link
   * - protocol
     - page freed before the head leaves it (R3)
     - tail page freed
   * - protocol
     - stop overtakes the request
     - request in an unexpected state
   * - protocol
     - staging frees pages at once
     - queue chains hold exactly their pages
   * - protocol
     - stop acknowledged while a cut frame is finished
     - a stopped carrier finds no cut frame in production
   * - pipeline
     - acquisition in every cycle
     - one carrier per beam
   * - pipeline
     - release ahead of write-back
     - a page is freed only behind the head
   * - pipeline
     - staging frees pages at once
     - a page is freed only behind the head

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol model has one class per beam, and its fill rule is reduced to
"may pad at any point". It counts units instead of bytes, with one unit per
page, 4 pages and a pool of one page. It has no banks, so the commit delay is
only "commit after the link write has landed". It has no core reset, and the
decoder reset appears only as the writer dropping a PDU in flight. A carrier's
link read is merged with the read of the unit, and beam acquisition is one
step. The staged and accepted counts become flags and an ordered message
channel that a carrier reset empties, so the FIFO flush handshake itself is
not modelled. A carrier side that holds a stop reads the core's state at
once, without the synchronizer of ``producing``. Stops and resets are bounded
as in the table.

The pipeline model has 2 beams with one queue of 3 units each, one unit per
page and frames of 1 or 2 units. A stop and a carrier reset are merged into one
cancel before commit, and each carrier has at most one event a cycle. It has no
link unit and no CRC or fragment fields. Both models have one queue per beam,
so neither has the fixed class order of a frame.

What they found
~~~~~~~~~~~~~~~

#. A carrier reset in mid-frame after the request was accepted, then the
   carrier leaves reset while its core side is still finishing the cut frame,
   and the modulator raises a stop while the carrier is idle. The stop arrived
   in a state that did not expect it. We decided that the carrier side holds
   such a stop until the frame is finished (Stop and restart), so that a
   stopped carrier never finds a cut frame in production, which the model
   checks. The core side still takes a stop in that state, finishes and
   writes back the frame, and then reports stopped.
#. A stop or reset that arrives during staging must be held until the staging
   logic acts on it, so the cancel is latched.
#. The crossing from the carrier side to the core must deliver a request
   before a stop, and a stop before a reset. The four cycles between a
   frame's eop and ``*_stop_ack`` give that order.
#. The writer's commit must wait until its link write has landed, and a drop
   in flight frees its chain only after its link writes are done.
#. Without the rule that a pop and a splice never share a cycle, a pop reads a
   link entry while a splice writes it (R4).
#. The release of a beam and the write-back of its queue state happen on the
   same edge. The even and odd acquisition cycles are required, and a
   ``MODCOD_WRITE`` in the cycle of the snapshot applies to the next frame.

Each finding gives a test. The column on the right names the testbench run
that contains it.

.. list-table::
   :header-rows: 1
   :widths: 72 28

   * - Test
     - Run
   * - Reset the carrier for 2 to 3 cycles between sop and eop of an accepted
       frame, release, and raise the stop before the request ready returns.
       Expect ``*_stop_ack`` only once the core side has finished the cut
       frame, with no sop, then reset and release again, and ready within 64
       cycles. The cut frame is lost, later PDUs arrive in order and the
       other carrier is unaffected.
     - reset_carrier
   * - A stop request in the same cycle as an accepted request. The frame is
       served, then acknowledged.
     - workload
   * - A stop while idle, then a carrier reset in the first cycle after
       ``*_stop_ack``.
     - not in the testbench yet
   * - Near full, drop a PDU in flight while the free list holds exactly one
       page and the pool has room. Later allocations never repeat a page.
     - not in the testbench yet
   * - Drain a queue exactly at word 15 of a page (a 60-byte PDU from word 0),
       then send a new PDU to it.
     - fill
   * - Stage a frame that crosses a page, stop before any request, restart,
       and expect the same bytes from the same position.
     - not in the testbench yet
   * - Both plans naming one beam from reset. Exactly one carrier carries its
       data.
     - not in the testbench yet
   * - Carrier A releases beam X just as carrier B's next entry is X. B starts
       where A ended.
     - ownership


Cell count and NUM_BEAMS
------------------------

The queue state, the MODCOD table, the page pool and the queue selection
muxes grow with ``NUM_BEAMS``, and the rest of the block does not. The first
synthesis (``make cell-count``, with the same script as the flow) gave:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``NUM_BEAMS``
     - Synthesized cells
     - Placed cells
   * - 12
     - 37,586
     - from the placement run (run records)
   * - 16
     - 40,309
     - not placed
   * - 24
     - 47,888
     - not placed

That is about 860 cells a beam. Placement repair, the scan enable buffers and
the clock trees add roughly 10%, so 12 beams come nearest the 38,000 placed
cells of the target, and ``NUM_BEAMS`` = 12 is the default. Note that the
synthesized count is cells before scan replacement, which swaps flops for
their scan twins and adds no cell.

The register rows of the queue state and the configuration later lost their
clock gates (see Clock gates), and the writer gained duplicated selects. At 12
beams synthesis then gives 41,646 cells and placement 44,721, 18% above the
target. Most of the growth is the hold mux of each reset flop that now has an
enable, since the library has no flop with both.


Limitations
-----------

Whole-frame beam ownership can leave one carrier sending only padding. With
carrier A on the plan 1, 2, 1, 2 and carrier B on 2, 1, 2, 1, each carrier can
keep finding its next beam owned by the other and build padding-only frames
for as long as the phase between the two holds. No data is lost or reordered,
but a carrier's capacity is. This version keeps the limitation, because
sharing a beam within a frame would need ownership per queue and a different
commit protocol. Dwell plans should not name one beam on both carriers at the
same time.
