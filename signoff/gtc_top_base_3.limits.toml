# Golden-template defect comparator, top level of the 83.33 MHz grade (release 3.0): the specification's limits.
# The four lanes are the hardened partition of the same grade, with limits of their own.
kind = "block"
kit = "sky130hd"
cells = 16000                       # 7,833 in release 2.0's synthesis; a ceiling at about twice that

[limits]
ir_drop_pct = 2                     # static IR drop per rail: the top level's share of 3%, the lane holding 1%

[timing]
max_delay_ns = 12.0                 # a crossing between pclk and clk, or an asynchronous input, within one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.0                    # 83.33 MHz at ss, 1.60 V, 100 C, with OCV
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
name = ["pix_*"]                    # west: pixel stream; the chip's routes and the external delays in ns are the 75 MHz grade's
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["fsr_*", "fsw_*"]           # west: frame-store link; the controller's ECC check and its route across the die take 8.7 ns at any clock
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
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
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
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.67 }  # 6 mW per SRAM at 75 MHz, scaled with the clock

[[goal]]
figure = "bench_pixels_per_cycle"   # 'FIGURE pixels_per_cycle' of the workload run: four pixels a cycle (333 Mpixel/s)
min = 3.99

[[goal]]
figure = "bench_round_trip_cycles"  # 'FIGURE round_trip_cycles': template read to writeback landing, worst lane
max = 14

[[goal]]
figure = "die_area_um2"             # release 2.0's die, kept for a drop-in: 3,471.16 x 1,735.36 um
min = 5963000
max = 6084000
