# ------------------------------------------------------------------
# ftc_top_ahb.toml
# Sign-off of the AHB response ECO on release 1.3's top
# ------------------------------------------------------------------

include = "signoff/ftc_top.limits.toml"
design  = "eco/ahb/design.json"
patience = 4

# Release 1.4's patched design, synthesized by the release's script,
# against the ECO's routed top
[files]
synth = "build/ahb/synth/netlist.v"
def   = "build/ahb/final.def"
gds   = "build/ahb/final.gds"

# ==================================================================
# Modes
# ==================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ftc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ftc_top.shift.sdc"]

# ==================================================================
# Views
# ==================================================================
# The layout is built on the kit's own LEFs, whose via rules the
# flow's platform copy names differently.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ftc_group"
lef  = "build/ftc_group/views/ftc_group.lef"
gds  = "build/ftc_group/final.gds"
# Timing views written from sign-off's parasitics and Liberty at each
# corner, not the flow's views that the top was laid out with
lib  = { slow = "build/ftc_group/signoff_views/ftc_group_slow.lib", typical = "build/ftc_group/signoff_views/ftc_group_typ.lib", fast = "build/ftc_group/signoff_views/ftc_group_fast.lib" }

# ==================================================================
# Scan
# ==================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flip-flops are swapped after the floorplan and stitched after placement"

# ==================================================================
# Structure
# ==================================================================
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave treats SEQ as NONSEQ, so only htrans[1] decides a transfer, and no register of the map is wider than 30 bits"

# ==================================================================
# Crossings
# ==================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request", "u_host_core.acknowledge", "u_reset_core.top_stage_n"]
reason = "the request and acknowledge flags and the core reset status each enter a two-stage synchronizer in the other clock's domain"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "each asynchronous reset pin is asserted at once and released through the two-stage reset synchronizer of its domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.held_addr", "u_ahb_slave.held_write", "u_ahb_slave.held_wdata"]
to     = ["u_host_core.access_addr", "u_host_core.access_write", "u_host_core.access_wdata"]
reason = "the held request is taken into the core domain only after the synchronized request flag, and stays stable until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_host_core.return_rdata", "u_host_core.return_error"]
reason = "the returned read data and response are taken into the fabric domain only after the synchronized acknowledge, and stay stable until the next request"


[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_group*.scan_in"]
modes  = ["func"]
reason = "the chain inputs carry shift data only; in the functional mode scan_en holds every scan flip-flop on its functional input, so no register takes them, and the shift mode times them against their clocks"

# ==================================================================
# Power
# ==================================================================
# Activity of the workload's figure window alone, in which the sample
# stream is valid every cycle: core edges 629 to 6628 of the workload
# case, at 3.333 ns plus 6.666 ns an edge
[power]
from_ns = 4196
to_ns   = 44186

# ==================================================================
# Frozen release
# ==================================================================
# Release 1.3's routed top is the start. Its ports, pins and their order,
# outline, placement and clock tree stay, and so does every TopMetal2
# wire (the top's power straps).
[frozen]
start  = "build/recovery/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal2", "TopVia2"]
except = [
  "rebuffer2576", "rebuffer2577", "rebuffer2855", "_11669_", "_11670_", "_11671_",
  "_11672_", "_11673_", "_11674_", "_11675_", "_11676_", "_11679_",
  "_11680_", "_11681_", "_11682_", "_11683_", "_11684_", "_11685_",
  "_11686_", "_11687_", "_11688_", "_11689_", "_11690_", "_11691_",
  "_11692_", "_11693_", "_11694_", "_11695_", "_11696_", "_11697_",
  "_11698_", "_20373_", "_20374_", "_20376_", "_20377_", "_20378_",
  "_20379_", "_20380_", "_20381_", "_20382_", "_20383_", "_20384_",
  "_20385_", "_20386_", "_20565_", "_20566_", "_20573_", "_20574_",
  "_20605_",
  "rebuffer1967", "rebuffer1970", "rebuffer7419",
]
reason = "the listed gates formed the old cones of the changed register inputs of the AHB slave and drive nothing after the ECO, so they are removed; rebuffer1967, rebuffer1970 and rebuffer7419 are drivers one size up for sign-off's slow corner, which grow by 0.48 um to the left into fill because another cell abuts their right edge"

# ==================================================================
# ECO goals
# ==================================================================
# No kept cell moves but the three drivers that grow to the left. The
# compare of the two synthesized netlists takes in 67 new cells (the
# changed cones of 20 register inputs of the AHB slave), so the layout
# may add at most twice that.
[[goal]]
figure = "cells_moved"
max = 3

[[goal]]
figure = "cells_added"
max = 134
