Whole sign-off from a clean checkout
====================================

Commit dab2d97 was cloned into an empty folder, ``build/`` was linked to an empty folder, and
``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` rebuilt everything: synthesis, floorplan, scan
swap and stitch, placement, the clock trees, routing, antenna repair, fill, the GDS merge, the ECO stage
(with the lane skew trim) and the supply feed points, then the sign-off command on the ECO layout
(``signoff run signoff/hydroid_rxtl_layout.toml -D variant=eco --record``) and the project's own checks on
the same layout and parasitics. The run started at 04:14 and the verdict came after 6,795 s, most of it the
kit's DRC deck. The synthesized netlist and both layouts came out bit for bit equal to those of the earlier
build in the working folder (``6_final.v`` of the base and ECO variants compared by checksum).

.. code-block:: text

   SIGNOFF PASS hydroid_rxtl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_first_header_cycles=11 bench_read4k_cycles=272 bench_posted_bytes_per_cycle=8.93
     synth_cells=99402 die_area_um2=6.9098e+06 core_area_um2=6.794e+06 cell_area_um2=2.5545e+06
     wire_length_um=1.1132e+07 power_mw=130.35 period_ns=8 setup_slack_ns=0.40303 hold_slack_ns=0.031046
     timed_endpoints=94463 exceptions=30 excepted_endpoints=1826 max_delays_ns=6

The lock check was not applicable in the clone, which lies outside the workspace that holds the locked
limits. It was run on its own in the working folder at the same commit and passed (2 of 2). Record was
not compared because this run wrote ``runs/signoff.csv``. No check failed and nothing is pending.

Excerpts
--------

.. code-block:: text

   slack   setup/func/slow_1p08V_125C  +0.40303 ns  u_bank0.u_high.u_macro/A_DOUT[46] to u_bank0.rdata[110]$_DFF_P_/D
   slack   hold/shift/fast_1p32V_m40C  +0.031046 ns scan_in[0] to u_write_queue.g_slot[1].g_line[12].line_store[98]$_DFF_P_/SCD
   slack   hold/func/fast_1p32V_m40C   +0.077419 ns u_lane0.g_word[10].word[27]$_DFF_P_/Q to u_lane0.g_word[9].word[12]$_DFF_P_/SCD
   electrical  slew, worst u_bank2.u_low.u_macro/A_DIN[46] 0.5275 ns (at most 0.5952) at slow
   ir      drop/VDD 0.13633 %, drop/VSS 0.12225 % (at most 3), 590 and 602 feed points 150 um apart
   power   130.4 mW on test=workload, func, typ_1p20V_25C, 100 % of pins annotated
   rtl     343 of 343 outputs, 23010 of 23024 next states proved; 14 compare points rest on 20000 random cycles
   coverage  lines 98.199 %, branches 96.449 % (at least 90)
   mutants   all 27 of 30 caught (90 %), control 16 of 20 (80 %)
   gatesim   24 of 24 items: every run on the synthesized and the final netlist, three random starts and all ones
   routing   0 of 139372 signal nets open, 0 violations, 0 shorts
   drc       ran 862 KLayout rules, no marker (density not checked; the SRAMs are black boxes)

The worst hold into an SRAM pin was +0.274 ns at slow and +0.103 ns at fast (bank 1 data and bank 3 mask
inputs, from the run's timing tables).

Own checks
----------

All four passed on the ECO layout with the sign-off command's parasitics.

.. code-block:: text

   Clock trees, mode func, corner slow (ns)
   clock        sinks  macro pins insertion  limit   skew  limit   slew  limit  result
   core_clk     20119          18     2.710    3.0  0.466    0.6      -      -  pass
   rx_clk0        666           0     1.971    2.7  0.255    0.5      -      -  pass
   rx_clk1        666           0     2.171    2.7  0.307    0.5      -      -  pass
   rx_clk2        666           0     2.270    2.7  0.369    0.5      -      -  pass
   rx_clk3        666           0     1.915    2.7  0.247    0.5      -      -  pass
   ring_clk       251           0     1.280      -  0.070      -      -      -  pass
   CLOCK REPORT PASS
   GRAY BUS REPORT PASS      (worst delay 0.786 ns, worst spread 0.356 ns, both lane 2 read at slow)
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains      (lengths 2,512 to 2,513 on core_clk, 666 on each rx_clkN, 251 on ring_clk)

``shift`` gave the same clock figures as ``func``. At fast, ``core_clk`` insertion was 1.312 ns and skew
0.227 ns, and no lane clock's skew exceeded 0.153 ns. The ``core_clk`` trunk reaches the output of its
tap at 0.886 ns at slow, derates included, leaving 1.824 ns below it. The SDC sets no clock-path slew limit,
so the slew columns are empty.

Hand-off views
--------------

``make views`` on this build's ECO layout wrote the LEF, both netlists, SPEF and Liberty for slow and fast
(each corner in its own session), the SDC of each mode and the GDS in 42 s. The fast model's clock to
``cpl_valid`` starts at 1.245 ns against 3.137 ns in the slow one, so neither corner leaks into the other.

Not checked
-----------

The DRC deck's density rules, the inside of the SRAM macros (the kit's black boxes), glitch power, and the
14 compare points that the netlist-to-RTL check settled by simulation only. No ``[[fault]]`` is listed for
the faults check.

.. image:: ../doc/layout.png
   :width: 480
