# Aligner physical flow

export TOP := aligner
export BUILD ?= build/aligner
export THREADS ?= 8
export FLOW_DIR := flow
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc

include flow/settings.mk

# Sources from design.json, read once
design_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("$(1)") or []))' 2>/dev/null)
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(call design_field,files)
endif
ifeq ($(origin RTL_INCLUDE),undefined)
RTL_INCLUDE := $(call design_field,inc)
endif
ifeq ($(origin RTL_DEFINES),undefined)
RTL_DEFINES := $(call design_field,defines)
endif
export RTL_FILES RTL_INCLUDE RTL_DEFINES

OPENROAD := openroad -no_init -no_splash -exit
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

.DELETE_ON_ERROR:
.PHONY: all setup synth floorplan pdn place check-floorplan check-floorplan-bad check-memory-list-bad \
  ci ci-flow function-check early-check rtl-checks clean FORCE

all: place

setup: $(BUILD)/setup/memories.txt
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

# Content stamps
# A stage's stamp holds a hash of its input files and of the variables that its
# scripts read, and is rewritten only when that hash changes, so a stage reruns
# on a change of content and never on a new date alone.
ENV_READ := (env[(]|environ[[]")([A-Z_0-9]+)
script_vars = $(sort $(shell grep -ohE '$(ENV_READ)' $(filter %.tcl %.py,$(1)) | sed -E 's/$(ENV_READ)/\2/'))

define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	  printf '%s\n' $(foreach name,$(call script_vars,$^),'$(name)=$($(name))'); $(stamp_extra) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

define run_stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(1) > $(LOGS)/$(2).log 2>&1; status=$$?; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -n 30 $(LOGS)/$(2).log; echo "$(2) failed, see $(LOGS)/$(2).log"; exit 1; fi
endef

# Setup
$(STAMPS)/setup: stamp_extra = ls $(SRAM_DIR)/lef $(SRAM_DIR)/lib $(SRAM_DIR)/verilog;
$(STAMPS)/setup: flow/setup.tcl FORCE
	$(update_stamp)

# The flow's copies of the standard-cell Liberty, which every OpenROAD stage reads
FLOW_LIBS := $(foreach lib,$(STDCELL_LIB_SLOW) $(STDCELL_LIB_TYP) $(STDCELL_LIB_FAST),$(BUILD)/setup/$(notdir $(lib)))

$(BUILD)/setup/memories.txt $(FLOW_LIBS) &: $(STAMPS)/setup
	$(call run_stage,tclsh flow/setup.tcl,0_setup)

# Synthesis
$(STAMPS)/synth: flow/synth.tcl $(RTL_FILES) $(BUILD)/setup/memories.txt FORCE
	@if [ -z "$(RTL_FILES)" ]; then echo "no RTL files: design.json lists none"; exit 1; fi
	$(update_stamp)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run_stage,env TMPDIR=/tmp yosys -c flow/synth.tcl,1_synth)

# Floorplan
$(STAMPS)/floorplan: $(FLOW_LIBS) flow/floorplan.tcl flow/common.tcl $(SDC_FUNC) $(BUILD)/1_synth.v FORCE
	$(update_stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

# Power grid
$(STAMPS)/pdn: $(FLOW_LIBS) flow/pdn.tcl flow/supply_shorts.tcl flow/common.tcl $(BUILD)/2_floorplan.odb FORCE
	$(update_stamp)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,3_pdn)

# Placement
$(STAMPS)/place: $(FLOW_LIBS) flow/place.tcl flow/scan.tcl flow/check_shift.tcl flow/common.tcl flow/image.py \
    $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/3_pdn.odb FORCE
	$(update_stamp)

$(BUILD)/4_place.odb $(BUILD)/scan_chains.txt $(BUILD)/place.png &: $(STAMPS)/place
	$(call run_stage,$(OPENROAD) flow/place.tcl,4_place)
	$(call run_stage,$(OPENROAD) flow/check_shift.tcl,4_shift)
	$(call run_stage,klayout -zz -r flow/image.py -rd def_file=$(BUILD)/4_place.def -rd png_file=$(BUILD)/place.png,4_image)

# Clock tree
.PHONY: cts route finish
cts: $(BUILD)/5_cts.odb

$(STAMPS)/cts: $(FLOW_LIBS) flow/cts.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/4_place.odb FORCE
	$(update_stamp)

$(BUILD)/5_cts.odb: $(STAMPS)/cts
	$(call run_stage,$(OPENROAD) flow/cts.tcl,5_cts)

# Global route
.PHONY: groute
groute: $(BUILD)/6_1_groute.odb

$(STAMPS)/groute: $(FLOW_LIBS) flow/groute.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/5_cts.odb FORCE
	$(update_stamp)

$(BUILD)/6_1_groute.odb: $(STAMPS)/groute
	$(call run_stage,$(OPENROAD) flow/groute.tcl,6_groute)

# Detailed route
route: $(BUILD)/6_route.odb

$(STAMPS)/route: $(FLOW_LIBS) flow/route.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/6_1_groute.odb FORCE
	$(update_stamp)

$(BUILD)/6_route.odb: $(STAMPS)/route
	$(call run_stage,$(OPENROAD) flow/route.tcl,6_route)

# Repair on extracted parasitics
.PHONY: eco
eco: $(BUILD)/6_eco.odb

$(STAMPS)/eco: $(FLOW_LIBS) flow/eco.tcl flow/extract.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/6_route.odb FORCE
	$(update_stamp)

$(BUILD)/6_eco.odb: $(STAMPS)/eco
	$(call run_stage,$(OPENROAD) flow/eco.tcl,6_eco)

# Final views
finish: $(BUILD)/6_final.gds $(BUILD)/final.png

$(STAMPS)/finish: $(FLOW_LIBS) flow/finish.tcl flow/common.tcl flow/def2gds.py flow/image_final.py $(BUILD)/6_eco.odb FORCE
	$(update_stamp)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final_power.v $(BUILD)/6_final.gds \
    $(BUILD)/final.png &: $(STAMPS)/finish
	$(call run_stage,$(OPENROAD) flow/finish.tcl,6_final)
	$(call run_stage,klayout -zz -r flow/def2gds.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$(BUILD)/6_final.gds,6_gds)
	$(call run_stage,klayout -zz -r flow/image_final.py -rd gds_file=$(BUILD)/6_final.gds -rd layer_file=$(KLAYOUT_LAYERS) -rd png_file=$(BUILD)/final.png,6_image)

# Hand-off views
# Each view comes from the final database under a plain name in $(VIEWS). The
# constraints and the timing model of each corner are written in OpenROAD
# sessions of their own, and the abstract and the written constraints are read
# back in fresh sessions, which must find the database's pins and the same port
# timing.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SPEF := $(VIEW_CORNERS:%=$(VIEWS)/aligner_%.spef)
VIEW_FILES := $(VIEWS)/aligner.gds $(VIEWS)/aligner.lef $(VIEWS)/aligner.v $(VIEWS)/aligner_power.v \
  $(VIEW_CORNERS:%=$(VIEWS)/aligner_%.lib) $(VIEW_SPEF) $(VIEW_MODES:%=$(VIEWS)/aligner_%.sdc)

.PHONY: views views-bad
views: $(VIEW_FILES)
	@for view in $(VIEW_FILES); do \
	  [ -s $$view ] || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(VIEW_FILES)) views in $(VIEWS)"

$(STAMPS)/views_spef: $(FLOW_LIBS) flow/extract.tcl flow/common.tcl $(BUILD)/6_final.odb FORCE
	$(update_stamp)

$(VIEW_SPEF) &: $(STAMPS)/views_spef
	@rm -rf $(VIEWS)/work/extract
	$(call run_stage,env EXTRACT_DB=$(BUILD)/6_final.odb EXTRACT_DIR=$(VIEWS)/work/extract $(OPENROAD) flow/extract.tcl,7_views_extract)
	@for corner in $(VIEW_CORNERS); do mv $(VIEWS)/work/extract/$$corner.spef $(VIEWS)/aligner_$$corner.spef; done

$(STAMPS)/views: $(FLOW_LIBS) flow/views.tcl flow/views_lef.tcl flow/views_sdc.tcl flow/views_model.tcl flow/common.tcl \
    scripts/readback_lef.tcl scripts/readback_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/setup/memories.txt \
    $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final_power.v $(VIEW_SPEF) FORCE
	$(update_stamp)

$(filter-out $(VIEW_SPEF),$(VIEW_FILES)) &: $(STAMPS)/views
	@rm -f $(filter-out $(VIEW_SPEF),$(VIEW_FILES))
	cp $(BUILD)/6_final.gds $(VIEWS)/aligner.gds
	cp $(BUILD)/6_final.v $(VIEWS)/aligner.v
	cp $(BUILD)/6_final_power.v $(VIEWS)/aligner_power.v
	$(call run_stage,$(OPENROAD) flow/views_lef.tcl,7_views_lef)
	$(call run_stage,$(OPENROAD) scripts/readback_lef.tcl,7_views_lef_readback)
	$(call run_stage,env VIEW_MODE=func $(OPENROAD) flow/views_sdc.tcl,7_views_func_sdc)
	$(call run_stage,env VIEW_MODE=func $(OPENROAD) scripts/readback_sdc.tcl,7_views_func_readback)
	$(call run_stage,env VIEW_MODE=shift $(OPENROAD) flow/views_sdc.tcl,7_views_shift_sdc)
	$(call run_stage,env VIEW_MODE=shift $(OPENROAD) scripts/readback_sdc.tcl,7_views_shift_readback)
	$(call run_stage,env VIEW_CORNER=slow $(OPENROAD) flow/views_model.tcl,7_views_slow_lib)
	$(call run_stage,env VIEW_CORNER=typ $(OPENROAD) flow/views_model.tcl,7_views_typ_lib)
	$(call run_stage,env VIEW_CORNER=fast $(OPENROAD) flow/views_model.tcl,7_views_fast_lib)

# Bad cases of the view checks
# The tool's own abstract leaves gaps on every covered layer and covers the
# pins, one copy of the abstract gives VDD no use, one copy of the functional
# constraints moves an output budget, and one sources the budgets' script.
VIEWS_BAD := $(VIEWS)/bad

views-bad: $(VIEW_FILES)
	@mkdir -p $(VIEWS_BAD)
	@sed '/^  PIN VDD$$/,/^  END VDD$$/s/USE POWER ;/USE SIGNAL ;/' $(VIEWS)/aligner.lef > $(VIEWS_BAD)/signal_vdd.lef
	@[ "$$(diff $(VIEWS)/aligner.lef $(VIEWS_BAD)/signal_vdd.lef | grep -c '^[<>]')" = 2 ] || \
	  { echo "signal_vdd: could not build the case"; exit 1; }
	@for case in raw_abstract:$(VIEWS)/work/aligner_raw.lef:'Metal2 covered' \
	    signal_vdd:$(VIEWS_BAD)/signal_vdd.lef:'supply pin VDD'; do \
	  name=$${case%%:*}; rest=$${case#*:}; lef=$${rest%%:*}; expected=$${rest#*:}; \
	  if VIEWS_LEF=$$lef $(OPENROAD) scripts/readback_lef.tcl > $(VIEWS_BAD)/$$name.check 2>&1; then \
	    echo "$$name: the abstract check passed"; exit 1; \
	  fi; \
	  grep "^FAIL $$expected" $(VIEWS_BAD)/$$name.check || \
	    { echo "$$name: the check failed for another reason, see $(VIEWS_BAD)/$$name.check"; exit 1; }; \
	done
	@sed '/-max .*\[get_ports {e_ch_valid}\]$$/s/^set_output_delay 3.400000 /set_output_delay 3.300000 /' \
	  $(VIEWS)/aligner_func.sdc > $(VIEWS_BAD)/moved_budget.sdc
	@[ "$$(diff $(VIEWS)/aligner_func.sdc $(VIEWS_BAD)/moved_budget.sdc | grep -c '^[<>]')" = 2 ] || \
	  { echo "moved_budget: could not build the case"; exit 1; }
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS)/aligner_func.sdc; } > $(VIEWS_BAD)/sourced_script.sdc
	@for case in moved_budget:'.*port timing lines differ' sourced_script:'.*is not plain SDC: command source'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if VIEW_MODE=func VIEWS_SDC=$(VIEWS_BAD)/$$name.sdc $(OPENROAD) scripts/readback_sdc.tcl \
	      > $(VIEWS_BAD)/$$name.check 2>&1; then \
	    echo "$$name: the constraint check passed"; exit 1; \
	  fi; \
	  grep "^FAIL $$expected" $(VIEWS_BAD)/$$name.check || \
	    { echo "$$name: the check failed for another reason, see $(VIEWS_BAD)/$$name.check"; exit 1; }; \
	done
	@echo "views-bad: the abstract and constraint checks fail on all four bad cases"

