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
.PHONY: all setup synth floorplan pdn place check-floorplan check-floorplan-bad check-grid-shapes-bad check-memory-list-bad \
  check-memory-antenna-bad ci ci-flow function-check early-check rtl-checks clean FORCE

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
$(STAMPS)/floorplan: $(FLOW_LIBS) flow/floorplan.tcl flow/spares.tcl flow/common.tcl $(SDC_FUNC) $(BUILD)/1_synth.v FORCE
	$(update_stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

# Power grid
$(STAMPS)/pdn: $(FLOW_LIBS) flow/pdn.tcl flow/supply_shorts.tcl flow/grid_shapes.tcl flow/common.tcl $(BUILD)/2_floorplan.odb FORCE
	$(update_stamp)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,3_pdn)

# Placement
$(STAMPS)/place: $(FLOW_LIBS) flow/place.tcl flow/trees.tcl flow/scan.tcl flow/check_shift.tcl flow/common.tcl flow/image.py \
    $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/3_pdn.odb FORCE
	$(update_stamp)

$(BUILD)/4_place.odb $(BUILD)/scan_chains.txt $(BUILD)/place.png $(BUILD)/spares.png &: $(STAMPS)/place
	$(call run_stage,$(OPENROAD) flow/place.tcl,4_place)
	$(call run_stage,$(OPENROAD) flow/check_shift.tcl,4_shift)
	$(call run_stage,klayout -zz -r flow/image.py -rd def_file=$(BUILD)/4_place.def -rd png_file=$(BUILD)/place.png,4_image)
	$(call run_stage,klayout -zz -r flow/image.py -rd def_file=$(BUILD)/4_place.def \
	  -rd spares_file=$(BUILD)/reports/spare_clusters.txt -rd png_file=$(BUILD)/spares.png,4_spares_image)

# Clock tree
.PHONY: cts route finish
cts: $(BUILD)/5_cts.odb

$(STAMPS)/cts: $(FLOW_LIBS) flow/cts.tcl flow/trees.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/4_place.odb FORCE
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

$(BUILD)/6_eco.odb $(BUILD)/reports/eco_timing.tsv &: $(STAMPS)/eco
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
  $(VIEW_CORNERS:%=$(VIEWS)/aligner_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/aligner_%_min.lib) $(VIEW_SPEF) \
  $(VIEW_MODES:%=$(VIEWS)/aligner_%.sdc)

# Timing models of one corner
# The raw model is read back under an empty top, moved onto the block's own
# port figures, and the result read back and held to them.
define view_model
	$(call run_stage,env VIEW_CORNER=$(1) $(OPENROAD) flow/views_model.tcl,7_views_$(1)_raw)
	$(call run_stage,env VIEW_CORNER=$(1) $(OPENROAD) flow/views_target.tcl,7_views_$(1)_target)
	$(call run_stage,env VIEW_CORNER=$(1) VIEW_LIB=$(VIEWS)/work/aligner_$(1)_raw.lib \
	  VIEW_LIB_MIN=$(VIEWS)/work/aligner_$(1)_raw.lib READBACK_RESULT=$(VIEWS)/work/raw_readback_$(1).txt \
	  $(OPENROAD) scripts/readback.tcl,7_views_$(1)_raw_readback)
	$(call run_stage,env VIEW_CORNER=$(1) tclsh flow/views_calibrate.tcl,7_views_$(1)_lib)
	$(call run_stage,env VIEW_CORNER=$(1) $(OPENROAD) scripts/readback.tcl,7_views_$(1)_readback)
	$(call run_stage,tclsh scripts/check_views_model.tcl $(VIEWS)/work/readback_$(1).txt \
	  $(VIEWS)/work/target_$(1).txt,7_views_$(1)_check)

endef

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
    flow/views_target.tcl flow/views_calibrate.tcl scripts/readback.tcl scripts/check_views_model.tcl scripts/readback_lef.tcl scripts/readback_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/setup/memories.txt \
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
	$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(corner)))

