include = "signoff/baselard_pcp.limits.toml"
design = "design.json"

# Each tool gets three times its usual time at this size
patience = 3

# The timing ECO's database by default; -D stage=6_2_route judges the routed design before it
[vars]
stage = "7_eco"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/baselard_pcp_func.sdc", "constraints/baselard_pcp_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baselard_pcp_shift.sdc"]

# SRAM, with the run-time LEF that carries gate areas for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# SRAM inputs
# The SRAM's typical view limits the slew at its inputs to 0.04 ns, which no cell of the kit meets
# on a wire of any length, so these pins are held to the design's 1 ns limit from the SDC.
[[timing.macro_pin]]
name = ["*/u_mem/addr0*", "*/u_mem/addr1*", "*/u_mem/din0*", "*/u_mem/wmask0*", "*/u_mem/csb0", "*/u_mem/csb1", "*/u_mem/web0"]
reason = "the kit's SRAM view gives its inputs a 0.04 ns slew limit that no standard cell meets; the SDC's 1 ns limit applies there"

# The clk_cfg divider flop, clocked apart from the other registers
# It is clocked from the clk_core trunk, ahead of every leaf, so that clk_cfg reaches its registers
# within 4.0 ns of clk_core's pin (the specification, Clock trees). In the shift mode it is a
# link of a scan chain and so a port register, 3.3 ns ahead of their mean at ss; its shift paths are
# timed for setup and hold like every other.
[[timing.offset]]
name = ["u_clock_divider/div_q*"]
reason = "the clk_cfg divider flop is clocked from the clk_core trunk ahead of every leaf by design, so that clk_cfg reaches its registers within 4.0 ns of clk_core's pin; it is a port register only in the shift mode, as a link of a scan chain whose setup and hold are timed"

# Standby acknowledge, sampled by the chip's clock controller on clk_core
[[timing.port]]
name = "stby_ack"
modes = ["func"]
output_ns = [0.0, 6.0]

# Scan ports in the functional mode, held by the chip and given stby_ack's half-period budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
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

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain passes between clock domains through a lockup latch that holds the bit for half a test clock"

# AXI4-Lite bits that the register map leaves fixed
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "every register and table word is 32 bits wide and word-aligned, so the byte offset is ignored"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["stby_req", "rx_lock"]
reason = "outside pins that the specification calls asynchronous, each through a two-flop synchronizer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_standby.rx_hold"]
modes = ["func"]
reason = "the chip reset and the lock-loss reset assert asynchronously and release through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins follow rst_n directly, which the tester holds inactive while it shifts"

# Scan chain ends
[[crossing]]
scheme = "other"
from = ["u_output_fifo.*"]
to = ["scan_out[7]"]
reason = "the last chain ends on a clk_tx flop of the output FIFO's read side that the stitch picks by place (the write pointer's synchronizer at commit abd529c, the read pointer's bit 0 once the screens changed), since the stitch keeps first stages off chain ends; scan_out, which the functional mode budgets on clk_core, is ignored by the chip outside test"

[[crossing]]
scheme = "other"
from = ["u_input_fifo.storage"]
to = ["scan_out[0]"]
reason = "the first chain ends on a clk_rx word of the input FIFO that the stitch picks by place (storage[29][59] on the placement of commit 0c1dc08, where the FIFO holds 32 pairs); scan_out, which the functional mode budgets on clk_core, is ignored by the chip outside test"

# FIFO pointers and handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.ovf_toggle", "u_input_fifo.rd_gray", "u_input_fifo.wr_gray", "u_input_fifo.rd_bin[5]", "u_input_fifo.wr_bin[5]", "u_output_fifo.flush_req", "u_output_fifo.flush_ack", "u_output_fifo.rd_gray", "u_output_fifo.wr_gray", "u_output_fifo.rd_bin[5]", "u_output_fifo.wr_bin[5]"]
reason = "Gray-coded FIFO pointers and toggles, each bit through a two-flop synchronizer; synthesis merges each pointer's top Gray bit with the equal top bit of its binary count"

# FIFO words and the flush range
[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.storage", "u_output_fifo.storage", "u_output_fifo.flush_bin", "u_output_fifo.start_bin"]
reason = "FIFO words are read only after the synchronized write pointer has passed them, and the flush range is held stable until the synchronized flush toggle announces it"

# Deliberate faults
# Each patch is planted in a copy of the project, and the named check must fail on it.
[[fault]]
name = "lock_filter_one_sample"
patch = "tests/cases/faults/lock_filter_one_sample.patch"
fails = "bench"

[[fault]]
name = "output_fifo_flush_ack_early"
patch = "tests/cases/faults/output_fifo_flush_ack_early.patch"
fails = "bench"

# The bench runs pass with a one-stage reset synchronizer, so the netlist's reset structure is judged
# instead. The copy is synthesized and its netlist stands in for the layout database.
[[fault]]
name = "reset_sync_one_stage"
patch = "tests/cases/faults/reset_sync_one_stage.patch"
build = "make synth && cp build/flow/1_synth.odb build/flow/$stage.odb"
fails = "crossings:reset/rst_n"

[[fault]]
name = "stress_forward_distance"
patch = "tests/cases/faults/stress_forward_distance.patch"
fails = "bench"

[[fault]]
name = "standby_ack_early"
patch = "tests/cases/faults/standby_ack_early.patch"
fails = "bench"

[[fault]]
name = "bank_select_async_clear"
patch = "tests/cases/faults/bank_select_async_clear.patch"
fails = "bench"

# The timing model check runs on the built views, so the copy needs the netlist and each corner's
# parasitics, which are too large to be copied unasked.
[[fault]]
name = "liberty_arc_removed"
build = "tclsh tests/cases/faults/liberty_arc_removed.tcl"
command = "scripts/model_check"
says = "clock-to-output max tx_valid: no model figure"
needs = ["build/flow/views/baselard_pcp.v", "build/flow/views/baselard_pcp_ss_100C_1v60.spef", "build/flow/views/baselard_pcp_tt_025C_1v80.spef", "build/flow/views/baselard_pcp_ff_n40C_1v95.spef"]

# Hand-off views
# views/ holds what the top level takes from the last routed run; make views writes them again.
[[rebuilt]]
committed = "views/*.lef"
built = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/flow/views/*.sdc"

[[rebuilt]]
committed = "views/*.csv"
built = "build/flow/views/*.csv"
