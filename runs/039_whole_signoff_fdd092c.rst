Run 39: whole sign-off of fdd092c, the layout of release 1.4
=============================================================

Commits 93a7f13 and fdd092c change the deskew stage (``rtl/lane_deskew.sv``) and nothing else in the
design, constraints or flow. Commits 67f42d4 and 092f479 add three bench runs to the extra bench, each
failing on release 1.3's RTL on seeds 1 to 8:

- ``skp_two_fast`` and ``skp_one_slow``: 60,000 cycles of MRds and CplDs with 8 ns of lane skew, SKP
  ordered sets of COM and two SKP symbols with the lanes 600 ppm fast, or COM and one SKP with them 600 ppm
  slow, so that the deskew stage sees sets of two symbols. The first half of the window moves each set's
  COM against the last one so that every distance modulo 4 comes, and the second half keeps one distance.
  Every TLP must be accepted, counter 28 must stay and ``STATUS[4]`` must read 1 in every read. Release
  1.3 reported a CplD after a set with status 7 (``TLP 409 (KIND_MRD, ...) reported with status 3``,
  ``STATUS reads 00000000, the lanes are not aligned``). A lane word of the last data symbol, COM, SKP and
  the first data symbol after the set packed the symbols behind the COM into the word it closed, and with
  three symbols of residue sent the first symbol after the set on in a word of its own.
- ``slip_fill``: K28.5 in place of a data symbol of a replayed CplD on the latest lane, 16 to 23 symbol
  times ahead of the SKP ordered set, with 8 ns of lane skew over nine settings of the lanes' word cuts, 73
  slips a run; seed 1 starts with -318 ppm and wire delays of 8.0, 7.5, 0 and 3.2 ns. The nine MRds behind
  the set must be accepted. On release 1.3 the earliest lane's queue overran while the lanes were still
  aligned and refused the word after its marker, and the lanes aligned on that set one word short.

Cause and change
----------------

93a7f13 closed each lane's word at every COM and put the symbols behind the COM in a word of their own,
both words entering the queue in one cycle, and let a full queue drop its oldest word. That passed the
three runs as they then stood, but the idle fill of up to three symbols at a COM costs more than a set of
two symbols gives back. A link partner that keeps the same distance between its sets then adds a symbol
to every lane a set until the queues overrun (25 sets at 600 ppm fast with sets of two SKP symbols, 49 at
600 ppm slow with sets of one). Commit 092f479 holds one distance over the second half of the two SKP runs,
and both fail on 93a7f13's RTL on seeds 1 to 4. Run 38, the whole sign-off of 93a7f13, was stopped during
its layout once that was found.

fdd092c closes the word ahead of each marker instead of at every COM, and fills at most two symbols of
idle while the lanes are aligned:

- A lane closes its word before a marker inside its lane word, or where a set ends the lane word. A stray
  COM sets no marker and leaves its lane's words as they are.
- Where the fill would be three symbols, the marker keeps its place, symbol 1 of its word, which is the
  same on every lane while the lanes carry the same data. From the initial search, and from an error symbol
  until the lanes next agree on a set, the fill is whatever the word needs, so that a lane that an error
  moved lines up at the next set.
- A queue word keeps marker bits for symbols 0 and 1. A search that ends on markers in symbol 1 sends idle
  in symbol 0, which holds data from ahead of the set. A form without that lost the first MRd behind the
  set in ``deskew_slip`` and ``slip_fill``, whose STP shared the aligning word with a symbol from before
  the slip.
- A full queue drops its oldest word while the lanes are aligned, as while they seek, and an overrun still
  loses the alignment and counts on counter 28.

