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
  ["M9", 30.000, 24.000], ["M9", 30.000, 28.000], ["M9", 30.000, 32.000], ["M9", 30.000, 36.000],
  ["M9", 90.000, 24.000], ["M9", 90.000, 28.000], ["M9", 90.000, 32.000], ["M9", 90.000, 36.000],
  ["M9", 150.000, 24.000], ["M9", 150.000, 28.000], ["M9", 150.000, 32.000], ["M9", 150.000, 36.000],
  ["M9", 210.000, 24.000], ["M9", 210.000, 28.000], ["M9", 210.000, 32.000], ["M9", 210.000, 36.000],
  ["M9", 270.000, 24.000], ["M9", 270.000, 28.000], ["M9", 270.000, 32.000], ["M9", 270.000, 36.000],
  ["M9", 330.000, 24.000], ["M9", 330.000, 28.000], ["M9", 330.000, 32.000], ["M9", 330.000, 36.000],
  ["M9", 390.000, 24.000], ["M9", 390.000, 28.000], ["M9", 390.000, 32.000], ["M9", 390.000, 36.000],
  ["M9", 450.000, 24.000], ["M9", 450.000, 28.000], ["M9", 450.000, 32.000], ["M9", 450.000, 36.000],
  ["M9", 510.000, 24.000], ["M9", 510.000, 28.000], ["M9", 510.000, 32.000], ["M9", 510.000, 36.000],
  ["M9", 570.000, 24.000], ["M9", 570.000, 28.000], ["M9", 570.000, 32.000], ["M9", 570.000, 36.000],
  ["M9", 630.000, 24.000], ["M9", 630.000, 28.000], ["M9", 630.000, 32.000], ["M9", 630.000, 36.000],
  ["M9", 690.000, 24.000], ["M9", 690.000, 28.000], ["M9", 690.000, 32.000], ["M9", 690.000, 36.000],
  ["M9", 30.000, 84.000], ["M9", 30.000, 88.000], ["M9", 30.000, 92.000], ["M9", 30.000, 96.000],
  ["M9", 90.000, 84.000], ["M9", 90.000, 88.000], ["M9", 90.000, 92.000], ["M9", 90.000, 96.000],
  ["M9", 150.000, 84.000], ["M9", 150.000, 88.000], ["M9", 150.000, 92.000], ["M9", 150.000, 96.000],
  ["M9", 210.000, 84.000], ["M9", 210.000, 88.000], ["M9", 210.000, 92.000], ["M9", 210.000, 96.000],
  ["M9", 270.000, 84.000], ["M9", 270.000, 88.000], ["M9", 270.000, 92.000], ["M9", 270.000, 96.000],
  ["M9", 330.000, 84.000], ["M9", 330.000, 88.000], ["M9", 330.000, 92.000], ["M9", 330.000, 96.000],
  ["M9", 390.000, 84.000], ["M9", 390.000, 88.000], ["M9", 390.000, 92.000], ["M9", 390.000, 96.000],
  ["M9", 450.000, 84.000], ["M9", 450.000, 88.000], ["M9", 450.000, 92.000], ["M9", 450.000, 96.000],
  ["M9", 510.000, 84.000], ["M9", 510.000, 88.000], ["M9", 510.000, 92.000], ["M9", 510.000, 96.000],
  ["M9", 570.000, 84.000], ["M9", 570.000, 88.000], ["M9", 570.000, 92.000], ["M9", 570.000, 96.000],
  ["M9", 630.000, 84.000], ["M9", 630.000, 88.000], ["M9", 630.000, 92.000], ["M9", 630.000, 96.000],
  ["M9", 690.000, 84.000], ["M9", 690.000, 88.000], ["M9", 690.000, 92.000], ["M9", 690.000, 96.000],
  ["M9", 30.000, 144.000], ["M9", 30.000, 148.000], ["M9", 30.000, 152.000], ["M9", 30.000, 156.000],
  ["M9", 90.000, 144.000], ["M9", 90.000, 148.000], ["M9", 90.000, 152.000], ["M9", 90.000, 156.000],
  ["M9", 150.000, 144.000], ["M9", 150.000, 148.000], ["M9", 150.000, 152.000], ["M9", 150.000, 156.000],
  ["M9", 210.000, 144.000], ["M9", 210.000, 148.000], ["M9", 210.000, 152.000], ["M9", 210.000, 156.000],
  ["M9", 270.000, 144.000], ["M9", 270.000, 148.000], ["M9", 270.000, 152.000], ["M9", 270.000, 156.000],
  ["M9", 330.000, 144.000], ["M9", 330.000, 148.000], ["M9", 330.000, 152.000], ["M9", 330.000, 156.000],
  ["M9", 390.000, 144.000], ["M9", 390.000, 148.000], ["M9", 390.000, 152.000], ["M9", 390.000, 156.000],
  ["M9", 450.000, 144.000], ["M9", 450.000, 148.000], ["M9", 450.000, 152.000], ["M9", 450.000, 156.000],
  ["M9", 510.000, 144.000], ["M9", 510.000, 148.000], ["M9", 510.000, 152.000], ["M9", 510.000, 156.000],
  ["M9", 570.000, 144.000], ["M9", 570.000, 148.000], ["M9", 570.000, 152.000], ["M9", 570.000, 156.000],
  ["M9", 630.000, 144.000], ["M9", 630.000, 148.000], ["M9", 630.000, 152.000], ["M9", 630.000, 156.000],
  ["M9", 690.000, 144.000], ["M9", 690.000, 148.000], ["M9", 690.000, 152.000], ["M9", 690.000, 156.000],
  ["M9", 30.000, 204.000], ["M9", 30.000, 208.000], ["M9", 30.000, 212.000], ["M9", 30.000, 216.000],
  ["M9", 90.000, 204.000], ["M9", 90.000, 208.000], ["M9", 90.000, 212.000], ["M9", 90.000, 216.000],
  ["M9", 150.000, 204.000], ["M9", 150.000, 208.000], ["M9", 150.000, 212.000], ["M9", 150.000, 216.000],
  ["M9", 210.000, 204.000], ["M9", 210.000, 208.000], ["M9", 210.000, 212.000], ["M9", 210.000, 216.000],
  ["M9", 270.000, 204.000], ["M9", 270.000, 208.000], ["M9", 270.000, 212.000], ["M9", 270.000, 216.000],
  ["M9", 330.000, 204.000], ["M9", 330.000, 208.000], ["M9", 330.000, 212.000], ["M9", 330.000, 216.000],
  ["M9", 390.000, 204.000], ["M9", 390.000, 208.000], ["M9", 390.000, 212.000], ["M9", 390.000, 216.000],
  ["M9", 450.000, 204.000], ["M9", 450.000, 208.000], ["M9", 450.000, 212.000], ["M9", 450.000, 216.000],
  ["M9", 510.000, 204.000], ["M9", 510.000, 208.000], ["M9", 510.000, 212.000], ["M9", 510.000, 216.000],
  ["M9", 570.000, 204.000], ["M9", 570.000, 208.000], ["M9", 570.000, 212.000], ["M9", 570.000, 216.000],
  ["M9", 630.000, 204.000], ["M9", 630.000, 208.000], ["M9", 630.000, 212.000], ["M9", 630.000, 216.000],
  ["M9", 690.000, 204.000], ["M9", 690.000, 208.000], ["M9", 690.000, 212.000], ["M9", 690.000, 216.000],
  ["M9", 30.000, 264.000], ["M9", 30.000, 268.000], ["M9", 30.000, 272.000], ["M9", 30.000, 276.000],
  ["M9", 90.000, 264.000], ["M9", 90.000, 268.000], ["M9", 90.000, 272.000], ["M9", 90.000, 276.000],
  ["M9", 150.000, 264.000], ["M9", 150.000, 268.000], ["M9", 150.000, 272.000], ["M9", 150.000, 276.000],
  ["M9", 210.000, 264.000], ["M9", 210.000, 268.000], ["M9", 210.000, 272.000], ["M9", 210.000, 276.000],
  ["M9", 270.000, 264.000], ["M9", 270.000, 268.000], ["M9", 270.000, 272.000], ["M9", 270.000, 276.000],
  ["M9", 330.000, 264.000], ["M9", 330.000, 268.000], ["M9", 330.000, 272.000], ["M9", 330.000, 276.000],
  ["M9", 390.000, 264.000], ["M9", 390.000, 268.000], ["M9", 390.000, 272.000], ["M9", 390.000, 276.000],
  ["M9", 450.000, 264.000], ["M9", 450.000, 268.000], ["M9", 450.000, 272.000], ["M9", 450.000, 276.000],
  ["M9", 510.000, 264.000], ["M9", 510.000, 268.000], ["M9", 510.000, 272.000], ["M9", 510.000, 276.000],
  ["M9", 570.000, 264.000], ["M9", 570.000, 268.000], ["M9", 570.000, 272.000], ["M9", 570.000, 276.000],
  ["M9", 630.000, 264.000], ["M9", 630.000, 268.000], ["M9", 630.000, 272.000], ["M9", 630.000, 276.000],
  ["M9", 690.000, 264.000], ["M9", 690.000, 268.000], ["M9", 690.000, 272.000], ["M9", 690.000, 276.000],
  ["M9", 30.000, 324.000], ["M9", 30.000, 328.000], ["M9", 30.000, 332.000], ["M9", 30.000, 336.000],
  ["M9", 90.000, 324.000], ["M9", 90.000, 328.000], ["M9", 90.000, 332.000], ["M9", 90.000, 336.000],
  ["M9", 150.000, 324.000], ["M9", 150.000, 328.000], ["M9", 150.000, 332.000], ["M9", 150.000, 336.000],
  ["M9", 210.000, 324.000], ["M9", 210.000, 328.000], ["M9", 210.000, 332.000], ["M9", 210.000, 336.000],
  ["M9", 270.000, 324.000], ["M9", 270.000, 328.000], ["M9", 270.000, 332.000], ["M9", 270.000, 336.000],
  ["M9", 330.000, 324.000], ["M9", 330.000, 328.000], ["M9", 330.000, 332.000], ["M9", 330.000, 336.000],
  ["M9", 390.000, 324.000], ["M9", 390.000, 328.000], ["M9", 390.000, 332.000], ["M9", 390.000, 336.000],
  ["M9", 450.000, 324.000], ["M9", 450.000, 328.000], ["M9", 450.000, 332.000], ["M9", 450.000, 336.000],
  ["M9", 510.000, 324.000], ["M9", 510.000, 328.000], ["M9", 510.000, 332.000], ["M9", 510.000, 336.000],
  ["M9", 570.000, 324.000], ["M9", 570.000, 328.000], ["M9", 570.000, 332.000], ["M9", 570.000, 336.000],
  ["M9", 630.000, 324.000], ["M9", 630.000, 328.000], ["M9", 630.000, 332.000], ["M9", 630.000, 336.000],
  ["M9", 690.000, 324.000], ["M9", 690.000, 328.000], ["M9", 690.000, 332.000], ["M9", 690.000, 336.000],
]
# VSS: 66 bumps
sources.VSS = [
  ["M9", 60.000, 54.000], ["M9", 60.000, 58.000], ["M9", 60.000, 62.000], ["M9", 60.000, 66.000],
  ["M9", 120.000, 54.000], ["M9", 120.000, 58.000], ["M9", 120.000, 62.000], ["M9", 120.000, 66.000],
  ["M9", 180.000, 54.000], ["M9", 180.000, 58.000], ["M9", 180.000, 62.000], ["M9", 180.000, 66.000],
  ["M9", 240.000, 54.000], ["M9", 240.000, 58.000], ["M9", 240.000, 62.000], ["M9", 240.000, 66.000],
  ["M9", 300.000, 54.000], ["M9", 300.000, 58.000], ["M9", 300.000, 62.000], ["M9", 300.000, 66.000],
  ["M9", 360.000, 54.000], ["M9", 360.000, 58.000], ["M9", 360.000, 62.000], ["M9", 360.000, 66.000],
  ["M9", 420.000, 54.000], ["M9", 420.000, 58.000], ["M9", 420.000, 62.000], ["M9", 420.000, 66.000],
  ["M9", 480.000, 54.000], ["M9", 480.000, 58.000], ["M9", 480.000, 62.000], ["M9", 480.000, 66.000],
  ["M9", 540.000, 54.000], ["M9", 540.000, 58.000], ["M9", 540.000, 62.000], ["M9", 540.000, 66.000],
  ["M9", 600.000, 54.000], ["M9", 600.000, 58.000], ["M9", 600.000, 62.000], ["M9", 600.000, 66.000],
  ["M9", 660.000, 54.000], ["M9", 660.000, 58.000], ["M9", 660.000, 62.000], ["M9", 660.000, 66.000],
  ["M9", 60.000, 114.000], ["M9", 60.000, 118.000], ["M9", 60.000, 122.000], ["M9", 60.000, 126.000],
  ["M9", 120.000, 114.000], ["M9", 120.000, 118.000], ["M9", 120.000, 122.000], ["M9", 120.000, 126.000],
  ["M9", 180.000, 114.000], ["M9", 180.000, 118.000], ["M9", 180.000, 122.000], ["M9", 180.000, 126.000],
  ["M9", 240.000, 114.000], ["M9", 240.000, 118.000], ["M9", 240.000, 122.000], ["M9", 240.000, 126.000],
  ["M9", 300.000, 114.000], ["M9", 300.000, 118.000], ["M9", 300.000, 122.000], ["M9", 300.000, 126.000],
  ["M9", 360.000, 114.000], ["M9", 360.000, 118.000], ["M9", 360.000, 122.000], ["M9", 360.000, 126.000],
  ["M9", 420.000, 114.000], ["M9", 420.000, 118.000], ["M9", 420.000, 122.000], ["M9", 420.000, 126.000],
  ["M9", 480.000, 114.000], ["M9", 480.000, 118.000], ["M9", 480.000, 122.000], ["M9", 480.000, 126.000],
  ["M9", 540.000, 114.000], ["M9", 540.000, 118.000], ["M9", 540.000, 122.000], ["M9", 540.000, 126.000],
  ["M9", 600.000, 114.000], ["M9", 600.000, 118.000], ["M9", 600.000, 122.000], ["M9", 600.000, 126.000],
  ["M9", 660.000, 114.000], ["M9", 660.000, 118.000], ["M9", 660.000, 122.000], ["M9", 660.000, 126.000],
  ["M9", 60.000, 174.000], ["M9", 60.000, 178.000], ["M9", 60.000, 182.000], ["M9", 60.000, 186.000],
  ["M9", 120.000, 174.000], ["M9", 120.000, 178.000], ["M9", 120.000, 182.000], ["M9", 120.000, 186.000],
  ["M9", 180.000, 174.000], ["M9", 180.000, 178.000], ["M9", 180.000, 182.000], ["M9", 180.000, 186.000],
  ["M9", 240.000, 174.000], ["M9", 240.000, 178.000], ["M9", 240.000, 182.000], ["M9", 240.000, 186.000],
  ["M9", 300.000, 174.000], ["M9", 300.000, 178.000], ["M9", 300.000, 182.000], ["M9", 300.000, 186.000],
  ["M9", 360.000, 174.000], ["M9", 360.000, 178.000], ["M9", 360.000, 182.000], ["M9", 360.000, 186.000],
  ["M9", 420.000, 174.000], ["M9", 420.000, 178.000], ["M9", 420.000, 182.000], ["M9", 420.000, 186.000],
  ["M9", 480.000, 174.000], ["M9", 480.000, 178.000], ["M9", 480.000, 182.000], ["M9", 480.000, 186.000],
  ["M9", 540.000, 174.000], ["M9", 540.000, 178.000], ["M9", 540.000, 182.000], ["M9", 540.000, 186.000],
  ["M9", 600.000, 174.000], ["M9", 600.000, 178.000], ["M9", 600.000, 182.000], ["M9", 600.000, 186.000],
  ["M9", 660.000, 174.000], ["M9", 660.000, 178.000], ["M9", 660.000, 182.000], ["M9", 660.000, 186.000],
  ["M9", 60.000, 234.000], ["M9", 60.000, 238.000], ["M9", 60.000, 242.000], ["M9", 60.000, 246.000],
  ["M9", 120.000, 234.000], ["M9", 120.000, 238.000], ["M9", 120.000, 242.000], ["M9", 120.000, 246.000],
  ["M9", 180.000, 234.000], ["M9", 180.000, 238.000], ["M9", 180.000, 242.000], ["M9", 180.000, 246.000],
  ["M9", 240.000, 234.000], ["M9", 240.000, 238.000], ["M9", 240.000, 242.000], ["M9", 240.000, 246.000],
  ["M9", 300.000, 234.000], ["M9", 300.000, 238.000], ["M9", 300.000, 242.000], ["M9", 300.000, 246.000],
  ["M9", 360.000, 234.000], ["M9", 360.000, 238.000], ["M9", 360.000, 242.000], ["M9", 360.000, 246.000],
  ["M9", 420.000, 234.000], ["M9", 420.000, 238.000], ["M9", 420.000, 242.000], ["M9", 420.000, 246.000],
  ["M9", 480.000, 234.000], ["M9", 480.000, 238.000], ["M9", 480.000, 242.000], ["M9", 480.000, 246.000],
  ["M9", 540.000, 234.000], ["M9", 540.000, 238.000], ["M9", 540.000, 242.000], ["M9", 540.000, 246.000],
  ["M9", 600.000, 234.000], ["M9", 600.000, 238.000], ["M9", 600.000, 242.000], ["M9", 600.000, 246.000],
  ["M9", 660.000, 234.000], ["M9", 660.000, 238.000], ["M9", 660.000, 242.000], ["M9", 660.000, 246.000],
  ["M9", 60.000, 294.000], ["M9", 60.000, 298.000], ["M9", 60.000, 302.000], ["M9", 60.000, 306.000],
  ["M9", 120.000, 294.000], ["M9", 120.000, 298.000], ["M9", 120.000, 302.000], ["M9", 120.000, 306.000],
  ["M9", 180.000, 294.000], ["M9", 180.000, 298.000], ["M9", 180.000, 302.000], ["M9", 180.000, 306.000],
  ["M9", 240.000, 294.000], ["M9", 240.000, 298.000], ["M9", 240.000, 302.000], ["M9", 240.000, 306.000],
  ["M9", 300.000, 294.000], ["M9", 300.000, 298.000], ["M9", 300.000, 302.000], ["M9", 300.000, 306.000],
  ["M9", 360.000, 294.000], ["M9", 360.000, 298.000], ["M9", 360.000, 302.000], ["M9", 360.000, 306.000],
  ["M9", 420.000, 294.000], ["M9", 420.000, 298.000], ["M9", 420.000, 302.000], ["M9", 420.000, 306.000],
  ["M9", 480.000, 294.000], ["M9", 480.000, 298.000], ["M9", 480.000, 302.000], ["M9", 480.000, 306.000],
  ["M9", 540.000, 294.000], ["M9", 540.000, 298.000], ["M9", 540.000, 302.000], ["M9", 540.000, 306.000],
  ["M9", 600.000, 294.000], ["M9", 600.000, 298.000], ["M9", 600.000, 302.000], ["M9", 600.000, 306.000],
  ["M9", 660.000, 294.000], ["M9", 660.000, 298.000], ["M9", 660.000, 302.000], ["M9", 660.000, 306.000],
  ["M9", 60.000, 354.000], ["M9", 60.000, 358.000], ["M9", 60.000, 362.000], ["M9", 60.000, 366.000],
  ["M9", 120.000, 354.000], ["M9", 120.000, 358.000], ["M9", 120.000, 362.000], ["M9", 120.000, 366.000],
  ["M9", 180.000, 354.000], ["M9", 180.000, 358.000], ["M9", 180.000, 362.000], ["M9", 180.000, 366.000],
  ["M9", 240.000, 354.000], ["M9", 240.000, 358.000], ["M9", 240.000, 362.000], ["M9", 240.000, 366.000],
  ["M9", 300.000, 354.000], ["M9", 300.000, 358.000], ["M9", 300.000, 362.000], ["M9", 300.000, 366.000],
  ["M9", 360.000, 354.000], ["M9", 360.000, 358.000], ["M9", 360.000, 362.000], ["M9", 360.000, 366.000],
  ["M9", 420.000, 354.000], ["M9", 420.000, 358.000], ["M9", 420.000, 362.000], ["M9", 420.000, 366.000],
  ["M9", 480.000, 354.000], ["M9", 480.000, 358.000], ["M9", 480.000, 362.000], ["M9", 480.000, 366.000],
  ["M9", 540.000, 354.000], ["M9", 540.000, 358.000], ["M9", 540.000, 362.000], ["M9", 540.000, 366.000],
  ["M9", 600.000, 354.000], ["M9", 600.000, 358.000], ["M9", 600.000, 362.000], ["M9", 600.000, 366.000],
  ["M9", 660.000, 354.000], ["M9", 660.000, 358.000], ["M9", 660.000, 362.000], ["M9", 660.000, 366.000],
]
