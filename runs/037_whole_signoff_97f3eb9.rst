Run 37: whole sign-off of 97f3eb9, the layout of release 1.3
=============================================================

Commit 97f3eb9 changes the deskew stage (``rtl/lane_deskew.sv``) and nothing else in the design,
constraints or flow. Commit 7ec86c1 before it adds three bench runs, each failing on release 1.2's RTL:

- ``deskew_tail_symbol`` and ``deskew_tail_lost``: one lane's word of logical idle comes with status 100 or
  111, or without valid, and a CplD of 20 to 40 data DWs starts 12 to 14 symbol times later, with a SKP
  ordered set right behind its END and MRds behind that. Release 1.2 reported the CplD with status 7 in
  every case of seeds 1 to 8 (``TLP 2 (KIND_CPL, ...) reported with status 7, expected 0, after lane 0
  status 100 on a word of logical idle 12 symbol times ahead of a CplD of 28 data DWs``). The error symbol
  armed a restart, and the SKP ordered set's COM then emptied the queues, which still held the CplD's LCRC
  and END.
- ``deskew_slip``: one lane carries K28.5 in place of a data symbol of a CplD, takes it and the next 15
  symbols as a training set, and falls 16 symbols behind; the SKP ordered set follows 16 to 20 symbol times
  later. Release 1.2 lost the TLPs behind that set in 7 to 10 of 10 cases on seeds 1 to 8 (``TLP 5 (MRD),
  sent 1 cycles after the realigning ordered set, got no report within 100 cycles``). The disagreement was
  found once the slipped lane's marker reached its queue head, and the clear that followed threw away the
  other lanes' markers of the same set, which were already queued.

Cause and change
----------------

Both losses came from emptying the queues when the alignment is lost. Commit 97f3eb9 keeps them:

- An error symbol no longer restarts anything. Every lane closes its four-symbol word with logical idle at
  each COM, so the markers of each ordered set start a word on every lane whatever moved a lane, and a lane
  that an error symbol did not move simply stays aligned.
- A disagreement at the queue heads, or an overrun, drops each lane's words up to its first marked word,
  from the cycle of the disagreement on, and a lane with a marked head holds it until every lane holds one.
  A held marker is given up once its queue is full, which is what a SKP ordered set damaged on some lanes
  leads to. The lanes then align on the first set that every lane received whole.
- A TS1 or TS2 sets a marker only when its symbols 6 to 15 are identifiers, so the 16 symbols that a stray
  COM swallows set none.
- Counter 28 leaves out the disagreements from the time every lane has started a set after an error symbol
  until the lanes agree again. Release 1.2 began that from the first COM of any lane, and on seed 4 of
  ``realign_symbol`` and ``realign_lost`` a late lane's COM of the damaged set came after the error, so
  counter 28 read 15 of 16 there (release 1.2's RTL, this bench).

The first form of the change cost 26,600 um2 of cell area by the outline script's count (62.61% expected in
the frozen outline, against 62.15% for release 1.2). Taking the spilled symbols of a closed word through
the residue instead of a second shifter, one identifier comparison a symbol, and the first marked word
found by rotating the queue's marker bits brought it to 10,400 um2 (62.33% expected). A scratch layout of
that RTL read 61.9993% after the ECO, with the same DEF as this run's. An earlier form, 2,700 um2 larger,
read 61.78% in the frozen outline and 61.79% with the core four rows taller (3192.48 x 2143.26 um, die
6,958,401 um2), so the utilization moves by about 0.2 points from one netlist to the next. The taller core
was not taken, since it changes the outline that the chip team has placed.

