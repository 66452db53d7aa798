# Carronade-TA sign-off configuration
include = "signoff/carronade_ta.limits.toml"
design = "design.json"

# 85,000 cells and 14 macros flat: each tool gets three times its usual time
patience = 3

[files]
synth = "build/carronade_ta/results/asap7/carronade_ta/base/1_2_yosys.v"
odb = "build/carronade_ta/results/asap7/carronade_ta/base/6_final.odb"
gds = "build/carronade_ta/results/asap7/carronade_ta/base/6_final.gds"

# Functional mode, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/carronade_ta_func.sdc"]

# Scan shift, scan_en left free and timed against scan_clk
[[mode]]
name = "shift"
sdc = ["constraints/carronade_ta_shift.sdc"]

# The kit ships an empty stub of this macro
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Reset pin into reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and reaches only the first stage of reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the same reset synchroniser serves scan shift, which has no reset bypass"

# Scan chains stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after global placement"

# Reserved port bits
[[allow]]
what = "unread_input"
names = ["in_data[7]", "in_data[8]", "in_data[9]", "in_data[10]", "in_data[11]", "in_data[12]", "in_data[13]", "in_data[14]", "in_data[15]"]
reason = "bits 15 to 7 are reserved in both kinds of intake word, and the block ignores them"

[[allow]]
what = "constant_output"
names = ["op_inst[0]", "op_inst[1]", "op_inst[2]", "op_inst[3]", "op_inst[4]", "op_inst[5]", "op_inst[6]", "op_inst[7]", "op_inst[8]", "op_inst[9]", "op_inst[10]", "op_source[1]"]
reason = "op_inst bits 10 to 0 are reserved and op_source has only sources 0 and 1, so the interface holds these bits at zero"
