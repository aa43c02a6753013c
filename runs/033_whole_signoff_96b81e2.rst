Run 33: whole sign-off of release 1.1 (96b81e2) from a clean clone
===================================================================

Commit 96b81e2 holds release 1.1's flow (run 32): scan chains reordered by clock leaf, shared tie cells,
hold repaired to the margin without padding, the core reset synchronizer's first two stages at their port
and the ECO stage's removal margin. The RTL, the testbench and the constraints are release 1.0's. A clean
clone beside the specification's folder, so that the lock check ran, ran ``make signoff SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` with an empty HOME. It ended with exit code 0 after 1 h 45 min (00:29 to
02:14). Its ECO layout's DEF is byte for byte that of run 32's trial 7.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 359 s
   PASS  bench        20 of 20 items passed, 535 s
   PASS  slack        36 of 36 items passed, 569 s
   PASS  routing      6 of 6 items passed, 1946 s
   PASS  ir           2 of 2 items passed, 2369 s
   PASS  mutants      2 of 2 items passed, 3151 s
   PASS  drc          3 of 3 items passed, 5518 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_first_header_cycles=11 bench_read4k_cycles=272 bench_posted_bytes_per_cycle=8.93
     synth_cells=1.0248e+05 die_area_um2=6.9098e+06 core_area_um2=6.794e+06 cell_area_um2=2.5283e+06
     wire_length_um=1.1559e+07 power_mw=134.53 period_ns=8 setup_slack_ns=0.22014 hold_slack_ns=0.054661
     timed_endpoints=97019 exceptions=30 excepted_endpoints=1826 max_delays_ns=6
   SIGNOFF PASS hydroid_rxtl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   CLOCK REPORT PASS
   GRAY BUS REPORT PASS
   SPEF CONNECT PASS .../eco/typ_after.spef: 131687 nets, 0 with pins apart
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains

The lock check compared 10 locked files, the testbench among them. The mutant check caught 29 of 30 and 17
of 20, and its four survivors are those of runs 26 and 30 (numbers 27, 92, 95 and 104 of
``mutants.csv``). The record item wrote ``runs/signoff.csv`` and compared nothing.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, ``func``, slow
     - +0.220
     - ``u_write_queue.drain_index[3]`` to ``u_write_queue.bank_wreq_be[7]``
   * - hold, ``func``, fast
     - +0.055
     - ``u_bank2.pin_data[17]`` to ``u_bank2.u_low.u_macro/A_DIN[17]``
   * - hold, ``shift``, fast
     - +0.092
     - ``pipe_rx0_data[28]`` to ``u_lane0.in_word[31]``
   * - recovery, ``func``, slow
     - +0.667
     - ``rx_rst_n1`` to ``u_lane1.u_rx_reset.stage2``
   * - recovery, ``func``, slow, ``core_rst_n``
     - +5.559
     - ``core_rst_n`` to ``u_core_reset.stage2``
   * - removal, ``func``, fast
     - +0.639
     - ``u_lane1.u_rx_reset.stage2`` to ``u_lane1.u_rd_ptr_sync.stage1[3]``

Setup gained 0.115 ns over run 26. Hold at fast lost 0.054 ns and is 5 ps over the 0.050 ns that release
1.1 aimed to keep: hold is now repaired to the flow's 0.1 ns margin and no further, and the worst end is an
SRAM data input, where the ECO's own timing read +0.05 ns as well.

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
     - 2.663, 0.454
     - 0.337, 0.146
     - 1.306, 0.304
     - 1.694, 0.296
   * - ``rx_clk0``
     - 1.354, 0.077
     - 1.346, 0.423
     - 0.574, 0.050
     - 2.126, 0.450
   * - ``rx_clk1``
     - 1.625, 0.156
     - 1.075, 0.344
     - 0.676, 0.078
     - 2.024, 0.422
   * - ``rx_clk2``
     - 1.785, 0.312
     - 0.915, 0.188
     - 0.763, 0.156
     - 1.937, 0.344
   * - ``rx_clk3``
     - 1.744, 0.239
     - 0.956, 0.261
     - 0.717, 0.088
     - 1.983, 0.412

