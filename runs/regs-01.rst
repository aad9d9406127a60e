Register block repair: layouts and sign-off
===========================================

The register block's repair (status as one snapshot, the ``STOP`` kept in the
core, each domain taking the other's reset through a synchronizer;
*ROE specification*, Registers and crossings) changed the RTL of every
configuration, so each was laid out again from its synthesis: the base, which
serves both grades, the output-pin and metal-only revisions on the new base,
and the compact and two-bank derivatives. The flow, floorplans and tree
settings are those of release 1.5. Runs C1 to C6 are the first whole sign-off
of each configuration on the working tree of ``1f3eab0`` with the repair
(``make signoff-NAME``); C7 ran part of the sign-off after a fix, and P6 is
the whole sign-off of the six on a clean clone with ``--record``; W1 to
W7 are trials on the 160 MHz grade's power, each a base layout built in a
folder of its own and judged by the sign-off's power, goals and slack checks.

Sign-off of the new layouts
---------------------------

======  ================  ==================================  ======  ======  ======
Run     Configuration     Failed checks                       Power   Setup   Hold
                                                              (mW)    (ns)    (ns)
======  ================  ==================================  ======  ======  ======
C1      ``roe``           record                              67.72   +1.226  +0.061
C2      ``roe_160``       goals, record                       86.53   +0.206  +0.061
C3      ``roe_eco``       frozen, record                      68.71   +0.018  +0.061
C4      ``roe_meco``      clocks, record                      67.74   +1.102  +0.061
C5      ``roe_compact``   record                              69.34   +0.732  +0.009
C6      ``roe_seg512``    slack, record                       69.11   +0.648  -0.025
C7      ``roe_seg512``    none (slack, power, clocks alone)   69.16   +0.648  +0.065
======  ================  ==================================  ======  ======  ======

