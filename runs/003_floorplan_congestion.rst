Floorplan against global-route congestion
=========================================

At the first placement's floorplan, global route of a fresh netlist overflowed by 5,396 (1.5% of the die
above 100%, worst 135% at the west edge beside bank 0). The congestion map had two parts. About half lay along
the east edges of the lane fences: the fences held only the lanes' registers, the only cells that keep their
names after synthesis, and being exclusive they pushed every lane gate just east of the fence, so each lane's
16 x 36-bit storage and read multiplexer crossed the fence edge. The other half lay in the north band: bank
0's pin registers sat between x 730 and 1105 um and its capture registers were strung through corridor A and
bank 1's channel towards the AXI port, while banks 2 and 3 had their pin registers some 900 um from their
macros.

The fixes, in the floorplan and placement scripts (commit 270fd01):

- A gate joins a fence when everything it reads and drives lies in that fence; the lane fences grew from 380
  to 522 um wide.
- Each bank has a channel fence for its pin and capture registers and a 40 um port fence east of its pair,
  beside the inner macro, for the arbiter and the write-data multiplexers.
- Bank channels are 160 um (bands 543 um). At 100 and 130 um the channels' east mouths overflowed once the
  registers were pulled towards them.
- Corridors carry a 30% partial placement blockage, corridor B is 310 um wide, and the SRAM columns stand
  40 um off the east edge with that strip kept clear.
- Global placement is timing driven.

Eighteen placements of one netlist led there, one or two at a time; the table gives the steps that moved
the figures (placed slack before any repair, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow
     - Worst gcell
     - WNS / TNS (ns)
   * - floorplan of commit 9c3b617
     - 5,396
     - 135%, west of bank 0
     - -3.15 / -996
   * - lane gates into lane fences, bank registers fenced in their channels
     - 128
     - 116%
     - -4.52 / -1,469
   * - port fences beside the inner macro, channels 130 um, corridors at 30%
     - 33
     - 117%
     - -4.23 / -582
   * - timing-driven global placement
     - 184
     - 115%
     - -1.04 / -13
   * - channels 160 um, header store's gap closed, east strip
     - 52
     - 115%
     - -0.63 / -2.5
   * - repair buffers and ties join their bank's fence (final)
     - 52
     - 115%
     - +0.03 / 0

The final files then gave, at commit 270fd01 on the current RTL (``make place-def place-timing congestion
check-floorplan``): overflow 52, the tightest gcell 115% at (821, 1757) um in corridor A at bank 0's port
fence, 0.3% of the die above 100%; 59% utilization; placed setup +0.03 ns before repair and, after the
flow's setup repair, ``core_clk`` +0.186 ns, ``rx_clk0`` to ``rx_clk3`` +2.73 to +2.92 ns, ``ring_clk``
+16.1 ns. The floorplan check passed and fails on the old placement with 12 misses.

The global-route adjustments were 0.3 on Metal2 and Metal3 and 0.15 above. With the kit note's 0.65 and 0.5
the same placement overflows by 3,240, nearly all in corridor B; at 0.5 and 0.4 by 456. Moving bank 2's
port fence to its west mouth halves that but costs 0.68 ns of placed slack on the AXI grant, so it was left
out. The floorplan now departs from the plan's first table (bands 543 um instead of 483, port fences, east
strip); ``doc/plan.rst`` has the new table.

Not run here: the clock tree and detailed routing.
