Lane clock trees inside their fences (trial)
============================================

Run 10 traced most of the remaining global-route overflow to lane clock nets crossing the south edge of
the lowest lane fence. This trial, in a scratch build on run 9's placement (commit bb0621c, with the
tree and global-route hooks replaced on the make command line, nothing committed), added one step to
the tree script after the lane trees are built: a clock buffer whose loads, followed through other
buffers, all lie in one lane fence joins that fence, and the legalizer then moves it inside. 853
buffers joined. Global-route adjustments of 0.2 on Metal2 and Metal3 and 0.05 above were used as well.

.. list-table::
   :header-rows: 1

   * - Build
     - First global route
     - After repairs and antenna pass
   * - run 9 (committed flow)
     - 254 tracks on 229 edges
     - 309 tracks on 274 edges
   * - lane trees in fences
     - 165 tracks on 154 edges
     - 190 tracks on 176 edges
   * - lane trees in fences, lower adjustments
     - 18 tracks on 18 edges
     - 23 tracks on 19 edges

The last build was routed (no router violation) and taken through the ECO stage, which added four skew
trim buffers on lane 2. The sign-off command's checks on it (``--only routing,slack,electrical,antenna``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   17 of 19 items passed
         slew/func/slow_1p08V_125C: u_bank1.u_high.u_macro/A_DIN[19] 0.6783 ns (at most 0.5952),
         u_bank1.u_low.u_macro/A_DIN[24] 0.6602 ns
   FAIL  slack        35 of 36 items passed
         hold/shift/fast_1p32V_m40C: -0.02221 ns, scan_in[0] to
         u_write_queue.g_slot[1].g_line[12].line_store[98]$_DFF_P_/SCD
   PASS  routing      6 of 6 items passed

The overflow fell by a factor of thirteen but did not reach zero. Of the 23 tracks left, 9 lie in bank
1's channel and the rest along the centre band's south edge. The trial also broke two SRAM input slews and
one hold path that run 9 met. None of it was adopted. The change is not committed, and the layout of run 9
stands. To close the overflow, the fence step and the lower adjustments need the ECO's slew repair to
reach bank 1's data pins, a hold margin on ``scan_in[0]``, and a look at bank 1's channel.
