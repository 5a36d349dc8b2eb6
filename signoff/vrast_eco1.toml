include = "signoff/vrast.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/vrast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrast_shift.sdc"]

# Layout of ECO 1
# The ECO rewires spare cells of the base layout so that every scan output is
# low while scan_en is low. Its RTL is the base's, in which scan_out is tied
# low, so synthesis is unchanged.
[files]
synth = "build/synth/vrast.v"
def = "build/flow/results/asap7/vrast/eco1/6_final.def"
gds = "build/flow/results/asap7/vrast/eco1/6_final.gds"

# Metal-only change against the base layout
# The start is the base's final DEF, since the router's own database cannot be
# read here. No cell of the base may be added, removed, moved or resized, fill
# included (base_layers and placement), the clock tree keeps its cells, places
# and sinks, and the ports keep their names, shapes, edges and order (ports,
# pins and pin_order) within the frozen die and core (outline).
[frozen]
start = "build/flow/results/asap7/vrast/eco/6_final.def"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO changes only metal and via layers: spare AND2 cells, placed and tied in the base, gate each scan output with scan_en"

# Static IR drop at the slow corner with the bench's workload
# The specification's targets hold at the slow corner, so the drop is judged
# there too. The block is fed only at the cluster's bump sites, 50 um apart
# along every M9 strap of each rail, at y 20 and 70 um. The VDD straps lie at
# x 7.08 um and every 6 um east, the VSS straps at x 4.08 um and every 6 um east.
[power]
mode = "func"
corner = "SS"
workload = "test=workload"
sources.VDD = [
  ["M9", 7.08, 20.0], ["M9", 7.08, 70.0], ["M9", 13.08, 20.0], ["M9", 13.08, 70.0],
  ["M9", 19.08, 20.0], ["M9", 19.08, 70.0], ["M9", 25.08, 20.0], ["M9", 25.08, 70.0],
  ["M9", 31.08, 20.0], ["M9", 31.08, 70.0], ["M9", 37.08, 20.0], ["M9", 37.08, 70.0],
  ["M9", 43.08, 20.0], ["M9", 43.08, 70.0], ["M9", 49.08, 20.0], ["M9", 49.08, 70.0],
  ["M9", 55.08, 20.0], ["M9", 55.08, 70.0], ["M9", 61.08, 20.0], ["M9", 61.08, 70.0],
  ["M9", 67.08, 20.0], ["M9", 67.08, 70.0], ["M9", 73.08, 20.0], ["M9", 73.08, 70.0],
  ["M9", 79.08, 20.0], ["M9", 79.08, 70.0], ["M9", 85.08, 20.0], ["M9", 85.08, 70.0],
  ["M9", 91.08, 20.0], ["M9", 91.08, 70.0], ["M9", 97.08, 20.0], ["M9", 97.08, 70.0],
  ["M9", 103.08, 20.0], ["M9", 103.08, 70.0], ["M9", 109.08, 20.0], ["M9", 109.08, 70.0],
  ["M9", 115.08, 20.0], ["M9", 115.08, 70.0], ["M9", 121.08, 20.0], ["M9", 121.08, 70.0],
  ["M9", 127.08, 20.0], ["M9", 127.08, 70.0], ["M9", 133.08, 20.0], ["M9", 133.08, 70.0],
  ["M9", 139.08, 20.0], ["M9", 139.08, 70.0], ["M9", 145.08, 20.0], ["M9", 145.08, 70.0],
  ["M9", 151.08, 20.0], ["M9", 151.08, 70.0], ["M9", 157.08, 20.0], ["M9", 157.08, 70.0],
  ["M9", 163.08, 20.0], ["M9", 163.08, 70.0], ["M9", 169.08, 20.0], ["M9", 169.08, 70.0],
  ["M9", 175.08, 20.0], ["M9", 175.08, 70.0], ["M9", 181.08, 20.0], ["M9", 181.08, 70.0],
  ["M9", 187.08, 20.0], ["M9", 187.08, 70.0], ["M9", 193.08, 20.0], ["M9", 193.08, 70.0],
  ["M9", 199.08, 20.0], ["M9", 199.08, 70.0], ["M9", 205.08, 20.0], ["M9", 205.08, 70.0],
  ["M9", 211.08, 20.0], ["M9", 211.08, 70.0], ["M9", 217.08, 20.0], ["M9", 217.08, 70.0],
  ["M9", 223.08, 20.0], ["M9", 223.08, 70.0], ["M9", 229.08, 20.0], ["M9", 229.08, 70.0],
  ["M9", 235.08, 20.0], ["M9", 235.08, 70.0], ["M9", 241.08, 20.0], ["M9", 241.08, 70.0],
  ["M9", 247.08, 20.0], ["M9", 247.08, 70.0], ["M9", 253.08, 20.0], ["M9", 253.08, 70.0],
  ["M9", 259.08, 20.0], ["M9", 259.08, 70.0], ["M9", 265.08, 20.0], ["M9", 265.08, 70.0],
  ["M9", 271.08, 20.0], ["M9", 271.08, 70.0], ["M9", 277.08, 20.0], ["M9", 277.08, 70.0],
  ["M9", 283.08, 20.0], ["M9", 283.08, 70.0], ["M9", 289.08, 20.0], ["M9", 289.08, 70.0],
  ["M9", 295.08, 20.0], ["M9", 295.08, 70.0], ["M9", 301.08, 20.0], ["M9", 301.08, 70.0],
  ["M9", 307.08, 20.0], ["M9", 307.08, 70.0], ["M9", 313.08, 20.0], ["M9", 313.08, 70.0],
  ["M9", 319.08, 20.0], ["M9", 319.08, 70.0], ["M9", 325.08, 20.0], ["M9", 325.08, 70.0],
  ["M9", 331.08, 20.0], ["M9", 331.08, 70.0], ["M9", 337.08, 20.0], ["M9", 337.08, 70.0],
  ["M9", 343.08, 20.0], ["M9", 343.08, 70.0], ["M9", 349.08, 20.0], ["M9", 349.08, 70.0],
  ["M9", 355.08, 20.0], ["M9", 355.08, 70.0], ["M9", 361.08, 20.0], ["M9", 361.08, 70.0],
  ["M9", 367.08, 20.0], ["M9", 367.08, 70.0], ["M9", 373.08, 20.0], ["M9", 373.08, 70.0],
  ["M9", 379.08, 20.0], ["M9", 379.08, 70.0], ["M9", 385.08, 20.0], ["M9", 385.08, 70.0],
  ["M9", 391.08, 20.0], ["M9", 391.08, 70.0], ["M9", 397.08, 20.0], ["M9", 397.08, 70.0],
  ["M9", 403.08, 20.0], ["M9", 403.08, 70.0], ["M9", 409.08, 20.0], ["M9", 409.08, 70.0],
  ["M9", 415.08, 20.0], ["M9", 415.08, 70.0], ["M9", 421.08, 20.0], ["M9", 421.08, 70.0],
  ["M9", 427.08, 20.0], ["M9", 427.08, 70.0], ["M9", 433.08, 20.0], ["M9", 433.08, 70.0],
  ["M9", 439.08, 20.0], ["M9", 439.08, 70.0], ["M9", 445.08, 20.0], ["M9", 445.08, 70.0],
  ["M9", 451.08, 20.0], ["M9", 451.08, 70.0], ["M9", 457.08, 20.0], ["M9", 457.08, 70.0],
  ["M9", 463.08, 20.0], ["M9", 463.08, 70.0], ["M9", 469.08, 20.0], ["M9", 469.08, 70.0],
  ["M9", 475.08, 20.0], ["M9", 475.08, 70.0], ["M9", 481.08, 20.0], ["M9", 481.08, 70.0],
  ["M9", 487.08, 20.0], ["M9", 487.08, 70.0], ["M9", 493.08, 20.0], ["M9", 493.08, 70.0],
  ["M9", 499.08, 20.0], ["M9", 499.08, 70.0], ["M9", 505.08, 20.0], ["M9", 505.08, 70.0],
  ["M9", 511.08, 20.0], ["M9", 511.08, 70.0], ["M9", 517.08, 20.0], ["M9", 517.08, 70.0],
  ["M9", 523.08, 20.0], ["M9", 523.08, 70.0], ["M9", 529.08, 20.0], ["M9", 529.08, 70.0],
  ["M9", 535.08, 20.0], ["M9", 535.08, 70.0],
]
sources.VSS = [
  ["M9", 4.08, 20.0], ["M9", 4.08, 70.0], ["M9", 10.08, 20.0], ["M9", 10.08, 70.0],
  ["M9", 16.08, 20.0], ["M9", 16.08, 70.0], ["M9", 22.08, 20.0], ["M9", 22.08, 70.0],
  ["M9", 28.08, 20.0], ["M9", 28.08, 70.0], ["M9", 34.08, 20.0], ["M9", 34.08, 70.0],
  ["M9", 40.08, 20.0], ["M9", 40.08, 70.0], ["M9", 46.08, 20.0], ["M9", 46.08, 70.0],
  ["M9", 52.08, 20.0], ["M9", 52.08, 70.0], ["M9", 58.08, 20.0], ["M9", 58.08, 70.0],
  ["M9", 64.08, 20.0], ["M9", 64.08, 70.0], ["M9", 70.08, 20.0], ["M9", 70.08, 70.0],
  ["M9", 76.08, 20.0], ["M9", 76.08, 70.0], ["M9", 82.08, 20.0], ["M9", 82.08, 70.0],
  ["M9", 88.08, 20.0], ["M9", 88.08, 70.0], ["M9", 94.08, 20.0], ["M9", 94.08, 70.0],
  ["M9", 100.08, 20.0], ["M9", 100.08, 70.0], ["M9", 106.08, 20.0], ["M9", 106.08, 70.0],
  ["M9", 112.08, 20.0], ["M9", 112.08, 70.0], ["M9", 118.08, 20.0], ["M9", 118.08, 70.0],
  ["M9", 124.08, 20.0], ["M9", 124.08, 70.0], ["M9", 130.08, 20.0], ["M9", 130.08, 70.0],
  ["M9", 136.08, 20.0], ["M9", 136.08, 70.0], ["M9", 142.08, 20.0], ["M9", 142.08, 70.0],
  ["M9", 148.08, 20.0], ["M9", 148.08, 70.0], ["M9", 154.08, 20.0], ["M9", 154.08, 70.0],
  ["M9", 160.08, 20.0], ["M9", 160.08, 70.0], ["M9", 166.08, 20.0], ["M9", 166.08, 70.0],
  ["M9", 172.08, 20.0], ["M9", 172.08, 70.0], ["M9", 178.08, 20.0], ["M9", 178.08, 70.0],
  ["M9", 184.08, 20.0], ["M9", 184.08, 70.0], ["M9", 190.08, 20.0], ["M9", 190.08, 70.0],
  ["M9", 196.08, 20.0], ["M9", 196.08, 70.0], ["M9", 202.08, 20.0], ["M9", 202.08, 70.0],
  ["M9", 208.08, 20.0], ["M9", 208.08, 70.0], ["M9", 214.08, 20.0], ["M9", 214.08, 70.0],
  ["M9", 220.08, 20.0], ["M9", 220.08, 70.0], ["M9", 226.08, 20.0], ["M9", 226.08, 70.0],
  ["M9", 232.08, 20.0], ["M9", 232.08, 70.0], ["M9", 238.08, 20.0], ["M9", 238.08, 70.0],
  ["M9", 244.08, 20.0], ["M9", 244.08, 70.0], ["M9", 250.08, 20.0], ["M9", 250.08, 70.0],
  ["M9", 256.08, 20.0], ["M9", 256.08, 70.0], ["M9", 262.08, 20.0], ["M9", 262.08, 70.0],
  ["M9", 268.08, 20.0], ["M9", 268.08, 70.0], ["M9", 274.08, 20.0], ["M9", 274.08, 70.0],
  ["M9", 280.08, 20.0], ["M9", 280.08, 70.0], ["M9", 286.08, 20.0], ["M9", 286.08, 70.0],
  ["M9", 292.08, 20.0], ["M9", 292.08, 70.0], ["M9", 298.08, 20.0], ["M9", 298.08, 70.0],
  ["M9", 304.08, 20.0], ["M9", 304.08, 70.0], ["M9", 310.08, 20.0], ["M9", 310.08, 70.0],
  ["M9", 316.08, 20.0], ["M9", 316.08, 70.0], ["M9", 322.08, 20.0], ["M9", 322.08, 70.0],
  ["M9", 328.08, 20.0], ["M9", 328.08, 70.0], ["M9", 334.08, 20.0], ["M9", 334.08, 70.0],
  ["M9", 340.08, 20.0], ["M9", 340.08, 70.0], ["M9", 346.08, 20.0], ["M9", 346.08, 70.0],
  ["M9", 352.08, 20.0], ["M9", 352.08, 70.0], ["M9", 358.08, 20.0], ["M9", 358.08, 70.0],
  ["M9", 364.08, 20.0], ["M9", 364.08, 70.0], ["M9", 370.08, 20.0], ["M9", 370.08, 70.0],
  ["M9", 376.08, 20.0], ["M9", 376.08, 70.0], ["M9", 382.08, 20.0], ["M9", 382.08, 70.0],
  ["M9", 388.08, 20.0], ["M9", 388.08, 70.0], ["M9", 394.08, 20.0], ["M9", 394.08, 70.0],
  ["M9", 400.08, 20.0], ["M9", 400.08, 70.0], ["M9", 406.08, 20.0], ["M9", 406.08, 70.0],
  ["M9", 412.08, 20.0], ["M9", 412.08, 70.0], ["M9", 418.08, 20.0], ["M9", 418.08, 70.0],
  ["M9", 424.08, 20.0], ["M9", 424.08, 70.0], ["M9", 430.08, 20.0], ["M9", 430.08, 70.0],
  ["M9", 436.08, 20.0], ["M9", 436.08, 70.0], ["M9", 442.08, 20.0], ["M9", 442.08, 70.0],
  ["M9", 448.08, 20.0], ["M9", 448.08, 70.0], ["M9", 454.08, 20.0], ["M9", 454.08, 70.0],
  ["M9", 460.08, 20.0], ["M9", 460.08, 70.0], ["M9", 466.08, 20.0], ["M9", 466.08, 70.0],
  ["M9", 472.08, 20.0], ["M9", 472.08, 70.0], ["M9", 478.08, 20.0], ["M9", 478.08, 70.0],
  ["M9", 484.08, 20.0], ["M9", 484.08, 70.0], ["M9", 490.08, 20.0], ["M9", 490.08, 70.0],
  ["M9", 496.08, 20.0], ["M9", 496.08, 70.0], ["M9", 502.08, 20.0], ["M9", 502.08, 70.0],
  ["M9", 508.08, 20.0], ["M9", 508.08, 70.0], ["M9", 514.08, 20.0], ["M9", 514.08, 70.0],
  ["M9", 520.08, 20.0], ["M9", 520.08, 70.0], ["M9", 526.08, 20.0], ["M9", 526.08, 70.0],
  ["M9", 532.08, 20.0], ["M9", 532.08, 70.0], ["M9", 538.08, 20.0], ["M9", 538.08, 70.0],
]

