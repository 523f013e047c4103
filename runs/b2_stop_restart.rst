b2: stop and restart in the sustained workload
==============================================

The sustained workload is the ``workload`` run of the testbench. Carrier A
requests frames back to back and carrier B with gaps of 0 to 3 cycles. Their
plans are beams 0 to 3 and beams 3 to 6, so beam 3 is on both, with short
MODCODs of 869 bytes and more, beam 2 on MODCOD 1 normal, and a new MODCOD
for one beam after every 28 PDUs. The ingress sends 140 PDUs of the mixed
profile (70% of 1 to 100 bytes, 22% up to 1,499, 5% of 1,500 and 3% of
4,080 bytes, 30% on class 1), paced so that none is dropped. Meanwhile each
carrier stops and restarts 11 times through the handshake:

- the stop request comes 2 to 6 us after the last restart, and every third
  one in the cycle of an accepted request
- the modulator clock stops 2 cycles after ``*_stop_ack`` for 300 to
  1,500 ns, with the carrier reset asserted halfway
- the reset is released 2 to 12 cycles after the clock runs again, and each
  carrier then requests as before

The scoreboard checks every frame of both carriers byte by byte against the
PDUs sent: each PDU exactly once, in order within its queue, every fragment
with its queue as fragment ID and the bytes that follow the last, and the
CRC-32 of each last fragment computed afresh. A lost, repeated, reordered or
corrupted PDU fails the run.

The figures come from ``signoff run signoff/bbf.toml --only
bench,coverage,mutants -j 3`` on commit 5a9bef2 (Verilator 5.046). The
workload run printed::

   run workload: 140 PDUs delivered, 0 dropped as allowed, 0 lost to resets, frames A 20 B 20
   run workload: padding-only frames A 8 B 9, frames cut A 0 B 0, stops with a request A 4 B 4
   run workload: stop_ack delay 4..4 cycles
   FIGURE restart_ready_max_cycles_a 41
   FIGURE restart_ready_max_cycles_b 42
   FIGURE pdus_while_other_stopped_a 36
   FIGURE pdus_while_other_stopped_b 35
   FIGURE stop_cut_pdus_crc_checked 8
   run workload: fragment IDs of the PDUs cut at a stop '{'h4, 'h7, 'h4, 'ha, 'h4, 'ha, 'h4, 'hb}
   BENCH PASS


The sign-off run of the release build k3 (commit 63d2a89, ``make signoff``) printed the same
lines and figures in its ``workload`` run, and the same first-edge, restart and reopen lines in
``reset_dec``, ``reset_core`` and ``reset_carrier``; its gate-level simulation ran the workload
on the synthesized and final netlists from three random starts and from all ones, and each of
the eight runs printed the same figure lines as the RTL. The figures below therefore stand for
k3 as well.


Results
-------

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - Carrier A
     - Carrier B
     - Limit
   * - Stops and restarts
     - 11
     - 11
     - at least 10
   * - Worst cycles from reset release to the first accepted request
     - 41
     - 42
     - 64
   * - Worst cycles from request to first BBHEADER word, all frames
     - 3
     - 3
     - 6
   * - The same, first frame after each restart (11 frames each)
     - 3
     - 3
     - 6
   * - Carrier words per cycle within frames
     - 100%
     - 100%
     - 100%
   * - PDUs delivered while the other carrier was stopped
     - 36
     - 35
     -
   * - PDUs lost, repeated, reordered or corrupted
     - 0
     - 0
     - 0

Ingress acceptance was 100%, counted over the cycles in which the port was
open and the bench's estimate of the buffer stayed below 200 pages. The restart figure counts from the edge after the
release to the edge that accepts the request, and the start figure from the
accepting edge to the edge that shows ``*_sop``.

