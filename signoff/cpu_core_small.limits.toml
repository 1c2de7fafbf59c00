kind = "block"
kit = "asap7"
cells = 10000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk_core"]
period_ns = 1.0

[[timing.clock]]
name = ["clk_bus"]
period_ns = 2.0

[[timing.clock]]
name = ["clk_dbg"]
period_ns = 4.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = ["*"]
input_pct = [5, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
