include tools/tools.mk

.PHONY: all ci ci-signoff signoff fourstate fourstate-bad saturation saturation-bad admit-bench-bad slice-sweep slice-sweep-bad slice slice-synth slice-floorplan slice-scan slice-pdn slice-place slice-check \
        slice-equiv slice-equiv-cts slice-early slice-floorplan-check slice-picture ci-slice clean-slice \
        slice-cts slice-route slice-final slice-views slice-signoff slice-route-picture slice-gds slice-handoff

all: slice

# CI
# Every landing: lock, design, bench, coverage and mutants of the top; the four-state check; the
# slice through global placement with its checks, equivalence and early sign-off; the scan shift
# through the routed slice's chains, the clock tree stage's equivalence after the chains are
# ordered again, and the routed utilization; the top placed on the routed
# slice's views with its early sign-off; the floorplan check on both levels and on a bad input.
# Top targets are in flow/fac.mk.
ci: ci-signoff fourstate fourstate-bad saturation saturation-bad slice-sweep slice-sweep-bad ci-slice check-floorplan-bad slice-scan-sim slice-scan-sim-bad \
    slice-equiv-cts check-floorplan-slice-routed fac-early check-floorplan-fac

ci-signoff:
	$(call signoff_groups,signoff/fac.toml,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,build/signoff/fac.ci)

# WHOLE SIGN-OFF
# Both levels from synthesis to GDS, the sign-off command on each, and the project's own checks
# with their bad cases: flat timing, the crosstalk bound, the clock table and the clock nets'
# coupling, the cell targets, the hand-off folder and its constraints, the timing models against
# their own layouts, the hold buffer classes, the scan shift through both levels, the four-state
# check, the saturation bench, the admission run on the old rule, and the routed top's
# equivalence with the RTL. The slice's sign-off runs beside the top's layout, and the top's
# sign-off beside the own checks, each pair only once every layout that both read is built,
# so that no two makes build the same file. The checks run two at a time beside the top's
# sign-off, which keeps the crosstalk bound's sessions (about 12 GB each) and the sign-off
# (about 16 GB) within the machine's memory. Every target runs, and any failure fails the whole.
SIGNOFF_CHECKS := flat-timing flat-timing-bad crosstalk-bound crosstalk-bound-bad clock-table clock-table-bad clock-coupling \
                  cell-targets cell-targets-bad handoff handoff-check handoff-check-bad model-check model-check-bad hold-classes \
                  hold-classes-bad check-floorplan-slice-routed check-floorplan-fac slice-scan-sim fac-scan-sim fourstate \
                  saturation saturation-bad slice-sweep slice-sweep-bad admit-bench-bad fac-equiv fac-equiv-bad
SIGNOFF_JOBS   ?= 2

signoff:
	$(MAKE) slice-gds slice-views || exit 1; \
	$(MAKE) -k slice-signoff & slice=$$!; \
	$(MAKE) fac-gds fac-views; top=$$?; \
	wait $$slice; slice=$$?; \
	test $$top -eq 0 || exit 1; \
	$(MAKE) -k fac-signoff & signoff=$$!; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) $(SIGNOFF_CHECKS); checks=$$?; \
	wait $$signoff; signoff=$$?; \
	echo "whole sign-off: slice $$slice, top $$signoff, own checks $$checks"; \
	test $$slice -eq 0 && test $$signoff -eq 0 && test $$checks -eq 0

