Integration notes
=================

hydroid_rxtl is delivered as a hardened block for the bridge's top level: GDS, LEF, a Liberty model per
corner, the netlist, SPEF per corner and the constraints of each mode, all built by ``make views`` from the
routed database. This page gives what the chip must provide around it. The ports and their behaviour are in
``doc/interface.rst``.

Placement and pins
------------------

The block is a 1.5:1 rectangle with its long edges north and south. The PIPE receive pins of each lane sit on
the west edge beside that lane's ``rx_clkN``, lane 0 northmost, so the PHY belongs west of the block. The AXI
pins are on the north edge towards the buffer manager, the completion and link-layer pins on the east edge
towards the transmit layer, and the ring and test pins on the south edge. ``core_clk`` and ``core_rst_n`` enter
at the south-west corner, where the PHY's clock output is. Signal pins are on Metal2 and Metal3; the block
routes signals on Metal1 to Metal5 and nothing of the chip may route over it below TopMetal2.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - The chip provides
   * - ``core_clk``
     - the PHY's PCLK, 125 MHz, at the south-west corner pin
   * - ``rx_clk0`` to ``rx_clk3``
     - each lane's recovered clock, 125 MHz within 600 ppm of ``core_clk``
   * - ``ring_clk``
     - the register ring's clock, 25 MHz
   * - ``core_rst_n``
     - at least 16 ``core_clk`` cycles low; it is also the AXI interface's reset, so the buffer manager must
       be in reset whenever it is low
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - at least 16 cycles of the lane's clock low
   * - ``ring_rst_n``
     - at least 16 ``ring_clk`` cycles low; the first frame byte may follow on the third ``ring_clk`` edge
       after release

All clocks are asynchronous to each other. Every crossing inside the block goes through a two-flop
synchronizer; the Gray pointer buses and other crossings are bounded by a maximum delay of 6.0 ns in the
constraints and carry no hold check.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - PIPE receive, west
     - inputs valid 1.0 to 3.2 ns after ``rx_clkN`` at the pins
   * - AXI, north
     - 4.0 ns each way on ``core_clk``
   * - Completions and link reports, east
     - outputs 3.6 ns; ``cpl_ready`` arrives by 4.4 ns
   * - Ring, south
     - 16 ns each way on ``ring_clk``
   * - Scan shift
     - 16 ns each way, every clock at 25 MHz

Port budgets count from the mean arrival of the clock at the block's registers, as the block's constraints
state them. Setup uncertainty is 240 ps (1 ns on ``ring_clk``) and hold uncertainty 50 ps.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS). The chip feeds them where its TopMetal2
straps cross them; the sign-off IR check of the block places its sources at those crossings. Static drop
inside the block is held to 3% of the supply per rail, which is the specification's limit for the block; the
chip's own grid above TopMetal2 adds to it and must be budgeted at the chip level, since the drops add.

Fill and density
----------------

The block's rows are closed with the kit's plain fill cells, but its GDS carries no metal or active fill.
The kit's density deck, run on the ECO layout of run 19 (``make density``), measures the block alone
as follows, so the minimums must be met by the chip's fill, which covers the block too.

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
     - 28.7%
     - 35 to 60%
   * - Metal2
     - 15.9%
     - 35 to 60%
   * - Metal3
     - 19.8%
     - 35 to 60%
   * - Metal4
     - 19.7%
     - 35 to 60%
   * - Metal5
     - 15.4%
     - 35 to 60%
   * - TopMetal1
     - 13.1%
     - 25 to 70%
   * - TopMetal2
     - 0%, the chip's layer
     - 25 to 70%

The block's timing was signed off without fill, so the chip's fill adds coupling that the block's figures
do not hold. The worst setup slack of +0.196 ns at slow (run 19) is the margin for it.

Test
----

In scan shift ``scan_mode`` and ``scan_en`` are 1 and every clock runs at 25 MHz. The block has 13 chains:
``scan_in[k]`` to ``scan_out[k]``, chains 0 to 7 on ``core_clk`` (about 2,512 flops each), 8 to 11 on
``rx_clk0`` to ``rx_clk3`` (666 each), 12 on ``ring_clk`` (251). In functional use ``scan_mode`` and
``scan_en`` must be 0; ``scan_out`` is then 0. The SRAMs are disabled during shift and have no BIST access
from the ports.
