UNIT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(UNIT_DIR)/../..)
BUILD ?= $(ROOT)/build/unit
SEED ?= 1

BENCHES := datapath slice ingress merger ring

# bench top, file list (the slice's is relative to the project's root, the others to
# this folder), plusargs of each run and the line that a passing run prints
datapath_top := epc_datapath_tb
datapath_files := -F tb/unit/datapath.f
datapath_runs := default
datapath_pass := PASS

slice_top := epc_slice_tb
slice_files := -f tb/unit/epc_slice_tb.f
slice_runs := random latency concat_rate chain input_hold after age drain_rate reset
slice_pass := BENCH PASS

ingress_top := epc_ingress_tb
ingress_files := -F tb/unit/ingress.f
ingress_runs := default
ingress_pass := PASS

merger_top := epc_merger_tb
merger_files := -F tb/unit/merger.f
merger_runs := default
merger_pass := PASS

ring_top := epc_ring_unit_tb
ring_files := -F tb/unit/ring.f
ring_runs := default
ring_pass := [0-9]+ passed, 0 failed

.PHONY: all clean $(BENCHES)

all: $(BENCHES)

# sources of a bench: its file list and every file that the list names
sources = $(addprefix $(if $(filter -f,$(firstword $($(1)_files))),$(ROOT),$(UNIT_DIR))/,$(shell cat $(ROOT)/$(lastword $($(1)_files))))

# A run passes when the binary exits 0, prints its pass line and no line of a failure.
define bench_rules
$(1): $(foreach run,$($(1)_runs),$(BUILD)/$(1)/$(run).pass)

$(BUILD)/$(1)/V$($(1)_top): $(ROOT)/$(lastword $($(1)_files)) $(call sources,$(1))
	@mkdir -p $(BUILD)/$(1)
	cd $(ROOT) && verilator --cc --exe --main --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $($(1)_top) -Mdir $(BUILD)/$(1) $($(1)_files) > $(BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/build.log; echo "$(1): build failed"; exit 1; }
	+$(MAKE) -s -C $(BUILD)/$(1) -f V$($(1)_top).mk V$($(1)_top) >> $(BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/build.log; echo "$(1): build failed"; exit 1; }

$(BUILD)/$(1)/%.pass: $(BUILD)/$(1)/V$($(1)_top) FORCE
	@rm -f $$@
	@cd $(ROOT) && $$< +seed=$(SEED) $$(if $$(filter default,$$*),,+test=$$*) > $(BUILD)/$(1)/$$*.log 2>&1; \
	status=$$$$?; \
	if [ $$$$status -ne 0 ]; then reason="exit status $$$$status"; \
	elif grep -Eq '^(%Error|%Fatal|FAIL|ERROR|BENCH FAIL)' $(BUILD)/$(1)/$$*.log; then reason="failure reported"; \
	elif ! grep -Eqx '$($(1)_pass)' $(BUILD)/$(1)/$$*.log; then reason="no pass line"; \
	else reason=; fi; \
	if [ -n "$$$$reason" ]; then \
	  tail -15 $(BUILD)/$(1)/$$*.log; echo "FAIL $(1) $$*: $$$$reason, see $(BUILD)/$(1)/$$*.log"; exit 1; \
	fi; \
	grep -Eh '^- Verilator: \$$$$finish|walltime' $(BUILD)/$(1)/$$*.log | head -1 | sed 's/^- Verilator: /PASS $(1) $$*: /'; \
	touch $$@
endef
$(foreach bench,$(BENCHES),$(eval $(call bench_rules,$(bench))))

FORCE:

clean:
	rm -rf $(BUILD)
