# Sevan-SPC top, 1.2 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Geometry-engine links: the outside delays are flight times across the die,
# so they stay those of the 1.1 GHz grade
[[timing.port]]
name = ["ge*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Quad ports, as at 1.1 GHz
[[timing.port]]
name = ["qd*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Other ports in functional mode: resets and scan
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Tiny-triangle throughput
[[goal]]
figure = "bench_quads_per_cycle"
min = 3.4

# Tiny-triangle throughput on a mesh whose tiles do not line up with batches
[[goal]]
figure = "bench_quads_per_cycle_unaligned"
min = 3.4

# Outline derived from the revised slice, eight slices and the spine
[[goal]]
figure = "die_area_um2"
max = 178200