Eight PDUs were cut at a frame end and left in fragmentation when their
carrier stopped. All eight resumed after the stop and all eight last
fragments passed the CRC-32 check. Their fragment IDs were 4, 4, 4 and 4
(beam 2, class 0), 7 (beam 3, class 1), 10 and 10 (beam 5, class 0) and 11
(beam 5, class 1). Each resumed on the carrier that had cut it, after its
restart, because only beam 3 is on both plans. A resume on the other
carrier through a stop is covered by the ``fragments`` run, in which beam 0
passes between the carriers through six stops and 52 fragments resume on
the other carrier, with the frame length changed each time.


Reset of each domain alone
--------------------------

Every run counts the edges that follow the end of a reset (of the port's own
domain or of the core), how many of them find a word or request offered, and
fails if the port's ready is high at such an edge. A carrier model that
requests back to back holds its request high through its reset, and the
ingress model keeps the word in progress on the port through a decoder
reset, so most first edges see an access.

.. list-table::
   :header-rows: 1
   :widths: 16 16 40 28

   * - Reset
     - Run
     - Resets in mid-traffic
     - Offered at the first edge after a release, none accepted
   * - ``dec_rst_n``
     - ``reset_dec``
     - 5 resets of 2 to 12 cycles, each in the middle of a PDU, with both
       carriers sending
     - ingress 5 of 6 (the sixth is the power-up release)
   * - ``core_rst_n``
     - ``reset_core``
     - 3 during a frame on carrier A, 10 near a carrier edge with ready
       high and the request 0 to 4 cycles later, 3 with one port clock
       stopped, 5 pairs 6 to 10 core cycles apart, 1 with a PDU cut inside
       a word on beam 10
     - ingress 11 of 27, A 22 of 27, B 19 of 27
   * - ``moda_rst_n``, ``modb_rst_n``
     - ``reset_carrier``
     - per carrier 3 at random points of a frame, 1 after an accepted
       request before its sop, 1 on a one-byte eop word, then a reset early
       in a frame followed by a stop, and on carrier A the slowest cut frame
       below
     - A 9 of 9, B 7 of 8
   * - ``moda_rst_n``, ``modb_rst_n`` after a stop
     - ``workload``
     - 11 per carrier, as above
     - A 12 of 12, B 11 of 12

All four runs passed. An edge that follows a stopped clock is left out of the
count, because the port then closes on its own clock (``reset_core`` stops
each port clock once). The core resets also showed no port reopening sooner
than 10 core and 2 port cycles after ``core_rst_n`` rose (shortest 211 ns on
the ingress, 576 ns on A and 578 ns on B).

The slowest cut frame is a 9/10 normal frame of 1,470 one-byte PDUs on beam
4, cut by a carrier reset at its second word, so that the core side has
nearly the whole frame to finish into nothing. Carrier A was ready 2,568
cycles after the release against the limit of 2,705 (3,000 core cycles plus
64 carrier cycles), which puts the drain at about 2.52 bytes a core cycle.
Before this round the bench allowed 64 plus 2,000 core cycles, below the
specification's own figure.


Checks seen to fail
-------------------

Each check added in this round failed once on a bad input (copies built
outside the repository):

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Check
     - Bad input and what the bench printed
   * - Commit stepped through the staging of a frame (``fill``)
     - mutant 109 (below), on every one of six seeds:
       ``carrier A whole packet repeats PDU 814 of queue 0``
   * - Carrier outputs between frames
     - a copy of ``bbf_carrier_side`` that clears the data register between
       words: ``carrier A data 0000 between frames, last word 4800``
   * - Restart bound after a cut frame
     - the bench with 2,800 core cycles in place of 3,000:
       ``carrier A not ready 2531 cycles after reset release``
   * - No ready at the first edge after a reset
     - a copy with carrier A's reset synchronizer bypassed and its request
       ready raised through the FIFO flush: ``carrier A ready at the first
       edge after a reset``
   * - Workload coverage of the stops
     - the workload with no PDUs (``+pdus=0``): ``no PDU delivered while the
       other carrier was stopped``, ``no PDU cut at a stop resumed to its
       CRC-32``


Mutants
-------

