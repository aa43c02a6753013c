Run 31: area table of release 1.0
=================================

We wanted to know where release 1.0's cell area goes before release 1.1 changes anything, so we tabled the
ECO layout of run 30's build by class, by unit and by the hold checks that called for its hold cells. Run
30's record gives that layout as run 26's byte for byte (its DEF has MD5 ``6b6d5e77...``, the netlist
``ae3cb179...``). Nothing was built. The tables come from commit 54d3fba, with the layout folder named on
the command line::

   make area-table BUILD_DIR=<scratch> AREA_LAYOUT=<run 30's build>/layout/results/ihp-sg13g2/hydroid_rxtl/eco

It ran in 42 s on 4 threads: ``scripts/area_table.py`` on the DEF, the netlist and the kit's LEFs, then
``scripts/hold_chain_timing.tcl`` in the layout tool on ``6_final.odb`` with the flow's extraction of the
ECO layout (``after_slow.spef``, ``after_fast.spef``) and ``flow/func.sdc`` with the test ports open, then the
Python script again with the chains' timing. ``scripts/README.rst`` says how each class, unit, hop and
chain is defined.

Area by class
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share (%)
   * - scan flops (``sdfrbpq_1``, ``sdfrbpq_2``)
     - 23,655
     - 1,502,885.7
     - 57.1
   * - other sequential (clock gates)
     - 98
     - 3,022.8
     - 0.1
   * - hold cells (``hold*``)
     - 12,568
     - 110,237.5
     - 4.2
   * - timing-repair buffers and inverters (``rebuffer*``)
     - 19,283
     - 137,905.3
     - 5.2
   * - fanout buffers (``fanout*``)
     - 4,504
     - 33,426.7
     - 1.3
   * - other repair buffers (``input*``, ``output*``, ``load_slew*``, ``max_cap*``)
     - 1,512
     - 15,952.2
     - 0.6
   * - tie cells
     - 7,857
     - 57,023.0
     - 2.2
   * - clock tree buffers and inverters
     - 4,500
     - 115,550.1
     - 4.4
   * - enable multiplexers at flop D pins (``a22oi_1`` and ``inv_1``)
     - 13,598
     - 111,025.0
     - 4.2
   * - read-multiplexer trees
     - 17,826
     - 196,365.3
     - 7.5
   * - other logic
     - 38,717
     - 348,564.4
     - 13.2
   * - all classes
     - 144,118
     - 2,631,957.8
     - 100.0

The 8 antenna cells (43.5 um2) are left out of the classes, and the kit has no tap cells. With them the
cells cover 2,632,001.3 um2, which is the figure that ``flow/check_floorplan.tcl`` counts and sign-off's
``cell_area_um2=2.632e+06``. The 13 macros add 1,682,152.4 um2, and cells and macros fill 63.50% of the
3192.48 x 2128.14 um core (6,794,044.4 um2). The floorplan check itself, run on the same DEF, printed
``ok    utilization 63.5% (62%, -8 to +4)``. The 179,394 fill cells (1,685,555.8 um2) are not counted.

Tie cells
---------

.. list-table::
   :header-rows: 1

   * - Cell
     - Loads
     - Cells
     - Most common loads
   * - ``tiehi``
     - 1
     - 2,877
     - flop ``RESET_B`` 2,686, 2P SRAM ``A_BM`` 160, SRAM ``A_DLY`` 13
   * - ``tiehi``
     - 2 to 7
     - 228
     - flop ``RESET_B`` 689
   * - ``tiehi``
     - 8
     - 2,507
     - flop ``RESET_B`` 20,052, flop D 4
   * - ``tielo``
     - 1
     - 2,239
     - SRAM BIST pins (``A_BIST_BM``, ``A_BIST_DIN`` of every macro, ``B_BIST_*`` of the 2P macros)
   * - ``tielo``
     - 2 to 8
     - 6
     - flop D 30

