Whole sign-off of r11_route
===========================

Run ``signoff_r11``: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12
PNR_THREADS=6`` in a fresh clone of the repository beside the working
checkout, with its own build folder. The clone was made at commit ffb2d68,
where ``make final`` (6 threads) built the layout ``r11_route`` from nothing
in 618 s and ``make built_views`` its views in 296 s. The views were
committed in the working checkout (7e2ab0f), and the clone was brought to
836634a with ``git pull``; ``make -q final`` and ``make -q built_views``
then showed both up to date, since the commits between change no input of
the layout or the views. ``make signoff`` started at 09:07:03 and ended at
09:55:24 with exit 2 after 2,901 s, because two own checks failed.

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
rebuilt       14 of 14  2        the committed views equal this layout's
design        14 of 14  3
size          2 of 2    20       102,840 cells, buffers and ties aside
placement     3 of 3    33
antenna       1 of 1    105      0 nets break a rule
grid          7 of 7    117
structure     7 of 7    122
equiv         6 of 6    219
bench         12 of 12  230      eight runs, MBIST 10,367 cycles
coverage      3 of 3    303      lines 98.53%, branches 97.43%
crossings     10 of 10  771
parasitics    3 of 3    813
electrical    37 of 37  814
slack         84 of 84  840      setup +0.290 ns, hold +0.039 ns
corners       18 of 18  841
exceptions    3 of 3    1484
clocks        38 of 38  1486     clock-pin slew 63.5 ps at typical, port skew 0.087 ns
sdc           39 of 39  1487
drc           3 of 3    1511     0 markers of 590 rules of the kit's deck
lvs           12 of 12  1559     239,059 instances, 161,226 nets, 226 ports
macros        15 of 15  1572
gatesim       16 of 16  1598
constrained   33 of 33  1719
mutants       2 of 2    1842     28 of 30 (93.3%), control 17 of 20 (85%)
routing       6 of 6    2043     0 opens, shorts or rule violations of 143,436 nets
power         4 of 4    2187     139.8 mW on the workload's update window, typical
rtl           7 of 7    2226
ir            2 of 2    2435     VDD 0.680%, VSS 1.166% (limit 1.6%)
goals         8 of 8    \-       setup slack 0.290 ns against the goal of 0.155 ns
============  ========  =======  ========================================================

Own checks
----------

==================  ======  ==========================================================
Check               Result  Figure
==================  ======  ==========================================================
check               FAIL    utilization expected from synthesis 64.2% against 62 +- 1%
outline_check       open    routed utilization 65.3%, open in ``signoff/own_pending``
clock_tree_check    FAIL    skew 0.792 ns at slow in func, mbist and shift (limit 0.6):
                            the macros' clock pins arrive from 2.050 ns, the registers
                            from 2.245 to 2.842 ns; insertion 2.842 ns; capture 0.597 ns
clock_slew_check    pass    worst 0.426 ns at slow, no limit set
hold_buffers        pass    1.455% of the cell area, 1,557 SRAM input nets
tm2_spacing         pass
gds_cells           pass
port_nets           pass    226 pins on 226 nets
port_load           pass    worst axi_rdata[21] 0.0124 pF at the sign-off's slow extraction
scan_shift          pass    16 chains of 1,111 to 1,112 flops
reset_xcheck        pass
mbist_tap_gate      pass    10,348 and 10,355 clk cycles (clean and FAIL_INJECT)
equiv               pass    29 s
top_views           pass    0 failures, 0 known misses in 4 modes and 3 corners
==================  ======  ==========================================================

The ``check`` failure is the utilization of ``outline_check`` read at
placement; the clone predates its row in ``signoff/own_pending``, which
keeps it open from commit 8b75e38 on. The clock skew is the tree
builder's: it balances each macro's clock gate but not the macro pins
behind it, and those came out 0.2 to 0.3 ns before the earliest register.

Release check
-------------

Run ``release_r11``: ``signoff run signoff/lapidary_fxap.toml --release -j 8``
in the same clone on the same files, started at 09:57:01 beside a
clean-clone CI run, ended at 10:53:03 (3,362 s) with::

    SIGNOFF PASS lapidary_fxap: 31 passed; not applicable: frozen, levels, faults

Its record check found each of the 25 figures of ``runs/signoff.csv``
within its tolerance. The release check runs the sign-off's own checks
only; the project's own checks are those of the whole run above.
