# Golden-template defect comparator, top level (gtc_top): the specification's limits.
# The four lanes are the hardened partition gtc_lane, with limits of their own.
kind = "block"
kit = "sky130hd"
cells = 16000                       # the top level's own logic: first planned at 15,000 cells, 7,660 at its first synthesis; a ceiling at about twice that

[limits]
ir_drop_pct = 2                     # static IR drop per rail: the top level's share of 3%, the lane holding 1%

[timing]
max_delay_ns = 13.333               # a crossing between pclk and clk, or an asynchronous input, within one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333                  # 75 MHz at ss, 1.60 V, 100 C, with OCV
uncertainty_ns = [0.05, 0.4]        # hold, setup

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 40.0                    # APB, 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz on every clock
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["pix_*"]                    # west: pixel stream, 32-bit valid/ready with row and frame markers
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["fsr_*", "fsw_*"]           # west: frame-store link, 160-bit read and 128-bit write channels (65% of the period)
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = ["dr_*"]                     # east: defect records, 64-bit valid/ready
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["apb_*"]                    # south: APB, 32-bit, on pclk
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]                        # every other port in functional mode (scan and test pins, resets): half the core period
modes = ["func"]
input_ns = [0.0, 6.667]
output_ns = [0.0, 6.667]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = ["*"]                        # scan shift: every port against the 40 ns shift clock
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[routing]
top_layer = "met5"                  # met1 to met5; met5 is shared with the power straps
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }   # 6 mW per SRAM for the power and IR analysis

[[goal]]
figure = "bench_pixels_per_cycle"   # 'FIGURE pixels_per_cycle' of the workload run: four pixels a cycle (300 Mpixel/s)
min = 3.99

[[goal]]
figure = "bench_round_trip_cycles"  # 'FIGURE round_trip_cycles': template read to writeback landing, worst lane
max = 14

[[goal]]
figure = "die_area_um2"             # the 2:1 outline at 44% utilization, frozen with the RTL: 3,471.16 x 1,735.36 um
min = 5963000
max = 6084000
