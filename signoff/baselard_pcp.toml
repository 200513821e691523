include = "signoff/baselard_pcp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/3_place.odb"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/baselard_pcp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baselard_pcp_shift.sdc"]

# SRAM, with the run-time LEF that carries gate areas for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Standby acknowledge, sampled by the chip's clock controller on clk_core
[[timing.port]]
name = "stby_ack"
modes = ["func"]
output_ns = [0.0, 6.0]

# Scan shift ports, half a test clock period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Scan is inserted after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched in the flow"
