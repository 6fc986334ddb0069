# Hand-off views of a variant

VIEWS_STAGE ?= 6_final
VIEWS_DIR = build/views/$(VARIANT)
# Sign-off's folder of the revision: the base's configuration is named ispica_mbs, the late change's ispica_mbs-VARIANT
VIEWS_SIGNOFF_DIR ?= build/signoff/ispica_mbs$(if $(filter base,$(VARIANT)),,-$(VARIANT))
VIEWS_ODB = build/flow_work/results/asap7/ispica_mbs/$(VARIANT)/$(VIEWS_STAGE).odb
VIEWS_ENV = ISPICA_VIEWS_DIR=$(abspath $(VIEWS_DIR)) ISPICA_VIEWS_STAGE=$(VIEWS_STAGE)
VIEWS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views

.PHONY: views check-views check-views-negative

# Parasitics come from sign-off's last run when it was made on this database (its report names the
# database's file, and the report is newer than the file), else from the flow's extraction
views: NUM_CORES := 4
views:
	test -f $(VIEWS_ODB)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	@echo "Views of $(VARIANT) from $(VIEWS_STAGE) into $(VIEWS_DIR)"
	if [ "$(VIEWS_STAGE)" = 6_final ]; then cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/ispica_mbs.gds; \
	else echo "No GDS: $(VIEWS_STAGE) is not the final stage"; fi
	$(VIEWS_ENV) $(VIEWS_RUN)/abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	if grep -qs '"$(VIEWS_ODB)"' $(VIEWS_SIGNOFF_DIR)/report.json && [ $(VIEWS_SIGNOFF_DIR)/report.json -nt $(VIEWS_ODB) ] \
			&& [ -f $(VIEWS_SIGNOFF_DIR)/parasitics/SS.spef -a -f $(VIEWS_SIGNOFF_DIR)/parasitics/TT.spef \
			-a -f $(VIEWS_SIGNOFF_DIR)/parasitics/FF.spef ]; then \
		echo "Parasitics from $(VIEWS_SIGNOFF_DIR)/parasitics"; \
		for corner in SS TT FF; do cp $(VIEWS_SIGNOFF_DIR)/parasitics/$$corner.spef $(VIEWS_DIR)/ispica_mbs_$$corner.spef; done; \
	else \
		$(VIEWS_ENV) $(VIEWS_RUN)/parasitics.tcl RUN_LOG_NAME_STEM=views_parasitics; \
	fi
	for mode in func shift; do \
		$(VIEWS_ENV) ISPICA_VIEWS_MODE=$$mode $(VIEWS_RUN)/constraints.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
	for corner in SS TT FF; do \
		$(VIEWS_ENV) ISPICA_VIEWS_CORNER=$$corner $(VIEWS_RUN)/timing_model.tcl RUN_LOG_NAME_STEM=views_lib_$$corner || exit 1; \
	done
	ls -l $(VIEWS_DIR)

# Own check of the views, and its run on damaged copies
VIEWS_CHECK_ENV = ISPICA_VIEWS_DIR=$(VIEWS_DIR) ISPICA_VIEWS_STAGE=$(VIEWS_STAGE) ISPICA_DB=$(VIEWS_ODB) \
	ISPICA_CONFIG=$(DESIGN_CONFIG) FLOW_HOME=$(FLOW_HOME)

check-views:
	$(VIEWS_CHECK_ENV) bash scripts/check_views.sh

check-views-negative:
	$(VIEWS_CHECK_ENV) ISPICA_SCRATCH=$(WORK_HOME)/negative_views/$(VARIANT) bash scripts/check_views.sh --negative
