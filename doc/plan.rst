hydroid_rxtl plan
=================

hydroid_rxtl is the PCIe Gen2 x4 root-port receive path and inbound-request servicer of the USB-to-NVMe
bridge, built in IHP SG13G2 at a 125 MHz core clock. The SSD's memory writes land in a 32 KB data buffer, its
memory reads are answered with completions to the transmit layer, and the USB side reaches the same buffer
through a 128-bit AXI4 subordinate port. The block is one flat level of about 100,000 cells and 13 SRAM
macros. What the ports and registers show is specified in ``doc/interface.rst``; this page is the
specification of how the block is built, with its floorplan and clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
     - Planned cells
   * - Lane front, x4
     - ``rx_lane``
     - ``rx_clkN`` write, ``core_clk`` read
     - 12,000 with deskew
   * - Deskew
     - ``lane_deskew``
     - ``core_clk``
     - (in lane front)
   * - Framer
     - ``tlp_framer``
     - ``core_clk``
     - 9,000
   * - Decoder
     - ``req_decoder``
     - ``core_clk``
     - 7,000
   * - Read tracker and pending store
     - ``read_tracker``, ``pending_store``
     - ``core_clk``
     - 45,000 at 32 entries
   * - Completion builder and header store
     - ``cpl_builder``, ``header_store``
     - ``core_clk``
     - 12,000
   * - Write path and bank ports
     - ``write_queue``, ``bank_port`` x4
     - ``core_clk``
     - 13,000
   * - AXI port
     - ``axi_port``
     - ``core_clk``
     - about 4,000
   * - Ring and registers
     - ``ring_node``, ``reg_file``
     - ``ring_clk``, ``core_clk``
     - about 2,500 plus the mailbox

Wrappers hold every kit cell that the RTL names: ``sram_sp_512x64`` and ``sram_tp_256x32`` for the macros,
``sync_cell`` (two flops) and ``reset_sync``. ``TRACKER_ENTRIES`` (32 planned, 8 to 40 accepted) is the one
parameter, and is set at the first synthesis to bring the block nearest 100,000 cells.

Data flow
---------

Each lane's elastic buffer is 16 words of four 9-bit symbols, written on ``rx_clkN`` and read on
``core_clk``, with its fill held near half. A COM can arrive in any of the four symbol slots, because TLP and
DLLP lengths move the ordered sets around, so nothing relies on word alignment. The write side drops SKP
symbols of a SKP ordered set while the buffer is more than half full, and the read side inserts them while it
is less than half full, in whatever slot they sit. Each side keeps up to three symbols of residue in a packer,
so both pointers count whole words, step by at most one a cycle and cross as Gray codes.

At 600 ppm a lane gains or loses one symbol every 1,667 symbol times, while the link partner sends a SKP
ordered set every 1,180 to 1,538 symbol times, so every slip is absorbed at the next ordered set with the
buffer never more than two words off half. Overflow and underflow are counted, never silent.

The deskew stage removes ordered sets symbol by symbol, aligns the four lanes on the COM of TS1, TS2 and SKP
ordered sets, absorbs up to 8 ns (one word) of lane skew plus the buffers' slips, and hands 16 symbols a
cycle to the framer. A lane's word that arrives without valid enters its buffer as four error symbols, so
a damaged or lost word never changes the lane's symbol count, and an error symbol leaves the alignment as
it is. Each lane closes its deskew word with idle symbols ahead of its marker, the first data symbol
after a set, so that the marker starts a word on every lane, where that takes up to two idle symbols. A
marker that would need three keeps its place in the word, which is the same on every lane while the lanes
carry the same data, and after an error symbol, until the lanes next agree on a set, three are filled too,
so that the next set lines up a lane that the error moved. An error symbol that reaches the lanes on both
sides of such a marker costs that set. When the markers
at the queue heads disagree, each lane drops its words up to its first marked one and holds it until every
lane holds one. The markers of the first set that every lane received whole then line the lanes up again,
even when they were queued before the disagreement was seen, and no word that the lanes queued ahead of
the slip is dropped. A TS1 or TS2 marks only when its ten identifier symbols are whole, so that a COM in
place of a data symbol, after which its lane takes 16 symbols as a set, sets no marker. Electrical idle on
every lane drops the alignment once the buffers have run dry, and the training sets or the SKP ordered set
of an L0s exit align the lanes again.

