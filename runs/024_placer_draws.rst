Run 24: six placer draws through detailed routing and the ECO stage
===================================================================

Run 19 left the global route's margin resting on one placer draw. With the committed settings, five of
six draws still overflowed by 1 to 4 tracks after the global-route step's repairs, and no draw other than the
default had been taken through detailed routing. This run took draws 2 to 6 of commit f644e54 (the design
and flow of commit 3142db4, runs 19 and 20) through detailed routing and the ECO stage, read the timing of
each ECO layout, and ran sign-off's slack check on each of them.

How the draws were run
----------------------

Each draw started from run 20's synthesis (its netlist, outline and first database, copied into an empty
build folder) and ran ``make gds`` and then ``make eco`` with ``GLOBAL_PLACEMENT_ARGS="-random_seed N"``
and two or three threads, everything else as committed. Seed 1 is the flow's default and is run 20's
layout, whose figures are quoted from that run. Every other draw gave the global-route figures of run
19's trial Q for the same seed, so these are the draws that run 19 judged.

The overflow figures are tracks over the adjusted capacity from ``5_1_grt.log``: the first full route
(``GRT-9010`` before its congestion report, or none) and the last full route in ``flow/antenna.tcl``,
which detailed routing starts from. Router violations are those of ``5_route_drc.rpt`` and
``eco/eco_drc.rpt``, read by ``scripts/route_drc.py``. Setup and hold after the ECO are the ECO stage's own
report (``After the ECO`` in ``6_eco.log``), worst over the slow and fast corners on its own extraction,
with the test ports open as everywhere in the layout flow.

Results
-------

.. list-table:: Placer draws of commit f644e54
   :header-rows: 1

   * - Seed
     - Global route, first / last (tracks)
     - Detailed routing, first pass / end
     - ECO stage violations
     - ECO setup / hold (ns)
     - Sign-off slack check
   * - 1 (run 20)
     - 1 / 0
     - 1,697 / 0
     - 0
     - +0.16 / +0.08
     - PASS, +0.196 / +0.030 (run 20)
   * - 2
     - 2 / 4
     - 1,720 / 0
     - 0
     - +0.22 / +0.07
     - PASS, +0.183 / +0.009
   * - 3
     - 1 / 4
     - 1,665 / 0
     - 0
     - -0.82 / +0.10
     - FAIL, recovery -0.335 / hold +0.022
   * - 4
     - 1 / 1
     - 1,609 / 0
     - 0
     - +0.11 / +0.10
     - PASS, +0.114 / +0.054
   * - 5
     - 0 / 3
     - 1,622 / 0
     - 0
     - -0.20 / +0.10
     - PASS, +0.320 / +0.054
   * - 6
     - 1 / 4
     - 1,781 / 0
     - 0
     - +0.23 / +0.09
     - PASS, +0.310 / +0.007

Routing
-------

Every draw routed clean. Detailed routing started from 1 to 4 tracks of global overflow in five draws,
found 1,609 to 1,781 violations after its first pass and ended with none, and the ECO stage's incremental
routing left none either. That is the routing margin we can state today. Up to 4 tracks over the
adjusted capacity when detailed routing starts, in the places listed below, are absorbed by the router.
It says nothing about a larger count, and the netlist still to come may move the edges.

The last edges (``congestion_final.rpt``) lay in the same few places as in run 19:

- bank 3's inner macro, north-west corner, in the gcell at (1404.0, 547.2) um that the macro's west wall
  cuts to 0.96 um, with 2 upright tracks and 3 wires (seeds 2 and 5). Over it run write data that ports 2
  and 3 share, driven from above bank 3 or beside port 3 and loaded in both port fences (``net49665``,
  driver at (1786, 605) um, loads at (1139, 370) and (2223, 370) um), and a buffer of bank 3's read data
  at the channel's west end going north (``net27640``, (1407, 336) to (1610, 1497) um);
- the mouth of bank 1's channel at port 1's fence, (1872.0, 1778.4) and (1828.8, 1778.4) um (seeds 4
  and 5), and bank 0's mouth at port 0's fence, (813.6, 1778.4) um (seed 2);
- the east end of bank 2's channel, (1072.8, 345.6) um (seed 2).

Nothing in the floorplan was changed for routing, since no draw needed it.

Timing
------

Two draws missed setup in the ECO stage's report. Both worst paths start at ``core_rst_n``, which
enters at the south-west corner, and run to the core reset synchronizer and the ring's copy of it near
the middle of the die (``u_core_reset.stage1`` and ``stage2`` at about (2000, 1300) um in every draw).
Both are bounded at 6 ns. Seed 1 spends 2.22 ns on the way, with 14 buffers some 280 um apart. Seed 3
spends 6.1 ns (recovery at ``u_core_reset.stage2``, -0.30 ns in the ECO's report) and seed 5 5.2 ns.

.. code-block:: text

   seed 3, ECO layout: core_rst_n to u_core_reset.stage2 RESET_B, 6.100 ns at slow
   (45, 38)                 port buffer input25465
   (17..55, 537..548)       16 buffers stacked below lane 3's fence
   (533..558, 1115..1176)   14 buffers stacked at lane 1's and lane 2's east edges
   (533..1868, 1308..1319)  14 buffers east
   (2148, 1331)             u_core_reset.stage2

The route of this net runs straight up the west edge from the port and turns east inside the lane
fences, where no other cell may stand, so the wire between the last cell below the fences and the
first beyond them is 1,060 um long in seed 3 (700 um in seed 1). The repair at placement, at the global
route and three times in the ECO each found that wire too slow or too loaded and added a buffer at
each end, which the legalizer put back beside the fence edges. Of the 30 stacked buffers in seed 3, 2
come from placement (``load_slew52412`` and ``53825``), 4 from the global-route step (``62015`` to
``63332``) and the rest from the ECO's three repairs (``64317`` to ``64367``, ``70903`` to ``70918``,
``77035`` to ``77042``). Read on the ECO's own extraction of the layout before its edits, the recovery
slack into the synchronizer was +1.423 ns in seed 3 and +1.948 ns in seed 5, and after the ECO -0.300 and
+0.613 ns, so the ECO stage alone cost the path 1.3 to 1.7 ns. No setup repair follows its last repair.

