ECO runs 1 to 3: the output stream on the north edge
====================================================

The output-pin revision is a stage on the routed database of run R5
(``make eco``, script ``eco/pins.tcl``, constraint
``constraints/roe_eco_func.sdc``). The stage finds the output register by
query, as the flop behind each output port past its port and hold buffers.
These flops span x = 1,971.84 to 2,314.56 um. The 262 stream pins are placed
on Metal4 at the north edge in the order of their registers from west to
east, and ``out_ready`` at the mean x of the cells that its port buffer
feeds, which puts it beside ``out_valid`` at the west end. The pins are
spread evenly over the register's span on the track grid, 0.96 to 1.44 um
apart, and the stage writes the order to ``reports/eco_pin_order.txt``.

The cell on each stream port net follows its pin to the top rows: 156 port
buffers, 105 hold cells and the input buffer of ``out_ready``. Every other
cell is locked while they are legalized, and three of them land up to
147.5 um from their pin because the rows under it are full. The router took
up 524 changed nets again with no overflow and no violation. Antenna repair
added 123 jumpers on the global routes, and the router 181 more and one
diode. On the extracted routes the stage's own timing met setup and hold at
both corners, so its repair round did not run. The whole stage takes 25 s.

The sign-off ``sdc`` check was first run alone (E1) on a scratch copy of the
revision's constraint with the stream ports left at 2.91 ns. It failed on
the revision's own port entry, which binds ahead of the locked one::

    fail input_delay/func: out_ready: [0, 2.91] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4)
    fail output_delay/func: out_channel[0], out_channel[1], out_data[0] and 258 more: [0, 2.91] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4)

The whole sign-off run E2 passed 30 checks and failed the record, because
the new configuration had no recorded figures::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for roe_eco: run once with --record, and commit it

Run E3 on the same layout with ``--record`` wrote the 20 figures of
``roe_eco`` to ``runs/signoff.csv`` and gave SIGNOFF PASS. Its ``frozen``
check found no change to the ports, the netlist's logic, the clock tree or
the outline, no moved cell but the 262 listed port cells, and no pin moved
but the stream's. The project's equivalence proof, run on the revision's
netlist, found it equal to the frozen RTL (``make equiv
EQUIV_NETLIST=build/eco/final/roe.v EQUIV_DIR=build/eco/equiv``).

The worst setup path is now ``out_ready`` to the ROB's read-port clock gate
(``u_rob.u_read_gate``), at +0.177 ns in sign-off and +0.285 ns in the
stage's timing. The stage's timing of the base layout at the 4.00 ns budget
gave +0.357 ns on the same path. The north pin costs little there because
the port's ``sg13g2_buf_8`` moves with it and drives the 800 um down to the
aligners. The worst output is ``out_data[179]`` at +0.493 ns.

=============================  ==============  ==============
Figure (sign-off)              R5, base        E3, revision
=============================  ==============  ==============
Stream pins                    east, 2.91 ns   north, 4.00 ns
Setup, func, slow              +0.566 ns       +0.177 ns
Setup, func, typical           +2.167 ns       +1.304 ns
Setup, func, fast              +2.670 ns       +1.933 ns
Hold, func, slow               +0.214 ns       +0.216 ns
Hold, func, typical            +0.156 ns       +0.157 ns
Hold, func, fast               +0.084 ns       +0.084 ns
Setup, shift, slow             +10.40 ns       +10.27 ns
Setup, shift, fast             +16.11 ns       +16.06 ns
Hold, shift, fast              +0.078 ns       +0.078 ns
Cells added, moved             --              0, 262
Nets rerouted                  --              648
Wire length                    2,652,870 um    2,827,723 um
Cell area                      586,149 um2     586,155 um2
Power, workload                76.6 mW         77.7 mW
DRC, LVS                       0, pass         0, pass
=============================  ==============  ==============

The repair round was tried once on a scratch constraint 0.35 ns tighter at
``out_ready`` and 0.60 ns tighter at the outputs, which the stage's first
timing missed by 0.205 ns at 12 endpoints. One round closed it with 127
buffers, 46 resized cells and 523 hold buffers. The hold margin of 0.05 ns
pads every end under it, so most of that round's cells went to hold.

Not run on the revision: the project's own checks (scan shift, four-state
reset, gated flops, TopMetal2, idle power), the hand-off views, the kit's
extra DRC rules and density rules, and the stricter antenna deck. The SRAMs
stay black boxes to DRC and LVS.
