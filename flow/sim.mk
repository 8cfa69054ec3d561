# on its own (make -f flow/sim.mk) it reads the folders and cores of the Makefile's setup
ifeq ($(origin MACHINE_CORES),undefined)
include flow/setup.mk
sim_alone = 1
endif

SIM_DIR = build/own_sim
SIM_THREADS ?= 2
SIM_SEED ?= 1
sim_core = $(firstword $(subst $(comma), ,$(subst -, ,$(SIM_CORES))))

# the partition, the base top and the ECO revision, each top with four copies of the partition's
# netlist; both tops run the top's benches
SIM_REVISIONS = txs_stream txs_top txs_top_eco
SIM_NETLIST_txs_stream ?= $(PARTITION_DIR)/final.v
SIM_NETLIST_txs_top ?= $(BASE_DIR)/final.v
SIM_NETLIST_txs_top_eco ?= $(ECO_DIR)/final.v
sim_design_txs_stream = txs_stream
sim_design_txs_top = txs_top
sim_design_txs_top_eco = txs_top
sim_netlists_txs_stream = $(SIM_NETLIST_txs_stream)
sim_netlists_txs_top = $(SIM_NETLIST_txs_stream) $(SIM_NETLIST_txs_top)
sim_netlists_txs_top_eco = $(SIM_NETLIST_txs_stream) $(SIM_NETLIST_txs_top_eco)
sim_models_txs_stream = tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v
sim_models_txs_top = $(sim_models_txs_stream) tb/models/fakeram7_256x256.v
sim_models_txs_top_eco = $(sim_models_txs_top)

# the netlist's scan port width, for the bench's parameter
sim_chains = $$(( $$(sed -n 's/^ *output \[\([0-9]*\):0\] scan_out;/\1/p' $(lastword $(sim_netlists_$(1)))) + 1 ))

.PHONY: scan-flush four-state

# each revision runs in a make of its own on this file alone, so that every revision runs and the
# target fails at the end if one failed
scan-flush four-state:
	@status=0; \
	for revision in $(SIM_REVISIONS); do \
	  $(MAKE) --no-print-directory -f flow/sim.mk $@-$$revision || status=1; \
	done; \
	exit $$status

# a revision whose netlist is missing fails; in the Makefile the ECO revision's netlist is a
# stage's output
ifdef sim_alone
$(sort $(foreach revision,$(SIM_REVISIONS),$(SIM_NETLIST_$(revision)))):
	@echo "$@ is missing"
	@exit 1
endif

# cell models from the kit's Liberty; read_liberty leaves out the clock gate, whose model is ours
sim_liberty = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_TT_nldm_211120.lib.gz INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
  OA_$(vt)VT_TT_nldm_211120.lib.gz SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz SEQ_$(vt)VT_TT_nldm_220123.lib, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))

# a bench is built again when its key changes: every file that goes into it by content, the cell
# models by the key of their own step
STAGE_KEY = sh flow/stage_key.sh
sim_state = $(shell $(STAGE_KEY) $(1) $(SIM_DIR)/$(1).key check $(2) -- $(3))
sim_inputs = $(if $(filter stale,$(word 2,$($(1)_STATE))),FORCE $(2))
sim_items = stage:sim_cells=$(sim_cells_KEY) $(foreach file,$(filter-out $(SIM_DIR)/cells.v,$(1)), \
  $(if $(filter build/%,$(file)),input:$(file),file:$(file)))

sim_cells_ITEMS = 'set:LIBERTY=$(sim_liberty)'
sim_cells_STATE := $(call sim_state,sim_cells,$(SIM_DIR)/cells.v,$(sim_cells_ITEMS))
sim_cells_KEY := $(firstword $(sim_cells_STATE))

define sim_revision
flush_$(1)_FILES = $(SIM_DIR)/cells.v $(sim_models_$(1)) $(sim_netlists_$(1)) tb/own/scan_flush.sv \
  tb/own/$(sim_design_$(1))_scan_flush_tb.sv
flush_$(1)_ITEMS = $$(call sim_items,$$(flush_$(1)_FILES))
flush_$(1)_STATE := $$(call sim_state,flush_$(1),$(SIM_DIR)/$(1)/flush/sim,$$(flush_$(1)_ITEMS))
four_state_$(1)_FILES = $(SIM_DIR)/cells.v $(sim_models_$(1)) $(sim_netlists_$(1)) tb/own/four_state_monitor.sv \
  tb/own/$(sim_design_$(1))_four_state_tb.sv
