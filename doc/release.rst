LAPIDARY-FXAP release 1.0
=========================

Release 1.0 is the routed block of run ``r7_route``, built from commit
26e32e0 with ``make final`` at 6 threads, and the hand-off views made from
it. The release commit is the one that adds this document, and the commits
between 26e32e0 and it change only the views, the bench's timing of
scan_mode, documents and run records. The layout rebuilds exactly from
these files at a fixed thread count.

Sign-off state
--------------

The block is **not signed off**. Every check of the sign-off command has
been run on this layout, in runs of one group of checks at a time with
``--only`` (``runs/signoff_checks_r7.rst``), and all of them but drc passed. The drc check was stopped unfinished
after 2 hours 50 minutes, still comparing the GDS with the database. A whole run,
which alone can give SIGNOFF PASS, has not ended on this machine within a
session: the LVS check alone ran for 90 minutes, and DRC for longer. The release
check (``signoff run signoff/lapidary_fxap.toml --release``) was not run,
because it needs a whole run with nothing open.

Figures
-------

===========================================  ==============================  ===================
Figure                                       Value                           Run
===========================================  ==============================  ===================
Die                                          3329.28 x 2079.00 um,           layout
                                             6,921,573 um2
Logic cells (sign-off's count)               100,100                         layout
Setup / hold slack, 4 modes, 3 corners       +0.063 / +0.028 ns              timing
Clock insertion / skew, slow, every mode     2.737 / 0.450 ns                own_r7
Update-phase power, typical                  129.2 mW                        power
Static IR drop, VDD / VSS                    0.645% / 1.039%                 power
Router markers, antenna violations           0, 0                            layout
DRC, LVS                                     LVS clean, DRC no verdict        drc, lvs
MBIST through the TAP, clean / FAIL_INJECT   10,348 / 10,355 clk cycles      own_r7
===========================================  ==============================  ===================

Views
-----

``make views`` rebuilds every view into ``build/views`` from the final
stage's files. The LEF abstract, the Liberty models at the slow, typical and
fast corners and the SDC of each mode are committed in ``views/`` and the
sign-off's rebuilt check holds them to each rebuild (8 of 8 items passed,
run ``rebuilt``). The GDS, the netlists, the SPEF and the scan chain order
are built and not committed. To rebuild them from a clean checkout::

    make final
    make views

``runs/views_r7.rst`` gives their figures, and the integration notes
(``doc/integration.rst``) say how to place, supply, clock and test the
block.

Open items
----------

* No whole sign-off run has ended, so the block has no SIGNOFF PASS.
* The drc check has no verdict (``signoff/pending``). The sign-off's
  routing check and the router's own check stand in, and find no violation.
* The weaknesses listed in the README stand, none of them failing a check.
