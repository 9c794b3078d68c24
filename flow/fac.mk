include tools/top.mk tools/equivalence.mk

.PHONY: fac fac-views fac-synth fac-floorplan fac-scan fac-pdn fac-place fac-early fac-picture \
        fac-congestion fac-cts fac-route fac-eco fac-final fac-gds fac-signoff fac-equiv fac-equiv-bad fac-route-picture flat-timing \
        flat-timing-bad clock-table clock-table-record clock-table-bad cell-targets cell-targets-bad top-size hold-classes hold-classes-bad fac-bumps run-pictures fac-handoff \
        check-floorplan-slice check-floorplan-slice-routed check-floorplan-fac check-floorplan-bad clean-fac

# TOP LEVEL fac
# The slices are hardened blocks here, read as the abstract and timing views of the routed slice.
FAC_BUILD   ?= build/fac
FAC_RTL     ?= $(sort $(wildcard rtl/*.sv))
FAC_FUNC    := constraints/fac_func.sdc
FAC_SHIFT   := constraints/fac_shift.sdc
FAC_SDC     := $(FAC_FUNC) $(FAC_SHIFT) constraints/fac_ports.sdc
FAC_SIGNOFF ?= signoff/fac.toml
# The routed top that sign-off, the own checks and the hand-off read. The final stage writes
# its netlist, DEF, database and parasitics side by side.
FAC_TOP     := $(FAC_BUILD)/final
FAC_VIEWS   := $(FAC_BUILD)/views
FAC_VARS     = DESIGN=fac BUILD=$(FAC_BUILD) FLOW_SDC=$(FAC_FUNC) SLICE_VIEWS=$(FAC_VIEWS)
FAC_FLOW     = flow/load.tcl flow/fac/slice.tcl tools/tools.mk tools/flow_hooks.tcl

fac: fac-place fac-picture

fac-views: $(FAC_VIEWS)/fac_slice.lef $(FAC_VIEWS)/fac_slice_SS.lib $(FAC_VIEWS)/fac_slice_TT.lib $(FAC_VIEWS)/fac_slice_FF.lib
fac-synth: $(FAC_BUILD)/synth/fac.v
fac-floorplan: $(FAC_BUILD)/floorplan/fac.odb
fac-scan: $(FAC_BUILD)/scan/fac.odb
fac-pdn: $(FAC_BUILD)/pdn/fac.odb
fac-place: $(FAC_BUILD)/place/fac.odb

# SLICE VIEWS
# Copies of the routed slice's views, so that the top's flow and sign-off read one set. The
# abstract's obstructions are clipped to the slice outline.
$(FAC_VIEWS)/fac_slice_%.lib: $(SLICE_VIEWS)/fac_slice_%.lib
	mkdir -p $(FAC_VIEWS) && cp $< $@

$(FAC_VIEWS)/fac_slice.lef: $(SLICE_VIEWS)/fac_slice.lef flow/fac_abstract.py
	mkdir -p $(FAC_VIEWS) && python3 flow/fac_abstract.py $< $@

# STAGES
$(FAC_BUILD)/synth/fac.v: $(FAC_RTL) $(FAC_SDC) $(FAC_VIEWS)/fac_slice_SS.lib tools/synth_fac.tcl tools/top.mk
	$(call synthesize_top,$(FAC_BUILD)/synth,$(FAC_FUNC),$(FAC_VIEWS)/fac_slice_SS.lib,$(FAC_RTL))
	@grep -E '^(cells|registers|area)' $(FAC_BUILD)/synth/reports/results.txt

$(FAC_BUILD)/floorplan/fac.odb: $(FAC_BUILD)/synth/fac.v $(FAC_VIEWS)/fac_slice.lef $(FAC_SDC) $(FAC_FLOW) \
		flow/fac_floorplan.tcl flow/fac/floorplan.tcl flow/fac/pins.tcl flow/fac/pin_table.txt flow/fac/straps.tcl
	$(call layout_stage,fac_floorplan,$(FAC_BUILD)/logs/floorplan.log,$(FAC_VARS) NETLIST=$<)

$(FAC_BUILD)/scan/fac.odb: $(FAC_BUILD)/floorplan/fac.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap,$(FAC_BUILD)/logs/scan.log,$(FAC_VARS))

$(FAC_BUILD)/pdn/fac.odb: $(FAC_BUILD)/scan/fac.odb flow/pdn.tcl flow/fac/grid.tcl
	$(call layout_stage,pdn,$(FAC_BUILD)/logs/pdn.log,$(FAC_VARS))

$(FAC_BUILD)/place/fac.odb: $(FAC_BUILD)/pdn/fac.odb flow/fac_place.tcl flow/fac/detours.tcl flow/fac/regions.tcl flow/fac/scan.tcl flow/fac/repeaters.tcl \
		flow/scan_stitch.tcl
	$(call layout_stage,fac_place,$(FAC_BUILD)/logs/place.log,$(FAC_VARS))
	@cat $(FAC_BUILD)/place/reports/summary.txt

# TRIAL GLOBAL ROUTE OF THE PLACED TOP
fac-congestion: $(FAC_BUILD)/congestion/summary.txt

$(FAC_BUILD)/congestion/summary.txt: $(FAC_BUILD)/place/fac.odb flow/fac_congestion.tcl
	$(call layout_stage,fac_congestion,$(FAC_BUILD)/logs/congestion.log,$(FAC_VARS))
	@grep -A12 'Final congestion report' $(FAC_BUILD)/logs/congestion.log

# From the clock tree on, each stage times SS and FF together.
FAC_LATE_FLOW = flow/corners.tcl flow/extract.tcl flow/fac/slice.tcl tools/flow_hooks.tcl $(FAC_VIEWS)/fac_slice_SS.lib $(FAC_VIEWS)/fac_slice_FF.lib

fac-cts: $(FAC_BUILD)/cts/fac.odb
fac-route: $(FAC_BUILD)/route/fac.odb
fac-eco: $(FAC_BUILD)/eco/fac.odb
fac-final: $(FAC_BUILD)/final/fac.def
fac-gds: $(FAC_BUILD)/final/fac.gds

$(FAC_BUILD)/cts/fac.odb: $(FAC_BUILD)/place/fac.odb $(FAC_LATE_FLOW) flow/fac_cts.tcl flow/fac/clock.tcl \
		flow/fac/clock_tree.tcl flow/fac/clock_report.tcl flow/scan_order.tcl flow/fac/repeaters.tcl
	$(call layout_stage,fac_cts,$(FAC_BUILD)/logs/cts.log,$(FAC_VARS))
	@cat $(FAC_BUILD)/cts/reports/summary.txt $(FAC_BUILD)/cts/reports/clock_latency.txt

$(FAC_BUILD)/route/fac.odb: $(FAC_BUILD)/cts/fac.odb $(FAC_LATE_FLOW) flow/fac_route.tcl flow/clock_ndr.tcl flow/fac/clock.tcl flow/fac/repeaters.tcl flow/fac/latest_flop.tcl
	$(call layout_stage,fac_route,$(FAC_BUILD)/logs/route.log,$(FAC_VARS))
	@cat $(FAC_BUILD)/route/reports/summary.txt $(FAC_BUILD)/route/reports/clock_latency.txt

# ECO on the routed top: timed as sign-off times it, the last misses mended and routed in place.
$(FAC_BUILD)/eco/fac.odb: $(FAC_BUILD)/route/fac.odb $(FAC_LATE_FLOW) $(FAC_VIEWS)/fac_slice_SS_bound.lib flow/fac_eco.tcl flow/fac/repeaters.tcl flow/crosstalk_space.tcl \
		flow/crosstalk_drive.tcl flow/faster_cells.tcl flow/clock_routes.tcl flow/clock_ndr.tcl flow/fac/latest_flop.tcl scripts/crosstalk_spef.py
	$(call layout_stage,fac_eco,$(FAC_BUILD)/logs/eco.log,$(FAC_VARS))
	@cat $(FAC_BUILD)/eco/reports/before.txt $(FAC_BUILD)/eco/reports/summary.txt

$(FAC_BUILD)/final/fac.def: $(FAC_BUILD)/eco/fac.odb $(FAC_LATE_FLOW) flow/fac_final.tcl
	$(call layout_stage,fac_final,$(FAC_BUILD)/logs/final.log,$(FAC_VARS))
	@cat $(FAC_BUILD)/final/reports/summary.txt

$(FAC_BUILD)/final/fac.v $(FAC_BUILD)/final/fac.odb $(FAC_BUILD)/final/fac.spef: $(FAC_BUILD)/final/fac.def
	@test -f $@

# The slices' own layouts go into the top's GDS in place of their abstracts.
$(FAC_BUILD)/final/fac.gds: $(FAC_BUILD)/final/fac.def $(SLICE_BUILD)/final/fac_slice.gds flow/fac_merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd slice_lef=$(FAC_VIEWS)/fac_slice.lef \
		-rd slice_gds=$(SLICE_BUILD)/final/fac_slice.gds -r flow/fac_merge_gds.py > $(FAC_BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $(FAC_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(FAC_BUILD)/logs/gds.log

# EQUIVALENCE OF THE ROUTED TOP
# The routed top against the RTL, with each slice compared at its pins and scan held off. The
# bad case proves the same top against the copy of the RTL with the old admission rule
# (admit-bench-bad), and must end in a difference at the admit decision: the admit register or
# the admit bit at a slice. Only a difference counts there, so a crash, a refused input or a
# proof that ran out of time fails it.
FAC_EQUIV_INPUTS = $(FAC_TOP)/fac.def $(FAC_VIEWS)/fac_slice_SS.lib $(FAC_BUILD)/synth/fac.v tools/equivalence.mk \
	tools/equivalence.sh tools/equivalence_netlist.tcl tools/equivalence_summary.py
FAC_EQUIV_ADMIT  = ^EQUIV differs (u_admit\.admit|u_slice[0-7]\.bc_admit) frame [0-9]+$$

fac-equiv: $(FAC_EQUIV_INPUTS) $(FAC_RTL)
	mkdir -p $(FAC_BUILD)/logs
	$(call equivalence_top,$(FAC_BUILD)/equiv,$(FAC_TOP),$(FAC_RTL)) > $(FAC_BUILD)/logs/equiv.log 2>&1 \
		|| { tail -5 $(FAC_BUILD)/logs/equiv.log; exit 1; }
	$(call equivalence_summary,$(FAC_BUILD)/equiv) > $(FAC_BUILD)/equiv/summary.txt
	@cat $(FAC_BUILD)/equiv/summary.txt
	grep -q '^EQUIV result equal ' $(FAC_BUILD)/equiv/summary.txt

fac-equiv-bad: $(FAC_EQUIV_INPUTS) $(ADMIT_BUILD)/old/rtl/fac_admit.sv
	mkdir -p $(FAC_BUILD)/logs
	$(call equivalence_top_difference,$(FAC_BUILD)/equiv_bad,$(FAC_TOP),$(ADMIT_OLD)) > $(FAC_BUILD)/logs/equiv_bad.log 2>&1; \
		status=$$?; test $$status -eq 1 || { tail -5 $(FAC_BUILD)/logs/equiv_bad.log; \
		echo "the routed top against the old admission rule ended with exit $$status, not a difference"; exit 1; }
	$(call equivalence_summary,$(FAC_BUILD)/equiv_bad) > $(FAC_BUILD)/equiv_bad/summary.txt
	@cat $(FAC_BUILD)/equiv_bad/summary.txt
	grep -q '^EQUIV result different ' $(FAC_BUILD)/equiv_bad/summary.txt
	grep -E '$(FAC_EQUIV_ADMIT)' $(FAC_BUILD)/equiv_bad/summary.txt
	@echo "the routed top differs from the old admission rule at the admit decision, as it must"

# HOLD BUFFERS BY ENDPOINT
# The hold buffers of each routed level, counted by where their paths end: a scan flop's SI
# pin, a flop's D pin (from a slice output at the merge, or other), a memory or slice input,
# a clock gate enable, an output port, or any other pin. A layout that cannot be read, or a
# buffer whose paths end nowhere, fails the target. The bad case cuts the output of one
# slice hold buffer, which must fail.
HOLD_CLASSES = $(OPENROAD) -exit -no_init scripts/hold_classes.tcl
HOLD_CLASSES_BAD = $(SLICE_BUILD)/hold_classes_bad

hold-classes: $(SLICE_BUILD)/hold_classes.txt $(FAC_BUILD)/hold_classes.txt

$(SLICE_BUILD)/hold_classes.txt: $(SLICE_BUILD)/final/fac_slice.def scripts/hold_classes.tcl
	LEVEL=fac_slice DEF=$< OUT=$@ $(HOLD_CLASSES) > $(SLICE_BUILD)/logs/hold_classes.log 2>&1 \
		|| { tail -20 $(SLICE_BUILD)/logs/hold_classes.log; exit 1; }
	@cat $@

$(FAC_BUILD)/hold_classes.txt: $(FAC_TOP)/fac.def $(FAC_VIEWS)/fac_slice.lef scripts/hold_classes.tcl
	LEVEL=fac DEF=$< SLICE_LEF=$(FAC_VIEWS)/fac_slice.lef OUT=$@ $(HOLD_CLASSES) > $(FAC_BUILD)/logs/hold_classes.log 2>&1 \
		|| { tail -20 $(FAC_BUILD)/logs/hold_classes.log; exit 1; }
	@cat $@

hold-classes-bad: $(SLICE_BUILD)/final/fac_slice.def scripts/hold_classes.tcl tests/cases/hold_classes/cut_output.sed
	mkdir -p $(HOLD_CLASSES_BAD)
	sed -E -f tests/cases/hold_classes/cut_output.sed $< > $(HOLD_CLASSES_BAD)/fac_slice.def
	@test $$(grep -cE '\( hold[0-9]+ Y \)' $<) -eq $$(( $$(grep -cE '\( hold[0-9]+ Y \)' $(HOLD_CLASSES_BAD)/fac_slice.def) + 1 ))
	if LEVEL=fac_slice DEF=$(HOLD_CLASSES_BAD)/fac_slice.def OUT=$(HOLD_CLASSES_BAD)/hold_classes.txt \
		$(HOLD_CLASSES) > $(HOLD_CLASSES_BAD)/hold_classes.log 2>&1; then \
		echo "hold classes passed with a buffer cut off"; exit 1; fi
	grep -E 'hold buffers with no end within the walk: 1 ' $(HOLD_CLASSES_BAD)/hold_classes.log
	@echo "hold classes failed on the cut buffer, as they must"

# FLAT TIMING
# Both levels' routed netlists and parasitics in one timer, each mode at each corner in a
# session of its own. Any missing input, summary line or negative slack fails, and so does a
# pin that scan_en reaches in shift without a setup and a hold check from it.
STA ?= sta
FLAT_BUILD  := $(FAC_BUILD)/flat
FLAT_RUNS   := func_slow func_fast shift_slow shift_fast
FLAT_INPUTS := $(FAC_TOP)/fac.v $(FAC_TOP)/fac.spef $(SLICE_BUILD)/final/fac_slice.v \
               $(SLICE_BUILD)/route/fac_slice.spef
FLAT_LINE    = ^FLAT \S+ \S+ setup_wns_ps -?[0-9.]+ setup_tns_ps -?[0-9.]+ hold_wns_ps -?[0-9.]+ hold_tns_ps -?[0-9.]+ unannotated [0-9]+$$
FLAT_SCAN_EN = ^SCAN_EN shift \S+ reached ([1-9][0-9]*) setup_timed \1 hold_timed \1 setup_wns_ps -?[0-9.]+ hold_wns_ps -?[0-9.]+ settle_ps [0-9.]+$$

# $(call flat_verdict,SUMMARIES,RUNS,SHIFT_RUNS)
flat_verdict = \
	test $$(cat $(1) | grep -cE '$(FLAT_LINE)') -eq $(2) || { echo "flat timing: a summary is not understood"; exit 1; }; \
	test $$(cat $(1) | grep -cE '$(FLAT_SCAN_EN)') -eq $(3) || { echo "flat timing: scan_en is not timed at every pin that it reaches"; exit 1; }; \
	! grep -E 'wns_ps -|unannotated [1-9]' $(1) || { echo "flat timing fails"; exit 1; }

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run)/summary.txt)
	@cat $^
	@$(call flat_verdict,$^,$(words $(FLAT_RUNS)),$(words $(filter shift_%,$(FLAT_RUNS))))

# $(call flat_run,MODE,CORNER,SDC,OUT_DIR)
flat_run = mkdir -p $(4) && MODE=$(1) CORNER=$(2) OUT=$(4) SDC=$(3) \
	TOP_NETLIST=$(FAC_TOP)/fac.v TOP_SPEF=$(FAC_TOP)/fac.spef \
	SLICE_NETLIST=$(SLICE_BUILD)/final/fac_slice.v SLICE_SPEF=$(SLICE_BUILD)/route/fac_slice.spef \
	$(STA) -no_init -exit scripts/flat_timing.tcl > $(4).log 2>&1; \
	test -s $(4)/summary.txt || { tail -20 $(4).log; exit 1; }

$(FLAT_BUILD)/%/summary.txt: $(FLAT_INPUTS) $(FAC_FUNC) $(FAC_SHIFT) constraints/fac_ports.sdc scripts/flat_timing.tcl
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/fac_$(word 1,$(subst _, ,$*)).sdc,$(FLAT_BUILD)/$*)

# The bad case gives scan_en a budget that leaves its trees no time, in a copy of the shift
# constraints, and the verdict must fail on its setup at SS.
FLAT_BAD := tests/cases/flat_timing/late_scan_en.sed

flat-timing-bad: $(FLAT_INPUTS) $(FAC_SHIFT) constraints/fac_ports.sdc scripts/flat_timing.tcl scripts/flat_load.tcl $(FLAT_BAD)
	rm -rf $(FLAT_BUILD)/bad && mkdir -p $(FLAT_BUILD)/bad
	sed -f $(FLAT_BAD) $(FAC_SHIFT) > $(FLAT_BUILD)/bad/fac_shift.sdc
	test $$(diff $(FAC_SHIFT) $(FLAT_BUILD)/bad/fac_shift.sdc | grep -c '^>') -eq 1
	$(call flat_run,shift,slow,$(FLAT_BUILD)/bad/fac_shift.sdc,$(FLAT_BUILD)/bad/shift_slow)
	@cat $(FLAT_BUILD)/bad/shift_slow/summary.txt
	@if ( $(call flat_verdict,$(FLAT_BUILD)/bad/shift_slow/summary.txt,1,1) ); then \
		echo "flat timing passed on a scan_en budget that leaves no time"; exit 1; fi
	grep -E '^SCAN_EN shift slow .* setup_wns_ps -' $(FLAT_BUILD)/bad/shift_slow/summary.txt
	@echo "flat timing failed on scan_en's setup with a budget that leaves no time, as it must"

# CLOCK LATENCY BY INSTANCE
# Every sink of the flat design at SS against the budget, with the same table at FF for
# reference. The bad case reads the slice's parasitics with every resistance four times over,
# and must fail.
CLOCK_TABLE_VARS = MODE=func SDC=$(FAC_FUNC) TOP_NETLIST=$(FAC_TOP)/fac.v TOP_SPEF=$(FAC_TOP)/fac.spef \
	SLICE_NETLIST=$(SLICE_BUILD)/final/fac_slice.v

clock-table: $(FLAT_INPUTS) $(FAC_FUNC) scripts/flat_load.tcl scripts/clock_table.tcl
	mkdir -p $(FLAT_BUILD)
	$(CLOCK_TABLE_VARS) CORNER=fast OUT=$(FLAT_BUILD)/clock_fast SLICE_SPEF=$(SLICE_BUILD)/route/fac_slice.spef \
		$(STA) -no_init -exit scripts/clock_table.tcl > $(FLAT_BUILD)/clock_fast.log 2>&1 \
		|| { tail -20 $(FLAT_BUILD)/clock_fast.log; exit 1; }
	$(CLOCK_TABLE_VARS) CORNER=slow OUT=$(FLAT_BUILD)/clock_slow SLICE_SPEF=$(SLICE_BUILD)/route/fac_slice.spef \
		$(STA) -no_init -exit scripts/clock_table.tcl > $(FLAT_BUILD)/clock_slow.log 2>&1; \
		status=$$?; cat $(FLAT_BUILD)/clock_slow/clock_table.txt; exit $$status

# The record of the last clock table for the plan, from both corners' tables as they stand.
CLOCK_TABLE_RECORD ?= runs/clock_table.rst
clock_table_rows = awk 'NF == 9 && $$3 ~ /^[0-9]+$$/ { printf "   %s %s, %s, %s, %s, %s, %s, %s, %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9 }' $(1)
clock_table_rows_ff = awk 'NF == 9 && $$3 ~ /^[0-9]+$$/ { printf "   %s %s, %s, %s, %s, %s, %s\n", $$1, $$2, $$3, $$5, $$6, $$7, $$8 }' $(1)

clock-table-record: $(FLAT_BUILD)/clock_slow/clock_table.txt $(FLAT_BUILD)/clock_fast/clock_table.txt
	test $$($(call clock_table_rows,$<) | wc -l) -eq 25
	{ echo '.. Written by make clock-table-record from the tables of make clock-table on the routed design.'; \
	echo; \
	echo '.. csv-table:: Clock arrival by instance at SS, in ps from the clock pin of fac'; \
	echo '   :header: group, sinks, budget, mean, min, max, spread, offset'; \
	echo '   :widths: 22, 10, 10, 10, 10, 10, 10, 10'; \
	echo; \
	$(call clock_table_rows,$<); \
	echo; \
	echo 'Whole block at SS, with the verdicts of the check::'; \
	echo; \
	grep -E '^(all sinks|PASS|FAIL)' $< | sed 's/^/   /'; \
	echo; \
	echo '.. csv-table:: Clock arrival by instance at FF, in ps from the clock pin of fac (not judged)'; \
	echo '   :header: group, sinks, mean, min, max, spread'; \
	echo '   :widths: 30, 14, 14, 14, 14, 14'; \
	echo; \
	$(call clock_table_rows_ff,$(word 2,$^)); \
	echo; \
	echo 'Whole block at FF::'; \
	echo; \
	grep -E '^all sinks' $(word 2,$^) | sed 's/^/   /'; } > $(CLOCK_TABLE_RECORD)

clock-table-bad: $(FLAT_INPUTS) $(FAC_FUNC) scripts/flat_load.tcl scripts/clock_table.tcl tests/cases/clock_table/slow_wires.awk
	mkdir -p $(FLAT_BUILD)/clock_bad
	awk -f tests/cases/clock_table/slow_wires.awk $(SLICE_BUILD)/route/fac_slice.spef > $(FLAT_BUILD)/clock_bad/fac_slice.spef
	if $(CLOCK_TABLE_VARS) CORNER=slow OUT=$(FLAT_BUILD)/clock_bad SLICE_SPEF=$(FLAT_BUILD)/clock_bad/fac_slice.spef \
		$(STA) -no_init -exit scripts/clock_table.tcl > $(FLAT_BUILD)/clock_bad.log 2>&1; then \
		echo "clock table passed on slow slice wires"; exit 1; fi
	grep -E '^FAIL' $(FLAT_BUILD)/clock_bad/clock_table.txt
	@echo "clock table failed on slow slice wires, as it must"

# CELL COUNTS, SLVT AND HOLD BUFFERS
# Both routed netlists against the planned sizes and the shares. The top is held to the size
# that the plan derives from its parts, the slice and the whole block to the specification's.
# The bad cases turn every top cell into SLVT and name it a hold buffer, which must fail on both
# shares, and give the plan a top size that cannot be read, which must fail the top's size.
CELL_LEFS = $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_PLAN ?= doc/plan.rst

cell-targets: $(FAC_TOP)/fac.v $(SLICE_BUILD)/final/fac_slice.v scripts/cell_targets.py $(CELL_PLAN)
	python3 scripts/cell_targets.py $(FAC_TOP)/fac.v $(SLICE_BUILD)/final/fac_slice.v $(CELL_LEFS) --plan $(CELL_PLAN)

cell-targets-bad: $(FAC_TOP)/fac.v $(SLICE_BUILD)/final/fac_slice.v scripts/cell_targets.py $(CELL_PLAN) \
		tests/cases/cell_targets/slvt_hold.sed tests/cases/cell_targets/plan_figure.sed
	mkdir -p $(FAC_BUILD)/cell_bad
	sed -E -f tests/cases/cell_targets/slvt_hold.sed $(FAC_TOP)/fac.v > $(FAC_BUILD)/cell_bad/fac.v
	! python3 scripts/cell_targets.py $(FAC_BUILD)/cell_bad/fac.v $(SLICE_BUILD)/final/fac_slice.v $(CELL_LEFS) \
		--plan $(CELL_PLAN) > $(FAC_BUILD)/cell_bad/report.txt
	grep -E '^FAIL (slvt|hold_buffers)/fac:' $(FAC_BUILD)/cell_bad/report.txt
	@test $$(grep -cE '^FAIL (slvt|hold_buffers)/fac:' $(FAC_BUILD)/cell_bad/report.txt) -eq 2
	@echo "cell targets failed on the SLVT netlist with hold buffer names, as they must"
	sed -E -f tests/cases/cell_targets/plan_figure.sed $(CELL_PLAN) > $(FAC_BUILD)/cell_bad/plan.rst
	! python3 scripts/cell_targets.py $(FAC_TOP)/fac.v $(SLICE_BUILD)/final/fac_slice.v $(CELL_LEFS) \
		--plan $(FAC_BUILD)/cell_bad/plan.rst > $(FAC_BUILD)/cell_bad/plan_report.txt
	grep -E '^FAIL cells/fac: .*no planned size' $(FAC_BUILD)/cell_bad/plan_report.txt
	@echo "cell targets failed on a plan without a readable top size, as they must"

# TOP SIZE BY NET CLASS
# The flow's repeaters on the routed top by the class of the net that they serve, beside the
# repeaters that each class needs at the planned spacing.
SIZE_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

top-size: $(FAC_BUILD)/eco/fac.def $(FAC_BUILD)/synth/fac.v scripts/top_size.py
	python3 scripts/top_size.py --def $< --synth $(FAC_BUILD)/synth/fac.v --lef $(CELL_LEFS) $(FAC_VIEWS)/fac_slice.lef \
		--liberty $(SIZE_LIBS) $(FAC_VIEWS)/fac_slice_SS.lib > $(FAC_BUILD)/top_size.txt
	@cat $(FAC_BUILD)/top_size.txt

# SUPPLY POINTS
# The sign-off configuration's feed points at the bump pads, from the routed top's M9 straps.
fac-bumps: $(FAC_BUILD)/final/fac.def scripts/power_sources.py
	python3 scripts/power_sources.py $< > signoff/fac_bumps.toml

# HAND-OFF
# The merged GDS, the abstract and a timing model a corner of the routed top, each corner
# written in a session of its own. The netlist and SPEF stand beside the DEF in final/, and the
# constraints in constraints/.
FAC_HANDOFF   := $(FAC_BUILD)/handoff
FAC_CORNER_SS  = slow
FAC_CORNER_TT  = typical
FAC_CORNER_FF  = fast

fac-handoff: $(FAC_TOP)/fac.gds $(FAC_HANDOFF)/fac.lef $(FAC_HANDOFF)/fac_SS.lib $(FAC_HANDOFF)/fac_TT.lib \
             $(FAC_HANDOFF)/fac_FF.lib fac-route-picture

$(FAC_HANDOFF)/fac_%.lib: $(FAC_TOP)/fac.def $(FAC_TOP)/fac.spef $(FAC_LATE_FLOW) $(FAC_VIEWS)/fac_slice_TT.lib flow/views.tcl
	$(call layout_stage,views,$(FAC_BUILD)/logs/handoff_$*.log,$(FAC_VARS) CORNERS=$(FAC_CORNER_$*) VIEWS=$(FAC_HANDOFF) \
		VIEW_DB=$(FAC_TOP)/fac.odb VIEW_SPEF=$(FAC_TOP)/fac.spef)

$(FAC_HANDOFF)/fac.lef: $(FAC_HANDOFF)/fac_SS.lib
	@test -f $@ && touch -r $< $@

# PICTURES FOR THE RECORDS
# The routed pictures of both levels, reduced for runs/.
run-pictures: $(FAC_BUILD)/fac_route.png $(SLICE_BUILD)/fac_slice_route.png $(FAC_BUILD)/fac_place.png $(SLICE_BUILD)/fac_slice_place.png
	convert $(FAC_BUILD)/fac_route.png -resize 1200x -colors 64 runs/fac_route.png
	convert $(SLICE_BUILD)/fac_slice_route.png -resize 500x -colors 64 runs/fac_slice_route.png
	convert $(FAC_BUILD)/fac_place.png -resize 1200x -colors 64 runs/fac_place.png
	convert $(SLICE_BUILD)/fac_slice_place.png -resize 500x -colors 64 runs/fac_slice_place.png

# SIGN-OFF OF THE ROUTED TOP
# The slice's own run must have passed on the same GDS, or the levels check stays open.
fac-signoff: $(FAC_BUILD)/synth/fac.v $(FAC_TOP)/fac.def $(FAC_TOP)/fac.gds fac-views
	$(call signoff_run,$(FAC_SIGNOFF),$(FAC_BUILD)/signoff,$(FAC_BUILD)/logs/signoff.log)

fac-route-picture: $(FAC_BUILD)/fac_route.png

$(FAC_BUILD)/fac_route.png: $(FAC_TOP)/fac.def flow/fac_route_picture.tcl
	QT_QPA_PLATFORM=offscreen SLICE_VIEWS=$(FAC_VIEWS) PICTURE_DEF=$< PICTURE=$@ \
		$(OPENROAD) -exit -no_init flow/fac_route_picture.tcl > $(FAC_BUILD)/logs/route_picture.log 2>&1 \
		|| { tail -20 $(FAC_BUILD)/logs/route_picture.log; exit 1; }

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
		status=$$?; grep -E '^(PASS|FAIL|OPEN|SKIP)|passed' build/floorplan_check/fac_slice.log; exit $$status

# The routed slice, on which its utilization is judged.
check-floorplan-slice-routed: $(SLICE_BUILD)/final/fac_slice.def scripts/check_floorplan.tcl
	mkdir -p build/floorplan_check
	LEVEL=fac_slice DEF=$< $(FLOORPLAN_CHECK) > build/floorplan_check/fac_slice_routed.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|OPEN|SKIP)|passed' build/floorplan_check/fac_slice_routed.log; exit $$status

check-floorplan-fac: $(FAC_BUILD)/place/fac.odb scripts/check_floorplan.tcl
	mkdir -p build/floorplan_check
	LEVEL=fac DEF=$(FAC_BUILD)/place/fac.def SLICE_LEF=$(FAC_VIEWS)/fac_slice.lef $(FLOORPLAN_CHECK) \
		> build/floorplan_check/fac.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|OPEN|SKIP)|passed' build/floorplan_check/fac.log; exit $$status

check-floorplan-bad: $(SLICE_BUILD)/place/fac_slice.odb scripts/check_floorplan.tcl tests/cases/floorplan_check/move_pin.tcl
	mkdir -p build/floorplan_check
	for pin in bc_valid ex_sweep_done; do \
		tclsh tests/cases/floorplan_check/move_pin.tcl $(SLICE_BUILD)/place/fac_slice.def build/floorplan_check/bad_$$pin.def $$pin || exit 1; \
		LEVEL=fac_slice DEF=build/floorplan_check/bad_$$pin.def $(FLOORPLAN_CHECK) > build/floorplan_check/bad_$$pin.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|OPEN|SKIP)' build/floorplan_check/bad_$$pin.log; \
		if [ $$status -eq 1 ] && grep -q "^FAIL pin_sides: $$pin " build/floorplan_check/bad_$$pin.log; then \
			echo "floorplan check failed on $$pin moved south, as it must"; \
		else \
			echo "floorplan check did not fail on $$pin moved south (exit $$status)"; exit 1; \
		fi; \
	done

clean-fac:
	rm -rf $(FAC_BUILD) build/floorplan_check

# RELEASE CONTRACT
# The top's pins are those of release 1.2, which the chip is routed to. The pin table and the
# floorplan of the frozen check are written once from a build of ea9c897 (RELEASED_BUILD names
# its build folder) and committed. The slice's abstract is that of release 1.4, which moved
# ex_sweep_done to the north edge. make slice-abstract copies the top's copy of it, clipped to
# the outline, from a build of that release (ABSTRACT_BUILD names its build folder), and the
# top's sign-off holds every build to it.
.PHONY: pin-table slice-abstract
PIN_RELEASE := 1.2 (ea9c897)

pin-table:
	test -f "$(RELEASED_BUILD)/fac/final/fac.def" || { echo "RELEASED_BUILD holds no routed top"; exit 1; }
	python3 scripts/pin_table.py $(RELEASED_BUILD)/fac/final/fac.def --release "$(PIN_RELEASE)" \
		--table flow/fac/pin_table.txt --floorplan flow/fac/release_pins.def

slice-abstract:
	test -f "$(ABSTRACT_BUILD)/fac/views/fac_slice.lef" || { echo "ABSTRACT_BUILD holds no top copy of the slice abstract"; exit 1; }
	cp $(ABSTRACT_BUILD)/fac/views/fac_slice.lef flow/fac/release_slice.lef

# CLOCK COUPLING
# The share of coupling in the clock nets' wire capacitance at each level, from the routed
# layout and its extraction, with the branch nets (double spacing and width) and the leaf
# nets apart.
.PHONY: clock-coupling
CLOCK_COUPLING := $(FAC_BUILD)/clock_coupling

clock-coupling: $(CLOCK_COUPLING)/slice_nets.txt $(CLOCK_COUPLING)/top_nets.txt scripts/clock_coupling.py
	python3 scripts/clock_coupling.py slice $(SLICE_BUILD)/route/fac_slice.spef $(CLOCK_COUPLING)/slice_nets.txt > $(CLOCK_COUPLING)/report.txt
	python3 scripts/clock_coupling.py top $(FAC_TOP)/fac.spef $(CLOCK_COUPLING)/top_nets.txt >> $(CLOCK_COUPLING)/report.txt
	@cat $(CLOCK_COUPLING)/report.txt

$(CLOCK_COUPLING)/slice_nets.txt: $(SLICE_BUILD)/route/fac_slice.odb flow/clock_share.tcl flow/clock_ndr.tcl
	mkdir -p $(@D)
	$(call layout_stage,clock_share,$(CLOCK_COUPLING)/slice.log,ODB=$< OUT=$@)

$(CLOCK_COUPLING)/top_nets.txt: $(FAC_TOP)/fac.def flow/clock_share.tcl flow/clock_ndr.tcl
	mkdir -p $(@D)
	$(call layout_stage,clock_share,$(CLOCK_COUPLING)/top.log,ODB=$(FAC_TOP)/fac.odb OUT=$@)
