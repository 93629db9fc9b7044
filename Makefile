# Bloater-FDI implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_DIR ?= $(CURDIR)/build/flow
RTL ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
CONFIG := $(CURDIR)/flow/config.mk
SCRIPTS := $(CURDIR)/flow/scripts
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

export FLOW_DIR PLATFORM_DIR SCRIPTS
export FUNC_SDC := $(CURDIR)/constraints/bloater_fdi_func.sdc
export SHIFT_SDC := $(CURDIR)/constraints/bloater_fdi_shift.sdc

ORFS_WORK := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/bloater_fdi/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(ORFS_WORK) VERILOG_FILES="$(RTL)"
OPENROAD := openroad -no_init -no_splash -exit -threads 8

.PHONY: all drc-extra synth floorplan pdn place-global place cts grt route fix pins close final views views-commit check-views check-eco-views check-views-fails eco eco-views eco-touched eco-touched-fails signoff power-sources check-targets check-topmetal2 check-targets-fails scan-shift scan-shift-fails reset-x reset-x-synth reset-x-fails ci ci-flow check-floorplan check-floorplan-fails pictures doc-picture integration-report clock-slack FORCE
all: place
FORCE:

# Content stamps
# A stage reruns only when the content of its inputs changes. Each stamp holds
# a hash over its inputs and the stamp of the stage before, and it is rewritten
# only when that hash changes, so file dates in a fresh checkout don't matter.
# Inputs are named without their folder, so that neither the checkout's nor
# the build folder's place changes a hash.
define stamp
	@mkdir -p $(dir $@)
	@for f in $(sort $1); do echo "$$(basename $$f) $$f"; done | sort | \
	while read name f; do echo "== $$name"; cat $$f; done | sha256sum | cut -d' ' -f1 > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(notdir $@): inputs changed"; fi
endef

# Synthesis
# The SDC only reaches the synthesized netlist through ABC_CLOCK_PERIOD_IN_PS
# in the config, so a constraint edit does not rerun synthesis.
SYNTH_INPUTS := $(RTL) $(CONFIG)

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(FLOW_DIR)/synth.odb: $(FLOW_DIR)/synth.stamp
	rm -rf $(ORFS_WORK)
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v
	cp $(ORFS_WORK)/reports/ihp-sg13g2/bloater_fdi/base/synth_stat.txt $(FLOW_DIR)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth: $(FLOW_DIR)/synth.odb

# SRAM timing views
# The kit's SRAM Liberty states its output load limit in farads (6.4e-14)
# where the library's unit is the picofarad, which stops repair_design
# (RSZ-0169). The flow reads a copy with the limit as 0.064 pF.
SRAM_LIBS := $(addprefix $(FLOW_DIR)/views/RM_IHPSG13_1P_2048x64_c2_bm_bist_,slow_1p08V_125C.lib fast_1p32V_m55C.lib)

$(FLOW_DIR)/views/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed -E 's/max_capacitance[[:space:]]*:[[:space:]]*"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# Floorplan, with the scan flop swap
FLOORPLAN_INPUTS := $(FLOW_DIR)/synth.stamp $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/util.tcl $(SCRIPTS)/settings.tcl $(SCRIPTS)/scan_insert.tcl

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.odb $(SRAM_LIBS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(OPENROAD) -log $(FLOW_DIR)/floorplan.log $(SCRIPTS)/floorplan.tcl

floorplan: $(FLOW_DIR)/floorplan.odb

# Power grid
PDN_INPUTS := $(FLOW_DIR)/floorplan.stamp $(SCRIPTS)/pdn.tcl $(SCRIPTS)/util.tcl $(SCRIPTS)/settings.tcl

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS))

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(OPENROAD) -log $(FLOW_DIR)/pdn.log $(SCRIPTS)/pdn.tcl

pdn: $(FLOW_DIR)/pdn.odb

# Global placement, with the unit fences, the scan stitch and design repair
PLACE_INPUTS := $(FLOW_DIR)/pdn.stamp $(SCRIPTS)/place.tcl $(SCRIPTS)/util.tcl $(SCRIPTS)/settings.tcl $(SCRIPTS)/scan_insert.tcl $(SCRIPTS)/rc.tcl $(FUNC_SDC)

