include = "signoff/xpi_part.limits.toml"
design = "designs/xpi_part.json"

[files]
synth = "build/xpi_part/synth.v"
odb   = "build/xpi_part/final.odb"
gds   = "build/xpi_part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
