Whole sign-off of commit 13787a0: SIGNOFF OPEN
==============================================

Commit 13787a0 was cloned into an empty folder beside the specification's folder (so that the lock check
could compare the locked limits), ``build/`` was linked to an empty folder, and ``make signoff SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` rebuilt synthesis, floorplan, placement, trees, routing, antenna repair, fill, GDS,
the ECO stage and the feed points, ran the sign-off command (signoff 1.6d) on the ECO layout and then the
project's own checks. It ended with exit code 0 after 2 h 3 min. The design and flow files are those of
commit 4162236 (run 13); the later commits added the pending row, ``scripts/spef_connect.py``, the own
checks' default extraction and records. The ECO layout's DEF is byte for byte run 13's, so the layout
repeats exactly from a clean checkout.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   OPEN  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 137021 loaded nets have no or partial parasitics (unrouted or open?):
              net55358 [open: tool: ...]   (typ and fast the same)
   SIGNOFF OPEN hydroid_rxtl (not signed off): 28 passed; open: parasitics;
     not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=99402 die_area_um2=6.9098e+06 core_area_um2=6.794e+06 cell_area_um2=2.5261e+06
     wire_length_um=1.0711e+07 power_mw=129.83 period_ns=8 setup_slack_ns=0.36343 hold_slack_ns=0.060369
     timed_endpoints=94463 exceptions=30 excepted_endpoints=1826 max_delays_ns=6

Every check that failed is on ``signoff/pending``: only parasitics, with its ``tool:`` reason (run 13's
record gives the diagnosis). The run's verdict is SIGNOFF OPEN, which is not signed off. The run wrote
``runs/signoff.csv`` again; its content is unchanged from run 13's. Passed: lock, design, size, structure,
placement, grid, antenna, crossings, equivalence, electrical, corners, slack, bench, constraints, clocks,
exceptions, SDC, power, LVS, coverage, macros, routing, IR drop, gate-level runs, RTL equivalence, mutants,
DRC and goals.

Excerpts
--------

.. code-block:: text

   slack   setup/func/slow_1p08V_125C  +0.36343 ns  (as run 13)
   slack   hold/shift/fast_1p32V_m40C  +0.060369 ns
   drc     3 of 3 items passed; note: density was not checked; SRAM macros are black boxes
   lvs     11 of 11 items passed; SRAM macros are black boxes
   ir      2 of 2 items passed, static, ideal supplies at 590 VDD and 602 VSS feed points
   power   129.83 mW; activity from a run without cell delays, so glitch power is left out
   rtl     not a full proof: 15 of 73195 compare points rest on 20000 random cycles
   mutants 2 of 2 items passed; survivors 11, 29 and 30 (all), 93, 96, 105 and 107 (control)

Global routing left 1 track over the adjusted capacity on 1 gcell edge (``GRT-9010``, with free tracks),
in port 0's fence at (813.6, 1778.4) to (820.8, 1785.6) um, as in run 13; detailed routing ended with no
violation.

Own checks
----------

``make own-checks`` ran after the verdict, on the flow's extraction of the ECO layout:

.. code-block:: text

   core_clk     insertion 2.381 ns (3.0), skew 0.541 ns (0.6) at slow; 1.009 ns, 0.223 ns at fast
   rx_clk0..3   insertion 1.476 to 1.930 ns (2.7), skew at most 0.282 ns (0.5) at slow
   ring_clk     1.203 ns, 0.020 ns
   CLOCK REPORT PASS      (func and shift, slow and fast)
   GRAY BUS REPORT PASS   worst delay 0.986 ns, worst spread 0.525 ns (lane 2 read, slow)
   SPEF CONNECT PASS      137021 nets, 0 with pins apart (typ_after.spef)
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains

The scan shift check found no chain file from the flow, so it took the chain lengths from the netlist
(``note: no chain file``, as in run 13); it shifted through all 13 chains with no wrong bit.

Layout
------

``doc/layout.png`` is this run's ECO layout (``make doc-picture`` in the clone); it is identical pixel for
pixel to run 13's picture.

.. image:: ../doc/layout.png
   :width: 480