Each lane's deskew queue holds six words and up to three symbols of residue, 27 symbols in all. A
marker stands in symbol 0 or 1 of its word, so a queue word keeps two marker bits. The idle fill is held to
two symbols because a SKP ordered set of COM and one SKP symbol, which a link partner that sends two leaves
after an elastic buffer's drop, gives back only two symbol times. A fill of three at every such set would
add a symbol a set, so a partner that keeps one distance between its sets would overrun the queues within
a few dozen sets. The fill of three after an error symbol lasts one or two sets. Five symbols ahead of a set
that ends the lane word then make two words in one cycle, which enter the queue at neighbouring entries,
one even and one odd, so that each entry keeps a single source.

The deepest need after a lane restart comes at -600 ppm. The running lanes then sit near the low end of
their buffers' band, because they only insert SKP symbols, while the restarted lane starts reading at six
words and trails them by the difference on top of the skew. Until its marker arrives the other lanes keep
every symbol after theirs. With 8 ns of skew and SKP ordered sets at the longest interval they held up to
21 symbols (run 25, and again on the RTL of commit fdd092c, bench ``ppm_slow`` with the probe), so the
margin is 6 symbols. At +600 ppm the peak was 15 (16 in run 25). The bench restarts the latest lane with a word of extra
delay as well, which overflows a queue with less than a word to spare.

A COM in place of a data symbol costs its lane 16 symbols, and the lane delivers no word for four cycles.
The lanes stay aligned until the slipped lane's marker reaches its queue head, so the other lanes' queues
grow by four words on top of the skew. At 8 ns of skew that fills the earliest lane's queue to its 27
symbols (bench ``slip_fill``, which sweeps the lanes' word phases and the symbol time of the COM, with the
probe), and the queue then drops its oldest word for each new one. Those words lie ahead of the next
ordered set, whose markers arrive after the slip, so the lanes align on that set.

On x4 every packet starts on lane 0, so a packet starts in one of four symbol times of a 16-symbol word.
The framer realigns each TLP so its header starts in DW0, checks LCRC and the DLLP CRC, keeps the next
expected sequence number, and reports every TLP on ``dll_seq_*`` in the cycle its last beat leaves.

The framer's output carries one beat a cycle, while back-to-back TLPs of 4n + 1 DWs arrive slightly faster
than that (a 5-DW TLP takes 7 DW times on the link and two beats out), so each such TLP gains a quarter of a
beat. A five-entry beat queue absorbs the difference. Writes are held back by the posted credits (two per
flow-control loop) and a read takes one beat, but completions are not limited by credits. They answer only
the bridge's own configuration and register reads, and the bridge keeps at most eight of those outstanding,
because the receive mailbox holds eight entries. The longest run to take is therefore ten 5-DW TLPs, eight
completions and two posted writes, which gain two and a half beats. One entry is the output register and one
is kept for the eop beat of the TLP in progress, so three entries are left for the gain. A run of 5-DW
completions from an idle link passed without loss up to 13 TLPs with five entries, 9 with four and 17 with
six, while the three entries of the first design lost the 6th (run 23). A TLP that finds no room for a data beat is
reported as a framing error and the link partner replays it, so a longer run loses only link time.

The framer also keeps the non-posted header credits. The link layer advertises 127, the most that PCIe flow
control allows, and a read's credit comes back when the tracker takes it from the pending store, so a link
partner that keeps to the credits never has more than 127 reads in the 256-entry store. The count is checked
as a TLP's eop beat enters the output register, where its sequence report is made: a non-posted request that
finds 127 credits outstanding is reported with the malformed code, marked as a receiver overflow for the
decoder, which drops it without returning a credit, and counted. The check covers the cycle's own credit
return, so the count at the port is exact. The pending store keeps its own refusal of a push while full.

The decoder matches the address against the eight windows in one cycle and translates it in the next. Writes
stream into the write queue as buffer lines, realigned and byte-swapped into the buffer's little-endian order.
Reads become 64-bit descriptors in the pending store, a 256-entry queue in two 256x32 macros with a bypass
when empty.

