Sign-off checks on r7
=====================

Every check of the sign-off ran on the layout of ``r7_route`` (commit
26e32e0), in groups side by side, each with ``signoff run
signoff/lapidary_fxap.toml --only CHECKS -j N --record --out build/so6/NAME``.
Wall time and the largest process's resident memory come from
``/usr/bin/time -v`` around each run. The layout was not touched while they
ran; the views were rebuilt beside them, and a clean CI run ran beside the
last of them.

Results
-------

==========  =============================================  ==========================================  =========  ========  ===
Run         Checks                                         Verdict                                     Wall (s)   Mem (GB)  -j
==========  =============================================  ==========================================  =========  ========  ===
function    lock, design, bench, coverage, mutants         PASS; mutants 28 of 30 and 16 of 20         1,070      4.2       4
layout      routing, macros, placement, grid, antenna,     PASS, frozen N/A; 0 router violations       962        6.7       3
            structure, size, crossings, frozen
power       power, ir                                      PASS: 129.2 mW; drop VDD 0.645%,            1,431      3.9       2
                                                           VSS 1.039% (limit 1.6%)
timing      corners, parasitics, slack, clocks,            PASS: slack 84 of 84 (+0.063 / +0.028 ns),  2,005      2.4       3
            electrical, sdc, constrained, exceptions       clocks 38 of 38, sdc 39 of 39,
                                                           constrained 33 of 33, exceptions 3 of 3
gatesim     gatesim                                        FAIL: 15 of 16, final netlist +test=tap     1,522      3.9       3
gatesim2    lock, design, bench, coverage, gatesim         PASS; gatesim 16 of 16                      1,732      4.2       3
rebuilt     rebuilt                                        PASS (8 of 8)                               1          0.1       1
logic       equiv, rtl                                     PASS (6 of 6, 7 of 7); record ERROR, see    920        3.3       2
                                                           below
project     bench, placement, goals, levels, faults        PASS; goals 7 of 7; levels and faults N/A   133        3.8       2
drc         drc                                            no verdict: stopped after 2 h 50 min in     10,225     31        2
                                                           its GDS-to-database comparison
lvs         lvs                                            PASS (12 of 12); macros are black boxes     5,401      5.8       2
function3   lock, design, bench, coverage, mutants         PASS; mutants 28 of 30 and 17 of 20         1,083      4.2       3
gatesim3    gatesim                                        PASS (16 of 16)                             1,466      3.9       3
==========  =============================================  ==========================================  =========  ========  ===

``function`` ran on the RTL and bench of commit 3c70879, whose RTL is the
layout's. ``project`` and ``gatesim2`` ran on the bench of commit 1c2a22e,
and ``function3`` and ``gatesim3`` on the released bench of commit 4662b72,
which adds a check for a surviving mutant.
With ``--record`` each run renews its checks' figures in
``runs/signoff.csv``. The record check of ``logic``, ``lvs``, ``gatesim``
and ``gatesim3`` failed with ``the checks that ran gave no figure``, because
equiv, rtl, lvs and gatesim give none; it judges nothing in a partial run,
and the runs' verdict lines read SIGNOFF FAIL for that alone. rtl compared 538 of 57,062 points over 20,000 random cycles rather
than by proof (the back-substitution counters of the Gram and solve unit),
with scan_enable and scan_mode at 0.

The gate-level miss
-------------------

``gatesim`` failed one run of the final netlist from all four starts::

    fail final/test=tap: fails from seed1, seed2, seed3, ones: BENCH FAIL at 87580.650 ns,
    cycle 11300: scan_out is 0080 while scan_mode is low

scan_out[7] is ``scan_mode AND`` the last flop of chain 7, so it cannot be
high while scan_mode is low once the gates have settled. The bench dropped
scan_mode in the time step of a clk edge, and its scan_out check on that
edge read the new scan_mode with the netlist's gates not yet evaluated. The
RTL ties scan_out low, so only a netlist shows the race, and only where the
chain's last flop holds a 1 at that moment. Commit 1c2a22e drops scan_mode
at the bench's input drive point after a scan-mode reset; ``gatesim2`` is
the rerun.

The project's own checks
------------------------

Run ``own_r7``: each target of ``make signoff``'s own list, with
``SPEF_DIR=build/so6/timing/parasitics``, the sign-off's extraction of this
layout. All passed::

    check: all floorplan and scan checks passed
    check: outline      ok   die 3329.28 x 2079.00 um, aspect 1.6014 for 1.6
    clock: func     slow      17197         0     2.737    2.287  0.450  ok
    clock: capture  slow      17159        38     2.737    2.471  0.266  ok
    clock: slew shift    slow     worst 0.306 ns at clkbuf_leaf_380_clk/A (sg13g2_buf_4), no limit
    hold: ok hold buffers take 1.573% of the cell area (35526 of 45161 um2 allowed at 2.0%)
    tm2: result: lapidary_fxap has no TopMetal2 shapes on layer (134, 0); TM2.bR has nothing to measure
    scan_shift: PASS, 16 chains of 1071 to 1072 flops shift
    reset_xcheck: PASS, 9 control outputs known in every sample after reset
    mbist_tap_gate: PASS, IDCODE, BYPASS and both memory tests (10348 and 10355 clk cycles)
    equiv: pass in 27 s

The clock columns are sinks, unclocked sinks, latest and earliest arrival
and skew in ns. Every mode gives the func figures at each corner but
capture, where the 38 macro clock pins get no clock. The typical and fast
corners read 1.795 / 0.294 ns and 1.253 / 0.220 ns.

Time of a whole run
-------------------

Run side by side, the groups other than drc ended within 90 minutes of
their start; lvs was the last of them. drc and lvs spend almost all of
their time in one Python thread of the sign-off, comparing the GDS with
the database: lvs for 90 minutes at up to 5.8 GB, and drc for over 2 hours
50 minutes, growing to 31 GB, before it was stopped at 11:08 to leave the
session time to land. Its folder held no deck output by then
(``build/so6/drc/drc`` was empty), so the kit's deck had not started.

A run of the kit's DRC deck with KLayout beside it, as a stand-in, was
stopped twice when free memory fell under 6 GB (at 13.5 GB of its own),
to keep the sign-off's drc alive. It gave no result.

A whole run holds every check in one process, where these Python phases
share one interpreter, and ``r4_signoff`` was stopped after 5 hours 14
minutes with drc and lvs among the checks still running. The groups here
suggest at least 3 hours for a whole run even with drc and lvs side by
side, and more if their Python phases take turns. The next whole run needs
a session of its own from its first minute: ``make final`` (27 minutes at
6 threads) and then the whole command with nothing beside it, with 40 GB
of memory free for drc.
