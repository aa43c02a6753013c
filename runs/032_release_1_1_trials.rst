Run 32: area recovery, core reset structure and removal margin for release 1.1
================================================================================

Run 31 tabled release 1.0's cell area. Of the classes that carry no function, the largest were the hold
cells (110,000 um2), of which 10,400 sat on scan hops between flops of different clock leaves and about
6,500 came from the layout tool's padding of ends that already met the hold margin, and the tie cells
(57,000 um2), about one for each group of flops without a reset. This run took the flow from commit df4e46e
through seven trial layouts, each from the synthesized netlist of the unchanged RTL through the ECO stage,
on the default placer draw and on draws 2 and 3 (``GLOBAL_PLACEMENT_ARGS="-random_seed N"``). The flow of
commit fb7c449 is that of the last trial, and run 33 signs it off.

What changed
------------

- Scan order by clock leaf (``flow/scan_order.tcl``, in the tree step's hook, before timing repair). Each
  chain keeps its flops and its last flop and visits the flops of one leaf after another, the leaves in a
  serpentine of 60 um bands. Hops between leaves fell from about 15,800 to about 4,500 of 23,642, and in
  trial 7 626 hops carry a hold cell, against 5,804 in release 1.0 (run 31).
- Hold repaired to the margin without padding. The tree step, the global-route step and both hold repairs
  of the ECO stage take the layout tool's option that repairs only the ends under the margin
  (``HOLD_REPAIR_ARGS``, ``tools/README.rst``). The margin stays at 0.1 ns.
- Shared tie cells (``flow/tie_share.tcl``, after global placement). The pins whose ties stand in one fence
  are taken in squares of 40 um, and up to eight share one cell. The SRAMs' test pins keep a tie each,
  since design repair split shared ones again.
- The core reset synchronizer's first two stages in a fence of 40 x 15 um beside ``core_rst_n`` at the
  south-west corner (``flow/floorplan.tcl``). The third stage stays free.
- Removal margin (``flow/eco.tcl``). The ECO stage puts a ``dlygate4sd3_1`` in front of the reset pins of a
  net whose removal slack at fast is under 0.6 ns, and repeats that up to four times. Release 1.0 left the
  ring's counters at +0.265 ns against the target of 0.5 ns.

Trials
------

Utilization is cells and macros over the core after the ECO, as the floorplan check counts it. Overflow is
the count of gcell edges over the adjusted capacity in the last global route, from which detailed routing
starts. Setup and hold are the ECO stage's own report on the flow's extraction, worst over slow and fast,
except where sign-off's slack check ran (``signoff run ... --only slack``). Trials 1 to 6 ran the layout
steps on four threads, trial 7 on the flow's own eight.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - Draw
     - Utilization
     - Overflow
     - Setup / hold (ns)
   * - release 1.0
     - (run 26)
     - 1
     - 63.50%
     - 7
     - +0.105 / +0.109 (sign-off)
   * - 2
     - scan order, no padding, ties in squares of 80 um, all three synchronizer stages fenced
     - 1
     - 61.72%
     - 4
     - +0.47 / +0.08
   * - 3
     - ties in squares of 40 um
     - 1
     - 61.84%
     - 3
     - +0.371 / +0.058 (sign-off)
   * -
     -
     - 2
     - 61.85%
     - 4
     - +0.260 / +0.087 (sign-off)
   * -
     -
     - 3
     - 61.78%
     - 6
     - +0.253 / +0.086 (sign-off)
   * - 4
     - SRAM test pins keep their ties, removal margin
     - 1
     - 61.82%
     - 1
     - +0.12 / +0.10
   * -
     -
     - 2
     - 61.91%
     - 3
     - -0.44 / +0.09
   * -
     -
     - 3
     - 61.76%
     - 1
     - +0.51 / +0.08
   * - 5
     - third synchronizer stage free
     - 1
     - 61.97%
     - 8
     - +0.22 / +0.05
   * -
     -
     - 2
     - 61.81%
     - 3
     - +0.10 / +0.09
   * -
     -
     - 3
     - 61.99%
     - 10
     - +0.10 / +0.08
   * - 6
     - port fences at 35% density, ties in runs along a serpentine
     - 1
     - 61.94%
     - 6
     - +0.53 / +0.09
   * - 7
     - trial 5 again, at the flow's own thread count
     - 1
     - 61.97%
     - 8
     - +0.22 / +0.05

Trial 2 shared ties in squares of 80 um, and design repair at placement then reported 2,093 cells added
behind them (``RSZ-9912``, too many pins or too much wire). With squares of 40 um, trial 7 shared the
23,434 tied reset pins among 4,425 cells after global placement, and 4,273 tie-high cells remain after the
ECO. Runs of up to eight along a serpentine, each within 40 um of its first pin (trial 6), needed 5,397
cells after global placement.

In trial 3 sign-off's slack check passed, but the removal check at fast stood at +0.283 ns on the ring's
counters, as in release 1.0. Trial 4 added the removal margin, which put 2 to 19 delay cells in front of
reset pins in each draw of trials 4 and 5 (on trial 3's layout the pins under 0.6 ns were the ring's
counters and part of lane 3's write side). In trial 4 all three synchronizer stages stood in
the corner fence, and draw 2's ECO report missed setup by 0.44 ns. The flow's timing of that layout put the
worst paths from the third stage to the AXI port's ready outputs on the north edge (``axi_rlast``,
``axi_wready``, -0.99 ns), since the third stage gates them. Trial 5 fences only the first two stages.

Trial 6 widened the four port fences from about 40 to 52 to 56 um (35% density) to ease the corners where
they meet the channels' mouths. The overflow stayed at 6 edges in the same places, so the change was not
kept.

Trial 7 is trial 5's flow run as ``make gds eco`` does it, and it gave the same figures. Its area by class
(``make area-table``) against release 1.0:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (um2)
     - Trial 7 (um2)
   * - hold cells
     - 110,238 (12,568 cells)
     - 25,081 (2,160 cells)
   * - tie cells
     - 57,023 (7,857 cells)
     - 47,349 (6,524 cells)
   * - timing repair, fanout and other repair buffers
     - 187,284
     - 171,042
   * - clock tree
     - 115,550
     - 121,774
   * - scan flops
     - 1,502,886
     - 1,503,459
   * - all cells and macros
     - 4,314,153 (63.50%)
     - 4,210,435 (61.97%)

Removal and the core reset
--------------------------

Sign-off's slack check on trial 3's layout read recovery from ``core_rst_n`` into the synchronizer at
+5.554 ns at slow, against +0.944 ns in release 1.0 and -0.335 ns in draw 3 of run 24. On trial 7's draws 2
and 3 it read +5.509 ns and +5.566 ns (``timing/func/slow_1p08V_125C/sta.tsv`` of each check).

Placer draws 2 and 3 of trial 7
-------------------------------

Trial 7's flow was run on draws 2 and 3 in build folders of their own, on three threads, from a copy of the
working tree whose flow differs from commit fb7c449 only in comments. Sign-off's slack and routing checks
ran on each ECO layout (``signoff run signoff/hydroid_rxtl.toml -D build=<folder> -D variant=eco --only
slack,routing -j 3``). Run 33 gives the default draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Utilization
     - Overflow
     - Router violations
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Recovery, worst / ``core_rst_n`` (ns)
     - Removal, fast (ns)
     - Sign-off checks
   * - 2
     - 61.81%
     - 3
     - 0
     - +0.150
     - +0.098
     - +0.761 / +5.509
     - +0.638
     - slack and routing PASS
   * - 3
     - 61.99%
     - 10
     - 0
     - +0.103
     - +0.081
     - +1.975 / +5.566
     - +0.619
     - slack and routing PASS

Draw 3's worst setup path runs from the write queue's ``drain_index[4]`` into ``bank_wreq_be[0]``, the path
that limited release 1.0, and is 2 ps under release 1.0's +0.105 ns. Draw 2's worst recovery is lane 0's
reset synchronizer into its write side.

Overflow
--------

No trial reached a global route without overflow. The last edges lie in the same places in every draw:
at the channels' mouths and the corners where the port fences meet them (around (1404, 547), (1382, 600
to 650), (2210, 310) and (1800, 1790 to 1860) um), and at a gcell left with two upright tracks beside bank
3's inner macro, whose west edge stands 1 um east of a gcell line. Two more attempts were read at the
global route of trial 3's three draws and not kept. Up to 200 congestion rounds in place of 30, or routing
without timing weights, ended with the same counts. A loop that blocked the overflowing gcells and their
neighbours, legalized and routed again went from 3 to 1, 1 to 1 and 2 to 4 edges after five rounds, so it
was stopped. Detailed routing ended with no violation in every trial and draw.

While run 33 ran, two probes from the floorplan to the global route looked at the remaining edges. Every
horizontal edge over capacity in run 33's route lies on a TopMetal1 strap column, where the via stacks
from the rails take horizontal tracks (those edges hold 19 to 25 tracks), and
the upright edge at (1404, 547) lies in the 1 um of a gcell that bank 3's inner macro leaves free. With the
TopMetal1 straps at twice the pitch (a scratch copy of ``flow/pdn.tcl``, each net every 151.2 um), the
last global route left 4 edges on the default draw and 6 on draw 3, against 8 and 10. The rest lay on the
strap columns that stay at x 1157 and 1384 um, which the wires over corridor B cross above the south band,
and at the gcells beside bank 3's inner macro that its edges cut to 1 um and 0.6 um. The wider pitch changes
the block's supply pins, and its IR drop was not run, so it was not adopted.

Not tried
---------

Clock gates in place of the enable multiplexers at the flops' data inputs (6,800 pairs, 111,000 um2) were
not tried. They would change the clock trees of ``core_clk``, whose insertion is 2.73 ns against 3.0, the
scan rules and the crossings, and the recovery above reached the target without them. The SRAMs' test
pins keep 2,240 tie cells (16,300 um2).
