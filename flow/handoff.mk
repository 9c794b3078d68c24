.PHONY: handoff handoff-check handoff-check-bad model-check model-check-bad

# HAND-OFF FOLDER
# Every view of both levels for the integration team, from the routed layouts. The SDC of each
# mode is written for SS and FF, since its port delays hold the clock arrival of the corner.
HANDOFF        := build/handoff
HANDOFF_TOP    := $(HANDOFF)/fac
HANDOFF_SLICE  := $(HANDOFF)/fac_slice
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_KITS   := SS FF
HANDOFF_MODES  := func shift
HANDOFF_RUNS   := $(foreach mode,$(HANDOFF_MODES),$(foreach kit,$(HANDOFF_KITS),$(mode)_$(kit)))

HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,fac.gds fac.lef fac_SS.lib fac_TT.lib fac_FF.lib fac.v \
                     fac_SS.spef fac_FF.spef $(foreach run,$(HANDOFF_RUNS),fac_$(run).sdc))
HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE)/,fac_slice.gds fac_slice.lef fac_slice_SS.lib fac_slice_TT.lib \
                       fac_slice_FF.lib fac_slice.v fac_slice.spef $(foreach run,$(HANDOFF_RUNS),fac_slice_$(run).sdc))

handoff: $(HANDOFF_TOP_FILES) $(HANDOFF_SLICE_FILES)
	@ls -l $(HANDOFF_TOP) $(HANDOFF_SLICE)

# LAYOUT, ABSTRACTS AND TIMING MODELS
# The partition's abstract is the copy that the top was built with, clipped to the outline.
$(HANDOFF_TOP)/fac.gds: $(FAC_TOP)/fac.gds
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_TOP)/fac.lef: $(FAC_HANDOFF)/fac.lef
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_TOP)/fac_SS.lib $(HANDOFF_TOP)/fac_TT.lib $(HANDOFF_TOP)/fac_FF.lib: $(HANDOFF_TOP)/%.lib: $(FAC_HANDOFF)/%.lib
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_SLICE)/fac_slice.gds: $(SLICE_BUILD)/final/fac_slice.gds
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_SLICE)/fac_slice.lef: $(FAC_VIEWS)/fac_slice.lef
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_SLICE)/fac_slice_SS.lib $(HANDOFF_SLICE)/fac_slice_TT.lib $(HANDOFF_SLICE)/fac_slice_FF.lib: \
		$(HANDOFF_SLICE)/%.lib: $(SLICE_VIEWS)/%.lib
	mkdir -p $(@D) && cp $< $@

# NETLISTS AND PARASITICS
# The top's file holds the slice's module ahead of its own, so that it reads alone. The kit's
# extraction rules have one corner, so the top's parasitics at SS and FF are the same extraction.
$(HANDOFF_TOP)/fac.v: $(FAC_TOP)/fac.v $(SLICE_BUILD)/final/fac_slice.def
	mkdir -p $(@D) && cat $(SLICE_BUILD)/final/fac_slice.v $(FAC_TOP)/fac.v > $@

$(HANDOFF_SLICE)/fac_slice.v: $(SLICE_BUILD)/final/fac_slice.def
	mkdir -p $(@D) && cp $(SLICE_BUILD)/final/fac_slice.v $@

$(HANDOFF_TOP)/fac_SS.spef $(HANDOFF_TOP)/fac_FF.spef: $(FAC_TOP)/fac.spef
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_SLICE)/fac_slice.spef: $(SLICE_BUILD)/route/fac_slice.spef
	mkdir -p $(@D) && cp $< $@

# STANDALONE CONSTRAINTS
# The flow's SDC of each mode with the mean clock arrival resolved to numbers on the routed
# layout, which also keeps every port's slack under the flow's SDC for the checks.
HANDOFF_SDC = STEP=write CORNER=$(FAC_CORNER_$(word 2,$(subst _, ,$*))) SHIPPED_SDC=$@ \
	SLACKS=$(HANDOFF_CHECKS)/$(notdir $(@:.sdc=.slacks)) $(OPENROAD) -exit -no_init -threads 4 scripts/handoff_sdc.tcl \
	> $(HANDOFF_CHECKS)/$(notdir $(@:.sdc=_write.log)) 2>&1 || { tail -20 $(HANDOFF_CHECKS)/$(notdir $(@:.sdc=_write.log)); exit 1; }