The worst figures of the ECO's report for seeds 3 and 5 belong to the path from ``core_rst_n`` through the
scan bypass of the synchronizer to ``u_ring.u_core_sync.stage1[0]`` (-0.816 and -0.201 ns). It exists only
with the test ports open. Sign-off holds ``scan_mode`` at 0 in ``func`` and the resets released in ``shift``,
so it does not time that path. The recovery check into the synchronizer itself is timed in ``func``, and
sign-off's slack check on seed 3's ECO layout fails on it.

.. code-block:: text

   signoff run signoff/hydroid_rxtl.toml -D build=<seed 3 folder> -D variant=eco --only slack -j 5
   FAIL  slack        35 of 36 items passed, 366 s
           fail recovery/func/slow_1p08V_125C: -0.33475 ns (at least 0), core_rst_n to
           u_core_reset.stage2$_DFF_PN0_/RESET_B; 2 of 228 endpoints miss, by 0.6695 ns in all
   figures: period_ns=8 setup_slack_ns=-0.33475 hold_slack_ns=0.021697

The same check passed on seeds 2, 4, 5 and 6, with setup +0.114 to +0.320 ns and hold +0.007 to +0.054
ns. The worst setup paths of seeds 2 and 4 run from the AXI port's write pointer to bank 2's and bank 3's
pin registers. The thinnest hold figures, +0.007 ns in seed 6 and +0.009 ns in seed 2, are write-queue
scan shift paths at fast (seed 6: ``g_line[13]`` into ``g_line[8]`` of slot 1, bit 132), the same kind of
path as run 20's +0.030 ns.

The synchronizer cannot simply move towards the port. Its third stage feeds the AXI ready outputs on the
north edge with 0.77 ns to spare at slow (seed 3, sign-off's report), and the synchronizer stands where
the placer puts it for those loads.

Trial: fixed repeaters on the reset wire
----------------------------------------

A hook after global placement cut ``core_rst_n`` after the port with two ``sg13g2_buf_8`` repeaters held
from every repair (do-not-touch on both and on the wire between them). One stood at the north-east
corner of the south-west area, (283.8, 540.6) um, and one just beyond the lane fences and bank 2's band
strip, (544.7, 614.0) um, so that the only wire that no buffer can split was about 300 um long. Seeds 3
and 5 were taken through the ECO stage with it. The hook is not committed.

.. list-table:: Trial draws with the reset repeaters
   :header-rows: 1

   * - Seed
     - Global route, first / last (tracks)
     - Detailed routing, first pass / end
     - ECO stage violations
     - ECO setup / hold (ns)
     - Port to synchronizer, recovery slack in the ECO's report (ns)
     - Sign-off slack check
   * - 3
     - 4 / 5
     - 1,579 / 0
     - 0
     - -1.12 / +0.07
     - +2.686 (committed flow: -0.300)
     - FAIL, setup -1.090 / hold +0.016
   * - 5
     - 2 / 4
     - 1,704 / 0
     - 0
     - +0.18 / +0.10
     - +1.519 (committed flow: +0.613)
     - PASS, +0.100 / +0.031

The reset path was mended in both draws, and both still routed clean. Seed 3 failed on another path
instead, which the committed flow had met in that draw:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -1.0897 ns (at least 0), u_bank0.u_high.u_macro/A_DOUT[46] to
           u_bank0.rdata[110]$_DFF_P_/D; 2 of 47447 endpoints miss, by 1.102 ns in all

The read data bit leaves the macro at the east end of bank 0's channel and passes through 16 buffers to
its capture register at (480, 1894) um. Eleven of them stand within 15 um of each other at (773 to 785,
1803 to 1822) um. All but one were inserted by the ECO's three repairs (``max_cap67215`` to ``67965``,
``74635`` to ``74664``, ``80523`` to ``80534``), mostly for the capacitance limit of the macro pin. Each
repair added its buffers in series ahead of the earlier ones and none was taken out, the same stacking
as on the reset wire, here inside the channel fence. Before the ECO this path was not among the three
worst of ``core_clk``, the third of which had -0.166 ns. The two repeaters changed the netlist by two
cells, so every step after placement came out differently, and the stacking landed on this net. Fixing one net therefore does not fix the draws, and the hook was dropped. The cause to work
on is the repair rounds themselves, above all the three in the ECO stage, which keep adding buffers in
series where the earlier ones could not be spread out.

Not run
-------

The rest of sign-off was run on none of the draws, nor the floorplan check but on seeds 2 and 3 (``make
check-floorplan``, no misses). Seeds 2 and 4 were built twice, since their first folders had been cleared
before the slack check, and gave the same figures both times. No draw was taken past the ECO stage, and the trial's hook was run on
seeds 3 and 5 only.
