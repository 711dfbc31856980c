# =============================================================================
# own_checks.mk
# Own sign-off checks and their self-tests
# =============================================================================

OWN         := build/own
STA         ?= sta
STA_THREADS ?= 8
TECH_LEF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Views default to the placed databases. Routed runs name their own.
PART_NETLIST   ?= build/xpi_part/place.v
TOP_NETLIST    ?= build/xpi_top/place.v
PART_SPEF_slow ?= build/xpi_part/place_estimated.spef
PART_SPEF_fast ?= $(PART_SPEF_slow)
TOP_SPEF_slow  ?= build/xpi_top/place_estimated.spef
TOP_SPEF_fast  ?= $(TOP_SPEF_slow)
XPROP_NETLISTS ?= build/xpi_top/synth.v build/xpi_part/synth.v
GEOMETRY_DB    ?= build/$(LEVEL)/place.odb
GRID_DB        ?= build/$(LEVEL)/final.odb
TRUNK_DB       ?= build/$(LEVEL)/final.odb
IR_RUN         ?= build/signoff/$(LEVEL)

# Only the placed views have a rule here. Any other view must exist already,
# and the check itself reports one that is missing.
PLACED_VIEWS = $(filter build/%/place.v build/%/place_estimated.spef,$(1))

.PHONY: own-checks own-checks-selftest views-part views-top
.PHONY: check-xprop check-xprop-netlist check-xprop-selftest
.PHONY: check-scan-part check-scan-top check-scan-flat check-scan-selftest
.PHONY: check-current-density check-current-density-selftest
.PHONY: check-geometry check-geometry-selftest
.PHONY: check-flat-timing check-flat-timing-selftest
.PHONY: check-trunks check-trunks-selftest

# -----------------------------------------------------------------------------
# Placed views
# -----------------------------------------------------------------------------

build/%/place.v build/%/place_estimated.spef: build/%/place.odb scripts/placed_views.tcl
	LEVEL=$* $(RUN_ROAD) scripts/placed_views.tcl $(call RUN_LOGGED,build/$*/placed_views.log)

views-part: build/xpi_part/place.v
views-top:  build/xpi_top/place.v

# -----------------------------------------------------------------------------
# Four-state simulation
# -----------------------------------------------------------------------------

check-xprop:
	$(PYTHON) scripts/xprop_sim.py --design designs/xpi_top.json --out $(OWN)/xprop/rtl

check-xprop-netlist: $(filter build/%/synth.v,$(XPROP_NETLISTS))
	$(PYTHON) scripts/xprop_sim.py --netlist $(XPROP_NETLISTS) --out $(OWN)/xprop/netlist

# The export strobe loses its reset in a copy of the writeback stage
check-xprop-selftest:
	@mkdir -p $(OWN)/xprop/selftest
	sed '/exp_valid <= 1.b0;/d' rtl/xpi_part_writeback.sv > $(OWN)/xprop/selftest/xpi_part_writeback.sv
	! cmp -s rtl/xpi_part_writeback.sv $(OWN)/xprop/selftest/xpi_part_writeback.sv
	if $(PYTHON) scripts/xprop_sim.py --design designs/xpi_top.json --out $(OWN)/xprop/selftest \
	    --replace rtl/xpi_part_writeback.sv=$(OWN)/xprop/selftest/xpi_part_writeback.sv \
	    > $(OWN)/xprop/selftest/verdict.log; then \
	    echo "selftest: an export strobe without reset was not caught"; exit 1; fi
	grep -q '^FAIL xprop RTL: .*exp_valid is X' $(OWN)/xprop/selftest/verdict.log
	$(PYTHON) scripts/xprop_sim.py --design designs/xpi_top.json --out $(OWN)/xprop/rtl
	@echo "selftest: lost reset caught, clean RTL passes"

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------

check-scan-part: $(call PLACED_VIEWS,$(PART_NETLIST))
	$(PYTHON) scripts/scan_flush.py --top xpi_part --netlist $(PART_NETLIST) \
	    --report build/xpi_part/scan_chains.rpt --out $(OWN)/scan/xpi_part

# The top's routed chains are traced from its final database, which the
# hand-off's scan description also comes from. The placed top keeps the scan
# stage's report, and so does the partition.
TOP_SCAN_REPORT ?= $(if $(filter build/xpi_top/place.v,$(TOP_NETLIST)),build/xpi_top/scan_chains.rpt,build/xpi_top/final_scan_chains.rpt)

# A session that ends without its verdict line counts as failed
build/%/final_scan_chains.rpt build/%/final_scan_order.csv: build/%/final.odb scripts/scan_chains.tcl
	LEVEL=$* DATABASE=$< OUT=build/$* $(RUN_ROAD) scripts/scan_chains.tcl \
	    $(call RUN_LOGGED,build/$*/final_scan_chains.log)
	@grep '^PASS scan chains $*: ' build/$*/final_scan_chains.log

check-scan-top: $(call PLACED_VIEWS,$(TOP_NETLIST)) $(filter build/xpi_top/final_%,$(TOP_SCAN_REPORT))
	$(PYTHON) scripts/scan_flush.py --top xpi_top --netlist $(TOP_NETLIST) \
	    --report $(TOP_SCAN_REPORT) --black-box rtl/xpi_part.sv --out $(OWN)/scan/xpi_top

