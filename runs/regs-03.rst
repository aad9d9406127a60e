Register block repair: presetn races and the start side after a core reset
==========================================================================

Two races around ``presetn`` that the design review listed as open (RR-3
and RR-4) are closed by a renewal request. Three attempts to close the start
side's hazards after a core reset failed later cases and were withdrawn;
those hazards are now stated in the documents and kept as listed misses of
the register block's unit bench. Every configuration was laid out again and
signed off on a clean clone (P10).

Renewal request after presetn
-----------------------------

``presetn`` now sets a ``pclk`` level that crosses to the core through its
own synchronizer. While it stands, the core sends a status snapshot every
round trip, and it falls once two snapshots have been loaded since the slave
left reset, the second of which the core took after the reset. Until then a
``STATUS`` read or a ``CTRL`` write waits, at most 13 ``pclk`` cycles after the
slave leaves reset (*ROE interface*, APB; *ROE specification*, Registers and
crossings).

A first version sent snapshots continuously, which doubled the status
latency of an idle core: the locked bench's resets run read ``ID_ERR`` ten
``clk`` cycles after a stray beat and failed 17 checks. With the request the
core sends on change as before, and the locked bench's figures are those of
P8 (busy from 852 to 26,212 ns).

New unit-bench cases, written from the documents, place ``presetn`` in the
eight ``clk`` periods after the core's start pulse (first access a
``STATUS`` read, a STOP or a ``MODE`` read) and between the start
acknowledge and the start pulse (first access a START), and time every first
``STATUS`` read or ``CTRL`` write. On the block without the request the START
was lost in 13 to 15 of 16 to 19 idle handshake cases per seed (seeds 1 to 3); the ``BUSY``
and STOP checks did not fire there, because that block sent snapshots on
change only. Mutants of the new block (no wait, a third snapshot, every
register waiting, the request cut) each failed a new rule.

The start side after a core reset
---------------------------------

The unit bench found that with ``rst_n`` at its 60 ns minimum and the
core-reset indicator one edge late, the core leaves reset before ``pclk``
clears a START written just before ``rst_n`` fell; it acknowledges the stale
request and drops it, and ``BUSY`` reads 1 for a while after ``CORE_RESET``
reads 0 (6 of 300 seeds). A review then found that a core reset wholly
within a ``pclk`` stop after a START is never shown by the indicator, and a
new case of the unit bench (``+crossing``) confirmed that the standing
request is taken again after the reset in every such case. These revisions
were tried:

========  ===============================  =====================================
Commit    Change                           Failing case
========  ===============================  =====================================
05bc19c   the core takes a start only      with ``pclk`` stopped over the reset
          after its refilled synchronizer  nothing clears the request: ``BUSY``
          showed the request low           stuck at 1 (review)
2c4d38b   a found request is refused in    a late first stage armed the core on
          the snapshot, and ``pclk``       a standing request (half the
          clears it                        ``+crossing`` cases); a toggle of the
                                           old handshake returned the refusal
                                           unloaded (13 of 9,600)
aeecb65   snapshots marked after a core    ``pclk``'s flag survived into a
          reset; ``pclk`` clears the       second unseen reset, and a START
          request on a mark it did not     from before it ran, once twice
          see the indicator give           (review); refusal variants with up to
                                           seven forced snapshots still lost
                                           the last one in 1 to 4 of 2,000
                                           seeds
========  ===============================  =====================================

Each failure comes from toggles of the status handshake that stay in
``pclk``'s synchronizer and returned flag while ``pclk`` is stopped over a
core reset, which return snapshots unloaded. A fix needs ``pclk`` to learn of
every core reset through a handshake of its own, which was not attempted
here. The block is that of ``03cba86`` (the renewal request alone). The
specification (Registers and crossings) and the interface's outcomes now
state the hazards, and ``make regs-unit-misses`` runs seed 1 with
``+crossing`` and seed 65, each of which must fail with exactly the rules in
``tests/regs_misses.txt``. Without ``+crossing``, 293 of seeds 1 to 300 pass
and the other seven fail on the minimum-length race alone.

