Run 20: whole sign-off of commit 3142db4, SIGNOFF PASS
======================================================

Commit 3142db4 has run 19's design and flow (commit 08501a7) with an empty ``signoff/pending`` and the own
checks reading sign-off's parasitics by default (commit 70c80d3), and run 19's documents. It was cloned into
an empty folder beside the specification's folder, and ``make signoff SIGNOFF_JOBS=6`` (without
``--record``, so that the record check compares the figures with ``runs/signoff.csv``) rebuilt the design from
synthesis to the ECO layout, ran the sign-off command (signoff 1.6d) and the project's own checks. It ended
with exit code 0 after 1 h 37 min. The ECO layout's DEF is byte for byte run 19's, and its GDS differs only in
the date stamps of its library and structure records (compared record by record).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 60 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  grid         7 of 7 items passed, 135 s
   PASS  antenna      1 of 1 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  parasitics   3 of 3 items passed, 518 s
   PASS  electrical   19 of 19 items passed, 522 s
   PASS  corners      12 of 12 items passed, 535 s
   PASS  slack        36 of 36 items passed, 547 s
   PASS  crossings    10 of 10 items passed, 572 s
   PASS  bench        20 of 20 items passed, 582 s
   PASS  macros       11 of 11 items passed, 603 s
   PASS  power        8 of 8 items passed, 666 s
   PASS  constrained  19 of 19 items passed, 1015 s
   PASS  clocks       40 of 40 items passed, 1015 s
   PASS  exceptions   3 of 3 items passed, 1016 s
   PASS  sdc          27 of 27 items passed, 1016 s
   PASS  coverage     3 of 3 items passed, 1121 s
   PASS  ir           2 of 2 items passed, 1534 s
   PASS  routing      6 of 6 items passed, 1616 s
   PASS  lvs          11 of 11 items passed, 1726 s
   PASS  rtl          7 of 7 items passed, 1982 s
   PASS  gatesim      24 of 24 items passed, 2227 s
   PASS  mutants      2 of 2 items passed, 2921 s
   PASS  drc          3 of 3 items passed, 4925 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hydroid_rxtl: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_first_header_cycles=11 bench_read4k_cycles=272 bench_posted_bytes_per_cycle=8.93
     synth_cells=99402 die_area_um2=6.9098e+06 core_area_um2=6.794e+06 cell_area_um2=2.5162e+06
     wire_length_um=1.0874e+07 power_mw=128.31 period_ns=8 setup_slack_ns=0.19566 hold_slack_ns=0.030388
     timed_endpoints=94463 exceptions=30 excepted_endpoints=1826 max_delays_ns=6

   CLOCK REPORT PASS
   GRAY BUS REPORT PASS
   SPEF CONNECT PASS .../eco/typ_after.spef: 136384 nets, 0 with pins apart
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains

Every figure equals run 19's, and the record check passed on all 18 recorded figures. The worst paths are
run 19's (setup +0.196 ns, bank 2's read-valid bit into the completion builder, ``func``, slow; hold +0.030
ns, a write-queue scan shift path, fast). The clock and Gray bus reports read sign-off's parasitics in this
run and gave run 19's second reading: ``core_clk`` insertion 2.746 ns and skew 0.569 ns at slow, the Gray
buses at most 1.174 ns of delay and 0.754 ns of spread. The parasitics item passed with no pending row.

Not run: nothing of ``make signoff`` was left out.
