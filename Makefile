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
.DEFAULT_GOAL := all

.PHONY: all kit synth cellcount floorplan place cts route finish picture check port-caps vt-report designs model FORCE
all: place

# technology view
kit: $(KIT)/kit.tcl

# the view script empties build/kit, so its stamp lies beside it
$(KIT).inputs: FORCE
	@python3 scripts/stage_inputs.py $@ scripts/techview.py flow/dont_use.txt kit=$(FLOW_HOME)/platforms/asap7

$(KIT)/kit.tcl: $(KIT).inputs
	python3 scripts/techview.py --out $(KIT)

# synthesis
synth: $(OUT)/synth.v

RTL_DIR ?= rtl
$(OUT)/rtl_files.txt: FORCE
	@python3 scripts/rtl_files.py --rtl $(RTL_DIR) --top $(LEVEL) $(addprefix --blackbox ,$(BLACKBOXES)) -o $@

$(OUT)/synth.inputs: $(OUT)/rtl_files.txt $(KIT)/kit.tcl FORCE
	@python3 scripts/stage_inputs.py $@ @$(OUT)/rtl_files.txt $(SDC_FUNC) $(SYNTH_SCRIPT) $(KIT)/manifest.tsv $(KIT)/dont_use.txt $(SYNTH_EXTRA_LIBS) blackboxes=$(BLACKBOXES)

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
# The slice's outline and pins are those of its released interface, on which the top's
# floorplan stands: its floorplan places the pins from it, and its views stop at any change.
INTERFACE := flow/epc_slice.interface.txt
floorplan_inputs := $(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl $(if $(filter epc_slice,$(LEVEL)),$(INTERFACE))
place_inputs := $(OUT)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl scripts/spare_sites.py
cts_inputs := $(OUT)/place.odb flow/cts.tcl
route_inputs := $(OUT)/cts.odb flow/route.tcl
finish_inputs := $(OUT)/route.odb flow/finish.tcl

# the top places the slice's abstract, times it by its views and has a floorplan of its own
ifeq ($(LEVEL),epc_top)
SLICE ?= build/epc_slice
SLICE_VIEWS := $(SLICE)/epc_slice.lef $(foreach corner,ss tt ff,$(SLICE)/epc_slice_$(corner).lib)
SYNTH_EXTRA_LIBS := $(SLICE)/epc_slice_ss.lib
LAYOUT_COMMON += $(SLICE_VIEWS)
floorplan_script := flow/top_floorplan.tcl
floorplan_inputs += flow/top_floorplan.tcl flow/epc_top.bumps.toml
export FLOW_SLICE := $(SLICE)

$(OUT)/synth.inputs: $(SLICE_VIEWS)

# the top's GDS takes in the slice's own, placed by the slice's LEF
GDS_BLOCKS := $(SLICE)/final.gds
GDS_LEFS := $(SLICE)/epc_slice.lef

# The slice's threads are named, because a command line's variables pass to this make
# too, and the slice's layout depends on its thread count: make signoff builds it with 8.
$(SLICE_VIEWS) &: FORCE
	$(MAKE) LEVEL=epc_slice OUT=$(SLICE) NETLIST=$(SLICE)/synth.v THREADS=8 abstract
endif

finish_database := final

define layout_stage
$(1): $(OUT)/$(or $($(1)_database),$(1)).odb

$(OUT)/$(1).inputs: $($(1)_inputs) $(KIT)/kit.tcl FORCE
	@python3 scripts/stage_inputs.py $$@ $($(1)_inputs) $(LAYOUT_COMMON) corner=$(CORNER)

$(OUT)/$(or $($(1)_database),$(1)).odb: $(OUT)/$(1).inputs
	@mkdir -p $(OUT)/logs $(OUT)/reports
	$$(call layout,$(1))
endef
$(foreach stage,floorplan place cts route finish,$(eval $(call layout_stage,$(stage))))

# abstract and timing views of a hardened level, from its newest layout database
ABSTRACT_FROM ?= $(lastword place $(foreach stage,cts route final,$(if $(wildcard $(OUT)/$(stage).odb),$(stage))))
export FLOW_ABSTRACT_FROM := $(ABSTRACT_FROM)

.PHONY: abstract
abstract: $(OUT)/$(LEVEL).lef $(foreach corner,ss tt ff,$(OUT)/$(LEVEL)_$(corner).lib)
ifeq ($(LEVEL),epc_slice)
	python3 scripts/lef_pins.py compare $(OUT)/$(LEVEL).lef $(INTERFACE)
endif

.PRECIOUS: $(OUT)/abstract_%.inputs
$(OUT)/abstract_%.inputs: $(OUT)/$(ABSTRACT_FROM).odb $(KIT)/kit.tcl FORCE
	@python3 scripts/stage_inputs.py $@ $(OUT)/$(ABSTRACT_FROM).odb flow/abstract.tcl $(LAYOUT_COMMON) corner=$*

$(OUT)/$(LEVEL)_%.lib: $(OUT)/abstract_%.inputs
	@mkdir -p $(OUT)/logs
	$(call abstract,$*)

# the slow corner's session writes the LEF too
$(OUT)/$(LEVEL).lef: $(OUT)/$(LEVEL)_ss.lib

# one GDS of the finished layout with the cells' own layouts
finish: $(OUT)/final.gds

# The GDS reads the kit's LEFs, the technology LEF first, and the blocks' LEFs, never the
# views that a hardened level writes beside its own DEF.
GDS_KIT_LEFS = $(KIT)/lef/asap7_tech.lef $(filter-out $(KIT)/lef/asap7_tech.lef,$(wildcard $(KIT)/lef/*.lef))

# $(1): the folder of final.def
define stream_gds
	klayout -zz -r scripts/def2gds.py -rd def=$(1)/final.def -rd gds=$(1)/final.gds -rd tech=$(KIT)/klayout/asap7.lyt \
	    -rd lefs="$(GDS_KIT_LEFS) $(GDS_LEFS)" -rd cells="$(wildcard $(KIT)/gds/*.gds)" -rd blocks="$(GDS_BLOCKS)" \
	    > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
endef

$(OUT)/final.gds: $(OUT)/final.odb scripts/def2gds.py $(GDS_BLOCKS)
	$(call stream_gds,$(OUT))

# Metal-only ECO on the released layout of a level. The patch eco/LEVEL/NAME.tcl edits a
# copy of the released database in build/LEVEL/eco/NAME, with the spare map, and only the
# nets that it touches are routed again; no cell moves. The released layout must be the
# one whose figures eco/released.sha256 holds.
ECO ?= trial
ECO_OUT := $(OUT)/eco/$(ECO)
ECO_PATCH ?= eco/$(LEVEL)/$(ECO).tcl
ECO_RELEASED ?= eco/released.sha256

.PHONY: eco
eco: $(ECO_OUT)/final.gds

# a functional patch picks its spares as the spare check reads them
ECO_PICK_ARGS = --map $(OUT)/spares.tsv --final $(OUT)/final.def $(addprefix --lef ,$(CHECK_LEFS)) --bound $(SPARE_BOUND) \
    $(addprefix --demand ,$(SPARE_DEMANDS)) $(addprefix --near ,$(SPARE_DOMAINS)) --eco $(ECO)
export ECO_PICK = $(ECO_PICK_ARGS)

$(ECO_OUT)/eco.inputs: $(OUT)/final.gds $(OUT)/final.odb $(OUT)/final.v $(OUT)/spares.tsv $(ECO_PATCH) flow/eco_route.tcl \
    eco/spares.tcl scripts/eco_pick.py scripts/spare_check.py $(ECO_RELEASED) $(LAYOUT_COMMON) $(KIT)/kit.tcl FORCE
	@python3 scripts/stage_inputs.py $@ $(filter-out FORCE $(KIT)/kit.tcl,$^) corner=$(CORNER)

$(ECO_OUT)/final.odb: $(ECO_OUT)/eco.inputs
	@for file in $(OUT)/final.gds $(OUT)/final.v; do \
	    awk -v file=$$file '$$2 == file { found = 1 } END { exit !found }' $(ECO_RELEASED) \
	        || { echo "eco: $(ECO_RELEASED) holds no figure for $$file"; exit 1; }; \
	done
	@awk -v gds=$(OUT)/final.gds -v netlist=$(OUT)/final.v '$$2 == gds || $$2 == netlist' $(ECO_RELEASED) \
	    | sha256sum --check --strict || { echo "eco: $(OUT) is not the released layout of $(ECO_RELEASED)"; exit 1; }
	@rm -rf $(ECO_OUT)/logs $(ECO_OUT)/reports $(ECO_OUT)/final.* $(ECO_OUT)/spares.tsv $(ECO_OUT)/registers.tsv
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	cp $(OUT)/final.odb $(ECO_OUT)/released.odb
	$(call eco_route,$(ECO_OUT))

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb scripts/def2gds.py $(GDS_BLOCKS)
	$(call stream_gds,$(ECO_OUT))

# slack of the ECO's paths at both corners and the masks that it changed
.PHONY: eco-report
eco-report:
	$(call eco_timing,$(ECO_OUT),eco_$(ECO)_)
	python3 scripts/gds_diff.py layers $(OUT)/final.gds $(ECO_OUT)/final.gds --map $(KIT)/klayout/layers.map \
	    --report $(ECO_OUT)/reports/eco_layers.txt

# floorplan rules on an ECO's DEF
.PHONY: eco-floorplan
eco-floorplan:
	FLOW_OUT=$(ECO_OUT) CHECK_DEF=$(ECO_OUT)/final.def openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# checks and pictures of the placed design
check: $(OUT)/place.odb
	openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# the top reads the slice's LEF, and is drawn at 0.18 um a pixel so that its cells show
PICTURE_STAGE ?= place
picture: $(OUT)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(OUT)/$(PICTURE_STAGE).def PICTURE=$(OUT)/reports/$(PICTURE_STAGE).png \
	    $(if $(filter epc_top,$(LEVEL)),PICTURE_LEFS=$(SLICE)/epc_slice.lef PICTURE_RESOLUTION=0.18) \
	    openroad -exit -no_splash -no_init scripts/picture.tcl

# global-route congestion map of the placed design
.PHONY: congestion
congestion: $(OUT)/place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(OUT)/place.def PICTURE=$(OUT)/reports/congestion.png PICTURE_RESOLUTION=0.5 \
	    CONGESTION_REPORT=$(OUT)/reports/congestion.rpt FLOW_SETTINGS=$(SETTINGS) \
	    $(if $(filter epc_top,$(LEVEL)),PICTURE_LEFS=$(SLICE)/epc_slice.lef) \
	    openroad -exit -no_splash -no_init scripts/congestion.tcl > $(OUT)/logs/congestion.log 2>&1 \
	    || { tail -20 $(OUT)/logs/congestion.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(OUT)/logs/congestion.log

# load on the clock, reset and scan-enable pins, for the integration notes
port-caps:
	FLOW_LEVEL=$(LEVEL) FLOW_OUT=$(OUT) PORT_CAPS_SPEF=$(or $(SIGNOFF_OUT),build/signoff)/$(LEVEL)/parasitics/SS.spef \
	    openroad -exit -no_splash -no_init scripts/port_caps.tcl 2>&1 | sed -n '/^== /,$$p' > $(OUT)/reports/port_caps.txt
	@grep -q "Total capacitance" $(OUT)/reports/port_caps.txt || { echo "port-caps: no figure in $(OUT)/reports/port_caps.txt"; exit 1; }
	@grep -A4 "^== " $(OUT)/reports/port_caps.txt | grep -E "^== |Pin cap|Wire cap"

vt-report: $(OUT)/place.odb
	python3 scripts/vt_report.py $(OUT)/place.def

# the project's own checks, on the synthesized netlist and the newest layout stage
CHECKS := $(OUT)/checks
CHECK_LEFS = $(wildcard $(KIT)/lef/*.lef) $(if $(filter epc_top,$(LEVEL)),$(SLICE)/epc_slice.lef)
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: equivalence equivalence-synth equivalence-layout scan-shift hold-share flat-timing
equivalence: equivalence-synth equivalence-layout

equivalence-synth: $(OUT)/rtl_files.txt
	$(call prove_equivalence,synth,$(OUT)/synth.v)

equivalence-layout: $(OUT)/rtl_files.txt
	$(call export_layout,$(OUT),$(CHECKS)/layout.v)
	$(call prove_equivalence,layout,$(CHECKS)/layout.v)

scan-shift:
	$(call export_layout,$(OUT),$(CHECKS)/layout.v)
ifeq ($(LEVEL),epc_top)
	$(call export_layout,$(SLICE),$(SLICE)/checks/layout.v)
endif
	python3 scripts/scan_shift.py prepare --level $(LEVEL) --netlist $(CHECKS)/layout.v \
	    $(if $(filter epc_top,$(LEVEL)),--sub-netlist $(SLICE)/checks/layout.v) \
	    $(addprefix --lef ,$(CHECK_LEFS)) --cell-models $(CELL_MODELS) --out $(CHECKS)/scan_shift
	$(call simulate_shift,$(CHECKS)/scan_shift)
	python3 scripts/scan_shift.py check --out $(CHECKS)/scan_shift --log $(CHECKS)/scan_shift/sim.log

hold-share:
	python3 scripts/hold_share.py $(OUT) $(addprefix --lef ,$(CHECK_LEFS))

# spare cells of a finished level against the place stage's spare map; an ECO's run
# passes its own map and layout
SPARE_MAP ?= $(OUT)/spares.tsv
SPARE_FINAL ?= $(OUT)/final.def
SPARE_ENDS ?= $(OUT)/reports/final_ends_100.txt
SPARE_REPORT ?= $(OUT)/reports/spare_check.txt
ifeq ($(LEVEL),epc_top)
SPARE_BOUND := 30
SPARE_DEMANDS := 'port:2:u_rx\#.*' 'egress:2:u_merger.gen_egress[\#].*' 'crossbar:1:u_xbar.gen_out[\#].*'
SPARE_DOMAINS := 'clk_ring:u_ring_node.*' 'clk_ring:u_ring_rst_sync.*' 'clk_ring:u_ring_cdc.held_*' \
    'clk_ring:u_ring_cdc.done_*' 'clk_ring:u_ring_cdc.ring_*' 'clk_ring:u_ring_cdc.u_ack_sync.*' \
    'clk_ring:u_ring_cdc.u_core_ready_sync.*'
else
SPARE_BOUND := 20
SPARE_CONTEXT := u_match.g_context[\#].*,u_match.ctx_valid[\#]*,u_match.ctx_released[\#]*,u_match.ctx_closed[\#]*,$\
    u_match.ctx_aged[\#]*,u_match.ctx_written[\#/8]*,u_match.ctx_remaining[\#/8]*,u_match.ctx_age[\#/8]*,$\
    u_match.ctx_outstanding[\#/5]*
SPARE_DEMANDS := 'context:1:$(SPARE_CONTEXT)' 'lane:2:u_accum.g_lane[\#].*'
SPARE_DOMAINS :=
endif

.PHONY: spare-check
spare-check:
	python3 scripts/spare_check.py --level $(LEVEL) --map $(SPARE_MAP) --start $(OUT)/place.def --final $(SPARE_FINAL) \
	    $(addprefix --lef ,$(CHECK_LEFS)) --bound $(SPARE_BOUND) $(addprefix --demand ,$(SPARE_DEMANDS)) \
	    $(addprefix --near ,$(SPARE_DOMAINS)) --ends $(SPARE_ENDS) --report $(SPARE_REPORT)

# the top with the four slices' own netlists and parasitics
flat-timing:
ifneq ($(LEVEL),epc_top)
	@echo "flat timing reads the top: make flat-timing LEVEL=epc_top"; exit 1
endif
	$(call export_layout,$(OUT),$(CHECKS)/layout.v)
	$(call export_layout,$(OUT),$(CHECKS)/layout.spef)
	$(call export_layout,$(SLICE),$(SLICE)/checks/layout.v)
	$(call export_layout,$(SLICE),$(SLICE)/checks/layout.spef)
	$(call flat_timing,func)
	$(call flat_timing,shift)
	python3 scripts/flat_timing.py $(CHECKS)/flat_func.txt $(CHECKS)/flat_shift.txt

# static drop of the top for each height of the bump array, on a layout stage's database;
# it chose the array's offset in flow/epc_top.bumps.toml
DROP_STAGE ?= place
.PHONY: drop-solve
drop-solve:
ifneq ($(LEVEL),epc_top)
	@echo "the drop solve reads the top: make drop-solve LEVEL=epc_top"; exit 1
endif
	$(call drop_solve,$(DROP_STAGE))
	@sed -n '/^ *offset_um/,$$p' $(OUT)/reports/drop_solve.txt

# the flow's gate on the newest layout stage, against tb/pending
.PHONY: gate
gate:
	python3 scripts/flow_gate.py --level $(LEVEL) --out $(OUT) --threads $(THREADS)

# the landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# every unit bench to its pass line; UNIT_JOBS bounds the compile jobs and runs of all of them
UNIT_JOBS ?= $(THREADS)
.PHONY: unit
unit:
	$(MAKE) -k -C tb/unit -j $(UNIT_JOBS) all

# every level to GDS, each signed off whole, and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh $(if $(filter 1,$(RELEASE)),--release)

# views of the finished levels for chip integration, with a manifest; the parasitics are
# those that the levels' sign-off runs extracted and timed
HANDOFF := build/handoff
SIGNOFF_OUT ?= build/signoff
.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	for level in epc_slice epc_top; do for mode in func shift; do for corner in ss tt ff; do \
	    $(call clock_arrival,$${level},$${mode},$${corner},$(SIGNOFF_OUT)/$${level}/parasitics/$$(echo $${corner} | tr a-z A-Z).spef) || exit 1; \
	done; done; done
	$(MAKE) LEVEL=epc_top THREADS=$(THREADS) abstract
	python3 scripts/handoff.py --out $(HANDOFF) --signoff $(SIGNOFF_OUT)

designs:
	python3 scripts/design_json.py $(LEVEL)

model:
	$(MAKE) -C model

FORCE:
