# Detector slice, final revision
include = "signoff/mud_slice.limits.toml"
design = "designs/mud_slice_final.json"
name = "mud_slice-$variant"

# This repeats signoff/mud_slice.toml with the final revision's paths and a [frozen] table. It cannot include
# that file, because an included file's name and [vars] cannot be overridden, so the result would run as the base.

# Variant: the revision's own layout, or its engineering change with -D variant=final_eco, which keeps the
# revision's synthesized netlist
[vars]
variant = "final"

[files]
synth = "build/mud_slice-final/results/asap7/mud_slice/final/1_2_yosys.v"
odb = "build/mud_slice-final/results/asap7/mud_slice/$variant/6_final.odb"
gds = "build/mud_slice-final/results/asap7/mud_slice/$variant/6_final.gds"

# The final revision is built in the base's outline with the base's pins, so both are held to the base's routed
# database
[frozen]
start = "build/mud_slice-base/results/asap7/mud_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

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
