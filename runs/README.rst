Runs
====

One row per run that decided something. Timing is at the slow corner in ``func`` unless a record says
otherwise. ``signoff.csv`` holds the main figures of run 40 (runs 13 to 39 wrote earlier layouts'); the sign-off command
wrote it (``make signoff SIGNOFF_FLAGS=--record``), and its record check compares later runs with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1c
     - fa56fd6
     - synthesis
     - met by estimate
     - not measured
     - not measured
     - not run
     - not run
     - 3,521,335
     - ``001_first_synthesis.rst``
   * - 2
     - a3a1708
     - placement
     - -0.211 (after setup repair)
     - -8.88
     - not measured
     - 290
     - not run
     - 4,007,937
     - ``002_first_placement.rst``
   * - 3
     - 270fd01
     - placement
     - +0.186 (after setup repair)
     - 0.00
     - not measured
     - 52
     - not run
     - 3,994,217
     - ``003_floorplan_congestion.rst``
   * - 4
     - 3c2a007
     - clock tree, global route (trial)
     - -0.03 (after the tree)
     - -0.08
     - -0.34 slow, -0.14 fast
     - 11,204
     - not run
     - not measured
     - ``004_clock_tree.rst``
   * - 5
     - 99843ef
     - GDS
     - +0.28 (flow's report)
     - 0.00
     - -0.02 slow
     - 241
     - 0
     - 4,175,425
     - ``005_first_route.rst``
   * - 6
     - 99843ef
     - whole sign-off (base)
     - met (setup)
     - 0.00
     - -0.055 fast
     - 241
     - 0 (router and kit deck)
     - 4,175,425
     - ``006_first_signoff.rst``
   * - 7
     - 6b8be43
     - ECO, slack and electrical
     - +0.403
     - 0.00
     - +0.031
     - not measured
     - 0 (router)
     - not measured
     - ``007_eco_closure.rst``
   * - 8
     - 69e8894, 4685f5b
     - whole sign-off (ECO), ended by lack of memory after 22 checks; skew trim
     - +0.403
     - 0.00
     - +0.031
     - 241
     - 0 (router)
     - not measured
     - ``008_eco_layout.rst``
   * - 9
     - dab2d97
     - whole sign-off (ECO) from a clean checkout, recorded: SIGNOFF PASS
     - +0.403
     - 0.00
     - +0.031
     - 254 (309 after the step's repairs)
     - 0 (router and kit deck)
     - 2,554,470 (cells)
     - ``009_whole_signoff.rst``
   * - 10
     - 2889e03
     - global route only, lower layer adjustments (scratch)
     - not measured
     - not measured
     - not measured
     - 309 (run 9), 120, 57
     - not run
     - not measured
     - ``010_global_route_overflow.rst``
   * - 11
     - bb0621c
     - lane trees in fences, lower adjustments (scratch, to slack)
     - not measured
     - not measured
     - -0.022 fast (shift)
     - 165, 23 with lower adjustments
     - 0 (router)
     - not measured
     - ``011_lane_trees_in_fences.rst``
   * - 12
     - 4162236
     - trials 1 to 9 (scratch), trial 9 to the ECO and five sign-off checks
     - +0.363 (trial 9, sign-off)
     - 0.00
     - +0.060 (trial 9, sign-off)
     - 1 (trials 5, 8 and 9)
     - 0 (router)
     - not measured
     - ``012_overflow_to_one_track.rst``
   * - 13
     - 4162236
     - whole sign-off (ECO layout)
     - +0.363
     - 0.00
     - +0.060 fast (shift)
     - 1
     - 0 (router and kit deck)
     - 2,526,080 (cells)
     - ``013_whole_signoff.rst``
   * - 14
     - 13787a0, 31e8957
     - trials A to M, three placer draws each for K to M (scratch), floorplan to global route
     - not measured
     - not measured
     - not measured
     - 1 to 15 (none 0)
     - not run
     - not measured
     - ``014_overflow_floor.rst``
   * - 15
     - 13787a0
     - whole sign-off (ECO layout), SIGNOFF OPEN
     - +0.363
     - 0.00
     - +0.060 fast (shift)
     - 1
     - 0 (router and kit deck)
     - 2,526,080 (cells)
     - ``015_whole_signoff_open.rst``
   * - 16
     - 79e0491
     - whole sign-off (ECO layout), SIGNOFF OPEN; chain file, slip test
     - +0.363
     - 0.00
     - +0.060 fast (shift)
     - 1
     - 0 (router and kit deck)
     - 2,526,080 (cells)
     - ``016_whole_signoff_chains.rst``
   * - 17
     - 64ea8f3, a3e7f75
     - run 16's layout: bench, coverage, mutants, gate-level runs, densities, parasitics retried
     - as run 16
     - as run 16
     - as run 16
     - as run 16
     - as run 16
     - as run 16
     - ``017_bench_density_retry.rst``
   * - 18
     - bbf2700
     - whole sign-off (ECO layout), SIGNOFF OPEN; mended slip sweep
     - +0.363
     - 0.00
     - +0.060 fast (shift)
     - 1
     - 0 (router and kit deck)
     - 2,526,080 (cells)
     - ``018_whole_signoff_bbf2700.rst``
   * - 19
     - 08501a7
     - trials Q to W through global route; whole sign-off (ECO layout), SIGNOFF PASS
     - +0.196
     - 0.00
     - +0.030 fast (shift)
     - 0
     - 0 (router and kit deck)
     - 2,516,170 (cells)
     - ``019_band_strips.rst``
   * - 20
     - 3142db4
     - whole sign-off (ECO layout), SIGNOFF PASS, record check against run 19
     - +0.196
     - 0.00
     - +0.030 fast (shift)
     - 0
     - 0 (router and kit deck)
     - 2,516,170 (cells)
     - ``020_whole_signoff_3142db4.rst``
   * - 21
     - 4b2585f
     - hand-off views of run 20's layout, views check passed
     - as run 20
     - as run 20
     - as run 20
     - as run 20
     - as run 20
     - as run 20
     - ``021_views_run20.rst``
   * - 22
     - 8461d75
     - parasitics compared with sign-off's on run 20's layout; trial tree, routing and ECO on run 20's
       placement, sign-off slack only
     - +0.198 (trial)
     - not measured
     - +0.109 fast (trial)
     - not judged
     - 0 (router, trial)
     - not measured
     - ``022_parasitics.rst``
   * - 23
     - 3dbedc7
     - RTL simulation only (beat queue depth)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``023_beat_queue_depth.rst``
   * - 24
     - f644e54
     - placer draws 2 to 6 through detailed routing and the ECO stage (scratch), sign-off's slack check on
       each; a trial of reset repeaters on two draws
     - -0.335 (seed 3, recovery, sign-off); +0.114 to +0.320 (seeds 2, 4, 5, 6)
     - -0.67 (seed 3)
     - +0.007 fast (seed 6, shift)
     - 1 to 4 (after the step's repairs)
     - 0 (router, every draw)
     - not measured
     - ``024_placer_draws.rst``
   * - 25
     - c169dfc
     - bench only (deskew queue of six words)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``025_deskew_restart.rst``
   * - 26
     - 8d8fe36
     - whole sign-off (ECO layout), SIGNOFF PASS, ``signoff.csv`` renewed
     - +0.105
     - 0.00
     - +0.109 fast (func)
     - 7 (last global route)
     - 0 (router and kit deck)
     - 2,632,000 (cells)
     - ``026_whole_signoff_8d8fe36.rst``
   * - 27
     - 8d8fe36
     - placer draws 2 and 3 through detailed routing and the ECO stage, sign-off's routing and slack checks
     - +0.345 (seed 2), +0.168 (seed 3)
     - 0.00
     - +0.107, +0.109
     - 4, 3
     - 0 (router)
     - not measured
     - ``027_placer_draws_8d8fe36.rst``
   * - 28
     - 53ece9e
     - hand-off views of run 26's layout, views check passed
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - ``028_views_run26.rst``
   * - 29
     - 8c75b8e
     - whole sign-off (ECO layout), SIGNOFF PASS, record check against run 26
     - +0.105
     - 0.00
     - +0.109 fast (func)
     - 7 (last global route)
     - 0 (router and kit deck)
     - 2,632,000 (cells)
     - ``029_whole_signoff_8c75b8e.rst``
   * - 30
     - 05823a2
     - whole sign-off (ECO layout) with the new bench case, SIGNOFF PASS, ``runs/signoff.csv`` renewed
     - +0.105
     - 0.00
     - +0.109 fast (func)
     - 7 (last global route)
     - 0 (router and kit deck)
     - 2,632,000 (cells)
     - ``030_whole_signoff_05823a2.rst``
   * - 31
     - 54d3fba
     - area table of run 30's ECO layout (run 26's), hold chains timed at slow and fast
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - 2,632,001 (cells)
     - ``031_area_table_release_1_0.rst``
   * - 32
     - fb7c449
     - seven trial layouts of release 1.1's flow through the ECO stage, draws 2 and 3 of the last with
       sign-off's slack and routing checks
     - +0.103 to +0.371 (sign-off, trials 3 and 7)
     - 0.00
     - +0.058 to +0.098 fast (func, sign-off)
     - 1 to 10 (last global route)
     - 0 (router)
     - 2,528,283 (cells, trial 7)
     - ``032_release_1_1_trials.rst``
   * - 33
     - 96b81e2
     - whole sign-off of release 1.1 (ECO layout), SIGNOFF PASS, ``runs/signoff.csv`` renewed; release bars on
       the same layout, SIGNOFF PASS
     - +0.220
     - 0.00
     - +0.055 fast (func)
     - 8 (last global route)
     - 0 (router and kit deck)
     - 2,528,283 (cells)
     - ``033_whole_signoff_96b81e2.rst``
   * - 34
     - 0d384f6
     - trials of the area recovery for the deskew and counter repairs; whole sign-off of the ECO layout,
       SIGNOFF PASS, ``runs/signoff.csv`` renewed; Gray bus report and views check fail
     - +0.070
     - 0.00
     - +0.078 fast (func)
     - 2 (last global route)
     - 0 (router and kit deck)
     - 2,523,600 (cells)
     - ``034_deskew_repairs_0d384f6.rst``
   * - 35
     - 24ffb27
     - whole sign-off, spoiled by a full disk (five checks ended in SIGNOFF ERROR); scratch run of the same
       layout: Gray bus report pass, views check fails by 1 ps
     - +0.229 (scratch, ``--only slack``)
     - 0.00
     - +0.082 fast (func, scratch)
     - not read
     - 0 (router)
     - not read
     - ``035_whole_signoff_24ffb27_spoiled.rst``
   * - 36
     - 5152110
     - whole sign-off of release 1.2 (ECO layout), SIGNOFF PASS, ``runs/signoff.csv`` renewed; every own
       check and the views check pass; release bars on the same layout, SIGNOFF PASS
     - +0.141
     - 0.00
     - +0.082 fast (shift)
     - 6 (last global route)
     - 0 (router and kit deck)
     - 2,523,654 (cells)
     - ``036_whole_signoff_5152110.rst``
   * - 37
     - 97f3eb9
     - whole sign-off of release 1.3 (ECO layout), SIGNOFF PASS, ``runs/signoff.csv`` renewed; every own
       check and the views check pass; release bars on the same layout, SIGNOFF PASS
     - +0.089
     - 0.00
     - +0.102 fast (shift)
     - 3 (last global route)
     - 0 (router and kit deck)
     - 2,530,108 (cells)
     - ``037_whole_signoff_97f3eb9.rst``
   * - 38
     - 93a7f13
     - whole sign-off, stopped 14 minutes in: a constant SKP distance overran that RTL's deskew queues
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``039_whole_signoff_fdd092c.rst``
   * - 39
     - fdd092c
     - whole sign-off of the candidate for release 1.4 (ECO layout), SIGNOFF PASS, ``runs/signoff.csv``
       renewed; the project's clock report fails (``core_clk`` skew 0.614 ns), the other own checks and the
       views check pass
     - +0.486
     - 0.00
     - +0.074 fast (func)
     - 2 (last global route)
     - 0 (router and kit deck)
     - 2,520,178 (cells)
     - ``039_whole_signoff_fdd092c.rst``
   * - 40
     - 6777e3e
     - whole sign-off of the candidate for release 1.4 (ECO layout with the SRAM clock trim), SIGNOFF PASS,
       ``runs/signoff.csv`` renewed; every own check and the views check pass; release bars not run
     - +0.486
     - 0.00
     - +0.076 fast (func)
     - 2 (last global route)
     - 0 (router and kit deck)
     - 2,520,281 (cells)
     - ``040_whole_signoff_6777e3e.rst``
