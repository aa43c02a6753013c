Run 40: whole sign-off of 6777e3e, the candidate for release 1.4 with the macro clock trim
==========================================================================================

Commit 6777e3e changes the ECO stage (``flow/eco.tcl``, ``flow/config_route.mk``) and nothing else. The
design is fdd092c's, whose deskew change and bench runs run 39's record gives
(``039_whole_signoff_fdd092c.rst``). On run 39's layout the project's clock report failed: ``core_clk``
skew was 0.614 ns at slow against 0.6 ns, with the pending store's two SRAMs clocked 0.60 ns ahead of bank
2's read data registers while every register lay within 0.49 ns of the latest.

Cause and change
----------------

Nothing in the flow held the SRAMs' clock arrival against the registers'. The ECO stage now gives an SRAM whose ``core_clk`` pins lead the latest
register by more than ``MACRO_SKEW_TRIM`` (0.52 ns at slow on the flow's parasitics) a buffer
(``sg13g2_buf_2``) ahead of those pins, for up to four rounds, and repairs setup and hold after it. The
threshold leaves room for sign-off's extraction, which read the lead about 0.01 ns above the flow's on
run 39's layout (0.614 against 0.604 ns).

Sign-off
--------

A clean clone beside the specification's folder ran ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
with an empty environment and HOME (from 17:41, 103 min with synthesis, layout and the project's own
checks). The sign-off command (signoff 1.6d) ended ``SIGNOFF PASS`` and renewed ``runs/signoff.csv``; the
project's own checks that ``make signoff`` runs next all passed. The ECO stage trimmed the same two SRAMs as on
the scratch copy, and the ECO DEF, the ECO netlist and the synthesized netlist are byte for byte those of
the scratch build folder that judged the change.

::

   PASS  slack        36 of 36 items passed, 1237 s
   PASS  bench        20 of 20 items passed, 1284 s
   PASS  coverage     3 of 3 items passed, 2258 s
   PASS  gatesim      24 of 24 items passed, 2520 s
   PASS  ir           2 of 2 items passed, 2498 s
   PASS  mutants      2 of 2 items passed, 3415 s
   PASS  drc          3 of 3 items passed, 5380 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hydroid_rxtl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   Clock trees, mode func, corner slow (ns)
   clock        sinks  macro pins insertion  limit   skew  limit   slew  limit  result
   core_clk     20736          18     2.707    3.0  0.514    0.6      -      -  pass
   CLOCK REPORT PASS
   GRAY BUS REPORT PASS
   SPEF CONNECT PASS .../eco/typ_after.spef: 130871 nets, 0 with pins apart
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains

Figures before and after
------------------------

Timing is sign-off's, with extracted parasitics and 5% OCV; clock and Gray bus figures come from the
project's own reports on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39 (fdd092c)
     - Run 40 (6777e3e)
   * - Utilization after the ECO (goal 62.0%)
     - 61.853%
     - 61.855%
   * - Cell area
     - 2,520,178 um2
     - 2,520,281 um2
   * - ``core_clk`` insertion and skew, slow
     - 2.712 ns, 0.614 ns (fails the 0.6 ns limit)
     - 2.707 ns, 0.514 ns
   * - ``core_clk`` insertion and skew, fast
     - 1.284 ns, 0.257 ns
     - 1.284 ns, 0.250 ns
   * - Setup, ``func``, slow
     - +0.486 ns
     - +0.486 ns (the same path)
   * - Setup, ``shift``, slow
     - +1.307 ns
     - +1.324 ns
   * - Hold, ``func``, fast
     - +0.074 ns
     - +0.076 ns (the same path)
   * - Hold, ``shift``, fast
     - +0.095 ns
     - +0.095 ns
   * - Gray bus delay and spread, slow, worst bus
     - 0.799 ns, 0.362 ns (lane 0 write)
     - 0.799 ns, 0.362 ns (lane 0 write)
   * - Power, ``workload`` at typical
     - 135.0 mW
     - 135.0 mW
   * - Static IR drop, VDD and VSS
     - 0.256%, 0.178%
     - 0.256% VDD, 0.178% VSS
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20 (survivors 27, 92, 94 and 103)

Views, gate-level runs and other reports
----------------------------------------

- Release bars: not run on this layout.
- CI (``.ci/run`` with an empty HOME on a clean clone of 6777e3e) passed in 1,782 s. Its floorplan check
  read 61.85% after the ECO, and its mutant check caught 29 of 30 and 17 of 20.
- In the scratch build folder whose netlists and ECO DEF are byte for byte run 40's: ``make gate-runs``
  passed 48 of 48 runs on the ECO netlist (the synthesized netlist is run 39's, 48 of 48); ``make views``
  ended ``VIEWS CHECK PASS`` (130,871 connected nets named in each SPEF, the models never more than 2.6 ps
  optimistic); ``make density`` read what run 39's layout did to 0.01 points (Activ 31.93%, Metal1
  28.82%, TopMetal1 13.10%); ``make doc-picture`` drew ``doc/layout.png``.
- Not run: ``make parasitics-compare`` and the placer draws 2 and 3.

