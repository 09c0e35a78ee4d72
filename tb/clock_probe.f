// Clock and reset probe, bound into the bench
tb/clock_probe.sv
