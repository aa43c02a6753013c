Run 30: whole sign-off of 05823a2 from a clean clone
=====================================================

Commit 05823a2 adds to run 29's commit the two-part proof of the framer's ``entry_b_sop`` mutant in
``formal/`` and a ``link_errors`` case of the testbench: 17 back-to-back completions with an overlong
malformed CplD after the 8th, 9th, 10th or 11th, which must lose no beat. The RTL, constraints and flow are
unchanged. A clean clone ran ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` with an empty HOME. It
ended with exit code 0 after 1 h 44 min (18:25 to 20:09), ``SIGNOFF PASS`` with 29 passed, and
``runs/signoff.csv`` came out byte for byte as run 26 wrote it. The ECO layout's DEF is byte for byte run
29's, which is run 26's.

::

   PASS  bench        20 of 20 items passed, 601 s
   PASS  coverage     3 of 3 items passed, 1370 s
   PASS  gatesim      24 of 24 items passed, 1877 s
   PASS  mutants      2 of 2 items passed, 3192 s
   PASS  drc          3 of 3 items passed, 5496 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=6.9098e+06 ... cell_area_um2=2.632e+06 wire_length_um=1.128e+07 power_mw=133.18
     period_ns=8 setup_slack_ns=0.10456 hold_slack_ns=0.10907
   SIGNOFF PASS hydroid_rxtl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   CLOCK REPORT PASS
   GRAY BUS REPORT PASS
   SPEF CONNECT PASS .../eco/typ_after.spef: 145162 nets, 0 with pins apart
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains

Line and branch coverage are run 26's (98.2% and 97.0%). The mutant check drew the same 30 and 20 mutants
as run 26, with 29 and 17 caught and the same four survivors. The extra empty last beat was not among
them, so this run's own draw does not show the new case catching it. That was shown with the bench of
05823a2 built on a copy of the RTL with the mutant applied:

::

   BENCH FAIL bench: run of 17 completions with a malformed one after the 9th: 1 framing errors, 2 TLPs not accepted

The same mutant passes ``link_errors`` with the bench of run 29's commit. ``make proofs`` on a clean clone
of ddaa224 (the proofs of this commit) passed in 26 min 35 s, every proof and every expected failure
included. CI (``.ci/run``, empty HOME) passed on a clean clone of 05823a2 in 29 min 26 s.

Not run
-------

Nothing of ``make signoff`` was left out. The views were not rebuilt, since the layout is run 26's. The
mutant was run against the ``link_errors`` run only, not against the other eleven runs.
