# Release 1.4: release 1.3 with the output stall flag, STATUS bit 22, as a
# metal-only ECO on layout L2. All but the design, the files, the power
# window, the frozen table and the goals is as in the release 1.3
# configuration.
include = "signoff/rqe_top.limits.toml"
design = "eco2/design.json"

[files]
synth = "build/eco2/synth/rqe_top.synth.v"
def = "build/eco2/flow/rqe_top.final.def"
gds = "build/eco2/flow/rqe_top.final.gds"

# Kit SRAMs: LEF, Liberty and the corrected kit model come from the PDK
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The kit ships an empty stub for this one, so we give our own model
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# The kit model has other ports than the LEF and Liberty
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan ports get 30% of their chain's clock period outside, in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 30]
output_pct = [0, 30]

# The tester's share of the shift period on every other port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Supply bumps
# The chip feeds each rail through bumps on a 50 um pitch, in rows 50 um
# apart with VDD and VSS alternating 25 um apart along each row. The array is
# centred on the die, so each band of logic has a row of its own and a VSS
# column runs along each side edge. Each point is an M9 strap of the bump's
# net under its 16 um pad.
[power]
# The workload run's steady traffic, from the first repair word at the east
# pins to the last request accepted at the west pins (run record power 01)
from_ns = 29406.082
to_ns = 33280.143
sources.VDD = [
    ["M9", 23.664, 13.83], ["M9", 29.04, 13.83], ["M9", 34.416, 13.83], ["M9", 72.048, 13.83],
    ["M9", 77.424, 13.83], ["M9", 82.8, 13.83], ["M9", 120.432, 13.83], ["M9", 125.808, 13.83],
    ["M9", 131.184, 13.83], ["M9", 174.192, 13.83], ["M9", 179.568, 13.83], ["M9", 184.944, 13.83],
    ["M9", 222.576, 13.83], ["M9", 227.952, 13.83], ["M9", 233.328, 13.83], ["M9", 270.96, 13.83],
    ["M9", 276.336, 13.83], ["M9", 281.712, 13.83], ["M9", 324.72, 13.83], ["M9", 330.096, 13.83],
    ["M9", 335.472, 13.83], ["M9", 23.664, 63.83], ["M9", 29.04, 63.83], ["M9", 34.416, 63.83],
    ["M9", 72.048, 63.83], ["M9", 77.424, 63.83], ["M9", 82.8, 63.83], ["M9", 120.432, 63.83],
    ["M9", 125.808, 63.83], ["M9", 131.184, 63.83], ["M9", 174.192, 63.83], ["M9", 179.568, 63.83],
    ["M9", 184.944, 63.83], ["M9", 222.576, 63.83], ["M9", 227.952, 63.83], ["M9", 233.328, 63.83],
    ["M9", 270.96, 63.83], ["M9", 276.336, 63.83], ["M9", 281.712, 63.83], ["M9", 324.72, 63.83],
    ["M9", 330.096, 63.83], ["M9", 335.472, 63.83], ["M9", 23.664, 113.83], ["M9", 29.04, 113.83],
    ["M9", 34.416, 113.83], ["M9", 72.048, 113.83], ["M9", 77.424, 113.83], ["M9", 82.8, 113.83],
    ["M9", 120.432, 113.83], ["M9", 125.808, 113.83], ["M9", 131.184, 113.83],
    ["M9", 174.192, 113.83], ["M9", 179.568, 113.83], ["M9", 184.944, 113.83],
    ["M9", 222.576, 113.83], ["M9", 227.952, 113.83], ["M9", 233.328, 113.83],
    ["M9", 270.96, 113.83], ["M9", 276.336, 113.83], ["M9", 281.712, 113.83],
    ["M9", 324.72, 113.83], ["M9", 330.096, 113.83], ["M9", 335.472, 113.83],
    ["M9", 23.664, 163.83], ["M9", 29.04, 163.83], ["M9", 34.416, 163.83], ["M9", 72.048, 163.83],
    ["M9", 77.424, 163.83], ["M9", 82.8, 163.83], ["M9", 120.432, 163.83], ["M9", 125.808, 163.83],
    ["M9", 131.184, 163.83], ["M9", 174.192, 163.83], ["M9", 179.568, 163.83],
    ["M9", 184.944, 163.83], ["M9", 222.576, 163.83], ["M9", 227.952, 163.83],
    ["M9", 233.328, 163.83], ["M9", 270.96, 163.83], ["M9", 276.336, 163.83],
    ["M9", 281.712, 163.83], ["M9", 324.72, 163.83], ["M9", 330.096, 163.83],
    ["M9", 335.472, 163.83]]
