# ------------------------------------------------------------------
# ftc_top.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------

include = "signoff/ftc_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/synth/ftc_top/netlist.v"
def   = "build/ftc_top/place.def"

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
lib  = { slow = "build/ftc_group/views/ftc_group_slow.lib", typical = "build/ftc_group/views/ftc_group_typ.lib", fast = "build/ftc_group/views/ftc_group_fast.lib" }

# ==================================================================
# Scan
# ==================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flip-flops are swapped after the floorplan and stitched after placement"
