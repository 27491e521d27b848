# Malchow-EVM implementation flow
#
# Each stage writes build/LEVEL/<n>_<stage>.* and is rerun only when the content of one
# of its inputs changes: every stage depends on a stamp that holds the checksums of its
# inputs and is rewritten only when they differ.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

BUILD := build
OPENROAD := openroad -exit -no_init -threads 4
YOSYS := yosys

SLICE := $(BUILD)/evm_slice
TOP := $(BUILD)/evm_top

LIB_TCL := flow/lib/kit.tcl flow/lib/flow.tcl
PACKAGE := rtl/evm_pkg.sv
SLICE_VIEWS := $(SLICE)/evm_slice.lef $(foreach corner,ss ff tt,$(SLICE)/evm_slice_$(corner).lib)

.PHONY: all slice top synth floorplan global_place place cts route final gds abstract handoff ci \
  check_floorplan test signoff signoff_slice signoff_top pictures clean FORCE

all: slice top abstract

slice: $(SLICE)/6_final.gds abstract
top: $(TOP)/6_final.gds
synth: $(SLICE)/1_synth.v $(TOP)/1_synth.v
floorplan: $(SLICE)/2_floorplan.odb $(TOP)/2_floorplan.odb
global_place: $(SLICE)/3_1_global.odb $(TOP)/3_1_global.odb
place: $(SLICE)/3_place.odb $(TOP)/3_place.odb
cts: $(SLICE)/4_cts.odb $(TOP)/4_cts.odb
route: $(SLICE)/5_route.odb $(TOP)/5_route.odb
final: $(SLICE)/6_final.odb $(TOP)/6_final.odb
gds: $(SLICE)/6_final.gds $(TOP)/6_final.gds

# stamps
# $(call stamp) writes the checksums of the prerequisites and keeps the old file when
# nothing changed, so its time moves only with the inputs' content.
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,LEVEL,STAGE,command) keeps the log and the run time of a stage
define run
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	BLOCK=$(1) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/times.txt
endef

rtl_sources = $(shell cat flow/$(1)/sources.f)

# The banks' LEF is a run-time copy that opens their pin edge to the router.
KIT := $(FLOW_HOME)/platforms/asap7
BANK_LEF := $(BUILD)/views/fakeram7_2048x39.lef

$(BANK_LEF): flow/views/bank_lef.tcl $(KIT)/lef/fakeram7_2048x39.lef
	tclsh flow/views/bank_lef.tcl $(KIT)/lef/fakeram7_2048x39.lef $@

# synthesis
$(BUILD)/%/stamps/1_synth: flow/lib/synth.tcl flow/lib/kit.tcl flow/%/setup.tcl flow/%/sources.f \
    $$(call rtl_sources,$$*) FORCE
	$(stamp)

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/1_synth
	$(call run,$*,1_synth,$(YOSYS) -c flow/lib/synth.tcl)

# floorplan
$(SLICE)/stamps/2_floorplan: flow/evm_slice/floorplan.tcl flow/evm_slice/setup.tcl \
    $(LIB_TCL) flow/lib/scan.tcl flow/lib/pins.tcl $(SLICE)/1_synth.v FORCE
	$(stamp)

$(TOP)/stamps/2_floorplan: flow/evm_top/floorplan.tcl flow/evm_top/setup.tcl flow/evm_top/bumps.toml \
    $(LIB_TCL) flow/lib/scan.tcl flow/lib/pins.tcl $(TOP)/1_synth.v $(SLICE_VIEWS) $(BANK_LEF) FORCE
	$(stamp)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/2_floorplan
	$(call run,$*,2_floorplan,$(OPENROAD) flow/$*/floorplan.tcl)

# global placement and scan stitching
$(BUILD)/%/stamps/3_1_global: flow/lib/global_place.tcl flow/lib/scan.tcl flow/%/setup.tcl \
    $(LIB_TCL) constraints/%.flow.sdc $(PACKAGE) $(BUILD)/%/2_floorplan.odb FORCE
	$(stamp)

$(BUILD)/%/3_1_global.odb: $(BUILD)/%/stamps/3_1_global
	$(call run,$*,3_1_global,$(OPENROAD) flow/lib/global_place.tcl)