The reviews' findings are RR-13 to RR-18 of the design review. One more is
open and listed: the held snapshot is reset with the core, so a ``STATUS``
read that takes its value at the ``pclk`` edge after ``rst_n`` falls can mix
the old state with the reset state (RR-18).

A bench fault was found on the way: ``now_ps`` rounded twice and placed every
timed edge 1 ps early, so a drawn ``rst_n`` edge could meet a ``clk`` edge
(seed 824). Edges are now placed off both clocks' grids, and a new rule fails
any reset edge at a clock edge.

Layouts
-------

The metal-only revision's script stopped on the new base: the nearest
``clk`` flop to the snapshot's spare flop had a full scan-enable leaf. The
chain join now walks the flops by distance and takes the first with room,
which gives the old choice wherever that had room.

Sign-off
--------

P10 is ``make -k signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``73f2081``, beside the locked limits, four configurations at a time. A
start on the commit before ended at once with SIGNOFF ERROR, because the
160 MHz grade's open row stood in a second list (``signoff/pending``) beside
``tb/pending``; the row moved. P10's first attempt was then stopped with the
shell after about 40 minutes and resumed from the built stages. The memory ran out while a clean-clone CI run and the
extra DRC runs shared the machine, and the kernel killed the sign-offs of
``roe`` and ``roe_160``, so P11 ran those two and the revisions again on the
same build after ``83eaf59`` (``make -k -j4 signoff-base signoff-160
signoff-eco signoff-meco SIGNOFF_FLAGS=--record``). P12 built the compact
derivative again after ``4933f71`` and signed it off alone. The layouts of
P10 equal those of the working tree (DEF checksums).

======================  ====  ========  ======  ======  ======  ======
Configuration           Run   Verdict   Power   Setup   Hold    Util.
                                        (mW)    (ns)    (ns)
======================  ====  ========  ======  ======  ======  ======
``roe``                 P11   OPEN      68.44   +0.831  +0.103  52.7%
``roe_160``             P11   FAIL      87.40   -0.189  +0.103  52.7%
``roe_eco``             P11   OPEN      69.57   +0.082  +0.101  52.7%
``roe_meco``            P11   OPEN      68.44   +0.831  +0.103  52.7%
``roe_compact``         P10   FAIL      69.54   +0.754  +0.099  65.4%
``roe_compact``         P12   OPEN      68.61   +1.005  +0.103  65.2%
``roe_seg512``          P10   FAIL      69.24   +0.497  +0.082  64.1%
======================  ====  ========  ======  ======  ======  ======

OPEN means that only the listed items failed: the locked bench's ready run
with seed 2 (and with it coverage, mutants and the gate-level runs) on every
configuration, and the 160 MHz grade's power goal (87.40 mW against
85.5 mW). The failures:

- ``roe_160``: setup at 160 MHz misses by 0.189 ns on 65 endpoints, all on
  the segment table's read (``u_segtab.g_bank[0].u_sram.u_macro/A_DOUT[19]``
  into ``bank_value[19]``). The memory's clock arrives at 2.452 ns and the
  capturing register's at 2.281 ns, so the tree gives this path 0.17 ns
  against it; P8's layout had +0.011 ns. The tree step's memory lead, which
  the two-bank derivative uses, found no register behind buffers alone on
  the base's table read (its data passes a NAND gate) and stopped (C17), so
  it was not tried further. Open.
- ``roe_compact`` (P10): one ROB memory read pin at 64.07 fF against 64 fF
  (``B_DOUT[10]`` of ``g_sram[5]``). The repair before the tree now keeps
  25% in hand instead of 15%; a trial layout (C16) passed electrical and
  slack (setup +1.005 ns, hold +0.103 ns), and P12 signed the derivative off
  again on the same layout.