four_state_$(1)_ITEMS = $$(call sim_items,$$(four_state_$(1)_FILES))
four_state_$(1)_STATE := $$(call sim_state,four_state_$(1),$(SIM_DIR)/$(1)/four_state.vvp,$$(four_state_$(1)_ITEMS))
endef
$(foreach revision,$(SIM_REVISIONS),$(eval $(call sim_revision,$(revision))))
$(foreach step,sim_cells $(foreach revision,$(SIM_REVISIONS),flush_$(revision) four_state_$(revision)), \
  $(if $($(step)_STATE),,$(error key of $(step) failed)))

.PHONY: FORCE
.SECONDEXPANSION:
.PRECIOUS: $(foreach revision,$(SIM_REVISIONS),$(SIM_DIR)/$(revision)/flush/sim $(SIM_DIR)/$(revision)/four_state.vvp)

$(SIM_DIR)/cells.v: $(call sim_inputs,sim_cells,$(sim_liberty))
	@mkdir -p $(@D)
	@echo "cell models from Liberty"
	@rm -f $(SIM_DIR)/sim_cells.key
	@TMPDIR=/tmp taskset -c $(SIM_CORES) yosys -q -p \
	  "$(foreach lib,$(sim_liberty),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"
	@$(STAGE_KEY) sim_cells $(SIM_DIR)/sim_cells.key record $(sim_cells_KEY) -- $(sim_cells_ITEMS)

# scan flush: chains traced in the netlist, then shifted in mode shift with random flip-flop contents
$(SIM_DIR)/%/flush/sim: $$(call sim_inputs,flush_$$*,$$(flush_$$*_FILES))
	@rm -rf $(@D) $(SIM_DIR)/flush_$*.key
	@mkdir -p $(@D)
	@echo "$*: building the scan flush bench"
	@taskset -c $(SIM_CORES) verilator --binary --timing -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
	  --top-module $(sim_design_$*)_scan_flush_tb -GCHAINS=$(call sim_chains,$*) -Mdir $(@D) -o sim $(flush_$*_FILES) \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)
	@$(STAGE_KEY) flush_$* $(SIM_DIR)/flush_$*.key record $(word 1,$(flush_$*_STATE)) -- $(flush_$*_ITEMS)

scan-flush-%: $(SIM_DIR)/%/flush/sim
	@echo "$*: scan flush of $(sim_netlists_$*)"
	@status=0; \
	python3 scripts/scan_flush.py --top $(sim_design_$*) --args $(SIM_DIR)/$*/chains.args $(SIM_DIR)/cells.v $(sim_models_$*) \
	  $(sim_netlists_$*) > $(SIM_DIR)/$*/trace.log 2>&1 || status=1; \
	cat $(SIM_DIR)/$*/trace.log; \
	taskset -c $(SIM_CORES) $< +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) $$(cat $(SIM_DIR)/$*/chains.args) \
	  > $(SIM_DIR)/$*/scan_flush.log 2>&1 || status=1; \
	grep -v '^- ' $(SIM_DIR)/$*/scan_flush.log; \
	echo "$*: scan flush $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# four-state: every flip-flop and SRAM word starts unknown
$(SIM_DIR)/%/four_state.vvp: $$(call sim_inputs,four_state_$$*,$$(four_state_$$*_FILES))
	@mkdir -p $(@D)
	@rm -f $(SIM_DIR)/four_state_$*.key
	@echo "$*: building the four-state bench"
	@taskset -c $(sim_core) iverilog -g2012 -s $(sim_design_$*)_four_state_tb \
	  -P $(sim_design_$*)_four_state_tb.CHAINS=$(call sim_chains,$*) -o $@ $(four_state_$*_FILES) > $(@D)/four_state_build.log 2>&1 \
	  || (grep -v timescale $(@D)/four_state_build.log | tail -20; exit 1)
	@$(STAGE_KEY) four_state_$* $(SIM_DIR)/four_state_$*.key record $(word 1,$(four_state_$*_STATE)) \
	  -- $(four_state_$*_ITEMS)

four-state-%: $(SIM_DIR)/%/four_state.vvp
	@echo "$*: four-state simulation of $(sim_netlists_$*)"
	@status=0; \
	taskset -c $(sim_core) vvp -n $< > $(SIM_DIR)/$*/four_state.log 2>&1 || status=1; \
	cat $(SIM_DIR)/$*/four_state.log; \
	echo "$*: four-state $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
