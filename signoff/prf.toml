include = "signoff/prf.common.toml"
design = "design.json"

# A layout built in another folder is judged with -D layout=FOLDER.
[vars]
layout = "flow"

[files]
synth = "build/$layout/synth.v"
def = "build/$layout/final.def"
gds = "build/$layout/final.gds"
