# Release 1.4: release 1.3 with the control port's registers cleared,
# counted and loaded whole as a reset asserts, laid out again from its
# sources on 1.3's outline. The sources are 1.3's patched copy with the
# patches of eco/1.4 (make eco14-sources); the layout is release 1.1's flow
# on that copy (make layout14).
include = "signoff/prf.common.toml"
design = "build/eco14/design.json"

[files]
synth = "build/eco14/flow/synth.v"
def = "build/eco14/flow/final.def"
gds = "build/eco14/flow/final.gds"

# FROZEN
# The new layout keeps 1.3's ports, pin shapes and order and outline, so
# that the block drops into the same place at the top.
[frozen]
start = "build/eco13/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is laid out again on release 1.3's outline and pins, since its change reaches logic that synthesis shared across units"
