Port net load of r9_route
=========================

The next layout places a buffer beside every signal input pin and drives
every signal output from a buffer or tie cell beside its pin, so that each
port's net is short. The block's target is 0.030 pF for the net of
every signal port at the slow corner's extraction. The clock ports (clk,
tap_tck) keep their nets for the tree and are left out, and VDD and VSS are
not signal ports.

``make port_load`` checks the limit with ``scripts/port_load.py``. It reads
the ports, their directions and nets from the PINS section of the DEF and
the total capacitance of each port's net from the slow SPEF, and lists
every signal port worst first. With ``SPEF_DIR`` set it reads the
sign-off's slow extraction, else the released layout's slow reading. The
report goes to ``build/flow/layout_checks/port_load.rpt``.

What was run
------------

The check was run on the layout of ``r9_route`` (the final stage's DEF)
with the sign-off's slow extraction, and on the tie-cell ECO's DEF with the
same SPEF and with the ECO's own slow reading::

    python3 scripts/port_load.py --skip clk tap_tck --def build/flow/final/lapidary_fxap.def \
        --spef build/flow/signoff/parasitics/slow_1p08V_125C.spef
    python3 scripts/port_load.py --skip clk tap_tck --def build/flow/tie_eco/lapidary_fxap.def \
        --spef build/flow/signoff/parasitics/slow_1p08V_125C.spef
    make port_load

Note that the sign-off's slow extraction is of ``r9_route`` and not of the
ECO. It was written before the ECO ran, its layout's DEF is identical to
the final stage's DEF, and its net ``antinoise_data[18]`` joins all 14
constant outputs and their sg13g2_tielo. The port nets of the two layouts
differ only in these 14 outputs.

Results
-------

On ``r9_route`` the check fails as it should, with 73 of the 206
extracted signal ports above the limit (30 inputs and 43 outputs)::

    port_load: 133812 nets in the SPEF, 1 unit = 1.12 pF
    port_load: 16 unconnected ports (each net holds the pin alone, without wires)
    FAIL: 73 of 206 extracted signal ports have nets above 0.030 pF, 16 unconnected, worst axi_rdata[26] 0.2730 pF

The worst ten ports, in pF (the ECO's reading gives the final stage's
reading on every port but the 14 constant outputs):

==============  =========  ======================  ===================
Port            Direction  Sign-off extraction     ECO's slow reading
==============  =========  ======================  ===================
axi_rdata[26]   output     0.2730                  0.2677
scan_in[8]      input      0.2657                  0.2660
scan_out[8]     output     0.2516                  0.2501
scan_in[13]     input      0.2480                  0.2470
scan_in[9]      input      0.2480                  0.2453
scan_out[9]     output     0.2452                  0.2440
scan_in[0]      input      0.2391                  0.2392
axi_wdata[27]   input      0.2374                  0.2378
axi_rdata[28]   output     0.2257                  0.2339
scan_out[0]     output     0.2251                  0.2242
==============  =========  ======================  ===================

The ports above the limit are 27 of axi_rdata, 12 of axi_wdata, 16 each of
scan_in and scan_out, scan_enable and scan_mode. Both readings put the same
73 ports above the limit:

====================  ======================  ===================
Ports above 0.030 pF  Sign-off extraction     ECO's slow reading
====================  ======================  ===================
0.12 pF and more      21 in, 30 out           22 in, 30 out
0.06 to 0.12 pF       1 in, 1 out             none
0.03 to 0.06 pF       8 in, 12 out            8 in, 13 out
====================  ======================  ===================

The sign-off's SPEF gives ``*C_UNIT 1.12 PF``, so its totals are scaled by
1.12, as the timing reads them. The shared tie net carries 0.0148 pF there.
On the ECO's own reading the 14 tie outputs carry 0.008 to 0.011 pF each.

Sixteen inputs are not connected inside the block: axi_araddr[1:0],
axi_awaddr[1:0], axi_wstrb[3:0] and sample_data[31:24]. Their DEF nets
hold the pin alone, without wires, and the sign-off's extraction writes no
``*D_NET`` for them. The check lists them as unconnected and leaves them
out of the count. Any other port whose net has no ``*D_NET`` stops the
check. The flow's readings give these nets 0.0001 pF.

With the ECO's DEF and the sign-off's SPEF the check stops with exit code 2,
because 13 of the ECO's tie nets are not in that SPEF::

    port_load: no *D_NET for antinoise_data[19] (net antinoise_data[19])
    ...
    error: 13 signal ports have no *D_NET in build/flow/signoff/parasitics/slow_1p08V_125C.spef

A SPEF whose nets carry the DEF's names but join other ports also stops the
check. The final stage's DEF with the ECO's reading shows it::

    error: 1 port nets join other ports in the SPEF than in the DEF, so it was not extracted from it

Cases
-----

``make port_load_cases`` spoils copies of ``$(DEF)`` and of the slow SPEF
in ``build/flow/layout_checks/port_cases`` with
``tests/cases/layout/port_inputs.py`` and deletes them after each case.
``make port_nets_case`` now puts antinoise_data[1] on the net of
antinoise_data[0] in a copy of ``$(DEF)``, in its PINS and NETS sections,
and no longer reads the final stage's folder.

=======================================================  ========  ===============  ===============  ===========
Case                                                     Expected  r9_route,        ECO, sign-off    ECO, own
                                                                   sign-off SPEF    SPEF             reading
=======================================================  ========  ===============  ===============  ===========
axi_araddr[9]'s net raised to 1.0 pF                     exit 1    exit 1           exit 2 (miss)    exit 1
axi_araddr[9]'s ``*D_NET`` left out                      exit 2    exit 2           exit 2           exit 2
DEF without a PINS section                               exit 2    exit 2           exit 2           exit 2
Small layout in fF with escaped names, worst 29 fF       exit 0    exit 0           exit 0           exit 0
Two outputs joined on one net (``port_nets_case``)       exit 1    exit 1           exit 1           exit 1
=======================================================  ========  ===============  ===============  ===========

The raised-net case misses on the ECO's DEF with the sign-off's SPEF
because that pair stops the check before the limit is compared. The make
target stops at that miss, so the later cases on that pair were run with
``make -i``. A full run of the cases takes about 25 s.

Not done
--------

``port_load`` and its cases are not yet steps of ``make ci`` or of
``make layout_checks``, and the case table of the layout check cases does
not list them. The sign-off's extraction of the ECO's layout was not run,
so the ECO's figures come from its own slow reading only.
