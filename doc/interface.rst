ROE interface
=============

All ports are synchronous to the clock named in the tables and sampled at its
rising edge. Behaviour, resets and the pipeline are given in the specification
(see *ROE specification*).

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ============================================
Port              Dir   Width  Description
================  ====  =====  ============================================
``clk``           in    1      core clock, 137.5 MHz
``rst_n``         in    1      core reset, active low, asynchronous assert
``pclk``          in    1      APB clock, 50 MHz, asynchronous to ``clk``
``presetn``       in    1      APB reset, active low, asynchronous assert
``scan_mode``     in    1      1 in test; bypasses the reset synchronizers
``scan_en``       in    1      scan shift enable and clock-gate test enable
``scan_in``       in    8      scan chain inputs
``scan_out``      out   8      scan chain outputs
================  ====  =====  ============================================

``rst_n`` must be held low for at least 60 ns and for at least three rising
edges of ``pclk``, and ``presetn`` for at least 60 ns. ``pclk`` may stop
between APB transfers while ``rst_n`` is high.

AXI4 read master (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ============================================
Port              Dir   Width  Description
================  ====  =====  ============================================
``axi_araddr``    out   32     beat address, bits 4:0 zero
``axi_arid``      out   4      slot number, below ``IDS``
``axi_arlen``     out   8      beats minus one, 0 to 15
``axi_arsize``    out   3      always 5 (32 bytes)
``axi_arburst``   out   2      always 1 (INCR)
``axi_arvalid``   out   1      held until ``axi_arready``
``axi_arready``   in    1
``axi_rdata``     in    256    sample *i* in bits ``16i+15:16i``
``axi_rid``       in    4
``axi_rresp``     in    2      2 or 3 sets ``RESP_ERR``
``axi_rlast``     in    1      not used
``axi_rvalid``    in    1
``axi_rready``    out   1      high whenever the core is out of reset
================  ====  =====  ============================================

A burst never crosses a 4 KB boundary, the end of its segment's buffer or a
16-beat slot boundary of the read sequence. At most ``16 IDS`` beats are
requested and not yet drained, and at most 16 on one ID. The R channel may
return bursts of different IDs in any order and interleave their beats; one
ID's beats return in request order.

Segment capture (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ====  =====  ==========================================
Port                Dir   Width  Description
==================  ====  =====  ==========================================
``seg_valid``       in    1      one capture per cycle in which it is high
``seg_index``       in    10     table entry
``seg_pointer``     in    32     trigger write pointer, sample index in
                                 the segment's buffer
``seg_timestamp``   in    32     stored, not used by the engine
==================  ====  =====  ==========================================

The port has no ready. A capture can arrive in every cycle, and every capture
sampled while the core is out of reset is stored, except one sampled at the
last ``clk`` edge before ``rst_n`` falls, which is dropped.

APB slave (``pclk``)
~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ============================================
Port              Dir   Width  Description
================  ====  =====  ============================================
``apb_psel``      in    1
``apb_penable``   in    1
``apb_pwrite``    in    1
``apb_paddr``     in    12     byte address, bits 1:0 ignored
``apb_pwdata``    in    32
``apb_prdata``    out   32     valid with ``apb_pready``, else 0
``apb_pready``    out   1      low while ``presetn`` or its synchronizer
                               holds the slave in reset
``apb_pslverr``   out   1      with ``apb_pready``, see below
================  ====  =====  ============================================

Register accesses complete in the access phase's first cycle, with four
exceptions. A ``STATUS`` read completes in the second, because the slave takes
the core's state one edge into the access phase. After ``presetn`` a
``STATUS`` read or a ``CTRL`` write waits until the slave's copy of the status
has been renewed (see below). Window accesses wait for the
core and take about 10 ``pclk`` cycles. A write to ``MODE`` to ``COUNT`` while
a start is crossing waits until the core has copied the configuration (about
5 ``pclk`` cycles with ``clk`` at 137.5 MHz), so the copy is never torn. ``apb_prdata``, ``apb_pready``
and ``apb_pslverr`` come straight from flops.

After ``presetn`` the slave accepts an access from the first ``pclk`` cycle
after it leaves reset, and answers it with the core's state. ``STATUS`` and
the slave's view of a core reset are not reset by ``presetn``. A ``STATUS``
read or a ``CTRL`` write waits until the core has sent its state from after
the reset, and completes at most 13 ``pclk`` cycles after the slave leaves
reset (at once while ``CORE_RESET`` reads 1). ``BUSY`` therefore reads 1 in
that first access if a readout runs, also one that the core started just
before ``presetn``, a ``STOP`` written there takes effect, and a ``START``
written there starts a readout if ``BUSY`` would read 0. Other accesses do
not wait.

Output stream (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ============================================
Port              Dir   Width  Description
================  ====  =====  ============================================
``out_valid``     out   1      never depends on ``out_ready``
``out_ready``     in    1      a word is taken at an edge where both are high
``out_data``      out   256    sample *i* of the word in bits ``16i+15:16i``
``out_channel``   out   2      channel of the word, 0 in one-channel mode
``out_first``     out   1      first word of this channel of the record
``out_last``      out   1      last word of this channel of the record
================  ====  =====  ============================================

``out_valid`` and the word hold until taken.

Registers
---------

Addresses are byte offsets. Reserved bits read 0 and ignore writes. An
address that is not listed reads 0 and ignores writes, without an error.

=======  =============  ======  =====  ======================================
Offset   Name           Access  Reset  Fields
=======  =============  ======  =====  ======================================
0x000    ``CTRL``       W       0      bit 0 ``START``, bit 1 ``STOP``; reads 0
0x004    ``MODE``       RW      0      bits 1:0 channels: 0 one, 1 two, 2 four;
                                       a write of 3 stores 2
0x008    ``BASE``       RW      0      bits 31:5 byte address of segment 0's
                                       buffer
0x00C    ``LENGTH``     RW      0      bits 23:6 record length ``L`` in
                                       beats; the register holds ``L``
                                       itself, a multiple of 64
0x010    ``PRETRIG``    RW      0      bits 27:0 pretrigger in samples
0x014    ``FIRST``      RW      0      bits 9:0 first segment
0x018    ``COUNT``      RW      0      bits 10:0 number of records, 0 to 1024
0x01C    ``STATUS``     R       0      see below
0x020    ``WIN_INDEX``  RW      0      bits 9:0 table entry of the window
0x024    ``WIN_PTR``    RW      --     pointer of entry ``WIN_INDEX``
0x028    ``WIN_TIME``   RW      --     timestamp of entry ``WIN_INDEX``
=======  =============  ======  =====  ======================================

``STATUS`` bits:

===  ==============  ======================================================
Bit  Name            Meaning
===  ==============  ======================================================
0    ``BUSY``        a start is crossing or a readout runs
1    ``DONE``        the last readout has ended
2    ``RESP_ERR``    a beat came with SLVERR or DECERR
3    ``ID_ERR``      a beat came on an ID with no outstanding beat
4    ``RANGE_ERR``   ``PRETRIG``, or the pointer of a record that began,
                     was not below ``16 L``
5    ``CORE_RESET``  the core is in reset
===  ==============  ======================================================

Bits 0 to 4 come from the core as one snapshot, so a read never combines flags
from different moments, except one that takes its value at the ``pclk`` edge
after ``rst_n`` falls, which can mix the state before the core reset with the
reset state. After a ``START`` that the core takes, no read shows
``BUSY`` 0 with ``DONE`` 0, and none shows both 1; a ``START`` dropped by a
reset leaves the state it found, or the reset state. A change in the core
reaches ``STATUS`` within ten ``pclk`` periods. Bits 1 to 4 are cleared when a
readout starts, read 0 while a start is crossing and read 0 while
``CORE_RESET`` is 1. ``CORE_RESET`` is 1 from the second ``pclk`` edge after
``rst_n`` falls (the third if the indicator's first stage resolves late) to the
second (or third) after the core leaves reset. The slave takes ``STATUS`` one
edge into the access phase, so a read that begins after the fall normally shows
it. A beat on an ID with no outstanding beat sets ``ID_ERR`` also while no
readout runs.

Window accesses
~~~~~~~~~~~~~~~

A read of ``WIN_PTR`` or ``WIN_TIME`` reads the entry from the table and
returns the one half. A write of either half writes that half of the entry
and leaves the other half. The access completes when the core has done it.

Outcomes where requests meet
----------------------------

A record begins as *ROE specification*, Readout control, defines it: when the
walker hands it to the reorder buffer.

==========================================  ===================================
Case                                        Outcome
==========================================  ===================================
Capture and walker read on one bank          the capture is written first;
                                             the walker waits one cycle
Capture to the entry of record *k* during    used if written before record
a readout                                    *k* - 2 begins (for records 0 and
                                             1, before the start); not used if
                                             written after record *k* begins;
                                             either in between
Capture and window access on one bank        the capture first; the window
                                             waits
Walker and window access on one bank         the walker first
Capture and window write of one entry        the capture, then the window's
in one cycle                                 half; the window's value stays
Two captures of one entry                    the later one stays
Beats of several IDs                         any order and interleaving across
                                             IDs; each is placed by its ID's
                                             count
``START`` while ``BUSY``                     ignored, with no error
``STOP`` during a readout                    records already begun complete;
                                             no new record begins; ``DONE``
``STOP`` while ``BUSY`` reads 0, the core    no effect, without an error
in reset included
``START`` and ``STOP`` in one write while    the readout starts; the ``STOP``
``BUSY`` reads 0                             is ignored
Window access or ``START`` while             ends at once with ``apb_pslverr``;
``CORE_RESET`` reads 1                       no effect
``START`` completed just before              dropped; ``BUSY`` reads 0 after the
``CORE_RESET`` reads 1                       core reset (with ``rst_n`` at its
                                             minimum length it can read 1 for
                                             up to ten ``pclk`` periods after
                                             ``CORE_RESET`` reads 0 again)
Write of ``MODE`` to ``COUNT`` waiting on    completes when ``CORE_RESET`` reads
a crossing start when ``rst_n`` falls        1, which drops the start
Window access waiting when ``rst_n``         ends with ``apb_pslverr``, or OKAY
falls                                        if the core had done it before
                                             ``rst_n`` fell (a read then
                                             returns the entry); a write that
                                             ends with ``apb_pslverr`` may or
                                             may not have been done
``presetn`` before the core has copied a     the request is dropped; the core
start or window request                      acts on none of it
``presetn`` in the three ``clk`` cycles      either the request is dropped or
after the copy                               the core acts on it; ``BUSY``
                                             reads 1 in the first access after
                                             the reset if a readout runs
``presetn`` four ``clk`` cycles or more     the ``STOP`` stands; no new record
after a ``STOP`` completes                   begins
``presetn`` after the core has acted on a    the access completes in the core
window request                               from its own copies
AXI ``rresp`` SLVERR or DECERR               the beat is used as returned;
                                             ``RESP_ERR`` set
A beat for an ID with no outstanding beat    dropped; ``ID_ERR`` set
Captures while the core is in reset          dropped, without a trace
==========================================  ===================================
