include = "signoff/fse.limits.toml"
design = "design.json"

[vars]
# the final layout is the timing ECO's with the grid vias mended (mk/grid.mk),
# in the flow variant eco_grid
stage = "../eco_grid/6_final"

[files]
synth = "build/flow/results/asap7/fse/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fse/base/$stage.odb"
gds = "build/flow/results/asap7/fse/eco_grid/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fse_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[188]", "s_axis_tdata[189]", "s_axis_tdata[190]", "s_axis_tdata[191]", "s_axis_tdata[208]", "s_axis_tdata[209]", "s_axis_tdata[210]", "s_axis_tdata[211]", "s_axis_tdata[212]", "s_axis_tdata[213]", "s_axis_tdata[214]", "s_axis_tdata[215]", "s_axis_tdata[216]", "s_axis_tdata[217]", "s_axis_tdata[218]", "s_axis_tdata[219]", "s_axis_tdata[220]", "s_axis_tdata[221]", "s_axis_tdata[222]", "s_axis_tdata[223]", "s_axis_tdata[224]", "s_axis_tdata[225]", "s_axis_tdata[226]", "s_axis_tdata[227]", "s_axis_tdata[228]", "s_axis_tdata[229]", "s_axis_tdata[230]", "s_axis_tdata[231]", "s_axis_tdata[232]", "s_axis_tdata[233]", "s_axis_tdata[234]", "s_axis_tdata[235]", "s_axis_tdata[236]", "s_axis_tdata[237]", "s_axis_tdata[238]", "s_axis_tdata[239]", "s_axis_tdata[240]", "s_axis_tdata[241]", "s_axis_tdata[242]", "s_axis_tdata[243]", "s_axis_tdata[244]", "s_axis_tdata[245]", "s_axis_tdata[246]", "s_axis_tdata[247]", "s_axis_tdata[248]", "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]", "s_axis_tdata[252]"]
reason = "no descriptor kind uses bits 191:188 and 252:208, which the interface ignores"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is sampled by clk through the two-stage synchroniser"

# In the test mode the synchroniser is bypassed, and scan_clk and clk never
# run in one mode, so no crossing joins them.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchroniser, so the tester drives the reset against scan_clk with the port delays of the shift mode"