# FOUR-STATE CHECK
# No control output of fac is unknown once the reset has acted, from a power-up with every
# register unknown. The bad case leaves the merge counts without reset and must fail.
FOURSTATE_BUILD := build/fourstate
FOURSTATE_RTL    = $(shell python3 -c 'import json; print(*json.load(open("designs/fac.json"))["files"])')
FOURSTATE_CELLS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fourstate:
	mkdir -p $(FOURSTATE_BUILD)
	printf '%s\n' macros/*.sv $(FOURSTATE_RTL) $(FOURSTATE_CELLS) tb/fac_fourstate_tb.sv > $(FOURSTATE_BUILD)/files.f
	$(call fourstate,$(FOURSTATE_BUILD)/files.f,fac_fourstate_tb,$(FOURSTATE_BUILD)/good.log) \
		|| { tail -20 $(FOURSTATE_BUILD)/good.log; exit 1; }
	grep '^FOURSTATE PASS' $(FOURSTATE_BUILD)/good.log

fourstate-bad:
	rm -rf $(FOURSTATE_BUILD)/bad && mkdir -p $(FOURSTATE_BUILD)/bad/rtl
	cp $(FOURSTATE_RTL) $(FOURSTATE_BUILD)/bad/rtl/
	sed -i -f tests/cases/fourstate/merge_count_unreset.sed $(FOURSTATE_BUILD)/bad/rtl/fac_merge_node.sv
	! cmp -s rtl/fac_merge_node.sv $(FOURSTATE_BUILD)/bad/rtl/fac_merge_node.sv
	printf '%s\n' macros/*.sv $(addprefix $(FOURSTATE_BUILD)/bad/,$(FOURSTATE_RTL)) $(FOURSTATE_CELLS) tb/fac_fourstate_tb.sv > $(FOURSTATE_BUILD)/bad/files.f
	if $(call fourstate,$(FOURSTATE_BUILD)/bad/files.f,fac_fourstate_tb,$(FOURSTATE_BUILD)/bad.log); then \
		echo "four-state check passed on a merge without reset"; exit 1; fi
	grep -m1 'control output unknown' $(FOURSTATE_BUILD)/bad.log
	@echo "four-state check failed on the merge without reset, as it must"

# COUNTER SATURATION
# The update unit alone, driven at the all-ones boundary of both counts, on its own and
# through the bypass. The bad case removes both clamps, so the sums wrap and must fail.
SATURATION_BUILD := build/saturation
SATURATION_RTL   := rtl/fac_update.sv
SATURATION_BAD   := tests/cases/saturation/no_clamp.sed

saturation: $(SATURATION_RTL) tb/fac_saturation_tb.sv
	mkdir -p $(SATURATION_BUILD)
	printf '%s\n' $(SATURATION_RTL) tb/fac_saturation_tb.sv > $(SATURATION_BUILD)/files.f
	$(call fourstate,$(SATURATION_BUILD)/files.f,fac_saturation_tb,$(SATURATION_BUILD)/good.log) \
		|| { tail -20 $(SATURATION_BUILD)/good.log; exit 1; }
	grep '^SATURATION PASS' $(SATURATION_BUILD)/good.log

saturation-bad: $(SATURATION_RTL) tb/fac_saturation_tb.sv $(SATURATION_BAD)
	rm -rf $(SATURATION_BUILD)/bad && mkdir -p $(SATURATION_BUILD)/bad
	cp $(SATURATION_RTL) $(SATURATION_BUILD)/bad/
	sed -i -f $(SATURATION_BAD) $(SATURATION_BUILD)/bad/fac_update.sv
	test $$(diff $(SATURATION_RTL) $(SATURATION_BUILD)/bad/fac_update.sv | grep -c '^>') -eq 2
	printf '%s\n' $(SATURATION_BUILD)/bad/fac_update.sv tb/fac_saturation_tb.sv > $(SATURATION_BUILD)/bad/files.f
	if $(call fourstate,$(SATURATION_BUILD)/bad/files.f,fac_saturation_tb,$(SATURATION_BUILD)/bad.log); then \
		echo "saturation check passed on counters that wrap"; exit 1; fi
	grep -m1 'mismatch in case' $(SATURATION_BUILD)/bad.log
	@echo "saturation check failed on counters that wrap, as it must"

# SWEEP BESIDE A BUSY SLICE
# One slice driven at its ports with a packet in every other slot, at PENDING_DEPTH 12 and 4,
# against the reference model. The bad case holds every sweep operation back behind a slot
# with a packet again, so the sweep never ends and must fail.
SLICE_SWEEP_BUILD := build/slice_sweep
SLICE_SWEEP_BENCH := model/fac_model_pkg.sv tb/fac_slice_sweep_tb.sv
SLICE_SWEEP_BAD   := tests/cases/slice_sweep/sweep_after_packet.sed

slice-sweep: $(SLICE_SWEEP_BENCH)
	mkdir -p $(SLICE_SWEEP_BUILD)
	printf '%s\n' macros/*.sv $(SLICE_RTL) $(FOURSTATE_CELLS) $(SLICE_SWEEP_BENCH) > $(SLICE_SWEEP_BUILD)/files.f
	$(call fourstate,$(SLICE_SWEEP_BUILD)/files.f,fac_slice_sweep_tb,$(SLICE_SWEEP_BUILD)/good.log) \
		|| { tail -20 $(SLICE_SWEEP_BUILD)/good.log; exit 1; }
	grep '^SLICE SWEEP PASS' $(SLICE_SWEEP_BUILD)/good.log

slice-sweep-bad: $(SLICE_SWEEP_BENCH) $(SLICE_SWEEP_BAD)
	rm -rf $(SLICE_SWEEP_BUILD)/bad && mkdir -p $(SLICE_SWEEP_BUILD)/bad/rtl
	cp $(SLICE_RTL) $(SLICE_SWEEP_BUILD)/bad/rtl/
	sed -i -f $(SLICE_SWEEP_BAD) $(SLICE_SWEEP_BUILD)/bad/rtl/fac_slice.sv
	test $$(diff rtl/fac_slice.sv $(SLICE_SWEEP_BUILD)/bad/rtl/fac_slice.sv | grep -c '^>') -eq 1
	printf '%s\n' macros/*.sv $(addprefix $(SLICE_SWEEP_BUILD)/bad/,$(SLICE_RTL)) $(FOURSTATE_CELLS) $(SLICE_SWEEP_BENCH) \
		> $(SLICE_SWEEP_BUILD)/bad/files.f
	if $(call fourstate,$(SLICE_SWEEP_BUILD)/bad/files.f,fac_slice_sweep_tb,$(SLICE_SWEEP_BUILD)/bad.log); then \
		echo "slice sweep check passed with every sweep operation held behind a packet"; exit 1; fi
	grep -m1 'ex_sweep_done still low' $(SLICE_SWEEP_BUILD)/bad.log
	@echo "slice sweep check failed with every sweep operation held behind a packet, as it must"

# ADMISSION AT A SATURATED THRESHOLD
# The bench's admission run on a copy of the RTL in which a saturated threshold declines the
# all-ones draw, as before release 1.2. It must fail, with the flows that the model caches
# missing from the export. The routed top is proved against the same copy (fac-equiv-bad).
ADMIT_BUILD := build/admission
ADMIT_RTL   := $(sort $(wildcard rtl/*.sv))
ADMIT_OLD   := $(addprefix $(ADMIT_BUILD)/old/,$(ADMIT_RTL))
ADMIT_BENCH := model/fac_model_pkg.sv tb/fac_tb.sv
ADMIT_SED   := tests/cases/admission/unsaturated.sed
ADMIT_RUN   := +test=admit +seed=13

$(ADMIT_BUILD)/old/rtl/fac_admit.sv: $(ADMIT_RTL) $(ADMIT_SED)
	rm -rf $(ADMIT_BUILD)/old && mkdir -p $(ADMIT_BUILD)/old/rtl
	cp $(ADMIT_RTL) $(ADMIT_BUILD)/old/rtl/
	sed -i -f $(ADMIT_SED) $@
	test $$(diff rtl/fac_admit.sv $@ | grep -c '^>') -eq 1 || { rm -f $@; exit 1; }

admit-bench-bad: $(ADMIT_BUILD)/old/rtl/fac_admit.sv $(ADMIT_BENCH)
	printf '%s\n' macros/*.sv $(ADMIT_OLD) $(FOURSTATE_CELLS) $(ADMIT_BENCH) > $(ADMIT_BUILD)/old.f
	if $(call bench_run,$(ADMIT_BUILD)/old.f,fac_tb,$(ADMIT_BUILD)/old.log,$(ADMIT_RUN)); then \
		echo "admission run passed on the old rule"; exit 1; fi
	grep 'exp_valid is 0, model 1' $(ADMIT_BUILD)/old.log
	grep '^BENCH FAIL' $(ADMIT_BUILD)/old.log
	@echo "admission run failed on the old rule, as it must"

# PARTITION fac_slice
# Each stage reads the checkpoint of the one before, so make restarts from the stage that changed.
SLICE_BUILD   ?= build/fac_slice
SLICE_RTL     ?= $(shell python3 -c 'import json; print(*json.load(open("designs/fac_slice.json"))["files"])')
SLICE_FUNC    := constraints/fac_slice_func.sdc
SLICE_SHIFT   := constraints/fac_slice_shift.sdc
SLICE_SDC     := $(SLICE_FUNC) $(SLICE_SHIFT) constraints/fac_slice_ports.sdc
SLICE_SIGNOFF ?= signoff/fac_slice.toml
SLICE_OUTLINE := $(SLICE_BUILD)/outline.txt
SLICE_VARS     = DESIGN=fac_slice BUILD=$(SLICE_BUILD) FLOW_SDC=$(SLICE_FUNC) SLICE_OUTLINE=$(SLICE_OUTLINE)
SLICE_FLOW     = flow/load.tcl tools/flow_hooks.tcl

slice: slice-place slice-picture

slice-synth: $(SLICE_BUILD)/synth/fac_slice.v
slice-floorplan: $(SLICE_BUILD)/floorplan/fac_slice.odb
slice-scan: $(SLICE_BUILD)/scan/fac_slice.odb
slice-pdn: $(SLICE_BUILD)/pdn/fac_slice.odb
slice-place: $(SLICE_BUILD)/place/fac_slice.odb

$(SLICE_BUILD)/synth/fac_slice.v: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,fac_slice,$(SLICE_BUILD)/synth,$(SLICE_FUNC),$(SLICE_RTL))

# OUTLINE
# The plan fixes the slice core width (Slice outline). The figure is copied out only when it
# changes, so that other edits of the plan rebuild nothing.
$(SLICE_OUTLINE): doc/plan.rst
	mkdir -p $(@D)
	sed -n 's/^:Slice core width: \([0-9.]*\) um$$/\1/p' $< > $@.new
	test $$(wc -l < $@.new) -eq 1 || { rm -f $@.new; echo "the plan fixes no single slice core width"; exit 1; }
	cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(SLICE_BUILD)/floorplan/fac_slice.odb: $(SLICE_BUILD)/synth/fac_slice.v $(SLICE_OUTLINE) $(SLICE_SDC) $(SLICE_FLOW) \
		flow/floorplan.tcl flow/fac_slice/floorplan.tcl flow/fac_slice/pins.tcl
	$(call layout_stage,floorplan,$(SLICE_BUILD)/logs/floorplan.log,$(SLICE_VARS) NETLIST=$<)

$(SLICE_BUILD)/scan/fac_slice.odb: $(SLICE_BUILD)/floorplan/fac_slice.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap,$(SLICE_BUILD)/logs/scan.log,$(SLICE_VARS))

$(SLICE_BUILD)/pdn/fac_slice.odb: $(SLICE_BUILD)/scan/fac_slice.odb flow/pdn.tcl flow/fac_slice/grid.tcl
	$(call layout_stage,pdn,$(SLICE_BUILD)/logs/pdn.log,$(SLICE_VARS))

$(SLICE_BUILD)/place/fac_slice.odb: $(SLICE_BUILD)/pdn/fac_slice.odb flow/place.tcl flow/scan_stitch.tcl
	$(call layout_stage,place,$(SLICE_BUILD)/logs/place.log,$(SLICE_VARS))
	@cat $(SLICE_BUILD)/place/reports/summary.txt

# From the clock tree on, each stage times SS and FF together.
SLICE_LATE_FLOW = flow/corners.tcl flow/extract.tcl tools/flow_hooks.tcl

slice-cts: $(SLICE_BUILD)/cts/fac_slice.odb
slice-route: $(SLICE_BUILD)/route/fac_slice.odb
slice-final: $(SLICE_BUILD)/final/fac_slice.def
slice-gds: $(SLICE_BUILD)/final/fac_slice.gds

$(SLICE_BUILD)/cts/fac_slice.odb: $(SLICE_BUILD)/place/fac_slice.odb $(SLICE_LATE_FLOW) flow/cts.tcl flow/fac_slice/clock.tcl flow/fac_slice/export_valid.tcl \
                                   flow/scan_order.tcl flow/port_paths.tcl
	$(call layout_stage,cts,$(SLICE_BUILD)/logs/cts.log,$(SLICE_VARS))
	@cat $(SLICE_BUILD)/cts/reports/summary.txt

$(SLICE_BUILD)/route/fac_slice.odb: $(SLICE_BUILD)/cts/fac_slice.odb $(SLICE_LATE_FLOW) flow/route.tcl flow/clock_ndr.tcl flow/crosstalk_space.tcl \
		flow/crosstalk_drive.tcl flow/faster_cells.tcl flow/fac_slice/export_valid.tcl scripts/crosstalk_spef.py
	$(call layout_stage,route,$(SLICE_BUILD)/logs/route.log,$(SLICE_VARS))
	@cat $(SLICE_BUILD)/route/reports/summary.txt

$(SLICE_BUILD)/final/fac_slice.def: $(SLICE_BUILD)/route/fac_slice.odb $(SLICE_LATE_FLOW) flow/final.tcl
	$(call layout_stage,final,$(SLICE_BUILD)/logs/final.log,$(SLICE_VARS))
	@cat $(SLICE_BUILD)/final/reports/summary.txt

$(SLICE_BUILD)/final/fac_slice.gds: $(SLICE_BUILD)/final/fac_slice.def flow/merge_gds.py
	$(call merge_gds,$<,$@,$(SLICE_BUILD)/logs/gds.log)

# VIEWS FOR THE TOP
# The abstract and one timing model a corner, each written in a session of its own.
SLICE_VIEWS    := $(SLICE_BUILD)/views
SLICE_CORNER_SS = slow
SLICE_CORNER_TT = typical
SLICE_CORNER_FF = fast

slice-views: $(SLICE_VIEWS)/fac_slice.lef $(SLICE_VIEWS)/fac_slice_SS.lib $(SLICE_VIEWS)/fac_slice_TT.lib \
             $(SLICE_VIEWS)/fac_slice_FF.lib

$(SLICE_VIEWS)/fac_slice_%.lib: $(SLICE_BUILD)/final/fac_slice.def $(SLICE_LATE_FLOW) flow/views.tcl
	$(call layout_stage,views,$(SLICE_BUILD)/logs/views_$*.log,$(SLICE_VARS) CORNERS=$(SLICE_CORNER_$*) VIEWS=$(SLICE_VIEWS))

# The SS session writes the abstract just before the timing model, so the abstract takes the
# model's date, or every later make would rebuild the top from it.
$(SLICE_VIEWS)/fac_slice.lef: $(SLICE_VIEWS)/fac_slice_SS.lib
	@test -f $@ && touch -r $< $@

# VIEW AT THE CROSSTALK BOUND
# The slice at SS with its data nets' coupling counted twice and its clock nets' once, as the
# data bound of make crosstalk-bound counts it. The top's ECO stage times the slices with it
# where it judges that bound. The clock nets are those that the routed DEF marks as such, the
# same nets that the flat sessions list for the slice.
SLICE_BOUND := $(SLICE_BUILD)/bound

$(SLICE_BOUND)/clock_nets.txt: $(SLICE_BUILD)/final/fac_slice.def
	mkdir -p $(@D)
	awk '/^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } nets && $$1 == "-" { net = $$2 } nets && /USE CLOCK/ { print "slice", net }' $< > $@.new
	test -s $@.new && mv $@.new $@

# The route stage writes the extraction after its database.
$(SLICE_BUILD)/route/fac_slice.spef: $(SLICE_BUILD)/route/fac_slice.odb
	@test -f $@

$(SLICE_BOUND)/fac_slice_late.spef: $(SLICE_BUILD)/route/fac_slice.spef $(SLICE_BOUND)/clock_nets.txt scripts/crosstalk_spef.py
	python3 scripts/crosstalk_spef.py $< $@ --data 2 --clock 1 --clock-nets $(SLICE_BOUND)/clock_nets.txt \
		--level slice --table $(SLICE_BOUND)/fac_slice_late.nets

$(SLICE_VIEWS)/fac_slice_SS_bound.lib: $(SLICE_BUILD)/final/fac_slice.def $(SLICE_BOUND)/fac_slice_late.spef $(SLICE_LATE_FLOW) flow/views.tcl
	$(call layout_stage,views,$(SLICE_BUILD)/logs/views_SS_bound.log,$(SLICE_VARS) CORNERS=slow VIEWS=$(SLICE_VIEWS) \
		VIEW_SPEF=$(SLICE_BOUND)/fac_slice_late.spef VIEW_NAME=bound)

# Hand-off of the routed slice: GDS, abstract, timing views and the routed picture. The
# netlist and SPEF stand beside them in final/ and route/.
slice-handoff: slice-gds slice-views slice-route-picture

# SIGN-OFF OF THE ROUTED SLICE
slice-signoff: $(SLICE_BUILD)/final/fac_slice.def $(SLICE_BUILD)/final/fac_slice.gds
	$(call signoff_run,$(SLICE_SIGNOFF),$(SLICE_BUILD)/signoff,$(SLICE_BUILD)/logs/signoff.log)

# ROUTED PICTURE
slice-route-picture: $(SLICE_BUILD)/fac_slice_route.png

$(SLICE_BUILD)/fac_slice_route.png: $(SLICE_BUILD)/final/fac_slice.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ $(OPENROAD) -exit -no_init flow/route_picture.tcl \
		> $(SLICE_BUILD)/logs/route_picture.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/route_picture.log; exit 1; }

# Constraints in both modes, memory placement and supply connections of the placed slice.
slice-check: $(SLICE_BUILD)/place/fac_slice.odb flow/check.tcl
	$(call layout_stage,check,$(SLICE_BUILD)/logs/check_func.log,$(SLICE_VARS) STAGE=place)
	$(call layout_stage,check,$(SLICE_BUILD)/logs/check_shift.log,$(SLICE_VARS) STAGE=place FLOW_SDC=$(SLICE_SHIFT))

slice-equiv: $(SLICE_BUILD)/place/fac_slice.odb tools/equivalence.sh tools/equivalence_netlist.tcl
	$(call equivalence,fac_slice,$(SLICE_BUILD)/equiv,$(SLICE_BUILD)/place,$(SLICE_BUILD)/synth,$(SLICE_RTL))

# The clock tree stage orders the scan chains again, so its netlist is proved as well.
slice-equiv-cts: $(SLICE_BUILD)/cts/fac_slice.odb tools/equivalence.sh tools/equivalence_netlist.tcl
	$(call equivalence,fac_slice,$(SLICE_BUILD)/equiv_cts,$(SLICE_BUILD)/cts,$(SLICE_BUILD)/synth,$(SLICE_RTL))

slice-early: $(SLICE_BUILD)/place/fac_slice.odb
	$(call early_signoff,$(SLICE_SIGNOFF),$(SLICE_BUILD)/place/fac_slice.def,$(SLICE_BUILD)/early)

# Floorplan and scan targets of the placed slice: utilization, keep-outs, pin sides,
# memory orientation, routing layers and chains.
slice-floorplan-check: $(SLICE_BUILD)/place/fac_slice.odb scripts/check_floorplan.tcl
	LEVEL=fac_slice DEF=$(SLICE_BUILD)/place/fac_slice.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
		> $(SLICE_BUILD)/logs/floorplan_check.log 2>&1 || { grep -E '^(FAIL|Error)' $(SLICE_BUILD)/logs/floorplan_check.log; exit 1; }
	@grep -E '^(PASS|FAIL|OPEN|SKIP)' $(SLICE_BUILD)/logs/floorplan_check.log

slice-picture: $(SLICE_BUILD)/fac_slice_place.png

$(SLICE_BUILD)/fac_slice_place.png: $(SLICE_BUILD)/place/fac_slice.odb flow/picture.tcl
	$(call picture,$(SLICE_BUILD)/place/fac_slice.def,$@)

# The slice through global placement, as CI runs it.
ci-slice: slice-check slice-floorplan-check slice-equiv slice-early

clean-slice:
	rm -rf $(SLICE_BUILD)/synth $(SLICE_BUILD)/floorplan $(SLICE_BUILD)/scan $(SLICE_BUILD)/pdn \
	       $(SLICE_BUILD)/place $(SLICE_BUILD)/equiv $(SLICE_BUILD)/early $(SLICE_BUILD)/logs \
	       $(SLICE_BUILD)/cts $(SLICE_BUILD)/route $(SLICE_BUILD)/final $(SLICE_BUILD)/views \
	       $(SLICE_BUILD)/signoff $(SLICE_BUILD)/fac_slice_route.png
include flow/fac.mk
include flow/handoff.mk
include flow/crosstalk.mk

# SCAN SHIFT SIMULATION
# A pseudo-random pattern goes through every chain of a routed netlist with scan_en high, and
# must leave intact. The kit's cell models cover only the RVT cells, so a copy of each netlist
# names every LVT and SLVT cell by its RVT twin, which has the same function. The bad case ties
# one flop's scan input low, and exactly one slice chain must then fail.
.PHONY: slice-scan-sim slice-scan-sim-bad fac-scan-sim

SCAN_SIM_BUILD := build/scan_sim
SCAN_SIM_CELLS  = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_SIM_RVT   := sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /'
SCAN_SIM_BAD   := tests/cases/scan_sim/tie_scan_input.sed

# The final stage writes the netlist beside the DEF.
$(SCAN_SIM_BUILD)/fac_slice.v: $(SLICE_BUILD)/final/fac_slice.def
	mkdir -p $(@D) && $(SCAN_SIM_RVT) $(SLICE_BUILD)/final/fac_slice.v > $@

$(SCAN_SIM_BUILD)/fac.v: $(FAC_TOP)/fac.v
	mkdir -p $(@D) && $(SCAN_SIM_RVT) $(FAC_TOP)/fac.v > $@

slice-scan-sim: $(SCAN_SIM_BUILD)/fac_slice.v tb/fac_slice_scan_tb.sv
	test -n "$(SCAN_SIM_CELLS)"
	printf '%s\n' macros/*.sv $(SCAN_SIM_CELLS) $< tb/fac_slice_scan_tb.sv > $(SCAN_SIM_BUILD)/fac_slice.f
	$(call scan_sim,$(SCAN_SIM_BUILD)/fac_slice.f,fac_slice_scan_tb,$(SCAN_SIM_BUILD)/fac_slice.log) \
		|| { tail -20 $(SCAN_SIM_BUILD)/fac_slice.log; exit 1; }
	grep '^SCAN chain' $(SCAN_SIM_BUILD)/fac_slice.log
	grep '^SCAN PASS' $(SCAN_SIM_BUILD)/fac_slice.log

slice-scan-sim-bad: $(SCAN_SIM_BUILD)/fac_slice.v tb/fac_slice_scan_tb.sv $(SCAN_SIM_BAD)
	test -n "$(SCAN_SIM_CELLS)"
	rm -rf $(SCAN_SIM_BUILD)/bad && mkdir -p $(SCAN_SIM_BUILD)/bad
	sed -f $(SCAN_SIM_BAD) $< > $(SCAN_SIM_BUILD)/bad/fac_slice.v
	test $$(diff $< $(SCAN_SIM_BUILD)/bad/fac_slice.v | grep -c '^>') -eq 1
	printf '%s\n' macros/*.sv $(SCAN_SIM_CELLS) $(SCAN_SIM_BUILD)/bad/fac_slice.v tb/fac_slice_scan_tb.sv \
		> $(SCAN_SIM_BUILD)/bad/fac_slice.f
	if $(call scan_sim,$(SCAN_SIM_BUILD)/bad/fac_slice.f,fac_slice_scan_tb,$(SCAN_SIM_BUILD)/bad/fac_slice.log); then \
		echo "scan check passed on a tied scan input"; exit 1; fi
	grep -m1 '^SCAN chain [0-9]*: pattern never reached' $(SCAN_SIM_BUILD)/bad/fac_slice.log
	grep '^SCAN FAIL: 1 of 2 chains' $(SCAN_SIM_BUILD)/bad/fac_slice.log
	@echo "scan check failed on the tied scan input, as it must"

fac-scan-sim: $(SCAN_SIM_BUILD)/fac.v $(SCAN_SIM_BUILD)/fac_slice.v tb/fac_scan_tb.sv
	test -n "$(SCAN_SIM_CELLS)"
	printf '%s\n' macros/*.sv $(SCAN_SIM_CELLS) $(SCAN_SIM_BUILD)/fac_slice.v $< tb/fac_scan_tb.sv > $(SCAN_SIM_BUILD)/fac.f
	$(call scan_sim,$(SCAN_SIM_BUILD)/fac.f,fac_scan_tb,$(SCAN_SIM_BUILD)/fac.log) \
		|| { tail -20 $(SCAN_SIM_BUILD)/fac.log; exit 1; }
	grep '^SCAN chain' $(SCAN_SIM_BUILD)/fac.log
	grep '^SCAN PASS' $(SCAN_SIM_BUILD)/fac.log