The write queue holds two full-payload TLPs (2 x 17 lines of 128 bits with byte enables) and releases a TLP to
the banks only after the framer's verdict, so a bad TLP never changes the buffer. The decoder counts the
writes it commits to the queue and stamps each read with that count (4 bits); the queue counts the writes it
has drained. A read waits only while its stamp lies after the drained count and up to the received count,
modulo 16, and once passed the fence stays passed in its tracker entry. At most two writes are ever
undrained, so a stale stamp can delay a read by at most the drain of two writes and never hangs it.

The tracker loads a descriptor into one of ``TRACKER_ENTRIES`` entries. Each entry precomputes its next
completion one cycle after it changes, ending at the last 64-byte boundary within the payload limit or at the
end of the read. In one cycle the grant picks one eligible entry among all entries by rotating priority,
pushes its descriptor into the header store and loads its precomputed next state. An entry granted in one
cycle is ineligible in the next. An entry is eligible only when the header store has room and its fence has
passed, so completions of one tag leave in address order while tags interleave.

The header store is a 256-entry queue of 96-bit completion descriptors in three 256x32 macros. The builder
sends one header beat and then one beat per 16 bytes, realigning data to the completion's first DW. It
prefetches the next descriptor and issues bank reads three cycles ahead into a four-entry output queue, and
sends a header only when its first data beat can follow in the next cycle. Back-to-back 256-byte completions
therefore leave with no bubble, and a 4 KB read leaves in 16 x 17 = 272 cycles.

Read latency
------------

Cycles count from the cycle in which the read's last beat leaves the framer, which is also the cycle of its
``dll_seq_valid`` report. The first completion header must be on ``cpl_valid`` within 13 cycles on an idle
block.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - framer output register, sequence report
   * - 1, 2
     - decoder: window match, then translation
   * - 3
     - pending store bypass
   * - 4, 5
     - tracker: entry load, then precompute
   * - 6
     - grant
   * - 7
     - header store bypass
   * - 8
     - builder: descriptor register, first bank read issued
   * - 9, 10
     - bank-port register, macro access and capture
   * - 11
     - ``cpl_valid`` with the header beat
   * - 12
     - first data beat

Two cycles remain for stages that placement may call for.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Slow read access
   * - Data buffer, four 128-bit banks of 512 lines
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - 784.48 x 191.34
     - 6.42 ns
   * - Completion headers, 256 x 96
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 3
     - 702.83 x 136.97
     - 5.26 ns
   * - Pending reads, 256 x 64
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - 702.83 x 136.97
     - 5.26 ns

The macros cover 1.68 mm2. Buffer byte address ``a[14:0]`` selects bank ``a[5:4]`` and row ``a[14:6]``, and
the two macros of a bank hold bytes 0 to 7 and 8 to 15 of a line, so consecutive lines rotate through the
banks and a sequential completion never meets itself at a bank. Partial writes use the bit mask.

Each bank takes one access a cycle, granted in the order builder read, write queue, AXI, with AXI promoted
above the write queue after 16 cycles of waiting. The builder always wins, so a completion never stalls at a
bank; the write queue and the AXI port wait at most a few cycles, because a sequential completion visits a
bank one cycle in four. Because the read access takes 6.42 ns of the 8 ns period, read data is registered at
the macro pins with no logic in front, and every macro input is driven from a bank-port register. Those
registers never change on an asynchronous reset edge: their enables reset synchronously, and address, data
and mask are not reset, so a write in flight at a reset either completes or never starts. ``A_DLY`` is tied to
1, the BIST pins are held off, and the memory enables are low in scan shift.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Tree
   * - ``core_clk``
     - PHY PCLK, south-west corner
     - 8 ns (40 in shift)
     - Scripted trunk from the corner to the die centre on Metal4 and Metal5 with a double-width rule, taps
       feeding the tree builder. Insertion at most 3.0 ns, skew at most 0.6 ns over every sink, macro clock
       pins included.
   * - ``rx_clkN``
     - PHY, beside lane N
     - 8 ns (40 in shift)
     - Local tree inside lane N's region. Insertion at most 2.7 ns, skew at most 0.5 ns.
   * - ``ring_clk``
     - ring, south
     - 40 ns
     - Small tree in the south-west.

Setup uncertainty is 240 ps (1 ns on ``ring_clk``) and hold uncertainty 50 ps. Setup is timed at the slow
corner (1.08 V, 125 C) with 5% OCV, hold at slow and fast, in both modes.