# The top is placed and timed with the slice's views.
$(TOP)/stamps/3_1_global $(TOP)/stamps/3_place $(TOP)/stamps/4_cts $(TOP)/stamps/4_modes: $(SLICE_VIEWS)

# repair, detailed placement and the placed timing report
$(BUILD)/%/stamps/3_place: flow/lib/place.tcl flow/%/setup.tcl $(LIB_TCL) \
    constraints/%.flow.sdc $(BUILD)/%/3_1_global.odb FORCE
	$(stamp)

$(BUILD)/%/3_place.odb: $(BUILD)/%/stamps/3_place
	$(call run,$*,3_place,$(OPENROAD) flow/lib/place.tcl)

# clock tree and repair after it
$(BUILD)/%/stamps/4_cts: flow/%/clock.tcl flow/%/setup.tcl $(LIB_TCL) constraints/%.flow.sdc \
    $(BUILD)/%/3_place.odb FORCE
	$(stamp)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/stamps/4_cts
	$(call run,$*,4_cts,$(OPENROAD) flow/$*/clock.tcl)

# hold in the test modes, each with its own SDC, then setup and hold again on the flow's
MODE_SDC = constraints/$(1).flow.sdc constraints/$(1).shift.sdc constraints/$(1).capture.sdc \
  constraints/$(1).func.sdc $(PACKAGE)

$(BUILD)/%/stamps/4_modes: flow/lib/modes.tcl flow/%/setup.tcl $(LIB_TCL) $$(call MODE_SDC,$$*) \
    $(BUILD)/%/4_cts.odb FORCE
	$(stamp)

$(BUILD)/%/4_modes.odb: $(BUILD)/%/stamps/4_modes
	$(call run,$*,4_modes_shift,MODE=shift FROM=4_cts TO=4_modes_shift $(OPENROAD) flow/lib/modes.tcl)
	$(call run,$*,4_modes_capture,MODE=capture FROM=4_modes_shift TO=4_modes_capture $(OPENROAD) flow/lib/modes.tcl)
	$(call run,$*,4_modes,MODE=flow FROM=4_modes_capture TO=4_modes $(OPENROAD) flow/lib/modes.tcl)

# global and detailed route
$(BUILD)/%/stamps/5_route: flow/lib/route.tcl flow/%/setup.tcl $(LIB_TCL) constraints/%.flow.sdc \
    $(BUILD)/%/4_modes.odb FORCE
	$(stamp)

$(BUILD)/%/5_route.odb: $(BUILD)/%/stamps/5_route
	$(call run,$*,5_route,$(OPENROAD) flow/lib/route.tcl)

# ECO on the routed database: hold in each test mode, then slew, hold and setup in func,
# each on the wires as routed
# The top first trims its clock latencies as routed (flow/evm_top/clock_eco.tcl), and
# ends with three setup sessions on the wires that the func session patched, func,
# capture and func again, which only resize and swap cells: the func session's slew repair
# put a BUFx2 on the core reset's tree, whose routed net cost 49 ps of setup that its
# estimate did not show, and the capture path through the reset bypass runs on that tree
# too. The first one repairs slew again on the routed wires, since some of the func
# session's new nets came out of the router over the slices' input limit. The last one
# swaps no pins and keeps the wires of cells that only change threshold, so that what it
# repairs is judged on routed wires.
ECO_START_evm_slice := 5_route
ECO_START_evm_top := 5_eco_clock
ECO_SETUP_evm_top := 1

$(TOP)/stamps/5_eco_clock: flow/evm_top/clock_eco.tcl flow/lib/clock.tcl flow/lib/eco.tcl flow/lib/extract.tcl \
    flow/evm_top/setup.tcl $(LIB_TCL) $(call MODE_SDC,evm_top) $(SLICE_VIEWS) $(TOP)/5_route.odb FORCE
	$(stamp)

$(TOP)/5_eco_clock.odb: $(TOP)/stamps/5_eco_clock
	$(call run,evm_top,5_extract_route,STAGE=5_route $(OPENROAD) flow/lib/extract.tcl)
	$(call run,evm_top,5_eco_clock,MODE=clock FROM=5_route TO=5_eco_clock $(OPENROAD) flow/lib/eco.tcl)

