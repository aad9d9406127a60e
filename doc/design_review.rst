Design review
=============

The plan was reviewed against the requirements before design work began, and
again later from the plan alone. Each row gives the failing case, its
severity, the change made or the reason for none, and the bench run or flow
run that covers it. Bench runs are named by their ``+test`` plusarg.

First review
------------

=====  ========  ==========================  ===========================  ==========================
Item   Severity  Failing case                Change                       Covered by
=====  ========  ==========================  ===========================  ==========================
DR-1   high      Short bursts each held a    Round trip counted to the    ``workload`` at a round
                 slot through the round      last beat; a slot holds 16   trip of 15 x ``IDS`` - 1
                 trip; a wrapped 64-beat     consecutive beats filled by  with random starts and
                 record lost about 9 cycles  same-ID pieces; descriptor   interleaved returns;
                                             queue for record bounds      Murphi message model
DR-2   high      "Ready or empty" enables    A stage loads on ready or a  ``ready``: random
                 sent a word twice; the ROB  bubble at or after it, from  ``out_ready``, hold
                 read waited for ready, so   registered valid bits;       assertion on
                 an empty pipeline never     valid travels with data      ``out_valid`` and word
                 filled
DR-3   high      In four-channel mode three  In-order bypass from the R   ``latency``: every word
                 of four words missed the    input register; each         at edge 5 + c with the
                 8-edge limit or were        aligner keeps a completed    drain waiting
                 overwritten                 word until taken
DR-4   high      Idle gates stopped          Readout gates cover only     ``capture``: captures
                 capture and APB             readout units; capture,      and window reads with no
                                             table and registers have     readout; gated-flop
                                             their own enables            count in the flow
DR-5   high      Macros did not fit the      Core 2,445 x 1,528 um,       Floorplan check in CI
                 core; utilization defined   utilization counts cells     on the placed design
                 unlike the sign-off         and macros
DR-6   medium    ``presetn`` alone changed   Core copies the              ``resets``
                 the configuration under a   configuration at the start
                 running readout
DR-7   medium    The locked output budget    Output-pin revision has its  Sign-off ``sdc`` check of
                 also bound the output-pin   own limits file ahead of     the revision, seen to
                 revision                    the locked one               fail on a constraint
                                                                          left at 2.91 ns (run E1)
DR-8   medium    The throughput figure       Allowance per record only,   ``workload``
                 pooled allowances and ran   asserted per record, memory
                 at a short round trip       model at the longest round
                                             trip
DR-9   low       A capture at reset release  Captures during reset are    ``capture``
                 was lost without a trace    dropped by specification;
                                             integration notes give the
                                             first accepted edge
DR-10  medium    A cell ceiling of 64,000    None: the ceiling allows     Cell count per unit in
                 lets 96,000 cells pass      for synthesis settings; the  the README and the runs
                                             planned and measured counts  table
                                             are stated
=====  ========  ==========================  ===========================  ==========================

Second review
-------------

=====  ========  ==========================  ===========================  ==========================
Item   Severity  Failing case                Change                       Covered by
=====  ========  ==========================  ===========================  ==========================
DR-11  high      A 1-channel record right    None needed: the channel     ``control``: back-to-back
                 after a 4-channel record    mode is fixed for a          readouts in different
                 overwrote a completed word  readout and a readout        modes
                 still waiting               starts only on an empty
                                             pipeline
DR-12  high      An SRAM read and a bypass   One-beat hold register       ``collide``; Murphi
                 delivered in the same edge  behind which later in-order  pipeline model
                 and one beat was lost       beats follow
DR-13  high      A 1-beat first piece of a   Each piece is issued as      ``control`` (short first
                 slot came back too late     soon as the beats it         piece over 4 KB);
                 for the refill budget       overwrites are drained       ``workload``
                                             (credit per beat)
DR-14  medium    ``presetn`` just after      The core acts on a start or  ``resets``
                 ``START`` ran a readout     window request one cycle
                 with cleared or mixed       after taking it, only if
                 configuration               no ``presetn`` was seen
