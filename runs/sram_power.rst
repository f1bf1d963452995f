SRAM access power on the update window
======================================

Run ``sram_power`` in ``build/sram_power``: ``make sram_power`` on the RTL
and testbench of release 1.1 (6f29b46, unchanged since), 2 simulator
threads, 7 s in all. It was repeated with the target in the Makefile before
the figures went into the sign-off settings, with the same counts. The
sign-off runs below judged the layout of ``r9_route`` in ``build/flow``.

Cause
-----

The sign-off's power check counted 0.034 mW for all 19 SRAM macros together,
of 128.4 mW. The kit's SRAM Liberty puts the energy of an access on pin A_CLK,
in internal-power groups under when-conditions on A_MEN, A_WEN and A_REN. As
far as its figures show, the analysis weighs each group by the pins'
probabilities taken one by one. In this design A_CLK only pulses while A_MEN
is high, because the bank wrapper gates each macro's clock with the
registered enable, so a read enters with about the square of the access
rate. Bank 0, at 960 reads in the window, was given 0.887 uW of internal
power, where its reads draw 0.342 mW.

The access power is therefore estimated outside the analysis, from counted
accesses and the Liberty's energies, and handed to the sign-off as a fixed
power for each macro (``macro_mw``, which is added to each instance of that
macro).

Counting
--------

The testbench runs ``+test=workload`` on the RTL with the kit's functional
SRAM and clock-gate models. ``tb/sram_access_count.sv`` is bound into the
three macro models, outside the RTL, and counts every rising edge of A_CLK by
the state of A_MEN, A_WEN and A_REN, and every rising edge of A_BIST_CLK by
the state of A_BIST_MEN, A_BIST_WEN and A_BIST_REN. The enables are read in
the time step of the edge, as the kit's model reads them. An edge with an
enable at X or Z is counted apart, and the script refuses any such edge. A
second bound counter counts the rising edges of the block's clk port in the
same window.

The bench prints the window only at the end of the real-rate case, so the
target runs the workload twice. The first run gives the figures, and the
second counts the edges with ``update_start_ns <= t < update_end_ns``. Both
runs ended with ``BENCH PASS``, and the script checks that the counting run
printed the same figures.

==========================  =============================================
Window                      Value
==========================  =============================================
Opens at                    FIGURE update_start_ns, 859,321 ns
Closes at                   FIGURE update_end_ns, 1,053,006 ns
Length                      193,685 ns
clk rising edges in it      24,990, equal to FIGURE update_cycles
==========================  =============================================

The sign-off's gate-level workload run printed the same two figures
(``build/flow/signoff_release/activity/run.log``), and its power check
counts activity over the same window.

Energies
--------

``scripts/sram_power.py`` reads each macro type's typical Liberty (the flow
platform's ``*_typ_1p20V_25C.lib``) and takes the internal-power group of the
pin whose when-string is true for each counted state. The energy unit is the
capacitive load unit times the voltage unit squared, 1 pF x (1 V)^2 = 1 pJ a
pulse. Every A_CLK and A_BIST_CLK group in the three files is a scalar
table, so the clock pin's slew and load do not enter. The fall values of
these groups are 0.

================================  ===========================  ===========================
Macro                             Read, A_CLK when             Write, A_CLK when
                                  ``A_MEN  & !A_WEN & A_REN``  ``A_MEN  & A_WEN  & !A_REN``
================================  ===========================  ===========================
RM_IHPSG13_1P_512x64_c2_bm_bist   68.8967 pJ                   80.0160 pJ
RM_IHPSG13_1P_256x48_c2_bm_bist   37.8200 pJ                   48.4430 pJ
RM_IHPSG13_1P_256x64_c2_bm_bist   49.6340 pJ                   63.4365 pJ
================================  ===========================  ===========================

A_BIST_CLK is driven by the same gated clock as A_CLK, so it pulses on every
access. Its enables were low on every counted edge, which the Liberty prices
at 0 pJ (when ``!A_BIST_MEN  & !A_BIST_WEN & !A_BIST_REN``). No A_CLK edge
came in any other state, such as a write-through read.

Results
-------

These are estimates. They rest on the kit's typical SRAM view.

======  ================================  ======  ======  =======
Bank    Macro                             Reads   Writes  mW
======  ================================  ======  ======  =======
0       RM_IHPSG13_1P_512x64_c2_bm_bist   960     0       0.3415
1       RM_IHPSG13_1P_512x64_c2_bm_bist   960     0       0.3415
2       RM_IHPSG13_1P_512x64_c2_bm_bist   960     0       0.3415
3       RM_IHPSG13_1P_512x64_c2_bm_bist   960     0       0.3415
4       RM_IHPSG13_1P_512x64_c2_bm_bist   960     0       0.3415
5       RM_IHPSG13_1P_512x64_c2_bm_bist   960     0       0.3415
6       RM_IHPSG13_1P_512x64_c2_bm_bist   960     0       0.3415
7       RM_IHPSG13_1P_512x64_c2_bm_bist   960     0       0.3415
8       RM_IHPSG13_1P_512x64_c2_bm_bist   960     0       0.3415
9       RM_IHPSG13_1P_512x64_c2_bm_bist   960     0       0.3415
10      RM_IHPSG13_1P_512x64_c2_bm_bist   960     0       0.3415
11      RM_IHPSG13_1P_512x64_c2_bm_bist   960     0       0.3415
12      RM_IHPSG13_1P_512x64_c2_bm_bist   768     0       0.2732
13      RM_IHPSG13_1P_512x64_c2_bm_bist   512     512     0.3936
14      RM_IHPSG13_1P_512x64_c2_bm_bist   512     512     0.3936
15      RM_IHPSG13_1P_512x64_c2_bm_bist   512     512     0.3936
16      RM_IHPSG13_1P_512x64_c2_bm_bist   0       0       0.0000
17      RM_IHPSG13_1P_256x48_c2_bm_bist   3,072   0       0.5999
18      RM_IHPSG13_1P_256x64_c2_bm_bist   176     0       0.0451
All                                       17,072  1,536   6.197
======  ================================  ======  ======  =======

