Run 22: the flow's parasitics against sign-off's
================================================

On run 20's ECO layout the clock report gave ``core_clk`` 2.414 ns of insertion and 0.490 ns of skew at slow on
the flow's own extraction, against 2.746 ns and 0.568 ns on sign-off's. The ECO repairs against the first set
and the layout is judged on the second, so we compared the two sets net by net, found the cause, changed the
flow and checked the change on run 20's layout and on a new tree built from run 20's placement.

Cause
-----

Both extractions use the same rules file of the kit's flow, which holds one typical model, and both make the
slow and fast files by scaling capacitance by 1.12 and 0.88 with resistance unchanged. The corners were
therefore not the cause. Capacitance agreed within 1.1% over all nets and 2.7% over the clock nets, but the
flow read only 26% of sign-off's resistance.

Extraction takes each via's resistance from the database's cut layers. The IHP platform's wire settings, which
every layout stage and the ECO read, set Via1 to Via4 to 2 ohms, TopVia1 to 0.4 and TopVia2 to 0.22, a tenth of
the values in the kit's technology LEF, and each stage saved them into the database. Sign-off reads the layout
from DEF with the LEF's values (20, 4 and 2.2 ohms). Vias carry most of the resistance on this block. Run 20's
layout has 1.07 million vias, which make 21,300 of the 26,180 kohm that sign-off extracts. For example,
``axi_araddr[0]`` runs 24 um on Metal2 and Metal3 through three vias, and reads 70.9 ohms at sign-off and 16.8
ohms in the flow.

Fix
---

``flow/parasitics.tcl`` now takes the platform file's place in every stage (``LAYER_PARASITICS_FILE``) and in
the ECO. It sets the kit's via resistance, and writes it into the cut layers in ohms as well, because the
command's own unit is ohms until a Liberty file sets kilohms. It also gives the estimates sign-off's corners
(capacitance 12% up at slow and down at fast), and per-micron values fitted to sign-off's extraction of run 20.
The global-route step reads the bare metal's layer resistance from ``flow/parasitics_global_route.tcl``, since
global routes already count their own vias.

``flow/views.tcl`` extracts the hand-off SPEF without reading the parasitics file, so its SPEF still carries
the light vias until it does.

Extraction of run 20's layout
-----------------------------

The flow's extraction of run 20's ECO database was repeated with the new file, and compared with sign-off's
files of run 20 by ``scripts/spef_compare.py`` (``make parasitics-compare`` does the same for the ECO layout of
a build). The table gives flow over sign-off. Slow and fast have the same ratios as typical, since both sides
scale capacitance alike.

.. list-table:: Run 20's ECO layout, flow over sign-off, every corner
   :header-rows: 1

   * - Nets
     - Sign-off at slow
     - Before
     - After
   * - all 136,384, total capacitance
     - 1,893.9 pF
     - 1.011
     - 1.011
   * - all, resistance
     - 26,180 kohm
     - 0.263
     - 0.996
   * - clock 4,395, total capacitance
     - 143.2 pF
     - 1.027
     - 1.027
   * - clock, resistance
     - 2,444 kohm
     - 0.262
     - 0.997

The two extractors split capacitance differently (the flow keeps couplings that sign-off grounds), so only the
totals are compared. The figures below come from ``scripts/parasitics_timing.tcl`` (``make parasitics-timing
PARASITICS=FILE PARASITICS_CORNER=CORNER LAYOUT_ODB=...``), which times ``func`` on one set of parasitics.

.. list-table:: Run 20's ECO layout, clocks and worst slack in ns (sign-off, flow before, flow after)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``core_clk`` insertion
     - 2.746, 2.414, 2.719
     - 1.370, 1.023, 1.341
   * - ``core_clk`` skew
     - 0.568, 0.490, 0.561
     - 0.301, 0.196, 0.299
   * - ``rx_clk0`` insertion, skew
     - 1.577 0.241, 1.536 0.212, 1.582 0.237
     - 0.643 0.108, 0.596 0.081, 0.644 0.106
   * - ``rx_clk1`` insertion, skew
     - 1.875 0.147, 1.810 0.122, 1.877 0.146
     - 0.790 0.091, 0.730 0.073, 0.790 0.089
   * - ``rx_clk2`` insertion, skew
     - 1.961 0.393, 1.906 0.374, 1.966 0.396
     - 0.829 0.181, 0.778 0.165, 0.830 0.181
   * - ``rx_clk3`` insertion, skew
     - 1.683 0.150, 1.645 0.137, 1.678 0.146
     - 0.707 0.091, 0.677 0.085, 0.708 0.092
   * - ``ring_clk`` insertion, skew
     - 1.319 0.051, 1.193 0.037, 1.324 0.050
     - 0.639 0.040, 0.529 0.022, 0.640 0.040
   * - worst setup
     - 0.060, 0.161, 0.095
     - 2.189, 2.244, 2.188
   * - worst hold
     - 0.224, 0.259, 0.234
     - 0.002, 0.083, 0.004

After the change every insertion is within 2.1% of sign-off's and every skew within 7 ps. The worst setup
endpoint is the same on both sides at slow (``u_builder.out_data[25]``), 35 ps kinder in the flow.

A new tree on run 20's placement
--------------------------------

