# ------------------------------------------------------------------
# ftc_top_eco.toml
# Sign-off of the rail-flag ECO on the routed top
# ------------------------------------------------------------------

include = "signoff/ftc_top.limits.toml"
design  = "eco/design.json"
patience = 4

# The patched design, synthesized by the release's script, against the
# ECO's routed top
[files]
synth = "build/eco/synth/netlist.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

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
# Release 1.1's routed top is the start. Its ports, pins, outline,
# placement and clock tree stay, and so does every TopMetal2 wire (the
# top's power straps).
[frozen]
start  = "build/ftc_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal2", "TopVia2"]
# Removed: the gates of the old cones of the 17 changed register inputs,
# which drive nothing after the ECO (133 cells, listed by the ECO's cell
# report). New: the 16 flag flip-flops, their clock gate and its two
# buffers.
except = [
  "_10732_", "_10861_", "_10862_", "_10871_", "_10872_", "_10875_",
  "_10876_", "_10877_", "_10891_", "_10892_", "_10893_", "_10894_",
  "_10896_", "_10897_", "_10904_", "_10905_", "_10914_", "_10915_",
  "_10917_", "_10918_", "_10930_", "_10931_", "_10935_", "_10936_",
  "_10937_", "_10940_", "_10942_", "_10943_", "_10950_", "_10955_",
  "_10956_", "_10958_", "_10960_", "_10961_", "_10962_", "_10963_",
  "_10964_", "_10965_", "_10966_", "_10967_", "_10979_", "_10980_",
  "_10982_", "_10991_", "_10994_", "_10995_", "_10996_", "_10997_",
  "_11006_", "_11007_", "_11008_", "_11009_", "_11144_", "_11145_",
  "_11146_", "_11150_", "_11154_", "_11156_", "_11157_", "_11158_",
  "_11159_", "_11166_", "_11168_", "_11170_", "_11171_", "_11172_",
  "_11174_", "_11176_", "_11179_", "_11180_", "_11181_", "_11182_",
  "_11183_", "_11184_", "_11185_", "_11186_", "_11187_", "_11188_",
  "_11189_", "_11191_", "_11192_", "_11193_", "_11195_", "_11196_",
  "_11197_", "_11198_", "_11200_", "_11201_", "_11202_", "_11203_",
  "_11204_", "_11206_", "_11207_", "_11208_", "_11212_", "_11213_",
  "_20561_", "_20562_", "_20563_", "_20564_", "load_slew5354", "load_slew6022",
  "rebuffer2206", "rebuffer3528", "rebuffer3550", "rebuffer3552", "rebuffer3555", "rebuffer4347",
  "rebuffer4727", "rebuffer4728", "rebuffer4729", "rebuffer4733", "rebuffer4736", "rebuffer4738",
  "rebuffer4739", "rebuffer4740", "rebuffer7370", "rebuffer7663", "rebuffer7664", "rebuffer8082",
  "rebuffer8182", "rebuffer8183", "remap6811", "remap6870", "remap6871", "remap6874",
  "remap6875", "remap6978", "remap6979", "remap6980", "remap7014", "remap7022",
  "remap7023",
  "u_rail.*",
]
reason = "the listed gates formed the old cones of the changed register inputs and drive nothing after the ECO, so they are removed; u_rail.* are the sixteen new flag flip-flops, their new clock gate and its two buffers, which join the clock tree beside the leaf buffers of the north strip"

# ==================================================================
# ECO goals
# ==================================================================
# No kept cell moves. The compare of the two synthesized netlists takes
# in 355 new cells (the changed cones of 17 register inputs, the rail
# compares, the 16 flags and their gate), so the layout may add at most
# twice that.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 710
