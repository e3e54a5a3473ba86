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
