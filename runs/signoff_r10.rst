Whole sign-off of the tie-cell ECO
==================================

Run ``signoff_r10``: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``
in a fresh clone of the repository beside the working checkout, with its own
build folder and nothing else running on the machine. ``make signoff`` now
judges the ECO's layout with ``signoff/lapidary_fxap_eco.toml``.

How the clone was built
-----------------------

The clone was made at commit 08e7ee3, and ``make tie_eco`` (6 threads) built
the layout there from nothing in 26 min 30 s: synthesis, every stage to the
final one (setup and hold +0.035 / +0.050 ns) and the ECO. Its DEF is
byte-for-byte the DEF of ``r10_tie_eco`` in the working checkout. The clone
was then brought to commit 016458f with ``git pull``. The commits between
change no input of the layout: ``git diff 08e7ee3 016458f`` touches, of the
flow's scripts, settings, RTL and constraints, only ``flow/views_liberty.tcl``,
which writes the views. make therefore rebuilt only the views.

The first ``make signoff`` in the clone was stopped about five minutes into
the sign-off, once its lock check printed N/A: the clone then lay outside the
project's folder, where the locked limits are not found. It had built the
views by then. The clone was moved into the project's folder (a rename, so
every file kept its date). A ``make -n signoff`` meant to list what make
would rebuild then started the sign-off itself, since the target's recipe
calls make and so runs under ``-n`` too, and it was stopped after 30
minutes, before its verdict. ``make -q built_views`` then showed the views
up to date, and ``make signoff`` was started again at 03:12:00. ``git status`` was clean, and the lock check
then passed.

Verdict
-------

::

    SIGNOFF PASS lapidary_fxap_eco: 31 passed; not applicable: levels, faults, record

The sign-off ran from 03:12 to 03:50 (38 min), the own checks after it took
6 min, and ``make signoff`` ended with exit 0 at 03:56:21, after 44 min
21 s. ``--record`` wrote 23 figures to ``runs/signoff.csv`` under the name
``lapidary_fxap_eco``.

Checks
------

The checks run side by side at ``-j 12``. The seconds are those that
``report.json`` gives for each check; they count from the start of the run,
so a check's own time is shorter wherever it waited for a slot.

============  ========  ==========  ====================================================
Check         Result    Seconds     Figure or note
============  ========  ==========  ====================================================
lock          1 of 1    0           the locked limits equal the project's copy
rebuilt       14 of 14  3           committed views, nine models among them, equal the
                                    views of this layout
design        14 of 14  3
size          2 of 2    25          100,100 logic cells, buffers and ties aside
placement     3 of 3    54
structure     7 of 7    87          20 lockup latches, 14 constant outputs, 16 unread
                                    inputs, each listed
antenna       1 of 1    128
bench         12 of 12  216         29,398 cycles a sample, first anti-noise 22,
                                    solves 1,433, MBIST 10,367
grid          7 of 7    227
equiv         6 of 6    278         with scan_enable and scan_mode at 0
coverage      3 of 3    390         lines 98.5%, branches 97.4%
crossings     10 of 10  524
parasitics    3 of 3    757
electrical    37 of 37  767
corners       18 of 18  822
slack         84 of 84  826         setup +0.036 ns (mbist, slow), hold +0.048 ns
                                    (func and mbist, fast)
frozen        8 of 8    837         ports, logic, placement, clock tree, pins, pin
                                    order, outline and TopMetal1 unchanged from the
                                    final stage; 14 cells added, 0 moved, removed or
                                    resized, 19 nets routed again
macros        15 of 15  926
gatesim       16 of 16  1,415
exceptions    3 of 3    1,428
clocks        38 of 38  1,430       clock-pin slew 55.6 ps typical, port skew at most
                                    0.108 ns
sdc           39 of 39  1,431
drc           3 of 3    1,500       590 rules of the kit's deck, 0 markers; extra rules
                                    and density not run
lvs           12 of 12  1,588       SRAMs are black boxes
constrained   33 of 33  1,605
mutants       2 of 2    1,668       28 of 30 (93.3%), control 17 of 20 (85%)
routing       6 of 6    1,818       0 router violations
power         4 of 4    2,007       135.8 mW on the workload, typical corner, of which
                                    7.378 mW in the macros
ir            2 of 2    2,234       VDD 0.657%, VSS 1.104% (at most 1.6%)
rtl           7 of 7    2,276       543 of 57,062 points rest on 20,000 random cycles
goals         10 of 10  0           cells_added 14 (at most 14), cells_moved 0,
                                    cells_removed 0, and the locked goals