check-scan-flat: $(call PLACED_VIEWS,$(TOP_NETLIST) $(PART_NETLIST)) $(filter build/xpi_top/final_%,$(TOP_SCAN_REPORT))
	$(PYTHON) scripts/scan_flush.py --top xpi_top --netlist $(TOP_NETLIST) \
	    --report $(TOP_SCAN_REPORT) --block $(PART_NETLIST) \
	    --block-report build/xpi_part/scan_chains.rpt --out $(OWN)/scan/flat

# Chain 0 is fed from chain 1's scan input, at its first flop or at the port
# buffer that placement inserts
check-scan-selftest: $(call PLACED_VIEWS,$(PART_NETLIST))
	@mkdir -p $(OWN)/scan/selftest
	sed -e 's/\.SCD(scan_in\[0\])/.SCD(scan_in[1])/' -e 's/\.A(scan_in\[0\])/.A(scan_in[1])/' \
	    $(PART_NETLIST) > $(OWN)/scan/selftest/rewired.v
	! cmp -s $(PART_NETLIST) $(OWN)/scan/selftest/rewired.v
	if $(PYTHON) scripts/scan_flush.py --top xpi_part --netlist $(OWN)/scan/selftest/rewired.v \
	    --report build/xpi_part/scan_chains.rpt --out $(OWN)/scan/selftest \
	    > $(OWN)/scan/selftest/verdict.log; then \
	    echo "selftest: a rewired scan input was not caught"; exit 1; fi
	grep -q '^FAIL scan xpi_part: chain 0 does not return its pattern' $(OWN)/scan/selftest/verdict.log
	$(PYTHON) scripts/scan_flush.py --top xpi_part --netlist $(PART_NETLIST) \
	    --report build/xpi_part/scan_chains.rpt --out $(OWN)/scan/xpi_part
	@echo "selftest: rewired chain caught, clean netlist passes"

# Chain tracing on routed databases. The partition's trace must equal the scan
# stage's report. The fault moves the SCD pin of chain 0's second flop onto
# the Q net of chain 1's second flop in a copy of the top's final DEF, so that
# chain 0 stops and chain 1 branches.
.PHONY: check-scan-chains-selftest
CHAINS_TEST := $(OWN)/scan/chains
CHAINS_RUN   = LEVEL=$(1) DATABASE=$(2) OUT=$(3) $(RUN_ROAD) scripts/scan_chains.tcl > $(4) 2>&1
CHAINS_MOVE := /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
    nets && (at = index($$0, "( " ENVIRON["MOVED"] " SCD )")) { \
        $$0 = substr($$0, 1, at - 1) substr($$0, at + length(ENVIRON["MOVED"]) + 9); cut++ } \
    nets && (at = index($$0, "( " ENVIRON["ONTO"] " Q )")) { \
        $$0 = substr($$0, 1, at - 1) "( " ENVIRON["MOVED"] " SCD ) " substr($$0, at); put++ } \
    { print } \
    END { if (cut != 1 || put != 1) { print "pin moved " cut + 0 " and placed " put + 0 " times" > "/dev/stderr"; exit 1 } }

check-scan-chains-selftest: build/xpi_top/final.odb build/xpi_part/final.odb
	@mkdir -p $(CHAINS_TEST)/xpi_top $(CHAINS_TEST)/xpi_part
	$(call CHAINS_RUN,xpi_top,build/xpi_top/final.odb,$(CHAINS_TEST)/xpi_top,$(CHAINS_TEST)/xpi_top.log)
	grep '^PASS scan chains xpi_top' $(CHAINS_TEST)/xpi_top.log
	$(call CHAINS_RUN,xpi_part,build/xpi_part/final.odb,$(CHAINS_TEST)/xpi_part,$(CHAINS_TEST)/xpi_part.log)
	grep '^PASS scan chains xpi_part' $(CHAINS_TEST)/xpi_part.log
	cmp build/xpi_part/scan_chains.rpt $(CHAINS_TEST)/xpi_part/final_scan_chains.rpt
	moved=$$(awk -F, '$$1 == 0 && $$2 == 2 { print $$3 }' $(CHAINS_TEST)/xpi_top/final_scan_order.csv); \
	onto=$$(awk -F, '$$1 == 1 && $$2 == 2 { print $$3 }' $(CHAINS_TEST)/xpi_top/final_scan_order.csv); \
	test -n "$$moved" && test -n "$$onto" && \
	MOVED="$$moved" ONTO="$$onto" awk '$(CHAINS_MOVE)' build/xpi_top/final.def > $(CHAINS_TEST)/moved_scd.def
	if $(call CHAINS_RUN,xpi_top,$(CHAINS_TEST)/moved_scd.def,$(CHAINS_TEST),$(CHAINS_TEST)/moved_scd.log); then \
	    echo "selftest: a moved SCD pin was not caught"; exit 1; fi
	grep '^fault: chain 0: .* reaches no SCD and no scan_out port' $(CHAINS_TEST)/moved_scd.log
	grep '^fault: chain 1: .* branches to ' $(CHAINS_TEST)/moved_scd.log
	grep '^FAIL scan chains xpi_top: ' $(CHAINS_TEST)/moved_scd.log
	test ! -e $(CHAINS_TEST)/moved_scd_scan_chains.rpt
	if $(call CHAINS_RUN,xpi_top,$(CHAINS_TEST)/absent.odb,$(CHAINS_TEST),$(CHAINS_TEST)/absent.log); then \
	    echo "selftest: a missing database was not caught"; exit 1; fi
	grep '^FAIL scan chains xpi_top: cannot run, .*absent.odb is missing' $(CHAINS_TEST)/absent.log
	@echo "selftest: stopped and branched chains and a missing database caught, top passes, partition matches the scan stage"

