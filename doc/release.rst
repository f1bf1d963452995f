LAPIDARY-FXAP release 1.2
=========================

Release 1.2 is the routed block of run ``r10_tie_eco``: the layout of
release 1.1 (``r9_route``), rebuilt unchanged by ``make final``, with one ECO
that gives each constant output its own tie cell (``make tie_eco``). The
layout was built in a fresh clone at 6 threads, from commit 08e7ee3, whose
layout inputs are those of 016458f, and the hand-off views were made from it
at 016458f. The release commit is the
one that adds this document, and the commits between 016458f and it change
only documents and run records. The layout rebuilds exactly from these files
at a fixed thread count.

Sign-off state
--------------

The block is **signed off**. A whole run of the sign-off on this layout, in
a fresh clone (``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``, run
``signoff_r10``, ``runs/signoff_r10.rst``), ended with::

    SIGNOFF PASS lapidary_fxap_eco: 31 passed; not applicable: levels, faults, record

in 38 minutes, and every own check that ``make signoff`` runs after it
passed, 44 minutes in all. The run judged the ECO's configuration,
``signoff/lapidary_fxap_eco.toml``, whose frozen check passed: ports, logic,
placement, clock tree, pins, pin order, outline and the TopMetal1 layer are
unchanged from the final stage, and the ECO added 14 cells and moved or
removed none. The release check, ``signoff run
signoff/lapidary_fxap_eco.toml --release``, was then run whole on the same
files (run ``release_r10``) and ended with::

    SIGNOFF PASS lapidary_fxap_eco: 32 passed; not applicable: levels, faults

in 40 minutes. Its record check found each of the 25 figures that the whole
run had recorded within its tolerance.

Changes since release 1.1
-------------------------

Release 1.1 (commit 0ef3a7b, layout ``r9_route``) was signed off.

* antinoise_data[31:18] no longer share one net. Synthesis had driven all
  14 constant outputs and an internal buffer from one tie cell, so the
  chip's LVS would have shorted any two SoC nets that meet them. The ECO
  stage places a tie cell for each port in free filler space beside its
  pin, routes only the changed nets again and writes the same files as the
  final stage (``runs/tie_eco_r10.rst``). ``make port_nets`` fails where
  two ports share a net, and fails as it should on the layout of release
  1.1.
* The power and IR-drop figures include the SRAMs' access power, 7.344 mW
  as each macro type's worst instance, which the analysis of their clock
  pins had left out. The figures are estimates from counted accesses and
  the kit's typical SRAM Liberty (``runs/sram_power.rst``). The update-phase
  power is 135.8 mW, and the drop 0.657% / 1.104% against 1.6%.
* The abstract's obstructions no longer cover the signal pins, and the
  timing models include shift and capture. A test top built from the views
  (``make top_views``) routes all 224 pins with no marker and no antenna
  violation, and the models agree with flat timing within 10 ps at every
  port but the 22 inputs listed in the integration notes
  (``runs/top_views_r10.rst``).
* The integration notes apply the AXI multicycle only when the block is
  timed as its model, and describe the constant pins as they now are.
* The sign-off settings that both layouts share are in
  ``signoff/block.toml``. ``signoff/lapidary_fxap.toml`` judges the final
  stage's layout and ``signoff/lapidary_fxap_eco.toml`` the released one.

The RTL and the scripts of every stage up to the final one are unchanged
since release 1.1.

Figures
-------

===========================================  ==============================  ====================
Figure                                       Value                           Check in signoff_r10
===========================================  ==============================  ====================
Die                                          3329.28 x 2079.00 um,           goals
                                             6,921,573 um2
Logic cells (sign-off's count)               100,100                         size
Setup / hold slack, 4 modes, 3 corners       +0.036 / +0.048 ns              slack
Clock insertion / skew, slow, func           2.827 / 0.481 ns                own clock check
Update-phase power, typical                  135.8 mW, of which 7.378 mW     power
                                             in the SRAMs (estimate)
Static IR drop, VDD / VSS                    0.657% / 1.104%                 ir
DRC                                          0 markers, 590 rules of the     drc
                                             kit's deck
LVS                                          12 of 12 items                  lvs
Router violations, antenna violations        0, 0                            routing, antenna
ECO cells added / moved / removed            14 / 0 / 0                      frozen, goals
Ports sharing a net                          none, 226 pins on 226 nets      own port_nets
Mutants, all / control                       28 of 30 / 17 of 20             mutants
MBIST through the TAP, clean / FAIL_INJECT   10,348 / 10,355 clk cycles      own MBIST check
===========================================  ==============================  ====================

Views
-----

``make views`` rebuilds every view into ``build/views`` from the released
layout's files. The LEF abstract, nine Liberty models (func and mbist,
shift and capture, each at the slow, typical and fast corners) and the SDC
of each mode are committed in ``views/`` (rebuilt from ``r10_tie_eco`` at
commit c19a523), and the sign-off's rebuilt check holds them to each
rebuild. The GDS, the netlists, the SPEF and the scan chain order are built
and not committed. To rebuild them from a clean checkout::

    make tie_eco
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
* The timing models are up to 70.4 ps optimistic for hold on 22 inputs with
  long wires inside the block, and carry no removal check on rst_n.
* The weaknesses listed in the README stand, none of them failing a check.