# Bad cases of the view checks
# The tool's own abstract leaves gaps on every covered layer and covers the
# pins, one copy of the abstract gives VDD no use, one copy of the functional
# constraints moves an output budget, one sources the budgets' script, and
# the raw timing model lacks the block's on-chip variation.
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
	@if tclsh scripts/check_views_model.tcl $(VIEWS)/work/raw_readback_slow.txt $(VIEWS)/work/target_slow.txt \
	    > $(VIEWS_BAD)/raw_model.check 2>&1; then \
	  echo "raw_model: the model check passed"; exit 1; \
	fi
	@grep "^FAIL .*optimistic" $(VIEWS_BAD)/raw_model.check | head -n 3 || \
	  { echo "raw_model: the check failed for another reason, see $(VIEWS_BAD)/raw_model.check"; exit 1; }
	@echo "views-bad: the abstract, constraint and model checks fail on all five bad cases"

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
	@for corner in $(VIEW_CORNERS); do \
	  echo "$$corner, against the block timed again:"; \
	  tclsh scripts/check_views_model.tcl $(VIEWS)/work/readback_$$corner.txt $(VIEWS)/work/retimed_$$corner.txt || exit 1; \
	  echo "$$corner, against sign-off:"; \
	  tclsh scripts/check_views_model.tcl $(VIEWS)/work/readback_$$corner.txt $(VIEWS)/work/signoff_$$corner.txt partial || exit 1; \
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

# The setup stage on a memory directory whose only abstract has lost its
# input gate areas, and on one with a gate area it cannot read
ANTENNA_BAD := $(BAD)/memory_antenna
ANTENNA_BAD_MEMORY := $(BUFFER_MACRO)

check-memory-antenna-bad:
	@rm -rf $(ANTENNA_BAD)
	@for case in no_gate_area unread_gate_area; do \
	  sram=$(ANTENNA_BAD)/$$case/sram; \
	  mkdir -p $$sram/lef $$sram/lib $$sram/verilog; \
	  ln -s $(SRAM_DIR)/lib/$(ANTENNA_BAD_MEMORY)_*.lib $$sram/lib/; \
	  ln -s $(SRAM_DIR)/verilog/$(ANTENNA_BAD_MEMORY).v $$sram/verilog/; \
	  case $$case in \
	    no_gate_area) edit='/ANTENNAGATEAREA/d'; expected='A_.*: input pin without ANTENNAGATEAREA' ;; \
	    unread_gate_area) edit='0,/ANTENNAGATEAREA 0.20085/s//ANTENNAGATEAREA 0.2O085/'; expected="A_.*: cannot read 'ANTENNAGATEAREA 0.2O085" ;; \
	  esac; \
	  sed "$$edit" $(SRAM_DIR)/lef/$(ANTENNA_BAD_MEMORY).lef > $$sram/lef/$(ANTENNA_BAD_MEMORY).lef; \
	  [ "$$(diff $(SRAM_DIR)/lef/$(ANTENNA_BAD_MEMORY).lef $$sram/lef/$(ANTENNA_BAD_MEMORY).lef | grep -c '^[<>]')" -ge 2 ] || \
	    { echo "$$case: could not build the case"; exit 1; }; \
	  if BUILD=$(ANTENNA_BAD)/$$case SRAM_DIR=$$sram tclsh flow/setup.tcl > $(ANTENNA_BAD)/$$case.check 2>&1; then \
	    echo "$$case: the setup stage passed"; exit 1; \
	  fi; \
	  grep "^setup: $(ANTENNA_BAD_MEMORY).lef $$expected" $(ANTENNA_BAD)/$$case.check || \
	    { echo "$$case: the setup stage failed for another reason, see $(ANTENNA_BAD)/$$case.check"; exit 1; }; \
	done
	@echo "check-memory-antenna-bad: the setup stage fails on a memory abstract without input gate areas and on one it cannot read"

# The grid check of the pdn stage on a request for a ring that the grid lacks
check-grid-shapes-bad: $(BUILD)/3_pdn.odb
	@mkdir -p $(BAD)
	@if $(OPENROAD) tests/cases/grid/unbuilt_ring.tcl > $(BAD)/unbuilt_ring.check 2>&1; then \
	  echo "unbuilt_ring: the check passed"; exit 1; \
	fi
	@grep '^FAIL VDD has no RING shapes on Metal5' $(BAD)/unbuilt_ring.check || \
	  { echo "unbuilt_ring: the check failed for another reason, see $(BAD)/unbuilt_ring.check"; exit 1; }
	@echo "check-grid-shapes-bad: the grid check fails on a ring that was asked for and not built"

# Continuous integration, flow part
ci-flow: place check-floorplan check-floorplan-bad check-grid-shapes-bad check-memory-list-bad check-memory-antenna-bad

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

# Figures of both resets in a database (RESET_TREE_DB, by default the global
# route's), on the placement estimate (a report, not a check)
RESET_TREE_DB ?= $(BUILD)/6_1_groute.odb
.PHONY: reset-tree-report reset-tree-report-bad
reset-tree-report: $(RESET_TREE_DB)
	RESET_TREE_DB=$(RESET_TREE_DB) $(OWN_OPENROAD) scripts/reset_tree_report.tcl

