include = ["signoff/cfar.limits.toml", "signoff/cfar.power.toml", "signoff/cfar.common.toml"]
design = "design.json"
patience = 4

# an earlier stage can be judged with -D results=FOLDER and --only
[vars]
results = "build/cfar/results"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
