Run 18: whole sign-off of commit bbf2700, SIGNOFF OPEN
=====================================================

Commit bbf2700 changes only the bench's slip sweep (run 17) and documents against run 16, and adds the
density target. It was cloned into an empty folder beside the specification's folder, ``build/`` was linked
to an empty folder, and ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` rebuilt the design from
synthesis to the ECO layout, ran the sign-off command (signoff 1.6d) and then the project's own checks. It
ended with exit code 0 after 1 h 58 min. The ECO layout's DEF is byte for byte that of runs 13, 15 and 16,
and the run rewrote ``runs/signoff.csv`` with the same content.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 88 s
   PASS  placement    3 of 3 items passed, 147 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  bench        20 of 20 items passed, 253 s
   PASS  antenna      1 of 1 items passed, 277 s
   PASS  crossings    10 of 10 items passed, 328 s
   OPEN  parasitics   0 of 3 items passed, 506 s
   PASS  electrical   19 of 19 items passed, 508 s
   PASS  slack        36 of 36 items passed, 513 s
   PASS  corners      12 of 12 items passed, 513 s
   PASS  coverage     3 of 3 items passed, 771 s
   PASS  clocks       40 of 40 items passed, 1125 s
   PASS  exceptions   3 of 3 items passed, 1125 s
   PASS  constrained  19 of 19 items passed, 1125 s
   PASS  sdc          27 of 27 items passed, 1126 s
   PASS  power        8 of 8 items passed, 1229 s
   PASS  lvs          11 of 11 items passed, 1542 s
   PASS  macros       11 of 11 items passed, 1614 s
   PASS  rtl          7 of 7 items passed, 1629 s
   PASS  routing      6 of 6 items passed, 1786 s
   PASS  ir           2 of 2 items passed, 2040 s
   PASS  gatesim      24 of 24 items passed, 2202 s
   PASS  mutants      2 of 2 items passed, 3700 s
   PASS  drc          3 of 3 items passed, 6126 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN hydroid_rxtl (not signed off): 28 passed; open: parasitics; not applicable: frozen, rebuilt,
     levels, faults, record
   figures: bench_first_header_cycles=11 bench_read4k_cycles=272 synth_cells=99402 power_mw=129.83
     period_ns=8 setup_slack_ns=0.36343 hold_slack_ns=0.060369 timed_endpoints=94463

   CLOCK REPORT PASS
   GRAY BUS REPORT PASS
   SPEF CONNECT PASS .../eco/typ_after.spef: 137021 nets, 0 with pins apart
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains

The parasitics item is the ``tool:`` row of ``signoff/pending``: sign-off's extraction leaves net55358 in two
parts at the same via stack, as in runs 13, 15, 16 and 17. Every other check passed, the same 28 as in run
16, with the same figures: coverage 98.199% of lines and 96.449% of branches, mutants 27 of 30 and control
17 of 20 with the same survivors, setup +0.363 ns and hold +0.060 ns. The global route left 1 track over its
adjusted capacity on one gcell edge, as before, and detailed routing ended with no violation.

Not run: nothing of ``make signoff`` was left out. The kit's density rules are not part of the sign-off of a
block without fill (run 17 has the deck's figures).
