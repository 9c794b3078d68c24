include tools/eco.mk tools/equivalence.mk

.PHONY: eco-bench eco-bench-bad eco-bench-list

# ECO OF RELEASE 1.2, APPLIED AGAIN IN RELEASE 1.3
# The released RTL, model and bench stay as they are, so that make rebuilds the released
# layout. The ECO's changes are patches in eco/, which are applied here to copies under
# build/eco and never to the checkout.
ECO_BUILD   := build/eco
ECO_RTL     := $(shell python3 -c 'import json; print(*json.load(open("designs/fac.json"))["files"])')
ECO_BENCH   := model/fac_model_pkg.sv tb/fac_tb.sv
ECO_CELLS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_PATCHES := eco/admission.patch eco/bench.patch

# A patch that does not apply exactly, or was applied already, stops the copy.
ECO_PATCH = patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --silent

# $(call eco_copy,DIR,PATCHES) copies the sources to DIR, applies the patches and lists the files.
eco_copy = rm -rf $(1) && mkdir -p $(1) && cp --parents $(ECO_RTL) $(ECO_BENCH) $(1)/ && \
	for change in $(2); do $(ECO_PATCH) -d $(1) -i $(CURDIR)/$$change < /dev/null || exit 1; done && \
	printf '%s\n' macros/*.sv $(addprefix $(1)/,$(ECO_RTL)) $(ECO_CELLS) $(addprefix $(1)/,$(ECO_BENCH)) > $(1)/files.f

$(ECO_BUILD)/src/files.f: $(ECO_RTL) $(ECO_BENCH) $(ECO_PATCHES)
	$(call eco_copy,$(@D),$(ECO_PATCHES))

# The bench and model of the ECO on the released RTL.
$(ECO_BUILD)/released/files.f: $(ECO_RTL) $(ECO_BENCH) eco/bench.patch
	$(call eco_copy,$(@D),eco/bench.patch)

# ADMISSION RUN
# Each packet follows a seed whose next draw is all ones. On the patched copy every case must
# hold. On the released RTL the flows with a saturated threshold are declined, so their
# records are missing from the export and the run must fail.
ECO_ADMIT_RUN := +test=admit +seed=13

eco-bench: $(ECO_BUILD)/src/files.f
	$(call bench_run,$<,fac_tb,$(ECO_BUILD)/src/admit.log,$(ECO_ADMIT_RUN)) \
		|| { tail -20 $(ECO_BUILD)/src/admit.log; exit 1; }
	grep '^covered: ' $(ECO_BUILD)/src/admit.log
	grep '^BENCH PASS' $(ECO_BUILD)/src/admit.log

eco-bench-bad: $(ECO_BUILD)/released/files.f
	cmp rtl/fac_admit.sv $(ECO_BUILD)/released/rtl/fac_admit.sv
	if $(call bench_run,$<,fac_tb,$(ECO_BUILD)/released/admit.log,$(ECO_ADMIT_RUN)); then \
		echo "admission run passed on the released RTL"; exit 1; fi
	grep 'exp_valid is 0, model 1' $(ECO_BUILD)/released/admit.log
	grep '^BENCH FAIL' $(ECO_BUILD)/released/admit.log
	@echo "admission run failed on the released RTL, as it must"

# RELEASED BENCH LIST ON THE PATCHED COPY
# Every run of the design's bench list, one after another. Each must end in BENCH PASS, and
# every run goes ahead after a failure so that the log names all of them.
eco-bench-list: $(ECO_BUILD)/src/files.f
	python3 -c 'import json; print(*json.load(open("designs/fac.json"))["bench"]["plusargs"], sep="\n")' \
		> $(ECO_BUILD)/src/runs.txt
	test -s $(ECO_BUILD)/src/runs.txt
	failed=0; \
	while read -r run; do \
		log=$(ECO_BUILD)/src/$$(echo "$$run" | tr -d '+' | tr ' =' '_-').log; \
		if $(call bench_run,$<,fac_tb,$$log,$$run) < /dev/null && grep -q '^BENCH PASS' $$log; then \
			echo "pass: $$run"; else echo "FAIL: $$run ($$log)"; failed=1; fi; \
	done < $(ECO_BUILD)/src/runs.txt; \
	exit $$failed

# ADMISSION ECO ON THE RELEASED LAYOUT
# The stage reads the routed top from build/fac (the layout of release 1.1 in release 1.2, the
# layout with the crosstalk fixes from release 1.3 on) and writes only under build/eco_admission,
# which is the released top from release 1.2 on (FAC_TOP). Its netlist, database and parasitics
# are written with the DEF.
ECO_FAC := $(FAC_TOP)
ECO_FAC_VARS = DESIGN=fac BUILD=build RELEASED=$(FAC_BUILD) FLOW_SDC=$(FAC_FUNC) SLICE_VIEWS=$(FAC_VIEWS) \
	ECO_FLAG_NETLIST=$(ECO_FAC)/flag/flag.v

.PHONY: eco-admission eco-flag
eco-admission: $(ECO_FAC)/fac.def
eco-flag: $(ECO_FAC)/flag/flag.v

$(ECO_FAC)/flag/flag.v: eco/fac_admit_saturated.sv tools/eco.mk
	$(call synthesize_flag,$(@D),$<)

$(ECO_FAC)/fac.def: $(FAC_BUILD)/final/fac.def $(ECO_FAC)/flag/flag.v $(FAC_LATE_FLOW) flow/fac_eco_admission.tcl \
		flow/faster_cells.tcl flow/crosstalk_space.tcl flow/crosstalk_drive.tcl scripts/crosstalk_spef.py
	$(call layout_stage,fac_eco_admission,$(ECO_FAC)/logs/eco.log,$(ECO_FAC_VARS))
	grep -E '^(BEFORE|AFTER|ECO)' $(ECO_FAC)/logs/eco.log

$(ECO_FAC)/fac.v $(ECO_FAC)/fac.spef: $(ECO_FAC)/fac.def
	@test -f $@

# EQUIVALENCE OF THE ECO
# The routed top against the RTL, with each slice compared at its pins and scan held off. The
# ECO'd top must equal the patched copy. The released top must differ from that copy at the
# admit decision (the admit register or the admit bit at a slice), which shows that the proof
# sees the change, and it must equal the released RTL, which checks the setup of the proof.
ECO_EQUIV_RTL    = $(addprefix $(ECO_BUILD)/src/,$(ECO_RTL))
ECO_EQUIV_INPUTS = $(ECO_BUILD)/src/files.f $(FAC_VIEWS)/fac_slice_SS.lib $(FAC_BUILD)/synth/fac.v tools/equivalence.mk \
	tools/equivalence.sh tools/equivalence_netlist.tcl tools/equivalence_summary.py
ECO_EQUIV_ADMIT  = ^EQUIV differs (u_admit\.admit|u_slice[0-7]\.bc_admit) frame [0-9]+$$

.PHONY: eco-equiv eco-equiv-bad eco-equiv-released

eco-equiv: $(ECO_FAC)/fac.def $(ECO_EQUIV_INPUTS)
	mkdir -p $(ECO_FAC)/logs
	$(call equivalence_top,$(ECO_FAC)/equiv,$(ECO_FAC),$(ECO_EQUIV_RTL)) > $(ECO_FAC)/logs/equiv.log 2>&1 \
		|| { tail -5 $(ECO_FAC)/logs/equiv.log; exit 1; }
	$(call equivalence_summary,$(ECO_FAC)/equiv) > $(ECO_FAC)/equiv/summary.txt
	@cat $(ECO_FAC)/equiv/summary.txt
	grep -q '^EQUIV result equal ' $(ECO_FAC)/equiv/summary.txt

# Only a difference counts here. A crash, a refused input or a proof that ran out of time fails.
eco-equiv-bad: $(FAC_BUILD)/final/fac.def $(ECO_EQUIV_INPUTS)
	mkdir -p $(ECO_FAC)/logs
	$(call equivalence_top,$(ECO_FAC)/equiv_bad,$(FAC_BUILD)/final,$(ECO_EQUIV_RTL)) > $(ECO_FAC)/logs/equiv_bad.log 2>&1; \
		status=$$?; test $$status -eq 1 || { tail -5 $(ECO_FAC)/logs/equiv_bad.log; \
		echo "the released top against the patched RTL ended with exit $$status, not a difference"; exit 1; }
	$(call equivalence_summary,$(ECO_FAC)/equiv_bad) > $(ECO_FAC)/equiv_bad/summary.txt
	@cat $(ECO_FAC)/equiv_bad/summary.txt
	grep -q '^EQUIV result different ' $(ECO_FAC)/equiv_bad/summary.txt
	grep -E '$(ECO_EQUIV_ADMIT)' $(ECO_FAC)/equiv_bad/summary.txt
	@echo "the released top differs from the patched RTL at the admit decision, as it must"

eco-equiv-released: $(FAC_BUILD)/final/fac.def $(ECO_EQUIV_INPUTS)
	mkdir -p $(ECO_FAC)/logs
	$(call equivalence_top,$(ECO_FAC)/equiv_released,$(FAC_BUILD)/final,$(ECO_RTL)) > $(ECO_FAC)/logs/equiv_released.log 2>&1 \
		|| { tail -5 $(ECO_FAC)/logs/equiv_released.log; exit 1; }
	$(call equivalence_summary,$(ECO_FAC)/equiv_released) > $(ECO_FAC)/equiv_released/summary.txt
	@cat $(ECO_FAC)/equiv_released/summary.txt
	grep -q '^EQUIV result equal ' $(ECO_FAC)/equiv_released/summary.txt

# RESYNTHESIS OF THE PATCHED RTL
# Sign-off proves the ECO'd layout against a fresh synthesis of the patched copies, run as the
# released top's synthesis. This netlist is never laid out.
ECO_SYNTH := $(ECO_BUILD)/synth

.PHONY: eco-synth eco-gds eco-frozen
eco-synth: $(ECO_SYNTH)/fac.v

$(ECO_SYNTH)/fac.v: $(ECO_BUILD)/src/files.f $(FAC_SDC) $(FAC_VIEWS)/fac_slice_SS.lib tools/synth_fac.tcl tools/top.mk
	$(call synthesize_top,$(ECO_SYNTH),$(FAC_FUNC),$(FAC_VIEWS)/fac_slice_SS.lib,$(ECO_EQUIV_RTL))
	@grep -E '^(cells|registers|area)' $(ECO_SYNTH)/reports/results.txt

# GDS OF THE ECO'D TOP
# The ECO stage puts the fill and the rows over the slices back itself, so its DEF is the final
# layout and the release's final stage is not run again. The merge is the release's.
eco-gds: $(ECO_FAC)/fac.gds

$(ECO_FAC)/fac.gds: $(ECO_FAC)/fac.def $(SLICE_BUILD)/final/fac_slice.gds $(FAC_VIEWS)/fac_slice.lef flow/fac_merge_gds.py
	mkdir -p $(ECO_FAC)/logs
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd slice_lef=$(FAC_VIEWS)/fac_slice.lef \
		-rd slice_gds=$(SLICE_BUILD)/final/fac_slice.gds -r flow/fac_merge_gds.py > $(ECO_FAC)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO_FAC)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_FAC)/logs/gds.log

# SIGN-OFF OF THE ECO'D TOP
# From release 1.2, signoff/fac.toml holds the ECO'd top to the release's limits, with the final
# DEF of the routed top before the ECO as the start of its frozen check, so fac-signoff judges it. The patched
# copies and their synthesis come first, and the CI's groups read the patched copies too.
# eco-frozen runs the frozen check alone.
ECO_SIGNOFF_INPUTS = $(ECO_FAC)/fac.def $(ECO_FAC)/fac.gds $(ECO_SYNTH)/fac.v $(ECO_BUILD)/src/files.f $(FAC_BUILD)/final/fac.def

fac-signoff: $(ECO_SIGNOFF_INPUTS)
ci-signoff fac-early: $(ECO_BUILD)/src/files.f

eco-frozen: $(ECO_FAC)/fac.def $(FAC_BUILD)/final/fac.def fac-views
	$(call signoff_groups,$(FAC_SIGNOFF),frozen,$(ECO_FAC)/signoff_frozen)