$(HANDOFF_TOP)/fac_%.sdc: $(FAC_TOP)/fac.def $(FAC_TOP)/fac.spef $(FAC_VIEWS)/fac_slice.lef \
		$(FAC_VIEWS)/fac_slice_SS.lib $(FAC_VIEWS)/fac_slice_FF.lib $(FAC_SDC) scripts/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_CHECKS)
	SDC=constraints/fac_$(word 1,$(subst _, ,$*)).sdc DEF=$(FAC_TOP)/fac.def SPEF=$(FAC_TOP)/fac.spef \
		SLICE_LEF=$(FAC_VIEWS)/fac_slice.lef SLICE_LIB=$(FAC_VIEWS)/fac_slice_$(word 2,$(subst _, ,$*)).lib $(HANDOFF_SDC)

$(HANDOFF_SLICE)/fac_slice_%.sdc: $(SLICE_BUILD)/final/fac_slice.def $(SLICE_BUILD)/route/fac_slice.spef $(SLICE_SDC) \
		scripts/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_CHECKS)
	SDC=constraints/fac_slice_$(word 1,$(subst _, ,$*)).sdc DEF=$(SLICE_BUILD)/final/fac_slice.def \
		SPEF=$(SLICE_BUILD)/route/fac_slice.spef $(HANDOFF_SDC)

# CHECK OF THE STANDALONE CONSTRAINTS
# Each written SDC is read alone. The top's must give every port the slack of the flow's SDC on
# the same layout, and the slice's the same on its hand-off netlist and parasitics. Then the
# top's flat timing across both levels runs with the written SDC and with the flow's, side by
# side. Any warning or error that names a written file fails.
HANDOFF_FLAT := $(HANDOFF_CHECKS)/flat

