# Kit's late release

FLOW_HOME ?= /opt/orfs/flow

LATE_KIT_SOURCE   := $(FLOW_HOME)/platforms/asap7
LATE_KIT          := $(CURDIR)/build/late_kit/asap7
LATE_KIT_CASE     := tests/cases/late_kit_bad
LATE_KIT_CASE_OUT := build/late_kit/case
LATE_MARGIN_OUT   ?= build/late_kit/margin
LATE_TILE_DB      := build/lpm_tile/results/asap7/lpm_tile/eco/6_final.odb
LATE_TOP_DB       := build/lpm_top/results/asap7/lpm_top/eco/6_final.odb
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
# Clock slew bound of the late ECO's repair at WC, on the route before fill.
# The frozen stage's 66 ps stands for about 57 ps at TT, but the late ECO's
# first pass signed off with a leaf at 62.5 ps at TT that its own count had
# under 66 ps at WC (signoff_tile_eco_1): the metal fill and sign-off's
# extraction of the final layout add to a wire-bound leaf what the
# corner factor does not. A bound of 60 ps at WC keeps every register pin
# under 60 ps at TT on the route's own extraction, and leaves the corner
# factor (about 1.16 on the tile's leaves) as the margin for the fill.
LATE_CLOCK_SLEW_PS ?= 60
LATE_ECO_RESULTS  = $(TILE_WORK)/results/asap7/lpm_tile/late
LATE_ECO_LOGS     = $(TILE_WORK)/logs/asap7/lpm_tile/late
LATE_ECO_STAMP    = $(TILE_WORK)/stamps/late/eco
LATE_BANNED      := XOR2xp5_ASAP7_75t_* XNOR2xp5_ASAP7_75t_* MAJIxp5_ASAP7_75t_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
LATE_DONT_USE    := $(TILE_DONT_USE) $(LATE_BANNED)
LATE_ECO_INPUTS  := eco/late_kit.tcl eco/late_extract.tcl eco/late_eco_edits.tcl eco/late_swaps.tcl eco/late_clock_split.tcl flow/lpm_tile/eco_repair.tcl flow/lpm_tile/eco_left.awk \
	flow/lpm_tile/eco_edits.tcl flow/lpm_tile/clock_rehang.tcl flow/common/eco_repair.tcl flow/common/clock_resize.tcl flow/common/flop_vt.tcl flow/lpm_tile/global_route.tcl \
	flow/lpm_tile/final.mk $(TILE_CONFIG) constraints/lpm_tile_func.sdc
TILE_ORFS_LATE    = $(TILE_ORFS) FLOW_VARIANT=late PLATFORM_DIR=$(LATE_KIT) "DONT_USE_CELLS=$(LATE_DONT_USE)" \
	ECO_EDIT_TCL=$(CURDIR)/eco/late_eco_edits.tcl ECO_CLOCK_SLEW_PS=$(LATE_CLOCK_SLEW_PS)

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
		left=$$(awk -v clock=1 -f flow/lpm_tile/eco_left.awk $(LATE_ECO_LOGS)/6_eco.log) && \
		echo "late-eco-tile: first pass leaves $$left" && \
		if [ "$$left" != "no miss" ]; then \
			$(TILE_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/lpm_tile/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_2 TILE_ECO_SOURCE=. \
				ECO_SPEF=5_route_eco.spef ECO_CLOCK_RESIZE=$$(case "$$left" in *clock*) echo 1;; *) echo 0;; esac) || exit 1; \
		fi && \
		$(TILE_ORFS_LATE) DESIGN_CONFIG=$(CURDIR)/flow/lpm_tile/final.mk do-finish do-gds && \
		echo $$hash > $(LATE_ECO_STAMP); \
	fi

