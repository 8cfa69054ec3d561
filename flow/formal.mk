FORMAL_DIR ?= build/formal
FORMAL_JOBS ?= 2
CROSSING_UNITS = txs_config_crossing txs_config_crossing_mutant txs_config_crossing_releases
FORMAL_UNITS = txs_packetizer txs_append txs_stream txs_request $(CROSSING_UNITS)

# the crossing's RTL of releases 1.0 and 1.1, on which its proof must fail
RELEASE_RTL = 1.0:03d5a59 1.1:373f762
RELEASE_FILES = rtl/common/txs_sync.sv rtl/common/txs_config_crossing.sv rtl/top/txs_reset_ctrl.sv

.PHONY: formal formal-ci release-rtl

# each unit's .sby holds its proof and a task on a bad input that must fail, and sby returns an error when any task
# ends otherwise or cannot run; every unit runs, and the target fails at the end if one did
define run_units
	@mkdir -p $(FORMAL_DIR)
	@status=0; \
	for unit in $(1); do \
	  echo "formal: $$unit"; \
	  taskset -c $(FORMAL_CORES) sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/$$unit formal/$$unit.sby \
	    > $(FORMAL_DIR)/$$unit.log 2>&1 || status=1; \
	  grep -E '\] DONE|tasks failed' $(FORMAL_DIR)/$$unit.log || tail -5 $(FORMAL_DIR)/$$unit.log; \
	done; \
	exit $$status
endef

formal: release-rtl
	$(call run_units,$(FORMAL_UNITS))

# the crossing's proofs end within two minutes, so they also run in make ci
formal-ci: release-rtl
	$(call run_units,$(CROSSING_UNITS))

release-rtl:
	@for release in $(RELEASE_RTL); do \
	  mkdir -p build/releases/$${release%%:*}; \
	  for file in $(RELEASE_FILES); do \
	    git show $${release##*:}:$$file > build/releases/$${release%%:*}/$$(basename $$file) || exit 1; \
	  done; \
	done
