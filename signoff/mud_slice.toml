include = "signoff/mud_slice.limits.toml"
design = "designs/mud_slice.json"
name = "mud_slice-$variant"

# Revision: base, or final with -D rev=final. Variant: the revision's own layout, or its engineering change
# with -D variant=base_eco, which keeps the revision's synthesized netlist.
[vars]
rev = "base"
variant = "$rev"

[files]
synth = "build/mud_slice-$rev/results/asap7/mud_slice/$rev/1_2_yosys.v"
odb = "build/mud_slice-$rev/results/asap7/mud_slice/$variant/6_final.odb"
gds = "build/mud_slice-$rev/results/asap7/mud_slice/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mud_slice.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mud_slice.scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan chain ports: the slice keeps 30% and leaves 70% to the top, whose chain ports lie on its south edge
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# The slice keeps 40% of the period at its ports and leaves 60% outside, in both modes
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after floorplan and stitches two chains after global placement"

# The interface gives the slice a test_mode port (Interfaces, "Detector slice ports"), but the slice's reset is
# synchronous and comes from the top, so the slice has no reset synchronizer for test_mode to bypass; its only
# test logic is scan, which scan_en drives.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass; scan_en alone drives its scan logic"