The farthest ``core_clk`` sinks, the AXI flops and header macros in the north-east, lie about 4.7 mm of
Manhattan distance from the root. About 15,000 sinks at the kit's fanout limit of 8 need five levels below
each tap (8 to the fifth is 32,768), so the budget is 0.8 ns for the trunk and 1.9 ns for the local tree, which
leaves 0.3 ns under the 3.0 ns limit. PIPE data changes 1.0 ns after ``rx_clkN`` at the pin, so the lane trees
are kept short (about 1 ns) and the lane inputs get hold delay where the fast corner asks for it.

The trunk is three strong buffers from the corner to a single tap at the die centre, because trees balanced
under several taps each (an H-tree of eight) left 1.3 ns of skew between them. Every fence (lane, bank
channel, port) gets its own small tree below the tap, so one clock wire enters each fence, and the trees
behind clock gates are built first so the upper levels see their delay. A bank's SRAM clock pins hang one
level above its registers' leaves, which clocks them a little early: that eases hold at the macro inputs and
lengthens the 6.42 ns read path. The header and pending store SRAMs lie in no fence, and the tree builder
clocked them up to 0.4 ns early, which pushed the skew over its limit; each of their clock pins gets up to
three small buffers until it is no earlier than the earliest register. Repair and hold buffers join the fence
of their source and loads at every stage, so that the hold chains at the SRAM inputs stay in the channels.
The buffers of a lane clock's tree join its lane fence in the same way where they serve only that lane. In
run 8's ECO layout 37 to 68 buffers of each lane tree remained outside the fence; since the tree step adds
every lane clock buffer whose loads lie in one fence to it, none does (run 12).

Crossings
---------

Eight Gray buses cross: for each lane, the write pointer into ``core_clk`` and the read pointer into
``rx_clkN``. Each bus's launch register and first synchronizer stage are placed together at the east edge of
its lane region. The constraints bound each bus with ``set_max_delay 6.0 -ignore_clock_latency`` and remove
its hold check, and a script reports each bus's arrival spread (at most 1.0 ns) and delay (at most 6.0 ns)
from the routed, extracted database. A Gray bus may be sampled at any time because only one bit changes per
step; the 1.0 ns spread keeps the bits of one step inside one ``core_clk`` period with margin. Other
crossings are the reset synchronizers, the lane reset handshakes, the ring request and acknowledge toggles
with held data, and the lane error toggles, all through ``sync_cell``.

Resets
------

Every reset is active low and asserts asynchronously. ``reset_sync`` gives each domain a reset that asserts at
once and releases on the second edge. In ``core_clk`` one more flop gives ``core_srst_n``, whose assertion is
also synchronized, and every core register resets synchronously on it. Only the port handshakes (ready,
valid and credit pulses) are gated by the asynchronous reset, so they drop at once. This keeps every input of
the macro-pin registers stable around a clock edge when the reset asserts.

The minimum length of each reset is the longest chain it must clear:

- ``core_rst_n``: 3 ``core_clk`` cycles to reach ``core_srst_n``, then one cycle clears every core register.
  While the core is in reset the register file closes an open ring request as busy through the acknowledge
  toggle, which needs the request's two-flop synchronizer on ``core_clk`` to settle (3 cycles). The lanes'
  write sides need one cycle. The stated figure is 16 ``core_clk`` cycles, which covers these chains twice over.
- ``rx_rst_nN``: every write-side flop of the lane resets asynchronously, and the restart handshake then
  holds the write side on its own, so one ``rx_clkN`` cycle suffices. The stated figure is 16 ``rx_clkN`` cycles, so that
  the link partner's reset pulse of any PHY serves.
- ``ring_rst_n``: 3 ``ring_clk`` cycles to clear the node, and the core side must see it through two flops on
  ``core_clk``; 16 ``ring_clk`` cycles cover both.

The first two stages of the ``core_clk`` synchronizer stand in a small fence of their own beside the
``core_rst_n`` pin at the south-west corner, so that the pin's wire to them is short and crosses no other
fence. What they drive, the third stage and the asynchronous resets, is timed on ``core_clk`` like any
other register path. In release 1.0 the synchronizer stood near the middle of the die, the wire to it ran
through the lane fences, where no buffer can stand, and its recovery slack depended on the placer's draw
(run 24). The third stage is not fenced, because it also gates the AXI port's ready outputs on the north
edge. Every reset pin keeps at least 0.5 ns of removal slack, and the ECO stage puts a delay cell in front
of the pins that have less.

