# ===========================================================================
# gtc_top_base_3.toml  Sign-off configuration of release 3.0's top
# ===========================================================================

include = "signoff/gtc_top_base_3.limits.toml"
design  = "base_3/gtc_top.json"

# The top is read flat with its lanes and SRAMs, about 57,000 cells, so
# every tool gets twice its usual time.
patience = 2

[files]
synth = "build/base_3/gtc_top/synth/gtc_top.v"
def   = "build/base_3/gtc_top/8_eco.def"
gds   = "build/base_3/gtc_top/views/gtc_top.gds"

# Release 3.0 is a drop-in for release 2.0's top: its die, ports, pins
# and their order are held to 2.0's routed top. Its lane row, placement,
# clock tree and netlist are new.
[frozen]
start = "build/base_2/gtc_top/8_eco.def"
keep  = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc  = ["constraints/base_3/gtc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/base_3/gtc_top_shift.sdc"]

# The lane of release 3.0, with its own sign-off run for the levels check
# and the lane power drawn here
[[macro]]
name   = "gtc_lane"
lef    = "build/base_3/gtc_lane/views/gtc_lane.lef"
gds    = "build/base_3/gtc_lane/views/gtc_lane.gds"
lib    = { slow = "build/base_3/gtc_lane/views/gtc_lane_ss_100C_1v60.lib", typical = "build/base_3/gtc_lane/views/gtc_lane_tt_025C_1v80.lib", fast = "build/base_3/gtc_lane/views/gtc_lane_ff_n40C_1v95.lib" }
report = "build/signoff/gtc_lane_base_3/report.json"

# The layout was made with a run-time copy of the SRAM's LEF, which adds
# a gate area to every input and blocks met4 over the array.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/base_3/gtc_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds  = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"

# The SRAM's Liberty limits these inputs to a 0.04 ns transition, which no
# cell of the kit drives at the slow corner.
[[timing.macro_pin]]
name   = ["*.u_macro/addr0[*]", "*.u_macro/addr1[*]", "*.u_macro/wmask0[*]"]
reason = "the SRAM's 0.04 ns limit on its address and mask inputs is met by no sky130_fd_sc_hd driver at ss; the constraints hold these pins to the design limit of 1.0 ns"

# scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL declares the scan ports with the top's own outputs tied low; chains are stitched by location after global placement"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.request", "u_config_sync.acknowledge", "u_status_sync.request", "u_status_sync.acknowledge"]
reason = "four-phase handshake between pclk and clk: the request and the acknowledge each pass a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.held_word", "u_status_sync.held_word"]
reason = "held word: its launch gate stays closed from the request until the acknowledge returns, and the capture gate opens on the synchronized request; presetn alone clears the request and can reopen the gate while clk still captures the word, which releases 2.2 and 3.1 mend"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each domain that it clears; test_mode is low in function"

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
    "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
    "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
    "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "address bits 1:0 are ignored, and no register field reaches above bit 9 of the write data (interface, section 2)"

# ---------------------------------------------------------------------------
# Supply
# ---------------------------------------------------------------------------

