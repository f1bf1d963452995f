Whole sign-off of the routed layout, second run
===============================================

Run ``r4_signoff``: ``signoff run signoff/lapidary_fxap.toml -j 6 --record``
on the layout of ``r4_route`` (``runs/eco_r4.rst``), rebuilt with ``make
final`` (6 threads) at commit 6c6db2d, whose flow and constraints are those
of commit 6196e02. The rebuild gave the figures of ``r4_route`` again
(setup +0.137 ns on the slow reading, hold +0.044 ns on the fast reading).
The run covers the four modes at the slow, typical and fast corners, with
the power sources and window of ``signoff/lapidary_fxap.toml``.

It started at 22:20 and had not ended when it was stopped at 03:34 the
next morning, 5 hours 14 minutes in, so that the work could land within the
session. It gives no verdict, and wrote neither a report nor
``runs/signoff.csv``.

Checks that finished
--------------------

Seconds from the start of the run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 31 s
            note: the design has 99793 of the 200000 cells planned
    PASS  placement    3 of 3 items passed, 1033 s
    PASS  structure    7 of 7 items passed, 1033 s
    PASS  antenna      1 of 1 items passed, 1514 s
    PASS  grid         7 of 7 items passed, 1700 s
    PASS  bench        12 of 12 items passed, 1900 s
    PASS  crossings    10 of 10 items passed, 2124 s
    PASS  parasitics   3 of 3 items passed, 3836 s
    PASS  electrical   37 of 37 items passed, 3838 s
    PASS  corners      18 of 18 items passed, 3848 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        84 of 84 items passed, 3849 s
    PASS  coverage     3 of 3 items passed, 3850 s

Setup and hold pass in all four modes at the three corners, and the slew,
load and port-buffer items of the electrical check pass, so the two misses
and the two unbuffered ports of ``r3_signoff`` are gone. The run prints no
slack figure before it ends; the slack check alone on this layout
(``r4_slack``) gave +0.210 ns of setup and +0.032 ns of hold.

Checks that had not finished
----------------------------

routing, macros, power, ir, drc, lvs, clocks, gatesim, equiv, rtl,
mutants, sdc, constrained, exceptions, levels, goals, faults and record.
Between 01:46 and about 03:00 the run wrote no file in its folder while
one of its threads stayed busy with 31 to 36 GB of memory; after that it
wrote gate-simulation and mutant logs again. Their results are not known for
this layout. In CI on the same commit the sign-off's mutants check passes
(27 of 30, 17 of 20 control) and the early check passes sdc, constrained
and exceptions on the placed layout; those runs are not the whole run.

The project's own checks on this layout
---------------------------------------

Clock insertion and skew on the sign-off's parasitics of this run (``make
clock_tree_check SPEF_DIR=build/signoff_r4/parasitics``), the worst sink
of each mode and corner::

    clock: func     slow      17196         0     2.937    2.491  0.445  ok
    clock: func     typ       17196         0     1.914    1.613  0.301  ok
    clock: func     fast      17196         0     1.355    1.081  0.274  ok
    clock: capture  slow      17158        38     2.937    2.656  0.281  ok
    clock: passed, 12 sessions

mbist and shift give exactly the figures of func. Each session reads its own
mode's constraints, but no cell on the clk paths depends on the mode: the
paths pass only buffers and clock gates, and both clock pins of a macro hang
on its one gate. Insertion at the slow corner is 0.23 ns
longer on the sign-off's extraction than on the nominal one (2.708 ns), and
leaves 0.063 ns to the limit of 3.0 ns. The worst sink is a lockup latch of
chain 15. The 38 sinks without a clock in capture are the A_CLK and
A_BIST_CLK pins of the 19 macros: in scan, the memory enables are held low
by scan_mode and SCE by scan_enable, so the case analysis stops each
macro's gated clock.

Clock slew (``make clock_slew_check``, no limit in the constraints): worst
0.270 ns at the slow corner, 0.185 ns at the fast one.

Other checks on the same layout, each passing: ``make check``, ``make
outline_check``, ``make hold_buffers`` (1.570% of the cell area), ``make
tm2_spacing`` (no TopMetal2 shape to measure), ``make scan_shift`` (16
chains of 1,071 to 1,072 flops), ``make reset_xcheck`` and ``make equiv``
(32 s).
