Releases
========

Each release of hydroid_rxtl is the signed-off block as the chip team receives it: the views that
``make views`` writes from the ECO layout (``doc/integration.rst``), built from one commit of this
repository. Release 1.3 is the current one. Commit 6777e3e (run 40) is the candidate for release 1.4 and
is not released, since the release bars have not run on its layout. Release 1.2 came from commit 5152110
(run 36), release 1.1 from commit 96b81e2 (run 33). Release 1.0 rebuilds from its commit 8d8fe36, as runs 29 and 30 did byte for
byte from later commits of its line.

Candidate for release 1.4 (not released)
----------------------------------------

Commit fdd092c repairs the deskew stage for short SKP ordered sets and for a slip at the interface's full
skew. A SKP ordered set of COM and one or two SKP symbols, as a link partner that sends two leaves after an
elastic buffer's drop, no longer moves a lane's columns or its marker, and a slip on the latest lane at 8 ns
of skew, which fills the earliest lane's deskew queue while the lanes are still aligned, no longer costs
the ordered set after it (``doc/interface.rst``, Receive path). A lane closes its word ahead of each
marker, with at most two symbols of idle while the lanes are aligned, and a full deskew queue drops its
oldest word. The ports, the pins and the outline are those of release 1.3.

Commit 6777e3e adds the ECO stage's buffer ahead of the clock pins of an SRAM that leads ``core_clk``'s
latest register by over 0.52 ns. Run 39's layout of fdd092c failed the project's clock report (0.614 ns of
skew against 0.6 ns), and run 40's layout of 6777e3e passes it (0.514 ns). The release bars have not run on
run 40's layout, so the candidate is not released.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - 6777e3e (design, constraints and flow; the design is fdd092c's). Later commits change documents and
       ``runs/signoff.csv`` only.
   * - Sign-off
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 6777e3e with an empty HOME (run 40,
       signoff 1.6d, 103 min): ``SIGNOFF PASS hydroid_rxtl: 29 passed``, the utilization goal included
       (61.855% against 62.0%), and the project's clock, Gray bus, SPEF connection, four-state reset and
       scan shift checks all passed
   * - Release bars
     - not run on run 40's layout; on run 39's layout they were stopped once 6777e3e came
   * - Record
     - ``runs/040_whole_signoff_6777e3e.rst`` and ``runs/039_whole_signoff_fdd092c.rst``; figures in
       ``runs/signoff.csv``
   * - Views
     - ``make views`` on run 40's layout (a scratch build folder whose ECO DEF is byte for byte run 40's),
       ``VIEWS CHECK PASS``
   * - Extra bench on the netlists
     - ``make gate-runs`` in the same scratch build folder: 48 of 48 runs on the synthesized and 48 of 48
       on the ECO netlist, both byte for byte run 40's
   * - CI
     - ``.ci/run`` with an empty HOME passed on clean clones of fdd092c (2,097 s) and 6777e3e (1,782 s),
       exit 0, the floorplan check on the ECO layout (61.85%) and the mutant check (29 of 30, 17 of 20)
       included

.. list-table::
   :header-rows: 1

   * - Change from release 1.3
     - Why
   * - Deskew stage: a lane closes its word ahead of each marker, with at most two symbols of idle while
       the lanes are aligned and whatever the word needs from an error symbol until they next agree on a
       set; a queue word keeps marker bits for symbols 0 and 1; a full queue drops its oldest word
       (93a7f13, fdd092c)
     - With SKP ordered sets of two symbols, a lane word with data on both sides of a COM put the marker
       off the start of a word or moved that lane's columns by three symbols (bench ``skp_two_fast`` and
       ``skp_one_slow``), and a slip at 8 ns of skew overran the earliest lane's queue before the markers
       disagreed and lost the word after its marker (``slip_fill``). Each run fails on release 1.3's RTL on
       seeds 1 to 8. A close at every COM, as 93a7f13 first made it, ran the queues over where every set
       of two symbols needed three symbols of idle (the held halves of the two SKP runs, commit 092f479)

Figures against release 1.3's are in ``README.rst`` and the run record. Open against release 1.3:

- The release bars, not run on run 40's layout.
- An error symbol that reaches the lanes while some have passed the next set's marker and others have
  not, where that marker needs three symbols of idle, costs that set, which release 1.3 did not (a scratch
  bench of the deskew stage alone, 7 symbols of skew, errors 1 to 8 symbol times ahead of the COM).
- A lane word with two ordered sets and data between them closes one word only (reasoning, no run).
- A slip at 8 ns of skew fills the earliest lane's deskew queue to its 27 symbols, and the queue then drops
  its oldest words, which lie ahead of the next ordered set (``slip_fill`` with the probe).

