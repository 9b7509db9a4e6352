# Sign-off configuration of bifpn_neck after the ECO of eco/, on the frozen layout
include = "signoff/bifpn_neck.common.toml"
design = "eco/design.json"

[vars]
layout = "6_final"

[files]
synth = "build/eco/synth/bifpn_neck.v"
def = "build/eco/$layout.def"
gds = "build/eco/bifpn_neck.gds"

# The ECO starts from the closing ECO's database of the frozen flow. It keeps
# the ports, pin shapes and order, outline and logic. In u_reg_bank it removes
# the two acknowledge delay registers and moves their loads to the acknowledge
# synchronizer (eco/register_port_ack.patch); elsewhere it moves cells and
# takes out decaps, and cuts supply straps, which the kept items leave free.
[frozen]
start = "build/flow/5_close.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
except = ["u_reg_bank.*"]
reason = "the register-port change of eco/register_port_ack.patch removes u_reg_bank.ack_delay and rewires its loads inside u_reg_bank"
