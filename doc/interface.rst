hydroid_rxtl interface
======================

hydroid_rxtl receives the SSD's PCIe traffic on four PIPE lanes, stores its memory writes in a 32 KB data
buffer, answers its memory reads with completions to the transmit layer, and reports every received TLP and
DLLP to the link layer. The USB side reaches the same buffer through a 128-bit AXI4 subordinate port, and
the bridge's controller sets the block up over a daisy-chained register ring. This page gives what is seen at
the ports and registers, fully enough to build a testbench from. The plan (``doc/plan.rst``) explains how the
block is built.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Use
   * - ``core_clk``
     - 8 ns (40 ns in scan shift)
     - PHY PCLK. Every port but the PIPE and ring ports is timed on it.
   * - ``rx_clk0`` to ``rx_clk3``
     - 8 ns, within 600 ppm of ``core_clk``
     - Recovered clock of lane N, asynchronous to ``core_clk``.
   * - ``ring_clk``
     - 40 ns
     - Register ring, asynchronous to the other clocks.

All resets are active low and assert asynchronously. A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, it
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - is a link-down event. It clears every ``core_clk`` unit, the register file, the framer's expected
       sequence number, the read sides of the elastic buffers, the pending store, tracker and header store,
       and the AXI port. The lanes' write sides are held. Buffer contents stay. Ready and valid outputs go
       low at once. The link partner restarts its sequence numbers at 0 and retrains (TS1, TS2, then SKP
       ordered sets), so the deskew stage can align again.
   * - ``rx_rst_nN``
     - 16 ``rx_clkN`` cycles
     - restarts lane N's elastic buffer on both sides through a handshake. The deskew stage loses alignment
       and the TLP in progress is lost (reported with status 7 if its sequence number had arrived) until the
       lanes realign on the next ordered set.
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - abandons the ring frame in progress. Register values stay. An access whose frame was received whole
       may or may not be done, so a ring master reads back what it must know, an ``MBX_POP`` included, before
       it sends the access again.

``core_rst_n`` is also the reset of the AXI interface (ARESETn). AXI4 gives both sides of an interface one
reset, so the buffer manager must be in reset whenever ``core_rst_n`` is low. A burst open at the manager
across a core reset is abandoned by both sides.

No port accepts a transfer while the logic behind it is in reset. Counting the first ``core_clk`` edge that
samples ``core_rst_n`` high as edge 1, ready and valid outputs are low through edge 3, and the first transfer
is taken on edge 4, or one edge later when the release falls close to a sampling edge.

After ``rx_rst_nN`` rises, lane N ignores its PIPE inputs until both sides of its elastic buffer have restarted.
Counting the ``rx_clkN`` edges from the first one that samples ``rx_rst_nN`` high as edge 1, the lane takes
its first word (data, K flags, ``pipe_rxN_valid`` and ``pipe_rxN_status``) at edge 10. The restart handshake
crosses into ``core_clk`` and back through two synchronizers, and each can take one cycle more when its input
changes close to a sampling edge, so the first word may also be the one at edge 11 or 12, never one before edge
10. This holds for a lane reset alone, with ``core_clk`` running and ``core_rst_n`` high.

Ports
-----

PIPE receive (west), per lane N, on ``rx_clkN``. Inputs are valid 1.0 to 3.2 ns after the ``rx_clkN`` edge at
the pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``pipe_rxN_data``
     - 32
     - Four decoded symbols, byte j in bits [8j+7:8j], byte 0 the earliest on the wire.
   * - ``pipe_rxN_datak``
     - 4
     - K flag of each symbol.
   * - ``pipe_rxN_valid``
     - 1
     - Symbols are present this cycle. Once the lane has taken a word since its last electrical idle, a
       cycle without valid stands for four lost symbols, which the lane takes as error symbols.
   * - ``pipe_rxN_status``
     - 3
     - PIPE RxStatus. 3'b100 (decode error) and 3'b111 (disparity error) mark every symbol of the word bad.
   * - ``pipe_rxN_elecidle``
     - 1
     - Electrical idle. No symbols are taken while it is high.

