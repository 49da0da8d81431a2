# PORT BUDGETS
# West data from the top's pins (370 ps outside) and its port buffer and wire (40 ps).
[[timing.port]]
name = ["din_data*"]
modes = ["func"]
input_ns = [0.0, 0.410]

# East data to the top's pins (420 ps outside) and its wire and port buffer (40 ps).
[[timing.port]]
name = ["dout_data*"]
modes = ["func"]
output_ns = [0.0, 0.460]

# Shift: the top's 4.0 ns at its pins and 0.5 ns of its wires.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every input has the stripe's buffer behind it, clock included, and every output drives the channel
# wire and the stripe's buffer.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"
