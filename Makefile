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
# The chains are stitched by location at placement and again by clock leaf after the tree: a placed
# database goes with the first stitch's report, a later one with the last report
chains_of = $(if $(filter %/3_place.odb,$(1)),$(REPORTS)/scan_chains_place.txt,$(REPORTS)/scan_chains.txt)
CHECK_ENV = ISPICA_DB=$(CHECK_DB) ISPICA_CONFIG=$(CHECK_CONFIG) ISPICA_CHAINS=$(call chains_of,$(CHECK_DB))
CHECK_DB ?= $(RESULTS)/3_place.odb
CHECK_CONFIG ?= $(DESIGN_CONFIG)
EARLY_DB ?= $(RESULTS)/3_place.odb

.PHONY: synth floorplan place cts grt route final early check check-negative check-targets check-targets-negative \
	scan-shift scan-shift-negative reset-unknown reset-unknown-negative eco layout signoff signoff-only timing picture compare-timing flow-endpoints routed-paths ndr-spacing clean

# Flow stages, each restarting from the previous stage's database
synth floorplan place cts grt route:
	$(ORFS) $@

final:
	$(ORFS) finish

# Timing ECO on the routed database, before fill and GDS (flow/scripts/eco_timing.tcl). Round 0
# extracts the routed block. Round 1 swaps threshold flavours only (eco_threshold.tcl), which moves
# no cell and no wire, and is extracted again. Later rounds add buffers for slew and hold, and
# repeaters on the nets still over the slew limit on the routed wires (slew_repeaters.tcl), and route
# their nets (eco_route.tcl); each step is a run of its own. A round whose repair changes no cell
# ends the rounds. A buffer round is kept if it removes
# slew misses, gains setup, or gains hold at equal setup; the rounds stop at the first that is not
# kept, fails, or once nothing fails. ECO_ROUNDS counts buffer rounds: two, since run 14's round 2 left one
# of the 8 nets it buffered over the slew limit. Last, the nets that the detailed
# route left with violations are routed again (route_cleanup.tcl), which writes 5_route.odb, and that
# is measured once more: its worst endpoints are the flow's figures that compare-timing sets against
# sign-off. On run 12 the round-2 figures were compared with 6_final, and the one endpoint apart,
# m_desc_tdata[6] by 12.8 ps, lies on a net that the cleanup had routed again.
ECO_ROUNDS ?= 2
# The router's markers of the variant's full detailed route; a variant without one (the late change)
# gives none
CLEAN_REPORT ?= $(REPORTS)/5_route_drc.rpt
ECO_STEP = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl
# First, on the routed block, leaves with a register clock pin over the clock slew target at TT are
# split and routed again (flow/scripts/clock_slew_eco.tcl); markers that this route leaves against
# held nets are cleared as in the rounds (route_cleanup.tcl), and the result is kept, as the timing
# rounds' start (5_4_eco_start.odb), if fewer pins are over the limit. The split changes clock
# arrivals, so it comes before the timing rounds: run 16a split after them and its clean measure
# read hold -3.9 ps at a stack memory's write data, where round 2 had left +7.8 ps. The late change
# keeps the base's clock tree, so its variant passes CLOCK_ECO=no.
# After the rounds, a port register group over the plan's spread target less 5 ps has its early
# registers' own clock branch slowed by threshold flavour (flow/scripts/clock_port_spread.tcl): no
# cell or wire moves, and only the early registers' paths change, which the step checks against the
# timing targets before it keeps the swaps. On run 16 the routed wires had opened the m_axis group
# to 50.6 ps, where the tree step had left 18.7 ps.
CLOCK_ECO ?= yes
CLOCK_STEP = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_slew_eco.tcl
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb flow/scripts/eco_timing.tcl flow/scripts/eco_threshold.tcl \
		flow/scripts/eco_route.tcl flow/scripts/worst_endpoints.tcl flow/scripts/route_cleanup.tcl \
		flow/scripts/clock_slew_eco.tcl flow/scripts/clock_split_procs.tcl flow/scripts/slew_repeaters.tcl \
		flow/scripts/clock_port_spread.tcl scripts/port_clock.tcl
	rm -f $(RESULTS)/5_4_eco_* $(RESULTS)/5_5_clock*
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_4_eco_start.odb
ifeq ($(CLOCK_ECO),yes)
	ISPICA_CLOCK_STEP=measure ISPICA_CLOCK_INPUT=5_3_fillcell ISPICA_CLOCK_LABEL=before $(CLOCK_STEP) RUN_LOG_NAME_STEM=5_5_clock_measure_before \
		|| { echo "Clock ECO: the measure failed, and the routed database is kept"; exit 0; }; \
	read over worst nets < $(RESULTS)/5_5_clock_before.txt; \
	if [ "$$nets" -eq 0 ]; then echo "Clock ECO: no leaf over the target"; exit 0; fi; \
	ISPICA_CLOCK_STEP=repair ISPICA_CLOCK_INPUT=5_3_fillcell $(CLOCK_STEP) RUN_LOG_NAME_STEM=5_5_clock_repair \
		|| { echo "Clock ECO: the repair step failed, and the routed database is kept"; exit 0; }; \
	ISPICA_CLOCK_STEP=route $(CLOCK_STEP) RUN_LOG_NAME_STEM=5_5_clock_route \
		|| { [ -f $(RESULTS)/5_5_clock.odb ] && ISPICA_CLEAN_INPUT=5_5_clock ISPICA_CLEAN_OUTPUT=5_5_clock \
			ISPICA_CLEAN_REPORT=$(REPORTS)/5_5_clock_drc.rpt $(ORFS) run \
			RUN_SCRIPT=$(CURDIR)/flow/scripts/route_cleanup.tcl RUN_LOG_NAME_STEM=5_5_clock_cleanup; } \
		|| { echo "Clock ECO: the route step failed, and the routed database is kept"; exit 0; }; \
	ISPICA_CLOCK_STEP=measure ISPICA_CLOCK_INPUT=5_5_clock ISPICA_CLOCK_LABEL=after $(CLOCK_STEP) RUN_LOG_NAME_STEM=5_5_clock_measure_after \
		|| { echo "Clock ECO: the measure after the split failed, and the routed database is kept"; exit 0; }; \
	read new_over new_worst new_nets < $(RESULTS)/5_5_clock_after.txt; \
	if awk -v n=$$over -v w=$$worst -v nn=$$new_over -v nw=$$new_worst 'BEGIN { exit !(nn < n || (nn == n && nw < w - 0.5)) }'; then \
		echo "Clock ECO: kept, $$over -> $$new_over pins over the limit, worst $$worst -> $$new_worst ps"; \
		cp $(RESULTS)/5_5_clock.odb $(RESULTS)/5_4_eco_start.odb; \
	else \
		echo "Clock ECO: not kept, $$over -> $$new_over pins over the limit, worst $$worst -> $$new_worst ps"; \
	fi
