Sign-off run 5: SIGNOFF PASS of the base revision
=================================================

Run R5 is the whole sign-off run with ``--record`` on the layout that the flow
builds from commit ``ca5a385`` (RTL frozen at ``38606fd``, outline fixed at
``86362c8``). It gave SIGNOFF PASS and wrote ``runs/signoff.csv``. The
layout and its figures equal those of run R4: the flow repeats exactly at a
fixed thread count. The command's summary, with the notes on the router's
checker, the RC rules and the SRAM black boxes left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
            note: the design has 21488 of the 64000 cells planned
    PASS  structure    7 of 7 items passed, 24 s
            note: latches that are listed: 1
            note: constant outputs that are listed: 14
            note: unread inputs that are listed: 4
    PASS  placement    3 of 3 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 63 s
    PASS  crossings    8 of 8 items passed, 72 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  bench        14 of 14 items passed, 76 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 87 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  macros       11 of 11 items passed, 105 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  slack        39 of 39 items passed, 125 s
    PASS  corners      12 of 12 items passed, 125 s
    PASS  gatesim      20 of 20 items passed, 168 s
    PASS  mutants      2 of 2 items passed, 207 s
            note: survivor 13 (all): rtl/roe_regs.sv:289: u_regs.window_wdata[31] stuck at 0 in 'window_req <= 1'b0;', in the logic of u_regs.window_wdata (Yosys's $mux, pin B, bit 31 of 32)
            note: control: set aside by rule, without proof, and redrawn: 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  clocks       16 of 16 items passed, 245 s
    PASS  exceptions   3 of 3 items passed, 261 s
    PASS  constrained  19 of 19 items passed, 261 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 267 s
    PASS  power        4 of 4 items passed, 270 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 300 s
    PASS  rtl          6 of 6 items passed, 302 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  ir           2 of 2 items passed, 352 s
            note: static, with ideal supplies: VDD over its 34 pin shapes on TopMetal1; VSS over its 33 pin shapes on TopMetal1
    PASS  lvs          11 of 11 items passed, 524 s
    PASS  drc          3 of 3 items passed, 530 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_pct=100 bench_busy_start_ns=832 bench_busy_end_ns=28912 bench_idle_start_ns=29200 bench_idle_end_ns=31199 bench_cycles=4291 synth_cells=24176 die_area_um2=3.4006e+06 core_area_um2=3.3189e+06 cell_area_um2=5.8615e+05 wire_length_um=2.6529e+06 power_mw=76.618 period_ns=7.27 setup_slack_ns=0.56633 hold_slack_ns=0.078226 timed_endpoints=32519 exceptions=24 excepted_endpoints=11967 max_delays_ns=30.87
    SIGNOFF PASS roe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on the same layout (``make own-checks``):
8 chains of 618 or 619 flops shifted in 747 cycles, no unknown control output
after reset in the RTL or the netlist, 99.23% of 4,945 flops behind clock
gates, utilization 52.10% with a clock skew of 0.700 ns at the slow corner
(latest minus earliest pin, SRAM clock pins included), no shape on
TopMetal2, and idle standard-cell power of 2.2% of full load.

The kit's extra DRC rules are off in the sign-off configuration for a block
of over 10,000 cells. They were run once on the same GDS, with a scratch copy
of the configuration that turns them on, ``--only drc``: PASS, 3 of 3 items,
in 26 minutes. Not run: the density rules (the block has no metal fill); the
kit's SRAMs are black boxes to DRC and LVS.

``make signoff`` was then run once from a clean checkout of commit ``d81b642``
(the run's own build folder, 14 min 49 s on this machine): it rebuilt the
layout from the RTL, gave SIGNOFF PASS with the record within 2% (21 of 21
figures), and every own check passed with the same figures.

After the output-pin revision was added, ``make signoff`` ran again from a
clean checkout of commit ``da57a36`` (31 min 20 s): SIGNOFF PASS for ``roe`` (30
checks) and for ``roe_eco`` (31 checks, its record and frozen checks
included), and every own check passed on both layouts.