# The top is fed only at the ends of its met5 straps on the west and east
# edges of the die, one point at each end.
[power]
sources.VPWR = [
    ["met5", 2.76, 46.84], ["met5", 2.76, 102.04], ["met5", 2.76, 157.24], ["met5", 2.76, 212.44],
    ["met5", 2.76, 267.64], ["met5", 2.76, 322.84], ["met5", 2.76, 378.04], ["met5", 2.76, 433.24],
    ["met5", 2.76, 488.44], ["met5", 2.76, 543.64], ["met5", 2.76, 598.84], ["met5", 2.76, 654.04],
    ["met5", 2.76, 709.24], ["met5", 2.76, 764.44], ["met5", 2.76, 819.64], ["met5", 2.76, 874.84],
    ["met5", 2.76, 930.04], ["met5", 2.76, 985.24], ["met5", 2.76, 1040.44], ["met5", 2.76, 1095.64],
    ["met5", 2.76, 1150.84], ["met5", 2.76, 1206.04], ["met5", 2.76, 1261.24], ["met5", 2.76, 1316.44],
    ["met5", 2.76, 1371.64], ["met5", 2.76, 1426.84], ["met5", 2.76, 1482.04], ["met5", 2.76, 1537.24],
    ["met5", 2.76, 1592.44], ["met5", 2.76, 1647.64], ["met5", 2.76, 1702.84], ["met5", 3468.40, 46.84],
    ["met5", 3468.40, 102.04], ["met5", 3468.40, 157.24], ["met5", 3468.40, 212.44], ["met5", 3468.40, 267.64],
    ["met5", 3468.40, 322.84], ["met5", 3468.40, 378.04], ["met5", 3468.40, 433.24], ["met5", 3468.40, 488.44],
    ["met5", 3468.40, 543.64], ["met5", 3468.40, 598.84], ["met5", 3468.40, 654.04], ["met5", 3468.40, 709.24],
    ["met5", 3468.40, 764.44], ["met5", 3468.40, 819.64], ["met5", 3468.40, 874.84], ["met5", 3468.40, 930.04],
    ["met5", 3468.40, 985.24], ["met5", 3468.40, 1040.44], ["met5", 3468.40, 1095.64], ["met5", 3468.40, 1150.84],
    ["met5", 3468.40, 1206.04], ["met5", 3468.40, 1261.24], ["met5", 3468.40, 1316.44], ["met5", 3468.40, 1371.64],
    ["met5", 3468.40, 1426.84], ["met5", 3468.40, 1482.04], ["met5", 3468.40, 1537.24], ["met5", 3468.40, 1592.44],
    ["met5", 3468.40, 1647.64], ["met5", 3468.40, 1702.84],
]
sources.VGND = [
    ["met5", 2.76, 19.24], ["met5", 2.76, 74.44], ["met5", 2.76, 129.64], ["met5", 2.76, 184.84],
    ["met5", 2.76, 240.04], ["met5", 2.76, 295.24], ["met5", 2.76, 350.44], ["met5", 2.76, 405.64],
    ["met5", 2.76, 460.84], ["met5", 2.76, 516.04], ["met5", 2.76, 571.24], ["met5", 2.76, 626.44],
    ["met5", 2.76, 681.64], ["met5", 2.76, 736.84], ["met5", 2.76, 792.04], ["met5", 2.76, 847.24],
    ["met5", 2.76, 902.44], ["met5", 2.76, 957.64], ["met5", 2.76, 1012.84], ["met5", 2.76, 1068.04],
    ["met5", 2.76, 1123.24], ["met5", 2.76, 1178.44], ["met5", 2.76, 1233.64], ["met5", 2.76, 1288.84],
    ["met5", 2.76, 1344.04], ["met5", 2.76, 1399.24], ["met5", 2.76, 1454.44], ["met5", 2.76, 1509.64],
    ["met5", 2.76, 1564.84], ["met5", 2.76, 1620.04], ["met5", 2.76, 1675.24], ["met5", 3468.40, 19.24],
    ["met5", 3468.40, 74.44], ["met5", 3468.40, 129.64], ["met5", 3468.40, 184.84], ["met5", 3468.40, 240.04],
    ["met5", 3468.40, 295.24], ["met5", 3468.40, 350.44], ["met5", 3468.40, 405.64], ["met5", 3468.40, 460.84],
    ["met5", 3468.40, 516.04], ["met5", 3468.40, 571.24], ["met5", 3468.40, 626.44], ["met5", 3468.40, 681.64],
    ["met5", 3468.40, 736.84], ["met5", 3468.40, 792.04], ["met5", 3468.40, 847.24], ["met5", 3468.40, 902.44],
    ["met5", 3468.40, 957.64], ["met5", 3468.40, 1012.84], ["met5", 3468.40, 1068.04], ["met5", 3468.40, 1123.24],
    ["met5", 3468.40, 1178.44], ["met5", 3468.40, 1233.64], ["met5", 3468.40, 1288.84], ["met5", 3468.40, 1344.04],
    ["met5", 3468.40, 1399.24], ["met5", 3468.40, 1454.44], ["met5", 3468.40, 1509.64], ["met5", 3468.40, 1564.84],
    ["met5", 3468.40, 1620.04], ["met5", 3468.40, 1675.24],
]
