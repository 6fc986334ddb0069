# Second revision (late change): the frozen sources with the patch applied, under build/eco/tree

ECO_TREE := build/eco/tree
ECO_PATCH := eco/late_change.patch

# Point the design at the tree, and run the opaque test in place of the drop test, whose outcome
# the revision changes
ECO_DESIGN_EDIT := .files |= map($$tree + "/" + .) | .bench.files |= map($$tree + "/" + .) \
	| .model = $$tree + "/" + .model \
	| .bench.plusargs |= map(if . == "+test=drop" then "+test=opaque" else . end)

.PHONY: eco-tree
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -a rtl model tb $(ECO_TREE)/
	patch -p1 --forward --batch -d $(ECO_TREE) < $(ECO_PATCH)
	jq --arg tree $(ECO_TREE) '$(ECO_DESIGN_EDIT)' design.json > $(ECO_TREE)/design.json
	@echo "eco-tree: $(ECO_TREE) holds the second revision"

# Synthesis of the revision with the base's flow settings
ECO_SYNTH_VARIANT ?= eco_synth
ECO_SYNTH := $(WORK_HOME)/results/asap7/ispica_mbs/$(ECO_SYNTH_VARIANT)/1_2_yosys.v

.PHONY: eco-synth
eco-synth: eco-tree
	$(MAKE) --no-print-directory synth VARIANT=$(ECO_SYNTH_VARIANT) \
		RTL_FILES="$$(ls $(CURDIR)/$(ECO_TREE)/rtl/*.sv | sort | tr '\n' ' ')"
	@echo "eco-synth: $(ECO_SYNTH)"

# Functional ECO of the revision on the base's routed database
ECO_BASE ?= $(WORK_HOME)/results/asap7/ispica_mbs/base/6_final.odb
ECO_BASE_SDC ?= $(basename $(ECO_BASE)).sdc
ECO_BASE_CHAINS ?= $(WORK_HOME)/reports/asap7/ispica_mbs/base/scan_chains.txt
ECO_BASE_SYNTH ?= $(WORK_HOME)/results/asap7/ispica_mbs/base/1_2_yosys.v
ECO_VARIANT ?= eco
ECO_WORK := build/eco/layout
ECO_RESULTS := $(WORK_HOME)/results/asap7/ispica_mbs/$(ECO_VARIANT)
ECO_REPORTS := $(WORK_HOME)/reports/asap7/ispica_mbs/$(ECO_VARIANT)
# A new register takes a spare flop within this distance (um, Manhattan) of its place. Left at 0, every
# new register is a scan flop of its own name: a spare keeps its name, and sign-off's equivalence
# check then failed to pair a spare-held count_flow bit with its register.
ECO_SPARE_REACH ?= 0
# Timing repair rounds after the change, each counted against the cell budget; as in the base, a
# second round runs only while the first leaves a miss
ECO_REPAIR_ROUNDS ?= 2
ECO_ROUTED = $(if $(filter %3_place.odb,$(ECO_BASE)),,yes)
ECO_OUT = $(ECO_RESULTS)/$(if $(ECO_ROUTED),5_3_fillcell.odb,3_place.odb)

ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,L R SL,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*))) \
	$(foreach master,fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(ECO_LIB_DIR)/$(master).lib)
ECO_JSON = ISPICA_LIBS='$(ECO_LIBS)' ISPICA_TOP=ispica_mbs TMPDIR=/tmp yosys -q -c eco/netlist_json.tcl

# Registers whose next-state function the revision changes, from the two synthesized netlists
.PHONY: eco-diff
eco-diff:
	mkdir -p build/eco/diff
	ISPICA_NETLIST=$(ECO_BASE_SYNTH) ISPICA_JSON=build/eco/diff/base.json $(ECO_JSON)
	ISPICA_NETLIST=$(ECO_SYNTH) ISPICA_JSON=build/eco/diff/revision.json $(ECO_JSON)
	python3 eco/cone_patch.py --base build/eco/diff/base.json --revision build/eco/diff/revision.json \
		--libs '$(ECO_LIBS)' --work build/eco/diff > build/eco/diff/compare.log 2>&1 \
		|| { cat build/eco/diff/compare.log; exit 1; }
	cat build/eco/diff/compare.log

# The flow's run target on the revision's variant
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' TMPDIR=/tmp