Bench results on the RTL (the sign-off command's Verilator build of the bench):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2's RTL (commit 04d1a27)
     - Commit 97f3eb9
   * - ``deskew_tail_symbol``, seeds 1 to 8
     - fail on 8 of 8 (8 of 8 cases each)
     - pass on 8 of 8
   * - ``deskew_tail_lost``, seeds 1 to 8
     - fail on 8 of 8 (8 of 8 cases each)
     - pass on 8 of 8
   * - ``deskew_slip``, seeds 1 to 8
     - fail on 8 of 8 (7 to 10 of 10 cases each)
     - pass on 8 of 8
   * - ``realign_symbol``, ``realign_lost``, seeds 1 to 8
     - pass, but seed 4 of each fails on counter 28 (15 of 16)
     - pass on 8 of 8
   * - ``realign_idle``, ``realign_l0s``, seeds 1 to 8
     - pass (seeds 1 to 3 read)
     - pass on 8 of 8
   * - ``dllp_pair`` and the twelve sign-off runs, their own seeds
     - pass
     - pass

A probe of the queue fill, outside the sign-off bench, read a peak of 21 of 28 symbols in ``ppm_slow`` and
16 in ``ppm_fast``, as in run 25, and 27 in ``deskew_slip`` (seed 1), where the other lanes hold four words
more than the slipped one until the SKP ordered set.

Sign-off
--------

A clean clone beside the specification's folder ran ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
with an empty environment and HOME (06:08 to 08:49, 9,675 s with synthesis, layout and the project's own
checks). The sign-off command (signoff 1.6d) ended ``SIGNOFF PASS`` and renewed ``runs/signoff.csv``; the
project's own checks that ``make signoff`` runs next all passed. The ECO layout's DEF is byte for byte that
of the scratch run that judged the RTL before this run.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  slack        36 of 36 items passed, 1250 s
   PASS  routing      6 of 6 items passed, 3292 s
   PASS  bench        20 of 20 items passed, 3293 s
   PASS  coverage     3 of 3 items passed, 3296 s
   PASS  gatesim      24 of 24 items passed, 4036 s
   PASS  ir           2 of 2 items passed, 4685 s
   PASS  mutants      2 of 2 items passed, 5826 s
   PASS  drc          3 of 3 items passed, 8383 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_first_header_cycles=11 bench_read4k_cycles=272 bench_posted_bytes_per_cycle=8.93
     synth_cells=1.0395e+05 die_area_um2=6.9098e+06 core_area_um2=6.794e+06 cell_area_um2=2.5301e+06
     wire_length_um=1.1555e+07 power_mw=134.51 period_ns=8 setup_slack_ns=0.089324 hold_slack_ns=0.10169
     timed_endpoints=97363 exceptions=30 excepted_endpoints=1826 max_delays_ns=6
   SIGNOFF PASS hydroid_rxtl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CLOCK REPORT PASS
   GRAY BUS REPORT PASS
   SPEF CONNECT PASS .../eco/typ_after.spef: 133255 nets, 0 with pins apart
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains

The goals item held ``utilisation_pct`` at 61.9993 against 62.0, with the die area and the two bench
figures. The mutant check caught 29 of 30 (survivor 27, the framer's ``delivered`` at line 923, as before)
and 16 of 20 in the control group (survivors 92, 94 and 103, answered as in the README, and a new one, 110,
lane 0's ``in_valid`` stuck at 0 in the logic of ``wr_last_com`` in ``rx_lane.sv``). Commit 28445eb, after
this run, adds the bench run ``skp_word_edge``, which fails on a copy of the RTL with that change on lane 0
(seeds 1 to 4) and passes on the RTL; no mutant check has run since. The equivalence item notes that 10 of
75,370 compare points rest on 20,000 random cycles and not on a proof.

Figures before and after
------------------------

Timing is sign-off's, with extracted parasitics and 5% OCV; clock and Gray bus figures come from the
project's own reports on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36 (5152110, release 1.2)
     - Run 37 (97f3eb9)
   * - Cells after synthesis; by the sign-off count
     - 103,004; 96,037
     - 103,950; 96,600
   * - Utilization after the ECO (goal 62.0%)
     - 61.90%
     - 61.9993%
   * - Cell area
     - 2.524 mm2
     - 2.530 mm2
   * - Setup, ``func``, slow
     - +0.141 ns
     - +0.089 ns (``u_write_queue.drain_index[1]`` to ``bank_wreq_be[6]``)
   * - Setup, ``shift``, slow
     - +1.152 ns
     - +1.257 ns
   * - Hold, ``func``, fast
     - +0.086 ns
     - +0.104 ns (``u_bank3.pin_data[15]`` into its SRAM)
   * - Hold, ``shift``, fast
     - +0.082 ns
     - +0.102 ns (``pipe_rx1_data[8]`` to ``u_lane1.in_word[9]``)
   * - Recovery, slow; removal, fast
     - +0.589 ns; +0.621 ns
     - +2.400 ns (``ring_rst_n``); +0.628 ns (lane 3's reset)
   * - ``core_clk`` insertion and skew, slow
     - 2.804 ns, 0.513 ns
     - 2.679 ns, 0.449 ns
   * - ``rx_clkN`` insertion and skew, slow, worst
     - 1.880 ns, 0.232 ns
     - 2.035 ns, 0.356 ns (lane 2)
   * - Gray bus delay and spread, slow, worst bus
     - 1.014 ns, 0.614 ns (lane 1 read)
     - 0.972 ns, 0.493 ns (lane 2 read)
   * - Power, ``workload`` at typical
     - 135.6 mW (clock network 34.4 mW)
     - 134.5 mW (clock network 33.2 mW)
   * - Static IR drop, VDD and VSS
     - 0.216%, 0.165%
     - 0.213%, 0.190%
   * - Wire length
     - 11.54 m
     - 11.56 m
   * - Last global route, edges over
     - 6
     - 3 (one track each)
   * - Routing, LVS, DRC
     - 0, clean, 0
     - 0 on 133,449 signal nets; clean (313,704 instances, 133,451 nets, 771 ports); 0 with the kit's deck
   * - Coverage of lines and branches
     - 98.4%, 97.3%
     - 98.4%, 97.5% (97.8%, 96.5% by the twelve bench runs)
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 16 of 20

Views, gate-level runs and other reports
----------------------------------------

- Release bars: ``signoff run signoff/hydroid_rxtl_layout.toml -D variant=eco --release -j 6`` in run 37's
  clone with the renewed ``runs/signoff.csv`` (3,595 s): ``SIGNOFF PASS hydroid_rxtl: 30 passed``, the
  record check comparing 18 of 18 figures.
- CI (``.ci/run`` with an empty HOME on a clean clone of 48a5c9b, which adds ``skp_word_edge`` and documents
  to 97f3eb9) passed in 3,155 s. Its mutant check, which counts the extra bench, caught 29 of 30 and 17 of
  20: survivor 110 is caught there, and 27, 92, 94 and 103 remain.
- ``make gate-runs`` in run 37's clone and build folder: 32 of 32 runs of the extra bench (its eight runs,
  four start states each) on the synthesized netlist and 32 of 32 on the ECO netlist.
- In the scratch build folder whose ECO DEF is byte for byte run 37's: ``make views`` ended ``VIEWS CHECK
  PASS`` (43 items); the models are never more than 2.2 ps optimistic (early clock-to-output of
  ``dll_dllp_data[0]`` at slow), the hold of the handshake inputs is pessimistic by up to 51.1 ps
  (``axi_bready`` at slow), and the resets agree within 1.1 ps. ``make parasitics-compare`` against that
  folder's own sign-off parasitics (``--only size,placement,slack,electrical,goals``, which also read the
  same slack figures): 1.009 of the capacitance and 0.996 of the resistance over all nets, 1.026 and 0.997
  over the clock nets, largest difference 2.6%, PASS. ``make density``: Activ 31.9%, GatPoly 19.6%, Metal1
  to Metal5 28.9%, 16.0%, 21.1%, 20.2% and 15.5%, TopMetal1 13.1%. ``make doc-picture`` drew
  ``doc/layout.png``. ``make own-checks`` there passed as in run 37.

Not done
--------

- No placer draw but the default was run, and the taller core was judged only on an earlier form of the
  RTL.
- ``skp_word_edge`` ran on the netlists alone, outside ``make gate-runs``: 4 of 4 start states on each of
  run 37's synthesized and ECO netlists (``scripts/gate_runs/run.sh`` with its plusargs).
