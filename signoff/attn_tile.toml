include = "signoff/attn_tile.limits.toml"
design = "design.json"
# about 56,000 cells and six SRAMs, flat: every tool of the run gets four times its usual time
patience = 4

[files]
synth = "build/flow/synth/attn_tile.v"
odb = "build/flow/final/attn_tile.odb"
gds = "build/flow/final/attn_tile.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the nine chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchroniser in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring/start_req$*", "u_seq/start_ack$*", "u_seq/busy$*", "u_seq/done$*", "u_load/load_error$*", "u_core_reset/in_reset$*"]
reason = "start request to the core, and acknowledge, status and core-in-reset back to the ring, each a level through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring/head_size*", "u_ring/key_count*"]
reason = "HEAD_SIZE and KEY_COUNT are held while a start is pending or running, and the core takes them only on the synchronised start request"

[power]
workload = "test=workload"
