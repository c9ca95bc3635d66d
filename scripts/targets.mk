# Targets that sign-off does not measure, on both levels' databases

FLOW_HOME     ?= /opt/orfs/flow
TILE_VIEWS    ?= build/lpm_top/tile_view
TARGETS_STAGE ?= 6_final
TARGETS_WORK  ?= build/targets

# The final tile and top are the repaired ones (eco variant); earlier stages are in base.
TARGETS_TILE_ODB ?= build/lpm_tile/results/asap7/lpm_tile/$(if $(filter 6_final,$(TARGETS_STAGE)),eco,base)/$(TARGETS_STAGE).odb
TARGETS_TOP_ODB  ?= build/lpm_top/results/asap7/lpm_top/$(if $(filter 6_final,$(TARGETS_STAGE)),eco,base)/$(TARGETS_STAGE).odb

# Each level runs in an OpenROAD session of its own, with the functional
# constraints as sign-off reads them. The tile goes first, since the top
# reads its figures. A run's own lines are printed and the rest is logged.
TARGETS_RUN = SIGNOFF_MODE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile run \
	RUN_SCRIPT=scripts/targets.tcl RUN_LOG_NAME_STEM=targets NUM_CORES=4 TILE_VIEWS=$(TILE_VIEWS)

# $(1) work folder, $(2) tile database, $(3) top database, $(4) figures
targets_check = \
	rm -rf $(1) $(4) && mkdir -p $(1) && \
	run_level() { \
		level=$$1; shift; \
		$(TARGETS_RUN) DESIGN_CONFIG=flow/$$level/config.mk WORK_HOME=$(1)/$$level \
			TARGETS_FIGURES=$(1)/$$level.txt "$$@" > $(1)/$$level.log 2>&1; \
		status=$$?; \
		grep -E '^(targets:|TARGETS )' $(1)/$$level.log; \
		if [ $$status -ne 0 ] && ! grep -q '^TARGETS FAIL' $(1)/$$level.log; then \
			grep -E '^(Error|\[ERROR)' $(1)/$$level.log | tail -n 5; \
			echo "targets: FAIL $$level stopped, see $(1)/$$level.log"; \
			echo "TARGETS FAIL"; \
		fi; \
		return $$status; \
	} && \
	run_level lpm_tile TARGETS_ODB=$(2) && \
	run_level lpm_top TARGETS_ODB=$(3) TARGETS_TILE_FIGURES=$(1)/lpm_tile.txt TARGETS_SUMMARY=$(4)

.PHONY: targets targets-case
targets:
	@$(call targets_check,$(TARGETS_WORK)/run,$(TARGETS_TILE_ODB),$(TARGETS_TOP_ODB),$(TARGETS_WORK)/figures.txt)

# Bad input
# The north tile is moved 6 um east in a copy of the top's database, which
# widens the north channel past 12 um. The check must fail on that channel.
TARGETS_CASE = $(TARGETS_WORK)/case

targets-case:
	@rm -rf $(TARGETS_CASE) && mkdir -p $(TARGETS_CASE)
	@test -f $(TARGETS_TOP_ODB) || { echo "targets-case: no database $(TARGETS_TOP_ODB)" >&2; exit 1; }
	TARGETS_CASE_IN=$(TARGETS_TOP_ODB) TARGETS_CASE_OUT=$(TARGETS_CASE)/lpm_top.odb \
		openroad -exit -no_splash -threads 4 tests/cases/targets/move_north_tile.tcl > $(TARGETS_CASE)/move.log 2>&1
	@{ $(call targets_check,$(TARGETS_CASE)/run,$(TARGETS_TILE_ODB),$(TARGETS_CASE)/lpm_top.odb,$(TARGETS_CASE)/figures.txt); } \
		> $(TARGETS_CASE)/targets.log 2>&1; \
	status=$$?; \
	grep -E "^targets: FAIL lpm_top channel.north " $(TARGETS_CASE)/targets.log && \
	grep -x "TARGETS FAIL" $(TARGETS_CASE)/targets.log && \
	test $$status -ne 0