# -----------------------------------------------------------------------------
# Grid current density
# -----------------------------------------------------------------------------

check-current-density:
	@mkdir -p $(OWN)/current
	LEVEL=$(LEVEL) DATABASE=$(GRID_DB) SHAPES=$(OWN)/current/$(LEVEL)_shapes.tsv $(RUN_ROAD) \
	    scripts/grid_shapes.tcl > $(OWN)/current/$(LEVEL)_shapes.log 2>&1 || \
	    { echo "FAIL current density: cannot run, no shapes from $(GRID_DB), see $(OWN)/current/$(LEVEL)_shapes.log"; exit 1; }
	$(PYTHON) scripts/check_current_density.py --run $(IR_RUN) --lef $(TECH_LEF) \
	    --shapes $(OWN)/current/$(LEVEL)_shapes.tsv | tee $(OWN)/current/$(LEVEL)_density.txt

# A synthetic grid: a Metal5 strap 2 um wide, a Via4 array of 4 cuts and a
# Metal1 rail 0.44 um wide. The clean currents load them to 25%, 25% and 45%
# of the limits. The faults are a rail at 91%, a missing VSS file and a
# technology LEF without the Metal5 limit.
DENSITY_TEST := $(OWN)/current/selftest
DENSITY      := $(PYTHON) scripts/check_current_density.py --shapes $(DENSITY_TEST)/shapes.tsv
CURRENT_HEAD := Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current

check-current-density-selftest:
	@mkdir -p $(DENSITY_TEST)/clean/ir $(DENSITY_TEST)/over/ir $(DENSITY_TEST)/lost/ir
	printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' \
	    wire VDD Metal5 0 0 100 2 '' \
	    via  VDD Via4   10 0 12 2 4 \
	    wire VSS Metal1 0 10 100 10.44 '' > $(DENSITY_TEST)/shapes.tsv
	printf '%s\n' '$(CURRENT_HEAD)' 'Metal5,20,1,Metal5,40,1,1.0e-03' \
	    'Metal4,11,1,Metal5,11,1,0.4e-03' > $(DENSITY_TEST)/clean/ir/VDD.current.csv
	printf '%s\n' '$(CURRENT_HEAD)' 'Metal1,20,10.22,Metal1,30,10.22,0.2e-03' > $(DENSITY_TEST)/clean/ir/VSS.current.csv
	cp $(DENSITY_TEST)/clean/ir/VDD.current.csv $(DENSITY_TEST)/over/ir/
	cp $(DENSITY_TEST)/clean/ir/VDD.current.csv $(DENSITY_TEST)/lost/ir/
	sed 's/0.2e-03/0.4e-03/' $(DENSITY_TEST)/clean/ir/VSS.current.csv > $(DENSITY_TEST)/over/ir/VSS.current.csv
	awk '/^LAYER Metal5/ { inside = 1 } inside && /DCCURRENTDENSITY/ { next } /^END Metal5/ { inside = 0 } { print }' \
	    $(TECH_LEF) > $(DENSITY_TEST)/no_metal5_limit.lef
	$(DENSITY) --run $(DENSITY_TEST)/clean --lef $(TECH_LEF) | tee $(DENSITY_TEST)/clean.log
	grep -q '^PASS current density .*worst 45.5% of the limit on Metal1' $(DENSITY_TEST)/clean.log
	if $(DENSITY) --run $(DENSITY_TEST)/over --lef $(TECH_LEF) > $(DENSITY_TEST)/over.log; then \
	    echo "selftest: a rail at 91% was not caught"; exit 1; fi
	grep -q '^FAIL .*Metal1 above 70%' $(DENSITY_TEST)/over.log
	if $(DENSITY) --run $(DENSITY_TEST)/lost --lef $(TECH_LEF) > $(DENSITY_TEST)/lost.log; then \
	    echo "selftest: a missing VSS current file was not caught"; exit 1; fi
	grep -q '^FAIL .*VSS.current.csv is missing' $(DENSITY_TEST)/lost.log
	if $(DENSITY) --run $(DENSITY_TEST)/clean --lef $(DENSITY_TEST)/no_metal5_limit.lef > $(DENSITY_TEST)/limit.log; then \
	    echo "selftest: a layer without a limit was not caught"; exit 1; fi
	grep -q '^FAIL .*Metal5 has no DCCURRENTDENSITY' $(DENSITY_TEST)/limit.log
	@echo "selftest: three faults caught, clean grid passes"

# -----------------------------------------------------------------------------
# Outline geometry
# -----------------------------------------------------------------------------

# The floorplan check measures these figures already: utilization in the
# partition, and channels and aspect at the top in its orientation verdict.
# Its other verdicts may fail here without failing this check.
GEOMETRY_VERDICT_xpi_part := utilization
GEOMETRY_VERDICT_xpi_top  := orientation
GEOMETRY_VERDICT = awk -v name=$(GEOMETRY_VERDICT_$(LEVEL)) -v level=$(LEVEL) -v file=$(1) ' \
    $$2 == name ":" && ($$1 == "PASS" || $$1 == "FAIL") { verdict = $$1; sub(/^[A-Z]+ [a-z]+: /, ""); detail = $$0 } \
    END { if (verdict == "") { print "FAIL geometry " level ": cannot run, no " name " verdict in " file; exit 1 } \
          print verdict " geometry " level ": " detail; exit verdict != "PASS" }' $(1)