DR-15  medium    An offset record needs one  The gap between records is   ``workload``
                 more beat than it has       exactly the extra beat of
                 words, so 100% was out of   an offset record; the
                 reach                       figure subtracts only that
=====  ========  ==========================  ===========================  ==========================

Review of the STOPPED change
----------------------------

The plan of the metal-only revision (*Metal-only revision: the STOPPED status
bit*) was reviewed from the specification and the plan alone, with no access
to the RTL. A draft of the RTL change was made alongside; the findings
changed none of its logic, and the patch was assembled after them with the
bench and model. The bench runs below are those of the patched bench; the
metal-fix and sign-off runs are those of the revision (*Release 1.2*).

=====  ========  ==========================  ===========================  ==========================
Item   Severity  Failing case                Change                       Covered by
=====  ========  ==========================  ===========================  ==========================
DR-16  high      "Waiting or in              None: preparation runs       ``stopped``: STOP swept
                 preparation" might not      ahead while a record waits   over the last record
                 equal "a record has not     and stops after the last     boundary, STOPPED checked
                 begun" (preparation late    one, so at ``NEXT`` the two  against the records that
                 or past the last record)    agree; the plan says why     began, both outcomes
                                                                          required; ``control``
DR-17  medium    ``NEXT AND stop`` might     None: it is the walker's     ``stopped`` sweep; the
                 not be the walker's own     own condition, which gives   revision's ``rtl`` and
                 end transition              ``STOP`` priority in         ``equiv`` proofs
                                             ``NEXT``
DR-18  high      A start dropped by          None: the clear uses the     ``stopped``: START after
                 ``presetn``, or ignored     core's ``start``, issued     stopped readouts, read in
                 while a readout runs,       after the ``presetn`` check  every access behind it;
                 would clear the bit while   and only with no readout     ``resets``
                 ``DONE`` stays              running, as ``DONE``'s
DR-19  medium    The gate might be closed    None: ``start`` opens the    ``stopped``: STOP behind
                 at an aborting start and    walker's gate, aborts        START on each abort, then
                 leave a stale 1             included                     a full readout
DR-20  medium    The long route of the       None in the logic; the       Revision sign-off: slack
                 metal fix might eat the     lead holds while the two     of the crossing's 7.27 ns
                 one-cycle lead of           crossing paths differ by     bound; the two paths
                 ``stopped`` over ``done``   less than a ``clk`` period   (0.57 and 0.44 ns, slow)
                                                                          in *Release 1.2*;
                                                                          ``stopped``: STOPPED never
                                                                          read without DONE
DR-21  medium    The AND input of the read   The plan names it: the read  ``stopped`` reads every
                 path might carry another    term of ``DONE`` (strobe,    STATUS access; bits 31:7
                 register's bit 6 or lack    ``STATUS`` select,           checked 0; ``equiv`` and
                 the read strobe             qualifier), partner of the   ``rtl`` of the revision
                                             synchronized ``DONE``
DR-22  medium    Scan order and clock        Each new register joins its  Own scan-shift check of
                 leaves unplanned            clock domain's chain, the    the revision; sign-off
                                             synchronizer inside chain    fanout limit
                                             7's ``pclk`` part; leaves
                                             with room under eight
DR-23  low       The synchronizer might sit  It sits on a free ``pclk``   Own clock-gating check
                 on the ``apb_psel`` gated   leaf                         lists its flops as free
                 branch                                                   ``pclk``
DR-24  low       Reads after each reset not  None                         ``stopped``: reads across
                 stated per cycle                                         ``rst_n`` and ``presetn``,
                                                                          the first pclk cycles
                                                                          after release
