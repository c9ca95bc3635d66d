# Hand-off views for chip integration, one folder for each level

FLOW_HOME ?= /opt/orfs/flow

HANDOFF_DIR            ?= build/handoff
HANDOFF_CORES          ?= 2
HANDOFF_TILE_RESULTS   ?= build/lpm_tile/results/asap7/lpm_tile/eco
HANDOFF_TOP_RESULTS    ?= build/lpm_top/results/asap7/lpm_top/eco
HANDOFF_TOP_TILE_VIEWS ?= build/lpm_top/tile_view

ifeq ($(strip $(HANDOFF_DIR)),)
  $(error HANDOFF_DIR is empty)
endif

HANDOFF_MODES   = func shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_SCRIPTS = flow/handoff.mk flow/handoff_sdc.tcl flow/handoff_check.tcl flow/handoff_pins.tcl /opt/signoff/sdc.tcl

# $(1) design: the views every level hands off
handoff_views = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# $(1) design, $(2) the level's ORFS call: standalone SDC of each mode, and the SPEF of each corner
define handoff_constraints
	@for mode in $(HANDOFF_MODES); do \
		echo "$(1): constraints of $$mode"; \
		$(2) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode HANDOFF_MODE=$$mode \
			HANDOFF_SDC=$(CURDIR)/constraints/$(1)_$$mode.sdc HANDOFF_SPEF_CORNERS=$$([ $$mode = func ] && echo 1 || echo 0) \
			> /dev/null 2>&1 || { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/handoff_sdc_$$mode.log; exit 1; }; \
		grep '^handoff_sdc: $(1)' $(HANDOFF_DIR)/$(1)/logs/handoff_sdc_$$mode.log; \
	done
endef

# $(1) design: each mode's SDC read alone by OpenSTA
define handoff_check
	@for mode in $(HANDOFF_MODES); do \
		log=$(HANDOFF_DIR)/$(1)/logs/handoff_check_$$mode.log; \
		HANDOFF_CHECK_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc HANDOFF_CHECK_VIEWS=$(HANDOFF_DIR)/$(1) \
		HANDOFF_CHECK_RECORD=$(HANDOFF_DIR)/$(1)/logs/$(1)_$${mode}_record.tcl \
		HANDOFF_CHECK_LOG=$(HANDOFF_DIR)/$(1)/logs/handoff_check_$${mode}_read_sdc.log \
			sta -no_splash -no_init -threads $(HANDOFF_CORES) -exit flow/handoff_check.tcl > $$log 2>&1; \
		status=$$?; \
		grep '^handoff_check' $$log || tail -n 20 $$log; \
		[ $$status -eq 0 ] && grep -q '^handoff_check: PASS' $$log || { echo "$(1): the $$mode SDC does not stand alone" >&2; exit 1; }; \
	done
endef

# $(1) target, $(2) inputs: stop on a missing input
define handoff_inputs
	@for file in $(2); do \
		test -f $$file || { echo "$(1): no $$file" >&2; exit 1; }; \
	done
endef

# $(1) design: pins, supply straps and hashes of the views
define handoff_summary
	@tclsh flow/handoff_pins.tcl $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1)_pins.txt
	@cd $(HANDOFF_DIR)/$(1) && sha256sum $(call handoff_views,$(1)) $(1)_pins.txt $(1)_clock_latency.txt > $(1).sha256
endef