$(FLOW_DIR)/place_global.stamp: $(FLOW_DIR)/pdn.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FLOW_DIR)/place_global.odb: $(FLOW_DIR)/place_global.stamp
	$(OPENROAD) -log $(FLOW_DIR)/place_global.log $(SCRIPTS)/place.tcl

place-global: $(FLOW_DIR)/place_global.odb

# Timing repair and detailed placement
REPAIR_INPUTS := $(FLOW_DIR)/place_global.stamp $(SCRIPTS)/repair.tcl

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/place_global.odb FORCE
	$(call stamp,$(REPAIR_INPUTS))

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp
	$(OPENROAD) -log $(FLOW_DIR)/place.log $(SCRIPTS)/repair.tcl

place: $(FLOW_DIR)/place.odb

# Clock trees and repair with propagated clocks
CTS_INPUTS := $(FLOW_DIR)/place.stamp $(SCRIPTS)/cts.tcl $(SCRIPTS)/util.tcl $(SCRIPTS)/settings.tcl $(FUNC_SDC)

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$(CTS_INPUTS))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	$(OPENROAD) -log $(FLOW_DIR)/cts.log $(SCRIPTS)/cts.tcl

cts: $(FLOW_DIR)/cts.odb

# Global route and antenna repair
GRT_INPUTS := $(FLOW_DIR)/cts.stamp $(SCRIPTS)/route.tcl

$(FLOW_DIR)/grt.stamp: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,$(GRT_INPUTS))

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.stamp
	ROUTE_STAGE=global $(OPENROAD) -log $(FLOW_DIR)/grt.log $(SCRIPTS)/route.tcl

grt: $(FLOW_DIR)/grt.odb

# Fill and detailed route
ROUTE_INPUTS := $(FLOW_DIR)/grt.stamp $(SCRIPTS)/route.tcl

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp
	ROUTE_STAGE=detail $(OPENROAD) -log $(FLOW_DIR)/route.log $(SCRIPTS)/route.tcl

route: $(FLOW_DIR)/route.odb

# Timing fix on extracted parasitics
FIX_INPUTS := $(FLOW_DIR)/route.stamp $(SCRIPTS)/fix.tcl $(SCRIPTS)/extracted.tcl $(FUNC_SDC)

$(FLOW_DIR)/fix.stamp: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,$(FIX_INPUTS))

$(FLOW_DIR)/fix.odb: $(FLOW_DIR)/fix.stamp
	FIX_ROUND=first FIX_STEP=extract $(OPENROAD) -log $(FLOW_DIR)/fix_first_extract.log $(SCRIPTS)/fix.tcl
	FIX_ROUND=first FIX_STEP=repair $(OPENROAD) -log $(FLOW_DIR)/fix_first.log $(SCRIPTS)/fix.tcl
	FIX_ROUND=second FIX_STEP=extract $(OPENROAD) -log $(FLOW_DIR)/fix_second_extract.log $(SCRIPTS)/fix.tcl
	FIX_ROUND=second FIX_STEP=repair $(OPENROAD) -log $(FLOW_DIR)/fix_second.log $(SCRIPTS)/fix.tcl
	FIX_ROUND=third FIX_STEP=extract $(OPENROAD) -log $(FLOW_DIR)/fix_third_extract.log $(SCRIPTS)/fix.tcl
	FIX_ROUND=third FIX_STEP=repair $(OPENROAD) -log $(FLOW_DIR)/fix.log $(SCRIPTS)/fix.tcl

fix: $(FLOW_DIR)/fix.odb

# Final database, netlist, DEF and GDS
# Last electrical repair at the SRAM pins
PINS_INPUTS := $(FLOW_DIR)/fix.stamp $(SCRIPTS)/pins.tcl $(SCRIPTS)/extracted.tcl $(FUNC_SDC)

$(FLOW_DIR)/pins.stamp: $(FLOW_DIR)/fix.odb FORCE
	$(call stamp,$(PINS_INPUTS))

$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/pins.stamp
	PINS_STEP=extract $(OPENROAD) -log $(FLOW_DIR)/pins_extract.log $(SCRIPTS)/pins.tcl
	PINS_STEP=repair $(OPENROAD) -log $(FLOW_DIR)/pins.log $(SCRIPTS)/pins.tcl

pins: $(FLOW_DIR)/pins.odb

