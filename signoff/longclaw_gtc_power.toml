include = "signoff/longclaw_gtc.toml"
name = "longclaw_gtc_power-$run"

# The workload carries no symbol errors, so the decoder's power is also read on the locked fec and random runs
# (-D run=fec, -D run=random).
[vars]
run = "workload"

[power]
workload = "test=$run"