# Power of release 1.1
# Clock gates on the SRAMs and register banks hold the workload's power at
# the slow corner 24% below release 1.0's 121.3 mW.
[[goal]]
figure = "power_mw"
max = 92

# Targets of the ECO itself
# On route_13 the ECO wires 16 spares on 50 nets and touches no cell: 16 chain
# ends, 16 gate outputs, 9 nets of the scan_en tree and the tie nets of the 9
# clusters whose spares it uses. The detailed router also rewires one short
# neighbouring net, net20384 (a hold buffer's output), so sign-off counts 51.
# The bound is the 52 nets of release 1.3's layout. A router that ripped up
# more nets, or a step that added, moved or resized a cell, fails here even
# where the frozen items still hold.
[[goal]]
figure = "nets_rerouted"
max = 52

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and ECO 1 gates each scan output with scan_en; scan_en selects them"

# Register data bits that no register holds
# Every writable register field lies in bits 2 to 0, so the upper write-data
# bits are read by nothing.
[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no writable field above bit 2"

# Hand-off views
# The abstract and the timing models are committed in views/ by make
# views-commit, and must equal the ones that make views builds.
[[rebuilt]]
committed = "views/vrast.lef"
built = "build/views/vrast.lef"

[[rebuilt]]
committed = "views/vrast_SS.lib"
built = "build/views/vrast_SS.lib"

[[rebuilt]]
committed = "views/vrast_TT.lib"
built = "build/views/vrast_TT.lib"

[[rebuilt]]
committed = "views/vrast_FF.lib"
built = "build/views/vrast_FF.lib"