Bench results on the RTL (the sign-off command's Verilator build of the bench):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3's RTL (97f3eb9)
     - 93a7f13
     - fdd092c
   * - ``skp_two_fast``, ``skp_one_slow``, seeds 1 to 8
     - fail on 8 of 8 each
     - fail on 4 of 4 each (seeds 1 to 4, held half)
     - pass on 8 of 8
   * - ``slip_fill``, seeds 1 to 8
     - fail on 8 of 8
     - pass on 8 of 8
     - pass on 8 of 8
   * - the nine earlier runs of the extra bench and the twelve sign-off runs, their own seeds
     - pass
     - pass
     - pass

A probe of the queue fill, outside the sign-off bench, read on fdd092c: 27 of 27 symbols in ``slip_fill``
on every seed, where the earliest lane's queue then drops its oldest words 6 to 23 times a run; 11 in
``skp_two_fast`` and ``skp_one_slow``; 21 after the lane restarts of ``ppm_slow`` and 15 in ``ppm_fast``,
as in run 25. In ``skp_two_fast`` every lane met lane words with data on both sides of a COM at each
residue from 0 to 3 (5 or 6 of them at a residue of three), and in ``skp_one_slow`` 2 at a residue of
three.

Sign-off
--------

A clean clone beside the specification's folder ran ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
with an empty environment and HOME (15:36 to 17:12, 5,759 s with synthesis, layout and the project's
checks). The sign-off command (signoff 1.6d) ended ``SIGNOFF PASS`` and renewed ``runs/signoff.csv``. The
project's clock report, which ``make signoff`` runs next, failed, and ``make signoff`` stopped there:

::

   PASS  slack        36 of 36 items passed, 777 s
   PASS  clocks       40 of 40 items passed, 1437 s
   PASS  bench        20 of 20 items passed, 1491 s
   PASS  coverage     3 of 3 items passed, 1682 s
   PASS  gatesim      24 of 24 items passed, 3180 s
   PASS  ir           2 of 2 items passed, 3326 s
   PASS  mutants      2 of 2 items passed, 3854 s
   PASS  drc          3 of 3 items passed, 5161 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hydroid_rxtl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   Clock trees, mode func, corner slow (ns)
   clock        sinks  macro pins insertion  limit   skew  limit   slew  limit  result
   core_clk     20736          18     2.712    3.0  0.614    0.6      -      -  FAIL
   core_clk earliest u_pending_store.u_high.u_macro/B_CLK, latest u_bank2.rdata[79]$_DFF_P_/CLK

The shift mode reads the same. The pending store's four SRAM clock pins have the earliest late arrival
(2.098 ns), the next are a header store SRAM (2.193 ns) and a write queue register (2.230 ns), and bank 2's
read data registers the latest (2.712 ns). No repair was made. A scratch layout of a later trial RTL (the fill of three started
only at an error symbol that can move a lane) read 0.395 ns on the flow's own parasitics, but 62.02% of
utilization, and was not taken further.

The other own checks ran by hand in the same clone on the same layout and sign-off's parasitics and
passed: ``GRAY BUS REPORT PASS`` (worst lane 0 write, 0.799 ns of delay and 0.362 ns of spread at slow),
``SPEF CONNECT PASS`` (130,867 nets, 0 with pins apart), ``XCHECK PASS`` (8,731 samples over 400 cycles)
and ``SCAN PASS: 13 chains``. The utilization goal read 61.853%. The mutant check caught 29 of 30 and 17 of
20, with survivors 27, 92, 94 and 103 as before. The equivalence item notes that 12 of 75,046 compare
points rest on 20,000 random cycles and not on a proof.

Run 38, the same command on a clean clone of 93a7f13, was stopped 14 minutes in, once the constant
distance showed that RTL to overrun the queues, and a CI run on 93a7f13 with it. Neither has figures.

Area
----

The utilization goal binds. By the outline script's count of the synthesized netlist, 93a7f13 came to
2,180,693 um2 and fdd092c to 2,175,977 um2, against 2,181,674 um2 for release 1.3. After the ECO the
scratch layouts read 61.80% for 93a7f13, 62.18% for a form of fdd092c with marker bits for every symbol,
61.84% for one with marker bits for symbols 0 and 1, and 61.85% for fdd092c, which adds the idle symbol 0
at the end of a search. The area recovery at a setup margin of 0.4 ns instead of 0.5 gave the same
61.85%. The differences come mostly from the buffers of design and timing repair (20,351 to 23,657), so
the share moves by about 0.2 points from one netlist to the next.

Figures before and after
------------------------

Timing is sign-off's, with extracted parasitics and 5% OCV; clock and Gray bus figures come from the
project's own reports on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37 (97f3eb9, release 1.3)
     - Run 39 (fdd092c)
   * - Cells after synthesis; by the sign-off count
     - 103,950; 96,600
     - 104,677; 96,350
   * - Utilization after the ECO (goal 62.0%)
     - 61.9993%
     - 61.853%
   * - Cell area
     - 2.530 mm2
     - 2.520 mm2
   * - Setup, ``func``, slow
     - +0.089 ns (``u_write_queue.drain_index[1]`` to ``bank_wreq_be[6]``)
     - +0.486 ns (``u_bank0.u_high.u_macro/A_DOUT[48]`` to ``u_bank0.rdata[112]``)
   * - Setup, ``shift``, slow
     - +1.257 ns
     - +1.307 ns
   * - Hold, ``func``, fast
     - +0.104 ns
     - +0.074 ns (``u_bank2.pin_data[15]`` into its SRAM)
   * - Hold, ``shift``, fast
     - +0.102 ns
     - +0.095 ns (``scan_in[3]`` to ``u_lane2.overflow_toggle_last``)
   * - Recovery, slow; removal, fast
     - +2.400 ns; +0.628 ns
     - +2.956 ns (``ring_rst_n``); +0.613 ns (lane 2's reset)
   * - ``core_clk`` insertion and skew, slow
     - 2.679 ns, 0.449 ns
     - 2.712 ns, 0.614 ns (fails the 0.6 ns limit)
   * - ``core_clk`` insertion and skew, fast
     - 1.270 ns, 0.252 ns
     - 1.284 ns, 0.257 ns
   * - ``rx_clkN`` insertion and skew, slow, worst
     - 2.035 ns, 0.356 ns (lane 2)
     - 1.774 ns (lane 2), 0.207 ns (lane 3)
   * - Gray bus delay and spread, slow, worst bus
     - 0.972 ns, 0.493 ns (lane 2 read)
     - 0.799 ns, 0.362 ns (lane 0 write)
   * - Power, ``workload`` at typical
     - 134.5 mW (clock network 33.2 mW)
     - 135.0 mW (clock network 33.8 mW)
   * - Static IR drop, VDD and VSS
     - 0.213%, 0.190%
     - 0.256%, 0.178%
   * - Wire length
     - 11.56 m
     - 11.55 m
   * - Last global route, edges over
     - 3 (one track each)
     - 2 (one track each)
   * - Routing, LVS, DRC
     - 0, clean, 0
     - 0 on 131,059 signal nets; clean; 0 with the kit's deck
   * - Coverage of lines and branches
     - 98.4%, 97.5% (97.8%, 96.5% by the twelve bench runs)
     - 98.6%, 97.7% (98.0%, 96.7% by the twelve bench runs)
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20
   * - Bench latency figures
     - 272 and 11 cycles
     - 272 and 11 cycles

Views, gate-level runs and other reports
----------------------------------------

- Release bars: ``signoff run signoff/hydroid_rxtl_layout.toml -D variant=eco --release -j 6`` in run 39's
  clone with the renewed ``runs/signoff.csv``, still running when this record was written.
- CI (``.ci/run`` with an empty HOME on a clean clone of fdd092c) passed in 2,097 s. Its floorplan check
  read 61.85% after the ECO, and its mutant check caught 29 of 30 and 17 of 20.
- In a scratch build folder whose synthesized netlist, ECO netlist and ECO DEF are byte for byte run
  39's: ``make gate-runs`` passed 48 of 48 runs on each netlist (the extra bench's twelve runs, four start
  states each, at most 62 s a run); ``make views`` ended ``VIEWS CHECK PASS`` (the models never more than
  2.6 ps optimistic, at the early clock-to-output of ``dll_seq_valid`` at slow); ``make density`` gave
  Activ 31.9%, GatPoly 19.7%, Metal1 to Metal5 28.8%, 15.7%, 20.8%, 20.6% and 15.8%, and TopMetal1
  13.1%; ``make doc-picture`` drew ``doc/layout.png``.
- Not run on this layout: ``make parasitics-compare`` and the placer draws 2 and 3.
- A scratch bench of the deskew stage alone (four lanes of symbols straight into ``lane_deskew``, outside
  the repository) showed the case listed in the README: with lane skews of 0, 7, 3 and 5 symbols and SKP
  ordered sets of COM and one SKP symbol 301 data symbols apart, so that every marker needs three symbols
  of idle, an error symbol 1 to 8 symbol times ahead of a set's COM on a later lane cost that set (one
  deskew error, the lanes aligned on the next set), and one 10 or more ahead did not. With the sets 302
  apart, so that two symbols of idle suffice, no error position cost a set.

