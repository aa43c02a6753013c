Global-route overflow: trials on the last tracks
================================================

Run 13 left 1 track over the adjusted capacity on one gcell edge when detailed routing began. The trials
below took run 13's synthesis (a clean clone of commit 4162236, the same flow as commit 13787a0) through
the floorplan, placement, trees and the global-route step in scratch folders, with one change each, and
compared what the step's last full route leaves (``GRT-9010`` in ``5_1_grt.log`` and
``congestion_final.rpt``). Placement ran at 4 threads and the tree and routing steps at 8, as in ``make``.
None of the changes is committed; the floorplan, the flow and the layout are those of run 13.

The router's own routability check (``check_routability``, on each trial's ``5_1_grt.odb`` at the committed
adjustments of 0.2 on Metal2 and Metal3 and 0.05 above) was read beside the count. It reports the tightest
window of 4 by 4 gcells, as a share of what detailed routing fills with ease, and the sum of the tracks
that windows above 115% ask for.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against run 13
     - First route
     - Last route (tracks on edges)
     - Where the last route overflows
     - Tightest window, tracks over 115%
   * - run 13
     - none (committed)
     - 3 on 3
     - 1 on 1
     - port 0's fence, just below its north end (813.6, 1778.4) um, upright
     - 117% at port 0's north end, 70
   * - A
     - port fences sized for 35% instead of 50% (53 to 57 um wide, from 40)
     - 1 on 1
     - 1 on 1
     - below bank 1's inner macro, south-west corner (1036.8, 1576.8)
     - 118% at lane 3's south-west corner (259.2, 561.6), 105
   * - B
     - port fences for 30% (62 to 66 um)
     - 2 on 2
     - 4 on 4
     - bank 1's channel, east end (two); bank 3's inner macro, north-west corner, a gcell with 2 tracks;
       port 1's north end
     - 117% at port 2's south end, 82
   * - D
     - each macro not flush with the core's edge moved by up to 3.6 um, so that its pin edge lies 0.8 um
       into a gcell of 7.2 um
     - 1 on 1
     - 2 on 2
     - bank 2's inner macro, north-west corner (302.4, 547.2); port 1
     - 118% at port 1's north end, 64
   * - E
     - D and A together
     - 6 on 6
     - 7 on 7
     - inner macro corners of banks 1, 2 and 3; port 1
     - 118% at lane 3's south-west corner, 93
   * - F
     - E, and the south-west pocket beside bank 2 held to 30% density
     - 2 on 2
     - 4 on 3
     - bank 2's inner macro, north-east corner; bank 3's, north-west corner; bank 1's, south-west corner
     - 118% at port 2's north-west corner, 64
   * - G
     - A, and the south-west pocket at 30%
     - 1 on 1
     - 3 on 3
     - bank 3's channel; bank 1's inner macro, south-west corner; port 1
     - 117% at port 2's north-west corner, 73
   * - H
     - D, and banks 1 to 3 moved east by up to 2.9 um, so that both side edges of each leave 3 to 4 um of
       their gcells free (in run 13 they left slivers of 0.5 to 1 um, columns of gcells with one or two
       upright tracks beside the macro)
     - 3 on 3
     - 3 on 3
     - bank 2's inner macro, north-west corner; port 1 (two, one of them a layer over with the edge 4
       tracks under its capacity)
     - not run
   * - I
     - the side edges of H alone, without D
     - 5 on 5
     - 6 on 5
     - bank 2's inner macro, both top corners (gcells with 11 and 13 tracks), lane 3's south edge, port 1
     - not run
   * - C
     - run 13's trees, global routing at 0.15 on Metal2 and Metal3 (from 0.2)
     - 2 on 2
     - 1 on 1
     - bank 3's inner macro, north-west corner, a gcell with 2 tracks
     - 118% at port 0's north end, 87
   * - A2
     - A's trees at 0.15 on Metal2 and Metal3
     - 0
     - 2 on 2
     - lane 3's fence above bank 2's inner macro; port 1; bank 3's inner macro, north-west corner
     - 118% at lane 3's south-west corner, 108
   * - D2
     - D's trees at 0.15 on Metal2 and Metal3
     - 1 on 1
     - 2 on 1
     - bank 2's inner macro, north-west corner
     - 118% at lane 3's south-west corner, 68

   * - J
     - the via stacks from the Metal1 rails to the TopMetal1 straps with one cut at each level instead of
       two (the grid step adds Metal2, Metal3 and Metal4 patches for the minimum area)
     - 3 on 3
     - 5 on 5
     - lane 3's south edge beside bank 2's inner macro, (302.4, 554.4) um; bank 2's inner macro, east
       corners, two of them gcells with 2 tracks; bank 1's inner macro, south-west corner (two)
     - 118% at lane 3's south-west corner, 87