# On a routed base, the route of the changed nets may leave markers against held nets; the nets that
# they name are then routed again (flow/scripts/route_cleanup.tcl), as in the timing ECO's rounds.
# Held nets whose M1 or M2 meets a new or resized cell are routed again in the functional route and
# in the revision's timing rounds (ISPICA_ECO_KEEPOUT, flow/scripts/eco_route.tcl).
.PHONY: eco-layout
eco-layout:
	test -f $(ECO_SYNTH) || { echo "eco-layout: run make eco-synth first"; exit 1; }
	rm -rf $(ECO_WORK)
	rm -f $(ECO_OUT)
	mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(ECO_REPORTS) $(WORK_HOME)/logs/asap7/ispica_mbs/$(ECO_VARIANT)
	ISPICA_ECO_BASE=$(ECO_BASE) ISPICA_ECO_NETLIST=$(ECO_WORK)/base.v ISPICA_ECO_PLACES=$(ECO_WORK)/places.txt \
		openroad -no_init -threads $(NUM_CORES) -exit eco/base_dump.tcl
	ISPICA_NETLIST=$(ECO_WORK)/base.v ISPICA_JSON=$(ECO_WORK)/base.json $(ECO_JSON)
	ISPICA_NETLIST=$(ECO_SYNTH) ISPICA_JSON=$(ECO_WORK)/revision.json $(ECO_JSON)
	python3 eco/cone_patch.py --base $(ECO_WORK)/base.json --revision $(ECO_WORK)/revision.json \
		--libs '$(ECO_LIBS)' --work $(ECO_WORK) --places $(ECO_WORK)/places.txt > $(ECO_WORK)/patch.log 2>&1 \
		|| { cat $(ECO_WORK)/patch.log; exit 1; }
	cat $(ECO_WORK)/patch.log
	ISPICA_ECO_BASE=$(abspath $(ECO_BASE)) ISPICA_ECO_SDC=$(abspath $(ECO_BASE_SDC)) \
	ISPICA_ECO_CHAINS=$(abspath $(ECO_BASE_CHAINS)) ISPICA_ECO_CHAINS_OUT=$(ECO_REPORTS)/scan_chains.txt \
	ISPICA_ECO_PATCH=$(abspath $(ECO_WORK))/patch.tcl ISPICA_ECO_WORK=$(abspath $(ECO_WORK)) \
	ISPICA_ECO_SPARE_REACH=$(ECO_SPARE_REACH) ISPICA_ECO_OUT=$(ECO_OUT) \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) \
		FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' TMPDIR=/tmp \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_functional.tcl RUN_LOG_NAME_STEM=5_3_eco_functional \
		|| { [ -n "$(ECO_ROUTED)" ] && [ -f $(ECO_OUT) ] && $(MAKE) --no-print-directory eco-cleanup; }
	$(MAKE) --no-print-directory eco-rounds

# Route the nets that the functional route's markers name again, every other net held. Markers
# that stand after that are cleared by routing every net near them again, in widening windows
# (0.5, 1.5 and 3 um), each in a run of its own.
.PHONY: eco-cleanup
ECO_CLEAN = ISPICA_CLEAN_INPUT=5_3_fillcell ISPICA_CLEAN_OUTPUT=5_3_fillcell $(ORFS_ECO) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/route_cleanup.tcl

eco-cleanup:
	cp $(ECO_RESULTS)/5_3_fillcell.sdc $(ECO_RESULTS)/5_route.sdc
	ISPICA_CLEAN_REPORT=$(ECO_REPORTS)/5_3_eco_functional_drc.rpt $(ECO_CLEAN) RUN_LOG_NAME_STEM=5_3_eco_cleanup \
	|| { for reach in 0.5 1.5 3; do \
		cp $(ECO_REPORTS)/5_3_cleanup_drc.rpt $(ECO_REPORTS)/5_3_cleanup_left.rpt; \
		ISPICA_CLEAN_REPORT=$(ECO_REPORTS)/5_3_cleanup_left.rpt ISPICA_CLEAN_REACH=$$reach $(ECO_CLEAN) \
			RUN_LOG_NAME_STEM=5_3_eco_cleanup_$$reach && exit 0; \
	done; exit 1; }

# Check the patched database, then the timing rounds, fill and GDS
.PHONY: eco-rounds
eco-rounds:
	cp $(ECO_WORK)/eco_cells.txt $(ECO_WORK)/endpoints.txt $(ECO_REPORTS)/
	awk '$$1 == "added_and_moved" && $$2 > 500 { print "eco-layout: " $$2 " cells added and moved, over 500"; exit 1 }' \
		$(ECO_WORK)/eco_cells.txt
	$(MAKE) --no-print-directory eco-verify ECO_CHECK_DB=$(ECO_OUT)
