SIM_DIR = build/own_sim
SIM_CORES ?= 12-14
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_NETLIST_txs_stream ?= build/txs_stream/final.v
SIM_NETLIST_txs_top ?= build/txs_top/final.v

# the top runs with four copies of the partition's netlist
sim_netlists_txs_stream = $(SIM_NETLIST_txs_stream)
sim_netlists_txs_top = $(SIM_NETLIST_txs_stream) $(SIM_NETLIST_txs_top)
sim_models_txs_stream = tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v
sim_models_txs_top = $(sim_models_txs_stream) tb/models/fakeram7_256x256.v

# the netlist's scan port width, for the bench's parameter
sim_chains = $$(( $$(sed -n 's/^ *output \[\([0-9]*\):0\] scan_out;/\1/p' $(lastword $(sim_netlists_$(1)))) + 1 ))

.PHONY: scan-flush four-state

# each level runs in a make of its own on this file alone, so that both levels run and the target fails at
# the end if either failed
scan-flush four-state:
	@status=0; \
	for level in txs_stream txs_top; do \
	  $(MAKE) --no-print-directory -f flow/sim.mk $@-$$level || status=1; \
	done; \
	exit $$status

# a level whose netlist is missing fails
$(sort $(SIM_NETLIST_txs_stream) $(SIM_NETLIST_txs_top)):
	@echo "$@ is missing"
	@exit 1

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

define sim_level
flush_$(1)_FILES = $(SIM_DIR)/cells.v $(sim_models_$(1)) $(sim_netlists_$(1)) tb/own/scan_flush.sv \
  tb/own/$(1)_scan_flush_tb.sv
flush_$(1)_ITEMS = $$(call sim_items,$$(flush_$(1)_FILES))
flush_$(1)_STATE := $$(call sim_state,flush_$(1),$(SIM_DIR)/$(1)/flush/sim,$$(flush_$(1)_ITEMS))
four_state_$(1)_FILES = $(SIM_DIR)/cells.v $(sim_models_$(1)) $(sim_netlists_$(1)) tb/own/four_state_monitor.sv \
  tb/own/$(1)_four_state_tb.sv
four_state_$(1)_ITEMS = $$(call sim_items,$$(four_state_$(1)_FILES))
four_state_$(1)_STATE := $$(call sim_state,four_state_$(1),$(SIM_DIR)/$(1)/four_state.vvp,$$(four_state_$(1)_ITEMS))
endef
$(foreach level,txs_stream txs_top,$(eval $(call sim_level,$(level))))
$(foreach step,sim_cells flush_txs_stream flush_txs_top four_state_txs_stream four_state_txs_top, \
  $(if $($(step)_STATE),,$(error key of $(step) failed)))

.PHONY: FORCE
.SECONDEXPANSION:
.PRECIOUS: $(foreach level,txs_stream txs_top,$(SIM_DIR)/$(level)/flush/sim $(SIM_DIR)/$(level)/four_state.vvp)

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
	  --top-module $*_scan_flush_tb -GCHAINS=$(call sim_chains,$*) -Mdir $(@D) -o sim $(flush_$*_FILES) \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)
	@$(STAGE_KEY) flush_$* $(SIM_DIR)/flush_$*.key record $(word 1,$(flush_$*_STATE)) -- $(flush_$*_ITEMS)

scan-flush-%: $(SIM_DIR)/%/flush/sim
	@echo "$*: scan flush of $(sim_netlists_$*)"
	@status=0; \
	python3 scripts/scan_flush.py --top $* --args $(SIM_DIR)/$*/chains.args $(SIM_DIR)/cells.v $(sim_models_$*) \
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
	@taskset -c $(firstword $(subst -, ,$(SIM_CORES))) iverilog -g2012 -s $*_four_state_tb \
	  -P $*_four_state_tb.CHAINS=$(call sim_chains,$*) -o $@ $(four_state_$*_FILES) > $(@D)/four_state_build.log 2>&1 \
	  || (grep -v timescale $(@D)/four_state_build.log | tail -20; exit 1)
	@$(STAGE_KEY) four_state_$* $(SIM_DIR)/four_state_$*.key record $(word 1,$(four_state_$*_STATE)) \
	  -- $(four_state_$*_ITEMS)

four-state-%: $(SIM_DIR)/%/four_state.vvp
	@echo "$*: four-state simulation of $(sim_netlists_$*)"
	@status=0; \
	taskset -c $(firstword $(subst -, ,$(SIM_CORES))) vvp -n $< > $(SIM_DIR)/$*/four_state.log 2>&1 || status=1; \
	cat $(SIM_DIR)/$*/four_state.log; \
	echo "$*: four-state $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
