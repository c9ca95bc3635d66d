# Kit's late release

FLOW_HOME ?= /opt/orfs/flow

LATE_KIT_SOURCE   := $(FLOW_HOME)/platforms/asap7
LATE_KIT          := $(CURDIR)/build/late_kit/asap7
LATE_KIT_CASE     := tests/cases/late_kit_bad
LATE_KIT_CASE_OUT := build/late_kit/case
LATE_MARGIN_OUT   ?= build/late_kit/margin
LATE_TILE_DB      := build/lpm_tile/results/asap7/lpm_tile/eco/6_final.odb
LATE_TOP_DB       := build/lpm_top/results/asap7/lpm_top/base/6_final.odb
LATE_TOP_VIEWS    := build/lpm_top/tile_view

LATE_KIT_STAMP    := $(LATE_KIT).stamp

.PHONY: late-kit late-kit-case $(LATE_KIT_STAMP) late-kit-count late-kit-margin-top-flops

# The copy is made again when the script's content changes.
late-kit:
	@hash=$$(cat eco/late_kit.tcl | sha256sum | cut -c1-64); \
	if [ -d $(LATE_KIT) ] && [ "$$(cat $(LATE_KIT_STAMP) 2>/dev/null)" = "$$hash" ]; then \
		echo "late-kit: inputs unchanged"; \
	else \
		rm -f $(LATE_KIT_STAMP) && tclsh eco/late_kit.tcl -kit $(LATE_KIT_SOURCE) -out $(LATE_KIT) && echo $$hash > $(LATE_KIT_STAMP); \
	fi

$(LATE_KIT_STAMP): late-kit

# Bad input
# A made-up kit fragment without XNOR2xp5 in its SL Liberty, without a
# capacitance table for M4 in its rules and without M5 in its layer RC must
# stop the script before it writes anything.
late-kit-case:
	@rm -rf $(LATE_KIT_CASE_OUT) && mkdir -p $(dir $(LATE_KIT_CASE_OUT))
	@tclsh eco/late_kit.tcl -kit $(LATE_KIT_CASE) -out $(LATE_KIT_CASE_OUT) -corners SS -flavours SL \
		> $(LATE_KIT_CASE_OUT).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && [ ! -e $(LATE_KIT_CASE_OUT) ] \
		&& grep -q "cell XNOR2xp5_ASAP7_75t_SL missing from the SL Liberty at SS" $(LATE_KIT_CASE_OUT).log \
		&& grep -q "layer M4 (metal 4) has no capacitance table" $(LATE_KIT_CASE_OUT).log \
		&& grep -q "layer M5 has no set_layer_rc capacitance" $(LATE_KIT_CASE_OUT).log; then \
		echo "late-kit-case: bad kit stopped the script as expected"; \
	else \
		echo "late-kit-case: bad kit gave status $$status, see $(LATE_KIT_CASE_OUT).log" >&2; exit 1; \
	fi

# Liberty of one corner
# $(1) kit, $(2) corner
late_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(1)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(2)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(2)_nldm_220122.lib.gz OA_$(vt)_$(2)_nldm_211120.lib.gz SEQ_$(vt)_$(2)_nldm_220123.lib \
	SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)) $(1)/lib/NLDM/fakeram_256x128.lib

# Banned instances of each level, on copies of the routed databases
late-kit-count: $(LATE_KIT_STAMP)
	@mkdir -p $(LATE_MARGIN_OUT)/count
	cp $(LATE_TILE_DB) $(LATE_MARGIN_OUT)/count/lpm_tile.odb
	cp $(LATE_TOP_DB) $(LATE_MARGIN_OUT)/count/lpm_top.odb
	@for level in lpm_tile lpm_top; do \
		COUNT_LIBS="$$(ls $(LATE_KIT)/lib/NLDM/*_SS_*.lib*)" COUNT_DB=$(LATE_MARGIN_OUT)/count/$$level.odb \
			openroad -no_init -no_splash -threads 2 -exit eco/banned_count.tcl > $(LATE_MARGIN_OUT)/count/$$level.log 2>&1 \
			|| { echo "late-kit-count: $$level failed, see $(LATE_MARGIN_OUT)/count/$$level.log" >&2; exit 1; }; \
		grep "^count: " $(LATE_MARGIN_OUT)/count/$$level.log; \
	done