$(BUILD)/%/stamps/5_eco: flow/lib/eco.tcl flow/lib/extract.tcl flow/%/setup.tcl $(LIB_TCL) $$(call MODE_SDC,$$*) \
    $(BUILD)/%/$$(ECO_START_$$*).odb FORCE
	$(stamp)

$(BUILD)/%/5_eco.odb: $(BUILD)/%/stamps/5_eco
	$(call run,$*,5_extract_start,STAGE=$(ECO_START_$*) $(OPENROAD) flow/lib/extract.tcl)
	$(call run,$*,5_eco_shift,MODE=shift FROM=$(ECO_START_$*) TO=5_eco_shift $(OPENROAD) flow/lib/eco.tcl)
	$(call run,$*,5_extract_shift,STAGE=5_eco_shift $(OPENROAD) flow/lib/extract.tcl)
	$(call run,$*,5_eco_capture,MODE=capture FROM=5_eco_shift TO=5_eco_capture $(OPENROAD) flow/lib/eco.tcl)
	$(call run,$*,5_extract_capture,STAGE=5_eco_capture $(OPENROAD) flow/lib/extract.tcl)
	$(call run,$*,5_eco,MODE=func FROM=5_eco_capture TO=5_eco $(OPENROAD) flow/lib/eco.tcl)
	$(if $(ECO_SETUP_$*),$(call run,$*,5_extract_func,STAGE=5_eco $(OPENROAD) flow/lib/extract.tcl))
	$(if $(ECO_SETUP_$*),$(call run,$*,5_eco_setup,MODE=setup FROM=5_eco TO=5_eco $(OPENROAD) flow/lib/eco.tcl))
	$(if $(ECO_SETUP_$*),$(call run,$*,5_extract_setup,STAGE=5_eco $(OPENROAD) flow/lib/extract.tcl))
	$(if $(ECO_SETUP_$*),$(call run,$*,5_eco_setup_capture,MODE=setup_capture FROM=5_eco TO=5_eco $(OPENROAD) flow/lib/eco.tcl))
	$(if $(ECO_SETUP_$*),$(call run,$*,5_extract_setup_capture,STAGE=5_eco $(OPENROAD) flow/lib/extract.tcl))
	$(if $(ECO_SETUP_$*),$(call run,$*,5_eco_setup_last,MODE=setup_last FROM=5_eco TO=5_eco $(OPENROAD) flow/lib/eco.tcl))

# final database, DEF, netlist and parasitics
$(BUILD)/%/stamps/6_final: flow/lib/final.tcl flow/%/setup.tcl $(LIB_TCL) constraints/%.flow.sdc \
    $(BUILD)/%/5_eco.odb FORCE
	$(stamp)

$(BUILD)/%/6_final.odb: $(BUILD)/%/stamps/6_final
	$(call run,$*,6_final,$(OPENROAD) flow/lib/final.tcl)

$(TOP)/stamps/5_route $(TOP)/stamps/5_eco $(TOP)/stamps/6_final: $(SLICE_VIEWS)

# GDS
# The DEF is streamed with the kit's cell layouts, and the top takes the slice's own GDS.
# The fakeram macros have no layout in the kit, so their cells stay empty.
CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_evm_slice := $(KIT)/lef/fakeram_256x64.lef
GDS_LEFS_evm_top := $(BANK_LEF) $(SLICE)/evm_slice.lef
GDS_MERGE_evm_slice :=
GDS_MERGE_evm_top := $(SLICE)/6_final.gds
# The top's own vias are renamed in the DEF that it streams from, since the slice's GDS
# defines cells of the same names.
GDS_DEF_evm_slice := $(SLICE)/6_final.def
GDS_DEF_evm_top := $(TOP)/6_final_stream.def
GDS_STREAM_evm_slice :=
GDS_STREAM_evm_top := $(GDS_DEF_evm_top)