sources.VSS = [
    ["M9", 4.848, 13.83], ["M9", 10.224, 13.83], ["M9", 47.856, 13.83], ["M9", 53.232, 13.83],
    ["M9", 58.608, 13.83], ["M9", 96.24, 13.83], ["M9", 101.616, 13.83], ["M9", 106.992, 13.83],
    ["M9", 150.0, 13.83], ["M9", 155.376, 13.83], ["M9", 198.384, 13.83], ["M9", 203.76, 13.83],
    ["M9", 209.136, 13.83], ["M9", 246.768, 13.83], ["M9", 252.144, 13.83], ["M9", 257.52, 13.83],
    ["M9", 295.152, 13.83], ["M9", 300.528, 13.83], ["M9", 305.904, 13.83], ["M9", 348.912, 13.83],
    ["M9", 4.848, 63.83], ["M9", 10.224, 63.83], ["M9", 47.856, 63.83], ["M9", 53.232, 63.83],
    ["M9", 58.608, 63.83], ["M9", 96.24, 63.83], ["M9", 101.616, 63.83], ["M9", 106.992, 63.83],
    ["M9", 150.0, 63.83], ["M9", 155.376, 63.83], ["M9", 198.384, 63.83], ["M9", 203.76, 63.83],
    ["M9", 209.136, 63.83], ["M9", 246.768, 63.83], ["M9", 252.144, 63.83], ["M9", 257.52, 63.83],
    ["M9", 295.152, 63.83], ["M9", 300.528, 63.83], ["M9", 305.904, 63.83], ["M9", 348.912, 63.83],
    ["M9", 4.848, 113.83], ["M9", 10.224, 113.83], ["M9", 47.856, 113.83], ["M9", 53.232, 113.83],
    ["M9", 58.608, 113.83], ["M9", 96.24, 113.83], ["M9", 101.616, 113.83],
    ["M9", 106.992, 113.83], ["M9", 150.0, 113.83], ["M9", 155.376, 113.83],
    ["M9", 198.384, 113.83], ["M9", 203.76, 113.83], ["M9", 209.136, 113.83],
    ["M9", 246.768, 113.83], ["M9", 252.144, 113.83], ["M9", 257.52, 113.83],
    ["M9", 295.152, 113.83], ["M9", 300.528, 113.83], ["M9", 305.904, 113.83],
    ["M9", 348.912, 113.83], ["M9", 4.848, 163.83], ["M9", 10.224, 163.83], ["M9", 47.856, 163.83],
    ["M9", 53.232, 163.83], ["M9", 58.608, 163.83], ["M9", 96.24, 163.83], ["M9", 101.616, 163.83],
    ["M9", 106.992, 163.83], ["M9", 150.0, 163.83], ["M9", 155.376, 163.83],
    ["M9", 198.384, 163.83], ["M9", 203.76, 163.83], ["M9", 209.136, 163.83],
    ["M9", 246.768, 163.83], ["M9", 252.144, 163.83], ["M9", 257.52, 163.83],
    ["M9", 295.152, 163.83], ["M9", 300.528, 163.83], ["M9", 305.904, 163.83],
    ["M9", 348.912, 163.83]]

[[mode]]
name = "func"
sdc = ["constraints/grade/rqe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqe_top_shift.sdc"]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in the clk and the reg_clk domain"

# No entry for the shift mode: once the chains are stitched, sign-off only
# shifts them in that mode and searches no crossing there. test_mode, which
# takes each reset straight from its pin, is held at 0 in func.

# Register port handshake, one request and one acknowledge level
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_request$*", "u_regs.cross_ack$*"]
to = ["u_regs.u_request_sync.first_stage*", "u_regs.u_ack_sync.first_stage*"]
reason = "four-phase level handshake between reg_clk and clk through rqe_sync"

# Its payload and response, still while the request or acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_op*", "u_regs.cross_we*", "u_regs.cross_index*", "u_regs.cross_wdata*",
        "u_regs.cross_buf*", "u_regs.cross_k*", "u_regs.cross_j*", "u_regs.cross_w*",
        "u_regs.cross_p*", "u_regs.response_*"]
reason = "taken over only once the synchronized request or acknowledge is seen, and held until the handshake ends"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; scan_out is tied low in the RTL"

# Frozen against release 1.3: only wiring changes, on M1 to M5
[frozen]
start = "build/lp/flow/rqe_top.final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = """release 1.4 is a metal-only ECO on release 1.3's routed database: every cell, its place, the fill \
and the clock tree stay, the spare cells take the new logic, and the chip's reserved tracks, the trunks' \
upper layer and the power grid keep their wiring."""

# Release 1.4's own goals: release 1.3's period and throughput, and power and
# IR in the traffic window no worse than release 1.3's in the same window
# (238.035 mW and 2.286%, run record power 01) by 0.5 mW and 0.02 points, with
# IR at most 2.5% so that the chip keeps half a percent on each rail
[[goal]]
figure = "period_ns"
max = 0.6451

[[goal]]
figure = "bench_repair_gbps"
min = 264.5

[[goal]]
figure = "power_mw"
max = 238.535

[[goal]]
figure = "ir_drop_pct"
max = 2.306
