include = "signoff/rgr_port.limits.toml"
design = "designs/rgr_port.json"
patience = 2

[files]
synth = "build/flow/rgr_port/1_synth.v"
odb = "build/flow/rgr_port/final.odb"
gds = "build/flow/rgr_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rgr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgr_port.shift.sdc"]