# Slack on extraction with the installed rules and with the late kit's, at SS
# (setup and hold) and FF (hold), and each endpoint's loss. Both read the
# installed Liberty, so that the rules are the only difference.
# $(1) level, $(2) database, $(3) constraints, $(4) slow and $(5) fast views of its blocks
define late_margin
.PHONY: late-kit-margin-$(1)
late-kit-margin-$(1): $(LATE_KIT_STAMP)
	@mkdir -p $(LATE_MARGIN_OUT)/$(1)
	cp $(2) $(LATE_MARGIN_OUT)/$(1)/6_final.odb
	@for rules in installed late; do \
		case $$$$rules in installed) kit=$(LATE_KIT_SOURCE);; late) kit=$(LATE_KIT);; esac; \
		SIGNOFF_MODE=func MARGIN_DB=$(LATE_MARGIN_OUT)/$(1)/6_final.odb MARGIN_SDC=$(3) \
			MARGIN_SPEF=$(LATE_MARGIN_OUT)/$(1)/$$$$rules.spef MARGIN_RULES=$$$$kit/rcx_patterns.rules \
			MARGIN_CORNER=SS MARGIN_LIBS="$(call late_libs,$(LATE_KIT_SOURCE),SS) $(4)" \
			openroad -no_init -no_splash -threads 2 -exit eco/late_kit_margin.tcl > $(LATE_MARGIN_OUT)/$(1)/$$$${rules}_SS.log 2>&1 && \
		SIGNOFF_MODE=func MARGIN_DB=$(LATE_MARGIN_OUT)/$(1)/6_final.odb MARGIN_SDC=$(3) \
			MARGIN_SPEF=$(LATE_MARGIN_OUT)/$(1)/$$$$rules.spef \
			MARGIN_CORNER=FF MARGIN_LIBS="$(call late_libs,$(LATE_KIT_SOURCE),FF) $(5)" \
			openroad -no_init -no_splash -threads 2 -exit eco/late_kit_margin.tcl > $(LATE_MARGIN_OUT)/$(1)/$$$${rules}_FF.log 2>&1 \
			|| { echo "late-kit-margin-$(1): $$$$rules failed, see $(LATE_MARGIN_OUT)/$(1)" >&2; exit 1; }; \
		grep "^margin: " $(LATE_MARGIN_OUT)/$(1)/$$$${rules}_SS.log $(LATE_MARGIN_OUT)/$(1)/$$$${rules}_FF.log; \
	done
	@for check in SS_max SS_min FF_min; do \
		echo "late-kit-margin-$(1): $$$$check, installed rules to the late kit's"; \
		tclsh eco/slack_delta.tcl $(LATE_MARGIN_OUT)/$(1)/installed_$$$$check.end $(LATE_MARGIN_OUT)/$(1)/late_$$$$check.end || exit 1; \
	done
endef

$(eval $(call late_margin,tile,$(LATE_TILE_DB),constraints/lpm_tile_func.sdc,,))
$(eval $(call late_margin,top,$(LATE_TOP_DB),constraints/lpm_top_func.sdc,$(LATE_TOP_VIEWS)/lpm_tile_slow.lib,$(LATE_TOP_VIEWS)/lpm_tile_fast.lib))

