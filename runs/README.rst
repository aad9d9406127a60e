Runs
====

Each row is one run of the flow on the full design, at the slow corner in
``func`` with 5% derates and 0.22 ns setup uncertainty. Setup figures at
placement use ideal clocks and placement parasitics; hold is not judged there.
From R1 on the figures are sign-off's, at the worst mode and corner, with
extracted parasitics and propagated clocks; hold is the worst at either
corner. Area is the standard-cell area without fill, decap or taps; utilization counts
cells and macros over the core. A record of each run that decided something
stands beside this table.

====  ========  ========  ========  ========  ======  ========  ===  ==========  =====  ========================
Run   Commit    Stage     WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area (um2)  Util.  Record
====  ========  ========  ========  ========  ======  ========  ===  ==========  =====  ========================
P1    a9f5d6d   placed    -0.59     -3.77     --      0 [#]_    --   508,079     50.0%  ``placement-01.rst``
P2    6a6a411   placed    -0.50     -1.20     --      --        --   --          --     ``placement-01.rst``
P3    5457c6a   placed    -0.09     -0.43     --      --        --   --          50.6%  ``placement-02.rst``
P4    08e66d2   placed    0.00      0.00      --      --        --   --          --     ``placement-02.rst``
R1    c2a789b   sign-off  -0.33     -1.77     +0.042  0         40   614,579     53.2%  ``routed-01.rst``
R2    5359b8f   global    --        --        --      1         --   --          --     ``routed-01.rst``
R3    5359b8f   sign-off  +0.30     0.00      +0.003  0         0    584,509     52.3%  ``routed-01.rst``
R4    86362c8   sign-off  +0.57     0.00      +0.078  0         0    586,149     52.1%  ``routed-02.rst``
R5    ca5a385   sign-off  +0.57     0.00      +0.078  0         0    586,149     52.1%  ``signoff-01.rst``
E1    62d26cc   sdc only  --        --        --      --        --   --          --     ``eco-01.rst`` [#]_
E2    62d26cc   sign-off  +0.18     0.00      +0.078  0         0    586,155     52.1%  ``eco-01.rst``
E3    62d26cc   sign-off  +0.18     0.00      +0.078  0         0    586,155     52.1%  ``eco-01.rst``
L1    71f0dd3   release   +0.57     0.00      +0.078  0         0    586,149     52.1%  ``release-1.0.rst``
L2    71f0dd3   release   +0.18     0.00      +0.078  0         0    586,155     52.1%  ``release-1.0.rst`` [#]_
X1    71f0dd3   DRC       --        --        --      --        0    --          --     ``release-1.0.rst``
X2    71f0dd3   DRC       --        --        --      --        0    --          --     ``release-1.0.rst``
B10   71f0dd3   partial   +0.57     0.00      +0.078  --        --   --          --     ``release-1.1.rst``
B10E  71f0dd3   partial   +0.18     0.00      +0.078  --        --   --          --     ``release-1.1.rst``
F4    beda128+  partial   +0.55     0.00      +0.066  --        --   --          --     ``release-1.1.rst`` [#]_
F5    beda128+  partial   +0.63     0.00      +0.043  --        --   --          --     ``release-1.1.rst``
F13   beda128+  partial   +0.78     0.00      +0.050  --        --   --          --     ``release-1.1.rst``
S1    a8763ec+  sign-off  +0.78     0.00      +0.050  0         0    558,246     51.3%  ``release-1.1.rst`` [#]_
F14   9ff336b+  partial   +0.49     0.00      +0.029  --        --   --          --     ``release-1.1.rst``
F15   9ff336b+  partial   +0.70     0.00      +0.043  --        --   --          --     ``release-1.1.rst``
F16   9ff336b+  partial   +0.43     0.00      +0.052  --        --   --          --     ``release-1.1.rst``
S2    1cb43ae   sign-off  +0.70     0.00      +0.043  0         0    559,106     51.3%  ``release-1.1.rst``
L3    5cd2cc4   release   +0.70     0.00      +0.043  0         0    559,106     51.3%  ``release-1.1.rst`` [#]_
L4    5cd2cc4   release   +0.10     0.00      +0.045  0         0    559,106     51.3%  ``release-1.1.rst``
X3    5cd2cc4   DRC       --        --        --      --        0    --          --     ``release-1.1.rst``
X4    5cd2cc4   DRC       --        --        --      --        0    --          --     ``release-1.1.rst``
SP1   d2a7594   partial   +0.59     0.00      +0.052  --        --   596,108     52.4%  ``release-1.2.rst`` [#]_
SP2   d2a7594+  partial   +0.46     0.00      -0.198  --        --   --          --     ``release-1.2.rst``
SP3   d2a7594+  partial   +0.81     0.00      +0.043  --        --   --          --     ``release-1.2.rst``
M1    d2a7594+  partial   +0.59     0.00      -0.206  --        --   --          --     ``release-1.2.rst``
M2    045e715   sign-off  +0.59     0.00      +0.052  0         0    596,108     52.4%  ``release-1.2.rst``
L5    3728e90   release   +0.59     0.00      +0.052  0         0    596,108     52.4%  ``release-1.2.rst`` [#]_
L6    3728e90   release   +0.13     0.00      +0.088  0         0    599,518     52.5%  ``release-1.2.rst``
L7    3728e90   release   +0.59     0.00      +0.052  0         0    596,108     52.4%  ``release-1.2.rst``
X5    3728e90   DRC       --        --        --      --        0    --          --     ``release-1.2.rst``
X6    3728e90   DRC       --        --        --      --        0    --          --     ``release-1.2.rst``
T0    d9b8ab6+  partial   -0.43     -73.83    --      --        --   596,108     52.4%  ``release-1.3.rst`` [#]_
T1    fd2651b+  partial   -0.28     -8.94     --      --        --   --          --     ``release-1.3.rst``
T2    fd2651b+  tree      -0.27     -26.47    --      --        --   --          --     ``release-1.3.rst``
T3    fd2651b+  tree      -0.10     -0.86     --      --        --   --          --     ``release-1.3.rst``
T4    fd2651b+  tree      --        --        --      --        --   --          --     ``release-1.3.rst``
T5    fd2651b+  partial   +0.18     0.00      -0.109  --        --   --          --     ``release-1.3.rst``
T6    fd2651b+  partial   +0.18     0.00      -0.087  --        --   --          --     ``release-1.3.rst``
T7    d9b8ab6   sign-off  +0.14     0.00      +0.067  0         0    620,820     53.1%  ``release-1.3.rst``
T8    283a9e5+  tree      --        --        --      --        --   --          --     ``release-1.3.rst``
T9    283a9e5+  tree      --        --        --      --        --   --          --     ``release-1.3.rst``
T10   53cc05e+  partial   -0.15     -1.71     --      --        --   --          --     ``release-1.3.rst``
T11   53cc05e+  partial   -0.16     -1.76     --      --        --   --          --     ``release-1.3.rst``
T12   53cc05e+  routed    -0.16     -1.70     --      --        --   --          --     ``release-1.3.rst``
T13   53cc05e+  routed    -0.17     -1.69     --      --        --   --          --     ``release-1.3.rst``
T14   7aff6c8+  partial   -0.52     -3.09     --      --        --   --          --     ``release-1.3.rst``
T15   7aff6c8+  partial   +0.04     0.00      +0.039  --        --   --          --     ``release-1.3.rst``
P1    075f3c9   sign-off  +1.06     0.00      +0.039  0         0    600,180     52.5%  ``release-1.3.rst`` [#]_
L8    222bbc6   release   +1.06     0.00      +0.039  0         0    600,180     52.5%  ``release-1.3.rst`` [#]_
L9    222bbc6   release   +0.04     0.00      +0.039  0         0    600,180     52.5%  ``release-1.3.rst``
L10   222bbc6   release   +0.03     0.00      +0.041  0         0    600,180     52.5%  ``release-1.3.rst``
L11   222bbc6   release   +1.06     0.00      +0.038  0         0    600,180     52.5%  ``release-1.3.rst``
X7    222bbc6   DRC       --        --        --      --        0    --          --     ``release-1.3.rst``
X8    222bbc6   DRC       --        --        --      --        0    --          --     ``release-1.3.rst``
X9    222bbc6   DRC       --        --        --      --        0    --          --     ``release-1.3.rst``
D1    620848d   routed    +0.54     0.00      +0.064  6         0    594,806     65.3%  ``compact-01.rst`` [#]_
D2    a3eb8b1+  routed    +0.67     0.00      +0.035  8         0    593,920     65.2%  ``compact-01.rst``
D3    a3eb8b1+  routed    +1.04     0.00      +0.034  9         0    597,041     65.3%  ``compact-01.rst``
D4    a3eb8b1+  placed    --        --        --      --        --   --          --     ``compact-01.rst``
D5    a3eb8b1+  routed    +0.98     0.00      +0.055  6         0    596,573     65.3%  ``compact-01.rst``
D6    a3eb8b1+  routed    +0.51     0.00      +0.040  5         0    590,473     65.1%  ``compact-01.rst``
D7    a3eb8b1+  routed    +0.78     0.00      +0.021  8         0    591,355     65.1%  ``compact-01.rst``
D8    a3eb8b1+  global    --        --        --      21        --   --          --     ``compact-01.rst``
D9    ea0ebc1+  routed    +0.84     0.00      +0.027  8         0    596,725     65.3%  ``compact-01.rst``
K1    825cc57   sign-off  +0.86     0.00      +0.044  8         0    596,822     65.3%  ``compact-01.rst``
P2    df51915   sign-off  +1.06     0.00      +0.039  0         0    600,180     52.5%  ``release-1.4.rst`` [#]_
P3    83a0f73   sign-off  +0.86     0.00      +0.044  8         0    596,821     65.3%  ``release-1.4.rst``
L12   04f8ed0   release   +1.06     0.00      +0.039  0         0    600,180     52.5%  ``release-1.4.rst`` [#]_
L13   04f8ed0   release   +0.04     0.00      +0.039  0         0    600,180     52.5%  ``release-1.4.rst``
L14   04f8ed0   release   +0.03     0.00      +0.041  0         0    600,180     52.5%  ``release-1.4.rst``
L15   04f8ed0   release   +1.06     0.00      +0.038  0         0    600,180     52.5%  ``release-1.4.rst``
L16   04f8ed0   release   +0.86     0.00      +0.044  8         0    596,821     65.3%  ``release-1.4.rst``
X10   04f8ed0   DRC       --        --        --      --        0    --          --     ``release-1.4.rst``
G1    4f3fabc+  sign-off  +0.22     0.00      +0.003  2         0    585,465     63.8%  ``seg512-01.rst`` [#]_
G2    4f3fabc+  sign-off  +0.37     0.00      +0.049  6         0    584,080     63.8%  ``seg512-01.rst``
G3    4f3fabc   sign-off  +0.21     0.00      +0.046  --        0    589,610     64.0%  ``seg512-01.rst``
G4    11f54c1+  global    --        --        --      30        --   --          --     ``seg512-01.rst``
G5    11f54c1+  routed    --        --        --      3         2    --          --     ``seg512-01.rst``
G6    11f54c1+  global    --        --        --      59        --   --          --     ``seg512-01.rst``
G7    11f54c1   sign-off  +0.72     0.00      +0.042  10        0    575,170     63.4%  ``seg512-01.rst``
P5    3bebdde   sign-off  +0.72     0.00      +0.042  10        0    575,167     63.4%  ``release-1.5.rst``
L17   3218c6a   release   +1.06     0.00      +0.039  0         0    600,180     52.5%  ``release-1.5.rst`` [#]_
L18   3218c6a   release   +0.04     0.00      +0.039  0         0    600,180     52.5%  ``release-1.5.rst``
L19   3218c6a   release   +0.03     0.00      +0.041  0         0    600,180     52.5%  ``release-1.5.rst``
L20   3218c6a   release   +1.06     0.00      +0.038  0         0    600,180     52.5%  ``release-1.5.rst``
L21   3218c6a   release   +0.86     0.00      +0.044  8         0    596,821     65.3%  ``release-1.5.rst``
L22   3218c6a   release   +0.72     0.00      +0.042  10        0    575,167     63.4%  ``release-1.5.rst``
X11   3218c6a   DRC       --        --        --      --        0    --          --     ``release-1.5.rst``
C1    1f3eab0+  sign-off  +1.23     0.00      +0.061  0         0    601,700     52.6%  ``regs-01.rst`` [#]_
C2    1f3eab0+  sign-off  +0.21     0.00      +0.061  0         0    601,700     52.6%  ``regs-01.rst``
C3    1f3eab0+  sign-off  +0.02     0.00      +0.061  0         0    601,700     52.6%  ``regs-01.rst``
C4    1f3eab0+  sign-off  +1.10     0.00      +0.061  0         0    601,700     52.6%  ``regs-01.rst``
C5    1f3eab0+  sign-off  +0.73     0.00      +0.009  7         0    599,559     65.4%  ``regs-01.rst``
C6    1f3eab0+  sign-off  +0.65     0.00      -0.025  0         0    584,279     63.8%  ``regs-01.rst``
C7    1f3eab0+  partial   +0.65     0.00      +0.065  0         --   --          --     ``regs-01.rst``
W1    1f3eab0+  partial   +0.10     --        +0.082  --        --   --          --     ``regs-01.rst``
W2    1f3eab0+  partial   +0.06     --        -0.189  --        --   --          --     ``regs-01.rst``
W3    1f3eab0+  partial   +0.09     --        -0.032  --        --   --          --     ``regs-01.rst``
W4    1f3eab0+  partial   +0.01     --        -0.008  --        --   --          --     ``regs-01.rst``
W5    1f3eab0+  partial   +0.16     --        +0.046  --        --   --          --     ``regs-01.rst``
W6    1f3eab0+  partial   -0.31     --        -0.012  --        --   --          --     ``regs-01.rst``
W7    1f3eab0+  partial   -0.08     --        -0.142  --        --   --          --     ``regs-01.rst``
P6    bc3b461   sign-off  +1.23     0.00      +0.061  0         0    601,700     52.6%  ``regs-02.rst``
C8    8329ea4+  partial   +0.01     0.00      -0.045  --        --   --          --     ``regs-01.rst``
C9    f4a37a5   partial   +0.01     0.00      +0.077  --        --   --          --     ``regs-01.rst``
C10   f4a37a5   partial   +0.40     0.00      +0.093  --        --   --          --     ``regs-01.rst``
C11   f4a37a5   partial   +0.47     0.00      +0.086  --        --   --          --     ``regs-01.rst``
C12   82a06b1   partial   +0.18     0.00      +0.077  --        --   --          --     ``regs-01.rst``
P7    03a7a90   sign-off  +1.03     0.00      +0.077  0         0    614,084     52.9%  ``regs-02.rst``
C13   f1c9619+  partial   +0.02     0.00      +0.088  --        --   --          --     ``regs-01.rst``
P8    f1c9619   sign-off  +1.03     0.00      +0.077  0         0    614,084     52.9%  ``regs-02.rst``
P9    58636c5   sign-off  +0.02     0.00      +0.088  --        0    599,226     65.4%  ``regs-02.rst``
C14   58636c5+  partial   +0.73     0.00      +0.036  --        --   --          --     ``regs-01.rst``
C15   58636c5+  partial   +0.83     0.00      +0.074  --        --   --          --     ``regs-01.rst``
P10   73f2081   sign-off  +0.50     0.00      +0.082  --        0    591,952     64.1%  ``regs-03.rst`` [#]_
P11   83eaf59   sign-off  +0.83     0.00      +0.103  0         0    605,139     52.7%  ``regs-03.rst``
C16   4933f71   partial   +1.00     0.00      +0.103  --        --   --          --     ``regs-03.rst``
C17   4933f71+  tree      --        --        --      --        --   --          --     ``regs-03.rst``
P12   4933f71   sign-off  +1.00     0.00      +0.103  --        0    593,902     65.2%  ``regs-03.rst``
Q1    05986ec+  partial   --        --        --      --        --   --          --     ``power-01.rst`` [#]_
Q2    3dd91dd+  partial   +0.26     0.00      +0.103  --        --   --          --     ``power-01.rst``
Q3    3dd91dd+  partial   --        --        --      --        --   --          --     ``power-01.rst``
Q4    3dd91dd+  partial   --        --        --      --        --   --          --     ``power-01.rst``
Q5    3dd91dd+  partial   +0.24     0.00      +0.098  --        --   --          --     ``power-01.rst``
Q6    3dd91dd+  partial   --        --        --      --        --   --          --     ``power-01.rst``
Q7    3dd91dd+  partial   +0.15     0.00      +0.104  --        --   --          --     ``power-01.rst``
Q8    3dd91dd+  partial   +0.77     0.00      +0.085  --        --   --          --     ``power-01.rst``
Q9    3dd91dd+  partial   +0.54     0.00      +0.075  --        --   --          --     ``power-01.rst``
Q10   3dd91dd+  partial   +0.04     0.00      +0.105  --        --   --          --     ``power-01.rst``
Q11   3dd91dd+  partial   +0.50     0.00      +0.082  --        --   --          --     ``power-01.rst``
P13   d01138d   sign-off  +1.06     0.00      +0.105  0         0    628,993     53.4%  ``power-01.rst`` [#]_
L23   aec4b4e   release   +1.06     0.00      +0.105  0         0    628,993     53.4%  ``release-1.6.rst`` [#]_
L24   aec4b4e   release   +0.04     0.00      +0.105  0         0    628,993     53.4%  ``release-1.6.rst``
L25   aec4b4e   release   +0.23     0.00      +0.105  0         0    628,993     53.4%  ``release-1.6.rst``
L26   aec4b4e   release   +1.04     0.00      +0.033  0         0    628,993     53.4%  ``release-1.6.rst``
L27   aec4b4e   release   +0.85     0.00      +0.066  --        0    630,219     66.6%  ``release-1.6.rst``
L28   aec4b4e   release   +0.42     0.00      +0.111  --        0    615,532     65.0%  ``release-1.6.rst``
====  ========  ========  ========  ========  ======  ========  ===  ==========  =====  ========================

.. [#] A trial global route of the placed design, for the congestion map only.
.. [#] The sign-off ``sdc`` check alone, on a scratch copy of the output-pin
   revision's constraint with the stream ports at 2.91 ns. It failed, as it
   must.
.. [#] L1 and L2 are the two revisions of one ``make signoff`` with the
   release bars on. X1 (output-pin revision) and X2 (base) are the kit's
   extra DRC rules alone on the same GDS files.
.. [#] F runs took a copy of the working tree on top of the named commit, with
   the clock tree step's settings of the record, through routing and ran the
   sign-off's power, slack, clocks and electrical checks (and, from F14 on,
   the output-pin revision's slack, clocks, electrical and frozen checks).
   Their trials at the tree stage are in the record only.
.. [#] S1 ran on the content of ``a8763ec`` with the power goal, views and
   frozen list of the commits after it. The base revision passed; the
   output-pin revision failed its slack and frozen checks.
.. [#] L3 and L4 are the two revisions of one ``make signoff`` with the
   release bars on. X3 (output-pin revision) and X4 (base) are the kit's
   extra DRC rules alone on the same GDS files.
.. [#] SP runs built the base with its spares to the final layout in a scratch
   folder and ran the sign-off's timing and power checks; SP2 and SP3 changed
   the spare placement in the working tree, M1 was the metal-only revision's
   first script on SP1's layout (synchronizer clocked from the ``pclk`` root
   net), M2 its committed script with a full sign-off. Their figures are in
   the record.
.. [#] L5, L6 and L7 are the three revisions of one ``make signoff`` with the
   release bars on. X5 (base) and X6 (metal-only revision) are the kit's extra
   DRC rules alone on the same GDS files.
.. [#] T runs are timed at 160 MHz (the fast grade's constraints), the rest of
   the table at 137.5 MHz. T0 is release 1.2's layout; the others built the
   base in a scratch folder from the named commit, with the working tree's
   changes of the record (+). "partial" runs ran the sign-off's timing checks
   (T10 and T11 also its power at 137.5 MHz), "tree" and "routed" give the
   flow's own slow-corner figures at that stage, and T7 ran the whole sign-off
   at both grades. Hold for T5 and T6 is the shift mode's.
.. [#] P1 is one ``make signoff SIGNOFF_FLAGS=--record`` of the four
   configurations on a clean clone; the row gives the 137.5 MHz grade, and the
   160 MHz grade's setup slack was +0.040 ns on the same layout.
.. [#] L8 to L11 are the four configurations of one ``make signoff`` with the
   release bars on: ``roe`` and the output-pin and metal-only revisions at
   137.5 MHz, ``roe_160`` (L9) at 160 MHz. X7 (base), X8 (output-pin
   revision) and X9 (metal-only revision) are the kit's extra DRC rules alone
   on the same GDS files.
.. [#] D runs built the compact derivative in a folder of their own from the
   named commit, with the working tree's changes of the record (+), and give
   the flow's own figures after routing at 137.5 MHz; hold is the worst of the
   flow's three corners and overflow the global route's edges over the
   adjusted capacity. D1 also ran the whole sign-off, the others its power
   item, whose figures are in the record. D4 stopped at spare placement and D8
   at global route. K1 is the whole sign-off and the own checks of the
   committed layout, D9's with the shift-mode hold stage.
.. [#] P2 is one ``make signoff SIGNOFF_FLAGS=--record`` of the five
   configurations on a clean clone; the row gives the 137.5 MHz base, and the
   compact derivative, then D9's layout, failed there on shift-mode hold. P3
   is the compact derivative alone with ``--record`` on a clean clone.
.. [#] L12 to L16 are the five configurations of one ``make signoff`` with the
   release bars on: ``roe``, ``roe_160`` (L13, 160 MHz), the output-pin and
   metal-only revisions and the compact derivative (L16). The overflow column
   gives the global route's edges over capacity in the flow. X10 is the kit's
   extra DRC rules alone on L16's GDS.
.. [#] G runs built the two-bank derivative, with its own synthesis, in a
   folder of its own from the named commit, with the working tree's settings
   changes of the record (+): G1 and G2 moved the bank gates four and five
   stages up, G4 to G6 set the column gap to 40, 50 and 45 um. The overflow
   column gives the global route's edges over the adjusted capacity after
   repair; G3's flow logs were overwritten by G4, which reused its folder.
   G4 and G6 stopped at global route and G5 after detailed routing.
.. [#] P5 is the two-bank derivative's sign-off alone with ``--record`` on a
   clean clone. L17 to L22 are the six configurations of one ``make signoff``
   with the release bars on, four at a time: ``roe``, ``roe_160`` (L18,
   160 MHz), the output-pin and metal-only revisions, the compact derivative
   (L21) and the two-bank derivative (L22). X11 is the kit's extra DRC rules
   alone on L22's GDS.

.. [#] C1 to C6 are the first whole sign-off of each configuration after the
   register block's repair, on the working tree of ``1f3eab0`` (+): ``roe``,
   ``roe_160`` (C2, 160 MHz), the output-pin and metal-only revisions, the
   compact derivative (C5) and the two-bank derivative (C6). C7 ran the
   two-bank derivative's slack, power and clock checks after its hold repair
   was raised. W runs are the 160 MHz grade's power trials, each a base layout
   in a folder of its own judged by the power, goals and slack checks; their
   power is in the record. P6 is one ``make -k signoff SIGNOFF_FLAGS=--record``
   of the six configurations on a clean clone; the row gives ``roe``, and
   ``roe_160`` failed its power goal there. The overflow column gives the
   congested edges of the global route's report. C8 to C12 ran the slack
   checks (C12 also clocks) on the layouts of the register block's second
   change: C8 and C9 the base at 160 MHz before and after its shift-mode hold
   stage, C10 the compact derivative, C11 the two-bank derivative and C12 the
   output-pin revision; the commit named is the one whose content they ran.
   P7 is one ``make -k signoff SIGNOFF_FLAGS=--record`` of the six
   configurations on a clean clone, P8 the sign-off of all but the compact
   derivative on a clean clone and P9 the compact derivative's with
   ``--record``; the P7 and P8 rows give ``roe``, the P9 row the compact
   derivative, and C13 is the compact's electrical, slack, power and clock
   checks after its capacitance margin, C14 and C15 its tree trials (with
   its own clock network check). No configuration passed in P7 to P9:
   the locked bench's ready run with seed 2 failed or stood pending.
.. [#] P10 is one ``make -k signoff SIGNOFF_FLAGS=--record`` of the six
   configurations on a clean clone of the register block's final repair; its
   row gives the two-bank derivative, which failed port skew (0.531 ns), and
   the compact derivative failed one capacitance item. The memory ran out
   and the sign-offs of ``roe`` and ``roe_160`` were killed, so P11 ran the
   base, the 160 MHz grade (setup -0.189 ns, TNS -7.36 ns, which its row does
   not show) and both revisions again on the same build after their lists
   were renewed; its row gives ``roe``. C16 is the compact derivative built
   with a 25% capacitance margin, electrical and slack checks only; C17 the
   base built with a memory lead on the segment table, which stopped at the
   tree step; P12 the compact derivative's sign-off on C16's layout.
.. [#] Q runs built one layout each from the working tree on top of the named
   commit in a scratch folder and ran the sign-off's power check, and the
   slack and electrical checks where a slack is given: at 160 MHz for the
   base (Q2, Q5, Q7, Q10), at 137.5 MHz for the compact (Q8) and two-bank
   (Q9, Q11) derivatives. Q1 measured the layouts of P11 and P12 with the
   renewed testbench. The power figures are in the record.
.. [#] P13 is one ``make -k signoff SIGNOFF_FLAGS=--record`` of the six
   configurations on a clean clone; each gave SIGNOFF PASS. The row gives
   ``roe``; the others are in the record. Its own checks of the compact and
   two-bank derivatives stopped at the scan chain trace, which was then
   mended (``c6456f1``) and run again on the same build.
.. [#] L23 to L28 are the six configurations of one ``make signoff
   SIGNOFF_FLAGS=--release`` on a clean clone of ``aec4b4e``: base, 160 MHz
   grade, output-pin and metal-only revisions, compact and two-bank
   derivatives. Their layouts equal P13's.
