Run 29: whole sign-off of 8c75b8e from a clean clone
=====================================================

Commit 8c75b8e adds to run 26's commit the updated mutant proofs, the views' script, CI's equivalence step,
tools notes and documents, none of which ``make signoff`` reads. A clean clone ran ``make signoff
SIGNOFF_JOBS=6`` with an empty HOME, without ``--record``, so the record check compared its figures with
run 26's in ``runs/signoff.csv``. It ended with exit code 0 after 2 h 2 min (13:36 to 15:38), ``SIGNOFF PASS``
with every item that run 26 passed, and the record check passed on all 18 recorded figures. The ECO layout's DEF is byte for byte run 26's.

::

   PASS  mutants      2 of 2 items passed, 3222 s
   PASS  drc          3 of 3 items passed, 6360 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=6.9098e+06 ... cell_area_um2=2.632e+06 wire_length_um=1.128e+07 power_mw=133.18
     period_ns=8 setup_slack_ns=0.10456 hold_slack_ns=0.10907
   SIGNOFF PASS hydroid_rxtl: 30 passed; not applicable: frozen, rebuilt, levels, faults

   CLOCK REPORT PASS
   GRAY BUS REPORT PASS
   SPEF CONNECT PASS .../eco/typ_after.spef: 145162 nets, 0 with pins apart
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains

The mutant check drew the same mutants as run 26, with the same verdicts and the same four survivors. The
project's clock and Gray bus reports gave run 26's figures to the picosecond.

Not run
-------

Nothing of ``make signoff`` was left out. The views were not rebuilt from this run's build folder, since its
layout is run 26's.
