include = "signoff/xpi_top.limits.toml"
design = "designs/xpi_top.json"

[files]
synth = "build/xpi_top/synth.v"
odb   = "build/xpi_top/final.odb"
gds   = "build/xpi_top/final.gds"

# ---------------------------------------------------------------------------
# Cell libraries by corner
# ---------------------------------------------------------------------------

# Every check that reads a cell library at a locked corner reads the long-life
# copy that flow/longlife.py writes from the installed kit's cell Liberty:
# the file that the flow, the ECO, the flat timing check and the partition's
# timing views read. Without these entries sign-off would read the installed
# flow's platform copy, an older revision of the kit's cell Liberty.
[[corner]]
name = "slow_1p08V_125C"
lib  = "build/longlife/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "build/longlife/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "build/longlife/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The SRAMs' Liberty is the flow's long-life copy too (the kit's views with
# the long-life transition limits), not the kit's file itself
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib  = { slow = "build/longlife/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/longlife/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/longlife/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib  = { slow = "build/longlife/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/longlife/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/longlife/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# The hardened partition, from its routed hand-off views
[[macro]]
name   = "xpi_part"
lef    = "build/xpi_part/views/xpi_part.lef"
gds    = "build/xpi_part/views/xpi_part.gds"
lib    = { slow = "build/xpi_part/views/xpi_part_slow.lib", typical = "build/xpi_part/views/xpi_part_typical.lib", fast = "build/xpi_part/views/xpi_part_fast.lib" }
report = "build/signoff/xpi_part/report.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xpi_top/func.sdc", "constraints/clock_driver.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xpi_top/shift.sdc", "constraints/clock_driver.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ---------------------------------------------------------------------------
# Crossings and inserted logic
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_smp_n"]
to     = ["u_part*.rst_smp_n"]
modes  = ["func"]
reason = "each partition releases rst_smp_n through its own two-flop synchronizer, which the partition's own run judges"

[[crossing]]
scheme = "reset"
from   = ["rst_smp_n", "rst_host_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_smp_n", "rst_host_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives each reset on its shift clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_host.request*", "u_bridge_sample.acknowledge*", "u_registers.alarm_level*"]
reason = "request and acknowledge levels of the host handshake and the alarm level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_host.held_*", "u_bridge_sample.read_data*"]
reason = "address, write flag and write data, and the read data, are held by the handshake while the synchronized request or acknowledge is high"

[[allow]]
what   = "unread_input"
names  = ["host_wdata[16]", "host_wdata[17]", "host_wdata[18]", "host_wdata[19]",
          "host_wdata[20]", "host_wdata[21]", "host_wdata[22]", "host_wdata[23]",
          "host_wdata[24]", "host_wdata[25]", "host_wdata[26]", "host_wdata[27]",
          "host_wdata[28]", "host_wdata[29]", "host_wdata[30]", "host_wdata[31]"]
reason = "no register or table word takes bits 31:16 of a host write"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

# The kit's extra rules take about an hour on this die and are left out, as at
# a release of over 10,000 cells. They ran clean (0 markers) on the first
# routed top, run top_drc_1.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The spare stage adds its groups into the fill of the routed and repaired
# database and routes their tie nets; nothing else may move or change
[frozen]
start  = "build/xpi_top/repaired.odb"
keep   = ["placement", "clock_tree", "pins", "outline", "ports"]
except = ["spare_*"]
reason = "the spare stage adds the spare_ cells and their tie cells; their flops and clock gates, whose clock pins are tied low, count as clock-tree changes"

# ---------------------------------------------------------------------------
# Supply feeds
# ---------------------------------------------------------------------------

