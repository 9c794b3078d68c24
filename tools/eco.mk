# Mapping of the admission ECO's saturated flag, alone, with the slow corner's RVT and LVT cells.
# $(call synthesize_flag,OUT_DIR,SOURCE)
FLAG_LIBS = $(foreach vt,RVT LVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
	AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,--lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz))
synthesize_flag = mkdir -p $(1) && \
	printf '%s\n' 'create_clock -name flag -period 200' 'set_input_delay 0 -clock flag [all_inputs]' \
		'set_output_delay 0 -clock flag [all_outputs]' > $(1)/flag.sdc && \
	$(GATESYN) --top fac_admit_saturated $(FLAG_LIBS) --threads 4 --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' \
		--sdc $(1)/flag.sdc --same-polarity -o $(1)/flag.v $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }; \
	grep FLOW-040 $(1)/synth.log