endif
	ISPICA_ECO_STEP=measure ISPICA_ECO_ROUND=0 $(ECO_STEP) RUN_LOG_NAME_STEM=5_4_eco_0_measure
	ISPICA_VT_INPUT=5_4_eco_start ISPICA_VT_SPEF=5_4_eco_0 ISPICA_VT_OUTPUT=5_4_eco_1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_threshold.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_1_threshold
	ISPICA_ECO_STEP=measure ISPICA_ECO_ROUND=1 $(ECO_STEP) RUN_LOG_NAME_STEM=5_4_eco_1_measure
	best=1; \
	for round in $$(seq 2 $$(($(ECO_ROUNDS) + 1))); do \
		read setup total hold slews < $(RESULTS)/5_4_eco_$$best.txt; \
		if awk -v s=$$setup -v h=$$hold -v n=$$slews 'BEGIN { exit !(s >= 0 && h >= 0 && n == 0) }'; then break; fi; \
		failed=""; \
		for step in repair route measure; do \
			if ISPICA_ECO_STEP=$$step ISPICA_ECO_ROUND=$$round ISPICA_ECO_PREVIOUS=$$best $(ECO_STEP) \
				RUN_LOG_NAME_STEM=5_4_eco_$${round}_$$step; then \
				if [ -f $(RESULTS)/5_4_eco_$${round}_unchanged.txt ]; then failed=unchanged; break; fi; \
				continue; \
			fi; \
			if [ $$step = route ] && [ -f $(RESULTS)/5_4_eco_$$round.odb ] \
				&& ISPICA_CLEAN_INPUT=5_4_eco_$$round ISPICA_CLEAN_OUTPUT=5_4_eco_$$round \
				ISPICA_CLEAN_REPORT=$(REPORTS)/5_4_eco_$${round}_drc.rpt $(ORFS) run \
				RUN_SCRIPT=$(CURDIR)/flow/scripts/route_cleanup.tcl RUN_LOG_NAME_STEM=5_4_eco_$${round}_cleanup; then \
				continue; \
			fi; \
			failed=$$step; break; \
		done; \
		if [ "$$failed" = unchanged ]; then echo "ECO: round $$round changed no cell, and the rounds stop"; break; fi; \
		if [ -n "$$failed" ]; then echo "ECO: round $$round failed in its $$failed step and is not kept"; break; fi; \
		read new_setup new_total new_hold new_slews < $(RESULTS)/5_4_eco_$$round.txt; \
		if awk -v s=$$setup -v h=$$hold -v n=$$slews -v ns=$$new_setup -v nh=$$new_hold -v nn=$$new_slews \
			'BEGIN { exit !(nn < n || ns > s + 0.5 || (ns >= s - 0.5 && nh > h + 0.5)) }'; then \
			best=$$round; \
		else \
			break; \
		fi; \
	done; \
	echo "ECO: round $$best kept: $$(cat $(RESULTS)/5_4_eco_$$best.txt)"; \
	cp $(RESULTS)/5_4_eco_$$best.spef $(RESULTS)/5_4_eco.spef; \
	cp $(REPORTS)/5_4_eco_round_$${best}_endpoints.rpt $(REPORTS)/5_4_eco_endpoints.rpt; \
	cp $(RESULTS)/5_4_eco_$$best.odb $(RESULTS)/5_4_eco.odb
