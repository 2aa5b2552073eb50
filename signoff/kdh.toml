# ==============================================================================
# kdh.toml    Sign-off configuration of the keypoint-descriptor head
# ==============================================================================

include  = "signoff/kdh.limits.toml"
design   = "design.json"
patience = 4

related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/kdh/synth.v"
def   = "build/kdh/final.def"
gds   = "build/kdh/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kdh_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kdh_shift.sdc"]

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Resets and scan
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asynchronous at the port, synchronized by u_rst_core"

[[crossing]]
scheme = "reset"
from   = ["lite_rst_n"]
modes  = ["func"]
reason = "register-port reset, asynchronous at the port, synchronized by u_rst_lite"

[[allow]]
what   = "unread_input"
names  = ["feat_tlast", "cfg_wstrb", "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "the interface specification leaves them unused: rows are counted from FRAME_SIZE, every write writes all four bytes, and address bits 1 and 0 are ignored"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Each rail is fed from its own bump array of 50 um pitch, the VSS array offset
# by half a pitch in x and y, wherever a 16 um bump pad covers an M9 strap of
# that rail. scripts/bump_sources.py rewrites the points below from the DEF.
[power]
mode = "func"

sources.VDD = [
  ["M9", 34.400, 10.755],
  ["M9", 34.400, 60.755],
  ["M9", 34.400, 110.755],
  ["M9", 34.400, 160.755],
  ["M9", 34.400, 210.755],
  ["M9", 77.600, 10.755],
  ["M9", 77.600, 60.755],
  ["M9", 77.600, 110.755],
  ["M9", 77.600, 160.755],
  ["M9", 77.600, 210.755],
  ["M9", 88.400, 10.755],
  ["M9", 88.400, 60.755],
  ["M9", 88.400, 110.755],
  ["M9", 88.400, 160.755],
  ["M9", 88.400, 210.755],
  ["M9", 131.600, 10.755],
  ["M9", 131.600, 60.755],
  ["M9", 131.600, 110.755],
  ["M9", 131.600, 160.755],
  ["M9", 131.600, 210.755],
  ["M9", 142.400, 10.755],
  ["M9", 142.400, 60.755],
  ["M9", 142.400, 110.755],
  ["M9", 142.400, 160.755],
  ["M9", 142.400, 210.755],
  ["M9", 185.600, 10.755],
  ["M9", 185.600, 60.755],
  ["M9", 185.600, 110.755],
  ["M9", 185.600, 160.755],
  ["M9", 185.600, 210.755],
  ["M9", 228.800, 10.755],
  ["M9", 228.800, 60.755],
  ["M9", 228.800, 110.755],
  ["M9", 228.800, 160.755],
  ["M9", 228.800, 210.755],
  ["M9", 239.600, 10.755],
  ["M9", 239.600, 60.755],
  ["M9", 239.600, 110.755],
  ["M9", 239.600, 160.755],
  ["M9", 239.600, 210.755],
  ["M9", 282.800, 10.755],
  ["M9", 282.800, 60.755],
  ["M9", 282.800, 110.755],
  ["M9", 282.800, 160.755],
  ["M9", 282.800, 210.755],
  ["M9", 326.000, 10.755],
  ["M9", 326.000, 60.755],
  ["M9", 326.000, 110.755],
  ["M9", 326.000, 160.755],
  ["M9", 326.000, 210.755],
  ["M9", 336.800, 10.755],
  ["M9", 336.800, 60.755],
  ["M9", 336.800, 110.755],
  ["M9", 336.800, 160.755],
  ["M9", 336.800, 210.755],
  ["M9", 380.000, 10.755],
  ["M9", 380.000, 60.755],
  ["M9", 380.000, 110.755],
  ["M9", 380.000, 160.755],
  ["M9", 380.000, 210.755],
  ["M9", 390.800, 10.755],
  ["M9", 390.800, 60.755],
  ["M9", 390.800, 110.755],
  ["M9", 390.800, 160.755],
  ["M9", 390.800, 210.755],
  ["M9", 434.000, 10.755],
  ["M9", 434.000, 60.755],
  ["M9", 434.000, 110.755],
  ["M9", 434.000, 160.755],
  ["M9", 434.000, 210.755],
  ["M9", 477.200, 10.755],
  ["M9", 477.200, 60.755],
  ["M9", 477.200, 110.755],
  ["M9", 477.200, 160.755],
  ["M9", 477.200, 210.755],
  ["M9", 488.000, 10.755],
  ["M9", 488.000, 60.755],
  ["M9", 488.000, 110.755],
  ["M9", 488.000, 160.755],
  ["M9", 488.000, 210.755],
]

sources.VSS = [
  ["M9", 7.400, 35.755],
  ["M9", 7.400, 85.755],
  ["M9", 7.400, 135.755],
  ["M9", 7.400, 185.755],
  ["M9", 7.400, 235.755],
  ["M9", 50.600, 35.755],
  ["M9", 50.600, 85.755],
  ["M9", 50.600, 135.755],
  ["M9", 50.600, 185.755],
  ["M9", 50.600, 235.755],
  ["M9", 61.400, 35.755],
  ["M9", 61.400, 85.755],
  ["M9", 61.400, 135.755],
  ["M9", 61.400, 185.755],
  ["M9", 61.400, 235.755],
  ["M9", 104.600, 35.755],
  ["M9", 104.600, 85.755],
  ["M9", 104.600, 135.755],
  ["M9", 104.600, 185.755],
  ["M9", 104.600, 235.755],
  ["M9", 115.400, 35.755],
  ["M9", 115.400, 85.755],
  ["M9", 115.400, 135.755],
  ["M9", 115.400, 185.755],
  ["M9", 115.400, 235.755],
  ["M9", 158.600, 35.755],
  ["M9", 158.600, 85.755],
  ["M9", 158.600, 135.755],
  ["M9", 158.600, 185.755],
  ["M9", 158.600, 235.755],
  ["M9", 201.800, 35.755],
  ["M9", 201.800, 85.755],
  ["M9", 201.800, 135.755],
  ["M9", 201.800, 185.755],
  ["M9", 201.800, 235.755],
  ["M9", 212.600, 35.755],
  ["M9", 212.600, 85.755],
  ["M9", 212.600, 135.755],
  ["M9", 212.600, 185.755],
  ["M9", 212.600, 235.755],
  ["M9", 255.800, 35.755],
  ["M9", 255.800, 85.755],
  ["M9", 255.800, 135.755],
  ["M9", 255.800, 185.755],
  ["M9", 255.800, 235.755],
  ["M9", 266.600, 35.755],
  ["M9", 266.600, 85.755],
  ["M9", 266.600, 135.755],
  ["M9", 266.600, 185.755],
  ["M9", 266.600, 235.755],
  ["M9", 309.800, 35.755],
  ["M9", 309.800, 85.755],
  ["M9", 309.800, 135.755],
  ["M9", 309.800, 185.755],
  ["M9", 309.800, 235.755],
  ["M9", 353.000, 35.755],
  ["M9", 353.000, 85.755],
  ["M9", 353.000, 135.755],
  ["M9", 353.000, 185.755],
  ["M9", 353.000, 235.755],
  ["M9", 363.800, 35.755],
  ["M9", 363.800, 85.755],
  ["M9", 363.800, 135.755],
  ["M9", 363.800, 185.755],
  ["M9", 363.800, 235.755],
  ["M9", 407.000, 35.755],
  ["M9", 407.000, 85.755],
  ["M9", 407.000, 135.755],
  ["M9", 407.000, 185.755],
  ["M9", 407.000, 235.755],
  ["M9", 417.800, 35.755],
  ["M9", 417.800, 85.755],
  ["M9", 417.800, 135.755],
  ["M9", 417.800, 185.755],
  ["M9", 417.800, 235.755],
  ["M9", 461.000, 35.755],
  ["M9", 461.000, 85.755],
  ["M9", 461.000, 135.755],
  ["M9", 461.000, 185.755],
  ["M9", 461.000, 235.755],
]
