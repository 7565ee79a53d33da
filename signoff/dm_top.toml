include = "signoff/dm_top.limits.toml"
design = "designs/dm_top.json"

[files]
synth = "build/dm_top/1_synth.v"
odb = "build/dm_top/6_final.odb"
gds = "build/dm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dm_top.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "dm_tile"
lef = "build/dm_tile/dm_tile.lef"
gds = "build/dm_tile/6_final.gds"
lib = { slow = "build/dm_tile/dm_tile_ss.lib", typical = "build/dm_tile/dm_tile_tt.lib", fast = "build/dm_tile/dm_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after placement"