# Read-back of the views under an empty top at each corner, against the port
# timing of a sign-off run (SIGNOFF_TIMING, its functional timing folder)
SIGNOFF_TIMING ?= $(BUILD)/signoff/full/timing/func

.PHONY: views-readback
views-readback: $(VIEW_FILES)
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) scripts/readback.tcl > $(VIEWS)/work/readback_$$corner.log 2>&1 || \
	    { echo "readback at $$corner failed, see $(VIEWS)/work/readback_$$corner.log"; exit 1; }; \
	  VIEW_CORNER=$$corner SIGNOFF_TIMING=$(SIGNOFF_TIMING) $(OPENROAD) scripts/readback_signoff.tcl \
	    > $(VIEWS)/work/signoff_$$corner.log 2>&1 || \
	    { echo "sign-off figures at $$corner failed, see $(VIEWS)/work/signoff_$$corner.log"; exit 1; }; \
	done
	tclsh scripts/readback_table.tcl > $(VIEWS)/work/readback_tables.rst
	@cat $(VIEWS)/work/readback_tables.rst

# Checks
CHECK_DB ?= $(BUILD)/4_place.odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# Each case damages a copy of the placed database, and the check must fail on
# it with the message that the case names in its first line.
BAD_CASES := $(basename $(notdir $(wildcard tests/cases/*.tcl)))
BAD := $(BUILD)/bad

check-floorplan-bad: $(BUILD)/4_place.odb
	@mkdir -p $(BAD)
	@for case in $(BAD_CASES); do \
	  expected=$$(sed -n '1s/.*must report: //p' tests/cases/$$case.tcl); \
	  BAD_DB=$(BAD)/$$case.odb $(OPENROAD) tests/cases/$$case.tcl > $(BAD)/$$case.log 2>&1 || { echo "$$case: could not build the case"; exit 1; }; \
	  if CHECK_DB=$(BAD)/$$case.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BAD)/$$case.check 2>&1; then \
	    echo "$$case: the check passed a bad database"; exit 1; \
	  fi; \
	  grep "^FAIL $$expected" $(BAD)/$$case.check || { echo "$$case: the check failed without reporting $$expected"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the check failed on all $(words $(BAD_CASES)) bad databases"

check-memory-list-bad:
	@rm -rf $(BAD)/memory
	@mkdir -p $(BAD)
	@if $(MAKE) --no-print-directory synth BUILD=$(BAD)/memory TOP=withdrawn_memory \
	    RTL_FILES=tests/cases/withdrawn_memory.sv > $(BAD)/memory.log 2>&1; then \
	  echo "synthesis accepted the withdrawn memory"; exit 1; \
	fi
	@grep "unknown module 'RM_IHPSG13_1P_1024x64_c2_bm_bist'" $(BAD)/memory/logs/1_synth.log || \
	  { echo "synthesis failed for another reason, see $(BAD)/memory/logs/1_synth.log"; exit 1; }
	@echo "check-memory-list-bad: the withdrawn memory stops synthesis"

# Continuous integration, flow part
ci-flow: place check-floorplan check-floorplan-bad check-memory-list-bad

# Sign-off checks that CI runs, each with its own output folder
SIGNOFF := signoff run signoff/aligner.toml -j $(THREADS) -D build=$(BUILD)

function-check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early-check: $(BUILD)/4_place.odb
	$(SIGNOFF) --early $(BUILD)/4_place.odb --out $(BUILD)/signoff/early

# Series chains of single-fanout buffers on a database (a report, not a check)
CHAIN_DB ?= $(BUILD)/6_1_groute.odb
.PHONY: buffer-chains
buffer-chains:
	CHAIN_DB=$(CHAIN_DB) $(OPENROAD) scripts/buffer_chains.tcl

# Clock tree figures on a database after the tree (CLOCK_TREE_DB, by default
# the tree stage's), and the same report on the placed database, which has no
# tree and must fail
CLOCK_TREE_DB ?= $(BUILD)/5_cts.odb
.PHONY: clock-tree-report clock-tree-report-bad

clock-tree-report: $(CLOCK_TREE_DB)
	CLOCK_TREE_DB=$(CLOCK_TREE_DB) $(OWN_OPENROAD) scripts/clock_tree_report.tcl

clock-tree-report-bad: $(BUILD)/4_place.odb
	@mkdir -p $(BAD)
	@if CLOCK_TREE_DB=$(BUILD)/4_place.odb $(OWN_OPENROAD) scripts/clock_tree_report.tcl > $(BAD)/clock_tree_report.check 2>&1; then \
	  echo "no_tree: the report passed the placed database"; exit 1; \
	fi
	@grep '^FAIL clk_core: no clock tree' $(BAD)/clock_tree_report.check || \
	  { echo "no_tree: the report failed for another reason, see $(BAD)/clock_tree_report.check"; exit 1; }
	@echo "clock-tree-report-bad: the report fails on the placed database"

# Four-state RTL checks, each with its bad case
rtl-checks: check-reset-x check-reset-x-bad check-capture-gate check-capture-gate-bad

ci: function-check ci-flow early-check rtl-checks

clean:
	rm -rf $(BUILD)

FORCE:

# Own checks on the placed database, or on another through NETLIST_DB
OWN := $(BUILD)/ownchecks
NETLIST_DB ?= $(BUILD)/4_place.odb
FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
OWN_OPENROAD := timeout 600 $(OPENROAD)

.PHONY: own-checks check-scan check-scan-bad check-utilization check-utilization-bad

own-checks: check-scan check-utilization check-reset-x check-capture-gate

check-scan: $(NETLIST_DB) $(SCAN_CHAINS)
	scripts/scan_flush $(NETLIST_DB) $(SCAN_CHAINS) $(OWN)/scan

check-scan-bad: $(NETLIST_DB) $(SCAN_CHAINS)
	@mkdir -p $(OWN)/bad
	@NETLIST_DB=$(NETLIST_DB) SCAN_CHAINS=$(SCAN_CHAINS) BAD_DB=$(OWN)/bad/swapped_scan_inputs.odb \
	  $(OWN_OPENROAD) tests/cases/scan/swapped_scan_inputs.tcl > $(OWN)/bad/swapped_scan_inputs.log 2>&1 || \
	  { echo "swapped_scan_inputs: could not build the case"; exit 1; }
	@if scripts/scan_flush $(OWN)/bad/swapped_scan_inputs.odb $(SCAN_CHAINS) $(OWN)/bad/scan \
	    > $(OWN)/bad/swapped_scan_inputs.check 2>&1; then \
	  echo "swapped_scan_inputs: the flush passed a broken chain"; exit 1; \
	fi
	@grep '^SCAN FLUSH FAIL scan_out\[3\]' $(OWN)/bad/swapped_scan_inputs.check || \
	  { echo "swapped_scan_inputs: the flush failed for another reason, see $(OWN)/bad/swapped_scan_inputs.check"; exit 1; }
	@echo "check-scan-bad: the flush fails on a chain with two scan inputs swapped"

check-utilization: $(NETLIST_DB) $(FLOORPLAN_DB)
	NETLIST_DB=$(NETLIST_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) $(OWN_OPENROAD) scripts/check_utilization.tcl

# One case shrinks the core of a copy of the floorplan, one raises the target,
# and one widens the die.
check-utilization-bad: $(NETLIST_DB) $(FLOORPLAN_DB)
	@mkdir -p $(OWN)/bad
	@for case in shrunk_core moved_die; do \
	  FLOORPLAN_DB=$(FLOORPLAN_DB) BAD_DB=$(OWN)/bad/$$case.odb \
	    $(OWN_OPENROAD) tests/cases/utilization/$$case.tcl > $(OWN)/bad/$$case.log 2>&1 || \
	    { echo "$$case: could not build the case"; exit 1; }; \
	done
	@for case in shrunk_core raised_target moved_die; do \
	  floorplan=$(FLOORPLAN_DB); target=$(UTILIZATION); expected='utilization at the floorplan'; \
	  case $$case in \
	    shrunk_core) floorplan=$(OWN)/bad/shrunk_core.odb ;; \
	    raised_target) target=0.60 ;; \
	    moved_die) floorplan=$(OWN)/bad/moved_die.odb; expected='die of' ;; \
	  esac; \
	  if NETLIST_DB=$(NETLIST_DB) FLOORPLAN_DB=$$floorplan UTILIZATION=$$target \
	      $(OWN_OPENROAD) scripts/check_utilization.tcl > $(OWN)/bad/$$case.check 2>&1; then \
	    echo "$$case: the check passed"; exit 1; \
	  fi; \
	  grep "^FAIL $$expected" $(OWN)/bad/$$case.check || \
	    { echo "$$case: the check failed for another reason, see $(OWN)/bad/$$case.check"; exit 1; }; \
	done
	@echo "check-utilization-bad: the check fails on a shrunk core, a raised target and a moved die"

# Four-state reset check of the RTL in Icarus
RESET_X := $(BUILD)/icarus

.PHONY: check-reset-x check-reset-x-bad

check-reset-x:
	scripts/rtl_check reset $(RESET_X)/reset

# The case takes the east valid register of a copy of the rotator out of its reset.
check-reset-x-bad:
	@mkdir -p $(RESET_X)/bad
	@sed "/e_ch_valid <= 1'b0;/d" rtl/rotator.sv > $(RESET_X)/bad/rotator.sv
	@[ "$$(diff rtl/rotator.sv $(RESET_X)/bad/rotator.sv | grep -c '^[<>]')" = 1 ] || \
	  { echo "unreset_valid: could not build the case"; exit 1; }
	@if scripts/rtl_check reset $(RESET_X)/reset_bad $(RESET_X)/bad/rotator.sv > $(RESET_X)/bad/unreset_valid.check 2>&1; then \
	  echo "unreset_valid: the check passed"; exit 1; \
	fi
	@grep '^RESET X FAIL e_ch_valid is x' $(RESET_X)/bad/unreset_valid.check || \
	  { echo "unreset_valid: the check failed for another reason, see $(RESET_X)/bad/unreset_valid.check"; exit 1; }
	@echo "check-reset-x-bad: the check fails when the east valid register has no reset"

# Capture gates of the delay buffer in Icarus
# The sign-off bench sees only ports, where a capture gate left open never
# shows, so this bench watches each channel's gate enable and taps.
.PHONY: check-capture-gate check-capture-gate-bad

check-capture-gate:
	scripts/rtl_check capture $(RESET_X)/capture

# The case ties the capture gate enable of every channel high in a copy of the delay buffer.
check-capture-gate-bad:
	@mkdir -p $(RESET_X)/capture_bad
	@sed "s/capture_enable <= ram_read;/capture_enable <= 1'b1;/" rtl/delay_buffer.sv > $(RESET_X)/capture_bad/delay_buffer.sv
	@[ "$$(diff rtl/delay_buffer.sv $(RESET_X)/capture_bad/delay_buffer.sv | grep -c '^[<>]')" = 2 ] || \
	  { echo "open_capture_gate: could not build the case"; exit 1; }
	@if scripts/rtl_check capture $(RESET_X)/capture_bad/run $(RESET_X)/capture_bad/delay_buffer.sv \
	    > $(RESET_X)/capture_bad/open_capture_gate.check 2>&1; then \
	  echo "open_capture_gate: the check passed"; exit 1; \
	fi
	@grep '^CAPTURE GATE FAIL channel 0 enable 1 after a cycle with macro read 0' $(RESET_X)/capture_bad/open_capture_gate.check || \
	  { echo "open_capture_gate: the check failed for another reason, see $(RESET_X)/capture_bad/open_capture_gate.check"; exit 1; }
	@echo "check-capture-gate-bad: the check fails when the capture gates stay enabled"

# Clock arrival at the port registers, on the clock-tree database or on another
# through PORT_CLOCKS_DB
PORT_CLOCKS := $(BUILD)/portclk
PORT_CLOCKS_DB ?= $(BUILD)/5_cts.odb

.PHONY: check-port-clocks check-port-clocks-bad

check-port-clocks: $(PORT_CLOCKS_DB)
	PORT_CLOCKS_DB=$(PORT_CLOCKS_DB) $(OWN_OPENROAD) scripts/check_port_clocks.tcl

check-port-clocks-bad: $(PORT_CLOCKS_DB)
	@mkdir -p $(PORT_CLOCKS)/bad
	@PORT_CLOCKS_DB=$(PORT_CLOCKS_DB) BAD_DB=$(PORT_CLOCKS)/bad/delayed_clock.odb \
	  $(OWN_OPENROAD) tests/cases/port_clocks/delayed_clock.tcl > $(PORT_CLOCKS)/bad/delayed_clock.log 2>&1 || \
	  { echo "delayed_clock: could not build the case"; exit 1; }
	@if PORT_CLOCKS_DB=$(PORT_CLOCKS)/bad/delayed_clock.odb $(OWN_OPENROAD) scripts/check_port_clocks.tcl \
	    > $(PORT_CLOCKS)/bad/delayed_clock.check 2>&1; then \
	  echo "delayed_clock: the check passed"; exit 1; \
	fi
	@[ "$$(grep -c '^FAIL clk_core [a-z]*: e_ch_valid_reg/CLK at' $(PORT_CLOCKS)/bad/delayed_clock.check)" = 2 ] || \
	  { echo "delayed_clock: the check failed for another reason, see $(PORT_CLOCKS)/bad/delayed_clock.check"; exit 1; }
	@grep '^FAIL clk_core [a-z]*: e_ch_valid_reg/CLK at' $(PORT_CLOCKS)/bad/delayed_clock.check
	@echo "check-port-clocks-bad: the check fails with four delay cells in front of a port register"

# Sign-off
# Builds the final database and GDS from the sources (each stage reruns only
# where its inputs' content changed, so from a clean checkout this is the whole
# flow), runs the sign-off command on them, then our own checks on the final
# database, each also on its bad case. Every step runs even when an earlier one
# fails, and the target fails if any did. RECORD=1 writes the run's figures to
# runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff/full
FINAL_DB := $(BUILD)/6_final.odb

.PHONY: signoff
signoff: finish views
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) $(if $(RECORD),--record) > $(BUILD)/signoff/full.log 2>&1 || status=1; \
	cat $(BUILD)/signoff/full.log; \
	for target in views-bad check-floorplan check-scan check-scan-bad check-utilization check-utilization-bad \
	    check-port-clocks check-port-clocks-bad check-reset-x check-reset-x-bad \
	    check-capture-gate check-capture-gate-bad; do \
	  if $(MAKE) --no-print-directory $$target NETLIST_DB=$(FINAL_DB) PORT_CLOCKS_DB=$(FINAL_DB) \
	      CHECK_DB=$(FINAL_DB) > $(BUILD)/signoff/$$target.log 2>&1; then \
	    echo "PASS $$target"; \
	  else \
	    echo "FAIL $$target, see $(BUILD)/signoff/$$target.log"; status=1; \
	  fi; \
	done | tee $(BUILD)/signoff/own_checks.txt; \
	grep -q '^FAIL' $(BUILD)/signoff/own_checks.txt && status=1; \
	tail -n 1 $(BUILD)/signoff/full.log; \
	exit $$status
