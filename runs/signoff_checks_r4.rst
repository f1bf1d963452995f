Sign-off checks one at a time on r4
===================================

The whole run ``r4_signoff`` was stopped after 5 hours 14 minutes with 18
checks still unjudged. To find where the time goes, each of those checks
was run on its own on the same layout (``r4_route``, rebuilt at commit
6c6db2d), with ``signoff run signoff/lapidary_fxap.toml --only CHECKS -j N
--out build/so5/NAME``, each in its own folder and all side by side. Wall
time and the largest process's resident memory come from ``/usr/bin/time
-v`` around each run. Layout runs of other work went on beside them, so the
times are longer than on an idle machine.

Results
-------

===========================================  ======================================================  ========  ===========  ===
Checks                                       Verdict                                                 Wall (s)  Memory (GB)  -j
===========================================  ======================================================  ========  ===========  ===
routing, macros                              PASS (6 of 6, 15 of 15)                                    769       6.7        4
power, ir                                    PASS: 126.2 mW typical on the workload; drop VDD          1,374       3.7        2
                                             0.627%, VSS 1.053% (limit 1.6%)
gatesim                                      PASS (16 of 16)                                          1,477       3.7        4
equiv                                        PASS (6 of 6)                                               63       1.2        2
rtl                                          PASS (7 of 7); 536 of 57,059 points rest on random         738       3.1        2
                                             cycles (gram_solve back accumulator)
clocks                                       PASS (38 of 38); port skew at most 0.085 ns, clock        2,142       2.4        2
                                             slew 62.7 ps typical (limit 150)
mutants                                      PASS: 28 of 30 (93.3%), 17 of 20 control (85%)             975       3.5        3
sdc, constrained, exceptions                 PASS (39 of 39, 33 of 33, 3 of 3)                        2,126       2.4        2
bench, placement, goals                      PASS; goals 7 of 7                                         124        --        --
drc                                          no verdict: not ended after 93 minutes                    >5,600       3.9        2
lvs                                          no verdict: not ended after 93 minutes                    >5,600       3.9        2
levels, faults                               N/A: no hardened block below, no fault listed               --        --        --
===========================================  ======================================================  ========  ===========  ===
