Clock trees and the first global route after them
=================================================

The clock-tree scripts were developed on full-size placements (the committed ones of 9c3b617 and 270fd01)
in probe sessions with placement parasitics, one corner a session. They led to the structure now in
``flow/cts.tcl`` (commit 3c2a007).

.. list-table::
   :header-rows: 1

   * - Trial
     - ``core_clk`` slow insertion (skew)
     - Cause and fix
   * - eight-tap H trunk, all trees in one call
     - up to 3.40 ns (1.46)
     - gated branches were not balanced against the rest (gated flops about 1 ns late); the gated trees
       are now built first
   * - gated trees first, eight taps
     - up to 3.44 ns (1.49)
     - each tap's tree was balanced alone, and the tap holding the write queue's 4,605 gated flops ended
       last; one tap at the die centre instead
   * - one tap, ``-max_skew 0.35``
     - 2.65 to 3.10 ns (0.45)
     - the tree was 11 to 17 levels deep; a slew aim of 0.16 ns took it to 6 to 9 levels
   * - stock step after the hook
     - 2.18 to 3.35 ns (1.17)
     - the flow cloned clock inverters next to the registers after the trees were built; the trees are now
       built of buffers alone
   * - fence trees (final)
     - 1.96 to 2.37 ns (0.41)
     - each fence gets its own tree below the tap, so one clock wire enters each fence

Final figures (probe sessions, placement parasitics, after the flow's post-tree repair):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow insertion (skew)
     - Fast insertion (skew)
     - Worst clock-pin slew, typical
     - Limit
   * - ``core_clk``
     - 1.961 to 2.374 (0.413)
     - 1.034 to 1.264 (0.230)
     - 0.108 ns
     - 3.0 ns, 0.6 ns
   * - ``rx_clk0`` to ``rx_clk3``
     - at most 1.851 (at most 0.245)
     - at most 0.825 (at most 0.130)
     - 0.063 ns
     - 2.7 ns, 0.5 ns
   * - ``ring_clk``
     - 1.178 to 1.187
     - 0.625 to 0.639
     - 0.086 ns
     -

The SRAM clock pins sit one level higher in their fence trees, so they are clocked up to 0.25 ns ahead of
their pin registers, which eases hold at the macro inputs and lengthens the read path. Setup after the
post-tree repair was -0.03 ns (TNS -0.08) at slow; hold was -0.34 ns at slow and -0.14 ns at fast in a
one-corner probe, worst at the bank macros' ``A_BM`` pins.

Global routing after the tree (a trial with congestion allowed) then overflowed by 11,204: 5,785 in the north
band, 5,054 in the south band, the tightest gcell at the east exit of bank 0's channel at 151%, 2.2% of the
die above 100%. Before the tree the same placement overflowed by 52. The new wiring is the bank data at the
channel exits plus 2,795 hold buffers for the SRAM inputs that the post-tree repair placed outside the
channel fences. Layer adjustments do not cure it (3,743 overflow at 0.15 and 0.1, 19,369 at 0.65 and 0.5).
Detailed routing was not started. The ECO, view and power-source scripts ran end to end only on a small
probe design (0 router violations), not at full size.
