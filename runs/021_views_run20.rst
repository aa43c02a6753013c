Run 21: hand-off views of run 20's layout and their check
=========================================================

``make views VIEW_THREADS=2 EQUIV_THREADS=2`` at commit 4b2585f, on a copy of run 20's build folder (the ECO
layout of commit 3142db4). It wrote the GDS, the LEF, the Liberty model and the SPEF at slow, typical and
fast, both netlists and the SDC of ``func`` and ``shift``, proved the hand-off netlist equal to the ECO
netlist and ended with ``VIEWS CHECK PASS`` and exit 0.

Before this run the views had no typical corner, the SDCs were written without the routed wires loaded,
and no check looked at the views. The Liberty comparison first showed every output of the model about
0.2 ns optimistic at slow, because the netlist side was derated and the model side was not. A model's
setup and hold arcs are written with the derates in force, but its clock-to-output arcs are derated by
the chip like any cell, so the check now derates both sides. The outputs then agree within 10 ps.

.. code-block:: text

   PASS  lef/pin shapes: 771 of 771 pins with the DEF's direction, use, layers and rectangles
   PASS  liberty/slow/AXI: 354 ports, input hold, model slack less netlist slack at worst -50.6 ps at axi_rready
   PASS  liberty/slow/link-layer reports: 57 ports, output clock to output, early, model slack less netlist
         slack at worst -269.8 ps at dll_seq_valid (slack 3.158 against 2.888 ns)
   PASS  liberty/slow/resets: 6 ports, ... input setup, model slack less netlist slack at worst -5549.6 ps
         at core_rst_n (slack 7.512 against 1.962 ns)
   PASS  netlist/equivalence: equivalence run ended with status 0
   PASS  spef/typ: 136384 of 136384 connected nets of the DEF named
   PASS  gds/cells: 333 kit cells with the kit's own shapes and instances, 19 via cells of the block
   PASS  sdc/func: read alone with the netlist and the kit in a fresh session, exit 0
   VIEWS CHECK PASS

.. list-table::
   :header-rows: 1

   * - Figure, model slack less netlist slack
     - Slow
     - Typical
     - Fast
   * - most optimistic, any port
     - +1.7 ps
     - +1.4 ps
     - +0.7 ps
   * - inputs, hold, most pessimistic
     - -50.6 ps
     - -31.6 ps
     - -22.5 ps
   * - outputs, early, most pessimistic
     - -269.8 ps
     - -171.6 ps
     - -111.8 ps
   * - ``core_rst_n`` setup
     - -5.55 ns
     - -3.37 ns
     - -2.11 ns

The model is pessimistic where one arc takes the worst of several paths, and on the resets because the
layout tool leaves the reset bounds (``set_max_delay -to`` the synchronizers) out of the model and times
the reset pins against their clocks. The check allows 10 ps of optimism and 300 ps of pessimism, and
holds the resets against optimism only.

The check was seen to fail on a damaged copy of the views, one damage to each: a LEF pin moved by 1 um, a
NAND2 of the netlist made a NOR2 (the equivalence ended ``NOT-EQUIVALENT``, exit 1), one net taken out of
the slow SPEF, the ``cpl_valid`` arcs of the slow model made 0.3 ns shorter (311.6 ps optimistic), the
shapes of ``sg13g2_nand2_1`` taken out of the GDS, a ``source`` line in the shift SDC, a pin unknown to the
netlist in the functional SDC, and the typical model removed. Each failed its own item and no other.

Not checked: the models in ``shift``, the clock and test ports of the models, the hand-off SDC's reference
pins at the fast corner (chosen at slow), and the views' SPEF against sign-off's extraction.
