# Synthesis of the top, with each slice kept as a hardened block.
# $(call synthesize_top,OUT_DIR,SDC,SLICE_LIB,RTL_FILES)
synthesize_top = mkdir -p $(1) && $(GATESYN) tools/synth_fac.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }
