Release 1.0
===========

Release 1.0 of hydroid_rxtl is the signed-off block as the chip team receives it: the views that
``make views`` writes from the ECO layout (``doc/integration.rst``), built from one commit of this
repository.

.. note::

   This page is a draft. Every figure below is run 20's and is marked *renew*. The release's own whole
   sign-off replaces them, and the lines marked *to fill* are written then.

Version
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.0
   * - Commit
     - *to fill* (run 20 signed off commit 3142db4)
   * - Sign-off
     - ``make signoff`` from a clean clone of that commit, *to fill* (run 20: ``SIGNOFF PASS hydroid_rxtl: 30
       passed``, signoff 1.6d, 1 h 37 min)
   * - Record
     - *to fill* (run 20: ``runs/020_whole_signoff_3142db4.rst``)
   * - Views
     - ``make views`` on that run's ECO layout, ``VIEWS CHECK PASS`` *to fill* (run 21 on run 20's layout)

Targets
-------

Each target of the specification against its measured figure. Timing is sign-off's, with extracted
parasitics and 5% OCV. The clock and Gray bus figures come from the project's own reports on sign-off's
parasitics.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured (run 20, *renew*)
   * - Setup at slow, ``func``
     - no negative slack
     - +0.196 ns
   * - Setup at slow, ``shift``
     - no negative slack
     - +1.197 ns
   * - Hold at slow, ``func`` and ``shift``
     - no negative slack
     - +0.266 ns, +0.266 ns
   * - Hold at fast, ``func`` and ``shift``
     - no negative slack
     - +0.030 ns, +0.030 ns
   * - ``core_clk`` insertion and skew, slow
     - 3.0 ns, 0.6 ns
     - 2.746 ns, 0.569 ns
   * - ``rx_clk0`` insertion and skew, slow
     - 2.7 ns, 0.5 ns
     - 1.577 ns, 0.241 ns
   * - ``rx_clk1`` insertion and skew, slow
     - 2.7 ns, 0.5 ns
     - 1.876 ns, 0.147 ns
   * - ``rx_clk2`` insertion and skew, slow
     - 2.7 ns, 0.5 ns
     - 1.961 ns, 0.393 ns
   * - ``rx_clk3`` insertion and skew, slow
     - 2.7 ns, 0.5 ns
     - 1.683 ns, 0.151 ns
   * - Static IR drop, VDD and VSS
     - 3% per rail
     - 0.554%, 0.333%
   * - 600 ppm fast, 8 ns of lane skew, 40,000 cycles
     - no overflow or underflow, every TLP intact
     - pass (bench ``ppm_fast``)
   * - 600 ppm slow, 8 ns of lane skew, 40,000 cycles
     - no overflow or underflow, every TLP intact
     - pass (bench ``ppm_slow``)
   * - First completion header after the read's report
     - 13 cycles
     - 11 cycles
   * - 4 KB read at a 256-byte payload limit
     - 272 cycles
     - 272 cycles
   * - Coverage of lines and branches
     - 90%
     - 98.2%, 96.4%
   * - Mutants caught, all and control
     - 85%, 70%
     - 90% (27 of 30), 85% (17 of 20)
   * - DRC with the kit's deck, LVS
     - no violation
     - 0, clean

Gray pointer buses
~~~~~~~~~~~~~~~~~~

Every bus from the routed, extracted database at slow, where the figures are largest (limits 6.0 ns of
delay and 1.0 ns of arrival spread).

.. list-table::
   :header-rows: 1

   * - Bus
     - Delay (ns, run 20, *renew*)
     - Spread (ns, run 20, *renew*)
   * - lane 0 write pointer
     - 0.743
     - 0.282
   * - lane 0 read pointer
     - 1.174
     - 0.754
   * - lane 1 write pointer
     - 0.725
     - 0.236
   * - lane 1 read pointer
     - 0.850
     - 0.406
   * - lane 2 write pointer
     - 0.912
     - 0.433
   * - lane 2 read pointer
     - 0.810
     - 0.385
   * - lane 3 write pointer
     - 0.684
     - 0.222
   * - lane 3 read pointer
     - 0.949
     - 0.537

Open items and known weaknesses
-------------------------------

Nothing stands in ``signoff/pending``. The weaknesses below were found by runs and by reading the design,
and none was removed. ``README.rst`` gives the causes in full.

- The deskew queue's margin after a lane restart at -600 ppm is about one symbol.
- A TLP whose STP falls in a word after a framing error goes unreported and relies on the link partner's
  replay.
- A run of completions with two data DWs overflows the framer's beat queue. Each such TLP is reported as a
  framing error and replayed.
- Three mutants survive at the ports and three control mutants survive. Two of the control mutants cannot
  show at the ports, and the third needs a full pending store, whose outcome no document specifies.
- The specification states neither the non-posted credits advertised nor what a full pending store does.
- Global routing has a thin margin. Five of the placer's six draws with the same settings leave 1 to 4
  tracks of overflow after the global-route repairs (run 19).
- Sign-off's extraction once split a net of an earlier layout (runs 13 to 18), with no cause found.
- Of the netlist's compare points, 18 rest on 20,000 random cycles rather than a proof (run 19).
- The block carries no metal or active fill and fails the kit's density minimums alone. The chip's fill
  must meet them, and the block's timing holds no fill.
- The Liberty models time the reset ports against their clocks, up to 5.5 ns tighter than the block's own
  bound, and are pessimistic by up to 270 ps on the early clock-to-output of ``dll_seq_valid`` (run 21).
- The views' SPEF comes from the layout flow's extraction, not from sign-off's.
- Not checked by any run: the inside of the kit's SRAM macros, glitch power, and the block's timing inside
  the chip.