# Closing round at 84 MHz
# The fix rounds repair on each round's extraction, and the reroute after the
# last one can undo a repair: in run 023 the third round's pin swap gave
# +0.013 ns and the routed block -0.090 ns. This round, the ECO's round
# script without the stepping's constraints, repairs what the extracted
# block still misses, with the clock tree held, and reroutes only the nets
# that it changed. A block that meets timing is left as it is.
CLOSE_DIR := $(FLOW_DIR)/close
CLOSE_INPUTS := $(FLOW_DIR)/pins.stamp $(CURDIR)/eco/round.tcl $(SCRIPTS)/extracted.tcl $(FUNC_SDC)

$(FLOW_DIR)/close.stamp: $(FLOW_DIR)/pins.odb FORCE
	$(call stamp,$(CLOSE_INPUTS))

$(FLOW_DIR)/close.odb: $(FLOW_DIR)/close.stamp
	mkdir -p $(CLOSE_DIR)
	for step in extract repair; do \
	    CLOSE_ROUND=1 ECO_ROUND=1 ECO_STEP=$$step ECO_SOURCE=$(FLOW_DIR)/pins.odb ECO_DIR=$(CLOSE_DIR) \
	        $(OPENROAD) -log $(CLOSE_DIR)/round1_$$step.log $(CURDIR)/eco/round.tcl; \
	done
	cp $(CLOSE_DIR)/round1.odb $@

close: $(FLOW_DIR)/close.odb

# Final
FINAL_INPUTS := $(FLOW_DIR)/close.stamp $(SCRIPTS)/final.tcl $(SCRIPTS)/extracted.tcl

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/close.odb FORCE
	$(call stamp,$(FINAL_INPUTS))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.stamp
	FINAL_SOURCE=$(FLOW_DIR)/close.odb $(OPENROAD) -log $(FLOW_DIR)/final.log $(SCRIPTS)/final.tcl

final: $(FLOW_DIR)/final.odb

# Hand-off views
# $(call write_views,LAYOUT_DIR,HANDOFF_DIR,ENVIRONMENT,TARGET,DATABASE_TARGET)
# Sessions of their own for the layout, for the constraints of each mode and
# corner, and for the timing model of each corner. Logs and intermediate files
# go to HANDOFF_DIR/work. Each timing model's groups are put in a fixed order
# once it is written (flow/scripts/liberty_order.py), so that a rebuilt model
# equals the committed one.
HANDOFF ?= $(CURDIR)/build/handoff

define write_views
	mkdir -p $(2)/work
	export FLOW_DIR=$(1) HANDOFF_DIR=$(2) VIEWS_TARGET=$(4) VIEWS_SOURCE=$(5) $(3); \
	VIEW=layout $(OPENROAD) -log $(2)/work/layout.log $(SCRIPTS)/views.tcl; \
	grep -q '^\*C_UNIT 1 PF' $(2)/bloater_fdi_typ.spef; \
	sed 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' $(2)/bloater_fdi_typ.spef > $(2)/bloater_fdi_slow.spef; \
	sed 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' $(2)/bloater_fdi_typ.spef > $(2)/bloater_fdi_fast.spef; \
	for corner in slow fast; do \
	    for mode in func shift; do \
	        VIEW=sdc VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) -log $(2)/work/sdc_$${mode}_$$corner.log $(SCRIPTS)/views.tcl; \
	    done; \
	    VIEW=lib VIEW_CORNER=$$corner $(OPENROAD) -log $(2)/work/lib_$$corner.log $(SCRIPTS)/views.tcl; \
	    python3 $(SCRIPTS)/liberty_order.py $(2)/bloater_fdi_$$corner.lib; \
	done; \
	cp $(1)/final.gds $(2)/bloater_fdi.gds; \
	VIEW=manifest $(OPENROAD) -log $(2)/work/manifest.log $(SCRIPTS)/views.tcl
endef

views: $(FLOW_DIR)/final.odb
	$(call write_views,$(FLOW_DIR),$(HANDOFF),,views,final)

# View checks
# Each view set is read back in fresh sessions and its timing models are held
# to the block's own port timing (scripts/check_views.tcl). Each hand-off SDC,
# read alone on its database, is held to the sign-off report's output slack,
# so these checks follow the sign-off runs. The seen-to-fail run spoils a copy
# of the 84 MHz set: a pin left out of the abstract, one setup value of the
# slow model, one clock-to-output table of the fast model taken from the slow
# one, and the shift mode's fast SDC with its port budgets counted from the
# ideal clock.
VIEWS_CHECK := openroad -no_init -no_splash -exit -threads 4 $(CURDIR)/scripts/check_views.tcl

