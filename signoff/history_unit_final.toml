include = "signoff/history_unit.limits.toml"
name = "history_unit-$variant"
design = "eco/final/design.json"
# about 64,000 placed cells and twelve macros: every tool gets three times its default time-out
patience = 3
# the base's pins, outline and supply straps above the signal layers stay as they are
[frozen]
start = "build/flow/results/asap7/history_unit/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the final revision is built in the base revision's outline, with its pins and power grid"
[vars]
variant = "final"
[files]
synth = "build/flow/results/asap7/history_unit/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/history_unit/$variant/6_final.odb"
gds = "build/flow/results/asap7/history_unit/$variant/6_final.gds"
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
# netlist structure
[[allow]]
what = "unread_input"
names = ["writeback_tag[8]", "writeback_tag[17]", "writeback_tag[26]", "writeback_tag[35]"]
reason = "a writeback names a slot in the window, which its index alone identifies, so the wrap bit of each writeback tag is not read"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["node.mode_request", "node.snapshot_request", "node.mode_acknowledge", "node.snapshot_acknowledge", "node.mode_ready"]
reason = "four-phase handshake levels between the ring node and the core side, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["node.mode_word"]
to = ["node.counter_clear", "node.counter_enable", "node.retire_limit", "node.inject_mask"]
reason = "the mode word is held stable from before the request rises until the acknowledge falls; the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["node.snapshot_holding"]
to = ["node.snapshot_buffer"]
reason = "the holding register is written only before the acknowledge rises and is not reset; the ring side copies it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["core_reset.stage"]
reason = "the core reset pin is asserted asynchronously and passes its own three-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["ring_reset.stage"]
reason = "the ring reset pin is asserted asynchronously and passes its own three-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_reset.stage[2]"]
reason = "the synchronized core reset tells the ring side that the core domain is in reset, through a two-flop synchronizer on ring_clk"

# error report crossings of the final revision
[[crossing]]
scheme = "synchroniser"
from = ["report.report_request", "report.machine_check_copy", "node.report_acknowledge", "node.error_flag"]
reason = "four-phase handshake of the error report and the machine check and error flag levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["report.report_holding"]
to = ["node.live_count", "node.live_first"]
reason = "the holding register is written only while the request is low and held until the acknowledge falls; the ring side adds it to the live log on the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_reset.stage[2]"]
reason = "the ring node's synchronized reset also resets the error report on the core clock, through its own three-flop synchronizer"

# bump pads on M9, written by scripts/bump_sites.py from the placed database
[power]
sources.VDD = [["M9", 5.652, 8.5], ["M9", 5.652, 12.5], ["M9", 5.652, 16.5], ["M9", 10.852, 8.5], ["M9", 10.852, 12.5], ["M9", 10.852, 16.5], ["M9", 5.652, 58.5], ["M9", 5.652, 62.5], ["M9", 5.652, 66.5], ["M9", 10.852, 58.5], ["M9", 10.852, 62.5], ["M9", 10.852, 66.5], ["M9", 5.652, 108.5], ["M9", 5.652, 112.5], ["M9", 5.652, 116.5], ["M9", 10.852, 108.5], ["M9", 10.852, 112.5], ["M9", 10.852, 116.5], ["M9", 5.652, 158.5], ["M9", 5.652, 162.5], ["M9", 5.652, 166.5], ["M9", 10.852, 158.5], ["M9", 10.852, 162.5], ["M9", 10.852, 166.5], ["M9", 52.452, 8.5], ["M9", 52.452, 12.5], ["M9", 52.452, 16.5], ["M9", 57.652, 8.5], ["M9", 57.652, 12.5], ["M9", 57.652, 16.5], ["M9", 52.452, 58.5], ["M9", 52.452, 62.5], ["M9", 52.452, 66.5], ["M9", 57.652, 58.5], ["M9", 57.652, 62.5], ["M9", 57.652, 66.5], ["M9", 52.452, 108.5], ["M9", 52.452, 112.5], ["M9", 52.452, 116.5], ["M9", 57.652, 108.5], ["M9", 57.652, 112.5], ["M9", 57.652, 116.5], ["M9", 52.452, 158.5], ["M9", 52.452, 162.5], ["M9", 52.452, 166.5], ["M9", 57.652, 158.5], ["M9", 57.652, 162.5], ["M9", 57.652, 166.5], ["M9", 99.252, 8.5], ["M9", 99.252, 12.5], ["M9", 99.252, 16.5], ["M9", 104.452, 8.5], ["M9", 104.452, 12.5], ["M9", 104.452, 16.5], ["M9", 109.652, 8.5], ["M9", 109.652, 12.5], ["M9", 109.652, 16.5], ["M9", 99.252, 58.5], ["M9", 99.252, 62.5], ["M9", 99.252, 66.5], ["M9", 104.452, 58.5], ["M9", 104.452, 62.5], ["M9", 104.452, 66.5], ["M9", 109.652, 58.5], ["M9", 109.652, 62.5], ["M9", 109.652, 66.5], ["M9", 99.252, 108.5], ["M9", 99.252, 112.5], ["M9", 99.252, 116.5], ["M9", 104.452, 108.5], ["M9", 104.452, 112.5], ["M9", 104.452, 116.5], ["M9", 109.652, 108.5], ["M9", 109.652, 112.5], ["M9", 109.652, 116.5], ["M9", 99.252, 158.5], ["M9", 99.252, 162.5], ["M9", 99.252, 166.5], ["M9", 104.452, 158.5], ["M9", 104.452, 162.5], ["M9", 104.452, 166.5], ["M9", 109.652, 158.5], ["M9", 109.652, 162.5], ["M9", 109.652, 166.5]]
sources.VSS = [["M9", 29.052, 33.5], ["M9", 29.052, 37.5], ["M9", 29.052, 41.5], ["M9", 34.252, 33.5], ["M9", 34.252, 37.5], ["M9", 34.252, 41.5], ["M9", 29.052, 83.5], ["M9", 29.052, 87.5], ["M9", 29.052, 91.5], ["M9", 34.252, 83.5], ["M9", 34.252, 87.5], ["M9", 34.252, 91.5], ["M9", 29.052, 133.5], ["M9", 29.052, 137.5], ["M9", 29.052, 141.5], ["M9", 34.252, 133.5], ["M9", 34.252, 137.5], ["M9", 34.252, 141.5], ["M9", 29.052, 183.5], ["M9", 29.052, 187.5], ["M9", 29.052, 191.5], ["M9", 34.252, 183.5], ["M9", 34.252, 187.5], ["M9", 34.252, 191.5], ["M9", 75.852, 33.5], ["M9", 75.852, 37.5], ["M9", 75.852, 41.5], ["M9", 81.052, 33.5], ["M9", 81.052, 37.5], ["M9", 81.052, 41.5], ["M9", 75.852, 83.5], ["M9", 75.852, 87.5], ["M9", 75.852, 91.5], ["M9", 81.052, 83.5], ["M9", 81.052, 87.5], ["M9", 81.052, 91.5], ["M9", 75.852, 133.5], ["M9", 75.852, 137.5], ["M9", 75.852, 141.5], ["M9", 81.052, 133.5], ["M9", 81.052, 137.5], ["M9", 81.052, 141.5], ["M9", 75.852, 183.5], ["M9", 75.852, 187.5], ["M9", 75.852, 191.5], ["M9", 81.052, 183.5], ["M9", 81.052, 187.5], ["M9", 81.052, 191.5]]
