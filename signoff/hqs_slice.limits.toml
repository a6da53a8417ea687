# Hearst-HQS port slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 cells of one slice

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% static drop per rail; the top holds 2%

[timing]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.870                  # core clock, 1.15 GHz
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.026]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.4      # 256 words of 64 bits or more
macro_mw.fakeram7_256x34 = 0.8     # smaller than 256 words of 64 bits

[[goal]]
figure = "die_area_um2"            # outline at the specification's 63% utilization (cells and memories over the core) of the frozen RTL's 12,494 um2 of cells and 13,909 um2 of memories, with the block at 6:1: about 216.8 x 197.5 um; the bounds are 60% and 66%
min = 40800
max = 45000
