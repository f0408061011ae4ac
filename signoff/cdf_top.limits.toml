kind = "block"
kit = "asap7"
cells = 34000                      # twice the specification's estimate of 17,000 cells for the top's own logic

[timing]
max_delay_ns = 0.9                 # every crossing between clk, media_clk and tck, and every asynchronous reset

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "media_clk"
modes = ["func"]
period_ns = 1.25                   # 800 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "host_req_*"
modes = ["func"]
input_ns = [0.0, 0.410]            # host input delay
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "host_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.450]           # read-return output delay
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "media*_req_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "media*_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 1.92                 # the top's 2.4% of the 3% at 1.25x peak power, scaled to the workload's 1.0x

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_write_lines_per_kcycle"
min = 990                          # one line per cycle on the peak workload

[[goal]]
figure = "bench_incompressible_lines_per_kcycle"
min = 680                          # unique incompressible lines, against the media bound of 727

[[goal]]
figure = "bench_dedup_visible_cycles"
max = 10                           # a hit decision reaches the next line of its set
