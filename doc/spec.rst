ROE specification
=================

The record readout engine (ROE) reads captured records back from the
acquisition DDR and delivers them, channel by channel and aligned to the
trigger, as a 256-bit stream to the display pipeline. It is one flat block in
IHP SG13G2, clocked at 137.5 MHz, with 12 SRAM macros. The top module is
``roe``. Ports and registers are listed in the interface description (see
*ROE interface*); this document gives the behaviour, the micro-architecture,
the clocks and resets, the floorplan and the budgets.

Data model
----------

Every sample is 16 bits. A beat is one 256-bit AXI data word at a 32-byte
aligned address and holds 16 samples, sample *i* in bits ``16i+15:16i``.

Each segment owns a circular buffer of ``L`` beats (``Ls = 16 L`` samples) in
DDR. The buffer of segment *s* starts at byte address ``BASE + 32 L s``
(modulo 2\ :sup:`32`). ``L`` is a multiple of 64 beats, so a buffer always holds
a whole number of 1,024-sample blocks. The addresses of a buffer's beats are
also taken modulo 2\ :sup:`32`, so a buffer can run past the top of the
address space. Its burst is cut there, because the top is a 4 KB boundary.

With ``N`` interleaved channels (1, 2 or 4), memory sample *m* of a buffer
belongs to channel ``m mod N`` and to time point ``m / N``.

The trigger block writes one entry per segment into the segment table: the
trigger write pointer, which is the sample index of the trigger within the
segment's buffer (``0 <= pointer < Ls``), and a 32-bit timestamp, which the
engine stores but does not use.

Records
-------

A readout reads ``COUNT`` records, one per segment, from segment ``FIRST`` on.
Record *k* belongs to segment ``(FIRST + k) mod 1024``.

The record of a segment starts ``PRETRIG`` samples before its trigger, modulo
the buffer:

1. ``s0 = pointer - PRETRIG``, plus ``Ls`` where the subtraction borrows.
2. The low ``log2 N`` bits of ``s0`` are cleared, so that the record begins on
   channel 0 of a time point.
3. The start beat is ``sb = s0 / 16`` and the sub-word offset is
   ``o = s0 mod 16`` (0 to 15 samples, a multiple of ``N``).

The record's read sequence is the beats ``(sb + j) mod L`` for
``j = 0 .. L - 1 + e``, where ``e`` is 1 if ``o`` is not 0 and 0 otherwise.
The extra beat is the start beat read again, because the last samples of the
record lie in its lower lanes. A record wraps when ``sb`` or ``o`` is not 0;
its reads are then split at the end of the buffer.

Channel *c* of a record holds ``Ls / N`` samples and ``W = L / N`` output
words. Lane *i* of word *w* of channel *c* is channel sample ``k = 16 w + i``,
which is memory sample ``(s0 + N k + c) mod Ls`` of the buffer.

Words leave in the order ``w = 0 .. W - 1`` and, within each *w*, channels
``0 .. N - 1``. ``out_first`` marks word 0 and ``out_last`` word ``W - 1`` of
each channel, and ``out_channel`` gives *c*. Records follow one another in
order, with no gap but the one that alignment needs.

Out-of-range values
~~~~~~~~~~~~~~~~~~~

* ``LENGTH = 0``: the readout ends at once with no output, and ``DONE`` alone
  is set.
* ``PRETRIG >= Ls`` with ``LENGTH`` not 0: the readout ends at once with no
  output, and ``DONE`` and ``RANGE_ERR`` are set, also when ``COUNT`` is 0.
* ``COUNT = 0`` with ``PRETRIG`` below ``Ls``: the readout ends at once with
  no output, and ``DONE`` is set.
* A segment whose pointer is ``Ls`` or more: its record is read with
  ``s0 = 0`` (start of its buffer, no offset), and ``RANGE_ERR`` is set.
