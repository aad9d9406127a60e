Protocol models
===============

The ordering of the reorder buffer (ROB) is model-checked in Murphi with
Rumur. Two models stand in ``model/murphi``. The message model checks the
credit rule, slot ownership and placement by the per-ID count with every
interleaving of AR requests, R beats and drain reads. The pipeline model runs
the ROB clock edge by clock edge, with the tables, bypasses and stage enables
of *ROE specification*, sections Reads and the reorder buffer and Core
pipeline. ``make model`` builds and runs both (the rules are in
``model/murphi/model.mk``) and writes the logs to ``build/model``. The runs
are not part of CI.

Sizes
-----

Both models use the smallest size at which requests collide: 2 IDs with
slots of 4 beats, so the ROB holds 8 beats. The read sequence has 14 beats in
two records of 7 beats and so passes round the ROB almost twice.

=====  ========  ====  ==============================
Burst  Beats     ID    Cut by
=====  ========  ====  ==============================
0      0 .. 2    0     end of buffer (record 0 wraps)
1      3         0     slot boundary
2      4 .. 6    1     end of record 0
3      7         1     slot boundary
4      8 .. 11   0     slot boundary (a whole slot)
5      12 .. 13  1     end of the readout
=====  ========  ====  ==============================

Slots 0 and 1 are each filled by two pieces, and slot 3 is left partly
filled at the end. When the last beat has been taken a new readout starts
from the reset state, so the clearing at start is checked as well. The model
does the credit compare modulo 12, the smallest modulus at which it cannot
alias (``16 IDS + 16`` in the design's terms, well below the 1,024 of
``drain_count``). Burst 4 makes the compare reach its largest value.

Message model
-------------

``roe_messages.m`` has one rule for each event: the AR handshake of the next
burst when the modular credit compare allows it, the return of the next beat
of any ID that has beats outstanding (any order across IDs, request order
within one), and the drain read of the head. The memory returns the beat of
the requested address, so the data check does not depend on the placement
rule. A beat on an ID whose tracker count is zero and a beat written over an
undrained position are errors.

Pipeline model
--------------

``roe_pipeline.m`` has one rule for each clock edge. Its free inputs are
``axi_arready``, the ID of the beat on the R channel (or none) and
``out_ready``. Its state is the walker's burst and descriptor counts, the
outstanding-beat tracker, the R input register, the beat-valid table and the
SRAM contents, the per-ID write counters, the head pointer, the descriptor
queue (depth 1) with the drain's record counter, the read port output, the
hold register, the read-data register and two downstream stages (crossbar
and output register). The aligners are left out, because one beat is one
word at this level. Idle registers and drained SRAM words are undefined.

The drain follows the specification with the rules listed under Decisions.
The head check looks at the beat-valid table and the R input register. The
read-data register loads from the hold register, then the read port, then
the in-order bypass. A beat from the R input register goes into the hold
register when the read-data register takes the hold register or the read
port at the same edge. A stage loads when ``out_ready`` is high or when it or
a later stage holds a bubble, as formed from registered valid bits.

Properties
----------

==========================  ===========================================  =====
Property                    Check                                        Model
==========================  ===========================================  =====
ownership                   no beat is written to a position that holds  both
                            an undrained beat, or to the address on the
                            read port
unexpected beat             no beat arrives on an ID with a tracker      both
                            count of zero
tracker                     at most 16 beats outstanding on one ID, and  both
                            the count equals the memory's outstanding
                            beats
credit                      the modular compare agrees with              messages
                            ``g1 < D + 16 IDS``
data                        the beat read at the head is the one of      both
                            that global index
order                       beats leave in global order, and in the      both
                            pipeline with correct first and last tags
no loss or duplication      the head count equals the beats held in the  pipeline
                            pipeline plus the beats taken at the output
no idle read-data cycle     see below                                    pipeline
deadlock                    stuttering deadlock detection, and the       both
                            readout end is reachable from every state
==========================  ===========================================  =====

The idle-cycle property is that at an edge where the read-data register
loads, it loads a bubble only if the head beat is in neither the hold
register, the read port output nor the R input register, and was not valid
in the beat-valid table before the previous edge. A beat written at the
previous edge needs one edge for its SRAM read, so that case is allowed. A
beat that has been valid longer has had an edge at which the head check
could start its read.

Results
-------

Both models were checked with Rumur 2025.02.02 at 4 threads, with the C
compiled by ``cc -O2 -mcx16``.

===============  ==========  ============  ======================
Model            States      Rules fired   Check time
===============  ==========  ============  ======================
messages         355         866           below 1 s
pipeline         8,482       52,214        about 1 s
===============  ==========  ============  ======================

Neither model needed to be cut down. ``make model`` takes about 4 s with
compilation. Both pass every property with the rules below. The message
model found no hazard in the credit rule, the slot packing or the placement
by count. With the modulus one below ``16 IDS + 16`` the compare aliases and
a burst is issued ahead of its credit.

