# Eco stage qualification on planted late changes
# Run from the repository's root:
#   make -f runs/eco_qualification/Makefile SOURCE=<build folder of a routed run> [target]

SOURCE ?= build/aligner
WORK ?= build/eco_qualification
THREADS := 4
HERE := runs/eco_qualification

export TOP := aligner
export FLOW_DIR := flow
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
export THREADS
include flow/settings.mk

# Planted changes
WEAKENED_CELLS := 12
CELLS_PER_PATH := 3
REMOVED_HOLD_BUFFERS := 4
CHAIN_LENGTH := 32
CHAIN_BUFFER := sg13g2_buf_1

OPENROAD := openroad -no_init -no_splash -exit
comma := ,
CHECKS := slack$(comma)routing$(comma)drc
# The flow's own rule runs the stage, on a case folder as its build folder.
# The planted database must not be remade from the earlier stages' stamps.
FLOW_MAKE = $(MAKE) --no-print-directory -f Makefile BUILD=$(WORK)/$(1) THREADS=$(THREADS) -o $(WORK)/$(1)/6_route.odb

.PHONY: all repair beyond repair-signoff clock-check-bad open-check clean
.DELETE_ON_ERROR:
.SECONDARY:

all: repair beyond repair-signoff clock-check-bad open-check

timed = start=$$(date +%s); $(1); status=$$?; echo "$(2): $$(( $$(date +%s) - start )) s" >> $(WORK)/times.txt; exit $$status

# Copy of the routed run, with the Liberty copies and memory list that its
# stages read
$(WORK)/source/6_route.odb: $(SOURCE)/6_route.odb
	@mkdir -p $(@D)
	cp $(SOURCE)/6_route.odb $(SOURCE)/1_synth.v $(@D)/
	rm -rf $(@D)/setup
	cp -r $(SOURCE)/setup $(@D)/setup
	chmod -R u+w $(@D)
	echo "$(realpath $(SOURCE)) $$(sha256sum < $(SOURCE)/6_route.odb | cut -c1-16)" > $(@D)/origin.txt

$(WORK)/source/source_timing.txt: $(WORK)/source/6_route.odb $(HERE)/report.tcl $(HERE)/timing.tcl
	$(call timed,env BUILD=$(@D) REPORT_DB=$< REPORT_DIR=$(@D) REPORT_LABEL=source \
	  $(OPENROAD) $(HERE)/report.tcl > $(@D)/source_report.log 2>&1,source report)

# Planted databases
# Each case folder gets the routed run's netlist for sign-off. The flow's
# setup rule makes its Liberty copies and memory list.
$(WORK)/%/6_route.odb: $(WORK)/source/source_timing.txt $(HERE)/plant.tcl $(HERE)/timing.tcl
	@mkdir -p $(@D)/qualification
	cp $(WORK)/source/1_synth.v $(@D)/
	$(call FLOW_MAKE,$*) setup
	$(call timed,env BUILD=$(@D) PLANT_CASE=$* PLANT_DIR=$(@D)/qualification SOURCE_DB=$(WORK)/source/6_route.odb \
	  SOURCE_EXTRACTION=$(WORK)/source/source PLANTED_DB=$@.new WEAKENED_CELLS=$(WEAKENED_CELLS) CELLS_PER_PATH=$(CELLS_PER_PATH) \
	  REMOVED_HOLD_BUFFERS=$(REMOVED_HOLD_BUFFERS) CHAIN_LENGTH=$(CHAIN_LENGTH) CHAIN_BUFFER=$(CHAIN_BUFFER) \
	  $(OPENROAD) $(HERE)/plant.tcl > $(@D)/qualification/plant.log 2>&1,$* plant)
	mv $@.new $@

$(WORK)/%/qualification/planted_timing.txt: $(WORK)/%/6_route.odb $(HERE)/report.tcl
	$(call timed,env BUILD=$(WORK)/$* REPORT_DB=$< REPORT_DIR=$(@D) REPORT_LABEL=planted \
	  $(OPENROAD) $(HERE)/report.tcl > $(@D)/planted_report.log 2>&1,$* planted report)

# Eco stage
# Its exit status is kept, since the case beyond repair is meant to stop it.
$(WORK)/%/qualification/eco_exit.txt: $(WORK)/%/qualification/planted_timing.txt
	rm -f $(WORK)/$*/6_eco.odb $(WORK)/$*/6_eco_rejected.odb $(WORK)/$*/6_eco_unclean.odb
	sha256sum $(WORK)/$*/6_route.odb > $(@D)/route_before_eco.sha256
	status=0; $(call FLOW_MAKE,$*) eco > $(@D)/eco_make.log 2>&1 || status=$$?; echo $$status > $@

# Report on whichever database the stage left
$(WORK)/%/qualification/eco_timing.txt: $(WORK)/%/qualification/eco_exit.txt $(HERE)/report.tcl
	db=$$(ls $(WORK)/$*/6_eco.odb $(WORK)/$*/6_eco_rejected.odb $(WORK)/$*/6_eco_unclean.odb 2>/dev/null | head -n 1); \
	if [ -z "$$db" ]; then echo "no database left by the eco stage" > $(@D)/eco_database.txt; touch $@; exit 0; fi; \
	echo $$db > $(@D)/eco_database.txt; \
	$(call timed,env BUILD=$(WORK)/$* REPORT_DB=$$db REPORT_DIR=$(@D) REPORT_LABEL=eco \
	  $(OPENROAD) $(HERE)/report.tcl > $(@D)/eco_report.log 2>&1,$* eco report)

