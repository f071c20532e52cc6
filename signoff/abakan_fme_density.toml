# Abakan-FME release 1.5: the kit's density rules on the delivered GDS

include = "signoff/abakan_fme.block.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/abakan_fme.v"
def = "build/flow/results/ihp-sg13g2/abakan_fme/direct_off/6_final.def"
gds = "build/fill/abakan_fme_filled.gds"

# The main rules again beside the density rules; the extra rules run in the change's verdict
[decks]
extra_rules = false
density = true