check-views:
	VIEWS_DIR=$(HANDOFF) VIEWS_WORK=$(HANDOFF)/work/check VIEWS_DB=$(FLOW_DIR)/final.odb \
	    VIEWS_SIGNOFF=$(BASE_SIGNOFF_REPORT) $(VIEWS_CHECK)

check-eco-views:
	VIEWS_DIR=$(ECO_HANDOFF) VIEWS_WORK=$(ECO_HANDOFF)/work/check VIEWS_DB=$(ECO_DIR)/final.odb \
	    VIEWS_SIGNOFF=$(ECO_SIGNOFF_REPORT) $(VIEWS_CHECK)

check-views-fails:
	rm -rf $(HANDOFF)/work/spoiled
	python3 tests/cases/views_spoil.py $(HANDOFF) $(HANDOFF)/work/spoiled
	python3 tests/cases/views_spoil_sdc.py $(HANDOFF) $(HANDOFF)/work/spoiled
	if VIEWS_DIR=$(HANDOFF)/work/spoiled VIEWS_WORK=$(HANDOFF)/work/spoiled/work VIEWS_DB=$(FLOW_DIR)/final.odb \
	        VIEWS_SIGNOFF=$(BASE_SIGNOFF_REPORT) $(VIEWS_CHECK) > $(HANDOFF)/work/spoiled/check.log; then \
	    echo "FAIL: the views check passed spoiled views"; exit 1; \
	fi
	grep '^FAIL: the abstract has the netlist' $(HANDOFF)/work/spoiled/check.log
	grep -A5 '^FAIL: slow model' $(HANDOFF)/work/spoiled/check.log | grep -F 'in_data[5] setup_rise'
	grep -A5 '^FAIL: fast model' $(HANDOFF)/work/spoiled/check.log | grep -F 'pipe2_valid setup_rise'
	grep '^FAIL: every feed point of VDD lies on a supply pin' $(HANDOFF)/work/spoiled/check.log
	grep '^pass: the sign-off report' $(HANDOFF)/work/spoiled/check.log
	grep "^FAIL: shift fast constraints read alone give sign-off's output_hold slack" $(HANDOFF)/work/spoiled/check.log

# Committed abstracts and timing models
# Built views carry the same header as the committed ones, so that sign-off
# ([[rebuilt]]) can hold one to the other. After a release build, run
# make views-commit and commit views/.
VIEWS_COMMITTED := bloater_fdi.lef bloater_fdi_slow.lib bloater_fdi_fast.lib

views-commit: views eco-views
	mkdir -p views/base views/eco
	for file in $(VIEWS_COMMITTED); do \
	    cp $(HANDOFF)/$$file views/base/$$file; \
	    cp $(ECO_HANDOFF)/$$file views/eco/$$file; \
	done

# CI gate through global placement
# Fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro or an unconnected supply.
ci-flow: $(FLOW_DIR)/place_global.odb
	for mode in func shift; do \
	    MODE=$$mode CHECK_DB=$< $(OPENROAD) -log $(FLOW_DIR)/ci_$$mode.log $(SCRIPTS)/ci_checks.tcl; \
	    if grep -E 'STA-[0-9]+\].*(not found|no valid objects)' $(FLOW_DIR)/ci_$$mode.log; then \
	        echo "FAIL: a constraint in $$mode mode matches nothing"; exit 1; \
	    fi; \
	done

# Floorplan and scan targets, on the full placement or, with
# CHECK_STAGE=place_global, on the one that CI builds
CHECK_STAGE ?= place
CHECK_DB := $(FLOW_DIR)/$(CHECK_STAGE).odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$< $(OPENROAD) -log $(FLOW_DIR)/check_floorplan.log $(CURDIR)/scripts/check_floorplan.tcl

# The floorplan check must fail on a spoiled design.
check-floorplan-fails: $(CHECK_DB)
	if CHECK_DB=$< CHECK_DAMAGE=$(CURDIR)/tests/cases/floorplan_damage.tcl $(OPENROAD) \
	        -log $(FLOW_DIR)/check_floorplan_damaged.log $(CURDIR)/scripts/check_floorplan.tcl; then \
	    echo "FAIL: the floorplan check passed a spoiled design"; exit 1; \
	fi
	grep "^FAIL" $(FLOW_DIR)/check_floorplan_damaged.log

