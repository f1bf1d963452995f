Whole sign-off of r12_route
===========================

Run ``signoff_r12``: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12
PNR_THREADS=6`` in a fresh clone of the repository beside the working
checkout, with its own build folder. The clone was made at commit b8d6412,
where ``make final`` (6 threads) built the layout ``r12_route`` from nothing
in 423 s, equal byte for byte in its DEF to trial ``tE2`` (run record Clock
tree r12). ``make built_views`` then built its views in 324 s at 340f8eb.
The views were committed in the working checkout (72b5b47) and the clone
was brought to that commit; ``make -q final`` and ``make -q built_views``
showed both up to date, since the commits between change no input of the
layout or the views. ``make signoff`` started at 13:14:08 and ended at
13:56:31 with exit 0 after 2,543 s: the sign-off took 35 minutes and the
own checks 7.

Verdict
-------

::

    SIGNOFF PASS lapidary_fxap: 30 passed; not applicable: frozen, levels, faults, record

``--record`` wrote 23 figures to ``runs/signoff.csv``.

Checks
------

The checks run side by side at ``-j 12``. The seconds are those that
``report.json`` gives for each check, counted from the start of the run.

============  ========  =======  ========================================================
Check         Result    Seconds  Figure or note
============  ========  =======  ========================================================
lock          3 of 3    0        the locked limits, testbench and pending list
rebuilt       14 of 14  3        the committed views equal this layout's
design        14 of 14  3
size          2 of 2    24       102,841 cells, buffers and ties aside
placement     3 of 3    54
structure     7 of 7    92
antenna       1 of 1    142      0 nets break a rule
grid          7 of 7    208
equiv         6 of 6    311
bench         12 of 12  341      eight runs, MBIST 10,367 cycles
crossings     10 of 10  423
coverage      3 of 3    438      lines 98.53%, branches 97.43%
parasitics    3 of 3    577
electrical    37 of 37  578
corners       18 of 18  587
slack         84 of 84  589      setup +0.224 ns, hold +0.037 ns
macros        15 of 15  851
exceptions    3 of 3    1127
clocks        38 of 38  1130     clock-pin slew 61.9 ps at typical, port skew 0.177 ns at
                                 slow
sdc           39 of 39  1132
constrained   33 of 33  1341
lvs           12 of 12  1560     243,912 instances, 142,558 nets, 226 ports
gatesim       16 of 16  1620
drc           3 of 3    1761     0 markers of 590 rules of the kit's deck
power         4 of 4    1797     138.9 mW on the workload's update window, typical
routing       6 of 6    1936     0 opens, shorts or rule violations of 142,556 nets
mutants       2 of 2    1951     28 of 30 (93.3%), control 17 of 20 (85%)
ir            2 of 2    2035     VDD 0.704%, VSS 1.179% (limit 1.6%)
rtl           7 of 7    2113
goals         8 of 8    \-       setup slack 0.224 ns against the goal of 0.155 ns
============  ========  =======  ========================================================

Own checks
----------

The own checks run one after another on the sign-off's extraction. Their
times are taken from the times of their output files.

==================  ======  =======  ==============================================================
Check               Result  Seconds  Figure
==================  ======  =======  ==============================================================
check               pass    about    utilization expected from synthesis 62.1%
                            20
outline_check       pass    about    routed utilization 62.5% (2,287,314 um2 of 3,662,614 um2)
                            25
clock_tree_check    pass    about    skew 0.502 ns and insertion 2.466 ns at slow in func, mbist
                            120      and shift (macros from 1.964 ns, registers from 2.151 ns);
                                     0.278 / 1.563 ns at typical, 0.164 / 1.055 ns at fast;
                                     capture 0.315 ns at slow
clock_slew_check    pass    136      worst 0.275 ns at slow, no limit set
hold_buffers        pass    12       1.656% of the cell area (37,885 of 45,746 um2 allowed)
tm2_spacing,        pass    17       no TopMetal2 shapes; every kit cell of the GDS equals its
gds_cells,                           file; 226 pins on 226 nets
port_nets
port_load           pass    about 5  worst axi_wdata[6] 0.0125 pF at the sign-off's slow extraction
scan_shift          pass    about    16 chains of 1,111 to 1,112 flops
                            15
reset_xcheck        pass    about    9 control outputs known in every sample after reset
                            10
mbist_tap_gate      pass    about    10,348 and 10,355 clk cycles (clean and FAIL_INJECT)
                            10
equiv               pass    25       EQUIVALENT
top_views           pass    40       224 block pins connected, 0 router violations; the models at
                                     most 3.6 ps optimistic and 9.9 ps pessimistic against flat
                                     timing in every mode and corner
==================  ======  =======  ==============================================================

``signoff/pending`` holds no row, so no own check is held open.

Release check
-------------

Run ``release_r12``: ``signoff run signoff/lapidary_fxap.toml --release -j 8``
in the same clone on the same files at commit ec5ca67, which adds the
recorded figures, started at 14:04:11 beside a clean-clone CI run and ended
at 14:49:37 (2,726 s) with::

    SIGNOFF PASS lapidary_fxap: 31 passed; not applicable: frozen, levels, faults

Its record check found each of the 25 figures of ``runs/signoff.csv``
within its tolerance. The release check runs the sign-off's own checks
only; the project's own checks are those of the whole run above.