levels        N/A                   no hardened block
faults        N/A                   no fault listed
record        N/A                   figures written, not compared
============  ========  ==========  ====================================================

Power and drop include the SRAM access power as an estimate, 0.394 mW for
each 512x64 macro, 0.600 mW for the 256x48 and 0.046 mW for the 256x64
(``runs/sram_power.rst``). The analysis's own figure for the macros, about
0.034 mW, stays in the total as well::

    total   135.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drop/VDD  0.65708 % (at most 1.6), 7.88 mV at clkbuf_leaf_729_clk (3145.42, 1292.27)
    drop/VSS  1.1039 % (at most 1.6), 13.2 mV at rebuffer18842 (714.35, 1031.69)

Own checks
----------

``make signoff`` then ran every own check on the released layout and the
sign-off's extraction (``SPEF_DIR=build/flow/signoff/parasitics``). All
passed::

    check: all floorplan and scan checks passed
    check: utilization  ok   routed cells, 2263740 um2, fill 61.8% of that area, target 62 +- 1%
    clock: func     slow      17197         0     2.827    2.346  0.481  ok      scan_lockup_15_955/GATE_N
    clock: capture  slow      17159        38     2.827    2.510  0.317  ok      scan_lockup_15_955/GATE_N
    clock: slew func     slow     worst 0.278 ns at clkbuf_leaf_1350_clk/A (sg13g2_buf_4), no limit
    hold: ok hold buffers take 1.640% of the cell area (37115 of 45275 um2 allowed at 2.0%)
    tm2: result: lapidary_fxap has no TopMetal2 shapes on layer (134, 0); TM2.bR has nothing to measure
    gds_cells: 219 kit cells in build/flow/tie_eco/lapidary_fxap.gds match their kit files on every layer
    port_nets: PASS, every port has a net of its own
    scan_shift: PASS, 16 chains of 1071 to 1072 flops shift
    reset_xcheck: PASS, 9 control outputs known in every sample after reset
    mbist_tap_gate: PASS, IDCODE, BYPASS and both memory tests (10348 and 10355 clk cycles)
    equiv: pass in 23 s
    check_pins: 224 of 224 block signal pins connected, 0 on no net, 0 faults, 0 router markers
    compare_ports: PASS: 0 failures, 276 known misses

Clock insertion and skew are those of ``r9_route``: 2.827 / 0.481 ns at
slow, 1.862 / 0.335 ns at typical and 1.301 / 0.246 ns at fast in func,
mbist and shift, against 3.0 / 0.6 ns, and 0.317 ns of skew in capture,
where the 38 SRAM clock pins get no clock. The equivalence check proved the
ECO's netlist, with its 14 new ties, equal to the RTL. The test top
(``runs/top_views_r10.rst``) gave the same comparison as in the working
checkout.

Release check
-------------

Run ``release_r10``: ``signoff run signoff/lapidary_fxap_eco.toml --release
-j 12 --out build/flow/signoff_release`` in the same clone on the same files,
started at 03:56:36, right after the whole run.

It ended at 04:37:20 (40 min 44 s)::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lapidary_fxap_eco: 32 passed; not applicable: levels, faults

Every check of the whole run passed again, and record, which the whole run
leaves out, compared the 25 figures of ``runs/signoff.csv`` with this run
and found each within its tolerance. As at a release of over 10,000 cells,
drc left out the kit's extra rules ("the kit's extra rules were not run:
this is a release of over 10,000 cells").

Base configuration on r9_route
------------------------------

``signoff/lapidary_fxap.toml`` still judges the final stage's layout,
``r9_route``, with the settings that both configurations share. Its last
whole run, ``signoff_r9``, passed before the settings moved into
``signoff/block.toml`` and before the SRAM access power was added. Since
then the only change to what it judges is the ``macro_mw`` lines, so in the
working checkout, while the release check ran, it was run again with
``--only lock,rebuilt,power,ir -j 3`` (run ``base_r9``).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 2 s
    PASS  power        4 of 4 items passed, 1171 s
    PASS  ir           2 of 2 items passed, 1447 s
    SIGNOFF PARTIAL lapidary_fxap (not signed off): 4 passed; not run: design, bench, ...

It took 24 min 8 s. Power was 135.8 mW and the drop 0.657% on VDD and
1.104% on VSS, the figures of the ECO's layout, whose 14 ties draw nothing
that shows at this precision. The rebuilt check compared the committed
views with ``build/views`` of the working checkout, which are built from
the ECO's layout too.

Its other checks were not run again on these settings.
