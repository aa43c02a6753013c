Run 35: whole sign-off of 24ffb27, spoiled by a full disk
=========================================================

Commit 24ffb27 answers the two misses of run 34's layout in the ECO and global-route steps. A buffer beside
each Gray pointer flop, in the flop's fence, drives the flop's scan inputs that lie over 50 um away (11 on
the default draw, among them the 2.3 mm hop of lane 0's read-pointer bit 1), and the area recovery after the
global-route repair keeps the cells on the ports' nets at their size. RTL, testbench, constraints and
placement are run 34's.

A clean clone ran ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` with an empty environment. Its
ECO layout's DEF is byte for byte that of a scratch run of the same commit (below). Twenty minutes into the
sign-off command the disk filled with this session's scratch build folders:

::

   PASS  slack        36 of 36 items passed, 789 s
   PASS  bench        20 of 20 items passed, 1121 s
   ERROR power        0 of 1 items passed, 1460 s
           error run: signoff itself failed (OSError(28, 'No space left on device'))
   ERROR ir           0 of 1 items passed, 1460 s
   ERROR coverage     1 of 2 items passed, 1568 s
   ERROR routing      5 of 6 items passed, 1668 s
           error rules: openroad stopped early: no output
   ERROR rtl          0 of 1 items passed, 1699 s
           error run: ABC left no answer

The run was stopped there and its folders removed. It renewed nothing. Lock, design, size, placement,
structure, antenna, crossings, equivalence, grid, parasitics, electrical, corners, slack, bench and macros
had passed before the disk filled.

Scratch run of the same commit
------------------------------

On a copy of run 34's build folder, the tree, routing and ECO steps of 24ffb27 gave the same DEF as run 35:

- 61.90% after the ECO (floorplan check on the ECO layout, no misses);
- sign-off's slack and electrical checks alone (``--only slack,electrical``): pass, setup +0.229 ns, hold
  +0.082 ns;
- Gray bus report on the flow's extraction: pass at slow and fast, lane 0's read pointer 0.690 ns of delay
  and 0.237 ns of spread (1.652 and 1.199 ns in run 34's layout, on the same extraction);
- ``make own-checks`` on the parasitics that sign-off's ``--only slack,electrical`` run extracted: ``CLOCK
  REPORT PASS`` (``core_clk`` 2.804 ns and 0.513 ns at slow), ``GRAY BUS REPORT PASS`` (lane 0's read pointer
  0.652 ns and 0.201 ns, the worst bus lane 1's read pointer at 1.014 ns and 0.614 ns), ``SPEF CONNECT
  PASS``, ``XCHECK PASS`` and ``SCAN PASS: 13 chains``;
- ``make gate-runs``: 20 of 20 runs passed on the synthesized and on the ECO netlist;
- ``make views``: ``VIEWS CHECK FAIL`` on the AXI items at slow and typical, ``axi_arready`` 11 ps and
  ``axi_wready`` 10 ps optimistic against the check's 10 ps (13 ps in run 34). ``axi_arready``'s port
  buffer is ``sg13g2_buf_2`` here, ``sg13g2_buf_1`` in run 34 and ``sg13g2_buf_8`` under release 1.1's flow,
  whose views passed. The cause inside the model was not found.
