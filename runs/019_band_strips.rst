Run 19: band strips beside the inner macros, and the whole sign-off of commit 08501a7
=====================================================================================

Run 18's layout still left 1 track over the adjusted capacity when detailed routing began, and run 14's
trials had found no change that moved the count below the spread of the placer's draws. This run read the
nets over the last edges of several draws, tried seven changes through the global-route step, adopted one
(commit 08501a7) and ran the whole sign-off on it from a clean clone.

Trials
------

Each trial took run 13's synthesis (the same netlist as runs 15 to 18) through the floorplan, placement,
trees and the global-route step (``make grt``) in a scratch folder, at the placer's seeds 1 to 3 or more
(``-random_seed``; seed 1 is the flow's default). Each figure is what the step's last full route leaves, the
one that detailed routing starts from, and the figure in brackets what its first full route leaves, before
its repairs (``GRT-9010``, tracks over the adjusted capacity). WNS is the step's own setup figure at slow,
after its repairs. None of the trials but Q is committed.

.. list-table:: Global route, tracks over the adjusted capacity (last route; first route in brackets)
   :header-rows: 1

   * - Settings
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Seed 6
   * - committed at 97ee337
     - 1 (3), run 18
     - 3 (3)
     - 12 (13)
     - 1 (1)
     - 3 (4)
     - 9 (7)
   * - Q: a cell-free strip of 40 um beyond the halo along each inner macro's band edge
     - 0 (1)
     - 4 (2)
     - 4 (1)
     - 1 (1)
     - 3 (0)
     - 4 (1)
   * - QA: Q, and port fences sized for 35% instead of 50%
     - 3 (2)
     - 3 (4)
     - 3 (2)
     - not run
     - not run
     - not run
   * - QC: Q's strips 40 um longer at each end, into the corridors
     - 3 (5)
     - 2 (1)
     - 4 (5)
     - not run
     - not run
     - not run
   * - R: port fences 80 um off the pair's east wall, the gap at 30% density
     - 3 (2)
     - 3 (1)
     - 6 (5)
     - not run
     - not run
     - not run
   * - RQ: R and Q
     - 1 (1)
     - 3 (1)
     - 5 (2)
     - not run
     - not run
     - not run
   * - S: fences at the mouths of corridors A and B for the cells that merge the read data of banks 0
       and 1, and of banks 2 and 3
     - 40 (30)
     - stopped
     - stopped
     - not run
     - not run
     - not run
   * - W: Q, and cell-free strips of 40 um beside the west walls of the inner macros of banks 1 to 3
     - 4 (3)
     - 0 (2)
     - not run
     - not run
     - not run
     - not run

The global-route setup figure after the step's repairs was +0.58 to +0.78 ns for the committed settings
and +0.26 to +0.79 ns with Q (seed 1: +0.76 and +0.46).

What the nets over the last edges showed
----------------------------------------

- Seed 3 of the committed settings (12 tracks): every edge lay at a corner of an inner macro that faces the
  centre band (bank 2's north-west and north-east corners, bank 3's north-west corner, bank 1's south-west
  corner), in the rows just beyond the halo or in the gcell that the macro's side wall cuts to a strip of
  0.96 um. The nets over the edge at bank 3's north-west corner, (1411.2, 554.4) um, were read data of bank 3
  from their capture registers in the channel to buffers right beyond the halo above the macro (for example
  ``u_bank3.rdata[19]``, register at (1627, 227) um and buffer at (1425, 567) um), write data that ports 2
  and 3 share, with drivers above bank 3 and loads in both port fences (for example ``net35014``, driver at
  (1902, 571) um, loads at (1141, 461) and (2203, 465) um), and scan enables. The placer counts a wire by its
  half-perimeter, as if it could cross the macro, so these cells stand over the channel, while their wires
  leave the channel at its ends, run back along the macro's band edge and turn round its corners.
- Run 18's last edge (seed 1), (813.6, 1778.4) um, lay at the north end of port 0's fence: 21 nets, nearly all
  write data from the multiplexers of the fence's west columns to bank 0's pin registers in the channel.
- The route guides of Q's seed 3 counted, at the mouth of corridor B (y = 554.4 um), 20 to 26 upright wires
  in each gcell column within about 70 um of either macro wall, against 24 to 26 tracks, and 7 to 10 in the
  middle of the corridor. Run 18's guides gave the same picture at the mouth of corridor A (y = 1785.6 um):
  17 to 24 beside bank 0's wall and port 0's fence, 8 to 13 in the middle. The wires crowd the walls because
  their ends lie there.
- The cells that merge the read data of two banks (the completion builder's OR of the four banks and the AXI
  port's multiplexer) all stood below bank 1's inner macro, at x 1600 to 1900 um and y 1400 to 1600 um, in
  seed 3 of the committed settings. As synthesized, the completion builder merges banks 0 and 1 and banks 2
  and 3 (128 cells each), and the AXI multiplexer merges banks 1 and 2 (128 cells) and banks 0 and 3.

Q removed the cells from the rows along the band edges. Its first routes left 1, 2, 1, 1, 0 and 1 tracks over
seeds 1 to 6 against 3, 3, 13, 1, 4 and 7, and its last routes 0, 4, 4, 1, 3 and 4 against 1, 3, 12, 1, 3 and
9 (16 tracks in all against 29). It was adopted (commit 08501a7) for that, not for its seed-1 figure; the flow
keeps the placer's default seed. With it, the flow's own placement leaves no overflow when detailed routing
starts. The other draws show that the margin is thin: after the step's repairs and full route again, 1 to 4
tracks are left in five of six draws, most often in the gcell beside bank 3's inner macro, north-west corner,
(1404.0, 547.2) um, which holds 2 upright tracks (four of Q's six draws). QA, QC, R, RQ and W moved the last
edges among the corners and the port fences' ends and did not lower the count; S put the merge cells into
the mouths and raised it to 40.

The floorplan check (``flow/check_floorplan.tcl``, run in CI on the placed design) now holds the strips clear.
On Q's seed-1 placement it reports them clear; on seed 2 of the committed settings, which has no strips, it
fails with 3,180 cells inside them.

Whole sign-off of commit 08501a7
--------------------------------

Commit 08501a7 was cloned into an empty folder beside the specification's folder, and ``make signoff
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` rebuilt the design from synthesis to the ECO layout, ran the sign-off
command (signoff 1.6d) and the project's own checks. A first start of this run stopped when the disk filled
with the trials' folders; the run was started again from a fresh clone and ended with exit code 0 after
1 h 44 min. It rewrote ``runs/signoff.csv`` with the new figures.

The layout: the global-route step's first full route left 1 track over the adjusted capacity, its repairs
and incremental routes 164, and its last full route none (no ``GRT-9010`` line after it; ``GRT-1279`` says
that the route stored no congestion marker, and that ``congestion_final.rpt`` therefore still holds the 135
markers of the incremental route before it). Detailed routing ended with no violation after seven passes
(1,697 in the first), the antenna check with none, and the ECO stage with an empty DRC report.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 92 s
   PASS  placement    3 of 3 items passed, 141 s
   PASS  antenna      1 of 1 items passed, 184 s
   PASS  crossings    10 of 10 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  grid         7 of 7 items passed, 355 s
   PASS  bench        20 of 20 items passed, 357 s
   PASS  parasitics   3 of 3 items passed, 538 s
           note: nothing fails under the pending row hydroid_rxtl:parasitics in signoff 1.6d: remove the row
           if its fault is mended
   PASS  electrical   19 of 19 items passed, 539 s
   PASS  corners      12 of 12 items passed, 542 s
   PASS  slack        36 of 36 items passed, 543 s
   PASS  coverage     3 of 3 items passed, 767 s
   PASS  power        8 of 8 items passed, 970 s
   PASS  constrained  19 of 19 items passed, 1075 s
   PASS  clocks       40 of 40 items passed, 1076 s
   PASS  exceptions   3 of 3 items passed, 1076 s
   PASS  sdc          27 of 27 items passed, 1077 s
   PASS  macros       11 of 11 items passed, 1153 s
   PASS  rtl          7 of 7 items passed, 1306 s
   PASS  routing      6 of 6 items passed, 1536 s
   PASS  ir           2 of 2 items passed, 1750 s
   PASS  lvs          11 of 11 items passed, 1751 s
   PASS  gatesim      24 of 24 items passed, 2122 s
   PASS  mutants      2 of 2 items passed, 3212 s
   PASS  drc          3 of 3 items passed, 5336 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS hydroid_rxtl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_first_header_cycles=11 bench_read4k_cycles=272 bench_posted_bytes_per_cycle=8.93
     synth_cells=99402 die_area_um2=6.9098e+06 core_area_um2=6.794e+06 cell_area_um2=2.5162e+06
     wire_length_um=1.0874e+07 power_mw=128.31 period_ns=8 setup_slack_ns=0.19566 hold_slack_ns=0.030388
     timed_endpoints=94463 exceptions=30 excepted_endpoints=1826 max_delays_ns=6

   CLOCK REPORT PASS
   GRAY BUS REPORT PASS
   SPEF CONNECT PASS .../eco/typ_after.spef: 136384 nets, 0 with pins apart
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains

The parasitics item, open in runs 13 to 18 on the earlier layout with its ``tool:`` row (sign-off's
extraction split net55358), passed at all three corners on this layout. The row was removed afterwards
(commit 70c80d3); the run itself still had it, and the command noted that nothing failed under it.

Worst paths, from the sign-off command's timing reports:

- setup +0.196 ns, ``func``, slow: ``u_bank2.rdata_bld`` to ``u_builder.out_data[25]``, bank 2's read-valid
  bit into the completion builder's output register (run 18: +0.363 ns, AXI to bank 0's pin register);
- hold +0.030 ns, ``shift``, fast: ``u_write_queue.g_slot[1].g_line[16].line_store[50]`` to the same bit of slot
  0, a write-queue scan shift path (run 18: +0.060 ns on the same kind of path).

Other figures: power 128.3 mW (run 18: 129.8), wire 10.87 m (10.71), static drop 0.554% on VDD and 0.333% on
VSS at the 590 and 602 feed points of ``power.sources``, coverage 98.199% of lines and 96.449% of branches,
mutants 27 of 30 and control 17 of 20 with the same survivors as before (11, 29, 30; 93, 96, 105).

The project's own checks in the run read the flow's extraction (the Makefile's setting at 08501a7). Run again
on the same build with sign-off's parasitics (``make own-checks OWN_SPEF=signoff``, the default since commit
70c80d3), they passed too: ``core_clk`` insertion 2.746 ns and skew 0.569 ns at slow, 1.370 and 0.301 ns
at fast (limits 3.0 and 0.6), ``rx_clkN`` at most 1.961 ns and 0.393 ns at slow (2.7 and 0.5), and the
Gray buses at most 1.174 ns of delay and 0.754 ns of spread at slow (lane 0's read pointer; limits 6.0 and
1.0). On the flow's extraction the run itself gave ``core_clk`` 2.413 ns and 0.490 ns at slow. The worst hold
into an SRAM input pin, read with ``scripts/load_layout.tcl`` on sign-off's parasitics in ``func``, is +0.273
ns at slow (bank 2's data input) and +0.082 ns at fast (bank 3's data input).

After the run, on the same build: ``make views`` wrote the hand-off views in 81 s (LEF, both netlists, SPEF
of three corners, Liberty for slow and fast, each in a session of its own, the SDC of each mode and the
GDS; the slow model's clock to ``cpl_valid`` starts at 2.958 ns and the fast one's at 1.178 ns), and ``make
density`` ran the kit's density deck on the ECO GDS in 19 min. Without fill the deck's minimums fail as
before (Activ 31.9%, Metal1 28.7%, Metal2 15.9%, Metal3 19.8%, Metal4 19.7%, Metal5 15.4%, TopMetal1 13.1%;
``doc/integration.rst`` has the table). CI (``.ci/run`` with an empty HOME, in a clean clone of commit
3142db4 with no specification folder beside it) passed in 1,059 s.

Not run: nothing of ``make signoff`` was left out. The trials' global routes were not taken further than
that step.