No tie cell is unloaded and none drives more than eight pins. A scratch query with the script's own
parser found that 2,236 of the 2,239 single-load ``tielo`` cells drive an SRAM pin and 3 a flop's D.

Area by unit
------------

Cells named after a top-level instance belong to it. The other 108,008 cells (synthesis and repair names)
go to the unit that holds more than half of the registers and SRAMs in their fan-out cone, so a hold cell
on a scan hop goes to the unit of the flop that captures the hop.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2), macros included
   * - ``u_write_queue``
     - 22,065
     - 470,053.0
   * - ``u_tracker``
     - 26,840
     - 425,161.1
   * - ``u_header_store`` (3 macros)
     - 2,900
     - 335,531.6
   * - ``u_bank0`` to ``u_bank3`` (2 macros each)
     - 1,619 to 1,753
     - 330,539.8 to 331,149.4
   * - ``u_regs``
     - 14,935
     - 267,161.3
   * - ``u_pending_store`` (2 macros)
     - 2,583
     - 238,179.9
   * - ``u_framer``
     - 13,315
     - 223,944.1
   * - ``u_deskew``
     - 8,312
     - 150,733.1
   * - ``u_decoder``
     - 8,114
     - 142,290.7
   * - ``u_builder``
     - 7,636
     - 133,784.8
   * - ``u_axi``
     - 6,819
     - 131,451.5
   * - ``u_lane0`` to ``u_lane3``
     - 3,606 to 3,939
     - 74,100.1 to 78,073.6
   * - ``u_ring``, ``u_core_reset``
     - 1,111, 5
     - 22,990.3, 205.0
   * - shared (no unit holds half)
     - 1,844
     - 16,690.7
   * - output ports only
     - 1,323
     - 11,067.8
   * - clock tree
     - 4,500
     - 115,550.1

Scan hops
---------

Of the 23,655 SCD pins, 13 take ``scan_in`` and 23,642 take another flop's Q.

.. list-table::
   :header-rows: 1

   * - Hop
     - Hops
     - With hold cells
   * - inside one clock-tree leaf
     - 7,774
     - 0
   * - between leaves of one parent
     - 4,796
     - 0
   * - between leaves of other parents
     - 10,976
     - 5,783
   * - between fences
     - 96
     - 21
   * - all
     - 23,642
     - 5,804

Hold cells by the check that called for them
--------------------------------------------

The 12,568 hold cells form 7,101 chains, and every chain was timed (no sample). A chain is called for by a
corner when the worst hold slack through it, less its own cells' delay, is below the flow's margin of
0.1 ns. Ten cells that each drive two chains are counted once.

.. list-table::
   :header-rows: 1

   * - Mode
     - Path
     - Chains
     - Hold cells
     - Area (um2)
     - Fast only
     - Slow only
     - Both
     - Neither
   * - shift
     - scan hop between leaves of other parents
     - 5,780
     - 10,383
     - 85,238.7
     - 3,801
     - 0
     - 16
     - 1,963
   * - shift
     - scan hop between fences
     - 21
     - 36
     - 284.9
     - 12
     - 0
     - 0
     - 9
   * - shift
     - port (``scan_in``)
     - 3
     - 5
     - 45.4
     - 2
     - 0
     - 1
     - 0
   * - func
     - SRAM pin
     - 864
     - 1,502
     - 18,338.1
     - 175
     - 0
     - 542
     - 147
   * - func
     - port
     - 374
     - 562
     - 5,726.2
     - 94
     - 121
     - 0
     - 159
   * - func
     - register to register
     - 59
     - 80
     - 604.2
     - 14
     - 0
     - 0
     - 45
   * - all
     -
     - 7,101
     - 12,568
     - 110,237.5
     - 4,098
     - 121
     - 559
     - 2,323

By corner, the fast corner alone calls for 8,244 cells (70,190.1 um2), the slow corner alone for 226
(3,068.2 um2), both for 1,119 (14,952.5 um2), and neither for 2,979 (22,026.8 um2). No path was missing
and every path passed all of its chain's cells.