To see what the estimates do to the tree, a copy of run 20's placed database went through the flow's clock
tree, global-route, routing, finishing and ECO stages (the calls of ``make cts``, ``route``, ``gds`` and
``eco``, on 3 threads) with the new files. No stage took more than 2.3 minutes. The router left no DRC violation
and 146 gcell edges over the adjusted capacity by 161 tracks, all with free tracks (run 20: 151 by 164). The
ECO ran from -0.05 to +0.08 ns of setup and +0.10 ns of hold in its own figures. ``signoff run
signoff/hydroid_rxtl.toml -D variant=eco --only slack -j 3`` on that layout passed 36 of 36 items, with 0.198
ns of setup and 0.109 ns of hold (run 20: 0.196 and 0.030). This layout is a trial and is not kept.

.. list-table:: Trial layout after the ECO, flow over sign-off, every corner
   :header-rows: 1

   * - Nets
     - Total capacitance
     - Resistance
   * - all 139,892
     - 1.009
     - 0.996
   * - clock 4,466
     - 1.026
     - 0.997

.. list-table:: Trial layout after the ECO, in ns (sign-off, flow)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``core_clk`` insertion, skew
     - 2.553 0.443, 2.535 0.446
     - 1.206 0.215, 1.172 0.211
   * - ``rx_clk0`` to ``rx_clk3``, largest insertion
     - 1.895, 1.902
     - 0.768, 0.770
   * - ``rx_clk0`` to ``rx_clk3``, largest skew
     - 0.319, 0.323
     - 0.136, 0.138
   * - worst setup
     - 0.065, 0.130
     - 2.220, 2.225
   * - worst hold
     - 0.204, 0.207
     - 0.096, 0.096

The next table sets what the clock tree step estimates against the routed layout before the ECO, extracted
with the new file, for run 20's own tree (platform settings) and for the trial's.

.. list-table:: Tree step estimate against the routed extraction, slow, in ns (estimate, routed)
   :header-rows: 1

   * - Clock
     - Run 20, platform settings
     - Trial, new settings
   * - ``core_clk`` insertion
     - 2.598, 2.714 (-4.3%)
     - 2.622, 2.535 (+3.4%)
   * - ``core_clk`` skew
     - 0.380, 0.558
     - 0.390, 0.446
   * - ``rx_clk0`` insertion
     - 1.408, 1.583 (-11%)
     - 1.391, 1.486 (-6.4%)
   * - ``rx_clk1`` insertion
     - 1.772, 1.876 (-5.5%)
     - 1.776, 1.902 (-6.6%)
   * - ``rx_clk2`` insertion, skew
     - 1.869 0.459, 1.967 0.489
     - 1.761 0.399, 1.826 0.441
   * - ``rx_clk3`` insertion
     - 1.641, 1.677 (-2.1%)
     - 1.577, 1.609 (-2.0%)
   * - ``core_clk`` at fast, insertion
     - 1.383, 1.338 (+3.4%)
     - 1.292, 1.171 (+10%)

The tree step's error on ``core_clk`` thus changed sign rather than shrinking, and most of run 20's 14% came
from the extraction, not from the estimates. The skew that routing adds fell from 0.178 to 0.056 ns at slow.

Wire values
-----------

The fit was made on run 20's routed layout. The router's placement estimate prices the clock leaves and every
signal net by the signal wire values, and the upper nets of the trees by the layer values, while the clock wire
values changed nothing. With the kit's vias alone, the estimate read 98.5% of sign-off's clock resistance and
99.6% of its clock capacitance at slow, but 122% of the signal resistance and 93% of the signal capacitance. The
signal values were brought to 1.70 ohm and 0.166 fF per um at typical (0.82 and 1.07 times the platform's at
slow), and
the estimate's worst setup on run 20's layout went from 0.215 to 0.088 ns against sign-off's 0.060.

We also fitted the layer values to run 20, 30% over the platform's, which put the estimate of run 20's own tree
within 1% of sign-off. A tree built on them came out with ``core_clk`` at 3.123 ns at the tree step and 2.567 ns
once routed, and ``rx_clk0`` 0.6 ns later than run 20's, so the platform's layer values were kept. The
estimate read the upper tree nets 23% under their routed capacitance on run 20's tree and 30 to 50% over on
that one, a scatter that no per-micron value removes.

On the global routes of run 20, the platform's settings read ``core_clk`` at 2.414 ns, setup 0.275 ns and hold
0.155 ns at slow. With the new files they read 2.588, -0.170 and 0.215 ns, against sign-off's 2.746, 0.060 and
0.224. That step's repairs now see setup 0.23 ns worse than sign-off, where they saw it 0.22 ns better before.

Not done or still weak
----------------------

- ``flow/views.tcl`` must read ``flow/parasitics.tcl`` before its extraction; it was not changed here.
- The trees and the ECO have not been closed again on the final netlist, and ``make signoff`` was not run.
- Only ``func`` was compared. The shift mode's clocks and slack were not.
- The tree step still reads ``core_clk`` 10% late at fast and the lane trees up to 6.6% early at slow, and
  the global-route step reads resistance 15% high (its routes hold more vias than the router leaves).
- The wire values rest on one layout and were checked on one more.
- ``scripts/parasitics_timing.tcl`` reads 0.060 ns of setup on sign-off's own files of run 20, where sign-off's
  report gives 0.196 ns on the same endpoint. The comparisons above are all made in the script's session, and
  the difference between the two sessions was not traced.
- The flow's extraction still reads the worst setup 35 to 65 ps kinder than sign-off on these two layouts, so
  the ECO's 0.1 ns setup margin stays.
- Synthesis still reads the platform's wire settings.