check-geometry:
	@mkdir -p $(OWN)/geometry
	-LEVEL=$(LEVEL) DATABASE=$(GEOMETRY_DB) $(RUN_ROAD) scripts/check_floorplan.tcl > $(OWN)/geometry/$(LEVEL).log 2>&1
	@$(call GEOMETRY_VERDICT,$(OWN)/geometry/$(LEVEL).log)

check-geometry-selftest: build/$(LEVEL)/place.odb
	@mkdir -p $(OWN)/geometry
	LEVEL=$(LEVEL) FAULTY=$(OWN)/geometry/$(LEVEL)_faulty.odb $(RUN_ROAD) scripts/geometry_faults.tcl \
	    $(call RUN_LOGGED,$(OWN)/geometry/$(LEVEL)_faults.log)
	-LEVEL=$(LEVEL) DATABASE=$(OWN)/geometry/$(LEVEL)_faulty.odb $(RUN_ROAD) scripts/check_floorplan.tcl \
	    > $(OWN)/geometry/$(LEVEL)_faulty.log 2>&1
	if $(call GEOMETRY_VERDICT,$(OWN)/geometry/$(LEVEL)_faulty.log) > $(OWN)/geometry/$(LEVEL)_selftest.log; then \
	    echo "selftest: a faulty $(LEVEL) outline was not caught"; exit 1; fi
	grep -E '^FAIL geometry $(LEVEL): [0-9]|channel before u_part' $(OWN)/geometry/$(LEVEL)_selftest.log
	-LEVEL=$(LEVEL) DATABASE=build/$(LEVEL)/place.odb $(RUN_ROAD) scripts/check_floorplan.tcl \
	    > $(OWN)/geometry/$(LEVEL).log 2>&1
	$(call GEOMETRY_VERDICT,$(OWN)/geometry/$(LEVEL).log)
	@echo "selftest: faulty outline caught, placed database passes"

# -----------------------------------------------------------------------------
# Flat timing and skew
# -----------------------------------------------------------------------------

FLAT_VIEWS = $(TOP_NETLIST) $(PART_NETLIST) $(TOP_SPEF_slow) $(TOP_SPEF_fast) $(PART_SPEF_slow) $(PART_SPEF_fast)
FLAT_RUN   = MODE=$(1) ROLE=$(2) TOP_NETLIST=$(3) PART_NETLIST=$(4) TOP_SPEF=$(5) PART_SPEF=$(6) EXTRA_SDC=$(7) \
             REPORTS=$(OWN)/flat $(STA) -threads $(STA_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl

# One session per mode and corner. A session that stops before its verdict
# line counts as failed.
check-flat-timing: $(call PLACED_VIEWS,$(FLAT_VIEWS))
	@mkdir -p $(OWN)/flat
	-$(call FLAT_RUN,func,slow,$(TOP_NETLIST),$(PART_NETLIST),$(TOP_SPEF_slow),$(PART_SPEF_slow)) > $(OWN)/flat/func_slow.log 2>&1
	-$(call FLAT_RUN,func,fast,$(TOP_NETLIST),$(PART_NETLIST),$(TOP_SPEF_fast),$(PART_SPEF_fast)) > $(OWN)/flat/func_fast.log 2>&1
	-$(call FLAT_RUN,shift,slow,$(TOP_NETLIST),$(PART_NETLIST),$(TOP_SPEF_slow),$(PART_SPEF_slow)) > $(OWN)/flat/shift_slow.log 2>&1
	-$(call FLAT_RUN,shift,fast,$(TOP_NETLIST),$(PART_NETLIST),$(TOP_SPEF_fast),$(PART_SPEF_fast)) > $(OWN)/flat/shift_fast.log 2>&1
	@failed=0; \
	for run in func_slow func_fast shift_slow shift_fast; do \
	    line=$$(grep -E '^(PASS|FAIL) flat timing' $(OWN)/flat/$$run.log) || \
	        line="FAIL flat timing $$run: cannot run, no verdict in $(OWN)/flat/$$run.log"; \
	    echo "$$line"; \
	    case "$$line" in PASS*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# A missing SPEF, a partition instance left unlinked, a clock-path limit
# that every clock pin breaks and a load on the clock port that only the
# clock-network pass sees must each stop it
FLAT_TEST := $(OWN)/flat/selftest
check-flat-timing-selftest: $(call PLACED_VIEWS,$(TOP_NETLIST) $(PART_NETLIST) $(TOP_SPEF_slow) $(PART_SPEF_slow))
	@mkdir -p $(FLAT_TEST)
	if $(call FLAT_RUN,func,slow,$(TOP_NETLIST),$(PART_NETLIST),$(TOP_SPEF_slow),$(FLAT_TEST)/absent.spef) \
	    > $(FLAT_TEST)/absent.log 2>&1; then echo "selftest: a missing SPEF was not caught"; exit 1; fi
	grep -q '^FAIL flat timing func slow: cannot run, PART_SPEF .* is missing' $(FLAT_TEST)/absent.log
	sed 's/^ xpi_part u_part1 (/ xpi_part_unknown u_part1 (/' $(TOP_NETLIST) > $(FLAT_TEST)/unlinked.v
	! cmp -s $(TOP_NETLIST) $(FLAT_TEST)/unlinked.v
	if $(call FLAT_RUN,func,slow,$(FLAT_TEST)/unlinked.v,$(PART_NETLIST),$(TOP_SPEF_slow),$(PART_SPEF_slow)) \
	    > $(FLAT_TEST)/unlinked.log 2>&1; then echo "selftest: an unlinked partition was not caught"; exit 1; fi
	grep -E '^FAIL flat timing func slow: cannot run' $(FLAT_TEST)/unlinked.log
	printf '%s\n' 'set_max_transition -clock_path 0.02 [all_clocks]' > $(FLAT_TEST)/tight_clock_slew.sdc
	if $(call FLAT_RUN,func,slow,$(TOP_NETLIST),$(PART_NETLIST),$(TOP_SPEF_slow),$(PART_SPEF_slow),$(FLAT_TEST)/tight_clock_slew.sdc) \
	    > $(FLAT_TEST)/tight_clock_slew.log 2>&1; then echo "selftest: clock slews over 0.02 ns were not caught"; exit 1; fi
	grep -E '^FAIL flat timing func slow: .* [1-9][0-9]* slew and ' $(FLAT_TEST)/tight_clock_slew.log
	printf '%s\n' 'set_load 0.08 [get_ports clk_smp]' > $(FLAT_TEST)/loaded_clock_port.sdc
	if $(call FLAT_RUN,func,slow,$(TOP_NETLIST),$(PART_NETLIST),$(TOP_SPEF_slow),$(PART_SPEF_slow),$(FLAT_TEST)/loaded_clock_port.sdc) \
	    > $(FLAT_TEST)/loaded_clock_port.log 2>&1; then echo "selftest: a loaded clock port was not caught"; exit 1; fi
	grep -E '^FAIL flat timing func slow: .* [1-9][0-9]* of [0-9]+ clock-network pins over ' \
	    $(FLAT_TEST)/loaded_clock_port.log
	@echo "selftest: missing SPEF, unlinked partition, clock slews over a limit and a loaded clock port caught"

# -----------------------------------------------------------------------------
# Clock trunks
# -----------------------------------------------------------------------------

TRUNK_TEST := $(OWN)/trunks/selftest
TRUNK_RUN   = LEVEL=$(1) DATABASE=$(2) $(RUN_ROAD) scripts/check_trunks.tcl > $(3) 2>&1

# A session that ends without its verdict line counts as failed
check-trunks:
	@mkdir -p $(OWN)/trunks
	@if $(call TRUNK_RUN,$(LEVEL),$(TRUNK_DB),$(OWN)/trunks/$(LEVEL).log); then status=0; else status=1; fi; \
	grep -E '^(net|off) ' $(OWN)/trunks/$(LEVEL).log || true; \
	line=$$(grep -E '^(PASS|FAIL) trunks' $(OWN)/trunks/$(LEVEL).log) || \
	    line="FAIL trunks $(LEVEL): cannot run, no verdict in $(OWN)/trunks/$(LEVEL).log"; \
	echo "$$line"; \
	case "$$line" in PASS*) exit $$status ;; *) exit 1 ;; esac

