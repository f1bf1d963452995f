Whole sign-off of r13_route
===========================

Release 2.2 mends four faults of the RTL that the locked testbench's tap,
mbist and errors runs now test, and makes CI fail on a router marker or a
negative slack of the routed layout. This record covers the runs that took
the change to a signed-off layout.

RTL faults
----------

The locked testbench was run by the sign-off's bench check (8 jobs) on the
RTL of 8ef6f79 with the new testbench, and on the repaired RTL of 751deb3:

=======  ==================================  ==========================================================
Run      8ef6f79 (release 2.1 RTL)           751deb3
=======  ==================================  ==========================================================
tap      fail: MBIST_CTRL captured 10 after  pass
         10 was written and five TMS-high
         clocks followed
mbist    fail: sample_ready not high within  pass
         4,000 cycles of five TMS-high
         clocks in the march
errors   fail: CYCLES_SAMPLE reads 0 after   pass
         a sample of over 65,535 cycles
others   9 of 12 items passed (222 s)        12 of 12 items passed (214 s)
=======  ==================================  ==========================================================

The errors run stops at its first failure, so on 8ef6f79 it did not reach
its checks of CYCLES_OUTPUT and STATUS bit 4. The causes:

* tap_ctrl cleared START and FAIL_INJECT only on tap_trst_n. They are now
  also cleared in Test-Logic-Reset, however it is reached.
* The sequencer loaded CYCLES_SAMPLE, CYCLES_FILTERX, CYCLES_GRAM and
  CYCLES_UPDATE with the stopped timer plus one, which wrapped to 0. They
  now hold 65,535.
* The CYCLES_OUTPUT count stopped at the first word offered after
  channel 5, which could be the previous sample's held word. It now stops
  only once the sequencer has left PHASE_RECEIVE, which it does once the
  buffer is empty.
* A read waited while write_busy was high, which includes the whole held
  model write. A read now passes a held model write, except one of
  MODEL_ADDR (which the write increments) or of MEM_DATA_LO (which may
  fetch the word being written). The axi run's collision case of a
  MODEL_ADDR read with a MODEL_DATA_HI write still returns the incremented
  address.

The sign-off's function checks on 751deb3 (lock, design, bench, mutants,
coverage; 16 min at 8 jobs) passed, with the same five surviving mutants as
release 2.1.

Routed-result check
-------------------

``make routed_result`` reads the marker count that the mend stage's
mending printed and times setup and hold in func, mbist, shift and capture
on the slow and fast readings that the final stage wrote, a session each.
On r12_route rebuilt on this machine (a clone of 8ef6f79, ``make final`` at
6 threads in 451 s, final readings +0.229 / +0.044 ns as r12_route) it
passed in 31 s. ``make routed_result_cases`` on the same layout:

==========  ====  ==========================================================
Case        Exit  Line
==========  ====  ==========================================================
marker      1     ``routed: FAILED 1: 1 router markers left by mend``
marker_row  0     ``routed: open 1: 1 router markers left by mend; everything
                  else passed, 1 sessions``
tight       1     ``routed: FAILED 3: func slow setup -0.7708 ns; func slow
                  hold -0.1313 ns; func fast hold -0.2563 ns``
no_count    2     ``routed: error: ... holds no line 'mend: N markers left
                  after mending'``
==========  ====  ==========================================================

The marker cases give the check a last-stage log with one marker, as trials
t6b and t6c routed, rather than a layout that keeps one. In the clean-clone
CI run on r13_route the same cases came out alike, tight with ``FAILED 3:
func slow setup -0.7943 ns; func slow hold -0.1437 ns; func fast hold
-0.2434 ns``, and ``make routed_result`` passed.

Clean-clone CI
--------------

``.ci/run`` on commit d248185 in a clone with an empty HOME and 6 threads,
beside the release check, passed with exit 0 in 1,460 s: model tests 40 s,
function checks beside synthesis, the layout and the early check 1,004 s,
checks of the routed layout 335 s, views 79 s. Its final DEF equals
r13_route's byte for byte.

Layout
------

``r13_route`` was built by ``make final`` at 6 threads in a fresh clone of
751deb3 in 576 s. Synthesis gave 110,230 cells. Global route read +0.121 ns
of setup in func and mbist and -0.011 ns of hold, and the routed stages:

==========  =======  =========  =======
Stage       Markers  Setup, ns  Hold, ns
==========  =======  =========  =======
route       0        \-         \-
eco         0        +0.206     +0.040
mend        0        +0.206     +0.040
final       \-       +0.206     +0.040
==========  =======  =========  =======

