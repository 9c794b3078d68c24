.PHONY: crosstalk-bound crosstalk-bound-bad

# CROSSTALK BOUND
# Flat timing of the routed design with the extracted coupling capacitance grounded at its
# bounds: setup at SS with the data nets' coupling counted twice, hold at FF with it counted as
# nothing. The clock nets keep theirs once. Each bound session then also derates every stage of
# the clock tree by the ratio of its capacitance with its coupling counted as nothing (early)
# and twice (late), and reports those figures without judging them, because that worst case
# puts nearly every path below zero. Each session runs in an sta of its own on one thread. Any
# path below zero on the bound, or a session or report that is missing or not understood, fails.
XTALK_BUILD  := $(FAC_BUILD)/crosstalk
XTALK_WINDOW := 30
XTALK_NETS   := $(XTALK_BUILD)/nominal_func_slow/clock_nets.txt
XTALK_SPEFS  := $(FAC_TOP)/fac.spef $(SLICE_BUILD)/route/fac_slice.spef
XTALK_LOAD   := $(FAC_TOP)/fac.v $(SLICE_BUILD)/final/fac_slice.v $(FAC_FUNC) $(FAC_SHIFT) \
                constraints/fac_ports.sdc scripts/flat_load.tcl scripts/crosstalk_bound.tcl
XTALK_RUNS   := func_slow shift_slow func_fast shift_fast

# Coupling factors of each set of parasitics. Setup is bounded at SS on the late set, hold at
# FF on the early set.
XTALK_FACTORS_late  := --data 2 --clock 1
XTALK_FACTORS_early := --data 0 --clock 1
XTALK_CHECK_slow    := setup
XTALK_CHECK_fast    := hold

xtalk_mode   = $(word 1,$(subst _, ,$(1)))
xtalk_corner = $(word 2,$(subst _, ,$(1)))

# $(call xtalk_session,DIR,MODE,CORNER,STEP,TOP_SPEF,SLICE_SPEF,FURTHER_VARIABLES)
define xtalk_session
	rm -rf $(1) && mkdir -p $(1)
	MODE=$(2) CORNER=$(3) STEP=$(4) OUT=$(1) WINDOW=$(XTALK_WINDOW) SDC=constraints/fac_$(2).sdc \
		TOP_NETLIST=$(FAC_TOP)/fac.v TOP_SPEF=$(strip $(5)) \
		SLICE_NETLIST=$(SLICE_BUILD)/final/fac_slice.v SLICE_SPEF=$(strip $(6)) $(7) \
		$(STA) -no_init -exit scripts/crosstalk_bound.tcl > $(1).log 2>&1; \
		test -s $(1)/summary.txt || { tail -20 $(1).log; exit 1; }
endef

# $(call xtalk_check,RUN,BOUND_DIR) is one check for the report: mode:check:nominal:bound.
xtalk_check = $(call xtalk_mode,$(1)):$(XTALK_CHECK_$(call xtalk_corner,$(1))):$(XTALK_BUILD)/nominal_$(1):$(2)

crosstalk-bound: $(XTALK_BUILD)/report.txt
	@cat $<
	@grep -q '^CROSSTALK PASS' $< || { echo "crosstalk bound fails"; exit 1; }

# The report stands even where paths miss, and the target above judges it. A report that
# cannot be made (exit 2) leaves none.
$(XTALK_BUILD)/report.txt: $(foreach run,$(XTALK_RUNS),$(XTALK_BUILD)/nominal_$(run)/summary.txt \
		$(XTALK_BUILD)/bound_$(run)/summary.txt) scripts/crosstalk_report.py
	python3 scripts/crosstalk_report.py $(foreach run,$(XTALK_RUNS),$(call xtalk_check,$(run),$(XTALK_BUILD)/bound_$(run))) > $@.new; \
		status=$$?; if [ $$status -le 1 ]; then mv $@.new $@; else cat $@.new; exit 1; fi

# SCALED PARASITICS
# The clock nets are those of the nominal session's clock tree.
$(XTALK_BUILD)/spef/top_%.spef: $(FAC_TOP)/fac.spef $(XTALK_NETS) scripts/crosstalk_spef.py
	mkdir -p $(@D)
	python3 scripts/crosstalk_spef.py $< $@ $(XTALK_FACTORS_$*) --clock-nets $(XTALK_NETS) --level top \
		--table $(@:.spef=.nets)