Completions (east), on ``core_clk``, valid/ready. Outputs leave 3.6 ns before the edge; ``cpl_ready`` arrives
by 4.4 ns after it.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``cpl_valid``, ``cpl_ready``
     - 1, 1
     - A beat moves on an edge where both are high. A beat held while ``cpl_ready`` is low does not change.
   * - ``cpl_data``
     - 128
     - DW i in bits [32i+31:32i]; the first wire byte of a DW in bits [31:24].
   * - ``cpl_sop``, ``cpl_eop``
     - 1, 1
     - First and last beat of a completion. A completion without data is one beat with both set.
   * - ``cpl_keep``
     - 4
     - DWs valid in the beat: 4'b0111 on the header beat, 4'b1111 on full data beats.

Link-layer reports (east), on ``core_clk``, output delay 3.6 ns. They are one-cycle pulses with no ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``dll_seq_valid``
     - 1
     - One pulse for every received TLP that began with STP, in the cycle its last beat leaves the framer.
   * - ``dll_seq_num``
     - 12
     - The sequence number as received.
   * - ``dll_seq_status``
     - 3
     - 0 accepted, 1 duplicate, 2 out of sequence, 3 bad LCRC, 4 nullified, 5 malformed or receiver overflow,
       6 poisoned, 7 framing error.
   * - ``dll_dllp_valid``, ``dll_dllp_data``
     - 1, 32
     - A received DLLP with a good CRC, its four bytes with the first in bits [31:24]. At most one a cycle,
       from a four-entry queue.
   * - ``dll_credit_ph``
     - 1
     - One posted header credit returned.
   * - ``dll_credit_pd``
     - 5
     - This many posted data credits returned (0 to 16).
   * - ``dll_credit_nph``, ``dll_credit_npd``
     - 1, 1
     - One non-posted header credit, one non-posted data credit returned.

AXI4 subordinate (north), on ``core_clk``, 4.0 ns each way. The usual AXI4 names with prefix ``axi_``:
AW (``awvalid``, ``awready``, ``awid[1:0]``, ``awaddr[15:0]``, ``awlen[7:0]``, ``awsize[2:0]``,
``awburst[1:0]``), W (``wvalid``, ``wready``, ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``), B (``bvalid``,
``bready``, ``bid[1:0]``, ``bresp[1:0]``), AR as AW, and R (``rvalid``, ``rready``, ``rid[1:0]``,
``rdata[127:0]``, ``rresp[1:0]``, ``rlast``).

Register ring (south), on ``ring_clk``, 16 ns each way: ``ring_in_valid``, ``ring_in_data[7:0]``,
``ring_out_valid``, ``ring_out_data[7:0]``.

Test (south): ``scan_en``, ``scan_mode``, ``scan_in[12:0]``, ``scan_out[12:0]``. In functional use
``scan_mode`` and ``scan_en`` are 0 and ``scan_out`` is 0.

Receive path
------------

The link partner stripes each packet over the four lanes, symbol k on lane k mod 4. The block keeps the
lanes' fill near half by dropping or adding SKP symbols of SKP ordered sets, aligns the lanes on the COM of
TS1, TS2 and SKP ordered sets, and absorbs up to 8 ns of lane-to-lane skew. A SKP symbol is dropped only
from a SKP ordered set that carries at least two, as every PCIe transmitter sends three. Ordered sets never
reach the framer. A lane whose elastic buffer overflows or underflows counts the event. Sustained traffic
with lanes 600 ppm fast or slow and SKP ordered sets every 1,180 to 1,538 symbol times never does.

