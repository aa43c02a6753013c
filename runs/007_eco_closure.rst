Timing and electrical closure with the ECO
==========================================

A clean build folder was taken through the whole flow at commit 2f9ec8a (``make BUILD_DIR=... gds eco``),
with the clock fanout split and the ECO's design repair. The tree script split the tap, ``rx_clk1`` and
``rx_clk3`` behind two buffers each. The sign-off command's slack and electrical checks on the ECO variant
(``--only slack,electrical -D variant=eco``) then gave:

.. list-table::
   :header-rows: 1

   * - ECO
     - slack
     - electrical
   * - design repair, setup and hold repair
     - 36 of 36 (setup +0.407 ns, hold +0.031 ns)
     - fail: 7 SRAM ``A_DIN`` pins of banks 1 and 2 up to 1.869 ns of slew at slow (limit 0.595)
   * - a second design repair and hold repair after the first hold repair (commit 6b8be43)
     - 36 of 36 (setup +0.403 ns, hold +0.031 ns)
     - pass

The slews came from the small buffers that hold repair strings in front of the SRAM data pins, on routed
wires. Every mode and corner now meets setup and hold with 5% OCV and the specification's uncertainty.

Not run on this layout: the rest of the sign-off command (a whole run takes about 40 minutes and did not fit
in this session), and the project's clock report. The clock report on run 6's layout with sign-off's
parasitics found ``core_clk`` skew 0.641 ns at slow against 0.6 (insertion 2.77 ns), the earliest sink a
header-store SRAM clock pin and the latest a bank 2 capture register; every lane clock passed (insertion at
most 2.24 ns, skew at most 0.496 ns), and every Gray bus passed (delay at most 1.022 ns, spread at most
0.590 ns, both at slow).