# Each fault is cut from the clean DEF of its level and must fail for its own
# reason: level, input, case, what was missed, expected verdict
TRUNK_FAULT = if $(call TRUNK_RUN,$(1),$(2),$(TRUNK_TEST)/$(3).log); then \
        echo "selftest: $(4) was not caught"; exit 1; fi; \
    grep '^FAIL trunks $(1): $(5)' $(TRUNK_TEST)/$(3).log || \
        { echo "selftest: $(3) failed for another reason"; tail -n 5 $(TRUNK_TEST)/$(3).log; exit 1; }

check-trunks-selftest:
	@mkdir -p $(TRUNK_TEST)
	sed 's/ROUTED Metal5/ROUTED Metal4/' tests/cases/flow/trunk_part.def > $(TRUNK_TEST)/metal4.def
	sed 's/ + NONDEFAULTRULE trunk//' tests/cases/flow/trunk_part.def > $(TRUNK_TEST)/thin.def
	sed -e '/ROUTED/d' -e '/^ *NEW /d' tests/cases/flow/trunk_part.def > $(TRUNK_TEST)/unrouted.def
	sed 's/clk_smp/clk_ref/g' tests/cases/flow/trunk_part.def > $(TRUNK_TEST)/renamed.def
	head -n 30 tests/cases/flow/trunk_part.def > $(TRUNK_TEST)/cut.def
	sed 's/ROUTED TopMetal1/ROUTED Metal4/' tests/cases/flow/trunk_top.def > $(TRUNK_TEST)/top_metal4.def
	sed '/- clk_trunk_riser0/s/ + NONDEFAULTRULE trunk//' tests/cases/flow/trunk_top.def > $(TRUNK_TEST)/top_thin.def
	sed 's/clk_trunk_/clk_branch_/g' tests/cases/flow/trunk_top.def > $(TRUNK_TEST)/top_renamed.def
	$(call TRUNK_FAULT,xpi_part,$(TRUNK_TEST)/metal4.def,metal4,a trunk on Metal4,.*worst clk_smp [0-9.]* um horizontal on Metal4 )
	$(call TRUNK_FAULT,xpi_part,$(TRUNK_TEST)/thin.def,thin,a trunk at minimum width,.*worst clk_smp [0-9.]* um horizontal on Metal5 at 0.20 um)
	$(call TRUNK_FAULT,xpi_part,$(TRUNK_TEST)/unrouted.def,unrouted,an unrouted trunk,clk_smp has no routed wire)
	$(call TRUNK_FAULT,xpi_part,$(TRUNK_TEST)/renamed.def,renamed,a missing trunk net,no trunk net)
	$(call TRUNK_FAULT,xpi_part,$(TRUNK_TEST)/cut.def,cut,a truncated DEF,cannot run)
	$(call TRUNK_FAULT,xpi_part,$(TRUNK_TEST)/absent.odb,absent,a missing database,cannot run.* is missing)
	$(call TRUNK_FAULT,xpi_top,$(TRUNK_TEST)/top_metal4.def,top_metal4,a top trunk on Metal4,.*worst clk_smp [0-9.]* um vertical on Metal4 )
	$(call TRUNK_FAULT,xpi_top,$(TRUNK_TEST)/top_thin.def,top_thin,a riser at minimum width,.*worst clk_trunk_riser0 [0-9.]* um vertical on TopMetal1 at 1.64 um)
	$(call TRUNK_FAULT,xpi_top,$(TRUNK_TEST)/top_renamed.def,top_renamed,a top without clk_trunk_ nets,no clk_trunk_ nets)
	$(call TRUNK_RUN,xpi_part,tests/cases/flow/trunk_part.def,$(TRUNK_TEST)/part_clean.log)
	grep '^PASS trunks xpi_part' $(TRUNK_TEST)/part_clean.log
	$(call TRUNK_RUN,xpi_top,tests/cases/flow/trunk_top.def,$(TRUNK_TEST)/top_clean.log)
	grep '^PASS trunks xpi_top' $(TRUNK_TEST)/top_clean.log
	@echo "selftest: nine faults caught, clean trunks pass at both levels"

