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

.PHONY: synth floorplan place cts route final early check check-negative signoff timing clean

# Flow stages, each restarting from the previous stage's database
synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

# Sign-off
early:
	signoff run signoff/ispica_mbs.toml --early $(EARLY_DB)

signoff:
	signoff run signoff/ispica_mbs.toml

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
