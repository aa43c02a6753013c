Design review
=============

Before design work the plan was read against the requirements, and concrete cases were worked through it
step by step to find faults it would let through. A second such reading of the plan followed. Each finding below was worked through a
concrete case, and the plan and the specification now carry its fix. The last column names the bench run, the
numbered flow run of the run records or the layout database that covers it. Run 8's placed database is the
placement under run 8's layout, and run 8's ECO layout is the routed database after its ECO stage. Figures of
the clock trees on the final layout come from run 9.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SSD answers the bridge's own configuration or register read with a CplD, which was dropped, so the
       bridge never enables the SSD.
     - high
     - Eight-entry receive mailbox for completions and messages of at most 2 DW, read over the ring. Larger
       ones and overflow are dropped and counted.
     - bench ``link_errors`` and ``ring``: a CplD and a message read back, mailbox overflow counted
   * - R2
     - On x4 a COM can sit in any symbol slot. Forcing it to slot 0 either adds pad symbols (a 600 ppm fast
       lane overflows after about 13,000 cycles) or loses the END of the TLP before it.
     - high
     - No word alignment. The packers drop and add SKP symbols in any slot and the deskew stage finds COM in
       any slot.
     - bench ``ppm_fast``, ``ppm_slow`` and ``skp_word_edge`` (every SKP ordered set split across two of
       lane 0's words)
   * - R3
     - Splitting "up to the next 64-byte boundary, capped by the payload limit" never exceeds 64 bytes, so a
       4 KB read takes 320 cycles, not 272.
     - high
     - length = min(remaining, floor((address + limit) / 64) x 64 - address).
     - bench ``workload`` (figure ``read4k_cycles``) and ``ordering`` (unaligned splits at 128 and 256)
   * - R4
     - Two write-queue slots give 2 PH and 32 PD credits, which with a flow-control loop of about 90 cycles
       sustains about half the link's write rate.
     - medium
     - Kept. No requirement asks for line rate and a larger queue does not fit the write path's 13,000 cells.
       The rate is measured and stated.
     - bench ``workload`` (figure ``posted_bytes_per_cycle``)
   * - R5
     - The first header left at cycle 10 with its data at 12, a gap inside a TLP, and a 4 KB read took 273
       cycles.
     - low
     - A header leaves only when its first data beat can follow in the next cycle.
     - bench ``workload`` (figure ``first_header_cycles``) and the no-gap check of the completion checker
   * - R6
     - Two DLLPs can end in one 16-symbol cycle but the port carries one.
     - low
     - Four-entry DLLP queue with an overflow count.
     - bench ``link_errors``: DLLP pairs in one cycle
   * - R7
     - With a toggle handshake, a core reset alone replays the ring's last write, and a ring reset alone
       repeats or tears an access.
     - high
     - Each side sees the other's reset through a synchronizer; held data is not reset; the ring node
       answers busy while the core is in reset. Second review case 5 refines the reload rule.
     - bench ``resets``: each reset alone in every cycle of a ring transfer
   * - R8
     - A core reset alone cleared the expected sequence number while the link stayed up, so traffic never
       resumed.
     - high
     - A core reset is a link-down event and the link partner restarts at sequence number 0.
     - bench ``resets``: core reset in mid-traffic, then traffic resumes intact
   * - R9
     - An asynchronous reset edge on the registers driving a macro, inside its setup and hold window, tears a
       buffer write or writes another row.
     - medium
     - Every core register takes a reset whose assertion is synchronized; address, data and mask registers
       at the macro pins are not reset.
     - bench ``resets``: core reset in 30 successive cycles of a buffer write, each line all old or all
       new, contents checked. Passes on the RTL and, in the sign-off command's gatesim check, on the
       synthesized and the final netlist (24 of 24 items in run 9, after the bench fix of commit f4e672b)
   * - R10
     - A TLP with a good LCRC but a bad length, an oversized payload, a 4 KB crossing or EP set acted as a good
       request, and a read that overran its window returned another stream's data.
     - medium
     - Malformed and poisoned verdicts drop, count and report; a read that leaves its window gets UR.
     - bench ``link_errors``
   * - R11
     - The tracker and write-queue regions held 83% and 112% of their area in cells, because the cell estimate
       leaves out about 15,000 flops.
     - high
     - Cells planned at about 2.3 mm2 after tree and repair; core and regions sized from flop counts.
     - run 3: 59% utilization, floorplan check passed. Run 8's placed database: floorplan check passes, 2.31
       mm2 of cells, 58.8% of the core with the macros, lane fences at 51%, port fences at 47 to 50%. Run 8's
       ECO layout: 2.55 mm2 of cells, 62.4%
   * - R12
     - Bank 0's channel had one exit for about 455 nets against 476 tracks.
     - high
     - The channel holds only the macro-pin registers; the arbiter sits in the corridor.
     - run 3: overflow 52, tightest gcell 115% in corridor A at bank 0's port fence. Run 8's layout:
       overflow 241, four gcells there 1 or 2 tracks over in the final congestion report, no router
       violation
   * - R13
     - The locked cell ceiling lets synthesis pass at up to 300,000 cells, beyond the one-level capacity of
       about 150,000.
     - medium
     - No change to the ceiling. The planned size is held by the cell count at the first synthesis, with
       ``TRACKER_ENTRIES`` set nearest to 100,000 cells.
     - run 1c: cell count. Runs 6 and 8: the size check passed at 92,859 logic cells
   * - R14
     - A facing pair is 482.68 um tall in a 482 um band, so the outer macros left the core.
     - low
     - Bands of 483 um and spaces of 785 um with halos; the later floorplan change made the bands 543 um
       (review of the floorplan change below).
     - run 3 and run 8's placed database: floorplan check (macros inside the core and the 543 um bands,
       10 um keep-outs clear). Runs 6 and 8: the macros and placement checks passed
   * - R15
     - The clock budget gave the trunk 1.5 ns and the local tree 1.2 ns, which five levels at fanout 8 cannot
       meet; the macro hold figures were wrong.
     - low
     - Trunk 0.8 ns, local tree 1.9 ns; macro hold 1.05 ns at slow and 0.41 ns at fast.
     - clock report of run 9 with sign-off's parasitics: ``core_clk`` insertion 2.710 ns, skew 0.466 ns at
       slow (pass). The trunk reaches its tap's output at 0.886 ns with derates, somewhat over its 0.8 ns,
       and the trees below take at most 1.824 ns.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Posted credits returned as lines drain: messages and dropped writes never return theirs, so writes stop
       for good, and an unaligned 256-byte write drains 17 lines for 16 credits, so the surplus grows until
       the sender's modulo-4096 check fails.
     - high
     - Every posted TLP that consumed credits returns exactly one header credit and ceil(payload / 16 bytes)
       data credits, a stored one when its slot frees, every other one at once.
     - bench: every run compares the posted credits taken and returned; ``review`` mixes unaligned
       256-byte writes, messages, dropped, malformed and poisoned writes (passes)
   * - S2
     - A replayed write needs no credit. Arriving while both slots are full, it overwrote an accepted write.
     - high
     - A TLP that arrives with no free slot is never written. The framer still reports it.
     - bench ``review``: a replay arriving while both slots are full leaves the buffer unchanged (passes)
   * - S3
     - A core reset abandons AXI bursts that the buffer manager still has open.
     - medium
     - ``core_rst_n`` is the AXI interface's reset, as AXI4 requires one reset for both sides. The
       integration notes require the buffer manager to be reset with it.
     - specification rule; bench ``resets`` resets its AXI manager with the core
   * - S4
     - Asynchronous reset of the logic feeding the bank-port registers can change their inputs inside the
       setup window and write a wrong line.
     - medium
     - Every ``core_clk`` register resets synchronously; only the port handshakes are gated by the
       asynchronous reset.
     - bench ``resets``: core reset in 30 successive cycles of a buffer write, each line all old or all
       new. Passes on the RTL and on both netlists in the sign-off command's gatesim check (24 of 24
       items in run 9, after commit f4e672b)
   * - S5
     - Both ring handshake flops copy each other during reset, so a pulse circulates and causes a false
       access.
     - high
     - Only the side in reset reloads its flop; the other holds and starts no access; both clear when both
       are in reset.
     - bench ``resets``: ring reset and core reset in every cycle of a ring transfer
   * - S6
     - The write fence stamp has room for about 3 bits and wraps while a read waits, which can hang the read.
     - high
     - A read waits only while its stamp lies after the committed count and up to the received count, modulo
       16. Once passed, the fence stays passed in the tracker entry.
     - tracker pipeline model (counterexample without the sticky flag); bench ``review``: a read completes
       after 24 later writes commit while it waits (passes)

