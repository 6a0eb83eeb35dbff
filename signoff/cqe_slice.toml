include = "signoff/cqe_slice.limits.toml"
design = "designs/cqe_slice.json"

[files]
synth = "build/cqe_slice/1_synth.v"
odb = "build/cqe_slice/6_final.odb"
gds = "build/cqe_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cqe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqe_slice.shift.sdc"]

# Slice port budgets, derived in the specification (slice port budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Code that no input reaches
[[coverage.exclude]]
module = "cqe_entry_queue"
text = ["always_ff @(posedge slot_clk[DEPTH-1]) begin"]
reason = "the sixth place of the entry queue (the g_last block) is loaded only when a beat arrives with five beats queued and none leaving in that cycle. A beat credit comes back to the slice five cycles after its beat leaves, so that needs five cycles in a row with no beat leaving, but the next beat leaves at most five cycles after the one before (two entries, each held one cycle by a context write, and one cycle for a stream flush, whose register writes are more than five cycles apart). The block names its clock by the index DEPTH-1, so that the text matches this block alone and not the blocks of the five places before it"

# Inputs that the slice receives but does not read
[[allow]]
what = "unread_input"
names = ["bt_entry[58]", "bt_entry[59]", "bt_entry[60]", "bt_entry[61]", "bt_entry[62]", "bt_entry[63]", "bt_entry[138]", "bt_entry[139]", "bt_entry[140]", "bt_entry[141]", "bt_entry[142]", "bt_entry[143]"]
reason = "bits 15:10 of the command identifier in each of the beat's two entries, which the engine ignores (interface document, snoop beat fields); the broadcast carries the whole entry to every slice"

[[allow]]
what = "unread_input"
names = ["rq_wdata[4]", "rq_wdata[5]", "rq_wdata[6]", "rq_wdata[7]", "rq_wdata[29]", "rq_wdata[30]", "rq_wdata[31]"]
reason = "register write data bits that no slice register holds: the queue configuration uses bits 0, 15:8, 23:16 and 28:24, and the stream flush bits 3:0"
