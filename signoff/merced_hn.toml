# Merced-HN home node, flat, one level
include = "signoff/merced_hn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/merced_hn/synth.v"
odb = "build/merced_hn/final.odb"
gds = "build/merced_hn/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after global placement; the RTL ties scan_out low"

# Fixed AXI4 burst fields
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst is one whole line of four 16-byte INCR beats"

# Line addresses
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every access is a whole 64-byte line, so address bits 5:0 are zero"

# Entry index, top bit
[[allow]]
what = "constant_output"
names = ["axi_arid[5]", "rn*_txrsp_flit[21]", "snp_txsnp_flit[7]"]
reason = "bit 5 of the six-bit entry index (dbid, snoop txnid, ARID) is zero because TRACKER_DEPTH is 24. A depth over 32 uses it, and these names must then leave the list. The data flit's dbid bit 5 (rn*_txdat_flit[163]) passes through the read-out stage registers, and the frozen RTL's netlist no longer shows it as a constant output"

# Request address bits 5:4
[[allow]]
what = "unread_input"
names = ["rn*_rxreq_flit[22]", "rn*_rxreq_flit[23]"]
reason = "addr[5:4] of a request is zero for every line request, and a CfgWrite takes its register from addr[3:0] and its value from addr[31:16]"

# CompAck fields
[[allow]]
what = "unread_input"
names = ["rn*_rxrsp_flit[16]", "rn*_rxrsp_flit[17]", "rn*_rxrsp_flit[18]", "rn*_rxrsp_flit[19]",
         "rn*_rxrsp_flit[20]", "rn*_rxrsp_flit[21]", "rn*_rxrsp_flit[22]", "rn*_rxrsp_flit[23]",
         "rn*_rxrsp_flit[24]", "rn*_rxrsp_flit[25]", "rn*_rxrsp_flit[26]"]
reason = "CompAck is the only flit on rxrsp and names its entry in the txnid field, so its dbid, resp and resp_err fields carry nothing"

# Forwarding requester
# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_axi.u_*_fifo.read_gray", "u_axi.u_*_fifo.u_write_pointer_sync.d",
        "u_axi.u_ar_fifo.read_binary[2]", "u_axi.u_aw_fifo.read_binary[2]", "u_axi.u_b_fifo.read_binary[2]",
        "u_axi.u_r_fifo.read_binary[3]", "u_axi.u_w_fifo.read_binary[3]"]
reason = "Gray-coded pointer into a two-flop synchronizer. Synthesis merges the top Gray bit with the top binary bit. The write pointer is named by its net at the synchronizer's input"

# Reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_axi.core_waiting", "u_axi.mem_ready"]
reason = "handshake level into a two-flop synchronizer, held until the far side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi.u_mem.axi_failed"]
reason = "sticky AXI failure level into a two-flop synchronizer. A failing R or B beat sets it and only the core reset clears it, so it never falls while the core side samples it"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.reset_stage*", "u_axi.u_mem.u_core_reset.reset_stage*"]
reason = "asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_mem_n"]
to = ["u_axi.u_mem.u_mem_reset.reset_stage*"]
reason = "asserted asynchronously and released through a reset synchronizer in clk_mem"

# FIFO rows toward memory
[[crossing]]
scheme = "qualified"
from = ["u_axi.u_aw_fifo.g_row[*].row_data", "u_axi.u_ar_fifo.g_row[*].row_data", "u_axi.u_w_fifo.g_row[*].row_data"]
reason = "a row is loaded into the AXI output registers only once the synchronized write pointer has passed it, and is not written again before the synchronized read pointer has left it"

# FIFO rows back to the core
[[crossing]]
scheme = "qualified"
from = ["u_axi.u_r_fifo.g_row[*].row_data", "u_axi.u_b_fifo.g_row[*].row_data"]
to = ["u_axi.u_core.r_hold", "u_axi.u_core.b_hold"]
reason = "a row reaches r_hold or b_hold through the read mux alone, and their clock gates open only for a row behind the synchronized write pointer"