Trial J followed from run 13's last edge, which lies on a TopMetal1 strap column (the strap at x = 817.5
um runs through the gcell from 813.6 to 820.8 um). Along such a column a via stack stands on every second
row, and with two cuts at each level each stack closes three upright tracks of Metal2 and three of Metal4
(by the stack's geometry and the spacing rules), about five of the router's adjusted tracks on such an
edge. Run 13's last edge had 20. One cut closes one track of each layer. The routing
resources grew by 1.2% on Metal2 and 1.0% on Metal4, but the last route moved to the macro corners and
grew from 1 track to 5, so the grid keeps its two-cut stacks.

A last scratch script read run 13's global-route database, routed it again in full (2 edges over, at the
north end of port 1's fence and at the north-west corner of bank 3's inner macro), then cut 15% more capacity on the upright or level layers around
each edge over and routed again, six rounds in all. The overflow spread to the neighbouring gcells, 2, 13,
59, 111, 177, 290 and 391 edges (932 tracks), nearly all within 150 um of those two places, so the
area around the last edges is full and a reserve there only moves the wires next door.

Trials K to P and the placer's draws
------------------------------------

The placer's own routing estimate at the end of run 13's global placement (``3_3_place_gp.log``) put the top
5% of gcells at 1.28 times its target on the upright layers and 1.09 on the level ones, so the placer does
not reach the demand that it aims at. The layout tool's manual gives a target ratio of routing demand to
capacity of 1.0 for the placer's swelling of cells, and 0.9 for a block under a sign-off aim. Trial K gave
the placer 0.9 (``-routability_target_rc_metric 0.9``), so that the repairs and trees after placement would
find about a tenth of the capacity free. Trial L moved the placer's target density from 0.65 to 0.60 and to
0.70, to see whether local crowding or wire length drives the last edges. Trial M held cells to 30% in a box
of 48 by 82 um in the band beyond each inner macro corner where a corridor opens into the centre band
(six corners; the two at the core's west edge or inside a lane fence were left out), since most last edges of trials A to J lay there.
Trial N gave Metal4 upright tracks every 0.42 um, as the kit platform's own track script does, in place
of 0.48, for 14% more tracks on the busier of the two upright layers. The router then sized its gcells
from the new pitch, 6.3 um instead of 7.2, so N's counts are on a finer grid. Trial P moved banks 1 and 3 east by 2.88 um and bank 2 by 3.36 um, so that
each side wall of banks 1 to 3 leaves 3.7 to 3.8 um of its gcell free instead of slivers of 0.5 to 1 um
(as in trial H, without D's moves in height).

The same manual says that the placer's seed moves results and that settings are to be compared over
several draws, so each setting ran with the placer's seeds 1 (the default), 2 and 3 (``-random_seed``),
from the same synthesis in scratch folders of commit 31e8957, through the global-route step as ``make grt``
runs it. Seed 1 of the committed settings is run 13 itself (runs 15 and 16 rebuilt it byte for byte).

.. list-table:: Last global route, tracks over the adjusted capacity (first route in brackets)
   :header-rows: 1

   * - Settings
     - Seed 1
     - Seed 2
     - Seed 3
     - Placed wire length, seed 1 (um, half-perimeter)
   * - committed (density 0.65)
     - 1 (3), run 13
     - 3 (3)
     - 12 (13)
     - 7,996,552
   * - K, routing target 0.9
     - 3 (2)
     - 9 (9)
     - 2 (6)
     - 8,133,371
   * - L, density 0.60
     - 6 (2)
     - 10 (6)
     - 15 (9)
     - 8,114,420
   * - L, density 0.70
     - 4 (2)
     - 5 (1)
     - 4 (8)
     - 7,904,718
   * - M, corridor mouths at 30%
     - 4 (3)
     - 10 (4)
     - 6 (2)
     - 8,089,674
   * - N, Metal4 tracks every 0.42 um
     - 6 (6)
     - 9 (12)
     - 7 (3)
     - 8,090,360
   * - P, macro side walls 3.7 to 3.8 um into their gcells
     - 8 (7)
     - 7 (4)
     - 11 (13)
     - 8,074,828

The draw moves the last route from 1 to 12 tracks with the committed settings. The lower density and P are
worse on all three draws, and N on two. The others lie within the spread of the draws, so none was
adopted. The seeds were drawn to judge the settings only, and the flow keeps the placer's default seed,
since a seed picked for its count would mend no cause.

Over the fifteen draws on the 7.2 um grid two edges come back in nearly every one, whatever the setting.
One is the gcell at bank 3's inner macro, north-west corner, (1404.0, 547.2) um, which the macro covers
but for a strip of 0.96 um on its west side, so that it holds 2 upright tracks and takes 3 or 4. The other
lies between bank 1's inner macro and port 1's fence, (1828.8, 1778.4) um, where the wires between bank
1's channel and the band, its read data among them, run along the macro's east wall, and its usage equals
its capacity of 22 with one layer a track over. Both lie in the macros' halos, where no cells stand, so
they carry through-wires alone, which is why M's boxes in the band did not relieve them. On N's 6.3 um grid
the gcells cut by bank 2's two side walls and bank 1's east wall overflow in all three draws, and with P's
walls the gcells that they cut, now of 11 to 13 tracks, overflow in every draw. Wherever the side walls
fall, the gcells that they cut at the corridor and channel mouths take the last tracks. The rest fall
at the corners of the inner macros that face the centre band and at the ends of the port fences.

What the trials showed
----------------------

- Every trial ended with 1 to 7 tracks over the adjusted capacity, each with free tracks. The places move
  with each change among about ten spots, all at the corners of the inner macros where the centre band
  meets a corridor, at the north or south ends of the port fences, and at lane 3's south-west corner.
  Relieving one (the port fences in A, the pocket in F and G) moved the tightest window to another at the
  same 117 to 118%.
- The routability check found that the design will route in every trial, with about 1% of the die above
  100% of what detailed routing fills with ease; the tracks over 115% ranged from 64 to 108 with no
  trend that the changes explain. Run 13's own layout, with its one track, routed in detail with no
  violation after five passes (1,850 violations in the first).
- Most of the last edges lie beside a macro's side or top edge where it covers part of a gcell. Moving
  the macros so that no edge leaves a thin sliver (D, H, I) moved the overflow to other such corners and
  to port 1, and did not remove it.
- The router's last route is not bounded by its rounds: on D's database, a full route with 100 rounds and
  early ending off stopped at its 20th extra round with 1 track, as with the flow's 30.
- The nets over D's two last edges are not held by timing: their drivers have 1.75 ns or more of setup
  slack at slow, by the global-route estimate.
- In two of the last routes (D, and one edge of E) the edge's usage equals its capacity summed over
  layers, and one layer is one track over: a matter of layer assignment, which detailed routing settles.
- The placer's seed alone moves the last route from 1 to 12 tracks with the committed settings (the table
  of trials K to P), so the differences between trials A to P lie within the spread of the draws; run
  13's one track is the lowest of its three draws.

No change was adopted, since none removed the overflow and none lowered the routability figures or the
count beyond the spread between trials and between draws. The overflow left for detailed routing stays open (1 track in run 13).

The record of run 13 placed its overflowing edge at bank 1's inner macro; the run's
``congestion_final.rpt`` puts it in port 0's fence, at (813.6, 1778.4) to (820.8, 1785.6) um. That record
now says so.