ifeq ($(CLOCK_ECO),yes)
	ISPICA_SPREAD_INPUT=5_4_eco ISPICA_SPREAD_OUTPUT=5_4_spread $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_port_spread.tcl \
		RUN_LOG_NAME_STEM=5_4_spread
	cp $(RESULTS)/5_4_spread.odb $(RESULTS)/5_4_eco.odb
endif
	ISPICA_CLEAN_INPUT=5_4_eco ISPICA_CLEAN_OUTPUT=5_route ISPICA_CLEAN_REPORT=$(CLEAN_REPORT) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_cleanup.tcl \
		RUN_LOG_NAME_STEM=5_4_route_cleanup
	ISPICA_ECO_STEP=measure ISPICA_ECO_ROUND=clean $(ECO_STEP) RUN_LOG_NAME_STEM=5_4_eco_clean_measure
	echo "ECO: after the route cleanup: $$(cat $(RESULTS)/5_4_eco_clean.txt)"
	cp $(REPORTS)/5_4_eco_round_clean_endpoints.rpt $(REPORTS)/5_4_eco_endpoints.rpt

eco: $(RESULTS)/5_4_eco.odb

# Layout of one revision, from synthesis to GDS. The own layout targets are judged on the tree
# before routing: run 14 routed for four hours with a port register that the check at the tree
# had 59.7 ps off its group.
layout:
	$(ORFS) synth
	$(ORFS) floorplan
	$(ORFS) place
	$(ORFS) cts
	$(MAKE) --no-print-directory check-targets VARIANT=$(VARIANT) TARGETS_DB=$(RESULTS)/4_cts.odb
	$(ORFS) route
	$(MAKE) --no-print-directory eco VARIANT=$(VARIANT)
	$(ORFS) finish