# On the placed database, spare flops with their reset pins on tie cells must
# leave both resets' figures as they were, and a register reset mux that no
# longer reads rst_reg_n must stop the report.
reset-tree-report-bad: $(BUILD)/4_place.odb
	@mkdir -p $(BAD)
	@RESET_TREE_DB=$(BUILD)/4_place.odb $(OWN_OPENROAD) scripts/reset_tree_report.tcl > $(BAD)/reset_tree_report.check 2>&1 || \
	  { echo "the report failed on the placed database, see $(BAD)/reset_tree_report.check"; exit 1; }
	@for case in spare_flops unread_reset_port; do \
	  BAD_DB=$(BAD)/$$case.odb $(OWN_OPENROAD) tests/cases/reset/$$case.tcl > $(BAD)/$$case.log 2>&1 || \
	    { echo "$$case: could not build the case"; exit 1; }; \
	done
	@RESET_TREE_DB=$(BAD)/spare_flops.odb $(OWN_OPENROAD) scripts/reset_tree_report.tcl > $(BAD)/spare_flops.check 2>&1 || \
	  { echo "spare_flops: the report failed, see $(BAD)/spare_flops.check"; exit 1; }
	@grep -h ' reset' $(BAD)/reset_tree_report.check > $(BAD)/reset_lines.txt
	@grep -h ' reset' $(BAD)/spare_flops.check | diff $(BAD)/reset_lines.txt - || \
	  { echo "spare_flops: the spare flops changed the figures"; exit 1; }
	@if RESET_TREE_DB=$(BAD)/unread_reset_port.odb $(OWN_OPENROAD) scripts/reset_tree_report.tcl > $(BAD)/unread_reset_port.check 2>&1; then \
	  echo "unread_reset_port: the report passed"; exit 1; \
	fi
	@grep '^FLOW ERROR: found 0 reset sources that read rst_reg_n' $(BAD)/unread_reset_port.check || \
	  { echo "unread_reset_port: the report failed for another reason, see $(BAD)/unread_reset_port.check"; exit 1; }
	@echo "reset-tree-report-bad: spare flops on tie cells leave the figures alone, and the report fails without the register reset's mux"

# Global-route estimate against extraction on a routed database
# (CORRELATION_DB). Without CORRELATION_SPEF the database is extracted first.
# The bad cases name a SPEF that does not exist, and give a copy of the
# extraction with one net renamed, which the reader only warns about.
CORRELATION_DB ?= $(BUILD)/6_route.odb
CORRELATION_DIR ?= $(BUILD)/correlation
CORRELATION_SPEF ?=
CORRELATION_PATHS ?= 5
CORRELATION_OPENROAD := timeout 3600 $(OPENROAD)
correlation_run = env CORRELATION_DB=$(CORRELATION_DB) CORRELATION_SPEF=$(1) CORRELATION_PATHS=$(CORRELATION_PATHS) \
  CORRELATION_REPORT=$(2) $(CORRELATION_OPENROAD) scripts/route_correlation.tcl
.PHONY: route-correlation route-correlation-bad

route-correlation:
	@[ -f $(CORRELATION_DB) ] || { echo "route-correlation: no database $(CORRELATION_DB)"; exit 1; }
	@mkdir -p $(CORRELATION_DIR)
ifeq ($(CORRELATION_SPEF),)
	@rm -rf $(CORRELATION_DIR)/extract
	$(call run_stage,env EXTRACT_DB=$(CORRELATION_DB) EXTRACT_DIR=$(CORRELATION_DIR)/extract \
	  $(CORRELATION_OPENROAD) flow/extract.tcl,8_correlation_extract)
endif
	$(call run_stage,$(call correlation_run,$(or $(CORRELATION_SPEF),$(CORRELATION_DIR)/extract/slow.spef),$(CORRELATION_DIR)/route_correlation.txt),8_correlation)
	@cat $(CORRELATION_DIR)/route_correlation.txt

