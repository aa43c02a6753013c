Integration notes
=================

hydroid_rxtl is delivered as a hardened block for the bridge's top level. ``make views`` writes its views
from the signed-off ECO layout into ``build/hydroid_rxtl/views/`` and ends with the views check described
below. The ports and their behaviour are in ``doc/interface.rst``. Figures on this page come from run 37's
layout (commit 97f3eb9, release 1.3) and from the views that ``make views`` built from it, in a scratch
build folder whose ECO DEF is byte for byte run 37's. The ports, pins and supply straps are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS, merged with the kit's cells and SRAM macros
     - ``hydroid_rxtl.gds``
   * - LEF abstract
     - ``hydroid_rxtl.lef``
   * - Liberty model at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
     - ``hydroid_rxtl_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - netlist without supplies, and with supplies for the chip's LVS
     - ``hydroid_rxtl.v``, ``hydroid_rxtl_pg.v``
   * - parasitics at each corner
     - ``hydroid_rxtl_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - constraints of the functional and the scan shift mode
     - ``hydroid_rxtl_func.sdc``, ``hydroid_rxtl_shift.sdc``

Each Liberty model is written in a session of its own, since a fast model written with the slow corner
loaded carries the slow clock-to-output and hides hold misses at the chip. The models are written without
the SDC's driving cells, because a model counts the driver into every arc of the clock port. The SPEF of
each corner comes from one extraction of the routed database with the kit's rules. The slow file carries
12% more capacitance and the fast file 12% less, the spread that the block's sign-off timing uses, and
resistance is the same at every corner. The SDCs are written out resolved, so they read in a fresh session
with the netlist and the kit alone and source nothing.

Outline and pins
----------------

The block is 3212.64 x 2150.82 um, with its long edges north and south. Signal pins sit on the die edge as
the table gives, 771 pins in all with the two supplies. Coordinates are from the block's south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position
   * - west
     - Metal3
     - 172: ``pipe_rxN_*``, ``rx_clkN`` and ``rx_rst_nN`` of each lane
     - lane 0 at y 1348.6 to 1583.8, lane 1 at 1088.2 to 1323.0, lane 2 at 827.8 to 1062.6, lane 3 at
       567.0 to 802.2
   * - north
     - Metal2
     - 354: the AXI subordinate port
     - x 1840.8 to 2446.6 (write address and data from the west end, read data to the east end)
   * - east
     - Metal3
     - 193: ``cpl_*`` and ``dll_*``
     - y 567.0 to 1583.8
   * - south
     - Metal2
     - 50: ``core_clk``, ``core_rst_n``, ring, test
     - x 14.9 to 297.6

The PHY belongs west of the block, the buffer manager north, the transmit layer east and the register ring
south. Every signal pin is 0.2 um wide and reaches 0.72 um into the block from its edge.

Clocks
------

