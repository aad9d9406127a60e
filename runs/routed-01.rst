Routed runs 1 to 3: scan ports, the ROB column gap and routing headroom
=======================================================================

Run R1 was the first pass of the full design through the clock tree,
routing and GDS, and the first whole sign-off of the layout groups and the
decks. Everything passed but two checks::

    FAIL slack  output_setup/func/slow_1p08V_125C: -0.32606 ns,
                u_aligner2.word_data[109]/Q to scan_out[4]; 8 of 340 endpoints miss
    FAIL drc    40 markers, all in the 0.25 um between the two ROB columns

The functional SDC bounded the scan and reset ports to 3.6 ns, but their
delays were given at the mean clock arrival, so the tree's 2.3 to 3.0 ns of
latency counted inside the bound and about 1 ns was left for the wire. They
are now timed from the ideal edge and bounded with the clock latency left
out; the ports carry no budget of the specification in this mode.

The ROB's two columns were abutted, and the macros' edge shapes broke the
deck's spacing rules where they met. At 20 um apart (run R2) global routing
overflowed by one track in the gap, which is the only way north and south
between the ROB's pairs, and at 0.55 placement density it overflowed by one
track at the segment table's control pins instead. A density cap of 35% over
the table's channel pushed the bank registers out of it and left 1,308 nets
to cross its two mouths (600 tracks), so it was dropped. With the columns 40
um apart the design routed with no overflow (commit ``5359b8f``).

Run R3 is the first whole sign-off run of every check:

==================  ==========  ==========
Check               R1          R3
==================  ==========  ==========
setup, func, slow   -0.326 ns   +0.300 ns
hold, fast          +0.042 ns   +0.003 ns
router violations   0           0
DRC markers         40          0
LVS                 pass        pass
IR drop             --          0.12%
power (workload)    --          76.6 mW
utilization         53.2%       52.3%
==================  ==========  ==========

R3 failed only the structure and crossing lists, which were not yet written
(the lockup latch, the interface's constant outputs and unread inputs, and
the 190 crossings, which now pass), and the record, which needs a run with
``--record``. The hold slack at the fast corner is thin: the flow repairs hold
to a 0.05 ns margin (0.1 ns into the SRAMs) with estimated parasitics, and
sign-off's extraction leaves 3 ps. The density rules and the kit's extra DRC
rules were not run.