Release 1.3
-----------

Release 1.3 repairs the deskew stage's handling of a loss of alignment. The lanes keep the words they have
queued, an error symbol no longer empties the queues at the next COM, and after a disagreement at the queue
heads the lanes align on the first ordered set that every lane received whole, also where its markers
were queued before the disagreement showed. A packet that ends right before the ordered set after an
error symbol is now reported with its own status, and the TLPs behind the ordered set after a slip are
taken (``doc/interface.rst``, Receive path). Counter 28 leaves out the disagreements that follow an error
symbol from the time every lane has started a set after it. The ports, the pins, the outline and every
other behaviour are those of release 1.2. The twelve bench runs pass unchanged, and the eight runs of the
extra bench pass on the RTL and on both netlists.

Version
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.3
   * - Commit
     - 97f3eb9 (design, constraints and flow). Later commits change documents, ``doc/layout.png`` and
       ``runs/signoff.csv`` only.
   * - Sign-off
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 97f3eb9 with an empty HOME (run 37,
       signoff 1.6d, 2 h 41 min with synthesis, layout and the own checks): ``SIGNOFF PASS hydroid_rxtl: 29
       passed``, the utilization goal included (61.9993% against 62.0%), and the project's clock, Gray bus,
       SPEF connection, four-state reset and scan shift checks passed
   * - Release bars
     - ``signoff run signoff/hydroid_rxtl_layout.toml -D variant=eco --release -j 6`` on run 37's layout in
       its clone, after run 37 renewed the record (60 min): ``SIGNOFF PASS hydroid_rxtl: 30 passed``, the
       record check comparing 18 of 18 figures, nothing open
   * - Record
     - ``runs/037_whole_signoff_97f3eb9.rst``; figures in ``runs/signoff.csv``
   * - Views
     - ``make views`` on run 37's layout (a scratch build folder whose ECO DEF is byte for byte run 37's),
       ``VIEWS CHECK PASS`` (``doc/integration.rst``)
   * - Extra bench on the netlists
     - ``make gate-runs`` in run 37's clone and build folder: 32 of 32 runs on the synthesized and 32 of 32
       on the ECO netlist
   * - CI
     - ``.ci/run`` with an empty HOME passed on a clean clone of 48a5c9b (97f3eb9's design with the bench run
       ``skp_word_edge`` and documents) in 53 min (exit 0), the floorplan check on the ECO layout and the
       mutant check included

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - Deskew stage: each lane closes its word with idle at every COM; a disagreement or an overrun drops
       each lane's words up to its first marked one and holds the marked heads until all lanes have one;
       a TS1 or TS2 marks only with whole identifiers; counter 28's quiet time starts once every lane has
       started a set after an error symbol (97f3eb9)
     - A CplD that ended right before the SKP ordered set after an error symbol was lost, and after a slip
       the TLPs behind the next SKP ordered set went unreported until the one after (bench runs
       ``deskew_tail_symbol``, ``deskew_tail_lost`` and ``deskew_slip``, each failing on release 1.2's RTL
       on seeds 1 to 8); counter 28 read 15 of 16 on seed 4 of ``realign_symbol`` and ``realign_lost``

Targets
~~~~~~~