Modes and scan
--------------

The block has two modes. In ``func`` ``scan_mode`` and ``scan_en`` are 0. In ``shift`` every clock runs at
25 MHz, ``scan_en`` and ``scan_mode`` are 1, the reset synchronizers pass the port resets straight through,
and the memory enables are held low. Scan uses 13 chains, each inside one clock domain (0 to 7 on
``core_clk``, 8 to 11 on ``rx_clk0`` to ``rx_clk3``, 12 on ``ring_clk``), so no lockup latch is needed.
Flops are swapped for scan flops after the floorplan and stitched by location after global placement, and no
chain ends on a synchronizer's first stage. Once the clock trees are built, each chain keeps its flops but
is reordered to visit the flops of one clock leaf after another, with the leaves in a serpentine over the
die. Stitched by location alone, most hops ran between neighbouring leaves, and their skew took some 10,000
hold cells in release 1.0 (runs 31 and 32).

Floorplan
---------

The core is sized so that cells and macros fill 62% of it, as a 1.5:1 rectangle with its long edges north and
south. The specification's 1.8 mm2 of cells leaves out the flops that the plan fixes, so the outline is
computed from the synthesized netlist whenever it changes. Its cells come to 2.11 mm2, with each of its
23,016 flops counted at the area of its scan twin and the synthesis buffers left out, and a fifth is added for
the tree, the repair and the rebuilt buffers. With 1.68 mm2 of macros that is 4.21 mm2, a core of 6.79 mm2,
or 3,192.48 x 2,128.14 um. Run 8's layout holds 2.31 mm2 of cells after placement (58.8% of the core with the
macros) and 2.55 mm2 after the ECO (62.4%).

The outline has been frozen since the RTL freeze, and the die area goal holds it. The closure fixes of
release 1.0 filled it to 63.5% after the ECO (run 26). Release 1.1 takes it back under 62% without a change
to the RTL: the scan chains are reordered by clock leaf, tie cells are shared by nearby pins, and hold is
repaired to the flow's margin without further padding (runs 31 and 32).

Macros are not rotated, since their power pins run upright on Metal4 and are crossed by the Metal5 straps.
Each bank is a facing pair, in which the outer macro's pins and the inner macro's pins face a 160 um channel,
so a pair is 542.68 um tall and 784.48 um wide and takes 543 by 785 um of its band. The 10 um placement halo
around each macro comes on top of that. It takes room beside the pair and reaches 9.68 um into the centre
band. Because the macros block Metal1 to Metal4, vertical routing runs only in the corridors between
them.

The channel was first planned at 100 um. Most of a bank's wires, about 290, leave the channel at its east
end, and there a 100 um channel has about as many horizontal tracks at the global router's adjustments. Some
leave at the west end instead, such as part of the read data of banks 2 and 3 and some scan nets. In run 8's
ECO layout, counted by the side on which each net's pins outside the channel lie, 247 to 348 nets of a bank
lie east of it, 31 to 42 of banks 1 to 3 lie west of it (none of bank 0), and 24 to 105 lie level with it and
can leave at either end. The first full-size placements overflowed at the east end with channels of 100 and
130 um, and with 160 um they do not.

The table gives the floorplan of run 8's layout, whose core is 3,192.48 x 2,128.14 um.
Coordinates are core micrometres from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Band
     - x range
     - Content
   * - north, y 1585 to 2128
     - 0 to 785
     - bank 0 pair, its only exit east
   * -
     - 785 to 1035
     - corridor A: bank 0's port fence and its wires to the centre band
   * -
     - 1035 to 1820
     - bank 1 pair
   * -
     - 1820 to 2449
     - bank 1's port fence, AXI pins and ``axi_port``
   * -
     - 2449 to 3152
     - header store, three macros stacked from the north edge
   * -
     - 3152 to 3192
     - routing strip, no cells
   * - centre, y 543 to 1585
     - 0 to 525
     - lane fences, lane 0 north, each a quarter of the band (260.5 um) tall, with its pins and ``rx_clkN``
   * -
     - 525 to 3192
     - deskew, framer, decoder, write queue, register file, tracker and builder, east pins
   * - south, y 0 to 543
     - 0 to 300
     - ``core_clk`` and ``core_rst_n`` pins, ring and test pins
   * -
     - 300 to 1085
     - bank 2 pair
   * -
     - 1085 to 1395
     - corridor B: bank 2's port fence
   * -
     - 1395 to 2180
     - bank 3 pair
   * -
     - 2180 to 2449
     - corridor C: bank 3's port fence
   * -
     - 2449 to 3152
     - pending store pair, with tracker logic above it
   * -
     - 3152 to 3192
     - routing strip, no cells

