# Abakan-FME release 2.2: the metal-only change DIRECT_OFF on the routed database of the new
# base, with the metal fill in its GDS

include = "signoff/abakan_fme.block.toml"
design = "eco/design.json"

# The change's flow variant, and the final layout of the base that it starts from
[vars]
layout = "build/flow/results/ihp-sg13g2/abakan_fme/direct_off"
base = "build/flow/results/ihp-sg13g2/abakan_fme/eco"

[files]
synth = "build/eco/synth/abakan_fme.v"
def = "$layout/6_final.def"
gds = "build/fill/abakan_fme_filled.gds"

# The kit's main, extra and density rules on the delivered GDS, with its metal fill
[decks]
extra_rules = true
density = true

# Power over the half-sample phase of one steady-state MB of the virus run
[power]
workload = "test=virus"
from_ns = "virus_half_start_ns"
to_ns = "virus_half_end_ns"

# Unused APB bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, and no register field but DIRECT_OFF (bit 16) lies above bit 8"

[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register field reaches above bit 16, and unused bits read as 0"

# The change keeps the base layers of the base
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the change DIRECT_OFF is a metal-only revision of the base: the spare cells take it, and only wires and vias may differ"

# A change that moves one base cell must fail the frozen check
[[fault]]
patch = "tests/cases/eco_moved_cell.patch"
build = "make -o build/flow/results/ihp-sg13g2/abakan_fme/eco/6_final.gds change-gds"
fails = "frozen"
needs = ["build/flow/results/ihp-sg13g2/abakan_fme/eco/6_final.odb", "build/flow/results/ihp-sg13g2/abakan_fme/eco/6_final.def", "build/flow/results/ihp-sg13g2/abakan_fme/eco/6_1_fill.sdc"]

# Held APB access and response
# The change's held bit and its read-back bit are spare flops, named as the change stage's report
# gives them: spare_apb_1_flop_0 holds DIRECT_OFF from the write, and spare_registers_0_flop_1 is
# bit 16 of the response.
[[crossing]]
scheme = "qualified"
from = ["u_apb.address_hold", "u_apb.write_hold", "u_apb.data_hold", "spare_apb_1_flop_0"]
reason = "held APB address, direction and write data (DIRECT_OFF included), stable from before the request rises until the acknowledge is seen, and read only in the cycle the synchronized request is accepted"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data_reg", "u_registers.response_error_reg", "spare_registers_0_flop_1"]
reason = "held read data (bit 16 included) and error, stable from before the acknowledge rises until the next request is accepted, and captured only when the synchronized acknowledge is seen"
