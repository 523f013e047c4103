b3: shadow plans and the late link read
=======================================

Two one-line faults, each seen at the ports of ``bbf``, passed every run of the bench of
commit 24f2c61:

.. list-table::
   :header-rows: 1

   * - Fault
     - Effect
   * - ``bbf_config``, dwell activation:
       ``command_valid_q && (opcode == DWELL_ACTIVATE) || (carrier == 1'(c))``
     - The command register takes every ingress word, so any word whose bit 27 names a
       carrier arms that carrier's activation, and the shadow plan becomes active at the next
       wrap.
   * - ``bbf_reader``, the assignment of ``link_outstanding`` removed
     - A granted link read no longer holds the next request off, so every link is read twice.

We applied each fault to a copy of the RTL outside the tree and built the bench with the
sign-off command's Verilator line. Both copies passed all twelve runs at seed 1.

Shadow plans
------------

No run let a wrap pass between a shadow write and its activation (the faulty copy passed them
all), so a shadow that became active early gave the same frames. The new section ``shadow_hold`` writes
three shadow rows and a length on both carriers without an activation and waits for eight
frames on each carrier (four wraps of their two-entry plans). It then activates carrier A
alone and waits for eight frames of carrier B, and ends with carrier B's activation. The frame
checks follow each carrier's plan, and the section also fails if a carrier's activation count
moves without its own command. It runs at the end of the ``config`` run, or alone with
``+test=shadow_hold``.

Late link read
--------------

With the fault the second read returns two core cycles after the first. It does harm only
when the walk leaves its page within those cycles, which happens when the walk waits at a page
end and the tail then moves into the next page. The second return then names the next page
itself. If that page holds the tail, no third read follows, and at the end of that page the walk
goes back to its start. A probe in a copy of the RTL counted 60 such returns in the ``fill`` run.
In 9 of them the walk went back to the start of the page, and no word read there was sent,
because the fill had already left the queue. By reasoning, at 66 MHz the reader runs only about
36 core cycles ahead of the fill, while the fill sees a commit 33 to 64 cycles late, so a PDU
committed while the reader waits reaches the same frame only when it falls just before a settle
tick.

The new section ``late_link`` runs carrier A at an eighth of its rate, as the ``fragments``
run already does for a low symbol rate. The reader then waits 32 carrier cycles ahead of the
fill. Queue 0 holds one PDU that ends at a page end, then a 60-byte PDU that fills the next
page and a 36-byte PDU commit. The seven rounds commit them 8 carrier cycles apart, relative to
the first PDU's length. A frame with three whole packets counts as a round whose PDUs shared a
frame. The section requires at least three such rounds and at least one other. Since a commit
in the first 25 of the reader's 32 waiting cycles still reaches the frame, the last three
shared rounds commit while the reader waits at the page end. It runs at the end of the
``buffer`` run, or alone with ``+test=late_link``.

The window was measured on the faulty copy, one round per run, before the sweep was set. With
a first PDU of w words, rounds that committed 2w + 92 to 2w + 116 carrier cycles into the
padding frame failed (w = 48 and w = 38), and 4 cycles either side passed. The offsets 80 to 128
put two rounds before that window, three in it and two after it.

Results
-------

============================  ===================  ==============================================
Bench                         Activation fault     Link fault
============================  ===================  ==============================================
24f2c61                       12 of 12 runs pass   12 of 12 runs pass
a17ac5a                       ``config`` fails     ``buffer`` fails
============================  ===================  ==============================================

The failures on the faulty copies, with the bench of a17ac5a::

    config:      CHECK FAILED at 987567.785 ns: carrier B frame on beam 7 is out of dwell plan order
    shadow_hold: CHECK FAILED at 13462.875 ns: carrier A frame on beam 4 is out of dwell plan order
    buffer:      CHECK FAILED at 624166.950 ns: carrier A whole packet repeats PDU 117 of queue 0
    late_link:   CHECK FAILED at 160743.600 ns: carrier A whole packet repeats PDU 10 of queue 0

On the RTL of 408c2a2 both sections pass (``late_link``: 5 rounds with the three PDUs in one
frame, 2 apart). The sweep check was seen to fail once, with the offsets moved to 300 to 348::

    CHECK FAILED at 686038.736 ns: late link rounds: 0 with the three PDUs in one frame and 7 apart, expected at least 3 and 1

The twelve runs took 11.2 s in all, of which ``config`` took 1.0 s and ``buffer`` 1.0 s.

Sign-off with the new bench (run k17)
-------------------------------------

The RTL is unchanged, so the layout was not changed. Run k17 is ``make build/bbf/final.gds
BBF_THREADS=12`` in a clean clone of commit 24f2c61 with an empty build folder (the flow of
acaf1e8 and the RTL of 408c2a2), about 70 minutes. The clone was then brought to a17ac5a,
which changes only the bench, and ``make signoff BBF_THREADS=12`` rebuilt nothing and gave::

    PASS  bench        19 of 19 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  gatesim      24 of 24 items passed, 445 s
    PASS  mutants      2 of 2 items passed, 482 s
    PASS  drc          3 of 3 items passed, 1804 s
    SIGNOFF PASS bbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure that ``--record`` wrote to ``runs/signoff.csv`` equals k16's, and the second ECO
round's report reads ``worst_slack_ns 0.320`` as in k16. Mutants are 26 of 30 and 20 of 20,
with the four survivors of run b2 (6, 9, 18 and 24), and coverage is 99.249% of lines (1,322
of 1,332) and 98.16% of branches (640 of 652), k16's percentages. scan_shift passed 16 of 16 chains and xcheck
77. clock_targets gave k16's figures (core_clk 4.398 ns and 0.641 ns, scan_clk 4.660 ns and
0.986 ns, both missed and listed in ``signoff/pending``).

``signoff run signoff/bbf.toml --release -j 10 -D build=build/bbf --out
build/bbf/signoff_release`` on the same build at a17ac5a, beside a CI dry run, gave::

    SIGNOFF PASS bbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

(``record``: 37 of 37 items).

Not covered
-----------

- The link fault at the carrier's full rate. No run at 66 MHz catches it.
- ``late_link`` runs on carrier A and class 0 only, with one frame length (MODCOD 1 short).
  It relies on the fill's settle delay and the reader's 16-word lead, and its sweep check
  fails if either moves the window out of the sweep.
- The other path of the link fault, in which a reader start comes one cycle after a link
  grant. The discard flag is then set only by ``link_wait``. The probe saw two such starts in
  the ``fill`` run, and in both the new walk read its own link in the cycle of the stale
  return. No test makes the new walk keep the stale link, so by reasoning a fault that removes
  ``link_wait`` from the discard would pass the bench.
- ``shadow_hold`` writes three rows of each shadow plan and uses two-entry active plans.
