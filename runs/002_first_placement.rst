First placement at full size
============================

The whole design was placed on the designed floorplan at commit a3a1708 (``make place-def``, then
``make place-timing``, ``make congestion`` and ``make check-floorplan``), with scan flops swapped after the
floorplan and 13 chains stitched after global placement, 5% OCV and the specification's uncertainty.

Synthesis gave 99,852 cells (23,016 registers). The outline came out at a core of 3,192 x 2,128 um
(1.5:1), sized for 62% once the tree and repair are in; placement reached 59% with 4.0 mm2 of cells and
macros. The floorplan check found no miss: 13 macros in their bands and orientations, lane fences at the
west edge, pins on their sides, and 23,016 flops in 13 chains (seven of about 2,513 on ``core_clk``, four of
666 on the lane clocks, one of 251 on ``ring_clk``).

Placed timing, slow corner, ``func``, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup before repair (ns)
     - After the flow's setup repair (ns)
   * - ``core_clk``
     - -3.15
     - -0.211
   * - ``rx_clk0`` to ``rx_clk3``
     - -1.43 (lane 0)
     - +0.87 to +1.20
   * - ``ring_clk``
     - +17.4
     - +15.5

Before repair the worst path ran from ``u_tracker.hdr_push`` through the 40-entry grant into the completion
register, with unsized four-input gates driving long wires (slews of 1.4 to 1.6 ns on the last three
stages); the logic depth itself is about 13 gates. Sizing and buffering close it. After repair the worst
path is the SRAM read of bank 2 into its capture register: 6.42 ns of access against an 8 ns period, with
ideal clocks. The plan advances the macro clock pins as useful skew, which the clock tree provides.

Two earlier placements (of the flow's development, before commit a3a1708) led to RTL changes: the header
store's room flag is now a register (the grant started from an occupancy subtract, -3.61 ns before repair),
and the register file copies a ring request into core registers before decoding it (the held request ran
through the read multiplexer and missed its 6 ns crossing bound by 3.33 ns).

Global route of the placed design: 290 overflow over all layers, 0.2% of the die above 100%, the tightest
area 108% at (1238, 403) um in corridor B between banks 2 and 3. ``signoff run --early`` on the placed DEF
gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.

Not run here: the clock tree, detailed routing and every check that needs them.