- ``roe_seg512``: port skew at the slow corner, 0.531 ns against 0.5 ns, on
  the core's reset synchronizer (``u_core_reset_sync.second_stage``, clock
  at 2.141 ns against the ports' mean of 2.672 ns). Open.
- P10's revisions failed their frozen lists and the metal-only crossing
  names, which still named the previous layouts' cells. ``make
  eco-frozen-update meco-config-update`` renewed them (262 moved base cells;
  spare cells ``spare_74_flop0``, ``spare_21_flop0`` and ``spare_21_flop1``),
  and P11 passed both.

Excerpt of P11's log (the verdicts, and the one failing item besides the
pending ones)::

  FAIL  slack        38 of 39 items passed, 516 s
          fail setup/func/slow_1p08V_125C: -0.18918 ns (at least 0),
          u_segtab.g_bank[0].u_sram.u_macro/A_DOUT[19] to
          u_segtab.g_bank_read[0].bank_value[19]$_DFF_PN0_/D; 65 of 11013
          endpoints miss, by 7.357 ns in all
  SIGNOFF OPEN roe (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
  SIGNOFF FAIL roe_160 (not signed off): 24 passed; failed: slack; open: bench, coverage, mutants, gatesim, goals
  SIGNOFF OPEN roe_meco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim
  SIGNOFF OPEN roe_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim

The project's own checks ran after each sign-off that did not fail:

==================  ===========  =====  =======  ==============================
Configuration       Gated flops  Idle   Clock    Other
                                        network
                                        (mW)
==================  ===========  =====  =======  ==============================
``roe``             99.17%       2.3%   5.700    spares 147 groups, worst
                                                 89.9 um; models within 10.1 ps
``roe_eco``         99.17%       2.2%   5.717    models within 10.1 ps
``roe_meco``        99.17%       2.3%   5.702    masks: metal and via layers
                                                 only; models within 10.8 ps
``roe_compact``     99.17%       1.7%   5.158    spares 139 groups, worst
                                                 88.8 um; models within 14.2 ps
==================  ===========  =====  =======  ==============================

Scan shift through every chain and the four-state check after reset passed
on each. The compact derivative's clock network, which failed at 6.142 mW in
P9, now passes at 5.158 mW on P12's layout. The 160 MHz grade's and the two-bank derivative's own checks did
not run, since their sign-offs failed. The kit's extra DRC rules and the
density rules were started on the five GDS files beside P10 and stopped
unfinished when the memory ran short, so they were not run on these layouts.

Power at 160 MHz
----------------

A power run of ``roe_160`` on P8's layout split its 87.26 mW into 45.75 mW
of memories (the eight ROB memories, one write and one read per beat),
22.82 mW of flip-flops, 11.63 mW of other logic and 7.07 mW of clock
network. Of the flip-flops, 947 load through an enable and take 3.25 mW,
about 4.4 uW each for the clock alone; the walker's 255 take 1.31 mW, the
reader's 116 take 0.62 mW and the ROB's 458 take 1.16 mW, although most load
once per burst or record. Clock gates per register group there were
estimated to save about 1.5 mW, short of the 1.9 mW needed, so they were not
tried. Timing repair buffers take about 3.2 mW.

Throughput at a split first slot
--------------------------------

A trial build of the continuous-sending block drew a workload in which record
0 of the four-channel readout had one idle output cycle (99.87%). A monitor
in the sign-off's simulator showed the cause. The readout's first slot was
split at the record's wrap into 15 beats and 1, whose ARs left two cycles
apart (the AR register takes a burst only when empty), and the bench's memory
returns each AR of a readout's first slot 47 cycles after it, so the 16th beat
of the head slot arrived one cycle after the 15th, with a beat of another ID
between them. The ROB had nothing else to send. The final block's draws do
not meet this case, and the workload passes, but the design has no margin
for it. It is listed in the README.
