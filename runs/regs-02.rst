Register block repair: sign-off of the final layouts
=====================================================

Three runs on clean clones signed off the layouts of the register block's
second change, each from a plain build folder beside the locked limits:

- P7, commit ``03a7a90``: ``make -k signoff SIGNOFF_FLAGS=--record``, the six
  configurations four at a time, 34 min 46 s.
- P8, commit ``f1c9619``: the layouts, views and the sign-off of ``roe``,
  ``roe_160``, ``roe_eco``, ``roe_meco`` and ``roe_seg512`` with their own
  checks (``make -k -j3`` on the five sign-off targets), 60 min 19 s.
- P9, commit ``58636c5``: the compact derivative with its capacitance margin,
  ``make signoff-compact SIGNOFF_FLAGS=--record``, about 30 minutes.

Results
-------

P7 failed on every configuration on the ready run with seed 2 of the locked
testbench, and with it on coverage, mutants and the gate-level runs, which
need every run to pass. The compact derivative also failed one capacitance
item (302.4 fF against 300 on ``rebuffer1847``), and ``roe_160`` its power
goal. Every other check passed. P7's figures went into ``runs/signoff.csv``.

The ready run's stall-load half raises ``out_ready`` and allows 200 cycles for
the completed words to leave. A monitor bound into the bench in the
sign-off's simulator (the same build, run again with the same arguments)
showed ``out_valid`` high from cycle 4530 and ``out_ready`` low until after
the check: the bench's ``drive_ready`` still held a random low run of 250
cycles, drawn in the run's first half at 50% ready, and ``ready_stall``
had frozen its count until the stall ended at cycle 4560. With the first
repair's timing (run P6) the draw did not land there. The bench is locked,
so the run and the checks that need it stand in ``tb/pending`` with this
reason, and the sign-offs of P8 and P9 end OPEN where nothing else fails.

======================  ====  ===========  ======  ======  ======  ======
Configuration           Run   Verdict      Power   Setup   Hold    Util.
                                           (mW)    (ns)    (ns)
======================  ====  ===========  ======  ======  ======  ======
``roe``                 P8    OPEN         68.27   +1.031  +0.077  52.9%
``roe_160``             P8    FAIL         87.26   +0.011  +0.077  52.9%
``roe_eco``             P8    OPEN         69.53   +0.175  +0.077  52.9%
``roe_meco``            P8    OPEN         68.28   +1.031  +0.075  52.9%
``roe_compact``         P9    OPEN         68.51   +0.025  +0.088  65.4%
``roe_seg512``          P8    OPEN         68.69   +0.474  +0.086  63.6%
======================  ====  ===========  ======  ======  ======  ======

Excerpt of P8's log, in which the five runs interleave (the first line of
each kind, the verdicts and the power goal's failure)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 113 s
  OPEN  bench        13 of 14 items passed, 115 s
  OPEN  coverage     1 of 2 items passed, 115 s
  OPEN  mutants      0 of 1 items passed, 122 s
  PASS  crossings    10 of 10 items passed, 134 s
  PASS  slack        39 of 39 items passed, 250 s
  OPEN  gatesim      18 of 20 items passed, 417 s
  PASS  lvs          11 of 11 items passed, 842 s
  PASS  drc          3 of 3 items passed, 902 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN roe_seg512 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults
  SIGNOFF OPEN roe (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults
          fail power_mw: 87.262 (at most 85.5)
  SIGNOFF FAIL roe_160 (not signed off): 26 passed; failed: goals; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults
  PASS  frozen       8 of 8 items passed, 232 s
  SIGNOFF OPEN roe_eco (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults
  SIGNOFF OPEN roe_meco (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults

Own checks
----------

The project's own checks ran after each sign-off that did not fail. P8's make
exited 2 because of ``roe_160``'s failure; every other target finished:

==================  =======  ===========  =====  =======  ===================
Configuration       Scan     Gated flops  Idle   Clock    Other
                                                 network
                                                 (mW)
==================  =======  ===========  =====  =======  ===================
``roe``             4,959    99.25%       2.1%   5.851    spares 151 groups,
                                                          worst 81.5 um;
                                                          models within
                                                          16.0 ps
``roe_eco``         4,959    99.25%       2.1%   5.882    models within
                                                          16.0 ps
``roe_meco``        4,959    99.25%       2.1%   5.854    masks: metal and
                                                          via layers only;
                                                          models within
                                                          16.0 ps
``roe_seg512``      4,953    99.25%       1.9%   5.603    spares 123 groups,
                                                          worst 83.3 um;
                                                          models within
                                                          11.5 ps
``roe_compact``     4,959    99.25%       2.2%   6.142,   spare reach and
                                                 fails    models not run
==================  =======  ===========  =====  =======  ===================

Scan shift through every chain and the four-state check of the outputs after
reset passed on each of these. The compact derivative's clock network took
6.142 mW against the bound of 6.0 mW, and its own checks stopped there, so
its spare reach and model check did not run in P9.

What was not run or did not pass
--------------------------------

- The locked bench's ready run with seed 2, coverage, mutants and the
  gate-level runs, on every configuration (pending, as above).
- The 160 MHz grade's power goal (87.26 mW against 85.5 mW); its own checks
  and model check did not run, since its sign-off failed.
- The kit's extra DRC rules and the density rules were not run on these
  layouts.
- No run carried the release bars: with items pending, ``--release`` cannot
  pass.
