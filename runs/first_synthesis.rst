First synthesis and lane count
==============================

Runs
----

``l16_first`` is the first synthesis at 16 lanes, in ``build/flow/synth``: 142,920
cells, 21,377 registers and 2.17 mm2 of standard cells. The netlist now in that
folder was synthesized again at 09:05 from later RTL and counts 141,729 cells
(19 of them macros) and 21,402 registers. The table is ``unit_area.rpt`` of that
second netlist, which is also the netlist of the placed 16-lane run.

===============================  =======  ==========
Unit                             Cells    Area (um2)
===============================  =======  ==========
u_fxap_core.u_lane_array          80,453   1,131,286
u_fxap_core.u_gram_solve          35,941     561,247
u_memory_banks                    10,479     212,963
u_fxap_core.u_sample_input         4,068      81,307
u_fxap_core.u_sequencer            3,248      71,995
u_fxap_core.u_crossbar             2,238      35,379
u_axi_slave                        1,402      23,836
u_mbist_ctrl                         859      20,187
u_fxap_core                        1,900      19,118
u_fxap_core.u_antinoise_output       349       6,167
u_tap_ctrl                           323       5,712
(top)                                444       5,293
u_clock_reset                          6         201
standard cells                   141,710   2,174,691
===============================  =======  ==========

The lane array is more than half of the cells, so the lane count decides the
size. ``l8_synth`` and ``l9_synth`` were synthesized side by side from the same
RTL, in ``build/flow_l8`` and ``build/flow_l9``:

=====  =======  =========  ==========  =================
Lanes  Cells    Registers  Cell area   Lane array cells
=====  =======  =========  ==========  =================
16     141,729  21,402     2.175 mm2   80,453
9      111,047  17,807     1.739 mm2   49,307
8      106,759  17,211     1.673 mm2   44,738
=====  =======  =========  ==========  =================

Decision
--------

A lane costs about 4,500 cells, and the rest of the block, about 62,000, does
not change with the lane count. Eight lanes come nearest the planned 100,000
cells, so ``LANES`` defaults to 8 in the ``Makefile``. Even eight lanes stay
above 100,000, so no value from 8 to 20 reaches the planned size; the planned
size is corrected to 106,759 cells, the count of ``l8_synth``. After the
func constraints gained the MBIST case analysis the same RTL gave 106,746.

Open points
-----------

The RTL parameter ``LANES`` still defaults to 16, and the testbench and the
sign-off read the RTL with that default. Until the default or the sign-off's
parameter follows the ``Makefile``, the netlist and the simulated RTL differ.
The 8-lane RTL has not been simulated. The schedule gives 25,024 cycles for
the update phase at 8 lanes, against 12,544 at 16, which leaves less margin to
the 32,256-cycle sample budget.
