SYNTH_SCRIPT := tools/synth.tcl

# $(1): 1 keeps the hierarchy, for the cell count per unit
define synthesize
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(OUT) SYNTH_SDC=$(SDC_FUNC) SYNTH_FILES=$(OUT)/rtl_files.txt \
	SYNTH_THREADS=$(THREADS) SYNTH_HIER=$(1) SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_EXTRA_LIBS="$(SYNTH_EXTRA_LIBS)" \
	gatesyn $(SYNTH_SCRIPT) > $(OUT)/logs/synth$(if $(filter 1,$(1)),_hier).log 2>&1 \
	    || { tail -20 $(OUT)/logs/synth$(if $(filter 1,$(1)),_hier).log; exit 1; }
	@grep -h "FLOW-040" $(OUT)/logs/synth$(if $(filter 1,$(1)),_hier).log
endef

# settings of the layout tool that are no OpenROAD commands
export FLOW_TOOL_HOOKS := tools/layout_hooks.tcl

# $(1): the stage, flow/$(1).tcl unless the level names a script of its own in $(1)_script
define layout
	laypnr -exit -no_splash -threads $(THREADS) $(or $($(1)_script),flow/$(1).tcl) > $(OUT)/logs/$(1).log 2>&1 \
	    || { tail -30 $(OUT)/logs/$(1).log; exit 1; }
endef

# $(1): the ECO's folder, which holds a copy of the released database
define eco_route
	FLOW_OUT=$(1) ECO_NAME=$(ECO) ECO_PATCH=$(ECO_PATCH) ECO_SPARES=$(OUT)/spares.tsv \
	laypnr -exit -no_splash -threads $(THREADS) flow/eco_route.tcl > $(1)/logs/eco_route.log 2>&1 \
	    || { tail -30 $(1)/logs/eco_route.log; exit 1; }
endef

# $(1): an ECO's folder, $(2): the prefix of the nets that the ECO made
define eco_timing
	FLOW_OUT=$(1) ECO_NAME=$(ECO) ECO_NET_PREFIX=$(2) ECO_TIMING_REPORT=$(1)/reports/eco_timing.txt \
	ECO_SPARES_REPORT=$(1)/reports/eco_spares.txt \
	laypnr -exit -no_splash -threads $(THREADS) scripts/eco_timing.tcl > $(1)/logs/eco_timing.log 2>&1 \
	    || { tail -20 $(1)/logs/eco_timing.log; exit 1; }
	@cat $(1)/reports/eco_timing.txt $(1)/reports/eco_spares.txt
endef

# $(1): the corner of one timing view; every corner runs in a session of its own
define abstract
	FLOW_CORNER=$(1) laypnr -exit -no_splash -threads $(THREADS) flow/abstract.tcl > $(OUT)/logs/abstract_$(1).log 2>&1 \
	    || { tail -30 $(OUT)/logs/abstract_$(1).log; exit 1; }
endef

# checks

# $(1): a level's build folder, $(2): its netlist (.v) or parasitics (.spef) of the newest
# layout stage, with the stage's name in $(2).stage
define export_layout
	@stage=$$(python3 scripts/latest_stage.py $(1)) && mkdir -p $(1)/logs && \
	FLOW_OUT=$(1) EXPORT_STAGE=$$stage EXPORT_TARGET=$(2) laypnr -exit -no_splash -threads $(THREADS) scripts/export_layout.tcl \
	    > $(1)/logs/export$(suffix $(2)).log 2>&1 || { tail -20 $(1)/logs/export$(suffix $(2)).log; exit 1; } ; \
	echo $$stage > $(2).stage && echo "$(2): $$stage"
endef

# $(1): name of the check, $(2): the netlist that eqcheck proves against the RTL
define prove_equivalence
	THREADS=$(THREADS) tools/eqcheck.sh $(LEVEL) $(OUT) $(1) $(2) $(BLACKBOXES)
endef

# $(1): folder of the testbench that scripts/scan_shift.py wrote
define simulate_shift
	cd $(1) && poppy sim -f files.f --top scan_shift_tb -nospecify --threads $(THREADS) > sim.log 2>&1 \
	    || { tail -20 sim.log; exit 1; }
endef

# $(1): mode; the top with the slices' netlists and parasitics
define flat_timing
	FLAT_TOP=$(LEVEL) FLAT_MODE=$(1) FLAT_SDC=constraints/$(LEVEL).$(1).sdc FLAT_SUMMARY=$(CHECKS)/flat_$(1).txt \
	FLAT_NETLISTS="$(SLICE)/checks/layout.v $(CHECKS)/layout.v" FLAT_SPEF=$(CHECKS)/layout.spef \
	FLAT_SUB_SPEF="epc_slice $(SLICE)/checks/layout.spef" \
	FLAT_STAGES="$(LEVEL) $$(cat $(CHECKS)/layout.spef.stage) epc_slice $$(cat $(SLICE)/checks/layout.spef.stage)" \
	laypnr -exit -no_splash -threads $(THREADS) scripts/flat_timing.tcl > $(OUT)/logs/flat_$(1).log 2>&1 \
	    || { tail -20 $(OUT)/logs/flat_$(1).log; exit 1; }
endef

# $(1): the layout stage whose database the drop solve reads
define drop_solve
	@mkdir -p $(OUT)/logs $(OUT)/reports
	DROP_STAGE=$(1)$(if $(DROP_ROWS), DROP_ROWS=$(DROP_ROWS)) laypnr -exit -no_splash -threads $(THREADS) flow/drop_solve.tcl \
	    > $(OUT)/logs/drop_solve.log 2>&1 || { tail -30 $(OUT)/logs/drop_solve.log; exit 1; }
endef

# presence of every command and folder that the flow, the checks and CI use
.PHONY: check-tools
check-tools:
	@absent=""; \
	for command in signoff gatesyn laypnr poppy eqcheck openroad klayout verilator tclsh python3; do \
	    command -v $$command > /dev/null || absent="$$absent $$command"; \
	done; \
	for folder in "$(FLOW_HOME)/platforms/asap7" /opt/signoff; do \
	    [ -d "$$folder" ] || absent="$$absent $$folder"; \
	done; \
	if [ -n "$$absent" ]; then echo "missing:$$absent"; exit 1; fi; \
	echo "tools present"

# $(1): level, $(2): mode, $(3): corner, $(4): parasitics; the clock arrival of a finished level, for the hand-off
define clock_arrival
mkdir -p $(HANDOFF)/$(1)/clock && FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) FLOW_SLICE=build/epc_slice \
    FLOW_SDC=constraints/$(1).$(2).sdc FLOW_CORNER=$(3) ARRIVAL_SPEF=$(4) ARRIVAL_FILE=$(HANDOFF)/$(1)/clock/$(2)_$(3).txt \
    laypnr -exit -no_splash -threads $(THREADS) scripts/clock_arrival.tcl > $(HANDOFF)/$(1)/clock/$(2)_$(3).log 2>&1 \
    || { tail -20 $(HANDOFF)/$(1)/clock/$(2)_$(3).log; exit 1; }
endef