$(XTALK_BUILD)/spef/slice_%.spef: $(SLICE_BUILD)/route/fac_slice.spef $(XTALK_NETS) scripts/crosstalk_spef.py
	mkdir -p $(@D)
	python3 scripts/crosstalk_spef.py $< $@ $(XTALK_FACTORS_$*) --clock-nets $(XTALK_NETS) --level slice \
		--table $(@:.spef=.nets)

# SESSIONS
$(XTALK_NETS): $(XTALK_BUILD)/nominal_func_slow/summary.txt

$(XTALK_BUILD)/nominal_%/summary.txt: $(XTALK_LOAD) $(XTALK_SPEFS)
	$(call xtalk_session,$(XTALK_BUILD)/nominal_$*,$(call xtalk_mode,$*),$(call xtalk_corner,$*),paths,\
		$(word 1,$(XTALK_SPEFS)),$(word 2,$(XTALK_SPEFS)))

xtalk_bound_vars = TOP_NETS=$(XTALK_BUILD)/spef/top_$(1).nets SLICE_NETS=$(XTALK_BUILD)/spef/slice_$(1).nets

# $(call xtalk_bound,RUN,SET)
xtalk_bound = $(call xtalk_session,$(XTALK_BUILD)/bound_$(1),$(call xtalk_mode,$(1)),$(call xtalk_corner,$(1)),bound,\
	$(XTALK_BUILD)/spef/top_$(2).spef,$(XTALK_BUILD)/spef/slice_$(2).spef,$(call xtalk_bound_vars,$(2)))

$(XTALK_BUILD)/bound_%_slow/summary.txt: $(XTALK_LOAD) $(XTALK_BUILD)/spef/top_late.spef $(XTALK_BUILD)/spef/slice_late.spef
	$(call xtalk_bound,$*_slow,late)

$(XTALK_BUILD)/bound_%_fast/summary.txt: $(XTALK_LOAD) $(XTALK_BUILD)/spef/top_early.spef $(XTALK_BUILD)/spef/slice_early.spef
	$(call xtalk_bound,$*_fast,early)

# BAD CASE
# 200 fF of coupling planted on the top's net into bc_valid of u_slice3, bounded for setup at
# SS, must fail on that net's broadcast path, which meets the bound without it.
XTALK_BAD := $(XTALK_BUILD)/bad

crosstalk-bound-bad: $(XTALK_LOAD) $(XTALK_NETS) $(XTALK_BUILD)/nominal_func_slow/summary.txt \
		$(XTALK_BUILD)/spef/slice_late.spef scripts/crosstalk_spef.py scripts/crosstalk_report.py \
		tests/cases/crosstalk/plant_coupling.py
	rm -rf $(XTALK_BAD) && mkdir -p $(XTALK_BAD)
	python3 tests/cases/crosstalk/plant_coupling.py $(FAC_TOP)/fac.spef $(XTALK_BAD)/fac.spef u_slice3 bc_valid 200
	python3 scripts/crosstalk_spef.py $(XTALK_BAD)/fac.spef $(XTALK_BAD)/top_late.spef $(XTALK_FACTORS_late) \
		--clock-nets $(XTALK_NETS) --level top --table $(XTALK_BAD)/top_late.nets
	$(call xtalk_session,$(XTALK_BAD)/bound_func_slow,func,slow,bound,$(XTALK_BAD)/top_late.spef,\
		$(XTALK_BUILD)/spef/slice_late.spef,TOP_NETS=$(XTALK_BAD)/top_late.nets SLICE_NETS=$(XTALK_BUILD)/spef/slice_late.nets)
	python3 scripts/crosstalk_report.py func:setup:$(XTALK_BUILD)/nominal_func_slow:$(XTALK_BAD)/bound_func_slow \
		> $(XTALK_BAD)/report.txt; \
		status=$$?; grep -E '^(CLASS|CROSSTALK)' $(XTALK_BAD)/report.txt; \
		if [ $$status -ne 1 ]; then echo "crosstalk bound did not fail on the planted coupling (exit $$status)"; exit 1; fi
	awk '$$1 == "MISS" && $$4 == "broadcast" && $$7 >= 200 && $$9 ~ /^u_slice3\// && $$10 ~ /(^|,)bc_valid(,|$$)/' \
		$(XTALK_BAD)/report.txt | grep -m1 .
	@echo "crosstalk bound failed on the planted coupling, as it must"
