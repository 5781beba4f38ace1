`verilator_config
lint_off -file "/opt/pdk/*"
lint_off -file "*tests/units/input/tb_*"