# -----------------------------------------------------------------------------
# All own checks
# -----------------------------------------------------------------------------

# Every check runs even after one fails, so that each verdict is printed
own-checks: check-xprop check-scan-part check-scan-top check-scan-flat
	failed=0; \
	for check in "check-geometry LEVEL=xpi_part" "check-geometry LEVEL=xpi_top" check-flat-timing \
	    "check-current-density LEVEL=xpi_part" "check-current-density LEVEL=xpi_top" \
	    "check-trunks LEVEL=xpi_part" "check-trunks LEVEL=xpi_top" \
	    "check-spares LEVEL=xpi_part" "check-spares LEVEL=xpi_top"; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

own-checks-selftest: check-xprop-selftest check-scan-selftest check-current-density-selftest \
                     check-flat-timing-selftest check-trunks-selftest check-antenna-selftest
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-geometry-selftest LEVEL=xpi_part
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-geometry-selftest LEVEL=xpi_top

# -----------------------------------------------------------------------------
# Strict antenna check
# -----------------------------------------------------------------------------

# The kit's antenna deck, edited at run time so that a driver or diode counts
# only from the metal that joins it (scripts/antenna_strict.py), on a level's
# final GDS. The kit's deck lets a net pass whose diode only a higher metal
# joins. The top's run takes over half an hour.
ANTENNA         := $(OWN)/antenna
ANTENNA_TEST    := $(OWN)/antenna/selftest
ANTENNA_THREADS ?= 4
ANTENNA_GDS     ?= build/$(LEVEL)/final.gds
ANTENNA_DB      ?= build/$(LEVEL)/final.odb
ANTENNA_DECK     = $(PYTHON_EXE) scripts/antenna_strict.py deck --out $(1)/strict.drc
ANTENNA_RUN      = klayout -b -r $(1)/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(4)).lyrdb \
                   -rd threads=$(ANTENNA_THREADS) > $(4).log 2>&1 || { tail -n 20 $(4).log; exit 1; }
ANTENNA_VERDICT  = $(PYTHON_EXE) scripts/antenna_strict.py verdict --report $(1).lyrdb --log $(1).log --gds $(2)

.PHONY: check-antenna check-antenna-selftest
# The GDS and database are read as they are, never rebuilt here
check-antenna:
	@mkdir -p $(ANTENNA)
	@for file in $(ANTENNA_GDS) $(ANTENNA_DB); do test -f $$file || \
	    { echo "FAIL antenna_strict $(LEVEL): cannot run, $$file is missing"; exit 1; }; done
	$(call ANTENNA_DECK,$(ANTENNA))
	DATABASE=$(ANTENNA_DB) OUT=$(ANTENNA)/$(LEVEL)_instances.txt $(RUN_ROAD) scripts/instance_boxes.tcl \
	    $(call RUN_LOGGED,$(ANTENNA)/$(LEVEL)_instances.log)
	$(call ANTENNA_RUN,$(ANTENNA),$(ANTENNA_GDS),$(LEVEL),$(ANTENNA)/$(LEVEL))
	$(call ANTENNA_VERDICT,$(ANTENNA)/$(LEVEL),$(ANTENNA_GDS)) --names $(ANTENNA)/$(LEVEL)_instances.txt \
	    | tee $(ANTENNA)/$(LEVEL)_verdict.txt