handoff-check: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECKS)/fac_$(run).check $(HANDOFF_CHECKS)/fac_slice_$(run).check \
		$(HANDOFF_FLAT)/flow_$(run)/summary.txt $(HANDOFF_FLAT)/written_$(run)/summary.txt)
	@cat $(filter %.check,$^)
	@for run in $(HANDOFF_RUNS); do \
		echo "flow SDC    $$(cat $(HANDOFF_FLAT)/flow_$$run/summary.txt)"; \
		echo "written SDC $$(cat $(HANDOFF_FLAT)/written_$$run/summary.txt)"; done
	@! grep -iE '(warning|error).*fac(_slice)?_(func|shift)_(SS|FF)\.sdc' $(HANDOFF_CHECKS)/*_check.log $(HANDOFF_FLAT)/written_*.log

$(HANDOFF_CHECKS)/fac_%.check: $(HANDOFF_TOP)/fac_%.sdc
	STEP=check CORNER=$(FAC_CORNER_$(word 2,$(subst _, ,$*))) DEF=$(FAC_TOP)/fac.def SPEF=$(FAC_TOP)/fac.spef \
		SLICE_LEF=$(FAC_VIEWS)/fac_slice.lef SLICE_LIB=$(FAC_VIEWS)/fac_slice_$(word 2,$(subst _, ,$*)).lib \
		SHIPPED_SDC=$< SLACKS=$(HANDOFF_CHECKS)/fac_$*.slacks $(OPENROAD) -exit -no_init -threads 4 scripts/handoff_sdc.tcl \
		> $(HANDOFF_CHECKS)/fac_$*_check.log 2>&1 || { tail -5 $(HANDOFF_CHECKS)/fac_$*_check.log; exit 1; }
	grep '^SDC CHECK' $(HANDOFF_CHECKS)/fac_$*_check.log > $@

$(HANDOFF_CHECKS)/fac_slice_%.check: $(HANDOFF_SLICE)/fac_slice_%.sdc $(HANDOFF_SLICE)/fac_slice.v $(HANDOFF_SLICE)/fac_slice.spef
	STEP=check CORNER=$(FAC_CORNER_$(word 2,$(subst _, ,$*))) DESIGN=fac_slice NETLIST=$(HANDOFF_SLICE)/fac_slice.v \
		SPEF=$(HANDOFF_SLICE)/fac_slice.spef SHIPPED_SDC=$< SLACKS=$(HANDOFF_CHECKS)/fac_slice_$*.slacks \
		$(STA) -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF_CHECKS)/fac_slice_$*_check.log 2>&1 \
		|| { tail -5 $(HANDOFF_CHECKS)/fac_slice_$*_check.log; exit 1; }
	grep '^SDC CHECK' $(HANDOFF_CHECKS)/fac_slice_$*_check.log > $@

# The bad case moves the slice's ex_ready budget in a copy of its written SDC, and the check
# must fail on it.
HANDOFF_SDC_BAD := tests/cases/handoff_sdc/late_ex_ready.sed

handoff-check-bad: $(HANDOFF_SLICE)/fac_slice_func_SS.sdc $(HANDOFF_CHECKS)/fac_slice_func_SS.check $(HANDOFF_SLICE)/fac_slice.v $(HANDOFF_SLICE)/fac_slice.spef \
		$(HANDOFF_SDC_BAD) scripts/handoff_sdc.tcl
	rm -rf $(HANDOFF_CHECKS)/bad && mkdir -p $(HANDOFF_CHECKS)/bad
	sed -f $(HANDOFF_SDC_BAD) $< > $(HANDOFF_CHECKS)/bad/fac_slice_func_SS.sdc
	test $$(diff $< $(HANDOFF_CHECKS)/bad/fac_slice_func_SS.sdc | grep -c '^>') -eq 1
	cp $(HANDOFF_CHECKS)/fac_slice_func_SS.slacks $(HANDOFF_CHECKS)/bad/
	if STEP=check CORNER=slow DESIGN=fac_slice NETLIST=$(HANDOFF_SLICE)/fac_slice.v SPEF=$(HANDOFF_SLICE)/fac_slice.spef \
		SHIPPED_SDC=$(HANDOFF_CHECKS)/bad/fac_slice_func_SS.sdc SLACKS=$(HANDOFF_CHECKS)/bad/fac_slice_func_SS.slacks \
		$(STA) -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF_CHECKS)/bad/check.log 2>&1; then \
		echo "SDC check passed on a moved ex_ready budget"; exit 1; fi
	grep -m1 'moves a port slack' $(HANDOFF_CHECKS)/bad/check.log
	@echo "SDC check failed on the moved ex_ready budget, as it must"

# FLAT TIMING WITH EITHER SDC
# $(call handoff_flat,SDC,MODE_KIT) runs the project's flat timing on the hand-off files.
handoff_flat = mkdir -p $(@D) && MODE=$(word 1,$(subst _, ,$(2))) CORNER=$(FAC_CORNER_$(word 2,$(subst _, ,$(2)))) \
	OUT=$(@D) SDC=$(1) TOP_NETLIST=$(FAC_TOP)/fac.v TOP_SPEF=$(HANDOFF_TOP)/fac_$(word 2,$(subst _, ,$(2))).spef \
	SLICE_NETLIST=$(HANDOFF_SLICE)/fac_slice.v SLICE_SPEF=$(HANDOFF_SLICE)/fac_slice.spef \
	$(STA) -no_init -exit scripts/flat_timing.tcl > $(@D).log 2>&1; test -s $@ || { tail -20 $(@D).log; exit 1; }

HANDOFF_FLAT_INPUTS = $(FAC_TOP)/fac.v $(HANDOFF_TOP)/fac_SS.spef $(HANDOFF_TOP)/fac_FF.spef \
	$(HANDOFF_SLICE)/fac_slice.v $(HANDOFF_SLICE)/fac_slice.spef scripts/flat_timing.tcl scripts/flat_load.tcl

$(HANDOFF_FLAT)/written_%/summary.txt: $(HANDOFF_TOP)/fac_%.sdc $(HANDOFF_FLAT_INPUTS)
	$(call handoff_flat,$<,$*)

$(HANDOFF_FLAT)/flow_%/summary.txt: $(FAC_SDC) $(HANDOFF_FLAT_INPUTS)
	$(call handoff_flat,constraints/fac_$(word 1,$(subst _, ,$*)).sdc,$*)

# TIMING MODELS AGAINST THE FLAT DESIGN
# Each level's model at SS, TT and FF against its routed netlists and parasitics: setup and hold
# at the inputs, clock to output at the outputs and the clock insertion, by port group, and at
# the slice also the insertion to its flops and memory clock pins. A port more than 10 ps
# apart fails. The bad case makes one output 20 ps late in each level's SS model (exp_valid,
# ex_valid), and its group must fail.
MODEL_CHECK      := $(HANDOFF)/model_check
MODEL_KITS       := SS TT FF
MODEL_DESIGNS    := fac fac_slice
MODEL_CHECK_BAD  := tests/cases/model_check/late_output.awk
MODEL_LATE_PORT_fac       := exp_valid
MODEL_LATE_GROUP_fac      := export
MODEL_LATE_PORT_fac_slice := ex_valid
MODEL_LATE_GROUP_fac_slice := ex_valid
MODEL_FILE_fac       = $(HANDOFF_TOP)/fac_$(1).lib
MODEL_FILE_fac_slice = $(SLICE_VIEWS)/fac_slice_$(1).lib
MODEL_CORNER = $(FAC_CORNER_$(notdir $(@D)))

model-check: $(foreach design,$(MODEL_DESIGNS),$(foreach kit,$(MODEL_KITS),\
		$(MODEL_CHECK)/$(design)/$(kit)/model.txt $(MODEL_CHECK)/$(design)/$(kit)/flat.txt))
	@status=0; for design in $(MODEL_DESIGNS); do for kit in $(MODEL_KITS); do \
		dir=$(MODEL_CHECK)/$$design/$$kit; rm -f $$dir/table.txt; echo "$$design $$kit"; \
		DESIGN=$$design VIEW=compare OUT=$$dir $(STA) -no_init -exit scripts/model_check.tcl \
			> $$dir/compare.log 2>&1 || status=1; \
		cat $$dir/table.txt || status=1; done; done; exit $$status

$(MODEL_CHECK)/fac/%/model.txt: $(HANDOFF_TOP)/fac_%.lib scripts/model_check.tcl
	mkdir -p $(@D)
	DESIGN=fac VIEW=model CORNER=$(FAC_CORNER_$*) MODEL=$< OUT=$(@D) $(STA) -no_init -exit scripts/model_check.tcl \
		> $(@D)/model.log 2>&1 || { tail -20 $(@D)/model.log; exit 1; }

$(MODEL_CHECK)/fac_slice/%/model.txt: $(SLICE_VIEWS)/fac_slice_%.lib scripts/model_check.tcl
	mkdir -p $(@D)
	DESIGN=fac_slice VIEW=model CORNER=$(FAC_CORNER_$*) MODEL=$< OUT=$(@D) $(STA) -no_init -exit scripts/model_check.tcl \
		> $(@D)/model.log 2>&1 || { tail -20 $(@D)/model.log; exit 1; }

$(MODEL_CHECK)/fac/%/flat.txt: $(FLAT_INPUTS) scripts/model_check.tcl scripts/flat_load.tcl
	mkdir -p $(@D)
	DESIGN=fac VIEW=flat CORNER=$(FAC_CORNER_$*) OUT=$(@D) TOP_NETLIST=$(FAC_TOP)/fac.v TOP_SPEF=$(FAC_TOP)/fac.spef \
		SLICE_NETLIST=$(SLICE_BUILD)/final/fac_slice.v SLICE_SPEF=$(SLICE_BUILD)/route/fac_slice.spef \
		$(STA) -no_init -exit scripts/model_check.tcl > $(@D)/flat.log 2>&1 || { tail -20 $(@D)/flat.log; exit 1; }

$(MODEL_CHECK)/fac_slice/%/flat.txt: $(SLICE_BUILD)/final/fac_slice.def $(SLICE_BUILD)/route/fac_slice.spef scripts/model_check.tcl
	mkdir -p $(@D)
	DESIGN=fac_slice VIEW=flat CORNER=$(FAC_CORNER_$*) OUT=$(@D) SLICE_NETLIST=$(SLICE_BUILD)/final/fac_slice.v \
		SLICE_SPEF=$(SLICE_BUILD)/route/fac_slice.spef \
		$(STA) -no_init -exit scripts/model_check.tcl > $(@D)/flat.log 2>&1 || { tail -20 $(@D)/flat.log; exit 1; }

model-check-bad: $(foreach design,$(MODEL_DESIGNS),$(MODEL_CHECK)/$(design)/SS/flat.txt) \
		$(HANDOFF_TOP)/fac_SS.lib $(SLICE_VIEWS)/fac_slice_SS.lib scripts/model_check.tcl $(MODEL_CHECK_BAD)
	@for design in $(MODEL_DESIGNS); do \
		dir=$(MODEL_CHECK)/bad/$$design; rm -rf $$dir && mkdir -p $$dir || exit 1; \
		case $$design in fac) lib=$(HANDOFF_TOP)/fac_SS.lib port=$(MODEL_LATE_PORT_fac) group=$(MODEL_LATE_GROUP_fac);; \
			*) lib=$(SLICE_VIEWS)/fac_slice_SS.lib port=$(MODEL_LATE_PORT_fac_slice) group=$(MODEL_LATE_GROUP_fac_slice);; esac; \
		awk -v port=$$port -f $(MODEL_CHECK_BAD) $$lib > $$dir/$$design.lib || exit 1; \
		test $$(diff $$lib $$dir/$$design.lib | grep -c '^>') -gt 0 || { echo "$$design: the bad case changed nothing"; exit 1; }; \
		cp $(MODEL_CHECK)/$$design/SS/flat.txt $$dir/ || exit 1; \
		DESIGN=$$design VIEW=model CORNER=slow MODEL=$$dir/$$design.lib OUT=$$dir $(STA) -no_init -exit \
			scripts/model_check.tcl > $$dir/model.log 2>&1 || { tail -20 $$dir/model.log; exit 1; }; \
		if DESIGN=$$design VIEW=compare OUT=$$dir $(STA) -no_init -exit scripts/model_check.tcl > $$dir/compare.log 2>&1; then \
			echo "$$design: model check passed on a late $$port"; exit 1; fi; \
		grep -E "^$$group +clock_to_output_max .* FAIL" $$dir/table.txt || { echo "$$design: $$group did not fail"; exit 1; }; \
		echo "$$design: model check failed on the late $$port, as it must"; done
