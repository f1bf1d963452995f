LAPIDARY-FXAP release 2.0
=========================

Release 2.0 is the routed block of run ``r11_route``, a new layout built
by ``make final`` at 6 threads in a fresh clone of commit ffb2d68, from the
RTL with the MBIST and lane registers of design review R31 to R33. The
hand-off views were made from it at that commit and committed in 7e2ab0f.
The release commit is the one that adds this document, and the commits
between ffb2d68 and it change no input of the layout. The layout rebuilds
exactly from these files at a fixed thread count.

Sign-off state
--------------

A whole run of the sign-off on this layout, in a fresh clone (``make
signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``, run ``signoff_r11``,
``runs/signoff_r11.rst``), ended with::

    SIGNOFF PASS lapidary_fxap: 30 passed; not applicable: frozen, levels, faults, record

in 40 minutes, with the goal of 0.155 ns of setup slack met at +0.290 ns.
Of the own checks that ``make signoff`` runs after it, ``clock_tree_check``
failed on the clock skew at the slow corner, 0.792 ns against 0.6 ns, and
``check`` on the utilization expected from synthesis, which has been held
open since by a pending row (now ``check  utilization`` in
``signoff/pending``); every other own check passed, and ``make
signoff`` ended with exit 2 after 48 minutes. The release check, ``signoff run signoff/lapidary_fxap.toml
--release``, was then run whole on the same files (run ``release_r11``) and
ended with::

    SIGNOFF PASS lapidary_fxap: 31 passed; not applicable: frozen, levels, faults

in 56 minutes, beside a CI run. Its record check found each of the 25
figures that the whole run had recorded within its tolerance.

Until the skew is within its limit, release 2.0 does not meet every one of
the project's own targets. Release 1.2 is the last release whose own
checks all passed.

Changes since release 1.2
-------------------------

Release 1.2 (commit 12bd604, layout ``r10_tie_eco``) was signed off.

* Every signal input drives one buffer and every signal output is driven
  by one, or by a tie cell of its own, placed in the core row nearest its
  pin and fixed before global placement. Pins stay off the edges that
  macros face. Every signal port's net is at most 0.030 pF at the slow
  corner's extraction, which ``make port_load`` checks; release 1.2 had 73
  ports above it, up to 0.273 pF (``runs/port_load_r9.rst``). The flow now
  makes the tie cells, so the tie-cell ECO stage and its frozen
  configuration have left main.
* The timing models agree with flat timing at a test top within 10 ps at
  every port, in every mode and corner, and the integration notes no longer
  ask for 70 ps of hold margin on 22 inputs. rst_n is timed for setup only
  in every mode, and the models, the test top and the notes agree on it.
* Setup is met before detailed routing. Repeaters meet a slew bound,
  placement and the clock tree repair with margin, global route repairs
  setup twice on its own estimate, and the flow stops there where setup is
  worse than -0.388 ns. On ``r11_route`` global route stood at +0.003 ns
  in func and mbist, against -2.148 ns on release 1.2
  (``runs/layout_r11.rst``).
* RTL: the MBIST expected word and the port-test operation are registered
  beside each bank, the lanes' operand selects and accumulate controls in
  every lane, and an assertion checks that every MBIST compare has landed
  when the pass flags are taken (design review R31 to R33).
* The block's configuration holds a goal of 0.155 ns of setup slack, and
  the routed repair aims at 0.19 ns.
* Bank 17's pin column lies on a Metal2 track, so the mend stage edits no
  wire (``runs/bank17_pins.rst``). The floorplan reads the site and the
  track pitch from the database.
* CI runs the function checks beside the layout and the checks of the
  routed layout side by side.

Figures
-------

===========================================  ==============================  ====================
Figure                                       Value                           Check in signoff_r11
===========================================  ==============================  ====================
Die                                          3329.28 x 2079.00 um,           goals
                                             6,921,573 um2
Logic cells (sign-off's count)               102,840                         size
Setup / hold slack, 4 modes, 3 corners       +0.290 / +0.039 ns              slack, goals
Setup at global route, func and mbist        +0.003 ns                       flow (r11_route)
Clock insertion / skew, slow, func           2.842 / 0.792 ns                own clock check, fails
Hold buffers                                 1.455% of the cell area         own hold_buffers
Utilization beside the macros                65.3%, against 62 +- 1%         own outline check, open
Signal port nets, slow extraction            0.0124 pF at most               own port_load
Update-phase power, typical                  139.8 mW, of which 7.378 mW     power
                                             in the SRAMs (estimate)
Static IR drop, VDD / VSS                    0.680% / 1.166%                 ir
DRC                                          0 markers, 590 rules of the     drc
                                             kit's deck
LVS                                          12 of 12 items                  lvs
Router violations, antenna violations        0, 0                            routing, antenna
Mutants, all / control                       28 of 30 / 17 of 20             mutants
MBIST through the TAP, clean / FAIL_INJECT   10,348 / 10,355 clk cycles      own MBIST check
Views at a test top, against flat timing     4.4 ps optimistic, 10.2 ps      own top_views
                                             pessimistic at most
===========================================  ==============================  ====================

Release 1.2
-----------

Release 1.2 is built from its own commit, 12bd604: check it out and run
``make tie_eco`` and ``make views`` at 6 threads, and its sign-off
configuration is ``signoff/lapidary_fxap_eco.toml`` of that commit. Its
records stay in ``runs/`` (``signoff_r10``, ``release_r10``,
``tie_eco_r10``).

Views
-----

``make views`` rebuilds every view into ``build/views`` from the released
layout's files. The LEF abstract, nine Liberty models (func and mbist,
shift and capture, each at the slow, typical and fast corners) and the SDC
of each mode are committed in ``views/``, and the sign-off's rebuilt check
holds them to each rebuild. The GDS, the netlists, the SPEF and the scan
chain order are built and not committed. To rebuild them from a clean
checkout::

    make final
    make views

The integration notes (``doc/integration.rst``) say how to place, supply,
clock and test the block, and how far the timing models can be trusted.

Open items
----------

* The clock skew at the slow corner is 0.792 ns in func, mbist and shift,
  against the plan's 0.6 ns: the macros' clock pins arrive 0.2 to 0.3 ns
  before the earliest register, since the tree builder balances each
  macro's clock gate but not the pins behind it. Trials with clock buffers
  in front of the macros reached 0.56 ns, with a router marker left and
  either the hold buffers over 2% or the setup under the goal
  (``runs/layout_r11.rst``). The item has since been held open in
  ``signoff/pending`` (row ``clock_tree_check  skew``).
* The routed cells take 65.3% of the area beside the macros, against the
  plan's 62% and the own check's tolerance of 1%. The MBIST and lane
  registers add 3% of cells, and the repair margins that meet setup before
  routing 2.3%. The locked outline cannot grow, so the item stays open in
  ``signoff/pending`` (row ``outline_check  utilization``) after three
  layouts that missed it.
* The drc check ran the kit's main rules only: the configuration leaves
  out its extra rules, as the sign-off does at a release of over 10,000
  cells, and density was not checked, since the block carries no metal fill.
* The SRAMs are black boxes to drc and lvs.
* The SRAM access power is an estimate from the RTL's access counts and the
  typical Liberty, with every instance charged at its type's worst.
* The weaknesses listed in the README stand, none of them failing a check.