# Targets that the sign-off command does not measure, on the final layout
# (TARGETS_DB=$(FLOW_DIR)/grt.odb reads the globally routed one)
TARGETS_DB ?= $(FLOW_DIR)/final.odb
TARGETS_LOGS ?= $(FLOW_DIR)
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 2

check-targets: $(TARGETS_DB) $(FLOW_DIR)/floorplan.odb
	CHECK_DB=$< START_DB=$(FLOW_DIR)/floorplan.odb $(CHECK_OPENROAD) \
	    -log $(TARGETS_LOGS)/check_targets.log $(CURDIR)/scripts/check_targets.tcl

check-topmetal2: $(FLOW_DIR)/final.odb
	$(PYTHON_EXE) $(CURDIR)/scripts/check_topmetal2.py $(FLOW_DIR)/final.gds | tee $(TARGETS_LOGS)/check_topmetal2.log

# Every line of both checks must fail on spoiled inputs.
check-targets-fails: $(TARGETS_DB) $(FLOW_DIR)/floorplan.odb
	if CHECK_DB=$< START_DB=$(FLOW_DIR)/floorplan.odb CHECK_DAMAGE=$(CURDIR)/tests/cases/targets_damage.tcl \
	        $(CHECK_OPENROAD) -log $(TARGETS_LOGS)/check_targets_damaged.log $(CURDIR)/scripts/check_targets.tcl; then \
	    echo "FAIL: the targets check passed a spoiled layout"; exit 1; \
	fi
	if grep '^pass:' $(TARGETS_LOGS)/check_targets_damaged.log; then \
	    echo "FAIL: a line of the targets check passed a spoiled layout"; exit 1; \
	fi
	grep '^FAIL:' $(TARGETS_LOGS)/check_targets_damaged.log
	$(PYTHON_EXE) $(CURDIR)/tests/cases/topmetal2_damage.py $(TARGETS_LOGS)/topmetal2_damaged.gds
	if $(PYTHON_EXE) $(CURDIR)/scripts/check_topmetal2.py $(TARGETS_LOGS)/topmetal2_damaged.gds \
	        > $(TARGETS_LOGS)/check_topmetal2_damaged.log; then \
	    echo "FAIL: the TopMetal2 check passed a spoiled GDS"; exit 1; \
	fi
	grep '^FAIL: nothing on TopMetal2' $(TARGETS_LOGS)/check_topmetal2_damaged.log
	grep '^FAIL: TM2.bR: 2 places' $(TARGETS_LOGS)/check_topmetal2_damaged.log

# Scan shift through every chain, and on copies with a spoiled chain
scan-shift: $(FLOW_DIR)/final.odb
	python3 scripts/scan_shift.py $(FLOW_DIR)/final.v

scan-shift-fails: $(FLOW_DIR)/final.odb
	mkdir -p build/scan
	for mode in cut reset; do \
	    python3 tests/cases/scan_spoil.py $$mode $(FLOW_DIR)/final.v build/scan/spoiled_$$mode.v; \
	    if python3 scripts/scan_shift.py build/scan/spoiled_$$mode.v > build/scan/spoiled_$$mode.log; then \
	        echo "FAIL: the scan shift check passed a chain spoiled by $$mode"; exit 1; \
	    fi; \
	    tail -n 1 build/scan/spoiled_$$mode.log | grep -x "SCAN FAIL"; \
	done

# No control output unknown after the resets, in four-state simulation
reset-x-synth: $(FLOW_DIR)/synth.odb
	python3 scripts/reset_x.py $(FLOW_DIR)/synth.v

reset-x: reset-x-synth $(FLOW_DIR)/final.odb
	python3 scripts/reset_x.py --models liberty $(FLOW_DIR)/final.v

reset-x-fails: $(FLOW_DIR)/synth.odb
	mkdir -p build/xsim
	python3 tests/cases/reset_x_spoil.py $(FLOW_DIR)/synth.v build/xsim/spoiled_synth.v
	if python3 scripts/reset_x.py build/xsim/spoiled_synth.v > build/xsim/spoiled_synth.log; then \
	    echo "FAIL: the reset check passed a control output that is never reset"; exit 1; \
	fi
	tail -n 1 build/xsim/spoiled_synth.log | grep -x "X FAIL"

