LAPIDARY-FXAP release 1.1
=========================

Release 1.1 is the routed block of run ``r9_route``, built from commit
ee041b2 with ``make final`` at 6 threads, and the hand-off views made from
it. The release commit is the one that adds this document, and the commits
between ee041b2 and it change only documents, pictures and run records. The
layout rebuilds exactly from these files at a fixed thread count.

Sign-off state
--------------

The block is **signed off**. A whole run of the sign-off on this layout
(``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``, run
``signoff_r9``, ``runs/signoff_r9.rst``) ended with::

    SIGNOFF PASS lapidary_fxap: 30 passed; not applicable: frozen, levels, faults, record

in 51 minutes, and every own check that ``make signoff`` runs after it
passed, 58 minutes in all. The release check, ``signoff run
signoff/lapidary_fxap.toml --release``, was then run whole on the same
files, from 20:54 to 21:45 (run ``release_r9``), and ended with::

    SIGNOFF PASS lapidary_fxap: 31 passed; not applicable: frozen, levels, faults

Its record check found each of the 25 figures that the whole run had
recorded within its tolerance.

The whole run was made in the working checkout right after ``make final``
and ``make views`` from commit ee041b2, not in a fresh clone.

Changes since release 1.0
-------------------------

Release 1.0 (commit 16a100f, layout ``r7_route``) was not signed off: the
drc check never ended and no whole run had given a verdict.

* The GDS now holds each SRAM cell once. The stream added the copies of
  every cell that the kit's three SRAM files share, so each macro flattened
  to 79 to 150 times its own shapes. The build merges the SRAM files first
  and ``make gds_cells`` compares every kit cell of the GDS with its kit
  file (``runs/gds_cells.rst``). The drc check then ends in about 24
  minutes, and lvs in 22, where lvs took 90.
* Tier 3 of the SRAMs sits 2.28 um above tier 2, where the snap to the row
  grid had left 1.44 um, and the kit's deck found 780 NW.b1 markers in that
  gap (design review R25, ``runs/layout_r9.rst``).
* The routed repair makes setup rounds again. While any limit was broken it
  spent every round on the SRAMs' unmeetable A_DOUT load limits.
* ``make signoff`` builds the views before the sign-off, so that its rebuilt
  check judges the committed views against this layout, and takes
  ``SIGNOFF_ARGS`` (such as ``--record``).
* The interface description states how a MEM_DATA_LO read holds
  sample_ready, and the stalls and axi runs check it.

The RTL is unchanged since release 1.0.

Figures
-------

===========================================  ==============================  ===================
Figure                                       Value                           Check in signoff_r9
===========================================  ==============================  ===================
Die                                          3329.28 x 2079.00 um,           goals
                                             6,921,573 um2
Logic cells (sign-off's count)               100,100                         size
Setup / hold slack, 4 modes, 3 corners       +0.036 / +0.048 ns              slack
Clock insertion / skew, slow, func           2.827 / 0.481 ns                own clock check
Update-phase power, typical                  128.4 mW                        power
Static IR drop, VDD / VSS                    0.637% / 1.043%                 ir
DRC                                          0 markers, 590 rules of the     drc
                                             kit's deck
LVS                                          12 of 12 items                  lvs
Router violations, antenna violations        0, 0                            routing, antenna
Mutants, all / control                       28 of 30 / 17 of 20             mutants
MBIST through the TAP, clean / FAIL_INJECT   10,348 / 10,355 clk cycles      own MBIST check
===========================================  ==============================  ===================

Views
-----

``make views`` rebuilds every view into ``build/views`` from the final
stage's files. The LEF abstract, the Liberty models at the slow, typical and
fast corners and the SDC of each mode are committed in ``views/`` (rebuilt
from ``r9_route`` at commit ee041b2), and the sign-off's rebuilt check holds
them to each rebuild. The GDS, the netlists, the SPEF and the scan chain
order are built and not committed. To rebuild them from a clean checkout::

    make final
    make views

The integration notes (``doc/integration.rst``) say how to place, supply,
clock and test the block.

Open items
----------

* The drc check ran the kit's main rules only: the configuration leaves
  out its extra rules, as the sign-off does at a release of over 10,000
  cells, and density was not checked, since the block carries no metal fill.
* The SRAMs are black boxes to drc and lvs.
* The weaknesses listed in the README stand, none of them failing a check.
