Run 28: hand-off views of run 26's layout and their check
=========================================================

``make views`` at commit 53ece9e with the committed settings (four threads), in a build folder whose ECO
layout was built by the same flow from the same commit as run 26's, its DEF byte for byte run 26's. It wrote
the GDS, the LEF, the Liberty model and the SPEF at slow, typical and fast, both netlists and the SDC of
``func`` and ``shift``, proved the hand-off netlist equal to the ECO netlist and ended with ``VIEWS CHECK
PASS`` and exit 0 after 3 min 26 s.

Cause and fix
-------------

The first ``make views`` on this layout, at commit ece34df, failed the Liberty items of the AXI, completion
and link-layer interfaces at slow and typical. The model's late clock-to-output was up to 2.1 ns longer than
the netlist's at slow (``axi_bvalid`` slack 1.239 ns in the model against 3.281 ns in the netlist, 1.2 ns at
typical)::

   FAIL  liberty/typ/link-layer reports: ... output clock to output, late, model slack less netlist slack at
         worst -1210.1 ps at dll_credit_ph (slack 5.218 against 4.008 ns)

The views ran through the layout flow with ``SCAN_PORTS_FREE`` set, which the layout flow needs, so the
functional SDC left ``scan_mode`` and ``scan_en`` free. The models then timed the scan bypass of the reset
synchronizers, from ``core_rst_n`` through 37 buffers to the mux that passes it in shift mode and on to the
reset-gated outputs. The netlist side holds ``scan_mode`` at 0. In run 20's layout the reset wire was shorter,
so that arc stayed hidden behind the clock-to-output arcs, and it showed only as 5.5 ns of pessimism on the
``core_rst_n`` input (run 21). ``flow/views.tcl`` now clears the variable before it reads the SDC (commit
63d0701). The functional models lost their arcs from ``scan_mode`` and ``core_rst_n`` to the outputs, and the
hand-off ``func`` SDC holds the test ports at 0 by case analysis in place of the layout flow's scan input
delays.

Check
-----

.. code-block:: text

   PASS  files: 12 of 12 present
   PASS  lef/pin shapes: 771 of 771 pins with the DEF's direction, use, layers and rectangles
   PASS  liberty/slow/AXI: 354 ports, input hold, model slack less netlist slack at worst -40.6 ps at axi_awvalid
   PASS  liberty/slow/link-layer reports: 57 ports, output clock to output, early, model slack less netlist
         slack at worst +3.9 ps at dll_seq_valid (slack 3.610 against 3.614 ns)
   PASS  liberty/slow/resets: 6 ports, input hold, model slack less netlist slack at worst +0.7 ps at core_rst_n
   PASS  netlist/equivalence: equivalence run ended with status 0
   PASS  spef/slow: 145162 of 145162 connected nets of the DEF named
   PASS  gds/cells: 333 kit cells with the kit's own shapes and instances, 23 via cells of the block
   PASS  sdc/func: read alone with the netlist and the kit in a fresh session, exit 0
   VIEWS CHECK PASS

.. list-table::
   :header-rows: 1

   * - Figure, model slack less netlist slack
     - Slow
     - Typical
     - Fast
   * - most optimistic, any port
     - +3.9 ps (``dll_seq_valid``, early)
     - +3.2 ps
     - +1.7 ps
   * - most pessimistic, any port
     - -40.6 ps (``axi_awvalid``, hold)
     - -26.1 ps
     - -16.3 ps
   * - resets, both ways
     - -0.9 to +0.7 ps
     - -0.6 to +0.5 ps
     - -0.3 to -0.2 ps

The check allows 10 ps of optimism and 300 ps of pessimism. Run 21's 270 ps of early pessimism at
``dll_seq_valid`` and its 5.5 ns on ``core_rst_n`` came from the same open test ports and are gone.

The check was seen to fail on two damaged copies of the same views, built at commit 63d0701 in another
build folder from the same layout, each with every other file linked to the good one: the slow model's late ``core_clk`` to ``axi_bvalid`` arc made 50 ps shorter (``FAIL
liberty/slow/AXI ... +52.2 ps at axi_bvalid``) and the LEF pin of ``cpl_valid`` moved 1 um (``FAIL lef/pin
shapes: 770 of 771``); each ended ``VIEWS CHECK FAIL: 1 items failed`` with exit 1. Run 21 saw it fail on
one damage to each other kind of view.

Not run
-------

The views were not read into a chip-level run. The SPEF is the layout flow's extraction, which agrees with
sign-off's within 2.6% on this layout (run 26). The views were built in a second build folder rather than in
run 26's own, from the same commit's flow.
