include = "signoff/xpi_top.limits.toml"
design = "designs/xpi_top.json"

[files]
synth = "build/xpi_top/patch/synth.v"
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

# Release 1.3 is a metal-only change on release 1.2's layout: the patch
# table connects spares of 1.2's pool, and the base layers, the placement
# with its fill, the clock tree and the top metal stay as built. The except
# names the used spares that change a kept item, since an entry that
# matches no change fails.
[frozen]
start  = "build/xpi_top/base.odb"
keep   = ["base_layers", "placement", "pins", "outline", "ports", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = ["spare_g0_sdfrbpq_1_0", "spare_g0_sdfrbpq_1_3", "spare_g1_sdfrbpq_1_0", "spare_g1_sdfrbpq_1_1"]
reason = "the four spare flops that hold CONTROL bits 12:9 join two clock leaves of the register tree, which the clock tree's sinks count as a change; the other spares that the patch table connects change no kept item"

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
committed = "views/xpi_top/xpi_top_masks.csv"
built     = "build/handoff/xpi_top/xpi_top_masks.csv"

[[rebuilt]]
committed = "views/xpi_top/xpi_top_scan_chains.rpt"
built     = "build/handoff/xpi_top/xpi_top_scan_chains.rpt"

[[rebuilt]]
committed = "views/xpi_top/xpi_top_scan_order.csv"
built     = "build/handoff/xpi_top/xpi_top_scan_order.csv"