route-correlation-bad:
	@mkdir -p $(BAD)
	@if $(call correlation_run,$(BAD)/missing.spef,$(BAD)/route_correlation.txt) > $(BAD)/route_correlation.check 2>&1; then \
	  echo "missing_spef: the report passed"; exit 1; \
	fi
	@grep '^FLOW ERROR: no SPEF $(BAD)/missing.spef' $(BAD)/route_correlation.check || \
	  { echo "missing_spef: the report failed for another reason, see $(BAD)/route_correlation.check"; exit 1; }
	@[ -f $(CORRELATION_DIR)/extract/slow.spef ] || { echo "renamed_net: no extraction, run make route-correlation first"; exit 1; }
	@sed '/^\*NAME_MAP$$/{n;s/$$/_renamed/}' $(CORRELATION_DIR)/extract/slow.spef > $(BAD)/renamed_net.spef
	@! cmp -s $(CORRELATION_DIR)/extract/slow.spef $(BAD)/renamed_net.spef || \
	  { echo "renamed_net: could not build the case"; exit 1; }
	@if $(call correlation_run,$(BAD)/renamed_net.spef,$(BAD)/route_correlation.txt) > $(BAD)/renamed_net.check 2>&1; then \
	  echo "renamed_net: the report passed"; exit 1; \
	fi
	@grep '^FLOW ERROR: $(BAD)/renamed_net.spef does not match the database' $(BAD)/renamed_net.check || \
	  { echo "renamed_net: the report failed for another reason, see $(BAD)/renamed_net.check"; exit 1; }
	@echo "route-correlation-bad: the report fails without its SPEF and on a SPEF with a net the database lacks"

# Register activity of the RTL on the bench's workload run (a report, not a check)
.PHONY: register-activity
register-activity:
	scripts/register_activity $(BUILD)/activity

# Four-state RTL checks and the buffer read check, each with its bad case
rtl-checks: check-reset-x check-reset-x-bad check-capture-gate check-capture-gate-bad \
  check-buffer-reads check-buffer-reads-bad check-code-memory-reset check-code-memory-reset-bad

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

own-checks: check-scan check-utilization check-reset-x check-capture-gate check-code-memory-reset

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
	@awk '$$1 == 3 && $$2 == 10 { $$3 = "spare_10_flop" } { print }' $(SCAN_CHAINS) > $(OWN)/bad/spare_on_chain.txt
	@[ "$$(diff $(SCAN_CHAINS) $(OWN)/bad/spare_on_chain.txt | grep -c '^[<>]')" = 2 ] || \
	  { echo "spare_on_chain: could not build the case"; exit 1; }
	@if scripts/scan_flush $(NETLIST_DB) $(OWN)/bad/spare_on_chain.txt $(OWN)/bad/scan_spare \
	    > $(OWN)/bad/spare_on_chain.check 2>&1; then \
	  echo "spare_on_chain: the flush passed a chain file with a spare flop"; exit 1; \
	fi
	@grep '^SCAN FLUSH FAIL .*spare flop spare_10_flop on chain 3' $(OWN)/bad/spare_on_chain.check || \
	  { echo "spare_on_chain: the flush failed for another reason, see $(OWN)/bad/spare_on_chain.check"; exit 1; }
	@echo "check-scan-bad: the flush fails on a chain with two scan inputs swapped and on a chain file with a spare flop"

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

# Reset-free registers at the code memory's pins, other than its enable
CODE_RESET := $(BUILD)/code_reset

.PHONY: check-code-memory-reset check-code-memory-reset-bad

check-code-memory-reset:
	scripts/code_memory_reset.py $(CODE_RESET)/check

# The case puts the core reset back on the address register in a copy of the correlator.
check-code-memory-reset-bad:
	@mkdir -p $(CODE_RESET)/bad
	@perl -0pe 's/  always_ff \@\(posedge code_clk\) begin\n    if \(read_command\) begin/  always_ff \@(posedge code_clk or negedge rst_n) begin\n    if (!rst_n) begin\n      ram_address_q <= 8\x27h00;\n    end else if (read_command) begin/' \
	  rtl/correlator.sv > $(CODE_RESET)/bad/correlator.sv
	@[ "$$(diff rtl/correlator.sv $(CODE_RESET)/bad/correlator.sv | grep -c '^[<>]')" = 6 ] || \
	  { echo "address_reset: could not build the case"; exit 1; }
	@if scripts/code_memory_reset.py $(CODE_RESET)/bad/run $(CODE_RESET)/bad/correlator.sv \
	    > $(CODE_RESET)/bad/address_reset.check 2>&1; then \
	  echo "address_reset: the check passed"; exit 1; \
	fi
	@grep -m 1 '^CODE MEMORY RESET FAIL register u_correlator.ram_address_q\[0\] .* has a reset and drives A_ADDR' \
	    $(CODE_RESET)/bad/address_reset.check || \
	  { echo "address_reset: the check failed for another reason, see $(CODE_RESET)/bad/address_reset.check"; exit 1; }
	@echo "check-code-memory-reset-bad: the check fails when the code memory's address register has a reset"

# Delay-buffer reads over the sign-off bench runs in Verilator
# A buffer that keeps taps when it should read them can still pass the sign-off
# bench, whose outputs stay invalid for D + 3 frames after a lock, so this
# check compares the buffer's outputs and taps with those of release 1.0's
# four-read buffer in every cycle, and reports the macro reads of each run.
BUFFER_READS := $(BUILD)/reads

