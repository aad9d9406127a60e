Full-load power on the renewed workload
=======================================

The locked testbench was renewed: its workload now draws each of its three
readouts from a seed of its own, so the same records (128, 256 and 256
beats with the default seed) are read at every clock period and design
timing. On the layouts of runs P11 and P12 the renewed workload measured
75.22 mW at 137.5 MHz and 85.80 mW at 160 MHz (run Q1, ``signoff run
--only power``), against 73.5 and 85.5 mW. The 160 MHz grade also missed
setup by 0.189 ns on the segment table's read, and the two-bank derivative
missed port skew by 0.031 ns.

Where the power goes
--------------------

Q1's instance report on the base at 137.5 MHz:

======================================  ========  ===========================
Part                                    mW        Note
======================================  ========  ===========================
ROB memories                            38.91     one write and one read per
                                                  beat; fixed by the workload
256-bit datapath registers              15.5      seven stages
clock tree buffers                      5.50      877 leaf buffers for 4,963
                                                  flops
repair buffers (``rebuffer*``)          3.18      about 1,000 of 4,905 carry
                                                  2.7 mW, on the ROB's input
                                                  and read data and the
                                                  crossbar
registers that hold through a           2.35      walker, reader and ROB
multiplexer at every clock                        control, 758 flops
other                                   9.8
======================================  ========  ===========================

The datapath figure hid a second cost. A scan flop's scan input draws about
24 fJ of internal energy at each toggle while its clock is low (typical
Liberty of ``sg13g2_sdfrbpq_1``), and in a chain every register's output is
the next flop's scan input. The chain links from the datapath registers
toggled about 8.6e10 times a second on the workload, about 2 mW. Chain order
does not change that sum, since every output drives one scan input.

Trials
------

Each trial built the base (or a derivative) from the working tree on top of
``3dd91dd`` in a scratch folder, at 4 threads, and ran ``signoff run --only
power`` (both grades) and, where named, ``slack,electrical`` at 160 MHz.

=====  ===================================================  ========  ========  ======================
Run    Change                                               137.5     160       Timing at 160 MHz
                                                            (mW)      (mW)
