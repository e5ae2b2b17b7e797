SYNTH_SCRIPT := tools/synth.tcl

# $(1): 1 keeps the hierarchy, for the cell count per unit
define synthesize
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(OUT) SYNTH_SDC=$(SDC_FUNC) SYNTH_FILES=$(OUT)/rtl_files.txt \
	SYNTH_THREADS=$(THREADS) SYNTH_HIER=$(1) SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_EXTRA_LIBS="$(SYNTH_EXTRA_LIBS)" \
	gatesyn $(SYNTH_SCRIPT) > $(OUT)/logs/synth$(if $(filter 1,$(1)),_hier).log 2>&1 \
	    || { tail -20 $(OUT)/logs/synth$(if $(filter 1,$(1)),_hier).log; exit 1; }
	@grep -h "FLOW-040" $(OUT)/logs/synth$(if $(filter 1,$(1)),_hier).log
endef

# $(1): the stage, flow/$(1).tcl unless the level names a script of its own in $(1)_script
define layout
	laypnr -exit -no_splash -threads $(THREADS) $(or $($(1)_script),flow/$(1).tcl) > $(OUT)/logs/$(1).log 2>&1 \
	    || { tail -30 $(OUT)/logs/$(1).log; exit 1; }
endef

# $(1): the corner of one timing view; every corner runs in a session of its own
define abstract
	FLOW_CORNER=$(1) laypnr -exit -no_splash -threads $(THREADS) flow/abstract.tcl > $(OUT)/logs/abstract_$(1).log 2>&1 \
	    || { tail -30 $(OUT)/logs/abstract_$(1).log; exit 1; }
endef