* ``FIRST + COUNT`` beyond 1,024: the segment index wraps to 0, and so does the
  buffer address (segment 0's buffer is at ``BASE``).
* ``COUNT`` above 1,024 (up to 2,047) reads that many records, the segment
  index wrapping at 1,024.

Readout control
---------------

Writing ``START`` while ``BUSY`` reads 0 copies every configuration field into
the core and starts a readout. ``BUSY`` reads 1 from the write that starts a
readout until its last word has been taken at the output. A ``START`` written
while ``BUSY`` is 1 is ignored, so a new readout always begins with an empty
pipeline and the channel mode never changes within the pipeline.

A record begins when the walker hands it to the reorder buffer, after the
last AR request of the record before it has appeared and before its own first
AR request.

Writing ``STOP`` while ``BUSY`` is 1 ends the readout at the next record
boundary: the records that have begun complete on the output, no later record
begins, and ``BUSY`` then falls and ``DONE`` is set. ``STOP``
while ``BUSY`` is 0 has no effect. The core keeps a ``STOP`` until the readout
ends, so a ``presetn`` after it does not cancel it. ``BUSY`` and the rest of
``STATUS`` survive a ``presetn``, so ``START`` and ``STOP`` are judged by the
core's state also in the first access after it.

``DONE`` is set when a readout ends and cleared when the next one starts.
The error flags (``RESP_ERR``, ``ID_ERR``, ``RANGE_ERR``) are cleared when a
readout starts and are sticky until the next start or a core reset.

Units
-----

==============  ======================  ========================================
Unit            Module                  Function
==============  ======================  ========================================
Segment table   ``roe_segtab``          capture register, 1,024 x 64-bit table
                                        in 4 single-port 256x64 SRAMs (bank =
                                        index bits 9:8), bank arbitration
Walker          ``roe_walker``          record start, read sequence, cut into
                                        bursts, record descriptors
Reader          ``roe_reader``          AXI4 AR master, ID and slot
                                        allocation, outstanding-beat tracker
Reorder buffer  ``roe_rob``             R input register, beat-valid table, 8
                                        two-port 256x32 SRAMs, head check,
                                        bypass, drain
Crossbar        ``roe_xbar``            16 x 16 lanes for 1, 2 or 4 channels
Aligners        ``roe_aligner`` (x4)    funnel shifter per channel
Output select   ``roe_outsel``          one completed word per cycle in channel
                                        order, output register
Registers       ``roe_regs``            APB slave in ``pclk``, configuration,
                                        status, table window, crossings
==============  ======================  ========================================

The wrappers ``roe_sram_sp256x64``, ``roe_sram_tp256x32``, ``roe_clock_gate``,
``roe_sync``, ``roe_sync_noreset`` and ``roe_reset_sync`` are the only modules
that instantiate kit cells and macros or hold synchronizers.

Reads and the reorder buffer
----------------------------

The engine numbers the beats of a readout in read order, across records, from
0. This is the global sequence. Beats are grouped into slots of 16
consecutive beats; beat *g* belongs to slot ``(g / 16) mod IDS`` at position
``g mod 16``. Slot *i* occupies ROB addresses ``16 i`` to ``16 i + 15``, and the
bursts that fill it use AXI ID *i*. ``IDS`` is the number of outstanding IDs
(a parameter, 16 by default, 8 to 16 allowed). ID ``i`` is used only while
``i < IDS``.

Bursts are cut from the read sequence where it must break: at a slot
boundary, at a 4 KB address boundary, at the end of the buffer (the wrap) and
at the end of a record. A burst is therefore 1 to 16 beats of consecutive
addresses (``arsize`` = 5, ``arburst`` = INCR). The pieces of one slot are
issued in order on its ID, and AXI returns one ID's bursts in order, so the
write position of a returning beat is simply the count of beats received on
that ID, modulo 16.

Credit
~~~~~~

A burst that covers global beats ``g0 .. g1`` is issued only when
``g1 < D + 16 IDS``, where ``D`` is the number of beats that the drain has
read. A burst is thus issued as soon as the ROB beats that it will overwrite
have been read, independently for each piece of a slot. The round trip is
counted from the AR handshake to the handshake of the burst's last beat. Beat
*g* is needed ``16 IDS`` beats after its credit arrives, and the path from
credit to head check (credit compare, AR handshake, R capture, write, head
check) takes about 5 cycles, so the drain never waits when

    round trip <= 16 IDS - 6 cycles,

which leaves ``IDS - 5`` cycles of slack at the planned round trip of
``15 IDS - 1`` cycles (11 at 16 IDs, 3 at 8).

Outstanding-beat tracker
~~~~~~~~~~~~~~~~~~~~~~~~

For each ID the reader counts the beats requested and not yet received. A beat
whose ID has a count of zero is dropped and sets ``ID_ERR``. A beat with
``rresp`` SLVERR or DECERR is stored and used as returned, and sets
``RESP_ERR``. ``rlast`` is not used to place beats.

Core pipeline
-------------

Edges are counted from the edge that accepts an R beat, which is edge 1.

====  =====================  ===========================================
Edge  Stage                  Register
====  =====================  ===========================================
1     R capture              R input register beside the west pins
2     ROB write, head check  write port A of all 8 SRAMs; read-data
                             register loaded by the bypass, or read port B
                             started
3     crossbar               crossbar register
4     aligner                assembly register and completed-word register
                             of each channel
5     output                 output register beside the output pins
====  =====================  ===========================================

The head check looks in one cycle at the beat-valid table and at the R input
register. If the head's beat is in the R input register it goes straight into
the read-data register at edge 2 (the in-order bypass). Otherwise, once the
beat is valid in the table, read port B is started and the data reaches the
read-data register one edge later. When the bypass takes the head beat while
no SRAM read or held beat is waiting, the head check also starts the SRAM read
of the next beat if that beat is valid in the table, and pops its descriptor
if it begins a record, so that it follows one edge later without an idle
cycle. Each SRAM output drives only the bypass multiplexer and the read-data
flop beside it.

An SRAM read and a bypass can deliver in the same edge: the head is beat
``h``, an SRAM read of ``h`` is in flight, and beat ``h + 1`` is in the R input
register. The beat ``h + 1`` then goes into a one-beat hold register, and
later in-order beats follow it through the hold register until the stream
pauses. Both beats pass in order and without an idle cycle, and a beat that
goes through the hold register takes one edge more.

The beat-valid table keeps one lap bit per position instead of a bit that the
drain clears, so ``out_ready`` stays out of the table's logic. Every accepted
beat is written to the SRAM and marks its position valid for its lap, also a
beat that the bypass or the hold register takes, and the row of ID *i* and that
ID's write counter are clocked only at its accepted beats and at ``start``.
``start`` clears the per-ID
write counters, the head, the lap bits and the descriptor queue, because a
readout whose length is not a multiple of 16 beats leaves its last slot part
filled. A record's first beat waits until its descriptor is in the queue.

While the stage ahead is stalled the drain still starts one SRAM read of the
head's beat, and the read port keeps that word on its output until the next
read, as the macro's model does. ``drain_count`` counts the beat when its read
starts. A new beat for that address can arrive no earlier than three cycles
later (credit, AR handshake, R capture) and is written through port A while
the old word waits on port B's output, which the macro's output latch holds.

Latency
~~~~~~~

When the drain waits for a beat (every earlier beat of the read sequence has
been accepted and every word that they complete has left), the words that the
beat completes are driven on ``out_*`` from edge ``5 + c`` on, where *c* is the
word's position in channel order (0 to ``N - 1``). The last of them therefore
leaves by edge 8. A beat that arrives early waits in the ROB and is not on this
path.

Stage enables
~~~~~~~~~~~~~

Every stage carries a valid bit with its data. A stage loads when ``out_ready``
is high or when it or a later stage holds a bubble. The bubble term is formed
from registered valid bits, so ``out_ready`` passes one gate before the
clock-gate enables of the drain, the crossbar, the aligners and the output
select. ``out_valid`` never depends on ``out_ready``, a bubble is filled while
``out_ready`` is low, and ``out_valid`` and the word hold until taken.

An aligner keeps a completed word until the output select takes it, while its
assembly register goes on filling. The output select takes completed words in
channel order. Because the channel mode is fixed for a readout, every
``N`` beats bring one word of each channel and a completed-word register is
always empty again before the next word of its channel completes.

Throughput
~~~~~~~~~~

With ``out_ready`` high and the memory returning every burst within the round
trip, the output carries one word in every cycle from a record's first word to
its last, in every mode. A record with a sub-word offset needs its extra beat
``e`` before its first word is complete, so the only idle cycle between two
records falls just before the first word of a record with an offset. A wrapped
record therefore costs at most 1 idle cycle, within the allowance of 2.

At the start of a readout the drain waits for the memory. The sustained rate
holds once the memory has returned the first slot, because every later burst
is requested ``16 IDS`` beats ahead of the drain, which covers the round trip.

The bench's throughput figure is ``100 W / (C - A)``, where *W* is the number
of output words, *C* the cycles from the first output word to the last
inclusive, and *A* the sum of ``e`` over every record but the first, taken at
the worst of the three modes.

Segment table
-------------

A capture (``seg_valid`` high at a clock edge) loads the capture register,
whose clock is gated by ``seg_valid``. The entry is written at the next edge
into bank ``index[9:8]``. A capture write always wins its bank; walker and
window accesses of that bank wait. Between the walker and the window, the
walker goes first. A window write and a capture of the same entry in the same
cycle leave the window's value, because the window write waits.

The walker reads the entry of record *k* once record *k* - 2 has begun, so
entry reads never delay the read sequence.

Registers and crossings
-----------------------

``roe_regs`` runs on ``pclk``. The clock of its APB registers and response
flops is gated by ``apb_psel``; the synchronizers, the status copy and the
request flops run on the free ``pclk``. The
configuration registers cross to ``clk`` as held data, qualified by a start
request that crosses through a synchronizer. The start is a four-phase
request and acknowledge. The core copies every field into its own registers at
the edge that takes the start and runs from the copies, so a ``presetn`` alone
lets a running readout finish.

A ``presetn`` that arrives while a start is crossing clears the configuration
under the copy, and it clears the request too. The core acts on a copied start
or window request three cycles after taking it, and only if the synchronized
request still stood at each of the three edges after the copy, so a request
hit by ``presetn`` before the copy is dropped even where the request's
synchronizer resolves late. The core-reset indicator clears a start request
too. The core has no ``presetn`` indicator of its own. It learns of an APB
reset only through the start, stop and window levels that the reset clears
and through the renewal request that it sets. The ``STOP`` level is kept in a
``clk`` register until the readout ends.

With ``rst_n`` at its minimum length and
the indicator's first stage resolving late, the core can also leave reset
before ``pclk`` clears a ``START`` written just before ``rst_n`` fell. The
core then acknowledges the request and drops it, and ``BUSY`` can read 1 for
up to ten ``pclk`` periods after ``CORE_RESET`` reads 0 again. The held
snapshot is reset with the core, so a ``STATUS`` read that takes its value at
the ``pclk`` edge after ``rst_n`` falls can show a mix of the state before the
reset and the reset state.

Status crosses as one snapshot. The core holds ``BUSY``, ``DONE``, the three
error flags and the start acknowledge in ``clk`` registers and flips a toggle.
The toggle crosses through a two-flop synchronizer, ``pclk`` loads the held
snapshot into its copy and returns the toggle through another synchronizer,
and only then may the core take the next snapshot. Each ``STATUS`` read
therefore shows the core's state at one ``clk`` edge, and a change in the core
reaches ``STATUS`` within ten ``pclk`` periods. After every core reset the
core sends one snapshot even if its state equals the reset value, once the
returned toggle has passed its synchronizer, so ``pclk``'s copy is renewed
after every core reset. Because the start
acknowledge travels in the snapshot, a start counts as crossing until a
snapshot taken after the core acted on it or dropped it.

The ``pclk`` side learns of a core reset through an indicator, the core's
synchronized reset taken through a two-flop synchronizer on ``pclk``. The
copy is cleared while the indicator shows the core in reset and refills from
the first snapshot after it. Neither the copy nor the indicator is reset by
``presetn``. The copy can still predate an APB reset, for example when the
core acted on a start just before ``presetn`` or acknowledged a start that
``presetn`` then dropped. ``presetn`` therefore sets a renewal request, a
``pclk`` level that crosses to the core through a two-flop synchronizer.
While it stands, the core sends a snapshot every round trip whether or not
its state changed, and the level falls when two snapshots have been loaded
since the slave left reset. The core took the second after the reset. Until
then a ``STATUS`` read or a ``CTRL`` write waits. Neither waits while the
indicator shows the core in reset, since the copy is then cleared, and a
core reset that the indicator shows ends the renewal. A ``STATUS`` read
takes its value one edge into the access phase, so a read that begins after
``rst_n`` falls sees ``CORE_RESET`` unless the indicator's first stage
resolves late.

The segment-table window uses a four-phase request and acknowledge, with the
address, data and direction held in ``pclk`` registers during the request and
the read data held in ``clk`` registers during the acknowledge. Those data
registers are not reset, so a read that the core finished before ``rst_n``
fell can complete from them while the indicator crosses.

Clocks, resets and modes
------------------------

========  ========  ===================  ==================================
Clock     Port      Period               Domain
========  ========  ===================  ==================================
``clk``   ``clk``   7.27 ns (137.5 MHz)  everything except the APB slave
``pclk``  ``pclk``  20 ns (50 MHz)       ``roe_regs``, asynchronous to clk
========  ========  ===================  ==================================

``pclk`` may stop between APB transfers while ``rst_n`` is high, without
effect on a readout.
``STATUS`` follows the core again within ten ``pclk`` periods after the
clock restarts.

A faster speed grade runs ``clk`` at 6.25 ns (160 MHz) on the same layout.
Every core budget is the same share of the period at both grades (see
*Budgets*); ``pclk``, the APB budgets and the shift mode are unchanged. The
functional constraints of both grades and of the output-pin revision are
written from one template (``constraints/roe_func.sdc.in``) by
``scripts/grade_sdc.py``, which rounds external budgets up and the block's own
bounds down to 10 ps.

In the shift mode both clocks run at 40 ns (25 MHz) from the tester.

==========  ==========  ====================================
Mode        SDC         Case analysis
==========  ==========  ====================================
``func``    functional  ``scan_mode`` = 0, ``scan_en`` = 0
``shift``   scan shift  ``scan_mode`` = 1, ``scan_en`` = 1
==========  ==========  ====================================

Resets
~~~~~~

``rst_n`` resets the core and ``presetn`` the APB slave. Each is asserted
asynchronously and released through a two-flop reset synchronizer in its own
domain, so the domain leaves reset at the second edge of its clock after the
reset pin rises (the third if the first stage resolves late). A reset also clears its domain while that domain's clock is
stopped, because the flops are reset asynchronously. While ``scan_mode`` is 1
the synchronizers are bypassed.

``rst_n`` must be held low for at least 60 ns and for at least three rising
edges of ``pclk``, and ``presetn`` for at least 60 ns (three ``pclk`` periods,
eight ``clk`` periods). That length resets every flop. The other domain takes each
reset edge at one of its own clock edges, through a synchronizer, before any
logic uses it. ``pclk`` sees the core's synchronized reset, which stays low
for at least three ``pclk`` periods, through the core-reset indicator; it
shows the core in reset from the second ``pclk`` edge after ``rst_n`` falls
(the third if its first stage resolves late) to the second after the core
leaves reset. ``clk`` sees ``presetn`` only through the request levels that it
clears or sets (*Registers and crossings*).

========================  ============================================
Reset                     Effect
========================  ============================================
``rst_n`` alone           The core goes idle: outstanding reads are
                          abandoned, the pipeline and status are cleared
                          and ``axi_arvalid``, ``axi_rready`` and
                          ``out_valid`` are low. A window access that is
                          waiting ends with ``apb_pslverr``, or OKAY
                          if the core had done it before ``rst_n``
                          fell. One made while ``CORE_RESET`` reads 1
                          ends with ``apb_pslverr``, and a ``START``
                          written then also ends with
                          ``apb_pslverr`` and has no effect. A
                          ``START`` that completes before the
                          indicator shows the reset is dropped. The
                          configuration registers keep their values.
                          The segment table keeps its entries, but a
                          write in the ``clk`` cycle in which ``rst_n``
                          falls can leave one entry of its bank
                          undefined.
``presetn`` alone         The APB registers return to their reset
                          values and ``apb_pready`` is low. A running
                          readout finishes from its copies, and a
                          ``STOP`` written before the reset still ends
                          it at the next record boundary. A start or
                          window request is dropped if ``presetn``
                          comes before the core copies it; in the
                          three ``clk`` cycles after the copy it is
                          dropped or carried out.
                          ``STATUS`` and the core-reset indicator are
                          kept, and a ``STATUS`` read or ``CTRL``
                          write waits until a snapshot taken after
                          the reset has arrived, so the first access
                          after the slave leaves reset sees the core's
                          state.
both                      Everything returns to its reset state.
========================  ============================================

The memory controller is reset with ``rst_n``, so no beat from before a core
reset arrives after it. Captures while the core is in reset are dropped. The
first capture that is stored is one sampled at the third ``clk`` edge after
``rst_n`` rises.

Scan
~~~~

Full scan uses 8 chains of ``sg13g2_sdfrbpq_1`` flops balanced within 5%.
Chain 7 starts with the ``pclk`` flops and continues into ``clk`` flops
through a lockup latch. No chain ends on a synchronizer's first stage. Every
clock gate is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``. SRAM BIST
pins are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied to 1.

A chain link that leaves a datapath register whose value changes with most
beats (the ROB's input and read registers, the crossbar's chunk register, the
aligners' assembly and word registers and the output register) passes an
``sg13g2_and2_1`` whose other input is ``scan_en``. The next flop's scan input
then holds still outside the shift mode. Without the gate every toggle of the
register costs the next flop about 20 fJ of internal energy at its scan input
(the typical Liberty's table for that pin, which has no entry for a scan
enable of 0). The base and the compact derivative carry 3,067 such gates
(about 27,800 um\ :sup:`2`). The two-bank derivative leaves the ROB's links
plain (2,556 gates), since with them global routing overflowed between its
ROB columns.

Clock gating
------------

Each readout unit (walker, reader, ROB, crossbar, aligners, output select) has
a gate at the top of its branch of the clock tree that is enabled only while a
readout runs, so the idle block clocks only the segment table, the registers, the synchronizers and
a few control flops. Within the datapath, each stage register is gated by its
load enable. The walker's and the reader's register groups that load once a
record or once a burst have gates of their own: record preparation, record
start, next record, burst cut, burst address and count, the AR payload and
each ID's outstanding count. Each ID's ROB write count is clocked with its
slot's table row. The capture register is gated by ``seg_valid``, the segment-table
SRAM clock by an access and ``roe_regs`` by ``apb_psel``.

Clock tree
----------

The tree is planned from the floorplan and the clock gates, not left to the
tree builder's defaults. Figures come from the runs named in *Release 1.1*:
trials at the tree stage (a letter and a number), routed runs with a partial
sign-off (F), and the whole sign-off of the release (L3 for this revision).

Sinks. ``clk`` reaches 4,770 clock pins (4,750 flops and 20 SRAM clock pins)
through 114 clock gates; ``pclk`` reaches 195 flops and the lockup latch
through one gate. The present layout has 139 clock gates, 137 of them on
``clk``, after the register block's status snapshot and the walker's and
reader's finer gates (*Clock gating*).

Unit gates. Each of the nine unit gates stands at the median position of the
sinks that it gates, so the tree below it stays inside its unit, and only the
ungated part of the tree crosses the die from the ``clk`` pin on the west
edge:

===================  =====  ==========================
Unit gate            Sinks  Position (um)
===================  =====  ==========================
walker               255    532, 293
reader               116    446, 494
ROB                  1,064  804, 675
crossbar             299    1,601, 902
aligner 0 to 3       516    1,774 to 2,134, 796 to 837
output select        265    2,262, 807
===================  =====  ==========================

Release 1.0 placed all nine gates beside the ``clk`` pin. Each unit's branch
then crossed the die on its own, about 2 mm to the crossbar, aligners and
output select. With the gates at their sinks, the placed tree's power
estimate is 1.5 mW lower at the same settings (trials C5 and C10).

Leaves. A leaf buffer drives at most eight sinks, the library's fanout limit,
which the sign-off holds on clock nets too. The leaves aim at a slew of 220 ps
at the register clock pins at the slow corner, which leaves the pins under the
sign-off's 150 ps at the typical corner (118 ps). The clock-pin internal
energy of ``sg13g2_sdfrbpq_1`` changes by less than 3% between 19 and 330 ps
of input slew (its typical Liberty table), so the slower edge costs the flops
nothing, and one ``sg13g2_buf_2`` drives eight sinks: 760 of the 800 leaves
are ``sg13g2_buf_2``. The builder's own aim, 92.5 ps, had taken 582
``sg13g2_buf_8`` leaves in release 1.0 (4.0 of its 9.4 mW of clock network).

Cells. The tree is built from ``sg13g2_buf_2``, ``_4`` and ``_8``, with an
``sg13g2_buf_8`` at the root. ``sg13g2_buf_16``, 179 of release 1.0's buffers
above the leaves (2.4 mW), is left out. A tree of ``sg13g2_buf_2`` and ``_4``
alone saves another 0.3 mW (runs F15 and F16) but is slow below the gates: a
gate at the top of a wide branch then sees the clock well ahead of its
registers, which the ``out_ready`` enables of the output-pin revision cannot
afford (the ROB's read gate, whose 264 registers span 1.4 mm, needed 527
repair cells there). With ``sg13g2_buf_8`` that revision needs none.

Skew. The bound is 200 ps (release 1.0: 100 ps). Balancing the far branches
against the near, ungated ones takes chains of delay buffers, and the wider
bound saves about 0.85 mW of them in the placed-tree estimate (trials C6 and
C5). Hold is repaired after the tree.

Memory clock pins. The SRAM reads bind setup at 160 MHz (see *Budgets*), and a
tree balanced by the builder clocks the memories after the registers that
capture their reads, since the memory branches pass the unit gates and drive
the macro pins' load (0.27 ns after the ROB's read-data registers in trial T10
of release 1.3). After the tree is built, each buffer that drives only memory
clock pins, and each segment-table bank's clock gate, therefore takes its
clock from higher in the tree, on the nearest net above that has room for one
more load but never straight from a clock gate's output. The ROB's memory
leaves hang on the net below the ROB's unit gate root buffer, and the bank
gates two stages higher than the builder put them; the buffers left without
loads are removed. At the slow corner the ROB SRAMs are then clocked 0.47 to
0.77 ns before their read-data registers (1.57 to 1.87 ns against 2.23 to
2.38 ns) and the banks 0.27 to 0.35 ns before their value registers (trial
T15). The banks go no higher because their address and enable inputs, whose
setup the early clock shortens, have less time to spare than the ROB's.
Release 1.1 and 1.2 moved each memory branch one stage up, which with the
160 MHz netlist found a net already at the fanout limit and stopped the flow
(T4). A plan of pin latencies that the builder builds as skew met 160 MHz too
(T7), but delayed the whole tree by 0.46 ns and added 166 buffers, 1.4 mW of
clock power.

Latency. The mean clock arrival at the registers is 2.17, 1.36 and 0.91 ns at
the slow, typical and fast corners in release 1.3 (run P1), against 2.53,
1.55 and 0.99 ns in release 1.1 and 2.00, 1.28 and 0.87 ns in release 1.0:
the tree has fewer levels than release 1.0's (11 against 14) but smaller,
slower buffers. The hand-off views carry it.

=================================  ===========  ===========
Base revision, sign-off figure     Release 1.0  Release 1.1
=================================  ===========  ===========
Clock network power                9.43 mW      5.47 mW
Full-load power                    76.6 mW      72.2 mW
Clock buffers                      1,207        1,130
Hold cells                         2,360        1,483
Worst setup slack, slow corner     +0.566 ns    +0.696 ns
Worst hold slack                   +0.078 ns    +0.043 ns
=================================  ===========  ===========

Floorplan
---------

The core is a rectangle 1.6 times as wide as it is tall, at 52% utilization
(standard cells and macros over the core area). The outline was fixed at RTL
freeze from the routed cell area: 584,509 um\ :sup:`2` of cells and
1,142,855 um\ :sup:`2` of macros (8 x 702.83 x 136.97 um plus 4 x 784.48 x
118.78 um) make a core of 381 rows by 4,801 sites, 2,304.5 x 1,440.2 um
(3.32 mm\ :sup:`2`), inside a die of 2,324.6 x 1,462.9 um. The plan's estimate
of 0.8 mm\ :sup:`2` of cells gave a core of 2,445 x 1,528 um; the design has
fewer cells than planned (see Cells).

Data moves from west to east. The ROB SRAMs stand in two columns of two facing
pairs in the north-west; in each pair the lower SRAM is mirrored so that both
pin edges face one horizontal channel of 100 um, open at both ends. The two
columns stand 40 um apart, because that gap is the only north-south route
between the pairs: abutted macros broke the deck's spacing rules at their
edges, and a gap of 20 um overflowed in global routing. The R input register
sits beside the AXI pins at the west mouths, and the crossbar stands at the
east mouths. The segment table stands as two facing pairs along the south
edge in its centre and east, with 100 um channels. Capture and APB pins are in
the west half of the south edge, west of the table. The crossbar, aligners and
output select fill the east part north of the segment table, with the output
register along the east edge. The north-east corner holds no macro, so that
the north pins of the output-pin revision lie directly above the output
register.

Sides of a macro without pins get a 10 um halo, and soft blockages keep logic
out of the channel mouths until global placement has settled. The power grid
has Metal1 rails, horizontal Metal5 straps, Metal5 straps every 25.2 um across
the SRAMs' Metal4 supply pins, and vertical TopMetal1 straps; the rails run
parallel to Metal5, so they join the grid at TopMetal1. The supply pins are on
TopMetal1, signals stay on Metal2 to Metal5, and TopMetal2 is left to the top
level.

Spare cells
~~~~~~~~~~~

The base revision carries spare cells, so that a functional fix after tapeout
needs new metal and via masks only. They stand in groups of one fixed mix,
which holds what a small fix needs: a register and the gates around it.

=====================  =====  =========================================
Cell                   Count  Use
=====================  =====  =========================================
``sg13g2_sdfrbpq_1``   2      the design's scan flop with reset
``sg13g2_inv_1``       1      inverter
``sg13g2_buf_1``       1      buffer
``sg13g2_nand2_1``     1      NAND2
``sg13g2_nor2_1``      1      NOR2
``sg13g2_and2_1``      1      AND2
``sg13g2_or2_1``       1      OR2
``sg13g2_mux2_1``      1      MUX2, or an OR with the select on one input
``sg13g2_xor2_1``      1      XOR2
``sg13g2_a21oi_1``     1      AOI21
``sg13g2_o21ai_1``     1      OAI21
``sg13g2_tielo``       4      ties, eight inputs each
=====================  =====  =========================================

A group's 31 inputs are tied low by its own tie cells and its outputs are
open. The flops' clock pins are tied as well, rather than hung on the nearest
leaf of the tree. From the library, a flop on a running clock takes about
4.4 uW of internal power and 0.6 uW of pin load at 137.5 MHz, so the spares'
292 flops would cost about 1.5 mW before the leaf buffers that the tree would
add for them, against 1.3 mW left under the power goal and 0.5 mW under the
clock network's 6.0 mW. A fix must in any case pick its register's clock (a
unit's gated branch, the free ``clk`` or ``pclk``), and it does so by moving
the clock pin from its tie to a leaf that has room. The spares and their tie
nets are marked do-not-touch, so no repair, buffering or resizing reaches
them.

Every standard cell lies within 100 um of a group, measured from the cell's
centre to the box of the group's cells, and every group holds two spare
flops. The groups are placed where the logic is, both clock domains included:
after global placement, the placement script covers the centres of the placed
cells and of the ports (whose buffers come later) greedily with circles of
85 um, on candidate sites clear of the macros and their halos, and puts each
group in the nearest pair of abutting row pieces that holds it. The groups
are fixed, so legalization moves the logic around them. After legalization,
after the clock tree and after repair on global routes, a cell that lies
beyond 95 um gets a further group in the same way. The margin of 15 um covers
legalization and the cells that the tree and repair add.

On this floorplan the rule needs 146 groups (138 at placement, 6 of them after
legalization, 5 after the tree and 3 after repair on global routes). Nine of
them aim at sites along the west edge and in the channel between the ROB
columns, where the SRAMs cut the rows; the nearest row pair that holds a group
lies 0.75 to 1.5 mm east, so they stand there beside one another and serve the
logic east of the ROB, while the cells that global placement had left at
those sites are legalized onto rows that other groups reach. The groups hold
1,752
spare cells and 584 ties, 5.3% of the 32,914 other standard cells, and
36,900 um\ :sup:`2` (0.5 points of utilization). About 2% would have allowed
4.5 cells a group, fewer than the two flops and one gate of each kind, so the
reach rule and the mix set the count. The floorplan check holds the placed
design to this plan (mix, ties, open outputs, group size and the 100 um
reach) in CI, and fails on a placement without spares. The figures are those
of the release 1.2 base (*Release 1.2*), whose groups are highlighted below
(``make layout-picture``).

.. image:: spares.png
   :alt: standard cells of the release 1.2 base, spare groups highlighted

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``38606fd``, after the runs recorded in the runs
table had called for the last changes (the segment-table read register, the
local mode copies, the one-gate ``out_ready`` enables and the ROB's
look-ahead read). From then on an RTL change needs a reason from a report, a
review or a failing test.

Compact derivative
------------------

A second acquisition ASIC has a slot of at most 1,850 x 1,480 um of die for
the engine. The compact derivative fills it with the base's synthesized
netlist (one synthesis for both layouts), clocks, modes, budgets and pin
edges, laid out again and closed at 137.5 MHz against the base's 137.5 MHz
constraints. It is signed off at 137.5 MHz only and has neither the
output-pin nor the metal-only revision. The base's layout does not change.

Outline
~~~~~~~

The margins between core and die are the base's, 21 sites (10.08 um) at the
sides and 3 rows (11.34 um) at top and bottom. The slot then holds
``(1,480 - 2 x 11.34) / 3.78`` = 385.5 rows and ``(1,850 - 2 x 10.08) / 0.48``
= 3,812.2 sites, so the core is 385 rows by 3,812 sites:

=====================  =========================  ==============
Figure                 Compact derivative         Base
=====================  =========================  ==============
Core                   1,829.76 x 1,455.30 um     2,304.48 x 1,440.18 um
Die                    1,849.92 x 1,477.98 um     2,324.64 x 1,462.86 um
Die area               2,734,145 um\ :sup:`2`     3,400,623 um\ :sup:`2`
Core area              2,662,850 um\ :sup:`2`     3,318,866 um\ :sup:`2`
Utilization (planned)  65%                        52%
=====================  =========================  ==============

The planned utilization counts the 600,180 um\ :sup:`2` of standard cells of
the release 1.3 base (fill excluded) and the 1,142,855 um\ :sup:`2` of
macros.

Macro arrangement
~~~~~~~~~~~~~~~~~

The data flow and the pin edges are the base's, so the arrangement is the
base's, narrowed. The ROB SRAM is 702.83 um wide. Two columns with the 40 um
gap take 1,445.66 um of the 1,829.76 um core width and three would take
2,188.5 um. A single column of four facing pairs would be 1,525.8 um tall,
more than the core. The ROB therefore keeps two columns of two facing pairs in
the north-west, 60 um from the west core edge, each pair's lower SRAM mirrored
(``MX``) so that both pin edges face the pair's channel. The segment table
keeps two columns of one facing pair each along the south edge, flush with
the east core edge. Stacked in one column its four banks would be 685 um
tall and 784.48 um wide, which leaves no room for the output side north of it.

==================  ================  ========  ===========  =======
SRAM                x (um)            y (um)    Orientation  Channel
==================  ================  ========  ===========  =======
ROB 0, 2            70.34, 813.32     1,326.78  ``R0``       upper
ROB 1, 3            70.34, 813.32     1,088.64  ``MX``       upper
ROB 4, 6            70.34, 813.32     941.22    ``R0``       lower
ROB 5, 7            70.34, 813.32     703.08    ``MX``       lower
Segment table 0, 2  259.50, 1,054.14  11.34     ``MX``       table
Segment table 1, 3  259.50, 1,054.14  230.58    ``R0``       table
==================  ================  ========  ===========  =======

Positions are the lower-left corners in die coordinates, after the macro
placer's move onto the track grid (up to 0.36 um east). The east bank pair
stands two sites in from the core edge to leave room for that move.

The space left for standard cells falls into regions, each with its share of
the logic:

=================  =====================  ==============  ==========================
Region             Size (um)              Row area        Planned logic
                                          (um\ :sup:`2`)
=================  =====================  ==============  ==========================
Middle band        1,516 x 334            499,416         ROB control under the ROB,
                                                          walker and reader in the
                                                          west, aligners in the east
East strip         314 x 1,107            346,084         crossbar, aligners, output
                                                          select and register
ROB channels       2 x 1,466 x 101        233,307         R input and read-data
                                                          registers, memory ties
Table channel      1,590 x 100            120,230         bank read registers, ties
West of the table  239 x 348              83,219          capture register, APB
                                                          registers, south ports
West strip,        50 x 774, 40 x 774     17,888          AXI port buffers
column gap
=================  =====================  ==============  ==========================

The west strip and the column gap have rows only at the two channel heights.
The output side (crossbar 25,347, aligners 193,635 and output select
24,857 um\ :sup:`2` in the base) comes to about 304,000 um\ :sup:`2` with its
share of the tree, repair and spare cells (25% in the base). At the base's
bin density of 55% the east strip holds 190,000 um\ :sup:`2` of it, and the
rest spread over the middle band (trial D1). Global placement therefore fills
bins to 65% (225,000 um\ :sup:`2` in the strip), and the pins are placed
again after a first global placement, once the logic they serve is placed
(*Compact derivative: closing the slot* in the runs). The crossbar's
registers are placed in the lower ROB channel next to the read-data
registers, not in the east strip; held in the strip they overflowed global
routing at its south end (trial D8). Over all rows the standard cells fill
46% of 1,293,175 um\ :sup:`2`, against 31% of 1,948,856 um\ :sup:`2` in the
base. ``make compact-regions`` prints each region's cell area and density.

Pins
~~~~

The west edge carries ``clk``, ``rst_n`` and the 316 AXI pins over 1,478 um
(3,519 Metal3 tracks at 0.42 um). The east edge carries the 262 ``out_`` pins
above the segment table, between 359 and 1,478 um (2,664 tracks). The 176
south pins (capture, APB, scan, ``pclk``, ``presetn``) stop 10 um short of the
segment table, which leaves them the die's first 249.2 um. The pin placer
packs them at its minimum of 0.84 um in two groups, some in the margin west
of the core, the first 2.1 um from the die corner.

Channels
~~~~~~~~

A ROB SRAM has 368 signal pins on Metal2 along its 702.83 um pin edge. 84 of
them carry the ports (write address, data and enable; read address, data and
enable, 42 nets a port), 2 are clocks and 252 are held constant (bit masks,
the unused data input and the BIST pins). A channel faces four SRAMs, so 336
port nets and about 130 tie cells (eight pins each) start in it. Write data
and addresses enter from the west mouth and read data leaves by the east
mouth, so at the column gap the channel carries the east column's write ports
and the west column's read ports, 164 nets, and each mouth carries 164 nets
in one direction.

The horizontal layers are Metal3 and Metal5 at 0.42 um. A channel W um wide
gives ``2 W / 0.42`` tracks. Metal4 cannot cross either SRAM, and Metal5 over
an SRAM keeps about 250 of its 326 tracks, since the memory grid's 11 straps
of 2.2 um take 23% of them; the router leaves them almost unused, so only the
channel and gap tracks count. The two facing pin edges need 736 Metal2 stubs
per 702.83 um against 1,464 Metal2 tracks, 50%. A channel of 100 um gives
476 tracks. Placement puts the registers that the SRAM pins feed into the
channel, and the crossbar into the lower one, so the lower channel's east
mouth carries both channels' read data (316 nets in trial D1, about two
thirds of its tracks) and the upper channel's read data turn down the column
gap (118 to 124 nets on 166 tracks). The channels therefore stay 100 um wide,
the width that the base routed without overflow, and the column gap 40 um.

A segment-table bank has 344 signal pins on its 784.48 um edge: 203 port nets
(address, 64 data in, 64 mask, 64 data out, enable, write and read), the clock
and 141 constant pins. The four banks have 610 distinct port nets, since the
write data are shared, and all of them leave by the west mouth toward the
segment-table logic. The channel's 476 tracks carry 313 nets at its middle in
trial D1 (67%), against 376 in the base's channel, which routed. It stays
100 um wide.

The column gap of 40 um between the ROB columns is the only north-south route
between the ROB pairs west of the east strip and keeps the base's reason for
its width. The global route's congestion map of the layout
(``make compact-pictures``) shows it and the lower channel's east end as the
most crowded places on the die:

.. image:: congestion_compact.png
   :alt: global-route usage per gcell of the compact derivative, worse direction

Power grid
~~~~~~~~~~

The grid is the base's, cut to the new outline: Metal1 rails, horizontal
Metal5 straps of 1.2 um every 75.6 um (20 and 19 across the core), vertical
TopMetal1 straps of 2.2 um every 75.6 um (25 and 24, against 31 and 30 in the
base), and Metal5 straps of 2.2 um every 25.2 um across each SRAM's Metal4
supply pins. The pitch is unchanged and the full-load current is the base's
(about 61 mA at 73.5 mW and 1.2 V), so each TopMetal1 strap carries about 24%
more of it. As in the base, each segment-table bank's periphery
supply is reached by one Metal5 strap. The bound is 3% per rail.

Clock tree
~~~~~~~~~~

The tree follows the base's plan (*Clock tree*): each unit gate at the median
of its sinks, leaves of at most eight sinks at a 220 ps slew aim, an
``sg13g2_buf_8`` root, a skew bound of 200 ps, and the memory branches moved
up after the tree is built. Below the root it uses ``sg13g2_buf_2`` and
``_4`` only, since the reason for ``sg13g2_buf_8`` in the base's tree, the
``out_ready`` enables of the output-pin revision, does not apply to a
derivative that has no such revision. With the pins placed after placement
the smaller buffers saved 0.49 mW of clock network (trials D6 and D7). The
gates move with the logic:

=============  ==========  ============  ===========
Unit gate      Sinks       Base (um)     Compact (um)
=============  ==========  ============  ===========
walker         255         532, 293      187, 380
reader         116         446, 494      307, 516
ROB            1,064       804, 675      647, 686
crossbar       299         1,601, 902    1,235, 875
aligner 0-3    516         1,774-2,134,  1,575-1,750,
                           796-837       622-663
output select  265         2,262, 807    1,819, 618
=============  ==========  ============  ===========

The tree builder reports a skew of 211 ps and a latency of 2.73 to 2.94 ns at
the slow corner (base 215 ps and 2.26 to 2.47 ns), and counts the skew against
its 200 ps bound with its own allowance. Seven of the eight ROB memory leaves
hang on the net below the ROB's unit gate root buffer and one on a leaf, and
the bank gates move two stages up, as in the base. The compact's single
grade does not need the early memory clock: its SRAM read stage has 1.16 ns
(*Budgets*).

Hold in the shift mode
~~~~~~~~~~~~~~~~~~~~~~

The routed stage repairs hold with the functional constraints, in which the
scan inputs carry no hold check. In the derivative's slower tree a chain's
first flop can be clocked well after the mean arrival that the shift mode's
scan input budget counts from, and one missed hold by 0.067 ns at the fast
corner. The derivative's flow therefore has a stage on the routed database
that reads the shift mode's constraints and repairs the ends that miss
0.05 ns, with the changed nets routed again (12 hold cells).

Spare cells
~~~~~~~~~~~

The spare plan is the base's (*Spare cells*): the same mix, groups placed by
covering the placed cells with circles of 85 um, a top-up after
legalization, after the tree and after repair, and the 100 um reach. The
count follows the area that the logic covers, not its density: the rows add
up to 1.29 mm\ :sup:`2` against 1.95 mm\ :sup:`2` in the base, but the
channels and strips are narrow, so circles overlap more. The layout has 133
groups (126 at placement, 4 after the tree, 3 after repair), against 149 on
the base. West of the ROB rows stand only at the channels' heights, so a
group there may take a row pair up to 100 um above or below its aim (40 um in the base);
with 40 um the groups aimed at the AXI pins landed in the east strip and left
nine cells out of reach (trial D6). The top-ups count the ports as cells, and
three groups aimed at the ports beside the ROB pairs, at (25.1, 1,046.3) um,
still land in the east strip, where they serve little (two in the release
1.4 record, which miscounted).

Two-bank derivative
-------------------

The compact ASIC has a second memory option, in which the segment table's
1,024 entries stand in two single-port 512x64 SRAMs
(``RM_IHPSG13_1P_512x64_c2_bm_bist``) instead of four 256x64. The two-bank
derivative (configuration ``roe_seg512``) has the base's function, ports,
clocks, modes, budgets and pin edges and the ROB's eight two-port SRAMs. Only
the segment table and its SRAM wrapper differ (``rtl/seg512/``), so the
derivative has its own synthesis. It is laid out in the compact's slot less
the macro area saved, at most 1,850 x 1,480 um and 2,665,000 um\ :sup:`2` of
die, and signed off at 137.5 MHz only, with neither the output-pin nor the
metal-only revision. The base and the compact derivative do not change.

Memory set
~~~~~~~~~~

==========================  =====  ===============  ====================  ====================
SRAM                        Count  Size (um)        Two-bank derivative   Compact derivative
==========================  =====  ===============  ====================  ====================
ROB, 2P 256x32              8      702.83 x 136.97  770,133 um\ :sup:`2`  770,133 um\ :sup:`2`
Segment table, 1P 512x64    2      784.48 x 191.34  300,205 um\ :sup:`2`  --
Segment table, 1P 256x64    4      784.48 x 118.78  --                    372,722 um\ :sup:`2`
Total                                               1,070,338             1,142,855
==========================  =====  ===============  ====================  ====================

Bank mapping
~~~~~~~~~~~~

Bank ``index[9]`` holds the entry at address ``index[8:0]``, so bank 0 holds
entries 0 to 511 and bank 1 entries 512 to 1,023. The rules of the segment
table are unchanged: a capture always wins its bank, the walker goes before the
window, and walker and window accesses of a bank that a capture holds wait.
With two banks a capture holds half of the table instead of a quarter, so a
walker read waits for a capture at any index of its half (a capture at 300
delays a read of entry 100, which the base's banks 1 and 0 would not), and a
burst of captures at consecutive indices holds one bank for up to 512 cycles.
Entry reads still take the base's three cycles from the cycle that starts
them, and the walker reads each entry as early as in the base (*Segment
table*).

Table read at 137.5 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The kit's slow-corner Liberty gives the 512x64 SRAM a clock-to-output of 6.42
to 6.73 ns over its slew and load range, against 5.15 to 5.46 ns for the
256x64, out of the 7.27 ns period. At placement with ideal clocks (trial G1)
the read from bank 1 to its read register misses by 0.161 ns: 6.801 ns in the
SRAM, 0.089 ns of wire and buffers, 0.321 ns of setup and 0.22 ns of
uncertainty. The paths into the banks have room. The worst, the walker's
request through the arbitration to ``A_WEN`` of bank 1, has 1.791 ns of slack
against the SRAM's 0.605 ns setup, and the bank clock gates' enables have
2.95 ns.

The read therefore closes by clocking the banks ahead of their read
registers, not by a second cycle. A lead of L ns adds L to the read and takes
it from the inputs, so any lead between 0.16 and 1.79 ns meets both at
placement, and the plan aims at about 0.8 ns, which leaves each side about
0.6 ns for the tree's skew and the routed wires. After the tree is built,
each bank gate is tried on every net of the tree on its way up to the root
that has room for a load, timed there with placement parasitics, and left on
the one whose lead over the bank's 64 read registers comes nearest 0.8 ns.
The driver of that net, which then also drives the wire to the gate, is sized
to ``sg13g2_buf_8``. A count of stages does not serve, since the delay of a
stage depends on its load: four stages gave a lead of 0.29 ns in trial G1 and
five stages 0.66 ns in G2 but 0.17 ns in G3, where the tap's ``sg13g2_buf_2``
drove 211 fF to the gates with a slew of 0.67 ns (*Two-bank derivative:
closing the table read* in the runs). In the committed layout (trial G7) the
sign-off measures leads of 0.66 and 0.73 ns, read slacks of +0.722 and
+0.747 ns, and +1.21 ns on the worst path into a bank. Routed, that path is
the capture data to bank 1's ``A_DIN[61]``, whose write data run along both
banks, not the walker's request that binds at placement.

A read register holds all 64 bits of its
bank, and the half and bank select run in the next cycle, which has more than
5 ns to spare. This takes the select gate (0.19 ns in the compact's worst
read path) out of the SRAM read stage, for 64 more flops than four banks of
32-bit registers would need with two banks. Two banks of 64 flops equal the
base's four banks of 32.

A two-cycle read was not chosen. It would need the bank's output to hold for
a second cycle, and a capture in that cycle, which always wins its bank,
would change it. Since the read keeps its single cycle, no record length
delays the read sequence that would not in the base.

Outline
~~~~~~~

The width is the compact's, 3,812 sites, and the rows follow from the area:
``(2,665,000 / 1,849.92 - 2 x 11.34) / 3.78`` = 375.1, so the core is 375
rows by 3,812 sites:

=====================  =========================  ==========================
Figure                 Two-bank derivative        Compact derivative
=====================  =========================  ==========================
Core                   1,829.76 x 1,417.50 um     1,829.76 x 1,455.30 um
Die                    1,849.92 x 1,440.18 um     1,849.92 x 1,477.98 um
Die area               2,664,219 um\ :sup:`2`     2,734,145 um\ :sup:`2`
Core area              2,593,685 um\ :sup:`2`     2,662,850 um\ :sup:`2`
Utilization (planned)  64%                        65%
=====================  =========================  ==========================

The planned utilization counts the compact's 596,821 um\ :sup:`2` of
standard cells less the 7,751 um\ :sup:`2` that two fewer banks take from the
segment table's logic, and the 1,070,338 um\ :sup:`2` of macros. The width is
kept because the ROB's two columns with their west margin and gap take
1,525.66 um, and the east strip beside them holds most of the output side.
The ten rows come out of the middle band, which the compact left 39% full.
The committed layout (trial G7) fills the core to 63.4%.

Macro arrangement
~~~~~~~~~~~~~~~~~

The ROB is the compact's, ten rows lower and with a column gap of 60 um
(*Channels*). The two banks stand in one row on
the south core edge, flush with the east core edge as in the compact, each
mirrored (``MX``) so that its pin edge faces north into the middle band. The
table band is 191.34 um tall against the compact's 337.56 um of two bank rows
and their channel. The banks need no channel of their own, since no other
macro faces them.

==================  ================  ========  ===========  =======
SRAM                x (um)            y (um)    Orientation  Channel
==================  ================  ========  ===========  =======
ROB 0, 2            70.34, 833.48     1,288.98  ``R0``       upper
ROB 1, 3            70.34, 833.48     1,050.84  ``MX``       upper
ROB 4, 6            70.34, 833.48     903.42    ``R0``       lower
ROB 5, 7            70.34, 833.48     665.28    ``MX``       lower
Segment table 0, 1  259.50, 1,054.14  11.34     ``MX``       --
==================  ================  ========  ===========  =======

The regions for standard cells, with the logic of the committed layout (G7)
in them, are (``make seg512-regions``):

=================  ===============  ==============  ==========================
Region             Size (um)        Row area        Planned logic, and its
                                    (um\ :sup:`2`)  density in G7
=================  ===============  ==============  ==========================
Middle band        1,536 x 443      674,391         ROB control under the ROB,
                                                    walker and reader in the
                                                    west, segment-table logic
                                                    along the bank pins,
                                                    aligners in the east (49%)
East strip         294 x 1,216      356,009         crossbar, aligners, output
                                                    select and register (33%)
ROB channels       2 x 1,486 x 101  237,648         R input and read-data
                                                    registers, memory ties
                                                    (53% and 35%)
West of the table  239 x 201        48,128          capture register, APB
                                                    registers, south ports
                                                    (28%)
West strip,        50 x 774,        72,738          AXI port buffers, nets
column gap         60 x 774                         through the gap (22%, 5%)
=================  ===============  ==============  ==========================

Pins
~~~~

The pin edges and orders are the base's. The west edge carries ``clk``,
``rst_n`` and the 316 AXI pins over 1,440 um (3,429 Metal3 tracks). The east
edge carries the 262 ``out_`` pins above the segment table, between 212.68 um
and the die's top edge (2,922 tracks). The 176 south pins stop 10 um short of
bank 0, in the die's first 249.50 um, where the pin placer's 0.84 um
minimum needs 148 um.

Channels
~~~~~~~~

The ROB channels keep the compact's 100 um. The column gap between the ROB
columns, the most crowded place of the compact and of trials G1 to G3, is
60 um instead of 40 um, and the east strip 20 um narrower. With 40 and 45 um
global routing overflowed there after repair, beside ROB 5 and 7 (30 and 59
edges, trials G4 and G6), and 44 to 50 um put the grid's TopMetal1 pieces
beside the gap within spacing of each other (two faults after routing in
G5). With 60 um the global route keeps 10 edges over the adjusted capacity,
all with free tracks, and detailed routing ends clean. A segment-table bank has 348 signal pins on its 784.48 um
pin edge: 204 port nets (9 address, 64 data in, 64 mask, 64 data out, enable,
write and read), the clock and 143 constant pins. The edge faces the middle
band directly. Its 1,634 Metal2 tracks carry the pins' stubs (21%), and the
write data and masks, which run along both banks, take the band's horizontal
tracks, 476 in its first 100 um (Metal3 and Metal5 at 0.42 um). In the
compact all four banks' nets passed the west mouth of one 100 um channel.

Power grid
~~~~~~~~~~

The grid is the compact's, cut to 375 rows: Metal1 rails, horizontal Metal5
straps of 1.2 um and vertical TopMetal1 straps of 2.2 um every 75.6 um, and
Metal5 straps of 2.2 um every 25.2 um across each SRAM's Metal4 supply pins.
The pitch is unchanged and the full-load current is the base's, so the bound
of 3% per rail holds as in the compact.

Clock tree
~~~~~~~~~~

The tree follows the compact's plan: unit gates at the median of their sinks,
leaves of at most eight sinks, ``sg13g2_buf_2`` and ``_4`` below an
``sg13g2_buf_8`` root, and the ROB's memory branches moved up as far as their
unit gate allows. The bank gates take the net that gives their banks a lead
of about 0.8 ns over their read registers (*Table read at 137.5 MHz*).

Spare cells
~~~~~~~~~~~

The spare plan is the compact's, with groups taking rows up to 100 um above or
below their aim. The 60 um column gap has rows 40 um wide, which hold a group,
and every group of the committed layout stands within 60 um of its aim. With
the 40 um gap (trials G1 to G3) a group aimed between the ROB pairs found no
row pair nearer than 152 um, since the gap's own rows were 20 um wide, and it
landed in the east strip, 731 um from its aim, unless its band was widened
to 160 um.

What the compact taught
~~~~~~~~~~~~~~~~~~~~~~~

Empty area. The compact's middle band held 196,026 um\ :sup:`2` of cells on
499,416 um\ :sup:`2` of rows (39%) and left an empty area between the walker
and the output side. Here the rows that the lower table band frees join that
band, and the die gives back no more than the macros' area, so the band is
larger, not fuller. The output side is not held to the east strip (bins fill
to 65% as in the compact), and it spreads west into the band, which is 49%
full in the committed layout against an east strip at 33% (53% in the
compact). The area left between the walker and the aligners is the slot's
margin. No net needs to cross it, since the walker and the output side share
none but those of the ROB's control, which stands under the ROB.

Spare groups. The compact lost three groups to the east strip, not two as
its record says: all three aimed at the AXI ports beside the ROB pairs. Here
the west strip's rows hold them, and the group aimed into the column gap
stands in the gap (*Spare cells*).

Hold cells. The compact's repairs put 1,296 hold cells in front of the ROB's
R input and hold registers, the ROB SRAMs' data inputs and scan chain
neighbours, against the base's 579. Its tree, up to 0.75 ns longer, clocks
those registers well after the mean arrival that the port budgets count
from. The derivative keeps the tree's plan and the hold margin of 0.05 ns.
The count follows the tree that the builder makes of the placement: 584 hold
cells in trial G2 with latencies of 2.14 to 2.45 ns at the slow corner by the
builder's count, 1,621 in G3 with 2.94 to 3.11 ns, and 917 in the committed
layout with 2.29 to 2.56 ns (2.73 to 2.94 ns in the compact).

Power. The compact's full-load power was 72.95 mW against 73.5 mW. The
512x64 SRAM takes 26% more energy a write than the 256x64 (80.0 against
63.4 at the typical corner), but the workload writes the table rarely (its
banks drew 5 uW in the compact), and the two-bank table has 961 cells in the
committed layout against the compact's 1,747. The committed layout draws
72.36 mW, with 5.46 mW in the clock network. The tree remains the largest
unknown: in G3 a tree of 17 levels instead of 11, with nothing changed but
the spare placement, added 1.2 mW (*Two-bank derivative: closing the table
read*).

Budgets
-------

==============================  =========  =========  ==================================
Item                            137.5 MHz  160 MHz    Derivation
==============================  =========  =========  ==================================
Core period                     7.27 ns    6.25 ns    the grade
AXI AR and R ports              2.91 ns    2.50 ns    40% of the period each way
Segment capture inputs          3.28 ns    2.82 ns    45% of the period
Output stream, base revision    2.91 ns    2.50 ns    40% of the period each way
Output stream, output-pin rev.  4.00 ns    --         55% of the period each way
Reset and scan port bounds      3.63 ns    3.12 ns    half the period
Crossing bounds                 7.27 ns    6.25 ns    one core period
SRAM read to capture register   1.16 ns    0.14 ns    see below
``out_ready`` to farthest       2.5 ns     1.9 ns     period - 40% - 0.22, less the
clock-gate enable                                     gate's setup (0.25 ns) and its
                                                      early clock (1.4 ns)
``out_ready`` to the ROB SRAM    3.1 ns     2.5 ns     period - 40% - 0.22, less the
read enables                                          enable's setup (about 0.55 ns)
                                                      and the memory clock's lead
                                                      (about 0.5 ns)
Output register to ``out_*``    4.1 ns     3.5 ns     period - 40% - 0.22
Memory round trip at full rate  250        250        ``16 IDS - 6`` at 16 IDs (Credit),
                                cycles     cycles     11 cycles over the planned
                                                      ``15 IDS - 1``
Idle standard-cell power        15%        15%        a readout gate at the top of each
                                of load    of load    unit's branch
Flops behind clock gates        95%        95%        only synchronizers, reset
                                                      synchronizers and a few control
                                                      flops run free
Static IR drop                  3%         3%         per rail, one level
Full-load power                 73.5 mW    85.5 mW    the same energy per output word
==============================  =========  =========  ==================================

SRAM read stage. A read leaves the SRAM 5.57 ns after its clock edge (the
two-port ROB SRAM at the slow corner with the 5% late derate and the 7 fF of
the capture logic; the single-port segment-table SRAM 5.45 ns). The capture
register needs 0.32 ns of setup and the clock 0.22 ns of uncertainty, which
leaves 7.27 - 5.57 - 0.32 - 0.22 = 1.16 ns at 137.5 MHz and 0.14 ns at
160 MHz for the gate and wire on the way (about 0.15 ns), the skew between the
SRAM's clock and the register's, and the common part of the two clock paths,
which the timer credits back (0.10 to 0.15 ns). At 160 MHz the SRAM's clock
must therefore come no later than its capture registers' clock, and about
0.2 ns earlier for margin, where a balanced tree clocks it 0.27 ns later. The
clock tree plan moves the memory branches up the tree (*Clock tree*), which
clocks the ROB SRAMs 0.47 ns or more and the segment-table banks 0.27 ns or
more before their capture registers.

Memory inputs. The ROB head check and the next read address reach the SRAM
address and enable pins with 0.41 ns of setup on the two-port SRAM and none on
the single-port one (its address setup is negative), and need 0.37 ns of hold
at the fast corner. An early memory clock takes its lead from their setup, so
the banks of the segment table, whose entry state reaches the address pins
through the table's search logic, move only two stages. Its worst input path
(``entry_waiting`` to bank 3's address) binds the fast grade, at +0.04 ns in
trial T15, against +0.19 ns on the segment table's reads and +0.36 ns on the
ROB's.

Ports. The port paths do not bind either grade. At 160 MHz the worst is
``out_ready`` to the ROB's read gate enable, at +0.61 ns in trial T15.

The round-trip bound follows from the credit rule, which frees each beat's
position as soon as it is drained, not from a whole slot. The workload run
with the memory's longest round trip raised by ``+round_trip=N`` (seeds 1 to
4, recorded in *Release 1.0*) kept one word per cycle up to 253 cycles, and
first lost a cycle at 254, so the bound holds with about 3 cycles to spare.

Cells
~~~~~

The plan gave about 32,000 cells. The first full synthesis gave 22,939 at
``IDS`` = 16, the largest number of IDs allowed, so ``IDS`` stays at 16 and the
planned size is corrected to the measured one, with the function neither cut
nor padded. The ROB is larger than planned because its R input, hold and
read-data registers are full-width, and the aligners and crossbar are smaller
because the crossbar computes the shift, window and completion once for all
four channels. Buffers, ties and the clock tree come after synthesis.

==============  =======  ==================================
Unit            Plan     At synthesis (commit ``38606fd``)
==============  =======  ==================================
ROB             3,500    5,614
crossbar        3,000    1,139
aligners        14,000   10,315
output select   1,500    1,244
reader          1,500    1,228
walker          1,500    2,190
segment table   1,000    1,390
registers       2,000    934
top level       --       134
buffers         4,000    after synthesis
total           32,000   24,188
==============  =======  ==================================
