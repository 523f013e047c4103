k11: the four port faults mended, rebuilt from an empty folder
===============================================================

Four faults at the ports were found by probing the RTL frozen at 1b09e89. Two of them lose or
break data. Each was mended at its cause, each has a test in the bench that fails on the old
RTL and passes on the new one, and the block was then built again from an empty folder and
signed off. Run k11 is that build: one ``make signoff BBF_THREADS=12`` at commit 67b522c from a
clean clone and an empty build folder. An earlier build of the same RTL (k10, at 032033d) was
cut off in its first ECO round, when its machine was shut down, and left no database; its
figures up to that point are given below where they compare.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Mend
   * - A PDU or command whose eop word transferred up to about three ``core_clk`` edges before
       ``dec_rst_n`` fell is lost.
     - The core side of the ingress flush entered flush as soon as the synchronized request
       arrived, and the purge threw away words that the writer had not yet read.
     - ``bbf_fifo_flush`` gains ``DRAIN``. The core side waits two cycles after the request for
       the peer's pointer, then enters flush only when both ingress FIFOs and the writer's
       input stages are empty (commit f9742b6).
   * - One-byte PDUs at 60% to 90% of the carrier's packet rate leave a gap in ``cara_valid``
       inside a frame.
     - Once the reader had caught up with the tail, each new commit restarted the fetch, and
       the fill decision waited for it with no other exit.
     - The decision compares the head with a settled copy of the tail, refreshed every 32
       cycles, so a PDU that commits during a frame is offered 34 to 65 cycles after its
       commit, when the reader can have it (commit 18ae315).
   * - ``cara_req_ready`` rises at e + 2 after a frame of an odd word count.
     - ``ready_d`` waited for the next frame's first body entry in its register, which a one-word
       last entry delays by a cycle.
     - ``ready_d`` also counts a body entry at the head of the output FIFO, which is popped in
       the same cycle (commit 4d537fe).
   * - The restart after a stop that came while the core side finished a cut frame takes up to
       1,591 cycles.
     - The stop was acknowledged at once, and the core side staged the next frame only after
       the drain.
     - The scheduler's commit flag crosses to the carrier side as ``producing``, and the carrier
       side holds the stop count until the cut frame is finished (commit 0f63e1d).

The new tests are ``reset_dec_eop``, ``fill_gap``, ``odd_frames`` and ``restart_after_stop``,
run together as ``interface_rules``. Built against the RTL of 9e777ed, each fails::

    reset_dec_eop: carrier A padded 869 bytes on beam 0 while a committed PDU fits
    fill_gap: carrier A gap in a frame at word 386
    odd_frames: carrier A ready at edge e + 2 after a frame of 327 words, expected e + 1
    restart_after_stop: carrier B ready at edge 1578 after the release that followed its stop, limit 64

``reset_carrier`` now holds the restart after ``stop_after_cut`` to 64 cycles (it fails on the
old RTL with "carrier B not ready 66 cycles after reset release") and stops each idle carrier at
its reset release, where the acknowledge must come exactly at edge 6.

Function checks on the mended RTL
---------------------------------

``signoff run --only lock,design,bench,mutants,coverage`` on main passes: bench 19 of 19 items,
mutants 26 of 30 over all modules and 20 of 20 in control logic, with the four survivors of run
b2 (6, 9, 18 and 24, argued equivalent there), and coverage 99.09% of lines (1,311 of 1,323) and
95.65% of branches (616 of 644, against 97.1% before the mends). The new uncovered branches are
the hold branches of the writer's ``s1_open`` and ``s1_advance``, which the decoder-reset flush
no longer reaches since it waits for the input stages to empty (a page or free-list stall with
a word in the first stage is not hit by any test), and the ``else`` branches of
``if (advance)`` in ``bbf_gse_encap``. The four-state reset simulation passes (77, models 11).

Bench figures (workload test): ingress acceptance 100%, carrier words per cycle in a frame 100%,
request to first BBHEADER word at most 3 cycles, restart to ready at most 40 (carrier A) and 44
(carrier B) cycles over 11 restarts, 0 PDUs lost or corrupted, 6 PDUs cut at a stop, all
resumed and CRC-checked, ``ownership_pad_pct`` 52.7.

