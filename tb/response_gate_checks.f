// White-box checks of the response port gates, after the bench
tb/response_gate_checks.sv
