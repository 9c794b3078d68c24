# EQUIVALENCE OF THE TOP
# Each slice is a box compared at its pins, named by its slow view, and scan is held off. The
# proof starts from rst_n held low for six ticks, which clear the synchronizer and the registered
# copies of the reset. Without a reset a top that differed from its RTL at the admit register
# ended with no answer after eight minutes, because the checker had no known state to start a
# failing run from.
# $(call equivalence_top,WORK_DIR,STAGE_DIR,RTL_FILES)
equivalence_top = BLACKBOX=fac_slice BLACKBOX_LIBERTY=$(FAC_VIEWS)/fac_slice_SS.lib RESET=rst_n=0 RESET_CYCLES=6 \
	tools/equivalence.sh fac $(1) $(2) $(FAC_BUILD)/synth $(3)

# $(call equivalence_summary,WORK_DIR) prints the result (equal, different or open), the counts of
# compare points and registers, the run time and each compare point that differs, as EQUIV lines.
equivalence_summary = python3 tools/equivalence_summary.py $(1)/report.json

# A proof that must end in a difference gets a longer budget. The routed top of release 1.4
# differs from the old admission rule on a run of 34 frames from the reset. On the same build
# eqcheck found it in 1,202 s, 1,463 s, 1,860 s and 2,049 s, and once had not found it when the
# search's share of 1,800 s ran out at 1,485 s (exit 2). The time to the difference varies from
# run to run, and 5,400 s leaves it over two and a half times the longest seen.
# $(call equivalence_top_difference,WORK_DIR,STAGE_DIR,RTL_FILES)
equivalence_top_difference = BUDGET_WALL_S=5400 $(call equivalence_top,$(1),$(2),$(3))