The same sign-off run drew the mutants of the frozen RTL as before (the draw
follows the RTL text) and caught 26 of 30 over all modules and 20 of 20 in
control logic. Mutant 109 survived the bench before commit 9409f64. It stops
carrier A's reader from marking a link read as outstanding, so the reader
asks again in the next cycle and takes a second answer after it has crossed
into the new page. The stale link then sends it back into the same page. A
frame that starts at word 16 of a drained page, while the queue's tail is
on the next page, shows it when the next PDU commits within that frame's
staging. The ``fill`` run now repeats that case twelve times on each
carrier, the commit 3 words later each time.

The four survivors change nothing at the ports in any legal use:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Why no port can show it
   * - 6
     - ``head_byte`` of queue 20 keeps its value through a core reset. The
       byte offset is read only for a middle or last fragment, that is
       while ``frag`` is set, which the reset clears, and the pop of the
       next descriptor sets it to 0. This is the reason ``frag_left`` and
       ``crc`` have no reset.
   * - 9
     - The core reset sequencer restarts its hold count at 2 instead of 0
       when ``core_rst_n`` falls during the reopen step. The count is
       cleared again in every cycle in which the synchronized reset is
       low, and the synchronizer holds it low for at least two edges
       after any fall, so the value 2 never reaches a count. Only scan
       mode, which passes the reset pin straight through, could show it.
   * - 18
     - Carrier A's core clock gate stays open while the carrier is
       stopped. The scheduler then waits for ``abort``, which opens the
       gate in the good design as well. The only registers of the core
       side that the open clock changes are the encapsulator's packet
       flags and fit arithmetic, which follow the queue state and are
       loaded again at the next frame start before any use. The mutant
       changes power only.
   * - 24
     - The same gate with the withdrawn-stop term always true, so the
       gate is again always open, as for 18.

Coverage in the same run was 99.1% of lines and 97.1% of branches, and the
eleven runs took 9.2 s of simulation in all.


Four-state reset simulation
---------------------------

``make xcheck`` on commit e76e1a6 uses SRAM models that return X on a row
never written, on a port-1 read of the row that port 0 writes in the same
cycle, on every output between the clock edge and the read data, and on any
access with an unknown enable, mask bit or address. The run now sends PDUs
to beams 0 and 1 through all five phases, so the banks and the link macro
are read::

   carrier words seen: A 3780, B 3732, with packet data A 1581, B 1523, unknown A 0, B 0, PDUs sent 80
   77 passed, 0 failed

No control output and no frame word was unknown. ``make xcheck-selftest``
sees the model bench fail on the two-state models (5 of 11 checks, the
collision read returning ``beefbeef``), the reset copy fail as before
(``75 passed, 2 failed``), and a copy without the bank writes of lane 1 fail
with unknown frame words (``unknown A 68, B 59``). Note that Icarus takes the
else branch of an ``if`` on X, so a descriptor of unknown length gives
padding and no unknown word. With every bank read cut, the frames carried
padding alone and the check passed, which is why the bad copy cuts only the
writes of the first data words.


Gate-level simulation
---------------------

``signoff run signoff/bbf.toml --only gatesim -j 3``, with ``build`` set to
the build folder of run e6, ran the bench of commit 5a9bef2 with the
two-state models on the synthesized netlist of run f4 and the final netlist
of run e6, each from three random starts and from all ones::

   PASS  gatesim      22 of 22 items passed, 373 s

The workload printed the same stop and restart figures on both netlists as
on the RTL (for example ``FIGURE pdus_while_other_stopped_a 36``).


Not run
-------

- The workload with its stops on other seeds. The figures above come from
  seed 1. Seeds 2 to 5 of ``workload``, ``reset_carrier``, ``reset_core``
  and ``fragments`` passed on our own Verilator build, with the slowest cut
  frame ready after 2,564 to 2,570 cycles.
- A resume on the other carrier of a PDU cut at a stop within the workload
  itself, since its plans share only beam 3 (the ``fragments`` run covers
  it).
