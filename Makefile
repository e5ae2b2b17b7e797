LEVEL ?= epc_slice
THREADS ?= 4
CORNER ?= ss
OUT ?= build/$(LEVEL)
NETLIST ?= $(OUT)/synth.v
KIT := build/kit

SDC_FUNC := constraints/$(LEVEL).func.sdc
SDC_SHIFT := constraints/$(LEVEL).shift.sdc
SETTINGS := flow/$(LEVEL).tcl

ifeq ($(LEVEL),epc_top)
BLACKBOXES := epc_slice
endif

export FLOW_LEVEL := $(LEVEL)
export FLOW_OUT := $(OUT)
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC := $(SDC_FUNC)
export FLOW_CORNER := $(CORNER)

# tool commands
include tools/tools.mk

.PHONY: all kit synth cellcount floorplan place picture check vt-report model FORCE
all: place

# technology view
kit: $(KIT)/kit.tcl

$(KIT)/inputs: FORCE
	@python3 scripts/stage_inputs.py $@ scripts/techview.py flow/dont_use.txt kit=$(FLOW_HOME)/platforms/asap7

$(KIT)/kit.tcl: $(KIT)/inputs
	python3 scripts/techview.py --out $(KIT)

# synthesis
synth: $(OUT)/synth.v

$(OUT)/rtl_files.txt: FORCE
	@python3 scripts/rtl_files.py --top $(LEVEL) $(addprefix --blackbox ,$(BLACKBOXES)) -o $@

$(OUT)/synth.inputs: $(OUT)/rtl_files.txt $(KIT)/kit.tcl FORCE
	@python3 scripts/stage_inputs.py $@ @$(OUT)/rtl_files.txt $(SDC_FUNC) $(SYNTH_SCRIPT) $(KIT)/manifest.tsv $(KIT)/dont_use.txt blackboxes=$(BLACKBOXES)

$(OUT)/synth.v: $(OUT)/synth.inputs
	@mkdir -p $(OUT)/logs
	$(call synthesize,0)

# cell count per unit, from a synthesis that keeps the hierarchy
cellcount: $(OUT)/synth_hier.v
	python3 scripts/cell_count.py $(OUT)/synth_hier.v --top $(LEVEL)

$(OUT)/synth_hier.v: $(OUT)/synth.inputs
	@mkdir -p $(OUT)/logs
	$(call synthesize,1)

# layout stages, each from the database of the one before
LAYOUT_COMMON := flow/load.tcl $(SETTINGS) $(SDC_FUNC) $(KIT)/manifest.tsv
floorplan_inputs := $(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl
place_inputs := $(OUT)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl

define layout_stage
$(1): $(OUT)/$(1).odb

$(OUT)/$(1).inputs: $($(1)_inputs) $(KIT)/kit.tcl FORCE
	@python3 scripts/stage_inputs.py $$@ $($(1)_inputs) $(LAYOUT_COMMON) corner=$(CORNER)

$(OUT)/$(1).odb: $(OUT)/$(1).inputs
	@mkdir -p $(OUT)/logs $(OUT)/reports
	$$(call layout,$(1))
endef
$(foreach stage,floorplan place,$(eval $(call layout_stage,$(stage))))

# checks and pictures of the placed design
check: $(OUT)/place.odb
	openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

picture: $(OUT)/place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(OUT)/place.def PICTURE=$(OUT)/reports/place.png \
	    openroad -exit -no_splash -no_init scripts/picture.tcl

vt-report: $(OUT)/place.odb
	python3 scripts/vt_report.py $(OUT)/place.def

model:
	$(MAKE) -C model

FORCE:
