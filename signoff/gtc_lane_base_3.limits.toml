# Golden-template defect comparator, lane partition of the 83.33 MHz grade (release 3.0): the specification's limits.
# One netlist, hardened once and placed four times. Its port budgets follow the bus plan and are the project's.
kind = "block"
kit = "sky130hd"
cells = 19200                       # 9,593 at N_OFF = 15 in release 2.0's synthesis; a ceiling at about twice that

[limits]
ir_drop_pct = 1                     # static IR drop per rail: the lane's share of 3%, the top holding 2%

[timing]
max_delay_ns = 12.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.0                    # 83.33 MHz at ss, 1.60 V, 100 C, with OCV
uncertainty_ns = [0.05, 0.4]        # hold, setup

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.4]

[routing]
top_layer = "met4"                  # the partition owns met1 to met4
top_supply_layer = "met4"

[[goal]]
figure = "die_area_um2"             # the near-square outline at 50% utilization, frozen with the RTL: 472.88 x 473.28 um
min = 221600
max = 226000
