Run 34: the deskew realignment and counter repairs, and the whole sign-off of 0d384f6
=====================================================================================

Commit 0d384f6 holds the repairs of the deskew stage's realignment after a damaged or lost word and after
electrical idle (e4900ec), the count of two bad DLLPs in one word (821ef42), the testbench runs for both
(2d62ede, 0d384f6), the floorplan check on the ECO layout with the 62.0% bar (1822d6c) and the layout
changes that bring the new RTL under that bar (96c4664). A clean clone beside the specification's folder
ran ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` with an empty environment and HOME. The sign-off
command ended ``SIGNOFF PASS`` after 1 h 38 min (14:41 to 16:20), and ``runs/signoff.csv`` was renewed. The
project's own checks, which ``make signoff`` runs next, then stopped at once: the clock report reads
``FLOW_HOME`` from the environment, which the empty one lacked. Commit e53c99f exports it from the Makefile,
and ``make own-checks`` ran again in the same clone and build folder, at e53c99f, with the same empty
environment. The ECO layout's DEF is byte for byte that of trial 5 below.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 606 s
   PASS  bench        20 of 20 items passed, 962 s
   PASS  slack        36 of 36 items passed, 1000 s
   PASS  coverage     3 of 3 items passed, 2130 s
   PASS  routing      6 of 6 items passed, 2542 s
   PASS  ir           2 of 2 items passed, 2548 s
   PASS  gatesim      24 of 24 items passed, 3362 s
   PASS  mutants      2 of 2 items passed, 4043 s
   PASS  drc          3 of 3 items passed, 5506 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_first_header_cycles=11 bench_read4k_cycles=272 bench_posted_bytes_per_cycle=8.93
     synth_cells=1.03e+05 die_area_um2=6.9098e+06 core_area_um2=6.794e+06 cell_area_um2=2.5236e+06
     wire_length_um=1.1524e+07 power_mw=135.59 period_ns=8 setup_slack_ns=0.070218 hold_slack_ns=0.078061
     timed_endpoints=97047 exceptions=30 excepted_endpoints=1826 max_delays_ns=6
   SIGNOFF PASS hydroid_rxtl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals item held ``utilisation_pct`` at 61.904 against 62.0, with the die area and the two bench
figures. The lock check compared the one locked file, the limits. The equivalence item proved every
output, register, clock, reset and macro input, but noted that 15 of 75,133 compare points (the DLLP
check's count outputs among them) rest on 20,000 random cycles and not on a proof.

Function
--------

- Bench: the twelve runs of release 1.1 pass on the RTL (bench item) and on the synthesized and routed
  netlists from three random starts and from all ones (gatesim, 24 items). The five runs of the extra
  bench (realign_symbol, realign_lost, realign_idle, realign_l0s, dllp_pair) count for coverage and
  mutants but not in those two items, so ``make gate-runs`` ran them on the same two netlists of this
  build folder: 20 of 20 passed on each.
- Coverage 98.4% of lines and 97.3% of branches with the extra bench, 98.0% and 96.8% with the twelve
  runs alone, against 98.2% and 97.0% in run 33.
- Mutants: 28 of 30 (93.3%) and 17 of 20 control mutants (85%), one more proved equivalent by the
  command. The survivors are run 33's four (27, 92, 95 and 104) and number 6, new: bit 2 of the COM
  constant inverted in one of the sixteen comparators (one lane, one symbol position) that start the
  deskew stage's search after an error symbol. The restart still fires from the other lanes' COMs of
  the same set, and within the interface's 8 ns of lane skew these arrive before the damaged lanes'
  markers leave the parse register, so only a lane that leads the others by a whole word more than that
  could show the mutant. No run reaches that, and no proof was run. The every-lane damage of commit
  0d384f6 was written for this mutant and catches the restart's removal, not this mutant.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, ``func``, slow
     - +0.070
     - ``u_write_queue.drain_index[2]`` to ``u_write_queue.bank_wreq_data[118]``
   * - hold, ``func``, fast
     - +0.078
     - ``u_bank1.pin_data[13]`` to ``u_bank1.u_low.u_macro/A_DIN[13]``
   * - hold, ``shift``, fast
     - +0.100
     - ``pipe_rx3_datak[1]`` to ``u_lane3.in_word[17]``
   * - recovery, ``func``, slow
     - +0.579
     - ``ring_rst_n`` to ``u_ring.u_reset.stage2``
   * - recovery, ``func``, slow, ``core_rst_n``
     - +5.558
     - ``core_rst_n`` to ``u_core_reset.stage2``
   * - removal, ``func``, fast
     - +0.628
     - ``u_lane3.u_rx_reset.stage2`` to ``u_lane3.wr_residue[4]``

Setup lost 0.150 ns against run 33 (+0.220 ns). The recovery after the global-route repair gives back the
slack above 0.5 ns on the global routes, and on the extracted wires of the finished layout the write
queue's drain path keeps +0.070 ns. Its slack on the global routes was not read. The ECO's setup margin of
0.2 ns in place of 0.1 did not win it back (trial 8). Hold at fast gained 0.023 ns.

Area and power
--------------

- Cell area 2.524 mm2 (2.528 mm2 in run 33); with the macros' 1.682 mm2 the ECO layout fills 61.90% of the
  core (61.97% in run 33). Tie cells: 4,524 against 6,528 in trial 1, since the SRAMs' tied pins now share
  them. 96,037 cells by the sign-off count, buffers and ties aside, and 103,004 after synthesis.
- Power 135.6 mW on the ``workload`` run at typical, against 134.5 mW in run 33, of which the clock
  network takes 34.4 mW.
- Static IR drop 0.216% on VDD and 0.165% on VSS (3% allowed). Wire length 11.52 m against 11.56 m.
- The last global route, from which detailed routing starts, left 2 gcell edges one track over the
  adjusted capacity (8 in run 33). The router ended with no violation.
- Routing: 0 opens, 0 shorts and 0 violations on 132,090 signal nets. LVS compared 315,508 instances,
  132,092 nets and 771 ports with no fault. DRC ran the kit's 862 rules with no marker.

Trials
------

The deskew and counter repairs (commits e4900ec and 821ef42) add about 3,600 um2 to synthesis's count of
cells (2,171,240 against 2,167,669 um2 at the scan cells' area, 103,017 cells against 102,489), and
release 1.1's flow then filled the core to 62.13% after the ECO. The trials ran the new RTL in scratch
clones of the repository at the default placer draw, each through the ECO, with sign-off's slack and
electrical checks on some of them (``signoff run signoff/hydroid_rxtl.toml -D variant=eco -D build=...
--only slack,electrical``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Utilization after the ECO
     - Setup, hold at sign-off (ns)
     - Outcome
   * - 1
     - release 1.1's flow
     - 62.13%
     - +0.251, +0.070
     - over the goal
   * - 2
     - the SRAMs' tied pins share ties, bucketed by the pins' shapes
     - 62.05%
     - not run
     - design repair gave 2,019 macro pins their own tie again (RSZ-9912)
   * - 3
     - as 2, the shared ties at SRAM pins kept from repair (dont_touch)
     - 62.03%
     - not run
     - 4,524 ties after the ECO against 6,528, but the global-route setup repair added 1,828 buffers
   * - 3b
     - as 3, with ``repair_timing -recover_power`` in the ECO stage
     - 61.81%
     - not run
     - the ECO's own timing read -0.11 ns after it; dropped
   * - 4
     - as 3, with the recovery after the global-route repair, 0.3 ns kept
     - 61.88%
     - not run
     - met
   * - 5
     - as 4, 0.5 ns kept
     - 61.90%
     - +0.070, +0.078
     - adopted (commit 96c4664); run 34's layout is this one, DEF for DEF
   * - 6
     - as 5, placer draw 2
     - 61.54%
     - +0.587, +0.084
     - electrical failed: the port buffer of ``ring_out_data[7]`` drove 311 fF against 300
   * - 7
     - as 5, placer draw 3
     - 61.51%
     - +0.119, +0.099
     - met
   * - 8
     - as 5, ECO setup margin 0.2 ns in place of 0.1
     - 61.90%
     - +0.051, +0.078
     - no better; dropped

On the default draw the recovery sized 3,244 cells down after the global-route repair (0.2% of the area),
and the last global route left 2 gcell edges one track over (release 1.1: 8). Draws 2 and 3 left 177 and 6.
Every trial routed with no router violation. The floorplan check on the ECO layouts of trials 6 and 7 first
stopped its chain trace after two flops, at inverter pairs that timing repair strings on shift paths after
the tree; the check now passes inverters (commit 1822d6c), and every trial's chains trace whole.

Project's own checks, views and gate-level runs
-----------------------------------------------

``make own-checks`` at e53c99f in the same clone and build folder, on sign-off's parasitics:

::

   CLOCK REPORT PASS
   core_clk     20765          18     2.882    3.0  0.541    0.6      -      -  pass      (func, slow)
   rx_clk1        666           0     1.881    2.7  0.126    0.5      -      -  pass
   bus              bits   delay  limit  spread  limit  result                          (func, slow)
   lane 0 read         5   1.639    6.0   1.189    1.0  FAIL
   lane 1 read         5   1.012    6.0   0.610    1.0  pass
   SPEF CONNECT PASS .../eco/typ_after.spef: 131887 nets, 0 with pins apart
   XCHECK PASS: 8731 samples over 400 cycles after reset
   SCAN PASS: 13 chains

The Gray bus report stops the make target at its failure, so the SPEF connection check, the four-state
reset check and the scan shift ran by hand with the target's own command lines. The failing bus is lane 0's
read pointer: bit 1's flop (``u_lane0.rd_ptr_gray[1]``, ``sg13g2_sdfrbpq_2``) drives 376 fF with a slew of
1.2 ns, and the bit arrives 1.652 ns after its clock against 0.45 to 0.90 ns for the others (the flow's own
extraction of trial 5, read in laypnr). The same report on the flow's extraction fails trial 3 (1.161 ns of
spread, no area recovery) and passes trial 1 (0.371 ns, release 1.1's flow), so the placement that the
shared SRAM ties brought and not the recovery drew that net. The fast corner passes (0.343 ns).
The net's three loads (laypnr's report_net on run 34's ECO layout) are two inverters beside the flop, the
synchronizer branch and the read side's logic, and the scan input of ``u_builder.out_data[3]`` at
x = 2,556 um: the scan reorder after the tree made the flop's next hop in chain order a flop of another
clock leaf 2.3 mm away, and that wire carries 355 fF of the 376. A buffer on the scan hop, or a reorder
that keeps the lanes' ``core_clk`` flops off long hops, would take the wire off the Gray bit; neither was
tried.

``make views`` in the same build folder ended ``VIEWS CHECK FAIL: 2 items failed: liberty/slow/AXI
liberty/typ/AXI``: the late clock-to-output of ``axi_arready``, ``axi_awready`` and ``axi_wready`` in the
models is 11 to 13 ps optimistic (netlist 2.534 ns, model 2.547 ns for ``axi_arready`` at slow), where the
check allows 10 ps. Every other item passed, the netlist equivalence and the SDC reads among them. The same
command on trial 1's layout passed every item.

``make gate-runs`` on run 34's synthesized and ECO netlists: 20 of 20 runs passed on each. The release bars
(``signoff run signoff/hydroid_rxtl_layout.toml -D variant=eco --release`` in run 34's clone and build
folder, with the renewed ``runs/signoff.csv``, 44 min) ended ``SIGNOFF PASS hydroid_rxtl: 30 passed``, the
record check comparing 18 of 18 figures. They judge the design's own bench alone, not the extra bench.
``make parasitics-compare``: the flow's extraction against sign-off's, 1.008 of the capacitance and 0.996
of the resistance over all nets, 1.027 and 0.997 over the clock nets, at every corner. The kit's density
deck on trial 5's GDS (DEF byte for byte run 34's): Activ 31.9%, GatPoly 19.6%, Metal1 to Metal5 28.8%,
15.7%, 21.1%, 20.0% and 15.8%, TopMetal1 13.1%, so only GatPoly meets its minimum without the chip's fill.

Not done
--------

- Run 34's layout is not released: its Gray bus spread and views check fail. No layout was made that
  mends them while keeping the utilization goal.