Causes
------

Flops are most of the area. The 23,655 scan flops take 57% of the cell area at 63.5 um2 each, and the enable
multiplexers and read-multiplexer trees around them another 11.7%. Nearly every flop has its ``RESET_B``
tied high (23,427 pins in the tie table), so the tie cells cost 2.2%. At eight loads a cell those pins would
need about 2,930 ``tiehi`` cells, where 5,612 now drive them and a few SRAM pins, so some 2,680 cells or
19,500 um2 could go (an estimate from the table's figures, not a run). The write queue and the tracker are
the two largest units, as the plan expected, and the four banks and two stores are mostly their macros.

Scan stitching drives the hold area. 10,419 of the 12,568 hold cells sit on scan hops, all of them on hops
whose two flops hang on leaves of different parent buffers or lie in different fences, and 5 more follow
``scan_in`` ports. No hop inside one leaf or between leaves of one parent carries a hold cell. The stitch
orders flops by location, not by clock-tree branch, so a hop often joins two distant branches of the tree,
and the fast corner's skew between them calls for the delay. A stitch that keeps hops inside one parent's
leaves would take most of these 85,000 um2 away, which release 1.1 would have to show. The SRAM inputs call
for both corners in 542 of their 864 chains, as the plan's hold figures for the macro inputs (1.05 ns at
slow, 0.41 ns at fast) lead one to expect, and port paths are the only ones that the slow corner alone calls
for.

About a third of the chains (2,323 chains, 2,979 cells, 22,027 um2) are called for by neither corner. The
ECO's hold repair pads endpoints that already meet the margin narrowly, and its log shows two such rounds of
3,321 and 3,164 cells after a round of 2,638 that repaired real misses (``tools/README.rst``). The base
layout's DEF holds 3,445 hold cells (``grep`` on the ``base`` folder), so the ECO added 9,123.

Checks on bad inputs
--------------------

Each of these stopped with an error and exit code 1 (the Python script) or 2 (the timing script). The inputs
were a copy of the DEF with one ``a22oi_1`` renamed, the timing file less its last chain, the layout with the
SRAM LEFs left out, and a chain file that names a missing cell.

::

   AREA TABLE FAILED: bad/missing_macro.def: _079907_ is a sg13g2_a22oi_9, which no LEF gives
   AREA TABLE FAILED: bad/short_timing.txt times 7100 chains, the layout has 7101
   AREA TABLE FAILED: .../eco/6_final.def: u_bank0.u_high.u_macro is a RM_IHPSG13_1P_512x64_c2_bm_bist, which no LEF gives
   CANNOT RUN: chain 0: no pin no_such_cell/X

Not checked
-----------

- The chain delay left out is the chain cells' arcs on the worst path. The wires between them stay in the
  slack, and the smaller load that the driver would see without the chain is not modelled, so a slack
  without the chain is an estimate.
- The chains were timed as the ECO's repair saw them, in ``func.sdc`` with the test ports open, on the
  flow's extraction of the ECO layout. Sign-off's parasitics and its ``shift`` mode were not used. The
  flow's ``slow.spef`` and ``fast.spef`` in the same folder were not used either, because they are the
  extraction of the layout before the ECO and lack the ECO's hold cells.
- The mode and kind of a chain come from the worst path at the corner where it matters most, and the scan
  hop table comes from the netlist, so the two differ by three hops.
- The enable multiplexer rule found 6,799 pairs. 7,612 ``a22oi_1`` gates feed only an ``inv_1`` that
  reaches a flop's D (7,556 reach it directly, of 20,840 ``a22oi_1`` in all), but for 813 of them no input
  came from that flop's Q through buffers or inverter pairs, and they count as read-multiplexer trees.
- The unit split rests on fan-out cones, which count scan, enable and reset inputs as well as data. It was
  not compared with a hierarchical synthesis.
- No layout of release 1.1 was tabled.
