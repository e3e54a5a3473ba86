include = ["signoff/mud.limits.toml", "signoff/mud.common.toml"]
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/mud/synth/mud.v"
odb = "build/eco/mud/final/mud.odb"
gds = "build/eco/mud/final/mud.gds"

# The reset-crossing ECO is a logic change on the routed top, so its cells,
# nets and placement differ from the start. The ports, their pins and the
# outline stay as the chip team received them.
[frozen]
start = "build/mud/final/mud.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a logic ECO on the routed top keeps the block's ports, pin shapes, pin order and outline"

# The new tests fail on the committed RTL, which the ECO mends.
[[fault]]
name = "frozen_rtl"
build = "cp rtl/mud_stream_fifo.sv rtl/mud_stream_in.sv rtl/mud_axil_regs.sv build/eco/src/rtl/"
fails = "bench"

# STREAM FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.u_fifo.gen_return_sync[*].u_sync.data_in_reg", "u_stream_in.u_fifo.gen_write_sync[*].u_sync.data_in_reg"]
reason = "the stream FIFO's Gray write pointer into clk and its Gray read pointer with the status bit back into stream_clk, each bit through a two-stage mud_sync"

[[crossing]]
scheme = "qualified"
from = ["u_stream_in.u_fifo.entry[*]_reg"]
to = ["store_data[*]_reg", "u_stream_in.entry[*]_reg"]
reason = "FIFO words written in stream_clk and read in clk only at entries that the synchronized write pointer shows as written; the entry gates stay shut in the stream reset and the write pointer clears on its third stream_clk edge, so no word changes while a pointer that crossed can select it"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage_reg", "u_stream_reset_sync.second_stage_reg"]
reason = "either reset reaches the other domain's side of the stream FIFO, the packer and s_axis_tready only as the input of a two-stage mud_sync in that domain (u_stream_in.u_core_reset_view on stream_clk, u_stream_in.u_stream_reset_view on clk)"
