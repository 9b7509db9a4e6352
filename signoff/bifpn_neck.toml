# Sign-off configuration of the frozen layout of bifpn_neck
include = "signoff/bifpn_neck.common.toml"
design = "design.json"

# The layout that is judged; a working run can name an earlier stage with -D layout=3_place
[vars]
layout = "6_final"

[files]
synth = "build/flow/synth/bifpn_neck.v"
def = "build/flow/$layout.def"
gds = "build/flow/bifpn_neck.gds"

