First synthesis and the tracker size
====================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the project's synthesis script and the
functional constraints, at commit b5a273e and again after the decoder change in the following commit. The
purpose was to count cells against the planned 100,000 and to set ``TRACKER_ENTRIES``.

.. list-table::
   :header-rows: 1

   * - Run
     - ``TRACKER_ENTRIES``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Layout estimate at 8 ns
   * - 1a
     - 32
     - 93,485
     - 21,756
     - 3,420,693
     - met, 0.21 ns spare
   * - 1b
     - 40
     - 98,592
     - 22,566
     - 3,500,226
     - met, 0.17 ns spare
   * - 1c (decoder change)
     - 40
     - 99,604
     - 22,966
     - 3,521,335
     - met, 0.09 ns spare

The tracker is much smaller than the specification's estimate: 18,002 cells at 32 entries and 22,702 at 40,
against 45,000 planned, because each entry precomputes its next completion from a few narrow fields and
the grant is a parallel-prefix arbiter. The other units came out larger than planned (register file 12,214
with the mailbox and 29 counters, AXI port 6,204, lane front 14,751). The whole design is nearest 100,000 at
the top of the accepted range, so ``TRACKER_ENTRIES`` is 40. No logic was added to reach the size.

The latest path of run 1b ran from the window base registers to the decoder's hit flags, through an
increment of the static base in front of the compare. The decoder now registers each window's next block
number, and run 1c moved the latest path to the AXI read data. Before any repair, with ideal clocks, the
worst paths are in the lane write side (``u_lane3.wr_ptr_gray`` through the fill compare to the packer's
residue, 9.5 ns unsized); placement shows whether sizing closes them.

Not checked here: timing after placement, and equivalence of the netlist to the RTL.
