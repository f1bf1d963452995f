SRAM cells in the stream
========================

Run ``r7_stream`` in ``build/flow``: the final stage of ``r7_route`` streamed
again (``make final``, 6 threads), with one merged SRAM layout in place of
the kit's three SRAM files. The database, netlists and parasitics are those
of ``r7_route`` (final setup +0.057 ns and hold +0.028 ns, as before), so
only the GDS differs.

Cause
-----

The stream wrote each kit cell that several of its input files hold as the
sum of every file's copy. The kit's three SRAM files share 134 cell names
(``RM_IHPSG13_1P_CTRL``, ``RM_IHPSG13_1P_BITKIT_CELL``, the column and row
drivers, and the vias inside them), so each shared cell held its shapes and
instances two or three times over, and the stacking multiplied down the
hierarchy. The masks were unchanged, which is why LVS passed and the macros
still read as the kit's. Every flat operation on a macro paid 79 to 150
times over, and the DRC check of the sign-off did not get past its
comparison of the GDS with the database in 2 h 50 min.

Fix
---

The build writes one SRAM layout, ``build/flow/sram/sram_macros.gds``, from
the three kit files (``scripts/gds_cells.py merge``). The copies of each
shared cell are compared first, flattened and by XOR on every layer, and the
merge stops if any differ. Twenty of the shared cells hold differently named
via cells in the 256x64 file, with the same shapes. The first file's copy is
kept, and the 16 subcells that only the dropped copies used are left out.
The stream takes that layout and the kit's cell GDS.

::

    merge: 3 files share 134 cell names, and 206 later copies equal the first by XOR on every layer
    merge: 411 cells written once, 16 stray subcells dropped, tops RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

Check
-----

``make gds_cells`` compares each cell of the written GDS that a kit file also
holds with every kit file that holds it: its own shapes on each layer, its
instance count and its flattened shape count on each layer. ``make
gds_cells_cases`` streams one instance of each SRAM with the kit's three
files, as the final stage did up to release 1.0, and the check fails on it;
with the merged layout it passes. A copy of the 256x48 file with one box
added to ``RM_IHPSG13_1P_CTRL`` makes the merge stop. CI runs both targets.

Counts in the GDS of the final stage (shapes on all layers; flattened counts
through the hierarchy):

==================================  ========================  ========================  ===================
Cell                                Before (``r7_route``)     After (``r7_stream``)     Kit file
                                    shapes, instances, flat   shapes, instances, flat   shapes, inst., flat
==================================  ========================  ========================  ===================
RM_IHPSG13_1P_BITKIT_CELL           72, 15, 1,350             24, 5, 134                24, 5, 134
RM_IHPSG13_1P_CTRL                  711, 723, 23,291          237, 241, 3,345           237, 241, 3,345
RM_IHPSG13_1P_COLDRV13X8            340, 224, 7,216           170, 112, 1,533           170, 112, 1,533
RM_IHPSG13_1P_512x64_c2_bm_bist     1,288, 125, 404,325,293   1,288, 125, 5,141,239     1,288, 125, 5,141,239
RM_IHPSG13_1P_256x48_c2_bm_bist     980, 89, 303,054,430      980, 89, 2,034,817        980, 89, 2,034,817
RM_IHPSG13_1P_256x64_c2_bm_bist     1,284, 109, 403,947,726   1,284, 109, 2,698,111     1,284, 109, 2,698,111
==================================  ========================  ========================  ===================

On Metal1 (8/0) alone, the 512x64 macro flattened to 92,794,497 shapes
before and to 854,033 after, as in its kit file. The check's verdicts::

    before: FAIL: 144 of 269 kit cells in build/flow/final/lapidary_fxap.gds differ from their kit files (342 comparisons)
    after:  gds_cells: 219 kit cells in build/flow/final/lapidary_fxap.gds match their kit files on every layer

The instance counts count each element of an array. The GDS file itself
shrank only from 222.4 to 221.7 MB, because the routing dominates it.
