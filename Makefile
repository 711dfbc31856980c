# =============================================================================
# Makefile
# Implementation flow from RTL to GDS, both levels
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

export PDK_ROOT ?= /opt/pdk

PYTHON   ?= python3
PYTHON_EXE ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad
RUN_ROAD  = $(OPENROAD) -no_init -exit
LEVEL    ?= xpi_part

# -----------------------------------------------------------------------------
# Inputs by level
# -----------------------------------------------------------------------------

RTL_xpi_part := $(sort $(wildcard rtl/xpi_part*.sv)) rtl/xpi_clock_gate.sv \
                rtl/xpi_reset_sync.sv rtl/xpi_sync_2ff.sv rtl/xpi_tap_sram.sv
# The top reads xpi_part as a black box from the partition's timing model
RTL_xpi_top  := $(filter-out $(RTL_xpi_part),$(sort $(wildcard rtl/*.sv))) rtl/xpi_clock_gate.sv \
                rtl/xpi_reset_sync.sv rtl/xpi_sync_2ff.sv

LONGLIFE      := build/longlife/longlife.tcl
SETTINGS       = flow/settings_common.tcl flow/settings_$(1).tcl
SDC            = constraints/common.sdc $(wildcard constraints/$(1)/*.sdc)
OPENROAD_FLOW  = flow/load.tcl $(call SETTINGS,$(1)) $(call SDC,$(1)) $(LONGLIFE)
# The top is implemented on the partition's views from its repaired
# database, before the spares; its own views, its GDS and sign-off take the
# final partition's
VIEWS                := build/xpi_part/views
VIEWS_BASE           := build/xpi_part/views_base
BLOCK_VIEWS_xpi_part :=
BLOCK_VIEWS_xpi_top  := $(VIEWS_BASE)/xpi_part.lef $(foreach role,slow typical fast,$(VIEWS_BASE)/xpi_part_$(role).lib)
CLOCK_VIEWS_xpi_part :=
CLOCK_VIEWS_xpi_top  := $(VIEWS_BASE)/xpi_part_latency_slow.tcl
FINAL_VIEWS_xpi_part :=
FINAL_VIEWS_xpi_top  := $(VIEWS)/xpi_part.lef $(foreach role,slow typical fast,$(VIEWS)/xpi_part_$(role).lib)

KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TAP_SRAM    := RM_IHPSG13_2P_256x32_c2_bm_bist
TABLE_SRAM  := RM_IHPSG13_1P_256x48_c2_bm_bist
STREAM_LEFS  = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(foreach sram,$(SRAMS_$(1)),$(KIT)/sg13g2_sram/lef/$(sram).lef) $(filter %.lef,$(FINAL_VIEWS_$(1)))
STREAM_GDS   = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(foreach sram,$(SRAMS_$(1)),$(KIT)/sg13g2_sram/gds/$(sram).gds) $(GDS_BLOCKS_$(1))
SRAMS_xpi_part     := $(TAP_SRAM)
SRAMS_xpi_top      := $(TABLE_SRAM)
GDS_BLOCKS_xpi_top := $(VIEWS)/xpi_part.gds

STAGE_INPUTS_synth     = flow/synth.tcl $(call SETTINGS,$(1)) $(RTL_$(1)) $(LONGLIFE) \
                         $(filter %_slow.lib,$(BLOCK_VIEWS_$(1)))
STAGE_INPUTS_floorplan = flow/floorplan.tcl flow/$(1)_floorplan.tcl $(call OPENROAD_FLOW,$(1)) \
                         build/$(1)/synth.v $(BLOCK_VIEWS_$(1))
STAGE_INPUTS_scan      = flow/scan.tcl $(call OPENROAD_FLOW,$(1)) build/$(1)/floorplan.odb
STAGE_INPUTS_pdn       = flow/pdn.tcl flow/$(1)_pdn.tcl $(call OPENROAD_FLOW,$(1)) build/$(1)/scan.odb
STAGE_INPUTS_place     = flow/place.tcl flow/stitch.tcl flow/diodes.tcl $(call OPENROAD_FLOW,$(1)) build/$(1)/pdn.odb
STAGE_INPUTS_report    = flow/report_timing.tcl $(call OPENROAD_FLOW,$(1)) build/$(1)/place.odb
STAGE_INPUTS_image     = flow/image.tcl $(call OPENROAD_FLOW,$(1)) build/$(1)/place.odb
STAGE_INPUTS_cts       = flow/cts.tcl flow/$(1)_clock.tcl $(call OPENROAD_FLOW,$(1)) \
                         build/$(1)/place.odb $(CLOCK_VIEWS_$(1))
STAGE_INPUTS_grt       = flow/grt.tcl flow/diodes.tcl flow/trunk_route.tcl $(wildcard flow/$(1)_grt.tcl) $(call OPENROAD_FLOW,$(1)) \
                         build/$(1)/cts.odb
STAGE_INPUTS_drt       = flow/drt.tcl flow/extract.tcl $(call OPENROAD_FLOW,$(1)) build/$(1)/grt.odb
CLASH_INPUTS           = flow/clash.tcl flow/trunk_clash.tcl flow/diodes.tcl
STAGE_INPUTS_eco       = flow/eco.tcl flow/trunk_route.tcl flow/extract.tcl $(CLASH_INPUTS) \
                         $(call OPENROAD_FLOW,$(1)) build/$(1)/route.odb
STAGE_INPUTS_spare     = flow/spare.tcl flow/spare_lib.tcl flow/trunk_route.tcl flow/extract.tcl \
                         $(CLASH_INPUTS) $(call OPENROAD_FLOW,$(1)) \
                         build/$(1)/repaired.odb
STAGE_INPUTS_report_cts   = flow/report_timing.tcl $(call OPENROAD_FLOW,$(1)) build/$(1)/cts.odb
STAGE_INPUTS_report_final = flow/report_timing.tcl $(call OPENROAD_FLOW,$(1)) build/$(1)/final.odb
STAGE_INPUTS_image_final  = flow/image.tcl $(call OPENROAD_FLOW,$(1)) build/$(1)/final.odb
STAGE_INPUTS_pictures     = flow/image.tcl $(call OPENROAD_FLOW,$(1)) build/$(1)/final.odb
STAGE_INPUTS_gds       = flow/stream.py build/$(1)/final.def $(call STREAM_LEFS,$(1)) $(call STREAM_GDS,$(1))
STAGE_INPUTS_views     = flow/views.tcl $(call OPENROAD_FLOW,$(1)) build/$(1)/final.odb build/$(1)/final.gds \
                         $(FINAL_VIEWS_$(1))
STAGE_INPUTS_views_base = flow/views.tcl $(call OPENROAD_FLOW,$(1)) build/$(1)/repaired.odb

LEVELS := xpi_part xpi_top
STAGES := synth floorplan scan pdn place report image cts report_cts grt drt eco spare report_final image_final pictures gds views views_base

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so make rebuilds on content and never on dates alone.
define stamp_rule
build/$(1)/$(2).inputs: $$(call STAGE_INPUTS_$(2),$(1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stamp_rule,$(level),$(stage)))))

build/longlife.inputs: flow/longlife.py FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/longlife.py; echo $(PDK_ROOT); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# A failing tool prints the end of its log and stops make
RUN_LOGGED = > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

$(LONGLIFE): build/longlife.inputs
	$(PYTHON) flow/longlife.py build/longlife
	@touch $@

build/%/synth.v: build/%/synth.inputs
	LEVEL=$* RTL="$(RTL_$*)" $(YOSYS) -q -l build/$*/synth.log -c flow/synth.tcl \
	    $(call RUN_LOGGED,build/$*/synth.out)
	@grep -E 'cells$$|Chip area' build/$*/synth_stat_logic.rpt

build/%/floorplan.odb: build/%/floorplan.inputs
	LEVEL=$* $(RUN_ROAD) flow/floorplan.tcl $(call RUN_LOGGED,build/$*/floorplan.log)
	@grep -E 'FLW-003|FLW-007' build/$*/floorplan.log || true

build/%/scan.odb: build/%/scan.inputs
	LEVEL=$* $(RUN_ROAD) flow/scan.tcl $(call RUN_LOGGED,build/$*/scan.log)

build/%/pdn.odb: build/%/pdn.inputs
	LEVEL=$* $(RUN_ROAD) flow/pdn.tcl $(call RUN_LOGGED,build/$*/pdn.log)

build/%/place.odb: build/%/place.inputs
	LEVEL=$* $(RUN_ROAD) flow/place.tcl $(call RUN_LOGGED,build/$*/place.log)

build/%/place_timing.rpt: build/%/report.inputs
	LEVEL=$* ROLE=slow STAGE=place $(RUN_ROAD) flow/report_timing.tcl \
	    $(call RUN_LOGGED,build/$*/place_slow.log)
	LEVEL=$* ROLE=fast STAGE=place $(RUN_ROAD) flow/report_timing.tcl \
	    $(call RUN_LOGGED,build/$*/place_fast.log)
	cat build/$*/place_slow_summary.rpt build/$*/place_fast_summary.rpt > $@
	@cat $@

build/%/place.png: build/%/image.inputs
	QT_QPA_PLATFORM=offscreen LEVEL=$* STAGE=place $(RUN_ROAD) flow/image.tcl \
	    $(call RUN_LOGGED,build/$*/image.log)

build/%/cts.odb: build/%/cts.inputs
	LEVEL=$* $(RUN_ROAD) flow/cts.tcl $(call RUN_LOGGED,build/$*/cts.log)
	@grep -E 'FLW-0061|worst slack|tns max' build/$*/cts.log

build/%/cts_timing.rpt: build/%/report_cts.inputs
	for role in slow fast; do \
	    LEVEL=$* ROLE=$$role STAGE=cts $(RUN_ROAD) flow/report_timing.tcl \
	        $(call RUN_LOGGED,build/$*/cts_$$role.log); \
	done
	cat build/$*/cts_slow_summary.rpt build/$*/cts_fast_summary.rpt > $@
	@cat $@

# Detailed routing starts only from a global route without overflow
CHECK_OVERFLOW = overflow=$$(sed -n '/Final congestion report/,/^Total /p' $(1) | awk '/^Total /{ print $$NF }' | tail -n 1); \
    test -n "$$overflow" || { echo "grt: no congestion report in $(1)"; exit 1; }; \
    echo "overflow $$overflow"; test "$$overflow" -eq 0

build/%/grt.odb: build/%/grt.inputs
	LEVEL=$* $(RUN_ROAD) flow/grt.tcl $(call RUN_LOGGED,build/$*/grt.log)
	@$(call CHECK_OVERFLOW,build/$*/grt.log)
	@grep -E 'worst slack|tns max|ANT-000[12]' build/$*/grt.log

build/%/route.odb: build/%/drt.inputs
	LEVEL=$* $(RUN_ROAD) flow/drt.tcl $(call RUN_LOGGED,build/$*/drt.log)
	@grep -E 'FLW-0080|ANT-000[12]' build/$*/drt.log

# Slew and capacitance repair on the extracted route, with an incremental
# route of the changed nets
# Further rounds, up to four in all, repair the pins that the round before
# took over their limits (in run W13 the second round's route and hold cells
# left an SRAM data input of the top 4 ps over its limit), and, at a level
# with setup repair, a setup miss on the round's extracted route (FLW-0221).
ECO_ROUNDS := 4

# Other nets are held clear of the fixed trunk wires after the ECO stage and
# after the spare stage (clash.tcl), in rounds of a session each, until a
# round finds nothing to change. A third round that still finds some stops
# the build. Where a round changed the layout, the stage's parasitics are
# extracted again in a session of their own.
CLASH_ROUNDS := 3
CLEAR_TRUNK = @rm -f build/$(1)/clash_$(2)_*.log; \
    changed=0; clear=0; \
    for round in $$(seq 1 $(CLASH_ROUNDS)); do \
        log=build/$(1)/clash_$(2)_$$round.log; \
        CLASH_STAGE=$(2) CLASH_ROUND=$$round LEVEL=$(1) $(RUN_ROAD) flow/clash.tcl $(call RUN_LOGGED,$$log); \
        grep -E 'FLW-018[5789]|ANT-000[12]' $$log; \
        if grep -q 'FLW-0187\]' $$log; then clear=1; break; fi; \
        changed=1; \
    done; \
    if [ $$clear -eq 0 ]; then \
        echo "clash: nets against the fixed trunk wires after $(CLASH_ROUNDS) rounds at the $(2) stage"; exit 1; fi; \
    if [ $$changed -eq 1 ]; then \
        log=build/$(1)/clash_$(2)_extract.log; \
        CLASH_STAGE=$(2) CLASH_EXTRACT=1 LEVEL=$(1) $(RUN_ROAD) flow/clash.tcl $(call RUN_LOGGED,$$log); \
        grep -E 'FLW-0186' $$log; fi
build/%/repaired.odb: build/%/eco.inputs
	LEVEL=$* $(RUN_ROAD) flow/eco.tcl $(call RUN_LOGGED,build/$*/eco.log)
	@grep -E 'FLW-009[0-9]|ANT-000[12]' build/$*/eco.log
	@rm -f build/$*/eco_[0-9].log
	log=build/$*/eco.log; \
	for round in $$(seq 2 $(ECO_ROUNDS)); do \
	    grep -q '\[INFO FLW-0099\] 0 pins over their limits after repair' $$log && \
	        ! grep -q '\[WARNING FLW-0221\]' $$log && break; \
	    log=build/$*/eco_$$round.log; \
	    ECO_ROUND=$$round LEVEL=$* $(RUN_ROAD) flow/eco.tcl $(call RUN_LOGGED,$$log); \
	    grep -E 'FLW-009[0-9]|ANT-000[12]' $$log; \
	done
	$(call CLEAR_TRUNK,$*,repaired)

# Spare cells in the fill of the routed and repaired layout, with their tie
# nets routed incrementally; this stage writes the final database
build/%/final.odb: build/%/spare.inputs
	LEVEL=$* $(RUN_ROAD) flow/spare.tcl $(call RUN_LOGGED,build/$*/spare.log)
	@grep -E 'FLW-01(69|71)|FLW-0183|FLW-0178|ANT-000[12]' build/$*/spare.log
	$(call CLEAR_TRUNK,$*,final)

build/%/final_timing.rpt: build/%/report_final.inputs
	for role in slow typical fast; do \
	    LEVEL=$* ROLE=$$role STAGE=final $(RUN_ROAD) flow/report_timing.tcl \
	        $(call RUN_LOGGED,build/$*/final_$$role.log); \
	done
	cat $(foreach role,slow typical fast,build/$*/final_$(role)_summary.rpt) > $@
	@cat $@

build/%/final.png: build/%/image_final.inputs
	QT_QPA_PLATFORM=offscreen LEVEL=$* STAGE=final $(RUN_ROAD) flow/image.tcl \
	    $(call RUN_LOGGED,build/$*/image_final.log)

# Zoomed routed views for the documents, written as build/<level>/final_<view>.png
PICTURES_xpi_part := trunk spares
PICTURES_xpi_top  := riser stream_bay south_band spares

build/%/pictures.done: build/%/pictures.inputs
	QT_QPA_PLATFORM=offscreen ZOOM=1 LEVEL=$* STAGE=final $(RUN_ROAD) flow/image.tcl \
	    $(call RUN_LOGGED,build/$*/pictures.log)
	@touch $@

build/%/final.gds: build/%/gds.inputs
	PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) flow/stream.py --def build/$*/final.def --top $* \
	    $(foreach lef,$(call STREAM_LEFS,$*),--lef $(lef)) $(foreach gds,$(call STREAM_GDS,$*),--gds $(gds)) \
	    --lyt build/$*/stream.lyt --out $@ $(call RUN_LOGGED,build/$*/gds.log)
	@tail -n 1 build/$*/gds.log

# Hand-off views of the routed partition. Each timing model is written in a
# session of its own, so that it carries its own corner only.
$(VIEWS)/xpi_part.lef: build/xpi_part/views.inputs
	@mkdir -p $(VIEWS)
	for role in slow typical fast; do \
	    LEVEL=xpi_part ROLE=$$role $(RUN_ROAD) flow/views.tcl \
	        $(call RUN_LOGGED,build/xpi_part/views_$$role.log); \
	    cp build/xpi_part/final_$$role.spef $(VIEWS)/xpi_part_$$role.spef; \
	done
	cp build/xpi_part/final.gds $(VIEWS)/xpi_part.gds
	cp build/xpi_part/final.v $(VIEWS)/xpi_part.v
	@touch $@

$(VIEWS)/xpi_part_slow.lib $(VIEWS)/xpi_part_typical.lib $(VIEWS)/xpi_part_fast.lib \
$(VIEWS)/xpi_part_latency_slow.tcl $(VIEWS)/xpi_part.gds: $(VIEWS)/xpi_part.lef
	@test -f $@

# The same views of the repaired partition, before the spares, for the top's
# flow
$(VIEWS_BASE)/xpi_part.lef: build/xpi_part/views_base.inputs
	@mkdir -p $(VIEWS_BASE)
	for role in slow typical fast; do \
	    LEVEL=xpi_part ROLE=$$role STAGE=repaired VIEWS_DIR=$(VIEWS_BASE) $(RUN_ROAD) flow/views.tcl \
	        $(call RUN_LOGGED,build/xpi_part/views_base_$$role.log); \
	done
	@touch $@

$(VIEWS_BASE)/xpi_part_slow.lib $(VIEWS_BASE)/xpi_part_typical.lib $(VIEWS_BASE)/xpi_part_fast.lib \
$(VIEWS_BASE)/xpi_part_latency_slow.tcl: $(VIEWS_BASE)/xpi_part.lef
	@test -f $@

# -----------------------------------------------------------------------------
# Named targets
# -----------------------------------------------------------------------------

.PHONY: longlife model views-part pictures
longlife: $(LONGLIFE)

pictures: $(foreach level,$(LEVELS),build/$(level)/pictures.done)
	$(foreach level,$(LEVELS),$(foreach view,$(PICTURES_$(level)), \
	    cp build/$(level)/final_$(view).png doc/images/$(level)_$(view).png;))

model:
	$(PYTHON) model/gen_cases.py

views-part: $(VIEWS)/xpi_part.lef $(VIEWS)/xpi_part.gds $(VIEWS_BASE)/xpi_part.lef

define level_targets
.PHONY: synth-$(1) floorplan-$(1) scan-$(1) pdn-$(1) place-$(1) cts-$(1) grt-$(1) drt-$(1) route-$(1) gds-$(1)
synth-$(1):     build/$(2)/synth.v
floorplan-$(1): build/$(2)/floorplan.odb
scan-$(1):      build/$(2)/scan.odb
pdn-$(1):       build/$(2)/pdn.odb
place-$(1):     build/$(2)/place.odb build/$(2)/place_timing.rpt build/$(2)/place.png
cts-$(1):       build/$(2)/cts.odb build/$(2)/cts_timing.rpt
grt-$(1):       build/$(2)/grt.odb
drt-$(1):       build/$(2)/route.odb
route-$(1):     build/$(2)/final.odb build/$(2)/final_timing.rpt build/$(2)/final.png
gds-$(1):       build/$(2)/final.gds
endef
$(eval $(call level_targets,part,xpi_part))
$(eval $(call level_targets,top,xpi_top))

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: build/$(LEVEL)/place.odb
	LEVEL=$(LEVEL) $(RUN_ROAD) scripts/check_floorplan.tcl \
	    $(call RUN_LOGGED,build/$(LEVEL)/check_floorplan.log)
	@grep -E '^(PASS|FAIL|CHECK)' build/$(LEVEL)/check_floorplan.log

# Each fault must make the check fail, and the clean input must pass
SELFTEST := build/$(LEVEL)/selftest
check-floorplan-selftest: build/$(LEVEL)/place.odb
	@mkdir -p $(SELFTEST)
	sed 's/^set signal_layer_top .*/set signal_layer_top TopMetal2/' \
	    flow/settings_$(LEVEL).tcl > $(SELFTEST)/wrong_layer.tcl
	if LEVEL=$(LEVEL) SETTINGS=$(SELFTEST)/wrong_layer.tcl $(RUN_ROAD) \
	    scripts/check_floorplan.tcl > $(SELFTEST)/wrong_layer.log 2>&1; then \
	    echo "selftest: a signal layer of TopMetal2 was not caught"; exit 1; fi
	grep -q 'FAIL settings' $(SELFTEST)/wrong_layer.log
	printf '%s\n' 'source flow/load.tcl' 'read_stage place slow' \
	    'foreach inst [[ord::get_db_block] getInsts] {' \
	    '    if {[[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED; $$inst setOrient MY; break }' '}' \
	    'write_db $(SELFTEST)/flipped.odb' > $(SELFTEST)/flip.tcl
	LEVEL=$(LEVEL) $(RUN_ROAD) $(SELFTEST)/flip.tcl > $(SELFTEST)/flip.log 2>&1
	if LEVEL=$(LEVEL) DATABASE=$(SELFTEST)/flipped.odb $(RUN_ROAD) \
	    scripts/check_floorplan.tcl > $(SELFTEST)/flipped.log 2>&1; then \
	    echo "selftest: a flipped SRAM was not caught"; exit 1; fi
	grep -q 'FAIL orientation' $(SELFTEST)/flipped.log
	LEVEL=$(LEVEL) $(RUN_ROAD) scripts/check_floorplan.tcl > $(SELFTEST)/clean.log 2>&1
	@echo "selftest: both faults caught, clean input passes"

# -----------------------------------------------------------------------------
# Flow checks on bad inputs
# -----------------------------------------------------------------------------

# The overflow stop reads a congestion report with overflow and a log without
# one, and the stream checks read a small routed DEF without the cell layouts
# and without the technology LEF. Each must fail, and the clean inputs pass.
FLOW_SELFTEST := build/flow_selftest
STREAM_KIT    := $(KIT)/sg13g2_stdcell
STREAM_PAIR    = $(PYTHON_EXE) flow/stream.py --def tests/cases/flow/stream_pair.def --top stream_pair \
                 --lyt $(FLOW_SELFTEST)/$(1).lyt --out $(FLOW_SELFTEST)/$(1).gds $(2) > $(FLOW_SELFTEST)/$(1).log 2>&1

.PHONY: check-flow-selftest
check-flow-selftest:
	@mkdir -p $(FLOW_SELFTEST)
	printf '%s\n' '[INFO GRT-0096] Final congestion report:' \
	    'Metal4          152862         26427           17.29%             0 /  2 / 461' \
	    'Total           520278        159655           30.69%             3 /  6 / 652' > $(FLOW_SELFTEST)/overflow.log
	if ( $(call CHECK_OVERFLOW,$(FLOW_SELFTEST)/overflow.log) ); then \
	    echo "selftest: an overflow of 652 was not caught"; exit 1; fi
	printf '%s\n' '[ERROR GRT-0116] Global routing finished with congestion.' > $(FLOW_SELFTEST)/no_report.log
	if ( $(call CHECK_OVERFLOW,$(FLOW_SELFTEST)/no_report.log) ); then \
	    echo "selftest: a log without a congestion report was not caught"; exit 1; fi
	sed -e 's/652$$/0/' -e 's/ 2 \/ 461$$/ 0 \/ 0/' -e 's/ 3 \/  6 \//  0 \/  0 \//' \
	    $(FLOW_SELFTEST)/overflow.log > $(FLOW_SELFTEST)/clean.log
	$(call CHECK_OVERFLOW,$(FLOW_SELFTEST)/clean.log)
	if PDK_ROOT=$(PDK_ROOT) $(call STREAM_PAIR,no_layout,--lef $(STREAM_KIT)/lef/sg13g2_tech.lef --lef $(STREAM_KIT)/lef/sg13g2_stdcell.lef); then \
	    echo "selftest: a cell without layout was not caught"; exit 1; fi
	grep -q 'cells have no layout' $(FLOW_SELFTEST)/no_layout.log
	if PDK_ROOT=$(PDK_ROOT) $(call STREAM_PAIR,no_vias,--lef $(STREAM_KIT)/lef/sg13g2_stdcell.lef \
	    --gds $(STREAM_KIT)/gds/sg13g2_stdcell.gds); then \
	    echo "selftest: a stream without the technology LEF was not caught"; exit 1; fi
	grep -q 'holds no via cells' $(FLOW_SELFTEST)/no_vias.log
	PDK_ROOT=$(PDK_ROOT) $(call STREAM_PAIR,stream_clean,--lef $(STREAM_KIT)/lef/sg13g2_tech.lef --lef $(STREAM_KIT)/lef/sg13g2_stdcell.lef \
	    --gds $(STREAM_KIT)/gds/sg13g2_stdcell.gds)
	@echo "selftest: overflow, missing report, missing layout and lost vias caught, clean inputs pass"

# -----------------------------------------------------------------------------
# Own sign-off checks
# -----------------------------------------------------------------------------

include scripts/own_checks.mk
include scripts/handoff.mk

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

# Builds every level that is out of date, runs sign-off on the partition and
# then the top, and the own checks on the final views
.PHONY: signoff
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff_all.sh

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: ci
ci: place-part place-top
	$(MAKE) check-floorplan LEVEL=xpi_part
	$(MAKE) check-floorplan LEVEL=xpi_top
	$(MAKE) check-floorplan-selftest LEVEL=xpi_part
	$(MAKE) check-flow-selftest