# Late tile's views for the top
# As tile-abstract writes the frozen tile's, each corner in an OpenROAD run
# of its own, here from the late tile's final database with the late kit's
# Liberty and extraction.
LATE_ABSTRACT_STAMP  = $(TILE_WORK)/stamps/late/abstract
LATE_ABSTRACT_INPUTS = flow/lpm_tile/abstract.tcl flow/lpm_tile/abstract_obstruction.tcl flow/lpm_tile/clock_insertion.tcl \
	constraints/lpm_tile_func.sdc
LATE_TILE_VIEW_FILES = lpm_tile.lef lpm_tile_slow.lib lpm_tile_fast.lib lpm_tile_typ.lib clock_insertion.txt

.PHONY: late-eco-tile-abstract
late-eco-tile-abstract: late-eco-tile
	@hash=$$( { cat $(LATE_ECO_STAMP); cat $(LATE_ABSTRACT_INPUTS); } | sha256sum | cut -c1-64 ); \
	if [ -f $(LATE_ABSTRACT_STAMP) ] && [ -f $(LATE_ECO_RESULTS)/lpm_tile.lef ] && [ "$$(cat $(LATE_ABSTRACT_STAMP))" = "$$hash" ]; then \
		echo "late-eco-tile-abstract: inputs unchanged"; \
	else \
		rm -f $(LATE_ABSTRACT_STAMP) $(addprefix $(LATE_ECO_RESULTS)/,$(LATE_TILE_VIEW_FILES)) && \
		for corner in $(TILE_ABSTRACT_CORNERS); do \
			$(TILE_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/lpm_tile/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner TILE_ABSTRACT_CORNER=$$corner || exit 1; \
		done && \
		$(TILE_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/lpm_tile/clock_insertion.tcl RUN_LOG_NAME_STEM=7_clock_insertion CLOCK_INSERTION_STAGE=final && \
		for file in $(LATE_TILE_VIEW_FILES); do \
			test -f $(LATE_ECO_RESULTS)/$$file || { echo "late-eco-tile-abstract: no $(LATE_ECO_RESULTS)/$$file" >&2; exit 1; }; \
		done && \
		echo $$hash > $(LATE_ABSTRACT_STAMP); \
	fi

# Late kit's ECO on the top
#
# The frozen top's final database is repaired with the late kit as the
# platform, by the repair stage that both levels share, into FLOW_VARIANT
# late, as top-eco repairs the routed top. Its source folder holds the frozen
# 6_final.odb as 5_route.odb, with its constraints and the late kit's
# extraction. The stage reads the late tile's views from a folder of their
# own as TILE_VIEWS. Banned cells are swapped in place by eco/late_swaps.tcl,
# the tiles then take the late tile's cell where it differs
# (eco/late_tile_master.tcl), and the final stage merges the late tile's
# GDS.
#
# The repair's wire estimate reads the top's own layer RC from
# flow/lpm_top/global_route.tcl, which was fitted on the installed kit's
# extraction and so is 12% light on M2 to M5. The stage's extraction after
# the repair, and sign-off, read the late kit's rules.
#
# LATE_TOP_FROZEN on make's command line takes the database from that
# folder instead, and then neither the frozen top nor the late kit is built.
LATE_TOP_FROZEN   ?= $(TOP_WORK)/results/asap7/lpm_top/eco
LATE_TOP_RESULTS   = $(TOP_WORK)/results/asap7/lpm_top/late
LATE_TOP_LOGS      = $(TOP_WORK)/logs/asap7/lpm_top/late
LATE_TOP_STAMP     = $(TOP_WORK)/stamps/late/eco
LATE_TILE_VIEWS    = $(TOP_WORK)/tile_view_late
LATE_TOP_DONT_USE := $(TOP_DONT_USE) $(LATE_BANNED)
LATE_TOP_INPUTS   := eco/late_kit.tcl eco/late_extract.tcl eco/late_swaps.tcl eco/late_tile_master.tcl flow/lpm_tile/eco_left.awk \
	flow/lpm_top/eco_repair.tcl flow/common/eco_repair.tcl flow/common/clock_resize.tcl flow/common/flop_vt.tcl flow/lpm_top/global_route.tcl flow/lpm_top/layer_rc.tcl \
	flow/lpm_top/final.mk flow/lpm_top/final_report_rc.tcl $(TOP_CONFIG) constraints/lpm_top_func.sdc
TOP_ORFS_LATE      = $(TOP_ORFS) FLOW_VARIANT=late PLATFORM_DIR=$(LATE_KIT) TILE_VIEWS=$(LATE_TILE_VIEWS) \
	"DONT_USE_CELLS=$(LATE_TOP_DONT_USE)"

.PHONY: late-eco-top
late-eco-top: $(if $(filter command line,$(origin LATE_TOP_FROZEN)),,top-eco late-kit) late-eco-tile-abstract
	@test -f $(LATE_KIT)/rcx_patterns.rules || { echo "late-eco-top: no late kit at $(LATE_KIT)" >&2; exit 1; }
	@for file in 6_final.odb 6_final.sdc; do \
		test -f $(LATE_TOP_FROZEN)/$$file || { echo "late-eco-top: no $(LATE_TOP_FROZEN)/$$file" >&2; exit 1; }; \
	done
	@mkdir -p $(LATE_TILE_VIEWS) $(dir $(LATE_TOP_STAMP))
	@for file in $(LATE_TILE_VIEW_FILES); do \
		cmp -s $(LATE_ECO_RESULTS)/$$file $(LATE_TILE_VIEWS)/$$file || cp $(LATE_ECO_RESULTS)/$$file $(LATE_TILE_VIEWS)/ || exit 1; \
	done; \
	cmp -s $(LATE_ECO_RESULTS)/6_final.gds $(LATE_TILE_VIEWS)/lpm_tile.gds || cp $(LATE_ECO_RESULTS)/6_final.gds $(LATE_TILE_VIEWS)/lpm_tile.gds
	@hash=$$( { echo '$(LATE_TOP_DONT_USE)'; cat $(LATE_TOP_FROZEN)/6_final.odb $(LATE_TOP_FROZEN)/6_final.sdc \
		$(addprefix $(LATE_TILE_VIEWS)/,$(LATE_TILE_VIEW_FILES) lpm_tile.gds) $(LATE_TOP_INPUTS); } | sha256sum | cut -c1-64 ); \
	if [ -f $(LATE_TOP_STAMP) ] && [ -f $(LATE_TOP_RESULTS)/6_final.gds ] && [ "$$(cat $(LATE_TOP_STAMP))" = "$$hash" ]; then \
		echo "late-eco-top: inputs unchanged"; \
	else \
		rm -rf $(LATE_TOP_STAMP) $(LATE_TOP_RESULTS) && mkdir -p $(LATE_TOP_RESULTS)/source $(LATE_TOP_LOGS) && \
		cp $(LATE_TOP_FROZEN)/6_final.odb $(LATE_TOP_RESULTS)/source/5_route.odb && \
		cp $(LATE_TOP_FROZEN)/6_final.sdc $(LATE_TOP_RESULTS)/source/5_route.sdc && \
		LATE_DB=$(LATE_TOP_RESULTS)/source/5_route.odb LATE_RULES=$(LATE_KIT)/rcx_patterns.rules \
			LATE_SPEF=$(LATE_TOP_RESULTS)/source/late.spef \
			openroad -no_init -no_splash -threads $(NUM_CORES) -exit eco/late_extract.tcl > $(LATE_TOP_LOGS)/6_late_extract.log 2>&1 && \
		$(TOP_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/lpm_top/eco_repair.tcl COMMON_DIR=$(CURDIR)/flow/common RUN_LOG_NAME_STEM=6_eco ECO_SOURCE=source ECO_SPEF=late.spef \
			ECO_SDC=$(CURDIR)/constraints/lpm_top_func.sdc ECO_ROUTE_TCL=$(CURDIR)/flow/lpm_top/global_route.tcl ECO_REPAIR_TNS=5 \
			ECO_EDIT_TCL=$(CURDIR)/eco/late_swaps.tcl && \
		left=$$(awk -f flow/lpm_tile/eco_left.awk $(LATE_TOP_LOGS)/6_eco.log) && \
		echo "late-eco-top: first pass leaves $$left" && \
		if [ "$$left" != "no miss" ]; then \
			$(TOP_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/lpm_top/eco_repair.tcl COMMON_DIR=$(CURDIR)/flow/common RUN_LOG_NAME_STEM=6_eco_2 \
				ECO_SOURCE=. ECO_SPEF=5_route_eco.spef ECO_SDC=$(CURDIR)/constraints/lpm_top_func.sdc \
				ECO_ROUTE_TCL=$(CURDIR)/flow/lpm_top/global_route.tcl ECO_REPAIR_TNS=5 ECO_EDIT_TCL=$(CURDIR)/eco/late_swaps.tcl || exit 1; \
		fi && \
		$(TOP_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/eco/late_tile_master.tcl RUN_LOG_NAME_STEM=6_eco_master && \
		$(TOP_ORFS_LATE) DESIGN_CONFIG=flow/lpm_top/final.mk do-finish do-gds && \
		echo $$hash > $(LATE_TOP_STAMP); \
	fi

# Late tile's hand-off views
# As make handoff-tile writes the frozen tile's, from the late ECO's final
# database and views, with the late kit as the platform, into a folder of
# their own.
HANDOFF_LATE_DIR ?= build/handoff_late

.PHONY: handoff-late-tile
handoff-late-tile: late-eco-tile-abstract
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-tile HANDOFF_DIR=$(HANDOFF_LATE_DIR) \
		HANDOFF_TILE_RESULTS=$(LATE_ECO_RESULTS) PLATFORM_DIR=$(LATE_KIT)

# Checks of the ECO's targets
# Each runs on the ECO's final database, against the frozen one where it
# compares, and passes only on its own PASS line (for the banned cells, a
# count of none). Each case first breaks a copy of the ECO's database with a
# script in tests/cases, and passes only when the check fails on it for the
# reason that the script put there. The same checks serve both levels: a
# level's tile and SRAM instances are its macros.
LATE_ECO_DB     ?= $(LATE_ECO_RESULTS)/6_final.odb
LATE_CHECKS      = $(TILE_WORK)/checks/late
LATE_TOP_ECO_DB ?= $(LATE_TOP_RESULTS)/6_final.odb
LATE_TOP_CHECKS  = $(TOP_WORK)/checks/late
LATE_COUNT_LIBS  = $(wildcard $(LATE_KIT)/lib/NLDM/*_SS_*.lib*)
LATE_OPENROAD    = openroad -no_init -no_splash -threads 1 -exit

# $(1) database, $(2) log, $(3) block
late_check_banned = COUNT_LIBS="$(LATE_COUNT_LIBS)" COUNT_DB=$(1) $(LATE_OPENROAD) eco/banned_count.tcl > $(2) 2>&1; \
	grep "^count: $(3) " $(2); grep -Eq "^count: $(3) 0 banned of [1-9][0-9]* instances" $(2)
# $(1) frozen database, $(2) ECO's database, $(3) log
late_check_place = LATE_FROZEN_DB=$(1) LATE_ECO_DB=$(2) $(LATE_OPENROAD) eco/late_check_place.tcl > $(3) 2>&1; \
	status=$$?; grep "^late_place: " $(3); test $$status -eq 0 && grep -qx "late_place: PASS" $(3)
# $(1) database, $(2) log
late_check_slvt = LATE_ECO_DB=$(1) $(LATE_OPENROAD) eco/late_check_slvt.tcl > $(2) 2>&1; \
	status=$$?; grep "^late_slvt: " $(2); test $$status -eq 0 && grep -qx "late_slvt: PASS" $(2)

# Bad inputs
# $(1) targets, $(2) ECO's database, $(3) folder, $(4) case, $(5) script in tests/cases
late_case_copy = rm -rf $(3)/$(4) && mkdir -p $(3)/$(4) && \
	LATE_CASE_IN=$(2) LATE_CASE_OUT=$(3)/$(4)/6_final.odb \
		$(LATE_OPENROAD) $(5) > $(3)/$(4)/break.log 2>&1 \
	|| { echo "$(1)-cases: $(4) could not be made, see $(3)/$(4)/break.log" >&2; exit 1; }

# One level's checks and cases
# $(1) targets, $(2) block, $(3) ECO's database, $(4) frozen database,
# $(5) folder, $(6) script that puts three banned instances in
define late_checks
.PHONY: $(1)-checks $(1)-check-banned $(1)-check-place $(1)-check-slvt $(1)-cases
$(1)-checks: $(1)-check-banned $(1)-check-place $(1)-check-slvt

$(1)-check-banned:
	@mkdir -p $(5)
	@{ $$(call late_check_banned,$(3),$(5)/banned.log,$(2)); } \
		|| { echo "$(1)-check-banned: FAIL, see $(5)/banned.log" >&2; exit 1; }

$(1)-check-place:
	@mkdir -p $(5)
	@{ $$(call late_check_place,$(4),$(3),$(5)/place.log); } \
		|| { echo "$(1)-check-place: FAIL, see $(5)/place.log" >&2; exit 1; }

$(1)-check-slvt:
	@mkdir -p $(5)
	@{ $$(call late_check_slvt,$(3),$(5)/slvt.log); } \
		|| { echo "$(1)-check-slvt: FAIL, see $(5)/slvt.log" >&2; exit 1; }

$(1)-cases:
	@$$(call late_case_copy,$(1),$(3),$(5),banned,$(6))
	@if { $$(call late_check_banned,$(5)/banned/6_final.odb,$(5)/banned/check.log,$(2)); }; then \
		echo "$(1)-cases: banned check passed three banned instances" >&2; exit 1; \
	fi; \
	grep -Eq "^count: $(2) 3 banned of" $(5)/banned/check.log \
		|| { echo "$(1)-cases: banned check did not count the three, see $(5)/banned/check.log" >&2; exit 1; }
	@$$(call late_case_copy,$(1),$(3),$(5),moved,tests/cases/late_eco_moved/move.tcl)
	@if { $$(call late_check_place,$(3),$(5)/moved/6_final.odb,$(5)/moved/check.log); }; then \
		echo "$(1)-cases: placement check passed a moved macro, port and cells" >&2; exit 1; \
	fi; \
	grep -q "^late_place: FAIL macro .* moved" $(5)/moved/check.log && \
	grep -q "^late_place: FAIL port .* moved" $(5)/moved/check.log && \
	grep -q "^late_place: FAIL .* of standard cells in place, below 90%" $(5)/moved/check.log \
		|| { echo "$(1)-cases: placement check missed a fault, see $(5)/moved/check.log" >&2; exit 1; }
	@$$(call late_case_copy,$(1),$(3),$(5),slvt,tests/cases/late_eco_slvt/swap.tcl)
	@if { $$(call late_check_slvt,$(5)/slvt/6_final.odb,$(5)/slvt/check.log); }; then \
		echo "$(1)-cases: SLVT check passed 30% SLVT" >&2; exit 1; \
	fi; \
	grep -qx "late_slvt: FAIL SLVT share above 25%" $(5)/slvt/check.log \
		|| { echo "$(1)-cases: SLVT check failed otherwise, see $(5)/slvt/check.log" >&2; exit 1; }
	@echo "$(1)-cases: each check failed on its bad input"
endef

# Tile and top
$(eval $(call late_checks,late-eco,lpm_tile,$(LATE_ECO_DB),$(LATE_ECO_FROZEN)/6_final.odb,$(LATE_CHECKS),tests/cases/late_eco_banned/seed.tcl))
$(eval $(call late_checks,late-eco-top,lpm_top,$(LATE_TOP_ECO_DB),$(LATE_TOP_FROZEN)/6_final.odb,$(LATE_TOP_CHECKS),tests/cases/late_top_banned/seed.tcl))
