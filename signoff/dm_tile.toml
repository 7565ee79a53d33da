include = "signoff/dm_tile.limits.toml"
design = "designs/dm_tile.json"

[files]
synth = "build/dm_tile/1_synth.v"
odb = "build/dm_tile/6_final.odb"
gds = "build/dm_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dm_tile.shift.sdc"]

# Tile budgets: each input comes from a distribution register in the top's
# channel, each output goes to one, so the period is split half and half
# (doc/floorplan.rst, "Tile port budgets").
[[timing.port]]
name = ["rst_n", "adv", "bc_*", "ld_*", "amp_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after placement"
