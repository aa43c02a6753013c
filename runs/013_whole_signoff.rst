Whole sign-off of commit 4162236
================================

Commit 4162236 was cloned into an empty folder, ``build/`` was linked to an empty folder, and ``make signoff
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` rebuilt synthesis, floorplan, placement, trees, routing, antenna
repair, fill, GDS, the ECO stage and the feed points, then ran the sign-off command on the ECO layout. The
verdict came after about 1 h 40 min, most of it the kit's DRC deck.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 137021 loaded nets have no or partial parasitics (unrouted or open?): net55358
         (typ and fast the same)
   SIGNOFF FAIL hydroid_rxtl (not signed off): 27 passed; failed: parasitics;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: synth_cells=99402 die_area_um2=6.9098e+06 core_area_um2=6.794e+06 cell_area_um2=2.5261e+06
     wire_length_um=1.0711e+07 power_mw=129.83 period_ns=8 setup_slack_ns=0.36343 hold_slack_ns=0.060369
     timed_endpoints=94463 exceptions=30 excepted_endpoints=1826 max_delays_ns=6

The run wrote ``runs/signoff.csv`` (committed with this record). The lock check was not applicable in the
clone, as in run 9.

Excerpts
--------

.. code-block:: text

   slack   setup/func/slow_1p08V_125C  +0.36343 ns  u_axi.w_read_ptr[1]$_DFFE_PP_/Q to u_bank0.pin_data[68]$_DFF_P_/D
   slack   hold/shift/fast_1p32V_m40C  +0.060369 ns u_write_queue.g_slot[1].g_line[3].line_store[67] to ...line_store[28]/SCD
   electrical  slew, worst u_bank1.u_high.u_macro/A_DIN[51] 0.3435 ns (at most 0.5952) at slow
   ir      drop/VDD 0.2955 %, drop/VSS 0.41767 % (at most 3)
   power   129.8 mW on test=workload, func, typ_1p20V_25C, 100 % of pins annotated
   routing 0 of 137214 signal nets open, 0 violations, 0 shorts
   drc     ran 862 KLayout rules, no marker; lvs 327731 instances, 137216 nets, 771 ports compared, no fault
   coverage lines 98.199 % (at least 90), check passed; mutants 27 of 30 (90 %), control 16 of 20 (80 %)

Global routing left 1 track over the adjusted capacity on 1 gcell edge (``GRT-9010``, with free tracks), in
port 0's fence just below its north end, (813.6, 1778.4) to (820.8, 1785.6) um, by the run's
``congestion_final.rpt`` (this record first named bank 1's high macro, the place of trial 5 in run 12);
detailed routing ended with no violation.

The parasitics failure
----------------------

Sign-off's extraction, which reads the layout from the DEF, gave net55358 (``rebuffer55358/Y`` to five
inverters) two separate resistor networks: the driver down the Metal4 segment, and the five loads on Metal2,
with nothing for the via stack at (845.28, 1245.72) um and the 0.42 um Metal2 stub below it. The same
run's routing check traced the same DEF and found no open, LVS on the GDS found no open, and the flow's own
extraction of the routed database (``typ_after.spef``) joins all six pins. The item is on ``signoff/pending``
with a ``tool:`` reason, and ``scripts/spef_connect.py`` stands in: it passed on the flow's extraction of this
layout (137,021 nets, none with pins apart) and failed on the sign-off SPEF (net55358 in two parts) and on
a copy of the flow's SPEF with one resistor removed. No whole run has been made with the pending row, so no
SIGNOFF OPEN verdict has been seen.

Own checks
----------

``make own-checks`` stopped at the clock report, which refuses a SPEF with a broken net (``CANNOT RUN: 1
loaded nets lack parasitics``). The clock and Gray bus reports were then run on the flow's own extraction
of the ECO layout, scaled to the corners as at sign-off (now the default, ``OWN_SPEF=flow``):

.. code-block:: text

   core_clk     insertion 2.381 ns (3.0), skew 0.541 ns (0.6) at slow; 1.009 ns, 0.223 ns at fast
   rx_clk0..3   insertion 1.476 to 1.930 ns (2.7), skew at most 0.282 ns (0.5) at slow
   ring_clk     1.203 ns, 0.020 ns
   CLOCK REPORT PASS      (func and shift, slow and fast)
   GRAY BUS REPORT PASS   worst delay 0.986 ns, worst spread 0.525 ns (lane 2 read)
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains

The ``core_clk`` skew rose from run 9's 0.466 ns to 0.541 ns; its earliest sink is a header-store SRAM clock
pin. The insertion fell from 2.710 to 2.381 ns with the three-buffer trunk.

Layout
------

``doc/layout.png`` is this run's ECO layout (``make doc-picture`` in the clone).

.. image:: ../doc/layout.png
