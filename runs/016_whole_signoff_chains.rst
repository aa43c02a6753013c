Whole sign-off of commit 79e0491: SIGNOFF OPEN, with the chain file and the deskew slip test
==============================================================================================

Commit 79e0491 adds two things to run 15's design and flow. The stitching step now writes the scan chain
file, which the scan shift check requires, and the review run of the bench slips lane 1 in each symbol time
of the word. The RTL, the constraints and every layout setting are unchanged. The commit was cloned into an
empty folder beside the specification's folder, ``build/`` was linked to an empty folder, and ``make signoff
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` rebuilt the design from synthesis to the ECO layout, ran the sign-off
command (signoff 1.6d) and then the project's own checks. It ended with exit code 0 after 2 h 7 min. The ECO
layout's DEF is byte for byte that of runs 13 and 15, so writing the chain file changed nothing in the
layout.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   OPEN  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 137021 loaded nets have no or partial parasitics (unrouted or open?):
              net55358 [open: tool: ...]   (typ and fast the same)
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN hydroid_rxtl (not signed off): 28 passed; open: parasitics;
     not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_first_header_cycles=11 bench_read4k_cycles=272 synth_cells=99402 power_mw=129.83
     period_ns=8 setup_slack_ns=0.36343 hold_slack_ns=0.060369 timed_endpoints=94463

The parasitics item is the ``tool:`` row of ``signoff/pending``. Sign-off's extraction still leaves
net55358 in two parts at the same via stack, as in runs 13 and 15, while the routing check, LVS and the
flow's own extraction find it whole. The run rewrote ``runs/signoff.csv`` with the same content. Every other
check passed, the same 28 as in run 15.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (13787a0)
     - Run 16 (79e0491)
   * - Control mutants caught
     - 16 of 20 (80%)
     - 17 of 20 (85%)
   * - All mutants caught
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - Coverage, lines and branches
     - 98.20%, 96.45%
     - 98.20%, 96.45%
   * - Scan shift check
     - no chain file, lengths from the netlist
     - 13 chains match the flow's chain file flop for flop, and shift
   * - Bench (20 items)
     - pass
     - pass

Mutant 107 (the deskew's comparison of lane 1's ordered-set marker with lane 0's in symbol time 3) is now
caught by the ``review`` run. Survivors: 11, 29 and 30 among all mutants, 93, 96 and 105 among the control
mutants.

Excerpts
--------

.. code-block:: text

   slack    setup/func/slow_1p08V_125C  +0.36343 ns   hold/shift/fast_1p32V_m40C  +0.060369 ns
   drc      3 of 3 items passed; note: density was not checked; SRAM macros are black boxes
   lvs      11 of 11 items passed; SRAM macros are black boxes
   ir       2 of 2 items passed
   coverage 98.199 % (1799 of 1832 lines), 96.449 % (679 of 704 branches)
   mutants  90 % (at least 85), 27 of 30; 85 % (at least 70), 17 of 20 (control)
   rtl      not a full proof: 15 of 73195 compare points rest on 20000 random cycles

Global routing again left 1 track over the adjusted capacity on one gcell edge (``GRT-9010``, with free
tracks), in port 0's fence at (813.6, 1778.4) to (820.8, 1785.6) um, and detailed routing ended with no
violation.

Own checks
----------

``make own-checks`` ran after the verdict, on the flow's extraction of the ECO layout. Every figure is as in
run 15.

.. code-block:: text

   core_clk     insertion 2.381 ns (3.0), skew 0.541 ns (0.6) at slow; 1.009 ns, 0.223 ns at fast
   rx_clk0..3   insertion 1.476 to 1.930 ns (2.7), skew at most 0.282 ns (0.5) at slow
   CLOCK REPORT PASS      (func and shift, slow and fast)
   GRAY BUS REPORT PASS   worst delay 0.986 ns, worst spread 0.525 ns (lane 2 read, slow)
   SPEF CONNECT PASS      137021 nets, 0 with pins apart (typ_after.spef)
   XCHECK PASS: 8731 samples over 400 cycles after reset
   CHAIN 0..7 2513 or 2512, CHAIN 8..11 666, CHAIN 12 251
   SCAN PASS: 13 chains

The layout is that of run 15, so ``doc/layout.png`` stands. Not checked: the DRC deck's density rules, the
inside of the SRAM macros and glitch power.