Review of the floorplan change
------------------------------

The floorplan changed after the first placements (bands of 543 um, a port fence east of each bank pair,
fences that take their gates, corridors under a partial blockage, an east strip). The change was read
against the requirements and the plan in the same way, with concrete cases worked through it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - Exclusive lane and channel fences admit only their members, so the lane clock trees (about 90 buffers
       a lane), the PIPE hold delay cells and the channels' clock leaves must sit outside and reach back in.
     - medium
     - In for ``core_clk``, the channels and the hold cells, partly for the lane clocks. ``flow/cts.tcl``
       builds a ``core_clk`` tree of member buffers in every fence, so one ``core_clk`` wire enters each,
       and drives each bank's SRAM clock pins from buffers in its channel. A leaf net that still reaches
       into a fence from outside ends on one entry buffer inside it. ``flow/fence_buffers.tcl`` adds
       every buffer, delay and tie cell that serves one fence to it. The tree step also adds each lane
       clock buffer whose loads all lie in one lane fence to that fence (commit bcc0d3f).
     - run 8's ECO layout: of each ``rx_clkN`` tree, 276 to 314 buffers and all 16 clock gates lie in the lane
       fence and 37 to 68 buffers outside it, and 21 to 26 of its nets cross the fence edge. Every PIPE delay
       cell lies in its lane fence. Clock report on run 8's layout with sign-off's parasitics: ``rx_clk0`` to
       ``rx_clk3`` insertion at most 2.270 ns, skew up to 0.536 ns on ``rx_clk2`` (fail). Run 8's lane skew
       trim took ``rx_clk2`` from 0.507 to 0.339 ns in the flow's own extraction. Clock report of run 9:
       insertion at most 2.270 ns, skew at most 0.369 ns (pass). Run 12, trial 5: every cell of each lane
       tree in its lane fence (168 to 258 a lane), none outside. Run 13: ``rx_clkN`` insertion at most
       1.930 ns, skew at most 0.282 ns at slow (flow's extraction)
   * - F2
     - The port fences of banks 0, 2 and 3 lie inside the corridors' 30% partial blockage, while their
       multiplexers need 30 to 46% of the fence.
     - medium
     - In. Each port fence stands beside its inner macro and the corridor's partial blockage starts at
       the fence's east edge, so the fence lies outside it (``flow/macros.tcl``).
     - run 8's placed database: floorplan check, every port cell inside its fence, fences at 47 to 50%.
       Run 8's ECO layout: 49 to 51%, every port cell inside
   * - F3
     - The centre band must hold its logic at about 69 to 72% density, not the 62% of the core, and the plan
       does not derive it.
     - low
     - In the plan (Floorplan). The band came out below the core's density, not above it, at 55.2%
       placed against 58.8% for the core and 60.9% against 62.4% after the ECO, because the macro bands
       hold 0.49 mm2 of the placed cells. The count takes standard cells whose centre lies in the band, fill
       excluded, over the band less the macro halos that reach into it.
     - run 8's placed database and ECO layout. Run 3: overflow 52. Run 8: overflow 241, no router
       violation
   * - F4
     - Four lane fences of 261 um exceed the 1,042.6 um centre band by 1.4 um.
     - low
     - In. ``flow/floorplan.tcl`` makes each lane fence a quarter of the centre band, 260.54 um of its
       1,042.14 um, so the four fences fill it exactly. They are 522.7 to 524.6 um wide.
     - run 8's placed database: fence boxes, floorplan check (lane fences at the west edge, every lane
       cell inside)
   * - F5
     - Gates that read ``core_srst_n`` or a PIPE pin fall outside a lane by the membership rule.
     - low
     - In. Reset synchronizers and nets of more than 32 pins are not followed by the rule
       (``flow/floorplan.tcl``). A PIPE pin gives a gate no owner, so the gate joins the lane of the
       registers around it, and the buffers and delay cells on PIPE nets join it after repair.
     - run 8's ECO layout: all 164 gates fed from PIPE pins, and every buffer and delay cell on those
       nets, lie in their lane's fence. Run 8's final congestion report: no gcell over capacity at the
       lane fences' east edges
   * - F6
     - The plan's "785 um with its halo" describes a halo of at most 0.26 um, and the header store's macros
       stand 2 um apart.
     - low
     - In the plan (Floorplan). A pair takes 785 by 543 um of its band, and the 10 um halo comes on top,
       beside the pair and 9.68 um into the centre band. The header store's 2 um gap lies inside both
       halos.
     - run 8's placed database: floorplan check (10 um keep-outs clear, a blockage for every macro). Run
       8's ECO layout: no cell in the header store's gap
   * - F7
     - The plan says every bank's wires leave at the channel's east end, and also that bank 3's read data
       leaves at both ends.
     - low
     - In the plan (Floorplan). Most wires leave at the east end and some at the west end. The
       capacity figure holds either way.
     - run 8's ECO layout: nets of each channel by the side of their outside pins. Run 8: no router
       violation
   * - F8
     - The AXI output flops are the farthest clock sinks, which leaves about 0.9 ns for clock to output and
       the route to the north pins within the 4.0 ns budget.
     - low
     - None needed. The north port paths meet on the routed design with 0.962 ns of setup to spare, so the
       AXI output registers were not tied to the pins. The worst path starts at the last stage of the core
       reset synchronizer, not at an AXI register.
     - sign-off slack on run 8's ECO layout: output setup in ``func`` at slow +0.962 ns
       (``u_core_reset.stage3`` to ``axi_awready``), output hold +0.647 ns at slow. The last gates before
       the AXI outputs lie up to 510 um from their pins (median 256 um) in run 8's ECO layout

