# =============================================================================
# masks.mk
# Mask list of the top's metal-only change
# =============================================================================

PYTHON_EXE ?= python3
MASK_BASE  ?= build/xpi_top/base.gds
MASK_NEW   ?= build/xpi_top/final.gds
MASK_OUT   ?= build/handoff/xpi_top/xpi_top_masks.csv
MASK_TEST  ?= build/mask_list_selftest
MASK_LIST   = $(PYTHON_EXE) scripts/mask_list.py --top xpi_top

.PHONY: mask-list check-mask-list-selftest

# -----------------------------------------------------------------------------
# Release 1.2 against release 1.3
# -----------------------------------------------------------------------------

# Only the build's GDS have a rule. A file named elsewhere must exist already,
# and the script reports one that is missing.
mask-list: $(filter build/%.gds,$(MASK_BASE) $(MASK_NEW))
	$(MASK_LIST) --base $(MASK_BASE) --new $(MASK_NEW) --out $(MASK_OUT)

# The hand-off view
HANDOFF_MASKS := build/handoff/xpi_top/xpi_top_masks.csv
$(HANDOFF_MASKS): build/xpi_top/base.gds build/xpi_top/final.gds scripts/mask_list.py
	@mkdir -p $(@D)
	$(MASK_LIST) --base build/xpi_top/base.gds --new build/xpi_top/final.gds --out $@

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# Each fault is planted in a copy of the base and must fail for its own
# reason: case, what was missed, expected verdict
MASK_FAULT = if $(MASK_LIST) --base $(MASK_BASE) --new $(MASK_TEST)/$(1).gds --out $(MASK_TEST)/$(1).csv \
        > $(MASK_TEST)/$(1).log; then echo "selftest: $(2) was not caught"; exit 1; fi; \
    grep '^FAIL masks: $(3)' $(MASK_TEST)/$(1).log || \
        { echo "selftest: $(1) failed for another reason"; tail -n 5 $(MASK_TEST)/$(1).log; exit 1; }

check-mask-list-selftest: $(filter build/%.gds,$(MASK_BASE))
	@mkdir -p $(MASK_TEST)
	$(MASK_LIST) --base $(MASK_BASE) --plant Activ.drawing --out $(MASK_TEST)/activ.gds
	$(MASK_LIST) --base $(MASK_BASE) --plant shift --out $(MASK_TEST)/shifted.gds
	$(MASK_LIST) --base $(MASK_BASE) --plant Metal3.drawing --out $(MASK_TEST)/metal3.gds
	$(call MASK_FAULT,activ,an Activ rectangle,base layers differ: Activ.drawing 1/0$$)
	$(call MASK_FAULT,shifted,a moved standard cell,base layers differ: .*Activ.drawing 1/0)
	$(call MASK_FAULT,absent,a missing GDS,cannot run.*/absent.gds is missing)
	$(MASK_LIST) --base $(MASK_BASE) --new $(MASK_TEST)/metal3.gds --out $(MASK_TEST)/metal3.csv \
	    > $(MASK_TEST)/metal3.log
	grep '^PASS masks: Metal3$$' $(MASK_TEST)/metal3.log
	grep '^Metal3.drawing,30/0,metal,yes,yes,1,2.0000$$' $(MASK_TEST)/metal3.csv
	test "$$(grep -c ',yes,[0-9]*,[0-9.]*$$' $(MASK_TEST)/metal3.csv)" -eq 1
	@echo "selftest: Activ rectangle, moved cell and missing GDS caught, Metal3 rectangle passes as Metal3 only"
