LAPIDARY-FXAP release 2.1
=========================

Release 2.1 is the routed block of run ``r12_route``, built by ``make
final`` at 6 threads in a fresh clone of commit b8d6412 from the same RTL as
release 2.0. Its views were made from it and committed in 72b5b47. The
release commit is the one that adds this document, and the commits between
b8d6412 and it change no input of the layout or the views, other than a
corrected comment in ``flow/config.mk``. The layout
rebuilds exactly from these files at a fixed thread count.

Sign-off state
--------------

A whole run of the sign-off on this layout, in a fresh clone (``make
signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``, run ``signoff_r12``,
``runs/signoff_r12.rst``), ended with::

    SIGNOFF PASS lapidary_fxap: 30 passed; not applicable: frozen, levels, faults, record

in 35 minutes, with the goal of 0.155 ns of setup slack met at +0.224 ns.
Every own check that ``make signoff`` runs after it passed, with no row in
``signoff/pending``, and ``make signoff`` ended with exit 0 after 42
minutes. The release check, ``signoff run signoff/lapidary_fxap.toml
--release``, was then run whole on the same files (run ``release_r12``).
It ended with::

    SIGNOFF PASS lapidary_fxap: 31 passed; not applicable: frozen, levels, faults

in 45 minutes, beside a clean-clone CI run, and its record check found each
of the 25 figures that the whole run had recorded within its tolerance. The
clean-clone CI run (``.ci/run`` on ec5ca67, empty HOME, 6 threads) passed in
18 minutes 18 seconds and rebuilt the layout byte for byte.

Release 2.1 meets every one of the specification's targets that the
sign-off and the project's own checks measure.

Changes since release 2.0
-------------------------

* Clock tree: the sinks of each logic band hang from a buffer of their
  own, so that no clock wire has to cross a macro tier, and a tree buffer
  left across a tier is moved clear. The skew bound is 0.1 ns, and each
  macro's clock leads the registers by about 0.1 ns. Skew at the slow corner
  0.502 ns (release 2.0: 0.792 ns), insertion 2.466 ns (2.842 ns), hold
  cells 1.656% of the cell area (run record Clock tree r12, design review
  R36 and R37).
* Scan flop: ``sg13g2_sdfrbpq_1``, without the Q_N output that no flop
  uses. The routed cells take 62.5% of the area beside the macros (release
  2.0: 65.3%), in the same outline (run record Area r12, R38).
* Global route repeats its setup repair while a pass gains and takes back
  one that loses, since a repair's new nets can run round a macro tier.
* The ECO stage writes a marker report wherever markers remain.
* The open items of the own checks stand in ``signoff/pending`` under the
  check's name, and every own check of ``make signoff`` reads them there.
* The class report of the flow names a class only from its own path groups.
* ``make area_classes`` gives the cell area by class and stage, and ``make
  clock_sinks`` traces every clock sink and counts the clock loads across a
  macro tier.

Figures
-------

===========================================  ==============================  ====================
Figure                                       Value                           Check in signoff_r12
===========================================  ==============================  ====================
Die                                          3329.28 x 2079.00 um,           goals
                                             6,921,573 um2
Logic cells (sign-off's count)               102,841                         size
Setup / hold slack, 4 modes, 3 corners       +0.224 / +0.037 ns              slack, goals
Setup at global route, func and mbist        +0.222 ns                       flow (r12_route)
Clock insertion / skew, slow, func           2.466 / 0.502 ns                own clock_tree_check
Latest register clock arrival, slow          2.466 ns                        own clock_tree_check
Hold buffers                                 1.656% of the cell area         own hold_buffers
Utilization beside the macros                62.5%                           own outline_check
Signal port nets, slow extraction            0.0125 pF at most               own port_load
Update-phase power, typical                  138.9 mW, of which 7.378 mW     power
                                             in the SRAMs (estimate);
                                             release 2.0: 139.8 mW
Static IR drop, VDD / VSS                    0.704% / 1.179%                 ir
DRC                                          0 markers, 590 rules of the     drc
                                             kit's deck
LVS                                          12 of 12 items                  lvs
Router violations, antenna violations        0, 0                            routing, antenna
Mutants, all / control                       28 of 30 / 17 of 20             mutants
MBIST through the TAP, clean / FAIL_INJECT   10,348 / 10,355 clk cycles      own mbist_tap_gate
Views at a test top, against flat timing     3.6 ps optimistic, 9.9 ps       own top_views
                                             pessimistic at most
===========================================  ==============================  ====================

Earlier releases
----------------

Each earlier release is built from its own commit, in a clone of that
commit at 6 threads:

=======  ===============================================  =============================================
Release  Layout and views                                 How to rebuild
=======  ===============================================  =============================================
2.0      ``r11_route``: layout from ffb2d68, views         ``make final`` and ``make views`` at 295793d;
         committed in 7e2ab0f, release commit 295793d     sign-off records ``signoff_r11``,
                                                          ``release_r11``
1.2      ``r10_tie_eco``: release commit 12bd604          ``make tie_eco`` and ``make views`` at
                                                          12bd604; configuration
                                                          ``signoff/lapidary_fxap_eco.toml`` of that
                                                          commit; records ``signoff_r10``,
                                                          ``release_r10``, ``tie_eco_r10``
=======  ===============================================  =============================================

Release 2.0 missed two of the project's own targets, the clock skew
(0.792 ns) and the utilization (65.3%), which release 2.1 closes.

Views
-----

``make views`` rebuilds every view into ``build/views`` from the released
layout's files. The LEF abstract, nine Liberty models (func and mbist,
shift and capture, each at the slow, typical and fast corners) and the SDC
of each mode are committed in ``views/``, and the sign-off's rebuilt check
holds them to each rebuild. Each timing model is written in a session of
its own with one corner loaded. The GDS, the netlists, the SPEF and the
scan chain order are built and not committed. To rebuild them from a clean
checkout::

    make final
    make views

The integration notes (``doc/integration.rst``) say how to place, supply,
clock and test the block, and how far the timing models can be trusted.

Open items
----------

* The drc check ran the kit's main rules only: the configuration leaves
  out its extra rules, as the sign-off does at a release of over 10,000
  cells, and density was not checked, since the block carries no metal fill.
* The SRAMs are black boxes to drc and lvs.
* The SRAM access power is an estimate from the RTL's access counts and the
  typical Liberty, with every instance charged at its type's worst.
* The weaknesses listed in the README stand, none of them failing a check.
