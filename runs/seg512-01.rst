Two-bank derivative: closing the table read
===========================================

Trials G1 to G7 laid out the two-bank derivative (specification, *Two-bank
derivative*) from its own synthesis, each in a build folder of its own, and
closed it at 137.5 MHz. G1, G2, G3 and G7 ran the whole sign-off
(``signoff run signoff/roe_seg512.toml -D layout=build/NAME``). Their setup,
hold, power and wire are the sign-off's, with hold the worst of every corner
and mode. The table read is the worst path from a bank's read port to its read
register at the slow corner, and the lead is the bank's clock arrival ahead of
that register's. The clock network is ``scripts/clock_power.py`` on each run's
power table. Edges are the global route's edges over the adjusted capacity
after repair. The compact's figures are those of release 1.4 (run L16).

=======  ================================  =====  =====  ======  ======  =====  ======  =====  =====
Run      Change                            Read   Lead   Setup   Hold    Edges  Wire    Clock  Power
                                           (ns)   (ns)   (ns)    (ns)           (m)     (mW)   (mW)
=======  ================================  =====  =====  ======  ======  =====  ======  =====  =====
Compact  release 1.4 layout                +0.86  0.03   +0.857  +0.044  --     2.635   5.326  72.95
G1       bank gates four stages up         +0.22  0.29   +0.220  +0.003  2      2.521   5.311  72.29
G2       five stages, spare band 150 um    +0.58  0.66   +0.373  +0.049  6      2.522   5.310  72.23
G3       G2, spare band 160 um             +0.21  0.17   +0.206  +0.046  --     2.517   5.992  73.48
G4       gates placed by their lead        --     --     --      --      30     --      --     --
G5       G4, column gap 50 um              --     --     --      --      3      --      --     --
G6       G4, column gap 45 um              --     --     --      --      59     --      --     --
G7       G4, column gap 60 um, band 100    +0.72  0.66   +0.722  +0.042  10     2.459   5.461  72.36
=======  ================================  =====  =====  ======  ======  =====  ======  =====  =====

G2's sign-off failed one capacitance item (the crossbar register
``chunk_data[4]`` drove 306.3 fF against 300). G4 and G6 stopped at global
route, G5 after detailed routing with two TopMetal1 spacing faults between
``VDD`` and ``VSS``. G7 is the committed layout; its sign-off failed only the
two items that a release renews (the views were not yet committed and the run
was not recorded). G4 reused G3's folder, so G3's own flow logs, and its
global-route count, are lost; its sign-off had read the layout before.

Table read
----------

The 512x64 SRAM's clock-to-output is 6.78 ns at the slow corner with the
5% derate, so the read closes only with the bank clocked ahead of its read
register. G1 to G3 moved each bank gate a fixed number of stages up the
tree. The lead that gave varied from 0.17 to 0.66 ns, since the delay of a
stage depends on its load and on where the tree builder hangs the read
registers' gates. In G1 the two banks' read registers were clocked 0.41 ns
apart. In G3 both bank gates hung on a net driven by an ``sg13g2_buf_2``
with 211 fF of wire, whose 0.67 ns slew slowed the gate itself to 0.39 ns:

::

     3  210.9117    0.6716    0.5872    2.0993 ^ clkbuf_4_1__f_clk/X (sg13g2_buf_2)
     1    4.1281    0.0639    0.3909    2.4902 ^ u_segtab.g_bank[0].u_bank_gate.u_cell/GCLK (sg13g2_slgcp_1)
                    0.0543    0.0004    2.6416 ^ u_segtab.g_bank[0].u_sram.u_macro/A_CLK

From G4 on, the tree step tries each bank gate on every net above it that has
room for a load, times the lead over the bank's 64 read registers with
placement parasitics, and keeps the net that comes nearest 0.8 ns. The tap's
driver is sized to ``sg13g2_buf_8``. In G7 the step chose leads of 0.82 and
0.97 ns, and the sign-off measured 0.66 and 0.73 ns:

===========================  ==========  ==========
G7, slow corner              Bank 0      Bank 1
===========================  ==========  ==========
Bank ``A_CLK``               1.604 ns    1.505 ns
Read register clock          2.258 ns    2.236 ns
Read slack                   +0.722 ns   +0.747 ns
===========================  ==========  ==========

The worst path into a bank, the capture data to bank 1's ``A_DIN[61]``, has
+1.21 ns.

The read registers hold all 64 bits, so no select gate stands between the SRAM
and the register, and the read path is the SRAM, 0.09 ns of wire and the
register's setup.

Column gap
----------

G4 repeated G3's placement with the new tree step and overflowed global
routing after repair at 30 edges, in the 40 um gap between the ROB columns
beside ROB 5 and 7 (x 799 to 806 um, y 734 to 749 um), the place that was
already the most crowded in the compact and in G1. A wider gap takes 10 um of
the east strip for each 10 um of gap. At 45 um the overflow grew to 59 edges
(G6). At 44, 48 and 50 um the power grid's TopMetal1 pieces beside the gap
came within spacing of each other (four ends of opposite supplies closer than
5 um in the grid, two spacing faults after routing in G5), which 40, 45, 55
and 60 um do not. At 60 um (G7) global routing kept 10 edges over the
adjusted capacity, all with free tracks, and detailed routing ended clean. The
gap's rows are then 40 um wide and hold a spare group, so every group stands
within 60 um of its aim, and the spare band returned to the compact's 100 um
with the same layout (DEF ``403464a1`` with 100 and 160 um).

Power
-----

Power moved by 1.2 mW between G2 and G3 with nothing but the spare band
changed: G3's tree came out 17 levels deep instead of 11, with latencies of
2.94 to 3.11 ns against 2.14 to 2.45 ns, which added 0.68 mW of clock
network and 1,621 hold cells against 584 (0.57 mW more). G7's tree has 12
levels, 2.29 to 2.56 ns, and 917 hold cells.

Not run or open
---------------

- The tree builder's depth follows the placement, and a placement change can
  cost more than a milliwatt (G3). G7's margin is 1.14 mW.
- G7's shift-mode hold is +0.042 ns at the fast corner, from the ROB's R input
  register to a ROB SRAM's data input. The flow's own extraction puts the
  memory clock earlier there than the sign-off's does, so the flow reads the
  same path about 0.05 ns better (+0.052 against +0.003 ns in G1).
- Runs G4 to G6 give only the flow's own figures.
