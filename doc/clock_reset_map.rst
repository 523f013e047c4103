Korimako-BBF clock and reset map
================================

Each functional clock goes from its pin straight into a root mux (``bbf_clock_mux``, mux2_8)
that passes ``scan_clk`` while ``scan_mode`` is 1. No clock pin has a buffer of its own, except
``scan_clk``, whose clkbuf_16 feeds the three port-domain muxes.

Clocks
------

The figures are run k16's at ss, on the sign-off extraction with the SDC derates, for the
rising edge from the pin. Arrival is the range of late arrivals at a tree's registers and skew
its width. Cells are counted from the pin to the register. The register counts leave out the 18
SRAM clock pins, which the project's clock measurement (``scripts/clock_targets.tcl``) counts as
sinks (11,008 on ``core_clk``). The target is the insertion limit and then the skew limit. The
table is written by ``scripts/clock_map.tcl`` (``make clock-map``).

=================  =============  =========  ========  ============  =========  ===============
Tree               Pin (um)       Registers  Cells     Arrival (ns)  Skew (ns)  Target (ns)
=================  =============  =========  ========  ============  =========  ===============
core_clk, ungated  south, x 2198  5,512      8 to 13   3.76 to 4.40  0.64
core_clk, gate A                  2,739      9 to 12   3.91 to 4.27  0.36
core_clk, gate B                  2,739      8 to 12   3.87 to 4.34  0.47
core_clk, all                     10,990     8 to 13   3.76 to 4.40  0.64       3.5, 0.6 (miss)
dec_clk            west, y 849    934        4         1.91 to 2.03  0.11       3.0, 0.5
moda_clk           east, y 1583   171        3         1.47 to 1.49  0.02       3.0, 0.5
modb_clk           east, y 883    171        4         1.75 to 1.78  0.03       3.0, 0.5
scan_clk, all      south, x 2207  12,266     7 to 14   3.67 to 4.66  0.99       3.0, 0.5 (miss)
=================  =============  =========  ========  ============  =========  ===============

``core_clk`` and ``scan_clk`` miss both targets. The SRAM clock pins, left out of the register
counts, see 3.91 to 4.34 ns on ``core_clk`` and 4.17 to 4.60 ns on ``scan_clk``.

- dec_clk, moda_clk, modb_clk: the tree builder's clkbuf_16 trees behind the mux.
- core_clk: the mux drives three clkinv_16 trunks, one for the ungated registers and one for
  each carrier core. A carrier's gate (``bbf_clock_gate``, sdlclkp_4, closed while its carrier
  is stopped and idle) is copied beside each of its clkbuf_16 leaves, 240 copies for carrier A
  and 275 for carrier B in k16, each with the gate's enable and ``scan_en``. Taps group leaves
  and copies, and delay cells on leaf inputs balance them (1,762 in k16). Each of the 18 SRAM
  clock pins has an ungated clkbuf_16 leaf of its own beside it. Taps and branch points are
  kept off the macros, and a trunk edge that would cross a macro turns at a corner beside it
  (11 corners in k16). The ECO gives a register clock pin over 200 um from its leaf a copy of
  the leaf on the leaf's input, halfway between the leaf and the pin (none was needed in k16).
- scan_clk: its pin buffer drives the core mux and, through a branch buffer and a repeater,
  each other mux. Delay cells on these branches bring the mean arrival through every mux to the
  same figure (in k16, one toward the core mux, one toward ``moda_clk`` and two toward
  ``modb_clk``).

Data crosses only through async FIFOs (entries by bits: 16 x 36 and 8 x 38 from ``dec_clk``,
32 x 36 to each carrier), control through two-flop synchronizers (those named below,
``u_to_core_sync`` from each carrier, and the pointer and flush synchronizers of each FIFO), and
every crossing is bounded by one core period (13.333 ns) without a hold check.

Resets
------

==========  =============================  ===============================================
Reset       Synchronizer on its own clock  Releases into
==========  =============================  ===============================================
dec_rst_n   ``u_ingress.u_dec_reset``      ingress, then the ingress FIFO flush
moda_rst_n  ``u_moda_reset_sync``          carrier A side, then the output FIFO A flush
modb_rst_n  ``u_modb_reset_sync``          carrier B side, then the output FIFO B flush
core_rst_n  ``u_core_reset.u_reset_sync``  sequencer, then ``u_core_reset.region_q[3:0]``
==========  =============================  ===============================================

The port resets assert at once in their own domain. Every reset releases through two flops of
its clock. The core regions are 0 (ingress core side, writer, configuration), 1 (link, queue
state, banks), 2 and 3 (carrier A and B core sides). A carrier reset reaches its core side only
as the FIFO flush, which is the abort of that carrier core. A decoder reset starts the core side of the ingress flush only once the writer has taken every word that the
port accepted before ``dec_rst_n`` fell.

#. ``core_rst_n`` falls and ``core_closing`` rises. It reaches the ``dec_clk``, ``moda_clk`` and
   ``modb_clk`` domains through ``u_ingress.u_closing_sync`` and each ``u_to_mod_sync``. Each
   drops its ready and reports closed through ``u_core_reset.u_closed_sync``, which has no
   reset.
#. With all three closed, the regions assert on ``core_clk`` and every async FIFO flushes.
#. After ``core_rst_n`` rises, the regions release at about the 7th ``core_clk`` edge and
   ``core_closing`` falls at about the 10th. Each port reopens on its own FIFO flush.

In scan mode the muxes pass ``scan_clk`` and ``scan_en`` opens both gates (``SCE``). Every reset
synchronizer, region register and flush reset passes its reset pin straight through, and their
12 flops are off the chains. Each of the 16 chains keeps to one clock. Only shift is timed.
