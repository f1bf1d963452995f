# Settings of the block that every layout of it shares

design = "design.json"

# The kit's extra DRC rules are left out of every run, as the sign-off leaves them out at a release of
# over 10,000 cells
[decks]
extra_rules = false

# Structure of the final netlist
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

[[allow]]
what = "constant_output"
names = ["antinoise_data[18]", "antinoise_data[19]", "antinoise_data[20]", "antinoise_data[21]", "antinoise_data[22]", "antinoise_data[23]", "antinoise_data[24]", "antinoise_data[25]", "antinoise_data[26]", "antinoise_data[27]", "antinoise_data[28]", "antinoise_data[29]", "antinoise_data[30]", "antinoise_data[31]"]
reason = "bits 31 to 18 of an anti-noise word are zero by the interface description"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb",
         "sample_data[24]", "sample_data[25]", "sample_data[26]", "sample_data[27]", "sample_data[28]", "sample_data[29]", "sample_data[30]", "sample_data[31]"]
reason = "registers are whole 32-bit words, so the byte offset and the strobes are ignored, and bits 31 to 24 of a sample word are ignored by the interface description"

# Scan added after synthesis
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and lockup latches are added by the layout flow, so the netlists are compared in functional mode with both scan controls low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.release_first", "u_clock_reset.release_n"]
modes = ["func", "mbist"]
reason = "rst_n is released through the two-stage reset synchronizer in clock_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizer, so rst_n drives every register's reset directly; the tester holds it still around the capture edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.done", "u_mbist_ctrl.running", "u_tap_ctrl.mbist_fail_inject", "u_tap_ctrl.tap_mbist_start"]
reason = "two-flop synchronizers carry the MBIST start, running, done and fail-inject levels between tck and clk"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.pass"]
to = ["u_tap_ctrl.pass_copy"]
reason = "the pass flags settle before DONE rises, and the TAP copies them only on its synchronized DONE"

# Hand-off views, written by make views from the final layout
[[rebuilt]]
committed = "views/lapidary_fxap.lef"
built = "build/views/lapidary_fxap.lef"

[[rebuilt]]
committed = "views/lapidary_fxap_*.lib"
built = "build/views/lapidary_fxap_*.lib"

[[rebuilt]]
committed = "views/lapidary_fxap_*.sdc"
built = "build/views/lapidary_fxap_*.sdc"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Supply taps, three per rail on each of the north and south TopMetal1 bars
# The points follow the floorplan, which follows the synthesized area: copy them from the pdn stage's
# taps.toml whenever the core changes.
[power]
sources.VDD = [["TopMetal1", 599.360, 10.000], ["TopMetal1", 1664.640, 10.000], ["TopMetal1", 2729.920, 10.000],
               ["TopMetal1", 599.360, 2069.000], ["TopMetal1", 1664.640, 2069.000], ["TopMetal1", 2729.920, 2069.000]]
sources.VSS = [["TopMetal1", 599.360, 28.000], ["TopMetal1", 1664.640, 28.000], ["TopMetal1", 2729.920, 28.000],
               ["TopMetal1", 599.360, 2051.000], ["TopMetal1", 1664.640, 2051.000], ["TopMetal1", 2729.920, 2051.000]]

# Access power of the SRAMs, which the analysis of their clock pins leaves out
# Each figure is the worst instance of that macro on the update window of the workload, from counted
# accesses and the typical Liberty's energy per read and write (make sram_power, runs/sram_power.rst).
# It is added to every instance of the macro. These are estimates.
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.394
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.600
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.046
