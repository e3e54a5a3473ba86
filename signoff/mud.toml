include = ["signoff/mud.limits.toml", "signoff/mud.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/mud/synth/mud.v"
odb = "build/mud/final/mud.odb"
gds = "build/mud/final/mud.gds"

# STREAM FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.u_fifo.gen_return_sync[*].u_sync.data_in_reg", "u_stream_in.u_fifo.gen_write_sync[*].u_sync.data_in_reg"]
reason = "the stream FIFO's Gray write pointer into clk and its Gray read pointer with the status bit back into stream_clk, each bit through a two-stage mud_sync"

[[crossing]]
scheme = "qualified"
from = ["u_stream_in.u_fifo.entry[*]_reg"]
to = ["store_data[*]_reg", "u_stream_in.entry[*]_reg"]
reason = "FIFO words written in stream_clk and read in clk only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage_reg", "u_stream_reset_sync.second_stage_reg"]
reason = "either released reset clears both sides of the stream FIFO and the ready flag, each through a reset synchronizer of the other domain"