Weaknesses of the new tests, found when they were written and not mended:

- ``reset_dec_eop`` sends its PDUs to beam 0, class 0 only, and never cuts a configuration packet
  of more than one word.
- ``restart_after_stop`` runs on carrier B only; ``fill_gap`` on carrier A only, with random
  arrivals, so the gap it catches depends on the seed.
- The e + 1 ready edge is checked only in ``odd_frames``, not in every test.
- ``NUM_BEAMS`` 24 is not run by the sign-off command's bench. Once, outside make, a copy of
  the RTL with ``NUM_BEAMS`` 24 was built with the command's own build line (its ``.cmd`` file)
  and passed all twelve bench runs at seed 1, and ``interface_rules`` at seed 7 too. That run
  is not scripted in the project.
- The stop hold of fault 4 depends on ``producing`` crossing before the carrier side samples
  the stop. When a request is accepted in the last cycle before a one-cycle carrier reset, the
  margin is about 9 to 22 ns by reasoning; no test covers that case.
- The fill rule of fault 2 delays a PDU that commits during a frame by 34 to 65 core cycles, as
  the interface now states; the bench does not measure that bound.

Sign-off of k11
---------------

``signoff run signoff/bbf.toml -j 14 --record`` (in ``make signoff``): ``SIGNOFF FAIL bbf (not
signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults,
record``. The one item that failed::

    FAIL  goals        6 of 7 items passed, 0 s
            fail die_area_um2: 7.1154e+06 (at most 7.1e+06)

The mends added cells (``synth_cells`` 41,967 against 40,884 in k8, and at least 5,800 um2 of
cell area by the floorplan's count), so the floorplan's core at 45% came to 769.24 rows, where
release 1.1's had been under 768.5. It rounded that to 769 rows, one more than release
1.1, and the die grew to 3366.74 x 2113.44 um. At exactly 45% the die would be about 7.12e6
um2, so the outline limit, set at the RTL freeze, now needs a starting utilization a little
above 45%. Commit 34879c7 caps the core at the limit (768 rows), and run k12 rebuilt the block
from it.

Every other check passed. Figures of the sign-off command (``runs/signoff.csv`` of k11 is not
kept, since k12 replaces it):

=========================================  ===============================
Figure                                     k11
=========================================  ===============================
setup, worst (func, ss)                    +0.351 ns, ``u_carrier_b.acquire_slot_reg`` to
                                           ``rd_a_rdata[19]_reg``
hold, worst (ff, both modes)               +0.030 ns
second ECO round's read-back               +0.375 ns (24 ps above sign-off)
cell area / placed cells                   805,224 um2 / 62,103
logic cells (sign-off count)               38,769
utilization, routed                        47.81%
clock-pin slew (tt)                        97.4 ps
IR drop (estimate)                         0.85% VDD, 0.86% VSS
power (estimate)                           188.1 mW
=========================================  ===============================

Own checks, run after the sign-off command: scan_shift passed (16 chains); clock_targets missed
on ``core_clk`` (5.017 / 1.036 ns) and ``scan_clk`` (5.095 / 1.408 ns) and passed on
``dec_clk`` (1.976 / 0.047), ``moda_clk`` (1.911 / 0.079) and ``modb_clk`` (1.840 / 0.055).
``make signoff`` was stopped during scan_shift, when run k12 was started, so scan_shift ran to
its end alone and clock_targets was run by hand with ``make own-clock_targets``. xcheck was not
run on k11's build; it runs on the RTL, and it passed in the CI dry run of 67b522c.

The ECO rounds: round one's repair read +0.212 and +0.312 ns on the extraction read back, its
antenna rounds took 167, 21 and 4 nets, and antenna buffers went on the rest; the extraction
after it read +0.15 ns, so round one's read-back was about 0.16 ns optimistic, as in k9. Round
two read +0.375 ns and sign-off +0.351 ns.
