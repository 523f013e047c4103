Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each row is a failing case that was shown, with the
change made and the run or script that covers it. Rows R are from the review of
the first plan, rows C from the cases worked through it afterwards, rows P
from the review of the changed plan, and rows K from the review of the clock
plan of release 1.1 (the structure of run c5 and its per-segment budget).

The Murphi runs have passed, with their fault runs, and their results are in
the specification. Every testbench run named below passes (run record b1),
the four-state and scan shift simulations are in run record v1, and the
layout covers are in run records c2 and f1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One-word PDUs back to back need a header entry every decoder cycle, but
       a slot comes back only after 4 to 6 cycles, so a 4-entry header FIFO
       drops ``ing_ready``.
     - serious
     - Header FIFO of 8 entries.
     - fill (one-word PDUs at full rate), workload
   * - R2
     - A PDU cut on carrier A loses its descriptor page at A's commit, and
       carrier B cannot choose between middle and last fragment without the
       length.
     - serious
     - The queue state keeps the bytes left of the PDU in fragmentation.
     - fragments
   * - R3
     - A queue drained exactly at a page end frees that page, and the writer
       later writes its link into the free list or another queue.
     - serious
     - A page is freed only after the head has moved past it, and every queue
       always keeps one page.
     - fill (queue drained at a page end), Murphi protocol fault 2
   * - R4
     - A free-list pop reads ``link[17]`` while a splice writes it, with one
       page on the list, and a page is handed out twice.
     - serious
     - Pop and splice never in one cycle.
     - buffer, Murphi protocol fault 1
   * - R5
     - A reset of one side of an async FIFO leaves the pointers apart, so
       stale words are read again (a frame starts with old words, a PDU is
       stored twice).
     - serious
     - Every async FIFO is reset as a unit by a flush handshake.
     - reset_dec, reset_core, reset_carrier
   * - R6
     - A core reset reaches ``ing_ready`` and ``*_req_ready`` two or three
       cycles late, and words are taken while the writer is in reset.
     - serious
     - Own resets clear the port ready at once. The core reset is sequenced so
       that the ports close before the core enters reset.
     - reset_dec, reset_core, reset_carrier, with the bench check that no
       transfer is taken while the logic behind the port is in reset
   * - R7
     - A 0 shifted through a reset synchronizer or distribution flop clears a
       domain in mid-shift, and a clock gate with its enable low blocks
       ``scan_clk``.
     - serious
     - Reset synchronizers and distribution stages pass the reset through in
       scan mode and stay off the chains. Every gate's ``SCE`` is ``scan_en``.
     - scan shift simulation (run v1, on the placed database)
   * - R8
     - Most bank control pins are on the west, east and top edges, and 40 um
       gaps with default halos leave no room for two banks' controls.
     - serious
     - Pins listed edge by edge, 60 um gaps with placement rows, 5 um halos.
     - floorplan check script, global route of run f1 (no overflow)
   * - R9
     - ``scan_clk`` runs through the core tree, and from the south edge to the
       farthest bank the insertion reaches 3.0 to 3.8 ns against 3.0 ns.
     - serious
     - Clock pins on the south edge beside the core root mux (at 0.655 of the
       width since run c4), no port buffers on the clocks, core tree 2.8 ns
       and the other trees 1.8 ns, core logic within about 3 mm of the root.
     - clock insertion script (runs c2, f1, c4); the core_clk and scan_clk
       insertion still misses after the attempts of run c4, see the pending
       list
   * - R10
     - A commit from the writer reaches a carrier before the last word has
       passed the write slices to the eastmost bank, and the carrier reads
       the old row.
     - serious
     - Commit 4 cycles after the last word, once it is in its bank.
     - bank read-after-write check in every run, fill (last word in bank 7)
   * - R11
     - Saturated class 0 strands a cut class-1 PDU, and its reassembly times
       out.
     - minor
     - A PDU in fragmentation is resumed first within its queue. While class
       1 has one, class 0 sends a PDU whole only if the last fragment still
       fits after it, and a class-0 PDU that does not is not cut and class 1
       becomes current.
     - fragments (class 1 cut while class 0 is saturated), and its section
       ``class_one_resume`` (class-0 PDUs that fill the data field beside a
       cut class-1 PDU, six sizes)
   * - R12
     - The core sized without tap cells starts at 46% instead of 45%.
     - minor
     - Taps counted, core about 6.65 mm2.
     - floorplan check script
   * - C1
     - Pages held to the end of each frame overflow the buffer. Two carriers
       on 9/10 normal frames over a backlog receive 207 pages in 55 us and
       hold 277, more than 256.
     - serious
     - Pages are freed as they are consumed once the request has reached the
       core, and staging may cross one page boundary per queue. A carrier
       reset in mid-frame then loses that frame.
     - long_frames, workload, Murphi protocol fault 4 and pipeline fault 3
   * - C2
     - With whole-frame beam ownership, plans A 1, 2, 1, 2 and B 2, 1, 2, 1 can
       leave one carrier sending only padding.
     - serious, capacity only
     - None in this version (open). Sharing a beam within a frame needs
       ownership per queue and a new commit protocol. Plans must not name one
       beam on both carriers at once.
     - ownership
   * - C3
     - Resets from other domains change a ready asynchronously, so the two
       sides of a port disagree on whether a transfer took place.
     - serious
     - The core reset closes the ports on their own clocks before it asserts,
       and no foreign reset is applied asynchronously to a running domain.
     - reset_core (core reset near a carrier edge), reset_dec, reset_carrier
   * - C4
     - One prefetched free page cannot keep up when many queues need a new
       page in consecutive cycles.
     - serious
     - A pool of ``2*NUM_BEAMS`` free pages in flops, refilled from the virgin
       counter and the free list.
     - fill (one-word PDUs over every queue after reset), buffer
   * - P1
     - Switching between a beam's two queues empties the output FIFO. Every
       switch is a reader jump of 8.5 to 12 cycles, so one-byte class-0 PDUs
       every 24 cycles over a class-1 backlog give about 0.8 bytes a cycle
       against 1.76 needed, and the FIFO is empty after about 130 cycles.
     - serious
     - The class order is fixed per frame: class 0 until it has no PDU that
       a packet boundary can take, then class 1, then padding, each queue
       resuming its cut PDU first. A frame switches queue at most once.
     - workload (word rate within frames), fragments
   * - P2
     - A stopped or held-in-reset carrier stalls a core reset. The core side
       of its output FIFO waits for the stopped clock, and ``ing_ready`` and
       the other carrier stay closed.
     - serious
     - Each port reopens on its own FIFO flush only. Closed flags are set by
       their own domain's reset, and every reset is asserted at power-on.
     - reset_core (a core reset with a stopped carrier is not in the bench
       yet)
   * - P3
     - A decoder reset lets the core read stale ingress words. The write
       pointer, cleared asynchronously, reaches the core's pointer
       synchronizer before the flush request does.
     - serious
     - Pointers are held at the start of a flush and cleared only in purge,
       once the peer is in flush.
     - reset_dec
   * - P4
     - The frame request crossing races the carrier reset. A request counter
       cleared by the carrier reset looks like an accept to the core.
     - serious
     - The accepted count has no reset and is cleared only in purge, while
       the core side is in flush, and the core commits only outside abort. A
       frame accepted just before a carrier reset is lost or sent again later.
     - reset_carrier, Murphi protocol fault 3
   * - P5
     - The last page on the free list can never be handed out, because a pop
       needs two or more pages.
     - serious
     - A pop of a one-page list needs no link read and empties the list.
     - buffer (buffer completely full)
   * - P6
     - The quota check uses a ``free_count`` that is written only at
       write-back, up to a frame late.
     - minor
     - Every page free counts in the queue state at once, in a free count
       of each row that loads in the cycle of the free.
     - buffer (quota)
   * - P7
     - The stated restart bound after a mid-frame carrier reset is too low,
       about 2,900 core cycles at 2.5 bytes a cycle rather than 1,900.
     - minor
     - Bound restated. The 64-cycle requirement applies to the restart after
       a stop. A stop that comes while the core side still finishes a cut
       frame is acknowledged only after that frame, so the restart after it
       meets the 64 cycles as well.
     - reset_carrier, workload (restart after a stop)
   * - P8
     - Scan shift can assert the core reset through the sequencer flops.
     - minor
     - In scan mode every core reset region and every flush reset takes the
       reset pin directly, so no flop on a chain can reset a domain.
     - scan shift simulation (run v1, on the placed database)
   * - P9
     - The write bus in the centre channel needs 336 signals for about 176
       met3 tracks.
     - minor
     - Two broadcast write lanes, 90 signals, selected per bank in the last
       write slice.
     - global route of run f1 (no overflow), floorplan check script
   * - K1
     - The gated ``core_clk`` column is over 3.5 ns on library figures at a
       0.3 ns input edge even with a 1.40 ns trunk: mux 0.54, tap 0.45 to
       0.58, gate copy 0.39, leaf 0.36 ns, 3.79 to 3.92 ns in all.
     - serious
     - None yet. A gate copy that drives its registers directly would save a
       stage, but an sdlclkp_4 on 14 registers gives about 0.16 ns of edge at
       typical against the 150 ps limit. The target stays listed.
     - run c5, ``scripts/clock_targets.tcl`` (listed miss)
   * - K2
     - The trunk rate that the budget needs (0.41 to 0.57 ns per mm) has
       never been shown; run k4 measured 0.99 ns per mm, side-branch driver
       inputs add to each stage, and the root at x = 2,203 um stands under the
       south bank row.
     - serious
     - Side-branch drivers sized for their load and a 0.32 pF stage (run c5,
       0.19 to 0.52 ns a stage). Pins at the middle bank gap were tried and
       gave no gain (run c5, trial pl1). The rate stays unmet.
     - run c5, ``scripts/clock_targets.tcl`` (listed miss)
   * - K3
     - ``scan_clk`` misses 3.0 ns through the core tree by construction, and
       the port trees are delayed to the core tree's mean, so their scan
       insertion is no better.
     - serious
     - None; the miss is listed with its figure and cause. Timing chain ends
       per domain without the mean match was not tried.
     - ``signoff/pending`` (clock_targets)
   * - K4
     - The scan route to the far muxes, one buffer and one repeater over 2.5
       to 3.3 mm, does not fit its 1.20 ns.
     - minor
     - None yet; run k4's extraction gives 2.30 to 2.33 ns at the far muxes'
       scan inputs, balance cells included.
     - run c5 (figures), not changed
   * - K5
     - The plan does not say that every clock pin sees an even number of
       inversions through inverting trunks and side drivers.
     - serious
     - Rule stated under Clock gates. The clock stage counts inversions and
       picks each tap; no separate check counts them.
     - clock stage (``flow/bbf/clock.tcl``), sign-off timing
   * - K6
     - The skew budget sums to 0.55 ns, over the 0.5 ns limit of
       ``scan_clk``, and leaves out how the derates count.
     - serious
     - Budget restated per clock, with the residue that ``scan_clk`` needs
       and the derates in the skew figure.
     - run c5 (0.275 ns for ``scan_clk`` at the clock stage)
   * - K7
     - Delay cells shrink more from ss to ff than loaded trunk stages, so a
       balanced leaf is clocked up to 0.2 ns early at ff.
     - minor
     - Left to the hold repair of the route stage and the ECO rounds.
     - sign-off hold at ff
   * - K8
     - The half-cycle bank read has no duty-cycle term, and the SRAM's arc is
       read off the end of its clock-edge table.
     - minor
     - None. The margin rests on the typical view and stays an estimate.
     - sign-off setup at ss (estimate)
   * - K9
     - The enable to about 230 gate copies a carrier is built and timed only
       in the clock stage.
     - minor
     - The enable and scan enable are buffered in the clock stage; without
       that the enable read -9.4 ns there (run c5). The enable's wake terms
       come from the free clock.
     - run c5 (clock stage +0.024 ns)
