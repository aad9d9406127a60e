Metal-only revision: the STOPPED status bit
============================================

This document is the plan of the metal-only revision ``roe_meco``: one
functional change, made on the routed base layout with its spare cells alone.
The base revision and the output-pin revision do not have the change.

The change
----------

``STATUS`` bit 6 ``STOPPED`` is set when a readout ends because ``STOP``
arrived while at least one of its ``COUNT`` records had not begun. A ``STOP``
after the last record has begun leaves it 0. It is cleared when a readout
starts, and reads 0 while a start is crossing and while the core is in reset,
as bits 1 to 4 do. ``DONE`` keeps its meaning. Without the bit, software cannot
tell a stopped readout from a complete one.

A record has begun when the walker has handed its descriptor to the reorder
buffer (*ROE specification*, Readout control), and a ``STOP`` lets every record
that has begun complete. ``STOPPED`` is therefore 1 exactly when the output
carried fewer than ``COUNT`` records because of ``STOP``.

Design
------

Core (``roe_walker``, ``clk``)
  One new register ``stopped``, on the walker's gated clock and reset by the
  core reset. At the edge that takes a start it is cleared. At the edge where
  the issue sequence, at a record boundary (state ``NEXT``), takes ``STOP``
  while a record is still waiting to begin (``next_valid``) or still being
  prepared (preparation state not idle), it is set. Otherwise it holds. The
  walker's clock gate is open in both cases: a readout is active when it is
  set, and ``start`` opens the gate when it is cleared.

  In ``NEXT`` with ``STOP`` and neither a waiting nor a prepared record, every
  record has begun: the readout ends as before and ``stopped`` stays 0. The
  abort cases of the specification's Out-of-range values section (``LENGTH``
  or ``COUNT`` 0, ``PRETRIG`` over) never pass ``NEXT`` and leave it 0.

  The readout's end (``finish``, which sets ``done``) needs the ``END`` state,
  which the walker enters at the edge that sets ``stopped``: ``stopped`` rises
  at least one ``clk`` cycle before ``done``.

Crossing
  ``stopped`` joins the status snapshot (*ROE specification*, Registers and
  crossings) as a seventh bit, held in ``clk`` with the others and copied into
  ``pclk`` with them. It takes no part in the snapshot's compare: it changes
  only while a readout runs, at or before the edge that ends it, and it is
  cleared at the start edge, where ``BUSY`` changes too, so the snapshot taken
  for that edge carries it.

Registers (``roe_regs``, ``pclk``)
  ``STATUS`` bit 6 is the copied ``stopped`` AND the copied ``done`` AND the
  qualifier of bits 1 to 4 (core not in reset, no start crossing). Both come
  from one snapshot, so the bit reads 1 only together with ``DONE`` and never
  trails it.

Read path
  ``apb_prdata`` is the registered read value. Bit 6 of the read value gains
  the ``STATUS`` term under the ``STATUS`` select; the other sources of bit 6
  are other addresses (``BASE``, ``LENGTH``, ``PRETRIG``, ``FIRST``,
  ``COUNT``, ``WIN_INDEX``) and the window read data, so the added term is an
  OR into the existing bit.

Cases
-----

==========================================  ===================================
Case                                        ``STOPPED``
==========================================  ===================================
``STOP`` while a later record is waiting    1 when the readout ends (with
or being prepared                           ``DONE``)
``STOP`` during the last record, or after   0
it has begun
``STOP`` while idle                         0; no effect, as before
``STOP`` that reaches the walker after it   0: every record began and was
has begun the last record                   delivered
``START`` after a stopped readout           cleared at the core's start edge;
                                            reads 0 from the ``START`` write on
                                            (start crossing)
Read while a start is crossing              0
Core reset (``rst_n`` alone)                the core register is cleared at
                                            once; reads 0 while the core is in
                                            reset and after it (until a later
                                            stopped readout)
APB reset (``presetn`` alone)               kept, as bits 1 to 4 are
Abort at start (``LENGTH`` or ``COUNT`` 0,  0
``PRETRIG`` over)
==========================================  ===================================

Metal fix
---------

The change is made on the routed base database with spare cells alone (the
specification's Spare cells section): no cell is added, removed or moved, and
only metal and via layers change. ``make meco`` applies the patch in
``eco/`` to copies of the RTL, the testbench, the reference model and the
interface document in the revision's build folder, synthesizes the patched RTL
for the equivalence proof, and runs the metal-fix script on the base's routed
database. The script finds every net by query and maps the change by hand:

=================  ===============================================================
Item               Netlist
=================  ===============================================================
``stopped``        spare flop near the walker; clock from a leaf of the tree
                   below the walker's unit gate (the net of ``done``, whose
                   clock passes that gate alone) with room for a sink, reset
                   from a leaf of the walker's reset tree
Next state         ``NOR2(start, AOI21(NEXT AND stop, record left, stopped))``
``NEXT``           ``NOR2(d, issue_state[2])``, where ``d`` is a net of the base
                   that reads ``!(s0 & !s1)`` while ``issue_state[2]`` is 0; it
                   is found by case analysis on the state bits, because
                   ``issue_state[0]`` already drives eight loads
Record left        ``OR2(OR2(prep_state[0], prep_state[1]), MUX2)``, the MUX2
                   with its select on ``prep_state[2]`` and on one input, so that
                   it gives ``prep_state[2] OR next_valid``
Snapshot bit       spare flop near the registers, on a leaf of the snapshot's
                   gated ``clk`` and of its reset tree, fed by ``stopped``
Copy bit           spare flop of the same group, on a leaf of the copy's gated
                   ``pclk``, with its tie-high reset pin; its data is
                   ``AND2(snapshot bit, core_up)``, cleared with the copy while
                   the core is in reset
Read path          ``INV(AOI21(AND2(t, done_copy), stopped_copy, d6))`` into
                   ``prdata[6]``, where ``d6`` is the base's data net of that
                   register and ``t`` is the base's read term of ``DONE`` (read
                   strobe, ``STATUS`` select, core out of reset, no start
                   crossing), the partner of the copied ``DONE`` in the gate
                   that feeds ``prdata[1]``
Scan               each new flop joins the chain of its nearest neighbour in
                   its clock domain
=================  ===============================================================

Every net that gains a load is taken from a buffered copy or tree leaf that
has room under the library's fanout limit of eight. The inputs of the used
spares leave their tie nets, whose unused tie cells stay. Only the nets whose
pins changed lose their wires, and the router connects them again on the
routed base. The revision's frozen table holds the ports, pins, pin order,
outline, the clock tree and the base layers, with the grid on TopMetal1 as a
frozen layer; the three new clock sinks are its only exceptions. The
revision's figures on the present base are in *Register block repair:
sign-off of the final layouts*.

Tests
-----

The patched bench adds a ``stopped`` run: ``STOP`` in mid-readout with
records left; ``STOP`` after the last record began; ``STOP`` while idle; the
next ``START`` clearing the bit; a read while the start is crossing; a core
reset alone in mid-readout; an APB read in the first cycle after each reset
ends. The patched reference model predicts the bit for every readout of the
other runs. Mutants and coverage run on the patched copy.