# The chip's grid joins the TopMetal2 straps at the east and west die edges
# only, so the drop is computed with a feed at each end of every strap, 1 um
# inside the edge on the strap's centre line, and not over the whole strap,
# which the LEF gives as the pin. The centre lines follow the strap pitch of
# flow/settings_xpi_top.tcl (straps 10 um wide on a 75.6 um pitch, the first
# VSS strap centred 23.78 um above the die's south edge).
[power]
sources.VDD = [
    ["TopMetal2",    1.00,   61.58], ["TopMetal2", 6238.04,   61.58],
    ["TopMetal2",    1.00,  137.18], ["TopMetal2", 6238.04,  137.18],
    ["TopMetal2",    1.00,  212.78], ["TopMetal2", 6238.04,  212.78],
    ["TopMetal2",    1.00,  288.38], ["TopMetal2", 6238.04,  288.38],
    ["TopMetal2",    1.00,  363.98], ["TopMetal2", 6238.04,  363.98],
    ["TopMetal2",    1.00,  439.58], ["TopMetal2", 6238.04,  439.58],
    ["TopMetal2",    1.00,  515.18], ["TopMetal2", 6238.04,  515.18],
    ["TopMetal2",    1.00,  590.78], ["TopMetal2", 6238.04,  590.78],
    ["TopMetal2",    1.00,  666.38], ["TopMetal2", 6238.04,  666.38],
    ["TopMetal2",    1.00,  741.98], ["TopMetal2", 6238.04,  741.98],
    ["TopMetal2",    1.00,  817.58], ["TopMetal2", 6238.04,  817.58],
    ["TopMetal2",    1.00,  893.18], ["TopMetal2", 6238.04,  893.18],
    ["TopMetal2",    1.00,  968.78], ["TopMetal2", 6238.04,  968.78],
    ["TopMetal2",    1.00, 1044.38], ["TopMetal2", 6238.04, 1044.38],
    ["TopMetal2",    1.00, 1119.98], ["TopMetal2", 6238.04, 1119.98],
    ["TopMetal2",    1.00, 1195.58], ["TopMetal2", 6238.04, 1195.58]]
sources.VSS = [
    ["TopMetal2",    1.00,   23.78], ["TopMetal2", 6238.04,   23.78],
    ["TopMetal2",    1.00,   99.38], ["TopMetal2", 6238.04,   99.38],
    ["TopMetal2",    1.00,  174.98], ["TopMetal2", 6238.04,  174.98],
    ["TopMetal2",    1.00,  250.58], ["TopMetal2", 6238.04,  250.58],
    ["TopMetal2",    1.00,  326.18], ["TopMetal2", 6238.04,  326.18],
    ["TopMetal2",    1.00,  401.78], ["TopMetal2", 6238.04,  401.78],
    ["TopMetal2",    1.00,  477.38], ["TopMetal2", 6238.04,  477.38],
    ["TopMetal2",    1.00,  552.98], ["TopMetal2", 6238.04,  552.98],
    ["TopMetal2",    1.00,  628.58], ["TopMetal2", 6238.04,  628.58],
    ["TopMetal2",    1.00,  704.18], ["TopMetal2", 6238.04,  704.18],
    ["TopMetal2",    1.00,  779.78], ["TopMetal2", 6238.04,  779.78],
    ["TopMetal2",    1.00,  855.38], ["TopMetal2", 6238.04,  855.38],
    ["TopMetal2",    1.00,  930.98], ["TopMetal2", 6238.04,  930.98],
    ["TopMetal2",    1.00, 1006.58], ["TopMetal2", 6238.04, 1006.58],
    ["TopMetal2",    1.00, 1082.18], ["TopMetal2", 6238.04, 1082.18],
    ["TopMetal2",    1.00, 1157.78], ["TopMetal2", 6238.04, 1157.78],
    ["TopMetal2",    1.00, 1233.38], ["TopMetal2", 6238.04, 1233.38]]

# ---------------------------------------------------------------------------
# Committed hand-off views
# ---------------------------------------------------------------------------

# make handoff builds them from the routed database, and make handoff-views
# copies them to views/
[[rebuilt]]
committed = "views/xpi_top/*.lef"
built     = "build/handoff/xpi_top/*.lef"

[[rebuilt]]
committed = "views/xpi_top/*.lib"
built     = "build/handoff/xpi_top/*.lib"

[[rebuilt]]
committed = "views/xpi_top/*.sdc"
built     = "build/handoff/xpi_top/*.sdc"

[[rebuilt]]
committed = "views/xpi_top/xpi_top_spares.csv"
built     = "build/handoff/xpi_top/xpi_top_spares.csv"

[[rebuilt]]
committed = "views/xpi_top/xpi_top_scan_chains.rpt"
built     = "build/handoff/xpi_top/xpi_top_scan_chains.rpt"

[[rebuilt]]
committed = "views/xpi_top/xpi_top_scan_order.csv"
built     = "build/handoff/xpi_top/xpi_top_scan_order.csv"