Every clock enters at its own pin and has its own tree inside the block. The chip drives each pin and
balances its tree against the block's insertion delay. The table gives the latency from the pin to the
clock pins of the block's registers and SRAMs: the earliest, the mean over all sinks of their early and
late arrivals, and the latest (run 37, from the sink arrivals that the project's clock report writes on
sign-off's parasitics).

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Slow: earliest, mean, latest (ns)
     - Fast: earliest, mean, latest (ns)
     - Skew at slow, limit
   * - ``core_clk``
     - south, x 14.9
     - 1.983, 2.235, 2.679
     - 0.895, 1.031, 1.270
     - 0.449, 0.6
   * - ``rx_clk0``
     - west, y 1466.2
     - 1.312, 1.449, 1.648
     - 0.540, 0.600, 0.684
     - 0.157, 0.5
   * - ``rx_clk1``
     - west, y 1205.8
     - 1.130, 1.261, 1.422
     - 0.468, 0.525, 0.584
     - 0.126, 0.5
   * - ``rx_clk2``
     - west, y 945.0
     - 1.479, 1.801, 2.035
     - 0.592, 0.727, 0.823
     - 0.356, 0.5
   * - ``rx_clk3``
     - west, y 684.6
     - 1.355, 1.503, 1.696
     - 0.551, 0.618, 0.690
     - 0.154, 0.5
   * - ``ring_clk``
     - south, x 42.7
     - 1.333, 1.422, 1.518
     - 0.552, 0.599, 0.641
     - 0.024, none

The specification limits the insertion delay to 3.0 ns for ``core_clk`` and 2.7 ns for each ``rx_clkN``.
The Liberty models carry these latencies inside their arcs, so the chip sets no latency on the block's
clock pins. The clocks are asynchronous to each other, and every crossing inside the block goes through a
two-flop synchronizer or a Gray pointer bus.

Resets
------

Each reset is active low, asserted asynchronously and released through its own synchronizer.

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum length
     - Note
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - also the AXI port's reset, so the buffer manager must be in reset whenever it is low
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - 16 cycles of the lane's clock
     -
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - the first frame byte may follow on the third ``ring_clk`` edge after release

The constraints bound each reset port into its synchronizer by a maximum delay of 6.0 ns, with no hold
check. The Liberty models leave that bound out and time the reset pins against their clocks like any
input, so the chip times them more tightly than the block needs. Timed that way, the models agree with the
block's netlist within 1.1 ps on every reset port (run 37's layout).

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. In the hand-off SDC each one names a
register clock pin near that mean (``-reference_pin``), chosen at the slow corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - ``func``
     - ``shift``
   * - PIPE receive, west
     - ``rx_clkN``
     - inputs valid 1.0 to 3.2 ns after ``rx_clkN`` at the pins
     - 16 ns each way
   * - AXI, north
     - ``core_clk``
     - 4.0 ns each way
     - 16 ns each way
   * - completions and link reports, east
     - ``core_clk``
     - outputs 3.6 ns, ``cpl_ready`` arrives by 4.4 ns
     - 16 ns each way
   * - ring, south
     - ``ring_clk``
     - 16 ns each way
     - 16 ns each way
   * - scan ports
     - chain's clock
     - held at 0
     - 16 ns each way

Clock periods are 8 ns for ``core_clk`` and each ``rx_clkN`` and 40 ns for ``ring_clk`` in ``func``, and
40 ns for every clock in ``shift``. Setup uncertainty is 240 ps (1 ns on ``ring_clk``), hold uncertainty
50 ps, and the derates 5% early and late on cells and nets. Inputs are driven by ``sg13g2_buf_4``,
outputs load 20 fF (10 fF on ``cpl_*`` and ``dll_*``).

Test
----

