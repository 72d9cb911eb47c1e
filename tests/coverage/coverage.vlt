`verilator_config

coverage_off -file "*tb/tb_checks.sv"
coverage_off -file "*tests/coverage/coverage_write.sv"
coverage_off -file "*tb/tb_slip.sv"
coverage_off -file "*tb/tb_history.sv"
