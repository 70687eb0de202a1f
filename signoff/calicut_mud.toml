include = "signoff/calicut_mud.limits.toml"
design = "designs/calicut_mud.json"
name = "calicut_mud-$rev"
# The top waits for all eight slices, so every tool gets more time
patience = 3

# Revision (base, or final with -D rev=final) and slice views: the routed slice's own, or the planned ones
# with -D slice_views=build/planned-base
[vars]
rev = "base"
slice_views = "build/mud_slice-base/views"

[files]
synth = "build/calicut_mud-$rev/results/asap7/calicut_mud/$rev/1_2_yosys.v"
odb = "build/calicut_mud-$rev/results/asap7/calicut_mud/$rev/6_final.odb"
gds = "build/calicut_mud-$rev/results/asap7/calicut_mud/$rev/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/calicut_mud.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/calicut_mud.scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "mud_slice"
lef = "$slice_views/mud_slice.lef"
gds = "$slice_views/mud_slice.gds"
report = "build/signoff/mud_slice-$rev/report.json"
lib = { slow = "$slice_views/mud_slice_slow.lib", typical = "$slice_views/mud_slice_typical.lib", fast = "$slice_views/mud_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after floorplan and stitches chains 16 and 17 after global placement"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[17]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[25]", "ahb_hrdata[28]",
  "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "above bit 15 only the ID register (0x4D55_4401, 0x4D55_4402 in the final revision) has bits, and these are its zeros (doc/interface/calicut_mud.rst, registers)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
  "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
  "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
  "ahb_hwdata[31]"]
reason = "the widest writable register, the slot configuration, has 14 bits; a transfer is taken on htrans[1] alone (NONSEQ and SEQ), as AHB-Lite allows"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through mud_reset_sync in its own domain"

# In scan_shift mode test_mode bypasses the reset synchronizers and the tester holds both resets released; signoff
# searches no crossing in that mode, and an entry for it matched nothing and failed (sign-off of run top-base-r13)

[[crossing]]
scheme = "synchroniser"
from = ["*_handshake*request", "*_handshake*acknowledge"]
reason = "request and acknowledge of the configuration and status handshakes, each through mud_sync in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.config_loaded", "u_core_config.core_alive"]
reason = "the core's loaded and alive flags, static for many fabric cycles, through mud_sync in u_config_regs"

[[crossing]]
scheme = "qualified"
from = ["*_handshake*dst_data*"]
reason = "held configuration and status words (held_data, which synthesis names after dst_data), loaded only while the other side is idle and taken on the synchronized request"