$(TOP)/6_final_stream.def: $(TOP)/6_final.odb flow/views/def_vias.tcl
	tclsh flow/views/def_vias.tcl $(TOP)/6_final.def $@ evm_top_

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb $$(GDS_STREAM_$$*) $$(GDS_MERGE_$$*) $$(GDS_LEFS_$$*)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(BUILD)/$*/klayout.lyt --reference-dir $(BUILD)/$* \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(GDS_LEFS_$*)
	$(call run,$*,6_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(or $(GDS_NAME_$*),$*) \
	  -rd in_def=$(GDS_DEF_$*) -rd in_files='$(CELL_GDS) $(GDS_MERGE_$*)' \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/$*/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

# abstract views of each level: LEF and one Liberty model per corner
# The slice's views feed the top, and both levels' views are part of the hand-off.
TOP_VIEWS := $(TOP)/evm_top.lef $(foreach corner,ss ff tt,$(TOP)/evm_top_$(corner).lib)
abstract: $(SLICE_VIEWS)

$(BUILD)/%/stamps/abstract: flow/lib/abstract.tcl flow/%/setup.tcl $(LIB_TCL) \
    constraints/%.model.sdc $(BUILD)/%/6_final.odb FORCE
	$(stamp)

$(SLICE)/evm_slice.lef: $(SLICE)/stamps/abstract
	$(call run,evm_slice,abstract_lef,VIEW=lef $(OPENROAD) flow/lib/abstract.tcl)

$(SLICE)/evm_slice_%.lib: $(SLICE)/stamps/abstract
	$(call run,evm_slice,abstract_$*,VIEW=$* $(OPENROAD) flow/lib/abstract.tcl)

$(TOP)/evm_top.lef: $(TOP)/stamps/abstract
	$(call run,evm_top,abstract_lef,VIEW=lef $(OPENROAD) flow/lib/abstract.tcl)

$(TOP)/evm_top_%.lib: $(TOP)/stamps/abstract
	$(call run,evm_top,abstract_$*,VIEW=$* $(OPENROAD) flow/lib/abstract.tcl)

# ECO 1 on release 1.1's routed top
# The patch changes RTL and bench in a copy under build/eco1, and the locked synthesis
# script maps the patched RTL there. The ECO stage copies the changed cones from that
# netlist into the released top's routed database, which stays as make builds it.
ECO1 := $(BUILD)/eco1
ECO1_TOP := $(BUILD)/evm_top_eco1
ECO1_PATCH := eco/eco1_runt_reset.patch
ECO1_NETLIST := $(ECO1)/build/evm_top/1_synth.v

.PHONY: eco1_copy eco1 eco1_runt signoff_release_top signoff_eco1

eco1_copy: $(ECO1)/copied
eco1: $(ECO1_TOP)/6_final.gds

$(ECO1)/stamps/copy: $(ECO1_PATCH) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard flow/*/*.tcl) \
    $(wildcard flow/*/*.f) FORCE
	$(stamp)

$(ECO1)/copied: $(ECO1)/stamps/copy
	rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/flow
	cp -r rtl tb flow $(ECO1)/
	patch -s -d $(ECO1) -p1 < $(ECO1_PATCH)
	touch $@

$(ECO1_NETLIST): $(ECO1)/copied
	@mkdir -p $(ECO1)/logs
	@echo "[eco1] 1_synth"
	cd $(ECO1) && BLOCK=evm_top $(YOSYS) -c flow/lib/synth.tcl > logs/1_synth.log 2>&1 \
	  || { tail -20 logs/1_synth.log; exit 1; }

$(ECO1_TOP)/stamps/6_final: flow/evm_top_eco1/eco1.tcl flow/evm_top_eco1/setup.tcl flow/evm_top/setup.tcl \
    flow/lib/extract.tcl $(LIB_TCL) constraints/evm_top.func.sdc $(ECO1_NETLIST) $(TOP)/6_final.odb \
    $(SLICE_VIEWS) FORCE
	$(stamp)

$(ECO1_TOP)/6_final.odb: $(ECO1_TOP)/stamps/6_final
	$(call run,evm_top_eco1,eco1,$(OPENROAD) flow/evm_top_eco1/eco1.tcl)
	$(call run,evm_top_eco1,6_extract,STAGE=6_final $(OPENROAD) flow/lib/extract.tcl)

