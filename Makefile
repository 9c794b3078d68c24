include tools/tools.mk

.PHONY: all ci ci-signoff slice slice-synth slice-floorplan slice-scan slice-pdn slice-place slice-check \
        slice-equiv slice-early slice-floorplan-check slice-picture ci-slice clean-slice

all: slice

# CI
# Every landing: lock, design, bench, coverage and mutants of the top; the slice through global
# placement with its checks, equivalence and early sign-off; the top placed with its early sign-off;
# the floorplan check on both levels and on a bad input. The top-level targets are in flow/fac.mk.
ci: ci-signoff ci-slice check-floorplan-bad fac-early check-floorplan-fac

ci-signoff:
	$(call signoff_groups,signoff/fac.toml,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,build/signoff/fac.ci)

# PARTITION fac_slice
# Each stage reads the checkpoint of the one before, so make restarts from the stage that changed.
SLICE_BUILD   ?= build/fac_slice
SLICE_RTL     ?= $(shell python3 -c 'import json; print(*json.load(open("designs/fac_slice.json"))["files"])')
SLICE_FUNC    := constraints/fac_slice_func.sdc
SLICE_SHIFT   := constraints/fac_slice_shift.sdc
SLICE_SDC     := $(SLICE_FUNC) $(SLICE_SHIFT) constraints/fac_slice_ports.sdc
SLICE_SIGNOFF ?= signoff/fac_slice.toml
SLICE_VARS     = DESIGN=fac_slice BUILD=$(SLICE_BUILD) FLOW_SDC=$(SLICE_FUNC)
SLICE_FLOW     = flow/load.tcl

slice: slice-place slice-picture

slice-synth: $(SLICE_BUILD)/synth/fac_slice.v
slice-floorplan: $(SLICE_BUILD)/floorplan/fac_slice.odb
slice-scan: $(SLICE_BUILD)/scan/fac_slice.odb
slice-pdn: $(SLICE_BUILD)/pdn/fac_slice.odb
slice-place: $(SLICE_BUILD)/place/fac_slice.odb

$(SLICE_BUILD)/synth/fac_slice.v: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,fac_slice,$(SLICE_BUILD)/synth,$(SLICE_FUNC),$(SLICE_RTL))

$(SLICE_BUILD)/floorplan/fac_slice.odb: $(SLICE_BUILD)/synth/fac_slice.v $(SLICE_SDC) $(SLICE_FLOW) \
		flow/floorplan.tcl flow/fac_slice/floorplan.tcl flow/fac_slice/pins.tcl
	$(call layout_stage,floorplan,$(SLICE_BUILD)/logs/floorplan.log,$(SLICE_VARS) NETLIST=$<)

$(SLICE_BUILD)/scan/fac_slice.odb: $(SLICE_BUILD)/floorplan/fac_slice.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap,$(SLICE_BUILD)/logs/scan.log,$(SLICE_VARS))

$(SLICE_BUILD)/pdn/fac_slice.odb: $(SLICE_BUILD)/scan/fac_slice.odb flow/pdn.tcl flow/fac_slice/grid.tcl
	$(call layout_stage,pdn,$(SLICE_BUILD)/logs/pdn.log,$(SLICE_VARS))

$(SLICE_BUILD)/place/fac_slice.odb: $(SLICE_BUILD)/pdn/fac_slice.odb flow/place.tcl flow/scan_stitch.tcl
	$(call layout_stage,place,$(SLICE_BUILD)/logs/place.log,$(SLICE_VARS))
	@cat $(SLICE_BUILD)/place/reports/summary.txt

# Constraints in both modes, memory placement and supply connections of the placed slice.
slice-check: $(SLICE_BUILD)/place/fac_slice.odb flow/check.tcl
	$(call layout_stage,check,$(SLICE_BUILD)/logs/check_func.log,$(SLICE_VARS) STAGE=place)
	$(call layout_stage,check,$(SLICE_BUILD)/logs/check_shift.log,$(SLICE_VARS) STAGE=place FLOW_SDC=$(SLICE_SHIFT))

slice-equiv: $(SLICE_BUILD)/place/fac_slice.odb tools/equivalence.sh tools/equivalence_netlist.tcl
	$(call equivalence,fac_slice,$(SLICE_BUILD)/equiv,$(SLICE_BUILD)/place,$(SLICE_BUILD)/synth,$(SLICE_RTL))

slice-early: $(SLICE_BUILD)/place/fac_slice.odb
	$(call early_signoff,$(SLICE_SIGNOFF),$(SLICE_BUILD)/place/fac_slice.def,$(SLICE_BUILD)/early)

# Floorplan and scan targets of the placed slice: utilization, keep-outs, pin sides,
# memory orientation, routing layers and chains.
slice-floorplan-check: $(SLICE_BUILD)/place/fac_slice.odb scripts/check_floorplan.tcl
	LEVEL=fac_slice DEF=$(SLICE_BUILD)/place/fac_slice.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
		> $(SLICE_BUILD)/logs/floorplan_check.log 2>&1 || { grep -E '^(FAIL|Error)' $(SLICE_BUILD)/logs/floorplan_check.log; exit 1; }
	@grep -E '^(PASS|FAIL|SKIP)' $(SLICE_BUILD)/logs/floorplan_check.log

slice-picture: $(SLICE_BUILD)/fac_slice_place.png

$(SLICE_BUILD)/fac_slice_place.png: $(SLICE_BUILD)/place/fac_slice.odb flow/picture.tcl
	$(call picture,$(SLICE_BUILD)/place/fac_slice.def,$@)

# The slice through global placement, as CI runs it.
ci-slice: slice-check slice-floorplan-check slice-equiv slice-early

clean-slice:
	rm -rf $(SLICE_BUILD)/synth $(SLICE_BUILD)/floorplan $(SLICE_BUILD)/scan $(SLICE_BUILD)/pdn \
	       $(SLICE_BUILD)/place $(SLICE_BUILD)/equiv $(SLICE_BUILD)/early $(SLICE_BUILD)/logs
include flow/fac.mk