# The repair case must pass every table check. On the case beyond repair
# the stage must stop with its message, write no 6_eco.odb and leave the
# routed database as it was.
repair: $(WORK)/repair/qualification/eco_timing.txt $(HERE)/tables.tcl
	tclsh $(HERE)/tables.tcl repair $(WORK)/source $(WORK)/repair > $(WORK)/repair/qualification/tables.log 2>&1; \
	  status=$$?; grep -v '^PASS' $(WORK)/repair/qualification/tables.log; exit $$status

beyond: $(WORK)/beyond/qualification/eco_timing.txt $(HERE)/tables.tcl
	-tclsh $(HERE)/tables.tcl beyond $(WORK)/source $(WORK)/beyond > $(WORK)/beyond/qualification/tables.log 2>&1
	@cat $(WORK)/beyond/qualification/tables.log
	@[ "$$(cat $(WORK)/beyond/qualification/eco_exit.txt)" != 0 ] || \
	  { echo "beyond: the eco stage passed a change it could not repair"; exit 1; }
	@grep '^FLOW ERROR' $(WORK)/beyond/logs/6_eco.log
	@[ ! -e $(WORK)/beyond/6_eco.odb ] || { echo "beyond: the eco stage wrote 6_eco.odb"; exit 1; }
	@sha256sum --quiet -c $(WORK)/beyond/qualification/route_before_eco.sha256 || \
	  { echo "beyond: the routed database changed under the eco stage"; exit 1; }
	@echo "beyond: the eco stage stopped, wrote no 6_eco.odb and left the routed database as it was"

# Final views and sign-off's slack, routing and drc checks on the repair case
repair-signoff: $(WORK)/repair/qualification/eco_timing.txt
	$(call timed,$(call FLOW_MAKE,repair) finish > $(WORK)/repair/qualification/finish.log 2>&1,repair finish)
	$(call timed,signoff run signoff/aligner.toml -j $(THREADS) -D build=$(WORK)/repair --only $(CHECKS) \
	  --out $(WORK)/repair/signoff/eco_checks > $(WORK)/repair/qualification/signoff.log 2>&1,repair signoff)
	tail -n 20 $(WORK)/repair/qualification/signoff.log

# The clock comparison must fail on the routed run's clock nets with one trunk
# net a micron shorter, in a copy of the repair case's other figures.
clock-check-bad: $(WORK)/repair/qualification/eco_timing.txt
	@rm -rf $(WORK)/clock_bad
	@mkdir -p $(WORK)/clock_bad/qualification $(WORK)/clock_bad/reports $(WORK)/clock_bad/logs
	cp $(WORK)/repair/qualification/*_timing.txt $(WORK)/repair/qualification/*_route.txt \
	  $(WORK)/repair/qualification/eco_exit.txt $(WORK)/clock_bad/qualification/
	cp $(WORK)/source/source_clocks.txt $(WORK)/clock_bad/qualification/planted_clocks.txt
	cp $(WORK)/repair/reports/eco.txt $(WORK)/clock_bad/reports/
	cp $(WORK)/repair/logs/times.txt $(WORK)/clock_bad/logs/
	awk '$$2 != "default" && !done {$$3 = sprintf("%.2f", $$3 - 1); done = 1} {print}' $(WORK)/source/source_clocks.txt \
	  > $(WORK)/clock_bad/qualification/eco_clocks.txt
	@if tclsh $(HERE)/tables.tcl clock_bad $(WORK)/source $(WORK)/clock_bad > $(WORK)/clock_bad/check.log 2>&1; then \
	  echo "clock-check-bad: the tables passed a changed clock net"; exit 1; \
	fi
	@[ "$$(grep -c '^FAIL clock net' $(WORK)/clock_bad/check.log)" = 1 ] || \
	  { echo "clock-check-bad: the tables failed for another reason, see $(WORK)/clock_bad/check.log"; exit 1; }
	@grep '^FAIL clock net' $(WORK)/clock_bad/check.log
	@echo "clock-check-bad: the comparison fails on one clock net a micron shorter"

# The stage's open check must find no open net on the routed run, keep every
# clock wire through a FIXED and ROUTED round trip, and find the one net whose
# wire lost a segment.
OPEN_CHECK_NET := clknet_tree_2041
open-check: $(WORK)/source/6_route.odb $(HERE)/open_check.tcl flow/eco.tcl
	@mkdir -p $(WORK)/open_check
	$(call timed,env BUILD=$(WORK)/open_check CHECK_DB=$< CHECK_NET=$(OPEN_CHECK_NET) CHECK_OUT=$(WORK)/open_check/open_check.txt \
	  $(OPENROAD) $(HERE)/open_check.tcl > $(WORK)/open_check/open_check.log 2>&1,open check)
	@cat $(WORK)/open_check/open_check.txt

clean:
	rm -rf $(WORK)
