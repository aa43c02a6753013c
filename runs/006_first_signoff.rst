First whole sign-off run
========================

The sign-off command ran on the routed layout of commit 99843ef (base variant, no ECO), with the supply feed
points of its DEF (``signoff run signoff/hydroid_rxtl_layout.toml -j 8``), from 01:15. The bench files and
``design.json`` were the working copies of the bench then being brought to the interface, so the bench and
mutant results below belong to that state, not to a commit; the crossing list was not yet in the
configuration.

Passed: lock, design, size (92,859 logic cells of the 200,000 ceiling), structure, placement, grid, antenna,
equiv, coverage, macros, parasitics, corners, power, exceptions, constrained, clocks, sdc, routing, lvs, ir
(worst static drop 0.13% on VDD and 0.10% on VSS, against 3%) and rtl (13 of 73,195 compare points rest on
20,000 random cycles), drc (the kit's deck, 5,665 s, no waiver) and goals. The verdict line was
``SIGNOFF FAIL hydroid_rxtl (not signed off): 23 passed; failed: bench, gatesim, crossings, slack, electrical,
record; open: mutants``. The record check failed because ``runs/signoff.csv`` does not exist yet; it is
written by a run with ``--record``.

Failed, with the cause and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Lines of the report
     - Cause and fix
   * - slack
     - ``hold/func/fast_1p32V_m40C: -0.054632 ns ... line_store[99]/Q to line_store[99]/SCD; 15 of 47383 endpoints miss``
     - scan paths between write-queue lines, short at the fast corner; the ECO's hold repair closes them
   * - electrical
     - ``slew: u_bank0.u_low.u_macro/A_BM[5] 0.6697 ns (at most 0.5952)``; ``capacitance: u_bank2.rdata[82]/Q 319.9 fF``;
       ``fanout: rx_clk3 13, core_clk_tap/X 13 (at most 8)``
     - the tap and lane ports kept the fence roots and the builder's buffers on one net; the tree script now
       splits any clock net of more than 8 loads, and the ECO repairs slew and capacitance
   * - crossings
     - ``123999 crossings with no [[crossing]] entry``
     - listed from the drafts (commit 7162cd3); ``--only crossings`` then passed, 10 of 10
   * - bench
     - ``nothing fails under the pending row ... remove the row``
     - the bench runs passed; the rows were removed
   * - gatesim
     - ``synth/test=resets: line 4050 holds 55d61c66... after a core reset at cycle 0 of its write, neither old
       nor new``, on the synthesized and the final netlist, from every start
     - open: the RTL passes the same run and both netlists are proved equivalent to the RTL, so the
       difference lies in how the gate-level run treats the write queue's clock-gated lines at a reset;
       not yet found
   * - mutants
     - ``24 of 30 caught (1 others proved equivalent)``; control 15 of 20
     - open: two more catches needed; survivors listed in the pending file

After the two fixes the layout was built again in a clean folder with the ECO (run 7).