ifneq ($(ECO_ROUTED),)
	cp $(ECO_RESULTS)/5_3_fillcell.sdc $(ECO_RESULTS)/5_route.sdc
	ISPICA_ECO_KEEPOUT=1 $(MAKE) --no-print-directory eco VARIANT=$(ECO_VARIANT) ECO_ROUNDS=$(ECO_REPAIR_ROUNDS) CLEAN_REPORT=none CLOCK_ECO=no
	$(MAKE) --no-print-directory eco-finish
endif

# The held route reads held wires as fixed shapes, and the router checks neither the end-of-line
# nor the corner rules of a fixed shape against a new wire. Markers of this kind that sign-off's
# routing check finds on a layout are listed by make eco-marker-list (eco/route_markers_N.txt).
# For each list in turn, every net within 0.5 um of a marker is routed again with the rest held,
# the first from the rounds' result (5_4_eco). Such a pass reroutes whole nets, so the result is
# settled with every signal net in the router's hands (eco-settle) before fill and GDS. A list
# belongs to the layout it was taken from, and a new layout starts without one.
ECO_MARKER_LISTS = $(sort $(wildcard eco/route_markers_*.txt))
ECO_MARKER_REPORT = $(ECO_REPORTS)/5_5_route_markers.rpt
# Stage that the first list starts from; 5_route resumes after lists already applied
ECO_MARKER_START ?= 5_4_eco

.PHONY: eco-finish
eco-finish:
	input=$(ECO_MARKER_START); \
	for list in $(ECO_MARKER_LISTS); do \
		awk -f eco/route_markers.awk $$list > $(ECO_MARKER_REPORT) \
		&& ISPICA_CLEAN_INPUT=$$input ISPICA_CLEAN_OUTPUT=5_route ISPICA_CLEAN_REPORT=$(ECO_MARKER_REPORT) \
		ISPICA_CLEAN_REACH=0.5 $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_cleanup.tcl \
			RUN_LOG_NAME_STEM=5_5_$$(basename $$list .txt) \
		|| { for reach in 1.5 3; do \
			cp $(ECO_REPORTS)/5_3_cleanup_drc.rpt $(ECO_REPORTS)/5_5_route_markers_left.rpt; \
			ISPICA_CLEAN_INPUT=5_route ISPICA_CLEAN_OUTPUT=5_route ISPICA_CLEAN_REPORT=$(ECO_REPORTS)/5_5_route_markers_left.rpt \
			ISPICA_CLEAN_REACH=$$reach $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_cleanup.tcl \
				RUN_LOG_NAME_STEM=5_5_$$(basename $$list .txt)_$$reach && break; \
			[ $$reach = 3 ] && exit 1; \
		done; }; \
		input=5_route; \
	done
	$(MAKE) --no-print-directory eco-settle
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) \
		FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' TMPDIR=/tmp do-finish do-gds
	cp $(ECO_SYNTH) $(ECO_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory eco-verify ECO_CHECK_DB=$(ECO_RESULTS)/6_final.odb

# Settle the held route's markers with every signal net a routed net (flow/scripts/route_settle.tcl):
# the router reads the whole block with its full rule set and repairs only at its markers. When it
# stops at a pin it cannot reach from the existing wiring (DRT-1231), that pin's net is routed again
# from its guides in the next try; ECO_SETTLE_TRIES caps the tries.
ECO_SETTLE_INPUT ?= $(if $(ECO_MARKER_LISTS),5_route,$(ECO_MARKER_START))
ECO_SETTLE_OUTPUT ?= 5_route
ECO_SETTLE_ITERS ?= 30
ECO_SETTLE_TRIES ?= 6
ECO_SETTLE_RELEASE = $(ECO_REPORTS)/5_5_settle_release.txt
ECO_SETTLE_LOG = $(WORK_HOME)/logs/asap7/ispica_mbs/$(ECO_VARIANT)/5_5_settle.log

.PHONY: eco-settle
eco-settle:
	echo "# Pins that the router could not reach from the existing wiring, by make eco-settle" > $(ECO_SETTLE_RELEASE)
	for try in $$(seq $(ECO_SETTLE_TRIES)); do \
		ISPICA_SETTLE_INPUT=$(ECO_SETTLE_INPUT) ISPICA_SETTLE_OUTPUT=$(ECO_SETTLE_OUTPUT) ISPICA_SETTLE_ITERS=$(ECO_SETTLE_ITERS) \
		ISPICA_SETTLE_RELEASE=$(abspath $(ECO_SETTLE_RELEASE)) \
			$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_settle.tcl RUN_LOG_NAME_STEM=5_5_settle && exit 0; \
		pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_SETTLE_LOG) | head -1); \
		[ -n "$$pin" ] || { echo "eco-settle: try $$try failed (5_5_settle.log)"; exit 1; }; \
		grep -qxF "$$pin" $(ECO_SETTLE_RELEASE) && { echo "eco-settle: $$pin again"; exit 1; }; \
		echo "$$pin" >> $(ECO_SETTLE_RELEASE); \
		echo "eco-settle: try $$try stopped at $$pin without an access point; its net is routed again in the next try"; \
	done; exit 1

