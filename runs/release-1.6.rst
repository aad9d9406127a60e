Release 1.6
===========

Release 1.6 carries the register block repair (the status snapshot, the
``STOP`` kept in the core, the renewal request after ``presetn`` and the reset
crossings) and the full-load power work on the renewed testbench: clock
gates for the walker's and reader's register groups, AND gates on the scan
links of the datapath registers, the segment-table banks clocked ahead of
their read registers on the base, and one more clock buffer ahead of the
two-bank derivative's reset synchronizer. The release commit is
``aec4b4e``. The commits after it change documents only.

Release run
-----------

From a clean clone of ``aec4b4e`` beside the locked limits, with a plain
build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the design from
the RTL and signed off the six configurations, four at a time. It took
66 min 42 s on 15 cores and exited 0.

================  ====  ===========  ======  ==========  =========  =========
Configuration     Run   Verdict      Passed  Setup (ns)  Hold (ns)  Power (mW)
================  ====  ===========  ======  ==========  =========  =========
``roe``           L23   SIGNOFF      31      +1.065      +0.105     70.75
                        PASS
``roe_160``       L24   SIGNOFF      31      +0.044      +0.105     80.65
                        PASS
``roe_eco``       L25   SIGNOFF      32      +0.231      +0.105     71.76
                        PASS
``roe_meco``      L26   SIGNOFF      32      +1.039      +0.033     70.76
                        PASS
``roe_compact``   L27   SIGNOFF      31      +0.851      +0.066     72.75
                        PASS
``roe_seg512``    L28   SIGNOFF      31      +0.417      +0.111     73.19
                        PASS
================  ====  ===========  ======  ==========  =========  =========

Not applicable in every run: levels (no hardened block inside) and faults (no
fault listed); in ``roe``, ``roe_160``, ``roe_compact`` and ``roe_seg512``
also frozen (the configuration freezes nothing). Each run had its release
bars on, its outline goal, its rebuilt views and its record (figures within
2% of ``runs/signoff.csv``, which run P13 wrote) in.

The layouts are those of run P13: the base, compact and two-bank DEF files
hash to ``f3461f7f``, ``a2773876`` and ``4928f2d6`` in both runs, and every
figure above equals P13's. The project's own checks ran after each sign-off;
every one passed on each layout, with the figures of P13 (*Full-load
power on the renewed workload*): scan shift through every chain, no unknown
output after reset, 99.17% of flops behind clock gates, the clock report, no
TopMetal2 shape, idle power (2.1% of full load on the compact to 2.7% on the
base), clock network power (5.273 mW on the base, 6.053 mW at 160 MHz against
7.0 mW, 5.736 mW on the compact, 5.354 mW on the two-bank derivative), the
spare reach (worst 94.2 um on the base, 82.3 um on the compact, 81.5 um on the
two-bank derivative), the model check within 20 ps on each configuration and
the metal-only revision's masks (metal and via layers only).

Excerpt of the run's log::

  SIGNOFF PASS roe_compact: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS roe_seg512: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS roe: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS roe_160: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS roe_eco: 32 passed; not applicable: levels, faults
  SIGNOFF PASS roe_meco: 32 passed; not applicable: levels, faults

Not run: the kit's extra DRC rules and its density rules (the
configurations leave them off; the layouts have no metal fill), and the SRAM
macros are black boxes to DRC and LVS.