# The top on the late kit's extraction of late-kit-margin-top, with its SLVT
# flip-flops swapped to their LVT twins as the ECO will swap them
late-kit-margin-top-flops:
	SIGNOFF_MODE=func MARGIN_LVT_FLOPS=1 MARGIN_DB=$(LATE_MARGIN_OUT)/top/6_final.odb MARGIN_SDC=constraints/lpm_top_func.sdc \
		MARGIN_SPEF=$(LATE_MARGIN_OUT)/top/late.spef MARGIN_STEM=$(LATE_MARGIN_OUT)/top/late_lvt_flops MARGIN_CORNER=SS \
		MARGIN_LIBS="$(call late_libs,$(LATE_KIT_SOURCE),SS) $(LATE_TOP_VIEWS)/lpm_tile_slow.lib" \
		openroad -no_init -no_splash -threads 2 -exit eco/late_kit_margin.tcl > $(LATE_MARGIN_OUT)/top/late_lvt_flops_SS.log 2>&1
	SIGNOFF_MODE=func MARGIN_LVT_FLOPS=1 MARGIN_DB=$(LATE_MARGIN_OUT)/top/6_final.odb MARGIN_SDC=constraints/lpm_top_func.sdc \
		MARGIN_SPEF=$(LATE_MARGIN_OUT)/top/late.spef MARGIN_STEM=$(LATE_MARGIN_OUT)/top/late_lvt_flops MARGIN_CORNER=FF \
		MARGIN_LIBS="$(call late_libs,$(LATE_KIT_SOURCE),FF) $(LATE_TOP_VIEWS)/lpm_tile_fast.lib" \
		openroad -no_init -no_splash -threads 2 -exit eco/late_kit_margin.tcl > $(LATE_MARGIN_OUT)/top/late_lvt_flops_FF.log 2>&1
	@grep -h "^margin: " $(LATE_MARGIN_OUT)/top/late_lvt_flops_SS.log $(LATE_MARGIN_OUT)/top/late_lvt_flops_FF.log
	@for check in SS_max SS_min FF_min; do \
		echo "late-kit-margin-top-flops: $$check, SLVT flip-flops to LVT on the late kit's extraction"; \
		tclsh eco/slack_delta.tcl $(LATE_MARGIN_OUT)/top/late_$$check.end $(LATE_MARGIN_OUT)/top/late_lvt_flops_$$check.end || exit 1; \
	done

# Late kit's ECO on the tile
#
# The frozen tile's final database is repaired with the late kit as the
# platform, by the repair stage that both levels share, into FLOW_VARIANT
# late. Its source folder holds the frozen 6_final.odb as 5_route.odb, with
# its constraints and the late kit's extraction. Banned cells are swapped in
# place by eco/late_eco_edits.tcl, and cells that nothing changes stay
# locked through legalization and routing. Like tile-eco, a second pass
# repairs what the first one's routing left, on a new extraction, when the
# first pass's own extraction shows a miss.
#
# LATE_ECO_FROZEN on make's command line takes the database from that
# folder instead, and then neither the frozen tile nor the late kit is built.
LATE_ECO_FROZEN  ?= $(TILE_WORK)/results/asap7/lpm_tile/eco
LATE_ECO_RESULTS  = $(TILE_WORK)/results/asap7/lpm_tile/late
LATE_ECO_LOGS     = $(TILE_WORK)/logs/asap7/lpm_tile/late
LATE_ECO_STAMP    = $(TILE_WORK)/stamps/late/eco
LATE_BANNED      := XOR2xp5_ASAP7_75t_* XNOR2xp5_ASAP7_75t_* MAJIxp5_ASAP7_75t_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
LATE_DONT_USE    := $(TILE_DONT_USE) $(LATE_BANNED)
LATE_ECO_INPUTS  := eco/late_kit.tcl eco/late_extract.tcl eco/late_eco_edits.tcl flow/lpm_tile/eco_repair.tcl flow/lpm_tile/eco_left.awk \
	flow/lpm_tile/eco_edits.tcl flow/lpm_tile/clock_rehang.tcl flow/common/eco_repair.tcl flow/common/clock_resize.tcl flow/common/flop_vt.tcl flow/lpm_tile/global_route.tcl \
	flow/lpm_tile/final.mk $(TILE_CONFIG) constraints/lpm_tile_func.sdc
TILE_ORFS_LATE    = $(TILE_ORFS) FLOW_VARIANT=late PLATFORM_DIR=$(LATE_KIT) "DONT_USE_CELLS=$(LATE_DONT_USE)" \
	ECO_EDIT_TCL=$(CURDIR)/eco/late_eco_edits.tcl