.PHONY: check-buffer-reads check-buffer-reads-bad

check-buffer-reads:
	scripts/buffer_reads $(BUFFER_READS)/check

# One case drops the written-sample count from the condition for kept taps in a
# copy of the delay buffer, and one holds channel 7's newest-tap read decode at
# 1 (the mutant that survives the sign-off bench). The sign-off bench passes on
# both, and the check must fail on each.
check-buffer-reads-bad:
	@mkdir -p $(BUFFER_READS)/bad
	@for case in uncounted_keep newest_read_stuck; do \
	  case $$case in \
	    uncounted_keep) edit='s/ && written_count\[c\] > 10.d1;/;/' ;; \
	    newest_read_stuck) edit="s/assign read_newest = schedule == 3'd0;/assign read_newest = c == 7 || schedule == 3'd0;/" ;; \
	  esac; \
	  mkdir -p $(BUFFER_READS)/bad/$$case; \
	  sed "$$edit" rtl/delay_buffer.sv > $(BUFFER_READS)/bad/$$case/delay_buffer.sv; \
	  [ "$$(diff rtl/delay_buffer.sv $(BUFFER_READS)/bad/$$case/delay_buffer.sv | grep -c '^[<>]')" = 2 ] || \
	    { echo "$$case: could not build the case"; exit 1; }; \
	  if scripts/buffer_reads $(BUFFER_READS)/bad/$$case/run $(BUFFER_READS)/bad/$$case/delay_buffer.sv \
	      > $(BUFFER_READS)/bad/$$case.check 2>&1; then \
	    echo "$$case: the check passed"; exit 1; \
	  fi; \
	  if grep '^BUFFER READS FAIL .*the bench did not pass' $(BUFFER_READS)/bad/$$case.check; then \
	    echo "$$case: the sign-off bench failed as well, so the case no longer shows what it should"; exit 1; \
	  fi; \
	  grep -m 1 '^BUFFER READS FAIL [0-9]* cycles with other outputs' $(BUFFER_READS)/bad/$$case.check || \
	    { echo "$$case: the check failed for another reason, see $(BUFFER_READS)/bad/$$case.check"; exit 1; }; \
	done
	@echo "check-buffer-reads-bad: the check fails on kept taps without two written samples and on a newest-tap read held at 1"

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

# Power on the bench's workload at the typical corner, on the placed database
# or on another through POWER_DB. POWER_ACTIVITY names the activity folder of
# an earlier estimate of the same database, whose simulation is then reused.
POWER_DB ?= $(BUILD)/4_place.odb
POWER_OUT ?= $(BUILD)/power/$(basename $(notdir $(POWER_DB)))
POWER_ACTIVITY ?=

POWER_BAD := $(BUILD)/power/bad
# Clock tree energy per clock sink and clock cycle, for a database without its
# tree: on run 13's clock tree database the estimate gave 19.01 mW for the
# clk_core tree of 7,645 sinks at 117.6 MHz.
export POWER_TREE_SINK_FJ ?= 21.1

.PHONY: power-estimate power-estimate-bad power-pulse power-breakdown power-breakdown-bad

power-estimate: $(POWER_DB)
	scripts/power_estimate $(POWER_DB) $(POWER_OUT) $(POWER_ACTIVITY)
	@cat $(POWER_OUT)/breakdown.txt

# Power between pulses and energy per pulse, by unit, from windows of the
# workload run that power-estimate built for the same database
power-pulse:
	python3 scripts/power_pulse.py $(POWER_DB) $(POWER_OUT)

# One case gives an empty activity file, and one keeps only the clock nets of
# the activity that power-estimate simulated on the same database.
power-estimate-bad:
	@[ -s $(POWER_OUT)/activity/activity.saif ] || { echo "power-estimate-bad: no activity in $(POWER_OUT), run power-estimate first"; exit 1; }
	@rm -rf $(POWER_BAD)/empty_activity $(POWER_BAD)/clock_activity
	@mkdir -p $(POWER_BAD)/empty_activity $(POWER_BAD)/clock_activity
	@: > $(POWER_BAD)/empty_activity/activity.saif
	@awk '!/\(TC [0-9]+\)\)$$/ || /^ *\((clk_core|clk_reg) /' $(POWER_OUT)/activity/activity.saif \
	  > $(POWER_BAD)/clock_activity/activity.saif
	@[ "$$(grep -c '(TC ' $(POWER_BAD)/clock_activity/activity.saif)" -ge 2 ] || \
	  { echo "clock_activity: could not build the case"; exit 1; }
	@for case in empty_activity:'.*activity.saif: no duration or time scale' \
	    clock_activity:'activity covers [0-9]* of [0-9]* pins'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  cp $(POWER_OUT)/activity/memory_accesses.txt $(POWER_BAD)/$$name/; \
	  if scripts/power_estimate $(POWER_DB) $(POWER_BAD)/$$name/estimate $(POWER_BAD)/$$name \
	      > $(POWER_BAD)/$$name.check 2>&1; then \
	    echo "$$name: the estimate passed"; exit 1; \
	  fi; \
	  grep "^POWER ESTIMATE FAIL $$expected" $(POWER_BAD)/$$name.check || \
	    { echo "$$name: the estimate failed for another reason, see $(POWER_BAD)/$$name.check"; exit 1; }; \
	done
	@echo "power-estimate-bad: the estimate fails on an empty activity file and on clock activity alone"