DR-25  low       STOP while a start          None: ``STOP`` is taken      ``stopped``: STOP right
                 crosses, STOP pending       while ``BUSY`` reads 1 and   behind START (outcome
                 after a readout, START and  dropped when it falls;       from the output); not
                 STOP in one write           ``START`` and ``STOP`` in    pinned to one outcome
                 unspecified
                                             one write leave ``STOP``
                                             ignored
DR-26  low       The model cannot know the   The bench checks STOPPED     ``stopped``, ``control``
                 cycle at which STOP         against the records that
                 reaches the walker          began, and never without
                                             ``DONE``
DR-27  low       The interface document and  Interface document patched   Patch in ``eco/``
                 a revision ID               (STATUS table, outcomes);
                                             no ID register, the chip's
                                             own ID tells the revision
=====  ========  ==========================  ===========================  ==========================

Review of the compact derivative's plan
---------------------------------------

The plan of the compact derivative (*Compact derivative* in the
specification, with the floorplan, grid, tree and spare scripts) was reviewed
by working concrete cases: areas and pin counts against the outline, the buses
through each channel against its tracks, the longest wires against the
137.5 MHz budgets, and the clock, grid and spare plans. Each case was then
checked on the first trial layout, D1, and its whole sign-off run. Runs D1 to
D8 are the trials of *Compact derivative: closing the slot*, and K1 is the
whole sign-off with the own checks on the derivative's committed layout (D9's).

=====  ========  ==========================  ===========================  ==========================
Item   Severity  Failing case                Change                       Covered by
=====  ========  ==========================  ===========================  ==========================
CR-1   high      D1 drew 73.72 mW against    Bins to 65%, pins placed     Trials D1 to D8 (power
                 73.5 (base 71.89): the      again after a first global   item each); K1 goals
                 output register stood up    placement, tree of buf_2     (72.95 mW)
                 to 767 um from its pins,    and buf_4; a crossbar held
                 the crossbar in the lower   east of the ROB overflowed
                 ROB channel, wire 4.3%      global routing (D8) and was
                 over the base's             dropped
CR-2   medium    Clock network 5.82 of       Tree of buf_2 and buf_4      Own clock-power check on
                 6.0 mW; buf_8 stays in the  below the root, since the    K1's layout (5.33 mW)
                 base's tree only for the    derivative has no such
                 output-pin revision         revision
CR-3   low       D1's tree had 301 ps of     The specification gives the  Own clock report on K1's
                 skew against the 200 ps     measured skew and latency;   layout; runs table
                 bound, and 926 hold cells   the bound is the builder's
                                             target, counted with its
                                             own allowance
CR-4   medium    The lower channel's east    Plan corrected: only the     Congestion map of the
                 mouth carried 316 nets,     channel and gap tracks       layout; K1 routing and
                 not 164; the column gap     count, the crossbar stands   DRC
                 was 72 to 75% full and      in the lower channel (D8
                 held the only overflow;     failed with it held east)
                 Metal5 over the SRAMs
                 stayed almost unused
CR-5   low       Memory straps take 23% of   Figures corrected; no        K1 routing and DRC
                 Metal5 over an SRAM, not    change to the layout
                 9%; the table channel is
                 67% used, not 40%
CR-6   low       3,812.2 sites (not          Figures corrected; the pins  Floorplan check in CI
                 3,812.5); the south pins    stay, since the slot asks    (pin sides); K1 DRC
                 span the die's first        nothing of its corners
                 249.2 um, some in the
                 corner margin
CR-7   low       In D1 the ROB memory        None: the read stage has     K1 slack
                 clock gave SRAMs 4 to 7     1.16 ns at 137.5 MHz; in
                 no lead (SRAM 6 0.10 ns     the committed layout seven
                 after its register)         of eight ROB memory leaves
                                             hang below the unit gate's
                                             root buffer
CR-8   medium    Hand-off models passed      None: on K1's layout the     Model check on K1's
                 within 2 ps of the 20 ps    worst row is +12.6 ps        layout
                 tolerance (apb_paddr to     (``apb_paddr[11]`` setup),
                 prdata)                     inside the model writer's
                                             own offset of up to 16 ps
                                             (integration notes)
