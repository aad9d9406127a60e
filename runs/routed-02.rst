Routed run 4: the outline fixed at RTL freeze
=============================================

The outline was recomputed from run R3's routed cell area at 52% (commit
``86362c8``): 381 rows by 4,801 sites, a core of 2,304.5 x 1,440.2 um in
place of 2,299.2 x 1,436.4 um. The flow routed with no global-route overflow
and no router violation, and met setup and hold at both corners in its own
timing on the extracted routes.

The whole sign-off run R4 passed every layout, timing and deck check::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.56633 hold_slack_ns=0.078226 power_mw=76.618

It failed the bench and coverage, because the bench was being extended in
the working tree while it ran (a capture test under change failed), and the
record, since no row had been recorded yet.

======================  =========  =========
Mode and corner         Setup      Hold
======================  =========  =========
func, slow              +0.566 ns  +0.214 ns
func, typical           +2.167 ns  +0.156 ns
func, fast              +2.670 ns  +0.084 ns
shift, slow             +10.40 ns  +0.214 ns
shift, fast             +16.11 ns  +0.078 ns
======================  =========  =========

Other figures of R4: utilization 52.1%, cell area 586,149 um2, 34,021 placed
cells, clock skew 0.378 ns and latency 2.00 ns (sign-off's figures), clock
slew 59 ps at the typical corner, IR drop 0.14% on the worse rail, power 76.6
mW in the workload (37.3 mW of it in the SRAMs).

The project's idle-power check on the same layout measured 0.955 mW of
standard-cell power with no readout running against 43.4 mW at full load,
2.2% of the 15% allowed. The kit's extra DRC rules and the density rules were
not run.