Each target against its measured figure in run 37, and release 1.2's in run 36. Timing is sign-off's, with
extracted parasitics and 5% OCV. The clock and Gray bus figures come from the project's own reports on
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3 (run 37)
     - Release 1.2 (run 36)
   * - Die area (goal)
     - at most 6,970,000 um2
     - 6,909,810 um2
     - 6,909,810 um2
   * - Utilization after the ECO (goal)
     - at most 62.0%
     - 61.9993%
     - 61.90%
   * - Cell area
     - none stated
     - 2.530 mm2
     - 2.524 mm2
   * - Setup at slow, ``func`` and ``shift``
     - no negative slack
     - +0.089 ns, +1.257 ns
     - +0.141 ns, +1.152 ns
   * - Hold at slow, ``func`` and ``shift``
     - no negative slack
     - +0.124 ns, +0.342 ns
     - +0.135 ns, +0.340 ns
   * - Hold at fast, ``func`` and ``shift``
     - no negative slack
     - +0.104 ns, +0.102 ns
     - +0.086 ns, +0.082 ns
   * - Recovery, every corner
     - no negative slack (0.5 ns aimed for)
     - +2.400 ns (``ring_rst_n``, slow)
     - +0.589 ns
   * - Removal, every corner
     - no negative slack (0.5 ns aimed for)
     - +0.628 ns (lane 3's reset, fast)
     - +0.621 ns
   * - ``core_clk`` insertion and skew, slow
     - 3.0 ns, 0.6 ns
     - 2.679 ns, 0.449 ns
     - 2.804 ns, 0.513 ns
   * - ``core_clk`` insertion and skew, fast
     - 3.0 ns, 0.6 ns
     - 1.270 ns, 0.252 ns
     - 1.336 ns, 0.292 ns
   * - ``rx_clkN`` insertion and skew, slow, worst lane
     - 2.7 ns, 0.5 ns
     - 2.035 ns, 0.356 ns (lane 2)
     - 1.880 ns (lane 2), 0.232 ns (lane 3)
   * - Gray pointer buses, delay and spread, slow, worst bus
     - 6.0 ns, 1.0 ns
     - 0.972 ns, 0.493 ns (lane 2 read)
     - 1.014 ns, 0.614 ns (lane 1 read)
   * - Static IR drop, VDD and VSS
     - 3% per rail
     - 0.213%, 0.190%
     - 0.216%, 0.165%
   * - Power, ``workload`` run at typical
     - none stated
     - 134.5 mW
     - 135.6 mW
   * - Global-route overflow when detailed routing starts
     - none
     - 3 edges one track over
     - 6 edges one track over
   * - DRC with the kit's deck, LVS, routing
     - no violation
     - 0, clean (313,704 instances, 133,451 nets, 771 ports), 0
     - 0, clean (315,535 instances, 132,105 nets, 771 ports), 0
   * - A packet right before the ordered set after an error symbol; the TLPs behind the ordered set after
       a slip
     - reported with their own status
     - pass on the RTL and both netlists
     - not met
   * - Realignment after a damaged or lost word, electrical idle and L0s exit
     - the TLPs after the first good ordered set are taken
     - pass on the RTL and both netlists
     - pass on the RTL and both netlists
   * - Two bad DLLPs in one word
     - counter 7 rises by 2
     - pass on the RTL and both netlists
     - pass on the RTL and both netlists
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 98.4% and 97.5% (97.8% and 96.5% by the twelve bench runs); 29 of 30 and 16 of 20
     - 98.4% and 97.3%; 28 of 30 and 17 of 20

The bench's latency figures (272 and 11 cycles) and the ppm runs are unchanged from release 1.2, and so is the deskew
queue's peak after a lane restart (21 symbols at -600 ppm, probe).

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stands in ``signoff/pending``. ``README.rst`` lists the weaknesses in full. Against release 1.2:

- The utilization goal is met by 0.0007 points (61.9993%), so a later change that adds cells can break it
  in the frozen outline.
- Setup is +0.089 ns against +0.141 ns, on the same write queue path.
- A slip still garbles the packets up to the next ordered set, and a stray COM at 8 ns of skew fills the
  other lanes' deskew queues to 27 of 28 symbols before that set lines them up.
- A set shorter than three symbols, or a damaged one, with data on both sides of its COM in one lane word
  can leave its marker off the start of a word on one lane, which costs that set (reasoning, no run).
- The extra bench's eight runs are not among the sign-off command's bench and gate-level items, nor
  counted at a release, because the bench may list twelve runs; ``make gate-runs`` runs them on both
  netlists.
- The mutant check's control group caught 16 of 20, against 17 of 20 in release 1.2. The new survivor
  (lane 0's ``in_valid`` stuck at 0 in the logic of ``wr_last_com``, ``rx_lane.sv`` line 244) is caught by
  the bench run ``skp_word_edge`` of commit 28445eb, after this release: CI's mutant check on 48a5c9b caught
  17 of 20.

Release 1.2
-----------

Release 1.2 repairs the deskew stage's realignment and counter 7. The lanes now align on the first good
ordered set after a damaged or lost PIPE word, after electrical idle on every lane and after an L0s exit,
and STATUS[4] reads 0 while every lane is idle; counter 28 counts one deskew error at each such realignment,
and counter 7 adds 2 for two bad DLLPs in one 16-symbol word (``doc/interface.rst``, Receive path and
Register ring). The ports, the pins, the outline and every other behaviour are those of release 1.1. The
twelve bench runs of release 1.1 pass unchanged, and the five runs of the extra bench pass on the RTL and
on both netlists.

Version
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.2
   * - Commit
     - 5152110 (design, constraints and flow). Later commits change documents, ``doc/layout.png`` and
       ``runs/signoff.csv`` only.
   * - Sign-off
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 5152110 with an empty HOME (run 36,
       signoff 1.6d, 2 h 19 min with synthesis, layout and the own checks): ``SIGNOFF PASS hydroid_rxtl: 29
       passed``, the utilization goal included (61.90% against 62.0%), and the project's clock, Gray bus,
       SPEF connection, four-state reset and scan shift checks passed
   * - Release bars
     - ``signoff run signoff/hydroid_rxtl_layout.toml -D variant=eco --release`` on run 36's layout in its
       build folder, after run 36 renewed the record (55 min): ``SIGNOFF PASS hydroid_rxtl: 30 passed``,
       the record check comparing 18 of 18 figures, nothing open
   * - Record
     - ``runs/036_whole_signoff_5152110.rst``; figures in ``runs/signoff.csv``
   * - Views
     - ``make views`` in run 36's build folder, ``VIEWS CHECK PASS`` (``doc/integration.rst``)
   * - Extra bench on the netlists
     - ``make gate-runs`` in run 36's build folder: 20 of 20 runs on the synthesized and 20 of 20 on the ECO
       netlist
   * - CI
     - ``.ci/run`` with an empty HOME passed on a clean clone of 5152110 in 45 min (exit 0), the floorplan
       check on the ECO layout and the mutant check included

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - Deskew stage: a lost PIPE word enters the buffer as four error symbols; a damaged ordered set carries
       no marker on the damaged lane; after an error symbol the next COM restarts the search; electrical idle
       on every lane drops alignment (e4900ec)
     - The lanes realigned only on the second or third ordered set after a disturbance, which cost two to
       three SKP intervals of inbound traffic and a replay (bench runs ``realign_symbol``,
       ``realign_lost``, ``realign_idle``, ``realign_l0s``, each failing on release 1.1's RTL)
   * - Counter 7 counts both bad DLLPs of one word (821ef42)
     - Two bad DLLPs whose ENDs fell in one word counted once (bench run ``dllp_pair``)
   * - Floorplan check on the ECO layout in CI, utilization at most 62.0%; the frozen-outline stop back at
       63.0% (1822d6c, 572f1b3)
     - The locked limits gained the goal ``utilisation_pct`` at most 62.0, which no check of the flow held
   * - The SRAMs' tied pins share ties, and the global-route repair gives the slack above 0.5 ns back for
       area (96c4664)
     - The repairs add about 3,600 um2 of cells, and release 1.1's flow then filled 62.13% of the core
   * - A buffer beside each Gray pointer flop takes its far scan hops; the area recovery keeps the ports'
       cells at their size (24ffb27)
     - Run 34's layout failed the Gray bus report (a 2.3 mm scan hop on lane 0's read-pointer bit 1, 1.189 ns
       of spread) and put a port buffer at 311 fF on another placer draw
   * - A buffer beside the far loads of each reset port's tree (5152110)
     - The core reset's 1.9 mm wire to its scan bypass muxes (0.96 ns of slew) made the AXI readies' flat
       timing 11 to 13 ps slower than the models, over the views check's 10 ps

Targets
~~~~~~~

Each target against its measured figure in run 36, and release 1.1's in run 33. Timing is sign-off's, with
extracted parasitics and 5% OCV. The clock and Gray bus figures come from the project's own reports on
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2 (run 36)
     - Release 1.1 (run 33)
   * - Die area (goal)
     - at most 6,970,000 um2
     - 6,909,810 um2
     - 6,909,810 um2
   * - Utilization after the ECO (goal)
     - at most 62.0%
     - 61.90%
     - 61.97%
   * - Cell area
     - none stated
     - 2.524 mm2
     - 2.528 mm2
   * - Setup at slow, ``func`` and ``shift``
     - no negative slack
     - +0.141 ns, +1.152 ns
     - +0.220 ns, +1.613 ns
   * - Hold at slow, ``func`` and ``shift``
     - no negative slack
     - +0.135 ns, +0.340 ns
     - +0.125 ns, +0.293 ns
   * - Hold at fast, ``func`` and ``shift``
     - no negative slack
     - +0.086 ns, +0.082 ns
     - +0.055 ns, +0.092 ns
   * - Recovery, every corner
     - no negative slack (0.5 ns aimed for)
     - +0.589 ns (``ring_rst_n``, slow); ``core_rst_n`` +5.558 ns
     - +0.667 ns; +5.559 ns
   * - Removal, every corner
     - no negative slack (0.5 ns aimed for)
     - +0.621 ns (lane 3's reset, fast)
     - +0.639 ns
   * - ``core_clk`` insertion and skew, slow
     - 3.0 ns, 0.6 ns
     - 2.804 ns, 0.513 ns
     - 2.663 ns, 0.454 ns
   * - ``core_clk`` insertion and skew, fast
     - 3.0 ns, 0.6 ns
     - 1.336 ns, 0.292 ns
     - 1.306 ns, 0.304 ns
   * - ``rx_clkN`` insertion and skew, slow, worst lane
     - 2.7 ns, 0.5 ns
     - 1.880 ns (lane 2), 0.232 ns (lane 3)
     - 1.785 ns, 0.312 ns
   * - Gray pointer buses, delay and spread, slow, worst bus
     - 6.0 ns, 1.0 ns
     - 1.014 ns, 0.614 ns (lane 1 read)
     - 0.888 ns, 0.492 ns
   * - Static IR drop, VDD and VSS
     - 3% per rail
     - 0.216%, 0.165%
     - 0.235%, 0.185%
   * - Power, ``workload`` run at typical
     - none stated
     - 135.6 mW
     - 134.5 mW
   * - Global-route overflow when detailed routing starts
     - none
     - 6 edges one track over
     - 8 edges one track over
   * - DRC with the kit's deck, LVS, routing
     - no violation
     - 0, clean (315,535 instances, 132,105 nets, 771 ports), 0
     - 0, clean, 0
   * - Realignment after a damaged or lost word, electrical idle and L0s exit
     - the TLPs after the first good ordered set are taken
     - pass on the RTL and both netlists
     - not met
   * - Two bad DLLPs in one word
     - counter 7 rises by 2
     - pass on the RTL and both netlists
     - not met
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 98.4% and 97.3% (98.0% and 96.8% by the twelve bench runs); 28 of 30 and 17 of 20
     - 98.2% and 97.0%; 29 of 30 and 17 of 20

The bench's latency figures (272 and 11 cycles) and the ppm runs are unchanged from release 1.1.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stands in ``signoff/pending``. ``README.rst`` lists the weaknesses in full. Against release 1.1:

- Setup is +0.141 ns against +0.220 ns, since the area recovery after the global-route repair gives back
  the slack above 0.5 ns on the global routes.
- The ``core_clk`` tree is 2.804 ns deep with 0.513 ns of skew at slow, 0.196 and 0.087 ns inside its
  limits (2.663 and 0.454 ns in release 1.1).
- The utilization goal is met by 0.10 points on the default draw. Placer draw 2 of this flow gave 61.54%
  and passed sign-off's slack and electrical checks and the project's own checks, with no whole sign-off;
  draw 3 was not run.
- The extra bench's five runs are not among the sign-off command's bench and gate-level items, nor counted
  at a release, because the bench may list twelve runs; ``make gate-runs`` runs them on both netlists.
- Mutant 6, one of the sixteen COM comparators of the deskew stage's restart, survives, with no proof.

Release 1.1
-----------

Release 1.1 takes the frozen outline back to the specification's 62% without a change to the RTL or the
testbench, and removes the two weaknesses of release 1.0 that depended on the placer's draw where it could.
The ports, the function and the cycle behaviour are those of release 1.0, and its bench, coverage, mutant
and gate-level runs pass unchanged.

Version
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.1
   * - Commit
     - 96b81e2 (design, constraints and flow). Later commits change documents and ``runs/signoff.csv`` only.
   * - Sign-off
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 96b81e2 with an empty HOME (run 33,
       signoff 1.6d, 1 h 45 min): ``SIGNOFF PASS hydroid_rxtl: 29 passed``, and the project's clock, Gray
       bus, SPEF connection, four-state reset and scan shift checks passed
   * - Release bars
     - ``signoff run signoff/hydroid_rxtl_layout.toml -D variant=eco --release`` on run 33's layout in its
       build folder, after run 33 renewed the record (34 min): ``SIGNOFF PASS hydroid_rxtl: 30 passed``,
       the record check comparing 18 of 18 figures, nothing open
   * - Record
     - ``runs/033_whole_signoff_96b81e2.rst``; figures in ``runs/signoff.csv``
   * - Views
     - ``make views`` in run 33's build folder, ``VIEWS CHECK PASS`` (``doc/integration.rst``)
   * - CI
     - ``.ci/run`` with an empty HOME passed on clean clones of 96b81e2, d3048db and 4e92b20 in 27 to 28
       min each (exit 0), the mutant check included

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Run 31 tabled where release 1.0's cell area went, and run 32 took the flow through seven trials.

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - Scan chains reordered after the clock tree, so that each chain visits one leaf's flops after
       another (``flow/scan_order.tcl``)
     - 10,400 of release 1.0's 12,568 hold cells sat on scan hops between leaves. Run 33's layout has
       2,160 hold cells in all (``make area-table``).
   * - Hold repaired to the flow's 0.1 ns margin without padding at every step (``HOLD_REPAIR_ARGS``)
     - The layout tool's hold repair had padded ends that already met the margin, about 6,500 cells in
       release 1.0's ECO stage.
   * - Tie cells shared by up to eight pins within squares of 40 um after global placement
       (``flow/tie_share.tcl``)
     - 7,857 tie cells in release 1.0, 6,524 in run 33's layout, of which 2,240 are the SRAMs' test
       pins' own.
   * - The first two stages of the ``core_clk`` reset synchronizer in a fence beside ``core_rst_n``
       (``flow/floorplan.tcl``)
     - The wire from the pin to the synchronizer crossed the lane fences, and one placer draw of run 24
       missed recovery by 0.335 ns. Recovery into the synchronizer is now +5.5 ns on three draws.
   * - Delay cells in the ECO stage where a reset pin has under 0.6 ns of removal slack at fast
       (``flow/eco.tcl``)
     - Release 1.0 met removal by +0.265 ns at the ring's counters, against a target of 0.5 ns.

Utilization fell from 63.50% to 61.97% of the core after the ECO. The outline, die area, macros, queue
depths and tracker entries are unchanged.

Targets
~~~~~~~

Each target against its measured figure in run 33, and release 1.0's in run 26. Timing is sign-off's, with
extracted parasitics and 5% OCV. The clock and Gray bus figures come from the project's own reports on
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 (run 33)
     - Release 1.0 (run 26)
   * - Die area (goal)
     - at most 6,970,000 um2
     - 6,909,810 um2
     - 6,909,810 um2
   * - Utilization after the ECO
     - 62%
     - 61.97%
     - 63.50%
   * - Cell area
     - none stated
     - 2.528 mm2
     - 2.632 mm2
   * - Setup at slow, ``func``
     - no negative slack
     - +0.220 ns
     - +0.105 ns
   * - Setup at slow, ``shift``
     - no negative slack
     - +1.613 ns
     - +1.221 ns
   * - Hold at slow, ``func`` and ``shift``
     - no negative slack
     - +0.125 ns, +0.293 ns
     - +0.278 ns, +0.294 ns
   * - Hold at fast, ``func`` and ``shift``
     - no negative slack
     - +0.055 ns, +0.092 ns
     - +0.109 ns, +0.117 ns
   * - Recovery, every corner
     - no negative slack (0.5 ns aimed for)
     - +0.667 ns (``rx_rst_n1``, slow); ``core_rst_n`` +5.559 ns
     - +0.944 ns (``core_rst_n``, slow)
   * - Removal, every corner
     - no negative slack (0.5 ns aimed for)
     - +0.639 ns (lane 1's reset, fast)
     - +0.265 ns (``ring_clk`` reset, fast)
   * - ``core_clk`` insertion and skew, slow
     - 3.0 ns, 0.6 ns
     - 2.663 ns, 0.454 ns
     - 2.733 ns, 0.427 ns
   * - ``core_clk`` insertion and skew, fast
     - 3.0 ns, 0.6 ns
     - 1.306 ns, 0.304 ns
     - 1.303 ns, 0.260 ns
   * - ``rx_clkN`` insertion and skew, slow, worst lane
     - 2.7 ns, 0.5 ns
     - 1.785 ns, 0.312 ns
     - 1.997 ns, 0.310 ns
   * - Gray pointer buses, delay and spread, slow, worst bus
     - 6.0 ns, 1.0 ns
     - 0.888 ns, 0.492 ns
     - 1.140 ns, 0.735 ns
   * - Static IR drop, VDD and VSS
     - 3% per rail
     - 0.235%, 0.185%
     - 0.251%, 0.188%
   * - Power, ``workload`` run at typical
     - none stated
     - 134.5 mW
     - 133.2 mW
   * - Global-route overflow when detailed routing starts
     - none
     - 8 edges one track over (draws 2 and 3: 3 and 10)
     - 7 edges one track over
   * - DRC with the kit's deck, LVS, routing
     - no violation
     - 0, clean (315,166 instances, 131,896 nets, 771 ports), 0
     - 0, clean, 0
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 98.2% and 97.0%; 29 of 30 and 17 of 20
     - 98.2% and 97.0%; 29 of 30 and 17 of 20

The bench, the ppm runs and the two latency figures are those of release 1.0, since the RTL and the bench
did not change, and run 33's bench check passed on them.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stands in ``signoff/pending``. ``README.rst`` lists the weaknesses in full. Against release 1.0:

- Global routing still leaves edges one track over when detailed routing starts, on every draw (8, 3 and
  10 on draws 1 to 3). Every draw routed with no router violation.
- The utilization target is met by 0.03 points on the default draw, and draw 3 of run 32 came to 61.99%.
- Hold at fast is +0.055 ns, 5 ps over the 0.050 ns that this release aimed to keep.
- Power rose by about 1%, in the clock tree.
- The ``core_rst_n`` recovery no longer depends on the draw, and removal keeps 0.5 ns.


Release 1.0
-----------

Release 1.0 of hydroid_rxtl is the signed-off block as the chip team receives it: the views that
``make views`` writes from the ECO layout (``doc/integration.rst``), built from one commit of this
repository.

Version
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.0
   * - Commit
     - 8d8fe36 (design, constraints and flow). Later commits change documents, the views' script, the
       mutant proofs' scripts and CI's equivalence step, none of which ``make signoff`` reads.
   * - Sign-off
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 8d8fe36 with an empty HOME (run 26,
       signoff 1.6d, 2 h 2 min): ``SIGNOFF PASS hydroid_rxtl: 29 passed``, and the project's clock, Gray bus,
       SPEF connection, four-state reset and scan shift checks passed
   * - Record
     - ``runs/026_whole_signoff_8d8fe36.rst``; figures in ``runs/signoff.csv``. Run 29 repeated the whole
       sign-off on commit 8c75b8e, which holds every later change but the front-end miter of ``formal/``
       and later documents: ``SIGNOFF PASS
       hydroid_rxtl: 30 passed`` with the record check against run 26, the same layout byte for byte
       (``runs/029_whole_signoff_8c75b8e.rst``). Run 30 repeated it on 05823a2, which adds one testbench
       case and the mutant proofs: ``SIGNOFF PASS hydroid_rxtl: 29 passed``, ``runs/signoff.csv`` unchanged
       (``runs/030_whole_signoff_05823a2.rst``)
   * - Views
     - ``make views`` on the same layout (its DEF byte for byte run 26's), ``VIEWS CHECK PASS`` (run 28,
       ``runs/028_views_run26.rst``)
   * - CI
     - ``.ci/run`` with an empty HOME on a clean clone, see CI below

Targets
~~~~~~~

Each target of the specification against its measured figure in run 26. Timing is sign-off's, with
extracted parasitics and 5% OCV. The clock and Gray bus figures come from the project's own reports on
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Clock, ``core_clk`` and ``rx_clkN``
     - 125 MHz (8 ns)
     - signed off at 8 ns in ``func``; ``ring_clk`` at 40 ns
   * - Cells
     - about 100,000
     - 102,476 after synthesis, 95,545 by the sign-off count
   * - Die area (goal)
     - at most 6,970,000 um2
     - 6,909,810 um2
   * - Outline
     - 1.5:1, 62% utilization
     - core 3192.48 x 2128.14 um (1.500:1), 63.5% after the ECO
   * - Setup at slow, ``func``
     - no negative slack
     - +0.105 ns
   * - Setup at slow, ``shift``
     - no negative slack
     - +1.221 ns
   * - Hold at slow, ``func`` and ``shift``
     - no negative slack
     - +0.278 ns, +0.294 ns
   * - Hold at fast, ``func`` and ``shift``
     - no negative slack
     - +0.109 ns, +0.117 ns
   * - Recovery and removal, every corner
     - no negative slack
     - +0.944 ns (``core_rst_n``, slow), +0.265 ns (``ring_clk`` reset, fast)
   * - ``core_clk`` insertion and skew, slow
     - 3.0 ns, 0.6 ns
     - 2.733 ns, 0.427 ns
   * - ``core_clk`` insertion and skew, fast
     - 3.0 ns, 0.6 ns
     - 1.303 ns, 0.260 ns
   * - ``rx_clk0`` insertion and skew, slow
     - 2.7 ns, 0.5 ns
     - 1.465 ns, 0.141 ns
   * - ``rx_clk1`` insertion and skew, slow
     - 2.7 ns, 0.5 ns
     - 1.997 ns, 0.226 ns
   * - ``rx_clk2`` insertion and skew, slow
     - 2.7 ns, 0.5 ns
     - 1.991 ns, 0.310 ns
   * - ``rx_clk3`` insertion and skew, slow
     - 2.7 ns, 0.5 ns
     - 1.685 ns, 0.278 ns
   * - Static IR drop, VDD and VSS
     - 3% per rail
     - 0.251%, 0.188%
   * - Power, ``workload`` run at typical
     - none stated
     - 133.2 mW
   * - 600 ppm fast, 8 ns of lane skew, 40,000 cycles, then lane restarts
     - no overflow or underflow, every TLP intact
     - pass (bench ``ppm_fast``, and in the gate-level runs on both netlists)
   * - 600 ppm slow, 8 ns of lane skew, 40,000 cycles, then lane restarts
     - no overflow or underflow, every TLP intact
     - pass (bench ``ppm_slow``, and in the gate-level runs on both netlists); deskew queue peak 21 of 27
       symbols after a restart (run 25)
   * - First completion header after the read's report
     - 13 cycles
     - 11 cycles
   * - 4 KB read at a 256-byte payload limit
     - 272 cycles
     - 272 cycles
   * - Coverage of lines and branches
     - 90%
     - 98.2%, 97.0%
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7% (29 of 30), 85% (17 of 20)
   * - DRC with the kit's deck, LVS
     - no violation
     - 0, clean (323,533 instances, 145,365 nets, 771 ports)
   * - Routing
     - Metal1 to Metal5 for signals
     - 0 opens, 0 shorts, 0 violations, no net above Metal5

Gray pointer buses
^^^^^^^^^^^^^^^^^^

Every bus from the routed, extracted database, at slow and fast (limits 6.0 ns of delay and 1.0 ns of
arrival spread).

.. list-table::
   :header-rows: 1

   * - Bus
     - Delay, slow (ns)
     - Spread, slow (ns)
     - Delay, fast (ns)
     - Spread, fast (ns)
   * - lane 0 write pointer
     - 0.765
     - 0.297
     - 0.305
     - 0.113
   * - lane 0 read pointer
     - 0.931
     - 0.488
     - 0.380
     - 0.196
   * - lane 1 write pointer
     - 0.675
     - 0.216
     - 0.283
     - 0.093
   * - lane 1 read pointer
     - 1.140
     - 0.735
     - 0.440
     - 0.264
   * - lane 2 write pointer
     - 0.741
     - 0.271
     - 0.299
     - 0.105
   * - lane 2 read pointer
     - 0.472
     - 0.066
     - 0.200
     - 0.028
   * - lane 3 write pointer
     - 0.719
     - 0.146
     - 0.290
     - 0.059
   * - lane 3 read pointer
     - 1.043
     - 0.601
     - 0.424
     - 0.238

CI
~~

``.ci/run`` with an empty HOME on a clean clone of commit 53ece9e passed in 30 min 52 s (exit 0), on
eight jobs: the sign-off command's design, bench and coverage checks, synthesis, placement with the
placed timing and congestion, the floorplan check, the early constraint check, the placed netlist proved
equal to the synthesized one, layout through the ECO stage with no router violation, the sign-off
command's routing, slack and equivalence checks on the ECO layout, and its mutant check (29 of 30 and 17 of
20 caught, as in run 26). CI passed again on a clean clone of commit ce85bd4, the last commit that
changes anything but documents in this release's line, in 32 minutes (exit 0), with the same results.
After the release, commit 05823a2 added a testbench case and the mutant proofs; CI passed on it in 29
minutes and the whole sign-off in run 30.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stands in ``signoff/pending``. The weaknesses below were found by runs and by reading the design,
and none was removed. ``README.rst`` gives the causes in full.

- The outline, frozen by the die-area goal, is 63.5% full after the ECO against the 62% target.
- The deskew queue's margin after a lane restart at -600 ppm is 6 symbols (run 25). The lane clocks' phase
  against ``core_clk`` is swept only by drift.
- The deskew queue's read is undefined at pointer values that no reset or input reaches, and the project's
  own equivalence proof of the RTL against a netlist ends without an answer since. The sign-off command's
  equivalence and RTL checks pass.
- A TLP whose STP falls in a word after a framing error goes unreported and relies on the link partner's
  replay.
- Beyond the interface's bound of ten back-to-back TLPs of 4k + 1 DWs, a TLP can lose a data beat and is
  reported as a framing error and replayed. The bound rests on the bridge keeping at most eight reads
  outstanding.
- A non-posted request beyond the credit shares the malformed status code. A CAS AtomicOp with a 128-bit
  operand leaves the link partner one data credit short.
- Four mutants survive run 26's check. Three are proved equivalent at the ports of the units that hold
  them by ``make proofs`` (the tracker's two, and the framer's ``delivered`` stuck at 1 in
  ``entry_b_sop``, proved over the framer and then the decoder with the write queue), and the push into a
  full pending store cannot be reached within the advertised credits.
- The framer's extra empty last beat, a survivor of run 20, is caught by the ``link_errors`` run since
  commit eeae240, which came after this release's commit and changes only the bench and the interface
  document.
- Global routing leaves 7 edges one track over when detailed routing starts. Every draw routed so far
  ended with no router violation.
- The recovery margin of ``core_rst_n`` into its synchronizer depends on the placer's draw (one draw of
  the earlier flow failed it).
- Sign-off's extraction once split a net of an earlier layout (runs 13 to 18), with no cause found.
- Of the netlist's compare points, 8 of 75,112 rest on 20,000 random cycles rather than a proof (run 26).
- The block carries no metal or active fill and fails the kit's density minimums alone. The chip's fill
  must meet them, and the block's timing holds no fill.
- The views' SPEF comes from the layout flow's extraction, not from sign-off's, though the two agree within
  2.6% (run 26).
- Not checked by any run: the inside of the kit's SRAM macros, glitch power, and the block's timing inside
  the chip.
