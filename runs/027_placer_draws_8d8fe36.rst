Run 27: placer draws 2 and 3 of the signed-off netlist and flow
================================================================

Run 24 took five placer draws through detailed routing, but on the design and flow of run 20. Since then
the RTL gained the non-posted credit check and the deeper beat and deskew queues, the flow's parasitics
were matched to sign-off's (run 22), and the outline was frozen. This run repeats the test on commit
8d8fe36, the commit of run 26's whole sign-off, with draws 2 and 3 beside the default draw.

How the draws were run
----------------------

Each draw started from the synthesis of the same commit (netlist and outline copied into an empty build
folder, so synthesis was not repeated) and ran ``make gds`` and then ``make eco`` with
``GLOBAL_PLACEMENT_ARGS="-random_seed N"``, four threads for every step, everything else as committed.
Seed 1 is the flow's default. Its layout was built in a build folder of its own at eight routing threads
(``make gds`` and ``make eco``), and its ECO DEF is byte for byte that of run 26. Sign-off's routing and
slack checks ran on each ECO layout (``signoff run signoff/hydroid_rxtl.toml -D build=... -D variant=eco
--only routing,slack``).

The overflow figures are tracks over the adjusted capacity in ``5_1_grt.log``, read as in run 24: the first
full route and the last one, in ``flow/antenna.tcl``, from which detailed routing starts. Router violations
come from ``5_route_drc.rpt`` and ``eco/eco_drc.rpt`` by ``scripts/route_drc.py``. ECO setup and hold are
the ECO stage's own report (``After the ECO`` in ``6_eco.log``), worst over the slow and fast corners.

Results
-------

.. list-table:: Placer draws of commit 8d8fe36
   :header-rows: 1

   * - Seed
     - Global route, first / last (tracks)
     - Detailed routing, first pass / end
     - ECO stage violations
     - ECO setup / hold (ns)
     - Sign-off routing and slack checks, setup / hold (ns)
   * - 1 (default, run 26's layout)
     - 10 / 7
     - 2,417 / 0
     - 0
     - +0.07 / +0.10
     - PASS, +0.105 / +0.109
   * - 2
     - 3 / 4
     - 1,935 / 0
     - 0
     - +0.24 / +0.10
     - PASS, +0.345 / +0.107
   * - 3
     - 2 / 3
     - 1,976 / 0
     - 0
     - +0.10 / +0.10
     - PASS, +0.168 / +0.109

Each line of sign-off's checks for seed 2, for example::

   PASS  slack        36 of 36 items passed, 718 s
   PASS  routing      6 of 6 items passed, 1206 s
   figures: wire_length_um=1.1094e+07 period_ns=8 setup_slack_ns=0.34474 hold_slack_ns=0.10679

All three draws route with no router violation and pass sign-off's routing and slack checks, so the
margin of global routing is now at least the 7 tracks that the default draw leaves when detailed routing
starts. The default draw leaves the most of the three. Its seven edges are one track over each: two at the
east mouth of bank 1's channel, four along the top of the south macro band beside bank 2's east end and
bank 3's west end, and one gcell with two upright tracks beside bank 2's west end. Seed 3, which failed the
recovery check on ``core_rst_n`` in run 24, passes it on this netlist, whose placement under the same seed
is a different one. The reset wire's weakness stays
listed in the README, because nothing in the flow removes it.

Not run
-------

The draws were not taken through the rest of sign-off (DRC, LVS, IR drop, gate-level runs). Only three draws
were run here, against six in runs 19 and 24.
