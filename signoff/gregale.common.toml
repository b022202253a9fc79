# Modes, timing, power and crossings of gregale, shared by the
# sign-off of each release

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Scan
# Chains are swapped in and stitched by location after placement (flow/scan.tcl);
# ev_data[7:0] carry the scan inputs and out_data[7:0] the outputs only with
# test_mode high, through the test-mode multiplexers that the RTL already has.
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = []
stage = "layout"
reason = "scan flops and their chains are added after placement; with test_mode and scan_en low every port has its functional meaning"

[power]
workload = "test=workload"

# Forwarded and scan-mode clocks, ports and board figures that the
# specification's limits leave to the implementation
[[timing.clock]]
name = "out_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "out_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "ev_data*"
modes = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "ev_valid"
modes = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "out_data*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "out_valid"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "out_clk"
modes = ["shift"]
load_ff = 10000

[[timing.port]]
name = "jtag_tdo"
load_ff = 10000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Output pads into the board
# The specification's board load is 10 pF on every output, above the
# output pad's own Liberty limits (2.1 pF and 1.2 ns at the slow corner),
# though its delay tables reach 15 pF. The pads' outside pins are held to their
# tables' range instead.
[[timing.macro_pin]]
name = ["u_pad_s_out_data_*/pad", "u_pad_e_out_data_*/pad", "u_pad_e_out_valid/pad", "u_pad_e_out_clk/pad",
        "u_pad_n_jtag_tdo/pad"]
reason = "the specification's 10 pF board load on each output lies above the output pad's Liberty limits (2.1 pF, 1.2 ns at slow), within its delay tables' 15 pF"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx.u_fifo.write_gray", "u_core.u_rx.u_fifo.write_binary[4]",
        "u_core.u_rx.u_fifo.read_gray", "u_core.u_rx.u_fifo.read_binary[4]",
        "u_core.u_out_fifo.write_gray", "u_core.u_out_fifo.write_binary[5]",
        "u_core.u_out_fifo.read_gray", "u_core.u_out_fifo.read_binary[5]",
        "u_core.u_rx.overflow_gray", "u_core.u_rx.g_overflow_sync[*].u_sync.d",
        "u_core.u_rx.time_request", "u_core.u_rx.time_acknowledge",
        "u_core.u_tap.mbist_request", "u_core.u_mbist.done", "u_core.u_mbist.aborted", "u_core.u_mbist.fail"]
reason = "FIFO pointers and the overflow count in Gray code (a pointer's top bit is its binary and Gray bit alike), the time-base request and acknowledge toggles, the MBIST request level, and the MBIST result (done, aborted, fail), each into a two-flop synchroniser; the result's bits change only together, and the TAP shows them only at an edge where none of its synchronised copies changed"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n"]
to = ["u_core.u_core_reset_sync.stage1", "u_core.u_core_reset_sync.stage2",
      "u_core.u_ev_reset_sync.stage1", "u_core.u_ev_reset_sync.stage2"]
reason = "the chip reset asserts asynchronously and releases through a reset synchroniser in each of clk_core and ev_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx.u_fifo.storage"]
to = ["u_core.u_fetch.s1_kind", "u_core.u_fetch.s1_word"]
reason = "input FIFO words, read only below the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_out_fifo.storage"]
to = ["u_core.out_data_reg"]
reason = "output FIFO words, read only below the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx.time_snapshot", "u_core.u_rx.time_snapshot_loaded"]
to = ["u_core.u_rx.core_time", "u_core.u_rx.core_time_loaded"]
reason = "the time-base snapshot and its loaded flag are held while their request toggle crosses, and the core loads them on the synchronised toggle"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["jtag_trst_n"]
reason = "the TAP reset asserts asynchronously and is released with jtag_tck stopped, as IEEE 1149.1 has it; its only path into the core side is the done synchroniser's reset"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "jtag_trst_n"]
reason = "in test mode rst_n drives every reset pin directly and the tester holds it stable through shift and capture; the TAP is not scanned"
