Run 26: whole sign-off of 8d8fe36 from a clean clone
=====================================================

Commit 8d8fe36 holds every RTL change of the closure work (the non-posted credit check, the five-entry beat
queue and the six-word deskew queue), the flow's parasitics matched to sign-off's (run 22) and the frozen
outline. A clean clone ran ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` with an empty HOME, from
synthesis to the project's own checks. It ended with exit code 0 after 2 h 2 min (11:27 to 13:29), about 8
minutes of it in the layout flow, 106 minutes in the sign-off command, whose DRC ended last, and 8 in
the project's own checks.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
           note: the design has 95545 of the 200000 cells planned
   PASS  bench        20 of 20 items passed, 551 s
   PASS  equiv        6 of 6 items passed, 649 s
   PASS  coverage     3 of 3 items passed, 963 s
   PASS  parasitics   3 of 3 items passed, 998 s
   PASS  slack        36 of 36 items passed, 1004 s
   PASS  clocks       40 of 40 items passed, 1507 s
   PASS  lvs          11 of 11 items passed, 2270 s
   PASS  routing      6 of 6 items passed, 2605 s
   PASS  ir           2 of 2 items passed, 2715 s
   PASS  gatesim      24 of 24 items passed, 2861 s
   PASS  rtl          7 of 7 items passed, 3122 s
   PASS  mutants      2 of 2 items passed, 3948 s
   PASS  drc          3 of 3 items passed, 6358 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hydroid_rxtl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_first_header_cycles=11 bench_read4k_cycles=272 bench_posted_bytes_per_cycle=8.93
     synth_cells=1.0248e+05 die_area_um2=6.9098e+06 core_area_um2=6.794e+06 cell_area_um2=2.632e+06
     wire_length_um=1.128e+07 power_mw=133.18 period_ns=8 setup_slack_ns=0.10456 hold_slack_ns=0.10907

   CLOCK REPORT PASS
   GRAY BUS REPORT PASS
   SPEF CONNECT PASS .../eco/typ_after.spef: 145162 nets, 0 with pins apart
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains

The lines left out above passed as well (structure, placement, antenna, crossings, grid, electrical,
corners, macros, constrained, exceptions, SDC, power). The goals item now includes the die area:
6,909,810 um2 against at most 6,970,000. With ``--record`` the record item wrote ``runs/signoff.csv`` and
compared nothing, so this run counts 29 passed where run 20 counted 30.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, ``func``, slow
     - +0.105
     - ``u_write_queue.drain_index[0]`` to ``u_write_queue.bank_wreq_data[104]``
   * - hold, ``func``, fast
     - +0.109
     - ``u_bank2.pin_be[6]`` to ``u_bank2.u_low.u_macro/A_BM[55]``
   * - hold, ``shift``, fast
     - +0.117
     - ``u_lane1.wr_residue[9]`` to a lane word's scan input
   * - recovery, ``func``, slow
     - +0.944
     - ``core_rst_n`` to ``u_core_reset.stage2``
   * - output setup, ``func``, slow
     - +1.075
     - ``u_core_reset.stage3`` to ``axi_arready``

Setup margin fell from +0.196 ns (run 20) to +0.105 ns. The hold margin rose from +0.030 ns to +0.109 ns,
because the flow now repairs hold on parasitics that agree with sign-off's. The ECO stage's own report read
+0.07 ns of setup and +0.10 ns of hold on the flow's extraction.

Parasitics, flow against sign-off
---------------------------------

``make parasitics-compare`` on this layout (flow over sign-off, the same at every corner, since both sides
scale capacitance alike), and the clock report run once on each set:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow
     - Ratio or difference
   * - all 145,162 nets, total capacitance at slow
     - 2,016.9 pF
     - 2,036.7 pF
     - 1.010
   * - all nets, resistance
     - 27,004 kohm
     - 26,902 kohm
     - 0.996
   * - 4,604 clock nets, total capacitance at slow
     - 147.3 pF
     - 151.2 pF
     - 1.026
   * - clock nets, resistance
     - 2,400 kohm
     - 2,393 kohm
     - 0.997
   * - ``core_clk`` insertion and skew, slow
     - 2.733, 0.427 ns
     - 2.722, 0.423 ns
     - -11 ps, -4 ps
   * - ``core_clk`` insertion and skew, fast
     - 1.303, 0.260 ns
     - 1.273, 0.256 ns
     - -30 ps, -4 ps
   * - worst setup and hold slack
     - +0.105, +0.109 ns
     - +0.07, +0.10 ns (ECO stage)
     - within 35 ps

In run 19 the flow read 2.413 ns of ``core_clk`` insertion against sign-off's 2.746 ns. The tree and the
ECO are now built on figures within 1% of those they are judged on.

Clocks and Gray buses at each corner
------------------------------------

The project's clock and Gray bus reports on sign-off's parasitics, ``func``; ``shift`` gives the same trees.
Margins are limit less figure.

.. list-table:: Clock trees (limits: ``core_clk`` 3.0 and 0.6 ns, ``rx_clkN`` 2.7 and 0.5 ns)
   :header-rows: 1

   * - Clock
     - Slow insertion, skew (ns)
     - Slow margins
     - Fast insertion, skew (ns)
     - Fast margins
   * - ``core_clk``
     - 2.733, 0.427
     - 0.267, 0.173
     - 1.303, 0.260
     - 1.697, 0.340
   * - ``rx_clk0``
     - 1.465, 0.141
     - 1.235, 0.359
     - 0.618, 0.052
     - 2.082, 0.448
   * - ``rx_clk1``
     - 1.997, 0.226
     - 0.703, 0.274
     - 0.813, 0.088
     - 1.887, 0.412
   * - ``rx_clk2``
     - 1.991, 0.310
     - 0.709, 0.190
     - 0.820, 0.138
     - 1.880, 0.362
   * - ``rx_clk3``
     - 1.685, 0.278
     - 1.015, 0.222
     - 0.695, 0.104
     - 2.005, 0.396

.. list-table:: Gray pointer buses (limits: delay 6.0 ns, arrival spread 1.0 ns)
   :header-rows: 1

   * - Bus
     - Slow delay, spread (ns)
     - Fast delay, spread (ns)
     - Least margin (ns)
   * - lane 0 write
     - 0.765, 0.297
     - 0.305, 0.113
     - 0.703 (spread, slow)
   * - lane 0 read
     - 0.931, 0.488
     - 0.380, 0.196
     - 0.512 (spread, slow)
   * - lane 1 write
     - 0.675, 0.216
     - 0.283, 0.093
     - 0.784 (spread, slow)
   * - lane 1 read
     - 1.140, 0.735
     - 0.440, 0.264
     - 0.265 (spread, slow)
   * - lane 2 write
     - 0.741, 0.271
     - 0.299, 0.105
     - 0.729 (spread, slow)
   * - lane 2 read
     - 0.472, 0.066
     - 0.200, 0.028
     - 0.934 (spread, slow)
   * - lane 3 write
     - 0.719, 0.146
     - 0.290, 0.059
     - 0.854 (spread, slow)
   * - lane 3 read
     - 1.043, 0.601
     - 0.424, 0.238
     - 0.399 (spread, slow)

Other figures
-------------

- Static IR drop 0.251% on VDD and 0.188% on VSS (3% allowed), power 133.2 mW on the ``workload`` run at
  typical.
- Coverage 98.2% of lines and 97.0% of branches.
- Mutants: 29 of 30 caught (96.7%), and 17 of 20 control mutants (85%), one more proved equivalent by the
  command. The survivors are the framer's ``delivered`` stuck at 1 in ``entry_b_sop`` (``tlp_framer.sv``
  line 921, new with the credit check's queue logic), the push into a full pending store (unreachable, since
  the store holds at most the 127 credited reads), and the tracker's ``entry_ready`` reset and unsupported
  split length, which ``make proofs`` proves equivalent at the tracker's ports.
- 95,545 cells by the sign-off count (102,476 after synthesis), cell area 2.632 mm2. With the macros'
  1.682 mm2 the ECO layout fills 63.5% of the core, against the 62% target and the 63.05% that the outline
  script expected.
- Scan: 13 chains of 2,590 to 2,595 flops on ``core_clk``, 666 on each ``rx_clkN`` and 251 on ``ring_clk``,
  23,655 flops in all.

Not run
-------

Nothing of ``make signoff`` was left out. The views of this layout were built from an identical layout (its
DEF byte for byte this run's) in another build folder; see the views' run record.
