Global-route overflow down to one track (trials)
================================================

Scratch builds, each named below, took the flow from the clock trees (trials 1 and 2, on run 9's placement)
or from the floorplan (trials 3 to 8) to global route, and some of them to GDS, the ECO stage and parts of
the sign-off command. The overflow is the one that the global-route step leaves for detailed routing, after
its repairs, its full route again and the antenna pass (``GRT-9010`` in ``5_1_grt.log``), counted against the
layer adjustments, as the router's ``GRT-9010`` line gives it (edges are counted per layer).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change (each on top of the row above unless said)
     - Overflow left (tracks on edges)
     - Where
   * - run 9
     - committed flow at 2889e03
     - 309 on 274
     - south edge of lane 3's fence, centre band over corridor B, bank 1's channel
   * - 1
     - lane trees into their fences, adjustments 0.2 and 0.05, scan inputs' hold in the layout constraints,
       ECO cells into fences with design repair last
     - 39 on 39
     - 23 at corridor B's mouth, 12 at bank 1's channel, 4 at lane 3's south edge
   * - 2
     - core_clk trunk segments of 1.4 mm
     - 66 on 64
     - same places
   * - 3
     - via stacks from the rails to TopMetal1 of four cuts instead of twelve (from the floorplan)
     - 6 on 6
     - all where port 1 meets bank 1's channel
   * - 4
     - bank 1's mouth: 120 um beside port 1 at 30% density
     - 9 on 9
     - macro corners and port fence tops
   * - 5
     - via stacks of two cuts
     - 1 on 1
     - bank 1's high macro, south-west corner
   * - 6
     - trial 5 at 0.15 on Metal3 (global route only)
     - 2 on 2
     - port 1's top
   * - 7
     - trial 5 with a 40 um strip at 30% in front of every corridor
     - 4 on 4
     - corridor A's east edge, bank 3's north-west corner
   * - 8
     - trial 5 with the port nets kept from the tree step on, and the ECO's clock slew step
     - 1 on 1
     - as trial 5
   * - 9
     - trial 8 with the port nets released for the antenna passes (commit 4162236)
     - 1 on 1
     - as trial 5

Trial 1's routes and the antenna pass were also tried with 100 congestion iterations instead of 30 on
the same database: the router stopped at its 26th extra iteration either way, at 36 tracks.

What the trials showed
----------------------

- The lane clock trees: with the tree step's new pass, no cell of any lane tree lies outside its lane
  fence (trial 5: 168, 197, 258 and 230 cells in lanes 0 to 3, none outside; run 9 had 37 to 68 outside
  per lane). This closes design-review F1 for the trees.
- The via stacks: every TopMetal1 strap had a stack of twelve cuts down to each Metal1 rail, on every row.
  The gcell columns under the straps had 6 to 13 upright tracks where others had 24 to 26, and in trial 1
  nearly every overflowing edge lay on such a column (strap centres 37.8 um apart, at x = 174.9, 212.7,
  250.5, 288.3, 1119.9, 1157.7, 1195.5, 1233.3, 1271.1, 1308.9, 1346.7 and 1384.5 um). With two cuts the
  derated Metal2 resources rose from 1,021,328 to 1,152,046 and Metal4 from 1,187,935 to 1,346,769.
- What is left, one to nine tracks, moves between macro corners and the tops of the port fences with each
  change of placement, where a gcell is partly covered by a macro. Trials 6 and 7 did not reduce it and
  were not adopted.
- The scan inputs: with their shift-mode earliest arrival in the layout constraints, trial 1 met every
  ``shift`` hold check (the scan_in[0] path that run 11's trial missed by 0.022 ns).
- The ECO's cells in their fences and design repair last: trial 1's electrical check passed, including
  the bank 1 SRAM data inputs that run 11's trial had at 0.678 ns.
- Setup: trial 1's ECO left setup at zero by its own extraction, and sign-off read -0.056 ns on
  ``u_bank2.rdata[75]`` to ``u_builder.out_data[83]``; with ``ECO_SETUP_MARGIN`` of 0.1 ns, trial 5 had
  +0.175 ns.

Trial 5 with the sign-off command
---------------------------------

``--only routing,slack,electrical,antenna,grid,ir,placement,macros,clocks,power`` on trial 5's ECO layout:

.. code-block:: text

   PASS  placement, grid, antenna, macros, slack, power, ir, routing
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: rx_rst_n2, rx_rst_n3
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 239.09 ps (at most 150),
                      u_write_queue.g_slot[1].g_line[16].line_store[44]$_DFF_P_/CLK; 1 of 23016 pins over
   figures: cell_area_um2=2.5378e+06 wire_length_um=1.0728e+07 power_mw=129.88 setup_slack_ns=0.17545
            hold_slack_ns=0.063613

- The port buffers: the timing repair after the tree moved the reset synchronizers of lanes 1 to 3 onto
  their reset ports (``4_cts.odb``), and the repair after global routing left lanes 2 and 3 so. The tree
  step now keeps the nets between the ports and their buffers from being changed (trial 8: every
  ``rx_rst_nN`` reaches only its buffer).
- The clock slew: a leaf buffer of a write queue gated tree (``sg13g2_buf_1``) stood about 260 um from its
  only register, 0.41 ns at slow; every other clock pin was below 0.17 ns at slow and 0.11 ns at typical.
  The ECO now sizes up a clock buffer that leaves a pin over 0.22 ns at slow (``CLOCK_SLEW_SLOW``); in
  trial 8 it took that buffer to ``sg13g2_buf_2``.

Trial 8's antenna check failed: kept from change, the port net of ``ring_in_data[3]`` could take no diode
and ended with a Metal5 ratio of 1035 against 200. The antenna passes of the global-route step and of the
ECO now release the port nets first.

Trial 9 with the sign-off command
---------------------------------

``--only electrical,clocks,slack,routing,antenna`` on trial 9's ECO layout, the flow of commit 4162236 from
the tree step on trial 5's placement:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       40 of 40 items passed
   figures: wire_length_um=1.0711e+07 period_ns=8 setup_slack_ns=0.36343 hold_slack_ns=0.060369

The ``core_clk`` trunk, three buffers since commit 712f9ff, reached its tap's output at 0.787 ns at slow
with derates in trial 5's sign-off setup report (0.850 ns with four buffers in trial 1). Trials 3 to 9 kept
one track of overflow at best; none reached zero. The whole sign-off run on commit 4162236 is run 13.

