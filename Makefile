# Ispica-MBS build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
VARIANT ?= base

DESIGN_CONFIG := $(CURDIR)/flow/config.mk
WORK_HOME := $(CURDIR)/build/flow_work
RESULTS := $(WORK_HOME)/results/asap7/ispica_mbs/$(VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/ispica_mbs/$(VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/ispica_mbs/$(VARIANT)

# The platform sets DONT_USE_CELLS itself, so only the command line overrides it.
# DFFHQx4 has no scan twin, and the SDFH flops come in by the scan script alone.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' TMPDIR=/tmp

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
CHECK_ENV = ISPICA_DB=$(CHECK_DB) ISPICA_CONFIG=$(CHECK_CONFIG) ISPICA_CHAINS=$(REPORTS)/scan_chains.txt
CHECK_DB ?= $(RESULTS)/3_place.odb
CHECK_CONFIG ?= $(DESIGN_CONFIG)
EARLY_DB ?= $(RESULTS)/3_place.odb

.PHONY: synth floorplan place cts grt route final early check check-negative check-targets check-targets-negative \
	scan-shift scan-shift-negative reset-unknown reset-unknown-negative eco signoff timing clean

# Flow stages, each restarting from the previous stage's database
synth floorplan place cts grt route:
	$(ORFS) $@

final:
	$(ORFS) finish

# Timing ECO on the routed database of variant ECO_FROM, timed on that variant's sign-off parasitics,
# written as variant VARIANT and finished
ECO_FROM ?= base
ECO_SPEF_DIR ?= build/signoff/ispica_mbs/parasitics
# Margins for the estimated wires of the nets that the repair changes
ECO_SETTINGS = SETUP_SLACK_MARGIN=10 SLEW_MARGIN=10
eco:
	test -f $(ECO_SPEF_DIR)/SS.spef -a -f $(ECO_SPEF_DIR)/FF.spef
	for kind in results logs reports objects; do \
		mkdir -p $(WORK_HOME)/$$kind/asap7/ispica_mbs/$(VARIANT); \
		cp -a $(WORK_HOME)/$$kind/asap7/ispica_mbs/$(ECO_FROM)/. $(WORK_HOME)/$$kind/asap7/ispica_mbs/$(VARIANT)/; \
	done
	rm -f $(RESULTS)/6_* $(LOGS)/6_*
	ISPICA_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) $(ORFS) $(ECO_SETTINGS) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) $(ECO_SETTINGS) finish

# Sign-off
early:
	signoff run signoff/ispica_mbs.toml --early $(EARLY_DB)

signoff:
	signoff run signoff/ispica_mbs.toml -D variant=$(VARIANT) -j $(NUM_CORES)

# Own floorplan and scan checks
check:
	$(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl

check-negative:
	ISPICA_DB=$(CHECK_DB) ISPICA_CONFIG=$(CHECK_CONFIG) ISPICA_CHAINS=$(REPORTS)/scan_chains.txt \
	ISPICA_SCRATCH=$(WORK_HOME)/negative bash scripts/check_negative.sh

clean:
	rm -rf $(WORK_HOME)/results/asap7/ispica_mbs/$(VARIANT) $(WORK_HOME)/logs/asap7/ispica_mbs/$(VARIANT) \
		$(WORK_HOME)/reports/asap7/ispica_mbs/$(VARIANT) $(WORK_HOME)/objects/asap7/ispica_mbs/$(VARIANT)

# Slack and constraint coverage of a stage's database
TIMING_STAGE ?= 3_place
timing:
	ISPICA_STAGE=$(TIMING_STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)

# Layout targets that signoff does not measure, on a tree or routed database
TARGETS_DB ?= $(RESULTS)/4_cts.odb
TARGETS_SPEF ?= $(patsubst %.odb,%.spef,$(filter %/6_final.odb,$(TARGETS_DB)))
TARGETS_CHAINS ?= $(REPORTS)/scan_chains.txt

check-targets: NUM_CORES := 4
check-targets:
	ISPICA_DB=$(TARGETS_DB) ISPICA_SPEF=$(TARGETS_SPEF) ISPICA_CHAINS=$(TARGETS_CHAINS) \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_targets

check-targets-negative:
	ISPICA_DB=$(TARGETS_DB) ISPICA_CHAINS=$(TARGETS_CHAINS) ISPICA_SCRATCH=$(WORK_HOME)/negative_targets \
	FLOW_HOME=$(FLOW_HOME) bash scripts/check_targets_negative.sh

# Scan shift through every chain of the placed database, in Icarus
SCAN_DB ?= $(RESULTS)/3_place.odb
SCAN_ENV = ISPICA_DB=$(SCAN_DB) ISPICA_CHAINS=$(REPORTS)/scan_chains.txt

scan-shift:
	$(SCAN_ENV) ISPICA_SCRATCH=$(WORK_HOME)/gatesim/scan_shift bash scripts/scan_shift.sh

scan-shift-negative:
	$(SCAN_ENV) ISPICA_SCRATCH=$(WORK_HOME)/gatesim/scan_shift_negative bash scripts/scan_shift.sh --negative

# Four-state simulation of the synthesized netlist: no control output unknown after reset
RESET_NETLIST ?= $(RESULTS)/1_2_yosys.v

reset-unknown:
	ISPICA_NETLIST=$(RESET_NETLIST) ISPICA_SCRATCH=$(WORK_HOME)/gatesim/reset_unknown bash scripts/reset_unknown.sh

reset-unknown-negative:
	ISPICA_NETLIST=$(RESET_NETLIST) ISPICA_SCRATCH=$(WORK_HOME)/gatesim/reset_unknown_negative bash scripts/reset_unknown.sh --negative