=====  ===================================================  ========  ========  ======================
Q1     P11's layout, renewed workload                       75.22     85.80     -0.189 ns (P11)
Q2     table banks clocked 0.5 ns ahead of their read       75.00     85.55     +0.264 / +0.103 ns
       registers (tree step's memory lead)
Q3     Q2 and ``repair_timing -recover_power`` after the    75.21     85.79     --
       tree, 0.15 ns kept
Q4     Q2 and the memory clocks' lead given to the timed    75.19     85.76     --
       placement
Q5     Q2 without port buffers                              74.43     84.89     electrical fails:
                                                                                45 ports meet logic
Q6     Q2 and a power weight in placement                   75.46     86.08     --
Q7     Q2 and clock gates for the walker's and reader's     72.97     83.21     +0.153 / +0.104 ns
       register groups
Q8     compact derivative, Q7's RTL                         73.69     --        (137.5) +0.769 /
                                                                                +0.085 ns
Q9     two-bank derivative, Q7's RTL, reset synchronizer    73.87     --        (137.5) +0.539 /
       clocked through one more buffer                                          +0.075 ns
Q10    Q7 and quiet scan links                              70.75     80.65     +0.044 / +0.105 ns
Q11    two-bank derivative, previous RTL, reset             76.12     --        (137.5) +0.497 /
       synchronizer clocked through one more buffer                             +0.082 ns
=====  ===================================================  ========  ========  ======================

Timing pairs are worst setup and worst hold. What the trials showed:

- The flow settings (Q3 to Q6) moved power by less than 0.5 mW, and the one
  that gained most (Q5) breaks the rule that every port meets a buffer. The
  timed placement's 5,400 buffers come from the library's fanout limit of 8
  on the 256-bit buses, not from timing: Q4's placement, which saw the
  memory reads as the tree clocks them, kept 5,226.
- The memory lead (Q2) closes the 160 MHz table read: the tree step now
  finds the registers behind the half select's logic, where it stopped at the
  first gate before.
- Clock gates for seven register groups (Q7) saved 2.0 mW at 137.5 MHz and
  2.3 mW at 160 MHz. The derivatives (Q8, Q9) still missed by 0.19 and
  0.37 mW.
- Quiet scan links (Q10): each link from a datapath register passes an
  ``sg13g2_and2_1`` with ``scan_en`` (3,067 gates). That saved another
  2.2 mW at 137.5 MHz and 2.6 mW at 160 MHz.
- One more buffer ahead of the core's reset synchronizer on the routed
  two-bank layout (Q9, Q11) passes port skew. Inserted at the tree step
  instead, the same buffer sent global routing to 222 congested edges, so
  it is placed with the hold repair on the routed database.

Not tried: the ROB's hold register draws 0.73 mW on the workload without
ever loading, from its data inputs, which follow the input register's
output while its clock is held low.

Sign-off
--------

Run P13 built the six configurations from a clean clone of ``d01138d``
beside the locked limits and signed them off, four at a time (``make -k
signoff SIGNOFF_FLAGS=--record``, 57 minutes on 15 cores). Each gave
SIGNOFF PASS:

======================  ========  ======  ======  ======  =========  ======
Configuration           Verdict   Power   Setup   Hold    Port skew  Util.
                                  (mW)    (ns)    (ns)    (ns)
======================  ========  ======  ======  ======  =========  ======
``roe``                 PASS      70.75   +1.065  +0.105  0.344      53.4%
``roe_160``             PASS      80.65   +0.044  +0.105  0.344      53.4%
``roe_eco``             PASS      71.76   +0.231  +0.105  0.351      53.4%
``roe_meco``            PASS      70.76   +1.039  +0.033  0.346      53.4%
``roe_compact``         PASS      72.75   +0.851  +0.066  0.350      66.6%
``roe_seg512``          PASS      73.19   +0.417  +0.111  0.360      65.0%
======================  ========  ======  ======  ======  =========  ======

Excerpt of P13's log::

  SIGNOFF PASS roe_compact: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS roe_seg512: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS roe_160: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS roe: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS roe_eco: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS roe_meco: 31 passed; not applicable: levels, faults, record

The project's own checks ran after each sign-off. Those of the compact and
two-bank derivatives stopped at the scan chain trace, whose link-gate rule
followed buffers alone while their ``scan_en`` trees hold inverter pairs
from repair. The trace was mended (``c6456f1``), and the two derivatives'
own checks and model checks ran again on P13's build:

==================  ===========  =====  =======  ==============================
Configuration       Gated flops  Idle   Clock    Other
                                        network
                                        (mW)
==================  ===========  =====  =======  ==============================
``roe``             99.17%       2.7%   5.273    spares 152 groups, worst
                                                 94.2 um; models within 15.4 ps
``roe_160``         99.17%       2.6%   6.053    bound 7.0 mW; models within
                                                 15.4 ps
``roe_eco``         99.17%       2.6%   5.286    models within 15.4 ps
``roe_meco``        99.17%       2.7%   5.275    masks: metal and via layers
                                                 only; models within 15.4 ps
``roe_compact``     99.17%       2.1%   5.736    spares 137 groups, worst
                                                 82.3 um; models within 12.7 ps
``roe_seg512``      99.17%       2.5%   5.354    spares 125 groups, worst
                                                 81.5 um; models within 5.7 ps
==================  ===========  =====  =======  ==============================

Scan shift through every chain and the four-state check after reset passed
on each.

Not run on these layouts: the kit's extra DRC rules and its density rules
(the configurations leave them off), and no run carried the release bars.
The ROB's hold register's input power (0.73 mW on the base) was not
reduced. The 160 MHz grade's setup margin is +0.044 ns, from the capture
register into a segment-table bank's address (``u_segtab.capture_index[8]``
to ``g_bank[2]`` ``A_ADDR[3]``), which the bank's 0.5 ns clock lead
shortens; the table read itself has +0.122 ns. The metal-only revision's
hold margin is +0.033 ns, in the shift mode from its new ``spare_25_flop0``
to the next flop's scan input.
