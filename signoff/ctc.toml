# Lazurite-CTC sign-off

include = ["signoff/ctc.limits.toml", "signoff/ctc_common.toml"]
design = "design.json"

# build folder of the flow; signoff run ... -D build=build/other reads another run
[vars]
build = "build/ctc"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"
