FORMAL_DIR ?= build/formal
FORMAL_UNITS = txs_packetizer txs_append txs_stream txs_request

.PHONY: formal

# each unit's .sby holds its proof and a task on a bad input that must fail, and sby returns an error when any task
# ends otherwise or cannot run; every unit runs, and the target fails at the end if one did
formal:
	@mkdir -p $(FORMAL_DIR)
	@status=0; \
	for unit in $(FORMAL_UNITS); do \
	  echo "formal: $$unit"; \
	  taskset -c $(FORMAL_CORES) sby -f -j 2 --prefix $(FORMAL_DIR)/$$unit formal/$$unit.sby \
	    > $(FORMAL_DIR)/$$unit.log 2>&1 || status=1; \
	  grep -E '\] DONE|tasks failed' $(FORMAL_DIR)/$$unit.log || tail -5 $(FORMAL_DIR)/$$unit.log; \
	done; \
	exit $$status