# Take the marker list from the revision's last sign-off routing check
ECO_SIGNOFF_ROUTING ?= build/signoff/ispica_mbs-$(ECO_VARIANT)/routing/violations.txt
ECO_MARKERS ?= eco/route_markers_1.txt

.PHONY: eco-marker-list
eco-marker-list:
	{ echo "# Router-rule markers of sign-off's routing check on the late change's layout, made by make eco-marker-list"; \
	  grep -v '^#' $(ECO_SIGNOFF_ROUTING); } > $(ECO_MARKERS)

# The patched database against the revision: no endpoint may differ and no register may be missing
ECO_CHECK_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_CHECK_WORK = build/eco/verify

.PHONY: eco-verify
eco-verify:
	rm -rf $(ECO_CHECK_WORK)
	mkdir -p $(ECO_CHECK_WORK)
	ISPICA_ECO_BASE=$(ECO_CHECK_DB) ISPICA_ECO_NETLIST=$(ECO_CHECK_WORK)/layout.v ISPICA_ECO_PLACES=$(ECO_CHECK_WORK)/places.txt \
		openroad -no_init -threads $(NUM_CORES) -exit eco/base_dump.tcl
	ISPICA_NETLIST=$(ECO_CHECK_WORK)/layout.v ISPICA_JSON=$(ECO_CHECK_WORK)/layout.json $(ECO_JSON)
	ISPICA_NETLIST=$(ECO_SYNTH) ISPICA_JSON=$(ECO_CHECK_WORK)/revision.json $(ECO_JSON)
	python3 eco/cone_patch.py --base $(ECO_CHECK_WORK)/layout.json --revision $(ECO_CHECK_WORK)/revision.json \
		--libs '$(ECO_LIBS)' --work $(ECO_CHECK_WORK) --spares $(ECO_WORK)/eco_cells.txt > $(ECO_CHECK_WORK)/compare.log 2>&1 \
		|| { cat $(ECO_CHECK_WORK)/compare.log; exit 1; }
	cat $(ECO_CHECK_WORK)/compare.log
	grep -q "^Compare: 0 endpoints changed" $(ECO_CHECK_WORK)/compare.log && grep -q "^Compare: 0 endpoints added" $(ECO_CHECK_WORK)/compare.log \
		|| { echo "eco-verify: the layout differs from the revision"; exit 1; }
	@echo "eco-verify: every register, memory input and output of $(ECO_CHECK_DB) computes the revision's function"

# Four-state reset check of a revised netlist, with the revision's testbench (its ID reads 0x4D42_5302)
ECO_RESET_NETLIST ?= $(ECO_RESULTS)/6_final.v
ECO_RESET_TREE := build/eco/reset_tree

.PHONY: eco-reset-unknown
eco-reset-unknown: eco-tree
	rm -rf $(ECO_RESET_TREE)
	mkdir -p $(ECO_RESET_TREE)
	cp -a scripts macro $(ECO_RESET_TREE)/
	cp -a $(ECO_TREE)/tb $(ECO_RESET_TREE)/
	ISPICA_NETLIST=$(abspath $(ECO_RESET_NETLIST)) ISPICA_SCRATCH=$(WORK_HOME)/gatesim/reset_unknown_$(ECO_VARIANT) \
		bash $(ECO_RESET_TREE)/scripts/reset_unknown.sh

# Sign-off of the revised layout: the signoff command and the own checks. Every check runs, and the
# target fails unless the verdict is SIGNOFF PASS and every own check passes.
ECO_SIGNOFF_LOG = build/signoff_$(ECO_VARIANT).log

.PHONY: eco-signoff
eco-signoff:
	status=0; \
	signoff run signoff/ispica_mbs_eco.toml -D variant=$(ECO_VARIANT) -j $(NUM_CORES) 2>&1 | tee $(ECO_SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(ECO_SIGNOFF_LOG) || { echo "make eco-signoff: the verdict is not SIGNOFF PASS"; status=1; }; \
	$(MAKE) --no-print-directory eco-verify ECO_CHECK_DB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-targets VARIANT=$(ECO_VARIANT) TARGETS_DB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift VARIANT=$(ECO_VARIANT) SCAN_DB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory eco-reset-unknown ECO_RESET_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	exit $$status