# Sign-off of both revisions: the base's layout, the signoff command and the own checks, then the
# late change on the base's routed database and its sign-off. Every check runs, and the target
# fails unless both verdicts are SIGNOFF PASS and every own check passes.
SIGNOFF_LOG = build/signoff_$(VARIANT).log
signoff: layout
	status=0; \
	signoff run signoff/ispica_mbs.toml -D variant=$(VARIANT) -j $(NUM_CORES) 2>&1 | tee $(SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) || { echo "make signoff: the verdict is not SIGNOFF PASS"; status=1; }; \
	$(MAKE) --no-print-directory check VARIANT=$(VARIANT) CHECK_DB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-targets VARIANT=$(VARIANT) TARGETS_DB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift VARIANT=$(VARIANT) SCAN_DB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory reset-unknown VARIANT=$(VARIANT) || status=1; \
	$(MAKE) --no-print-directory eco-synth && $(MAKE) --no-print-directory eco-layout \
		&& $(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# Sign-off of a built layout alone
signoff-only:
	signoff run signoff/ispica_mbs.toml -D variant=$(VARIANT) -j $(NUM_CORES)

# Constraints and taps on the placed database, judged by the signoff command's early run. Its best
# verdict is SIGNOFF PARTIAL; anything else fails the target.
EARLY_LOG = build/signoff_early_$(VARIANT).log

early:
	signoff run signoff/ispica_mbs.toml -D variant=$(VARIANT) -j 4 --early $(EARLY_DB) 2>&1 | tee $(EARLY_LOG)
	grep -q '^SIGNOFF PARTIAL' $(EARLY_LOG) || { echo "make early: the verdict is not SIGNOFF PARTIAL"; exit 1; }

# Own floorplan and scan checks
check:
	$(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl

check-negative:
	ISPICA_DB=$(CHECK_DB) ISPICA_CONFIG=$(CHECK_CONFIG) ISPICA_CHAINS=$(call chains_of,$(CHECK_DB)) \
	ISPICA_SCRATCH=$(WORK_HOME)/negative bash scripts/check_negative.sh

clean:
	rm -rf $(WORK_HOME)/results/asap7/ispica_mbs/$(VARIANT) $(WORK_HOME)/logs/asap7/ispica_mbs/$(VARIANT) \
		$(WORK_HOME)/reports/asap7/ispica_mbs/$(VARIANT) $(WORK_HOME)/objects/asap7/ispica_mbs/$(VARIANT)

# Wires nearer to a clock root net than its non-default rule's spacing, from a routed DEF (a
# measurement: sign-off's routing check holds such nets to the LEF's spacing)
NDR_DEF ?= $(RESULTS)/6_final.def
NDR_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

ndr-spacing:
	python3 scripts/ndr_spacing.py $(NDR_TECH_LEF) $(NDR_DEF) $(REPORTS)/ndr_spacing.txt

# Slack and constraint coverage of a stage's database
TIMING_STAGE ?= 3_place
timing:
	ISPICA_STAGE=$(TIMING_STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)

# Layout targets that signoff does not measure, on a tree or routed database
TARGETS_DB ?= $(RESULTS)/4_cts.odb
TARGETS_SPEF ?= $(patsubst %.odb,%.spef,$(filter %/6_final.odb,$(TARGETS_DB)))
TARGETS_CHAINS ?= $(call chains_of,$(TARGETS_DB))

check-targets: NUM_CORES := 4
check-targets:
	ISPICA_DB=$(TARGETS_DB) ISPICA_SPEF=$(TARGETS_SPEF) ISPICA_CHAINS=$(TARGETS_CHAINS) \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_targets

check-targets-negative:
	ISPICA_DB=$(TARGETS_DB) ISPICA_CHAINS=$(TARGETS_CHAINS) ISPICA_SCRATCH=$(WORK_HOME)/negative_targets \
	FLOW_HOME=$(FLOW_HOME) bash scripts/check_targets_negative.sh

# Scan shift through every chain of the placed database, in Icarus
SCAN_DB ?= $(RESULTS)/3_place.odb
SCAN_ENV = ISPICA_DB=$(SCAN_DB) ISPICA_CHAINS=$(call chains_of,$(SCAN_DB))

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

# Layout picture of a stage's database, full size for runs/ and 600 px wide for the README
PICTURE_DB ?= $(RESULTS)/6_final.odb
PICTURE_OUT ?= $(WORK_HOME)/pictures/$(VARIANT)/layout.png
PICTURE_SMALL ?= $(PICTURE_OUT:.png=_small.png)

picture: NUM_CORES := 4
picture:
	mkdir -p $(dir $(PICTURE_OUT)) $(dir $(PICTURE_SMALL))
	ISPICA_DB=$(PICTURE_DB) ISPICA_PICTURE=$(PICTURE_OUT) ISPICA_PICTURE_SMALL=$(PICTURE_SMALL) \
	$(OPENROAD) scripts/layout_picture.tcl

# Flow's routed timing of the worst 100 setup endpoints against sign-off's parasitics, at SS
COMPARE_DB ?= $(RESULTS)/6_final.odb
COMPARE_SPEF ?= build/signoff/ispica_mbs/parasitics/SS.spef
COMPARE_ENDPOINTS ?= $(REPORTS)/5_4_eco_endpoints.rpt

# The flow's worst 100 endpoints of the routed database again, as the timing ECO reports them
flow-endpoints: NUM_CORES := 4
flow-endpoints:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_endpoints.tcl RUN_LOG_NAME_STEM=flow_endpoints

compare-timing: NUM_CORES := 4
compare-timing:
	ISPICA_DB=$(abspath $(COMPARE_DB)) ISPICA_SPEF=$(abspath $(COMPARE_SPEF)) ISPICA_ENDPOINTS=$(abspath $(COMPARE_ENDPOINTS)) \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/compare_timing.tcl RUN_LOG_NAME_STEM=compare_timing

# Routed path lists at SS: each memory's worst paths in and out with the distance between their ends,
# the clock gates' enables, and the output ports behind the core reset
PATHS_DB ?= $(COMPARE_DB)
PATHS_SPEF ?= $(COMPARE_SPEF)

routed-paths: NUM_CORES := 4
routed-paths:
	ISPICA_DB=$(abspath $(PATHS_DB)) ISPICA_SPEF=$(abspath $(PATHS_SPEF)) \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/routed_paths.tcl RUN_LOG_NAME_STEM=routed_paths

# Hand-off views
include flow/views.mk

# Second revision
include eco/eco.mk