[power]
# the peak workload only, without reset and table loading
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# feed points at the package's bumps, written by scripts/bump_sources.tcl from
# the floorplan database; they follow the outline and are written again with it
sources.VDD = [["M9", 20.000, 17.000], ["M9", 20.000, 19.000], ["M9", 20.000, 21.000], ["M9", 20.000, 23.000], ["M9", 20.000, 25.000], ["M9", 20.000, 27.000], ["M9", 20.000, 29.000], ["M9", 20.000, 31.000], ["M9", 20.000, 33.000], ["M9", 25.000, 17.000], ["M9", 25.000, 19.000], ["M9", 25.000, 21.000], ["M9", 25.000, 23.000], ["M9", 25.000, 25.000], ["M9", 25.000, 27.000], ["M9", 25.000, 29.000], ["M9", 25.000, 31.000], ["M9", 25.000, 33.000], ["M9", 30.000, 17.000], ["M9", 30.000, 19.000], ["M9", 30.000, 21.000], ["M9", 30.000, 23.000], ["M9", 30.000, 25.000], ["M9", 30.000, 27.000], ["M9", 30.000, 29.000], ["M9", 30.000, 31.000], ["M9", 30.000, 33.000], ["M9", 70.000, 67.000], ["M9", 70.000, 69.000], ["M9", 70.000, 71.000], ["M9", 70.000, 73.000], ["M9", 70.000, 75.000], ["M9", 70.000, 77.000], ["M9", 70.000, 79.000], ["M9", 70.000, 81.000], ["M9", 70.000, 83.000], ["M9", 75.000, 67.000], ["M9", 75.000, 69.000], ["M9", 75.000, 71.000], ["M9", 75.000, 73.000], ["M9", 75.000, 75.000], ["M9", 75.000, 77.000], ["M9", 75.000, 79.000], ["M9", 75.000, 81.000], ["M9", 75.000, 83.000], ["M9", 80.000, 67.000], ["M9", 80.000, 69.000], ["M9", 80.000, 71.000], ["M9", 80.000, 73.000], ["M9", 80.000, 75.000], ["M9", 80.000, 77.000], ["M9", 80.000, 79.000], ["M9", 80.000, 81.000], ["M9", 80.000, 83.000], ["M9", 120.000, 17.000], ["M9", 120.000, 19.000], ["M9", 120.000, 21.000], ["M9", 120.000, 23.000], ["M9", 120.000, 25.000], ["M9", 120.000, 27.000], ["M9", 120.000, 29.000], ["M9", 120.000, 31.000], ["M9", 120.000, 33.000], ["M9", 125.000, 17.000], ["M9", 125.000, 19.000], ["M9", 125.000, 21.000], ["M9", 125.000, 23.000], ["M9", 125.000, 25.000], ["M9", 125.000, 27.000], ["M9", 125.000, 29.000], ["M9", 125.000, 31.000], ["M9", 125.000, 33.000], ["M9", 130.000, 17.000], ["M9", 130.000, 19.000], ["M9", 130.000, 21.000], ["M9", 130.000, 23.000], ["M9", 130.000, 25.000], ["M9", 130.000, 27.000], ["M9", 130.000, 29.000], ["M9", 130.000, 31.000], ["M9", 130.000, 33.000], ["M9", 170.000, 67.000], ["M9", 170.000, 69.000], ["M9", 170.000, 71.000], ["M9", 170.000, 73.000], ["M9", 170.000, 75.000], ["M9", 170.000, 77.000], ["M9", 170.000, 79.000], ["M9", 170.000, 81.000], ["M9", 170.000, 83.000], ["M9", 175.000, 67.000], ["M9", 175.000, 69.000], ["M9", 175.000, 71.000], ["M9", 175.000, 73.000], ["M9", 175.000, 75.000], ["M9", 175.000, 77.000], ["M9", 175.000, 79.000], ["M9", 175.000, 81.000], ["M9", 175.000, 83.000], ["M9", 180.000, 67.000], ["M9", 180.000, 69.000], ["M9", 180.000, 71.000], ["M9", 180.000, 73.000], ["M9", 180.000, 75.000], ["M9", 180.000, 77.000], ["M9", 180.000, 79.000], ["M9", 180.000, 81.000], ["M9", 180.000, 83.000]]
sources.VSS = [["M9", 17.500, 67.000], ["M9", 17.500, 69.000], ["M9", 17.500, 71.000], ["M9", 17.500, 73.000], ["M9", 17.500, 75.000], ["M9", 17.500, 77.000], ["M9", 17.500, 79.000], ["M9", 17.500, 81.000], ["M9", 17.500, 83.000], ["M9", 22.500, 67.000], ["M9", 22.500, 69.000], ["M9", 22.500, 71.000], ["M9", 22.500, 73.000], ["M9", 22.500, 75.000], ["M9", 22.500, 77.000], ["M9", 22.500, 79.000], ["M9", 22.500, 81.000], ["M9", 22.500, 83.000], ["M9", 27.500, 67.000], ["M9", 27.500, 69.000], ["M9", 27.500, 71.000], ["M9", 27.500, 73.000], ["M9", 27.500, 75.000], ["M9", 27.500, 77.000], ["M9", 27.500, 79.000], ["M9", 27.500, 81.000], ["M9", 27.500, 83.000], ["M9", 32.500, 67.000], ["M9", 32.500, 69.000], ["M9", 32.500, 71.000], ["M9", 32.500, 73.000], ["M9", 32.500, 75.000], ["M9", 32.500, 77.000], ["M9", 32.500, 79.000], ["M9", 32.500, 81.000], ["M9", 32.500, 83.000], ["M9", 67.500, 17.000], ["M9", 67.500, 19.000], ["M9", 67.500, 21.000], ["M9", 67.500, 23.000], ["M9", 67.500, 25.000], ["M9", 67.500, 27.000], ["M9", 67.500, 29.000], ["M9", 67.500, 31.000], ["M9", 67.500, 33.000], ["M9", 72.500, 17.000], ["M9", 72.500, 19.000], ["M9", 72.500, 21.000], ["M9", 72.500, 23.000], ["M9", 72.500, 25.000], ["M9", 72.500, 27.000], ["M9", 72.500, 29.000], ["M9", 72.500, 31.000], ["M9", 72.500, 33.000], ["M9", 77.500, 17.000], ["M9", 77.500, 19.000], ["M9", 77.500, 21.000], ["M9", 77.500, 23.000], ["M9", 77.500, 25.000], ["M9", 77.500, 27.000], ["M9", 77.500, 29.000], ["M9", 77.500, 31.000], ["M9", 77.500, 33.000], ["M9", 82.500, 17.000], ["M9", 82.500, 19.000], ["M9", 82.500, 21.000], ["M9", 82.500, 23.000], ["M9", 82.500, 25.000], ["M9", 82.500, 27.000], ["M9", 82.500, 29.000], ["M9", 82.500, 31.000], ["M9", 82.500, 33.000], ["M9", 117.500, 67.000], ["M9", 117.500, 69.000], ["M9", 117.500, 71.000], ["M9", 117.500, 73.000], ["M9", 117.500, 75.000], ["M9", 117.500, 77.000], ["M9", 117.500, 79.000], ["M9", 117.500, 81.000], ["M9", 117.500, 83.000], ["M9", 122.500, 67.000], ["M9", 122.500, 69.000], ["M9", 122.500, 71.000], ["M9", 122.500, 73.000], ["M9", 122.500, 75.000], ["M9", 122.500, 77.000], ["M9", 122.500, 79.000], ["M9", 122.500, 81.000], ["M9", 122.500, 83.000], ["M9", 127.500, 67.000], ["M9", 127.500, 69.000], ["M9", 127.500, 71.000], ["M9", 127.500, 73.000], ["M9", 127.500, 75.000], ["M9", 127.500, 77.000], ["M9", 127.500, 79.000], ["M9", 127.500, 81.000], ["M9", 127.500, 83.000], ["M9", 132.500, 67.000], ["M9", 132.500, 69.000], ["M9", 132.500, 71.000], ["M9", 132.500, 73.000], ["M9", 132.500, 75.000], ["M9", 132.500, 77.000], ["M9", 132.500, 79.000], ["M9", 132.500, 81.000], ["M9", 132.500, 83.000], ["M9", 167.500, 17.000], ["M9", 167.500, 19.000], ["M9", 167.500, 21.000], ["M9", 167.500, 23.000], ["M9", 167.500, 25.000], ["M9", 167.500, 27.000], ["M9", 167.500, 29.000], ["M9", 167.500, 31.000], ["M9", 167.500, 33.000], ["M9", 172.500, 17.000], ["M9", 172.500, 19.000], ["M9", 172.500, 21.000], ["M9", 172.500, 23.000], ["M9", 172.500, 25.000], ["M9", 172.500, 27.000], ["M9", 172.500, 29.000], ["M9", 172.500, 31.000], ["M9", 172.500, 33.000], ["M9", 177.500, 17.000], ["M9", 177.500, 19.000], ["M9", 177.500, 21.000], ["M9", 177.500, 23.000], ["M9", 177.500, 25.000], ["M9", 177.500, 27.000], ["M9", 177.500, 29.000], ["M9", 177.500, 31.000], ["M9", 177.500, 33.000]]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
lib = "build/flow/macro_lib/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]
lib = "build/flow/macro_lib/fakeram7_256x32.lib"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
lib = "build/flow/macro_lib/fakeram7_128x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib = "build/flow/macro_lib/fakeregfile_128x64.lib"

[[coverage.exclude]]
module = "fse_insert_engine"
text = ["default: begin"]
reason = "phase is reset to IDLE and every arm assigns one of the five enumerated codes, so the three unused codes and their default arm are never reached"

# hand-off views committed by make views-commit, against those that make views
# has just built from the same checkout
[[rebuilt]]
committed = "views/fse.lef"
built = "build/views/fse.lef"

[[rebuilt]]
committed = "views/fse_ss.lib"
built = "build/views/fse_ss.lib"

[[rebuilt]]
committed = "views/fse_tt.lib"
built = "build/views/fse_tt.lib"

[[rebuilt]]
committed = "views/fse_ff.lib"
built = "build/views/fse_ff.lib"