.. list-table:: Gray pointer buses (limits: delay 6.0 ns, arrival spread 1.0 ns)
   :header-rows: 1

   * - Bus
     - Slow delay, spread (ns)
     - Fast delay, spread (ns)
     - Least margin (ns)
   * - lane 0 write
     - 0.738, 0.294
     - 0.296, 0.111
     - 0.706 (spread, slow)
   * - lane 0 read
     - 0.754, 0.353
     - 0.311, 0.146
     - 0.647 (spread, slow)
   * - lane 1 write
     - 0.760, 0.304
     - 0.306, 0.119
     - 0.696 (spread, slow)
   * - lane 1 read
     - 0.888, 0.492
     - 0.362, 0.194
     - 0.508 (spread, slow)
   * - lane 2 write
     - 0.777, 0.381
     - 0.309, 0.137
     - 0.619 (spread, slow)
   * - lane 2 read
     - 0.801, 0.369
     - 0.331, 0.152
     - 0.631 (spread, slow)
   * - lane 3 write
     - 0.740, 0.234
     - 0.299, 0.091
     - 0.766 (spread, slow)
   * - lane 3 read
     - 0.884, 0.456
     - 0.367, 0.190
     - 0.544 (spread, slow)

Area and power
--------------

- Cell area 2.528 mm2 (2.632 mm2 in run 26); with the macros' 1.682 mm2 the ECO layout fills 61.97% of the
  core (63.50% in run 26). Since the DEF is trial 7's, run 32's area table by class holds for it: 2,160 hold
  cells and 6,524 tie cells. 95,545 cells by the sign-off count, buffers and ties aside, and 102,476 after
  synthesis: the synthesized netlist is byte for byte run 30's.
- Power 134.5 mW on the ``workload`` run at typical, against 133.2 mW in run 26. Summed by instance from
  the power check's table, the clock tree's buffers draw 33.0 mW against 31.7 mW, and the flops, macros
  and logic the same as before within 0.1 mW.
- Static IR drop 0.235% on VDD and 0.185% on VSS (3% allowed). Wire length 11.56 m against 11.28 m.
- Coverage 98.2% of lines and 97.0% of branches. Mutants: 29 of 30 caught (96.7%) and 17 of 20 control
  mutants (85%), one more proved equivalent by the command, with run 26's four survivors.
- The last global route, from which detailed routing starts, left 8 gcell edges one track over the adjusted
  capacity, at the banks' channel mouths and beside bank 3's inner macro (run 32 lists them). The router
  ended with no violation.
- Routing: 0 opens, 0 shorts and 0 violations on 131,894 signal nets. LVS compared 315,166 instances,
  131,896 nets and 771 ports with no fault. DRC ran the kit's 862 rules with no marker.

Views
-----

``make views`` then ran in the same build folder on the ECO layout and ended ``VIEWS CHECK PASS``, with the
Liberty models never more than 4.7 ps optimistic (late clock-to-output of ``dll_credit_pd[4]`` at typical) and
at most 53.6 ps pessimistic (the hold of ``axi_bready`` at slow) against the netlist's own port timing.

Release bars
------------

With ``runs/signoff.csv`` renewed in the clone, the same layout then ran the release bars in the same
build folder, with an empty HOME::

   signoff run signoff/hydroid_rxtl_layout.toml -D variant=eco --release -j 6 --out build/signoff/release

It ended with exit code 0 after 34 min (02:12 to 02:46)::

   PASS  drc          3 of 3 items passed, 1602 s
   PASS  mutants      2 of 2 items passed, 2056 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hydroid_rxtl: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in the run above, with the same figures. A release of over 10,000 cells leaves
out the kit's extra DRC rules, which the run above ran (``note: the kit's extra rules were not run: this is
a release of over 10,000 cells``), and allows nothing on the pending list, which is empty.

Not run
-------

Nothing of ``make signoff`` was left out. ``make proofs`` was not run on this commit. ``make density`` ran
afterwards on the same layout in another build folder (its DEF byte for byte this run's), in 19 min: Activ
31.9%, GatPoly 19.6%, Metal1 28.8%, Metal2 15.9%, Metal3 21.1%, Metal4 20.1%, Metal5 15.8% and TopMetal1
13.1%, so every minimum but GatPoly's fails without the chip's fill, as in release 1.0.
CI (``.ci/run``, empty HOME) passed on clean clones of 96b81e2 and d3048db in
28 min each.
