Layout of release 2.0: port cells, timing before routing and setup margin
=========================================================================

Run ``r11_route`` is the layout of release 2.0, built by ``make final`` at 6
threads in a fresh clone of commit ffb2d68. Trials ``t1`` to ``t5`` before
it, each from synthesis to the final stage in a clone of its own, decided
the flow's settings and two RTL changes. This record gives what each of
them showed.

Worst paths of release 1.2 by class
-----------------------------------

At global route ``r9_route`` stood at -2.148 ns of setup in mbist and
reached +0.035 ns only through the routed repair. Read by class at global
route (slow corner, the flow's estimate):

================  ========  ==================================================
Class             Worst ns  Cause
================  ========  ==================================================
Lanes             -2.37     One net of 0.39 pF on an sg13g2_xnor2_1 (5 ns of
                            slew), which went round the tier 4 and 5 macros
                            to a delta register in band 3
MBIST             -0.71     cmp_data from one controller register through
                            three sg13g2_buf_1 repeaters of 0.19 pF each to
                            the comparators of all 19 wrappers
Lanes             -0.36     The operand select from one register of the
                            sequencer to the multipliers of all eight lanes
Gram and solve    -0.19     Multiplier and Gram data paths
Reset (recovery)  +0.13     A reset tree of about 55 buffers in series
================  ========  ==================================================

At the sign-off of release 1.2 the worst were the MBIST port-test data into
the wrappers' registers (+0.036 ns), the expected word (+0.068 ns) and the
lanes' operand select (+0.100 ns). The port nets of 73 signal ports were
above 0.030 pF (``runs/port_load_r9.rst``).

What changed
------------

* Ports: every signal input drives one sg13g2_buf_4 and every signal output
  is driven by one, or by a tie cell of its own, placed in the free site
  nearest its pin and fixed before global placement. Pins stay off the
  edges that macros face, so no cell is more than 74.4 um from its pin
  (77.4 um in t1).
* Repeaters are sized for a flow bound on slew (``FLOW_MAX_SLEW``), and long
  wires get a repeater every 800 um.
* Placement and the clock tree repair setup with margin, and global route
  repairs setup twice on its own estimate, the second time on the routes
  that the first repair changed. The flow stops at global route where
  setup is worse than -0.388 ns in func or mbist.
* The routed repair aims at 0.19 ns of setup, for the block's goal of
  0.155 ns.
* RTL: the MBIST expected word and port-test operation are registered
  beside each bank (commit 5b851f0), and the lanes' operand selects and
  accumulate controls in every lane (ecdcd14). Design review R31 and R33.
* Bank 17's pin column lies on a Metal2 track (``runs/bank17_pins.rst``).

Trials
------

All trials ran at 6 threads. Figures are the flow's own readings: setup at
the slow corner in mbist (func gave the same worst slack in every trial),
hold at the fast corner.

=====  ===============  ================  ==========  ===========  ============  ==============  ===========
Run    RTL              Margins, slew     Setup at    Routed,      Sign-off      Utilization     Hold
                        bound (ns)        global      final        setup /       (target         buffers
                                          route                    hold          62 +- 1%)
=====  ===============  ================  ==========  ===========  ============  ==============  ===========
r9     release 1.2      0 / 0, none       -2.148      +0.035       +0.036 /      61.8%           1.640%
                                                                   +0.048
t1     release 1.2      0.3 / 0.2, 0.6    -0.217      +0.099 (1)   +0.097 /      \-              1.830%
                                                                   +0.037
t1b    release 1.2      0.3 / 0.2, 0.6    +0.189      +0.202       +0.298 /      64.0%           1.708%
                                                                   +0.043
t2     MBIST            0.3 / 0.2, 0.6    -0.003      +0.029       +0.110 /      \-              \-
                                                                   +0.038
t3     MBIST            0 / 0.1, 0.6      -0.561      stopped      \-            \-              \-
t4     MBIST            0.15 / 0.15,      +0.122      +0.200       +0.218 /      65.7%           1.496%
                        0.75                                       +0.040
t5     MBIST, lanes     0.15 / 0.15,      +0.003      +0.199       +0.290 /      65.3%           1.455%
                        0.75                                       +0.039
=====  ===============  ================  ==========  ===========  ============  ==============  ===========

(1) t1 ran the routed repair with its old margin of 0.03 ns. t1b also moved
bank 17 onto its track. t5 added the second setup repair at global route,
without which it stopped there at -0.466 ns. Margins are those of placement
and of the clock tree. The sign-off figures come from ``signoff run ...
--only slack`` on each trial's final stage.

The trials show how far a small change moves the routed result: t1 and
t1b differ only by bank 17's 0.39 um and the routed margin, and stand 0.4 ns
apart at global route. The margins at placement move it the most, and cost
area: at 0.3 and 0.2 ns the placement repair added 7,700 rebuffer cells,
60,000 um2 over ``r9_route``.

Utilization
-----------

The routed standard cells take 65.3% of the area beside the macros in t5,
against the plan's 62% and the own check's tolerance of 1%. Against
``r9_route`` (2,263,638 um2) the cells grew by 127,562 um2: 43,800 um2 of
flops and 16,400 um2 of logic come from the MBIST and lane registers
(synthesis +3.0%), 50,900 um2 from the placement repair's margin and
10,900 um2 from the slew bound. Without the margins, global route missed
its floor (t3, -0.561 ns), and with the RTL change alone the cells would
stand near 63.7%. The die area and aspect are locked and stay as they are,
so the utilization is open, with these three trials as its attempts
(``signoff/own_pending``).

The release run
---------------

``r11_route`` reproduced t5 exactly: its final DEF equals t5's byte for
byte. Every signal port's net is at most 0.012 pF (antinoise_data[27]) in the
flow's slow reading, the route left 0 markers and 0 antenna violations, and
the mend stage routed nothing again and edited no wire. The whole sign-off
of this layout is ``runs/signoff_r11.rst``.

Clock skew
----------

The whole run found the clock skew at the slow corner 0.792 ns in func,
mbist and shift, against the limit of 0.6 ns (``runs/signoff_r11.rst``).
The registers' clock pins arrive from 2.245 to 2.842 ns, the macros' from
2.050 to 2.314 ns. The tree builder balances each macro's clock gate, not
the two macro pins behind it. Trial ``t6`` took ``r11_route`` to its
placement and added clock buffers in front of each macro whose clock came
before the registers' lowest 5% (38 sg13g2_buf_4, two a macro); at the
tree the macros then reached their clock from 2.319 ns. Global route stood
at -0.103 ns and hold at -0.576 ns before repair, and the ECO stage for
scan stopped: its repair left one router marker, and with no antenna
violation no routing of its own had written a marker report, which the
stage requires.

Two more trials carried the same change to the end, with the ECO stage
routing once more to write its report where markers remain, from
``r11_route``'s placement. Their figures are the flow's readings, the skew
from ``make clock_tree_check`` on the final stage's slow SPEF:

======  =================  =========  ========  ===========  ============  =======
Trial   Buffers a macro    Setup at   Routed    Skew, slow   Hold buffers  Router
        (at most)          global     setup                                markers
                           route
======  =================  =========  ========  ===========  ============  =======
t6b     3 (38 in all)      -0.103     +0.209    0.559 ns     2.046%        1
t6c     1 (19 in all)      -0.336     +0.092    0.560 ns     1.729%        1
======  =================  =========  ========  ===========  ============  =======

Both bring the skew under 0.6 ns. The later macro clock asks for more hold
delay in front of every SRAM input, which takes t6b over the hold-buffer
limit of 2%, and both left one router marker that the mend stage did not
clear. t6c keeps the hold buffers under the limit, but its routed setup is
below the block's goal of 0.155 ns in the flow's reading. Neither was run
through the sign-off, the changes of ``flow/cts.tcl`` and ``flow/eco.tcl``
were not committed, and the skew of the release stays open.

Run times
---------

In the fresh clone ``make final`` took 618 s at 6 threads: synthesis 14 s,
the stages up to the clock tree 37 s, the clock tree 84 s, global route
156 s, detailed route 63 s, the ECO stage for scan 60 s, the ECO stage
142 s, mend 20 s and the final stage 12 s. ``make built_views`` took 296 s.