# Feed points of the IR analysis
# The committed list follows the power grid. After a grid change, run
# make power-sources and commit signoff/bloater_fdi.power.toml.
POWER_SOURCES := $(CURDIR)/build/power/sources.toml

$(POWER_SOURCES): $(FLOW_DIR)/final.odb $(CURDIR)/scripts/power_sources.tcl
	@mkdir -p $(dir $@)
	SOURCES_DB=$< SOURCES_OUT=$@ $(CHECK_OPENROAD) -log $(dir $@)/power_sources.log $(CURDIR)/scripts/power_sources.tcl

power-sources: $(POWER_SOURCES)
	cp $< signoff/bloater_fdi.power.toml

# Sign-off
# Timing ECO to 87.5 MHz
# Rounds of resizing and buffering on the signed-off database, each on its
# own extraction. The stepping must leave function, SRAM placement, pins,
# power grid and clock tree as they are, and touch at most 3% of the cells.
ECO_DIR ?= $(CURDIR)/build/eco
ECO_ROUNDS := 1
ECO_PERIOD := 11.428
ECO_SDC := $(CURDIR)/constraints/bloater_fdi_eco.sdc
ECO_INPUTS := $(FLOW_DIR)/final.stamp $(CURDIR)/eco/round.tcl $(SCRIPTS)/extracted.tcl $(FUNC_SDC) $(ECO_SDC)

$(ECO_DIR)/eco.stamp: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$(ECO_INPUTS))

$(ECO_DIR)/round1.odb: $(ECO_DIR)/eco.stamp
	ln -sfn $(FLOW_DIR)/views $(ECO_DIR)/views
	for step in extract repair; do \
	    ECO_ROUND=1 ECO_STEP=$$step ECO_SOURCE=$(FLOW_DIR)/final.odb ECO_DIR=$(ECO_DIR) ECO_SDC=$(ECO_SDC) \
	        $(OPENROAD) -log $(ECO_DIR)/round1_$$step.log $(CURDIR)/eco/round.tcl; \
	done

$(ECO_DIR)/final.stamp: $(ECO_DIR)/round$(lastword $(ECO_ROUNDS)).odb FORCE
	$(call stamp,$(ECO_DIR)/eco.stamp $(SCRIPTS)/final.tcl $(SCRIPTS)/extracted.tcl)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp
	FLOW_DIR=$(ECO_DIR) FINAL_SOURCE=$(ECO_DIR)/round$(lastword $(ECO_ROUNDS)).odb \
	    CELL_PERIOD=$(ECO_PERIOD) ECO_SDC=$(ECO_SDC) \
	    $(OPENROAD) -log $(ECO_DIR)/final.log $(SCRIPTS)/final.tcl

eco: $(ECO_DIR)/final.odb

# The ECO's hand-off views, at 87.5 MHz
ECO_HANDOFF ?= $(CURDIR)/build/handoff_eco

eco-views: $(ECO_DIR)/final.odb
	$(call write_views,$(ECO_DIR),$(ECO_HANDOFF),CELL_PERIOD=$(ECO_PERIOD) ECO_SDC=$(ECO_SDC),eco-views,eco)

# Cells touched by each round and by all together, against the limit
ECO_DEFS := $(FLOW_DIR)/final.def $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round$(round).def)

eco-touched: $(ECO_DIR)/final.odb
	$(PYTHON_EXE) scripts/eco_touched.py $(ECO_DEFS) | tee $(ECO_DIR)/touched.txt

# The count must fail on spoiled rounds: too many cells in all, a moved macro
# and a changed grid stripe.
eco-touched-fails: $(ECO_DIR)/final.odb
	mkdir -p $(ECO_DIR)/damaged
	$(PYTHON_EXE) tests/cases/eco_damage.py $(FLOW_DIR)/final.def $(ECO_DIR)/damaged
	if $(PYTHON_EXE) scripts/eco_touched.py $(FLOW_DIR)/final.def $(ECO_DIR)/damaged/round1.def \
	        $(ECO_DIR)/damaged/round2.def > $(ECO_DIR)/damaged/touched.txt; then \
	    echo "FAIL: the touch count passed spoiled rounds"; exit 1; \
	fi
	test $$(grep -c '^FAIL' $(ECO_DIR)/damaged/touched.txt) -eq 3
	cat $(ECO_DIR)/damaged/touched.txt