The block has 13 scan chains, each in one clock domain, so no chain needs a lockup latch. The SRAMs lie on
no chain and are disabled in shift, and no BIST pin reaches a port.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 7
     - ``core_clk``
     - 2,601 to 2,605 (2,604, 2,603, 2,603, 2,603, 2,604, 2,603, 2,605, 2,601)
   * - 8 to 11
     - ``rx_clk0`` to ``rx_clk3``
     - 666
   * - 12
     - ``ring_clk``
     - 251

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, 23,741 flops in all (run 37's layout, matched flop for
flop by the project's scan shift). Release 1.3's deskew change added flops, and each chain's order follows
the clock tree's leaves, so a chip-level test program must take this release's chain file
(``scan_chains.txt``, which the layout flow writes beside its results). In shift,
``scan_mode`` and ``scan_en`` are 1, every reset port is held high (released), every clock runs at 25 MHz and
every clock gate is open. ``scan_mode`` bypasses the reset synchronizers. In functional use ``scan_mode`` and
``scan_en`` must be 0, and ``scan_out`` is then 0.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, 5 um wide and upright from y 11.1 to
2139.7. Each net has a strap every 75.6 um, VDD from x 61.48 and VSS from x 23.68, so VDD and VSS
alternate 37.8 um apart (42 VDD and 43 VSS straps). The chip feeds them where its TopMetal2 straps cross.
The block's IR check placed one source at each crossing of a TopMetal2 strap every 150 um for each net,
which gives 590 VDD and 602 VSS feed points (``make power-sources``). The chip's TopMetal2 pitch must be
150 um or less over the block for those figures to hold.

Static IR drop inside the block is 0.213% on VDD and 0.190% on VSS (run 37, sign-off's IR check with ideal
supplies at those feed points). The block was signed off against the specification's 3% per rail. Because
the drops of the levels add, we take 1% of the 3% as the block's share, which covers its measured drop
with margin and leaves 2% for the chip's grid and supply down to the TopMetal2 crossings. Power at the
workload is 134.5 mW at the typical corner (run 37).

Routing over the block
----------------------

The LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole block, since the block routes signals on
Metal2 to Metal5 and its grid on Metal5 and TopMetal1. The chip may route over the block on TopMetal2
only.

Fill and density
----------------

The block's rows are closed with the kit's plain fill cells, but its GDS carries no metal or active fill.
The kit's density deck, run on run 37's ECO layout (``make density`` in the scratch build folder that holds
it, 31 min), measures the block alone as follows, so the minimums must be met by the chip's fill, which
covers the block too.

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's range
   * - Activ
     - 31.9%
     - 35 to 55%
   * - GatPoly
     - 19.6%
     - at least 15%
   * - Metal1
     - 28.9%
     - 35 to 60%
   * - Metal2
     - 16.0%
     - 35 to 60%
   * - Metal3
     - 21.1%
     - 35 to 60%
   * - Metal4
     - 20.2%
     - 35 to 60%
   * - Metal5
     - 15.5%
     - 35 to 60%
   * - TopMetal1
     - 13.1%
     - 25 to 70%
   * - TopMetal2
     - 0%, the chip's layer
     - 25 to 70%

The block's timing was signed off without fill, so the chip's fill adds coupling that the block's figures
do not hold. The worst setup slack of +0.089 ns at slow (run 37) is the margin for it.

Views check
-----------

``scripts/views_check.py`` runs at the end of ``make views`` and fails on any item below. ``make views``
built the views of run 37's layout (in a scratch build folder whose ECO DEF is byte for byte run 37's) and
the check passed on every item. It failed on run 34's layout, whose AXI readies' models were 11 to 13 ps
optimistic (``runs/036_whole_signoff_5152110.rst``). It failed on a damaged
Liberty model and on a damaged LEF of those views (run 28), and run 21 saw it fail on a damaged copy of each
other kind of view (``scripts/README.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 37's layout
   * - LEF against the DEF
     - size equal to the die, 771 pins with the DEF's direction, layer and rectangles, obstructions on
       Metal1 to TopMetal1 over the whole die and none on TopMetal2
   * - Liberty against the netlist's port timing, each corner and interface
     - never more than 2.2 ps optimistic (early clock-to-output of ``dll_dllp_data[0]`` at slow); the
       hold of the handshake inputs pessimistic by up to 51.1 ps (``axi_bready`` at slow); the resets within
       1.1 ps both ways
   * - netlist against the signed-off netlist
     - equivalent, register by register, with every input free
   * - SPEF at each corner
     - 133,255 of 133,255 nets with two or more connections named
   * - GDS cells
     - one top cell, 333 kit cells identical to the kit's, 21 via cells of the router
   * - SDC of each mode
     - read alone in a fresh session with the netlist and the kit, no message

The model's timing is compared with the netlist's timing under the same clocks, derates and loads, and
each port at its clock's edge with no budget, so that a slack is what the port itself takes. The clock and
test ports are not compared, and the models cover ``func`` only, since the shift mode's 16 ns budgets on
a 40 ns period leave ample room.

Not checked
-----------

No run checked the following.

- The chip's fill: the block's timing, IR drop and DRC hold no fill.
- Timing of the block inside the chip: the models were compared with the block's own netlist, not
  with flat timing across the chip.
- The models in the shift mode, and the reset arcs against the block's own bound.
- The views' SPEF net by net against sign-off's extraction. It comes from the layout flow's extraction,
  whose totals agree with sign-off's within 2.6% in capacitance and 0.4% in resistance on this layout
  (run 37's layout, ``make parasitics-compare``), but the block's signed-off figures rest on sign-off's parasitics,
  not on these files.
- The hand-off SDC's reference pins at the fast corner. They are chosen at slow, while sign-off chooses
  one for each corner.
- The inside of the kit's SRAM macros, and glitch power.