The lanes are aligned once each of them has started its data at the first data symbol after one TS1, TS2
or SKP ordered set, and ``STATUS[4]`` then reads 1. A TS1 or TS2 counts only if its symbols 6 to 15 all
carry the TS1 or TS2 identifier. Ahead of the first data symbol after a SKP ordered set or a TS1 or TS2,
each lane closes its four-symbol deskew word and fills the rest with logical idle, so that this symbol
starts a word on every lane, for SKP ordered sets of one to five SKP symbols. The framer then sees up to
two symbol times of idle ahead of the set's place in the stream. Where three would be needed, the data runs
on in its word, and the first symbol after the set takes the same place in its word on every lane, because
the lanes carry the same data between sets. That keeps the fill within the two symbol times that the
shortest SKP ordered set, COM and one SKP symbol, gives back. After an error symbol, until the lanes next
agree on a set, the lanes fill three symbols too, so that the data after the next set starts a word on
every lane whatever the error did to one of them.

An error symbol does not lose the alignment, except in one case. Where it reaches the lanes while some of
them have passed the next set's marker and others have not, and that marker needs three symbols of fill,
the lanes decide differently at that set and align again on the set after it. With 7 symbols of lane
skew that takes an error symbol up to 8 symbol times ahead of the set's COM.

The packet that an error symbol falls in is a framing error (below), and the packets before and after it
are taken. Alignment is lost in the following cases, each given with the ordered set on which the lanes
align again:

- a lane restart (``rx_rst_nN``), the next TS1, TS2 or SKP ordered set;
- electrical idle on every lane, once every lane's elastic buffer has run dry, so that ``STATUS[4]`` reads
  0 through the idle and the training sets, or the SKP ordered set after the FTSs of an L0s exit, align
  the lanes again;
- deskew queue heads whose markers disagree, or a deskew queue that overruns, while the lanes are aligned.
  Each lane then drops its queued words up to its first marked one and holds it until every lane holds
  one, so the lanes align on the first ordered set that every lane receives whole, whether its markers are
  queued already or still to come. Markers disagree after a slip that moved one lane against the others,
  such as a word that the PHY drops or repeats, or a COM in place of a data symbol (K28.5 for D28.5),
  which makes its lane take the next 15 symbols as a set. A SKP ordered set that an error symbol damaged on
  some lanes carries no marker there, and the lanes then align on the next whole one. A deskew queue that
  is full when a word arrives drops its oldest word. A slip stops its lane for four cycles, and at 8 ns of
  skew the earliest lane's queue then fills to its 27 symbols while the lanes are still aligned. The words
  it drops lie ahead of the next ordered set, so the lanes still align on that set.

Counter 28 counts each such disagreement and overrun, except the disagreements from the time every lane
has started an ordered set after an error symbol until the lanes next agree on one, since the error symbol
may have moved its lane. A SKP ordered set damaged on some lanes therefore counts once, and one damaged on
every lane counts none.

The packets that the lanes deliver while they are aligned are reported, each with its own status. The
words that the lanes drop while they seek their markers lie between the slip and the ordered set that
aligns them, so a packet that overlaps them is lost and replayed by the link partner.

The framer checks each TLP's LCRC and sequence number and reports it on ``dll_seq_*``. The expected
sequence number starts at 0 after a core reset. A TLP is

- accepted if its LCRC is good and its number is the expected one, which then advances;
- a duplicate if its number lies in the 2,048 numbers before the expected one (modulo 4096);
- out of sequence otherwise;
- bad LCRC if its LCRC is wrong (this wins over the sequence checks), including a TLP that ends with EDB and
  an LCRC that is not inverted;
- nullified if it ends with EDB and an inverted LCRC;
- malformed if it is otherwise accepted but its length field disagrees with the DWs received, its payload
  exceeds the payload limit, a memory request crosses a 4 KB boundary, or its type is unknown;
- poisoned if it is otherwise accepted and has EP set;
- a receiver overflow if it is a non-posted request that would be accepted, malformed or poisoned, but arrives
  with no non-posted header credit left (see Credits);
- a framing error if it holds an error symbol, a K symbol other than END or EDB, or an END or EDB that is
  not on lane 3, or has no END.