# Figures for the integration notes
# Clock insertion delay and input capacitance at each corner, one corner a
# session, then the supply pins and the sign-off figures, for the base layout
# and the ECO's. It reads the reports of make signoff and make eco-touched.
REPORT_DIR ?= $(CURDIR)/build/integration
BASE_SIGNOFF_REPORT ?= $(CURDIR)/$(SIGNOFF_OUT)/report.json
ECO_SIGNOFF_REPORT ?= $(CURDIR)/$(ECO_SIGNOFF_OUT)/report.json

# $(call report_layout,NAME,LAYOUT_DIR,SIGNOFF_REPORT,ENVIRONMENT)
define report_layout
	for part in slow fast figures; do \
	    REPORT_LAYOUT=$(2)/final REPORT_PART=$$part REPORT_OUT=$(REPORT_DIR)/$(1)_$$part.txt \
	        REPORT_SIGNOFF=$(3) REPORT_SOURCES=$(CURDIR)/signoff/bloater_fdi.power.toml $(4) \
	        $(CHECK_OPENROAD) $(CURDIR)/scripts/integration_report.tcl > $(REPORT_DIR)/$(1)_$$part.log 2>&1 || \
	        { tail -n 3 $(REPORT_DIR)/$(1)_$$part.log; exit 1; }; \
	done
endef

integration-report: $(FLOW_DIR)/final.odb $(ECO_DIR)/final.odb
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/integration.txt $(REPORT_DIR)/{base,eco}_{slow,fast,figures}.txt
	$(call report_layout,base,$(FLOW_DIR),$(BASE_SIGNOFF_REPORT),REPORT_LEF=$(HANDOFF)/bloater_fdi.lef)
	$(call report_layout,eco,$(ECO_DIR),$(ECO_SIGNOFF_REPORT),CELL_PERIOD=$(ECO_PERIOD) REPORT_LEF=$(ECO_HANDOFF)/bloater_fdi.lef REPORT_TOUCHED=$(ECO_DIR)/touched.txt)
	cat $(REPORT_DIR)/{base,eco}_{slow,fast,figures}.txt > $(REPORT_DIR)/integration.txt
	cat $(REPORT_DIR)/integration.txt

# Worst setup and hold slack of each clock, in each mode at the slow and fast
# corners, for the base layout and the ECO's
clock-slack: $(FLOW_DIR)/final.odb $(ECO_DIR)/final.odb
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/clock_slack.txt
	for layout in base eco; do \
	    for mode in func shift; do \
	        for corner in slow fast; do \
	            if [ $$layout = base ]; then env=""; dir=$(FLOW_DIR); \
	            else env="CELL_PERIOD=$(ECO_PERIOD) ECO_SDC=$(ECO_SDC)"; dir=$(ECO_DIR); fi; \
	            env $$env SLACK_LAYOUT=$$dir/final SLACK_CORNER=$$corner SLACK_MODE=$$mode \
	                $(CHECK_OPENROAD) $(CURDIR)/scripts/clock_slack.tcl > $(REPORT_DIR)/clock_slack.log 2>&1 || \
	                { tail -n 3 $(REPORT_DIR)/clock_slack.log; exit 1; }; \
	            grep '^slack ' $(REPORT_DIR)/clock_slack.log | sed "s/^slack /$$layout /" >> $(REPORT_DIR)/clock_slack.txt; \
	        done; \
	    done; \
	done
	cat $(REPORT_DIR)/clock_slack.txt

# Rebuilds what is out of date up to the GDS and the hand-off views, then
# runs the sign-off command and the project's own checks. Every step runs
# and is counted, and the target fails at the end if one failed.
SIGNOFF_OUT ?= build/signoff/full
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_SIGNOFF := signoff run signoff/bloater_fdi_eco.toml -j 8
SIGNOFF_LOGS := $(CURDIR)/build/signoff/own

