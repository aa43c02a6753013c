Whole run on the ECO layout, and the lane skew trim
===================================================

``make signoff`` was started at commit 69e8894 (from 03:17): the layout was built again from the clock tree
on, with the committed tree and ECO scripts, and the ECO stage ran before the sign-off command
(``signoff run signoff/hydroid_rxtl_layout.toml -D variant=eco -j 8``). After 1,038 s, with DRC running,
the machine ran out of memory and the sign-off command was killed, so the run has no verdict line. The
bench files were working copies being extended for the surviving mutants, so the bench result below is
theirs, not a commit's.

Judged before the run ended: lock, design, size (92,859 logic cells), structure, placement, antenna, grid,
crossings (10 of 10), equiv, bench (20 of 20), coverage, parasitics, macros, electrical (19 of 19), corners,
slack (36 of 36), power, exceptions, constrained, clocks and sdc passed; gatesim was open on the four
``resets`` items of the pending list. Not reached: rtl, ir, routing, drc, lvs, mutants, goals, faults and
record.

The project's clock report on this layout, with the sign-off command's parasitics, passed ``core_clk``
(insertion 2.710 ns, skew 0.466 ns at slow, against 3.0 and 0.6) but failed ``rx_clk2``:

.. code-block:: text

   Clock trees, mode func, corner slow (ns)
   clock        sinks  macro pins insertion  limit   skew  limit   slew  limit  result
   core_clk     20119          18     2.710    3.0  0.466    0.6      -      -  pass
   rx_clk2        666           0     2.270    2.7  0.536    0.5      -      -  FAIL
   rx_clk2 earliest u_lane2.g_word[14].word[15]$_DFF_P_/CLK, latest u_lane2.g_word[0].word[28]$_DFF_P_/CLK

Grouped by word gate, lane 2's registers arrived between 1.99 and 2.27 ns at slow, except those behind
word gates 14 (1.73 to 1.82 ns) and 15 (1.79 to 1.89 ns). The tree builder had balanced the trees behind
the gates against its own wire estimate, and the deeper trees of these two words came out faster once
extracted. The ECO stage now delays the clock pin of any lane word gate whose registers lead the clock's
latest register by more than 0.38 ns, with one small buffer per round inside the lane's fence (commit
4685f5b). On the same routed database it added three buffers (two on word 14, one on word 15):

.. list-table::
   :header-rows: 1

   * - ``rx_clk2`` at slow, flow extraction
     - before
     - after
   * - insertion
     - 2.217 ns
     - 2.217 ns
   * - skew
     - 0.507 ns
     - 0.339 ns

The sign-off command's slack and routing checks on the trimmed layout (``--only routing,slack``) passed:
setup +0.403 ns (a bank 0 SRAM read into its capture register, func, slow), hold +0.031 ns (``scan_in[0]`` into
a write-queue line, shift, fast), no router violation. The worst hold into an SRAM pin was +0.274 ns at slow
and +0.103 ns at fast (bank 1 data and bank 3 mask inputs). A whole run on this layout follows in the next
record.