.PHONY: late-eco-tile
late-eco-tile: $(if $(filter command line,$(origin LATE_ECO_FROZEN)),,tile-eco late-kit)
	@test -f $(LATE_KIT)/rcx_patterns.rules || { echo "late-eco-tile: no late kit at $(LATE_KIT)" >&2; exit 1; }
	@for file in 6_final.odb 6_final.sdc; do \
		test -f $(LATE_ECO_FROZEN)/$$file || { echo "late-eco-tile: no $(LATE_ECO_FROZEN)/$$file" >&2; exit 1; }; \
	done
	@mkdir -p $(dir $(LATE_ECO_STAMP))
	@hash=$$( { echo '$(TILE_SETTINGS) $(LATE_DONT_USE)'; cat $(LATE_ECO_FROZEN)/6_final.odb $(LATE_ECO_FROZEN)/6_final.sdc $(LATE_ECO_INPUTS); } | sha256sum | cut -c1-64 ); \
	if [ -f $(LATE_ECO_STAMP) ] && [ -f $(LATE_ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(LATE_ECO_STAMP))" = "$$hash" ]; then \
		echo "late-eco-tile: inputs unchanged"; \
	else \
		rm -rf $(LATE_ECO_STAMP) $(LATE_ECO_RESULTS) && mkdir -p $(LATE_ECO_RESULTS)/source $(LATE_ECO_LOGS) && \
		cp $(LATE_ECO_FROZEN)/6_final.odb $(LATE_ECO_RESULTS)/source/5_route.odb && \
		cp $(LATE_ECO_FROZEN)/6_final.sdc $(LATE_ECO_RESULTS)/source/5_route.sdc && \
		LATE_DB=$(LATE_ECO_RESULTS)/source/5_route.odb LATE_RULES=$(LATE_KIT)/rcx_patterns.rules \
			LATE_SPEF=$(LATE_ECO_RESULTS)/source/late.spef \
			openroad -no_init -no_splash -threads $(NUM_CORES) -exit eco/late_extract.tcl > $(LATE_ECO_LOGS)/6_late_extract.log 2>&1 && \
		$(TILE_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/lpm_tile/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco TILE_ECO_SOURCE=source \
			ECO_SPEF=late.spef && \
		left=$$(awk -f flow/lpm_tile/eco_left.awk $(LATE_ECO_LOGS)/6_eco.log) && \
		echo "late-eco-tile: first pass leaves $$left" && \
		if [ "$$left" != "no miss" ]; then \
			$(TILE_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/lpm_tile/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_2 TILE_ECO_SOURCE=. \
				ECO_SPEF=5_route_eco.spef ECO_CLOCK_RESIZE=0 || exit 1; \
		fi && \
		$(TILE_ORFS_LATE) DESIGN_CONFIG=$(CURDIR)/flow/lpm_tile/final.mk do-finish do-gds && \
		echo $$hash > $(LATE_ECO_STAMP); \
	fi

# Checks of the ECO's targets
# Each runs on the ECO's final database, against the frozen one where it
# compares, and passes only on its own PASS line (for the banned cells, a
# count of none). Each case first breaks a copy of the ECO's database with a
# script in tests/cases, and passes only when the check fails on it for the
# reason that the script put there.
LATE_ECO_DB     ?= $(LATE_ECO_RESULTS)/6_final.odb
LATE_CHECKS      = $(TILE_WORK)/checks/late
LATE_COUNT_LIBS  = $(wildcard $(LATE_KIT)/lib/NLDM/*_SS_*.lib*)
LATE_OPENROAD    = openroad -no_init -no_splash -threads 1 -exit

# $(1) database, $(2) log
late_check_banned = COUNT_LIBS="$(LATE_COUNT_LIBS)" COUNT_DB=$(1) $(LATE_OPENROAD) eco/banned_count.tcl > $(2) 2>&1; \
	grep "^count: lpm_tile " $(2); grep -Eq "^count: lpm_tile 0 banned of [1-9][0-9]* instances" $(2)
# $(1) frozen database, $(2) ECO's database, $(3) log
late_check_place = LATE_FROZEN_DB=$(1) LATE_ECO_DB=$(2) $(LATE_OPENROAD) eco/late_check_place.tcl > $(3) 2>&1; \
	status=$$?; grep "^late_place: " $(3); test $$status -eq 0 && grep -qx "late_place: PASS" $(3)
# $(1) database, $(2) log
late_check_slvt = LATE_ECO_DB=$(1) $(LATE_OPENROAD) eco/late_check_slvt.tcl > $(2) 2>&1; \
	status=$$?; grep "^late_slvt: " $(2); test $$status -eq 0 && grep -qx "late_slvt: PASS" $(2)

.PHONY: late-eco-checks late-eco-check-banned late-eco-check-place late-eco-check-slvt
late-eco-checks: late-eco-check-banned late-eco-check-place late-eco-check-slvt

late-eco-check-banned:
	@mkdir -p $(LATE_CHECKS)
	@{ $(call late_check_banned,$(LATE_ECO_DB),$(LATE_CHECKS)/banned.log); } \
		|| { echo "late-eco-check-banned: FAIL, see $(LATE_CHECKS)/banned.log" >&2; exit 1; }

late-eco-check-place:
	@mkdir -p $(LATE_CHECKS)
	@{ $(call late_check_place,$(LATE_ECO_FROZEN)/6_final.odb,$(LATE_ECO_DB),$(LATE_CHECKS)/place.log); } \
		|| { echo "late-eco-check-place: FAIL, see $(LATE_CHECKS)/place.log" >&2; exit 1; }

late-eco-check-slvt:
	@mkdir -p $(LATE_CHECKS)
	@{ $(call late_check_slvt,$(LATE_ECO_DB),$(LATE_CHECKS)/slvt.log); } \
		|| { echo "late-eco-check-slvt: FAIL, see $(LATE_CHECKS)/slvt.log" >&2; exit 1; }

# Bad inputs
# $(1) case, $(2) script in tests/cases
late_case_copy = rm -rf $(LATE_CHECKS)/$(1) && mkdir -p $(LATE_CHECKS)/$(1) && \
	LATE_CASE_IN=$(LATE_ECO_DB) LATE_CASE_OUT=$(LATE_CHECKS)/$(1)/6_final.odb \
		$(LATE_OPENROAD) $(2) > $(LATE_CHECKS)/$(1)/break.log 2>&1 \
	|| { echo "late-eco-cases: $(1) could not be made, see $(LATE_CHECKS)/$(1)/break.log" >&2; exit 1; }

.PHONY: late-eco-cases
late-eco-cases:
	@$(call late_case_copy,banned,tests/cases/late_eco_banned/seed.tcl)
	@if { $(call late_check_banned,$(LATE_CHECKS)/banned/6_final.odb,$(LATE_CHECKS)/banned/check.log); }; then \
		echo "late-eco-cases: banned check passed three banned instances" >&2; exit 1; \
	fi; \
	grep -Eq "^count: lpm_tile 3 banned of" $(LATE_CHECKS)/banned/check.log \
		|| { echo "late-eco-cases: banned check did not count the three, see $(LATE_CHECKS)/banned/check.log" >&2; exit 1; }
	@$(call late_case_copy,moved,tests/cases/late_eco_moved/move.tcl)
	@if { $(call late_check_place,$(LATE_ECO_DB),$(LATE_CHECKS)/moved/6_final.odb,$(LATE_CHECKS)/moved/check.log); }; then \
		echo "late-eco-cases: placement check passed a moved macro, port and cells" >&2; exit 1; \
	fi; \
	grep -q "^late_place: FAIL macro .* moved" $(LATE_CHECKS)/moved/check.log && \
	grep -q "^late_place: FAIL port .* moved" $(LATE_CHECKS)/moved/check.log && \
	grep -q "^late_place: FAIL .* of standard cells in place, below 90%" $(LATE_CHECKS)/moved/check.log \
		|| { echo "late-eco-cases: placement check missed a fault, see $(LATE_CHECKS)/moved/check.log" >&2; exit 1; }
	@$(call late_case_copy,slvt,tests/cases/late_eco_slvt/swap.tcl)
	@if { $(call late_check_slvt,$(LATE_CHECKS)/slvt/6_final.odb,$(LATE_CHECKS)/slvt/check.log); }; then \
		echo "late-eco-cases: SLVT check passed 30% SLVT" >&2; exit 1; \
	fi; \
	grep -qx "late_slvt: FAIL SLVT share above 25%" $(LATE_CHECKS)/slvt/check.log \
		|| { echo "late-eco-cases: SLVT check failed otherwise, see $(LATE_CHECKS)/slvt/check.log" >&2; exit 1; }
	@echo "late-eco-cases: each check failed on its bad input"
