include tools/top.mk

.PHONY: fac fac-views fac-synth fac-floorplan fac-scan fac-pdn fac-place fac-early fac-picture \
        check-floorplan-slice check-floorplan-fac check-floorplan-bad clean-fac

# TOP LEVEL fac
# The slices are hardened blocks here. Until the slice has its own routed layout, their
# abstract and timing views come from the slice's latest placed database.
FAC_BUILD   ?= build/fac
FAC_RTL     ?= $(sort $(wildcard rtl/*.sv))
FAC_FUNC    := constraints/fac_func.sdc
FAC_SHIFT   := constraints/fac_shift.sdc
FAC_SDC     := $(FAC_FUNC) $(FAC_SHIFT) constraints/fac_ports.sdc
FAC_SIGNOFF ?= signoff/fac.toml
FAC_VIEWS   := $(FAC_BUILD)/views
SLICE_DB    ?= $(SLICE_BUILD)/place/fac_slice.odb
FAC_VARS     = DESIGN=fac BUILD=$(FAC_BUILD) FLOW_SDC=$(FAC_FUNC) SLICE_VIEWS=$(FAC_VIEWS)
FAC_FLOW     = flow/load.tcl flow/fac/slice.tcl flow/fac.mk tools/tools.mk

fac: fac-place fac-picture

fac-views: $(FAC_VIEWS)/fac_slice.lef $(FAC_VIEWS)/fac_slice_SS.lib $(FAC_VIEWS)/fac_slice_TT.lib $(FAC_VIEWS)/fac_slice_FF.lib
fac-synth: $(FAC_BUILD)/synth/fac.v
fac-floorplan: $(FAC_BUILD)/floorplan/fac.odb
fac-scan: $(FAC_BUILD)/scan/fac.odb
fac-pdn: $(FAC_BUILD)/pdn/fac.odb
fac-place: $(FAC_BUILD)/place/fac.odb

# SLICE VIEWS
# One corner a session. The abstract is written with the slow view.
$(FAC_VIEWS)/fac_slice_%.lib: $(SLICE_DB) $(SLICE_SDC) flow/fac_views.tcl
	$(call layout_stage,fac_views,$(FAC_BUILD)/logs/views_$*.log,CORNER=$* VIEWS=$(FAC_VIEWS) SLICE_DB=$(SLICE_DB) SLICE_SDC=$(SLICE_FUNC))

$(FAC_VIEWS)/fac_slice.lef: $(FAC_VIEWS)/fac_slice_SS.lib
	@test -f $@

# STAGES
$(FAC_BUILD)/synth/fac.v: $(FAC_RTL) $(FAC_SDC) $(FAC_VIEWS)/fac_slice_SS.lib tools/synth_fac.tcl tools/top.mk
	$(call synthesize_top,$(FAC_BUILD)/synth,$(FAC_FUNC),$(FAC_VIEWS)/fac_slice_SS.lib,$(FAC_RTL))
	@grep -E '^(cells|registers|area)' $(FAC_BUILD)/synth/reports/results.txt

$(FAC_BUILD)/floorplan/fac.odb: $(FAC_BUILD)/synth/fac.v $(FAC_VIEWS)/fac_slice.lef $(FAC_SDC) $(FAC_FLOW) \
		flow/fac_floorplan.tcl flow/fac/floorplan.tcl flow/fac/pins.tcl
	$(call layout_stage,fac_floorplan,$(FAC_BUILD)/logs/floorplan.log,$(FAC_VARS) NETLIST=$<)

$(FAC_BUILD)/scan/fac.odb: $(FAC_BUILD)/floorplan/fac.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap,$(FAC_BUILD)/logs/scan.log,$(FAC_VARS))

$(FAC_BUILD)/pdn/fac.odb: $(FAC_BUILD)/scan/fac.odb flow/pdn.tcl flow/fac/grid.tcl
	$(call layout_stage,pdn,$(FAC_BUILD)/logs/pdn.log,$(FAC_VARS))

$(FAC_BUILD)/place/fac.odb: $(FAC_BUILD)/pdn/fac.odb flow/fac_place.tcl flow/fac/regions.tcl flow/fac/scan.tcl \
		flow/scan_stitch.tcl
	$(call layout_stage,fac_place,$(FAC_BUILD)/logs/place.log,$(FAC_VARS))
	@cat $(FAC_BUILD)/place/reports/summary.txt

fac-picture: $(FAC_BUILD)/fac_place.png

$(FAC_BUILD)/fac_place.png: $(FAC_BUILD)/place/fac.odb flow/fac_picture.tcl
	QT_QPA_PLATFORM=offscreen SLICE_VIEWS=$(FAC_VIEWS) PICTURE_DEF=$(FAC_BUILD)/place/fac.def PICTURE=$@ \
		$(OPENROAD) -exit -no_init flow/fac_picture.tcl > $(FAC_BUILD)/logs/picture.log 2>&1 \
		|| { tail -20 $(FAC_BUILD)/logs/picture.log; exit 1; }

fac-early: $(FAC_BUILD)/place/fac.odb fac-views
	$(call early_signoff,$(FAC_SIGNOFF),$(FAC_BUILD)/place/fac.def,$(FAC_BUILD)/early)

# FLOORPLAN CHECK
# The placed layouts against the floorplan and scan targets. The bad case moves one
# broadcast pin of the slice to the south edge, and the check must fail on it. Its own
# count line is left out of the output, so that only the good runs' counts are printed.
FLOORPLAN_CHECK = $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan-slice: $(SLICE_BUILD)/place/fac_slice.odb scripts/check_floorplan.tcl
	mkdir -p build/floorplan_check
	LEVEL=fac_slice DEF=$(SLICE_BUILD)/place/fac_slice.def $(FLOORPLAN_CHECK) > build/floorplan_check/fac_slice.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|SKIP)|passed' build/floorplan_check/fac_slice.log; exit $$status

check-floorplan-fac: $(FAC_BUILD)/place/fac.odb scripts/check_floorplan.tcl
	mkdir -p build/floorplan_check
	LEVEL=fac DEF=$(FAC_BUILD)/place/fac.def SLICE_LEF=$(FAC_VIEWS)/fac_slice.lef $(FLOORPLAN_CHECK) \
		> build/floorplan_check/fac.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|SKIP)|passed' build/floorplan_check/fac.log; exit $$status

check-floorplan-bad: $(SLICE_BUILD)/place/fac_slice.odb scripts/check_floorplan.tcl tests/cases/floorplan_check/move_pin.tcl
	mkdir -p build/floorplan_check
	tclsh tests/cases/floorplan_check/move_pin.tcl $(SLICE_BUILD)/place/fac_slice.def build/floorplan_check/bad_pin.def bc_valid
	LEVEL=fac_slice DEF=build/floorplan_check/bad_pin.def $(FLOORPLAN_CHECK) > build/floorplan_check/bad_pin.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|SKIP)' build/floorplan_check/bad_pin.log; \
		if [ $$status -eq 1 ] && grep -q '^FAIL pin_sides: bc_valid ' build/floorplan_check/bad_pin.log; then \
			echo "floorplan check failed on the moved pin, as it must"; \
		else \
			echo "floorplan check did not fail on the moved pin (exit $$status)"; exit 1; \
		fi

clean-fac:
	rm -rf $(FAC_BUILD) build/floorplan_check
