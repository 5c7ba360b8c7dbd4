include = "signoff/ifu.limits.toml"
design = "design.json"

[files]
synth = "build/ifu/synth.v"
odb = "build/ifu/final.odb"
gds = "build/ifu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = "sim/models/fakeram7_64x256.v"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain ones and the chains are stitched after global placement, from scan_in to scan_out, with scan_en on every SE pin"

[[allow]]
what = "constant_output"
names = ["dec_pc[0]", "dec_pc[1]", "dp_desc0_data[59]", "dp_desc0_data[60]", "dp_desc0_data[61]", "dp_desc0_data[62]",
         "dp_desc0_data[63]", "dp_desc0_data[79]", "dp_desc1_data[59]", "dp_desc1_data[60]", "dp_desc1_data[61]",
         "dp_desc1_data[62]", "dp_desc1_data[63]", "dp_desc1_data[79]", "fab_out_data[21]", "fab_out_data[22]",
         "fab_out_data[23]"]
reason = "the interface fixes these bits at 0: bundle addresses are word aligned, register file entries hold 0 in the reserved descriptor bits and above the 15-bit end address, and no reply header or register has a field in bits 23 to 21"

[[allow]]
what = "unread_input"
names = ["dec_redirect_pc[0]", "dec_redirect_pc[1]", "dec_redirect_pc[15]", "dec_redirect_pc[16]", "dec_redirect_pc[17]",
         "dec_redirect_pc[18]", "dec_redirect_pc[19]", "dec_redirect_pc[20]", "dec_redirect_pc[21]", "dec_redirect_pc[22]",
         "dec_redirect_pc[23]", "dec_redirect_pc[24]", "dec_redirect_pc[25]", "dec_redirect_pc[26]", "dec_redirect_pc[27]",
         "dec_redirect_pc[28]", "dec_redirect_pc[29]", "dec_redirect_pc[30]", "dec_redirect_pc[31]", "fab_in_data[16]",
         "fab_in_data[17]", "fab_in_data[18]", "fab_in_data[19]", "fab_in_data[20]", "fab_in_data[21]", "fab_in_data[22]",
         "fab_in_data[23]"]
reason = "the interface ignores these bits: a redirect uses address bits 14 to 2 of the 32-bit port, and configuration words carry no field in bits 23 to 16 (reserved in headers, above every register's width in data)"