CR-9   low       ``out_ready`` reaches the   Budget row added for the     K1 slack and sdc
                 ROB SRAM read enables,      read enables
                 which the budget table
                 left out (+0.79 ns in D1)
CR-10  low       Spare top-ups aim at the    Groups may take rows up to   Own spare-reach check on
                 west-edge ports and land    100 um from their aim in     K1's layout (D6 failed it
                 in the east strip; 10 of    the derivative (40 um in     with nine cells out of
                 146 groups served little    the base); two still land    reach); floorplan check
                 in D1                       far and are listed           in CI
CR-11  low       Each bank's periphery       None: IR drop 0.17%; the     K1 grid and ir
                 supply is reached by one    base has the same grid
                 Metal5 strap
CR-12  low       The grid's wording (the     Wording and region table     None
                 pitch is unchanged, the     corrected
                 current per strap rises
                 24%) and the crossbar's
                 region were wrong
=====  ========  ==========================  ===========================  ==========================

Review of the two-bank derivative's plan
----------------------------------------

The plan of the two-bank derivative (*Two-bank derivative* in the
specification, with its settings, floorplan, tree and spare scripts and its
segment table) was reviewed by working concrete cases against the outline,
the tracks along the bank pin edges and through the channels, the table read
against the period, and the clock, grid, power and spare plans, each checked
on trial G1 and its whole sign-off run. Runs G1 to G7 are the trials of
*Two-bank derivative: closing the table read*. G7 is the committed layout, and
L22 is its release run (*Release 1.5*).

=====  ========  ==========================  ===========================  ==========================
Item   Severity  Failing case                Change                       Covered by
=====  ========  ==========================  ===========================  ==========================
SR-1   high      The bank gates moved four   Each bank gate is tried on   G7 sign-off: leads 0.66
                 stages up gave bank 1 a     the nets above it and kept   and 0.73 ns, reads
                 lead of 0.285 ns and a      where its lead over its 64   +0.722 and +0.747 ns,
                 read slack of +0.220 ns in  read registers comes         inputs +1.21 ns; L22
                 G1, while its inputs kept   nearest 0.8 ns; the plan
                 +1.445 ns; the plan's four  names the capture data to
                 stages at 0.35 ns did not   ``A_DIN`` as the input
                 agree with its 0.8 ns aim,  limit
                 and left out the gate and
                 its buffer (0.43 ns)
SR-2   medium    The tap net, driven by one  The tap's driver is sized    G7 sign-off slack (worst
                 ``sg13g2_buf_2``, carried   to ``sg13g2_buf_8``          setup +0.722 ns, the
                 136 fF at a 0.437 ns slew                                table reads); L22
                 and clocked the table's
                 read-data register late:
                 read data to the walker
                 +0.435 ns in G1
SR-3   high      Shift-mode hold into a ROB  None in the flow: the        G7 sign-off (+0.042 ns);
                 SRAM's data input was       sign-off passes at           L22; listed as a weakness
                 +0.003 ns in G1, while the  +0.042 ns in G7 and +0.046
                 flow's extraction read      to +0.049 ns in G2 and G3.
                 +0.052 ns on the same path  The plan states the
                                             measured hold, and the
                                             difference of the two
                                             extractions stays open