[power]
# Each slice draws its own sign-off power under the workload (run slice-base-r8)
macro_mw.mud_slice = 49.4
# VDD: 72 bumps
sources.VDD = [
  ["M9", 39.416, 24.000], ["M9", 39.416, 28.000], ["M9", 39.416, 32.000], ["M9", 39.416, 36.000],
  ["M9", 99.416, 24.000], ["M9", 99.416, 28.000], ["M9", 99.416, 32.000], ["M9", 99.416, 36.000],
  ["M9", 159.416, 24.000], ["M9", 159.416, 28.000], ["M9", 159.416, 32.000], ["M9", 159.416, 36.000],
  ["M9", 219.416, 24.000], ["M9", 219.416, 28.000], ["M9", 219.416, 32.000], ["M9", 219.416, 36.000],
  ["M9", 279.416, 24.000], ["M9", 279.416, 28.000], ["M9", 279.416, 32.000], ["M9", 279.416, 36.000],
  ["M9", 339.416, 24.000], ["M9", 339.416, 28.000], ["M9", 339.416, 32.000], ["M9", 339.416, 36.000],
  ["M9", 399.416, 24.000], ["M9", 399.416, 28.000], ["M9", 399.416, 32.000], ["M9", 399.416, 36.000],
  ["M9", 459.416, 24.000], ["M9", 459.416, 28.000], ["M9", 459.416, 32.000], ["M9", 459.416, 36.000],
  ["M9", 519.416, 24.000], ["M9", 519.416, 28.000], ["M9", 519.416, 32.000], ["M9", 519.416, 36.000],
  ["M9", 579.416, 24.000], ["M9", 579.416, 28.000], ["M9", 579.416, 32.000], ["M9", 579.416, 36.000],
  ["M9", 639.416, 24.000], ["M9", 639.416, 28.000], ["M9", 639.416, 32.000], ["M9", 639.416, 36.000],
  ["M9", 699.416, 24.000], ["M9", 699.416, 28.000], ["M9", 699.416, 32.000], ["M9", 699.416, 36.000],
  ["M9", 39.416, 84.000], ["M9", 39.416, 88.000], ["M9", 39.416, 92.000], ["M9", 39.416, 96.000],
  ["M9", 99.416, 84.000], ["M9", 99.416, 88.000], ["M9", 99.416, 92.000], ["M9", 99.416, 96.000],
  ["M9", 159.416, 84.000], ["M9", 159.416, 88.000], ["M9", 159.416, 92.000], ["M9", 159.416, 96.000],
  ["M9", 219.416, 84.000], ["M9", 219.416, 88.000], ["M9", 219.416, 92.000], ["M9", 219.416, 96.000],
  ["M9", 279.416, 84.000], ["M9", 279.416, 88.000], ["M9", 279.416, 92.000], ["M9", 279.416, 96.000],
  ["M9", 339.416, 84.000], ["M9", 339.416, 88.000], ["M9", 339.416, 92.000], ["M9", 339.416, 96.000],
  ["M9", 399.416, 84.000], ["M9", 399.416, 88.000], ["M9", 399.416, 92.000], ["M9", 399.416, 96.000],
  ["M9", 459.416, 84.000], ["M9", 459.416, 88.000], ["M9", 459.416, 92.000], ["M9", 459.416, 96.000],
  ["M9", 519.416, 84.000], ["M9", 519.416, 88.000], ["M9", 519.416, 92.000], ["M9", 519.416, 96.000],
  ["M9", 579.416, 84.000], ["M9", 579.416, 88.000], ["M9", 579.416, 92.000], ["M9", 579.416, 96.000],
  ["M9", 639.416, 84.000], ["M9", 639.416, 88.000], ["M9", 639.416, 92.000], ["M9", 639.416, 96.000],
  ["M9", 699.416, 84.000], ["M9", 699.416, 88.000], ["M9", 699.416, 92.000], ["M9", 699.416, 96.000],
  ["M9", 39.416, 144.000], ["M9", 39.416, 148.000], ["M9", 39.416, 152.000], ["M9", 39.416, 156.000],
  ["M9", 99.416, 144.000], ["M9", 99.416, 148.000], ["M9", 99.416, 152.000], ["M9", 99.416, 156.000],
  ["M9", 159.416, 144.000], ["M9", 159.416, 148.000], ["M9", 159.416, 152.000], ["M9", 159.416, 156.000],
  ["M9", 219.416, 144.000], ["M9", 219.416, 148.000], ["M9", 219.416, 152.000], ["M9", 219.416, 156.000],
  ["M9", 279.416, 144.000], ["M9", 279.416, 148.000], ["M9", 279.416, 152.000], ["M9", 279.416, 156.000],
  ["M9", 339.416, 144.000], ["M9", 339.416, 148.000], ["M9", 339.416, 152.000], ["M9", 339.416, 156.000],
  ["M9", 399.416, 144.000], ["M9", 399.416, 148.000], ["M9", 399.416, 152.000], ["M9", 399.416, 156.000],
  ["M9", 459.416, 144.000], ["M9", 459.416, 148.000], ["M9", 459.416, 152.000], ["M9", 459.416, 156.000],
  ["M9", 519.416, 144.000], ["M9", 519.416, 148.000], ["M9", 519.416, 152.000], ["M9", 519.416, 156.000],
  ["M9", 579.416, 144.000], ["M9", 579.416, 148.000], ["M9", 579.416, 152.000], ["M9", 579.416, 156.000],
  ["M9", 639.416, 144.000], ["M9", 639.416, 148.000], ["M9", 639.416, 152.000], ["M9", 639.416, 156.000],
  ["M9", 699.416, 144.000], ["M9", 699.416, 148.000], ["M9", 699.416, 152.000], ["M9", 699.416, 156.000],
  ["M9", 39.416, 204.000], ["M9", 39.416, 208.000], ["M9", 39.416, 212.000], ["M9", 39.416, 216.000],
  ["M9", 99.416, 204.000], ["M9", 99.416, 208.000], ["M9", 99.416, 212.000], ["M9", 99.416, 216.000],
  ["M9", 159.416, 204.000], ["M9", 159.416, 208.000], ["M9", 159.416, 212.000], ["M9", 159.416, 216.000],
  ["M9", 219.416, 204.000], ["M9", 219.416, 208.000], ["M9", 219.416, 212.000], ["M9", 219.416, 216.000],
  ["M9", 279.416, 204.000], ["M9", 279.416, 208.000], ["M9", 279.416, 212.000], ["M9", 279.416, 216.000],
  ["M9", 339.416, 204.000], ["M9", 339.416, 208.000], ["M9", 339.416, 212.000], ["M9", 339.416, 216.000],
  ["M9", 399.416, 204.000], ["M9", 399.416, 208.000], ["M9", 399.416, 212.000], ["M9", 399.416, 216.000],
  ["M9", 459.416, 204.000], ["M9", 459.416, 208.000], ["M9", 459.416, 212.000], ["M9", 459.416, 216.000],
  ["M9", 519.416, 204.000], ["M9", 519.416, 208.000], ["M9", 519.416, 212.000], ["M9", 519.416, 216.000],
  ["M9", 579.416, 204.000], ["M9", 579.416, 208.000], ["M9", 579.416, 212.000], ["M9", 579.416, 216.000],
  ["M9", 639.416, 204.000], ["M9", 639.416, 208.000], ["M9", 639.416, 212.000], ["M9", 639.416, 216.000],
  ["M9", 699.416, 204.000], ["M9", 699.416, 208.000], ["M9", 699.416, 212.000], ["M9", 699.416, 216.000],
  ["M9", 39.416, 264.000], ["M9", 39.416, 268.000], ["M9", 39.416, 272.000], ["M9", 39.416, 276.000],
  ["M9", 99.416, 264.000], ["M9", 99.416, 268.000], ["M9", 99.416, 272.000], ["M9", 99.416, 276.000],
  ["M9", 159.416, 264.000], ["M9", 159.416, 268.000], ["M9", 159.416, 272.000], ["M9", 159.416, 276.000],
  ["M9", 219.416, 264.000], ["M9", 219.416, 268.000], ["M9", 219.416, 272.000], ["M9", 219.416, 276.000],
  ["M9", 279.416, 264.000], ["M9", 279.416, 268.000], ["M9", 279.416, 272.000], ["M9", 279.416, 276.000],
  ["M9", 339.416, 264.000], ["M9", 339.416, 268.000], ["M9", 339.416, 272.000], ["M9", 339.416, 276.000],
  ["M9", 399.416, 264.000], ["M9", 399.416, 268.000], ["M9", 399.416, 272.000], ["M9", 399.416, 276.000],
  ["M9", 459.416, 264.000], ["M9", 459.416, 268.000], ["M9", 459.416, 272.000], ["M9", 459.416, 276.000],
  ["M9", 519.416, 264.000], ["M9", 519.416, 268.000], ["M9", 519.416, 272.000], ["M9", 519.416, 276.000],
  ["M9", 579.416, 264.000], ["M9", 579.416, 268.000], ["M9", 579.416, 272.000], ["M9", 579.416, 276.000],
  ["M9", 639.416, 264.000], ["M9", 639.416, 268.000], ["M9", 639.416, 272.000], ["M9", 639.416, 276.000],
  ["M9", 699.416, 264.000], ["M9", 699.416, 268.000], ["M9", 699.416, 272.000], ["M9", 699.416, 276.000],
  ["M9", 39.416, 324.000], ["M9", 39.416, 328.000], ["M9", 39.416, 332.000], ["M9", 39.416, 336.000],
  ["M9", 99.416, 324.000], ["M9", 99.416, 328.000], ["M9", 99.416, 332.000], ["M9", 99.416, 336.000],
  ["M9", 159.416, 324.000], ["M9", 159.416, 328.000], ["M9", 159.416, 332.000], ["M9", 159.416, 336.000],
  ["M9", 219.416, 324.000], ["M9", 219.416, 328.000], ["M9", 219.416, 332.000], ["M9", 219.416, 336.000],
  ["M9", 279.416, 324.000], ["M9", 279.416, 328.000], ["M9", 279.416, 332.000], ["M9", 279.416, 336.000],
  ["M9", 339.416, 324.000], ["M9", 339.416, 328.000], ["M9", 339.416, 332.000], ["M9", 339.416, 336.000],
  ["M9", 399.416, 324.000], ["M9", 399.416, 328.000], ["M9", 399.416, 332.000], ["M9", 399.416, 336.000],
  ["M9", 459.416, 324.000], ["M9", 459.416, 328.000], ["M9", 459.416, 332.000], ["M9", 459.416, 336.000],
  ["M9", 519.416, 324.000], ["M9", 519.416, 328.000], ["M9", 519.416, 332.000], ["M9", 519.416, 336.000],
  ["M9", 579.416, 324.000], ["M9", 579.416, 328.000], ["M9", 579.416, 332.000], ["M9", 579.416, 336.000],
  ["M9", 639.416, 324.000], ["M9", 639.416, 328.000], ["M9", 639.416, 332.000], ["M9", 639.416, 336.000],
  ["M9", 699.416, 324.000], ["M9", 699.416, 328.000], ["M9", 699.416, 332.000], ["M9", 699.416, 336.000],
]
# VSS: 55 bumps
sources.VSS = [
  ["M9", 69.416, 54.000], ["M9", 69.416, 58.000], ["M9", 69.416, 62.000], ["M9", 69.416, 66.000],
  ["M9", 129.416, 54.000], ["M9", 129.416, 58.000], ["M9", 129.416, 62.000], ["M9", 129.416, 66.000],
  ["M9", 189.416, 54.000], ["M9", 189.416, 58.000], ["M9", 189.416, 62.000], ["M9", 189.416, 66.000],
  ["M9", 249.416, 54.000], ["M9", 249.416, 58.000], ["M9", 249.416, 62.000], ["M9", 249.416, 66.000],
  ["M9", 309.416, 54.000], ["M9", 309.416, 58.000], ["M9", 309.416, 62.000], ["M9", 309.416, 66.000],
  ["M9", 369.416, 54.000], ["M9", 369.416, 58.000], ["M9", 369.416, 62.000], ["M9", 369.416, 66.000],
  ["M9", 429.416, 54.000], ["M9", 429.416, 58.000], ["M9", 429.416, 62.000], ["M9", 429.416, 66.000],
  ["M9", 489.416, 54.000], ["M9", 489.416, 58.000], ["M9", 489.416, 62.000], ["M9", 489.416, 66.000],
  ["M9", 549.416, 54.000], ["M9", 549.416, 58.000], ["M9", 549.416, 62.000], ["M9", 549.416, 66.000],
  ["M9", 609.416, 54.000], ["M9", 609.416, 58.000], ["M9", 609.416, 62.000], ["M9", 609.416, 66.000],
  ["M9", 669.416, 54.000], ["M9", 669.416, 58.000], ["M9", 669.416, 62.000], ["M9", 669.416, 66.000],
  ["M9", 69.416, 114.000], ["M9", 69.416, 118.000], ["M9", 69.416, 122.000], ["M9", 69.416, 126.000],
  ["M9", 129.416, 114.000], ["M9", 129.416, 118.000], ["M9", 129.416, 122.000], ["M9", 129.416, 126.000],
  ["M9", 189.416, 114.000], ["M9", 189.416, 118.000], ["M9", 189.416, 122.000], ["M9", 189.416, 126.000],
  ["M9", 249.416, 114.000], ["M9", 249.416, 118.000], ["M9", 249.416, 122.000], ["M9", 249.416, 126.000],
  ["M9", 309.416, 114.000], ["M9", 309.416, 118.000], ["M9", 309.416, 122.000], ["M9", 309.416, 126.000],
  ["M9", 369.416, 114.000], ["M9", 369.416, 118.000], ["M9", 369.416, 122.000], ["M9", 369.416, 126.000],
  ["M9", 429.416, 114.000], ["M9", 429.416, 118.000], ["M9", 429.416, 122.000], ["M9", 429.416, 126.000],
  ["M9", 489.416, 114.000], ["M9", 489.416, 118.000], ["M9", 489.416, 122.000], ["M9", 489.416, 126.000],
  ["M9", 549.416, 114.000], ["M9", 549.416, 118.000], ["M9", 549.416, 122.000], ["M9", 549.416, 126.000],
  ["M9", 609.416, 114.000], ["M9", 609.416, 118.000], ["M9", 609.416, 122.000], ["M9", 609.416, 126.000],
  ["M9", 669.416, 114.000], ["M9", 669.416, 118.000], ["M9", 669.416, 122.000], ["M9", 669.416, 126.000],
  ["M9", 69.416, 174.000], ["M9", 69.416, 178.000], ["M9", 69.416, 182.000], ["M9", 69.416, 186.000],
  ["M9", 129.416, 174.000], ["M9", 129.416, 178.000], ["M9", 129.416, 182.000], ["M9", 129.416, 186.000],
  ["M9", 189.416, 174.000], ["M9", 189.416, 178.000], ["M9", 189.416, 182.000], ["M9", 189.416, 186.000],
  ["M9", 249.416, 174.000], ["M9", 249.416, 178.000], ["M9", 249.416, 182.000], ["M9", 249.416, 186.000],
  ["M9", 309.416, 174.000], ["M9", 309.416, 178.000], ["M9", 309.416, 182.000], ["M9", 309.416, 186.000],
  ["M9", 369.416, 174.000], ["M9", 369.416, 178.000], ["M9", 369.416, 182.000], ["M9", 369.416, 186.000],
  ["M9", 429.416, 174.000], ["M9", 429.416, 178.000], ["M9", 429.416, 182.000], ["M9", 429.416, 186.000],
  ["M9", 489.416, 174.000], ["M9", 489.416, 178.000], ["M9", 489.416, 182.000], ["M9", 489.416, 186.000],
  ["M9", 549.416, 174.000], ["M9", 549.416, 178.000], ["M9", 549.416, 182.000], ["M9", 549.416, 186.000],
  ["M9", 609.416, 174.000], ["M9", 609.416, 178.000], ["M9", 609.416, 182.000], ["M9", 609.416, 186.000],
  ["M9", 669.416, 174.000], ["M9", 669.416, 178.000], ["M9", 669.416, 182.000], ["M9", 669.416, 186.000],
  ["M9", 69.416, 234.000], ["M9", 69.416, 238.000], ["M9", 69.416, 242.000], ["M9", 69.416, 246.000],
  ["M9", 129.416, 234.000], ["M9", 129.416, 238.000], ["M9", 129.416, 242.000], ["M9", 129.416, 246.000],
  ["M9", 189.416, 234.000], ["M9", 189.416, 238.000], ["M9", 189.416, 242.000], ["M9", 189.416, 246.000],
  ["M9", 249.416, 234.000], ["M9", 249.416, 238.000], ["M9", 249.416, 242.000], ["M9", 249.416, 246.000],
  ["M9", 309.416, 234.000], ["M9", 309.416, 238.000], ["M9", 309.416, 242.000], ["M9", 309.416, 246.000],
  ["M9", 369.416, 234.000], ["M9", 369.416, 238.000], ["M9", 369.416, 242.000], ["M9", 369.416, 246.000],
  ["M9", 429.416, 234.000], ["M9", 429.416, 238.000], ["M9", 429.416, 242.000], ["M9", 429.416, 246.000],
  ["M9", 489.416, 234.000], ["M9", 489.416, 238.000], ["M9", 489.416, 242.000], ["M9", 489.416, 246.000],
  ["M9", 549.416, 234.000], ["M9", 549.416, 238.000], ["M9", 549.416, 242.000], ["M9", 549.416, 246.000],
  ["M9", 609.416, 234.000], ["M9", 609.416, 238.000], ["M9", 609.416, 242.000], ["M9", 609.416, 246.000],
  ["M9", 669.416, 234.000], ["M9", 669.416, 238.000], ["M9", 669.416, 242.000], ["M9", 669.416, 246.000],
  ["M9", 69.416, 294.000], ["M9", 69.416, 298.000], ["M9", 69.416, 302.000], ["M9", 69.416, 306.000],
  ["M9", 129.416, 294.000], ["M9", 129.416, 298.000], ["M9", 129.416, 302.000], ["M9", 129.416, 306.000],
  ["M9", 189.416, 294.000], ["M9", 189.416, 298.000], ["M9", 189.416, 302.000], ["M9", 189.416, 306.000],
  ["M9", 249.416, 294.000], ["M9", 249.416, 298.000], ["M9", 249.416, 302.000], ["M9", 249.416, 306.000],
  ["M9", 309.416, 294.000], ["M9", 309.416, 298.000], ["M9", 309.416, 302.000], ["M9", 309.416, 306.000],
  ["M9", 369.416, 294.000], ["M9", 369.416, 298.000], ["M9", 369.416, 302.000], ["M9", 369.416, 306.000],
  ["M9", 429.416, 294.000], ["M9", 429.416, 298.000], ["M9", 429.416, 302.000], ["M9", 429.416, 306.000],
  ["M9", 489.416, 294.000], ["M9", 489.416, 298.000], ["M9", 489.416, 302.000], ["M9", 489.416, 306.000],
  ["M9", 549.416, 294.000], ["M9", 549.416, 298.000], ["M9", 549.416, 302.000], ["M9", 549.416, 306.000],
  ["M9", 609.416, 294.000], ["M9", 609.416, 298.000], ["M9", 609.416, 302.000], ["M9", 609.416, 306.000],
  ["M9", 669.416, 294.000], ["M9", 669.416, 298.000], ["M9", 669.416, 302.000], ["M9", 669.416, 306.000],
]
