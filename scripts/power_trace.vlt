`verilator_config

// activity of the netlist's own nets only, not of the bench or inside the cells
tracing_off -scope "*"
tracing_on -scope "fetx_power_tb.bench.dut" -levels 1
