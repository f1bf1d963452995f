LAPIDARY-FXAP release 2.2
=========================

Release 2.2 is the routed block of run ``r13_route``, built by ``make
final`` at 6 threads in a fresh clone of commit 751deb3. Its views were made
from it and committed in 8e67d2f. The release commit is the one that adds
this document, and the commits between 751deb3 and it change no input of
the layout or the views. The layout rebuilds exactly from these files at a
fixed thread count.

Sign-off state
--------------

A whole run of the sign-off on this layout, in a fresh clone (``make
signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``, run ``signoff_r13``,
``runs/signoff_r13.rst``), ended with::

    SIGNOFF PASS lapidary_fxap: 30 passed; not applicable: frozen, levels, faults, record

in 50 minutes, with the goal of 0.155 ns of setup slack met at +0.219 ns.
Every own check that ``make signoff`` runs after it passed, with no row in
``signoff/pending``, and ``make signoff`` ended with exit 0 after 59
minutes. The release check, ``signoff run signoff/lapidary_fxap.toml
--release``, was then run whole on the same files (run ``release_r13``).
It ended with::

    SIGNOFF PASS lapidary_fxap: 31 passed; not applicable: frozen, levels, faults

in 65 minutes, beside a clean-clone CI run, and its record check found each
of the 25 figures that the whole run had recorded within its tolerance. The
clean-clone CI run (``.ci/run`` on d248185, empty HOME, 6 threads) passed in
24 minutes 20 seconds and rebuilt the layout byte for byte.

Release 2.2 meets every one of the specification's targets that the
sign-off and the project's own checks measure.

Changes since release 2.1
-------------------------

* Test-Logic-Reset, reached with tap_trst_n or with five tck cycles of
  tap_tms high, clears MBIST_CTRL, so a running memory test is aborted as
  when START falls, and the next START starts a new test.
* A cycle counter whose phase runs over 65,535 cycles reads 65,535 instead
  of 0.
* CYCLES_OUTPUT counts from channel 5 to the sample's own first word, also
  when the previous sample's words were still held.
* A register read is answered while a model write is held, so STATUS bit 4
  reads 1 then. Reads of MODEL_ADDR and MEM_DATA_LO still wait for the
  write's response.
* ``make routed_result`` fails, in CI and in ``make signoff``, on a router
  marker left in the routed layout or on negative setup or hold slack in
  any mode at the flow's slow and fast readings, unless ``signoff/pending``
  lists the item.
* The layout was redone for the RTL change with the same flow. Its clock
  tree is deeper than release 2.1's (insertion 2.809 ns against 2.466 ns,
  skew 0.442 ns against 0.502 ns), and the update-phase power is 143.4 mW
  against 138.9 mW.

Figures
-------

===========================================  ==============================  ====================
Figure                                       Value                           Check in signoff_r13
===========================================  ==============================  ====================
Die                                          3329.28 x 2079.00 um,           goals
                                             6,921,573 um2
Logic cells (sign-off's count)               102,799                         size
Setup / hold slack, 4 modes, 3 corners       +0.219 / +0.039 ns              slack, goals
Setup at global route, func and mbist        +0.121 ns                       flow (r13_route)
Routed layout on the flow's readings         0 markers, setup +0.206 ns,     own routed_result
                                             hold +0.040 ns
Clock insertion / skew, slow, func           2.809 / 0.442 ns                own clock_tree_check
Latest register clock arrival, slow          2.809 ns                        own clock_tree_check
Hold buffers                                 1.533% of the cell area         own hold_buffers
Utilization beside the macros                62.4%                           own outline_check
Signal port nets, slow extraction            0.0150 pF at most               own port_load
Update-phase power, typical                  143.4 mW, of which 7.378 mW     power
                                             in the SRAMs (estimate) and
                                             39.7 mW in the clock tree
Static IR drop, VDD / VSS                    0.719% / 1.225%                 ir
DRC                                          0 markers, 590 rules of the     drc
                                             kit's deck
LVS                                          12 of 12 items                  lvs
Router violations, antenna violations        0, 0                            routing, antenna
Mutants, all / control                       28 of 30 / 17 of 20             mutants
MBIST through the TAP, clean / FAIL_INJECT   10,348 / 10,355 clk cycles      own mbist_tap_gate
Views at a test top, against flat timing     4.6 ps optimistic, 10.7 ps      own top_views
                                             pessimistic at most
===========================================  ==============================  ====================

Earlier releases
----------------

Each earlier release is built from its own commit, in a clone of that
commit at 6 threads:

=======  ===============================================  =============================================
Release  Layout and views                                 How to rebuild
=======  ===============================================  =============================================
2.1      ``r12_route``: layout from b8d6412, views        ``make final`` and ``make views`` at 8ef6f79;
         committed in 72b5b47, release commit 8ef6f79     sign-off records ``signoff_r12``,
                                                          ``release_r12``
2.0      ``r11_route``: layout from ffb2d68, views        ``make final`` and ``make views`` at 295793d;
         committed in 7e2ab0f, release commit 295793d     sign-off records ``signoff_r11``,
                                                          ``release_r11``
1.2      ``r10_tie_eco``: release commit 12bd604          ``make tie_eco`` and ``make views`` at
                                                          12bd604; configuration
                                                          ``signoff/lapidary_fxap_eco.toml`` of that
                                                          commit; records ``signoff_r10``,
                                                          ``release_r10``, ``tie_eco_r10``
=======  ===============================================  =============================================

Release 2.0 missed two of the project's own targets, the clock skew
(0.792 ns) and the utilization (65.3%), which release 2.1 closed. Releases
2.1 and earlier hold the four RTL faults that release 2.2 mends.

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
* The views' pessimism reaches 10.7 ps (scan_out[15] setup, shift, slow)
  against the aim of 10 ps. The comparison fails on optimism only.
* The weaknesses listed in the README stand, none of them failing a check.
