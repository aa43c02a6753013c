First routed layout
===================

The fixes of the repair-buffer fences (commit 6beea69) made the design routable after the clock tree. The
causes, found on the congestion map and the nets of the earlier trial (run 4): hold-buffer chains between a
pin register and its SRAM pin never joined the channel fence, since each cell's neighbour was itself unfenced;
the global-route step's own repairs were legalized out of the fences, so hold buffers for SRAM data pins
landed up to 200 um away across the macros (one ``A_DIN`` pin had 1,518 um of wire and 2.14 ns of routed
slew); and the tree builder clocked the header and pending store SRAMs up to 0.4 ns early, which put the
routed skew at 0.68 ns. Buffer chains now join a fence when their source and all their loads lie in it, the
fence assignment follows every repair of the global-route step, and store SRAM clock pins get up to three
small buffers until they are no earlier than the earliest register. Thirteen runs in a scratch build led
there; the steps that counted:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow after the global-route repairs
     - Routed setup slow (ns)
     - Routed hold slow / fast (ns)
     - Routed ``core_clk`` skew slow / fast (ns)
   * - flow as of commit 3c2a007
     - 1,376
     - not routed
     - not routed
     - 0.99 (estimate)
   * - chains join by their loads
     - 75
     - not routed
     - not routed
     - 0.71 (estimate)
   * - store SRAM clocks delayed
     - 260
     - -0.105
     - not measured
     - 0.55
   * - chains join only with source and loads in the fence, full route before antenna repair (final)
     - 260
     - +0.412
     - +0.090 / +0.022
     - 0.45 / 0.22

The layout was then built from a clean start at commit 99843ef (``make gds``: synthesis, placement, tree,
global and detailed routing, fill, GDS), after one more fix: the trunk, fence and delay buffers had been given
the names of the nets they drive, which is not legal in Verilog and stopped the sign-off command's netlist
reader.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global-route overflow, final
     - 241
   * - Router violations after detailed routing
     - 0
   * - Antenna violations
     - 0
   * - Utilization
     - 61% (4.18 mm2 of cells and macros)
   * - Wire length, vias
     - 11.03 m, 1,059,620
   * - Hold buffers
     - 3,321 after the tree, 561 at global route
   * - Setup, the flow's own report
     - +0.28 ns
   * - Hold, the flow's own report
     - -0.02 ns at ``u_header_store`` SRAM ``A_DIN`` pins (slow corner)

The flow's figures are from its own extraction, without the sign-off command's OCV and parasitics. The
whole sign-off run on this layout is recorded in the next run.
