Run 25: deskew queue after a lane restart at the specification's corner
=========================================================================

The known weaknesses listed a deskew margin of about one symbol after a lane restart at -600 ppm. Run 25
adds a directed case to the bench at the worst combination that the specification allows and measures the
deskew queue's fill there. One lane is restarted through its ``rx_rst_nN`` while the other three run, the
lanes are 600 ppm off ``core_clk`` with 8 ns of skew, SKP ordered sets come at the longest interval, and the
first SKP ordered set after the restart starts in each of the four symbol times.

Bench case
----------

The ``ppm_fast`` and ``ppm_slow`` runs keep their 40,000 cycles of traffic and then restart lanes twelve
times. For each symbol time of the next SKP ordered set's COM, the latest lane (8.5 ns) is restarted once
with a word of extra wire delay and once without, and the earliest lane (0.5 ns) once without. The extra
word tests the margin at the ports: with less than a word to spare, the queue overruns. The link partner
sends the SKP ordered sets 1,535 to 1,538 symbol times apart, the longest intervals that put the COM in the
chosen symbol time, and the run fails when the set before realignment came sooner. Each restart passes
when the status register shows the lanes aligned after the first SKP ordered set and again after the
second, the deskew error counter stays at 0, and the TLPs sent afterwards are accepted and match the
reference model. At the end the lane overflow, underflow, decode error and deskew counters must be 0.
Because the lanes drift against ``core_clk`` by 4.8 ps a cycle, the twelve restarts also meet different
phases of the lane clocks against ``core_clk``.

The sign-off bench must not reach inside the design, so it has no fill figure of its own. The fill was read
by ``tb/deskew_probe.sv``, which binds to ``lane_deskew`` and prints the peak of the largest lane's
queue and residue after each restart, in a separate build of the same bench. That build is the sign-off
bench's Verilator command with the probe file added to the end, run with ``+test=ppm_slow`` or
``+test=ppm_fast`` and ``+seed=1`` to ``+seed=20``. The seed sets the lane phases.

Cause
-----

A restarted lane's elastic buffer starts reading once it holds six words, about 36 symbols in truth, while
at -600 ppm the running lanes sit near the low end of their band (about 30 symbols), since they only
insert SKP symbols. The restarted lane therefore trails by the fill difference on top of the 8 ns of skew,
and while the search waits for its marker the other lanes keep every symbol after theirs. With four words a
lane the queue holds 19 symbols (four words and three symbols of residue), and the lanes needed up to 21.
With the old queue, ``ppm_slow`` at seed 1 failed two of its twelve restarts, one of them without the extra
word::

   BENCH FAIL bench: lane 0 restarted with 4 symbols of extra delay, COM in slot 1: not aligned at the next SKP ordered set
   BENCH FAIL bench: lane 0 restarted with 4 symbols of extra delay, COM in slot 1: 1 deskew errors
   BENCH FAIL bench: lane 0 restarted with 0 symbols of extra delay, COM in slot 2: not aligned at the next SKP ordered set
   BENCH FAIL bench: lane 0 restarted with 0 symbols of extra delay, COM in slot 2: 1 deskew errors

An earlier form of the case with eight restarts and no extra word overflowed at seeds 4 and 11 of 1 to 12.

Fix
---

The deskew queue is six words a lane (``QUEUE_WORDS`` in ``lane_deskew.sv``), which holds 27 symbols. The
pointers wrap at six. At +600 ppm the running lanes sit near the top of their band, close to a restarted
lane's fill, and the worst case there (the earliest lane's restart) stays inside the old depth.

.. list-table::
   :header-rows: 1

   * - Case
     - Four words (19 symbols), seed 1
     - Six words (27 symbols), seeds 1 to 20
   * - -600 ppm, restart at the corner
     - overflows in 1 of 8 restarts
     - peak 21, margin 6 symbols
   * - -600 ppm, restart with a word of extra delay
     - overflows in 1 of 4 restarts
     - peak 25, 2 symbols to spare
   * - +600 ppm, restart at the corner
     - passes
     - peak 16, margin 11 symbols
   * - +600 ppm, restart with a word of extra delay
     - passes
     - peak 11

A trial with eight words (seeds 1 to 24, no extra word) gave the same peak of 21 at -600 ppm and 17 at
+600 ppm, so 21 is the lanes' need and not a limit of the queue.

Not run
-------

The sign-off command's design and bench checks ran on the new RTL and bench (``signoff run
signoff/hydroid_rxtl.toml --only design,bench -j 2``). Synthesis, layout, the gate-level runs, coverage,
mutants and the whole sign-off were not run on the new queue. The change adds 2 x 40 bits a lane, 320 flops
in all, so the cell count, the layout and the record in ``signoff.csv`` change with the next whole run. The
phase of the lane clocks against ``core_clk`` is swept by drift, not set, and the margin rests on the
phases that twenty seeds and twelve restarts a run reached.
