include = "signoff/srstx.limits.toml"
design = "lp/design.json"

[vars]
build = "build"

# Release 1.5: release 1.3 with each SRAM macro clocked only when it is
# accessed, a new layout in its own build folder
[files]
synth = "$build/lp/synth/srstx.v"
def = "$build/lp/layout/final.def"
gds = "$build/lp/layout/final.gds"

# Release 1.5 drops into 1.2's place: the pins, their order and the
# outline stay those of 1.2's final layout, and everything inside is new.
[frozen]
start = "$build/layout/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.5 takes release 1.2's place in the chip with the same abstract"

# Targets of 1.5 against 1.3's (run r20)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 40.0

# 1.3's qualifier mutants, planted in 1.5's own copy of the sources
[[fault]]
patch = "lp/faults/rsrp_condition_removed.patch"
fails = "bench"

[[fault]]
patch = "lp/faults/id_condition_removed.patch"
fails = "bench"

[[fault]]
patch = "lp/faults/id_limit_1007.patch"
fails = "bench"

[[fault]]
patch = "lp/faults/rsrp_code_2047.patch"
fails = "bench"

# Faults of the macro clock gates
[[fault]]
patch = "lp/faults/macro_gate_early.patch"
fails = "bench"

[[fault]]
patch = "lp/faults/macro_gate_other_bank.patch"
fails = "bench"

[[fault]]
patch = "lp/faults/read_data_late.patch"
fails = "bench"

# Faults of the reset masks and of the slot count
[[fault]]
patch = "lp/faults/ready_unmasked.patch"
fails = "bench"

[[fault]]
patch = "lp/faults/meas_ready_unmasked.patch"
fails = "bench"

[[fault]]
patch = "lp/faults/slots_16_bits.patch"
fails = "bench"

[[fault]]
patch = "lp/faults/age_wraps.patch"
fails = "bench"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/srstx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srstx_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/srstx_capture.sdc"]

[[mode]]
name = "atspeed"
sdc = ["constraints/srstx_atspeed.sdc"]

# SRAM macros, with models of our own
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains in the layout, and the RTL ties scan_out low"

# Report bits that carry no field
[[allow]]
what = "unread_input"
names = ["meas_data[20]", "meas_data[21]", "meas_data[22]", "meas_data[23]",
  "meas_data[24]", "meas_data[25]", "meas_data[26]", "meas_data[27]", "meas_data[28]",
  "meas_data[29]", "meas_data[30]", "meas_data[31]", "meas_data[44]", "meas_data[45]",
  "meas_data[46]", "meas_data[47]", "meas_data[58]", "meas_data[59]"]
reason = "the measurement report has no field in bits 31:20, 47:44 and 59:58 (SRSTX interface, section Measurement reports)"

# Start bins are multiples of 16
[[allow]]
what = "constant_output"
names = ["ifft_start_bin[0]", "ifft_start_bin[1]", "ifft_start_bin[2]", "ifft_start_bin[3]"]
reason = "ifft_start_bin of a beat is 16 times a block number, so its low four bits are always 0 (SRSTX interface, section Sizes)"

# Crossings between clk_core and clk_meas, searched in every mode. Shift
# only moves the chains, which stay in one domain. In both capture modes the
# bypass takes each domain's synchronized reset out of its own side, so only
# the clear of the other side's FIFO still crosses. The reset pins are timed
# inputs of both clocks in capture and held high at speed.
[[crossing]]
scheme = "synchroniser"
from = ["u_meas.write_gray_q*", "u_meas.read_gray_q*"]
reason = "Gray-coded FIFO pointers, one bit changes a clock, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_meas.g_entry*"]
reason = "FIFO words, written two core edges before the synchronized write pointer shows them to the read side"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_meas_n"]
modes = ["func"]
reason = "reset pins from outside, each into the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from = ["u_meas_reset_sync.synced*", "u_core_reset_sync.synced*", "u_meas.u_meas_reset_sync.q*"]
modes = ["func", "capture", "atspeed"]
reason = "each domain's synchronized reset, into a two-flop synchronizer of the other clock that clears that side of the FIFO"

