`verilator_config
// Kit cell models are not ours to lint
lint_off -file "/opt/*"