signoff: $(FLOW_DIR)/final.odb views $(POWER_SOURCES)
	@mkdir -p $(SIGNOFF_LOGS); passed=0; failed=0; \
	run() { \
	    name=$$1; shift; start=$$(date +%s); \
	    if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=pass; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; tail -n 15 $(SIGNOFF_LOGS)/$$name.log; \
	    fi; \
	    echo "$$verdict: $$name ($$(( $$(date +%s) - start )) s)"; \
	}; \
	run power-sources cmp $(POWER_SOURCES) signoff/bloater_fdi.power.toml; \
	run signoff $(SIGNOFF) -D flow=$(FLOW_DIR) -D layout=$(FLOW_DIR)/final -D handoff=$(HANDOFF) --out $(SIGNOFF_OUT); \
	run targets $(MAKE) --no-print-directory check-targets TARGETS_LOGS=$(SIGNOFF_LOGS); \
	run topmetal2 $(MAKE) --no-print-directory check-topmetal2 TARGETS_LOGS=$(SIGNOFF_LOGS); \
	run targets-fails $(MAKE) --no-print-directory check-targets-fails TARGETS_LOGS=$(SIGNOFF_LOGS); \
	run scan-shift $(MAKE) --no-print-directory scan-shift; \
	run scan-shift-fails $(MAKE) --no-print-directory scan-shift-fails; \
	run reset-x $(MAKE) --no-print-directory reset-x; \
	run reset-x-fails $(MAKE) --no-print-directory reset-x-fails; \
	run views-check $(MAKE) --no-print-directory check-views; \
	run views-check-fails $(MAKE) --no-print-directory check-views-fails; \
	run eco $(MAKE) --no-print-directory eco; \
	run eco-views $(MAKE) --no-print-directory eco-views; \
	run eco-signoff $(ECO_SIGNOFF) -D flow=$(FLOW_DIR) -D layout=$(ECO_DIR)/final -D base=$(FLOW_DIR)/final \
	    -D handoff=$(ECO_HANDOFF) --out $(ECO_SIGNOFF_OUT); \
	run eco-views-check $(MAKE) --no-print-directory check-eco-views; \
	run eco-touched $(MAKE) --no-print-directory eco-touched; \
	run eco-touched-fails $(MAKE) --no-print-directory eco-touched-fails; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The kit's extra rule decks, run once on a release GDS. Two of them run for
# hours on this outline.
drc-extra: $(FLOW_DIR)/final.odb
	signoff run signoff/bloater_fdi_drc_extra.toml --only drc -j 4 -D flow=$(FLOW_DIR) \
	    -D layout=$(FLOW_DIR)/final --out build/signoff/drc_extra

# Continuous integration
# Every step runs, whatever the one before gave, and is counted. Each step's
# output goes to build/ci/STEP.log, and the last line is the tally.
SIGNOFF := signoff run signoff/bloater_fdi.toml -j 8
CI_LOGS := $(CURDIR)/build/ci

ci:
	@mkdir -p $(CI_LOGS); passed=0; failed=0; \
	run() { \
	    name=$$1; shift; start=$$(date +%s); \
	    if "$$@" > $(CI_LOGS)/$$name.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=pass; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; tail -n 15 $(CI_LOGS)/$$name.log; \
	    fi; \
	    echo "$$verdict: $$name ($$(( $$(date +%s) - start )) s)"; \
	}; \
	run model python3 -m pytest -q tests/test_model.py; \
	run bench $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci; \
	run flow $(MAKE) --no-print-directory ci-flow; \
	run early $(SIGNOFF) --early $(FLOW_DIR)/place_global.odb --out build/signoff/early; \
	run floorplan $(MAKE) --no-print-directory check-floorplan CHECK_STAGE=place_global; \
	run floorplan-fails $(MAKE) --no-print-directory check-floorplan-fails CHECK_STAGE=place_global; \
	run reset-x $(MAKE) --no-print-directory reset-x-synth; \
	run reset-x-fails $(MAKE) --no-print-directory reset-x-fails; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Pictures of the floorplan and the placement
pictures: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/pdn.png $(FLOW_DIR)/place.png

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb
	echo 'read_db $<; write_def $@' > $(FLOW_DIR)/write_def.tcl
	$(OPENROAD) $(FLOW_DIR)/write_def.tcl

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def $(SCRIPTS)/picture.py
	$(PYTHON_EXE) $(SCRIPTS)/picture.py $< $@ $(if $(filter place,$*),Metal1,TopMetal1,Metal5,Metal4)

# The README's picture of the routed block, committed with this rule
doc-picture: $(FLOW_DIR)/final.odb $(SCRIPTS)/unit_picture.py
	mkdir -p doc/images
	$(PYTHON_EXE) $(SCRIPTS)/unit_picture.py $(FLOW_DIR)/final.def doc/images/routed.png