# Power goal on the final database
# Sign-off weighs the memories' enables as independent, which reads their
# power far too low once reads are rare, so the estimate with counted memory
# accesses is held to the same goal.
POWER_GOAL_MW = $(shell python3 -c 'import tomllib; print(next(goal["max"] for goal in tomllib.load(open("signoff/aligner.toml", "rb"))["goal"] if goal["figure"] == "power_mw"))')
POWER_FINAL := $(BUILD)/power/6_final

.PHONY: check-power check-power-bad
check-power: $(FINAL_DB)
	@[ -n "$(POWER_GOAL_MW)" ] || { echo "check-power: signoff/aligner.toml has no power_mw goal"; exit 1; }
	scripts/power_estimate $(FINAL_DB) $(POWER_FINAL)
	python3 scripts/check_power.py $(POWER_FINAL)/breakdown.tsv $(POWER_GOAL_MW)

# The final estimate with 20 mW more in one unit, as a unit that toggled more
# would read
check-power-bad:
	@[ -s $(POWER_FINAL)/breakdown.tsv ] || { echo "check-power-bad: run check-power first"; exit 1; }
	@mkdir -p $(POWER_BAD)
	@awk -F'\t' -v OFS='\t' '$$1 == "u_resampler" || $$1 == "total" { $$7 += 20; $$9 += 20 } { print }' \
	  $(POWER_FINAL)/breakdown.tsv > $(POWER_BAD)/raised.tsv
	@if python3 scripts/check_power.py $(POWER_BAD)/raised.tsv $(POWER_GOAL_MW) > $(POWER_BAD)/raised.check 2>&1; then \
	  echo "check-power-bad: the check passed"; exit 1; \
	fi
	@grep '^CHECK POWER FAIL .* mW on the workload' $(POWER_BAD)/raised.check || \
	  { echo "check-power-bad: the check failed for another reason, see $(POWER_BAD)/raised.check"; exit 1; }
	@echo "check-power-bad: the power check fails on an estimate 20 mW higher"