A TLP with TD set carries one digest DW after its data, which the length check counts and the block does
not check. A receiver overflow is reported with status 5, the code of a malformed TLP. The field's eight codes
are all taken, and the link layer handles both alike: it acknowledges the TLP, and the TLP does not act. The
event counters tell the two apart. Malformed, poisoned and overflowing TLPs advance the expected sequence
number, because their LCRC and number were good.
A start symbol inside an open packet ends that packet with a framing error and is dropped itself, and the
rest of a word after a framing error is skipped, so a TLP whose STP falls there, or whose sequence bytes are K
symbols, gets no report and is counted only. A TLP longer than 1,029 DWs, or ending before three DWs, is a
framing error. An error symbol outside a packet is a framing error, and a DLLP that holds one, or that does
not end with END, is dropped as a framing error. The payload limit applies to every TLP with data, and the
4 KB check to MRdLk too. The last beat of a framing-error TLP may carry no DW (``tlp_keep`` 0); the framer
never emits an empty last beat for a TLP whose DWs all arrived. The framing-error counter counts each
16-symbol word in which the framer sees a framing error, so one damaged TLP can count more than once (its
abort, then its END seen outside a packet), and two errors in one word count once. One damaged PIPE word can
fall into two 16-symbol words and count twice. A TLP that goes unreported is never acknowledged, so the link
partner replays it.

Reports keep a fixed distance from the wire. The framer takes the deskewed stream as 16-symbol words, one a
cycle, and passes each TLP on in beats of four DWs of header and payload (no more DWs than its length field
gives), header DW0 first. A beat is ready after the word that completes it, except the TLP's last beat, which is
ready after the word that holds its END even when its DWs arrived earlier. Beats leave one a cycle in the order
they became ready, each two cycles after its word or one cycle after the beat before it, whichever is later,
and a TLP is reported with its last beat. A DLLP is reported one cycle after the word that holds its END. So
with nothing waiting, a TLP is reported one cycle after a DLLP that ends in the same word would be.

For example, take a CplD with one data DW (four DWs, one beat) whose DWs fill one word and whose LCRC and END
lie in the next. Its beat waits for the END's word. A CplD with two data DWs that ends just before it, with
both of its beats in its last word, is reported one cycle before it and does not delay it. Where the word
boundaries fall in the symbol stream depends on the lanes' alignment and is not seen at the ports, so a
testbench checks these times for each of the four possible boundaries.

Only accepted TLPs act, as the following table gives.

.. list-table::
   :header-rows: 1

   * - TLP
     - Outcome
   * - MWr hitting an enabled window with write rights, wholly inside its region
     - Stored in the buffer once the whole TLP has been accepted.
   * - MWr that misses every window, lacks write rights or leaves its window's region
     - Dropped and counted (``no_window`` or ``region_overrun``).
   * - MRd hitting a window with read rights, wholly inside its region
     - Answered with successful completions.
   * - MRd that misses, leaves its region or lacks read rights; MRdLk; CfgRd0/1, CfgWr0/1, IORd, IOWr
     - One Unsupported Request completion without data. Its byte count is the request's remaining bytes for a
       memory read, and 4 with lower address 0 for configuration and I/O requests.
   * - Cpl or CplD with at most 2 DW of data; Msg or MsgD with at most 2 DW
     - Pushed into the receive mailbox, or dropped and counted (``mailbox_full``) when it holds eight.
   * - Larger Cpl, CplD, Msg, MsgD
     - Dropped and counted (``mailbox_large``).
   * - Non-posted request beyond the credit (receiver overflow)
     - Dropped and counted (``np_overrun``). It gets no completion and returns no credit, and no request
       already held is touched.

Back-to-back TLPs
-----------------

The framer passes at most one beat of four DWs a cycle, while the link brings four DWs of symbols a cycle. A TLP
of n DWs takes n + 2 DW times on the link (STP and sequence number, LCRC and END) and ceil(n / 4) beats, so a
TLP of 4k + 1 DWs gains a quarter of a beat on the framer's output and every other length gains nothing. A
CplD with two data DWs, for example, has five DWs, takes seven DW times and leaves as two beats. Idle time,
DLLPs and TLPs of 4k + 3 or 4k DWs let the framer catch up.

