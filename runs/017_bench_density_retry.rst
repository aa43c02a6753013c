Run 17: the slip sweep's window, densities, and the parasitics item retried on run 16's layout
===============================================================================================

Run 17 is a set of partial sign-off runs on run 16's layout (commit 79e0491, kept in its build folder),
with nothing in the RTL, the constraints or the layout changed. It follows three things: a fault found in
the bench's slip sweep, the kit's density deck, which no earlier run had read, and a new retry of the
parasitics item, whose pending row has a ``tool:`` reason.

Slip sweep
----------

Run 16 listed as a weakness that at the bench's seeds 1 and 3 the second slip in symbol time 3 raised its
deskew error with the deskew's marker comparison for that symbol time stuck (control mutant 107). The cause
was in the bench. The sweep cleared the error counter with a ring write of about 0.9 us just before it
waited for the next SKP ordered set. After a short SKP interval one set went out during that write, before
the sweep had set its symbol time, and the link partner then started the next set one symbol time later
than planned. Its markers fell in symbol time 0, where the comparison still works, and it reported the word
of skew that the mutant had left since the first slip, inside the second slip's window. No deskew queue
overran (at most three of its four words were held), and the TLPs after realignment matched the reference
model. The seed moves the random SKP intervals, not the lanes' phases.

The sweep now clears the counter after each slip, and fails when a SKP ordered set goes out before the
sweep has set its symbol time (commit 64ea8f3). With the old order that guard fired three to six times in
ten slips at every seed from 1 to 6. With the comparison stuck, both slips in symbol time 3 now fail at
seeds 1 to 6 and the unmutated RTL passes, though the second fails only because the first left the lanes a
word apart. The realignment check reads the aligned status bit, which cannot show a wrong alignment.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        20 of 20 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  mutants      2 of 2 items passed, 415 s
   PASS  gatesim      24 of 24 items passed, 341 s

Bench, coverage and mutants ran from the working tree with the bench of commit 64ea8f3 (``--only
lock,design,bench,coverage`` and ``--only mutants``), and the gate-level runs on run 16's ECO netlist
(``signoff/hydroid_rxtl_layout.toml -D variant=eco --only gatesim``). The figures are those of run 16.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Lines, branches covered
     - 98.199%, 96.449%
     - 98.199%, 96.449%
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Survivors
     - 11, 29, 30; 93, 96, 105
     - the same

Densities
---------

``make density`` (commit a3e7f75) ran the kit's density deck on run 16's ECO GDS, in 22 minutes on four
threads. The block carries no metal or active fill, so the deck fails its minimums on Activ, Metal1 to
Metal5 and TopMetal1, as well as on TopMetal2, which the block leaves to the chip. ``doc/integration.rst``
gives the table and leaves fill to the chip.

.. code-block:: text

   Layer       Density  Limits        Met
   Activ        32.40%  Min = 35.00%,  Max = 55.00%  no
   GatPoly      20.22%  Min = 15.00%  yes
   Metal1       28.79%  Min = 35.00%,  Max = 60.00%  no
   Metal2       15.61%  Min = 35.00%,  Max = 60.00%  no
   Metal3       19.56%  Min = 35.00%,  Max = 60.00%  no
   Metal4       19.80%  Min = 35.00%,  Max = 60.00%  no
   Metal5       15.36%  Min = 35.00%,  Max = 60.00%  no
   TopMetal1    13.10%  Min = 25.00%,  Max = 70.00%  no
   TopMetal2     0.00%  Min = 25.00%,  Max = 70.00%  no
   Violated rules are : {'M4Fil.h', 'M2Fil.h', 'M4.j', 'M1.j', 'M2.j', 'M5Fil.h', 'M3.j', 'M5.j', 'AFil.g',
                         'M3Fil.h', 'TM1.c', 'TM2.c'}

Parasitics retried
------------------

``signoff run signoff/hydroid_rxtl.toml --only parasitics -D build=...`` on run 16's layout (signoff 1.6d,
4 minutes) left net55358 in two parts again, at all three corners, so the item stays on ``signoff/pending``
with its ``tool:`` reason. In the sign-off's SPEF the driver's pieces (nodes 8, 12 and 18) and the loads'
pieces (26 and 28) share no resistor. The routed DEF lists that net's Metal4 wire from the via stack at
(845.28, 1245.72) um ahead of the stack's vias, which the sign-off reads back into a database of its own
before it extracts. Whether that order matters to the sign-off's reading was not examined. The flow's
extraction of its own routed database, LVS and sign-off's routing check find the net whole.

.. code-block:: text

   fail slow_1p08V_125C: 1 of 129173 loaded nets have no or partial parasitics (unrouted or open?):
        net55358 [open: tool: ...]   (typ and fast the same)
   SIGNOFF PARTIAL hydroid_rxtl (not signed off): 0 passed; open: parasitics

Not run in run 17: the rest of the sign-off, which would judge the same layout as run 16.