# Breakdown of a sign-off run's instance power by unit and group, with the
# units taken from the final netlist
SIGNOFF_POWER ?= $(BUILD)/signoff/full/power/instances.tsv
POWER_NETLIST ?= $(BUILD)/6_final.v
POWER_BREAKDOWN ?= $(BUILD)/power/signoff_breakdown.tsv
MEMORY_TYP_LIBS := $(foreach macro,$(call design_field,macros),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

power-breakdown:
	@mkdir -p $(dir $(POWER_BREAKDOWN))
	python3 scripts/power_breakdown.py $(SIGNOFF_POWER) $(POWER_NETLIST) $(STDCELL_LIB_TYP) $(MEMORY_TYP_LIBS) \
	  --tsv $(POWER_BREAKDOWN)

# One case cuts the table short after three fields of its last line, and one
# puts a word in a power column.
power-breakdown-bad:
	@mkdir -p $(POWER_BAD)
	@head -n 1000 $(SIGNOFF_POWER) | sed '$$ s/\t[^\t]*\t[^\t]*\t[^\t]*$$//' > $(POWER_BAD)/cut_table.tsv
	@awk -F'\t' -v OFS='\t' 'NR == 2 {$$4 = "n/a"} {print}' $(SIGNOFF_POWER) > $(POWER_BAD)/word_in_column.tsv
	@for case in cut_table:'.*line 1000: 3 fields, expected 6' word_in_column:'.*line 2: a power figure is not a number'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if python3 scripts/power_breakdown.py $(POWER_BAD)/$$name.tsv $(POWER_NETLIST) $(STDCELL_LIB_TYP) $(MEMORY_TYP_LIBS) \
	      --tsv $(POWER_BAD)/$$name.breakdown.tsv > $(POWER_BAD)/$$name.check 2>&1; then \
	    echo "$$name: the breakdown passed"; exit 1; \
	  fi; \
	  grep "^POWER BREAKDOWN FAIL $$expected" $(POWER_BAD)/$$name.check || \
	    { echo "$$name: the breakdown failed for another reason, see $(POWER_BAD)/$$name.check"; exit 1; }; \
	done
	@echo "power-breakdown-bad: the breakdown fails on a table cut short and on a word in a power column"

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
	    check-capture-gate check-capture-gate-bad check-buffer-reads check-buffer-reads-bad \
	    check-code-memory-reset check-code-memory-reset-bad \
	    check-power check-power-bad eco-signoff-compare eco-signoff-compare-bad; do \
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

# Figures of the integration notes
# One OpenROAD session per corner times the final database with that corner's
# parasitics alone, and a last session writes the report from those timings,
# the database, the build's reports and sign-off's output (HANDOFF_SIGNOFF).
# The target has no prerequisites, so that it reads a finished build folder,
# which may be read-only, without rebuilding anything in it.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/full
HANDOFF_REPORT ?= $(BUILD)/reports/handoff_figures.txt
HANDOFF_WORK ?= $(basename $(HANDOFF_REPORT))
HANDOFF_ENV = HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_REPORT=$(HANDOFF_REPORT) HANDOFF_WORK=$(HANDOFF_WORK)

# Layout reports beyond sign-off, on the final GDS: the kit's density deck,
# and its antenna deck with the ratios summed from Metal1 up and only a diode
# on the net counted as protection (scripts/layout_reports.py). Reports, not
# checks: they fail only when a deck cannot run or be read. About 13 minutes
# each at one thread.
LAYOUT_REPORTS := $(BUILD)/layout_reports
.PHONY: density-report antenna-report
density-report antenna-report:
	python3 scripts/layout_reports.py $(patsubst %-report,%,$@) $(BUILD)/6_final.gds $(TOP) $(LAYOUT_REPORTS) $(THREADS)

.PHONY: handoff-figures handoff-figures-bad

handoff-figures:
	@rm -f $(HANDOFF_REPORT)
	@mkdir -p $(HANDOFF_WORK)
	@for corner in $(VIEW_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner $(OPENROAD) scripts/handoff_figures.tcl > $(HANDOFF_WORK)/$$corner.log 2>&1 || \
	    { grep '^FAIL' $(HANDOFF_WORK)/$$corner.log; \
	      echo "FAIL handoff-figures: the $$corner session failed, see $(HANDOFF_WORK)/$$corner.log"; exit 1; }; \
	done
	@$(HANDOFF_ENV) $(OPENROAD) scripts/handoff_figures.tcl > $(HANDOFF_WORK)/report.log 2>&1 || \
	  { grep '^FAIL' $(HANDOFF_WORK)/report.log; \
	    echo "FAIL handoff-figures: the report failed, see $(HANDOFF_WORK)/report.log"; exit 1; }
	@cat $(HANDOFF_REPORT)

# Each case links to every file of the sign-off folder but one sta.tsv, which
# is left out or cut short, and the report must fail with the message named.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-figures-bad:
	@rm -rf $(HANDOFF_BAD)
	@for case in missing_timing truncated_timing; do \
	  folder=$(HANDOFF_BAD)/$$case; \
	  mkdir -p $$folder; \
	  for entry in $(HANDOFF_SIGNOFF)/*; do \
	    [ "$$(basename $$entry)" = timing ] || ln -s $$(realpath $$entry) $$folder/; \
	  done; \
	  for table in $(HANDOFF_SIGNOFF)/timing/*/*/sta.tsv; do \
	    relative=$${table#$(HANDOFF_SIGNOFF)/}; \
	    mkdir -p $$folder/$$(dirname $$relative); \
	    ln -s $$(realpath $$table) $$folder/$$relative; \
	  done; \
	done
	@rm $(HANDOFF_BAD)/missing_timing/timing/shift/fast_*/sta.tsv
	@table=$$(echo $(HANDOFF_BAD)/truncated_timing/timing/func/slow_*/sta.tsv); \
	  rm $$table; head -n 40000 $(HANDOFF_SIGNOFF)/timing/func/slow_*/sta.tsv > $$table
	@for case in missing_timing:'timing/shift/fast_[^/]*/sta.tsv is missing' \
	    truncated_timing:'timing/func/slow_[^/]*/sta.tsv has no end line'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if HANDOFF_SIGNOFF=$(HANDOFF_BAD)/$$name HANDOFF_REPORT=$(HANDOFF_BAD)/$$name.txt HANDOFF_WORK=$(HANDOFF_WORK) \
	      $(OPENROAD) scripts/handoff_figures.tcl > $(HANDOFF_BAD)/$$name.check 2>&1; then \
	    echo "$$name: the report was written"; exit 1; \
	  fi; \
	  grep "^FAIL .*$$expected" $(HANDOFF_BAD)/$$name.check || \
	    { echo "$$name: the report failed for another reason, see $(HANDOFF_BAD)/$$name.check"; exit 1; }; \
	done
	@echo "handoff-figures-bad: the report fails on a missing and on a truncated sta.tsv"

# The eco stage's worst slack by corner, mode, check and path group against
# sign-off's (ECO_SIGNOFF, its output folder). Port paths are reported, and
# paths without a port must agree within 1 ps. Like handoff-figures, the
# target has no prerequisites and reads a finished build folder.
ECO_TIMING ?= $(BUILD)/reports/eco_timing.tsv
ECO_SIGNOFF ?= $(BUILD)/signoff/full
ECO_COMPARE_BAD := $(BUILD)/eco_compare/bad

.PHONY: eco-signoff-compare eco-signoff-compare-bad

eco-signoff-compare:
	python3 scripts/eco_signoff_compare.py $(ECO_TIMING) $(ECO_SIGNOFF)

# One case cuts the eco table's last row, one leaves out a sign-off timing
# table, one cuts a sign-off timing table short, and one moves a slack of a
# path without a port by 10 ps.
eco-signoff-compare-bad:
	@rm -rf $(ECO_COMPARE_BAD)
	@mkdir -p $(ECO_COMPARE_BAD)
	@for case in cut_row missing_timing truncated_timing moved_slack; do \
	  mkdir -p $(ECO_COMPARE_BAD)/$$case/signoff/timing; \
	  cp $(ECO_TIMING) $(ECO_COMPARE_BAD)/$$case/eco_timing.tsv; \
	  for table in $(ECO_SIGNOFF)/timing/*/*/sta.tsv; do \
	    relative=$${table#$(ECO_SIGNOFF)/}; \
	    mkdir -p $(ECO_COMPARE_BAD)/$$case/signoff/$$(dirname $$relative); \
	    ln -s $$(realpath $$table) $(ECO_COMPARE_BAD)/$$case/signoff/$$relative; \
	  done; \
	done
	@sed -i '$$d' $(ECO_COMPARE_BAD)/cut_row/eco_timing.tsv
	@rm $(ECO_COMPARE_BAD)/missing_timing/signoff/timing/shift/fast_*/sta.tsv
	@table=$$(echo $(ECO_COMPARE_BAD)/truncated_timing/signoff/timing/func/slow_*/sta.tsv); \
	  rm $$table; head -n 1000 $(ECO_SIGNOFF)/timing/func/slow_*/sta.tsv > $$table
	@awk -F'\t' -v OFS='\t' '$$1 == "slow" && $$2 == "func" && $$3 == "setup" && $$4 == "other" \
	  { $$5 = sprintf("%.4f", $$5 + 0.010) } { print }' $(ECO_TIMING) > $(ECO_COMPARE_BAD)/moved_slack/eco_timing.tsv
	@[ "$$(diff $(ECO_TIMING) $(ECO_COMPARE_BAD)/moved_slack/eco_timing.tsv | grep -c '^[<>]')" = 2 ] || \
	  { echo "moved_slack: could not build the case"; exit 1; }
	@for case in cut_row:'.*has no row for fast shift hold other' \
	    missing_timing:'.*timing/shift/fast_[^/]*/sta.tsv is missing' \
	    truncated_timing:'.*timing/func/slow_[^/]*/sta.tsv has no end line' \
	    moved_slack:'slow func setup other: +[0-9.]* ps, over'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if python3 scripts/eco_signoff_compare.py $(ECO_COMPARE_BAD)/$$name/eco_timing.tsv $(ECO_COMPARE_BAD)/$$name/signoff \
	      > $(ECO_COMPARE_BAD)/$$name.check 2>&1; then \
	    echo "$$name: the comparison passed"; exit 1; \
	  fi; \
	  grep "^ECO SIGNOFF COMPARE FAIL $$expected" $(ECO_COMPARE_BAD)/$$name.check || \
	    { echo "$$name: the comparison failed for another reason, see $(ECO_COMPARE_BAD)/$$name.check"; exit 1; }; \
	done
	@echo "eco-signoff-compare-bad: the comparison fails on a cut eco table, a missing and a truncated sign-off table, and a moved slack"