``make routed_result`` on it (flow's readings)::

    routed: func     slow       0.2057     0.1563     77734
    routed: func     fast       2.4968     0.0566     77734
    routed: mbist    slow       0.2057     0.1217     76773
    routed: mbist    fast       2.4968     0.0403     76773
    routed: shift    slow       4.1120     0.2326     58982
    routed: shift    fast       4.5123     0.0477     58982
    routed: capture  slow       4.1120     0.2325     58982
    routed: capture  fast       4.5123     0.0548     58982
    routed: passed, no router marker and no negative slack in 8 sessions

``make built_views`` took 516 s at 6e7ae8e, and the views were committed in
8e67d2f. The clone was brought to 8e67d2f, where ``make -q final`` showed
the layout up to date.

The clock tree came out deeper than r12_route's. ``make clock_sinks``
counts 0 clock loads across a macro tier on both, but the register sinks
sit 13 to 16 levels deep (r12_route: 11 to 13), the mean path from the
clock pin is 5,264 um (4,216 um), and the tree holds 62,484 um2 of
buffers (52,244 um2). The tree stage moved seven tree buffers clear of the
macros (one on r12_route), among them the root of one band's tree, which
the tree builder had placed over a macro and which was moved into the
channel at its own height, 856 um, away from its sinks. Insertion rose to
2.809 ns at the slow corner against the limit of 3.0 ns, and the clock
power is 39.7 mW of the 143.4 mW. r12_route's power split was not recorded,
so the rise of 4.5 mW is not divided between the tree and the rest. The
layout was not redone for it.

Verdict
-------

Run ``signoff_r13``: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12`` in the clone at 8e67d2f, from 22:20:58 to 23:19:52 with
exit 0 after 3,533 s: the sign-off took 50 minutes and the own checks about
9. ::

    SIGNOFF PASS lapidary_fxap: 30 passed; not applicable: frozen, levels, faults, record

``--record`` wrote 23 figures to ``runs/signoff.csv``.

Checks
------

The seconds are those that ``report.json`` gives, counted from the start of
the run at ``-j 12``.

============  ========  =======  ========================================================
Check         Result    Seconds  Figure or note
============  ========  =======  ========================================================
lock          3 of 3    1        the locked limits, testbench and pending list
rebuilt       14 of 14  3        the committed views equal this layout's
design        14 of 14  4
size          2 of 2    31       102,799 cells, buffers and ties aside
placement     3 of 3    39
structure     7 of 7    97
grid          7 of 7    127
antenna       1 of 1    186      0 nets break a rule
bench         12 of 12  375      eight runs, MBIST 10,367 cycles
equiv         6 of 6    384
crossings     10 of 10  492
coverage      3 of 3    664      lines 98.54%, branches 97.44%
parasitics    3 of 3    857
electrical    37 of 37  871
corners       18 of 18  949
slack         84 of 84  952      setup +0.219 ns (func and mbist, slow), hold +0.039 ns
                                 (mbist, fast)
macros        15 of 15  1095
exceptions    3 of 3    1768
clocks        38 of 38  1769     clock-pin slew 60.4 ps at typical, port skew 0.115 ns at
                                 slow
sdc           39 of 39  1771
drc           3 of 3    1810     0 markers of 590 rules of the kit's deck
gatesim       16 of 16  1982
constrained   33 of 33  2058
mutants       2 of 2    2175     28 of 30 (93.3%), control 17 of 20 (85%)
routing       6 of 6    2195     0 opens, shorts or rule violations of 141,777 nets
rtl           7 of 7    2461
lvs           12 of 12  2480     244,840 instances, 141,779 nets, 226 ports
power         4 of 4    2741     143.4 mW on the workload's update window, typical
                                 (clock 39.7, SRAMs 7.4)
ir            2 of 2    3020     VDD 0.719%, VSS 1.225% (limit 1.6%)
goals         8 of 8    \-       setup slack 0.219 ns against the goal of 0.155 ns
============  ========  =======  ========================================================

Own checks
----------

The own checks ran one after another on the sign-off's extraction;
``make signoff`` does not time them one by one.

==================  ======  ==============================================================
Check               Result  Figure
==================  ======  ==============================================================
check               pass    utilization expected from synthesis 62.2%
outline_check       pass    routed utilization 62.4% (2,283,782 um2 of 3,662,614 um2)
clock_tree_check    pass    skew 0.442 ns and insertion 2.809 ns at slow in func, mbist
                            and shift; 0.297 / 1.823 ns at typical, 0.235 / 1.270 ns at
                            fast; capture 0.240 ns at slow
clock_slew_check    pass    worst 0.222 ns at slow, no limit set
hold_buffers        pass    1.533% of the cell area (35,000 of 45,676 um2 allowed)
tm2_spacing,        pass    no TopMetal2 shapes; 218 kit cells of the GDS equal their
gds_cells,                  files; 226 pins on 226 nets
port_nets
port_load           pass    worst antinoise_data[8] 0.0150 pF at the sign-off's slow
                            extraction
routed_result       pass    0 markers; worst setup +0.206 ns, worst hold +0.040 ns on the
                            flow's readings
scan_shift          pass    16 chains of 1,111 to 1,112 flops
reset_xcheck        pass    9 control outputs known in every sample after reset
mbist_tap_gate      pass    10,348 and 10,355 clk cycles (clean and FAIL_INJECT)
equiv               pass    EQUIVALENT
top_views           pass    224 block pins connected, 0 router violations; the models at
                            most 4.6 ps optimistic and 10.7 ps pessimistic (scan_out[15]
                            setup, shift, slow) against flat timing
==================  ======  ==============================================================

``signoff/pending`` holds no row, so no own check is held open. The views'
pessimism of 10.7 ps lies over the aim of 10 ps; the comparison fails only
on optimism.

Release check
-------------

Run ``release_r13``: ``signoff run signoff/lapidary_fxap.toml --release -j 8``
in the same clone on the same files at commit d248185, which adds the
recorded figures, started at 23:21:50 beside the clean-clone CI run and
ended at 00:26:46 (3,895 s) with::

    SIGNOFF PASS lapidary_fxap: 31 passed; not applicable: frozen, levels, faults

Its record check found each of the 25 figures of ``runs/signoff.csv``
within its tolerance. The release check runs the sign-off's own checks
only; the project's own checks are those of the whole run above.
