include = "signoff/moire_cqe.limits.toml"
name = "moire_cqe_revb"
design = "designs/moire_cqe.json"
patience = 4

# Revision B, made by eco/revb.tcl on the rev A database; the RTL and the synthesized netlist are rev A's
[files]
synth = "build/moire_cqe/1_synth.v"
odb = "build/moire_cqe_revb/6_final.odb"
gds = "build/moire_cqe_revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/moire_cqe_revb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moire_cqe.shift.sdc"]

# Rev B budgets of the snoop stream and the completion lanes
[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in func, where scan_en holds them off the functional paths
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Functional ports in shift, at the scan ports' budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks and the asynchronous resets, driven like the other pins
[[timing.port]]
name = "*_clk"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "cqe_slice"
lef = "build/cqe_slice/cqe_slice.lef"
gds = "build/cqe_slice/6_final.gds"
lib = { slow = "build/cqe_slice/cqe_slice_ss.lib", typical = "build/cqe_slice/cqe_slice_tt.lib", fast = "build/cqe_slice/cqe_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Entry fields and address bits that the engine ignores
[[allow]]
what = "unread_input"
names = [
  "snp_addr[0]", "snp_addr[1]", "snp_addr[2]", "snp_addr[3]", "snp_addr[4]"
]
reason = "address bits below the 32-byte beat, which the decode ignores (Moire-CQE interface, section Snoop stream)"

[[allow]]
what = "unread_input"
names = [
  "snp_data[32]", "snp_data[33]", "snp_data[34]", "snp_data[35]", "snp_data[36]", "snp_data[37]",
  "snp_data[38]", "snp_data[39]", "snp_data[40]", "snp_data[41]", "snp_data[42]", "snp_data[43]",
  "snp_data[44]", "snp_data[45]", "snp_data[46]", "snp_data[47]", "snp_data[48]", "snp_data[49]",
  "snp_data[50]", "snp_data[51]", "snp_data[52]", "snp_data[53]", "snp_data[54]", "snp_data[55]",
  "snp_data[56]", "snp_data[57]", "snp_data[58]", "snp_data[59]", "snp_data[60]", "snp_data[61]",
  "snp_data[62]", "snp_data[63]", "snp_data[80]", "snp_data[81]", "snp_data[82]", "snp_data[83]",
  "snp_data[84]", "snp_data[85]", "snp_data[86]", "snp_data[87]", "snp_data[88]", "snp_data[89]",
  "snp_data[90]", "snp_data[91]", "snp_data[92]", "snp_data[93]", "snp_data[94]", "snp_data[95]",
  "snp_data[160]", "snp_data[161]", "snp_data[162]", "snp_data[163]", "snp_data[164]", "snp_data[165]",
  "snp_data[166]", "snp_data[167]", "snp_data[168]", "snp_data[169]", "snp_data[170]", "snp_data[171]",
  "snp_data[172]", "snp_data[173]", "snp_data[174]", "snp_data[175]", "snp_data[176]", "snp_data[177]",
  "snp_data[178]", "snp_data[179]", "snp_data[180]", "snp_data[181]", "snp_data[182]", "snp_data[183]",
  "snp_data[184]", "snp_data[185]", "snp_data[186]", "snp_data[187]", "snp_data[188]", "snp_data[189]",
  "snp_data[190]", "snp_data[191]", "snp_data[208]", "snp_data[209]", "snp_data[210]", "snp_data[211]",
  "snp_data[212]", "snp_data[213]", "snp_data[214]", "snp_data[215]", "snp_data[216]", "snp_data[217]",
  "snp_data[218]", "snp_data[219]", "snp_data[220]", "snp_data[221]", "snp_data[222]", "snp_data[223]"
]
reason = "DW1 and the SQ identifier of both entries of a beat, which the ingress strips before the broadcast (Moire-CQE interface, section Snoop stream)"

[[allow]]
what = "unread_input"
names = ["ctx_data[77]", "ctx_data[78]", "ctx_data[79]"]
reason = "the reserved field of the context write (Moire-CQE interface, section Context write)"

# Reserved lane bits
[[allow]]
what = "constant_output"
names = [
  "cpl0_data[142]", "cpl0_data[143]", "cpl0_data[144]", "cpl0_data[145]", "cpl0_data[146]", "cpl0_data[147]",
  "cpl0_data[148]", "cpl0_data[149]", "cpl0_data[150]", "cpl0_data[151]", "cpl0_data[152]", "cpl0_data[153]",
  "cpl0_data[154]", "cpl0_data[155]", "cpl0_data[156]", "cpl0_data[157]", "cpl0_data[158]", "cpl0_data[159]",
  "cpl1_data[142]", "cpl1_data[143]", "cpl1_data[144]", "cpl1_data[145]", "cpl1_data[146]", "cpl1_data[147]",
  "cpl1_data[148]", "cpl1_data[149]", "cpl1_data[150]", "cpl1_data[151]", "cpl1_data[152]", "cpl1_data[153]",
  "cpl1_data[154]", "cpl1_data[155]", "cpl1_data[156]", "cpl1_data[157]", "cpl1_data[158]", "cpl1_data[159]"
]
reason = "bits 159:142 of the lane word are reserved and tied low (Moire-CQE interface, section Completion lanes)"

# Reset pins
[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n", "core_rst_n"]
reason = "outside reset pins, each synchronized by two flops before use"

# Scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "scan chain inputs, which carry nothing in functional mode: scan_en is held low there, so every scan flop that they reach, inside the slices too, takes its functional input. Setup through them is a false path in that mode (constraints/moire_cqe.func.sdc), proved on the final netlists of both levels by make check-scan-false-path"

# Register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_level", "u_cfg_bridge.acknowledge_level"]
reason = "the request and acknowledge levels of the bridge's four-phase handshake, each into its own cqe_sync (u_request_sync on core_clk, u_acknowledge_sync on reg_clk)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_write", "u_cfg_bridge.held_addr", "u_cfg_bridge.held_wdata"]
reason = "the access is loaded through u_held_gate on the reg_clk edge that raises request_level, and is not loaded again until the acknowledge of that access has fallen. The core side takes it through u_capture_gate, which opens only in CORE_IDLE on the output of u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.request_tag", "u_cfg_bridge.request_clear"]
reason = "the tag and the clear flag change on the edge that raises request_level for a new access, and are taken with the access through u_capture_gate. A register reset also sets them while the core side may be taking an older request, and the clear handshake that follows the reset retires whichever values it took"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.echo_tag", "u_cfg_bridge.echo_rdata", "u_cfg_bridge.echo_error"]
reason = "the response is loaded through u_echo_gate on the core_clk edge that raises acknowledge_level, and is held until the core side finishes another access. The register side reads it only while the output of u_acknowledge_sync is high, in the respond term that opens u_response_gate and in the tag compare of the handshake state. The core side starts an access only on a request that the register side raised after it saw the acknowledge low, so the next load comes while that output is low. A core reset leaves an acknowledged access standing until its request falls, and an access that it cuts short has raised no acknowledge, so its repeat after the reset also loads the registers while that output is low. An assertion in the bridge checks that they never load while it is high"

# Code that no input reaches
[[coverage.exclude]]
module = "cqe_entry_queue"
text = ["always_ff @(posedge slot_clk[DEPTH-1]) begin"]
reason = "the sixth place of the entry queue (the g_last block) is loaded only when a beat arrives with five beats queued and none leaving in that cycle. A beat credit comes back to the slice five cycles after its beat leaves, so that needs five cycles in a row with no beat leaving, but the next beat leaves at most five cycles after the one before (two entries, each held one cycle by a context write, and one cycle for a stream flush, whose register writes are more than five cycles apart). The block names its clock by the index DEPTH-1, so that the text matches this block alone and not the blocks of the five places before it"

[[coverage.exclude]]
module = "cqe_cfg_bridge"
text = ["default: begin"]
reason = "the two handshake state registers are loaded only with named states, from reset and from every arm of their case, so the unused codes that reach the default arms never occur"

# What the ECO leaves as rev A signed it off
# The ECO moves the lane pins and the buffers of their chains, and adds and resizes cells on the paths
# between the rev B ports and their registers. The slices, the clock tree and every other cell stay.
[frozen]
start = "build/moire_cqe/6_final.odb"
keep = ["ports", "clock_tree", "logic", "outline", "pins", "pin_order"]
except = ["cpl0_*", "cpl1_*"]
reason = "revision B moves the 324 lane pins to the east edge above the spine (Moire-CQE specification, section Revision B)"

# At most 2,000 top-level instances added or moved, none removed
[[goal]]
figure = "revb_instances"
value = "cells_added + cells_moved"
max = 2000

[[goal]]
figure = "cells_removed"
max = 0
