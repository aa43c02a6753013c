Run 23: depth of the framer's beat queue
========================================

Run 23 is a set of RTL simulations (commit 3dbedc7) that chose the depth of the framer's beat queue for the
bound on back-to-back TLPs that the interface now states (ten TLPs of 4k + 1 DWs). No synthesis or layout was
run.

Cause
-----

Each TLP of 4k + 1 DWs gains a quarter of a beat on the framer's output, and with three entries a run of
5-DW completions lost a data beat after a few TLPs. That TLP was reported as a framing error and replayed. In
the bench's completion storm (run ``link_errors``), 32 such completions gave 24 framing errors and needed
seven replay rounds.

Sweep
-----

We ran the bench's Verilator build with two local additions that are not committed: a run that sends N
CplDs with two data DWs back to back from an idle link and prints the framing errors of its first round, and
a queue of eight entries whose room check took its depth from a plusarg. Eight seeds (1 to 8) move the
SKP intervals and with them the symbol slot in which the run starts. The table gives the longest run that
passed at every seed and the first run length that lost a beat at some seed.

.. list-table::
   :header-rows: 1

   * - Entries
     - Longest run without loss
     - First loss
   * - 3
     - 5
     - 6 (all seeds)
   * - 4
     - 9
     - 10 (six of eight seeds)
   * - 5
     - 13
     - 14 (six of eight seeds)
   * - 6
     - 17
     - 18 (six of eight seeds)

Each entry adds four TLPs. Five entries meet the bound of ten with three TLPs to spare, and the queue was set
to five (``QUEUE_DEPTH``). The room check's counters now take their width from the depth.

After the change
----------------

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        20 of 20 items passed, 110 s
   completion storm: 7 framing errors, 3 rounds

.. list-table::
   :header-rows: 1

   * - Figure
     - Three entries
     - Five entries
   * - Completion storm, framing errors
     - 24
     - 7
   * - Completion storm, replay rounds
     - 7
     - 3

The bench ran through ``signoff run signoff/hydroid_rxtl.toml --only design,bench -j 2`` with the five-entry
queue and the non-posted credit check together. The runs at the bound and beyond it, the gate-level runs, the
mutants and the timing of the deeper queue were not run here.