# Tile
# The flow writes the tile's LEF and timing views itself (make tile-abstract).
HANDOFF_TILE = $(HANDOFF_DIR)/lpm_tile
HANDOFF_TILE_INPUTS = $(addprefix $(HANDOFF_TILE_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.spef \
	lpm_tile.lef lpm_tile_slow.lib lpm_tile_typ.lib lpm_tile_fast.lib)
HANDOFF_TILE_FILES = $(HANDOFF_SCRIPTS) flow/lpm_tile/config.mk constraints/lpm_tile_func.sdc constraints/lpm_tile_shift.sdc
HANDOFF_TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lpm_tile/config.mk \
	WORK_HOME=$(abspath $(HANDOFF_DIR))/work/lpm_tile LOG_DIR=$(abspath $(HANDOFF_TILE))/logs NUM_CORES=$(HANDOFF_CORES) \
	HANDOFF_ODB=$(abspath $(HANDOFF_TILE_RESULTS))/6_final.odb HANDOFF_SPEF=$(abspath $(HANDOFF_TILE_RESULTS))/6_final.spef \
	HANDOFF_VIEWS=$(abspath $(HANDOFF_TILE)) HANDOFF_LOGS=$(abspath $(HANDOFF_TILE))/logs

.PHONY: handoff handoff-tile handoff-top handoff-tile-views handoff-top-views handoff-cases
handoff: handoff-tile handoff-top

handoff-tile:
	$(call handoff_inputs,handoff-tile,$(HANDOFF_TILE_INPUTS) $(HANDOFF_TILE_FILES))
	@mkdir -p $(HANDOFF_DIR)/stamps
	@hash=$$(cat $(HANDOFF_TILE_INPUTS) $(HANDOFF_TILE_FILES) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(HANDOFF_DIR)/stamps/lpm_tile 2>/dev/null)" = "$$hash" ] && \
		( cd $(HANDOFF_TILE) && ls $(call handoff_views,lpm_tile) > /dev/null 2>&1 ); then \
		echo "handoff-tile: inputs unchanged"; \
	else \
		rm -f $(HANDOFF_DIR)/stamps/lpm_tile && $(MAKE) --no-print-directory -f flow/handoff.mk handoff-tile-views && \
		echo $$hash > $(HANDOFF_DIR)/stamps/lpm_tile; \
	fi

handoff-tile-views:
	rm -rf $(HANDOFF_TILE) && mkdir -p $(HANDOFF_TILE)/logs
	cp $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_TILE)/lpm_tile.gds
	cp $(HANDOFF_TILE_RESULTS)/6_final.v $(HANDOFF_TILE)/lpm_tile.v
	cp $(addprefix $(HANDOFF_TILE_RESULTS)/,lpm_tile.lef lpm_tile_slow.lib lpm_tile_typ.lib lpm_tile_fast.lib) $(HANDOFF_TILE)/
	$(call handoff_constraints,lpm_tile,$(HANDOFF_TILE_ORFS))
	$(call handoff_check,lpm_tile)
	@cp $(HANDOFF_TILE)/logs/lpm_tile_func_clock_latency.txt $(HANDOFF_TILE)/lpm_tile_clock_latency.txt
	$(call handoff_summary,lpm_tile)

