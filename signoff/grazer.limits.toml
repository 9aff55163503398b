# Grazer-CUE connection context update engine, limits from the specification.
# One flat level in ASAP7, signed off aged at SS 0.63 V 100 C with OCV, hold also at FF.
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the planned 80,000 standard cells

[limits]
ir_drop_pct = 3.0              # static drop per rail, macros at 1.5 mW (256x128) and 0.5 mW (256x32)

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
corner = "SS"                  # every target is at SS, 0.63 V, 100 C
macro_mw = { fakeram_256x128 = 1.5, fakeram7_256x32 = 0.5 }

[timing]
max_slew_ns = 0.100            # data nets (clock nets 60 ps, set in the SDC)
max_delay_ns = 0.909           # longest bound on a crossing or an asynchronous input

# Functional modes: core_clk 1.1 GHz, reg_clk 250 MHz asynchronous.
[[timing.clock]]
name = ["core_clk"]
modes = ["func_aged", "func_fresh"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func_aged", "func_fresh"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on every clock.
[[timing.clock]]
name = ["*"]
modes = ["shift_aged", "shift_fresh"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Events from the packet classifier.
[[timing.port]]
name = ["ev_*"]
modes = ["func_aged", "func_fresh"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Results to the notification block, which sits farther away.
[[timing.port]]
name = ["res_*"]
modes = ["func_aged", "func_fresh"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Request/acknowledge register port on reg_clk.
[[timing.port]]
name = ["rp_*"]
modes = ["func_aged", "func_fresh"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Tester budget in scan shift, as a share of the shift period.
[[timing.port]]
name = ["*"]
modes = ["shift_aged", "shift_fresh"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port: the driver and load of the neighbouring blocks.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_events_per_kcycle"   # FIGURE events_per_kcycle of the workload run (595 M events/s at 1.1 GHz)
min = 541

[[goal]]
figure = "bench_max_wakeup_cycles"   # FIGURE wakeup_cycles, write-back to the waiter's lock check without contention
max = 6

# Outline frozen at RTL freeze: 58% starting utilization over the L gives a
# 313.632 x 250.560 um bounding box (78,584 um2) with the north-east notch.
[[goal]]
figure = "die_area_um2"
max = 78600