# One inverter with a 400 um Metal3 wire on its input: bare it must fail, and
# so with a diode that only Metal4 joins, which the kit's own deck passes; with
# the diode joined on Metal2 it must pass, and bare with a wire of 253 um,
# whose sum of about 210 stands.
check-antenna-selftest:
	@mkdir -p $(ANTENNA_TEST)
	$(call ANTENNA_DECK,$(ANTENNA_TEST))
	for case in bare within diode_m2 diode_m4; do \
	    PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/antenna_strict.py case --variant $$case --out $(ANTENNA_TEST)/$$case.gds; \
	    $(call ANTENNA_RUN,$(ANTENNA_TEST),$(ANTENNA_TEST)/$$case.gds,antenna_case,$(ANTENNA_TEST)/$$case); \
	done
	if $(call ANTENNA_VERDICT,$(ANTENNA_TEST)/bare,$(ANTENNA_TEST)/bare.gds) > $(ANTENNA_TEST)/bare.txt; then \
	    echo "selftest: a 400 um Metal3 wire without diode was not caught"; exit 1; fi
	grep -q '^  over   Metal3 33[0-9] at ' $(ANTENNA_TEST)/bare.txt
	if $(call ANTENNA_VERDICT,$(ANTENNA_TEST)/diode_m4,$(ANTENNA_TEST)/diode_m4.gds) > $(ANTENNA_TEST)/diode_m4.txt; then \
	    echo "selftest: a diode that only Metal4 joins was counted on Metal3"; exit 1; fi
	grep -q '^  over   Metal3 33[0-9] at ' $(ANTENNA_TEST)/diode_m4.txt
	$(call ANTENNA_VERDICT,$(ANTENNA_TEST)/diode_m2,$(ANTENNA_TEST)/diode_m2.gds)
	$(call ANTENNA_VERDICT,$(ANTENNA_TEST)/within,$(ANTENNA_TEST)/within.gds) > $(ANTENNA_TEST)/within.txt
	grep -q '^  stands Metal3 21[0-9] at ' $(ANTENNA_TEST)/within.txt
	@echo "selftest: bare wire and a diode joined on Metal4 caught, diode joined on Metal2 and a sum of 210 pass"

# -----------------------------------------------------------------------------
# Power by part
# -----------------------------------------------------------------------------

# Splits sign-off's power figures of a level by part, on that check's own
# activity, corner and parasitics. Fails when the parts miss a group's figure
# by more than 1%.
POWER_LIB      := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SIGNOFF  ?= build/signoff
POWER_BLOCKS_xpi_part :=
POWER_BLOCKS_xpi_top   = --block xpi_part=$(POWER_SIGNOFF)/xpi_part/report.json
POWER_SPLIT    = $(PYTHON) scripts/power_breakdown.py --signoff $(1) --netlist $(2) --liberty $(POWER_LIB) $(3) --out $(4) \
                 $(if $(RUN),--run "$(RUN)")

.PHONY: power-breakdown check-power-breakdown-selftest
# Each level is expanded by make, so that the top gets its blocks' argument
# (a shell loop left POWER_BLOCKS_$$level empty and the top's macro group
# unmatched)
POWER_LEVEL = $(call POWER_SPLIT,$(POWER_SIGNOFF)/$(1),build/$(1)/final.v,$(POWER_BLOCKS_$(1)),$(OWN)/power/$(1).txt) \
              > /dev/null || { tail -n 1 $(OWN)/power/$(1).txt; exit 1; }; tail -n 1 $(OWN)/power/$(1).txt
power-breakdown:
	@mkdir -p $(OWN)/power
	$(call POWER_LEVEL,xpi_part)
	$(call POWER_LEVEL,xpi_top)

# A group figure off by 5%, a row cut short and a missing activity file must
# each fail, and the small case must pass
POWER_TEST := $(OWN)/power_selftest
POWER_CASE := tests/cases/flow/power_case
POWER_FAULT = if $(call POWER_SPLIT,$(POWER_TEST)/$(1),$(POWER_CASE)/final.v,,$(POWER_TEST)/$(1).txt) > $(POWER_TEST)/$(1).log 2>&1; then \
        echo "selftest: $(2) was not caught"; exit 1; fi; \
    grep -q '^FAIL power_breakdown' $(POWER_TEST)/$(1).log || { echo "selftest: $(1) failed for another reason"; exit 1; }
check-power-breakdown-selftest:
	@rm -rf $(POWER_TEST) && mkdir -p $(POWER_TEST)
	for fault in figure row activity; do cp -r $(POWER_CASE) $(POWER_TEST)/$$fault; done
	sed -i 's/"value": 0.020002/"value": 0.021/' $(POWER_TEST)/figure/report.json
	! cmp -s $(POWER_CASE)/report.json $(POWER_TEST)/figure/report.json
	sed -i 's/^\(hold1\tsg13g2_buf_1\t[^\t]*\)\t.*/\1/' $(POWER_TEST)/row/power/instances.tsv
	! cmp -s $(POWER_CASE)/power/instances.tsv $(POWER_TEST)/row/power/instances.tsv
	rm $(POWER_TEST)/activity/activity/activity.tcl
	$(call POWER_FAULT,figure,a clock figure off by 5%)
	$(call POWER_FAULT,row,a row cut short)
	$(call POWER_FAULT,activity,a missing activity file)
	$(call POWER_SPLIT,$(POWER_CASE),$(POWER_CASE)/final.v,,$(POWER_TEST)/clean.txt) > $(POWER_TEST)/clean.log
	grep '^PASS power_breakdown power_case' $(POWER_TEST)/clean.txt
	@echo "selftest: a group figure off by 5%, a short row and missing activity caught, the small case passes"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

.PHONY: check-spares check-spares-selftest
SPARE_DB   ?= build/$(LEVEL)/final.odb
SPARE_TEST := $(OWN)/spares/selftest
SPARE_RUN   = LEVEL=$(1) DATABASE=$(2) PATCH=$(4) $(RUN_ROAD) scripts/check_spares.tcl > $(3) 2>&1

# A metal-only change names the spares that it uses in a patch table
# (PATCH). Neither level's layout uses one, and the check runs without it.
SPARE_PATCH ?=