$(ECO1_TOP)/6_final_stream.def: $(ECO1_TOP)/6_final.odb flow/views/def_vias.tcl
	tclsh flow/views/def_vias.tcl $(ECO1_TOP)/6_final.def $@ evm_top_

GDS_LEFS_evm_top_eco1 := $(GDS_LEFS_evm_top)
GDS_MERGE_evm_top_eco1 := $(GDS_MERGE_evm_top)
GDS_DEF_evm_top_eco1 := $(ECO1_TOP)/6_final_stream.def
GDS_STREAM_evm_top_eco1 := $(GDS_DEF_evm_top_eco1)
GDS_NAME_evm_top_eco1 := evm_top

# views of the top after ECO 1, written from its own database and parasitics
ECO1_VIEWS := $(ECO1_TOP)/evm_top.lef $(foreach corner,ss ff tt,$(ECO1_TOP)/evm_top_$(corner).lib)

$(ECO1_TOP)/stamps/abstract: flow/lib/abstract.tcl flow/evm_top_eco1/setup.tcl flow/evm_top/setup.tcl \
    $(LIB_TCL) constraints/evm_top.model.sdc $(ECO1_TOP)/6_final.odb FORCE
	$(stamp)

$(ECO1_TOP)/evm_top.lef: $(ECO1_TOP)/stamps/abstract
	$(call run,evm_top_eco1,abstract_lef,VIEW=lef $(OPENROAD) flow/lib/abstract.tcl)

$(ECO1_TOP)/evm_top_%.lib: $(ECO1_TOP)/stamps/abstract
	$(call run,evm_top_eco1,abstract_$*,VIEW=$* $(OPENROAD) flow/lib/abstract.tcl)

# ECO 2 on release 1.2's top
# The top after ECO 1 closes its ports through the clear pins of the core reset's last
# hold stage. ECO 2 changes no logic: flow/evm_top_eco2/eco2.tcl repairs the drive and
# placement of that path on the routed database, with the clear arcs timed.
ECO2_TOP := $(BUILD)/evm_top_eco2

.PHONY: eco2 reset_arcs_round

eco2: $(ECO2_TOP)/6_final.gds

$(ECO2_TOP)/stamps/6_final: flow/evm_top_eco2/eco2.tcl flow/evm_top_eco2/setup.tcl flow/evm_top/setup.tcl \
    flow/lib/extract.tcl $(LIB_TCL) constraints/evm_top.func.sdc $(ECO1_TOP)/6_final.odb \
    $(SLICE_VIEWS) FORCE
	$(stamp)

$(ECO2_TOP)/6_final.odb: $(ECO2_TOP)/stamps/6_final
	$(call run,evm_top_eco2,eco2,$(OPENROAD) flow/evm_top_eco2/eco2.tcl)
	$(call run,evm_top_eco2,6_extract,STAGE=6_final $(OPENROAD) flow/lib/extract.tcl)

$(ECO2_TOP)/6_final_stream.def: $(ECO2_TOP)/6_final.odb flow/views/def_vias.tcl
	tclsh flow/views/def_vias.tcl $(ECO2_TOP)/6_final.def $@ evm_top_

GDS_LEFS_evm_top_eco2 := $(GDS_LEFS_evm_top)
GDS_MERGE_evm_top_eco2 := $(GDS_MERGE_evm_top)
GDS_DEF_evm_top_eco2 := $(ECO2_TOP)/6_final_stream.def
GDS_STREAM_evm_top_eco2 := $(GDS_DEF_evm_top_eco2)
GDS_NAME_evm_top_eco2 := evm_top

# views of the top after ECO 2, written from its own database and parasitics
ECO2_VIEWS := $(ECO2_TOP)/evm_top.lef $(foreach corner,ss ff tt,$(ECO2_TOP)/evm_top_$(corner).lib)

$(ECO2_TOP)/stamps/abstract: flow/lib/abstract.tcl flow/evm_top_eco2/setup.tcl flow/evm_top/setup.tcl \
    $(LIB_TCL) constraints/evm_top.model.sdc $(ECO2_TOP)/6_final.odb FORCE
	$(stamp)

$(ECO2_TOP)/evm_top.lef: $(ECO2_TOP)/stamps/abstract
	$(call run,evm_top_eco2,abstract_lef,VIEW=lef $(OPENROAD) flow/lib/abstract.tcl)

