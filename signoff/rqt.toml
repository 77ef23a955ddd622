# ==============================================================================
# rqt.toml : sign-off configuration of the rqt block
# ==============================================================================

include  = "signoff/rqt.limits.toml"
design   = "design.json"

# The tools' time-outs, scaled for a block of 150,000 cells
patience = 4

[files]
synth = "build/flow/synth/rqt.v"
def   = "build/flow/final/rqt.def"
gds   = "build/flow/final/rqt.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rqt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rqt_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's models of these memories are an empty stub or have other ports.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_rst_sync.first_stage"]
modes  = ["func"]
reason = "rst_n is asynchronous at the port and reaches only its two-flop synchronizer on clk, whose output is used synchronously (Feodosia-RQT interface specification, section 5.1, and Feodosia-RQT specification, section 6.2)"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_rst_sync.first_stage"]
modes  = ["func"]
reason = "ring_rst_n is asynchronous at the port and reaches only its two-flop synchronizer on ring_clk, whose output is used synchronously (Feodosia-RQT interface specification, section 5.2, and Feodosia-RQT specification, section 6.2)"

# Scan enable
[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["func"]
reason = "scan_en is held at 0 in functional mode (Feodosia-RQT interface specification, section 1.1, and Feodosia-RQT specification, section 6.4)"

# Reset handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_bridge.core_request", "u_ring_node.u_bridge.core_acknowledge",
          "u_ring_node.u_bridge.ring_request", "u_ring_node.u_bridge.ring_acknowledge"]
reason = "the four-phase reset handshake between the domains, in which each request and acknowledge is a register output held until the other side answers and enters the other domain through a two-flop synchronizer (Feodosia-RQT interface specification, section 5.3, and Feodosia-RQT specification, section 6.2)"

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_request_fifo.write_gray", "u_ring_node.u_request_fifo.read_gray",
          "u_ring_node.u_response_fifo.write_gray", "u_ring_node.u_response_fifo.read_gray"]
reason = "Gray-coded pointers of the two four-entry crossing FIFOs, one bit changing at each push or pop, each bit through a two-flop synchronizer. A pointer returns to zero only while the reset handshake holds the other side cleared (Feodosia-RQT interface specification, sections 4.2 and 5.3)"

# FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_request_fifo.g_entry[*].stored"]
to     = ["u_cfg_regs.*"]
reason = "request words are written on ring_clk and read on clk only while the synchronized write pointer shows the entry full, and that valid enables every register and clock gate of the configuration registers that they reach. A word has settled more than one clk cycle before the first edge that can take it and holds until its pop, so the clock gates take their enables from it in that cycle (Feodosia-RQT interface specification, section 4.2, and Feodosia-RQT specification, section 6.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_response_fifo.g_entry[*].stored"]
to     = ["u_ring_node.ring_out_data"]
reason = "response words are written on clk and read on ring_clk at the read pointer. The head word enters ring_out_data only through the response packet's select, which is the FIFO's pop and is set only when a response leaves while the synchronized write pointer shows the entry full. In every other slot ring_out_data loads the ring input, a fixed error packet or zero (Feodosia-RQT interface specification, section 4.2, and Feodosia-RQT specification, section 6.2)"

# ------------------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------------------

# The memory figures stand in the limits, the line buffer's fakeram_256x128 at
# 3 mW and every other memory at 1.5 mW. VDD and VSS are fed over their M9
# block pins, and the corner is the command's typical one.
[power]
mode = "func"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The sequencer starts a CU's search only once the drain is empty, so after the
# hold of every sink the result behind the held CU comes a whole search late
[[fault]]
patch = "tests/faults/search_after_drain.patch"
fails = "bench:run/test=stalls,seed=1"

# The drain takes a decision five cycles late, so after the hold of every sink
# the result behind the held CU is offered past the drain's latency
[[fault]]
patch = "tests/faults/late_offer.patch"
fails = "bench:run/test=stalls,seed=1"

# The result, level and reconstruction valids come from the offer register and
# the queue counts alone, so a ready sink takes a word at the first edge of
# the synchronized core reset
[[fault]]
patch = "tests/faults/valid_in_reset.patch"
fails = "bench:run/test=core_reset"