# Supply from the chip's bumps: 16 um pads on a checkerboard, about 52 um
# apart for each rail, each feeding the M9 straps of its own net that lie
# under it (VDD straps at x = 3.51 + 5.4k um, VSS at 6.21 + 5.4k um).
[power]
sources.VDD = [
  ["M9", 8.91, 23.04], ["M9", 14.31, 23.04], ["M9", 19.71, 23.04], ["M9", 62.91, 23.04],
  ["M9", 68.31, 23.04], ["M9", 111.51, 23.04], ["M9", 116.91, 23.04], ["M9", 122.31, 23.04],
  ["M9", 165.51, 23.04], ["M9", 170.91, 23.04], ["M9", 35.91, 69.12], ["M9", 41.31, 69.12],
  ["M9", 84.51, 69.12], ["M9", 89.91, 69.12], ["M9", 95.31, 69.12], ["M9", 138.51, 69.12],
  ["M9", 143.91, 69.12], ["M9", 149.31, 69.12], ["M9", 192.51, 69.12], ["M9", 197.91, 69.12],
  ["M9", 8.91, 115.20], ["M9", 14.31, 115.20], ["M9", 19.71, 115.20], ["M9", 62.91, 115.20],
  ["M9", 68.31, 115.20], ["M9", 111.51, 115.20], ["M9", 116.91, 115.20], ["M9", 122.31, 115.20],
  ["M9", 165.51, 115.20], ["M9", 170.91, 115.20]
]
sources.VSS = [
  ["M9", 33.21, 23.04], ["M9", 38.61, 23.04], ["M9", 44.01, 23.04], ["M9", 87.21, 23.04],
  ["M9", 92.61, 23.04], ["M9", 135.81, 23.04], ["M9", 141.21, 23.04], ["M9", 146.61, 23.04],
  ["M9", 189.81, 23.04], ["M9", 195.21, 23.04], ["M9", 200.61, 23.04], ["M9", 6.21, 69.12],
  ["M9", 11.61, 69.12], ["M9", 17.01, 69.12], ["M9", 60.21, 69.12], ["M9", 65.61, 69.12],
  ["M9", 71.01, 69.12], ["M9", 114.21, 69.12], ["M9", 119.61, 69.12], ["M9", 162.81, 69.12],
  ["M9", 168.21, 69.12], ["M9", 173.61, 69.12], ["M9", 33.21, 115.20], ["M9", 38.61, 115.20],
  ["M9", 44.01, 115.20], ["M9", 87.21, 115.20], ["M9", 92.61, 115.20], ["M9", 135.81, 115.20],
  ["M9", 141.21, 115.20], ["M9", 146.61, 115.20], ["M9", 189.81, 115.20], ["M9", 195.21, 115.20],
  ["M9", 200.61, 115.20]
]

# Hand-off views of 1.5, against the ones just built
[[rebuilt]]
committed = "lp/views/srstx.lef"
built = "$build/lp/views/srstx.lef"

[[rebuilt]]
committed = "lp/views/srstx_SS.lib"
built = "$build/lp/views/srstx_SS.lib"

[[rebuilt]]
committed = "lp/views/srstx_FF.lib"
built = "$build/lp/views/srstx_FF.lib"

[[rebuilt]]
committed = "lp/views/srstx_capture_SS.lib"
built = "$build/lp/views/srstx_capture_SS.lib"

[[rebuilt]]
committed = "lp/views/srstx_capture_FF.lib"
built = "$build/lp/views/srstx_capture_FF.lib"

[[rebuilt]]
committed = "lp/views/srstx_func.sdc"
built = "$build/lp/views/srstx_func.sdc"

[[rebuilt]]
committed = "lp/views/srstx_shift.sdc"
built = "$build/lp/views/srstx_shift.sdc"

[[rebuilt]]
committed = "lp/views/srstx_capture.sdc"
built = "$build/lp/views/srstx_capture.sdc"

[[rebuilt]]
committed = "lp/views/srstx_atspeed.sdc"
built = "$build/lp/views/srstx_atspeed.sdc"

[[rebuilt]]
committed = "lp/views/srstx_scan.tsv"
built = "$build/lp/views/srstx_scan.tsv"

[[rebuilt]]
committed = "lp/views/srstx_spares.tsv"
built = "$build/lp/views/srstx_spares.tsv"

[[rebuilt]]
committed = "lp/views/srstx.v"
built = "$build/lp/views/srstx.v"