SR-4   medium    The spare band of 150 um    The band went to 160 um      G3 (group in the upper
                 was not applied and would   (G3); with the 60 um gap of  channel), G7 (every group
                 not reach a channel row     G7 the gap's rows hold a     within 60 um of its aim);
                 pair (152 um away); the     group, and the band is the   own spare-reach check on
                 compact lost three groups   compact's 100 um again; the  G7's layout
                 to the east strip, not two  compact's count is
                                             corrected
SR-5   medium    No views, model check or    Views committed in           Model check and own checks
                 own checks for G1           ``views/roe_seg512/``, the   on G7's layout; L22
                                             own checks and model check
                                             run for it in ``make
                                             signoff``
SR-6   low       The tree builder reported   None: the bound is the       Own clock report on G7's
                 305 ps of skew against its  builder's aim, counted with  layout
                 200 ps bound (211 ps in     its own allowance; the
                 the compact)                latencies stand in the
                                             integration notes
=====  ========  ==========================  ===========================  ==========================

Review of the register block's crossings
----------------------------------------

The register block's repaired crossings (*Registers and crossings* and
*Resets* in the specification, and the interface's STATUS and outcomes) were
reviewed by working concrete sequences of clock and reset edges through the
plan, with every synchronizer allowed to resolve one edge late. The review
read the plan alone. Two faults changed the RTL; the unit bench of the
register block (``make regs-unit``) covers both, and fails on the block as
it was before. Two later reviews of the renewal request and of the start
side after a core reset gave RR-13 to RR-18.

=====  ========  ==========================  ===========================  ==========================
Item   Severity  Failing case                Change                       Covered by
=====  ========  ==========================  ===========================  ==========================
RR-1   high      The plan said the block's   Wording: only the APB        Crossing check; unit
                 clock is gated by           registers and response       bench stops ``pclk``
                 ``apb_psel``; then no       flops are on the gated       between transfers
                 crossing would advance      clock, the synchronizers
                 between transfers           and the copy run free
RR-2   high      ``presetn`` just before     The core acts three cycles   Unit bench: ``presetn``
                 the copy edge, with the     after the copy, on the       swept over the copy edge
                 request's first stage       request as sampled one edge  with the request's
                 late: the core acted two    after it (window request     synchronizer forced late
                 cycles later on a cleared   likewise)
                 or torn copy
RR-3   high      ``presetn`` after the core  Renewal request: after       Unit bench: ``presetn``
                 acted on a START but        ``presetn`` a ``STATUS``     in the eight ``clk``
                 before its snapshot         read or ``CTRL`` write       periods after the start
                 reached ``pclk``: the       waits until two snapshots    pulse, first access a
                 first access after the      have been loaded since the   ``STATUS`` read, a STOP
                 reset reads ``BUSY`` 0      slave left reset             or a ``MODE`` read
RR-4   high      A START dropped by          Renewal request, as RR-3:    Unit bench: ``presetn``
                 ``presetn`` after the core  the stale acknowledge is     in the start handshake,
                 acknowledged it leaves a    replaced before a ``CTRL``   then a START first
                 stale acknowledge in        write completes              (fails on the block
                 flight, which can clear a                                without the request)
                 second START written in
                 the first ``pclk`` periods
                 after the reset
RR-5   high      A START that completes      Documented: the indicator    None; the locked bench
                 within two ``pclk`` edges   clears the request, and the  covers a START well inside
                 of ``rst_n`` falling ends   outcome table gives the      a core reset
                 OKAY                        drop
RR-6   medium    A read that begins just     Wording: both documents      Locked bench resets run,
                 after ``rst_n`` misses      give the exception           without a late stage
                 ``CORE_RESET`` if the
                 indicator resolves late
RR-7   medium    A configuration write       Outcome row added: it        None
                 waiting on a crossing       completes when the
                 start when ``rst_n``        indicator clears the start
                 falls
RR-8   medium    ``presetn`` within a few    Outcome row bounded to four  Locked bench resets run
                 ``clk`` cycles after a      ``clk`` cycles after the     (STOP 20 ``clk`` cycles
                 STOP clears the level       STOP                         before ``presetn``)
                 before the core sees it
RR-9   medium    Both forward crossings      Wording: ten ``pclk``        None
                 late give 189 ns, not       periods
                 eight periods
RR-10  high      A core reset while          The first snapshot after a   Unit bench: ``pclk``
                 ``pclk`` is stopped left    core reset is always sent,   stopped over a core reset
                 the copy stale; with equal  once the returned toggle     at both toggle parities,
                 toggle parity no snapshot   has passed its               then STATUS and a START
                 followed, and ``BUSY``      synchronizer
                 stayed 1
RR-11  low       A late release adds one     Wording: second or third     None
                 edge to each reset's end    edge
RR-12  low       A dropped START leaves      Wording: the claim names a   Unit bench (starts that
                 ``BUSY`` 0 with ``DONE``    START that the core takes    the core takes)
                 0
RR-13  high      A core reset wholly         Input rule: ``rst_n`` holds  None: the input is
                 within a ``pclk`` stop      three rising edges of        outside the rules
                 after a START: the          ``pclk``, and ``pclk`` may
                 indicator never shows it,   stop only while ``rst_n``
                 and the standing request    is high (specification,
                 is taken again after the    Resets; Clocks, resets and
                 reset. With an arming       modes). RTL revisions (an
                 rule it stuck ``BUSY`` at   arming rule, a refusal
                 1 instead                   bit, a restart mark) each
                                             failed a later case
RR-14  high      A restart mark cleared by   None: the mark was           None
                 an unmarked snapshot: a     withdrawn with RR-13
                 START from before a second
                 unseen reset ran, once
                 twice
RR-15  medium    A START written just after  None: withdrawn with RR-13   None
                 ``pclk`` restarts from an
                 unseen core reset was
                 cleared by the marked
                 snapshot that followed
RR-16  low       The outcome row for         Wording: the row splits      None
                 ``presetn`` during a        before the copy and the
                 crossing start contradicts  three checked cycles after
                 the definition of           it; the specification names
                 crossing, and the plan      all three edges
                 named one of the three
                 checked edges
RR-17  low       A core reset during the     Wording: such a reset ends   None
                 renewal ends it, which the  the renewal
                 plan did not say
RR-18  low       ``rst_n`` falling at the    None: listed as a weakness   None
                 ``pclk`` edge that loads
                 the copy can tear it,
                 since the held snapshot is
                 reset asynchronously
=====  ========  ==========================  ===========================  ==========================

Review of the finer clock gates and quiet scan links
----------------------------------------------------

The walker's and reader's group gates, the ROB's write counters on their row
gates and the AND gates on the datapath's scan links (*Clock gating* and
*Scan* in the specification) were reviewed from the requirements and the
plan alone, by working cases through them.

