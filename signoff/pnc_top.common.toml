# TEST PORTS IN FUNCTION
# The chains shift only in the shift mode. In function their ports keep the shift budget and are false
# paths, and the scan enable, held low, is timed at 200 ps from the west pins.
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the stripe's scan flops are swapped in after the floorplan and its four chains stitched by location after global placement, with the pclk registers last"

# CROSSINGS
# Both resets release through two-stage synchronizers. In test mode each synchronizer's output mux passes
# the pin straight on, and synthesis builds that mux with a consensus term (pin and second stage), so the
# pin stays in the cone of every reset in function too, where the term changes nothing: the second stage
# is low whenever the pin is.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2"]
modes = ["func"]
reason = "the core reset's synchronizer, which asserts at once and releases on the second clk edge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.stage1", "u_reset.u_apb_sync.stage2"]
modes = ["func"]
reason = "the APB reset's synchronizer, which asserts at once and releases on the second pclk edge"

# Configuration requests and acknowledges cross as levels through two-stage synchronizers. The hold
# register is copied into the active set, and the status snapshot into the APB counters, only once the
# handshake's synchronized level has arrived, so both stay still while they are sampled.
[[crossing]]
scheme = "synchroniser"
from = ["u_config.request", "u_config.acknowledge", "u_config.fetch", "u_status.request", "u_status.acknowledge"]
reason = "configuration and status handshakes, each a level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.hold"]
to = ["u_config.active"]
reason = "the hold register is copied into the active set only after the synchronized request arrives, and stays still until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot"]
to = ["u_status.counters"]
reason = "the status snapshot is copied into the APB counters only after the synchronized acknowledge arrives, and stays still until the next request"

# COUNTER_CLEAR crosses from pclk to clk as a pulse of one pclk cycle, which the core's synchronizer
# turns into an edge.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.counter_clear"]
to = ["u_status.u_clear_sync.stage1"]
reason = "each COUNTER_CLEAR bit is a pclk register that holds its pulse for one pclk cycle, about ten clk cycles, and crosses alone through a two-stage synchronizer; the core acts on its rising edge"

# APB PORTS
# The interface specification ignores the byte offset of every address and never stretches a transfer.
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the interface specification ignores address bits [1:0], since every register is a 32-bit word"

[[allow]]
what = "constant_output"
names = ["pready"]
reason = "the interface specification gives pready high in every cycle, so no transfer waits"

# BUMPS
# Supply enters only at the 24 bumps, 12 a rail, each a 14 x 16 um M9 pad of five strips. Five points a pad, at its centre
# and 2 um in from each corner, stand for the bump's contact.
[power]
sources.VDD = [
  ["M9", 19.12, 32.36], ["M9", 13.12, 26.36], ["M9", 25.12, 26.36], ["M9", 13.12, 38.36], ["M9", 25.12, 38.36],
  ["M9", 19.12, 132.36], ["M9", 13.12, 126.36], ["M9", 25.12, 126.36], ["M9", 13.12, 138.36], ["M9", 25.12, 138.36],
  ["M9", 19.12, 232.36], ["M9", 13.12, 226.36], ["M9", 25.12, 226.36], ["M9", 13.12, 238.36], ["M9", 25.12, 238.36],
  ["M9", 19.12, 332.36], ["M9", 13.12, 326.36], ["M9", 25.12, 326.36], ["M9", 13.12, 338.36], ["M9", 25.12, 338.36],
  ["M9", 69.12, 82.36], ["M9", 63.12, 76.36], ["M9", 75.12, 76.36], ["M9", 63.12, 88.36], ["M9", 75.12, 88.36],
  ["M9", 69.12, 182.36], ["M9", 63.12, 176.36], ["M9", 75.12, 176.36], ["M9", 63.12, 188.36], ["M9", 75.12, 188.36],
  ["M9", 69.12, 282.36], ["M9", 63.12, 276.36], ["M9", 75.12, 276.36], ["M9", 63.12, 288.36], ["M9", 75.12, 288.36],
  ["M9", 69.12, 382.36], ["M9", 63.12, 376.36], ["M9", 75.12, 376.36], ["M9", 63.12, 388.36], ["M9", 75.12, 388.36],
  ["M9", 119.12, 32.36], ["M9", 113.12, 26.36], ["M9", 125.12, 26.36], ["M9", 113.12, 38.36], ["M9", 125.12, 38.36],
  ["M9", 119.12, 132.36], ["M9", 113.12, 126.36], ["M9", 125.12, 126.36], ["M9", 113.12, 138.36], ["M9", 125.12, 138.36],
  ["M9", 119.12, 232.36], ["M9", 113.12, 226.36], ["M9", 125.12, 226.36], ["M9", 113.12, 238.36], ["M9", 125.12, 238.36],
  ["M9", 119.12, 332.36], ["M9", 113.12, 326.36], ["M9", 125.12, 326.36], ["M9", 113.12, 338.36], ["M9", 125.12, 338.36],
]
sources.VSS = [
  ["M9", 19.12, 82.36], ["M9", 13.12, 76.36], ["M9", 25.12, 76.36], ["M9", 13.12, 88.36], ["M9", 25.12, 88.36],
  ["M9", 19.12, 182.36], ["M9", 13.12, 176.36], ["M9", 25.12, 176.36], ["M9", 13.12, 188.36], ["M9", 25.12, 188.36],
  ["M9", 19.12, 282.36], ["M9", 13.12, 276.36], ["M9", 25.12, 276.36], ["M9", 13.12, 288.36], ["M9", 25.12, 288.36],
  ["M9", 19.12, 382.36], ["M9", 13.12, 376.36], ["M9", 25.12, 376.36], ["M9", 13.12, 388.36], ["M9", 25.12, 388.36],
  ["M9", 69.12, 32.36], ["M9", 63.12, 26.36], ["M9", 75.12, 26.36], ["M9", 63.12, 38.36], ["M9", 75.12, 38.36],
  ["M9", 69.12, 132.36], ["M9", 63.12, 126.36], ["M9", 75.12, 126.36], ["M9", 63.12, 138.36], ["M9", 75.12, 138.36],
  ["M9", 69.12, 232.36], ["M9", 63.12, 226.36], ["M9", 75.12, 226.36], ["M9", 63.12, 238.36], ["M9", 75.12, 238.36],
  ["M9", 69.12, 332.36], ["M9", 63.12, 326.36], ["M9", 75.12, 326.36], ["M9", 63.12, 338.36], ["M9", 75.12, 338.36],
  ["M9", 119.12, 82.36], ["M9", 113.12, 76.36], ["M9", 125.12, 76.36], ["M9", 113.12, 88.36], ["M9", 125.12, 88.36],
  ["M9", 119.12, 182.36], ["M9", 113.12, 176.36], ["M9", 125.12, 176.36], ["M9", 113.12, 188.36], ["M9", 125.12, 188.36],
  ["M9", 119.12, 282.36], ["M9", 113.12, 276.36], ["M9", 125.12, 276.36], ["M9", 113.12, 288.36], ["M9", 125.12, 288.36],
  ["M9", 119.12, 382.36], ["M9", 113.12, 376.36], ["M9", 125.12, 376.36], ["M9", 113.12, 388.36], ["M9", 125.12, 388.36],
]
