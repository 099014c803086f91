# Tile lane sign-off, 1.41 GHz revision

include = "signoff/tmc_lane_141.limits.toml"
design = "designs/tmc_lane_141.json"
patience = 2

# The last ECO round; give -D round=eco_141_N to sign off an earlier one
[vars]
round = "eco_141_1"

[files]
synth = "build/tmc_lane/1_synth.v"
def = "build/tmc_lane/$round.def"
gds = "build/tmc_lane/$round.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmc_lane_func_141.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmc_lane_shift.sdc"]

# The rounds start from the signed-off base layout and may only resize cells, swap their Vt and
# insert buffers
[frozen]
start = "build/tmc_lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# SRAM models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# Port budgets
# The lane's shares follow from the top's registers around it, derived in the lane's functional
# constraints. Each share is the part of the period spent outside the lane.
[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 35.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["dec_*", "smp_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["rec_*", "st_*", "edgel_*", "edger_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = "reg_in_*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "reg_out_*"
modes = ["func"]
output_pct = [0.0, 80.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0.0, 70.0]

# Reserved port bits
[[allow]]
what = "unread_input"
names = [
  "dec_tdata[86]", "dec_tdata[87]", "dec_tdata[88]", "dec_tdata[89]", "dec_tdata[90]",
  "dec_tdata[91]", "dec_tdata[92]", "dec_tdata[93]", "dec_tdata[94]", "dec_tdata[95]",
  "dec_tdata[96]", "dec_tdata[97]", "dec_tdata[98]", "dec_tdata[99]", "dec_tdata[100]",
  "dec_tdata[101]", "dec_tdata[102]", "dec_tdata[103]", "dec_tdata[104]", "dec_tdata[105]",
  "dec_tdata[106]", "dec_tdata[107]", "dec_tdata[108]", "dec_tdata[109]", "dec_tdata[110]",
  "dec_tdata[111]", "dec_tdata[112]", "dec_tdata[113]", "dec_tdata[114]", "dec_tdata[115]",
  "dec_tdata[116]", "dec_tdata[117]", "dec_tdata[118]", "dec_tdata[119]", "dec_tdata[120]",
  "dec_tdata[121]", "dec_tdata[122]", "dec_tdata[123]", "dec_tdata[124]", "dec_tdata[125]",
  "dec_tdata[126]", "dec_tdata[127]", "dec_tdata[128]", "dec_tdata[129]", "dec_tdata[130]",
  "dec_tdata[131]", "dec_tdata[132]", "dec_tdata[133]", "dec_tdata[134]", "dec_tdata[135]",
  "dec_tdata[136]", "dec_tdata[137]", "dec_tdata[138]", "dec_tdata[139]", "dec_tdata[140]",
  "dec_tdata[141]", "dec_tdata[142]", "dec_tdata[143]", "dec_tdata[144]", "dec_tdata[145]",
  "dec_tdata[146]", "dec_tdata[147]", "dec_tdata[148]", "dec_tdata[149]", "dec_tdata[150]",
  "dec_tdata[151]", "dec_tdata[152]", "dec_tdata[153]", "dec_tdata[154]", "dec_tdata[155]",
  "dec_tdata[156]", "dec_tdata[157]", "dec_tdata[158]", "dec_tdata[159]", "dec_tdata[160]",
  "dec_tdata[161]", "dec_tdata[162]", "dec_tdata[163]", "dec_tdata[164]", "dec_tdata[165]",
  "dec_tdata[166]", "dec_tdata[167]", "dec_tdata[168]", "dec_tdata[169]", "dec_tdata[170]",
  "dec_tdata[171]", "dec_tdata[172]", "dec_tdata[173]", "dec_tdata[174]", "dec_tdata[175]",
  "dec_tdata[176]", "dec_tdata[177]", "dec_tdata[178]", "dec_tdata[179]", "dec_tdata[180]",
  "dec_tdata[181]", "dec_tdata[182]", "dec_tdata[183]", "dec_tdata[184]", "dec_tdata[185]",
  "dec_tdata[186]", "dec_tdata[187]", "dec_tdata[188]", "dec_tdata[189]", "dec_tdata[190]",
  "dec_tdata[191]", "dec_tdata[192]", "dec_tdata[193]", "dec_tdata[194]", "dec_tdata[195]",
  "dec_tdata[196]", "dec_tdata[197]", "dec_tdata[198]", "dec_tdata[199]", "dec_tdata[200]",
  "dec_tdata[201]", "dec_tdata[202]", "dec_tdata[203]", "dec_tdata[204]", "dec_tdata[205]",
  "dec_tdata[206]", "dec_tdata[207]", "dec_tdata[208]", "dec_tdata[209]", "dec_tdata[210]",
  "dec_tdata[211]", "dec_tdata[212]", "dec_tdata[213]", "dec_tdata[214]", "dec_tdata[215]",
  "dec_tdata[216]", "dec_tdata[217]", "dec_tdata[218]", "dec_tdata[219]", "dec_tdata[220]",
  "dec_tdata[221]", "dec_tdata[222]", "dec_tdata[223]", "dec_tdata[224]", "dec_tdata[225]",
  "dec_tdata[226]", "dec_tdata[227]", "dec_tdata[228]", "dec_tdata[229]", "dec_tdata[230]",
  "dec_tdata[231]", "dec_tdata[232]", "dec_tdata[233]", "dec_tdata[234]", "dec_tdata[235]",
  "dec_tdata[236]", "dec_tdata[237]", "dec_tdata[238]", "dec_tdata[239]", "dec_tdata[240]",
  "dec_tdata[241]", "dec_tdata[242]", "dec_tdata[243]", "dec_tdata[244]", "dec_tdata[245]",
  "dec_tdata[246]", "dec_tdata[247]", "dec_tdata[248]", "dec_tdata[249]", "dec_tdata[250]",
  "dec_tdata[251]", "dec_tdata[252]", "dec_tdata[253]", "dec_tdata[254]", "dec_tdata[255]",
  "smp_tdata[241]", "smp_tdata[242]", "smp_tdata[243]", "smp_tdata[244]", "smp_tdata[245]",
  "smp_tdata[246]", "smp_tdata[247]", "reg_in_data[44]", "reg_in_data[45]", "reg_in_data[46]",
  "reg_in_data[47]"
]
reason = "reserved bits of the decision and sample beats and of the register chain, which the interface leaves unused"

[[allow]]
what = "constant_output"
names = [
  "edgel_data[99]", "edgel_data[100]", "edgel_data[101]", "edgel_data[102]", "edgel_data[103]",
  "edgel_data[104]", "edgel_data[105]", "edgel_data[106]", "edgel_data[107]",
  "edgel_data[108]", "edgel_data[109]", "edgel_data[110]", "edgel_data[111]",
  "edgel_data[112]", "edgel_data[113]", "edgel_data[114]", "edgel_data[115]",
  "edgel_data[116]", "edgel_data[117]", "edgel_data[118]", "edgel_data[119]",
  "edgel_data[120]", "edgel_data[121]", "edgel_data[122]", "edgel_data[123]",
  "edgel_data[124]", "edgel_data[125]", "edgel_data[126]", "edgel_data[127]", "edger_data[99]",
  "edger_data[100]", "edger_data[101]", "edger_data[102]", "edger_data[103]",
  "edger_data[104]", "edger_data[105]", "edger_data[106]", "edger_data[107]",
  "edger_data[108]", "edger_data[109]", "edger_data[110]", "edger_data[111]",
  "edger_data[112]", "edger_data[113]", "edger_data[114]", "edger_data[115]",
  "edger_data[116]", "edger_data[117]", "edger_data[118]", "edger_data[119]",
  "edger_data[120]", "edger_data[121]", "edger_data[122]", "edger_data[123]",
  "edger_data[124]", "edger_data[125]", "edger_data[126]", "edger_data[127]",
  "reg_out_data[44]", "reg_out_data[45]", "reg_out_data[46]", "reg_out_data[47]"
]
reason = "reserved bits of the edge entries and of the register chain, which the interface sends as 0"
