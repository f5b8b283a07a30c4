# Kintampo-PSCCH sign-off settings of the 1 GHz grade: those of release 1.0 with the grade's functional
# constraints and the feed points over its own M9 straps

# Modes
[[mode]]
name = "func"
sdc = ["constraints/1ghz/pscch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pscch_shift.sdc"]

# Memories, with the block's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan and global placement; the RTL only declares the ports"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside reset pins, each released by a two-flop reset synchronizer in every domain it reaches"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request_to_core*"]
gated_by = ["u_core_reset_sync.second_stage"]
reason = "request level from the clk_cfg side into clk_core, through u_cfg_cdc.u_request_sync, whose flops take the synchronized core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request_core_previous*"]
gated_by = ["u_cfg_reset_sync.second_stage"]
reason = "acknowledge level from clk_core back to the clk_cfg side, through u_cfg_cdc.u_ack_sync, whose flops take the synchronized clk_cfg reset"

[[crossing]]
scheme = "other"
from = ["u_cfg_cdc.*"]
to = ["scan_out*"]
reason = "the chain that ends in the clk_cfg flops drives its scan output from clk_cfg; in func that output carries chain data only and nothing samples it"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.reg_write*", "u_cfg_cdc.reg_word_addr*", "u_cfg_cdc.reg_wdata*"]
reason = "request fields held on clk_cfg from the request until the acknowledge falls; the core reads them only on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata*"]
reason = "read data held by the core while its acknowledge is high; the clk_cfg side captures it through a clock gate opened by the synchronized acknowledge"

# Unread port bits
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "register addresses are word aligned, so cfg_addr[1:0] is ignored, and no register has a writable field above bit 23"

# Record bits that the format leaves zero
[[allow]]
what = "constant_output"
names = ["sci_data[85]", "sci_data[86]", "sci_data[87]", "sci_data[88]", "sci_data[89]", "sci_data[90]", "sci_data[91]", "sci_data[92]", "sci_data[93]", "sci_data[94]", "sci_data[95]"]
reason = "bits 95:85 of an SCI record are always zero, so the grade's queue stores bits 84:0 only and drives these from a constant"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the last clk_core flop and the clk_cfg flops of the chain that holds them"