=====  ========  ==========================  ===========================  ==========================
Item   Severity  Failing case                Change                       Covered by
=====  ========  ==========================  ===========================  ==========================
CG-1   high      The plan said a beat taken  Wording: every accepted      Locked bench runs on the
                 by the bypass is not        beat marks its position for  RTL with the counters on
                 marked, so a write counter  its lap, and the row and     the row gates
                 on the row gate would skip  counter of ID *i* are
                 it and two beats would      clocked at its accepted
                 share one address           beats; the RTL did so
CG-2   high      With bypassed beats left    Same wording; the RTL marks  None: shown by reading the
                 unmarked, a lap bit keeps   every accepted beat          RTL, not simulated
                 its cleared value, which
                 reads valid one lap later
                 after a long stall
CG-3   medium    The metal-only revision's   Wording: the flop takes a    Metal-only revision's
                 ``stopped`` flop on a leaf  leaf of the tree below the   sign-off (bench and
                 below a group gate would    unit gate alone (the net of  gate-level runs)
                 miss the STOP edge          ``done``), as the script
                                             does
CG-4   low       The scan input's energy is  Wording: about 20 fJ, from   None
                 about 20 fJ in the          the table for that pin; the
                 Liberty's table, not 24,    Liberty has no entry for a
                 and no table covers a scan  scan enable of 0
                 enable of 0
CG-5   medium    The AND gates' area         Wording: gate counts and     Sign-off placement and
                 (about 27,800 um2) and      area per layout; the         routing of each layout
                 which layouts carry them    two-bank derivative leaves
                 were not stated             the ROB's links plain
=====  ========  ==========================  ===========================  ==========================
