# Saskatoon-RQE sign-off limits, from the block's requirements
kind = "block"
kit = "asap7"

# ceiling at twice the 85,000-cell estimate
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis loads for the macros
[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeram7_64x28 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

# main clock, 1.45 GHz at SS with OCV
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.021]

# register-port clock, 250 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# symbol and request links, precode block abutting on the west
[[timing.port]]
name = ["sym_*", "req_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
load_ff = 2

# repair output, packetizer across a channel on the east
[[timing.port]]
name = "rep_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
load_ff = 10

# register port on the south, 1.8 ns of the reg_clk period each way
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_err"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
load_ff = 4

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# sustained repair throughput on the mixed-degree workload
[[goal]]
figure = "bench_repair_gbps"
min = 247.0

# request at the west pins to first word at the east pins, eight or fewer neighbors, no contention
[[goal]]
figure = "bench_first_word_cycles"
max = 40

# outline fixed at RTL freeze: 355.32 x 177.66 um, 63% starting utilization, twice as wide as tall
[[goal]]
figure = "die_area_um2"
min = 63125.0
max = 63127.5

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001