A_CLK of banks 0 to 11 pulses on 3.84% of the clk cycles (4.96 million reads
a second), of banks 13 to 15 on 4.10%, half of them writes, and of bank 17
on 12.29%. Bank 12 holds 12 reference streams, where banks 0 to 11 hold 15
each. The model bank is not accessed during the update. The 176 reads of the
Gram bank match the testbench's read of the 176 Gram words over AXI, which
falls in this window.

The sign-off takes one figure for every instance of a macro, so each type
gets its worst instance, rounded up to the next 0.001 mW:

======================================  ===============  ========
Macro                                   Worst instance   mW
======================================  ===============  ========
RM_IHPSG13_1P_512x64_c2_bm_bist         bank 13          0.3936
RM_IHPSG13_1P_256x48_c2_bm_bist         bank 17          0.5999
RM_IHPSG13_1P_256x64_c2_bm_bist         bank 18          0.0451
======================================  ===============  ========

::

    macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.394
    macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.600
    macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.046

These lines go in the ``[power]`` table of the sign-off settings, which is
now in ``signoff/block.toml``. With them the 19 instances add 7.344 mW,
1.147 mW more than the sum of the instances, because banks 0 to 12 and 16
are charged as bank 13.

Other views
-----------

The kit's slow and fast SRAM views give the same when-conditions with other
energies. On the same counts (``scripts/sram_power.py`` with those files):

======================  =====================  =====================  =======  ==============
View                    512x64 read / write    256x48 read            All, mW  Worst 512x64
======================  =====================  =====================  =======  ==============
slow_1p08V_125C         55.8793 / 66.2757 pJ   32.0468 pJ             5.060    0.3229 mW
typ_1p20V_25C           68.8967 / 80.0160 pJ   37.8200 pJ             6.197    0.3936 mW
fast_1p32V_m55C         87.0280 / 104.6405 pJ  49.7386 pJ             7.890    0.5067 mW
======================  =====================  =====================  =======  ==============

The power check runs at the typical corner, so the typical figures are the
ones handed to it.

Effect on the sign-off
----------------------

Run ``signoff_before``: ``signoff run signoff/lapidary_fxap.toml --only
power,ir -j 4 --out build/sram_power/signoff_before``. Run
``signoff_after``: the same on a copy of that configuration with the three
lines added to ``[power]`` (``build/sram_power/with_macros.toml``), with
``--out build/sram_power/signoff_after``. They ran one after the other, from
01:16 to 02:02 UTC. The final DEF, the GDS and the synthesized netlist had
the same checksums before, between and after them. Both runs read the
configuration as it stood at 6f29b46, before the supply taps moved to
``signoff/block.toml``.

==========================  ================  ================
Figure                      signoff_before    signoff_after
==========================  ================  ================
power_mw                    128.439           135.783
macro_power_mw              0.034             7.378
internal_power_mw           105.041           105.041
workload_energy_nj          24,876.7          26,299.1
ir_drop_pct, VDD            0.637             0.657
ir_drop_pct, VSS            1.043             1.104
Power check                 pass, 1,094 s     pass, 1,061 s
IR check                    pass, 1,360 s     pass, 1,348 s
Whole run                   1,361 s           1,350 s
==========================  ================  ================

::

    after: drop/VDD  0.65708 % (at most 1.6), 7.88 mV at clkbuf_leaf_729_clk (3145.42, 1292.27)
    after: drop/VSS  1.1039 % (at most 1.6), 13.2 mV at rebuffer18842 (714.35, 1031.69)

The total rose by exactly the 7.344 mW of the added lines, and both drops
stay below the specification's 1.6%. The sign-off's own figure for the
macros stays in the total too, so up to 0.034 mW is counted twice.

Checks of the script
--------------------

``make sram_power_cases`` runs the script on twelve inputs. The good one is
built by hand: 1,000 reads and 500 writes of a 512x64 macro in 100,000 ns
must give 1.089047 mW, and do. The script fails as it should on each of the
eleven bad ones: a Liberty copy without the read group of A_CLK, with that
group as a table, cut in half, or missing, and counts that are missing, hold
a line it cannot read, have a window of no length, a window other than the
bench's figures, an edge with an unknown enable, no window at all, or too
few macros. On the typical 512x64 Liberty with the read group removed::

    FAIL: build/sram_power/cases/no_read_group.lib: no when-condition of A_CLK covers A_MEN=1 A_WEN=0 A_REN=1

Not checked
-----------

- The counts come from the RTL with the kit's functional models, not from
  the final netlist. The window figures and the bench verdict agree with the
  sign-off's gate-level run, but the gate-level edges were not counted.
- The Liberty energies are the kit's characterisation data, used as they
  are. Only the internal power of A_CLK and A_BIST_CLK was estimated. The
  other pins' internal power is left to the sign-off's analysis.
- The burst case and the other phases of a sample are outside the window
  and were not estimated.
- The runs above judged ``r9_route`` with ``--only power,ir``. The whole
  run ``signoff_r10`` then took the lines from ``signoff/block.toml`` on the
  ECO's layout and gave the same figures: 135.8 mW, 7.378 mW in the
  macros, drop 0.657% / 1.104% (``runs/signoff_r10.rst``).
- Each 512x64 instance is charged as bank 13, which overstates banks 0 to 12
  and 16 in the power and in the drop near them.
