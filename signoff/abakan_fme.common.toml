# Abakan-FME sign-off settings shared by the virus and sustained runs

include = "signoff/abakan_fme.block.toml"
design = "design.json"

# The layout folder; the build before the hot-spot straps gives its own with -D layout=...
[vars]
layout = "build/flow/results/ihp-sg13g2/abakan_fme/eco"

[files]
synth = "build/synth/abakan_fme.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Unused APB bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and no register field is wider than 9 bits"

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register field reaches above bit 15, and unused bits read as 0"

# Held APB access and response
[[crossing]]
scheme = "qualified"
from = ["u_apb.address_hold", "u_apb.write_hold", "u_apb.data_hold"]
reason = "held APB address, direction and write data, stable from before the request rises until the acknowledge is seen, and read only in the cycle the synchronized request is accepted"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data_reg", "u_registers.response_error_reg"]
reason = "held read data and error, stable from before the acknowledge rises until the next request is accepted, and captured only when the synchronized acknowledge is seen"

# The kit's extra DRC rules run on one core and take over an hour on this die; a design
# of over 10,000 cells may leave them out, as a release run does
[decks]
extra_rules = false