Every configuration passed its crossings (10 of 10, the core-reset
indicator's synchronizer and the status snapshot included), equivalence and
the gate-level runs of the bench. The record check failed everywhere, as it
must after a change that moves the figures: the bench's workload now ends
earlier (busy from 852 to 26,212 ns against 832 to 28,912) and the power and
excepted endpoints moved.

- C3: the output-pin revision's frozen list named the base's cells that its
  script moved on the release 1.5 layout. ``make eco-frozen-update`` renewed
  it from the revision's report (262 moved cells).
- C4: the metal-only revision's ``STOPPED`` register took a leaf of the
  walker's gated clock 180 um from the spare group next to the walker's state
  register, and eight clock pins went over the slew limit of 150 ps at the
  typical corner, the flop's by most (166.9 ps). The script now picks the spare group nearest a
  leaf with room; the flop stands 4 um from its leaf's buffer, and P6's clock
  check passed.
- C6: shift-mode hold missed by 0.025 ns from ``scan_in[6]`` into the scan
  input of ``u_rob.hold_data[37]``, a path that the flow's extraction did not
  list among its worst. The routed hold stage now takes its aim and trigger
  from the settings file, and the derivative sets both to 0.12 ns (756 nets
  routed again); C7 read hold +0.065 ns.

Power at 160 MHz
----------------

C2 failed the 160 MHz grade's power goal by 1.03 mW (86.53 against 85.5), and
the final layout fails it by 1.76 mW (87.26 in P7). The
bench's workload draws its three record lengths at random, and the draws
follow the design's cycle timing, which the repair changed. In C2's activity
run the lengths were 256, 256 and 192 beats (4,224 words); in C1's, at
137.5 MHz, 256, 64 and 192 (3,072 words). Per word C2 spent 0.658 nJ and C1
0.628 nJ. Of C2's 86.53 mW the eight ROB memories take 45.74 mW, 5.72 mW each:
one write (33.4 pJ) and one read (26.0 pJ) per beat, nearly every cycle. A
monitor on the ROB in a run of the workload at 6.25 ns in the project's
simulator (whose draws were 128, 128 and 256 beats) counted 3,075 writes,
3,027 reads and 3,072 output words, and only 48 beats that the bypass took,
so the memory accesses cannot be cut without a change of the ROB.

The rest (about 40.8 mW) is the layout's share. These trials sought the
1.03 mW there:

======  ============================================  ======  ======  ======
Run     Change to the base's flow                     Power   Setup   Hold
                                                      (mW)    (ns)    (ns)
======  ============================================  ======  ======  ======
C2      none                                          86.53   +0.206  +0.061
W1      power recovery after the global-route repair  86.47   +0.105  +0.082
W2      repairs spend slack beyond the target         86.69   +0.060  -0.189
W3      W2, power priced at 1% of area                86.42   +0.090  -0.032
W4      placement without timing (1,727 buffers)      87.71   +0.010  -0.008
W5      timing-driven placement spends less area      86.77   +0.162  +0.046
W6      tree of buf_2 and buf_4                       87.06   -0.310  -0.012
W7      power priced at 5%, period at 10%             86.46   -0.078  -0.142
======  ============================================  ======  ======  ======

None came within the goal; the best saved 0.12 mW and broke hold. A trial
that hoisted the ROB memories four stages instead of eight gave C2's layout
byte for byte, since they already sit at their unit gate. The flow is
therefore unchanged, and the 160 MHz grade misses its power goal on this
workload. The 137.5 MHz configurations keep between 4.2 and 5.8 mW of
margin on theirs.

Second change
-------------

An independent review of the crossings (the design review's RR-1 to RR-12)
and two new cases of the register block's unit bench found two faults, and
the RTL changed again: the core acts on a start or window request three
cycles after the copy, and it sends a snapshot after every core reset once
the returned toggle has passed its synchronizer. Every configuration was
laid out once more, and three flow faults showed:

- The metal-only revision's script found no room on the snapshot's clock
  leaf, which the first version of the reset-renewal flag had filled to
  eight sinks. The flag moved to the free ``clk``; the script then used 14
  spare cells and rerouted 47 nets.
- The output-pin revision's script stopped on two congestion markers that,
  as the router warned, came from the base's own global route. It now drops
  the stored markers before its route.
- The base, which had no shift-mode hold stage, missed shift-mode hold at
  160 MHz by 0.045 ns (C8, ``scan_in[2]`` into a ROB table register's scan
  input). Every layout now repairs shift-mode hold on the routed database,
  aiming at 0.12 ns, as the two-bank derivative had done.

======  ================  ==================================  ======  ======
Run     Configuration     Checks                              Setup   Hold
                                                              (ns)    (ns)
======  ================  ==================================  ======  ======
C8      ``roe_160``       slack (fails hold)                  +0.011  -0.045
C9      ``roe_160``       slack                               +0.011  +0.077
C10     ``roe_compact``   slack                               +0.396  +0.093
C11     ``roe_seg512``    slack                               +0.474  +0.086
C12     ``roe_eco``       slack, clocks                       +0.175  +0.077
C13     ``roe_compact``   electrical, slack, power, clocks    +0.025  +0.088
C14     ``roe_compact``   power, slack, electrical, goals     +0.733  +0.036
C15     ``roe_compact``   power, slack, electrical, goals     +0.832  +0.074
======  ================  ==================================  ======  ======

P7 then ran the whole sign-off of the six configurations on a clean clone of
``03a7a90`` with ``--record`` (*Register block repair: sign-off of the final
layouts*). Besides the locked bench's ready run, which failed everywhere, the
compact derivative failed one capacitance item: ``rebuffer1847`` drove
302.4 fF against 300 after routing. Its repair before the tree now keeps a
15% capacitance margin (the other layouts keep none and are unchanged by it).
C13 ran its electrical, slack, power and clock checks: all passed, setup
+0.025 ns, hold +0.088 ns, 68.51 mW. The compact's setup slack fell from
+0.396 ns (C10) to +0.025 ns with the margin.

P9's own checks then failed the compact's clock network: 6.142 mW against the
bound of 6.0 mW (5.814 mW on P6's layout). C14 and C15 built the compact with
``sg13g2_buf_8`` added to its tree's buffers, and with ``sg13g2_buf_4`` and
``_8`` alone; the own check read 6.405 and 6.734 mW, so the tree stays as it
was and the miss stays open.

What was not run
----------------

The 160 MHz grade's own checks and model check did not run after C2, since
its sign-off failed. The kit's extra DRC rules and the density rules were not
run on the new layouts.