# Top
# The top's LEF and timing views are written here, one corner a run, from
# the func SDC that the check has passed. The tile's views are the ones the
# top was built and timed with.
HANDOFF_TOP = $(HANDOFF_DIR)/lpm_top
HANDOFF_TOP_INPUTS = $(addprefix $(HANDOFF_TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.spef) \
	$(addprefix $(HANDOFF_TOP_TILE_VIEWS)/,lpm_tile_slow.lib lpm_tile_typ.lib lpm_tile_fast.lib)
HANDOFF_TOP_FILES = $(HANDOFF_SCRIPTS) flow/handoff_abstract.tcl flow/lpm_tile/abstract_obstruction.tcl flow/lpm_top/config.mk \
	constraints/lpm_top_func.sdc constraints/lpm_top_shift.sdc
# The top's configuration leaves out the typical corner.
HANDOFF_TOP_TC_LIBS = $$(TC_NLDM_LIB_FILES) $$(RAM_LIB) $(abspath $(HANDOFF_TOP_TILE_VIEWS))/lpm_tile_typ.lib \
	$$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
HANDOFF_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lpm_top/config.mk \
	WORK_HOME=$(abspath $(HANDOFF_DIR))/work/lpm_top LOG_DIR=$(abspath $(HANDOFF_TOP))/logs NUM_CORES=$(HANDOFF_CORES) \
	TILE_VIEWS=$(abspath $(HANDOFF_TOP_TILE_VIEWS)) TC_LIB_FILES='$(HANDOFF_TOP_TC_LIBS)' \
	HANDOFF_ODB=$(abspath $(HANDOFF_TOP_RESULTS))/6_final.odb HANDOFF_SPEF=$(abspath $(HANDOFF_TOP_RESULTS))/6_final.spef \
	HANDOFF_VIEWS=$(abspath $(HANDOFF_TOP)) HANDOFF_LOGS=$(abspath $(HANDOFF_TOP))/logs

handoff-top:
	$(call handoff_inputs,handoff-top,$(HANDOFF_TOP_INPUTS) $(HANDOFF_TOP_FILES))
	@mkdir -p $(HANDOFF_DIR)/stamps
	@hash=$$(cat $(HANDOFF_TOP_INPUTS) $(HANDOFF_TOP_FILES) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(HANDOFF_DIR)/stamps/lpm_top 2>/dev/null)" = "$$hash" ] && \
		( cd $(HANDOFF_TOP) && ls $(call handoff_views,lpm_top) > /dev/null 2>&1 ); then \
		echo "handoff-top: inputs unchanged"; \
	else \
		rm -f $(HANDOFF_DIR)/stamps/lpm_top && $(MAKE) --no-print-directory -f flow/handoff.mk handoff-top-views && \
		echo $$hash > $(HANDOFF_DIR)/stamps/lpm_top; \
	fi

handoff-top-views:
	rm -rf $(HANDOFF_TOP) && mkdir -p $(HANDOFF_TOP)/logs
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP)/lpm_top.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TOP)/lpm_top.v
	$(call handoff_constraints,lpm_top,$(HANDOFF_TOP_ORFS))
	$(call handoff_check,lpm_top)
	@for corner in WC TC BC; do \
		echo "lpm_top: timing view at $$corner"; \
		$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract_$$corner \
			HANDOFF_CORNER=$$corner > /dev/null 2>&1 || { tail -n 20 $(HANDOFF_TOP)/logs/handoff_abstract_$$corner.log; exit 1; }; \
		grep '^handoff_abstract' $(HANDOFF_TOP)/logs/handoff_abstract_$$corner.log; \
	done
	@cp $(HANDOFF_TOP)/logs/lpm_top_func_clock_latency.txt $(HANDOFF_TOP)/lpm_top_clock_latency.txt
	$(call handoff_summary,lpm_top)

# Bad inputs of the check
# Each case's SDC must fail the check on the tile's hand-off with the
# message in its expected file.
HANDOFF_CASES = $(wildcard tests/cases/handoff_*)

handoff-cases: handoff-tile
	@test -n "$(HANDOFF_CASES)" || { echo "handoff-cases: no case in tests/cases" >&2; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/cases
	@for case in $(HANDOFF_CASES); do \
		name=$$(basename $$case); log=$(HANDOFF_DIR)/cases/$$name.log; \
		HANDOFF_CHECK_SDC=$$case/lpm_tile_func.sdc HANDOFF_CHECK_VIEWS=$(HANDOFF_TILE) \
		HANDOFF_CHECK_RECORD=$(HANDOFF_TILE)/logs/lpm_tile_func_record.tcl HANDOFF_CHECK_LOG=$(HANDOFF_DIR)/cases/$$name.read_sdc.log \
			sta -no_splash -no_init -threads $(HANDOFF_CORES) -exit flow/handoff_check.tcl > $$log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -qF "$$(cat $$case/expected)" $$log; then \
			echo "handoff-cases: $$name fails as expected: $$(grep '^handoff_check: FAIL' $$log)"; \
		else \
			echo "handoff-cases: $$name did not fail with: $$(cat $$case/expected)" >&2; tail -n 5 $$log >&2; exit 1; \
		fi; \
	done