# A session that ends without its verdict line counts as failed
check-spares:
	@mkdir -p $(OWN)/spares
	@if $(call SPARE_RUN,$(LEVEL),$(SPARE_DB),$(OWN)/spares/$(LEVEL).log,$(SPARE_PATCH)); then status=0; else status=1; fi; \
	grep '^fault: ' $(OWN)/spares/$(LEVEL).log || true; \
	grep '^lost in all: ' $(OWN)/spares/$(LEVEL).log || true; \
	line=$$(grep -E '^(PASS|FAIL) spares' $(OWN)/spares/$(LEVEL).log) || \
	    line="FAIL spares $(LEVEL): cannot run, no verdict in $(OWN)/spares/$(LEVEL).log"; \
	echo "$$line"; \
	case "$$line" in PASS*) exit $$status ;; *) exit 1 ;; esac

# Each fault is planted in a copy of the level's final database, with a copy
# of its patch table, and must fail for its own reason: fault, what was
# missed, expected fault line, table to check with. It needs the routed
# level, so the full sign-off runs it and CI does not.
SPARE_FAULT = LEVEL=$(LEVEL) DATABASE=$(SPARE_DB) PATCH=$(SPARE_PATCH) FAULT=$(1) \
        FAULTY=$(SPARE_TEST)/$(LEVEL)_$(1).odb FAULTY_TABLE=$(SPARE_TEST)/$(LEVEL)_$(1).csv \
        $(RUN_ROAD) scripts/spare_faults.tcl $(call RUN_LOGGED,$(SPARE_TEST)/$(LEVEL)_$(1)_plant.log); \
    if $(call SPARE_RUN,$(LEVEL),$(SPARE_TEST)/$(LEVEL)_$(1).odb,$(SPARE_TEST)/$(LEVEL)_$(1).log,$(4)); then \
        echo "selftest: $(2) was not caught"; exit 1; fi; \
    grep -E '^fault: $(3)' $(SPARE_TEST)/$(LEVEL)_$(1).log || \
        { echo "selftest: $(1) failed for another reason"; tail -n 5 $(SPARE_TEST)/$(LEVEL)_$(1).log; exit 1; }

# Tables that cannot be read: the check must stop before the database
SPARE_TABLE_FAULT = if $(call SPARE_RUN,$(LEVEL),$(SPARE_DB),$(SPARE_TEST)/$(LEVEL)_$(1).log,$(2)); then \
        echo "selftest: $(3) was not caught"; exit 1; fi; \
    grep '^FAIL spares $(LEVEL): cannot run, .*$(4)' $(SPARE_TEST)/$(LEVEL)_$(1).log

check-spares-selftest:
	@mkdir -p $(SPARE_TEST)
	$(call SPARE_FAULT,input,an input on a logic net,spare_g[0-9]+_nand2_1_[0-9]+: input A not tied,$(SPARE_PATCH))
	$(call SPARE_FAULT,load,an output with a load,spare_g[0-9]+_nor2_1_[0-9]+: output Y drives spare_fault_net,$(SPARE_PATCH))
	$(call SPARE_FAULT,chain,a flop in a scan chain,spare_g[0-9]+_sdfrbpq_1_[0-9]+: in a scan chain. SCD on,$(SPARE_PATCH))
	$(call SPARE_FAULT,pitch,groups that are not full,[0-9]+ own cells beyond 150 um of a full group,$(SPARE_PATCH))
	$(call SPARE_FAULT,unlisted,a connected spare outside the table,spare_g[0-9]+_buf_2_[0-9]+: connected but not in the patch table,$(SPARE_TEST)/$(LEVEL)_unlisted.csv)
	$(call SPARE_FAULT,mismatch,a listed spare left as the base,fault_gate: spare_g[0-9]+_buf_2_[0-9]+/A on spare_g[0-9]+_tie_net_[0-9]+.*the table says,$(SPARE_TEST)/$(LEVEL)_mismatch.csv)
	$(call SPARE_FAULT,ghost,a row on a missing instance,fault_gate: no instance spare_g0_ghost_0,$(SPARE_TEST)/$(LEVEL)_ghost.csv)
	printf 'gate,instance,cell,pin,from_net,to_net\nfault_gate,spare_g0_buf_2_0,sg13g2_buf_2\n' > $(SPARE_TEST)/$(LEVEL)_short.csv
	$(call SPARE_TABLE_FAULT,no_table,$(SPARE_TEST)/absent.csv,a missing patch table,patch table .* is missing)
	$(call SPARE_TABLE_FAULT,short_row,$(SPARE_TEST)/$(LEVEL)_short.csv,a row of three fields,line 2: 3 fields)
	if $(call SPARE_RUN,$(LEVEL),$(SPARE_TEST)/absent.odb,$(SPARE_TEST)/$(LEVEL)_absent.log,$(SPARE_PATCH)); then \
	    echo "selftest: a missing database was not caught"; exit 1; fi
	grep '^FAIL spares $(LEVEL): cannot run' $(SPARE_TEST)/$(LEVEL)_absent.log
	$(call SPARE_RUN,$(LEVEL),$(SPARE_DB),$(SPARE_TEST)/$(LEVEL)_clean.log,$(SPARE_PATCH))
	grep '^PASS spares $(LEVEL)' $(SPARE_TEST)/$(LEVEL)_clean.log
	@echo "selftest: untied input, loaded output, chained flop, partial groups, a spare outside the patch table, a listed spare left as the base, a row on a missing instance, a missing or short table and a missing database caught, $(LEVEL) passes"
