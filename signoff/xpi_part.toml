include = "signoff/xpi_part.limits.toml"
design = "designs/xpi_part.json"

[files]
synth = "build/xpi_part/synth.v"
odb   = "build/xpi_part/final.odb"
gds   = "build/xpi_part/final.gds"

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

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xpi_part/func.sdc", "constraints/clock_driver.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xpi_part/shift.sdc", "constraints/clock_driver.sdc"]

# ---------------------------------------------------------------------------
# Partition port budgets
# ---------------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name      = "sym_early"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "exp_*"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = "sym_*"
modes    = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name     = "cfg_*"
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ---------------------------------------------------------------------------
# Crossings and inserted logic
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_smp_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_smp_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronizer, and the tester drives the reset on the shift clock"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The spare stage adds its groups into the fill of the routed and repaired
# database and routes their tie nets; nothing else may move or change
[frozen]
start  = "build/xpi_part/repaired.odb"
keep   = ["placement", "clock_tree", "pins", "outline", "ports"]
except = ["spare_*"]
reason = "the spare stage adds the spare_ cells and their tie cells; their flops and clock gates, whose clock pins are tied low, count as clock-tree changes"

# ---------------------------------------------------------------------------
# Committed hand-off views
# ---------------------------------------------------------------------------

# make handoff builds them from the routed database, and make handoff-views
# copies them to views/
[[rebuilt]]
committed = "views/xpi_part/*.lef"
built     = "build/handoff/xpi_part/*.lef"

[[rebuilt]]
committed = "views/xpi_part/*.lib"
built     = "build/handoff/xpi_part/*.lib"

[[rebuilt]]
committed = "views/xpi_part/*.sdc"
built     = "build/handoff/xpi_part/*.sdc"

[[rebuilt]]
committed = "views/xpi_part/xpi_part_spares.csv"
built     = "build/handoff/xpi_part/xpi_part_spares.csv"
