# Sign-off configuration of the compact derivative: the 12-bin tile with the vertex count in a shorter strip
include = "signoff/pinto_gas_compact.limits.toml"
design = "designs/pinto_gas_compact.json"
patience = 3

[files]
synth = "build/pinto_gas_compact/synth/pinto_gas.v"
def = "build/pinto_gas_compact/flow/final.def"
gds = "build/pinto_gas_compact/flow/pinto_gas.gds"

# The 12-bin tile's ports and the order of its pins on each edge, against release 1.1's layout,
# whose pins release 1.2 keeps; the outline and the spacing along an edge are the derivative's own
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pin_order"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { TILE = "pinto_gas_compact" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { TILE = "pinto_gas_compact" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement, so the RTL ties scan_out low and reads no scan_in"

# Zero fields of the bin word
[[allow]]
what = "constant_output"
names = ["spill_data[42]", "spill_data[43]", "spill_data[44]", "spill_data[45]", "spill_data[46]", "spill_data[47]", "spill_data[49]", "spill_data[50]", "spill_data[51]", "spill_data[52]", "spill_data[53]", "spill_data[54]", "spill_data[55]", "spill_data[56]", "spill_data[57]", "spill_data[58]", "spill_data[59]", "spill_data[60]", "spill_data[61]", "spill_data[62]", "spill_data[63]", "spill_data[106]", "spill_data[107]", "spill_data[108]", "spill_data[109]", "spill_data[110]", "spill_data[111]", "spill_data[113]", "spill_data[114]", "spill_data[115]", "spill_data[116]", "spill_data[117]", "spill_data[118]", "spill_data[119]", "spill_data[120]", "spill_data[121]", "spill_data[122]", "spill_data[123]", "spill_data[124]", "spill_data[125]", "spill_data[126]", "spill_data[127]", "spill_data[170]", "spill_data[171]", "spill_data[172]", "spill_data[173]", "spill_data[174]", "spill_data[175]", "spill_data[177]", "spill_data[178]", "spill_data[179]", "spill_data[180]", "spill_data[181]", "spill_data[182]", "spill_data[183]", "spill_data[184]", "spill_data[185]", "spill_data[186]", "spill_data[187]", "spill_data[188]", "spill_data[189]", "spill_data[190]", "spill_data[191]", "spill_data[234]", "spill_data[235]", "spill_data[236]", "spill_data[237]", "spill_data[238]", "spill_data[239]", "spill_data[241]", "spill_data[242]", "spill_data[243]", "spill_data[244]", "spill_data[245]", "spill_data[246]", "spill_data[247]", "spill_data[248]", "spill_data[249]", "spill_data[250]", "spill_data[251]", "spill_data[252]", "spill_data[253]", "spill_data[254]", "spill_data[255]"]
reason = "each 64-bit slot of a bin word carries zero above its valid bit and between its 10-bit local index and the 16-bit field's end, as the word format states"

[[allow]]
what = "unread_input"
names = ["refill_data[42]", "refill_data[43]", "refill_data[44]", "refill_data[45]", "refill_data[46]", "refill_data[47]", "refill_data[49]", "refill_data[50]", "refill_data[51]", "refill_data[52]", "refill_data[53]", "refill_data[54]", "refill_data[55]", "refill_data[56]", "refill_data[57]", "refill_data[58]", "refill_data[59]", "refill_data[60]", "refill_data[61]", "refill_data[62]", "refill_data[63]", "refill_data[106]", "refill_data[107]", "refill_data[108]", "refill_data[109]", "refill_data[110]", "refill_data[111]", "refill_data[113]", "refill_data[114]", "refill_data[115]", "refill_data[116]", "refill_data[117]", "refill_data[118]", "refill_data[119]", "refill_data[120]", "refill_data[121]", "refill_data[122]", "refill_data[123]", "refill_data[124]", "refill_data[125]", "refill_data[126]", "refill_data[127]", "refill_data[170]", "refill_data[171]", "refill_data[172]", "refill_data[173]", "refill_data[174]", "refill_data[175]", "refill_data[177]", "refill_data[178]", "refill_data[179]", "refill_data[180]", "refill_data[181]", "refill_data[182]", "refill_data[183]", "refill_data[184]", "refill_data[185]", "refill_data[186]", "refill_data[187]", "refill_data[188]", "refill_data[189]", "refill_data[190]", "refill_data[191]", "refill_data[234]", "refill_data[235]", "refill_data[236]", "refill_data[237]", "refill_data[238]", "refill_data[239]", "refill_data[241]", "refill_data[242]", "refill_data[243]", "refill_data[244]", "refill_data[245]", "refill_data[246]", "refill_data[247]", "refill_data[248]", "refill_data[249]", "refill_data[250]", "refill_data[251]", "refill_data[252]", "refill_data[253]", "refill_data[254]", "refill_data[255]"]
reason = "the same zero fields of a returned bin word carry nothing that the tile needs, so they are not stored"