# The modem's bump array over the block: 40 um per rail, the rails half a pitch apart, each bump a 16 um pad
# over the M9 straps of its rail. Written by scripts/power_sources.py from the grade's final DEF with
# --strap-width 0.6, so that the narrower VDD strap on the east edge, under the edge bumps, gets its points.
[power]
sources.VDD = [
  ["M9", 33.328, 1.280],
  ["M9", 33.328, 2.880],
  ["M9", 33.328, 4.480],
  ["M9", 38.704, 1.280],
  ["M9", 38.704, 2.880],
  ["M9", 38.704, 4.480],
  ["M9", 33.328, 31.360],
  ["M9", 33.328, 32.960],
  ["M9", 33.328, 34.560],
  ["M9", 33.328, 36.160],
  ["M9", 33.328, 37.760],
  ["M9", 33.328, 39.360],
  ["M9", 33.328, 40.960],
  ["M9", 33.328, 42.560],
  ["M9", 33.328, 44.160],
  ["M9", 38.704, 31.360],
  ["M9", 38.704, 32.960],
  ["M9", 38.704, 34.560],
  ["M9", 38.704, 36.160],
  ["M9", 38.704, 37.760],
  ["M9", 38.704, 39.360],
  ["M9", 38.704, 40.960],
  ["M9", 38.704, 42.560],
  ["M9", 38.704, 44.160],
  ["M9", 33.328, 71.360],
  ["M9", 33.328, 72.960],
  ["M9", 33.328, 74.560],
  ["M9", 33.328, 76.160],
  ["M9", 33.328, 77.760],
  ["M9", 33.328, 79.360],
  ["M9", 33.328, 80.960],
  ["M9", 33.328, 82.560],
  ["M9", 33.328, 84.160],
  ["M9", 38.704, 71.360],
  ["M9", 38.704, 72.960],
  ["M9", 38.704, 74.560],
  ["M9", 38.704, 76.160],
  ["M9", 38.704, 77.760],
  ["M9", 38.704, 79.360],
  ["M9", 38.704, 80.960],
  ["M9", 38.704, 82.560],
  ["M9", 38.704, 84.160],
  ["M9", 33.328, 111.360],
  ["M9", 33.328, 112.960],
  ["M9", 33.328, 114.560],
  ["M9", 33.328, 116.160],
  ["M9", 33.328, 117.760],
  ["M9", 33.328, 119.360],
  ["M9", 33.328, 120.960],
  ["M9", 33.328, 122.560],
  ["M9", 33.328, 124.160],
  ["M9", 38.704, 111.360],
  ["M9", 38.704, 112.960],
  ["M9", 38.704, 114.560],
  ["M9", 38.704, 116.160],
  ["M9", 38.704, 117.760],
  ["M9", 38.704, 119.360],
  ["M9", 38.704, 120.960],
  ["M9", 38.704, 122.560],
  ["M9", 38.704, 124.160],
  ["M9", 33.328, 151.040],
  ["M9", 33.328, 152.640],
  ["M9", 33.328, 154.240],
  ["M9", 38.704, 151.040],
  ["M9", 38.704, 152.640],
  ["M9", 38.704, 154.240],
  ["M9", 70.960, 1.280],
  ["M9", 70.960, 2.880],
  ["M9", 70.960, 4.480],
  ["M9", 76.336, 1.280],
  ["M9", 76.336, 2.880],
  ["M9", 76.336, 4.480],
  ["M9", 81.712, 1.280],
  ["M9", 81.712, 2.880],
  ["M9", 81.712, 4.480],
  ["M9", 70.960, 31.360],
  ["M9", 70.960, 32.960],
  ["M9", 70.960, 34.560],
  ["M9", 70.960, 36.160],
  ["M9", 70.960, 37.760],
  ["M9", 70.960, 39.360],
  ["M9", 70.960, 40.960],
  ["M9", 70.960, 42.560],
  ["M9", 70.960, 44.160],
  ["M9", 76.336, 31.360],
  ["M9", 76.336, 32.960],
  ["M9", 76.336, 34.560],
  ["M9", 76.336, 36.160],
  ["M9", 76.336, 37.760],
  ["M9", 76.336, 39.360],
  ["M9", 76.336, 40.960],
  ["M9", 76.336, 42.560],
  ["M9", 76.336, 44.160],
  ["M9", 81.712, 31.360],
  ["M9", 81.712, 32.960],
  ["M9", 81.712, 34.560],
  ["M9", 81.712, 36.160],
  ["M9", 81.712, 37.760],
  ["M9", 81.712, 39.360],
  ["M9", 81.712, 40.960],
  ["M9", 81.712, 42.560],
  ["M9", 81.712, 44.160],
  ["M9", 70.960, 71.360],
  ["M9", 70.960, 72.960],
  ["M9", 70.960, 74.560],
  ["M9", 70.960, 76.160],
  ["M9", 70.960, 77.760],
  ["M9", 70.960, 79.360],
  ["M9", 70.960, 80.960],
  ["M9", 70.960, 82.560],
  ["M9", 70.960, 84.160],
  ["M9", 76.336, 71.360],
  ["M9", 76.336, 72.960],
  ["M9", 76.336, 74.560],
  ["M9", 76.336, 76.160],
  ["M9", 76.336, 77.760],
  ["M9", 76.336, 79.360],
  ["M9", 76.336, 80.960],
  ["M9", 76.336, 82.560],
  ["M9", 76.336, 84.160],
  ["M9", 81.712, 71.360],
  ["M9", 81.712, 72.960],
  ["M9", 81.712, 74.560],
  ["M9", 81.712, 76.160],
  ["M9", 81.712, 77.760],
  ["M9", 81.712, 79.360],
  ["M9", 81.712, 80.960],
  ["M9", 81.712, 82.560],
  ["M9", 81.712, 84.160],
  ["M9", 70.960, 111.360],
  ["M9", 70.960, 112.960],
  ["M9", 70.960, 114.560],
  ["M9", 70.960, 116.160],
  ["M9", 70.960, 117.760],
  ["M9", 70.960, 119.360],
  ["M9", 70.960, 120.960],
  ["M9", 70.960, 122.560],
  ["M9", 70.960, 124.160],
  ["M9", 76.336, 111.360],
  ["M9", 76.336, 112.960],
  ["M9", 76.336, 114.560],
  ["M9", 76.336, 116.160],
  ["M9", 76.336, 117.760],
  ["M9", 76.336, 119.360],
  ["M9", 76.336, 120.960],
  ["M9", 76.336, 122.560],
  ["M9", 76.336, 124.160],
  ["M9", 81.712, 111.360],
  ["M9", 81.712, 112.960],
  ["M9", 81.712, 114.560],
  ["M9", 81.712, 116.160],
  ["M9", 81.712, 117.760],
  ["M9", 81.712, 119.360],
  ["M9", 81.712, 120.960],
  ["M9", 81.712, 122.560],
  ["M9", 81.712, 124.160],
  ["M9", 70.960, 151.040],
  ["M9", 70.960, 152.640],
  ["M9", 70.960, 154.240],
  ["M9", 76.336, 151.040],
  ["M9", 76.336, 152.640],
  ["M9", 76.336, 154.240],
  ["M9", 81.712, 151.040],
  ["M9", 81.712, 152.640],
  ["M9", 81.712, 154.240],
  ["M9", 108.592, 1.280],
  ["M9", 108.592, 2.880],
  ["M9", 108.592, 4.480],
  ["M9", 113.968, 1.280],
  ["M9", 113.968, 2.880],
  ["M9", 113.968, 4.480],
  ["M9", 119.344, 1.280],
  ["M9", 119.344, 2.880],
  ["M9", 119.344, 4.480],
  ["M9", 108.592, 31.360],
  ["M9", 108.592, 32.960],
  ["M9", 108.592, 34.560],
  ["M9", 108.592, 36.160],
  ["M9", 108.592, 37.760],
  ["M9", 108.592, 39.360],
  ["M9", 108.592, 40.960],
  ["M9", 108.592, 42.560],
  ["M9", 108.592, 44.160],
  ["M9", 113.968, 31.360],
  ["M9", 113.968, 32.960],
  ["M9", 113.968, 34.560],
  ["M9", 113.968, 36.160],
  ["M9", 113.968, 37.760],
  ["M9", 113.968, 39.360],
  ["M9", 113.968, 40.960],
  ["M9", 113.968, 42.560],
  ["M9", 113.968, 44.160],
  ["M9", 119.344, 31.360],
  ["M9", 119.344, 32.960],
  ["M9", 119.344, 34.560],
  ["M9", 119.344, 36.160],
  ["M9", 119.344, 37.760],
  ["M9", 119.344, 39.360],
  ["M9", 119.344, 40.960],
  ["M9", 119.344, 42.560],
  ["M9", 119.344, 44.160],
  ["M9", 108.592, 71.360],
  ["M9", 108.592, 72.960],
  ["M9", 108.592, 74.560],
  ["M9", 108.592, 76.160],
  ["M9", 108.592, 77.760],
  ["M9", 108.592, 79.360],
  ["M9", 108.592, 80.960],
  ["M9", 108.592, 82.560],
  ["M9", 108.592, 84.160],
  ["M9", 113.968, 71.360],
  ["M9", 113.968, 72.960],
  ["M9", 113.968, 74.560],
  ["M9", 113.968, 76.160],
  ["M9", 113.968, 77.760],
  ["M9", 113.968, 79.360],
  ["M9", 113.968, 80.960],
  ["M9", 113.968, 82.560],
  ["M9", 113.968, 84.160],
  ["M9", 119.344, 71.360],
  ["M9", 119.344, 72.960],
  ["M9", 119.344, 74.560],
  ["M9", 119.344, 76.160],
  ["M9", 119.344, 77.760],
  ["M9", 119.344, 79.360],
  ["M9", 119.344, 80.960],
  ["M9", 119.344, 82.560],
  ["M9", 119.344, 84.160],
  ["M9", 108.592, 111.360],
  ["M9", 108.592, 112.960],
  ["M9", 108.592, 114.560],
  ["M9", 108.592, 116.160],
  ["M9", 108.592, 117.760],
  ["M9", 108.592, 119.360],
  ["M9", 108.592, 120.960],
  ["M9", 108.592, 122.560],
  ["M9", 108.592, 124.160],
  ["M9", 113.968, 111.360],
  ["M9", 113.968, 112.960],
  ["M9", 113.968, 114.560],
  ["M9", 113.968, 116.160],
  ["M9", 113.968, 117.760],
  ["M9", 113.968, 119.360],
  ["M9", 113.968, 120.960],
  ["M9", 113.968, 122.560],
  ["M9", 113.968, 124.160],
  ["M9", 119.344, 111.360],
  ["M9", 119.344, 112.960],
  ["M9", 119.344, 114.560],
  ["M9", 119.344, 116.160],
  ["M9", 119.344, 117.760],
  ["M9", 119.344, 119.360],
  ["M9", 119.344, 120.960],
  ["M9", 119.344, 122.560],
  ["M9", 119.344, 124.160],
  ["M9", 108.592, 151.040],
  ["M9", 108.592, 152.640],
  ["M9", 108.592, 154.240],
  ["M9", 113.968, 151.040],
  ["M9", 113.968, 152.640],
  ["M9", 113.968, 154.240],
  ["M9", 119.344, 151.040],
  ["M9", 119.344, 152.640],
  ["M9", 119.344, 154.240],
  ["M9", 151.600, 1.280],
  ["M9", 151.600, 2.880],
  ["M9", 151.600, 4.480],
  ["M9", 156.976, 1.280],
  ["M9", 156.976, 2.880],
  ["M9", 156.976, 4.480],
  ["M9", 162.352, 1.280],
  ["M9", 162.352, 2.880],
  ["M9", 162.352, 4.480],
  ["M9", 151.600, 31.360],
  ["M9", 151.600, 32.960],
  ["M9", 151.600, 34.560],
  ["M9", 151.600, 36.160],
  ["M9", 151.600, 37.760],
  ["M9", 151.600, 39.360],
  ["M9", 151.600, 40.960],
  ["M9", 151.600, 42.560],
  ["M9", 151.600, 44.160],
  ["M9", 156.976, 31.360],
  ["M9", 156.976, 32.960],
  ["M9", 156.976, 34.560],
  ["M9", 156.976, 36.160],
  ["M9", 156.976, 37.760],
  ["M9", 156.976, 39.360],
  ["M9", 156.976, 40.960],
  ["M9", 156.976, 42.560],
  ["M9", 156.976, 44.160],
  ["M9", 162.352, 31.360],
  ["M9", 162.352, 32.960],
  ["M9", 162.352, 34.560],
  ["M9", 162.352, 36.160],
  ["M9", 162.352, 37.760],
  ["M9", 162.352, 39.360],
  ["M9", 162.352, 40.960],
  ["M9", 162.352, 42.560],
  ["M9", 162.352, 44.160],
  ["M9", 151.600, 71.360],
  ["M9", 151.600, 72.960],
  ["M9", 151.600, 74.560],
  ["M9", 151.600, 76.160],
  ["M9", 151.600, 77.760],
  ["M9", 151.600, 79.360],
  ["M9", 151.600, 80.960],
  ["M9", 151.600, 82.560],
  ["M9", 151.600, 84.160],
  ["M9", 156.976, 71.360],
  ["M9", 156.976, 72.960],
  ["M9", 156.976, 74.560],
  ["M9", 156.976, 76.160],
  ["M9", 156.976, 77.760],
  ["M9", 156.976, 79.360],
  ["M9", 156.976, 80.960],
  ["M9", 156.976, 82.560],
  ["M9", 156.976, 84.160],
  ["M9", 162.352, 71.360],
  ["M9", 162.352, 72.960],
  ["M9", 162.352, 74.560],
  ["M9", 162.352, 76.160],
  ["M9", 162.352, 77.760],
  ["M9", 162.352, 79.360],
  ["M9", 162.352, 80.960],
  ["M9", 162.352, 82.560],
  ["M9", 162.352, 84.160],
  ["M9", 151.600, 111.360],
  ["M9", 151.600, 112.960],
  ["M9", 151.600, 114.560],
  ["M9", 151.600, 116.160],
  ["M9", 151.600, 117.760],
  ["M9", 151.600, 119.360],
  ["M9", 151.600, 120.960],
  ["M9", 151.600, 122.560],
  ["M9", 151.600, 124.160],
  ["M9", 156.976, 111.360],
  ["M9", 156.976, 112.960],
  ["M9", 156.976, 114.560],
  ["M9", 156.976, 116.160],
  ["M9", 156.976, 117.760],
  ["M9", 156.976, 119.360],
  ["M9", 156.976, 120.960],
  ["M9", 156.976, 122.560],
  ["M9", 156.976, 124.160],
  ["M9", 162.352, 111.360],
  ["M9", 162.352, 112.960],
  ["M9", 162.352, 114.560],
  ["M9", 162.352, 116.160],
  ["M9", 162.352, 117.760],
  ["M9", 162.352, 119.360],
  ["M9", 162.352, 120.960],
  ["M9", 162.352, 122.560],
  ["M9", 162.352, 124.160],
  ["M9", 151.600, 151.040],
  ["M9", 151.600, 152.640],
  ["M9", 151.600, 154.240],
  ["M9", 156.976, 151.040],
  ["M9", 156.976, 152.640],
  ["M9", 156.976, 154.240],
  ["M9", 162.352, 151.040],
  ["M9", 162.352, 152.640],
  ["M9", 162.352, 154.240],
  ["M9", 189.232, 1.280],
  ["M9", 189.232, 2.880],
  ["M9", 189.232, 4.480],
  ["M9", 194.608, 1.280],
  ["M9", 194.608, 2.880],
  ["M9", 194.608, 4.480],
  ["M9", 199.984, 1.280],
  ["M9", 199.984, 2.880],
  ["M9", 199.984, 4.480],
  ["M9", 189.232, 31.360],
  ["M9", 189.232, 32.960],
  ["M9", 189.232, 34.560],
  ["M9", 189.232, 36.160],
  ["M9", 189.232, 37.760],
  ["M9", 189.232, 39.360],
  ["M9", 189.232, 40.960],
  ["M9", 189.232, 42.560],
  ["M9", 189.232, 44.160],
  ["M9", 194.608, 31.360],
  ["M9", 194.608, 32.960],
  ["M9", 194.608, 34.560],
  ["M9", 194.608, 36.160],
  ["M9", 194.608, 37.760],
  ["M9", 194.608, 39.360],
  ["M9", 194.608, 40.960],
  ["M9", 194.608, 42.560],
  ["M9", 194.608, 44.160],
  ["M9", 199.984, 31.360],
  ["M9", 199.984, 32.960],
  ["M9", 199.984, 34.560],
  ["M9", 199.984, 36.160],
  ["M9", 199.984, 37.760],
  ["M9", 199.984, 39.360],
  ["M9", 199.984, 40.960],
  ["M9", 199.984, 42.560],
  ["M9", 199.984, 44.160],
  ["M9", 189.232, 71.360],
  ["M9", 189.232, 72.960],
  ["M9", 189.232, 74.560],
  ["M9", 189.232, 76.160],
  ["M9", 189.232, 77.760],
  ["M9", 189.232, 79.360],
  ["M9", 189.232, 80.960],
  ["M9", 189.232, 82.560],
  ["M9", 189.232, 84.160],
  ["M9", 194.608, 71.360],
  ["M9", 194.608, 72.960],
  ["M9", 194.608, 74.560],
  ["M9", 194.608, 76.160],
  ["M9", 194.608, 77.760],
  ["M9", 194.608, 79.360],
  ["M9", 194.608, 80.960],
  ["M9", 194.608, 82.560],
  ["M9", 194.608, 84.160],
  ["M9", 199.984, 71.360],
  ["M9", 199.984, 72.960],
  ["M9", 199.984, 74.560],
  ["M9", 199.984, 76.160],
  ["M9", 199.984, 77.760],
  ["M9", 199.984, 79.360],
  ["M9", 199.984, 80.960],
  ["M9", 199.984, 82.560],
  ["M9", 199.984, 84.160],
  ["M9", 189.232, 111.360],
  ["M9", 189.232, 112.960],
  ["M9", 189.232, 114.560],
  ["M9", 189.232, 116.160],
  ["M9", 189.232, 117.760],
  ["M9", 189.232, 119.360],
  ["M9", 189.232, 120.960],
  ["M9", 189.232, 122.560],
  ["M9", 189.232, 124.160],
  ["M9", 194.608, 111.360],
  ["M9", 194.608, 112.960],
  ["M9", 194.608, 114.560],
  ["M9", 194.608, 116.160],
  ["M9", 194.608, 117.760],
  ["M9", 194.608, 119.360],
  ["M9", 194.608, 120.960],
  ["M9", 194.608, 122.560],
  ["M9", 194.608, 124.160],
  ["M9", 199.984, 111.360],
  ["M9", 199.984, 112.960],
  ["M9", 199.984, 114.560],
  ["M9", 199.984, 116.160],
  ["M9", 199.984, 117.760],
  ["M9", 199.984, 119.360],
  ["M9", 199.984, 120.960],
  ["M9", 199.984, 122.560],
  ["M9", 199.984, 124.160],
  ["M9", 189.232, 151.040],
  ["M9", 189.232, 152.640],
  ["M9", 189.232, 154.240],
  ["M9", 194.608, 151.040],
  ["M9", 194.608, 152.640],
  ["M9", 194.608, 154.240],
  ["M9", 199.984, 151.040],
  ["M9", 199.984, 152.640],
  ["M9", 199.984, 154.240],
  ["M9", 231.668, 0.352],
  ["M9", 231.668, 0.984],
  ["M9", 231.668, 1.616],
  ["M9", 231.668, 2.248],
  ["M9", 231.668, 2.880],
  ["M9", 231.668, 3.512],
  ["M9", 231.668, 4.144],
  ["M9", 231.668, 4.776],
  ["M9", 231.668, 5.408],
  ["M9", 231.668, 30.176],
  ["M9", 231.668, 30.808],
  ["M9", 231.668, 31.440],
  ["M9", 231.668, 32.072],
  ["M9", 231.668, 32.704],
  ["M9", 231.668, 33.336],
  ["M9", 231.668, 33.968],
  ["M9", 231.668, 34.600],
  ["M9", 231.668, 35.232],
  ["M9", 231.668, 35.864],
  ["M9", 231.668, 36.496],
  ["M9", 231.668, 37.128],
  ["M9", 231.668, 37.760],
  ["M9", 231.668, 38.392],
  ["M9", 231.668, 39.024],
  ["M9", 231.668, 39.656],
  ["M9", 231.668, 40.288],
  ["M9", 231.668, 40.920],
  ["M9", 231.668, 41.552],
  ["M9", 231.668, 42.184],
  ["M9", 231.668, 42.816],
  ["M9", 231.668, 43.448],
  ["M9", 231.668, 44.080],
  ["M9", 231.668, 44.712],
  ["M9", 231.668, 45.344],
  ["M9", 231.668, 70.176],
  ["M9", 231.668, 70.808],
  ["M9", 231.668, 71.440],
  ["M9", 231.668, 72.072],
  ["M9", 231.668, 72.704],
  ["M9", 231.668, 73.336],
  ["M9", 231.668, 73.968],
  ["M9", 231.668, 74.600],
  ["M9", 231.668, 75.232],
  ["M9", 231.668, 75.864],
  ["M9", 231.668, 76.496],
  ["M9", 231.668, 77.128],
  ["M9", 231.668, 77.760],
  ["M9", 231.668, 78.392],
  ["M9", 231.668, 79.024],
  ["M9", 231.668, 79.656],
  ["M9", 231.668, 80.288],
  ["M9", 231.668, 80.920],
  ["M9", 231.668, 81.552],
  ["M9", 231.668, 82.184],
  ["M9", 231.668, 82.816],
  ["M9", 231.668, 83.448],
  ["M9", 231.668, 84.080],
  ["M9", 231.668, 84.712],
  ["M9", 231.668, 85.344],
  ["M9", 231.668, 110.176],
  ["M9", 231.668, 110.808],
  ["M9", 231.668, 111.440],
  ["M9", 231.668, 112.072],
  ["M9", 231.668, 112.704],
  ["M9", 231.668, 113.336],
  ["M9", 231.668, 113.968],
  ["M9", 231.668, 114.600],
  ["M9", 231.668, 115.232],
  ["M9", 231.668, 115.864],
  ["M9", 231.668, 116.496],
  ["M9", 231.668, 117.128],
  ["M9", 231.668, 117.760],
  ["M9", 231.668, 118.392],
  ["M9", 231.668, 119.024],
  ["M9", 231.668, 119.656],
  ["M9", 231.668, 120.288],
  ["M9", 231.668, 120.920],
  ["M9", 231.668, 121.552],
  ["M9", 231.668, 122.184],
  ["M9", 231.668, 122.816],
  ["M9", 231.668, 123.448],
  ["M9", 231.668, 124.080],
  ["M9", 231.668, 124.712],
  ["M9", 231.668, 125.344],
  ["M9", 231.668, 150.112],
  ["M9", 231.668, 150.744],
  ["M9", 231.668, 151.376],
  ["M9", 231.668, 152.008],
  ["M9", 231.668, 152.640],
  ["M9", 231.668, 153.272],
  ["M9", 231.668, 153.904],
  ["M9", 231.668, 154.536],
  ["M9", 231.668, 155.168],
]
sources.VSS = [
  ["M9", 9.136, 11.360],
  ["M9", 9.136, 12.960],
  ["M9", 9.136, 14.560],
  ["M9", 9.136, 16.160],
  ["M9", 9.136, 17.760],
  ["M9", 9.136, 19.360],
  ["M9", 9.136, 20.960],
  ["M9", 9.136, 22.560],
  ["M9", 9.136, 24.160],
  ["M9", 14.512, 11.360],
  ["M9", 14.512, 12.960],
  ["M9", 14.512, 14.560],
  ["M9", 14.512, 16.160],
  ["M9", 14.512, 17.760],
  ["M9", 14.512, 19.360],
  ["M9", 14.512, 20.960],
  ["M9", 14.512, 22.560],
  ["M9", 14.512, 24.160],
  ["M9", 19.888, 11.360],
  ["M9", 19.888, 12.960],
  ["M9", 19.888, 14.560],
  ["M9", 19.888, 16.160],
  ["M9", 19.888, 17.760],
  ["M9", 19.888, 19.360],
  ["M9", 19.888, 20.960],
  ["M9", 19.888, 22.560],
  ["M9", 19.888, 24.160],
  ["M9", 9.136, 51.360],
  ["M9", 9.136, 52.960],
  ["M9", 9.136, 54.560],
  ["M9", 9.136, 56.160],
  ["M9", 9.136, 57.760],
  ["M9", 9.136, 59.360],
  ["M9", 9.136, 60.960],
  ["M9", 9.136, 62.560],
  ["M9", 9.136, 64.160],
  ["M9", 14.512, 51.360],
  ["M9", 14.512, 52.960],
  ["M9", 14.512, 54.560],
  ["M9", 14.512, 56.160],
  ["M9", 14.512, 57.760],
  ["M9", 14.512, 59.360],
  ["M9", 14.512, 60.960],
  ["M9", 14.512, 62.560],
  ["M9", 14.512, 64.160],
  ["M9", 19.888, 51.360],
  ["M9", 19.888, 52.960],
  ["M9", 19.888, 54.560],
  ["M9", 19.888, 56.160],
  ["M9", 19.888, 57.760],
  ["M9", 19.888, 59.360],
  ["M9", 19.888, 60.960],
  ["M9", 19.888, 62.560],
  ["M9", 19.888, 64.160],
  ["M9", 9.136, 91.360],
  ["M9", 9.136, 92.960],
  ["M9", 9.136, 94.560],
  ["M9", 9.136, 96.160],
  ["M9", 9.136, 97.760],
  ["M9", 9.136, 99.360],
  ["M9", 9.136, 100.960],
  ["M9", 9.136, 102.560],
  ["M9", 9.136, 104.160],
  ["M9", 14.512, 91.360],
  ["M9", 14.512, 92.960],
  ["M9", 14.512, 94.560],
  ["M9", 14.512, 96.160],
  ["M9", 14.512, 97.760],
  ["M9", 14.512, 99.360],
  ["M9", 14.512, 100.960],
  ["M9", 14.512, 102.560],
  ["M9", 14.512, 104.160],
  ["M9", 19.888, 91.360],
  ["M9", 19.888, 92.960],
  ["M9", 19.888, 94.560],
  ["M9", 19.888, 96.160],
  ["M9", 19.888, 97.760],
  ["M9", 19.888, 99.360],
  ["M9", 19.888, 100.960],
  ["M9", 19.888, 102.560],
  ["M9", 19.888, 104.160],
  ["M9", 9.136, 131.360],
  ["M9", 9.136, 132.960],
  ["M9", 9.136, 134.560],
  ["M9", 9.136, 136.160],
  ["M9", 9.136, 137.760],
  ["M9", 9.136, 139.360],
  ["M9", 9.136, 140.960],
  ["M9", 9.136, 142.560],
  ["M9", 9.136, 144.160],
  ["M9", 14.512, 131.360],
  ["M9", 14.512, 132.960],
  ["M9", 14.512, 134.560],
  ["M9", 14.512, 136.160],
  ["M9", 14.512, 137.760],
  ["M9", 14.512, 139.360],
  ["M9", 14.512, 140.960],
  ["M9", 14.512, 142.560],
  ["M9", 14.512, 144.160],
  ["M9", 19.888, 131.360],
  ["M9", 19.888, 132.960],
  ["M9", 19.888, 134.560],
  ["M9", 19.888, 136.160],
  ["M9", 19.888, 137.760],
  ["M9", 19.888, 139.360],
  ["M9", 19.888, 140.960],
  ["M9", 19.888, 142.560],
  ["M9", 19.888, 144.160],
  ["M9", 52.144, 11.360],
  ["M9", 52.144, 12.960],
  ["M9", 52.144, 14.560],
  ["M9", 52.144, 16.160],
  ["M9", 52.144, 17.760],
  ["M9", 52.144, 19.360],
  ["M9", 52.144, 20.960],
  ["M9", 52.144, 22.560],
  ["M9", 52.144, 24.160],
  ["M9", 57.520, 11.360],
  ["M9", 57.520, 12.960],
  ["M9", 57.520, 14.560],
  ["M9", 57.520, 16.160],
  ["M9", 57.520, 17.760],
  ["M9", 57.520, 19.360],
  ["M9", 57.520, 20.960],
  ["M9", 57.520, 22.560],
  ["M9", 57.520, 24.160],
  ["M9", 62.896, 11.360],
  ["M9", 62.896, 12.960],
  ["M9", 62.896, 14.560],
  ["M9", 62.896, 16.160],
  ["M9", 62.896, 17.760],
  ["M9", 62.896, 19.360],
  ["M9", 62.896, 20.960],
  ["M9", 62.896, 22.560],
  ["M9", 62.896, 24.160],
  ["M9", 52.144, 51.360],
  ["M9", 52.144, 52.960],
  ["M9", 52.144, 54.560],
  ["M9", 52.144, 56.160],
  ["M9", 52.144, 57.760],
  ["M9", 52.144, 59.360],
  ["M9", 52.144, 60.960],
  ["M9", 52.144, 62.560],
  ["M9", 52.144, 64.160],
  ["M9", 57.520, 51.360],
  ["M9", 57.520, 52.960],
  ["M9", 57.520, 54.560],
  ["M9", 57.520, 56.160],
  ["M9", 57.520, 57.760],
  ["M9", 57.520, 59.360],
  ["M9", 57.520, 60.960],
  ["M9", 57.520, 62.560],
  ["M9", 57.520, 64.160],
  ["M9", 62.896, 51.360],
  ["M9", 62.896, 52.960],
  ["M9", 62.896, 54.560],
  ["M9", 62.896, 56.160],
  ["M9", 62.896, 57.760],
  ["M9", 62.896, 59.360],
  ["M9", 62.896, 60.960],
  ["M9", 62.896, 62.560],
  ["M9", 62.896, 64.160],
  ["M9", 52.144, 91.360],
  ["M9", 52.144, 92.960],
  ["M9", 52.144, 94.560],
  ["M9", 52.144, 96.160],
  ["M9", 52.144, 97.760],
  ["M9", 52.144, 99.360],
  ["M9", 52.144, 100.960],
  ["M9", 52.144, 102.560],
  ["M9", 52.144, 104.160],
  ["M9", 57.520, 91.360],
  ["M9", 57.520, 92.960],
  ["M9", 57.520, 94.560],
  ["M9", 57.520, 96.160],
  ["M9", 57.520, 97.760],
  ["M9", 57.520, 99.360],
  ["M9", 57.520, 100.960],
  ["M9", 57.520, 102.560],
  ["M9", 57.520, 104.160],
  ["M9", 62.896, 91.360],
  ["M9", 62.896, 92.960],
  ["M9", 62.896, 94.560],
  ["M9", 62.896, 96.160],
  ["M9", 62.896, 97.760],
  ["M9", 62.896, 99.360],
  ["M9", 62.896, 100.960],
  ["M9", 62.896, 102.560],
  ["M9", 62.896, 104.160],
  ["M9", 52.144, 131.360],
  ["M9", 52.144, 132.960],
  ["M9", 52.144, 134.560],
  ["M9", 52.144, 136.160],
  ["M9", 52.144, 137.760],
  ["M9", 52.144, 139.360],
  ["M9", 52.144, 140.960],
  ["M9", 52.144, 142.560],
  ["M9", 52.144, 144.160],
  ["M9", 57.520, 131.360],
  ["M9", 57.520, 132.960],
  ["M9", 57.520, 134.560],
  ["M9", 57.520, 136.160],
  ["M9", 57.520, 137.760],
  ["M9", 57.520, 139.360],
  ["M9", 57.520, 140.960],
  ["M9", 57.520, 142.560],
  ["M9", 57.520, 144.160],
  ["M9", 62.896, 131.360],
  ["M9", 62.896, 132.960],
  ["M9", 62.896, 134.560],
  ["M9", 62.896, 136.160],
  ["M9", 62.896, 137.760],
  ["M9", 62.896, 139.360],
  ["M9", 62.896, 140.960],
  ["M9", 62.896, 142.560],
  ["M9", 62.896, 144.160],
  ["M9", 89.776, 11.360],
  ["M9", 89.776, 12.960],
  ["M9", 89.776, 14.560],
  ["M9", 89.776, 16.160],
  ["M9", 89.776, 17.760],
  ["M9", 89.776, 19.360],
  ["M9", 89.776, 20.960],
  ["M9", 89.776, 22.560],
  ["M9", 89.776, 24.160],
  ["M9", 95.152, 11.360],
  ["M9", 95.152, 12.960],
  ["M9", 95.152, 14.560],
  ["M9", 95.152, 16.160],
  ["M9", 95.152, 17.760],
  ["M9", 95.152, 19.360],
  ["M9", 95.152, 20.960],
  ["M9", 95.152, 22.560],
  ["M9", 95.152, 24.160],
  ["M9", 100.528, 11.360],
  ["M9", 100.528, 12.960],
  ["M9", 100.528, 14.560],
  ["M9", 100.528, 16.160],
  ["M9", 100.528, 17.760],
  ["M9", 100.528, 19.360],
  ["M9", 100.528, 20.960],
  ["M9", 100.528, 22.560],
  ["M9", 100.528, 24.160],
  ["M9", 89.776, 51.360],
  ["M9", 89.776, 52.960],
  ["M9", 89.776, 54.560],
  ["M9", 89.776, 56.160],
  ["M9", 89.776, 57.760],
  ["M9", 89.776, 59.360],
  ["M9", 89.776, 60.960],
  ["M9", 89.776, 62.560],
  ["M9", 89.776, 64.160],
  ["M9", 95.152, 51.360],
  ["M9", 95.152, 52.960],
  ["M9", 95.152, 54.560],
  ["M9", 95.152, 56.160],
  ["M9", 95.152, 57.760],
  ["M9", 95.152, 59.360],
  ["M9", 95.152, 60.960],
  ["M9", 95.152, 62.560],
  ["M9", 95.152, 64.160],
  ["M9", 100.528, 51.360],
  ["M9", 100.528, 52.960],
  ["M9", 100.528, 54.560],
  ["M9", 100.528, 56.160],
  ["M9", 100.528, 57.760],
  ["M9", 100.528, 59.360],
  ["M9", 100.528, 60.960],
  ["M9", 100.528, 62.560],
  ["M9", 100.528, 64.160],
  ["M9", 89.776, 91.360],
  ["M9", 89.776, 92.960],
  ["M9", 89.776, 94.560],
  ["M9", 89.776, 96.160],
  ["M9", 89.776, 97.760],
  ["M9", 89.776, 99.360],
  ["M9", 89.776, 100.960],
  ["M9", 89.776, 102.560],
  ["M9", 89.776, 104.160],
  ["M9", 95.152, 91.360],
  ["M9", 95.152, 92.960],
  ["M9", 95.152, 94.560],
  ["M9", 95.152, 96.160],
  ["M9", 95.152, 97.760],
  ["M9", 95.152, 99.360],
  ["M9", 95.152, 100.960],
  ["M9", 95.152, 102.560],
  ["M9", 95.152, 104.160],
  ["M9", 100.528, 91.360],
  ["M9", 100.528, 92.960],
  ["M9", 100.528, 94.560],
  ["M9", 100.528, 96.160],
  ["M9", 100.528, 97.760],
  ["M9", 100.528, 99.360],
  ["M9", 100.528, 100.960],
  ["M9", 100.528, 102.560],
  ["M9", 100.528, 104.160],
  ["M9", 89.776, 131.360],
  ["M9", 89.776, 132.960],
  ["M9", 89.776, 134.560],
  ["M9", 89.776, 136.160],
  ["M9", 89.776, 137.760],
  ["M9", 89.776, 139.360],
  ["M9", 89.776, 140.960],
  ["M9", 89.776, 142.560],
  ["M9", 89.776, 144.160],
  ["M9", 95.152, 131.360],
  ["M9", 95.152, 132.960],
  ["M9", 95.152, 134.560],
  ["M9", 95.152, 136.160],
  ["M9", 95.152, 137.760],
  ["M9", 95.152, 139.360],
  ["M9", 95.152, 140.960],
  ["M9", 95.152, 142.560],
  ["M9", 95.152, 144.160],
  ["M9", 100.528, 131.360],
  ["M9", 100.528, 132.960],
  ["M9", 100.528, 134.560],
  ["M9", 100.528, 136.160],
  ["M9", 100.528, 137.760],
  ["M9", 100.528, 139.360],
  ["M9", 100.528, 140.960],
  ["M9", 100.528, 142.560],
  ["M9", 100.528, 144.160],
  ["M9", 132.784, 11.360],
  ["M9", 132.784, 12.960],
  ["M9", 132.784, 14.560],
  ["M9", 132.784, 16.160],
  ["M9", 132.784, 17.760],
  ["M9", 132.784, 19.360],
  ["M9", 132.784, 20.960],
  ["M9", 132.784, 22.560],
  ["M9", 132.784, 24.160],
  ["M9", 138.160, 11.360],
  ["M9", 138.160, 12.960],
  ["M9", 138.160, 14.560],
  ["M9", 138.160, 16.160],
  ["M9", 138.160, 17.760],
  ["M9", 138.160, 19.360],
  ["M9", 138.160, 20.960],
  ["M9", 138.160, 22.560],
  ["M9", 138.160, 24.160],
  ["M9", 143.536, 11.360],
  ["M9", 143.536, 12.960],
  ["M9", 143.536, 14.560],
  ["M9", 143.536, 16.160],
  ["M9", 143.536, 17.760],
  ["M9", 143.536, 19.360],
  ["M9", 143.536, 20.960],
  ["M9", 143.536, 22.560],
  ["M9", 143.536, 24.160],
  ["M9", 132.784, 51.360],
  ["M9", 132.784, 52.960],
  ["M9", 132.784, 54.560],
  ["M9", 132.784, 56.160],
  ["M9", 132.784, 57.760],
  ["M9", 132.784, 59.360],
  ["M9", 132.784, 60.960],
  ["M9", 132.784, 62.560],
  ["M9", 132.784, 64.160],
  ["M9", 138.160, 51.360],
  ["M9", 138.160, 52.960],
  ["M9", 138.160, 54.560],
  ["M9", 138.160, 56.160],
  ["M9", 138.160, 57.760],
  ["M9", 138.160, 59.360],
  ["M9", 138.160, 60.960],
  ["M9", 138.160, 62.560],
  ["M9", 138.160, 64.160],
  ["M9", 143.536, 51.360],
  ["M9", 143.536, 52.960],
  ["M9", 143.536, 54.560],
  ["M9", 143.536, 56.160],
  ["M9", 143.536, 57.760],
  ["M9", 143.536, 59.360],
  ["M9", 143.536, 60.960],
  ["M9", 143.536, 62.560],
  ["M9", 143.536, 64.160],
  ["M9", 132.784, 91.360],
  ["M9", 132.784, 92.960],
  ["M9", 132.784, 94.560],
  ["M9", 132.784, 96.160],
  ["M9", 132.784, 97.760],
  ["M9", 132.784, 99.360],
  ["M9", 132.784, 100.960],
  ["M9", 132.784, 102.560],
  ["M9", 132.784, 104.160],
  ["M9", 138.160, 91.360],
  ["M9", 138.160, 92.960],
  ["M9", 138.160, 94.560],
  ["M9", 138.160, 96.160],
  ["M9", 138.160, 97.760],
  ["M9", 138.160, 99.360],
  ["M9", 138.160, 100.960],
  ["M9", 138.160, 102.560],
  ["M9", 138.160, 104.160],
  ["M9", 143.536, 91.360],
  ["M9", 143.536, 92.960],
  ["M9", 143.536, 94.560],
  ["M9", 143.536, 96.160],
  ["M9", 143.536, 97.760],
  ["M9", 143.536, 99.360],
  ["M9", 143.536, 100.960],
  ["M9", 143.536, 102.560],
  ["M9", 143.536, 104.160],
  ["M9", 132.784, 131.360],
  ["M9", 132.784, 132.960],
  ["M9", 132.784, 134.560],
  ["M9", 132.784, 136.160],
  ["M9", 132.784, 137.760],
  ["M9", 132.784, 139.360],
  ["M9", 132.784, 140.960],
  ["M9", 132.784, 142.560],
  ["M9", 132.784, 144.160],
  ["M9", 138.160, 131.360],
  ["M9", 138.160, 132.960],
  ["M9", 138.160, 134.560],
  ["M9", 138.160, 136.160],
  ["M9", 138.160, 137.760],
  ["M9", 138.160, 139.360],
  ["M9", 138.160, 140.960],
  ["M9", 138.160, 142.560],
  ["M9", 138.160, 144.160],
  ["M9", 143.536, 131.360],
  ["M9", 143.536, 132.960],
  ["M9", 143.536, 134.560],
  ["M9", 143.536, 136.160],
  ["M9", 143.536, 137.760],
  ["M9", 143.536, 139.360],
  ["M9", 143.536, 140.960],
  ["M9", 143.536, 142.560],
  ["M9", 143.536, 144.160],
  ["M9", 170.416, 11.360],
  ["M9", 170.416, 12.960],
  ["M9", 170.416, 14.560],
  ["M9", 170.416, 16.160],
  ["M9", 170.416, 17.760],
  ["M9", 170.416, 19.360],
  ["M9", 170.416, 20.960],
  ["M9", 170.416, 22.560],
  ["M9", 170.416, 24.160],
  ["M9", 175.792, 11.360],
  ["M9", 175.792, 12.960],
  ["M9", 175.792, 14.560],
  ["M9", 175.792, 16.160],
  ["M9", 175.792, 17.760],
  ["M9", 175.792, 19.360],
  ["M9", 175.792, 20.960],
  ["M9", 175.792, 22.560],
  ["M9", 175.792, 24.160],
  ["M9", 181.168, 11.360],
  ["M9", 181.168, 12.960],
  ["M9", 181.168, 14.560],
  ["M9", 181.168, 16.160],
  ["M9", 181.168, 17.760],
  ["M9", 181.168, 19.360],
  ["M9", 181.168, 20.960],
  ["M9", 181.168, 22.560],
  ["M9", 181.168, 24.160],
  ["M9", 170.416, 51.360],
  ["M9", 170.416, 52.960],
  ["M9", 170.416, 54.560],
  ["M9", 170.416, 56.160],
  ["M9", 170.416, 57.760],
  ["M9", 170.416, 59.360],
  ["M9", 170.416, 60.960],
  ["M9", 170.416, 62.560],
  ["M9", 170.416, 64.160],
  ["M9", 175.792, 51.360],
  ["M9", 175.792, 52.960],
  ["M9", 175.792, 54.560],
  ["M9", 175.792, 56.160],
  ["M9", 175.792, 57.760],
  ["M9", 175.792, 59.360],
  ["M9", 175.792, 60.960],
  ["M9", 175.792, 62.560],
  ["M9", 175.792, 64.160],
  ["M9", 181.168, 51.360],
  ["M9", 181.168, 52.960],
  ["M9", 181.168, 54.560],
  ["M9", 181.168, 56.160],
  ["M9", 181.168, 57.760],
  ["M9", 181.168, 59.360],
  ["M9", 181.168, 60.960],
  ["M9", 181.168, 62.560],
  ["M9", 181.168, 64.160],
  ["M9", 170.416, 91.360],
  ["M9", 170.416, 92.960],
  ["M9", 170.416, 94.560],
  ["M9", 170.416, 96.160],
  ["M9", 170.416, 97.760],
  ["M9", 170.416, 99.360],
  ["M9", 170.416, 100.960],
  ["M9", 170.416, 102.560],
  ["M9", 170.416, 104.160],
  ["M9", 175.792, 91.360],
  ["M9", 175.792, 92.960],
  ["M9", 175.792, 94.560],
  ["M9", 175.792, 96.160],
  ["M9", 175.792, 97.760],
  ["M9", 175.792, 99.360],
  ["M9", 175.792, 100.960],
  ["M9", 175.792, 102.560],
  ["M9", 175.792, 104.160],
  ["M9", 181.168, 91.360],
  ["M9", 181.168, 92.960],
  ["M9", 181.168, 94.560],
  ["M9", 181.168, 96.160],
  ["M9", 181.168, 97.760],
  ["M9", 181.168, 99.360],
  ["M9", 181.168, 100.960],
  ["M9", 181.168, 102.560],
  ["M9", 181.168, 104.160],
  ["M9", 170.416, 131.360],
  ["M9", 170.416, 132.960],
  ["M9", 170.416, 134.560],
  ["M9", 170.416, 136.160],
  ["M9", 170.416, 137.760],
  ["M9", 170.416, 139.360],
  ["M9", 170.416, 140.960],
  ["M9", 170.416, 142.560],
  ["M9", 170.416, 144.160],
  ["M9", 175.792, 131.360],
  ["M9", 175.792, 132.960],
  ["M9", 175.792, 134.560],
  ["M9", 175.792, 136.160],
  ["M9", 175.792, 137.760],
  ["M9", 175.792, 139.360],
  ["M9", 175.792, 140.960],
  ["M9", 175.792, 142.560],
  ["M9", 175.792, 144.160],
  ["M9", 181.168, 131.360],
  ["M9", 181.168, 132.960],
  ["M9", 181.168, 134.560],
  ["M9", 181.168, 136.160],
  ["M9", 181.168, 137.760],
  ["M9", 181.168, 139.360],
  ["M9", 181.168, 140.960],
  ["M9", 181.168, 142.560],
  ["M9", 181.168, 144.160],
  ["M9", 208.048, 11.360],
  ["M9", 208.048, 12.960],
  ["M9", 208.048, 14.560],
  ["M9", 208.048, 16.160],
  ["M9", 208.048, 17.760],
  ["M9", 208.048, 19.360],
  ["M9", 208.048, 20.960],
  ["M9", 208.048, 22.560],
  ["M9", 208.048, 24.160],
  ["M9", 213.424, 11.360],
  ["M9", 213.424, 12.960],
  ["M9", 213.424, 14.560],
  ["M9", 213.424, 16.160],
  ["M9", 213.424, 17.760],
  ["M9", 213.424, 19.360],
  ["M9", 213.424, 20.960],
  ["M9", 213.424, 22.560],
  ["M9", 213.424, 24.160],
  ["M9", 218.800, 11.360],
  ["M9", 218.800, 12.960],
  ["M9", 218.800, 14.560],
  ["M9", 218.800, 16.160],
  ["M9", 218.800, 17.760],
  ["M9", 218.800, 19.360],
  ["M9", 218.800, 20.960],
  ["M9", 218.800, 22.560],
  ["M9", 218.800, 24.160],
  ["M9", 208.048, 51.360],
  ["M9", 208.048, 52.960],
  ["M9", 208.048, 54.560],
  ["M9", 208.048, 56.160],
  ["M9", 208.048, 57.760],
  ["M9", 208.048, 59.360],
  ["M9", 208.048, 60.960],
  ["M9", 208.048, 62.560],
  ["M9", 208.048, 64.160],
  ["M9", 213.424, 51.360],
  ["M9", 213.424, 52.960],
  ["M9", 213.424, 54.560],
  ["M9", 213.424, 56.160],
  ["M9", 213.424, 57.760],
  ["M9", 213.424, 59.360],
  ["M9", 213.424, 60.960],
  ["M9", 213.424, 62.560],
  ["M9", 213.424, 64.160],
  ["M9", 218.800, 51.360],
  ["M9", 218.800, 52.960],
  ["M9", 218.800, 54.560],
  ["M9", 218.800, 56.160],
  ["M9", 218.800, 57.760],
  ["M9", 218.800, 59.360],
  ["M9", 218.800, 60.960],
  ["M9", 218.800, 62.560],
  ["M9", 218.800, 64.160],
  ["M9", 208.048, 91.360],
  ["M9", 208.048, 92.960],
  ["M9", 208.048, 94.560],
  ["M9", 208.048, 96.160],
  ["M9", 208.048, 97.760],
  ["M9", 208.048, 99.360],
  ["M9", 208.048, 100.960],
  ["M9", 208.048, 102.560],
  ["M9", 208.048, 104.160],
  ["M9", 213.424, 91.360],
  ["M9", 213.424, 92.960],
  ["M9", 213.424, 94.560],
  ["M9", 213.424, 96.160],
  ["M9", 213.424, 97.760],
  ["M9", 213.424, 99.360],
  ["M9", 213.424, 100.960],
  ["M9", 213.424, 102.560],
  ["M9", 213.424, 104.160],
  ["M9", 218.800, 91.360],
  ["M9", 218.800, 92.960],
  ["M9", 218.800, 94.560],
  ["M9", 218.800, 96.160],
  ["M9", 218.800, 97.760],
  ["M9", 218.800, 99.360],
  ["M9", 218.800, 100.960],
  ["M9", 218.800, 102.560],
  ["M9", 218.800, 104.160],
  ["M9", 208.048, 131.360],
  ["M9", 208.048, 132.960],
  ["M9", 208.048, 134.560],
  ["M9", 208.048, 136.160],
  ["M9", 208.048, 137.760],
  ["M9", 208.048, 139.360],
  ["M9", 208.048, 140.960],
  ["M9", 208.048, 142.560],
  ["M9", 208.048, 144.160],
  ["M9", 213.424, 131.360],
  ["M9", 213.424, 132.960],
  ["M9", 213.424, 134.560],
  ["M9", 213.424, 136.160],
  ["M9", 213.424, 137.760],
  ["M9", 213.424, 139.360],
  ["M9", 213.424, 140.960],
  ["M9", 213.424, 142.560],
  ["M9", 213.424, 144.160],
  ["M9", 218.800, 131.360],
  ["M9", 218.800, 132.960],
  ["M9", 218.800, 134.560],
  ["M9", 218.800, 136.160],
  ["M9", 218.800, 137.760],
  ["M9", 218.800, 139.360],
  ["M9", 218.800, 140.960],
  ["M9", 218.800, 142.560],
  ["M9", 218.800, 144.160],
]