Closure review
--------------

After the whole sign-off of run 20, its records, the README and the plan were read again for margins that
the flow does not see for itself and for behaviour that no document fixes. The findings and what settled
them are below. The RTL changes came first (commits 77b0c0f and c169dfc), so that one layout, run 26's,
closes them all.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - Routing rested on one placer draw. Five of six draws left 1 to 4 tracks over the adjusted capacity
       after the global-route step's repairs, and only the default had been routed in detail.
     - medium
     - None needed in the floorplan. Other draws were taken through detailed routing and the ECO stage.
     - run 24: draws 2 to 6 of the run 20 flow, 0 router violations each. Run 27: draws 2 and 3 of run 26's
       commit, 0 router violations from 4 and 3 tracks, and the default from 7, each passing sign-off's
       routing and slack checks
   * - C2
     - The flow's parasitics were kinder than sign-off's: ``core_clk`` insertion 2.413 ns against 2.746 ns at
       slow, so trees and repairs were built against figures about 14% low.
     - high
     - The platform's wire settings gave the vias a tenth of the kit's resistance. ``flow/parasitics.tcl``
       sets the kit's values and sign-off's corner scaling in every stage and in the ECO.
     - run 22: resistance 0.996 and capacitance 1.011 of sign-off's over all nets. Run 26: the table of
       flow against sign-off on the signed-off layout (``runs/026_whole_signoff_8d8fe36.rst``)
   * - C3
     - The non-posted credits advertised, and what a full pending store does with one more request, were
       stated nowhere, so a surviving mutant had no specified outcome to test.
     - medium
     - 127 non-posted header credits, returned when the tracker takes a read. A request beyond them is the
       partner's error: dropped, counted in ``np_overrun`` and reported, never written over an entry
       (``doc/interface.rst``, Credits).
     - bench ``review``: the store and the tracker filled to the credit, then one request more.
       Run 26's bench and gate-level runs
   * - C4
     - The deskew queue's margin after a lane restart at -600 ppm was about one symbol.
     - medium
     - Six words a lane in place of four (27 symbols). The plan states the margin of 6 symbols.
     - run 25: ``ppm_slow`` and ``ppm_fast`` restart one lane at each symbol phase of the next SKP ordered
       set, 8 ns of skew, the longest SKP interval, peak fill 21 of 27 symbols
   * - C5
     - A burst of received completions overflowed the framer's beat queue, so well-formed TLPs were reported
       as framing errors.
     - medium
     - The interface bounds a run to ten back-to-back TLPs of 4k + 1 DWs (eight completions and two
       posted writes), and the beat queue has five entries for it. Beyond the bound a TLP is reported as a
       framing error and replayed.
     - run 23, bench ``link_errors``: the bounded run from each symbol time with no framing error, and 32
       completions beyond it, replayed until every one is accepted
   * - C6
     - Five mutants survived: lane 0's reset released one cycle early, an extra empty last beat, one that
       appeared equivalent, and the control mutants on ``entry_ready`` and on an unsupported read's split
       length.
     - medium
     - The interface states when the first word after a lane reset is taken. Three mutants are proved
       equivalent at the ports of their module (``make proofs``). The extra empty last beat is caught by
       a run of 17 completions with an overlong malformed one in its middle. The framer mutant that
       survived run 26 (``delivered`` in ``entry_b_sop``) is proved equivalent at the front end's
       outputs in two parts, the framer alone and then the decoder with the write queue under the
       framer's proved relation.
     - bench ``resets`` (first word at edge 10 to 12 of ``rx_clkN``) and ``link_errors`` (report times
       against the beat rule, and the run with the malformed completion, seen to fail with the mutant).
       SBY proofs on z3 and yices, each miter seen to fail on a change that reaches its outputs
       (``make proofs``, 27 minutes). Run 26's mutant check
   * - C7
     - The mutant check was not in CI.
     - low
     - ``make ci`` ends with the mutant check.
     - CI on a clean clone (``README.rst``, Building and testing)
   * - C8
     - This document spoke of reviewers, where it should say what was done.
     - low
     - It now says what was done, which is that the plan was read against the requirements.
     - this document