Decisions
---------

The pipeline model has a constant for each rule that the specification
leaves open. Each constant set to 0 gives the variant below, which fails as
shown. These rules must be carried into the specification and the RTL.

====================  ==============================  =====================  ======
Rule                  Without it                      Failure                States
====================  ==============================  =====================  ======
``BYPASS_CLEAR``      a beat taken by the bypass or   stale beat read at     950
                      the hold register sets its      the head after the
                      valid bit                       ROB wraps
``START_CLEAR``       per-ID write counters are not   wrong beat at the      4,825
                      cleared at start                head in the next
                                                      readout
``DRAIN_AT_LEAVE``    the drain count advances when   beat written to the    2,051
                      the SRAM read starts            address on the read
                                                      port
``LOOKAHEAD``         the head check looks only at    idle read-data cycle   559
                      the head                        after a bypass
``STALL_LOAD``        the hold register and read      idle read-data cycle   1,109
                      port load only with the stage   after a stall
                      enable
====================  ==============================  =====================  ======

Bypass clear
  A beat that goes to the read-data or hold register is still written to
  the SRAM, but its valid bit stays clear. Otherwise the bit stays set after
  the head has passed, and the head reads the old beat when it comes round.

Start clear
  The per-ID write counters, the head pointer, the drain count and the
  beat-valid table are cleared by ``start``. A readout whose length is not a
  multiple of 16 beats leaves its last slot partly filled, so a counter left
  over would place the next readout's beats in the wrong positions.

Drain count
  ``drain_count`` counts a beat when it leaves the SRAM, that is when it is
  loaded into the read-data or hold register or passes by the bypass. Counted
  at the start of the read, the credit lets the next beat of that position be
  written while the old one still waits on the read port during a stall. The
  macro holds its output through a cycle without a read, but its datasheet
  does not state that a write on port A to the same address leaves the port
  B output unchanged. The kit's behavioural model keeps the output, so a
  simulation does not show the hazard. The later count costs one cycle of the refill slack in
  streaming (``IDS - 6`` cycles in place of ``IDS - 5``) unless the 5-cycle
  path of the credit already includes it.

Look-ahead
  When the head beat ``h`` passes by the bypass, the head check also starts
  the SRAM read of ``h + 1`` if that beat is valid, popping its descriptor if
  it begins a record. Without it, ``h + 1`` reaches the read-data register one
  edge late. This happens only when the drain waited for ``h``, so the
  throughput at the planned round trip is not affected. The cost is a second
  valid-bit lookup in the head check, which already sets the timing of the
  next read address.

Stall load
  The hold register and the read port output count as stages under the stage
  enable rule. When both are empty the head beat goes into one of them while
  ``out_ready`` is low (from the R input register into the hold register, or
  from the table by an SRAM read). Otherwise a beat that arrives during a
  stall costs an idle cycle when ``out_ready`` rises.

Without the look-ahead and the stall load the pipeline model passes every
other property (9,078 and 13,352 states), so those two rules affect
throughput only. The others are correctness rules.

Directed tests
--------------

Each failure above gives one directed test for the testbench. Every test
checks the scoreboard and, where stated, the idle cycles at the output.

=================  ========================================================
Test               Stimulus and check
=================  ========================================================
bypass clear       Return the first beats of a readout in order while the
                   drain waits for each, so that they pass by the bypass,
                   and run the readout past ``16 IDS`` beats. Every beat
                   after the ROB wraps must carry its own data.
start clear        Run two readouts back to back, the first with a length
                   that is not a multiple of 16 beats (one record of 64
                   beats with a sub-word offset). The second must be
                   correct.
drain count        Return bursts with a short round trip and hold
                   ``out_ready`` low while a beat read from the SRAM waits
                   on the read port and the next beat of that position
                   returns. An assertion must find no port A write to the
                   address whose read data still waits, because the
                   behavioural SRAM model hides the corruption.
look-ahead         With ``out_ready`` high, return the first beat of slot
                   ``i + 1`` before the last beat of slot ``i``, and return
                   that last beat only when the drain waits for it. The
                   next word must follow it with no idle output cycle.
stall load         Fill the pipeline with ``out_ready`` low, return the
                   head beat during the stall with nothing else waiting,
                   then raise ``out_ready`` and keep it high. The words must
                   leave with no idle output cycle.
=================  ========================================================

Limits
------

The models leave out the walker's address arithmetic, the 4 KB and buffer
cuts other than as burst boundaries, the response and ID error paths (the
tracker never sees an unexpected beat), a core reset in mid-readout, ``STOP``,
and the aligners and the output select. Data is a beat's global index, not
its samples. The results hold for 2 IDs and 4-beat slots. Because every rule
depends only on the slot and position arithmetic, they are expected to carry
over to 16 IDs and 16-beat slots, but this was not run.
