Whole sign-off of the routed layout
===================================

Run ``r3_signoff``: ``signoff run signoff/lapidary_fxap.toml -j 6`` on the
layout of ``r3_route`` (commit fbfe1bf, with the configuration of commit
a710b77), in all four modes at the slow, typical and fast corners. An
earlier whole run on ``r2_route`` (``r2_signoff``) was stopped after its
timing checks, which found the mbist and electrical faults that
``runs/route_l8.rst`` describes.

Checks that finished
--------------------

::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  bench        12 of 12 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   36 of 37 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: sample_data[13], tap_trst_n
    PASS  corners      18 of 18 items passed
    FAIL  slack        78 of 84 items passed
            fail setup/func/slow_1p08V_125C: -0.056126 ns, 1 of 54161 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.009383 ns, 1 of 36962 endpoints miss
            (the same two endpoints in mbist, and the hold endpoint in shift and capture)

=============================  ================  ================
Figure                         r2_signoff        r3_signoff
=============================  ================  ================
Setup WNS, func, slow (ns)     -0.119 (34 ends)  -0.056 (1 end)
Setup WNS, mbist, slow (ns)    -6.393 (867)      -0.056 (1)
Hold WNS, mbist, slow (ns)     -0.605 (112)      met
Hold WNS, fast, any mode (ns)  -0.259 (168)      -0.009 (1)
Slew and load limits           8 pins over       met
Ports without a buffer         137               2
=============================  ================  ================

The setup miss is a lane's weight register into its multiplier at the slow
corner, and the hold miss a scan path between two weight registers of one
lane at the fast corner. Both remain after the routed ECO, because the ECO
reads the kit's nominal extraction while the sign-off reads 1.12 times the
capacitance at the slow corner and 0.88 times at the fast one. The two
ports lost their buffers when repair split the port net after the ports
were buffered. The next ECO round should add these buffers and repair the
two endpoints against the sign-off's extraction.

Checks not finished
-------------------

The run had not reached clocks, routing, macros, power, ir, drc, lvs,
gatesim, mutants, equiv, rtl and coverage when this record was written,
about 95 minutes in. Their results are not known for this layout. The
function checks (bench, mutants, coverage) pass in CI on commit dd56c1a,
the project's own equivalence check proves the routed netlist, and the
router and the antenna check report no violation, but no sign-off verdict
on DRC, LVS, power or IR drop exists yet.