Each lane fence holds its lane's registers and every gate whose inputs and outputs reach only that lane's
registers, at half density, so it is about 523 um wide. The fences are exclusive, and when they held the
registers alone the lanes' gates were placed east of them, so that all of the lanes' wires crossed the fence
edges.

A bank's channel is an exclusive fence for the registers at its macro pins: address, data, mask, enables
and the read capture register. The bank's arbiter and the multiplexers in front of its data registers
have a fence of their own, 40 um wide, in the corridor east of the pair and beside its inner macro. Level
with the channel, the write data nets, which reach every bank, would run from one port fence to the next
straight through the channels between them. The corridors carry a partial placement blockage that keeps
cells to 30% of them. Corridor B is 310 um wide because bank 3's read data leaves its channel at both ends,
and part of it joins bank 2's wires there. The header store's bottom macro stands 2 um under the middle
one, since a wider gap is a slot open only to the west that the placer fills with logic. The gap lies inside
both macros' halos, so no cell is placed in it. The header and pending stores stand 40 um off the east edge
with that strip kept free of cells, because the east ends of their channels would otherwise open only into
the die's margin. Buffers and tie cells that repair adds for a bank's macro pins join that bank's channel
fence. The rest of the centre band has no fences, and global placement is timing-driven.

Along the edge of each inner bank macro that faces the centre band, a strip of 40 um beyond the halo, as
wide as the macro and both its side halos, holds no cells (run 19). The placer counts a wire by its
half-perimeter, as if it could cross the macros, so it put the cells that take a bank's read data, and the
drivers of the write data that two port fences share, right beyond the halo over the bank's channel. Those
wires leave the channel at its ends, ran back along the macro's edge and turned round its corners, and the
global route's last overflowing edges lay there (runs 14 and 19). The four strips take 0.128 mm2 of the band,
about 15% of lane 0's fence and 7% of lane 3's.

The centre band, 3,192.48 x 1,042.14 um between the macro bands, holds most of the logic. The halos of the
inner bank macros reach into it, which leaves 3.30 mm2 for cells. In run 8's placed database the standard
cells whose centre lies in the band cover 1.82 mm2 of it, a density of 55% against 59% for the whole core.
After the tree, the repair and the ECO (run 8's ECO layout, fill left out) they cover 2.01 mm2, or 61%
against 62%. The lane fences are at 51% and 64%, and the rest of the band at 56% and 60%. The band is no
denser than the core because 0.49 mm2 of the placed cells lie in the macro bands beside the macros.

Signals use Metal1 to Metal5. TopMetal2 belongs to the chip.

Power grid
----------

The grid has Metal1 rails, Metal5 straps and TopMetal1 straps, with the block's supply pins on TopMetal1. A
Metal5 macro grid crosses the SRAMs' upright Metal4 supply pins. The chip feeds the block where its TopMetal2
crosses the TopMetal1 straps, and static drop must stay within 3% of the supply on each rail. The block's
share of that limit is stated in the integration notes.

Verification
------------

The ordering rules are model-checked in Murphi before the tracker RTL (``make model``): one model of the
messages on one line with two tags, and one of the tracker's grant pipeline cycle by cycle. A SystemVerilog
reference model of the block at transaction level feeds the testbench's scoreboard. The testbench is written
from this specification and ``doc/interface.rst``. Its runs are listed in the README.

RTL freeze
----------

The RTL was frozen at commit a9b8855. The first full pass to GDS and the sign-off runs on it (runs 6 to 9)
called for no further RTL change: every path met after repair, the structure and crossing checks passed,
and the one gate-level failure came from the bench. From there on an RTL change needs a reason from a
report, a review or a failing test, and its commit message names it. The one such change since is commit
c169dfc, which deepened the deskew queue after the bench's lane restarts overflowed it (run 25).
