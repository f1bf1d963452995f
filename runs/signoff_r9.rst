Whole sign-off of r9
====================

Run ``signoff_r9``: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``
in the working checkout at commit ee041b2, with nothing else running on the
machine. The layout of ``r9_route`` and its views had been built from the
same files by ``make final`` and ``make views`` (6 threads) just before, so
make rebuilt nothing, and ``git status`` was clean when it started. The run
was not made in a fresh clone. CI's clean clone rebuilds the layout with the
same files and thread count, which gave the same layout on every earlier
check of it (``runs/views_r7.rst``).

Verdict
-------

::

    SIGNOFF PASS lapidary_fxap: 30 passed; not applicable: frozen, levels, faults, record

The sign-off command ran from 19:56:28 to 20:47:46 (51 min 18 s), and the
project's own checks after it took 7 min 9 s, so ``make signoff`` ended with
exit 0 at 20:54:55, after 58 min 27 s. In the samples taken, the largest
process used 12.6 GB and the machine had at least 18 GB available. ``--record`` wrote
23 figures to ``runs/signoff.csv``.

Checks
------

The checks run side by side at ``-j 12``. The seconds are those that the
sign-off's ``report.json`` gives for each check, in the order in which the
checks ended; they count from the start of the run, so a check's own time is
shorter wherever it waited for a slot.

============  ========  ==========  ====================================================
Check         Result    Seconds     Figure or note
============  ========  ==========  ====================================================
lock          2 of 2    0
rebuilt       8 of 8    1           committed views equal the views of this layout
design        14 of 14  2
size          2 of 2    24          100,100 logic cells, buffers and ties aside
placement     3 of 3    50
structure     7 of 7    86          20 lockup latches, 14 constant outputs, 16 unread
                                    inputs, each listed
grid          7 of 7    163
antenna       1 of 1    166
crossings     10 of 10  428
equiv         6 of 6    535         with scan_enable and scan_mode at 0
coverage      3 of 3    626         lines 98.5%, branches 97.4%
bench         12 of 12  718         29,398 cycles a sample, first anti-noise 22,
                                    solves 1,433, MBIST 10,367
electrical    37 of 37  920
parasitics    3 of 3    920
slack         84 of 84  1,043       setup +0.036 ns (mbist, slow), hold +0.048 ns
                                    (func and mbist, fast)
corners       18 of 18  1,050
exceptions    3 of 3    1,446
clocks        38 of 38  1,451       clock-pin slew 55.6 ps typical, port skew at most
                                    0.108 ns
sdc           39 of 39  1,454
constrained   33 of 33  1,762
drc           3 of 3    2,086       590 rules of the kit's deck, 0 markers; extra rules
                                    and density not run
macros        15 of 15  2,086
lvs           12 of 12  2,101       SRAMs are black boxes
power         4 of 4    2,126       128.4 mW on the workload, typical corner
gatesim       16 of 16  2,188
ir            2 of 2    2,352       VDD 0.637%, VSS 1.043% (at most 1.6%)
mutants       2 of 2    2,420       28 of 30 (93.3%), control 17 of 20 (85%)
routing       6 of 6    2,469       0 router violations
rtl           7 of 7    3,075       543 of 57,062 points rest on 20,000 random cycles
goals         7 of 7    0           die 6,921,573 um2, aspect 1.6014
frozen        N/A                   the configuration freezes nothing
levels        N/A                   no hardened block
faults        N/A                   no fault listed
record        N/A                   figures written, not compared
============  ========  ==========  ====================================================

The drc check compared the GDS with the database and then ran the kit's
deck in about 24 minutes, where on the GDS of release 1.0 it had not reached
the deck after 2 h 50 min (``runs/gds_cells.rst``). The lvs check took 22
minutes alone on the same GDS, against 90 before.

Own checks
----------

``make signoff`` then ran every own check on the sign-off's extraction
(``SPEF_DIR=build/flow/signoff/parasitics``). All passed:

::

    check: all floorplan and scan checks passed
    check: utilization  ok   routed cells, 2263638 um2, fill 61.8% of that area, target 62 +- 1%
    clock: func     slow      17197         0     2.827    2.346  0.481  ok      scan_lockup_15_955/GATE_N
    clock: capture  slow      17159        38     2.827    2.510  0.317  ok      scan_lockup_15_955/GATE_N
    clock: slew func     slow     worst 0.278 ns at clkbuf_leaf_1350_clk/A (sg13g2_buf_4), no limit
    hold: ok hold buffers take 1.640% of the cell area (37115 of 45273 um2 allowed at 2.0%)
    tm2: result: lapidary_fxap has no TopMetal2 shapes on layer (134, 0); TM2.bR has nothing to measure
    gds_cells: 219 kit cells in build/flow/final/lapidary_fxap.gds match their kit files on every layer
    scan_shift: PASS, 16 chains of 1071 to 1072 flops shift
    reset_xcheck: PASS, 9 control outputs known in every sample after reset
    mbist_tap_gate: PASS, IDCODE, BYPASS and both memory tests (10348 and 10355 clk cycles)
    equiv: pass in 28 s

Clock insertion and skew are the same in func, mbist and shift: 2.827 /
0.481 ns at slow, 1.862 / 0.335 ns at typical and 1.301 / 0.246 ns at fast,
against 3.0 / 0.6 ns. In capture the 38 SRAM clock pins get no clock and the
skew is 0.317 ns at slow. The insertion grew from 2.737 ns on ``r7_route``
with the new placement.

Release check
-------------

Run ``release_r9``: ``signoff run signoff/lapidary_fxap.toml --release -j 12
--out build/flow/signoff_release`` on the same files, started at 20:54:23
while the own checks of the whole run were ending, and ended at 21:45:06
(50 min 43 s)::

    SIGNOFF PASS lapidary_fxap: 31 passed; not applicable: frozen, levels, faults

Every check of the whole run passed again, and record, which the whole run
leaves out, passed too. The release leaves
out the kit's extra DRC rules for a block of over 10,000 cells ("the kit's
extra rules were not run: this is a release of over 10,000 cells"), and its
record check compared the 25 figures of ``runs/signoff.csv`` with this run
and found each within its tolerance.
