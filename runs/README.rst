Runs
====

Each row is one run of the flow on the full design, at the slow corner in
``func`` with 5% derates and 0.22 ns setup uncertainty. Setup figures at
placement use ideal clocks and placement parasitics; hold is not judged there.
Area is the standard-cell area without fill, decap or taps; utilization counts
cells and macros over the core. A record of each run that decided something
stands beside this table.

====  ==========  ========  =========  ========  ========  ========  =====  ==========  =====  =========================
Run   Commit      Stage     WNS (ns)   TNS (ns)  Hold      Overflow  DRC    Area (um2)  Util.  Record
====  ==========  ========  =========  ========  ========  ========  =====  ==========  =====  =========================
P1    a9f5d6d     placed    -0.59      -3.77     --        0 [#]_    --     508,079     50.0%  ``placement-01.rst``
P2    6a6a411     placed    -0.50      -1.20     --        --        --     --          --     ``placement-01.rst``
P3    5457c6a     placed    -0.09      -0.43     --        --        --     --          50.6%  ``placement-02.rst``
====  ==========  ========  =========  ========  ========  ========  =====  ==========  =====  =========================

.. [#] A trial global route of the placed design, for the congestion map only.