Posted TLPs are held back by their credits, and a non-posted request of good form has no 4k + 1 length
(MRd and MRdLk carry no data, CfgWr and IOWr have a 3-DW header and one data DW). Completions are not
limited by credits, so the bound comes from the bridge: it must keep at most eight requests outstanding at
the SSD. Their completions carry at most two data DWs and land in the receive mailbox, which holds eight,
and the ring pops an entry far more slowly than completions arrive, so a ninth outstanding read would be
lost in the mailbox anyway. The block therefore takes without loss every run of back-to-back TLPs that holds
at most ten TLPs of 4k + 1 DWs: eight completions and the two posted TLPs that the posted credits allow.
A run that also holds malformed TLPs of 4k + 1 DWs, such as AtomicOps, is not covered by this bound and can
lose a beat as described below.

Beyond the bound a TLP can lose a data beat. That TLP is reported as a framing error (status 7) and counted
as one (counter 6), and the expected sequence number stays where it was. The rest of the run is then
reported out of sequence (status 2), or as a framing error where a TLP loses a beat too, and nothing of it
acts. The link partner replays from the first TLP that was not accepted, and every TLP acts exactly once,
when it is accepted. With the beat queue of five entries, a run of 5-DW TLPs that starts on an idle link
loses nothing up to its 13th TLP. The first loss comes with the 14th TLP or later, depending on the symbol
slot in which the run starts (run 23).

The framer keeps only the header and the data DWs that a TLP's header announces, so a malformed TLP that
carries more DWs leaves in no more beats than its length field gives. A CplD whose length field gives one data
DW but which carries three takes two cycles on the link and one beat, so the queue drains a beat while it
passes. A run of 17 5-DW TLPs from an idle link with such a TLP placed after its 8th, 9th, 10th or 11th TLP
therefore loses nothing, which the testbench checks in its ``link_errors`` run.

Windows
-------

Eight windows map PCIe addresses onto the buffer. Window w is enabled when its page count is not 0, and is hit
by address A when base <= A < base + pages x 4096, compared over all 64 bits. The buffer byte address is
offset x 4096 + (A - base), modulo 32 KB. Bases and offsets are 4 KB aligned, so the low 12 bits of a PCIe
address and its buffer address agree. A request is inside its region when every byte of it lies in the
window. Where windows overlap, the lowest-numbered window that is hit serves the request, with its rights and
region. Windows are checked on the TLP's first beat. A window register written over the ring applies to every
TLP whose header leaves the framer two or more cycles after the write has taken effect in the register file;
a TLP already in the decoder uses the values it saw. The ring answers a write well after that, so a TLP sent
after the answer always sees the new window.

Writes enter the buffer as 16-byte lines with byte enables from the first and last DW byte enables. The
buffer is little-endian: the PCIe payload byte at the lowest address is the lowest byte of the line.

Completions
-----------

A read of n bytes at address A (the first enabled byte) is answered by completions in address order. Each
ends at the last 64-byte boundary within the payload limit P (128 or 256 bytes, register ``CONTROL``) or at
the end of the read, so a completion starting at address a carries

    length = min(remaining, floor((a + P) / 64) x 64 - a) bytes

rounded out to whole DWs. For example, a read of 300 bytes at 0x1234 with P = 256 gives completions of 204
bytes (0x1234 to 0x12ff) and 96 bytes. Completions of one tag leave in address order; completions of
different tags may interleave. A zero-length read (length 1, no byte enabled) is answered with one CplD of one
DW, byte count 1 and the lower address of that DW.

