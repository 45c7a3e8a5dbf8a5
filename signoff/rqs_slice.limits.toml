# Rockfowl-RQS slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

[[goal]]
figure = "bench_slice_enq_per_kcycle"
min = 999

# Slice outline at the RTL freeze: the 2:3 core at 52% starting utilization
# of the synthesized cell and macro area, with its boundary margins
[[goal]]
figure = "die_area_um2"
max = 11800
