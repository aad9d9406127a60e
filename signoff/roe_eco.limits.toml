kind = "block"
kit = "ihp-sg13g2"

# output stream and its ready, north edge: 55% of the core period. This entry
# comes first, so it binds ahead of the base's east-edge entry
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 4.00]
output_ns = [0.0, 4.00]