Every completion starts with a header beat holding the three DWs of the PCIe completion header: CplD (or Cpl
for UR), TC and the relaxed ordering and no snoop attributes (Attr[1:0]) of the request, length in DW,
completer ID from ``CONTROL``, status (successful or UR), BCM 0, byte count (the bytes that remain of the
request, including this completion, 4096 as 0), requester ID and tag of the request, and the lower address
(bits [6:0] of the completion's first byte address, or 0 for the UR of a configuration or I/O request).
ID-based ordering (Attr[2]) is 0. Data beats follow, with data DW0 the DW that holds the lower address. A
completion never has a gap once its header has gone, and completions follow one another without an idle cycle
while ``cpl_ready`` is high.

A 4 KB read at a 256-byte limit leaves in 16 completions of 17 beats, 272 cycles from its first header beat
to its last data beat. On an idle block the first header beat of a read is on ``cpl_valid`` 11 cycles after
the cycle of the read's ``dll_seq_valid`` report, or 12 when its first data beat spans two buffer lines
(the lower address's DW within its line plus the DWs of the beat exceed four), within the limit of 13.

A read waits until every posted write accepted before it has been written into the buffer, so it always
returns the data of those writes.

Credits
-------

The link layer advertises the following credits at link up, and the block returns them on ``dll_credit_*``
as the resource that holds a TLP frees.

.. list-table::
   :header-rows: 1

   * - Credit
     - Advertised
     - Held by
   * - Posted header (PH)
     - 2
     - a write queue slot
   * - Posted data (PD)
     - 32
     - a write queue slot, 16 per slot
   * - Non-posted header (NPH)
     - 127
     - a pending store entry
   * - Non-posted data (NPD)
     - 127
     - nothing, because the data of a non-posted request is not kept
   * - Completion header and data
     - infinite
     - the receive mailbox (see Back-to-back TLPs)

Every posted TLP (MWr, Msg, MsgD) reported as accepted, malformed or poisoned returns exactly one posted header
credit and ceil(payload DWs / 4) posted data credits, at most 16. The payload DWs are those the framer passes
on: the DWs received, but no more than the length field gives, so a malformed TLP that carries more DWs than
its length field returns the credits of its length field. A stored write returns them when its slot in the write
queue has drained into the buffer, every other one at once.

The non-posted TLPs are MRd, MRdLk, CfgRd0/1, CfgWr0/1, IORd, IOWr and the AtomicOps (FetchAdd, Swap, CAS),
which the block reports as malformed. Every non-posted TLP reported as accepted, malformed or poisoned within
the credit consumes one non-posted header credit, and one data credit if it carries data. An accepted one
returns them when the tracker takes it from the pending store, a malformed or poisoned one at once.

Duplicates, out of sequence, bad LCRC, nullified and framing-error TLPs return nothing, because the link
partner consumed no credit for them. At most one credit of each header kind is returned a cycle; returns that
meet wait a cycle.

The write queue holds two TLPs of up to 256 bytes, hence 2 posted header credits and 32 posted data credits. A
TLP that arrives while both slots are full is never written. The link partner can only send one when it
replays a TLP that was already accepted (a duplicate), so nothing is lost; if such a TLP is nonetheless
accepted it is counted (``queue_overflow``) and dropped.

Non-posted credits
~~~~~~~~~~~~~~~~~~

A header credit of 127 is the most that PCIe flow control can advertise, since the 8-bit credit counters may
only lead by half their range. The pending store has 256 entries and the tracker 40, and a read's credit comes
back as soon as the tracker takes it. A link partner that keeps to the credits therefore has at most 127 reads
in the pending store, and the store never fills. The data credit is advertised at 127 as well. Every
non-posted TLP with data takes a header credit with its data credit and returns both, so the data credit can
never run out first, and the block checks the header credit only. A non-posted TLP with data returns one data
credit whatever its length. CfgWr and IOWr carry exactly one DW, so that is what the link partner consumed.

A non-posted TLP that arrives with no header credit left is a protocol error of the link partner, and the block
calls it a receiver overflow. The framer keeps the number of header credits outstanding. It adds one for every
non-posted TLP that it reports as accepted, malformed or poisoned within the credit, and subtracts one for
every pulse on ``dll_credit_nph``. A non-posted TLP that would be reported as accepted, malformed or poisoned
while 127 credits are outstanding, counting the pulses of every cycle before the cycle of its report, is a
receiver overflow. It is handled as follows:

- its report carries status 5, and ``np_overrun`` (counter 15) counts it, while ``malformed`` does not;
- the expected sequence number advances past it, so the link layer acknowledges it and it is not replayed;
- the decoder does not act on it, so it never reaches the pending store and no held request is written over;
- it returns no credit, so a link partner that counted it keeps one credit fewer until the next link down;
- it gets no completion, not even an Unsupported Request.

Later TLPs are handled as usual and keep their order. The pending store still refuses a push while it is full
and counts it in ``np_overrun`` too, but the credit check keeps that from happening.

For example, with ``cpl_ready`` held low the builder stops, the header store fills, and the tracker keeps its
40 entries loaded and takes no more reads. Once the credit of the last read it took has been returned, 127
further reads are accepted and wait in the pending store, and the 128th is reported with status 5 and counted
once. When
``cpl_ready`` rises again, every accepted read completes as usual and each returns its credit in turn.

AXI port
--------

The port follows the AXI4 subset of the reference document "AXI Engine Verification Campaign" (sections "AXI
rule" and "This design", and the rows of "Write engine rule" that the table names), widened to 128-bit
data and 16 strobes.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Map
     - 0x0000 to 0x7fff is the buffer. Any other address completes with DECERR (3) and writes nothing; its
       reads return zero data.
   * - Bursts
     - Size 4 (16 bytes), address aligned to 16 bytes, FIXED or INCR of 1 to 4 beats, WRAP of 2 or 4 beats,
       inside one 4 KB page. A burst outside this subset completes with SLVERR (2) on every beat, writes
       nothing and reads zero data.
   * - Write buffers
     - Two AW descriptors, four W beats, two B responses. AWREADY is 1 while fewer than 2 descriptors are
       stored; WREADY while fewer than 4 beats are stored. A W beat may arrive before its address.
   * - Write beats
     - Exactly AWLEN + 1 beats make a burst, whatever WLAST says. A wrong WLAST makes that beat and the rest of
       its burst SLVERR, and those beats write nothing. Earlier beats stay written.
   * - Responses
     - One B per burst, DECERR, else SLVERR, else OKAY. The last beat of a burst waits while the B buffer is
       full.
   * - Write timing
     - The rows "Buffers", "Ready", "Early data", "Burst end", "B space" and "Status" of the reference's
       "Write engine rule" hold. A W beat is used on the first edge that follows its own W handshake, its
       burst's AW handshake and the use of the beat before it, and on which its bank grants the access. A
       beat that writes nothing needs no grant. The B response is stored, and the descriptor freed, on the
       edge that uses the last beat. With idle banks, a burst that finds the port empty, and whose AW
       handshake comes no later than its first W handshake, raises BVALID one cycle after its last W
       handshake, and the B handshake can come on the next edge.
   * - Reads
     - ARREADY is 1 while fewer than 4 read bursts are outstanding. R beats return in AR order, so responses
       of one ID keep request order.

Each beat is one line access at the bank. A read beat returns the line as it was at that access.

Register ring
-------------

A ring frame is eight bytes, each taken on a ``ring_clk`` edge with ``ring_in_valid`` high: byte 0 is
{write, hop[6:0]}, bytes 1 and 2 the register address (high byte first), bytes 3 to 6 the data (bits 31:24
first), and byte 7 the status. The block takes whole frames. Every frame leaves with hop - 1, so a frame with hop not 0 passes on to the next node and
an answered frame leaves with hop 127, which no later node takes. A frame with hop 0 is for this block: it
performs the access and the frame leaves with the read data (the written data for a write) and a status of 0
(done), 1 (busy, the core is in reset and nothing was done) or 2 (no register at that address). Frames leave
with ``ring_out_valid`` high on eight consecutive edges, in the order they arrive. A frame may follow the
previous one back to back, because an access completes within the eight cycles of the next frame's arrival.

After ``ring_rst_n`` rises, the first byte of a frame may arrive on the third ``ring_clk`` edge or later.
The node keeps no marker of frame boundaries other than its byte count, so a frame must never be cut short.
After ``core_rst_n`` rises, the ring answers busy for up to three more ``ring_clk`` cycles, and an access
answered busy must be sent again. Writes to read-only registers are ignored with status 0, a pop of an empty
mailbox does nothing, and a counter cleared in the cycle of an event reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Fields
   * - 0x0000
     - ``ID``
     - Read only, 0x48520001.
   * - 0x0004
     - ``CONTROL``
     - [0] payload limit 256 bytes (0: 128 bytes), [31:16] completer ID. Reset 0.
   * - 0x0008
     - ``STATUS``
     - Read only. [3:0] lanes in reset, [4] lanes aligned, [11:8] mailbox entries.
   * - 0x0010 + 4k
     - ``COUNT`` k
     - Read only, 16-bit saturating event counter k. A write of any value clears it.
   * - 0x0100 + 16w
     - ``WIN_BASE_LO`` w
     - [31:12] base address bits 31:12 of window w.
   * - 0x0104 + 16w
     - ``WIN_BASE_HI`` w
     - Base address bits 63:32.
   * - 0x0108 + 16w
     - ``WIN_CTRL`` w
     - [3:0] pages (0 off, 1 to 8), [6:4] buffer offset in pages, [8] read rights, [9] write rights.
   * - 0x0200
     - ``MBX_STATUS``
     - Read only, [3:0] entries in the receive mailbox.
   * - 0x0204
     - ``MBX_POP``
     - A write removes the oldest entry.
   * - 0x0220 + 4i
     - ``MBX_DATA`` i
     - Read only, DW i (0 to 5) of the oldest entry: header DW0 to DW3 (DW3 is 0 for a 3-DW header), then
       data DW0 and DW1. DWs that the entry does not carry read 0. With the mailbox empty the value is
       undefined.

Bits outside the listed fields read 0, and writes to them are ignored.

Event counters, by k: 0 bad LCRC, 1 duplicate, 2 out of sequence, 3 nullified, 4 malformed, 5 poisoned,
6 framing error, 7 bad DLLP CRC, 8 DLLP queue overflow, 9 no window (an MRd or MWr that hits no enabled
window or whose window lacks the right it needs), 10 region overrun, 11 mailbox large, 12 mailbox full,
13 Unsupported Request, 14 write queue overflow, 15 non-posted overrun, 16 to 19 lane 0 to 3 overflow,
20 to 23 lane underflow, 24 to 27 lane decode error (one for every four error symbols), 28 deskew error
(deskew queue heads whose markers disagree, or a deskew queue overrun, while the lanes are aligned, as
Receive path gives).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - PCIe write, then PCIe read of the same line
     - The read returns the written data. A read waits until every write accepted before it has reached the
       buffer.
   * - PCIe read, then PCIe write of the same line
     - The order is free. The read's data may or may not include the write.
   * - PCIe write against an AXI write of the same line
     - The order is free. Each bank takes one access a cycle; the later access wins, byte by byte.
   * - PCIe write against an AXI read of the same line
     - The order is free. The AXI beat returns the line as it was at its own access.
   * - AXI write, then AXI read of the same line
     - A read whose AR handshake comes after the B response of the write returns the written data.
       Otherwise the order is free.
   * - A window changed over the ring while a request uses it
     - A TLP uses the window as it was when its header left the framer.
   * - ``CONTROL`` written while reads are open
     - Which completions take the new completer ID and payload limit is free. Each completion uses one value
       of each.
   * - Tag reuse
     - Tags are not checked. Two reads with one tag are answered in arrival order of each read's
       completions, and their completions may interleave.
   * - Receive mailbox full
     - The entry is dropped and ``mailbox_full`` counts it.
   * - A non-posted request while the pending store holds every credited read
     - The request is a receiver overflow. It is dropped and counted, and every read already held completes
       as usual.
