Run 36: whole sign-off of 5152110, the layout of release 1.2
=============================================================

Commit 5152110 holds run 34's RTL, testbench and constraints with three changes to the ECO and global-route
steps, which answer the two own checks that failed on run 34's layout:

- a buffer beside each Gray pointer flop drives the flop's scan inputs that lie over 50 um away (24ffb27;
  11 such hops on this draw, among them the 2.3 mm hop of lane 0's read-pointer bit 1 that failed the Gray
  bus report in run 34);
- the area recovery after the global-route repair keeps the cells on the ports' nets at their size
  (24ffb27);
- a buffer beside the far loads of each reset port's tree (5152110; two on this draw, both on
  ``core_rst_n``'s tree), the cause of the views check's miss below.

A clean clone beside the specification's folder ran ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
with an empty environment and HOME (20:39 to 22:59, 8,355 s with synthesis, layout and the project's own
checks). The sign-off command (signoff 1.6d) ended ``SIGNOFF PASS`` and renewed ``runs/signoff.csv``; the
project's own checks that ``make signoff`` runs next all passed. The ECO layout's DEF is byte for byte that
of the scratch run that judged commit 5152110 (below).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 705 s
   PASS  bench        20 of 20 items passed, 917 s
   PASS  slack        36 of 36 items passed, 1473 s
   PASS  coverage     3 of 3 items passed, 3279 s
   PASS  routing      6 of 6 items passed, 3808 s
   PASS  gatesim      24 of 24 items passed, 3954 s
   PASS  ir           2 of 2 items passed, 4078 s
   PASS  mutants      2 of 2 items passed, 5003 s
   PASS  drc          3 of 3 items passed, 7104 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_first_header_cycles=11 bench_read4k_cycles=272 bench_posted_bytes_per_cycle=8.93
     synth_cells=1.03e+05 die_area_um2=6.9098e+06 core_area_um2=6.794e+06 cell_area_um2=2.5237e+06
     wire_length_um=1.1537e+07 power_mw=135.58 period_ns=8 setup_slack_ns=0.141 hold_slack_ns=0.082363
     timed_endpoints=97047 exceptions=30 excepted_endpoints=1826 max_delays_ns=6
   SIGNOFF PASS hydroid_rxtl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CLOCK REPORT PASS
   GRAY BUS REPORT PASS
   SPEF CONNECT PASS .../eco/typ_after.spef: 131900 nets, 0 with pins apart
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains

The goals item held ``utilisation_pct`` at 61.904 against 62.0, with the die area (6,909,810 um2) and the
two bench figures (272 and 11 cycles). Every other item passed as listed in the run's report: lock, design,
size, placement, structure, antenna, grid, crossings, equivalence, bench, macros, electrical, parasitics,
corners, slack, LVS, exceptions, clocks, constrained, SDC, power, coverage, RTL, routing, gate-level runs,
IR drop, mutants and DRC. The equivalence item notes, as in run 34, that 15 of 75,133 compare points (the
DLLP check's count outputs among them) rest on 20,000 random cycles and not on a proof.

The views check's miss
----------------------

Run 34 and the scratch layout of 24ffb27 failed ``make views`` on the late clock-to-output of
``axi_arready`` and ``axi_wready``, 10.5 to 13 ps optimistic in the slow and typical models against the
check's 10 ps. Read on the scratch layout of 24ffb27 with the check's own timing script:

- the model was 8.8 to 12.4 ps optimistic at each load from 3.9 to 78 fF, and 8.9 ps at 3.9 fF with the
  derates off, so neither the table's interpolation nor the derates caused it;
- the path starts at ``u_core_reset.stage3`` and passes the reset synchronizer's ``srst_n`` scan bypass mux
  (``scan_mode ? rst_n_in : stage3``). That mux's other input, the port reset, came from one
  ``sg13g2_inv_4`` at x = 208 um over 1.9 mm of wire, with 0.96 ns of slew at slow at the mux;
- the timer carries the worst input slew of a cell to its output whatever the select, so the mux's output
  slew read 0.102 ns in the check's netlist timing, which gives the reset ports an input delay, against
  0.069 ns in a session set up as the one that writes the model, whose constraints give them none. With
  that mux input's arc disabled the netlist read 2.696 ns of slack at ``axi_arready`` against the model's
  2.689 ns, so the model turned 7 ps pessimistic;
- the other five reset trees read at most 0.2 ns of slew at their loads.

The ECO stage now hands every load of a reset port's tree that reads over 0.3 ns of slew, over 200 um from
its driver, to a ``sg13g2_buf_2`` beside it. A scratch run of that ECO on the same routed database gave
``VIEWS CHECK PASS`` (44 items), 61.90%, and sign-off's slack and electrical checks alone passed with setup
+0.141 ns and hold +0.082 ns; commit 5152110 carries it.

Figures before and after
------------------------

Timing is sign-off's, with extracted parasitics and 5% OCV; clock and Gray bus figures come from the
project's own reports on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 33)
     - Run 34 (0d384f6)
     - Run 36 (5152110)
   * - Utilization after the ECO (goal 62.0%)
     - 61.97%
     - 61.90%
     - 61.90%
   * - Cell area
     - 2.528 mm2
     - 2.524 mm2
     - 2.524 mm2
   * - Setup, ``func``, slow
     - +0.220 ns
     - +0.070 ns
     - +0.141 ns (``u_write_queue.drain_index[2]`` to ``bank_wreq_data[93]``)
   * - Setup, ``shift``, slow
     - +1.613 ns
     - not tabled
     - +1.152 ns
   * - Hold, ``func``, fast
     - +0.055 ns
     - +0.078 ns
     - +0.086 ns (``u_bank1.pin_data[34]`` into its SRAM)
   * - Hold, ``shift``, fast
     - +0.092 ns
     - +0.100 ns
     - +0.082 ns (``scan_in[4]`` to ``u_lane2.rd_residue[12]``)
   * - Recovery, slow; ``core_rst_n`` into its synchronizer
     - +0.667 ns; +5.559 ns
     - +0.579 ns; +5.558 ns
     - +0.589 ns (``ring_rst_n``); +5.558 ns
   * - Removal, fast
     - +0.639 ns
     - +0.628 ns
     - +0.621 ns (lane 3's reset)
   * - ``core_clk`` insertion and skew, slow
     - 2.663 ns, 0.454 ns
     - 2.882 ns, 0.541 ns
     - 2.804 ns, 0.513 ns
   * - ``rx_clkN`` insertion and skew, slow, worst
     - 1.785 ns, 0.312 ns
     - 1.881 ns, 0.225 ns
     - 1.880 ns, 0.232 ns
   * - Gray bus delay and spread, slow, worst bus
     - 0.888 ns, 0.492 ns
     - 1.639 ns, **1.189 ns** (lane 0 read)
     - 1.014 ns, 0.614 ns (lane 1 read); lane 0 read 0.652 ns, 0.201 ns
   * - Power, ``workload`` at typical
     - 134.5 mW
     - 135.6 mW
     - 135.6 mW (clock network 34.4 mW)
   * - Static IR drop, VDD and VSS
     - 0.235%, 0.185%
     - 0.216%, 0.165%
     - 0.216%, 0.165%
   * - Wire length
     - 11.56 m
     - 11.52 m
     - 11.54 m
   * - Last global route, edges over
     - 8
     - 2
     - 6 (one track each)
   * - Routing, LVS, DRC
     - 0, clean, 0
     - 0, clean, 0
     - 0 on 132,103 signal nets; clean (315,535 instances, 132,105 nets, 771 ports); 0 with the kit's 862
       rules
   * - Coverage of lines and branches
     - 98.2%, 97.0%
     - 98.4%, 97.3%
     - 98.4%, 97.3% (98.0%, 96.8% by the twelve bench runs)
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20 (survivors 6, 27, 92, 95 and 104, as in run 34)
   * - Views check
     - pass
     - fail (AXI readies 13 ps optimistic)
     - pass
   * - Gray bus report
     - pass
     - fail
     - pass

Tie cells stay at 4,524, as in run 34. The cells, ties and buffers aside, are 96,037 by the sign-off count
and 103,004 after synthesis, both as in run 34.

Views, gate-level runs and other reports
----------------------------------------

In run 36's clone and build folder, after the sign-off:

- ``make views``: ``VIEWS CHECK PASS``. The models are never more than 4.3 ps optimistic (late
  clock-to-output of ``ring_out_data[2]`` at typical); the AXI readies' late clock-to-output is now
  pessimistic; the hold of the handshake inputs is pessimistic by up to 50.5 ps (``axi_bready`` at slow);
  the resets agree within 1.6 ps both ways. SPEF at each corner names 131,900 of 131,900 connected nets; the
  GDS holds 333 kit cells identical to the kit's and 22 via cells.
- Release bars: ``signoff run signoff/hydroid_rxtl_layout.toml -D variant=eco --release -j 6`` with the
  renewed ``runs/signoff.csv`` (3,298 s): ``SIGNOFF PASS hydroid_rxtl: 30 passed``, the record check
  comparing 18 of 18 figures. They judge the design's own bench alone, not the extra bench.
- ``make gate-runs``: 20 of 20 runs of the extra bench passed on the synthesized netlist and 20 of 20 on the
  ECO netlist.
- ``make parasitics-compare``: the flow's extraction against sign-off's, 1.008 of the capacitance and 0.996
  of the resistance over all nets, 1.027 and 0.997 over the clock nets, at every corner (largest difference
  2.7%, PASS).
- ``make doc-picture`` drew ``doc/layout.png`` from the ECO layout.
- ``make density`` (the kit's density deck on the ECO layout's GDS, 29 min): Activ 31.9%, GatPoly 19.6%,
  Metal1 to Metal5 28.8%, 15.8%, 21.2%, 20.0% and 15.7%, TopMetal1 13.1%, so only GatPoly meets its minimum
  without the chip's fill, as in run 34.

CI (``.ci/run`` with an empty HOME on a clean clone of 5152110) passed in 2,704 s, the floorplan check on the
ECO layout and the mutant check included.

Placer draw 2 of the same flow
------------------------------

After the release, 5152110's flow ran from placement on placer draw 2 (``GLOBAL_PLACEMENT_ARGS="-random_seed
2"``, four threads) in a scratch build folder that holds the same synthesized netlist and floorplan. Draw 2
of run 34's flow had failed sign-off's electrical check on the port buffer of ``ring_out_data[7]`` (311 fF
against 300) and left 177 gcell edges over.

- Floorplan check on the ECO layout: 61.54%, no misses. The last global route left 4 gcell edges one track
  over; the router ended with no violation. The ECO gave 6 Gray scan hop buffers (11 on the default draw)
  and 2 reset far-load buffers, both on ``core_rst_n``'s tree as on the default draw.
- Sign-off's slack and electrical checks alone (``--only slack,electrical -j 4``): both pass, setup +0.121
  ns, hold +0.076 ns; no pin over its capacitance or slew limit.
- ``make own-checks`` on those parasitics: ``CLOCK REPORT PASS`` (``core_clk`` 2.612 ns and 0.442 ns at
  slow), ``GRAY BUS REPORT PASS`` (worst bus lane 2's write pointer, 1.176 ns of delay and 0.781 ns of
  spread at slow), ``SPEF CONNECT PASS``, ``XCHECK PASS`` and ``SCAN PASS: 13 chains``.
- The ECO stage's own report after its edits read -0.24 ns of setup, from its estimate of the rerouted nets
  before extraction; on the extracted wires the flow's timing read +0.10 ns and sign-off +0.121 ns. Where the
  estimate goes wrong was not looked into.

No whole sign-off, views or release bars ran on this draw, and draw 3 was not run.

Not done
--------

- Placer draw 3 of 5152110's flow was not run, and draw 2 was judged by the checks above alone.
- Mutant 6 still survives (run 34), with no proof.
