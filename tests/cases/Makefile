# Bad inputs that the project's own checks must reject, run from the project's root:
#   make -f tests/cases/Makefile SLICE_DB=build/evm_slice/4_cts.odb
# Each case passes when its check reports a miss (exit 1 and a FAIL line), and each
# unreadable input when its check stops (exit 2 and an ERROR line).

SHELL := bash
SLICE_DB ?= build/evm_slice/6_final.odb
SLICE_NETLIST ?= build/evm_slice/6_final.v
TOP_DB ?= build/evm_top/2_floorplan.odb
# release 1.2's top, whose ports close late through the clear pins
LATE_TOP ?= evm_top_eco1
CHECK_DIR ?= build/checks
export CHECK_DIR
CASES := $(CHECK_DIR)/cases
OPENROAD := openroad -exit -no_init -threads 4

.PHONY: all misses unreadable scan_si_moved scan_enable_open lost_reset cell_overuse tight_clock \
  skew_detour sram_moved old_outline late_reset tight_port_bounds

all: misses unreadable

misses: scan_si_moved scan_enable_open lost_reset cell_overuse tight_clock skew_detour sram_moved \
  old_outline late_reset

# $(call rejects,command[,verdict pattern])
define rejects
	@code=0; $(1) > $(CASES)/$@.log 2>&1 || code=$$?; cat $(CASES)/$@.log; \
	if [ $$code -eq 1 ] && grep -qE '$(or $(2),^FAIL )' $(CASES)/$@.log; then \
	  echo "$@: rejected"; \
	else \
	  echo "$@: NOT rejected (exit $$code)"; exit 1; \
	fi
endef

# $(call edit,script,output) applies a case script to the slice database
define edit
	@mkdir -p $(CASES)
	DB=$(SLICE_DB) OUT=$(2) $(OPENROAD) tests/cases/$(1) > $(CASES)/$@_edit.log 2>&1 \
	  || { tail -5 $(CASES)/$@_edit.log; exit 1; }
endef

# scan
scan_si_moved:
	$(call edit,scan_si_moved.tcl,$(CASES)/scan_si_moved.odb)
	$(call rejects,scripts/scan_shift_sim evm_slice $(CASES)/scan_si_moved.odb)

scan_enable_open:
	$(call edit,scan_enable_open.tcl,$(CASES)/scan_enable_open.odb)
	$(call rejects,scripts/scan_shift_sim evm_slice $(CASES)/scan_enable_open.odb)

# four-state
lost_reset:
	@mkdir -p $(CASES)
	tests/cases/lost_reset.py $(SLICE_NETLIST) $(CASES)/lost_reset.v
	$(call rejects,scripts/four_state_sim evm_slice $(CASES)/lost_reset.v)

# cell mix
cell_overuse:
	$(call edit,cell_overuse.tcl,$(CASES)/cell_overuse.odb)
	$(call rejects,BLOCK=evm_slice DB=$(CASES)/cell_overuse.odb $(OPENROAD) scripts/cell_mix.tcl)

# flat timing and skew, on placement estimates
tight_clock:
	@mkdir -p $(CASES)
	BLOCK=evm_slice DB=$(SLICE_DB) OUT=$(CASES)/views/evm_slice $(OPENROAD) tests/cases/placed_views.tcl \
	  > $(CASES)/$@_views.log 2>&1 || { tail -5 $(CASES)/$@_views.log; exit 1; }
	$(call rejects,BLOCK=evm_slice SLICE_VIEWS=$(CASES)/views/evm_slice SDC_DIR=tests/cases/tight_clock \
	  MODES=func CORNERS=SS scripts/flat_timing)

skew_detour:
	$(call edit,skew_detour.tcl,$(CASES)/skew_detour.odb)
	BLOCK=evm_slice DB=$(CASES)/skew_detour.odb OUT=$(CASES)/views/skew_detour $(OPENROAD) \
	  tests/cases/placed_views.tcl > $(CASES)/$@_views.log 2>&1 || { tail -5 $(CASES)/$@_views.log; exit 1; }
	$(call rejects,BLOCK=evm_slice SLICE_VIEWS=$(CASES)/views/skew_detour MODES=func CORNERS=SS scripts/clock_skew)

# floorplan
# The reports go to the case folder, so the slice's traced chains that the top reads stay.
sram_moved:
	$(call edit,sram_moved.tcl,$(CASES)/sram_moved.odb)
	$(call rejects,BLOCK=evm_slice DB=$(CASES)/sram_moved.odb REPORT_DIR=$(CASES)/sram_moved \
	  $(OPENROAD) scripts/check_floorplan.tcl,^evm_slice .*: FAIL$$)

# The top's floorplan on the first layout's outline, 365.04 x 131.76 um (2.8:1)
old_outline:
	@mkdir -p $(CASES)
	DB=$(TOP_DB) OUT=$(CASES)/old_outline.odb $(OPENROAD) tests/cases/old_outline.tcl \
	  > $(CASES)/$@_edit.log 2>&1 || { tail -5 $(CASES)/$@_edit.log; exit 1; }
	$(call rejects,BLOCK=evm_top DB=$(CASES)/old_outline.odb REPORT_DIR=$(CASES)/old_outline \
	  $(OPENROAD) scripts/check_floorplan.tcl,^fail: aspect 2.77:1)

# reset through the clear pins
late_reset:
	@mkdir -p $(CASES)
	$(call rejects,BLOCK=$(LATE_TOP) MODES=func scripts/reset_arcs,^FAIL rst_n to sel_resp_valid func SS)

# A check that cannot read its input must stop rather than pass.
MISSING := $(CASES)/missing
UNREADABLE := $(foreach check,scan_shift_sim four_state_sim flat_timing clock_skew cell_mix \
  check_floorplan reset_arcs,unreadable_$(check))

.PHONY: $(UNREADABLE)

unreadable: $(UNREADABLE)

# $(call stops,command)
define stops
	@mkdir -p $(CASES)
	@code=0; $(1) > $(CASES)/$@.log 2>&1 || code=$$?; cat $(CASES)/$@.log; \
	if [ $$code -eq 2 ] && grep -q '^ERROR ' $(CASES)/$@.log; then \
	  echo "$@: stopped"; \
	else \
	  echo "$@: did NOT stop (exit $$code)"; exit 1; \
	fi
endef

unreadable_scan_shift_sim:
	$(call stops,scripts/scan_shift_sim evm_slice $(MISSING).odb)

unreadable_four_state_sim:
	$(call stops,scripts/four_state_sim evm_slice $(MISSING).v)

unreadable_flat_timing:
	$(call stops,BLOCK=evm_slice SLICE_VIEWS=$(MISSING) MODES=func CORNERS=SS scripts/flat_timing)

unreadable_clock_skew:
	$(call stops,BLOCK=evm_slice SLICE_VIEWS=$(MISSING) MODES=func CORNERS=SS scripts/clock_skew)

unreadable_reset_arcs:
	$(call stops,TOP_VIEWS=$(MISSING) MODES=func scripts/reset_arcs)

unreadable_cell_mix:
	$(call stops,BLOCK=evm_slice DB=$(MISSING).odb $(OPENROAD) scripts/cell_mix.tcl)

unreadable_check_floorplan:
	$(call stops,BLOCK=evm_slice DB=$(MISSING).odb REPORT_DIR=$(MISSING) $(OPENROAD) scripts/check_floorplan.tcl)

# port bounds, each set one below the worst figure of a passing run
tight_port_bounds:
	@mkdir -p $(CASES)
	$(call rejects,tests/cases/port_bounds --tight,^PORT BOUNDS FAIL)