$(ECO2_TOP)/evm_top_%.lib: $(ECO2_TOP)/stamps/abstract
	$(call run,evm_top_eco2,abstract_$*,VIEW=$* $(OPENROAD) flow/lib/abstract.tcl)

# hand-off views: GDS, LEF, Liberty, netlist, SPEF and the SDC of each mode
# Since release 1.3 the top in the hand-off is the one after ECO 2, under the name evm_top.
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP := $(ECO2_TOP)

handoff: $(SLICE)/6_final.gds $(HANDOFF_TOP)/6_final.gds $(SLICE_VIEWS) $(ECO2_VIEWS)
	@for pair in evm_slice:$(SLICE) evm_top:$(HANDOFF_TOP); do \
	  level=$${pair%%:*}; folder=$${pair#*:}; \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $$folder/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $$folder/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $$folder/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp $$folder/$$level.lef $$folder/$${level}_*.lib $(HANDOFF)/$$level/; \
	done
	rm -f $(HANDOFF)/*/*.func.sdc $(HANDOFF)/*/*.capture.sdc $(HANDOFF)/*/*.shift.sdc
	scripts/resolve_sdc --build $(BUILD) --top $(HANDOFF_TOP) --out $(HANDOFF)
	scripts/chain_table $(HANDOFF)/evm_top/evm_top.v $(HANDOFF)/evm_slice/evm_slice.v --csv $(HANDOFF)
	@ls -l $(HANDOFF)/*

# whole sign-off of the slice and of the top after ECO 2 from a clean checkout, both
# power runs, and the own checks
# The slice sees its group's clock, one clk pulse in five, while the bench's clk runs at
# 909 ps, so its shift workload is judged in its func configuration, whose clock that is.
SHIFT_POWER := -D power_test=shift -D power_from=shift_start_ns -D power_to=shift_end_ns

# Each level's runs leave their status in build/signoff/status, and the own checks and
# the read-back follow once both are done. With make -j2 the slice is signed off while
# the top is built. Release 1.1's top and the top after ECO 1 are built as the ECOs' starts
# and not signed off again here (make signoff_release_top and signoff_eco1 do that).
STATUS := $(BUILD)/signoff/status

signoff_slice: $(SLICE)/6_final.gds $(SLICE_VIEWS)
	@mkdir -p $(STATUS); status=0; \
	$(SIGNOFF) signoff/evm_slice.toml || status=1; \
	$(SIGNOFF) signoff/evm_slice.toml --only power,ir $(SHIFT_POWER) -D power_mode=func \
	  --out $(BUILD)/signoff/evm_slice_shift_power || status=1; \
	echo $$status > $(STATUS)/evm_slice

# The top's check of its levels reads the slice's run, so the slice goes first.
signoff_top: handoff signoff_slice
	@mkdir -p $(STATUS); status=0; \
	$(SIGNOFF) signoff/evm_top_eco2.toml || status=1; \
	$(SIGNOFF) signoff/evm_top_eco2.toml --only power,ir $(SHIFT_POWER) -D power_mode=shift \
	  --out $(BUILD)/signoff/evm_top-eco2_shift_power || status=1; \
	echo $$status > $(STATUS)/evm_top

signoff_release_top: $(TOP)/6_final.gds signoff_slice
	$(SIGNOFF) signoff/evm_top.toml
	$(SIGNOFF) signoff/evm_top.toml --only power,ir $(SHIFT_POWER) -D power_mode=shift \
	  --out $(BUILD)/signoff/evm_top_shift_power

signoff_eco1: $(ECO1_TOP)/6_final.gds signoff_slice
	$(SIGNOFF) signoff/evm_top_eco1.toml

# The clear-arc check must fail on release 1.2's top, whose ports close late, and pass on
# the top after ECO 2 (in scripts/own_checks).
reset_arcs_round: $(ECO1_TOP)/6_final.odb
	$(MAKE) -f tests/cases/Makefile late_reset unreadable_reset_arcs CHECK_DIR=$(BUILD)/checks

# ECO 1's runt round, seen to fail on release 1.1's RTL and to pass on the patched copy
eco1_runt: $(ECO1)/copied
	@mkdir -p $(BUILD)/checks
	tests/cases/runt_round > $(BUILD)/checks/runt_round_patched.txt 2>&1 || { cat $(BUILD)/checks/runt_round_patched.txt; exit 1; }
	tests/cases/runt_round rtl > $(BUILD)/checks/runt_round_release.txt 2>&1 || true
	@cat $(BUILD)/checks/runt_round_patched.txt $(BUILD)/checks/runt_round_release.txt
	@grep -q '^test=runt_reset: FAIL' $(BUILD)/checks/runt_round_release.txt

signoff: signoff_top
	@status=$$(cat $(STATUS)/evm_slice $(STATUS)/evm_top | sort -n | tail -1); \
	$(MAKE) eco1_runt || status=1; \
	$(MAKE) reset_arcs_round || status=1; \
	HANDOFF=$(HANDOFF) scripts/own_checks evm_slice evm_top_eco2 || status=1; \
	scripts/handoff_readback --handoff $(HANDOFF) --signoff $(BUILD)/signoff --top $(HANDOFF_TOP) \
	  --top-signoff $(BUILD)/signoff/evm_top-eco2 || status=1; \
	exit $$status

# floorplan pictures of both final databases
pictures: $(SLICE)/6_final.odb $(ECO2_TOP)/6_final.odb
	$(PYTHON_EXE) scripts/layout_png.py $(ECO2_TOP)/6_final.def runs/pictures/evm_top.png
	$(PYTHON_EXE) scripts/layout_png.py --width 600 $(SLICE)/6_final.def runs/pictures/evm_slice.png

# CI: the slice through global placement, then its gate
ci: $(SLICE)/3_1_global.odb
	$(call run,evm_slice,ci_check,$(OPENROAD) flow/lib/ci_check.tcl)
	@cat $(SLICE)/reports/ci_check.rpt

# floorplan and scan targets, on each level's floorplan and placed databases
# The slice goes first: the top holds its chains to the slice's traced lengths.
check_floorplan: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	@status=0; \
	for level in evm_slice evm_top; do \
	  for stage in 2_floorplan 3_place; do \
	    BLOCK=$$level DB=$(BUILD)/$$level/$$stage.odb $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(BUILD)/$$level/logs/check_$$stage.log 2>&1 || status=1; \
	    cat $(BUILD)/$$level/reports/check_floorplan_$$stage.rpt; \
	  done; \
	done; \
	exit $$status

clean:
	rm -rf $(SLICE) $(TOP)

FORCE:

# Every stage's database and stamp is kept, intermediate or not, so that a later run
# restarts from the stage that changed.
.SECONDARY:

# the README's test command: bench with mutants and coverage, the slice through global placement,
# the early sign-off of both levels on their placed databases, and the floorplan and scan targets
# The bench checks of both levels and of the ECO'd top, the bound check and the flow share
# nothing, so with make -j5 test they run side by side, and the flow, the longest, sets
# the time.
SIGNOFF := signoff run

.PHONY: test test_bench_top test_bench_slice test_bench_eco test_bounds test_flow

test: test_bench_top test_bench_slice test_bench_eco test_bounds test_flow

test_bench_top:
	$(SIGNOFF) signoff/evm_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_top

test_bench_slice:
	$(SIGNOFF) signoff/evm_slice.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_slice

# the ECO'd top's bench, mutants included, on the patched copy of the RTL and bench
test_bench_eco: $(ECO1)/copied
	$(SIGNOFF) signoff/evm_top_eco2.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_eco

# the internal bounds, then the select latency and reg_ack bounds at the ports, which must
# also fail once tightened below the figures that they reach
test_bounds:
	tests/cases/bound_check evm_top
	tests/cases/port_bounds
	$(MAKE) -f tests/cases/Makefile tight_port_bounds CHECK_DIR=$(BUILD)/checks

test_flow:
	$(MAKE) ci
	$(SIGNOFF) signoff/evm_slice.toml --early $(SLICE)/3_1_global.odb
	$(MAKE) check_floorplan
	$(SIGNOFF) signoff/evm_top.toml --early $(TOP)/3_place.odb
